diff -ruN a/tb/c2c_ref_model.sv b/tb/c2c_ref_model.sv
--- a/tb/c2c_ref_model.sv
+++ b/tb/c2c_ref_model.sv
@@ -261,10 +261,10 @@
     hist_t    link_hist[$];
     bit [6:0] node_map[64];
     bit [31:0] ctrl;
-    bit [5:0] irq_en;
-    bit [5:0] err;
-    bit [5:0] err_maybe;
-    longint   err_event[6];
+    bit [ERR_FLAGS-1:0] irq_en;
+    bit [ERR_FLAGS-1:0] err;
+    bit [ERR_FLAGS-1:0] err_maybe;
+    longint   err_event[ERR_FLAGS];
     longint   err_clear;
     longint   irq_change;
     bit       map_busy;
@@ -357,7 +357,7 @@
       irq_en = 0;
       err = 0;
       err_maybe = 0;
-      for (int b = 0; b < 6; b++)
+      for (int b = 0; b < ERR_FLAGS; b++)
         err_event[b] = -1000;
       err_clear = -1000;
       irq_change = when;
@@ -1938,6 +1938,8 @@
       if (en != 2) begin
         trace($sformatf("RXRSP %s while CTRL.ENABLE is %s", rsp_str(r), en == 0 ? "0" : "being set"));
         stale_drop(rsp_key(r.opcode), en == 1);
+        if (en == 1 && r.opcode != RSP_PCRDGRANT && entry_of(r.txnid) == null)
+          err_event_at(ORPHAN_FLAG, 1);
 
         // Passed on if the write has already taken effect; no resend slot
         // can wait this soon after a reset
@@ -1971,6 +1973,7 @@
       trace($sformatf("RXRSP %s to %s", rsp_str(r), t == null ? "no entry" : txn_str(t)));
       if (t == null) begin
         hit("rxrsp_unallocated_dropped");
+        err_event_at(ORPHAN_FLAG, 0);
         return;
       end
       case (r.opcode)
@@ -2090,11 +2093,14 @@
         trace($sformatf("RXDAT %s while CTRL.ENABLE is %s", dat_str(d), en == 0 ? "0" : "being set"));
         stale_drop(d.opcode == DAT_COMPDATA ? "compdata" : (d.opcode == DAT_DATASEPRESP ? "datasepresp" : "other_dat"),
                    en == 1);
+        if (en == 1 && t == null)
+          err_event_at(ORPHAN_FLAG, 1);
         return;
       end
       trace($sformatf("RXDAT %s to %s", dat_str(d), t == null ? "no entry" : txn_str(t)));
       if (t == null) begin
         hit("rxdat_unallocated_dropped");
+        err_event_at(ORPHAN_FLAG, 0);
         return;
       end
       if (!(d.opcode inside {DAT_COMPDATA, DAT_DATASEPRESP}) || t.kind != KIND_R) begin
@@ -2193,15 +2199,15 @@
         end
         REG_ERR_STATUS: begin
           if (strb[0]) begin
-            err &= ~data[5:0];
-            err_maybe &= ~data[5:0];
+            err &= ~data[ERR_FLAGS-1:0];
+            err_maybe &= ~data[ERR_FLAGS-1:0];
             err_clear = t0;
             irq_change = t0;
           end
         end
         REG_IRQ_ENABLE: begin
           if (strb[0]) begin
-            irq_en = data[5:0];
+            irq_en = data[ERR_FLAGS-1:0];
             irq_change = t0;
           end
         end
@@ -2275,18 +2281,18 @@
           return;
         end
         REG_ERR_STATUS: begin
-          bit [5:0] sure_mask;
+          bit [ERR_FLAGS-1:0] sure_mask;
           sure_mask = ~err_maybe;
-          for (int b = 0; b < 6; b++)
+          for (int b = 0; b < ERR_FLAGS; b++)
             if (err_event[b] > t0 - 200)
               sure_mask[b] = 0;
           if (err_clear > t0 - 200)
             sure_mask = 0;
-          if (data[31:6] != 0 || ((data[5:0] ^ err) & sure_mask) != 0)
+          if (data[31:ERR_FLAGS] != 0 || ((data[ERR_FLAGS-1:0] ^ err) & sure_mask) != 0)
             fail($sformatf("ERR_STATUS reads %08h, expected %02h (bits %02h checked)", data, err, sure_mask));
           return;
         end
