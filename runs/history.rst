==============================================
Releases
==============================================

1 Releases
==========

Every release was built by a release run in a clean checkout of its
commit, with an empty home folder, an empty build folder and eight
threads. Each run's own record gives its verdict lines, own checks and
checksums. The table lists each release with its commit, its RTL, its run
and the levels that the run signed off.

=======  =======  =======  =================  =======  =================================  ==================
Release  Commit   RTL      Run                Time     Signed off (checks)                Record
=======  =======  =======  =================  =======  =================================  ==================
1.0      66e85d4  431e921  rel-1.0            43 min   smp (29)                           release_1_0.rst
1.0.1    283188b  431e921  rel-1.0.1          38 min   smp (29)                           release_1_0_1.rst
1.1      798d3f3  cd27935  rel-1.1            44 min   smp (29)                           release_1_1.rst
1.2      e99d45b  cd27935  rel-1.2            66 min   smp (29), smp_eco1 (30)            release_1_2.rst
1.3      5bb1640  cd27935  rel-1.3, and rb-1  121 min  smp (29), smp_eco1 (30),           release_1_3.rst
                           on bf3bf30                  smp_1g6 (30)
1.4      6ecbd5f  ada3936  rel-1.4            108 min  smp_lanes2 (29), smp_1g6 (30)      release_1_4.rst
1.5      13272fe  ada3936  rel-1.5            203 min  smp (28), smp_eco1 (29),           release_1_5.rst
                                                       smp_1g6 (29), smp_lanes2 (28)
2.0      15073ff  de63acd  none               n/a      none                               release_2_0_layout.rst
2.1      a1448f1  a745126  rel-2.1            194 min  smp (29), smp_1g6 (29),            release_2_1.rst
                                                       smp_lanes2 (29)
2.1.1    e83a326  a745126  rel-2.1's build    n/a      as release 2.1                     release_2_1.rst
                           inputs, ci-19a
=======  =======  =======  =================  =======  =================================  ==================

The rebuilds rel-1 to rel-3, which came before release 1.0, are described
in runs/release_1.rst.

2 Release 1.0
=============

Release 1.0 is commit 66e85d4 (RTL 431e921), the four-lane macro at 1.5
GHz on its frozen outline. Run rel-1.0, ``make signoff THREADS=8``, exited
0 after 43 minutes with SIGNOFF PASS and 29 checks, and every own check
passed. Its layout is that of route-6, with setup at SS met by +42.9 ps,
hold at FF by +6.9 ps, a static IR drop of 1.79% and 61,077 cells in 9,531
um2 (runs/release_1_0.rst).

The items below were open at release 1.0.

- Six mutants of the draw survived within the bars, and none was decided
  by the equivalence checker, so make mutants-equiv failed on them.
- The equivalence of the routed netlist with the RTL was proved on the
  same layout (route-6) before the release and in CI, not in rel-1.0.
- The north SRAM clock pins, at 62.0 ps at SS, lay 3 ps inside the 65 ps
  transition limit.
- The global route reached zero overflow only in its fifth extra pass.
- The drc check ran the deck on 83 of the die's 414 windows, and 58,638
  markers in 14 rules that stock blocks break too were not judged.

3 Release 1.0.1
===============

Release 1.0.1 is commit 283188b (RTL 431e921). It changes no RTL and no
layout stage of release 1.0, only the view stage (a generated comment at
the head of each view), the project's own checks and their records. Run
rel-1.0.1 exited 0 after 38 minutes with SIGNOFF PASS and 29 checks, and
its final DEF and netlist have the checksums of rel-1.0. A first run of
the same build inputs, rc-1 on commit 6abe06e, passed in the same way, but
its clone had no locked limits beside it, so its lock check was not
applicable (runs/release_1_0_1.rst).

The release bounds the views' optimism over flat timing at 3.0 ps (1.8 ps
found), measures the SRAM power from its Liberty (53.7 mW in the
workload), proves the decibel product's next state (make equiv-product),
kills mutants 12 and 95 with the gating check and proves mutants 29, 110
and 103 equivalent at unit scope. The items below were open.

- Mutant 5 was undecided at lane scope, and make mutants-equiv failed on
  it.
- The gating check ran in the project's bench build only, so the
  sign-off's mutant check still counted mutants 12 and 95 among its
  survivors.
- The views were timed against flat timing with the hand-off driving cell
  only, and the interpolation share of the view bound was estimated.

