// ============================================================================
// c2c_tests.svh     Runs of the gateway testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Traffic settings
// ----------------------------------------------------------------------------

task automatic traffic_default();
  remote.policy = 0;
  remote.alternate = 0;
  remote.gen_rate = 60;
  remote.gen_limit = -1;
  remote.gen_count = 0;
  remote.mix_r = 40;
  remote.mix_d = 20;
  remote.mix_w = 40;
  remote.max_out = 48;
  remote.req_q_max = 4;
  remote.wdata_delay_max = 4;
  remote.snp_data_percent = 30;
  remote.tx_limit = 8;
  remote.tx_hold = 0;
  remote.tx_gap = 0;
  remote.hold_link = 0;
  remote.hold_data = 0;
  remote.eca_percent = 50;
  remote.order_percent = 40;
  remote.snp_delay_min = 2;
  remote.snp_delay_max = 8;
  remote.ack_delay_min = 1;
  remote.ack_delay_max = 6;
  remote.dat_lat_min = 0;
  remote.dat_lat_max = 3;
  remote.rsp_lat_min = 0;
  remote.rsp_lat_max = 3;
  remote.snp_lat_min = 0;
  remote.snp_lat_max = 3;
  remote.default_opcodes();
  home.lat_min = 0;
  home.lat_max = 8;
  home.rd_forms = 7'h7F;
  home.wr_forms = 6'h3F;
  home.cb_forms = 0;
  home.data_gap_max = 2;
  home.beat_swap_percent = 30;
  home.comp_gap_min = 0;
  home.comp_gap_max = 6;
  home.retry_first = 0;
  home.retry_percent = 0;
  home.hold_new = 0;
  home.snoop_percent = 0;
  home.snoop_after_ack_unique = 0;
  home.wb_snoop_first = 0;
  home.receipt_late_percent = 30;
  home.receipt_gap = -1;
  home.alt_target_percent = 25;
  home.rettosrc_percent = 20;
  home.grant_gap = -1;
  home.retry_resent = 0;
  home.retry_resend_again = 0;
  remote.carry_percent = 100;
  home.retry_addrs.delete();
  home.snoop_homes.delete();
  home.tx_target = '{8, 8, 8};
  home.tx_hold = '{0, 0, 0};
  home.tx_gap = 0;
  home.rx_hold = '{0, 0, 0};
endtask

task automatic run_for(int n);
  remote.gen_on = 1;
  wait_cycles(n);
endtask

task automatic wait_for_remote(int limit);
  int n = 0;
  while (!remote.quiet() && n < limit) begin
    @(posedge clk_core);
    n++;
  end
endtask

// ----------------------------------------------------------------------------
// Latency, idle and with one container of back-pressure
// ----------------------------------------------------------------------------

int lat_in;
int lat_out;
int lat_out_dat;
int lat_in_bp;
int lat_out_bp;

task automatic arm_probe();
  probe_on = 1;
  probe_rxdat = -1;
  probe_rxrsp = -1;
  probe_ltx_dat = -1;
  probe_ltx_rsp = -1;
endtask

task automatic measure_latency();
  rtxn_c t;
  int in_rd;
  int in_dl;
  int out_dat;
  int out_rsp;
  traffic_default();
  remote.order_percent = 0;
  home.lat_min = 0;
  home.lat_max = 0;
  home.rd_forms = 7'b0000001;
  home.data_gap_max = 0;
  arm_probe();
  t = remote.issue(OP_READNOSNP, 7'd1, remote.fresh_addr(), 0);
  wait_for_remote(200);
  in_rd = int'(txreq_at[t.r.addr] - remote.req_sent_at[t.r.addr]);
  out_dat = int'(probe_ltx_dat - probe_rxdat);
  arm_probe();
  t = remote.issue(OP_CLEANSHARED, 7'd2, remote.fresh_addr(), 0);
  wait_for_remote(200);
  in_dl = int'(txreq_at[t.r.addr] - remote.req_sent_at[t.r.addr]);
  out_rsp = int'(probe_ltx_rsp - probe_rxrsp);
  probe_on = 0;
  lat_in = in_rd > in_dl ? in_rd : in_dl;
  lat_out = out_dat > out_rsp ? out_dat : out_rsp;
  lat_out_dat = out_dat;
  $display("latency: link_rx to TXREQ %0d and %0d cycles, RXDAT to link_tx %0d, RXRSP to link_tx %0d",
           in_rd, in_dl, out_dat, out_rsp);
  $display("FIGURE latency_in_cycles %0d", lat_in);
  $display("FIGURE latency_out_cycles %0d", lat_out);
  if (lat_in > 5 || lat_in < 1)
    model.fail($sformatf("link_rx to TXREQ latency %0d cycles, limit 5", lat_in));
  if (lat_out > 5 || lat_out < 1)
    model.fail($sformatf("RXRSP or RXDAT to link_tx latency %0d cycles, limit 5", lat_out));
endtask

// Inbound: the measured request's container waits behind a container of two
// requests. Outbound: the gateway has no link credit when the read data
// arrives, and the credit comes back one cycle after the data could leave.
task automatic measure_latency_bp();
  rtxn_c t[3];
  int n;
  traffic_default();
  remote.order_percent = 0;
  home.lat_min = 0;
  home.lat_max = 0;
  home.rd_forms = 7'b0000001;
  home.data_gap_max = 0;
  arm_probe();
  remote.layout_q = '{2, 1};
  for (int k = 0; k < 3; k++)
    t[k] = remote.issue(OP_READONCE, 7'(k), remote.fresh_addr(), 0);
  wait_for_remote(200);
  lat_in_bp = int'(txreq_at[t[2].r.addr] - remote.req_sent_at[t[2].r.addr]);
  remote.layout_q.delete();

  remote.tx_hold = 1;
  wait_cycles(4);
  for (int k = 0; k < remote.tx_limit; k++) begin
    void'(home.send_snoop(7'd3, remote.fresh_addr(), 5'h01, cycle + k));
  end
  n = 0;
  while ((home.sched.size() > 0 || model.snp_q.size() > 0) && n < 200) begin
    @(posedge clk_core);
    n++;
  end
  wait_for_remote(200);
  wait_cycles(8);
  arm_probe();
  bp_release_delay = lat_out_dat;
  void'(remote.issue(OP_READNOSNP, 7'd4, remote.fresh_addr(), 0));
  wait_for_remote(300);
  bp_release_delay = -1;
  remote.tx_hold = 0;
  lat_out_bp = int'(probe_ltx_dat - probe_rxdat);
  probe_on = 0;
  $display("FIGURE latency_in_bp_cycles %0d", lat_in_bp);
  $display("FIGURE latency_out_bp_cycles %0d", lat_out_bp);
endtask

// ----------------------------------------------------------------------------
// workload: both directions full
// ----------------------------------------------------------------------------

// Every container on link_rx carries one request and one write data beat.
// Requests alternate between a write and a read, so two beats of write data
// arrive per two requests and the inbound data flit rate is one per cycle.
// Each read returns two CompData beats, one outbound data flit per cycle.
// The home node answers a non-copy-back write with CompDBIDResp, which
// joins the gateway's own DBIDResp on the link as Comp, and a copy-back with
// DBIDResp and, a cycle later, Comp, both restored. Every write thus puts
// two single-slot flits on the link while RXRSP carries three responses in
// four cycles. A container with read data carries exactly one single-slot
// flit, so both outbound figures can reach 1.0. The home node answers with a
// fixed latency so that RXDAT carries one beat per cycle. The reads are a
// coherent mix, and their CompAcks ride beside the write data.
task automatic test_workload();
  real f_req;
  real f_dat;
  real f_msg;
  real f_odat;
  max_cycles = 9000;
  reset_all();
  remote.order_percent = 0;
  measure_latency();
  measure_latency_bp();
  drain();

  traffic_default();
  remote.policy = 1;
  remote.alternate = 1;
  remote.gen_rate = 100;
  remote.max_out = 240;
  remote.req_q_max = 8;
  remote.wdata_delay_max = 0;
  remote.tx_limit = 8;
  remote.eca_percent = 50;
  remote.order_percent = 0;
  home.lat_min = 2;
  home.lat_max = 2;
  home.rd_forms = 7'b0000001;
  home.wr_forms = 6'(1 << WF_COMPDBID);
  home.cb_forms = 6'(1 << WF_DBID_COMP);
  home.comp_gap_min = 1;
  home.comp_gap_max = 1;
  home.data_gap_max = 0;
  home.alt_target_percent = 0;
  run_for(200);

  // Copy-back data waits for the home node's DBIDResp, so the link layer
  // keeps a reserve of write data, built once by holding data back for a
  // while. Without it, a run of copy-backs leaves a container without data.
  remote.hold_data = 1;
  run_for(24);
  remote.hold_data = 0;
  run_for(176);
  window_on = 1;
  wait_cycles(2400);
  window_on = 0;
  f_req = real'(win_txreq) / real'(win_cycles);
  f_dat = real'(win_txdat) / real'(win_cycles);
  f_msg = real'(win_msg) / real'(win_cycles);
  f_odat = real'(win_dat) / real'(win_cycles);
  $display("window of %0d cycles: %0d containers received, %0d with a request and a data flit",
           win_cycles, win_rx, win_rx_pairs);
  $display("FIGURE inbound_req_per_cycle %0.4f", f_req);
  $display("FIGURE inbound_dat_per_cycle %0.4f", f_dat);
  $display("FIGURE outbound_msg_per_cycle %0.4f", f_msg);
  $display("FIGURE outbound_dat_per_cycle %0.4f", f_odat);
  $display("CompAcks carried beside data: %0d", remote.carried);
  if (remote.carried < 100)
    model.fail($sformatf("only %0d CompAcks carried beside data in the workload run", remote.carried));
  if (win_rx_pairs != win_rx)
    model.fail("the link layer did not offer a request and a data flit in every container of the window");
  if (f_req < 0.99) model.fail($sformatf("inbound_req_per_cycle %0.4f below 0.99", f_req));
  if (f_dat < 0.99) model.fail($sformatf("inbound_dat_per_cycle %0.4f below 0.99", f_dat));
  if (f_msg < 0.99) model.fail($sformatf("outbound_msg_per_cycle %0.4f below 0.99", f_msg));
  if (f_odat < 0.99) model.fail($sformatf("outbound_dat_per_cycle %0.4f below 0.99", f_odat));
  drain();
  check_idle_registers();
  $display("FIGURE cycles %0d", cycle);
endtask

// ----------------------------------------------------------------------------
// forms: every response form and order, back-to-back allocation
// ----------------------------------------------------------------------------

task automatic test_forms();
  longint first;
  longint last;
  int accepted;
  bit [51:0] burst[$];
  max_cycles = 16000;
  reset_all();

  // Every form at random latencies and gaps
  traffic_default();
  remote.gen_rate = 70;
  remote.wdata_delay_max = 16;
  home.lat_min = 0;
  home.lat_max = 10;
  home.data_gap_max = 3;
  run_for(1600);
  drain();

  // DataSepResp and RespSepData in every order under back-to-back allocation
  traffic_default();
  remote.policy = 1;
  remote.gen_rate = 100;
  remote.mix_r = 100;
  remote.mix_d = 0;
  remote.mix_w = 0;
  remote.max_out = 64;
  remote.req_q_max = 8;
  home.rd_forms = 7'b0111110;
  home.lat_min = 0;
  home.lat_max = 2;
  home.data_gap_max = 1;
  run_for(800);
  drain();

  // Fill most of the tracker, then free entries from the lowest index
  // upwards while a burst of requests arrives one per cycle. The freed
  // entries lie below the ones that the allocator has prepared. The reads
  // want no CompAck, which would take containers from the burst.
  traffic_default();
  remote.policy = 2;
  remote.gen_rate = 100;
  remote.mix_r = 100;
  remote.mix_d = 0;
  remote.mix_w = 0;
  remote.opcodes_r = '{OP_READONCE, OP_READNOSNP};
  remote.eca_percent = 0;
  remote.max_out = 400;
  remote.req_q_max = 8;
  remote.gen_limit = 200;
  home.hold_new = 1;
  home.rd_forms = 7'b0000001;
  home.beat_swap_percent = 100;
  run_for(300);
  if (model.n_entries != 200)
    model.fail($sformatf("tracker holds %0d entries before the burst, expected 200", model.n_entries));
  apb_check(REG_STATUS, 1);
  home.hold_new = 0;
  alloc_below = 0;
  probe_on = 1;
  remote.issued.delete();
  remote.gen_limit = 200 + 96;
  for (int e = 0; e < 200; e++) begin
    home.release_entries(e, e);
    @(posedge clk_core);
  end
  probe_on = 0;
  first = -1;
  last = -1;
  accepted = 0;
  foreach (remote.issued[k])
    if (txreq_at.exists(remote.issued[k])) begin
      longint at = txreq_at[remote.issued[k]];
      if (first < 0 || at < first) first = at;
      if (at > last) last = at;
      accepted++;
    end
  $display("burst: %0d requests on TXREQ in %0d cycles, %0d allocations below the one before",
           accepted, last - first + 1, alloc_below);
  if (accepted < 96 || real'(accepted) / real'(last - first + 1) < 0.95)
    model.fail($sformatf("back-to-back allocation gave %0d requests in %0d cycles", accepted, last - first + 1));
  if (alloc_below == 0)
    model.fail("no allocation took an entry below the one before it");
  drain();

  // Two requests in one container, and two to one address
  traffic_default();
  remote.layout_q = '{2, 4, 2};
  begin
    bit [51:0] a = remote.fresh_addr();
    void'(remote.issue(OP_READSHARED, 7'd1, a));
    void'(remote.issue(OP_READSHARED, 7'd1, a | 52'h20));
    void'(remote.issue(OP_WRITEUNIQUEFULL, 7'd2, a | 52'h10));
    void'(remote.issue(OP_READONCE, 7'd2, a | 52'h30));
    void'(remote.issue(OP_CLEANSHARED, 7'd2, a | 52'h08));
    void'(remote.issue(OP_WRITEBACKFULL, 7'd2, a | 52'h18));
    void'(remote.issue(OP_MAKEUNIQUE, 7'd5, a | 52'h28));
    void'(remote.issue(OP_READUNIQUE, 7'd5, a | 52'h38));
  end
  wait_for_remote(400);
  remote.layout_q.delete();
  drain();

  need("rsd_before_data");
  need("rsd_between_data");
  need("rsd_after_data");
  need("rsd_same_cycle_as_data");
  need("compdbidresp");
  need("dbid_before_write_data");
  need("dbid_after_write_data");
  need("comp_before_dbidresp");
  need("readreceipt");
  need("compack", 50);
  check_idle_registers();
