# ==============================================================
# sequencer.ys  sequencer miter, flattened
# ==============================================================

hierarchy -check -top sequencer_miter
# Case tables stay logic: a ROM would be free state in an induction step
proc -norom
flatten

# Undefined bits
# The AIGER model takes none. Don't-care mux inputs that proc leaves in
# the bank command loop take the other input. Bit selects by span_mod are
# lowered first, because their index 3, which mod3 never gives, reads x.
# Any bit still undefined, such as a function's local in the loop, takes a
# free value in every cycle.
techmap t:$shiftx
opt_expr -mux_undef
setundef -anyseq

# Phase and base of the original
connect -set orig_phase orig.phase
connect -set orig_base orig.base

# Gated clocks as enables
# Every latch of a clock gate must go, or a flop would take the global
# clock without its enable.
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$_DLATCH_*