4 Release 1.1
=============

Release 1.1 is commit 798d3f3 (RTL cd27935). It recovers power at the
clock, outline, pins and function of release 1.0.1. The twiddle unit skips
reads of the row that it holds, synthesis prices power with the workload's
port activity, the clock tree is built to a looser skew bound with larger
leaf clusters, the SRAM clock wires are drawn wide, scan chains follow the
clock tree and early gated branches get a later clock
(runs/power_recovery.rst). The commit also takes the review's changes to
the useful skew step (the design review, section 4, RR-16 and RR-17).

Run rel-1.1 exited 0 after 44 minutes with SIGNOFF PASS and 29 checks, and
every own check passed. Its first run, rc-1.1 on commit 2a19ea4, passed
sign-off with 29 checks, but its own checks failed when the disk filled
(runs/release_1_1.rst). The standard cells took 34.110 mW in the workload
against 34.2 mW, and setup at SS was met by +38.7 ps and hold by +8.9 ps.
The release 1.1 figures are given beside those of release 1.2 in section
5.

The items below were open at release 1.1.

- The whole macro took 86.785 mW in the workload against the target of
  80.7 mW, and make check-power-targets failed on it.
- The global route's normal rounds left 249 tracks on 224 edges, and five
  extra rounds cleared them (runs/route_margin.rst, section 7).
- Mutant 5 stayed undecided.
- The idle and quarter-rate power and the useful skew step were measured
  on one placement draw.

5 Release 1.2 and ECO 1
=======================

Release 1.2 is commit e99d45b (RTL cd27935, unchanged since release 1.1).
It lays release 1.1 out again with thirty clusters of spare cells. ECO 1
adds the overrange flag to that layout as a metal-only change built from
those spares. The same commit builds both. Run rel-1.2, ``make signoff
THREADS=8`` in a clean checkout of that commit with an empty home folder,
rebuilt and signed off both in 66 minutes. Release 1.2 gave SIGNOFF PASS
with 29 checks, and ECO 1 SIGNOFF PASS with 30 checks, the frozen table,
ECO 1's goals and the record of runs/signoff.csv among them. Every own
check passed on both (runs/release_1_2.rst). The power targets stay apart,
and scripts/power_targets fails on the whole-macro target alone. The run's
final DEFs and netlists are byte for byte those of the working builds
whose figures are given below (runs so-b3 and so-eco4,
runs/spare_cells.rst and runs/eco1.rst).

Commit d936437, after the release, merges two repeated searches of the ECO
stage. Its run on the same database (eco1-r) wrote ECO 1's DEF and netlist
byte for byte again. Later commits change records, documents and the power
scripts' shared pin lookup only. At release 1.2, release 1.1 still built
from commit 798d3f3, release 1.0.1 from 283188b and release 1.0 from
66e85d4. The figures that rest on the SRAM's typical-only model are
estimates.

5.1 Closed
----------

Release 1.2 and ECO 1 closed the items below.

- Spare cells (the specification, section 10.7). Thirty clusters of 33
  spares and a tie cell, 1,020 cells in 111.5 um2 that draw 0.001 mW, are
  placed FIRM after global placement, between the M5 strap columns and out
  of the crossbar band, with every input tied low. The function cells are
  60,747.
- ECO 1 (the engineering change orders). OVERRANGE stands in bit 44 of a
  result's first beat, and the identity version is 0x02. The RTL, model
  and case changes are patches in eco/eco1 that make applies to a copy,
  and nine new cases each fail with the flag held low. The layout change
  takes 92 spares, adds, moves and removes no cell and reroutes 197 nets.
  The frozen check finds the ports, base layers, pins, outline and grid
  unchanged. The third of three implementations met timing (runs/eco1.rst,
  section 2).
- Release 1.1's targets hold on both. The standard cells take 34.101 and
  34.141 mW in the workload, idle 7.7% and 7.8%, quarter rate 31.4%, and
  96.4% of flops are gated. The worst clock-tree pin is 58.5 ps at SS, the
  SRAM lead 50.6 ps or more, and the global route's normal rounds leave
  233 tracks on 220 edges against 249 on 224.

5.2 Targets and figures
-----------------------

The targets of the specification and of release 1.1 are listed below with
the figures of release 1.1 (run rel-1.1) and of release 1.2 and ECO 1.