endtask

// ----------------------------------------------------------------------------
// retry: tracker and write lines exhausted, home nodes that retry
// ----------------------------------------------------------------------------

task automatic test_retry();
  max_cycles = 40000;
  reset_all();
  case_resend_store();
  case_resend_edges();
  case_grant_race();
  case_grant_lines();

  // Both resources exhausted, both retry classes
  traffic_default();
  remote.gen_rate = 100;
  remote.mix_r = 45;
  remote.mix_d = 15;
  remote.mix_w = 40;
  remote.max_out = 420;
  remote.req_q_max = 8;
  home.hold_new = 1;
  home.lat_min = 0;
  home.lat_max = 30;
  run_for(900);
  remote.gen_on = 0;
  wait_cycles(300);
  $display("held: %0d entries and %0d write lines in use, retries %0d/%0d, grants %0d/%0d",
           model.n_entries, model.n_lines, model.own_retry[0], model.own_retry[1],
           model.own_grant[0], model.own_grant[1]);
  apb_check(REG_STATUS, 1);
  apb_check(REG_CREDITS, 1);
  apb_check(REG_RETRY_WAIT1, 1);
  home.release_all();
  drain(12000);

  // Every first request retried by its home node, with tracker pressure
  traffic_default();
  remote.gen_rate = 90;
  remote.max_out = 300;
  remote.req_q_max = 8;
  home.retry_first = 1;
  home.lat_min = 0;
  home.lat_max = 12;
  for (int k = 0; k < 3; k++) begin
    home.hold_new = 1;
    run_for(350);
    home.release_all();
    run_for(250);
  end
  drain(12000);

  need("gateway_retry_class0");
  need("gateway_retry_class1");
  need("gateway_grant_type0");
  need("gateway_grant_type1");
  need("home_retryack", 20);
  need("home_retry_restored", 20);
  need("home_grant_passed", 20);
  need("resend_gateway_credit", 10);
  need("resend_home_credit", 20);
  need("resend_slot_held", 10);
  need("resend_slot_write_held");
  need("home_grant_taken_by_slot", 10);
  need("tracker_full");
  need("write_lines_within_one");
  need("grant_bound_by_lines", 2);
  need("write_resend_with_lines_scarce", 2);
  need("credits_nonzero_exact");
  check_idle_registers();
endtask

// ----------------------------------------------------------------------------
// Cases of the specification's collision table
// ----------------------------------------------------------------------------

// Remote ReadUnique, CleanUnique and MakeUnique whose completions crawl
// through the remote socket while its snoops pass at once. Each home node
// snoops the line for a local requester once it holds the requester's
// CompAck, so the snoop reaches the requester after the line.
task automatic case_compack_after_line();
  int snooped = model.count("snoop_after_completion");
  int acks = model.count("home_compack");
  traffic_default();
  home.snoop_after_ack_unique = 1;
  home.rd_forms = 7'(1 << RF_COMPDATA) | 7'(1 << RF_RSD_AFTER) | 7'(1 << RF_RSD_BEFORE);
  home.lat_min = 0;
  home.lat_max = 2;
  home.rettosrc_percent = 0;
  remote.dat_lat_min = 24;
  remote.dat_lat_max = 24;
  remote.rsp_lat_min = 24;
  remote.rsp_lat_max = 24;
  remote.snp_lat_min = 0;
  remote.snp_lat_max = 0;
  for (int k = 0; k < 4; k++)
    void'(remote.issue(OP_READUNIQUE, 7'(k), remote.fresh_addr(), 1));
  void'(remote.issue(OP_CLEANUNIQUE, 7'd4, remote.fresh_addr(), 1));
  void'(remote.issue(OP_MAKEUNIQUE, 7'd5, remote.fresh_addr(), 1));
  finish_case("snoop after the line reached the requester", 1000);
  wait_cycles(60);
  if (model.count("home_compack") - acks < 6 || model.count("snoop_after_completion") - snooped < 6)
    model.fail($sformatf("case not reached: %0d CompAcks and %0d snoops after completion, 6 of each expected",
                         model.count("home_compack") - acks, model.count("snoop_after_completion") - snooped));
endtask

// Write-backs of dirty lines that the home node snoops before it orders
// them. The requester gives its line up to the snoop, so the data that
// follows the home node's DBIDResp is CopyBackWrData with Resp I.
task automatic case_copyback_snooped();
  int beats = model.count("copyback_resp_i_after_snoop");
  bit [6:0] ops[4] = '{OP_WRITEBACKFULL, OP_WRITEBACKPTL, OP_WRITECLEANFULL, OP_WRITEEVICTFULL};
  traffic_default();
  home.wb_snoop_first = 1;
  home.lat_min = 0;
  home.lat_max = 2;
  home.wr_forms = 6'(1 << WF_COMPDBID) | 6'(1 << WF_DBID_COMP);
  remote.snp_delay_min = 1;
  remote.snp_delay_max = 4;
  remote.wdata_delay_max = 0;
  for (int k = 0; k < 8; k++)
    void'(remote.issue(ops[k % 4], 7'(k), remote.fresh_addr()));
  finish_case("copy-back snooped before its DBIDResp", 1000);
  wait_cycles(60);
  if (model.count("copyback_resp_i_after_snoop") - beats < 16)
    model.fail($sformatf("case not reached: %0d copy-back beats with Resp I after a snoop, 16 expected",
                         model.count("copyback_resp_i_after_snoop") - beats));
endtask

// Offers 256 held requests and waits until each has been accepted or
// retried. A request that meets F - R of 2 or less may be retried, so the
// tracker ends with 254 to 256 entries.
task automatic fill_tracker();
  int n = 0;
  remote.gen_on = 1;
  while ((remote.gen_count < remote.gen_limit || remote.req_q.size() > 0 || model.pend.size() > 0) && n < 800) begin
    @(posedge clk_core);
    n++;
  end
  remote.gen_on = 0;
  wait_cycles(20);
  if (model.n_entries < 254)
    model.fail($sformatf("tracker holds %0d entries after 256 requests, 254 or more expected", model.n_entries));
endtask

// A full tracker retries ten requests of every kind. The gateway grants its
// own credits, and the home nodes retry every request sent again with one.
// Those RetryAcks stay in the resend store, and each request goes again with
// AllowRetry 0 after its home node's PCrdGrant. The grants come late, so
// the four slots fill and the gateway must grant no more until one frees.
task automatic case_resend_store();
  int sent = model.count("resend_slot_sent");
  int n = 0;
  bit [6:0] ops[10] = '{OP_READUNIQUE, OP_READSHARED, OP_CLEANUNIQUE, OP_WRITEUNIQUEFULL, OP_WRITENOSNPPTL,
                        OP_WRITEBACKFULL, OP_WRITEEVICTFULL, OP_WRITECLEANFULL, OP_MAKEUNIQUE, OP_READONCE};
  traffic_default();
  remote.policy = 2;
  remote.mix_r = 100;
  remote.mix_d = 0;
  remote.mix_w = 0;
  remote.opcodes_r = '{OP_READONCE, OP_READNOSNP};
  remote.eca_percent = 0;
  remote.order_percent = 0;
  remote.gen_rate = 100;
  remote.max_out = 400;
  remote.req_q_max = 8;
  remote.gen_limit = remote.gen_count + 256;
  home.hold_new = 1;
  fill_tracker();
  home.hold_new = 0;
  home.retry_resent = 1;
  home.grant_gap = 60;
  for (int k = 0; k < 10; k++)
    void'(remote.issue(ops[k], 7'(k % 8), remote.fresh_addr()));
  wait_cycles(60);
  home.release_entries(0, 63);
  n = 0;
  while (model.count("resend_slot_sent") - sent < 10 && n < 2000) begin
    @(posedge clk_core);
    n++;
  end
  home.release_all();
  finish_case("resend store", 2000);
  if (model.count("resend_slot_sent") - sent < 10 || model.count("resend_slots_all_busy") == 0)
    model.fail($sformatf("case not reached: %0d requests sent again from the resend store, 10 expected, slots all busy %0d times",
                         model.count("resend_slot_sent") - sent, model.count("resend_slots_all_busy")));
endtask

// Resends on the gateway's credit whose home nodes retry them with the
// PCrdGrant right behind the RetryAck on RXRSP, so the grant comes in the
// cycle after the RetryAck. A faulty home node then retries the request sent
// again with AllowRetry 0. That RetryAck is dropped with MESH_OP and the
// request still completes.
task automatic case_resend_edges();
  int sent = model.count("resend_slot_sent");
  int next = model.count("slot_grant_cycle_after_retryack");
  int n = 0;
  bit [6:0] ops[4] = '{OP_READSHARED, OP_WRITEUNIQUEPTL, OP_CLEANSHARED, OP_WRITEBACKFULL};
  traffic_default();
  remote.policy = 2;
  remote.mix_r = 100;
  remote.mix_d = 0;
  remote.mix_w = 0;
  remote.opcodes_r = '{OP_READONCE, OP_READNOSNP};
  remote.eca_percent = 0;
  remote.order_percent = 0;
  remote.gen_rate = 100;
  remote.max_out = 400;
  remote.req_q_max = 8;
  remote.gen_limit = remote.gen_count + 256;
  home.hold_new = 1;
  fill_tracker();
  home.hold_new = 0;
  home.retry_resent = 1;
  home.retry_resend_again = 1;
  home.grant_gap = 0;
  home.tx_hold[CH_RSP] = 0;
  for (int k = 0; k < 4; k++)
    void'(remote.issue(ops[k], 7'(k), remote.fresh_addr()));
  wait_cycles(60);
  home.release_entries(0, 63);
  while (model.count("resend_slot_sent") - sent < 4 && n < 2000) begin
    @(posedge clk_core);
    n++;
  end
  home.release_all();
  finish_case("resend store edges", 2000);
  home.retry_resend_again = 0;
  if (model.count("slot_grant_cycle_after_retryack") - next < 1)
    model.fail("case not reached: no home PCrdGrant in the cycle after its RetryAck for a resend slot");
  expect_flag(ERR_MESH_OP);
