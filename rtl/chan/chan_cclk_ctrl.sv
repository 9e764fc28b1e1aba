// Channel-side reset handshake

module chan_cclk_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_req,
  input  logic stop,
  input  logic port_busy,
  output logic reset_ack,
  output logic run,
  output logic clear
);

  logic req_seen;
  logic stop_seen;
  logic released;
  logic cleared;

  dqb_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reset_req),
    .q     (req_seen)
  );

  dqb_sync u_stop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop),
    .q     (stop_seen)
  );

  // Stop, wait for the command port to empty, clear, then follow the request down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_ack <= 1'b0;
      cleared   <= 1'b0;
      released  <= 1'b0;
    end else if (!reset_ack) begin
      if (req_seen) begin
        reset_ack <= 1'b1;
        released  <= 1'b0;
      end
    end else if (!cleared) begin
      if (!port_busy) begin
        cleared <= 1'b1;
      end
    end else if (!req_seen) begin
      reset_ack <= 1'b0;
      cleared   <= 1'b0;
      released  <= 1'b1;
    end
  end

  // Run only between a completed handshake and the next stop from bclk
  assign run = released && !stop_seen;

  assign clear = reset_ack && !cleared && !port_busy;

endmodule