================================================  =====================  ==================  ================  ==================  =======
Target                                            Limit                  Release 1.1         Release 1.2       ECO 1               State
================================================  =====================  ==================  ================  ==================  =======
Sign-off                                          SIGNOFF PASS           29 checks           29 checks         30 checks, frozen   closed
                                                                                                               and goals included
Whole macro, workload, TT                         80.7 mW                86.785 mW           86.776 mW         86.817 mW           open
Standard cells, workload, TT                      34.2 mW                34.110 mW           34.101 mW         34.141 mW           closed
Idle power / workload, TT                         15%                    8.1%                7.7%              7.8%                closed
Quarter-rate power / workload, TT                 40%                    31.7%               31.4%             31.4%               closed
Flops behind clock gates                          92%                    96.4%               96.4%             96.4%               closed
Clock transition, every tree pin, SS, every mode  60 ps (limit 65 ps)    52.3 ps             58.5 ps           58.5 ps             closed
SRAM clock lead over the registers, SS            50 ps                  62.4 to 94.6 ps     50.6 to 129.4 ps  50.6 to 129.4 ps    closed
Setup, SS 0.63 V 100 C, 5% OCV, 20 ps             666.6 ps               +38.7 ps            +26.4 ps          +26.4 ps            closed
                                                                                             (estimate)        (estimate)
Hold, SS and FF, 8 ps                             0 ps                   +8.9 ps             +7.9 ps at FF     +6.6 ps at FF       closed
                                                                                             (estimate)        (estimate)
Scan shift, 100 MHz                               10 ns                  setup +425.6 ps     setup +421.3 ps   setup +421.3 ps     closed
Record time, N = 4,096, four lanes                5,014 cycles           4,992 cycles        4,992 cycles      4,992 cycles        closed
Static IR drop, SRAM power plus 6 mW per SRAM     2% per rail            1.79%               1.79%             1.79%               closed
SLVT share                                        25%                    11.6%               10.4%             10.4%               closed
Spare cells                                       1% to 2% of the cells  none                990 and 30 ties   898 free            closed
                                                                                             (1.6%)
ECO cells added, moved or removed                 0                      n/a                 n/a               0, 0, 0             closed
Hold buffers                                      none set               1,612               1,843             1,843               closed
Outline, die area                                 38,738 um2             220.05 x 176.04 um  unchanged         unchanged           closed,
                                                                                                                                   frozen
Keep-out, 40 x 40 um north-east                   no cells, no M1 to M7  clear               clear             clear               closed
Signal layers                                     M2 to M7               M2 to M7            M2 to M7          M2 to M7            closed
Global route                                      no overflow            0 edges over        0 edges over      incremental         closed
Global route, normal rounds                       no worse than 249      249 on 224,         233 on 220,       incremental         open
                                                  tracks; none for       5 extra rounds      4 extra rounds
                                                  release 1.1
Scan                                              16 chains, within one  624 to 625 flops    624 to 625 flops  624 to 625 flops    closed
                                                  flop
Coverage                                          90% of lines and       99.8% and 99.7%     99.8% and 99.7%   99.8% and 99.7%     closed
                                                  branches
Mutants                                           26 of 30, 14 of 20 in  27 of 30, 17 of     27 of 30, 17 of   27 of 30, 17 of     closed
                                                  control                20                  20                20
Surviving mutants decided                         each proved or killed  5 of 6              5 of 6            not run             open
Equivalence, routed netlist and RTL               proved                 proved              proved            proved against      closed
                                                                                                               the patched RTL
================================================  =====================  ==================  ================  ==================  =======

5.3 Open or weak
----------------

The items below remained open or weak at release 1.2. signoff/pending
listed the first three.

- The whole macro takes 86.776 mW in the workload (86.817 mW with ECO 1)
  against the release 1.1 target of 80.7 mW. The bank SRAMs' 41.3 mW is
  the least that the eleven radix-2 passes need (runs/power_recovery.rst,
  section 4). make check-power-targets fails on it.
- The global route still needs four extra rounds after its normal rounds
  leave 233 tracks over on 220 edges. make check-route-margin fails on it.
- Mutant 5 is undecided (runs/mutant_survivors.rst, section 7), and make
  mutants-equiv fails on it.
