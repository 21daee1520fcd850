..
   ----------------------------------------------------------------------
   design_review.rst
   Review findings, fixes and their coverage
   ----------------------------------------------------------------------

==============================
Leticia-MCS design review
==============================

The plan was reviewed before design work against the requirements alone,
and only faults that could be shown with a failing case were reported.
Findings D1 to D13 come from that review. Findings R1 to R6 were found later
by working cases through the plan, and M1 to M3 by the protocol models. The
fixes of D1 to R6 are part of the plan and the Interface specification. The
fixes of M1 to M3 are stated in Protocol model checks, Section 4.

1 Findings
==========

A finding is serious when it loses data, breaks the order rules, hangs the
block or misses a target of the specification, and minor otherwise. Bench
runs are named as in the testbench (workload, idle, noc_reset, mc_reset,
parity, config, order, latency, random), and tests T1 to T13 are the
directed tests of Protocol model checks, Section 5. The findings, their
fixes and the runs that cover them are listed in Table 1.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - One credit per ``noc_clk`` cycle over a channel's eight rings feeds
       only 0.625 column commands per cycle to each pseudo-channel
     - serious
     - Up to one credit pulse per ring per cycle, with round-robin only
       where the channel cap binds
     - workload (``col_cmd_rate`` at least 0.95, mesh sends only on
       credit), config at the least cap
   * - D2
     - ACT of one pseudo-channel and PRE of the other meet on the shared
       row bus
     - serious
     - Row cycles alternate between the pseudo-channels, and an ACT takes
       both phases of its cycle
     - row bus checker in every run, order (both pseudo-channels open rows
       together)
   * - D3
     - A younger WR to one address issues before an older RD that waits
       for write-to-read time
     - serious
     - A dependency bit per older same-address entry, set at window entry
       and ANDed into the ready term
     - order (T4), pipeline model
   * - D4
     - PRE and RD to one bank in one cycle when the oldest entry misses
     - serious
     - Both picks decide from the start-of-cycle state, and a bank whose
       oldest entry misses takes no column command
     - order (T6), DRAM timing checker in every run, pipeline model
   * - D5
     - Gate enable register on the early branch breaks skew and scan hold
     - serious
     - The enable register is clocked from the balanced tree and only the
       gate sits early
     - sign-off clocks and gating slack at every corner, flat clock report
   * - D6
     - After a reset of ``mc_clk`` alone a new request opens an open bank
       or one still in refresh
     - serious
     - A quiet period of 256 cycles, then PRE and REFpb to every bank,
       before ``desc_ready`` rises
     - mc_reset, with a DRAM timing checker that keeps its state through
       the reset
   * - D7
     - A completion from before a reset of ``mc_clk`` frees a reused slot
       before it issues
     - serious
     - Completions are ignored in the quiet period, and so is a completion
       for a slot not yet issued
     - mc_reset, returning completions of commands issued before the reset
   * - D8
     - A younger write to an address issues while an older write's replay
       re-enters the window
     - serious
     - No column command but replays from the registered error until the
       replay is in the window, and replays enter in report order
     - parity (T1, T13), both models
   * - D9
     - A cap written before a reset of one domain is lost
     - minor
     - The caps are sent again after either reset, and no credit is
       returned until they have arrived
     - noc_reset, config
   * - D10
     - Refresh keeps every region awake in an idle block
     - serious
     - A timing rule not yet met does not keep a region awake, tRFCpb
       counts on the free-running clock, and refreshes are gathered into
       one wake
     - idle (awake share at most 10%), idle power
   * - D11
     - The skew budget leaves nothing for OCV at the slow corner
     - serious
     - A nominal arrival spread of 50 ps at each level, with OCV on the
       unshared tree budgeted on its own
     - flat clock report at SS with OCV, sign-off clocks
   * - D12
     - An outline frozen from synthesized area routes at 58 to 66%
     - serious
     - Start from 0.16 um2 per cell, and freeze the outline from a routed
       partition
     - floorplan check (utilization 50 +/- 3% on the routed partition)
   * - D13
     - Idle ``noc_clk`` port registers and ring write clocks toggle at
       1 GHz
     - serious
     - Clock gates from synthesis in both domains, and the port registers
       and ring write clocks gated by the descriptor's valid
     - idle power, sign-off power
   * - R1
     - A parity error while new requests fill the window hangs the
       pseudo-channel
     - serious
     - One window entry is kept for replays, and replays in the window
       issue while new column commands are held
     - parity (T9), message model
   * - R2
     - Continuous row hits starve a row miss and the bank's refresh
     - serious
     - A bank whose oldest entry misses takes no column command, and a
       bank at the urgent refresh debt takes no new work until refreshed
     - order (T7), workload (T8), pipeline model
   * - R3
     - Round-robin under the channel cap leaves an active ring without
       credits
     - serious
     - One unit of the cap is reserved for each ring, and the cap is at
       least 8
     - config (T10), message model
   * - R4
     - A replayed write overwrites newer data, or a replayed read returns
       it
     - serious
     - Interface rule that a requester waits for the completion of every
       earlier request to an address when either is a write
     - parity (T12), message model
   * - R5
     - Younger same-address requests already in the window overtake a
       replay once the hold falls
     - serious
     - A replay entering the window sets a dependency bit in younger
       same-address entries
     - parity (T2), both models
   * - R6
     - A reset of one domain makes the other misread the ring pointers
     - serious
     - Each side freezes its view on seeing the other's reset, and a
       request and acknowledge handshake clears both pointers before
       restart
     - noc_reset, mc_reset
   * - M1
     - A request that enters as an older one to its address issues keeps
       a dependency bit that is never cleared, and hangs
     - serious
     - The dependency compare ignores the entry picked in the same cycle
     - order (T5), pipeline model
   * - M2
     - A hold released when the replay is read from the retry list lets a
       younger request to its address issue one cycle before the replay is
       in the window
     - serious
     - The hold stays set until the window holds the replay
     - parity (T3), pipeline model
   * - M3
     - A cap lowered below the channel's charge withholds even the reserved
       credit, and a sender waiting on an uncharged ring hangs
     - serious
     - A ring with no charge receives its reserved credit above a lowered
       cap, and shared credits wait until the charge has fallen
     - config (T11), message model

