==========================================
agalega-smp specification
==========================================

1 Function
==========

The spectral metrics processor (SMP) takes one coherently sampled record of N
16-bit samples, computes its power spectrum and reports SNR, THD, SINAD and
SFDR. N is 1,024, 2,048 or 4,096, and the record holds M cycles of the test
tone, with M odd and 1 <= M < N/2, so the tone falls exactly on bin M. The
block is one flat ASAP7 hard macro clocked at 1.5 GHz. Ports, packets, status
codes and ordering are given in the interface document (agalega-smp interface).

A record is processed in five phases:

1. The loader packs sample pairs into C = N/2 complex words in bank set A
   and notes any full-scale sample for the record's OVERRANGE flag.
2. Four butterfly lanes run n = log2 C radix-2 decimation-in-frequency passes,
   each reading one bank set and writing the other.
3. The last pass writes the complex spectrum Z in natural order.
4. The split pass forms the N-point real spectrum X from Z and writes the exact
   power of bins 0 to N/2 back to the banks, while the metrics unit reads the
   same power stream.
5. The metrics unit takes four logarithms and sends the result packet.

The reference model (model/) is bit-exact to this document and generates every
test vector and expected result.

2 Clock, reset and modes
========================

The block has one clock, clk, and one reset, rst_n.

============  ============================================================
Mode          Clock and test inputs
============  ============================================================
func          clk at 666.6 ps (1.5 GHz), scan_en = 0; 625 ps (1.6 GHz) in
              the 1.6 GHz grade (section 11)
shift         clk at 10 ns (100 MHz), scan_en a timed input
============  ============================================================

Capture runs at the functional clock with scan_en = 0, so mode func covers it.

rst_n is sampled by a two-flop synchronizer (smp_reset_sync). Its output
feeds a register tree of one level that gives each unit its own synchronous
reset. Every control register has a synchronous reset. Datapath registers have
none and are qualified by reset valid bits. s_axis_tready and the result
stream's valid flags also clear on the synchronizer's output, one edge ahead
of their unit's reset, so that no beat moves at the edge at which the units'
resets first act (agalega-smp interface, section 6, gives the timing). The minimum assertion of 16 cycles covers the
synchronizer (2), the tree (1), the clock-gate override (1), and the deepest
pipeline whose valid bits must clear (the lane, 8), with margin.

A closed clock gate would hide a synchronous reset, so every clock-gate
enable is ORed with a reset-active signal taken from an ungated register of the
reset tree. The effect of a reset on each unit is as follows.

===============  ============================================================
Unit             State after reset
===============  ============================================================
Ingress          not in a packet, dropping beats until a first beat
Loader           beat count zero, OVERRANGE flag cleared
Config           every site unset, twiddle table EMPTY, powers invalid
Sequencer        idle, no pass or split in progress
Lanes, power     pipeline valid bits cleared; data registers keep values
Metrics          idle, accumulators cleared at the next record
Egress           skid buffer empty, no packet in progress
SRAMs            contents kept
===============  ============================================================

3 Number formats
================

Samples x are 16-bit two's complement. The loader forms z[i] = x[2i] + j x[2i+1]
and scales each part by 2^7 into 24 bits, so that a full-scale pair of
magnitude sqrt(2) 2^22 leaves one bit of headroom. Complex words hold
re[23:0] in bits 47:24 and im[23:0] in bits 23:0 of a bank row. Bits 63:48 of
a bank row are written as zero.

Every rounding in the datapath is round half to even, written rhe(v, k) for
v / 2^k rounded to the nearest integer, ties to the even one. Sums and
products are formed exactly before the one rounding.

Twiddle factors are held in the lanes as 17-bit two's complement values with
15 fraction bits, so that +1.0 (32,768) and the negation of -32,768 can be
held. Table entries are Q1.15.

4 Bank maps
===========

Each bank set holds C = 2,048 words in eight SRAMs of 256 rows. A complex word
address a (11 bits) maps to bank b(a) and row r(a) = a[10:3]:

    b(a) = a[2:0] ^ a[5:3] ^ a[8:6] ^ {1'b0, a[10:9]}

So bank bit i is the XOR of the address bits j with j mod 3 = i, and flipping
address bit j flips bank bit j mod 3. Shorter records use the same map with the
unused address bits zero.

The output of the last pass, the split reads, the power writes and READBACK use
the modified map

    b'(a) = b(a) ^ (a[n-1] << ((n+1) mod 3)),   n = log2 C

with the same row r(a). The model enumerates every cycle's accesses and finds
no bank conflict under these maps (section 6).

5 Radix-2 passes
================

5.1 Schedule
------------

Pass p (p = 0 to n-1) pairs addresses that differ in bit s = n-1-p. Pass 0
reads set A and writes set B, and the sets alternate. For the pair (a, a + 2^s)
with bit s of a zero, inputs u and v, the pass writes

    u' = rhe(u + v, 1)
    v' = rhe((u - v) W, 16)     (W with 15 fraction bits, halving included)

to the same addresses of the other set, with real and imaginary parts rounded
separately after the exact complex product. The twiddle is W = W_4096^e with

    e = (a mod 2^s) << (11 - s)

which is independent of N and lies in [0, 2,048). In the last pass (s = 0)
e = 0 and W = 1.

5.2 Lanes and cycles
--------------------

In a pass with span bit s, let r = s mod 3 and let t1 < t2 be the two bits of
{0, 1, 2} other than r. Each cycle takes the eight words whose addresses share
all bits except s, t1 and t2. Cycle c (0 to C/8 - 1) deposits c, low bit first,
into the address bits other than s, t1 and t2 to give the base address. The
eight words lie in eight different banks, as do the eight writes.

Each of the four pairs of a cycle lies in two banks that differ in bank bit r.
Lane l takes the pair whose banks, apart from bit r, equal l (bit r removed and
the two remaining bits read in order). The word with bit s zero (u) sits in the
bank whose bit r equals bit r of b(base); the lane swaps its operands when that
bit is one. Each lane operand therefore chooses among three banks (one for each
residue r), a set, and a swap. In a regular pass the outputs return to the same
two banks of the other set, in place.

The last pass (s = 0) writes output word a to address bitrev_n(a) under b', so
that Z is stored in natural order. Its write crossbar can route any lane output
to any bank.

5.3 Timing
----------

A pass issues C/8 read cycles. The bank write register loads 8 cycles after
the bank read address register, and the SRAM writes at the next edge, so the
lane latency is 9 cycles against a limit of 10. The stages are the address to
the SRAM, the SRAM read into the bank output register, the read crossbar, add
and subtract, two multiply stages with the final carry-propagate add in the
second, round and halve, and the write crossbar into the bank write register.
Each pass drains before the next begins, so a pass takes C/8 + 9 cycles
(265 for N = 4,096). The twiddle for each butterfly comes from the lane's own
twiddle RAM, or from the row that the lane already holds (section 6), ahead
of the data.

6 Twiddle table
===============

The table holds entries k = 0 to 511 of W^k = exp(-2 pi i k / 4,096) in Q1.15,
as written by TWIDDLE_WRITE, identical in the four lane RAMs. Row r holds
entries 2r and 2r+1. A lane forms W_4096^e for any e in [0, 2,048] as follows,
with q = e[10], e1 = e mod 1,024 and T[k] = (re, im) the table entry.

=====================  ================================================
Range of e1            W' = W_4096^e1
=====================  ================================================
e1 = 0                 (+32,768, 0), exactly 1; entry 0 is not read
1 <= e1 <= 511         T[e1]
e1 = 512               (+23,170, -23,170), a constant of the lane
513 <= e1 <= 1,023     (-T[m].im, -T[m].re), m = 1,024 - e1
=====================  ================================================

If q = 1, W = -j W' = (W'.im, -W'.re); otherwise W = W'. The value e = 2,048
does not occur. The table written by the model's vector generator has
re = min(round(32,768 cos(2 pi k/4,096)), 32,767) and
im = max(round(-32,768 sin(2 pi k/4,096)), -32,768), but the block uses
whatever was written. A table entry of magnitude above 1 + 2^-15 is not
supported, and the powers and metrics of a record that uses one are
undefined.

A lane reads its RAM only for a row other than the one it read last, because
the entry register still holds that row. A table write and a reset clear the
held row, and W^0 and W^512 leave it as it is.

7 Split pass and powers
=======================

After the last pass Z = FFT_C(z) / C sits in natural order under b' in the
set that pass wrote (set B for n odd, set A for n even). The split pass takes
pairs k = 0 to C/2 in order, one pair a cycle. It reads Z[k] and Z[(C-k) mod C]
(one read for k = 0 and k = C/2) through the split read selects into lane 0,
and forms

    A = Z[k],  B = conj(Z[(C-k) mod C])
    S = A + B,  D = A - B
    T = D (W.im - j W.re),  W = W_4096^(k << (12 - log2 N))
    X1 = rhe(2^15 S + T, 16),  X2 = rhe(2^15 S - T, 16)

X1 is bin k of the N-point spectrum of the record scaled by 1/C, and X2 is the
conjugate of bin C-k (for k = 0, bin N/2). Their parts keep 25 bits. The two
power units compute the exact powers P = re^2 + im^2 (48 bits, below 2^47).

===========  =====================================================================
Pair         Writes
===========  =====================================================================
k = 0        P[0] = abs(X1)^2 to address 0, and P[N/2] = abs(X2)^2 is held
0 < k < C/2  P[k] = abs(X1)^2 to address k, P[C-k] = abs(X2)^2 to address C-k
k = C/2      P[C/2] = abs(X1)^2 to address C/2, and the second power unit idles
===========  =====================================================================

Powers of bins 0 to N/2 - 1 go to the other set at their natural addresses
under b'. P[N/2] goes to the source set at address 0 (bank b'(0) = 0, row 0),
which Z[0] leaves free, after the last split read. READBACK reads bin k < N/2
from the power set at address k and bin N/2 from that row.

