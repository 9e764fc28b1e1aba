# Scan input hold ECO on the routed database

# Scan-mode hold is repaired before routing, on placement estimates, which read the long wires from the scan input
# ports to the partitions' pins as slower than extraction does. At sign-off the path from scan_in[151] to the east
# partition came out 0.6 ps short, where extraction here gave +9.4 ps (run top-w3). Each port's buffer chain is
# timed only in scan mode, since functional mode holds scan_in at 0, so a faster buffer there is swapped for the
# slower flavour of the same footprint, which needs no new routing. Ports that stay short get hold buffers below.
if {![info exists ::env(SCAN_PORT_HOLD_MARGIN)]} {
    puts "scan port ECO: not set for this level"
    exit
}
source $::env(FLOW_DIR)/open_corners.tcl
file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT).pre_eco.odb
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

set margin $::env(SCAN_PORT_HOLD_MARGIN)
set slow_flavour $::env(SCAN_PORT_SLOW_FLAVOUR)
set reports $::env(STAGE_OUTPUT)
set log [open $reports.eco.rpt w]

# Follow a port through the buffers that drive only each other
proc buffer_chain {port} {
    set chain {}
    set net [get_nets -of_objects $port]
    while {1} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            break
        }
        set cell [get_cells -of_objects $loads]
        if {![regexp {^BUF} [get_property $cell ref_name]]} {
            break
        }
        lappend chain $cell
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    return [list $chain [get_pins -of_objects $net -filter "direction == input"]]
}

proc worst_hold {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Swap each short port's buffers, nearest the port first, until its hold margin is met
set swapped 0
set short 0
foreach port [get_ports $::env(SCAN_PORT_PATTERN)] {
    lassign [buffer_chain $port] chain ends
    set before [worst_hold $ends]
    if {$before == 1e9} {
        error "scan port ECO: [get_name $port] reaches no timed endpoint"
    }
    if {$before >= $margin} {
        continue
    }
    foreach cell $chain {
        set master [get_property $cell ref_name]
        if {![regsub {_[A-Z]+$} $master "_$slow_flavour" slower] || $slower eq $master} {
            continue
        }
        if {[get_lib_cells -quiet */$slower] eq ""} {
            continue
        }
        unset_dont_touch $cell
        replace_cell $cell $slower
        set_dont_touch $cell
        incr swapped
        puts $log [format "%-16s %-36s %s -> %s" [get_name $port] [get_full_name $cell] $master $slower]
        if {[worst_hold $ends] >= $margin} {
            break
        }
    }
    set after [worst_hold $ends]
    puts $log [format "%-16s hold %.1f -> %.1f ps" [get_name $port] $before $after]
    if {$after < $margin} {
        incr short
    }
}
puts $log "swapped $swapped cells; $short ports still under $margin ps"
puts "scan port ECO: swapped $swapped cells; $short ports still under $margin ps"

# Save the stage; the routed database as it was is kept as the pre_eco copy
proc save_stage {} {
    write_db $::env(STAGE_OUTPUT).odb
    write_def $::env(STAGE_OUTPUT).def
    write_verilog $::env(STAGE_OUTPUT).v
}

# Where swapping is not enough, the router's hold repair adds buffers on the routed database, for the ends under
# SCAN_PORT_REPAIR_FLOOR alone, aimed at the port margin, and routes them. The paths that meet the floor are not
# touched: without -hold_missed_only the repair also padded 23 of them, functional ones among them (run top-w7).
# After a new layout the port from scan_in[151] came out of routing at -5.9 ps, and -2.5 ps after the swap, on
# placement estimates of +34.4 ps (run top-w6).
set routed 0
if {$short} {
    set routed 1
    set floor $::env(SCAN_PORT_REPAIR_FLOOR)
    set_dont_use $::env(DONT_USE)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $floor -hold_beyond [expr {$margin - $floor}] -hold_missed_only
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $reports.eco.drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT)
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # Save before extraction, which drops the router's patches from the session
    detailed_route -check_only -output_drc $reports.eco.drc.rpt
    save_stage
    extract_parasitics -for_timing

    # Report each port again on the new wires
    set short 0
    foreach port [get_ports $::env(SCAN_PORT_PATTERN)] {
        lassign [buffer_chain $port] chain ends
        set slack [worst_hold $ends]
        if {$slack < $margin} {
            puts $log [format "%-16s hold %.1f ps after the repair" [get_name $port] $slack]
            incr short
        }
    }
    puts $log "after the repair $short ports under $margin ps"
    puts "scan port ECO: after the repair $short ports under $margin ps"
}
close $log

if {!$routed} {
    save_stage
}
