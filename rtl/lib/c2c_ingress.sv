// ============================================================================
// c2c_ingress.sv    Credited receive channel with bypassed queue
// ============================================================================

module c2c_ingress #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Port side
  input  logic             port_valid,
  input  logic [WIDTH-1:0] port_data,
  input  logic             credit_enable,
  output logic             port_credit,

  // Consumer side
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  localparam int PENDING_W = $clog2(DEPTH + 1);

  logic                 input_valid;
  logic [WIDTH-1:0]     input_data;
  logic                 input_clk;

  logic                 queue_push;
  logic                 queue_valid;
  logic [WIDTH-1:0]     queue_data;

  logic                 consume;
  logic                 credit_next;
  logic [PENDING_W-1:0] pending;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= port_valid;
    end
  end

  c2c_clock_gate u_input_clock_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= port_data;
  end

  // --------------------------------------------------------------------------
  // Queue and bypass
  // --------------------------------------------------------------------------
  // An empty queue is bypassed, so a flit reaches the consumer in the cycle
  // after it was valid at the port. Credits bound the flits held here to
  // DEPTH, so a push always finds room and push_ready is not needed.
  assign queue_push = input_valid && (queue_valid || !ready);

  /* verilator lint_off PINCONNECTEMPTY */
  c2c_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (queue_push),
    .push_data  (input_data),
    .push_ready (),
    .pop_valid  (queue_valid),
    .pop_data   (queue_data),
    .pop_ready  (ready),
    .count      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign valid = queue_valid || input_valid;
  assign data  = queue_valid ? queue_data : input_data;

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  // pending starts at DEPTH, the initial grant, and gains one credit for each
  // flit consumed. A credit freed in this cycle is returned at once.
  assign consume     = valid && ready;
  assign credit_next = credit_enable && (pending != '0 || consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending     <= PENDING_W'(DEPTH);
      port_credit <= 1'b0;
    end else begin
      pending     <= pending + PENDING_W'(consume) - PENDING_W'(credit_next);
      port_credit <= credit_next;
    end
  end

endmodule
