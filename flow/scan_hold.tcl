# Hold repair in scan mode

# Scan mode puts the bclk and cclk trees on one clock, so the crossings between them get a hold check that
# functional mode does not have. The functional stage before this one has repaired everything else.
source $::env(FLOW_DIR)/open_corners.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Repair slew and load on the nets that functional mode holds constant, scan_en above all, whose slew the timer
# only sees here; then repair hold at both corners, and legalize
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)

# Repair setup on the paths that only this mode times, scan_en to the flops and clock gates above all: placement
# buffered its net for fanout alone, and the chain left the top's flops 295 ps short of their 10 ns (run top-r16).
# Every other path meets the scan cycle by far, so few cells change. The repair runs verbose, so that its log
# counts every hold buffer that it adds.
repair_timing -setup -setup_margin $::env(SCAN_SETUP_MARGIN) -few_cells -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Scan-mode hold is repaired only here, on placement parasitics, so this pass keeps a margin of its own for what
# routing takes: the partition's cclk to bclk synchronizer paths came out of routing 4.7 ps under the 5 ps that
# they were repaired to (run release-1.0)
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# Timing in scan mode
set reports $::env(STAGE_OUTPUT)
report_worst_slack -max -digits 1 > $reports.wns.rpt
report_worst_slack -min -digits 1 > $reports.whs.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
