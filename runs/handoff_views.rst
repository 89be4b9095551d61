==========================================
Hand-off views (rel-3 and release 1.0)
==========================================

1 Abstract
==========

The abstract of rel-3 was written by the router's abstract writer with
bloated obstructions, which covered the whole outline on M1 to M7 and the
implant layers, the 40 x 40 um keep-out for the sample-clock PLL included.
flow/abstract.tcl now writes the abstract from the routed database. M1 to
M7 and the implant layers are obstructed by two rectangles that cover the
die except the keep-out, M8 is obstructed outside the keep-out and inside it
only where the macro's own M8 straps run, and M9 carries only the supply
pins, ten M9 straps each for VDD (USE POWER) and VSS (USE GROUND). The
signal pins are the placed pin shapes. The writer stops if the layout does
not itself hold the keep-out as obstructions from M1 up and as a placement
blockage.

A rectilinear footprint was tried and left out. LEF gives a block's
non-rectangular outline only as shapes on an overlap layer, which the kit's
technology LEF does not define. With the kit's LEF, OpenROAD dropped the
shapes with an error (undefined layer OVERLAP) and KLayout read them as a
plain layer. The outline therefore stays the full 220.05 x 176.04 um
rectangle, and the integration notes say how a placer sees the keep-out.

scripts/check_lef.py checks the written abstract against the routed DEF:
the keep-out clear of obstructions and pins on M1 to M7, every pin on its
edge and layer as placed, the supply pins on M9 with their use, and the
size. On the abstract of rel-3 it failed::

    FAIL  obstruction M1         1 rects, 1 in the keep-out, die outside it covered
    ...
    FAIL  obstruction implants   LVTN LVTP RVTN RVTP SLVTN SLVTP: in the keep-out on LVTN LVTP SLVTN SLVTP
    FAIL check_lef: 8 of 32 items missed

On the abstract of release 1.0 it passed all 32 items. OpenROAD read the
new abstract with the kit's technology LEF, placed it in a test database
with check_placement clean, and routed six nets to its west, east and south
pins with no violation, one stand-in cell inside the keep-out included.
With the rel-3 abstract the same test failed at global route. These tests
ran on the layout of rel-3 and are not part of make.

2 Hand-off constraints
======================

flow/handoff_sdc.tcl writes smp_func_handoff.sdc and smp_shift_handoff.sdc
from the routed layout, with the reference register's arrival worked into
every port budget (late at SS for -max, early at FF for -min). scripts/
check_views.py reads them in the timer with nothing but the routed netlist,
its parasitics and the kit and SRAM Liberty, and compares the port slacks
with those of the block's own constraints on the same layout. The figures
below are those of release 1.0.

The worst gap over the 180 ports of each mode is listed below, at the check
that the file serves and at the one it does not.

======  ======  =================  ========================
Mode    Corner  Served check (ps)  Other check (ps)
======  ======  =================  ========================
func    SS      setup, 0.001       hold, up to 105.161
func    FF      hold, 0.001        setup, up to 123.995
shift   SS      setup, 0.001       hold, up to 105.161
shift   FF      hold, 0.002        setup, up to 123.996
======  ======  =================  ========================

At the check that each file serves (setup at SS, hold at FF) the two agree
to 0.002 ps. At the other two the difference is the difference between the
two corners' arrivals, as the file's header says. The check failed on a
copy of the hand-off file that kept the source line of the block's
constraints, and on a run given the FF view in place of the SS view,
both on the layout of rel-3.

3 Liberty at SS and FF
======================

The views smp_ss.lib and smp_ff.lib were read back into the timer and timed
in a wrapper with a kit flop at every stream pin (scripts/wrapper_netlist.py,
flow/wrapper_timing.tcl), with the block's budgets outside and the block's
5% cell derate put on the macro. The wrapper's worst port slacks are listed
beside flat timing of the routed netlist with the block's constraints and
beside the sign-off's own port figures of release 1.0 (ps).

The worst slack of each group of the 73 stream ports is listed below (ps).

======  ======  =========  =======  =======  ========  ==================
Corner  Check   Direction  Wrapper  Flat     Sign-off  Wrapper less flat
======  ======  =========  =======  =======  ========  ==================
SS      setup   input      56.7     51.2     54.7      -1.0 to +9.9
SS      setup   output     103.4    104.9    109.3     -2.2 to -1.5
SS      hold    input      34.3     35.8     37.5      -7.7 to +2.1
SS      hold    output     106.5    104.6    103.2     +1.7 to +2.3
FF      setup   input      157.5    156.6    157.7     +0.3 to +2.9
FF      setup   output     190.1    191.4    193.6     -1.5 to -1.2
FF      hold    input      17.9     18.5     19.0      -2.3 to +0.8
FF      hold    output     55.8     54.4     53.5      +1.3 to +1.5
======  ======  =========  =======  =======  ========  ==================

The views agree with flat timing within 10 ps at SS and 3 ps at FF. Three
differences are known.

- The views carry no on-chip-variation derate. Without the derate on the
  macro the wrapper's outputs came out 15 to 21 ps optimistic at SS in
  setup and up to 24 ps in hold, so the integration notes ask the chip to
  derate the macro's arcs as its own cells.
- One input, s_axis_tlast, differs from flat timing by up to 10 ps at SS.
  Its pin takes 22.9 fF, and a stronger wrapper flop made the difference
  larger, so it is not the drive. The cause is not known.
- The sign-off's figures come from its own extraction, with coupling, and
  its own reference register, so they differ from flat timing by a few ps.
  Its table keeps only the worst path of each endpoint, which can hide an
  input port's own slack.
