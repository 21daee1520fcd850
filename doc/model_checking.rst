..
   ----------------------------------------------------------------------
   model_checking.rst
   Protocol model checks of replay and ordering
   ----------------------------------------------------------------------

=====================================
Leticia-MCS protocol model checks
=====================================

The replay and ordering rules of a pseudo-channel are checked in two Murphi
models before the window and retry RTL is written. The message model
(``murphi/messages.m``) follows every message of one pseudo-channel, from a
descriptor sent on a credit to the completion that frees its retry slot. The
pipeline model (``murphi/pipeline.m``) steps the pick pipeline of one
pseudo-channel cycle by cycle, with the window, the bank state and the retry
list as registers. Both are explicit-state models, checked exhaustively by
Rumur at the smallest sizes at which requests collide. The rules they check
are those of the Interface specification, Sections 4, 6 and 7.

1 Models
========

1.1 Message model
-----------------

The message model holds a requester on the mesh, the rings with their
credits and the channel cap, the configuration unit with its cap handshake,
the window with its dependency bits and window credits, the retry list with
its replay queue, and the data path with the DRAM contents. Every message is
a rule, and a message that its receiver does not expect stops the run as an
error: a descriptor for a full ring, a freed slot without a charge, a second
cap request in flight, an acknowledge without a request, a completion for a
slot that is not issued or carries another generation. The window credits
at the top are checked against the free entries in every state. The arbiter may return a credit to any ring that
the cap allows, which covers every round-robin order.

A requester blocks on its next descriptor until that descriptor's ring has a
credit, as a mesh port with one queue per pseudo-channel does. The careful
requester also keeps the rule of the Interface specification, Section 6.3, and
waits for the completion of every earlier request to an address before it
sends another when either is a write. Data is tracked for the careful
requester only. The free requester sends reads without any wait, and its runs
check order alone.

Each run is finite, with a budget of requests, parity errors and cap writes,
so a state in which no rule is enabled is a deadlock unless everything has
drained. Three start states split the budget, because the product of cap
writes and replays ran past five minutes. The sizes are given in Table 1.

.. table:: Table 1. Sizes of the message model

   ==========================  ==========  ============================================
   item                        size        note
   ==========================  ==========  ============================================
   pseudo-channels             1
   rings                       2           ring r carries only address r
   slots per ring              2
   channel cap                 2 to 4      2 is one unit per ring, 4 never binds
   window entries              2           one kept for replays
   retry slots                 3
   requests held at once       3           in rings and retry slots together
   write data values           2           tells the last write from any earlier one
   replay runs                 5 requests  2 parity errors, careful or free requester
   credit run                  4 requests  2 cap writes, no parity error
   ==========================  ==========  ============================================

1.2 Pipeline model
------------------

The pipeline model takes one clock edge in two steps. The first is the
design's own update from the start-of-cycle state: the column pick of the
oldest ready entry, the row pick on the pseudo-channel's own row cycles, the
window entry from the top's entry register, the release pulse and window
credits, the replay read, the completion register and the hold register. The
second takes the inputs of the cycle: a new request offered to the window
register, a completion reported by the data path, and a bank whose refresh
debt turns urgent.

The window keeps an age matrix and a same-address dependency matrix.
Replays enter as older than every new request and younger than earlier
replays. A bank whose oldest entry misses the open row takes no column
command, and a bank at the urgent refresh debt takes no ACT or column
command until its REFpb. The row slot goes to refresh first and then to the
bank whose oldest entry is older. Row commands issue on every second cycle
only, the pseudo-channel's own row cycles. A completion is registered at the
top, checked against the retry slot in the next cycle, and a parity error
then sets the hold register, so the pick sees the hold in the second cycle
after the completion was taken. The hold stays set until the window holds
the replay.

Timers are cut to the smallest values that keep their order. The sizes and
timers are given in Table 2.

.. table:: Table 2. Sizes and timers of the pipeline model

   ==========================  ==========  ============================================
   item                        value       note
   ==========================  ==========  ============================================
   window entries              3           a new request needs two window credits
   retry slots                 3
   banks                       2           two rows each, one column
   requests                    3           RD or WR to any bank and row
   parity errors               2
   urgent refresh events       1
   write to read               2 cycles
   RD or WR to PRE             2 cycles
   REFpb busy                  2 cycles
   ACT to column, PRE to ACT   1 cycle     no counter
   column to column            1 cycle     no counter
   stall bound                 5 cycles    work in the window and no command
   refresh bound               6 cycles    urgent debt to REFpb
   ==========================  ==========  ============================================

