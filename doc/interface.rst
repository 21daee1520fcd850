..
   ----------------------------------------------------------------------
   interface.rst
   Ports, formats and ordering rules of Leticia-MCS
   ----------------------------------------------------------------------

=====================================
Leticia-MCS interface specification
=====================================

Leticia-MCS accepts request descriptors for sixteen HBM3 pseudo-channels on
``noc_clk`` and drives the DFI command buses of eight channels on ``mc_clk``.
This document gives everything that can be seen at the ports of the top
``mcs_top`` and of the partition ``chan_sched``, and the outcome wherever two
requests meet on one address or resource. Numbers given here are the ones that
the testbench checks.

1 Conventions
=============

Pseudo-channel ``p`` (0 to 15) belongs to channel ``p / 2`` and is its
pseudo-channel ``p % 2``. Bank ``b`` (0 to 15) is bank ``b % 4`` of bank group
``b / 4``. A bus of per-pseudo-channel fields is packed with pseudo-channel 0 in
the least significant bits, so field ``f`` of width ``W`` for pseudo-channel
``p`` is ``port[p*W +: W]``. Command buses are indexed by ``2*channel + phase``
in the same way. A cycle is one ``mc_clk`` period of 1.25 ns, which is two
HBM3 clock periods (CK). Every timing parameter is given in ``mc_clk`` cycles.
Every input is sampled and every output changes at the rising edge of its
clock.

2 Top ports
===========

The ports of ``mcs_top`` are listed in Table 1. No output depends
combinationally on an input.

.. table:: Table 1. Ports of mcs_top

   ==================  =====  =====  =========  ==================================================
   port                dir    width  clock      function
   ==================  =====  =====  =========  ==================================================
   ``mc_clk``          in     1      --         800 MHz scheduler clock
   ``noc_clk``         in     1      --         1.0 GHz mesh clock, asynchronous to ``mc_clk``
   ``mc_rst_n``        in     1      async      active-low reset of the ``mc_clk`` domain
   ``noc_rst_n``       in     1      async      active-low reset of the ``noc_clk`` domain
   ``desc_valid``      in     16     noc_clk    descriptor valid, one per pseudo-channel
   ``desc_ready``      out    16     noc_clk    descriptor ready, straight from a register
   ``desc_data``       in     1024   noc_clk    descriptor, 64 bits per pseudo-channel
   ``credit_return``   out    64     noc_clk    credit pulse, bit ``4*p + g`` for ring ``g`` of ``p``
   ``cmd_row_valid``   out    16     mc_clk     row slot valid, per channel and phase
   ``cmd_row_op``      out    32     mc_clk     row command, 2 bits
   ``cmd_row_pc``      out    16     mc_clk     pseudo-channel of the row command
   ``cmd_row_bank``    out    64     mc_clk     bank, 4 bits
   ``cmd_row_addr``    out    240    mc_clk     row address, 15 bits
   ``cmd_col_valid``   out    16     mc_clk     column slot valid, per channel and phase
   ``cmd_col_op``      out    16     mc_clk     column command, 0 RD, 1 WR
   ``cmd_col_bank``    out    64     mc_clk     bank, 4 bits
   ``cmd_col_addr``    out    96     mc_clk     column address, 6 bits
   ``cmd_col_tag``     out    128    mc_clk     tag, 8 bits
   ``cpl_valid``       in     16     mc_clk     completion valid, per pseudo-channel
   ``cpl_parity_err``  in     16     mc_clk     completion carries a parity error
   ``cpl_tag``         in     128    mc_clk     tag of the completed command, 8 bits
   ``scan_en``         in     1      --         scan shift enable, 0 in functional mode
   ``scan_in``         in     10     --         scan chain inputs
   ``scan_out``        out    10     --         scan chain outputs
   ==================  =====  =====  =========  ==================================================

