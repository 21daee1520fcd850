..
   ----------------------------------------------------------------------
   integration.rst
   Integration notes for the chip team
   ----------------------------------------------------------------------

===============================
Leticia-MCS integration notes
===============================

1 Block
=======

Leticia-MCS is delivered as one hard block, ``mcs_top``, which contains eight
placements of the partition ``chan_sched``. Its outline is about 570 x 186 um
(Specification, Section 8.3) and is frozen at RTL freeze from a routed
partition. All wide interfaces and both clocks are on the south edge, which
faces the HBM3 data path. The ports and their protocols are defined in the
Interface specification. The tools that run each step of the flow are listed
in tools/.

2 Clocks
========

The chip provides the two clocks of Table 1. Insertion is counted from the
port to any flip-flop at the SS corner with OCV, and skew includes OCV on the
unshared tree.

.. table:: Table 1. Clocks to provide

   ===========  =========  ====================================  =========  ======
   clock        frequency  source                                insertion  skew
   ===========  =========  ====================================  =========  ======
   ``mc_clk``   800 MHz    PHY PLL through the neighboring data  600 ps     100 ps
                           path, DFI 1:2 of the 1.6 GHz CK
   ``noc_clk``  1.0 GHz    mesh clock, asynchronous to           350 ps     80 ps
                           ``mc_clk``
   ===========  =========  ====================================  =========  ======

The ``mc_clk`` insertion of 600 ps matches that of the neighboring data
path. The chip tree should therefore reach the ``mc_clk`` pins of both blocks
at the same time, and ports between them can be timed without further
balancing. The Liberty views carry the insertion. The block assumes a setup
uncertainty of 40 ps on ``mc_clk`` and 30 ps on ``noc_clk``, and a hold
uncertainty of 10 ps. In the ``shift`` mode both clocks run at 100 MHz.

Table 2 gives the delay that the chip may spend outside the block on each
interface. The budgets assume a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load
on each port. No output depends combinationally on an input (Interface
specification, Section 2).

.. table:: Table 2. Port budgets

   ===========  ==============================================  ============  =======================
   interface    ports                                           clock         delay outside the block
   ===========  ==============================================  ============  =======================
   descriptors  ``desc_valid``, ``desc_data``, ``desc_ready``   noc_clk       400 ps input and output
   credits      ``credit_return``                               noc_clk       450 ps output
   commands     ``cmd_*``                                       mc_clk        550 ps output
   completions  ``cpl_valid``, ``cpl_parity_err``, ``cpl_tag``  mc_clk        500 ps input
   scan         ``scan_en``, ``scan_in``, ``scan_out``          shift, 10 ns  40% of the period
   ===========  ==============================================  ============  =======================

3 Resets
========

``mc_rst_n`` and ``noc_rst_n`` are active low and asserted asynchronously.
The block releases each through a synchronizer in its domain, and both clocks
must run while a reset is asserted, because all other flip-flops reset
synchronously. At power-up both resets are asserted together as the Interface
specification, Section 10, requires. They may be released in either order,
and ``desc_ready`` rises once both domains have finished their sequences.

Either reset may later be asserted alone, with the outcome given in the
Interface specification, Table 6. The points that concern the chip are these:

* The DRAM and the data path keep running through a reset of ``mc_clk``
  alone. After release the block waits a quiet period, ignores completions
  in it, then sends PRE and REFpb to all banks. The data path must complete
  each command within the quiet period. The sequence and the time until
  ``desc_ready`` rises are given in the Specification, Section 6.
* A reset of ``mc_clk`` returns all configuration registers to their defaults.
  The chip must program the timing registers and caps again before traffic.
* After a reset of ``mc_clk`` alone the requester keeps its credits. After a
  reset of ``noc_clk`` it holds none, and the block returns them.

4 Pins
======

The south edge carries one pin group per channel, from channel 0 in the west
to channel 7 in the east. Within a group the pins follow the order of the
neighboring data path: completions, commands of phase 0 and 1, credits, then
descriptors of pseudo-channel 0 and 1. The clocks enter at the middle of the
south edge between groups 3 and 4. Resets and scan ports are on the west
edge. Pin counts and pitches are derived in the Specification, Section 8.4,
and pin layers and positions are given in the LEF view.

5 Hand-off views
================

The views of Table 3 are built by ``make views`` from a clean checkout,
after the full flow, and are written to build/views/.

.. table:: Table 3. Hand-off views

   ============  ==================================================================  ==========
   view          contents                                                            corners
   ============  ==================================================================  ==========
   GDS           merged layout of the top, the eight partitions and the SRAM macros
   LEF           outline, pins and routing obstructions up to M7
   Liberty       port timing with clock insertion, for timing at the chip level      SS, TT, FF
   netlist       hierarchical Verilog with the eight ``chan_sched`` instances
   SPEF          parasitics of the routed top and of the partition
   SDC           constraints of the ``func`` and ``shift`` modes
   clock report  insertion and skew per region with OCV                              SS
   power report  idle and full-load power, cell and macro power apart                SS, TT
   ============  ==================================================================  ==========

Timing through the SRAM macros rests on typical-only models and is an
estimate, as are the macro power figures (Specification,
Section 7).

6 Power
=======

The block has one supply, with ``VDD`` and ``VSS`` pins on M7 and M6 and M7
straps across the whole die. Static IR drop within the block is held to 3%
of the supply per rail, shared as 2.0% in the top and 1.0% in each
partition, and measured from the M7 supply pins. The drop of the chip grid
up to those pins is outside this budget. The macro power taken in the
analysis is given in the Specification, Section 10.4. Clock gating is the
only power management, and the block has no power switches.

7 Requester and data path
=========================

The mesh requester and the data path must keep the following rules of the
Interface specification:

* A descriptor is sent only with a credit for the ring that its bank group
  selects, and credits return as pulses on ``credit_return`` (Section 4).
* Of two requests of one pseudo-channel to one address, where either is a
  write, the later one is sent only after the completion of the earlier one
  (Section 6.3).
* The data path reports each RD and WR once, with its tag (Section 6.1), and
  reports no more parity errors than Section 6.2 allows before the oldest
  replay has re-entered the window.
* To sustain the full command rate, the data path returns each completion
  within the latency derived in the Specification, Section 3.3.

8 Configuration
===============

Timing parameters and credit caps are written in band, by descriptors with
opcode ``0xF`` sent on the pseudo-channel ports like requests (Interface
specification, Section 3.2). A configuration descriptor uses a credit and a
ring slot, and it takes effect for commands issued after its broadcast. The
registers cannot be read back. They should be written after power-up and
after each reset of ``mc_clk``, before traffic starts. A timing value longer
than the quiet period (``t_refi`` aside) is not covered after a reset of
``mc_clk`` alone (Specification, Section 6).

9 Scan
======

The block has ten scan chains with a shared ``scan_en``. Chains 0 to 7 run
through the partitions, chain 8 through the registers of the top on
``mc_clk`` and its gated clocks, and chain 9 through those on ``noc_clk``
(Specification, Section 11). In the ``shift`` mode ``scan_en`` is 1, it
opens all clock gates through their test enable, and both clocks run at
100 MHz. In the ``func`` mode ``scan_en`` must be 0. The reset synchronizers
are outside the chains, so the resets are controlled from their ports during
test.
