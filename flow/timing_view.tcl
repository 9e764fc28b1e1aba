# Timing view of a placed block, one corner a session

read_db $::env(STAGE_INPUT)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the block as one cell, with placement wire estimates
estimate_parasitics -placement
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_TOP) $::env(VIEW_OUTPUT)
