diff -ru a/tb/fulmar_mfa_tb.sv b/tb/fulmar_mfa_tb.sv
--- a/tb/fulmar_mfa_tb.sv
+++ b/tb/fulmar_mfa_tb.sv
@@ -150,6 +150,9 @@
       error($sformatf("smp_ready %b, rec_valid %b, sym_valid %b %0.3f ns after rst_n rose",
                       smp_ready, rec_valid, sym_valid, $realtime - core_release_ns));
 
+  // set by the tests whose traffic must round away from the floor in both signs
+  bit rounding_both_signs = 1'b0;
+
   // ring access
   int commits = 0;
   bit sequence_abort = 1'b0;
@@ -372,9 +375,13 @@
     if (!u_scoreboard.traffic_done() || !u_scoreboard.results_done())
       error("expected outputs never came");
     stop_polling();
+    if (rounding_both_signs)
+      u_scoreboard.check_rounding_seen();
     $display("%s: %0d records, %0d symbols, %0d result sets, %0d cycles", test_name,
              u_scoreboard.records_received, u_scoreboard.symbols_received,
              u_scoreboard.result_sets_seen, cycle);
+    $display("summaries rounded off the floor: negative freq %0d, positive freq %0d",
+             u_scoreboard.rounded_negative, u_scoreboard.rounded_positive);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -386,6 +393,7 @@
   task automatic test_workload();
     int worst;
 
+    rounding_both_signs = 1'b1;
     polling = 1'b1;
     run_bursts(case_list("mixed"));
     finish_traffic();
@@ -404,6 +412,7 @@
     u_records.random_ready = 1'b1;
     u_symbols.random_ready = 1'b1;
     u_source.gap_permille = 30;
+    rounding_both_signs = 1'b1;
     polling = 1'b1;
     run_bursts({case_list("mixed"), case_list("hcpm"), case_list("gfsk"), case_list("fsk4"),
                 case_list("iq"), case_list("clean")});
@@ -928,7 +937,8 @@
     logic [31:0] data;
     logic [31:0] commit_count;
     logic [7:0] hops [4] = '{8'd0, 8'd2, 8'd200, 8'd255};
-    logic [6:0] unused [5] = '{7'h05, 7'h0F, 7'h18, 7'h40, 7'h7F};
+    logic [31:0] eco_writes [3] = '{32'h0000_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
+    logic [6:0] unused [5] = '{7'h06, 7'h0F, 7'h18, 7'h40, 7'h7F};
     int symbols_before;
     int first;
     int second;
