// ============================================================================
// rohc_dcp_scan.sv : D1 packet type and field positions
// ============================================================================

module rohc_dcp_scan
  import rohc_pkg::*;
  import rohc_dcp_pkg::*;
(
  input  logic [511:0] data,
  input  logic [31:0]  side,
  output scan_t        scan
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  typedef logic [63:0][7:0] octets_t;

  function automatic logic [7:0] octet(input octets_t v, input int unsigned pos);
    octet = (pos < 64) ? v[pos] : 8'h00;
  endfunction

  // SDVL value (29 bits) and length in octets
  function automatic logic [31:0] sdvl(input logic [7:0] b0, input logic [7:0] b1,
                                       input logic [7:0] b2, input logic [7:0] b3);
    logic [28:0] value;
    logic [2:0]  length;
    if (!b0[7]) begin
      value  = {22'd0, b0[6:0]};
      length = 3'd1;
    end else if (b0[7:6] == 2'b10) begin
      value  = {15'd0, b0[5:0], b1};
      length = 3'd2;
    end else if (b0[7:5] == 3'b110) begin
      value  = {8'd0, b0[4:0], b1, b2};
      length = 3'd3;
    end else begin
      value  = {b0[4:0], b1, b2, b3};
      length = 3'd4;
    end
    sdvl = {length, value};
  endfunction

  // Length of a dynamic chain at position start of rest, as IPv4 or IPv6
  function automatic logic [6:0] chain_length(input octets_t rest, input int unsigned start,
                                              input logic ipv6);
    int unsigned t;
    int unsigned p;
    logic [7:0]  flags;
    logic [31:0] field;
    t = ipv6 ? start + 5 : start + 8;
    p = t + 9;
    if (octet(rest, t)[4]) begin
      flags = octet(rest, p);
      p     = p + 1;
      if (flags[0]) begin
        field = sdvl(octet(rest, p), octet(rest, p + 1), octet(rest, p + 2), octet(rest, p + 3));
        p     = p + int'(field[31:29]);
      end
      if (flags[1]) begin
        field = sdvl(octet(rest, p), octet(rest, p + 1), octet(rest, p + 2), octet(rest, p + 3));
        p     = p + int'(field[31:29]);
      end
    end
    chain_length = 7'(p);
  endfunction

  // ==========================================================================
  // CID and first octet
  // ==========================================================================

  octets_t     bytes;
  logic        add_cid;
  logic [1:0]  cid_octets;
  logic [1:0]  rest_start;
  logic [7:0]  first;
  octets_t     rest;
  logic        cid_bad;

  assign bytes = data;

  always_comb begin
    add_cid    = !side[8] && (bytes[0][7:4] == 4'hE);
    cid_octets = '0;
    cid_bad    = 1'b0;
    if (side[8]) begin
      cid_octets = bytes[1][7] ? 2'd2 : 2'd1;
      cid_bad    = (bytes[1][7:6] == 2'b11);
    end
    first      = add_cid ? bytes[1] : bytes[0];
    rest_start = 2'(add_cid) + 2'd1 + cid_octets;
  end

  always_comb begin
    rest = '0;
    for (int i = 0; i < 63; i++) begin
      case (rest_start)
        2'd1:    rest[i] = bytes[i+1];
        2'd2:    rest[i] = (i < 62) ? bytes[i+2] : 8'h00;
        default: rest[i] = (i < 61) ? bytes[i+3] : 8'h00;
      endcase
    end
  end

  // ==========================================================================
  // Packet type
  // ==========================================================================

  logic [2:0] ptype;
  logic       type_bad;

  always_comb begin
    type_bad = 1'b0;
    if (!first[7]) begin
      ptype = TYPE_UO0;
    end else if (first[7:6] == 2'b10) begin
      ptype = TYPE_UO1;
    end else if (first[7:5] == 3'b110) begin
      ptype = TYPE_UOR2;
    end else if (first == 8'hF8) begin
      ptype = TYPE_IRDYN;
    end else if (first == 8'hFD) begin
      ptype = TYPE_IR;
    end else begin
      ptype    = TYPE_NONE;
      type_bad = 1'b1;
    end
  end

  // ==========================================================================
  // Extension 3 positions up to the RTP flags
  // ==========================================================================

  logic [4:0] ext_start;
  logic [4:0] at_ts;
  logic [4:0] at_rtp;

  always_comb begin
    logic [7:0]  head;
    logic [7:0]  ip_flags;
    logic [31:0] field;
    int unsigned p;
    field     = '0;
    ext_start = (ptype == TYPE_UO1) ? 5'd1 : 5'd2;
    head      = octet(rest, int'(ext_start));
    ip_flags  = octet(rest, int'(ext_start) + 1);
    p         = int'(ext_start) + 1;
    if (head[1]) begin
      p = p + 1;
    end
    if (head[5]) begin
      p = p + 1;
    end
    at_ts = 5'(p);
    if (head[4]) begin
      field = sdvl(octet(rest, p), octet(rest, p + 1), octet(rest, p + 2), octet(rest, p + 3));
      p     = p + int'(field[31:29]);
    end
    if (head[1] && ip_flags[7]) begin
      p = p + 1;
    end
    if (head[1] && ip_flags[6]) begin
      p = p + 1;
    end
    if (head[2]) begin
      p = p + 2;
    end
    at_rtp = 5'(p);
  end

  // ==========================================================================
  // Ends of both dynamic chains
  // ==========================================================================

  logic       ir;
  logic [6:0] end4;
  logic [6:0] end6;

  assign ir   = (ptype == TYPE_IR);
  assign end4 = 7'(rest_start) + chain_length(rest, ir ? 20 : 2, 1'b0);
  assign end6 = 7'(rest_start) + chain_length(rest, ir ? 46 : 2, 1'b1);

  // Whether the packet carries scaled TS bits, in each class. Class A
  // (IPv6 or RND = 1) gives every UO-1 and UOR-2 base TS bits. In class B a
  // UO-1-ID or UOR-2-ID (T = 0) has none, and takes TS bits only from the -T
  // field of extension 1 or 2 or from extension 3 with R-TS = 1. Extension
  // 3 with Tsc = 0 makes every TS bit of the packet unscaled. With
  // TS_STRIDE 0 no bits are scaled, which the flags leave out. A packet
  // without TS bits infers its TS: in class A only UO-0.
  logic       scaled_a;
  logic       scaled_b;
  logic       inferred_b;

  always_comb begin
    logic       x;
    logic [7:0] head;
    logic       t_bit;
    logic       ext3;
    logic       minus_t;
    logic       unscaled;
    if (ptype == TYPE_UO1) begin
      x     = rest[0][7];
      head  = rest[1];
      t_bit = first[5];
    end else begin
      x     = rest[1][7];
      head  = octet(rest, 2);
      t_bit = rest[0][7];
    end
    ext3     = x && head[7:6] == 2'b11;
    minus_t  = x && (head[7:6] == 2'b01 || head[7:6] == 2'b10);
    unscaled = ext3 && !head[3];
    scaled_a = (ptype == TYPE_UO1) || ((ptype == TYPE_UOR2) && !unscaled);
    if (t_bit) begin
      // UO-1-TS has no extension
      scaled_b = (ptype == TYPE_UO1) || ((ptype == TYPE_UOR2) && !unscaled);
    end else begin
      scaled_b = ((ptype == TYPE_UO1) || (ptype == TYPE_UOR2)) && (minus_t || (ext3 && head[4] && head[3]));
    end
    inferred_b = (ptype == TYPE_UO0) ||
                 (((ptype == TYPE_UO1) || (ptype == TYPE_UOR2)) && !t_bit && !minus_t && !(ext3 && head[4]));
  end

  always_comb begin
    scan             = '0;
    scan.ptype       = ptype;
    scan.bad         = type_bad || cid_bad;
    scan.scaled_a    = scaled_a;
    scan.scaled_b    = scaled_b;
    scan.inferred_b  = inferred_b;
    scan.rest_start  = rest_start;
    scan.ext_start   = ext_start;
    scan.at_ts       = at_ts;
    scan.at_rtp      = at_rtp;
    scan.end4        = end4;
    scan.end6        = end6;
  end

endmodule
