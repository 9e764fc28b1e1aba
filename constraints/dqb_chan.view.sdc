# Timing view additions

# Give the channel reset an arrival on cclk, so that the view carries the check of its synchronizers; the
# partition's own bound on the wire, a maximum delay without hold, still applies
set_input_delay 0 -clock cclk [get_ports crst_n]

# Free the test controls, so that one view carries the shift arcs too: scan_in, scan_en and the scan outputs behind
# their scan_mode gates, against the bclk and cclk pins, which both carry scan_clk at the top in scan mode. The top
# holds both controls by case analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
