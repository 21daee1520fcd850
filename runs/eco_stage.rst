..
   ----------------------------------------------------------------------
   eco_stage.rst
   Routed ECO stage at both levels
   ----------------------------------------------------------------------

===================
Routed ECO stage
===================

1 Stage
=======

Detailed routing now ends at its own checkpoint, ``6_route.odb``, with no
repair and no fill. The routed repair is a stage of its own, ``flow/eco.tcl``,
run by ``make eco-chan_sched`` and ``make eco-mcs_top`` (``route-*`` and
``gds-*`` reach it too). It reads ``6_route.odb`` with the SS and FF corners
loaded, removes any fill, extracts the routed wires with the kit's extraction
rules and repairs setup, hold, slew and load on them. Each round of repair
reroutes the touched nets globally and in detail and extracts them again,
and a round that loses slack is taken back. The stage then fills, checks the
wiring and the router's markers, and stops before any final view is written
unless both are zero. Last it writes ``6_final.odb``, ``.def``, ``.v`` and
``.spef``, and the checkpoint ``6_eco.odb``.

The stage writes ``reports/6_eco.rpt``, which holds setup and hold WNS and
TNS per corner before and after the repair, slew and load violations, the
cells added, resized and removed by master, and the count of nets whose
wiring changed. The hold target of the stage is ``eco_hold_margin`` in each
level's settings, separate from the ``hold_margin`` of the earlier stages.

Both levels were run on copies of runs R4 (partition) and R5 (top), from
their global routes, so the detailed routes equal theirs. Timing below is
from the stage's own extraction, with 5% OCV. The top's repair read the
partition's views written from its new layout, while the top's stages up to
global route are R5's, built against R4's views.

2 Partition
===========

A first run at the old target of 10 ps reproduced R4's slack (setup
+42.8 ps, hold +12.0 ps at FF) with 478 buffers against R4's 477, so the
split into two stages changes nothing by itself. The target was then raised
to 18 ps, to leave room for flat timing, which can read hold inside a
partition a few picoseconds worse than the partition alone. Table 1
gives the slack at each corner before and after the repair at 18 ps.

.. table:: Table 1. Partition slack, repair at 18 ps

   ======  ==============  ==============  =============  =============
   corner  setup before    setup after     hold before    hold after
   ======  ==============  ==============  =============  =============
   SS      +43.2 ps        +41.9 ps        +30.5 ps       +43.4 ps
   FF      +463.3 ps       +451.3 ps       +9.1 ps        +18.3 ps
   ======  ==============  ==============  =============  =============

TNS was zero before and after, at both corners, and no slew or load limit
was broken. Table 2 compares the cost of the two targets.

.. table:: Table 2. Cost of the partition's hold target

   ======  ===========  =========  ============  ==============  ==========  ===========
   target  hold at FF   setup SS   buffers       cells resized   nets        cell area
                                   added                         rewired
   ======  ===========  =========  ============  ==============  ==========  ===========
   10 ps   +12.0 ps     +42.8 ps   478           48              1,023       6,106 um2
   18 ps   +18.3 ps     +41.9 ps   980           46              2,042       6,142 um2
   ======  ===========  =========  ============  ==============  ==========  ===========

All but one of the 980 new cells are ``BUFx2_ASAP7_75t_R``, and most
resizes take a ``BUFx2`` to a ``BUFx4``. The higher target costs 502 buffers,
36 um2 (0.6% of the cell area, utilization stays at 50%) and 0.9 ps of
setup. The router left no marker after fill.

3 Top
=====

The top's target went from 5 ps to 10 ps. Table 3 gives its slack.

.. table:: Table 3. Top slack, repair at 10 ps

   ======  ==============  ==============  =============  =============
   corner  setup before    setup after     hold before    hold after
   ======  ==============  ==============  =============  =============
   SS      +92.1 ps        +92.0 ps        +28.7 ps       +43.3 ps
   FF      +390.4 ps       +390.3 ps       +8.7 ps        +14.4 ps
   ======  ==============  ==============  =============  =============

