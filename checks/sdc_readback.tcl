# Worst slacks of one level under one set of constraints

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}

# Open the routed database with the working constraints, or the handed-over netlist with the stand-alone ones
if {[info exists ::env(READBACK_DB)]} {
    read_db $::env(READBACK_DB)
    set ::clock_tree_built 1
} else {
    read_verilog $::env(READBACK_NETLIST)
    link_design $::env(READBACK_DESIGN)
}
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# Report the worst path of each side
set results [open $::env(TIMING_RESULTS) w]
foreach {side check} {max setup min hold} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        error "no $check path found"
    }
    set slack [format %.2f [get_property $worst slack]]
    puts "worst $check slack: $slack ps"
    puts $results [join [list worst $check $slack [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]] "\t"]
}

# Report the worst slack at every timed endpoint of each side
foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
                     -slack_max 1e9] {
        puts $results [join [list endpoint $check [get_full_name [get_property $end endpoint]] \
            [format %.2f [get_property $end slack]]] "\t"]
    }
}
puts $results "end"
close $results
