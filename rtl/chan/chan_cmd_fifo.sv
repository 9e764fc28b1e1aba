// Command FIFO from bclk to cclk

module chan_cmd_fifo (
  input  logic        bclk,
  input  logic        brst_n,
  input  logic        b_run,
  input  logic        b_clear,
  input  logic        write,
  input  logic [33:0] write_addr,
  output logic        full,

  input  logic        cclk,
  input  logic        c_rst_n,
  input  logic        c_run,
  input  logic        c_clear,
  input  logic        room,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [33:0] cmd_data,
  output logic        transfer
);

  logic [33:0] entry [8];
  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_bclk;
  logic [3:0]  read_bin;
  logic [3:0]  read_bin_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_cclk;
  logic [1:0]  gap;
  logic        presented;
  logic        empty;
  logic        load;

  // Write entries on bclk
  always_ff @(posedge bclk) begin
    if (write) begin
      entry[write_bin[2:0]] <= write_addr;
    end
  end

  assign write_bin_next = write_bin + 4'd1;

  // Keep the write pointer through brst_n, because the channel side may
  // still sample it until it has seen the stop. Only the handshake clears
  // it, while the channel side holds its synchronizer in reset.
  always_ff @(posedge bclk) begin
    if (b_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  dqb_sync #(.WIDTH(4)) u_read_ptr_sync (
    .clk   (bclk),
    .rst_n (brst_n && b_run),
    .d     (read_gray),
    .q     (read_gray_bclk)
  );

  assign full = (write_gray == {~read_gray_bclk[3:2], read_gray_bclk[1:0]});

  dqb_sync #(.WIDTH(4)) u_write_ptr_sync (
    .clk   (cclk),
    .rst_n (c_rst_n && c_run),
    .d     (write_gray),
    .q     (write_gray_cclk)
  );

  assign empty = (read_gray == write_gray_cclk);

  // Space commands four cclk cycles apart
  assign load     = c_run && room && !empty && !presented && (gap == 2'd0);
  assign transfer = cmd_valid && cmd_ready;

  // Withdraw the command as soon as a channel reset is asserted, so that a
  // controller leaving reset before the next cclk edge cannot take it uncounted
  assign cmd_valid = presented && c_rst_n;

  assign read_bin_next = read_bin + 4'd1;

  // Keep the read pointer through a channel reset, because the bclk side
  // may still sample it. It is cleared only by the reset handshake, while
  // the bclk side holds its synchronizer in reset.
  always_ff @(posedge cclk) begin
    if (c_clear) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Command port register
  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      presented <= 1'b0;
      gap       <= '0;
    end else begin
      if (load) begin
        presented <= 1'b1;
      end else if (transfer) begin
        presented <= 1'b0;
      end
      if (transfer) begin
        gap <= 2'd2;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (load) begin
      cmd_data <= entry[read_bin[2:0]];
    end
  end

  // Check the write side and the command spacing
  no_write_when_full : assert property (@(posedge bclk) disable iff (brst_n !== 1'b1) !(write && full));
  command_spacing    : assert property (@(posedge cclk) disable iff (c_rst_n !== 1'b1)
    !(cmd_valid && ($past(transfer, 1) || $past(transfer, 2) || $past(transfer, 3))));

endmodule
