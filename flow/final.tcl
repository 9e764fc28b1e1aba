# Hand-off stage: GDS, abstract, netlist and parasitics of a routed level

read_db $::env(STAGE_INPUT)
set output $::env(STAGE_OUTPUT)

# Stream the layout with the kit's cell layouts; macros without a layout stay empty cells
write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $::env(CELL_GDS) -allow_empty $::env(EMPTY_CELLS) $output.gds
write_verilog $output.v
write_def $output.def

# Parasitics of every net, couplings kept. A short that the router left stays in its report and in
# sign-off's routing check; the parasitics are written regardless, so that timing can still be read.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $output.spef

# Abstract for the top, without the spine bands' blockages, which are the top's tracks
if {$::env(LEVEL) eq "partition"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $output.lef
}