8 Metrics
=========

8.1 Bin classes
---------------

The metrics unit reads the powers as the split pass produces them. Bins 1 to
N/2 - 1 hold half of their tone's power and bin N/2 holds all of it, so the
sums use weighted powers Q[k] = 2 P[k] for 1 <= k < N/2 and Q[N/2] = P[N/2].
Bin 0 (DC) is excluded from every sum and from the spur search.

Harmonic h (h = 2 to HARM+1) folds into the first Nyquist zone at
f_h = (h M) mod N, replaced by N - f_h if it exceeds N/2. With M odd and
h <= 10 the harmonic bins are distinct and never 0, N/2 or M.

================  ============================================================
Quantity          Definition (64-bit unsigned)
================  ============================================================
Ps                Q[M]
Ph                sum of Q[f_h] over the harmonics
Pn                sum of Q[k], 1 <= k <= N/2, k not M and not a harmonic
Pspur             the larger of the largest Q over the harmonic bins and the
                  largest Q over the other bins (1 <= k <= N/2, k not M)
SPUR              the smallest k at which Pspur is reached, a harmonic bin
                  when a harmonic is the larger, whatever the order in which
                  the powers arrive
================  ============================================================

8.2 Logarithm
-------------

For an integer x >= 1 let e = floor(log2 x) and m = floor(x 2^(8-e)) - 256,
the eight bits below the leading one. Then

    L(x) = 4,096 e + T2[m],  T2[m] = floor(4,096 log2(1 + m/256) + 1/2)

T2 has 256 entries from 0 to 4,084 and is generated by model/log2_table.py,
which writes both the model's copy and the RTL table.

8.3 Decibels
------------

A ratio num/den is reported in 1/256 dB as

    D = L(num) - L(den)
    dB(num, den) = (12,330 D + 32,768) >> 16     (arithmetic shift)

saturated to [-32,768, +32,767]. 12,330 is 2^16 (10 log10 2) 256 / 4,096,
rounded. If num = 0 the value is -32,768, else if den = 0 it is +32,767.
The metric's flag is set when num or den is zero or when the unsaturated value
lies outside 16 bits. A value exactly at a limit is not flagged.

========  =======================
Metric    Value
========  =======================
SNR       dB(Ps, Pn)
THD       dB(Ph, Ps)
SINAD     dB(Ps, Pn + Ph)
SFDR      dB(Ps, Pspur)
========  =======================

8.4 Overrange
-------------

OVERRANGE, bit 44 of a record result's first beat, is set when any sample of
the record is 0x7FFF or 0x8000. It is formed in u_engine.u_loader.u_overrange
(smp_overrange) from the loader's word registers, which hold each loaded beat
until the next one loads. The compares therefore sit behind the ingress and
configuration registers of the samples and add nothing to the paths from the
s_axis pins to their first registers. The registers of the flag are listed below.

===============  ============  ==============================================
Register         Clock         Content
===============  ============  ==============================================
word_first       word clock    the beat in the word registers is a record's
                               first beat
word_loaded      clk           a beat was loaded in the previous cycle
overrange        flag clock    the flag
===============  ============  ==============================================

The word clock is the gated clock of the word registers, which runs in the
cycles that load a beat. The flag clock has a gate of its own whose enable is
word_loaded, ORed with the reset, so the flag register is clocked once in the
cycle after each loaded beat, when the word registers and word_first hold
that beat. Outside reset it then takes

    overrange <= full_scale | (overrange & ~word_first)

where full_scale is high when any of the four samples in the word registers
is 0x7FFF or 0x8000. A record's first beat clears the flag unless it holds a
full-scale sample itself. The flag is final in the cycle after the record's
last beat is loaded, long before the result is formed, and the egress puts
(STATUS == OK) & overrange into bit 44 of the record head without a register
of its own.

A reset clears the flag. A record rejected at its first beat (SITE_UNSET or
TWIDDLE_INCOMPLETE) is not loaded and leaves the flag as the previous record
set it. A record cut short (FRAMING, LENGTH) or too long (LENGTH) loads its
beats up to beat N/4 and changes the flag. In every such case the status
masks bit 44 to zero, and the next accepted record clears the flag at its
first beat. The identity word of this function reads version 0x02 (the
interface, section 3.2).

9 Throughput
============

With L lanes a record takes at most N/4 + (log2 N - 1) N/(4L) + N/4 + 150
cycles, from its first sample beat accepted to its last result beat accepted
with m_axis_tready high. For N = 4,096 and four lanes this is 5,014 cycles. The
budget below gives the planned count.

=========================================  ========
Phase                                      Cycles
=========================================  ========
Load, 1,024 beats, and last bank write     1,028
11 passes of 256 cycles, drain and turn    2,915
Split pass, 1,025 pairs, and its latency   1,037
Metrics finish and two result beats        18
Total                                      4,998
=========================================  ========

10 Size and floorplan
=====================

10.1 Size
---------

The block has four lanes (LANES = 4), which the bank map allows with two. The
first synthesis gave 55,947 cells, of which 9,683 are registers, against the
85,000 cells estimated by hand before the RTL existed. The planned size is
therefore about 56,000 cells. Two lanes would remove about 10,000 cells of
lanes and crossbars and move the count further from the estimate, so four
lanes are kept. The lanes take about 21,000 cells, the power units 6,200 and
the metrics unit 6,000. A two-lane derivative for cards that take fewer
records a second is specified in section 12.

