# Clock tree stage

source $::env(FLOW_DIR)/open_corners.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on the layer they will take; the platform's default is a thin layer's resistance
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Buffer the ports, so that the outside meets one known cell; the repairs below may not remove these
set flavour $::env(PRIMARY_VT_TAG)
buffer_ports -inputs -outputs

# Buffer by hand what buffer_ports leaves out: inputs under case analysis, and the scan outputs, whose gates the
# stitch added. Clock ports keep their trees. The repairs below remove a buffer whose loads are only asynchronous
# resets, so those buffers, like the ones added here, are kept by dont_touch.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc only_resets {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ni {RESETN SETN}} {
            return 0
        }
    }
    return 1
}
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} {
        continue
    }
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
        # At the top, a buffer that placement's repair put at an input serves as its buffer and is kept: one left
        # free was taken out later, and apb_paddr[5] then met logic with no buffer (run top-s4)
        set buffer [[lindex $terms 0] getInst]
        set repair_buffer [expr {[info exists ::env(PARTITION_MASTER)] && ![regexp {^(input|output)\d+$} [$buffer getName]]}]
        if {$repair_buffer || [only_resets [[$buffer findITerm Y] getNet]]} {
            set_dont_touch [get_cells [$buffer getName]]
        }
        continue
    }
    set name [string map {\[ _ \] _} [$port getName]]
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$port getName]]] -buffer_cell BUFx4_ASAP7_75t_$flavour \
        -buffer_name ${name}port -net_name ${name}port]
    set_dont_touch $buffer

    # Move an output's buffer to its port, so that the long wire lies ahead of it, where the repairs can buffer it.
    # Left at the chain's last flop, a scan output's buffer drove up to 850 um of wire alone, and sign-off read
    # 0.369 ns of slew against the 0.32 ns limit (run release-2.1b).
    if {[info exists ::env(OUTPUT_BUFFER_AT_PORT)] && [$port getIoType] eq "OUTPUT"} {
        set inst [$block findInst [get_full_name $buffer]]
        set master [$inst getMaster]
        set core [$block getCoreArea]
        set pin [$port getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
    }
}
detailed_placement

# Build every tree with the skew bound of the plan, less a reserve for routing
set clock_buffers [lmap size $::env(CTS_BUFFER_SIZES) {string cat BUF$size _ASAP7_75t_ $flavour}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)

# Take the builder's cells off a clock net and everything below it, and hang the sinks on the net again
proc strip_tree {root} {
    set block [ord::get_db_block]
    set sinks {}
    set cells {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} {
                continue
            }
            set inst [$term getInst]
            if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
                if {[lsearch -exact $cells $inst] < 0} {
                    lappend cells $inst
                    lappend pending [[$inst findITerm Y] getNet]
                }
            } else {
                lappend sinks $term
            }
        }
    }
    foreach term $sinks {
        $term disconnect
        $term connect $root
    }
    foreach inst $cells {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
    return $sinks
}

