..
   ----------------------------------------------------------------------
   spec.rst
   Specification, floorplan and clocking of Leticia-MCS
   ----------------------------------------------------------------------

===========================
Leticia-MCS specification
===========================

1 Design
========

Leticia-MCS schedules DRAM commands for eight HBM3 channels, which are sixteen
pseudo-channels, of an AI training accelerator. Request descriptors arrive
from the on-chip mesh on ``noc_clk`` and wait in SRAM rings, one ring per bank
group of each pseudo-channel. On ``mc_clk`` each pseudo-channel moves them
into a window and in each cycle issues the oldest request whose bank is ready.
Commands leave on the DFI command bus of the channel, two phases per
``mc_clk`` cycle. An issued request is held in a retry list until the data
path confirms it, and a request reported with a parity error is issued again
ahead of new work.

The block is built in ASAP7 at 800 MHz from about 206,000 placed cells and 32
SRAM macros. The ports, descriptor formats, configuration registers and the
outcome wherever two requests meet are defined in the Interface
specification, which is authoritative where this document summarizes it. The
HBM3 timing parameters and their defaults are those of the Interface
specification, Table 3.

The figures in this document are planned values and first estimates.
Measured figures are kept in the README and in the run records under runs/.
The tools that run each step of the flow are listed in tools/.

2 Levels and units
==================

The block has two levels, listed in Table 1. The module and instance names are
used by the sign-off configurations and must not change.

.. table:: Table 1. Levels

   =========  ==============  ===============================  ===============  ================================================
   level      module          instances                        cells (planned)  macros
   =========  ==============  ===============================  ===============  ================================================
   top        ``mcs_top``     1                                77,000           16 ``fakeregfile_64x64``, 16 ``fakeram7_128x64``
   partition  ``chan_sched``  8, ``u_chan_0`` to ``u_chan_7``  24,000 each      none
   =========  ==============  ===============================  ===============  ================================================

The planned counts are synthesized cells without buffers and ties, and the
sign-off ceilings are twice these. The top was first estimated at 14,000
cells, on the assumption that the retry lists' slot state would live in the
retry SRAMs. The sixteen retry lists of 128 slots each keep their allocated,
issued and generation bits and the replay queue in flip-flops instead,
because the completion match and the free-slot search read every slot's
state in one cycle, which an SRAM read one word at a time cannot give. These
bits, their slot decoders and the free-slot search bring the top to 77,000
cells. The partition came to 35,930 cells against its planned 24,000
(Section 8.1).

The units are listed in Table 2. Counts of top units are for the whole block
and counts of partition units are per partition. Each top unit except the
configuration unit and reset control belongs to one channel slice.

.. table:: Table 2. Units

   ===============  =========  =====  ===================  ==================================================================
   unit             level      count  clock                function
   ===============  =========  =====  ===================  ==================================================================
   ingress          top        16     noc_clk write,       input register, four rings of 16 descriptors in one two-clock
                                      gclk read            SRAM, Gray-coded pointers in both directions
   credit arbiter   top        8      noc_clk              turns freed ring slots into credit pulses within the channel cap
   retry list       top        16     gclk                 retry slot per request, descriptor copy in a single-port SRAM,
                                                           completion and parity handling, replay queue, window credits
   configuration    top        1      mc_clk               decodes configuration descriptors, holds the registers,
                                                           broadcasts timing parameters, passes caps to noc_clk
   gate control     top        8      mc_clk               wake logic, enable register and clock gate of one region
   reset control    top        1      mc_clk and noc_clk   reset synchronizers, ring clear after a reset of either domain
   window           partition  2      gclk                 ``WINDOW_DEPTH`` entries, age matrix, same-address dependency
                                                           matrix
   bank state       partition  2      gclk                 open row of 16 banks, cycles since the earlier command of each
                                                           timing rule as a stamp of one free count, four-activate window
   pick             partition  2      gclk                 ready check, oldest-ready select and rule update in one cycle
   refresh          partition  2      mc_clk               refresh interval, debt and busy counters, wake request,
                                                           post-reset sequence
   command output   partition  1      gclk                 phase slots and output registers
   parameter copy   partition  1      gclk                 local copy of the broadcast timing parameters
   ===============  =========  =====  ===================  ==================================================================

