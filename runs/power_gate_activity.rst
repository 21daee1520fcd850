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

The bench dumps the block from the window's start, which the window module
finds with the markers of the RTL runs, to the window's end, so a single run
covers each window. The cell models are marked as cells, and the dump lists
the ports of every cell under the cell's own scope, each with the value of
its net. A small C program counts each bit's transitions and its time at 1
and at X over the window, and ``saif_activity.py`` writes the counts as SAIF
with the scopes of the dump. A cell without a scope of its own would take
the activity of the nets at its pins from the netlists, but on run R5 every
cell has one. The dump takes several gigabytes, so it is deleted once
counted. The power script reads the SAIF with ``read_saif``, which sets a
cell pin from the port entry under the cell's scope. The report gives,
beside each figure, the share of pins whose activity comes from the
simulation or from a clock definition. It fails below 95%, on a partition
clock left to the timer's estimate, and when a window did not run to its
end. A simulation still running after 30 minutes is stopped and fails the
step.

Verilator was tried first. It had not finished translating the bench with
both netlists after 25 minutes at 13 GB, and its C++ for the partition alone
came to 234 MB, so it was dropped for these runs.

2 Results
=========

Table 1 compares the figures of run R5 with the RTL activity and with the
gate-level activity. Cell power excludes the SRAM macros, whose typical view
gives 8.0 mW idle and 106.7 mW under load at both corners.

.. table:: Table 1. Idle against full-load cell power, run R5

   ===================  ================  ================  ================
   activity             annotated pins    idle / full, SS   TT
   ===================  ================  ================  ================
   RTL, mapped          4.4%              21.5%             19.7%
                                          (20.1/93.5 mW)    (22.8/115.9 mW)
   gate level           100.0%            22.8%             20.8%
                        (1,878,814)       (19.4/85.1 mW)    (21.9/105.3 mW)
   ===================  ================  ================  ================

Both windows are complete (6,630 cycles idle from 10,114.375 ns, 3,000
cycles of workload from 1,096.875 ns), and the regional clocks are open for
5.7% of the idle window and all of the workload window. With every pin
simulated the ratio is 1.3 points (SS) and 1.1 points (TT) above the RTL
estimate, and it still misses the 15% target:

.. code-block:: text

   PASS power_annotation_idle_ss: 1878814 of 1878814 pins from the simulation (100.0%, limit 95%), unannotated 0
   FAIL power_ratio_ss: idle 19.375 mW (100.0% of pins annotated) over full 85.070 mW (100.0%) is 22.8% (limit 15%)
   FAIL power_ratio_tt: idle 21.936 mW (100.0% of pins annotated) over full 105.318 mW (100.0%) is 20.8% (limit 15%)

Table 2 lists the gate-level runs on the routed netlists. The first four
are those of the first attempt, all stopped by hand except the first, and
the third ran at 2 threads. The others ran one at a time or two side by side
at 4 threads on a shared machine, and the short ones end 200 cycles into
the workload window (``+activity_cycles=200``).

.. table:: Table 2. Gate-level runs of the bench

   ===============  =======  ==========  =========  =============  ========  =========================================
   cell models      window   recording   window     cycles         memory    time
                    module                                         (GB)
   ===============  =======  ==========  =========  =============  ========  =========================================
   marked as cells  no       none        idle       whole test               under a minute, test passed
   unmarked         yes      none        idle       whole test               first idle line after 3.5 minutes
   unmarked         yes      pins        idle       6,630          9 to 11   first idle line after 15 minutes, stopped
   marked as cells  yes      nets        workload   3,000          12.5      unfinished after 3 minutes, stopped
   unmarked         yes      none        workload   200            0.8       88 s
   marked as cells  yes      none        workload   200            0.8       91 s
   unmarked         yes      pins        workload   200            14.2      406 s
   marked as cells  yes      nets        workload   200            12.2      245 s
   marked as cells  yes      dump        workload   200            1.4       123 s, SAIF in 110 s
   marked as cells  yes      dump        idle       6,630          1.4       367 s, 1.6 GB dump, SAIF in 221 s
   marked as cells  yes      dump        workload   3,000          1.4       443 s, 3.9 GB dump, SAIF in 468 s
   ===============  =======  ==========  =========  =============  ========  =========================================

The simulator's own recording is what costs. Its memory grew through the
run to 12 to 14 GB within 200 cycles, whether it recorded the nets or every
pin, while the dump kept the run at the size of a run without one. Marking
the cells changed neither the pace nor the memory without recording. The
recording of nets alone gives the nets of the top and of each partition,
which also annotate every pin once copied to the cell pins from the
netlists (1,878,814 of 1,878,814 on the 200-cycle SAIF), but it is too slow
and too large for the whole windows. For the idle window the count of the
dump took 157 s of the 221 s spent on its SAIF, and each power run then
takes about 50 s and 2.7 GB.

3 Unchecked
===========

The 95% share, the partition clocks, the window checks and a dump with an
unknown signal were seen to fail on the cases in ``tests/cases`` (``make
test-power-report``). The counts of a dump were checked against a
count written in Python on the 200-cycle dump, which gave the same SAIF,
and by hand on a small dump. The figures of Table 1 come from the same commands
as ``make power-report``, run step by step. The whole ``make power-report``
then ran to its end in 31 minutes on a more loaded machine (simulations of
457 s and 511 s, power runs of 44 s to 54 s) and gave the same figures,
failing on the ratio alone. A bound of 20 s was seen to stop the idle
simulation with its message and fail the step. The time bound covers the
simulations only, and the writing of the SAIF (221 s and 468 s for the two
windows) has no bound of its own.
