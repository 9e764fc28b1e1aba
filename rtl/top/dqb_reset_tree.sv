// Pipelined reset distribution

module dqb_reset_tree #(
  parameter int LEAVES = 13
) (
  input  logic              clk,
  input  logic              rst_in_n,
  output logic [LEAVES-1:0] rst_out_n,
  output logic [LEAVES-1:0] hold_n
);

  // Each stage is a plain flop, so the tree carries the synchronized reset
  // and its release reaches every leaf on the same edge. Synthesis must keep
  // the duplicated flops apart, one chain per destination.
  logic [LEAVES-1:0] root;
  logic [LEAVES-1:0] branch;
  logic [LEAVES-1:0] leaf;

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

  // Hold each destination's handshakes from the first edge after the
  // assertion until its leaf releases. The leaf alone acts three edges late.
  assign hold_n = root & branch & leaf;

endmodule
