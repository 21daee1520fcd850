# ----------------------------------------------------------------------
# ci_unmatched.sdc
# Partition constraints with a misspelled port pattern
# ----------------------------------------------------------------------

source constraints/chan_sched.func.sdc

# win_vald* matches no port, so the read warns and the delay is lost
set_input_delay -clock gclk -max 250 [get_ports win_vald*]
