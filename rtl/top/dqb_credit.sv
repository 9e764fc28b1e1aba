// Credit accumulator

module dqb_credit (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          grant_valid,
  input  logic [9:0]    grant_queue,
  input  logic [15:0]   grant_amount,

  input  logic [3:0]    cfg_bundle_size,

  input  logic          pick_valid,
  input  logic [9:0]    pick_queue,
  input  logic [3:0]    pick_size,
  output logic [1023:0] candidate_queues,
  output logic [3:0]    candidate_size,

  output logic          sts_ready,
  output logic          sts_saturated,
  output logic [31:0]   sts_grants_ignored
);

  // clear the balance memories after reset
  logic       clearing;
  logic [7:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_count <= '0;
      sts_ready <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == 8'd255) begin
        clearing <= 1'b0;
        sts_ready <= 1'b1;
      end
    end
  end

  // take the bundle size, limited to 1 to 8
  logic [3:0] size_request;
  logic [3:0] size;
  logic       size_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_request <= 4'd4;
      size <= 4'd4;
    end else begin
      if (cfg_bundle_size == 4'd0) begin
        size_request <= 4'd1;
      end else if (cfg_bundle_size > 4'd8) begin
        size_request <= 4'd8;
      end else begin
        size_request <= cfg_bundle_size;
      end
      size <= size_request;
    end
  end

  assign size_change = size_request != size;
  assign candidate_size = size;

  // register the grant, count those that arrive before the clear is done, holding at all ones
  logic        gr_valid;
  logic [9:0]  gr_queue;
  logic [15:0] gr_amount;
  logic        gr_ignored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gr_valid <= 1'b0;
      gr_ignored <= 1'b0;
      sts_grants_ignored <= '0;
    end else begin
      gr_valid <= grant_valid && sts_ready;
      gr_ignored <= grant_valid && !sts_ready;
      if (gr_ignored && sts_grants_ignored != '1) begin
        sts_grants_ignored <= sts_grants_ignored + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    gr_queue <= grant_queue;
    gr_amount <= grant_amount;
  end

  // merge up to four consecutive grants to one queue into one pass
  logic        mr_valid;
  logic [9:0]  mr_queue;
  logic [17:0] mr_amount;
  logic [1:0]  mr_count;
  logic        absorb;
  logic        issue;

  assign absorb = mr_valid && gr_valid && gr_queue == mr_queue && mr_count != 2'd3;
  assign issue = mr_valid && !absorb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mr_valid <= 1'b0;
    end else if (!absorb) begin
      mr_valid <= gr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (absorb) begin
      mr_amount <= mr_amount + {2'd0, gr_amount};
      mr_count <= mr_count + 1'b1;
    end else begin
      mr_queue <= gr_queue;
      mr_amount <= {2'd0, gr_amount};
      mr_count <= 2'd0;
    end
  end

  // one lane per balance macro, queue q in lane q[9:8]
  logic [3:0] lane_saturated;

  for (genvar m = 0; m < 4; m++) begin : g_lane
    dqb_credit_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .ready        (sts_ready),
      .clearing     (clearing),
      .clear_word   (clear_count[6:0]),
      .size         (size),
      .size_change  (size_change),
      .grant_issue  (issue && mr_queue[9:8] == 2'(m)),
      .grant_index  (mr_queue[7:0]),
      .grant_amount (mr_amount),
      .insert_valid (pick_valid && pick_queue[9:8] == 2'(m)),
      .insert_index (pick_queue[7:0]),
      .insert_size  (pick_size),
      .candidates   (candidate_queues[256*m +: 256]),
      .saturated    (lane_saturated[m])
    );
  end

  // pulse the saturation status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_saturated <= 1'b0;
    end else begin
      sts_saturated <= |lane_saturated;
    end
  end

endmodule
