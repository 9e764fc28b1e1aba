// Chain of register slices

module dqb_link #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 1,
  parameter bit GATED  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES:0] valid;
  logic [STAGES:0] ready;
  logic [WIDTH-1:0] data [STAGES+1];

  assign valid[0] = in_valid;
  assign in_ready = ready[0];
  assign data[0]  = in_data;

  // Each slice takes its ready from a flop, so every wire between slices
  // starts and ends at a register
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    dqb_reg_slice #(
      .WIDTH (WIDTH),
      .GATED (GATED)
    ) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (valid[stage]),
      .in_ready  (ready[stage]),
      .in_data   (data[stage]),
      .out_valid (valid[stage+1]),
      .out_ready (ready[stage+1]),
      .out_data  (data[stage+1])
    );
  end

  assign out_valid      = valid[STAGES];
  assign ready[STAGES]  = out_ready;
  assign out_data       = data[STAGES];

endmodule
