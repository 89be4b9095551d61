==========================================
agalega-smp design review
==========================================

1 Findings on the plan
======================

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the timing,
area and cycle budgets. Each finding below was shown with a failing case and
is fixed in the specification. The last column names the test or run that
covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Split pass, N = 4,096, pair k = 2: Z[2046] sits in a bank that lane 0's
       3:1 operand choices (banks 0, 1, 2, 4) cannot reach, as do most pairs,
       and the power of bin 2046 must go to a bank outside lane 0's write path.
     - high
     - The split pass has two 8:1 read selects into lane 0 and two write paths
       from the power units to any bank (specification, section 7).
     - model bank_check; bench runs sizes and workload (readback of every bin
       for N = 1,024 and 2,048; all powers through the metrics for 4,096)
   * - DR-2
     - Under b, words k and C-k share a bank in 32 of C/2 pairs for every C;
       a stall on each gives 5,022 cycles against the bound of 5,014.
     - high
     - The last pass writes natural order under b', and the split reads and
       power writes use b' (section 4).
     - model bank_check for N = 1,024, 2,048, 4,096; bench workload figure
       record_cycles against the goal record_cycles_over_bound
   * - DR-3
     - Bins 0 to N/2 are N/2 + 1 powers and a set holds N/2 rows; bin N/2
       overwrites bin 0 (all -32768 gives P[0] = 2^46 and P[N/2] = 0).
     - high
     - P[N/2] is written to address 0 of the source set after the last split
       read; READBACK of bin N/2 reads that row (section 7).
     - bench run extremes (full scale, readback of bins 0, N/4 and N/2 for
       each N); model bank_check
   * - DR-4
     - LANES = 3 leaves bank 7 without a lane and C/6 is not whole.
     - medium
     - LANES is 4 or 2, both modelled; the RTL builds 4.
     - model bank_check for LANES = 4 and 2; first synthesis count in runs/
   * - DR-5
     - From a random start with rst_n low for 16 cycles, a clock gate whose
       enable starts at 0 keeps its registers from seeing the reset, and
       m_axis_tvalid leaves reset high.
     - high
     - Every clock-gate enable is ORed with the unit's reset from an ungated
       register of the reset tree (section 2).
     - bench run resets from a random start; sign-off gate simulation from
       random starts; the four-state reset simulation
   * - DR-6
     - A result beat held by m_axis_tready low past the schedule's end, or an
       IDENTITY between records, finds the egress gated off and hangs.
     - high
     - Units with a handshake gate on their own state; a command opens the
       gates it needs.
     - bench runs backpressure and commands
   * - DR-7
     - A reset inside a TWIDDLE_WRITE packet makes the next row beat decode
       as a header and run an invented command.
     - high
     - Every packet marks its first beat (tuser bit 1); after reset the input
       drops beats until a first beat; a first beat inside a packet ends it
       with FRAMING (interface, sections 5 and 6).
     - bench run resets (mid-record, mid-command, mid-result, a beat in the
       first cycle after reset)
   * - DR-8
     - scan_en held constant in both modes leaves its tree to every scan and
       clock-gate test pin untimed.
     - medium
     - scan_en is held at 0 in mode func only and is a timed input in mode
       shift.
     - sign-off timing in mode shift; the early run in CI
   * - DR-9
     - Utilization counted with the keep-out as used area, and pin channels
       of 10 um in the south row, do not fit the core at a true 63%.
     - medium
     - Core = (cells + SRAMs) / 0.63 with a 1.25:1 die, pin channels of about
       8 um, T1 and T3 to the edges if the south row leaves under 10 um.
     - the floorplan check in CI
   * - DR-10
     - A bank write register as a ninth lane cycle and ten cycles for the
       metrics finish, with the split stalls, give 5,034 cycles.
     - high
     - Lane latency 8 cycles including the write register; metrics finish
       budgeted at 16 cycles plus 2 beats.
     - bench workload figure record_cycles

2 Findings of the second review
===============================

