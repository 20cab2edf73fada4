// ============================================================================
// c2c_tb_pkg.sv     Port formats, flit types, packing and port bundles
// ============================================================================

`timescale 1ns/1ps

package c2c_tb_pkg;

  // --------------------------------------------------------------------------
  // Port formats
  // --------------------------------------------------------------------------

  // Kept apart from the RTL package, so that a field or code placed wrongly
  // there shows at the ports instead of moving the bench's packing with it

  // Scan chains
  localparam int SCAN_CHAINS = 9;

  // Link containers
  localparam int CONT_W         = 512;
  localparam int SLOT_W         = 128;
  localparam int SLOT_FLIT_LSB  = 4;
  localparam int SLOT_GWCRD_BIT = 111;
  localparam logic [3:0] SLOT_NONE = 4'd0;
  localparam logic [3:0] SLOT_REQ  = 4'd1;
  localparam logic [3:0] SLOT_RSP  = 4'd2;
  localparam logic [3:0] SLOT_SNP  = 4'd3;
  localparam logic [3:0] SLOT_DAT  = 4'd4;
  localparam int RX_CONT_DEPTH  = 6;

  // REQ flit, 107 bits
  localparam int REQ_W              = 107;
  localparam int REQ_QOS_LSB        = 0;
  localparam int REQ_TGTID_LSB      = 4;
  localparam int REQ_SRCID_LSB      = 11;
  localparam int REQ_TXNID_LSB      = 18;
  localparam int REQ_OPCODE_LSB     = 30;
  localparam int REQ_SIZE_LSB       = 37;
  localparam int REQ_ADDR_LSB       = 40;
  localparam int REQ_NS_BIT         = 92;
  localparam int REQ_ALLOWRETRY_BIT = 93;
  localparam int REQ_ORDER_LSB      = 94;
  localparam int REQ_PCRDTYPE_LSB   = 96;
  localparam int REQ_MEMATTR_LSB    = 100;
  localparam int REQ_SNPATTR_BIT    = 104;
  localparam int REQ_EXPCOMPACK_BIT = 105;
  localparam int REQ_EXCL_BIT       = 106;

  // RSP flit, 59 bits
  localparam int RSP_W            = 59;
  localparam int RSP_QOS_LSB      = 0;
  localparam int RSP_TGTID_LSB    = 4;
  localparam int RSP_SRCID_LSB    = 11;
  localparam int RSP_TXNID_LSB    = 18;
  localparam int RSP_OPCODE_LSB   = 30;
  localparam int RSP_RESPERR_LSB  = 35;
  localparam int RSP_RESP_LSB     = 37;
  localparam int RSP_FWDSTATE_LSB = 40;
  localparam int RSP_DBID_LSB     = 43;
  localparam int RSP_PCRDTYPE_LSB = 55;

  // SNP flit, 99 bits
  localparam int SNP_W               = 99;
  localparam int SNP_QOS_LSB         = 0;
  localparam int SNP_SRCID_LSB       = 4;
  localparam int SNP_TXNID_LSB       = 11;
  localparam int SNP_FWDNID_LSB      = 23;
  localparam int SNP_FWDTXNID_LSB    = 30;
  localparam int SNP_OPCODE_LSB      = 42;
  localparam int SNP_ADDR_LSB        = 47;
  localparam int SNP_NS_BIT          = 96;
  localparam int SNP_DONOTGOTOSD_BIT = 97;
  localparam int SNP_RETTOSRC_BIT    = 98;

  // DAT flit, 350 bits
  localparam int DAT_W           = 350;
  localparam int DAT_QOS_LSB     = 0;
  localparam int DAT_TGTID_LSB   = 4;
  localparam int DAT_SRCID_LSB   = 11;
  localparam int DAT_TXNID_LSB   = 18;
  localparam int DAT_HOMENID_LSB = 30;
  localparam int DAT_OPCODE_LSB  = 37;
  localparam int DAT_RESPERR_LSB = 41;
  localparam int DAT_RESP_LSB    = 43;
  localparam int DAT_DBID_LSB    = 46;
  localparam int DAT_CCID_LSB    = 58;
  localparam int DAT_DATAID_LSB  = 60;
  localparam int DAT_BE_LSB      = 62;
  localparam int DAT_DATA_LSB    = 94;

  // Request opcodes
  localparam logic [6:0] OP_READSHARED         = 7'h01;
  localparam logic [6:0] OP_READCLEAN          = 7'h02;
  localparam logic [6:0] OP_READONCE           = 7'h03;
  localparam logic [6:0] OP_READNOSNP          = 7'h04;
  localparam logic [6:0] OP_READUNIQUE         = 7'h07;
  localparam logic [6:0] OP_CLEANSHARED        = 7'h08;
  localparam logic [6:0] OP_CLEANINVALID       = 7'h09;
  localparam logic [6:0] OP_MAKEINVALID        = 7'h0A;
  localparam logic [6:0] OP_CLEANUNIQUE        = 7'h0B;
  localparam logic [6:0] OP_MAKEUNIQUE         = 7'h0C;
  localparam logic [6:0] OP_EVICT              = 7'h0D;
  localparam logic [6:0] OP_WRITEEVICTFULL     = 7'h15;
  localparam logic [6:0] OP_WRITECLEANFULL     = 7'h17;
  localparam logic [6:0] OP_WRITEUNIQUEPTL     = 7'h18;
  localparam logic [6:0] OP_WRITEUNIQUEFULL    = 7'h19;
  localparam logic [6:0] OP_WRITEBACKPTL       = 7'h1A;
  localparam logic [6:0] OP_WRITEBACKFULL      = 7'h1B;
  localparam logic [6:0] OP_WRITENOSNPPTL      = 7'h1C;
  localparam logic [6:0] OP_WRITENOSNPFULL     = 7'h1D;
  localparam logic [6:0] OP_READNOTSHAREDDIRTY = 7'h26;

  // Response opcodes
  localparam logic [4:0] RSP_SNPRESP      = 5'h01;
  localparam logic [4:0] RSP_COMPACK      = 5'h02;
  localparam logic [4:0] RSP_RETRYACK     = 5'h03;
  localparam logic [4:0] RSP_COMP         = 5'h04;
  localparam logic [4:0] RSP_COMPDBIDRESP = 5'h05;
  localparam logic [4:0] RSP_DBIDRESP     = 5'h06;
  localparam logic [4:0] RSP_PCRDGRANT    = 5'h07;
  localparam logic [4:0] RSP_READRECEIPT  = 5'h08;
  localparam logic [4:0] RSP_SNPRESPFWDED = 5'h09;
  localparam logic [4:0] RSP_RESPSEPDATA  = 5'h0B;

  // Data opcodes
  localparam logic [3:0] DAT_SNPRESPDATA       = 4'h1;
  localparam logic [3:0] DAT_COPYBACKWRDATA    = 4'h2;
  localparam logic [3:0] DAT_NONCOPYBACKWRDATA = 4'h3;
  localparam logic [3:0] DAT_COMPDATA          = 4'h4;
  localparam logic [3:0] DAT_SNPRESPDATAPTL    = 4'h5;
  localparam logic [3:0] DAT_SNPRESPDATAFWDED  = 4'h6;
  localparam logic [3:0] DAT_DATASEPRESP       = 4'hB;

  // Write lines of the inbound buffer
  localparam int IB_WR_LINES = 56;

  // Register map, byte offsets
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_ERR_STATUS  = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_CREDITS     = 12'h010;
  localparam logic [11:0] REG_RETRY_WAIT1 = 12'h014;
  localparam logic [11:0] REG_NODE_MAP    = 12'h100;

  // Error flags of ERR_STATUS
  localparam int ERR_LINK_SLOT  = 0;
  localparam int ERR_LINK_OP    = 1;
  localparam int ERR_MESH_OP    = 2;
  localparam int ERR_MAP_MISS   = 3;
  localparam int ERR_WDATA_LINE = 4;
  localparam int STALE_FLAG     = 5;

  // --------------------------------------------------------------------------
  // Flits
  // --------------------------------------------------------------------------

  typedef struct {
    bit [3:0]  qos;
    bit [6:0]  tgtid;
    bit [6:0]  srcid;
    bit [11:0] txnid;
    bit [6:0]  opcode;
    bit [2:0]  size;
    bit [51:0] addr;
    bit        ns;
    bit        allowretry;
    bit [1:0]  order;
    bit [3:0]  pcrdtype;
    bit [3:0]  memattr;
    bit        snpattr;
    bit        expcompack;
    bit        excl;
  } req_t;

  typedef struct {
    bit [3:0]  qos;
    bit [6:0]  tgtid;
    bit [6:0]  srcid;
    bit [11:0] txnid;
    bit [4:0]  opcode;
    bit [1:0]  resperr;
    bit [2:0]  resp;
    bit [2:0]  fwdstate;
    bit [11:0] dbid;
    bit [3:0]  pcrdtype;
  } rsp_t;

  typedef struct {
    bit [3:0]  qos;
    bit [6:0]  srcid;
    bit [11:0] txnid;
    bit [6:0]  fwdnid;
    bit [11:0] fwdtxnid;
    bit [4:0]  opcode;
    bit [48:0] addr;
    bit        ns;
    bit        donotgotosd;
    bit        rettosrc;
  } snp_t;

  typedef struct {
    bit [3:0]   qos;
    bit [6:0]   tgtid;
    bit [6:0]   srcid;
    bit [11:0]  txnid;
    bit [6:0]   homenid;
    bit [3:0]   opcode;
    bit [1:0]   resperr;
    bit [2:0]   resp;
    bit [11:0]  dbid;
    bit [1:0]   ccid;
    bit [1:0]   dataid;
    bit [31:0]  be;
    bit [255:0] data;
  } dat_t;

  typedef bit [REQ_W-1:0]  req_bits_t;
  typedef bit [RSP_W-1:0]  rsp_bits_t;
  typedef bit [SNP_W-1:0]  snp_bits_t;
  typedef bit [DAT_W-1:0]  dat_bits_t;
  typedef bit [CONT_W-1:0] cont_t;
  typedef bit [SLOT_W-1:0] slot_t;

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------

  function automatic req_bits_t pack_req(req_t r);
    req_bits_t v = '0;
    v[REQ_QOS_LSB +: 4]         = r.qos;
    v[REQ_TGTID_LSB +: 7]       = r.tgtid;
    v[REQ_SRCID_LSB +: 7]       = r.srcid;
    v[REQ_TXNID_LSB +: 12]      = r.txnid;
    v[REQ_OPCODE_LSB +: 7]      = r.opcode;
    v[REQ_SIZE_LSB +: 3]        = r.size;
    v[REQ_ADDR_LSB +: 52]       = r.addr;
    v[REQ_NS_BIT]               = r.ns;
    v[REQ_ALLOWRETRY_BIT]       = r.allowretry;
    v[REQ_ORDER_LSB +: 2]       = r.order;
    v[REQ_PCRDTYPE_LSB +: 4]    = r.pcrdtype;
    v[REQ_MEMATTR_LSB +: 4]     = r.memattr;
    v[REQ_SNPATTR_BIT]          = r.snpattr;
    v[REQ_EXPCOMPACK_BIT]       = r.expcompack;
    v[REQ_EXCL_BIT]             = r.excl;
    return v;
  endfunction

  function automatic req_t unpack_req(req_bits_t v);
    req_t r;
    r.qos        = v[REQ_QOS_LSB +: 4];
    r.tgtid      = v[REQ_TGTID_LSB +: 7];
    r.srcid      = v[REQ_SRCID_LSB +: 7];
    r.txnid      = v[REQ_TXNID_LSB +: 12];
    r.opcode     = v[REQ_OPCODE_LSB +: 7];
    r.size       = v[REQ_SIZE_LSB +: 3];
    r.addr       = v[REQ_ADDR_LSB +: 52];
    r.ns         = v[REQ_NS_BIT];
    r.allowretry = v[REQ_ALLOWRETRY_BIT];
    r.order      = v[REQ_ORDER_LSB +: 2];
    r.pcrdtype   = v[REQ_PCRDTYPE_LSB +: 4];
    r.memattr    = v[REQ_MEMATTR_LSB +: 4];
    r.snpattr    = v[REQ_SNPATTR_BIT];
    r.expcompack = v[REQ_EXPCOMPACK_BIT];
    r.excl       = v[REQ_EXCL_BIT];
    return r;
  endfunction

  function automatic rsp_bits_t pack_rsp(rsp_t r);
    rsp_bits_t v = '0;
    v[RSP_QOS_LSB +: 4]      = r.qos;
    v[RSP_TGTID_LSB +: 7]    = r.tgtid;
    v[RSP_SRCID_LSB +: 7]    = r.srcid;
    v[RSP_TXNID_LSB +: 12]   = r.txnid;
    v[RSP_OPCODE_LSB +: 5]   = r.opcode;
    v[RSP_RESPERR_LSB +: 2]  = r.resperr;
    v[RSP_RESP_LSB +: 3]     = r.resp;
    v[RSP_FWDSTATE_LSB +: 3] = r.fwdstate;
    v[RSP_DBID_LSB +: 12]    = r.dbid;
    v[RSP_PCRDTYPE_LSB +: 4] = r.pcrdtype;
    return v;
  endfunction

  function automatic rsp_t unpack_rsp(rsp_bits_t v);
    rsp_t r;
    r.qos      = v[RSP_QOS_LSB +: 4];
    r.tgtid    = v[RSP_TGTID_LSB +: 7];
    r.srcid    = v[RSP_SRCID_LSB +: 7];
    r.txnid    = v[RSP_TXNID_LSB +: 12];
    r.opcode   = v[RSP_OPCODE_LSB +: 5];
    r.resperr  = v[RSP_RESPERR_LSB +: 2];
    r.resp     = v[RSP_RESP_LSB +: 3];
    r.fwdstate = v[RSP_FWDSTATE_LSB +: 3];
    r.dbid     = v[RSP_DBID_LSB +: 12];
    r.pcrdtype = v[RSP_PCRDTYPE_LSB +: 4];
    return r;
  endfunction

  function automatic snp_bits_t pack_snp(snp_t s);
    snp_bits_t v = '0;
    v[SNP_QOS_LSB +: 4]       = s.qos;
    v[SNP_SRCID_LSB +: 7]     = s.srcid;
    v[SNP_TXNID_LSB +: 12]    = s.txnid;
    v[SNP_FWDNID_LSB +: 7]    = s.fwdnid;
    v[SNP_FWDTXNID_LSB +: 12] = s.fwdtxnid;
    v[SNP_OPCODE_LSB +: 5]    = s.opcode;
    v[SNP_ADDR_LSB +: 49]     = s.addr;
    v[SNP_NS_BIT]             = s.ns;
    v[SNP_DONOTGOTOSD_BIT]    = s.donotgotosd;
    v[SNP_RETTOSRC_BIT]       = s.rettosrc;
    return v;
  endfunction

  function automatic snp_t unpack_snp(snp_bits_t v);
    snp_t s;
    s.qos         = v[SNP_QOS_LSB +: 4];
    s.srcid       = v[SNP_SRCID_LSB +: 7];
    s.txnid       = v[SNP_TXNID_LSB +: 12];
    s.fwdnid      = v[SNP_FWDNID_LSB +: 7];
    s.fwdtxnid    = v[SNP_FWDTXNID_LSB +: 12];
    s.opcode      = v[SNP_OPCODE_LSB +: 5];
    s.addr        = v[SNP_ADDR_LSB +: 49];
    s.ns          = v[SNP_NS_BIT];
    s.donotgotosd = v[SNP_DONOTGOTOSD_BIT];
    s.rettosrc    = v[SNP_RETTOSRC_BIT];
    return s;
  endfunction

  function automatic dat_bits_t pack_dat(dat_t d);
    dat_bits_t v = '0;
    v[DAT_QOS_LSB +: 4]      = d.qos;
    v[DAT_TGTID_LSB +: 7]    = d.tgtid;
    v[DAT_SRCID_LSB +: 7]    = d.srcid;
    v[DAT_TXNID_LSB +: 12]   = d.txnid;
    v[DAT_HOMENID_LSB +: 7]  = d.homenid;
    v[DAT_OPCODE_LSB +: 4]   = d.opcode;
    v[DAT_RESPERR_LSB +: 2]  = d.resperr;
    v[DAT_RESP_LSB +: 3]     = d.resp;
    v[DAT_DBID_LSB +: 12]    = d.dbid;
    v[DAT_CCID_LSB +: 2]     = d.ccid;
    v[DAT_DATAID_LSB +: 2]   = d.dataid;
    v[DAT_BE_LSB +: 32]      = d.be;
    v[DAT_DATA_LSB +: 256]   = d.data;
    return v;
  endfunction

  function automatic dat_t unpack_dat(dat_bits_t v);
    dat_t d;
    d.qos     = v[DAT_QOS_LSB +: 4];
    d.tgtid   = v[DAT_TGTID_LSB +: 7];
    d.srcid   = v[DAT_SRCID_LSB +: 7];
    d.txnid   = v[DAT_TXNID_LSB +: 12];
    d.homenid = v[DAT_HOMENID_LSB +: 7];
    d.opcode  = v[DAT_OPCODE_LSB +: 4];
    d.resperr = v[DAT_RESPERR_LSB +: 2];
    d.resp    = v[DAT_RESP_LSB +: 3];
    d.dbid    = v[DAT_DBID_LSB +: 12];
    d.ccid    = v[DAT_CCID_LSB +: 2];
    d.dataid  = v[DAT_DATAID_LSB +: 2];
    d.be      = v[DAT_BE_LSB +: 32];
    d.data    = v[DAT_DATA_LSB +: 256];
    return d;
  endfunction

  // --------------------------------------------------------------------------
  // Container slots
  // --------------------------------------------------------------------------

  function automatic slot_t slot_of(cont_t c, int k);
    return c[SLOT_W*k +: SLOT_W];
  endfunction

  function automatic bit [3:0] slot_type(cont_t c, int k);
    return c[SLOT_W*k +: 4];
  endfunction

  function automatic void put_req(ref cont_t c, input int k, input req_t r, input bit gwcredit);
    slot_t s = '0;
    s[3:0]                         = SLOT_REQ;
    s[SLOT_FLIT_LSB +: REQ_W]      = pack_req(r);
    s[SLOT_GWCRD_BIT]              = gwcredit;
    c[SLOT_W*k +: SLOT_W] = s;
  endfunction

  function automatic void put_rsp(ref cont_t c, input int k, input rsp_t r);
    slot_t s = '0;
    s[3:0]                    = SLOT_RSP;
    s[SLOT_FLIT_LSB +: RSP_W] = pack_rsp(r);
    c[SLOT_W*k +: SLOT_W] = s;
  endfunction

  function automatic void put_snp(ref cont_t c, input int k, input snp_t r);
    slot_t s = '0;
    s[3:0]                    = SLOT_SNP;
    s[SLOT_FLIT_LSB +: SNP_W] = pack_snp(r);
    c[SLOT_W*k +: SLOT_W] = s;
  endfunction

  // A data flit starts in slot k and runs on through the next two slots
  function automatic void put_dat(ref cont_t c, input int k, input dat_t d);
    bit [3*SLOT_W-1:0] span = '0;
    span[3:0]                    = SLOT_DAT;
    span[SLOT_FLIT_LSB +: DAT_W] = pack_dat(d);
    c[SLOT_W*k +: 3*SLOT_W] = span;
  endfunction

  // A CompAck carried in the free bits of a data flit's three slots
  function automatic void put_dat_ack(ref cont_t c, input int k, input rsp_t r);
    bit [3*SLOT_W-1:0] span = c[SLOT_W*k +: 3*SLOT_W];
    span[354]     = 1'b1;
    span[361:355] = r.tgtid;
    span[373:362] = r.txnid;
    span[377:374] = r.qos;
    c[SLOT_W*k +: 3*SLOT_W] = span;
  endfunction

  function automatic req_bits_t get_req(cont_t c, int k);
    return c[SLOT_W*k + SLOT_FLIT_LSB +: REQ_W];
  endfunction

  function automatic bit get_gwcredit(cont_t c, int k);
    return c[SLOT_W*k + SLOT_GWCRD_BIT];
  endfunction

  function automatic rsp_bits_t get_rsp(cont_t c, int k);
    return c[SLOT_W*k + SLOT_FLIT_LSB +: RSP_W];
  endfunction

  function automatic snp_bits_t get_snp(cont_t c, int k);
    return c[SLOT_W*k + SLOT_FLIT_LSB +: SNP_W];
  endfunction

  function automatic dat_bits_t get_dat(cont_t c, int k);
    return c[SLOT_W*k + SLOT_FLIT_LSB +: DAT_W];
  endfunction

  // Bits of a slot, or of a three-slot data span, that carry no flit field
  function automatic bit slot_tail_clear(cont_t c, int k, bit [3:0] kind);
    bit [3*SLOT_W-1:0] span;
    span = '0;
    if (kind == SLOT_DAT) begin
      span = c[SLOT_W*k +: 3*SLOT_W];
      return (span >> (SLOT_FLIT_LSB + DAT_W)) == 0;
    end
    span[SLOT_W-1:0] = c[SLOT_W*k +: SLOT_W];
    case (kind)
      SLOT_NONE: return span == 0;
      SLOT_RSP:  return (span >> (SLOT_FLIT_LSB + RSP_W)) == 0;
      SLOT_SNP:  return (span >> (SLOT_FLIT_LSB + SNP_W)) == 0;
      default:   return 1'b0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Opcode classes
  // --------------------------------------------------------------------------

  localparam int KIND_R = 0;
  localparam int KIND_D = 1;
  localparam int KIND_W = 2;
  localparam int KIND_X = 3;

  // Kind and retry class by the request opcode table of the specification
  function automatic int kind_of(bit [6:0] opcode);
    case (opcode)
      7'h01, 7'h02, 7'h03, 7'h04, 7'h07, 7'h26:        return KIND_R;
      7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0C, 7'h0D:        return KIND_D;
      7'h15, 7'h17, 7'h18, 7'h19, 7'h1A, 7'h1B,
      7'h1C, 7'h1D:                                     return KIND_W;
      default:                                          return KIND_X;
    endcase
  endfunction

  function automatic int class_of(bit [6:0] opcode);
    return (opcode inside {7'h0D, 7'h15, 7'h17, 7'h1A, 7'h1B}) ? 0 : 1;
  endfunction

  function automatic bit is_copyback(bit [6:0] opcode);
    return opcode inside {OP_WRITEBACKFULL, OP_WRITEBACKPTL, OP_WRITECLEANFULL, OP_WRITEEVICTFULL};
  endfunction

  function automatic bit is_partial(bit [6:0] opcode);
    return opcode inside {OP_WRITEBACKPTL, OP_WRITEUNIQUEPTL, OP_WRITENOSNPPTL};
  endfunction

  function automatic bit is_snpdat(bit [3:0] opcode);
    return opcode inside {DAT_SNPRESPDATA, DAT_SNPRESPDATAPTL, DAT_SNPRESPDATAFWDED};
  endfunction

  function automatic bit is_wrdat(bit [3:0] opcode);
    return opcode inside {DAT_COPYBACKWRDATA, DAT_NONCOPYBACKWRDATA};
  endfunction

  function automatic string op_name(bit [6:0] opcode);
    case (opcode)
      OP_READSHARED:         return "ReadShared";
      OP_READCLEAN:          return "ReadClean";
      OP_READONCE:           return "ReadOnce";
      OP_READNOSNP:          return "ReadNoSnp";
      OP_READUNIQUE:         return "ReadUnique";
      OP_READNOTSHAREDDIRTY: return "ReadNotSharedDirty";
      OP_CLEANSHARED:        return "CleanShared";
      OP_CLEANINVALID:       return "CleanInvalid";
      OP_MAKEINVALID:        return "MakeInvalid";
      OP_CLEANUNIQUE:        return "CleanUnique";
      OP_MAKEUNIQUE:         return "MakeUnique";
      OP_EVICT:              return "Evict";
      OP_WRITEEVICTFULL:     return "WriteEvictFull";
      OP_WRITECLEANFULL:     return "WriteCleanFull";
      OP_WRITEUNIQUEPTL:     return "WriteUniquePtl";
      OP_WRITEUNIQUEFULL:    return "WriteUniqueFull";
      OP_WRITEBACKPTL:       return "WriteBackPtl";
      OP_WRITEBACKFULL:      return "WriteBackFull";
      OP_WRITENOSNPPTL:      return "WriteNoSnpPtl";
      OP_WRITENOSNPFULL:     return "WriteNoSnpFull";
      default:               return $sformatf("op%02h", opcode);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Port bundles of the core domain
  // --------------------------------------------------------------------------

  typedef struct {
    bit        link_rx_credit;
    bit        link_tx_valid;
    cont_t     link_tx_data;
    bit        txsactive;
    bit        txlinkactivereq;
    bit        rxlinkactiveack;
    bit        txreq_flitpend;
    bit        txreq_flitv;
    req_bits_t txreq_flit;
    bit        txrsp_flitpend;
    bit        txrsp_flitv;
    rsp_bits_t txrsp_flit;
    bit        txdat_flitpend;
    bit        txdat_flitv;
    dat_bits_t txdat_flit;
    bit        rxrsp_lcrdv;
    bit        rxdat_lcrdv;
    bit        rxsnp_lcrdv;
  } core_out_t;

  typedef struct {
    bit        link_rx_valid;
    cont_t     link_rx_data;
    bit        link_tx_credit;
    bit        rxsactive;
    bit        txlinkactiveack;
    bit        rxlinkactivereq;
    bit        txreq_lcrdv;
    bit        txrsp_lcrdv;
    bit        txdat_lcrdv;
    bit        rxrsp_flitpend;
    bit        rxrsp_flitv;
    rsp_bits_t rxrsp_flit;
    bit        rxdat_flitpend;
    bit        rxdat_flitv;
    dat_bits_t rxdat_flit;
    bit        rxsnp_flitpend;
    bit        rxsnp_flitv;
    snp_bits_t rxsnp_flit;
  } core_in_t;

  function automatic core_in_t idle_inputs();
    core_in_t i;
    i.link_rx_valid   = 0;
    i.link_rx_data    = '0;
    i.link_tx_credit  = 0;
    i.rxsactive       = 0;
    i.txlinkactiveack = 0;
    i.rxlinkactivereq = 0;
    i.txreq_lcrdv     = 0;
    i.txrsp_lcrdv     = 0;
    i.txdat_lcrdv     = 0;
    i.rxrsp_flitpend  = 0;
    i.rxrsp_flitv     = 0;
    i.rxrsp_flit      = '0;
    i.rxdat_flitpend  = 0;
    i.rxdat_flitv     = 0;
    i.rxdat_flit      = '0;
    i.rxsnp_flitpend  = 0;
    i.rxsnp_flitv     = 0;
    i.rxsnp_flit      = '0;
    return i;
  endfunction

endpackage
