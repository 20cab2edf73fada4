// ============================================================================
// c2c_mesh_tx.sv    Mesh transmit channels and TX link activation
// ============================================================================

module c2c_mesh_tx
  import c2c_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Mesh TX link control
  output logic             mesh_txsactive,
  output logic             mesh_txlinkactivereq,
  input  logic             mesh_txlinkactiveack,
  output logic             tx_run,

  // Mesh TXREQ
  output logic             mesh_txreq_flitpend,
  output logic             mesh_txreq_flitv,
  output logic [REQ_W-1:0] mesh_txreq_flit,
  input  logic             mesh_txreq_lcrdv,

  // Mesh TXRSP
  output logic             mesh_txrsp_flitpend,
  output logic             mesh_txrsp_flitv,
  output logic [RSP_W-1:0] mesh_txrsp_flit,
  input  logic             mesh_txrsp_lcrdv,

  // Mesh TXDAT
  output logic             mesh_txdat_flitpend,
  output logic             mesh_txdat_flitv,
  output logic [DAT_W-1:0] mesh_txdat_flit,
  input  logic             mesh_txdat_lcrdv,

  // From the datapath
  input  logic             req_valid,
  input  logic [REQ_W-1:0] req_flit,
  output logic             req_ready,

  input  logic             rsp_valid,
  input  logic [RSP_W-1:0] rsp_flit,
  output logic             rsp_ready,

  input  logic             dat_valid,
  input  logic [DAT_W-1:0] dat_flit,
  output logic             dat_ready
);

  // --------------------------------------------------------------------------
  // TX link activation
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_txsactive       <= 1'b0;
      mesh_txlinkactivereq <= 1'b0;
      tx_run               <= 1'b0;
    end else begin
      mesh_txsactive       <= 1'b1;
      mesh_txlinkactivereq <= 1'b1;
      tx_run               <= mesh_txlinkactivereq && mesh_txlinkactiveack;
    end
  end

  assign mesh_txreq_flitpend = tx_run;
  assign mesh_txrsp_flitpend = tx_run;
  assign mesh_txdat_flitpend = tx_run;

  // --------------------------------------------------------------------------
  // Egress channels
  // --------------------------------------------------------------------------
  c2c_egress #(
    .WIDTH (REQ_W)
  ) u_req (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .run         (tx_run),
    .valid       (req_valid),
    .data        (req_flit),
    .ready       (req_ready),
    .port_valid  (mesh_txreq_flitv),
    .port_data   (mesh_txreq_flit),
    .port_credit (mesh_txreq_lcrdv)
  );

  c2c_egress #(
    .WIDTH (RSP_W)
  ) u_rsp (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .run         (tx_run),
    .valid       (rsp_valid),
    .data        (rsp_flit),
    .ready       (rsp_ready),
    .port_valid  (mesh_txrsp_flitv),
    .port_data   (mesh_txrsp_flit),
    .port_credit (mesh_txrsp_lcrdv)
  );

  c2c_egress #(
    .WIDTH (DAT_W)
  ) u_dat (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .run         (tx_run),
    .valid       (dat_valid),
    .data        (dat_flit),
    .ready       (dat_ready),
    .port_valid  (mesh_txdat_flitv),
    .port_data   (mesh_txdat_flit),
    .port_credit (mesh_txdat_lcrdv)
  );

endmodule