# Channel clock of a partition, in two groups of leaf cells along the south strip, each leaf over about the same
# number of sinks. The channel port registers hang on leaves driven straight from the pin, so that the inputs need
# the least hold delay, and the rest on leaves behind one root cell at the pin, which keeps the pin's load small.
# The sinks lie in one row of cells; the builder's balanced tree took five levels and 180 ps (run chan-s8).
proc hand_leaves {members driver prefix} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]

    # Sinks in bands by height, each band west to east, so that no leaf reaches far up and along at once
    set bands [dict create]
    foreach term $members {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bands [expr {int($y / ($::env(HAND_TREE_BAND) * $units))}] [list $x $y $term]
    }
    set shares {}
    foreach band [lsort -integer [dict keys $bands]] {
        set placed [lsort -integer -index 0 [dict get $bands $band]]
        set count [expr {int(ceil(double([llength $placed]) / $::env(HAND_TREE_GROUP)))}]
        set per [expr {int(ceil(double([llength $placed]) / $count))}]
        for {set group 0} {$group < $count} {incr group} {
            lappend shares [lrange $placed [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
        }
    }
    set groups [llength $shares]
    set leaf_master [[ord::get_db] findMaster BUF$::env(HAND_TREE_LEAF)_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    for {set group 0} {$group < $groups} {incr group} {
        set share [lindex $shares $group]
        set x 0
        set y 0
        foreach member $share {
            incr x [lindex $member 0]
            incr y [lindex $member 1]
        }
        set leaf [odb::dbInst_create $block $leaf_master ${prefix}$group]
        set leaf_net [odb::dbNet_create $block ${prefix}${group}_clock]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $driver
        [$leaf findITerm Y] connect $leaf_net
        foreach member $share {
            set term [lindex $member 2]
            $term disconnect
            $term connect $leaf_net
        }
        $leaf setLocation [expr {$x / [llength $share]}] [expr {$y / [llength $share]}]
        $leaf setPlacementStatus PLACED
        set_dont_touch [get_cells [$leaf getName]]
    }
    return $groups
}

if {[info exists ::env(HAND_TREE_PORT)]} {
    set name $::env(HAND_TREE_PORT)
    set port [$block findBTerm $name]
    set pin_net [$port getNet]
    set sinks [strip_tree $pin_net]
    set direct {}
    set rooted {}
    foreach term $sinks {
        set hit 0
        foreach pattern [expr {[info exists ::env(HAND_TREE_DIRECT)] ? $::env(HAND_TREE_DIRECT) : ""}] {
            if {[string match $pattern [[$term getInst] getName]]} {
                set hit 1
            }
        }
        if {$hit} {
            lappend direct $term
        } else {
            lappend rooted $term
        }
    }

    # Root cell beside the pin
    set root_cell [odb::dbInst_create $block [[ord::get_db] findMaster BUF$::env(HAND_TREE_ROOT)_ASAP7_75t_$flavour] ${name}_root]
    set root_net [odb::dbNet_create $block ${name}_root_clock]
    $root_net setSigType CLOCK
    [$root_cell findITerm A] connect $pin_net
    [$root_cell findITerm Y] connect $root_net
    set pin [$port getBBox]
    $root_cell setLocation [$pin xMin] [expr {[$pin yMax] + 1080}]
    $root_cell setPlacementStatus PLACED
    set_dont_touch [get_cells [$root_cell getName]]

    set port_leaves [expr {[llength $direct] ? [hand_leaves $direct $pin_net ${name}_port_leaf] : 0}]
    set other_leaves [hand_leaves $rooted $root_net ${name}_leaf]
    puts "channel clock: [llength $direct] port registers under $port_leaves leaves from the pin, [llength $rooted] sinks under $other_leaves leaves behind the root"
    global_connect
    detailed_placement
}

# Channel clock muxes of the top: the builder may not buffer between a cclk<N> port, its mux and the partition's
# pin, since the partition's own tree starts at the pin and the port budgets count this stretch as the top's.
# Each mux's scan input hangs on the leaf of its partition's bclk pin behind a chain of delay cells, so that in
# scan mode the partition's short cclk tree comes out level with its bclk tree. The partition's scan constraints
# time both pins at one arrival, and flat timing over the hierarchy judges the difference.
if {[info exists ::env(DIRECT_CLOCK_MUXES)]} {
    set delay_master [[ord::get_db] findMaster $::env(SCAN_CLOCK_DELAY_CELL)_ASAP7_75t_$flavour]
    set muxes {}
    foreach inst [$block getInsts] {
        if {[string match $::env(DIRECT_CLOCK_MUXES) [$inst getName]]} {
            lappend muxes [$inst getName]
        }
    }
    foreach mux $muxes {
        set inst [$block findInst $mux]
        # Start from the port's own net, above any cell the builder put between the port and the mux
        set port_net [[$inst findITerm A1] getNet]
        while {[set driver [$port_net getFirstOutput]] ne "NULL"
               && ([string match clkbuf_* [[$driver getInst] getName]] || [string match clkload* [[$driver getInst] getName]])} {
            set port_net [[[$driver getInst] findITerm A] getNet]
        }
        strip_tree $port_net
        set pin_net [[$inst findITerm Y] getNet]
        strip_tree $pin_net
        set partition ""
        foreach term [$pin_net getITerms] {
            if {[[[$term getInst] getMaster] getName] eq $::env(PARTITION_MASTER)} {
                set partition [$term getInst]
            }
        }
        if {$partition eq ""} {
            error "channel clock: [$inst getName] drives no partition"
        }

        # Take the scan input off the builder's tree, with a cell that then drives nothing
        set scan_input [$inst findITerm B1]
        set old_net [$scan_input getNet]
        $scan_input disconnect
        if {[llength [$old_net getITerms]] == 1} {
            set driver [[lindex [$old_net getITerms] 0] getInst]
            if {[string match clkbuf_* [$driver getName]] || [string match clkload* [$driver getName]]} {
                set upstream [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
                puts "channel clock: removed [$upstream getName]'s unused branch"
            }
        }

        # Chain from the partition's bclk leaf to the scan input, laid along the way from that pin to the mux
        set leaf [[$partition findITerm bclk] getNet]
        set from [[$partition findITerm bclk] getBBox]
        set to [$inst getBBox]
        set cells $::env(SCAN_CLOCK_DELAY_CELLS)
        set net $leaf
        for {set step 0} {$step < $cells} {incr step} {
            set name [$inst getName]_scan_delay$step
            set name [string map {. _} $name]
            set cell [odb::dbInst_create $block $delay_master $name]
            set next [odb::dbNet_create $block ${name}_clock]
            $next setSigType CLOCK
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $next
            set share [expr {($step + 1.0) / ($cells + 1)}]
            set x [expr {int([$from xMin] + $share * ([$to xMin] - [$from xMin]))}]
            set y [expr {int([$from yMin] + $share * ([$to yMin] - [$from yMin]))}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set_dont_touch [get_cells $name]
            set net $next
        }
        $scan_input connect $net

        # Drive the partition's pin from the stronger mux of the same function, inside the top's 40 ps share
        $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)_ASAP7_75t_$flavour]
        set_dont_touch [get_cells [$inst getName]]
        puts "channel clock: [$inst getName] drives [$partition getName]/cclk directly, scan input behind $cells cells"
    }
    global_connect
    detailed_placement
}

# Give the partitions' scan_en pins a branch of their own from the port buffer. Behind the flops' buffer tree, which
# placement built for fanout alone, they saw scan_en 4.7 ns after the port, past the top's 25% of the scan cycle
# (run top-r7); the repairs below put repeaters on the branch's long wire.
if {[info exists ::env(PARTITION_MASTER)]} {
    set port_net [[$block findBTerm scan_en] getNet]
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]
    set source [[$port_buffer findITerm Y] getNet]
    set branch_net [odb::dbNet_create $block scan_en_partitions]
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour] scan_en_branch]
    [$branch findITerm A] connect $source
    [$branch findITerm Y] connect $branch_net
    $branch setLocation {*}[$port_buffer getLocation]
    $branch setPlacementStatus PLACED
    set pins 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
            set pin [$inst findITerm scan_en]
            $pin disconnect
            $pin connect $branch_net
            incr pins
        }
    }
    set_dont_touch [get_cells scan_en_branch]
    puts "scan enable: $pins partition pins on a branch of their own"
    global_connect
    detailed_placement
}

