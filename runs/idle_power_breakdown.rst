..
   ----------------------------------------------------------------------
   idle_power_breakdown.rst
   Idle power of release 1.1 by unit and kind
   ----------------------------------------------------------------------

========================================
Idle power by unit and kind, release 1.1
========================================

1 Reason
========

Release 1.1 measures idle cell power at 18.1% of full-load cell power at SS
(15.571 of 85.910 mW) and 16.0% at TT (16.958 of 106.218 mW), against the
limit of 15% in the specification, Section 10.3. The power groups say only
that the clock network, the flip-flops and the leakage share the idle power.
This record splits the same figures cell by cell, names why each clocked
flip-flop runs in idle, and ranks the changes that could close the gap.

The figures come from the routed netlists and parasitics of runs R8
(release 1.0's partition rebuilt, the top after the functional ECO) and the
gate-level idle (6,630 cycles) and workload (3,000 cycles) windows of the
release, the same inputs as the release's power reports. Sections 3 and 4
are measured, by the power tool and from the toggle counts of the
simulation. Section 5 is an estimate built on them.

2 Method
========

``make power-breakdown`` loads the design as the power reports do and runs
``scripts/power_breakdown.tcl`` once per window and corner (four runs of 93
to 109 s and 2.7 GB, two at a time on four cores). Each run reports the
power of every cell. It then holds every pin of every flip-flop except the
clock still, each at its simulated duty, and reports the flip-flops again.
That second figure is a flip-flop's clock pin part: the internal power of
its clock pin with its data and output still, weighted over the
state-dependent tables of the Liberty view by the simulated duties. The
rest of its internal power, with the switching power of its output, is its
data part.

``scripts/power_breakdown.py`` reads both netlists and traces each clock
from its port through buffers, inverters and clock gates, across the
partitions' ``gclk`` and ``mc_clk`` pins. A tree cell is placed by the gates
it follows, and a clock gate named ``u_slice_N.u_gate_ctrl.u_gate.u_icg`` is
the regional gate of slice N. Hold buffers are the cells named ``holdN``,
which the repair stages insert (every one is a ``BUF`` or ``HB`` cell).
Leakage is split by the threshold suffix of the cell name (``_R``, ``_L``,
``_SL``).

Units follow the register and instance names that synthesis keeps, as
listed in Table 1. Synthesis names other cells by number, so a cell without
a unit name is shared among the units of the named cells it drives,
in proportion to the named cells reached through it, and failing that
among the units of the cells that drive it. The clock trees of the top
ahead of the regional gates and the ``noc_clk`` tree are rows of their own.
The pick units are combinational, so their cells count to the registers
they load (bank state, window and command output).

.. table:: Table 1. Units by instance name

   ==========  ==============================================  ==================================
   level       name prefix                                     unit
   ==========  ==============================================  ==================================
   partition   ``g_pc[p].u_window.``                           window
   partition   ``g_pc[p].u_bank_state.``                       bank state
   partition   ``g_pc[p].u_refresh.``                          refresh
   partition   ``u_params.``                                   parameter copy
   partition   ``u_cmd_out.``                                  command output
   partition   ``row_phase``, ``wake_refresh``                 row phase, wake request
   top         any name with ``.u_*_sync.``                    synchronizers, split by clock
   top         ``u_slice_N.g_pc[p].u_ingress.u_write.``        ingress write side
   top         ``u_slice_N.g_pc[p].u_ingress.u_read.``         ingress read side
   top         ``u_slice_N.g_pc[p].u_ingress.u_ring.``         ingress ring
   top         ``u_slice_N.g_pc[p].u_retry.``                  retry list
   top         ``u_slice_N.u_credit.``                         credit arbiter
   top         ``u_slice_N.u_gate_ctrl.``                      gate control
   top         other ``u_slice_N.``                            slice registers and their gates
   top         ``u_config.``                                   configuration unit
   top         ``u_cap_crossing.``                             cap crossing
   top         ``u_reset_ctrl.``, ``partition_rst_n``          reset control
   ==========  ==============================================  ==================================

The script fails a run unless every standard cell of both netlists (440,480
with eight partitions, taps, fill and SRAM macros left out) has exactly one
report entry and a unit, and the classes add up to the report's total less
the macros within 0.5%. All four runs pass with a difference below 0.001%:

.. code-block:: text

   PASS power_breakdown_idle_ss: 440480 of 440480 cells classified, classes 15.571 mW against the cell total 15.571 mW (+0.000%, limit 0.5%)
   PASS power_breakdown_workload_ss: 440480 of 440480 cells classified, classes 85.910 mW against the cell total 85.910 mW (-0.000%, limit 0.5%)

``make test-power-breakdown`` runs the script on a small design in
``tests/cases/power_breakdown``, where it passes, and on the same design
with the hold buffers left out of the cell report, where both checks fail:

.. code-block:: text

   rejected: FAIL power_breakdown_no_hold_cells: 7 of 8 cells classified, 1 missing (hold1), 0 reported but not in the netlists ()
   rejected: FAIL power_breakdown_no_hold_sum: classes 0.012 mW against the cell total 0.013 mW (-2.56%, limit 0.5%)

3 Power by kind and unit
========================

Table 2 splits cell power by kind. Dynamic rows hold internal and switching
power, and leakage stands apart by threshold voltage. The first two
columns split idle at SS between the top and the eight partitions.

.. table:: Table 2. Cell power by kind (mW)

   ======================================  ========  ==========  ======  ======  ======  =======
   kind                                    idle SS   idle SS     idle    idle    full    full
                                           top       partitions  SS      TT      SS      TT
   ======================================  ========  ==========  ======  ======  ======  =======
   clock tree, mc_clk ahead of the gates   0.929     2.101       3.029   3.829   3.029   3.829
   clock tree, noc_clk ahead of the gates  0.879     0           0.879   1.108   0.879   1.108
   regional clock gates                    0.003     0           0.003   0.004   0.016   0.021
   other clock gates                       0.040     0.267       0.307   0.375   2.880   3.591
   clock tree after a regional gate        0.258     0.844       1.102   1.408   19.430  24.819
   clock tree after another gate           0         0.192       0.192   0.239   4.578   5.721
   flip-flop clock pins                    1.930     3.178       5.107   6.468   32.526  41.184
   flip-flop data and output               0.248     0.135       0.383   0.484   3.978   5.033
   hold buffers                            1.030     0.018       1.048   1.341   1.593   2.030
   other logic                             0.551     0.622       1.173   1.456   14.929  18.660
   leakage, RVT                            0.207     0.633       0.840   0.062   0.773   0.058
   leakage, LVT                            0.154     0.740       0.894   0.084   0.749   0.072
   leakage, SLVT                           0.137     0.477       0.614   0.101   0.549   0.092
   total                                   6.364     9.206       15.571  16.958  85.910  106.218
   ======================================  ========  ==========  ======  ======  ======  =======

At SS, 7.9 mW of idle power (51%) runs on clocks that never stop, in the
trees ahead of the gates (3.9 mW), the clock pins of the flip-flops on them
(3.7 mW) and the local gates and trees behind them (0.3 mW). The regions, open for 5.7% of the window,
cost 2.8 mW in their trees and flip-flops. The trees ahead of the gates are
the same in both windows, so they are 25% of idle power and 4.5% of full
load. Leakage is 2.35 mW at SS (100 C) and 0.25 mW at TT, which is most of
the gap between the two corners' ratios.

Table 3 gives cell power by unit, largest idle first.

.. table:: Table 3. Cell power by unit (mW)

   =============================================  ======  ======  ======  =======  ==========
   unit                                           idle    idle    full    full     leakage,
                                                  SS      TT      SS      TT       idle SS
   =============================================  ======  ======  ======  =======  ==========
   partitions, refresh                            4.802   5.901   4.741   5.825    0.141
   partitions, bank state                         2.040   1.686   24.784  30.559   0.778
   top, clock trees ahead of the gates            1.815   2.276   1.815   2.276    0.008
   partitions, window                             1.764   1.288   23.068  28.345   0.809
   top, ingress write side                        1.664   2.067   4.949   6.240    0.044
   top, retry list                                0.872   0.807   12.318  15.346   0.257
   top, synchronizers on noc_clk                  0.745   0.944   0.714   0.904    0.003
   top, synchronizers on mc_clk                   0.574   0.726   0.554   0.702    0.003
   partitions, command output                     0.306   0.285   1.711   2.078    0.071
   top, slice registers                           0.299   0.344   2.186   2.737    0.031
   partitions, parameter copy                     0.262   0.271   3.702   4.619    0.051
   top, gate control                              0.102   0.112   0.132   0.151    0.015
   top, credit arbiter                            0.080   0.011   1.883   2.264    0.080
   top, ingress read side                         0.080   0.084   1.251   1.579    0.015
   top, configuration unit                        0.077   0.071   0.388   0.462    0.023
   partitions, row phase and wake request         0.033   0.041   0.033   0.041    0.000
   top, ingress ring                              0.023   0.015   1.535   1.915    0.012
   top, reset control                             0.016   0.018   0.017   0.020    0.001
   top, cap crossing                              0.014   0.014   0.016   0.016    0.003
   top, cells driving partition pins alone        0.003   0.000   0.114   0.141    0.003
   =============================================  ======  ======  ======  =======  ==========

The refresh units take 31% of idle power at SS, in their flip-flops and the
partitions' ``mc_clk`` trees that clock them. The eight partition copies
are equal to the microwatt in idle (1.151 mW each at SS), since all regions
wake for refresh in the same cycles, and lie within 0.2% of each other
under load (7.250 to 7.261 mW).

The ingress write side costs 1.66 mW at SS in idle, though nearly all its
clocks are stopped. The bench drives new random data on ``desc_data``, ``cpl_tag`` and
``cpl_parity_err`` in every cycle whose valid is low, and 4,606 hold buffers
and 1,215 other cells lie between those ports and their capture registers.
That cone takes 1.53 mW at SS in idle, with 0.23 mW more in the data part of
the registers it reaches. The hold repair padded these paths, whose ports
carry a minimum input delay of 0 at the mean clock arrival.

4 Flip-flops clocked in idle
============================

Of the 65,858 flip-flops, 40,312 see a clock edge in the idle window. The
reason is read from the clock path (regional gate, local gate, root) and,
for free-running registers, from the RTL. Table 4 counts them. The "each"
column is per partition, "full" counts clocks at the full rate of their
port, "wakes" clocks behind a regional gate alone and "events" clocks
behind a local gate that opened in the window. The last column is the
clock pin power of the group at SS in idle.

.. table:: Table 4. Flip-flops clocked in the idle window

   ======  ===============================================  ======  ======  ======  ======  ======  ======  ==========
   reason  group                                            each    all 8   top     full    wakes   events  clock pins
                                                                                                            (mW, SS)
   ======  ===============================================  ======  ======  ======  ======  ======  ======  ==========
   a       refresh interval counters and row phase          17      136     0       136     0       0       0.103
   a       wake path: gate enables, wake and reset copies,  0       0       48      48      0       0       0.038
           ring flags
   a       configuration handshake                          0       0       52      52      0       0       0.041
   a       noc_clk valid, ready and busy registers          0       0       41      41      0       0       0.042
   b       synchronous reset outside the enable             8       64      101     165     0       0       0.126
   c       noc_clk synchronizer stages                      0       0       774     774     0       0       0.747
   d       region awake for refresh                         2,973   23,784  9,104   0       31,288  1,600   1.417
   e       refresh state rewritten in every cycle           299     2,392   0       2,392   0       0       1.919
   e       refresh busy timers behind their own gates       384     3,072   0       0       0       3,072   0.098
   e       mc_clk synchronizer stages                       0       0       744     744     0       0       0.575
   total                                                    3,681   29,448  10,864  4,352   31,288  4,672   5.107
   ======  ===============================================  ======  ======  ======  ======  ======  ======  ==========

Group (a) is what the specification keeps on the free clock and needs in
every cycle: the interval counts (``step_count``, 8 bits per
pseudo-channel), the row phase, the gate enables and the copies of reset,
wake and ring state that wake a region. Group (b) is ``step_bank`` in each
refresh unit (``if (!rst_n) ... else if (step_due)``), the gate controls'
``hold_count`` and five flip-flops of the configuration unit and the cap
crossing (``pending``, ``pending_timing``, ``settle`` and ``request``). Synthesis gated none of them, because the reset is outside
the enable, or because the enable (``awake`` for ``hold_count``) is launched
from the regional clock. Group (c) holds the 768 stages of the ingress write
sides (640 read pointer, 64 clear echo, 32 ready and 32 reset status
stages) and six stages of the reset control and cap crossing.

Group (e) names the refresh registers that have no enable in the RTL: the
debts (128 per partition), due, urgent and initial flags (96), the busy
timers' done flags (32), the copies of the busy time (24) and the event,
wake and clear flags. They change only on a step of the interval count or
on a REFpb, yet take every ``mc_clk`` edge. The busy counts sit behind
gates of their own and run only while a timer counts after a REFpb. By
rate, 4,352 flip-flops run at the full rate in idle (324 per partition,
945 on ``mc_clk`` and 815 on ``noc_clk`` in the top), 31,288 only during
wakes and 4,672 on local events. The other 25,546 see no edge.

5 Candidate changes
===================

Each estimate starts from the measured clock pin power of the flip-flops a
change stops and adds the share of the tree that drives them: the
partition's ``mc_clk`` tree costs 0.67 uW per sink at SS (2.101 mW over
3,136 sinks), the top's ``mc_clk`` tree ahead of the gates 0.9 uW and the
``noc_clk`` tree 1.0 uW. A tree is rebuilt for its new sinks, so its share
is given as a range from half to all of that. A new clock gate that is
mostly closed costs 0.25 to 0.31 uW at SS, the mean of such gates in the
design. Table 5 ranks the candidates by idle saving at SS weighed against
risk, so that a high risk or an unmeasured saving moves a change down, and
gives the ratio that each would give alone.