Scan chains 0 to 7 run through partitions ``u_chan_0`` to ``u_chan_7``,
chain 8 through the top's ``mc_clk`` registers and chain 9 through its
``noc_clk`` registers. ``scan_en`` must be 0 in functional mode.

3 Descriptors
=============

3.1 Request descriptor
----------------------

A descriptor is 64 bits. Table 2 gives the fields of a request.

.. table:: Table 2. Request descriptor

   =======  ==========  =============================================
   bits     field       meaning
   =======  ==========  =============================================
   63:60    opcode      ``0x0`` RD, ``0x1`` WR
   59:58    bank group  also selects the ring
   57:56    bank        bank within the bank group
   55:41    row         row address
   40:35    column      column address
   34:0     --          carried in the retry copy, otherwise unused
   =======  ==========  =============================================

The address of a request is its bank (bits 59:56), row and column. Opcodes
``0x2`` to ``0xE`` are reserved, and a descriptor that carries one has an
undefined effect.

3.2 Configuration descriptor
----------------------------

A descriptor with opcode ``0xF`` writes a configuration register. It uses a
credit and a ring slot like a request (bits 59:58 select the ring), takes no
retry slot and no window entry, and produces no command. Bits 47:40 give the
register address and bits 11:0 the value. All other bits are ignored.
Registers are listed in Table 3. An address that Table 3 does not list is
ignored.

.. table:: Table 3. Configuration registers

   ============  ==============  =======  =========================================
   address       name            default  meaning (in cycles unless stated)
   ============  ==============  =======  =========================================
   ``0x00``      ``t_rcd``       12       ACT to RD or WR, same bank
   ``0x01``      ``t_rp``        12       PRE to ACT or REFpb, same bank
   ``0x02``      ``t_ras``       27       ACT to PRE, same bank
   ``0x03``      ``t_rrd_s``     2        ACT to ACT, other bank group
   ``0x04``      ``t_rrd_l``     3        ACT to ACT, same bank group
   ``0x05``      ``t_faw``       12       window holding at most four ACT
   ``0x06``      ``t_ccd_s``     1        column to column, other bank group
   ``0x07``      ``t_ccd_l``     2        column to column, same bank group
   ``0x08``      ``t_wtr_s``     8        WR to RD, other bank group
   ``0x09``      ``t_wtr_l``     10       WR to RD, same bank group
   ``0x0A``      ``t_rtw``       6        RD to WR, any bank
   ``0x0B``      ``t_wrpre``     20       WR to PRE, same bank
   ``0x0C``      ``t_rtp``       4        RD to PRE, same bank
   ``0x0D``      ``t_rfcpb``     128      REFpb to any command, same bank
   ``0x0E``      ``t_rrefd``     6        REFpb to REFpb or ACT, other bank
   ``0x0F``      ``t_refi``      3120     refresh interval of one bank
   ``0x10``      ``ref_wake``    2        refresh debt that wakes a region
   ``0x11``      ``ref_urgent``  6        refresh debt that closes a bank to traffic
   ``0x12``      ``wake_hold``   16       cycles a region stays awake after work
   ``0x20`` + c  ``cap_c``       128      credit cap of channel c (0 to 7), 8 to 128
   ============  ==============  =======  =========================================

Timing values are 12 bits and count ``mc_clk`` cycles. A value of 0 is taken
as 1. A cap value below 8 is taken as 8, and one above 128 as 128. A
``ref_wake`` or ``ref_urgent`` value above 8 is taken as 8. A register
written while traffic runs takes effect for commands issued after the write
has been broadcast, at most 8 cycles after the descriptor leaves its ring.
Two writes to one register that arrive on different pseudo-channels take
effect in a free order, and every channel ends with the same value. Any
12-bit timing value is accepted, but ``t_rcd + t_ras + t_rp + t_rfcpb`` must
stay below ``t_refi``: otherwise an urgent refresh can close a bank before a
request's column command is allowed, each time the bank is opened again.
Every register returns to its default when ``mc_rst_n`` is asserted.