2 Properties
============

The properties checked in each model are listed in Table 3. The order
properties are kept by observers that record the acceptance order and the
report order of the retry slots, independently of the design's age and
dependency bits.

.. table:: Table 3. Properties

   ==========  =============================================  ========  ========
   kind        property                                       messages  pipeline
   ==========  =============================================  ========  ========
   ownership   a window entry owns a waiting retry slot       yes       yes
   ownership   a waiting slot is held by exactly one entry    yes       yes
   ownership   a queued replay is listed once                 yes       yes
   ownership   an issued slot has one completion in flight    yes
   ownership   ring credits and charges are conserved         yes
   ownership   window credits are conserved                   yes       yes
   ownership   shared credits stay within the cap             yes
   ownership   the age order of the window is total                     yes
   data        a read returns the last earlier write          yes
   data        a quiet address holds the last write           yes
   order       no request issues ahead of an earlier one to   yes       yes
               its address, nor ahead of a replay whose
               error was taken before it issued
   order       replays to one address issue in report order   yes       yes
   order       no column command passes a bank's oldest                 yes
               entry that needs another row
   order       no row and column command to one bank in                 yes
               one cycle
   deadlock    no state without an enabled rule before all    yes
               work has drained
   deadlock    no five cycles with work in the window and               yes
               no command
   deadlock    an urgent refresh issues within six cycles               yes
   ==========  =============================================  ========  ========

3 Runs
======

``make -C murphi model`` translates each model with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it with four threads and a limit of five minutes.
A failed property, a deadlock, a crash or the time limit makes the target
fail. ``make -C murphi model-faults`` takes each fix of Section 5 out in
turn, and fails unless every such run fails with the property it is listed
against. The Rumur package (Debian ``rumur``) is installed by
``make -C murphi model-tools``. The results on the shared build machine are
given in Table 4. The fifteen fault runs of Section 5 take about four
minutes together.

.. table:: Table 4. Model runs

   ==========  ==========  ============  ==========  =======
   model       states      rules fired   time        result
   ==========  ==========  ============  ==========  =======
   messages    2,015,543   11,561,881    40 s        pass
   pipeline    14,246,768  18,712,468    82 s        pass
   ==========  ==========  ============  ==========  =======

4 Decisions
===========

Writing the models forced the following decisions. The first eight are
rules that the RTL must keep, and the last is an assumption about the data
path.

#. A completion is taken at the edge that registers it at the top. The retry
   list checks it in the next cycle and a parity error sets the hold register
   at the following edge, so a command picked in the cycle after the error
   was taken still reaches the pins. Column commands at the pins in the first
   three cycles after that edge count as issued before the error.
#. The hold stays asserted until the window holds the replay. While the
   replay waits in the top's window entry register the hold is still set,
   and it falls at the edge after the replay is written into the window.
#. The dependency compare of an entering request ignores the entry that is
   picked in the same cycle. Otherwise the new entry keeps a bit for an entry
   that has left, and that bit is never cleared.
#. A replay entering the window sets a dependency bit in every younger
   same-address entry, and takes one itself on every same-address replay
   already in the window.
#. The replay read has priority over a new request for the retry port and
   the window register. A replay needs one window credit, a new request two.
#. A bank whose oldest entry needs another row takes no column command, PRE
   ready or not. A bank at the urgent refresh debt takes no ACT or column
   command, and the row slot serves refresh before requests.
#. A ring with no charge receives its reserved credit even when a lowered cap
   is below the channel's charge. Shared credits wait until the shared units
   in use are below the new cap less one unit per ring. The channel's charge
   can therefore exceed a lowered cap by up to one unit per ring until the
   rings drain.
#. The cap handshake carries the latest value written. A cap write that is
   followed by another before the first has crossed may never take effect.
#. A write whose completion reports a parity error is taken to have written
   its data, and its replay writes the same data again. Read data of a
   completion with a parity error is discarded.

5 Findings and counterexamples
==============================

Every fix below was taken out of a model in turn, and the model then failed.
Table 5 lists the fix, the design review row it belongs to (Design review,
Table 1), and the property that failed. Each counterexample is described
after the table as a directed test for the bench run named in the table. The
tests use pseudo-channel 0 and the default timing parameters unless stated,
with X, Y and Z standing for three addresses.

