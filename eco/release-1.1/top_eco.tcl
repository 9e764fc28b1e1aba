# Top ECO: GRANTS_IGNORED held at all ones

source $::env(ECO_DIR)/eco_steps.tcl

# Counter registers and the idle term of their count
set registers {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend registers [eco_inst "u_credit.sts_grants_ignored\[$bit\]\$_DFFE_PP_"]
}
set idle [eco_net net7260]
set d_pins [lmap register $registers {get_pins -of_objects [get_cells [$register getName]] -filter "direction == input && name == D"}]

# Check that the count's idle term, a buffered copy of the ignored-grant flag's QN, reaches the counter alone
set reached [lsort -unique [lmap pin [get_fanout -from [get_nets [$idle getName]] -endpoints_only] {get_full_name $pin}]]
set expected [lsort -unique [lmap pin $d_pins {get_full_name $pin}]]
if {$reached ne $expected} {
    error "eco: [$idle getName] reaches [llength $reached] endpoints, not the counter's 32 D pins alone"
}
puts "eco: [$idle getName] reaches the 32 counter D pins alone"

extract_parasitics -for_timing
eco_report_paths "before" $d_pins
global_route -start_incremental

# Detect a zero bit from the registers' QN pins, four bits a gate, then sixteen; not every bit has an inverter
# on QN to give its true value
set zeros {}
for {set eighth 0} {$eighth < 8} {incr eighth} {
    set inputs {}
    foreach pin {A B C D} register [lrange $registers [expr {4 * $eighth}] [expr {4 * $eighth + 3}]] {
        lappend inputs $pin [[$register findITerm QN] getNet]
    }
    lappend zeros [eco_gate eco_ignored_zero_$eighth OR4x1_ASAP7_75t_R $inputs Y]
}
set halves {}
for {set half 0} {$half < 2} {incr half} {
    set inputs {}
    foreach pin {A B C D} part [lrange $zeros [expr {4 * $half}] [expr {4 * $half + 3}]] {
        lappend inputs $pin $part
    }
    lappend halves [eco_gate eco_ignored_zero_half_$half OR4x1_ASAP7_75t_R $inputs Y]
}
set full [eco_gate eco_ignored_full NOR2x1_ASAP7_75t_R [list A [lindex $halves 0] B [lindex $halves 1]] Y]

# Hold the counter once full: the idle term also holds it at all ones
set loads {}
foreach term [$idle getITerms] {
    if {[$term isInputSignal]} {
        lappend loads [[$term getInst] getName] [[$term getMTerm] getName]
    }
}
set hold [eco_gate eco_ignored_hold OR2x2_ASAP7_75t_R [list A $idle B $full] Y]
eco_move_loads $loads $hold

eco_place
eco_route
eco_finish $d_pins
