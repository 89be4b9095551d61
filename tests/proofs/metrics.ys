# ==============================================================
# metrics.ys  metrics unit miter, flattened
# ==============================================================

hierarchy -check -top metrics_miter
# Case tables stay logic: a ROM would be free state in an induction step
proc -norom
flatten

# Gated clocks as enables
# Every latch of a clock gate must go, or a flop would take the global
# clock without its enable.
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$_DLATCH_*
