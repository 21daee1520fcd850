..
   ----------------------------------------------------------------------
   partition_setup_r4_r6.rst
   Runs R4 and R6, partition setup loss and route overflow
   ----------------------------------------------------------------------

=======================================================
Runs R4 and R6, partition setup loss and route overflow
=======================================================

1 What was compared
===================

The partition ``chan_sched`` lost 25.1 ps of routed setup slack at SS
from run R4 (+42.8 ps, commit b5b3830) to run R6 (+17.7 ps, commit
3553d78), and 23.7 ps at sign-off (+53.9 to +30.2 ps). The run table also
gives its global route an overflow of 0 in R4 and 22 in R6. Both changes
were traced on rebuilt layouts of the two commits.

Between the two commits the partition's floorplan, pins, supply grid,
placement, clock tree and global route scripts and its constraints are the
same. The partition holds no SRAM, and the top's new M6 and M7 grid does
not enter it. Three things changed for the partition: the RTL of
``chan_timer``, ``chan_bank_state`` and ``chan_refresh`` (a finished timer
holds its count behind a clock gate, and the refresh busy timers start one
cycle later), the routed repair's hold margin (10 ps, then 18 ps), and,
from these, the placement that global placement converged to.

R4 was rebuilt from a clean checkout of b5b3830 with a build folder of its
own, from synthesis to the final views (``make route-chan_sched``, 4
threads, under 5 minutes). It gave +42.8 ps setup, +12.0 ps hold, 477
routed hold buffers, 41,090 cells and 6,106 um2, exactly the figures of
"Runs R1 to R4, first routed layouts of both levels", so the tools in use
today give R4's layout. The release 1.0 layout (R6) was taken from the
integration build of today's main, whose routed repair report gives R6's
+17.7 ps, +18.4 ps and 968 hold buffers. Both databases were then read by
small report scripts at SS and FF, with the flow's own extraction: the ten
worst setup paths, the worst setup and hold path from each window input
port, the clock arrival of each register group and the global-route
congestion report. None of these scripts is part of the project.

2 Setup loss
============

The ten worst setup paths of the two runs start at different places.
In R4 they run from the refresh step counter (``mc_clk``) into the window's
column state and from bank or refresh state into the bank row timers, at
+42.8 to +46.7 ps, with no hold buffer on them. In R6 all ten run from a
window input port (``win_row``, ``win_bank``) into ``col_static`` or
``row_hit`` of the window, at +17.7 to +32.3 ps. Eight of them pass two
hold buffers (68 to 75 ps) on the port's stem, ahead of its fanout to the
entry registers and the pick comparators, and two pass one (37 ps). R4's
worst path class, refresh state into ``col_static``, is still there in R6
at +43.1 ps, so the loss is on the port paths alone. The worst path of R6 reads::

    Startpoint: win_row[19] (input port clocked by gclk)
    Endpoint: g_pc[1].u_window.col_static[4]$_SDFF_PP0_
                          239.6  239.6   clock network delay (propagated)
                          300.0  539.6 v input external delay
         1    1.2   16.2    2.4  542.0 v win_row[19] (in)
         2    3.4   13.6   29.3  571.2 v input57/Y (BUFx6f_ASAP7_75t_R)
         1    0.6   16.2   33.4  604.6 v hold5515/Y (HB1xp67_ASAP7_75t_R)
         1    3.3   24.5   39.2  643.8 v hold4463/Y (BUFx2_ASAP7_75t_R)
        11   14.0   40.6   27.8  671.6 ^ rebuffer3612/Y (INVx6_ASAP7_75t_R)
    ...
                          200.9 1450.9   clock network delay (propagated)
                                  17.7   slack (MET)

In R4 the worst port path (``win_row[20]`` to ``col_static[6]`` of the
same pseudo-channel) has +46.3 ps, with one hold buffer of 31.8 ps. The
port's launch against the capturing register is the same in both runs
(-38.4 and -38.7 ps), so the clock tree itself costs the setup path
nothing. The loss is hold padding on the data path. Table 1 gives the
worst setup path from each of the 74 window input ports.