The repair added 2,038 buffers, 2,025 for hold and 13 for slew on nets into
the partitions' edges (2,030 are ``BUFx2``), resized 314 cells and rewired 4,535 of 110,252 nets.
R5's repair at 5 ps had added 437. Cell area rose from 122,902 um2 to
123,023 um2 (0.1%), and setup lost 0.1 ps. Many ends of the top lie a few
picoseconds above 5 ps, so the buffer count grows fast with the target,
although the area does not.

4 Sign-off slack
================

The slack and electrical checks of the sign-off command passed on both
levels. Table 4 compares their slack with runs R4 and R5, in the functional
mode.

.. table:: Table 4. Sign-off slack against R4 and R5

   ==========  ======  ============  ============  ============  ============
   level       corner  setup R4/R5   setup now     hold R4/R5    hold now
   ==========  ======  ============  ============  ============  ============
   chan_sched  SS      +53.9 ps      +53.8 ps      +28.7 ps      +39.8 ps
   chan_sched  TT      +320.3 ps     +321.8 ps     +18.5 ps      +29.5 ps
   chan_sched  FF      +459.5 ps     +459.1 ps     +12.0 ps      +17.8 ps
   mcs_top     SS      +103.6 ps     +103.5 ps     +35.7 ps      +43.1 ps
   mcs_top     TT      +368.3 ps     +367.9 ps     +22.2 ps      +26.4 ps
   mcs_top     FF      +411.5 ps     +410.9 ps     +11.2 ps      +14.1 ps
   ==========  ======  ============  ============  ============  ============

Sign-off reads hold at FF 0.5 ps below the stage's own figure in the
partition and 0.3 ps below it at the top.

Flat timing of the top with its eight partitions, from both netlists and
SPEF files, is given in Table 5 for the functional mode. Inside the
partitions it read hold exactly as the partition alone did, in R4 as now.

.. table:: Table 5. Flat timing, functional mode

   ======  ========================  ==========  ==========  ==========
   corner  figure                    R4/R5       now         change
   ======  ========================  ==========  ==========  ==========
   SS      setup, worst              +43.7 ps    +43.7 ps    0
   FF      hold, worst               +10.6 ps    +14.4 ps    +3.8 ps
   FF      hold, inside partitions   +12.0 ps    +18.3 ps    +6.3 ps
   FF      hold, at partition pins   +40.4 ps    +40.3 ps    -0.1 ps
   ======  ========================  ==========  ==========  ==========

The worst flat hold path now lies in the top's own logic, which its repair
left at +14.4 ps against a target of 10 ps.

5 Run time
==========

Table 6 gives the wall time of the stages on four threads. The machine was
shared and loaded, so the figures vary by a third between runs.

.. table:: Table 6. Wall time

   ==========  ================  ============  ====================
   level       detailed route    ECO stage     one stage, R4 or R5
   ==========  ================  ============  ====================
   chan_sched  23 to 45 s        27 to 37 s    about 60 s
   mcs_top     41 s              82 s          54 s
   ==========  ================  ============  ====================

The top's repair rerouted 2,606 nets in detail in 12 s, against 764 nets in
2.5 s in R5.

6 Open points
=============

The extraction has one model of the rules, so SS and FF are timed on the
same parasitics, as in the earlier routing stage. Sign-off extracts each
corner on its own and agreed within 0.5 ps of hold here.

``make test-eco`` draws a VSS strap on M3 across the partition's routed
wires and runs the stage on it. The repair still ends, but the router's
check lists the shorts, and the stage stops without final views. The
router's own marker count after fill read 0 on that layout, so the stage
judges the route by the check's report, which must be empty.

The top's stages up to global route were not redone against the
partition's new views, and the other sign-off checks were not run on these
layouts.