.. table:: Table 5. Candidates, estimated at SS

   ====  ===================================================  ==========  ==========  ===========  ======
   rank  change                                               idle (mW)   full (mW)   ratio alone  risk
   ====  ===================================================  ==========  ==========  ===========  ======
   1     gates on the refresh state, opened by a step or      2.3 to 3.0  2.3 to 3.0  15.2 to      medium
         a REFpb of the bank                                                          15.9%
   2     no random data on idle mesh and completion ports     1.8         small       16.1%        none in
                                                                                                   the design
   3     read pointer synchronizers on noc_clk stopped        0.9 to 1.2  about 0     16.7 to      medium
         while their region sleeps                                                    17.1%
   4     one gate for the window, retry lists, read side      1.7         about 0     16.1%        high
         and parameter copy, closed in refresh wakes
   5     SLVT and LVT cells with slack back to RVT            up to 0.7   up to 0.7   17.5%        medium
   6     write pointer synchronizers on mc_clk stopped        0.8 to 1.0  about 0     16.9 to      high
         until the write side announces a write                                       17.2%
   7     reset under the enable or behind clock_gate.sv       0.22        0.07        17.9%        low
   8     a shorter hold after a refresh wake (16 to 2)        0.21        0           17.9%        low
   ====  ===================================================  ==========  ==========  ===========  ======

