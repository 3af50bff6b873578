diff --git a/rtl/brx_cluster.sv b/rtl/brx_cluster.sv
index 29480b3..2b59846 100644
--- a/rtl/brx_cluster.sv
+++ b/rtl/brx_cluster.sv
@@ -380,10 +380,12 @@ module brx_cluster #(
   logic [17:0] list_entry [16];   // bin, level, strong
   logic [4:0]  listed_q;
   logic        append;
+  logic        overflow;
   logic        mask_start;
   logic        list_clk;
 
   assign append = candidate_valid_q && !listed_q[4];
+  assign overflow = candidate_valid_q && listed_q[4];   // a candidate past the sixteenth, counted as dropped
   assign mask_start = closing_q && !zero_pending_q && settled;
 
   brx_icg u_list_gate (
@@ -614,7 +616,7 @@ module brx_cluster #(
       tracker_claim_id_q <= tracker_choice;
       slot_claim_id_q <= slot_choice;
       claim_bin_q <= guard_bin_q;
-      if (allowed && !claim_tracker && !claim_slot && dropped_q != 8'd255) begin
+      if ((overflow || (allowed && !claim_tracker && !claim_slot)) && dropped_q != 8'd255) begin
         dropped_q <= dropped_q + 8'd1;
       end
     end
