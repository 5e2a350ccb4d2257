--- a/rtl/leaf_check.sv
+++ b/rtl/leaf_check.sv
@@ -19,6 +19,7 @@
   logic [KEY_W-1:0] remote_granule;
   logic             above_base;
   logic             below_limit;
+  logic             no_permission;
   logic             hit;
 
   // entry fields
@@ -35,7 +36,9 @@
   // bounds in parallel
   assign above_base = at_least(key, base);
   assign below_limit = at_least(limit, key);
-  assign hit = !empty && above_base && below_limit;
+  // guard range: no permission bit set
+  assign no_permission = entry[PERM_LSB +: PERM_W] == '0;
+  assign hit = !(empty || no_permission) && above_base && below_limit;
 
   // response fields, zero on a fault
   assign fault = !hit;
