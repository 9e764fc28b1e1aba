// Pipelined reset distribution

module dqb_reset_tree #(
  parameter int LEAVES = 13
) (
  input  logic              clk,
  input  logic              rst_in_n,
  output logic [LEAVES-1:0] rst_out_n
);

  // Each stage is a plain flop, so the tree carries the synchronized reset
  // and its release reaches every leaf on the same edge. Synthesis must keep
  // the duplicated branch and leaf flops apart, one per destination.
  logic              root;
  logic [LEAVES-1:0] branch;
  logic [LEAVES-1:0] leaf;

  // Root stage
  always_ff @(posedge clk) begin
    root <= rst_in_n;
  end

  // Branch stage, one flop per destination
  always_ff @(posedge clk) begin
    branch <= {LEAVES{root}};
  end

  // Leaf stage, placed beside its destination
  always_ff @(posedge clk) begin
    leaf <= branch;
  end

  assign rst_out_n = leaf;

endmodule
