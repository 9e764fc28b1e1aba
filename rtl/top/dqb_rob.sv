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
  localparam int DEPTH  = 2;

  // Input buffers, one per port
  logic [1:0]         entry_count [PORTS];
  logic [PORTS-1:0]   push;
  logic [PORTS-1:0]   pop;
  logic [127:0]       entry_data [PORTS][DEPTH];
  logic [9:0]         entry_tag [PORTS][DEPTH];
  logic [DEPTH-1:0]   entry_drop [PORTS];
  logic [BANKS-1:0]   request_head [PORTS];
  logic [BANKS-1:0]   request_second [PORTS];

  // Buffer heads
  logic [127:0]       head_data [PORTS];
  logic [9:0]         head_tag [PORTS];
  logic [PORTS-1:0]   head_drop;

  // Arbitration
  logic [BANKS-1:0]   port_request [PORTS];
  logic [PORTS-1:0]   lane_granted [LANES];
  logic [PORTS-1:0]   port_granted;
  logic [PORTS-1:0]   port_pop;
  logic [GROUPS-1:0]  head_group;
  logic [GROUPS-1:0]  read_next;

  // Lane writers
  logic [1023:0]      head_data_bus;
  logic [63:0]        head_word_bus;
  logic [1:0]         steer_valid [LANES];
  logic [GROUPS-1:0]  steer_group [LANES][2];
  logic [7:0]         steer_word [LANES][2];
  logic [1:0]         steer_drop [LANES];
  logic [GROUPS-1:0]  write_bank [LANES][2];
  logic [7:0]         write_word [LANES][2];
  logic [127:0]       write_data [LANES][2];

  // Bank ports
  logic [GROUPS-1:0]  read_here [LANES];
  logic [7:0]         read_lane_word [LANES];
  logic [BANKS-1:0]   bank_read;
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
  logic [7:0]         lookup_word [GROUPS];
  logic [GROUPS-1:0]  lookup_done;
  logic [GROUPS-1:0]  lookup_dropped;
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
  logic               capture_valid;
  logic [1:0]         capture_group;
  logic [GROUPS-1:0]  group_busy;
  logic [GROUPS-1:0]  group_present;
  logic [GROUPS-1:0]  group_clock;
  logic [511:0]       group_data [GROUPS];
  logic [1:0]         order [GROUPS];
  logic [1:0]         order_write;
  logic [1:0]         order_read;
  logic [GROUPS-1:0]  leave_select [LANES];
  logic [GROUPS-1:0]  oldest_group;
  logic [GROUPS-1:0]  second_group;
  logic [LANES-1:0]   leave_lane;
  logic               leave_valid;
  logic               leave;
  logic               free_pending;

  // Output entries
  logic [1:0]         output_valid;
  logic               output_write;
  logic [LANES-1:0]   output_write_lane;
  logic               output_read;
  logic [LANES-1:0]   output_read_lane;
  logic [127:0]       output_data [2][LANES];
  logic               take;

  // Buffer each port's returns. Ready depends on flops only, and entries
  // shift toward the head so the head needs no read mux.
  for (genvar port = 0; port < PORTS; port++) begin : gen_buffer
    logic [1:0]       lane;
    logic [BANKS-1:0] bank_select;
    logic [BANKS-1:0] arriving;
    logic [1:0]       after_pop;

    // Pop the entry granted last cycle, so a full buffer still takes one
    assign pop[port]       = port_pop[port];
    assign ret_ready[port] = (entry_count[port] != 2'(DEPTH)) || pop[port];
    assign push[port]      = ret_valid[port] && ret_ready[port];
    assign after_pop       = entry_count[port] - 2'(pop[port]);

    // A drop claims lane 3 of its group to mark the slot
    assign lane        = ret_drop[port] ? 2'd3 : ret_beat[2*port +: 2];
    assign bank_select = BANKS'(1) << {ret_tag[10*port +: 2], lane};
    assign arriving    = push[port] ? bank_select : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_count[port] <= 2'd0;
      end else begin
        entry_count[port] <= entry_count[port] + 2'(push[port]) - 2'(pop[port]);
      end
    end

    // Take the input at the first free place after this cycle's pop. Each
    // entry's clock is gated, and the head's choice between the input and
    // the entry behind it comes from flops, so ret_valid drives only the
    // gate enables.
    for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
      logic         take_input;
      logic         load_input;
      logic         load_next;
      logic         entry_clock;
      logic [127:0] data;
      logic [9:0]   tag;
      logic         drop;

      assign take_input = (after_pop == 2'(index));
      assign load_input = push[port] && take_input;

      dqb_clock_gate u_gate (
        .clk     (clk),
        .enable  (load_input || load_next),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      if (index < DEPTH - 1) begin : gen_shift
        assign load_next = pop[port] && !take_input;

        always_ff @(posedge entry_clock) begin
          if (take_input) begin
            data <= ret_data[128*port +: 128];
            tag  <= ret_tag[10*port +: 10];
            drop <= ret_drop[port];
          end else begin
            data <= entry_data[port][index+1];
            tag  <= entry_tag[port][index+1];
            drop <= entry_drop[port][index+1];
          end
        end
      end else begin : gen_last
        assign load_next = 1'b0;

        always_ff @(posedge entry_clock) begin
          data <= ret_data[128*port +: 128];
          tag  <= ret_tag[10*port +: 10];
          drop <= ret_drop[port];
        end
      end

      assign entry_data[port][index] = data;
      assign entry_tag[port][index]  = tag;
      assign entry_drop[port][index] = drop;
    end

    assign head_data[port] = entry_data[port][0];
    assign head_tag[port]  = entry_tag[port][0];
    assign head_drop[port] = entry_drop[port][0];

    // Keep the bank requests of both entries in their own registers, zero
    // where the entry is empty, so a request is one mux from a flop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_head[port]   <= '0;
        request_second[port] <= '0;
      end else begin
        if (after_pop == 2'd0) begin
          request_head[port] <= arriving;
        end else if (pop[port]) begin
          request_head[port] <= request_second[port];
        end
        if (after_pop == 2'd1) begin
          request_second[port] <= arriving;
        end else if (pop[port]) begin
          request_second[port] <= '0;
        end
      end
    end

    // Request for the entry that heads the buffer after this cycle's pop
    assign port_request[port] = port_granted[port] ? request_second[port] : request_head[port];
  end

  // Decode the head's group, and the group that the next cycle may read
  for (genvar group = 0; group < GROUPS; group++) begin : gen_head_group
    assign head_group[group] = (head[1:0] == 2'(group));
    assign read_next[group]  = head_group[group] && !group_busy[group];
  end

  // Gather the buffer heads for the lanes
  for (genvar port = 0; port < PORTS; port++) begin : gen_head_bus
    assign head_data_bus[128*port +: 128] = head_data[port];
    assign head_word_bus[8*port +: 8]     = head_tag[port][9:2];
  end

  // Arbitrate each lane for its two write registers from registered state.
  // A write lands in its register the cycle after its grant and reaches the
  // bank the cycle after that, or one later if a read-out takes the bank.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [PORTS*GROUPS-1:0] request;
    logic [GROUPS-1:0]       lane_read;

    for (genvar port = 0; port < PORTS; port++) begin : gen_request
      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        assign request[GROUPS*port + group] = port_request[port][LANES*group + lane];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_read
      assign lane_read[group] = bank_read[LANES*group + lane];
    end

    dqb_rob_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .request     (request),
      .read_next   (read_next),
      .bank_read   (lane_read),
      .head_data   (head_data_bus),
      .head_word   (head_word_bus),
      .head_drop   (head_drop),
      .granted     (lane_granted[lane]),
      .steer_valid (steer_valid[lane]),
      .steer_group (steer_group[lane]),
      .steer_word  (steer_word[lane]),
      .steer_drop  (steer_drop[lane]),
      .write_bank  (write_bank[lane]),
      .write_word  (write_word[lane]),
      .write_data  (write_data[lane])
    );
  end

  // Pop each port's head the cycle after its grant. The grants are registered
  // in the lanes and combined here, so the arbiters' outputs travel no further
  // than their own lane within the cycle.
  for (genvar port = 0; port < PORTS; port++) begin : gen_granted
    logic [LANES-1:0] won;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_won
      assign won[lane] = lane_granted[lane][port];
    end

    assign port_granted[port] = |won;
    assign port_pop[port]     = |won;
  end

  // Register the read-out's bank address once per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_read_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_here[lane] <= '0;
      end else begin
        read_here[lane] <= issue ? head_group : '0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        read_lane_word[lane] <= head[9:2];
      end
    end
  end

  // Take each bank's write from whichever of its lane's registers holds one
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    localparam int GROUP = bank / LANES;
    localparam int LANE  = bank % LANES;
    logic         write_first;
    logic         write_valid;
    logic [7:0]   write_address;
    logic [127:0] write_value;

    assign write_first   = write_bank[LANE][0][GROUP];
    assign write_valid   = write_first || write_bank[LANE][1][GROUP];
    assign write_address = write_first ? write_word[LANE][0] : write_word[LANE][1];
    assign write_value   = write_first ? write_data[LANE][0] : write_data[LANE][1];

    // Read-out takes the bank first
    assign bank_read[bank] = read_here[LANE][GROUP];

    dqb_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_read[bank] || write_valid),
      .we    (!bank_read[bank] && write_valid),
      .addr  (bank_read[bank] ? read_lane_word[LANE] : write_address),
      .wdata (write_value),
      .rdata (bank_rdata[bank])
    );

    property p_one_write;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        !(write_bank[LANE][0][GROUP] && write_bank[LANE][1][GROUP]);
    endproperty
    a_one_write : assert property (p_one_write);
  end

  // Complete slots from lane 3, which takes the last beat or the drop, one
  // cycle after the steering and no later than its bank write. The two
  // writers of lane 3 take different groups in one cycle.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_set
    logic from_first;
    logic from_second;

    assign from_first  = steer_valid[LANES-1][0] && steer_group[LANES-1][0][group];
    assign from_second = steer_valid[LANES-1][1] && steer_group[LANES-1][1][group];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_valid[group] <= 1'b0;
      end else begin
        set_valid[group] <= from_first || from_second;
      end
    end

    always_ff @(posedge clk) begin
      set_word[group] <= from_first ? steer_word[LANES-1][0] : steer_word[LANES-1][1];
      set_drop[group] <= from_first ? steer_drop[LANES-1][0] : steer_drop[LANES-1][1];
    end

    property p_one_set;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        !(from_first && from_second);
    endproperty
    a_one_set : assert property (p_one_set);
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
  assign next_done    = lookup_done[head_next[1:0]] || next_set;
  assign next_dropped = lookup_dropped[head_next[1:0]] || (next_set && set_drop[head_next[1:0]]);

  // Read the following slot's flags through one word pointer per group, so
  // each copy drives a quarter of the lookup
  for (genvar group = 0; group < GROUPS; group++) begin : gen_lookup
    assign lookup_done[group]    = slot_done[{lookup_word[group], 2'(group)}];
    assign lookup_dropped[group] = slot_dropped[{lookup_word[group], 2'(group)}];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lookup_word[group] <= 8'd0;
      end else if (release_slot) begin
        lookup_word[group] <= head_next[9:2] + 8'(head_next[1:0] == 2'd3);
      end
    end
  end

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
  // not issued again for many cycles, so the delay is safe. The release
  // reaches the bundle former through two registers, because it lies about
  // 500 um west.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid  <= 1'b0;
      free_pending <= 1'b0;
      slot_free    <= 1'b0;
    end else begin
      clear_valid  <= release_slot;
      free_pending <= release_slot;
      slot_free    <= free_pending;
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

  // Follow the read through the banks to the capture registers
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

  // Track groups from issue until their granule leaves the capture registers.
  // A group holds at most one granule, so four groups give four granules in flight.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_busy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_busy[group]    <= 1'b0;
        group_present[group] <= 1'b0;
      end else begin
        if (issue && (head[1:0] == 2'(group))) begin
          group_busy[group] <= 1'b1;
        end else if (leave && leave_select[0][group]) begin
          group_busy[group] <= 1'b0;
        end
        if (capture_valid && (capture_group == 2'(group))) begin
          group_present[group] <= 1'b1;
        end else if (leave && leave_select[0][group]) begin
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

  // Reset the order entries too, so that the leave select is known before
  // the first granule is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < GROUPS; entry++) begin
        order[entry] <= 2'd0;
      end
    end else if (issue) begin
      order[order_write] <= head[1:0];
    end
  end

  // Register the oldest group as a select, one copy per lane, with its own
  // leave decision so that no lane waits on another's wires. An entry
  // written in this cycle is seen a cycle late, which is harmless because its
  // granule is captured three cycles after issue and no other group is
  // present while the order queue holds only that entry.
  assign oldest_group = GROUPS'(1) << order[order_read];
  assign second_group = GROUPS'(1) << order[order_read + 2'd1];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_leave_select
    assign leave_lane[lane] = (|(group_present & leave_select[lane])) && !output_valid[output_write];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        leave_select[lane] <= 4'b0001;
      end else begin
        leave_select[lane] <= leave_lane[lane] ? second_group : oldest_group;
      end
    end
  end

  assign leave_valid = |(group_present & leave_select[0]);
  assign leave       = leave_valid && !output_valid[output_write];

  // Fill the output entries in turn. Only the entry pointers and valid bits
  // see out_ready, and out_data is picked from the entries by a pointer copy
  // in each lane.
  assign take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid      <= 2'b00;
      output_write      <= 1'b0;
      output_write_lane <= '0;
      output_read       <= 1'b0;
      output_read_lane  <= '0;
    end else begin
      if (leave) begin
        output_valid[output_write] <= 1'b1;
        output_write               <= !output_write;
      end
      output_write_lane <= output_write_lane ^ leave_lane;
      if (take) begin
        output_valid[output_read] <= 1'b0;
        output_read               <= !output_read;
        output_read_lane          <= ~output_read_lane;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_output_lane
    logic [127:0] lane_terms [GROUPS];
    logic [127:0] lane_data;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_term
      assign lane_terms[group] = leave_select[lane][group] ? group_data[group][128*lane +: 128] : 128'd0;
    end

    always_comb begin
      lane_data = 128'd0;
      for (int group = 0; group < GROUPS; group++) begin
        lane_data = lane_data | lane_terms[group];
      end
    end

    // Load each output entry under its own clock gate
    for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
      logic         entry_clock;
      logic [127:0] data;

      dqb_clock_gate u_gate (
        .clk     (clk),
        .enable  (leave_lane[lane] && (output_write_lane[lane] == 1'(entry))),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        data <= lane_data;
      end

      assign output_data[entry][lane] = data;
    end

    assign out_data[128*lane +: 128] = output_read_lane[lane] ? output_data[1][lane] : output_data[0][lane];
  end

  assign out_valid = output_valid[output_read];

  // Slot invariants
  for (genvar port = 0; port < PORTS; port++) begin : gen_check_port
    property p_write_once;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        pop[port] |-> !slot_done[head_tag[port]];
    endproperty
    a_write_once : assert property (p_write_once);

    property p_request_empty;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        ((entry_count[port] != 2'd0) || (request_head[port] == '0)) && ((entry_count[port] == 2'd2) || (request_second[port] == '0));
    endproperty
    a_request_empty : assert property (p_request_empty);

    property p_no_overflow;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        !(pop[port] && (entry_count[port] == 2'd0));
    endproperty
    a_no_overflow : assert property (p_no_overflow);
  end

  property p_read_done;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      issue |-> head_done && !head_dropped;
  endproperty
  a_read_done : assert property (p_read_done);

  property p_free_released;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      slot_free |-> $past(release_slot, 2);
  endproperty
  a_free_released : assert property (p_free_released);

  property p_lookup_matches;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      lookup_word[head_next[1:0]] == head_next[9:2];
  endproperty
  a_lookup_matches : assert property (p_lookup_matches);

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

  property p_leave_order;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      leave |-> leave_select[0] == (GROUPS'(1) << order[order_read]);
  endproperty
  a_leave_order : assert property (p_leave_order);

  property p_lanes_agree;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (leave_lane == {LANES{leave}}) && (output_write_lane == {LANES{output_write}});
  endproperty
  a_lanes_agree : assert property (p_lanes_agree);

  property p_output_hold;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      out_valid && !out_ready |=> out_valid && $stable(out_data);
  endproperty
  a_output_hold : assert property (p_output_hold);

endmodule