endtask

// The tracker stays full and every resend slot holds a request that the
// home nodes keep, while requests with AllowRetry 1 arrive one per cycle and
// are retried. Pairs of slot entries are then freed at varied offsets, so
// that two entries and two slots free in one cycle now and then, when a
// grant and an accepted request meet. Each grant must leave F above R, or
// a request sent again with its credit finds no entry.
task automatic case_grant_race();
  int n = 0;
  int pairs = 0;
  traffic_default();
  remote.policy = 2;
  remote.mix_r = 100;
  remote.mix_d = 0;
  remote.mix_w = 0;
  remote.opcodes_r = '{OP_READONCE, OP_READNOSNP};
  remote.eca_percent = 0;
  remote.order_percent = 0;
  remote.gen_rate = 100;
  remote.max_out = 600;
  remote.req_q_max = 8;
  remote.gen_limit = remote.gen_count + 256;
  home.hold_new = 1;
  home.rd_forms = 7'(1 << RF_COMPDATA) | 7'(1 << RF_RSD_AFTER) | 7'(1 << RF_RSD_WITH_2ND);
  home.lat_min = 0;
  home.lat_max = 3;
  fill_tracker();
  void'(remote.issue(OP_READONCE, 7'd1, remote.fresh_addr(), 0));
  void'(remote.issue(OP_CLEANSHARED, 7'd2, remote.fresh_addr(), 0));
  void'(remote.issue(OP_WRITENOSNPFULL, 7'd3, remote.fresh_addr()));
  void'(remote.issue(OP_READNOSNP, 7'd4, remote.fresh_addr(), 0));
  wait_cycles(40);
  home.release_entries(0, 3);
  wait_cycles(80);
  remote.gen_limit = remote.gen_count + 400;
  remote.gen_on = 1;
  // With the margin of one, two frees give one grant, so two held entries
  // of other requests are freed beside each pair to keep the slots busy
  for (int trial = 0; trial < 16; trial++) begin
    int slots[$];
    int others[$];
    for (int e = 0; e < 256; e++)
      if (model.entry_tab[e] != null && model.entry_tab[e].slot)
        slots.push_back(e);
      else if (model.entry_tab[e] != null && others.size() < 2)
        others.push_back(e);
    if (slots.size() < 2)
      break;
    home.release_entries(slots[0], slots[0]);
    foreach (others[i])
      home.release_entries(others[i], others[i]);
    wait_cycles(trial % 4);
    home.release_entries(slots[1], slots[1]);
    pairs++;
    wait_cycles(90);
  end
  remote.gen_on = 0;
  home.release_all();
  finish_case("grant against an accepted request", 3000);
  if (pairs < 8)
    model.fail($sformatf("case not reached: %0d pairs of resend slot entries freed, 8 expected", pairs));
endtask

// Held writes take every write line while most of the tracker is free.
// Further writes are retried, reads are still accepted, and no credit is
// granted until two lines are free, so each write sent again on the
// gateway's credit finds a line. The held writes then finish one at a time
// while more writes with AllowRetry 1 arrive, which must not take a line
// that a credit holds.
task automatic case_grant_lines();
  int bound = model.count("grant_bound_by_lines");
  int found = model.count("write_resend_with_lines_scarce");
  int held[$];
  traffic_default();
  remote.wdata_delay_max = 0;
  home.hold_new = 1;
  home.wr_forms = 6'(1 << WF_COMPDBID);
  for (int k = 0; k < 56; k++)
    void'(remote.issue(OP_WRITENOSNPFULL, 7'(k % 8), remote.fresh_addr()));
  wait_cycles(150);
  for (int k = 0; k < 8; k++) begin
    void'(remote.issue(k[0] ? OP_WRITEUNIQUEFULL : OP_WRITEBACKFULL, 7'(k % 8), remote.fresh_addr()));
    void'(remote.issue(OP_READONCE, 7'(k % 8), remote.fresh_addr(), 0));
  end
  wait_cycles(150);
  for (int e = 0; e < 256; e++)
    if (model.entry_tab[e] != null && model.entry_tab[e].kind == KIND_W)
      held.push_back(e);
  foreach (held[i]) begin
    home.release_entries(held[i], held[i]);
    if (i % 4 == 0)
      void'(remote.issue(OP_WRITENOSNPFULL, 7'(i % 8), remote.fresh_addr()));
    wait_cycles(16);
  end
  home.release_all();
  finish_case("grants with the write lines full", 3000);
  if (model.count("grant_bound_by_lines") - bound < 2 || model.count("write_resend_with_lines_scarce") - found < 2)
    model.fail($sformatf("case not reached: %0d grants bound by write lines, %0d writes sent again with few lines free",
                         model.count("grant_bound_by_lines") - bound, model.count("write_resend_with_lines_scarce") - found));
endtask

// ----------------------------------------------------------------------------
// snoop: completion and snoop order, write-backs against snoops
// ----------------------------------------------------------------------------

task automatic test_snoop();
  max_cycles = 20000;
  reset_all();
  case_compack_after_line();
  case_copyback_snooped();

  // CleanUnique against a snoop for the same line, at full outbound rate
  traffic_default();
  remote.policy = 1;
  remote.gen_rate = 100;
  remote.mix_r = 70;
  remote.mix_d = 30;
  remote.mix_w = 0;
  remote.opcodes_d = '{OP_CLEANUNIQUE, OP_MAKEUNIQUE};
  remote.opcodes_r = '{OP_READUNIQUE, OP_READNOSNP, OP_READSHARED};
  remote.max_out = 96;
  remote.req_q_max = 8;
  home.lat_min = 1;
  home.lat_max = 3;
  home.rd_forms = 7'b0000001;
  home.data_gap_max = 0;
  home.snoop_after_ack_unique = 1;
  run_for(1500);
  drain();
  need("snoop_after_completion", 100);

  // Write-backs that the home nodes hold behind a snoop to the same line
  // while the inbound buffer is full of their data
  traffic_default();
  remote.gen_rate = 100;
  remote.mix_r = 10;
  remote.mix_d = 0;
  remote.mix_w = 90;
  remote.opcodes_w = '{OP_WRITEBACKFULL, OP_WRITEBACKPTL, OP_WRITECLEANFULL, OP_WRITEEVICTFULL, OP_WRITEUNIQUEFULL};
  remote.max_out = 200;
  remote.req_q_max = 8;
  remote.snp_data_percent = 100;
  remote.snp_delay_min = 20;
  remote.snp_delay_max = 60;
  home.wb_snoop_first = 1;
  home.lat_min = 10;
  home.lat_max = 40;
  run_for(2000);
  drain(8000);
  if (model.count("write_lines_exhausted") + model.count("write_lines_full") == 0)
    model.fail("case not reached: write lines never exhausted behind snoops");
  need("snoop_data_sent", 100);

  // Random snoops with and without data among mixed traffic
  traffic_default();
  home.snoop_percent = 25;
  run_for(1500);
  drain();
  need("snoop_response_sent", 50);
  need("link_tx_slots_by_source", 20);
  check_idle_registers();
endtask

// ----------------------------------------------------------------------------
// starve: every channel without credits in turn
// ----------------------------------------------------------------------------

task automatic test_starve();
  max_cycles = 12000;
  reset_all();
  traffic_default();
  remote.gen_rate = 80;
  remote.max_out = 96;
  home.snoop_percent = 15;
  run_for(300);
  for (int step = 0; step < 5; step++) begin
    case (step)
      0: begin
        remote.tx_hold = 1;
        remote.max_out = 300;
        remote.mix_r = 100;
        remote.mix_d = 0;
        remote.mix_w = 0;
      end
      1: home.tx_hold[0] = 1;
      2: begin
        home.tx_hold[1] = 1;
        remote.mix_r = 90;
        remote.mix_w = 0;
        remote.eca_percent = 100;
        remote.max_out = 200;
      end
      3: home.tx_hold[2] = 1;
      default: begin
        remote.tx_hold = 1;
        home.tx_hold = '{1, 1, 1};
      end
    endcase
    run_for(400);
    remote.tx_hold = 0;
    remote.max_out = 96;
    remote.mix_r = 40;
    remote.mix_d = 20;
    remote.mix_w = 40;
    remote.eca_percent = 50;
    home.tx_hold = '{0, 0, 0};
    run_for(300);
  end
  drain();
  need_starve("link_tx");
  need_starve("txreq");
  need_starve("txrsp");
  need_starve("txdat");
  need_starve("link_rx");
  need_starve("rxrsp");
  need_starve("rxdat");
  need_starve("rxsnp");
  need("write_line_waited_turn", 100);
  check_idle_registers();
endtask

// ----------------------------------------------------------------------------
// regs: register map, node map and CTRL writes during traffic
// ----------------------------------------------------------------------------

