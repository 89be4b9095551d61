=======================================================
The two-lane derivative's layout (l2-syn, l2-1 to l2-6)
=======================================================

1 Design
========

The derivative smp_lanes2 is the RTL of smp with SMP_LANES=2: two butterfly
lanes, sixteen bank SRAMs and two twiddle SRAMs. It is laid out in
build/smp_lanes2 by flow/smp_lanes2.mk, on an outline and SRAM plan of its
own (flow/floorplan_lanes2.tcl) and with a placement script of its own
(flow/place_lanes2.tcl). Every other stage script is release 1.2's, and the
constraints are constraints/smp_func.sdc and constraints/smp_shift.sdc at
666.6 ps. Synthesis takes the define from RTL_DEFINES, which joins its stamp,
and prices power with the ports' activity of the two-lane bench's workload
run on tests/cases/lanes2. Every make of the derivative used eight
threads, and the trials in scratch folders five.

2 First synthesis and outline (l2-syn)
======================================

The workload run of the two-lane bench ended in BENCH PASS with
record_cycles 7808 and lanes 2, and synthesis with its activity gave the
figures below. A trial with the four-lane activity had given 41,191 cells.

==========================================  ============
Item                                        Value
==========================================  ============
Cells                                       41,093
Registers                                   7,983
Standard cells, as the floorplan counts     6,119.9 um2
Growth by scan flops                        582.0 um2
A_cells                                     6,701.9 um2
SRAMs, 18 of 16.72 x 42.0 um                12,640.3 um2
==========================================  ============

The rule of the specification, section 10.2, with 18 SRAMs gives a core
target of (6,701.9 + 12,640.3) / 0.63 = 30,701.9 um2. The core height is
42.12 um plus 54 rows of 2.16 um, and the width follows in whole sites. The
outline below is frozen in flow/floorplan_lanes2.tcl, which stops on a
netlist whose area would move the die (seen stopping on the four-lane
netlist, whose die comes out 220.050 x 176.040 um).

==========================================  ============
Item                                        Value
==========================================  ============
Core                                        193.428 x 158.760 um
Die                                         203.850 x 163.080 um
Die ratio                                   1.25000
Margins, x and y                            5.184, 2.160 um
Utilization at the floorplan                62.99%
Keep-out, north-east corner                 40 x 40 um
==========================================  ============

3 Floorplan
===========

The SRAM places are listed below, from the core's west edge and foot. Each
pair faces one pin channel of 8.012 um, with the left SRAM mirrored (MY)
and the right one in R0.

================  ================================  ===================================
SRAMs             Place                             Clearance
================  ================================  ===================================
A0/A1 to A4/A5    North row from the west edge      ends 34.2 um short of the keep-out
T0/A6             West edge, foot at y = 49.68 um   27.1 um below the north row
A7/T1             East edge, foot at y = 49.68 um   31.4 um below the keep-out
B0/B1 to B6/B7    South row, centred                13.7 um from each edge
================  ================================  ===================================

The s_axis pins stand on the west edge below the west pair and the m_axis
pins on the east edge below the east pair, on M4 and M6. Clock, reset,
scan enable and the sixteen chains' pins stand at the south mouths of the
four channels of the south row, with clk, rst_n and scan_en in the third.
The grid, the taps, the scan swap and the spare plan are release 1.2's.
Cells keep 2.16 um from the keep-out, and each SRAM with its tap halo
(4.0 um east and west, 2.16 um north and south) is a placement blockage, so
that the spare clusters, which look only past a 2 um halo, land on rows.
Without that blockage the first placement stopped with 22 spare cells off
the rows beside the west pair.

The floorplan decisions were judged by the global route's normal rounds,
either in the flow or in a probe of the placed or clock-tree database with
the flow's layer adjustment and no extra rounds. Each figure is one
placement draw. A second seed moved the figure of the same settings by 9
and by 16 edges, and the small clearance of l2-5 moved it from 39 to 84,
so only the larger steps were taken as real. The table lists the edges
left over the adjusted capacity before and after each change.

=====================================  =======  =======  ===========================  ====
Change                                 Before   After    Settings and stage           Kept
                                       (edges)  (edges)
=====================================  =======  =======  ===========================  ====
Stream pins 8 tracks apart, not 4      106      59       aim 0.75, placement          yes
Stream pins 12 tracks apart            59       72       aim 0.75, placement          no
Stream pins on M6 alone                38       76       aim 0.55, tree               no
North row 20.8 um east                 81, 38   75, 73   aim 0.75 and 0.55, tree      no
Edge pairs low, not mid-band           84, 47   22, 38   aim 0.55, tree, draws 1, 3   yes
Cells 2.16 um clear of the keep-out    1 left   0 left   after the extra rounds       yes
=====================================  =======  =======  ===========================  ====