A second reading of the plan gave three more cases, each entered in the
specification and covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - Bins 1 to N/2 - 1 hold half of their tone's power and bin N/2 all of
       it, so an fs/2 spur of 16 on a tone of 16,384 reads SFDR 54.2 dB
       instead of 57.2 dB.
     - medium
     - The metrics weight bins 1 to N/2 - 1 twice and bin N/2 once; stored
       powers stay exact (section 8.1).
     - model test of the fs/2 case; bench run extremes
   * - DR-12
     - With tready high after a record's last beat, the capture starts the
       next record and is then stalled inside it for about 3,970 cycles.
     - high
     - tready drops in the cycle after a last beat and rises only after the
       response has left; inside a packet it stays high (interface,
       section 5).
     - bench checks in every run; bench run workload
   * - DR-13
     - A reset during a load leaves packed samples in the power set, and
       READBACK returns them as powers with status OK.
     - medium
     - A powers-valid flag, kept with the record's LOG2N, is cleared at a
       record's first beat and by reset, and set when a record completes
       with OK; READBACK without it answers NO_POWERS.
     - bench runs resets and commands

3 Findings of the release 1.0 review
====================================

Release 1.0 was read again from its hand-off views, its power results and
its sign-off report, as a chip team reads them. Each case below was shown
on the release 1.0 layout and is fixed in release 1.0.1 without a change
of RTL or layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - Timed in a wrapper, the views read up to 9.9 ps more optimistic than
       flat timing (s_axis_tlast, setup at SS), and the notes left the
       derate to the chip without saying which arcs take it.
     - medium
     - The wrapper had launched the inputs from kit flops without the
       driving cell, which made the 9.9 ps. It now takes the hand-off
       environment, and the views are within 1.8 ps. The check arcs carry
       the block's derates and the clock-to-output arcs take the chip's,
       as each view's header and the integration notes (section 7) state.
       The view check fails on optimism over 3.0 ps.
     - make check-views (run views-1, worst +1.8 ps); make
       check-views-no-derate (run views-2, fails with +22.5 ps)
   * - RR-2
     - The integration notes listed the SRAMs at the grid's 120 mW and
       leakage at 0.18 mW, the sign-off's power check 170.5 mW and 2.76
       mW for the same layout, and idle logic at 0.000 mW with no reason.
     - medium
     - SRAM power is measured from its Liberty and the bench activity at
       its pins (53.7 mW in the workload, 3.0 mW at most for one SRAM);
       each difference from the sign-off is named and measured; idle
       logic is a real zero (integration notes, section 8).
     - make check-power (run pwr-10), which fails when an SRAM passes
       the 6 mW of the grid; runs/power_reconcile.rst
   * - RR-3
     - Mutants 12 and 95 hold a clock-gate enable at 1. No port shows
       them, and the gating that the power targets rest on breaks.
     - medium
     - The gating rule stands in the specification (section 10.6) and is
       checked in every bench run by make bench-gating.
     - make bench-gating, part of make test; all 11 runs fail on both
       mutants
   * - RR-4
     - Mutants 29, 110 and 103 were undecided at the top after 600 to
       1,800 s.
     - low
     - Proved equivalent at the scope of the twiddle unit (29, 110, with
       the SRAM's read behaviour in place) and of the metrics unit (103,
       with an input assumption that is read from the RTL, not proved).
     - make mutants-equiv (run unit-1); runs/mutant_survivors.rst,
       section 7
   * - RR-5
     - Mutant 5 was undecided at the top.
     - low
     - Open. At lane scope the twiddle unit is proved to give the
       original's digit words, or for W^512 another string of the same
       value. That lane 0's product is equal for both strings stayed
       undecided after 1,500 s, and random simulation found no difference.
     - make mutants-equiv (run lane-7), which lists mutant 5 as open;
       runs/mutant_survivors.rst, section 7.4
   * - RR-6
     - The README called the equivalence proved, while the sign-off's
       register check leaves 8 of 31,455 compare points
       (u_metrics.p_product) on random simulation.
     - low
     - The next state of all 18 p_product bits is cut out of the netlist
       and proved equal to the RTL's multiply, and a wrong multiply is
       shown to differ.
     - make equiv-product and equiv-product-control, in CI and in make
       checks

