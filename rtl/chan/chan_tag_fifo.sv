// Issue-order tag FIFO

module chan_tag_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [9:0] push_tag,
  input  logic       pop,
  output logic [9:0] head_tag,
  output logic       empty,
  output logic       full
);

  logic [9:0] entry [32];
  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic [5:0] count;

  // Store tags
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_tag;
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
      end
      count <= count + 6'(push) - 6'(pop);
    end
  end

  assign head_tag = entry[read_ptr];
  assign empty    = (count == 6'd0);
  assign full     = (count == 6'd32);

  // Check push and pop against occupancy
  no_push_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && full));
  no_pop_when_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && empty));

endmodule
