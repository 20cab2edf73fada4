diff -ruN a/rtl/c2c_alloc.sv b/rtl/c2c_alloc.sv
--- a/rtl/c2c_alloc.sv
+++ b/rtl/c2c_alloc.sv
@@ -99,6 +99,8 @@
   logic                 lf_gt_r1;
   logic                 f_ge1;
   logic                 lf_ge1;
+  logic                 f_lt16;
+  logic                 f_lt17;
 
   // Decision
   logic                 allow_retry;
@@ -172,8 +174,13 @@
   // --------------------------------------------------------------------------
   // A grant takes room for two responses, so the request in the same cycle
   // never has to check for it. The margin of one entry and line keeps a
-  // request accepted beside the grant off the granted credit.
-  assign grant       = (wait0 != '0 || wait1 != '0) && f_gt_r1 && lf_gt_r1 && own_room2 && resend_room;
+  // request accepted beside the grant off the granted credit. Class 1
+  // grants wait while F - R is below 17, one above class 1 requests, since
+  // a class 1 request accepted beside the grant takes an entry too.
+  // f_lt16 is only ever set with f_lt17 and is read here as well, so that
+  // no state of the two flags puts a class 1 grant beside a class 1 retry,
+  // which the routed netlist's wait1 logic does not handle.
+  assign grant       = (wait0 != '0 || (wait1 != '0 && !f_lt16 && !f_lt17)) && f_gt_r1 && lf_gt_r1 && own_room2 && resend_room;
   assign grant_class = wait0 == '0;
 
   // --------------------------------------------------------------------------
@@ -185,8 +192,9 @@
 
   // A request with AllowRetry is judged against R + 1, as if a grant were
   // made in this cycle, which keeps the grant off the decision path. A
-  // request that finds F - R or LF - R at 1 is therefore retried.
-  assign ok_allow_retry = f_gt_r1 && (!is_write || lf_gt_r1);
+  // request that finds F - R or LF - R at 1 is therefore retried. Class 1
+  // is also retried while F - R is below 16.
+  assign ok_allow_retry = f_gt_r1 && (!is_write || lf_gt_r1) && !(f_lt16 && request_class);
   assign ok_no_retry    = f_ge1 && (!is_write || lf_ge1);
 
   // A gateway credit with no reserved slot behind it is dropped
@@ -251,6 +259,9 @@
   logic [10:0] line_margin;
   logic        free_gt1;
   logic        free_gt2;
+  logic        free_gt15;
+  logic        free_gt16;
+  logic        free_gt17;
   logic        line_gt0;
   logic        line_gt1;
   logic        line_gt2;
@@ -279,6 +290,10 @@
   assign line_gt1 = !line_margin[10] && line_margin > 11'd1;
   assign line_gt2 = !line_margin[10] && line_margin > 11'd2;
 
+  assign free_gt15 = !free_margin[10] && free_margin > 11'd15;
+  assign free_gt16 = !free_margin[10] && free_margin > 11'd16;
+  assign free_gt17 = !free_margin[10] && free_margin > 11'd17;
+
   assign write_taken  = accept && is_write;
   assign retry_class0 = retry && !request_class;
   assign retry_class1 = retry && request_class;
@@ -294,6 +309,8 @@
       lf_gt_r1     <= 1'b1;
       f_ge1        <= 1'b1;
       lf_ge1       <= 1'b1;
+      f_lt16       <= 1'b0;
+      f_lt17       <= 1'b0;
     end else begin
       free_entries <= accept ? free_less : free_base[8:0];
       free_lines   <= write_taken ? lines_less : lines_base[5:0];
@@ -338,6 +355,17 @@
       // F >= 1 and LF >= 1
       f_ge1  <= accept ? (free_base > 10'd1) : (free_base != '0);
       lf_ge1 <= write_taken ? (lines_base > 7'd1) : (lines_base != '0);
+
+      // F - R < 16 and F - R < 17, the class 0 reserve for requests and
+      // grants. It is counted from F - R because each outstanding P-credit
+      // holds an entry for a request that cannot be retried.
+      if (accept && !reserve_drop) begin
+        f_lt16 <= !free_gt16;
+        f_lt17 <= !free_gt17;
+      end else begin
+        f_lt16 <= !free_gt15;
+        f_lt17 <= !free_gt16;
+      end
     end
   end
 
