// Register pipeline for static signals

module dqb_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset: the stages follow their source a few cycles late, long before
  // the block finishes clearing its memories and issues its first read
  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= d;
  end

  for (genvar index = 1; index < STAGES; index++) begin : gen_stage
    always_ff @(posedge clk) begin
      stage[index] <= stage[index-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
