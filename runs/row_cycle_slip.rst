..
   ----------------------------------------------------------------------
   row_cycle_slip.rst
   Cause and reach of the row command slip at the pins
   ----------------------------------------------------------------------

=====================================================
Cause and reach of the row command slip at the pins
=====================================================

1 Failure
=========

A partition launches each row command from ``chan_cmd_out`` on ``gclk`` in
the row cycle of its pseudo-channel (``chan_sched``, ``row_enable`` from the
free-running ``row_phase``). The slice's output registers
(``mcs_slice``, ``cmd_row_*``) take them on the next ``gclk`` edge, so a
command normally reaches the pins one cycle after its launch and still in
its own row cycle. In release 1.0 a refresh-driven row command can reach
the pins two cycles after its launch, in the other pseudo-channel's row
cycle.

The failure was reproduced in the simulator's four-state runs of the main
bench on the release 1.0 RTL, with the twelve runs of the top's design
description, a period of 1.25 ns and simulator seed 1. A local probe, bound
into the top and not committed, compared each row command at the pins of
every channel with the ``row_phase`` of its partition. Table 1 lists every
slip it reported. All twelve runs end on BENCH PASS, because the bench
checks only two cycles between the row commands of one pseudo-channel.

.. table:: Table 1. Slips in the main bench on release 1.0

   =====================  ==============  ==========  ======================  =====  ====
   run                    pins cycle      channels    pseudo-channel          op     bank
   =====================  ==============  ==========  ======================  =====  ====
   parity,replay          6,941           4           1                       REFpb  8
   order,window           7,827           1, 2, 5, 6  1                       REFpb  4
   latency,slots,senders  3,778           3, 7        1                       PRE    7
   latency,slots,senders  8,757           5, 6        0                       REFpb  3
   random, seed 1         1,188           4           0                       PRE    6
   =====================  ==============  ==========  ======================  =====  ====

The other eight runs show no slip. The event of cycle 2002 in run
order,window, named in "Main bench at the release bars", Section 5, is found
on commit 42b017c in channel 1 (pseudo-channel 0, bank 11, REFpb), not in
channel 0. The only RTL change after that commit, in the refresh unit,
moved the refreshes of that run, and on release 1.0 its first slip is the
one at cycle 7,827.

2 Cause
=======

The region's clock gate (``gate_ctrl``) opens for an edge only if its
enable register was 1 after the edge before. The register falls at the
edge after the hold count reaches zero with no wake term set. None of the
wake terms tells the gate that a command was launched on that same edge,
because the partition's busy flag (``wake_busy``) rises on it and the
register sees it only at the next edge. The following edge is therefore
lost, and the command waits in the partition's output register until the
gate opens again, one edge later.

Table 2 gives the waveform of run order,window on release 1.0 in channel 1,
read from a dump of 9,760 to 9,800 ns. Each row gives the values just after
the ``mc_clk`` rising edge at which the bench's cycle count takes the value
shown. Row phase 1 is pseudo-channel 1's row cycle in this channel.

.. table:: Table 2. Channel 1 around cycle 7,827, release 1.0

   ==========  =====  =====  ==========  ==========  =========  =====  ======  ==========  =============
   edge (ns)   cycle  phase  pick PC 1   partition   wake_busy  hold   enable  gclk        slice (pins)
   ==========  =====  =====  ==========  ==========  =========  =====  ======  ==========  =============
   9,778.125   7,823  0      0           --          0          1      1       edge        --
   9,779.375   7,824  1      REFpb b4    --          0          0      1       edge        --
   9,780.625   7,825  0      0           PC 1 REFpb  1          0      0       edge        --
   9,781.875   7,826  1      0           PC 1 REFpb  1          16     1       missing     --
   9,783.125   7,827  0      0           --          0          16     1       edge        PC 1 REFpb b4
   9,784.375   7,828  1      0           PC 0 REFpb  1          16     1       edge        --
   9,785.625   7,829  0      0           --          0          16     1       edge        PC 0 REFpb b4
   ==========  =====  =====  ==========  ==========  =========  =====  ======  ==========  =============