- Three limits are met by a thin margin: the worst clock-tree pin (58.5 ps
  against 60 ps), the lead of lane 1's twiddle RAM (50.6 ps against 50 ps)
  and the standard-cell power (34.141 mW with ECO 1 against 34.2 mW).
  Setup at sign-off fell from +38.7 to +26.4 ps and the hold buffers rose
  from 1,612 to 1,843 with the spares in place.
- ECO 1 used every four-input spare within 25 um of the loader's word
  registers, and three of its long nets have no buffer.
- The sign-off's bench takes at most 12 runs, so ECO 1's sign-off runs ten
  release runs and two runs of the ECO cases. make eco-bench runs all 24.
- Useful skew on the power units and the sequencer adds hold buffers
  instead of removing those on their D inputs, and the 36 flops of the
  twiddle units' held rows run on the free clock.
- The abstract keeps a rectangular outline, because the kit's technology
  LEF has no overlap layer for a rectilinear one. The RTL builds four
  lanes only.

6 Release 1.3 and the 1.6 GHz grade
===================================

Release 1.3 is commit 5bb1640. It adds the 1.6 GHz grade (the
specification, section 11, and runs/grade_1g6.rst). The grade is release
1.2's RTL (cd27935), outline, pins and pin order, laid out again at 625 ps
in build/smp_1g6 with its own configuration (signoff/smp_1g6.toml, which
includes the locked signoff/smp_1g6.limits.toml) and flow settings
(flow/smp_1g6.mk). Timed at 625 ps with the flow's extraction, release
1.2's own layout misses setup by 20.0 ps (run ga-1). Release 1.2 and ECO 1
build from the same commit at 1.5 GHz, byte for byte as released.

Run rel-1.3, ``make signoff THREADS=8`` in a clean checkout of that commit
with an empty home folder, rebuilt and signed off all three levels in 121
minutes. It gave SIGNOFF PASS for release 1.2 (29 checks), ECO 1 (30) and
the grade (30), and every own check passed on each (runs/release_1_3.rst).
Every final DEF and netlist came out byte for byte as in the working
builds, release 1.2's and ECO 1's as released and the grade's as in its
sign-off run so-g7 and its own checks (run g7).

Three later commits (c6db0d2, b15094e, a446d23) merge repeated code in
scripts/path_classes.py, scripts/power_targets and flow/flow.mk. Their
outputs are unchanged on rel-1.3's reports and summaries, and the stage
stamps of release 1.2 and the grade stayed the same, so make flow and make
grade-flow ran no stage. Run rb-1 then repeated ``make signoff THREADS=8``
in a clean checkout of bf3bf30. It gave SIGNOFF PASS for all three again,
every own check passed, and all six final DEFs and netlists came out byte
for byte as in rel-1.3 (runs/release_1_3.rst, section 4). The two commits
after it change no stage. A make of build/smp_1g6 without the grade's
settings now stops at once (seen stopping on ``make -n BUILD=build/smp_1g6
flow``), and CI builds the grade's layout too. CI passed on 87cd940 at
eight threads in 1,347 s, and its grade layout was g7's byte for byte.
Commit d5c4f09 finds a path's arrival line once in
scripts/path_summary.py, which only make grade-analysis calls. Its output
is byte for byte the same on rb-1's sign-off setup reports of release 1.2
and the grade.

6.1 Closed
----------

Release 1.3 closed the items below.

- SIGNOFF PASS for the grade with 30 checks, its frozen table on release
  1.2's ports, pins, pin order and outline and the record among them.
  Setup at SS meets 625 ps by 21.8 ps and hold at FF by 6.9 ps, and the
  static IR drop is 1.90% with 6.4 mW for each SRAM.
- The grade's own checks. SLVT is 16.4%, the worst clock-tree pin 54.0 ps
  at SS, the SRAM clock lead 55.6 ps at least, 96.4% of flops are gated,
  idle is 8.1% and quarter rate 31.7% of the workload, the 16 chains hold
  624 to 625 flops, and 123 tracks are over after the global route's
  normal rounds against release 1.2's 233.
- The spare plan carries over with two clusters of four-input gates and
  buffers beside the loader's word registers, 1,042 spares and 32 tie
  cells, 1.7% of the function cells.
- make mutants-equiv was run on release 1.2's RTL (run meq-1). Five of the
  six survivors are decided, and mutant 5 is still undecided.

6.2 Open
--------

The items below were open at release 1.3, with signoff/pending.

