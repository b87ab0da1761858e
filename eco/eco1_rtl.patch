diff -ru a/rtl/mfa_regs.sv b/rtl/mfa_regs.sv
--- a/rtl/mfa_regs.sv
+++ b/rtl/mfa_regs.sv
@@ -23,6 +23,8 @@
   localparam logic [20:0] MODE_RESET = 21'h0C2040;
   localparam logic [15:0] LOOP_RESET = 16'hA4A3;
   localparam logic [19:0] FREQ_RESET = 20'h00000;
+  // ECO 1: a read-only register that tells an ECO 1 block from release 1.2
+  localparam logic [31:0] ECO = 32'd1;
 
   logic [20:0]  mode;
   logic [15:0]  loop;
@@ -80,6 +82,7 @@
       7'h02: read_data = {16'd0, loop};
       7'h03: read_data = {12'd0, frequency};
       7'h04: read_data = {16'd0, commit_count};
+      7'h05: read_data = ECO;
       7'h10: read_data = result_set[31:0];
       7'h11: read_data = view[31:0];
       7'h12: read_data = view[63:32];
diff -ru a/rtl/mfa_sequencer.sv b/rtl/mfa_sequencer.sv
--- a/rtl/mfa_sequencer.sv
+++ b/rtl/mfa_sequencer.sv
@@ -310,7 +310,13 @@
   assign summary_sq = result_sq[record_drain_pair];
   assign summary[63:60] = tag[record_drain_pair];
   assign summary[59:50] = result_hc[record_drain_pair];
-  assign summary[49:30] = summary_freq[28:9];
+  // ECO 1: the mean frequency rounds to nearest, halves up, as
+  // (freq + 256) >>> 9. The sum of 512 frequencies of 20 bits lies in
+  // [-2^28, 2^28 - 512], so the rounded mean lies in [-2^19, 2^19 - 1] and
+  // bits 28:9 of the sum plus 256 hold it whole.
+  logic signed [31:0] summary_freq_rounded;
+  assign summary_freq_rounded = summary_freq + 32'sd256;
+  assign summary[49:30] = summary_freq_rounded[28:9];
   assign summary[29:0] = (summary_sq[31:30] != 2'd0) ? 30'h3fffffff : summary_sq[29:0];
   assign summary_ready = summary_valid[record_drain_pair];
 
