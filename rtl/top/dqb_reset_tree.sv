// Pipelined reset distribution

module dqb_reset_tree #(
  parameter int LEAVES = 13,
  parameter int LOCAL  = 8
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              rst_raw_n,
  input  logic              scan_mode,
  output logic [LEAVES-1:0] rst_out_n,
  output logic [LEAVES-1:0] hold_n
);

  // Each stage is a plain flop, so the tree carries the synchronized reset
  // and its release reaches every leaf on the same edge. Synthesis must keep
  // the duplicated flops apart, one chain per destination.
  logic [LEAVES-1:0] root;
  logic [LEAVES-1:0] branch;
  logic [LEAVES-1:0] leaf;
  logic [LEAVES-1:0] local_n;

  // Root stage, one flop per destination
  always_ff @(posedge clk) begin
    root <= {LEAVES{rst_in_n}};
  end

  // Branch stage
  always_ff @(posedge clk) begin
    branch <= root;
  end

  // Leaf stage, placed beside its destination
  always_ff @(posedge clk) begin
    leaf <= branch;
  end

  assign rst_out_n = leaf;

  // Give the first LOCAL destinations a synchronizer of their own beside
  // them. It asserts with the reset pin, and releases before the leaf does.
  for (genvar i = 0; i < LEAVES; i++) begin : g_local
    if (i < LOCAL) begin : g_sync
      dqb_reset_sync u_sync (
        .clk       (clk),
        .rst_in_n  (rst_raw_n),
        .scan_mode (scan_mode),
        .rst_out_n (local_n[i])
      );
    end else begin : g_none
      assign local_n[i] = 1'b1;
    end
  end

  // Hold each destination from the assertion, or from the first edge after
  // it, until its leaf releases. The leaf alone acts three edges late.
  assign hold_n = local_n & root & branch & leaf;

endmodule
