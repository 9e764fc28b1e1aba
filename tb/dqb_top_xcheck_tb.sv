// Top-level reset X check
`timescale 1ns/1ps

module dqb_top_xcheck_tb;

  localparam int  CHANNELS       = 8;
  localparam int  CHECK_CYCLES   = 600;
  localparam int  PCLK_CYCLES    = 300;
  localparam int  RETURN_LATENCY = 12;
  localparam int  READY_POLLS    = 60;
  localparam real PCLK_PERIOD    = 10.0;
  localparam real SETTLE         = 0.02;

  localparam logic [11:0] STATUS = 12'h004;

  // Queues granted one bundle each. At the default bundle size their reads
  // reach every channel.
  localparam int FIRST_QUEUES [4] = '{0, 4, 9, 13};
  localparam int LATER_QUEUES [2] = '{22, 26};

  // Clocks and resets
  real        bclk_period = 0.8333;
  logic       bclk        = 1'b0;
  logic       pclk        = 1'b0;
  logic       scan_clk    = 1'b0;
  logic [7:0] cclk        = '0;
  logic       brst_n;
  logic       presetn;
  logic [7:0] crst_n;
  string      skip_reset  = "";

  // Ports. Data inputs are X while their valid or select is 0, as the
  // interface allows, so that a control output that depends on them shows.
  logic         grant_valid  = 1'b0;
  logic [9:0]   grant_queue  = 'x;
  logic [15:0]  grant_amount = 'x;
  logic         out_valid;
  logic         out_ready    = 1'b1;
  logic [511:0] out_data;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 'x;
  logic [11:0]  apb_paddr    = 'x;
  logic [31:0]  apb_pwdata   = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [151:0] scan_in      = '0;
  logic [151:0] scan_out;
  logic [7:0]   cmd_valid;
  logic [7:0]   cmd_ready    = '0;
  logic [33:0]  cmd_data [CHANNELS];
  logic [7:0]   rd_valid     = '0;
  logic [127:0] rd_data  [CHANNELS];

  dqb_top dut (
    .bclk(bclk), .brst_n(brst_n),
    .cclk0(cclk[0]), .cclk1(cclk[1]), .cclk2(cclk[2]), .cclk3(cclk[3]),
    .cclk4(cclk[4]), .cclk5(cclk[5]), .cclk6(cclk[6]), .cclk7(cclk[7]),
    .crst0_n(crst_n[0]), .crst1_n(crst_n[1]), .crst2_n(crst_n[2]), .crst3_n(crst_n[3]),
    .crst4_n(crst_n[4]), .crst5_n(crst_n[5]), .crst6_n(crst_n[6]), .crst7_n(crst_n[7]),
    .pclk(pclk), .presetn(presetn),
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
  int     errors       = 0;
  longint bclk_cycle   = 0;
  longint pclk_cycle   = 0;
  bit     bclk_check   = 1'b0;
  bit     pclk_check   = 1'b0;
  bit     cclk_check [CHANNELS];
  longint bclk_checked = 0;
  longint pclk_checked = 0;
  longint cclk_checked [CHANNELS];
  int     commands [CHANNELS];
  int     granules     = 0;
  int     accesses     = 0;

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
      $display("XCHECK FAIL %s is %s (%0.3f ns, bclk cycle %0d)", name, value, $realtime, bclk_cycle);
    end
    unknown_cycles[name]++;
  endtask

  task automatic report();
    longint fewest;
    fewest = cclk_checked[0];
    for (int n = 1; n < CHANNELS; n++)
      if (cclk_checked[n] < fewest)
        fewest = cclk_checked[n];
    $display("dqb_top_xcheck_tb: %0d bclk, %0d pclk and at least %0d cclk cycles a channel checked",
             bclk_checked, pclk_checked, fewest);
    $display("dqb_top_xcheck_tb: commands per channel %0d %0d %0d %0d %0d %0d %0d %0d, %0d granules, %0d APB accesses",
             commands[0], commands[1], commands[2], commands[3], commands[4], commands[5], commands[6],
             commands[7], granules, accesses);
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

  // Clocks, with scan_clk idle
  initial begin
    void'($value$plusargs("period_ns=%f", bclk_period));
    forever #(bclk_period / 2.0) bclk = ~bclk;
  end

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge bclk) bclk_cycle++;
  always @(posedge pclk) pclk_cycle++;

  // Check the bclk outputs once a cycle, on the values that the next rising edge takes
  always @(negedge bclk) begin
    #(SETTLE);
    if (bclk_check) begin
      bclk_checked++;
      check_known("out_valid", $isunknown(out_valid), $sformatf("%b", out_valid));
      if ($isunknown(scan_out))
        for (int chain = 0; chain < 152; chain++)
          check_known($sformatf("scan_out[%0d]", chain), $isunknown(scan_out[chain]), $sformatf("%b", scan_out[chain]));
    end
    if (out_valid === 1'b1 && out_ready) begin
      check_known("out_data under out_valid", $isunknown(out_data), $sformatf("%h", out_data));
      granules++;
    end
  end

  // Check the APB outputs once a pclk cycle
  always @(negedge pclk) begin
    #(SETTLE);
    if (pclk_check) begin
      pclk_checked++;
      check_known("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
      check_known("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
    end
  end

  // Channel controllers, each taking every command while out of reset and
  // returning four beats a command in order, with defined data
  for (genvar n = 0; n < CHANNELS; n++) begin : channel
    logic [33:0] queue_addr [$];
    longint      queue_due  [$];
    int          beat  = 0;
    longint      cycle = 0;

    // Run each controller on its own period near 833.3 ps
    initial begin
      cclk_check[n]   = 1'b0;
      cclk_checked[n] = 0;
      commands[n]     = 0;
      rd_data[n]      = 'x;
      #(0.11 * (n + 1));
      forever #((0.8303 + 0.001 * n) / 2.0) cclk[n] = ~cclk[n];
    end

    always @(posedge cclk[n]) cycle++;

    always @(negedge crst_n[n]) begin
      queue_addr.delete();
      queue_due.delete();
      beat         = 0;
      cmd_ready[n] = 1'b0;
      rd_valid[n]  = 1'b0;
      rd_data[n]   = 'x;
    end

    always @(negedge cclk[n]) begin
      if (crst_n[n] === 1'b1) begin
        cmd_ready[n] = 1'b1;
        if (queue_addr.size() > 0 && queue_due[0] <= cycle) begin
          rd_valid[n] = 1'b1;
          rd_data[n]  = {4{queue_addr[0][31:0] ^ 32'(beat)}};
          if (beat == 3) begin
            void'(queue_addr.pop_front());
            void'(queue_due.pop_front());
            beat = 0;
          end else begin
            beat++;
          end
        end else begin
          rd_valid[n] = 1'b0;
          rd_data[n]  = 'x;
        end
      end
      #(SETTLE);
      if (cclk_check[n]) begin
        cclk_checked[n]++;
        check_known($sformatf("ch%0d_cmd_valid", n), $isunknown(cmd_valid[n]), $sformatf("%b", cmd_valid[n]));
      end
      if (cmd_valid[n] === 1'b1 && cmd_ready[n]) begin
        check_known($sformatf("ch%0d_cmd_data under ch%0d_cmd_valid", n, n), $isunknown(cmd_data[n]),
                    $sformatf("%h", cmd_data[n]));
        queue_addr.push_back(cmd_data[n]);
        queue_due.push_back(cycle + RETURN_LATENCY);
        commands[n]++;
      end
    end
  end

  // APB read, completed on the first rising edge of its access phase with apb_pready at 1
  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 8; waits++) begin
      #(SETTLE);
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
    end
    check_known("apb_prdata in the access phase", $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
    data = apb_prdata;
    accesses++;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 'x;
    apb_paddr   = 'x;
  endtask

  // Poll STATUS.ready after a block reset
  task automatic wait_ready(string after);
    logic [31:0] status;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      apb_read(STATUS, status);
      if (status[0] === 1'b1) begin
        $display("[%0d] STATUS.ready after %s, %0d polls", bclk_cycle, after, poll + 1);
        return;
      end
    end
    fail($sformatf("STATUS.ready not seen after %s", after));
  endtask

  // Grant one bundle to each queue and wait for its granules
  task automatic grant_bundles(int queues [$]);
    int start;
    start = granules;
    foreach (queues[i]) begin
      @(negedge bclk);
      grant_valid  = 1'b1;
      grant_queue  = 10'(queues[i]);
      grant_amount = 16'd256;
    end
    @(negedge bclk);
    grant_valid  = 1'b0;
    grant_queue  = 'x;
    grant_amount = 'x;
    for (int cycle = 0; cycle < 3000 && granules - start < 4 * queues.size(); cycle++)
      @(negedge bclk);
    if (granules - start < 4 * queues.size())
      fail($sformatf("%0d of %0d granules delivered", granules - start, 4 * queues.size()));
    $display("[%0d] %0d grants, %0d granules so far", bclk_cycle, queues.size(), granules);
  endtask

  // Start checking a domain two of its edges after its reset is released
  task automatic release_crst(int n);
    @(negedge cclk[n]);
    #0.08;
    crst_n[n] = 1'b1;
    repeat (2) @(posedge cclk[n]);
    cclk_check[n] = 1'b1;
  endtask

  // Traffic and each reset alone. A failed step ends the traffic, and the checks run on.
  task automatic run_traffic();
    int queues [$];

    // Traffic after the first reset
    wait_ready("the first reset");
    if (errors > 0)
      return;
    queues = FIRST_QUEUES;
    grant_bundles(queues);

    // Each reset alone
    $display("[%0d] crst3_n alone", bclk_cycle);
    @(negedge cclk[3]);
    #0.08;
    if (applied("crst3_n"))
      crst_n[3] = 1'b0;
    #1.2;
    crst_n[3] = 1'b1;
    $display("[%0d] presetn alone", bclk_cycle);
    @(negedge pclk);
    if (applied("presetn"))
      presetn = 1'b0;
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    $display("[%0d] brst_n alone", bclk_cycle);
    #1.7;
    if (applied("brst_n"))
      brst_n = 1'b0;
    repeat (8) @(posedge bclk);
    #0.3;
    brst_n = 1'b1;

    // Let STATUS catch up with the reset before polling it
    repeat (10) @(posedge pclk);
    wait_ready("brst_n alone");
    if (errors > 0)
      return;
    queues = LATER_QUEUES;
    grant_bundles(queues);
  endtask

  // Program
  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "brst_n" && skip_reset != "presetn" &&
        !(skip_reset.len() == 7 && skip_reset.substr(0, 3) == "crst" && skip_reset.substr(5, 6) == "_n" &&
          skip_reset[4] >= "0" && skip_reset[4] <= "7"))
      fail($sformatf("no reset named %s", skip_reset));
    brst_n  = applied("brst_n") ? 1'b0 : 1'b1;
    presetn = applied("presetn") ? 1'b0 : 1'b1;
    for (int n = 0; n < CHANNELS; n++)
      crst_n[n] = applied($sformatf("crst%0d_n", n)) ? 1'b0 : 1'b1;
    $display("dqb_top_xcheck_tb: bclk %0.4f ns, pclk %0.1f ns%s", bclk_period, PCLK_PERIOD,
             skip_reset == "" ? "" : {", ", skip_reset, " never applied"});

    // Release the channel resets, then presetn, then brst_n
    repeat (8) @(posedge bclk);
    for (int n = 0; n < CHANNELS; n++)
      fork
        automatic int channel_number = n;
        release_crst(channel_number);
      join_none
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    pclk_check = 1'b1;
    $display("[%0d] crst<N>_n and presetn released, APB outputs checked from pclk cycle %0d", bclk_cycle, pclk_cycle);
    #3.3;
    brst_n = 1'b1;
    repeat (2) @(posedge bclk);
    bclk_check = 1'b1;
    $display("[%0d] brst_n released, bclk outputs checked from here", bclk_cycle);

    run_traffic();

    // Run out the checked window
    while (bclk_checked < CHECK_CYCLES || pclk_checked < PCLK_CYCLES)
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
