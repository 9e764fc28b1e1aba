# Clock insertion and skew of one level, mode and corner

source [file join [file dirname [info script]] open_timing.tcl]

proc clock_names {pin} {
    join [lmap clock [get_property $pin clocks] {get_name $clock}] ,
}

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        return "-"
    }
    return [format %.2f $value]
}

# One line for a clock pin: kind, name, clocks, late and early arrival of the rising edge
proc sink_line {kind pin} {
    join [list sink $kind [get_full_name $pin] [clock_names $pin] [arrival $pin arrival_max_rise] \
        [arrival $pin arrival_min_rise]] "\t"
}

# Falling-edge registers would need the falling source edge subtracted; none are expected
set falling [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins]
if {[llength $falling]} {
    error "[llength $falling] registers are triggered by a falling clock edge, for example [get_full_name [lindex $falling 0]]"
}

# Write each clock with its source ports
foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0} {
        error "clock [get_name $clock] does not rise at time 0"
    }
    set sources [join [lmap source [get_property $clock sources] {get_full_name $source}] ,]
    puts $results [join [list clock [get_name $clock] $sources] "\t"]
}

# Write every register clock pin; macros and clock gates are no registers of a domain
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]
        || [get_property $instance is_clock_gate]} {
        continue
    }
    puts $results [sink_line register $pin]
}

# Write the clock pins of macros, and of the partitions' timing views at the top
set macros [dict create]
foreach property {is_macro is_memory} {
    foreach instance [get_cells -hierarchical -quiet -filter "$property == 1" *] {
        dict set macros [get_full_name $instance] $instance
    }
}
foreach instance [dict values $macros] {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
            puts $results [sink_line macro $pin]
        }
    }
}

# Write the root of the tree, where each clock leaves its mux
if {[info exists ::env(CLOCK_ROOT)]} {
    set root [get_pins $::env(CLOCK_ROOT)]
    if {![llength $root]} {
        error "no clock root pin $::env(CLOCK_ROOT)"
    }
    puts $results [sink_line root $root]
}

# Write where the clocks enter each partition across the hierarchy
if {[info exists ::env(CLOCK_ENTRIES)]} {
    foreach instance $::env(CLOCK_ENTRIES) {
        foreach pin [get_pins $instance/*] {
            if {[llength [get_property $pin clocks]]} {
                puts $results [sink_line entry $pin]
            }
        }
    }
}

# Write the skew between registers joined by a path, as the timer reports it for each clock
foreach clock [all_clocks] {
    foreach side {setup hold} {
        with_output_to_variable text {report_clock_skew -$side -clock $clock -digits 2}
        foreach line [split [string trim $text] "\n"] {
            puts $results [join [list skew [get_name $clock] $side $line] "\t"]
        }
    }
}

puts $results "end"
close $results