-        REG_IRQ_ENABLE: e = {26'b0, irq_en};
+        REG_IRQ_ENABLE: e = 32'(irq_en);
         REG_CREDITS: begin
           if (data[31:25] != 0 || data[15:9] != 0)
             fail($sformatf("CREDITS reads %08h, reserved bits set", data));
diff -ruN a/tb/c2c_tb_pkg.sv b/tb/c2c_tb_pkg.sv
--- a/tb/c2c_tb_pkg.sv
+++ b/tb/c2c_tb_pkg.sv
@@ -153,6 +153,8 @@
   localparam int ERR_MAP_MISS   = 3;
   localparam int ERR_WDATA_LINE = 4;
   localparam int STALE_FLAG     = 5;
+  localparam int ORPHAN_FLAG    = 6;
+  localparam int ERR_FLAGS      = 7;
 
   // --------------------------------------------------------------------------
   // Flits
diff -ruN a/tb/c2c_tests.svh b/tb/c2c_tests.svh
--- a/tb/c2c_tests.svh
+++ b/tb/c2c_tests.svh
@@ -1037,6 +1037,138 @@
   wait_for_remote(300);
 endtask
 
+// A flit on RXRSP or RXDAT for no entry, quiet otherwise
+task automatic send_orphan(int ch, bit [11:0] txnid, dat_t beat);
+  rsp_t r;
+  dat_t d = beat;
+  snp_t none;
+  r = '{qos: 0, tgtid: 7'h40, srcid: 7'd2, txnid: txnid, opcode: RSP_COMP, resperr: 0, resp: 0,
+        fwdstate: 0, dbid: 0, pcrdtype: 0};
+  d.opcode = DAT_COMPDATA;
+  d.txnid = txnid;
+  home.add(cycle, ch, null, r, d, none);
+endtask
+
+// A free entry for an orphan flit, with no request in flight
+function automatic bit [11:0] free_entry_index(int from);
+  for (int e = from; e < 256; e++)
+    if (model.entry_tab[e] == null)
+      return 12'(e);
+  return 12'h100;
+endfunction
+
+// ORPHAN is set by a response and by a data beat for an entry that is not
+// allocated, each alone, and by TxnIDs above 255. It is read and cleared
+// over APB, drives apb_irq through its own enable, and survives a clear
+// that meets a stream of its events. A PCrdGrant names no entry and sets
+// nothing.
+task automatic case_orphan();
+  bit [31:0] v;
+  rtxn_c t;
+  dat_t beat;
+  beat = '{qos: 0, tgtid: 7'h40, srcid: 7'd2, txnid: 0, homenid: 7'd2, opcode: DAT_COMPDATA, resperr: 0,
+           resp: 0, dbid: 0, ccid: 0, dataid: 0, be: '1, data: random_data()};
+  wait_for_remote(300);
+  apb_write(REG_IRQ_ENABLE, 32'h0000_007F);
+  apb_write(REG_ERR_STATUS, 32'h0000_0040);
+  wait_cycles(200);
+  apb_read(REG_ERR_STATUS, v);
+  if (v[c2c_tb_pkg::ORPHAN_FLAG])
+    model.fail("ERR_STATUS.ORPHAN still set after its clearing write");
+  send_orphan(CH_RSP, free_entry_index(77), beat);
+  expect_flag(c2c_tb_pkg::ORPHAN_FLAG);
+  send_orphan(CH_DAT, free_entry_index(91), beat);
+  expect_flag(c2c_tb_pkg::ORPHAN_FLAG);
+  send_orphan(CH_RSP, 12'h301, beat);
+  expect_flag(c2c_tb_pkg::ORPHAN_FLAG);
+  send_orphan(CH_DAT, 12'h405, beat);
+  expect_flag(c2c_tb_pkg::ORPHAN_FLAG);
+  need("rxrsp_unallocated_dropped", 2);
+  need("rxdat_unallocated_dropped", 2);
+
+  // A home node's PCrdGrant with any TxnID passes on and sets no flag
+  begin
+    rsp_t g;
+    dat_t d;
+    snp_t none;
+    g = '{qos: 0, tgtid: 7'h40, srcid: 7'd3, txnid: 12'h2C5, opcode: RSP_PCRDGRANT, resperr: 0, resp: 0,
+          fwdstate: 0, dbid: 0, pcrdtype: 4'd1};
+    home.add(cycle, CH_RSP, null, g, d, none);
+    wait_cycles(200);
+    apb_read(REG_ERR_STATUS, v);
+    if (v[c2c_tb_pkg::ORPHAN_FLAG])
+      model.fail("ERR_STATUS.ORPHAN set by a PCrdGrant");
+    else
+      model.hit("orphan_not_set_by_grant");
+  end
+
+  // Its enable alone raises apb_irq, and the other enables do not
+  apb_write(REG_IRQ_ENABLE, 32'h0000_0040);
+  send_orphan(CH_DAT, free_entry_index(200), beat);
+  wait_cycles(300);
+  if (!apb_irq)
+    model.fail("apb_irq not raised by ORPHAN with only its enable set");
+  apb_write(REG_IRQ_ENABLE, 32'h0000_003F);
+  wait_cycles(300);
+  if (apb_irq)
+    model.fail("apb_irq raised by ORPHAN with its enable clear");
+  else
+    model.hit("orphan_irq_alone");
+  apb_write(REG_ERR_STATUS, 32'h0000_0040);
+  apb_write(REG_IRQ_ENABLE, 32'h0000_007F);
+
+  // A clear written while orphan responses arrive in every cycle leaves
+  // the flag set by those after it
+  for (int k = 0; k < 240; k++) begin
+    rsp_t r;
+    dat_t d;
+    snp_t none;
+    r = '{qos: 0, tgtid: 7'h40, srcid: 7'd5, txnid: 12'h600 + 12'(k), opcode: RSP_COMP, resperr: 0, resp: 0,
+          fwdstate: 0, dbid: 0, pcrdtype: 0};
+    home.add(cycle + k, CH_RSP, null, r, d, none);
+  end
+  wait_cycles(40);
+  apb_write(REG_ERR_STATUS, 32'h0000_0040);
+  wait_cycles(300);
+  apb_read(REG_ERR_STATUS, v);
+  if (!v[c2c_tb_pkg::ORPHAN_FLAG])
+    model.fail("ERR_STATUS.ORPHAN clear while orphan responses went on after its clearing write");
+  else
+    model.hit("orphan_through_clear");
+  apb_write(REG_ERR_STATUS, 32'h0000_0040);
+  wait_cycles(100);
+  apb_check(REG_ERR_STATUS);
+
+  // With MESH_OP from a response to a held read, in the same cycle
+  home.hold_new = 1;
+  t = remote.issue(OP_READSHARED, 7'd1, remote.fresh_addr(), 1);
+  wait_cycles(60);
+  foreach (home.by_dbid[k]) begin
+    htxn_c h = home.by_dbid[k];
+    rsp_t bad;
+    dat_t d = beat;
+    snp_t none;
+    if (h.kind != KIND_R)
+      continue;
+    bad = '{qos: 0, tgtid: h.q.srcid, srcid: h.home, txnid: 12'(h.entry), opcode: RSP_COMP,
+            resperr: 0, resp: 0, fwdstate: 0, dbid: 0, pcrdtype: 0};
+    d.opcode = DAT_COMPDATA;
+    d.txnid = 12'h7EE;
+    home.add(cycle, CH_RSP, null, bad, d, none);
+    home.add(cycle, CH_DAT, null, bad, d, none);
+  end
+  wait_cycles(60);
+  apb_read(REG_ERR_STATUS, v);
+  if (v[ERR_MESH_OP] && v[c2c_tb_pkg::ORPHAN_FLAG])
+    model.hit("orphan_beside_mesh_op");
+  else
+    model.fail($sformatf("ERR_STATUS reads %08h after MESH_OP and ORPHAN events together", v));
+  apb_write(REG_ERR_STATUS, 32'h0000_0044);
+  home.release_all();
+  wait_for_remote(300);
+  apb_check(REG_ERR_STATUS);
+endtask
+
 task automatic test_errors();
   cont_t c;
   req_t r;
@@ -1046,7 +1178,7 @@
   max_cycles = 30000;
   reset_all();
   traffic_default();
-  apb_write(REG_IRQ_ENABLE, 32'h0000_003F);
+  apb_write(REG_IRQ_ENABLE, 32'h0000_007F);
 
   // LINK_SLOT: illegal type, SNP slot, data in slot 2 and slot 3
   c = '0;
@@ -1177,30 +1309,12 @@
   home.release_all();
   wait_for_remote(300);
 
-  // Dropped without a flag: unallocated entries and TxnID above 255
-  begin
-    rsp_t bad;
-    dat_t badd;
-    snp_t none;
-    bit [31:0] v;
-    bad = '{qos: 0, tgtid: 7'h40, srcid: 7'd2, txnid: 12'd77, opcode: RSP_COMP, resperr: 0, resp: 0,
-            fwdstate: 0, dbid: 0, pcrdtype: 0};
-    home.add(cycle, CH_RSP, null, bad, badd, none);
-    bad.txnid = 12'h301;
-    home.add(cycle + 1, CH_RSP, null, bad, badd, none);
-    badd = t.wd[1];
-    badd.opcode = DAT_COMPDATA;
-    badd.txnid = 12'd91;
-    home.add(cycle, CH_DAT, null, bad, badd, none);
-    badd.txnid = 12'h405;
-    home.add(cycle + 1, CH_DAT, null, bad, badd, none);
-    wait_cycles(200);
-    apb_read(REG_ERR_STATUS, v);
-    apb_check(REG_STATUS, 1);
-  end
+  // ORPHAN: unallocated entries and TxnID above 255
+  case_orphan();
+  apb_check(REG_STATUS, 1);
 
   // A flag without its enable raises no interrupt
-  apb_write(REG_IRQ_ENABLE, 32'h0000_003E);
+  apb_write(REG_IRQ_ENABLE, 32'h0000_007E);
   c = '0;
   c[SLOT_W +: 4] = 4'd15;
   inject(c);
@@ -1208,11 +1322,11 @@
   apb_check(REG_ERR_STATUS);
   if (apb_irq)
     model.fail("apb_irq raised for a flag whose enable is 0");
-  apb_write(REG_IRQ_ENABLE, 32'h0000_003F);
+  apb_write(REG_IRQ_ENABLE, 32'h0000_007F);
   wait_cycles(300);
   if (!apb_irq)
     model.fail("apb_irq not raised when the enable of a set flag is written");
-  apb_write(REG_ERR_STATUS, 32'h0000_003F);
+  apb_write(REG_ERR_STATUS, 32'h0000_007F);
   wait_cycles(200);
 
   // Traffic still flows after the errors
@@ -1225,6 +1339,10 @@
   need("compack_sent_beside_dropped_write_data", 2);
   need("compack_sent_beside_unmapped_snoop_data");
   need("compack_dropped_with_data_opcode");
+  need("orphan_not_set_by_grant");
+  need("orphan_through_clear");
+  need("orphan_beside_mesh_op");
+  need("orphan_irq_alone");
   check_idle_registers();
 endtask
 
@@ -1338,6 +1456,8 @@
 // a new read has taken the entry of the first old read, or 300 cycles after
 // the reset if none can, and are dropped with STALE. Software then sets
 // CTRL.ENABLE, and the new read on that entry gets its own line.
+bit orphan_before_reset;
+
 task automatic case_late_after_reset();
   string keys[7] = '{"stale_compdata", "stale_datasepresp", "stale_respsepdata", "stale_comp",
                      "stale_dbidresp", "stale_retryack", "stale_pcrdgrant"};
@@ -1352,6 +1472,24 @@
   foreach (keys[i])
     start[i] = model.count(keys[i]);
   traffic_default();
+
+  // ORPHAN set with its enable before the reset, which clears both
+  begin
+    rsp_t r;
+    dat_t d;
+    snp_t none;
+    bit [31:0] v;
+    apb_write(REG_IRQ_ENABLE, 32'h0000_0040);
+    r = '{qos: 0, tgtid: 7'h40, srcid: 7'd2, txnid: 12'h3B0, opcode: RSP_COMP, resperr: 0, resp: 0,
+          fwdstate: 0, dbid: 0, pcrdtype: 0};
+    home.add(cycle, CH_RSP, null, r, d, none);
+    wait_cycles(300);
+    apb_read(REG_ERR_STATUS, v);
+    orphan_before_reset = v[c2c_tb_pkg::ORPHAN_FLAG] && apb_irq;
+    if (!orphan_before_reset)
+      model.fail($sformatf("ERR_STATUS reads %08h and apb_irq %0d after an orphan response with its enable",
+                           v, apb_irq));
+  end
   remote.order_percent = 0;
   home.hold_new = 1;
   home.lat_min = 0;
@@ -1403,12 +1541,30 @@
   join
   if (reuse == null)
     model.fail($sformatf("case not reached: entry %0d of the old read not taken again by %0d new reads", entry, issued));
+  begin
+    bit [31:0] v;
+    apb_read(REG_IRQ_ENABLE, v);
+    if (v != 0 || apb_irq)
+      model.fail($sformatf("IRQ_ENABLE reads %08h and apb_irq %0d after the core reset", v, apb_irq));
+    else if (orphan_before_reset)
+      model.hit("orphan_cleared_by_core_reset");
+  end
   home.release_all();
   finish_case("late responses after a core reset", 3000);
   if (reuse != null && reuse.done && reuse.beats_placed == 2 && remote.wrong_line == wrong)
     model.hit("entry_reused_own_line");
   need("entry_reused_own_line");
 
+  // Every late flit was dropped with STALE alone
+  begin
+    bit [31:0] v;
+    apb_read(REG_ERR_STATUS, v);
+    if (v[c2c_tb_pkg::ORPHAN_FLAG])
+      model.fail("ERR_STATUS.ORPHAN set by flits dropped while CTRL.ENABLE was 0");
+    else if (v[c2c_tb_pkg::STALE_FLAG] && orphan_before_reset)
+      model.hit("stale_without_orphan");
+  end
+
   // STALE raises apb_irq through its enable, and is cleared by writing 1
   apb_write(REG_IRQ_ENABLE, 32'h0000_0020);
   expect_flag(c2c_tb_pkg::STALE_FLAG);
@@ -1466,6 +1622,7 @@
   join
   wait_for_remote(300);
   expect_flag(c2c_tb_pkg::STALE_FLAG);
+  expect_flag(c2c_tb_pkg::ORPHAN_FLAG);
   if (model.count("stale_pcrdgrant") == early || model.count("home_grant_passed") == passed ||
       model.count("stale_either") == either)
     model.fail($sformatf("case not reached: around the write of CTRL.ENABLE %0d grants dropped, %0d passed on, %0d flits either way",
@@ -1539,6 +1696,8 @@
   need("tx_credit_at_reset_fall", 6);
   need("home_recovered_after_reset", 3);
   need("enable_write_zero", 2);
+  need("orphan_cleared_by_core_reset");
+  need("stale_without_orphan");
   check_idle_registers();
 endtask
 
@@ -1556,6 +1715,33 @@
   repeat (3) @(posedge clk_apb);
 endtask
 
+// ORPHAN is a core register, so it is kept through an APB reset, read in
+// the first cycle after it, and raises apb_irq again
+task automatic case_orphan_apb_reset();
+  rsp_t r;
+  dat_t d;
+  snp_t none;
+  bit [31:0] v;
+  apb_write(REG_IRQ_ENABLE, 32'h0000_0040);
+  r = '{qos: 0, tgtid: 7'h40, srcid: 7'd4, txnid: 12'h5A5, opcode: RSP_RETRYACK, resperr: 0, resp: 0,
+        fwdstate: 0, dbid: 0, pcrdtype: 0};
+  home.add(cycle, CH_RSP, null, r, d, none);
+  wait_cycles(300);
+  if (!apb_irq)
+    model.fail("apb_irq not raised for ORPHAN");
+  apb_reset_pulse(5);
+  apb_read(REG_ERR_STATUS, v, 0, 1);
+  wait_cycles(300);
+  if (!v[c2c_tb_pkg::ORPHAN_FLAG] || !apb_irq)
+    model.fail($sformatf("ERR_STATUS reads %08h and apb_irq %0d after an APB reset with ORPHAN set", v, apb_irq));
+  else
+    model.hit("orphan_kept_through_apb_reset");
+  apb_write(REG_ERR_STATUS, 32'h0000_0040);
+  wait_cycles(200);
+  if (apb_irq)
+    model.fail("apb_irq still raised after ORPHAN was cleared");
+endtask
+
 task automatic test_apb_reset();
   bit [31:0] d;
   bit e;
@@ -1651,12 +1837,15 @@
   if (apb_irq)
     model.fail("apb_irq still raised after the flag was cleared");
 
+  case_orphan_apb_reset();
+
   // Resets in a row while the core keeps running
   for (int k = 0; k < 3; k++) begin
     apb_reset_pulse(4 + k);
     apb_check(REG_STATUS, 0, 1);
   end
   drain();
+  need("orphan_kept_through_apb_reset");
   check_idle_registers();
 endtask
 
@@ -2098,6 +2287,9 @@
     "grant_above_lines":   case_grant_above_lines();
     "data_before_resend":  case_data_before_resend();
     "dbid_before_retry":   case_dbid_before_retry();
+    "orphan":              case_orphan();
+    "orphan_apb_reset":    case_orphan_apb_reset();
+    "late_after_reset":    case_late_after_reset();
     default:               model.fail($sformatf("no case named %s", case_name));
   endcase
   drain();
