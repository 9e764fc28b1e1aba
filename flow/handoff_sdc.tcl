# Stand-alone constraints of a routed level at one corner

# Time the routed level as sign-off does, one corner a session, on its extracted wires with the trees built, so
# that each port delay refers to the same register clock pin
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the constraints back as plain SDC: each port delay names its reference pin, and nothing calls a procedure
write_sdc -digits 4 $::env(VIEW_OUTPUT)