2 noc_clk branch gates
======================

The ``noc_clk`` logic of each slice was put behind a gate at the root of its
branch after RTL freeze, and the change was reviewed before its RTL in the
same way as the plan. The branch holds the ring state, write pointers and
slot release of both pseudo-channels, the credit arbiter and the slice's cap
copy. The synchronizers, the valid and ready registers and the descriptor
capture stay on ``noc_clk``. The findings and their coverage are listed in
Table 2, where assertions are those of the slice.

.. list-table:: Table 2. Review findings of the branch gates
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - An enable term stuck at 1 keeps the branch running in idle, and
       every run still passes
     - serious
     - The branch must close once all its registers have been still for
       two cycles and no cap is on its way
     - assertion ``noc_branch_closes`` in every run, mutants
   * - G2
     - A dropped enable term loses a credit only under one order of
       events, such as a release at cap 128 from a closed branch
     - serious
     - While the branch is closed every register on it must be due to keep
       its value, grant included
     - assertion ``noc_branch_still`` in every run, which fails every run
       when the read pointer term is removed
   * - G3
     - The reset, asserted asynchronously, reaches the gate enable and can
       cut a clock pulse
     - serious
     - The reset reaches the enable through a register on ``noc_clk``, and
       ``desc_ready`` stays on ``noc_clk`` so that it still falls at the
       first edge of the reset
     - noc_reset, config (ready while ``noc_rst_n`` is asserted)
   * - G4
     - Enable terms that always follow another term a cycle later leave
       mutants that no test can catch
     - minor
     - Only the terms that a case needs are kept, and the registered copy
       covers the cycle after each
     - mutants
   * - G5
     - Clocks created on the branch gates would be judged by the wrong
       period and uncertainty
     - minor
     - No clock is created, and the branch is timed as ``noc_clk`` through
       the gate as the other ``noc_clk`` gates are
     - sign-off sdc and constrained checks
   * - G6
     - A gate level more on the ``noc_clk`` path eats into the 350 ps
       insertion, and the port registers split over two subtrees
     - minor
     - ``desc_ready`` stays with the valid registers on the root, and only
       ``credit_return`` moves behind the gate
     - clock report and port skew after the clock tree
   * - G7
     - The saving is smaller than the count of gated registers suggests,
       because most of them were behind synthesis gates already
     - minor
     - None. The idle power is measured again on the new layout
     - idle power
   * - G8
     - One gate serves two pseudo-channels, so a term of one missing from
       the enable loses its releases
     - serious
     - The enable is the OR of both pseudo-channels' terms
     - assertion ``noc_branch_still``, which names both
   * - G9
     - The runs may not reach a cap change or a first descriptor while the
       branch is closed
     - minor
     - None in the design. The runs that should reach them are config and
       latency
     - config, latency, not shown to reach the closed case

