# ECO steps on a routed level

source $::env(FLOW_DIR)/open_corners.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_block [ord::get_db_block]
set eco_new_cells {}
set eco_touched_nets {}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_touch {net} {
    if {[lsearch -exact $::eco_touched_nets $net] < 0} {
        lappend ::eco_touched_nets $net
    }
}

# Worst setup at the slow corner and hold at the fast one into a set of pins
proc eco_report_paths {label pins} {
    foreach {corner delay} {slow max fast min} {
        set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1]
        set path [lindex $paths 0]
        set slack [expr {[$path slack] * 1e12}]
        puts [format "eco paths: %s, %s corner, %s: worst slack %.1f ps from %s" $label $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $slack [get_full_name [$path startpoint]]]
        report_checks -to $pins -path_delay $delay -corner $corner -fields {fanout cap slew} -digits 1
    }
}

# Add a gate: inputs as a list of pin and net pairs, the output on a new net
proc eco_gate {name master_name inputs output_pin} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set gate [odb::dbInst_create $::eco_block $master $name]
    set output [odb::dbNet_create $::eco_block ${name}_out]
    foreach {pin net} $inputs {
        [$gate findITerm $pin] connect $net
        eco_touch $net
    }
    [$gate findITerm $output_pin] connect $output
    eco_touch $output
    lappend ::eco_new_cells $gate
    puts "eco: added $name ($master_name)"
    return $output
}

# Move every load in a list of instance and pin pairs from one net to another
proc eco_move_loads {loads to} {
    foreach {inst_name pin} $loads {
        set term [[eco_inst $inst_name] findITerm $pin]
        set from [$term getNet]
        $term disconnect
        $term connect $to
        eco_touch $from
        eco_touch $to
        puts "eco: $inst_name/$pin moved from [$from getName] to [$to getName]"
    }
}

# Centre of the instances that drive or load the gate's nets
proc eco_centre {gate} {
    set x 0
    set y 0
    set count 0
    foreach term [$gate getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $gate || [$inst getPlacementStatus] eq "NONE"} {
                continue
            }
            set location [$inst getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Place the new gates beside their nets on free sites; every start cell is locked, so that none moves
proc eco_place {} {
    remove_fillers
    set start {}
    foreach inst [$::eco_block getInsts] {
        if {[lsearch -exact $::eco_new_cells $inst] >= 0} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend start $inst
        }
    }
    set locations [lmap inst [$::eco_block getInsts] {list [$inst getName] {*}[$inst getLocation]}]

    # Seed each gate at the centre of what it joins, inputs first
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach gate $::eco_new_cells {
            $gate setLocation {*}[eco_centre $gate]
            $gate setPlacementStatus PLACED
        }
    }
    detailed_placement
    check_placement
    foreach inst $start {
        $inst setPlacementStatus PLACED
    }

    # Check that no start cell moved
    set moved 0
    foreach entry $locations {
        lassign $entry name x y
        set inst [$::eco_block findInst $name]
        if {$inst eq "NULL" || [lsearch -exact $::eco_new_cells $inst] >= 0} {
            continue
        }
        if {[$inst getLocation] ne [list $x $y]} {
            puts "eco: start cell $name moved"
            incr moved
        }
    }
    if {$moved > 0} {
        error "eco: $moved start cells moved"
    }
    foreach gate $::eco_new_cells {
        puts "eco: [$gate getName] placed at [$gate getLocation] um/1000"
    }
}

# Route the touched nets again; the rest keep their wires
proc eco_route {} {
    global_connect
    foreach net $::eco_touched_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT)
    puts "eco: [llength $::eco_touched_nets] nets routed again"
}

# Fill, save the routed level and report it on extracted wires
proc eco_finish {changed_pins} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    detailed_route -check_only -output_drc $::env(STAGE_OUTPUT).drc.rpt
    write_db $::env(STAGE_OUTPUT).odb
    write_def $::env(STAGE_OUTPUT).def
    write_verilog $::env(STAGE_OUTPUT).v

    extract_parasitics -for_timing
    eco_report_paths "after" $changed_pins
    set outputs [lmap gate $::eco_new_cells {get_pins -of_objects [get_cells [$gate getName]] -filter "direction == output"}]
    foreach {corner delay} {slow max fast min} {
        set path [lindex [find_timing_paths -through $outputs -path_delay $delay -corner $corner -group_path_count 1] 0]
        puts [format "eco paths: through the new gates, %s corner, %s: worst slack %.1f ps from %s to %s" $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e12}] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    set reports $::env(STAGE_OUTPUT)
    report_worst_slack -max -digits 1 > $reports.wns.rpt
    report_tns -digits 1 > $reports.tns.rpt
    report_worst_slack -min -digits 1 > $reports.whs.rpt
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports.setup.rpt
    report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt
    puts "eco: [llength $::eco_new_cells] cells added"
}