@@ -941,8 +951,9 @@
     check_register(ADDR_LOOP, LOOP_RESET);
     check_register(ADDR_FREQ, 32'h0);
     check_register(ADDR_COMMIT, 32'h0);
+    check_register(ADDR_ECO, ECO_VALUE);
     for (int a = 0; a < 128; a++)
-      if (a >= 5 && a != 'h10 && !(a > 'h10 && a < 'h18))
+      if (a > ADDR_ECO && a != 'h10 && !(a > 'h10 && a < 'h18))
         check_register(7'(a), 32'h0);
     for (int a = 'h10; a < 'h18; a++)
       check_register(7'(a), 32'h0);
@@ -969,6 +980,10 @@
     // read-only and unused addresses ignore writes
     register_write(ADDR_ID, $urandom);
     check_register(ADDR_ID, ID_VALUE);
+    foreach (eco_writes[i]) begin
+      register_write(ADDR_ECO, eco_writes[i]);
+      check_register(ADDR_ECO, ECO_VALUE);
+    end
     for (int a = 'h10; a < 'h18; a++)
       register_write(7'(a), $urandom);
     for (int a = 'h10; a < 'h18; a++)
@@ -1075,6 +1090,7 @@
   endtask
 
   task automatic test_modulations();
+    rounding_both_signs = 1'b1;
     polling = 1'b1;
     run_bursts({case_list("gfsk"), case_list("fsk4"), case_list("iq"), case_list("index"), case_list("ties")});
     run_bursts(case_list("weak"));
diff -ru a/tb/mfa_tb_pkg.sv b/tb/mfa_tb_pkg.sv
--- a/tb/mfa_tb_pkg.sv
+++ b/tb/mfa_tb_pkg.sv
@@ -28,7 +28,8 @@
 `else
   localparam int STEP_CYCLES = 1;
   localparam int BURST_BOUND = 1200;
-  localparam string CASE_DIR = "tests/cases";
+  // ECO 1 cases, written by the patched model under build/eco1
+  localparam string CASE_DIR = "build/eco1/tests/cases";
 `endif
 
   // register map
@@ -37,9 +38,11 @@
   localparam logic [6:0] ADDR_LOOP = 7'h02;
   localparam logic [6:0] ADDR_FREQ = 7'h03;
   localparam logic [6:0] ADDR_COMMIT = 7'h04;
+  localparam logic [6:0] ADDR_ECO = 7'h05;
   localparam logic [6:0] ADDR_RES_SQ = 7'h10;
 
   localparam logic [31:0] ID_VALUE = 32'h464D_4641;
+  localparam logic [31:0] ECO_VALUE = 32'h0000_0001;
   localparam logic [31:0] MODE_RESET = 32'h000C_2040;
   localparam logic [31:0] LOOP_RESET = 32'h0000_A4A3;
   localparam logic [31:0] MODE_FIELDS = 32'h001F_FFFF;
diff -ru a/tb/mfa_tb_scoreboard.sv b/tb/mfa_tb_scoreboard.sv
--- a/tb/mfa_tb_scoreboard.sv
+++ b/tb/mfa_tb_scoreboard.sv
@@ -29,6 +29,8 @@
   int symbols_received = 0;
   int bursts_recorded = 0;
   int result_sets_seen = 0;
+  int rounded_negative = 0;
+  int rounded_positive = 0;
   int first_record_cycle [$];
   int first_symbol_cycle [$];
   real first_symbol_ns = 0.0;
@@ -170,6 +172,34 @@
     return word;
   endfunction
 
+  // Bits 49:30 of the summary are freq rounded to nearest, halves up. Bursts where this
+  // differs from the floor are counted by sign of freq.
+  function automatic void check_summary_frequency(input entry_t entry, input logic [63:0] data);
+    logic signed [31:0] freq;
+    logic [19:0] floored;
+    logic [19:0] rounded;
+
+    freq = result_words[entry.index * RESULT_WORDS + 1];
+    floored = 20'(freq >>> 9);
+    rounded = 20'((freq + 32'sd256) >>> 9);
+    if (data[49:30] != rounded)
+      error($sformatf("%s, summary (tag %0d): mean frequency %h out, %h expected for freq %0d (floor %h)",
+                      burst_name(entry.burst), entry.tag, data[49:30], rounded, freq, floored));
+    if (floored != rounded) begin
+      if (freq < 0)
+        rounded_negative++;
+      else
+        rounded_positive++;
+    end
+  endfunction
+
+  function automatic void check_rounding_seen();
+    if (rounded_negative == 0)
+      error("no summary with a negative freq whose rounding differs from the floor");
+    if (rounded_positive == 0)
+      error("no summary with a positive freq whose rounding differs from the floor");
+  endfunction
+
   function automatic void take_record(input logic [63:0] data);
     entry_t entry;
     logic [63:0] expected;
@@ -189,6 +219,8 @@
     end
 
     entry = record_queue[0];
+    if (record_beat == RECORD_BEATS - 1)
+      check_summary_frequency(entry, data);
     expected = expected_record(entry, record_beat);
     if (data != expected)
       error($sformatf("%s, record beat %0d (tag %0d): %h out, %h expected, difference %h",
diff -ru a/tb/unit/ring/run.sh b/tb/unit/ring/run.sh
--- a/tb/unit/ring/run.sh
+++ b/tb/unit/ring/run.sh
@@ -2,8 +2,10 @@
 # Control ring unit test. With "mutants", also checks that each planted fault fails it.
 set -euo pipefail
 
-root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
-build=$root/build/ring
+root=${ROOT:-$(git -C "$(dirname "$0")" rev-parse --show-toplevel)}
+here=$(cd "$(dirname "$0")" && pwd)
+build=${OUT:-$root/build/ring}
+rtl=${RTL:-$root/rtl}
 seed=${SEED:-1}
 sources="mfa_sync.sv mfa_reset_sync.sv mfa_handshake.sv mfa_ring_node.sv mfa_regs.sv mfa_ring.sv"
 
@@ -18,7 +20,7 @@
   rm -rf "$build/$name.obj"
   verilator --binary --timing -j 2 --timescale 1ps/1ps --no-sched-zero-delay \
     --x-assign unique --x-initial unique --top-module tb_mfa_ring \
-    -Mdir "$build/$name.obj" $files "$root/tb/unit/ring/tb_mfa_ring.sv" > "$build/$name.build.log" 2>&1 \
+    -Mdir "$build/$name.obj" $files "$here/tb_mfa_ring.sv" > "$build/$name.build.log" 2>&1 \
     || { tail -20 "$build/$name.build.log"; return 2; }
   "$build/$name.obj/Vtb_mfa_ring" +verilator+seed+$seed +verilator+rand+reset+2 > "$build/$name.log" 2>&1 || true
   grep -q "^RESULT PASS" "$build/$name.log"
@@ -26,9 +28,9 @@
 
 mkdir -p "$build"
 verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL --top-module mfa_ring \
-  $(for file in $sources; do echo "$root/rtl/$file"; done)
+  $(for file in $sources; do echo "$rtl/$file"; done)
 
-if run design "$root/rtl"; then
+if run design "$rtl"; then
   grep "^sweep\|^RESULT" "$build/design.log"
 else
   grep "FAIL\|^RESULT\|Error" "$build/design.log" | head -20 || true
@@ -49,10 +51,10 @@
   rm -rf "$dir"
   mkdir -p "$dir"
   for source in $sources; do
-    cp "$root/rtl/$source" "$dir/"
+    cp "$rtl/$source" "$dir/"
   done
   perl -0pi -e "$script" "$dir/$file"
-  if cmp -s "$root/rtl/$file" "$dir/$file"; then
+  if cmp -s "$rtl/$file" "$dir/$file"; then
     echo "mutant $name: substitution did not apply"
     return 1
   fi
diff -ru a/tb/unit/ring/tb_mfa_ring.sv b/tb/unit/ring/tb_mfa_ring.sv
--- a/tb/unit/ring/tb_mfa_ring.sv
+++ b/tb/unit/ring/tb_mfa_ring.sv
@@ -430,6 +430,7 @@
     register_model[7'h01] = {11'd0, CONFIG_RESET[20:0]};
     register_model[7'h02] = {16'd0, CONFIG_RESET[36:21]};
     register_model[7'h03] = {12'd0, CONFIG_RESET[56:37]};
+    register_model[7'h05] = 32'd1;
     active_model = CONFIG_RESET;
   endtask
 