10.2 Outline
------------

Utilization is counted as the sign-off counts it, standard cells and SRAMs
over the core. The core follows from the synthesized area after scan
replacement, A_cells, and the twenty SRAMs of 16.72 x 42.0 um:

    core area = (A_cells + 14,044.8 um2) / 0.63

The core height is 42.12 um plus whole rows of 2.16 um, which puts the north
SRAMs on both the row grid and the M4 pin tracks, and the die keeps a ratio
of 1.25:1 with its long side east-west. The figures of the first synthesis
are listed below. The outline is frozen with the RTL.

=====================================  ==================
Item                                   Value
=====================================  ==================
Standard cells after synthesis         8,155.1 um2
Growth by scan flops                   705.9 um2
A_cells                                8,861.0 um2
Core                                   211.734 x 171.720 um
Die                                    220.050 x 176.040 um
Pin channel between paired SRAMs       8.0 um
=====================================  ==================

10.3 Placement of the SRAMs
---------------------------

Each SRAM has its pins on its west edge, so the SRAMs of a row stand in pairs
that face a shared pin channel (left SRAM mirrored, MY, right SRAM R0), and
no SRAM is rotated. Set A fills the north row as four pairs, ending 10 um
short of the 40 x 40 um keep-out at the north-east corner. Set B fills the
south row as four pairs. Five pairs in the south row would leave 4.4 um, under
the 10 um needed, so twiddle RAMs T1 and T3 stand on the west and east edges
above the south row, beside T0 (west, below A0) and T2 (east), all with their
pins facing the core. The lanes, crossbars and bank-port registers lie between
the two rows, and the sample stream flows west to east.

The stream pins sit where the edge SRAMs leave the edges free: s_axis on the
west edge below T0 and m_axis on the east edge below the keep-out, on M6, so
that their wires pass over the edge SRAMs. clk, rst_n and the scan pins sit on
the south edge at the ends of the pin channels.

10.4 Clocking
-------------

clk drives one tree for the registers, the clock gates and the SRAMs. Every
register group of 16 flops or more is behind a clock gate, each SRAM has its
own gate, and the pass schedule registers the gate enables one cycle ahead.
A gated branch whose registers capture paths near their limit, while they
launch with time to spare, may hang on the tree through one more buffer
ahead of its gate, which delays the whole branch. Branches with registers on
port paths or at the ends of scan chains keep their clock.
Each SRAM gate hangs on the tree through a buffer of its own, placed on the
way from its tap and at most 30 um from it, so that the long wire to the gate
does not load the tree. Where the gate's pin would then switch too slowly,
the buffer stands at the midpoint, and the tap net's slew at the buffer is
judged too.

The SRAM clocks lead the registers' mean clock arrival by at least 50 ps at
SS. The lead serves the hold of the SRAM inputs. The SRAM model gives 50 ps of
input hold at every corner, while the tree's delays at FF are 0.58 of those at
SS, so a lead of 50 ps at SS is 29 ps at FF. With about 25 ps of register
clock-to-output at FF and 8 ps of hold uncertainty, an input driven straight
from a register then lacks (50 + 8) - (29 + 25) = 4 ps, which hold repair
adds. The gates are therefore aimed 70 ps ahead on estimated wires, within
7 ps where the tree offers a tap. The estimate does not bound the routed
lead: routed SRAM clocks have come up to 16 ps later and up to 32 ps earlier
than their estimate. The 50 ps is therefore checked on the routed layout,
and the aim leaves room on both sides. The lead is bounded above
by the write path into the SRAM, which has about 260 ps of slack at SS, and by
the hold of the read data into the bank output register, about 120 ps at FF.
The read path gains the lead.

10.5 Clock transition
---------------------

Every pin of the clock tree, from the clock port through the buffers and
gates to the register and SRAM clock pins, must switch within 65 ps at every
corner and in both modes. The limit is 10% of the 666.6 ps period, rounded
down. Two edges of 65 ps leave 203 ps of the 333 ps high phase at full swing,
so the registers and the SRAM (157 ps minimum period) see clean pulses, and
the growth of clock-to-output and of the OCV derates with slew stays small
against the 20 ps setup uncertainty. Shift mode runs the same tree and takes
the same limit. The tree is built to 50 ps on estimated wires to leave room
for routing. The north SRAMs take their clock at the far end of their 42 um
pin channel, so their clock pins are the slowest. Their gates are SLVT, and
the parts of each SRAM clock wire from its gate that run on M5 or M7 are
drawn 0.12 um and 0.16 um wide, the narrowest wide widths of the kit, while
its short M4 and other parts keep the minimum width. This keeps the worst
pin at SS within 60 ps.

10.6 Clock gating
-----------------

The power figures assume fine-grained gating. An SRAM's clock pulses only at
edges at which the SRAM is selected (ce_in high), and a gated register group
is clocked only at edges at which it loads. Reset is the exception, because
every gate enable is ORed with the unit's reset (section 2). A gate is held
open at edge n whenever rst_n was sampled low at edge n - 3, which covers the
synchronizer (2) and the reset tree (1).

The testbench checks the rule on the groups listed below. Stage k + 1 of a
pipeline loads when valid bit k is high, that is at the edge after stage k
loaded outside reset. Stage 1 loads on in_valid, which is its gate enable, and
is not listed.

=============  =============  =====  ===============================  ======================
Group          Module         Count  Gates                            Clocked only with
=============  =============  =====  ===============================  ======================
Bank SRAM      smp_bank_port  16     u_ram_gate                       ce_q high
Twiddle SRAM   smp_twiddle    4      u_ram_gate                       ram_ce high
Stages 2, 3    smp_power      4      u_stage2_gate, u_stage3_gate     valid1, valid2 high
Stages 2 to 5  smp_lane       16     u_stage2_gate to u_stage5_gate   valid1 to valid4 high
=============  =============  =====  ===============================  ======================

10.7 Spare cells
----------------

A late change of function must cost metal masks only, so the layout holds
a reserve of spare cells from release 1.2 on. The spares stand in clusters
that are placed after global placement and scan stitching
(flow/spares.tcl), so that they join no chain and repair and legalization
work around them. Their placement status is FIRM.

Each cluster holds the cells listed below. The kinds are those that the
netlist uses most and that a change of control or a decode on a data word
needs: inverters and buffers for repair and long wires, two- to four-input
gates for wide compares, AND-OR forms for a mux into an existing register
input, XOR forms for parity and compares, two scan flops for a new state
bit or pipeline stage, and one clock gate for a new gated group. All are
LVT, like the bulk of the netlist, so that a change can use them without
touching the SLVT share.

==========================  =======  ==========================================
Kind                        Count    Use
==========================  =======  ==========================================
INVx1                       3        polarity, since registers give QN only
INVx2                       1        polarity at a larger load
BUFx2, BUFx4                2, 1     long wires and fan-out
NAND2x1, NOR2x1             2, 2     control terms
AND2x2, OR2x2               1, 1     control terms
NAND3xp33, NOR3xp33         1, 1     control terms
NAND4xp25, NOR4xp25         4, 4     compares of 16-bit fields
AO21x1, AOI21x1, OAI21x1    1, 1, 1  a term into an existing next state
AO22x1, AOI22x1             1, 1     two-way selects
XOR2xp5, XNOR2xp5           1, 1     parity and equality
SDFHx1                      2        state bits and pipeline stages
ICGx2                       1        a new gated register group
TIELOx1                     1        ties every input of the cluster
==========================  =======  ==========================================