Configuration descriptors travel through the rings like requests. On the
read side they go to the configuration unit and take no retry slot and no
window entry.

3 Pipeline and latency
======================

3.1 Latency budget
------------------

The Interface specification, Section 9, limits the latency from the
``noc_clk`` edge that accepts a descriptor to its column command at the pins
to 12 cycles, with the row open and no contention, and to 14 cycles from a
gated state. Table 3 gives the planned stages.

.. table:: Table 3. Descriptor to command pins

   ================================================  ====================  ==============
   stage                                             clock                 mc_clk cycles
   ================================================  ====================  ==============
   port register, SRAM write and write pointer       noc_clk, two edges    1.6
   pointer synchronizer, two stages and phase        mc_clk                3.0
   ring select and SRAM read                         gclk                  2
   window entry in the partition                     gclk                  1
   pick and partition output register                gclk                  1
   output register at the top                        gclk                  1
   total                                                                   9.6
   ================================================  ====================  ==============

Two ``noc_clk`` edges of 1.0 ns are 1.6 cycles of 1.25 ns. The synchronizer
takes its two stages plus up to one cycle of phase between the clocks. The
total of 9.6 cycles leaves 2.4 cycles below the limit of 12 for stages that
placement may call for. The SRAM read stage rests on a typical-only model,
and its timing is an estimate (Section 7).

In a gated region the write side's activity level (Section 10.1), taken
through two stages at the same edge at which the synchronized write pointer
would show the write, first sets the wake enable register, and the clock
gate opens at the following edge. The pointer synchronizers start with the
level and show the write by the time the gate has opened. The read side
therefore starts two cycles late, which gives 11.6 cycles against the limit of
14. Because the wake enable is formed after the crossing, the gate must sit
early in the clock tree (Section 9).

3.2 Pick loop
-------------

The pick completes in one cycle. The ready check reads the bank state, the
oldest ready entry is selected through the age matrix, and the rules of the
selected bank take the command, so that the check in the next cycle sees it.
The stamps of row command rules load one cycle later, from registered
commands, and their rules read the age of that cycle as one.
Back-to-back column commands to different bank groups (``t_ccd_s`` of 1)
depend on this loop, and it is the critical path of the partition. Of the
1,250 ps period, uncertainty, clock-to-Q and setup leave about 1,000 ps of
logic at the SS corner, which is about 35 gate levels. Same-address
dependency bits are computed at window entry and add one AND gate to the
ready term.

3.3 Retry slots
---------------

The single port of the retry SRAM takes one write per cycle at window entry.
A replay read takes the port for one cycle and stalls window entry in that
cycle. Window entry also stalls while no retry slot is free.

A slot is held from window entry until its completion is taken. At one column
command per cycle the 128 slots of a pseudo-channel cover 128 cycles of
holding time. Up to ``WINDOW_DEPTH`` cycles are spent in the window and 2
cycles in the output registers. The data path must therefore return a
completion within about 110 cycles of the command at the pins to sustain the
full rate.

4 Ordering
==========

The ordering outcomes are defined in the Interface specification, Section 6.3.
Requests of one pseudo-channel to different addresses issue in any order.
Requests to the same bank, row and column issue their column commands in
arrival order, which the window keeps with a dependency bit per older
same-address entry. A replay issues ahead of later requests to its address,
and replays to one address keep the order in which their errors were reported.
A row command and a column command of one cycle never address the same bank,
because both picks decide from the state at the start of the cycle.

The rules that were settled after the plan are listed in Section 13.

5 Clocks and modes
==================

The clocks are given in Table 4. Clock names in the constraints are the names
in the first column.

.. table:: Table 4. Clocks

   =============  ===================================  ===========  ============  ==============  ===================================================
   clock          source                               func period  shift period  setup/hold      reaches
                                                                                  uncertainty
   =============  ===================================  ===========  ============  ==============  ===================================================
   ``mc_clk``     port ``mc_clk``                      1.25 ns      10 ns         40/10 ps        gate controls, configuration, ring synchronizers,
                                                                                                  refresh units, each behind local gates
   ``gclk_0`` to  clock gate of slice i at the top,    1.25 ns      10 ns         40/10 ps        partition i, ingress read side, retry lists and
   ``gclk_7``     net ``gclk[i]``                                                                 port registers of slice i
   ``noc_clk``    port ``noc_clk``                     1.00 ns      10 ns         30/10 ps        ingress write side, credit arbiters
   =============  ===================================  ===========  ============  ==============  ===================================================

