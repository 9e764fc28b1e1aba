// Top-level status counter wrap
`timescale 1ns/1ps

module dqb_top_wrap_tb;

  localparam int  CHANNELS    = 8;
  localparam int  WRAP_STEPS  = 3;
  localparam int  READY_POLLS = 60;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SETTLE      = 0.02;

  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] GRANTS_IGNORED = 12'h008;
  localparam logic [11:0] DROPS_BASE     = 12'h010;

  localparam logic [31:0] GRANTS_PRELOAD  = 32'hFFFF_FFFE;
  localparam logic [31:0] GRANTS_EXPECTED = 32'h0000_0001;
  localparam logic [15:0] DROPS_PRELOAD   = 16'hFFFE;
  localparam logic [15:0] DROPS_EXPECTED  = 16'h0001;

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

  // Run state
  int          errors     = 0;
  longint      bclk_cycle = 0;
  bit          port_check = 1'b0;
  logic [15:0] drops_expected [CHANNELS];

  task automatic fail(string message);
    errors++;
    $display("COUNTER WRAP FAIL %s (%0.3f ns, bclk cycle %0d)", message, $realtime, bclk_cycle);
  endtask

  task automatic note(string message);
    $display("dqb_top_wrap_tb: [%0d] %s", bclk_cycle, message);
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

  // Preload a counting register by a hierarchical force and release, because
  // no short run reaches the wrap through the ports. The register holds the
  // forced value after the release until it next counts.
  task automatic preload_grants_ignored();
    @(negedge bclk);
    force dut.u_credit.sts_grants_ignored = GRANTS_PRELOAD;
    @(negedge bclk);
    release dut.u_credit.sts_grants_ignored;
  endtask

  task automatic preload_drops(int channel);
    @(negedge bclk);
    case (channel)
      0: force dut.u_chan0.u_ret_out.drop_count = DROPS_PRELOAD;
      1: force dut.u_chan1.u_ret_out.drop_count = DROPS_PRELOAD;
      2: force dut.u_chan2.u_ret_out.drop_count = DROPS_PRELOAD;
      3: force dut.u_chan3.u_ret_out.drop_count = DROPS_PRELOAD;
      4: force dut.u_chan4.u_ret_out.drop_count = DROPS_PRELOAD;
      5: force dut.u_chan5.u_ret_out.drop_count = DROPS_PRELOAD;
      6: force dut.u_chan6.u_ret_out.drop_count = DROPS_PRELOAD;
      7: force dut.u_chan7.u_ret_out.drop_count = DROPS_PRELOAD;
    endcase
    @(negedge bclk);
    case (channel)
      0: release dut.u_chan0.u_ret_out.drop_count;
      1: release dut.u_chan1.u_ret_out.drop_count;
      2: release dut.u_chan2.u_ret_out.drop_count;
      3: release dut.u_chan3.u_ret_out.drop_count;
      4: release dut.u_chan4.u_ret_out.drop_count;
      5: release dut.u_chan5.u_ret_out.drop_count;
      6: release dut.u_chan6.u_ret_out.drop_count;
      7: release dut.u_chan7.u_ret_out.drop_count;
    endcase
  endtask

  // GRANTS_IGNORED past its wrap, with grants while the memories clear
  task automatic run_grants_ignored();
    logic [31:0] status;
    bit          ready;

    // Preload once the reset tree has released the credit block, well inside the 256-cycle clear
    repeat (16) @(posedge bclk);
    preload_grants_ignored();
    @(negedge bclk);
    if (dut.u_credit.sts_grants_ignored !== GRANTS_PRELOAD)
      fail($sformatf("the preload of GRANTS_IGNORED did not hold: %h", dut.u_credit.sts_grants_ignored));
    note($sformatf("GRANTS_IGNORED count preloaded to %h", GRANTS_PRELOAD));

    for (int step = 0; step < WRAP_STEPS; step++)
      send_grant(step, 64);
    apb_read(STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS reads %h after the grants, so they were not given in reset", status));
    note($sformatf("%0d grants given in reset, STATUS.ready %b", WRAP_STEPS, status[0]));

    // Wait for the end of the clear
    ready = 1'b0;
    for (int poll = 0; poll < READY_POLLS && !ready; poll++) begin
      apb_read(STATUS, status);
      ready = status[0] === 1'b1;
    end
    if (!ready) begin
      fail("STATUS.ready not seen after brst_n");
      return;
    end
    port_check = 1'b1;
    note("STATUS.ready");
    let_status_settle();
    expect_grants_ignored(GRANTS_EXPECTED, "out of reset");

    // Grants out of reset must not count. An amount of 0 starts no read.
    for (int step = 0; step < WRAP_STEPS; step++)
      send_grant(step, 0);
    let_status_settle();
    expect_grants_ignored(GRANTS_EXPECTED, "after grants out of reset");
  endtask

  // DROPS<N> past its wrap on every channel. A queue's first read goes to
  // channel q[2:0], so at a bundle size of 1 each grant of 64 bytes to such a
  // queue gives one read of that channel.
  task automatic run_drops();
    logic [31:0] count;
    for (int n = 0; n < CHANNELS; n++)
      drops_expected[n] = 16'd0;
    set_ctrl(8'hFF);
    expect_drops("before any preload");

    for (int n = 0; n < CHANNELS; n++) begin
      // Preload channel n and see it at the port
      preload_drops(n);
      let_status_settle();
      apb_read(DROPS_BASE + 12'(4 * n), count);
      note($sformatf("DROPS%0d count preloaded to %h, reads %h", n, DROPS_PRELOAD, count));
      if (count !== {16'd0, DROPS_PRELOAD})
        fail($sformatf("DROPS%0d reads %h after its preload, expected %h", n, count, {16'd0, DROPS_PRELOAD}));

      // Disable the channel and drop three reads of it
      set_ctrl(~(8'd1 << n));
      for (int step = 0; step < WRAP_STEPS; step++)
        send_grant(n + CHANNELS * (WRAP_STEPS * n + step), 64);
      repeat (200) @(posedge bclk);
      let_status_settle();

      // Check channel n past its wrap and the others unchanged
      drops_expected[n] = DROPS_EXPECTED;
      expect_drops($sformatf("after %0d drops on channel %0d", WRAP_STEPS, n));
      apb_read(DROPS_BASE + 12'(4 * n), count);
      note($sformatf("DROPS%0d reads %h after %0d drops", n, count, WRAP_STEPS));
      set_ctrl(8'hFF);
    end

    // Check the block idle, with nothing saturated and every channel up
    apb_read(STATUS, count);
    if (count !== 32'h0000_0001)
      fail($sformatf("STATUS reads %h at the end, expected 00000001", count));
    expect_grants_ignored(GRANTS_EXPECTED, "after the reads of every channel");
  endtask

  // Program
  initial begin
    $display("dqb_top_wrap_tb: bclk %0.4f ns, pclk %0.1f ns", bclk_period, PCLK_PERIOD);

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

    run_grants_ignored();
    if (port_check)
      run_drops();

    if (errors == 0) begin
      $display("dqb_top_wrap_tb: GRANTS_IGNORED and DROPS0 to DROPS7 wrap as specified");
      $display("COUNTER WRAP PASS");
    end else begin
      $error("dqb_top_wrap_tb: %0d checks failed", errors);
      $display("COUNTER WRAP FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #30000;
    fail("watchdog: the run did not end in 30 us");
    $error("dqb_top_wrap_tb: %0d checks failed", errors);
    $display("COUNTER WRAP FAIL");
    $finish;
  end

endmodule