task automatic test_regs();
  bit [31:0] d;
  max_cycles = 30000;
  reset_all();

  // Reset values
  foreach (reg_list[i])
    apb_check(reg_list[i], 1);
  for (int i = 0; i < 64; i += 9)
    apb_check(REG_NODE_MAP + 12'(4 * i), 1);
  apb_check(REG_NODE_MAP + 12'h0FC, 1);

  // Read and write
  apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
  apb_check(REG_IRQ_ENABLE);
  apb_write(REG_IRQ_ENABLE, 32'h0000_002A);
  apb_check(REG_IRQ_ENABLE);
  apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
  apb_check(REG_IRQ_ENABLE);
  apb_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
  apb_check(REG_ERR_STATUS, 1);
  for (int i = 0; i < 64; i++)
    apb_write(REG_NODE_MAP + 12'(4 * i), 32'hFFFF_FF00 | 32'((i * 37 + 11) % 120));
  for (int i = 0; i < 64; i++)
    apb_check(REG_NODE_MAP + 12'(4 * i));

  // Byte strobes, read-only and unmapped addresses. CTRL.ENABLE is set
  // and stays set.
  apb_write(REG_CTRL, 32'h1234_5542, 4'b0010);
  apb_check(REG_CTRL);
  apb_write(REG_CTRL, 32'h0000_7F40, 4'b0011);
  apb_check(REG_CTRL);
  apb_write(REG_CTRL, 32'hFFFE_FFFF, 4'b0100);
  apb_check(REG_CTRL);
  apb_write(REG_CTRL, 32'h0001_7F40);
  apb_check(REG_CTRL);
  apb_write(REG_CTRL, 32'h0000_7F40);
  apb_check(REG_CTRL);
  apb_write(REG_NODE_MAP + 12'h014, 32'h0000_0033, 4'b0000);
  apb_check(REG_NODE_MAP + 12'h014);
  apb_write(REG_NODE_MAP + 12'h018, 32'h0000_3300, 4'b1110);
  apb_check(REG_NODE_MAP + 12'h018);
  apb_write(REG_STATUS, 32'hFFFF_FFFF);
  apb_write(REG_CREDITS, 32'hFFFF_FFFF);
  apb_write(REG_RETRY_WAIT1, 32'hFFFF_FFFF);
  apb_check(REG_STATUS, 1);
  apb_check(REG_CREDITS, 1);
  apb_check(REG_RETRY_WAIT1, 1);
  foreach (unmapped_list[i]) begin
    apb_write(unmapped_list[i], 32'hFFFF_FFFF);
    apb_check(unmapped_list[i]);
  end
  foreach (reg_list[i])
    apb_check(reg_list[i], 1);

  // Transfers with no idle cycle between them, each setup phase right after
  // the access phase before it
  @(posedge clk_apb);
  for (int i = 40; i < 48; i++) begin
    apb_write(REG_NODE_MAP + 12'(4 * i), 32'h0000_0020 + 32'(i), 4'hF, 1);
    apb_check(REG_NODE_MAP + 12'(4 * i), 0, 1);
    apb_write(REG_NODE_MAP + 12'(4 * i), 32'h0000_0060 - 32'(i), 4'hF, 1);
  end
  for (int i = 40; i < 48; i++)
    apb_check(REG_NODE_MAP + 12'(4 * i), 0, 1);
  apb_check(REG_CTRL, 0, 1);

  // Node map and CTRL writes while snoops and their responses are in
  // flight. Requests go to home nodes whose link IDs stay put, because a
  // CompAck in flight across a change of its home node's link ID may be
  // dropped or reach another home node.
  traffic_default();
  remote.gen_rate = 70;
  remote.snp_delay_min = 1;
  remote.snp_delay_max = 4;
  remote.homes = '{7'd16, 7'd17, 7'd18, 7'd19, 7'd20, 7'd21, 7'd22, 7'd23};
  home.snoop_homes = '{7'd0, 7'd1, 7'd2, 7'd3, 7'd4, 7'd5, 7'd6, 7'd7};
  home.snoop_percent = 30;
  remote.gen_on = 1;
  for (int round = 0; round < 6; round++) begin
    for (int h = 0; h < 8; h++)
      apb_write(REG_NODE_MAP + 12'(4 * h), 32'(round[0] ? 8'h50 + 8'(h) : 8'h60 + 8'(h)));
    apb_check(REG_STATUS);
    apb_write(REG_CTRL, round[0] ? 32'h0000_7F40 : 32'h0000_7E41);
    if (!round[0])
      remote.gw_ids.push_back(7'h7E);
  end
  apb_write(REG_CTRL, 32'h0000_7F40);
  drain();
  apb_read(REG_ERR_STATUS, d);
  apb_write(REG_ERR_STATUS, 32'h3F);
  model.err = 0;
  model.err_maybe = 0;
  need("snoop_response_sent", 20);
  need("enable_write_zero", 3);
  check_idle_registers();
endtask

bit [11:0] reg_list[$] = '{REG_CTRL, REG_STATUS, REG_ERR_STATUS, REG_IRQ_ENABLE, REG_CREDITS, REG_RETRY_WAIT1};
bit [11:0] unmapped_list[$] = '{12'h018, 12'h01C, 12'h0FC, 12'h200, 12'h204, 12'h7FC, 12'hFFC};

// ----------------------------------------------------------------------------
// errors: every error flag and the interrupt
// ----------------------------------------------------------------------------

task automatic inject(cont_t c);
  remote.raw_q.push_back(c);
  wait_cycles(40);
endtask

task automatic expect_flag(int b);
  bit [31:0] d;
  wait_cycles(60);
  apb_read(REG_ERR_STATUS, d);
  if (!d[b])
    model.fail($sformatf("ERR_STATUS bit %0d not set after its event", b));
  wait_cycles(150);
  if (!apb_irq && model.irq_en[b])
    model.fail($sformatf("apb_irq not raised for ERR_STATUS bit %0d", b));
  apb_write(REG_ERR_STATUS, 32'(1) << b);
  wait_cycles(150);
  apb_check(REG_ERR_STATUS);
endtask

task automatic wait_for_compack();
  int n = 0;
  while (!remote.compack_owed() && n < 300) begin
    @(posedge clk_core);
    n++;
  end
endtask

// CompAcks of reads carried beside data flits that the gateway drops. The
// home node waits for each of them, so a lost one stops the drain. The
// CompAck beside a data opcode that is not carried is lost with it, so it
// names a DBID that no home node gave.
task automatic case_compack_beside_dropped_data();
  rtxn_c t;
  rtxn_c w;
  dat_t d;
  rsp_t ack;
  cont_t c;

  // Owed CompAcks stay with the requesters until a case carries them
  remote.ack_delay_min = 5000;
  remote.ack_delay_max = 5000;

  // Write beat for line 60, data at slot 0
  t = remote.issue(OP_READUNIQUE, 7'd2, remote.fresh_addr(), 1);
  wait_for_compack();
  d = t.wd[0];
  d.opcode = DAT_NONCOPYBACKWRDATA;
  d.txnid = 12'd60;
  remote.carry_compack_beside(d, 0);
  wait_cycles(40);
  expect_flag(ERR_WDATA_LINE);

  // Beat that its line already holds, data at slot 1
  t = remote.issue(OP_READSHARED, 7'd4, remote.fresh_addr(), 1);
  wait_for_compack();
  home.hold_new = 1;
  w = remote.issue(OP_WRITEUNIQUEFULL, 7'd5, remote.fresh_addr());
  wait_cycles(60);
  if (!w.got_dbid || w.sent_beats != 2)
    model.fail("write for the duplicate beat beside a CompAck did not get its data out");
  d = w.wd[1];
  d.txnid = w.line;
  d.data = ~d.data;
  remote.carry_compack_beside(d, 1);
  wait_cycles(40);
  expect_flag(ERR_WDATA_LINE);
  home.hold_new = 0;
  home.release_all();

  // Snoop data to a link ID not in the node map, data at slot 1
  t = remote.issue(OP_READCLEAN, 7'd6, remote.fresh_addr(), 1);
  wait_for_compack();
  d = t.wd[0];
  d.opcode = DAT_SNPRESPDATA;
  d.tgtid = 7'h71;
  remote.carry_compack_beside(d, 1);
  wait_cycles(40);
  expect_flag(ERR_MAP_MISS);

  // Data opcode that is not carried
  ack = '{qos: 4'd3, tgtid: 7'd3, srcid: 7'h50, txnid: 12'hFFF, opcode: RSP_COMPACK, resperr: 0,
          resp: 0, fwdstate: 0, dbid: 0, pcrdtype: 0};
  while (home.by_dbid.exists(int'(ack.txnid)))
    ack.txnid--;
  d.opcode = DAT_COMPDATA;
  c = '0;
  put_dat(c, 0, d);
  put_dat_ack(c, 0, ack);
  inject(c);
  expect_flag(ERR_LINK_OP);

  remote.ack_delay_min = 1;
  remote.ack_delay_max = 6;
  wait_for_remote(300);
endtask

task automatic test_errors();
  cont_t c;
  req_t r;
  rsp_t s;
  dat_t d;
  rtxn_c t;
  max_cycles = 30000;
  reset_all();
  traffic_default();
  apb_write(REG_IRQ_ENABLE, 32'h0000_003F);

  // LINK_SLOT: illegal type, SNP slot, data in slot 2 and slot 3
  c = '0;
  c[3:0] = 4'd9;
  inject(c);
  expect_flag(ERR_LINK_SLOT);
  c = '0;
  put_snp(c, 1, '{qos: 0, srcid: 1, txnid: 5, fwdnid: 0, fwdtxnid: 0, opcode: 1, addr: 0, ns: 0,
                  donotgotosd: 0, rettosrc: 0});
  inject(c);
  expect_flag(ERR_LINK_SLOT);
  c = '0;
  c[SLOT_W*2 +: 4] = SLOT_DAT;
  inject(c);
  expect_flag(ERR_LINK_SLOT);
  c = '0;
  c[SLOT_W*3 +: 4] = SLOT_DAT;
  t = remote.issue(OP_READONCE, 7'd3, remote.fresh_addr(), 0);
  void'(remote.req_q.pop_back());
  put_req(c, 0, t.r, 0);
  inject(c);
  expect_flag(ERR_LINK_SLOT);
  wait_for_remote(300);

  // LINK_OP: request, response and data opcodes the gateway does not carry
  r = t.r;
  r.opcode = 7'h3F;
  c = '0;
  put_req(c, 2, r, 0);
  inject(c);
  expect_flag(ERR_LINK_OP);
  s = '{qos: 0, tgtid: 7'd1, srcid: 7'h5F, txnid: 12'h10, opcode: RSP_COMP, resperr: 0, resp: 0,
        fwdstate: 0, dbid: 0, pcrdtype: 0};
  c = '0;
  put_rsp(c, 0, s);
  inject(c);
  expect_flag(ERR_LINK_OP);
  d = t.wd[0];
  d.opcode = DAT_COMPDATA;
  c = '0;
  put_dat(c, 1, d);
  inject(c);
  expect_flag(ERR_LINK_OP);

  // MAP_MISS: snoop response, CompAck and snoop data to a link ID not in the map
  s.opcode = RSP_SNPRESP;
  s.tgtid = 7'h70;
  c = '0;
  put_rsp(c, 3, s);
  inject(c);
  expect_flag(ERR_MAP_MISS);
  s.opcode = RSP_COMPACK;
  s.tgtid = 7'h72;
  c = '0;
  put_rsp(c, 1, s);
  inject(c);
  expect_flag(ERR_MAP_MISS);
  d.opcode = DAT_SNPRESPDATA;
  d.tgtid = 7'h71;
  c = '0;
  put_dat(c, 0, d);
  inject(c);
  expect_flag(ERR_MAP_MISS);

  // WDATA_LINE: a line above 55, a free line, and a beat already received
  d.opcode = DAT_NONCOPYBACKWRDATA;
  d.txnid = 12'd60;
  d.dataid = 0;
  c = '0;
  put_dat(c, 0, d);
  inject(c);
  expect_flag(ERR_WDATA_LINE);
  d.txnid = 12'd17;
  c = '0;
  put_dat(c, 1, d);
  inject(c);
  expect_flag(ERR_WDATA_LINE);
  home.hold_new = 1;
  t = remote.issue(OP_WRITEUNIQUEFULL, 7'd2, remote.fresh_addr());
  wait_cycles(60);
  if (!t.got_dbid || t.sent_beats != 2)
    model.fail("write for the duplicate beat case did not get its data out");
  d = t.wd[0];
  d.txnid = t.line;
  d.data = ~d.data;
  c = '0;
  put_dat(c, 0, d);
  inject(c);
  expect_flag(ERR_WDATA_LINE);
  home.release_all();
  wait_for_remote(300);

  // CompAcks beside dropped data
  case_compack_beside_dropped_data();

  // MESH_OP: response or data that does not fit the entry's kind
  home.hold_new = 1;
  t = remote.issue(OP_READSHARED, 7'd1, remote.fresh_addr(), 1);
  void'(remote.issue(OP_WRITENOSNPFULL, 7'd1, remote.fresh_addr()));
  void'(remote.issue(OP_CLEANINVALID, 7'd1, remote.fresh_addr(), 0));
  wait_cycles(40);
  foreach (home.by_dbid[k]) begin
    htxn_c h = home.by_dbid[k];
    rsp_t bad;
    dat_t badd;
    snp_t none;
    bad = '{qos: 0, tgtid: h.q.srcid, srcid: h.home, txnid: 12'(h.entry), opcode: RSP_COMP,
            resperr: 0, resp: 0, fwdstate: 0, dbid: 0, pcrdtype: 0};
    if (h.kind == KIND_R)
      home.add(cycle, CH_RSP, null, bad, badd, none);
    else if (h.kind == KIND_D) begin
      bad.opcode = RSP_DBIDRESP;
      home.add(cycle, CH_RSP, null, bad, badd, none);
      bad.opcode = RSP_SNPRESP;
      home.add(cycle + 1, CH_RSP, null, bad, badd, none);
    end else begin
      bad.opcode = RSP_RESPSEPDATA;
      home.add(cycle, CH_RSP, null, bad, badd, none);
      badd = t.wd[0];
      badd.txnid = 12'(h.entry);
      badd.opcode = DAT_COMPDATA;
      home.add(cycle, CH_DAT, null, bad, badd, none);
      badd.opcode = DAT_COPYBACKWRDATA;
      home.add(cycle + 1, CH_DAT, null, bad, badd, none);
    end
  end
  expect_flag(ERR_MESH_OP);
  home.release_all();
  wait_for_remote(300);

  // Dropped without a flag: unallocated entries and TxnID above 255
  begin
    rsp_t bad;
    dat_t badd;
    snp_t none;
    bit [31:0] v;
    bad = '{qos: 0, tgtid: 7'h40, srcid: 7'd2, txnid: 12'd77, opcode: RSP_COMP, resperr: 0, resp: 0,
            fwdstate: 0, dbid: 0, pcrdtype: 0};
    home.add(cycle, CH_RSP, null, bad, badd, none);
    bad.txnid = 12'h301;
    home.add(cycle + 1, CH_RSP, null, bad, badd, none);
    badd = t.wd[1];
    badd.opcode = DAT_COMPDATA;
    badd.txnid = 12'd91;
    home.add(cycle, CH_DAT, null, bad, badd, none);
    badd.txnid = 12'h405;
    home.add(cycle + 1, CH_DAT, null, bad, badd, none);
    wait_cycles(200);
    apb_read(REG_ERR_STATUS, v);
    apb_check(REG_STATUS, 1);
  end

  // A flag without its enable raises no interrupt
  apb_write(REG_IRQ_ENABLE, 32'h0000_003E);
  c = '0;
  c[SLOT_W +: 4] = 4'd15;
  inject(c);
  wait_cycles(300);
  apb_check(REG_ERR_STATUS);
  if (apb_irq)
    model.fail("apb_irq raised for a flag whose enable is 0");
  apb_write(REG_IRQ_ENABLE, 32'h0000_003F);
  wait_cycles(300);
  if (!apb_irq)
    model.fail("apb_irq not raised when the enable of a set flag is written");
  apb_write(REG_ERR_STATUS, 32'h0000_003F);
  wait_cycles(200);

  // Traffic still flows after the errors
  remote.gen_limit = remote.gen_count + 200;
  run_for(600);
  drain();
  need("irq_seen");
  need("rxrsp_unallocated_dropped", 2);
  need("rxdat_unallocated_dropped", 2);
  need("compack_sent_beside_dropped_write_data", 2);
  need("compack_sent_beside_unmapped_snoop_data");
  need("compack_dropped_with_data_opcode");
  check_idle_registers();
endtask

// ----------------------------------------------------------------------------
// core_reset: rst_core_n alone in mid-traffic
// ----------------------------------------------------------------------------

// An APB access around a core reset. PSLVERR and PRDATA 0 are required from
// three clk_apb cycles after the reset falls until the core leaves reset, a
// normal answer from three clk_apb cycles after that, and either between.
task automatic apb_read_around_reset(input bit [11:0] addr, output bit normal);
  bit [31:0] d;
  bit e;
  realtime start;
  realtime done;
  longint t0 = cycle;
  start = $realtime;
  apb_xfer(0, addr, 0, 0, d, e);
  done = $realtime;
  normal = 0;
  if (core_in_reset && done > core_assert_time + 30.0) begin
    if (!e || d != 0)
      model.fail($sformatf("APB read of %03h during core reset gave PSLVERR %0d PRDATA %08h", addr, e, d));
    else
      model.hit("pslverr_in_core_reset");
  end else if (!core_in_reset && start > core_release_time + 30.0) begin
    model.apb_read_check(addr, d, e, 0, t0, cycle);
    normal = 1;
  end else if (!e)
    model.apb_read_check(addr, d, e, 0, t0, cycle);
endtask

// With grant_to_fall the crosspoint first lets the gateway spend its TX
// credits, then grants on every TX channel in each cycle up to and past the
// fall, and after the reset only one credit per channel. A credit granted
// before the reset and kept through it shows as a flit without a credit.
// old_delay and release_old are passed to enable_gateway.
task automatic core_reset_pulse(real offset, int hold_cycles, bit grant_to_fall = 0, int old_delay = 16,
                                bit release_old = 1);
  bit normal;
  bit [31:0] r;
  bit e;
  if (grant_to_fall) begin
    home.tx_hold = '{1, 1, 1};
    wait_cycles(40);
    home.tx_target = '{15, 15, 15};
    home.tx_hold = '{0, 0, 0};
    wait_cycles(1);
  end
  @(posedge clk_core);
  #(offset) rst_core_n = 0;
  fork
    begin
      wait_cycles(2);
      apb_read_around_reset(REG_CTRL, normal);
      apb_xfer(1, REG_NODE_MAP + 12'h00C, 32'h0000_0055, 4'hF, r, e, 0);
      if (!e && core_in_reset)
        model.fail("APB write during core reset completed without PSLVERR");
    end
    begin
      wait_cycles(4);
      if (grant_to_fall)
        home.tx_target = '{1, 1, 1};
      wait_cycles(hold_cycles - 4);
    end
  join
  @(posedge clk_core);
  #(offset) rst_core_n = 1;
  wait (!core_in_reset);
  apb_read_around_reset(REG_CTRL, normal);
  enable_gateway(old_delay, release_old);
  wait_until_links_up();
  apb_check(REG_NODE_MAP + 12'h00C);
  apb_check(REG_CTRL);
  apb_check(REG_STATUS);
endtask

// Straight after a core reset no resend slot is reserved, so a request on
// the gateway's credit is dropped with LINK_OP. A CompAck owed from before
// the reset is still forwarded to its home node.
task automatic case_after_reset();
  cont_t c;
  req_t r;
  rsp_t s;
  rtxn_c t;
  t = remote.issue(OP_READONCE, 7'd2, remote.fresh_addr(), 0);
  void'(remote.req_q.pop_back());
  remote.outst.delete(remote.key(t.r.srcid, t.r.txnid));
  r = t.r;
  r.allowretry = 0;
  r.pcrdtype = 4'd1;
  c = '0;
  put_req(c, 1, r, 1);
  inject(c);
  expect_flag(ERR_LINK_OP);
  if (model.count("gw_resend_without_slot") == 0)
    model.fail("case not reached: no request on the gateway's credit without a reserved slot");

  s = '{qos: 4'd3, tgtid: model.node_map[6], srcid: 7'h53, txnid: 12'hABC, opcode: RSP_COMPACK, resperr: 0,
        resp: 0, fwdstate: 0, dbid: 0, pcrdtype: 0};
  home.stale_acks[int'(s.txnid)] = 1;
  c = '0;
  put_rsp(c, 2, s);
  inject(c);
  wait_cycles(40);
  need("home_compack_after_reset");
endtask

// Responses and data of every kind held by the home nodes across a core
// reset. New reads wait at the link layer meanwhile. The held flits go once
// a new read has taken the entry of the first old read, or 300 cycles after
// the reset if none can, and are dropped with STALE. Software then sets
// CTRL.ENABLE, and the new read on that entry gets its own line.
task automatic case_late_after_reset();
  string keys[7] = '{"stale_compdata", "stale_datasepresp", "stale_respsepdata", "stale_comp",
                     "stale_dbidresp", "stale_retryack", "stale_pcrdgrant"};
  int least[7] = '{2, 2, 1, 2, 1, 1, 1};
  int start[7];
  int entry;
  int issued;
  rtxn_c old_read;
  bit [51:0] retried;
  txn_c reuse;
  int wrong;
  foreach (keys[i])
    start[i] = model.count(keys[i]);
  traffic_default();
  remote.order_percent = 0;
  home.hold_new = 1;
  home.lat_min = 0;
  home.lat_max = 2;
  home.data_gap_max = 1;

  // One transaction for each late flit, each form fixed before its request
  // reaches the home node
  home.rd_forms = 7'(1 << RF_COMPDATA);
  old_read = remote.issue(OP_READSHARED, 7'd1, remote.fresh_addr(), 1);
  wait_cycles(20);
  home.rd_forms = 7'(1 << RF_RSD_AFTER);
  void'(remote.issue(OP_READONCE, 7'd2, remote.fresh_addr(), 0));
  wait_cycles(20);
  home.wr_forms = 6'(1 << WF_DBID_COMP);
  void'(remote.issue(OP_WRITENOSNPFULL, 7'd3, remote.fresh_addr(), 0));
  void'(remote.issue(OP_CLEANSHARED, 7'd4, remote.fresh_addr(), 0));
  retried = remote.fresh_addr();
  home.retry_addrs.push_back(retried);
  void'(remote.issue(OP_READNOSNP, 7'd5, retried, 0));
  wait_cycles(60);
  entry = model.by_addr.exists(old_read.r.addr) ? model.by_addr[old_read.r.addr].entry : -1;
  if (entry < 0 || home.sched.size() < 10)
    model.fail($sformatf("late responses: old read on entry %0d, %0d flits held", entry, home.sched.size()));

  issued = 0;
  reuse = null;
  wrong = remote.wrong_line;
  fork
    core_reset_pulse(0.41, 7, 0, 0, 0);
    begin
      longint out_at;
      wait (core_in_reset);
      wait (!core_in_reset);
      out_at = cycle;
      while (entry >= 0 && reuse == null && issued < 256) begin
        if (remote.req_q.size() < 8) begin
          void'(remote.issue(OP_READNOSNP, 7'(issued % 8), remote.fresh_addr(), 0));
          issued++;
        end
        if (cycle - out_at == 300)
          home.release_old();
        @(posedge clk_core);
        reuse = model.entry_tab[entry];
      end
      if (cycle - out_at < 300)
        home.release_old();
    end
  join
  if (reuse == null)
    model.fail($sformatf("case not reached: entry %0d of the old read not taken again by %0d new reads", entry, issued));
  home.release_all();
  finish_case("late responses after a core reset", 3000);
  if (reuse != null && reuse.done && reuse.beats_placed == 2 && remote.wrong_line == wrong)
    model.hit("entry_reused_own_line");
  need("entry_reused_own_line");

  // STALE raises apb_irq through its enable, and is cleared by writing 1
  apb_write(REG_IRQ_ENABLE, 32'h0000_0020);
  expect_flag(c2c_tb_pkg::STALE_FLAG);
  foreach (keys[i])
    if (model.count(keys[i]) - start[i] < least[i])
      model.fail($sformatf("case not reached: %s seen %0d times after the core reset, needed %0d", keys[i],
                           model.count(keys[i]) - start[i], least[i]));
endtask

// Stray responses and data stream in on every cycle from before software
// writes CTRL.ENABLE until after the first link_rx credit. Each grant is
// told apart by its SrcID and PCrdType. Those taken before the write are
// dropped with STALE, those after it are handled, and those in between may
// be either.
task automatic case_enable_window();
  int early = model.count("stale_pcrdgrant");
  int passed = model.count("home_grant_passed");
  int either = model.count("stale_either");
  traffic_default();
  fork
    core_reset_pulse(0.57, 9);
    begin
      int k = 0;
      longint credit_at = -1;
      rsp_t r;
      dat_t d;
      snp_t none;
      wait (core_in_reset);
      wait (!core_in_reset);
      while (!home.depth_done)
        @(posedge clk_core);
      r = '{qos: 0, tgtid: 7'h40, srcid: 7'd0, txnid: 12'h3C8, opcode: RSP_COMP, resperr: 0, resp: 0,
            fwdstate: 0, dbid: 0, pcrdtype: 0};
      d = '{qos: 0, tgtid: 7'h40, srcid: 7'd2, txnid: 12'h4D1, homenid: 7'd2, opcode: DAT_COMPDATA, resperr: 0,
            resp: 0, dbid: 0, ccid: 0, dataid: 0, be: '1, data: '0};
      while ((credit_at < 0 || cycle < credit_at + 40) && k < 600) begin
        if (k[0]) begin
          r.opcode = RSP_PCRDGRANT;
          r.txnid = 0;
          r.srcid = 7'((k / 32) % 8);
          r.pcrdtype = 4'(k / 2);
        end else begin
          r.opcode = RSP_COMP;
          r.txnid = 12'h3C8;
        end
        home.add(cycle, CH_RSP, null, r, d, none);
        d.dataid = k[0] ? 2'd2 : 2'd0;
        home.add(cycle, CH_DAT, null, r, d, none);
        if (credit_at < 0 && remote.seen_rx_credit)
          credit_at = cycle;
        k++;
        @(posedge clk_core);
      end
    end
  join
  wait_for_remote(300);
  expect_flag(c2c_tb_pkg::STALE_FLAG);
  if (model.count("stale_pcrdgrant") == early || model.count("home_grant_passed") == passed ||
      model.count("stale_either") == either)
    model.fail($sformatf("case not reached: around the write of CTRL.ENABLE %0d grants dropped, %0d passed on, %0d flits either way",
                         model.count("stale_pcrdgrant") - early, model.count("home_grant_passed") - passed,
                         model.count("stale_either") - either));
endtask

// CTRL.ENABLE can only be set: writes of 0 to it, alone and with the rest of
// CTRL, leave the gateway taking requests
task automatic case_enable_set_only();
  int sent = model.count("txreq");
  traffic_default();
  apb_write(REG_CTRL, 32'h0000_7F40);
  apb_check(REG_CTRL);
  apb_write(REG_CTRL, 32'h0000_0000, 4'b0100);
  apb_check(REG_CTRL);
  remote.gen_limit = remote.gen_count + 40;
  run_for(300);
  remote.gen_on = 0;
  finish_case("writes of 0 to CTRL.ENABLE", 1000);
  if (model.count("txreq") - sent < 40)
    model.fail($sformatf("%0d requests on TXREQ after writes of 0 to CTRL.ENABLE, 40 expected",
                         model.count("txreq") - sent));
endtask

// A clk_apb edge that the next clk_core edge follows by lead, within 0.1 ns
task automatic apb_edge_before_core(real lead);
  realtime core_edge;
  real period;
  real ahead;
  int n = 0;
  period = core_high + core_low;
  @(posedge clk_core);
  core_edge = $realtime;
  do begin
    @(posedge clk_apb);
    ahead = period * ($floor(($realtime - core_edge) / period) + 1.0) - ($realtime - core_edge);
    n++;
  end while ((ahead < lead - 0.1 || ahead > lead + 0.1) && n < 100);
  if (n >= 100)
    model.fail($sformatf("no clk_apb edge found %0.2f ns before a clk_core edge", lead));
endtask

// A write whose setup phase starts at this clk_apb edge, with rst_core_n
// falling 0.3 ns after the fall_edges-th clk_core edge and held for
// hold_cycles. Once the core is out of reset the register must hold the
// written value after a write without PSLVERR, or its reset value. A write
// without PSLVERR may also be cleared, but only by a reset that fell after
// the request could have risen, two clk_apb edges after the setup phase.
task automatic write_across_reset(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                                  input bit [31:0] reset_value, input bit [31:0] written,
                                  input int fall_edges, input int hold_cycles);
  bit [31:0] rdata;
  bit [31:0] value;
  bit        refused;
  bit        error;
  realtime   setup_at;
  realtime   fall_at;
  realtime   done_at;
  longint    t0;
  longint    t1;
  setup_at = $realtime;
  fall_at = 1.0e9;
  t0 = cycle;
  fork
    begin
      apb_xfer(1, addr, data, strb, rdata, refused, 0, 1);
      done_at = $realtime;
      t1 = cycle;
      if (core_in_reset && done_at > fall_at + 30.0 && !refused)
        model.fail($sformatf("APB write to %03h completed without PSLVERR %0.1f ns after rst_core_n fell",
                             addr, done_at - fall_at));
    end
    begin
      repeat (fall_edges) @(posedge clk_core);
      #0.3 rst_core_n = 0;
      fall_at = $realtime;
      repeat (hold_cycles) @(posedge clk_core);
      #0.3 rst_core_n = 1;
    end
  join

  // Read back once the bridge answers normally again
  wait (!core_in_reset);
  while ($realtime < core_release_time + 30.0)
    @(posedge clk_apb);
  apb_xfer(0, addr, 0, 0, value, error, 0);
  if (error) begin
    model.fail($sformatf("APB read of %03h after a core reset completed with PSLVERR", addr));
    return;
  end

  if (value == written && !refused)
    model.hit("write_done_across_core_reset");
  else if (value == reset_value && refused)
    model.hit("write_refused_at_core_reset");
  else if (value == reset_value && fall_at > setup_at + 20.0)
    model.hit("write_cleared_by_core_reset");
  else if (value == written)
    model.fail($sformatf("APB write of %08h to %03h completed with PSLVERR but took effect (reset %0.1f ns after its setup phase, held %0d cycles)",
                         data, addr, fall_at - setup_at, hold_cycles));
  else if (value == reset_value)
    model.fail($sformatf("APB write of %08h to %03h completed without PSLVERR but had no effect (reset %0.1f ns after its setup phase, held %0d cycles)",
                         data, addr, fall_at - setup_at, hold_cycles));
  else
    model.fail($sformatf("APB read of %03h after a write across a core reset returned %08h, expected %08h or %08h",
                         addr, value, written, reset_value));

  // The model restarted at the reset and learns of the write only now
  if (value == written) begin
    model.apb_write_begin(addr, data, strb, t0);
    model.apb_write_end(t1);
  end
endtask

// Writes of CTRL.NODE_ID and of NODE_MAP[14] across short core resets. In
// the first two the core domain leaves reset before the request rises, but
// the bridge's core_ready synchronizer still shows the reset when the
// request rises.
task automatic case_write_across_reset();
  int fall_list[8] = '{1, 3, 5, 7, 10, 13, 20, 30};
  int hold_list[6] = '{4, 6, 8, 11, 16, 30};
  apb_edge_before_core(0.2);
  write_across_reset(REG_CTRL, 32'h0000_0013, 4'b0001, 32'h0000_7F40, 32'h0000_7F13, 1, 7);
  apb_edge_before_core(0.2);
  write_across_reset(REG_NODE_MAP + 12'h038, 32'h0000_002C, 4'hF, 32'h0000_000E, 32'h0000_002C, 1, 7);

  // Sweep of reset offset, hold and phase
  foreach (fall_list[i])
    foreach (hold_list[j]) begin
      bit [6:0] id = 7'(8'h10 + 8'(6 * i + j));
      apb_edge_before_core(0.15 + 0.3 * ((i + j) % 3));
      if ((i + j) % 2 == 0)
        write_across_reset(REG_CTRL, 32'(id), 4'b0001, 32'h0000_7F40, 32'h0000_7F00 | 32'(id),
                           fall_list[i], hold_list[j]);
      else
        write_across_reset(REG_NODE_MAP + 12'h038, 32'(id), 4'hF, 32'h0000_000E, 32'(id),
                           fall_list[i], hold_list[j]);
    end

  enable_gateway(0);
  wait_until_links_up();
  apb_write(REG_CTRL, 32'h0000_7F40, 4'b0001);
  apb_write(REG_NODE_MAP + 12'h038, 32'h0000_000E);
  apb_check(REG_CTRL);
  apb_check(REG_NODE_MAP + 12'h038);
  need("write_done_across_core_reset", 10);
  need("write_refused_at_core_reset", 10);
  need("write_cleared_by_core_reset", 3);
endtask

task automatic test_core_reset();
  max_cycles = 30000;
  reset_all();
  case_late_after_reset();
  traffic_default();
  remote.gen_rate = 90;
  remote.max_out = 120;
  home.snoop_percent = 10;
  home.retry_percent = 5;
  run_for(500);
  apb_write(REG_NODE_MAP + 12'h00C, 32'h0000_0033);
  apb_write(REG_IRQ_ENABLE, 32'h0000_0003);
  core_reset_pulse(0.3, 8);
  if (remote.containers == 0)
    model.fail("no container sent after the core reset");
  case_after_reset();
  home.tx_target = '{1, 2, 1};
  remote.tx_limit = 2;
  run_for(600);
  home.tx_target = '{8, 8, 8};
  remote.tx_limit = 8;
  home.hold_new = 1;
  run_for(200);
  core_reset_pulse(0.61, 30);
  home.tx_target = '{2, 1, 1};
  remote.tx_limit = 1;
  run_for(600);
  home.tx_target = '{8, 8, 8};
  core_reset_pulse(0.45, 5);
  run_for(400);
  remote.tx_limit = 8;
  core_reset_pulse(0.52, 6, 1);
  run_for(300);
  home.tx_target = '{8, 8, 8};
  run_for(200);
  drain();

  // Flits around the write of CTRL.ENABLE, and writes of 0 to it
  case_enable_window();
  case_enable_set_only();
  drain();

  // Writes across short core resets
  case_write_across_reset();
  drain();
  need("pslverr_in_core_reset", 3);
  need("first_credit_in_time", 7);
  need("credit_withheld_until_enable", 6);
  need("rx_depth_learnt", 7);
  need("tx_credit_at_reset_fall", 6);
  need("home_recovered_after_reset", 3);
  need("enable_write_zero", 2);
  check_idle_registers();
endtask

// ----------------------------------------------------------------------------
// apb_reset: rst_apb_n alone in mid-traffic
// ----------------------------------------------------------------------------

// Returns at the clk_apb edge at which the APB domain leaves reset, so an
// access started at once begins in the first cycle after the reset
task automatic apb_reset_pulse(int hold);
  @(posedge clk_apb);
  #1.3 rst_apb_n = 0;
  repeat (hold) @(posedge clk_apb);
  #2.9 rst_apb_n = 1;
  repeat (3) @(posedge clk_apb);
endtask

task automatic test_apb_reset();
  bit [31:0] d;
  bit e;
  int waits;
  max_cycles = 20000;
  reset_all();
  traffic_default();
  remote.gen_rate = 80;
  remote.homes = '{7'd0, 7'd1, 7'd2, 7'd3, 7'd4, 7'd5, 7'd6, 7'd7};
  home.snoop_percent = 10;
  remote.gen_on = 1;
  wait_cycles(300);

  // A write that waits through the reset proceeds when it ends
  @(posedge clk_apb);
  apb_psel <= 1;
  apb_penable <= 0;
  apb_pwrite <= 1;
  apb_paddr <= REG_NODE_MAP + 12'h024;
  apb_pwdata <= 32'h0000_0035;
  apb_pstrb <= 4'hF;
  model.apb_write_begin(REG_NODE_MAP + 12'h024, 32'h0000_0035, 4'hF, cycle);
  @(posedge clk_apb);
  apb_penable <= 1;
  #0.7 rst_apb_n = 0;
  repeat (5) @(posedge clk_apb);
  #2.3 rst_apb_n = 1;
  waits = 0;
  do begin
    @(posedge clk_apb);
    waits++;
  end while (apb_pready !== 1'b1 && waits < 200);
  e = apb_pslverr;
  apb_psel <= 0;
  apb_penable <= 0;
  model.apb_write_end(cycle);
  if (waits >= 200 || e)
    model.fail("APB write waiting through an APB reset did not complete normally");
  apb_check(REG_NODE_MAP + 12'h024);

  // A write abandoned in the reset lands whole or not at all. Snoops from
  // home node 10 may carry either value from the start of the write until
  // it has been read back.
  @(posedge clk_apb);
  apb_psel <= 1;
  apb_penable <= 0;
  apb_pwrite <= 1;
  apb_paddr <= REG_NODE_MAP + 12'h028;
  apb_pwdata <= 32'h0000_0056;
  apb_pstrb <= 4'hF;
  model.apb_write_begin(REG_NODE_MAP + 12'h028, 32'h0000_0056, 4'hF, cycle);
  @(posedge clk_apb);
  apb_penable <= 1;
  @(posedge clk_apb);
  #0.4 rst_apb_n = 0;
  apb_psel <= 0;
  apb_penable <= 0;
  apb_pwdata <= '0;
  repeat (4) @(posedge clk_apb);
  #4.1 rst_apb_n = 1;
  wait (!apb_in_reset);
  apb_xfer(0, REG_NODE_MAP + 12'h028, 0, 0, d, e);
  if (e || !(d inside {32'h0000_000A, 32'h0000_0056}))
    model.fail($sformatf("NODE_MAP[10] reads %08h after a write cut by the APB reset", d));
  if (d != 32'h0000_0056)
    model.apb_write_begin(REG_NODE_MAP + 12'h028, d, 4'hF, cycle);
  model.apb_write_end(cycle);

  // An access in the first cycle after the reset, with no access waiting
  apb_reset_pulse(6);
  apb_check(REG_CTRL, 0, 1);
  apb_check(REG_NODE_MAP + 12'h024);

  // The interrupt is 0 in the reset and returns after it
  apb_write(REG_IRQ_ENABLE, 32'h0000_0002);
  begin
    cont_t c = '0;
    req_t r;
    r = '{qos: 0, tgtid: 1, srcid: 7'h51, txnid: 1, opcode: 7'h3E, size: 6, addr: 0, ns: 0, allowretry: 1,
          order: 0, pcrdtype: 0, memattr: 0, snpattr: 0, expcompack: 0, excl: 0};
    put_req(c, 0, r, 0);
    remote.raw_q.push_back(c);
  end
  wait_cycles(300);
  if (!apb_irq)
    model.fail("apb_irq not raised for LINK_OP");
  apb_reset_pulse(8);
  wait_cycles(300);
  if (!apb_irq)
    model.fail("apb_irq not raised again after the APB reset");
  apb_write(REG_ERR_STATUS, 32'h0000_0002);
  wait_cycles(200);
  if (apb_irq)
    model.fail("apb_irq still raised after the flag was cleared");

  // Resets in a row while the core keeps running
  for (int k = 0; k < 3; k++) begin
    apb_reset_pulse(4 + k);
    apb_check(REG_STATUS, 0, 1);
  end
  drain();
  check_idle_registers();
endtask

// ----------------------------------------------------------------------------
// directed: short cases, one per hazard
// ----------------------------------------------------------------------------

// Each case is a few transactions with the response order fixed
task automatic directed_case(string name, int rd_form, int wr_form, bit [6:0] op, int lat, int gap,
                             bit snoop_after = 0, bit retry = 0);
  traffic_default();
  home.snoop_after_ack_unique = snoop_after;
  home.retry_first = retry;
  home.rd_forms = 7'(1 << rd_form);
  home.wr_forms = 6'(1 << wr_form);
  home.lat_min = lat;
  home.lat_max = lat;
  home.data_gap_max = gap;
  remote.wdata_delay_max = 0;
  for (int k = 0; k < 6; k++)
    void'(remote.issue(op, 7'(k), remote.fresh_addr()));
  finish_case(name, 600);
endtask

task automatic finish_case(string name, int limit);
  wait_for_remote(limit);
  if (!remote.quiet())
    model.fail($sformatf("directed case %s did not finish", name));
  else
    model.hit("directed_case_done");
endtask

// WriteUniqueFull and WriteNoSnpPtl with ExpCompAck 1 keep it on TXREQ, and
// the requester's own CompAck reaches the home node through the gateway
task automatic case_write_compack();
  traffic_default();
  home.alt_target_percent = 0;
  for (int k = 0; k < 4; k++)
    void'(remote.issue(k[0] ? OP_WRITENOSNPPTL : OP_WRITEUNIQUEFULL, 7'(k), remote.fresh_addr(), 1));
  finish_case("write with ExpCompAck", 800);
  wait_cycles(40);
endtask

// CompAcks carried beside write data and beside snoop response data, with a
// snoop response or CompAck in an RSP slot of the same container. The
// gateway must send the slot's response on TXRSP first.
task automatic case_carried_compack();
  int w = model.count("compack_beside_write_data_behind_rsp");
  int n = 0;
  traffic_default();
  remote.mix_r = 50;
  remote.mix_d = 10;
  remote.mix_w = 40;
  remote.gen_rate = 80;
  remote.ack_delay_min = 0;
  remote.ack_delay_max = 2;
  remote.snp_data_percent = 50;
  remote.snp_delay_min = 0;
  remote.snp_delay_max = 2;
  home.snoop_homes = '{7'd0, 7'd1, 7'd2, 7'd3};
  home.snoop_percent = 60;
  remote.gen_on = 1;
  while ((model.count("compack_beside_write_data_behind_rsp") == w ||
          model.count("compack_beside_snoop_data_behind_rsp") == 0) && n < 3000) begin
    @(posedge clk_core);
    n++;
  end
  remote.gen_on = 0;
  home.snoop_percent = 0;
  finish_case("CompAck beside data behind an RSP slot", 2000);
endtask

// RespSepData held behind other restored responses while the read's beats
// leave. The entry may only be freed, and CompAck sent, once the
// RespSepData is on the link, so the home node's snoop follows it.
task automatic case_rsd_before_snoop();
  traffic_default();
  home.snoop_after_ack_unique = 1;
  home.rd_forms = 7'(1 << RF_RSD_BEFORE) | 7'(1 << RF_RSD_WITH_1ST);
  home.lat_min = 0;
  home.lat_max = 1;
  remote.tx_hold = 1;
  for (int k = 0; k < 24; k++)
    void'(remote.issue(OP_CLEANSHARED, 7'(k % 8), remote.fresh_addr(), 0));
  for (int k = 0; k < 4; k++)
    void'(remote.issue(OP_READUNIQUE, 7'(k), remote.fresh_addr(), 1));
  wait_cycles(100);
  remote.tx_hold = 0;
  finish_case("RespSepData before the snoop", 800);
endtask

// A home node's RetryAck to a write-back while every other write line
// belongs to a write-back held behind a snoop, with its PCrdGrant late.
// R rises when the RetryAck is restored, so the write-backs that follow are
// retried instead of taking the line, and the resend finds it.
task automatic case_grant_above_lines();
  bit [51:0] a;
  traffic_default();
  home.wb_snoop_first = 1;
  home.lat_min = 0;
  home.lat_max = 2;
  home.grant_gap = 12;
  remote.snp_data_percent = 0;
  remote.snp_delay_min = 300;
  remote.snp_delay_max = 320;
  remote.wdata_delay_max = 0;
  for (int k = 0; k < 55; k++)
    void'(remote.issue(OP_WRITEBACKFULL, 7'(k % 8), remote.fresh_addr()));
  wait_cycles(80);
  a = remote.fresh_addr();
  home.retry_addrs.push_back(a);
  void'(remote.issue(OP_WRITEBACKFULL, 7'd1, a));
  for (int k = 0; k < 16; k++) begin
    wait_cycles(2);
    void'(remote.issue(OP_WRITEBACKFULL, 7'(k % 8), remote.fresh_addr()));
  end
  finish_case("home PCrdGrant with the write lines full", 3000);
endtask

// A home node retries a write at once while its data is still owed. The
// resend waits at the remote side until that data has gone.
task automatic case_data_before_resend();
  traffic_default();
  home.retry_first = 1;
  home.lat_min = 0;
  home.lat_max = 0;
  home.grant_gap = 1;
  remote.wdata_delay_max = 40;
  for (int k = 0; k < 8; k++)
    void'(remote.issue(k[0] ? OP_WRITEBACKFULL : OP_WRITEUNIQUEPTL, 7'(k), remote.fresh_addr()));
  finish_case("resend behind owed write data", 800);
endtask

// A home node's RetryAck to a non-copy-back write, answered at once,
// reaches the link only after the gateway's DBIDResp for that write
task automatic case_dbid_before_retry();
  traffic_default();
  home.retry_first = 1;
  home.lat_min = 0;
  home.lat_max = 0;
  remote.tx_limit = 8;
  for (int k = 0; k < 12; k++)
    void'(remote.issue(k[0] ? OP_WRITEUNIQUEFULL : OP_WRITENOSNPFULL, 7'(k % 8), remote.fresh_addr()));
  finish_case("DBIDResp before a home RetryAck", 800);
endtask

// Snoop response data arrives while the write lines are full and the last
// line waits for the data of a write-back behind it
task automatic case_snoop_data_lines_full();
  traffic_default();
  home.hold_new = 1;
  for (int k = 0; k < 55; k++)
    void'(remote.issue(OP_WRITEUNIQUEFULL, 7'(k % 8), remote.fresh_addr()));
  wait_cycles(150);
  home.hold_new = 0;
  home.wb_snoop_first = 1;
  remote.snp_data_percent = 100;
  remote.snp_delay_min = 1;
  remote.snp_delay_max = 2;
  for (int k = 0; k < 4; k++)
    void'(remote.issue(OP_WRITEBACKFULL, 7'(k), remote.fresh_addr()));
  wait_cycles(300);
  home.release_all();
  finish_case("snoop data with the write lines full", 1000);
endtask

// Free entries spread one per group of the free vector; while at least
// four are free, allocation keeps one request per cycle
task automatic case_spread_free_entries();
  longint first;
  longint last;
  int n;
  traffic_default();
  remote.policy = 2;
  remote.mix_r = 100;
  remote.mix_d = 0;
  remote.mix_w = 0;
  remote.opcodes_r = '{OP_READONCE, OP_READNOSNP};
  remote.eca_percent = 0;
  remote.gen_rate = 100;
  remote.max_out = 400;
  remote.req_q_max = 8;
  remote.gen_limit = 240;
  home.hold_new = 1;
  run_for(300);
  for (int g = 0; g < 15; g++)
    home.release_entries(16 * g, 16 * g);
  home.hold_new = 1;
  remote.gen_on = 0;
  wait_cycles(60);
  remote.issued.delete();
  probe_on = 1;
  remote.gen_limit = remote.gen_count + 24;
  remote.gen_on = 1;
  wait_cycles(80);
  probe_on = 0;
  first = -1;
  last = -1;
  n = 0;
  foreach (remote.issued[k])
    if (txreq_at.exists(remote.issued[k])) begin
      longint at = txreq_at[remote.issued[k]];
      if (first < 0 || at < first) first = at;
      if (at > last) last = at;
      n++;
    end
  if (n != 24 || last - first + 1 > 25)
    model.fail($sformatf("with free entries one per group, %0d requests took %0d cycles on TXREQ", n, last - first + 1));
  home.release_all();
  finish_case("free entries one per group", 1500);
endtask

// Held reads fill entries 0 to 239, group 0 completes, and 16 writes then
// take entries 240 to 255. Each write is allocated while the read on the
// entry of group 14 with the same low index bits is still live. The reads
// are unordered and complete with CompData, so a read entry that an
// allocation decode error turns into a write waits for write data and is
// never freed.
task automatic case_alloc_beside_row14();
  traffic_default();
  remote.policy = 2;
  remote.mix_r = 100;
  remote.mix_d = 0;
  remote.mix_w = 0;
  remote.opcodes_r = '{OP_READONCE, OP_READNOSNP};
  remote.eca_percent = 0;
  remote.order_percent = 0;
  home.rd_forms = 7'(1 << RF_COMPDATA);
  remote.gen_rate = 100;
  remote.max_out = 400;
  remote.req_q_max = 8;
  remote.gen_limit = 240;
  home.hold_new = 1;
  run_for(300);
  remote.gen_on = 0;
  home.release_entries(0, 15);
  wait_cycles(100);

  for (int k = 0; k < 16; k++)
    void'(remote.issue(k[0] ? OP_WRITENOSNPPTL : OP_WRITEUNIQUEFULL, 7'(k % 3), remote.fresh_addr(), 0));
  wait_cycles(60);
  home.release_all();
  finish_case("allocation beside live entries 224 to 239", 1500);
endtask

// ReadReceipts after the read's data, under link back-pressure; a receipt
// is a part of its entry, so it always reaches its own requester
task automatic case_receipt_late();
  traffic_default();
  remote.mix_r = 100;
  remote.mix_d = 0;
  remote.mix_w = 0;
  remote.opcodes_r = '{OP_READNOSNP, OP_READONCE};
  remote.order_percent = 100;
  remote.gen_rate = 100;
  remote.max_out = 200;
  home.receipt_late_percent = 100;
  home.snoop_percent = 20;
  for (int k = 0; k < 3; k++) begin
    remote.tx_hold = 1;
    run_for(150);
    remote.tx_hold = 0;
    run_for(150);
  end
  remote.gen_on = 0;
  finish_case("late ReadReceipts", 1500);
endtask

// Ordered reads with ExpCompAck 1 whose ReadReceipt comes 8 cycles after
// the RespSepData and both DataSepResp beats. The RespSepData reaches the
// link while the beats wait in ob for the receipt.
task automatic case_receipt_after_rsd();
  int waited = model.count("read_data_waited_after_rsd_placed");
  traffic_default();
  remote.order_percent = 100;
  home.rd_forms = 7'(1 << RF_RSD_AFTER) | 7'(1 << RF_RSD_BEFORE) | 7'(1 << RF_RSD_BETWEEN);
  home.receipt_gap = 8;
  for (int k = 0; k < 6; k++)
    void'(remote.issue(k[0] ? OP_READONCE : OP_READNOSNP, 7'(k), remote.fresh_addr(), 1));
  finish_case("ReadReceipt after RespSepData", 600);
  home.receipt_gap = -1;
  waited = model.count("read_data_waited_after_rsd_placed") - waited;
  if (waited != 12)
    model.fail($sformatf("case not reached: %0d of 12 beats waited for a ReadReceipt after their RespSepData", waited));
endtask

// CompAcks and snoop responses from the link wait for TXRSP from the first
// cycle after reset. Credits then come one at a time, and the model checks
// that both kinds leave in the order in which they arrived on the link.
task automatic case_txrsp_link_order();
  int acks;
  int changes;
  traffic_default();
  home.tx_hold[1] = 1;
  home.rd_forms = 7'(1 << RF_COMPDATA);
  home.rettosrc_percent = 0;
  remote.snp_data_percent = 0;
  for (int k = 0; k < 6; k++) begin
    void'(remote.issue(OP_READSHARED, 7'(k), remote.fresh_addr(), 1));
    void'(home.send_snoop(7'(k), remote.fresh_addr(), 5'h01, cycle + 8 + 3 * k));
  end
  wait_cycles(200);
  acks = 0;
  foreach (model.snprsp_q[i])
    if (model.snprsp_q[i].rsp.opcode == RSP_COMPACK)
      acks++;
  if (acks < 3 || model.snprsp_q.size() - acks < 3 || model.snprsp_q.size() < 8)
    model.fail($sformatf("TXRSP order: %0d CompAcks and %0d snoop responses waiting, 8 with 3 of each needed",
                         acks, model.snprsp_q.size() - acks));
  model.txrsp_log.delete();
  model.log_turns = 1;
  home.tx_gap = 6;
  home.tx_hold[1] = 0;
  wait_cycles(100);
  model.log_turns = 0;
  changes = 0;
  for (int k = 1; k < model.txrsp_log.size(); k++)
    if (model.txrsp_log[k] != model.txrsp_log[k - 1])
      changes++;
  if (model.txrsp_log.size() < 12 || changes < 2)
    model.fail($sformatf("TXRSP order: %0d flits sent with %0d changes of kind, 12 and 2 expected",
                         model.txrsp_log.size(), changes));
  model.hit("txrsp_order_checked");
  home.tx_gap = 0;
  finish_case("TXRSP in link order after reset", 600);