``mc_clk`` and the regional clocks form one synchronous clock, and paths between
them are timed as ordinary paths. Clock ``gclk_i`` is defined on the output of
slice i's clock gate, whose net is ``gclk[i]``; the clock names carry no
brackets, so that constraints written back by a timer read the same. The top delivers a partition's ``gclk`` and
``mc_clk`` pins within 20 ps of each other. ``noc_clk`` is asynchronous to
both, and each crossing goes through a synchronizer, a Gray-coded pointer or a
request/acknowledge handshake. The refresh interval counters stay on the
ungated ``mc_clk``. The other registers outside the regions sit behind local
gates on ``mc_clk`` or ``noc_clk`` that open when they change (Section 10.1).

The block has two modes. In ``func`` the scan enable is 0. In ``shift`` the
scan enable is 1, it drives the test enable of the clock gates so that all
gates are open, and each clock runs at 100 MHz.

6 Resets
========

Each domain has a separate active-low reset, ``mc_rst_n`` and ``noc_rst_n``,
asserted asynchronously and released through a synchronizer in its domain.
All other flip-flops reset synchronously, because ASAP7 scan flip-flops have
no asynchronous reset. While ``mc_clk`` logic is in reset the gate enables
are forced on, so that the reset reaches the gated flip-flops. What each reset
does at the ports is given in the Interface specification, Section 10. Table 5
gives what it does inside.

.. table:: Table 5. Reset of one domain

   ==================  ==================================================  ===============================================
   reset alone         resets                                              keeps running
   ==================  ==================================================  ===============================================
   ``noc_rst_n``       ingress write side, credit arbiters, ring contents  windows, bank state, retry lists, refresh,
                                                                           configuration (which sends the caps again)
   ``mc_rst_n``        every ``mc_clk`` and ``gclk`` register, ring        ingress write side and credit arbiters, which
                       contents, configuration registers                   keep the credits that the sender holds
   ==================  ==================================================  ===============================================

The DRAM and the data path keep running through a reset of ``mc_clk`` alone,
and the cleared bank state cannot be trusted. After release the block waits a
quiet period of 256 cycles, ignores completions in that time, then
precharges and refreshes all banks. The quiet period exceeds the longest
DRAM timer at its default (``t_rfcpb``, 128 cycles) and must exceed the
longest completion latency of the data path. A timing register programmed
above 256 cycles (``t_refi`` aside) is not covered. With the default timings
the precharges of 16 banks take 32 cycles, because a pseudo-channel has a
row slot every second cycle, and 16 REFpb at ``t_rrefd`` take about 96 more.
The rings are cleared meanwhile by the handshake of Section 13, and
``desc_ready`` rises about 400 cycles (0.5 us) after the release.

After a reset of ``noc_clk`` alone the rings are cleared on both sides, the
caps are sent again and ``desc_ready`` rises once they have arrived.

7 Memories
==========

The macros are listed in Table 6. Each sits behind a wrapper module, and the
project supplies simulation models of both, because the installed models are
empty or have the wrong ports.

.. table:: Table 6. Memories

   ==============  =======================  =====  ===============  ======================  =============================================
   use             macro                    count  size             clocks                  organization
   ==============  =======================  =====  ===============  ======================  =============================================
   ingress rings   ``fakeregfile_64x64``    16     8.36 x 28.0 um   write noc_clk,          four rings of 16 descriptors, address bits 5:4
                                                                    read gclk               select the ring, write mask tied on
   retry list      ``fakeram7_128x64``      16     16.72 x 21.6 um  gclk                    one descriptor per retry slot
   ==============  =======================  =====  ===============  ======================  =============================================

Both macros have timing views at the typical corner only. Their timing arcs
carry a 10% derate at all corners, and slacks that rest on them are
estimates. The macro power figures of Section 10.4 rest on the same abstract
models and are estimates as well. Pins are on M4 along one long edge and face
the slice logic.

8 Floorplan
===========

8.1 Partition
-------------

