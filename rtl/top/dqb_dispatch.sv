// Channel dispatcher

module dqb_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   link_rst_n,
  input  logic         read_valid,
  output logic         read_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]  read_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   read_tag,
  output logic [7:0]   req_valid,
  input  logic [7:0]   req_ready,
  output logic [271:0] req_addr,
  output logic [79:0]  req_tag
);

  localparam int CHANNELS = 8;

  // Tag and address bits 33:6, or 33:9 past the channel select
  localparam int ISSUE_WIDTH = 10 + 28;
  localparam int LINK_WIDTH  = 10 + 25;

  // Slices between the near and far ends, one per 250 um beyond the first,
  // for the dispatcher placed west of the reorder buffer (channel 7 in the
  // top two bits)
  localparam logic [15:0] MIDDLE_STAGES = {2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0};

  logic                   issue_valid;
  logic                   issue_ready;
  logic [ISSUE_WIDTH-1:0] issue_data;
  logic [9:0]             issue_tag;
  logic [33:6]            issue_line;
  logic [2:0]             issue_channel;

  logic [CHANNELS-1:0]   near_valid;
  logic [CHANNELS-1:0]   near_ready;
  logic [CHANNELS-1:0]   link_valid;
  logic [CHANNELS-1:0]   link_ready;
  logic [LINK_WIDTH-1:0] link_data [CHANNELS];
  logic [CHANNELS-1:0]   span_valid;
  logic [CHANNELS-1:0]   span_ready;
  logic [LINK_WIDTH-1:0] span_data [CHANNELS];
  logic [LINK_WIDTH-1:0] far_data [CHANNELS];

  // Register the read port. Reads are whole 64-byte lines, so address bits
  // 5:0 are zero and not carried.
  dqb_reg_slice #(
    .WIDTH (ISSUE_WIDTH)
  ) u_issue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (read_valid),
    .in_ready  (read_ready),
    .in_data   ({read_tag, read_addr[33:6]}),
    .out_valid (issue_valid),
    .out_ready (issue_ready),
    .out_data  (issue_data)
  );

  assign {issue_tag, issue_line} = issue_data;

  // Select the channel from address bits 8:6
  assign issue_channel = issue_line[8:6];
  assign issue_ready   = near_ready[issue_channel];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_link

    assign near_valid[channel] = issue_valid && (issue_channel == channel);

    // Link slice beside the dispatcher
    dqb_reg_slice #(
      .WIDTH (LINK_WIDTH)
    ) u_near (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (near_valid[channel]),
      .in_ready  (near_ready[channel]),
      .in_data   ({issue_tag, issue_line[33:9]}),
      .out_valid (link_valid[channel]),
      .out_ready (link_ready[channel]),
      .out_data  (link_data[channel])
    );

    // Slices along the strip, reset from the partition's own leaf
    if (MIDDLE_STAGES[2*channel +: 2] != 2'd0) begin : gen_middle
      dqb_link #(
        .WIDTH  (LINK_WIDTH),
        .STAGES (int'(MIDDLE_STAGES[2*channel +: 2]))
      ) u_mid (
        .clk       (clk),
        .rst_n     (link_rst_n[channel]),
        .scan_en   (scan_en),
        .in_valid  (link_valid[channel]),
        .in_ready  (link_ready[channel]),
        .in_data   (link_data[channel]),
        .out_valid (span_valid[channel]),
        .out_ready (span_ready[channel]),
        .out_data  (span_data[channel])
      );
    end else begin : gen_direct
      assign span_valid[channel] = link_valid[channel];
      assign link_ready[channel] = span_ready[channel];
      assign span_data[channel]  = link_data[channel];
    end

    // Link slice beside the partition
    dqb_reg_slice #(
      .WIDTH (LINK_WIDTH)
    ) u_far (
      .clk       (clk),
      .rst_n     (link_rst_n[channel]),
      .scan_en   (scan_en),
      .in_valid  (span_valid[channel]),
      .in_ready  (span_ready[channel]),
      .in_data   (span_data[channel]),
      .out_valid (req_valid[channel]),
      .out_ready (req_ready[channel]),
      .out_data  (far_data[channel])
    );

    // Restore the address bits that the link's channel fixes
    assign req_addr[34*channel +: 34] = {far_data[channel][24:0], 3'(channel), 6'd0};
    assign req_tag[10*channel +: 10]  = far_data[channel][34:25];

  end

endmodule
