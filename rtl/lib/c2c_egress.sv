// ============================================================================
// c2c_egress.sv     Credited transmit channel with output register
// ============================================================================

module c2c_egress #(
  parameter int WIDTH    = 8,
  parameter int CREDIT_W = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             run,

  // Producer side
  input  logic             valid,
  input  logic [WIDTH-1:0] data,
  output logic             ready,

  // Port side
  output logic             port_valid,
  output logic [WIDTH-1:0] port_data,
  input  logic             port_credit
);

  logic                credit_received;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W:0]   credits_held;
  logic                credit_ready;
  logic                send;
  logic                output_clk;

  // --------------------------------------------------------------------------
  // Credit counter
  // --------------------------------------------------------------------------
  // The credit is registered at the port and may be spent in the cycle in
  // which it leaves that register, so a credit is usable one cycle after
  // lcrdv. credit_ready is the next cycle's test, prepared for both
  // outcomes of send.
  assign credits_held = (CREDIT_W + 1)'(credits) + (CREDIT_W + 1)'(credit_received);

  assign ready = run && credit_ready;
  assign send  = valid && ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_received <= 1'b0;
      credits         <= '0;
      credit_ready    <= 1'b0;
      port_valid      <= 1'b0;
    end else begin
      credit_received <= port_credit;
      credits         <= CREDIT_W'(credits_held - (CREDIT_W + 1)'(send));
      credit_ready    <= port_credit || (send ? credits_held > (CREDIT_W + 1)'(1) : credits_held != '0);
      port_valid      <= send;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  c2c_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    port_data <= data;
  end

endmodule
