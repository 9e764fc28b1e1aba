# Routing stage

source $::env(FLOW_DIR)/open_corners.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Global route; a route that ends with overflow stops the stage
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set reports $::env(STAGE_OUTPUT)
global_route -congestion_report_file $reports.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes, then route the changes. Slew and load keep a margin, and the nets of ports
# under case analysis, such as scan_en, are repaired too, since sign-off judges their slew in every mode.
set margins [list -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN) -case_ports]
# Setup repair keeps every buffer: in this mode the hold buffers of scan shift paths look like spare delay, and
# taking them out left 13 shift paths missing hold by up to 104 ps in the partition (run chan-s9)
repair_design {*}$margins
if {[info exists ::env(OUTPUT_REPAIR_MARGIN)]} {
    source $::env(FLOW_DIR)/output_margin.tcl
    set_output_margin 1
}
# Setup repair runs verbose, since only then does its log count the hold buffers that its finishing rounds add.
# Without it the partition's log reported 214 of the 216 that this stage inserted (run release-2.1).
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ESTIMATE_HOLD_MARGIN)
detailed_placement
check_placement

# Add spare clusters for the cells that the clock tree, scan hold and repair steps moved or added beyond the spares'
# reach. The clock tree stage's repair moved cells up to 21 um off the sagging rails and along late paths, and left
# one of the top's buffers 38.3 um from every cluster (run top-w6).
set ::spare_step reach
source $::env(FLOW_DIR)/spares.tcl
if {[llength $plan]} {
    detailed_placement
    check_placement
}
global_route -start_incremental
global_route -end_incremental

# Detailed route, then repair on extracted wires and route again
detailed_route -output_drc $reports.drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT)
# Sign-off's extraction reads some paths worse than the router's own, by up to 17 ps at the partition's channel
# inputs (runs chan-w1, chan-w5), so the repair on extracted wires keeps a setup margin of its own
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -design_args $margins \
    -repair_args {-skip_buffer_removal -verbose}
if {[info exists ::env(OUTPUT_REPAIR_MARGIN)]} {
    set_output_margin 0
}

# Fill the rows and join the fillers to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the stage before extraction, which drops the router's patches from the session
detailed_route -check_only -output_drc $reports.drc.rpt
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v

# Timing on extracted wires at both corners
extract_parasitics -for_timing
report_worst_slack -max -digits 1 > $reports.wns.rpt
report_tns -digits 1 > $reports.tns.rpt
report_worst_slack -min -digits 1 > $reports.whs.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt
report_clock_skew -digits 1 > $reports.skew.rpt
report_design_area
