--- a/model/spree_oc_model/register_port.py
+++ b/model/spree_oc_model/register_port.py
@@ -12,10 +12,9 @@
 RESET_EXIT = 2      # cycle R is this many cycles after the one in which it rises
 ACK_LATENCY = 4     # cfg_ack follows a change of cfg_req this many cycles later
 
-# Identification registers at addresses 6 and 7, read as 0 where the build
-# has none
-IDENT = 0
-REVISION = 0
+# Identification of the 32-warp part, metal revision 1, at addresses 6 and 7
+IDENT = 5
+REVISION = 1
 
 RESET_VALUES = (W_RESET, B_RESET, B_RESET, B_RESET, B_RESET, 1, IDENT, REVISION)
 
--- a/model/tests/test_register_port.py
+++ b/model/tests/test_register_port.py
@@ -8,7 +8,7 @@
 CYCLES = 60
 
 # Values read at addresses 6 and 7
-IDENTIFICATION = {6: 0, 7: 0}
+IDENTIFICATION = {6: 5, 7: 1}
 
 
 def pin_low(*spans):
