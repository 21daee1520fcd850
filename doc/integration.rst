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
placements of the partition ``chan_sched`` and 32 SRAM macros. Its outline is
714.64 x 220.32 um (Specification, Section 8.3). All wide interfaces and both
clocks are on the south edge, which faces the HBM3 data path. The ports and
their protocols are defined in the Interface specification. The tools that
run each step of the flow are listed in tools/.

Figures in this document marked R5 come from the routed top of run R5 with
the partition of run R4, the layouts of the last whole sign-off runs. They
will be replaced by the figures of the release run, from the reports that
``make handoff`` places beside the views.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` builds the views of Table 1 from the final routed databases
into build/handoff/, after ``make signoff``. It stops when a routed database,
a sign-off report or a sign-off parasitics file is missing. Each level has a
folder of its own, and the reports lie beside them.

.. table:: Table 1. Hand-off views

   ==============  ========================================  ==========  ==================================================
   view            files                                     corners     made by
   ==============  ========================================  ==========  ==================================================
   GDS             ``chan_sched.gds``, ``mcs_top.gds``                   routed DEF streamed with the cells' layouts. The
                                                                         top has the partition's GDS merged in, and the
                                                                         SRAMs stay empty cells, since the kit has no
                                                                         layout for them
   LEF             ``chan_sched.lef``, ``mcs_top.lef``                   abstract of the routed database, with signal
                                                                         pins, supply pins and obstructions by layer
   Liberty         ``LEVEL_ss.lib``, ``LEVEL_tt.lib``,       SS, TT, FF  timing model of the routed database, one session
                   ``LEVEL_ff.lib``                                      per corner, from the ``func`` constraints without
                                                                         their driving cell, with propagated clocks and
                                                                         the router's parasitics
   timing netlist  ``LEVEL.v``                                           routed database, without fill, decap and tap cells
   LVS netlist     ``LEVEL.pg.v``                                        routed database with supply connections and all
                                                                         cells, since the decaps hold devices
   SPEF            ``LEVEL_ss.spef``, ``LEVEL_tt.spef``,     SS, TT, FF  copies of the sign-off run's extraction
                   ``LEVEL_ff.spef``
   SDC             ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   modes       copies of the constraints of both modes
   clock report    ``clock_report.txt``                      SS          ``make clock-report`` on both routed levels
   power report    ``power_report.txt``                      SS, TT      ``make power-report``
   manifest        ``MANIFEST.csv``                                      ``make handoff``
   ==============  ========================================  ==========  ==================================================

The Liberty views are written with one corner loaded per session, because a
session with several corners gives every view the slow corner's
clock-to-output. The driving cell is left out of the constraints, else the
model would count it into every arc from a clock port. The timer reports
that path exceptions with ``-through`` or ``-to`` are left out of the models,
so the models can be tighter than the block is.

The constraint files call ``at_mean_arrival``, a helper of the sign-off
command that takes port delays from the register clock pin nearest the mean
clock arrival. Where that helper is absent, these calls must be replaced
by a reference pin of the chip team's choice.

2.2 Manifest
------------

``MANIFEST.csv`` has one row per file, with the columns of Table 2.

.. table:: Table 2. Manifest columns

   =====================  ==============================================================
   column                 contents
   =====================  ==============================================================
   ``file``               path below build/handoff/
   ``level``              ``chan_sched`` or ``mcs_top``
   ``view``               gds, lef, liberty, netlist, netlist_pg, spef, sdc,
                          clock_report or power_report
   ``corner_mode``        SS, TT, FF, func, shift, or all
   ``commit``             commit of the checkout, followed by ``dirty`` when tracked
                          files differ from it
   ``sha256``             sum of the file
   ``judged_by_signoff``  the sign-off runs that judged this very file, with their
                          verdicts, or ``no``
   ``note``               pins and layers of a LEF, clock tree paths of a Liberty view,
                          estimate marks, FAIL lines of a report
   =====================  ==============================================================

Before the manifest is written, every view is checked for its content: the
design name in netlists and SPEF, signal pins, both supply pins and
obstructions in a LEF, the library name and clock tree paths in a Liberty
view, and the rows of both reports. A file that a sign-off run lists among
its inputs must match the sum recorded by that run, and each level's routed
DEF must be the one its run judged. A view that differs from what was signed
off therefore fails the hand-off. ``make test-handoff`` shows the check
rejecting a LEF without supply pins, a Liberty view that the run did not
judge and a missing GDS.

2.3 Views judged by sign-off
----------------------------

The sign-off command judges the partition's views where the top uses them,
and the top's own abstract views are not judged by anything, as Table 3
shows. The top's LEF and Liberty views are written by the same commands as
the partition's, but no check has read them back. Timing the top's netlist
with its SPEF at the chip level does not rest on them.

.. table:: Table 3. Views and the sign-off runs

   ===================================  ==================================================  =========
   view                                 judged by                                           verdict
   ===================================  ==================================================  =========
   partition GDS                        partition run, and top run as merged into the top   R4 PASS,
                                                                                            R5 FAIL
   partition LEF and Liberty, 3 views   top run, which reads them for the partitions        R5 FAIL
   partition SDC, both modes            partition run                                       R4 PASS
   top GDS and SDC, both modes          top run                                             R5 FAIL
   SPEF of both levels                  extracted by the runs themselves                    --
   top LEF and Liberty, 3 views         not judged                                          --
   netlists of both levels              not judged as files. Both runs write their own      --
                                        netlists from the same layouts
   ===================================  ==================================================  =========

The top's run on R5 failed on static IR drop (Section 5.1), with its size
and sdc checks open. Its timing, DRC, LVS, equivalence and clock checks
passed.

3 Clocks
========

3.1 Clocks to provide
---------------------

The chip provides the two clocks of Table 4. Limits are given at the SS
corner with OCV, and skew includes OCV on the unshared tree (Specification,
Section 9).

.. table:: Table 4. Clocks to provide

   ===========  =========  ====================================  ===============  =========
   clock        frequency  source                                insertion limit  skew limit
   ===========  =========  ====================================  ===============  =========
   ``mc_clk``   800 MHz    PHY PLL through the neighboring data  600 ps           100 ps
                           path, DFI 1:2 of the 1.6 GHz CK
   ``noc_clk``  1.0 GHz    mesh clock, asynchronous to           350 ps           80 ps
                           ``mc_clk``
   ===========  =========  ====================================  ===============  =========

The block assumes a setup uncertainty of 40 ps on ``mc_clk`` and 30 ps on
``noc_clk``, and a hold uncertainty of 10 ps. In the ``shift`` mode both
clocks run at 100 MHz. Inside the block ``mc_clk`` is gated per region into
``gclk_0`` to ``gclk_7``. These are the clock names of the constraints, and
the nets and partition pins keep the names ``gclk[0]`` to ``gclk[7]``.

3.2 Clock pins and insertion
----------------------------

The 600 ps insertion of ``mc_clk`` is the figure that the neighboring data
path balances to, so that ports between the two blocks are timed without
further balancing. The measured insertion lies below it. The Liberty views
carry each clock pin's insertion as clock tree paths, and Table 5 gives them
at each corner for a 0 ps input slope, with the clock report's figure at SS
with OCV beside them.

.. table:: Table 5. Clock pins and insertion, R5

   ===========  ==========  ===================  ================  ================  ================  ==================
   pin          level       position on south    SS, Liberty       TT, Liberty       FF, Liberty       SS with OCV,
                            edge (M5)                                                                  clock report
   ===========  ==========  ===================  ================  ================  ================  ==================
   ``mc_clk``   mcs_top     x = 356.78 um        334.7 to 408.9    248.9 to 308.5    200.1 to 256.9    383.9 to 444.1
   ``noc_clk``  mcs_top     x = 357.79 um        236.4 to 273.8    180.7 to 205.1    147.9 to 168.4    280.3 to 301.9
   ``gclk``     chan_sched  x = 38.50 um         176.6 to 213.3    130.2 to 156.1    104.0 to 126.2
   ``mc_clk``   chan_sched  x = 38.78 um         203.2 to 217.5    152.5 to 164.2    122.2 to 133.8
   ===========  ==========  ===================  ================  ================  ================  ==================

All values are in ps. The Liberty figures are the minimum and maximum clock
tree path of the view, and the clock report counts from the port to every
flip-flop with the constraints' driving cell. Within the top, the regional
clock gate feeds a partition's ``gclk`` pin and a matched free branch its
``mc_clk`` pin, which arrive within 20 ps of each other (Specification,
Section 5).

3.3 Clock report
----------------

``make clock-report`` times both routed levels flat at SS with OCV. Table 6
gives its groups on R5, with the limits of the Specification, Section 9.

.. table:: Table 6. Clock report, SS with OCV, R5

   =======================  ===========  =========  ==========  =========  =========  ==========
   group                    flip-flops   min (ps)   mean (ps)   max (ps)   skew (ps)  skew limit
   =======================  ===========  =========  ==========  =========  =========  ==========
   ``mc_clk``, block-wide   61,978       383.9      416.5       444.1      60.2       100 ps
   ``mc_clk``, u_chan_0     6,161        405.0      419.0       432.7      27.7       80 ps
   ``mc_clk``, u_chan_1     6,161        407.6      421.7       435.4      27.7       80 ps
   ``mc_clk``, u_chan_2     6,161        394.4      408.7       422.1      27.7       80 ps
   ``mc_clk``, u_chan_3     6,161        404.6      418.6       432.3      27.7       80 ps
   ``mc_clk``, u_chan_4     6,161        403.6      417.6       431.4      27.7       80 ps
   ``mc_clk``, u_chan_5     6,161        412.5      426.6       440.2      27.7       80 ps
   ``mc_clk``, u_chan_6     6,161        408.2      422.4       436.0      27.7       80 ps
   ``mc_clk``, u_chan_7     6,161        416.4      430.3       444.1      27.7       80 ps
   ``mc_clk``, top          12,690       383.9      400.6       421.9      38.0       100 ps
   ``noc_clk``              3,792        280.3      290.4       301.9      21.6       80 ps
   =======================  ===========  =========  ==========  =========  =========  ==========

Of the 61,978 ``mc_clk`` flip-flops, 54,712 (88.3%) are behind a regional
clock gate, against at least 80%. No flip-flop is unclocked.

4 Ports
=======

4.1 Pin placement
-----------------

The south edge carries one group of 248 pins per channel on M5, from
channel 0 in the west to channel 7 in the east, at a pitch of 0.24 um (five
M5 tracks). Groups start at x = 15.94 um and repeat every 89.04 um, and each
spans 59.28 um. Within a group the pins follow the order of the neighboring
data path (Specification, Section 8.4), as Table 7 lists from west to east.

.. table:: Table 7. Pins of channel group i, west to east

   =====  ======================================================  ====  ==================================
   order  ports                                                   pins  order of the data path it follows
   =====  ======================================================  ====  ==================================
   1      ``cpl_valid``, ``cpl_parity_err``, ``cpl_tag`` of       20    completions
          pseudo-channel 2i, then 2i+1
   2      ``cmd_row_*``, ``cmd_col_*`` of phase 0                 43    commands, phase 0
   3      ``cmd_row_*``, ``cmd_col_*`` of phase 1                 43    commands, phase 1
   4      ``credit_return`` of pseudo-channel 2i, then 2i+1       8     credits
   5      ``desc_valid``, ``desc_ready``, ``desc_data`` of        66    descriptors, pseudo-channel 0
          pseudo-channel 2i
   6      the same of pseudo-channel 2i+1                         66    descriptors, pseudo-channel 1
   7      ``scan_in[i]``, ``scan_out[i]``                         2     none, ends the group
   =====  ======================================================  ====  ==================================

``mc_clk`` and ``noc_clk`` enter between groups 3 and 4. The west edge
carries seven pins on M4 at a 1.0 um pitch, from y = 3.0 um upward:
``scan_en``, ``scan_in[8]``, ``scan_in[9]``, ``scan_out[8]``,
``scan_out[9]``, ``mc_rst_n`` and ``noc_rst_n``. This makes 1,993 signal
pins, as in the Interface specification, Table 1. The LEF view gives every
position.

The partition's 190 pins are on its south edge on M5, at a pitch of 0.288 um
(six tracks) from x = 12.29 um. From west to east they are the scan ports,
the commands of phase 0 and 1, ``wake_busy`` and ``wake_refresh``, ``gclk``,
``mc_clk`` and ``rst_n``, ``cfg_*``, and the ``win_*`` ports of
pseudo-channel 0 and 1.

4.2 Port budgets
----------------

Table 8 gives the delay that the chip may spend outside the block on each
interface, by mode. Delays are counted from the mean arrival of the clock at
the block's registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load
on each port, and the minimum delay is 0 on every port. No output depends
combinationally on an input (Interface specification, Section 2).

.. table:: Table 8. Port budgets

   =================  ===============================================  =========  ===========================  ==============
   interface          ports                                            clock      ``func``                     ``shift``
   =================  ===============================================  =========  ===========================  ==============
   descriptors        ``desc_valid``, ``desc_data`` in,                noc_clk    400 ps input and output      4,000 ps
                      ``desc_ready`` out
   credits            ``credit_return`` out                            noc_clk    450 ps output                4,000 ps
   commands           ``cmd_*`` out                                    mc_clk     550 ps output                4,000 ps
   completions        ``cpl_valid``, ``cpl_parity_err``, ``cpl_tag``   mc_clk     500 ps input                 4,000 ps
   scan, chains 0-8   ``scan_in[0]`` to ``[8]``, ``scan_out[0]``       mc_clk     500 ps input and output      4,000 ps
                      to ``[8]``
   scan, chain 9      ``scan_in[9]``, ``scan_out[9]``                  noc_clk    400 ps input and output      4,000 ps
   resets             ``mc_rst_n``, ``noc_rst_n``                      none       1,000 ps to every            1,000 ps
                                                                                  synchronizer, no hold
   scan enable        ``scan_en``                                      none       held at 0                    held at 1
   =================  ===============================================  =========  ===========================  ==============

In the ``shift`` mode every port keeps 40% of the 10 ns period outside the
block.

5 Power
=======

5.1 Supply and grid
-------------------

The block has one supply, ``VDD`` and ``VSS``, and no power switches. Static
IR drop within the block is held to 3% of the supply per rail, shared as
2.0% in the top and 1.0% in each partition and measured from the supply pins
of each level (Specification, Section 10.4). The drop of the chip grid up to
the block's pins is outside this budget. Table 9 gives the pins, the grid and
the drop of each level.

.. table:: Table 9. Supply pins, grid and drop

   ==========  ================================  ==============================================  ======  ===================
   level       supply pins                       grid                                            drop    measured
                                                                                                 share
   ==========  ================================  ==============================================  ======  ===================
   mcs_top     ``VDD``, ``VSS`` on M7, 99        M1 and M2 rails 0.018 um wide. Straps on M5     2.0%    2.8% at the ring
               shapes each                       0.12 um at 10.8 um pitch (1.152 um over the                     SRAMs, R5, over
                                                 SRAMs), M6 0.288 um at 10.8 um, M7 0.544 um at
                                                 21.6 um
   chan_sched  ``VDD``, ``VSS`` on M5, 17        M1 and M2 rails 0.018 um wide. Straps on M5     1.0%    0.50%, R4
               shapes each                       0.12 um at 10.8 um pitch
   ==========  ================================  ==============================================  ======  ===================

The chip connects to the top's M7 straps. The top's M6 and M7 straps cover
the whole die and join the partitions' M5 straps and the SRAMs' M4 pins.

5.2 Idle and full-load power
----------------------------

``make power-report`` measures power on both routed levels with register,
clock gate, SRAM and port activity from an idle window with refresh running
and a full-load window of the testbench. Table 10 gives the R5 figures. Cell
power counts standard cells only, and macro power is given beside it.

.. table:: Table 10. Idle and full-load power, R5

   ==========================  ==============  ==============  ===========
   figure                      SS              TT              limit
   ==========================  ==============  ==============  ===========
   cell power, idle            20.110 mW       22.839 mW
   cell power, full load       93.541 mW       115.946 mW
   idle over full load         21.5%, over     19.7%, over     15%
   macro power, idle           8.030 mW        8.030 mW        reported
   macro power, full load      106.698 mW      106.700 mW      reported
   awake share per region,     5.7% in each    5.7% in each    10%
   idle                        of 8 regions    of 8 regions
   annotated pins              83,289 of       83,289 of
                               1,878,814       1,878,814
                               (4.4%)          (4.4%)
   ==========================  ==============  ==============  ===========

The idle ratio is over its limit in both corners and is an open item. The
pins that are not annotated take propagated activity.

6 Resets
========

``mc_rst_n`` and ``noc_rst_n`` are active low and asserted asynchronously.
The block releases each through a synchronizer in its domain, and both clocks
must run while a reset is asserted, because all other flip-flops reset
synchronously. At power-up both resets are asserted together for at least 4
cycles of each clock (Interface specification, Section 10). They may be
released in either order, and ``desc_ready`` rises once both domains have
finished their sequences.

Either reset may later be asserted alone, with the outcome at the ports
given in Table 11 after the Interface specification, Table 6.

.. table:: Table 11. Reset of one domain at the ports

   =============  ===============================================================  ===============================
   reset alone    while asserted                                                   after release
   =============  ===============================================================  ===============================
   ``noc_rst_n``  ``desc_ready`` is 0 and ring contents are dropped. Requests      rings cleared on both sides,
                  in the windows and retry lists complete. No credit pulse         caps sent again, then
                  appears.                                                         ``desc_ready`` rises and each
                                                                                   ring receives up to 16 credits
   ``mc_rst_n``   ``desc_ready`` is 0 and no commands are sent. Ring contents      256 quiet cycles, then PRE and
                  are dropped and their credits returned. Completions are          REFpb to every bank, then
                  ignored. Configuration registers return to their defaults.       ``desc_ready`` rises, about
                                                                                   400 cycles (0.5 us) after release
   =============  ===============================================================  ===============================

The DRAM and the data path keep running through a reset of ``mc_clk`` alone,
and the data path must complete each command within the quiet period. After
such a reset the requester keeps its credits, and the chip must program the
timing registers and caps again before traffic (Section 9).

7 Scan
======

The block has ten scan chains with a shared ``scan_en``. Each chain stays in
one clock domain and has no lockup latches. Table 12 lists them with the
lengths counted on the routed netlists of R4 and R5.

.. table:: Table 12. Scan chains

   ========  ===================================  =========================  ====================  ===========  ===========  =========
   chain     ports                                pin edge                   domain                flip-flops   load time    output
   ========  ===================================  =========================  ====================  ===========  ===========  =========
   0 to 7    ``scan_in[i]``, ``scan_out[i]``      south, end of group i      ``gclk_i`` and        6,161 each   61.6 us      inverted
                                                                             ``mc_clk`` of
                                                                             ``u_chan_i``
   8         ``scan_in[8]``, ``scan_out[8]``      west                       ``mc_clk`` and        11,946       119.5 us     true
                                                                             ``gclk_0`` to
                                                                             ``gclk_7``, top
   9         ``scan_in[9]``, ``scan_out[9]``      west                       ``noc_clk``           3,018        30.2 us      true
   ========  ===================================  =========================  ====================  ===========  ===========  =========

The output column gives the polarity at ``scan_out`` of a bit shifted in at
``scan_in``, as ``make check-scan-mcs_top`` traced it. A bit shifted
through chains 0 to 7 leaves inverted, which the test patterns must take
into account.

In the ``shift`` mode ``scan_en`` is 1, it opens every clock gate through its
test enable, and both clocks run at 100 MHz, so a load takes 10 ns per bit.
In the ``func`` mode ``scan_en`` must be 0. The reset synchronizers are
outside the chains, so the resets are controlled from their ports during
test.

8 Outline and layers
====================

Table 13 gives the outline, the layers used and the obstructions of each
level, as written in the LEF views.

.. table:: Table 13. Outline, layers and obstructions

   ==========  ==================  ==============  =============  ====================================================
   level       outline (um)        routing         clock routing  obstructions in the LEF view
   ==========  ==================  ==============  =============  ====================================================
   mcs_top     714.636 x 220.32    M1 to M7        M4 to M7       whole outline on M1 to M7 and on the threshold
                                                                  voltage implant layers
   chan_sched  79.056 x 157.14     M1 to M5        M4 to M5       whole outline on M1 to M5 and on the threshold
                                                                  voltage implant layers
   ==========  ==================  ==============  =============  ====================================================

The chip may route over the block above M7 only. The obstruction covers the
pins as well, and the top's router reached the partition's pins through
such a view without DRC markers on R5.
Inside the top, the partitions stand 10 um apart along the north edge, above
a 3 um gap and the 58 um strip that holds the SRAMs, whose rows keep a
2.0 um halo.

9 Estimates
===========

Table 14 lists the figures that rest on estimates.

.. table:: Table 14. Estimates

   ===================================================  ===========================================================
   figure                                               rests on
   ===================================================  ===========================================================
   top Liberty views at SS, TT and FF, and every top    typical-only SRAM timing views with a 10% derate at every
   slack through an SRAM                                corner (Specification, Section 7). The files say so in
                                                        their first line.
   macro power in Table 10                              the SRAM models' own power figures
   IR drop of the top                                   1.5 mW per ``fakeregfile_64x64`` and 2 mW per
                                                        ``fakeram7_128x64``, as stated in the Specification,
                                                        Section 10.4
   cell power in Table 10                               4.4% of pins annotated, the rest propagated
   SPEF at TT and FF                                    one extraction for every corner. The three files of a level
                                                        are the same.
   ===================================================  ===========================================================

10 Requester and data path
==========================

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

11 Configuration
================

Timing parameters and credit caps are written in band, by descriptors with
opcode ``0xF`` sent on the pseudo-channel ports like requests (Interface
specification, Section 3.2). A configuration descriptor uses a credit and a
ring slot, and it takes effect for commands issued after its broadcast. The
registers cannot be read back. They should be written after power-up and
after each reset of ``mc_clk``, before traffic starts. A timing value longer
than the quiet period (``t_refi`` aside) is not covered after a reset of
``mc_clk`` alone (Specification, Section 6).