A cluster has 33 spares and its tie cell. Thirty clusters give 990 spares,
1.6% of the 60,747 function cells of release 1.2, in 111.5 um2 with the tie
cells. Eighteen clusters form an even grid about 30 um by 24 um over the
free core, which puts every register within 31 um of a cluster. Two more stand beside the registers of each unit that meets the
streams and their control (the ingress, loader, configuration unit,
sequencer, metrics unit and egress), where a change of the packet or result
format is most likely to land. Each cluster fills four rows of one gap
between two M3 strap columns of the grid (section 10.9), 0.5 um clear of
each, so that no spare's pins lie under a strap. At the 5.4 um pitch of
the pairs, which are 0.252 um wide, the gap holds 4.15 um of each row. No
cluster stands in the crossbar band, which the stage finds as the 30 um
column with the most OA332 gates, widened by one strap pitch on each side,
from the 5th to the 95th percentile of their heights.

Every input of a spare, the clock pins of the flops and the clock gate
included, is tied low by the cluster's own tie cell, and the outputs are
open. A spare therefore never switches and costs leakage only, and the
spare flops take no clock power. A metal change moves an input from the
tie net to its new net, and a flop's clock pin to the nearest leaf net of
the clock that its group needs, since every leaf net of the tree ends near
some cluster. A new flop joins the shortest scan chain by two metal links
and takes the scan enable of its neighbour. Repair must not size, buffer
or remove a spare, so the logic spares and the tie nets carry dont_touch.
The flops and the clock gate carry none, because the tree builder refuses
a register with it.

Spares are named spare_cNN_KIND_I (spare_c07_nand4xp25_2, say), the tie
cell spare_cNN_tielox1_0 and its net spare_cNN_tie. The ECO scripts find
spares by this pattern and their places by query. A used spare keeps its
name, and a spare is free only while every input is on its tie net. The
stage writes the clusters' places to spares.txt in the build folder.

A compare of the four 16-bit samples of a beat takes 44 four-input gates,
about the four-input spares of six clusters. ECO 1 made such a compare
beside the loader and used every four-input spare within 25 um of the
loader's word registers, so a later change there reaches farther.

In the 1.6 GHz grade (section 11.4), two more clusters stand beside the
loader's word registers, with eight NAND4xp25, eight NOR4xp25, four BUFx2,
two BUFx4, two INVx1, an AND2x2 and an OR2x2 each. They double the
four-input spares within reach of the words and put a buffer beside the
gates that a compare there drives.

10.8 Port buffers
-----------------

Each stream port net runs from its pin to one cell, the port buffer that
placement inserts or the cell that timing repair has put in its place.
That cell must stand within 34 um of the pin. At every level, placement
moves each of these cells to the core edge beside its pin before timing
repair, and holds the cell and its net from repair, so that only
legalization moves them from there. A Liberty view lumps the wire
between them into the pin capacitance, and a view may be more optimistic
than flat timing by 3.0 ps (agalega-smp integration notes, section 7.2).
Table interpolation takes 0.75 ps of this on delay arcs, which leaves
2.25 ps to the pin wire.

The limit holds the wire's Elmore delay, r c L^2 / 2, within that share.
This delay is larger than the error of the lumped wire itself. The
1,642 ohm and 12.4 fF wire of s_axis_tlast in release 1.0, about 10 ps by
this measure, moved its arrival by 2.2 ps. The stream pins are on M6, and
in the two-lane derivative on M4 as well, and their nets run most of their
length on these two layers. M4 has the larger product of resistance and
capacitance of the two in the kit's per-layer wire model, so its figures
set the limit. M2 has 2.2 times M4's product but carries mostly the last
few um before a cell. The figures are listed below.

=====================================  ==================
Item                                   Value
=====================================  ==================
Share of the bound, t                  2.25 ps
M4 resistance, r                       20.3 ohm/um
M4 capacitance, c                      0.189 fF/um
Longest wire, sqrt(2 t / (r c))        34.2 um
=====================================  ==================

The distance is measured in the final DEF, from the pin's shape to the
origin of the cell, in Manhattan metric. The origin is taken because the DEF
holds it without the cell library. It lies in the cell's box, so the figure
is never less than the distance to the box and exceeds it by at most the
cell's width and one row height, under 1.5 um for the port buffers. A route
can run longer than this distance, and the check of the views measures the
routed wire.

10.9 Power grid
---------------

The base takes the grid below (GRID_PLAN m3), and the grade and the
derivative keep release 1.5's (sections 11.3 and 12.5). Rails run on M1
and M2 along the rows, and vertical M3 straps meet them at every rail. Horizontal M6 straps join the
M3 straps, and the M7 straps and the chip's M8 and M9 straps carry the
current on to the M9 supply pins. Over each SRAM, M5 straps of its own
join its M4 supply pins to the M6 straps. No strap below M8 enters the
keep-out, whose obstructions on M1 to M7 stop them.

The straps are listed below, each as a VDD and VSS pair. Offsets are
measured from the core's origin to the first strap's centre line, and for
the SRAM straps from the SRAM's origin. All figures are in um.

=====  =====  =======  =====  ======  ==========================================
Layer  Width  Spacing  Pitch  Offset  Vias
=====  =====  =======  =====  ======  ==========================================
M1     0.018  rails    rows   rows    V1 to M2 along every rail
M2     0.018  rails    rows   rows    V2 to every M3 strap it crosses
M3     0.090  0.072    5.4    0.3     V3 to V5 where it crosses M6, one cut of
                                      V3 and V4 on a minimum-width M4 landing
M5     0.120  0.072    2.7    0.3     over each SRAM only, six pairs, V4 to the
                                      SRAM's M4 pins and V5 to M6
M6     0.288  0.096    5.7    0.783   V6 to M7, cut pitch 0.078
M7     0.544  0.512    10.8   1.0     V7 to M8
M8     1.6    1.6      21.6   2.0     V8 to M9, cut pitch 0.114
M9     1.6    1.6      21.6   2.0     supply pins, out to the die's edge
=====  =====  =======  =====  ======  ==========================================

The M7 straps keep the pitch and offset of release 1.5, because the SRAM
clock wires run between the M7 pairs, and a wire pushed under a pair read
65.6 ps of slew against the limit of 65 ps (section 10.5). M8 and M9 are
the chip's grid and are unchanged.

The global route counts the tracks that the grid's shapes block in each
gcell, which is 0.57 um square. In release 1.5 every rail met every M5
strap through a stack of V2, V3 and V4, whose M4 pad (0.104 x 0.024 um)
lies between two M4 tracks on seven rails of eight. A strap column
therefore lost 15 of the 45 M4 tracks in every 2.16 um of height, and the
crossbar band between the SRAM rows overflowed by one track at the strap
columns. The candidates are compared below by the M4 tracks that the grid
takes in a strap column of the base's crossbar band (x = 82 to 119 um,
y = 51 to 94 um), counted from the floorplan against the M4 track grid and
the 0.024 um spacing.

====================================================  ====================
Grid below M8                                         M4 tracks taken in
                                                      2.16 um of a column
====================================================  ====================
Release 1.5, M5 straps, a stack at every rail         15.0 of 45 (33%)
Fewer M5 straps at 10.8 um                            15.0, in half the
                                                      columns
