=====================================================
CI time: lanes beside the layouts (ci-2, ci-17b)
=====================================================

1 Run
=====

.ci/run is the continuous integration. It runs on a clean clone of main
with an empty home folder, installs its packages and must pass. It lays out
release 1.2, the 1.6 GHz grade and the two-lane derivative through detailed
routing, and runs the tests, the ECO 1 test, the gating checks, the
sign-off's lock, design and bench groups of every level, the early
sign-offs and the release's own checks. The machine has 15 cores and 47 GB.

Run ci-2 (commit 0e9573b, nothing else on the machine) ran every step one
after another and took 1,607 s, and ci-1 took 1,959 s beside another run.
Run ci-17b (commit 921d57e with the .ci/run of this record) took 975 s
with other layouts on the machine, and produced the same verdict lines,
mutant survivors and figures as ci-2. Its final DEF of each level, the
release's netlist and its abstract came out byte for byte as in ci-2.

2 Where the time went
=====================

The table lists the steps of ci-2 with their time and the threads that
each can use. Sign-off without -j takes every core of the machine, and
runs up to that many tools at once.

================================================  ========  ==============================
Step                                              Time (s)  Threads
================================================  ========  ==============================
Packages and tool checks                          3         1
Tests (make test)                                 81        8 to build benches, then 1
Sign-off: lock, design, bench, coverage, mutants  180       15
ECO 1 test (make eco-test)                        108       8 to build benches, then 1
ECO 1: lock, design, bench                        22        15
Grade: design file; lock, design, bench           23        15
Derivative: lock, design, bench; gating checks    73        15, then 8 to build benches
Release flow through detailed routing             185       8
Four-lane netlist checksum                        2         1
Flow results                                      1         1
Floorplan and scan targets                        37        1
Clock slew, SRAM clock lead, abstract             180       4 (six timing runs in turn),
                                                            then 8 for the abstract
Equivalence of the routed netlist                 21        8
Decibel product registers                         30        2
Grade flow through detailed routing, checks       275       8
Derivative flow through detailed routing, checks  180       8
Release early sign-off                            107       15 (6 timing runs at once)
Derivative early sign-off                         99        15 (6 timing runs at once)
Total                                             1,607
================================================  ========  ==============================

The three layouts took 640 s. The other steps ran one at a time as well,
and most of their work runs on one to four threads.

3 Change
========

The layouts now run one at a time at THREADS (8) in background lanes, and
the checks run beside them at CHECK_THREADS (6), so that the run holds at
most 14 threads. The layouts keep THREADS, because their stage stamps and
results depend on the count. Every sign-off run takes -j.

=========  ==========================================================  =======
Lane       Steps, in order                                             Threads
=========  ==========================================================  =======
release    Release flow through detailed routing                       8
function   Tests; sign-off of lock, design, bench, coverage and        6
           mutants; ECO 1 test; lock, design and bench of ECO 1, the
           grade and the derivative; gating checks
levels     Grade flow and checks; derivative flow and checks;           8
           derivative early sign-off; release early sign-off
main       Grade design file, before the lanes; release checks after   6
           the function lane
=========  ==========================================================  =======

The levels lane starts when the release lane has passed, so no two layouts
run at once, and the release checks start when the function lane has
passed. The function checks share one lane because make test, make eco-test
and the benches build under build/tb and build/model. make grade-design
runs before the lanes start, since the grade's function sign-off reads its
file and make grade-flow depends on it.

The stamp rule of the flow wrote a fixed NAME.sha.new in the build folder
and then compared and moved it, so two makes that named stages of one build
folder at once could fail in the move. Each make now writes a temporary
file of its own (commit 1c3295c), and the ordering below stays as well. make grade-flow names the release's pins and port activity, so
it runs with ``-o build/smp/6_final.def -o build/smp/workload_ports.vcd``
and leaves build/smp alone while the release checks run their makes there.
The release checks at CHECK_THREADS (clock slew with the abstract, and the
equivalence check) take the release's layout as built with -o, so that the
lower count never reaches its stamps. Every other make of build/smp runs at
THREADS.