The partition core is set from the routed partition at 50% utilization, as
Table 7 derives. Utilization is the routed standard-cell area, with taps and
without fill and decaps, over the core area, and it must stay within 50 +/-
3%. The first estimate of 24,000 cells was exceeded by 50% at the first
synthesis (35,930 cells), and clock tree, scan and repair added 5% to the
placed area, not the 15 to 30% first assumed.

.. table:: Table 7. Partition core

   ==========================================  ====================================  ===============
   quantity                                    derivation                            value
   ==========================================  ====================================  ===============
   routed cell area, first routed partition    run R1                                6,083 um2
   core at 50% utilization                     6,083 / 0.50                          12,166 um2
   core width                                  1,444 sites of 0.054 um               77.98 um
   core height                                 578 rows of 0.27 um                   156.06 um
   core area                                   77.98 x 156.06                        12,169 um2
   outline, 0.54 um core spacing               (77.98 + 1.08) x (156.06 + 1.08)      79.06 x 157.14 um
   routed utilization with this core           run R3, 6,088 / 12,169                50.0%
   ==========================================  ====================================  ===============

The width of 78 um keeps the die near 3:1 with eight partitions in a row,
and the height follows from the area.

The partition has no macros. Its signals route up to M5, with power straps
and supply pins on M5. All its pins are on the south edge.

8.2 Top strip
-------------

The eight partitions stand in one row along the north edge. Between them and
the south edge runs the top strip, cut into eight slices of one partition
pitch. A slice holds the four SRAMs of its channel, two on each side with pins
facing inward, and between them the ingress, retry, credit and gate control
logic and the port registers. The configuration unit, reset control and clock
roots sit at the middle of the strip. Command wires from a partition cross the
strip on M5 to M7 over the SRAMs, while descriptors stay within the strip.

The 32 macros take 9,520 um2 (16 of 234 um2 and 16 of 361 um2). The top's
own logic is 77,000 synthesized cells, mostly the retry lists' slot state
(Section 2), and 105,000 placed cells with scan, the clock trees and
repair, measured on the routed top of run R5. The strip is therefore 58 um tall, with a 3 um gap
below the partitions, and its rows are about half full once routed. Within a
slice the four SRAMs take 50 um of the 89 um pitch.

The top routes up to M7. M6 straps every 5.4 um and M7 pairs every 10.8 um
cover the whole die and join the M5 straps of the partitions and the M4 pins
of the SRAMs. Supply pins of the top are on M7. Most of the drop at an SRAM
lies in the M6 run from the nearest M7 strap, which sets these pitches.

8.3 Die
-------

Table 8 derives the die from the routed partition's outline.

.. table:: Table 8. Die outline

   =====================================================  ===================================  ==========
   dimension                                              derivation                           size
   =====================================================  ===================================  ==========
   slice pitch, partition and one channel                 79.06 + 10.00                        89.06 um
   core width, eight slices                               8 x 89.06, rounded up to a site      712.48 um
   die width, core spacing of 1.08 um on each side        712.48 + 2 x 1.08                    714.64 um
   strip, top cells and SRAMs, and its gap                226 rows of 0.27 um (58 + 3 um)      61.02 um
   partition rows                                         582 rows of 0.27 um (157.14 um)      157.14 um
   die height                                             61.02 + 157.14 + 2 x 1.08            220.32 um
   die area                                               714.64 x 220.32                      157,449 um2
   aspect ratio                                           714.64 / 220.32                      3.24:1
   =====================================================  ===================================  ==========

Channels between partitions are 9.98 um on the site grid and must not
exceed 12 um. The strip height of 58 um holds the 28 um ring SRAMs, the
21.6 um retry SRAMs and the top's own 105,000 placed cells, which fill about
half of its rows.

8.4 Pins
--------

All wide interfaces leave on the south edge in one group per channel, from
channel 0 in the west to channel 7 in the east, in the pin order of the
neighboring data path. The clocks enter at the middle of the south edge,
between groups 3 and 4. Resets and scan ports are on the west edge. Table 9
counts the pins of one channel group from the Interface specification,
Table 1, in their order from west to east.

