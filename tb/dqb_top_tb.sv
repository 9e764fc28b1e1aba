// Dequeue batcher top testbench
`timescale 1ns/1ps

module dqb_top_tb;

  localparam int QUEUES = 1024;
  localparam int CHANNELS = 8;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam int MAX_ERRORS = 20;
  localparam int RETURN_LATENCY_LIMIT = 16;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] GRANTS_IGNORED = 12'h008;
  localparam logic [11:0] DROPS_BASE = 12'h010;

  // Clocks and resets. The bench's own bclk, pclk and channel models run on
  // scan_clk while scan_run is 1, and the port clocks stop low while
  // functional_stop is 1.
  realtime bclk_period = 0.8333;
  logic bclk_port = 1'b0;
  logic pclk_port = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] cclk;
  bit functional_stop = 1'b0;
  bit scan_clock_on = 1'b0;
  bit scan_run = 1'b0;
  wire bclk = scan_run ? scan_clk : bclk_port;
  wire pclk = scan_run ? scan_clk : pclk_port;
  logic brst_n = 1'b0;
  logic presetn = 1'b0;
  int   apb_waits_allowed = 0;
  logic [7:0] crst_n = 8'h00;

  // Ports
  logic grant_valid = 1'b0;
  logic [9:0] grant_queue = '0;
  logic [15:0] grant_amount = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [511:0] out_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [151:0] scan_in = '0;
  logic [151:0] scan_out;
  logic [7:0] cmd_valid;
  logic [7:0] cmd_ready;
  logic [33:0] cmd_data [CHANNELS];
  logic [7:0] rd_valid;
  logic [127:0] rd_data [CHANNELS];

  dqb_top dut (
    .bclk(bclk_port), .brst_n(brst_n),
    .cclk0(cclk[0]), .cclk1(cclk[1]), .cclk2(cclk[2]), .cclk3(cclk[3]),
    .cclk4(cclk[4]), .cclk5(cclk[5]), .cclk6(cclk[6]), .cclk7(cclk[7]),
    .crst0_n(crst_n[0]), .crst1_n(crst_n[1]), .crst2_n(crst_n[2]), .crst3_n(crst_n[3]),
    .crst4_n(crst_n[4]), .crst5_n(crst_n[5]), .crst6_n(crst_n[6]), .crst7_n(crst_n[7]),
    .pclk(pclk_port), .presetn(presetn),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .grant_valid(grant_valid), .grant_queue(grant_queue), .grant_amount(grant_amount),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .ch0_cmd_valid(cmd_valid[0]), .ch0_cmd_ready(cmd_ready[0]), .ch0_cmd_data(cmd_data[0]),
    .ch0_rd_valid(rd_valid[0]), .ch0_rd_data(rd_data[0]),
    .ch1_cmd_valid(cmd_valid[1]), .ch1_cmd_ready(cmd_ready[1]), .ch1_cmd_data(cmd_data[1]),
    .ch1_rd_valid(rd_valid[1]), .ch1_rd_data(rd_data[1]),
    .ch2_cmd_valid(cmd_valid[2]), .ch2_cmd_ready(cmd_ready[2]), .ch2_cmd_data(cmd_data[2]),
    .ch2_rd_valid(rd_valid[2]), .ch2_rd_data(rd_data[2]),
    .ch3_cmd_valid(cmd_valid[3]), .ch3_cmd_ready(cmd_ready[3]), .ch3_cmd_data(cmd_data[3]),
    .ch3_rd_valid(rd_valid[3]), .ch3_rd_data(rd_data[3]),
    .ch4_cmd_valid(cmd_valid[4]), .ch4_cmd_ready(cmd_ready[4]), .ch4_cmd_data(cmd_data[4]),
    .ch4_rd_valid(rd_valid[4]), .ch4_rd_data(rd_data[4]),
    .ch5_cmd_valid(cmd_valid[5]), .ch5_cmd_ready(cmd_ready[5]), .ch5_cmd_data(cmd_data[5]),
    .ch5_rd_valid(rd_valid[5]), .ch5_rd_data(rd_data[5]),
    .ch6_cmd_valid(cmd_valid[6]), .ch6_cmd_ready(cmd_ready[6]), .ch6_cmd_data(cmd_data[6]),
    .ch6_rd_valid(rd_valid[6]), .ch6_rd_data(rd_data[6]),
    .ch7_cmd_valid(cmd_valid[7]), .ch7_cmd_ready(cmd_ready[7]), .ch7_cmd_data(cmd_data[7]),
    .ch7_rd_valid(rd_valid[7]), .ch7_rd_data(rd_data[7])
  );

  // Run state
  string test = "workload";
  bit trace = 1'b0;
  int errors = 0;
  longint cycle = 0;
  int bundle_size = 4;

  function automatic void fail(string message);
    errors++;
    $display("ERROR t=%0t cycle=%0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("%s: all checks passed", test);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Generate clocks, each stopping low
  initial begin
    void'($value$plusargs("period_ns=%f", bclk_period));
    forever begin
      #(bclk_period / 2.0);
      if (bclk_port || !functional_stop)
        bclk_port = ~bclk_port;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (pclk_port || !functional_stop)
        pclk_port = ~pclk_port;
    end
  end

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_clk || scan_clock_on)
        scan_clk = ~scan_clk;
    end
  end

  always @(posedge bclk) cycle <= cycle + 1;

  // Address and data rules
  function automatic logic [33:0] advance(logic [33:0] address);
    return {address[33:24], address[23:6] + 18'd1, 6'd0};
  endfunction

  function automatic logic [2:0] channel_of(logic [33:0] address);
    return address[8:6];
  endfunction

  function automatic logic [127:0] beat_data(logic [33:0] address, logic [1:0] beat);
    logic [127:0] data;
    for (int word = 0; word < 4; word++)
      data[32 * word +: 32] = {address[33:6], beat, 2'(word)};
    return data;
  endfunction

  // Channel controller models
  int ready_mode [CHANNELS];
  bit return_hold [CHANNELS];
  bit return_gaps [CHANNELS];
  int return_latency [CHANNELS];
  int outstanding [CHANNELS];
  realtime last_beat_at [logic [33:0]];
  realtime channel_up_at [CHANNELS];
  longint commands_after_up [CHANNELS];
  bit count_commands_as_error [CHANNELS];
  int commanded [logic [33:0]];
  bit cut_short [logic [33:0]];
  int crst_count [CHANNELS];
  bit fast_first [CHANNELS];
  int fast_returns [CHANNELS];
  bit span_on = 1'b0;
  int span_count [CHANNELS];
  realtime span_first [CHANNELS];
  realtime span_last [CHANNELS];

  initial begin
    for (int n = 0; n < CHANNELS; n++) begin
      ready_mode[n] = 0;
      return_hold[n] = 1'b0;
      return_gaps[n] = 1'b0;
      return_latency[n] = 20;
      commands_after_up[n] = 0;
      count_commands_as_error[n] = 1'b0;
      crst_count[n] = 0;
      fast_first[n] = 1'b0;
      fast_returns[n] = 0;
    end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : channel
    logic port_clock = 1'b0;
    wire clock = scan_run ? scan_clk : port_clock;
    logic [33:0] queue_address [$];
    longint queue_due [$];
    longint channel_cycle = 0;
    logic busy = 1'b0;
    logic [33:0] busy_address;
    int beat = 0;
    int quiet = 0;
    logic waiting = 1'b0;
    logic [33:0] waiting_data;
    logic last_beat_sent = 1'b0;
    logic [33:0] last_beat_address;
    int reset_edges = 0;
    logic ready = 1'b0;
    logic beat_valid = 1'b0;
    logic [127:0] beat_value = '0;

    assign cmd_ready[n] = ready;
    assign rd_valid[n] = beat_valid;
    assign rd_data[n] = beat_value;

    // Run each controller on its own period near 833.3 ps
    initial begin
      #(0.11 * (n + 1));
      forever begin
        #((0.8303 + 0.001 * n) / 2.0);
        if (port_clock || !functional_stop)
          port_clock = ~port_clock;
      end
    end
    assign cclk[n] = port_clock;

    // Check the port while the channel is in reset
    always @(posedge clock) begin
      if (!crst_n[n]) begin
        reset_edges <= reset_edges + 1;
        if (reset_edges >= 2 && cmd_valid[n])
          fail($sformatf("ch%0d_cmd_valid is 1 while crst%0d_n is asserted", n, n));
      end else begin
        reset_edges <= 0;
      end
    end

    // Check that no beat leaves the controller without a command taken since
    // its last reset. The controller is reset with the channel, so that no
    // read issued before a short crst_n pulse returns after it.
    int commands_since_reset = 0;
    int beats_since_reset = 0;

    always @(posedge clock or negedge crst_n[n]) begin
      if (!crst_n[n]) begin
        commands_since_reset <= 0;
        beats_since_reset <= 0;
      end else begin
        if (rd_valid[n]) begin
          late_beat: assert (beats_since_reset < 4 * commands_since_reset)
            else fail($sformatf("ch%0d beat with %0d commands taken since crst%0d_n and %0d beats returned",
                                n, commands_since_reset, n, beats_since_reset));
          beats_since_reset <= beats_since_reset + 1;
        end
        if (cmd_valid[n] && cmd_ready[n])
          commands_since_reset <= commands_since_reset + 1;
      end
    end

    // Mark the reads whose return the reset cuts short
    always @(negedge crst_n[n]) begin
      crst_count[n] = crst_count[n] + 1;
      fast_first[n] = 1'b1;
      foreach (queue_address[i])
        cut_short[queue_address[i]] = 1'b1;
      if (busy)
        cut_short[busy_address] = 1'b1;
    end

    always @(posedge clock or negedge crst_n[n]) begin
      if (!crst_n[n]) begin
        queue_address.delete();
        queue_due.delete();
        busy <= 1'b0;
        beat <= 0;
        quiet <= 0;
        waiting <= 1'b0;
        last_beat_sent <= 1'b0;
        ready <= 1'b0;
        beat_valid <= 1'b0;
        beat_value <= '0;
        outstanding[n] = 0;
      end else begin
        channel_cycle <= channel_cycle + 1;

        // Record the edge on which a read's last beat is taken
        if (last_beat_sent)
          last_beat_at[last_beat_address] = $realtime;
        last_beat_sent <= 1'b0;

        // Check and accept commands
        if (waiting && (!cmd_valid[n] || cmd_data[n] != waiting_data))
          fail($sformatf("ch%0d command %h withdrawn or changed before it was taken", n, waiting_data));
        if (cmd_valid[n] && ready) begin
          if (quiet > 0)
            fail($sformatf("ch%0d commands closer than four cclk cycles", n));
          if (cmd_data[n][8:6] != 3'(n) || cmd_data[n][5:0] != 6'd0)
            fail($sformatf("ch%0d command address %h is not this channel's", n, cmd_data[n]));
          if (outstanding[n] >= 32)
            fail($sformatf("ch%0d more than 32 reads outstanding", n));
          if (count_commands_as_error[n])
            fail($sformatf("ch%0d command %h issued while the channel is disabled", n, cmd_data[n]));
          if (trace)
            $display("trace cycle %0d ch%0d command %h", cycle, n, cmd_data[n]);
          queue_address.push_back(cmd_data[n]);
          commanded[cmd_data[n]] = crst_count[n];

          // Return the first read after a reset from the next edge on
          if (fast_first[n]) begin
            queue_due.push_back(channel_cycle);
            fast_first[n] = 1'b0;
            fast_returns[n]++;
          end else begin
            queue_due.push_back(channel_cycle + return_latency[n]);
          end

          // Record the span of commands for the bank mapping check
          if (span_on) begin
            if (span_count[n] == 0)
              span_first[n] = $realtime;
            span_last[n] = $realtime;
            span_count[n]++;
          end
          outstanding[n] = outstanding[n] + 1;
          if ($realtime > channel_up_at[n])
            commands_after_up[n] = commands_after_up[n] + 1;
          quiet <= 3;
          waiting <= 1'b0;
        end else begin
          if (cmd_valid[n] && quiet > 0)
            fail($sformatf("ch%0d_cmd_valid within three cclk cycles of a transfer", n));
          if (quiet > 0)
            quiet <= quiet - 1;
          waiting <= cmd_valid[n];
          waiting_data <= cmd_data[n];
        end

        // Return four beats a read in command order
        if (busy && (!return_gaps[n] || $urandom_range(0, 3) != 0)) begin
          beat_valid <= 1'b1;
          beat_value <= beat_data(busy_address, 2'(beat));
          if (beat == 3) begin
            busy <= 1'b0;
            last_beat_sent <= 1'b1;
            last_beat_address <= busy_address;
            outstanding[n] = outstanding[n] - 1;
          end
          beat <= beat + 1;
        end else if (!busy && !return_hold[n] && queue_address.size() > 0 && queue_due[0] <= channel_cycle) begin
          busy_address = queue_address.pop_front();
          void'(queue_due.pop_front());
          busy <= 1'b1;
          beat_valid <= 1'b1;
          beat_value <= beat_data(busy_address, 2'd0);
          beat <= 1;
        end else begin
          beat_valid <= 1'b0;
          beat_value <= {4{32'hDEAD_BEEF}};
        end

        // Drive the command handshake
        case (ready_mode[n])
          0: ready <= 1'b1;
          1: ready <= 1'($urandom_range(0, 1));
          default: ready <= 1'b0;
        endcase
      end
    end
  end

  // APB driver
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;

    // Sample just ahead of each edge of the access phase. The first access
    // after presetn may wait while the APB side leaves reset (Interface,
    // APB port); any other access must complete without wait states.
    #(PCLK_PERIOD - 0.3);
    for (int waits = 0; !apb_pready; waits++) begin
      if (waits >= apb_waits_allowed) begin
        fail($sformatf("apb_pready is 0 in the access phase at %h after %0d wait states", address, waits));
        break;
      end
      #(PCLK_PERIOD);
    end
    apb_waits_allowed = 0;
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (slverr)
      fail($sformatf("apb_pslverr on a write of %h to %h", wdata, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, address, 32'd0, rdata, slverr);
    if (slverr)
      fail($sformatf("apb_pslverr on a read of %h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) != value)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, rdata, value, mask));
  endtask

  task automatic set_bundle_size(input int size);
    apb_write(CTRL, {16'd0, 8'hFF, 4'd0, 4'(size)});
    bundle_size = size;
    repeat (10) @(posedge pclk);
  endtask

  task automatic expect_unmapped(input logic [11:0] address);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, address, 32'hFFFF_FFFF, rdata, slverr);
    if (!slverr)
      fail($sformatf("write to unmapped %h completes without apb_pslverr", address));
    apb_access(1'b0, address, 32'd0, rdata, slverr);
    if (!slverr || rdata != 32'd0)
      fail($sformatf("read of unmapped %h gives %h with apb_pslverr %0d", address, rdata, slverr));
  endtask

  task automatic wait_ready(input int polls);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      apb_read(STATUS, status);
      if (status[0])
        return;
    end
    fail("STATUS.ready stays 0 after reset");
  endtask

  // Scoreboard
  longint credit [QUEUES];
  int granules [QUEUES];
  int skipped [QUEUES];
  logic [33:0] next_address [QUEUES];
  bit saturated_queue [QUEUES];
  int channel_skipped [CHANNELS];
  logic [7:0] drop_channels = 8'h00;
  bit scoreboard_on = 1'b0;
  bit measure_latency = 1'b0;
  real worst_latency = 0.0;
  int latency_samples = 0;
  longint transfers = 0;
  longint last_transfer_cycle = 0;
  bit holding = 1'b0;
  bit unknown_seen = 1'b0;
  logic [511:0] held_data;
  int granules_by_channel_after_up [CHANNELS];

  function automatic void mark_up(input int n);
    channel_up_at[n] = $realtime;
    commands_after_up[n] = 0;
    granules_by_channel_after_up[n] = 0;
  endfunction

  function automatic void clear_scoreboard();
    for (int q = 0; q < QUEUES; q++) begin
      credit[q] = 0;
      granules[q] = 0;
      skipped[q] = 0;
      next_address[q] = {10'(q), 11'd0, 7'(q), 6'd0};
      saturated_queue[q] = 1'b0;
    end
    for (int n = 0; n < CHANNELS; n++) begin
      channel_skipped[n] = 0;
      granules_by_channel_after_up[n] = 0;
    end
    commanded.delete();
    cut_short.delete();
  endfunction

  function automatic void check_granule(logic [511:0] data);
    logic [33:0] address;
    logic [33:0] expected;
    int q;
    int steps;
    address = {data[31:4], 6'd0};
    q = int'(address[33:24]);
    expected = next_address[q];

    // Reads skipped in a queue's order are drops on a channel allowed to drop
    steps = 0;
    while (expected != address && steps < 64 && drop_channels[channel_of(expected)]) begin
      if (commanded.exists(expected) && commanded[expected] == crst_count[channel_of(expected)])
        fail($sformatf("queue %0d read %h was taken by channel %0d and returned, but gave no granule",
                       q, expected, channel_of(expected)));
      if (trace)
        $display("trace cycle %0d skip %h", cycle, expected);
      skipped[q]++;
      channel_skipped[channel_of(expected)]++;
      expected = advance(expected);
      steps++;
    end
    if (expected != address) begin
      fail($sformatf("queue %0d granule of address %h, expected %h", q, address, next_address[q]));
      return;
    end

    if (cut_short.exists(address))
      fail($sformatf("queue %0d granule %h of a read whose return crst%0d_n cut short", q, address, channel_of(address)));
    for (int beat = 0; beat < 4; beat++)
      if (data[128 * beat +: 128] != beat_data(address, 2'(beat)))
        fail($sformatf("queue %0d granule %h beat %0d data %h", q, address, beat, data[128 * beat +: 128]));

    // Saturation only loses credit, so even a saturated queue reads no more than its grants
    if (longint'(granules[q] + skipped[q] + 1) * 64 > credit[q])
      fail($sformatf("queue %0d granule %h beyond its credit of %0d bytes", q, address, credit[q]));
    granules[q]++;
    next_address[q] = advance(address);
    if ($realtime > channel_up_at[channel_of(address)])
      granules_by_channel_after_up[channel_of(address)]++;
  endfunction

  // Output monitor
  always @(posedge bclk) begin
    if (scoreboard_on) begin
      if ($isunknown(out_valid) || $isunknown(cmd_valid)) begin
        if (!unknown_seen)
          fail($sformatf("control output unknown: out_valid %b, cmd_valid %b", out_valid, cmd_valid));
        unknown_seen = 1'b1;
      end else if (unknown_seen) begin
        $display("control outputs known again at cycle %0d", cycle);
        unknown_seen = 1'b0;
      end
      if (holding && (!out_valid || out_data != held_data))
        fail("out_data or out_valid changed while out_ready was 0");

      if (out_valid && !holding && measure_latency) begin
        logic [33:0] address;
        real latency;
        address = {out_data[31:4], 6'd0};
        if (last_beat_at.exists(address)) begin
          latency = ($realtime - last_beat_at[address]) / bclk_period - 1.0;
          latency_samples++;
          if (latency > worst_latency)
            worst_latency = latency;
        end else begin
          fail($sformatf("no last beat recorded for granule %h", address));
        end
      end

      if (out_valid && out_ready) begin
        if (trace)
          $display("trace cycle %0d granule %h", cycle, {out_data[31:4], 6'd0});
        check_granule(out_data);
        transfers++;
        last_transfer_cycle = cycle;
      end
      holding = out_valid && !out_ready;
      held_data = out_data;
    end else begin
      holding = 1'b0;
    end
  end

  // Output ready patterns
  int out_ready_mode = 0;
  always @(posedge bclk) begin
    case (out_ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= 1'($urandom_range(0, 3) != 0);
      2: out_ready <= (cycle % 64) < 40;
      default: out_ready <= 1'b0;
    endcase
  end

  // Grant driver
  task automatic tick();
    @(posedge bclk);
    #0.05;
  endtask

  task automatic send_grant(input int q, input int amount);
    grant_valid = 1'b1;
    grant_queue = 10'(q);
    grant_amount = 16'(amount);
    credit[q] += amount;
    tick();
    grant_valid = 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic spread_heads(input int first, input int count, input int stride, input int reads_per_step);
    for (int i = 0; i < count; i++)
      if (i % 8 != 0)
        send_grant(first + stride * i, (i % 8) * reads_per_step * 64);
  endtask

  task automatic measure_rate(input longint start, input int length, input string name, output real rate);
    longint first;
    while (cycle < start)
      tick();
    first = transfers;
    repeat (length) tick();
    rate = real'(transfers - first) / real'(length);
    $display("FIGURE %s %0.4f", name, rate);
  endtask

  task automatic wait_quiet(input int idle, input int limit);
    longint start;
    bit busy;
    start = cycle;
    last_transfer_cycle = cycle;
    forever begin
      tick();
      busy = 1'b0;
      for (int n = 0; n < CHANNELS; n++)
        if (outstanding[n] != 0 || cmd_valid[n])
          busy = 1'b1;
      if (!busy && !out_valid && cycle - last_transfer_cycle > idle)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("traffic does not drain: out_valid %0d, cmd_valid %b, %0d %0d %0d %0d %0d %0d %0d %0d reads outstanding",
                       out_valid, cmd_valid, outstanding[0], outstanding[1], outstanding[2], outstanding[3],
                       outstanding[4], outstanding[5], outstanding[6], outstanding[7]));
        return;
      end
    end
  endtask

  // Start-up
  task automatic start_up();
    $assertoff;
    clear_scoreboard();
    for (int n = 0; n < CHANNELS; n++)
      channel_up_at[n] = 0.0;
    #20;
    presetn = 1'b1;
    crst_n = 8'hFF;

    // Access APB in the first pclk cycle after presetn
    if (test == "apb") begin
      logic [31:0] rdata;
      logic slverr;
      apb_waits_allowed = 3;
      apb_access(1'b0, CTRL, 32'd0, rdata, slverr);
      if (slverr || rdata != 32'h0000_FF04)
        fail($sformatf("CTRL reads %h in the first pclk cycle after presetn", rdata));
    end else begin
      repeat (5) @(posedge pclk);
    end
    #7.3;
    // Judge the design's own assertions only once the reset has reached every partition through the reset tree;
    // from a random start the tree's flops can release a partition before the first reset arrives
    $asserton;
    brst_n = 1'b1;
    tick();
    scoreboard_on = 1'b1;
  endtask

  // Count a queue's next read as dropped. No later granule reveals a drop
  // that ends a queue's reads, so the checks below count those once traffic
  // has stopped, and DROPS<N> must then show them.
  function automatic void skip_next(input int q);
    logic [33:0] address;
    address = next_address[q];
    if (commanded.exists(address) && commanded[address] == crst_count[channel_of(address)])
      fail($sformatf("queue %0d read %h was taken by channel %0d and returned, but gave no granule",
                     q, address, channel_of(address)));
    if (trace)
      $display("trace cycle %0d skip %h at the end of queue %0d", cycle, address, q);
    skipped[q]++;
    channel_skipped[channel_of(address)]++;
    next_address[q] = advance(address);
  endfunction

  // Check per-queue counts once traffic has stopped
  function automatic void check_reads_rule(input int size);
    int reads;
    int expected;
    for (int q = 0; q < QUEUES; q++) begin
      if (saturated_queue[q])
        continue;
      expected = size * int'(credit[q] / (size * 64));
      reads = granules[q] + skipped[q];
      while (reads < expected && drop_channels[channel_of(next_address[q])]) begin
        skip_next(q);
        reads++;
      end
      if (reads != expected)
        fail($sformatf("queue %0d: %0d reads (%0d granules), expected %0d from %0d bytes at bundle_size %0d",
                       q, reads, granules[q], expected, credit[q], size));
    end
  endfunction

  function automatic void check_conserved(input int size);
    longint remaining;
    for (int q = 0; q < QUEUES; q++) begin
      if (saturated_queue[q])
        continue;
      while (credit[q] - longint'(granules[q] + skipped[q]) * 64 >= size * 64 &&
             drop_channels[channel_of(next_address[q])])
        skip_next(q);
      remaining = credit[q] - longint'(granules[q] + skipped[q]) * 64;
      if (remaining < 0 || remaining >= size * 64)
        fail($sformatf("queue %0d: %0d reads against %0d bytes leave %0d at bundle_size %0d",
                       q, granules[q] + skipped[q], credit[q], remaining, size));
    end
  endfunction

  task automatic check_drops(input string what);
    logic [31:0] count;
    for (int n = 0; n < CHANNELS; n++) begin
      apb_read(DROPS_BASE + 12'(4 * n), count);
      if (count[15:0] != 16'(channel_skipped[n]))
        fail($sformatf("%s: DROPS%0d is %0d, %0d reads of channel %0d gave no granule",
                       what, n, count[15:0], channel_skipped[n], n));
      if (count[31:16] != 16'd0)
        fail($sformatf("%s: DROPS%0d upper bits %h", what, n, count[31:16]));
    end
  endtask

  task automatic check_status_idle(input string what);
    apb_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0001, what);
    if (scan_out != '0)
      fail("scan_out is not 0 in functional operation");
  endtask

  // Model vectors
  logic [47:0] grant_words [0:4095];
  logic [31:0] read_words [0:1028];
  longint stream_start;
  int phase;

  task automatic load_case(input string name);
    for (int i = 0; i < 4096; i++)
      grant_words[i] = '1;
    for (int i = 0; i < 1029; i++)
      read_words[i] = '0;
    $readmemh({"tests/cases/", name, "_grants.hex"}, grant_words);
    $readmemh({"tests/cases/", name, "_reads.hex"}, read_words);
    if (grant_words[0] == '1 || read_words[0] < 1 || read_words[0] > 8) begin
      fail($sformatf("case %s is missing or unreadable in tests/cases", name));
      finish_run();
    end
    $display("%s: case loaded, bundle_size %0d", name, read_words[0]);
  endtask

  task automatic play_case();
    stream_start = cycle;
    phase = 0;
    for (int i = 0; i < 4096; i++) begin
      if (grant_words[i] == '1)
        break;
      if (grant_words[i][47:32] == 16'hFFFF) begin
        wait_quiet(100, 40000);
        stream_start = cycle;
        phase++;
      end else begin
        idle_cycles(int'(grant_words[i][47:32]));
      end
      send_grant(int'(grant_words[i][25:16]), int'(grant_words[i][15:0]));
    end
  endtask

  function automatic void check_case_reads();
    for (int q = 0; q < QUEUES; q++)
      if (granules[q] + skipped[q] != int'(read_words[5 + q]))
        fail($sformatf("queue %0d: %0d reads, the model gives %0d", q, granules[q] + skipped[q], read_words[5 + q]));
  endfunction

  task automatic run_case(input string name, input string figure, input real floor);
    real rate;
    real bound;
    load_case(name);
    set_bundle_size(int'(read_words[0]));
    bound = real'(read_words[4]) / 1000.0;
    fork
      play_case();
      begin
        if (read_words[3] != 0) begin
          tick();
          while (phase != int'(read_words[1]))
            tick();
          measure_rate(stream_start + longint'(read_words[2]), int'(read_words[3]), figure, rate);
          $display("%s: %0.4f granule per cycle, model bound %0.3f", name, rate, bound);
          if (rate < floor * bound)
            fail($sformatf("%s: %0.4f granule per cycle is below %0.2f of the bound %0.3f", name, rate, floor, bound));
        end
      end
    join
    wait_quiet(400, 40000);
    check_case_reads();
    check_reads_rule(bundle_size);
    check_drops(name);
    check_status_idle(name);
  endtask

  // Runs
  task automatic run_workload();
    run_case("workload", "granules_per_cycle", 0.99);
  endtask

  task automatic run_grant_every_cycle();
    // The floor only shows that debits are not starved by grants
    run_case("grant_every_cycle", "grant_every_cycle_granules_per_cycle", 0.5);
  endtask

  task automatic run_forwarding();
    out_ready_mode = 1;
    for (int n = 0; n < CHANNELS; n += 2)
      ready_mode[n] = 1;
    run_case("forwarding", "", 0.0);

    // Passes of one queue one, two and three cycles apart in every balance lane, with other queues of the
    // lane between them, so that each of the three forwarding registers serves the add
    for (int lane = 0; lane < 4; lane++)
      for (int gap = 1; gap <= 3; gap++)
        for (int round = 0; round < 6; round++) begin
          int q;
          q = 256 * lane + 16 * gap + round;
          send_grant(q, 100 + 28 * round);
          for (int other = 1; other < gap; other++)
            send_grant(q + 64 + other, 36 + 20 * other);
          send_grant(q, 164);
        end
    wait_quiet(400, 40000);

    // Grant one queue of each lane every third cycle while it is picked, so
    // that its debit passes fall one or two cycles behind a grant pass and
    // the add sees the queue in two forwarding registers at once
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 60; i++) begin
        send_grant(256 * lane + 200, 64 + 64 * (i % 3));
        idle_cycles(1 + i % 2);
      end
    wait_quiet(400, 40000);
    check_reads_rule(bundle_size);
    check_drops("forwarding lanes");
  endtask

  task automatic run_single_queue();
    run_case("single_queue", "single_queue_granules_per_cycle", 0.95);
  endtask

  task automatic run_same_macro();
    run_case("same_macro", "same_macro_granules_per_cycle", 0.95);
  endtask

  task automatic run_apb();
    logic [11:0] unmapped [4] = '{12'h00C, 12'h030, 12'h100, 12'hFFC};
    logic [31:0] rdata;
    logic slverr;
    int sent;
    int ignored;

    // Count grants while the memories clear
    sent = 0;
    idle_cycles(16);
    for (int i = 0; i < 120; i++) begin
      send_grant(700, 64);
      sent++;
    end
    wait_ready(40);
    repeat (10) @(posedge pclk);
    apb_read(GRANTS_IGNORED, rdata);
    ignored = int'(rdata);
    $display("apb: %0d of %0d grants ignored while the memories cleared", ignored, sent);
    if (ignored > sent || ignored < 1)
      fail($sformatf("GRANTS_IGNORED is %0d after %0d grants sent from cycle 16", ignored, sent));
    credit[700] -= 64 * ignored;

    // Register defaults
    apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0000_FF04, "CTRL default");
    apb_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "STATUS after reset");
    for (int n = 0; n < CHANNELS; n++)
      apb_expect(DROPS_BASE + 12'(4 * n), 32'hFFFF_FFFF, 32'd0, "DROPS after reset");

    // Clamp bundle_size and mask unnamed fields
    apb_write(CTRL, 32'h0000_FF00);
    apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0000_FF01, "bundle_size 0 is stored as 1");
    apb_write(CTRL, 32'h0000_FF0B);
    apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0000_FF08, "bundle_size 11 is stored as 8");
    apb_write(CTRL, 32'hFFFF_FFFF);
    apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0003_FF08, "CTRL with every bit written");
    apb_write(CTRL, 32'h0001_5A03);
    apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0001_5A03, "CTRL fields");

    // Unmapped addresses
    foreach (unmapped[i])
      expect_unmapped(unmapped[i]);

    // Flip each address bit of CTRL, STATUS and GRANTS_IGNORED
    for (int base = 0; base < 12; base += 4) begin
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        logic [11:0] address;
        address = 12'(base) ^ (12'd1 << bit_index);
        if (address == CTRL || address == STATUS || address == GRANTS_IGNORED ||
            (address >= DROPS_BASE && address < DROPS_BASE + 12'd32 && address[1:0] == 2'd0))
          continue;
        expect_unmapped(address);
      end
    end
    apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0001_5A03, "CTRL after unmapped writes");

    // Read-only registers ignore writes
    apb_access(1'b1, GRANTS_IGNORED, 32'h1234_5678, rdata, slverr);
    apb_expect(GRANTS_IGNORED, 32'hFFFF_FFFF, 32'(ignored), "GRANTS_IGNORED after a write");
    apb_access(1'b1, DROPS_BASE + 12'd8, 32'h0000_FFFF, rdata, slverr);
    apb_expect(DROPS_BASE + 12'd8, 32'hFFFF_FFFF, 32'd0, "DROPS2 after a write");
    apb_access(1'b1, STATUS, 32'hFFFF_FFFD, rdata, slverr);
    apb_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "STATUS after a write of its read-only bits");

    // Measure the return latency one read at a time
    apb_write(CTRL, 32'h0000_FF01);
    bundle_size = 1;
    repeat (10) @(posedge pclk);
    wait_quiet(100, 20000);
    measure_latency = 1'b1;
    for (int i = 0; i < 16; i++) begin
      send_grant(300, 64);
      idle_cycles(200);
    end
    measure_latency = 1'b0;
    $display("FIGURE return_latency_cycles %0.1f", worst_latency);
    if (latency_samples < 16)
      fail($sformatf("return latency measured on %0d reads only", latency_samples));
    if (worst_latency > RETURN_LATENCY_LIMIT)
      fail($sformatf("return latency %0.1f cycles is above %0d", worst_latency, RETURN_LATENCY_LIMIT));

    // Traffic under output back-pressure and a busy controller
    for (int n = 0; n < CHANNELS; n++) begin
      ready_mode[n] = n % 2;
      return_gaps[n] = n >= 4;
    end
    set_bundle_size(2);
    out_ready_mode = 2;
    spread_heads(64, 24, 1, 2);
    for (int round = 0; round < 6; round++)
      for (int i = 0; i < 24; i++)
        send_grant(64 + i, 96 + 32 * (i % 5));
    idle_cycles(300);
    out_ready_mode = 3;
    idle_cycles(150);
    out_ready_mode = 1;
    wait_quiet(400, 40000);
    out_ready_mode = 0;

    // Count reads against credit at the last bundle_size
    check_conserved(2);
    if (granules[300] != 16)
      fail($sformatf("queue 300: %0d granules from 16 single-read grants", granules[300]));
    check_drops("apb");
    check_status_idle("apb");

    // Fill bank 0 of every partition behind held controllers. Queues whose
    // numbers share bits 6:0 start at the same granule, and bank_map 2 puts
    // their first 32 granules in one bank, so the link slices fill up.
    apb_write(CTRL, 32'h0002_FF08);
    bundle_size = 8;
    repeat (10) @(posedge pclk);
    for (int n = 0; n < CHANNELS; n++)
      ready_mode[n] = 2;
    for (int k = 0; k < 8; k++)
      send_grant(128 * k, 2048);
    idle_cycles(600);
    for (int n = 0; n < CHANNELS; n++)
      ready_mode[n] = 0;
    wait_quiet(400, 40000);
    check_conserved(8);
    for (int k = 0; k < 8; k++)
      if (granules[128 * k] != 32)
        fail($sformatf("queue %0d: %0d granules from 2048 bytes at bundle_size 8", 128 * k, granules[128 * k]));
  endtask

  task automatic run_hot_queue();
    real rate;
    longint start;

    // Queue 0 granted every cycle while queues 1 to 40 hold 64 KB each
    spread_heads(1, 40, 1, 4);
    wait_quiet(100, 20000);
    for (int q = 1; q <= 40; q++) begin
      send_grant(q, 32768);
      send_grant(q, 32768);
    end
    start = cycle;
    fork
      for (int i = 0; i < 2400; i++)
        send_grant(0, 64);
      measure_rate(start + 300, 2000, "hot_queue_granules_per_cycle", rate);
    join
    if (rate < 0.95)
      fail($sformatf("output %0.4f granule per cycle with one hot queue, expected about 1", rate));
    if (granules[0] == 0)
      fail("queue 0 delivered no granule while granted every cycle");

    // At bundle_size 1 merged grants leave the lane three debit cycles in four
    set_bundle_size(1);
    start = cycle;
    fork
      for (int i = 0; i < 2400; i++)
        send_grant(0, 64);
      measure_rate(start + 300, 2000, "hot_queue_size1_granules_per_cycle", rate);
    join
    if (rate < 0.7)
      fail($sformatf("output %0.4f granule per cycle with one hot queue at bundle_size 1, expected about 0.75", rate));

    // Queues 1 to 40 still hold credit, so only order and data are checked here
    check_status_idle("hot_queue");
  endtask

  realtime grant_sent_at [400];

  task automatic run_brst_wait();
    logic [31:0] rdata;
    int sent;
    int ignored;
    longint start;

    // Traffic to be cut by the reset
    spread_heads(1, 40, 1, 4);
    for (int round = 0; round < 4; round++)
      for (int q = 1; q <= 40; q++)
        send_grant(q, 1024);

    // Saturate one balance, then clear the sticky bit. 256 grants of 65535
    // stay below 2^24 - 1 whatever the order of debits, and the 257th passes
    // it unless more than a thousand reads of the queue came between.
    for (int i = 0; i < 256; i++)
      send_grant(1000, 16'hFFFF);
    #(8.0 * PCLK_PERIOD + 6.0);
    apb_expect(STATUS, 32'h0000_0002, 32'h0000_0000, "STATUS.saturated after 256 grants of 65535");
    send_grant(1000, 16'hFFFF);
    saturated_queue[1000] = 1'b1;

    // A status read gives a copy at most 8 pclk cycles old. The read below
    // completes on its third pclk edge, 8 pclk cycles and 6 ns after the
    // saturating grant, which leaves the grant seven bclk cycles to set the bit.
    #(8.0 * PCLK_PERIOD + 6.0 - 2.0 * PCLK_PERIOD);
    apb_expect(STATUS, 32'h0000_0003, 32'h0000_0003, "STATUS.saturated 8 pclk cycles after the 257th grant of 65535");
    apb_write(STATUS, 32'h0000_0002);
    repeat (10) @(posedge pclk);
    apb_expect(STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS.saturated after a write of 1");

    // Hold returns and then a command on channel 3 through the reset and the memory clear
    return_hold[3] = 1'b1;
    return_hold[5] = 1'b1;
    start = cycle;
    while (outstanding[3] < 8 && cycle - start < 4000)
      tick();
    ready_mode[3] = 2;
    start = cycle;
    while (!cmd_valid[3] && cycle - start < 4000)
      tick();
    if (!cmd_valid[3])
      fail("no command waits on channel 3");

    // Assert the reset between two beats of a read on channel 5
    return_hold[5] = 1'b0;
    return_gaps[5] = 1'b1;
    start = cycle;
    while (!(channel[5].busy && channel[5].beat == 2) && cycle - start < 400)
      tick();
    if (!(channel[5].busy && channel[5].beat == 2))
      fail("no read of channel 5 is between its beats");
    brst_n = 1'b0;
    $display("brst_wait: reset asserted with %0d and %0d reads outstanding on channels 3 and 5",
             outstanding[3], outstanding[5]);
    idle_cycles(3);
    scoreboard_on = 1'b0;
    idle_cycles(5);
    clear_scoreboard();
    scoreboard_on = 1'b1;
    brst_n = 1'b1;

    // Grant every cycle through the memory clear
    fork
      begin
        idle_cycles(16);
        sent = 0;
        for (int i = 0; i < 400; i++) begin
          grant_sent_at[i] = $realtime;
          send_grant(700, 64);
          sent++;
        end
      end
      begin
        // Read GRANTS_IGNORED while the memories clear: the copy is at most 8 pclk cycles old, so it
        // counts every grant sent before then, less those of the last few bclk cycles of its pipeline
        logic [31:0] count;
        realtime read_at;
        int older;
        int newer;
        idle_cycles(170);
        apb_read(GRANTS_IGNORED, count);
        read_at = $realtime;
        older = 0;
        newer = 0;
        for (int i = 0; i < sent; i++) begin
          if (grant_sent_at[i] < read_at - 8.0 * PCLK_PERIOD - 6.0)
            older++;
          if (grant_sent_at[i] < read_at)
            newer++;
        end
        $display("brst_wait: GRANTS_IGNORED reads %0d while clearing, %0d to %0d grants sent within the copy's age",
                 count, older, newer);
        if (int'(count) < older || int'(count) > newer)
          fail($sformatf("GRANTS_IGNORED reads %0d while clearing, expected %0d to %0d", count, older, newer));
      end
      begin
        idle_cycles(100);
        return_hold[3] = 1'b0;
        idle_cycles(256 + 20);
        ready_mode[3] = 0;
      end
      begin
        idle_cycles(8);
        for (int i = 0; i < 248; i++) begin
          tick();
          if (out_valid)
            fail("out_valid during the memory clear after brst_n");
        end
      end
    join
    wait_ready(10);
    repeat (10) @(posedge pclk);
    apb_read(GRANTS_IGNORED, rdata);
    ignored = int'(rdata);
    $display("brst_wait: %0d of %0d grants ignored while the memories cleared", ignored, sent);
    if (ignored < 200 || ignored > 300)
      fail($sformatf("GRANTS_IGNORED is %0d after a reset with grants from cycle 16", ignored));
    credit[700] -= 64 * ignored;

    // Traffic after the reset on queues never used before it
    spread_heads(600, 32, 1, 4);
    for (int round = 0; round < 4; round++)
      for (int i = 0; i < 32; i++)
        send_grant(600 + i, 256 + 64 * (i % 3));
    wait_quiet(400, 40000);
    check_reads_rule(4);
    check_drops("brst_wait");
    check_status_idle("brst_wait");
  endtask

  task automatic run_crst_pulse();
    longint start;
    logic [31:0] status;
    bit seen_down;

    set_bundle_size(2);
    for (int n = 0; n < CHANNELS; n++)
      return_gaps[n] = n % 3 == 1;
    ready_mode[1] = 1;
    ready_mode[5] = 1;

    // Fill channel 4 to 32 reads outstanding
    return_hold[4] = 1'b1;
    spread_heads(128, 32, 1, 2);
    for (int round = 0; round < 4; round++)
      for (int i = 0; i < 32; i++)
        send_grant(128 + i, 512);
    start = cycle;
    while (outstanding[4] < 32 && cycle - start < 6000)
      tick();
    $display("crst_pulse: %0d reads outstanding on channel 4", outstanding[4]);
    if (outstanding[4] != 32)
      fail($sformatf("channel 4 reached %0d reads outstanding, expected 32", outstanding[4]));

    // One-cycle channel reset, then traffic on through the drain
    drop_channels[4] = 1'b1;
    @(posedge cclk[4]);
    #0.05;
    crst_n[4] = 1'b0;
    @(posedge cclk[4]);
    #0.05;
    crst_n[4] = 1'b1;
    return_hold[4] = 1'b0;
    fork
      for (int round = 0; round < 4; round++)
        for (int i = 0; i < 32; i++)
          send_grant(128 + i, 320);
      begin
        seen_down = 1'b0;
        for (int i = 0; i < 60; i++) begin
          apb_read(STATUS, status);
          seen_down |= status[12];
          if (!status[12] && i > 0)
            break;
        end
        if (status[12])
          fail("channel 4 stays down after a one-cycle crst4_n pulse");
        mark_up(4);
        $display("crst_pulse: channel 4 up again at cycle %0d, down seen %0d", cycle, seen_down);
      end
    join
    wait_quiet(400, 40000);
    if (commands_after_up[4] == 0 || granules_by_channel_after_up[4] == 0)
      fail("channel 4 serves no read after it came up");

    // Long channel reset between two beats of a read, under traffic
    drop_channels[6] = 1'b1;
    return_gaps[6] = 1'b1;
    fork
      for (int round = 0; round < 3; round++)
        for (int i = 0; i < 32; i++)
          send_grant(128 + i, 384);
      begin
        start = cycle;
        while (!(channel[6].busy && channel[6].beat == 2) && cycle - start < 2000)
          tick();
        if (!(channel[6].busy && channel[6].beat == 2))
          fail("no read of channel 6 is between its beats");
        crst_n[6] = 1'b0;
        repeat (10) @(posedge pclk);
        apb_expect(STATUS, 32'h0000_FF01, 32'h0000_4001, "STATUS.chan_down during crst6_n");
        repeat (20) @(posedge pclk);
        crst_n[6] = 1'b1;
        for (int i = 0; i < 60; i++) begin
          apb_read(STATUS, status);
          if (!status[14])
            break;
        end
        if (status[14])
          fail("channel 6 stays down after crst6_n");
        mark_up(6);
      end
    join
    wait_quiet(400, 40000);
    if (granules_by_channel_after_up[6] == 0)
      fail("channel 6 serves no read after it came up");

    // Disable channel 2 in mid-traffic, behind a slow controller so that its
    // bank queues hold reads. Commands taken before the disable must still
    // deliver their granules, and the reads left in the queues are dropped.
    ready_mode[2] = 1;
    fork
      for (int round = 0; round < 5; round++)
        for (int i = 0; i < 32; i++)
          send_grant(128 + i, 256);
      begin
        idle_cycles(120);
        drop_channels[2] = 1'b1;
        $display("crst_pulse: channel 2 disabled with %0d reads outstanding at its controller", outstanding[2]);
        apb_write(CTRL, 32'h0000_FB02);
        repeat (8) @(posedge pclk);
        ready_mode[2] = 0;
        idle_cycles(64);
        count_commands_as_error[2] = 1'b1;
      end
    join
    idle_cycles(500);
    apb_expect(STATUS, 32'h0000_FF01, 32'h0000_0001, "STATUS with channel 2 disabled");
    count_commands_as_error[2] = 1'b0;
    apb_write(CTRL, 32'h0000_FF02);
    repeat (10) @(posedge pclk);
    mark_up(2);
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 32; i++)
        send_grant(128 + i, 256);
    wait_quiet(400, 40000);
    if (granules_by_channel_after_up[2] == 0)
      fail("channel 2 serves no read after it is enabled again");

    check_reads_rule(2);
    check_drops("crst_pulse");
    for (int n = 0; n < CHANNELS; n++)
      $display("crst_pulse: channel %0d %0d reads dropped", n, channel_skipped[n]);
    if (channel_skipped[4] < 32)
      fail($sformatf("only %0d reads of channel 4 dropped, 32 were outstanding", channel_skipped[4]));
    check_status_idle("crst_pulse");
  endtask

  // Pulse one channel reset and wait until STATUS shows the channel up again
  task automatic pulse_channel(input int n, input realtime width);
    logic [31:0] status;
    drop_channels[n] = 1'b1;
    @(posedge cclk[n]);
    #0.1;
    $display("resets: crst%0d_n for %0.2f ns with %0d reads outstanding at its controller", n, width, outstanding[n]);
    crst_n[n] = 1'b0;
    #(width);
    crst_n[n] = 1'b1;
    for (int i = 0; i < 80; i++) begin
      apb_read(STATUS, status);
      if (!status[8 + n])
        break;
    end
    if (status[8 + n])
      fail($sformatf("channel %0d stays down after crst%0d_n", n, n));
    if (status[15:8] & ~(8'd1 << n))
      fail($sformatf("STATUS.chan_down %b shows other channels during crst%0d_n", status[15:8], n));
    mark_up(n);
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    logic [31:0] ignored_before;
    bit traffic_on;
    longint start;

    // Traffic on every channel through all of the resets below
    for (int n = 0; n < CHANNELS; n++)
      return_gaps[n] = n % 2 == 0;
    spread_heads(200, 64, 1, 2);
    traffic_on = 1'b1;
    fork
      begin
        int i;
        i = 0;
        while (traffic_on) begin
          send_grant(200 + (i * 5) % 64, 64 + 64 * (i % 4));
          i++;
          if (i % 3 == 0)
            idle_cycles(1);
        end
      end
      begin
        // Each channel reset alone, a sub-cycle pulse on even channels
        idle_cycles(200);
        for (int n = 0; n < CHANNELS; n++) begin
          pulse_channel(n, n % 2 == 0 ? 0.25 : 0.8303 * (3 + 10 * n));
          idle_cycles(150);
        end
        traffic_on = 1'b0;
      end
    join
    wait_quiet(400, 40000);
    for (int n = 0; n < CHANNELS; n++) begin
      if (commands_after_up[n] == 0 || granules_by_channel_after_up[n] == 0)
        fail($sformatf("channel %0d serves no read after crst%0d_n", n, n));
      if (fast_returns[n] == 0)
        fail($sformatf("channel %0d returned no read from the edge after its first command", n));
    end
    check_conserved(4);
    check_drops("channel resets");

    // Non-default configuration, then brst_n alone in mid-traffic
    apb_write(CTRL, 32'h0002_DF03);
    bundle_size = 3;
    repeat (10) @(posedge pclk);
    fork
      for (int round = 0; round < 6; round++)
        for (int i = 0; i < 32; i++)
          send_grant(300 + i, 192 + 64 * (i % 5));
      begin
        idle_cycles(250);
        brst_n = 1'b0;
        $display("resets: brst_n asserted with %0d reads outstanding on channel 0", outstanding[0]);
      end
    join
    idle_cycles(3);
    scoreboard_on = 1'b0;
    idle_cycles(5);
    clear_scoreboard();
    drop_channels = 8'h00;
    scoreboard_on = 1'b1;
    brst_n = 1'b1;

    // A status copy may be 8 pclk cycles old, so poll only once it was taken after the release
    repeat (9) @(posedge pclk);
    wait_ready(60);

    // The first grants after STATUS.ready run under the values that CTRL reads back
    apb_read(CTRL, rdata);
    $display("resets: CTRL reads %h after brst_n", rdata);
    if (rdata != 32'h0002_DF03)
      fail($sformatf("CTRL reads %h after brst_n alone, %h was written", rdata, 32'h0002_DF03));
    bundle_size = int'(rdata[3:0]);
    drop_channels = ~rdata[15:8];
    for (int n = 0; n < CHANNELS; n++) begin
      count_commands_as_error[n] = !rdata[8 + n];
    end

    // Queues 128k start at granule 0, so bank_map 2 puts the first 32 granules of all eight in bank 0 of
    // every channel, and each channel must space those reads by the bank cycle
    if (rdata[17:16] != 2'd2)
      fail("the bank mapping check below needs bank_map 2");
    for (int n = 0; n < CHANNELS; n++)
      span_count[n] = 0;
    span_on = 1'b1;
    for (int k = 0; k < 8; k++)
      send_grant(128 * k, 2048);
    wait_quiet(400, 40000);
    span_on = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      real low;
      if (!rdata[8 + n])
        continue;
      low = real'((span_count[n] - 1) * 16 - 8) * bclk_period;
      $display("resets: channel %0d %0d reads to one bank over %0.1f ns, at least %0.1f ns", n, span_count[n],
               span_last[n] - span_first[n], low);
      if (span_count[n] < 24 || span_last[n] - span_first[n] < low)
        fail($sformatf("channel %0d: %0d reads to one bank under bank_map 2 over %0.1f ns, at least %0.1f ns",
                       n, span_count[n], span_last[n] - span_first[n], low));
    end
    for (int round = 0; round < 4; round++)
      for (int i = 0; i < 48; i++)
        send_grant(400 + i, 128 + 64 * ((i + round) % 7));
    wait_quiet(400, 40000);
    check_reads_rule(bundle_size);
    check_drops("brst_n with a configuration");

    // presetn alone in mid-traffic: CTRL returns to its defaults, counters keep their values
    apb_read(GRANTS_IGNORED, ignored_before);
    fork
      for (int round = 0; round < 6; round++)
        for (int i = 0; i < 48; i++)
          send_grant(400 + i, 64 + 64 * ((i + round) % 5));
      begin
        idle_cycles(120);
        @(posedge pclk);
        #1.3;
        presetn = 1'b0;
        repeat (2) @(posedge pclk);
        #1.1;
        presetn = 1'b1;
        for (int n = 0; n < CHANNELS; n++)
          count_commands_as_error[n] = 1'b0;
        apb_waits_allowed = 3;
        apb_read(CTRL, rdata);
        if (rdata != 32'h0000_FF04)
          fail($sformatf("CTRL reads %h in the first access after presetn", rdata));
        apb_expect(GRANTS_IGNORED, 32'hFFFF_FFFF, ignored_before, "GRANTS_IGNORED after presetn");
      end
    join
    bundle_size = 4;
    wait_quiet(400, 40000);
    check_conserved(4);
    check_drops("presetn");
    check_status_idle("resets");
  endtask

  // Count bclk edges from a brst_n assertion and from its release. From the
  // second edge of the assertion out_valid and every partition's req_ready
  // must be 0, and after the release out_valid stays 0 until reads are
  // issued again.
  bit brst_watch = 1'b0;
  bit quiet_watch = 1'b0;
  bit old_watch = 1'b0;
  int brst_edge = 0;
  int release_edge = 0;
  int valid_low_edge = 0;

  always @(posedge bclk) begin
    if (brst_watch) begin
      logic [33:0] address;
      address = {out_data[31:4], 6'd0};
      brst_edge++;
      if (brst_n)
        release_edge++;
      if (!out_valid && valid_low_edge == 0)
        valid_low_edge = brst_edge;

      // Check the outputs while brst_n is asserted
      if (!brst_n && brst_edge >= 2) begin
        if (out_valid)
          fail($sformatf("out_valid is 1 at edge %0d of brst_n (granule %h, %s)", brst_edge, address,
                         out_ready ? "taken" : "not taken"));
      end

      // Check that nothing leaves after the release before reads are issued again
      if (brst_n && brst_edge >= 2 && quiet_watch && out_valid)
        fail($sformatf("out_valid at bclk cycle %0d after brst_n release with no read issued since (granule %h, %s)",
                       release_edge, address, out_ready ? "taken" : "not taken"));
    end

    // Check that no granule of a read issued before the reset leaves after it
    if (old_watch && out_valid && out_ready && (int'(out_data[31:22]) inside {[1:40]}))
      fail($sformatf("granule %h of queue %0d, whose reads were issued before brst_n", {out_data[31:4], 6'd0},
                     int'(out_data[31:22])));
  end

  // Pulse brst_n for a number of bclk cycles in mid-traffic, with grants
  // from its second edge to 100 cycles after its release
  task automatic brst_output_round(input int pulse, input bit output_held, output int counted_from);
    localparam int GRANT_CYCLES = 100;
    logic [31:0] count;
    longint start;

    // Start traffic on queues 1 to 40, with the output held or taking every granule
    out_ready_mode = output_held ? 3 : 0;
    spread_heads(1, 40, 1, 4);
    for (int q = 1; q <= 40; q++)
      send_grant(q, 1024);
    idle_cycles(100);
    start = cycle;
    while (!out_valid && cycle - start < 2000)
      tick();
    if (!out_valid) begin
      fail("brst_output: no granule presented when brst_n is to be asserted");
      return;
    end

    // Assert brst_n between two edges and follow the edges from there
    #0.3;
    brst_n = 1'b0;
    brst_watch = 1'b1;
    quiet_watch = 1'b1;
    brst_edge = 0;
    release_edge = 0;
    valid_low_edge = 0;
    out_ready_mode = 0;

    // Check a granule taken at edge 1 against the traffic before the reset.
    // The reset may then withdraw a granule that the output held.
    tick();
    scoreboard_on = 1'b0;
    holding = 1'b0;
    clear_scoreboard();

    // Present a grant at every edge from edge 2, and release after the pulse
    for (int edge_index = 2; edge_index <= pulse + GRANT_CYCLES; edge_index++) begin
      if (edge_index - 1 == pulse) begin
        #0.3;
        brst_n = 1'b1;
        scoreboard_on = 1'b1;
      end
      grant_valid = 1'b1;
      grant_queue = 10'd900;
      grant_amount = 16'd256;
      tick();
    end
    grant_valid = 1'b0;

    // Check that the grants count only from after the release
    repeat (9) @(posedge pclk);
    wait_ready(60);
    repeat (9) @(posedge pclk);
    apb_read(GRANTS_IGNORED, count);
    counted_from = GRANT_CYCLES - int'(count) + 1;
    $display("brst_output: pulse of %0d bclk cycles, out_ready %0d: out_valid 0 from edge %0d, %0d grants of %0d counted",
             pulse, !output_held, valid_low_edge, count, pulse - 1 + GRANT_CYCLES);
    $display("brst_output: grants counted from bclk cycle %0d after release", counted_from);
    if (int'(count) > GRANT_CYCLES)
      fail($sformatf("GRANTS_IGNORED is %0d, so grants presented while brst_n was asserted were counted", count));
    if (count == 0)
      fail("GRANTS_IGNORED is 0 after grants in every cycle of the memory clear");

    // Send traffic on other queues after the reset, and less than one bundle to queue 900
    quiet_watch = 1'b0;
    brst_watch = 1'b0;
    old_watch = 1'b1;
    send_grant(900, 192);
    spread_heads(600, 32, 1, 4);
    for (int i = 0; i < 32; i++)
      send_grant(600 + i, 256 + 64 * (i % 3));
    wait_quiet(100, 20000);
    old_watch = 1'b0;
    check_reads_rule(4);
    if (granules[900] != 0)
      fail($sformatf("queue 900 read %0d times after grants presented during the reset", granules[900]));
  endtask

  task automatic run_brst_output();
    int counted_from;
    int first_counted;
    int last_counted;
    first_counted = 1000;
    last_counted = 0;

    // Pulse for one to three cycles with the output taking granules, then held
    for (int held = 0; held < 2; held++) begin
      for (int pulse = 1; pulse <= 3; pulse++) begin
        brst_output_round(pulse, held[0], counted_from);
        first_counted = counted_from < first_counted ? counted_from : first_counted;
        last_counted = counted_from > last_counted ? counted_from : last_counted;
      end
    end

    // Add a longer pulse for the grant checks
    brst_output_round(8, 1'b0, counted_from);
    first_counted = counted_from < first_counted ? counted_from : first_counted;
    last_counted = counted_from > last_counted ? counted_from : last_counted;
    $display("brst_output: over 7 pulses grants counted from bclk cycle %0d to %0d after release",
             first_counted, last_counted);
    check_drops("brst_output");
    check_status_idle("brst_output");
  endtask

  // Pulse presetn for a number of pclk cycles with an APB read in its setup
  // phase at the release, and give the rising pclk edge after the release
  // at which the read completes
  task automatic read_at_presetn(input logic [11:0] address, input int hold, output logic [31:0] rdata,
                                 output int complete_edge);
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    repeat (hold) @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    apb_pwdata = 32'd0;
    #1.0;
    presetn = 1'b1;

    // Close the setup phase at edge 1, then sample just ahead of each later edge
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    #(PCLK_PERIOD - 0.4);
    complete_edge = 2;
    while (!apb_pready && complete_edge < 12) begin
      #(PCLK_PERIOD);
      complete_edge++;
    end
    if (!apb_pready)
      fail($sformatf("read of %h at the release of presetn not complete by pclk edge 12", address));
    if (apb_pslverr)
      fail($sformatf("apb_pslverr on the read of %h at the release of presetn", address));
    rdata = apb_prdata;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Present grants to one queue in every bclk cycle, without credit, for
  // cycles that the block must ignore and count
  task automatic ignored_grants(input int q, input int count);
    for (int i = 0; i < count; i++) begin
      grant_valid = 1'b1;
      grant_queue = 10'(q);
      grant_amount = 16'd256;
      tick();
    end
    grant_valid = 1'b0;
  endtask

  // Run traffic with channel 3 disabled, so that DROPS3 counts
  task automatic drops_on_channel3(input int size);
    drop_channels[3] = 1'b1;
    spread_heads(200, 16, 1, size);
    for (int i = 0; i < 16; i++)
      send_grant(200 + i, 512);
    wait_quiet(100, 20000);
    check_reads_rule(size);
    check_drops("status_copy");
    if (channel_skipped[3] == 0)
      fail("status_copy: no read of channel 3 dropped, so DROPS3 cannot be checked");
  endtask

  task automatic run_status_copy();
    logic [11:0] registers [3] = '{GRANTS_IGNORED, STATUS, DROPS_BASE + 12'd12};
    int holds [4] = '{20, 41, 67, 90};
    logic [31:0] kept [3];
    logic [31:0] rdata;
    int complete_edge;
    int first_edge;
    int last_edge;
    int while_asserted;
    int asserted_accesses;

    // Count 100 grants during the memory clear after a short brst_n
    brst_n = 1'b0;
    idle_cycles(4);
    scoreboard_on = 1'b0;
    clear_scoreboard();
    scoreboard_on = 1'b1;
    brst_n = 1'b1;
    idle_cycles(30);
    ignored_grants(901, 100);
    repeat (9) @(posedge pclk);
    wait_ready(60);
    apb_expect(GRANTS_IGNORED, 32'hFFFF_FFFF, 32'd100, "GRANTS_IGNORED after 100 grants in the memory clear");

    // Disable channel 3 and drop some of its reads
    apb_write(CTRL, 32'h0000_F704);
    repeat (10) @(posedge pclk);
    drops_on_channel3(4);
    kept[0] = 32'd100;
    kept[1] = 32'h0000_0001;
    kept[2] = 32'(channel_skipped[3]);
    $display("status_copy: GRANTS_IGNORED 100 and DROPS3 %0d before presetn", channel_skipped[3]);

    // Pulse presetn alone for 1 to 4 pclk cycles, reading each register at the release and once more
    first_edge = 100;
    last_edge = 0;
    for (int hold = 1; hold <= 4; hold++) begin
      for (int r = 0; r < 3; r++) begin
        read_at_presetn(registers[r], hold, rdata, complete_edge);
        $display("status_copy: presetn for %0d pclk cycles, read of %h completes at pclk edge %0d after release, %h",
                 hold, registers[r], complete_edge, rdata);
        first_edge = complete_edge < first_edge ? complete_edge : first_edge;
        last_edge = complete_edge > last_edge ? complete_edge : last_edge;
        if (rdata != kept[r])
          fail($sformatf("register %h reads %h in the first access after presetn, %h was kept on bclk",
                         registers[r], rdata, kept[r]));
        apb_expect(registers[r], 32'hFFFF_FFFF, kept[r], "second read after presetn");
      end
    end
    $display("status_copy: first APB access after presetn completes at pclk edge %0d to %0d after release",
             first_edge, last_edge);

    // Hold brst_n for 20 to 90 pclk cycles, with status reads and a CTRL write while it is asserted
    drop_channels = 8'h00;
    while_asserted = 0;
    asserted_accesses = 0;
    foreach (holds[i]) begin
      logic [31:0] control;
      control = {16'd0, 8'hF7, 4'd0, 4'(2 + i % 2)};
      apb_expect(STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS.ready before brst_n");
      apb_read(GRANTS_IGNORED, rdata);
      if (rdata == 0)
        fail("status_copy: GRANTS_IGNORED is 0 before brst_n, so its clear cannot be checked");
      apb_read(DROPS_BASE + 12'd12, rdata);
      if (rdata == 0)
        fail("status_copy: DROPS3 is 0 before brst_n, so its clear cannot be checked");
      $display("status_copy: brst_n for %0d pclk cycles", holds[i]);
      @(posedge bclk);
      #0.3;
      brst_n = 1'b0;
      fork
        begin
          idle_cycles(3);
          scoreboard_on = 1'b0;
          idle_cycles(5);
          clear_scoreboard();
          drop_channels = 8'h00;
          scoreboard_on = 1'b1;
          repeat (holds[i]) @(posedge pclk);
          #1.7;
          brst_n = 1'b1;

          // Send grants in the memory clear for the next round's GRANTS_IGNORED
          idle_cycles(30);
          ignored_grants(901, 40);
        end
        begin
          repeat (9) @(posedge pclk);
          apb_expect(STATUS, 32'h0000_0003, 32'h0000_0000, "STATUS while brst_n is asserted");
          while_asserted += !brst_n;
          apb_expect(GRANTS_IGNORED, 32'hFFFF_FFFF, 32'd0, "GRANTS_IGNORED while brst_n is asserted");
          while_asserted += !brst_n;
          apb_expect(DROPS_BASE + 12'd12, 32'hFFFF_FFFF, 32'd0, "DROPS3 while brst_n is asserted");
          while_asserted += !brst_n;
          apb_write(CTRL, control);
          while_asserted += !brst_n;
          asserted_accesses += 4;
        end
      join
      repeat (9) @(posedge pclk);
      wait_ready(60);
      repeat (9) @(posedge pclk);
      apb_expect(GRANTS_IGNORED, 32'hFFFF_FFFF, 32'd40, "GRANTS_IGNORED after 40 grants in the memory clear");
      apb_expect(CTRL, 32'hFFFF_FFFF, control, "CTRL written while brst_n was asserted");
      bundle_size = int'(control[3:0]);
      drops_on_channel3(bundle_size);
    end
    $display("status_copy: %0d of %0d APB accesses completed while brst_n was asserted", while_asserted,
             asserted_accesses);
    if (while_asserted < 12)
      fail($sformatf("only %0d APB accesses completed while brst_n was asserted", while_asserted));
    apb_write(CTRL, 32'h0000_FF04);
    bundle_size = 4;
    repeat (10) @(posedge pclk);
    check_status_idle("status_copy");
  endtask

  task automatic run_bundle_change();
    logic [31:0] rdata;
    logic slverr;

    // Stall every channel so that picks stop, then make queues eligible at size 1
    set_bundle_size(1);
    for (int n = 0; n < CHANNELS; n++)
      ready_mode[n] = 2;
    send_grant(900, 16384);
    idle_cycles(600);
    for (int q = 320; q < 352; q++)
      send_grant(q, 100);
    idle_cycles(100);

    // Change to size 4 while those eligible bits stand, then release the channels
    apb_write(CTRL, 32'h0000_FF04);
    repeat (12) @(posedge pclk);
    for (int n = 0; n < CHANNELS; n++)
      ready_mode[n] = n % 2;
    out_ready_mode = 1;
    wait_quiet(400, 40000);

    // Size changes and presetn while low queues of lanes 0 and 1 are granted
    fork
      begin
        for (int i = 0; i < 2400; i++) begin
          case (i % 4)
            0: send_grant((i / 4) % 3, 64);
            1: send_grant(512 + (i * 7) % 64, 100 + (i * 13) % 160);
            2: send_grant(256 + (i / 4) % 3, 128);
            default: idle_cycles(1);
          endcase
        end
      end
      begin
        idle_cycles(300);
        apb_write(CTRL, 32'h0000_FF01);
        idle_cycles(300);
        apb_write(CTRL, 32'h0000_FF03);
        apb_write(CTRL, 32'h0000_FF02);
        apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0000_FF02, "the last CTRL write wins");
        idle_cycles(300);
        apb_write(CTRL, 32'h0003_FF08);
        idle_cycles(300);

        // Return CTRL to its defaults with presetn under traffic
        @(posedge pclk);
        #1.3;
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #0.2;
        if (apb_pready)
          fail("apb_pready is 1 while presetn is asserted");
        #1.1;
        presetn = 1'b1;
        apb_waits_allowed = 3;
        apb_access(1'b0, CTRL, 32'd0, rdata, slverr);
        if (slverr || rdata != 32'h0000_FF04)
          fail($sformatf("CTRL reads %h in the first pclk cycle after presetn", rdata));
        repeat (10) @(posedge pclk);
        apb_expect(STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS after presetn");
        idle_cycles(200);
        apb_write(CTRL, 32'h0000_FF01);
      end
    join
    bundle_size = 1;
    wait_quiet(400, 40000);

    // Every grant of the lane-0 and lane-1 queues is read at size 1
    check_conserved(1);

    // Change the size with no grant after it, so only the sweep finds the queues. The grants follow
    // 8 pclk cycles and 6 ns after the write's last APB cycle, when the new size must have taken effect.
    apb_write(CTRL, 32'h0000_FF08);
    bundle_size = 8;
    #(8.0 * PCLK_PERIOD + 6.0);
    for (int q = 640; q < 672; q++)
      send_grant(q, 300);
    wait_quiet(200, 20000);
    for (int q = 640; q < 672; q++)
      if (granules[q] != 0)
        fail($sformatf("queue %0d read %0d times with 300 bytes at bundle_size 8", q, granules[q]));
    set_bundle_size(2);
    wait_quiet(400, 20000);
    check_conserved(2);
    check_drops("bundle_change");
    check_status_idle("bundle_change");
  endtask

  // Outputs at the ports, compared while scan_clk is stopped
  typedef logic [978:0] port_word;

  function automatic port_word port_outputs();
    logic [271:0] commands;
    for (int n = 0; n < CHANNELS; n++)
      commands[34 * n +: 34] = cmd_data[n];
    return {out_valid, out_data, cmd_valid, commands, apb_pready, apb_prdata, apb_pslverr, scan_out};
  endfunction

  task automatic stop_functional_clocks();
    functional_stop = 1'b1;
    wait (!bclk_port && !pclk_port && cclk == 8'h00);
  endtask

  task automatic run_scan_clock();
    port_word held;
    longint start;
    longint taken;
    int changes;

    // Configure in functional mode
    apb_write(CTRL, 32'h0001_FF03);
    apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0001_FF03, "CTRL in functional mode");
    bundle_size = 3;
    repeat (10) @(posedge pclk);

    // Stop bclk, pclk and the channel clocks low, then select scan_clk. The
    // resets stay released, since scan mode bypasses their synchronizers.
    // scan_clk runs at the specification's 10 ns, so the APB driver's timing
    // for pclk holds unchanged.
    stop_functional_clocks();
    #1.0;
    scan_mode = 1'b1;
    #1.0;
    scan_run = 1'b1;
    scan_clock_on = 1'b1;
    for (int n = 0; n < CHANNELS; n++)
      mark_up(n);
    $display("scan_clock: functional clocks stopped, scan_mode 1, scan_clk running at %0t", $realtime);

    // Change bundle_size over APB on scan_clk
    apb_write(CTRL, 32'h0001_FF02);
    apb_expect(CTRL, 32'hFFFF_FFFF, 32'h0001_FF02, "CTRL written on scan_clk");
    bundle_size = 2;

    // Wait on the grant driver's clock. pclk is now the same clock as bclk,
    // and a grant set on its edge would race the flops that sample it.
    idle_cycles(10);

    // Grant queues 8 to 15, whose first reads fall on channels 0 to 7. At
    // bundle_size 2 each queue reads four granules, and at 3 it would read three.
    for (int q = 8; q < 16; q++)
      send_grant(q, 256);
    $display("scan_clock: 8 grants sent on scan_clk");

    // Stop scan_clk while a granule is presented and run the functional
    // clocks instead. No output may change, so every domain moves on
    // scan_clk alone.
    start = cycle;
    while (!(out_valid && transfers >= 8) && cycle - start < 2000)
      tick();
    if (!out_valid)
      fail("no granule presented on scan_clk to hold over the stop");
    taken = transfers;
    scan_clock_on = 1'b0;
    wait (!scan_clk);
    held = port_outputs();
    functional_stop = 1'b0;
    changes = 0;
    repeat (2000) begin
      #0.05;
      if (port_outputs() != held)
        changes++;
    end
    stop_functional_clocks();
    if (port_outputs() != held)
      changes++;
    $display("scan_clock: scan_clk stopped for 100 ns with %0d of 32 granules taken, %0d port changes",
             taken, changes);
    if (changes != 0)
      fail($sformatf("outputs changed in %0d samples while scan_clk was stopped and the functional clocks ran",
                     changes));
    if (transfers != taken)
      fail("a granule was taken while scan_clk was stopped");
    scan_clock_on = 1'b1;

    // Every channel takes commands and returns beats on scan_clk
    wait_quiet(100, 3000);
    for (int n = 0; n < CHANNELS; n++) begin
      $display("scan_clock: channel %0d %0d commands, %0d granules", n, commands_after_up[n],
               granules_by_channel_after_up[n]);
      if (commands_after_up[n] != 4 || granules_by_channel_after_up[n] != 4)
        fail($sformatf("channel %0d: %0d commands and %0d granules on scan_clk, expected 4 and 4", n,
                       commands_after_up[n], granules_by_channel_after_up[n]));
    end
    check_reads_rule(bundle_size);
    check_drops("scan_clock");
    apb_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "STATUS on scan_clk");
  endtask

  // Watchdog
  initial begin
    #40000;
    fail("watchdog: the run did not finish in 40 us");
    finish_run();
  end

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

  initial begin
    string names[$];
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    $display("%s: bclk %0.4f ns", test, bclk_period);
    split_tests(test, names);
    start_up();
    if (names[0] != "apb")
      wait_ready(40);
    foreach (names[k]) begin
      $display("%s: running %s", test, names[k]);
      case (names[k])
        "workload": run_workload();
        "grant_every_cycle": run_grant_every_cycle();
        "forwarding": run_forwarding();
        "single_queue": run_single_queue();
        "same_macro": run_same_macro();
        "apb": run_apb();
        "hot_queue": run_hot_queue();
        "brst_wait": run_brst_wait();
        "crst_pulse": run_crst_pulse();
        "bundle_change": run_bundle_change();
        "resets": run_resets();
        "brst_output": run_brst_output();
        "status_copy": run_status_copy();
        "scan_clock": run_scan_clock();
        default: fail($sformatf("unknown test %s", names[k]));
      endcase
    end
    finish_run();
  end

endmodule
