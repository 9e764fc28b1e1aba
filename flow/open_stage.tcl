# Open the last stage's database

read_db $::env(STAGE_INPUT)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Resistance of the upper supply layers, which the platform leaves out
if {[info exists ::env(SUPPLY_LAYER_RC)]} {
    foreach {layer resistance} $::env(SUPPLY_LAYER_RC) {
        set_layer_rc -layer $layer -resistance $resistance
    }
}
