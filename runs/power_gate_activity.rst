..
   ----------------------------------------------------------------------
   power_gate_activity.rst
   Idle and full-load power from gate-level activity
   ----------------------------------------------------------------------

===============================
Power from gate-level activity
===============================

1 Method
========

Until now the power runs took their activity from an RTL SAIF of the bench
windows, mapped by name onto the registers, input ports and RTL clock gates
of the routed netlists. That set 4.4% of the pins (83,289 of 1,878,814 on
run R5), and the timer propagated the rest, which cannot judge a ratio of
15%.

``make power-report`` now runs the idle and workload windows on the netlists
of the measured stage (``6_final.v`` of the top and of the partition, placed
eight times) in the four-state simulator. The bench is the main testbench
with the two netlists in place of the RTL, the package kept for the bench's
types, the kit's cell models and the SRAM models of ``tb/models``. The kit
models its RVT cells alone, so each LVT and SLVT cell is simulated with the
RVT model under its own name. The models keep their function without their
timing part, whose checks otherwise drive the delayed copies of the inputs.
Scan enable stays low and scan inputs are held at zero during the windows.

The window markers are those of the RTL runs. A first run prints the
window's start, and a second records the activity of every pin below the
bench's instance of the block from that start to the window's end. The
power script reads that SAIF with ``read_saif``. The report gives, beside
each figure, the share of pins whose activity comes from the simulation or
from a clock definition. It fails below 95%, on a partition clock left to
the timer's estimate, and when a window did not run to its end.

Verilator was tried first. It had not finished translating the bench with
both netlists after 25 minutes at 13 GB, and its C++ for the partition alone
came to 234 MB, so it was dropped for these runs.

2 Results
=========

Table 1 compares the figures of run R5 with the RTL activity and with the
gate-level activity.

.. table:: Table 1. Idle against full-load cell power, run R5

   ===================  ================  ================  ==========
   activity             annotated pins    idle / full, SS   TT
   ===================  ================  ================  ==========
   RTL, mapped          4.4%              21.5%             19.7%
                                          (20.1/93.5 mW)    (22.8/115.9 mW)
   gate level           not measured      not measured      not measured
   ===================  ================  ================  ==========

The gate-level windows did not finish. Table 2 lists the runs on the routed
netlists, all stopped by hand except the first.

.. table:: Table 2. Gate-level runs of the bench

   =====================  ==============  =========  =======  =====================================
   cell models            window module   recording  threads  progress
   =====================  ==============  =========  =======  =====================================
   marked as cells        no              no         4        idle test passed in under a minute
   unmarked               yes             no         4        first idle line after 3.5 minutes
   unmarked               yes             pins       2        first idle line after 15 minutes,
                                                              9 to 11 GB for each window
   marked as cells        yes             nets       4        workload window unfinished after
                                                              3 minutes, 12.5 GB
   =====================  ==============  =========  =======  =====================================

The recording runs took their start from the RTL windows (10,114.375 ns for
idle, 1,096.875 ns for workload). Which of the three changes costs the most
was not isolated. At the pace of the third row the idle window alone takes
well over an hour, which is too long for a step of the sign-off.

3 Unchecked
===========

The 95% share, the partition clocks and the window checks were seen to
fail on the cases in ``tests/cases`` (``make test-power-report``), and the
window cut and the pin-level SAIF were checked on small netlists only. The
whole ``make power-report`` has not yet run to its end on the routed
netlists, so its time as a step of the sign-off is not known.
