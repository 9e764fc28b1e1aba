# Open the last stage's database at the slow and fast corners

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT)

# Clocks are propagated once the trees stand, and the port delays then count from the registers' mean arrival
if {[info exists ::env(TREES_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::env(TREES_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Resistance of the upper supply layers, which the platform leaves out
if {[info exists ::env(SUPPLY_LAYER_RC)]} {
    foreach {layer resistance} $::env(SUPPLY_LAYER_RC) {
        set_layer_rc -layer $layer -resistance $resistance
    }
}
