--- a/rtl/export_ingress.sv
+++ b/rtl/export_ingress.sv
@@ -29,10 +29,9 @@
 );
 
   // Export ready rises while the queue after the edge plus the export now on
-  // the pins stays within this limit. The value 2 fits an engine that stops
-  // in the cycle ready falls. Lower it to 1 when the engine adds a register
+  // the pins stays within this limit. B0's shader engine adds a register
   // stage on the export bus and so sends one more export after ready falls.
-  localparam int EXPORT_READY_LIMIT = 2;
+  localparam int EXPORT_READY_LIMIT = 1;
 
   logic [1:0]                  export_bad;
   logic [1:0][BANKS-1:0]       export_bank;