The pick column is ``g_pc[1].u_pick.row_valid`` during the cycle that
follows the edge, the partition column ``u_chan_1.cmd_row_valid``, the
hold and enable columns ``u_slice_1.u_gate_ctrl.hold_count`` and
``enable``, and the slice column ``u_slice_1.cmd_row_valid``, which drives
``cmd_row_valid[3:2]`` at the pins. These lines of the dump show the launch,
the falling enable, the lost edge and the late capture (``mc_clk`` is
``!``)::

   #9780625  1!               mc_clk                        rising edge, cycle 7825
   #9780625  b1 I             u_chan_1.cmd_row_valid        01, REFpb of PC 1 launched
   #9780625  11               u_chan_1.wake_busy            1
   #9780625  09               u_gate_ctrl.enable            0
   #9781250  05               u_gate_ctrl.gclk              0
   #9781875  1!               mc_clk                        rising edge, cycle 7826, gclk stays 0
   #9781875  19               u_gate_ctrl.enable            1
   #9783125  15               u_gate_ctrl.gclk              rising edge, cycle 7827
   #9783125  b1 '             u_slice_1.cmd_row_valid       01, one edge late
   #9783125  b1010000010100 # cmd_row_valid (pins)          channels 1, 2, 5, 6

The REFpb was picked in cycle 7,824, pseudo-channel 1's row cycle, and
launched at the edge of cycle 7,825, at which the enable register fell.
The edge of cycle 7,826 did not reach the region, and the slice took the
command at the edge of cycle 7,827, pseudo-channel 0's row cycle.
Pseudo-channel 0's REFpb of the same bank, which was ready in cycle 7,825,
was launched only at cycle 7,828 and reached the pins in 7,829.

3 Reach
=======

3.1 Command kinds
-----------------

A command slips only when it is launched on the last open edge, that is
when no wake term was set in the cycle before. Table 3 gives the answer for
each kind from the gate's terms (``mcs_slice``, ``gate_ctrl.awake``):
``ring_nonempty``, ``retry_busy``, ``output_busy``, ``wake_busy``,
``wake_refresh`` and ``cfg_wake``.

.. table:: Table 3. Command kinds

   ========================  ====  =======================================================================
   command                   slip  reason
   ========================  ====  =======================================================================
   ACT                       no    needs a valid window entry (``chan_pick``, ``act_ready_entry``), whose
                                   retry slot is allocated until its completion (``retry_list.busy``) and
                                   which sets ``occupied_next``, so ``wake_busy`` and ``retry_busy`` are 1
   RD, WR                    no    the same, through ``col_static`` of a valid entry
   PRE for a request         no    the same, through ``oldest_miss`` of a valid entry
   PRE for refresh           yes   ``bank_drain`` (``chan_window``) needs only ``refresh_due`` and no entry
                                   of the bank, seen in Table 1
   REFpb                     yes   ``refresh_due & ref_open`` needs no entry, seen in Table 1
   urgent PRE or REFpb       yes   ``urgent_ready`` needs no entry either (not seen in a run)
   ========================  ====  =======================================================================

``wake_refresh`` does not close the gap even with ``ref_wake`` at 1. Its
register follows ``wake_reached``, which is loaded on the same edge as
``refresh_due``, so the REFpb can be picked one cycle before the wake term
is seen by the enable register. With the default ``ref_wake`` of 2, every
REFpb of a bank with a debt of 1 is opportunistic, and it slips whenever a
refresh step places its launch on the last edge of a hold.

3.2 Shared row slots
--------------------

A slipped command never meets a row command of the other pseudo-channel at
the pins. Only one row command leaves the partition per edge, and the other
pseudo-channel's launch edge is the lost one, so its pick is taken again at
the next open edge of its own row cycle, two cycles later (Table 2,
cycles 7,828 and 7,829). The slipped command takes the other
pseudo-channel's row slot, which is empty.

