# ==============================================================
# patch.tcl  ECO 1 gates on spare cells
# ==============================================================

# Sources:   q REG      the register's QN net, the inverse of its value
#            gate NAME  the output of a patch gate or flop
#            d REG      the net now on the register's D pin
# Flops:     flop NAME {D source} CLOCK_LIKE_REG RTL_REGISTER
# Rewires:   rewire REG PIN source
# Every register is named as in the RTL. The flops keep QN only, so the
# logic works on inverted register values.

# --------------------------------------------------------------
# Full-scale samples, u_engine.u_loader.overrange
# --------------------------------------------------------------
# The loader's word registers hold the last loaded beat, samples 0 and 1
# in word_even[46:31] and [22:7], samples 2 and 3 in word_odd. x is a
# sample and n = ~x. Bit 15 enters the last group as x[15], so that
# 0x7FFF clears all four groups of the NOR gates and 0x8000 sets all four
# of the NAND gates.
proc n {sample bit} {
    set word [expr {$sample < 2 ? "word_even" : "word_odd"}]
    set low  [expr {$sample % 2 ? 7 : 31}]
    list q "u_engine.u_loader.$word\[[expr {$low + $bit}]\]"
}

for {set sample 0} {$sample < 4} {incr sample} {
    gate s${sample}_x15 INVx1 [list A [n $sample 15]]
    for {set group 0} {$group < 4} {incr group} {
        set pins {}
        foreach pin {A B C D} bit [lmap i {0 1 2 3} { expr {4 * $group + $i}}] {
            lappend pins $pin [expr {$bit == 15 ? [list gate s${sample}_x15] : [n $sample $bit]}]
        }
        gate s${sample}_ones$group  NOR4xp25  $pins
        gate s${sample}_zeros$group NAND4xp25 $pins
    }

    # 0x7FFF gives 0, 0x8000 gives 1
    gate s${sample}_max_n NAND4xp25 [list A [list gate s${sample}_ones0] B [list gate s${sample}_ones1] \
                                          C [list gate s${sample}_ones2] D [list gate s${sample}_ones3]]
    gate s${sample}_min   NOR4xp25  [list A [list gate s${sample}_zeros0] B [list gate s${sample}_zeros1] \
                                          C [list gate s${sample}_zeros2] D [list gate s${sample}_zeros3]]
}

gate any_min_n NOR4xp25  {A {gate s0_min} B {gate s1_min} C {gate s2_min} D {gate s3_min}}
gate any_max   NAND4xp25 {A {gate s0_max_n} B {gate s1_max_n} C {gate s2_max_n} D {gate s3_max_n}}

# first_held marks the cycle in which the words hold a record's first
# beat. next = full scale | (overrange & ~first_held)
gate first      INVx1 {A {q u_config.load_first}}
flop first_reg     {gate first} u_egress.skid_valid u_engine.u_loader.first_held
gate overrange     INVx1   {A {gate overrange_reg}}
gate keep_n        AOI21x1 {A1 {gate overrange} A2 {gate first_reg} B {gate any_max}}
gate overrange_d   NAND2x1 {A {gate any_min_n} B {gate keep_n}}
flop overrange_reg {gate overrange_d} u_egress.skid_valid u_engine.u_loader.overrange

# --------------------------------------------------------------
# Held flag, u_egress.overrange_held
# --------------------------------------------------------------
gate overrange_east BUFx4 {A {gate overrange}}
flop held_reg {gate overrange_east} u_egress.skid_valid u_egress.overrange_held

# --------------------------------------------------------------
# Beat selects
# --------------------------------------------------------------
# head is phase HEAD (1); the identity word is sent in BODY of a command
# whose reply_identity is set.
gate phase1   INVx1   {A {q u_egress.phase[1]}}
gate head     NOR2x1  {A {q u_egress.phase[0]} B {gate phase1}}
gate identity NOR3xp33 {A {gate head} B {q u_config.reply_command} C {q u_config.reply_identity}}
gate identity_n INVx1 {A {gate identity}}

# Result beat 0 of an OK record with the flag held
gate status_low_n  NAND4xp25 {A {q u_config.reply_status[0]} B {q u_config.reply_status[1]} C {q u_config.reply_status[2]} D {q u_config.reply_status[3]}}
gate status_high_n NAND4xp25 {A {q u_config.reply_status[4]} B {q u_config.reply_status[5]} C {q u_config.reply_status[6]} D {q u_config.reply_status[7]}}
gate ok_flag  NOR3xp33 {A {gate status_low_n} B {gate status_high_n} C {gate held_reg}}
gate flag44_n NAND3xp33 {A {gate head} B {q u_config.reply_command} C {gate ok_flag}}
gate flag44   INVx1    {A {gate flag44_n}}

# --------------------------------------------------------------
# Beat registers
# --------------------------------------------------------------
# skid_beat takes the new beat; out_beat takes it only while the skid
# buffer is empty (skid_valid low, its QN high).
gate skid44 OR2x2 {A {d u_egress.skid_beat[44]} B {gate flag44}}
gate out44  AO21x1 {A1 {q u_egress.skid_valid} A2 {gate flag44} B {d u_egress.out_beat[44]}}
rewire u_egress.skid_beat[44] D {gate skid44}
rewire u_egress.out_beat[44]  D {gate out44}

# version 0x01 to 0x02: bit 8 falls, bit 9 rises
gate skid8    AND2x2  {A {d u_egress.skid_beat[8]} B {gate identity_n}}
gate out8_keep NAND2x1 {A {q u_egress.skid_valid} B {gate identity}}
gate out8     AND2x2  {A {d u_egress.out_beat[8]} B {gate out8_keep}}
gate skid9    OR2x2   {A {d u_egress.skid_beat[9]} B {gate identity}}
gate out9     AO21x1  {A1 {q u_egress.skid_valid} A2 {gate identity} B {d u_egress.out_beat[9]}}
rewire u_egress.skid_beat[8] D {gate skid8}
rewire u_egress.out_beat[8]  D {gate out8}
rewire u_egress.skid_beat[9] D {gate skid9}
rewire u_egress.out_beat[9]  D {gate out9}
