..
   ----------------------------------------------------------------------
   r1_r4_first_routed.rst
   Runs R1 to R4, first routed layouts of both levels
   ----------------------------------------------------------------------

======================================================
Runs R1 to R4, first routed layouts of both levels
======================================================

1 What was run
==============

R1 routed the partition of run P5 in detail, with the routed repair at SS
and FF, to measure its routed cell area. R2 set the partition core from that
area and took both levels from synthesis to GDS. R3 buffered every port, and
R4 matched the partition's two clock insertions. Timing in this record is at
SS with 5% OCV on extracted parasitics; hold is the worse of SS and FF.

.. table:: Table 1. Routed runs

   ===  =======  ==========  ============  ==========  ===========  =============  ============  =======
   run  commit   level       core rows     setup (ps)  hold (ps)    cell area      utilization   markers
   ===  =======  ==========  ============  ==========  ===========  =============  ============  =======
   R1   ab8027a  chan_sched  606           +50.7       +12.5        6,083 um2      48.0%         0
   R2   b395959  chan_sched  578           +50.0       +14.3        6,131 um2      50.4%         0
   R2   b395959  mcs_top     --            +158.9      +11.2        --             --            0
   R3   a16c735  chan_sched  578           +46.3       +10.4        6,088 um2      50.0%         0
   R3   a16c735  mcs_top     --            +162.4      +7.3         --             --            0
   R4   b5b3830  chan_sched  578           +42.8       +12.0        6,106 um2      50.2%         0
   R4   b5b3830  mcs_top     --            +97.6       +8.1         --             --            0
   ===  =======  ==========  ============  ==========  ===========  =============  ============  =======

Cell area includes taps and leaves out fill and decaps. Markers are the
router's own count after fill. Each partition stage takes under a minute,
and both levels reach GDS in about ten minutes on six threads.

2 Partition core
================

Run R1 ended with 6,083 um2 of cells, 5% above the placed area of run P3.
The routed repair added 792 hold buffers at FF, which the earlier stages,
timed at SS alone, had not seen. The core of 606 rows left 48.0%, so it
was set to the routed area over 0.50, 578 rows, and R2 to R4 all routed at
50.0 to 50.4%.

3 Scan ports across the die
===========================

After the top's clock tree in R2, scan_in[5] to scan_in[7] missed setup in
the functional mode by up to 65 ps. They entered on the west edge and ran
600 um to their partitions, against the budget of 40% of the period for a
port. Bits 0 to 7 of the scan ports now leave the die under their own
slices, at the end of each channel's pin group, and the top's own chains 8
and 9 stay on the west edge.

4 First whole run of the partition
==================================

The sign-off run on R2's partition failed three checks, and passed the 24
others that apply (bench, coverage, mutants, equivalence, RTL match, LVS,
routing, slack at every corner, power among them)::

   FAIL  crossings    1 of 2 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 41 ports meet logic with no buffer or pad between
   FAIL  record

gclk and mc_clk of the partition are one clock at the top, so they are now
declared related clocks. Every port that switches gets a buffer at the
edge (R3). The record check wants the run's figures in runs/signoff.csv,
which a run with ``--record`` writes.

5 Clock pins of the partition
=============================

Flat timing of R3 failed hold inside every partition, by up to 22 ps at FF,
from gclk registers to mc_clk registers. The top's tree balances registers,
and it sees the partition's registers through the clock tree latencies of
its timing view. The partition's mc_clk tree serves 700 registers and was
about 60 ps shorter than gclk's 5,400, so the top delivered mc_clk to the
pin 47 ps after gclk, where the partition's constraints allow 20 ps.

.. table:: Table 2. Clock arrivals of u_chan_0 at FF, in ps

   ================================  ============  ============
   arrival                           R3            R4
   ================================  ============  ============
   gclk pin                          128           147
   mc_clk pin                        173           147
   gclk registers, pin and view      232 to 254    251 to 273
   mc_clk registers, pin and view    252 to 263    269 to 281
   ================================  ============  ============

In R4 the partition's tree stage adds buffers after the mc_clk pin until
the mean register arrivals of the two clocks are within half a buffer.
Three BUFx4 left them 9 ps apart at SS, and the top then delivered both
pins within 1 ps.
Flat timing of R4 then met hold in both modes at SS and FF (Table 3).

.. table:: Table 3. Flat timing of run R4, worst slack in ps

   ======  ======  ======  =====
   mode    corner  setup   hold
   ======  ======  ======  =====
   func    SS      +43.7   +30.5
   func    FF      +393.9  +8.5
   shift   SS      +212.7  +30.5
   shift   FF      +530.2  +8.5
   ======  ======  ======  =====

6 GDS
=====

R3's GDS had lost every via: a make variable defined later in the
Makefile left the technology LEF out of the merge, and the reader drops
vias it cannot place with warnings alone. The sign-off LVS of R3 found
985,401 missing shapes. The merge now stops unless its first LEF is a
technology LEF, and R4's GDS carries the vias.

7 Not run
=========

R1 to R3 had no whole sign-off run of the top. The partition's run on R3
was stopped once LVS had failed, and the top's once its crossings had been
listed; both runs were repeated on R4.
