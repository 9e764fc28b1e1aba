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

# Abstract for the top, without the spine bands' blockages, which are the top's tracks, and without the pin bands'
if {$::env(LEVEL) eq "partition"} {
    set block [ord::get_db_block]
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] in [list M6 $::env(PIN_LAYER)]} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $output.lef

    # Clip the abstract's blockages on the pin layer to clear the pin bands. The writer merges the pins' own wires
    # into blockages that cover the pins, and the top's wires to the pins then broke spacing to them (run top-r6).
    set band $::env(PIN_ACCESS_BAND)
    set height [expr {[[$block getDieArea] yMax] / double([$block getDefUnits])}]
    set file [open $output.lef]
    set lines [split [read $file] "\n"]
    close $file
    set clipped {}
    set in_obstruction 0
    set layer ""
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        } elseif {$in_obstruction && $layer eq $::env(PIN_LAYER)
                  && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
            set y0 [expr {max($y0, $band)}]
            set y1 [expr {min($y1, $height - $band)}]
            if {$y1 <= $y0} {
                incr dropped
                continue
            }
            set line "$head$x0 $y0 $x1 $y1$tail"
        }
        lappend clipped $line
    }
    set file [open $output.lef w]
    puts -nonewline $file [join $clipped "\n"]
    close $file
    puts "abstract: $::env(PIN_LAYER) blockages clipped to $band um inside the pin edges, $dropped dropped"
}
