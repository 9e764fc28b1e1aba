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

# Write the worst hold path of each clock pair, and every endpoint of the pair within 10 ps
foreach corner {slow fast} {
    puts "hold report: clock pairs at the $corner corner"
    puts $output [format "worst\t%s\t%.3f" $corner [worst_slack -min -corner $corner]]
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            set pair [list $corner [get_name $launch] [get_name $capture]]
            set ends [find_timing_paths -path_delay min -corner $corner -from $launch -to $capture \
                -group_path_count 1 -sort_by_slack]
            if {$ends eq ""} {
                puts $output [join [list pair {*}$pair none] \t]
                continue
            }
            set worst [lindex [lsort -real -index 0 [lmap end $ends {
                list [get_property $end slack] $end
            }]] 0 1]
            puts $output [format "pair\t%s\t%s\t%s\t%.3f\t%s\t%s" {*}$pair [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            foreach end [find_timing_paths -path_delay min -corner $corner -from $launch -to $capture \
                    -slack_max 10 -group_path_count 1000000 -endpoint_path_count 1] {
                puts $output [format "narrow\t%s\t%s\t%s\t%.3f\t%s" {*}$pair [get_property $end slack] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
    }
}

puts $output end
close $output
