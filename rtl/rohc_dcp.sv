// ============================================================================
// rohc_dcp.sv : ROHC decompressor pipeline D0 to D9
// ============================================================================

module rohc_dcp
  import rohc_pkg::*;
  import rohc_dcp_pkg::*;
(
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

  output logic         fb_valid,
  input  logic         fb_ready,
  output logic [31:0]  fb_data,

  input  logic         cfg_enable,
  input  logic         cfg_request_o,

  input  logic         inv_valid,
  input  logic         inv_all,
  input  logic [7:0]   inv_context,

  output logic         cnt_ir,
  output logic         cnt_irdyn,
  output logic         cnt_uor2,
  output logic         cnt_uo1,
  output logic         cnt_uo0,
  output logic         cnt_crc_fail,
  output logic         cnt_repair_wrap,
  output logic         cnt_repair_prev,
  output logic         cnt_dropped,
  output logic         cnt_fb_dropped
);

  // ==========================================================================
  // Types of the stage registers
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  ctx;
    logic        cid_large;
    logic [13:0] packet_length;
    logic        disabled;
  } meta_t;

  // A header that owns a division asks for the divider (request) and waits
  // for its result (pending) until the result is merged into its row.
  typedef struct packed {
    logic        request;
    logic        pending;
    logic        chain;
    logic [2:0]  tag;
    logic [31:0] dividend;
    logic [15:0] divisor;
    logic [15:0] addend;
  } seed_t;

  // Stages D6 to D9 carry the dynamic row until it is written in D9. The
  // static row as the header leaves it goes with them to D7 only, where it
  // is written when the header changed it.
  typedef struct packed {
    logic        valid;
    logic [7:0]  ctx;
    logic        row_valid;
    dyn_row_t    dyn;
    logic        dirty;
    logic        static_dirty;
    logic        seed_pending;
    logic        ipv6;
  } late_t;

  // Result of one header from D5 to D6
  typedef struct packed {
    logic        rebuilt;
    logic [2:0]  status;
    logic [1:0]  repair;
    logic [2:0]  out_type;
    logic        o_mode;
    logic        cid_large;
    logic [6:0]  header_length;
    logic [13:0] payload_length;
    logic [15:0] sn;
    logic [31:0] ts;
    logic [15:0] ipid;
    logic [15:0] checksum;
    logic [15:0] udp_checksum;
    logic        marker;
    logic        fb_nack;
    logic [31:0] fb_word;
  } result_t;

  // ==========================================================================
  // Advance, slot phase and kills
  // ==========================================================================

  // The pipeline advances or holds as a whole. advance and phase leave
  // flip-flops, so every hold is decided one cycle ahead (see Holds).
  logic advance;
  logic advance_next;
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
      phase   <= 1'b0;
    end else begin
      advance <= advance_next;
      if (advance) begin
        phase <= !phase;
      end
    end
  end

  // Stage bank clocks (see Clock gates)
  logic clock_scan;
  logic clock_d3;
  logic clock_d4;
  logic clock_d5;
  logic clock_seed5;
  logic clock_d6;
  logic clock_d7;
  logic clock_egress;

  function automatic logic kill_of(input logic [7:0] ctx);
    kill_of = inv_valid && (inv_all || inv_context == ctx);
  endfunction

  // ==========================================================================
  // D0 to D2: ingress register
  // ==========================================================================

  // The ingress register at the pins holds a header from its acceptance
  // until it leaves D2. D1 is its first advance in phase 1, D2 the next one
  // (phase 0), in which the macros are read.
  logic         ing_valid;
  logic [511:0] ing_data;
  logic [31:0]  ing_side;
  logic         ing_two;
  logic         ing_b2_valid;
  logic [63:0]  ing_b2_data;
  logic [6:0]   ing_b2_octets;
  logic         ing_killed;
  logic         ing_scanned;
  scan_t        ing_scan;

  logic         accept;
  logic         accept_header;
  logic         accept_beat2;
  logic         expect_beat2;
  logic         do_d1;
  logic         leave_d2;

  assign expect_beat2  = ing_valid && ing_two && !ing_b2_valid;
  assign accept        = in_valid && in_ready;
  assign accept_beat2  = accept && expect_beat2;
  assign accept_header = accept && !expect_beat2 && !in_side[17];
  assign do_d1         = ing_valid && !ing_scanned && phase && advance;
  assign leave_d2      = ing_valid && ing_scanned && !phase && advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_valid    <= 1'b0;
      ing_b2_valid <= 1'b0;
      ing_scanned  <= 1'b0;
    end else begin
      if (accept_header) begin
        ing_valid    <= 1'b1;
        ing_b2_valid <= 1'b0;
        ing_scanned  <= 1'b0;
      end else if (leave_d2) begin
        ing_valid    <= 1'b0;
        ing_b2_valid <= 1'b0;
        ing_scanned  <= 1'b0;
      end else begin
        if (accept_beat2) begin
          ing_b2_valid <= 1'b1;
        end
        if (do_d1) begin
          ing_scanned <= 1'b1;
        end
      end
    end
  end

  // The port registers load in every cycle that a beat could be taken, so
  // in_valid drives no wide enable. The data means something only once
  // ing_valid or ing_b2_valid is set by a transfer.
  logic load_header;
  logic load_beat2;

  assign load_header = in_ready && !expect_beat2;
  assign load_beat2  = in_ready && expect_beat2;

  always_ff @(posedge clk) begin
    if (load_header) begin
      ing_data <= in_data;
      ing_side <= in_side;
      ing_two  <= in_side[16];
    end
    if (load_beat2) begin
      ing_b2_data   <= in_data[63:0];
      ing_b2_octets <= in_side[15:9];
    end
  end

  always_ff @(posedge clk) begin
    if (accept_header) begin
      ing_killed <= 1'b0;
    end else if (ing_valid && kill_of(ing_side[7:0])) begin
      ing_killed <= 1'b1;
    end
  end

  // D3 header, whose row is read again while the pipeline holds
  logic        s3_valid;
  meta_t       s3_meta;

  // Division tags and the seed merged in this cycle
  logic [2:0]  seed_tag_next;
  logic        new_seed_d2;
  logic        new_seed_d4;
  logic        seed_merge;
  logic [2:0]  merge_tag;
  logic [31:0] merge_value;
  logic [15:0] merge_remainder;

  // Once its seed is in, a row with bit 0 of seed_tag set holds TS_SCALED
  // and TS_OFFSET of the reference exactly as TS div and mod TS_STRIDE, and
  // TS_OFFSET in bits 15:0 of seed; its offset shift is zero. Otherwise the
  // seed field holds the offset shift (rohc_dcp_pkg).
  function automatic logic exact_of(input dyn_row_t d);
    exact_of = !d.seed_wait && d.seed_valid && d.seed_tag[0];
  endfunction

  function automatic logic [31:0] shift_of(input dyn_row_t d);
    shift_of = exact_of(d) ? 32'd0 : d.seed;
  endfunction

  // The row as the verdict reads it: the offset shift in the seed field
  function automatic dyn_row_t shift_row(input dyn_row_t d);
    shift_row = d;
    if (exact_of(d)) begin
      shift_row.seed        = '0;
      shift_row.seed_tag[0] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // D1: packet type and positions
  // ==========================================================================

  scan_t scan_d1;

  rohc_dcp_scan u_scan (
    .data (ing_data),
    .side (ing_side),
    .scan (scan_d1)
  );

  always_ff @(posedge clock_scan) begin
    ing_scan <= scan_d1;
  end

  // ==========================================================================
  // D2: fields, CRC-8 sums, macro read, valid bit read
  // ==========================================================================

  parse_t parse_d2;

  rohc_dcp_parse u_parse (
    .data        (ing_data),
    .side        (ing_side),
    .scan        (ing_scan),
    .second_beat (ing_b2_data),
    .parse       (parse_d2)
  );

  logic [7:0] total_d2;
  seed_t      seed_d2;

  always_comb begin
    chain_t chain;
    total_d2 = {1'b0, ing_side[15:9]} + ((ing_two && ing_b2_valid) ? {1'b0, ing_b2_octets} : 8'd0);
    if (ing_two && !ing_b2_valid) begin
      total_d2 = 8'd0;
    end

    // An IR or IR-DYN brings TS and TS_STRIDE, so its seed starts in D3
    chain            = parse_d2.seed_ipv6 ? parse_d2.chain6 : parse_d2.chain4;
    seed_d2          = '0;
    seed_d2.chain    = 1'b1;
    seed_d2.dividend = chain.ts;
    seed_d2.divisor  = chain.stride;
    seed_d2.request  = (parse_d2.ptype == TYPE_IR || parse_d2.ptype == TYPE_IRDYN) &&
                       chain.rx && chain.tss && chain.stride != 16'd0 && !parse_d2.bad && cfg_enable;
    seed_d2.pending  = seed_d2.request;
    seed_d2.tag      = seed_tag_next + 3'(new_seed_d4);
  end

  assign new_seed_d2 = leave_d2 && seed_d2.request;

  // Macro ports
  logic         read_row;
  logic [7:0]   read_addr;
  logic         write_d9;
  logic         write_static_d7;
  static_row_t  write_fixed;
  dyn_row_t     write_dyn;
  logic [127:0] rdata_static0;
  logic [127:0] rdata_static1;
  logic [127:0] rdata_static2;
  logic [127:0] rdata_dyn0;
  logic [127:0] rdata_dyn1;
  logic [7:0]   d7_ctx;
  logic [7:0]   d9_ctx;
  logic [7:0]   static_addr;
  logic [7:0]   dyn_addr;

  // The macro output is valid only in the cycle after a read, so a header
  // held in D3 reads its row again. No write happens while the pipeline
  // holds, so the second read returns the same row.
  assign read_row   = leave_d2 || (!advance && s3_valid);
  assign read_addr  = advance ? ing_side[7:0] : s3_meta.ctx;
  assign static_addr = read_row ? read_addr : d7_ctx;
  assign dyn_addr    = read_row ? read_addr : d9_ctx;

  rohc_sram_256x128 u_static0 (
    .clk   (clk),
    .ce    (read_row || write_static_d7),
    .we    (!read_row),
    .addr  (static_addr),
    .wdata (write_fixed[127:0]),
    .rdata (rdata_static0)
  );

  rohc_sram_256x128 u_static1 (
    .clk   (clk),
    .ce    (read_row || write_static_d7),
    .we    (!read_row),
    .addr  (static_addr),
    .wdata (write_fixed[255:128]),
    .rdata (rdata_static1)
  );

  rohc_sram_256x128 u_static2 (
    .clk   (clk),
    .ce    (read_row || write_static_d7),
    .we    (!read_row),
    .addr  (static_addr),
    .wdata (write_fixed[383:256]),
    .rdata (rdata_static2)
  );

  rohc_sram_256x128 u_dyn0 (
    .clk   (clk),
    .ce    (read_row || write_d9),
    .we    (!read_row),
    .addr  (dyn_addr),
    .wdata (write_dyn[127:0]),
    .rdata (rdata_dyn0)
  );

  rohc_sram_256x128 u_dyn1 (
    .clk   (clk),
    .ce    (read_row || write_d9),
    .we    (!read_row),
    .addr  (dyn_addr),
    .wdata (write_dyn[255:128]),
    .rdata (rdata_dyn1)
  );

  // Context valid bits
  logic [255:0] context_valid;
  logic         write_valid_d9;
  logic         write_valid_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= '0;
    end else begin
      if (write_valid_d9) begin
        context_valid[d9_ctx] <= write_valid_bit;
      end
      if (inv_valid && inv_all) begin
        context_valid <= '0;
      end else if (inv_valid) begin
        context_valid[inv_context] <= 1'b0;
      end
    end
  end

  // Division tags: a D4 request (older) takes the next tag, a D2 request
  // the one after it

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_tag_next <= '0;
    end else if (advance) begin
      seed_tag_next <= seed_tag_next + 3'(new_seed_d2) + 3'(new_seed_d4);
    end
  end

  // ==========================================================================
  // Later stages (declared here for forwarding)
  // ==========================================================================

  logic        s4_valid;
  meta_t       s4_meta;
  logic        s5_valid;
  meta_t       s5_meta;
  fields_t     s5_fields;
  static_row_t s5_fixed;
  logic [2:0]  s5_ptype;
  late_t       s6;
  late_t       s7;
  static_row_t s6_fixed;
  static_row_t s7_fixed;
  late_t       s8;
  late_t       s9;
  late_t       view6;
  late_t       view7;
  late_t       view8;
  late_t       view9;
  result_t     s6_result;
  late_t       d6_next;
  logic        take9;
  logic        take8;
  logic        take7;
  logic        take6;
  logic        take5;
  logic        d5_passed;
  logic        d5_static_dirty;
  logic        fb_taken;
  logic        nack_raise;
  logic [1:0]  nack_level;

  // ==========================================================================
  // D3 registers
  // ==========================================================================

  parse_t      s3_parse;
  logic [7:0]  s3_total;
  logic        s3_context_valid;
  logic        s3_killed;
  logic        s3_same5;
  logic        s3_same7;
  logic        s3_same9;
  seed_t       s3_seed;
  seed_t       s3_seed_held;
  logic        s3_seed_request;
  logic        s3_scaled_a;
  logic        s3_scaled_b;
  logic        s3_inferred_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      if (advance) begin
        s3_valid <= leave_d2;
      end
    end
  end

  // Seed grants (see Divider)
  logic grant3;
  logic grant4;
  logic grant5;
  logic seed_redo;
  logic d5_seed_redo;

  // A header's fields and row move on gated stage clocks. Kill marks,
  // seed requests and the dynamic rows also change while the pipeline
  // holds, so they stay on clk.
  always_ff @(posedge clock_d3) begin
    s3_meta.ctx           <= ing_side[7:0];
    s3_meta.cid_large     <= ing_side[8];
    s3_meta.packet_length <= ing_side[31:18];
    s3_meta.disabled      <= !cfg_enable;
    s3_parse              <= parse_d2;
    s3_total              <= total_d2;
    s3_seed_held          <= seed_d2;
    s3_scaled_a           <= ing_scan.scaled_a;
    s3_scaled_b           <= ing_scan.scaled_b;
    s3_inferred_b         <= ing_scan.inferred_b;

    // Context matches with the stages as they are after this advance
    s3_same5              <= s4_valid && (s4_meta.ctx == ing_side[7:0]);
    s3_same7              <= view6.valid && (view6.ctx == ing_side[7:0]);
    s3_same9              <= view8.valid && (view8.ctx == ing_side[7:0]);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_killed        <= ing_killed || kill_of(ing_side[7:0]);
      s3_context_valid <= context_valid[ing_side[7:0]] && !kill_of(ing_side[7:0]);
      s3_seed_request  <= seed_d2.request;
    end else begin
      if (kill_of(s3_meta.ctx)) begin
        s3_killed        <= 1'b1;
        s3_context_valid <= 1'b0;
      end
      if (grant3) begin
        s3_seed_request <= 1'b0;
      end
    end
  end

  always_comb begin
    s3_seed         = s3_seed_held;
    s3_seed.request = s3_seed_request;
  end

  static_row_t d3_static;
  dyn_row_t    d3_dyn;

  assign d3_static = {rdata_static2, rdata_static1, rdata_static0};
  assign d3_dyn    = {rdata_dyn1, rdata_dyn0};

  // ==========================================================================
  // D3: forwarding and layouts
  // ==========================================================================

  // Rows written after this header's read come from D7 and D9. Every static
  // row older than D7, or not changed in D7, is in the macros, so only a
  // changed static row is forwarded, from D7. The header in D5 is still
  // deciding; its update is taken in D4.
  row_t d3_row;
  logic d3_same7;
  logic d3_same9;

  assign d3_same7 = s3_same7;
  assign d3_same9 = s3_same9;

  always_comb begin
    if (d3_same7) begin
      d3_row.valid = view7.row_valid;
      d3_row.dyn   = view7.dyn;
      d3_row.fixed = s7.static_dirty ? s7_fixed : d3_static;
    end else if (d3_same9) begin
      d3_row.valid = view9.row_valid;
      d3_row.dyn   = view9.dyn;
      d3_row.fixed = d3_static;
    end else begin
      d3_row.valid = s3_context_valid;
      d3_row.dyn   = d3_dyn;
      d3_row.fixed = d3_static;
      // A row never written holds arbitrary bits, and a wait for a tag that
      // no division carries would hold the pipeline for good. A row that
      // was written never waits, so the wait counts only on a valid context.
      d3_row.dyn.seed_wait = d3_dyn.seed_wait && s3_context_valid;
    end
  end

  // Layout A from the row, layout B after the header in D5 (design case 1)
  layout_key_t key_a;
  layout_key_t key_b;
  fields_t     fields_a;
  fields_t     fields_b;
  logic        d3_same5;

  assign d3_same5 = s3_same5;

  always_comb begin
    key_a.ipv6         = d3_row.fixed.ipv6;
    key_a.rnd          = d3_row.dyn.rnd;
    key_a.udp_checksum = d3_row.dyn.udp_checksum;
    key_a.scaled       = (d3_row.dyn.stride != 16'd0);
    key_b              = key_a;
    if (s5_ptype == TYPE_IR) begin
      key_b.ipv6 = s5_fixed.ipv6;
    end
    if (s5_fields.rnd_v) begin
      key_b.rnd = s5_fields.rnd;
    end
    if (s5_fields.udp_v) begin
      key_b.udp_checksum = s5_fields.udp_on;
    end
    if (s5_fields.stride_v) begin
      key_b.scaled = (s5_fields.stride != 16'd0);
    end
  end

  rohc_dcp_layout u_layout_a (
    .parse        (s3_parse),
    .key          (key_a),
    .total_octets (s3_total),
    .fields       (fields_a)
  );

  rohc_dcp_layout u_layout_b (
    .parse        (s3_parse),
    .key          (key_b),
    .total_octets (s3_total),
    .fields       (fields_b)
  );

  // An IR replaces the static fields by its own (tos, ttl, df, pt, P and X
  // come with its fields in D4), so its row ignores the forwarded one
  static_row_t d3_fixed;

  always_comb begin
    d3_fixed = d3_row.fixed;
    if (s3_parse.ptype == TYPE_IR) begin
      d3_fixed.src        = s3_parse.image.src;
      d3_fixed.dst        = s3_parse.image.dst;
      d3_fixed.sport      = s3_parse.image.sport;
      d3_fixed.dport      = s3_parse.image.dport;
      d3_fixed.ssrc       = s3_parse.image.ssrc;
      d3_fixed.flow_label = s3_parse.image.flow_label;
      d3_fixed.protocol   = s3_parse.image.protocol;
      d3_fixed.ipv6       = s3_parse.image.ipv6;
      d3_fixed.spare      = '0;
    end
  end

  // CRC-8 of IR and IR-DYN, needed only by the verdict: the second-beat
  // tail of an IPv6 IR here, the trailing zero octets removed in D4
  logic [127:0] tail_octets;
  logic [7:0]   tail_crc;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      tail_octets[8*i +: 8] = (56 + i < int'(s3_parse.end_ir6)) ? s3_parse.window[8*i +: 8] : 8'h00;
    end
  end

  rohc_crc8 #(.OCTETS(16)) u_crc8_tail (
    .init (s3_parse.crc8_main),
    .data (tail_octets),
    .crc  (tail_crc)
  );

  // ==========================================================================
  // D4 registers
  // ==========================================================================

  logic [2:0]  s4_ptype;
  fields_t     s4_fields_a;
  fields_t     s4_fields_b;
  row_t        s4_row;
  logic        s4_row_valid;
  dyn_row_t    s4_row_dyn;
  static_row_t s4_row_fixed;
  logic        s4_killed;
  logic        s4_same5;
  logic        s4_use_b;
  logic        s4_use_fixed6;
  logic        s4_seed_ipv6;
  seed_t       s4_seed;
  seed_t       s4_seed_held;
  logic        s4_seed_request;
  logic        s4_seed_pending;
  logic [7:0]  s4_crc8_rx;
  logic [7:0]  s4_crc8_main;
  logic [5:0]  s4_crc8_main_by;
  logic [7:0]  s4_crc8_irdyn6;
  logic [5:0]  s4_crc8_irdyn6_by;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clock_d4) begin
    s4_meta           <= s3_meta;
    s4_ptype          <= s3_parse.ptype;
    s4_fields_a       <= fields_a;
    s4_fields_b       <= fields_b;
    s4_use_b          <= d3_same5 && d5_passed;
    s4_row_fixed      <= d3_fixed;
    s4_same5          <= d3_same5;
    s4_use_fixed6     <= d3_same5 && d5_static_dirty && s3_parse.ptype != TYPE_IR;
    s4_seed_ipv6      <= s3_parse.seed_ipv6;
    s4_crc8_rx        <= s3_parse.crc8_rx;
    s4_crc8_main      <= (s3_parse.end_ir6 != 7'd0) ? tail_crc : s3_parse.crc8_main;
    s4_crc8_main_by   <= (s3_parse.end_ir6 != 7'd0) ? 6'(7'd72 - s3_parse.end_ir6) :
                                                      6'(7'd56 - s3_parse.end4);
    s4_crc8_irdyn6    <= s3_parse.crc8_irdyn6;
    s4_crc8_irdyn6_by <= 6'(7'd32 - s3_parse.end6);
    s4_seed_held      <= s3_seed;
    s4_seed_pending   <= s3_valid && s3_seed.pending;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_killed       <= s3_killed || kill_of(s3_meta.ctx);
      if (d3_same5) begin
        s4_row_valid <= d6_next.row_valid && !kill_of(s3_meta.ctx);
        s4_row_dyn   <= d6_next.dyn;
      end else begin
        s4_row_valid <= d3_row.valid && !kill_of(s3_meta.ctx);
        s4_row_dyn   <= d3_row.dyn;
      end
      s4_seed_request <= s3_valid && s3_seed.request && !grant3;
    end else begin
      s4_row_dyn <= merge(s4_row_dyn, seed_merge, merge_tag, merge_value, merge_remainder, 1'b1);
      if (s4_same5 && nack_raise) begin
        s4_row_dyn.nack_sent <= nack_level;
      end
      if (kill_of(s4_meta.ctx)) begin
        s4_killed    <= 1'b1;
        s4_row_valid <= 1'b0;
      end
      if (grant4) begin
        s4_seed_request <= 1'b0;
      end
    end
  end

  always_comb begin
    s4_row.valid    = s4_row_valid;
    s4_row.dyn      = s4_row_dyn;
    s4_row.fixed    = s4_row_fixed;
    s4_seed         = s4_seed_held;
    s4_seed.request = s4_seed_request;
    s4_seed.pending = s4_seed_pending;
  end

  // ==========================================================================
  // D4: layout and reference select, LSB decoding, CRC bases
  // ==========================================================================

  fields_t     d4_fields;
  row_t        d4_row;
  dyn_row_t    d4_dyn;
  static_row_t d4_fixed;
  logic        d4_rnd;
  logic        d4_nbo;
  logic        d4_ipv6;
  logic [15:0] d4_stride;
  logic [13:0] d4_payload;

  always_comb begin
    d4_fields = s4_use_b ? s4_fields_b : s4_fields_a;
    // The update of the header in D6, when it has the same context, was
    // loaded into s4_row on the advance, so decoding starts from a register.
    // Its NACK level, raised in D6, and seeds merged in this cycle are added
    // here for the row carried on.
    d4_row     = s4_row;
    d4_row.dyn = merge(s4_row.dyn, seed_merge, merge_tag, merge_value, merge_remainder, 1'b1);
    if (s4_same5 && nack_raise) begin
      d4_row.dyn.nack_sent = nack_level;
    end
    if (s4_use_fixed6) begin
      d4_row.fixed = s6_fixed;
    end

    // A seed merged in this cycle reaches the verdict through s5_row, and a
    // header with scaled bits never leaves D4 before its seed is merged
    // (see Holds)
    d4_dyn    = s4_row.dyn;

    // The header's own changes, applied as if it passes
    d4_fixed = d4_row.fixed;
    if (d4_fields.tos_v) begin
      d4_fixed.tos = d4_fields.tos;
    end
    if (d4_fields.ttl_v) begin
      d4_fixed.ttl = d4_fields.ttl;
    end
    if (d4_fields.df_v) begin
      d4_fixed.df = d4_fields.df;
    end
    if (d4_fields.pt_v) begin
      d4_fixed.pt = d4_fields.pt;
    end
    if (d4_fields.p_v) begin
      d4_fixed.rtp_p = d4_fields.rtp_p;
    end
    if (d4_fields.x_v) begin
      d4_fixed.rtp_x = d4_fields.rtp_x;
    end

    d4_ipv6    = d4_fixed.ipv6;
    d4_rnd     = !d4_ipv6 && (d4_fields.rnd_v ? d4_fields.rnd : d4_dyn.rnd);
    d4_nbo     = d4_fields.nbo_v ? d4_fields.nbo : d4_dyn.nbo;
    d4_stride  = d4_fields.stride_v ? d4_fields.stride : d4_dyn.stride;
    d4_payload = s4_meta.packet_length - {7'd0, d4_fields.header_length};
  end

  // Candidates: reference, SN wraparound, previous reference. The first two
  // share one decoder and differ only in SN and the TS correction row.
  logic [2:0][15:0]      cand_sn;
  logic [2:0][15:0]      cand_offset;
  logic [2:0][15:0]      cand_ipid;
  logic [1:0][31:0]      cand_scaled;
  logic [1:0]            cand_scaled_valid;
  logic [1:0]            cand_usable;
  logic [1:0][3:0][31:0] cand_rows;
  logic [2:0][31:0]      cand_correction;
  logic [31:0]           cand_direct;
  logic [1:0][15:0]      previous_sn;
  logic [1:0][15:0]      previous_offset;
  logic [1:0][15:0]      previous_ipid;
  logic [1:0][31:0]      previous_correction;
  logic [31:0]           previous_base;
  logic [31:0]           offset_shift;

  // TS_SCALED x TS_STRIDE + TS_OFFSET for the previous reference, with the
  // TS_OFFSET that the current reference's own TS implies
  assign previous_base = d4_dyn.ts - (d4_dyn.current.ts_scaled - d4_dyn.prev.ts_scaled) * {16'd0, d4_stride};

  // The context's TS_OFFSET less that implied TS_OFFSET, kept in the seed
  // fields while the row awaits no seed. It applies to scaled
  // bits only, told from the registered fields of both layouts, so the
  // selected fields that steer the products carry no extra load.
  function automatic logic scaled_bits(input fields_t f);
    scaled_bits = !f.chain && f.ts_k != 6'd0 && !f.ts_unscaled;
  endfunction

  logic scaled_d4;

  assign scaled_d4    = s4_use_b ? scaled_bits(s4_fields_b) : scaled_bits(s4_fields_a);
  assign offset_shift = (scaled_d4 && !d4_dyn.seed_wait) ? shift_of(d4_dyn) : 32'd0;

  rohc_dcp_candidate u_candidate_reference (
    .fields          (d4_fields),
    .reference       (d4_dyn.current),
    .ts_reference    (d4_dyn.ts),
    .scaled_base     (d4_dyn.ts),
    .scaled_shift    (offset_shift),
    .seed_valid      (d4_dyn.seed_valid),
    .stride          (d4_stride),
    .ipv6            (d4_ipv6),
    .rnd             (d4_rnd),
    .nbo             (d4_nbo),
    .sn              (cand_sn[1:0]),
    .offset          (cand_offset[1:0]),
    .ipid_field      (cand_ipid[1:0]),
    .ts_scaled       (cand_scaled[0]),
    .ts_scaled_valid (cand_scaled_valid[0]),
    .usable          (cand_usable[0]),
    .ts_direct       (cand_direct),
    .ts_rows         (cand_rows[0]),
    .ts_correction   (cand_correction[1:0])
  );


  rohc_dcp_candidate u_candidate_previous (
    .fields          (d4_fields),
    .reference       (d4_dyn.prev),
    .ts_reference    (d4_dyn.prev_ts),
    .scaled_base     (previous_base),
    .scaled_shift    (offset_shift),
    .seed_valid      (d4_dyn.prev_seed_valid),
    .stride          (d4_stride),
    .ipv6            (d4_ipv6),
    .rnd             (d4_rnd),
    .nbo             (d4_nbo),
    .sn              (previous_sn),
    .offset          (previous_offset),
    .ipid_field      (previous_ipid),
    .ts_scaled       (cand_scaled[1]),
    .ts_scaled_valid (cand_scaled_valid[1]),
    .usable          (cand_usable[1]),
    .ts_direct       (),
    .ts_rows         (cand_rows[1]),
    .ts_correction   (previous_correction)
  );

  assign cand_sn[2]         = previous_sn[0];
  assign cand_offset[2]     = previous_offset[0];
  assign cand_ipid[2]       = previous_ipid[0];
  assign cand_correction[2] = previous_correction[0];

  // CRC-8 results
  logic [7:0] crc8_main;
  logic [7:0] crc8_irdyn6;
  logic       d4_crc8_ok;

  rohc_dcp_unshift u_unshift_main (
    .crc    (s4_crc8_main),
    .octets (s4_crc8_main_by),
    .result (crc8_main)
  );

  rohc_dcp_unshift u_unshift_irdyn6 (
    .crc    (s4_crc8_irdyn6),
    .octets (s4_crc8_irdyn6_by),
    .result (crc8_irdyn6)
  );

  assign d4_crc8_ok = ((s4_ptype == TYPE_IRDYN && d4_ipv6) ? crc8_irdyn6 : crc8_main) == s4_crc8_rx;

  // CRC bases and checksum sum of the final static fields
  logic [2:0]  d4_crc3_base;
  logic [6:0]  d4_crc7_base;
  logic [15:0] d4_checksum_sum;

  rohc_dcp_header_crc u_header_crc (
    .fixed          (d4_fixed),
    .payload_length (d4_payload),
    .udp_checksum   (d4_fields.udp_checksum),
    .marker         (d4_fields.marker),
    .crc3_base      (d4_crc3_base),
    .crc7_base      (d4_crc7_base),
    .checksum_sum   (d4_checksum_sum)
  );

  // Seed of a header without a chain: a TS decoded from unscaled bits
  // (design case 2), or an inferred TS whose reference has no seed (design
  // case 4) or that comes with a new stride in extension 3. It is asked for
  // in D5. An inferred TS is divided whole, because the quotient of the
  // reference TS plus the SN distance is wrong where the step passes 2^32.
  // That TS is the first candidate's, which D5 adds up from its product
  // rows for the check, so the divider takes it there (d4_inferred) and D4
  // forms no product of its own.
  seed_t d4_seed;
  logic  d4_inferred;

  always_comb begin
    d4_seed          = s4_seed;
    d4_seed.request  = s4_valid && s4_seed.request;
    d4_seed.pending  = s4_valid && s4_seed.pending;
    d4_inferred      = 1'b0;
    if (s4_valid && !s4_seed.pending && !d4_fields.chain && d4_stride != 16'd0 &&
        !d4_fields.bad && !s4_meta.disabled) begin
      if (d4_fields.ts_k != 6'd0 && d4_fields.ts_unscaled) begin
        d4_seed.request  = 1'b1;
        d4_seed.pending  = 1'b1;
        d4_seed.chain    = 1'b0;
        d4_seed.dividend = cand_direct;
        d4_seed.divisor  = d4_stride;
        d4_seed.addend   = 16'd0;
      end else if (d4_fields.ts_k == 6'd0 &&
                   (d4_fields.stride_v || (!d4_dyn.seed_valid && !d4_dyn.seed_wait))) begin
        d4_seed.request  = 1'b1;
        d4_seed.pending  = 1'b1;
        d4_seed.chain    = 1'b0;
        d4_seed.dividend = 32'd0;
        d4_seed.divisor  = d4_stride;
        d4_seed.addend   = 16'd0;
        d4_inferred      = 1'b1;
      end
    end
    if (d4_seed.pending && !s4_seed.pending) begin
      d4_seed.tag = seed_tag_next;
    end
  end

  assign new_seed_d4 = s4_valid && d4_seed.pending && !s4_seed.pending;

  // An IR or IR-DYN with the stride unchanged whose SN and TS are those of
  // the reference, or one more and one stride more, has TS_SCALED =
  // reference TS_SCALED + SN distance, exactly as the division gives. Its row then does not wait for its own
  // division, whose result is dropped, and a header with scaled bits behind
  // it is not held. Both layouts are checked and the registered layout
  // choice selects, so the holds do not wait for the field select. The row
  // of a context that is not valid was never written or was left behind by
  // INVALIDATE, so its bits may match by chance and it is never continued.
  //
  // A row that UO-0 carried across the TS wrap keeps a TS_SCALED above TS div
  // TS_STRIDE, and (TS_SCALED + 1) x TS_STRIDE then passes 2^32. Such a row
  // is not continued, so the chain takes its own quotient. While the row
  // waits for its seed, the wrap is known from the mark its headers set.
  // A row with an offset shift, or with its TS_OFFSET still in the divider,
  // has a TS_SCALED that a repair by the previous reference carried over
  // from another TS_OFFSET or stride, so it is not continued either.
  function automatic logic continues(input fields_t f, input dyn_row_t d);
    logic [32:0] step;
    logic        same;
    logic        next;
    logic [48:0] span;
    logic        quotient;
    step      = {1'b0, f.ts_bits} - {1'b0, d.ts};
    same      = f.sn_bits == d.current.sn && step == 33'd0;
    next      = f.sn_bits == d.current.sn + 16'd1 && step == {17'd0, d.stride};
    span      = ({17'd0, d.current.ts_scaled} + 49'd1) * {33'd0, d.stride};
    quotient  = d.seed_wait ? !d.seed_valid && !d.seed.wrapped :
                              d.seed_valid && shift_of(d) == '0 && span <= 49'h1_0000_0000;
    continues = d4_row.valid && f.chain && f.stride == d.stride && d.stride != 16'd0 &&
                quotient && (same || next);
  endfunction

  // A header in D4 whose row will wait for its own division
  function automatic logic waits_own(input fields_t f, input dyn_row_t d);
    logic [15:0] stride;
    logic        asks;
    stride    = f.stride_v ? f.stride : d.stride;
    asks      = !f.chain && stride != 16'd0 && !f.bad && !s4_meta.disabled &&
                ((f.ts_k != 6'd0 && f.ts_unscaled) ||
                 (f.ts_k == 6'd0 && (f.stride_v || (!d.seed_valid && !d.seed_wait))));
    waits_own = s4_valid && (s4_seed.pending ? !continues(f, d) : asks);
  endfunction

  logic d4_consistent;
  logic own_d4;

  assign d4_consistent = s4_use_b ? continues(s4_fields_b, d4_dyn) : continues(s4_fields_a, d4_dyn);
  assign own_d4        = s4_use_b ? waits_own(s4_fields_b, d4_dyn) : waits_own(s4_fields_a, d4_dyn);

  // Small step. A header that would take its TS_SCALED from the divider, a
  // chain or unscaled TS bits with the stride unchanged, has TS = TS_REF +
  // d. When the reference is exact and TS_OFFSET + d lies in 0 to 16
  // strides less one, TS_SCALED is the reference's plus m, the number of
  // whole strides in TS_OFFSET + d, and TS_OFFSET is the rest, which D5
  // finds by compare. D4 registers d where it lies in -2^16 to 2^20 - 1, so
  // that D5 can work in 22 bits. For unscaled bits d comes from the
  // decoder's distance, and a TS_REF within 2^20 of 2^32 is left to the
  // divider, where TS_REF + d could wrap. Both layouts are sized from
  // registers and the registered layout choice selects.
  function automatic logic [22:0] small_step(input fields_t f, input dyn_row_t d);
    logic [31:0] mask;
    logic [31:0] limit;
    logic [31:0] distance;
    logic        negative;
    logic [32:0] step;
    logic [32:0] full;
    logic        asks;
    full     = 33'd1 << f.ts_k;
    mask     = (f.ts_k >= 6'd32) ? 32'hFFFF_FFFF : 32'(full - 33'd1);
    limit    = (f.ts_k < 6'd2) ? 32'(full - 33'd1) : 32'(full - (full >> 2));
    distance = (f.ts_bits - d.ts) & mask;
    negative = f.ts_k < 6'd32 && distance > limit;
    if (f.chain) begin
      step = {1'b0, f.ts_bits} - {1'b0, d.ts};
    end else if (negative) begin
      step = {1'b1, distance | ~mask};
    end else begin
      step = {1'b0, distance};
    end
    asks       = f.chain ? (f.stride == d.stride) :
                           (f.ts_k != 6'd0 && f.ts_unscaled && !f.stride_v && d.ts[31:20] != 12'hFFF);
    small_step = {asks && !f.bad && (step[32:20] == 13'd0 || step[32:16] == 17'h1_FFFF), step[21:0]};
  endfunction

  logic        short_d4;
  logic [21:0] short_step_d4;

  // Scaled bits with k up to 16, or an inferred TS, move TS by less than 2^k
  // strides (2^16 for an inferred TS, which only moves forward). An exact
  // row stays exact when TS_REF lies that far from both ends of the TS range
  // (rohc_dcp_verdict).
  function automatic logic no_wrap(input fields_t f, input dyn_row_t d);
    logic [4:0]  k;
    logic [47:0] span;
    logic [32:0] high;
    k       = (f.ts_k == 6'd0) ? 5'd16 : f.ts_k[4:0];
    span    = {32'd0, d.stride} << k;
    high    = {1'b0, d.ts} + span[32:0];
    no_wrap = f.ts_k <= 6'd16 && span[47:33] == 15'd0 && !high[32] &&
              (f.ts_k == 6'd0 || {1'b0, d.ts} >= span[32:0]);
  endfunction

  logic no_wrap_d4;

  assign no_wrap_d4 = s4_use_b ? no_wrap(s4_fields_b, d4_dyn) : no_wrap(s4_fields_a, d4_dyn);

  always_comb begin
    logic [22:0] step;
    step          = s4_use_b ? small_step(s4_fields_b, d4_dyn) : small_step(s4_fields_a, d4_dyn);
    short_step_d4 = step[21:0];
    short_d4      = s4_valid && s4_row_valid && !s4_meta.disabled && step[22] &&
                    (!d4_fields.chain || s4_seed.pending) && exact_of(d4_dyn) && d4_dyn.stride != 16'd0;
  end

  // ==========================================================================
  // D5 registers
  // ==========================================================================

  row_t                  s5_row;
  logic                  s5_row_valid;
  dyn_row_t              s5_row_dyn;
  logic                  s5_killed;
  logic                  s5_crc8_ok;
  seed_t                 s5_seed;
  seed_t                 s5_seed_held;
  logic                  s5_seed_inferred;
  logic                  s5_seed_request;
  logic                  s5_seed_pending;
  logic                  s5_seed_taken;
  logic [31:0]           s5_seed_value;
  logic                  s5_seed_usable;
  logic                  s5_consistent;
  logic                  s5_short;
  logic [21:0]           s5_short_step;
  logic                  s5_no_wrap;
  logic                  s5_late_wait;
  logic [15:0]           s5_seed_remainder;
  logic [2:0][15:0]      s5_sn;
  logic [2:0][15:0]      s5_offset;
  logic [2:0][15:0]      s5_ipid;
  logic [1:0][31:0]      s5_scaled;
  logic [1:0]            s5_scaled_valid;
  logic [1:0]            s5_usable;
  logic [1:0][3:0][31:0] s5_rows;
  logic [2:0][31:0]      s5_correction;
  logic [2:0]            s5_crc3_base;
  logic [6:0]            s5_crc7_base;
  logic [15:0]           s5_checksum_sum;
  logic [13:0]           s5_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clock_d5) begin
    s5_meta         <= s4_meta;
    s5_ptype        <= s4_ptype;
    s5_fields       <= d4_fields;
    s5_fixed        <= d4_fixed;
    s5_crc8_ok      <= d4_crc8_ok;
    s5_seed_usable  <= !d4_seed.chain || (s4_seed_ipv6 == d4_ipv6);
    s5_consistent   <= d4_consistent;
    s5_short        <= short_d4;
    s5_short_step   <= short_step_d4;
    s5_no_wrap      <= no_wrap_d4;
    s5_sn           <= cand_sn;
    s5_offset       <= cand_offset;
    s5_ipid         <= cand_ipid;
    s5_scaled       <= cand_scaled;
    s5_scaled_valid <= cand_scaled_valid;
    s5_usable       <= cand_usable;
    s5_rows         <= cand_rows;
    s5_correction   <= cand_correction;
    s5_crc3_base    <= d4_crc3_base;
    s5_crc7_base    <= d4_crc7_base;
    s5_checksum_sum <= d4_checksum_sum;
    s5_payload      <= d4_payload;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s5_killed       <= s4_killed || kill_of(s4_meta.ctx);
      s5_row_valid    <= d4_row.valid && !kill_of(s4_meta.ctx);
      s5_row_dyn      <= d4_row.dyn;
      s5_seed_request <= d4_seed.request && !grant4;
      s5_seed_pending <= d4_seed.pending;
      s5_seed_taken   <= 1'b0;
    end else begin
      s5_row_dyn <= merge(s5_row_dyn, seed_merge, merge_tag, merge_value, merge_remainder, 1'b1);
      if (kill_of(s5_meta.ctx)) begin
        s5_killed    <= 1'b1;
        s5_row_valid <= 1'b0;
      end
      if (grant5) begin
        s5_seed_request <= 1'b0;
      end

      // A header holding in D5 keeps a seed it took there
      if (take5) begin
        s5_seed_taken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take5) begin
      s5_seed_value     <= merge_value;
      s5_seed_remainder <= merge_remainder;
    end
  end

  // A header held in D5 whose small step the verdict did not take, because
  // the step was out of range or the previous reference won, leaves a row
  // that waits for its division
  always_ff @(posedge clk) begin
    if (advance) begin
      s5_late_wait <= 1'b0;
    end else begin
      s5_late_wait <= s5_valid && s5_short && d5_seed_apply;
    end
  end

  // The seed stays when D5 empties, so that a redo in the cycle after the
  // verdict finds its divisor and tag
  always_ff @(posedge clock_seed5) begin
    s5_seed_held     <= d4_seed;
    s5_seed_inferred <= d4_inferred;
  end

  always_comb begin
    s5_row.valid    = s5_row_valid;
    s5_row.dyn      = s5_row_dyn;
    s5_row.fixed    = s5_fixed;
    s5_seed         = s5_seed_held;
    s5_seed.request = s5_seed_request;
    s5_seed.pending = s5_seed_pending;
  end

  // ==========================================================================
  // Divider and its results
  // ==========================================================================

  // TS of each candidate, formed in D5
  logic [2:0][31:0] check_ts;

  // Requests are granted oldest first, one a cycle, so the results come back
  // in the order of the headers and queue until their owner takes them.
  logic        divider_start;
  logic [31:0] divider_dividend;
  logic [15:0] divider_divisor;
  logic [15:0] divider_addend;
  logic        divider_valid;
  logic [31:0] divider_result;
  logic [15:0] divider_remainder;

  // A division granted in D5 starts before the verdict and takes the first
  // candidate's TS. When another candidate with another TS wins, the header
  // divides again in the next cycle (redo), before any younger request, with
  // the winner's TS from the D6 result register and the divisor, addend and
  // tag still in the D5 seed register, so no verdict signal reaches the
  // divider's operands. The divider drops the first division, so the result
  // under that tag is the winner's.
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_redo <= 1'b0;
    end else begin
      seed_redo <= grant5 && d5_seed_redo;
    end
  end

  always_comb begin
    grant5 = s5_valid && s5_seed.request;
    grant4 = !seed_redo && !grant5 && s4_valid && s4_seed.request;
    grant3 = !seed_redo && !grant5 && !grant4 && s3_valid && s3_seed.request;
    divider_start = seed_redo || grant5 || grant4 || grant3;
    if (grant5 || seed_redo) begin
      divider_dividend = seed_redo ? s6_result.ts : (s5_seed_inferred ? check_ts[0] : s5_seed.dividend);
      divider_divisor  = s5_seed.divisor;
      divider_addend   = s5_seed.addend;
    end else if (grant4) begin
      divider_dividend = s4_seed.dividend;
      divider_divisor  = s4_seed.divisor;
      divider_addend   = s4_seed.addend;
    end else begin
      divider_dividend = s3_seed.dividend;
      divider_divisor  = s3_seed.divisor;
      divider_addend   = s3_seed.addend;
    end
  end

  rohc_dcp_divider u_divider (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (divider_start),
    .cancel       (seed_redo),
    .dividend     (divider_dividend),
    .divisor      (divider_divisor),
    .divisor3     ({2'd0, divider_divisor} + {1'b0, divider_divisor, 1'b0}),
    .addend       (divider_addend),
    .result_valid (divider_valid),
    .ts_scaled    (divider_result),
    .remainder    (divider_remainder)
  );

  logic [3:0]  seed_queue_valid;
  logic [34:0] seed_queue [4];
  logic [15:0] seed_remainder [4];
  logic        seed_take;
  logic        queue_pop;
  logic        queue_arrive;
  logic [3:0]  queue_shifted_valid;
  logic [34:0] queue_shifted [4];
  logic [15:0] remainder_shifted [4];
  logic [3:0]  queue_target;
  logic [2:0]  divider_tag;
  logic [2:0]  tag_pipe [5];

  // Each result enters the queue six cycles after its grant with its tag,
  // so it can be taken from the queue head in that cycle
  always_ff @(posedge clk) begin
    tag_pipe[0] <= (grant5 || seed_redo) ? s5_seed.tag : (grant4 ? s4_seed.tag : s3_seed.tag);
    for (int i = 1; i < 5; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign divider_tag  = tag_pipe[4];
  assign queue_pop    = seed_take;
  assign queue_arrive = divider_valid;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i == 3) begin
        queue_shifted_valid[i] = !queue_pop && seed_queue_valid[i];
        queue_shifted[i]       = seed_queue[i];
        remainder_shifted[i]   = seed_remainder[i];
      end else begin
        queue_shifted_valid[i] = queue_pop ? seed_queue_valid[i+1] : seed_queue_valid[i];
        queue_shifted[i]       = queue_pop ? seed_queue[i+1] : seed_queue[i];
        remainder_shifted[i]   = queue_pop ? seed_remainder[i+1] : seed_remainder[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (i == 0) begin
        queue_target[i] = queue_arrive && !queue_shifted_valid[i];
      end else begin
        queue_target[i] = queue_arrive && !queue_shifted_valid[i] && queue_shifted_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_queue_valid <= '0;
    end else begin
      seed_queue_valid <= queue_shifted_valid | queue_target;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      seed_queue[i]     <= queue_target[i] ? {divider_tag, divider_result} : queue_shifted[i];
      seed_remainder[i] <= queue_target[i] ? divider_remainder : remainder_shifted[i];
    end
  end

  // ==========================================================================
  // D5: TS, checksum and CRC of each candidate, verdict, update
  // ==========================================================================

  logic [2:0][15:0] check_checksum;
  logic [2:0]       check_pass;

  for (genvar c = 0; c < 3; c++) begin : g_check
    rohc_dcp_check u_check (
      .ts_rows      ({s5_correction[c], s5_rows[c / 2]}),
      .sn           (s5_sn[c]),
      .ipid_field   (s5_ipid[c]),
      .checksum_sum (s5_checksum_sum),
      .ipv4         (!s5_fixed.ipv6),
      .crc3_base    (s5_crc3_base),
      .crc7_base    (s5_crc7_base),
      .crc7         (s5_fields.crc7),
      .crc_received (s5_fields.crc[6:0]),
      .usable       (s5_usable[c / 2]),
      .ts           (check_ts[c]),
      .checksum     (check_checksum[c]),
      .pass         (check_pass[c])
    );
  end

  // Quotient of a small step. TS_OFFSET + d is compared with the 16
  // multiples of the stride at once, and the highest one reached below 16
  // strides gives m and the new TS_OFFSET. Outside that range the header
  // divides.
  logic [31:0] short_scaled;
  logic [15:0] short_offset;
  logic        short_valid;

  always_comb begin
    logic [16:0][21:0] rest;
    logic [16:0]       reached;
    logic [3:0]        steps;
    for (int k = 0; k < 17; k++) begin
      rest[k]    = s5_short_step + {6'd0, s5_row_dyn.seed[15:0]} - 22'(k) * {6'd0, s5_row_dyn.stride};
      reached[k] = !rest[k][21];
    end
    steps        = '0;
    short_offset = '0;
    for (int k = 0; k < 16; k++) begin
      if (reached[k] && !reached[k+1]) begin
        steps        = steps | 4'(k);
        short_offset = short_offset | rest[k][15:0];
      end
    end
    short_valid  = s5_short && reached[0] && !reached[16];
    short_scaled = s5_row_dyn.current.ts_scaled + {28'd0, steps};
  end

  row_t        d5_row;
  row_t        d5_update;

  always_comb begin
    d5_row     = s5_row;
    d5_row.dyn = merge(s5_row.dyn, seed_merge, merge_tag, merge_value, merge_remainder, 1'b1);
  end

  logic        d5_rebuilt;
  logic [2:0]  d5_status;
  logic [1:0]  d5_repair;
  logic [2:0]  d5_out_type;
  logic        d5_o_mode;
  logic [15:0] d5_sn;
  logic [31:0] d5_ts;
  logic [15:0] d5_ipid;
  logic [15:0] d5_checksum;
  logic        d5_dirty;
  logic        d5_seed_apply;
  logic        d5_fb_push;
  logic        d5_fb_nack;
  logic [31:0] d5_fb_word;
  logic        d5_crc_fail;
  logic        d5_dropped;

  // The verdict reads the row with the offset shift in the seed field, and
  // the exact mark and TS_OFFSET beside it
  row_t d5_shift_row;

  always_comb begin
    d5_shift_row     = s5_row;
    d5_shift_row.dyn = merge(shift_row(s5_row.dyn), seed_merge, merge_tag, merge_value, merge_remainder, 1'b0);
  end

  rohc_dcp_verdict u_verdict (
    .disabled        (s5_meta.disabled),
    .killed          (s5_killed || kill_of(s5_meta.ctx)),
    .ptype           (s5_ptype),
    .ctx             (s5_meta.ctx),
    .fields          (s5_fields),
    .crc8_ok         (s5_crc8_ok),
    .row             (d5_shift_row),
    .row_registered  (shift_row(s5_row_dyn)),
    .merge_remainder (merge_remainder),
    .fixed_final     (s5_fixed),
    .cfg_request_o   (cfg_request_o),
    .sn              (s5_sn),
    .offset          (s5_offset),
    .ipid_field      (s5_ipid),
    .ts_scaled       ({s5_scaled[1], s5_scaled[0], s5_scaled[0]}),
    .ts_scaled_valid ({s5_scaled_valid[1], s5_scaled_valid[0], s5_scaled_valid[0]}),
    .ts              (check_ts),
    .checksum        (check_checksum),
    .pass            (check_pass),
    .divided         (s5_seed.pending),
    .consistent      (s5_consistent),
    .shortcut        (short_valid),
    .short_scaled    (short_scaled),
    .short_offset    (short_offset),
    .no_wrap         (s5_no_wrap),
    .row_exact       (d5_row.valid && exact_of(d5_row.dyn)),
    .row_offset      (d5_row.dyn.seed[15:0]),
    .seed_usable     (s5_seed_usable),
    .seed_tag        (s5_seed.tag),
    .update          (d5_update),
    .passed          (d5_passed),
    .rebuilt         (d5_rebuilt),
    .status          (d5_status),
    .repair          (d5_repair),
    .out_type        (d5_out_type),
    .out_o_mode      (d5_o_mode),
    .out_sn          (d5_sn),
    .out_ts          (d5_ts),
    .out_ipid        (d5_ipid),
    .out_checksum    (d5_checksum),
    .dirty           (d5_dirty),
    .static_dirty    (d5_static_dirty),
    .seed_apply      (d5_seed_apply),
    .seed_redo       (d5_seed_redo),
    .fb_push         (d5_fb_push),
    .fb_nack         (d5_fb_nack),
    .fb_word         (d5_fb_word),
    .crc_fail        (d5_crc_fail),
    .dropped         (d5_dropped)
  );

  // Counters, once per header on the advance out of D5
  logic event_d5;

  assign event_d5 = !rst && advance && s5_valid;

  always_ff @(posedge clk) begin
    cnt_ir          <= event_d5 && !s5_meta.disabled && s5_ptype == TYPE_IR;
    cnt_irdyn       <= event_d5 && !s5_meta.disabled && s5_ptype == TYPE_IRDYN;
    cnt_uor2        <= event_d5 && !s5_meta.disabled && s5_ptype == TYPE_UOR2;
    cnt_uo1         <= event_d5 && !s5_meta.disabled && s5_ptype == TYPE_UO1;
    cnt_uo0         <= event_d5 && !s5_meta.disabled && s5_ptype == TYPE_UO0;
    cnt_crc_fail    <= event_d5 && d5_crc_fail;
    cnt_repair_wrap <= event_d5 && d5_passed && d5_repair == 2'd1;
    cnt_repair_prev <= event_d5 && d5_passed && d5_repair == 2'd2;
    cnt_dropped     <= event_d5 && d5_dropped;
  end

  // ==========================================================================
  // D6 to D9: row in flight, seed, feedback, rebuild, write
  // ==========================================================================

  logic  s6_fb_push;
  logic  fb_offer;

  assign fb_offer = s6.valid && s6_fb_push;
  assign fb_taken   = fb_offer && fb_ready;
  assign nack_raise = fb_taken && s6_result.fb_nack;
  assign nack_level = (s6_result.fb_word[29:28] == ACK_STATIC_NACK) ? 2'd2 : 2'd1;

  // The result at the queue head is merged into every row that waits for
  // its tag, in whatever stage the row is, in the cycle its owner takes it

  assign merge_tag   = seed_queue[0][34:32];
  assign merge_value = seed_queue[0][31:0];

  // TS less TS_SCALED x TS_STRIDE of the divided TS, the TS_OFFSET it sets
  assign merge_remainder = seed_remainder[0];

  // A row that awaits TS_SCALED takes the quotient plus the SN distance that
  // each waiting reference keeps, and becomes exact with the remainder as
  // TS_OFFSET unless its TS passed 2^32 since the divided one. A row that
  // awaits only the context's TS_OFFSET adds the remainder to its offset
  // shift. A previous reference that waits for an older division takes that
  // one's quotient.

  function automatic dyn_row_t merge(input dyn_row_t d, input logic go, input logic [2:0] tag,
                                     input logic [31:0] value, input logic [15:0] remainder,
                                     input logic marks);
    dyn_row_t m;
    logic     own;
    logic     older;
    m     = d;
    own   = go && d.seed_wait && d.seed_tag == tag;
    older = go && d.seed_wait && !d.seed_valid && d.seed.previous_wait && d.seed.previous_tag == tag;
    if (own) begin
      m.seed_wait   = 1'b0;
      m.seed_tag[0] = 1'b0;
      if (d.seed_valid) begin
        m.seed = d.seed + {16'd0, remainder};
      end else begin
        // exact unless the row's TS passed 2^32 since the divided one
        m.seed              = (marks && !d.seed.wrapped) ? {16'd0, remainder} : 32'd0;
        m.seed_tag[0]       = marks && !d.seed.wrapped;
        m.seed_valid        = 1'b1;
        m.current.ts_scaled = value + d.current.ts_scaled;
      end
    end
    if (older) begin
      m.seed.previous_wait = 1'b0;
      m.seed.previous_tag  = 3'd0;
    end
    if ((own && !d.seed_valid && d.seed.previous) || older) begin
      m.prev.ts_scaled  = value + d.prev.ts_scaled;
      m.prev_seed_valid = 1'b1;
    end
    merge = m;
  endfunction

  function automatic late_t patch(input late_t stage, input logic take, input logic go,
                                  input logic [2:0] tag, input logic [31:0] value,
                                  input logic [15:0] remainder);
    late_t p;
    p     = stage;
    p.dyn = merge(stage.dyn, go, tag, value, remainder, 1'b1);
    if (take) begin
      p.seed_pending = 1'b0;
    end
    if (kill_of(stage.ctx)) begin
      p.row_valid = 1'b0;
    end
    patch = p;
  endfunction

  // The queue head belongs to the oldest header still waiting for a seed

  always_comb begin
    take9 = seed_queue_valid[0] && s9.valid && s9.seed_pending;
    take8 = seed_queue_valid[0] && !take9 && s8.valid && s8.seed_pending;
    take7 = seed_queue_valid[0] && !take9 && !take8 && s7.valid && s7.seed_pending;
    take6 = seed_queue_valid[0] && !take9 && !take8 && !take7 && s6.valid && s6.seed_pending;
    take5 = seed_queue_valid[0] && !take9 && !take8 && !take7 && !take6 && s5_valid &&
            s5_seed.pending && !s5_seed.request && !s5_seed_taken;
    seed_take  = take9 || take8 || take7 || take6 || take5;
    seed_merge = seed_take;
  end

  always_comb begin
    d6_next.valid        = s5_valid;
    d6_next.ctx          = s5_meta.ctx;
    d6_next.row_valid    = d5_update.valid;
    d6_next.dyn          = d5_update.dyn;
    d6_next.dirty        = d5_dirty;
    d6_next.static_dirty = d5_static_dirty;
    d6_next.seed_pending = s5_valid && s5_seed.pending && !take5 && !s5_seed_taken;
    d6_next.ipv6         = d5_update.fixed.ipv6;


    view9 = patch(s9, take9, seed_merge, merge_tag, merge_value, merge_remainder);
    view8 = patch(s8, take8, seed_merge, merge_tag, merge_value, merge_remainder);
    view7 = patch(s7, take7, seed_merge, merge_tag, merge_value, merge_remainder);
    view6 = patch(s6, take6, seed_merge, merge_tag, merge_value, merge_remainder);
    if (nack_raise) begin
      view6.dyn.nack_sent = nack_level;
    end

    // The verdict's row already holds any seed merged in this cycle, so the
    // only seed that reaches the update here is the header's own division,
    // taken in D5. The value needs no SN distance.
    if (kill_of(s5_meta.ctx)) begin
      d6_next.row_valid = 1'b0;
    end
    // The header's own division makes its row exact, with the remainder as
    // TS_OFFSET. The previous marks were cleared by the older merges.
    if ((take5 || s5_seed_taken) && d5_seed_apply) begin
      d6_next.dyn.seed_wait         = 1'b0;
      d6_next.dyn.seed              = {16'd0, s5_seed_taken ? s5_seed_remainder : merge_remainder};
      d6_next.dyn.seed_tag[0]       = 1'b1;
      d6_next.dyn.seed_valid        = 1'b1;
      d6_next.dyn.current.ts_scaled = s5_seed_taken ? s5_seed_value : merge_value;
      if (d5_update.dyn.seed.previous) begin
        d6_next.dyn.prev.ts_scaled  = s5_seed_taken ? s5_seed_value : merge_value;
        d6_next.dyn.prev_seed_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clock_d6) begin
    s6_fixed <= s5_fixed;
  end

  always_ff @(posedge clock_d7) begin
    s7_fixed <= s6_fixed;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s6.valid <= 1'b0;
      s7.valid <= 1'b0;
      s8.valid <= 1'b0;
      s9.valid <= 1'b0;
    end else if (advance) begin
      s6 <= d6_next;
      s7 <= view6;
      s8 <= view7;
      s9 <= view8;
    end else begin
      s6 <= view6;
      s7 <= view7;
      s8 <= view8;
      s9 <= view9;
    end
  end

  // D6 result and feedback
  always_ff @(posedge clock_d6) begin
    s6_result.rebuilt        <= d5_rebuilt;
    s6_result.status         <= d5_status;
    s6_result.repair         <= d5_repair;
    s6_result.out_type       <= d5_out_type;
    s6_result.o_mode         <= d5_o_mode;
    s6_result.cid_large      <= s5_meta.cid_large;
    s6_result.header_length  <= (d5_status == STATUS_OK || d5_status == STATUS_CRC) ?
                                s5_fields.header_length : 7'd0;
    s6_result.payload_length <= s5_payload;
    s6_result.sn             <= d5_sn;
    s6_result.ts             <= d5_ts;
    s6_result.ipid           <= d5_ipid;
    s6_result.checksum       <= d5_checksum;
    s6_result.udp_checksum   <= s5_fields.udp_checksum;
    s6_result.marker         <= s5_fields.marker;
    s6_result.fb_nack        <= d5_fb_nack;
    s6_result.fb_word        <= d5_fb_word;
  end

  // The word is offered once
  always_ff @(posedge clk) begin
    if (advance) begin
      s6_fb_push <= s5_valid && d5_fb_push;
    end else if (fb_offer) begin
      s6_fb_push <= 1'b0;
    end
  end

  assign fb_valid = fb_offer;
  assign fb_data  = s6_result.fb_word;

  always_ff @(posedge clk) begin
    cnt_fb_dropped <= !rst && fb_offer && !fb_ready;
  end

  // Rebuild in D6; the beat enters the egress buffer on the advance
  logic [479:0] d6_data;
  logic [6:0]   d6_octets;
  logic [31:0]  d6_side;

  rohc_dcp_rebuild u_rebuild (
    .fixed          (s6_fixed),
    .rebuilt        (s6_result.rebuilt),
    .payload_length (s6_result.payload_length),
    .ipid_field     (s6_result.ipid),
    .checksum       (s6_result.checksum),
    .udp_checksum   (s6_result.udp_checksum),
    .marker         (s6_result.marker),
    .sn             (s6_result.sn),
    .ts             (s6_result.ts),
    .data           (d6_data),
    .octets         (d6_octets)
  );

  assign d6_side = {s6_result.cid_large, s6_result.o_mode, s6_result.status, s6_result.repair,
                    s6_result.out_type, s6_result.header_length, d6_octets, s6.ctx};

  // Static write in D7 and dynamic write in D9, both in phase 1
  assign d7_ctx          = s7.ctx;
  assign write_fixed     = s7_fixed;
  assign write_static_d7 = advance && s7.valid && s7.dirty && s7.static_dirty;
  assign d9_ctx          = s9.ctx;
  assign write_dyn       = view9.dyn;
  assign write_d9        = advance && s9.valid && s9.dirty;
  assign write_valid_d9  = write_d9;
  assign write_valid_bit = view9.row_valid;

  // ==========================================================================
  // Egress: two-beat skid buffer, head at the pins
  // ==========================================================================

  logic [1:0]   egress_valid;
  logic [479:0] egress_head_data;
  logic [31:0]  egress_head_side;
  logic [479:0] egress_next_data;
  logic [31:0]  egress_next_side;
  logic         egress_push;
  logic         egress_pop;
  logic         egress_load1;

  assign egress_push = advance && s6.valid;
  assign egress_pop  = egress_valid[0] && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_valid <= '0;
    end else begin
      case ({egress_push, egress_pop})
        2'b10:   egress_valid <= {egress_valid[0], 1'b1};
        2'b01:   egress_valid <= {1'b0, egress_valid[1]};
        default: egress_valid <= egress_valid;
      endcase
    end
  end

  // The head is a port register on clk, the second entry is gated
  assign egress_load1 = egress_push && (egress_pop ? egress_valid[1] : egress_valid[0]);

  always_ff @(posedge clk) begin
    if (egress_pop) begin
      if (egress_push && !egress_valid[1]) begin
        egress_head_data <= d6_data;
        egress_head_side <= d6_side;
      end else begin
        egress_head_data <= egress_next_data;
        egress_head_side <= egress_next_side;
      end
    end else if (egress_push && !egress_valid[0]) begin
      egress_head_data <= d6_data;
      egress_head_side <= d6_side;
    end
  end

  always_ff @(posedge clock_egress) begin
    egress_next_data <= d6_data;
    egress_next_side <= d6_side;
  end

  assign out_valid = egress_valid[0] && !rst;
  // A rebuilt header has at most 60 octets
  assign out_data  = {32'd0, egress_head_data};
  assign out_side  = egress_head_side;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Stage banks that only load on an advance, the scan result and the
  // second egress entry run on coarse gates. Port registers stay on clk.
  rohc_clock_gate u_gate_scan (
    .clk     (clk),
    .enable  (do_d1),
    .scan_en (scan_en),
    .gclk    (clock_scan)
  );

  rohc_clock_gate u_gate_d3 (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (clock_d3)
  );

  rohc_clock_gate u_gate_d4 (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (clock_d4)
  );

  rohc_clock_gate u_gate_d5 (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (clock_d5)
  );

  // The D5 seed register loads only when a header enters D5. The D6 bank
  // also loads in the cycle of a grant in D5, where D6 is empty, so that the
  // winner's TS is there for a redo while the header holds in D5.
  rohc_clock_gate u_gate_seed5 (
    .clk     (clk),
    .enable  (advance && s4_valid),
    .scan_en (scan_en),
    .gclk    (clock_seed5)
  );

  rohc_clock_gate u_gate_d6 (
    .clk     (clk),
    .enable  (advance || grant5),
    .scan_en (scan_en),
    .gclk    (clock_d6)
  );

  rohc_clock_gate u_gate_d7 (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (clock_d7)
  );

  rohc_clock_gate u_gate_egress (
    .clk     (clk),
    .enable  (egress_load1),
    .scan_en (scan_en),
    .gclk    (clock_egress)
  );

  // ==========================================================================
  // Holds
  // ==========================================================================

  // A header that carries scaled TS bits enters D4 only when no older
  // header of its context still waits for a seed, and a header that waits
  // for its own seed is not written before the seed is in. Both decisions
  // look at the stages as they will be in the next cycle. A small step in D5
  // counts as giving its seed before its verdict; where the verdict divides
  // after all, the header behind it waits in D4 instead (late_block).
  logic        waiting_valid;
  logic [7:0]  waiting_ctx;
  logic        waiting_scaled;
  logic        waiting_inferred;
  logic        scaled_block;
  logic        repair_block;
  logic        seed_block;
  logic        late_block;
  logic        owner_block;
  logic        egress_block;

  // Whether the waiting header carries scaled TS bits, or no TS bits at
  // all, depends on the class of its context (see rohc_dcp_scan), which the
  // youngest older header of the context tells: a header in D6 to D9 by the
  // row it leaves, a header in D4 or D5 while its verdict is open only when
  // the class is the same whether it passes or not. An IR may replace the
  // static row, so its class is not known before the verdict. Without a
  // known class the waiting header is taken as carrying both.
  typedef struct packed {
    logic known_a;
    logic known_b;
  } class_t;

  function automatic class_t class_of(input logic ipv6_before, input logic rnd_before,
                                      input logic ipv6_after, input logic rnd_after, input logic ir);
    logic a_before;
    logic a_after;
    a_before         = ipv6_before || rnd_before;
    a_after          = ipv6_after || rnd_after;
    class_of.known_a = !ir && a_before && a_after;
    class_of.known_b = !ir && !a_before && !a_after;
  endfunction

  function automatic class_t class_left(input late_t stage);
    class_left = class_of(stage.ipv6, stage.dyn.rnd, stage.ipv6, stage.dyn.rnd, 1'b0);
  endfunction

  class_t class_d4;
  class_t class_d5;

  assign class_d4 = class_of(d4_row.fixed.ipv6, !d4_row.fixed.ipv6 && d4_dyn.rnd, d4_ipv6, d4_rnd,
                             s4_ptype == TYPE_IR);
  assign class_d5 = class_of(s5_fixed.ipv6, !s5_fixed.ipv6 && s5_row.dyn.rnd, s5_fixed.ipv6,
                             !s5_fixed.ipv6 && (s5_fields.rnd_v ? s5_fields.rnd : s5_row.dyn.rnd),
                             s5_ptype == TYPE_IR);

  function automatic class_t youngest(input logic v0, input logic [7:0] c0, input class_t k0,
                                      input logic v1, input logic [7:0] c1, input class_t k1,
                                      input logic v2, input logic [7:0] c2, input class_t k2,
                                      input logic [7:0] mine);
    if (v0 && c0 == mine) begin
      youngest = k0;
    end else if (v1 && c1 == mine) begin
      youngest = k1;
    end else if (v2 && c2 == mine) begin
      youngest = k2;
    end else begin
      youngest = '0;
    end
  endfunction

  function automatic logic carries(input logic in_a, input logic in_b, input class_t k);
    carries = k.known_b ? in_b : (k.known_a ? in_a : (in_a || in_b));
  endfunction

  // A UO-0 that the previous reference repairs needs that reference's
  // TS_SCALED and the context's TS_OFFSET, which two divisions give when
  // the previous reference waits for an older one. Such a UO-0 is held
  // until the older quotient is in, so a row never awaits two values.
  function automatic logic older_wait(input dyn_row_t d);
    older_wait = d.seed_wait && !d.seed_valid && d.seed.previous_wait;
  endfunction

  // A header in D4 with unscaled TS bits or a new stride alone divides
  function automatic logic divides_alone(input fields_t f);
    divides_alone = !f.chain && !f.bad && ((f.ts_k != 6'd0 && f.ts_unscaled) || (f.ts_k == 6'd0 && f.stride_v));
  endfunction

  // The result at the head of the queue next cycle is merged in that cycle,
  // so a header waiting for it may enter D4 at the end of that cycle
  logic       head_next_valid;
  logic [2:0] head_next_tag;

  always_comb begin
    if (queue_pop ? seed_queue_valid[1] : seed_queue_valid[0]) begin
      head_next_valid = 1'b1;
      head_next_tag   = queue_pop ? seed_queue[1][34:32] : seed_queue[0][34:32];
    end else begin
      head_next_valid = queue_arrive;
      head_next_tag   = divider_tag;
    end
  end

  function automatic logic waits_on(input logic valid, input logic [7:0] ctx, input logic [7:0] mine,
                                    input logic wait_flag, input logic [2:0] tag);
    waits_on = valid && ctx == mine && wait_flag && !(head_next_valid && head_next_tag == tag);
  endfunction

  // The header in D5 waits for its own division unless its chain TS
  // continues the reference or it has already taken the result
  logic own_d5;

  // A small step is taken as giving the seed in the first cycle, before its
  // verdict; when the verdict divides after all, the hold follows from the
  // next cycle (see late_block)
  assign own_d5 = s5_seed.pending && !take5 && !s5_seed_taken && !s5_consistent &&
                  !(s5_short && !s5_late_wait);

  // An older header that divides while its reference awaits a TS_SCALED
  // leaves a previous reference that waits for that division
  logic d4_divides;
  logic d4_behind;
  logic d5_behind;

  assign d4_divides = s4_use_b ? divides_alone(s4_fields_b) : divides_alone(s4_fields_a);
  assign d4_behind  = d4_divides && d4_row.dyn.seed_wait && !d4_row.dyn.seed_valid;
  assign d5_behind  = own_d5 && s5_row.dyn.seed_wait && !s5_row.dyn.seed_valid;

  always_comb begin
    late_t  owner;
    class_t waiting_class;
    if (advance) begin
      waiting_valid  = ing_valid && ing_scanned && !phase;
      waiting_ctx    = ing_side[7:0];
      waiting_class  = youngest(s4_valid, s4_meta.ctx, class_d4, view6.valid, view6.ctx, class_left(view6),
                                view8.valid, view8.ctx, class_left(view8), waiting_ctx);
      waiting_scaled = carries(ing_scan.scaled_a, ing_scan.scaled_b, waiting_class);
      waiting_inferred    = carries(ing_scan.ptype == TYPE_UO0, ing_scan.inferred_b, waiting_class);
      repair_block   = waits_on(s4_valid, s4_meta.ctx, waiting_ctx,
                                d4_behind || older_wait(d4_row.dyn),
                                d4_behind ? d4_row.dyn.seed_tag : d4_row.dyn.seed.previous_tag) ||
                       waits_on(view6.valid, view6.ctx, waiting_ctx,
                                older_wait(view6.dyn), view6.dyn.seed.previous_tag) ||
                       waits_on(view8.valid, view8.ctx, waiting_ctx,
                                older_wait(view8.dyn), view8.dyn.seed.previous_tag);
      scaled_block   = waits_on(s4_valid, s4_meta.ctx, waiting_ctx,
                                own_d4 || d4_row.dyn.seed_wait,
                                own_d4 ? (s4_seed.pending ? s4_seed.tag : seed_tag_next) :
                                         d4_row.dyn.seed_tag) ||
                       waits_on(view6.valid, view6.ctx, waiting_ctx,
                                view6.dyn.seed_wait, view6.dyn.seed_tag) ||
                       waits_on(view8.valid, view8.ctx, waiting_ctx,
                                view8.dyn.seed_wait, view8.dyn.seed_tag);
      owner          = view8;
      // the D3 header enters D4 on this advance with the row of a small step
      // whose verdict divides after all
      late_block     = s3_valid && s3_same5 && s5_late_wait;
    end else begin
      waiting_valid  = s3_valid;
      waiting_ctx    = s3_meta.ctx;
      waiting_class  = youngest(s5_valid, s5_meta.ctx, class_d5, view7.valid, view7.ctx, class_left(view7),
                                view9.valid, view9.ctx, class_left(view9), waiting_ctx);
      waiting_scaled = carries(s3_scaled_a, s3_scaled_b, waiting_class);
      waiting_inferred    = carries(s3_parse.ptype == TYPE_UO0, s3_inferred_b, waiting_class);
      repair_block   = waits_on(s5_valid, s5_meta.ctx, waiting_ctx,
                                d5_behind || older_wait(s5_row.dyn),
                                d5_behind ? s5_row.dyn.seed_tag : s5_row.dyn.seed.previous_tag) ||
                       waits_on(view7.valid, view7.ctx, waiting_ctx,
                                older_wait(view7.dyn), view7.dyn.seed.previous_tag) ||
                       waits_on(view9.valid, view9.ctx, waiting_ctx,
                                older_wait(view9.dyn), view9.dyn.seed.previous_tag);
      scaled_block   = waits_on(s5_valid, s5_meta.ctx, waiting_ctx,
                                own_d5 || s5_row.dyn.seed_wait,
                                own_d5 ? s5_seed.tag : s5_row.dyn.seed_tag) ||
                       waits_on(view7.valid, view7.ctx, waiting_ctx,
                                view7.dyn.seed_wait, view7.dyn.seed_tag) ||
                       waits_on(view9.valid, view9.ctx, waiting_ctx,
                                view9.dyn.seed_wait, view9.dyn.seed_tag);
      owner          = view9;
      // a header with scaled bits in D4 whose row still waits stays there
      late_block     = s4_valid && scaled_d4 && s4_row_dyn.seed_wait &&
                       !(seed_merge && merge_tag == s4_row_dyn.seed_tag);
    end
    seed_block   = (waiting_valid && ((scaled_block && waiting_scaled) || (repair_block && waiting_inferred))) ||
                   late_block;
    owner_block  = owner.valid && owner.seed_pending && !head_next_valid;
    egress_block = (egress_valid[1] || (egress_valid[0] && egress_push));
    advance_next = !seed_block && !owner_block && !egress_block;
  end

  // Ready for the second beat, or for a header that lands in D1 next cycle
  logic phase_next;
  logic ready_if_advance;
  logic ready_if_hold;
  logic ing_valid_next;
  logic scanned_next;
  logic expect_next;

  logic ready_reg;

  // Ready is set through the reset, so a header offered in the first cycle
  // after it is taken. The pipeline is empty then, and the header waits one
  // cycle in the ingress register for phase 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b1;
    end else begin
      ready_reg <= advance_next ? ready_if_advance : ready_if_hold;
    end
  end

  // The port closes in the cycle the reset asserts, not one cycle later.
  assign in_ready = ready_reg && !rst;

  // advance_next is the latest input, so it only selects
  assign ready_if_advance = expect_next ||
                            ((!ing_valid_next || (scanned_next && !phase_next)) && !phase_next &&
                             !accept_header);
  assign ready_if_hold    = expect_next || (!ing_valid_next && phase_next && !accept_header);
  assign phase_next       = advance ? !phase : phase;
  assign ing_valid_next = accept_header || (ing_valid && !leave_d2);
  assign scanned_next   = !accept_header && (ing_scanned || do_d1);
  assign expect_next    = (accept_header && in_side[16]) ||
                          (ing_valid && !leave_d2 && ing_two && !ing_b2_valid && !accept_beat2);

endmodule
