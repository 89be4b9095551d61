==========================================
agalega-smp interface
==========================================

1 Ports
=======

The block has one clock, one reset, two 64-bit AXI4-Stream interfaces and
sixteen scan chains. The ports are listed below by interface and die edge.

==================  =====  ======  ======  ===========================================
Port                Dir    Width   Edge    Function
==================  =====  ======  ======  ===========================================
clk                 in     1       south   1.5 GHz clock, 100 MHz in scan shift
rst_n               in     1       south   reset, active low, synchronized inside
scan_en             in     1       south   scan shift enable, 0 in functional mode
scan_in             in     16      south   scan chain inputs
scan_out            out    16      south   scan chain outputs, inverted or not by chain
s_axis_tdata        in     64      west    samples or command words
s_axis_tvalid       in     1       west    beat valid
s_axis_tready       out    1       west    beat accepted (from a register)
s_axis_tlast        in     1       west    last beat of a packet
s_axis_tid          in     4       west    site of a record or command
s_axis_tuser        in     2       west    bit 0 command packet, bit 1 first beat
m_axis_tdata        out    64      east    result or response words
m_axis_tvalid       out    1       east    beat valid (from a register)
m_axis_tready       in     1       east    beat accepted by the host bridge
m_axis_tlast        out    1       east    last beat of a packet
m_axis_tid          out    4       east    site of the request
m_axis_tuser        out    2       east    bit 0 command response, bit 1 first beat
==================  =====  ======  ======  ===========================================

A beat moves when TVALID and TREADY are high at a rising edge of clk. Every
output is driven from a register. m_axis_tready reaches registers through one
gate level.

2 Packets on the sample stream
==============================

Every packet marks its first beat with s_axis_tuser[1] and its last beat with
s_axis_tlast. A one-beat packet has both. s_axis_tuser[0] and s_axis_tid are
read on the first beat and ignored on the others.

2.1 Sample record
-----------------

A record packet has s_axis_tuser[0] low and s_axis_tid set to the site. It
holds N/4 beats, where N is the record length set for the site. Beat j carries
samples 4j to 4j+3 as 16-bit two's complement values.

==========  =================
Bits        Content
==========  =================
15:0        sample 4j
31:16       sample 4j+1
47:32       sample 4j+2
63:48       sample 4j+3
==========  =================

2.2 Command packet
------------------

A command packet has s_axis_tuser[0] high. Its first beat is the header, with
the opcode in bits 7:0. Reserved bits are ignored. The commands are listed
below.

======  ===============  =====================  =================================
Opcode  Command          Beats                  Response data beats
======  ===============  =====================  =================================
0x01    SITE_SET         1 (header)             none
0x02    TWIDDLE_WRITE    1 + 256                none
0x03    READBACK         1 (header)             COUNT bin powers
0x04    IDENTITY         1 (header)             one identity word
======  ===============  =====================  =================================

The SITE_SET header sets the record length, fundamental bin and harmonic count
of site s_axis_tid. Its fields are given below.

======  =========  ==========================================================
Bits    Field      Valid values
======  =========  ==========================================================
7:0     OPCODE     0x01
19:16   LOG2N      10, 11 or 12 (N = 1,024, 2,048 or 4,096)
43:32   M          odd, 1 <= M < N/2 (cycles in the record, the fundamental bin)
51:48   HARM       0 to 9 (harmonics 2 to HARM+1 are counted)
======  =========  ==========================================================

The fields are checked in the order LOG2N, M, HARM, and the first failure gives
the status. A rejected SITE_SET leaves the site as it was.

TWIDDLE_WRITE carries the whole twiddle table, entries k = 0 to 511 of
W^k = exp(-2 pi i k / 4,096) in Q1.15, in 256 data beats after the header.
Data beat r holds entries 2r and 2r+1 and is written to row r of all four
twiddle RAMs.

==========  ======================
Bits        Content
==========  ======================
15:0        re of entry 2r
31:16       im of entry 2r
47:32       re of entry 2r+1
63:48       im of entry 2r+1
==========  ======================

