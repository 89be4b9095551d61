=====================================================
Release 1.4: the two-lane derivative and the grade
=====================================================

1 Run
=====

Release 1.4 is commit 6ecbd5f. It adds the two-lane derivative smp_lanes2
(runs/smp_lanes2.rst) and the 1.6 GHz grade's flop step, which meets the
grade's standard-cell targets (runs/grade_1g6.rst, section 8). Run rel-1.4
was ``make -k flow check-synth-netlist eco1-layout lanes2-signoff
grade-signoff THREADS=8`` in a fresh clone of that commit beside the
project, with an empty home folder and an empty build folder. It rebuilt
release 1.2 and ECO 1's layout, compared the four-lane netlist with its
checksum, then built, signed off and checked the derivative and the grade.
It exited 0 after 6,496 s (108 minutes).

Release 1.2 and ECO 1 were not signed off again in this run, because their
layouts came out byte for byte as released and their configurations did
not change. A whole make signoff, which adds their sign-off runs and own
checks, takes about three hours with the derivative and was not run.

Every final DEF and netlist came out byte for byte as in the working
builds: release 1.2's and ECO 1's as released, the derivative's as l2-8
(so-l2-2) and the grade's as gp-7 (so-g8), on which the sign-off ran with
--record.

============  ==================================  ==================================
Layout        6_final.def (md5)                   6_final.v (md5)
============  ==================================  ==================================
Release 1.2   5a620219b03a06a4c9410d90e9ffc590    6fb66a42e6d2123cf99439ebcd4b54c1
ECO 1         36cd5c1f2e57e160c1ec9e280faf9f42    b76956aee411af52ae83dba4e6d9e8ad
smp_lanes2    c86575983b35ab91ca1b230cc24153dd    f75a6ea66f195f78d170b2ada06546d4
1.6 GHz       5fd28b7526ed520d3291c60b08fca3ac    fe4c128d15bbf72aa355c9c02adf04c0
============  ==================================  ==================================

2 Sign-off
==========

The verdict lines were as follows.

::

    PASS check-synth-netlist: build/smp/1_synth.v matches flow/smp_synth.sha256

    smp_lanes2
    PASS  drc          3 of 3 items passed, 1017 s
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS smp_lanes2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    smp_1g6
    PASS  ir           2 of 2 items passed, 988 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  mutants      2 of 2 items passed, 1310 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp_1g6: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative's record check passed against its rows of so-l2-2, and the
grade's against those of so-g8, so the clean build's figures lie within 2%
of the working builds'.

3 Own checks
============

Every own check of the derivative passed, with the figures of
runs/smp_lanes2.rst, section 6: both floorplan stages with the keep-out
clear, SLVT 13.3%, 96.3% of flops gated, the scan flush of 16 chains,
reset_x on the RTL at two lanes and on the netlist, a lane latency of 9
cycles, clock-tree pins within 54.4 ps at SS, SRAM lead 52.1 ps at least,
idle 9.4% and quarter rate 32.7% of 26.061 mW, the abstract, the views
(+0.679 ps of optimism), the equivalence of the routed netlist and of the
product registers. Every own check of the grade passed too: both floorplan stages, SLVT 14.6%,
96.4% of flops gated, the scan flush of 16 chains, reset_x, clock-tree
pins within 54.3 ps at SS, SRAM lead 55.7 ps at least, idle 8.1% and
quarter rate 31.6% of 36.346 mW at 1.6 GHz and of 34.168 mW at 1.5 GHz,
the abstract, the views (+2.228 ps of optimism), the product registers and
check-route-grade (123 tracks on 118 edges, against 233). Both views
without the macro derate were found optimistic, as they must be. make
grade-power-targets is not part of make grade-signoff; on the working
build at eight threads it passed with the same figures.

4 Not run or open
=================

- Release 1.2's and ECO 1's sign-off and own checks, as above.
- make check-route-margin on the derivative, which fails (26 tracks on
  26 edges, two extra rounds) and stands in signoff/pending.
- CI passed on 81a6256, whose build inputs are those of 6ecbd5f (run
  ci-1, 1,959 s at eight threads beside rel-1.4).
