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
        set buffer [[lindex $terms 0] getInst]
        if {[only_resets [[$buffer findITerm Y] getNet]]} {
            set_dont_touch [get_cells [$buffer getName]]
        }
        continue
    }
    set name [string map {\[ _ \] _} [$port getName]]
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$port getName]]] -buffer_cell BUFx4_ASAP7_75t_$flavour \
        -buffer_name ${name}port -net_name ${name}port]
    set_dont_touch $buffer
}
detailed_placement

# Build every tree with the skew bound of the plan, less a reserve for routing
set clock_buffers [lmap size $::env(CTS_BUFFER_SIZES) {string cat BUF$size _ASAP7_75t_ $flavour}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)

# Hang each partition's scan_clk pin on the leaf net of its bclk pin. Both carry the muxed bclk root, but the
# partition's view gives scan_clk no tree inside, so the builder would clock that pin like a register, 200 ps
# after the bclk pin, and the partition's cclk side would then run late in scan mode.
foreach inst [$block getInsts] {
    if {![info exists ::env(PARTITION_MASTER)] || [[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
        continue
    }
    set scan_clock [$inst findITerm scan_clk]
    set leaf [[$inst findITerm bclk] getNet]
    $scan_clock disconnect
    $scan_clock connect $leaf
}

# Read the constraints again, so that port delays count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits, setup and hold against the trees, then legalize
# Repair the nets of ports under case analysis too: scan_en is constant in this mode, and sign-off judges its slew
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN) -case_ports
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
