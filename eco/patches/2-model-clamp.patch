--- a/model/demod.py
+++ b/model/demod.py
@@ -311,7 +311,8 @@
         l1 = g - abs(l0)
         l2 = (g >> 1) - abs(l1)
         for value in (l0, l1, l2):
-            llrs.append(sat(rnd(sat(value, 20) * w, e + 12), 8))
+            # Clamp at -127, not -128, because the decoder negates each soft bit.
+            llrs.append(max(sat(rnd(sat(value, 20) * w, e + 12), 8), -127))
     return llrs
 
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -11,6 +11,12 @@
 strictly in order. ``transmit.py`` makes the bursts of one stream, and
 ``make_cases.py`` writes every case in ``tests/cases``.
 
+From release 1.1 the soft bits are clamped to -127..127. The
+deinterleaver's decoder negates each one, and -128 has no positive
+counterpart. An LLR that release 1.0 gave as -128 is now -127, and every
+other LLR, word and tag is unchanged, so the cases differ from release
+1.0's only in those bytes (0x80 becomes 0x81).
+
 Running
 -------
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -27,6 +27,10 @@
        format of ``ring.hex``
      - as ``ring.hex``
 
+Each symbol is 21 full words of ``expect.hex``, so no word is padded. LLR
+``k`` of a word is in bits [8k+7:8k] of ``sb_data``, and every LLR lies in
+-127..127 (0x81 to 0x7f). Release 1.0's cases also held -128 (0x80).
+
 A loop-state word is written by three ring writes (``LS_DATA_LO``,
 ``LS_DATA_HI``, then ``LS_CMD`` with bit 8 set) and checked by a write of
 ``LS_CMD`` with bit 8 clear followed by two reads.