4 Changes of release 1.1
========================

Release 1.1 recovers power at the same clock, outline and function. Each
change below answers a line of the power breakdown of release 1.0.1
(runs/power_breakdown.rst). The RTL, gating and clocking changes were
reviewed against the specification, independently of their design, before
they landed, and rows RR-8, RR-16 and RR-17 come from those reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Change
     - Covered by
   * - RR-7
     - Each twiddle RAM was clocked for every twiddle other than W^0 and
       W^512, although 1,247 of the 8,194 reads of an N = 4,096 record
       fetch the row that the same RAM delivered at its previous read.
     - low
     - A lane reads a row only when it differs from the row it read
       last (held row and held-valid bit, 9 flops per lane). A table
       write or reset clears the hold, and W^0 and W^512 leave it alone
       (the specification, section 6). Per record the reads drop to
       6,947.
     - make test (run tw-2); tests/proofs/twiddle_hold.sh, equal to the
       release 1.0.1 unit (tw-7) and failing on three broken copies
       (tw-8); twiddle RAM pulse count (tw-3, bd-f2)
   * - RR-8
     - The review of RR-7 found that no bench run checks the clear of
       the held row by a table write: the unit without it passed all
       eleven runs.
     - medium
     - The bench case twiddle_rewrite runs records on tables A, B, B and
       A, so that lane 0's first read after each rewrite hits its held
       row.
     - make bench, run +test=twiddle_rewrite, which fails on the unit
       without the clear and passes on releases 1.0.1 and 1.1 (tr-2,
       tr-3)
   * - RR-9
     - The proof of mutant 103 assumed that no power reaches the metrics
       unit within 16 cycles of a start, read from the RTL. Checked in
       every bench run, a power came in the first reset cycle of the
       random-start resets run.
     - medium
     - The proof's assumption now leaves out reset cycles, and the proof
       was run again (equivalent, unit-8). tb/smp_metrics_quiet_check.sv
       checks the assumption in every bench run.
     - make bench-gating and make bench-quiet-control, part of make
       test; runs/mutant_survivors.rst, section 8
   * - RR-10
     - The clock tree balanced every branch to 12 ps, with 149 buffers
       that only add delay above the gates, and its leaves drove 17 pins
       on average (852 buffers, 6.6 mW in the workload).
     - low
     - The tree is built to a skew bound of 40 ps with leaf clusters of
       up to 64 pins within 60 um, and setup is repaired to 10 ps after
       the tree instead of 30.
     - runs t0 to t7 and c1 to c7 (runs/power_recovery.rst); the
       sign-off's clocks and slack checks
   * - RR-11
     - 783 hold buffers stood on scan links, because chains took their
       clock nets in the order of place.
     - low
     - Chains take their clock-net groups in the order of a walk of the
       tree, siblings from the latest arrival to the earliest. The
       review found no fault of chain integrity, balance or end, and
       43% more scan wire.
     - make check-scan (chain flush on the routed netlist); run bd-t1
   * - RR-12
     - The north SRAM clock pins reached 62.0 ps at SS, and 65.6 ps over
       the limit once the tree changed, because the router laid bank 0's
       wire on M5 under the M7 straps.
     - medium
     - The SRAM clock wires are drawn 0.12 um wide on M5 and 0.16 um on
       M7, and the SRAM gates are aimed 70 ps ahead of the registers
       (the specification, sections 10.4 and 10.5).
     - make check-clock-slew (60 ps target at SS) and make
       check-sram-lead (50 ps); runs/sram_clock_slew.rst
   * - RR-13
     - Logic and registers took 29 mW in the workload, and synthesis
       did not know which of them move.
     - low
     - Synthesis prices power with the workload's port activity, clock
       gating left as the RTL instantiates it.
     - runs t7 and s1 (runs/power_recovery.rst); the sign-off's equiv
       and rtl checks
   * - RR-14
     - The worst setup paths ran into the power units' and the
       sequencer's gated branches, whose clocks came about 50 ps before
       those of the registers launching into them.
     - low
     - After setup repair, each gated branch that captures a path within
       60 ps of failing while its own registers launch with 80 ps more to
       spare gets a buffer ahead of its gate (flow/useful_skew.tcl).
     - the sign-off's slack check (run so-u2: +38.7 ps against +31.7 ps
       without the step); runs/power_recovery.rst, section 3.5
   * - RR-15
     - The global route reached zero overflow only in its extra rounds,
       and a route whose extra rounds stopped with edges still over the
       adjusted capacity ended the stage without an error.
     - medium
     - The global route stage now stops on any edge left over the
       adjusted capacity. A placement change that took the extra rounds
       from five to one cost 406 hold buffers and was not kept, so the
       extra rounds stay (open).
     - flow/global_route.tcl, which stops on run rd1's route; make
       check-route-margin, which fails while extra rounds are needed;
       runs/route_margin.rst
   * - RR-16
     - The review of RR-14 found that the useful skew step could delay a
       branch holding registers on port paths or at scan chain ends,
       whose skew the clock checks bound to 33 ps, and that it took the
       first of its launch paths unsorted.
     - medium
     - The step keeps the clock of any branch that holds such a
       register, and takes the worst launch path. The release picks the
       same four branches as before.
     - flow/useful_skew.tcl (the port registers found and skipped are
       listed in the clock tree stage's log); the sign-off's clocks check
   * - RR-17
     - The review of RR-12 found that the specification read as if the
       70 ps aim on estimated wires ensured the 50 ps lead, while the
       estimate put three SRAMs under 50 ps and only the routed tree
       gave 62.4 ps and more, and that it called every part of the SRAM
       clock wires wide.
     - medium
     - The specification (sections 10.4 and 10.5) now says that the lead
       is checked on the routed layout and that only the M5 and M7 parts
       are wide, and states the delayed branches of RR-14.
     - make check-sram-lead; make check-clock-slew

5 Spare cells and ECO 1
=======================

Release 1.2 lays release 1.1's RTL out again with the spare cells of the
specification, section 10.7, and ECO 1 adds the overrange flag as a
metal-only change on that layout (runs/spare_cells.rst, runs/eco1.rst). An
independent review (hR), with no part in either, read the functional change
against the interface document and the specification first, then the bench
cases, the gate patch on the spares and the spare plan. Rows RR-21 to RR-26
are its findings, and rows RR-18 to RR-20 were found in the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Change
     - Covered by
   * - RR-18
     - The tie cell of a cluster and its net shared one name, which the
       sign-off's netlist reader refused, so every check that reads the
       netlist stopped (run so-b1).
     - high
     - The tie cell is spare_cNN_tielox1_0 and its net spare_cNN_tie.
     - run so-b3, SIGNOFF PASS
   * - RR-19
     - With the spares in place, lane 0's twiddle RAM was clocked from a
       late tap and led the registers by 45.3 ps, under the 50 ps of the
       specification, because the early taps left its gate's pin over the
       slew limit with the driver 30 um out.
     - medium
     - A tap that fails the slew is tried again with the driver at the
       midpoint (the specification, section 10.4). Lane 1's RAM leads by
       50.6 ps, the least.
     - make check-sram-lead, which failed on b2 and passes on b3
   * - RR-20
     - The compare on the configuration unit's sample register could not
       be built from spares within the clock: that register's bits stand
       in two groups 110 um apart (run eco-a, -279.8 ps).
     - medium
     - The RTL patch reads the loader's word registers one cycle later,
       with first_held marking a record's first beat. The gates take
       their spares from the output back (eco-c).
     - runs/eco1.rst, section 2; make eco-test; the sign-off's slack
       check on ECO 1
   * - RR-21
     - The ECO stage took any spare_c cell for free, so a second ECO on
       ECO 1's database would rewire ECO 1's gates without a message
       (review run hR-select).
     - high
     - A spare is free only while every input is on a tie net, and a
       used spare with an input still tied stops the stage.
     - runs ecoctl-1 (a patch with an open input stops the stage) and
       ecoctl-2 (the stage on ECO 1's database counts 92 spares used)
   * - RR-22
     - No case put a full-scale sample early in a long record: a flag
       cleared again at each multiple of 256 beats passed all 23 runs
       (review mutant hR-mut).
     - medium
     - Case eco1_long: 0x7FFF in beat 0 of an N = 4,096 record, 0x8000
       in beat 100 of an N = 2,048 record, each followed by a clean
       record of its length.
     - make eco-test; the mutant fails eco1_long (run mutlong, BENCH
       FAIL, 3 of 16 result beats)
   * - RR-23
     - ECO 1 used every four-input spare within 25 um of the loader's
       word registers, where the plan expects changes.
     - medium
     - None in release 1.2: a cluster inside the crossbar band would cost
       route margin. The specification, section 10.7, states the
       capacity, so that a later change there plans for longer reach.
     - runs/spare_cells.rst, section 4
   * - RR-24
     - ECO 1's three flops lengthen chains 6, 8 and 9 to 625 flops and
       flip their parity, which the hand-off notes did not say.
     - low
     - The integration notes, section 6, list ECO 1's chains.
     - make eco1-checks (scan flush of the ECO netlist)
   * - RR-25
     - The ECO stage cleared dont_touch on every tie net that it touched,
       and nothing checked that a used logic spare has no input left on
       its tie.
     - low
     - The stage sets dont_touch on the tie nets again after the moves and
       stops on a used spare with an input still tied.
     - run ecoctl-1
   * - RR-26
     - The specification said that no point of the core lies more than
       about 25 um from a cluster, while 230 registers do, up to 30.3 um.
     - low
     - The specification, section 10.7, gives 31 um for the registers.
     - review run hR

6 The 1.6 GHz grade
===================

The 1.6 GHz grade lays the RTL of release 1.2 out again at 625 ps beside
the release (the specification, section 11; runs/grade_1g6.rst). The RTL
and the architecture are unchanged, so no new review of the plan was held.
Rows RR-27 to RR-33 were found in the grade's runs, rows RR-34 to RR-37
answer the findings that release 1.2 left open, and rows RR-38 and RR-39
were found by reading the flow and CI after the release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-27
     - Release 1.2's layout timed at 625 ps misses setup at 91 register
       endpoints by up to 20.0 ps (lane adds, power unit adds, metrics,
       bank row, lane multipliers), with each capture branch 34 to 67 ps
       early (run ga-1).
     - high
     - Synthesis against 625 ps, and the layout's repair with SLVT, within
       the 25% limit. The tree's lead is left as built: useful skew in the
       tree found no room (t8). The RTL is kept.
     - the grade's sign-off slack check (so-g7, +21.8 ps at SS); make
       grade-analysis
   * - RR-28
     - The release flow at 625 ps left 255 tracks over the adjusted
       capacity after the global route's normal rounds, against release
       1.2's 233, and stopped with one edge over (g1).
     - medium
     - The grade's placement aims at 0.85 of the routing capacity and pads
       the crossbar's OA332 gates; 123 tracks are left.
     - make check-route-grade, which fails on g1's log
   * - RR-29
     - A new netlist moved 117 stream pins, because the pin placer orders
       them by the netlist, so the grade would not drop into the release's
       slot (so-g6).
     - high
     - The floorplan copies every signal pin from release 1.2's routed
       layout.
     - the grade's frozen check on pins and pin order (so-g6 failed, so-g7
       passes)
   * - RR-30
     - Seven SRAM clock drivers on one tap left the first driver's input at
       60.2 ps at SS once routed, over the 60 ps target (g2).
     - medium
     - The grade judges every driver on a tap whenever one is added.
     - make grade-checks (clock slew, 54.0 ps)
   * - RR-31
     - The grade's standard cells take 36.830 mW at 1.6 GHz and 34.625 mW at
       1.5 GHz against 36.5 and 34.2 mW.
     - medium
     - None found: four attempts and power recovery gained nothing
       (runs/grade_1g6.rst, section 5). On the pending list.
     - make grade-power-targets, which fails
   * - RR-32
     - A repair inverter of the clock library (CKINVDCx16) on a scan link
       stopped the scan reorder, which walked buffers and plain inverters
       only (g4).
     - low
     - The reorder walks clock inverters too. Release 1.2 has none on its
       links, and its layout is unchanged.
     - the grade's flow; release 1.2's final DEF and netlist byte-equal
   * - RR-33
     - The grade's sub-make passed its period to make views, which built
       ECO 1 again at 625 ps, and ECO 1's stamp did not record the period.
     - high
     - ECO 1's views are built only outside a grade's sub-make, and its
       stamp records the period.
     - ECO 1 rebuilt after the fix, byte-equal to release 1.2's ECO 1
   * - RR-34
     - Release 1.2's worst clock-tree pin (58.5 of 60 ps) and lane 1's
       twiddle RAM lead (50.6 of 50 ps) had little margin.
     - low
     - Release 1.2 stays as released. The grade has 54.0 ps and a lead of
       55.6 ps at least.
     - make grade-checks
   * - RR-35
     - ECO 1 used every four-input spare within 25 um of the loader's word
       registers and left nets of 39, 38 and 22 um without a buffer
       (RR-23).
     - medium
     - The grade adds two clusters of sixteen four-input gates and six
       buffers beside the word registers (specification, section 10.7).
     - make grade-checks (check_floorplan's spare mix, which failed on the
       word clusters before it knew their mix)
   * - RR-36
     - make mutants-equiv was not run for release 1.2.
     - low
     - Run meq-1 on the RTL of release 1.2: mutants 12 and 95 killed, 29,
       103 and 110 proved equivalent, mutant 5 undecided after 1,501 s.
     - make mutants-equiv, which fails on mutant 5
   * - RR-37
     - With the spares, release 1.2's setup fell 12 ps and its hold buffers
       rose by 231.
     - low
     - Release 1.2 stays as released. The grade meets 625 ps by 21.8 ps
       with 1,840 hold buffers.
     - the grade's sign-off (so-g7)
   * - RR-38
     - A make of build/smp_1g6 that did not go through a grade-* target,
       such as ``make BUILD=build/smp_1g6 flow``, ran the grade's stages
       again with the release's period, pins and spare plan, because the
       stamps take a grade's settings only when they are set.
     - low
     - flow/smp_1g6.mk stops any make of the grade's folder whose period
       and spare plan are not the grade's.
     - ``make -n BUILD=build/smp_1g6 flow`` stops with the message, and
       make grade-flow runs (rb-1 and CI)
   * - RR-39
     - CI ran the grade's lock, design and bench checks but built none of
       its layout, so a change to a shared stage script could break the
       grade unseen until a release run.
     - low
     - .ci/run builds the grade with make grade-flow and checks its flow
       results, its routed floorplan and make check-route-grade.
     - .ci/run

7 The two-lane derivative
=========================

The two-lane derivative (the specification, section 12) changes the
architecture, so its section was reviewed twice before the RTL changes
were committed. The first review of the plan gave DR-L1 and DR-L2. A second
reviewer, who read only the requirements and section 12, recomputed the
schedule under the bank map for every pass and cycle at C = 512, 1,024 and
2,048, the record bounds, the outline and the power ratios, and found the
faults DR-L3 to DR-L13. Section 12 was amended for each of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-L1
     - The testbench assumes four lanes until it reads an identity word, and
       the sizes, quarter and extremes cases never ask for one. A two-lane
       N = 1,024 record takes about 1,780 cycles against the four-lane bound
       of 1,238, and the commands and workload cases expect an identity beat
       whose low byte is 4, so six of the twelve sign-off runs fail.
     - medium
     - The derivative's cases come from the model at two lanes, in
       tests/cases/lanes2, which its design file names, and each begins with
       an identity query. The four-lane cases stay unchanged.
     - sign-off bench of smp_lanes2 with the locked testbench; the lanes
       goal of its limits
   * - DR-L2
     - The quarter-rate case starts a record every 4 x 4,998 cycles. A
       two-lane record takes about 7,814, so the derivative is busy 39% of
       the time, and with idle at about 11% the quarter ratio comes out near
       46% against 40%.
     - medium
     - Each level's quarter-rate case is built from its own full rate
       (31,256 cycles for the derivative).
     - own power check of smp_lanes2 (quarter ratio)
   * - DR-L3
     - Added lines and generate blocks in the shared RTL can rename the
       four-lane netlist's instances, so that release 1.2, ECO 1 and the
       grade no longer rebuild, and can stop ECO 1's RTL patches applying.
     - medium
     - The lane count enters through parameters whose four-lane values keep
       every instance name. The four-lane netlist is compared with release
       1.2's checksum, and ECO 1's patches are applied to the new RTL.
     - make check-synth-netlist in CI; make eco-test
   * - DR-L4
     - A four-lane build whose identity word wrongly reads 2 would be held to
       the two-lane bound of 7,830 cycles and pass with 2,800 cycles lost.
       The section did not say whether the count survives a reset.
     - medium
     - Section 12.7: the lanes goal of each level's limits pins the count,
       and the testbench keeps the count across resets of the design.
     - the lanes goal of signoff/smp_lanes2.limits.toml; the resets runs
       of the sign-off bench
   * - DR-L5
     - Section 12.2 leaned on section 5.2 for the swap, the last pass's map
       and the write-select codes, so the last pass's four writes could not
       be checked for conflicts from the section alone.
     - medium
     - Section 12.2 states b', where a cycle's four outputs land, the
       select code of every bank in a regular and in the last pass, and how
       the nine cycles of a pass's drain arise.
     - model/bank_check.py at two lanes; the sizes and workload runs of the
       sign-off bench
   * - DR-L6
     - The idle estimate of 11% was not derived. A two-lane record takes
       1.56 times as long for about the same energy, so the workload power
       falls and the idle ratio could reach 15%.
     - medium
     - Section 12.6 marks the ratios as estimates and names the case in
       which idle reaches its limit; the first power run replaces them.
     - own power check of smp_lanes2 (idle ratio)
   * - DR-L7
     - The outline rule counts the keep-out (1,327 um2) in the core, so the
       placeable core starts near 66%, and the row count, margins and the
       rounding of A_cells were not stated.
     - low
     - Section 12.4 says that the keep-out is counted in the core, as in
       section 10.2, and the outline from the first synthesis is entered
       with its rows and margins when it is frozen.
     - the derivative's floorplan record (runs/smp_lanes2.rst) and its
       floorplan check
   * - DR-L8
     - With the east pair at the top of the band, A7/T1 stands 4.1 um below
       the keep-out; with the north row moved 25 um east, A6 clears the
       A0/A1 channel by 0.28 um only.
     - medium
     - Section 12.5: the east pair's top stands at least 10 um below the
       keep-out, and the west pair and the north row are placed with their
       halos counted.
     - the derivative's floorplan check at placement and after routing
   * - DR-L9
     - The targets table lacked scan-shift timing, the keep-out, the pin
       sides, the clock-tree limits, the lane latency and the bounds at
       N = 1,024 and 2,048, and gave the signal layers two ways.
     - low
     - Section 12.8 gives one complete table.
     - sign-off of smp_lanes2 and its own checks
   * - DR-L10
     - With two lanes a bank's enable changes from cycle to cycle as the
       side moves, and reaches an SRAM clock gate whose clock leads by at
       least 50 ps.
     - medium
     - The sequencer registers every bank enable before the bank port, as
       for the split pass and READBACK, so the enable is an ordinary timed
       path (section 12.2).
     - setup and hold of smp_lanes2 in sign-off
   * - DR-L11
     - The size estimate said that an operand port "still" selects among up
       to five banks, where four lanes need three.
     - low
     - Section 12.4 counts 16 port-to-bank connections a set for both lane
       counts and notes the smaller last-pass write select.
     - the derivative's first synthesis (runs/smp_lanes2.rst)
   * - DR-L12
     - The section set its own targets without naming the file that holds
       the limits.
     - low
     - Section 12.8 names signoff/smp_lanes2.limits.toml.
     - the sign-off's lock check
   * - DR-L13
     - Lane 1 stands east, near T1, but must read A6 on the west edge, 120
       to 170 um away, through a select of up to ten inputs.
     - low
     - The read crossbar keeps its own register stage (section 5.3), and
       the floorplan places the crossbar between the rows.
     - setup of smp_lanes2 at SS in sign-off

8 The second base
=================

Release 2.0 is the second base layout (the specification, section 13). Its
plan was reviewed before the first change by reading the requirements and
the plan against the released specification, interface, ECO 1, grid and
floorplan scripts, route-margin records and sign-off configurations, and by
working the flag, the drop-in comparison, the bench and the power budgets
through the release. The four faults below were found, and the plan was
amended for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-B1
     - The grade at 1.5 GHz measures 34.168 mW against 34.2 mW, and ECO 1's
       flag cost 0.040 mW on the same workload, so the grade built from the
       new RTL comes out near 34.208 mW before the new grid and the moved
       port cells add their spread.
     - high
     - The flag is built for the least switching: its compare reads the
       load-gated word registers, its registers run on gated clocks, and
       one registered bit goes to the egress. The grade's power at 1.5 and
       1.6 GHz is measured on the placed netlist before the grid lands, and
       the recovery is planned from that figure.
     - the grade's power targets at placement and on the routed netlist
       (make grade-power-targets); the base's power targets
   * - DR-B2
     - The floorplan places the stream pins by the netlist, so a new
       netlist moves them (the grade's first re-synthesis failed its frozen
       check on 117 pins). The base and the derivative had no source for
       release 1.5's pins, and the frozen check did not hold the M8 and M9
       straps, which a new grid below them could change.
     - high
     - The base and the derivative take every signal pin from a pin list
       written once from release 1.5's floorplan by a committed generator.
       Their sign-off holds ports, pins, pin order, outline and the M8, V8
       and M9 shapes to release 1.5's floorplan, and the grade's to the
       base. The floorplan check holds the placed pins to the lists.
     - the frozen check in the sign-off of smp and smp_lanes2 against
       release 1.5 and of smp_1g6 against the base; the floorplan check in
       CI and its control (make pin-list-control)
   * - DR-B3
     - The sign-off takes at most twelve runs and the base and the
       derivative use twelve, so the flag's cases could not join as runs
       without dropping two. Left outside, the gate simulation and the
       mutant draw never see the flag cleared at a first beat, masked by a
       status or held across a reset, and no flag case ran at two lanes.
     - medium
     - The flag's records are appended to existing cases of the sign-off
       runs, each after its own reset or identity query, so that no run is
       dropped. The derivative's are written at two lanes.
     - the sign-off bench, coverage and mutants of smp and smp_lanes2;
       make check-cases
   * - DR-B4
     - CI compared the four-lane synthesis with release 1.2's netlist
       checksum, which the flag changes, so CI would fail on the first
       landing of the flag.
     - medium
     - The rule retires with ECO 1. Release 1.2 and ECO 1 rebuild from
       release 1.5's commit, and the checksum is renewed from release
       2.0's synthesis, so that it still guards the lane-count define.
     - make check-synth-netlist in CI

Three lesser findings went into the specification without a row. The M7
straps keep their pitch and offset, because an SRAM clock wire pushed under
an M7 pair read 65.6 ps of slew against 65 ps. The new grid's drop is
derived for the grade at 6.4 mW per SRAM as well, since the grade had
0.10% left at an SRAM that M5 feeds. The spare clusters stand between M5
strap columns, so they are derived again for the new grid, and once ECO 1
retires no run exercises the metal-only stage on the new base.