The defaults are representative HBM3 timings at a 1.6 GHz CK, rounded up to
whole ``mc_clk`` cycles. The per-bank state machine that these parameters
drive (ACT, RD, WR, PRE and REF states, each held for its timing parameter)
follows "MemorySim: RTL DRAM Simulator", Section 4, with open pages in place
of its closed-page policy.

4 Descriptor transfer and credits
=================================

4.1 Transfer
------------

A descriptor of pseudo-channel ``p`` is transferred at a ``noc_clk`` edge
where ``desc_valid[p]`` and ``desc_ready[p]`` are both 1. The sender may raise
``desc_valid[p]`` only while it holds a credit for the ring that the
descriptor's bank group selects, and spends that credit with the transfer.
A descriptor sent without a credit is a protocol error with undefined effect.
``desc_ready[p]`` is 0 while either domain is in reset, until the rings of
``p`` have been cleared on both sides after a reset of either domain, and
until the caps have arrived in the ``noc_clk`` domain. Otherwise it is 1.
``desc_ready[p]`` comes from a register, so a transfer can still take place
at the first ``noc_clk`` edge after ``noc_rst_n`` is asserted, and at up to
the first three after ``mc_rst_n`` is asserted. Such a descriptor is dropped
with the ring contents, and after ``mc_rst_n`` its credit is returned.

4.2 Credits
-----------

Each pseudo-channel has four rings of 16 slots, one per bank group, so a
channel has eight rings. The block returns credits as one-cycle pulses on
``credit_return[4*p + g]``, at most one per ring per ``noc_clk`` cycle. A ring
is *charged* with the credits that the sender holds for it plus the
descriptors stored in it. A ring is never charged with more than 16.

The channel's cap ``C`` (Table 3) bounds the sum of its eight rings'
charges. One unit of the cap is reserved for each ring: a ring with no charge
may always receive a credit. The other ``C - 8`` units are shared. A ring
with a charge of one or more receives a further credit only from the shared
units. Where the rings that want a shared credit in one cycle are more than
the shared units left, they are served one per cycle in round-robin order.
A unit freed when a descriptor leaves its ring is granted again only from
the second ``noc_clk`` cycle after, because the arbiter sees the return one
cycle late. With the default cap of 128 the rings that want a shared unit
can therefore outnumber the units counted, and are then served one per cycle
in round-robin order, so a ring with room waits at most 16 ``noc_clk``
cycles for its next credit.

After the ``noc_clk`` domain leaves reset, the sender holds no credits and
the block returns up to 16 credits to each ring within the cap. A descriptor
leaves its ring when it moves to the window (or, for a configuration
descriptor, to the configuration unit), and its slot then returns a credit.
Lowering a cap below the channel's present charge returns no shared credit
until the charge has fallen below the new cap. A ring with no charge still
receives its reserved credit, so a sender that waits on an empty ring is
never stalled by a lowered cap. No credit is lost or duplicated:
over any run the credits returned to a ring equal the descriptors accepted
into it plus the credits the sender holds, and never exceed 16 in flight.

5 Commands
==========

5.1 Command bus
---------------

Each channel has a command bus of two phases per cycle. Phase 0 corresponds
to the first CK of the cycle and phase 1 to the second. Each phase has a row
slot and a column slot. Table 4 gives the fields of one slot.

.. table:: Table 4. Command slot fields

   ================  =====  ==============================================
   field             width  meaning
   ================  =====  ==============================================
   ``cmd_row_op``    2      0 ACT, 1 PRE, 2 REFpb
   ``cmd_row_pc``    1      pseudo-channel within the channel
   ``cmd_row_bank``  4      bank
   ``cmd_row_addr``  15     row, for ACT; 0 otherwise
   ``cmd_col_op``    1      0 RD, 1 WR
   ``cmd_col_bank``  4      bank
   ``cmd_col_addr``  6      column
   ``cmd_col_tag``   8      bit 7 generation, bits 6:0 retry slot
   ================  =====  ==============================================

