// Channel partition

module dqb_chan #(
  parameter int BANK_QUEUE_DEPTH = 6
) (
  input  logic         bclk,
  input  logic         brst_n,
  input  logic         cclk,
  input  logic         crst_n,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [33:0]  cmd_data,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [33:0]  req_addr,
  input  logic [9:0]   req_tag,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [127:0] ret_data,
  output logic [9:0]   ret_tag,
  output logic [1:0]   ret_beat,
  output logic         ret_drop,

  input  logic         cfg_enable,
  input  logic [1:0]   cfg_bank_map,
  output logic         sts_down,
  output logic [15:0]  sts_drop_count,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic              enable_q;
  logic [1:0]        bank_map_q;
  logic              c_rst_n;
  logic              chan_reset_n;
  logic              chan_reset;
  logic              reset_req;
  logic              b_stop;
  logic              b_clear;
  logic              reset_ack;
  logic              b_up;
  logic              b_down;
  logic              accept;
  logic              drain_idle;
  logic              c_run;
  logic              c_clear;
  logic              cmd_transfer;
  logic              room;

  logic              push;
  logic [3:0]        push_bank;
  logic [33:0]       push_addr;
  logic [9:0]        push_tag;
  logic              push_drop;
  logic [15:0]       bank_full;
  logic [15:0]       bank_nonempty;
  logic [15:0]       bank_multiple;
  logic [15:0]       head_drop;
  logic [15:0][33:0] head_addr;
  logic [15:0][9:0]  head_tag;
  logic [15:0]       pop;

  logic              issue;
  logic [33:0]       issue_addr;
  logic [9:0]        issue_tag;
  logic              cmd_full;
  logic              tag_full;
  logic              tag_empty;
  logic [9:0]        tag_head;
  logic              tag_pop;
  logic              drop_valid;
  logic [9:0]        drop_tag;
  logic              drop_take;

  logic              beat_ready;
  logic              fifo_read;
  logic [127:0]      fifo_data;

  // Resets
  dqb_reset_sync u_crst_cclk (
    .clk       (cclk),
    .rst_in_n  (crst_n),
    .scan_mode (scan_mode),
    .rst_out_n (c_rst_n)
  );

  // Catch a channel reset of any length on bclk
  dqb_reset_sync u_crst_bclk (
    .clk       (bclk),
    .rst_in_n  (crst_n),
    .scan_mode (scan_mode),
    .rst_out_n (chan_reset_n)
  );

  dqb_sync u_crst_seen (
    .clk   (bclk),
    .rst_n (brst_n),
    .d     (!chan_reset_n),
    .q     (chan_reset)
  );

  // Channel state and reset handshake
  chan_bclk_ctrl u_bclk_ctrl (
    .clk        (bclk),
    .rst_n      (brst_n),
    .chan_reset (chan_reset),
    .reset_ack  (reset_ack),
    .drain_idle (drain_idle),
    .reset_req  (reset_req),
    .stop       (b_stop),
    .clear      (b_clear),
    .up         (b_up),
    .down       (b_down),
    .accept     (accept)
  );

  chan_cclk_ctrl u_cclk_ctrl (
    .clk       (cclk),
    .rst_n     (c_rst_n),
    .reset_req (reset_req),
    .stop      (b_stop),
    .port_busy (cmd_valid),
    .reset_ack (reset_ack),
    .run       (c_run),
    .clear     (c_clear)
  );

  assign drain_idle = tag_empty;

  always_ff @(posedge bclk) begin
    if (!brst_n) begin
      sts_down <= 1'b1;
    end else begin
      sts_down <= !b_up;
    end
  end

  // Register the configuration where it enters. It comes from the top's
  // crossing over a long wire and fans out to every queue and the scheduler.
  always_ff @(posedge bclk) begin
    if (!brst_n) begin
      enable_q   <= 1'b0;
      bank_map_q <= 2'd0;
    end else begin
      enable_q   <= cfg_enable;
      bank_map_q <= cfg_bank_map;
    end
  end

  // Requests into bank queues
  chan_req u_req (
    .clk          (bclk),
    .rst_n        (brst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_tag      (req_tag),
    .cfg_bank_map (bank_map_q),
    .accept       (accept),
    .drop_mode    (b_down || !enable_q),
    .bank_full    (bank_full),
    .push         (push),
    .push_bank    (push_bank),
    .push_addr    (push_addr),
    .push_tag     (push_tag),
    .push_drop    (push_drop)
  );

  chan_bank_queues #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queues (
    .clk       (bclk),
    .rst_n     (brst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_bank (push_bank),
    .push_addr (push_addr),
    .push_tag  (push_tag),
    .push_drop (push_drop),
    .pop       (pop),
    .drop_all  (b_down || !enable_q),
    .full      (bank_full),
    .nonempty  (bank_nonempty),
    .multiple  (bank_multiple),
    .head_drop (head_drop),
    .head_addr (head_addr),
    .head_tag  (head_tag)
  );

  // Issue
  chan_sched u_sched (
    .clk          (bclk),
    .rst_n        (brst_n),
    .issue_enable (b_up && enable_q),
    .cmd_full     (cmd_full),
    .tag_full     (tag_full),
    .push         (push),
    .push_bank    (push_bank),
    .nonempty     (bank_nonempty),
    .multiple     (bank_multiple),
    .head_drop    (head_drop),
    .head_addr    (head_addr),
    .head_tag     (head_tag),
    .pop          (pop),
    .issue        (issue),
    .issue_addr   (issue_addr),
    .issue_tag    (issue_tag),
    .drop_valid   (drop_valid),
    .drop_tag     (drop_tag),
    .drop_take    (drop_take)
  );

  chan_tag_fifo u_tag_fifo (
    .clk      (bclk),
    .rst_n    (brst_n),
    .push     (issue),
    .push_tag (issue_tag),
    .pop      (tag_pop),
    .head_tag (tag_head),
    .empty    (tag_empty),
    .full     (tag_full)
  );

  chan_cmd_fifo u_cmd_fifo (
    .bclk       (bclk),
    .brst_n     (brst_n),
    .b_run      (b_up),
    .b_clear    (b_clear),
    .write      (issue),
    .write_addr (issue_addr),
    .full       (cmd_full),
    .cclk       (cclk),
    .c_rst_n    (c_rst_n),
    .c_run      (c_run),
    .c_clear    (c_clear),
    .room       (room),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .transfer   (cmd_transfer)
  );

  // Returns
  chan_ret_fifo u_ret_fifo (
    .cclk         (cclk),
    .c_rst_n      (c_rst_n),
    .c_run        (c_run),
    .c_clear      (c_clear),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .cmd_transfer (cmd_transfer),
    .room         (room),
    .bclk         (bclk),
    .brst_n       (brst_n),
    .b_run        (b_up),
    .read         (fifo_read),
    .beat_ready   (beat_ready),
    .read_data    (fifo_data)
  );

  chan_ret_out u_ret_out (
    .clk        (bclk),
    .rst_n      (brst_n),
    .down       (b_down),
    .tag_empty  (tag_empty),
    .tag_head   (tag_head),
    .tag_pop    (tag_pop),
    .beat_ready (beat_ready),
    .fifo_read  (fifo_read),
    .fifo_data  (fifo_data),
    .drop_valid (drop_valid),
    .drop_tag   (drop_tag),
    .drop_take  (drop_take),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .ret_data   (ret_data),
    .ret_tag    (ret_tag),
    .ret_beat   (ret_beat),
    .ret_drop   (ret_drop),
    .drop_count (sts_drop_count)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
