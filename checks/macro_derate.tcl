# Derate of the macros' setup and hold checks

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_DESIGN)
read_sdc $::env(TIMING_SDC)

set expected $::env(CHECK_DERATE)
set failed 0

# Return the library check time of the worst path into a pin, or an empty string
proc check_time {pin kind} {
    set label [expr {$kind eq "min" ? "hold" : "setup"}]
    with_output_to_variable text {report_checks -to $pin -path_delay $kind -format full -digits 3}
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $label time" $line -> value]} {
            return $value
        }
    }
    return ""
}

# Find one checked input pin of each macro master, and its check times under the constraints
set measured {}
foreach master $::env(CHECK_MACROS) {
    set cells [get_cells -hierarchical -quiet -filter "ref_name == $master"]
    if {![llength $cells]} {
        puts "macro derate: FAIL, no instance of $master"
        incr failed
        continue
    }
    set cell [lindex $cells 0]
    set found 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set hold [check_time $pin min]
        set setup [check_time $pin max]
        if {$hold ne "" && $setup ne ""} {
            lappend measured [list $master [get_full_name $pin] $hold $setup]
            set found 1
            break
        }
    }
    if {!$found} {
        puts "macro derate: FAIL, no input pin of [get_full_name $cell] ($master) has a timed setup and hold check"
        incr failed
    }
}

# Take the derates away and compare with the library's own times
unset_timing_derate
foreach entry $measured {
    lassign $entry master pin hold setup
    set library_hold [check_time [get_pins $pin] min]
    set library_setup [check_time [get_pins $pin] max]
    if {$library_hold eq "" || $library_setup eq ""} {
        puts "macro derate: FAIL, $pin lost its check without derates"
        incr failed
        continue
    }
    set hold_ratio [expr {abs($library_hold) > 0 ? $hold / $library_hold : 0}]
    set setup_ratio [expr {abs($library_setup) > 0 ? $setup / $library_setup : 0}]
    set verdict pass
    if {abs($hold_ratio - $expected) > 0.001 || abs($setup_ratio - $expected) > 0.001} {
        set verdict FAIL
        incr failed
    }
    puts [format "macro derate: %s %s hold %.1f ps (library %.1f), setup %.1f ps (library %.1f), %s" \
        $master $pin $hold $library_hold $setup $library_setup $verdict]
}

if {$failed} {
    puts "MACRO DERATE FAIL ($failed)"
    exit 1
}
puts "MACRO DERATE PASS"
