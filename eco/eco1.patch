diff -ruN a/rtl/rpe.sv b/rtl/rpe.sv
--- a/rtl/rpe.sv
+++ b/rtl/rpe.sv
@@ -170,7 +170,6 @@
   ) u_crc (
     .clk            (clk_lnk),
     .rst            (lnk_rst),
-    .crc_check_en   (lnk_crc_check_en),
     .beat_data      (beat_data),
     .beat_ctl       (beat_ctl),
     .seg_start      (seg_start),
diff -ruN a/rtl/rpe_crc.sv b/rtl/rpe_crc.sv
--- a/rtl/rpe_crc.sv
+++ b/rtl/rpe_crc.sv
@@ -11,7 +11,6 @@
 ) (
   input  logic                  clk,
   input  logic                  rst,
-  input  logic                  crc_check_en,
 
   input  logic [255:0]          beat_data,
   input  logic [31:0]           beat_ctl,
@@ -238,7 +237,7 @@
         verdict[k].frame_err <= 1'b0;
       end else begin
         verdict[k].valid     <= 1'b1;
-        verdict[k].crc_err   <= crc_check_en && !sum_frame_err[k] && sum_residue[k] != 32'h0;
+        verdict[k].crc_err   <= !sum_frame_err[k] && sum_residue[k] != 32'h0;
         verdict[k].frame_err <= sum_frame_err[k];
       end
     end
diff -ruN a/rtl/rpe_seqchk.sv b/rtl/rpe_seqchk.sv
--- a/rtl/rpe_seqchk.sv
+++ b/rtl/rpe_seqchk.sv
@@ -256,8 +256,7 @@
         plain = verdict[k].valid && !is_bad[k];
         ev_accept[k]    <= accept[k];
         ev_frame_err[k] <= verdict[k].valid && verdict[k].frame_err;
-        ev_crc_err[k]   <= verdict[k].valid && !verdict[k].frame_err && verdict[k].crc_err
-                           && crc_check_en;
+        ev_crc_err[k]   <= verdict[k].valid && !verdict[k].frame_err && verdict[k].crc_err;
         ev_drop[k]      <= plain && is_match[k] && !accept[k];
         ev_dup[k]       <= plain && !is_match[k] && is_replay[k];
         ev_seq_ahead[k] <= plain && !is_match[k] && !is_replay[k];