.. table:: Table 1. Worst setup path from each window input port at SS

   ==============================================  ========  ========
   figure                                          R4        R6
   ==============================================  ========  ========
   worst slack                                     +46.3 ps  +17.7 ps
   median slack                                    +92.8 ps  +77.0 ps
   ports whose path passes a hold buffer           37        61
   hold buffer delay on the path, mean             23.2 ps   55.8 ps
   of which put in at the clock tree stage         8.7 ps    21.0 ps
   of which put in at the global route stage       7.9 ps    20.3 ps
   of which put in by the routed repair            6.6 ps    14.6 ps
   launch to capture clock, mean                   -42.5 ps  -38.3 ps
   ==============================================  ========  ========

Per port, slack fell by 21.5 ps on average while the hold delay on the
path rose by 32.6 ps and the clocks gave back 4.2 ps. All three repair
stages added more. The routed repair, whose margin rose from 10 to 18 ps,
put in 8.0 ps of the 32.6 ps.

The hold need at these ports grew because the ``gclk`` tree grew. The
input ports launch at the register nearest the mean ``gclk`` arrival with
a minimum delay of 0, and the window's entry registers (row, tag, column,
bank), which take the ports directly, sit later than that mean in R6.
The timer change put 100 more clock gates into the partition (560 to 660)
and the tree took 79 more buffers (775 to 854). The mean ``gclk`` register
arrival at SS rose from 221.4 to 241.6 ps, and the entry registers moved
from 1.9 ps to 5.6 ps behind it. On the hold paths from the ports at FF,
capture minus launch rose from 16.8 ps to 25.0 ps on average. The repair
meets that with buffers on the shared stem, sized at FF, where they cost
about twice their FF delay in setup at SS. Hold at these ports then ends
with slack to spare (at least +21.4 ps at FF in R6, against the 18 ps
margin).

The slack through the stages shows where the loss arises. Table 2 gives
the worst setup slack after each stage.

.. table:: Table 2. Worst setup slack after each stage, SS, in ps

   ===================================  ======  ======
   stage                                R4      R6
   ===================================  ======  ======
   placement, ideal clocks, gclk        +58.8   +91.4
   placement, ideal clocks, mc_clk      +196.6  +72.1
   clock tree and repair                +40.6   +11.0
   global route and repair              +19.8   +4.8
   detailed route, before repair        +43.2   +18.7
   routed repair (flow figure)          +42.8   +17.7
   sign-off, from the run records       +53.9   +30.2
   ===================================  ======  ======

With ideal clocks R6 is 32.6 ps better on ``gclk``. The window port paths
become the worst at the clock tree stage in both runs, and R6 is already
29.6 ps behind there, where the first hold repair runs. The routed repair
with its margin of 18 ps cost R6 1.0 ps of worst slack (968 buffers)
against 0.4 ps for R4 (477 buffers).

The ``mc_clk`` group lost 69.6 ps (+116.8 to +47.2 ps). Its worst path runs
from the parameter registers into the refresh busy timers, which now load
``t_rfcpb - 3`` or ``t_rfcpb - 2`` through an added compare and decrement
(20 to 25 stages). It stays 29.5 ps above the worst path.

3 Cell count and utilization
============================

The 342 more placed cells of R6 come from the repair and the tree, not
from logic. Table 3 splits the placed cells without taps, fill and decaps.

.. table:: Table 3. Placed cells by kind

   ===============================  ======  ======  ======
   kind                             R4      R6      change
   ===============================  ======  ======  ======
   logic                            28,974  28,148  -826
   registers                        6,161   6,171   +10
   clock gates                      560     660     +100
   clock tree buffers               775     854     +79
   hold buffers                     1,449   2,170   +721
   other repair buffers             2,984   3,242   +258
   port buffers                     187     187     0
   total                            41,090  41,432  +342
   ===============================  ======  ======  ======

Utilization rose from 50.2% to 51.0% of the same core, inside the
window of 50 +/- 3%. Neither sets the loss. R6's worst path spends 68.1 ps
in wires against 92.6 ps on R4's, and loses its slack in hold buffers.

4 Global route overflow
=======================