- The grade's standard cells took 36.830 mW in the workload at 1.6 GHz
  against 36.5 mW, and 34.625 mW at 1.5 GHz against 34.2 mW. Its clock
  tree and registers took about 0.4 mW more than release 1.2's, and four
  further attempts gained nothing (runs/grade_1g6.rst, section 5). make
  grade-power-targets failed on it. Release 1.4 closed this item.
- The whole macro, the route margin and mutant 5, as listed for release
  1.2 in section 5.3. The grade's whole macro took 92.770 mW at 1.6 GHz.
  Mutant 5 also stayed undecided after 10,000 s with Yices in place of z3
  (lane-8) and with abc pdr (lane-9).
- CI builds the grade's layout and checks its flow results, its routed
  floorplan and its global route's margin, but runs no sign-off check on
  the grade beyond lock, design and bench.

7 Release 1.4 and the two-lane derivative
=========================================

Release 1.4 is commit 6ecbd5f. It adds the two-lane derivative smp_lanes2
(the specification, section 12, and runs/smp_lanes2.rst) and meets the 1.6
GHz grade's standard-cell power targets (runs/grade_1g6.rst, section 8).
The RTL takes the lane count from the define SMP_LANES (4 by default, 2 in
the derivative's design file design_lanes2.json) and refuses any other
count (make check-lanes). At four lanes synthesis gives release 1.2's
netlist byte for byte, which CI checks against flow/smp_synth.sha256 (make
check-synth-netlist), so release 1.2 and ECO 1 rebuild unchanged. Their
final DEFs and netlists came out with release 1.2's checksums in this
release's working builds. The derivative is laid out in build/smp_lanes2
with its own configuration (signoff/smp_lanes2.toml, which includes the
locked signoff/smp_lanes2.limits.toml), flow settings
(flow/smp_lanes2.mk), floorplan and placement scripts, cases
(tests/cases/lanes2) and own checks (flow/smp_lanes2_checks.mk). Section
12 of the specification was reviewed before the RTL changed (the design
review, section 7).

Run rel-1.4, ``make -k flow check-synth-netlist eco1-layout lanes2-signoff
grade-signoff THREADS=8`` in a clean checkout of 6ecbd5f with an empty
home folder, exited 0 after 108 minutes (runs/release_1_4.rst). Release
1.2 and ECO 1's layout came out byte for byte as released, and the
four-lane netlist matched its checksum. The derivative came out as in its
working build (l2-8) and the grade as gp-7, and both passed the whole
sign-off (29 and 30 checks, record included) and every own check. Release
1.2's and ECO 1's sign-off runs were not repeated, because their layouts
and configurations are unchanged, and a whole make signoff with the
derivative takes about three hours. The commits after 6ecbd5f up to the
release record change records, documents and the pending list only. CI
passed on 81a6256, whose build inputs are those of 6ecbd5f, in 1,959 s at
eight threads beside rel-1.4.

7.1 Closed
----------

Release 1.4 closed the items below.

- SIGNOFF PASS for the derivative (so-l2-2, 28 checks, its rows of
  runs/signoff.csv written by it). Setup at SS meets 666.6 ps by 38.9 ps
  and hold at FF by 7.1 ps, the static drop is 1.60% with 6 mW for each
  SRAM, and a record of N = 4,096 takes 7,808 cycles against 7,830.
- Every own check of the derivative passed (make lanes2-checks, run
  l2-checks). SLVT is 13.3%, 96.3% of flops are gated, idle is 9.4% and
  quarter rate 32.7% of its own workload, the lane latency is 9 cycles,
  the clock-tree pins stay within 54.4 ps at SS and the SRAM lead is 52.1
  ps at least. The 16 chains, reset_x, the keep-out clear on M1 to M7, the
  abstract, the views (+0.68 ps of optimism against 3.0) and the
  equivalence of the routed netlist with the RTL passed too.
- Its coverage (99.8% of lines, 99.7% of branches) and mutants (27 of 30,
  17 of 20 in control) pass (run l2-mut, runs/mutant_survivors.rst,
  section 9).
- The 1.6 GHz grade's standard cells take 36.346 mW at 1.6 GHz and 34.168
  mW at 1.5 GHz against 36.5 and 34.2 mW, after a step that returns flops
  which repair sized up or moved to SLVT (run gp-7). The grade was signed
  off again with --record (so-g8, SIGNOFF PASS, setup +22.2 ps, hold +9.0
  ps) and passed every own check (make grade-checks and make
  grade-power-targets).
- make mutants-control runs again. Its synthesis lacked the port activity
  that the synthesis script reads since release 1.1.

7.2 Targets and figures
-----------------------

The derivative's targets are listed below with its figures (sign-off
so-l2-2, own checks l2-checks, both on the layout of commit 6ecbd5f that
rel-1.4 rebuilt byte for byte). The figures of release 1.2 beside which
they stood are those of section 5.2, with 55,682 synthesized and 62,359
placed cells (runs/grade_1g6.rst, section 4) and a lane latency of 9
cycles.

