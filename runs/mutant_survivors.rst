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