.. table:: Table 5. Fixes taken out and the properties that failed

   ====  =================================  ===  ========  ==============================  ========
   test  fix taken out                      row  model     failed property                 run
   ====  =================================  ===  ========  ==============================  ========
   T1    hold on new column commands        D8   both      request passes an earlier one   parity
   T2    replay sets dependency bits        R5   both      request passes an earlier one   parity
   T3    hold until the replay is entered   M2   pipeline  request passes an earlier one   parity
   T4    same-address dependency bits       D3   pipeline  request passes an earlier one   order
   T5    compare ignores the leaving entry  M1   pipeline  five cycles without a command   order
   T6    column block on an oldest miss     D4   pipeline  row and column to one bank      order
   T7    block even while PRE not ready     R2   pipeline  column passes an oldest miss    order
   T8    urgent refresh blocks new work     R2   pipeline  urgent refresh within 6 cycles  workload
   T9    one window entry kept for replay   R1   messages  deadlock                        parity
   T10   one cap unit reserved per ring     R3   messages  deadlock                        config
   T11   reserved unit above a lowered cap  M3   messages  deadlock                        config
   T12   requester waits on a write         R4   messages  read returns the last write     parity
   T13   replays in report order            D8   messages  replays in report order         parity
   ====  =================================  ===  ========  ==============================  ========

**T1 Younger read held behind a replay.** RD X (bank 0, row 1) issues, and a
second RD X is sent and enters the window. The first RD's completion
reports a parity error while the second RD is still waiting. Without the
hold, the second RD issues before the replay. The test sends the second RD X
after the first RD's command has appeared, and reports the parity error in
the cycle in which the second descriptor is accepted, so that the error is
taken at least four cycles before the second RD could reach the pins. The
replay (same slot, generation inverted) must appear before the second RD,
and no other RD or WR of the pseudo-channel may appear from the fourth cycle
after the error is taken until the replay has appeared.

**T2 Replay in the window ahead of a younger write.** RD X (bank 0, row 0)
issues. WR Y (bank 1) and then WR X enter the window. The RD's parity error
is taken and its replay enters the window after WR Y has issued, so the
replayed RD waits for write-to-read time while WR X does not. Without a
dependency bit from the replay, WR X issues first as soon as the hold falls.
The test sends RD X, then WR Y and WR X back to back after RD X has issued,
and reports the parity error before WR X can reach the pins. The replayed RD
X must appear before WR X.

**T3 Hold released one cycle early.** WR X issues and reports a parity
error. A new RD X reaches the window in the cycle in which the replay sits
in the top's window entry register. If the hold falls when the replay is
read from the retry list, RD X is picked in that cycle and issues before the
replay. The test reports the error on WR X and sends RD X at each offset of 0
to 12 cycles after the error completion, one case per offset. For every
offset the replayed WR X must appear before RD X.

**T4 Read and younger write to one address.** WR Z issues to another bank,
which starts write-to-read time. RD X and then WR X enter the window with
the row of X open. RD X waits for write-to-read time, WR X does not, and
without a dependency bit the oldest-ready pick issues WR X first. The test
opens the row of X, then sends WR Z, RD X and WR X back to back. RD X must
appear before WR X.

**T5 Same-address request entering as the older one issues.** RD X is in the
window with its row open and is picked in the cycle in which a second RD X
is compared for entry. The new entry takes a dependency bit on the leaving
entry, nothing clears it, and the second RD never issues. The test sends
bursts of two to eight RD X and WR X with the row open, at spacings of zero
to three ``noc_clk`` cycles. Every request must issue in acceptance order,
and the pseudo-channel must not hang.

**T6 PRE and RD to one bank in one cycle.** Bank 0 has row 0 open and the RD
that used it has met RD-to-PRE time. An older RD to row 1 and a younger RD
to row 0 wait in the window. The row pick sends PRE to bank 0 and the column
pick sends the RD to row 0 in the same cycle. The test is the case of the
design review: bank 3 with row 5 open, an older RD to row 7 and a younger RD
to row 5 sent back to back. No cycle may carry a row and a column command to
bank 3, and the RD to row 7 must issue before the RD to row 5.

