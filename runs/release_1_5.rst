=====================================================
Release 1.5: one set of stage scripts, all four levels
=====================================================

1 Run
=====

Release 1.5 is commit 13272fe. It changes no function, outline, pin or
target. It merges the stage scripts that the derivative and the grade had
copied, takes every level's own checks from one list, adds the stream port
cell check, and signs off all four layouts again. Run rel-1.5 was ``make
signoff THREADS=8`` in a fresh clone of that commit beside the project,
with an empty home folder and an empty build folder.

It exited 0 after 12,180 s (203 minutes). Every layout came out byte
for byte as release 1.4's, and the four-lane netlist matched its checksum
(flow/smp_synth.sha256, sha256 9c2bfdea...). The GDS files of release 1.2,
the grade and the derivative equal release 1.4's in every record but the
header dates, which release 1.5 no longer writes (section 2), and all four
equal the working builds' byte for byte. No GDS of ECO 1 was kept from
release 1.4. The md5 sums are listed below, the GDS's from
scripts/gds_digest.py.

============  ==========  ==========  ====================
Layout        Final DEF   Netlist     GDS without dates
============  ==========  ==========  ====================
Release 1.2   5a620219    6fb66a42    8b095e02
ECO 1         36cd5c1f    b76956ae    7ade41e9
1.6 GHz       5fd28b75    fe4c128d    8996b24a
smp_lanes2    c8657598    f75a6ea6    f740b245
============  ==========  ==========  ====================

Each sign-off ran with --record, so its record check wrote the run's
figures to runs/signoff.csv instead of comparing them, and counts as not
applicable. The rows came out equal to the rows before, so no value in
runs/signoff.csv changed. The verdict lines were as follows.

::

    smp
    PASS  drc          3 of 3 items passed, 1164 s
    PASS  mutants      2 of 2 items passed, 1258 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    smp_eco1
    PASS  mutants      2 of 2 items passed, 1356 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS smp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    smp_1g6
    PASS  mutants      2 of 2 items passed, 1294 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS smp_1g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    smp_lanes2
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS smp_lanes2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's four goals include the frozen outline, die_area_um2 at
33,243.858 um2 against at most 33,244 (its report.json).

Every own check passed on every level, with the figures of the README's
targets table: release 1.2's clock-tree pins within 58.5 ps at SS, SRAM
lead 50.6 ps at least, idle 7.7% and quarter rate 31.4% of 34.101 mW and
views within +1.334 ps; the grade's views within +2.228 ps; the
derivative's lane latency of 9 cycles and views within +0.679 ps.
The run's make log holds no line that begins with FAIL. After the run,
make check-synth-netlist passed in the same clone, and make port-buffers
failed as the pending row port-buffers says.

::

    PASS check-synth-netlist: build/smp/1_synth.v matches flow/smp_synth.sha256
    FAIL check_port_buffers smp: 1 of 146 stream ports of build/smp/6_final.def over 34 um or unread
    FAIL check_port_buffers smp_eco1: 1 of 146 stream ports of build/smp_eco1/6_final.def over 34 um or unread
    FAIL check_port_buffers smp_1g6: 16 of 146 stream ports of build/smp_1g6/6_final.def over 34 um or unread
    PASS check_port_buffers smp_lanes2: 146 stream ports of build/smp_lanes2/6_final.def, every first cell within 34 um

A first start of the run, on b36904d, was stopped in its first sign-off.
Own checks on the working folders had shown that the merged views check
of the grade timed its block at 666.6 ps, because the grade's period did
not reach it, and commit 13272fe passed it on.

2 Merged stage scripts
======================

The table lists the scripts that a level had of its own in release 1.4 and
what serves it in release 1.5. A level's differences are settings in its
own .mk file, or its plan file of outline, SRAM places and pin regions.

==================================  ===========================================================
Release 1.4                         Release 1.5
==================================  ===========================================================
flow/floorplan_lanes2.tcl, a copy   flow/floorplan.tcl for every level, with the plan named by
of flow/floorplan.tcl with its      FLOORPLAN_PLAN: flow/floorplan_smp.tcl (release 1.2, ECO 1
own outline and SRAM places         and the grade) or flow/floorplan_lanes2.tcl (frozen outline,
                                    SRAM places, pin regions and record rows alone)
flow/place_lanes2.tcl, a copy of    flow/place.tcl, with PLACE_ROUTE_LOOK=0.6 (first
flow/place.tcl                      routability look) and PLACE_PORT_BUFFERS=1 (stream port
                                    buffers at the pins) in flow/smp_lanes2.mk
flow/global_route_grade.tcl, which  flow/global_route.tcl, which sources flow/global_route_flops.tcl
sourced flow/global_route.tcl and   before its reports and writes when GRT_FLOPS=1
reported and wrote again            (flow/smp_1g6.mk)
flow/smp_lanes2_checks.mk and the   flow/own_checks.mk: one list of own checks and one command
grade's and release's lists         each, run with a level's files and figures
==================================  ===========================================================