.. table:: Table 9. Pins of one channel group

   =====  ==============================  ===============================================  ====  =======
   order  interface                       ports                                            pins  clock
   =====  ==============================  ===============================================  ====  =======
   1      completions                     ``cpl_*`` of both pseudo-channels                20    mc_clk
   2      commands, phase 0               ``cmd_row_*`` and ``cmd_col_*`` of phase 0       43    mc_clk
   3      commands, phase 1               ``cmd_row_*`` and ``cmd_col_*`` of phase 1       43    mc_clk
   4      credits                         ``credit_return`` of the 8 rings                 8     noc_clk
   5      descriptors, pseudo-channel 0   ``desc_valid``, ``desc_ready``, ``desc_data``    66    noc_clk
   6      descriptors, pseudo-channel 1   ``desc_valid``, ``desc_ready``, ``desc_data``    66    noc_clk
   total                                                                                   246
   =====  ==============================  ===============================================  ====  =======

The 246 pins share the 71 um slice pitch, one pin per 0.29 um, which is one
in six M5 tracks at the 48 nm pitch. The south edge carries 1,970 pins (8
groups and 2 clocks) on 570 um, and the west edge 23 (2 resets and 21 scan
pins). The total of 1,993 equals the Interface specification, Table 1. Note
that each group mixes descriptors bound for the top's SRAMs with the
commands of its partition.

Table 10 counts the partition pins from the Interface specification, Table 7.

.. table:: Table 10. Pins of one partition

   ==============================================  =====
   group                                           pins
   ==============================================  =====
   ``gclk``, ``mc_clk``, ``rst_n``                 3
   ``win_*`` inputs                                74
   ``win_release``, ``win_ready``                  4
   ``cfg_*``                                       18
   ``cmd_*``                                       86
   ``wake_*``                                      2
   ``scan_*``                                      3
   total                                           190
   ==============================================  =====

The 190 pins on the 61 um south edge take one per 0.32 um, about one in seven
M5 tracks.

9 Clock plan
============

Both clock pins sit at the middle of the south edge. ``mc_clk`` runs in a
trunk along the strip to each slice, where the clock gate of the slice is
placed at the foot of its partition, early in the tree. The gated branch feeds
the ``gclk`` pin of the partition and the gated logic of the slice, and a
matched free branch feeds the ``mc_clk`` pin of the partition. The
flip-flops of the top are balanced to the arrival in the partitions, and all
``mc_clk`` flip-flops arrive between 500 and 550 ps nominal. Port registers
of one interface are kept within 30 ps of the mean arrival of their clock.

Nominal means SS without OCV. Insertion and skew are budgeted at the SS
corner with 5% OCV in Table 11. The tree is built to a window, not to a
ceiling: with OCV the insertion lies between 560 ps, the sum of the segments
before the margin, and 600 ps.

.. table:: Table 11. Clock budget at SS with OCV

   ====================================================  =============  ================
   segment                                               block-wide     within partition
   ====================================================  =============  ================
   ``mc_clk`` port to a slice clock gate                 200 ps
   clock gate and wire to partition pins                 60 ps
   partition pin to any flip-flop                        270 ps
   late OCV on the whole path                            30 ps
   margin                                                40 ps
   ``mc_clk`` insertion, port to any flip-flop           600 ps
   nominal arrival spread                                50 ps          50 ps
   OCV on the unshared tree                              50 ps          30 ps
   ``mc_clk`` skew                                       100 ps         80 ps
   ``noc_clk`` insertion                                 350 ps
   ``noc_clk`` skew                                      80 ps
   ====================================================  =============  ================

Skew is counted with OCV on the part of the tree that two flip-flops do not
share, so the nominal spread gets only half of each skew limit. Two
flip-flops in different partitions share little more than the root, and 5%
late on about 500 ps of one path and early on the other adds 50 ps. Within a
partition the unshared part is at most the 270 ps tree and its wire, which
adds 30 ps. The 600 ps insertion balances the block with the neighboring data
path.

The gate enable register is clocked from the balanced tree like any other
flip-flop, and only the clock gate sits early. The enable launches at about
550 ps and must reach the gate before its next edge at about 1,450 ps.
Clock-to-Q, the setup of the gate, uncertainty and OCV take about 300 ps of
these 900 ps, which leaves about 600 ps for the enable path.