Candidate 1 gives each bank's debt, due, urgent and initial flags a gate
from ``clock_gate.sv`` whose enable is the immediate event (a step that
names the bank, the REFpb of the bank, a write of the wake or urgent
level), while ``step_count`` and the row phase keep counting on the free
clock. About 280 of the 299 registers per partition go behind some 40
gates. It saves the same at full load, because the refresh state runs
alike in both windows. An earlier attempt moved the debts to the registered
event and lost REFpb under load (Refresh activity after RTL freeze,
Section 2), so the gate must take the event of the same cycle, launched
from the regional clock, and an equivalence proof must show that the enable
covers every change. At TT it saves 2.9 to 3.8 mW in both windows.

Candidate 2 is not a change of the design. The mesh and the completion
path may hold their data while valid is low, which the interface
specification does not state, and then the 4,606 hold buffers of those ports
cost nothing in idle. Otherwise the hold buffers can shrink only with a
minimum input delay that the mesh guarantees.

Candidate 3 answers how many of the 768 ``noc_clk`` stages must run. The 32
reset status and 32 ready stages must see a reset at any time, and the 64
echo stages move only in the ring clear handshake, which gains 0.06 mW at
most. The 640 read pointer stages may stop while their region sleeps,
since the read side moves a pointer only on ``gclk``. A stage stopped early
holds a Gray value that the pointer once had, so the write side sees the
ring fuller than it is and returns a credit late, never early. The gate must
take a synchronized copy of the region's enable (two more stages per slice)
and stay open for at least three ``noc_clk`` edges after it falls, or the
last credit of a burst waits for the next wake. Under load the regions stay
awake and the stages keep running. Candidate 6 does the same for the
``mc_clk`` side, but there the write pointer wakes the region, and a flag
that must cross first adds at least two cycles to the latency budget of the
specification, Section 3.1.