endtask

// Read data with all three single-slot sources waiting behind a link with
// no credit. Released one container at a time, slot 3 goes to each source
// in turn.
task automatic case_slot3_turns();
  string source[4] = '{"none", "restored", "own", "snoop"};
  int own_waiting;
  traffic_default();
  home.rd_forms = 7'(1 << RF_COMPDATA);
  home.wr_forms = 6'(1 << WF_COMPDBID);
  home.lat_min = 0;
  home.lat_max = 2;
  home.rettosrc_percent = 0;
  remote.snp_data_percent = 0;
  remote.eca_percent = 0;
  remote.tx_hold = 1;

  // One snoop per link credit that the gateway holds
  for (int k = 0; k < remote.tx_limit; k++)
    void'(home.send_snoop(7'd3, remote.fresh_addr(), 5'h01, cycle + k));
  wait_cycles(60);

  for (int k = 0; k < 8; k++)
    void'(remote.issue(OP_READNOSNP, 7'(k), remote.fresh_addr(), 0));
  for (int k = 0; k < 8; k++)
    void'(remote.issue(OP_CLEANSHARED, 7'(k), remote.fresh_addr(), 0));
  for (int k = 0; k < 8; k++)
    void'(home.send_snoop(7'(k), remote.fresh_addr(), 5'h01, cycle + k));
  for (int k = 0; k < 8; k++)
    void'(remote.issue(OP_WRITENOSNPFULL, 7'(k), remote.fresh_addr(), 0));
  wait_cycles(200);
  own_waiting = 0;
  foreach (model.pend[i])
    if (model.pend[i].kind == KIND_W && !model.pend[i].own_seen)
      own_waiting++;
  if (model.rd_q.size() < 8 || model.rsp_q.size() < 6 || own_waiting < 4 || model.snp_q.size() < 6)
    model.fail($sformatf("slot 3 turns: %0d beats, %0d restored, %0d own and %0d snoops waiting",
                         model.rd_q.size(), model.rsp_q.size(), own_waiting, model.snp_q.size()));
  model.slot3_log.delete();
  model.log_turns = 1;
  remote.tx_gap = 6;
  remote.tx_hold = 0;
  wait_cycles(60);
  model.log_turns = 0;
  if (model.slot3_log.size() < 6)
    model.fail($sformatf("slot 3 turns: %0d containers with read data, 6 expected", model.slot3_log.size()));
  else
    for (int k = 0; k + 2 < 6; k++) begin
      int a = model.slot3_log[k];
      int b = model.slot3_log[k + 1];
      int c = model.slot3_log[k + 2];
      if (a < 0 || b < 0 || c < 0 || a == b || b == c || a == c) begin
        model.fail($sformatf("slot 3 of read data containers %0d to %0d holds %s, %s and %s, expected three different sources",
                             k, k + 2, source[a + 1], source[b + 1], source[c + 1]));
        break;
      end
    end
  model.hit("slot3_turns_checked");
  remote.tx_gap = 0;
  finish_case("slot 3 turns", 1000);
