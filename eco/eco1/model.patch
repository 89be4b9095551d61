diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,7 +14,8 @@
 from smp_model import (KIND_BEAT, KIND_IDLE, KIND_RESET, KIND_DRAIN, KIND_RESET_AFTER, KIND_END,
                        OP_SITE_SET, OP_TWIDDLE_WRITE, OP_READBACK, OP_IDENTITY)
 
-CASE_DIR   = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
+# The ECO copy keeps its cases beside its source folder
+CASE_DIR   = pathlib.Path(__file__).resolve().parent.parent.parent / "cases"
 FULL_RATE  = 4998
 RESET_WAKE = 8
 
diff -ru a/model/smp_model.py b/model/smp_model.py
--- a/model/smp_model.py
+++ b/model/smp_model.py
@@ -14,7 +14,7 @@
 
 LANES        = 4
 SITES        = 16
-VERSION      = 0x01
+VERSION      = 0x02
 IDENTITY_TAG = 0x534D
 TWIDDLE_ROWS = 256
 SET_A, SET_B = 0, 1
@@ -48,6 +48,9 @@
 # Vector file kinds
 KIND_BEAT, KIND_IDLE, KIND_RESET, KIND_DRAIN, KIND_RESET_AFTER, KIND_END = 0x00, 0x01, 0x02, 0x03, 0x04, 0xFF
 
+# Sample codes that set OVERRANGE
+FULL_SCALE = (0x7FFF, 0x8000)
+
 
 class ModelError(Exception):
     pass
@@ -431,8 +434,12 @@
 # Packet level
 # ------------------------------------------------------------------------------
 
-def pack_result(status, log2n=0, m=0, spur=0, flags=0, values=(0, 0, 0, 0)):
-    beat0 = status | flags << 8 | log2n << 16 | spur << 20 | m << 32
+def full_scale(beats):
+    return any(((data >> (16 * lane)) & 0xFFFF) in FULL_SCALE for data in beats for lane in range(4))
+
+
+def pack_result(status, log2n=0, m=0, spur=0, flags=0, values=(0, 0, 0, 0), overrange=False):
+    beat0 = status | flags << 8 | log2n << 16 | spur << 20 | m << 32 | int(overrange) << 44
     beat1 = 0
     for index, value in enumerate(values):
         beat1 |= (value & 0xFFFF) << (16 * index)
@@ -527,12 +534,14 @@
         size = 1 << log2n
         powers = stream_powers(stream, size)
         result = metrics(powers, size, m, harm)
+        overrange = full_scale(packet["beats"])
         self.records.append({"tid": tid, "log2n": log2n, "m": m, "harm": harm,
-                             "powers": powers, "metrics": result})
+                             "powers": powers, "metrics": result, "overrange": overrange})
         self.powers_valid = True
         self.powers_log2n = log2n
         self.send(tid, 0, pack_result(OK, log2n, m, result["SPUR"], result["FLAGS"],
-                                      (result["SNR"], result["THD"], result["SINAD"], result["SFDR"])))
+                                      (result["SNR"], result["THD"], result["SINAD"], result["SFDR"]),
+                                      overrange))
 
     def finish_command(self, packet, framing):
         tid, header, opcode = packet["tid"], packet["beats"][0], packet["opcode"]
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -292,7 +292,27 @@
 
     def test_identity(self):
         output = self.respond(gen_cases.identity(0))
-        self.assertEqual(output[1][1], 0x534D_0000_1000_0104)
+        self.assertEqual(output[1][1], 0x534D_0000_1000_0204)
+
+    def test_overrange(self):
+        site = gen_cases.site_set(2, 10, 3, 0)
+        table = gen_cases.twiddle_write()
+        for code, flag in ((0x7FFF, 1), (0x8000, 1), (0x7FFE, 0), (0x8001, 0), (0xFFFF, 0), (0x0000, 0)):
+            for position in (0, 513, 1023):
+                samples = [100] * 1024
+                samples[position] = model.signed(code, 16)
+                output = self.respond(table + site + gen_cases.record(samples, 2))
+                self.assertEqual(output[-2][1] >> 44, flag, "code 0x%04X at sample %d" % (code, position))
+
+    def test_overrange_rejected(self):
+        samples = [32767] * 1024
+        unset = self.respond(gen_cases.record(samples, 2))
+        short = self.respond(gen_cases.twiddle_write() + gen_cases.site_set(2, 10, 3, 0)
+                             + gen_cases.packet(gen_cases.record_beats(samples)[:10], 2, 0))
+        self.assertEqual(unset[0][1] & 0xFF, model.SITE_UNSET)
+        self.assertEqual(short[-2][1] & 0xFF, model.LENGTH)
+        self.assertEqual(unset[0][1] >> 44, 0)
+        self.assertEqual(short[-2][1] >> 44, 0)
 
 
 class ToolTest(unittest.TestCase):