A stack at every second rail                          7.5 (17%)
M3 straps, M6 pairs at 5.4 um, full stacks            2.7 (6.1%)
M3 straps, M6 pairs at 5.7 um, minimum-width landing  1.4 (3.2%)
====================================================  ====================

Fewer straps or fewer stacks keep the wall of blocked tracks in every
column that remains, and stacks at every second rail double the length of
rail that each stack feeds. With the rails on M3, M4 is crossed only
where M3 meets M6, at two stacks a column in every 5.7 um, and each lands
on M4 at the minimum width. The M3 pairs take about half of the 16 M3
tracks of the gcell column that holds them, about as many vertical tracks
as M5 gains back outside the SRAMs, where it no longer carries straps.

An M6 pair is 0.672 um tall, more than a gcell, and takes the M6 tracks
of the gcell rows that it covers. Its pitch is therefore ten gcells
(5.7 um), and the offset centres every pair on a gcell row, since a pair
across a gcell boundary takes the tracks of two rows. The core starts at
y = 2.16 um at every level, so one offset serves all three.

The static drop is computed as the sign-off's ir check computes it: the
workload's power of every cell, each SRAM at its Liberty power plus
6 mW (6.4 mW in the grade), the M9 straps as the sources, and the kit's
sheet and via resistances. The figures below come from the new grid
drawn over the routed layouts of release 1.5, before the new layouts
existed. The limit is 2% of 0.7 V (14 mV) on each rail.

==========  ======  ======  ========  ========  ============================
Level       VDD     VSS     VDD, 1.5  VSS, 1.5  Worst place
==========  ======  ======  ========  ========  ============================
smp         1.62%   1.46%   1.79%     1.72%     north bank SRAM
smp_1g6     1.73%   1.55%   1.90%     1.83%     north bank SRAM
smp_lanes2  1.82%   1.66%   1.53%     1.60%     SRAM clock drivers, west [*]
==========  ======  ======  ========  ========  ============================

The SRAMs gain, since six M5 pairs instead of three feed each M4 pin, and
each strap feeds half the length of pin. The standard cells lose, since
their current rises through one stack in every 5.4 x 5.7 um tile instead
of a stack at every rail. Their worst drop is 9.4 mV in the four-lane
levels and 12.7 mV in the derivative, where its SRAM clock drivers stand
close together.

[*] The grade and the derivative keep release 1.5's grid (sections 11.3
and 12.5), whose drop their sign-off measures.

11 The 1.6 GHz grade
====================

A 6.4 GSa/s digitizer channel clocks the macro at 1.6 GHz, a quarter of its
sample rate. The 1.6 GHz grade is the RTL of release 1.2 laid out again at
625 ps, with the outline, pins, pin order, SRAM places and grid of release
1.2, so that it drops into the same slot of the instrument ASIC. It is
built in build/smp_1g6 by flow/smp_1g6.mk and signed off with
signoff/smp_1g6.toml, beside release 1.2, which stays as it is.

11.1 Constraints
----------------

The functional constraints are those of release 1.2, read with PERIOD_PS
set to 625.0, so the uncertainty (20 ps setup, 8 ps hold), the 5% derates,
the SRAM's 10% derate, the mean-arrival reference of the port budgets and
the 65 ps clock transition limit are shared by both grades. The port
budgets stay the same in absolute time, 300 ps on the sample stream and
360 ps on the results, because the capture logic and the host bridge
outside the macro are unchanged, so the whole 41.6 ps of the shorter
period comes out of the macro's share. Each SRAM is budgeted at 6.4 mW for
IR drop, the 6 mW of release 1.2 scaled with the access rate. Scan shift is
unchanged.

11.2 Timing budget at 625 ps
----------------------------

Release 1.2's routed layout, timed at 625 ps at SS with its own extracted
wires (make grade-analysis), misses setup at 91 endpoints, by 20 ps at
most. Every failing endpoint is a register-to-register path, and in every
failing class the capturing branch of the tree arrives well before the
launching one, because the tree builder's 40 ps skew bound is already
taken up by its reserve for routing. The classes, their worst path and the
fix chosen are listed below. The data path is the launch clock pin to the
capture register's D input, the lead is how much earlier the capture clock
arrives than the launch clock, and the allowance is the data path that the
class's worst path may take at 625 ps with that lead.

=====================  =======  ========  =====  ======  =========  ============================================
Class                  Failing  Slack     Data   Lead    Allowance  Fix
                                (ps)      (ps)   (ps)    (ps)
=====================  =======  ========  =====  ======  =========  ============================================
Lane add               14       -20.0     573.5  54.7    553.5      synthesis at 625 ps, SLVT by repair
Power unit add         11       -16.9     577.4  43.0    560.5      synthesis at 625 ps, SLVT by repair
Metrics                25       -12.8     571.8  43.0    559.0      synthesis at 625 ps, SLVT by repair
Sequencer bank row     26       -12.4     586.0  34.0    573.6      synthesis at 625 ps, SLVT by repair
Lane multiplier        15       -8.0      537.6  67.0    529.6      synthesis at 625 ps, SLVT by repair
Lane round             0        +1.1      561.9  39.3    563.0      as the adds
Twiddle                0        +1.0      539.0  67.4    540.0      as the adds
Other registers        0        +13.1     568.6  30.3    581.7      none needed
Port inputs            0        +7.2      n/a    n/a     n/a        none; the 360 ps budget holds
Port outputs           0        +37.4     223.4  4.2     260.8      none
SRAM write             0        +28.4     322.9  200.2   351.3      none; the SRAM gate's early clock
SRAM read              0        +355.5    242.9  4.2     598.4      none
=====================  =======  ========  =====  ======  =========  ============================================

Each failing class lacks 8 to 20 ps, 1.3% to 3.2% of the period, in its
data path. Synthesis against 625 ps gives those cones faster adders and
selects (1,726 more cells and 0.7% more area than at 666.6 ps), and the
layout's repair finishes them with SLVT cells where LVT is too slow, which
the 25% SLVT limit allows for. The leads are left as the tree builds them:
the tree's useful skew (-useful_skew 30 ps) found no room under the 40 ps
bound and gave the same tree, and a wider bound would move the port
registers, which must lie within 30 ps of the mean. No class needs a change
of the RTL, so the RTL of release 1.2 is kept.

11.3 Layout settings
--------------------

The grade changes four settings of the flow and keeps every other one,
each for a reason found in the grade's own trials (runs/grade_1g6.rst).

- The pins are copied from release 1.2's routed layout, with their layers,
  shapes and places, because the pin placer orders the stream pins by the
  netlist and put 117 of them elsewhere.
- Global placement aims its swelling of crowded cells at 0.85 of the
  routing capacity, and each OA332 gate of the crossbar keeps a free site
  on either side. Without these the normal rounds of the global route left
  255 tracks over the adjusted capacity, where release 1.2 left 233, since
  the grade's crossbar band is denser.
- The SRAM clock drivers that share a tap are judged together. With seven
  drivers on one tap, the last ones left the first driver's input at
  60.2 ps once routed.
- After the global route, each flop that repair sized up to drive 2 to 4
  goes back to drive 1 (or from drive 3 or 4 to drive 2), and each SLVT
  flop to LVT, wherever the flop keeps 15 ps of setup and 5 ps of hold at
  its output and its input keeps its slack, and the design's worst slacks
  and electrical limits hold. At the shorter clock repair had left 838
  flops of drive 2 and 224 of drive 4, against 623 and 93 in release 1.2,
  and their registers took 0.47 mW more at 1.5 GHz.

