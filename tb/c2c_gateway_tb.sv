// ============================================================================
// c2c_gateway_tb.sv Self-checking top-level testbench of the gateway
// ============================================================================

`timescale 1ns/1ps

module c2c_gateway_tb;

  import c2c_tb_pkg::*;
  import c2c_ref_model_pkg::*;
  import c2c_partners_pkg::*;

  // ==========================================================================
  // Ports of the gateway
  // ==========================================================================

  logic               clk_core;
  logic               clk_apb;
  logic               rst_core_n;
  logic               rst_apb_n;

  logic               link_rx_valid;
  logic [CONT_W-1:0]  link_rx_data;
  logic               link_rx_credit;
  logic               link_tx_valid;
  logic [CONT_W-1:0]  link_tx_data;
  logic               link_tx_credit;

  logic               mesh_txsactive;
  logic               mesh_rxsactive;
  logic               mesh_txlinkactivereq;
  logic               mesh_txlinkactiveack;
  logic               mesh_rxlinkactivereq;
  logic               mesh_rxlinkactiveack;

  logic               mesh_txreq_flitpend;
  logic               mesh_txreq_flitv;
  logic [REQ_W-1:0]   mesh_txreq_flit;
  logic               mesh_txreq_lcrdv;
  logic               mesh_txrsp_flitpend;
  logic               mesh_txrsp_flitv;
  logic [RSP_W-1:0]   mesh_txrsp_flit;
  logic               mesh_txrsp_lcrdv;
  logic               mesh_txdat_flitpend;
  logic               mesh_txdat_flitv;
  logic [DAT_W-1:0]   mesh_txdat_flit;
  logic               mesh_txdat_lcrdv;

  logic               mesh_rxrsp_flitpend;
  logic               mesh_rxrsp_flitv;
  logic [RSP_W-1:0]   mesh_rxrsp_flit;
  logic               mesh_rxrsp_lcrdv;
  logic               mesh_rxdat_flitpend;
  logic               mesh_rxdat_flitv;
  logic [DAT_W-1:0]   mesh_rxdat_flit;
  logic               mesh_rxdat_lcrdv;
  logic               mesh_rxsnp_flitpend;
  logic               mesh_rxsnp_flitv;
  logic [SNP_W-1:0]   mesh_rxsnp_flit;
  logic               mesh_rxsnp_lcrdv;

  logic               apb_psel;
  logic               apb_penable;
  logic               apb_pwrite;
  logic [11:0]        apb_paddr;
  logic [31:0]        apb_pwdata;
  logic [3:0]         apb_pstrb;
  logic [2:0]         apb_pprot;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic               apb_irq;

  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  c2c_gateway dut (
    .clk_core             (clk_core),
    .clk_apb              (clk_apb),
    .rst_core_n           (rst_core_n),
    .rst_apb_n            (rst_apb_n),
    .link_rx_valid        (link_rx_valid),
    .link_rx_data         (link_rx_data),
    .link_rx_credit       (link_rx_credit),
    .link_tx_valid        (link_tx_valid),
    .link_tx_data         (link_tx_data),
    .link_tx_credit       (link_tx_credit),
    .mesh_txsactive       (mesh_txsactive),
    .mesh_rxsactive       (mesh_rxsactive),
    .mesh_txlinkactivereq (mesh_txlinkactivereq),
    .mesh_txlinkactiveack (mesh_txlinkactiveack),
    .mesh_rxlinkactivereq (mesh_rxlinkactivereq),
    .mesh_rxlinkactiveack (mesh_rxlinkactiveack),
    .mesh_txreq_flitpend  (mesh_txreq_flitpend),
    .mesh_txreq_flitv     (mesh_txreq_flitv),
    .mesh_txreq_flit      (mesh_txreq_flit),
    .mesh_txreq_lcrdv     (mesh_txreq_lcrdv),
    .mesh_txrsp_flitpend  (mesh_txrsp_flitpend),
    .mesh_txrsp_flitv     (mesh_txrsp_flitv),
    .mesh_txrsp_flit      (mesh_txrsp_flit),
    .mesh_txrsp_lcrdv     (mesh_txrsp_lcrdv),
    .mesh_txdat_flitpend  (mesh_txdat_flitpend),
    .mesh_txdat_flitv     (mesh_txdat_flitv),
    .mesh_txdat_flit      (mesh_txdat_flit),
    .mesh_txdat_lcrdv     (mesh_txdat_lcrdv),
    .mesh_rxrsp_flitpend  (mesh_rxrsp_flitpend),
    .mesh_rxrsp_flitv     (mesh_rxrsp_flitv),
    .mesh_rxrsp_flit      (mesh_rxrsp_flit),
    .mesh_rxrsp_lcrdv     (mesh_rxrsp_lcrdv),
    .mesh_rxdat_flitpend  (mesh_rxdat_flitpend),
    .mesh_rxdat_flitv     (mesh_rxdat_flitv),
    .mesh_rxdat_flit      (mesh_rxdat_flit),
    .mesh_rxdat_lcrdv     (mesh_rxdat_lcrdv),
    .mesh_rxsnp_flitpend  (mesh_rxsnp_flitpend),
    .mesh_rxsnp_flitv     (mesh_rxsnp_flitv),
    .mesh_rxsnp_flit      (mesh_rxsnp_flit),
    .mesh_rxsnp_lcrdv     (mesh_rxsnp_lcrdv),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_apb starts at an odd offset, so its edges walk across clk_core
  realtime core_high;
  realtime core_low;

  initial begin
    real period_ns;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $floor(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    clk_core = 0;
    forever begin
      #(core_low) clk_core = 1;
      #(core_high) clk_core = 0;
    end
  end

  initial begin
    clk_apb = 0;
    #3.217;
    forever begin
      #5.0 clk_apb = 1;
      #5.0 clk_apb = 0;
    end
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  c2c_ref_model model;
  remote_side   remote;
  home_side     home;
  string        test_name = "workload";
  string        case_name = "";
  int           seed = 1;
  longint       cycle = 0;
  longint       max_cycles = 60000;
  bit           finished = 0;

  // ==========================================================================
  // Core reset phases
  // ==========================================================================

  // The gateway leaves reset at the third clk_core edge after rst_core_n
  // rises, and the link layer and the crosspoint leave it with the gateway.
  bit       core_in_reset = 1;
  int       assert_edges = 0;
  int       release_edges = 0;
  int       phase_now = 1;
  int       phase_prev = 1;
  bit       partners_prev = 0;
  longint   core_release_cycle = 0;
  realtime  core_assert_time = 0;
  realtime  core_release_time = 1.0e9;
  int       core_resets = 0;

  always @(negedge rst_core_n) begin
    if (cycle > 0) begin
      core_in_reset = 1;
      assert_edges = 0;
      release_edges = 0;
      core_assert_time = $realtime;
      core_release_time = 1.0e9;
      model.core_reset(cycle);
      core_resets++;
    end
  end

  // The link layer and the crosspoint see the reset through their own
  // synchronizers, so they keep sending until the third edge after it falls,
  // as long as the gateway may.
  function automatic void core_reset_edge();
    if (!rst_core_n) begin
      assert_edges++;
      release_edges = 0;
      if (assert_edges == 3) begin
        remote.reset();
        home.reset();
        home.mark_old();
      end
      phase_now = assert_edges >= 3 ? 2 : 1;
    end else if (core_in_reset) begin
      release_edges++;
      if (release_edges >= 3 && assert_edges >= 3) begin
        core_in_reset = 0;
        core_release_cycle = cycle;
        core_release_time = $realtime;
        model.core_release(cycle);
        remote.reset();
        home.reset();
        remote.active = 1;
        home.active = 1;
        phase_now = 0;
      end else
        phase_now = assert_edges >= 3 ? 2 : 1;
    end else
      phase_now = 0;
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  // Latency probe, first events after arming
  bit       probe_on = 0;
  longint   probe_rxdat = -1;
  longint   probe_rxrsp = -1;
  longint   probe_ltx_dat = -1;
  longint   probe_ltx_rsp = -1;
  longint   txreq_at[bit [51:0]];
  longint   alloc_prev = 0;
  int       alloc_below = 0;

  // Throughput window
  bit       window_on = 0;
  longint   win_cycles = 0;
  longint   win_txreq = 0;
  longint   win_txdat = 0;
  longint   win_msg = 0;
  longint   win_dat = 0;
  longint   win_rx = 0;
  longint   win_rx_pairs = 0;

  // Starvation seen at the ports
  int       starve[string];

  // Link credits come back this many cycles after the probed read data
  int       bp_release_delay = -1;

  function automatic core_out_t sample();
    core_out_t o;
    o.link_rx_credit  = link_rx_credit;
    o.link_tx_valid   = link_tx_valid;
    o.link_tx_data    = link_tx_data;
    o.txsactive       = mesh_txsactive;
    o.txlinkactivereq = mesh_txlinkactivereq;
    o.rxlinkactiveack = mesh_rxlinkactiveack;
    o.txreq_flitpend  = mesh_txreq_flitpend;
    o.txreq_flitv     = mesh_txreq_flitv;
    o.txreq_flit      = mesh_txreq_flit;
    o.txrsp_flitpend  = mesh_txrsp_flitpend;
    o.txrsp_flitv     = mesh_txrsp_flitv;
    o.txrsp_flit      = mesh_txrsp_flit;
    o.txdat_flitpend  = mesh_txdat_flitpend;
    o.txdat_flitv     = mesh_txdat_flitv;
    o.txdat_flit      = mesh_txdat_flit;
    o.rxrsp_lcrdv     = mesh_rxrsp_lcrdv;
    o.rxdat_lcrdv     = mesh_rxdat_lcrdv;
    o.rxsnp_lcrdv     = mesh_rxsnp_lcrdv;
    return o;
  endfunction

  function automatic bit outputs_unknown();
    return $isunknown({link_rx_credit, link_tx_valid, mesh_txsactive, mesh_txlinkactivereq,
                       mesh_rxlinkactiveack, mesh_txreq_flitpend, mesh_txreq_flitv,
                       mesh_txrsp_flitpend, mesh_txrsp_flitv, mesh_txdat_flitpend, mesh_txdat_flitv,
                       mesh_rxrsp_lcrdv, mesh_rxdat_lcrdv, mesh_rxsnp_lcrdv})
        || (link_tx_valid && $isunknown(link_tx_data))
        || (mesh_txreq_flitv && $isunknown(mesh_txreq_flit))
        || (mesh_txrsp_flitv && $isunknown(mesh_txrsp_flit))
        || (mesh_txdat_flitv && $isunknown(mesh_txdat_flit));
  endfunction

  function automatic void count_starve(string key);
    if (starve.exists(key))
      starve[key]++;
    else
      starve[key] = 1;
  endfunction

  function automatic void observe_probes(core_out_t o, core_in_t i);
    if (o.txreq_flitv) begin
      req_t r = unpack_req(o.txreq_flit);
      if (probe_on)
        txreq_at[r.addr] = cycle - 1;
      if (r.txnid < alloc_prev)
        alloc_below++;
      alloc_prev = r.txnid;
    end
    if (probe_on) begin
      if (i.rxdat_flitv && probe_rxdat < 0)
        probe_rxdat = cycle;
      if (i.rxrsp_flitv && probe_rxrsp < 0)
        probe_rxrsp = cycle;
      if (o.link_tx_valid && slot_type(o.link_tx_data, 0) == SLOT_DAT && probe_ltx_dat < 0)
        probe_ltx_dat = cycle - 1;
      if (o.link_tx_valid && slot_type(o.link_tx_data, 0) == SLOT_RSP && probe_ltx_rsp < 0)
        probe_ltx_rsp = cycle - 1;
    end
    if (window_on) begin
      win_cycles++;
      if (o.txreq_flitv) win_txreq++;
      if (o.txdat_flitv) win_txdat++;
      if (o.link_tx_valid) begin
        for (int k = 0; k < 4; k++) begin
          bit [3:0] t = slot_type(o.link_tx_data, k);
          if (t == SLOT_DAT) begin
            win_dat++;
            k += 2;
          end else if (t == SLOT_RSP || t == SLOT_SNP)
            win_msg++;
        end
      end
      if (i.link_rx_valid) begin
        bit has_req = 0;
        bit has_dat = 0;
        for (int k = 0; k < 4; k++) begin
          if (slot_type(i.link_rx_data, k) == SLOT_REQ) has_req = 1;
          if (slot_type(i.link_rx_data, k) == SLOT_DAT) has_dat = 1;
        end
        win_rx++;
        if (has_req && has_dat)
          win_rx_pairs++;
      end
    end
    if (phase_prev == 0) begin
      if (model.ltx_avail == 0 && !o.link_tx_valid && (model.rd_q.size() + model.rsp_q.size() + model.snp_q.size()) > 0)
        count_starve("link_tx");
      if (model.txch_avail[0] == 0 && model.pend.size() > 0)
        count_starve("txreq");
      if (model.txch_avail[1] == 0 && model.snprsp_q.size() > 0)
        count_starve("txrsp");
      if (model.txch_avail[2] == 0 && (model.snpdat_q.size() > 0 || model.n_lines > 0))
        count_starve("txdat");
      if (remote.active && remote.rx_credits == 0 && remote.req_q.size() > 0)
        count_starve("link_rx");
      if (home.active && home.depth_done) begin
        if (home.rx_cred[CH_RSP] == 0 && home.next_item(CH_RSP) >= 0) count_starve("rxrsp");
        if (home.rx_cred[CH_DAT] == 0 && home.next_item(CH_DAT) >= 0) count_starve("rxdat");
        if (home.rx_cred[CH_SNP] == 0 && home.next_item(CH_SNP) >= 0) count_starve("rxsnp");
      end
    end
  endfunction

  always @(posedge clk_core) begin
    core_out_t o;
    core_in_t  i;
    bit        partners_now;
    cycle++;
    o = sample();
    // TX credits granted in the cycle of the fall of rst_core_n or later,
    // before the gateway's own reset has taken effect
    if (!rst_core_n && core_in_reset && assert_edges < 3)
      repeat (int'(mesh_txreq_lcrdv) + int'(mesh_txrsp_lcrdv) + int'(mesh_txdat_lcrdv))
        model.hit("tx_credit_at_reset_fall");
    if (phase_prev == 0 && outputs_unknown())
      model.fail("an output is unknown after reset");
    model.outputs(cycle - 1, o, phase_prev);
    remote.now = cycle;
    home.now = cycle;
    if (partners_prev && remote.active) begin
      remote.observe(o);
      home.observe(o);
    end
    core_reset_edge();
    partners_now = remote.active;
    i = idle_inputs();
    if (bp_release_delay >= 0 && probe_rxdat >= 0 && cycle >= probe_rxdat + bp_release_delay)
      remote.tx_hold = 0;
    if (partners_now) begin
      remote.drive(i);
      home.drive(i);
      home.generate_snoops(remote.homes);
    end
    model.inputs(cycle, i);
    observe_probes(o, i);
    link_rx_valid        <= i.link_rx_valid;
    link_rx_data         <= i.link_rx_data;
    link_tx_credit       <= i.link_tx_credit;
    mesh_rxsactive       <= i.rxsactive;
    mesh_txlinkactiveack <= i.txlinkactiveack;
    mesh_rxlinkactivereq <= i.rxlinkactivereq;
    mesh_txreq_lcrdv     <= i.txreq_lcrdv;
    mesh_txrsp_lcrdv     <= i.txrsp_lcrdv;
    mesh_txdat_lcrdv     <= i.txdat_lcrdv;
    mesh_rxrsp_flitpend  <= i.rxrsp_flitpend;
    mesh_rxrsp_flitv     <= i.rxrsp_flitv;
    mesh_rxrsp_flit      <= i.rxrsp_flit;
    mesh_rxdat_flitpend  <= i.rxdat_flitpend;
    mesh_rxdat_flitv     <= i.rxdat_flitv;
    mesh_rxdat_flit      <= i.rxdat_flit;
    mesh_rxsnp_flitpend  <= i.rxsnp_flitpend;
    mesh_rxsnp_flitv     <= i.rxsnp_flitv;
    mesh_rxsnp_flit      <= i.rxsnp_flit;
    phase_prev = phase_now;
    partners_prev = partners_now;
    if (model.errors > model.print_limit && !finished)
      finish_run("too many failures");
    if (cycle > max_cycles && !finished) begin
      model.fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run("watchdog");
    end
  end

  initial begin
    link_rx_valid = 0;
    link_rx_data = '0;
    link_tx_credit = 0;
    mesh_rxsactive = 0;
    mesh_txlinkactiveack = 0;
    mesh_rxlinkactivereq = 0;
    mesh_txreq_lcrdv = 0;
    mesh_txrsp_lcrdv = 0;
    mesh_txdat_lcrdv = 0;
    mesh_rxrsp_flitpend = 0;
    mesh_rxrsp_flitv = 0;
    mesh_rxrsp_flit = '0;
    mesh_rxdat_flitpend = 0;
    mesh_rxdat_flitv = 0;
    mesh_rxdat_flit = '0;
    mesh_rxsnp_flitpend = 0;
    mesh_rxsnp_flitv = 0;
    mesh_rxsnp_flit = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  end

  // ==========================================================================
  // APB master and the APB domain checks
  // ==========================================================================

  bit       apb_in_reset = 1;
  int       apb_assert_edges = 0;
  int       apb_release_edges = 0;
  bit       apb_outputs_reset = 0;
  int       apb_out_of_reset = 0;
  int       apb_accesses = 0;
  int       apb_waits = 0;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  always @(negedge rst_apb_n) begin
    apb_in_reset = 1;
    apb_assert_edges = 0;
    apb_release_edges = 0;
    apb_out_of_reset = 0;
  end

  always @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_assert_edges++;
      if (apb_assert_edges > 3)
        apb_outputs_reset = 1;
    end else if (apb_in_reset) begin
      apb_release_edges++;
      if (apb_release_edges >= 3) begin
        apb_in_reset = 0;
        apb_outputs_reset = 0;
      end
    end else
      apb_out_of_reset++;
    if (apb_outputs_reset && cycle > 0 && (apb_pready || apb_pslverr || apb_prdata != 0 || apb_irq))
      model.fail($sformatf("APB outputs not 0 in APB reset (pready %0d pslverr %0d prdata %08h irq %0d)",
                           apb_pready, apb_pslverr, apb_prdata, apb_irq));
    if (!apb_in_reset && apb_out_of_reset > 6 && !core_in_reset && cycle - model.irq_change > 100 &&
        model.irq_certain() && cycle - core_release_cycle > 100) begin
      if (apb_irq !== model.irq_expected())
        model.fail($sformatf("apb_irq is %0d, expected %0d (flags %02h, enables %02h)",
                             apb_irq, model.irq_expected(), model.err, model.irq_en));
      else if (apb_irq)
        model.hit("irq_seen");
    end
  end

  // One APB transfer. A write is given to the model unless it is known to
  // have no effect.
  task automatic apb_xfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          input bit [3:0] strb, output bit [31:0] rdata, output bit slverr,
                          input bit tell_model = 1, input bit at_edge = 0);
    int waits;
    longint t0;
    if (!at_edge)
      @(posedge clk_apb);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : $urandom();
    apb_pstrb <= write ? strb : 4'b0000;
    apb_pprot <= 3'($urandom_range(0, 7));
    t0 = cycle;
    if (write && tell_model)
      model.apb_write_begin(addr, wdata, strb, t0);
    @(posedge clk_apb);
    apb_penable <= 1;
    waits = 0;
    do begin
      @(posedge clk_apb);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_waits = waits - 1;
    apb_psel <= 0;
    apb_penable <= 0;
    if (write && tell_model)
      model.apb_write_end(cycle);
    apb_accesses++;
    if (waits >= 200)
      model.fail($sformatf("APB access to %03h never completed", addr));
    if ((write || slverr) && rdata != 0)
      model.fail($sformatf("APB %s of %03h returned PRDATA %08h", write ? "write" : "error", addr, rdata));
  endtask

  // Wait states of an access that the core domain answered normally
  function automatic void check_waits(bit [11:0] addr);
    if (apb_waits != 4)
      model.fail($sformatf("APB access to %03h took %0d wait states, expected 4", addr, apb_waits));
  endfunction

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF,
                          input bit at_edge = 0);
    bit [31:0] r;
    bit e;
    apb_xfer(1, addr, data, strb, r, e, 1, at_edge);
    if (e != !model.mapped(addr))
      model.fail($sformatf("APB write to %03h completed with PSLVERR %0d", addr, e));
    if (!e)
      check_waits(addr);
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, input bit stable = 0,
                          input bit at_edge = 0);
    bit e;
    longint t0 = cycle;
    apb_xfer(0, addr, 0, 0, data, e, 1, at_edge);
    model.apb_read_check(addr, data, e, stable, t0, cycle);
    if (!e)
      check_waits(addr);
  endtask

  task automatic apb_check(input bit [11:0] addr, input bit stable = 0, input bit at_edge = 0);
    bit [31:0] d;
    apb_read(addr, d, stable, at_edge);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // Resets change away from the clock edges so the edge counts are exact
  task automatic reset_all();
    if (cycle > 0) begin
      @(posedge clk_core);
      #0.3;
    end
    rst_core_n = 0;
    rst_apb_n = 0;
    wait_cycles(12);
    #0.2 rst_core_n = 1;
    #3.1 rst_apb_n = 1;
    enable_gateway();
    wait_until_links_up();
  endtask

  // Software sets CTRL.ENABLE after every core reset, once the home nodes
  // hold nothing that the gateway sent them before it. Held responses of
  // those transactions go after old_delay cycles, unless the caller lets
  // them go itself.
  task automatic enable_gateway(int old_delay = 16, bit release_old = 1);
    int n = 0;
    while (core_in_reset || apb_in_reset)
      @(posedge clk_core);
    wait_cycles(old_delay);
    if (release_old)
      home.release_old();
    while (home.old_pending() && n < 6000) begin
      @(posedge clk_core);
      n++;
    end
    if (n >= 6000)
      model.fail("home nodes still hold responses from before the core reset");
    home.recover_old();

    // The bridge answers with PSLVERR until 3 clk_apb cycles after the core
    // leaves reset
    while (cycle - core_release_cycle < 48)
      @(posedge clk_core);
    apb_check(REG_CTRL);
    apb_write(REG_CTRL, 32'h0001_0000, 4'b0100);
  endtask

  task automatic wait_until_links_up();
    int n = 0;
    while (!(home.active && home.depth_done && remote.seen_rx_credit) && n < 400) begin
      @(posedge clk_core);
      n++;
    end
    if (n >= 400)
      model.fail("links did not come up after reset");
    wait_cycles(4);
  endtask

  function automatic bit all_quiet();
    return model.idle() && remote.quiet() && home.quiet();
  endfunction

  // Stops new work and waits until every transaction has finished
  task automatic drain(int limit = 6000);
    int n = 0;
    remote.gen_on = 0;
    home.snoop_percent = 0;
    home.release_all();
    while (!all_quiet() && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    if (n >= limit) begin
      model.fail($sformatf("traffic did not drain within %0d cycles", limit));
      model.report_open();
      $display("  remote outstanding %0d, queued requests %0d, responses %0d, data %0d, link_rx credits %0d; home items %0d, DBIDs %0d, snoops %0d, TX credits %0d/%0d/%0d, RX credits %0d/%0d/%0d",
               remote.outstanding(), remote.req_q.size(), remote.rsp_q.size(), remote.dat_q.size(), remote.rx_credits, home.sched.size(),
               home.by_dbid.num(), home.snoops.num(), home.tx_out[0], home.tx_out[1], home.tx_out[2],
               home.rx_cred[0], home.rx_cred[1], home.rx_cred[2]);
    end
    wait_cycles(20);
  endtask

  // Registers that must be exact once the gateway is idle
  task automatic check_idle_registers();
    model.check_idle_credits();
    apb_check(REG_STATUS, 1);
    apb_check(REG_CREDITS, 1);
    apb_check(REG_RETRY_WAIT1, 1);
    apb_check(REG_ERR_STATUS, 1);
  endtask

  function automatic void need(string key, int at_least = 1);
    if (model.count(key) < at_least)
      model.fail($sformatf("case not reached: %s seen %0d times, needed %0d", key, model.count(key), at_least));
  endfunction

  function automatic void need_starve(string key);
    if (!starve.exists(key))
      model.fail($sformatf("channel %s was never starved of credits", key));
  endfunction

  function automatic void finish_run(string why);
    finished = 1;
    $display("run %s: %0d cycles, %0d APB accesses, %0d core resets, %0d failures%s",
             test_name, cycle, apb_accesses, core_resets, model.errors, why == "" ? "" : {" (", why, ")"});
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void print_cases();
    string line = "cases:";
    foreach (model.cov[k])
      line = {line, $sformatf(" %s=%0d", k, model.cov[k])};
    $display("%s", line);
  endfunction

  `include "c2c_tests.svh"

  initial begin
    model = new();
    remote = new(model);
    home = new(model);
    home.peer = remote;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", model.trace_from));
    void'($urandom(seed));
    run_test();
    print_cases();
    finish_run("");
  end

endmodule
