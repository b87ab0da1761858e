diff -ru a/model/fulmar.py b/model/fulmar.py
--- a/model/fulmar.py
+++ b/model/fulmar.py
@@ -422,7 +422,7 @@
     decided_2 = traceback(second.words, second.end_state)
     differ = [int(a != b) for a, b in zip(decided_1, decided_2)]
     count = sum(differ)
-    summary = ((tag & 15) << 60 | (regs.hc & 0x3FF) << 50 | ((freq >> 9) & 0xFFFFF) << 30
+    summary = ((tag & 15) << 60 | (regs.hc & 0x3FF) << 50 | (((freq + 256) >> 9) & 0xFFFFF) << 30
                | min(sq, (1 << 30) - 1))
     symbol_words = [(tag & 15) << 12 | differ[n] << 11 | n << 2 | decided_2[n] for n in range(PAIRS)]
 
