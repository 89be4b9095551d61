==============================================================
Pin lists of release 1.5 (pl-1 to pl-5)
==============================================================

1 Pin lists
===========

Release 2.0 must drop into the slot of release 1.5 (commit 13272fe), with
the same outline, pin shapes, pin order and M8 and M9 straps (the
agalega-smp architecture, section 13, and the design review, DR-B2). The
pin placer orders the stream pins by the netlist, so a new netlist would
move them. Every level therefore takes its signal pins from a committed
list, and the pin placer runs only for a level without one.

scripts/gen_pin_list.py writes a level's list from release 1.5's floorplan
DEF: one line per signal pin with its name, layer, shape relative to its
place, place, orientation and status, in DEF units of 1000 per um. The
first line names the generator, the level, the commit and the md5 of the
DEF. flow/floorplan.tcl reads the list named by PIN_LIST, creates each pin
as listed and stops on a pin that the netlist lacks, a pin listed twice, a
layer that the kit lacks, an orientation other than N or a signal port
that the list leaves out. The grade takes the base's list instead of
copying the base's final DEF, so it no longer waits for the base's
layout, and PIN_DEF and its copy step are gone. The lists in use are
given below.

=============  ======================  ==========================================
Level          PIN_LIST                Source
=============  ======================  ==========================================
Base (smp)     flow/pins_smp.txt       build/smp/2_floorplan.def, md5 13ca3ffb
1.6 GHz grade  flow/pins_smp.txt       the base's list
smp_lanes2     flow/pins_lanes2.txt    build/smp_lanes2/2_floorplan.def, md5 4f3b45ac
=============  ======================  ==========================================

make release-1.5-floorplans unpacks commit 13272fe with git archive into
build/release_1_5 and runs that tree's own make floorplan and make
lanes2-floorplan at eight threads, with none of the calling make's level
settings. Its outputs are RELEASE_1_5_SMP_FLOORPLAN and
RELEASE_1_5_LANES2_FLOORPLAN (flow/release_1_5.mk). make pin-lists writes
both lists from them, and make pin-lists-check writes them to a temporary
file and fails on any line that differs.

2 No-op (pl-1, pl-2)
====================

Run pl-1 was make release-1.5-floorplans (42 s from an empty tree,
including both syntheses) followed by make pin-lists-check. Both
floorplans equal release 1.5's working builds, and both lists equal the
committed files::

    13ca3ffb64aa4752cf70c0b75376a14b  build/release_1_5/build/smp/2_floorplan.def
    4f3b45ac232ca1e6e10d18cb707e4d04  build/release_1_5/build/smp_lanes2/2_floorplan.def
    PASS gen_pin_list: flow/pins_smp.txt equals the list of build/release_1_5/build/smp/2_floorplan.def (181 pins)
    PASS gen_pin_list: flow/pins_lanes2.txt equals the list of build/release_1_5/build/smp_lanes2/2_floorplan.def (181 pins)

Run pl-2 laid out the three levels from the lists with release 1.5's RTL,
in an empty build folder at eight threads: make final (128 s), make
lanes2-flow (132 s) and make grade-flow (290 s). Both netlists matched
release 1.5's before layout (0ec15426 and 4dc1d0a4). The table compares
the first eight digits of each md5 with release 1.5's builds. Every DEF
and netlist is equal byte for byte, from the floorplan to the final
layout. A comment was then added to both plan files, so the three
floorplans ran again. Their databases came out equal to those before, so
no later stage ran again.

===========================  =========  =========  =========  ========  ========
Level and build              Floorplan  Placement  Global     Final     Final
                             DEF        DEF        route DEF  DEF       netlist
===========================  =========  =========  =========  ========  ========
Base, release 1.5            13ca3ffb   4eca961b   d8698dc0   5a620219  6fb66a42
Base, pl-2                   13ca3ffb   4eca961b   d8698dc0   5a620219  6fb66a42
1.6 GHz grade, release 1.5   24e25a51   3db13301   0cac6877   5fd28b75  fe4c128d
1.6 GHz grade, pl-2          24e25a51   3db13301   0cac6877   5fd28b75  fe4c128d
smp_lanes2, release 1.5      4f3b45ac   3931b353   54164fe5   c8657598  f75a6ea6
smp_lanes2, pl-2             4f3b45ac   3931b353   54164fe5   c8657598  f75a6ea6
===========================  =========  =========  =========  ========  ========

