diff -ru a/rtl/cdist.sv b/rtl/cdist.sv
--- a/rtl/cdist.sv
+++ b/rtl/cdist.sv
@@ -4,7 +4,7 @@
 // and sent back by the merge unit. Control and status sit in the register
 // file, reached over APB from its own clock domain.
 module cdist #(
-  parameter int SKID_DEPTH = 8
+  parameter int SKID_DEPTH = 4
 ) (
   input  logic         clk_core,
   input  logic         clk_apb,
diff -ru a/tb/cdist_tb.sv b/tb/cdist_tb.sv
--- a/tb/cdist_tb.sv
+++ b/tb/cdist_tb.sv
@@ -111,7 +111,7 @@
 
   // The entries of each channel's FIFO at the block's default depth. Only
   // the phases that fill a channel whose die holds its credits count on it.
-  localparam int CHANNEL_FIFO_DEPTH = 8;
+  localparam int CHANNEL_FIFO_DEPTH = 4;
 
   // Readback faults a die is told to commit, carried in the reserved bits
   // [63:48] of the readback header, which the block forwards unchanged:
