==========================================
Release 1.0 (rel-1.0)
==========================================

1 Run
=====

Release 1.0 is commit 66e85d4 (RTL 431e921). ``make signoff THREADS=8`` ran
in a fresh clone of that commit, with an empty home folder, an empty build
folder and only PATH, FLOW_HOME, PDK_ROOT and TERM set. It rebuilt synthesis,
floorplan, placement, the clock tree with the scan reorder and the SRAM
clock drivers, global and detailed route, the ECO stage, fill, the GDS and
the views, then ran the whole sign-off and the project's own checks. It
exited 0 after 2,575 s (43 minutes). The sign-off command finished 25
minutes in, and the project's checks took the last 18. ``make views`` then exited 0 with nothing left
to build. The layout came out equal to that of route-6: the same cells,
slacks and figures, and the record check found every figure within its band
of runs/signoff.csv.

2 Sign-off
==========

The sign-off command's verdict lines were as follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 355 s
    PASS  slack        36 of 36 items passed, 361 s
    PASS  clocks       10 of 10 items passed, 771 s
    PASS  ir           2 of 2 items passed, 849 s
    PASS  drc          3 of 3 items passed, 969 s
    PASS  mutants      2 of 2 items passed, 1081 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goal on die area (at most 38,738 um2, the frozen outline) passed with
38,737.6 um2. The main figures are listed below. Slacks that touch the SRAMs
rest on their typical-only model and are estimates.

================================  ============================
Figure                            rel-1.0
================================  ============================
Setup, func, SS                   +42.9 ps
Hold, func and shift, FF          +6.9 ps
Setup, shift, SS                  +427.5 ps
Register clock latency, SS        277.1 ps
Clock skew, port-register skew    23.8 ps, 14.1 ps
Clock-pin slew at TT              29.4 ps
IR drop                           1.79% (12.5 mV)
Coverage, lines and branches      99.8%, 99.7%
Mutants caught                    27 of 30, 17 of 20 in control
Cells, standard-cell area         61,077, 9,531 um2
Wire length                       523,786 um
================================  ============================

3 Own checks
============

The project's checks passed on the routed netlist, the layout and the
views.

::

    PASS check_floorplan: 10 checks
    PASS  SLVT share   8685 of 61077 standard cells are SLVT (14.2%, limit 25%)
    PASS  gated flops  9631 of 9954 flops are clocked from a clock gate through buffers only (96.8%, target 92%)
    PASS scan_flush: 16 chains, 622 to 623 flops, 1262 shift cycles
    PASS reset_x: control outputs known after reset (netlist, 61097 instances)
    PASS power_check: idle 9.5%, quarter 32.7% of the workload's 36.018 mW
    PASS clock_slew func  SS: 12012 pins, worst 62.0 ps at u_engine.banks[6].u_bank.u_sram.u_ram/clk (fakeram_256x64), limit 65 ps, 0 over
    PASS clock_slew func  FF: 12012 pins, worst 51.5 ps at u_engine.banks[6].u_bank.u_sram.u_ram/clk (fakeram_256x64), limit 65 ps, 0 over
    PASS check_lef: 32 items
    check_views: PASS

The clock slew check passed at SS, TT and FF in both modes (55.0 ps worst at
TT). The power check read the routed netlist with its extracted parasitics at
TT. The kit has one set of extraction rules, so the slow SPEF serves the
typical corner. The power by group is given in the integration notes.

4 Not met or not checked
========================

- Six mutants of the draw survive, within the bars. None is decided by the
  equivalence checker (runs/mutant_survivors.rst), and make mutants-equiv,
  which is not part of make signoff, fails on them.
- The equivalence of the routed netlist with the RTL is proved by the
  sign-off's equiv check and by make equiv, which ran on the same layout
  (route-6) before the release and in CI, not in this run.
- The north SRAM clock pins, at 62.0 ps at SS, lie 3 ps inside the 65 ps
  transition limit.
- The global route reached zero overflow only in its fifth extra pass.
- The drc check ran the deck on 83 of the die's 414 windows, and 58,638
  markers in 14 rules that stock blocks break too were not judged, as the
  sign-off command reports for this kit.
