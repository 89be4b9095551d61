--timescale 1ns/1ps
-y rtl
-y tb/models
+libext+.v+.sv
tb/smp_tb.sv