The gate takes the OR of the enable register and the
partition's busy flag (``wake_busy``), which rises at the edge at which the
partition launches a command. The flag keeps the gate open for the next edge,
at which the slice's output registers take the command, also where the
enable register falls at the launch edge. The flag launches from the gated
branch inside the partition, at about 610 ps at SS, and passes one OR gate
to the gate. Both paths to the gate must close without an exception at all
corners. The reset reaches
the partition's parity register through the two synchronizer stages and the
partition's reset register, and a command passes the slice's output register,
so four registers in all. The pins therefore keep the partition's parity: a
row command of pseudo-channel 0 appears at an even ``mc_clk`` edge, counted
from the first edge that samples ``mc_rst_n`` high, and one of
pseudo-channel 1 at an odd edge.

10 Power
========

10.1 Regional clock gates
-------------------------

The partition and slice of each channel form one region behind one clock gate.
At least 80% of ``mc_clk`` flip-flops must be behind a regional gate. The
refresh units, the configuration unit, the gate controls and the synchronizers
stay outside the regions. By first estimate they hold about 600
flip-flops per partition and 1,100 in the top, about 9% of the 67,000
``mc_clk`` flip-flops. The wake conditions are given in the Interface
specification, Section 8. A timing rule not yet met does not keep a region
awake, because the free count from which each rule reads the cycles since its
earlier command stops while the gate is closed, so that the rule holds longer,
never shorter.

From release 1.2 most of the logic outside the regions also sits behind
local gates, listed in Table 12a. In every state that reset and the
protocol can reach, a register behind one of these gates would otherwise
load the value it holds, or a value that nothing reads (the refresh unit's
bank index outside a refresh), so the refresh, configuration and caps gates
leave the ports unchanged cycle for cycle. The ring pointer gates can delay
a read by one or two cycles when a region wakes for another reason right
after a write, within the budget of Section 3.1. Only each pseudo-channel's refresh interval
counter (``t_refi`` / 16 steps) must see every ``mc_clk`` edge, because a
refresh falls due on time whether the region is awake or not. The
synchronizer stages of the control levels (reset status, ready, ring clear
steps, caps handshake) also keep their free-running clock.

.. table:: Table 12a. Local gates outside the regions

   ===================  ==================  ===========================================  ==================================================
   unit                 clock               registers                                    gate open while
   ===================  ==================  ===========================================  ==================================================
   refresh unit         ``mc_clk``          quiet period, refresh events, debts, due     reset, quiet period, interval step, REFpb issued
                                            flags, debt clear, sequence done             or seen a cycle before
   refresh unit         ``mc_clk``          urgent and wake levels                       reset, or a level's next value differs
   refresh unit         ``mc_clk``          16 busy timers (``t_rfcpb``), start copy     reset, a timer runs or starts
   ring write side      ``noc_clk``         read pointer synchronizers (40 stages)       a written descriptor is not yet seen read, a ring
                                                                                         clear or ``mc_clk`` reset, a write in flight
   ring read side       ``mc_clk``          write pointer synchronizers (40 stages)      reset, the write side's activity level, or the
                                                                                         region's gate enable
   configuration unit   ``mc_clk``          pick, pending write, caps, wake, broadcast   reset, a request registered or taken, a pick,
                                                                                         write, wake or broadcast under way
   cap crossing         ``noc_clk``         acknowledge, caps valid, cap values          reset, request seen or acknowledge high
   ===================  ==================  ===========================================  ==================================================

A ring pointer synchronizer may stop because a pointer only moves towards
the other side's pointer, or is cleared by the ring clear handshake or a
reset of both domains. Once the write side sees every read pointer equal to
its write pointer in the open state, the read pointers cannot move, and both
stages hold their final value. The write side sends this as a registered
level, ``ring_active``, which rises at the edge that moves a write pointer
and falls once every write has been seen read. The read side synchronizes
the level in two stages of its own and clocks its pointer synchronizers
while the level or its region's gate enable is up. The level also wakes the
region, at the edge at which the first pointer stage would have seen the
write, so the latency from a gated region is unchanged. A region stays
awake a few cycles longer after its last descriptor is read, until the
level falls.

Synthesis adds clock gates to enabled registers in both domains. The
``noc_clk`` port registers and the write clock of each ring SRAM are gated by
the descriptor valid, so an idle mesh port toggles only its valid register.

