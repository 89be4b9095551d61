# agalega-smp

agalega-smp is a coherent-sampling spectral metrics processor for a tester
card. It takes a record of 1,024 to 4,096 16-bit samples on a 64-bit
AXI4-Stream, computes its power spectrum with four radix-2 butterfly lanes
over sixteen bank SRAMs, and reports SNR, THD, SINAD and SFDR on a second
stream. Release 1.2 (smp) is one flat ASAP7 hard macro clocked at 1.5 GHz, on
a die of 220.05 x 176.04 um with a 40 x 40 um keep-out at the north-east
corner. It holds twenty 256x64 SRAMs (the banks and a twiddle RAM for each
lane), 60,747 function cells and 990 spare cells for changes in the metal
layers alone. ECO 1 (smp_eco1) adds an overrange flag to it as a metal-only
change on those spares. The 1.6 GHz grade (smp_1g6) lays the same RTL out
again at 625 ps on the same outline and pins, and the two-lane derivative
(smp_lanes2) holds 18 SRAMs on a die of 203.85 x 163.08 um for cards that take
fewer records a second (the specification, sections 11 and 12).

<img src="runs/smp_route.png" alt="routed layout of release 1.2" width="320">

The picture shows release 1.2's routed layout without its power grid, and
runs/smp_eco1.png, runs/smp_1g6.png and runs/smp_lanes2.png the others.

## Targets

The table gives each level's targets. Release 1.5's run rel-1.5 rebuilt all
four layouts byte for byte as release 1.4's and repeated their sign-off and
own checks with the same figures, so a letter after a figure names the run
that first made it, as listed below the table. Setup is timed at SS (0.63 V,
100 C) and hold at FF, with 5% OCV and 20 ps and 8 ps of uncertainty, and
power is the workload's at TT. Slacks that rest on the SRAM's typical-only
model are estimates.