The slipped pseudo-channel can, however, launch again at the edge right
after the lost one, because the gate is then open (``wake_busy`` set the
enable register again). Its next command then reaches the pins in the cycle
right after the slipped one, which breaks the alternation of row cycles
(Interface specification, Section 5.1). This needs a second row command of
that pseudo-channel that no ``gclk`` timer started at the launch holds
back. Two such commands exist, a REFpb of another bank when ``t_rrefd`` is
1, whose ``u_rrefd`` load is then zero, and a refresh PRE of another bank,
which no timer ties to a REFpb or a PRE of other banks. The first was seen
in simulation (Section 4, case 3). The second was not constructed.

3.3 Timing rules at the pins
----------------------------

A slip delays the earlier command at the pins by one cycle. A rule breaks
where the following command is held by a timer that ignores the lost
edge. Table 4 gives the rules that can follow a slipped command.

.. table:: Table 4. Rules after a slipped command

   ===============================================  ============================  ======  ==================================
   rule                                             timer                         clock   at the pins
   ===============================================  ============================  ======  ==================================
   PRE to ACT or REFpb (``t_rp``)                   ``chan_bank_state.u_row``     gclk    kept, the timer misses the edge too
   REFpb to REFpb or ACT, other bank (``t_rrefd``)  ``chan_bank_state.u_rrefd``   gclk    kept, as above
   REFpb to any command, same bank (``t_rfcpb``)    ``chan_refresh.u_rfcpb``      mc_clk  broken, one cycle short
   row cycle alternation                            ``row_phase``                 mc_clk  broken when a second row command
                                                                                          is ready at the next own row cycle
   ===============================================  ============================  ======  ==================================

The REFpb busy time is counted on the free-running clock from the pick, so
that a closed gate never shortens it (Interface specification, Section 7).
It ends ``t_rfcpb`` cycles after the launch, and a command to the same
bank can be launched exactly then. With ``t_rfcpb`` even, that launch falls
in the pseudo-channel's own row cycle, and at the pins it follows the
slipped REFpb by ``t_rfcpb - 1`` cycles. With ``t_rfcpb`` odd, the row cycle
adds the missing cycle back.

After a slipped refresh PRE the bank's row timer loses the same edge, so
its REFpb follows at ``t_rp`` or more. In run random, seed 1, the PRE of
bank 6 reached the pins in cycle 1,188 and the REFpb of that bank in 1,201,
13 cycles against ``t_rp`` of 12. A column command never follows a slipped
command directly, because the bank is closed after REFpb and PRE.

4 Failing cases
===============

A local copy of the testbench with one extra test, not committed, wrote
the registers given below, left the block idle for 800 cycles, sent one RD
to bank 15 of pseudo-channel 0 of every channel, waited 300 cycles, and
repeated this in rounds. Cycle numbers below are the bench's. Three cases
fail on release 1.0 with the bench's own DRAM checks, and a test for each
can be written from the description.

1. REFpb to ACT, same bank. Write ``t_refi`` 256 and ``wake_hold`` 12,
   with the other registers at their defaults. After the first round's
   request, refresh steps every 16 cycles keep a hold running, and many of
   the REFpbs launched in it fall on the last edge of the hold (419 slips
   over the eight channels in three rounds). On PC 0's REFpb of bank 6 in
   cycle 1,674, the first slip of channel 0, send one RD of a new row to
   PC 0, bank 6. Its ACT is launched as soon as the busy time ends::

      BENCH ERROR at 2251.875 ns: PC 0 ACT bank 6, cycle 1801: REFpb to ACT, same bank (t_rfcpb) is 127 cycles, needs 128

   The same run fails once more, on its own, when a round's RD to bank 15
   meets a slipped REFpb of bank 15 (cycle 2,713).

