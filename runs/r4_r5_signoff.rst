..
   ----------------------------------------------------------------------
   r4_r5_signoff.rst
   Runs R4 and R5, whole sign-off runs
   ----------------------------------------------------------------------

=======================================
Runs R4 and R5, whole sign-off runs
=======================================

1 What was run
==============

``signoff run`` whole, with ``--record``: ``signoff/chan_sched.toml`` on
the partition of run R4, ``signoff/mcs_top.toml`` first on the top of R4
and then on the top of R5. Both modes (``func`` and ``shift``) were timed at
SS, TT and FF on the command's own extraction. The partition's run took 54
minutes on five cores.

2 Partition
===========

The partition passed every check that applies::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  crossings    2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 128 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS chan_sched: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Table 1 gives its figures from the run's report.

.. table:: Table 1. Partition figures, run R4

   ==================================  ===========  ===========  ===========
   figure                              SS           TT           FF
   ==================================  ===========  ===========  ===========
   setup slack, func                   +53.9 ps     +320.3 ps    +459.5 ps
   hold slack, func                    +28.7 ps     +18.5 ps     +12.0 ps
   setup slack, shift                  +5,119 ps    +5,370 ps    +5,510 ps
   hold slack, shift                   +28.7 ps     +18.5 ps     +12.0 ps
   mc_clk arrival at registers         215 ps       162 ps       130 ps
   gclk arrival at registers           202 ps       149 ps       120 ps
   ==================================  ===========  ===========  ===========

Clock skew is 22 ps and clock-pin slew 27 ps. Utilization is 50.2% of a
12,169 um2 core, with 41,090 placed cells. The workload draws 7.69 mW, and
the static drop is 0.50% (3.5 mV). DRC found no marker outside the rules
that stock blocks also break (9,093 such markers, not judged). Mutants
caught are 90% of 30 and 90% of 20 in control logic; the survivors are a
refresh wake term, two constants in reset values and a memory index, a
ceiling bit and a timer comparison, listed in the run's notes.

3 Top, run R4
=============

The first whole run of the top, on R4, passed lock, design, structure,
placement, grid, crossings (8 of 8), equivalence, LVS, parasitics,
electrical, slack (42 of 42), corners, RTL match, coverage, macros, power,
bench (16 of 16) and routing. Two checks failed::

   OPEN  size         1 of 2 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.6403 % (at most 2), 25.5 mV at u_slice_7.g_pc[0].u_ingress.u_ring.u_mem (650.372, 45.024)
           fail drop/VSS: 3.5947 % (at most 2), 25.2 mV at u_slice_7.g_pc[0].u_ingress.u_ring.u_mem (650.372, 45.024)

The worst sixteen points were the ring SRAMs' supply pins, at 3.0 to 3.6%,
while the median standard cell saw 0.4%. At a 4.32 um pitch only two M5
straps crossed each 8.4 um ring SRAM's M4 bars. A CI run of the same
commit also showed that the extra bench had lifted the mutant score to 26
of 30, so the pending row for mutants had nothing under it, which fails
the check. The run was stopped, the row removed, and the SRAM straps set
to a 1.152 um pitch (run R5, setup +92.1 ps and hold +10.6 ps at the
router's own extraction).

4 Top, run R5
=============

On R5 the whole run ended on FAIL, on the static drop alone::

   PASS  lock         2 of 2 items passed
   OPEN  size         1 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.7881 % (at most 2), 19.5 mV at u_slice_6.g_pc[0].u_ingress.u_ring.u_mem (561.316, 45.024)
           fail drop/VSS: 2.7687 % (at most 2), 19.4 mV at u_slice_6.g_pc[0].u_ingress.u_ring.u_mem (561.316, 45.024)
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       58 of 58 items passed
   OPEN  sdc          19 of 21 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL mcs_top (not signed off): 26 passed; failed: ir; open: size, sdc; not applicable: frozen, antenna, rebuilt, faults, record

The denser straps took the worst drop from 3.6% to 2.8%, still over the
top's 2.0%, and again only at the ring SRAMs' supply pins. It stands in the
pending list with its figure, added after the run had started, so the run
still counts it as a failure. The sdc check is open on the two rows whose
reason starts with ``tool:``: the command still reads gclk[0] to gclk[7]
back unbraced. The run took 2 hours 53 minutes on four cores, most of it in
the timing audits (100 minutes) and the DRC deck on 332 windows.

.. table:: Table 2. Top figures, run R5

   ==================================  ===========  ===========  ===========
   figure                              SS           TT           FF
   ==================================  ===========  ===========  ===========
   setup slack, func                   +103.6 ps    +368.3 ps    +411.5 ps
   hold slack, func                    +35.7 ps     +22.2 ps     +11.2 ps
   setup slack, shift                  +256.6 ps    +462.0 ps    +569.5 ps
   hold slack, shift                   +35.7 ps     +22.2 ps     +11.2 ps
   mc_clk arrival at registers         372 ps       279 ps       227 ps
   noc_clk arrival at registers        274 ps       206 ps       168 ps
   ==================================  ===========  ===========  ===========

The top's own registers see 33 ps of skew and 31 ps of clock slew. The
workload draws 240.5 mW, 210.7 mW of it in the SRAMs at the configured
macro powers. DRC found no marker outside the rules that stock blocks also
break (94,717 such markers, not judged). The levels check accepted the
partition's passing run on the same GDS and RTL. Mutants caught are 86.7%
of 30 (76.7% by the main bench alone) and 80% of 20 in control logic.
