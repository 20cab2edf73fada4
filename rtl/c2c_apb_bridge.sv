// ============================================================================
// c2c_apb_bridge.sv  APB4 slave and request side of the handshake
// ============================================================================

module c2c_apb_bridge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // APB4 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Handshake towards the core domain
  output logic        request,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_write_data,
  output logic [3:0]  held_strobe,

  // From the core domain
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        irq_level
);

  logic setup_phase;
  logic access_phase;
  logic held_clk;

  logic acknowledge_sync;
  logic core_ready_sync;
  logic irq_sync;

  logic       start;
  logic       complete;
  logic       refuse;
  logic       core_lost;
  logic [1:0] request_history;

  // --------------------------------------------------------------------------
  // Synchronizers from the core domain
  // --------------------------------------------------------------------------
  c2c_sync_bit u_acknowledge_sync (
    .clk (clk),
    .rst (rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Resets to ready, so that a transfer waiting when this domain leaves reset
  // is not refused before the synchronizer has filled. A core that is in
  // reset shows up two cycles later and aborts it.
  c2c_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  c2c_sync_bit u_irq_sync (
    .clk (clk),
    .rst (rst),
    .d   (irq_level),
    .q   (irq_sync)
  );

  // --------------------------------------------------------------------------
  // Held request fields
  // --------------------------------------------------------------------------
  // Loaded in the setup phase, one cycle before the request can rise, and
  // stable until the next setup phase.
  assign setup_phase  = apb_psel && !apb_penable;
  assign access_phase = apb_psel && apb_penable && !apb_pready;

  c2c_clock_gate u_held_clock_gate (
    .clk       (clk),
    .enable    (setup_phase),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write      <= apb_pwrite;
    held_address    <= apb_paddr;
    held_write_data <= apb_pwdata;
    held_strobe     <= apb_pstrb;
  end

  // --------------------------------------------------------------------------
  // Four-phase handshake and completion
  // --------------------------------------------------------------------------
  // A new request waits until the acknowledge of the previous one has fallen.
  // While the core is not ready, a transfer is refused with PSLVERR.
  assign start     = access_phase && !request && !acknowledge_sync && core_ready_sync;
  assign complete  = request && acknowledge_sync;
  assign core_lost = !acknowledge_sync && !core_ready_sync;

  // A raised request is aborted only on a core_ready sample taken a cycle
  // after it rose, once it has been high for two cycles. An older sample can
  // predate the end of a core reset, after which the core takes the request
  // and performs the access. A core that leaves reset after the request
  // rose never takes it, and its core_ready stays low until the abort.
  assign refuse    = access_phase && core_lost && (!request || request_history[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      request         <= 1'b0;
      request_history <= 2'b00;
      apb_pready      <= 1'b0;
      apb_pslverr     <= 1'b0;
      apb_prdata      <= '0;
      apb_irq         <= 1'b0;
    end else begin
      request         <= start || (request && !acknowledge_sync && !(core_lost && request_history[1]));
      request_history <= {request_history[0], request};
      apb_pready      <= complete || refuse;
      apb_irq         <= irq_sync;

      if (complete) begin
        apb_pslverr <= core_error;
        apb_prdata  <= core_read_data;
      end else if (refuse) begin
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end
    end
  end

endmodule
