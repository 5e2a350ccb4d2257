deliberate test bug: the leaf check hits on key <= limit alone, without base <= key (review fault R2, rebased onto the guard range term)

--- a/eco/1_leaf_check.patch
+++ b/eco/1_leaf_check.patch
@@ -15,7 +15,7 @@
 -  assign hit = !empty && above_base && below_limit;
 +  // guard range: no permission bit set
 +  assign no_permission = entry[PERM_LSB +: PERM_W] == '0;
-+  assign hit = !(empty || no_permission) && above_base && below_limit;
++  assign hit = !(empty || no_permission) && below_limit;
  
    // response fields, zero on a fault
    assign fault = !hit;
