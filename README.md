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

<img src="runs/smp_2_1.png" alt="routed layout of release 2.1's base" width="320">

The picture shows the routed layout of release 2.1's base (run rel-2.1)
without its power grid, and runs/smp_1g6_2_1.png and runs/smp_lanes2_2_1.png
the grade's and the derivative's. runs/smp_route.png shows release 1.2's.

## Releases

Release 2.1 (commit a1448f1, run rel-2.1) is the last signed-off release.
It lays out the second base, the 1.6 GHz grade and the two-lane derivative
from the RTL of release 2.0 with the stream ports quiet from edge 3 of
reset (the interface, section 6), and CI judges slack in mode shift at
every level. Run rel-2.1, `make signoff THREADS=8` in a clean checkout
with an empty home folder, took 194 minutes: all three levels passed the
whole sign-off (SIGNOFF PASS, 29 checks each) and every own check. The
release stays buildable from its commit with `make signoff THREADS=8`
(runs/release_2_1.rst).

Release 2.1.1 (commit e83a326) corrects eight statements of the interface
and the specification. It changes documents alone, so its build inputs are
those of release 2.1 and run rel-2.1 stands for it; CI passed on it (run
ci-19a).

Release 2.0 (commit 15073ff), the second base with the overrange flag in
the RTL, had no release run. Release 1.5 (commit 13272fe, run rel-1.5) is
the last release of the first base: it builds release 1.2, ECO 1, the grade
and the derivative, all four with SIGNOFF PASS (runs/release_1_5.rst), and
stays buildable from its commit. The RTL of release 1.5 and of release 2.0
moves a beat on each stream port at edge 3 of reset, the edge at which the
units' resets first act, which release 2.1 mends. The metal-only stage
(flow/spare_eco.tcl, flow/metal_eco.mk) stays in the tree for the next
change, outside the build and CI; it runs, on ECO 1, at commit 13272fe.
runs/history.rst lists every release with its commit and run.

## Targets of release 2.1

The table gives each level's targets and the figures of run rel-2.1, the
release run of commit a1448f1 in a clean checkout. Setup is
timed at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and 20 ps and 8 ps
of uncertainty, and power is the workload's at TT. Slacks that rest on the
SRAM's typical-only model are estimates.

| Target | Limit | Base (smp) | 1.6 GHz grade (smp_1g6) | Two lanes (smp_lanes2) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks, frozen against release 1.5 included | PASS, 29 checks, frozen against the base included | PASS, 29 checks, frozen against release 1.5 included |
| Clock, lanes, SRAMs, die | outline of release 1.5 | 666.6 ps, 4, 20, 220.05 x 176.04 um | 625 ps, 4, 20, the base's outline | 666.6 ps, 2, 18, 203.85 x 163.08 um |
| Setup and hold slack at sign-off, func and shift | 0 ps | +30.2 and +8.4 ps | +16.7 and +2.8 ps | +34.0 and +7.4 ps |
| Setup and hold slack in mode shift, flow's final stage (CI) | 0 ps | +415.7 and +8.5 ps | +426.4 and +2.7 ps | +422.8 and +7.5 ps |
| Cells, synthesized and after layout | 90,000 synthesized at two lanes | 55,643 and 62,216 | 56,574 and 63,336 | 41,212 and 47,187 |
| Standard cells, workload | 34.2 mW, 36.5 mW at 1.6 GHz | 34.133 mW | 36.347 mW at 1.6 GHz, 34.169 mW at 1.5 GHz | 25.804 mW |
| Whole macro, workload | 80.7 mW | 86.821 mW, missed | n/a | n/a |
| Idle and quarter rate / workload | 15%, 40% | 8.2%, 31.8% | 8.6%, 32.0% | 9.0%, 32.4% |
| Clock-tree pin slew, SS | 60 ps (limit 65 ps) | 53.4 ps | 53.0 ps | 52.2 ps |
| SRAM clock lead, SS | 50 ps | 64.8 ps | 54.2 ps | 65.6 ps |
| Static IR drop | 2% with 6 mW per SRAM, 6.4 mW for the grade | 1.62% | 1.91% | 1.63% |
| Stream port cell from its pin | 34 um | 25.51 um | 25.68 um | 18.28 um |
| Global route, normal rounds | no track over, with no extra rounds | 434 on 413 edges, 4 extra rounds, missed | 179 on 171 edges, 5 extra rounds, missed | 79 on 79 edges, 2 extra rounds, missed |
| Coverage of lines and branches, mutants caught | 90%, 26 of 30 and 14 of 20 | 99.8%, 99.7%, 27 and 17 | 99.8%, 99.7%, 27 and 17 | 99.8%, 99.7%, 27 and 17 |
| Surviving mutants decided | each proved or killed | 6 of 6 (meq-3, cone-3) | same RTL as the base | 6 of 6 (ml2-4, cone-3) |
| Equivalence, routed netlist and RTL | proved | passed in sign-off and make checks | passed in sign-off and make grade-checks | passed in sign-off and make lanes2-checks |

