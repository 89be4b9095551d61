==================================================
SRAM clock pin slew (slew-0 to slew-5)
==================================================

1 Runs
======

Release 1.1 keeps the worst clock tree pin at 60.0 ps or less at SS in
both modes, 5 ps inside the 65 ps limit of the specification, section
10.5, and keeps the SRAM clock lead of section 10.4. Every run below
started from the placement of the working tree's build on commit 0fa1b3f
(with the flow's uncommitted scan order changes of that time) and ran the
clock tree stage to the final stage with a skew bound of 40 ps. Slew is the clock
slew check (scripts/clock_slew) on the final DEF and its extracted
parasitics. Lead is the registers' mean clock arrival less the SRAM clock
arrival at SS (6_final_sram_clocks.txt).

=========  ==================================================================
Run        Change of the SRAM clock wires
=========  ==================================================================
slew-0     none, the layout of build/smp (the same DEF and SPEF)
slew-1     non-default rule of double width and double spacing on all layers
slew-2     0.12 um on M4 and M5, 0.16 um on M6 and M7, double spacing
slew-3     0.12 um on M5, 0.16 um on M7, set before the tap search
slew-4     as slew-3, set after the tap search (kept)
slew-5     as slew-3, and late taps ranked after early ones (not kept)
=========  ==================================================================

2 Cause
=======

In slew-0 the worst pin was the clock pin of bank 0 at 65.6 ps at SS,
over the 65 ps limit, and banks 5 and 6 followed at 55.8 and 54.7 ps.
Each north SRAM gate stands just south of the north row and drives a
single wire 44 to 51 um up the pin channel to the 25 fF clock pin. Six
of the eight wires ran on M7. Bank 0's ran its whole length on M5, and
bank 6's ran 14 um on M5 before it turned to M7. A minimum wire on M5
has about 1.5 times the resistance per micron of one on M7 (19.3 against
12.5 ohm/um in the platform's values). Bank 5's wire jogged three times
between M6 and M7 and took 12 vias. The extracted wires were as follows.

======  ==========================  =======  ===========  =============
SRAM    Layers (um)                 R (ohm)  Wire C (fF)  Pin slew (ps)
======  ==========================  =======  ===========  =============
bank 0  M5 44.4, M6 6.5             1005     5.8          65.6
bank 1  M7 44.8                     666      5.9          51.7
bank 5  M7 45.9, M6 2.2, M5 0.7     745      7.1          55.8
bank 6  M5 14.2, M7 29.7, M6 1.2    754      5.7          54.7
======  ==========================  =======  ===========  =============

Slew is at SS in mode func.

The gates' own output slew was 46.6 to 51.1 ps. The grid's M7 straps
come in pairs every 10.8 um, and two pairs cover the wires that took M5.
Bank 0's gate stands at x = 26.7 um and its wire ran at x = 27.4 um,
under the pair from 26.4 to 28.0 um. Bank 6's clock pin lies at
x = 145.5 um, under the pair from 145.2 to 146.8 um. A wire cannot run
on M7 beneath a strap, so these wires ran on M5 where they lay in a
strap's column. How far they did so changed from run to run, and in
slew-4 bank 6's wire ran its whole length on M5. Release 1.0.1 had its
worst pin at bank 6 (62.0 ps, runs/release_1_0_1.rst).

3 Trials
========

A doubled width (slew-1) left every segment of the 20 nets at the minimum
width and without the extra spacing. The router wrote them as taper,
because the kit's width tables allow 0.024, 0.12 and 0.216 um on M4 and
M5 and 0.032, 0.16 and 0.288 um on M6 and M7, and no width in between.
Bank 0 stayed at 64.7 ps. The same happened in release 1.0
(runs/sram_clock_lead.rst, section 2).

Table widths on M4 to M7 with double spacing (slew-2) did not route. The
detailed route still held 8 violations after three minutes, most of its
time spent on the clock net of bank 10, and the run was stopped. Table
widths on the vertical layers M5 and M7 alone (slew-3) routed with no
violation, and the short horizontal pieces on M4 and M6 keep the minimum
width.

Set before the tap search, the rule made the estimated SRAM arrivals
faster, so the search took other taps for ten SRAMs, and the routed
leads of banks 10 and 11 fell to 44.1 and 44.2 ps. Set after the search
(slew-4), the taps are those of slew-0 for all twenty SRAMs. Slew-5 tried
to repair the lead in the tap search, where a try that lands more than
7 ps after the aim was ranked behind every earlier try. It left bank 11
at 48.1 ps and put bank 9 and lane 1 131 to 134 ps ahead, so it was
not kept.

4 Fix
=====

The clock tree stage (flow/cts.tcl, end of the section that hangs the SRAM
gates back on the tree) gives the 20 gate output nets a non-default rule
of 0.12 um on M5 and 0.16 um on M7, after the taps are chosen. Bank 0's
wire, again on M5 for 44.4 um, came to 324 ohm and 8.7 fF, and bank 1's
on M7 to 218 ohm and 9.2 fF. The DEF reader of the GDS step, with the
settings of flow/gds.py, draws the rule's widths (0.120 um on M5 at banks
0 and 6, 0.160 um on M7 at bank 1). The GDS itself was not written. The
flow of the working tree, run again from the placement, gave a final DEF,
SPEF and netlist equal to those of slew-4.

5 Result
========

The worst pin of the tree at each corner and mode is listed below (clock
slew check, 12,102 pins).

===========  ==============================  ==============================
Corner       slew-0                          slew-4
===========  ==============================  ==============================
func SS      65.6 ps, bank 0 clock pin       52.4 ps, ram_clock_driver_10/A
func TT      58.8 ps, bank 0 clock pin       40.0 ps, ram_clock_driver_10/A
func FF      55.3 ps, bank 0 clock pin       37.8 ps, bank 11 gate CLK
shift SS     65.6 ps, bank 0 clock pin       52.4 ps, ram_clock_driver_10/A
shift TT     58.8 ps, bank 0 clock pin       40.0 ps, ram_clock_driver_10/A
shift FF     55.3 ps, bank 0 clock pin       37.8 ps, bank 11 gate CLK
Worst SRAM   65.6 ps (bank 0, SS)            42.6 ps (bank 0, SS)
===========  ==============================  ==============================

::

    FAIL clock_slew func  SS: 12102 pins, worst 65.6 ps at u_engine.banks[0].u_bank.u_sram.u_ram/clk (fakeram_256x64), limit 65 ps, 1 over
    PASS clock_slew func  SS: 12102 pins, worst 52.4 ps at ram_clock_driver_10/A (BUFx12f_ASAP7_75t_L), limit 65 ps, 0 over
    PASS clock_slew func  SS: worst 52.4 ps against the target of 60.0 ps
    PASS clock_slew shift SS: worst 52.4 ps against the target of 60.0 ps

The first line is slew-0 and the others slew-4. The north SRAM clock pins
now lie at 39.0 to 42.6 ps at SS, below their gates' outputs (48.8 to
52.4 ps), and the worst pins of the tree are the inputs of the SRAM
drivers and of the tree's buffers.