2. REFpb to REFpb, same bank. Write ``ref_wake`` 16 and ``ref_urgent`` 16,
   so that no debt wakes the region, ``t_refi`` 256 and ``wake_hold`` 2.
   After 800 idle cycles the banks owe several REFpb each. In the third
   round PC 1's REFpbs reach the pins one cycle late from bank 8 on (cycle
   3,739), because each is launched five cycles after PC 0's, which is the
   hold plus three. A RD of a new row to PC 1, bank 8, sent on that REFpb,
   keeps the region awake until the second REFpb of the next bank::

      BENCH ERROR at 4833.125 ns: PC 1 ACT bank 8, cycle 3866: REFpb to ACT, same bank (t_rfcpb) is 127 cycles, needs 128
      BENCH ERROR at 4843.125 ns: PC 1 REFpb bank 9, cycle 3874: REFpb to REFpb, same bank (t_rfcpb) is 127 cycles, needs 128

3. Two row commands of one pseudo-channel in consecutive cycles. Write
   ``ref_wake`` 16, ``ref_urgent`` 16, ``t_refi`` 256, ``t_rrefd`` 1,
   ``t_rfcpb`` 16 and ``wake_hold`` 1, with each idle time lengthened by a
   random 0 to 15 cycles (bench seed 1). In the second round PC 0's REFpb
   of bank 10 slips, and its REFpb of bank 15 is launched at the next open
   edge::

      BENCH ERROR at 3454.375 ns: PC 0 row commands in cycles 2762 and 2763, row cycles must alternate

   In a sweep of ``wake_hold`` 1 to 16 with the same registers, each value
   with its own bench seed, the values 1, 2 and 10 fail this way. A test
   should sweep the hold, since the edge on which the gate closes depends
   on the spacing of the refresh chain.

A sweep with case 2's registers over ``wake_hold`` 1 to 6 and ``t_rrefd``
2, 4 and 6, with random rows opened before each idle time, broke case 2's
rule once (``wake_hold`` 5, ``t_rrefd`` 6, bench seed 56, cycle 11,698) and
showed 679 slipped REFpbs, but no slipped PRE.

5 Fix
=====

Release 1.1 feeds the clock gate with the OR of the enable register and
``wake_busy`` (``gate_ctrl``). The partition's busy flag is 1 after every
edge at which a row or column command is launched (``chan_cmd_out``,
``row_any`` and ``col_valid``), so the edge after any launch always reaches
the region, whatever the enable register did at the launch. Every command
then reaches the pins exactly one cycle after its launch, as it does while
the region is awake. This closes all three cases. The parity at the pins
equals the parity of the launch, the spacing at the pins equals the
spacing of the launches, which every timer counts, and one pseudo-channel
never launches twice in two cycles. The flag falls at the next edge once
nothing is launched and the window is empty, so the OR keeps the gate open
for at most one edge after the enable register has fallen.

The same runs were repeated on the sources that the release 1.1 patch
produces in the build folder. In run order,window the enable register
still falls at cycle 7,825, but the edge of cycle 7,826 reaches the region
and the REFpb of PC 1 is at the pins in 7,826, in its own row cycle. PC 0's
REFpb follows at the pins in 7,827. Table 5 compares both releases.

.. table:: Table 5. Slips and failures before and after the fix

   ========================  ==============================  ==============================
   run                       release 1.0                     release 1.1
   ========================  ==============================  ==============================
   main bench, 12 runs       12 PASS, 10 slips in 4 runs     12 PASS, no slip
   case 1                    FAIL, t_rfcpb 127, 419 slips    PASS, no slip
   case 2                    FAIL, t_rfcpb 127 twice         PASS, no slip
   case 3                    FAIL, alternation, 8 slips      PASS, no slip
   sweep failure, case 2     FAIL, t_rfcpb 127 twice         PASS, no slip
   ========================  ==============================  ==============================

6 Not checked
=============

The runs used the simulator alone. Verilator, which the sign-off command
uses for the bench, was not run, nor were gate-level runs of the 1.0 or the
ECO netlist. The cases of Section 4 exist only in a local copy of the
testbench, and their exact cycles rest on its stimulus. No case was built
for a refresh PRE followed by a PRE or REFpb of another bank in the next
row cycle (Section 3.2), and no run produced an urgent PRE or REFpb at the
closing edge. The probe reads the partition's ``row_phase`` from inside the
design, which the main bench may not do, so a test at the pins must learn
each pseudo-channel's parity from the ports.
