--- a/rtl/grant_sequencer.sv
+++ b/rtl/grant_sequencer.sv
@@ -51,7 +51,6 @@
 );
 
   localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(SLOTS);
-  localparam logic [CREDIT_W-1:0] ROOM_MIN    = CREDIT_W'(MAX_COUNT);
 
   logic [SEQ_W-1:0]                next_seq_plus;
   logic [SEQ_W-1:0]                next_seq_step;
@@ -78,9 +77,11 @@
   // ---------------------------------------------------------------------------
   // Room check
   // ---------------------------------------------------------------------------
+  // B0 checks room against the head's clamped vertex count in place of a
+  // full workgroup.
   always_comb begin
     for (int e = 0; e < ENGINES; e++) begin
-      room[e] = credit[e] >= ROOM_MIN;
+      room[e] = credit[e] >= CREDIT_W'(head_count[e]);
     end
   end
 