The column slot of phase 0 carries only pseudo-channel 0's RD and WR, and
that of phase 1 only pseudo-channel 1's, so each pseudo-channel can issue one
column command in every cycle. The row slots are shared. Row cycles
alternate between the two pseudo-channels, so a pseudo-channel issues at most
one row command every two cycles, and never in the same cycle as the other.
Edge 0 is the first ``mc_clk`` edge that samples ``mc_rst_n`` high. A row
command of pseudo-channel 0 is driven onto the pins by an even edge and one
of pseudo-channel 1 by an odd edge, whether or not the region's clock gate
closes around it.
An ACT takes both phases of its cycle: both row slots are valid with the same
op, pseudo-channel, bank and row. A PRE or REFpb uses the phase 0 row slot
only. Fields of a slot whose valid is 0 carry no meaning.

5.2 DRAM timing rules
---------------------

Every command sequence that appears at the pins keeps the rules in Table 5,
per pseudo-channel, with the parameters of Table 3 in force when the later
command issues. A cycle count is the difference of the cycles in which the
two commands appear.

.. table:: Table 5. Timing rules kept at the command pins

   ===============================================  ==========================
   rule                                             distance at least
   ===============================================  ==========================
   ACT to RD or WR, same bank                       ``t_rcd``
   ACT to PRE, same bank                            ``t_ras``
   PRE to ACT or REFpb, same bank                   ``t_rp``
   ACT to ACT, same bank group, other bank          ``t_rrd_l``
   ACT to ACT, other bank group                     ``t_rrd_s``
   fifth ACT after four                             ``t_faw`` after the first
   RD or WR to RD or WR, same bank group            ``t_ccd_l``
   RD or WR to RD or WR, other bank group           ``t_ccd_s``
   WR to RD, same bank group                        ``t_wtr_l``
   WR to RD, other bank group                       ``t_wtr_s``
   RD to WR, any bank                               ``t_rtw``
   WR to PRE, same bank                             ``t_wrpre``
   RD to PRE, same bank                             ``t_rtp``
   REFpb to any command, same bank                  ``t_rfcpb``
   REFpb to REFpb or ACT, other bank                ``t_rrefd``
   ===============================================  ==========================

In addition, an ACT goes only to a precharged bank, a RD or WR only to a bank
whose open row is the request's row, and a REFpb only to a precharged bank.
A row command and a column command of one cycle never address the same bank
of the same pseudo-channel.

5.3 Tags
--------

Every RD and WR carries the tag of its retry slot. Bits 6:0 give the slot (0
to 127) of the pseudo-channel and bit 7 its generation. A slot's generation
changes every time its request is replayed.

6 Completions and replay
========================

6.1 Completions
---------------

The data path reports each RD and WR once, by ``cpl_valid[p]`` with the tag
of the command and ``cpl_parity_err[p]``. A completion is taken when its slot
holds a request, that request's command has issued, and the tag's generation
equals the slot's. Any other completion is ignored, in particular one with a
stale generation, one for a free slot and one for a slot whose request has
not issued. A completion without a parity error frees the slot. Completions
are ignored from the assertion of ``mc_rst_n`` until ``desc_ready`` of the
pseudo-channel is 1 again.

6.2 Replay
----------

A completion with a parity error makes its request a replay. The slot keeps
the request, its generation changes, and the request re-enters the window as
older than every request that is not a replay. Replays enter in the order
their errors were reported, and each replay issues its RD or WR again with
the new tag. Up to 16 replays per pseudo-channel can wait to enter the
window. A data path must not report more errors than that before the oldest
has re-entered.

From the fourth cycle after the edge at which a parity error is taken until
its replay (and every replay reported before it) has entered the window, the
pseudo-channel issues no RD or WR except replays. Column commands that
appear at the pins in the first three cycles after that edge were picked
before the error was seen, and count as issued before it.