The stream pins packed into the top 8 um of their edges at four tracks,
and their wires crowded the 16 um gap between the edge pair and the south
row. The edge pairs stood mid-band at first, where the wires of the A0/A1
and T0/A6 channels shared a strip of 16 um below the north row, and the
rows of overflowing edges at y = 105 to 110 um lay in that strip. Standing
low, the pairs leave it 27 um and the s_axis pins 43.5 um of edge. The
stream pins take M4 as well as M6, because the south row stands clear of
both edges, and on M6 alone they left twice the overflow. The
move of the north row east, the other way to clear the A0/A1 channel, gave
no gain and was not kept. In l2-4 one edge at the keep-out's south-west
corner stayed over the capacity after the extra rounds, and the clearance
removed it.

4 Closure
=========

The runs below were taken to the global route, and those with a final
column to the routed layout. Overflow is that of the global route's normal
rounds, as make check-route-margin reads it, and extra rounds are those
that followed. Setup is at SS and hold over both corners, from the flow's
summaries at the global route and at the final stage.

=====  ==================================  ===========  =====  ===========  ===========  ======  =====
Run    Change from the run before          Overflow     Extra  Global       Final        Cells   SLVT
                                           (tracks)            route (ps)   (ps)                 (%)
=====  ==================================  ===========  =====  ===========  ===========  ======  =====
l2-1   Release placement, pins 4 tracks    663 on 596   6      stopped      n/a          n/a     n/a
l2-2   Aim 0.85, OA332 padding             135 on 133   5      +19.1/+8.1   n/a          45,922  11.1
l2-3   Aim 0.75, pins 8 tracks             81 on 81     3      +15.2/+8.7   +21.7/+8.5   45,792  9.6
l2-4   Placement script of the             39 on 39     5      stopped      n/a          n/a     n/a
       derivative, aim 0.55
l2-5   Cells clear of the keep-out         84 on 81     4      +24.3/+7.4   +32.1/+7.4   45,790  10.6
l2-6   Edge pairs low                      22 on 22     2      +21.3/+7.2   +29.3/+7.1   46,607  15.1
=====  ==================================  ===========  =====  ===========  ===========  ======  =====

L2-1 ran the release's placement on the new floorplan. Its normal rounds
left 663 tracks over, most of them horizontal edges between x = 80 and
110 um and y = 60 and 100 um, where the crossbar's AO and OA gates and the
port registers of banks 6 and 14 stood. The extra rounds stopped with nine
edges still over. The grade's placement settings (l2-2) and a lower aim
with the wider pin spacing (l2-3) spread the crossbar. The derivative's
placement script (flow/place_lanes2.tcl) first looks at the routes at a
density overflow of 0.6, where the release's looks at 0.3, and with an aim
of 0.55 it halved the overflow of l2-3 (l2-4). On l2-4's floorplan an aim
of 0.45 left 182 edges, a first look at 0.8 left 146, and padding five
more kinds of crossbar gates left 86. On l2-6's floorplan an aim of 0.50
left 49, two sites of padding on each OA332 gate 49 and a first look at
0.7 136, against l2-6's 22. None of these was kept.

L2-6 is the layout kept. Its flow summaries read as follows.

::

    6_final_summary.txt                 5_eco_summary.txt
    setup WNS, slow (ps)   29.3         item              before   after
    setup TNS, slow (ps)    0.0         setup WNS (ps)      29.2    29.3
    hold WNS, all (ps)      7.1         hold WNS (ps)        7.1     7.1
    cells                 46607         slew misses          2.0     0.0
    spare cells             726         load misses          0.0     0.0
    SLVT share (%)         15.1

The routed layout had two slew misses, which the ECO stage repaired with
0.1 ps of setup to spare. The router left no DRC marker after the route
or after the ECO stage's own route.

5 Checks and sign-off
=====================

The project's own checks on l2-6 are listed below.

