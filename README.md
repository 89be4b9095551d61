# agalega-smp

agalega-smp is a coherent-sampling spectral metrics processor for a tester
card. It takes a record of 1,024 to 4,096 16-bit samples on a 64-bit
AXI4-Stream, computes its power spectrum with four radix-2 butterfly lanes
over sixteen bank SRAMs, and reports SNR, THD, SINAD, SFDR and an overrange
flag on a second stream. The base (smp) is one flat ASAP7 hard macro clocked
at 1.5 GHz, on a die of 220.05 x 176.04 um with a 40 x 40 um keep-out at the
north-east corner, and holds twenty 256x64 SRAMs (the banks and a twiddle
RAM for each lane) and about 1,000 spare cells for changes in the metal
layers alone. The 1.6 GHz grade (smp_1g6) lays the same RTL out again at
625 ps on the same outline and pins, and the two-lane derivative
(smp_lanes2) holds 18 SRAMs on a die of 203.85 x 163.08 um for cards that
take fewer records a second (the specification, sections 11 and 12).

<img src="runs/smp_2_0.png" alt="routed layout of release 2.0's base" width="320">

The picture shows the routed layout of release 2.0's base (run b20-5)
without its power grid, and runs/smp_1g6_2_0.png and runs/smp_lanes2_2_0.png
the grade's and the derivative's (g20-3, l20-5). runs/smp_route.png shows
release 1.2's.

## Releases

Release 1.5 (commit 13272fe, run rel-1.5) is the last signed-off release. It
builds release 1.2, ECO 1, the grade and the derivative of the first base,
all four with SIGNOFF PASS (runs/release_1_5.rst), and stays buildable from
its commit with `make signoff THREADS=8`. runs/history.rst lists every
release with its commit and run.

Main holds release 2.0, the second base, which has had no release run yet.
Its RTL takes in ECO 1's function (bit 44, OVERRANGE, and version 0x02), so
ECO 1 and its targets left main, and its layouts keep the outline, pins,
pin order, SRAM places and M8 and M9 straps of release 1.5 (the
specification, section 13).

## Targets of release 2.0

The table gives each level's targets and the figures of the working
layouts of commit bb719e2. Commits 1f30285 and f9a6282 changed the route
stage's handling of leftover markers and tidied the grid, placement and
route scripts, and all three final DEFs and netlists came out byte for byte
as before; the other later commits change records and documents. A letter after a figure names its run, as listed below the
table. Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and
20 ps and 8 ps of uncertainty, and power is the workload's at TT. Slacks that
rest on the SRAM's typical-only model are estimates.

| Target | Limit | Base (smp) | 1.6 GHz grade (smp_1g6) | Two lanes (smp_lanes2) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks, frozen against release 1.5 included (a) | PASS, 30 checks, frozen against the base included (c) | record check failed on the wire length alone, every other check passed (b) |
| Clock, lanes, SRAMs, die | outline of release 1.5 | 666.6 ps, 4, 20, 220.05 x 176.04 um (a) | 625 ps, 4, 20, the base's outline (c) | 666.6 ps, 2, 18, 203.85 x 163.08 um (b) |
| Setup and hold slack at sign-off | 0 ps | +18.9 and +6.9 ps (a) | +21.0 and +8.3 ps (c) | +26.6 and +6.9 ps (b) |
| Cells, synthesized and after layout | 90,000 synthesized at two lanes | 55,621 (f) and 62,068 (d) | 63,124 after layout (e) | 41,599 (f) and 46,972 (g) |
| Standard cells, workload | 34.2 mW, 36.5 mW at 1.6 GHz | 34.437 mW, missed (d) | 36.458 mW at 1.6 GHz, 34.272 mW at 1.5 GHz, missed (e) | 25.763 mW (g) |
| Whole macro, workload | 80.7 mW | 87.179 mW, missed (d) | n/a | n/a |
| Idle and quarter rate / workload | 15%, 40% | 8.7%, 32.1% (d) | 8.9%, 32.3% at 1.5 GHz on g20-2 (e) | 9.1%, 32.4% (g) |
| Clock-tree pin slew, SS | 60 ps (limit 65 ps) | 55.8 ps (i) | 53.7 ps (i) | 52.0 ps (i) |
| SRAM clock lead, SS | 50 ps | 55.5 ps (i) | 43.0 ps at lane 0's twiddle SRAM, missed (i) | 68.1 ps (i) |
| Static IR drop | 2% with 6 mW per SRAM, 6.4 mW for the grade | 1.62% (a) | 1.91% (c) | 1.63% (b) |
| Stream port cell from its pin | 34 um | 25.51 um (d) | 25.56 um (e) | 6.58 um (g) |
| Global route, normal rounds | no track over, with no extra rounds | 155 on 153 edges, 4 extra rounds, missed (d) | 140 on 139 edges, 3 extra rounds, missed (e) | 49 on 47 edges, 5 extra rounds, missed (g) |
| Coverage of lines and branches, mutants caught | 90%, 26 of 30 and 14 of 20 | 99.8%, 99.7%, 27 and 17 (f) | same RTL as the base | 99.8%, 99.7%, 27 and 17 (f) |
| Surviving mutants decided | each proved or killed | 6 of 6 (h) | same RTL as the base | 6 of 6 (h) |
| Equivalence, routed netlist and RTL | proved | passed in sign-off (a) | passed in sign-off (c) | passed in sign-off (b) |

