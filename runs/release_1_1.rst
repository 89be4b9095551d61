==============================================
Release 1.1 (rel-1.1, rc-1.1)
==============================================

1 Run
=====

Release 1.1 is commit 798d3f3 (RTL cd27935). It recovers power at the same
clock, outline, pins and function as release 1.0.1: the twiddle unit skips
reads of the row that it holds, synthesis prices power with the workload's
port activity, the clock tree is built to a looser skew bound with larger
leaf clusters, the SRAM clock wires are drawn wide, scan chains follow the
clock tree and early gated branches get a later clock
(runs/power_recovery.rst). ``make signoff THREADS=8`` ran in a fresh clone of
that commit beside the project, with an empty home folder and an empty build
folder. It rebuilt every stage from the workload's activity and synthesis
to the GDS and the views, then ran the whole sign-off and the project's own
checks. It exited 0 after 2,662 s (44 minutes). ``make views`` then exited
0 with nothing left to build, ``make equiv equiv-product
equiv-product-control`` exited 0 after 47 s, and scripts/power_targets on
the run's power summary exited 1 on the whole-macro target alone.

The final DEF and netlist are byte for byte those of the working build of
commit d73e352, on which a whole sign-off run with --record wrote
runs/signoff.csv (SIGNOFF PASS, 28 checks, the record check not applicable
while it records), and those of rc-1.1, the same clean rebuild of commit
2a19ea4, which gave SIGNOFF PASS with 29 checks; rc-1.1's own checks and
equivalence then failed because the disk filled while they ran (a SAIF
that could not be read, a reference that could not be written). Commit
798d3f3 adds what an independent review of
the clock tree stage asked for (doc/design_review.rst, RR-16 and RR-17): the
useful skew step keeps the clock of branches on port paths and takes the
worst launch path, and it still delays the same four branches. The layout
picture runs/smp_route.png is drawn from that build.

2 Sign-off
==========

The sign-off command's verdict lines were as follows.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  bench        15 of 15 items passed, 194 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  power        3 of 3 items passed, 430 s
    PASS  rtl          7 of 7 items passed, 543 s
    PASS  ir           2 of 2 items passed, 585 s
    PASS  clocks       10 of 10 items passed, 618 s
    PASS  gatesim      24 of 24 items passed, 649 s
    PASS  drc          3 of 3 items passed, 896 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures are listed below beside those of release 1.0.1. Slacks
that touch the SRAMs rest on their typical-only model and are estimates.

================================  ===============================  ===============================
Figure                            rel-1.0.1                        rel-1.1
================================  ===============================  ===============================
Setup, func, SS                   +42.9 ps                         +38.7 ps
Hold, func and shift, FF          +6.9 ps                          +8.9 ps
Setup, shift, SS                  +427.5 ps                        +425.6 ps
Port-register skew, func, SS      14.1 ps                          12.4 ps
Clock-pin slew at TT              29.4 ps                          34.9 ps
IR drop                           1.79% (12.5 mV)                  1.79% (12.5 mV)
Coverage, lines and branches      99.8%, 99.7%                     99.8%, 99.7%
Mutants caught                    27 of 30, 17 of 20 in control    27 of 30, 17 of 20 in control
Bench runs                        11                               12
Power, workload at TT             205.7 mW                         202.8 mW
Cells after synthesis             54,867                           55,662
Standard-cell area                9,531 um2                        9,559 um2
Wire length                       523,786 um                       534,747 um
================================  ===============================  ===============================

3 Own checks
============

The project's checks passed on the routed netlist, the layout and the
views. Some of their lines are listed below. The second check_views run is
the one without the chip's derate on the macro (make
check-views-no-derate), which must fail.

::

    PASS check_floorplan: 10 checks
    PASS check_cells: 2 checks
    PASS scan_flush: 16 chains, 624 to 625 flops, 1266 shift cycles
    PASS reset_x: control outputs known after reset (netlist, 61207 instances)
    PASS power_check: idle 8.1%, quarter 31.7% of the workload's 34.110 mW; SRAMs 52.675 mW in the workload, largest 3.021 mW
    PASS clock_slew func  SS: worst 52.3 ps against the target of 60.0 ps
    PASS clock_slew shift SS: worst 52.3 ps against the target of 60.0 ps
    PASS check_sram_lead: 20 SRAMs lead the register mean of 276.2 ps by 62.4 to 94.6 ps (least u_engine.lanes[3].u_twiddle.u_sram.u_ram), at least 50 ps
    PASS check_lef: 32 items
    worst optimism +1.247 ps (fast hold s_axis_tlast), bound 3.0 ps
    check_views: PASS
    worst optimism +24.755 ps (slow setup s_axis_tready), bound 3.0 ps
    check_views: FAIL
    equiv-product: rtl reference, exit 0
    equiv-product-control: the wrong multiply differs, as it must

make check-power-targets fails, as signoff/pending lists: the standard
cells meet their target and the whole macro misses it.

::

    FAIL power_targets: whole macro in the workload 86.785 mW, target 80.7 mW (10% under 89.713), -3.3%
    PASS power_targets: standard cells in the workload 34.110 mW, target 34.2 mW (5% under 36.018), -5.3%
    PASS power_targets: idle / workload 8.1%, target 15%
    PASS power_targets: quarter / workload 31.7%, target 40%

4 Before and after
==================

The table gives the power of the workload at TT from make check-power, in
mW, and the counts that the release changed.

========================  =================  =================
Figure                    rel-1.0.1          rel-1.1
========================  =================  =================
Clock tree                6.580              5.684
Registers                 12.548             12.405
Logic                     16.708             15.874
Leakage                   0.181              0.146
Standard cells            36.018             34.110
Idle / workload           9.5%               8.1%
Quarter / workload        32.7%              31.7%
SRAMs                     53.694             52.675
Whole macro               89.713             86.785
Largest SRAM              3.024              3.021
Twiddle reads a record    8,194              6,947
Clock buffers             852                718
Hold buffers              2,103              1,612
Worst clock pin, SS       62.0 ps            52.3 ps
SRAM clock lead, SS       54.7 to 87.0 ps    62.4 to 94.6 ps
SLVT share                14.2%              11.6%
Scan chain lengths        622 to 623         624 to 625
========================  =================  =================

5 Not run or open
=================

make mutants-equiv was not run in rel-1.1. Its unit proofs of mutants 29,
110 and 103 and its control ran on the release RTL in runs tw-5, tw-6 and
unit-8 with the same verdicts as before, and mutant 5 stays undecided. The
whole-macro power target and the global route without extra rounds stay
open (signoff/pending). The quarter and idle power and the useful skew step
were measured on this layout only, from one placement draw.