10.2 Idle awake share
---------------------

With no traffic a region wakes only for refresh, under the rules of the
Interface specification, Section 7. A pseudo-channel owes a REFpb every
3,120 / 16 = 195 cycles. A wake clears all debts in the region, and the next
wake comes when a bank's debt reaches ``ref_wake`` (2) again, at least
``t_refi`` later. In steady state each bank is refreshed once per wake and
the bank that triggered it twice, and the two pseudo-channels refresh in
their alternating row cycles. Table 12 derives the awake time per wake with
the default registers. The better order refreshes the triggering bank first and
gives it the second REFpb at cycle 128, after ``t_rfcpb``. The worse order
refreshes it last, at cycle 90, and again at 218.

.. table:: Table 12. Awake share of one region in idle

   ============================================================  ============  ===========
   term                                                          better order  worse order
   ============================================================  ============  ===========
   wake enable and gate opening                                  2             2
   16 REFpb at ``t_rrefd``, second REFpb of the triggering bank  128           218
   output registers                                              2             2
   ``wake_hold``                                                 16            16
   awake cycles per wake                                         148           238
   wake interval, at least ``t_refi``                            3,120         3,120
   awake share                                                   4.7%          7.6%
   ============================================================  ============  ===========

Each region must be awake for at most 10% of cycles in an idle block with
refresh running, which leaves at least 2.4 points of margin.

10.3 Idle power and threshold voltages
--------------------------------------

Idle cell power, with refresh running, must be at most 15% of full-load cell
power. Cell power counts standard cells only, and macro power is reported
beside it. The ratio is judged at SS and 100 C, where SLVT leakage is about 40
times that of RVT, and is also reported at the typical corner. RVT is the
default, LVT is used on critical paths and SLVT only on the pick loop. SLVT
cells must stay at most 35% of cells. Because of their leakage, their share
is kept far below that limit to protect the idle ratio.

10.4 Static IR drop
-------------------

Static IR drop must stay within 3% of the supply per rail. Because the drops of
the two levels add, the budget is shared as 1.0% in a partition and 2.0% in
the top. The analysis adds 1.5 mW per ``fakeregfile_64x64`` and 2 mW per
``fakeram7_128x64`` to the power of their timing views, which comes to about
5.2 mW and 4.1 mW per SRAM at full load, 18.6 mW per slice and 149 mW for the
block (estimate).

11 Test
=======

Scan chains stay within one clock domain and need no lockup latches.
Table 13 lists the chains, with lengths at a third of the cells.

.. table:: Table 13. Scan chains

   ========  ===============================================  ==================  ================
   chain     flip-flops                                       clock               length (estimate)
   ========  ===============================================  ==================  ================
   0 to 7    partition ``u_chan_0`` to ``u_chan_7``           gclk and mc_clk     8,000 each
   8         top registers on ``mc_clk`` and ``gclk``         gclk and mc_clk     3,100
   9         top registers on ``noc_clk``                     noc_clk             1,600
   ========  ===============================================  ==================  ================

No chain ends on a synchronizer's first stage, and the reset synchronizers
stay outside the chains. Shift runs at 100 MHz with all clock gates open
(Section 5), and the scan ports have 40% of the shift period outside the
block. The longest chain takes 80 us to load at 10 ns per bit.

12 Sizing parameter
===================

``WINDOW_DEPTH`` in ``chan_sched`` sets the entries of each window. It is 16
as planned and accepted from 12 to 24. The age and dependency matrices grow
with the square of the depth and the entries linearly, which makes it the
parameter that moves the size of the partition most. It is set once, after the
first synthesis, to bring the partition nearest 24,000 cells. One entry per
pseudo-channel is kept for replays, and ``WINDOW_DEPTH - 1`` entries hold new
requests. The column rate of the Interface specification, Section 9, holds
at depths from 14 to 24 with the bank groups in turn and at random. At 12
and 13 it holds with the bank groups in turn, and falls to about 0.93 and
0.945 with reads to banks drawn at random, because a bank closed for its
refresh collects about ten requests in the window (decision 11).

13 Decisions
============

The rules below were settled after the first version of this plan. The
Interface specification defines them at the ports.

