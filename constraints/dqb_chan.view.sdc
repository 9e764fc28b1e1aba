# Timing view additions

# Give the channel reset an arrival on cclk, so that the view carries the check of its synchronizers; the
# partition's own bound on the wire, a maximum delay without hold, still applies
set_input_delay 0 -clock cclk [get_ports crst_n]
