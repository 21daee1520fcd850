..
   ----------------------------------------------------------------------
   runs.rst
   Table of implementation runs
   ----------------------------------------------------------------------

======================
Leticia-MCS run table
======================

Every run that decided something is listed below, the failed ones too.
Timing is at the SS corner with 5% OCV, the specification's uncertainty,
scan flip-flops and clock gates in, and ideal clocks up to placement, so those figures are
estimates until the clock tree is built. SRAM timing rests on typical-only
views with a 10% derate. Runs R1 to R5 are routed in detail and timed on
extracted parasitics, with hold the worse of SS and FF; the DRC column gives
the router's markers after fill ("--" where nothing was routed).

.. table:: Table 1. Runs

   ===  ==============  ==========  ============  ==============  ========  ============  ========  ===  ==================  ==========
   run  source          level       stage         setup WNS (ps)  TNS (ps)  hold (ps)     overflow  DRC  cells               area (um2)
   ===  ==============  ==========  ============  ==============  ========  ============  ========  ===  ==================  ==========
   S1   before 0ed0773  chan_sched  synthesis     -153            -4,499    --            --        --   38,945              5,606
   S1   before 0ed0773  mcs_top     synthesis     -68 (noc_clk)   --        --            --        --   92,881              12,141
   P1   before 0ed0773  chan_sched  placement     +104            0         --            --        --   38,945 synthesized  6,411
   P1   before 0ed0773  mcs_top     placement     -554 (mc_clk)   -9,460    --            --        --   94,644 synthesized  12,180
   P2   8da0bc8         chan_sched  placement     +79             0         --            --        --   35,930 synthesized  5,797
   P2   8da0bc8         mcs_top     placement     -96 (mc_clk)    -152      --            --        --   77,026 synthesized  12,741
   S3   ab8027a         chan_sched  synthesis     -130            --        --            --        --   30,562 (depth 12)   4,314
   P3   ab8027a         chan_sched  placement     +72 (gclk)      0         -7 (scan_in)  --        --   35,930 synthesized  5,795
   P3   ab8027a         mcs_top     placement     +57 (mc_clk)    0         --            --        --   77,073 synthesized  12,799
   P4   9a82a4d         mcs_top     placement     +57 (mc_clk)    0         --            --        --   77,015 synthesized  12,748
   P5   ab8027a         chan_sched  global route  +24 (gclk)      0         +20           0         --   35,930 synthesized  5,961
   R1   ab8027a         chan_sched  routed        +50.7           0         +12.5         0         0    40,589 placed       6,083
   R2   b395959         chan_sched  routed        +50.0           0         +14.3         0         0    41,377 placed       6,131
   R2   b395959         mcs_top     routed        +158.9          0         +11.2         0         0    104,144 placed      --
   R3   a16c735         chan_sched  routed        +46.3           0         +10.4         0         0    40,711 placed       6,088
   R3   a16c735         mcs_top     routed        +162.4          0         +7.3          0         0    105,112 placed      --
   R4   b5b3830         chan_sched  routed        +42.8           0         +12.0         0         0    41,090 placed       6,106
   R4   b5b3830         mcs_top     routed        +97.6           0         +8.1          0         0    104,296 placed      --
   R5   627d0c8         mcs_top     routed        +92.1           0         +10.6         0         0    104,962 placed      --
   R6   3553d78         chan_sched  routed        +17.7           0         +18.4         22        0    41,432 placed       6,207
   R6   3553d78         mcs_top     routed        +131.4          0         +14.6         2         0    109,016 placed      --
   R10  d6fc121         chan_sched  routed        +21.3           0         +18.1         12        0    36,033 synthesized  --
   R10  d6fc121         mcs_top     routed        +123.9          0         +14.9         14        0    77,412 synthesized  --
   R11  04acb86         chan_sched  routed        +37.6           0         +18.1         0         0    36,033 synthesized  --
   R11  04acb86         mcs_top     routed        +142.2          0         +14.4         1         0    77,040 synthesized  --
   R12  2e8c4f1         chan_sched  routed        +37.6           0         +18.1         0         0    36,033 synthesized  --
   R12  2e8c4f1         mcs_top     routed        +148.5          0         +13.7         1         0    77,040 synthesized  --
   R13  a2c1926         chan_sched  routed        +37.6           0         +18.1         0         0    36,033 synthesized  --
   R13  a2c1926         mcs_top     routed        +150.3          0         +13.7         1         0    77,040 synthesized  --
   R14  875b1fc         chan_sched  routed        +47.7           0         +18.1         2         0    37,101 synthesized  --
   R14  875b1fc         mcs_top     routed        +154.3          0         +13.6         2         0    77,685 synthesized  --
   R15  e0221cf         chan_sched  routed        +45.4           0         +18.1         1         0    37,960 synthesized  --
   R15  e0221cf         mcs_top     routed        +78.7           0         +14.6         2         0    77,514 synthesized  --
   R16  130579d         chan_sched  routed        +45.4           0         +18.1         1         0    37,960 synthesized  --
   R16  130579d         mcs_top     routed        +78.7           0         +14.6         2         0    77,514 synthesized  --
   R17  21a188f         chan_sched  routed        +34.9           0         +18.7         1         0    35,806 synthesized  --
   R17  21a188f         mcs_top     routed        +116.3          0         +14.4         1         0    77,785 synthesized  --
   R18  ea1b7bb         chan_sched  routed        +34.9           0         +18.7         1         0    35,806 synthesized  --
   R18  ea1b7bb         mcs_top     routed        +116.3          0         +14.4         1         0    77,785 synthesized  --
   ===  ==============  ==========  ============  ==============  ========  ============  ========  ===  ==================  ==========

