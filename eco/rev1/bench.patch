--- a/tb/spree_oc_tb_pkg.sv
+++ b/tb/spree_oc_tb_pkg.sv
@@ -33,9 +33,9 @@
   localparam logic [2:0] ADDR_IDENT    = 3'd6;
   localparam logic [2:0] ADDR_REVISION = 3'd7;
 
-  // Identification registers, read as 0 where the build has none
-  localparam logic [15:0] IDENT    = 16'd0;
-  localparam logic [15:0] REVISION = 16'd0;
+  // Identification of the 32-warp part, metal revision 1
+  localparam logic [15:0] IDENT    = 16'd5;
+  localparam logic [15:0] REVISION = 16'd1;
 
   // ---------------------------------------------------------------------------
   // Instruction as seen on the issue port
