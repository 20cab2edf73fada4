diff -ruN a/tb/c2c_partners.sv b/tb/c2c_partners.sv
--- a/tb/c2c_partners.sv
+++ b/tb/c2c_partners.sv
@@ -137,6 +137,8 @@
     rtxn_c    outst[int];
     rtxn_c    wait_q[$];
     int       bank[int];
+    bit       keep_gw_grants;
+    rsp_t     kept_grants[$];
     bit [6:0] gw_ids[$];
     bit [11:0] next_txn[8];
     int       seq;
@@ -222,6 +224,8 @@
       outst.delete();
       wait_q.delete();
       bank.delete();
+      keep_gw_grants = 0;
+      kept_grants.delete();
       line_at.delete();
       gw_resent.delete();
       sock_dat.delete();
@@ -574,6 +578,10 @@
     endfunction
 
     function void on_grant(rsp_t r, bit gw);
+      if (gw && keep_gw_grants) begin
+        kept_grants.push_back(r);
+        return;
+      end
       foreach (wait_q[i]) begin
         rtxn_c t = wait_q[i];
         if (gw && t.state == R_WAIT_GW && t.retry_type == r.pcrdtype) begin
@@ -595,6 +603,15 @@
         bank[key(r.srcid, 12'(r.pcrdtype))] = 1;
     endfunction
 
+    // Gateway credits kept back by the directed cases, used in the order
+    // in which they came
+    function void spend_kept_grants();
+      keep_gw_grants = 0;
+      foreach (kept_grants[i])
+        on_grant(kept_grants[i], 1);
+      kept_grants.delete();
+    endfunction
+
     // The requester that has a request in flight for the snooped line
     function rtxn_c line_owner(snp_t s);
       foreach (outst[k])
diff -ruN a/tb/c2c_ref_model.sv b/tb/c2c_ref_model.sv
--- a/tb/c2c_ref_model.sv
+++ b/tb/c2c_ref_model.sv
@@ -14,6 +14,12 @@
   // Cycles from the credit that shows a write line complete to its turn
   localparam int LINE_SLACK = 6;
 
+  // Class 1 requests with AllowRetry 1 need F - R of at least
+  // RESERVE_ENTRIES. A class 1 grant needs one more, so that a request taken
+  // in the same cycle still leaves RESERVE_ENTRIES - 1.
+  localparam int RESERVE_ENTRIES = 16;
+  localparam int GRANT_ENTRIES   = RESERVE_ENTRIES + 1;
+
   // --------------------------------------------------------------------------
   // One request from the link, from arrival to the freeing of its entry
   // --------------------------------------------------------------------------
@@ -38,6 +44,7 @@
     bit       own_seen;
     bit       could_retry;
     bit       could_accept;
+    bit       above_reserve;
     longint   txreq_cycle;
     int       entry = -1;
     int       line = -1;
@@ -207,6 +214,7 @@
     int       hretry_out;
     longint   last_hretry_in;
     int       ar0_taken;
+    longint   last_below_reserve;
 
     // Resend store as seen from outside: every own grant reserves a slot,
     // which stays busy until the entry of its request is freed
@@ -319,6 +327,7 @@
       hretry_out = 0;
       last_hretry_in = -1000;
       ar0_taken = 0;
+      last_below_reserve = -10000;
       slot_grants = 0;
       slot_frees = 0;
       gw_resends_in = 0;
@@ -556,6 +565,8 @@
                       lf_min, lf_max, r_min, r_max, unseen_alloc, n_early, recent_frees));
       if (lf_max <= 1)
         hit("write_lines_within_one");
+      if (f_max < RESERVE_ENTRIES)
+        last_below_reserve = now;
 
       // F >= R apart from home-retried writes still owing data. LF is not
       // held to it, because a home node's RetryAck for a read or dataless
@@ -582,6 +593,10 @@
           t.could_retry = 1;
         if (margin_max >= 1 && (!w || lmargin_max >= 1))
           t.could_accept = 1;
+        if (t.cls == 1 && margin_min < RESERVE_ENTRIES)
+          t.could_retry = 1;
+        if (margin_max >= RESERVE_ENTRIES)
+          t.above_reserve = 1;
       end
     endfunction
 
@@ -871,6 +886,8 @@
       end
       if (t.lreq.allowretry && !t.could_accept && t.decision == UNDECIDED)
         fail($sformatf("request accepted while F <= R: %s", txn_str(t)));