The runs behind the letters are listed below.

- (a) so-b20, the sign-off of the base's layout b20-5 on the build folder without --record (runs/release_2_0_layout.rst, section 2).
- (b) so-l20, the same for the derivative's layout l20-5 (runs/release_2_0_layout.rst, section 4).
- (c) so-g20, the same for the grade's layout g20-3 (runs/release_2_0_layout.rst, section 4).
- (d) b20-5, the base's layout of the M3 grid with its port cells held, and scripts/power_check on it.
- (e) g20-3, the grade's layout on release 1.5's grid, with scripts/power_check at 1.6 and 1.5 GHz; the idle and quarter ratios are g20-2's.
- (f) fn-synth, fn-synth2, so_fn4 and so_fn2, the synthesis and the sign-off's function checks of release 2.0's RTL (runs/release_2_0_function.rst).
- (g) l20-5, the derivative's layout on release 1.5's grid, with scripts/power_check on it.
- (i) make checks, make grade-checks and make lanes2-checks, every own check of each level, on b20-5, g20-3 and l20-5 (runs/release_2_0_layout.rst, section 5).
- (h) meq-2, ml2-3 and cone-2: make mutants-equiv, make mutants-equiv-lanes2 and make mutants-cone on release 2.0's RTL (runs/mutant_survivors.rst, section 10).

## State

The work of release 2.0 that has landed is closed as follows.

- The flag is RTL of the design's own (rtl/smp_overrange.v), with its compares on the loader's load-gated word registers, its registers on gated clocks but one enable flop, and one registered bit to the egress. The model, every case at four and two lanes, and ECO 1's cases as overrange_* runs of make test carry it, and the overrange outputs equal ECO 1's patched model's byte for byte (runs/release_2_0_function.rst). make check-cases shows that the cases differ from release 1.5's only in the version, bit 44 and the appended records.
- ECO 1 retired: signoff/smp_eco1.toml, eco/ and their targets and CI steps left main, and the metal-only stage stays as make metal-eco, which no run exercises on the second base.
- The base and the derivative take every signal pin from pin lists written from release 1.5's floorplans, and their sign-off holds pins, pin order, outline and M8, V8 and M9 to release 1.5 (runs/pin_lists.rst).
- The grid below M8 was drawn again with M3 straps, which cut the M4 tracks that the grid takes in the strap columns from 33% to 3% (runs/grid_2_0.rst). The base uses it, and the grade and the derivative keep release 1.5's grid (runs/release_2_0_layout.rst).
- Every level places its stream port cells at their pins, and make port-buffers passes on all three layouts.
- Mutant 5 and the derivative's mutant 1 are proved equivalent by make mutants-cone, so every survivor is decided.
- CI runs the early sign-off and the routed-netlist equivalence at every level, and passed on 3fb6d32 in 687 s (run ci-18g, runs/ci_time.rst); later commits change records alone.

The items below are open. signoff/pending lists the first six, and each fails the make target named.

