// ============================================================================
// four_state_tb.sv  Control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real APB_PERIOD  = 10.0;

  logic         clk_core = 1'b0;
  logic         clk_apb  = 1'b0;
  logic         rst_core_n;
  logic         rst_apb_n;

  logic         link_rx_valid;
  logic [511:0] link_rx_data;
  logic         link_rx_credit;
  logic         link_tx_valid;
  logic [511:0] link_tx_data;
  logic         link_tx_credit;

  logic         mesh_txsactive;
  logic         mesh_rxsactive;
  logic         mesh_txlinkactivereq;
  logic         mesh_txlinkactiveack;
  logic         mesh_rxlinkactivereq;
  logic         mesh_rxlinkactiveack;

  logic         mesh_txreq_flitpend;
  logic         mesh_txreq_flitv;
  logic [106:0] mesh_txreq_flit;
  logic         mesh_txreq_lcrdv;
  logic         mesh_txrsp_flitpend;
  logic         mesh_txrsp_flitv;
  logic [58:0]  mesh_txrsp_flit;
  logic         mesh_txrsp_lcrdv;
  logic         mesh_txdat_flitpend;
  logic         mesh_txdat_flitv;
  logic [349:0] mesh_txdat_flit;
  logic         mesh_txdat_lcrdv;

  logic         mesh_rxrsp_flitpend;
  logic         mesh_rxrsp_flitv;
  logic [58:0]  mesh_rxrsp_flit;
  logic         mesh_rxrsp_lcrdv;
  logic         mesh_rxdat_flitpend;
  logic         mesh_rxdat_flitv;
  logic [349:0] mesh_rxdat_flit;
  logic         mesh_rxdat_lcrdv;
  logic         mesh_rxsnp_flitpend;
  logic         mesh_rxsnp_flitv;
  logic [98:0]  mesh_rxsnp_flit;
  logic         mesh_rxsnp_lcrdv;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  c2c_gateway dut (.*);

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(APB_PERIOD / 2)  clk_apb  = !clk_apb;

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------
  // Every data input is X and every valid is 0, so an X that reaches a
  // control output from an idle data bus is caught too.
  initial begin
    rst_core_n          = 1'b0;
    rst_apb_n           = 1'b0;
    link_rx_valid       = 1'b0;
    link_rx_data        = 'x;
    mesh_rxsactive      = 1'bx;
    mesh_rxrsp_flitpend = 1'bx;
    mesh_rxrsp_flitv    = 1'b0;
    mesh_rxrsp_flit     = 'x;
    mesh_rxdat_flitpend = 1'bx;
    mesh_rxdat_flitv    = 1'b0;
    mesh_rxdat_flit     = 'x;
    mesh_rxsnp_flitpend = 1'bx;
    mesh_rxsnp_flitv    = 1'b0;
    mesh_rxsnp_flit     = 'x;
    apb_psel            = 1'b0;
    apb_penable         = 1'b0;
    apb_pwrite          = 1'bx;
    apb_paddr           = 'x;
    apb_pwdata          = 'x;
    apb_pstrb           = 'x;
    apb_pprot           = 'x;
    scan_en             = 1'b0;
    scan_mode           = 1'b0;
    scan_in             = 'x;
  end

  // --------------------------------------------------------------------------
  // Crosspoint and link layer
  // --------------------------------------------------------------------------
  // Both share rst_core_n. The crosspoint acknowledges activation two
  // cycles after the request, asks for RX activation, and grants four
  // L-credits on each TX channel once that link is in RUN. The link layer
  // grants four container credits after the first link_rx_credit.
  logic [1:0] activate_delay;
  logic [3:0] rx_start;
  logic [2:0] req_credits;
  logic [2:0] rsp_credits;
  logic [2:0] dat_credits;
  logic [2:0] link_credits;
  logic       link_credit_seen;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      activate_delay       <= 2'b00;
      rx_start             <= 4'd0;
      req_credits          <= 3'd0;
      rsp_credits          <= 3'd0;
      dat_credits          <= 3'd0;
      link_credits         <= 3'd0;
      link_credit_seen     <= 1'b0;
      mesh_txlinkactiveack <= 1'b0;
      mesh_rxlinkactivereq <= 1'b0;
      mesh_txreq_lcrdv     <= 1'b0;
      mesh_txrsp_lcrdv     <= 1'b0;
      mesh_txdat_lcrdv     <= 1'b0;
      link_tx_credit       <= 1'b0;
    end else begin
      activate_delay       <= {activate_delay[0], mesh_txlinkactivereq};
      mesh_txlinkactiveack <= activate_delay[1];
      rx_start             <= rx_start == 4'd8 ? rx_start : rx_start + 4'd1;
      mesh_rxlinkactivereq <= rx_start == 4'd8;

      mesh_txreq_lcrdv <= mesh_txreq_flitpend && req_credits != 3'd4;
      mesh_txrsp_lcrdv <= mesh_txrsp_flitpend && rsp_credits != 3'd4;
      mesh_txdat_lcrdv <= mesh_txdat_flitpend && dat_credits != 3'd4;
      if (mesh_txreq_flitpend && req_credits != 3'd4) req_credits <= req_credits + 3'd1;
      if (mesh_txrsp_flitpend && rsp_credits != 3'd4) rsp_credits <= rsp_credits + 3'd1;
      if (mesh_txdat_flitpend && dat_credits != 3'd4) dat_credits <= dat_credits + 3'd1;

      if (link_rx_credit) link_credit_seen <= 1'b1;
      link_tx_credit <= link_credit_seen && link_credits != 3'd4;
      if (link_credit_seen && link_credits != 3'd4) link_credits <= link_credits + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  localparam int CONTROLS = 17;

  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS];

  assign controls = {link_rx_credit, link_tx_valid, mesh_txsactive,
                     mesh_txlinkactivereq, mesh_rxlinkactiveack,
                     mesh_txreq_flitpend, mesh_txreq_flitv,
                     mesh_txrsp_flitpend, mesh_txrsp_flitv,
                     mesh_txdat_flitpend, mesh_txdat_flitv,
                     mesh_rxrsp_lcrdv, mesh_rxdat_lcrdv, mesh_rxsnp_lcrdv,
                     apb_pready, apb_pslverr, apb_irq};

  initial begin
    control_names = '{"link_rx_credit", "link_tx_valid", "mesh_txsactive",
                      "mesh_txlinkactivereq", "mesh_rxlinkactiveack",
                      "mesh_txreq_flitpend", "mesh_txreq_flitv",
                      "mesh_txrsp_flitpend", "mesh_txrsp_flitv",
                      "mesh_txdat_flitpend", "mesh_txdat_flitv",
                      "mesh_rxrsp_lcrdv", "mesh_rxdat_lcrdv", "mesh_rxsnp_lcrdv",
                      "apb_pready", "apb_pslverr", "apb_irq"};
  end

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  // Outputs are sampled at both clocks' falling edges once both domains
  // have seen their reset for three cycles, and never again excused.
  logic   checking = 1'b0;
  string  phase    = "power-up";
  int     samples  = 0;
  int     unknowns = 0;

  task automatic sample(input string clock);
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[CONTROLS - 1 - i] !== 1'b0 && controls[CONTROLS - 1 - i] !== 1'b1) begin
          unknowns++;
          if (unknowns <= 6) begin
            $display("FAIL  %s is %b at %0.3f ns (%s, %s)", control_names[i],
                     controls[CONTROLS - 1 - i], $realtime, phase, clock);
          end
        end
      end
    end
  endtask

  always @(negedge clk_core) sample("clk_core");
  always @(negedge clk_apb)  sample("clk_apb");

  // Activity, so that a run in which nothing moves is seen
  int link_credits_seen = 0;
  int run_cycles        = 0;
  int error_responses   = 0;

  always @(posedge clk_core) begin
    if (link_rx_credit === 1'b1) link_credits_seen++;
    if (mesh_txreq_flitpend === 1'b1 && mesh_rxlinkactiveack === 1'b1) run_cycles++;
  end

  always @(posedge clk_apb) begin
    if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b1) error_responses++;
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hf);
    int waited;
    @(posedge clk_apb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : 'x;
    apb_pstrb   <= write ? strobe : 4'h0;
    apb_pprot   <= 3'b000;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    if (apb_pready !== 1'b1) begin
      unknowns++;
      $display("FAIL  APB access to 0x%03h not completed in 40 cycles (%s)", address, phase);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'bx;
    apb_paddr   <= 'x;
    apb_pwdata  <= 'x;
    apb_pstrb   <= 'x;
    apb_pprot   <= 'x;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge clk_apb);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // +start=both releases both resets together after power-up, core_first
  // and apb_first release one domain 60 ns before the other.
  string start;

  initial begin
    if (!$value$plusargs("start=%s", start)) start = "both";
    if (start != "both" && start != "core_first" && start != "apb_first") begin
      $display("FAIL  unknown +start=%s", start);
      $finish;
    end

    // Power-up, both resets asserted
    apb_cycles(4);
    checking = 1'b1;
    apb_cycles(2);
    if (start == "core_first") begin
      rst_core_n = 1'b1;
      apb_cycles(6);
    end else if (start == "apb_first") begin
      rst_apb_n = 1'b1;
      apb_cycles(6);
    end
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    phase = "after power-up reset";
    core_cycles(80);
    apb_access(1'b1, 12'h00c, 32'h0000_001f);
    apb_access(1'b0, 12'h004, 32'h0);

    // link_rx grants credits only once CTRL.ENABLE is set after each core
    // reset, so it is written by byte 2 alone after each one
    apb_access(1'b1, 12'h000, 32'h0001_0000, 4'b0100);
    core_cycles(40);

    // rst_core_n alone, with an APB read during it
    @(negedge clk_core);
    rst_core_n = 1'b0;
    phase = "rst_core_n alone";
    fork
      core_cycles(6);
      apb_access(1'b0, 12'h004, 32'h0);
    join
    @(negedge clk_core);
    rst_core_n = 1'b1;
    phase = "after rst_core_n alone";
    core_cycles(80);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b1, 12'h000, 32'h0001_0000, 4'b0100);

    // rst_apb_n alone, then an access at once
    @(negedge clk_apb);
    rst_apb_n = 1'b0;
    phase = "rst_apb_n alone";
    apb_cycles(5);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    phase = "after rst_apb_n alone";
    apb_cycles(2);
    apb_access(1'b0, 12'h000, 32'h0);
    core_cycles(40);

    // Both resets again
    @(negedge clk_apb);
    rst_core_n = 1'b0;
    rst_apb_n  = 1'b0;
    phase = "both resets";
    apb_cycles(5);
    @(negedge clk_apb);
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    phase = "after both resets";
    core_cycles(80);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b1, 12'h000, 32'h0001_0000, 4'b0100);
    core_cycles(40);

    $display("Activity: %0d link_rx_credit pulses, %0d cycles with both mesh links in RUN, %0d APB error responses",
             link_credits_seen, run_cycles, error_responses);
    if (unknowns == 0 && samples > 0 && link_credits_seen > 0 && run_cycles > 0) begin
      $display("PASS  four_state_sim start=%s: %0d control outputs known at %0d samples over %0.1f ns",
               start, CONTROLS, samples, $realtime);
    end else begin
      $display("FAIL  four_state_sim start=%s: %0d unknown values at %0d samples", start, unknowns, samples);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FAIL  four_state_sim start=%s: watchdog at %0.1f ns (%s)", start, $realtime, phase);
    $finish;
  end

endmodule
