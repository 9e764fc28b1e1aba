# Flat timing of one mode and corner

source [file join [file dirname [info script]] open_timing.tcl]

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return "-"
    }
    return [get_name $clock]
}

# One line for a path end: slack, launch and capture clocks, startpoint and endpoint
proc path_fields {end} {
    list [format %.1f [get_property $end slack]] [clock_name [get_property $end startpoint_clock]] \
        [clock_name [get_property $end endpoint_clock]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

# The worst of a set of path ends, or nothing
proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

set sides {max setup min hold}
set partitions $::env(TIMING_PARTITIONS)

# Report the worst path of each side overall
foreach {side check} $sides {
    set worst [worst_end [find_timing_paths -path_delay $side -group_path_count 1]]
    if {$worst eq ""} {
        error "no $check path found"
    }
    puts $results [join [list worst $check {*}[path_fields $worst]] "\t"]
    puts "worst $check slack: [format %.1f [get_property $worst slack]] ps"
}

# Report the worst path of each clock pair
set clocks [all_clocks]
foreach {side check} $sides {
    foreach launch $clocks {
        foreach capture $clocks {
            set worst [worst_end [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1]]
            if {$worst ne ""} {
                puts $results [join [list pair $check {*}[path_fields $worst]] "\t"]
            }
        }
    }
}

# Report the worst paths into and out of each partition
foreach {side check} $sides {
    foreach instance $partitions {
        foreach {direction pin_direction} {in input out output} {
            set boundary [get_pins -filter "direction == $pin_direction" $instance/*]
            set worst [worst_end [find_timing_paths -through $boundary -path_delay $side -group_path_count 1]]
            if {$worst ne ""} {
                puts $results [join [list boundary $check $instance $direction {*}[path_fields $worst]] "\t"]
            }
        }
    }
}

# Write the worst boundary paths in full
set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
set paths $::env(TIMING_PATHS)
report_checks -through $boundary -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths
report_checks -through $boundary -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths

puts $results "end"
close $results
