--- a/tb/aisle_demod_tb.sv
+++ b/tb/aisle_demod_tb.sv
@@ -105,6 +105,11 @@
     return test_mode ? TEST_RESET_SEEN_EDGE : SOFT_BIT_RESET_SEEN_EDGE;
   endfunction
 
+  // soft-bit range
+  int range_words = 0;
+  int range_lower_llrs = 0;
+  int range_minus_128_llrs = 0;
+
   // error reporting
   int errors = 0;
   bit finished = 1'b0;
@@ -119,6 +124,8 @@
     if (finished)
       return;
     finished = 1'b1;
+    $display("soft-bit range: %0d offered words judged, %0d LLRs at -127, %0d at -128",
+             range_words, range_lower_llrs, range_minus_128_llrs);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -249,6 +256,29 @@
     endcase
   endtask
 
+  // The decoder negates every LLR, so -128 (0x80) must never appear.
+  function automatic int minus_128_lanes(input logic [127:0] data, output int first);
+    int count = 0;
+    first = -1;
+    for (int lane = 0; lane < 16; lane++)
+      if (data[8*lane +: 8] == 8'h80) begin
+        if (first < 0)
+          first = lane;
+        count++;
+      end
+    return count;
+  endfunction
+
+  function automatic void check_expected_range(input string name, input int base, input int count);
+    int first;
+    for (int index = 0; index < count; index++)
+      if (minus_128_lanes(expect_mem[base + index][127:0], first) != 0) begin
+        fail($sformatf("case %s expects -128 in LLR %0d of soft-bit word %0d; its cases predate the symmetric clamp",
+                       name, first, index));
+        return;
+      end
+  endfunction
+
   task automatic load_case(input string name, output case_t loaded);
     string folder;
     int base;
@@ -260,6 +290,7 @@
     load_file({folder, "/expect.hex"}, EXPECT_FILE, base, count);
     loaded.expect_base = base;
     loaded.expect_count = count;
+    check_expected_range(name, base, count);
     load_file({folder, "/ring.hex"}, SCRIPT_FILE, base, count);
     loaded.ring_base = base;
     loaded.ring_count = count;
@@ -397,6 +428,7 @@
   realtime last_valid_time = 0.0;
   bit last_taken_was_last = 1'b1;
   bit hold_pending = 1'b0;
+  bit range_hold = 1'b0;
   bit dsp_reset_acted = 1'b0;
   logic [135:0] held_word;
   int ready_mode = 0;
@@ -429,6 +461,8 @@
   always @(posedge clk_dsp) begin
     logic [135:0] word;
     logic [135:0] wanted;
+    int lanes;
+    int first_lane;
 
     if (rst_dsp_n) begin
       dsp_low_run = 0;
@@ -474,7 +508,21 @@
       end
     end
 
+    // LLR range of every offered word, judged once while it is held
+    if (sb_valid && dsp_reset_acted && !(range_hold && word == held_word)) begin
+      range_words++;
+      lanes = minus_128_lanes(sb_data, first_lane);
+      range_minus_128_llrs += lanes;
+      for (int lane = 0; lane < 16; lane++)
+        if (sb_data[8*lane +: 8] == 8'h81)
+          range_lower_llrs++;
+      if (lanes != 0)
+        fail($sformatf("soft-bit word offered with tag %0d last %0b holds %0d LLRs at -128, first LLR %0d (bits %0d:%0d); every LLR must lie in -127..127: data %h",
+                       sb_tag, sb_last, lanes, first_lane, 8 * first_lane + 7, 8 * first_lane, sb_data));
+    end
+
     hold_pending = sb_valid && !sb_ready && rst_dsp_n;
+    range_hold = sb_valid && !sb_ready;
     held_word = word;
     sb_ready <= next_ready();
   end
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -33,6 +33,15 @@
 ``smp_ready`` would. Words seen before the first reset has reached the port
 are not compared.
 
+Every LLR in a word offered after that must lie in -127..127, because the
+deinterleaver's decoder negates it. The receiver checks this on its own,
+apart from the comparison, for each offered word, whether it is taken or
+withdrawn by a reset, and a byte of 0x80 fails the run with the word's tag
+and the LLR's bits. A case whose ``expect.hex`` holds -128 fails when it is
+loaded, so release 1.0's cases are refused. Before its verdict each run
+prints a ``soft-bit range`` line with the words judged and the LLRs seen at
+-127 and at -128.
+
 With ``test_mode`` at 1 the reset synchronizers pass the pins straight
 through, so the bench then expects ``smp_ready``, ``sb_valid`` and
 ``ring_out_valid`` to be 0 from the second edge of a reset instead of the
@@ -344,7 +353,12 @@
      - 100% (2,419 of 2,419)
      - 100% (1,056 of 1,056)
    * - ``function``
-     - this bench, the same ten points excluded
+     - release 1.0's bench, the same ten points excluded
+     - 100% (2,419 of 2,419)
+     - 100% (1,056 of 1,056)
+   * - release 1.1 copy
+     - the soft-bit range check added, on the patched copy
+       (``signoff/aisle_demod_eco.toml``), the same ten points excluded
      - 100% (2,419 of 2,419)
      - 100% (1,056 of 1,056)
 
@@ -357,7 +371,8 @@
 runs take 7.2 s of simulation together in the latest ``function`` run
 (10.4 s in the one before the ``malformed`` groups, 9.3 s in ``cov_3``,
 5.9 s in ``cov_1``). The ``malformed`` run takes 0.8 s of that. Its groups
-take it from 17 to 59 us of simulated time.
+take it from 17 to 59 us of simulated time. On the release 1.1 copy the
+twelve runs take 5.6 to 5.9 s.
 
 The code that no input reaches is excluded in ``signoff/aisle_demod.toml``,
 each entry with its reason.
@@ -467,9 +482,20 @@
    * - ``function``, before the ``malformed`` groups
      - 27 of 30
      - 18 of 20
-   * - ``function``, this bench
+   * - ``function``, release 1.0's bench
      - 28 of 30
      - 18 of 20
+   * - release 1.1 copy, the soft-bit range check added
+     - 28 of 30
+     - 18 of 20
+
+The release 1.1 copy draws the same mutants as release 1.0, and none of
+them falls in the soft-bit clamp. We therefore tried the likeliest fault
+there on a scratch copy: with the lower bound at -128 instead of -127,
+so that an LLR of exactly -128 passes unclamped, ten of the twelve runs
+fail, on the comparison and on the range check alike. Every case with
+soft bits holds from one to eleven LLRs that round to exactly -128 ahead
+of the clamp.
 
 The survivors left, and why no run fails on them, follow. Two change only
 the cycle in which a word moves, never its value or its order, and the
