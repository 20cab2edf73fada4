// ============================================================================
// c2c_mesh_rx.sv    Mesh receive channels and RX link activation
// ============================================================================

module c2c_mesh_rx
  import c2c_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Mesh RX link control
  input  logic             mesh_rxlinkactivereq,
  output logic             mesh_rxlinkactiveack,
  output logic             rx_run,

  // Mesh RXRSP
  input  logic             mesh_rxrsp_flitv,
  input  logic [RSP_W-1:0] mesh_rxrsp_flit,
  output logic             mesh_rxrsp_lcrdv,

  // Mesh RXDAT
  input  logic             mesh_rxdat_flitv,
  input  logic [DAT_W-1:0] mesh_rxdat_flit,
  output logic             mesh_rxdat_lcrdv,

  // Mesh RXSNP
  input  logic             mesh_rxsnp_flitv,
  input  logic [SNP_W-1:0] mesh_rxsnp_flit,
  output logic             mesh_rxsnp_lcrdv,

  // To the datapath
  output logic             rsp_valid,
  output logic [RSP_W-1:0] rsp_flit,
  input  logic             rsp_ready,

  output logic             dat_valid,
  output logic [DAT_W-1:0] dat_flit,
  input  logic             dat_ready,

  output logic             snp_valid,
  output logic [SNP_W-1:0] snp_flit,
  input  logic             snp_ready
);

  logic deactivated;
  logic credit_enable;

  // --------------------------------------------------------------------------
  // RX link activation
  // --------------------------------------------------------------------------
  // A deactivation is final until the next core reset, because the credits
  // that the crosspoint held are not taken back.
  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_rxlinkactiveack <= 1'b0;
      deactivated          <= 1'b0;
    end else begin
      mesh_rxlinkactiveack <= mesh_rxlinkactivereq && !deactivated;
      deactivated          <= deactivated || (mesh_rxlinkactiveack && !mesh_rxlinkactivereq);
    end
  end

  assign rx_run        = mesh_rxlinkactiveack;
  assign credit_enable = mesh_rxlinkactiveack && mesh_rxlinkactivereq;

  // --------------------------------------------------------------------------
  // Ingress channels
  // --------------------------------------------------------------------------
  c2c_ingress #(
    .WIDTH (RSP_W),
    .DEPTH (DEPTH)
  ) u_rsp (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .port_valid    (mesh_rxrsp_flitv),
    .port_data     (mesh_rxrsp_flit),
    .credit_enable (credit_enable),
    .port_credit   (mesh_rxrsp_lcrdv),
    .valid         (rsp_valid),
    .data          (rsp_flit),
    .ready         (rsp_ready)
  );

  c2c_ingress #(
    .WIDTH (DAT_W),
    .DEPTH (DEPTH)
  ) u_dat (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .port_valid    (mesh_rxdat_flitv),
    .port_data     (mesh_rxdat_flit),
    .credit_enable (credit_enable),
    .port_credit   (mesh_rxdat_lcrdv),
    .valid         (dat_valid),
    .data          (dat_flit),
    .ready         (dat_ready)
  );

  c2c_ingress #(
    .WIDTH (SNP_W),
    .DEPTH (DEPTH)
  ) u_snp (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .port_valid    (mesh_rxsnp_flitv),
    .port_data     (mesh_rxsnp_flit),
    .credit_enable (credit_enable),
    .port_credit   (mesh_rxsnp_lcrdv),
    .valid         (snp_valid),
    .data          (snp_flit),
    .ready         (snp_ready)
  );

endmodule