+      if (t.lreq.allowretry && t.cls == 1 && !t.above_reserve && t.decision == UNDECIDED)
+        fail($sformatf("class 1 request accepted while F - R < %0d: %s", RESERVE_ENTRIES, txn_str(t)));
       // An entry freed in cycle t is handed out from t+2 and seen on TXREQ
       // a cycle later
       if (last_of_entry[e] != null && last_of_entry[e].done && !last_of_entry[e].early_freed &&
@@ -1146,6 +1163,8 @@
       end
       if (t.lreq.allowretry && !t.could_accept && t.decision == UNDECIDED)
         fail($sformatf("write accepted while F or LF <= R: %s", txn_str(t)));
+      if (t.lreq.allowretry && t.cls == 1 && !t.above_reserve && t.decision == UNDECIDED)
+        fail($sformatf("class 1 write accepted while F - R < %0d: %s", RESERVE_ENTRIES, txn_str(t)));
       t.own_seen = 1;
       t.decision = ACCEPTED;
       hit("gateway_dbidresp");
@@ -1224,6 +1243,19 @@
                        max_of(fmax_hist), max_of(lfmax_hist)));
       hit($sformatf("gateway_grant_type%0d", p));
 
+      // A class 1 grant waits for F - R of 17, R taken before the grant.
+      // The check allows for a grant held behind a link_tx without credits,
+      // and for a home RetryAck restored after the grant was decided.
+      if (p == 1 && max_of(fmax_hist) - (r_min - 1) < GRANT_ENTRIES && now - last_starved > 64 &&
+          now - last_hretry_in > 256)
+        fail($sformatf("gateway PCrdGrant of type 1 while F - R was at most %0d (F at most %0d over 64 cycles, R at least %0d)",
+                       max_of(fmax_hist) - (r_min - 1), max_of(fmax_hist), r_min - 1));
+      if (max_of(fmax_hist) < RESERVE_ENTRIES) begin
+        if (p == 0)
+          hit("grant_type0_below_reserve");
+      end else if (p == 1 && now - last_below_reserve < 400)
+        hit("grant_type1_after_refill");
+
       // Write lines, not entries, bound the grant
       if (max_of(lfmax_hist) - r_min <= 4 && max_of(fmax_hist) - r_min > 16)
         hit("grant_bound_by_lines");
diff -ruN a/tb/c2c_tests.svh b/tb/c2c_tests.svh
--- a/tb/c2c_tests.svh
+++ b/tb/c2c_tests.svh
@@ -303,7 +303,9 @@
   // Fill most of the tracker, then free entries from the lowest index
   // upwards while a burst of requests arrives one per cycle. The freed
   // entries lie below the ones that the allocator has prepared. The reads
-  // want no CompAck, which would take containers from the burst.
+  // want no CompAck, which would take containers from the burst. The fill
+  // leaves 72 entries free, so the burst's reads stay above the reserve
+  // while the first frees come back.
   traffic_default();
   remote.policy = 2;
   remote.gen_rate = 100;
@@ -314,20 +316,20 @@
   remote.eca_percent = 0;
   remote.max_out = 400;
   remote.req_q_max = 8;
-  remote.gen_limit = 200;
+  remote.gen_limit = 184;
   home.hold_new = 1;
   home.rd_forms = 7'b0000001;
   home.beat_swap_percent = 100;
   run_for(300);
-  if (model.n_entries != 200)
-    model.fail($sformatf("tracker holds %0d entries before the burst, expected 200", model.n_entries));
+  if (model.n_entries != 184)
+    model.fail($sformatf("tracker holds %0d entries before the burst, expected 184", model.n_entries));
   apb_check(REG_STATUS, 1);
   home.hold_new = 0;
   alloc_below = 0;
   probe_on = 1;
   remote.issued.delete();
-  remote.gen_limit = 200 + 96;
-  for (int e = 0; e < 200; e++) begin
+  remote.gen_limit = 184 + 96;
+  for (int e = 0; e < 184; e++) begin
     home.release_entries(e, e);
     @(posedge clk_core);
   end
@@ -392,6 +394,11 @@
   case_resend_edges();
   case_grant_race();
   case_grant_lines();
