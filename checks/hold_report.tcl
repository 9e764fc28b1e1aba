# Hold and cell figures of a routed level

source $::env(FLOW_DIR)/open_corners.tcl
set output [open $::env(REPORT_OUTPUT) w]
puts $output "constraints\t$::env(SDC_FILE)"

# Write the core area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts $output [format "core\t%.4f" [expr {double([$core dx]) * [$core dy] / $micron / $micron}]]

# Count instances by master, and list those that hold repair may have named
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    if {[string match hold* [$inst getName]]} {
        puts $output "hold\t[$inst getName]\t[$master getName]"
    }
}

# Write each master with its class and area
set db [ord::get_db]
dict for {name count} $counts {
    set master [$db findMaster $name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    puts $output [format "master\t%s\t%s\t%d\t%.6f" $name [$master getType] $count $area]
}

# Extract the routed wires and hand them to the timer. A short that the router left is sign-off's routing
# fault and is listed there; the extraction keeps its result, and its warnings stay in this log.
puts "hold report: extracting parasitics"
set parasitics [file rootname $::env(REPORT_OUTPUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $parasitics
read_spef $parasitics
file delete $parasitics

# Write the macro and partition instances, whose timing views rest on typical-only models or on a partition's view
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $output "block\t[get_full_name [get_cells [$inst getName]]]\t[[$inst getMaster] getName]"
    }
}

# Write each register's clocks, which name its tree in functional mode; a partition at the top counts as one tree
foreach clock [all_clocks] {
    foreach cell [all_registers -cells -clock $clock] {
        puts $output "tree\t[get_full_name $cell]\t[get_name $clock]\t[get_property $cell ref_name]"
    }
}

# Write the pins where the clocks meet: return-FIFO macro inputs, the channel port registers that the channel
# inputs reach, and scan inputs of scan flops and of partitions
set fifo_pins {}
if {$::env(HOLD_FIFO_MASTER) ne ""} {
    set fifo_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(HOLD_FIFO_MASTER)" *] \
        -filter "direction == input"]
    if {![llength $fifo_pins]} {
        error "no input pins of $::env(HOLD_FIFO_MASTER) instances"
    }
}
set port_pins [get_fanout -from [get_ports $::env(HOLD_CHANNEL_INPUTS)] -endpoints_only]
set shift_pins [get_pins -quiet -hierarchical */SI]
foreach partition [get_cells -quiet -filter "ref_name == $::env(HOLD_PARTITION_MASTER)" *] {
    lappend shift_pins {*}[get_pins -quiet [get_full_name $partition]/scan_in*]
}
if {![llength $port_pins] || ![llength $shift_pins]} {
    error "no channel port registers or no scan inputs found"
}
foreach {kind pins} [list fifo $fifo_pins port $port_pins shift $shift_pins] {
    foreach pin $pins {
        puts $output "class\t$kind\t[get_full_name $pin]"
    }
}

# Extract the routed wires and hand them to the timer. A short that the router left is sign-off's routing
# fault and is listed there; the extraction keeps its result, and its warnings stay in this log.
puts "hold report: extracting parasitics"
set parasitics [file rootname $::env(REPORT_OUTPUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $parasitics
read_spef $parasitics
file delete $parasitics

# Write the worst hold path to every endpoint of each clock pair
foreach corner {slow fast} {
    puts "hold report: clock pairs at the $corner corner"
    puts $output [format "worst\t%s\t%.3f" $corner [worst_slack -min -corner $corner]]
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            set pair [list $corner [get_name $launch] [get_name $capture]]
            set ends [find_timing_paths -path_delay min -corner $corner -from $launch -to $capture \
                -group_path_count 100000000 -endpoint_path_count 1]
            if {$ends eq ""} {
                puts $output [join [list pair {*}$pair none] \t]
                continue
            }
            foreach end $ends {
                puts $output [format "path\t%s\t%s\t%s\t%.3f\t%s\t%s" {*}$pair [get_property $end slack] \
                    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            }
        }
    }
}

# Write the worst hold path through each hold buffer at each corner
puts "hold report: paths through the hold buffers"
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    set input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    foreach corner {slow fast} {
        set ends [find_timing_paths -path_delay min -corner $corner -through $input -group_path_count 1 \
            -endpoint_path_count 1]
        if {$ends eq ""} {
            puts $output "buffer\t[$inst getName]\t$corner\tnone"
            continue
        }
        set end [lindex $ends 0]
        puts $output [format "buffer\t%s\t%s\t%.3f\t%s\t%s\t%s\t%s" [$inst getName] $corner [get_property $end slack] \
            [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

puts $output end
close $output
