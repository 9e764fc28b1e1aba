// Top-level status counter saturation
`timescale 1ns/1ps

module dqb_top_saturation_tb;

  localparam int  CHANNELS    = 8;
  localparam int  READY_POLLS = 60;
  localparam int  DROP_WAIT   = 200;
  localparam int  BRST_CYCLES = 8;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SETTLE      = 0.02;

  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] GRANTS_IGNORED = 12'h008;
  localparam logic [11:0] DROPS_BASE     = 12'h010;

  localparam logic [31:0] GRANTS_FULL = 32'hFFFF_FFFF;
  localparam logic [15:0] DROPS_FULL  = 16'hFFFF;

  // Clocks and resets
  real        bclk_period = 0.8333;
  logic       bclk        = 1'b0;
  logic       pclk        = 1'b0;
  logic [7:0] cclk        = '0;
  logic       brst_n      = 1'b0;
  logic       presetn     = 1'b0;
  logic [7:0] crst_n      = '0;

  // Ports. Every read of the run is dropped, so the channel ports hold ready at 1 and return nothing.
  logic         grant_valid  = 1'b0;
  logic [9:0]   grant_queue  = '0;
  logic [15:0]  grant_amount = '0;
  logic         out_valid;
  logic [511:0] out_data;
  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [11:0]  apb_paddr    = '0;
  logic [31:0]  apb_pwdata   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [151:0] scan_out;
  logic [7:0]   cmd_valid;
  logic [33:0]  cmd_data [CHANNELS];

  dqb_top dut (
    .bclk(bclk), .brst_n(brst_n),
    .cclk0(cclk[0]), .cclk1(cclk[1]), .cclk2(cclk[2]), .cclk3(cclk[3]),
    .cclk4(cclk[4]), .cclk5(cclk[5]), .cclk6(cclk[6]), .cclk7(cclk[7]),
    .crst0_n(crst_n[0]), .crst1_n(crst_n[1]), .crst2_n(crst_n[2]), .crst3_n(crst_n[3]),
    .crst4_n(crst_n[4]), .crst5_n(crst_n[5]), .crst6_n(crst_n[6]), .crst7_n(crst_n[7]),
    .pclk(pclk), .presetn(presetn),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0),
    .scan_in('0), .scan_out(scan_out),
    .grant_valid(grant_valid), .grant_queue(grant_queue), .grant_amount(grant_amount),
    .out_valid(out_valid), .out_ready(1'b1), .out_data(out_data),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .ch0_cmd_valid(cmd_valid[0]), .ch0_cmd_ready(1'b1), .ch0_cmd_data(cmd_data[0]),
    .ch0_rd_valid(1'b0), .ch0_rd_data('0),
    .ch1_cmd_valid(cmd_valid[1]), .ch1_cmd_ready(1'b1), .ch1_cmd_data(cmd_data[1]),
    .ch1_rd_valid(1'b0), .ch1_rd_data('0),
    .ch2_cmd_valid(cmd_valid[2]), .ch2_cmd_ready(1'b1), .ch2_cmd_data(cmd_data[2]),
    .ch2_rd_valid(1'b0), .ch2_rd_data('0),
    .ch3_cmd_valid(cmd_valid[3]), .ch3_cmd_ready(1'b1), .ch3_cmd_data(cmd_data[3]),
    .ch3_rd_valid(1'b0), .ch3_rd_data('0),
    .ch4_cmd_valid(cmd_valid[4]), .ch4_cmd_ready(1'b1), .ch4_cmd_data(cmd_data[4]),
    .ch4_rd_valid(1'b0), .ch4_rd_data('0),
    .ch5_cmd_valid(cmd_valid[5]), .ch5_cmd_ready(1'b1), .ch5_cmd_data(cmd_data[5]),
    .ch5_rd_valid(1'b0), .ch5_rd_data('0),
    .ch6_cmd_valid(cmd_valid[6]), .ch6_cmd_ready(1'b1), .ch6_cmd_data(cmd_data[6]),
    .ch6_rd_valid(1'b0), .ch6_rd_data('0),
    .ch7_cmd_valid(cmd_valid[7]), .ch7_cmd_ready(1'b1), .ch7_cmd_data(cmd_data[7]),
    .ch7_rd_valid(1'b0), .ch7_rd_data('0)
  );

  // Counter preload, for the RTL or for the netlists
  dqb_top_saturation_preload preload ();

  // Run state
  int          errors     = 0;
  longint      bclk_cycle = 0;
  bit          port_check = 1'b0;
  logic [15:0] drops_expected [CHANNELS];
  int          queue_step     [CHANNELS];

  task automatic fail(string message);
    errors++;
    $display("COUNTER SATURATION FAIL %s (%0.3f ns, bclk cycle %0d)", message, $realtime, bclk_cycle);
  endtask

  task automatic note(string message);
    $display("dqb_top_saturation_tb: [%0d] %s", bclk_cycle, message);
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", bclk_period));
    forever #(bclk_period / 2.0) bclk = ~bclk;
  end

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : channel
    initial begin
      #(0.11 * (n + 1));
      forever #((0.8303 + 0.001 * n) / 2.0) cclk[n] = ~cclk[n];
    end

    // Check that no command leaves, since every read of the run is dropped
    always @(posedge cclk[n])
      if (port_check && cmd_valid[n] !== 1'b0)
        fail($sformatf("ch%0d_cmd_valid is %b with every read dropped", n, cmd_valid[n]));
  end

  always @(posedge bclk) begin
    bclk_cycle++;
    if (port_check && out_valid !== 1'b0)
      fail($sformatf("out_valid is %b with every read dropped", out_valid));
  end

  // APB access, completed on the first rising edge of its access phase with apb_pready at 1
  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 8; waits++) begin
      #(SETTLE);
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB access to %h ends with apb_pready %b and apb_pslverr %b", address, apb_pready, apb_pslverr));
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    apb_access(1'b1, address, wdata, rdata);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    apb_access(1'b0, address, 32'd0, rdata);
  endtask

  // Wait out the status copy's age of 8 pclk cycles
  task automatic let_status_settle();
    repeat (10) @(posedge pclk);
  endtask

  task automatic set_ctrl(logic [7:0] chan_enable);
    apb_write(CTRL, {14'd0, 2'd0, chan_enable, 4'd0, 4'd1});
    let_status_settle();
  endtask

  task automatic send_grant(int queue, int amount);
    @(negedge bclk);
    grant_valid  = 1'b1;
    grant_queue  = 10'(queue);
    grant_amount = 16'(amount);
    @(negedge bclk);
    grant_valid  = 1'b0;
  endtask

  // Give a grant while the memories clear, and check that it falls inside the clear
  task automatic send_ignored_grant(int queue);
    @(negedge bclk);
    if (preload.credit_ready() !== 1'b0)
      fail($sformatf("a grant meant for the clear comes with sts_ready %b", preload.credit_ready()));
    grant_valid  = 1'b1;
    grant_queue  = 10'(queue);
    grant_amount = 16'd64;
    @(negedge bclk);
    grant_valid  = 1'b0;
  endtask

  task automatic expect_grants_ignored(logic [31:0] expected, string when);
    logic [31:0] count;
    apb_read(GRANTS_IGNORED, count);
    note($sformatf("GRANTS_IGNORED reads %h %s", count, when));
    if (count !== expected)
      fail($sformatf("GRANTS_IGNORED reads %h %s, expected %h", count, when, expected));
  endtask

  task automatic expect_drops(string when);
    logic [31:0] count;
    for (int n = 0; n < CHANNELS; n++) begin
      apb_read(DROPS_BASE + 12'(4 * n), count);
      if (count !== {16'd0, drops_expected[n]})
        fail($sformatf("DROPS%0d reads %h %s, expected %h", n, count, when, {16'd0, drops_expected[n]}));
    end
  endtask

  task automatic expect_status(logic [31:0] expected, string when);
    logic [31:0] status;
    apb_read(STATUS, status);
    if (status !== expected)
      fail($sformatf("STATUS reads %h %s, expected %h", status, when, expected));
  endtask

  // Preload a counting register, because no short run reaches all ones
  // through the ports. The register holds the preloaded value until it next
  // counts.
  task automatic preload_grants_ignored(logic [31:0] value);
    preload.grants_ignored(value);
    @(negedge bclk);
    if (preload.grants_ignored_register() !== value)
      fail($sformatf("the preload of GRANTS_IGNORED did not hold: %h", preload.grants_ignored_register()));
    note($sformatf("GRANTS_IGNORED count preloaded to %h", value));
  endtask

  // Wait for STATUS.ready after a block reset
  task automatic wait_ready(output bit ready);
    logic [31:0] status;
    ready = 1'b0;
    for (int poll = 0; poll < READY_POLLS && !ready; poll++) begin
      apb_read(STATUS, status);
      ready = status[0] === 1'b1;
    end
    if (!ready)
      fail("STATUS.ready not seen after brst_n");
    else
      note("STATUS.ready");
  endtask

  // Pulse brst_n between bclk edges. The block clears every queue's head, so queue numbering starts over.
  task automatic pulse_brst();
    @(negedge bclk);
    #(0.13);
    brst_n = 1'b0;
    note("brst_n asserted");
    repeat (BRST_CYCLES) @(posedge bclk);
    @(negedge bclk);
    #(0.13);
    brst_n = 1'b1;
    note("brst_n released");
    for (int n = 0; n < CHANNELS; n++)
      queue_step[n] = 0;
  endtask

  // Count grants in one clear. The first group is read while the memories
  // still clear, once the status copy is newer than its last grant, and the
  // second group follows that read and is seen once the block is ready.
  task automatic grants_in_clear(string phase, bit preload_first, logic [31:0] start, int first, logic [31:0] middle,
                                 int second, logic [31:0] final_count, output bit ready);
    // Preload once the reset tree has released the credit block, well inside the 256-cycle clear
    repeat (16) @(posedge bclk);
    if (preload_first)
      preload_grants_ignored(start);

    // Count the first group while clearing
    for (int step = 0; step < first; step++)
      send_ignored_grant(step);
    note($sformatf("%s: %0d grants given while the memories clear", phase, first));
    let_status_settle();
    expect_grants_ignored(middle, $sformatf("in the %s after %0d grants", phase, first));

    // Count the second group and read it once ready
    for (int step = 0; step < second; step++)
      send_ignored_grant(step);
    note($sformatf("%s: %0d more grants given while the memories clear", phase, second));
    wait_ready(ready);
    if (!ready)
      return;
    let_status_settle();
    expect_grants_ignored(final_count, $sformatf("after the %s and %0d more grants", phase, second));
  endtask

  // Drop reads of one channel. A queue's first read goes to channel q[2:0],
  // so at a bundle size of 1 each grant of 64 bytes to a fresh queue of that
  // channel gives one read of it.
  task automatic drop_reads(int channel, int count);
    for (int step = 0; step < count; step++) begin
      send_grant(channel + CHANNELS * queue_step[channel], 64);
      queue_step[channel]++;
    end
  endtask

  task automatic settle_drops();
    repeat (DROP_WAIT) @(posedge bclk);
    let_status_settle();
  endtask

  // GRANTS_IGNORED up to all ones in the first clear
  task automatic run_grants_reach(output bit ready);
    grants_in_clear("first clear", 1'b1, GRANTS_FULL - 32'd3, 2, GRANTS_FULL - 32'd1, 4, GRANTS_FULL, ready);
    if (!ready)
      return;
    port_check = 1'b1;

    // Grants out of reset must not count. An amount of 0 starts no read.
    for (int step = 0; step < 3; step++)
      send_grant(step, 0);
    let_status_settle();
    expect_grants_ignored(GRANTS_FULL, "after grants out of reset");
  endtask

  // DROPS<N> up to all ones on every channel, one channel at a time
  task automatic run_drops_reach();
    logic [31:0] count;
    for (int n = 0; n < CHANNELS; n++) begin
      drops_expected[n] = 16'd0;
      queue_step[n]     = 0;
    end
    set_ctrl(8'hFF);
    expect_drops("before any preload");

    for (int n = 0; n < CHANNELS; n++) begin
      // Preload channel n and see it at the port
      preload.drops(n, DROPS_FULL - 16'd3);
      let_status_settle();
      apb_read(DROPS_BASE + 12'(4 * n), count);
      note($sformatf("DROPS%0d count preloaded to %h, reads %h", n, DROPS_FULL - 16'd3, count));
      if (count !== {16'd0, DROPS_FULL - 16'd3})
        fail($sformatf("DROPS%0d reads %h after its preload, expected %h", n, count, {16'd0, DROPS_FULL - 16'd3}));

      // Count exactly below all ones
      set_ctrl(~(8'd1 << n));
      drop_reads(n, 2);
      settle_drops();
      drops_expected[n] = DROPS_FULL - 16'd1;
      expect_drops($sformatf("after 2 drops on channel %0d", n));
      note($sformatf("DROPS%0d counts 2 drops below all ones", n));

      // Pass all ones by three
      drop_reads(n, 4);
      settle_drops();
      drops_expected[n] = DROPS_FULL;
      expect_drops($sformatf("after 6 drops on channel %0d", n));
      note($sformatf("DROPS%0d holds at all ones after 6 drops", n));

      // Hold through more drops
      drop_reads(n, 3);
      settle_drops();
      expect_drops($sformatf("after 9 drops on channel %0d", n));
      note($sformatf("DROPS%0d holds at all ones after 9 drops", n));
      set_ctrl(8'hFF);
    end

    // Check the block idle, with nothing saturated and every channel up
    expect_status(32'h0000_0001, "with every DROPS counter at all ones");
    expect_grants_ignored(GRANTS_FULL, "after the reads of every channel");
  endtask

  // Block reset in mid-run with every counter at all ones. Reads of every
  // channel are still on their way to being dropped when brst_n falls.
  task automatic run_reset_clears(output bit ready);
    set_ctrl(8'h00);
    for (int step = 0; step < 16; step++)
      send_grant(step, 64);
    repeat (6) @(posedge bclk);
    pulse_brst();
    port_check = 1'b0;

    // No grants in this clear, so both counters must read 0
    repeat (16) @(posedge bclk);
    if (preload.grants_ignored_register() !== 32'd0)
      fail($sformatf("GRANTS_IGNORED register is %h after brst_n", preload.grants_ignored_register()));
    wait_ready(ready);
    if (!ready)
      return;
    port_check = 1'b1;
    let_status_settle();
    expect_status(32'h0000_0001, "after the block reset");
    expect_grants_ignored(32'd0, "after the block reset");
    for (int n = 0; n < CHANNELS; n++)
      drops_expected[n] = 16'd0;
    expect_drops("after the block reset");
    note("GRANTS_IGNORED and DROPS0 to DROPS7 read 0 after brst_n");

    // Count drops again from 0, on every channel at once
    set_ctrl(8'h00);
    for (int n = 0; n < CHANNELS; n++)
      drop_reads(n, 1);
    settle_drops();
    for (int n = 0; n < CHANNELS; n++)
      drops_expected[n] = 16'd1;
    expect_drops("after one drop on every channel since brst_n");
    for (int n = 0; n < CHANNELS; n++)
      drop_reads(n, 2);
    settle_drops();
    for (int n = 0; n < CHANNELS; n++)
      drops_expected[n] = 16'd3;
    expect_drops("after three drops on every channel since brst_n");
    note("DROPS0 to DROPS7 count from 0 again");
    set_ctrl(8'hFF);
  endtask

  // GRANTS_IGNORED held at all ones through a read and more grants
  task automatic run_grants_hold(output bit ready);
    pulse_brst();
    port_check = 1'b0;
    grants_in_clear("holding clear", 1'b1, GRANTS_FULL - 32'd1, 4, GRANTS_FULL, 5, GRANTS_FULL, ready);
    if (!ready)
      return;
    port_check = 1'b1;
    for (int n = 0; n < CHANNELS; n++)
      drops_expected[n] = 16'd0;
    expect_drops("after the holding clear");
  endtask

  // GRANTS_IGNORED counts from 0 after a block reset that finds it at all ones
  task automatic run_grants_restart(output bit ready);
    pulse_brst();
    port_check = 1'b0;
    grants_in_clear("restarting clear", 1'b0, 32'd0, 2, 32'd2, 1, 32'd3, ready);
    if (!ready)
      return;
    port_check = 1'b1;
    expect_status(32'h0000_0001, "at the end");
  endtask

  // Program
  initial begin
    bit ready;
    $display("dqb_top_saturation_tb: bclk %0.4f ns, pclk %0.1f ns", bclk_period, PCLK_PERIOD);

    // Release the channel resets, then presetn, then brst_n
    repeat (8) @(posedge bclk);
    crst_n = 8'hFF;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    #3.3;
    brst_n = 1'b1;
    note("brst_n released");

    run_grants_reach(ready);
    if (ready) begin
      run_drops_reach();
      run_reset_clears(ready);
    end
    if (ready)
      run_grants_hold(ready);
    if (ready)
      run_grants_restart(ready);

    if (errors == 0) begin
      $display("dqb_top_saturation_tb: GRANTS_IGNORED and DROPS0 to DROPS7 hold at all ones and clear on brst_n");
      $display("COUNTER SATURATION PASS");
    end else begin
      $error("dqb_top_saturation_tb: %0d checks failed", errors);
      $display("COUNTER SATURATION FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    fail("watchdog: the run did not end in 100 us");
    $error("dqb_top_saturation_tb: %0d checks failed", errors);
    $display("COUNTER SATURATION FAIL");
    $finish;
  end

endmodule
