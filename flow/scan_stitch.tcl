# Scan chain stitch by location

# Chains are shared out over the clock domains by flop count, so no chain changes clock tree and none needs a
# lockup latch. Each domain's flops are cut into columns by x and each column is walked by y. A chain never ends on
# a synchronizer's first stage. Every scan_out is gated by scan_mode, so it stays 0 in functional operation.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set flavour $::env(PRIMARY_VT_TAG)

# Sort the scan flops by clock domain; a flop that a deselected clock also reaches stays with the first
set domains {}
set total 0
set taken {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $taken $inst]} {
            lappend flops $inst
            dict set taken $inst $clock
        }
    }
    if {[llength $flops]} {
        dict set domains $clock $flops
        incr total [llength $flops]
    }
}
if {[dict size $domains] > $chain_count} {
    error "scan stitch: more clock domains than chains"
}

# Share the chains out by flop count, at least one a domain
set shares {}
set given 0
dict for {clock flops} $domains {
    set share [expr {max(1, int(double($chain_count) * [llength $flops] / $total))}]
    dict set shares $clock $share
    incr given $share
}
while {$given < $chain_count} {
    set largest ""
    dict for {clock share} $shares {
        set per [expr {double([llength [dict get $domains $clock]]) / $share}]
        if {$largest eq "" || $per > $most} {
            set largest $clock
            set most $per
        }
    }
    dict incr shares $largest
    incr given
}

proc location {inst axis} {
    lassign [$inst getLocation] x y
    return [expr {$axis eq "x" ? $x : $y}]
}

proc net_of_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return $bterm
}

# Cut each domain into columns and walk each column north to south
set chains {}
dict for {clock flops} $domains {
    set share [dict get $shares $clock]
    set by_x [lsort -command {apply {{a b} {expr {[location $a x] - [location $b x]}}}} $flops]
    set per [expr {int(ceil(double([llength $by_x]) / $share))}]
    for {set column 0} {$column < $share} {incr column} {
        set members [lrange $by_x [expr {$column * $per}] [expr {($column + 1) * $per - 1}]]
        set members [lsort -command {apply {{a b} {expr {[location $b y] - [location $a y]}}}} $members]

        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $members] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match *meta* [[lindex $members $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan stitch: a chain of synchronizer first stages alone"
        }
        set tail [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $tail]]
        lappend chains $members
    }
}

# Wire each chain from its scan_in to its scan_out
set gate_master [[ord::get_db] findMaster "AND2x2_ASAP7_75t_$flavour"]
set scan_mode [[net_of_port $block scan_mode] getNet]
set index 0
foreach members $chains {
    set previous [[net_of_port $block "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_chain$index"]
        [net_of_port $block "scan_in\[$index\]"] connect $previous
    }
    foreach flop $members {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Replace whatever drove the port with a gate on scan_mode; a tie or buffer left without loads goes
    set name "scan_out\[$index\]"
    set port [net_of_port $block $name]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lsearch -all -inline [lmap term [$old getITerms] {$term isInputSignal}] 1]
        if {![llength $loads]} {
            foreach term [$old getITerms] {
                set driver [$term getInst]
                if {[regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $old
        } else {
            $old rename "[$old getName]_functional"
        }
    }
    set output [odb::dbNet_create $block $name]
    $port connect $output
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $output
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "scan stitch: chain $index has [llength $members] flops"
    incr index
}
