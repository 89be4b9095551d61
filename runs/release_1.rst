=============================================
Whole rebuilds from a clean checkout
=============================================

1 Run
=====

``make signoff THREADS=8`` ran in a fresh clone of commit 95f5d4d (RTL
431e921) with an empty home folder and an empty build folder. It rebuilt
synthesis, floorplan, placement, clock tree, global and detailed route, the
ECO stage, fill, the GDS and the views, then ran the whole sign-off and the
project's own checks. It took 31 minutes. The layout came out equal to that
of route-3: the same cells, slacks and figures, and the record check found
every figure within its band of runs/signoff.csv.

2 Sign-off
==========

The sign-off command's verdict line was as follows.

::

    PASS  slack        36 of 36 items passed, 204 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  drc          3 of 3 items passed, 935 s
    PASS  mutants      2 of 2 items passed, 1069 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp: 28 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults

Lock was not applicable because the clone held no locked limits to compare,
and the locked limits file itself was read through the configuration. The
main figures are listed below. Slacks at the SRAMs rest on their typical-only
model and are estimates.

================================  ==================
Figure                            rel-1
================================  ==================
Setup, func, SS                   +32.0 ps
Hold, func and shift, FF          +5.9 ps
Setup, shift, SS                  +419.5 ps
Port-register skew                26.2 ps
Clock-pin slew at TT              34.5 ps
IR drop                           1.79%
Router and deck markers           0 and 0
Cells, standard-cell area         66,828, 9,973 um2
================================  ==================

3 Own checks
============

The project's checks passed on the routed netlist and layout.

::

    PASS check_floorplan: 10 checks
    PASS  SLVT share   8522 of 66828 standard cells are SLVT (12.8%, limit 25%)
    PASS  gated flops  9631 of 9954 flops are clocked from a clock gate
          through buffers only (96.8%, target 92%)
    PASS scan_flush: 16 chains, 622 to 623 flops, 1262 shift cycles
    PASS reset_x: control outputs known after reset (netlist, 66848 instances)
    idle / workload 8.3% (limit 15%), quarter / workload 31.8% (limit 40%)

The power check read the routed netlist with its extracted parasitics at TT.
The kit has one set of extraction rules, so the slow SPEF serves the typical
corner. The workload took 36.19 mW of standard-cell power, the quarter-rate
run 11.49 mW and the idle run 3.00 mW.

4 Not met or not checked
========================

The global route's last pass reported 7 tracks over on 7 gcell edges (six
entries in its congestion report), each one track over the capacity that the
25% layer adjustment keeps free and each with free tracks left. The detailed
route closed with no marker. The north-row SRAM clocks arrive 21 to
31 ps ahead of the registers, short of the planned 50 ps, and their clock-pin
slew of 71 ps at SS is judged by no check.

5 Rel-2
=======

Rel-2 repeated the rebuild on commit 57c72ce, which places the stream pins
four M6 tracks apart (route-4), with ``make flow views`` and a whole sign-off
run with ``--record``, then ``make checks``. It took 31 minutes and gave the
following lines.

::

    PASS  slack        36 of 36 items passed, 274 s
    PASS  ir           2 of 2 items passed, 864 s
    PASS  drc          3 of 3 items passed, 941 s
    SIGNOFF PASS smp: 27 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record
    PASS check_floorplan: 10 checks
    PASS  SLVT share   7474 of 66042 standard cells are SLVT (11.3%, limit 25%)
    PASS  gated flops  9631 of 9954 flops are clocked from a clock gate
          through buffers only (96.8%, target 92%)
    PASS scan_flush: 16 chains, 622 to 623 flops, 1262 shift cycles
    PASS reset_x: control outputs known after reset (netlist, 66062 instances)
    idle / workload 7.5% (limit 15%), quarter / workload 31.2% (limit 40%)

The record check was not applicable in this run, because the run wrote the
figures of runs/signoff.csv. The global route ended with no gcell edge over
its adjusted capacity. The main figures of the two rebuilds are compared
below.

================================  ==================  ==================
Figure                            rel-1               rel-2
================================  ==================  ==================
Setup, func, SS                   +32.0 ps            +35.7 ps
Hold, FF                          +5.9 ps             +5.8 ps
Setup, shift, SS                  +419.5 ps           +429.8 ps
IR drop                           1.79%               1.79%
Global route edges over           7                   0
Cells, standard-cell area         66,828, 9,973 um2   66,042, 9,906 um2
Workload power, TT                36.19 mW            35.80 mW
Idle and quarter-rate shares      8.3%, 31.8%         7.5%, 31.2%
================================  ==================  ==================

6 Rel-3
=======

Rel-3 ran ``make signoff THREADS=8`` in a fresh clone of commit 50b65d8,
which holds the figures of rel-2 in runs/signoff.csv. The layout was the same
as that of rel-2, and the record check found every figure within its band.
It took 32 minutes.

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS smp: 28 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults
    PASS check_floorplan: 10 checks
    PASS check_cells: 2 checks
    PASS scan_flush: 16 chains, 622 to 623 flops, 1262 shift cycles
    PASS reset_x: control outputs known after reset (netlist, 66062 instances)
    PASS power_check: idle 7.5%, quarter 31.2% of the workload's 35.800 mW