+  case_reserve_threshold();
+  case_reserve_refill();
+  case_reserve_grant_at_16();
+  case_reserve_kept_grants();
+  case_reserve_same_cycle();
 
   // Both resources exhausted, both retry classes
   traffic_default();
@@ -449,10 +456,372 @@
   need("grant_bound_by_lines", 2);
   need("write_resend_with_lines_scarce", 2);
   need("credits_nonzero_exact");
+  need("reserve_class0_accepted", 3);
+  need("reserve_class1_retried", 4);
+  need("reserve_at_16");
+  need("reserve_back_to_back");
+  need("grant_type0_below_reserve", 2);
+  need("grant_type1_after_refill", 2);
+  need("reserve_refilled");
+  need("reserve_grant_at_16");
+  need("reserve_kept_grants");
+  need("reserve_same_cycle_16");
+  need("reserve_same_cycle_17");
   check_idle_registers();
 endtask
 
 // ----------------------------------------------------------------------------
+// Tracker reserve
+// ----------------------------------------------------------------------------
+
+// Cycles from the release of a held eviction to the issue of a class 1
+// request. At 4 the request is decided in the first cycle of the new F.
+localparam int SAME_CYCLE_FIRST = 1;
+localparam int SAME_CYCLE_LAST  = 7;
+
+// Held reads leave 20 entries free, and requests of both classes then come
+// four to a container, so the allocator takes one in every cycle. Each is
+// accepted or retried as the reserve and F > R + 1 decide from the count
+// that the cycle before left. Entries then free one at a time, and the
+// gateway grants the retried reads their credits only from 17 free entries.
+task automatic case_reserve_threshold();
+  bit [6:0] ops[12] = '{OP_READNOSNP, OP_READONCE, OP_CLEANSHARED, OP_WRITENOSNPFULL,
+                        OP_READNOSNP, OP_READONCE, OP_EVICT, OP_READNOSNP,
+                        OP_WRITEBACKFULL, OP_MAKEUNIQUE, OP_WRITEEVICTFULL, OP_READNOSNP};
+  rtxn_c sent[12];
+  int free_before;
+  int free_now;
+  int n;
+  txn_c at17;
+  txn_c at16;
+  traffic_default();
+  remote.order_percent = 0;
+  remote.wdata_delay_max = 0;
+  home.hold_new = 1;
+  for (int k = 0; k < 236; k++)
+    void'(remote.issue(OP_READNOSNP, 7'(k % 8), remote.fresh_addr(), 0));
+  n = 0;
+  while ((remote.req_q.size() > 0 || model.pend.size() > 0) && n < 1000) begin
+    @(posedge clk_core);
+    n++;
+  end
+  wait_cycles(20);
+  free_before = 256 - model.n_entries;
+  if (free_before != 20)
+    model.fail($sformatf("reserve case: %0d entries free after 236 held reads, 20 expected", free_before));
+
+  for (int k = 0; k < 12; k++)
+    sent[k] = remote.issue(ops[k], 7'(k % 8), remote.fresh_addr(), 0);
+  remote.layout_q = '{4, 4, 4};
+  wait_cycles(120);
+  remote.layout_q.delete();
+
+  free_now = free_before;
+  at17 = null;
+  at16 = null;
+  for (int k = 0; k < 12; k++) begin
+    bit cls = 1'(class_of(ops[k]));
+    bit expect_accept = (cls == 0 || free_now >= RESERVE_ENTRIES) && free_now > 1;
+    bit accepted = model.by_addr.exists(sent[k].r.addr);
+    bit retried = sent[k].attempt > 0;
+    string seen_as = accepted ? "accepted" : "retried";
+    string expected_as = expect_accept ? "accepted" : "retried";
+    if (accepted == retried)
+      seen_as = "undecided";
+    if (accepted == retried || accepted != expect_accept)
+      model.fail($sformatf("reserve: %s at %0d free entries %s, expected %s", op_name(ops[k]), free_now,
+                           seen_as, expected_as));
+    else if (free_now < RESERVE_ENTRIES)
+      model.hit(cls == 0 ? "reserve_class0_accepted" : "reserve_class1_retried");
+    else if (free_now == RESERVE_ENTRIES && cls == 1)
+      model.hit("reserve_at_16");
+    if (accepted && free_now == RESERVE_ENTRIES + 1)
+      at17 = model.by_addr[sent[k].r.addr];
+    if (accepted && free_now == RESERVE_ENTRIES)
+      at16 = model.by_addr[sent[k].r.addr];
+    if (expect_accept)
+      free_now--;
+  end
+  if (at17 != null && at16 != null && at16.txreq_cycle == at17.txreq_cycle + 1)
+    model.hit("reserve_back_to_back");
+
+  // Retried reads get their credits once 16 entries are free
+  n = 0;
+  for (int e = 0; e < 256 && n < 8; e++)
+    if (model.entry_tab[e] != null && model.entry_tab[e].kind == KIND_R) begin
+      home.release_entries(e, e);
+      n++;
+      wait_cycles(40);
+    end
+  home.release_all();
+  finish_case("reserve threshold", 3000);
+  foreach (sent[k])
+    if (class_of(ops[k]) == 1 && sent[k].attempt > 0 && sent[k].state != R_DONE)
+      model.fail($sformatf("reserve: retried %s not completed after the tracker refilled", op_name(ops[k])));
+endtask
+
+// The tracker is filled, and requests of both classes are retried. Entries
+// then free one at a time: class 0 credits are granted at once, class 1
+// credits only from 17 free entries, and reads are accepted from 16.
+task automatic case_reserve_refill();
+  int held[$];
+  rtxn_c reads[4];
+  int completed;
+  traffic_default();
+  remote.policy = 2;
+  remote.mix_r = 100;
+  remote.mix_d = 0;
+  remote.mix_w = 0;
+  remote.opcodes_r = '{OP_READONCE, OP_READNOSNP};
+  remote.eca_percent = 0;
+  remote.order_percent = 0;
+  remote.gen_rate = 100;
+  remote.max_out = 400;
+  remote.req_q_max = 8;
+  remote.gen_limit = remote.gen_count + 256;
+  home.hold_new = 1;
+  fill_tracker();
+  for (int k = 0; k < 4; k++) begin
+    reads[k] = remote.issue(OP_READNOSNP, 7'(k), remote.fresh_addr(), 0);
+    void'(remote.issue(k[0] ? OP_WRITEBACKFULL : OP_EVICT, 7'(k + 4), remote.fresh_addr()));
+  end
+  wait_cycles(60);
+  for (int e = 0; e < 256; e++)
+    if (model.entry_tab[e] != null)
+      held.push_back(e);
+  home.hold_new = 0;
+  for (int i = 0; i < 40 && i < held.size(); i++) begin
+    home.release_entries(held[i], held[i]);
+    wait_cycles(24);
+  end
+  home.release_all();
+  finish_case("tracker refilled from full", 3000);
+  completed = 0;
+  foreach (reads[k])
+    if (reads[k].attempt > 0 && reads[k].state == R_DONE)
+      completed++;
+  if (completed == 4)
+    model.hit("reserve_refilled");
+endtask
+
+// Held evictions leave 15 entries free with no free on its way, and class
+// 1 reads that arrive then are retried by the gateway
+task automatic reserve_retry_reads(int count, ref rtxn_c reads[$]);
+  bit [31:0] waiting;
+  int n = 0;
+  traffic_default();
+  remote.order_percent = 0;
+  home.hold_new = 1;
+  for (int k = 0; k < 256 - RESERVE_ENTRIES + 1; k++)
+    void'(remote.issue(OP_EVICT, 7'(k % 8), remote.fresh_addr()));
+  while ((remote.req_q.size() > 0 || model.pend.size() > 0) && n < 1000) begin
+    @(posedge clk_core);
+    n++;
+  end
+  wait_cycles(20);
+  if (model.n_entries != 256 - RESERVE_ENTRIES + 1)
+    model.fail($sformatf("case not reached: %0d entries free after the held evictions, 15 expected",
+                         256 - model.n_entries));
+
+  for (int k = 0; k < count; k++)
+    reads.push_back(remote.issue(OP_READSHARED, 7'(k), remote.fresh_addr()));
+  wait_cycles(60);
+  foreach (reads[k])
+    if (reads[k].attempt != 1 || reads[k].state != R_WAIT_GW)
+      model.fail($sformatf("reserve: ReadShared %0d at 15 free entries not retried by the gateway", k));
+  apb_read(REG_RETRY_WAIT1, waiting, 1);
+  if (waiting[8:0] != count)
+    model.fail($sformatf("reserve: RETRY_WAIT1 reads %0d at 15 free entries, %0d expected",
+                         waiting[8:0], count));
+endtask
+
+task automatic release_evictions(int count);
+  int n = 0;
+  for (int e = 0; e < 256 && n < count; e++)
+    if (model.entry_tab[e] != null && model.entry_tab[e].lreq.opcode == OP_EVICT) begin
+      home.release_entries(e, e);
+      n++;
+    end
+endtask
+
+function automatic int accepted_of(ref rtxn_c reads[$]);
+  int n = 0;
+  foreach (reads[k])
+    if (model.by_addr.exists(reads[k].r.addr))
+      n++;
+  return n;
+endfunction
+
+// Five ReadShared wait for credits at 15 free entries, and one eviction
+// then completes. A class 1 credit needs F - R of 17, so none is due from
+// F = 16 and R = 0. The check allows at most one, whose ReadShared must be
+// sent again and accepted, and 15 or more entries must stay free.
+task automatic case_reserve_grant_at_16();
+  rtxn_c reads[$];
+  bit [31:0] status;
+  bit [31:0] waiting;
+  int grants;
+  int accepted;
+  reserve_retry_reads(5, reads);
+  grants = model.own_grant[1];
+  release_evictions(1);
+  wait_cycles(150);
+  apb_read(REG_STATUS, status, 1);
+  apb_read(REG_RETRY_WAIT1, waiting, 1);
+  grants = model.own_grant[1] - grants;
+  accepted = accepted_of(reads);
+  if (status[8:0] < RESERVE_ENTRIES - 1)
+    model.fail($sformatf("reserve: STATUS.FREE_COUNT reads %0d after class 1 credits from F = 16 and R = 0, 15 or more expected",
+                         status[8:0]));
+  if (accepted > 1 || accepted != grants || waiting[8:0] != 5 - grants)
+    model.fail($sformatf("reserve: %0d class 1 credits from F = 16 and R = 0, %0d ReadShared sent again, RETRY_WAIT1 %0d; at most 1, as many sent again and RETRY_WAIT1 %0d expected",
+                         grants, accepted, waiting[8:0], 5 - grants));
+  else
+    model.hit("reserve_grant_at_16");
+  home.release_all();
+  finish_case("class 1 credit at 16 free entries", 3000);
+endtask
+
+// Held entries other than evictions, the reads of the reserve cases
+function automatic int held_reads();
+  int n = 0;
+  for (int e = 0; e < 256; e++)
+    if (model.entry_tab[e] != null && model.entry_tab[e].lreq.opcode != OP_EVICT)
+      n++;
+  return n;
+endfunction
+
+task automatic reserve_settle();
+  int n = 0;
+  wait_cycles(40);
+  while ((remote.req_q.size() > 0 || model.pend.size() > 0) && n < 400) begin
+    @(posedge clk_core);
+    n++;
+  end
+  wait_cycles(10);
+endtask
+
+// Brings F to the target with R at 0. Evictions are added first and the
+// held reads freed after them, so that F only rises to the target and no
+// class 1 credit is due on the way.
+task automatic reserve_free_to(int target);
+  int extra = 256 - model.n_entries + held_reads() - target;
+  for (int k = 0; k < extra; k++)
+    void'(remote.issue(OP_EVICT, 7'(k % 8), remote.fresh_addr()));
+  reserve_settle();
+  for (int e = 0; e < 256; e++)
+    if (model.entry_tab[e] != null && model.entry_tab[e].lreq.opcode != OP_EVICT)
+      home.release_entries(e, e);
+  if (extra < 0)
+    release_evictions(-extra);
+  reserve_settle();
+endtask
+
+// Class 1 requests wait for credits at F - R of 15 or 16 with R at 0, and
+// one held eviction then completes. A ReadNoSnp with AllowRetry 1 follows
+// at offsets around the first cycle of the new count, so that one is
+// decided in the cycle of any class 1 grant made there. No grant is due at
+// 16, and a grant at 17 with the read beside it leaves 15, so 15 or more
+// entries must be free once the credits are used. The cycle is found from
+// the ports: from 15 it is the first offset at which the read is taken, and
+// from 16 the first at which it is taken together with a grant.
+task automatic case_reserve_same_cycle();
+  rtxn_c reads[$];
+  rtxn_c late;
+  bit [31:0] status;
+  int grants;
+  int free_now;
+  bit accepted;
+  bit ok;
+  int last_accepted;
+  int last_grants;
+  reserve_retry_reads(8, reads);
+  ok = 1;
+  for (int start = RESERVE_ENTRIES - 1; start <= RESERVE_ENTRIES && ok; start++) begin
+    last_accepted = -1;
+    last_grants = -1;
+    for (int offset = SAME_CYCLE_FIRST; offset <= SAME_CYCLE_LAST && ok; offset++) begin
+      reserve_free_to(start);
+      free_now = 256 - model.n_entries;
+      if (free_now != start || model.own_retry[1] == model.own_grant[1]) begin
+        model.fail($sformatf("reserve: %0d entries free and %0d class 1 requests waiting at R = 0, %0d and 1 or more expected",
+                             free_now, model.own_retry[1] - model.own_grant[1], start));
+        ok = 0;
+        break;
+      end
+      grants = model.own_grant[1];
+      release_evictions(1);
+      wait_cycles(offset);
+      late = remote.issue(OP_READNOSNP, 7'd1, remote.fresh_addr(), 0);
+      reserve_settle();
+      apb_read(REG_STATUS, status, 1);
+      grants = model.own_grant[1] - grants;
+      accepted = model.by_addr.exists(late.r.addr);
+      if (status[8:0] < RESERVE_ENTRIES - 1) begin
+        model.fail($sformatf("reserve: STATUS.FREE_COUNT reads %0d after a ReadNoSnp %0d cycles from a free at F - R = %0d with %0d class 1 credits, 15 or more expected",
+                             status[8:0], offset, start, grants));
+        ok = 0;
+      end
+      if (start < RESERVE_ENTRIES && accepted && last_accepted == 0)
+        model.hit("reserve_same_cycle_16");
+      if (start == RESERVE_ENTRIES && accepted && grants > 0 && last_accepted == 1 && last_grants == 0)
+        model.hit("reserve_same_cycle_17");
+      last_accepted = accepted;
+      last_grants = grants;
+    end
+  end
+  home.release_all();
+  finish_case("class 1 request beside a class 1 grant", 3000);
+endtask
+
+// Four ReadShared wait for credits at 15 free entries, and five evictions
+// then complete. The four class 1 credits granted at F = 20 are kept by the
+// remote side while six ReadNoSnp arrive 12 cycles apart, so that each
+// meets a settled count. Only the first finds F - R of 16. The kept credits
+// are used afterwards and leave 15 entries free.
+task automatic case_reserve_kept_grants();
+  rtxn_c reads[$];
+  rtxn_c late[$];
+  bit [31:0] status;
+  bit [31:0] credits;
+  int accepted;
+  reserve_retry_reads(4, reads);
+  remote.keep_gw_grants = 1;
+  release_evictions(5);
+  wait_cycles(150);
+  apb_read(REG_STATUS, status, 1);
+  apb_read(REG_CREDITS, credits, 1);
+  if (status[8:0] != 20 || credits[8:0] != 4 || remote.kept_grants.size() != 4)
+    model.fail($sformatf("reserve: F %0d, R %0d and %0d credits kept after five evictions, 20, 4 and 4 expected",
+                         status[8:0], credits[8:0], remote.kept_grants.size()));
+
+  for (int k = 0; k < 6; k++) begin
+    late.push_back(remote.issue(OP_READNOSNP, 7'(k), remote.fresh_addr(), 0));
+    wait_cycles(12);
+  end
+  wait_cycles(40);
+  accepted = accepted_of(late);
+  foreach (late[k])
+    if (model.by_addr.exists(late[k].r.addr) == (late[k].attempt > 0))
+      model.fail($sformatf("reserve: ReadNoSnp %0d neither accepted nor retried", k));
+  if (accepted != 1)
+    model.fail($sformatf("reserve: %0d of six ReadNoSnp accepted from F = 20 and R = 4, 1 expected", accepted));
+
+  remote.spend_kept_grants();
+  wait_cycles(100);
+  apb_read(REG_STATUS, status, 1);
+  if (accepted_of(reads) != 4)
+    model.fail($sformatf("reserve: %0d of four ReadShared accepted on kept credits, 4 expected", accepted_of(reads)));
+  if (status[8:0] < RESERVE_ENTRIES - 1)
+    model.fail($sformatf("reserve: STATUS.FREE_COUNT reads %0d after the kept class 1 credits were used, 15 or more expected",
+                         status[8:0]));
+  else
+    model.hit("reserve_kept_grants");
+  home.release_all();
+  finish_case("class 1 credits kept across class 1 requests", 3000);
+endtask
+
+// ----------------------------------------------------------------------------
 // Cases of the specification's collision table
 // ----------------------------------------------------------------------------
 
@@ -511,15 +880,23 @@
 
 // Offers 256 held requests and waits until each has been accepted or
 // retried. A request that meets F - R of 2 or less may be retried, so the
-// tracker ends with 254 to 256 entries.
+// tracker ends with 254 to 256 entries. The last 16 are evictions, which
+// the reserve still takes.
 task automatic fill_tracker();
   int n = 0;
+  remote.gen_limit -= RESERVE_ENTRIES;
   remote.gen_on = 1;
   while ((remote.gen_count < remote.gen_limit || remote.req_q.size() > 0 || model.pend.size() > 0) && n < 800) begin
     @(posedge clk_core);
     n++;
   end
   remote.gen_on = 0;
+  for (int k = 0; k < RESERVE_ENTRIES; k++)
+    void'(remote.issue(OP_EVICT, 7'(k % 8), remote.fresh_addr()));
+  while ((remote.req_q.size() > 0 || model.pend.size() > 0) && n < 1000) begin
+    @(posedge clk_core);
+    n++;
+  end
   wait_cycles(20);
   if (model.n_entries < 254)
     model.fail($sformatf("tracker holds %0d entries after 256 requests, 254 or more expected", model.n_entries));
@@ -618,7 +995,8 @@
 // are retried. Pairs of slot entries are then freed at varied offsets, so
 // that two entries and two slots free in one cycle now and then, when a
 // grant and an accepted request meet. Each grant must leave F above R, or
-// a request sent again with its credit finds no entry.
+// a request sent again with its credit finds no entry. Below the reserve
+// only class 0 is granted and accepted, so every request here is class 0.
 task automatic case_grant_race();
   int n = 0;
   int pairs = 0;
@@ -639,13 +1017,16 @@
   home.lat_min = 0;
   home.lat_max = 3;
   fill_tracker();
-  void'(remote.issue(OP_READONCE, 7'd1, remote.fresh_addr(), 0));
-  void'(remote.issue(OP_CLEANSHARED, 7'd2, remote.fresh_addr(), 0));
-  void'(remote.issue(OP_WRITENOSNPFULL, 7'd3, remote.fresh_addr()));
-  void'(remote.issue(OP_READNOSNP, 7'd4, remote.fresh_addr(), 0));
+  void'(remote.issue(OP_EVICT, 7'd1, remote.fresh_addr()));
+  void'(remote.issue(OP_WRITEBACKFULL, 7'd2, remote.fresh_addr()));
+  void'(remote.issue(OP_WRITECLEANFULL, 7'd3, remote.fresh_addr()));
+  void'(remote.issue(OP_EVICT, 7'd4, remote.fresh_addr()));
   wait_cycles(40);
   home.release_entries(0, 3);
   wait_cycles(80);
+  remote.mix_r = 0;
+  remote.mix_d = 100;
+  remote.opcodes_d = '{OP_EVICT};
   remote.gen_limit = remote.gen_count + 400;
   remote.gen_on = 1;
   // With the margin of one, two frees give one grant, so two held entries
@@ -1980,6 +2361,9 @@
   wait_cycles(60);
   remote.issued.delete();
   probe_on = 1;
+  remote.mix_r = 0;
+  remote.mix_d = 100;
+  remote.opcodes_d = '{OP_EVICT};
   remote.gen_limit = remote.gen_count + 24;
   remote.gen_on = 1;
   wait_cycles(80);
@@ -2286,6 +2670,11 @@
     "grant_above_lines":   case_grant_above_lines();
     "data_before_resend":  case_data_before_resend();
     "dbid_before_retry":   case_dbid_before_retry();
+    "reserve_threshold":   case_reserve_threshold();
+    "reserve_refill":      case_reserve_refill();
+    "reserve_grant_at_16": case_reserve_grant_at_16();
+    "reserve_kept_grants": case_reserve_kept_grants();
+    "reserve_same_cycle":  case_reserve_same_cycle();
     default:               model.fail($sformatf("no case named %s", case_name));
   endcase
   drain();
