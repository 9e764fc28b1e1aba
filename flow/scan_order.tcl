# Scan chain order by clock leaf

# Each chain keeps its flops, but is walked again leaf by leaf of the built clock trees, so that a shift path
# mostly joins two flops on one leaf net and needs no hold delay for the skew between leaves. The leaves follow
# each other north to south by their flops' mean place, and the flops of one leaf north to south.
set block [ord::get_db_block]

proc scan_driver {net} {
    # The flop whose QN drives this net, through any buffers that repairs put on it
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc mean_y {flops} {
    set sum 0
    foreach flop $flops {
        incr sum [lindex [$flop getLocation] 1]
    }
    return [expr {double($sum) / [llength $flops]}]
}

set chain 0
set joins_before 0
set joins_after 0
while {[set gate [$block findInst scan_out_gate$chain]] ne "NULL"} {
    # Walk the chain back from its scan_out gate to its input net
    set members {}
    set flop [scan_driver [[$gate findITerm A] getNet]]
    while {$flop ne ""} {
        set members [linsert $members 0 $flop]
        set head [[$flop findITerm SI] getNet]
        set flop [scan_driver $head]
    }
    if {![llength $members]} {
        error "scan order: chain $chain has no flops"
    }

    # Count the joins between different leaves before and after
    set leaves [dict create]
    set previous ""
    foreach flop $members {
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr joins_before
        }
        set previous $leaf
        dict lappend leaves [$leaf getName] $flop
    }
    set groups [lsort -real -decreasing -index 0 [lmap {name flops} $leaves {list [mean_y $flops] $flops}]]
    set order {}
    foreach group $groups {
        lappend order {*}[lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} \
            [lindex $group 1]]
    }

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [string match *meta* [[lindex $order $index] getName]]} {incr index -1} {}
    if {$index < 0} {
        error "scan order: chain $chain holds synchronizer first stages alone"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Wire the chain in its new order
    set net $head
    set previous ""
    foreach flop $order {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
            incr joins_after
        }
        set previous $leaf
        set net [[$flop findITerm QN] getNet]
    }
    set output [$gate findITerm A]
    $output disconnect
    $output connect $net
    incr chain
}
if {$chain == 0} {
    error "scan order: no scan_out gate found"
}
puts "scan order: $chain chains, joins between clock leaves $joins_before before and $joins_after after"