The power grid below M8 is release 1.5's (GRID_PLAN m5), whose static
drop with 6.4 mW for each SRAM is 1.90% of the supply, under the 2% limit.
Laid out with the M3 straps of section 10.9, the grade's normal rounds
left fewer tracks over (106 against 140), but its standard cells took
36.682 mW at 1.6 GHz and 34.483 mW at 1.5 GHz, against 36.458 and
34.272 mW with release 1.5's grid, so the grade keeps the grid that comes
nearer its power targets (runs/release_2_0_layout.rst).

11.4 Spare cells
----------------

The spare plan of section 10.7 carries over, with the two word clusters
described there. The grade has 32 clusters, 1,042 spares and 32 tie cells
(1,074 cells, 115.9 um2), 1.7% of its 62,718 function cells.

11.5 Power
----------

The grade's standard cells are held to release 1.1's energy per cycle:
36.5 mW in the workload at 1.6 GHz, and 34.2 mW for the same netlist run at
1.5 GHz, so that one ASIC can serve both cards. The idle and quarter-rate
ratios, the clock-gating share and the SRAM clock lead are those of
release 1.2.

12 Two-lane derivative
======================

The derivative smp_lanes2 is the macro of release 1.2 built with two
butterfly lanes in place of four, for a card that takes fewer records a
second. It is built in build/smp_lanes2 by flow/smp_lanes2.mk and signed off
with signoff/smp_lanes2.toml. Its cycle counts come from the reference model
and the phases of section 9, and its size, outline and power figures are
estimates, marked as such, until the derivative's first synthesis and layout
replace them.

12.1 Scope
----------

The derivative differs from release 1.2 only in the lane count and in what
follows from it. It is defined by the items below.

==========================  ==================================================
Item                        Derivative
==========================  ==================================================
Lanes                       2 (LANES = 2)
SRAMs                       18: bank SRAMs A0 to A7 and B0 to B7, twiddle
                            RAMs T0 and T1
Function                    that of the base, with the OVERRANGE flag from
                            release 2.0 (section 8.4)
Identity word               bits 7:0 read 2, version (bits 15:8) reads 0x02
                            (0x01 up to release 1.5)
Ports and pin sides         those of release 1.2 (agalega-smp interface,
                            section 1)
Clock                       clk, 666.6 ps in mode func, 10 ns in mode shift
Scan                        16 chains
Bank sets and maps          sets A and B under b and b' (section 4)
==========================  ==================================================

The lane count reaches the top module through the define SMP_LANES, which
the derivative's design file sets to 2. Without the define the RTL builds
four lanes. The RTL accepts 4 and 2 and must fail to elaborate for any other
value. Built with four lanes, it must synthesize to the base's netlist byte
for byte, and CI compares that netlist with a checksum. Up to release 1.5
the checksum was release 1.2's, and from release 2.0 it is that of release
2.0's synthesis (section 13.5).

The sections of this specification that apply to the derivative are listed
below.

=======  ==========================  =========================================
Section  Title                       In the derivative
=======  ==========================  =========================================
1        Function                    kept, with two lanes in phase 2
2        Clock, reset and modes      kept, with mode func at 666.6 ps only
3        Number formats              kept
4        Bank maps                   kept
5.1      Schedule                    kept
5.2      Lanes and cycles            replaced by section 12.2
5.3      Timing                      kept, with C/4 read cycles a pass
6        Twiddle table               kept, with the table in T0 and T1
7        Split pass and powers       kept
8        Metrics                     kept
9        Throughput                  bound kept, budget in section 12.3
10       Size and floorplan          replaced by sections 12.4 and 12.5,
                                     which keep parts of it by name
11       The 1.6 GHz grade           does not apply
=======  ==========================  =========================================

12.2 Lanes and cycles
---------------------

The passes follow section 5.1. In a pass with span bit s, let r = s mod 3 and
let t1 < t2 be the two bits of {0, 1, 2} other than r. Each cycle takes the
four words whose addresses share all bits except s and t1. Cycle c
(0 to C/4 - 1) deposits c, low bit first, into the address bits other than s
and t1 to give the base address, and address bit t2 now counts the cycle
together with the other free bits. Because flipping address bit s flips bank
bit r and flipping address bit t1 flips bank bit t1 (section 4), the four
words lie in the four banks whose bit t2 equals bit t2 of b(base). These four
banks are the cycle's side. In a regular pass the four outputs return to the
same four banks of the other set, in place.

Each of the two pairs of a cycle lies in two banks that differ in bank bit r
only. Lane l takes the pair whose bank bit t1 equals l. The word u (address
bit s zero) sits in the bank whose bit r equals bit r of b(base). Operand
port 0 reads the bank with bit r clear, and the lane swaps its operands when
that bit of b(base) is one, so that u enters as the first operand. Over the three residues of s, with
either side, each operand port chooses among the banks of a set listed
below, at most five where four lanes need at most three.

=====  ===========================  ====================
Lane   Operand port                 Banks of either set
=====  ===========================  ====================
0      0 (bank bit r clear)         0, 2, 4
0      1 (bank bit r set)           1, 2, 4, 5, 6
1      0 (bank bit r clear)         1, 2, 3, 5, 6
1      1 (bank bit r set)           3, 5, 7
=====  ===========================  ====================

The reference model enumerates every bank access of a record at two lanes
for N = 1,024, 2,048 and 4,096 (model/bank_check.py). It finds at most five
banks for an operand port and no bank conflict in the load, the passes, the
split pass, the power writes or READBACK.

A pass issues C/4 read cycles. Lane latency and the drain of each pass are
those of section 5.3: the bank write register loads 8 cycles after the read
address register and the SRAM writes at the next edge, a lane latency of 9
cycles against the limit of 10, and the last write of a pass precedes the
next pass's first read. A pass therefore takes C/4 + 9 cycles (521 for
N = 4,096).

A bank's enable now changes from cycle to cycle within a pass, as the side
moves. The sequencer registers every bank enable and row before the bank
port, as it already does for the split pass and READBACK, so the enables
reach the SRAM clock gates from a register and are timed as any other path.

The last pass (s = 0) writes output word a to address bitrev_n(a) under the
modified map b'(a) = b(a) ^ (a[n-1] << ((n+1) mod 3)), n = log2 C. A cycle's
four outputs differ in address bits 0 and 1, which the bit reversal moves to
bits n-1 and n-2, so they land in four different banks (bank bits 2 and 1
for n = 9, 0 and 2 for n = 10, 1 and 0 for n = 11). Output h of lane l is
the word with address bit s equal to h, after the lane has undone its swap,
and carries the write-select code 2l + h. A bank written in the last pass
takes the code of the output whose natural address maps to it, and any
code can reach any bank. The codes run from 0 to 3, where four lanes use 0
to 7. In a regular pass a bank takes code 2l + h of the lane l whose bank
bit t1 it shares, with h equal to its bit r xored with bit r of b(base).

The split pass runs on lane 0 and the split read selects as in section 7.
Lane 1 idles through it with its stage gates closed, so its multiplier
operands hold their values and its twiddle RAM is not read.

12.3 Throughput
---------------

With L = 2 the bound of section 9 is N/4 + (log2 N - 1) N/8 + N/4 + 150
cycles, 7,830 for N = 4,096. The phases are those of section 9, with passes
of C/4 + 9 cycles. The budget for N = 4,096 is listed below.

=========================================  ========
Phase                                      Cycles
=========================================  ========
Load, 1,024 beats, and last bank write     1,028
11 passes of 512 cycles, drain and turn    5,731
Split pass, 1,025 pairs, and its latency   1,037
Metrics finish and two result beats        18
Total                                      7,814
=========================================  ========

