# Floorplan stage

# Read the kit and the netlist
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(STAGE_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)

# Outline, rows and macros from the plan
source $::env(FLOORPLAN_PLAN)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Scan flops in place of plain ones
source $::env(FLOW_DIR)/scan_swap.tcl

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
