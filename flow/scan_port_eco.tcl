# Scan input hold ECO on the routed database

# Scan-mode hold is repaired before routing, on placement estimates, which read the long wires from the scan input
# ports to the partitions' pins as slower than extraction does. At sign-off the path from scan_in[151] to the east
# partition came out 0.6 ps short, where extraction here gave +9.4 ps (run top-w3). Each port's buffer chain is
# timed only in scan mode, since functional mode holds scan_in at 0, so a faster buffer there is swapped for the
# slower flavour of the same footprint, which needs no new routing.
if {![info exists ::env(SCAN_PORT_HOLD_MARGIN)]} {
    puts "scan port ECO: not set for this level"
    exit
}
source $::env(FLOW_DIR)/open_corners.tcl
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
close $log
puts "scan port ECO: swapped $swapped cells; $short ports still under $margin ps"

# Save the stage, and keep the routed database as it was
file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT).pre_eco.odb
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
