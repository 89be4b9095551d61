# ==============================================================
# cone_twiddle.ys  twiddle step miter, flattened with the SRAM cut
# ==============================================================

hierarchy -check -top cone_twiddle_step
proc -norom
flatten

# SRAM cut
# Both units read one free word, which covers every content and history
# because the relation holds their SRAM pins equal in every step.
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
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$_DLATCH_*