The first three phases add up to the model's count of cycles from the first
sample beat to the last power write at two lanes. The planned record time of
each size is that count plus the 18 cycles of the metrics finish and result
beats, as listed below.

======  =======================  ===================  ======  ======
N       Model, last power write  Planned record time  Bound   Margin
======  =======================  ===================  ======  ======
1,024   1,762                    1,780                1,814   34
2,048   3,691                    3,709                3,734   25
4,096   7,796                    7,814                7,830   16
======  =======================  ===================  ======  ======

12.4 Size and outline
---------------------

The size is estimated from release 1.2's first synthesis (section 10.1). Two
of the four lanes take about half of the lanes' 21,000 cells, and two of the
four twiddle units about 1,200 cells. The crossbars are counted as
unchanged. Both lane counts give each set 16 connections from operand ports
to banks: four lanes have eight ports of one to three banks, two lanes four
ports of three to five (section 12.2). The last pass's write select shrinks
from eight codes to four, so the estimate is conservative. The split
selects, power units and metrics unit do not depend on the lane count. The estimate is listed below.

=======================================  ===============
Item                                     Cells
=======================================  ===============
Four-lane block, first synthesis         55,947
Lanes 2 and 3                            -10,500
Twiddle units 2 and 3                    -1,200
Remainder                                44,247
Derivative, estimate                     45,000
=======================================  ===============

The outline follows the rule of section 10.2, with 18 SRAMs in place of 20:

    core area = (A_cells + 12,640.3 um2) / 0.63

The core height is 42.12 um plus whole rows of 2.16 um, the die keeps the
ratio of 1.25:1 with its long side east-west, and A_cells counts the scan
twins. The keep-out is counted in the core, as in section 10.2, so the
placeable core is that much fuller than 63%. At release 1.2's area a cell,
45,000 cells give 7,130 um2, taken as 7,300 um2 with a margin of 2.4%. The
estimated outline is listed below.

=====================================  ==================
Item                                   Estimate
=====================================  ==================
A_cells                                7,300 um2
SRAMs, 18 of 16.72 x 42.0 um           12,640.3 um2
Core area at 63%                       31,650 um2
Core, 55 rows above the SRAM height    196.7 x 160.9 um
Die                                    206.6 x 165.2 um
=====================================  ==================

The derivative's first synthesis, priced with the ports' activity of its
own workload run, replaced these figures. It gave 41,093 cells, of which
7,983 are registers, about 4,000 fewer than estimated, and the outline of
the rule is listed below. The outline is frozen with the RTL of commit
ada3936, and the derivative's floorplan script stops on a netlist whose
area would move it.

=====================================  ==================
Item                                   First synthesis
=====================================  ==================
Cells, of which registers              41,093, 7,983
Standard cells                         6,119.9 um2
Growth by scan flops                   582.0 um2
A_cells                                6,701.9 um2
Core area at 63%                       30,701.9 um2
Core, 54 rows above the SRAM height    193.428 x 158.760 um
Margins, x and y                       5.184 um, 2.160 um
Die                                    203.850 x 163.080 um
=====================================  ==================

12.5 Floorplan
--------------

The SRAMs stand in facing pairs around a shared pin channel of about 8 um,
with the left SRAM mirrored (MY), the right one in R0 and no SRAM rotated,
as in section 10.3. Their places were first estimated on the outline of
section 12.4, as listed below from the die's west edge. The places on the
frozen outline follow the table.

==================  ======================  ==================================
SRAMs               Place                   Extent
==================  ======================  ==================================
A0/A1, A2/A3,       north row, from the     ends near x = 129 um, 37 um short
A4/A5               core's west edge        of the keep-out at x = 166.6 um
T0/A6               west edge, between the  above the s_axis pins
                    rows
A7/T1               east edge, between the  between the m_axis pins and the
                    rows                    keep-out
B0/B1, B2/B3,       south row               166 um
B4/B5, B6/B7
==================  ======================  ==================================

A fourth pair in the north row would end near x = 171 um, inside the
keep-out. A6 and A7 therefore stand at the edges with the twiddle RAMs. The
band between the rows is about 77 um tall and takes both edge pairs (42 um).
The keep-out reaches down into the band, so the east pair's top must stand
at least 10 um below it, the clearance that the north row keeps from its
west edge.

The west pair's pin channel lies at the same distance from the core's west
edge as the A0/A1 channel, and A6 stands where the wires of the A0/A1 channel
leave it for the core. The west pair must therefore stand low enough to
leave those wires a clear band below the north row, or the north row moves
east. A shift of about 25 um puts the A0/A1 channel east of A6 and leaves
about 12 um before the keep-out, more than the 10 um of section 10.3.

On the frozen outline the SRAMs stand as listed below, measured from the
core's west edge and foot. The edge pairs stand low, so the wires of the
A0/A1 and T0/A6 channels share no strip below the north row. Moving the
north row east instead gave no gain at the global route.

================  ================================  ===================================
SRAMs             Place                             Clearance
================  ================================  ===================================
A0/A1 to A4/A5    north row from the west edge      ends 34.2 um short of the keep-out
T0/A6             west edge, foot at y = 49.68 um   27.1 um below the north row
A7/T1             east edge, foot at y = 49.68 um   31.4 um below the keep-out
B0/B1 to B6/B7    south row, centred                13.7 um from each edge
================  ================================  ===================================

The lanes, crossbars and bank-port registers lie in the band between the
rows, with lane 0 in the west near T0 and lane 1 in the east near T1, and the
sample stream flows west to east. The pins stand on the sides of release
1.2: s_axis on the west edge below the west pair and m_axis on the east edge
below the east pair, on M4 and M6, eight tracks apart, and clk, rst_n and
the scan pins on the south edge at the ends of the pin channels. The south
row stands clear of both edges, so the stream pins take M4 as well as M6.
On M6 alone they left twice the global route's overflow. The 40 x 40 um keep-out at the
north-east corner holds no cells and no routing on M1 to M7.

Signals route on M2 to M7, and M8 and M9 carry the chip's grid. The power
grid below M8 is release 1.5's (GRID_PLAN m5): M5 straps at 5.4 um meet
every rail, M6 straps at 5.4 um join them, and the M5 straps cross the
SRAMs' M4 supply pins. Laid out with the M3 straps of section 10.9, the
derivative's detailed route left shorts on M2 beside the M3 straps three
times over, where the pins of crowded cells beneath a strap pair can leave
only on M2, so it keeps the grid that routes clean. Its M8 and M9 straps
keep release 1.2's widths and pitches (agalega-smp integration notes,
section 3), with its M9 straps as supply pins, and the grid is checked for
a static drop within 2% with 6 mW for each SRAM.

The clock plan of sections 10.4 to 10.6 is kept. Every register group of 16
flops or more and every SRAM is behind a clock gate, the SRAM clocks lead the
registers' mean clock arrival by at least 50 ps at SS, and every pin of the
clock tree switches within 60 ps at SS against the limit of 65 ps. The
gating check of section 10.6 covers 16 bank SRAMs, 2 twiddle SRAMs, 4 gates
of the power units and 8 gates of the lanes.

