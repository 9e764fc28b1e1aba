// Bundle former

module dqb_bundle (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [1023:0] candidate_queues,
  input  logic [3:0]    candidate_size,
  output logic          pick_valid,
  output logic [9:0]    pick_queue,
  output logic [3:0]    pick_size,

  output logic          read_valid,
  input  logic          read_ready,
  output logic [33:0]   read_addr,
  output logic [9:0]    read_tag,

  input  logic          slot_free,

  output logic          sts_ready
);

  // Clear the head pointers after reset. Queue q starts in its own region
  // (bits 33:24 = q) at granule q[6:0], so that queues starting together
  // fall on different channels and banks.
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

  // pick FIFO
  logic [9:0] fifo_queue [8];
  logic [3:0] fifo_size  [8];
  logic [2:0] fifo_write;
  logic [2:0] fifo_read;
  logic [3:0] fifo_count;
  logic       fifo_pop;

  // head-pointer stages: P reads, D returns, E advances, WB writes back
  logic        p_valid;
  logic [9:0]  p_queue;
  logic [3:0]  p_size;
  logic        d_valid;
  logic [9:0]  d_queue;
  logic [3:0]  d_size;
  logic        e_valid;
  logic [9:0]  e_queue;
  logic [3:0]  e_size;
  logic [27:0] e_data [4];
  logic        wb_valid;
  logic [1:0]  wb_macro;
  logic [7:0]  wb_word;
  logic [27:0] wb_head;

  // bundle queue of heads waiting for their reads
  logic [27:0] bundle_addr [8];
  logic [3:0]  bundle_left [8];
  logic [2:0]  bundle_write;
  logic [2:0]  bundle_read;
  logic [3:0]  bundle_count;
  logic [3:0]  bundle_flight;
  logic        bundle_push;
  logic        bundle_pop;

  // Register the pick allowance, so that the pick register does not reach
  // the group choice in the same cycle. Counting the allowance itself as a
  // pick in flight keeps the FIFO from overflowing on counts a cycle old.
  logic accept;
  logic pick_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= sts_ready && (fifo_count + {3'd0, pick_valid} + {3'd0, pick_busy} + {3'd0, accept}) < 4'd8;
    end
  end

  dqb_pick u_pick (
    .clk              (clk),
    .rst_n            (rst_n),
    .accept           (accept),
    .busy             (pick_busy),
    .candidate_queues (candidate_queues),
    .candidate_size   (candidate_size),
    .pick_valid       (pick_valid),
    .pick_queue       (pick_queue),
    .pick_size        (pick_size)
  );

  // move the FIFO head into P when its macro is free and its queue is not in flight
  logic [9:0] head_queue;
  logic       head_conflict;

  assign head_queue = fifo_queue[fifo_read];
  assign head_conflict = (e_valid && e_queue[1:0] == head_queue[1:0])
                       || (p_valid && p_queue == head_queue)
                       || (d_valid && d_queue == head_queue);
  assign bundle_flight = bundle_count + {3'd0, p_valid} + {3'd0, d_valid} + {3'd0, e_valid};
  assign fifo_pop = fifo_count != 4'd0 && !head_conflict && bundle_flight < 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (pick_valid) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + {3'd0, pick_valid} - {3'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      fifo_queue[fifo_write] <= pick_queue;
      fifo_size[fifo_write] <= pick_size;
    end
  end

  property p_fifo_room;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      pick_valid |-> fifo_count < 4'd8;
  endproperty
  a_fifo_room : assert property (p_fifo_room);

  // run the head-pointer stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      p_valid <= fifo_pop;
      d_valid <= p_valid;
      e_valid <= d_valid;
      wb_valid <= e_valid;
    end
  end

  logic [27:0] e_head;
  logic [17:0] e_next_line;

  assign e_head = e_data[e_queue[1:0]];
  assign e_next_line = e_head[17:0] + {14'd0, e_size};

  always_ff @(posedge clk) begin
    p_queue <= head_queue;
    p_size <= fifo_size[fifo_read];
    d_queue <= p_queue;
    d_size <= p_size;
    e_queue <= d_queue;
    e_size <= d_size;
    wb_macro <= e_queue[1:0];
    wb_word <= e_queue[9:2];
    wb_head <= {e_head[27:18], e_next_line};
  end

  // four head-pointer macros, queue q in macro q[1:0], word q[9:2]
  for (genvar m = 0; m < 4; m++) begin : g_head
    logic        ram_ce;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [33:0] ram_wdata;
    // bits 5:0 of a head pointer are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] ram_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        ram_write;
    logic        ram_read;

    assign ram_write = wb_valid && wb_macro == 2'(m);
    assign ram_read = p_valid && p_queue[1:0] == 2'(m);
    assign ram_ce = clearing || ram_write || ram_read;
    assign ram_we = clearing || ram_write;
    assign ram_addr = clearing ? clear_count : (ram_write ? wb_word : p_queue[9:2]);
    assign ram_wdata = clearing ? {clear_count, 2'(m), 11'd0, clear_count[4:0], 2'(m), 6'd0} : {wb_head, 6'd0};

    dqb_sram_256x34 u_head (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata)
    );

    // register the macro output before any logic
    always_ff @(posedge clk) begin
      if (d_valid && d_queue[1:0] == 2'(m)) begin
        e_data[m] <= ram_rdata[33:6];
      end
    end
  end

  // bundle queue
  assign bundle_push = e_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_write <= '0;
      bundle_count <= '0;
    end else begin
      if (bundle_push) begin
        bundle_write <= bundle_write + 1'b1;
      end
      bundle_count <= bundle_count + {3'd0, bundle_push} - {3'd0, bundle_pop};
    end
  end

  // issue one read a cycle when a ROB slot is free
  logic [10:0] free_slots;
  logic [9:0]  next_tag;
  logic        issue_read;
  logic [27:0] next_line;
  logic [27:0] read_line;

  assign issue_read = (!read_valid || read_ready) && bundle_count != 4'd0 && free_slots != 11'd0;
  assign bundle_pop = issue_read && bundle_left[bundle_read] == 4'd1;
  assign next_line = {bundle_addr[bundle_read][27:18], bundle_addr[bundle_read][17:0] + 18'd1};

  always_ff @(posedge clk) begin
    if (bundle_push) begin
      bundle_addr[bundle_write] <= e_head;
      bundle_left[bundle_write] <= e_size;
    end
    if (issue_read) begin
      bundle_addr[bundle_read] <= next_line;
      bundle_left[bundle_read] <= bundle_left[bundle_read] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_read <= '0;
      read_valid <= 1'b0;
      next_tag <= '0;
      free_slots <= 11'd1024;
    end else begin
      if (bundle_pop) begin
        bundle_read <= bundle_read + 1'b1;
      end
      if (issue_read) begin
        read_valid <= 1'b1;
        next_tag <= next_tag + 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
      free_slots <= free_slots - {10'd0, issue_read} + {10'd0, slot_free};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_line <= bundle_addr[bundle_read];
      read_tag <= next_tag;
    end
  end

  // reads are whole 64-byte lines
  assign read_addr = {read_line, 6'd0};

endmodule
