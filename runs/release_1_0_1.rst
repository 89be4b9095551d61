==========================================
Release 1.0.1 (rel-1.0.1)
==========================================

1 Run
=====

Release 1.0.1 is commit 283188b (RTL 431e921). It changes no RTL and no
layout stage of release 1.0. It changes the view stage (a generated comment
at the head of each view), the project's own checks and their records.
``make signoff THREADS=8`` ran in a fresh clone of that commit, with an
empty home folder and an empty build folder. It rebuilt every stage from
synthesis to the GDS and the views, then ran the whole sign-off and the
project's own checks. It exited 0 after 2,268 s (38 minutes).
``make views`` then exited 0 with nothing left to build, and ``make equiv
equiv-product equiv-product-control`` exited 0 after 31 s. The layout
came out equal to that of release 1.0: its final DEF and netlist have the
same checksums as those of rel-1.0, the views differ only in their new
comment, and the record check found every figure within its band of
runs/signoff.csv. The layout picture drawn from rel-1.0.1 is the same file
as runs/smp_route.png.

A first run of the same build inputs, rc-1 on commit 6abe06e, passed in the
same way in 2,410 s. Its clone stood outside the project's parent folder,
so the sign-off's lock check had no locked limits to compare and gave N/A.
rel-1.0.1 ran from a clone beside the project, where the lock check ran and
passed.

2 Sign-off
==========

The sign-off command's verdict lines were as follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 251 s
    PASS  slack        36 of 36 items passed, 257 s
    PASS  clocks       10 of 10 items passed, 562 s
    PASS  ir           2 of 2 items passed, 719 s
    PASS  drc          3 of 3 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 952 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures are listed below beside those of release 1.0. Slacks that
touch the SRAMs rest on their typical-only model and are estimates.

================================  ===============================  ===============================
Figure                            rel-1.0                          rel-1.0.1
================================  ===============================  ===============================
Setup, func, SS                   +42.9 ps                         +42.9 ps
Hold, func and shift, FF          +6.9 ps                          +6.9 ps
Register clock latency, SS        277.1 ps                         277.1 ps
Clock skew, port-register skew    23.8 ps, 14.1 ps                 23.8 ps, 14.1 ps
Clock-pin slew at TT              29.4 ps                          29.4 ps
IR drop                           1.79% (12.5 mV)                  1.79% (12.5 mV)
Coverage, lines and branches      99.8%, 99.7%                     99.8%, 99.7%
Mutants caught                    27 of 30, 17 of 20 in control    27 of 30, 17 of 20 in control
Power, workload at TT             205.7 mW                         205.7 mW
Cells, standard-cell area         61,077, 9,531 um2                61,077, 9,531 um2
Wire length                       523,786 um                       523,786 um
================================  ===============================  ===============================

3 Own checks
============

The project's checks passed on the routed netlist, the layout and the
views. Some of their lines are listed below. The second check_views run is
the one without the chip's derate on the macro (make
check-views-no-derate).

::

    PASS check_floorplan: 10 checks
    PASS power_check: idle 9.5%, quarter 32.7% of the workload's 36.018 mW; SRAMs 53.694 mW in the workload, largest 3.024 mW
    PASS clock_slew func  SS: 12012 pins, worst 62.0 ps at u_engine.banks[6].u_bank.u_sram.u_ram/clk (fakeram_256x64), limit 65 ps, 0 over
    PASS check_lef: 32 items
    worst optimism +1.771 ps (fast hold s_axis_tlast), bound 3.0 ps
    check_views: PASS
    worst optimism +22.534 ps (slow hold s_axis_tready), bound 3.0 ps
    check_views: FAIL
    equiv-product: rtl reference, exit 0
    equiv-product-control: the wrong multiply differs, as it must

The view check ran with the bound of 3.0 ps on optimism and found 1.8 ps at
most. The check without the chip's derate on the macro failed, as it must,
and its make target therefore passed. The power check now reports the SRAMs
measured from their Liberty. The p_product proof ran on the synthesized
netlist, and its control with a wrong multiply was found to differ.

4 Before and after
==================

The items of the release 1.0 review are listed below with their state in
each release.

==================================  ==================================  ==================================
Item                                Release 1.0                         Release 1.0.1
==================================  ==================================  ==================================
View optimism over flat timing      9.9 ps (s_axis_tlast), no bound     1.8 ps, check fails over 3.0 ps
Derate of the views                 left to the chip, arcs not named    check arcs in the view, delay arcs
                                                                        by the chip, stated in each view
SRAM power                          120 mW grid figure                  53.7 mW measured (workload)
Power against the sign-off          not reconciled                      each difference named and measured
Idle logic power                    0.000 mW, not explained             real zero, 301 nets toggle
Mutants 12 and 95                   survive, no port shows them         killed by the gating check
Mutants 29, 110 and 103             undecided at the top                equivalent at unit scope
Mutant 5                            undecided at the top                undecided at lane scope
p_product next state                random simulation in sign-off       proved (make equiv-product)
==================================  ==================================  ==================================

5 Not run or not checked
========================

- make mutants-equiv was not run in rel-1.0.1. Its runs (unit-1, bench-1,
  lane-7) took the same RTL from the working tree, and it fails on mutant
  5 (runs/mutant_survivors.rst, section 7).
- The gating check runs in the project's bench build only, because the
  sign-off's bench rules refuse a bind. The sign-off's mutant check
  therefore still counts mutants 12 and 95 among its survivors.
- The views were timed against flat timing with the hand-off driving cell
  (BUFx4_ASAP7_75t_R) only, not with a weaker driver on s_axis_tlast.
- The interpolation share of the view bound (0.75 ps on delay arcs, 0.45 ps
  on check arcs) is estimated from the tables, not measured.
