# Taps and power grid stage

source $::env(FLOW_DIR)/open_stage.tcl

# Taps, with rows cut around the macros for their keep-out
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT_TAG) \
    -endcap_master TAPCELL_ASAP7_75t_$::env(PRIMARY_VT_TAG) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Rows under the partitions, which the keep-out took: each channel port's buffers and clock mux belong there, straight
# between the die's pins and the partition's. Placed farther off, they took 116 ps of a port's budget (run top-r8).
if {[info exists ::env(PARTITION_MASTER)]} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set core [$block getCoreArea]
    set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    set tap_width [$tap_master getWidth]
    set tap_step [expr {int($::env(TAP_DISTANCE) * [$block getDefUnits] / $site_width) * $site_width}]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {[$core xMin] + int(ceil(double([$box xMin] - [$core xMin]) / $site_width)) * $site_width}]
        set x1 [expr {[$core xMin] + int(floor(double([$box xMax] - [$core xMin]) / $site_width)) * $site_width}]
        set sites [expr {($x1 - $x0) / $site_width}]
        # The row against the partition's edge stays out: its upper rail would lie on that edge, under the partition
        for {set y [$core yMin]} {$y + 2 * $row_height <= [$box yMin]} {incr y $row_height} {
            # Take the orientation of the rows beside it at the same height
            set orient ""
            foreach row $rows {
                if {[lindex [$row getOrigin] 1] == $y} {
                    set orient [$row getOrient]
                    break
                }
            }
            if {$orient eq ""} {
                error "no row at [expr {$y / double([$block getDefUnits])}] um to copy beside [$inst getName]"
            }
            set name "[$inst getName]_strip_row$added"
            odb::dbRow_create $block $name $site $x0 $y $orient HORIZONTAL $sites $site_width

            # Taps at both ends and every tap distance between
            set places [list $x0]
            for {set x [expr {$x0 + $tap_step}]} {$x < $x1 - 2 * $tap_width} {incr x $tap_step} {
                lappend places $x
            }
            lappend places [expr {$x1 - $tap_width}]
            foreach x $places {
                set tap [odb::dbInst_create $block $tap_master "${name}_tap$x"]
                $tap setOrient $orient
                $tap setLocation $x $y
                $tap setPlacementStatus FIRM
            }
            incr added
        }
    }
    puts "rows: $added rows under the partitions"
}

# Grid from the plan
source $::env(GRID_PLAN)

# Save the stage
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
