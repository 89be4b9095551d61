==========================================
Scan enable tree (place-3 to place-4)
==========================================

1 Cause
=======

Place-3 used two options that only the router has: a virtual clock tree in
timing-driven global placement, and electrical repair of nets of ports under
case analysis, which gave scan_en its buffer tree. The layout scripts are to
run on OpenROAD as well, whose global_placement and repair_design take
neither option. Without the second, repair leaves the scan_en net alone,
because mode func holds scan_en at 0 by case analysis, and 9,849 scan and
clock-gate test pins would hang on one port.

2 Fix
=====

The placement stage now places without the virtual tree, and releases the case
analysis on scan_en around repair_design only. The net then gets a tree of 235
buffers and clock inverters over its 9,849 pins, and the case analysis is
restored before timing repair. The table compares the two runs on the RTL of
c982b55.

=============================  ========  ========
Figure                         place-3   place-4
=============================  ========  ========
Setup WNS (ps)                 +17.2     +37.6
Setup TNS (ps)                 0         0
Hold WNS (ps)                  +20.7     +22.5
WNS on global routes (ps)      +16.5     +35.4
Global route usage (%)         15.5      15.9
Cells                          58,218    58,439
Standard-cell area (um2)       9,092     9,134
SLVT share (%)                 11.4      14.6
=============================  ========  ========

The worst ends of place-4 are listed below. All are logic bound, as in
place-3.

========  ======  ==========================================================
Slack     Levels  Path
========  ======  ==========================================================
+37.6     17      lanes[2].u_twiddle.w_im[10] to lanes[2].u_lane.product[1].kept_a[27]
+37.8     17      lanes[3].u_lane.product[1].kept_a[17] to high4[23]
+44.2     18      lanes[0].u_lane.split_round.y1_q[35] to u_power1.kept[0][25]
+49.2     17      u_sequencer.n[1] to bank_row[93]
+56.7     20      u_metrics.s2_q0[23] to s3_noise[49]
+66.4     9       s_axis_tvalid to u_ingress.s_axis_tready
========  ======  ==========================================================

Both options changed at once, so the 20 ps between the two runs cannot be
laid to either of them.

3 Checks
========

On place-4 the project's floorplan check passed its ten checks, the scan flush
shifted through all sixteen chains (605 to 606 flops) without an error, and
the sign-off command's early run passed on 3_place.def. Mode shift was timed
with ideal clocks only: setup +410.3 ps (on the reset bound) and hold
+22.5 ps.