Every figure but those of the shift row and the last-but-one row comes from rel-2.1: the sign-off's report for the verdict, slack, cells, IR drop and coverage, and the own checks (make checks, make grade-checks, make lanes2-checks) for power, clock slew, SRAM lead and port cells. The shift row gives the final stage's own figures of the same layouts, which CI judges; the sign-off's shift figures are within 1 ps of them (runs/release_2_1.rst, section 4). The global route's figures are those of the layouts' route logs, which rel-2.1 rebuilt byte for byte. The mutant proofs ran on release 2.1's RTL in the build folder (runs/release_2_1.rst, section 5).

## State

The items below are closed.

- Both stream ports are low from edge 3 of reset (rtl/smp_ingress.v, rtl/smp_egress.v): s_axis_tready and the egress's valid flags also clear on the reset synchronizer's output, one edge ahead of their unit's reset. All 24 runs of make bench failed on release 2.0's RTL against the locked testbench, and pass on release 2.1's; with the egress's half taken out, three runs failed on m_axis_tvalid (runs/release_2_1.rst, section 1).
- The final stage times every level in mode shift at SS, FF and TT (flow/shift_timing.tcl), and scripts/check_flow.py fails CI on a negative setup or hold figure there that signoff/pending does not list. Its control, tests/controls/check_flow_control.py, runs in CI (runs/release_2_1.rst, section 2).
- The flag is RTL of the design's own (rtl/smp_overrange.v), and make check-cases shows that the cases differ from release 1.5's only in the version, bit 44 and the appended records (runs/release_2_0_function.rst).
- The base and the derivative take every signal pin from pin lists written from release 1.5's floorplans, and their sign-off holds pins, pin order, outline and M8, V8 and M9 to release 1.5 (runs/pin_lists.rst). The base uses the M3-strap grid, and the grade and the derivative keep release 1.5's grid (runs/grid_2_0.rst).
- Every survivor of the mutant draw is decided on release 2.1's RTL: make mutants-equiv (meq-3), make mutants-equiv-lanes2 (ml2-4) and make mutants-cone (cone-3) passed (runs/release_2_1.rst, section 5).
- CI passed on e83a326 in 1,693 s beside the release run (ci-19a) and on eb62aad in 1,281 s on an idle machine (ci-19b, runs/ci_time.rst). The later commits change records, comments, the texts of signoff/pending and documents alone.

The items below are open. signoff/pending lists the first two, and each fails the make target named.

- Whole-macro power (power-targets): the base takes 86.821 mW in the workload against 80.7 mW, of which the SRAMs take 52.688 mW; its standard cells meet their 34.2 mW at 34.133 mW. make check-power-targets fails on the whole macro.
- Route margin at every level (route-margin, grade-route-margin, lanes2-route-margin): the normal rounds of the global route leave 434, 179 and 79 tracks over, and extra rounds clear them. make check-route-margin, make grade-route-margin and make lanes2-grt fail.
- Several targets are met by small margins that rest on one placement draw each: the base's standard cells by 0.067 mW, the grade's at 1.5 GHz by 0.031 mW, the grade's SRAM clock lead by 4.2 ps, and the grade's hold by 2.8 ps (from scan_in[12] to the first flop of its chain, at FF). Release 2.0's working layouts of the same function missed the two power targets and the grade's lead.
- CI's shift check reads the final stage's timing, with the router's own extraction, not the sign-off's; on rel-2.1's layouts the two agreed within 1 ps.
- The testbench does not check that s_axis_tready stays low after a framing beat, nor the time bounds of the interface, section 5; those statements rest on the RTL and on probe runs (runs/release_2_1.rst, section 6).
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
of every level, the layouts of every level with their flow results
(slack in modes func and shift, router markers, unrouted nets) and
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
runs/history.rst every release. tools/README.rst names the tools
of synthesis, layout, simulation and equivalence, their versions and the
step that each one runs.