3 Release 1.1 region gate enable
================================

Release 1.1 changes when a region's clock may stop: the gate takes the OR of
the enable register and the partition's busy flag (``wake_busy``). The patch
was reviewed against the specification and the patch alone, before the
release 1.1 tests were written. The flag is the register at the end of the
partition's command path, set on the edge that launches any row or column
command and while an entry is occupied, and it is already a wake term of the
enable register. The findings and their coverage are listed in Table 3.

.. list-table:: Table 3. Review findings of the release 1.1 gate enable
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The flag opens the gate only for the edge after the launch. The
       slice's output registers need the edge after that as well to clear
       the command, or it stays on the pins until the next wake
     - serious
     - None needed. The flag is a wake term, so the enable register rises
       at the edge after the launch and opens the gate for the next one
     - gate_refresh and gate_precharge runs, where a command held on the
       pins would break the row cycle or ``t_rfcpb``
   * - E2
     - A flag that covers refresh alone leaves a PRE, ACT or column
       command launched at the enable's falling edge one cycle late
     - serious
     - None needed. The flag is set by any row or column command of either
       pseudo-channel and by every occupied window entry
     - gate_refresh (REFpb) and gate_precharge (refresh PRE). ACT and
       column commands need an occupied entry and were not run
   * - E3
     - A flag held high for ``t_rfcpb`` after a REFpb would raise the idle
       awake share from 8.3% to 11.2% in the worse refresh order, against
       10%
     - serious
     - None needed. The flag falls at the first edge without a command or
       an occupied entry, so it adds at most one edge a command
     - awake share of the release 1.1 routed top
   * - E4
     - The flag's path to the gate has less of the cycle than the enable
       register's, and an exception on the wake pins would leave it
       untimed
     - serious
     - Section 9 of the specification gives the path's budget. No
       exception names the path
     - sign-off timing at every corner, and the ECO record (649.8 ps setup
       at SS, 232.2 ps hold at FF)
   * - E5
     - A low pulse of the OR between the enable's fall and the flag's rise
       would cut the gated clock if the gate were not a latch-based cell
     - minor
     - The gate is the kit's latch-based clock gate cell, kept through
       synthesis and the ECO
     - sign-off clock-gate check of the routed netlist
   * - E6
     - An undriven or unreset flag would send the gate and every register
       behind it to X once the enable falls
     - serious
     - The flag is reset to 1 and connected in every slice
     - four-state runs on the release 1.1 RTL
   * - E7
     - In capture, the gate depends on a partition register clocked
       through that same gate, so a top-level ATPG with abstract
       partitions sees the enable as X
     - minor
     - None. Shift is unaffected because ``scan_en`` opens every gate
     - not run: no ATPG is run on the block
   * - E8
     - A low enable register no longer means that the region is stopped,
       so a reader of the register taken as stopped can be wrong
     - minor
     - The configuration broadcast waits for the enable register, which
       the flag only keeps higher for longer
     - assertion ``broadcast_gate_open`` in every run
   * - E9
     - Requests sent into the region from the free-running clock at the
       enable's falling edge are not covered by the flag
     - minor
     - None. The patch changes none of these paths, which stay as
       release 1.0 has them
     - release 1.0 benches on release 1.1, mutants
   * - E10
     - The specification did not state the exact row cycle at the pins
       nor the flag's role in the gate
     - minor
     - The Interface specification, Section 5.1, and the specification,
       Section 9, state both for release 1.1
     - row-cycle check at the pins in every run of the main bench
   * - E11
     - A command still reaches the pins one cycle after launch, so the
       latency budget must not change
     - minor
     - None needed
     - latency test of release 1.1
   * - E12
     - The patch brings no test and no assertion that shows the defect
     - serious
     - The release 1.1 test patch adds the directed cases and the exact
       row-cycle check, each seen to fail on release 1.0
     - gate_refresh and gate_precharge, which fail on the release 1.0 RTL
       and routed netlist and pass on release 1.1