One window entry of each pseudo-channel is kept for replays. A new request
enters only while two or more entries are free, and a replay while one is.
While new column commands are held back, replays already in the window still
issue, so a replay always finds an entry.

6.3 Order
---------

The outcomes where requests of one pseudo-channel meet are these:

* Requests to different addresses issue in any order.
* Requests to the same address (bank, row and column) issue their column
  commands in the order they were accepted at ``desc_data``.
* A replay issues before every request to the same address that was accepted
  after it, and that had not issued before its error was taken.
* Replays to the same address issue in the order their errors were reported.
  Replays to different addresses issue in any order.
* A request to the same address that issued before the error was taken is
  not held back. Two requests to one address, one of them a write, may be
  outstanding together and issue in acceptance order. A requester that needs
  the result of the write waits for the earlier request's completion before
  it sends the later one, because a replay can otherwise return or leave the
  later request's data.
* The oldest request in the window is never passed over for ever: once the
  oldest request to a bank needs another row, that bank takes no further
  column commands from the next cycle on, until it has been precharged and
  activated for that row. One younger row hit can therefore still issue in
  the cycle after the last older request to the bank issues.

7 Refresh
=========

Each bank owes one REFpb every ``t_refi`` cycles. The banks of a
pseudo-channel are staggered, so a refresh falls due every ``t_refi / 16``
cycles, to each bank in turn. Each bank keeps a debt of refreshes that are
due and not yet issued, at most 8. A region wakes for refresh when any bank's
debt reaches ``ref_wake``, and then refreshes every bank with a debt of one or
more before it may sleep again. A bank whose debt reaches ``ref_urgent``
takes no new ACT or column command until it has been refreshed. A REFpb goes
to a precharged bank, so an open bank is precharged first. Below
``ref_urgent`` this happens once no request to the bank is in the window,
and the bank then takes its REFpb before any ACT. After each REFpb, a bank's
requests take their ACT before any further REFpb that it owes. Such a
refresh goes to one bank at a time under traffic. While requests wait for a
bank within its ``t_rfcpb``, it starts on no other bank, and a bank
precharged for it may take an ACT instead. While the window holds requests,
no bank is precharged for it while another precharged bank waits for its
REFpb. The REFpb busy time ``t_rfcpb`` is counted outside the
region's gate, on a clock that runs while any busy time runs, so a gated
region never shortens it.

8 Clock gating
==============

Each channel's logic, its partition and its slice of the top, is a region
behind one clock gate. A region is awake while any of these holds, and for
``wake_hold`` cycles after: its rings hold descriptors, its retry lists hold
requests, its partition holds window entries or a command in its output
registers, a refresh is due, a configuration write is in flight, or
``mc_rst_n`` is asserted. A ring holds descriptors, for this purpose, from
the ``noc_clk`` edge that writes one until its write side has seen it read,
a few cycles after the read. A timing rule not yet met does not keep a region awake.
With no traffic and refresh running, each region is awake for at most 10% of
cycles. Clock gating cannot be seen at the ports except as latency.

9 Latency and throughput
========================

With the row open and no contention, the column command of a request appears
at the command pins at most 12 ``mc_clk`` cycles after the ``noc_clk`` edge
that accepted its descriptor, and at most 14 when its region was asleep.
Each pseudo-channel sustains at least 0.95 column commands per cycle with
reads spread over the four bank groups, whether the groups are taken in turn
or at random, with rows open and refresh running.

10 Resets
=========

Each domain has its own reset. Table 6 gives what each reset alone does at
the ports.

