==============================================
RTL margin at placement (rtlfix)
==============================================

1 Cause
=======

Placement place-4 (RTL c982b55) met the clock by 37.6 ps with ideal clocks,
and the clock tree and routing were expected to take part of that. The
tightest ends were the lanes' twiddle inputs and carry-save rows, the split
round into the power units, the sequencer's bank rows and the metrics
product.

2 Change
========

Two RTL changes were made. The power unit keeps eight carry-save rows after
its first stage instead of six (1bccfca), and the twiddle unit registers each
twiddle as nine radix-4 Booth digits with the quadrant sign folded in, so that
the lane no longer decodes the twiddle and the twiddle unit loses its negate
adder (358fdc7). A third change, which registered the sequencer's size decode,
gave no gain at placement and was not kept.

3 Result
========

The run rtlfix placed the RTL of 358fdc7 with the flow of place-4. The
figures are ideal-clock estimates at SS.

==========================================  ============  ============
Path                                        place-4 (ps)  rtlfix (ps)
==========================================  ============  ============
WNS                                         +37.6         +37.4
twiddle to lane carry-save rows             +37.6         +43.2
power operand to carry-save rows            +44.2         +62.6
lane rows to high4                          +37.8         +48.2
lane 0 round stage                          +56.1         +38.7
metrics difference to product               +56.7         +37.4
==========================================  ============  ============

The gains on the changed paths were taken by paths that were not changed,
which moved with the new placement, so WNS stayed where it was. The RTL was
left as it is, and the remaining margin is closed in layout.
