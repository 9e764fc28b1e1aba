# Spare cells

# The logic spares and their ties are dont_touch. The flops are not, because the tree builder stops on a dont_touch
# sink, and their clock pins join their domain's clock net here, so that the trees built later serve them. The
# chains are stitched before this step, so no spare joins a chain.
# The routing stage sources this again with spare_step set to reach: it then only adds clusters for the cells that
# later stages added or moved beyond SPARE_REACH, with no flops
set reach_step [expr {[info exists ::spare_step] && $::spare_step eq "reach"}]
set block [ord::get_db_block]
set units [$block getDefUnits]
set flavour $::env(PRIMARY_VT_TAG)
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $units)}]

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::flavour]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# Keep-outs: every macro and partition with its halo
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc in_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}

# Move a point out of the keep-outs to the nearest side that leaves a row of room inside the core
proc clear_of_keepouts {x y} {
    set room [expr {round(1.0 * $::units)}]
    for {set tries 0} {$tries < 4} {incr tries} {
        set box [in_keepout $x $y]
        if {$box eq ""} {
            return [list $x $y]
        }
        lassign $box x0 y0 x1 y1
        set best ""
        foreach {nx ny} [list [expr {$x0 - $room}] $y [expr {$x1 + $room}] $y $x [expr {$y0 - $room}] $x [expr {$y1 + $room}]] {
            if {$nx < [$::core xMin] + $room || $nx > [$::core xMax] - $room || $ny < [$::core yMin] + $room || $ny > [$::core yMax] - $room} {
                continue
            }
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $nx $ny]
            }
        }
        if {$best eq ""} {
            error "spares: no room beside the keep-out at [expr {$x / double($::units)}] [expr {$y / double($::units)}] um"
        }
        lassign $best - x y
    }
    error "spares: point still in a keep-out after four moves"
}

# Grid of squares no wider than SPARE_PITCH over the core
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {$::env(SPARE_PITCH) * $units}]
set columns [expr {int(ceil($core_width / $pitch))}]
set rows [expr {int(ceil($core_height / $pitch))}]
set square_width [expr {double($core_width) / $columns}]
set square_height [expr {double($core_height) / $rows}]
puts [format "spares: %d x %d squares of %.2f x %.2f um" $columns $rows \
    [expr {$square_width / $units}] [expr {$square_height / $units}]]

proc square_of {x y} {
    set column [expr {min($::columns - 1, max(0, int(($x - [$::core xMin]) / $::square_width)))}]
    set row [expr {min($::rows - 1, max(0, int(($y - [$::core yMin]) / $::square_height)))}]
    return "$row $column"
}

# Port buffers: the buffers and inverters that chain from a port to its first logic cell. The clock tree stage
# adds them after the spares, and they carry no logic to change, so the reach step leaves them out.
set port_buffers [dict create]
if {$reach_step} {
    set pending [lmap term [$block getBTerms] {$term getNet}]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[dict exists $port_buffers [$inst getName]] || [[$inst getMaster] getType] ne "CORE" ||
                ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            dict set port_buffers [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] || [$other isOutputSignal]} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
}

# Logic cells of the level by square, and registers by square and domain
set logic [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    if {$reach_step && ([string match spare_* [$inst getName]] || [dict exists $port_buffers [$inst getName]])} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Global placement leaves cells in the halos, and legalization then puts them just outside, so count them
    # there; a cell below a block stays in the rows under it, where no spare may stand, and is left out
    set keepout [in_keepout $x $y]
    if {$keepout ne ""} {
        if {$y < [lindex $keepout 1] + $halo} {
            continue
        }
        if {[catch {clear_of_keepouts $x $y} point]} {
            continue
        }
        lassign $point x y
    }
    dict lappend logic [square_of $x $y] [list $x $y]
}
set registers [dict create]
set clock_nets [dict create]
foreach domain [expr {$reach_step ? {} : $::env(SPARE_DOMAINS)}] {
    set counts [dict create]
    foreach cell [all_registers -clock [get_clocks $domain] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend registers [list $domain {*}[square_of $x $y]] [list $x $y]
        dict incr counts [[$clock_pin getNet] getName]
    }

    # The domain's clock net is the one that most of its registers share, ahead of any clock gate
    set best ""
    dict for {name count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} {
            set best $name
        }
    }
    if {$best eq ""} {
        error "spares: no register on clock $domain"
    }
    dict set clock_nets $domain [$block findNet $best]
    puts "spares: clock net of $domain is $best ([dict get $counts $best] of its registers)"
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Lay a group of cells out in rows of about three microns around a point, so that legalization moves them little
proc lay_out {cells x y} {
    set row_height [expr {round(0.27 * $::units)}]
    set limit [expr {round(3.0 * $::units)}]
    set row 0
    set offset 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$offset + $width > $limit && $offset > 0} {
            incr row
            set offset 0
        }
        $inst setLocation [expr {$x - $limit / 2 + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset $width
    }
}