The SRAM clock leads at SS, in ps, are listed below.

===========  =========  =========  =========
SRAM         slew-0     slew-3     slew-4
===========  =========  =========  =========
bank 0       77.3       82.8       83.3
bank 1       83.3       83.6       85.6
bank 2       89.0       75.4       91.3
bank 3       76.9       77.5       80.1
bank 4       84.1       85.2       86.5
bank 5       81.9       87.6       85.5
bank 6       84.4       80.7       87.6
bank 7       86.6       78.5       89.1
bank 8       84.2       83.5       84.9
bank 9       84.7       64.1       85.4
bank 10      46.4       44.1       46.7
bank 11      88.3       44.2       87.1
bank 12      53.5       53.2       53.9
bank 13      54.2       54.0       54.2
bank 14      64.5       67.6       65.0
bank 15      64.2       69.3       64.9
lane 0       57.5       87.2       56.0
lane 1       63.1       60.7       62.4
lane 2       94.2       65.3       94.2
lane 3       88.0       67.3       87.7
===========  =========  =========  =========

The flow's own figures of the final stage (6_final_summary.txt) and the
workload power at TT (scripts/power_check --runs workload) were as
follows.

===============================  ==========  ==========
Figure                           slew-0      slew-4
===============================  ==========  ==========
Setup WNS, SS                    +23.8 ps    +23.4 ps
Hold WNS, both corners           +7.4 ps     +5.4 ps
Cells                            60,885      61,124
SLVT cells                       8,167       9,487
Slew misses, final stage         1           0
Router DRC markers               0           0
Workload power, cells            35.837 mW   36.029 mW
Clock tree power, workload       6.333 mW    6.349 mW
Leakage, workload                0.170 mW    0.187 mW
===============================  ==========  ==========

The slew miss of slew-0 is bank 0's clock pin (65.59 ps against 65.00 ps
in 6_final_electrical.txt). It also started the ECO stage, whose hold
repair took hold from +5.2 to +7.4 ps. Slew-4 entered the ECO stage with
hold at +5.4 ps and nothing to repair, so the stage left the layout as it
was. Its worst hold path runs between two twiddle registers of lane 3 and
touches no SRAM.

The wider wires add 0.016 mW to the clock tree. The other 0.18 mW comes
from the setup repair that follows the tree. It met the same 278
endpoints in both runs and ended with 1,320 more SLVT cells in slew-4.
The trials moved that count by as much on changes of the SRAM clock
wires and taps alone (8,636 in slew-1, 9,488 in slew-3, 10,066 in
slew-5), so it follows the repair's course more than the wires' load. No
run separated the two.

6 Open
======

- Bank 10 is 46.7 ps ahead in slew-4 and was 46.4 ps ahead in slew-0,
  under the 50 ps of section 10.4. Its tap search found no tap within
  7 ps of the aim (the nearest landed 10.5 ps late on estimated wires),
  and the routed clock came about 12 ps later than the estimate. The
  lead falls short with the unchanged taps, so it is not caused by the
  wider wires, and it stays open.
- The sign-off's routing check was not run on slew-4, because it reads
  the project's build folder. The router's own report was clean. A bare
  run of OpenROAD's detailed-route checker over the north band (y above
  120 um) gave 114 markers in slew-4 against 90 in slew-0, mostly on M2
  and M3 in the pin channels. None lies on an SRAM clock net. The
  sign-off's notes say that such a bare run also reports false markers
  at its tiles' edges, and the markers were not sorted further.
- The specification, section 10.5, still says that the north SRAM clock
  pins are the slowest of the tree, which no longer holds.
- The sign-off's slack, clocks and electrical checks were not run on
  slew-4. Its timing figures above are the flow's own.