The twiddle table has three states: EMPTY after reset, PARTIAL from the header
of a TWIDDLE_WRITE until that packet ends with exactly 256 data beats, and then
COMPLETE. A TWIDDLE_WRITE that ends with another number of data beats, or with
a framing error, leaves the table PARTIAL. Beats past the 256th are dropped. The
rows written before the error keep their new values.

The READBACK header asks for COUNT powers of the last completed record, from
bin FIRST upward.

======  =========  ==========================================================
Bits    Field      Valid values
======  =========  ==========================================================
7:0     OPCODE     0x03
27:16   FIRST      0 to N/2, where N is the last completed record's length
43:32   COUNT      1 <= COUNT and FIRST + COUNT <= N/2 + 1
======  =========  ==========================================================

The IDENTITY header has only the opcode.

3 Packets on the result stream
==============================

Each packet on the sample stream is answered by exactly one packet on the
result stream, in the order of arrival, except a packet whose first beat ends
the one before with FRAMING (section 5). m_axis_tid repeats the request's
s_axis_tid. m_axis_tuser[1] marks the first beat and m_axis_tlast the last.

3.1 Record result
-----------------

A record is answered by a result packet of two beats with m_axis_tuser[0] low.
A rejected record gets the same two beats, with a nonzero status and the
second beat zero. Its LOG2N and M come from the site, or are zero when the site
is unset, and its FLAGS, SPUR and OVERRANGE are zero.

OVERRANGE is set when any sample of the record is 0x7FFF or 0x8000, the two
full-scale codes. It reports the samples of its own record alone, so a record
without such a sample reads zero whatever the records before it held. A reset
clears the flag. A rejected record reads zero in bit 44 even when it held a
full-scale sample.

==========  =======  ===========================================================
Beat        Bits     Content
==========  =======  ===========================================================
0           7:0      STATUS
0           11:8     FLAGS: bit 0 SNR, 1 THD, 2 SINAD, 3 SFDR saturated
0           15:12    zero
0           19:16    LOG2N of the record
0           31:20    SPUR: bin that SFDR is measured against (0 if rejected)
0           43:32    M of the record
0           44       OVERRANGE: a sample of the record is 0x7FFF or 0x8000
0           63:45    zero
1           15:0     SNR, signed, 1/256 dB
1           31:16    THD, signed, 1/256 dB
1           47:32    SINAD, signed, 1/256 dB
1           63:48    SFDR, signed, 1/256 dB
==========  =======  ===========================================================

3.2 Command response
--------------------

A command is answered by a header beat followed by its data beats.
m_axis_tuser[0] and m_axis_tid are set on every beat of the response.

==========  ==========================================================
Bits        Content of the response header
==========  ==========================================================
7:0         OPCODE of the request (the received value, also if unknown)
15:8        STATUS
27:16       FIRST of a READBACK, else zero
31:28       zero
43:32       number of data beats that follow
63:44       zero
==========  ==========================================================

A response whose status is not OK has no data beats, and its count field
reads zero.

A READBACK data beat carries one bin power.

==========  =====================================
Bits        Content of a READBACK data beat
==========  =====================================
47:0        power of the bin, unsigned
59:48       bin index
63:60       zero
==========  =====================================

The IDENTITY data beat describes the block and its state.

==========  ==========================================================
Bits        Content of the identity word
==========  ==========================================================
7:0         LANES (4)
15:8        version (0x02)
17:16       twiddle table state: 0 EMPTY, 1 PARTIAL, 2 COMPLETE
18          powers valid
23:19       zero
31:24       number of sites (16)
47:32       zero
63:48       0x534D
==========  ==========================================================

4 Status codes
==============

Every response and result carries one of the status codes below. Only OK
(0x00) means that the request was carried out.

======  ==================  ==========================================================
Code    Name                Cause
======  ==================  ==========================================================
0x00    OK                  carried out
0x01    LENGTH              a packet with the wrong number of beats
0x02    SITE_UNSET          a record for a site that no SITE_SET has set since reset
0x03    BAD_N               SITE_SET with LOG2N outside 10 to 12
0x04    BAD_M               SITE_SET with M even, zero, or M >= N/2
0x05    BAD_HARM            SITE_SET with HARM above 9
0x06    TWIDDLE_INCOMPLETE  a record while the twiddle table is not COMPLETE
0x07    BAD_OPCODE          a command with an unknown opcode
0x08    RANGE               READBACK with COUNT = 0 or past bin N/2
0x09    NO_POWERS           READBACK while no completed record's powers are held
0x0A    FRAMING             a first beat inside a packet
======  ==================  ==========================================================

