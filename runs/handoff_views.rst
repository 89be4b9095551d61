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

The runs below are on the layout of release 1.0 (commit 66e85d4, and
c391d5b with the same layout). The views smp_ss.lib and smp_ff.lib are
read back into the timer in a wrapper whose ports meet the macro's pins
(scripts/wrapper_netlist.py, flow/wrapper_timing.tcl). The wrapper takes
the environment of smp_func_handoff.sdc, which is the driving cell
BUFx4_ASAP7_75t_R on every input, 10 fF on every output, the port budgets
moved to the corner's clock arrival, and the file's derates. Its slack at
each of the 146 stream ports is compared with flat timing of the routed
netlist under the block's constraints.

3.1 Cause of the s_axis_tlast difference
----------------------------------------

In release 1.0 the wrapper launched each input from a kit flop
(DFFHQNx1_ASAP7_75t_L) whose clock-to-output was set to the budget. The
pin therefore switched at the budget itself, with the edge of a small flop,
while flat timing adds the block's driving cell and its faster edge. On
most pins the missing cell delay and the slower edge nearly cancelled.
s_axis_tlast has the longest pin wire of the macro, 1,642 ohm and 12.4 fF
from the pin to its first buffer (rebuffer3207), against at most 697 ohm
and 4.9 fF on any other stream or clock pin. The lines below are from its
setup path at SS, flat and in the old and new wrapper::

    flat         12.912   49.933   29.008  625.311 v s_axis_tlast (in)
                          55.376    0.000  625.311 v rebuffer3207/A (BUFx2_ASAP7_75t_SL)
    old wrapper  12.912  120.556  596.303  596.303 v launch_s_axis_tlast/QN (DFFHQNx1_ASAP7_75t_L)
                                   54.037  713.825   library setup time
    new wrapper  12.912   44.972   22.972  619.275 v s_axis_tlast (in)
                                   65.950  725.078   library setup time

The old wrapper left out the 23.0 ps of the driving cell into the pin. Its
120.6 ps edge gave back 11.9 ps through the view's setup table, and the
clock's driving cell, which the old wrapper did not derate, added 0.7 ps.
The view's own error, described below, takes 1.9 ps off in the other
direction. Together these made the 9.9 ps (23.0 - 11.9 + 0.7 - 1.9). The view and its writer were not at
fault. The setup table rises with the input transition as the flat netlist
does. Two smaller faults of the old wrapper gave the outputs about 2 ps. The
capture flops added their 0.55 fF D pin to the 10 fF load, and the derate
was put on the macro alone, so the driving cell on clk went without the
block's derate. The timer derates a port's driving cell by the net derate,
which flat timing applies and the old wrapper did not.

What remains is the lumped pin wire. The view gives the pin one
capacitance and holds the delay of the wire inside its tables, as driven
from an ideal ramp. The driving cell is then timed into the whole 12.9 fF,
and the arrival at rebuffer3207 comes out later than on the real network,
by 1.5 to 1.9 ps at SS and 1.8 to 2.2 ps at FF (optimistic in hold,
pessimistic in setup). The clk pin's wire moves the clock in the same way
by about 1 ps, which sets the small hold optimism of the outputs.

3.2 Derates in the views
------------------------

Run drt-1 wrote the view of each corner twice in the router, with and
without the derate lines of the block's constraints, and compared the
tables. The model writer takes the derates into the check arcs only. The
clock-to-output arcs are equal in both files at SS and FF, and each is
written as a late arc and an early arc (marked with sdf_cond). The first
entries of three arcs at SS are listed below (ps).

=====================================  ================  =============
Arc (first entry)                      Without derates   With derates
=====================================  ================  =============
s_axis_tready, late arc, cell_rise     424.73            424.73
s_axis_tready, early arc, cell_rise    404.40            404.40
s_axis_tlast, setup_rising, rise       -88.23            -68.77
s_axis_tlast, hold_rising, rise        161.28            178.81
=====================================  ================  =============

Each check table serves one analysis, setup from late data against an
early clock and hold the reverse, so the derate in it is exact. The delay
arcs must be derated by the chip, late 1.05 in setup and early 0.95 in
hold, and no -cell_check derate may go on the macro. The views keep being
written with the derates in the session, and each now opens with a
generated comment that gives this rule. The integration notes, section 7,
give the factors and the bound.

3.3 Figures
-----------