endtask

task automatic test_directed();
  max_cycles = 20000;
  // No TXRSP credit until the first case releases them
  home.tx_hold[1] = 1;
  reset_all();
  case_txrsp_link_order();
  case_slot3_turns();

  // Review findings
  directed_case("DR-01 beats then RespSepData", RF_RSD_AFTER, 0, OP_READSHARED, 0, 0);
  directed_case("DR-01 RespSepData with the last beat", RF_RSD_WITH_2ND, 0, OP_READUNIQUE, 0, 0);
  directed_case("DR-01 RespSepData with the first beat", RF_RSD_WITH_1ST, 0, OP_READCLEAN, 1, 1);
  directed_case("DR-01 RespSepData first", RF_RSD_BEFORE, 0, OP_READNOTSHAREDDIRTY, 0, 0);
  directed_case("DR-02 DBIDResp before data", 0, WF_DBID_COMP, OP_WRITEUNIQUEFULL, 0, 0);
  directed_case("DR-02 CompDBIDResp before data", 0, WF_COMPDBID, OP_WRITENOSNPPTL, 0, 0);
  directed_case("DR-02 DBIDResp after data", 0, WF_LATE_DBID, OP_WRITEUNIQUEFULL, 0, 0);
  directed_case("DR-02 copy-back DBIDResp late", 0, WF_LATE_DBID, OP_WRITEBACKFULL, 0, 0);
  directed_case("DR-02 copy-back CompDBIDResp", 0, WF_COMPDBID, OP_WRITEEVICTFULL, 0, 0);
  directed_case("DR-02 Comp before DBIDResp", 0, WF_COMP_DBID, OP_WRITEUNIQUEPTL, 0, 0);
  directed_case("DR-02 Comp after data", 0, WF_COMP_AFTER, OP_WRITECLEANFULL, 0, 0);
  case_write_compack();
  case_carried_compack();
  directed_case("DR-03 CleanUnique Comp", 0, 0, OP_CLEANUNIQUE, 0, 0);
  directed_case("DR-03 snoop after CompAck", 0, 0, OP_CLEANUNIQUE, 0, 0, 1);
  directed_case("DR-03 read then snoop", 0, 0, OP_READUNIQUE, 0, 0, 1);
  directed_case("DR-06 home retry", 0, 0, OP_READONCE, 0, 0, 0, 1);
  directed_case("DR-06 home retry of a write", 0, 0, OP_WRITEBACKFULL, 2, 0, 0, 1);

  // Protocol model counterexamples
  case_rsd_before_snoop();
  case_grant_above_lines();
  case_data_before_resend();
  case_dbid_before_retry();
  case_snoop_data_lines_full();
  case_spread_free_entries();
  case_receipt_late();
  case_receipt_after_rsd();
  case_alloc_beside_row14();

  drain();
  need("directed_case_done", 25);
  need("txrsp_order_checked");
  need("slot3_turns_checked");
  need("read_data_waited_for_receipt", 5);
  need("snoop_after_completion", 6);
  need("home_retry_restored", 10);
  need("readreceipt_after_data", 5);
  need("home_compack_write", 4);
  need("compack_beside_write_data_behind_rsp");
  need("compack_beside_snoop_data_behind_rsp");
  for (int entry = 224; entry < 240; entry++)
    need($sformatf("alloc_beside_live_entry_%0d", entry));
  check_idle_registers();