Candidate 4 follows from what a refresh needs. The region wakes for about
188 cycles per wake (two wakes in the window, 5.7% of cycles): the gate
opening, 16 REFpb and the second REFpb of the triggering bank, the output
registers and the hold of 16 cycles (the specification, Section 10.2).
Only the bank state's refresh path, the pick, the command output and the
slice's output registers take part. The window (0.89 mW of clocked power in
idle), retry lists (0.56 mW), parameter copy (0.21 mW) and read side
(0.05 mW) clock through every refresh wake without use. A second gate for
them, opened by traffic and by a configuration write, pays at SS, but it
moves the wake rules of the interface specification, Section 8, into the
partition and needs a new partition layout.

Candidate 5 swaps threshold voltage on paths with setup slack. SLVT cells
are 1.5% of the partition's cells (619 of 41,432) and 1.2% of the top's
(1,290 of 109,024), far under the limit of 35%, yet at SS an SLVT cell leaks
96 nW against 30 nW for LVT and 2.1 nW for RVT. If half of the SLVT and LVT
cells had the slack, about 0.7 mW would go at SS in both windows and 0.08
mW at TT. The slack of each cell was not measured, and the partition's
setup slack at SS is +30.2 ps in R8's sign-off. The 30,054 hold buffers (2,170 per partition, of
which 968 were added by the routed ECO stage in R6, and 12,694 in the top)
are RVT and leak 0.041 mW in all, so removing them gains nothing in
leakage.