.. table:: Table 6. Reset of one domain

   ==================  =========================================================================
   reset               effect at the ports
   ==================  =========================================================================
   ``noc_rst_n``       ``desc_ready`` 0. Ring contents are dropped. Requests already in the
                       window or retry lists complete. After release the rings are cleared on
                       both sides, the caps are sent again, ``desc_ready`` rises and each ring
                       receives up to 16 credits within the cap. No credit pulse appears while
                       ``noc_rst_n`` is asserted.
   ``mc_rst_n``        ``desc_ready`` 0 and no commands. Ring contents are dropped and their
                       credits returned. Completions are ignored. After release the block waits
                       256 cycles, then sends PRE and then REFpb to every bank of every
                       pseudo-channel. Each pseudo-channel raises its ``desc_ready`` and issues
                       new work once its own REFpb have been sent.
                       Configuration registers return to their defaults, and the caps are sent
                       again to the ``noc_clk`` domain.
   ==================  =========================================================================

A descriptor offered in the first ``noc_clk`` cycle after ``desc_ready``
rises is accepted and served like any other. The credits that the sender held
before ``mc_rst_n`` stay valid, since the ``noc_clk`` domain keeps them.
Power-up needs both resets asserted together for at least 4 cycles of each
clock. A reset of one domain alone is also asserted for at least 4 cycles of
each clock.

11 Partition ports
==================

The ports of ``chan_sched`` are listed in Table 7. Buses are indexed by the
pseudo-channel within the channel for ``win_*`` and by phase for ``cmd_*``.
All ``win_*`` and ``cfg_*`` inputs come straight from registers of the top,
and all outputs come straight from registers of the partition.

.. table:: Table 7. Ports of chan_sched

   =================  =====  =====  ======================================================
   port               dir    width  function
   =================  =====  =====  ======================================================
   ``gclk``           in     1      gated clock of the region
   ``mc_clk``         in     1      free-running clock
   ``rst_n``          in     1      synchronous reset, active low
   ``win_valid``      in     2      window entry valid
   ``win_replay``     in     2      the entry is a replay
   ``win_op``         in     2      0 RD, 1 WR
   ``win_bank``       in     8      bank, 4 bits
   ``win_row``        in     30     row, 15 bits
   ``win_col``        in     12     column, 6 bits
   ``win_tag``        in     16     tag, 8 bits
   ``win_hold``       in     2      only replays may issue column commands
   ``win_release``    out    2      one window entry was freed
   ``win_ready``      out    2      post-reset sequence done, entries may be sent
   ``cfg_valid``      in     1      parameter write
   ``cfg_addr``       in     5      register address, bits 4:0 of Table 3
   ``cfg_data``       in     12     value
   ``cmd_row_valid``  out    2      as Table 4, per phase
   ``cmd_row_op``     out    4
   ``cmd_row_pc``     out    2
   ``cmd_row_bank``   out    8
   ``cmd_row_addr``   out    30
   ``cmd_col_valid``  out    2
   ``cmd_col_op``     out    2
   ``cmd_col_bank``   out    8
   ``cmd_col_addr``   out    12
   ``cmd_col_tag``    out    16
   ``wake_busy``      out    1      window entries, a command in flight, or reset sequence
   ``wake_refresh``   out    1      refresh due
   ``scan_en``        in     1      scan shift enable
   ``scan_in``        in     1      scan chain input
   ``scan_out``       out    1      scan chain output
   =================  =====  =====  ======================================================

After ``rst_n`` rises the partition keeps the 256-cycle quiet period itself,
then sends the post-reset sequence and raises ``win_ready``. Edge 0 is the
first ``mc_clk`` edge that samples ``rst_n`` high. A row command of
pseudo-channel 0 leaves the partition at an even edge and one of
pseudo-channel 1 at an odd edge. ``win_hold`` as sampled at an edge holds
back new column commands from the partition's outputs at the next edge.

The top sends a window entry only while it holds a window credit. It starts
with ``WINDOW_DEPTH`` credits per pseudo-channel, spends one per entry, and
gets one back per ``win_release`` pulse. A new request needs two credits in
hand and a replay one. The partition's ``cmd_*`` outputs pass through one
register at the top to the pins.
