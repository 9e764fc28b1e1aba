# Top level, functional mode

set bclk_period 833.3
set cclk_period 833.3
set pclk_period 10000
set channels {0 1 2 3 4 5 6 7}

# Clocks
create_clock -name bclk -period $bclk_period [get_ports bclk]
foreach channel $channels {
    create_clock -name cclk$channel -period $cclk_period [get_ports cclk$channel]
}
create_clock -name pclk -period $pclk_period [get_ports pclk]
# The scan clock port stays a clock here; with scan_mode at 0 no clock mux selects it
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls off
# Functional mode: the clock muxes select the functional clocks and every scan flop takes D
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: no shift, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# Channel ports on their own cclk
foreach channel $channels {
    set outside [at_mean_arrival cclk$channel]
    set channel_inputs [get_ports "ch${channel}_cmd_ready ch${channel}_rd_valid ch${channel}_rd_data\[*\]"]
    set channel_outputs [get_ports "ch${channel}_cmd_valid ch${channel}_cmd_data\[*\]"]
    set_input_delay {*}$outside -max [expr {0.50 * $cclk_period}] $channel_inputs
    set_input_delay {*}$outside -min 0 $channel_inputs
    set_output_delay {*}$outside -max [expr {0.45 * $cclk_period}] $channel_outputs
    set_output_delay {*}$outside -min 0 $channel_outputs
}

# Cell-packer output on bclk
set outside [at_mean_arrival bclk]
set_input_delay {*}$outside -max [expr {0.45 * $bclk_period}] [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max [expr {0.45 * $bclk_period}] [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# Credit grants on bclk
set grant_inputs [get_ports {grant_valid grant_queue[*] grant_amount[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $bclk_period}] $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs

# Every partition holds its scan outputs at 0 by its own scan_mode gate in this mode, which its timing view, written
# with scan_mode free, does not show
set_case_analysis 0 [get_pins {u_chan*/scan_out[*]}]

# Scan data ports on bclk, idle in this mode
set_input_delay {*}$outside -max [expr {0.50 * $bclk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
# Functional mode: the tester holds the scan inputs at 0, and with scan_en at 0 no flop takes them. The scan pins
# stand on the east edge, up to a die width from their chains' first flops, so their wires are timed in scan mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $bclk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# APB on pclk
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max [expr {0.50 * $pclk_period}] $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max [expr {0.50 * $pclk_period}] $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Asynchronous resets
# brst_n is asynchronous and reaches only its reset synchronizers on bclk and pclk: bound its wire to one bclk cycle, no hold
set_max_delay -ignore_clock_latency $bclk_period -from [get_ports brst_n]
# Hold of the asynchronous block reset is covered by its synchronizers
set_false_path -hold -from [get_ports brst_n]
# presetn is asynchronous and reaches only the pclk reset synchronizer: bound its wire to one bclk cycle, no hold
set_max_delay -ignore_clock_latency $bclk_period -from [get_ports presetn]
# Hold of the asynchronous APB reset is covered by its synchronizer
set_false_path -hold -from [get_ports presetn]
foreach channel $channels {
    # Channel resets go straight to their partition's reset synchronizers: bound the wire to one cycle, no hold
    set_max_delay -ignore_clock_latency $cclk_period -from [get_ports crst${channel}_n]
    # Hold of an asynchronous channel reset is covered by the partition's synchronizers
    set_false_path -hold -from [get_ports crst${channel}_n]
    # Give the reset an arrival on its channel clock, so that the partition's timing view sees a clocked path into
    # its synchronizer check; the bound above decides the path
    set_input_delay -clock cclk$channel 0 [get_ports crst${channel}_n]
}

# Crossings between bclk and pclk
# The configuration and status words cross by request and acknowledge through synchronizers, and each word
# is held stable under its synchronized qualifier: bound the wire to one bclk cycle, no hold
set_max_delay -ignore_clock_latency $bclk_period -from [get_clocks pclk] -to [get_clocks bclk]
# Status words to pclk are held under the synchronized acknowledge: bound the wire only
set_max_delay -ignore_clock_latency $bclk_period -from [get_clocks bclk] -to [get_clocks pclk]
# Hold between the asynchronous pclk and bclk is covered by the synchronizers
set_false_path -hold -from [get_clocks pclk] -to [get_clocks bclk]
# Hold between the asynchronous bclk and pclk is covered by the synchronizers
set_false_path -hold -from [get_clocks bclk] -to [get_clocks pclk]
