..
   ----------------------------------------------------------------------
   rtl_noc_gating.rst
   Top clock gating after RTL freeze
   ----------------------------------------------------------------------

==================================
Top clock gating after RTL freeze
==================================

1 Reason
========

Idle cell power with refresh running was 21.5% of full-load cell power at
SS, against the specification's 15%. The per-cell breakdown of run R3 put
60% of the idle power on free-running clocks. Beside the partitions' refresh
logic, the top's ``noc_clk`` side took 3.0 mW and its free-running
``mc_clk`` registers 2.0 mW. Both are changed here after the RTL freeze at
001846f, in commits 865e122 (``mc_clk`` registers) and bbb55ca
(``noc_clk`` branch gates).

2 Free-running mc_clk registers
===============================

Synthesis of the top at 001846f left 1,329 ``mc_clk`` flip-flops with no
gate at all and 209 behind gates of their own. Table 1 lists the ungated
ones and what each needs. The specification keeps the configuration unit,
the gate controls and the synchronizers on the free-running clock.

.. table:: Table 1. Ungated mc_clk flip-flops of the top at 001846f

   ============================================  =====  ==========================================  =============
   registers                                     flops  edge needed while the region sleeps         now
   ============================================  =====  ==========================================  =============
   write pointer, step and reset synchronizers   736    yes, they raise the wake                    ungated
   ``ring_nonempty``                             16     yes, wake request                           ungated
   gate control, its reset and wake copy         120    yes, they open and close the gate           ungated
   reset synchronizers, partition resets         12     yes, the reset reaches refresh logic        ungated
   cap handshake, ``mc_clk`` side                8      yes, it answers a noc reset at any time     ungated
   configuration control                         53     yes, configuration stays free-running       ungated
   configuration descriptor copies               288    no, they load only on a request             own gates
   slices' hold-length copies                    96     no, they change only on a register write    own gates
   ============================================  =====  ==========================================  =============

The descriptor copies of the configuration unit now sit behind one gate per
pseudo-channel, opened by the registered request. They load one edge after
the request, which is still ahead of the pick's use, because a retry list
holds its descriptor until it sees the take. Each slice's copy of the hold
length is clocked only while it differs from the configuration unit's.

3 noc_clk branch gates
======================

Each slice now clocks its ingress write state, write pointers, slot release,
credit arbiter and cap copy from a gate at the root of its ``noc_clk``
branch. The gate opens while either pseudo-channel's write side is out of
its open state or sees the mc reset status, a write is pending, a read
pointer has moved, ``desc_ready`` is about to change, a credit pulse or a
freed shared unit is in flight, or the caps are being acknowledged. A
register on ``noc_clk`` keeps the gate open one edge past each of these and
carries the reset, so no asynchronously asserted reset reaches the enable.
The synchronizers, ``write_pending``, ``desc_ready`` and the descriptor
capture stay on ``noc_clk``, so a descriptor is still taken at the first
edge of its valid and ``desc_ready`` still falls at the first edge of a
noc reset. The review findings G1 to G9 of the Design review, Section 2,
were taken into the change.

A first version clocked ``desc_ready`` from the branch as well. The
noc_reset and config runs then failed::

   BENCH ERROR at 1221.807 ns: desc_ready 0x00c0 while noc_rst_n is asserted

because the branch sees the reset one edge late. ``desc_ready`` moved back
to ``noc_clk`` and kept its term in the enable, since the credit arbiter
grants only to open rings.

Table 2 counts the flip-flops of the synthesized top by the clock that
reaches them.

.. table:: Table 2. Flip-flops of the synthesized top by clock

   ==============================================  =========  =====
   clock at the flip-flop                          001846f    now
   ==============================================  =========  =====
   ``mc_clk`` behind a regional gate               11,152     11,152
   ``mc_clk`` behind a gate of its own             209        593
   ``mc_clk`` ungated                              1,329      945
   ``noc_clk`` behind a branch gate                0          1,896
   ``noc_clk`` behind a gate of its own only       2,609      1,089
   ``noc_clk`` ungated                             1,183      815
   ==============================================  =========  =====

4 Results
=========

