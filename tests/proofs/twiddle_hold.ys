# ==============================================================
# twiddle_hold.ys  row hold miter, flattened with the SRAM cut
# ==============================================================

# Release 1.0.1 unit under its own name
read_verilog -sv -formal in/smp_twiddle_ref.v
rename smp_twiddle smp_twiddle_ref

read_verilog -sv -formal in/smp_clock_gate.v in/ICGx2_ASAP7_75t_L.v in/smp_twiddle.v
read_verilog -sv -formal in/sram_cut.v in/proof_reset.v in/twiddle_hold_miter.v

hierarchy -check -top twiddle_hold_miter
proc -norom
flatten

# SRAM cut
connect -set held_ce held.u_sram.ce
connect -set held_we held.u_sram.we
connect -set held_row held.u_sram.addr
connect -set held_wdata held.u_sram.wdata
connect -set full_ce full.u_sram.ce
connect -set full_we full.u_sram.we
connect -set full_row full.u_sram.addr
connect -set full_wdata full.u_sram.wdata
connect -set held.u_sram.rdata held_rdata
connect -set full.u_sram.rdata full_rdata

# Gated clocks as enables
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$_DLATCH_*
