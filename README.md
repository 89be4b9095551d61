# agalega-smp

agalega-smp is a coherent-sampling spectral metrics processor for a tester
card: one flat ASAP7 hard macro, clocked at 1.5 GHz, that takes a record of
1,024 to 4,096 16-bit samples on a 64-bit AXI4-Stream, computes its power
spectrum with four radix-2 butterfly lanes over sixteen bank SRAMs, and
reports SNR, THD, SINAD and SFDR on a second stream. It holds twenty 256x64
SRAMs and 60,700 standard cells after layout (55,700 after synthesis), and
from release 1.2 on 990 spare cells for changes in the metal layers alone.
From release 1.3 on, a 1.6 GHz grade of the same macro, for 6.4 GSa/s
channels, is built beside it, and from release 1.4 on a two-lane
derivative (smp_lanes2) with 18 SRAMs on a smaller outline, for cards that
take fewer records a second.

<img src="runs/smp_route.png" alt="routed macro" width="360">

The picture is the routed macro of release 1.2, drawn without its power
grid. runs/smp_eco1.png shows ECO 1's spares and wires on it,
runs/smp_1g6.png the 1.6 GHz grade and runs/smp_lanes2.png the two-lane
derivative.

## State

Release 1.4 is commit 6ecbd5f. It adds the two-lane derivative smp_lanes2
(the specification, section 12; runs/smp_lanes2.rst) and meets the 1.6 GHz
grade's standard-cell power targets (runs/grade_1g6.rst, section 8). The
RTL takes the lane count from the define SMP_LANES (4 by default, 2 in the
derivative's design file design_lanes2.json) and refuses any other count
(make check-lanes). At four lanes synthesis gives release 1.2's netlist
byte for byte, which CI checks against flow/smp_synth.sha256 (make
check-synth-netlist), so release 1.2 and ECO 1 rebuild unchanged: their
final DEFs and netlists came out with release 1.2's checksums in this
release's working builds. The derivative is laid out in build/smp_lanes2
with its own configuration (signoff/smp_lanes2.toml, which includes the
locked signoff/smp_lanes2.limits.toml), flow settings (flow/smp_lanes2.mk),
floorplan and placement scripts, cases (tests/cases/lanes2) and own checks
(flow/smp_lanes2_checks.mk). Its section 12 of the specification was
reviewed before the RTL changed (doc/design_review.rst, section 7).
Run rel-1.4, `make -k flow check-synth-netlist eco1-layout lanes2-signoff
grade-signoff THREADS=8` in a clean checkout of 6ecbd5f with an empty home
folder, exited 0 after 108 minutes (runs/release_1_4.rst). Release 1.2 and
ECO 1's layout came out byte for byte as released and the four-lane
netlist matched its checksum. The derivative came out as in its working
build (l2-8) and the grade as gp-7, and both passed the whole sign-off
(29 and 30 checks, record included) and every own check. Release 1.2's
and ECO 1's sign-off runs were not repeated, because their layouts and
configurations are unchanged, and a whole make signoff with the derivative
takes about three hours. Later commits change records, documents and the
pending list only. CI passed on 81a6256, whose build inputs are those of
6ecbd5f, in 1,959 s at eight threads beside rel-1.4.

Closed in release 1.4:

- SIGNOFF PASS for the derivative (so-l2-2, 28 checks, its rows of
  runs/signoff.csv written by it). Setup at SS meets 666.6 ps by 38.9 ps
  and hold at FF by 7.1 ps, the static drop is 1.60% with 6 mW for each
  SRAM, and a record of N = 4,096 takes 7,808 cycles against 7,830.
- Every own check of the derivative passed (make lanes2-checks, run
  l2-checks): SLVT 13.3%, 96.3% of flops gated, idle 9.4% and quarter
  rate 32.7% of its own workload, lane latency 9 cycles, clock-tree pins
  within 54.4 ps at SS, SRAM lead 52.1 ps at least, 16 chains, reset_x,
  the keep-out clear on M1 to M7, the abstract, the views (+0.68 ps of
  optimism against 3.0) and equivalence of the routed netlist with the RTL.
- Its coverage (99.8% of lines, 99.7% of branches) and mutants (27 of 30,
  17 of 20 in control) pass (run l2-mut, runs/mutant_survivors.rst,
  section 9).
- The 1.6 GHz grade's standard cells take 36.346 mW at 1.6 GHz and 34.168
  mW at 1.5 GHz against 36.5 and 34.2 mW, after a step that returns flops
  which repair sized up or moved to SLVT (run gp-7). The grade was signed
  off again with --record (so-g8, SIGNOFF PASS, setup +22.2 ps, hold
  +9.0 ps) and passed every own check (make grade-checks and make
  grade-power-targets).
- make mutants-control runs again: its synthesis lacked the port activity
  that the synthesis script reads since release 1.1.

Open in release 1.4, with signoff/pending:

- The derivative's global route leaves 26 tracks on 26 edges after its
  normal rounds, and two extra rounds clear them (make lanes2-grt fails).
  Eight floorplan and placement trials reached 22 at best.
- The derivative's least SRAM clock lead is 52.1 ps, and the grade's
  1.5 GHz power is met by 0.032 mW, less than the spread between
  placement draws.
- Mutant 1 of the derivative, the two-lane form of mutant 5, is open, and
  its other survivors were decided by scratch runs, not by project
  targets.
- The whole macro, the route margin and mutant 5 of release 1.2, as
  listed below.

The derivative's figures stand beside the four-lane macro's in the first
table below.

### Release 1.3

Release 1.3 is commit 5bb1640. It added the 1.6 GHz grade (the
specification, section 11; runs/grade_1g6.rst): release 1.2's RTL
(cd27935), outline, pins and pin order, laid out again at 625 ps in
build/smp_1g6 with its own configuration (signoff/smp_1g6.toml, which
includes the locked signoff/smp_1g6.limits.toml) and flow settings
(flow/smp_1g6.mk). Release 1.2 and ECO 1 build from the same commit at
1.5 GHz, byte for byte as released. `make signoff THREADS=8` in a clean
checkout of that commit with an empty home folder, run rel-1.3, rebuilt
and signed off all three in 121 minutes: SIGNOFF PASS for release 1.2 (29
checks), ECO 1 (30) and the grade (30), and every check of the project's
own passed on each (runs/release_1_3.rst). Every final DEF and netlist
came out byte for byte as in the working builds whose figures are given
below: release 1.2's and ECO 1's as released, and the grade's as in its
sign-off run so-g7 and its own checks (run g7). Later commits change
records and documents, and three of them (c6db0d2, b15094e, a446d23) merge
repeated code in scripts/path_classes.py, scripts/power_targets and
flow/flow.mk: their outputs are unchanged on rel-1.3's reports and
summaries, and the stage stamps of release 1.2 and the grade stayed the
same, so make flow and make grade-flow ran no stage. Run rb-1 then repeated
`make signoff THREADS=8` in a clean checkout of bf3bf30: SIGNOFF PASS for
all three again, every own check passed, and all six final DEFs and
netlists came out byte for byte as in rel-1.3 (runs/release_1_3.rst,
section 4). Two commits after it change no stage: a make of build/smp_1g6
without the grade's settings now stops at once (seen stopping on `make -n
BUILD=build/smp_1g6 flow`), and CI builds the grade's layout too. CI passed
on 87cd940 at eight threads in 1,347 s, and its grade layout was g7's byte
for byte.
Commit d5c4f09 finds a path's arrival line once in scripts/path_summary.py,
which only make grade-analysis calls; its output is byte for byte the same
on rb-1's sign-off setup reports of release 1.2 and the grade.

Closed in release 1.3:

- SIGNOFF PASS for the grade with 30 checks, its [frozen] table on release
  1.2's ports, pins, pin order and outline and the record among them. Setup at SS meets
  625 ps by 21.8 ps and hold at FF by 6.9 ps; static IR drop is 1.90% with
  6.4 mW for each SRAM.
- The grade's own checks: SLVT 16.4%, worst clock-tree pin 54.0 ps at SS,
  SRAM clock lead 55.6 ps at least, 96.4% of flops gated, idle 8.1% and
  quarter rate 31.7% of the workload, 16 chains of 624 to 625 flops, and
  123 tracks over after the global route's normal rounds against release
  1.2's 233.
- The spare plan carries over with two clusters of four-input gates and
  buffers beside the loader's word registers: 1,042 spares and 32 tie
  cells, 1.7% of the function cells.
- make mutants-equiv was run on release 1.2's RTL (run meq-1): five of the
  six survivors are decided, and mutant 5 is still undecided.

Open in release 1.3, with signoff/pending:

- The grade's standard cells take 36.830 mW in the workload at 1.6 GHz
  against 36.5 mW, and 34.625 mW at 1.5 GHz against 34.2 mW. Its clock
  tree and registers take about 0.4 mW more than release 1.2's, and four
  further attempts gained nothing (runs/grade_1g6.rst, section 5). make
  grade-power-targets fails on it.
- The whole macro, the route margin and mutant 5, as listed for release
  1.2 below. The grade's whole macro takes 92.770 mW at 1.6 GHz. Mutant 5
  also stayed undecided after 10,000 s with Yices in place of z3 (lane-8)
  and with abc pdr (lane-9).
- CI builds the grade's layout and checks its flow results, its routed
  floorplan and its global route's margin, but runs no sign-off check on
  the grade beyond lock, design and bench.

### Release 1.2

Release 1.2 is commit e99d45b (RTL cd27935, unchanged since release 1.1).
It lays release 1.1 out again with thirty clusters of spare cells, and ECO 1
adds the overrange flag to it as a metal-only change built from those
spares; the same commit builds both. `make signoff THREADS=8` in a clean
checkout of that commit with an empty home folder, run rel-1.2, rebuilt
and signed off both in 66 minutes. Release 1.2 gave SIGNOFF PASS with 29
checks, and ECO 1 SIGNOFF PASS with 30 checks, the frozen table, ECO 1's
goals and the record of runs/signoff.csv among them. Every check of the
project's own passed on both (runs/release_1_2.rst). The power targets
stay apart, and scripts/power_targets fails on the whole-macro target
alone. The run's final DEFs and netlists are byte for byte those of the
working builds whose figures are given below (runs so-b3 and so-eco4,
runs/spare_cells.rst and runs/eco1.rst). Commit d936437, after the release,
merges two repeated searches of the ECO stage, whose run on the same
database (eco1-r) wrote ECO 1's DEF and netlist byte for byte again; later
commits change records, documents and the power scripts' shared pin lookup
only. Release 1.1 still builds from
commit 798d3f3, release 1.0.1 from 283188b and release 1.0 from 66e85d4.
The figures that rest on the SRAM's typical-only model are estimates.

Closed in release 1.2 and ECO 1:

- Spare cells (the specification, section 10.7): 30 clusters of 33 spares
  and a tie cell, 1,020 cells in 111.5 um2 that draw 0.001 mW, placed FIRM
  after global placement, between the M5 strap columns and out of the
  crossbar band, with every input tied low. The function cells are 60,747.
- ECO 1 (eco/README.rst): OVERRANGE in bit 44 of a result's first beat and
  identity version 0x02. The RTL, model and case changes are patches in
  eco/eco1 that make applies to a copy; nine new cases each fail with the
  flag held low. The layout change takes 92 spares, adds, moves and removes
  no cell and reroutes 197 nets; the frozen check finds the ports, base
  layers, pins, outline and grid unchanged. The third of three
  implementations met timing (runs/eco1.rst, section 2).
- Release 1.1's targets hold on both: standard cells 34.101 and 34.141 mW
  in the workload, idle 7.7% and 7.8%, quarter rate 31.4%, 96.4% of flops
  gated, worst clock-tree pin 58.5 ps at SS, SRAM lead 50.6 ps or more, and
  233 tracks on 220 edges after the global route's normal rounds against
  249 on 224.

The items below remain open or weak. signoff/pending lists the first three.

- The whole macro takes 86.776 mW in the workload (86.817 mW with ECO 1)
  against the release 1.1 target of 80.7 mW. The bank SRAMs' 41.3 mW is the
  least that the eleven radix-2 passes need (runs/power_recovery.rst,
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
  release runs and two runs of the ECO cases; make eco-bench runs all 24.
- Useful skew on the power units and the sequencer adds hold buffers
  instead of removing those on their D inputs, and the 36 flops of the
  twiddle units' held rows run on the free clock.
- The abstract keeps a rectangular outline, because the kit's technology
  LEF has no overlap layer for a rectilinear one. The RTL builds four lanes
  only.

## Targets and results

The two-lane derivative's targets are listed first, with its figures
(sign-off so-l2-2, own checks l2-checks, both on the layout of commit
6ecbd5f that rel-1.4 rebuilt byte for byte) beside those of the four-lane
macro of release 1.2 (rel-1.2, e99d45b).

| Target, two-lane derivative | Limit | Release 1.2 (four lanes) | smp_lanes2 | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with signoff/smp_lanes2.toml | 29 checks | 29 checks in rel-1.4, record included | closed |
| Lanes, SRAMs | 2 lanes | 4 lanes, 20 SRAMs | 2 lanes, 18 SRAMs | closed |
| Synthesized cells | 90,000 | 55,682 | 41,075 | closed |
| Standard cells after layout (check_cells) | | 62,359 | 46,947 | |
| Outline, die area | frozen with the RTL | 220.05 x 176.04 um, 38,738 um2 | 203.85 x 163.08 um, 33,244 um2 | closed, frozen |
| Setup, SS, 5% OCV, 20 ps | 666.6 ps | +26.4 ps | +38.9 ps | closed |
| Hold, FF, 8 ps | 0 ps | +7.9 ps | +7.1 ps | closed |
| Record time, N = 4,096 | 5,014 and 7,830 cycles | 4,992 | 7,808 | closed |
| Lane latency | 10 cycles | 9 | 9 | closed |
| Standard cells, workload, TT | | 34.101 mW | 26.061 mW | |
| Whole macro, workload, TT | | 86.776 mW | 60.548 mW | |
| Idle and quarter rate / own workload | 15%, 40% | 7.7%, 31.4% | 9.4%, 32.7% | closed |
| Flops behind clock gates | 92% | 96.4% | 96.3% | closed |
| SLVT share (check_cells) | 25% | 10.3% | 13.3% | closed |
| Clock-tree pin slew, SS | 60 ps | 58.5 ps | 54.4 ps | closed |
| SRAM clock lead, SS | 50 ps | 50.6 ps | 52.1 ps | closed |
| Static IR drop, 6 mW per SRAM | 2% | 1.79% | 1.60% | closed |
| Scan shift, 100 MHz, 16 chains | within one flop | 624 to 625 | 498 to 499 | closed |
| Spares | 1% to 2% of the cells | 990 (1.6%) | 726 (1.6%) | closed |
| Keep-out, 40 x 40 um north-east | no cells, no M1 to M7 | clear | clear | closed |
| Views against flat timing | 3.0 ps of optimism | | +0.68 ps | closed |
| Global route, normal rounds | no extra rounds | 233 on 220, 4 extra | 26 on 26, 2 extra | open |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.8%, 99.7%; 27, 17 | 99.8%, 99.7%; 27, 17 | closed |

The 1.6 GHz grade's targets follow, with its figures (so-g8 and the own
checks of gp-7, commit 6ecbd5f, rebuilt byte for byte in rel-1.4) beside
release 1.2's.

| Target, 1.6 GHz grade | Limit | Release 1.2 | 1.6 GHz grade | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with signoff/smp_1g6.toml | 29 checks at 1.5 GHz | 30 checks in rel-1.4, frozen and record included | closed |
| Setup, SS, 5% OCV, 20 ps | 625 ps | -20.0 ps at 625 ps (flow's extraction) | +22.2 ps | closed |
| Hold, FF, 8 ps | 0 ps | +7.9 ps | +9.0 ps | closed |
| Pins, pin order, outline | release 1.2's | | unchanged | closed |
| Standard cells, workload, TT, at 1.6 GHz | 36.5 mW | | 36.346 mW | closed |
| The same netlist at 1.5 GHz | 34.2 mW | 34.101 mW | 34.168 mW | closed |
| Idle and quarter rate / workload | 15%, 40% | 7.7%, 31.4% | 8.1%, 31.6% | closed |
| Flops behind clock gates | 92% | 96.4% | 96.4% | closed |
| SLVT share | 25% | 10.4% | 14.6% | closed |
| Clock-tree pin slew, SS | 60 ps | 58.5 ps | 54.3 ps | closed |
| SRAM clock lead, SS | 50 ps | 50.6 ps | 55.7 ps | closed |
| Static IR drop | 2% with 6.4 mW per SRAM | 1.79% with 6 mW | 1.90% | closed |
| Record time, lane latency | 5,014 cycles, 10 cycles | 4,992, 9 | 4,992, 9 | closed |
| Scan shift, 100 MHz, 16 chains | within one flop | 624 to 625 | 624 to 625, setup +426.9 ps | closed |
| Spares | 1% to 2% of the cells | 990 (1.6%) | 1,042 (1.7%) | closed |
| Global route, normal rounds | 233 tracks | 233 on 220 | 123 on 118 | closed |

The targets of the specification and of release 1.1 are listed with the
measured figures of release 1.2 and ECO 1 and, beside them, those of
release 1.1 (run rel-1.1).

| Target | Limit | Release 1.1 | Release 1.2 | ECO 1 | State |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | 29 checks | 29 checks | 30 checks, frozen and goals included | closed |
| Whole macro, workload, TT | 80.7 mW | 86.785 mW | 86.776 mW | 86.817 mW | open |
| Standard cells, workload, TT | 34.2 mW | 34.110 mW | 34.101 mW | 34.141 mW | closed |
| Idle power / workload, TT | 15% | 8.1% | 7.7% | 7.8% | closed |
| Quarter-rate power / workload, TT | 40% | 31.7% | 31.4% | 31.4% | closed |
| Flops behind clock gates | 92% | 96.4% | 96.4% | 96.4% | closed |
| Clock transition, every tree pin, SS, every mode | 60 ps (limit 65 ps) | 52.3 ps | 58.5 ps | 58.5 ps | closed |
| SRAM clock lead over the registers, SS | 50 ps | 62.4 to 94.6 ps | 50.6 to 129.4 ps | 50.6 to 129.4 ps | closed |
| Setup, SS 0.63 V 100 C, 5% OCV, 20 ps | 666.6 ps | +38.7 ps | +26.4 ps (estimate) | +26.4 ps (estimate) | closed |
| Hold, SS and FF, 8 ps | 0 ps | +8.9 ps | +7.9 ps at FF (estimate) | +6.6 ps at FF (estimate) | closed |
| Scan shift, 100 MHz | 10 ns | setup +425.6 ps | setup +421.3 ps | setup +421.3 ps | closed |
| Record time, N = 4,096, four lanes | 5,014 cycles | 4,992 cycles | 4,992 cycles | 4,992 cycles | closed |
| Static IR drop, SRAM power plus 6 mW per SRAM | 2% per rail | 1.79% | 1.79% | 1.79% | closed |
| SLVT share | 25% | 11.6% | 10.4% | 10.4% | closed |
| Spare cells | 1% to 2% of the cells | none | 990 and 30 ties (1.6%) | 898 free | closed |
| ECO cells added, moved or removed | 0 | n/a | n/a | 0, 0, 0 | closed |
| Hold buffers | none set | 1,612 | 1,843 | 1,843 | closed |
| Outline, die area | 38,738 um2 | 220.05 x 176.04 um | unchanged | unchanged | closed, frozen |
| Keep-out, 40 x 40 um north-east | no cells, no M1 to M7 | clear | clear | clear | closed |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | closed |
| Global route | no overflow | 0 edges over | 0 edges over | incremental | closed |
| Global route, normal rounds | no worse than 249 tracks; none for release 1.1 | 249 on 224, 5 extra rounds | 233 on 220, 4 extra rounds | incremental | open |
| Scan | 16 chains, within one flop | 624 to 625 flops | 624 to 625 flops | 624 to 625 flops | closed |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | 99.8% and 99.7% | 99.8% and 99.7% | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | closed |
| Surviving mutants decided | each proved or killed | 5 of 6 | 5 of 6 | not run | open |
| Equivalence, routed netlist and RTL | proved | proved | proved | proved against the patched RTL | closed |

## Building and testing

The test command is

    make test

which runs the reference model's checks (bit-exact tests, the bank conflict
enumeration at four and two lanes and its failure on a bad map, the
generated files of both lane counts), the lane-count guard (make
check-lanes) and every
testbench run in Verilator, once as the sign-off runs it and once with the
clock-gating and quiet-start checks bound in (make bench-gating), and the
quiet-start check's own control (make bench-quiet-control). `make final`
builds the macro from synthesis to GDS under build/ (synthesis first runs
the workload in the simulator for its port activity), `make views` writes
the hand-off views, `make equiv` proves the last netlist equal to the RTL
and `make equiv-product` the decibel product registers, `make checks` runs
the project's own checks on the routed layout and the views, and `make
signoff` rebuilds everything and runs the sign-off command and those
checks. `make check-power-targets` judges the release 1.1 power targets and
fails today on the whole macro, and `make check-route-margin` fails today
because the global route needs its extra rounds. `make mutants-equiv` decides the surviving
mutants one by one, and fails today on mutant 5.

The 1.6 GHz grade is built by `make grade-flow` into build/smp_1g6, with
its views by `make grade-views` (make views writes them too, beside the
release's). `make grade-checks` runs the project's own checks on it, with
the standard cells measured at both clocks, `make grade-signoff` both of
these and the sign-off command with signoff/smp_1g6.toml, and make signoff
ends with it. `make grade-power-targets` judges the grade's standard-cell
targets, which it passes from release 1.4 on, and `make grade-analysis` times release 1.2's
layout at 625 ps by path class.

The two-lane derivative is built by `make lanes2-flow` into
build/smp_lanes2, with its views by `make lanes2-views` (make views writes
them too). `make bench-lanes2` and `make bench-gating-lanes2` run the
testbench on it with its cases, and `make bench-gating-miscount` shows the
gating check failing with the other design's counts. `make lanes2-checks`
runs its own checks, `make lanes2-power-compare` sets its power beside
release 1.2's, and `make lanes2-signoff` runs the sign-off command with
signoff/smp_lanes2.toml and those checks; make signoff ends with it.
`make check-synth-netlist` compares the four-lane netlist with release
1.2's checksum.

ECO 1 has targets of its own (eco/README.rst). `make eco-test` applies its
patches to a copy, writes its cases with the patched model and runs the
testbench on the patched RTL with and without the gating checks and with the
flag held low. `make eco1-flow` synthesizes the patched RTL and builds the
metal-only change on the routed release 1.2 database into build/smp_eco1
with its views (make views writes them too, beside the release's), `make eco1-checks` runs the project's own checks there and
`make eco1-signoff` both of these and the sign-off command with
signoff/smp_eco1.toml. make signoff ends with make eco1-signoff. CI runs
.ci/run, which includes make eco-test and ECO 1's lock, design and bench
checks, the grade's lock, design and bench checks and its layout
(make grade-flow) with its flow results and make check-route-grade, and
the derivative's lock, design and bench checks, its gating checks, its
layout (make lanes2-flow) with its flow results and floorplan, its early
sign-off and the four-lane netlist checksum.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools for synthesis, layout, simulation and
equivalence listed with their versions and steps in tools/README.rst.
Verilator, OpenROAD, OpenSTA, KLayout, Yosys, SymbiYosys with z3 and Python
3 with NumPy serve the rest.

## Documents

The folder doc/ holds the specification (with the floorplan and clocking),
the interface (ports, packets, status codes and ordering), the integration
notes (placement, supply, clock and reset, port budgets, scan, views and
power) and the design review with the tests that cover each finding. The
folder runs/ holds the table of runs and a record of each run that decided
something, and tools/ names the tools and their versions.