1. One window entry per pseudo-channel is kept for replays. A new request
   enters only while two entries are free, and a replay while one is. While
   new column commands are held after a parity error, replays already in the
   window still issue. Without both rules a parity error taken with a full
   window would stop the commands that free entries and hang the
   pseudo-channel (Interface specification, Section 6.2).

2. A bank whose oldest window entry is a row miss takes no column command
   from the next cycle on, until it has been precharged and activated for
   that row, so one younger row hit can still issue in the cycle after the
   last older request to the bank. An earlier rule
   held the bank only in a cycle with PRE ready, which let younger row hits
   keep the oldest request waiting. A bank whose refresh debt reaches
   ``ref_urgent`` likewise takes no new ACT or column command until it has
   been refreshed (Interface specification, Sections 6.3 and 7).

3. One unit of the cap of a channel is reserved for each of its eight rings,
   and caps below 8 are taken as 8. A ring with no charge can always receive
   a credit, so no bank group starves while the others hold the shared units
   (Interface specification, Section 4.2).

4. Two requests to one address, one of them a write, may be outstanding
   together and issue in acceptance order. A requester that needs the result
   of the write waits for the earlier request's completion before it sends
   the later one. A request that issued before a parity error is not held
   back by the replay, so a replayed read could otherwise return the data of
   a later write, and a replayed write could overwrite it (Interface
   specification, Section 6.3).

5. A replay that enters the window sets a dependency on itself in each
   younger same-address entry already there. Entry normally sets
   dependencies only in the new entry, toward older ones, but a replay enters
   as older than the entries present. Without this step a younger request
   could overtake the replay (Interface specification, Section 6.3).

6. After a reset of either domain the rings are cleared by handshake. Each
   side keeps its outgoing Gray pointers through its own reset, so the other
   side never sees a pointer jump. The write side then advances a two-bit
   Gray step count, and the read side echoes each step once it has acted.
   An odd step stops reading and clears the pointers, and an even step
   reopens the rings. ``desc_ready`` rises and credits are returned only
   after the echo. This keeps a half-reset pointer from being read as new
   descriptors or freed slots (Interface specification, Sections 4.1 and
   10).

7. The hold on new column commands after a parity error ends only once the
   replay has been written into the window, not when it is read from the
   retry list. Otherwise a new request to the same address could be picked
   in the cycle between.

8. A request that enters the window in the cycle its older same-address
   entry issues sets no dependency on that entry. A dependency set there
   would never be cleared, and the request would wait for ever.

9. Lowering a cap below the present charge of its channel still grants the
   reserved credit of an empty ring. Otherwise a sender that waits on that
   ring would hang until other rings drain (Interface specification,
   Section 4.2).

10. ``t_rfcpb`` is specified from 3 to 256 cycles, and within this range a
    REFpb closes its bank for exactly ``t_rfcpb`` cycles, counted on
    ``mc_clk``. A value of 2 or less (a written 0 is taken as 1) is outside
    the range and is kept as written. A REFpb then closes its bank only
    until the next row cycle of its pseudo-channel, two cycles later, which
    meets such a value at the pins. Like every timing register,
    ``t_rfcpb`` may be written while traffic and refresh run. A REFpb whose
    busy time still runs when the new value reaches the refresh unit takes
    the new value, as if it had been issued with it: the end moves by the
    change, and comes at once where the new end has passed. A busy time that
    has ended is not opened again. A REFpb and the next command to its bank
    are therefore at least the smallest value in force between them apart,
    which meets the rule above, so the write needs no quiet period.

11. Under traffic a refresh that is not urgent goes to one bank at a time.
    A bank precharged for refresh takes its REFpb before any ACT, and then
    serves its requests before any further REFpb that it owes (Interface
    specification, Section 7). A refreshed bank is closed for ``t_rp``,
    ``t_rfcpb`` and ``t_rcd``, about 150 cycles, in which reads spread over
    all banks bring it about ten requests. Two banks closed at once, a bank
    activated again and refreshed only at ``ref_urgent`` with others, or a
    bank kept closed for its whole debt would leave too few window entries
    for the other banks to hold the column rate of the Interface
    specification, Section 9.

Decisions 7 to 9 came from the protocol models, which are described with
their properties and counterexamples in "Leticia-MCS protocol model
checks", Sections 4 and 5.