Run views-1 timed the remade views with the new wrapper (scripts/
check_views.py with the sign-off folder, two jobs of two threads). The
view bodies are unchanged from release 1.0, only the comment at the head
is new. The check fails where the wrapper is more optimistic than flat
timing by more than 3.0 ps, and reports pessimism beyond 10 ps. It passed::

    slow   setup input        73        51.659     51.217    54.743 (73)    -1.853 to    +0.442            m_axis_tready
    slow   hold  input        73        35.315     35.805    37.503 (73)    -0.600 to    +1.546             s_axis_tlast
    fast   hold  input        73        18.072     18.542    19.010 (73)    -0.518 to    +1.771             s_axis_tlast
    worst optimism +1.771 ps (fast hold s_axis_tlast), bound 3.0 ps
    check_views: PASS

The worst slack of each group of 73 stream ports is listed below (ps). A
positive difference means the wrapper is optimistic.

======  ======  =========  =======  =======  ========  ==================
Corner  Check   Direction  Wrapper  Flat     Sign-off  Wrapper less flat
======  ======  =========  =======  =======  ========  ==================
SS      setup   input      51.7     51.2     54.7      -1.9 to +0.4
SS      setup   output     104.0    104.9    109.3     -1.3 to -0.9
SS      hold    input      35.3     35.8     37.5      -0.6 to +1.5
SS      hold    output     104.9    104.6    103.2     +0.2 to +0.7
FF      setup   input      156.5    156.6    157.7     -2.2 to +0.4
FF      setup   output     190.5    191.4    193.6     -1.0 to -0.7
FF      hold    input      18.1     18.5     19.0      -0.5 to +1.8
FF      hold    output     54.8     54.4     53.5      +0.3 to +0.6
======  ======  =========  =======  =======  ========  ==================

The hand-off SDC comparison of section 2 ran in the same session and gave
the same figures as before (0.002 ps at most). make check-views (run
views-3) then gave the same figures and PASS.

The difference by group in release 1.0 (old wrapper, symmetric tolerance
of 16 ps) and in views-1 is listed below (ps).

======  ======  =========  ================  ================
Corner  Check   Direction  Release 1.0       views-1
======  ======  =========  ================  ================
SS      setup   input      -1.0 to +9.9      -1.9 to +0.4
SS      setup   output     -2.2 to -1.5      -1.3 to -0.9
SS      hold    input      -7.7 to +2.1      -0.6 to +1.5
SS      hold    output     +1.7 to +2.3      +0.2 to +0.7
FF      setup   input      +0.3 to +2.9      -2.2 to +0.4
FF      setup   output     -1.5 to -1.2      -1.0 to -0.7
FF      hold    input      -2.3 to +0.8      -0.5 to +1.8
FF      hold    output     +1.3 to +1.5      +0.3 to +0.6
======  ======  =========  ================  ================

The worst optimism fell from 9.9 ps to 1.8 ps. At FF in hold s_axis_tlast
went from +0.8 to +1.8 ps, because the slow edge of the old flop had hidden
part of the lumped wire.

3.4 Check without the derate
----------------------------

Run views-2 (make check-views-no-derate) timed the same views with the
macro's cell derate left out. It failed, as the target requires, on all
146 output figures at each corner (292 FAIL lines), while the inputs did
not move, because their check arcs already hold the derate::

    FAIL wrapper slow setup m_axis_tdata[13]: view 170.768, flat 152.118, optimistic by 18.650 ps
    FAIL wrapper slow hold s_axis_tready: view 190.558, flat 168.024, optimistic by 22.534 ps
    FAIL wrapper fast hold s_axis_tready: view 105.718, flat 92.573, optimistic by 13.145 ps
    worst optimism +22.534 ps (slow hold s_axis_tready), bound 3.0 ps
    check_views: FAIL

3.5 Not covered
---------------

The sign-off's figures come from its own extraction, with coupling, and
its own reference register, so they differ from flat timing by a few ps.
Its table keeps only the worst path of each endpoint, which can hide an
input port's own slack. The SRAM has a typical model only, so the
SRAM-dependent arcs of both views are estimates. The comparison is made
with the hand-off environment only. A chip driver much weaker than
BUFx4_ASAP7_75t_R gives a slower edge at s_axis_tlast, which the view
follows through its tables but which was not timed against flat here.
The interpolation share of the bound is estimated from the curvature of
the tables, not measured.
