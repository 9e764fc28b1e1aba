# Channel partition, scan mode

set scan_period 10000

# Clocks
# The top muxes bclk and every channel clock with scan_clk, so in scan mode both clock pins carry scan_clk
create_clock -name scan_clk -period $scan_period [get_ports {bclk cclk}]
# Both pins take scan_clk at one arrival here. The top feeds each channel clock mux's scan input from the leaf of
# this partition's bclk pin through a delay chain, so at the top the cclk pin sees scan_clk later, by about as much
# as this partition's bclk tree is longer than its cclk tree. There cclk to bclk paths gain that much hold slack and
# bclk to cclk paths lose it, and flat timing over the hierarchy judges both (Clocks in the specification).
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# Scan mode: the reset synchronizers are bypassed; scan_en stays free
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The return FIFO macros have a typical view only, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
# Late side of the same typical-only derate
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
# Setup and hold checks are check arcs, which -cell_delay leaves alone: the 50 ps become 55 ps
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
# Late side of the same check derate
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Every data port on scan_clk
set outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {scan_in[*] brst_n
    req_valid req_addr[*] req_tag[*] ret_ready cfg_enable cfg_bank_map[*]
    cmd_ready rd_valid rd_data[*]}]
set timed_outputs [all_outputs]
set_input_delay {*}$outside -max [expr {0.50 * $scan_period}] $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs

# scan_en crosses the top from its east edge to every partition: the tester takes 50% of the cycle and the top's
# buffer tree 25%, which leaves this partition the last 25% to its flops and clock gates
set_input_delay {*}$outside -max [expr {0.75 * $scan_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max [expr {0.50 * $scan_period}] $timed_outputs
set_output_delay {*}$outside -min 0 $timed_outputs

# Channel reset
# crst_n is asynchronous and reaches only reset synchronizers: bound its wire to one bclk cycle, no hold
set_max_delay -ignore_clock_latency 833.3 -from [get_ports crst_n]
# Hold of the asynchronous channel reset is covered by its synchronizers
set_false_path -hold -from [get_ports crst_n]
