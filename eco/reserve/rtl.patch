diff -ruN a/rtl/c2c_alloc.sv b/rtl/c2c_alloc.sv
--- a/rtl/c2c_alloc.sv
+++ b/rtl/c2c_alloc.sv
@@ -99,6 +99,7 @@
   logic                 lf_gt_r1;
   logic                 f_ge1;
   logic                 lf_ge1;
+  logic                 f_lt16;
 
   // Decision
   logic                 allow_retry;
@@ -173,7 +174,7 @@
   // A grant takes room for two responses, so the request in the same cycle
   // never has to check for it. The margin of one entry and line keeps a
   // request accepted beside the grant off the granted credit.
-  assign grant       = (wait0 != '0 || wait1 != '0) && f_gt_r1 && lf_gt_r1 && own_room2 && resend_room;
+  assign grant       = (wait0 != '0 || (wait1 != '0 && !f_lt16)) && f_gt_r1 && lf_gt_r1 && own_room2 && resend_room;
   assign grant_class = wait0 == '0;
 
   // --------------------------------------------------------------------------
@@ -186,7 +187,7 @@
   // A request with AllowRetry is judged against R + 1, as if a grant were
   // made in this cycle, which keeps the grant off the decision path. A
   // request that finds F - R or LF - R at 1 is therefore retried.
-  assign ok_allow_retry = f_gt_r1 && (!is_write || lf_gt_r1);
+  assign ok_allow_retry = f_gt_r1 && (!is_write || lf_gt_r1) && !(f_lt16 && request_class);
   assign ok_no_retry    = f_ge1 && (!is_write || lf_ge1);
 
   // A gateway credit with no reserved slot behind it is dropped
@@ -294,6 +295,7 @@
       lf_gt_r1     <= 1'b1;
       f_ge1        <= 1'b1;
       lf_ge1       <= 1'b1;
+      f_lt16       <= 1'b0;
     end else begin
       free_entries <= accept ? free_less : free_base[8:0];
       free_lines   <= write_taken ? lines_less : lines_base[5:0];
@@ -338,6 +340,11 @@
       // F >= 1 and LF >= 1
       f_ge1  <= accept ? (free_base > 10'd1) : (free_base != '0);
       lf_ge1 <= write_taken ? (lines_base > 7'd1) : (lines_base != '0);
+
+      // Reserve of 16 entries for write-backs and evictions: the next
+      // free count F + R - accept below 16, taken as F + R below 16 +
+      // accept, so that accept comes last
+      f_lt16 <= free_base < (accept ? 10'd17 : 10'd16);
     end
   end
 