Each lane writes build/ci/NAME.log, and the run's own log prints each
step's start and end time as it happens, then each lane's log once the lane
has passed. A lane fails the run when it exits nonzero, is killed, or ends
without its pass mark. The run then names the lane and its last step,
prints the last 40 lines of its log and stops the other lanes, which run in
process groups of their own. A failed step in the main script, or TERM, INT
or HUP, also stops every lane.

4 Result
========

The table lists the steps of ci-17b. Run ci-17a, the first version of the
change, ran the release's early sign-off among the release checks. It
passed in 1,162 s, so the early sign-off was moved into the levels lane. In
ci-2 the grade's design file was made within the grade's 23 s.

=========  ================================================  ========  ========
Lane       Step                                              ci-2 (s)  ci-17b
                                                                       (s)
=========  ================================================  ========  ========
main       Packages and tool checks                          3         5
main       Grade design file                                 n/a       2
release    Release flow through detailed routing             185       192
function   Tests                                             81        84
function   Sign-off: lock, design, bench, coverage, mutants  180       302
function   ECO 1 test                                        108       124
function   ECO 1: lock, design, bench                        22        25
function   Grade: lock, design, bench                        23        52
function   Derivative: lock, design, bench; gating checks    73        104
levels     Grade flow through detailed routing, checks       275       329
levels     Derivative flow through detailed routing, checks  180       194
levels     Derivative early sign-off                         99        101
levels     Release early sign-off                            107       108
main       Four-lane netlist checksum                        2         2
main       Flow results                                      1         1
main       Floorplan and scan targets                        37        44
main       Clock slew, SRAM clock lead, abstract             180       181
main       Equivalence of the routed netlist                 21        20
main       Decibel product registers                         30        29
Total                                                        1,607     975
=========  ================================================  ========  ========

The function lane took 691 s and the release checks after it 277 s, which
is the run's length. The levels lane ended 44 s before them. The mutants
took 302 s at -j 6, against 180 s on all 15 cores. The one-minute load
average was 2.72 at the start and 9.25 at the end of the run. Sampled
every 20 s, it averaged 9.5 and peaked at 15.5 with the other layouts,
while the run's own running threads averaged 4.9 and peaked at 13.

5 Failure handling
==================

A copy of .ci/run in a scratch clone, with every make, sign-off and Python
step replaced by ``sleep 1`` and the apt-get lines removed, passed in
15 s. The same copy with ``make lanes2-flow`` replaced by ``false`` exited 1
after 15 s with the following lines, then the tail of the lane's log.

::

    CI FAIL: lane levels, step "two-lane derivative: flow through detailed
    routing, flow results, floorplan", exit 1
    --- last lines of build/ci/levels.log

The other cases of that test are listed below. In each, no process of the
lanes was left running.

=================================================  ====  ==================================
Copy                                               Exit  Line
=================================================  ====  ==================================
make eco-test replaced by false, grade layout      1     lane function, step "ECO 1: ...",
replaced by sleep 60                                     exit 1; the levels lane stopped
Release lane kills itself (kill -KILL)             1     lane release, step "flow through
                                                         detailed routing", exit 137
make equiv replaced by false                       1     step "equivalence of the routed
                                                         netlist with the RTL", exit 1
TERM to the script while it waits                  143   exit 143 while waiting for lane
                                                         function; both lanes stopped
=================================================  ====  ==================================

6 Run on release 1.5
====================

Run ci-17c was the whole .ci/run of commit b36904d (release 1.5), which
adds the merged stage scripts, the thread-count guard and the controls of
that guard and of the port cell check. It passed in 1,043 s beside the
release run rel-1.5 and an own-checks run, at a one-minute load of 2.89 at
the start and 7.28 at the end. Its final DEFs and netlists of release 1.2,
the grade and the derivative equal release 1.4's, and its GDS files equal
the working builds' byte for byte. The two new steps took 4 s and 10 s.