4 Local gates of the idle power revision
========================================

The current revision stops the clock of the registers outside the regions
that only hold their value in idle (specification, Section 10.1, Table
12a). The change was reviewed against the specification, the Interface
specification and the changed RTL alone. The review compared port traces
of the changed RTL with the previous RTL cycle by cycle in directed and
random runs of its own, in two-state and four-state simulation, with
faults seeded into single gate enables to show that the comparison finds
them. Its diff was taken against release 1.0's RTL, so it also held
release 1.1's gate enable fix. The findings and their coverage are listed
in Table 4.

.. list-table:: Table 4. Review findings of the local gates
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``ring_active_next`` was used in the read pointer gate's enable
       ahead of its declaration. A front end that follows the language
       standard refused to elaborate the top, where the simulators and
       synthesis only warned
     - serious
     - Declaration moved ahead of its use, as was the slice's local reset
       register, which the fix of C4 uses earlier
     - ``make lint``, a CI step that elaborates both levels under the
       standard's rules, with its rejection of a case that uses a name
       early (``make test-lint``)
   * - C2
     - The read side's write pointer gate opens on the write side's level
       or the region's enable register. When the enable register rises for
       another reason within about two cycles after a write, or the region
       clock runs one cycle on the partition's busy flag alone, the pointer
       is sampled one or two edges later than with free-running stages. In
       a random run one read came one cycle late, and in a directed run
       the latency from a gated region rose from 7.8 to 9.8 cycles, with
       knock-on shifts of up to 6 cycles on 20 of 4,667 later commands
     - minor
     - None in the RTL. The latency stays within the Interface
       specification, Section 9 (at most 14 cycles from a gated region),
       and no descriptor is lost. The specification, Section 10.1, no
       longer claims behaviour unchanged cycle for cycle for the ring
       pointers
     - the bench's latency test (10.30 cycles at worst from a gated
       region in R10, as in release 1.1) and every run of the bench,
       which checks each descriptor and credit
   * - C3
     - Row commands of pseudo-channel 0 on even edges in the previous RTL
       and none in the changed RTL
     - none
     - None. This is release 1.1's gate enable fix (Section 3), which the
       diff under review held because it was taken against release 1.0's
       RTL. The local gates do not change it
     - row-cycle check at the pins in every run of the main bench
   * - C4
     - The synchronized resets, asserted asynchronously, fed the enables of
       the new gates of the configuration unit, the caps capture and the
       read side, and the wake hold copy's gate of release 1.0. A reset
       asserted within the gate latch's window could give a runt pulse on
       the gated clock
     - minor
     - Each gate takes the reset through a register on its own clock, which
       opens it from the second edge of a reset while the synchronized
       reset is still low. The read side's gate needs no reset term, since
       the write side raises its level for the ring clear after a reset
     - mc_reset and noc_reset runs of the bench, four-state runs
   * - C5
     - The specification, Sections 5 and 10.1, the Interface specification,
       Section 7, and the latency budget of the specification, Section 3.1,
       still described the refresh state, the configuration unit and the
       synchronizers on the free-running clock and the wake from the
       synchronized write pointer
     - minor
     - The documents now describe the local gates, the free-running
       interval counters and the wake from the write side's level
     - reading
   * - C6
     - Not every gated register would load exactly the value it holds:
       ``refresh_bank`` loaded the bank index in every cycle and is read
       only under ``refresh_seen``, and several flags hold only in the
       states that reset and the protocol can reach
     - minor
     - None in the RTL. The specification states the claim for the
       reachable states, and an equivalence check against the previous
       RTL needs these invariants
     - bench, mutants and coverage at both levels; no equivalence check
       against the previous RTL was run
   * - C7
     - Six new gates in each partition's ``mc_clk`` tree with deep enables
       (the level comparison, the refresh event from the region clock),
       and the new crossing ``ring_active``, were not timed or checked for
       their crossing scheme in the review
     - minor
     - The crossing is listed as a synchronizer in the top's sign-off
       configuration
     - partition sign-off run on the R10 layout (slack, clocks, sdc and
       crossings pass); the top's sign-off run of the revision
