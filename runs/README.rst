==========================================
agalega-smp runs
==========================================

1 Runs
======

Every run below was made at full size from the committed RTL, named by its
last RTL commit. Timing is setup and hold at the slow corner (SS, 0.63 V,
100 C) in mode func, with the scan flops and clock gates in place, 5% derates
(10% on the SRAMs), 20 ps setup and 8 ps hold uncertainty and ideal clocks.
Wires are estimated from the placement. The SRAM timing rests on the
typical-only fakeram model, so all slacks are estimates. Overflow comes from a
global route of the placed design that is not kept (make congestion). Area is
the standard-cell area without taps; the SRAMs add 14,045 um2.

The table lists each run and how far it went.

=========  ========  ==============  ========  ========  ========  ========  ==========  =========
Run        RTL       Stage reached   WNS (ps)  TNS (ps)  Hold      Overflow  DRC         Area (um2)
=========  ========  ==============  ========  ========  ========  ========  ==========  =========
synth-1    613dd0d   synthesis       +2 [#]_   n/a       n/a       n/a       not routed  8,155
place-1    613dd0d   placement       -124.7    -4,097.4  +16.6     0         not routed  9,110
place-2    613dd0d   placement       +32.7     0         +21.9     0         not routed  9,111
place-3    c982b55   placement       +17.2     0         +20.7     0         not routed  9,092
place-4    c982b55   placement       +37.6     0         +22.5     0         not routed  9,134
route-1    358fdc7   sign-off [#]_   +29.9     0         -18.7     1         6           9,904
route-2    431e921   sign-off        +29.8     0         +7.5      5         6           9,897
route-3    431e921   sign-off        +32.0     0         +5.9      6         0           9,948
rel-1      431e921   sign-off        +32.0     0         +5.9      6         0           9,948
route-4    431e921   GDS [#]_        +35.7     0         +5.8      0         0           9,880
rel-2      431e921   sign-off        +35.7     0         +5.8      0         0           9,906
rel-3      431e921   sign-off        +35.7     0         +5.8      0         0           9,906
route-5    431e921   sign-off [#]_   +42.9     0         +6.9      0         0           9,505
route-6    431e921   sign-off        +42.9     0         +6.9      0         0           9,531
rel-1.0    431e921   sign-off        +42.9     0         +6.9      0         0           9,531
rc-1       431e921   sign-off        +42.9     0         +6.9      0         0           9,531
rel-1.0.1  431e921   sign-off        +42.9     0         +6.9      0         0           9,531
f2         cd27935   sign-off [#]_   +31.7     0         +8.3      0         0           9,509
u2         cd27935   sign-off        +38.7     0         +8.9      0         0           9,533
rc-1.1     cd27935   sign-off        +38.7     0         +8.9      0         0           9,559
rel-1.1    cd27935   sign-off        +38.7     0         +8.9      0         0           9,559
b1         cd27935   sign-off [#]_   +28.3     0         +8.8      0         0           9,665
b3         cd27935   sign-off        +26.4     0         +7.9      0         0           9,697
eco-a      cd27935   ECO [#]_        -279.8    -279.8    +8.8      n/a       0           9,665
eco-b      cd27935   ECO             -599.0    -599.0    +2.5      n/a       0           9,665
eco-c      cd27935   ECO             +28.4     0         +8.7      n/a       0           9,665
eco1       cd27935   sign-off        +26.4     0         +6.6      n/a       0           9,697
rel-1.2    cd27935   sign-off        +26.4     0         +7.9      0         0           9,697
rel-1.2/1  cd27935   sign-off        +26.4     0         +6.6      n/a       0           9,697
eco1-r     cd27935   ECO             +21.5     0         +7.7      n/a       0           9,697
ga-1       cd27935   analysis [#]_   -20.0     -523.7    n/a       n/a       n/a         9,697
g1         cd27935   global route    +6.4      0         +6.3      1         not routed  9,690
g2         cd27935   final           +22.4     0         +8.4      0         0           9,764
g3         cd27935   final           +16.1     0         +6.8      0         0           9,686
g4         cd27935   global route    n/a       n/a       n/a       20        not routed  n/a
g5         cd27935   final           +20.8     0         +7.4      0         0           9,890
g6         cd27935   sign-off        +25.8     0         +7.5      0         0           9,824
t7         cd27935   final           +12.8     0         +7.1      0         0           9,736
g7         cd27935   sign-off        +21.8     0         +6.9      0         0           9,822
t8         cd27935   final           +17.5     0         +7.3      0         0           9,795
meq-1      cd27935   proofs          n/a       n/a       n/a       n/a       n/a         n/a
rel-1.3    cd27935   sign-off        +21.8     0         +6.9      0         0           9,822
rb-1       cd27935   sign-off        +21.8     0         +6.9      0         0           9,822
gp-7       cd27935   sign-off [#]_   +22.2     0         +9.0      0         0           9,795
l2-6       ada3936   sign-off        +29.7     0         +7.2      0         0           7,325
l2-8       ada3936   sign-off        +38.9     0         +7.1      0         0           7,305
rel-1.4    ada3936   sign-off        +38.9     0         +7.1      0         0           7,305
rel-1.5    ada3936   sign-off        +38.9     0         +7.1      0         0           7,305
b20-5      de63acd   sign-off        +18.9     0         +6.9      0         0           9,726
l20-5      de63acd   sign-off        +26.6     0         +6.9      0         0           7,355
g20-3      de63acd   sign-off        +21.0     0         +8.3      0         0           9,787
g21        a745126   sign-off [#]_   +16.7     0         +2.8      0         0           9,740
rel-2.1    a745126   sign-off        +30.2     0         +8.4      0         0           9,675
=========  ========  ==============  ========  ========  ========  ========  ==========  =========

.. [#] Synthesis' own estimate of the layout; its report on ideal clocks and
   fan-out wires reads -248 ps, mostly on port paths.
.. [#] Routed runs give the whole sign-off run's figures instead: the worst
   setup and hold slack over both modes at SS, TT and FF, on propagated
   clocks and extracted wires. DRC counts the router's own markers, and
   overflow the global route's gcell edges over the capacity that the 25%
   layer adjustment leaves, by one track each and each with free tracks. Route-3 passed sign-off.
.. [#] Route-4 ran only the slack, clocks, electrical and routing checks of
   sign-off, which passed.
.. [#] Route-5 (fdcb3c2) ran only the slack and electrical checks. Slack
   passed, and electrical failed on 32 scan-enable pins over the cells'
   320 ps slew limit at SS, which route-6 (067ddca) repairs in the ECO
   stage. Route-6 passed the whole sign-off, and rel-1.0, release 1.0,
   rebuilt it from a clean checkout of 66e85d4. The area of route-5 is the
   flow's own count of its final stage. Rc-1 (6abe06e) and rel-1.0.1,
   release 1.0.1 (283188b), rebuilt the same layout from clean checkouts
   and passed the whole sign-off; rc-1's clone had no locked limits beside
   it, so its lock check was not applicable.
.. [#] F2 ran the slack, clocks, electrical and routing checks and u2 the
   slack check alone (runs so-f2 and so-u2); both passed. Their areas are
   the flow's own count. U2's build inputs are those of release 1.1 except
   its record files: a whole sign-off run with --record on that build
   passed and wrote runs/signoff.csv. Rc-1.1 (2a19ea4) and rel-1.1,
   release 1.1 (798d3f3), rebuilt the same layout from clean checkouts and
   passed the whole sign-off; 798d3f3 adds the review's changes to the
   useful skew step, which pick the same branches. The
   trials of release 1.1 that no sign-off check judged are listed in their
   records: power_recovery.rst (x1 to x12, c1 to c7, t0 to t7, s1 to s3),
   route_margin.rst (ra0 to rm1) and sram_clock_slew.rst (slew-0 to
   slew-5).
.. [#] B1 to b3 are release 1.2's layouts with spare cells
   (runs/spare_cells.rst). B1's sign-off run (so-b1) stopped at every
   check that reads the netlist, on a tie cell and net of one name; b2 was
   b1 with the cell renamed, and b3, the release, passed the whole sign-off
   (so-b3). B1's figures are the flow's count at its final stage, b3's the
   sign-off's, both with the spares. The trial sp1 is listed in its
   record.
.. [#] The ECO runs give the ECO stage's own figures on the layout that it
   started from: eco-a to eco-c on b1, from the stage's summary on
   extracted wires, and eco1 on b3, release 1.2, whose whole sign-off run
   (so-eco4) passed. The overflow of an incremental route is not judged
   (runs/eco1.rst). Rel-1.2, release 1.2 (e99d45b), rebuilt b3 and ECO 1
   (rel-1.2/1) from a clean checkout byte for byte, and both passed the
   whole sign-off (runs/release_1_2.rst). Eco1-r ran the ECO stage of
   commit d936437 on b3 and wrote rel-1.2's ECO 1 byte for byte.
.. [#] Ga-1 to t8 are runs of the 1.6 GHz grade (runs/grade_1g6.rst), timed
   at 625 ps. Ga-1 times release 1.2's layout at 625 ps with the flow's
   extracted wires, and counts the area of that layout. G1 and g4 stopped
   at the global route, with the edges given still over the adjusted
   capacity; g1's figures are those of its clock tree stage. G2, g3, g5 and
   t7 give the flow's own figures at the final stage. G6 and g7 give their
   whole sign-off runs' figures (so-g6 failed the frozen table on the pins,
   so-g7 passed). T7 ran at four threads, and t8 gave g7's tree and layout
   again. Meq-1 ran make mutants-equiv on the RTL of release 1.2: five of
   the six survivors were decided, and mutant 5 was still undecided after
   1,501 s. Rel-1.3, release 1.3 (5bb1640), rebuilt release 1.2, ECO 1 and
   g7 from a clean checkout byte for byte, and all three passed the whole
   sign-off (runs/release_1_3.rst); its row gives the grade's figures.
   Rb-1 did the same from a clean checkout of bf3bf30, byte for byte
   again (runs/release_1_3.rst, section 4). Lane-8 and lane-9 left mutant
   5 undecided after 10,000 s in Yices and in abc pdr
   (runs/mutant_survivors.rst, section 7.2).
.. [#] Gp-7 is the grade with its flops returned to drive 1 and LVT after
   the global route (runs/grade_1g6.rst, section 8); its row gives the
   whole sign-off run so-g8 on that layout, rebuilt in build/smp_1g6. The
   trials gp-1 to gp-6 are listed in that record. L2-6 and l2-8 are the
   two-lane derivative's layouts (runs/smp_lanes2.rst) with their whole
   sign-off runs so-l2-1 and so-l2-2; l2-6's views failed the project's
   check, and l2-8 is the one kept. The trials l2-1 to l2-5 and l2-7 are
   listed in that record, and the area is the standard cells' without the
   18 SRAMs (12,640 um2). Rel-1.4, release 1.4 (6ecbd5f), rebuilt release
   1.2, ECO 1's layout, the grade and the derivative from a clean checkout
   byte for byte, and the grade and the derivative passed the whole
   sign-off (runs/release_1_4.rst); its row gives the derivative's figures.
   Rel-1.5, release 1.5 (13272fe), rebuilt all four layouts byte for byte
   with one set of stage scripts (run mg-1 had shown each merge a no-op in
   the working folders), and all four passed the whole sign-off and every
   own check (runs/release_1_5.rst); its row gives the derivative's figures.
.. [#] G21 is the grade's working layout of release 2.1, with the whole
   sign-off run so-g21 on it in the build folder. Rel-2.1, release 2.1
   (a1448f1), rebuilt the working layouts b21, g21 and l21 byte for byte
   from a clean checkout, and all three passed the whole sign-off; its row
   gives the base's figures, and runs/release_2_1.rst the others.

2 Records
=========

The runs that decided something are described in records of their own.

=========================  ===================================================
Record                     Decision
=========================  ===================================================
first_synthesis.rst        cell count and LANES, outline, edge twiddle RAMs
placement_repair.rst       setup repair once the placement is legal
rtl_margin.rst             RTL changes for margin at placement, kept as they are
scan_enable_tree.rst       OpenROAD's options alone, and the scan_en tree
sram_clock_taps.rst        where the SRAM clock gates join the clock tree
first_signoff.rst          shift hold of scan_en, SRAM pair spacing, sign-off
release_1.rst              the whole rebuild from a clean checkout passes
global_route_overflow.rst  stream pin spacing, global route without overflow
scan_hold_buffers.rst      scan chains reordered by clock net after the tree
sram_clock_lead.rst        SRAM clock drivers, lead and clock transition limit
mutant_survivors.rst       proofs of the surviving mutants, top and unit scope
margins.rst                worst setup and hold paths of the final layout
handoff_views.rst          abstract, hand-off constraints, views and their bound
release_1_0.rst            release 1.0, rebuilt and signed off
power_reconcile.rst        SRAM power measured, power set against the sign-off's
release_1_0_1.rst          release 1.0.1, rebuilt and signed off
power_breakdown.rst        where release 1.0.1's power goes, and SRAM accesses
twiddle_row_hold.rst       twiddle reads of a held row skipped, rewrite case
power_recovery.rst         clock tree, sizing and synthesis for power
sram_clock_slew.rst        wide SRAM clock wires, the 60 ps slew target
route_margin.rst           placement against the global route's extra rounds
release_1_1.rst            release 1.1, rebuilt and signed off
spare_cells.rst            spare-cell clusters of release 1.2, SRAM lead
eco1.rst                   ECO 1 on the spares, three implementations
release_1_2.rst            release 1.2 and ECO 1, rebuilt and signed off
grade_1g6.rst              the 1.6 GHz grade: analysis, trials, pins, power
release_1_3.rst            release 1.3 and the grade, rebuilt and signed off
smp_lanes2.rst             the two-lane derivative: synthesis, outline,
                           floorplan, closure, views and sign-off
release_1_4.rst            release 1.4: the derivative and the grade,
                           rebuilt and signed off
history.rst                releases 1.0 to 1.4, what each changed, its run
                           and what it left open
port_buffers.rst           the stream port cell distance and its check
ci_time.rst                where CI's time goes, and its lanes
release_1_5.rst            release 1.5: one set of stage scripts, all four
                           levels rebuilt and signed off
release_2_0_function.rst   release 2.0's overrange flag in the RTL, the
                           cases and their comparison with release 1.5's
pin_lists.rst              pin lists from release 1.5's floorplans and the
                           frozen checks against release 1.5
grid_2_0.rst               the grid below M8 of the second base
release_2_0_layout.rst     release 2.0's layouts, their power and sign-off
release_2_1.rst            release 2.1: ports quiet in reset, mode shift in
                           CI, the layouts rebuilt and signed off
=========================  ===================================================

3 Pictures
==========

smp_floorplan.png shows the floorplan of place-4 and smp_place.png its
placed cells. smp_route.png shows the routed layout of release 1.2. The
power grid is left out of all three. smp_eco1.png shows ECO 1 on release
1.2: the used spares as red squares, the new nets' routed wires in blue,
the spare clusters in grey and the SRAMs outlined. smp_1g6.png shows the
routed layout of the 1.6 GHz grade (g7), drawn the same way as
smp_route.png, and smp_lanes2.png that of the two-lane derivative (l2-8).
smp_2_0.png, smp_1g6_2_0.png and smp_lanes2_2_0.png show release 2.0's
layouts b20-5, g20-3 and l20-5 in the same way, and grid_2_0_smp.png,
grid_2_0_smp_1g6.png and grid_2_0_smp_lanes2.png the grid trials of gr-5. smp_2_1.png,
smp_1g6_2_1.png and smp_lanes2_2_1.png show release 2.1's layouts, which
rel-2.1 rebuilt byte for byte from b21, g21 and l21.
