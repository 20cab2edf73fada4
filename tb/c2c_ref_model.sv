// ============================================================================
// c2c_ref_model.sv  Transaction-level reference model and scoreboard
// ============================================================================

`timescale 1ns/1ps

package c2c_ref_model_pkg;

  import c2c_tb_pkg::*;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Cycles from the credit that shows a write line complete to its turn
  localparam int LINE_SLACK = 6;

  // --------------------------------------------------------------------------
  // One request from the link, from arrival to the freeing of its entry
  // --------------------------------------------------------------------------

  localparam int UNDECIDED = 0;
  localparam int ACCEPTED  = 1;
  localparam int RETRIED   = 2;

  class txn_c;
    int       id;
    req_t     lreq;
    bit       gwcredit;
    int       kind;
    int       cls;
    longint   link_cycle;

    // Decision, as seen at the outputs
    int       decision;
    bit       stalled;
    bit       must_accept;
    bit       txreq_seen;
    bit       own_seen;
    bit       could_retry;
    bit       could_accept;
    longint   txreq_cycle;
    int       entry = -1;
    int       line = -1;

    // Read parts
    int       beats_in;
    int       beats_placed;
    bit       dsr;
    bit       rsd_in;
    bit       rsd_placed;
    longint   rsd_placed_cycle;
    bit       rr_in;
    longint   rr_cycle;
    longint   rsd_cycle;
    longint   last_beat_cycle;
    bit [6:0] last_homenid;
    bit [11:0] last_dbid;
    bit [6:0] rsd_srcid;
    bit [11:0] rsd_dbid;

    // Dataless parts
    bit       comp_placed;
    bit [6:0] comp_srcid;
    bit [11:0] comp_dbid;

    // Write parts
    bit       comp_in;
    bit       dbid_in;
    longint   dbid_cycle;
    bit [6:0] wtgt;
    bit [11:0] wdbid;
    dat_t     wbeat[2];
    bit       wbeat_in[2];
    longint   wbeat_cycle[2];
    bit       wsent[2];
    longint   wsent_cycle[2];
    bit       line_done;

    // Turns of complete write lines on TXDAT
    int       wbeat_container[2];
    int       dbid_flit;
    longint   line_sure = -1;
    int       chosen_before;
    bit       served[int];

    // Home retry
    bit       home_retry;
    bit       retry_placed;

    // Resend store
    bit       slot;
    bit       slot_wait;
    longint   slot_retry_cycle;
    bit       slot_resent;
    bit [6:0] slot_src;
    bit [3:0] slot_type;
    req_t     first_txreq;

    // Write line, taken on acceptance
    bit       line_held;

    // Completion
    bit       done;
    bit       early_freed;
    longint   done_cycle;
    longint   complete_cycle;
  endclass

  // --------------------------------------------------------------------------
  // One flit that the gateway must produce, in the order of its source
  // --------------------------------------------------------------------------

  class exp_c;
    rsp_t     rsp;
    dat_t     dat;
    snp_t     snp;
    int       map_src = -1;
    int       map_home = -1;
    bit [6:0] rev_link;
    longint   t_in;
    txn_c     t;
    bit       to_line;
    string    sent_case;
    bit       optional;
  endclass

  // Why a data flit from the link was dropped
  localparam int DROP_NONE       = 0;
  localparam int DROP_LINK_OP    = 1;
  localparam int DROP_MAP_MISS   = 2;
  localparam int DROP_WDATA_LINE = 3;

  typedef struct {
    bit [6:0] value;
    longint   from;
    longint   upto;
  } hist_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class c2c_ref_model;

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int       errors;
    int       cov[string];
    longint   now;

    int       print_limit = 25;

    function void fail(string msg);
      errors++;
      if (errors <= print_limit)
        $display("CHECK FAIL cycle %0d: %s", now, msg);
    endfunction

    longint   trace_from = -1;

    function void trace(string msg);
      if (trace_from >= 0 && now >= trace_from)
        $display("  [%0d] %s", now, msg);
    endfunction

    function void hit(string key);
      if (cov.exists(key))
        cov[key]++;
      else
        cov[key] = 1;
    endfunction

    function int count(string key);
      return cov.exists(key) ? cov[key] : 0;
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    int       next_id;
    txn_c     pend[$];
    txn_c     entry_tab[256];
    txn_c     last_of_entry[256];
    txn_c     line_tab[64];
    int       n_entries;
    int       n_lines;
    int       n_early;
    longint   entry_frees[$];
    longint   line_frees[$];
    longint   fmax_hist[$];
    longint   lfmax_hist[$];

    exp_c     rd_q[$];
    exp_c     rsp_q[$];
    exp_c     snp_q[$];
    exp_c     snpdat_q[$];
    exp_c     snprsp_q[$];
    txn_c     by_addr[bit [51:0]];

    // P-credits as seen from outside
    int       own_retry[2];
    int       own_grant[2];
    int       own_seq;
    int       class0_retry_seq[$];
    int       hretry_in;
    int       hretry_out;
    longint   last_hretry_in;
    int       ar0_taken;

    // Resend store as seen from outside: every own grant reserves a slot,
    // which stays busy until the entry of its request is freed
    int       slot_grants;
    int       slot_frees;
    int       gw_resends_in;
    int       slot_credit[int];

    // Credits
    int       ltx_avail;
    int       ltx_pend;
    int       txch_avail[3];
    int       txch_pend[3];
    int       lrx_held;
    int       lrx_granted;
    int       lrx_sent;
    longint   first_lrx_credit;
    int       rx_out[3];
    int       rx_granted[3];
    int       rx_flits[3];
    int       rx_depth;
    bit       rx_depth_known;
    int       rx_depth_first;

    // Last cycle in which some output had no credit, and home-retried
    // non-copy-back writes whose data is still owed
    longint   last_starved;
    int       hretry_owed;
    longint   last_owed;
    txn_c     head_txn;
    longint   head_since;

    // Link activation as seen at the ports
    longint   release_cycle;
    bit       in_reset;
    bit       rxreq_now;
    bit       rxreq_prev;

    bit       tx_run_seen;
    longint   tx_run_cycle;
    bit       rx_ack_seen;

    // Turns seen at the outputs
    txn_c     write_open;
    bit       log_turns;
    int       txrsp_log[$];
    int       slot3_log[$];

    // Registers
    hist_t    map_hist[64][$];
    hist_t    node_hist[$];
    hist_t    link_hist[$];
    bit [6:0] node_map[64];
    bit [31:0] ctrl;
    bit [5:0] irq_en;
    bit [5:0] err;
    bit [5:0] err_maybe;
    longint   err_event[6];
    longint   err_clear;
    longint   irq_change;
    bit       map_busy;
    int       generation;

    // CTRL.ENABLE: clear, written but not yet known to be set, set
    int       enable_state;
    longint   enable_from;
    longint   enable_upto;
    bit       credit_missed;
    bit       credit_early;
    bit       snp_after[int];
    longint   snp_after_cycle[int];

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function new();
      errors = 0;
      rx_depth_first = 0;
      reset_state(0);
    endfunction

    function void reset_state(longint when);
      hist_t h;
      pend.delete();
      for (int i = 0; i < 256; i++) begin
        entry_tab[i] = null;
        last_of_entry[i] = null;
      end
      for (int i = 0; i < 64; i++)
        line_tab[i] = null;
      n_entries = 0;
      n_lines = 0;
      n_early = 0;
      entry_frees.delete();
      line_frees.delete();
      fmax_hist.delete();
      lfmax_hist.delete();
      rd_q.delete();
      rsp_q.delete();
      snp_q.delete();
      snpdat_q.delete();
      snprsp_q.delete();
      by_addr.delete();
      own_retry = '{0, 0};
      own_grant = '{0, 0};
      own_seq = 0;
      class0_retry_seq.delete();
      hretry_in = 0;
      hretry_out = 0;
      last_hretry_in = -1000;
      ar0_taken = 0;
      slot_grants = 0;
      slot_frees = 0;
      gw_resends_in = 0;
      slot_credit.delete();
      ltx_avail = 0;
      ltx_pend = 0;
      txch_avail = '{0, 0, 0};
      txch_pend = '{0, 0, 0};
      lrx_held = 0;
      lrx_granted = 0;
      lrx_sent = 0;
      first_lrx_credit = -1;
      last_starved = when;
      hretry_owed = 0;
      last_owed = when;
      head_txn = null;
      rx_out = '{0, 0, 0};
      rx_granted = '{0, 0, 0};
      rx_flits = '{0, 0, 0};
      write_open = null;
      txrsp_log.delete();
      slot3_log.delete();
      rx_depth_known = 0;
      rx_depth = 0;
      rxreq_now = 0;
      rxreq_prev = 0;

      tx_run_seen = 0;
      rx_ack_seen = 0;
      ctrl = 32'h0000_7F40;
      enable_state = 0;
      enable_from = -1;
      enable_upto = -1;
      credit_missed = 0;
      credit_early = 0;
      irq_en = 0;
      err = 0;
      err_maybe = 0;
      for (int b = 0; b < 6; b++)
        err_event[b] = -1000;
      err_clear = -1000;
      irq_change = when;
      for (int i = 0; i < 64; i++) begin
        map_hist[i].delete();
        h.value = 7'(i);
        h.from = when;
        h.upto = NEVER;
        map_hist[i].push_back(h);
        node_map[i] = 7'(i);
      end
      node_hist.delete();
      link_hist.delete();
      h.value = 7'h40;
      h.from = when;
      h.upto = NEVER;
      node_hist.push_back(h);
      h.value = 7'h7F;
      link_hist.push_back(h);
      snp_after.delete();
      snp_after_cycle.delete();
      map_busy = 0;
      generation++;
    endfunction

    // rst_core_n fell: the gateway, the link layer and the crosspoint restart
    function void core_reset(longint when);
      in_reset = 1;
      reset_state(when);
    endfunction

    function void core_release(longint cycle);
      in_reset = 0;
      release_cycle = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Identifier histories
    // ------------------------------------------------------------------------

    function bit hist_ok(ref hist_t q[$], input bit [6:0] v, input longint t0, input longint t1);
      foreach (q[i])
        if (q[i].value == v && q[i].from <= t1 && q[i].upto >= t0)
          return 1;
      return 0;
    endfunction

    function bit map_ok(int idx, bit [6:0] v, longint t0, longint t1);
      return hist_ok(map_hist[idx], v, t0, t1);
    endfunction

    function bit node_ok(bit [6:0] v, longint t0, longint t1);
      return hist_ok(node_hist, v, t0, t1);
    endfunction

    function bit link_ok(bit [6:0] v, longint t0, longint t1);
      return hist_ok(link_hist, v, t0, t1);
    endfunction

    // Home node IDs on the link are kept apart from every LINK_ID used
    function bit link_ever(bit [6:0] v);
      foreach (link_hist[i])
        if (link_hist[i].value == v)
          return 1;
      return 0;
    endfunction

    // Mesh node IDs that a link-side ID may turn back into, and whether a miss
    // is allowed. Only values current at some time of the window count.
    function void rev_map(bit [6:0] link_id, longint t0, longint t1,
                          output bit [63:0] ok_mask, output bit miss_ok);
      bit any_sure;
      ok_mask = '0;
      any_sure = 0;
      for (int j = 0; j < 64; j++) begin
        bit possible;
        bit sure;
        int seen;
        possible = 0;
        sure = 1;
        seen = 0;
        foreach (map_hist[j][k])
          if (map_hist[j][k].from <= t1 && map_hist[j][k].upto >= t0) begin
            seen++;
            if (map_hist[j][k].value == link_id)
              possible = 1;
            else
              sure = 0;
          end
        if (seen == 0)
          sure = 0;
        if (possible && !any_sure)
          ok_mask[j] = 1;
        if (sure)
          any_sure = 1;
      end
      miss_ok = !any_sure;
    endfunction

    // ------------------------------------------------------------------------
    // Printing
    // ------------------------------------------------------------------------

    function string rsp_str(rsp_t r);
      return $sformatf("RSP op%02h tgt%02h src%02h txn%03h dbid%03h resp%0d err%0d fwd%0d pcrd%0d qos%0d",
                       r.opcode, r.tgtid, r.srcid, r.txnid, r.dbid, r.resp, r.resperr,
                       r.fwdstate, r.pcrdtype, r.qos);
    endfunction

    function string dat_str(dat_t d);
      return $sformatf("DAT op%0h tgt%02h src%02h txn%03h home%02h dbid%03h id%0d resp%0d be%08h data%08h..",
                       d.opcode, d.tgtid, d.srcid, d.txnid, d.homenid, d.dbid, d.dataid, d.resp,
                       d.be, d.data[31:0]);
    endfunction

    function string snp_str(snp_t s);
      return $sformatf("SNP op%02h src%02h txn%03h fwd%02h/%03h addr%013h",
                       s.opcode, s.srcid, s.txnid, s.fwdnid, s.fwdtxnid, s.addr);
    endfunction

    function string req_str(req_t r);
      return $sformatf("REQ %s tgt%02h src%02h txn%03h addr%013h ar%0d pcrd%0d eca%0d ord%0d qos%0d",
                       op_name(r.opcode), r.tgtid, r.srcid, r.txnid, r.addr, r.allowretry,
                       r.pcrdtype, r.expcompack, r.order, r.qos);
    endfunction

    function string txn_str(txn_c t);
      return $sformatf("txn %0d (%s) dec%0d txreq%0d own%0d entry%0d line%0d", t.id, req_str(t.lreq),
                       t.decision, t.txreq_seen, t.own_seen, t.entry, t.line);
    endfunction

    // ------------------------------------------------------------------------
    // Free counts for the retry rule
    // ------------------------------------------------------------------------

    function int recent(ref longint q[$], input int window);
      int n = 0;
      while (q.size() > 0 && q[0] < now - 16)
        void'(q.pop_front());
      foreach (q[i])
        if (q[i] >= now - window)
          n++;
      return n;
    endfunction

    function void update_windows();
      int recent_frees;
      int recent_line_frees;
      int unseen_alloc;
      int unseen_lines;
      int ar0_open;
      int r_obs;
      int r_max;
      int r_min;
      int f_min;
      int f_max;
      int lf_min;
      int lf_max;
      int margin_min;
      int margin_max;
      int lmargin_min;
      int lmargin_max;
      unseen_alloc = 0;
      unseen_lines = 0;
      ar0_open = 0;
      foreach (pend[i]) begin
        txn_c t = pend[i];
        if (t.decision != RETRIED && !t.txreq_seen)
          unseen_alloc++;
        if (t.kind == KIND_W && t.decision != RETRIED && !(own_dbid(t) ? t.own_seen : t.txreq_seen))
          unseen_lines++;
        if (!t.lreq.allowretry && !t.txreq_seen)
          ar0_open++;
      end
      r_obs = own_grant[0] + own_grant[1] + hretry_out - ar0_taken;
      r_max = r_obs + (own_retry[0] - own_grant[0]) + (own_retry[1] - own_grant[1]) + (hretry_in - hretry_out);
      r_min = r_obs - ar0_open;
      if (r_min < 0)
        r_min = 0;
      // Recent frees are counted before the sums. With the queue-trimming
      // call inside them the simulator gave f_min equal to f_max while
      // requests were pending.
      recent_frees = recent(entry_frees, 4);
      recent_line_frees = recent(line_frees, 8);
      f_max = 256 - n_entries;
      f_min = f_max - n_early - unseen_alloc - recent_frees;
      lf_max = IB_WR_LINES - n_lines;
      lf_min = lf_max - unseen_lines - recent_line_frees;
      fmax_hist.push_back(f_max);
      lfmax_hist.push_back(lf_max);
      if (fmax_hist.size() > 64)
        void'(fmax_hist.pop_front());
      if (lfmax_hist.size() > 64)
        void'(lfmax_hist.pop_front());
      trace($sformatf("bounds F %0d..%0d LF %0d..%0d R %0d..%0d, %0d pending, %0d early, %0d freed", f_min, f_max,
                      lf_min, lf_max, r_min, r_max, unseen_alloc, n_early, recent_frees));
      if (lf_max <= 1)
        hit("write_lines_within_one");

      // F >= R apart from home-retried writes still owing data. LF is not
      // held to it, because a home node's RetryAck for a read or dataless
      // request raises R and frees no line.
      if (hretry_owed == 0 && now - last_owed > 8 && f_max < r_min)
        fail($sformatf("R is at least %0d, above F (at most %0d)", r_min, f_max));
      else if (f_max - r_min <= 1 && hretry_owed == 0)
        hit("f_within_one_of_r");
      if (f_max - r_min <= 0)
        hit("tracker_exhausted");
      if (lf_max - r_min <= 0)
        hit("write_lines_exhausted");
      margin_min = f_min - r_max;
      margin_max = f_max - r_min;
      lmargin_min = lf_min - r_max;
      lmargin_max = lf_max - r_min;
      foreach (pend[i]) begin
        txn_c t = pend[i];
        bit w;
        if (t.txreq_seen || t.own_seen || t.decision != UNDECIDED)
          continue;
        w = (t.kind == KIND_W);
        if (margin_min <= 2 || (w && lmargin_min <= 2))
          t.could_retry = 1;
        if (margin_max >= 1 && (!w || lmargin_max >= 1))
          t.could_accept = 1;
      end
    endfunction

    function int max_of(ref longint q[$]);
      longint m = -1000;
      foreach (q[i])
        if (q[i] > m)
          m = q[i];
      return int'(m);
    endfunction

    // A non-copy-back write gets the gateway's own DBIDResp on acceptance
    function bit own_dbid(txn_c t);
      return t.kind == KIND_W && !is_copyback(t.lreq.opcode);
    endfunction

    // ------------------------------------------------------------------------
    // Freeing
    // ------------------------------------------------------------------------

    function void free_entry(txn_c t, bit early);
      if (t.done)
        return;
      trace($sformatf("free entry %0d of txn %0d%s", t.entry, t.id, early ? " (early)" : ""));
      t.done = 1;
      t.done_cycle = now;
      t.early_freed = early;
      if (early)
        n_early++;
      if (t.entry >= 0 && entry_tab[t.entry] == t) begin
        entry_tab[t.entry] = null;
        n_entries--;
        entry_frees.push_back(now);
        if (t.slot)
          slot_frees++;
      end
      if (t.home_retry && own_dbid(t)) begin
        hretry_owed--;
        last_owed = now;
      end
    endfunction

    function void free_line(txn_c t);
      if (t.line_done || !t.line_held)
        return;
      t.line_done = 1;
      n_lines--;
      line_frees.push_back(now);
      if (t.line >= 0 && line_tab[t.line] == t)
        line_tab[t.line] = null;
    endfunction

    function void clear_early(txn_c t);
      if (t.early_freed) begin
        t.early_freed = 0;
        n_early--;
      end
    endfunction

    // Applies the freeing rule of the specification to what has been seen
    function void check_free(txn_c t);
      if (t.done || !t.txreq_seen)
        return;
      if (t.home_retry) begin
        // A copy-back that the home node retried has no data to wait for
        if (own_dbid(t) && !(t.wbeat_in[0] && t.wbeat_in[1]))
          return;
        free_entry(t, !t.retry_placed);
        if (t.kind == KIND_W)
          free_line(t);
        return;
      end
      case (t.kind)
        KIND_R: begin
          if (t.beats_placed < 2 || (t.dsr && !t.rsd_placed) || (t.lreq.order != 0 && !t.rr_in))
            return;
          // A receipt that arrived last frees the entry when it is restored,
          // which the ports do not show
          free_entry(t, t.lreq.order != 0 && t.rr_cycle > t.last_beat_cycle &&
                        !(t.dsr && t.rsd_placed_cycle >= t.rr_cycle));
          t.complete_cycle = t.last_beat_cycle;
          if (t.dsr && t.rsd_placed_cycle > t.complete_cycle)
            t.complete_cycle = t.rsd_placed_cycle;
          if (t.lreq.order != 0 && t.rr_cycle > t.complete_cycle)
            t.complete_cycle = t.rr_cycle;
        end
        KIND_D: begin
          if (!t.comp_placed)
            return;
          free_entry(t, 0);
        end
        KIND_W: begin
          if (!(t.comp_in && t.dbid_in && t.wsent[0] && t.wsent[1]))
            return;
          free_entry(t, 0);
        end
        default: ;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Outputs of one cycle
    // ------------------------------------------------------------------------

    // phase 0: out of reset, 1: not judged, 2: outputs must hold reset values
    function void outputs(longint c, core_out_t o, int phase);
      now = c;
      if (phase == 2)
        check_reset_values(o);
      if (phase != 0 || in_reset)
        return;
      check_activation(o);
      if (o.txreq_flitv)
        on_txreq(o.txreq_flit);
      if (o.link_tx_valid)
        on_link_tx(o.link_tx_data);
      if (o.txdat_flitv)
        on_txdat(o.txdat_flit);
      if (o.txrsp_flitv)
        on_txrsp(o.txrsp_flit);
      on_credits(o);
      if (enable_state == 2 && first_lrx_credit < 0 && now > enable_upto + 2 && !credit_missed) begin
        credit_missed = 1;
        fail($sformatf("no link_rx credit by cycle %0d, 2 cycles after the write of CTRL.ENABLE completed", now));
      end
      update_windows();
      update_line_turns();
      check_decided();
    endfunction

    // With every output holding credits, nothing holds back a request with
    // AllowRetry 1 at the head of the link order: the gateway must accept it
    // or retry it within a few cycles, even with the tracker full. One with
    // AllowRetry 0 finds an entry as well, because every grant keeps F above
    // R, unless a home node has retried a write whose data is still owed.
    localparam int DECIDE_LIMIT = 48;

    function void check_decided();
      if (txch_avail[0] == 0 || txch_avail[1] == 0 || txch_avail[2] == 0 || ltx_avail == 0)
        last_starved = now;
      foreach (pend[i]) begin
        txn_c t = pend[i];
        if (t.decision != UNDECIDED || t.txreq_seen || t.own_seen)
          continue;
        if (t != head_txn) begin
          head_txn = t;
          head_since = now > t.link_cycle ? now : t.link_cycle;
        end
        if ((t.lreq.allowretry || hretry_owed == 0) && !t.stalled && now - head_since > DECIDE_LIMIT &&
            now - last_starved > DECIDE_LIMIT && now - last_owed > DECIDE_LIMIT) begin
          t.stalled = 1;
          fail($sformatf("request neither accepted nor retried %0d cycles after it became the oldest undecided one, with credits on every output: %s",
                         now - head_since, txn_str(t)));
        end
        return;
      end
    endfunction

    function void check_reset_values(core_out_t o);
      if (o.link_tx_valid || o.link_rx_credit || o.txreq_flitv || o.txrsp_flitv || o.txdat_flitv || o.txsactive ||
          o.rxrsp_lcrdv || o.rxdat_lcrdv || o.rxsnp_lcrdv || o.txlinkactivereq || o.rxlinkactiveack ||
          o.txreq_flitpend || o.txrsp_flitpend || o.txdat_flitpend)
        fail($sformatf("output active while the core is in reset (tx_valid %0d rx_credit %0d sactive %0d flitv %0d%0d%0d lcrdv %0d%0d%0d actreq %0d actack %0d pend %0d%0d%0d)",
                       o.link_tx_valid, o.link_rx_credit, o.txsactive, o.txreq_flitv, o.txrsp_flitv, o.txdat_flitv,
                       o.rxrsp_lcrdv, o.rxdat_lcrdv, o.rxsnp_lcrdv, o.txlinkactivereq, o.rxlinkactiveack,
                       o.txreq_flitpend, o.txrsp_flitpend, o.txdat_flitpend));
    endfunction

    // Link activation and sactive
    function void check_activation(core_out_t o);
      if (!o.txlinkactivereq)
        fail("mesh_txlinkactivereq is 0 while the core is out of reset");
      if (!o.txsactive)
        fail("mesh_txsactive is 0 while the core is out of reset");
      if (o.rxlinkactiveack != rxreq_prev)
        fail($sformatf("mesh_rxlinkactiveack is %0d, mesh_rxlinkactivereq was %0d in the cycle before",
                       o.rxlinkactiveack, rxreq_prev));
      if (o.rxlinkactiveack)
        rx_ack_seen = 1;
      if ((o.rxrsp_lcrdv || o.rxdat_lcrdv || o.rxsnp_lcrdv) && !o.rxlinkactiveack)
        fail("RX L-credit granted while the RX link is not in RUN");
      if (tx_run_seen && now >= tx_run_cycle + 3) begin
        if (!(o.txreq_flitpend && o.txrsp_flitpend && o.txdat_flitpend))
          fail("flitpend is 0 more than 2 cycles after mesh_txlinkactiveack was seen");
      end else if (!tx_run_seen || now <= tx_run_cycle) begin
        if (o.txreq_flitpend || o.txrsp_flitpend || o.txdat_flitpend)
          fail("flitpend is 1 before mesh_txlinkactiveack was seen");
      end
      if ((o.txreq_flitv || o.txrsp_flitv || o.txdat_flitv) && !(tx_run_seen && tx_run_cycle < now))
        fail("TX flit sent before the TX link reached RUN");
      if ((o.txreq_flitv && !o.txreq_flitpend) || (o.txrsp_flitv && !o.txrsp_flitpend) ||
          (o.txdat_flitv && !o.txdat_flitpend))
        fail("TX flit sent while its flitpend shows the TX link out of RUN");
    endfunction

    // ------------------------------------------------------------------------
    // TXREQ
    // ------------------------------------------------------------------------

    function req_t expected_txreq(txn_c t);
      req_t e = t.lreq;
      if (!t.lreq.allowretry && t.gwcredit) begin
        e.allowretry = 1;
        e.pcrdtype = 0;
      end
      return e;
    endfunction

    function bit txreq_match(txn_c t, req_t f);
      req_t e = expected_txreq(t);
      e.srcid = f.srcid;
      e.txnid = f.txnid;
      return pack_req(e) == pack_req(f);
    endfunction

    function int slot_key(bit [6:0] src, bit [3:0] pcrdtype);
      return int'(src) * 16 + int'(pcrdtype);
    endfunction

    // A request sent again from the resend store after the home node's grant
    function void on_slot_resend(txn_c t, req_t f);
      req_t e = t.first_txreq;
      int k = slot_key(t.slot_src, t.slot_type);
      e.allowretry = 0;
      e.pcrdtype = t.slot_type;
      trace($sformatf("TXREQ resend of entry %0d for %s", t.entry, txn_str(t)));
      if (!slot_credit.exists(k) || slot_credit[k] == 0) begin
        fail($sformatf("TXREQ resend of entry %0d before a PCrdGrant from %02h of type %0d: %s",
                       t.entry, t.slot_src, t.slot_type, req_str(f)));
        return;
      end
      if (pack_req(e) != pack_req(f))
        fail($sformatf("TXREQ resend from the resend store\n      seen     %s\n      expected %s", req_str(f), req_str(e)));
      slot_credit[k]--;
      t.slot_wait = 0;
      t.slot_resent = 1;
      hit("resend_slot_sent");
    endfunction

    function void on_txreq(req_bits_t bits);
      req_t f = unpack_req(bits);
      int idx = -1;
      int e;
      txn_c t;
      hit("txreq");
      if (txch_avail[0] <= 0)
        fail("TXREQ flit sent without an L-credit");
      txch_avail[0]--;
      if (f.txnid[11:8] == 0 && entry_tab[f.txnid[7:0]] != null && entry_tab[f.txnid[7:0]].slot_wait) begin
        on_slot_resend(entry_tab[f.txnid[7:0]], f);
        return;
      end
      for (int i = 0; i < pend.size(); i++) begin
        t = pend[i];
        if (t.decision == RETRIED || t.txreq_seen)
          continue;
        if (txreq_match(t, f)) begin
          idx = i;
          break;
        end
        if (t.decision == ACCEPTED || t.must_accept || !t.lreq.allowretry) begin
          fail($sformatf("TXREQ %s does not match the next accepted request, %s", req_str(f), txn_str(t)));
          return;
        end
      end
      if (idx < 0) begin
        fail($sformatf("TXREQ %s matches no request from the link", req_str(f)));
        return;
      end
      for (int i = 0; i < idx; i++) begin
        txn_c s = pend[i];
        if (s.decision == UNDECIDED && !s.txreq_seen)
          s.decision = RETRIED;
      end
      t = pend[idx];
      if (!node_ok(f.srcid, t.link_cycle, now))
        fail($sformatf("TXREQ SrcID %02h is not CTRL.NODE_ID", f.srcid));
      e = f.txnid;
      if (f.txnid[11:8] != 0) begin
        fail($sformatf("TXREQ TxnID %03h is not an entry index", f.txnid));
        e = e & 8'hff;
      end
      if (entry_tab[e] != null) begin
        fail($sformatf("entry %0d allocated again while in use by %s", e, txn_str(entry_tab[e])));
        entry_tab[e].done = 1;
        n_entries--;
      end
      if (t.lreq.allowretry && !t.could_accept && t.decision == UNDECIDED)
        fail($sformatf("request accepted while F <= R: %s", txn_str(t)));
      // An entry freed in cycle t is handed out from t+2 and seen on TXREQ
      // a cycle later
      if (last_of_entry[e] != null && last_of_entry[e].done && !last_of_entry[e].early_freed &&
          now < last_of_entry[e].done_cycle + 3)
        fail($sformatf("entry %0d on TXREQ in cycle %0d, freed in cycle %0d", e, now, last_of_entry[e].done_cycle));
      trace($sformatf("TXREQ entry %0d for %s", e, txn_str(t)));
      if (e / 16 != 14 && entry_tab[224 + e % 16] != null && entry_tab[224 + e % 16].kind != t.kind)
        hit($sformatf("alloc_beside_live_entry_%0d", 224 + e % 16));
      t.txreq_seen = 1;
      t.txreq_cycle = now;
      t.decision = ACCEPTED;
      t.entry = e;
      t.first_txreq = f;
      entry_tab[e] = t;
      last_of_entry[e] = t;
      by_addr[t.lreq.addr] = t;
      n_entries++;
      if (!t.lreq.allowretry) begin
        ar0_taken++;
        t.slot = t.gwcredit;
        hit(t.gwcredit ? "resend_gateway_credit" : "resend_home_credit");
        if (t.kind == KIND_W && IB_WR_LINES - n_lines <= 4 && 256 - n_entries > 16)
          hit("write_resend_with_lines_scarce");
      end
      if (t.kind == KIND_W && !own_dbid(t)) begin
        t.line_held = 1;
        n_lines++;
        if (n_lines > IB_WR_LINES)
          fail($sformatf("copy-back accepted with all %0d write lines in use: %s", IB_WR_LINES, txn_str(t)));
        if (n_lines == IB_WR_LINES)
          hit("write_lines_full");
      end
      if (n_entries > 200)
        hit("tracker_above_200");
      if (n_entries == 256)
        hit("tracker_full");
      retire_pend();
    endfunction

    // Requests leave the pending list once every decision output is seen
    function void retire_pend();
      while (pend.size() > 0) begin
        txn_c t = pend[0];
        if (t.decision == RETRIED && t.own_seen)
          void'(pend.pop_front());
        else if (t.decision == ACCEPTED && t.txreq_seen && (!own_dbid(t) || t.own_seen))
          void'(pend.pop_front());
        else
          break;
      end
    endfunction

    // ------------------------------------------------------------------------
    // link_tx
    // ------------------------------------------------------------------------

    function void on_link_tx(cont_t c);
      bit [3:0] ty[4];
      int singles;
      int n_own;
      int n_rest;
      int n_snp;
      bit has_dat;
      hit("link_tx");
      if (ltx_avail <= 0)
        fail("link_tx container sent without a link credit");
      ltx_avail--;
      for (int k = 0; k < 4; k++)
        ty[k] = slot_type(c, k);
      has_dat = (ty[0] == SLOT_DAT);
      for (int k = 0; k < 4; k++) begin
        if (has_dat && (k == 1 || k == 2))
          continue;
        if (!(ty[k] inside {SLOT_NONE, SLOT_RSP, SLOT_SNP, SLOT_DAT}) || (ty[k] == SLOT_DAT && k != 0))
          fail($sformatf("link_tx slot %0d has type %0d", k, ty[k]));
        else if (!slot_tail_clear(c, k, ty[k]))
          fail($sformatf("link_tx slot %0d of type %0d has unused bits set", k, ty[k]));
      end
      if (!has_dat && ty[3] != SLOT_NONE)
        fail("link_tx container without read data uses slot 3");
      if (!has_dat && !(ty[2] inside {SLOT_NONE, SLOT_SNP}))
        fail($sformatf("link_tx container without read data has type %0d in slot 2, the snoop slot", ty[2]));
      if (!has_dat && (ty[0] == SLOT_SNP || ty[1] == SLOT_SNP))
        fail("link_tx container without read data has a snoop outside slot 2");
      n_own = 0;
      n_rest = 0;
      n_snp = 0;
      singles = 0;
      if (has_dat) begin
        on_link_dat(unpack_dat(get_dat(c, 0)));
        hit("link_tx_dat");
      end
      for (int k = 0; k < 4; k++) begin
        if (has_dat && k < 3)
          continue;
        if (ty[k] == SLOT_RSP) begin
          rsp_t r = unpack_rsp(get_rsp(c, k));
          int source = on_link_rsp(r);
          singles++;
          case (source)
            0: n_own++;
            1: n_rest++;
            default: ;
          endcase
          // Without read data, restored responses go in slot 0 and the
          // gateway's own in slot 1
          if (!has_dat && k == 0 && source == 0)
            fail($sformatf("gateway response %s in slot 0, the slot of restored responses", rsp_str(r)));
          if (!has_dat && k == 1 && source == 1)
            fail($sformatf("restored response %s in slot 1, the slot of the gateway's own", rsp_str(r)));
          if (has_dat && log_turns)
            slot3_log.push_back(source == 0 ? 1 : 0);
        end else if (ty[k] == SLOT_SNP) begin
          singles++;
          n_snp++;
          on_link_snp(unpack_snp(get_snp(c, k)));
          if (has_dat && log_turns)
            slot3_log.push_back(2);
        end else if (has_dat && log_turns)
          slot3_log.push_back(-1);
      end
      if (!has_dat && n_rest + n_own + n_snp == 3)
        hit("link_tx_slots_by_source");
      if (!has_dat && (n_own > 1 || n_rest > 1 || n_snp > 1))
        fail($sformatf("link_tx container carries two flits of one source (own %0d restored %0d snoop %0d)",
                       n_own, n_rest, n_snp));
      if (has_dat && singles > 0)
        hit("link_tx_dat_and_single");
      if (!has_dat && singles == 3)
        hit("link_tx_three_singles");
    endfunction

    // Read data on the link
    function void on_link_dat(dat_t f);
      exp_c x;
      dat_t e;
      txn_c t;
      if (!(f.opcode inside {DAT_COMPDATA, DAT_DATASEPRESP})) begin
        fail($sformatf("link_tx data flit with opcode %0h: %s", f.opcode, dat_str(f)));
        return;
      end
      if (rd_q.size() == 0) begin
        fail($sformatf("link_tx read data that the mesh never sent: %s", dat_str(f)));
        return;
      end
      x = rd_q.pop_front();
      trace($sformatf("link_tx %s", dat_str(f)));
      e = x.dat;
      e.srcid = f.srcid;
      e.homenid = f.homenid;
      if (pack_dat(e) != pack_dat(f) || !map_ok(x.map_src, f.srcid, x.t_in, now) || !map_ok(x.map_home, f.homenid, x.t_in, now)) begin
        fail($sformatf("link_tx read data\n      seen     %s\n      expected %s (SrcID NODE_MAP[%0d], HomeNID NODE_MAP[%0d])",
                       dat_str(f), dat_str(x.dat), x.map_src, x.map_home));
        return;
      end
      if (now - x.t_in > 0)
        hit("read_data_placed");
      t = x.t;
      if (t.lreq.order != 0 && t.lreq.expcompack) begin
        if (!t.rr_in || t.rr_cycle >= now)
          fail($sformatf("read data placed before the ReadReceipt of its ordered read was restored: %s", txn_str(t)));
        else if (t.rr_cycle > x.t_in) begin
          hit("read_data_waited_for_receipt");
          if (t.rsd_placed && t.rsd_placed_cycle < t.rr_cycle)
            hit("read_data_waited_after_rsd_placed");
        end
      end
      t.beats_placed++;
      t.last_homenid = x.dat.homenid;
      t.last_dbid = x.dat.dbid;
      t.last_beat_cycle = now;
      if (t.beats_placed == 2) begin
        t.complete_cycle = now;
        check_free(t);
      end
    endfunction

    // Returns 0 for the gateway's own response, 1 for a restored one
    function int on_link_rsp(rsp_t f);
      bit own;
      own = link_ever(f.srcid) && (f.opcode inside {RSP_DBIDRESP, RSP_RETRYACK, RSP_PCRDGRANT});
      if (own) begin
        trace($sformatf("link_tx own %s", rsp_str(f)));
        own_seq++;
        case (f.opcode)
          RSP_DBIDRESP:  on_own_dbid(f);
          RSP_RETRYACK:  on_own_retry(f);
          default:       on_own_grant(f);
        endcase
        return 0;
      end
      on_restored(f);
      return 1;
    endfunction

    function txn_c find_pend(bit [6:0] src, bit [11:0] txnid, output int idx);
      idx = -1;
      foreach (pend[i]) begin
        txn_c t = pend[i];
        if (t.lreq.srcid != src || t.lreq.txnid != txnid || t.own_seen)
          continue;
        if (t.txreq_seen && t.kind != KIND_W)
          continue;
        idx = i;
        return t;
      end
      return null;
    endfunction

    // Own responses follow the order of decisions, which is link order
    function bit own_order(int idx, string what);
      for (int i = 0; i < idx; i++) begin
        txn_c s = pend[i];
        if (s.own_seen)
          continue;
        if (s.decision == RETRIED && !s.txreq_seen) begin
          fail($sformatf("%s overtakes the RetryAck of an earlier request, %s", what, txn_str(s)));
          return 0;
        end
        if (own_dbid(s) && s.decision != RETRIED) begin
          fail($sformatf("%s overtakes the gateway response of an earlier write, %s", what, txn_str(s)));
          return 0;
        end
        if (s.decision == UNDECIDED)
          s.must_accept = 1;
      end
      return 1;
    endfunction

    function void on_own_dbid(rsp_t f);
      int idx;
      txn_c t = find_pend(f.tgtid, f.txnid, idx);
      if (t == null) begin
        foreach (entry_tab[i])
          if (entry_tab[i] != null && entry_tab[i].lreq.srcid == f.tgtid && entry_tab[i].lreq.txnid == f.txnid &&
              is_copyback(entry_tab[i].lreq.opcode)) begin
            fail($sformatf("gateway DBIDResp for a copy-back write, which waits for the home node's: %s",
                           txn_str(entry_tab[i])));
            return;
          end
        fail($sformatf("gateway DBIDResp for no waiting write: %s", rsp_str(f)));
        return;
      end
      if (t.kind != KIND_W) begin
        fail($sformatf("gateway DBIDResp for a request that is not a write: %s", txn_str(t)));
        return;
      end
      if (is_copyback(t.lreq.opcode)) begin
        fail($sformatf("gateway DBIDResp for a copy-back write, which waits for the home node's: %s", txn_str(t)));
        t.own_seen = 1;
        return;
      end
      if (t.decision == RETRIED) begin
        fail($sformatf("gateway DBIDResp for a request that was retried: %s", txn_str(t)));
        return;
      end
      void'(own_order(idx, "gateway DBIDResp"));
      if (!link_ok(f.srcid, t.link_cycle, now))
        fail($sformatf("gateway DBIDResp SrcID %02h is not CTRL.LINK_ID", f.srcid));
      if (f.qos != 0 || f.resperr != 0 || f.resp != 0 || f.fwdstate != 0 || f.pcrdtype != 0)
        fail($sformatf("gateway DBIDResp has fields that must be 0: %s", rsp_str(f)));
      if (f.dbid >= IB_WR_LINES)
        fail($sformatf("gateway DBIDResp names line %0d, beyond the write lines", f.dbid));
      else if (line_tab[f.dbid] != null)
        fail($sformatf("write line %0d given out while in use by %s", f.dbid, txn_str(line_tab[f.dbid])));
      else begin
        line_tab[f.dbid] = t;
        n_lines++;
        t.line = f.dbid;
        t.line_held = 1;
        if (n_lines == IB_WR_LINES)
          hit("write_lines_full");
      end
      if (t.lreq.allowretry && !t.could_accept && t.decision == UNDECIDED)
        fail($sformatf("write accepted while F or LF <= R: %s", txn_str(t)));
      t.own_seen = 1;
      t.decision = ACCEPTED;
      hit("gateway_dbidresp");
      retire_pend();
    endfunction

    function void on_own_retry(rsp_t f);
      int idx;
      txn_c t = find_pend(f.tgtid, f.txnid, idx);
      if (t == null) begin
        fail($sformatf("gateway RetryAck for no waiting request: %s", rsp_str(f)));
        return;
      end
      if (t.txreq_seen || t.decision == ACCEPTED) begin
        fail($sformatf("gateway RetryAck for a request that was accepted: %s", txn_str(t)));
        return;
      end
      if (!t.lreq.allowretry) begin
        fail($sformatf("gateway RetryAck for a request with AllowRetry 0: %s", txn_str(t)));
        return;
      end
      if (t.must_accept)
        fail($sformatf("gateway RetryAck after a later request's response: %s", txn_str(t)));
      void'(own_order(idx, "gateway RetryAck"));
      if (!link_ok(f.srcid, t.link_cycle, now))
        fail($sformatf("gateway RetryAck SrcID %02h is not CTRL.LINK_ID", f.srcid));
      if (f.pcrdtype != 4'(t.cls))
        fail($sformatf("gateway RetryAck PCrdType %0d for a class %0d request", f.pcrdtype, t.cls));
      if (f.qos != 0 || f.resperr != 0 || f.resp != 0 || f.fwdstate != 0 || f.dbid != 0)
        fail($sformatf("gateway RetryAck has fields that must be 0: %s", rsp_str(f)));
      if (!t.could_retry)
        fail($sformatf("request retried while F - R > 2 throughout: %s", txn_str(t)));
      own_retry[t.cls]++;
      if (t.cls == 0)
        class0_retry_seq.push_back(own_seq);
      t.own_seen = 1;
      t.decision = RETRIED;
      hit($sformatf("gateway_retry_class%0d", t.cls));
      retire_pend();
    endfunction

    function void on_own_grant(rsp_t f);
      int p;
      int r_min;
      int ar0_open;
      if (f.tgtid != 0 || f.txnid != 0 || f.qos != 0 || f.resperr != 0 || f.resp != 0 ||
          f.fwdstate != 0 || f.dbid != 0 || f.pcrdtype > 1) begin
        fail($sformatf("gateway PCrdGrant has wrong fields: %s", rsp_str(f)));
        return;
      end
      p = f.pcrdtype;
      if (own_grant[p] >= own_retry[p]) begin
        fail($sformatf("gateway PCrdGrant of type %0d with no retried request of that class counted", p));
        return;
      end
      if (p == 1 && class0_retry_seq.size() > 0 && class0_retry_seq[0] < own_seq - 1)
        fail("gateway PCrdGrant of type 1 while a class 0 request was waiting");
      if (p == 0)
        void'(class0_retry_seq.pop_front());
      own_grant[p]++;
      slot_grants++;
      if (slot_grants - slot_frees > 4)
        fail($sformatf("gateway PCrdGrant with all 4 resend slots reserved or in use (%0d grants, %0d slots freed)",
                       slot_grants, slot_frees));
      else if (slot_grants - slot_frees == 4)
        hit("resend_slots_all_busy");
      ar0_open = 0;
      foreach (pend[i])
        if (!pend[i].lreq.allowretry && !pend[i].txreq_seen)
          ar0_open++;
      // A home node's RetryAck restored after this grant was decided would
      // raise the bound, so the check waits for a quiet spell of those
      r_min = own_grant[0] + own_grant[1] + hretry_out - ar0_taken - ar0_open;
      if (now - last_hretry_in > 256 && (r_min + 1 > max_of(fmax_hist) || r_min + 1 > max_of(lfmax_hist)))
        fail($sformatf("gateway PCrdGrant leaves R %0d without a margin of one below F %0d or LF %0d", r_min,
                       max_of(fmax_hist), max_of(lfmax_hist)));
      hit($sformatf("gateway_grant_type%0d", p));

      // Write lines, not entries, bound the grant
      if (max_of(lfmax_hist) - r_min <= 4 && max_of(fmax_hist) - r_min > 16)
        hit("grant_bound_by_lines");
    endfunction

    function bit restored_match(exp_c x, rsp_t f);
      rsp_t e = x.rsp;
      e.srcid = f.srcid;
      return pack_rsp(e) == pack_rsp(f);
    endfunction

    function void on_restored(rsp_t f);
      exp_c x;
      rsp_t e;
      txn_c t;
      if (f.opcode == RSP_RETRYACK)
        foreach (entry_tab[i])
          if (entry_tab[i] != null && entry_tab[i].slot && entry_tab[i].lreq.srcid == f.tgtid &&
              entry_tab[i].lreq.txnid == f.txnid)
            fail($sformatf("home RetryAck sent on the link for a request sent with AllowRetry 0: %s",
                           txn_str(entry_tab[i])));
      // A grant taken while CTRL.ENABLE was being set may have been dropped.
      // Once one such grant is passed on, every later one must be too.
      while (rsp_q.size() > 0 && rsp_q[0].optional &&
             !(restored_match(rsp_q[0], f) && map_ok(rsp_q[0].map_src, f.srcid, rsp_q[0].t_in, now))) begin
        void'(rsp_q.pop_front());
        hit("enable_window_grant_dropped");
      end
      if (rsp_q.size() == 0) begin
        fail($sformatf("link_tx response that the mesh never sent: %s", rsp_str(f)));
        return;
      end
      x = rsp_q.pop_front();
      trace($sformatf("link_tx restored %s", rsp_str(f)));
      if (x.optional) begin
        foreach (rsp_q[i])
          if (rsp_q[i].t_in > x.t_in)
            rsp_q[i].optional = 0;
        hit("enable_window_grant_passed");
      end
      e = x.rsp;
      e.srcid = f.srcid;
      if (x.to_line)
        e.dbid = f.dbid;
      if (pack_rsp(e) != pack_rsp(f) || !map_ok(x.map_src, f.srcid, x.t_in, now)) begin
        fail($sformatf("link_tx restored response\n      seen     %s\n      expected %s (SrcID NODE_MAP[%0d])",
                       rsp_str(f), rsp_str(x.rsp), x.map_src));
        return;
      end
      t = x.t;
      hit("restored_response");
      if (t == null) begin
        hit("home_grant_passed");
        return;
      end
      if (x.to_line)
        learn_line(t, f.dbid);
      case (f.opcode)
        RSP_COMP: begin
          if (t.kind == KIND_D) begin
            t.comp_placed = 1;
            t.complete_cycle = now;
            check_free(t);
          end
        end
        RSP_RESPSEPDATA: begin
          t.rsd_placed = 1;
          t.rsd_placed_cycle = now;
          if (t.beats_placed == 2 && t.last_beat_cycle == now)
            hit("rsd_in_container_of_last_beat");
          check_free(t);
        end
        RSP_RETRYACK: begin
          t.retry_placed = 1;
          hretry_out++;
          clear_early(t);
          if (own_dbid(t) && !t.own_seen)
            fail($sformatf("home RetryAck of a write placed before the gateway's DBIDResp: %s", txn_str(t)));
          hit("home_retry_restored");
        end
        default: ;
      endcase
    endfunction

    // The DBID of a copy-back's restored DBIDResp names its write line
    function void learn_line(txn_c t, bit [11:0] dbid);
      if (t.line >= 0) begin
        if (dbid != 12'(t.line))
          fail($sformatf("restored DBIDResp names line %0d, the write holds line %0d: %s", dbid, t.line, txn_str(t)));
        return;
      end
      if (dbid >= IB_WR_LINES) begin
        fail($sformatf("restored DBIDResp names line %0d, beyond the write lines: %s", dbid, txn_str(t)));
        return;
      end
      if (line_tab[dbid] != null) begin
        fail($sformatf("write line %0d given to %s while in use by %s", dbid, txn_str(t), txn_str(line_tab[dbid])));
        return;
      end
      line_tab[dbid] = t;
      t.line = dbid;
      hit("copyback_line_named");
    endfunction

    function void on_link_snp(snp_t f);
      exp_c x;
      snp_t e;
      if (snp_q.size() == 0) begin
        fail($sformatf("link_tx snoop that the mesh never sent: %s", snp_str(f)));
        return;
      end
      x = snp_q.pop_front();
      e = x.snp;
      e.srcid = f.srcid;
      if (pack_snp(e) != pack_snp(f) || !map_ok(x.map_src, f.srcid, x.t_in, now)) begin
        fail($sformatf("link_tx snoop\n      seen     %s\n      expected %s (SrcID NODE_MAP[%0d])",
                       snp_str(f), snp_str(x.snp), x.map_src));
        return;
      end
      if (snp_after.exists(int'(f.txnid))) begin
        if (snp_after_cycle[int'(f.txnid)] >= now)
          fail($sformatf("snoop %03h overtakes the completion of its line on the link", f.txnid));
        else
          hit("snoop_after_completion");
        snp_after.delete(int'(f.txnid));
      end
      hit("snoop_sent");
    endfunction

    // ------------------------------------------------------------------------
    // TXDAT
    // ------------------------------------------------------------------------

    function void on_txdat(dat_bits_t bits);
      dat_t f = unpack_dat(bits);
      if (txch_avail[2] <= 0)
        fail("TXDAT flit sent without an L-credit");
      txch_avail[2]--;
      if (is_snpdat(f.opcode))
        on_txdat_snoop(f);
      else if (is_wrdat(f.opcode))
        on_txdat_write(f);
      else
        fail($sformatf("TXDAT flit with opcode %0h: %s", f.opcode, dat_str(f)));
    endfunction

    function void on_txdat_snoop(dat_t f);
      exp_c x;
      dat_t e;
      bit [63:0] ok;
      bit miss_ok;
      while (snpdat_q.size() > 1 && may_have_missed(snpdat_q[0]) && !snpdat_match(snpdat_q[0], f)) begin
        void'(snpdat_q.pop_front());
        err[ERR_MAP_MISS] = 1;
        irq_change = now;
      end
      if (snpdat_q.size() == 0) begin
        fail($sformatf("TXDAT snoop data that the link never sent: %s", dat_str(f)));
        return;
      end
      x = snpdat_q.pop_front();
      e = x.dat;
      e.srcid = f.srcid;
      e.tgtid = f.tgtid;
      rev_map(x.rev_link, x.t_in, now, ok, miss_ok);
      if (pack_dat(e) != pack_dat(f) || !node_ok(f.srcid, x.t_in, now) || f.tgtid[6] || !ok[f.tgtid[5:0]]) begin
        fail($sformatf("TXDAT snoop data\n      seen     %s\n      expected %s (TgtID from link ID %02h)",
                       dat_str(f), dat_str(x.dat), x.rev_link));
        return;
      end
      hit("snoop_data_sent");
    endfunction

    function bit snpdat_match(exp_c x, dat_t f);
      dat_t e = x.dat;
      e.srcid = f.srcid;
      e.tgtid = f.tgtid;
      return pack_dat(e) == pack_dat(f);
    endfunction

    function bit snprsp_match(exp_c x, rsp_t f);
      rsp_t e = x.rsp;
      e.srcid = f.srcid;
      e.tgtid = f.tgtid;
      return pack_rsp(e) == pack_rsp(f);
    endfunction

    function void on_txdat_write(dat_t f);
      txn_c t = null;
      dat_t e;
      int b;
      trace($sformatf("TXDAT %s", dat_str(f)));
      for (int l = 0; l < IB_WR_LINES; l++)
        if (line_tab[l] != null && line_tab[l].dbid_in && line_tab[l].wtgt == f.tgtid &&
            line_tab[l].wdbid == f.txnid && !line_tab[l].home_retry) begin
          t = line_tab[l];
          break;
        end
      if (t == null) begin
        fail($sformatf("TXDAT write data for no write with that target and DBID: %s", dat_str(f)));
        return;
      end
      b = f.dataid[1];
      if (t.wsent[b]) begin
        fail($sformatf("TXDAT write beat %0d sent twice for %s", f.dataid, txn_str(t)));
        return;
      end
      if (b == 1 && !t.wsent[0])
        fail($sformatf("TXDAT write data DataID 2 before DataID 0 for %s", txn_str(t)));
      if (!(t.wbeat_in[0] && t.wbeat_in[1]) || t.wbeat_cycle[0] >= now || t.wbeat_cycle[1] >= now) begin
        fail($sformatf("TXDAT write data before both beats arrived from the link: %s", txn_str(t)));
        return;
      end
      if (t.dbid_cycle >= now)
        fail($sformatf("TXDAT write data before the home node's DBID arrived: %s", txn_str(t)));
      if (write_open != null && write_open != t)
        fail($sformatf("TXDAT write data of line %0d between the two beats of line %0d", t.line, write_open.line));
      e = t.wbeat[b];
      e.tgtid = t.wtgt;
      e.txnid = t.wdbid;
      e.srcid = f.srcid;
      e.homenid = 0;
      e.dbid = 0;
      if (pack_dat(e) != pack_dat(f) || !node_ok(f.srcid, t.link_cycle, now)) begin
        fail($sformatf("TXDAT write data\n      seen     %s\n      expected %s", dat_str(f), dat_str(e)));
        return;
      end
      // Snoop data that came in ahead of this line's last beat was taken
      // first, so it must also leave first
      if (snpdat_q.size() > 0 && snpdat_q[0].t_in < t.wbeat_cycle[0] && snpdat_q[0].t_in < t.wbeat_cycle[1]
          && !may_have_missed(snpdat_q[0]))
        fail($sformatf("TXDAT write data of %s sent while snoop data from cycle %0d waits", txn_str(t), snpdat_q[0].t_in));
      t.wsent[b] = 1;
      t.wsent_cycle[b] = now;
      write_open = b == 0 ? t : null;
      hit("write_data_sent");
      if (t.wsent[0] && t.wsent[1]) begin
        line_turn_taken(t);
        free_line(t);
        check_free(t);
      end
    endfunction

    // A write line is surely complete inside the gateway once the containers
    // of both beats have been retired and its DBIDResp has left the RXRSP
    // ingress queue, as the credits returned for them show
    function void update_line_turns();
      for (int l = 0; l < IB_WR_LINES; l++) begin
        txn_c t = line_tab[l];
        if (t == null || t.line_sure >= 0 || t.home_retry || !rx_depth_known)
          continue;
        if (!(t.wbeat_in[0] && t.wbeat_in[1] && t.dbid_in))
          continue;
        if (lrx_granted < RX_CONT_DEPTH + t.wbeat_container[0] || lrx_granted < RX_CONT_DEPTH + t.wbeat_container[1])
          continue;
        if (rx_granted[0] < rx_depth + t.dbid_flit)
          continue;
        t.line_sure = now + LINE_SLACK;
        trace($sformatf("write line %0d complete by cycle %0d", l, t.line_sure));
      end
    endfunction

    // Complete lines take turns, so no line goes twice while another has
    // been complete and waiting. The first two lines to start after a line
    // is complete may have been chosen before it was, so they are not counted.
    function void line_turn_taken(txn_c t);
      trace($sformatf("write line %0d sent from cycle %0d", t.line, t.wsent_cycle[0]));
      for (int l = 0; l < IB_WR_LINES; l++) begin
        txn_c u = line_tab[l];
        if (u == null || u == t || u.home_retry || u.wsent[0] || u.line_sure < 0 || u.line_sure >= t.wsent_cycle[0])
          continue;
        if (u.chosen_before < 2) begin
          u.chosen_before++;
          continue;
        end
        if (u.served.exists(t.line))
          fail($sformatf("TXDAT write line %0d sent twice while line %0d was complete and waiting since cycle %0d",
                         t.line, u.line, u.line_sure));
        else begin
          u.served[t.line] = 1;
          hit("write_line_waited_turn");
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // TXRSP
    // ------------------------------------------------------------------------

    function void on_txrsp(rsp_bits_t bits);
      rsp_t f = unpack_rsp(bits);
      trace($sformatf("TXRSP %s", rsp_str(f)));
      if (txch_avail[1] <= 0)
        fail("TXRSP flit sent without an L-credit");
      txch_avail[1]--;
      if (log_turns)
        txrsp_log.push_back(f.opcode == RSP_COMPACK ? 0 : 1);
      if (f.opcode inside {RSP_COMPACK, RSP_SNPRESP, RSP_SNPRESPFWDED})
        on_txrsp_link(f);
      else
        fail($sformatf("TXRSP flit with opcode %02h: %s", f.opcode, rsp_str(f)));
    endfunction

    // CompAcks and snoop responses from the link, in link order
    function void on_txrsp_link(rsp_t f);
      exp_c x;
      rsp_t e;
      bit [63:0] ok;
      bit miss_ok;
      while (snprsp_q.size() > 1 && may_have_missed(snprsp_q[0]) && !snprsp_match(snprsp_q[0], f)) begin
        void'(snprsp_q.pop_front());
        err[ERR_MAP_MISS] = 1;
        irq_change = now;
      end
      if (snprsp_q.size() == 0) begin
        fail($sformatf("TXRSP response that the link never sent: %s", rsp_str(f)));
        return;
      end
      x = snprsp_q.pop_front();
      e = x.rsp;
      e.srcid = f.srcid;
      e.tgtid = f.tgtid;
      rev_map(x.rev_link, x.t_in, now, ok, miss_ok);
      if (pack_rsp(e) != pack_rsp(f) || !node_ok(f.srcid, x.t_in, now) || f.tgtid[6] || !ok[f.tgtid[5:0]]) begin
        fail($sformatf("TXRSP response from the link\n      seen     %s\n      expected %s (TgtID from link ID %02h)",
                       rsp_str(f), rsp_str(x.rsp), x.rev_link));
        return;
      end
      hit(f.opcode == RSP_COMPACK ? "compack" : "snoop_response_sent");
      if (x.sent_case != "")
        hit(x.sent_case);
    endfunction

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    function void on_credits(core_out_t o);
      if (o.link_rx_credit) begin
        lrx_granted++;
        lrx_held++;
        if (enable_state == 0 && !credit_early) begin
          credit_early = 1;
          fail("link_rx credit while CTRL.ENABLE is 0");
        end
        if (first_lrx_credit < 0) begin
          first_lrx_credit = now;
          if (enable_state == 2 && now > enable_upto + 2)
            fail($sformatf("first link_rx credit in cycle %0d, more than 2 cycles after the write of CTRL.ENABLE completed (%0d)",
                           now, enable_upto));
          else if (enable_state != 0)
            hit("first_credit_in_time");
          if (enable_state != 0 && enable_from - release_cycle >= 20)
            hit("credit_withheld_until_enable");
        end
        if (lrx_held > RX_CONT_DEPTH)
          fail($sformatf("link layer holds %0d link_rx credits, more than the queue's %0d", lrx_held, RX_CONT_DEPTH));
      end
      if (o.rxrsp_lcrdv) rx_grant(0);
      if (o.rxdat_lcrdv) rx_grant(1);
      if (o.rxsnp_lcrdv) rx_grant(2);
    endfunction

    function void rx_grant(int ch);
      rx_out[ch]++;
      rx_granted[ch]++;
      if (rx_out[ch] > 12)
        fail($sformatf("RX channel %0d has %0d L-credits outstanding, more than any ingress queue", ch, rx_out[ch]));
      if (rx_depth_known && rx_out[ch] > rx_depth)
        fail($sformatf("RX channel %0d has %0d L-credits outstanding, more than the ingress depth %0d",
                       ch, rx_out[ch], rx_depth));
    endfunction

    // The crosspoint waits before its first RX flit, so the depth is learnt here
    function void learn_rx_depth();
      if (rx_out[0] != rx_out[1] || rx_out[1] != rx_out[2])
        fail($sformatf("RX channels granted %0d, %0d and %0d L-credits after activation", rx_out[0], rx_out[1], rx_out[2]));
      if (rx_out[0] < 6 || rx_out[0] > 12)
        fail($sformatf("RX channels granted %0d L-credits after activation, not 6 to 12", rx_out[0]));
      if (rx_depth_first != 0 && rx_out[0] != rx_depth_first)
        fail($sformatf("RX channels granted %0d L-credits after this reset and %0d after the first", rx_out[0], rx_depth_first));
      rx_depth = rx_out[0];
      rx_depth_known = 1;
      if (rx_depth_first == 0)
        rx_depth_first = rx_depth;
      hit("rx_depth_learnt");
    endfunction

    // ------------------------------------------------------------------------
    // Inputs of one cycle
    // ------------------------------------------------------------------------

    function void inputs(longint c, core_in_t i);
      now = c;
      ltx_avail += ltx_pend;
      ltx_pend = 0;
      for (int k = 0; k < 3; k++) begin
        txch_avail[k] += txch_pend[k];
        txch_pend[k] = 0;
      end
      if (in_reset)
        return;
      rxreq_prev = rxreq_now;
      rxreq_now = i.rxlinkactivereq;

      if (i.txlinkactiveack && !tx_run_seen) begin
        tx_run_seen = 1;
        tx_run_cycle = c;
      end
      if (i.link_tx_credit)
        ltx_pend++;
      if (i.txreq_lcrdv) txch_pend[0]++;
      if (i.txrsp_lcrdv) txch_pend[1]++;
      if (i.txdat_lcrdv) txch_pend[2]++;
      if (i.link_rx_valid)
        on_link_rx(i.link_rx_data);
      if (i.rxrsp_flitv) begin
        rx_out[0]--;
        rx_flits[0]++;
        on_rxrsp(unpack_rsp(i.rxrsp_flit));
      end
      if (i.rxdat_flitv) begin
        rx_out[1]--;
        rx_flits[1]++;
        on_rxdat(unpack_dat(i.rxdat_flit));
      end
      if (i.rxsnp_flitv) begin
        rx_out[2]--;
        rx_flits[2]++;
        on_rxsnp(unpack_snp(i.rxsnp_flit));
      end
    endfunction

    function void err_event_at(int bit_index, bit maybe);
      if (maybe)
        err_maybe[bit_index] = 1;
      else begin
        err[bit_index] = 1;
        err_event[bit_index] = now;
      end
      irq_change = now;
      hit($sformatf("error_flag_%0d", bit_index));
    endfunction

    // ------------------------------------------------------------------------
    // link_rx
    // ------------------------------------------------------------------------

    function void on_link_rx(cont_t c);
      int k = 0;
      rsp_t ack;
      bit carried = 0;
      int rsp_slots = 0;
      int dat_slot = 0;
      int dat_drop = DROP_NONE;
      lrx_sent++;
      lrx_held--;
      if (lrx_held < 0)
        fail("link layer sent a container without a credit (bench)");
      while (k < 4) begin
        bit [3:0] ty = slot_type(c, k);
        case (ty)
          SLOT_NONE: ;
          SLOT_REQ:  on_link_req(unpack_req(get_req(c, k)), get_gwcredit(c, k));
          SLOT_RSP: begin
            on_link_rx_rsp(unpack_rsp(get_rsp(c, k)));
            rsp_slots++;
          end
          SLOT_DAT: begin
            if (k >= 2)
              err_event_at(ERR_LINK_SLOT, 0);
            else begin
              dat_drop = on_link_rx_dat(unpack_dat(get_dat(c, k)));
              carried = carried_ack(c, k, ack);
              dat_slot = k;
              k += 2;
            end
          end
          default: err_event_at(ERR_LINK_SLOT, 0);
        endcase
        k++;
      end

      // A CompAck beside a data flit follows every RSP slot of its container.
      // It is lost with a data opcode that the gateway does not carry, and
      // sent on whatever else becomes of the data.
      if (carried) begin
        hit("compack_carried");
        case (dat_drop)
          DROP_LINK_OP:
            hit("compack_dropped_with_data_opcode");
          DROP_MAP_MISS:
            on_link_rx_rsp(ack, "compack_sent_beside_unmapped_snoop_data");
          DROP_WDATA_LINE:
            on_link_rx_rsp(ack, "compack_sent_beside_dropped_write_data");
          default: begin
            if (rsp_slots > 0)
              hit(is_snpdat(unpack_dat(get_dat(c, dat_slot)).opcode) ? "compack_beside_snoop_data_behind_rsp"
                                                                     : "compack_beside_write_data_behind_rsp");
            on_link_rx_rsp(ack);
          end
        endcase
      end
    endfunction

    function bit carried_ack(cont_t c, int k, output rsp_t ack);
      bit [3*SLOT_W-1:0] span = c[SLOT_W*k +: 3*SLOT_W];
      ack = '{default: 0};
      if (!span[354])
        return 0;
      ack.opcode = RSP_COMPACK;
      ack.tgtid = span[361:355];
      ack.txnid = span[373:362];
      ack.qos = span[377:374];
      return 1;
    endfunction

    function void on_link_req(req_t r, bit gw);
      txn_c t;
      if (kind_of(r.opcode) == KIND_X) begin
        err_event_at(ERR_LINK_OP, 0);
        return;
      end

      // A resend on a gateway credit needs a reserved slot of the resend store
      if (!r.allowretry && gw) begin
        if (slot_grants <= gw_resends_in) begin
          trace($sformatf("link_rx %s with gateway credit bit 1 and no slot reserved", req_str(r)));
          err_event_at(ERR_LINK_OP, 0);
          hit("gw_resend_without_slot");
          return;
        end
        gw_resends_in++;
      end
      t = new();
      t.id = next_id++;
      t.lreq = r;
      t.gwcredit = gw;
      t.kind = kind_of(r.opcode);
      t.cls = class_of(r.opcode);
      t.link_cycle = now;
      t.decision = UNDECIDED;
      pend.push_back(t);
      trace($sformatf("link_rx txn %0d %s gw%0d", t.id, req_str(r), gw));
    endfunction

    function void on_link_rx_rsp(rsp_t r, string sent_case = "");
      exp_c x;
      if (!(r.opcode inside {RSP_SNPRESP, RSP_SNPRESPFWDED, RSP_COMPACK})) begin
        err_event_at(ERR_LINK_OP, 0);
        return;
      end
      if (certain_miss(r.tgtid)) begin
        err_event_at(ERR_MAP_MISS, 0);
        return;
      end
      x = new();
      x.rsp = r;
      x.rev_link = r.tgtid;
      x.t_in = now;
      x.sent_case = sent_case;
      snprsp_q.push_back(x);
    endfunction

    // A miss is certain when no map write is in flight and no entry matches
    function bit certain_miss(bit [6:0] id);
      if (map_busy)
        return 0;
      foreach (node_map[j])
        if (node_map[j] == id)
          return 0;
      return 1;
    endfunction

    // A snoop response that may have been dropped for a map miss is let go
    // when the gateway sends a later one, or when the gateway is idle.
    function bit may_have_missed(exp_c x);
      bit [63:0] ok;
      bit miss_ok;
      rev_map(x.rev_link, x.t_in, now, ok, miss_ok);
      return miss_ok;
    endfunction

    function void settle_misses();
      while (rsp_q.size() > 0 && rsp_q[0].optional && rsp_q[0].t_in < now - 200) begin
        void'(rsp_q.pop_front());
        hit("enable_window_grant_dropped");
      end
      while (snprsp_q.size() > 0 && snprsp_q[0].t_in < now - 200 && may_have_missed(snprsp_q[0])) begin
        void'(snprsp_q.pop_front());
        err[ERR_MAP_MISS] = 1;
        irq_change = now;
        hit("map_miss_in_flight");
      end
      while (snpdat_q.size() > 0 && snpdat_q[0].t_in < now - 200 && may_have_missed(snpdat_q[0])) begin
        void'(snpdat_q.pop_front());
        err[ERR_MAP_MISS] = 1;
        irq_change = now;
        hit("map_miss_in_flight");
      end
    endfunction

    function int on_link_rx_dat(dat_t d);
      exp_c x;
      txn_c t;
      int b;
      if (is_snpdat(d.opcode)) begin
        if (certain_miss(d.tgtid)) begin
          err_event_at(ERR_MAP_MISS, 0);
          return DROP_MAP_MISS;
        end
        x = new();
        x.dat = d;
        x.rev_link = d.tgtid;
        x.t_in = now;
        snpdat_q.push_back(x);
        return DROP_NONE;
      end
      if (!is_wrdat(d.opcode)) begin
        err_event_at(ERR_LINK_OP, 0);
        return DROP_LINK_OP;
      end
      b = d.dataid[1];
      t = (d.txnid < IB_WR_LINES) ? line_tab[d.txnid] : null;
      trace($sformatf("link_rx write data line %0d id%0d for %s", d.txnid, d.dataid, t == null ? "none" : txn_str(t)));
      if (t == null || t.wbeat_in[b]) begin
        err_event_at(ERR_WDATA_LINE, 0);
        return DROP_WDATA_LINE;
      end
      t.wbeat[b] = d;
      t.wbeat_in[b] = 1;
      t.wbeat_cycle[b] = now;
      t.wbeat_container[b] = lrx_sent;
      if (t.home_retry)
        check_free(t);
      return DROP_NONE;
    endfunction

    // ------------------------------------------------------------------------
    // Mesh RX
    // ------------------------------------------------------------------------

    function txn_c entry_of(bit [11:0] txnid);
      if (txnid[11:8] != 0)
        return null;
      return entry_tab[txnid[7:0]];
    endfunction

    function void expect_restored(txn_c t, rsp_t r, bit [4:0] opcode);
      exp_c x = new();
      x.rsp = r;
      x.rsp.opcode = opcode;
      x.rsp.tgtid = t.lreq.srcid;
      x.rsp.txnid = t.lreq.txnid;
      x.map_src = r.srcid[5:0];
      x.t_in = now;
      x.t = t;
      rsp_q.push_back(x);
    endfunction

    // A home node's grant goes to a resend slot that waits for it, if any
    function bit slot_takes_grant(rsp_t r);
      int k = slot_key(r.srcid, r.pcrdtype);
      int waiting = 0;
      bit next_cycle = 0;
      for (int e = 0; e < 256; e++)
        if (entry_tab[e] != null && entry_tab[e].slot_wait && slot_key(entry_tab[e].slot_src, entry_tab[e].slot_type) == k) begin
          waiting++;
          if (entry_tab[e].slot_retry_cycle == now - 1)
            next_cycle = 1;
        end
      if (!slot_credit.exists(k))
        slot_credit[k] = 0;
      if (waiting <= slot_credit[k])
        return 0;
      slot_credit[k]++;
      if (next_cycle)
        hit("slot_grant_cycle_after_retryack");
      trace($sformatf("RXRSP grant from %02h type %0d taken by a resend slot", r.srcid, r.pcrdtype));
      hit("home_grant_taken_by_slot");
      return 1;
    endfunction

    // 0: CTRL.ENABLE is 0 when the flit is taken, 1: either, 2: it is 1.
    // The write takes effect between the start of its APB access and the
    // first link_rx credit or the end of the access, whichever is first.
    function int enable_seen();
      if (enable_state == 0)
        return 0;
      if (enable_state == 2 || first_lrx_credit >= 0)
        return 2;
      return 1;
    endfunction

    function void stale_drop(string what, bit maybe);
      err_event_at(c2c_tb_pkg::STALE_FLAG, maybe);
      hit(maybe ? "stale_either" : {"stale_", what});
    endfunction

    function string rsp_key(bit [4:0] opcode);
      case (opcode)
        RSP_COMP:         return "comp";
        RSP_COMPDBIDRESP: return "compdbidresp";
        RSP_DBIDRESP:     return "dbidresp";
        RSP_RESPSEPDATA:  return "respsepdata";
        RSP_READRECEIPT:  return "readreceipt";
        RSP_RETRYACK:     return "retryack";
        RSP_PCRDGRANT:    return "pcrdgrant";
        default:          return "other_rsp";
      endcase
    endfunction

    function void on_rxrsp(rsp_t r);
      txn_c t;
      bit bad = 0;
      int en = enable_seen();
      if (en != 2) begin
        trace($sformatf("RXRSP %s while CTRL.ENABLE is %s", rsp_str(r), en == 0 ? "0" : "being set"));
        stale_drop(rsp_key(r.opcode), en == 1);

        // Passed on if the write has already taken effect; no resend slot
        // can wait this soon after a reset
        if (en == 1 && r.opcode == RSP_PCRDGRANT) begin
          exp_c x = new();
          x.rsp = r;
          x.rsp.tgtid = 0;
          x.rsp.txnid = 0;
          x.map_src = r.srcid[5:0];
          x.t_in = now;
          x.optional = 1;
          rsp_q.push_back(x);
        end
        return;
      end
      if (r.opcode == RSP_PCRDGRANT) begin
        exp_c x;
        if (slot_takes_grant(r))
          return;
        x = new();
        x.rsp = r;
        x.rsp.tgtid = 0;
        x.rsp.txnid = 0;
        x.map_src = r.srcid[5:0];
        x.t_in = now;
        x.t = null;
        rsp_q.push_back(x);
        return;
      end
      t = entry_of(r.txnid);
      trace($sformatf("RXRSP %s to %s", rsp_str(r), t == null ? "no entry" : txn_str(t)));
      if (t == null) begin
        hit("rxrsp_unallocated_dropped");
        return;
      end
      case (r.opcode)
        RSP_COMP: begin
          if (t.kind == KIND_D) begin
            t.comp_in = 1;
            t.comp_srcid = r.srcid;
            t.comp_dbid = r.dbid;
            expect_restored(t, r, RSP_COMP);
          end else if (t.kind == KIND_W) begin
            t.comp_in = 1;
            expect_restored(t, r, RSP_COMP);
            check_free(t);
          end else
            bad = 1;
        end
        RSP_COMPDBIDRESP: begin
          if (t.kind == KIND_W) begin
            t.comp_in = 1;
            t.dbid_in = 1;
            t.dbid_cycle = now;
            t.dbid_flit = rx_flits[0];
            t.wtgt = r.srcid;
            t.wdbid = r.dbid;
            if (is_copyback(t.lreq.opcode)) begin
              expect_restored(t, r, RSP_COMPDBIDRESP);
              rsp_q[$].to_line = 1;
              hit("copyback_compdbidresp");
            end else
              expect_restored(t, r, RSP_COMP);
            hit("compdbidresp");
            if (!(t.wbeat_in[0] && t.wbeat_in[1]))
              hit("dbid_before_write_data");
          end else
            bad = 1;
        end
        RSP_DBIDRESP: begin
          if (t.kind == KIND_W) begin
            t.dbid_in = 1;
            t.dbid_cycle = now;
            t.dbid_flit = rx_flits[0];
            t.wtgt = r.srcid;
            t.wdbid = r.dbid;
            if (is_copyback(t.lreq.opcode)) begin
              expect_restored(t, r, RSP_DBIDRESP);
              rsp_q[$].to_line = 1;
              hit("copyback_dbidresp");
            end
            hit(t.wbeat_in[0] && t.wbeat_in[1] ? "dbid_after_write_data" : "dbid_before_write_data");
            if (t.comp_in)
              hit("comp_before_dbidresp");
          end else
            bad = 1;
        end
        RSP_RESPSEPDATA: begin
          if (t.kind == KIND_R) begin
            t.rsd_in = 1;
            t.rsd_cycle = now;
            t.rsd_srcid = r.srcid;
            t.rsd_dbid = r.dbid;
            expect_restored(t, r, RSP_RESPSEPDATA);
            hit(t.beats_in == 0 ? "rsd_before_data" : (t.beats_in == 1 ? "rsd_between_data" : "rsd_after_data"));
          end else
            bad = 1;
        end
        RSP_READRECEIPT: begin
          if (t.kind == KIND_R && t.lreq.order != 0 && !t.rr_in) begin
            t.rr_in = 1;
            t.rr_cycle = now;
            expect_restored(t, r, RSP_READRECEIPT);
            hit(t.beats_in == 2 ? "readreceipt_after_data" : "readreceipt");
            check_free(t);
          end else
            bad = 1;
        end
        RSP_RETRYACK: begin
          if (t.slot && !t.slot_resent && !t.slot_wait) begin
            // Kept in the resend store until the home node grants a credit
            t.slot_wait = 1;
            t.slot_retry_cycle = now;
            t.slot_src = r.srcid;
            t.slot_type = r.pcrdtype;
            hit("resend_slot_held");
            if (t.kind == KIND_W)
              hit("resend_slot_write_held");
          end else if (t.slot && t.slot_resent) begin
            // The resend went with AllowRetry 0, so the home node broke CHI
            trace($sformatf("RXRSP RetryAck for the resend of entry %0d dropped", t.entry));
            hit("retryack_for_resend_dropped");
            bad = 1;
          end else begin
            t.home_retry = 1;
            if (own_dbid(t)) begin
              hretry_owed++;
              last_owed = now;
            end
            hretry_in++;
            last_hretry_in = now;
            expect_restored(t, r, RSP_RETRYACK);
            hit("home_retryack");
            if (is_copyback(t.lreq.opcode))
              hit("home_retry_copyback");
            check_free(t);
          end
        end
        default: bad = 1;
      endcase
      if (bad)
        err_event_at(ERR_MESH_OP, 0);
    endfunction

    function void on_rxdat(dat_t d);
      txn_c t = entry_of(d.txnid);
      exp_c x;
      int en = enable_seen();
      if (en != 2) begin
        trace($sformatf("RXDAT %s while CTRL.ENABLE is %s", dat_str(d), en == 0 ? "0" : "being set"));
        stale_drop(d.opcode == DAT_COMPDATA ? "compdata" : (d.opcode == DAT_DATASEPRESP ? "datasepresp" : "other_dat"),
                   en == 1);
        return;
      end
      trace($sformatf("RXDAT %s to %s", dat_str(d), t == null ? "no entry" : txn_str(t)));
      if (t == null) begin
        hit("rxdat_unallocated_dropped");
        return;
      end
      if (!(d.opcode inside {DAT_COMPDATA, DAT_DATASEPRESP}) || t.kind != KIND_R) begin
        err_event_at(ERR_MESH_OP, 0);
        return;
      end
      x = new();
      x.dat = d;
      x.dat.tgtid = t.lreq.srcid;
      x.dat.txnid = t.lreq.txnid;
      x.dat.be = '1;
      x.map_src = d.srcid[5:0];
      x.map_home = d.homenid[5:0];
      x.t_in = now;
      x.t = t;
      rd_q.push_back(x);
      t.beats_in++;
      if (d.opcode == DAT_DATASEPRESP) begin
        t.dsr = 1;
        if (t.rsd_in && t.rsd_cycle == now)
          hit("rsd_same_cycle_as_data");
      end
    endfunction

    function void on_rxsnp(snp_t s);
      exp_c x = new();
      x.snp = s;
      x.map_src = s.srcid[5:0];
      x.t_in = now;
      snp_q.push_back(x);
    endfunction

    // A snoop that the home node sends only after the completion of a request
    function void snoop_follows(bit [11:0] snoop_txnid, bit [51:0] addr);
      txn_c t = by_addr.exists(addr) ? by_addr[addr] : null;
      snp_after[int'(snoop_txnid)] = 1;
      snp_after_cycle[int'(snoop_txnid)] = (t == null) ? now : t.complete_cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit mapped(bit [11:0] addr);
      if (addr[1:0] != 0)
        return 0;
      return addr inside {REG_CTRL, REG_STATUS, REG_ERR_STATUS, REG_IRQ_ENABLE, REG_CREDITS, REG_RETRY_WAIT1}
          || (addr >= REG_NODE_MAP && addr <= REG_NODE_MAP + 12'h0FC);
    endfunction

    function bit [31:0] strobe(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
      bit [31:0] v = old;
      for (int b = 0; b < 4; b++)
        if (strb[b])
          v[8*b +: 8] = data[8*b +: 8];
      return v;
    endfunction

    // A write may take effect at any time of its access, so the old value
    // stays valid upto the access ends
    int       wr_generation;
    int       wr_changed[$];

    function void apb_write_begin(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, longint t0);
      bit [31:0] v;
      hist_t h;
      wr_generation = generation;
      wr_changed.delete();
      if (!mapped(addr))
        return;
      h.from = t0;
      h.upto = NEVER;
      case (addr)
        REG_CTRL: begin
          v = strobe(ctrl, data, strb) & 32'h0001_7F7F;

          // ENABLE can only be set
          v[16] = v[16] | ctrl[16];
          if (v[16] && !ctrl[16]) begin
            enable_state = 1;
            enable_from = t0;
            hit("enable_written");
          end else if (ctrl[16] && strb[2] && !data[16])
            hit("enable_write_zero");
          if (v[6:0] != ctrl[6:0]) begin
            h.value = v[6:0];
            node_hist.push_back(h);
            wr_changed.push_back(-1);
          end
          if (v[14:8] != ctrl[14:8]) begin
            h.value = v[14:8];
            link_hist.push_back(h);
            wr_changed.push_back(-2);
          end
          ctrl = v;
        end
        REG_ERR_STATUS: begin
          if (strb[0]) begin
            err &= ~data[5:0];
            err_maybe &= ~data[5:0];
            err_clear = t0;
            irq_change = t0;
          end
        end
        REG_IRQ_ENABLE: begin
          if (strb[0]) begin
            irq_en = data[5:0];
            irq_change = t0;
          end
        end
        default: begin
          if (addr >= REG_NODE_MAP) begin
            int i = (addr - REG_NODE_MAP) >> 2;
            v = strobe({25'b0, node_map[i]}, data, strb);
            if (v[6:0] != node_map[i]) begin
              h.value = v[6:0];
              map_hist[i].push_back(h);
              node_map[i] = v[6:0];
              wr_changed.push_back(i);
              map_busy = 1;
            end
          end
        end
      endcase
    endfunction

    function void apb_write_end(longint t1);
      if (generation != wr_generation)
        return;
      if (enable_state == 1) begin
        enable_state = 2;
        enable_upto = t1;
      end
      foreach (wr_changed[k]) begin
        int i = wr_changed[k];
        if (i == -1)
          node_hist[node_hist.size() - 2].upto = t1;
        else if (i == -2)
          link_hist[link_hist.size() - 2].upto = t1;
        else
          map_hist[i][map_hist[i].size() - 2].upto = t1;
      end
      irq_change = t1;
      map_busy = 0;
      wr_changed.delete();
    endfunction

    // Checks a read. Dynamic fields are checked against what the bench knows
    // at the time: exactly when the gateway is idle, by range otherwise.
    // stable: nothing in flight can change the dynamic fields during the read
    function void apb_read_check(bit [11:0] addr, bit [31:0] data, bit slverr, bit stable,
                                 longint t0, longint t1);
      bit [31:0] e;
      if (!mapped(addr)) begin
        if (!slverr)
          fail($sformatf("APB read of unmapped address %03h completed without PSLVERR", addr));
        if (data != 0)
          fail($sformatf("APB read of unmapped address %03h returned PRDATA %08h with PSLVERR", addr, data));
        return;
      end
      if (slverr) begin
        fail($sformatf("APB read of %03h completed with PSLVERR", addr));
        return;
      end
      case (addr)
        REG_CTRL: e = ctrl;
        REG_STATUS: begin
          if (data[31:18] != 0 || data[15:9] != 0)
            fail($sformatf("STATUS reads %08h, reserved bits set", data));
          if (tx_run_seen && rx_ack_seen && (!data[16] || !data[17]))
            fail($sformatf("STATUS reads %08h, TX_RUN or RX_RUN 0 with both links in RUN", data));
          if (data[8:0] > 256)
            fail($sformatf("STATUS.FREE_COUNT reads %0d", data[8:0]));
          if (stable && data[8:0] != 256 - n_entries)
            fail($sformatf("STATUS.FREE_COUNT reads %0d, expected %0d", data[8:0], 256 - n_entries));
          if (stable)
            hit("status_exact");
          return;
        end
        REG_ERR_STATUS: begin
          bit [5:0] sure_mask;
          sure_mask = ~err_maybe;
          for (int b = 0; b < 6; b++)
            if (err_event[b] > t0 - 200)
              sure_mask[b] = 0;
          if (err_clear > t0 - 200)
            sure_mask = 0;
          if (data[31:6] != 0 || ((data[5:0] ^ err) & sure_mask) != 0)
            fail($sformatf("ERR_STATUS reads %08h, expected %02h (bits %02h checked)", data, err, sure_mask));
          return;
        end
        REG_IRQ_ENABLE: e = {26'b0, irq_en};
        REG_CREDITS: begin
          if (data[31:25] != 0 || data[15:9] != 0)
            fail($sformatf("CREDITS reads %08h, reserved bits set", data));
          if (stable && data[8:0] != 9'(own_grant[0] + own_grant[1] + hretry_out - ar0_taken))
            fail($sformatf("CREDITS.PCRD_RESERVE reads %0d, expected %0d", data[8:0],
                           own_grant[0] + own_grant[1] + hretry_out - ar0_taken));
          if (stable && data[24:16] != 9'(own_retry[0] - own_grant[0]))
            fail($sformatf("CREDITS.RETRY_WAIT0 reads %0d, expected %0d", data[24:16], own_retry[0] - own_grant[0]));
          if (stable && data != 0)
            hit("credits_nonzero_exact");
          return;
        end
        REG_RETRY_WAIT1: begin
          if (data[31:9] != 0)
            fail($sformatf("RETRY_WAIT1 reads %08h, reserved bits set", data));
          if (stable && data[8:0] != 9'(own_retry[1] - own_grant[1]))
            fail($sformatf("RETRY_WAIT1 reads %0d, expected %0d", data[8:0], own_retry[1] - own_grant[1]));
          return;
        end
        default: e = {25'b0, node_map[(addr - REG_NODE_MAP) >> 2]};
      endcase
      if (data != e)
        fail($sformatf("APB read of %03h returned %08h, expected %08h", addr, data, e));
    endfunction

    function bit irq_expected();
      return |((err | err_maybe) & irq_en);
    endfunction

    function bit irq_certain();
      return (err_maybe & irq_en) == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Quiescence
    // ------------------------------------------------------------------------

    function bit idle();
      settle_misses();
      return pend.size() == 0 && n_entries == 0 && n_lines == 0 && rd_q.size() == 0 &&
             rsp_q.size() == 0 && snp_q.size() == 0 && snpdat_q.size() == 0 &&
             snprsp_q.size() == 0 && own_grant[0] == own_retry[0] &&
             own_grant[1] == own_retry[1];
    endfunction

    function void report_open();
      $display("  open: pending %0d, entries %0d, lines %0d, read data %0d, responses %0d, snoops %0d, snoop data %0d, CompAcks and snoop responses %0d, retries %0d/%0d granted %0d/%0d",
               pend.size(), n_entries, n_lines, rd_q.size(), rsp_q.size(), snp_q.size(),
               snpdat_q.size(), snprsp_q.size(), own_retry[0], own_retry[1], own_grant[0], own_grant[1]);
      if (pend.size() > 0)
        $display("  first pending: %s", txn_str(pend[0]));
      for (int e = 0; e < 256; e++)
        if (entry_tab[e] != null) begin
          txn_c t = entry_tab[e];
          $display("  first entry in use: %0d %s beats %0d/%0d dsr %0d rsd %0d comp %0d dbid %0d wbeats %0d%0d sent %0d%0d retry %0d slot %0d%0d%0d",
                   e, txn_str(t), t.beats_in, t.beats_placed, t.dsr, t.rsd_in, t.comp_in, t.dbid_in,
                   t.wbeat_in[0], t.wbeat_in[1], t.wsent[0], t.wsent[1], t.home_retry, t.slot, t.slot_wait,
                   t.slot_resent);
          break;
        end
    endfunction

    // Credits once every flit has drained
    function void check_idle_credits();
      if (lrx_held != RX_CONT_DEPTH)
        fail($sformatf("link layer holds %0d link_rx credits when idle, expected %0d", lrx_held, RX_CONT_DEPTH));
      for (int ch = 0; ch < 3; ch++)
        if (rx_depth_known && rx_out[ch] != rx_depth)
          fail($sformatf("RX channel %0d has %0d L-credits when idle, expected %0d", ch, rx_out[ch], rx_depth));
    endfunction

  endclass

endpackage
