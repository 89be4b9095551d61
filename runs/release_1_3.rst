==============================================
Release 1.3 and the 1.6 GHz grade (rel-1.3)
==============================================

1 Run
=====

Release 1.3 is commit 5bb1640. It adds the 1.6 GHz grade, release 1.2's RTL
laid out again at 625 ps beside the release (runs/grade_1g6.rst), and
leaves release 1.2 and ECO 1 as they were. ``make signoff THREADS=8`` ran
in a fresh clone of that commit beside the project, with an empty home
folder and an empty build folder. It rebuilt release 1.2, its views and
those of ECO 1 and the grade, signed off release 1.2 and ran the project's
own checks on it, then did the same for ECO 1 and for the grade. It exited
0 after 7,256 s (121 minutes). ``make views`` then exited 0 with nothing
left to build, and ``make equiv equiv-product equiv-product-control``
exited 0 after 38 s. scripts/power_targets exited 1 on release 1.2's and
ECO 1's whole-macro target, and on the grade's two standard-cell targets.
make check-route-grade passed on the grade.

Every final DEF and netlist is byte for byte that of the working build:
release 1.2's and ECO 1's those of release 1.2, and the grade's that of g7,
on which so-g7 ran with --record.

============  ==================================  ==================================
Layout        6_final.def (md5)                   6_final.v (md5)
============  ==================================  ==================================
Release 1.2   5a620219b03a06a4c9410d90e9ffc590    6fb66a42e6d2123cf99439ebcd4b54c1
ECO 1         36cd5c1f2e57e160c1ec9e280faf9f42    b76956aee411af52ae83dba4e6d9e8ad
1.6 GHz       38eb30e75ebff45e16bf9d7c7e504897    5cf47e749f35673de688666f128653d5
============  ==================================  ==================================

2 Sign-off
==========

Release 1.2 and ECO 1 passed as in rel-1.2, with 29 and 30 checks:

::

    SIGNOFF PASS smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The verdict lines for the grade were as follows.

::

    PASS  frozen       4 of 4 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  clocks       10 of 10 items passed, 406 s
    PASS  power        3 of 3 items passed, 499 s
    PASS  ir           2 of 2 items passed, 627 s
    PASS  drc          3 of 3 items passed, 788 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp_1g6: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Own checks
============

Every own check passed on the three layouts. The grade's lines are below.

::

    PASS check_floorplan: 11 checks
    PASS check_cells: 3 checks
    PASS scan_flush: 16 chains, 624 to 625 flops, 1266 shift cycles
    PASS reset_x: control outputs known after reset (netlist, 63812 instances)
    PASS check_sram_lead: 20 SRAMs lead the register mean of 290.5 ps by 55.6 to 148.6 ps
    PASS power_check: idle 8.1%, quarter 31.7% of the workload's 36.830 mW
    PASS power_check: idle 8.1%, quarter 31.7% of the workload's 34.625 mW
    PASS check_lef: 32 items
    check_views: PASS
    equiv-product-control: the wrong multiply differs, as it must
    PASS check-route-grade: the normal rounds left 123 tracks on 118 gcell edges

The power targets, run apart:

::

    FAIL power_targets: standard cells in the workload at 1.6 GHz 36.830 mW, target 36.5 mW
    FAIL power_targets: standard cells in the workload at 1.5 GHz 34.625 mW, target 34.2 mW
    FAIL power_targets: whole macro in the workload 86.776 mW, target 80.7 mW (10% under 89.713), -3.3%

4 Rebuild after the release (rb-1)
==================================

Run rb-1 repeated ``make signoff THREADS=8`` in a fresh clone of bf3bf30,
the last commit after the release that touches a script (runs/history.rst,
section 6, names them), beside the project with an empty build folder. It ran
beside CI and two proofs of mutant 5 on the same machine, and exited 0
after 9,439 s. Release 1.2 passed with 29 checks, ECO 1 and the grade with
30, and every own check passed on the three layouts; the lines are those
of sections 2 and 3. scripts/power_targets failed on the grade's two
standard-cell targets, as in rel-1.3. The six final DEFs and netlists have
the checksums of the table in section 1.

::

    SIGNOFF PASS smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS smp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS smp_1g6: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS check-route-grade: the normal rounds left 123 tracks on 118 gcell edges, 2 edges short of tracks. (233 allowed), then 4 extra rounds
    FAIL power_targets: standard cells in the workload at 1.6 GHz 36.830 mW, target 36.5 mW
    FAIL power_targets: standard cells in the workload at 1.5 GHz 34.625 mW, target 34.2 mW

5 What failed or stayed unchecked
=================================

- The grade's standard-cell targets and the whole-macro target are missed,
  and stay on the pending list.
- make mutants-equiv was not part of this run. Run meq-1 made it on the
  same RTL, and mutant 5 stays undecided.
- The release run does not run CI; .ci/run ran apart on later commits.
- Rb-1 ran neither make views on its own nor the equivalence targets
  apart; make signoff builds the views and runs equiv-product on each
  layout.
