# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

# Libraries: slow corner, the first threshold flavour first, macros last
set_thread_count [setting THREADS 4]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# Keep unit borders for counts, but optimize across them
set_keep_hierarchy -all -across

# Keep every register of the RTL under its own name, so the RTL comparison can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set options [list -top $top]
foreach parameter [setting SYNTH_PARAMETERS] {
    lappend options -parameter $parameter
}
foreach box [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}[setting SYNTH_FILES]

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Drop the clocks that the mode's clock muxes deselect. Synthesis cuts paths at a case-analysis port but does not
# carry the constant through a mux, so it would see the scan clock on every muxed register and time false paths.
foreach clock [setting SYNTH_IDLE_CLOCKS] {
    delete_clock [get_clocks $clock]
}

# Build, with stages kept for the equivalence check
synthesize -stages [setting SYNTH_STAGES $reports/stages]

# Reports and netlist
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate -path_count 4 > $reports/estimate.txt
write_register_record $reports/registers.tsv
write_netlist -flat -paths $output
