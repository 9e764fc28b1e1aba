// Return read-out and port

module chan_ret_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         down,
  input  logic         tag_empty,
  input  logic [9:0]   tag_head,
  output logic         tag_pop,
  input  logic         beat_ready,
  output logic         fifo_read,
  input  logic [127:0] fifo_data,
  input  logic         drop_valid,
  input  logic [9:0]   drop_tag,
  output logic         drop_take,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [127:0] ret_data,
  output logic [9:0]   ret_tag,
  output logic [1:0]   ret_beat,
  output logic         ret_drop,
  output logic [15:0]  drop_count
);

  typedef struct packed {
    logic         drop;
    logic [1:0]   beat;
    logic [9:0]   tag;
    logic [127:0] data;
  } beat_t;

  logic [1:0] beat;
  logic       credit;
  logic       tag_drop;
  logic       send;
  logic       stage_valid;
  logic       stage_drop;
  logic [1:0] stage_beat;
  logic [9:0] stage_tag;
  beat_t      landing;
  beat_t      slot [3];
  beat_t      shifted [3];
  logic [2:0] slot_valid;
  logic [2:0] shifted_valid;
  logic [1:0] slot_count;
  logic       pop;

  // Count buffer space from registers only: three slots cover the
  // read in flight and a beat leaving in the same cycle
  always_comb begin
    slot_count = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]);
  end

  assign credit = (3'(slot_count) + 3'(stage_valid)) <= 3'd2;

  // Read each beat as soon as it is in the FIFO, to keep the last beat's
  // latency. A channel that goes down stops the reads, and the read at the
  // head is dropped even when some of its beats have left.
  assign fifo_read = credit && !down && !tag_empty && beat_ready;
  assign tag_drop  = credit && down && !tag_empty;
  assign drop_take = credit && drop_valid && !fifo_read && !tag_drop;
  assign tag_pop   = (fifo_read && beat == 2'd3) || tag_drop;
  assign send      = fifo_read || drop_take || tag_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (tag_drop) begin
      beat <= '0;
    end else if (fifo_read) begin
      beat <= beat + 2'd1;
    end
  end

  // Stage for the register-file read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      stage_drop <= !fifo_read;
      stage_beat <= fifo_read ? beat : 2'd0;
      stage_tag  <= drop_take ? drop_tag : tag_head;
    end
  end

  assign landing.drop = stage_drop;
  assign landing.beat = stage_beat;
  assign landing.tag  = stage_tag;
  assign landing.data = stage_drop ? '0 : fifo_data;

  // Output buffer; slot 0 drives the port
  assign pop = slot_valid[0] && ret_ready;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (pop) begin
        shifted_valid[i] = (i < 2) ? slot_valid[i + 1] : 1'b0;
        shifted[i]       = (i < 2) ? slot[i + 1] : slot[i];
      end else begin
        shifted_valid[i] = slot_valid[i];
        shifted[i]       = slot[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        slot_valid[i] <= shifted_valid[i] || (stage_valid && (i == 0 || shifted_valid[i - 1]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (stage_valid && !shifted_valid[i] && (i == 0 || shifted_valid[i - 1])) begin
        slot[i] <= landing;
      end else begin
        slot[i] <= shifted[i];
      end
    end
  end

  assign ret_valid = slot_valid[0];
  assign ret_data  = slot[0].data;
  assign ret_tag   = slot[0].tag;
  assign ret_beat  = slot[0].beat;
  // Qualify the flag with the slot, so that it is 0, never unknown, while no beat is offered
  assign ret_drop  = slot_valid[0] && slot[0].drop;

  // Count drops as they leave, holding at all ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (pop && slot[0].drop && drop_count != '1) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Check that the buffer never overruns
  no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(stage_valid && shifted_valid[2]));

endmodule
