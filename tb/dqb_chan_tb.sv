// Channel partition testbench

module dqb_chan_tb;

  localparam logic [2:0] CHANNEL      = 3'd5;
  localparam int         BANK_CYCLE   = 16;
  localparam int         RETURN_READS = 32;
  localparam int         TAGS         = 1024;
  localparam int         DROP_FULL    = 65535;

  // Clocks and resets
  logic bclk     = 1'b0;
  logic cclk     = 1'b0;
  logic brst_n   = 1'b0;
  logic crst_n   = 1'b0;

  // Request and return ports
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [33:0]  req_addr  = '0;
  logic [9:0]   req_tag   = '0;
  logic         ret_valid;
  logic         ret_ready = 1'b0;
  logic [127:0] ret_data;
  logic [9:0]   ret_tag;
  logic [1:0]   ret_beat;
  logic         ret_drop;

  // Channel port
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_ready_q = 1'b0;
  logic [33:0]  cmd_data;
  logic         rd_valid    = 1'b0;
  logic [127:0] rd_data     = '0;

  // Configuration, status and scan
  logic         cfg_enable   = 1'b1;
  logic [1:0]   cfg_bank_map = 2'd0;
  logic         sts_down;
  logic [15:0]  sts_drop_count;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  // The controller takes nothing while it is in reset
  assign cmd_ready = cmd_ready_q & crst_n;

  dqb_chan dut (
    .bclk           (bclk),
    .brst_n         (brst_n),
    .cclk           (cclk),
    .crst_n         (crst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data),
    .ret_tag        (ret_tag),
    .ret_beat       (ret_beat),
    .ret_drop       (ret_drop),
    .cfg_enable     (cfg_enable),
    .cfg_bank_map   (cfg_bank_map),
    .sts_down       (sts_down),
    .sts_drop_count (sts_drop_count),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings
  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         bclk_period = 0.8333;
  real         cclk_ratio  = 1.007;
  real         cclk_period;
  longint      max_cycles  = 40000;
  longint      trace_from  = -1;
  longint      trace_to    = -1;

  // Stimulus knobs
  int  ctrl_ready_pct = 100;
  int  ctrl_gap_pct   = 0;
  int  ctrl_lat_min   = 20;
  int  ctrl_lat_max   = 60;
  bit  ctrl_hold      = 1'b0;
  bit  ctrl_junk      = 1'b0;
  int  ret_ready_pct  = 100;
  int  req_gap_pct    = 0;
  int  feed_mode      = 0;
  int  feed_bank      = 7;
  bit  strict_first   = 1'b0;
  bit  measure_on     = 1'b0;
  bit  ret_hold       = 1'b0;
  int  ret_take_left  = 0;
  bit  fast_first     = 1'b0;
  bit  ret_first      = 1'b0;

  // Random streams, one per process
  int unsigned rng_prog;
  int unsigned rng_disp;
  int unsigned rng_ctrl;

  function automatic int unsigned next_rand(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int prog_range(int low, int high);
    return low + int'(next_rand(rng_prog) % unsigned'(high - low + 1));
  endfunction

  function automatic bit disp_chance(int pct);
    return int'(next_rand(rng_disp) % 100) < pct;
  endfunction

  function automatic bit ctrl_chance(int pct);
    return int'(next_rand(rng_ctrl) % 100) < pct;
  endfunction

  // Beat data, a function of address and beat
  function automatic logic [127:0] beat_data(logic [33:0] addr, logic [1:0] beat);
    logic [31:0] hash;
    hash = {addr[33:6], 2'b00, beat} * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    return {hash ^ 32'hA5A5_5A5A, ~{addr[29:0], beat}, {addr[33:6], 2'b01, beat}, hash};
  endfunction

  // Bank of an address under a bank mapping
  function automatic logic [3:0] bank_of(logic [33:0] addr, logic [1:0] map);
    case (map)
      2'd0:    return addr[12:9];
      2'd1:    return addr[13:10];
      2'd2:    return addr[14:11];
      default: return addr[12:9] ^ addr[16:13];
    endcase
  endfunction

  // Unique read address in a given bank
  int unsigned addr_seq = 0;

  function automatic logic [33:0] make_addr(logic [3:0] bank, logic [1:0] map, inout int unsigned state);
    logic [33:0] addr;
    addr        = '0;
    addr[33:17] = addr_seq[16:0];
    addr[16:9]  = next_rand(state) & 8'hFF;
    addr[8:6]   = CHANNEL;
    addr_seq    = addr_seq + 1;
    case (map)
      2'd0:    addr[12:9]  = bank;
      2'd1:    addr[13:10] = bank;
      2'd2:    addr[14:11] = bank;
      default: addr[12:9]  = bank ^ addr[16:13];
    endcase
    return addr;
  endfunction

  // Counters
  longint bclk_cycle = 0;
  longint cclk_cycle = 0;
  bit     failed     = 1'b0;

  task automatic fail(string why);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns, bclk cycle %0d, cclk cycle %0d)",
               why, test_name, $realtime, bclk_cycle, cclk_cycle);
      $fatal(1, "dqb_chan_tb stopped on the first failure");
    end
  endtask

  // Scoreboard, one entry per tag
  bit          pend          [TAGS];
  logic [33:0] tag_addr      [TAGS];
  int          tag_seq       [TAGS];
  int          tag_bank      [TAGS];
  bit          tag_exempt    [TAGS];
  int          tag_crst_seq  [TAGS];
  bit          tag_in_crst   [TAGS];
  bit          tag_boundary  [TAGS];
  longint      tag_cycle     [TAGS];
  int          tag_dis_seq   [TAGS];
  bit          tag_disabled  [TAGS];
  bit          tag_must_drop [TAGS];
  bit          tag_issued    [TAGS];
  int          tag_beats     [TAGS];

  int          tag_of_addr [logic [33:0]];
  bit          stale_addr  [logic [33:0]];
  int          issue_q     [$];
  int          last_bank_seq [16];

  int          pend_count    = 0;
  int          accept_seq    = 0;
  int          accepted      = 0;
  int          completed     = 0;
  int          drops_seen    = 0;
  int          drops_total   = 0;
  int          issued_total  = 0;
  int          stale_cmds    = 0;
  longint      last_progress = 0;
  int          fast_returns  = 0;
  int          first_brst_ok = 0;
  int          first_ret_ok  = 0;
  int          boundary_issued  = 0;
  int          boundary_dropped = 0;
  int          drops_at_full    = 0;

  // Reset bookkeeping
  bit          in_brst         = 1'b0;
  int          brst_seq        = 0;
  realtime     brst_fall_time  = 0.0;
  longint      brst_rise_cycle = 0;
  bit          brst_wait       = 1'b1;
  bit          ack_seen        = 1'b0;
  bit          stall_flag      = 1'b0;
  longint      stall_end_cycle = 0;
  longint      ready_delay     = 0;
  int          ack_limit       = 44;
  bit          crst_active     = 1'b0;
  bit          down_seen       = 1'b0;
  int          crst_seq        = 0;
  int          crst_events     = 0;
  longint      crst_fall_cycle = 0;
  realtime     crst_rise_time  = 0.0;
  int          crst_edges      = 0;
  int          first_access_ok = 0;
  longint      last_down_accept = 0;
  bit          await_first      = 1'b0;
  longint      up_cycle         = 0;
  bit          issued_addr [logic [33:0]];

  // Configuration history
  logic [2:0]  enable_hist      = 3'b111;
  int          dis_seq          = 0;
  longint      disabled_cycles  = 0;
  logic [1:0]  map_prev         = 2'd0;
  longint      map_change_cycle = -100;

  // Channel-side state
  typedef struct {
    logic [33:0] addr;
    longint      due;
    bit          current;
  } ctrl_entry_t;

  ctrl_entry_t ctrl_q[$];
  int          ctrl_beat        = 0;
  int          ctrl_current     = 0;
  int          since_cmd        = 100;
  bit          cmd_held         = 1'b0;
  logic [33:0] cmd_held_data    = '0;
  realtime     cmd_present_time = 0.0;
  int          cmd_count        = 0;
  int          owed_peak        = 0;
  logic [33:0] last_cmd_addr    = '0;
  longint      measure_start    = 0;
  bit          figure_done      = 1'b0;
  real         figure_value     = 0.0;

  // Span of commands in a phase
  bit          span_on    = 1'b0;
  int          span_cmds  = 0;
  realtime     span_first = 0.0;
  realtime     span_last  = 0.0;
  realtime     span_min   = 1.0e9;

  // Order of commands across banks
  bit          order_check = 1'b0;
  int          order_seq   = -1;
  bit          exposed_on  = 1'b0;
  int          exposed_tags[$];

  // Request generator
  logic [33:0] gen_q[$];
  int          next_tag = 0;
  int          perm [16];
  int          perm_idx = 16;

  function automatic void push_bank(int bank);
    gen_q.push_back(make_addr(bank[3:0], cfg_bank_map, rng_prog));
  endfunction

  function automatic int spread_bank(inout int unsigned state);
    int swap;
    int pick;
    if (perm_idx == 16) begin
      for (int i = 0; i < 16; i++) begin
        perm[i] = i;
      end
      for (int i = 15; i > 0; i--) begin
        pick = int'(next_rand(state) % unsigned'(i + 1));
        swap = perm[i];
        perm[i] = perm[pick];
        perm[pick] = swap;
      end
      perm_idx = 0;
    end
    perm_idx++;
    return perm[perm_idx - 1];
  endfunction

  function automatic void feed(inout int unsigned state);
    int bank;
    case (feed_mode)
      1:       bank = spread_bank(state);
      2:       bank = int'(next_rand(state) % 16);
      3:       bank = (next_rand(state) % 2 == 0) ? feed_bank : int'(next_rand(state) % 16);
      default: bank = 0;
    endcase
    gen_q.push_back(make_addr(bank[3:0], cfg_bank_map, state));
  endfunction

  // Clear the scoreboard when the block reset starts
  task automatic clear_scoreboard();
    foreach (tag_of_addr[addr]) begin
      stale_addr[addr] = 1'b1;
    end
    tag_of_addr.delete();
    for (int t = 0; t < TAGS; t++) begin
      pend[t] = 1'b0;
    end
    for (int b = 0; b < 16; b++) begin
      last_bank_seq[b] = -1;
    end
    issue_q.delete();
    pend_count = 0;
    drops_seen = 0;
    foreach (ctrl_q[i]) begin
      ctrl_q[i].current = 1'b0;
    end
    ctrl_current = 0;
  endtask

  task automatic complete(int tag);
    pend[tag]  = 1'b0;
    pend_count = pend_count - 1;
  endtask

  // Drops that sts_drop_count shows, held at all ones
  function automatic int drops_counted();
    return drops_seen < DROP_FULL ? drops_seen : DROP_FULL;
  endfunction

  // Name the read that a beat's data belongs to
  function automatic string beat_origin(logic [127:0] data);
    logic [33:0] addr;
    addr = {data[63:36], 6'd0};
    if (data != beat_data(addr, data[33:32])) begin
      return "data of no read";
    end
    if (stale_addr.exists(addr)) begin
      return $sformatf("stale data of address %h from before brst_n", addr);
    end
    if (tag_of_addr.exists(addr)) begin
      return $sformatf("data of address %h, tag %0d, beat %0d", addr, tag_of_addr[addr], data[33:32]);
    end
    return $sformatf("data of address %h, never requested", addr);
  endfunction

  // Return beat or drop
  task automatic take_return();
    int tag;
    tag = int'(ret_tag);
    last_progress = bclk_cycle;
    if (!pend[tag]) begin
      fail($sformatf("return for tag %0d, which is not outstanding (drop %0d, beat %0d, %s)",
                     tag, ret_drop, ret_beat, beat_origin(ret_data)));
      return;
    end
    if (ret_drop) begin
      if (ret_beat != 2'd0 || ret_data != '0) begin
        fail($sformatf("drop for tag %0d with beat %0d or data not 0", tag, ret_beat));
      end
      // A read taken at the edge of a reset or of cfg_enable may be issued or
      // dropped, but once issued only a later channel reset may drop it
      if (!(tag_in_crst[tag] || tag_crst_seq[tag] != crst_seq ||
            ((tag_boundary[tag] || tag_disabled[tag] || tag_dis_seq[tag] != dis_seq) && !tag_issued[tag]))) begin
        fail($sformatf("tag %0d dropped where the specification allows no drop (issued %0d, boundary %0d)",
                       tag, tag_issued[tag], tag_boundary[tag]));
      end
      if (tag_boundary[tag] || (tag_disabled[tag] && !tag_must_drop[tag])) begin
        boundary_dropped++;
      end
      if (tag_issued[tag]) begin
        foreach (issue_q[i]) begin
          if (issue_q[i] == tag) begin
            issue_q.delete(i);
            break;
          end
        end
      end
      drops_seen++;
      drops_total++;
      complete(tag);
      return;
    end
    if (issue_q.size() == 0) begin
      fail($sformatf("beat for tag %0d, whose read was never issued (%s)", tag, beat_origin(ret_data)));
      return;
    end
    if (issue_q[0] != tag) begin
      fail($sformatf("beat for tag %0d out of issue order, tag %0d is next (%s)", tag, issue_q[0], beat_origin(ret_data)));
      return;
    end
    if (tag_crst_seq[tag] != crst_seq && !crst_active) begin
      fail($sformatf("beat for tag %0d, taken before the last crst_n, after the channel came up", tag));
    end
    if (int'(ret_beat) != tag_beats[tag]) begin
      fail($sformatf("tag %0d beat %0d where beat %0d is next", tag, ret_beat, tag_beats[tag]));
    end
    if (ret_data != beat_data(tag_addr[tag], ret_beat)) begin
      fail($sformatf("tag %0d beat %0d carries wrong data (%s)", tag, ret_beat, beat_origin(ret_data)));
    end
    tag_beats[tag]++;
    if (tag_beats[tag] == 4) begin
      void'(issue_q.pop_front());
      completed++;
      complete(tag);
    end
  endtask

  // Accepted request
  task automatic take_request();
    int tag;
    tag = int'(req_tag);
    if (pend[tag]) begin
      fail($sformatf("bench reused tag %0d while outstanding", tag));
    end
    if (req_addr[8:6] != CHANNEL || req_addr[5:0] != 6'd0) begin
      fail("bench sent an address of another channel");
    end
    pend[tag]          = 1'b1;
    tag_addr[tag]      = req_addr;
    tag_seq[tag]       = accept_seq;
    tag_bank[tag]      = int'(bank_of(req_addr, cfg_bank_map));
    tag_exempt[tag]    = (bclk_cycle - map_change_cycle) <= 2;
    tag_crst_seq[tag]  = crst_seq;
    tag_in_crst[tag]   = crst_active;
    tag_boundary[tag]  = 1'b0;
    tag_cycle[tag]     = bclk_cycle;
    tag_dis_seq[tag]   = dis_seq;
    tag_disabled[tag]  = enable_hist != 3'b111;
    tag_must_drop[tag] = enable_hist == 3'b000;
    tag_issued[tag]    = 1'b0;
    tag_beats[tag]     = 0;
    tag_of_addr[req_addr] = tag;
    accept_seq++;
    accepted++;
    pend_count++;
    if (pend_count == 1) begin
      last_progress = bclk_cycle;
    end
  endtask

  // Command taken by the controller
  task automatic take_command(logic [33:0] addr);
    int tag;
    string history;
    ctrl_entry_t entry;
    entry.addr    = addr;
    entry.due     = cclk_cycle + ctrl_lat_min + int'(next_rand(rng_ctrl) % unsigned'(ctrl_lat_max - ctrl_lat_min + 1));
    entry.current = 1'b1;
    cmd_count++;
    last_cmd_addr = addr;
    if (tag_of_addr.exists(addr)) begin
      tag = tag_of_addr[addr];

      // Return the first read after a reset from the next edge on
      if (fast_first) begin
        fast_first = 1'b0;
        entry.due  = cclk_cycle;
        fast_returns++;
      end
      if (!pend[tag] || tag_addr[tag] != addr) begin
        fail($sformatf("command %h for a read that already completed or was dropped", addr));
      end
      if (tag_issued[tag]) begin
        fail($sformatf("command %h issued twice", addr));
      end
      if (tag_must_drop[tag]) begin
        fail($sformatf("command %h for tag %0d, which arrived while the channel was disabled", addr, tag));
      end
      if (tag_in_crst[tag] || tag_crst_seq[tag] != crst_seq) begin
        fail($sformatf("command %h for tag %0d, which a channel reset should have dropped", addr, tag));
      end
      if (order_check) begin
        if (tag_seq[tag] < order_seq) begin
          fail($sformatf("tag %0d in bank %0d issued after a younger read in another ready bank", tag, tag_bank[tag]));
        end
        order_seq = tag_seq[tag];
      end
      if (!tag_exempt[tag]) begin
        if (last_bank_seq[tag_bank[tag]] > tag_seq[tag]) begin
          fail($sformatf("bank %0d issued tag %0d ahead of an older request", tag_bank[tag], tag));
        end
        last_bank_seq[tag_bank[tag]] = tag_seq[tag];
      end
      if (tag_boundary[tag] || (tag_disabled[tag] && !tag_must_drop[tag])) begin
        boundary_issued++;
      end
      if (exposed_on) begin
        exposed_tags.push_back(tag);
      end
      tag_issued[tag] = 1'b1;
      issued_addr[addr] = 1'b1;
      issue_q.push_back(tag);
      issued_total++;
      ctrl_current++;
      if (ctrl_current > RETURN_READS) begin
        fail($sformatf("%0d reads outstanding at the controller, more than the return FIFO holds", ctrl_current));
      end
    end else if (stale_addr.exists(addr)) begin
      // A command presented before the reset reached the channel side is legal
      if (cmd_present_time > brst_fall_time + 8.0 * cclk_period) begin
        history = issued_addr.exists(addr) ? "its second issue" : "not issued before";
        fail($sformatf("command %h from before brst_n presented %0.3f ns after the reset started, %s", addr,
                       cmd_present_time - brst_fall_time, history));
      end
      entry.current = 1'b0;
      stale_cmds++;
    end else begin
      fail($sformatf("command %h with an address never requested", addr));
    end
    ctrl_q.push_back(entry);

    // Count every read owed at the controller, those from before a block reset included
    if (ctrl_q.size() > owed_peak) begin
      owed_peak = ctrl_q.size();
    end
    if (ctrl_q.size() > RETURN_READS) begin
      fail($sformatf("%0d reads owed at the controller, %0d of them from before brst_n, more than the return FIFO holds",
                     ctrl_q.size(), ctrl_q.size() - ctrl_current));
    end
  endtask

  // Channel reset edges
  always @(negedge crst_n) begin
    crst_seq++;
    crst_events++;
    crst_active     = 1'b1;
    down_seen       = 1'b0;
    crst_fall_cycle = bclk_cycle;
    crst_edges      = 0;
    ctrl_q.delete();
    ctrl_beat    = 0;
    ctrl_current = 0;
    rd_valid     = 1'b0;
    fast_first   = 1'b1;
  end

  // The controller leaves reset with no beat on the port
  always @(posedge crst_n) begin
    crst_rise_time = $realtime;
    rd_valid       = 1'b0;
  end

  // Check that no beat reaches the port without a command taken since the
  // last channel reset. A controller that is not reset with the channel
  // would return old beats here, and the partition would label them with
  // the tags of new reads.
  int cmds_since_crst  = 0;
  int beats_since_crst = 0;

  always @(posedge cclk or negedge crst_n) begin
    if (!crst_n) begin
      cmds_since_crst  <= 0;
      beats_since_crst <= 0;
    end else begin
      if (rd_valid) begin
        late_beat: assert (beats_since_crst < 4 * cmds_since_crst)
          else fail($sformatf("beat on the channel port with %0d commands taken since crst_n and %0d beats returned",
                              cmds_since_crst, beats_since_crst));
        beats_since_crst <= beats_since_crst + 1;
      end
      if (cmd_valid && cmd_ready) begin
        cmds_since_crst <= cmds_since_crst + 1;
      end
    end
  end

  // Channel controller and channel port checks
  always @(posedge cclk) begin
    bit transfer;
    cclk_cycle++;
    if (crst_edges < 100) begin
      crst_edges++;
    end
    if (since_cmd < 100) begin
      since_cmd++;
    end
    transfer = cmd_valid && cmd_ready;

    // Check the port while the channel is down
    if (crst_active && crst_edges >= 2 && cmd_valid) begin
      fail("cmd_valid while the channel is down");
    end
    if (crst_n && crst_edges >= 4 && $isunknown(cmd_valid)) begin
      fail("cmd_valid unknown");
    end
    if (cmd_valid && crst_edges >= 4 && $isunknown(cmd_data)) begin
      fail("cmd_data unknown while cmd_valid");
    end

    // Check spacing and stability of commands
    if (cmd_valid && since_cmd <= 3) begin
      fail("cmd_valid within three cclk cycles of the last command");
    end
    if (cmd_held && crst_edges >= 2) begin
      if (!cmd_valid || cmd_data != cmd_held_data) begin
        fail("command withdrawn or changed before the controller took it");
      end
    end
    if (cmd_valid && !cmd_held) begin
      cmd_present_time = $realtime;
    end
    cmd_held      = cmd_valid && !transfer && crst_n;
    cmd_held_data = cmd_data;

    // Take a command
    if (transfer) begin
      since_cmd = 0;
      take_command(cmd_data);
      if (stall_flag) begin
        stall_flag      = 1'b0;
        stall_end_cycle = bclk_cycle;
      end
      if (measure_on && !figure_done) begin
        if (cmd_count == 100) begin
          measure_start = cclk_cycle;
        end
        if (cmd_count == 900) begin
          figure_value = real'(cclk_cycle - measure_start) / 800.0;
          figure_done  = 1'b1;
        end
      end
      if (span_on) begin
        if (span_cmds == 0) begin
          span_first = $realtime;
        end else if ($realtime - span_last < span_min) begin
          span_min = $realtime - span_last;
        end
        span_last = $realtime;
        span_cmds++;
      end
    end

    // Drive the controller
    if (!crst_n) begin
      cmd_ready_q <= 1'b0;
      rd_valid    <= ctrl_junk && ctrl_chance(50);
      rd_data     <= {next_rand(rng_ctrl), next_rand(rng_ctrl), next_rand(rng_ctrl), next_rand(rng_ctrl)};
    end else begin
      cmd_ready_q <= !ctrl_hold && ctrl_chance(ctrl_ready_pct);
      if (ctrl_q.size() > 0 && cclk_cycle >= ctrl_q[0].due && !ctrl_chance(ctrl_gap_pct)) begin
        rd_valid <= 1'b1;
        rd_data  <= beat_data(ctrl_q[0].addr, ctrl_beat[1:0]);
        if (ctrl_beat == 3) begin
          if (ctrl_q[0].current) begin
            ctrl_current--;
          end
          void'(ctrl_q.pop_front());
          ctrl_beat = 0;
        end else begin
          ctrl_beat++;
        end
      end else begin
        rd_valid <= 1'b0;
        rd_data  <= {next_rand(rng_ctrl), next_rand(rng_ctrl), next_rand(rng_ctrl), next_rand(rng_ctrl)};
      end
    end
  end

  // Dispatcher, return sink and bclk-side checks
  logic [141:0] ret_held_word = '0;
  bit           ret_held      = 1'b0;
  logic [15:0]  drop_count_prev = '0;
  bit           drop_count_full = 1'b0;

  always @(posedge bclk) begin
    bit transfer;
    bclk_cycle++;
    enable_hist = {enable_hist[1:0], cfg_enable};
    if (enable_hist[1:0] == 2'b10) begin
      dis_seq++;
    end
    if (!cfg_enable) begin
      disabled_cycles++;
    end else begin
      disabled_cycles = 0;
    end
    if (cfg_bank_map != map_prev) begin
      map_change_cycle = bclk_cycle;
      map_prev         = cfg_bank_map;
    end
    if (bclk_cycle >= trace_from && bclk_cycle <= trace_to) begin
      $display("  bclk %0d: brst_n %b req %b/%b tag %0d ret %b/%b tag %0d beat %0d drop %b down %b drops %0d crst_n %b",
               bclk_cycle, brst_n, req_valid, req_ready, req_tag, ret_valid, ret_ready, ret_tag, ret_beat,
               ret_drop, sts_down, sts_drop_count, crst_n);
    end
    if (bclk_cycle > max_cycles) begin
      fail("watchdog: run longer than its cycle limit");
    end

    if (!brst_n) begin
      // Block reset
      if (!in_brst) begin
        in_brst        = 1'b1;
        brst_seq++;
        brst_fall_time = $realtime;
        stall_flag     = cmd_valid && crst_n && crst_edges >= 4;
        fast_first     = 1'b1;
        ret_first      = 1'b1;
        clear_scoreboard();
      end else begin
        if (req_ready) begin
          fail("req_ready while brst_n is asserted");
        end
        if (ret_valid) begin
          fail("ret_valid while brst_n is asserted");
        end
        if (sts_drop_count != 16'd0) begin
          fail("sts_drop_count not cleared by brst_n");
        end
      end
      brst_wait  = 1'b1;
      ack_seen   = 1'b0;
      drop_count_prev = '0;
      drop_count_full = 1'b0;
      ret_held   = 1'b0;
      next_tag   = 0;
      req_valid <= 1'b0;
      ret_ready <= disp_chance(ret_ready_pct);
    end else begin
      if (in_brst) begin
        in_brst         = 1'b0;
        brst_rise_cycle = bclk_cycle;
      end

      // Check outputs for unknowns
      if ($isunknown({req_ready, ret_valid, sts_down, sts_drop_count})) begin
        fail("control output unknown after reset");
      end
      if (ret_valid && $isunknown({ret_data, ret_tag, ret_beat, ret_drop})) begin
        fail("return fields unknown while ret_valid");
      end

      // Follow the acknowledge of the block reset
      if (stall_flag && req_ready) begin
        fail("req_ready before the channel side took its waiting command and acknowledged the reset");
      end
      if (brst_wait) begin
        if (req_ready && !ack_seen) begin
          ack_seen    = 1'b1;
          ready_delay = bclk_cycle - brst_rise_cycle;
          $display("  req_ready %0d bclk cycles after brst_n release, request %0d", ready_delay, req_valid);

          // The request held since the release is taken in the first cycle of req_ready
          if (strict_first) begin
            if (!req_valid) begin
              fail("bench presented no request in the first cycle of req_ready after brst_n");
            end
            first_brst_ok++;
          end
        end
        if (ack_seen && !sts_down) begin
          brst_wait = 1'b0;
        end else if (!stall_flag && !crst_active &&
                     bclk_cycle - (stall_end_cycle > brst_rise_cycle ? stall_end_cycle : brst_rise_cycle) > ack_limit) begin
          fail($sformatf("channel not up within %0d bclk cycles of brst_n release", ack_limit));
        end
      end

      // Follow a channel reset
      if (crst_active) begin
        if (sts_down) begin
          down_seen = 1'b1;
        end else if (!down_seen && bclk_cycle - crst_fall_cycle > 12) begin
          fail("sts_down not set within 12 bclk cycles of crst_n");
        end else if (down_seen) begin
          if (!crst_n) begin
            fail("sts_down cleared while crst_n is asserted");
          end
          if ($realtime - crst_rise_time < 1.5 * bclk_period) begin
            fail("sts_down cleared before the crst_n release was synchronized");
          end
          crst_active = 1'b0;
          await_first = 1'b1;
          up_cycle    = bclk_cycle;
          $display("  channel up at bclk cycle %0d", bclk_cycle);

          // A request taken in the last cycles before sts_down fell may be issued or dropped
          for (int t = 0; t < TAGS; t++) begin
            if (pend[t] && tag_in_crst[t] && bclk_cycle - tag_cycle[t] <= 2) begin
              tag_in_crst[t]  = 1'b0;
              tag_boundary[t] = 1'b1;
              if (tag_cycle[t] > last_down_accept) begin
                last_down_accept = tag_cycle[t];
              end
            end
          end
          // The request at the port when the channel comes up is taken at the first req_ready
          if (strict_first) begin
            if (!req_valid && bclk_cycle - last_down_accept > 1) begin
              fail("bench presented no request in the first cycle after the channel came up");
            end
            first_access_ok++;
          end
        end
      end else if (sts_down && !brst_wait) begin
        fail("sts_down set with no reset in progress");
      end

      // Check the return port
      if (ret_held && {ret_valid, ret_data, ret_tag, ret_beat, ret_drop} != ret_held_word) begin
        fail("return withdrawn or changed before ret_ready");
      end
      ret_held      = ret_valid && !ret_ready;
      ret_held_word = {ret_valid, ret_data, ret_tag, ret_beat, ret_drop};
      if (ret_valid && ret_ready) begin
        take_return();
        if (ret_take_left > 0) begin
          ret_take_left--;
        end
        if (ret_first) begin
          ret_first = 1'b0;
          first_ret_ok++;
        end
      end

      // Check the drop counter against the drops seen, held at all ones
      begin
        int lead;
        lead = int'(sts_drop_count) - drops_counted();
        if (sts_drop_count < drop_count_prev) begin
          fail($sformatf("sts_drop_count went backwards from %0d to %0d", drop_count_prev, sts_drop_count));
        end
        if (sts_drop_count - drop_count_prev > 16'd8) begin
          fail("sts_drop_count jumped");
        end
        if (lead < -4 || lead > pend_count + 1) begin
          fail($sformatf("sts_drop_count %0d far from the %0d drops seen", sts_drop_count, drops_seen));
        end
        if (drop_count_full && ret_valid && ret_ready && ret_drop) begin
          drops_at_full++;
        end
        if (int'(sts_drop_count) == DROP_FULL && !drop_count_full) begin
          drop_count_full = 1'b1;
          $display("[%0d] sts_drop_count reaches %0d, %0d drops seen", bclk_cycle, sts_drop_count, drops_seen);
        end
        drop_count_prev = sts_drop_count;
      end

      // Take a request
      transfer = req_valid && req_ready;
      if (transfer) begin
        take_request();
        if (await_first) begin
          await_first = 1'b0;
          $display("  first request after the channel came up taken %0d bclk cycles later, tag %0d",
                   bclk_cycle - up_cycle, req_tag);
        end
      end

      // Check that a disabled channel stops issuing
      if (disabled_cycles > 64 && ctrl_ready_pct == 100 && !ctrl_hold && cmd_valid) begin
        fail("command on the channel port 64 bclk cycles after cfg_enable fell");
      end

      // Watch progress
      if (pend_count == 0) begin
        last_progress = bclk_cycle;
      end else if (bclk_cycle - last_progress > 5000) begin
        fail($sformatf("no return for 5000 bclk cycles with %0d reads outstanding", pend_count));
      end

      // Drive the next request
      if (!req_valid || transfer) begin
        if (feed_mode != 0 && gen_q.size() < 4) begin
          feed(rng_disp);
        end
        if (gen_q.size() > 0 && !pend[next_tag] && !disp_chance(req_gap_pct)) begin
          req_valid <= 1'b1;
          req_addr  <= gen_q.pop_front();
          req_tag   <= next_tag[9:0];
          next_tag   = (next_tag + 1) % TAGS;
        end else begin
          req_valid <= 1'b0;
          req_addr  <= {next_rand(rng_disp), 2'b11};
          req_tag   <= next_rand(rng_disp) & 10'h3FF;
        end
      end
      if (ret_hold) begin
        ret_ready <= ret_take_left > 0;
      end else begin
        ret_ready <= ret_first || disp_chance(ret_ready_pct);
      end
    end
  end

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cclk_ratio=%f", cclk_ratio));
    void'($value$plusargs("period_ns=%f", bclk_period));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    cclk_period = bclk_period * cclk_ratio;
    ack_limit   = 32 + int'($ceil(12.0 * cclk_ratio));
    rng_prog = 32'h2545_F491 ^ (seed * 32'h0001_0003);
    rng_disp = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    rng_ctrl = 32'h7F4A_7C15 ^ (seed * 32'h0019_660D);
    fork
      forever begin
        #(bclk_period / 2.0);
        bclk = ~bclk;
      end
      begin
        #(0.217);
        forever begin
          #(cclk_period / 2.0);
          cclk = ~cclk;
        end
      end
    join_none
  end

  // Stimulus tasks
  task automatic wait_bclk(int cycles);
    repeat (cycles) @(posedge bclk);
  endtask

  task automatic wait_cclk(int cycles);
    repeat (cycles) @(posedge cclk);
  endtask

  // Drive bclk-side inputs from the program on the falling edge. A simulator
  // may run a nonblocking assignment in an initial block as a blocking one,
  // so a drive on the rising edge would race the flip-flops that sample it.
  task automatic set_brst(bit value);
    @(negedge bclk);
    brst_n = value;
  endtask

  // Pulse the block reset for a number of bclk cycles
  task automatic pulse_brst(int cycles);
    $display("[%0d] brst_n for %0d bclk cycles, %0d reads outstanding, %0d at the controller",
             bclk_cycle, cycles, pend_count, ctrl_q.size());
    set_brst(1'b0);
    wait_bclk(cycles);
    set_brst(1'b1);
    @(posedge bclk);
  endtask

  // Pulse the channel reset between cclk edges
  task automatic pulse_crst(real width_ns);
    @(negedge cclk);
    #(cclk_period * 0.1);
    $display("[%0d] crst_n for %0.3f ns, %0d reads outstanding, %0d issued",
             bclk_cycle, width_ns, pend_count, issue_q.size());
    crst_n = 1'b0;
    #(width_ns);
    crst_n = 1'b1;
  endtask

  task automatic wait_up();
    longint start;
    start = bclk_cycle;
    while (crst_active || brst_wait || in_brst) begin
      @(posedge bclk);
      if (bclk_cycle - start > 5000) begin
        fail("channel not up 5000 bclk cycles after a reset");
      end
    end
  endtask

  task automatic set_enable(bit value);
    @(negedge bclk);
    cfg_enable = value;
  endtask

  task automatic change_map(logic [1:0] value);
    @(negedge bclk);
    cfg_bank_map = value;
  endtask

  task automatic set_map(logic [1:0] value);
    change_map(value);
    @(posedge bclk);
  endtask

  task automatic wait_sent();
    while (gen_q.size() > 0 || req_valid) begin
      @(posedge bclk);
    end
  endtask

  // Wait until every read has completed, then check the counters
  task automatic quiesce(string phase);
    longint start;
    feed_mode = 0;
    start = bclk_cycle;
    while (gen_q.size() > 0 || req_valid || pend_count > 0 || ctrl_q.size() > 0 || crst_active || brst_wait) begin
      @(posedge bclk);
      if (bclk_cycle - start > 12000) begin
        fail($sformatf("%s: not quiet after 12000 bclk cycles, %0d reads outstanding", phase, pend_count));
      end
    end
    wait_bclk(32);
    if (ret_valid) begin
      fail($sformatf("%s: ret_valid with no read outstanding", phase));
    end
    if (cmd_valid) begin
      fail($sformatf("%s: cmd_valid with no read outstanding", phase));
    end
    if (sts_down) begin
      fail($sformatf("%s: sts_down while idle", phase));
    end
    if (int'(sts_drop_count) != drops_counted()) begin
      fail($sformatf("%s: sts_drop_count %0d, %0d drops seen since brst_n", phase, sts_drop_count, drops_seen));
    end
    $display("[%0d] %s done: %0d accepted, %0d returned, %0d dropped, %0d stale commands",
             bclk_cycle, phase, accepted, completed, drops_total, stale_cmds);
  endtask

  // Send a burst and measure its span on the channel port
  task automatic span_begin();
    span_on    = 1'b1;
    span_cmds  = 0;
    span_min   = 1.0e9;
  endtask

  task automatic span_end(string phase, int reads, int banks);
    real low;
    span_on = 1'b0;
    if (span_cmds != reads) begin
      fail($sformatf("%s: %0d commands where %0d were sent", phase, span_cmds, reads));
    end
    low = real'((reads / banks - 1) * BANK_CYCLE - 4) * bclk_period;
    $display("  %s: %0d commands over %0.1f ns, closest pair %0.3f ns", phase, span_cmds,
             span_last - span_first, span_min);
    if (span_last - span_first < low) begin
      fail($sformatf("%s: commands closer than the bank cycle allows (%0.1f ns, at least %0.1f ns)",
                     phase, span_last - span_first, low));
    end
    if (banks == 1 && span_min < real'(BANK_CYCLE - 3) * bclk_period) begin
      fail($sformatf("%s: two commands to one bank %0.3f ns apart", phase, span_min));
    end
  endtask

  // Send one read to each listed bank while the controller takes nothing.
  // Reads beyond what the command FIFO holds wait as heads of idle banks,
  // and must leave in the order they arrived. The settling time moves the
  // cycle of each pick against the cycles in which the heads arrived.
  task automatic oldest_round(string phase, int banks[$], int settle);
    ctrl_hold = 1'b1;
    wait_cclk(4);
    foreach (banks[i]) begin
      push_bank(banks[i]);
    end
    wait_sent();
    wait_bclk(settle);
    order_seq   = -1;
    order_check = 1'b1;
    ctrl_hold   = 1'b0;
    quiesce(phase);
    order_check = 1'b0;
  endtask

  // Check the pick for a head exposed by a pop. Thirty-two reads fill the tag
  // FIFO behind a held return port, bank A then takes several reads and the
  // other banks one each. The return port takes one read, so bank A's first
  // read is issued and its second becomes the head. Once bank A is ready
  // again, every other head has waited longer at the front, so they go first
  // although bank A's reads arrived before them.
  task automatic exposed_round(string phase, int bank_a, int depth_a, int others[$], int settle);
    int expect_tags[$];
    int seen_tags[$];
    int first_tag;
    int count_before;
    ret_hold = 1'b1;
    wait_bclk(4);

    // Fill the tag FIFO and wait until the controller has taken every read
    count_before = cmd_count;
    for (int i = 0; i < RETURN_READS; i++) begin
      push_bank(i % 16);
    end
    wait_sent();
    while (cmd_count - count_before < RETURN_READS) begin
      @(posedge bclk);
    end
    wait_bclk(6);

    // Queue bank A deep, then one read in each other bank
    first_tag = next_tag;
    for (int i = 0; i < depth_a; i++) begin
      push_bank(bank_a);
    end
    foreach (others[i]) begin
      push_bank(others[i]);
    end
    wait_sent();
    wait_bclk(settle);

    // Let one read leave, then wait until bank A is ready again
    count_before = cmd_count;
    ret_take_left = 4;
    while (cmd_count == count_before) begin
      @(posedge bclk);
    end
    wait_bclk(24 + settle);

    // Expected order: bank A's first read, the other heads in arrival order, then bank A's rest
    expect_tags.push_back(first_tag);
    foreach (others[i]) begin
      expect_tags.push_back((first_tag + depth_a + i) % TAGS);
    end
    for (int i = 1; i < depth_a; i++) begin
      expect_tags.push_back((first_tag + i) % TAGS);
    end
    exposed_on = 1'b1;
    exposed_tags.delete();
    if (cmd_count - count_before != 1) begin
      fail($sformatf("%s: %0d commands after one read left a full tag FIFO", phase, cmd_count - count_before));
    end
    exposed_tags.push_back(tag_of_addr[last_cmd_addr]);
    ret_hold = 1'b0;
    quiesce(phase);
    exposed_on = 1'b0;
    foreach (exposed_tags[i]) begin
      if (exposed_tags[i] inside {expect_tags}) begin
        seen_tags.push_back(exposed_tags[i]);
      end
    end
    if (seen_tags != expect_tags) begin
      fail($sformatf("%s: tags issued in order %p, expected %p", phase, seen_tags, expect_tags));
    end
  endtask

  // Initial reset of both domains
  task automatic initial_reset();
    brst_n = 1'b0;
    crst_n = 1'b0;
    wait_cclk(6);
    @(negedge cclk);
    crst_n = 1'b1;
    wait_bclk(12);
    set_brst(1'b1);
    @(posedge bclk);
    wait_up();
    $display("[%0d] out of reset", bclk_cycle);
  endtask

  // Check that each reset was followed by a transfer in the first cycle on its ports
  task automatic check_first(string phase, int brst_count, int crst_count);
    $display("  %s: first request in the first req_ready cycle after %0d block resets, first return taken at once %0d times, %0d reads returned from the edge after their command",
             phase, first_brst_ok, first_ret_ok, fast_returns);
    if (first_brst_ok < brst_count || first_ret_ok < brst_count) begin
      fail($sformatf("%s: %0d of %0d block resets checked for a first request and return", phase, first_brst_ok, brst_count));
    end
    if (fast_returns < brst_count + crst_count) begin
      fail($sformatf("%s: %0d fast first returns for %0d resets", phase, fast_returns, brst_count + crst_count));
    end
  endtask

  // Tests
  task automatic test_workload();
    feed_mode  = 0;
    measure_on = 1'b1;
    for (int i = 0; i < 1100; i++) begin
      push_bank(spread_bank(rng_prog));
    end
    quiesce("workload");
    if (!figure_done) begin
      fail("workload ended before the throughput window closed");
    end
    $display("FIGURE cclk_per_read %0.3f", figure_value);
  endtask

  task automatic test_conflict();
    // One bank
    span_begin();
    for (int i = 0; i < 32; i++) begin
      push_bank(5);
    end
    quiesce("one bank");
    span_end("one bank", 32, 1);

    // Two banks alternating
    span_begin();
    for (int i = 0; i < 32; i++) begin
      push_bank((i % 2 == 0) ? 3 : 11);
    end
    quiesce("two banks");
    span_end("two banks", 32, 2);

    // Hot bank among others, return back-pressure
    ret_ready_pct = 70;
    feed_bank = 7;
    feed_mode = 3;
    wait_bclk(3000);
    quiesce("hot bank");

    // Four banks, every queue full
    ret_ready_pct = 100;
    for (int i = 0; i < 300; i++) begin
      push_bank(prog_range(0, 3) * 4);
    end
    quiesce("four banks");

    // Check the oldest pick across ready banks, bank 0 against later banks
    begin
      int banks[$];
      for (int settle = 8; settle < 12; settle++) begin
        banks = {1, 2, 3, 4, 5, 6, 8, 9, 10, 0, 7, 11, 12};
        oldest_round("oldest ready bank", banks, settle);
        banks = {1, 2, 3, 4, 5, 6, 8, 9, 10, 0, 15, 13, 14};
        oldest_round("oldest ready bank", banks, settle);
      end

      // Repeat with random orders of all 16 banks
      for (int round = 0; round < 4; round++) begin
        banks.delete();
        for (int i = 0; i < 16; i++) begin
          banks.push_back(spread_bank(rng_prog));
        end
        oldest_round("oldest ready bank", banks, prog_range(8, 15));
      end

      // Heads exposed by a pop against heads that arrived later
      exposed_round("exposed head", 1, 2, '{2, 3}, 8);
      exposed_round("exposed head", 4, 3, '{0, 9, 6, 12}, 11);
      for (int round = 0; round < 4; round++) begin
        int others[$];
        int bank_a;
        int count;
        bank_a = prog_range(0, 15);
        count  = prog_range(1, 5);
        others.delete();
        for (int i = 0; i < 16 && others.size() < count; i++) begin
          int b;
          b = spread_bank(rng_prog);
          if (b != bank_a && !(b inside {others})) begin
            others.push_back(b);
          end
        end
        exposed_round("exposed head", bank_a, prog_range(2, 4), others, prog_range(6, 14));
      end
    end
  endtask

  task automatic test_backpressure();
    ctrl_ready_pct = 40;
    ctrl_gap_pct   = 30;
    ret_ready_pct  = 50;
    req_gap_pct    = 30;
    feed_mode      = 2;
    wait_bclk(4000);
    quiesce("back-pressure");

    // Slow return side fills the return FIFO
    ctrl_ready_pct = 100;
    ctrl_gap_pct   = 0;
    ret_ready_pct  = 8;
    req_gap_pct    = 0;
    feed_mode      = 1;
    wait_bclk(4000);
    quiesce("slow return");

    // Long controller latency fills the tag FIFO
    ret_ready_pct = 100;
    ctrl_lat_min  = 200;
    ctrl_lat_max  = 260;
    feed_mode     = 1;
    wait_bclk(3000);
    quiesce("long latency");
  endtask

  task automatic test_crst_pulse();
    strict_first = 1'b1;
    feed_mode    = 2;
    wait_bclk(300);
    for (int i = 0; i < 4; i++) begin
      pulse_crst(cclk_period);
      wait_up();
      wait_bclk(prog_range(150, 400));
    end

    // Tag FIFO full when the pulse comes
    ctrl_lat_min = 200;
    ctrl_lat_max = 260;
    wait_bclk(400);
    pulse_crst(cclk_period);
    wait_up();
    ctrl_lat_min = 20;
    ctrl_lat_max = 60;
    wait_bclk(300);
    quiesce("crst_n pulses");
    if (first_access_ok != 5) begin
      fail("a channel reset came up without a request in its first cycle");
    end
    check_first("crst_n pulses", 0, 5);
  endtask

  task automatic test_crst_long();
    strict_first = 1'b1;
    feed_mode    = 2;
    ctrl_junk    = 1'b1;
    wait_bclk(400);
    pulse_crst(300.0 * cclk_period);
    wait_up();
    wait_bclk(400);

    // Again with return back-pressure
    ret_ready_pct = 40;
    wait_bclk(300);
    pulse_crst(120.0 * cclk_period);
    wait_up();
    wait_bclk(300);
    quiesce("long crst_n");
    check_first("long crst_n", 0, 2);
  endtask

  task automatic test_brst_returns();
    strict_first  = 1'b1;
    feed_mode     = 2;
    ret_ready_pct = 80;
    ctrl_lat_min  = 20;
    ctrl_lat_max  = 80;
    for (int i = 0; i < 4; i++) begin
      wait_bclk(prog_range(200, 500));
      pulse_brst(prog_range(1, 20));
      wait_up();
    end

    // Block reset while the controller pushes back
    ctrl_ready_pct = 30;
    wait_bclk(400);
    pulse_brst(3);
    wait_up();
    wait_bclk(300);
    quiesce("brst_n in traffic");
    check_first("brst_n in traffic", 5, 0);
  endtask

  task automatic test_brst_wait();
    longint start;
    feed_mode    = 1;
    ctrl_lat_min = 80;
    ctrl_lat_max = 120;
    wait_bclk(400);

    // Hold cmd_ready low until a command waits with returns in flight
    for (int round = 0; round < 2; round++) begin
      // cmd_ready is registered, so it falls one edge after the hold
      ctrl_hold = 1'b1;
      start = cclk_cycle;
      wait_cclk(2);
      while (!cmd_valid || ctrl_current == 0) begin
        @(posedge cclk);
      end
      pulse_brst(4 + round * 10);
      if (!stall_flag) begin
        fail("brst_n stall case: no command was waiting when the reset started");
      end
      wait_cclk(400 - int'(cclk_cycle - start));
      ctrl_hold = 1'b0;
      wait_up();
      wait_bclk(500);
    end

    // Block reset with returns in flight and cmd_ready high
    strict_first = 1'b1;
    pulse_brst(2);
    wait_up();
    wait_bclk(400);
    quiesce("brst_n with a waiting command");
    check_first("brst_n with a waiting command", 1, 0);
  endtask

  task automatic test_disable();
    feed_mode = 2;
    wait_bclk(400);
    set_enable(1'b0);
    wait_bclk(300);
    set_enable(1'b1);
    wait_bclk(300);

    // Short drops of cfg_enable
    for (int i = 0; i < 6; i++) begin
      set_enable(1'b0);
      wait_bclk(prog_range(1, 4));
      set_enable(1'b1);
      wait_bclk(prog_range(30, 120));
    end

    // Disable with full queues behind a slow controller
    ctrl_ready_pct = 25;
    wait_bclk(400);
    set_enable(1'b0);
    wait_bclk(400);
    set_enable(1'b1);
    ctrl_ready_pct = 100;
    wait_bclk(300);
    quiesce("cfg_enable");

    // Requests that arrive while disabled
    set_enable(1'b0);
    wait_bclk(4);
    for (int i = 0; i < 40; i++) begin
      push_bank(prog_range(0, 15));
    end
    quiesce("disabled channel");
    set_enable(1'b1);
    for (int i = 0; i < 40; i++) begin
      push_bank(prog_range(0, 15));
    end
    quiesce("enabled again");
    if (drops_total == 0) begin
      fail("cfg_enable test saw no drop");
    end

    // Run sts_drop_count to all ones and past it with the channel disabled
    max_cycles = bclk_cycle + 200000;
    set_enable(1'b0);
    wait_bclk(4);
    feed_mode = 2;
    while (drops_seen < DROP_FULL + 300) begin
      @(posedge bclk);
    end
    quiesce("drop count saturation");
    if (int'(sts_drop_count) != DROP_FULL || drops_at_full < 290) begin
      fail($sformatf("sts_drop_count %0d after %0d drops, %0d of them taken at all ones", sts_drop_count,
                     drops_seen, drops_at_full));
    end
    $display("[%0d] sts_drop_count holds at %0d through %0d drops", bclk_cycle, sts_drop_count, drops_at_full);
    set_enable(1'b1);
    for (int i = 0; i < 40; i++) begin
      push_bank(prog_range(0, 15));
    end
    quiesce("enabled after the saturation");
  endtask

  task automatic test_bank_map();
    for (int map = 0; map < 4; map++) begin
      set_map(map[1:0]);
      $display("[%0d] bank_map %0d", bclk_cycle, map);
      span_begin();
      for (int i = 0; i < 24; i++) begin
        push_bank(9);
      end
      quiesce("one bank under this map");
      span_end("one bank under this map", 24, 1);
      for (int i = 0; i < 96; i++) begin
        push_bank(spread_bank(rng_prog));
      end
      span_begin();
      quiesce("spread under this map");
      span_on = 1'b0;
      if (span_last - span_first > 95.0 * 6.0 * cclk_period) begin
        fail($sformatf("spread over 16 banks took %0.1f ns for 96 reads", span_last - span_first));
      end
    end

    // Change the mapping under traffic
    feed_mode = 2;
    for (int i = 0; i < 10; i++) begin
      wait_bclk(prog_range(20, 80));
      @(posedge bclk);
      change_map(prog_range(0, 3));
    end
    quiesce("bank_map changes");
  endtask

  task automatic test_first_access();
    strict_first = 1'b1;

    // Block reset, request held from the first cycle
    for (int i = 0; i < 3; i++) begin
      push_bank(i);
      pulse_brst(1 + i * 7);
      for (int j = 0; j < 8; j++) begin
        push_bank(prog_range(0, 15));
      end
      wait_up();
      quiesce("first access after brst_n");
    end

    // Channel reset, a short and a long one
    feed_mode = 2;
    wait_bclk(200);
    pulse_crst(0.3 * cclk_period);
    wait_up();
    wait_bclk(200);
    pulse_crst(40.0 * cclk_period);
    wait_up();
    wait_bclk(200);
    quiesce("first access after crst_n");

    // Back to back resets of both domains, one at a time
    feed_mode = 2;
    wait_bclk(100);
    pulse_crst(cclk_period);
    wait_up();
    pulse_brst(1);
    wait_up();
    feed_mode = 1;
    wait_bclk(200);
    quiesce("back to back resets");
  endtask

  task automatic test_owed_reads();
    int count_before;
    int completed_before;
    longint start;

    // Return every read 1500 cclk cycles after its command
    ctrl_lat_min = 1500;
    ctrl_lat_max = 1500;
    fast_first   = 1'b0;

    // Fill the tag FIFO and let the controller take every read
    count_before = cmd_count;
    for (int i = 0; i < RETURN_READS; i++) begin
      push_bank(prog_range(0, 15));
    end
    wait_sent();
    while (cmd_count - count_before < RETURN_READS) begin
      @(posedge bclk);
    end
    $display("[%0d] %0d reads owed at the controller", bclk_cycle, ctrl_q.size());

    // Reset the block with every read still owed, then send 32 more from the first req_ready
    pulse_brst(4);
    fast_first = 1'b0;
    wait_up();
    for (int i = 0; i < RETURN_READS; i++) begin
      push_bank(prog_range(0, 15));
    end
    wait_sent();

    // Reset again while reads are owed, first with old and new reads mixed, then with every new read issued
    for (int round = 1; round <= 2; round++) begin
      start = bclk_cycle;
      while (ctrl_current < round * RETURN_READS / 2) begin
        @(posedge bclk);
        if (bclk_cycle - start > 4000) begin
          fail($sformatf("%0d of %0d reads issued 4000 bclk cycles after brst_n", ctrl_current, RETURN_READS));
        end
      end
      $display("[%0d] %0d reads owed at the controller, %0d from before brst_n, peak %0d", bclk_cycle,
               ctrl_q.size(), ctrl_q.size() - ctrl_current, owed_peak);
      pulse_brst(3);
      fast_first = 1'b0;
      completed_before = completed;
      wait_up();
      for (int i = 0; i < RETURN_READS; i++) begin
        push_bank(prog_range(0, 15));
      end
      wait_sent();
    end
    quiesce("reads owed across brst_n");
    $display("  reads owed across brst_n: at most %0d reads owed at the controller", owed_peak);
    if (completed - completed_before != RETURN_READS) begin
      fail($sformatf("%0d reads returned after the last block reset, %0d were sent",
                     completed - completed_before, RETURN_READS));
    end

    // Restore the controller's usual latency for a test that follows
    ctrl_lat_min = 20;
    ctrl_lat_max = 60;
  endtask

  task automatic test_random();
    int choice;
    for (int step = 0; step < 14; step++) begin
      ctrl_ready_pct = prog_range(0, 1) == 0 ? 100 : prog_range(20, 100);
      ctrl_gap_pct   = prog_range(0, 40);
      ctrl_lat_min   = prog_range(20, 40);
      ctrl_lat_max   = ctrl_lat_min + prog_range(0, 120);
      ret_ready_pct  = prog_range(0, 1) == 0 ? 100 : prog_range(10, 100);
      req_gap_pct    = prog_range(0, 50);
      feed_mode      = prog_range(1, 3);
      feed_bank      = prog_range(0, 15);
      choice         = prog_range(0, 5);
      wait_bclk(prog_range(100, 400));
      case (choice)
        0: begin
          pulse_crst(real'(prog_range(1, 200)) * 0.1 * cclk_period);
          wait_up();
        end
        1: begin
          pulse_brst(prog_range(1, 12));
          wait_up();
        end
        2: begin
          set_enable(1'b0);
          wait_bclk(prog_range(1, 200));
          set_enable(1'b1);
        end
        3: begin
          @(posedge bclk);
          change_map(prog_range(0, 3));
        end
        default: begin
          wait_bclk(prog_range(100, 400));
        end
      endcase
    end
    quiesce("random");
  endtask

  // Split a comma-separated list of tests, which one run takes in turn
  function automatic void split_tests(input string list, ref string names[$]);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Program
  initial begin
    string names[$];
    for (int b = 0; b < 16; b++) begin
      last_bank_seq[b] = -1;
    end
    #0.001;
    $display("dqb_chan_tb: test %s, seed %0d, bclk %0.4f ns, cclk %0.4f ns", test_name, seed, bclk_period, cclk_period);
    initial_reset();
    split_tests(test_name, names);
    foreach (names[k]) begin
      $display("dqb_chan_tb: running %s", names[k]);
      case (names[k])
        "workload":     test_workload();
        "conflict":     test_conflict();
        "backpressure": test_backpressure();
        "crst_pulse":   test_crst_pulse();
        "crst_long":    test_crst_long();
        "brst_returns": test_brst_returns();
        "brst_wait":    test_brst_wait();
        "disable":      test_disable();
        "bank_map":     test_bank_map();
        "first_access": test_first_access();
        "random":       test_random();
        "owed_reads":   test_owed_reads();
        default:        fail($sformatf("unknown test %s", names[k]));
      endcase
    end
    if (!failed) begin
      $display("dqb_chan_tb: %0d requests, %0d returned, %0d dropped, %0d issued, %0d channel resets, %0d block resets",
               accepted, completed, drops_total, issued_total, crst_events, brst_seq);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
