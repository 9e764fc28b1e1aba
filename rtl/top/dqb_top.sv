// Dequeue batcher top level

module dqb_top (
  // Clocks and resets
  input  logic         bclk,
  input  logic         brst_n,
  input  logic         pclk,
  input  logic         presetn,
  // Scan
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [151:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [151:0] scan_out,
  // Grants
  input  logic         grant_valid,
  input  logic [9:0]   grant_queue,
  input  logic [15:0]  grant_amount,
  // Cell-packer output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  // Channel ports
  input  logic         cclk0,
  input  logic         crst0_n,
  output logic         ch0_cmd_valid,
  input  logic         ch0_cmd_ready,
  output logic [33:0]  ch0_cmd_data,
  input  logic         ch0_rd_valid,
  input  logic [127:0] ch0_rd_data,
  input  logic         cclk1,
  input  logic         crst1_n,
  output logic         ch1_cmd_valid,
  input  logic         ch1_cmd_ready,
  output logic [33:0]  ch1_cmd_data,
  input  logic         ch1_rd_valid,
  input  logic [127:0] ch1_rd_data,
  input  logic         cclk2,
  input  logic         crst2_n,
  output logic         ch2_cmd_valid,
  input  logic         ch2_cmd_ready,
  output logic [33:0]  ch2_cmd_data,
  input  logic         ch2_rd_valid,
  input  logic [127:0] ch2_rd_data,
  input  logic         cclk3,
  input  logic         crst3_n,
  output logic         ch3_cmd_valid,
  input  logic         ch3_cmd_ready,
  output logic [33:0]  ch3_cmd_data,
  input  logic         ch3_rd_valid,
  input  logic [127:0] ch3_rd_data,
  input  logic         cclk4,
  input  logic         crst4_n,
  output logic         ch4_cmd_valid,
  input  logic         ch4_cmd_ready,
  output logic [33:0]  ch4_cmd_data,
  input  logic         ch4_rd_valid,
  input  logic [127:0] ch4_rd_data,
  input  logic         cclk5,
  input  logic         crst5_n,
  output logic         ch5_cmd_valid,
  input  logic         ch5_cmd_ready,
  output logic [33:0]  ch5_cmd_data,
  input  logic         ch5_rd_valid,
  input  logic [127:0] ch5_rd_data,
  input  logic         cclk6,
  input  logic         crst6_n,
  output logic         ch6_cmd_valid,
  input  logic         ch6_cmd_ready,
  output logic [33:0]  ch6_cmd_data,
  input  logic         ch6_rd_valid,
  input  logic [127:0] ch6_rd_data,
  input  logic         cclk7,
  input  logic         crst7_n,
  output logic         ch7_cmd_valid,
  input  logic         ch7_cmd_ready,
  output logic [33:0]  ch7_cmd_data,
  input  logic         ch7_rd_valid,
  input  logic [127:0] ch7_rd_data
);

  localparam int CHANNELS = 8;
  localparam int RETURN_WIDTH = 128 + 10 + 2 + 1;

  // Register stages on the wires between the units west of the reorder
  // buffer and each partition, one beside the partition and one more per
  // 250 um (channel 7 in the top bits)
  localparam logic [15:0] SPAN_STAGES = {2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd1};

  // Return slices between the one beside each partition and the reorder
  // buffer, for the partitions more than 250 um from its centre
  localparam logic [7:0] RETURN_MIDDLE = 8'b1100_0011;

  // Reset tree leaves
  localparam int LEAF_CREDIT   = 8;
  localparam int LEAF_BUNDLE   = 9;
  localparam int LEAF_DISPATCH = 10;
  localparam int LEAF_ROB      = 11;
  localparam int LEAF_CONFIG   = 12;
  localparam int LEAVES        = 13;

  logic              bclk_root;
  logic              pclk_root;
  logic [7:0]        cclk_root;
  logic              brst_sync_n;
  logic              prst_n;
  logic              brst_pclk_n;
  logic [LEAVES-1:0] rst_leaf;
  logic [LEAVES-1:0] rst_hold_n;
  logic              grant_open;
  logic              rob_out_valid;
  logic              rob_out_ready;

  // Configuration and status
  logic [3:0]   cfg_bundle_size;
  logic [7:0]   cfg_chan_enable;
  logic [1:0]   cfg_bank_map;
  logic [3:0]   ctrl_bundle_size;
  logic [7:0]   ctrl_chan_enable;
  logic [1:0]   ctrl_bank_map;
  logic         clear_saturated;
  logic         status_ready;
  logic         status_saturated;
  logic [7:0]   status_chan_down;
  logic [31:0]  status_grants_ignored;
  logic [127:0] status_drops;
  logic         credit_ready;
  logic         bundle_ready;
  logic         credit_saturated;
  logic [31:0]  grants_ignored;
  logic [7:0]   chan_down;
  logic [127:0] drop_count;
  logic [7:0]   chan_enable;
  logic [15:0]  chan_bank_map;
  logic [7:0]   chan_sts_down;
  logic [127:0] chan_drop_count;

  // Picks
  logic [1023:0] candidate_queues;
  logic [3:0]    candidate_size;
  logic          pick_valid;
  logic [9:0]    pick_queue;
  logic [3:0]    pick_size;

  // Reads
  logic         read_valid;
  logic         read_ready;
  logic [33:0]  read_addr;
  logic [9:0]   read_tag;
  logic         slot_free;
  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [271:0] req_addr;
  logic [79:0]  req_tag;

  // Returns at the partitions
  logic [7:0]    chan_ret_valid;
  logic [7:0]    chan_ret_ready;
  logic [1023:0] chan_ret_data;
  logic [79:0]   chan_ret_tag;
  logic [15:0]   chan_ret_beat;
  logic [7:0]    chan_ret_drop;

  // Returns past the slices beside the partitions
  logic [7:0]    link_ret_valid;
  logic [7:0]    link_ret_ready;
  logic [140:0]  link_ret_data [CHANNELS];

  // Returns at the reorder buffer
  logic [7:0]    rob_ret_valid;
  logic [7:0]    rob_ret_ready;
  logic [1023:0] rob_ret_data;
  logic [79:0]   rob_ret_tag;
  logic [15:0]   rob_ret_beat;
  logic [7:0]    rob_ret_drop;

  // Select the scan clock at the roots
  dqb_clock_mux u_bclk_mux (
    .clk_func  (bclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (bclk_root)
  );

  dqb_clock_mux u_pclk_mux (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (pclk_root)
  );

  // Select each channel clock at its port. The scan input is the muxed bclk root, so that in scan mode every
  // partition's cclk tree hangs on the bclk tree and its channel port registers stay level with the top's
  // registers; with scan_clk straight from the port they ran about 350 ps early.
  dqb_clock_mux u_cclk0_mux (
    .clk_func  (cclk0),
    .clk_scan  (bclk_root),
    .scan_mode (scan_mode),
    .clk_out   (cclk_root[0])
  );

  dqb_clock_mux u_cclk1_mux (
    .clk_func  (cclk1),
    .clk_scan  (bclk_root),
    .scan_mode (scan_mode),
    .clk_out   (cclk_root[1])
  );

  dqb_clock_mux u_cclk2_mux (
    .clk_func  (cclk2),
    .clk_scan  (bclk_root),
    .scan_mode (scan_mode),
    .clk_out   (cclk_root[2])
  );

  dqb_clock_mux u_cclk3_mux (
    .clk_func  (cclk3),
    .clk_scan  (bclk_root),
    .scan_mode (scan_mode),
    .clk_out   (cclk_root[3])
  );

  dqb_clock_mux u_cclk4_mux (
    .clk_func  (cclk4),
    .clk_scan  (bclk_root),
    .scan_mode (scan_mode),
    .clk_out   (cclk_root[4])
  );

  dqb_clock_mux u_cclk5_mux (
    .clk_func  (cclk5),
    .clk_scan  (bclk_root),
    .scan_mode (scan_mode),
    .clk_out   (cclk_root[5])
  );

  dqb_clock_mux u_cclk6_mux (
    .clk_func  (cclk6),
    .clk_scan  (bclk_root),
    .scan_mode (scan_mode),
    .clk_out   (cclk_root[6])
  );

  dqb_clock_mux u_cclk7_mux (
    .clk_func  (cclk7),
    .clk_scan  (bclk_root),
    .scan_mode (scan_mode),
    .clk_out   (cclk_root[7])
  );

  // Synchronize the resets
  dqb_reset_sync u_brst_sync (
    .clk       (bclk_root),
    .rst_in_n  (brst_n),
    .scan_mode (scan_mode),
    .rst_out_n (brst_sync_n)
  );

  dqb_reset_sync u_prst_sync (
    .clk       (pclk_root),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (prst_n)
  );

  // Reset the crossing's rounds and status copies on pclk with the block
  dqb_reset_sync u_brst_pclk_sync (
    .clk       (pclk_root),
    .rst_in_n  (brst_n),
    .scan_mode (scan_mode),
    .rst_out_n (brst_pclk_n)
  );

  // Distribute the block reset
  dqb_reset_tree #(
    .LEAVES (LEAVES),
    .LOCAL  (CHANNELS)
  ) u_reset_tree (
    .clk       (bclk_root),
    .rst_in_n  (brst_sync_n),
    .rst_raw_n (brst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_leaf),
    .hold_n    (rst_hold_n)
  );

  // Take no grant and offer no granule once the block reset is on its way down the tree
  assign grant_open    = grant_valid && rst_hold_n[LEAF_CREDIT];
  assign out_valid     = rob_out_valid && rst_hold_n[LEAF_ROB];
  assign rob_out_ready = out_ready && rst_hold_n[LEAF_ROB];

  // APB registers
  dqb_apb u_apb (
    .pclk                  (pclk_root),
    .prst_n                (prst_n),
    .psel                  (apb_psel),
    .penable               (apb_penable),
    .pwrite                (apb_pwrite),
    .paddr                 (apb_paddr),
    .pwdata                (apb_pwdata),
    .prdata                (apb_prdata),
    .pready                (apb_pready),
    .pslverr               (apb_pslverr),
    .ctrl_bundle_size      (ctrl_bundle_size),
    .ctrl_chan_enable      (ctrl_chan_enable),
    .ctrl_bank_map         (ctrl_bank_map),
    .clear_saturated       (clear_saturated),
    .status_ready          (status_ready),
    .status_saturated      (status_saturated),
    .status_chan_down      (status_chan_down),
    .status_grants_ignored (status_grants_ignored),
    .status_drops          (status_drops)
  );

  // Carry configuration to bclk and status back
  dqb_cfg_sync u_cfg_sync (
    .pclk                  (pclk_root),
    .prst_n                (prst_n),
    .block_rst_n           (brst_pclk_n),
    .ctrl_bundle_size      (ctrl_bundle_size),
    .ctrl_chan_enable      (ctrl_chan_enable),
    .ctrl_bank_map         (ctrl_bank_map),
    .clear_saturated       (clear_saturated),
    .status_ready          (status_ready),
    .status_saturated      (status_saturated),
    .status_chan_down      (status_chan_down),
    .status_grants_ignored (status_grants_ignored),
    .status_drops          (status_drops),
    .clk                   (bclk_root),
    .rst_n                 (rst_leaf[LEAF_CONFIG]),
    .cfg_bundle_size       (cfg_bundle_size),
    .cfg_chan_enable       (cfg_chan_enable),
    .cfg_bank_map          (cfg_bank_map),
    .sts_ready             (credit_ready && bundle_ready),
    .sts_saturated         (credit_saturated),
    .sts_chan_down         (chan_down),
    .sts_grants_ignored    (grants_ignored),
    .sts_drop_count        (drop_count)
  );

  // Credit accumulator
  dqb_credit u_credit (
    .clk                (bclk_root),
    .rst_n              (rst_leaf[LEAF_CREDIT]),
    .grant_valid        (grant_open),
    .grant_queue        (grant_queue),
    .grant_amount       (grant_amount),
    .cfg_bundle_size    (cfg_bundle_size),
    .pick_valid         (pick_valid),
    .pick_queue         (pick_queue),
    .pick_size          (pick_size),
    .candidate_queues   (candidate_queues),
    .candidate_size     (candidate_size),
    .sts_ready          (credit_ready),
    .sts_saturated      (credit_saturated),
    .sts_grants_ignored (grants_ignored)
  );

  // Bundle former
  dqb_bundle u_bundle (
    .clk              (bclk_root),
    .rst_n            (rst_leaf[LEAF_BUNDLE]),
    .candidate_queues (candidate_queues),
    .candidate_size   (candidate_size),
    .pick_valid       (pick_valid),
    .pick_queue       (pick_queue),
    .pick_size        (pick_size),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_addr       (read_addr),
    .read_tag        (read_tag),
    .slot_free       (slot_free),
    .sts_ready       (bundle_ready)
  );

  // Send reads to their channels
  dqb_dispatch u_dispatch (
    .clk        (bclk_root),
    .rst_n      (rst_leaf[LEAF_DISPATCH]),
    .scan_en    (scan_en),
    .link_rst_n (rst_leaf[CHANNELS-1:0]),
    .read_valid (read_valid),
    .read_ready (read_ready),
    .read_addr  (read_addr),
    .read_tag   (read_tag),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_addr   (req_addr),
    .req_tag    (req_tag)
  );

  // Carry returns to the reorder buffer. A slice beside each partition, a
  // second one halfway for the far partitions, and the reorder buffer's
  // input buffer as the last stage. The 141-bit return slices load through
  // clock gates.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_return
    logic [RETURN_WIDTH-1:0] rob_data;

    dqb_reg_slice #(
      .WIDTH (RETURN_WIDTH),
      .GATED (1'b1)
    ) u_link (
      .clk       (bclk_root),
      .rst_n     (rst_leaf[channel]),
      .scan_en   (scan_en),
      .in_valid  (chan_ret_valid[channel]),
      .in_ready  (chan_ret_ready[channel]),
      .in_data   ({chan_ret_drop[channel],
                   chan_ret_beat[2*channel +: 2],
                   chan_ret_tag[10*channel +: 10],
                   chan_ret_data[128*channel +: 128]}),
      .out_valid (link_ret_valid[channel]),
      .out_ready (link_ret_ready[channel]),
      .out_data  (link_ret_data[channel])
    );

    if (RETURN_MIDDLE[channel]) begin : gen_middle
      dqb_link #(
        .WIDTH  (RETURN_WIDTH),
        .STAGES (1),
        .GATED  (1'b1)
      ) u_mid (
        .clk       (bclk_root),
        .rst_n     (rst_leaf[channel]),
        .scan_en   (scan_en),
        .in_valid  (link_ret_valid[channel]),
        .in_ready  (link_ret_ready[channel]),
        .in_data   (link_ret_data[channel]),
        .out_valid (rob_ret_valid[channel]),
        .out_ready (rob_ret_ready[channel]),
        .out_data  (rob_data)
      );
    end else begin : gen_direct
      assign rob_ret_valid[channel]  = link_ret_valid[channel];
      assign link_ret_ready[channel] = rob_ret_ready[channel];
      assign rob_data                = link_ret_data[channel];
    end

    assign rob_ret_data[128*channel +: 128] = rob_data[127:0];
    assign rob_ret_tag[10*channel +: 10]    = rob_data[137:128];
    assign rob_ret_beat[2*channel +: 2]     = rob_data[139:138];
    assign rob_ret_drop[channel]            = rob_data[140];
  end

  // Carry configuration out to each partition and status back, through a
  // register stage beside the partition and more stages toward the crossing
  // for the far partitions
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_span
    localparam int STAGES = int'(SPAN_STAGES[2*channel +: 2]);
    logic [2:0]  config_word;
    logic [16:0] status_word;

    dqb_pipe #(
      .WIDTH  (20),
      .STAGES (1)
    ) u_leaf (
      .clk (bclk_root),
      .d   ({config_word, chan_drop_count[16*channel +: 16], chan_sts_down[channel]}),
      .q   ({chan_bank_map[2*channel +: 2], chan_enable[channel], status_word})
    );

    if (STAGES > 1) begin : gen_middle
      dqb_pipe #(
        .WIDTH  (3),
        .STAGES (STAGES - 1)
      ) u_config (
        .clk (bclk_root),
        .d   ({cfg_bank_map, cfg_chan_enable[channel]}),
        .q   (config_word)
      );

      dqb_pipe #(
        .WIDTH  (17),
        .STAGES (STAGES - 1)
      ) u_status (
        .clk (bclk_root),
        .d   (status_word),
        .q   ({drop_count[16*channel +: 16], chan_down[channel]})
      );
    end else begin : gen_direct
      assign config_word = {cfg_bank_map, cfg_chan_enable[channel]};
      assign {drop_count[16*channel +: 16], chan_down[channel]} = status_word;
    end
  end

  // Reorder buffer
  dqb_rob u_rob (
    .clk       (bclk_root),
    .rst_n     (rst_leaf[LEAF_ROB]),
    .scan_en   (scan_en),
    .ret_valid (rob_ret_valid),
    .ret_ready (rob_ret_ready),
    .ret_data  (rob_ret_data),
    .ret_tag   (rob_ret_tag),
    .ret_beat  (rob_ret_beat),
    .ret_drop  (rob_ret_drop),
    .out_valid (rob_out_valid),
    .out_ready (rob_out_ready),
    .out_data  (out_data),
    .slot_free (slot_free)
  );

  // Channel 0
  dqb_chan u_chan0 (
    .bclk           (bclk_root),
    .brst_n         (rst_hold_n[0]),
    .cclk           (cclk_root[0]),
    .crst_n         (crst0_n),
    .cmd_valid      (ch0_cmd_valid),
    .cmd_ready      (ch0_cmd_ready),
    .cmd_data       (ch0_cmd_data),
    .rd_valid       (ch0_rd_valid),
    .rd_data        (ch0_rd_data),
    .req_valid      (req_valid[0]),
    .req_ready      (req_ready[0]),
    .req_addr       (req_addr[33:0]),
    .req_tag        (req_tag[9:0]),
    .ret_valid      (chan_ret_valid[0]),
    .ret_ready      (chan_ret_ready[0]),
    .ret_data       (chan_ret_data[127:0]),
    .ret_tag        (chan_ret_tag[9:0]),
    .ret_beat       (chan_ret_beat[1:0]),
    .ret_drop       (chan_ret_drop[0]),
    .cfg_enable     (chan_enable[0]),
    .cfg_bank_map   (chan_bank_map[1:0]),
    .sts_down       (chan_sts_down[0]),
    .sts_drop_count (chan_drop_count[15:0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:24]),
    .scan_out       (scan_out[39:24])
  );

  // Channel 1
  dqb_chan u_chan1 (
    .bclk           (bclk_root),
    .brst_n         (rst_hold_n[1]),
    .cclk           (cclk_root[1]),
    .crst_n         (crst1_n),
    .cmd_valid      (ch1_cmd_valid),
    .cmd_ready      (ch1_cmd_ready),
    .cmd_data       (ch1_cmd_data),
    .rd_valid       (ch1_rd_valid),
    .rd_data        (ch1_rd_data),
    .req_valid      (req_valid[1]),
    .req_ready      (req_ready[1]),
    .req_addr       (req_addr[67:34]),
    .req_tag        (req_tag[19:10]),
    .ret_valid      (chan_ret_valid[1]),
    .ret_ready      (chan_ret_ready[1]),
    .ret_data       (chan_ret_data[255:128]),
    .ret_tag        (chan_ret_tag[19:10]),
    .ret_beat       (chan_ret_beat[3:2]),
    .ret_drop       (chan_ret_drop[1]),
    .cfg_enable     (chan_enable[1]),
    .cfg_bank_map   (chan_bank_map[3:2]),
    .sts_down       (chan_sts_down[1]),
    .sts_drop_count (chan_drop_count[31:16]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:40]),
    .scan_out       (scan_out[55:40])
  );

  // Channel 2
  dqb_chan u_chan2 (
    .bclk           (bclk_root),
    .brst_n         (rst_hold_n[2]),
    .cclk           (cclk_root[2]),
    .crst_n         (crst2_n),
    .cmd_valid      (ch2_cmd_valid),
    .cmd_ready      (ch2_cmd_ready),
    .cmd_data       (ch2_cmd_data),
    .rd_valid       (ch2_rd_valid),
    .rd_data        (ch2_rd_data),
    .req_valid      (req_valid[2]),
    .req_ready      (req_ready[2]),
    .req_addr       (req_addr[101:68]),
    .req_tag        (req_tag[29:20]),
    .ret_valid      (chan_ret_valid[2]),
    .ret_ready      (chan_ret_ready[2]),
    .ret_data       (chan_ret_data[383:256]),
    .ret_tag        (chan_ret_tag[29:20]),
    .ret_beat       (chan_ret_beat[5:4]),
    .ret_drop       (chan_ret_drop[2]),
    .cfg_enable     (chan_enable[2]),
    .cfg_bank_map   (chan_bank_map[5:4]),
    .sts_down       (chan_sts_down[2]),
    .sts_drop_count (chan_drop_count[47:32]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[71:56]),
    .scan_out       (scan_out[71:56])
  );

  // Channel 3
  dqb_chan u_chan3 (
    .bclk           (bclk_root),
    .brst_n         (rst_hold_n[3]),
    .cclk           (cclk_root[3]),
    .crst_n         (crst3_n),
    .cmd_valid      (ch3_cmd_valid),
    .cmd_ready      (ch3_cmd_ready),
    .cmd_data       (ch3_cmd_data),
    .rd_valid       (ch3_rd_valid),
    .rd_data        (ch3_rd_data),
    .req_valid      (req_valid[3]),
    .req_ready      (req_ready[3]),
    .req_addr       (req_addr[135:102]),
    .req_tag        (req_tag[39:30]),
    .ret_valid      (chan_ret_valid[3]),
    .ret_ready      (chan_ret_ready[3]),
    .ret_data       (chan_ret_data[511:384]),
    .ret_tag        (chan_ret_tag[39:30]),
    .ret_beat       (chan_ret_beat[7:6]),
    .ret_drop       (chan_ret_drop[3]),
    .cfg_enable     (chan_enable[3]),
    .cfg_bank_map   (chan_bank_map[7:6]),
    .sts_down       (chan_sts_down[3]),
    .sts_drop_count (chan_drop_count[63:48]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[87:72]),
    .scan_out       (scan_out[87:72])
  );

  // Channel 4
  dqb_chan u_chan4 (
    .bclk           (bclk_root),
    .brst_n         (rst_hold_n[4]),
    .cclk           (cclk_root[4]),
    .crst_n         (crst4_n),
    .cmd_valid      (ch4_cmd_valid),
    .cmd_ready      (ch4_cmd_ready),
    .cmd_data       (ch4_cmd_data),
    .rd_valid       (ch4_rd_valid),
    .rd_data        (ch4_rd_data),
    .req_valid      (req_valid[4]),
    .req_ready      (req_ready[4]),
    .req_addr       (req_addr[169:136]),
    .req_tag        (req_tag[49:40]),
    .ret_valid      (chan_ret_valid[4]),
    .ret_ready      (chan_ret_ready[4]),
    .ret_data       (chan_ret_data[639:512]),
    .ret_tag        (chan_ret_tag[49:40]),
    .ret_beat       (chan_ret_beat[9:8]),
    .ret_drop       (chan_ret_drop[4]),
    .cfg_enable     (chan_enable[4]),
    .cfg_bank_map   (chan_bank_map[9:8]),
    .sts_down       (chan_sts_down[4]),
    .sts_drop_count (chan_drop_count[79:64]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[103:88]),
    .scan_out       (scan_out[103:88])
  );

  // Channel 5
  dqb_chan u_chan5 (
    .bclk           (bclk_root),
    .brst_n         (rst_hold_n[5]),
    .cclk           (cclk_root[5]),
    .crst_n         (crst5_n),
    .cmd_valid      (ch5_cmd_valid),
    .cmd_ready      (ch5_cmd_ready),
    .cmd_data       (ch5_cmd_data),
    .rd_valid       (ch5_rd_valid),
    .rd_data        (ch5_rd_data),
    .req_valid      (req_valid[5]),
    .req_ready      (req_ready[5]),
    .req_addr       (req_addr[203:170]),
    .req_tag        (req_tag[59:50]),
    .ret_valid      (chan_ret_valid[5]),
    .ret_ready      (chan_ret_ready[5]),
    .ret_data       (chan_ret_data[767:640]),
    .ret_tag        (chan_ret_tag[59:50]),
    .ret_beat       (chan_ret_beat[11:10]),
    .ret_drop       (chan_ret_drop[5]),
    .cfg_enable     (chan_enable[5]),
    .cfg_bank_map   (chan_bank_map[11:10]),
    .sts_down       (chan_sts_down[5]),
    .sts_drop_count (chan_drop_count[95:80]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[119:104]),
    .scan_out       (scan_out[119:104])
  );

  // Channel 6
  dqb_chan u_chan6 (
    .bclk           (bclk_root),
    .brst_n         (rst_hold_n[6]),
    .cclk           (cclk_root[6]),
    .crst_n         (crst6_n),
    .cmd_valid      (ch6_cmd_valid),
    .cmd_ready      (ch6_cmd_ready),
    .cmd_data       (ch6_cmd_data),
    .rd_valid       (ch6_rd_valid),
    .rd_data        (ch6_rd_data),
    .req_valid      (req_valid[6]),
    .req_ready      (req_ready[6]),
    .req_addr       (req_addr[237:204]),
    .req_tag        (req_tag[69:60]),
    .ret_valid      (chan_ret_valid[6]),
    .ret_ready      (chan_ret_ready[6]),
    .ret_data       (chan_ret_data[895:768]),
    .ret_tag        (chan_ret_tag[69:60]),
    .ret_beat       (chan_ret_beat[13:12]),
    .ret_drop       (chan_ret_drop[6]),
    .cfg_enable     (chan_enable[6]),
    .cfg_bank_map   (chan_bank_map[13:12]),
    .sts_down       (chan_sts_down[6]),
    .sts_drop_count (chan_drop_count[111:96]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[135:120]),
    .scan_out       (scan_out[135:120])
  );

  // Channel 7
  dqb_chan u_chan7 (
    .bclk           (bclk_root),
    .brst_n         (rst_hold_n[7]),
    .cclk           (cclk_root[7]),
    .crst_n         (crst7_n),
    .cmd_valid      (ch7_cmd_valid),
    .cmd_ready      (ch7_cmd_ready),
    .cmd_data       (ch7_cmd_data),
    .rd_valid       (ch7_rd_valid),
    .rd_data        (ch7_rd_data),
    .req_valid      (req_valid[7]),
    .req_ready      (req_ready[7]),
    .req_addr       (req_addr[271:238]),
    .req_tag        (req_tag[79:70]),
    .ret_valid      (chan_ret_valid[7]),
    .ret_ready      (chan_ret_ready[7]),
    .ret_data       (chan_ret_data[1023:896]),
    .ret_tag        (chan_ret_tag[79:70]),
    .ret_beat       (chan_ret_beat[15:14]),
    .ret_drop       (chan_ret_drop[7]),
    .cfg_enable     (chan_enable[7]),
    .cfg_bank_map   (chan_bank_map[15:14]),
    .sts_down       (chan_sts_down[7]),
    .sts_drop_count (chan_drop_count[127:112]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[151:136]),
    .scan_out       (scan_out[151:136])
  );

  // Chains of the top's own flops are stitched after placement
  assign scan_out[23:0] = 24'd0;

endmodule
