// ============================================================================
// c2c_ob.sv         Outbound read data buffer and bypass register
// ============================================================================

module c2c_ob
  import c2c_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [MAP_ENTRIES*NODEID_W-1:0] node_map,

  // Restored beats from dat_restore
  output logic                            push_room,
  input  logic                            push_valid,
  input  logic [DAT_W-1:0]                push_flit,
  input  logic [NODEID_W-1:0]             push_mapped_homenid,
  input  logic [ENTRY_W-1:0]              push_entry,
  input  logic                            push_exp_comp_ack,

  // ReadReceipt of the entry of a beat being loaded
  output logic [ENTRY_W-1:0]              push_check_entry,
  input  logic                            push_receipt_done,
  output logic [ENTRY_W-1:0]              fetch_check_entry,
  input  logic                            fetch_receipt_done,

  // ReadReceipt restored
  input  logic                            receipt_event_valid,
  input  logic [ENTRY_W-1:0]              receipt_event_entry,

  // Oldest beat to link_tx
  output logic                            out_valid,
  output logic [DAT_W-1:0]                out_flit,
  output logic [ENTRY_W-1:0]              out_entry,
  output logic                            out_exp_comp_ack,
  output logic [NODEID_W-1:0]             out_mesh_homenid,
  output logic                            out_receipt_pending,
  input  logic                            out_take
);

  localparam int BEATS     = 2 * OB_LINES;
  localparam int POINTER_W = $clog2(BEATS);
  localparam int HEADER_W  = DAT_DATA_LSB;

  // Side store of one beat, the macros hold its data
  typedef struct packed {
    logic [NODEID_W-1:0] tgtid;
    logic [TXNID_W-1:0]  txnid;
    logic [NODEID_W-1:0] srcid;
    logic [NODEID_W-1:0] homenid;
    logic                separate;
    logic [1:0]          resperr;
    logic [2:0]          resp;
    logic [DBID_W-1:0]   dbid;
    logic [1:0]          ccid;
    logic [1:0]          dataid;
    logic [3:0]          qos;
    logic [ENTRY_W-1:0]  entry;
    logic                exp_comp_ack;
  } side_t;

  // Bypass register
  logic                bypass_valid;
  logic [DAT_W-1:0]    bypass_flit;
  logic [ENTRY_W-1:0]  bypass_entry;
  logic                bypass_exp_comp_ack;
  logic [NODEID_W-1:0] bypass_mesh_homenid;
  logic                bypass_take;
  logic                to_bypass;
  logic                bypass_clk;
  logic                bypass_pending;

  // Beat FIFO
  side_t               push_side;
  side_t               side [BEATS];
  side_t               fetch_side;
  logic                push_fifo;
  logic [POINTER_W:0]  count;
  logic [POINTER_W:0]  count_next;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] fetch_pointer;
  logic                head_valid;
  side_t               head;
  logic [NODEID_W-1:0] head_mapped_homenid;
  logic                fifo_take;
  logic                fetch;
  logic                hold;
  logic                beats_behind;
  logic                read_enable;
  logic [POINTER_W-1:0] read_address;
  logic [DATA_W-1:0]   read_data;
  logic [HEADER_W-1:0] head_header;
  logic                head_clk;
  logic                head_pending;

  // --------------------------------------------------------------------------
  // Bypass register
  // --------------------------------------------------------------------------
  // A beat goes to the bypass register only when the FIFO is empty, so the
  // register always holds the oldest beat and is sent first.
  assign bypass_take = out_take && bypass_valid;
  assign to_bypass   = push_valid && count == '0 && (!bypass_valid || bypass_take);
  assign push_fifo   = push_valid && !to_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= to_bypass || (bypass_valid && !bypass_take);
    end
  end

  c2c_clock_gate u_bypass_clock_gate (
    .clk       (clk),
    .enable    (to_bypass),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_flit                                  <= push_flit;
    bypass_flit[DAT_HOMENID_LSB +: NODEID_W]     <= push_mapped_homenid;
    bypass_entry                                 <= push_entry;
    bypass_exp_comp_ack                          <= push_exp_comp_ack;
    bypass_mesh_homenid                          <= push_flit[DAT_HOMENID_LSB +: NODEID_W];
  end

  // --------------------------------------------------------------------------
  // FIFO pointers
  // --------------------------------------------------------------------------
  // The macro output holds the oldest beat while head_valid is 1. The next
  // beat is read in the cycle the oldest is taken, and the oldest is read
  // again while it waits, because the output changes on every read.
  assign fifo_take    = out_take && !bypass_valid && head_valid;
  assign beats_behind = head_valid ? count > (POINTER_W + 1)'(1) : count != '0;
  assign fetch        = (!head_valid || fifo_take) && beats_behind;
  assign hold         = head_valid && !fifo_take;
  assign read_enable  = fetch || hold;
  assign read_address = hold ? read_pointer : fetch_pointer;

  assign count_next = count + (POINTER_W + 1)'(push_fifo) - (POINTER_W + 1)'(fifo_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      fetch_pointer <= '0;
      head_valid    <= 1'b0;
      push_room     <= 1'b1;
    end else begin
      count         <= count_next;
      write_pointer <= write_pointer + POINTER_W'(push_fifo);
      read_pointer  <= read_pointer + POINTER_W'(fifo_take);
      fetch_pointer <= fetch_pointer + POINTER_W'(fetch);
      head_valid    <= read_enable;
      push_room     <= count_next <= (POINTER_W + 1)'(BEATS - 2);
    end
  end

  // --------------------------------------------------------------------------
  // Data macros
  // --------------------------------------------------------------------------
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    c2c_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[macro*64 +: 64]),
      .write_enable  (push_fifo),
      .write_address (write_pointer),
      .write_data    (push_flit[DAT_DATA_LSB + macro*64 +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // --------------------------------------------------------------------------
  // Side store
  // --------------------------------------------------------------------------
  assign push_side.tgtid        = push_flit[DAT_TGTID_LSB +: NODEID_W];
  assign push_side.txnid        = push_flit[DAT_TXNID_LSB +: TXNID_W];
  assign push_side.srcid        = push_flit[DAT_SRCID_LSB +: NODEID_W];
  assign push_side.homenid      = push_flit[DAT_HOMENID_LSB +: NODEID_W];
  assign push_side.separate     = push_flit[DAT_OPCODE_LSB +: 4] == DAT_DATASEPRESP;
  assign push_side.resperr      = push_flit[DAT_RESPERR_LSB +: 2];
  assign push_side.resp         = push_flit[DAT_RESP_LSB +: 3];
  assign push_side.dbid         = push_flit[DAT_DBID_LSB +: DBID_W];
  assign push_side.ccid         = push_flit[DAT_CCID_LSB +: 2];
  assign push_side.dataid       = push_flit[DAT_DATAID_LSB +: 2];
  assign push_side.qos          = push_flit[DAT_QOS_LSB +: 4];
  assign push_side.entry        = push_entry;
  assign push_side.exp_comp_ack = push_exp_comp_ack;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_side
    logic side_clk;

    c2c_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push_fifo && write_pointer == POINTER_W'(beat)),
      .scan_en   (scan_en),
      .gated_clk (side_clk)
    );

    side_t side_value;

    always_ff @(posedge side_clk) begin
      side_value <= push_side;
    end

    assign side[beat] = side_value;
  end

  // The header of the next beat is registered when its data is read, so the
  // wide side store mux stays off the link_tx path.
  assign fetch_side = side[fetch_pointer];

  c2c_clock_gate u_head_clock_gate (
    .clk       (clk),
    .enable    (fetch),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head                <= fetch_side;
    head_mapped_homenid <= node_map[fetch_side.homenid[5:0]*NODEID_W +: NODEID_W];
  end

  always_comb begin
    head_header = '0;
    head_header[DAT_QOS_LSB +: 4]            = head.qos;
    head_header[DAT_TGTID_LSB +: NODEID_W]   = head.tgtid;
    head_header[DAT_SRCID_LSB +: NODEID_W]   = head.srcid;
    head_header[DAT_TXNID_LSB +: TXNID_W]    = head.txnid;
    head_header[DAT_HOMENID_LSB +: NODEID_W] = head_mapped_homenid;
    head_header[DAT_OPCODE_LSB +: 4]         = head.separate ? DAT_DATASEPRESP : DAT_COMPDATA;
    head_header[DAT_RESPERR_LSB +: 2]        = head.resperr;
    head_header[DAT_RESP_LSB +: 3]           = head.resp;
    head_header[DAT_DBID_LSB +: DBID_W]      = head.dbid;
    head_header[DAT_CCID_LSB +: 2]           = head.ccid;
    head_header[DAT_DATAID_LSB +: 2]         = head.dataid;
    head_header[DAT_BE_LSB +: BE_W]          = '1;
  end

  // --------------------------------------------------------------------------
  // ReadReceipt still awaited
  // --------------------------------------------------------------------------
  // The flag is looked up as a beat is loaded into the bypass or head
  // register and cleared by a later ReadReceipt, so link_tx reads it from a
  // flop. The event of the load cycle is checked too, because the lookup
  // does not show it yet.
  assign push_check_entry  = push_entry;
  assign fetch_check_entry = fetch_side.entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_pending <= 1'b0;
      head_pending   <= 1'b0;
    end else begin
      if (to_bypass) begin
        bypass_pending <= !push_receipt_done &&
                          !(receipt_event_valid && receipt_event_entry == push_entry);
      end else begin
        bypass_pending <= bypass_pending &&
                          !(receipt_event_valid && receipt_event_entry == bypass_entry);
      end

      if (fetch) begin
        head_pending <= !fetch_receipt_done &&
                        !(receipt_event_valid && receipt_event_entry == fetch_side.entry);
      end else begin
        head_pending <= head_pending &&
                        !(receipt_event_valid && receipt_event_entry == head.entry);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  assign out_valid        = bypass_valid || head_valid;
  assign out_flit         = bypass_valid ? bypass_flit : {read_data, head_header};
  assign out_entry        = bypass_valid ? bypass_entry : head.entry;
  assign out_exp_comp_ack = bypass_valid ? bypass_exp_comp_ack : head.exp_comp_ack;
  assign out_mesh_homenid = bypass_valid ? bypass_mesh_homenid : head.homenid;
  assign out_receipt_pending = bypass_valid ? bypass_pending : head_pending;

endmodule
