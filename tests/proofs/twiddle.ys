# ==============================================================
# twiddle.ys  twiddle unit miter, flattened with the SRAM cut
# ==============================================================

hierarchy -check -top twiddle_miter
# Case tables stay logic: a ROM would be free state in an induction step
proc -norom
flatten

# SRAM cut
connect -set orig_clock orig.u_ram_gate.enable
connect -set orig_ce orig.u_sram.ce
connect -set orig_we orig.u_sram.we
connect -set orig_row orig.u_sram.addr
connect -set orig_wdata orig.u_sram.wdata
connect -set mut_clock mut.u_ram_gate.enable
connect -set mut_ce mut.u_sram.ce
connect -set mut_we mut.u_sram.we
connect -set mut_row mut.u_sram.addr
connect -set mut_wdata mut.u_sram.wdata
connect -set orig.u_sram.rdata sram_rdata
connect -set mut.u_sram.rdata sram_rdata

# Gated clocks as enables
# Every latch of a clock gate must go, or a flop would take the global
# clock without its enable.
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$_DLATCH_*