| Target | Limit | Release 1.2 (smp) | ECO 1 (smp_eco1) | 1.6 GHz grade (smp_1g6) | Two lanes (smp_lanes2) |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | 28 checks, record written (r) | 29 checks, frozen and goals included, record written (r) | 29 checks, frozen included, record written (r) | 28 checks, goals with the die area included, record written (r) |
| Clock, lanes, SRAMs, die | outline frozen with the RTL | 666.6 ps, 4, 20, 220.05 x 176.04 um (38,737.6 um2) (b) | same as release 1.2 (c) | 625 ps, 4, 20, outline of release 1.2 (d) | 666.6 ps, 2, 18, 203.85 x 163.08 um (33,243.9 um2, goal 33,244 um2) (g) |
| Setup and hold slack | 0 ps | +26.4 and +7.9 ps (a) | +26.4 and +6.6 ps (a) | +22.2 and +9.0 ps (d) | +38.9 and +7.1 ps (f) |
| Scan chains, shift setup at 100 MHz | 16 within one flop, 10 ns | 624 to 625 flops (a), +421.3 ps (b) | 624 to 625 flops (a), +421.3 ps (c) | 624 to 625 flops (d), +426.9 ps (e) | 498 to 499 flops (g), n/a |
| Record time at N = 4,096, lane latency | 5,014 cycles (7,830 at two lanes), 10 cycles | 4,992 (b), 9 (h) | 4,992 (c), n/a | 4,992 (d), 9 (h) | 7,808 (g), 9 (f) |
| Cells, synthesized and after layout | 90,000 synthesized at two lanes | 55,662 and 62,359 (b) | 55,653 (c), after layout same as release 1.2 (c) | 57,388 (d), n/a | 41,075 and 46,947 (g) |
| Standard cells, workload | 34.2 mW, 36.5 mW at 1.6 GHz | 34.101 mW (a) | 34.141 mW (a) | 36.346 mW at 1.6 GHz, 34.168 mW at 1.5 GHz (f) | 26.061 mW (f) |
| Whole macro, workload | 80.7 mW | 86.776 mW (a) | 86.817 mW (a) | n/a | 60.548 mW (g) |
| Sign-off power | | 202.749 mW (b) | 202.787 mW (c) | 215.948 mW (d) | 166.074 mW (g) |
| Idle and quarter rate / workload | 15%, 40% | 7.7%, 31.4% (a) | 7.8%, 31.4% (a) | 8.1%, 31.6% (f) | 9.4%, 32.7% (f) |
| Flops behind clock gates | 92% | 96.4% (b) | 96.4% (c) | 96.4% (f) | 96.3% (f) |
| SLVT share | 25% | 10.3% (r) | 10.3% (r) | 14.6% (f) | 13.3% (f) |
| Hold buffers | | 1,843 (b) | same as release 1.2 (c) | 1,840 (d) | n/a |
| Clock-tree pin slew, SS | 60 ps (limit 65 ps) | 58.5 ps (a) | 58.5 ps (c) | 54.3 ps (f) | 54.4 ps (f) |
| SRAM clock lead, SS | 50 ps | 50.6 ps (a) | 50.7 ps (a) | 55.7 ps (f) | 52.1 ps (f) |
| Static IR drop | 2% with 6 mW per SRAM, 6.4 mW for the grade | 1.79% (b) | 1.79% (c) | 1.90% (d) | 1.60% (g) |
| Spare cells | 1% to 2% of the function cells | 990 and 30 ties, 1.6% (b) | 898 free (c) | 1,042 and 32 ties, 1.7% (e) | 726 and 22 ties, 1.6% (g) |
| ECO cells added, moved, removed | 0 | n/a | 0, 0, 0 (c) | n/a | n/a |
| Keep-out, 40 x 40 um north-east | no cells, no M1 to M7 | clear (a) | clear (a) | clear (f) | clear (f) |
| Views against flat timing | 3.0 ps of optimism | +1.334 ps (a) | +1.337 ps (a) | +2.228 ps (f) | +0.679 ps (f) |
| Global route, normal rounds | no extra rounds, 233 tracks for the grade | 233 on 220 edges, 4 extra rounds (b) | incremental, not judged (c) | 123 on 118 edges (f) | 26 on 26 edges, 2 extra rounds (g) |
| Route overflow, router markers | none | 0, 0 (a) | n/a, 0 (a) | 0, 0 (d) | 0, 0 (f) |
| Coverage of lines and branches, mutants caught | 90%, 26 of 30 and 14 of 20 | 99.8%, 99.7%, 27 and 17 (a) | 99.8%, 99.7%, 27 and 17 (a) | passed (f) | 99.8%, 99.7%, 27 and 17 (m) |
| Surviving mutants decided | each proved or killed | 5 of 6 (k) | not run | same as release 1.2 (k) | 5 of 6 (q) |
| Stream port cell from its pin | 34 um | 66.50 um, missed (p) | 66.50 um, missed (p) | 83.23 um, missed (p) | 18.18 um (p) |
| Equivalence, routed netlist and RTL | proved | proved (a) | proved against the patched RTL (a) | passed in sign-off (f) | proved (f) |

The runs behind the letters are listed below.

