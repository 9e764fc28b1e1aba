// Two-level round-robin pick over 1,024 queues

module dqb_pick (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          accept,
  output logic          busy,
  input  logic [1023:0] candidate_queues,
  input  logic [3:0]    candidate_size,

  output logic          pick_valid,
  output logic [9:0]    pick_queue,
  output logic [3:0]    pick_size
);

  // first request after the pointer, wrapping to the lowest
  function automatic logic [5:0] round_robin(input logic [31:0] request, input logic [4:0] pointer);
    logic [5:0] after;
    logic [5:0] lowest;
    after = 6'd0;
    lowest = 6'd0;
    for (int i = 31; i >= 0; i--) begin
      if (request[i]) begin
        lowest = {1'b1, 5'(i)};
        if (5'(i) > pointer) begin
          after = {1'b1, 5'(i)};
        end
      end
    end
    return after[5] ? after : lowest;
  endfunction

  // level 1: group with a candidate, after the group pointer
  logic [31:0] group_any;
  logic [5:0]  group_choice;
  logic [4:0]  group_pointer;
  logic        l1_valid;
  logic [4:0]  l1_group;

  for (genvar g = 0; g < 32; g++) begin : g_any
    assign group_any[g] = |candidate_queues[32*g +: 32];
  end

  assign group_choice = round_robin(group_any, group_pointer);
  assign busy = l1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_group <= '0;
      group_pointer <= 5'd31;
    end else begin
      l1_valid <= accept && group_choice[5];
      if (accept && group_choice[5]) begin
        l1_group <= group_choice[4:0];
        group_pointer <= group_choice[4:0];
      end
    end
  end

  // level 2: queue inside the group, without the one just picked
  logic [4:0]  queue_pointer [32];
  logic [31:0] word;
  logic [31:0] just_picked;
  logic [5:0]  queue_choice;

  always_comb begin
    word = candidate_queues[32*l1_group +: 32];
    just_picked = '0;
    if (pick_valid && pick_queue[9:5] == l1_group) begin
      just_picked[pick_queue[4:0]] = 1'b1;
    end
  end

  assign queue_choice = round_robin(word & ~just_picked, queue_pointer[l1_group]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      for (int g = 0; g < 32; g++) begin
        queue_pointer[g] <= 5'd31;
      end
    end else begin
      pick_valid <= l1_valid && queue_choice[5];
      if (l1_valid && queue_choice[5]) begin
        queue_pointer[l1_group] <= queue_choice[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_queue <= {l1_group, queue_choice[4:0]};
    pick_size <= candidate_size;
  end

endmodule
