# Scan enable tree of the level's own flops

# Placement buffers scan_en in functional mode, where it is constant, so its repairs string the buffers into
# chains: the top's flops saw scan_en up to 4.9 ns after the port (run top-r18). Here the chains are taken out and
# the sinks are driven by a tree built by location, a few levels deep, which the scan stage's repairs then size.
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
    error "scan enable tree: scan_en has [llength $port_loads] loads, expected its port buffer alone"
}
set port_buffer [[lindex $port_loads 0] getInst]
set source [[$port_buffer findITerm Y] getNet]

# Walk the buffers below the port buffer, and collect the pins that they feed
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}
set repeaters {}
set sinks {}
set pending [list $source]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[$inst getName] in $::env(SCAN_ENABLE_KEEP)} {
            continue
        }
        if {[is_repeater $inst]} {
            if {[string match INV* [[$inst getMaster] getName]]} {
                error "scan enable tree: [$inst getName] inverts scan_en; the tree keeps one polarity"
            }
            lappend repeaters $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lassign [$term getAvgXY] found x y
            if {!$found} {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend sinks [list $x $y $term]
        }
    }
}
puts "scan enable tree: [llength $repeaters] buffers taken out, [llength $sinks] pins to drive"

# Take the old buffers and their nets out
foreach term [lmap sink $sinks {lindex $sink 2}] {
    $term disconnect
}
set old_nets [lmap inst $repeaters {[$inst findITerm Y] getNet}]
foreach inst $repeaters {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Split a list of {x y object} in two at the median of its longer side, until each part has at most size members
proc split_by_location {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                [split_by_location [lrange $sorted $half end] $size]]
}

# Drive each group from a buffer at its centre; the buffers' inputs are the next level's members
set flavour $::env(PRIMARY_VT_TAG)
set members $sinks
set level 0
set created 0
set group_size $::env(SCAN_ENABLE_LEAF_FANOUT)
while {1} {
    set groups [split_by_location $members $group_size]
    set master [[ord::get_db] findMaster BUF[lindex $::env(SCAN_ENABLE_BUFFERS) [expr {min($level, [llength $::env(SCAN_ENABLE_BUFFERS)] - 1)}]]_ASAP7_75t_$flavour]
    set next {}
    set index 0
    foreach group $groups {
        set name scan_enable_L${level}_$index
        set net [odb::dbNet_create $block ${name}_net]
        set buffer [odb::dbInst_create $block $master $name]
        [$buffer findITerm Y] connect $net
        foreach member $group {
            [lindex $member 2] connect $net
        }
        set x [expr {int([tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr created
    }
    puts "scan enable tree: level $level has [llength $groups] buffers of [$master getName]"
    if {[llength $groups] == 1} {
        [lindex $next 0 2] connect $source
        break
    }
    set members $next
    set group_size $::env(SCAN_ENABLE_FANOUT)
    incr level
}
puts "scan enable tree: $created buffers in [expr {$level + 1}] levels"
