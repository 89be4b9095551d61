==============================================
Survivors of the rel-3 mutant draw
==============================================

1 Survivors
===========

The sign-off run rel-3 (RTL 431e921) drew 30 mutants over all modules and 20
in control logic. Six of them passed every bench run. Its mutant list and
that of the older full run name the same six, listed below. Each changes one
instance.

=======  =======  ==========================================================
Mutant   Draw     Change
=======  =======  ==========================================================
5        all      lanes[0] twiddle: is_half read as 0 in the mirror decode
12       all      banks[3] bank port: SRAM clock gate enable stuck at 1
29       all      lanes[0] twiddle: read_pending loads 1 out of reset
95       control  u_power1: stage 2 clock gate enable stuck at 1
103      control  u_metrics: harmonic_step bit 2 read inverted
110      control  lanes[3] twiddle: ram_we read as 0 in read_pending
=======  =======  ==========================================================

2 Method
========

Each mutant is a patch in tb/mutants, which scripts/mutant_rtl.py applies to
a copy of the RTL in the build folder. The patch copies the affected module
under a new name (smp_twiddle_m5, for example) and points the parent at it.
Where the instance sits in a generate loop, every index takes the copy and a
parameter MUTATED, set for the one index, selects the changed expression, so
that no instance changes its name. The sign-off's own mutated netlist gates
each change by a select bit in the same way, and each patched expression was
read against it.

The equivalence checker takes word-level cells on the reference side only.
The reference of the unchanged RTL is therefore compared with a netlist of
the mutated RTL, synthesized with the project's script, whose inner stages
guide the search. The first job is that of the netlist check: scan_en held
at 0, scan_out taken off both sides, the 20 SRAMs compared at their pins, no
reset named and a wall budget of 600 s. The second job adds the reset
(rst_n low for 16 cycles) and compares both sides after it. A mutant that is
not equal is built into the bench and run through its eleven runs.

3 Results
=========

The proofs ran on 26 December in the build folder. Run mut-1 is the
netlist-check job and mut-2 the job from reset. Run mut-3 is the job from
reset for mutant 29 alone, in which the reference's registers without reset
may take any value after it. Run mut-4 is the netlist-check job again for
mutants 95 and 103, with a budget of 1800 s. The proofs took four threads in
all, one proof at a time with four threads or two at a time with two each,
and mut-4 ran one proof at a time with three. The table gives each proof and
its wall time.

=======  ==============================  ==========  =======  ========
Mutant   Change                          Verdict     Run      Time (s)
=======  ==============================  ==========  =======  ========
5        lane 0 mirror decode            undecided   mut-1    507
5                                        undecided   mut-2    553
12       bank 3 SRAM clock gate          not equal   mut-1    72
12                                       not equal   mut-2    91
29       lane 0 read_pending             undecided   mut-1    503
29                                       undecided   mut-2    555
29                                       undecided   mut-3    546
95       power unit 1 stage 2 gate       undecided   mut-1    520
95                                       undecided   mut-2    539
95                                       undecided   mut-4    826
103      harmonic counter bit 2          undecided   mut-1    503
103                                      undecided   mut-2    578
103                                      undecided   mut-4    549
110      lane 3 read_pending             undecided   mut-1    518
110                                      undecided   mut-2    562
=======  ==============================  ==========  =======  ========

No mutant was proved equivalent, so none is recorded as such. No bench test
was added, because no mutant showed a difference at the ports. make
mutants-equiv fails in mut-1 and in mut-2 with all six open.

Mutant 12 is the only one with a counterexample. The checker named one
differing output, the clock pin of bank 3's SRAM, and one differing point,
the input of bank 3's SRAM clock gate. The trace runs 10 frames in mut-1 and
2 in mut-2, and ce_q of bank 3, which drives the SRAM's ce_in, is low in
every frame of both. The mutant gives the SRAM a clock edge while it is not
selected. The bench model of the SRAM ignores such an edge, and all eleven
bench runs pass on the mutant, so no test at the ports can fail on it. The
SRAM is a black box to the checker, which therefore cannot decide
equivalence at the ports. The mutant stays a survivor.