The top was synthesized, placed and routed in its own build folder at
bbb55ca, with the partition's abstract of run R4. Table 3 compares the
worst setup slack at SS with run P4 and run R5. Placement uses ideal
clocks, and the routed figure is the flow's own after its last repair.

.. table:: Table 3. Worst setup slack of the top in ps

   ==========  ======  =========  ======  ======
   clock       P4      placed     R5      routed
   ==========  ======  =========  ======  ======
   mc_clk      +57     +217.1     --      +153.9
   gclk_0..7   +110    +122.2     --      +200.2
   noc_clk     +232    +141.5     --      +115.8
   worst       +57     +122.2     +92.1   +115.8
   hold        --      --         +10.6   +14.3
   ==========  ======  =========  ======  ======

The worst ``noc_clk`` path is still the credit arbiter's charge to its
shared count. Timed on the routed layout with wires estimated from
placement, the enables of the eight branch gates close setup with at least
+98.1 ps, those of the 24 new ``mc_clk`` gates with at least +488.7 ps.
The clock report on the routed top gives the figures of Table 4.

.. table:: Table 4. Clock report of the routed top

   ==========================================  ========  ========  ==============
   figure                                      R5        now       limit
   ==========================================  ========  ========  ==============
   ``mc_clk`` insertion                        444 ps    462.9 ps  at most 600 ps
   ``mc_clk`` skew, block                      60.2 ps   65.6 ps   at most 100 ps
   ``noc_clk`` insertion                       302 ps    331.6 ps  at most 350 ps
   ``noc_clk`` skew                            21.6 ps   38.1 ps   at most 80 ps
   ``mc_clk`` flip-flops behind a region gate  88.3%     88.3%     at least 80%
   ==========================================  ========  ========  ==============

The branch gate adds about 30 ps to the ``noc_clk`` insertion, which leaves
18 ps of the 350 ps. The clock report has no figure for the ``noc_clk``
branches, so the counts of Table 2 come from the synthesized netlist.

The sign-off command ran on the sources of bbb55ca and this build's
netlist and routed layout::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     4 of 4 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  crossings    8 of 8 items passed
   figures: bench_col_cmd_rate=0.95

Both assertions of the slice were seen to fail on a bad design. With the
read pointer term left out of the enable, ``noc_branch_still`` failed all
12 runs, and with the credit arbiter's term held at 1,
``noc_branch_closes`` failed all 12::

   %Error: mcs_slice.sv:307: Assertion failed in mcs_tb.dut.u_slice_0.noc_branch_closes: 'assert' failed.

The constraints are unchanged. No clock is created on the branch gates,
and the timer carries ``noc_clk`` through them in both modes: in shift the
hold report times ``u_credit`` to ``ring_release`` paths through
``u_noc_gate``. The crossing list is unchanged as well, since the enable's
inputs are all on ``noc_clk``. The sign-off sdc, constrained and clocks
checks were started on the same layout. Their timing reports at SS and FF
in both modes hold no violated path (worst hold +14.6 ps at FF), but the
SS audit had not finished for this record, so their verdict, port skew
included, is not judged here.

``col_cmd_rate`` stays at 0.95, the bar. Coverage of lines and branches is
100%. The control mutants are caught 16 of 20 as before. Of all mutants 25
of 30 are caught, one fewer than at the freeze. The draw moved one
register mutant into the new descriptor copies of the configuration unit
(bit 2 of the register index from pseudo-channel 13 stuck at 1), and no run
sends a configuration write through that pseudo-channel whose index has bit
2 clear and checks where it lands. It stands as a miss until the bench has
such a case. The other four survivors are those of the freeze.

5 Not checked
=============

Idle power was not measured again, so the saving is an estimate. About 370
``noc_clk`` flip-flops, some 300 clock pins of synthesis gates behind the
new branch gates and their subtrees stop in idle, and 384 ``mc_clk``
flip-flops move behind gates of their own. By share of clock pins that is
about half of the 3.0 mW and a fifth of the 2.0 mW, which would bring idle
power from 21.5% to about 19.5% of full load, short of 15% on its own.
No run shows that a cap change or the first descriptor arrives while a
branch is closed, and no gate-level run asserts the noc reset next to a
``noc_clk`` edge.
