# agalega-smp

agalega-smp is a coherent-sampling spectral metrics processor for a tester
card: one flat ASAP7 hard macro, clocked at 1.5 GHz, that takes a record of
1,024 to 4,096 16-bit samples on a 64-bit AXI4-Stream, computes its power
spectrum with four radix-2 butterfly lanes over sixteen bank SRAMs, and
reports SNR, THD, SINAD and SFDR on a second stream. It holds twenty 256x64
SRAMs and 61,000 standard cells after layout (54,900 after synthesis).

<img src="runs/smp_route.png" alt="routed macro" width="360">

The picture is the routed macro of release 1.0.1, drawn without its power
grid. Its layout is that of release 1.0.

## State

Release 1.0.1 is commit 283188b (RTL 431e921, layout unchanged from release
1.0). `make signoff THREADS=8` and then `make views` in a clean checkout of
that commit, run rel-1.0.1, gave SIGNOFF PASS with 29 checks, the lock of the
limits, the outline goal and the record of runs/signoff.csv among them, in
modes func and shift at SS, TT and FF. Every check of the project's own
passed on the routed netlist, the layout and the views, the new view check
without the chip's derate and the proof of the product registers included
(runs/release_1_0_1.rst). Later commits add records and the tried proofs of
mutant 5 and change no build input. Release 1.0 is commit 66e85d4 and still
builds from it. The RTL is frozen at 431e921, with the outline of
220.05 x 176.04 um (38,738 um2). The figures that rest on the SRAM's
typical-only model are estimates.

Closed in release 1.0.1:

- The Liberty views are never more optimistic than flat timing of the
  macro by more than 3.0 ps (worst 1.8 ps). The s_axis_tlast difference of
  release 1.0 came from the old check's wrapper, not from the views. The
  check arcs carry the block's derates, and the chip derates the
  clock-to-output arcs, as the head of each view and the integration notes
  say. make check-views fails beyond the bound, and it fails on a view
  timed without the chip's derate (runs/handoff_views.rst).
- The SRAM power of each workload is measured from the SRAM's Liberty and
  the bench's activity (53.7 mW in the workload, at most 3.0 mW for one
  SRAM against the grid's 6 mW), and every difference from the sign-off's
  power figures is named and measured (runs/power_reconcile.rst).
- The clock-gating rule stands in the specification and is checked in every
  bench run by make bench-gating, which kills mutants 12 and 95. Mutants
  29, 110 and 103 are proved equivalent at the scope of their unit.
- The 18 p_product registers that the sign-off's register check leaves to
  random simulation are proved by make equiv-product.

The items below remain open or weak.

- Mutant 5 is undecided. Its twiddle unit is proved to give words of the
  same value as the original's, but the proof that lane 0's product is the
  same for both stayed undecided (runs/mutant_survivors.rst, section 7).
  make mutants-equiv fails on it.
- The proof of mutant 103 assumes that no power reaches the metrics unit
  within 16 cycles of a record's start, which is read from the RTL and not
  proved.
- The gating check binds into the design's cells, which the sign-off's
  bench rules do not allow. It runs in the project's own bench build, so
  the sign-off's mutant check still counts 12 and 95 among its survivors
  (3 of 30 and 3 of 20, within the bars).
- The abstract keeps a rectangular outline, because the kit's technology
  LEF has no overlap layer for a rectilinear one. The keep-out is shown by
  obstructions alone.
- Setup margin (+42.9 ps) is set by the skew of gated clock branches in the
  power unit and the sequencer, and hold margin (+6.9 ps) by scan links
  between clock nets (runs/margins.rst).
- The global route clears its last over-capacity edges only in its extra
  passes, so a change of netlist or placement can bring an edge back.
- The RTL builds four lanes only. Two lanes are modelled and enumerated, not
  built.

## Targets and results

The targets of the specification are listed with the measured figure. Every
figure below comes from run rel-1.0.1, release 1.0.1, unless the row names
another run.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | closed |
| Setup, SS 0.63 V 100 C, 5% OCV, 20 ps | 666.6 ps | +42.9 ps (estimate) | closed |
| Hold, SS and FF, 8 ps | 0 ps | +6.9 ps at FF (estimate) | closed |
| Scan shift, 100 MHz | 10 ns | setup +427.5 ps, hold +6.9 ps | closed |
| Clock transition, every tree pin, all corners and modes | 65 ps | 62.0 ps at SS | closed |
| SRAM clock lead over the registers, SS | 50 ps | 54.7 to 87.0 ps (rel-1.0) | closed |
| Record time, N = 4,096, four lanes | 5,014 cycles | 4,992 cycles | closed |
| Static IR drop, SRAM power plus 6 mW per SRAM | 2% per rail | 1.79% | closed |
| SLVT share | 25% | 14.2% | closed |
| Flops behind clock gates | 92% | 96.8% | closed |
| Idle power / sustained, TT | 15% | 9.5% (3.43 of 36.02 mW) | closed |
| Quarter-rate power / sustained, TT | 40% | 32.7% (11.78 of 36.02 mW) | closed |
| SRAM power, one SRAM, workload | 6 mW (grid) | 3.02 mW | closed |
| Outline, die area | 38,738 um2 | 220.05 x 176.04 um, 38,738 um2 | closed, frozen |
| Keep-out, 40 x 40 um north-east | no cells, no M1 to M7 | clear, open in the abstract | closed |
| Signal layers | M2 to M7 | M2 to M7 | closed |
| Global route | no overflow | 0 edges over | closed |
| Scan | 16 chains, within one flop | 16 chains of 622 to 623 | closed |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | closed |
| Surviving mutants decided | each proved or killed | 5 of 6 (runs unit-1, bench-1, lane-7) | open |
| View optimism over flat timing | 3.0 ps | 1.8 ps | closed |
| Equivalence, routed netlist and RTL | proved | proved at the ports and SRAM pins, scan held off; p_product proved by make equiv-product | closed |

## Building and testing

The test command is

    make test

which runs the reference model's checks (bit-exact tests, the bank conflict
enumeration and its failure on a bad map, the generated files) and every
testbench run in Verilator, once as the sign-off runs it and once with the
clock-gating check (make bench-gating). `make final` builds the macro from
synthesis to GDS under build/, `make views` writes the hand-off views, `make
equiv` proves the last netlist equal to the RTL and `make equiv-product` the
decibel product registers, `make checks` runs the project's own checks on
the routed layout and the views, and `make signoff` rebuilds everything and
runs the sign-off command and those checks. `make mutants-equiv` decides the
surviving mutants one by one, and fails today on mutant 5. CI runs .ci/run.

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
