// Return FIFO from cclk to bclk

module chan_ret_fifo (
  input  logic         cclk,
  input  logic         c_rst_n,
  input  logic         c_run,
  input  logic         c_clear,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic         cmd_transfer,
  output logic         room,

  input  logic         bclk,
  input  logic         brst_n,
  input  logic         b_run,
  input  logic         read,
  output logic         beat_ready,
  output logic [127:0] read_data
);

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_pos;
  logic         read_done;
  logic [5:0]   outstanding;
  logic [5:0]   outstanding_next;
  logic [5:0]   outstanding_up;
  logic [5:0]   outstanding_same;
  logic [5:0]   discard;
  logic         write;
  logic [7:0]   write_bin;
  logic [7:0]   write_bin_next;
  logic [7:0]   write_gray;
  logic [7:0]   write_gray_bclk;
  logic [7:0]   write_bin_bclk;
  logic [7:0]   read_bin;
  logic [7:0]   avail;

  // Return port register
  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rd_valid;
    end
  end

  // Take the data in every cycle and qualify it by beat_valid. With rd_valid as the enable of all 128 flops, its
  // buffer tree and the enable muxes left no room for the hold delay that the channel inputs need.
  always_ff @(posedge cclk) begin
    beat_data <= rd_data;
  end

  // Count reads outstanding at the controller. The transfer only selects among counts worked out ahead, so that
  // cmd_ready passes one mux level to the count and the discard.
  assign read_done        = beat_valid && (beat_pos == 2'd3);
  assign outstanding_up   = read_done ? outstanding : outstanding + 6'd1;
  assign outstanding_same = read_done ? outstanding - 6'd1 : outstanding;
  assign outstanding_next = cmd_transfer ? outstanding_up : outstanding_same;

  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      beat_pos    <= '0;
      outstanding <= '0;
    end else begin
      if (beat_valid) begin
        beat_pos <= beat_pos + 2'd1;
      end
      outstanding <= outstanding_next;
    end
  end

  // Let the next command out only while the controller owes fewer than 32 reads. After brst_n the bclk side
  // issues again at once, while reads from before the reset may still be owed.
  assign room = (outstanding < 6'd32);

  // Discard the returns of reads issued before a handshake clear
  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      discard <= '0;
    end else if (c_clear) begin
      discard <= outstanding_next;
    end else if (read_done && discard != 6'd0) begin
      discard <= discard - 6'd1;
    end
  end

  assign write          = beat_valid && c_run && (discard == 6'd0);
  assign write_bin_next = write_bin + 8'd1;

  // Keep the write pointer through a channel reset; only the handshake
  // clears it, while the bclk side holds its synchronizer in reset.
  always_ff @(posedge cclk) begin
    if (c_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Beat storage, low and high halves
  dqb_rf_128x64 u_low (
    .wclk  (cclk),
    .wen   (write),
    .waddr (write_bin[6:0]),
    .wdata (beat_data[63:0]),
    .wmask ({64{1'b1}}),
    .rclk  (bclk),
    .ren   (read),
    .raddr (read_bin[6:0]),
    .rdata (read_data[63:0])
  );

  dqb_rf_128x64 u_high (
    .wclk  (cclk),
    .wen   (write),
    .waddr (write_bin[6:0]),
    .wdata (beat_data[127:64]),
    .wmask ({64{1'b1}}),
    .rclk  (bclk),
    .ren   (read),
    .raddr (read_bin[6:0]),
    .rdata (read_data[127:64])
  );

  dqb_sync #(.WIDTH(8)) u_write_ptr_sync (
    .clk   (bclk),
    .rst_n (brst_n && b_run),
    .d     (write_gray),
    .q     (write_gray_bclk)
  );

  // Convert the synchronized pointer to binary
  for (genvar i = 0; i < 8; i++) begin : g_gray_to_bin
    assign write_bin_bclk[i] = ^write_gray_bclk[7:i];
  end

  always_ff @(posedge bclk) begin
    if (!brst_n || !b_run) begin
      read_bin <= '0;
    end else if (read) begin
      read_bin <= read_bin + 8'd1;
    end
  end

  assign avail      = write_bin_bclk - read_bin;
  assign beat_ready = (avail != 8'd0);

  // Check occupancy and returns against commands
  no_overflow       : assert property (@(posedge cclk) disable iff (c_rst_n !== 1'b1 || b_run !== 1'b1)
    !(write && (8'(write_bin - read_bin) >= 8'd128)));
  no_excess_reads    : assert property (@(posedge cclk) disable iff (c_rst_n !== 1'b1)
    outstanding <= 6'd32);
  no_unexpected_beat : assert property (@(posedge cclk) disable iff (c_rst_n !== 1'b1)
    !(beat_valid && outstanding == 6'd0));
  no_read_when_empty : assert property (@(posedge bclk) disable iff (brst_n !== 1'b1 || b_run !== 1'b1)
    !(read && avail == 8'd0));

endmodule
