# Channel partition, functional mode

set bclk_period 833.3
set cclk_period 833.3

# Clocks
create_clock -name bclk -period $bclk_period [get_ports bclk]
create_clock -name cclk -period $cclk_period [get_ports cclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls off
# Functional mode: the reset synchronizers act and every scan flop takes D
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# Channel port on cclk
# The top sees this partition as one cell and times the channel ports from its cclk<N> port. The top's share of each
# port lies outside this pin: the channel clock's scan mux and wire, and each port's buffer and wire (Channel port
# budgets in the specification). A port's delays count from its registers' mean clock arrival. The inputs' hold
# limit lies 15 ps before the clock at the pin, which is that arrival less the cclk tree's mean insertion: 40 ps at
# the fast corner, where hold binds (run chan-r16). At the slow corner the tree takes 90 ps, but the same hold cells
# take about twice as long too. So this partition alone repairs hold on its channel inputs. The outputs' setup counts from the mean arrival too, which is
# later than the budget needs by that insertion.
set top_clock_slow_max 40
set top_clock_fast_max 20
set top_data_max 40
set top_data_min 5
set cclk_tree_mean 40
set outside [at_mean_arrival cclk]
set channel_inputs [get_ports {cmd_ready rd_valid rd_data[*]}]
set channel_outputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $cclk_period + $top_data_max}] $channel_inputs
set_input_delay {*}$outside -min [expr {$top_data_min - $top_clock_fast_max - $cclk_tree_mean}] $channel_inputs
set_output_delay {*}$outside -max [expr {0.45 * $cclk_period + $top_data_max + $top_clock_slow_max}] $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Links to the top on bclk
# The top's register slices stand in the strip beside the north edge, so the wire outside is short: each side
# of a link gets 40% of the cycle for clock-to-output and wire, which leaves the partition 60% for its own logic.
set outside [at_mean_arrival bclk]
set link_inputs [get_ports {req_valid req_addr[*] req_tag[*] ret_ready cfg_enable cfg_bank_map[*] brst_n}]
set link_outputs [get_ports {req_ready ret_valid ret_data[*] ret_tag[*] ret_beat[*] ret_drop sts_down sts_drop_count[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $bclk_period}] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max [expr {0.40 * $bclk_period}] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Scan data ports, idle in this mode
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $bclk_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $bclk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Channel reset
# crst_n is asynchronous and reaches only reset synchronizers: bound its wire to one cycle, no hold
set_max_delay -ignore_clock_latency $cclk_period -from [get_ports crst_n]
# Hold of the asynchronous channel reset is covered by its synchronizers
set_false_path -hold -from [get_ports crst_n]

# Crossings between bclk and cclk
# Every bclk to cclk path ends on a synchronizer or a FIFO word held under a synchronized pointer: bound the wire only
set_max_delay -ignore_clock_latency $bclk_period -from [get_clocks bclk] -to [get_clocks cclk]
# Every cclk to bclk path ends on a synchronizer or a FIFO word held under a synchronized pointer: bound the wire only
set_max_delay -ignore_clock_latency $cclk_period -from [get_clocks cclk] -to [get_clocks bclk]
# Hold between the asynchronous bclk and cclk is meaningless; the synchronizers cover it
set_false_path -hold -from [get_clocks bclk] -to [get_clocks cclk]
# Hold between the asynchronous cclk and bclk is meaningless; the synchronizers cover it
set_false_path -hold -from [get_clocks cclk] -to [get_clocks bclk]
