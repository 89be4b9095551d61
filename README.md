# agalega-smp

agalega-smp is a coherent-sampling spectral metrics processor for a tester
card: one flat ASAP7 hard macro, clocked at 1.5 GHz, that takes a record of
1,024 to 4,096 16-bit samples on a 64-bit AXI4-Stream, computes its power
spectrum with four radix-2 butterfly lanes over sixteen bank SRAMs, and
reports SNR, THD, SINAD and SFDR on a second stream. It holds twenty 256x64
SRAMs and 61,000 standard cells after layout (54,900 after synthesis).

<img src="runs/smp_route.png" alt="routed macro" width="360">

The picture is the routed macro of release 1.0, drawn without its power grid.

## State

Release 1.0 is commit 66e85d4 (RTL 431e921). `make signoff THREADS=8` and
then `make views` in a clean checkout of that commit, run rel-1.0, gave
SIGNOFF PASS with 29 checks, the lock of the limits, the outline goal and the
record of runs/signoff.csv among them, in modes func and shift at SS, TT and
FF. Every check of the project's own passed on the routed netlist, the layout
and the views (runs/release_1_0.rst). The RTL is frozen at 431e921, with the
outline of 220.05 x 176.04 um (38,738 um2). The figures that rest on the
SRAM's typical-only timing model are estimates.

Closed since the first sign-off: the scan chains are reordered by clock net
after the tree, which took the hold buffers from 6,900 to 2,103; every SRAM
clock leads the registers by at least 50 ps at SS; a 65 ps clock transition
limit stands in the constraints and is measured at every tree pin; the
abstract leaves the north-east keep-out open; hand-off constraints and the
Liberty views are read back and checked; the power of the three workloads is
split by kind.

The items below remain open or weak.

- Six mutants of the sign-off's draw survive (3 of 30 overall, 3 of 20 in
  control logic, within the bars). The equivalence checker decided none of
  them: five proofs are undecided, and mutant 12 differs only at an SRAM
  clock pin while the SRAM is not selected, which no port shows
  (runs/mutant_survivors.rst).
- The abstract keeps a rectangular outline, because the kit's technology
  LEF has no overlap layer for a rectilinear one. The keep-out is shown by
  obstructions alone.
- The Liberty views carry no derate. The chip must derate the macro's arcs,
  and one input, s_axis_tlast, differs from flat timing by up to 10 ps at SS
  for a reason not found.
- Setup margin (+42.9 ps) is set by the skew of gated clock branches in the
  power unit and the sequencer, and hold margin (+6.9 ps) by scan links
  between clock nets (runs/margins.rst).
- The global route clears its last over-capacity edges only in its extra
  passes, so a change of netlist or placement can bring an edge back.
- The RTL builds four lanes only. Two lanes are modelled and enumerated, not
  built.

## Targets and results

The targets of the specification are listed with the measured figure. Every
figure below comes from run rel-1.0, release 1.0.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | closed |
| Setup, SS 0.63 V 100 C, 5% OCV, 20 ps | 666.6 ps | +42.9 ps (estimate) | closed |
| Hold, SS and FF, 8 ps | 0 ps | +6.9 ps at FF (estimate) | closed |
| Scan shift, 100 MHz | 10 ns | setup +427.5 ps, hold +6.9 ps | closed |
| Clock transition, every tree pin, all corners and modes | 65 ps | 62.0 ps at SS | closed |
| SRAM clock lead over the registers, SS | 50 ps | 54.7 to 87.0 ps | closed |
| Record time, N = 4,096, four lanes | 5,014 cycles | 4,992 cycles | closed |
| Static IR drop, 6 mW per SRAM | 2% per rail | 1.79% | closed |
| SLVT share | 25% | 14.2% | closed |
| Flops behind clock gates | 92% | 96.8% | closed |
| Idle power / sustained, TT | 15% | 9.5% (3.43 of 36.02 mW) | closed |
| Quarter-rate power / sustained, TT | 40% | 32.7% (11.78 of 36.02 mW) | closed |
| Outline, die area | 38,738 um2 | 220.05 x 176.04 um, 38,738 um2 | closed, frozen |
| Keep-out, 40 x 40 um north-east | no cells, no M1 to M7 | clear, open in the abstract | closed |
| Signal layers | M2 to M7 | M2 to M7 | closed |
| Global route | no overflow | 0 edges over | closed |
| Scan | 16 chains, within one flop | 16 chains of 622 to 623 | closed |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | closed |
| Surviving mutants decided | each proved or killed | 0 of 6 decided | open |
| Equivalence, routed netlist and RTL | proved | proved, scan held off | closed |

## Building and testing

The test command is

    make test

which runs the reference model's checks (bit-exact tests, the bank conflict
enumeration and its failure on a bad map, the generated files) and every
testbench run in Verilator. `make final` builds the macro from synthesis to
GDS under build/, `make views` writes the hand-off views, `make equiv` proves
the last netlist equal to the RTL, `make checks` runs the project's own
checks on the routed layout, and `make signoff` rebuilds everything and runs
the sign-off command and those checks. `make mutants-equiv` runs the proofs
of the surviving mutants, which fail today. CI runs .ci/run.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools for synthesis, layout, simulation and
equivalence listed with their versions and steps in tools/README.rst.
Verilator, OpenROAD, OpenSTA, KLayout and Python 3 with NumPy serve the rest.

## Documents

The folder doc/ holds the specification (with the floorplan and clocking),
the interface (ports, packets, status codes and ordering), the integration
notes (placement, supply, clock and reset, port budgets, scan, views and
power) and the design review with the tests that cover each finding. The
folder runs/ holds the table of runs and a record of each run that decided
something, and tools/ names the tools and their versions.