- (a) rel-1.2, the release run of commit e99d45b, with rel-1.2/1 for ECO 1 (runs/release_1_2.rst).
- (b) b3, release 1.2's layout (RTL cd27935) that rel-1.2 rebuilt byte for byte, with its sign-off runs so-b3 and so-base4, which wrote the smp rows of runs/signoff.csv (runs/spare_cells.rst, section 3).
- (c) eco1, ECO 1 on b3 (RTL cd27935 with ECO 1's patches), with its sign-off run so-eco4, which wrote the smp_eco1 rows (runs/eco1.rst, section 3).
- (d) gp-7, the grade's layout of commit 6ecbd5f, with its sign-off run so-g8, which wrote the smp_1g6 rows (runs/grade_1g6.rst, section 8).
- (e) g7 with so-g7, the grade's layout of release 1.3 (commit 5bb1640), before the flop step of gp-7 (runs/grade_1g6.rst, section 4).
- (f) rel-1.4, the release run of commit 6ecbd5f (runs/release_1_4.rst).
- (g) l2-8, the derivative's layout of commit 6ecbd5f, with its sign-off run so-l2-2, which wrote the smp_lanes2 rows, and its own checks l2-checks (runs/smp_lanes2.rst, sections 4 to 6).
- (h) make check-lane-latency on the four-lane RTL, one of make checks since commit 2eb6f40. No record under runs/ holds its run.
- (k) meq-1, make mutants-equiv on release 1.2's RTL cd27935, which the grade shares (runs/mutant_survivors.rst, section 7).
- (m) l2-mut, the sign-off's coverage and mutant checks on the derivative, recorded in commit 09b571d (runs/mutant_survivors.rst, section 9).
- (p) pb-1, make port-buffers' script on the four final DEFs, which rel-1.5 rebuilt byte for byte (runs/port_buffers.rst).
- (q) ml2-1, make mutants-equiv-lanes2 on the derivative's RTL (runs/mutant_survivors.rst, section 9.1).
- (r) rel-1.5, the release run of commit 13272fe (runs/release_1_5.rst).

## State

This is the state of release 1.5, commit 13272fe. Run rel-1.5 (`make
signoff THREADS=8` in a clean checkout with an empty home folder) exited
0 after 203 minutes. It rebuilt the layouts of release 1.2, ECO 1, the
grade and the derivative byte for byte as release 1.4's, matched the
four-lane netlist with its checksum, and gave SIGNOFF PASS for smp,
smp_eco1, smp_1g6 and smp_lanes2 with every own check passing
(runs/release_1_5.rst). Its sign-off runs wrote their figures to
runs/signoff.csv with --record, equal to the rows before. Later commits
change records, documents and the pending list, and add make
mutants-equiv-lanes2 (7325fe9). CI passed on b36904d in 1,043 s (run
ci-17c) beside the release run, and on eca88bd in 927 s with nothing else
on the machine (run ci-17e).

Every target of the table is met except those listed as open below.
Release 1.5 closed the items below.

- One set of stage scripts serves every level: flow/floorplan.tcl with a short plan for each outline, flow/place.tcl and flow/global_route.tcl with the derivative's and the grade's differences as settings, and one list of own checks (flow/own_checks.mk). Each merge left every level's final DEF and netlist as they were (run mg-1).
- A stream port's first cell must stand within 34 um of its pin (the specification, section 10.8), and make port-buffers checks it on all four layouts. The derivative passes, and the others are open as below.
- The derivative's survivors 12, 27, 95, 103 and 105 are decided by make mutants-equiv-lanes2 (run ml2-1).
- A make at another thread count than eight stops at the first stage stamp (make threads-guard-control), and the GDS carries no write dates, so that a layout streams byte for byte again.
- CI runs its layouts beside its function checks and took 927 s on an idle machine, against 1,607 s in release 1.4 (runs/ci_time.rst).

The items below are open. signoff/pending lists the first five, and each fails the make target named.

- Whole-macro power (power-targets). Release 1.2 takes 86.776 mW in the workload and ECO 1 86.817 mW against the release 1.1 target of 80.7 mW. The bank SRAMs' 41.3 mW is the least that the eleven radix-2 passes need, and the standard cells would have to fall 22% (runs/power_recovery.rst, section 4). make check-power-targets fails, while its standard-cell, idle and quarter targets are met.
- Route margin (route-margin). Release 1.2's global route leaves 233 tracks over the adjusted capacity on 220 gcell edges after its normal rounds (249 on 224 in release 1.1), and four extra rounds clear them. make check-route-margin fails. A placement change that took release 1.1 to one extra round cost 406 hold buffers (runs/route_margin.rst, section 7).
- The derivative's route margin (lanes2-route-margin). Its normal rounds leave 26 tracks on 26 edges in l2-8 (22 on 22 at best, in l2-6), and two extra rounds clear them. Eight floorplans and placements were tried, and the figure moves by 9 to 16 edges between placement draws (runs/smp_lanes2.rst, section 4). make lanes2-grt fails.
- Mutant 5 (mutants-equiv). Lane 0's product for the two W^512 digit strings was not proved equal within 1,500 s in z3 (lane-7), nor within 10,000 s in Yices or abc pdr (lane-8, lane-9), and 5 of the 6 survivors are decided (runs/mutant_survivors.rst, section 7). make mutants-equiv fails. Mutant 1 of the derivative, its two-lane form, is open too.
- Stream port cells (port-buffers). Release 1.2 and ECO 1 place the first cell of s_axis_tlast 66.50 um from its pin, and the grade misses on 16 ports, by up to 83.23 um, against 34 um. Their views stay within the 3.0 ps bound (runs/port_buffers.rst). make port-buffers fails.
- Five limits are met by a thin margin: release 1.2's worst clock-tree pin (58.5 ps against 60 ps), the lead of lane 1's twiddle RAM (50.6 ps against 50 ps), ECO 1's standard cells (34.141 mW against 34.2 mW), the derivative's least SRAM clock lead (52.1 ps at banks[12]) and the grade's 1.5 GHz power, met by 0.032 mW, less than the spread between placement draws. With the spares in place, release 1.2's setup at sign-off fell from +38.7 to +26.4 ps and its hold buffers rose from 1,612 to 1,843.
- ECO 1 used every four-input spare within 25 um of the loader's word registers, and three of its long nets have no buffer. The sign-off's bench takes at most 12 runs, so ECO 1's sign-off runs ten release runs and two runs of the ECO cases, and make eco-bench runs all 24.
- Useful skew on the power units and the sequencer adds hold buffers instead of removing those on their D inputs, and the 36 flops of the twiddle units' held rows run on the free clock.
- The abstract keeps a rectangular outline, because the kit's technology LEF has no overlap layer for a rectilinear one.
- CI builds the grade's layout and checks its flow results, its routed floorplan and its global route's margin, but runs no sign-off check on the grade beyond lock, design and bench.

## Building and testing

The test command is

    make test

which runs the reference model's checks at four and two lanes, the lane-count
guard (make check-lanes), every testbench run in Verilator once as the
sign-off runs it and once with the clock-gating and quiet-start checks bound
in (make bench-gating), and the quiet-start check's own control (make
bench-quiet-control).

