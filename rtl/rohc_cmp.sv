// ============================================================================
// rohc_cmp.sv : ROHC compressor pipeline, C0 to C12
// ============================================================================

module rohc_cmp
  import rohc_cmp_pkg::*;
#(
  parameter int WINDOW_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [31:0]  in_side,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [31:0]  out_side,

  input  logic         fb_valid,
  input  logic [31:0]  fb_data,

  input  logic         cfg_enable,
  input  logic [15:0]  cfg_ir_refresh,
  input  logic [15:0]  cfg_fo_refresh,
  input  logic [3:0]   cfg_repeat,
  input  logic [3:0]   cfg_ts_repeat,

  input  logic         inv_valid,
  input  logic         inv_all,
  input  logic [7:0]   inv_context,

  output logic         cnt_ir,
  output logic         cnt_irdyn,
  output logic         cnt_uor2,
  output logic         cnt_uo1,
  output logic         cnt_uo0,
  output logic         cnt_pass,
  output logic         cnt_fb_in,
  output logic         cnt_fb_refused
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int ROWS  = (DEPTH + 1) / 2;
  localparam int LAST  = 12;

  typedef struct packed {
    side_t      side;
    logic [2:0] tag;
    logic       pass;
  } ident_t;

  typedef struct packed {
    logic [15:0] sn;
    logic [15:0] offset;
    logic [31:0] ts;
    logic        pending;
    logic [2:0]  tag;
  } partner_t;

  // Context fields decided in C5
  typedef struct packed {
    logic [1:0]  state;
    logic [3:0]  count;
    logic        o_mode;
    logic [15:0] since_ir;
    logic [15:0] since_dyn;
    logic [3:0]  window_count;
    logic [3:0]  state_entries;
    logic [15:0] ack_sn;
  } decided_t;

  function automatic decided_t decided_of(input base_row_t row);
    decided_of = '{state: row.state, count: row.count, o_mode: row.o_mode, since_ir: row.since_ir,
                   since_dyn: row.since_dyn, window_count: row.window_count,
                   state_entries: row.state_entries, ack_sn: row.ack_sn};
  endfunction

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  // The ingress register takes a header whenever it is empty in the even
  // phase, so in_ready comes from registers alone. A header leaves it only on
  // an advance from the odd phase, and the whole pipeline moves or holds
  // together, so every header sits in stages of one parity. Reads in C1 and
  // writes in C6 and C12 therefore never meet on a macro.
  logic              advance;
  logic              leave;
  logic              phase;
  logic              accept;
  logic [2:0]        next_tag;
  logic [LAST:1]     stage_valid;
  logic [LAST:2]     stage_stale;
  logic [LAST:1]     stage_eligible;
  logic [LAST:1]     inv_hit;
  logic [LAST:1][7:0] stage_context;
  logic [LAST:1]     stage_pass;
  logic              egress_space;

  assign advance  = egress_space;
  assign leave    = advance && phase && stage_valid[1];
  assign in_ready = !rst && !phase && !stage_valid[1];
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase    <= 1'b0;
      next_tag <= 3'd0;
    end else begin
      if (advance)
        phase <= !phase;
      if (accept)
        next_tag <= next_tag + 3'd1;
    end
  end

  always_comb begin
    for (int k = 1; k <= LAST; k++)
      inv_hit[k] = inv_valid && stage_valid[k] && (inv_all || stage_context[k] == inv_context);
    stage_eligible[1] = 1'b0;
    for (int k = 2; k <= LAST; k++)
      stage_eligible[k] = stage_valid[k] && !stage_pass[k] && !stage_stale[k];
  end

  // A header that has read its context when the context is invalidated is
  // stale: it leaves as classified but neither writes nor forwards its rows,
  // so the next header of the context starts from an invalid context. A
  // header still waiting in the ingress register reads the context later and
  // finds it invalid.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_stale <= '0;
    end else begin
      stage_valid[1] <= accept || (stage_valid[1] && !leave);
      if (advance) begin
        stage_valid[2] <= leave;
        stage_stale[2] <= inv_hit[1];
        for (int k = 3; k <= LAST; k++) begin
          stage_valid[k] <= stage_valid[k-1];
          stage_stale[k] <= stage_stale[k-1] || inv_hit[k-1];
        end
      end else begin
        stage_stale[LAST:2] <= stage_stale[LAST:2] | inv_hit[LAST:2];
      end
    end
  end

  // Stage banks on coarse clock gates
  logic [LAST:2] bank_clock;
  logic          divider_clock;

  rohc_clock_gate u_divider_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (divider_clock)
  );

  rohc_clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (leave),
    .scan_en (scan_en),
    .gclk    (bank_clock[2])
  );

  for (genvar k = 3; k <= LAST; k++) begin : g_bank
    rohc_clock_gate u_gate (
      .clk     (clk),
      .enable  (advance && stage_valid[k-1]),
      .scan_en (scan_en),
      .gclk    (bank_clock[k])
    );
  end

  // ==========================================================================
  // Context memories
  // ==========================================================================

  logic [255:0]       context_valid_bits;
  logic               read_enable;
  logic [7:0]         read_address;
  logic               static_write;
  logic               base_write;
  logic [ROWS-1:0]    window_write;
  logic [127:0]       static_wdata [3];
  logic [127:0]       base_wdata;
  logic [127:0]       window_wdata;
  logic [127:0]       static_rdata [3];
  logic [127:0]       base_rdata;
  logic [ROWS*128-1:0] window_rdata;
  logic [7:0]         write6_address;
  logic [7:0]         write12_address;

  // A header held in C2 by a stall reads its row again, because the macro
  // output is only valid in the cycle after a read.
  assign read_enable  = advance ? leave : stage_valid[2];
  assign read_address = advance ? stage_context[1] : stage_context[2];

  rohc_sram_256x128 u_static0 (
    .clk   (clk),
    .ce    (read_enable || static_write),
    .we    (static_write),
    .addr  (static_write ? write6_address : read_address),
    .wdata (static_wdata[0]),
    .rdata (static_rdata[0])
  );

  rohc_sram_256x128 u_static1 (
    .clk   (clk),
    .ce    (read_enable || static_write),
    .we    (static_write),
    .addr  (static_write ? write6_address : read_address),
    .wdata (static_wdata[1]),
    .rdata (static_rdata[1])
  );

  rohc_sram_256x128 u_static2 (
    .clk   (clk),
    .ce    (read_enable || static_write),
    .we    (static_write),
    .addr  (static_write ? write6_address : read_address),
    .wdata (static_wdata[2]),
    .rdata (static_rdata[2])
  );

  rohc_sram_256x128 u_dyn0 (
    .clk   (clk),
    .ce    (read_enable || base_write),
    .we    (base_write),
    .addr  (base_write ? write6_address : read_address),
    .wdata (base_wdata),
    .rdata (base_rdata)
  );

  rohc_sram_256x128 u_dyn1 (
    .clk   (clk),
    .ce    (read_enable || window_write[0]),
    .we    (window_write[0]),
    .addr  (window_write[0] ? write12_address : read_address),
    .wdata (window_wdata),
    .rdata (window_rdata[127:0])
  );

  if (ROWS >= 2) begin : g_dyn2
    rohc_sram_256x128 u_dyn2 (
      .clk   (clk),
      .ce    (read_enable || window_write[1]),
      .we    (window_write[1]),
      .addr  (window_write[1] ? write12_address : read_address),
      .wdata (window_wdata),
      .rdata (window_rdata[255:128])
    );
  end

  if (ROWS >= 3) begin : g_dyn3
    rohc_sram_256x128 u_dyn3 (
      .clk   (clk),
      .ce    (read_enable || window_write[2]),
      .we    (window_write[2]),
      .addr  (window_write[2] ? write12_address : read_address),
      .wdata (window_wdata),
      .rdata (window_rdata[383:256])
    );
  end

  if (ROWS >= 4) begin : g_dyn4
    rohc_sram_256x128 u_dyn4 (
      .clk   (clk),
      .ce    (read_enable || window_write[3]),
      .we    (window_write[3]),
      .addr  (window_write[3] ? write12_address : read_address),
      .wdata (window_wdata),
      .rdata (window_rdata[511:384])
    );
  end

  // Context valid bits: set by the base row write, cleared by invalidation
  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid_bits <= '0;
    end else begin
      for (int c = 0; c < 256; c++) begin
        if (inv_valid && (inv_all || inv_context == 8'(c)))
          context_valid_bits[c] <= 1'b0;
        else if (base_write && write6_address == 8'(c))
          context_valid_bits[c] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Seeds and window writes seen by younger headers
  // ==========================================================================

  // A reseed's quotient lands in C11 and is written with the window row in
  // C12. A younger header waiting for it takes it from C11 in an odd stage and
  // from C12 in an even stage, and a header waiting for its partner entry
  // takes that from the C12 write as well.
  logic        landing;
  logic [2:0]  landing_tag;
  logic [31:0] landing_quotient;
  logic        write_eligible;
  logic        seed_written;
  logic [2:0]  write_tag;
  logic [31:0] write_absolute;

  function automatic scaled_t take_landing(input scaled_t value, input logic valid,
                                          input logic [2:0] tag, input logic [31:0] quotient);
    take_landing = value;
    if (!value.known && valid && value.tag == tag) begin
      take_landing.known = 1'b1;
      take_landing.base  = quotient;
    end
  endfunction

  function automatic partner_t take_write(input partner_t value, input logic valid,
                                         input logic [2:0] tag, input logic [31:0] absolute);
    take_write = value;
    if (value.pending && valid && value.tag == tag) begin
      take_write.pending = 1'b0;
      take_write.ts      = absolute;
    end
  endfunction

  // ==========================================================================
  // C1: ingress register, parse, matches
  // ==========================================================================

  logic [511:0]    s1_data;
  logic [31:0]     s1_side;
  logic [2:0]      s1_tag;

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_data <= in_data;
      s1_side <= in_side;
      s1_tag  <= next_tag;
    end
  end

  static_fields_t  c1_fields;
  dynamic_fields_t c1_dynamic;
  logic            c1_pass;
  ident_t          c1_ident;
  logic [4:0]      c1_match;

  rohc_cmp_parse u_parse (
    .data             (s1_data),
    .byte_count       (s1_side[29:23]),
    .enable           (cfg_enable),
    .pass             (c1_pass),
    .ipv6             (c1_dynamic.ipv6),
    .source           (c1_fields.source),
    .destination      (c1_fields.destination),
    .flow_label       (c1_fields.flow_label),
    .tos              (c1_dynamic.tos),
    .ttl              (c1_dynamic.ttl),
    .df               (c1_dynamic.df),
    .ip_length        (c1_dynamic.ip_length),
    .ip_id            (c1_dynamic.ip_id),
    .ip_checksum      (c1_dynamic.ip_checksum),
    .source_port      (c1_fields.source_port),
    .destination_port (c1_fields.destination_port),
    .udp_length       (c1_dynamic.udp_length),
    .udp_checksum     (c1_dynamic.udp_checksum),
    .rtp_p            (c1_dynamic.rtp_p),
    .rtp_x            (c1_dynamic.rtp_x),
    .marker           (c1_dynamic.marker),
    .payload_type     (c1_dynamic.payload_type),
    .sn               (c1_dynamic.sn),
    .ts               (c1_dynamic.ts),
    .ssrc             (c1_fields.ssrc)
  );

  assign c1_ident.side.context_id = s1_side[7:0];
  assign c1_ident.side.large_cid  = s1_side[8];
  assign c1_ident.side.cid        = s1_side[22:9];
  assign c1_ident.side.new_flow   = s1_side[30];
  assign c1_ident.side.refresh    = s1_side[31];
  assign c1_ident.tag             = s1_tag;
  assign c1_ident.pass            = c1_pass;

  assign stage_context[1] = s1_side[7:0];
  assign stage_pass[1]    = 1'b0;

  // Older headers that will sit in C4, C6, C8, C10 and C12 during this C2
  always_comb begin
    for (int d = 0; d < 5; d++)
      c1_match[d] = stage_eligible[3 + 2*d] && stage_context[3 + 2*d] == s1_side[7:0];
  end

  // ==========================================================================
  // C2: stored rows, forwarding, static compare, deltas
  // ==========================================================================

  ident_t          s2_ident;
  static_fields_t  s2_fields;
  dynamic_fields_t s2_dynamic;
  logic            s2_stored_valid;
  logic [4:0]      s2_match;

  always_ff @(posedge bank_clock[2]) begin
    s2_ident        <= c1_ident;
    s2_fields       <= c1_fields;
    s2_dynamic      <= c1_dynamic;
    s2_stored_valid <= context_valid_bits[s1_side[7:0]];
    s2_match        <= c1_match;
  end

  assign stage_context[2] = s2_ident.side.context_id;
  assign stage_pass[2]    = s2_ident.pass;

  // Forward sources, defined with the later stages
  logic [4:0][2:0]  source_position;
  logic [4:0][15:0] source_sn;
  logic [4:0][15:0] source_offset;
  scaled_t [4:0]    source_scaled;
  logic [4:0][31:0] source_relative;
  logic [4:0][2:0]  source_tag;
  logic [127:0]     d1_source;
  logic [127:0]     d1_destination;
  static_row_t      d1_static;
  logic [31:0]      d1_ts;
  logic [15:0]      d1_stride;
  logic [3:0]       d1_ts_left;
  logic             d1_rnd;
  logic [127:0]     d2_source;
  logic [127:0]     d2_destination;
  static_row_t      d2_static;
  base_row_t        d2_base;

  logic                  c2_context_valid;
  logic [127:0]          c2_source;
  logic [127:0]          c2_destination;
  static_row_t           c2_static;
  base_row_t             c2_base;
  logic [DEPTH-1:0][15:0] c2_window_sn;
  logic [DEPTH-1:0][15:0] c2_window_offset;
  logic [DEPTH-1:0][31:0] c2_window_ts;
  logic [DEPTH-1:0][5:0]  c2_window_source;

  rohc_cmp_forward #(
    .DEPTH (DEPTH),
    .ROWS  (ROWS)
  ) u_forward (
    .stored_source      (static_rdata[0]),
    .stored_destination (static_rdata[1]),
    .stored_static      (static_rdata[2]),
    .stored_base        (base_rdata),
    .stored_window      (window_rdata),
    .stored_valid       (s2_stored_valid),
    .match              (s2_match),
    .source_position    (source_position),
    .source_sn          (source_sn),
    .source_offset      (source_offset),
    .source_relative    (source_relative),
    .d1_source          (d1_source),
    .d1_destination     (d1_destination),
    .d1_static          (d1_static),
    .d1_ts              (d1_ts),
    .d1_stride          (d1_stride),
    .d1_ts_left         (d1_ts_left),
    .d1_rnd             (d1_rnd),
    .d2_source          (d2_source),
    .d2_destination     (d2_destination),
    .d2_static          (d2_static),
    .d2_base            (d2_base),
    .context_valid      (c2_context_valid),
    .source             (c2_source),
    .destination        (c2_destination),
    .static_row         (c2_static),
    .base_row           (c2_base),
    .window_sn          (c2_window_sn),
    .window_offset      (c2_window_offset),
    .window_ts          (c2_window_ts),
    .window_source      (c2_window_source)
  );

  // Static chain compare: a difference resets the context
  logic c2_reset;
  logic c2_crc_fields_change;
  logic c2_dynamic_fields_change;
  logic c2_static_write;
  logic c2_checksum_set;

  assign c2_checksum_set = s2_dynamic.udp_checksum != 16'd0;

  assign c2_reset = !c2_context_valid
                 || s2_ident.side.new_flow
                 || s2_dynamic.ipv6 != c2_static.ipv6
                 || s2_fields.source != c2_source
                 || s2_fields.destination != c2_destination
                 || s2_fields.flow_label != c2_static.flow_label
                 || s2_fields.source_port != c2_static.source_port
                 || s2_fields.destination_port != c2_static.destination_port
                 || s2_fields.ssrc != c2_static.ssrc;

  assign c2_crc_fields_change = s2_dynamic.tos != c2_static.tos
                             || s2_dynamic.ttl != c2_static.ttl
                             || s2_dynamic.df != c2_static.df
                             || s2_dynamic.rtp_p != c2_static.rtp_p
                             || s2_dynamic.rtp_x != c2_static.rtp_x;

  assign c2_dynamic_fields_change = c2_crc_fields_change
                                 || s2_dynamic.payload_type != c2_static.payload_type
                                 || c2_checksum_set != c2_static.udp_checksum_set;

  assign c2_static_write = c2_reset || c2_dynamic_fields_change;

  // CRC-STATIC: the stored value unless one of its fields changed
  logic [2:0] c2_crc3_new;
  logic [6:0] c2_crc7_new;
  logic [2:0] c2_crc3_static;
  logic [6:0] c2_crc7_static;

  rohc_cmp_crc_static u_crc_static (
    .ipv6             (s2_dynamic.ipv6),
    .source           (s2_fields.source),
    .destination      (s2_fields.destination),
    .flow_label       (s2_fields.flow_label),
    .tos              (s2_dynamic.tos),
    .ttl              (s2_dynamic.ttl),
    .df               (s2_dynamic.df),
    .source_port      (s2_fields.source_port),
    .destination_port (s2_fields.destination_port),
    .rtp_p            (s2_dynamic.rtp_p),
    .rtp_x            (s2_dynamic.rtp_x),
    .ssrc             (s2_fields.ssrc),
    .crc3             (c2_crc3_new),
    .crc7             (c2_crc7_new)
  );

  assign c2_crc3_static = (c2_reset || c2_crc_fields_change) ? c2_crc3_new : c2_static.crc3_static;
  assign c2_crc7_static = (c2_reset || c2_crc_fields_change) ? c2_crc7_new : c2_static.crc7_static;

  // Last header's entry, own position and partner
  logic [2:0]  c2_pred_position;
  logic [2:0]  c2_position;
  logic [15:0] c2_pred_sn;
  logic [15:0] c2_pred_offset;
  scaled_t     c2_pred_scaled;
  partner_t    c2_partner;
  logic [5:0]  c2_partner_source;

  // The newest older header of the context in flight is the last header; with
  // none in flight the stored row names its entry. Taking it straight from the
  // matches keeps the deltas off the window merge.
  logic [2:0]  c2_stored_position;
  logic [63:0] c2_stored_entry;

  always_comb begin
    c2_stored_position = 3'd0;
    c2_stored_entry    = window_rdata[63:0];
    for (int p = 1; p < DEPTH; p++) begin
      if (base_rdata[97:95] == 3'(p)) begin
        c2_stored_position = 3'(p);
        c2_stored_entry    = window_rdata[p*64 +: 64];
      end
    end
  end

  always_comb begin
    c2_pred_position = c2_stored_position;
    c2_pred_sn       = c2_stored_entry[15:0];
    c2_pred_offset   = c2_stored_entry[63:48];
    c2_pred_scaled   = '{known: 1'b1, tag: 3'd0, base: c2_stored_entry[47:16], relative: 32'd0};
    for (int d = 4; d >= 0; d--) begin
      if (s2_match[d]) begin
        c2_pred_position = source_position[d];
        c2_pred_sn       = source_sn[d];
        c2_pred_offset   = source_offset[d];
        c2_pred_scaled   = source_scaled[d];
      end
    end
    c2_pred_scaled = take_landing(c2_pred_scaled, seed_written, write_tag, write_absolute);
  end

  // The partner shares the window row of this header's position. With an odd
  // depth the last position has none and any entry serves. The partner's
  // TS_SCALED is final when stored or written now in C12; otherwise it comes
  // later from the C12 write of its own header.
  logic [15:0] c2_partner_sn;
  logic [15:0] c2_partner_offset;
  logic [31:0] c2_partner_ts;

  assign c2_position = (c2_pred_position == 3'(DEPTH - 1)) ? 3'd0 : c2_pred_position + 3'd1;

  always_comb begin
    c2_partner_source = c2_window_source[0];
    c2_partner_sn     = c2_window_sn[0];
    c2_partner_offset = c2_window_offset[0];
    c2_partner_ts     = c2_window_ts[0];
    for (int p = 1; p < DEPTH; p++) begin
      if ({c2_position[2:1], !c2_position[0]} == 3'(p)) begin
        c2_partner_source = c2_window_source[p];
        c2_partner_sn     = c2_window_sn[p];
        c2_partner_offset = c2_window_offset[p];
        c2_partner_ts     = c2_window_ts[p];
      end
    end
  end

  always_comb begin
    c2_partner.sn      = c2_partner_sn;
    c2_partner.offset  = c2_partner_offset;
    c2_partner.ts      = c2_partner_ts;
    c2_partner.pending = 1'b0;
    c2_partner.tag     = 3'd0;
    for (int d = 0; d < 4; d++) begin
      if (c2_partner_source[d + 1]) begin
        c2_partner.pending = 1'b1;
        c2_partner.tag     = source_tag[d];
      end
    end
  end

  // Deltas and the divisor of a possible reseed
  logic [31:0] c2_ts_delta;
  logic        c2_ts_wrapped;
  logic [15:0] c2_sn_delta;
  logic [15:0] c2_divisor;

  assign {c2_ts_wrapped, c2_ts_delta} = {1'b0, s2_dynamic.ts} - {1'b0, c2_base.last_ts};
  assign c2_sn_delta = s2_dynamic.sn - c2_pred_sn;

  // The choice of the divisor is taken from equality tests beside the
  // subtractions: dSN is 1 when SN equals the last SN plus one, and dTS lies
  // in 1 to 65535 when the upper halves agree up to the borrow of the lower
  // halves and the two TS differ.
  logic c2_sn_next;
  logic c2_ts_near;
  logic c2_low_borrow;

  assign c2_sn_next    = s2_dynamic.sn == c2_pred_sn + 16'd1;
  assign c2_low_borrow = s2_dynamic.ts[15:0] < c2_base.last_ts[15:0];
  assign c2_ts_near    = (c2_low_borrow ? s2_dynamic.ts[31:16] == c2_base.last_ts[31:16] + 16'd1
                                        : s2_dynamic.ts[31:16] == c2_base.last_ts[31:16])
                      && s2_dynamic.ts != c2_base.last_ts;
  assign c2_divisor    = (c2_sn_next && c2_ts_near) ? c2_ts_delta[15:0] : c2_base.stride;

  // ==========================================================================
  // C3: timestamp rules, CRC-DYNAMIC, RND, W-LSB of SN and offset
  // ==========================================================================

  ident_t                 s3_ident;
  static_fields_t         s3_fields;
  dynamic_fields_t        s3_dynamic;
  logic                   s3_match0;
  logic                   s3_reset;
  logic                   s3_static_write;
  logic                   s3_dynamic_fields_change;
  logic [2:0]             s3_crc3_static;
  logic [6:0]             s3_crc7_static;
  base_row_t              s3_base;
  logic [15:0]            s3_pred_sn;
  logic [15:0]            s3_pred_offset;
  scaled_t                s3_pred_scaled;
  logic [31:0]            s3_ts_delta;
  logic                   s3_ts_wrapped;
  logic [15:0]            s3_sn_delta;
  logic [15:0]            s3_divisor;
  logic [2:0]             s3_position;
  partner_t               s3_partner;
  logic [DEPTH-1:0][15:0] s3_window_sn;
  logic [DEPTH-1:0][15:0] s3_window_offset;
  logic [DEPTH-1:0][31:0] s3_window_ts;
  logic [DEPTH-1:0]       s3_window_absolute;

  always_ff @(posedge bank_clock[3]) begin
    s3_ident                 <= s2_ident;
    s3_fields                <= s2_fields;
    s3_dynamic               <= s2_dynamic;
    s3_match0                <= s2_match[0];
    s3_reset                 <= c2_reset;
    s3_static_write          <= c2_static_write;
    s3_dynamic_fields_change <= c2_dynamic_fields_change;
    s3_crc3_static           <= c2_crc3_static;
    s3_crc7_static           <= c2_crc7_static;
    s3_base                  <= c2_base;
    s3_pred_sn               <= c2_pred_sn;
    s3_pred_offset           <= c2_pred_offset;
    s3_pred_scaled           <= c2_pred_scaled;
    s3_ts_delta              <= c2_ts_delta;
    s3_ts_wrapped            <= c2_ts_wrapped;
    s3_sn_delta              <= c2_sn_delta;
    s3_divisor               <= c2_divisor;
    s3_position              <= c2_position;
    s3_partner               <= c2_partner;
    s3_window_sn             <= c2_window_sn;
    s3_window_offset         <= c2_window_offset;
    s3_window_ts             <= c2_window_ts;
    for (int p = 0; p < DEPTH; p++)
      s3_window_absolute[p] <= c2_window_source[p][0] || c2_window_source[p][5];
  end

  assign stage_context[3] = s3_ident.side.context_id;
  assign stage_pass[3]    = s3_ident.pass;

  // Timestamp rules
  logic [15:0] c3_stride;
  logic        c3_stride_change;
  logic        c3_reseed;
  scaled_t     c3_scaled;
  logic [3:0]  c3_ts_left;

  rohc_cmp_tsrules u_tsrules (
    .reset         (s3_reset),
    .ts_delta      (s3_ts_delta),
    .ts_wrapped    (s3_ts_wrapped),
    .sn_delta      (s3_sn_delta),
    .last_stride   (s3_base.stride),
    .last_scaled   (s3_pred_scaled),
    .last_ts_left  (s3_base.ts_left),
    .tag           (s3_ident.tag),
    .cfg_ts_repeat (cfg_ts_repeat),
    .stride        (c3_stride),
    .stride_change (c3_stride_change),
    .reseed        (c3_reseed),
    .scaled        (c3_scaled),
    .ts_left       (c3_ts_left)
  );

  logic [2:0] c3_crc3;
  logic [6:0] c3_crc7;

  rohc_cmp_crc_dynamic u_crc_dynamic (
    .ipv6         (s3_dynamic.ipv6),
    .crc3_static  (s3_crc3_static),
    .crc7_static  (s3_crc7_static),
    .ip_length    (s3_dynamic.ip_length),
    .ip_id        (s3_dynamic.ip_id),
    .ip_checksum  (s3_dynamic.ip_checksum),
    .udp_length   (s3_dynamic.udp_length),
    .udp_checksum (s3_dynamic.udp_checksum),
    .marker       (s3_dynamic.marker),
    .payload_type (s3_dynamic.payload_type),
    .sn           (s3_dynamic.sn),
    .ts           (s3_dynamic.ts),
    .crc3         (c3_crc3),
    .crc7         (c3_crc7)
  );

  // RND from the IP-ID step; the first header of a flow has RND 0
  logic [15:0] c3_id_delta;
  logic        c3_rnd;
  logic        c3_dynamic_change;
  logic [15:0] c3_offset;

  assign c3_id_delta       = s3_dynamic.ip_id - s3_pred_offset - s3_pred_sn;
  assign c3_rnd            = !s3_reset && !s3_dynamic.ipv6 && c3_id_delta >= 16'd1024;
  assign c3_offset         = s3_dynamic.ip_id - s3_dynamic.sn;
  assign c3_dynamic_change = !s3_reset && (s3_dynamic_fields_change
                                        || c3_stride_change
                                        || c3_rnd != s3_base.rnd);

  // Stored entries and the entry written in C12 move to the relative form of
  // this header's epoch. Entries of older headers still in flight already
  // share its base. The window leaves C3 in age order, age 0 the last header,
  // at the last position less the age around the ring.
  logic [DEPTH-1:0][31:0] c3_relative;
  logic [DEPTH-1:0][15:0] c3_age_sn;
  logic [DEPTH-1:0][15:0] c3_age_offset;
  logic [DEPTH-1:0][31:0] c3_age_ts;
  logic [DEPTH-1:0][15:0] c3_age_key;
  logic [2:0]             c3_pred_position;

  assign c3_pred_position = (s3_position == 3'd0) ? 3'(DEPTH - 1) : s3_position - 3'd1;

  always_comb begin
    for (int p = 0; p < DEPTH; p++)
      c3_relative[p] = s3_window_absolute[p] ? s3_window_ts[p] - s3_pred_scaled.base : s3_window_ts[p];
    c3_age_sn     = '0;
    c3_age_offset = '0;
    c3_age_ts     = '0;
    for (int a = 0; a < DEPTH; a++) begin
      for (int p = 0; p < DEPTH; p++) begin
        if (c3_pred_position == 3'((p + a) % DEPTH)) begin
          c3_age_sn[a]     = s3_window_sn[p];
          c3_age_offset[a] = s3_window_offset[p];
          c3_age_ts[a]     = c3_relative[p];
        end
      end
      c3_age_key[a] = c3_age_ts[a][15:0] - c3_age_sn[a];
    end
  end

  // W-LSB of SN and IP-ID offset against every entry
  logic [DEPTH*3-1:0]   c3_sn_fits;
  logic [DEPTH*2-1:0]   c3_offset_fits;
  logic [DEPTH*16-1:0]  c3_sn_distance;
  logic [DEPTH*16-1:0]  c3_offset_distance;

  rohc_cmp_wlsb #(
    .WIDTH  (16),
    .DEPTH  (DEPTH),
    .KIND   (0),
    .WIDTHS (3),
    .K_LIST ({6'd14, 6'd6, 6'd4})
  ) u_wlsb_sn (
    .value    (s3_dynamic.sn),
    .window   (c3_age_sn),
    .fits     (c3_sn_fits),
    .distance (c3_sn_distance)
  );

  rohc_cmp_wlsb #(
    .WIDTH  (16),
    .DEPTH  (DEPTH),
    .KIND   (2),
    .WIDTHS (2),
    .K_LIST ({6'd5, 6'd0})
  ) u_wlsb_offset (
    .value    (c3_offset),
    .window   (c3_age_offset),
    .fits     (c3_offset_fits),
    .distance (c3_offset_distance)
  );

  // Divider for the reseed, C3 to C10
  logic [31:0] divider_quotient;

  rohc_cmp_divider #(
    .DIVIDEND_BITS (32),
    .DIVISOR_BITS  (16),
    .STAGES        (8)
  ) u_divider (
    .clk      (divider_clock),
    .dividend (s3_dynamic.ts),
    .divisor  (s3_divisor),
    .quotient (divider_quotient)
  );

  // ==========================================================================
  // C4: W-LSB of TS_SCALED, pending feedback, state of the older header
  // ==========================================================================

  ident_t                 s4_ident;
  static_fields_t         s4_fields;
  dynamic_fields_t        s4_dynamic;
  logic                   s4_match0;
  logic                   s4_reset;
  logic                   s4_static_write;
  logic [2:0]             s4_crc3_static;
  logic [6:0]             s4_crc7_static;
  logic [2:0]             s4_crc3;
  logic [6:0]             s4_crc7;
  decided_t               s4_decided;
  logic                   s4_dynamic_change;
  logic                   s4_rnd;
  logic [15:0]            s4_stride;
  logic                   s4_reseed;
  scaled_t                s4_scaled;
  logic [3:0]             s4_ts_left;
  logic [15:0]            s4_offset;
  logic [2:0]             s4_position;
  partner_t               s4_partner;
  logic [DEPTH-1:0][15:0] s4_window_sn;
  logic [DEPTH*3-1:0]     s4_sn_fits;
  logic [DEPTH*2-1:0]     s4_offset_fits;
  logic [DEPTH-1:0][31:0] s4_window_ts;
  logic [DEPTH-1:0][15:0] s4_window_key;

  always_ff @(posedge bank_clock[4]) begin
    s4_ident          <= s3_ident;
    s4_fields         <= s3_fields;
    s4_dynamic        <= s3_dynamic;
    s4_match0         <= s3_match0;
    s4_reset          <= s3_reset;
    s4_static_write   <= s3_static_write;
    s4_crc3_static    <= s3_crc3_static;
    s4_crc7_static    <= s3_crc7_static;
    s4_crc3           <= c3_crc3;
    s4_crc7           <= c3_crc7;
    s4_decided        <= decided_of(s3_base);
    s4_dynamic_change <= c3_dynamic_change;
    s4_rnd            <= c3_rnd;
    s4_stride         <= c3_stride;
    s4_reseed         <= c3_reseed;
    s4_scaled         <= c3_scaled;
    s4_ts_left        <= c3_ts_left;
    s4_offset         <= c3_offset;
    s4_position       <= s3_position;
    s4_partner        <= s3_partner;
    s4_window_sn      <= c3_age_sn;
    s4_sn_fits        <= c3_sn_fits;
    s4_offset_fits    <= c3_offset_fits;
    s4_window_ts      <= c3_age_ts;
    s4_window_key     <= c3_age_key;
  end

  assign stage_context[4] = s4_ident.side.context_id;
  assign stage_pass[4]    = s4_ident.pass;

  // W-LSB of TS_SCALED against every entry
  logic [DEPTH*12-1:0]  c4_ts_fits;
  logic [DEPTH*32-1:0]  c4_ts_distance;

  rohc_cmp_wlsb #(
    .WIDTH  (32),
    .DEPTH  (DEPTH),
    .KIND   (1),
    .WIDTHS (12),
    .K_LIST ({6'd29, 6'd27, 6'd26, 6'd21, 6'd20, 6'd19, 6'd14, 6'd13, 6'd12, 6'd7, 6'd6, 6'd5})
  ) u_wlsb_ts (
    .value    (s4_scaled.relative),
    .window   (s4_window_ts),
    .fits     (c4_ts_fits),
    .distance (c4_ts_distance)
  );

  // Pending feedback, read and cleared by this header
  logic [1:0]  c4_feedback_kind;
  logic [1:0]  c4_feedback_width;
  logic [15:0] c4_feedback_sn;
  logic [1:0]  c4_feedback_mode;

  rohc_cmp_feedback u_feedback (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .fb_valid     (fb_valid),
    .fb_data      (fb_data),
    .accepted     (cnt_fb_in),
    .refused      (cnt_fb_refused),
    .read_context (s4_ident.side.context_id),
    .clear        (advance && stage_valid[4] && !s4_ident.pass),
    .kind         (c4_feedback_kind),
    .sn_width     (c4_feedback_width),
    .sn_bits      (c4_feedback_sn),
    .mode         (c4_feedback_mode)
  );

  // Window tests in age order, age 0 the last header's entry
  logic [DEPTH*3-1:0]  c4_sn_age;
  logic [DEPTH*12-1:0] c4_ts_age;
  logic [DEPTH*2-1:0]  c4_offset_age;
  logic [DEPTH-1:0]    c4_follow_age;
  logic [DEPTH-1:0]    c4_ack_age;

  assign c4_sn_age     = s4_sn_fits;
  assign c4_ts_age     = c4_ts_fits;
  assign c4_offset_age = s4_offset_fits;

  // TS follows SN for an entry when the TS distance is below 2^16 and equals
  // the SN distance in its low half, that is when TS_SCALED minus SN agrees
  // with the entry's own, taken in C3.
  logic [15:0] c4_key;

  assign c4_key = s4_scaled.relative[15:0] - s4_dynamic.sn;

  always_comb begin
    logic [15:0] sn_difference;
    for (int a = 0; a < DEPTH; a++) begin
      c4_follow_age[a] = c4_ts_distance[a*32 + 16 +: 16] == 16'd0 && c4_key == s4_window_key[a];
      sn_difference    = s4_window_sn[a] ^ c4_feedback_sn;
      case (c4_feedback_width)
        2'd0:    c4_ack_age[a] = sn_difference[7:0] == 8'd0;
        2'd1:    c4_ack_age[a] = sn_difference[11:0] == 12'd0;
        2'd2:    c4_ack_age[a] = sn_difference == 16'd0;
        default: c4_ack_age[a] = 1'b0;
      endcase
    end
  end

  // State of the older header of the context, decided in its C5. That header
  // is d1 of this one and now sits in C6.
  decided_t d1_decided;
  decided_t c4_last;

  assign c4_last = s4_match0 ? d1_decided : s4_decided;

  // Refresh intervals against the counts, ahead of the packet choice
  logic c4_ir_due;
  logic c4_dyn_due;

  assign c4_ir_due  = cfg_ir_refresh != 16'd0
                   && (s4_reset ? cfg_ir_refresh == 16'd1 : 17'(c4_last.since_ir) + 17'd1 >= 17'(cfg_ir_refresh));
  assign c4_dyn_due = cfg_fo_refresh != 16'd0
                   && (s4_reset ? cfg_fo_refresh == 16'd1 : 17'(c4_last.since_dyn) + 17'd1 >= 17'(cfg_fo_refresh));

  // ACK guard against the SN of the last ACK used, and the ACK's SN completed
  // to the newest SN up to the last SN that ends in its bits. Age 0 of the
  // window is the last header's entry. Both differences with the last SN come
  // from registers, so only a compare and the selects follow the table read.
  logic [15:0] c4_last_sn;
  logic [15:0] c4_moved;
  logic [7:0]  c4_high8;
  logic [3:0]  c4_high4;
  logic        c4_ack_usable;
  logic [15:0] c4_acked_sn;

  assign c4_last_sn = s4_window_sn[0];
  assign c4_moved   = c4_last_sn - c4_last.ack_sn;
  assign c4_high8   = (c4_feedback_sn[7:0] > c4_last_sn[7:0]) ? c4_last_sn[15:8] - 8'd1 : c4_last_sn[15:8];
  assign c4_high4   = (c4_feedback_sn[11:0] > c4_last_sn[11:0]) ? c4_last_sn[15:12] - 4'd1 : c4_last_sn[15:12];

  always_comb begin
    case (c4_feedback_width)
      2'd0: begin
        c4_ack_usable = c4_moved[15:8] == 8'd0;
        c4_acked_sn   = {c4_high8, c4_feedback_sn[7:0]};
      end
      2'd1: begin
        c4_ack_usable = c4_moved[15:12] == 4'd0;
        c4_acked_sn   = {c4_high4, c4_feedback_sn[11:0]};
      end
      2'd2: begin
        c4_ack_usable = 1'b1;
        c4_acked_sn   = c4_feedback_sn;
      end
      default: begin
        c4_ack_usable = 1'b0;
        c4_acked_sn   = c4_feedback_sn;
      end
    endcase
  end

  // ==========================================================================
  // C5: feedback, state, packet choice
  // ==========================================================================

  ident_t          s5_ident;
  static_fields_t  s5_fields;
  dynamic_fields_t s5_dynamic;
  logic            s5_reset;
  logic            s5_static_write;
  logic [2:0]      s5_crc3_static;
  logic [6:0]      s5_crc7_static;
  logic [2:0]      s5_crc3;
  logic [6:0]      s5_crc7;
  logic            s5_dynamic_change;
  logic            s5_rnd;
  logic [15:0]     s5_stride;
  logic            s5_reseed;
  scaled_t         s5_scaled;
  logic [3:0]      s5_ts_left;
  logic [15:0]     s5_offset;
  logic [2:0]      s5_position;
  partner_t        s5_partner;
  decided_t        s5_last;
  logic            s5_ir_due;
  logic            s5_dyn_due;
  logic [1:0]      s5_feedback_kind;
  logic            s5_ack_usable;
  logic [15:0]     s5_acked_sn;
  logic [1:0]      s5_feedback_mode;
  logic [DEPTH*3-1:0]  s5_sn_age;
  logic [DEPTH*12-1:0] s5_ts_age;
  logic [DEPTH*2-1:0]  s5_offset_age;
  logic [DEPTH-1:0]    s5_follow_age;
  logic [DEPTH-1:0]    s5_ack_age;

  always_ff @(posedge bank_clock[5]) begin
    s5_ident             <= s4_ident;
    s5_fields            <= s4_fields;
    s5_dynamic           <= s4_dynamic;
    s5_reset             <= s4_reset;
    s5_static_write      <= s4_static_write;
    s5_crc3_static       <= s4_crc3_static;
    s5_crc7_static       <= s4_crc7_static;
    s5_crc3              <= s4_crc3;
    s5_crc7              <= s4_crc7;
    s5_dynamic_change    <= s4_dynamic_change;
    s5_rnd               <= s4_rnd;
    s5_stride            <= s4_stride;
    s5_reseed            <= s4_reseed;
    s5_scaled            <= take_landing(s4_scaled, seed_written, write_tag, write_absolute);
    s5_ts_left           <= s4_ts_left;
    s5_offset            <= s4_offset;
    s5_position          <= s4_position;
    s5_partner           <= take_write(s4_partner, write_eligible, write_tag, write_absolute);
    s5_last              <= c4_last;
    s5_ir_due            <= c4_ir_due;
    s5_dyn_due           <= c4_dyn_due;
    s5_feedback_kind     <= c4_feedback_kind;
    s5_ack_usable        <= c4_ack_usable;
    s5_acked_sn          <= c4_acked_sn;
    s5_feedback_mode     <= c4_feedback_mode;
    s5_sn_age            <= c4_sn_age;
    s5_ts_age            <= c4_ts_age;
    s5_offset_age        <= c4_offset_age;
    s5_follow_age        <= c4_follow_age;
    s5_ack_age           <= c4_ack_age;
  end

  assign stage_context[5] = s5_ident.side.context_id;
  assign stage_pass[5]    = s5_ident.pass;

  logic [3:0]  c5_format;
  logic        c5_extension;
  logic        c5_ext_sn;
  logic        c5_ext_ts;
  logic [2:0]  c5_ts_octets;
  logic [1:0]  c5_state;
  logic [3:0]  c5_count;
  logic        c5_o_mode;
  logic [15:0] c5_since_ir;
  logic [15:0] c5_since_dyn;
  logic [3:0]  c5_window_count;
  logic [3:0]  c5_state_entries;
  logic [15:0] c5_ack_sn;

  rohc_cmp_classify #(
    .DEPTH (DEPTH)
  ) u_classify (
    .reset              (s5_reset),
    .refresh            (s5_ident.side.refresh),
    .last_state         (s5_last.state),
    .last_count         (s5_last.count),
    .last_o_mode        (s5_last.o_mode),
    .last_since_ir      (s5_last.since_ir),
    .last_since_dyn     (s5_last.since_dyn),
    .last_window_count  (s5_last.window_count),
    .last_state_entries (s5_last.state_entries),
    .last_ack_sn        (s5_last.ack_sn),
    .feedback_kind      (s5_feedback_kind),
    .ack_usable         (s5_ack_usable),
    .acked_sn           (s5_acked_sn),
    .feedback_mode      (s5_feedback_mode),
    .ack_match          (s5_ack_age),
    .reseed             (s5_reseed),
    .stride             (s5_stride),
    .ts_left            (s5_ts_left),
    .dynamic_change     (s5_dynamic_change),
    .class_b            (!s5_dynamic.ipv6 && !s5_rnd),
    .marker             (s5_dynamic.marker),
    .sn                 (s5_dynamic.sn),
    .sn_fits            (s5_sn_age),
    .ts_fits            (s5_ts_age),
    .offset_fits        (s5_offset_age),
    .follow             (s5_follow_age),
    .ir_due             (s5_ir_due),
    .dyn_due            (s5_dyn_due),
    .cfg_repeat         (cfg_repeat),
    .format             (c5_format),
    .extension          (c5_extension),
    .ext_sn             (c5_ext_sn),
    .ext_ts             (c5_ext_ts),
    .ts_octets          (c5_ts_octets),
    .state              (c5_state),
    .count              (c5_count),
    .o_mode             (c5_o_mode),
    .since_ir           (c5_since_ir),
    .since_dyn          (c5_since_dyn),
    .window_count       (c5_window_count),
    .state_entries      (c5_state_entries),
    .ack_sn             (c5_ack_sn)
  );

  // ==========================================================================
  // C6: row writes, assembly
  // ==========================================================================

  ident_t          s6_ident;
  static_fields_t  s6_fields;
  dynamic_fields_t s6_dynamic;
  logic            s6_static_write;
  logic [2:0]      s6_crc3_static;
  logic [6:0]      s6_crc7_static;
  logic [2:0]      s6_crc3;
  logic [6:0]      s6_crc7;
  logic            s6_rnd;
  logic [15:0]     s6_stride;
  logic            s6_reseed;
  scaled_t         s6_scaled;
  logic [3:0]      s6_ts_left;
  logic [15:0]     s6_offset;
  logic [2:0]      s6_position;
  partner_t        s6_partner;
  logic [3:0]      s6_format;
  logic            s6_extension;
  logic            s6_ext_sn;
  logic            s6_ext_ts;
  logic [2:0]      s6_ts_octets;
  logic [1:0]      s6_state;
  logic [3:0]      s6_count;
  logic            s6_o_mode;
  logic [15:0]     s6_since_ir;
  logic [15:0]     s6_since_dyn;
  logic [3:0]      s6_window_count;
  logic [3:0]      s6_state_entries;
  logic [15:0]     s6_ack_sn;

  always_ff @(posedge bank_clock[6]) begin
    s6_ident         <= s5_ident;
    s6_fields        <= s5_fields;
    s6_dynamic       <= s5_dynamic;
    s6_static_write  <= s5_static_write;
    s6_crc3_static   <= s5_crc3_static;
    s6_crc7_static   <= s5_crc7_static;
    s6_crc3          <= s5_crc3;
    s6_crc7          <= s5_crc7;
    s6_rnd           <= s5_rnd;
    s6_stride        <= s5_stride;
    s6_reseed        <= s5_reseed;
    s6_scaled        <= s5_scaled;
    s6_ts_left       <= (s5_ts_left == 4'd0) ? 4'd0 : s5_ts_left - 4'd1;
    s6_offset        <= s5_offset;
    s6_position      <= s5_position;
    s6_partner       <= s5_partner;
    s6_format        <= c5_format;
    s6_extension     <= c5_extension;
    s6_ext_sn        <= c5_ext_sn;
    s6_ext_ts        <= c5_ext_ts;
    s6_ts_octets     <= c5_ts_octets;
    s6_state         <= c5_state;
    s6_count         <= c5_count;
    s6_o_mode        <= c5_o_mode;
    s6_since_ir      <= c5_since_ir;
    s6_since_dyn     <= c5_since_dyn;
    s6_window_count  <= c5_window_count;
    s6_state_entries <= c5_state_entries;
    s6_ack_sn        <= c5_ack_sn;
  end

  assign stage_context[6] = s6_ident.side.context_id;
  assign stage_pass[6]    = s6_ident.pass;

  // Rows of this header
  static_row_t c6_static;
  base_row_t   c6_base;

  always_comb begin
    c6_static                  = '0;
    c6_static.crc7_static      = s6_crc7_static;
    c6_static.crc3_static      = s6_crc3_static;
    c6_static.udp_checksum_set = s6_dynamic.udp_checksum != 16'd0;
    c6_static.rtp_x            = s6_dynamic.rtp_x;
    c6_static.rtp_p            = s6_dynamic.rtp_p;
    c6_static.payload_type     = s6_dynamic.payload_type;
    c6_static.df               = s6_dynamic.df;
    c6_static.ttl              = s6_dynamic.ttl;
    c6_static.tos              = s6_dynamic.tos;
    c6_static.ipv6             = s6_dynamic.ipv6;
    c6_static.flow_label       = s6_fields.flow_label;
    c6_static.ssrc             = s6_fields.ssrc;
    c6_static.destination_port = s6_fields.destination_port;
    c6_static.source_port      = s6_fields.source_port;

    c6_base               = '0;
    c6_base.ack_sn        = s6_ack_sn;
    c6_base.state_entries = s6_state_entries;
    c6_base.rnd           = s6_rnd;
    c6_base.position      = s6_position;
    c6_base.window_count  = s6_window_count;
    c6_base.since_dyn     = s6_since_dyn;
    c6_base.since_ir      = s6_since_ir;
    c6_base.count         = s6_count;
    c6_base.o_mode        = s6_o_mode;
    c6_base.state         = s6_state;
    c6_base.ts_left       = s6_ts_left;
    c6_base.stride        = s6_stride;
    c6_base.last_ts       = s6_dynamic.ts;
  end

  assign static_write    = advance && stage_eligible[6] && s6_static_write;
  assign base_write      = advance && stage_eligible[6];
  assign write6_address  = s6_ident.side.context_id;
  assign static_wdata[0] = s6_fields.source;
  assign static_wdata[1] = s6_fields.destination;
  assign static_wdata[2] = c6_static;
  assign base_wdata      = c6_base;

  // Assembly with the CRC-8 octet and the TS bits still zero
  logic [535:0] c6_packet;
  logic [6:0]   c6_length;
  logic [2:0]   c6_crc_position;
  logic         c6_first_position;
  logic [2:0]   c6_second_position;
  logic [2:0]   c6_ts_base_bits;
  logic [3:0]   c6_ts_position;
  logic [2:0]   c6_ts_field_octets;

  rohc_cmp_assemble u_assemble (
    .format          (s6_format),
    .extension       (s6_extension),
    .ext_sn          (s6_ext_sn),
    .ext_ts          (s6_ext_ts),
    .ts_octets       (s6_ts_octets),
    .large_cid       (s6_ident.side.large_cid),
    .cid             (s6_ident.side.cid),
    .fields          (s6_fields),
    .dynamic         (s6_dynamic),
    .rnd             (s6_rnd),
    .o_mode          (s6_o_mode),
    .stride          (s6_stride),
    .offset          (s6_offset),
    .crc3            (s6_crc3),
    .crc7            (s6_crc7),
    .packet          (c6_packet),
    .length          (c6_length),
    .crc_position    (c6_crc_position),
    .first_position  (c6_first_position),
    .second_position (c6_second_position),
    .ts_base_bits    (c6_ts_base_bits),
    .ts_position     (c6_ts_position),
    .ts_field_octets (c6_ts_field_octets)
  );

  // Sideband of the output beats
  logic [2:0] c6_type;
  logic [6:0] c6_header_length;

  always_comb begin
    case (s6_format)
      FORMAT_IR:      c6_type = 3'd0;
      FORMAT_IRDYN:   c6_type = 3'd1;
      FORMAT_UO0:     c6_type = 3'd4;
      FORMAT_UO1,
      FORMAT_UO1_ID,
      FORMAT_UO1_TS:  c6_type = 3'd3;
      default:        c6_type = 3'd2;
    endcase
  end

  assign c6_header_length = s6_dynamic.ipv6 ? 7'd60 : 7'd40;

  // ==========================================================================
  // C7: CRC-8 over IR and IR-DYN
  // ==========================================================================

  typedef struct packed {
    logic [2:0] packet_type;
    logic       extension;
    logic       o_mode;
    logic [1:0] state;
    logic [6:0] header_length;
  } out_info_t;

  typedef struct packed {
    logic       first_position;
    logic [2:0] second_position;
    logic [2:0] base_bits;
    logic       split;
    logic [3:0] ts_position;
    logic [2:0] ts_octets;
  } patch_t;

  ident_t       s7_ident;
  out_info_t    s7_info;
  logic [535:0] s7_packet;
  logic [6:0]   s7_length;
  logic [2:0]   s7_crc_position;
  logic         s7_is_ir;
  patch_t       s7_patch;
  logic [15:0]  s7_sn;
  logic [15:0]  s7_offset;
  scaled_t      s7_scaled;
  logic         s7_reseed;
  logic [2:0]   s7_position;
  partner_t     s7_partner;

  always_ff @(posedge bank_clock[7]) begin
    s7_ident                  <= s6_ident;
    s7_info.packet_type       <= c6_type;
    s7_info.extension         <= s6_extension;
    s7_info.o_mode            <= s6_o_mode;
    s7_info.state             <= s6_state;
    s7_info.header_length     <= c6_header_length;
    s7_packet                 <= c6_packet;
    s7_length                 <= c6_length;
    s7_crc_position           <= c6_crc_position;
    s7_is_ir                  <= s6_format == FORMAT_IR || s6_format == FORMAT_IRDYN;
    s7_patch.first_position   <= c6_first_position;
    s7_patch.second_position  <= c6_second_position;
    s7_patch.base_bits        <= c6_ts_base_bits;
    s7_patch.split            <= s6_format == FORMAT_UOR2;
    s7_patch.ts_position      <= c6_ts_position;
    s7_patch.ts_octets        <= c6_ts_field_octets;
    s7_sn                     <= s6_dynamic.sn;
    s7_offset                 <= s6_offset;
    s7_scaled                 <= take_landing(s6_scaled, seed_written, write_tag, write_absolute);
    s7_reseed                 <= s6_reseed;
    s7_position               <= s6_position;
    s7_partner                <= take_write(s6_partner, write_eligible, write_tag, write_absolute);
  end

  assign stage_context[7] = s7_ident.side.context_id;
  assign stage_pass[7]    = s7_ident.pass;

  // The register runs over all 67 octets. The zeros after the packet are
  // wound back in C8 by a linear map, chosen here from the length.
  logic [7:0]      c7_crc8;
  logic [7:0][7:0] c7_unwind;

  rohc_crc8 #(.OCTETS(67)) u_crc8 (
    .init (8'hFF),
    .data (s7_packet),
    .crc  (c7_crc8)
  );

  // Unwind columns for every octet count, found in one pass for each bit
  function automatic logic [67*64-1:0] unwind_table();
    logic [7:0] c;
    unwind_table = '0;
    for (int j = 0; j < 8; j++) begin
      c = 8'(1 << j);
      for (int octets = 0; octets < 67; octets++) begin
        unwind_table[(octets*8+j)*8 +: 8] = c;
        for (int step = 0; step < 8; step++) begin
          if (c[7])
            c = {c[6:0] ^ 7'h60, 1'b1};
          else
            c = {c[6:0], 1'b0};
        end
      end
    end
  endfunction

  localparam logic [67*64-1:0] UNWIND = unwind_table();

  always_comb begin
    c7_unwind = '0;
    for (int length = 1; length <= 67; length++) begin
      if (s7_length == 7'(length)) begin
        for (int j = 0; j < 8; j++)
          c7_unwind[j] = UNWIND[((67-length)*8+j)*8 +: 8];
      end
    end
  end

  // ==========================================================================
  // C8: CRC-8 into IR and IR-DYN
  // ==========================================================================

  ident_t       s8_ident;
  out_info_t    s8_info;
  logic [535:0] s8_packet;
  logic [6:0]   s8_length;
  logic [2:0]   s8_crc_position;
  logic         s8_is_ir;
  patch_t       s8_patch;
  logic [7:0]   s8_crc8;
  logic [7:0][7:0] s8_unwind;
  logic [15:0]  s8_sn;
  logic [15:0]  s8_offset;
  scaled_t      s8_scaled;
  logic         s8_reseed;
  logic [2:0]   s8_position;
  partner_t     s8_partner;

  always_ff @(posedge bank_clock[8]) begin
    s8_ident        <= s7_ident;
    s8_info         <= s7_info;
    s8_packet       <= s7_packet;
    s8_length       <= s7_length;
    s8_crc_position <= s7_crc_position;
    s8_is_ir        <= s7_is_ir;
    s8_patch        <= s7_patch;
    s8_crc8         <= c7_crc8;
    s8_unwind       <= c7_unwind;
    s8_sn           <= s7_sn;
    s8_offset       <= s7_offset;
    s8_scaled       <= s7_scaled;
    s8_reseed       <= s7_reseed;
    s8_position     <= s7_position;
    s8_partner      <= s7_partner;
  end

  assign stage_context[8] = s8_ident.side.context_id;
  assign stage_pass[8]    = s8_ident.pass;

  logic [7:0]   c8_crc8;
  logic [535:0] c8_packet;

  always_comb begin
    c8_crc8 = 8'd0;
    for (int j = 0; j < 8; j++) begin
      if (s8_crc8[j])
        c8_crc8 = c8_crc8 ^ s8_unwind[j];
    end
    c8_packet = s8_packet;
    if (s8_is_ir) begin
      for (int position = 2; position <= 4; position++) begin
        if (s8_crc_position == 3'(position))
          c8_packet[position*8 +: 8] = c8_crc8;
      end
    end
  end

  // ==========================================================================
  // C9: TS bits, first beat
  // ==========================================================================

  ident_t       s9_ident;
  out_info_t    s9_info;
  logic [535:0] s9_packet;
  logic [6:0]   s9_length;
  patch_t       s9_patch;
  logic [15:0]  s9_sn;
  logic [15:0]  s9_offset;
  scaled_t      s9_scaled;
  logic         s9_reseed;
  logic [2:0]   s9_position;
  partner_t     s9_partner;

  always_ff @(posedge bank_clock[9]) begin
    s9_ident    <= s8_ident;
    s9_info     <= s8_info;
    s9_packet   <= c8_packet;
    s9_length   <= s8_length;
    s9_patch    <= s8_patch;
    s9_sn       <= s8_sn;
    s9_offset   <= s8_offset;
    s9_scaled   <= take_landing(s8_scaled, seed_written, write_tag, write_absolute);
    s9_reseed   <= s8_reseed;
    s9_position <= s8_position;
    s9_partner  <= take_write(s8_partner, write_eligible, write_tag, write_absolute);
  end

  assign stage_context[9] = s9_ident.side.context_id;
  assign stage_pass[9]    = s9_ident.pass;

  // The quotient of a reseed one header older lands in this very cycle, so it
  // is taken straight from the landing.
  scaled_t     c9_scaled;
  logic [31:0] c9_absolute;
  logic [127:0] c9_patched;

  assign c9_scaled   = take_landing(s9_scaled, landing, landing_tag, landing_quotient);
  assign c9_absolute = c9_scaled.base + c9_scaled.relative;

  rohc_cmp_tspatch u_tspatch (
    .packet          (s9_packet[127:0]),
    .ts_scaled       (c9_absolute),
    .first_position  (s9_patch.first_position),
    .second_position (s9_patch.second_position),
    .base_bits       (s9_patch.base_bits),
    .split           (s9_patch.split),
    .ts_position     (s9_patch.ts_position),
    .ts_octets       (s9_patch.ts_octets),
    .patched         (c9_patched)
  );

  logic         c9_long;
  logic [511:0] c9_beat;
  logic [31:0]  c9_side;
  logic [6:0]   c9_count;

  assign c9_long  = !s9_ident.pass && s9_length > 7'd64;
  assign c9_count = s9_ident.pass ? 7'd0 : c9_long ? 7'd64 : s9_length;
  assign c9_beat  = s9_ident.pass ? 512'd0 : {s9_packet[511:128], c9_patched};

  always_comb begin
    if (s9_ident.pass)
      c9_side = {s9_ident.side.large_cid, 2'd0, 1'b0, 1'b0, 3'd7, 1'b0, 1'b0, 7'd0, 7'd0, s9_ident.side.context_id};
    else
      c9_side = {s9_ident.side.large_cid, s9_info.state, s9_info.o_mode, s9_info.extension,
                 s9_info.packet_type, 1'b0, c9_long, s9_info.header_length, c9_count,
                 s9_ident.side.context_id};
  end

  // ==========================================================================
  // C10: second beat of a long IR or IR-DYN
  // ==========================================================================

  ident_t      s10_ident;
  logic        s10_long;
  logic [23:0] s10_tail;
  logic [31:0] s10_side;
  logic [15:0] s10_sn;
  logic [15:0] s10_offset;
  scaled_t     s10_scaled;
  logic [31:0] s10_absolute;
  logic        s10_reseed;
  logic [2:0]  s10_position;
  partner_t    s10_partner;

  always_ff @(posedge bank_clock[10]) begin
    s10_ident    <= s9_ident;
    s10_long     <= c9_long;
    s10_tail     <= s9_packet[535:512];
    s10_side     <= {c9_side[31:24], 1'b1, 1'b0, c9_side[21:15], s9_length - 7'd64, c9_side[7:0]};
    s10_sn       <= s9_sn;
    s10_offset   <= s9_offset;
    s10_scaled   <= c9_scaled;
    s10_absolute <= c9_absolute;
    s10_reseed   <= s9_reseed;
    s10_position <= s9_position;
    s10_partner  <= s9_partner;
  end

  assign stage_context[10] = s10_ident.side.context_id;
  assign stage_pass[10]    = s10_ident.pass;

  // ==========================================================================
  // C11: own quotient of a reseed
  // ==========================================================================

  ident_t      s11_ident;
  logic [15:0] s11_sn;
  logic [15:0] s11_offset;
  logic [31:0] s11_absolute;
  logic        s11_reseed;
  logic [2:0]  s11_position;
  partner_t    s11_partner;

  always_ff @(posedge bank_clock[11]) begin
    s11_ident    <= s10_ident;
    s11_sn       <= s10_sn;
    s11_offset   <= s10_offset;
    s11_absolute <= s10_absolute;
    s11_reseed   <= s10_reseed;
    s11_position <= s10_position;
    s11_partner  <= take_write(s10_partner, write_eligible, write_tag, write_absolute);
  end

  assign stage_context[11] = s11_ident.side.context_id;
  assign stage_pass[11]    = s11_ident.pass;

  assign landing          = stage_valid[11] && !s11_ident.pass && s11_reseed;
  assign landing_tag      = s11_ident.tag;
  assign landing_quotient = divider_quotient;

  // ==========================================================================
  // C12: window row write
  // ==========================================================================

  ident_t      s12_ident;
  logic        s12_reseed;
  entry_t      s12_entry;
  logic [2:0]  s12_position;
  entry_t      s12_partner;

  always_ff @(posedge bank_clock[12]) begin
    s12_ident           <= s11_ident;
    s12_reseed          <= s11_reseed;
    s12_entry.sn        <= s11_sn;
    s12_entry.offset    <= s11_offset;
    s12_entry.ts_scaled <= s11_reseed ? divider_quotient : s11_absolute;
    s12_position        <= s11_position;
    s12_partner.sn        <= s11_partner.sn;
    s12_partner.offset    <= s11_partner.offset;
    s12_partner.ts_scaled <= s11_partner.ts;
  end

  assign stage_context[12] = s12_ident.side.context_id;
  assign stage_pass[12]    = s12_ident.pass;

  assign window_wdata      = s12_position[0] ? {s12_entry, s12_partner} : {s12_partner, s12_entry};
  assign write12_address   = s12_ident.side.context_id;

  always_comb begin
    for (int m = 0; m < ROWS; m++)
      window_write[m] = advance && stage_eligible[12] && s12_position[2:1] == 2'(m);
  end

  assign write_eligible = stage_valid[12] && !s12_ident.pass;
  assign seed_written   = write_eligible && s12_reseed;
  assign write_tag      = s12_ident.tag;
  assign write_absolute = s12_entry.ts_scaled;

  // ==========================================================================
  // Forward sources
  // ==========================================================================

  assign source_position = {s12_position, s10_position, s8_position, s6_position, s4_position};
  assign source_sn       = {s12_entry.sn, s10_sn, s8_sn, s6_dynamic.sn, s4_dynamic.sn};
  assign source_offset   = {s12_entry.offset, s10_offset, s8_offset, s6_offset, s4_offset};
  assign source_tag      = {s12_ident.tag, s10_ident.tag, s8_ident.tag, s6_ident.tag, s4_ident.tag};

  // C12 keeps only the absolute value, which serves as a base of its own.
  assign source_scaled[0] = s4_scaled;
  assign source_scaled[1] = s6_scaled;
  assign source_scaled[2] = s8_scaled;
  assign source_scaled[3] = s10_scaled;
  assign source_scaled[4] = '{known: 1'b1, tag: 3'd0, base: s12_entry.ts_scaled, relative: 32'd0};

  assign source_relative = {s12_entry.ts_scaled, s10_scaled.relative, s8_scaled.relative,
                            s6_scaled.relative, s4_scaled.relative};

  assign d1_source      = s4_fields.source;
  assign d1_destination = s4_fields.destination;
  assign d1_ts          = s4_dynamic.ts;
  assign d1_stride      = s4_stride;
  assign d1_ts_left     = (s4_ts_left == 4'd0) ? 4'd0 : s4_ts_left - 4'd1;
  assign d1_rnd         = s4_rnd;

  always_comb begin
    d1_static                  = '0;
    d1_static.crc7_static      = s4_crc7_static;
    d1_static.crc3_static      = s4_crc3_static;
    d1_static.udp_checksum_set = s4_dynamic.udp_checksum != 16'd0;
    d1_static.rtp_x            = s4_dynamic.rtp_x;
    d1_static.rtp_p            = s4_dynamic.rtp_p;
    d1_static.payload_type     = s4_dynamic.payload_type;
    d1_static.df               = s4_dynamic.df;
    d1_static.ttl              = s4_dynamic.ttl;
    d1_static.tos              = s4_dynamic.tos;
    d1_static.ipv6             = s4_dynamic.ipv6;
    d1_static.flow_label       = s4_fields.flow_label;
    d1_static.ssrc             = s4_fields.ssrc;
    d1_static.destination_port = s4_fields.destination_port;
    d1_static.source_port      = s4_fields.source_port;
  end

  assign d2_source      = s6_fields.source;
  assign d2_destination = s6_fields.destination;
  assign d2_static      = c6_static;
  assign d2_base        = c6_base;
  assign d1_decided     = decided_of(c6_base);

  // ==========================================================================
  // Egress
  // ==========================================================================

  logic         egress_push;
  logic [511:0] egress_data;
  logic [31:0]  egress_side;
  logic         egress_pop;

  always_comb begin
    egress_push = advance && stage_valid[9];
    egress_data = c9_beat;
    egress_side = c9_side;
    if (stage_valid[10] && s10_long) begin
      egress_push = advance;
      egress_data = {488'd0, s10_tail};
      egress_side = s10_side;
    end
  end

  rohc_cmp_egress u_egress (
    .clk       (clk),
    .rst       (rst),
    .push      (egress_push),
    .push_data (egress_data),
    .push_side (egress_side),
    .space     (egress_space),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_side  (out_side),
    .pop       (egress_pop)
  );

  // Counters, once per header on its first beat
  logic counted;

  assign counted   = egress_pop && !out_side[23];
  assign cnt_ir    = counted && out_side[26:24] == 3'd0;
  assign cnt_irdyn = counted && out_side[26:24] == 3'd1;
  assign cnt_uor2  = counted && out_side[26:24] == 3'd2;
  assign cnt_uo1   = counted && out_side[26:24] == 3'd3;
  assign cnt_uo0   = counted && out_side[26:24] == 3'd4;
  assign cnt_pass  = counted && out_side[26:24] == 3'd7;

endmodule
