# agalega-smp

agalega-smp is a coherent-sampling spectral metrics processor for a tester
card: one flat ASAP7 hard macro, clocked at 1.5 GHz, that takes a record of
1,024 to 4,096 16-bit samples on a 64-bit AXI4-Stream, computes its power
spectrum with four radix-2 butterfly lanes over sixteen bank SRAMs, and
reports SNR, THD, SINAD and SFDR on a second stream. It holds twenty 256x64
SRAMs and 61,000 standard cells after layout (55,700 after synthesis).

<img src="runs/smp_route.png" alt="routed macro" width="360">

The picture is the routed macro of release 1.1, drawn without its power
grid.

## State

Release 1.1 is commit 798d3f3 (RTL cd27935). It recovers power at the same
clock, outline, pins and function as release 1.0.1. `make signoff THREADS=8`
and then `make views` in a clean checkout of that commit, run rel-1.1, gave
SIGNOFF PASS with 29 checks, the lock of the limits, the outline goal and
the record of runs/signoff.csv among them, and every check of the project's
own passed (runs/release_1_1.rst). make check-power-targets fails on the
whole-macro target alone. The figures below come from that run. The figures
of runs/signoff.csv were recorded by a whole sign-off run on the build of
d73e352, whose build inputs are those of the release. Release 1.0.1 is
commit 283188b and release 1.0 commit 66e85d4; both still build from their
commits. The figures that rest on the SRAM's typical-only model are
estimates.

Closed in release 1.1:

- The standard cells take 34.110 mW in the workload at TT, 5.3% under
  release 1.0.1's 36.018 mW, and the macro 86.785 mW against 89.713 mW.
  Synthesis prices power with the workload's port activity, the clock tree
  is built to a skew bound of 40 ps with leaf clusters of 64 pins within
  60 um, and setup is repaired to 10 ps after the tree
  (runs/power_recovery.rst, from the breakdown of runs/power_breakdown.rst).
- Each twiddle RAM skips a read of the row that it already holds, which
  takes its reads from 8,194 to 6,947 a record and 1.0 mW off the SRAMs
  (runs/twiddle_row_hold.rst). A new bench case rewrites the twiddle table
  between records and fails a unit that keeps its hold across a write.
- The worst clock-tree pin at SS is 52.3 ps in both modes, with the SRAM
  clock wires drawn 0.12 um wide on M5 and 0.16 um on M7, and every SRAM
  clock leads the registers by 62.4 to 94.6 ps (runs/sram_clock_slew.rst).
  make check-sram-lead checks the lead.
- Scan chains take their clock nets in the order of a walk of the tree, and
  the hold buffers fell from 2,103 to 1,612 (164 on scan links against 783).
  Gated branches that capture the worst paths early get a later clock, and
  the worst setup path is no longer that of the power unit.
- The quiet-start assumption of the mutant 103 proof is checked in every
  bench run. It found a power in the first reset cycle of the random-start
  run, and the proof now leaves reset cycles out and was run again
  (runs/mutant_survivors.rst, section 8).
- The global route stage stops on any edge left over the adjusted
  capacity, which it used to pass without an error.

The items below remain open or weak. signoff/pending lists the first three.

- The whole macro takes 86.785 mW in the workload against the release 1.1
  target of 80.7 mW. The bank SRAMs' 41.3 mW is the least that the eleven
  radix-2 passes need, so the target would need the standard cells 22%
  lower or fewer passes (runs/power_recovery.rst, section 4). make
  check-power-targets fails on it.
- The global route still clears its last over-capacity edges in extra
  rounds: its normal rounds leave 249 tracks over on 224 edges, and five
  extra rounds clear them. make check-route-margin fails on it. A
  routability aim that took the extra rounds to one cost 406 hold buffers in
  the release flow and was not kept (runs/route_margin.rst).
- Mutant 5 is undecided (runs/mutant_survivors.rst, section 7), and make
  mutants-equiv fails on it. The sign-off's mutant check counts 12 and 95
  among its survivors, which make bench-gating kills (3 of 30 and 3 of 20,
  within the bars).
- Useful skew on the power units and the sequencer added 110 hold buffers
  instead of removing those on their D inputs.
- The 36 flops of the twiddle units' held rows run on the free clock.
- The abstract keeps a rectangular outline, because the kit's technology
  LEF has no overlap layer for a rectilinear one. The keep-out is shown by
  obstructions alone.
- The RTL builds four lanes only. Two lanes are modelled and enumerated, not
  built.

## Targets and results

The targets of the specification and of release 1.1 are listed with the
measured figure of run rel-1.1 and, where it changed, that of release
1.0.1 (run rel-1.0.1).

| Target | Limit | Release 1.0.1 | Release 1.1 | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | closed |
| Whole macro, workload, TT | 80.7 mW (10% under 1.0.1) | 89.713 mW | 86.785 mW | open |
| Standard cells, workload, TT | 34.2 mW (5% under 1.0.1) | 36.018 mW | 34.110 mW | closed |
| Idle power / workload, TT | 15% | 9.5% | 8.1% (2.771 mW) | closed |
| Quarter-rate power / workload, TT | 40% | 32.7% | 31.7% (10.807 mW) | closed |
| Flops behind clock gates | 92% | 96.8% | 96.4% | closed |
| Clock transition, every tree pin, SS, every mode | 60 ps (limit 65 ps) | 62.0 ps | 52.3 ps | closed |
| SRAM clock lead over the registers, SS | 50 ps | 54.7 to 87.0 ps | 62.4 to 94.6 ps | closed |
| Setup, SS 0.63 V 100 C, 5% OCV, 20 ps | 666.6 ps | +42.9 ps | +38.7 ps (estimate) | closed |
| Hold, SS and FF, 8 ps | 0 ps | +6.9 ps | +8.9 ps at FF (estimate) | closed |
| Scan shift, 100 MHz | 10 ns | setup +427.5 ps, hold +6.9 ps | setup +425.6 ps, hold +8.9 ps | closed |
| Record time, N = 4,096, four lanes | 5,014 cycles | 4,992 cycles | 4,992 cycles | closed |
| Static IR drop, SRAM power plus 6 mW per SRAM | 2% per rail | 1.79% | 1.79% | closed |
| SLVT share | 25% | 14.2% | 11.6% | closed |
| SRAM power, one SRAM, workload | 6 mW (grid) | 3.02 mW | 3.02 mW | closed |
| Hold buffers | none set | 2,103 | 1,612 | closed |
| Outline, die area | 38,738 um2 | 220.05 x 176.04 um | unchanged | closed, frozen |
| Keep-out, 40 x 40 um north-east | no cells, no M1 to M7 | clear | clear, open in the abstract | closed |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7 | closed |
| Global route | no overflow | 0 edges over | 0 edges over | closed |
| Global route without extra rounds | none left after the normal rounds | extra rounds needed | 5 extra rounds after 249 tracks on 224 edges | open |
| Scan | 16 chains, within one flop | 622 to 623 flops | 624 to 625 flops | closed |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | 99.8% and 99.7% | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | closed |
| Surviving mutants decided | each proved or killed | 5 of 6 | 5 of 6 (103 proved again, unit-8) | open |
| View optimism over flat timing | 3.0 ps | 1.8 ps | 1.2 ps | closed |
| Equivalence, routed netlist and RTL | proved | proved at the ports and SRAM pins | proved at the ports and SRAM pins, scan held off; p_product proved by make equiv-product | closed |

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
mutants one by one, and fails today on mutant 5. CI runs .ci/run.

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
