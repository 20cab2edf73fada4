// ============================================================================
// c2c_partners.sv   Link layer, remote requesters, crosspoint, home nodes
// ============================================================================

`timescale 1ns/1ps

package c2c_partners_pkg;

  import c2c_tb_pkg::*;
  import c2c_ref_model_pkg::*;

  function automatic int pick(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'($urandom_range(0, hi - lo));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  function automatic bit [255:0] random_data();
    bit [255:0] d;
    for (int w = 0; w < 8; w++)
      d[32*w +: 32] = $urandom();
    return d;
  endfunction

  // ==========================================================================
  // Remote side: link layer, requesters and the snoop responder
  // ==========================================================================

  localparam int R_WAIT     = 0;
  localparam int R_WAIT_GW  = 1;
  localparam int R_WAIT_HN  = 2;
  localparam int R_DONE     = 3;

  class rtxn_c;
    req_t     r;
    int       kind;
    int       cls;
    int       state;
    bit       got_dbid;
    bit [11:0] line;
    int       beats;
    bit       dsr;
    bit       rsd;
    bit       comp;
    int       sent_beats;
    bit [6:0] retry_src;
    bit [3:0] retry_type;
    dat_t     wd[2];
    longint   t_new;
    int       attempt;

    // Completion, as the requester sees it
    bit [6:0] ack_tgt;
    bit [11:0] ack_txnid;
    bit [6:0] rsd_src;
    bit [11:0] rsd_dbid;

    // Line state against snoops
    bit [2:0] cb_state;
    bit       snooped_away;
    bit       snoop_i;
    bit [11:0] snoop_i_txnid;
    longint   snoop_i_at;
  endclass

  typedef struct {
    req_t  r;
    bit    gw;
  } req_item_t;

  typedef struct {
    dat_t   d;
    rtxn_c  owner;
    int     attempt;
    longint due;
  } dat_item_t;

  typedef struct {
    rsp_t   r;
    longint due;
  } rsp_item_t;

  typedef struct {
    longint due;
    rsp_t   r;
    dat_t   d;
    snp_t   s;
  } sock_item_t;

  // Data response states
  localparam logic [2:0] ST_I    = 3'd0;
  localparam logic [2:0] ST_SC   = 3'd1;
  localparam logic [2:0] ST_UC   = 3'd2;
  localparam logic [2:0] ST_I_PD = 3'd4;
  localparam logic [2:0] ST_UD_PD = 3'd6;
  localparam logic [2:0] ST_SD_PD = 3'd7;

  class remote_side;

    c2c_ref_model model;
    longint   now;
    bit       active;

    // Link layer, one register each way
    bit       rx_credit_reg;
    int       rx_credits;
    bit       seen_rx_credit;
    int       tx_limit = 8;
    int       tx_granted;
    int       tx_returns;
    int       tx_seen;
    bit       tx_hold;
    int       tx_gap;
    longint   tx_last;

    // Outgoing flits
    req_item_t req_q[$];
    rsp_item_t rsp_q[$];
    dat_item_t dat_q[$];
    cont_t    raw_q[$];
    int       policy;           // 0 mixed, 1 request and data in each container, 2 one flit per container
    bit       hold_link;
    bit       hold_data;
    int       flip;
    int       containers;
    int       pair_containers;
    int       layout_q[$];
    bit [51:0] issued[$];
    longint   req_sent_at[bit [51:0]];

    // Requesters
    rtxn_c    outst[int];
    rtxn_c    wait_q[$];
    int       bank[int];
    bit [6:0] gw_ids[$];
    bit [11:0] next_txn[8];
    int       seq;
    longint   line_at[bit [51:0]];
    bit       gw_resent[bit [51:0]];
    int       ack_delay_min = 1;
    int       ack_delay_max = 6;
    int       carry_percent = 100;
    int       carried;
    int       wrong_line;

    // Inside the remote socket read data, responses and snoops travel on
    // channels of their own, so a snoop may overtake data sent before it
    sock_item_t sock_dat[$];
    sock_item_t sock_rsp[$];
    sock_item_t sock_snp[$];
    int       dat_lat_min = 0;
    int       dat_lat_max = 3;
    int       rsp_lat_min = 0;
    int       rsp_lat_max = 3;
    int       snp_lat_min = 0;
    int       snp_lat_max = 3;

    // Traffic generator
    bit       gen_on;
    int       gen_rate = 100;
    int       gen_limit = -1;
    int       gen_count;
    int       mix_r = 40;
    int       mix_d = 20;
    int       mix_w = 40;
    int       max_out = 64;
    int       req_q_max = 4;
    bit       alternate;
    bit       alt_state;
    bit [6:0] homes[$];
    bit [6:0] opcodes_r[$];
    bit [6:0] opcodes_d[$];
    bit [6:0] opcodes_w[$];
    int       eca_percent = 50;
    int       order_percent = 40;
    int       addr_high;
    int       wdata_delay_max;

    // Snoop responder
    int       snp_data_percent = 30;
    int       snp_delay_min = 2;
    int       snp_delay_max = 8;

    function new(c2c_ref_model m);
      model = m;
      gw_ids.push_back(7'h7F);
      default_opcodes();
      reset();
    endfunction

    function void default_opcodes();
      homes = '{7'd0, 7'd1, 7'd2, 7'd3, 7'd4, 7'd5, 7'd6, 7'd7};
      opcodes_r = '{OP_READSHARED, OP_READCLEAN, OP_READONCE, OP_READNOSNP, OP_READUNIQUE, OP_READNOTSHAREDDIRTY};
      opcodes_d = '{OP_CLEANSHARED, OP_CLEANINVALID, OP_MAKEINVALID, OP_CLEANUNIQUE, OP_MAKEUNIQUE, OP_EVICT};
      opcodes_w = '{OP_WRITEEVICTFULL, OP_WRITECLEANFULL, OP_WRITEUNIQUEPTL, OP_WRITEUNIQUEFULL,
                    OP_WRITEBACKPTL, OP_WRITEBACKFULL, OP_WRITENOSNPPTL, OP_WRITENOSNPFULL};
    endfunction

    function void fail(string msg);
      model.fail({"remote: ", msg});
    endfunction

    // The link layer shares rst_core_n with the gateway
    function void reset();
      active = 0;
      rx_credit_reg = 0;
      rx_credits = 0;
      seen_rx_credit = 0;
      tx_granted = 0;
      tx_returns = 0;
      tx_seen = 0;
      tx_last = -1000;
      req_q.delete();
      rsp_q.delete();
      dat_q.delete();
      raw_q.delete();
      outst.delete();
      wait_q.delete();
      bank.delete();
      line_at.delete();
      gw_resent.delete();
      sock_dat.delete();
      sock_rsp.delete();
      sock_snp.delete();
      for (int i = 0; i < 8; i++)
        next_txn[i] = 12'(pick(0, 4095));
      alt_state = 0;
      gen_count = 0;
    endfunction

    function int key(bit [6:0] src, bit [11:0] txnid);
      return int'(src) * 4096 + int'(txnid);
    endfunction

    function bit is_gw(bit [6:0] id);
      foreach (gw_ids[i])
        if (gw_ids[i] == id)
          return 1;
      return 0;
    endfunction

    function int outstanding();
      return outst.num();
    endfunction

    function bit quiet();
      return outst.num() == 0 && req_q.size() == 0 && rsp_q.size() == 0 && dat_q.size() == 0 &&
             raw_q.size() == 0 && wait_q.size() == 0 && sock_dat.size() == 0 && sock_rsp.size() == 0 &&
             sock_snp.size() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // New requests
    // ------------------------------------------------------------------------

    function bit [51:0] fresh_addr();
      bit [51:0] a;
      seq++;
      a = '0;
      a[51:40] = 12'(addr_high);
      a[39:6] = {$urandom_range(0, 255), 26'(seq)};
      return a;
    endfunction

    function rtxn_c issue(bit [6:0] opcode, bit [6:0] home, bit [51:0] addr, int eca = -1, int src_index = -1);
      rtxn_c t = new();
      int s;
      s = src_index < 0 ? pick(0, 7) : src_index;
      t.r.qos = 4'(pick(0, 15));
      t.r.tgtid = home;
      t.r.srcid = 7'h50 + 7'(s);
      do
        next_txn[s]++;
      while (outst.exists(key(t.r.srcid, next_txn[s])));
      t.r.txnid = next_txn[s];
      t.r.opcode = opcode;
      t.r.size = 3'd6;
      t.r.addr = addr;
      t.r.ns = 1'($urandom_range(0, 1));
      t.r.allowretry = 1;
      t.r.order = (opcode inside {OP_READNOSNP, OP_READONCE} && chance(order_percent)) ? 2'(pick(1, 3)) : 2'b00;
      t.r.pcrdtype = 0;
      t.r.memattr = 4'(pick(0, 15));
      t.r.snpattr = 1'($urandom_range(0, 1));
      t.kind = kind_of(opcode);
      t.cls = class_of(opcode);
      if (is_copyback(opcode))
        t.r.expcompack = 0;
      else if (eca >= 0)
        t.r.expcompack = 1'(eca);
      else if (opcode inside {OP_CLEANUNIQUE, OP_MAKEUNIQUE, OP_READUNIQUE, OP_READSHARED, OP_READCLEAN, OP_READNOTSHAREDDIRTY})
        t.r.expcompack = 1;
      else if (opcode == OP_EVICT)
        t.r.expcompack = 0;
      else
        t.r.expcompack = chance(eca_percent);
      t.r.excl = (opcode inside {OP_READSHARED, OP_CLEANUNIQUE, OP_READNOSNP}) ? chance(10) : 1'b0;
      t.state = R_WAIT;
      t.t_new = now;
      // A copy-back writes a dirty line, or a clean one for WriteEvictFull
      if (opcode == OP_WRITEEVICTFULL)
        t.cb_state = ST_UC;
      else
        t.cb_state = chance(50) ? ST_UD_PD : ST_SD_PD;
      for (int b = 0; b < 2; b++) begin
        t.wd[b].qos = t.r.qos;
        t.wd[b].tgtid = 7'h7F;
        t.wd[b].srcid = t.r.srcid;
        t.wd[b].homenid = 7'(pick(0, 127));
        t.wd[b].opcode = is_copyback(opcode) ? DAT_COPYBACKWRDATA : DAT_NONCOPYBACKWRDATA;
        t.wd[b].resperr = 2'(pick(0, 1));
        t.wd[b].resp = is_copyback(opcode) ? t.cb_state : ST_I;
        t.wd[b].dbid = 12'(pick(0, 4095));
        t.wd[b].ccid = 2'(addr[5:4]);
        t.wd[b].dataid = b == 0 ? 2'd0 : 2'd2;
        t.wd[b].be = is_partial(opcode) ? $urandom() : 32'hFFFF_FFFF;
        t.wd[b].data = random_data();
      end
      outst[key(t.r.srcid, t.r.txnid)] = t;
      issued.push_back(addr);
      send_req(t, 0);
      return t;
    endfunction

    function void send_req(rtxn_c t, bit gw);
      req_item_t it;
      it.r = t.r;
      it.gw = gw;
      req_q.push_back(it);
    endfunction

    function bit [6:0] pick_op(int kind);
      case (kind)
        KIND_R:  return opcodes_r[pick(0, opcodes_r.size() - 1)];
        KIND_D:  return opcodes_d[pick(0, opcodes_d.size() - 1)];
        default: return opcodes_w[pick(0, opcodes_w.size() - 1)];
      endcase
    endfunction

    function void generate_traffic();
      int kind;
      int roll;
      if (!gen_on || (gen_limit >= 0 && gen_count >= gen_limit))
        return;
      if (req_q.size() >= req_q_max || outst.num() >= max_out || !chance(gen_rate))
        return;
      if (alternate) begin
        kind = alt_state ? KIND_R : KIND_W;
        alt_state = !alt_state;
      end else begin
        roll = pick(0, mix_r + mix_d + mix_w - 1);
        kind = roll < mix_r ? KIND_R : (roll < mix_r + mix_d ? KIND_D : KIND_W);
      end
      void'(issue(pick_op(kind), homes[pick(0, homes.size() - 1)], fresh_addr()));
      gen_count++;
    endfunction

    // ------------------------------------------------------------------------
    // What the remote side receives on link_tx
    // ------------------------------------------------------------------------

    function void observe(core_out_t o);
      if (!active)
        return;
      if (o.link_rx_credit)
        rx_credit_reg = 1;
      if (o.link_tx_valid) begin
        tx_seen++;
        tx_returns++;
        receive(o.link_tx_data);
      end
      deliver();
    endfunction

    function void sock_push(ref sock_item_t q[$], input sock_item_t it, input int lo, input int hi);
      it.due = now + pick(lo, hi);
      if (q.size() > 0 && q[$].due > it.due)
        it.due = q[$].due;
      q.push_back(it);
    endfunction

    function void receive(cont_t c);
      sock_item_t it;
      for (int k = 0; k < 4; k++) begin
        bit [3:0] ty = slot_type(c, k);
        if (ty == SLOT_DAT) begin
          it.d = unpack_dat(get_dat(c, k));
          sock_push(sock_dat, it, dat_lat_min, dat_lat_max);
          k += 2;
        end else if (ty == SLOT_RSP) begin
          it.r = unpack_rsp(get_rsp(c, k));
          sock_push(sock_rsp, it, rsp_lat_min, rsp_lat_max);
        end else if (ty == SLOT_SNP) begin
          it.s = unpack_snp(get_snp(c, k));
          sock_push(sock_snp, it, snp_lat_min, snp_lat_max);
        end
      end
    endfunction

    function void deliver();
      while (sock_dat.size() > 0 && sock_dat[0].due <= now)
        on_dat(sock_dat.pop_front().d);
      while (sock_rsp.size() > 0 && sock_rsp[0].due <= now)
        on_rsp(sock_rsp.pop_front().r);
      while (sock_snp.size() > 0 && sock_snp[0].due <= now)
        on_snp(sock_snp.pop_front().s);
    endfunction

    function void finish_if_done(rtxn_c t);
      bit done;
      case (t.kind)
        KIND_R:  done = t.beats == 2 && (!t.dsr || t.rsd);
        KIND_D:  done = t.comp;
        default: done = t.comp && t.got_dbid && t.sent_beats == 2;
      endcase
      if (!done)
        return;
      t.state = R_DONE;
      outst.delete(key(t.r.srcid, t.r.txnid));
      if (t.kind == KIND_W) begin
        if (t.r.expcompack) begin
          line_at[t.r.addr] = now;
          send_compack(t);
          model.hit("remote_write_compack");
        end
        return;
      end
      if (t.snoop_i)
        fail($sformatf("requester %02h/%03h answered snoop %03h with SnpResp_I in cycle %0d and then got line %013h",
                       t.r.srcid, t.r.txnid, t.snoop_i_txnid, t.snoop_i_at, t.r.addr));
      line_at[t.r.addr] = now;
      if (t.r.expcompack)
        send_compack(t);
    endfunction

    // CompAck goes to the home node's link-side ID with its DBID
    function void send_compack(rtxn_c t);
      rsp_item_t it;
      it.r.qos = t.r.qos;
      it.r.tgtid = t.ack_tgt;
      it.r.srcid = t.r.srcid;
      it.r.txnid = t.ack_txnid;
      it.r.opcode = RSP_COMPACK;
      it.r.resperr = 0;
      it.r.resp = 0;
      it.r.fwdstate = 0;
      it.r.dbid = 0;
      it.r.pcrdtype = 0;
      it.due = now + pick(ack_delay_min, ack_delay_max);
      rsp_q.push_back(it);
      model.hit("remote_compack");
    endfunction

    function void on_dat(dat_t d);
      rtxn_c t;
      if (!outst.exists(key(d.tgtid, d.txnid)))
        return;
      t = outst[key(d.tgtid, d.txnid)];
      if (t.kind == KIND_R && d.data[51:0] != t.r.addr) begin
        wrong_line++;
        fail($sformatf("requester %02h/%03h of line %013h got read data of line %013h (opcode %0h, DBID %03h)",
                       t.r.srcid, t.r.txnid, t.r.addr, d.data[51:0], d.opcode, d.dbid));
      end
      t.beats++;
      if (d.opcode == DAT_DATASEPRESP)
        t.dsr = 1;
      else begin
        t.ack_tgt = d.homenid;
        t.ack_txnid = d.dbid;
      end
      if (t.dsr && t.rsd) begin
        t.ack_tgt = t.rsd_src;
        t.ack_txnid = t.rsd_dbid;
      end
      finish_if_done(t);
    endfunction

    // Write data follows a DBIDResp. A copy-back's data carries the state
    // that the requester holds once the home node has ordered the write.
    function void send_wdata(rtxn_c t, rsp_t r);
      t.got_dbid = 1;
      t.line = r.dbid;
      t.sent_beats = 0;
      for (int b = 0; b < 2; b++) begin
        dat_item_t it;
        it.d = t.wd[b];
        it.d.txnid = r.dbid;
        it.d.tgtid = r.srcid;
        if (is_copyback(t.r.opcode))
          it.d.resp = t.snooped_away ? ST_I : t.cb_state;
        it.owner = t;
        it.attempt = t.attempt;
        it.due = now + pick(0, wdata_delay_max);
        dat_q.push_back(it);
      end
      if (is_copyback(t.r.opcode) && t.snooped_away)
        model.hit("copyback_data_after_snoop");
    endfunction

    function void on_rsp(rsp_t r);
      rtxn_c t;
      bit gw = is_gw(r.srcid);
      if (r.opcode == RSP_PCRDGRANT) begin
        on_grant(r, gw);
        return;
      end
      if (!outst.exists(key(r.tgtid, r.txnid)))
        return;
      t = outst[key(r.tgtid, r.txnid)];
      if (r.opcode inside {RSP_DBIDRESP, RSP_COMPDBIDRESP} && is_copyback(t.r.opcode) && gw)
        fail($sformatf("DBIDResp (opcode %02h) for copy-back %s %02h/%03h came from the gateway, not the home node",
                       r.opcode, op_name(t.r.opcode), t.r.srcid, t.r.txnid));
      case (r.opcode)
        RSP_DBIDRESP:
          send_wdata(t, r);
        RSP_COMPDBIDRESP: begin
          t.comp = 1;
          send_wdata(t, r);
        end
        RSP_COMP: begin
          t.comp = 1;
          t.ack_tgt = r.srcid;
          t.ack_txnid = r.dbid;
          finish_if_done(t);
        end
        RSP_RESPSEPDATA: begin
          t.rsd = 1;
          t.rsd_src = r.srcid;
          t.rsd_dbid = r.dbid;
          t.ack_tgt = r.srcid;
          t.ack_txnid = r.dbid;
          finish_if_done(t);
        end
        RSP_READRECEIPT: ;
        RSP_RETRYACK: begin
          if (!t.r.allowretry)
            fail($sformatf("RetryAck from %02h for %s %02h/%03h, which was sent with AllowRetry 0",
                           r.srcid, op_name(t.r.opcode), t.r.srcid, t.r.txnid));
          // The same request goes again. A write's data for the gateway's
          // DBIDResp, which came first, is still owed and still sent.
          t.attempt++;
          t.beats = 0;
          t.dsr = 0;
          t.rsd = 0;
          t.comp = 0;
          t.got_dbid = 0;
          t.sent_beats = 0;
          t.snoop_i = 0;
          t.retry_type = r.pcrdtype;
          t.retry_src = r.srcid;
          t.state = gw ? R_WAIT_GW : R_WAIT_HN;
          if (!gw && bank.exists(key(r.srcid, 12'(r.pcrdtype))) && bank[key(r.srcid, 12'(r.pcrdtype))] > 0) begin
            bank[key(r.srcid, 12'(r.pcrdtype))]--;
            resend(t, 0);
          end else
            wait_q.push_back(t);
        end
        default: ;
      endcase
    endfunction

    function void resend(rtxn_c t, bit gw);
      t.r.allowretry = 0;
      t.r.pcrdtype = t.retry_type;
      t.state = R_WAIT;
      if (gw)
        gw_resent[t.r.addr] = 1;
      send_req(t, gw);
    endfunction

    function void on_grant(rsp_t r, bit gw);
      foreach (wait_q[i]) begin
        rtxn_c t = wait_q[i];
        if (gw && t.state == R_WAIT_GW && t.retry_type == r.pcrdtype) begin
          wait_q.delete(i);
          resend(t, 1);
          return;
        end
        if (!gw && t.state == R_WAIT_HN && t.retry_src == r.srcid && t.retry_type == r.pcrdtype) begin
          wait_q.delete(i);
          resend(t, 0);
          return;
        end
      end
      if (gw)
        fail($sformatf("gateway PCrdGrant of type %0d with no requester waiting for one", r.pcrdtype));
      else if (bank.exists(key(r.srcid, 12'(r.pcrdtype))))
        bank[key(r.srcid, 12'(r.pcrdtype))]++;
      else
        bank[key(r.srcid, 12'(r.pcrdtype))] = 1;
    endfunction

    // The requester that has a request in flight for the snooped line
    function rtxn_c line_owner(snp_t s);
      foreach (outst[k])
        if (outst[k].state == R_WAIT && outst[k].r.addr[51:6] == s.addr[48:3])
          return outst[k];
      return null;
    endfunction

    function void snoop_reply(snp_t s, bit data, bit [2:0] state, longint due);
      if (data) begin
        for (int b = 0; b < 2; b++) begin
          dat_item_t it;
          it.d.qos = s.qos;
          it.d.tgtid = s.srcid;
          it.d.srcid = 7'h5F;
          it.d.txnid = s.txnid;
          it.d.homenid = 7'(pick(0, 127));
          it.d.opcode = chance(70) ? DAT_SNPRESPDATA : (chance(50) ? DAT_SNPRESPDATAPTL : DAT_SNPRESPDATAFWDED);
          it.d.resperr = 0;
          it.d.resp = state;
          it.d.dbid = 12'(pick(0, 4095));
          it.d.ccid = 2'(pick(0, 3));
          it.d.dataid = b == 0 ? 2'd0 : 2'd2;
          it.d.be = it.d.opcode == DAT_SNPRESPDATAPTL ? $urandom() : 32'hFFFF_FFFF;
          it.d.data = random_data();
          it.owner = null;
          it.due = due;
          dat_q.push_back(it);
        end
      end else begin
        rsp_item_t it;
        it.r.qos = s.qos;
        it.r.tgtid = s.srcid;
        it.r.srcid = 7'h5F;
        it.r.txnid = s.txnid;
        it.r.opcode = chance(80) ? RSP_SNPRESP : RSP_SNPRESPFWDED;
        it.r.resperr = 0;
        it.r.resp = state;
        it.r.fwdstate = 3'(pick(0, 7));
        it.r.dbid = 12'(pick(0, 4095));
        it.r.pcrdtype = 0;
        it.due = due;
        rsp_q.push_back(it);
      end
    endfunction

    function void on_snp(snp_t s);
      longint due = now + pick(snp_delay_min, snp_delay_max);
      rtxn_c t = line_owner(s);
      if (t != null && is_copyback(t.r.opcode)) begin
        // A copy-back not yet ordered gives its line up to the snoop
        if (!t.got_dbid && !t.snooped_away) begin
          t.snooped_away = 1;
          snoop_reply(s, t.cb_state != ST_UC, t.cb_state != ST_UC ? ST_I_PD : ST_I, due);
          model.hit("copyback_snooped_before_dbid");
        end else
          snoop_reply(s, 0, ST_I, due);
        return;
      end
      if (t != null && t.r.opcode inside {OP_READSHARED, OP_READCLEAN, OP_READUNIQUE, OP_READNOTSHAREDDIRTY,
                                          OP_CLEANUNIQUE, OP_MAKEUNIQUE}) begin
        // The line is still on its way, so the requester holds nothing yet
        t.snoop_i = 1;
        t.snoop_i_txnid = s.txnid;
        t.snoop_i_at = now;
        snoop_reply(s, 0, ST_I, due);
        return;
      end
      snoop_reply(s, chance(snp_data_percent) || s.rettosrc, 3'(pick(0, 7)), due);
    endfunction

    // ------------------------------------------------------------------------
    // What the remote side sends on link_rx, and credits for link_tx
    // ------------------------------------------------------------------------

    function int ready_dat();
      if (hold_data)
        return -1;
      foreach (dat_q[i])
        if (dat_q[i].due <= now)
          return i;
      return -1;
    endfunction

    // Responses leave in any order once due, CompAcks and snoop responses alike
    function int ready_rsp();
      foreach (rsp_q[i])
        if (rsp_q[i].due <= now)
          return i;
      return -1;
    endfunction

    function void drive(ref core_in_t in);
      if (!active)
        return;
      generate_traffic();
      if (rx_credit_reg) begin
        rx_credits++;
        rx_credit_reg = 0;
        seen_rx_credit = 1;
      end
      if (rx_credits > 0 && !hold_link)
        pack(in);
      if (seen_rx_credit && !tx_hold && now >= tx_last + tx_gap) begin
        if (tx_granted < tx_limit) begin
          in.link_tx_credit = 1;
          tx_granted++;
          tx_last = now;
        end else if (tx_returns > 0) begin
          in.link_tx_credit = 1;
          tx_returns--;
          tx_last = now;
        end
      end
    endfunction

    function void take_dat(int i, ref cont_t c, input int slot);
      dat_item_t it = dat_q[i];
      dat_q.delete(i);
      put_dat(c, slot, it.d);

      // A CompAck that is due rides in the data flit's free bits
      if (chance(carry_percent))
        foreach (rsp_q[k])
          if (rsp_q[k].r.opcode == RSP_COMPACK && rsp_q[k].due <= now) begin
            put_dat_ack(c, slot, rsp_q[k].r);
            rsp_q.delete(k);
            carried++;
            break;
          end
      if (it.owner != null && it.attempt == it.owner.attempt) begin
        it.owner.sent_beats++;
        finish_if_done(it.owner);
      end
    endfunction

    // Owed CompAck beside a given data flit
    function bit compack_owed();
      foreach (rsp_q[k])
        if (rsp_q[k].r.opcode == RSP_COMPACK)
          return 1;
      return 0;
    endfunction

    function void carry_compack_beside(dat_t d, int slot);
      cont_t c = '0;
      foreach (rsp_q[k])
        if (rsp_q[k].r.opcode == RSP_COMPACK) begin
          put_dat(c, slot, d);
          put_dat_ack(c, slot, rsp_q[k].r);
          rsp_q.delete(k);
          raw_q.push_back(c);
          carried++;
          return;
        end
      fail("no CompAck owed to carry beside a data flit");
    endfunction

    // A request sent again waits until the data of every write whose
    // DBIDResp has come in has been sent
    function bit req_ready();
      if (req_q.size() == 0)
        return 0;
      if (req_q[0].r.allowretry)
        return 1;
      foreach (dat_q[i])
        if (dat_q[i].owner != null)
          return 0;
      return 1;
    endfunction

    function bit take_single(ref cont_t c, input int slot, input bit prefer_req);
      int r = ready_rsp();
      if (r >= 0 && !(prefer_req && req_ready())) begin
        put_rsp(c, slot, rsp_q[r].r);
        rsp_q.delete(r);
        return 1;
      end
      if (req_ready()) begin
        req_item_t it = req_q.pop_front();
        put_req(c, slot, it.r, it.gw);
        req_sent_at[it.r.addr] = now;
        return 1;
      end
      if (r >= 0) begin
        put_rsp(c, slot, rsp_q[r].r);
        rsp_q.delete(r);
        return 1;
      end
      return 0;
    endfunction

    function void pack(ref core_in_t in);
      cont_t c = '0;
      int d;
      bit any = 0;
      bit has_single;
      if (raw_q.size() > 0) begin
        c = raw_q.pop_front();
        any = 1;
      end else if (layout_q.size() > 0) begin
        // A fixed number of requests in slots from 0, for the directed cases
        if (req_q.size() < layout_q[0] || !req_ready())
          return;
        for (int k = layout_q.pop_front(); k > 0; k--)
          void'(take_single(c, 4 - k, 1));
        any = 1;
      end else begin
        d = ready_dat();
        has_single = req_ready() || ready_rsp() >= 0;
        if (policy == 1 && d >= 0 && has_single) begin
          flip++;
          if (flip[0]) begin
            take_dat(d, c, 0);
            void'(take_single(c, 3, 1));
          end else begin
            void'(take_single(c, 0, 1));
            take_dat(d, c, 1);
          end
          pair_containers++;
          any = 1;
        end else if (d >= 0 && (policy != 2 || !has_single || chance(50))) begin
          flip++;
          if (policy != 2 && has_single) begin
            if (flip[0]) begin
              take_dat(d, c, 0);
              void'(take_single(c, 3, chance(50)));
            end else begin
              void'(take_single(c, 0, chance(50)));
              take_dat(d, c, 1);
            end
          end else
            take_dat(d, c, flip[1] ? 1 : 0);
          any = 1;
        end else if (has_single) begin
          int n = policy == 0 ? pick(1, 4) : 1;
          int slot = pick(0, 4 - n);
          for (int k = 0; k < n; k++) begin
            if (take_single(c, slot, chance(50)))
              any = 1;
            slot += (slot < 3 && chance(80)) ? 1 : 0;
            if (k < n - 1 && slot_type(c, slot) != SLOT_NONE)
              break;
          end
        end
      end
      if (any) begin
        in.link_rx_valid = 1;
        in.link_rx_data = c;
        rx_credits--;
        containers++;
      end
    endfunction

  endclass

  // ==========================================================================
  // Crosspoint and home nodes
  // ==========================================================================

  localparam int CH_RSP = 0;
  localparam int CH_DAT = 1;
  localparam int CH_SNP = 2;

  // Read response forms
  localparam int RF_COMPDATA     = 0;
  localparam int RF_RSD_AFTER    = 1;
  localparam int RF_RSD_BEFORE   = 2;
  localparam int RF_RSD_WITH_1ST = 3;
  localparam int RF_RSD_WITH_2ND = 4;
  localparam int RF_RSD_BETWEEN  = 5;
  localparam int RF_RECEIPT      = 6;

  // Write response forms
  localparam int WF_COMPDBID     = 0;
  localparam int WF_DBID_COMP    = 1;
  localparam int WF_COMP_DBID    = 2;
  localparam int WF_COMP_AFTER   = 3;
  localparam int WF_LATE_DBID    = 4;
  localparam int WF_LATE_COMPDBID = 5;

  class htxn_c;
    int       entry;
    int       epoch;
    req_t     q;
    int       kind;
    bit [6:0] home;
    bit [6:0] data_tgt;
    bit [11:0] dbid;
    int       form;
    bit       swap;
    bit       held;
    int       wbeats;
    bit       comp_sent;
    bit       comp_after_data;
    bit       ack_due;
    bit       sent_all;
    bit       snoop_after_ack;
    bit       snoop_first;
    bit       line_snooped;
    bit [11:0] snoop_txnid;
  endclass

  class hitem_c;
    longint   due;
    int       seq;
    int       ch;
    rsp_t     r;
    dat_t     d;
    snp_t     s;
    htxn_c    owner;
    bit       last;
    int       epoch;
  endclass

  class hsnoop_c;
    longint   t;
    bit [11:0] txnid;
    bit [6:0] home;
    int       beats;
    htxn_c    waiting;
    bit       sent;
    int       sent_epoch;
  endclass

  class home_side;

    c2c_ref_model model;
    remote_side peer;
    longint   now;
    bit       active;
    int       seq;

    // Transactions taken before the last core reset have an older epoch
    int       epoch;

    // Link activation
    bit       txreq_seen;
    bit       txack;
    longint   tx_ack_cycle;
    bit       rx_run;
    longint   rx_run_cycle;
    bit       depth_done;
    int       learn_wait = 24;
    int       credit_wait;

    // TX channels, gateway to crosspoint
    int       tx_target[3];
    int       tx_out[3];
    bit       tx_hold[3];
    int       tx_gap;
    longint   tx_last[3];

    // RX channels, crosspoint to gateway
    int       rx_cred[3];
    bit       rx_hold[3];

    // Home nodes
    hitem_c   sched[$];
    htxn_c    by_dbid[int];
    hsnoop_c  snoops[int];
    bit       retried_addr[bit [51:0]];
    int       home_credit[int];
    int       next_dbid;
    int       next_snoop;
    int       outstanding;

    // Behaviour
    int       lat_min = 2;
    int       lat_max = 6;
    bit [6:0] rd_forms;
    bit [5:0] wr_forms;
    bit [5:0] cb_forms;
    int       retry_first;
    int       retry_percent;
    bit [51:0] retry_addrs[$];
    bit       retry_resent;
    bit       retry_resend_again;
    bit       retried_again[bit [51:0]];
    bit       stale_acks[int];
    int       grant_gap = -1;
    bit [6:0] snoop_homes[$];
    int       receipt_late_percent = 30;
    int       receipt_gap = -1;
    bit       hold_new;
    int       snoop_percent;
    bit       snoop_after_ack_unique;
    bit       wb_snoop_first;
    int       data_gap_max = 0;
    int       beat_swap_percent = 30;
    int       comp_gap_min = 0;
    int       comp_gap_max = 6;
    int       alt_target_percent = 25;
    int       rettosrc_percent = 20;

    function new(c2c_ref_model m);
      model = m;
      tx_target = '{8, 8, 8};
      rd_forms = 7'b0000001;
      wr_forms = 6'b000001;
      next_dbid = pick(0, 4095);
      next_snoop = pick(0, 2047);
      reset();
    endfunction

    function void fail(string msg);
      model.fail({"home: ", msg});
    endfunction

    // The crosspoint port shares rst_core_n with the gateway. The home
    // nodes behind it do not, so their transactions and the flits that
    // they have scheduled stay.
    function void reset();
      active = 0;
      txreq_seen = 0;
      txack = 0;
      rx_run = 0;
      depth_done = 0;
      tx_out = '{0, 0, 0};
      tx_last = '{-1000, -1000, -1000};
      rx_cred = '{0, 0, 0};
      credit_wait = pick(1, 5);
    endfunction

    // The gateway's reset has taken effect
    function void mark_old();
      epoch++;
    endfunction

    // Responses or data of a transaction from before the core reset that
    // the crosspoint has not yet delivered
    function bit old_pending();
      foreach (sched[i])
        if (sched[i].ch != CH_SNP && sched[i].epoch < epoch)
          return 1;
      return 0;
    endfunction

    // The system recovers the home nodes that still wait for a CompAck,
    // write data or a snoop response of a transaction from before the
    // reset. A snoop that the gateway took before its reset is lost.
    function void recover_old();
      int old[$];
      int lost[$];
      foreach (snoops[k]) begin
        if (snoops[k].waiting != null && snoops[k].waiting.epoch < epoch)
          snoops[k].waiting = null;
        if (snoops[k].sent && snoops[k].sent_epoch < epoch)
          lost.push_back(k);
      end
      foreach (lost[i])
        snoops.delete(lost[i]);
      foreach (by_dbid[k])
        if (by_dbid[k].epoch < epoch)
          old.push_back(k);
      foreach (old[i]) begin
        by_dbid.delete(old[i]);
        outstanding--;
      end
      if (old.size() > 0)
        model.hit("home_recovered_after_reset");
    endfunction

    // A snoop whose response was dropped for a map miss is not waited for;
    // the model decides whether the drop was allowed
    function bit quiet();
      foreach (snoops[k])
        if (snoops[k].waiting != null || snoops[k].t > now - 1000)
          return 0;
      return sched.size() == 0 && by_dbid.num() == 0;
    endfunction

    function void add(longint due, int ch, htxn_c owner, rsp_t r, dat_t d, snp_t s);
      hitem_c it = new();
      it.due = due;
      it.seq = seq++;
      it.ch = ch;
      it.r = r;
      it.d = d;
      it.s = s;
      it.owner = owner;
      it.epoch = owner != null ? owner.epoch : epoch;
      sched.push_back(it);
    endfunction

    function void add_rsp(longint due, htxn_c h, bit [4:0] opcode, bit [6:0] src, bit [11:0] dbid);
      rsp_t r;
      dat_t d;
      snp_t s;
      r.qos = h.q.qos;
      r.tgtid = h.q.srcid;
      r.srcid = src;
      r.txnid = 12'(h.entry);
      r.opcode = opcode;
      r.resperr = 2'(chance(10) ? 1 : 0);
      r.resp = 3'(pick(0, 7));
      r.fwdstate = 0;
      r.dbid = dbid;
      r.pcrdtype = 0;
      add(due, CH_RSP, h, r, d, s);
    endfunction

    function void add_beat(longint due, htxn_c h, bit [3:0] opcode, int beat);
      rsp_t r;
      dat_t d;
      snp_t s;
      d.qos = h.q.qos;
      d.tgtid = h.q.srcid;
      d.srcid = h.home;
      d.txnid = 12'(h.entry);
      d.homenid = h.home;
      d.opcode = opcode;
      d.resperr = 2'(chance(5) ? 2 : 0);
      d.resp = 3'(pick(0, 7));
      d.dbid = h.dbid;
      d.ccid = 2'(pick(0, 3));
      d.dataid = (beat != 0) != h.swap ? 2'd2 : 2'd0;
      d.be = $urandom();
      d.data = random_data();

      // Read data names its line, so a requester can tell another line's data
      d.data[51:0] = h.q.addr;
      add(due, CH_DAT, h, r, d, s);
    endfunction

    // DBIDs stay in use until CompAck, which may wait for spare link slots
    function bit [11:0] alloc_dbid();
      if (by_dbid.num() >= 4000) begin
        fail("home nodes ran out of DBIDs");
        return 12'(next_dbid);
      end
      do
        next_dbid = (next_dbid + 1) % 4096;
      while (by_dbid.exists(next_dbid));
      return 12'(next_dbid);
    endfunction

    function int pick_form(bit [6:0] forms, int n);
      int f;
      if (forms == 0)
        return 0;
      do
        f = pick(0, n - 1);
      while (!forms[f]);
      return f;
    endfunction

    // ------------------------------------------------------------------------
    // Snoops
    // ------------------------------------------------------------------------

    function bit [11:0] send_snoop(bit [6:0] home, bit [51:0] addr, bit [4:0] opcode, longint due,
                                   htxn_c waiting = null);
      rsp_t r;
      dat_t d;
      snp_t s;
      hsnoop_c sn = new();
      // A line whose requester owes CompAck is not snooped before it arrives
      foreach (by_dbid[k])
        if (by_dbid[k].ack_due && by_dbid[k].q.addr[51:6] == addr[51:6])
          fail($sformatf("home %0d snoops line %013h before the CompAck of its requester", home, addr));
      do
        next_snoop = (next_snoop + 1) % 2048;
      while (snoops.exists(next_snoop + 2048));
      s.qos = 4'(pick(0, 15));
      s.srcid = home;
      s.txnid = 12'(next_snoop + 2048);
      s.fwdnid = 7'(pick(0, 127));
      s.fwdtxnid = 12'(pick(0, 4095));
      s.opcode = opcode;
      s.addr = addr[51:3];
      s.ns = 1'($urandom_range(0, 1));
      s.donotgotosd = 1'($urandom_range(0, 1));
      s.rettosrc = chance(rettosrc_percent);
      sn.txnid = s.txnid;
      sn.t = due;
      sn.home = home;
      sn.waiting = waiting;
      snoops[int'(s.txnid)] = sn;
      add(due, CH_SNP, null, r, d, s);
      return s.txnid;
    endfunction

    function void snoop_done(hsnoop_c sn);
      snoops.delete(int'(sn.txnid));
      if (sn.waiting != null) begin
        sn.waiting.snoop_first = 0;
        plan_write(sn.waiting, now + pick(1, 4));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Requests from the gateway
    // ------------------------------------------------------------------------

    function void on_txreq(req_t q);
      htxn_c h = new();
      longint d;
      int p;
      h.entry = q.txnid[7:0];
      h.epoch = epoch;
      h.q = q;
      h.kind = kind_of(q.opcode);
      h.home = q.tgtid;
      h.held = hold_new;
      d = now + pick(lat_min, lat_max);
      if (!q.allowretry) begin
        int k = int'(q.tgtid) * 16 + int'(q.pcrdtype);
        if (!home_credit.exists(k) || home_credit[k] == 0)
          fail($sformatf("request with AllowRetry 0 and PCrdType %0d without a credit from home %0d", q.pcrdtype, q.tgtid));
        else
          home_credit[k]--;

        // A faulty home node retries the resend once more, then serves it
        if (retry_resend_again && peer.gw_resent.exists(q.addr) && !retried_again.exists(q.addr)) begin
          rsp_t r;
          dat_t dd;
          snp_t ss;
          retried_again[q.addr] = 1;
          r = '{qos: q.qos, tgtid: q.srcid, srcid: q.tgtid, txnid: q.txnid, opcode: RSP_RETRYACK,
                resperr: 0, resp: 0, fwdstate: 0, dbid: 0, pcrdtype: 4'(pick(0, 3))};
          add(d, CH_RSP, h, r, dd, ss);
          d += 2;
          model.hit("home_retried_resend_again");
        end
      end else if ((retry_first && !retried_addr.exists(q.addr)) || chance(retry_percent) ||
                   (q.addr inside {retry_addrs} && !retried_addr.exists(q.addr)) ||
                   (retry_resent && peer.gw_resent.exists(q.addr) && !retried_addr.exists(q.addr))) begin
        rsp_t r;
        rsp_t g;
        dat_t dd;
        snp_t ss;
        retried_addr[q.addr] = 1;
        p = pick(0, 3);
        r.qos = q.qos;
        r.tgtid = q.srcid;
        r.srcid = q.tgtid;
        r.txnid = q.txnid;
        r.opcode = RSP_RETRYACK;
        r.resperr = 0;
        r.resp = 0;
        r.fwdstate = 0;
        r.dbid = 0;
        r.pcrdtype = 4'(p);
        g = r;
        g.opcode = RSP_PCRDGRANT;
        g.txnid = 0;
        // The grant always follows its RetryAck on RXRSP, and is held with it
        add(d, CH_RSP, h, r, dd, ss);
        if (grant_gap >= 0)
          add(d + grant_gap, CH_RSP, h, g, dd, ss);
        else
          add(chance(30) ? d : d + pick(1, 12), CH_RSP, h, g, dd, ss);
        h.sent_all = 1;
        return;
      end else if (q.allowretry && retry_first)
        retried_addr.delete(q.addr);
      h.dbid = alloc_dbid();
      by_dbid[int'(h.dbid)] = h;
      outstanding++;
      case (h.kind)
        KIND_R: plan_read(h, d);
        KIND_D: begin
          h.ack_due = q.expcompack;
          add_rsp(d, h, RSP_COMP, h.home, h.dbid);
        end
        default: begin
          // A write that asks for CompAck gets every response from its home node
          h.ack_due = q.expcompack && !is_copyback(q.opcode);
          h.data_tgt = (chance(alt_target_percent) && !h.ack_due) ? (h.home ^ 7'h20) : h.home;
          if (wb_snoop_first && is_copyback(q.opcode)) begin
            h.snoop_first = 1;
            h.line_snooped = 1;
            h.snoop_txnid = send_snoop(h.home, q.addr, 5'h09, now + pick(0, 3), h);
          end else
            plan_write(h, d);
        end
      endcase
      if (snoop_after_ack_unique && q.expcompack && q.opcode inside {OP_CLEANUNIQUE, OP_READUNIQUE, OP_MAKEUNIQUE})
        h.snoop_after_ack = 1;
    endfunction

    function void plan_read(htxn_c h, longint d);
      int f = pick_form(rd_forms, 7);
      int g = pick(1, 1 + data_gap_max);
      bit [3:0] op = (f == RF_COMPDATA || f == RF_RECEIPT) ? DAT_COMPDATA : DAT_DATASEPRESP;
      longint last = d + g;
      // A read with Order not 0 gets a ReadReceipt, before, with or after its
      // data, or receipt_gap cycles after all its other flits
      if (h.q.order != 0 && receipt_gap < 0)
        add_rsp(chance(receipt_late_percent) ? d + pick(2, 12) : d + pick(0, 1), h, RSP_READRECEIPT, h.home, 0);
      h.ack_due = h.q.expcompack;
      h.form = f;
      // CHI leaves the order of the two beats free
      h.swap = chance(beat_swap_percent);
      case (f)
        RF_RSD_AFTER: begin
          add_beat(d, h, op, 0);
          add_beat(d + g, h, op, 1);
          last = d + g + pick(0, 4);
          add_rsp(last, h, RSP_RESPSEPDATA, h.home, h.dbid);
        end
        RF_RSD_BEFORE: begin
          add_rsp(d, h, RSP_RESPSEPDATA, h.home, h.dbid);
          add_beat(d + pick(1, 4), h, op, 0);
          add_beat(d + 4 + g, h, op, 1);
          last = d + 4 + g;
        end
        RF_RSD_WITH_1ST: begin
          add_rsp(d, h, RSP_RESPSEPDATA, h.home, h.dbid);
          add_beat(d, h, op, 0);
          add_beat(d + g, h, op, 1);
        end
        RF_RSD_WITH_2ND: begin
          add_beat(d, h, op, 0);
          add_beat(d + g, h, op, 1);
          add_rsp(d + g, h, RSP_RESPSEPDATA, h.home, h.dbid);
        end
        RF_RSD_BETWEEN: begin
          add_beat(d, h, op, 0);
          add_rsp(d + 1, h, RSP_RESPSEPDATA, h.home, h.dbid);
          add_beat(d + 2 + g, h, op, 1);
          last = d + 2 + g;
        end
        default: begin
          add_beat(d, h, op, 0);
          add_beat(d + g, h, op, 1);
        end
      endcase
      if (h.q.order != 0 && receipt_gap >= 0)
        add_rsp(last + receipt_gap, h, RSP_READRECEIPT, h.home, 0);
    endfunction

    // Copy-backs take their own forms when cb_forms names any
    function void plan_write(htxn_c h, longint d);
      int f = pick_form({1'b0, (is_copyback(h.q.opcode) && cb_forms != 0) ? cb_forms : wr_forms}, 6);
      h.form = f;
      case (f)
        WF_DBID_COMP: begin
          add_rsp(d, h, RSP_DBIDRESP, h.data_tgt, h.dbid);
          add_rsp(d + pick(comp_gap_min, comp_gap_max), h, RSP_COMP, h.home, h.dbid);
        end
        WF_COMP_DBID: begin
          add_rsp(d, h, RSP_COMP, h.home, h.dbid);
          add_rsp(d + pick(1, 6), h, RSP_DBIDRESP, h.data_tgt, h.dbid);
        end
        WF_COMP_AFTER: begin
          add_rsp(d, h, RSP_DBIDRESP, h.data_tgt, h.dbid);
          h.comp_after_data = 1;
        end
        WF_LATE_DBID: begin
          add_rsp(d + 40, h, RSP_DBIDRESP, h.data_tgt, h.dbid);
          add_rsp(d + 41, h, RSP_COMP, h.home, h.dbid);
        end
        WF_LATE_COMPDBID: add_rsp(d + 40, h, RSP_COMPDBIDRESP, h.data_tgt, h.dbid);
        default: add_rsp(d, h, RSP_COMPDBIDRESP, h.data_tgt, h.dbid);
      endcase
    endfunction

    function void maybe_done(htxn_c h);
      if (!h.sent_all)
        return;
      if (h.ack_due)
        return;
      if (h.kind == KIND_W && (h.wbeats < 2 || !h.comp_sent))
        return;
      if (by_dbid.exists(int'(h.dbid)) && by_dbid[int'(h.dbid)] == h) begin
        by_dbid.delete(int'(h.dbid));
        outstanding--;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Flits from the gateway
    // ------------------------------------------------------------------------

    function void observe(core_out_t o);
      if (!active)
        return;
      if (o.txlinkactivereq)
        txreq_seen = 1;
      if (o.rxlinkactiveack && !rx_run) begin
        rx_run = 1;
        rx_run_cycle = now;
      end
      if (o.rxrsp_lcrdv) rx_cred[CH_RSP]++;
      if (o.rxdat_lcrdv) rx_cred[CH_DAT]++;
      if (o.rxsnp_lcrdv) rx_cred[CH_SNP]++;
      if (o.txreq_flitv) begin
        tx_out[0]--;
        on_txreq(unpack_req(o.txreq_flit));
      end
      if (o.txrsp_flitv) begin
        tx_out[1]--;
        on_txrsp(unpack_rsp(o.txrsp_flit));
      end
      if (o.txdat_flitv) begin
        tx_out[2]--;
        on_txdat(unpack_dat(o.txdat_flit));
      end
    endfunction

    function void on_txrsp(rsp_t r);
      if (r.opcode == RSP_COMPACK) begin
        htxn_c h;
        if (!by_dbid.exists(int'(r.txnid)) && stale_acks.exists(int'(r.txnid))) begin
          stale_acks.delete(int'(r.txnid));
          model.hit("home_compack_after_reset");
          return;
        end
        if (!by_dbid.exists(int'(r.txnid))) begin
          fail($sformatf("CompAck for DBID %03h that no home node gave", r.txnid));
          return;
        end
        h = by_dbid[int'(r.txnid)];
        if (!h.ack_due || r.tgtid != h.home) begin
          fail($sformatf("CompAck to %02h for DBID %03h not expected", r.tgtid, r.txnid));
          return;
        end
        if (!peer.line_at.exists(h.q.addr) || peer.line_at[h.q.addr] > now)
          fail($sformatf("CompAck for DBID %03h (%s, line %013h) before the remote requester has its completion",
                         r.txnid, op_name(h.q.opcode), h.q.addr));
        else
          peer.line_at.delete(h.q.addr);
        h.ack_due = 0;
        model.hit("home_compack");
        if (h.kind == KIND_W)
          model.hit("home_compack_write");
        if (h.snoop_after_ack) begin
          bit [11:0] id = send_snoop(h.home, h.q.addr, 5'h07, now + pick(1, 3));
          model.snoop_follows(id, h.q.addr);
        end
        maybe_done(h);
        return;
      end
      if (snoops.exists(int'(r.txnid)))
        snoop_done(snoops[int'(r.txnid)]);
    endfunction

    function void on_txdat(dat_t d);
      if (is_snpdat(d.opcode)) begin
        if (snoops.exists(int'(d.txnid))) begin
          hsnoop_c sn = snoops[int'(d.txnid)];
          sn.beats++;
          if (sn.beats == 2)
            snoop_done(sn);
        end
        return;
      end
      if (by_dbid.exists(int'(d.txnid))) begin
        htxn_c h = by_dbid[int'(d.txnid)];
        if (h.kind != KIND_W || d.tgtid != h.data_tgt)
          return;
        if (is_copyback(h.q.opcode) && d.opcode != DAT_COPYBACKWRDATA)
          fail($sformatf("%s data with opcode %0h, expected CopyBackWrData", op_name(h.q.opcode), d.opcode));
        if (is_copyback(h.q.opcode) && h.line_snooped) begin
          if (d.resp != ST_I)
            fail($sformatf("%s data for line %013h with Resp %0d after the home node's snoop took the line, expected Resp I",
                           op_name(h.q.opcode), h.q.addr, d.resp));
          else
            model.hit("copyback_resp_i_after_snoop");
        end
        h.wbeats++;
        if (h.wbeats == 2 && h.comp_after_data)
          add_rsp(now + pick(1, 4), h, RSP_COMP, h.home, h.dbid);
        maybe_done(h);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Credits and flits towards the gateway
    // ------------------------------------------------------------------------

    // Held responses keep their spacing and start from now
    function void release_where(int lo, int hi, bit all, bit old_only = 0);
      htxn_c owners[$];
      foreach (sched[i]) begin
        htxn_c h = sched[i].owner;
        if (h != null && h.held && (all || (h.entry >= lo && h.entry <= hi)) && (!old_only || h.epoch < epoch)) begin
          h.held = 0;
          owners.push_back(h);
        end
      end
      foreach (owners[k]) begin
        longint first = -1;
        foreach (sched[i])
          if (sched[i].owner == owners[k] && (first < 0 || sched[i].due < first))
            first = sched[i].due;
        foreach (sched[i])
          if (sched[i].owner == owners[k] && first < now)
            sched[i].due = sched[i].due + (now - first);
      end
    endfunction

    function void release_all();
      release_where(0, 255, 1);
      hold_new = 0;
    endfunction

    function void release_entries(int lo, int hi);
      release_where(lo, hi, 0);
    endfunction

    function void release_old();
      release_where(0, 255, 1, 1);
    endfunction

    function int next_item(int ch);
      int best = -1;
      foreach (sched[i])
        if (sched[i].ch == ch && sched[i].due <= now && !(sched[i].owner != null && sched[i].owner.held))
          if (best < 0 || sched[i].due < sched[best].due || (sched[i].due == sched[best].due && sched[i].seq < sched[best].seq))
            best = i;
      return best;
    endfunction

    function void sent(hitem_c it);
      htxn_c h = it.owner;
      if (it.ch == CH_SNP && snoops.exists(int'(it.s.txnid))) begin
        snoops[int'(it.s.txnid)].sent = 1;
        snoops[int'(it.s.txnid)].sent_epoch = epoch;
      end
      if (it.ch == CH_RSP && it.r.opcode == RSP_PCRDGRANT) begin
        int k = int'(it.r.srcid) * 16 + int'(it.r.pcrdtype);
        home_credit[k] = home_credit.exists(k) ? home_credit[k] + 1 : 1;
      end
      if (h == null)
        return;
      if (it.ch == CH_RSP && it.r.opcode inside {RSP_COMP, RSP_COMPDBIDRESP})
        h.comp_sent = 1;
      foreach (sched[i])
        if (sched[i].owner == h)
          return;
      h.sent_all = 1;
      maybe_done(h);
    endfunction

    function void drive(ref core_in_t in);
      if (!active)
        return;
      in.rxsactive = 1;
      in.txlinkactiveack = txack;
      if (txreq_seen && !txack)
        tx_ack_cycle = now;
      txack = txreq_seen;
      in.rxlinkactivereq = 1;
      in.rxrsp_flitpend = rx_run;
      in.rxdat_flitpend = rx_run;
      in.rxsnp_flitpend = rx_run;
      // The crosspoint is in RUN from its acknowledge, so it may grant
      // L-credits from that cycle on, before the gateway is in RUN
      if (in.txlinkactiveack && now >= tx_ack_cycle + credit_wait) begin
        bit grant[3];
        for (int ch = 0; ch < 3; ch++) begin
          grant[ch] = !tx_hold[ch] && tx_out[ch] < tx_target[ch] && now >= tx_last[ch] + tx_gap;
          if (grant[ch]) begin
            tx_out[ch]++;
            tx_last[ch] = now;
          end
        end
        in.txreq_lcrdv = grant[0];
        in.txrsp_lcrdv = grant[1];
        in.txdat_lcrdv = grant[2];
      end
      if (!rx_run)
        return;
      if (!depth_done) begin
        if (now < rx_run_cycle + learn_wait || model.in_reset)
          return;
        model.learn_rx_depth();
        depth_done = 1;
      end
      for (int ch = 0; ch < 3; ch++) begin
        int i;
        if (rx_cred[ch] == 0 || rx_hold[ch])
          continue;
        i = next_item(ch);
        if (i < 0)
          continue;
        begin
          hitem_c it = sched[i];
          sched.delete(i);
          rx_cred[ch]--;
          case (ch)
            CH_RSP: begin in.rxrsp_flitv = 1; in.rxrsp_flit = pack_rsp(it.r); end
            CH_DAT: begin in.rxdat_flitv = 1; in.rxdat_flit = pack_dat(it.d); end
            default: begin in.rxsnp_flitv = 1; in.rxsnp_flit = pack_snp(it.s); end
          endcase
          sent(it);
        end
      end
    endfunction

    // Random snoops, half of them from any of the 64 home node IDs
    function void generate_snoops(bit [6:0] homes[$]);
      bit [6:0] from;
      if (snoop_percent == 0 || !chance(snoop_percent) || snoops.num() >= 64)
        return;
      if (snoop_homes.size() > 0)
        homes = snoop_homes;
      from = chance(50) ? 7'(pick(0, 63)) : homes[pick(0, homes.size() - 1)];
      void'(send_snoop(from, {12'hABC, 34'($urandom), 6'b0}, 5'(pick(1, 12)), now));
    endfunction

  endclass

endpackage