endtask

// ----------------------------------------------------------------------------
// random: every setting drawn at random
// ----------------------------------------------------------------------------

task automatic test_random();
  max_cycles = 24000;
  reset_all();
  for (int phase = 0; phase < 8; phase++) begin
    traffic_default();
    remote.policy = pick(0, 2);
    remote.gen_rate = pick(30, 100);
    remote.mix_r = pick(0, 60);
    remote.mix_d = pick(0, 30);
    remote.mix_w = pick(10, 60);
    remote.max_out = pick(8, 300);
    remote.wdata_delay_max = pick(0, 20);
    remote.snp_data_percent = pick(0, 100);
    home.lat_min = pick(0, 4);
    home.lat_max = home.lat_min + pick(0, 40);
    home.data_gap_max = pick(0, 4);
    home.retry_percent = pick(0, 1) * pick(0, 30);
    home.snoop_percent = pick(0, 20);
    for (int ch = 0; ch < 3; ch++)
      home.tx_target[ch] = pick(1, 15);
    home.hold_new = chance(20);
    remote.tx_hold = chance(20);
    run_for(pick(300, 900));
    home.release_all();
    remote.tx_hold = 0;
    run_for(pick(50, 200));
  end
  drain(10000);
  check_idle_registers();
endtask

// ----------------------------------------------------------------------------
// Dispatch
// ----------------------------------------------------------------------------