# Drive the level's own scan enable pins from a tree built by location
if {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE)} {
    source $::env(FLOW_DIR)/scan_enable_tree.tcl
    global_connect
    detailed_placement
}

# Walk every scan chain again by clock leaf, now that the leaves are known
source $::env(FLOW_DIR)/scan_order.tcl

# Read the constraints again, so that port delays count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits, setup and hold against the trees, then legalize
# Repair the nets of ports under case analysis too: scan_en is constant in this mode, and sign-off judges its slew
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN) -case_ports
if {[info exists ::env(OUTPUT_REPAIR_MARGIN)]} {
    source $::env(FLOW_DIR)/output_margin.tcl
    set_output_margin 1
}
# Setup repair runs verbose, since only then does its log count the hold buffers that its finishing rounds add
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -verbose
if {[info exists ::env(OUTPUT_REPAIR_MARGIN)]} {
    set_output_margin 0
}
repair_timing -hold -hold_margin $::env(ESTIMATE_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# Timing after the tree, both corners
set reports $::env(STAGE_OUTPUT)
report_worst_slack -max -digits 1 > $reports.wns.rpt
report_tns -digits 1 > $reports.tns.rpt
report_worst_slack -min -digits 1 > $reports.whs.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports.hold.rpt
report_clock_skew -digits 1 > $reports.skew.rpt
report_clock_skew -hold -digits 1 >> $reports.skew.rpt
report_design_area

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
