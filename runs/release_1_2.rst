==============================================
Release 1.2 and ECO 1 (rel-1.2)
==============================================

1 Run
=====

Release 1.2 is commit e99d45b (RTL cd27935, release 1.1's). It lays release
1.1 out again with thirty clusters of spare cells (runs/spare_cells.rst),
and ECO 1 adds the overrange flag to that layout as a metal-only change
built from the spares (runs/eco1.rst). ``make signoff THREADS=8`` ran in a
fresh clone of that commit beside the project, with an empty home folder
and an empty build folder. It rebuilt release 1.2 from the workload's
activity and synthesis to the GDS and the views, ran its whole sign-off and
the project's own checks, then applied ECO 1's patches, synthesized the
patched RTL, built the ECO on the routed database, and ran ECO 1's whole
sign-off and the same checks on it. It exited 0 after 3,976 s
(66 minutes). ``make views`` then exited 0 with nothing left to build,
``make equiv equiv-product equiv-product-control`` exited 0 after 38 s, and
scripts/power_targets on each power summary exited 1 on the whole-macro
target alone.

The final DEF and netlist of both are byte for byte those of the working
builds on which runs so-b3, so-base4 and so-eco4 ran (the last two with
--record, which wrote runs/signoff.csv).

Commit d936437, after the release, lets the ECO stage's gate assignment
call the same nearest-spare search as its buffers and keeps one of its two
checks for a tied input. Run eco1-r, the changed stage on release 1.2's
routed database at eight threads, wrote a DEF and netlist byte for byte
those of rel-1.2's ECO 1, and run ecoctl-3 showed the remaining check
still stopping on an open input.

2 Sign-off
==========

The sign-off command's verdict lines for release 1.2 were as follows.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  bench        15 of 15 items passed, 212 s
    PASS  slack        36 of 36 items passed, 287 s
    PASS  power        3 of 3 items passed, 457 s
    PASS  clocks       10 of 10 items passed, 637 s
    PASS  drc          3 of 3 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict lines for ECO 1 were as follows.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 206 s
    PASS  slack        36 of 36 items passed, 222 s
    PASS  frozen       9 of 9 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  power        3 of 3 items passed, 596 s
    PASS  drc          3 of 3 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 1121 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Own checks
============

Every own check passed on both layouts. The lines below are from the run's
log, release 1.2 first.

::

    PASS check_floorplan: 11 checks
    PASS check_cells: 3 checks
    PASS scan_flush: 16 chains, 624 to 625 flops, 1266 shift cycles
    PASS reset_x: control outputs known after reset (netlist, 62379 instances)
    PASS power_check: idle 7.7%, quarter 31.4% of the workload's 34.101 mW; SRAMs 52.675 mW in the workload, largest 3.021 mW
    PASS clock_slew func  SS: worst 58.5 ps against the target of 60.0 ps
    PASS check_sram_lead: 20 SRAMs lead the register mean of 279.5 ps by 50.6 to 129.4 ps
    worst optimism +1.334 ps (fast hold s_axis_tlast), bound 3.0 ps
    equiv-product: rtl reference, exit 0

    equiv: exit 0 after 13 s                      (ECO 1 against the patched RTL)
    PASS check_floorplan: 11 checks
    PASS scan_flush: 16 chains, 624 to 625 flops, 1266 shift cycles
    PASS power_check: idle 7.8%, quarter 31.4% of the workload's 34.141 mW; SRAMs 52.676 mW in the workload, largest 3.021 mW
    PASS check_sram_lead: 20 SRAMs lead the register mean of 279.6 ps by 50.7 to 129.4 ps
    worst optimism +1.337 ps (fast hold s_axis_tlast), bound 3.0 ps

The main figures are those of runs/spare_cells.rst, section 3, and
runs/eco1.rst, section 3. ECO 1's record check compared its figures with
the rows that so-eco4 wrote and passed; release 1.2's compared them with
so-base4's.

4 What failed or stayed open
============================

- make check-power-targets fails on the whole-macro target, for release
  1.2 (86.776 mW) and ECO 1 (86.817 mW) against 80.7 mW, and make
  check-route-margin on the four extra rounds of release 1.2's global
  route. Both are in signoff/pending, with mutant 5.
- make mutants-equiv was not run, and mutant 5 stays undecided.
- The independent review's simulation of ECO 1's gate patch ran in its own
  folder and is not part of the project.