// +case=NAME runs one case alone after reset, to look at it in isolation
task automatic run_case();
  max_cycles = 20000;
  model.print_limit = 60;
  reset_all();
  case (case_name)
    "alloc_beside_row14":  case_alloc_beside_row14();
    "compack_after_line":  case_compack_after_line();
    "copyback_snooped":    case_copyback_snooped();
    "resend_store":        case_resend_store();
    "grant_race":          case_grant_race();
    "txrsp_link_order":    case_txrsp_link_order();
    "receipt_after_rsd":   case_receipt_after_rsd();
    "grant_above_lines":   case_grant_above_lines();
    "data_before_resend":  case_data_before_resend();
    "dbid_before_retry":   case_dbid_before_retry();
    default:               model.fail($sformatf("no case named %s", case_name));
  endcase
  drain();
  check_idle_registers();
endtask

task automatic run_test();
  if (case_name != "") begin
    run_case();
    return;
  end
  case (test_name)
    "workload":   test_workload();
    "forms":      test_forms();
    "retry":      test_retry();
    "snoop":      test_snoop();
    "starve":     test_starve();
    "regs":       test_regs();
    "errors":     test_errors();
    "core_reset": test_core_reset();
    "apb_reset":  test_apb_reset();
    "directed":   test_directed();
    "random":     test_random();
    default:      model.fail($sformatf("no run named %s", test_name));
  endcase
endtask
