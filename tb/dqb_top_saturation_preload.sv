// Counter preload on the RTL
`timescale 1ns/1ps

module dqb_top_saturation_preload;

  // Forced values. A force may not take an automatic variable, so they are static.
  logic [31:0] grants_value = '0;
  logic [15:0] drops_value  = '0;

  initial
    $display("dqb_top_saturation_tb: the preload forces the RTL registers");

  // Hold GRANTS_IGNORED's register at value for one bclk cycle
  task automatic grants_ignored(logic [31:0] value);
    grants_value = value;
    @(negedge dqb_top_saturation_tb.bclk);
    force dqb_top_saturation_tb.dut.u_credit.sts_grants_ignored = grants_value;
    @(negedge dqb_top_saturation_tb.bclk);
    release dqb_top_saturation_tb.dut.u_credit.sts_grants_ignored;
  endtask

  // Hold DROPS<channel>'s register at value for one bclk cycle
  task automatic drops(int channel, logic [15:0] value);
    drops_value = value;
    @(negedge dqb_top_saturation_tb.bclk);
    case (channel)
      0: force dqb_top_saturation_tb.dut.u_chan0.u_ret_out.drop_count = drops_value;
      1: force dqb_top_saturation_tb.dut.u_chan1.u_ret_out.drop_count = drops_value;
      2: force dqb_top_saturation_tb.dut.u_chan2.u_ret_out.drop_count = drops_value;
      3: force dqb_top_saturation_tb.dut.u_chan3.u_ret_out.drop_count = drops_value;
      4: force dqb_top_saturation_tb.dut.u_chan4.u_ret_out.drop_count = drops_value;
      5: force dqb_top_saturation_tb.dut.u_chan5.u_ret_out.drop_count = drops_value;
      6: force dqb_top_saturation_tb.dut.u_chan6.u_ret_out.drop_count = drops_value;
      7: force dqb_top_saturation_tb.dut.u_chan7.u_ret_out.drop_count = drops_value;
    endcase
    @(negedge dqb_top_saturation_tb.bclk);
    case (channel)
      0: release dqb_top_saturation_tb.dut.u_chan0.u_ret_out.drop_count;
      1: release dqb_top_saturation_tb.dut.u_chan1.u_ret_out.drop_count;
      2: release dqb_top_saturation_tb.dut.u_chan2.u_ret_out.drop_count;
      3: release dqb_top_saturation_tb.dut.u_chan3.u_ret_out.drop_count;
      4: release dqb_top_saturation_tb.dut.u_chan4.u_ret_out.drop_count;
      5: release dqb_top_saturation_tb.dut.u_chan5.u_ret_out.drop_count;
      6: release dqb_top_saturation_tb.dut.u_chan6.u_ret_out.drop_count;
      7: release dqb_top_saturation_tb.dut.u_chan7.u_ret_out.drop_count;
    endcase
  endtask

  // Read GRANTS_IGNORED's register
  function automatic logic [31:0] grants_ignored_register();
    return dqb_top_saturation_tb.dut.u_credit.sts_grants_ignored;
  endfunction

  // Read the credit block's ready flag
  function automatic logic credit_ready();
    return dqb_top_saturation_tb.dut.u_credit.sts_ready;
  endfunction

endmodule
