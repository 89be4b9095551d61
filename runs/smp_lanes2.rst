=======================================================
The two-lane derivative's layout (l2-syn, l2-1 to l2-8)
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
l2-7   Stream port nets under dont_touch   31 on 31     3      n/a          +21.8/+8.5   46,551  11.5
l2-8   Stream port buffers at their pins   26 on 26     2      +23.7/+7.1   +32.6/+7.2   46,395  13.4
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

L2-6 passed sign-off, but its views failed the project's own check
(section 5), and l2-8 is the layout kept. The ECO stage repaired two slew
misses in l2-6 with 0.1 ps of setup to spare, and the router left no DRC
marker after the route or after the ECO stage's own route in any routed
run.

5 Port buffers and the views (l2-7, l2-8)
=========================================

The whole sign-off passed on l2-6 (so-l2-1, 28 checks), but
scripts/check_views.py failed its Liberty views. Timed through the views,
22 s_axis inputs showed more hold slack than flat timing of the routed
netlist, by up to 8.4 ps against the bound of 3.0 ps:

::

    FAIL wrapper slow hold s_axis_tdata[17]: view 94.858, flat 86.466, optimistic by 8.392 ps
    worst optimism +8.392 ps (slow hold s_axis_tdata[17]), bound 3.0 ps

The flat path showed the cause. Setup repair had taken the port buffers
of those inputs away, so each port drove a net of up to 100 um to an
inverter pair in the band (16.8 fF and a 96 ps transition on
s_axis_tdata[17]), where release 1.2 keeps a buffer within 26 um of each
pin. The views model such a port net less exactly than a buffer at the
pin. L2-7 kept the stream port nets and buffers under dont_touch after
buffer_ports, which left the buffers where global placement had put them,
up to 98 um from their pins, with a worst optimism of +2.4 ps. L2-8 also
moves each stream port buffer to the core edge beside its pin before
legalization (flow/place_lanes2.tcl). Every stream port net is then
within 6.5 um of its pin, the worst optimism is +0.68 ps, and setup gained
3.3 ps over l2-6:

::

    worst optimism +0.679 ps (fast setup s_axis_tdata[35]), bound 3.0 ps
    check_views: PASS

6 Checks and sign-off of l2-8
=============================

The whole sign-off of l2-8 (so-l2-2, with --record) passed all 28 checks
that apply, and wrote the derivative's rows of runs/signoff.csv:

::

    figures: bench_record_cycles=7808 bench_lanes=2 synth_cells=41075 die_area_um2=33244
             core_area_um2=30709 cell_area_um2=7304.9 power_mw=166.07 period_ns=0.6666
             setup_slack_ns=0.038913 hold_slack_ns=0.007104 lanes_built=2 record_cycles_over_bound=-22
    SIGNOFF PASS smp_lanes2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS meets 666.6 ps by 38.9 ps and hold at FF by 7.1 ps, and the
static drop is 1.60% (11.2 mV) with 6 mW for each SRAM. The project's own
checks (make lanes2-checks, run l2-checks) all passed, as listed below.

=============================================  ====================================================
Check                                          Result
=============================================  ====================================================
Floorplan, placed and routed layout            PASS, 11 checks each, keep-out clear on M1 to M7
SLVT share                                     13.3% of 46,947 cells (limit 25%)
Flops behind clock gates                       96.3%, 7,689 of 7,983 (target 92%)
Scan flush                                     16 chains of 498 to 499 flops
reset_x, RTL at two lanes and netlist          PASS
Lane latency                                   9 cycles in 91 passes (limit 10)
Clock-tree pin slew at SS                      54.4 ps at worst in both modes (target 60 ps)
SRAM clock lead at SS                          52.1 to 102.6 ps (least banks[12], target 50 ps)
Power, standard cells in the workload          26.061 mW; idle 9.4%, quarter rate 32.7%
Abstract (check_lef)                           PASS, 32 items
Views (check_views)                            PASS, worst optimism +0.679 ps (bound 3.0 ps)
Views without the macro derate                 found optimistic, as they must be
Equivalence, routed netlist with the RTL       equivalent
Decibel product registers and their control    equivalent, and the wrong multiply found
Route margin (make check-route-margin)         FAIL, 26 tracks on 26 edges, 2 extra rounds
=============================================  ====================================================

Spares take 22 clusters of 726 spares and 22 tie cells, 1.6% of the
function cells. The floorplan check reads the outline settings from the
derivative's script (--floorplan-script floorplan_lanes2.tcl). It was seen
to fail on a copy of the script with a utilization of 0.60 and a keep-out
of 30 um, on a script name that does not exist, and on a routed DEF with
one spare cell moved into the keep-out:

::

    FAIL  flow settings      ...: floorplan_lanes2.tcl sets utilization to 0.60, not 0.63;
                             floorplan_lanes2.tcl sets keepout to 30.0, not 40
    FAIL  keep-out           (163.8 123.1) to (203.8 163.1) um, cells, blockages, supply and
                             signal wires: 1 cells in it (spare_c00_invx1_0)

An earlier sign-off of the timing and layout groups on l2-6 could not
start its power and ir checks, because the configuration's workload,
test=workload, named none of the design file's runs, which all carry
+cases=tests/cases/lanes2. The configuration now names
test=workload,cases=lanes2.

7 Open
======

- The global route's normal rounds leave 26 tracks on 26 edges in l2-8
  (22 on 22 at best, in l2-6), and two extra rounds clear them, so make
  check-route-margin and make lanes2-grt fail. The edges are single
  tracks, scattered over the band between the rows. The row stands in
  signoff/pending.
- The least SRAM clock lead, 52.1 ps at banks[12], is 2.1 ps over the
  target.
- Each trial is one placement draw. A second seed of l2-6's settings left
  38 edges after the tree, and a draw of l2-4's settings with seed 2
  stopped in the spare stage with two clusters overlapping, a flaw of the
  released spare placement (flow/spares.tcl) that the kept draw does not
  meet. The spare placement also assumes SRAMs at the core's edges, which
  the derivative's floorplan meets by blocking each SRAM with its tap halo.
- flow/place_lanes2.tcl repeats the released placement script with a
  different first look at the routes and the port buffers, because a change
  of the released script would change release 1.2's stamps.
