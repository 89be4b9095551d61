==========================================
First synthesis and outline (synth-1)
==========================================

1 Size
======

The first synthesis of the committed RTL (613dd0d) gave 55,947 cells, of
which 9,683 are registers and 20 are SRAMs. The RTL builds four lanes only
(the engine refuses any other LANES), so LANES is 4. The count is 34% under
the planned 85,000, and the planned size in the documents is to be corrected
to it. The cells by kind are as follows.

====================  ========  ==========
Kind                  Cells     Area (um2)
====================  ========  ==========
Flops                 9,683     2,825.9
Other logic           23,270    2,692.7
XOR and XNOR          6,355     1,021.6
Adder cells           5,060     1,015.6
Inverters, buffers    11,391    552.9
Clock gates           167       46.3
Tie cell              1         0.0
SRAMs (Liberty area)  20        13,759.4
====================  ========  ==========

The flavours split as below. SLVT is 1.5% of the standard cells against the
limit of 25%, because synthesis prices an SLVT cell 60% above its LVT twin.

=======  ========  ==========
Flavour  Cells     Area (um2)
=======  ========  ==========
LVT      55,074    8,030.4
SLVT     853       124.6
=======  ========  ==========

All 167 clock gates that the RTL instantiates are kept. Synthesis estimated
that the clock is met with 2 ps to spare.

2 Outline
=========

The floorplan stage derives the outline from the synthesized area. Every flop
becomes a scan flop (SDFH for DFFHQN), which adds 0.073 um2 a flop. The
derivation for synth-1 is given below.

=====================================  ==========
Item                                   Value
=====================================  ==========
Standard cells after synthesis (um2)   8,155.1
Growth by scan flops (um2)             705.9
A_cells (um2)                          8,861.0
SRAMs, 20 x 16.72 x 42.0 (um2)         14,044.8
Core target, (A_cells + SRAMs) / 0.63  36,358.4
Core height (um)                       171.720
Core width (um)                        211.734
Utilization (%)                        63.00
Core margin, east-west (um)            4.158 and 4.158
Core margin, north-south (um)          2.160
Die (um)                               220.050 x 176.040
Die ratio                              1.25000
Pin channel (um)                       8.012
=====================================  ==========

The core height is 42.12 um plus a whole number of 2.16 um steps (0.27 um rows
that meet the 0.048 um M4 tracks of the SRAM pins), which puts the north SRAM
row on the placement grid 0.12 um under the core's top. The width is then the
core target over the height on the 0.054 um site grid, and the east-west margin
keeps the die at 1.25:1.

3 South row
===========

Five pairs of SRAMs in the south row are 207.34 um wide, which left 4.39 um of
the 211.73 um core, under the 10 um that the plan requires. T1 and T3 therefore
stand on the west and east edges above the south row, and set B is centred as
four pairs. T0 stands below A0 and T2 above T3, all with their pins facing the
core. This leaves 1 to 2 um of edge between the stacked SRAMs for the stream
pins, so the pin placer first failed on the RTL as it stood before its commit:

::

    [WARNING PPL-0110] Constraint has 73 pins, but only 51 available slots.
    [WARNING PPL-0110] Constraint has 73 pins, but only 28 available slots.
    [ERROR PPL-0111] 2 constraint(s) does not have available slots for the pins.

The stream pins now take the whole west edge below T0 and the whole east edge
below the keep-out, on M6 alone, which passes over the edge SRAMs. The north
row ends 10.0 um short of the keep-out.

4 Not checked
=============

The outline follows every synthesis until the RTL is frozen; with the RTL of
c982b55 the core is 211.518 um wide and the die is unchanged. No routing was
run.
