// Configuration and status crossing

module dqb_cfg_sync (
  // APB side
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         block_rst_n,
  input  logic [3:0]   ctrl_bundle_size,
  input  logic [7:0]   ctrl_chan_enable,
  input  logic [1:0]   ctrl_bank_map,
  input  logic         clear_saturated,
  output logic         status_ready,
  output logic         status_saturated,
  output logic [7:0]   status_chan_down,
  output logic [31:0]  status_grants_ignored,
  output logic [127:0] status_drops,
  // Block side
  input  logic         clk,
  input  logic         rst_n,
  output logic [3:0]   cfg_bundle_size,
  output logic [7:0]   cfg_chan_enable,
  output logic [1:0]   cfg_bank_map,
  input  logic         sts_ready,
  input  logic         sts_saturated,
  input  logic [7:0]   sts_chan_down,
  input  logic [31:0]  sts_grants_ignored,
  input  logic [127:0] sts_drop_count
);

  // One round carries the configuration word to bclk and a status snapshot
  // back. The APB side opens a round by toggling request, and the bclk side
  // closes it by copying request into acknowledge. Rounds run back to back,
  // about four pclk cycles each.
  //
  // STATUS.saturated is a sticky bit on bclk. A write of 1 to it on the APB
  // side sets clear_pending, the next round carries the clear bit, and the bclk
  // side clears the sticky bit on the edge that takes that round's word. A
  // saturation on that same edge survives. Until the clearing round returns,
  // status copies from older rounds are masked so that a stale 1 does not
  // come back. presetn sets clear_pending, so it clears the sticky bit too.
  //
  // The rounds and the status copies on pclk are reset with the block, by
  // brst_n through a synchronizer on pclk, not by presetn. So presetn keeps
  // the copies of the counters on bclk, and rounds carry the defaults on
  // while it is asserted. While brst_n is asserted, the copies read the reset
  // state of the bclk side.

  localparam logic [3:0] DEFAULT_BUNDLE_SIZE = 4'd4;
  localparam logic [7:0] DEFAULT_CHAN_ENABLE = 8'hFF;
  localparam logic [1:0] DEFAULT_BANK_MAP    = 2'd0;

  localparam int STATUS_WIDTH = 1 + 1 + 8 + 32 + 128;

  // APB side
  logic        request;
  logic        round_open;
  logic        round_idle;
  logic        acknowledge_sync;
  logic        clear_pending;
  logic [3:0]  word_bundle_size;
  logic [7:0]  word_chan_enable;
  logic [1:0]  word_bank_map;
  logic        word_clear;

  // Block side
  logic                    request_sync;
  logic                    acknowledge;
  logic                    capture;
  logic                    saturated;
  logic                    saturated_next;
  logic [STATUS_WIDTH-1:0] snapshot;

  // Synchronize the acknowledge to pclk
  dqb_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (block_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign round_idle = (request == acknowledge_sync);

  // Open a round whenever the last one has closed
  always_ff @(posedge pclk) begin
    if (!block_rst_n) begin
      request    <= 1'b0;
      round_open <= 1'b0;
    end else if (round_idle) begin
      request    <= !request;
      round_open <= 1'b1;
    end
  end

  // Load the word with the round, so it holds still while bclk takes it
  always_ff @(posedge pclk) begin
    if (round_idle) begin
      word_bundle_size <= ctrl_bundle_size;
      word_chan_enable <= ctrl_chan_enable;
      word_bank_map    <= ctrl_bank_map;
      word_clear       <= clear_pending;
    end
  end

  // Queue a saturated clear for the next round
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      clear_pending <= 1'b1;
    end else if (clear_saturated) begin
      clear_pending <= 1'b1;
    end else if (round_idle) begin
      clear_pending <= 1'b0;
    end
  end

  // Copy the status snapshot when a round closes
  always_ff @(posedge pclk) begin
    if (!block_rst_n) begin
      status_ready          <= 1'b0;
      status_chan_down      <= 8'hFF;
      status_grants_ignored <= 32'd0;
      status_drops          <= 128'd0;
    end else if (round_idle && round_open) begin
      status_ready          <= snapshot[0];
      status_chan_down      <= snapshot[9:2];
      status_grants_ignored <= snapshot[41:10];
      status_drops          <= snapshot[169:42];
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n || !block_rst_n) begin
      status_saturated <= 1'b0;
    end else if (clear_saturated) begin
      status_saturated <= 1'b0;
    end else if (round_idle && round_open) begin
      status_saturated <= snapshot[1] && !clear_pending;
    end
  end

  // Synchronize the request to bclk
  dqb_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = (request_sync != acknowledge);

  // Take the configuration word and answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge     <= 1'b0;
      cfg_bundle_size <= DEFAULT_BUNDLE_SIZE;
      cfg_chan_enable <= DEFAULT_CHAN_ENABLE;
      cfg_bank_map    <= DEFAULT_BANK_MAP;
    end else if (capture) begin
      acknowledge     <= request_sync;
      cfg_bundle_size <= word_bundle_size;
      cfg_chan_enable <= word_chan_enable;
      cfg_bank_map    <= word_bank_map;
    end
  end

  // Hold the saturated bit until a clear arrives
  assign saturated_next = (saturated && !(capture && word_clear)) || sts_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= saturated_next;
    end
  end

  // Snapshot the status with the answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= {128'd0, 32'd0, 8'hFF, 1'b0, 1'b0};
    end else if (capture) begin
      snapshot <= {sts_drop_count, sts_grants_ignored, sts_chan_down, saturated_next, sts_ready};
    end
  end

endmodule