A record is checked at its first beat for SITE_UNSET, then
TWIDDLE_INCOMPLETE. A rejected record is consumed to its last beat and
dropped. A record whose last beat comes before beat N/4, or is not beat N/4, is
answered with LENGTH once its last beat arrives. A command with a wrong number
of beats is not carried out (TWIDDLE_WRITE keeps the rows that it wrote) and is
answered with LENGTH. READBACK is checked for NO_POWERS before RANGE, and its header echoes FIRST
whatever the status.

Where several causes meet, the status is chosen in this order: a first beat
inside any packet gives FRAMING; for a record, SITE_UNSET and
TWIDDLE_INCOMPLETE win over LENGTH; an unknown opcode gives BAD_OPCODE at any
length; for a known opcode LENGTH wins over the field checks.

5 Flow control and ordering
===========================

Packets are served one at a time, in arrival order. Once the first beat of a
packet is accepted, s_axis_tready stays high until its last beat is accepted,
so that a live capture is never stalled inside a packet. The one exception is
a packet whose first beat ends the one before with FRAMING, described below.
s_axis_tready is low in the cycle after the last beat is accepted, and rises
again only after the packet's response or result has left on m_axis (its last
beat accepted). s_axis_tready is high again by the second cycle after a
response's last beat is accepted, a command's response header is offered by
the fourth cycle after the request's last beat is accepted, and with
m_axis_tready high the last data beat of a READBACK is accepted within
COUNT + ceil(COUNT / 8) + 4 cycles after its header. The capture logic must
hold the next packet until s_axis_tready is high and may then send it at one
beat per cycle to its end.

Because of this rule, requests never meet on one resource. The outcomes that
follow from it are listed below.

=======================================  =====================================================
Requests                                 Outcome
=======================================  =====================================================
READBACK after a record                  sees that record's powers (or NO_POWERS if rejected)
READBACK before a record                 sees the previous record's powers
TWIDDLE_WRITE after a record             takes effect for the next record only
SITE_SET after a record                  takes effect for the next record of the site
Any request during a reset               see section 6
=======================================  =====================================================

Every record packet clears the powers-valid flag at its first beat, because
loading overwrites the bank set that holds the powers. The flag is set when a
record completes with status OK. The record's LOG2N is kept with it for
READBACK.

A beat with s_axis_tuser[1] high inside a packet ends that packet with
FRAMING. s_axis_tready is low from the cycle after a framing beat until the
FRAMING response has left, as after a last beat. A packet whose first beat
ends the packet before with FRAMING is dropped whole and gets no response of
its own. Its first beat does not start a packet. The sample stream then drops
beats until the next beat with s_axis_tuser[1] high, which starts a new
packet. Beats that arrive outside a packet without s_axis_tuser[1] are dropped
with no response.

6 Reset
=======

rst_n is sampled through a two-flop synchronizer and resets the whole block,
which has one clock domain. rst_n must be held low for at least 16 rising
edges of a running clk. The table below gives the state in and after reset.
Its edges are rising edges of clk, counted from edge 0 as each row says.

===============================  =========================================================
Item                             Behaviour
===============================  =========================================================
s_axis_tready, m_axis_tvalid     counting the rising edge at which rst_n is first sampled
                                 low as edge 0, low at edge 3 and at every later edge until
                                 reset ends, and a beat offered then is not accepted
s_axis_tready after reset        counting the first edge at which rst_n is sampled high
                                 again as edge 0, high by edge 8
Packet in progress               dropped with no response, in either direction
Sample stream after reset        beats are dropped until a beat with s_axis_tuser[1] high
Site table                       every site unset
Twiddle table state              EMPTY; the RAM contents are kept but unused
Powers valid                     cleared; bank contents are kept but not readable
Overrange flag                   cleared; a record cut by the reset gives no result
===============================  =========================================================

A result or response that was partly sent when reset arrives is cut off. The
host bridge discards a packet without its last beat.
