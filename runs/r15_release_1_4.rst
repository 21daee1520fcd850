..
   ----------------------------------------------------------------------
   r15_release_1_4.rst
   Run R15, release 1.4
   ----------------------------------------------------------------------

=====================
Run R15, release 1.4
=====================

1 What was run
==============

Run R15 lays out both levels from the RTL of release 1.4 in the checkout,
with 8 layout threads, and checks them step by step: the partition's
``--record`` run of the checks that give figures, then its whole sign-off
run at the release bars beside the project's own checks and the gate-level
power windows, then the top's ``--record`` run of the same checks (its
power counts each partition from the partition's whole run), and the
top's whole run at the release bars. Seeds 2 to 9 of the partition's DRC
draw ran beside the top's runs. The top's first layout stopped in the
clock tree step, where one scan enable net stayed at 242.6 ps against the
240 ps ceiling with its largest driver; the tree step now splits such a
net once (Section 3), and the second layout passed.

The steps ended as follows (times in seconds)::

    pass layout, both levels (second try)            about 240
    pass partition --record run (9 checks)           746
    pass flat-timing                                 82
    OPEN clock-report (both ends of the nominal window, listed)   12
    pass scan-chan_sched, scan-mcs_top               35, 71
    pass four-state, awake-share, slvt-share         2, 103, 3
    pass layout-figures, pictures                    4, 33
    pass power windows                               825
    pass partition DRC seeds 2 to 9                  about 600 each, two at a time
    PASS signoff-chan_sched --release (28 checks)    1,096
    pass top --record run (10 checks)                2,192
    FAIL signoff-mcs_top --release (29 passed, mutants failed)   2,896
    pass handoff (34 views, manifest, 12 SDC checks, top views)   532
    pass top function checks with tests/mcs_rule_tb.sv (mutants 26 / 18)   about 700

The top's run at the release bars started while its ``--record`` run was
in its last checks, and its record check read the figures that run had
written.

2 What changed from release 1.3
===============================

A timing register write restarted every timer of the written class at the
class's ceiling, the bitwise OR of its loads, whether the wait had ended or
not and whatever the new value. Each rule of the bank state now keeps a
saturating count of the cycles since its earlier command and compares it
with the parameter in force, and a running REFpb busy time takes the change
of ``t_rfcpb``. Table 1 gives the tests that fail on release 1.3.

.. table:: Table 1. The timing write fault and its tests

   ==============================================  ================================  ===========================
   test                                            release 1.3                       release 1.4
   ==============================================  ================================  ===========================
   timing_write_kept, 15 registers, offsets 0-20   82 of 315 RD later, up to 16      none later
                                                   edges after entry (1 without)
   timing_write_lowered                            82 of 315 later, up to 16 edges   none later
   timing_write_raised_other (``t_wtr_s/l``)       38 of 42 later, up to 46 edges    none later
   timing_ras, ``t_ras`` raised to 60              PRE 64 cycles after ACT           60
   refresh busy, write in a running wait           6 of 7 cases wrong (128 -> 100    7 of 7 exact
                                                   at 90 cycles: 190 busy cycles)
   ==============================================  ================================  ===========================

The tests come from ``make test-partition`` and ``make test-refresh-busy``.
Every other partition test gives release 1.3's figures, and the main bench
passes all its runs (workload column rate 1.000, random run mean latency
69.85 cycles).

3 Layout
========

The partition grows from 37,101 to 37,960 synthesized cells and from
26,322 to 28,722 timed endpoints; utilization 52.2%, global route overflow
1 track, no router violation. The top's clock tree step sized its scan
enable tree as before, and three nets stayed over the 160 ps target with a
BUFx12f, one at 242.6 ps::

    net2063: BUFx12f_ASAP7_75t_R, 10 pins in x 480.6 to 661.5 um, y 57.6 to 59.9 um, worst 242.6 ps

Each such net now gets a BUFx12f at the mean position of the farther half
of its loads; the worst net fell to 163.4 ps. The top's setup margin at SS
fell from +158.8 to +78.1 ps, on a path of the top's own logic::

    setup/func/SS 0.078075 ns, u_slice_1.g_pc[0].u_retry.slot_allocated[61] to u_slice_1.u_gate_ctrl.enable

4 Results
=========

.. table:: Table 2. Release 1.3 and 1.4

   ===================================  =====================  =====================
   figure                               release 1.3 (R14)      release 1.4 (R15)
   ===================================  =====================  =====================
   partition setup / hold               +55.8 / +17.2 ps       +55.9 / +17.2 ps
   top setup / hold                     +158.8 / +13.1 ps      +78.1 / +14.3 ps
   flat setup / hold                    +41.5 / +13.6 ps       +37.8 / +13.7 ps
   partition power (sign-off workload)  8.168 mW               9.121 mW
   top power (sign-off workload)        258.42 mW              266.25 mW
   idle / full-load cell power, SS      10.886 / 83.711 mW     12.153 / 90.583 mW
   idle over full load, SS / TT         13.0% / 10.4%          13.4% / 10.4%
   mc_clk insertion with OCV            585.0 ps               582.5 ps
   mc_clk nominal arrivals              500.1 to 557.2 ps      498.9 to 554.8 ps
   SLVT share, flat                     1.9%                   3.4%
   partition mutants, all / control     29 / 18                27 / 16
   top mutants, all / control           26 / 16                25 / 18 (26 / 18 with the own bench)
   ===================================  =====================  =====================

The partition's power rises by 0.95 mW because the rule counts run every
cycle until they reach 4,095, where release 1.3's timers stopped at the
end of each wait; full-load cell power is 8.2% above release 1.3's, over
the bound of release 1.1's 85.9 mW plus 2%.

The top's run at the release bars fails mutants alone::

    FAIL  mutants      1 of 2 items passed, 2369 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The new RTL changed the top's draw. Survivor 19 stores ``t_rtp`` with bit
10 taken as 0 in the test for a zero wait, which only a value of 1025
shows, and the locked main bench writes no such value. The project's own
bench tests/mcs_rule_tb.sv, listed as an extra bench of the top, writes
``t_rtp`` and ``t_wrpre`` of 1025 and judges RD and WR to PRE at the pins
with the bench's own DRAM checker. It passes on the RTL and fails on a copy
with the mutant (``RD to PRE (t_rtp) is 10 cycles, needs 1025``), so the
top catches 26 of 30 outside a release. The release bars count the main
bench alone.

5 Open after this run
=====================

The clock report, the top's DRC window share and the column rate at
window depths 12 and 13 stand in signoff/pending with the figures above,
and the top fails mutants at the release bars, so the design is not signed
off. The partition's DRC draws read 119 of 128
windows (93.0%); the top's whole run read 332 of 1,656 (20.0%). Not run: a
clean-clone rebuild of these layouts, further top DRC seeds, ATPG.
