// Register slice with skid buffer

module dqb_reg_slice #(
  parameter int WIDTH = 32,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;

  // Take input while the skid entry is empty, so in_ready comes from a flop
  assign in_ready  = !skid_valid;
  assign in_fire   = in_valid && !skid_valid;
  assign main_free = !main_valid || out_ready;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  if (GATED) begin : gen_gated
    logic main_clock;
    logic skid_clock;
    logic take_skid;

    // Copy the skid flag for the data select, so that in_ready drives no
    // wide load
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take_skid <= 1'b0;
      end else if (main_free) begin
        take_skid <= 1'b0;
      end else if (in_fire) begin
        take_skid <= 1'b1;
      end
    end

    // Load each entry under its own clock gate, so that wide words need no
    // enable mux on every bit
    dqb_clock_gate u_main_gate (
      .clk     (clk),
      .enable  (main_free && (skid_valid || in_fire)),
      .scan_en (scan_en),
      .gclk    (main_clock)
    );

    dqb_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (!main_free && in_fire),
      .scan_en (scan_en),
      .gclk    (skid_clock)
    );

    // Refill the output entry, skid entry first
    always_ff @(posedge main_clock) begin
      main_data <= take_skid ? skid_data : in_data;
    end

    // Park input while the output entry is held
    always_ff @(posedge skid_clock) begin
      skid_data <= in_data;
    end
  end else begin : gen_plain
    // Refill the output entry, skid entry first
    always_ff @(posedge clk) begin
      if (main_free && skid_valid) begin
        main_data <= skid_data;
      end else if (main_free && in_fire) begin
        main_data <= in_data;
      end
    end

    // Park input while the output entry is held
    always_ff @(posedge clk) begin
      if (!main_free && in_fire) begin
        skid_data <= in_data;
      end
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
