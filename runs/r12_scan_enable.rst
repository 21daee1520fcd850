..
   ----------------------------------------------------------------------
   r12_scan_enable.rst
   Run R12, the top's scan enable tree and the recorded figures
   ----------------------------------------------------------------------

=============================================================
Run R12, the top's scan enable tree and the recorded figures
=============================================================

1 What was run
==============

Run R12 builds both levels in the checkout from the sources of commit
2e8c4f1 with ``make layout`` (8 threads a stage). The change from R11 is
in the clock tree stage: the top's scan enable tree is sized with the
enable switching (Section 2), and the top's scan segments follow each
partition's scan output (commit 22a53ca). The partition's configuration is
unchanged, and its routed DEF is bit-identical to R11's (SHA-256
c52b00e7...); its GDS differs from R11's only in the dates of its library
and structure headers. On these layouts the sign-off command was run with
``--only`` on the checks that failed in R11 and on those that write the
recorded figures, and the project's clock report, flat timing and scan
shift check were run.

2 Scan enable tree
==================

R11's top failed the electrical check on 92 SE pins in slice 7 (414 ps
against 320 ps at SS), because the functional constraints hold
``scan_en`` at 0 and the flow's repairs then see a constant's slew on its
tree ("Run R11, rebuild of both levels for release 1.2", Section 4). The
clock tree stage now sources flow/scan_enable.tcl after timing repair and
ahead of legalization, on a level whose configuration names
``scan_enable_port``. It lifts the case analysis, walks the tree from the
port through its buffers and inverters, and moves each driver whose worst
load slew at placement's estimate exceeds 160 ps up one size of its own
family and threshold voltage, round by round until no driver changes. A
net that its wire holds above 160 ps may stay, but the stage fails if any
net stays above 240 ps. Routing added a fifth to this slew in R11 (341 ps
at placement's estimate, 414 ps at sign-off), so both figures leave the
320 ps limit with margin.

The first layout with the change, which also sized the partition's tree,
stopped in the top's clock tree stage on that bar::

    scan enable: 59 resizes, 3 nets over 160 ps, worst 295.1 ps, 0 slew violations with the enable switching
    Error: cts.tcl, 58 mend_scan_enable: 1 nets of the scan enable tree stay over 240 ps

The partition passes the electrical check without it (R11), so its
configuration was left without ``scan_enable_port``, which keeps its
layout as R11's. The top's stage then reads::

    scan enable round 1: 46 nets over 160 ps, 46 drivers resized
    ...
      net2038: BUFx12f_ASAP7_75t_R, 12 pins in x 458.9 to 638.7 um, y 19.5 to 28.0 um, worst 205.5 ps
    scan enable: 60 resizes, 1 nets over 160 ps, worst 205.5 ps, 0 slew violations with the enable switching

A timing session on the routed top with the flow's parasitics and the case
analysis lifted counts no slew violation, with 167.4 ps the worst slew on
the scan enable tree (R11: 92 pins at 417 ps). The sign-off command's
electrical check (``--only electrical``) passes 13 of 13 items; its worst
slew at SS is 192.1 ps on a wire buffer's input, off the scan enable tree.

3 Layout and own checks
=======================

.. table:: Table 1. R12 against R11 (top; the partition is R11's)

   ============================================  ==============  ==============
   figure                                        R11             R12
   ============================================  ==============  ==============
   top flow setup SS / hold FF                   +142.2 / +14.4  +148.5 / +13.7
   global route overflow, top                    1               1
   flat timing, func SS setup / FF hold          +49.3 / +14.4   +49.3 / +13.7
   flat timing, shift SS setup                   +375.0          +332.1
   mc_clk insertion / block skew                 451.0 / 59.9    446.2 / 55.1
   noc_clk insertion / skew                      339.1 / 36.5    312.2 / 25.1
   gated share of mc_clk flip-flops              88.1%           88.1%
   mc_clk scan chains (nine)                     6,811 to 6,813  6,811 to 6,813
   electrical check, SE slew at SS               414 ps, fail    192.1 ps worst
                                                                 pin, pass
   ============================================  ==============  ==============

The scan shift check passes all ten chains: ``scan_in[0]`` to
``scan_in[7]`` each pass 642 of the top's flip-flops and then the
partition's 6,171, ``scan_in[8]`` holds 6,811 and the ``noc_clk`` chain
3,043.

4 Recorded figures
==================

The recorded figures in runs/signoff.csv were release 1.1's, and R11's
runs failed the record check on them. They were written again with
``--record`` from these layouts:

* partition, ``--only size,routing,power``: 36,033 synthesized cells,
  287,030 um of wire and 7.2005 mW, as in R11's whole run on the same
  layout;
* top, ``--only bench,size,placement,routing,power,slack,constrained,exceptions``
  (reading R11's partition run): setup +154.0 ps at SS, hold +13.5 ps at
  FF, 72,726 timed and 3,324 excepted endpoints, 604,535 um of wire, all
  eight checks passing. Its power, 178.7 mW, leaves out the eight
  partitions: the top counts each with its own run's power only from a
  partition run on the same GDS, and R11's partition run read a GDS whose
  header dates differ, while the ``--only`` partition run of this section
  ends PARTIAL. A second top run with ``--only macros,power``, reading that
  PARTIAL run, gave the same 178.7 mW. The top's power row therefore keeps
  release 1.1's 240.456 mW. R11's whole run measured 236.231 mW with the
  partitions counted (within the check's 2%, 4.81 mW), and the top's own
  cells moved from 178.627 to 178.717 mW between R11 and R12, so a whole
  run on R12 is expected near 236.3 mW.