::

    PASS threads-guard-control: make checks THREADS=4 exited 2, stamps unchanged
    FAIL: THREADS=4; stage stamps such as build/smp/synth.sha are written at THREADS=8 alone
    PASS port-buffers-control: the copy fails on s_axis_tdata[0] alone and the original passes
    CI PASS (10:05:10)

Run ci-17d was the whole .ci/run of commit fb58433, after release 1.5,
with CHECK_THREADS=4 beside the release run. It passed in 1,145 s, at a
one-minute load of 8.00 at the start and 5.21 at the end, with the same
final DEFs.

Run ci-17e was the whole .ci/run of commit eca88bd with nothing else on
the machine (one-minute load 0.33 at the start). It passed in 927 s.

7 Runs on release 2.0
=====================

Release 2.0 drops ECO 1's two steps and adds the grade's early sign-off,
the grade's and the derivative's routed-netlist equivalence and the pin
list control. The runs below are whole runs of .ci/run in a clean clone
with an empty home folder.

=======  ========  ======  ==================  =============================================
Run      Commit    Time    Load at the start   Result
=======  ========  ======  ==================  =============================================
ci-18a   30a0e17   62 s    3.25                failed: the base's global route on release
                                               1.5's grid left 4 edges over
ci-18b   5beaaee   800 s   3.56                passed
ci-18c   2dfd04f   642 s   0.45                passed
ci-18d   75b483b   715 s   1.41                passed
ci-18e   3f1eca1   634 s   2.16                passed
ci-18f   f9a6282   344 s   see below           failed: the machine's disk filled during the
                                               sign-off's mutant check (OSError 28)
ci-18g   3fb6d32   687 s   0.48                passed, after scratch builds were removed
=======  ========  ======  ==================  =============================================

Run ci-18f stopped when the disk of the machine ran full, which scratch
build folders beside the project had filled; its tree differs from
ci-18g's in records alone. Commits 5beaaee and 2dfd04f hold the trees of
bb719e2 and df28fd6, whose
messages were reworded afterwards. In ci-18c the longest steps were the
release layout (117 s), make test (106 s) and the clock checks of the base
(120 s); the grade's early sign-off and equivalence added about two
minutes to the layout lane.

8 Runs on release 2.1
=====================

Release 2.1 adds the mode shift timing to each level's final stage (three
sessions of the router, about 5 s each in ci-19a) and the control of the flow
check. Run ci-19a is a whole run of .ci/run on e83a326 in a clean clone
with an empty home folder and CHECK_THREADS=4, started beside the release
run rel-2.1 and the mutant proofs at a load of 8.8. It passed in 1,693 s;
its time says little of the run alone, since the release run took eight
cores throughout.

Run ci-19b is the same on eb62aad, with the default CHECK_THREADS of 6, on
an idle machine (load 0.11 at the start). It passed in 1,281 s, against
687 s for ci-18g on release 2.0's tree. The layouts took most of the rise:
the base's flow 205 s, the grade's 402 s and the derivative's 223 s, with
the grade's normal rounds of the global route leaving 179 tracks over
against 140, and more extra rounds at the base and the grade. The
sign-off's function checks took 370 s and make test 195 s. The shift
timing took about 5 s a corner.

9 Open
======

- A lane's failure is reported when the main script waits for that lane,
  so a failed grade layout shows only after the release checks. The run
  still fails.
- The run is now as long as the function lane and the release checks
  together. The mutants step is the largest part of that.
- The thread counts are what each tool is given. Most stages of a layout
  use fewer, and the timing runs of the clock slew check take 4 whatever
  CHECK_THREADS is.
- A script killed with KILL leaves its lanes running, because they hold
  process groups of their own.
