// ============================================================================
// c2c_apb_core_port.sv  Core side of the APB handshake
// ============================================================================

module c2c_apb_core_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // From the APB domain
  input  logic        request,
  input  logic        held_write,
  input  logic [11:0] held_address,
  input  logic [31:0] held_write_data,
  input  logic [3:0]  held_strobe,

  // To the APB domain
  output logic        acknowledge,
  output logic        core_ready,

  // Register access
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done
);

  logic request_sync;
  logic request_seen;
  logic take;
  logic access_clk;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  // The synchronizer and the edge detector reset to 1, so a request that is
  // still high when this domain leaves reset is not taken. It must fall
  // first, and core_ready stays 0 until it has.
  c2c_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_sync)
  );

  assign take = request_sync && !request_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
      core_ready   <= 1'b0;
      access_valid <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      request_seen <= request_sync;
      core_ready   <= core_ready || !request_sync;
      access_valid <= take;
      acknowledge  <= request_sync && (acknowledge || access_done);
    end
  end

  // --------------------------------------------------------------------------
  // Access capture
  // --------------------------------------------------------------------------
  // The held fields have been stable since before the request rose, so they
  // are sampled here once, on the synchronized rising edge.
  c2c_clock_gate u_access_clock_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write      <= held_write;
    access_address    <= held_address;
    access_write_data <= held_write_data;
    access_strobe     <= held_strobe;
  end

endmodule
