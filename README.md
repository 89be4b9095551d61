# agalega-smp

agalega-smp is a coherent-sampling spectral metrics processor for a tester
card: one flat ASAP7 hard macro, clocked at 1.5 GHz, that takes a record of
1,024 to 4,096 16-bit samples on a 64-bit AXI4-Stream, computes its power
spectrum with four radix-2 butterfly lanes over sixteen bank SRAMs, and
reports SNR, THD, SINAD and SFDR on a second stream. It holds twenty 256x64
SRAMs and 60,700 standard cells after layout (55,700 after synthesis), and
from release 1.2 on 990 spare cells for changes in the metal layers alone.
From release 1.3 on, a 1.6 GHz grade of the same macro, for 6.4 GSa/s
channels, is built beside it.

<img src="runs/smp_route.png" alt="routed macro" width="360">

The picture is the routed macro of release 1.2, drawn without its power
grid. runs/smp_eco1.png shows ECO 1's spares and wires on it, and
runs/smp_1g6.png the 1.6 GHz grade.

## State

Release 1.3 is commit 5bb1640. It adds the 1.6 GHz grade (the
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

The 1.6 GHz grade's targets are listed first with its figures (so-g7, g7)
beside release 1.2's.

| Target, 1.6 GHz grade | Limit | Release 1.2 | 1.6 GHz grade | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with signoff/smp_1g6.toml | 29 checks at 1.5 GHz | 30 checks, frozen and record included | closed |
| Setup, SS, 5% OCV, 20 ps | 625 ps | -20.0 ps at 625 ps (flow's extraction) | +21.8 ps | closed |
| Hold, FF, 8 ps | 0 ps | +7.9 ps | +6.9 ps | closed |
| Pins, pin order, outline | release 1.2's | | unchanged | closed |
| Standard cells, workload, TT, at 1.6 GHz | 36.5 mW | | 36.830 mW | open |
| The same netlist at 1.5 GHz | 34.2 mW | 34.101 mW | 34.625 mW | open |
| Idle and quarter rate / workload | 15%, 40% | 7.7%, 31.4% | 8.1%, 31.7% | closed |
| Flops behind clock gates | 92% | 96.4% | 96.4% | closed |
| SLVT share | 25% | 10.4% | 16.4% | closed |
| Clock-tree pin slew, SS | 60 ps | 58.5 ps | 54.0 ps | closed |
| SRAM clock lead, SS | 50 ps | 50.6 ps | 55.6 ps | closed |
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
enumeration and its failure on a bad map, the generated files) and every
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
targets and fails today, and `make grade-analysis` times release 1.2's
layout at 625 ps by path class.

ECO 1 has targets of its own (eco/README.rst). `make eco-test` applies its
patches to a copy, writes its cases with the patched model and runs the
testbench on the patched RTL with and without the gating checks and with the
flag held low. `make eco1-flow` synthesizes the patched RTL and builds the
metal-only change on the routed release 1.2 database into build/smp_eco1
with its views (make views writes them too, beside the release's), `make eco1-checks` runs the project's own checks there and
`make eco1-signoff` both of these and the sign-off command with
signoff/smp_eco1.toml. make signoff ends with make eco1-signoff. CI runs
.ci/run, which includes make eco-test and ECO 1's lock, design and bench
checks, and the grade's lock, design and bench checks and its layout
(make grade-flow) with its flow results and make check-route-grade.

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
