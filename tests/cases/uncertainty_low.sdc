# ----------------------------------------------------------------------
# uncertainty_low.sdc
# Functional constraints with one region's setup uncertainty cut
# ----------------------------------------------------------------------

source constraints/mcs_top.func.sdc

# deliberate fault: the check must reject this file
set_clock_uncertainty -setup 0 [get_clocks {gclk[3]}]
