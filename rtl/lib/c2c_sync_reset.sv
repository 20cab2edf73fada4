// ============================================================================
// c2c_sync_reset.sv  Two-flop reset synchronizer with scan bypass
// ============================================================================

module c2c_sync_reset (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_sync
);

  logic stage1;
  logic stage2;

  // Assertion is synchronous too, because the kit has no scan flop with an
  // asynchronous reset. The clock must therefore run while the pin is low.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  // Scan mode takes the reset straight from the pin to keep it controllable
  assign rst_sync = scan_mode ? !rst_n_async : !stage2;

endmodule
