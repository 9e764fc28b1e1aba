// Reorder buffer

module dqb_rob (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    ret_valid,
  output logic [7:0]    ret_ready,
  input  logic [1023:0] ret_data,
  input  logic [79:0]   ret_tag,
  input  logic [15:0]   ret_beat,
  input  logic [7:0]    ret_drop,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [511:0]  out_data,
  output logic          slot_free
);

  localparam int PORTS  = 8;
  localparam int GROUPS = 4;
  localparam int LANES  = 4;
  localparam int BANKS  = GROUPS * LANES;
  localparam int SLOTS  = 1024;
  localparam int DEPTH  = 3;

  // Input buffers, one per port
  logic [1:0]         entry_count [PORTS];
  logic [PORTS-1:0]   entry_full;
  logic [PORTS-1:0]   push;
  logic [PORTS-1:0]   pop;
  logic [127:0]       entry_data [PORTS][DEPTH];
  logic [9:0]         entry_tag [PORTS][DEPTH];
  logic [DEPTH-1:0]   entry_drop [PORTS];
  logic [BANKS-1:0]   entry_bank [PORTS][DEPTH];

  // Buffer heads
  logic [127:0]       head_data [PORTS];
  logic [9:0]         head_tag [PORTS];
  logic [PORTS-1:0]   head_drop;

  // Arbitration
  logic [BANKS-1:0]   port_request [PORTS];
  logic [PORTS-1:0]   bank_request [BANKS];
  logic [PORTS-1:0]   bank_grant [BANKS];
  logic [PORTS-1:0]   bank_owner [BANKS];
  logic [PORTS-1:0]   bank_priority [BANKS];
  logic [PORTS-1:0]   port_granted;
  logic [PORTS-1:0]   port_blocked;

  // Bank ports
  logic [BANKS-1:0]   bank_read;
  logic [BANKS-1:0]   bank_write;
  logic [7:0]         bank_word [BANKS];
  logic [127:0]       bank_wdata [BANKS];
  logic [127:0]       bank_rdata [BANKS];

  // Slot completion, one set per group and cycle
  logic [GROUPS-1:0]  set_valid;
  logic [7:0]         set_word [GROUPS];
  logic [GROUPS-1:0]  set_drop;
  logic [SLOTS-1:0]   slot_done;
  logic [SLOTS-1:0]   slot_dropped;

  // Head check
  logic [9:0]         head;
  logic [9:0]         head_next;
  logic               head_known_done;
  logic               head_known_dropped;
  logic               head_set;
  logic               next_set;
  logic               head_done;
  logic               head_dropped;
  logic               next_done;
  logic               next_dropped;
  logic               issue;
  logic               skip;
  logic               release_slot;
  logic               clear_valid;
  logic [9:0]         clear_slot;

  // Read-out pipeline
  logic               read_valid;
  logic [1:0]         read_group;
  logic [7:0]         read_word;
  logic               capture_valid;
  logic [1:0]         capture_group;
  logic [GROUPS-1:0]  group_busy;
  logic [GROUPS-1:0]  group_present;
  logic [GROUPS-1:0]  group_clock;
  logic [511:0]       group_data [GROUPS];
  logic [1:0]         order [GROUPS];
  logic [1:0]         order_write;
  logic [1:0]         order_read;
  logic [1:0]         leave_group;
  logic               leave_valid;
  logic               leave_ready;
  logic               leave;
  logic [511:0]       leave_data;

  // Buffer each port's returns. Ready depends on flops only, and entries
  // shift toward the head so the head needs no read mux.
  for (genvar port = 0; port < PORTS; port++) begin : gen_buffer
    logic [1:0]       lane;
    logic [BANKS-1:0] bank_select;
    logic             head_valid;
    logic             second_valid;

    assign entry_full[port] = (entry_count[port] == 2'(DEPTH));
    assign push[port]       = ret_valid[port] && !entry_full[port];

    // A drop claims lane 3 of its group to mark the slot
    assign lane        = ret_drop[port] ? 2'd3 : ret_beat[2*port +: 2];
    assign bank_select = BANKS'(1) << {ret_tag[10*port +: 2], lane};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_count[port] <= 2'd0;
      end else begin
        entry_count[port] <= entry_count[port] + 2'(push[port]) - 2'(pop[port]);
      end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
      localparam int NEXT = (index < DEPTH - 1) ? index + 1 : index;
      logic load_input;
      logic load_next;

      // Take the input at the first free place after this cycle's pop
      assign load_input = push[port] && (entry_count[port] - 2'(pop[port]) == 2'(index));
      if (index < DEPTH - 1) begin : gen_shift
        assign load_next = pop[port] && !load_input;
      end else begin : gen_last
        assign load_next = 1'b0;
      end

      always_ff @(posedge clk) begin
        if (load_input) begin
          entry_data[port][index] <= ret_data[128*port +: 128];
          entry_tag[port][index]  <= ret_tag[10*port +: 10];
          entry_drop[port][index] <= ret_drop[port];
          entry_bank[port][index] <= bank_select;
        end else if (load_next) begin
          entry_data[port][index] <= entry_data[port][NEXT];
          entry_tag[port][index]  <= entry_tag[port][NEXT];
          entry_drop[port][index] <= entry_drop[port][NEXT];
          entry_bank[port][index] <= entry_bank[port][NEXT];
        end
      end
    end

    assign head_data[port] = entry_data[port][0];
    assign head_tag[port]  = entry_tag[port][0];
    assign head_drop[port] = entry_drop[port][0];

    // Request for the entry that heads the buffer after this cycle
    assign head_valid         = entry_count[port] != 2'd0;
    assign second_valid       = entry_count[port] >= 2'd2;
    assign port_request[port] = pop[port]
                              ? (second_valid ? entry_bank[port][1] : '0)
                              : (head_valid && !port_granted[port] ? entry_bank[port][0] : '0);
  end

  assign ret_ready = ~entry_full;

  // Hold a granted write whose group is being read out
  for (genvar port = 0; port < PORTS; port++) begin : gen_pop
    assign port_blocked[port] = port_granted[port] && read_valid && (head_tag[port][1:0] == read_group);
    assign pop[port]          = port_granted[port] && !port_blocked[port];
  end

  // Arbitrate each bank round robin; the grant is registered and writes next
  // cycle. A grant held by a read-out keeps the bank, so that write goes
  // exactly one cycle later.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_arbiter
    logic [PORTS-1:0] masked;
    logic [PORTS-1:0] candidates;
    logic             hold;

    assign hold = bank_read[bank] && (|bank_owner[bank]);

    for (genvar port = 0; port < PORTS; port++) begin : gen_request
      assign bank_request[bank][port] = port_request[port][bank] && !hold;
    end

    assign masked           = bank_request[bank] & bank_priority[bank];
    assign candidates       = (|masked) ? masked : bank_request[bank];
    assign bank_grant[bank] = candidates & (~candidates + PORTS'(1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_owner[bank]    <= '0;
        bank_priority[bank] <= '1;
      end else begin
        if (!hold) begin
          bank_owner[bank] <= bank_grant[bank];
        end
        if (|bank_request[bank]) begin
          bank_priority[bank] <= ~((bank_grant[bank] << 1) - PORTS'(1));
        end
      end
    end
  end

  // Collect each port's grant
  for (genvar port = 0; port < PORTS; port++) begin : gen_granted
    logic [BANKS-1:0] owned;
    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_owned
      assign owned[bank] = bank_owner[bank][port];
    end
    assign port_granted[port] = |owned;
  end

  // Steer buffer heads to the banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [PORTS-1:0] data_hit;
    logic [7:0]       word_terms [PORTS];
    logic [127:0]     data_terms [PORTS];
    logic [7:0]       word_or;
    logic [127:0]     data_or;

    for (genvar port = 0; port < PORTS; port++) begin : gen_hit
      assign data_hit[port]   = bank_owner[bank][port] && !head_drop[port];
      assign word_terms[port] = bank_owner[bank][port] ? head_tag[port][9:2] : 8'd0;
      assign data_terms[port] = bank_owner[bank][port] ? head_data[port] : 128'd0;
    end

    always_comb begin
      word_or = 8'd0;
      data_or = 128'd0;
      for (int port = 0; port < PORTS; port++) begin
        word_or = word_or | word_terms[port];
        data_or = data_or | data_terms[port];
      end
    end

    // Read-out takes the bank first
    assign bank_read[bank]  = read_valid && (read_group == 2'(bank / LANES));
    assign bank_write[bank] = (|data_hit) && !bank_read[bank];
    assign bank_word[bank]  = bank_read[bank] ? read_word : word_or;
    assign bank_wdata[bank] = data_or;

    dqb_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_read[bank] || bank_write[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_word[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // Complete slots from lane 3, which takes the last beat or the drop
  for (genvar group = 0; group < GROUPS; group++) begin : gen_set
    localparam int LAST = LANES * group + LANES - 1;
    logic [7:0]       word_terms [PORTS];
    logic [PORTS-1:0] drop_terms;
    logic [7:0]       word_or;

    for (genvar port = 0; port < PORTS; port++) begin : gen_term
      assign word_terms[port] = bank_owner[LAST][port] ? head_tag[port][9:2] : 8'd0;
      assign drop_terms[port] = bank_owner[LAST][port] && head_drop[port];
    end

    always_comb begin
      word_or = 8'd0;
      for (int port = 0; port < PORTS; port++) begin
        word_or = word_or | word_terms[port];
      end
    end

    assign set_valid[group] = (|bank_owner[LAST]) && !bank_read[LAST];
    assign set_word[group]  = word_or;
    assign set_drop[group]  = |drop_terms;
  end

  // Check the head slot from a flag registered one cycle ahead, with this cycle's completion bypassed
  assign head_set     = set_valid[head[1:0]] && (set_word[head[1:0]] == head[9:2]);
  assign head_done    = head_known_done || head_set;
  assign head_dropped = head_known_dropped || (head_set && set_drop[head[1:0]]);
  assign issue        = head_done && !head_dropped && !group_busy[head[1:0]];
  assign skip         = head_done && head_dropped;
  assign release_slot = issue || skip;

  // Look up the following slot while the head is decided
  assign next_set     = set_valid[head_next[1:0]] && (set_word[head_next[1:0]] == head_next[9:2]);
  assign next_done    = slot_done[head_next] || next_set;
  assign next_dropped = slot_dropped[head_next] || (next_set && set_drop[head_next[1:0]]);

  // Advance the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head               <= 10'd0;
      head_next          <= 10'd1;
      head_known_done    <= 1'b0;
      head_known_dropped <= 1'b0;
    end else if (release_slot) begin
      head               <= head_next;
      head_next          <= head_next + 10'd1;
      head_known_done    <= next_done;
      head_known_dropped <= next_dropped;
    end else begin
      head_known_done    <= head_done;
      head_known_dropped <= head_dropped;
    end
  end

  // Clear a released slot a cycle later, off the decision path; the slot is
  // not issued again for many cycles, so the delay is safe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
      slot_free   <= 1'b0;
    end else begin
      clear_valid <= release_slot;
      slot_free   <= release_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot) begin
      clear_slot <= head;
    end
  end

  // Mark and release slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic set_here;
    logic clear_here;

    assign set_here   = set_valid[slot % GROUPS] && (set_word[slot % GROUPS] == 8'(slot / GROUPS));
    assign clear_here = clear_valid && (clear_slot == 10'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_done[slot]    <= 1'b0;
        slot_dropped[slot] <= 1'b0;
      end else if (set_here) begin
        slot_done[slot]    <= 1'b1;
        slot_dropped[slot] <= set_drop[slot % GROUPS];
      end else if (clear_here) begin
        slot_done[slot]    <= 1'b0;
        slot_dropped[slot] <= 1'b0;
      end
    end
  end

  // Read the group's four banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid    <= issue;
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_group <= head[1:0];
      read_word  <= head[9:2];
    end
  end

  always_ff @(posedge clk) begin
    capture_group <= read_group;
  end

  // Register each group's bank outputs under its own clock gate
  for (genvar group = 0; group < GROUPS; group++) begin : gen_capture
    dqb_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture_valid && (capture_group == 2'(group))),
      .scan_en (scan_en),
      .gclk    (group_clock[group])
    );

    logic [511:0] captured;

    always_ff @(posedge group_clock[group]) begin
      captured <= {bank_rdata[LANES*group+3], bank_rdata[LANES*group+2], bank_rdata[LANES*group+1], bank_rdata[LANES*group]};
    end

    assign group_data[group] = captured;
  end

  // Track groups from issue until their granule leaves the lane registers.
  // A group holds at most one granule, so four groups give four granules in flight.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_busy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_busy[group]    <= 1'b0;
        group_present[group] <= 1'b0;
      end else begin
        if (issue && (head[1:0] == 2'(group))) begin
          group_busy[group] <= 1'b1;
        end else if (leave && (leave_group == 2'(group))) begin
          group_busy[group] <= 1'b0;
        end
        if (capture_valid && (capture_group == 2'(group))) begin
          group_present[group] <= 1'b1;
        end else if (leave && (leave_group == 2'(group))) begin
          group_present[group] <= 1'b0;
        end
      end
    end
  end

  // Keep issue order across groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 2'd0;
      order_read  <= 2'd0;
    end else begin
      if (issue) begin
        order_write <= order_write + 2'd1;
      end
      if (leave) begin
        order_read <= order_read + 2'd1;
      end
    end
  end

  // Reset the order entries too, so that leave_valid is known before the
  // first granule is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < GROUPS; entry++) begin
        order[entry] <= 2'd0;
      end
    end else if (issue) begin
      order[order_write] <= head[1:0];
    end
  end

  // Select the oldest group's granule
  assign leave_group = order[order_read];
  assign leave_valid = group_present[leave_group];
  assign leave       = leave_valid && leave_ready;

  assign leave_data = group_data[leave_group];

  // Output register and skid entry
  dqb_reg_slice #(
    .WIDTH (512)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (leave_valid),
    .in_ready  (leave_ready),
    .in_data   (leave_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // Slot invariants
  for (genvar port = 0; port < PORTS; port++) begin : gen_check_port
    property p_write_once;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        pop[port] |-> !slot_done[head_tag[port]];
    endproperty
    a_write_once : assert property (p_write_once);

    property p_no_overflow;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        !(pop[port] && (entry_count[port] == 2'd0));
    endproperty
    a_no_overflow : assert property (p_no_overflow);

    property p_wait_one;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        port_blocked[port] |=> pop[port];
    endproperty
    a_wait_one : assert property (p_wait_one);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_check_bank
    property p_one_writer;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        $onehot0(bank_owner[bank]);
    endproperty
    a_one_writer : assert property (p_one_writer);
  end

  property p_read_done;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      issue |-> head_done && !head_dropped;
  endproperty
  a_read_done : assert property (p_read_done);

  property p_free_released;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      slot_free |-> $past(release_slot);
  endproperty
  a_free_released : assert property (p_free_released);

  property p_known_matches;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      head_known_done == slot_done[head];
  endproperty
  a_known_matches : assert property (p_known_matches);

  property p_group_reuse;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      capture_valid |-> !group_present[capture_group];
  endproperty
  a_group_reuse : assert property (p_group_reuse);

endmodule
