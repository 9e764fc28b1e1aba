# Open one level, or the hierarchy flat, for timing

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TIMING_DESIGN)

# Read each level's parasitics at its place in the hierarchy ("." is the linked design itself)
proc read_parasitics {} {
    foreach {path spef} $::env(TIMING_PARASITICS) {
        if {$path eq "."} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
}
read_parasitics

# Read the constraints against the built trees, then the parasitics again, because a load that the constraints
# set after the parasitics is timed wrongly until they are read once more
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Bound the crossings inside each partition
# The top's constraints see a partition through its timing view, which has no path between its bclk and cclk, so
# they hold no bound for those crossings. The partition's own bounds are set again here for each channel clock:
# every crossing ends on a synchronizer or on a FIFO word held under a synchronized pointer.
if {[info exists ::env(TIMING_CROSSINGS)]} {
    foreach instance $::env(TIMING_CROSSINGS) {
        set block_clock [get_property [get_pins $instance/bclk] clocks]
        set channel_clock [get_property [get_pins $instance/cclk] clocks]
        if {[llength $block_clock] != 1 || [llength $channel_clock] != 1} {
            error "$instance: expected one clock on each of bclk and cclk"
        }
        set_max_delay -ignore_clock_latency [get_property $block_clock period] -from $block_clock -to $channel_clock
        set_max_delay -ignore_clock_latency [get_property $channel_clock period] -from $channel_clock -to $block_clock
        set_false_path -hold -from $block_clock -to $channel_clock
        set_false_path -hold -from $channel_clock -to $block_clock
        puts "crossings: [get_name $block_clock] and [get_name $channel_clock] bounded in $instance"
    }
}

# Count the drivers that the parasitics miss, and those of them that drive a load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded_unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    incr unannotated
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        error "parasitics: driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loaded_unannotated $name
            break
        }
    }
}
puts "parasitics: $unannotated drivers without parasitics, [llength $loaded_unannotated] of them with loads"

# Open the results file of the session
set results [open $::env(TIMING_RESULTS) w]
puts $results [join [list annotation $unannotated [llength $loaded_unannotated] [join [lrange $loaded_unannotated 0 4] " "]] "\t"]
