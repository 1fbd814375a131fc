// ============================================================================
// rohc_dcp_verdict.sv : D5 verdict, context update and feedback decision
// ============================================================================

module rohc_dcp_verdict
  import rohc_pkg::*;
  import rohc_dcp_pkg::*;
(
  input  logic             disabled,
  input  logic             killed,
  input  logic [2:0]       ptype,
  input  logic [7:0]       ctx,
  input  fields_t          fields,
  input  logic             crc8_ok,
  input  row_t             row,
  input  dyn_row_t         row_registered,
  input  logic [15:0]      merge_remainder,
  input  static_row_t      fixed_final,
  input  logic             cfg_request_o,
  input  logic [2:0][15:0] sn,
  input  logic [2:0][15:0] offset,
  input  logic [2:0][15:0] ipid_field,
  input  logic [2:0][31:0] ts_scaled,
  input  logic [2:0]       ts_scaled_valid,
  input  logic [2:0][31:0] ts,
  input  logic [2:0][15:0] checksum,
  input  logic [2:0]       pass,
  input  logic             divided,
  input  logic             consistent,
  input  logic             shortcut,
  input  logic [31:0]      short_scaled,
  input  logic [15:0]      short_offset,
  input  logic             no_wrap,
  input  logic             row_exact,
  input  logic [15:0]      row_offset,
  input  logic             seed_usable,
  input  logic [2:0]       seed_tag,
  output row_t             update,
  output logic             passed,
  output logic             rebuilt,
  output logic [2:0]       status,
  output logic [1:0]       repair,
  output logic [2:0]       out_type,
  output logic             out_o_mode,
  output logic [15:0]      out_sn,
  output logic [31:0]      out_ts,
  output logic [15:0]      out_ipid,
  output logic [15:0]      out_checksum,
  output logic             dirty,
  output logic             static_dirty,
  output logic             seed_apply,
  output logic             seed_redo,
  output logic             fb_push,
  output logic             fb_nack,
  output logic [31:0]      fb_word,
  output logic             crc_fail,
  output logic             dropped
);

  logic        chain;
  logic        ctx_valid;
  logic [1:0]  state;
  logic        checked;
  logic        no_context;
  logic        first_word;
  logic [1:0]  sent;
  logic        header_pass;
  logic [1:0]  winner;
  logic        rnd;
  logic        nbo;
  logic        udp_on;
  logic [15:0] stride;
  logic        o_mode;

  assign chain     = (ptype == TYPE_IR) || (ptype == TYPE_IRDYN);
  assign ctx_valid = row.valid;
  assign state     = ctx_valid ? row.dyn.state : STATE_NC;

  assign rnd    = fields.rnd_v    ? fields.rnd                 : row.dyn.rnd;
  assign nbo    = fields.nbo_v    ? fields.nbo                 : row.dyn.nbo;
  assign udp_on = fields.udp_v    ? fields.udp_on              : row.dyn.udp_checksum;
  assign stride = fields.stride_v ? fields.stride              : row.dyn.stride;
  assign o_mode = fields.mode_v   ? (fields.mode == MODE_O)    : (ctx_valid && row.dyn.o_mode);

  // ==========================================================================
  // Verdict
  // ==========================================================================

  always_comb begin
    checked     = 1'b0;
    no_context  = 1'b0;
    header_pass = 1'b0;
    winner      = 2'd0;
    repair      = 2'd0;
    status      = STATUS_OK;
    // Without a context the layout of a compressed header or an IR-DYN is
    // unknown, so only its type and CID framing can make it malformed.
    if (disabled) begin
      status = STATUS_DISABLED;
    end else if (fields.frame_bad) begin
      status = STATUS_BAD;
    end else if (ptype != TYPE_IR && state == STATE_NC) begin
      status     = STATUS_NO_CTX;
      no_context = 1'b1;
    end else if (state == STATE_SC && (ptype == TYPE_UO0 || ptype == TYPE_UO1)) begin
      status     = STATUS_NO_CTX;
      no_context = 1'b1;
    end else if (fields.bad) begin
      status = STATUS_BAD;
    end else if (ptype == TYPE_IR) begin
      checked     = 1'b1;
      header_pass = crc8_ok;
    end else if (chain) begin
      checked     = 1'b1;
      header_pass = crc8_ok;
    end else begin
      checked     = 1'b1;
      header_pass = |pass;
      if (pass[0]) begin
        winner = 2'd0;
      end else if (pass[1]) begin
        winner = 2'd1;
        repair = 2'd1;
      end else begin
        winner = 2'd2;
        repair = 2'd2;
      end
    end
    if (checked && !header_pass) begin
      status = STATUS_CRC;
      repair = 2'd0;
    end
  end

  assign passed   = checked && header_pass;
  assign rebuilt  = passed;
  assign crc_fail = checked && (chain ? !crc8_ok : !pass[0]);
  assign dropped  = (status != STATUS_OK);
  assign out_type = disabled ? TYPE_NONE : ptype;

  assign out_sn       = sn[winner];
  assign out_ts       = ts[winner];
  assign out_ipid     = ipid_field[winner];
  assign out_checksum = checksum[winner];

  // The division started in D5 takes the first candidate's TS. The second
  // candidate has the same TS only when the TS came in bits, so any other
  // winner divides its own TS again in the next cycle, under the same tag.
  // A small step gives TS_SCALED of the first two candidates' TS, so the
  // header's own division is dropped when one of them wins
  logic short_taken;

  assign short_taken = shortcut && passed && winner != 2'd2;
  assign seed_apply  = passed && divided && seed_usable && !consistent && !short_taken;
  assign seed_redo  = seed_apply && !chain && (winner == 2'd2 || (winner == 2'd1 && fields.ts_k == 6'd0));

  // ==========================================================================
  // Context update
  // ==========================================================================

  // The new TS_SCALED, or the SN distance kept in its place while the
  // reference's seed is awaited, is formed for every candidate before the
  // winner is known, so that only a select follows the CRC compare.
  logic [2:0][31:0] final_scaled;
  logic [2:0]       final_known;
  logic [2:0]       inherited_wrap;
  logic             scaled_wait;
  logic             registered_scaled_wait;
  logic [31:0]      kept_shift;
  logic [31:0]      current_scaled;
  logic [31:0]      current_part;
  logic [31:0]      repair_terms;
  logic [31:0]      repair_shift;
  logic             repair_known;
  logic             repair_awaits;
  logic             merging;
  logic             carried;
  logic [2:0][31:0] final_shift;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      final_scaled[c] = ts_scaled[c];
      final_known[c]  = ts_scaled_valid[c] && !divided;

      // Without TS bits, or with a chain TS that continues the reference,
      // TS_SCALED follows the reference, which may have received its seed
      // after D4
      if ((!chain && fields.ts_k == 6'd0) || consistent) begin
        if (c == 2) begin
          final_scaled[c] = row.dyn.prev.ts_scaled + {16'd0, sn[c] - row.dyn.prev.sn};
          final_known[c]  = row.dyn.prev_seed_valid && !divided;
        end else begin
          final_scaled[c] = row.dyn.current.ts_scaled + {16'd0, sn[c] - row.dyn.current.sn};
          final_known[c]  = row.dyn.seed_valid && (consistent || !divided);
        end
      end
      // A small step gives TS_SCALED of the TS that the first two
      // candidates share
      if (shortcut && c != 2) begin
        final_scaled[c] = short_scaled;
        final_known[c]  = 1'b1;
      end
      if (stride == 16'd0) begin
        final_scaled[c] = 32'd0;
        final_known[c]  = 1'b1;
      end
    end
    // A TS below the reference's has wrapped, or stepped back, since the
    // divided TS, so the quotient plus the SN distance may no longer be
    // TS div TS_STRIDE and the row is not continued until the seed is in
    for (int c = 0; c < 2; c++) begin
      inherited_wrap[c] = row.dyn.seed.wrapped || ts[c] < row.dyn.ts;
    end
    inherited_wrap[2] = row.dyn.seed.wrapped || ts[2] < row.dyn.prev_ts;
  end

  // Offset shift: the context's TS_OFFSET less the one that the current
  // reference's TS and TS_SCALED imply. It is zero while a TS_SCALED is
  // awaited, because the division gives TS_SCALED and TS_OFFSET of one TS.
  // A header without TS bits that stays on its reference carries it on. A
  // repair by the previous reference makes that reference's TS the current
  // one, while the context's TS_OFFSET stays, so the shift becomes the
  // context's TS_OFFSET (the current reference's implied one plus the
  // shift) less the previous reference's implied one. Both come from the D5
  // row register, apart from the CRC, so only the winner select follows the
  // CRC compare.
  //
  // While the current reference's TS_SCALED is awaited, the context's
  // TS_OFFSET is the remainder of that division, because every row that
  // waits for a tag keeps TS = dividend + SN distance x TS_STRIDE with the
  // divisor as its stride. A repair then keeps the previous reference's
  // part and awaits the remainder, or adds it when the seed merges in this
  // cycle. A previous reference that waits for the same seed shares the
  // current one's TS_OFFSET, so the shift stays zero and the repair
  // inherits the wait instead.
  //
  // The two implied TS_OFFSETs share one product of the TS_SCALED
  // difference, and every other term, the remainder included, is summed
  // beside it from registers, so one adder follows the product.
  assign scaled_wait            = row.dyn.seed_wait && !row.dyn.seed_valid;
  assign registered_scaled_wait = row_registered.seed_wait && !row_registered.seed_valid;
  assign kept_shift             = scaled_wait ? 32'd0 : row.dyn.seed;
  assign merging                = row_registered.seed_wait && !row.dyn.seed_wait;
  assign current_scaled         = registered_scaled_wait ? 32'd0 : row_registered.current.ts_scaled;
  assign current_part           = registered_scaled_wait ? 32'd0 : row_registered.ts + row_registered.seed;
  assign repair_terms           = current_part - row_registered.prev_ts +
                                  (merging ? {16'd0, merge_remainder} : 32'd0);
  assign repair_shift           = (row_registered.prev.ts_scaled - current_scaled) *
                                  {16'd0, row_registered.stride} + repair_terms;
  assign repair_known           = row_registered.prev_seed_valid &&
                                  (row_registered.seed_wait || row_registered.seed_valid);
  assign repair_awaits          = repair_known && row_registered.seed_wait && !merging;
  assign carried                = !chain && fields.ts_k == 6'd0 && !fields.stride_v && !divided &&
                                  stride != 16'd0;

  always_comb begin
    final_shift = '0;
    if (carried) begin
      final_shift[0] = kept_shift;
      final_shift[1] = kept_shift;
      if (repair_known) begin
        final_shift[2] = repair_shift;
      end
    end
  end

  // The new reference is exact (rohc_dcp) after a small step, and after a
  // header that moves TS from an exact reference by a whole number of
  // strides without wrapping: scaled bits with k up to 16, an inferred TS or
  // a chain that continues the reference, with the stride unchanged. Such a
  // step is less than 2^k strides (2^16 for an inferred TS), and no_wrap
  // tells from D4 that the reference's TS lies that far from both ends. A
  // division's result sets the mark when it is merged. The previous
  // reference is not tracked.
  logic [2:0] final_exact;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (c == 2 || stride == 16'd0) begin
        final_exact[c] = 1'b0;
      end else if (shortcut) begin
        final_exact[c] = 1'b1;
      end else if (chain) begin
        final_exact[c] = consistent && row_exact;
      end else if (fields.ts_k != 6'd0 && fields.ts_unscaled) begin
        final_exact[c] = 1'b0;
      end else begin
        final_exact[c] = row_exact && no_wrap && !fields.stride_v && !divided && fields.ts_k <= 6'd16;
      end
    end
  end

  // The seed field of each candidate's new reference: TS_OFFSET where the
  // reference is exact, else the offset shift, so that only the winner
  // select follows the CRC compare
  logic [2:0][31:0] final_seed;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      final_seed[c] = final_shift[c];
      if (final_exact[c]) begin
        final_seed[c] = {16'd0, (shortcut && c != 2) ? short_offset : row_offset};
      end
    end
  end

  always_comb begin
    reference_t  decoded;
    logic        seed_known;
    logic        inherit;
    logic        offset_wait;

    // A refused header leaves the row as it was, but one dropped with status
    // 2 may send a STATIC-NACK, whose level the row must keep
    update = row;
    dirty  = !disabled && (!fields.bad || no_context);
    // the row's own exact mark and TS_OFFSET, kept unless the header passes
    if (!row.dyn.seed_wait) begin
      update.dyn.seed_tag[0] = row_exact;
      if (row_exact) begin
        update.dyn.seed = {16'd0, row_offset};
      end
    end

    decoded.sn        = sn[winner];
    decoded.offset    = offset[winner];
    decoded.ts_scaled = final_scaled[winner];
    seed_known        = final_known[winner];

    // A reference whose TS_SCALED is still in the divider passes its wait
    // on, with this header's SN distance added to the one it keeps. The
    // reference that it replaces, or the previous reference that a repair
    // keeps, waits for the same seed.
    inherit = ((!chain && fields.ts_k == 6'd0 && !divided) || consistent) && stride != 16'd0 &&
              ((winner != 2'd2 && scaled_wait) ||
               (winner == 2'd2 && scaled_wait && row.dyn.seed.previous));

    // A context TS_OFFSET still in the divider stays awaited on the
    // reference, or on the previous reference that a repair makes current
    offset_wait = carried &&
                  ((winner != 2'd2 && row.dyn.seed_wait && row.dyn.seed_valid) ||
                   (winner == 2'd2 && repair_awaits && !(scaled_wait && row.dyn.seed.previous)));

    // A header that divides while its reference's TS_SCALED is awaited
    // leaves a previous reference that waits for the older division: the
    // reference that it replaces, or the previous reference that a repair
    // keeps. The previous reference's TS_SCALED field keeps its distance.

    // A header's own division adds to a distance of zero
    if (seed_apply) begin
      decoded.ts_scaled = 32'd0;
    end

    if (passed) begin
      if (chain) begin
        update.dyn.prev            = decoded;
        update.dyn.prev_ts         = ts[winner];
        update.dyn.prev_seed_valid = seed_known;
        update.dyn.current         = decoded;
        update.dyn.ts              = ts[winner];
        update.dyn.seed_valid      = seed_known;
      end else begin
        if (winner != 2'd2) begin
          update.dyn.prev            = row.dyn.current;
          update.dyn.prev_ts         = row.dyn.ts;
          update.dyn.prev_seed_valid = row.dyn.seed_valid;
        end
        update.dyn.current    = decoded;
        update.dyn.ts         = ts[winner];
        update.dyn.seed_valid = seed_known;
      end
      update.fixed            = fixed_final;
      update.dyn.rnd          = rnd;
      update.dyn.nbo          = nbo;
      update.dyn.udp_checksum = udp_on;
      update.dyn.stride       = stride;
      update.dyn.o_mode       = o_mode;
      update.dyn.state        = STATE_FC;
      update.dyn.failures     = 2'd0;
      update.dyn.nack_sent    = 2'd0;
      update.dyn.seed_wait    = 1'b0;
      update.dyn.seed_tag     = {seed_tag[2:1], seed_apply ? seed_tag[0] : final_exact[winner]};
      update.dyn.seed         = final_seed[winner];
      if (seed_apply) begin
        update.dyn.seed_wait     = 1'b1;
        update.dyn.seed.previous = chain;
        if (!chain && scaled_wait && (winner != 2'd2 || row.dyn.seed.previous)) begin
          update.dyn.seed.previous_wait = 1'b1;
          update.dyn.seed.previous_tag  = row.dyn.seed_tag;
        end else if (!chain && winner == 2'd2 && scaled_wait && row.dyn.seed.previous_wait) begin
          update.dyn.seed.previous_wait = 1'b1;
          update.dyn.seed.previous_tag  = row.dyn.seed.previous_tag;
        end
      end else if (inherit) begin
        update.dyn.seed_wait     = 1'b1;
        update.dyn.seed_tag      = row.dyn.seed_tag;
        update.dyn.seed          = '0;
        update.dyn.seed.previous = 1'b1;
        update.dyn.seed.wrapped  = inherited_wrap[winner];
      end else if (offset_wait) begin
        update.dyn.seed_wait  = 1'b1;
        update.dyn.seed_tag   = row.dyn.seed_tag;
        update.dyn.seed_valid = 1'b1;
      end
      if (ptype == TYPE_IR) begin
        update.valid = 1'b1;
      end
    end else if (first_word) begin
      update.valid          = 1'b1;
      update.dyn.state      = STATE_NC;
      update.dyn.o_mode     = 1'b0;
      update.dyn.nack_sent  = 2'd0;
      update.dyn.seed_valid = 1'b0;
      update.dyn.seed_wait  = 1'b0;
    end else if (checked && state != STATE_NC) begin
      update.dyn.failures = row.dyn.failures + 2'd1;
      if (row.dyn.failures == 2'd2) begin
        update.dyn.failures = 2'd0;
        update.dyn.state    = (state == STATE_FC) ? STATE_SC : STATE_NC;
      end
    end
    // A header that an invalidation reached writes the context invalid, so
    // that no row read before the invalidation comes back. Its row was made
    // invalid by the invalidation, so a valid row here was made valid after
    // it by the first word of an older header, and it is kept, as is the
    // row of a first word sent here: the level raised survives every header
    // that was in flight at the invalidation. An IR that passes on it still
    // leaves the context invalid.
    if (killed && !first_word && !(ctx_valid && !passed)) begin
      update.valid = 1'b0;
    end
  end

  assign static_dirty = passed &&
                        (ptype == TYPE_IR || fields.tos_v || fields.ttl_v || fields.df_v ||
                         fields.pt_v || fields.p_v || fields.x_v);

  assign out_o_mode = passed ? o_mode : (ctx_valid && row.dyn.o_mode);

  // ==========================================================================
  // Feedback
  // ==========================================================================

  // A NACK (level 1) or STATIC-NACK (level 2) is not sent again at or below
  // the level already in the FIFO, until a header passes. A context that is
  // not valid has sent nothing. Its first word, which only CONTROL bit 2
  // allows, makes it valid in NC with U-mode, so that its row keeps the
  // level. The row's seed is marked invalid and not awaited, so an IR never
  // continues the row.
  assign sent       = ctx_valid ? row.dyn.nack_sent : 2'd0;
  assign first_word = !ctx_valid && cfg_request_o && (no_context || (ptype == TYPE_IR && checked && !crc8_ok));

  always_comb begin
    logic mode_o_now;
    mode_o_now = ctx_valid && row.dyn.o_mode;
    fb_push    = 1'b0;
    fb_nack    = 1'b0;
    fb_word    = {2'b00, ACK_ACK, MODE_NONE, SNW_16, sn[winner], ctx};
    if (passed && (ptype == TYPE_IR || ptype == TYPE_IRDYN || ptype == TYPE_UOR2)) begin
      if (o_mode) begin
        fb_push = 1'b1;
      end else if (cfg_request_o) begin
        fb_push = 1'b1;
        fb_word = {2'b00, ACK_ACK, MODE_O, SNW_16, sn[winner], ctx};
      end
    end else if ((mode_o_now || cfg_request_o) && (status == STATUS_CRC || status == STATUS_NO_CTX)) begin
      if (status == STATUS_CRC && state == STATE_FC) begin
        fb_push = (sent < 2'd1);
        fb_nack = 1'b1;
        fb_word = {2'b00, ACK_NACK, MODE_NONE, SNW_16, row.dyn.current.sn, ctx};
      end else begin
        fb_push = (sent < 2'd2);
        fb_nack = 1'b1;
        fb_word = {2'b00, ACK_STATIC_NACK, MODE_NONE, SNW_NONE, 16'd0, ctx};
      end
    end
  end

endmodule
