# Global placement stage

source $::env(FLOW_DIR)/open_stage.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place for timing with the scan flops in
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Drop the placement regions after global placement. They stay fences through legalization, and the repair puts
# many of its buffers into them, so a long link's repeaters would be pulled back into a stage's box.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Stitch the chains by where the flops landed
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# Repair slew and load
estimate_parasitics -placement
repair_design

# Repair setup on legal places where the level asks for it
if {[info exists ::env(PLACE_REPAIR_TIMING)] && $::env(PLACE_REPAIR_TIMING)} {
    detailed_placement
    repair_timing -setup
}

# Spare cells, once the chains are stitched and the repairs are in, then legalize. Placed ahead of the setup
# repair, the top's clusters missed its new repeaters in the link strip by up to 39.8 um (run release-2.1).
source $::env(FLOW_DIR)/spares.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# Timing at the slow corner
set reports $::env(STAGE_OUTPUT)
report_worst_slack -max -digits 1 > $reports.wns.rpt
report_tns -digits 1 > $reports.tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports.hold.rpt
report_checks -path_delay max -group_path_count 5000 -slack_max 0 -fields {fanout} -digits 1 > $reports.failing.rpt
report_design_area

# Flow checks
source $::env(FLOW_DIR)/checks.tcl

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v

# Abstract for the top, without the spine bands' blockages, which are the top's tracks
if {$::env(LEVEL) eq "partition"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $::env(STAGE_OUTPUT).lef
}