The floorplan databases (2_floorplan.odb) are not byte-equal. The pin
placer records the stream regions on each stream port and writes one block
property of its own, and neither appears in a DEF. No later stage runs the
pin placer, and every later DEF and netlist is equal, so this difference
does not reach the layout. Note that the new stamps name the list, so
every folder built before this change builds its floorplan and each later
stage again once.

3 Frozen tables (pl-3)
======================

The [frozen] tables of signoff/smp.toml and signoff/smp_lanes2.toml start
from release 1.5's floorplan DEF under build/release_1_5, and the grade's
from the base's final DEF. All three keep ports, pins, pin_order and
outline, and the wires and vias on M8, V8 and M9, which the check reads
from the special nets of both DEFs. Run pl-3 ran ``signoff run CONFIG
--only frozen -j 8`` on the layouts of pl-2. Each of the seven items
passed with 0 changes. The figures are listed below.

=============  ======  ===========  =======  =======  ===========  ===========
Level          Time    Cells added  Removed  Resized  Cells moved  Nets
                                                                   rerouted
=============  ======  ===========  =======  =======  ===========  ===========
Base           72 s    7,206        509      7,564    55,153       67,500
smp_lanes2     53 s    6,451        579      6,537    40,496       50,501
1.6 GHz grade  110 s   6,967        5,534    41,766   56,378       71,198
=============  ======  ===========  =======  =======  ===========  ===========

A floorplan start holds no signal wires, so the cell and net figures count
what placement and routing added. The compared layers are not empty. Both
DEFs of the base hold 16 M8 and 20 M9 stripes, 160 M8 to M9 via arrays
and 311 M7 to M8 via arrays, and those of the derivative 16, 18, 144 and
276.

4 Controls (pl-4, pl-5)
=======================

Run pl-4 ran the base's frozen check with two copies of its configuration
whose start was a changed copy of release 1.5's floorplan DEF. In one,
s_axis_tdata[0] was moved 1.08 um north. In the other, the M9 stripe of
VDD at x = 159.964 um ended at 170.0 um instead of the die's top. Each
failed on its own item alone::

    FAIL  frozen       6 of 7 items passed, 71 s
            fail pins: 1 changes: s_axis_tdata[0] (was M6 0.0 87.544 0.069 87.576, is M6 0.0 86.464 0.069 86.496)
    FAIL  frozen       6 of 7 items passed, 69 s
            fail layer/M9: 1 changes: VDD (wire 1600 new at 159.964 0)

s_axis_tdata[0] is the northmost pin of the west edge, so the move passed
no other pin and pin_order passed.

scripts/check_floorplan.py --pins LIST compares every signal pin of a
placed or routed DEF with the list, in layer, shape, place, orientation
and status. make check-floorplan runs it on the base's placement, make
lanes2-place and make lanes2-flow on the derivative's placement and final
layout, and make grade-flow on the grade's. All passed in pl-2. Run pl-5
saw each pin list check fail on a bad input:

- make pin-list-control moved s_axis_tdata[0] 1.08 um in a copy of the
  base's placed DEF, and the check failed on the pin list alone, so the
  target passed.
- gen_pin_list.py --check failed on a copy of flow/pins_smp.txt with the
  same pin moved, naming line 79.
- The floorplan stopped on a copy of flow/pins_smp.txt without rst_n.

::

    PASS pin-list-control: the moved pin failed the pin list check alone
      FAIL  pin list           181 signal pins against 181 in flow/pins_smp.txt: s_axis_tdata[0] differs in y (placed M6 -34 -16 35 16 34 87560 N PLACED, listed M6 -34 -16 35 16 34 86480 N PLACED)
    FAIL check_floorplan: 1 of 12 checks missed (pin list)
    FAIL gen_pin_list: .../pins_smp_moved.txt differs from the list of build/release_1_5/build/smp/2_floorplan.def in 1 lines, first line 79
    floorplan: .../pins_smp_short.txt lacks signal pin rst_n

5 Open
======

CI does not yet hold the final DEFs of the base and the grade to the pin
list outside make grade-flow, nor run make pin-list-control or make
pin-lists-check. make signoff does not yet build release 1.5's floorplans
before the sign-off of the base and the derivative, and their [frozen]
checks fail until it does. The M8 item holds the M7 to M8 via arrays as
well, so a change of those vias below the frozen layers shows there as
an M8 change.