proc spare_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# In the reach step the clusters already placed are the anchors, each at the centre of its logic spares
set anchors {}
if {$reach_step} {
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_r(\d+)c(\d+)[a-z]?)_(\w+)_\d+$} [$inst getName] - cluster row column name]} {
            continue
        }
        set box [$inst getBBox]
        set old [expr {[dict exists $boxes $cluster] ? [dict get $boxes $cluster] : [list $row $column 1e12 1e12 -1e12 -1e12]}]
        lassign $old - - x0 y0 x1 y1
        dict set boxes $cluster [list $row $column [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict for {cluster box} $boxes {
        lassign $box row column x0 y0 x1 y1
        lappend anchors [list $cluster $row $column [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]]
    }
    puts "spares: [llength $anchors] clusters in place"
}
set first_new [llength $anchors]

# One cluster in each square with enough logic, at the centre of that logic
for {set row 0} {$row < $rows && !$reach_step} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set points [expr {[dict exists $logic "$row $column"] ? [dict get $logic "$row $column"] : {}}]
        if {[llength $points] >= $::env(SPARE_MIN_CELLS)} {
            lappend anchors [list [format "spare_r%dc%d" $row $column] $row $column {*}[clear_of_keepouts {*}[centre $points]]]
        }
    }
}
set grid_clusters [llength $anchors]

# Add clusters where logic still lies beyond SPARE_REACH of every cluster, in the square that holds most of it
set reach [expr {$::env(SPARE_REACH) * $units}]
set nearby [dict create]
proc add_anchor {anchor} {
    lassign $anchor - row column
    dict lappend ::nearby "$row $column" $anchor
}
proc covered {point} {
    lassign [square_of {*}$point] row column
    for {set i [expr {$row - 2}]} {$i <= $row + 2} {incr i} {
        for {set j [expr {$column - 2}]} {$j <= $column + 2} {incr j} {
            if {![dict exists $::nearby "$i $j"]} {
                continue
            }
            foreach anchor [dict get $::nearby "$i $j"] {
                if {abs([lindex $point 0] - [lindex $anchor 3]) + abs([lindex $point 1] - [lindex $anchor 4]) <= $::reach} {
                    return 1
                }
            }
        }
    }
    return 0
}
foreach anchor $anchors {
    add_anchor $anchor
}
set uncovered [dict create]
dict for {square points} $logic {
    foreach point $points {
        if {![covered $point]} {
            dict lappend uncovered $square $point
        }
    }
}

set unreachable 0
proc name_taken {name} {
    if {[$::block findInst ${name}_tielo] ne "NULL"} {
        return 1
    }
    return [expr {[lsearch -exact -index 0 $::anchors $name] >= 0}]
}
set suffixes {b c d e f g h}
while {[dict size $uncovered]} {
    set square ""
    dict for {key points} $uncovered {
        if {$square eq "" || [llength $points] > [llength [dict get $uncovered $square]]} {
            set square $key
        }
    }
    lassign $square row column
    set taken [llength [dict get $uncovered $square]]
    set count [expr {[dict exists $nearby $square] ? [llength [dict get $nearby $square]] : 0}]
    if {$count > [llength $suffixes]} {
        incr unreachable $taken
        dict unset uncovered $square
        continue
    }
    set name [format "spare_r%dc%d%s" $row $column [expr {$count ? [lindex $suffixes [expr {$count - 1}]] : ""}]]
    # A square may hold clusters of the placement stage that are not counted here: take the next free letter
    foreach suffix $suffixes {
        if {![name_taken $name]} {
            break
        }
        set name [format "spare_r%dc%d%s" $row $column $suffix]
    }
    if {[name_taken $name]} {
        incr unreachable $taken
        dict unset uncovered $square
        continue
    }
    set anchor [list $name $row $column {*}[clear_of_keepouts {*}[centre [dict get $uncovered $square]]]]
    add_anchor $anchor

    # Drop what the new cluster covers; if it covers nothing of its own square, that logic is out of reach
    set remaining [dict create]
    dict for {key points} $uncovered {
        set left {}
        foreach point $points {
            if {![covered $point]} {
                lappend left $point
            }
        }
        if {[llength $left]} {
            dict set remaining $key $left
        }
    }
    if {[dict exists $remaining $square] && [llength [dict get $remaining $square]] == $taken} {
        dict unset nearby $square
        foreach other $anchors {
            if {[lrange $other 1 2] eq [list $row $column]} {
                add_anchor $other
            }
        }
        incr unreachable $taken
        dict unset remaining $square
    } else {
        lappend anchors $anchor
    }
    set uncovered $remaining
}
puts "spares: [llength $anchors] clusters, [expr {[llength $anchors] - $grid_clusters}] of them for logic beyond\
    $::env(SPARE_REACH) um of the grid's; $unreachable cells out of reach"