The overflow change is one of counting, not of the layout. The rebuilt R4
ends its global route stage with 22 tracks over the adjusted capacity on
21 gcell edges, and R6 with 22 tracks on 22 edges. In both every such edge
still has free tracks (no edge short of its real track count), and both
routed in detail with 0 markers. The record "Run P5, partition clock tree and
global route" gives 0 for a route with 4 tracks over the adjusted capacity
but within the real track count. The rows up to R5 follow that count, and
the row of R6 gives the adjusted-capacity count of the final report. The
first routes of the same stage also match (2,569 tracks on 1,677 edges for
R4, 2,596 on 1,705 for R6). The final congestion reports read::

    R4  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total
        M2        289212    66945      23.15%     1 /  0 /  5
        M3        441397   153960      34.88%     0 /  1 /  3
        M4        327839   125791      38.37%     2 /  0 / 14
        M5        321676   101498      31.55%     0 /  0 /  0
        Total    1380124   448194      32.47%     3 /  1 / 22

    R6  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total
        M2        288924    68039      23.55%     0 /  0 /  0
        M3        441397   151330      34.28%     0 /  1 / 12
        M4        327839   126539      38.60%     1 /  0 /  2
        M5        321676    98244      30.54%     0 /  1 /  8
        Total    1379836   444152      32.19%     1 /  2 / 22

Where the overflow sits moved with the placement. In R4 it is horizontal,
mostly on M4, at x = 20 to 30 um and y = 10 to 40 um, inside pseudo-channel
0's window (74% local cell density). In R6 it is vertical, on M3 and M5, in
a band at y = 69.5 to 72.4 um and x = 9.7 to 24 um, just north of
pseudo-channel 0's window registers (y up to 68 um) and below its bank and
refresh state. The nets there are the window's bank selects and the bank
state's open and column flags between the two. The band holds no register
and is at 52% cell density. In R6 the two pseudo-channels split the core
west and east, each with its window in the south half, where in R4
pseudo-channel 1's window sat east and in the middle. Every edge is over
by one track, but one of R4's by two.

5 Fix in the next layout revision
=================================

Release 1.1 keeps release 1.0's partition layout, so nothing is changed
now. The next revision that lays the partition out again should keep hold
buffers off the window ports' shared stems. After placement, each window
input's port buffer is to drive two nets, one to the entry registers and
one to the pick logic (``col_static``, ``row_hit`` and their cones), with
the pick branch given a buffer of its own (``insert_buffer`` on the load
pins). Hold padding then lands on the branch to the entry registers, which
is a short path, and the comparators keep the port's arrival. The split
is judged by the same reports as Table 1. The hold buffer delay on the
port paths must fall back to about R4's 23 ps without a hold miss at FF.

As a bound on the gain, the R6 netlist was laid out again from its
placement, with only the window ports' minimum input delay raised from 0
to 40 ps, so that the repair no longer pads the stems. The flow's setup
slack rose from +17.7 to +29.7 ps (958 routed hold buffers), and the worst
path became a register path from ``bank_open[4]`` into a bank row timer
of pseudo-channel 1. That constraint is not a fix, since under the real
constraints it leaves hold from the ports into the window's row registers
at -10.0 ps (SS). The new worst path runs 29 um from start to end, where
R4's worst path of the same kind runs 6 um. In R6 itself such paths stand
at +49.7 ps or more, so part of the remaining 13 ps to R4 is the spread
of the repair between two runs, and part is the bank state spread over
the full core height in R6's placement. Keeping each pseudo-channel's bank
state next to its window would be the second step, and was not tried.

6 What failed or was not checked
================================

* Neither layout was run through sign-off here. The sign-off figures are
  those of the run records, and the split of the loss is from the flow's
  extraction, which reads 11 to 13 ps below sign-off in both runs.
* The branch split of Section 5 was not built or timed. The bound of
  Section 5 came from a diagnostic constraint that fails hold and was run
  from R6's placement, not from a new placement.
* The hold buffers of R6's worst paths were given to their stages by the
  order of their names and by the routed repair's single cell type, not by
  a log of each insertion.
* No congestion picture was drawn. The locations come from the
  congestion report's edges.
* The global route stage's repair runs without the flow's list of barred
  cells, so the routed layouts of both runs hold weak cells that
  placement and the tree stage never use (3,240 in R4 and 2,263 in R6,
  ``HB1xp67``, ``HB2xp67``, ``XOR2xp5`` and ``NOR2xp33`` among them, and
  on R6's worst path). This was not changed, and its share of the slack
  was not measured.
