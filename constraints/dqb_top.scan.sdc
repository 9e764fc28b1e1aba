# Top level, scan mode

set scan_period 10000
set channels {0 1 2 3 4 5 6 7}

# Clocks
# Every functional clock passes a mux that selects scan_clk in this mode
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
# The functional clock ports stay clocks here; with scan_mode at 1 no clock mux selects them
create_clock -name bclk -period 833.3 [get_ports bclk]
create_clock -name pclk -period 10000 [get_ports pclk]
foreach channel $channels {
    create_clock -name cclk$channel -period 833.3 [get_ports cclk$channel]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# Scan mode: the clock muxes select scan_clk and the reset synchronizers are bypassed; scan_en stays free
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register-file macros have typical views only, so they carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]
# Late side of the same typical-only derate
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]
# Setup and hold checks are check arcs, which -cell_delay leaves alone: the 50 ps become 55 ps
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]
# Late side of the same check derate
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Every data port on scan_clk
set outside [at_mean_arrival scan_clk]
set unclocked {bclk pclk scan_clk brst_n presetn}
foreach channel $channels {
    lappend unclocked cclk$channel crst${channel}_n
}
set timed_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $unclocked} {
        lappend timed_inputs $port
    }
}
set_input_delay {*}$outside -max [expr {0.50 * $scan_period}] $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max [expr {0.50 * $scan_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Asynchronous resets
# brst_n is asynchronous and reaches only its reset synchronizers on bclk and pclk: bound its wire to one bclk cycle, no hold
set_max_delay -ignore_clock_latency 833.3 -from [get_ports brst_n]
# Hold of the asynchronous block reset is covered by its synchronizers
set_false_path -hold -from [get_ports brst_n]
# presetn is asynchronous and reaches only the pclk reset synchronizer: bound its wire to one bclk cycle, no hold
set_max_delay -ignore_clock_latency 833.3 -from [get_ports presetn]
# Hold of the asynchronous APB reset is covered by its synchronizer
set_false_path -hold -from [get_ports presetn]
foreach channel $channels {
    # Channel resets go straight to their partition's reset synchronizers: bound the wire to one cycle, no hold
    set_max_delay -ignore_clock_latency 833.3 -from [get_ports crst${channel}_n]
    # Hold of an asynchronous channel reset is covered by the partition's synchronizers
    set_false_path -hold -from [get_ports crst${channel}_n]
}