# Build each cluster: the logic spares at its anchor, and a flop of each domain with registers in its square, at the
# centre of those registers
set tie_low [spare_master TIELOx1]
set tie_high [spare_master TIEHIx1]
set flop_master [spare_master $::env(SPARE_FLOP)]
set plan {}
set added 0
set area 0
foreach anchor [lrange $anchors $first_new end] {
    lassign $anchor cluster row column x y

    # Logic spares, all inputs on one tie cell, and a spare high tie for a later change
    set low [odb::dbInst_create $block $tie_low ${cluster}_tielo]
    set low_net [spare_net ${cluster}_low]
    [$low findITerm L] connect $low_net
    set high [odb::dbInst_create $block $tie_high ${cluster}_tiehi]
    set members [list $low $high]
    set records {}
    foreach entry $::env(SPARE_LOGIC) {
        lassign [split $entry :] name count
        set master [spare_master $name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${cluster}_${name}_$index]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $low_net
                }
            }
            lappend members $inst
            lappend records [list [$inst getName] $name logic ""]
        }
    }
    lay_out $members $x $y
    foreach inst $members {
        set_dont_touch [get_cells [$inst getName]]
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    set_dont_touch [get_nets [$low_net getName]]
    lappend records [list [$low getName] TIELOx1 tie ""] [list [$high getName] TIEHIx1 tie ""]
    incr added [llength $members]

    # Flops, each with its own tie cell
    set grid_cluster [expr {!$reach_step && [string equal $cluster [format "spare_r%dc%d" $row $column]]}]
    foreach domain $::env(SPARE_DOMAINS) {
        set key [list $domain $row $column]
        if {!$grid_cluster || ![dict exists $registers $key]} {
            continue
        }
        lassign [clear_of_keepouts {*}[centre [dict get $registers $key]]] flop_x flop_y
        set flop [odb::dbInst_create $block $flop_master ${cluster}_${domain}_flop]
        set flop_tie [odb::dbInst_create $block $tie_low ${cluster}_${domain}_tielo]
        set flop_net [spare_net ${cluster}_${domain}_low]
        [$flop_tie findITerm L] connect $flop_net
        foreach pin {D SI SE} {
            [$flop findITerm $pin] connect $flop_net
        }
        [$flop findITerm CLK] connect [dict get $clock_nets $domain]
        lay_out [list $flop_tie $flop] $flop_x $flop_y
        set_dont_touch [get_cells [$flop_tie getName]]
        set_dont_touch [get_nets [$flop_net getName]]
        foreach inst [list $flop $flop_tie] {
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
        lappend records [list [$flop getName] $::env(SPARE_FLOP) flop $domain] [list [$flop_tie getName] TIELOx1 tie $domain]
        incr added 2
    }
    lappend plan [list $cluster $row $column [expr {$x / double($units)}] [expr {$y / double($units)}] $records]
}
if {![llength $plan] && !$reach_step} {
    error "spares: no square holds $::env(SPARE_MIN_CELLS) logic cells"
}
if {[llength $plan]} {
    global_connect
}

# Plan of the clusters for the floorplan check and the spare figures, in JSON
set file [open $::env(STAGE_OUTPUT).spares.json w]
puts $file "{"
puts $file [format "  \"pitch_um\": %s, \"columns\": %d, \"rows\": %d, \"square_um\": \[%.4f, %.4f\]," $::env(SPARE_PITCH) \
    $columns $rows [expr {$square_width / $units}] [expr {$square_height / $units}]]
puts $file "  \"domains\": \[[join [lmap domain $::env(SPARE_DOMAINS) {string cat \" $domain \"}] {, }]\],"
puts $file "  \"clusters\": \["
set last [expr {[llength $plan] - 1}]
set index 0
foreach entry $plan {
    lassign $entry cluster row column x y records
    puts $file [format "    {\"name\": \"%s\", \"row\": %d, \"column\": %d, \"x\": %.3f, \"y\": %.3f, \"cells\": \[" $cluster $row $column $x $y]
    set cells [lmap record $records {
        lassign $record name master role domain
        format "      {\"name\": \"%s\", \"master\": \"%s\", \"role\": \"%s\", \"domain\": \"%s\"}" $name $master $role $domain
    }]
    puts $file [join $cells ",\n"]
    puts $file "    \]}[expr {$index < $last ? "," : ""}]"
    incr index
}
puts $file "  \]"
puts $file "}"
close $file
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $plan] $added [expr {$area / double($units) / $units}]]