- Whole-macro power (power-targets). The base takes 87.179 mW in the workload against 80.7 mW, and its standard cells 34.437 mW against 34.2 mW, most of the rise over release 1.2's 34.101 mW in the clock tree (762 buffers against 653). make check-power-targets fails.
- The grade's power (grade-power-targets): 34.272 mW at 1.5 GHz against 34.2 mW, with 36.458 mW at 1.6 GHz meeting 36.5 mW. make grade-power-targets fails.
- Route margin at every level (route-margin, grade-route-margin, lanes2-route-margin): the normal rounds leave 155, 140 and 49 tracks over, and extra rounds clear them. The M3 grid is the third approach that did not clear it. make check-route-margin, make grade-route-margin and make lanes2-grt fail.
- The grade's SRAM clock lead (grade-sram-lead): lane 0's twiddle SRAM leads its registers by 43.0 ps, and lanes 1 and 2 by 49.8 and 49.9 ps, against 50 ps, because the clock stage found no tap near them that arrives early enough. make grade-checks fails on it, and its other own checks pass.
- Release 2.0 has had no release run, and runs/signoff.csv still holds release 1.5's figures, which the derivative's record check compared against.
- Each layout rests on one placement draw, and the figures moved by tens of tracks and tenths of a milliwatt between draws.
- The integration notes give release 1.2's figures where they name no other run.

## Building and testing

The test command is

    make test

which runs the reference model's checks at four and two lanes, the lane-count
guard (make check-lanes), every testbench run in Verilator once as the
sign-off runs it and once with the clock-gating and quiet-start checks bound
in (make bench-gating), 24 runs in all with the overrange cases, the
quiet-start check's own control (make bench-quiet-control) and the flag's
control with bit 44 tied low (make bench-flag-low).

Every make runs with THREADS=8, the Makefile's default and the count of every
release run. The router's results depend on its thread count, and each layout
stage's stamp holds it, so a make at another count stops at the first stamp
that it reaches. Each level builds in its own folder (build/smp,
build/smp_1g6 and build/smp_lanes2), with the make targets listed below.

| Level | Layout | Views | Own checks | Sign-off | Further targets |
|---|---|---|---|---|---|
| smp | `make flow` | `make views` | `make checks` | `make signoff` | `make check-synth-netlist`, `make synth-checksum`, `make check-cases`, `make check-power-targets`, `make check-route-margin`, `make port-buffers`, `make pin-list-control`, `make pin-lists-check`, `make threads-guard-control`, `make mutants-equiv`, `make mutants-cone`, `make mutants-control` |
| smp_1g6 | `make grade-flow` | `make grade-views` | `make grade-checks` | `make grade-signoff` | `make grade-power-targets`, `make grade-route-margin`, `make grade-equiv`, `make grade-analysis` |
| smp_lanes2 | `make lanes2-flow` | `make lanes2-views` | `make lanes2-checks` | `make lanes2-signoff` | `make bench-lanes2`, `make bench-gating-lanes2`, `make bench-gating-miscount`, `make lanes2-power-compare`, `make lanes2-grt`, `make lanes2-equiv`, `make mutants-equiv-lanes2` |

make flow builds the base from synthesis to GDS, after a workload run in the
simulator that gives synthesis its port activity, and make views writes the
hand-off views of every level. The stage scripts are the same for every
level, and a level's differences are settings in its own make file
(flow/smp_1g6.mk, flow/smp_lanes2.mk), its floorplan plan and its pin list.
Each level's own checks come from the one list of flow/own_checks.mk. make
signoff rebuilds everything, builds release 1.5's floorplans from commit
13272fe for the frozen checks (make release-1.5-floorplans), compares the
cases with release 1.5's, runs the sign-off command with --record and the
own checks on the base, and ends with the sign-off targets of the grade and
the derivative; it needs the project's history back to 13272fe. CI runs
.ci/run, which runs make test, the sign-off's lock, design and bench checks
of every level, the layouts of every level with their flow results and
floorplan checks, their early sign-offs and routed-netlist equivalence, and
the four-lane netlist checksum, with the layouts in a lane beside the rest.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off. A level is signed off only by its SIGNOFF PASS, and a run
of some groups alone, which ends in SIGNOFF PARTIAL, signs off nothing.
Synthesis, layout, simulation and equivalence take the tools that
tools/README.rst lists, and Verilator, OpenROAD, OpenSTA, KLayout, Yosys,
SymbiYosys with z3, patch and Python 3 with NumPy serve the rest.

## Documents and tools

The folder doc/ holds the agalega-smp specification, the agalega-smp
interface (ports, packets, status codes and ordering), the agalega-smp
integration notes and the agalega-smp design review. runs/README.rst lists
every run and the record of each run that decided something, and
runs/history.rst the releases 1.0 to 1.5. tools/README.rst names the tools
of synthesis, layout, simulation and equivalence, their versions and the
step that each one runs.