Each merge was first shown to be a no-op in the working folders at eight
threads (run mg-1). The stamps of the changed stages were renewed, so
those stages ran again, and every output came out as in release 1.4. Note
that the first try moved the derivative's port buffer step after repair
instead of before it, and its placement differed; the step was put back
in its place and the derivative built again. The md5 sums of mg-1 are
given below, each equal to release 1.4's.

===============  ========  ========  ========  ========  ========
Level            Floorplan Placement Global    Final     Final
                 DEF       DEF       route DEF DEF       netlist
===============  ========  ========  ========  ========  ========
Release 1.2      13ca3ffb  4eca961b  d8698dc0  5a620219  6fb66a42
ECO 1            n/a       n/a       n/a       36cd5c1f  b76956ae
1.6 GHz grade    24e25a51  3db13301  0cac6877  5fd28b75  fe4c128d
Two-lane         4f3b45ac  3931b353  54164fe5  c8657598  f75a6ea6
===============  ========  ========  ========  ========  ========

The GDS merge now writes no dates into the library and cell headers
(flow/gds.py), so a DEF always streams the same file. Release 1.4's GDS
files carried the dates of their writing. scripts/gds_digest.py takes
those dates as zero, and its digests of the release 1.4 GDS files of
release 1.2, the grade and the derivative equal those of mg-1.

3 Own checks
============

flow/own_checks.mk lists every own check once. make checks, make
grade-checks and make lanes2-checks run the list with their level's
settings. A level leaves a check out only with its reason beside the
setting, and a left-out name that the list lacks stops make.

==================  =========================================================================
Level               Left out, and why
==================  =========================================================================
Release 1.2         route-margin and port-buffers, both missed and in signoff/pending
1.6 GHz grade       reset-rtl and lane-latency (the RTL is release 1.2's, checked in make
                    checks), port-buffers (missed, in signoff/pending)
Two-lane            route-margin (missed, in signoff/pending)
==================  =========================================================================

The release and the grade gained the equivalence of the routed netlist
with the RTL and the floorplan check at placement, and the derivative the
port cell check. make eco1-checks keeps its own list, because ECO 1 is a
metal-only change of release 1.2's routed layout, checked with its patched
RTL, its cases and a netlist renamed for the equivalence check.

4 Stream port cells
===================

The specification, section 10.8, derives 34 um between a stream pin and
the cell on its net from the views' bound of 3.0 ps. make port-buffers
runs scripts/check_port_buffers.py on the four final DEFs. The derivative
passes with 18.18 um at worst. Release 1.2 and ECO 1 miss on s_axis_tlast
(66.50 um), and the grade on 16 ports (83.23 um at worst), all by
placement alone and with views inside the 3.0 ps bound. The row
port-buffers in signoff/pending lists them, and release 1.2 was not laid
out again for it. The runs are in runs/port_buffers.rst (pb-1, pb-2).

5 Thread count
==============

Every stage stamp holds the thread count, so a make at another count used
to rewrite the stamps that it reached. The stamp rule now stops a make at
any THREADS but 8 before any stage runs. make threads-guard-control runs
make checks THREADS=4 on the built release and passes only when that make
fails on the guard's line with every stamp unchanged (run tg-1, and again
in CI).

::

    PASS threads-guard-control: make checks THREADS=4 exited 2, stamps unchanged
    FAIL: THREADS=4; stage stamps such as build/smp/synth.sha are written at THREADS=8 alone

The grade's checks reach its stamps through make grade-views and stop in
the same way. make lanes2-checks names no stage, and leaves the stamps
alone at any count.

6 Two-lane mutants
==================

make mutants-equiv-lanes2 decides the derivative's survivors 12 and 95
(killed by the gating check), 27, 103 and 105 (equivalent), and fails
unless the control of 105 fails (runs/mutant_survivors.rst, section 9.1,
run ml2-1). Mutant 1 of the derivative stays open with mutant 5.

7 CI
====

.ci/run runs the layouts one at a time in background lanes beside the
function checks, and keeps every step. It took 975 s in run ci-17b and
1,043 s on commit b36904d in run ci-17c, against 1,607 s in release 1.4
(runs/ci_time.rst).

8 Not run or open
=================

- make port-buffers fails on release 1.2, ECO 1 and the grade, which
  signoff/pending lists, and stays out of their own checks. make
  check-power-targets, check-route-margin and lanes2-grt fail on their
  pending rows, and none is part of make signoff.
- make mutants-equiv still leaves mutant 5 open, and the derivative's
  mutant 1 is open with it.
- The port cell limit comes from an Elmore bound that overstates the
  measured pin-wire error about five times, and it reads a straight
  distance, so a detoured route passes on its distance alone.
- make eco1-checks keeps a list of its own, whose steps stop at the first
  failure.
- Releases 1.1 to 1.3 were not rebuilt from their own commits.