==========================================  =========================================  ===================================  ===========
Target, two-lane derivative                 Limit                                      smp_lanes2                           State
==========================================  =========================================  ===================================  ===========
Sign-off                                    SIGNOFF PASS with signoff/smp_lanes2.toml  29 checks in rel-1.4, record         closed
                                                                                       included
Lanes, SRAMs                                2 lanes                                    2 lanes, 18 SRAMs                    closed
Synthesized cells                           90,000                                     41,075                               closed
Standard cells after layout (check_cells)                                              46,947
Outline, die area                           frozen with the RTL                        203.85 x 163.08 um, 33,244 um2       closed,
                                                                                                                            frozen
Setup, SS, 5% OCV, 20 ps                    666.6 ps                                   +38.9 ps                             closed
Hold, FF, 8 ps                              0 ps                                       +7.1 ps                              closed
Record time, N = 4,096                      7,830 cycles                               7,808                                closed
Lane latency                                10 cycles                                  9                                    closed
Standard cells, workload, TT                                                           26.061 mW
Whole macro, workload, TT                                                              60.548 mW
Idle and quarter rate / own workload        15%, 40%                                   9.4%, 32.7%                          closed
Flops behind clock gates                    92%                                        96.3%                                closed
SLVT share (check_cells)                    25%                                        13.3%                                closed
Clock-tree pin slew, SS                     60 ps                                      54.4 ps                              closed
SRAM clock lead, SS                         50 ps                                      52.1 ps                              closed
Static IR drop, 6 mW per SRAM               2%                                         1.60%                                closed
Scan shift, 100 MHz, 16 chains              within one flop                            498 to 499                           closed
Spares                                      1% to 2% of the cells                      726 (1.6%)                           closed
Keep-out, 40 x 40 um north-east             no cells, no M1 to M7                      clear                                closed
Views against flat timing                   3.0 ps of optimism                         +0.68 ps                             closed
Global route, normal rounds                 no extra rounds                            26 on 26, 2 extra                    open
Coverage, mutants                           90%; 26 of 30, 14 of 20                    99.8%, 99.7%; 27, 17                 closed
==========================================  =========================================  ===================================  ===========

The grade's targets are listed below with its figures (so-g8 and the own
checks of gp-7, commit 6ecbd5f, rebuilt byte for byte in rel-1.4). Where a
limit or figure of release 1.2 stood beside them, it is given in section
5.2.

==========================================  =========================================  ===================================  ===========
Target, 1.6 GHz grade                       Limit                                      smp_1g6                              State
==========================================  =========================================  ===================================  ===========
Sign-off                                    SIGNOFF PASS with signoff/smp_1g6.toml     30 checks in rel-1.4, frozen and     closed
                                                                                       record included
Setup, SS, 5% OCV, 20 ps                    625 ps                                     +22.2 ps                             closed
Hold, FF, 8 ps                              0 ps                                       +9.0 ps                              closed
Pins, pin order, outline                    release 1.2's                              unchanged                            closed
Standard cells, workload, TT, at 1.6 GHz    36.5 mW                                    36.346 mW                            closed
The same netlist at 1.5 GHz                 34.2 mW                                    34.168 mW                            closed
Idle and quarter rate / workload            15%, 40%                                   8.1%, 31.6%                          closed
Flops behind clock gates                    92%                                        96.4%                                closed
SLVT share                                  25%                                        14.6%                                closed
Clock-tree pin slew, SS                     60 ps                                      54.3 ps                              closed
SRAM clock lead, SS                         50 ps                                      55.7 ps                              closed
Static IR drop                              2% with 6.4 mW per SRAM                    1.90%                                closed
Record time, lane latency                   5,014 cycles, 10 cycles                    4,992, 9                             closed
Scan shift, 100 MHz, 16 chains              within one flop                            624 to 625, setup +426.9 ps          closed
Spares                                      1% to 2% of the cells                      1,042 (1.7%)                         closed
Global route, normal rounds                 233 tracks                                 123 on 118                           closed
==========================================  =========================================  ===================================  ===========

