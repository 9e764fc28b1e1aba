# Output budgets kept in hand by the repairs

# An output's budget counts from the register nearest the clock's mean arrival, and the timer credits the clock path
# that the launching register shares with that reference. At the top the reference lies beside the output stage, so
# the cell-packer outputs met with up to 63 ps of that credit and missed by 13.9 ps without it (run top-r18); a
# reference elsewhere, as in flat timing, gives little of it. The repairs therefore see these outputs' budgets
# raised by a margin that stands for the credit, and the reports after them see the budgets of the constraints.
proc set_output_margin {scale} {
    foreach {ports clock share margin} $::env(OUTPUT_REPAIR_MARGIN) {
        if {![info exists ::output_margin_reference($clock)]} {
            set ::output_margin_reference($clock) [at_mean_arrival $clock]
        }
        set period [get_property [get_clocks $clock] period]
        set_output_delay {*}$::output_margin_reference($clock) -max [expr {$share * $period + $scale * $margin}] \
            [get_ports $ports]
        puts "output margin: $ports held [expr {$scale * $margin}] ps inside their budget on $clock"
    }
}
