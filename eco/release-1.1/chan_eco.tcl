# Partition ECO: drop count held at all ones

source $::env(ECO_DIR)/eco_steps.tcl

# Counter registers and their idle term
set registers {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend registers [eco_inst "u_ret_out.drop_count\[$bit\]\$_SDFFE_PP0P_"]
}
set idle [eco_net u_ret_out._1471_]
set d_pins [lmap register $registers {get_pins -of_objects [get_cells [$register getName]] -filter "direction == input && name == D"}]

# Check that the idle term, the inverse of a dropped beat leaving, reaches the counter alone
set reached [lsort -unique [lmap pin [get_fanout -from [get_nets [$idle getName]] -endpoints_only] {get_full_name $pin}]]
set expected [lsort -unique [lmap pin $d_pins {get_full_name $pin}]]
if {$reached ne $expected} {
    error "eco: [$idle getName] reaches [llength $reached] endpoints, not the counter's 16 D pins alone"
}
puts "eco: [$idle getName] reaches the 16 counter D pins alone"

extract_parasitics -for_timing
eco_report_paths "before" $d_pins
global_route -start_incremental

# Find each register's true output, the inverter on its QN
set outputs {}
foreach register $registers {
    set found ""
    foreach term [[[$register findITerm QN] getNet] getITerms] {
        set master [[$term getInst] getMaster]
        if {[string match INV* [$master getName]] && [$term isInputSignal]} {
            set found [[[$term getInst] findITerm Y] getNet]
            break
        }
    }
    if {$found eq ""} {
        error "eco: no inverter on [$register getName]/QN"
    }
    lappend outputs $found
}

# Detect all ones, four bits a gate
set quarters {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
    set inputs {}
    foreach pin {A B C D} bit [lrange $outputs [expr {4 * $quarter}] [expr {4 * $quarter + 3}]] {
        lappend inputs $pin $bit
    }
    lappend quarters [eco_gate eco_drop_full_$quarter AND4x1_ASAP7_75t_R $inputs Y]
}
set full [eco_gate eco_drop_full AND4x1_ASAP7_75t_R [list A [lindex $quarters 0] B [lindex $quarters 1] \
    C [lindex $quarters 2] D [lindex $quarters 3]] Y]

# Hold the counter once full: the idle term also holds it at all ones
set loads {}
foreach term [$idle getITerms] {
    if {[$term isInputSignal]} {
        lappend loads [[$term getInst] getName] [[$term getMTerm] getName]
    }
}
set hold [eco_gate eco_drop_hold OR2x2_ASAP7_75t_R [list A $idle B $full] Y]
eco_move_loads $loads $hold

eco_place
eco_route
eco_finish $d_pins
