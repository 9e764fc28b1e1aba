// Partition reset X check
`timescale 1ns/1ps

module dqb_chan_xcheck_tb;

  localparam int  CHECK_CYCLES   = 600;
  localparam int  FIRST_REQUESTS = 8;
  localparam int  LATER_REQUESTS = 2;
  localparam int  RETURN_LATENCY = 12;
  localparam int  UP_LIMIT       = 400;
  localparam real SETTLE         = 0.02;

  // Clocks and resets
  real   bclk_period = 0.8333;
  real   cclk_period = 0.8381;
  logic  bclk        = 1'b0;
  logic  cclk        = 1'b0;
  logic  brst_n;
  logic  crst_n;
  string skip_reset  = "";

  // Request and return ports. Data inputs are X while their valid is 0, as
  // the interface allows, so that a control output that depends on them shows.
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [33:0]  req_addr  = 'x;
  logic [9:0]   req_tag   = 'x;
  logic         ret_valid;
  logic         ret_ready = 1'b1;
  logic [127:0] ret_data;
  logic [9:0]   ret_tag;
  logic [1:0]   ret_beat;
  logic         ret_drop;

  // Channel port
  logic         cmd_valid;
  logic         cmd_ready = 1'b0;
  logic [33:0]  cmd_data;
  logic         rd_valid  = 1'b0;
  logic [127:0] rd_data   = 'x;

  // Configuration, status and scan
  logic         cfg_enable   = 1'b1;
  logic [1:0]   cfg_bank_map = 2'd0;
  logic         sts_down;
  logic [15:0]  sts_drop_count;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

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

  // Run state
  int     errors       = 0;
  longint bclk_cycle   = 0;
  longint cclk_cycle   = 0;
  bit     bclk_check   = 1'b0;
  bit     cclk_check   = 1'b0;
  longint bclk_checked = 0;
  longint cclk_checked = 0;
  int     commands     = 0;
  int     beats        = 0;
  int     drops        = 0;
  bit     resolved [int];

  task automatic fail(string message);
    errors++;
    $display("XCHECK FAIL %s (%0.3f ns, bclk cycle %0d)", message, $realtime, bclk_cycle);
  endtask

  // Record an unknown output, logged at its first cycle and then counted
  int      unknown_cycles [string];
  realtime unknown_first  [string];

  task automatic check_known(string name, bit unknown, string value);
    if (!unknown)
      return;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      unknown_first[name]  = $realtime;
      $display("XCHECK FAIL %s is %s (%0.3f ns, bclk cycle %0d, cclk cycle %0d)", name, value, $realtime,
               bclk_cycle, cclk_cycle);
    end
    unknown_cycles[name]++;
  endtask

  task automatic report();
    $display("dqb_chan_xcheck_tb: %0d bclk and %0d cclk cycles checked, %0d commands, %0d beats, %0d drops",
             bclk_checked, cclk_checked, commands, beats, drops);
    foreach (unknown_cycles[name])
      $display("  unknown: %s from %0.3f ns, in %0d checked cycles", name, unknown_first[name], unknown_cycles[name]);
    if (errors == 0 && unknown_cycles.num() == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
  endtask

  function automatic bit applied(string name);
    return skip_reset != name;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", bclk_period));
    forever #(bclk_period / 2.0) bclk = ~bclk;
  end

  initial begin
    #0.217;
    forever #(cclk_period / 2.0) cclk = ~cclk;
  end

  always @(posedge bclk) bclk_cycle++;
  always @(posedge cclk) cclk_cycle++;

  // Check the bclk outputs once a cycle, on the values that the next rising edge takes
  always @(negedge bclk) begin
    #(SETTLE);
    if (bclk_check) begin
      bclk_checked++;
      check_known("req_ready", $isunknown(req_ready), $sformatf("%b", req_ready));
      check_known("ret_valid", $isunknown(ret_valid), $sformatf("%b", ret_valid));
      check_known("ret_drop", $isunknown(ret_drop), $sformatf("%b", ret_drop));
      check_known("sts_down", $isunknown(sts_down), $sformatf("%b", sts_down));
      check_known("sts_drop_count", $isunknown(sts_drop_count), $sformatf("%b", sts_drop_count));
      check_known("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
    end

    // Take returned beats and drops. A read is resolved by its fourth beat or by its drop.
    if (ret_valid === 1'b1 && ret_ready) begin
      check_known("ret_data under ret_valid", $isunknown(ret_data), $sformatf("%h", ret_data));
      check_known("ret_tag under ret_valid", $isunknown(ret_tag), $sformatf("%b", ret_tag));
      check_known("ret_beat under ret_valid", $isunknown(ret_beat), $sformatf("%b", ret_beat));
      if (ret_drop === 1'b1) begin
        drops++;
        resolved[ret_tag] = 1'b1;
      end else begin
        beats++;
        if (ret_beat === 2'd3)
          resolved[ret_tag] = 1'b1;
      end
    end
  end

  // Channel controller that takes every command while out of reset and
  // returns four beats a command in order, with defined data
  logic [33:0] ctrl_addr [$];
  longint      ctrl_due  [$];
  int          ctrl_beat = 0;

  always @(negedge crst_n) begin
    ctrl_addr.delete();
    ctrl_due.delete();
    ctrl_beat = 0;
    cmd_ready = 1'b0;
    rd_valid  = 1'b0;
    rd_data   = 'x;
  end

  always @(negedge cclk) begin
    if (crst_n === 1'b1) begin
      cmd_ready = 1'b1;
      if (ctrl_addr.size() > 0 && ctrl_due[0] <= cclk_cycle) begin
        rd_valid = 1'b1;
        rd_data  = {4{ctrl_addr[0][31:0] ^ 32'(ctrl_beat)}};
        if (ctrl_beat == 3) begin
          void'(ctrl_addr.pop_front());
          void'(ctrl_due.pop_front());
          ctrl_beat = 0;
        end else begin
          ctrl_beat++;
        end
      end else begin
        rd_valid = 1'b0;
        rd_data  = 'x;
      end
    end
    #(SETTLE);
    if (cclk_check) begin
      cclk_checked++;
      check_known("cmd_valid", $isunknown(cmd_valid), $sformatf("%b", cmd_valid));
    end
    if (cmd_valid === 1'b1 && cmd_ready) begin
      check_known("cmd_data under cmd_valid", $isunknown(cmd_data), $sformatf("%h", cmd_data));
      ctrl_addr.push_back(cmd_data);
      ctrl_due.push_back(cclk_cycle + RETURN_LATENCY);
      commands++;
    end
  end

  // Pulse a reset, unless the run leaves it out
  task automatic hold_brst(int cycles);
    @(negedge bclk);
    if (applied("brst_n"))
      brst_n = 1'b0;
    repeat (cycles) @(negedge bclk);
    brst_n = 1'b1;
  endtask

  task automatic pulse_crst(real width_ns);
    @(negedge cclk);
    #(cclk_period * 0.1);
    if (applied("crst_n"))
      crst_n = 1'b0;
    #(width_ns);
    crst_n = 1'b1;
  endtask

  // Wait for the channel to come up after a reset
  task automatic wait_up(string after);
    for (int cycle = 0; cycle < UP_LIMIT; cycle++) begin
      @(negedge bclk);
      #(SETTLE);
      if (req_ready === 1'b1 && sts_down === 1'b0) begin
        $display("[%0d] channel up %0d bclk cycles after %s", bclk_cycle, cycle, after);
        return;
      end
    end
    fail($sformatf("channel not up %0d bclk cycles after %s (req_ready %b, sts_down %b)",
                   UP_LIMIT, after, req_ready, sts_down));
  endtask

  // Send one request, taken on the first rising edge with req_ready at 1
  task automatic send_request(logic [33:0] addr, logic [9:0] tag);
    @(negedge bclk);
    req_valid = 1'b1;
    req_addr  = addr;
    req_tag   = tag;
    for (int cycle = 0; cycle < UP_LIMIT; cycle++) begin
      #(SETTLE);
      if (req_ready === 1'b1)
        break;
      @(negedge bclk);
    end
    @(negedge bclk);
    req_valid = 1'b0;
    req_addr  = 'x;
    req_tag   = 'x;
  endtask

  // Send reads to distinct banks
  task automatic send_reads(int count, int first_tag);
    for (int i = 0; i < count; i++)
      send_request({10'(first_tag + i), 14'd0, 4'(i), 3'd5, 6'd0}, 10'(first_tag + i));
  endtask

  // Wait until every read is returned or dropped
  task automatic wait_resolved(int count, int first_tag);
    int open;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      open = 0;
      for (int tag = first_tag; tag < first_tag + count; tag++)
        if (!resolved.exists(tag))
          open++;
      if (open == 0)
        break;
      @(negedge bclk);
    end
    if (open > 0)
      fail($sformatf("%0d of %0d reads neither returned nor dropped", open, count));
    $display("[%0d] %0d reads resolved, %0d commands, %0d beats and %0d drops so far", bclk_cycle, count, commands,
             beats, drops);
  endtask

  // Traffic and each reset alone. A failed step ends the traffic, and the checks run on.
  task automatic run_traffic();
    // Traffic after the first reset
    wait_up("the first reset");
    if (errors > 0)
      return;
    send_reads(FIRST_REQUESTS, 0);
    wait_resolved(FIRST_REQUESTS, 0);

    // Each reset alone, the channel reset with reads in flight so that drops are sent
    send_reads(FIRST_REQUESTS, 100);
    repeat (6) @(posedge cclk);
    $display("[%0d] crst_n alone, %0d commands so far", bclk_cycle, commands);
    pulse_crst(1.5 * cclk_period);
    wait_resolved(FIRST_REQUESTS, 100);
    wait_up("crst_n alone");
    if (errors > 0)
      return;
    send_reads(LATER_REQUESTS, 200);
    wait_resolved(LATER_REQUESTS, 200);
    $display("[%0d] brst_n alone", bclk_cycle);
    hold_brst(8);
    wait_up("brst_n alone");
    if (errors > 0)
      return;
    send_reads(LATER_REQUESTS, 300);
    wait_resolved(LATER_REQUESTS, 300);
  endtask

  // Program
  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "brst_n" && skip_reset != "crst_n")
      fail($sformatf("no reset named %s", skip_reset));
    brst_n = applied("brst_n") ? 1'b0 : 1'b1;
    crst_n = applied("crst_n") ? 1'b0 : 1'b1;
    $display("dqb_chan_xcheck_tb: bclk %0.4f ns, cclk %0.4f ns%s", bclk_period, cclk_period,
             skip_reset == "" ? "" : {", ", skip_reset, " never applied"});

    // Release the channel reset between cclk edges, then the block reset on bclk
    repeat (8) @(posedge cclk);
    @(negedge cclk);
    #(cclk_period * 0.1);
    crst_n = 1'b1;
    repeat (2) @(posedge cclk);
    cclk_check = 1'b1;
    $display("[%0d] crst_n released, cmd_valid checked from cclk cycle %0d", bclk_cycle, cclk_cycle);
    repeat (16) @(negedge bclk);
    brst_n = 1'b1;
    repeat (2) @(posedge bclk);
    bclk_check = 1'b1;
    $display("[%0d] brst_n released, bclk outputs checked from here", bclk_cycle);

    run_traffic();

    // Run out the checked window
    while (bclk_checked < CHECK_CYCLES)
      @(negedge bclk);
    repeat (20) @(negedge bclk);
    report();
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    fail("watchdog: the run did not end in 20 us");
    report();
    $finish;
  end

endmodule