The undecided runs end alike. The checker finds the changed register each
time (for mutant 29, read_pending of lane 0, which it suspects should be the
complement of the reference's), but within the budget no search carries its
difference to a port and no relation between the registers is found. For
mutant 5 no run was found in which the designs part at all (mut-1). For
mutant 29 in mut-2 the checker suggested that the claim may hold if the
reference's registers without reset may take any value after reset; run
mut-3 makes that weaker claim for mutant 29 and is undecided too. The
checker's own lines are kept in tools/mutant_proofs.txt.

4 Cause
=======

Mutant 5 decodes W^512 of lane 0 as a mirrored entry. The mirror swaps and
negates the pair (23170, -23170), which gives the same value in other Booth
digits, so the lane's products are equal but its registers are not. Mutants
29 and 110 load the twiddle entry register from the SRAM in cycles without a
read, and the SRAM output holds the last read in the bench model. Mutant 95
loads the carry-save pair of power unit 1 in every cycle, and the final add
takes it only one cycle after a valid input. Mutant 103 runs the harmonic
counter twelve more steps after reset, and every record start still gives
nine steps. These readings come from the RTL and are not proved.

5 Controls
==========

A control patch checks that the proof can see a change, in the job of
mut-1. The first flipped negate_im in lane 1's twiddle unit, which shows at
the ports only at the end of a record. Its proof (mut-c1) was undecided
after 515 s, so make mutants-control failed. The control now flips bit 0 of
the write data at lane 1's twiddle SRAM, and its proof (mut-c2) names that
SRAM pin as a differing output after 106 s.

Ten of the eleven bench runs fail on it (all but idle), so the flow marks it
killed.

6 Not checked
=============

- Equivalence at the ports for all six mutants. A proof is undecided within
  600 s wherever the difference must pass datapath registers, as the first
  control shows for a real fault too. Run mut-4 gave mutants 95 and 103 the
  job of mut-1 with a budget of 1800 s, three threads each. Both ended
  undecided well inside the budget, after 826 and 549 s, with no relation
  found between the registers, so a longer budget alone does not decide
  them.
- A proof with the bench model in place of the bank 3 SRAM, which mutant 12
  would need.
- The mutant netlists against the sign-off's own mutated netlist. The patches
  were compared with it by reading.

7 Decisions at unit scope
=========================

Runs unit-1 to unit-7, unit-c1, mut-c3, bench-1 and bench-2 took the RTL
of release 1.0 (RTL 431e921) from a checkout of c391d5b. They touch no layout. The unit proofs
ran in Yosys 0.69 and SymbiYosys 0.68 with one thread each, and the bench
runs in Verilator 5.046. Runs lane-1 to lane-7, lane-c1 and sim-1 took the
same RTL from the work tree on 5ac52a3, whose rtl/ is that of 431e921. The
solver is Z3 4.13.3, and sim-1 ran in Icarus Verilog 13.0.

7.1 Method
----------

Each proof compares one instance of the changed module, with MUTATED set,
against one instance of the original, with the same inputs in every cycle
(tests/proofs/twiddle_miter.v and metrics_miter.v). Every output of the unit
is compared in every cycle. The proof is from reset and rests on the
assumptions below.

- Both instances start from one power-up state. tests/proofs/pair_state.py
  pairs the registers of like name, and the miter assumes them equal in the
  first cycle. This is sufficient for equivalence from reset, because for
  each power-up of the mutant the original may start from the same one.
- rst is high in the first cycle, and every reset lasts at least two
  cycles. The interface (section 6) asks 16 edges of rst_n, and the
  synchronizer and the reset tree pass the pulse on at its full length.
- scan_en is held at 0.
- The clock gates are read as enables (formalff -declockgate). The script
  fails if the latch of any gate is left, and ``check -assert`` fails on a
  wire with no driver or two.

The twiddle unit's SRAM is cut out with tests/proofs/sram_cut.v. Both
instances read one register that takes a free value at each edge where ce
is high and we is low, and holds otherwise. The bench model,
tb/models/fakeram_256x64.v, changes rd_out only at such an edge, to
mem[addr], and holds it in write and idle cycles. Each behaviour of the
model is therefore one of the register, whatever the table holds or which
rows the host wrote. This is sound because the proof also asserts that both
instances drive the same ce, we, addr and wdata, and the same enable on the
SRAM's clock gate. The twiddle proofs run abc pdr.

Mutant 5 is taken at lane scope (tests/proofs/lane_miter.v). Each side
holds a twiddle unit and the split lane that it feeds, as lane 0 of the
engine does, with the SRAM cut as above and the lane's inputs shared.
Registers of both sides with the same inputs are merged after flattening,
which the common power-up state allows, so both lanes multiply the same
difference registers. The miter makes two claims on one model, each a task
of tests/proofs/lane.sby.

- Task twiddle (abc pdr) proves that in every cycle both units drive the
  same SRAM pins, and that their digit words are equal or form one of the
  four pairs of W^512 in the table below.
- Task lane (k-induction in z3, depth 1) assumes that claim in every cycle
  and proves that both lanes give equal y0 and y1 in every cycle. Its
  lemmas state that every register outside the kept rows, w and the
  twiddle's meta registers agrees, that the kept rows agree when they were
  last loaded from equal digits, and that the carry-save totals of the kept
  rows (the lane's total) agree.

Both tasks hold the same initial and reset assumptions, so they constrain
the same runs. The first shows that every run meets the pair claim in
every cycle, so the assumption of the second removes no run. The two
together give equal SRAM pins, y0 and y1 in every cycle, which are all the
outputs of the twiddle unit and lane pair, and the rest of the engine is
the same on both sides.

The table gives the digit words ({w_re, w_im}) of W^512 in each quadrant,
as the original unit and the mutant give them. The words 0x02adc0e and
0x02adc02 both have the value 23170, and 0x4b89526 and 0x4b8952a both
-23170. They differ in the two lowest digits only.

========  ==========================  ==========================
Quadrant  Original                    Mutant
========  ==========================  ==========================
0         0x02adc0e, 0x4b89526        0x02adc02, 0x4b8952a
1         0x4b89526, 0x4b8952a        0x4b8952a, 0x4b89526
2         0x4b8952a, 0x02adc02        0x4b89526, 0x02adc0e
3         0x02adc02, 0x02adc0e        0x02adc0e, 0x02adc02
========  ==========================  ==========================

The metrics unit holds 64-bit sums, so its proof runs k-induction in
smtbmc with z3. Lemmas make the claim inductive at depth 4, and each lemma
is proved as well. All registers other than the harmonic counter are equal
in every cycle, the two counters are in step from two cycles after a start,
and each shift since the start fills one more harmonic bin of equal value.
Mutant 103 adds one assumption on the inputs. A power (pw_valid) comes only
after a start since the last reset, and at least 16 cycles after the latest
start. Since unit-8 the assumption excludes cycles with rst high, in which a
power is left free (section 8). At the top, a record's start comes with its
first beat, its first power follows the load of N/4 beats (256 or more) and
the passes, and the next record is taken only after the result has left
(the interface, section 5). This reading of the RTL is not proved.

Mutants 12 and 95 change clock gates that the bench model of the SRAM
ignores. They run on the bench with the clock-gating check
(tb/smp_gating_check.sv), which make bench-gating builds apart from the
sign-off's bench. tools/mutants.mk builds the mutated RTL with the bench
files of design.json and that check, and runs the eleven runs.

7.2 Results
-----------

The table gives each decision and its run. Unit-1 is the second call of
``make mutants-equiv MUTANT_THREADS=1``, which took the bench verdicts of
mutants 5, 12 and 95 from the first call (bench-1). Unit-2 is ``make
build/mutants/5/values/verdict``. Lane-1 is ``make
build/mutants/5/unit/verdict`` with the lane method in a scratch folder and
a budget of 240 s, which stopped task lane at 240 s. Lane-2 is task lane
alone with a budget of 1800 s, and lane-7 is ``make mutants-equiv
MUTANT_THREADS=2``. Lane-8 and lane-9 took the RTL of release 1.2 (cd27935)
from a checkout of bf3bf30: the folder that ``make
build/mutants/5/unit/verdict`` sets up, with task lane alone (``sby -f
lane.sby lane``) and a budget of 10,000 s, lane-8 with smtbmc in Yices 2.7.0
in place of z3 and lane-9 with abc pdr on the same model. Both ran one
thread each beside other jobs. The times are wall times of the proof or of the eleven
bench runs, without the build.

=======  ==============================  ============================  ================  ========  ========
Mutant   Scope                           Tool                          Verdict           Run       Time (s)
=======  ==============================  ============================  ================  ========  ========
5        twiddle unit, lane 0 change     SymbiYosys, abc pdr           not equal         unit-1    4
5        twiddle unit, digit values      SymbiYosys, abc pdr           equal             unit-2    12
5        twiddle unit, W^512 pairs       SymbiYosys, abc pdr           holds             lane-1    11
5        lane 0 with its twiddle unit    SymbiYosys, smtbmc z3         undecided         lane-2    1800
5        lane 0 with its twiddle unit    SymbiYosys, smtbmc z3         undecided         lane-7    1502
5        lane 0 with its twiddle unit    SymbiYosys, smtbmc yices      undecided         lane-8    10000
5        lane 0 with its twiddle unit    SymbiYosys, abc pdr           undecided         lane-9    10000
12       macro, bench with gating check  Verilator                     killed, 11 of 11  bench-1   0
29       twiddle unit                    SymbiYosys, abc pdr           equivalent        unit-1    19
95       macro, bench with gating check  Verilator                     killed, 11 of 11  bench-1   1
103      metrics unit, quiet start 16    SymbiYosys, smtbmc z3         equivalent        unit-1    91
110      twiddle unit                    SymbiYosys, abc pdr           equivalent        unit-1    11
=======  ==============================  ============================  ================  ========  ========

Mutants 29, 110 and 103 are recorded as equivalent, 103 under its input
assumption. Mutants 12 and 95 are killed. Every bench run of both fails on
a line of the gating check, for example in +test=idle::

    GATING ERROR cycle 20: smp_tb.dut.u_engine.banks[3].u_bank.u_sram.u_ram clocked with ce_in 0 outside reset
    GATING ERROR cycle 20: u_engine.u_power1.u_stage2_gate clocked outside reset with no load, u_engine.u_power1.u_stage1_gate did not load at the edge before

The unchanged RTL passes all eleven runs with the same files and check,
built in a scratch folder (bench-2).

In lane-7, make mutants-equiv failed with the lines below, because mutant
5 stays open. Its task twiddle passed and its task lane stopped itself at
1500 s. Mutants 12 and 95 kept their bench verdicts from bench-1.

::

    open | 5 | undecided | lane unit | exit 8 | 1502 s | DONE (TIMEOUT, rc=8)
    decided | 12 | killed by +test=workload +test=quarter +test=idle +test=sizes +test=commands +test=backpressure +seed=1 +test=resets +test=resets +verilator+rand+reset+2 +test=extremes +test=commands +stall +seed=2 +test=resets +stall +seed=3 | bench, 11 runs | 0 s
    decided | 29 | equivalent | twiddle unit | exit 0 | 14 s | DONE (PASS, rc=0)
    decided | 95 | killed by +test=workload +test=quarter +test=idle +test=sizes +test=commands +test=backpressure +seed=1 +test=resets +test=resets +verilator+rand+reset+2 +test=extremes +test=commands +stall +seed=2 +test=resets +stall +seed=3 | bench, 11 runs | 1 s
    decided | 103 | equivalent | metrics unit QUIET_CYCLES=16 HARMONIC_LEMMAS=1 | exit 0 | 58 s | DONE (PASS, rc=0)
    decided | 110 | equivalent | twiddle unit | exit 0 | 11 s | DONE (PASS, rc=0)
    FAIL mutants-equiv: 1 mutants open

In lane-8 the base case passed in a second and the induction step was
still waiting for Yices when the budget ran out. In lane-9 abc pdr had
reached frame 7, with some outputs timed out in each frame, and returned no
status. Neither log names the assertion that holds the solver up. The only
obligation of task lane that needs arithmetic is the equality of the
carry-save totals after a load with a W^512 pair, where the two sides'
Booth rows differ in the two lowest digits and only their sums agree; that
reading is not proved.

::

    SBY  0:45:28 [lane_lane] summary: engine_0 (smtbmc yices) returned pass for basecase
    SBY  0:45:28 [lane_lane] DONE (TIMEOUT, rc=8)
    SBY  0:45:29 [lane_lane] summary: engine_0 (abc pdr) did not return a status
    SBY  0:45:29 [lane_lane] DONE (TIMEOUT, rc=8)

7.3 Checks that fail
--------------------

Each miter was seen to fail on a changed input. make mutants-control
exited 0. Its twiddle proof of the control patch fails at the SRAM's write
data (unit-c1), and its proof at the top (mut-c3) names the pin
u_engine.lanes[1].u_twiddle.u_sram.u_ram.wd_in[0] as a differing output
after 65 s. Mutant 29 with
resets of one cycle allowed fails at step 5 on w_re (unit-3). In that
trace a read in the single reset cycle is caught by the mutant's entry
register and not by the original's, and the next reset loads w from the
two entries. Mutant 103 without its input assumption fails in bounded
checking at step 4, on the lemma that all other registers are equal
(unit-4), because a power before the first start meets harmonic bins that
the mutant has shifted after reset. With 4 quiet cycles in place of 16 the
induction fails (unit-5), and with 12 it passes (unit-6). Unit-7 ran abc
pdr on the miter without lemmas, and with the log table still read as a
ROM, and was stopped by hand. Runs unit-4 to unit-7 ran before the line
``check -assert`` joined the metrics script. The lane miter with CONTROL=1
lists for quadrant 1 a mutant pair whose imaginary part has the other
sign, and its task twiddle fails at step 7 on the pair claim (lane-c1). Its
task lane was stopped by hand after 256 s, undecided.

========  ======================================  ===========  ==========================================
Run       Proof                                   Time (s)     Result
========  ======================================  ===========  ==========================================
unit-c1   control patch, twiddle unit             1            not equal, SRAM write data
unit-3    mutant 29, resets of one cycle          2            not equal, w_re at step 5
unit-4    mutant 103, no quiet start, depth 10    24           not equal, other registers at step 4
unit-5    mutant 103, quiet start 4               49           induction fails, undecided
unit-6    mutant 103, quiet start 12              56           equivalent
unit-7    mutant 103, quiet start 16, no lemmas   450          abc pdr stopped at frame 27, undecided
lane-c1   mutant 5, control pair list, twiddle    15           not equal, pair claim at step 7
========  ======================================  ===========  ==========================================

7.4 Mutant 5
------------

The proof of mutant 5 fails at step 7 with W^512 in quadrant 1 (exponent
0x600). The twiddle unit gives w_re 0x4b89526 and the mutant 0x4b8952a, and
w_im the other way round. Both digit strings have the value of W^512, which
unit-2 proves for every twiddle in every cycle. W^512 is a constant of the
lane and is not read from the table, so the host's table cannot steer the
difference.

At lane scope the twiddle claim holds (lane-1). In every cycle the two
units drive the same SRAM pins and give equal digit words or one of the
four pairs of W^512, so a pair of W^512 is the only difference that
reaches the lane. The lane's outputs differ only if its carry-save tree and
final add give different totals for the two words of one pair, with the
same difference registers. The two words differ in digits 0 and 1 only,
which change rows 0, 1, 9 and 10 of each product. Because both words have
one value, the rows of each product add up to the same sum modulo 2^42,
and the tree and the final add keep that sum. This reading of the
arithmetic was not proved by any run below.

- Task lane in z3 (lane-2) passed its base case and left the induction
  step undecided after 1800 s.
- The arithmetic alone, the quadrant 0 pair loaded into the kept rows from
  a free state and the totals compared one cycle later, was undecided
  after 1200 s in smtbmc z3 and in abc bmc3 (lane-3).
- ABC's SAT sweeping (iprove) on the same product, two lanes with the
  quadrant 0 words as constants unrolled over two cycles, gave no answer
  in 300 s (lane-4).
- Task lane with the totals assumed equal one cycle after a load from a
  pair, which the arithmetic above would give, was still undecided after
  1200 s (lane-5). Task lane with the digit words assumed equal in
  every cycle was undecided after 900 s (lane-6). The two lanes then
  hold two copies of the tree on digit registers that are equal but not
  shared, which z3 does not settle within these budgets either.

The equivalence checker was tried on lane 0 alone as well (runs m5-eq-1
to m5-eq-3). The reference was the lane with its twiddle words as given,
and the netlist the same lane with each word of a pair swapped for the
other word of its pair whenever a free select was high, so that the claim
covers every mix of the two strings. With registers free from any
power-up (mode replace, 900 s) it found no relation between the registers
and ended undecided. From a reset of two cycles (mode reset) its search
used up its share at 641 s, undecided, and at 617 s when the registers
without reset could also take any value after it (m5-eq-3). The wrapper and the job stand in a
scratch folder and are not kept.

Random simulation gives no difference (sim-1). Both lanes took the pairs
of all four quadrants at random, with random operands, valid and split,
for 200,000 cycles, and the totals and the outputs were compared in every
cycle. This is not a proof, and no model case was added because no
difference was found. Lane-3 to lane-6 and sim-1 ran from variants of the
miter and a testbench in a scratch folder, which are not kept. Mutant 5
stays open, undecided at lane scope.

7.5 Still open
--------------

- Mutant 5, undecided at lane scope. The next step is a proof of the
  lane's product for the four pairs alone, for example the equivalence
  checker's constant-multiply check on the product cone, cut at the
  difference registers with the kept rows bypassed, against a multiply by
  23170 for each word of a pair. Task lane could then take that result as
  an assumption on the totals one cycle after a load, but lane-5 and
  lane-6 show that it needs a second change as well, in which the two
  trees are compared where their digit words agree without being solved
  twice.
- The input assumption of mutant 103 is read from the RTL, not proved at
  the top.
- The unit proofs hold the bench models of the SRAM and the clock gate,
  not the kit's cells, and cover scan_en at 0 only.
- The kills of 12 and 95 rest on the gating check as it stood in the work
  tree at bench-1, before it was committed. Every bench log of both mutants
  holds a GATING ERROR line.

8 Input assumption of mutant 103
================================

The proof of mutant 103 (section 7.1) assumes that a power (pw_valid) in a
cycle with rst low reaches the metrics unit only after a start since the
unit's last reset, and at least 16 cycles after the latest start. A power in
a cycle with rst high is free. tb/smp_metrics_quiet_check.sv checks this in
the bench. It is bound into smp_metrics and counts as the miter does: the
unit's rst clears the count, the edge that samples start sets it to 1, and
each later edge adds one. Edges before the unit's first reset are not
judged, because the proof starts in a reset cycle, and edges with rst high
are not judged either. A power that breaks the rule stops the run with an
error that names the instance, the time and the count.

Each time a result leaves the unit (a rising edge of ready outside reset)
the check prints a QUIET line with the powers checked so far, the nearest
start and the powers seen in reset cycles. These lines come before the
bench's verdict. The check's final block prints nothing on success. It
ends the log with an error when the unit's reset was never seen, or when
results were seen and no power was checked, so that the run's last line is
no longer BENCH PASS. The check therefore runs through the run loop of make
bench, in the build of make bench-gating beside the clock-gating check.
make bench-quiet-control tests it on the unit alone, and both targets are
part of make test.

8.1 Finding
-----------

Run quiet-1 was ``make bench-gating THREADS=4`` in a clean export of
e8a5598 with the first version of the check, which judged reset cycles as
well. Ten runs met the rule. The run from a random start state failed at
the second clock edge::

    [1000] %Error: smp_metrics_quiet_check.sv:40: Assertion failed in smp_tb.dut.u_metrics.u_quiet: smp_tb.dut.u_metrics.u_quiet: pw_valid at 0.999 ns with no start since the last reset

In that run rst of the metrics unit comes out of power-up high, and the
engine's pw_valid does too, so the unit's first reset cycle holds a power.
The miter then assumed pw_valid low in that cycle, so the proof did not
cover this run. Run quiet-2 repeated the run with start-state seeds 1 to 20
(+verilator+seed) in a scratch copy. Eight seeds showed one such power, at
0.333, 0.999 or 1.665 ns, inside the first reset, and no seed showed
another.

8.2 Widened proof
-----------------

In a reset cycle the unit's control registers are reset on both sides, and
the input registers that a power loads take the same inputs on both sides.
The miter's assumption now applies only in cycles with rst low, and the
rest of the miter is unchanged. Unit-8 is ``make
MUTANT_DIR=<scratch>/mutants <scratch>/mutants/103/decision`` on cd27935
with the changed miter, whose metrics unit, miter and proof scripts are
those of e8a5598 apart from that line. It gave::

    decided | 103 | equivalent | metrics unit QUIET_CYCLES=16 HARMONIC_LEMMAS=1 | exit 0 | 39 s | DONE (PASS, rc=0)

The table gives unit-8 and the runs that show the miter can fail. Unit-9
is the same rule with MUTANT_PARAMS_103 set to QUIET_CYCLES=0
HARMONIC_LEMMAS=1. Unit-10 is the job folder of unit-9 in bounded mode to
depth 10. Cover-1 is the job folder of unit-8 in cover mode, with one cover
statement added to its copy of the miter, a power in a reset cycle with no
start since reset. Cover-0 is the same with the assumption of unit-1.
Unit-c2 is ``make <scratch>/mutants/control/unit/verdict``, the unit part
of make mutants-control, on cd27935. Line 161 of metrics_miter.v is the
lemma that all registers outside the harmonic counter are equal, and line
139 of twiddle_miter.v the SRAM's write data.

========  ==========================================  ========  ==============================================
Run       Proof                                       Time (s)  Result
========  ==========================================  ========  ==============================================
unit-8    mutant 103, quiet start 16 outside reset    39        equivalent
unit-9    mutant 103, no quiet start, k-induction     39        induction fails at line 161, undecided
unit-10   mutant 103, no quiet start, depth 10        26        not equal, line 161 at step 4
cover-1   unit-8's miter, power in reset, no start    2         reached
cover-0   unit-1's miter, power in reset, no start    2         unreached
unit-c2   control patch, twiddle unit                 1         not equal, SRAM write data (line 139)
========  ==========================================  ========  ==============================================

Cover-1 and cover-0 show that unit-8 covers a power in the first reset
cycle and that unit-1 did not. The checker lines of these runs are in
tools/mutant_proofs.txt.

8.3 Bench runs
--------------

Run quiet-4 is ``make test THREADS=4`` on cd27935 with this working tree,
with BENCH_DIR, GATING_DIR and QUIET_CONTROL_DIR in a scratch folder. It
touches no layout and exited 0. Every run of make bench and make
bench-gating ended in BENCH PASS. The table gives the last QUIET line of
each run of make bench-gating.

=========================================  ======  =============  ========  =======
Run                                        Powers  Nearest start  In reset  Results
=========================================  ======  =============  ========  =======
+test=workload                             4,100   3,951          0         4
+test=quarter                              2,050   3,951          0         2
+test=idle                                 0       none           0         0
+test=sizes                                1,797   925            0         5
+test=commands                             514     925            0         2
+test=backpressure +seed=1                 770     1,264          0         2
+test=resets                               771     925            0         3
+test=resets +verilator+rand+reset+2       771     925            1         3
+test=extremes                             14,639  925            0         47
+test=commands +stall +seed=2              514     1,119          0         2
+test=resets +stall +seed=3                771     1,089          0         3
=========================================  ======  =============  ========  =======

+test=idle has no record and prints no QUIET line. The run from a random
start state now passes::

    QUIET smp_tb.dut.u_metrics.u_quiet: result 3, 771 powers checked, nearest start 925 cycles, 1 powers in reset
    BENCH SUMMARY test=resets cycles=6409 beats_in=3094 beats_out=91 records=4 resets=5 cut_off=60
    BENCH PASS

Run quiet-5 repeated that run with the bench of quiet-4 and start-state
seeds 1 to 20. All twenty ended in BENCH PASS with 771 powers checked and
the nearest start at 925 cycles. Seven seeds show one power in reset. The
difference from the eight of quiet-2, whose twiddle unit was that of
e8a5598, was not looked into.

8.4 Control
-----------

make bench-quiet-control builds smp_metrics alone with the check bound
(tb/smp_metrics_quiet_control.sv) and makes the six runs below. The
patterns of quiet-16, reset-power and blind must match the last line of
the log other than the simulator's own lines, as make bench reads it. In
quiet-4 the target passed with the results below (run quiet-c2).

============  ============================================  ============================================================
Run           Stimulus                                      Result
============  ============================================  ============================================================
early-3       a power 3 cycles after the start              exit 1, error at 9.500 ns, 3 cycles after the start
early-15      a power 15 cycles after the start             exit 1, error at 21.500 ns, 15 cycles after the start
unstarted     a power after reset and before any start      exit 1, error at 6.500 ns, no start since the last reset
quiet-16      a power 16 cycles after the start             exit 0, QUIET line last, 1 power checked, nearest start 16
reset-power   quiet-16 after a power in the first reset     exit 0, QUIET line last, 1 power checked, 1 in reset
blind         a second check that sees no power             exit 0, final error last, 1 result and no power checked
============  ============================================  ============================================================

Two scratch copies of the working tree show that the targets fail on a
bad check. In quiet-n1 the bind ties the check's pw_valid low. make
bench-gating with +test=commands and +test=idle then failed
+test=commands, whose log ends after BENCH PASS with::

    [3353000] %Error: smp_metrics_quiet_check.sv:84: Assertion failed in smp_tb.dut.u_metrics.u_quiet: smp_tb.dut.u_metrics.u_quiet: 2 results and no power checked

and passed +test=idle, which has no result. In quiet-n2 the check judges
reset cycles again. make bench-quiet-control then failed on reset-power
(error at 0.500 ns, no start since the last reset), and make bench-gating
failed the run from a random start state at 0.999 ns, as in quiet-1. A run
of the bench started outside the project root, where it finds no case
file, ended with the check's error that the unit's reset was never seen.

8.5 Not checked
---------------

- The input assumption at the top is read from the RTL and seen in eleven
  bench runs and twenty start-state seeds of one run. It is not proved.
- The four-state runs of the simulator, which read tb/smp_tb.f and build
  neither bound check.
- Mutant 103's own bench, where smp_metrics is renamed and the check binds
  nothing.
- pw1_valid, on which the proof makes no assumption.
- Netlist runs, because the check binds to an RTL module.
- The proof at the top of make mutants-control (mut-c3) was not run again,
  because it does not read the unit miters.
- make bench prints the FIGURE lines alone, so the QUIET lines are read from
  the run logs.

9 Two-lane derivative
=====================

The sign-off's coverage and mutant checks were run on the two-lane
derivative with its own cases (run l2-mut, `signoff run
signoff/smp_lanes2.toml --only coverage,mutants`). Coverage reached 99.845%
of lines (1,290 of 1,292) and 99.724% of branches (722 of 724). The mutant
check passed in 225 s: 27 of 30 mutants over all modules were caught, two of
them proved equivalent, and 17 of 20 in control logic, two proved equivalent
and two set aside (92 and 111). The draw repeats the four-lane survivors in
other numbers, as listed below with their four-lane numbers.

======  =========  =====================================================  =========
Number  Four-lane  Change                                                 State
======  =========  =====================================================  =========
1       5          lanes[0] twiddle: is_half stuck at 0 in the mirror     open
                   decode
12      12         banks[3] bank port: SRAM clock gate enable stuck at 1  see below
27      29         lanes[0] twiddle: read_pending loads 1 out of reset    see below
95      95         u_power1: stage 2 clock gate enable stuck at 1         see below
103     103        u_metrics: harmonic_step bit 2 read inverted           see below
105     105        u_sequencer: last_pass read inverted for base in GAP   see below
======  =========  =====================================================  =========

Scratch runs beside the project decided five of them in the same ways as at
four lanes (section 7). The gating check at two lanes (make
bench-gating-lanes2 on a patched copy of the RTL) failed all 12 runs on
mutants 12 and 95. The twiddle unit's proof found mutant 27 equivalent in
36 s, the metrics unit's proof with the 16-cycle quiet start found mutant
103 equivalent in 107 s, and that start held in all 12 two-lane runs. A
proof on the two-lane sequencer showed that base is zero whenever the phase
is GAP (2 s), which makes mutant 105 equivalent; its control, an assertion
that the phase is never GAP, failed at step 5. The sign-off's own proof of
mutant 105 timed out at two lanes, where it had decided it at four.

Mutant 1 changes only which of the two equal W^512 digit strings lane 0
multiplies by, as mutant 5 does at four lanes. Its digit values were proved
equal in 23 s, but the lane's product was not proved equal, and it stays
open with mutant 5.

These decisions were made in scratch runs. make mutants-equiv reads the
four-lane patches alone, and section 9.1 gives the target that repeats them
at two lanes.

9.1 Project target
------------------

make mutants-equiv-lanes2 applies each two-lane mutant to a copy of the RTL
in MUTANT_DIR/lanes2, decides it with the design file's defines
(SMP_LANES=2) and writes build/mutants/lanes2/decisions.txt by default. It
fails on an open mutant, on a proof that gives no answer and on a control
that does not fail. Mutants 12, 95 and 103 take the four-lane patches and
mutant 27 the patch of four-lane mutant 29, because each changes the same
line. Mutant 105 has its own patch, tb/mutants_lanes2/105.patch. Mutant 1
is left out and stays open with mutant 5.

Mutants 12 and 95 are decided as the four-lane target decides them: the
two-lane bench (make bench-lanes2) is built from the mutated RTL with the
clock-gating check and runs the 12 runs of the design file. Mutants 27 and
103 take the twiddle and metrics proofs of section 7.1. Neither unit has a
lane-count parameter, so the define leaves both models as they are at four
lanes.

Mutant 105 is proved at sequencer scope (tests/proofs/sequencer_miter.v),
with both sequencers from one power-up state, a reset of at least two
cycles, scan_en at 0 and every other input free. The miter claims that every
output agrees in every cycle. Its lemmas are that every register agrees
with its twin and that base is zero whenever the phase is GAP, after the
first reset. All claims form one assertion, which abc pdr proved in 158 s
in a scratch run, against 600 s with one assertion for each claim. The
control (CONTROL=1) adds the claim that the phase is never GAP. The define
reaches the model: the miter pairs 504 register bits at two lanes and 499
without it.

The runs took the working tree on 68aba42, and ml2-2 ended on b36904d. The
RTL, the bench and both design files are the same in both commits, and the
runs touch no layout. Run ml2-1 is the target and ml2-2 the four-lane
target, one after the other, in the same MUTANT_DIR. The proofs ran one at
a time with one thread each, in Yosys 0.69, SymbiYosys 0.68 and z3 4.13.3,
and the bench builds in Verilator 5.046 with four threads::

    make mutants-equiv-lanes2 MUTANT_DIR=build/mutants_lanes2
    make mutants-equiv MUTANT_DIR=build/mutants_lanes2

The table gives each decision of ml2-1. The times are wall times of the
proof or of the 12 bench runs, without the build.

=======  =========  ======================================  ========  ============================
Mutant   Four-lane  Method                                  Time (s)  Decision
=======  =========  ======================================  ========  ============================
12       12         two-lane bench with gating check        1         killed, 12 of 12
27       29         twiddle unit, abc pdr                   19        equivalent
95       95         two-lane bench with gating check        0         killed, 12 of 12
103      103        metrics unit, quiet start 16, z3        83        equivalent
105      none       sequencer, abc pdr                      172       equivalent
105      none       sequencer, control, phase never GAP     60        fails at step 5, as required
=======  =========  ======================================  ========  ============================

ml2-1 exited 0 after 392 s. Every bench run of mutants 12 and 95 ends in
BENCH FAIL after the lines of section 7.2, for example in +test=idle::

    GATING ERROR cycle 20: smp_tb.dut.u_engine.banks[3].u_bank.u_sram.u_ram clocked with ce_in 0 outside reset
    GATING ERROR cycle 20: u_engine.u_power1.u_stage2_gate clocked outside reset with no load, u_engine.u_power1.u_stage1_gate did not load at the edge before

The control's trace reaches GAP at step 5, after a reset of two cycles, an
idle cycle, a start and a pass of one cycle, with every other claim still
true. ml2-2 gave the decisions of lane-7 (section 7.2) and failed with
mutant 5 open, after 1,677 s::

    open | 5 | undecided | lane unit | exit 8 | 1501 s | DONE (TIMEOUT, rc=8)
    decided | 29 | equivalent | twiddle unit | exit 0 | 22 s | DONE (PASS, rc=0)
    decided | 103 | equivalent | metrics unit QUIET_CYCLES=16 HARMONIC_LEMMAS=1 | exit 0 | 76 s | DONE (PASS, rc=0)
    decided | 110 | equivalent | twiddle unit | exit 0 | 15 s | DONE (PASS, rc=0)
    FAIL mutants-equiv: 1 mutants open

Mutants 12 and 95 were killed in all 12 four-lane runs, one more than in
lane-7 because the design file has since gained +test=twiddle_rewrite.

Two scratch runs show that the checks can fail. In ml2-n1 a patch of
mutant 105 that loads base with 1 in place of 0 at the end of a gap was
found not equal in 63 s. In ml2-n2, ``make mutants-equiv-lanes2
MUTANTS_LANES2=27 MUTANT_UNIT_BUDGET_S=5`` in a scratch folder left both
proofs without an answer and failed with::

    FAIL mutants-equiv-lanes2: the control of mutant 105 did not fail
    FAIL mutants-equiv-lanes2: 1 mutants open

In ml2-b, also in a scratch folder, the unchanged RTL passed all 12 runs of
the two-lane bench with the gating check, built with three threads beside
ml2-2.

The following were not checked by these runs:

- The input assumption of mutant 103 at two lanes. make bench-gating-lanes2
  binds the quiet-start check, and the target's bench does not.
- The sequencer proof reads the bench model of the clock gate, takes a free
  value for every undefined bit and lowers the bit selects by span_mod,
  whose index 3 reads x. It covers scan_en at 0 only.
- A proof of mutant 1, which keeps the open state of section 9.
