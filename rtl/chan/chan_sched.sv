// Bank-ready scheduler

module chan_sched (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              issue_enable,
  input  logic              cmd_full,
  input  logic              tag_full,
  input  logic              push,
  input  logic [3:0]        push_bank,
  input  logic [15:0]       nonempty,
  input  logic [15:0]       multiple,
  input  logic [15:0]       head_drop,
  input  logic [15:0][33:0] head_addr,
  input  logic [15:0][9:0]  head_tag,
  output logic [15:0]       pop,
  output logic              issue,
  output logic [33:0]       issue_addr,
  output logic [9:0]        issue_tag,
  output logic              drop_valid,
  output logic [9:0]        drop_tag,
  input  logic              drop_take
);

  logic [3:0]  busy_timer [16];
  logic [15:0] bank_idle;
  logic [15:0] candidate;
  logic [15:0] pick;
  logic [15:0] drop_candidate;
  logic [15:0] drop_pick;
  logic        drop_load;
  logic [15:0] push_here;
  logic [15:0] new_head;
  logic [15:0] exposed_head;
  logic        issue_ok;

  // Age order between banks: one bit per pair a < b, 1 when the head of
  // bank a reached the front of its queue before the head of bank b.
  // A head's age counts from the cycle it became the head (it arrived in an
  // empty queue, or the entry ahead of it left), so the head that has waited
  // longest at the front goes first.
  logic [119:0] older;

  function automatic int pair(input int a, input int b);
    return a * 15 - (a * (a - 1)) / 2 + (b - a - 1);
  endfunction

  function automatic logic is_older(input logic [119:0] order, input int a, input int b);
    if (a < b) begin
      return order[pair(a, b)];
    end
    return !order[pair(b, a)];
  endfunction

  // Find banks that may issue now
  for (genvar b = 0; b < 16; b++) begin : g_idle
    assign bank_idle[b] = (busy_timer[b] == 4'd0);
  end

  assign drop_candidate = nonempty & head_drop;
  assign drop_load      = !drop_valid && (drop_candidate != '0);
  assign issue_ok       = issue_enable && !cmd_full && !tag_full && !drop_load;
  assign candidate      = nonempty & bank_idle & ~head_drop & {16{issue_ok}};

  // Pick the oldest candidate
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < 16; j++) begin
        if (j != i && candidate[j] && is_older(older, j, i)) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  // Drops leave lowest bank first; their order is free
  assign drop_pick = drop_load ? (drop_candidate & (~drop_candidate + 16'd1)) : '0;

  assign pop   = drop_load ? drop_pick : pick;
  assign issue = (pick != '0);

  always_comb begin
    issue_addr = '0;
    issue_tag  = '0;
    for (int i = 0; i < 16; i++) begin
      if (pick[i]) begin
        issue_addr = issue_addr | head_addr[i];
        issue_tag  = issue_tag | head_tag[i];
      end
    end
  end

  // Start the bank cycle on issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        busy_timer[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (pick[i]) begin
          busy_timer[i] <= 4'd15;
        end else if (busy_timer[i] != 4'd0) begin
          busy_timer[i] <= busy_timer[i] - 4'd1;
        end
      end
    end
  end

  // Track which banks get a new head
  assign push_here    = push ? (16'd1 << push_bank) : '0;
  assign exposed_head = pop & multiple;
  assign new_head     = exposed_head | (push_here & (~nonempty | (pop & ~multiple)));

  // A new head moves to the young end; an exposed head is older than one
  // that arrived in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int a = 0; a < 16; a++) begin
        for (int b = a + 1; b < 16; b++) begin
          if (new_head[a] && new_head[b]) begin
            older[pair(a, b)] <= exposed_head[a];
          end else if (new_head[a]) begin
            older[pair(a, b)] <= 1'b0;
          end else if (new_head[b]) begin
            older[pair(a, b)] <= 1'b1;
          end
        end
      end
    end
  end

  // Hold one drop for the return port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else if (drop_load) begin
      drop_valid <= 1'b1;
    end else if (drop_take) begin
      drop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_load) begin
      for (int i = 0; i < 16; i++) begin
        if (drop_pick[i]) begin
          drop_tag <= head_tag[i];
        end
      end
    end
  end

  // Check the pick and the issue conditions
  single_pick       : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (pick & (pick - 16'd1)) == '0);
  no_issue_tag_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue && tag_full));
  no_issue_cmd_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue && cmd_full));
  no_issue_busy     : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (pick & ~bank_idle) == '0);

endmodule
