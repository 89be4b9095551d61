==============================================
Spare cells of release 1.2 (sp1, b1 to b3)
==============================================

1 Design
========

Release 1.2 keeps the RTL of release 1.1 (cd27935) and lays it out again
with a reserve of spare cells, so that a late change of function costs
metal masks only. The plan is the specification's, section 10.7: thirty
clusters of 33 spares and a tie cell, an even grid about 30 um by 24 um over
the free core and two clusters beside the registers of the ingress, loader,
configuration unit, sequencer, metrics unit and egress, each in four rows
between two M5 strap columns and none in the crossbar band. The stage
(flow/spares.tcl) runs in the placement stage after global placement and
scan stitching. Every run below used eight threads.

2 Runs
======

Sp1 was a trial of the stage with three NAND4 and three NOR4 gates a
cluster. It placed 960 spares, and the final layout met setup by 30.0 ps
and hold by 9.1 ps at the flow's own count, with 202 tracks on 192 edges
left after the global route's normal rounds.

B1 took four of each, because a compare of a 16-bit field needs ten
four-input gates and a likely change at the streams compares samples or
fields. It placed 990 spares and 30 tie cells (111.5 um2), and its final
stage met setup by 28.3 ps and hold by 8.8 ps, with 222 tracks on 206
edges after the normal rounds. Its sign-off run (so-b1) stopped at every
check that reads the netlist.

::

    ERROR rtl          0 of 1 items passed, 21 s
            error run: yosys exited with 1: .../layout/final.v:259586: ERROR: Cannot add
            cell `\spare_c00_tie' because a signal with the same name was already created

The tie cell and its net were both named spare_c00_tie. B2 names the cell
spare_c00_tielox1_0 and leaves the layout as it was. The project's own
checks then passed on it, but for the SRAM clock lead.

::

    FAIL check_sram_lead: u_engine.lanes[0].u_twiddle.u_sram.u_ram leads by 45.3 ps, under 50 ps

The placement with spares moved the tree's taps, and the two taps that
reach lane 0's twiddle RAM early stood 98 and 111 um from its gate. With the
SRAM clock driver 30 um out from the tap, the gate's pin came to 60.4 ps
and 57.6 ps of slew at the estimate, over the stage's 55 ps, so the stage
took a tap 30 ps late. B3 tries such a tap again with the driver at the
midpoint, where both wires are shorter, and judges the slew of the tap net
at the driver as before. Lane 0's RAM then took the early tap (48.4 ps of
slew), and every SRAM met the lead.

3 Result
========

B3 is the layout of release 1.2. Its whole sign-off run (so-b3) gave
SIGNOFF PASS with 29 checks.

::

    PASS  routing      5 of 5 items passed, 534 s
    PASS  drc          3 of 3 items passed, 737 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are listed below beside those of release 1.1 (rel-1.1). Power
is make check-power's, at TT on the routed netlist.

==============================================  ===========  ===========
Item                                            rel-1.1      b3
==============================================  ===========  ===========
Setup at SS, sign-off (ps)                      +38.7        +26.4
Hold at FF, sign-off (ps)                       +8.9         +7.9
Standard cells, workload (mW, at most 34.2)     34.110       34.101
Idle / workload (at most 15%)                   8.1%         7.7%
Quarter rate / workload (at most 40%)           31.7%        31.4%
Flops behind clock gates (at least 92%)         96.4%        96.4%
Worst clock-tree pin at SS (ps, at most 60)     52.3         58.5
SRAM clock lead at SS (ps, at least 50)         62.4 to 94.6 50.6 to 129.4
Normal global-route rounds (tracks on edges)    249 on 224   233 on 220
Extra global-route rounds                       5            4
Hold buffers                                    1,612        1,843
Cells after layout, spares and ties apart       60,595       60,747
Spares and tie cells                            none         1,020
SLVT share                                      11.6%        10.4%
Static IR drop                                  1.79%        1.79%
Sign-off power (mW)                             202.8        202.7
==============================================  ===========  ===========

The spares take 111.5 um2, 1.15% of the standard-cell area, and 0.001 mW
of leakage in the workload at TT, which the power check measures apart by
name. Their tie cells drive every input, so none of them switches. The
sign-off's structure, equivalence, crossings, power and LVS checks read
the spares like any other cells and report nothing of them: a tied input
and an open output are allowed, and the equivalence check compares
registers and ports, which no spare drives.

4 What failed or stayed weak
============================

- Three figures kept their limits by a thin margin: the worst clock pin at
  SS (58.5 ps against 60 ps, at the input of the midpoint driver of bank
  0's SRAM), the lead of lane 1's twiddle RAM (50.6 ps against 50 ps) and
  the standard-cell power (34.101 mW against 34.2 mW).
- Setup at sign-off fell from +38.7 to +26.4 ps and hold buffers rose by
  231. The spares and the new SRAM clock drivers moved the tree, and the
  paths were not worked on again.
- The specification's even grid leaves 230 of the 9,990 registers more
  than 25 um from a cluster, the farthest 30.3 um, and standard cells up to
  45 um.
- The loader lies in the crossbar band, so its clusters stand at the band's
  edge. ECO 1 used every four-input spare within 25 um of the loader's word
  registers (runs/eco1.rst).