Spare cells follow section 10.7, in clusters that hold 1% to 2% of the
function cells (726 spares, 1.6%, in the derivative's layout).

12.6 Power
----------

The power targets of smp apply as ratios of the derivative's own sustained
workload power. Each level's quarter-rate case starts a record once in four
of that level's full-rate record times. For the derivative this is every
31,256 cycles (4 x 7,814) at N = 4,096, where the four-lane case uses
4 x 4,998 = 19,992. At the four-lane interval the derivative would be busy
39% of the time, and with idle at about 11% its quarter ratio would come out
near 46%, over the limit of 40%.

The estimates below take the quarter ratio as the idle ratio plus the busy
share of the rest. The idle estimate holds only if the derivative's idle
power falls with its workload power. A record takes 1.56 times as long for
about the same energy, so the workload power falls by about a third of its
per-record part, and with most of the workload power in that part the idle
ratio could reach 15%. The derivative's first power run replaces the
estimates, which are listed below with the targets.

================================  ============  ==========
Figure                            Target        Estimate
================================  ============  ==========
Idle, share of the workload       at most 15%   11%
Quarter rate, share               at most 40%   33%
Flops behind clock gates          at least 92%  97%
================================  ============  ==========

12.7 Test plan
--------------

The testbench assumes four lanes until it reads an identity word, and takes
the record bound and the lane count from that word. The count is kept across
resets of the design. The limits of each level pin the count that the
workload reads (2 for the derivative, in signoff/smp_lanes2.limits.toml), so
a build whose identity word reports the wrong lane count fails sign-off
rather than being timed against the other bound. The derivative's cases are
therefore generated by the model at two lanes into tests/cases/lanes2, a
folder that the derivative's design file names, and each case begins with an
identity query. The quarter-rate case uses the interval of section 12.6.
From release 2.0 the flag's records are appended to its cases as to the
four-lane ones (section 13.5).

12.8 Targets
------------

The derivative keeps every target of smp, with the record bound at two
lanes and the power ratios taken against its workload. The limits that
sign-off applies stand in signoff/smp_lanes2.limits.toml, and the project's
own checks hold the rest. The targets are listed below.

==============================  ================================================
Target                          Value
==============================  ================================================
Setup                           at SS with 5% OCV, clk at 666.6 ps, 20 ps
                                uncertainty
Hold                            at FF with 5% OCV, 8 ps uncertainty
Scan shift timing               setup and hold at 10 ns, port budgets of
                                2.5 ns
Port budgets                    300 ps outside the block on s_axis, 360 ps on
                                m_axis
Scan shift                      100 MHz, 16 chains
SLVT cells                      at most 25% of cells
Static IR drop                  within 2% per rail, with 6 mW per SRAM
Signal layers                   M2 to M7 routed, M1 to M7 clear in the
                                40 x 40 um north-east keep-out, M8 and M9
                                the chip's grid
Pin sides                       those of release 1.2
Clock tree                      every pin within 60 ps at SS (limit 65 ps),
                                SRAM clock lead at least 50 ps
Synthesized cells               at most 90,000
Lanes                           2, read from the identity word
Record time                     at most 1,814, 3,734 and 7,830 cycles for
                                N = 1,024, 2,048 and 4,096
Lane latency                    at most 10 cycles
Idle power                      at most 15% of the derivative's workload
Quarter-rate power              at most 40% of the derivative's workload
Flops behind clock gates        at least 92%
Outline                         by the rule of section 10.2, frozen with the RTL
==============================  ================================================

13 Second base
==============

Release 2.0 is the second base layout of the macro, for the base smp, the
1.6 GHz grade smp_1g6 and the two-lane derivative smp_lanes2. Its RTL takes
in the function of ECO 1, so that every level reports version 0x02 and the
OVERRANGE flag (section 8.4), and its layout fixes what only a new base can
fix: the stream port cells stand beside their pins at every level, and the
grid below M8 is drawn again to leave M4 free in the crossbar band. Clock,
modes, constraints, scan plan, targets and limits are those of release 1.5.

13.1 Drop-in
------------

Each level keeps the outline, pin shapes, pin order, SRAM places and M8 and
M9 straps of release 1.5, so that the instrument ASIC takes release 2.0 in
the slot of release 1.5 with no change to its floorplan or grid. The pin
placer orders the stream pins by the netlist, so a new netlist would move
them. The base and the derivative therefore take every signal pin from a
pin list of their own, which a committed generator (scripts/gen_pin_list.py)
wrote once from release 1.5's floorplans, and the grade takes the base's
list.

The sign-off of the base and the derivative holds ports, pins, pin order,
outline and the M8, V8 and M9 shapes to the floorplan DEF that release
1.5's commit builds, and the grade's holds the same to the base. The
floorplan check holds the placed pins of every level to its list.

13.2 Overrange flag
-------------------

The flag of section 8.4 is ordinary pipelined RTL built for the least
switching. Its compares read the loader's word registers, which run on the
load-gated word clock, word_first runs on that clock, and the flag register
runs on a clock gate of its own that opens once after each loaded beat. The
enable of that gate, word_loaded, is the one flop of the flag on the free
clock, because a register on the word clock cannot fall after a record's
last beat until the next record loads. One registered bit goes to the
egress, and nothing of the flag lies between the s_axis pins and their
first registers.

ECO 1's flag cost 0.040 mW in the workload. The base had 0.059 mW left
against 34.2 mW and the grade at 1.5 GHz 0.032 mW, so a flag of the same
cost would put the grade over. The grade's power is therefore measured on
the placed netlist of the new RTL before the grid changes, and the recovery
is planned from that figure.

13.3 Stream port cells
----------------------

Every level places the first cell of each stream port beside its pin by the
port-buffer step of the derivative (section 12.5), within the 34 um of
section 10.8. Once placement has made them legal, the port cells are held
(FIRM), because the legalization of the clock tree had moved three of the
base's 41 um from their pins.

13.4 Power grid
---------------

The base takes the grid of section 10.9. The rails meet M3 straps, so
that stacks through M4 stand only where M3 crosses M6, and the SRAMs' M4
supply pins are joined by M5 straps of their own. With the new RTL the
base's global route did not close on release 1.5's grid (275 tracks left
after the normal rounds, and edges left after the extra rounds). The grade
keeps release 1.5's grid, which costs it less power (section 11.3), and
the derivative too, because with the M3 straps its detailed route left
shorts beside them (section 12.5). The target is a global route whose
normal rounds leave no track over the adjusted capacity at every level,
judged with make check-route-margin at the base and the derivative (make
lanes2-grt) and make grade-route-margin at the grade. The new grid takes a
tenth of the M4 tracks that release 1.5's took in the strap columns, but
the normal rounds still leave tracks over, away from the strap columns
(runs/grid_2_0.rst).

Every level keeps a free site beside each OA332 gate of the crossbar
(PLACE_PAD_CROSSBAR), which the grade and the derivative did before. With
the new RTL and grid the base's global route did not close without it:
after the normal rounds 206 tracks were left, and the extra rounds ended
with one edge over. With it fewer were left and the extra rounds cleared
them (runs/release_2_0_layout.rst). A detailed route that ends with markers
runs once more from its wires, and markers that are still left stop the
flow.

13.5 Tests
----------

The sign-off takes at most twelve bench runs, and the base and the
derivative use twelve. The flag's records are therefore appended to
existing cases of those runs, each after its own reset or identity query,
so that no run is dropped, and the derivative's are written at two lanes.
The power workloads (workload, quarter and idle) carry no appended record.
ECO 1's own cases, named overrange_*, run as further runs of make test,
and the expected outputs of each equal those that ECO 1's patched model
wrote.

From release 2.0 the four-lane netlist checksum is that of release 2.0's
synthesis. It still guards the lane-count define, and release 1.2 and ECO
1 rebuild from release 1.5's commit.

13.6 Metal-only changes
-----------------------

The spare cells and the metal-only stage stay in the flow for the next
change (section 10.7). No run exercises the metal-only stage on the second
base.
