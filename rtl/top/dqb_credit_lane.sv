// Balance lane of the credit accumulator

module dqb_credit_lane #(
  parameter int SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ready,
  input  logic         clearing,
  input  logic [6:0]   clear_word,
  input  logic [3:0]   size,
  input  logic         size_change,

  input  logic         grant_issue,
  input  logic [7:0]   grant_index,
  input  logic [17:0]  grant_amount,

  input  logic         insert_valid,
  input  logic [7:0]   insert_index,
  input  logic [3:0]   insert_size,

  output logic [255:0] candidates,
  output logic         saturated
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // debit queue
  logic                 slot_valid [SLOTS];
  logic [7:0]           slot_index [SLOTS];
  logic [3:0]           slot_size  [SLOTS];
  logic [SLOT_BITS-1:0] next_slot;

  // sweep after a bundle size change
  logic       sweep_active;
  logic [7:0] sweep_index;

  // stage I
  logic        i_valid;
  logic [7:0]  i_index;
  logic [17:0] i_amount;
  logic [3:0]  i_debit_size;
  logic        i_debit;

  // stage R
  logic        r_valid;
  logic [7:0]  r_index;
  logic [18:0] r_delta;
  logic        r_debit;
  // bits 31:24 and 63:56 of a balance word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] r_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // stage B
  logic        b_valid;
  logic [7:0]  b_index;
  logic [18:0] b_delta;
  logic        b_debit;
  logic [23:0] b_low;
  logic [23:0] b_high;
  logic        b_from_low;
  logic        b_from_high;
  logic        b_from_w;
  logic        b_from_w2;
  logic        b_from_w3;

  // stage W and the two forwarding copies behind it
  logic        w_valid;
  logic [7:0]  w_index;
  logic [23:0] w_balance;
  logic        w_debit;
  logic        w_saturated;
  logic        w2_valid;
  logic [7:0]  w2_index;
  logic [23:0] w2_balance;
  logic [23:0] w3_balance;

  logic [255:0] eligible;
  logic [255:0] pending;

  // count slots in use, with the pick being inserted
  logic [SLOT_BITS:0] slots_used;
  logic               room;

  always_comb begin
    slots_used = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slots_used = slots_used + {{SLOT_BITS{1'b0}}, slot_valid[k]};
    end
  end

  assign room = (slots_used + {{SLOT_BITS{1'b0}}, insert_valid}) < (SLOT_BITS + 1)'(SLOTS);
  assign candidates = eligible & ~pending & {256{room}};

  // find the grant's own debit in the debit queue
  logic                 grant_hit;
  logic [SLOT_BITS-1:0] grant_slot;

  always_comb begin
    grant_hit = 1'b0;
    grant_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (slot_valid[k] && slot_index[k] == grant_index) begin
        grant_hit = 1'b1;
        grant_slot = SLOT_BITS'(k);
      end
    end
  end

  // pick the next debit in round-robin order from next_slot
  logic                 debit_found;
  logic [SLOT_BITS-1:0] debit_slot;

  always_comb begin
    debit_found = 1'b0;
    debit_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (slot_valid[SLOT_BITS'(32'(next_slot) + k)]) begin
        debit_found = 1'b1;
        debit_slot = SLOT_BITS'(32'(next_slot) + k);
      end
    end
  end

  // choose this cycle's pass: grant, else debit, else sweep
  logic       take_grant;
  logic       take_debit;
  logic       take_sweep;

  assign take_grant = grant_issue;
  assign take_debit = !grant_issue && ready && debit_found;
  assign take_sweep = !grant_issue && ready && !debit_found && sweep_active;

  // find a free slot for the pick
  logic [SLOT_BITS-1:0] free_slot;

  always_comb begin
    free_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        free_slot = SLOT_BITS'(k);
      end
    end
  end

  // update the debit queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_valid[k] <= 1'b0;
      end
      next_slot <= '0;
    end else begin
      if (take_grant && grant_hit) begin
        slot_valid[grant_slot] <= 1'b0;
      end
      if (take_debit) begin
        slot_valid[debit_slot] <= 1'b0;
        next_slot <= debit_slot + 1'b1;
      end
      if (insert_valid) begin
        slot_valid[free_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      slot_index[free_slot] <= insert_index;
      slot_size[free_slot] <= insert_size;
    end
  end

  // advance the sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
    end else if (size_change) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (take_sweep) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_index == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // load stage I
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= take_grant || take_debit || take_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (take_grant) begin
      i_index <= grant_index;
      i_amount <= grant_amount;
      i_debit <= grant_hit;
      i_debit_size <= grant_hit ? slot_size[grant_slot] : 4'd0;
    end else if (take_debit) begin
      i_index <= slot_index[debit_slot];
      i_amount <= '0;
      i_debit <= 1'b1;
      i_debit_size <= slot_size[debit_slot];
    end else begin
      i_index <= sweep_index;
      i_amount <= '0;
      i_debit <= 1'b0;
      i_debit_size <= 4'd0;
    end
  end

  // stage I: read the balance word, form the signed change
  logic        rf_write;
  logic [6:0]  rf_write_word;
  logic [63:0] rf_write_data;
  logic [63:0] rf_write_mask;

  dqb_rf_128x64 u_balance (
    .wclk  (clk),
    .wen   (rf_write),
    .waddr (rf_write_word),
    .wdata (rf_write_data),
    .wmask (rf_write_mask),
    .rclk  (clk),
    .ren   (i_valid),
    .raddr (i_index[7:1]),
    .rdata (r_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= i_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_index <= i_index;
    r_delta <= {1'b0, i_amount} - {9'd0, i_debit_size, 6'd0};
    r_debit <= i_debit;
  end

  // stage R: register the word, select the newest pass ahead of the same queue
  logic match_b;
  logic match_w;
  logic match_w2;

  assign match_b = b_valid && b_index == r_index;
  assign match_w = w_valid && w_index == r_index;
  assign match_w2 = w2_valid && w2_index == r_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_index <= r_index;
    b_delta <= r_delta;
    b_debit <= r_debit;
    b_low <= r_word[23:0];
    b_high <= r_word[55:32];
    b_from_w <= match_b;
    b_from_w2 <= !match_b && match_w;
    b_from_w3 <= !match_b && !match_w && match_w2;
    b_from_low <= !match_b && !match_w && !match_w2 && !r_index[0];
    b_from_high <= !match_b && !match_w && !match_w2 && r_index[0];
  end

  // stage B: forward, add, saturate
  logic [23:0] b_old;
  logic [24:0] b_sum;
  logic        b_overflow;
  logic        b_underflow;

  assign b_old = ({24{b_from_low}} & b_low)
               | ({24{b_from_high}} & b_high)
               | ({24{b_from_w}} & w_balance)
               | ({24{b_from_w2}} & w2_balance)
               | ({24{b_from_w3}} & w3_balance);
  assign b_sum = {1'b0, b_old} + {{6{b_delta[18]}}, b_delta};
  assign b_overflow = b_sum[24] && !b_delta[18];
  assign b_underflow = b_sum[24] && b_delta[18];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w_valid <= b_valid;
      w2_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_index <= b_index;
    w_balance <= b_overflow ? 24'hFF_FFFF : b_sum[23:0];
    w_debit <= b_debit;
    w_saturated <= b_overflow;
    w2_index <= w_index;
    w2_balance <= w_balance;
    w3_balance <= w2_balance;
  end

  // stage W: write the queue's half, or zeros while clearing
  assign rf_write = clearing || w_valid;
  assign rf_write_word = clearing ? clear_word : w_index[7:1];
  assign rf_write_data = clearing ? 64'd0 : {8'd0, w_balance, 8'd0, w_balance};
  assign rf_write_mask = clearing ? {64{1'b1}} : {{32{w_index[0]}}, {32{!w_index[0]}}};
  assign saturated = w_valid && w_saturated;

  // judge eligibility at the write, clear it on a size change
  logic w_covers;

  assign w_covers = (w_balance[23:10] != 14'd0) || (w_balance[9:6] >= size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else if (size_change) begin
      eligible <= '0;
    end else if (w_valid) begin
      eligible[w_index] <= w_covers;
    end
  end

  // set pending at the pick, clear it at the debit's write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (w_valid && w_debit) begin
        pending[w_index] <= 1'b0;
      end
      if (insert_valid) begin
        pending[insert_index] <= 1'b1;
      end
    end
  end

  // check that no debit takes a balance below zero
  no_negative_balance: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(b_valid && b_underflow));

  // check that a pick always finds a free slot
  no_slot_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(insert_valid && slots_used == (SLOT_BITS + 1)'(SLOTS)));

endmodule
