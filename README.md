# agalega-smp

agalega-smp is a coherent-sampling spectral metrics processor for a tester
card: one flat ASAP7 hard macro, clocked at 1.5 GHz, that takes a record of
1,024 to 4,096 16-bit samples on a 64-bit AXI4-Stream, computes its power
spectrum with four radix-2 butterfly lanes over sixteen bank SRAMs, and
reports SNR, THD, SINAD and SFDR on a second stream. It holds twenty 256x64
SRAMs and 66,000 standard cells after layout (54,900 after synthesis).

<img src="runs/smp_route.png" alt="routed macro" width="360">

The picture is the routed macro of run rel-2, drawn without its power grid.

## State

The macro is signed off. `make signoff` in a clean checkout of 50b65d8 (RTL
431e921), run rel-3, gave SIGNOFF PASS in a whole sign-off run, in modes func
and shift at SS, TT and FF, and every check of the project's own passed on the
routed netlist and layout. Its layout is that of run rel-2 (57c72ce), whose
recorded figures it matched. The RTL is frozen at 431e921, with the outline of
220.05 x 176.04 um (38,738 um2) and a core of 211.90 x 171.72 um, derived from
63% starting utilization of cells and SRAMs. The figures that rest on the
SRAM's typical-only timing model are estimates.

The items below remain open or weak.

- The north-row SRAM clocks arrive 21 to 31 ps ahead of the registers, short
  of the 50 ps planned, and their clock-pin slew is 71 ps at SS (measured on
  route-3). The sign-off's clock-slew check covers register clock pins only.
- The global route clears its last over-capacity edges with little to spare,
  so a change of netlist or placement can bring an edge back.
- Three of the thirty drawn mutants survive, and three of the twenty in
  control logic, within the bars. Each was compared with the RTL through
  every run with no difference at any output, and no test was found that
  tells them apart.
- The RTL builds four lanes only. Two lanes are modelled and enumerated, not
  built.
- About 7,500 hold buffers sit mostly on scan links, because the chains are
  stitched by location before the clock tree exists.

## Targets and results

The targets of the specification are listed with the measured figure. Every
figure below comes from runs rel-2 and rel-3, which built the same layout
(commits 57c72ce and 50b65d8).

| Target | Limit | Measured | State |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | closed |
| Setup, SS 0.63 V 100 C, 5% OCV, 20 ps | 666.6 ps | +35.7 ps (estimate) | closed |
| Hold, SS and FF, 8 ps | 0 ps | +5.8 ps at FF (estimate) | closed |
| Scan shift, 100 MHz | 10 ns | setup +429.8 ps, hold +5.8 ps | closed |
| Record time, N = 4,096, four lanes | 5,014 cycles | 4,992 cycles | closed |
| Static IR drop, 6 mW per SRAM | 2% per rail | 1.79% | closed |
| SLVT share | 25% | 11.3% | closed |
| Flops behind clock gates | 92% | 96.8% | closed |
| Idle power / sustained, TT | 15% | 7.5% (2.68 of 35.80 mW) | closed |
| Quarter-rate power / sustained, TT | 40% | 31.2% (11.16 of 35.80 mW) | closed |
| Utilization at the floorplan | 63% | 63.2% | closed |
| Outline | 1.25:1 | 220.05 x 176.04 um | closed, frozen |
| Keep-out, 40 x 40 um north-east | no cells, no M1 to M7 | clear | closed |
| Signal layers | M2 to M7 | M2 to M7 | closed |
| Global route | no overflow | 0 edges over | closed |
| Scan | 16 chains, within one flop | 16 chains of 622 to 623 | closed |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | closed |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | closed |
| Equivalence, routed netlist and RTL | proved | proved, scan held off | closed |

## Building and testing

The test command is

    make test

which runs the reference model's checks (bit-exact tests, the bank conflict
enumeration and its failure on a bad map, the generated files) and every
testbench run in Verilator. `make final` builds the macro from synthesis to
GDS under build/, `make views` writes the hand-off views, `make equiv` proves
the last netlist equal to the RTL, and `make signoff` rebuilds everything and
runs the sign-off command and the project's own checks. CI runs .ci/run.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools for synthesis, layout, simulation and
equivalence listed with their versions and steps in tools/README.rst.
Verilator, OpenROAD, KLayout and Python 3 with NumPy serve the rest.

## Documents

The folder doc/ holds the specification (with the floorplan and clocking),
the interface (ports, packets, status codes and ordering), the integration
notes and the design review with the tests that cover each finding. The
folder runs/ holds the table of runs and a record of each run that decided
something, and tools/ names the tools and their versions.
