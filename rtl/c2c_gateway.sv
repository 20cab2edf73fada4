// ============================================================================
// c2c_gateway.sv    Home side of one chip-to-chip link
// ============================================================================

module c2c_gateway
  import c2c_pkg::*;
#(
  parameter int INGRESS_DEPTH = 8
) (
  // Clocks and resets
  input  logic               clk_core,
  input  logic               clk_apb,
  input  logic               rst_core_n,
  input  logic               rst_apb_n,

  // Link receive, west edge
  input  logic               link_rx_valid,
  input  logic [CONT_W-1:0]  link_rx_data,
  output logic               link_rx_credit,

  // Link transmit, west edge
  output logic               link_tx_valid,
  output logic [CONT_W-1:0]  link_tx_data,
  input  logic               link_tx_credit,

  // Mesh link control, east edge
  output logic               mesh_txsactive,
  input  logic               mesh_rxsactive,
  output logic               mesh_txlinkactivereq,
  input  logic               mesh_txlinkactiveack,
  input  logic               mesh_rxlinkactivereq,
  output logic               mesh_rxlinkactiveack,

  // Mesh TXREQ
  output logic               mesh_txreq_flitpend,
  output logic               mesh_txreq_flitv,
  output logic [REQ_W-1:0]   mesh_txreq_flit,
  input  logic               mesh_txreq_lcrdv,

  // Mesh TXRSP
  output logic               mesh_txrsp_flitpend,
  output logic               mesh_txrsp_flitv,
  output logic [RSP_W-1:0]   mesh_txrsp_flit,
  input  logic               mesh_txrsp_lcrdv,

  // Mesh TXDAT
  output logic               mesh_txdat_flitpend,
  output logic               mesh_txdat_flitv,
  output logic [DAT_W-1:0]   mesh_txdat_flit,
  input  logic               mesh_txdat_lcrdv,

  // Mesh RXRSP
  input  logic               mesh_rxrsp_flitpend,
  input  logic               mesh_rxrsp_flitv,
  input  logic [RSP_W-1:0]   mesh_rxrsp_flit,
  output logic               mesh_rxrsp_lcrdv,

  // Mesh RXDAT
  input  logic               mesh_rxdat_flitpend,
  input  logic               mesh_rxdat_flitv,
  input  logic [DAT_W-1:0]   mesh_rxdat_flit,
  output logic               mesh_rxdat_lcrdv,

  // Mesh RXSNP
  input  logic               mesh_rxsnp_flitpend,
  input  logic               mesh_rxsnp_flitv,
  input  logic [SNP_W-1:0]   mesh_rxsnp_flit,
  output logic               mesh_rxsnp_lcrdv,

  // APB slave, south edge
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  input  logic [3:0]         apb_pstrb,
  input  logic [2:0]         apb_pprot,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,
  output logic               apb_irq,

  // Scan, south edge
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