Every make runs with THREADS=8, the Makefile's default and the count of every
release run. The router's results depend on its thread count, and each layout
stage's stamp holds it, so a make at another count stops at the first stamp
that it reaches. Each level builds in its own
folder (build/smp, build/smp_eco1, build/smp_1g6 and build/smp_lanes2), with
the make targets listed below.

| Level | Layout | Views | Own checks | Sign-off | Further targets |
|---|---|---|---|---|---|
| smp | `make flow` | `make views` | `make checks` | `make signoff` | `make check-synth-netlist`, `make check-power-targets`, `make check-route-margin`, `make port-buffers`, `make threads-guard-control`, `make mutants-equiv`, `make mutants-control` |
| smp_eco1 | `make eco1-flow` | in eco1-flow | `make eco1-checks` | `make eco1-signoff` | `make eco-test`, `make eco-bench` |
| smp_1g6 | `make grade-flow` | `make grade-views` | `make grade-checks` | `make grade-signoff` | `make grade-power-targets`, `make grade-analysis` |
| smp_lanes2 | `make lanes2-flow` | `make lanes2-views` | `make lanes2-checks` | `make lanes2-signoff` | `make bench-lanes2`, `make bench-gating-lanes2`, `make bench-gating-miscount`, `make lanes2-power-compare`, `make lanes2-grt`, `make mutants-equiv-lanes2` |

make flow builds release 1.2 from synthesis to GDS, after a workload run in
the simulator that gives synthesis its port activity, and make views writes
the hand-off views of every level. The stage scripts are the same for every
level, and a level's differences are settings in its own make file
(flow/smp_1g6.mk, flow/smp_lanes2.mk) and its floorplan plan. Each level's
own checks come from the one list of flow/own_checks.mk. make signoff
rebuilds everything, runs the sign-off command with --record and the own
checks on release 1.2, and ends with the sign-off targets of the other
three levels. make eco-test runs the testbench on a
patched copy of the RTL. CI runs .ci/run, which runs make test, the
sign-off's lock, design and bench checks of every level, make eco-test, the
layouts of release 1.2, the grade and the derivative with their flow
results, both early sign-offs and the four-lane netlist checksum, with the
layouts in a lane beside the rest.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off. A level is signed off only by its SIGNOFF PASS, and a run
of some groups alone, which ends in SIGNOFF PARTIAL, signs off nothing.
Synthesis, layout, simulation and equivalence take the tools that
tools/README.rst lists, and Verilator, OpenROAD, OpenSTA, KLayout, Yosys,
SymbiYosys with z3, patch and Python 3 with NumPy serve the rest.

## Documents and tools

The folder doc/ holds the agalega-smp specification, the agalega-smp
interface (ports, packets, status codes and ordering), the agalega-smp
integration notes and the agalega-smp design review. ECO 1's targets stand
in the agalega-smp engineering change orders (eco/README.rst).
runs/README.rst lists every run and the record of each run that decided
something, runs/history.rst the releases 1.0 to 1.4 and
runs/release_1_5.rst release 1.5. tools/README.rst names the tools of synthesis, layout, simulation and equivalence, their
versions and the step that each one runs.
