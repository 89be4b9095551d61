# ==============================================================
# lane.ys  twiddle unit and lane miter, flattened with the SRAM cut
# ==============================================================

hierarchy -check -top lane_miter
# Case tables stay logic: a ROM would be free state in an induction step
proc -norom
flatten

# SRAM cut
connect -set orig_clock orig.side.u_twiddle.u_ram_gate.enable
connect -set orig_ce orig.side.u_twiddle.u_sram.ce
connect -set orig_we orig.side.u_twiddle.u_sram.we
connect -set orig_row orig.side.u_twiddle.u_sram.addr
connect -set orig_wdata orig.side.u_twiddle.u_sram.wdata
connect -set mut_clock mut.side.u_twiddle.u_ram_gate.enable
connect -set mut_ce mut.side.u_twiddle.u_sram.ce
connect -set mut_we mut.side.u_twiddle.u_sram.we
connect -set mut_row mut.side.u_twiddle.u_sram.addr
connect -set mut_wdata mut.side.u_twiddle.u_sram.wdata
connect -set orig.side.u_twiddle.u_sram.rdata sram_rdata
connect -set mut.side.u_twiddle.u_sram.rdata sram_rdata

# Carry-save totals of the kept rows
connect -set orig_total_re orig.u_lane.product[0].total
connect -set orig_total_im orig.u_lane.product[1].total
connect -set mut_total_re mut.u_lane.product[0].total
connect -set mut_total_im mut.u_lane.product[1].total
connect -set kept_load orig.u_lane.u_stage3_gate.enable

# Gated clocks as enables
# Every latch of a clock gate must go, or a flop would take the global
# clock without its enable.
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$_DLATCH_*

# Shared registers
# Registers of both sides with the same inputs are merged, which the common
# power-up state allows. Both lanes then multiply the same difference
# registers, and only the kept rows and what follows them stay in pairs.
opt_merge
opt_clean