Candidate 7 gives the registers of group (b) a gate from ``clock_gate.sv``,
or writes their reset under the enable, with the reset in the gate's enable
so that they still reset. ``step_bank`` takes one gate per pseudo-channel,
opened by ``step_due``, and ``hold_count`` one per slice, opened by a wake
source, the reset or a count above 0. Under load the regions stay awake and
that gate stays open, so only ``step_bank`` saves there. The five
single-bit registers are not worth a gate each.

Candidate 8 shortens the hold after a wake that only refresh opened. The
regions' clocked power in idle is 2.80 mW at SS, so 14 of 188 awake cycles
are 0.21 mW. Writing 2 into the hold register does it without RTL, but also
for traffic, whose bursts the hold keeps from reopening the gate.

The clock trees ahead of the gates are not a candidate of their own. The
top's ``mc_clk`` tree runs 16 levels deep along the strip with 222 LVT
buffers (111 of them drive a single load), the ``noc_clk`` tree has 112, and
each partition's ``mc_clk`` tree has 36 (15 ``BUFx8``, 14 ``BUFx12f``) for
324 flip-flops and 68 gates. Each regional gate is placed at the top, 2.4 um
below its partition's edge under the ``gclk`` pin, so the regions' trees
already start at their gate. The trees shrink with the sinks they lose,
which candidates 1, 3 and 7 count as their tree share.

Candidates 1 and 3 together would bring the ratio at SS to between 13.7%
and 14.8% over their ranges (14.3% at the middle of both), and with 7 and 8
to about 13.8%. Candidate 1 alone, or candidate 2 alone, leaves the ratio
above 15%.

6 Unchecked
===========

* The savings of Section 5 are estimates from the measured per-cell power.
  None of the changes was made, simulated or laid out, and a rebuilt tree
  may differ from its share.
* The clock pin part of a flip-flop rests on holding its other pins still at
  their duties. It was compared by hand for one flip-flop only (bit 0 of a
  debt, ``SDFHx1_ASAP7_75t_R`` at SS): the clock pin tables of its Liberty
  view, at a clock slew of 19 ps and its simulated duties, give 0.701 uW
  against the tool's 0.721 uW, 2.7% lower.
* Units of unnamed cells are shared by what they drive, so combinational
  logic between units (the pick in particular) is split by that rule and
  not by the RTL hierarchy.
* The slack of cells that candidate 5 would swap was not measured.
* The gate-level windows were not run again. The figures rest on the
  release's SAIF files, whose power reports the same runs reproduce to the
  last digit.
* ``make power-breakdown`` ran on a checkout whose build folder linked the
  release's netlists, parasitics and SAIF files, with make told not to
  remake them.