The area column is the placed standard-cell area without taps (the
synthesized cell area for S1, and the routed area with taps for R1 to R5).
Routed cell counts leave out taps, fill and decaps. Placement cells include scan flip-flops and
placement repair buffers.

Each run that decided something has a record of its own, titled by its
run names: "Runs S1 and P1, first synthesis and placement", "Run P2,
configuration paths and reserved credit", and "Run P3, reset distribution
and partition core" (which also covers P4), "Run S3, window depth", "Run P5,
partition clock tree and global route", "Runs R1 to R4, first routed
layouts of both levels", "Runs R4 and R5, whole sign-off runs" and "Run R6,
release run". R5 is the top of R4 with denser supply straps over the SRAMs;
its partition is R4's. R6 is one ``make release`` from a clean clone, after
the RTL changes for idle power, the regional clock names, the top's M6 and M7
grid and the routed ECO stage. R8 to R8c sign off release 1.1, the
functional ECO of R6's top, on R6's layouts rebuilt ("Runs R8 to R8c,
release 1.1"); their layout figures are R6's and the ECO's ("Release 1.1
functional ECO of the top"). R10 lays out the current revision's RTL for
idle power with release 1.1's flow ("Run R10, first layouts of the idle
power revision"). R11 rebuilds both levels with the review fixes, the
partition's window port branches and the top's scan segments ("Run R11,
rebuild of both levels for release 1.2"). R12 sizes the top's scan enable
tree with the enable switching on R11's bit-identical partition, and its
``--record`` runs write the recorded figures ("Run R12, the top's scan
enable tree and the recorded figures"). R13 is release 1.2: one ``make
release`` from a clean clone of commit a2c1926, SIGNOFF PASS at the
release bars at both levels ("Run R13, release 1.2"). R14 is release 1.3: both
levels from a clean clone with the column-rate, refresh-level, timer and
gate-enable fixes and the ``mc_clk`` insertion window, SIGNOFF PASS at the
release bars at both levels ("Run R14, release 1.3"). R15 is release 1.4:
both levels laid out anew with the bank state's rule counts, the
partition's SIGNOFF PASS and the top's SIGNOFF FAIL on mutants alone at the
release bars, and three misses of the project's own scripts in
signoff/pending ("Run R15, release 1.4"). R16 rebuilds release 1.4 from a
clean clone and repeats R15's figures ("Run R16, clean-clone rebuild of
release 1.4"). R17 is release 1.5: both levels laid out anew with the rule
ages kept as stamps, full-load cell power back within its bound, the
partition's SIGNOFF PASS and the top's SIGNOFF FAIL on mutants at the
release bars ("Run R17, release 1.5"). R18 lays out release 1.5 again in
the checkout, with R17's figures, and checks it with the revised main bench
and the mended check of the top's own views: SIGNOFF PASS at the release
bars at both levels ("Run R18, release 1.5 with the revised bench"). From R6 on, the setup and hold columns are the
ECO stage's own figures at SS and FF, and the overflow column is that of the
global route before detailed routing.

Records without run names cover work between the runs: "Regional clock
names without brackets", "Top supply grid over the ring SRAMs", "Routed ECO
stage", "Refresh activity after RTL freeze", "Top clock gating after RTL
freeze", "Main bench at the release bars", "Power from gate-level
activity" and "Idle power by unit and kind, release 1.1".