=============================================  ====================================================
Check                                          Result
=============================================  ====================================================
Floorplan, placed layout (make lanes2-place)   PASS, 11 checks
Floorplan, routed layout (make lanes2-flow)    PASS, 11 checks, keep-out clear on M1 to M7
Flow results (scripts/check_flow.py)           PASS, setup +29.3 ps, hold +7.1 ps, 0 markers
Route margin (make check-route-margin)         FAIL, 2 extra rounds after 22 tracks on 22 edges
Scan chains                                    16 chains of 498 to 499 flops
Spare cells                                    22 clusters, 726 spares and 22 tie cells,
                                               1.6% of 45,881 function cells
SRAM clock lead at SS                          70.5 to 117.1 ps, register mean 297.4 ps
Clock-tree pin slew at SS                      54.5 ps at worst in both modes, none over 65 ps
=============================================  ====================================================

The floorplan check reads the outline settings from the derivative's
script (--floorplan-script floorplan_lanes2.tcl). It was seen to fail on a
copy of the script with a utilization of 0.60 and a keep-out of 30 um, on a
script name that does not exist, and on a routed DEF with one spare cell
moved into the keep-out:

::

    FAIL  flow settings      ...: floorplan_lanes2.tcl sets utilization to 0.60, not 0.63;
                             floorplan_lanes2.tcl sets keepout to 30.0, not 40
    FAIL  keep-out           (163.8 123.1) to (203.8 163.1) um, cells, blockages, supply and
                             signal wires: 1 cells in it (spare_c00_invx1_0)

The early sign-off of the placed layout and the timing and layout groups
of the routed one gave the following.

::

    signoff run signoff/smp_lanes2.toml --early build/smp_lanes2/3_place.def
    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    2 of 2 items passed, 8 s
    PASS  exceptions   3 of 3 items passed, 103 s
    PASS  constrained  19 of 19 items passed, 103 s
    PASS  sdc          20 of 20 items passed, 103 s
    SIGNOFF PARTIAL smp_lanes2 (not signed off): 5 passed; ...

    signoff run signoff/smp_lanes2.toml --only timing,layout
    PASS  placement    4 of 4 items passed, 46 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  macros       7 of 7 items passed, 203 s
    ERROR power        0 of 1 items passed, 424 s
    ERROR ir           0 of 1 items passed, 424 s
    PASS  electrical   13 of 13 items passed, 493 s
    PASS  parasitics   3 of 3 items passed, 495 s
    PASS  corners      11 of 11 items passed, 496 s
    PASS  slack        36 of 36 items passed, 496 s
    PASS  routing      5 of 5 items passed, 533 s
    PASS  exceptions   3 of 3 items passed, 760 s
    PASS  clocks       10 of 10 items passed, 760 s
    PASS  constrained  19 of 19 items passed, 760 s
    PASS  sdc          20 of 20 items passed, 760 s
    figures: ... cell_area_um2=7324.8 wire_length_um=4.8288e+05 period_ns=0.6666
             setup_slack_ns=0.029739 hold_slack_ns=0.00721 ...
    SIGNOFF FAIL smp_lanes2 (not signed off): 12 passed; failed: power, ir; ...

Setup at SS meets 666.6 ps by 29.7 ps and hold at FF by 7.2 ps on the sign-off's
own extraction. The power and ir checks could not start: the configuration's
workload, test=workload, names none of the design file's bench runs, which
all carry +cases=tests/cases/lanes2. The two checks were therefore run
once more from a scratch copy of the configuration whose workload reads
test=workload,cases=lanes2, and nothing else changed:

::

    PASS  power        3 of 3 items passed, 316 s
    PASS  ir           2 of 2 items passed, 522 s
    figures: power_mw=166.36

The workload takes 166.4 mW, of which 140.5 mW are the SRAMs' and 25.8 mW
the standard cells', and the static drop is 1.60% (11.2 mV) against the
limit of 2%. This run is not a sign-off of the committed configuration.

6 Open
======

- The global route's normal rounds leave 22 tracks on 22 edges, and two
  extra rounds clear them, so make check-route-margin fails. The edges are
  single tracks, scattered over the band between the rows, most at y = 90
  to 96 um.
- The configuration's power workload must name a bench run of the design
  file (test=workload,cases=lanes2) before power and ir pass in a sign-off
  of the committed configuration.
- Only the timing and layout groups were run. The whole sign-off (design,
  bench, gatesim, equivalence, drc, lvs and the rest) and the project's
  other own checks (power ratios, scan flush, reset, views) are not part of
  these runs.
- Each trial is one placement draw. A second seed of l2-6's settings left
  38 edges after the tree, and a draw of l2-4's settings with seed 2
  stopped in the spare stage with two clusters overlapping, a flaw of the
  spare placement that the kept draw does not meet.
