# Timing view of a block, one corner a session

# With several corners loaded, a view would take the slow corner's clock-to-output at the fast one too
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
if {[info exists ::env(TREES_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the block as one cell, with extracted wires once routed, else with placement estimates
if {[info exists ::env(TREES_BUILT)]} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_TOP) $::env(VIEW_OUTPUT)
