# agalega-smp

agalega-smp is a coherent-sampling spectral metrics processor for a tester
card: one flat ASAP7 hard macro, clocked at 1.5 GHz, that takes a record of
1,024 to 4,096 16-bit samples on a 64-bit AXI4-Stream, computes its power
spectrum with four radix-2 butterfly lanes over sixteen bank SRAMs, and
reports SNR, THD, SINAD and SFDR on a second stream. It holds twenty 256x64
SRAMs and about 56,000 standard cells.

![placed layout](runs/smp_place.png)

The layout above is the placed design of run place-4 (RTL c982b55).

## Targets and results

The targets of the specification are listed with the latest measured figure,
the run that made it, and whether the item is closed. Figures that rest on the
SRAM's typical-only timing model are estimates.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV | 666.6 ps | WNS +37.6 ps at placement, ideal clocks (estimate) | place-4 (c982b55) | open: not routed |
| Hold, SS and FF | 8 ps uncertainty | +22.5 ps at SS, ideal clocks; FF not run | place-4 (c982b55) | open |
| Record time, N = 4,096, four lanes | 5,014 cycles | 4,992 cycles | bench workload (2ce6c17) | closed |
| SLVT share | 25% | 14.6% | place-4 (c982b55) | open: final netlist not measured |
| Flops behind clock gates | 92% | 96.7% | synthesis (c982b55) | open: final netlist not measured |
| Utilization at the floorplan | 63% | 63.2% | place-4 (c982b55) | closed |
| Outline | 1.25:1 | 220.05 x 176.04 um | place-4 (c982b55) | open: frozen at RTL freeze |
| Keep-out, 40 x 40 um north-east | no cells, no M1 to M7 | clear at placement | place-4 (c982b55) | open: not routed |
| Scan | 16 chains, within one flop | 16 chains of 605 to 606 | place-4 (c982b55) | closed |
| Static IR drop | 2% per rail | not run | | open |
| Idle power / sustained | 15% | not run | | open |
| Quarter-rate power / sustained | 40% | not run | | open |
| Sign-off | SIGNOFF PASS | not run on a layout | | open |

## Building and testing

The test command is

    make test

which runs the reference model's checks (bit-exact tests, the bank conflict
enumeration and its failure on a bad map) and every testbench run in
Verilator. `make place` builds the design through placement under build/,
and `make signoff` runs the sign-off command. CI runs .ci/run.

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the four tools listed with their versions and steps in
tools/README.rst (synthesis, layout, simulation and equivalence). Verilator,
OpenROAD, KLayout and Python 3 with NumPy serve the rest.

## Documents

- doc/spec.rst: the specification, with the floorplan and clocking
- doc/interface.rst: ports, packets, status codes and ordering
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: the review findings and the tests that cover them
- runs/README.rst: the table of runs and their records
