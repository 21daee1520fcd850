..
   ----------------------------------------------------------------------
   ir_top_grid.rst
   Top supply grid over the ring SRAMs
   ----------------------------------------------------------------------

=====================================
Top supply grid over the ring SRAMs
=====================================

1 Starting point
================

On run R5 the top failed the static drop check on both rails, at 2.79% on
VDD (19.5 mV) and 2.77% on VSS (19.4 mV) against the top's limit of 2.0%.
The worst points were the ring SRAMs (fakeregfile_64x64), each drawing
5.2 mW (7.5 mA) at full load. The analysis feeds each rail over the whole
length of its M7 straps, which reach both die edges as supply pins, so M7
itself carries no current and the drop is all below it. Note that the
partitions' supply pins were also over the limit on R5, at 2.20% (15.4 mV),
hidden behind the SRAMs.

2 Split of the drop on R5
=========================

The split was read from the analysis' own branch currents (VDD.current.csv)
around the worst SRAM, slice 6, pseudo-channel 0. Each branch drop is its
current times the resistance of its shape, with the layer values that the
analysis uses (sheet resistance times length over width, and cut
resistance over the number of cuts). The path taken is the one of least
summed drop from an M7 strap to the worst M4 bar, which is the path along
which current flows. Its sum is 21.0 mV against the reported 19.5 mV, so
each part is good to about 7%.

.. table:: Table 1. Drop from the M7 straps to the worst ring SRAM, R5, VDD

   ==========================================  =========  =========
   part of the path                            drop       share
   ==========================================  =========  =========
   M6-M7 vias                                  0.4 mV     2%
   M6 straps, M7 strap to SRAM and across it   15.9 mV    76%
   M5-M6 vias                                  2.2 mV     10%
   M5 straps over the SRAM                     1.6 mV     8%
   M4-M5 vias                                  0.2 mV     1%
   SRAM's own M4 bars                          0.6 mV     3%
   ==========================================  =========  =========

The ring SRAMs lie half-way between two M7 pairs (21.6 um pitch), and
only three VDD straps on M6 (10.8 um pitch, 0.288 um wide, 1.32 ohm/um)
cross each 28 um tall SRAM. Each of these carries about 1.5 mA over the
3.6 to 8.1 um from its M7 strap to the SRAM's edge. The dense M5 straps
of R5 already give 126 M4-M5 vias a SRAM, so more vias into the bars or
more M5 straps could gain at most 1 mV.

The partitions' worst point is the north end of their M5 supply pins. The branch
currents show part of the partition's 7.69 mW entering at the short pin
shapes on each end of every strap, which is how the analysis spreads a
block's current over its pins. At the north edge the last M6 crossing stood
9.9 um from that end, and the 0.32 mA there over 9.9 um of M5 (38 ohm)
made 12.1 of the partition's 15.4 mV.

3 Attempts
==========

Every attempt was rebuilt from the floorplan on the partition of R5 and
judged by the sign-off check on the routed top.

**Attempt 1, M7 pitch 10.8 um.** Halving the M7 pitch puts an M7 pair
within 5.4 um of every point of the strip, so the M6 run to each SRAM is
at most about half as long. The SRAMs fell to 9.3 mV (1.33%), split 2.1 mV
on M6-M7 vias, 3.9 to 6.1 mV on M6, 2.2 mV on M5-M6 vias and 2.5 mV below.
The drop items passed, but only just, at 1.96% (13.7 mV) on VDD, because the
partitions' pins became the worst point and the M7 pitch does not reach
their M5 ends.

**Attempt 2, M6 pitch 5.4 um as well.** With twice the M6 straps an M6
crossing stands within 5.4 um of each end of the partitions' pins, and each
SRAM gets twice the M6 straps and M5-M6 vias.

The drop fell to 1.01% on VDD (7.1 mV) and 1.20% on VSS (8.4 mV). The
ring SRAMs now see 5.4 mV on VDD and 6.1 mV on VSS, split 0.8 mV on M6-M7
vias, 2.5 mV on M6, 0.7 mV on M5-M6 vias, 0.4 mV on M5 and its vias and
1.7 mV in the SRAM's own M4 bars. The partitions' pins read 7.1 mV on VDD
and 7.2 mV on VSS, all of it on the 4.5 um of M5 beyond the last M6
crossing. The worst VSS point is a clock buffer at the end of a row beside
the ring SRAM of slice 6 (568.1, 57.2), fed along about 19 um of rails
from the nearest M5 strap.

The M6-M7 and M5-M6 via arrays in the routed database are the same two
definitions as on R5 (3 by 2 cuts at 0.34 by 0.08 um, and 1 by 2 cuts),
only more of them.

4 Results
=========

Table 2 compares the attempts. Slack is the router's own extraction at the
end of detailed routing (slow corner for setup, fast for hold), and the
overflow is that left after global routing.

.. table:: Table 2. Static drop, slack and routing per attempt

   ==================================  ===========  ===========  ===========
   figure                              R5           attempt 1    attempt 2
   ==================================  ===========  ===========  ===========
   M7 pitch                            21.6 um      10.8 um      10.8 um
   M6 pitch                            10.8 um      10.8 um      5.4 um
   drop on VDD, worst                  2.79%        1.96%        1.01%
   drop on VSS, worst                  2.77%        1.91%        1.20%
   worst point                         ring SRAM    partition    partition, VSS cell
   ring SRAM, VDD                      19.5 mV      9.3 mV       5.4 mV
   partition pins, VDD                 15.4 mV      13.7 mV      7.1 mV
   partition and top, VDD              3.29%        2.46%        1.51%
   partition and top, VSS              3.27%        2.41%        1.70%
   setup slack                         +92.1 ps     +117.6 ps    +141.8 ps
   hold slack                          +10.6 ps     +10.3 ps     +10.7 ps
   global route overflow, tracks       10           3            1
   detailed route violations           0            0            0
   M6 and M7 routing demand            7.5%, 4.0%   7.4%, 3.9%   7.5%, 3.9%
   ==================================  ===========  ===========  ===========

The sums add the partition's own 0.50% to the top's worst figure per rail,
against the specification's 3% per rail. Attempt 2 passes the top's
2.0% with half of it to spare and is the grid that is kept. The check's
lines on it, with its items::

   PASS  grid         7 of 7 items passed
   FAIL  ir           2 of 3 items passed
         pass drop/VDD: 1.0117 % (at most 2), 7.08 mV at u_chan_5 (487.224, 165.243)
         pass drop/VSS: 1.1979 % (at most 2), 8.38 mV at clkbuf_0__019287_ (568.134, 57.24)
         fail pending/drop/*: nothing fails under the pending row mcs_top:ir:drop/*: remove the row

The one failing item is the pending row for the top's drop, which has
nothing under it any more.

5 Not checked
=============

The DRC deck was not run on these layouts. The new vias are legal by
construction: the M6-M7 arrays keep the cut pitch of 0.34 by 0.08 um that
passed the deck on R5, the other via arrays are the same rules as before,
and the straps keep their widths and spacings, only their pitch changes.
Timing was not signed off and LVS was not run. The attempts ran on the
layout scripts of commit 37cd3cb, whose top settings differ from the kept
ones only in the grid lines and in the ECO hold margin, which the route
stages do not read.
