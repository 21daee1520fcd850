# ----------------------------------------------------------------------
# ci_unconstrained.sdc
# Partition constraints that leave the wake outputs open
# ----------------------------------------------------------------------

source constraints/chan_sched.func.sdc

# The read is clean, but wake_busy and wake_refresh end no timed path
unset_output_delay -clock mc_clk [get_ports {wake_busy wake_refresh}]
