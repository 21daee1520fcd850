..
   ----------------------------------------------------------------------
   eco_v1_1.rst
   Release 1.1 functional ECO of the top
   ----------------------------------------------------------------------

=====================================
Release 1.1 functional ECO of the top
=====================================

1 Change
========

At the pins a row command could leave one ``mc_clk`` cycle late, in the
other pseudo-channel's row cycle. The partition launches a command on the
edge at which the region gate's enable register falls, and the slice's
output registers, which sit behind that gate, then miss the next edge and
take the command one edge later. The fix is in the top alone: the region
gate's enable is ORed with the partition's busy flag, which rises on the
launching edge (eco/rtl.patch, ``gate_ctrl``). The partition, its layout
and its views stay those of release 1.0.

The waveform lines and the reach of the slip over every command kind are in
"Cause and reach of the row command slip at the pins". The tests of the pin
rule, each seen to fail on release 1.0, are in "Row-cycle checks at the
pins, release 1.1".

2 Stage
=======

``make eco-mcs_top`` runs on release 1.0's routed top. Synthesis takes the
patched sources. The patch finder simulates the routed netlist and the new
one with random stimulus, matches their registers and clock gate pins by
name and signature, and copies the fan-in cone of each changed point into
the database, reusing a net of the routed design where one carries the
same function. Dead gates are swept. The new cells go on the nearest decap
or fill sites with every other cell locked, the touched nets are routed
again incrementally, and the stage fills, extracts and writes the DEF,
netlist, parasitics and GDS. It took about three minutes.

The patch finder matched 19,088 points and found the eight region gates'
enable pins changed::

    changed u_slice_0.u_gate_ctrl.u_gate.u_icg/ENA
    ...
    changed u_slice_7.u_gate_ctrl.u_gate.u_icg/ENA
    cells added 9, removed 1, pins rewired 8

Seven regions get one OR2x2 each. In the eighth, synthesis had driven the
enable through an inverter (``_090059_``), which the copied cone replaces
by an OR2x2, a NAND2x1 and an INVx1, so the inverter is removed.

3 Results
=========

Table 1 gives the figures of the stage, rebuilt on 2026-12-22 from commit
8a277a6 on release 1.0's layout. Slack is the flow's own extraction at
each corner, not sign-off's.

.. table:: Table 1. ECO figures of the top

   ============================  ========  =======
   figure                        before    after
   ============================  ========  =======
   logic cells added             --        9
   logic cells removed           --        1
   cells resized                 --        0
   cells moved                   --        0
   decap and fill cells swapped  --        9 removed, 19 added
   nets routed again (flow)      --        26
   SS setup WNS / TNS (ps)       131.4 / 0 131.4 / 0
   SS hold WNS (ps)              37.4      37.4
   FF setup WNS (ps)             385.3     385.3
   FF hold WNS / TNS (ps)        14.6 / 0  14.6 / 0
   ============================  ========  =======

The sign-off command's frozen check, run alone on this layout against
release 1.0's routed DEF, counted 9 cells added, 1 removed, 0 resized, 0
moved and 27 nets rerouted, and no change to ports, pins, pin order,
outline, clock tree or the placement of any other cell. Its count of
rerouted nets is one above the flow's. The goals of the 1.1 configuration
(at most 16 added, 8 removed, 0 moved and 40 nets rerouted) allow two gates
a region, the gate that drove each enable alone, and the enable, flag and
new net of each region.

The new timing path runs from the partition's busy flag to the gate's
enable pin. It had 649.8 ps of setup slack at SS and 232.2 ps of hold at FF
in the flow's timing after the stage.

4 Not run
=========

The sign-off runs of both release 1.1 configurations are recorded in the
README and in runs/signoff.csv, not here.