The scan shift setup of +426.9 ps and the 1,042 spares are figures of g7,
the grade's layout of release 1.3 (runs/grade_1g6.rst, section 4).

7.3 Open
--------

The items below were open at release 1.4, with signoff/pending.

- The derivative's global route leaves 26 tracks on 26 edges after its
  normal rounds, and two extra rounds clear them (make lanes2-grt fails).
  Eight floorplan and placement trials reached 22 at best.
- The derivative's least SRAM clock lead is 52.1 ps, and the grade's 1.5
  GHz power is met by 0.032 mW, less than the spread between placement
  draws.
- Mutant 1 of the derivative, the two-lane form of mutant 5, is open, and
  its other survivors were decided by scratch runs, not by project
  targets.
- The whole macro, the route margin and mutant 5 of release 1.2, as listed
  in section 5.3.

8 Release 1.5 and the end of ECO 1
==================================

Release 1.5 (commit 13272fe) is the last commit that builds release 1.2
(smp), ECO 1 (smp_eco1), the 1.6 GHz grade and the two-lane derivative of
the first base. ``make signoff THREADS=8`` in a checkout of that commit
rebuilds all four layouts byte for byte as released and signs them off, as
run rel-1.5 showed (runs/release_1_5.rst). ECO 1 was a metal-only change on
release 1.2's spare cells, held as patches of the RTL, model and cases
under eco/ and laid out by the metal-only stage.

Release 2.0 takes ECO 1's function into the RTL, so signoff/smp_eco1.toml,
eco/ and the make targets eco-* and eco1-* left the project after release
1.5, with their CI steps. The rows of smp_eco1 in runs/signoff.csv are
release 1.5's. The spare cells and the metal-only stage (flow/spare_eco.tcl,
flow/metal_eco.mk) stay in the flow for the next change, but no run
exercises the stage on the second base.

The RTL of release 1.5 moves a beat on each stream port at edge 3 of reset,
the edge at which the units' resets first act: s_axis_tready and
m_axis_tvalid still hold 1 there. Release 2.1 mends it (section 10).

9 Release 2.0
=============

Release 2.0 (commit 15073ff) is the second base: the overrange flag in the
RTL, pin lists from release 1.5's floorplans, the M3-strap grid at the base
and the stream port cells held at their pins, with the grade and the
derivative laid out again (runs/release_2_0_function.rst,
runs/release_2_0_layout.rst). It had no release run. Its working layouts
passed the sign-off without --record at all three levels but the
derivative's record check, and its RTL kept release 1.5's port timing in
reset.

10 Release 2.1
==============

Release 2.1 (commit a1448f1, RTL a745126) clears s_axis_tready and the
result stream's valid flags on the reset synchronizer's output, one edge
ahead of their unit's reset, so both ports are low from edge 3 of reset,
and it times every level in mode shift at SS, FF and TT in the final
stage, where CI's flow check judges it. Run rel-2.1, ``make signoff
THREADS=8`` in a clean checkout, exited 0 after 194 minutes: the base, the
grade and the derivative each passed the whole sign-off with 29 checks
(the record check wrote runs/signoff.csv) and every own check, and their
final DEFs and netlists equal the working layouts b21, g21 and l21. The
base's and the grade's standard cells met their power targets on this
layout, and the grade's SRAM clock lead its 50 ps, so those two rows left
signoff/pending. The items below were open.

- The whole macro takes 86.821 mW in the workload against 80.7 mW.
- The global route's normal rounds leave 434, 179 and 79 tracks over at
  the three levels, and extra rounds clear them.
- The power targets, the grade's SRAM clock lead and the grade's hold
  (+2.8 ps) are met by small margins on one placement draw each.

11 Release 2.1.1
================

Release 2.1.1 (commit e83a326) adds or corrects eight statements of the
interface and the specification: tready after a framing beat, the packet
that frames the one before, two zero fields, a failed command's empty
response, SPUR and Pspur in the requirements' terms, twiddle entries above
1 + 2^-15, the derivative's measured record time, and the time bounds of
s_axis_tready, a command's header and a READBACK. It changes documents
alone, so the build inputs and run rel-2.1 are those of release 2.1. CI
passed on it (run ci-19a).

