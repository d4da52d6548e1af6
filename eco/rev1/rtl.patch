--- a/rtl/cfg_registers.sv
+++ b/rtl/cfg_registers.sv
@@ -32,6 +32,10 @@
   localparam logic [2:0] ADDR_WINDOW  = 3'd0;
   localparam logic [2:0] ADDR_CONTROL = 3'd5;
 
+  // Identification of the 32-warp part, metal revision 1
+  localparam logic [4:0] IDENT    = 5'd5;
+  localparam logic [4:0] REVISION = 5'd1;
+
   logic        request_synced;
   logic        perform;
   logic        write_window;
@@ -130,7 +134,8 @@
       3'd3:    read_value = {11'd0, budget[2]};
       3'd4:    read_value = {11'd0, budget[3]};
       3'd5:    read_value = {15'd0, split_enable};
-      default: read_value = 16'd0;
+      3'd6:    read_value = {11'd0, IDENT};
+      3'd7:    read_value = {11'd0, REVISION};
     endcase
   end
 