**T7 Row hits pass an oldest row miss.** Bank 1 has row 1 open and was read
in the previous cycle, so its PRE is not yet allowed. Its oldest entry needs
row 0 and a younger RD to row 1 is ready. A block that acts only while PRE
is ready lets the younger RD issue, which starts RD-to-PRE time again, and a
steady stream of such reads starves the oldest entry. The test opens row 1 of
bank 1, then sends RD (bank 1, row 0) followed by RD (bank 1, row 1) on every
cycle for 200 cycles. After the RD to row 0 has been accepted, no column
command to bank 1 may appear until PRE, ACT of row 0 and the RD to row 0
have appeared.

**T8 Refresh behind row hits.** Bank 1's refresh debt reaches ``ref_urgent``
just after a read to its open row. Reads to that row keep issuing, each
starts RD-to-PRE time again, and the REFpb waits as long as the reads come.
The test writes ``t_refi`` to 1024 and ``ref_urgent`` to 2, and sends reads
to one open row of bank 1 on every cycle for 20,000 cycles. The bench tracks
the debt of bank 1 from the refresh schedule. Once the debt is at
``ref_urgent``, no RD or WR to bank 1 may appear until its REFpb, and the
REFpb must appear within ``t_rtp + t_rp + 8`` cycles.

**T9 Parity error with the window full.** One request has issued and new
requests fill every other window entry. Its parity error sets the hold, the
new requests may not issue, and the replay finds no entry, so the
pseudo-channel hangs. The test sends RD X and, once its command has
appeared, 32 reads to alternating rows of one bank back to back, so that the
window fills. The parity error of RD X is reported while they arrive. The
replay and every read must issue.

**T10 Cap binds with an active ring at no charge.** Without a reserved
unit, a freed unit of the cap can go to a ring that the sender holds credits
for but does not use, until one ring holds every unit. The sender's next
descriptor is for another ring, which then never receives a credit. The
model reached this state through a lowered cap, as in T11. The test writes a
cap of 8 for channel 0 while it is idle. The mesh model then keeps every
credit of the channel's other rings unused and sends only on ring 1 of
pseudo-channel 0, one descriptor for each credit, 100 times. Ring 1 must
receive a credit within 64 ``noc_clk`` cycles after each of its descriptors
has left the ring.

**T11 Cap lowered below the channel's charge.** Ring 1 of pseudo-channel 0
uses its credits for descriptors that drain, one of them a cap write of 8
for the channel, while the mesh model keeps every credit of the channel's
other seven rings unused. Once the cap has crossed, ring 1 has no charge and
the channel's charge is above the cap. The mesh model then offers a
descriptor to ring 1 and still holds the other credits. Ring 1 must receive
a credit and the descriptor must be accepted.

**T12 Requester that does not wait.** RD X and WR X are sent back to back.
Both issue, then the RD's completion reports a parity error, and its replay
issues after the WR and returns the WR's data. This outcome is allowed by
the Interface specification, Section 6.3, so the bench must accept it and
must check that the replay appears after the WR. The same run with WR X
(data A), WR X (data B) and an error on the first write ends with data A in
the DRAM model, which the bench also accepts as documented. A requester that
keeps the waiting rule never sees either case.

**T13 Two errors on one address.** Two reads to X issue and both report a
parity error, the older first, in consecutive cycles. The replays must
appear in the order their errors were taken.

6 Limits
========

The models leave out the following. Each item is covered by the bench or by
another check where the design review table says so.

* One pseudo-channel is modeled. The other pseudo-channel is seen only
  through the row cycle parity, and the shared row bus is not checked.
* Resets of either domain, the quiet period, stale completions and the ring
  pointer handshake are not modeled. Without a reset a stale completion
  cannot occur, so the generation check is only seen to accept. A retry slot
  starts at generation 0 when it is allocated.
* Clock gating, scan, the configuration of timing registers and the latency
  of the crossings are left out. Credits and caps appear only in the message
  model, and the pipeline model's new request stands for a ring read.
* Timers other than write to read, RD or WR to PRE and REFpb busy are one
  cycle or absent. ACT to PRE, ACT to ACT, the four-activate window, read to
  write and the longer write to PRE are not modeled, and DRAM timing is
  left to the bench's timing checker.
* The stall and refresh bounds are the longest waits at the model's timers,
  not at the design's. Starvation is shown as a broken bound within the
  request budget rather than as an infinite run.
* The pipeline model's three retry slots cannot fill the window with new
  requests while a parity error is outstanding, nor queue two replays at
  once. The reserved entry and the report order are therefore shown failing
  only in the message model.
* A completion in the pipeline model may arrive in the cycle after the pick,
  which is earlier than the data path can answer and only adds behaviour.
* Throughput and latency are not checked.
