// ============================================================================
// rohc_cmp_classify.sv : state update and packet choice of one header
// ============================================================================

module rohc_cmp_classify
  import rohc_cmp_pkg::*;
#(
  parameter int DEPTH = 4
) (
  // Context before the header
  input  logic             reset,
  input  logic             refresh,
  input  logic [1:0]       last_state,
  input  logic [3:0]       last_count,
  input  logic             last_o_mode,
  input  logic [15:0]      last_since_ir,
  input  logic [15:0]      last_since_dyn,
  input  logic [3:0]       last_window_count,
  input  logic [3:0]       last_state_entries,
  input  logic [15:0]      last_ack_sn,

  // Pending feedback, window in age order (0 newest)
  input  logic [1:0]       feedback_kind,
  input  logic [1:0]       feedback_mode,
  input  logic             ack_usable,
  input  logic [15:0]      acked_sn,
  input  logic [DEPTH-1:0] ack_match,

  // Header
  input  logic             reseed,
  input  logic [15:0]      stride,
  input  logic [3:0]       ts_left,
  input  logic             dynamic_change,
  input  logic             class_b,
  input  logic             marker,
  input  logic [15:0]      sn,
  input  logic [DEPTH*3-1:0]  sn_fits,        // k 4, 6, 14
  input  logic [DEPTH*12-1:0] ts_fits,        // k 5, 6, 7, 12, 13, 14, 19, 20, 21, 26, 27, 29
  input  logic [DEPTH*2-1:0]  offset_fits,    // k 0, 5
  input  logic [DEPTH-1:0] follow,

  // Refresh counts reached, and the configuration
  input  logic             ir_due,
  input  logic             dyn_due,
  input  logic [3:0]       cfg_repeat,

  // Packet
  output logic [3:0]       format,
  output logic             extension,
  output logic             ext_sn,           // S
  output logic             ext_ts,           // R-TS
  output logic [2:0]       ts_octets,

  // Context after the header
  output logic [1:0]       state,
  output logic [3:0]       count,
  output logic             o_mode,
  output logic [15:0]      since_ir,
  output logic [15:0]      since_dyn,
  output logic [3:0]       window_count,
  output logic [3:0]       state_entries,
  output logic [15:0]      ack_sn
);

  // --------------------------------------------------------------------------
  // Reset and feedback
  // --------------------------------------------------------------------------

  logic [1:0]  fb_state;
  logic [3:0]  fb_count;
  logic        fb_o_mode;
  logic [3:0]  fb_window;
  logic [15:0] fb_ack_sn;
  logic        mode_change;
  logic [3:0]  trim_count;
  logic        trim_found;
  logic        ack_current;

  // Oldest valid entry whose SN matches the acknowledged bits. With a
  // repeated SN the ACK cannot tell which copy arrived, so both stay.
  always_comb begin
    trim_found = 1'b0;
    trim_count = last_window_count;
    for (int a = 0; a < DEPTH; a++) begin
      if (ack_match[a] && 4'(a) < last_window_count) begin
        trim_found = 1'b1;
        trim_count = 4'(a + 1);
      end
    end
  end

  // The newest state_entries entries were sent in the present state
  assign ack_current = trim_found && trim_count <= last_state_entries;
  assign mode_change = feedback_mode != 2'd0 && (feedback_mode == 2'd2) != last_o_mode;

  always_comb begin
    fb_state  = last_state;
    fb_count  = last_count;
    fb_o_mode = last_o_mode;
    fb_window = last_window_count;
    fb_ack_sn = last_ack_sn;
    if (reset) begin
      fb_state  = STATE_IR;
      fb_count  = 4'd0;
      fb_o_mode = 1'b0;
      fb_window = 4'd0;
      fb_ack_sn = sn;
    end else begin
      if (mode_change) begin
        fb_o_mode = feedback_mode == 2'd2;
        if (fb_state == STATE_SO)
          fb_state = STATE_FO;
        fb_count = 4'd0;
      end
      if (feedback_kind == 2'd3) begin
        fb_state = STATE_IR;
        fb_count = 4'd0;
      end
      if (feedback_kind == 2'd2) begin
        if (fb_state == STATE_SO)
          fb_state = STATE_FO;
        fb_count = 4'd0;
      end
      if (feedback_kind == 2'd1 && ack_usable && fb_o_mode && !mode_change) begin
        fb_ack_sn = acked_sn;
        if (trim_found)
          fb_window = trim_count;
        if (ack_current) begin
          fb_state = STATE_SO;
          fb_count = 4'd0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Timestamp and dynamic changes
  // --------------------------------------------------------------------------

  logic [1:0]  pre_state;
  logic [3:0]  pre_count;
  logic [3:0]  entries;
  logic [15:0] base_since_ir;
  logic [15:0] base_since_dyn;

  always_comb begin
    pre_state = fb_state;
    pre_count = fb_count;
    if (!reset && dynamic_change) begin
      if (pre_state == STATE_SO)
        pre_state = STATE_FO;
      pre_count = 4'd0;
    end
  end

  assign entries        = reseed ? 4'd0 : fb_window;
  assign base_since_ir  = reset ? 16'd0 : last_since_ir;
  assign base_since_dyn = reset ? 16'd0 : last_since_dyn;

  // --------------------------------------------------------------------------
  // Largest k over the valid entries, as width tests
  // --------------------------------------------------------------------------

  logic [2:0]  sn_all;
  logic [11:0] ts_all;
  logic [1:0]  offset_all;
  logic        follow_all;

  always_comb begin
    sn_all     = (entries != 4'd0) ? '1 : '0;
    ts_all     = (entries != 4'd0) ? '1 : '0;
    offset_all = (entries != 4'd0) ? '1 : '0;
    follow_all = entries != 4'd0;
    for (int a = 0; a < DEPTH; a++) begin
      if (4'(a) < entries) begin
        sn_all     = sn_all & sn_fits[a*3 +: 3];
        ts_all     = ts_all & ts_fits[a*12 +: 12];
        offset_all = offset_all & offset_fits[a*2 +: 2];
        follow_all = follow_all & follow[a];
      end
    end
  end

  logic sn4;
  logic sn6;
  logic sn14;
  logic ts5;
  logic ts6;
  logic ts29;
  logic id0;
  logic id5;

  assign sn4  = sn_all[0];
  assign sn6  = sn_all[1];
  assign sn14 = sn_all[2];
  assign ts5  = ts_all[0];
  assign ts6  = ts_all[1];
  assign ts29 = ts_all[11];
  assign id0  = offset_all[0];
  assign id5  = offset_all[1];

  // --------------------------------------------------------------------------
  // Packet choice
  // --------------------------------------------------------------------------

  logic       refresh_ir;
  logic       refresh_dyn;
  logic [3:0] compressed;
  logic       compressed_ext;

  assign refresh_ir  = !fb_o_mode && ir_due;
  assign refresh_dyn = !fb_o_mode && dyn_due;

  always_comb begin
    compressed_ext = 1'b0;
    if (!class_b) begin
      if (sn4 && follow_all && !marker)
        compressed = FORMAT_UO0;
      else if (sn4 && ts6)
        compressed = FORMAT_UO1;
      else if (sn6 && ts6)
        compressed = FORMAT_UOR2;
      else if (sn14) begin
        compressed     = FORMAT_UOR2;
        compressed_ext = 1'b1;
      end else
        compressed = FORMAT_IRDYN;
    end else begin
      if (sn4 && follow_all && id0 && !marker)
        compressed = FORMAT_UO0;
      else if (sn4 && follow_all && id5 && !marker)
        compressed = FORMAT_UO1_ID;
      else if (sn4 && ts5 && id0)
        compressed = FORMAT_UO1_TS;
      else if (sn6 && follow_all && id5)
        compressed = FORMAT_UOR2_ID;
      else if (sn6 && ts5 && id0)
        compressed = FORMAT_UOR2_TS;
      else if (sn14 && id0) begin
        compressed     = FORMAT_UOR2_TS;
        compressed_ext = 1'b1;
      end else if (sn14 && id5 && (follow_all || ts29)) begin
        compressed     = FORMAT_UOR2_ID;
        compressed_ext = 1'b1;
      end else
        compressed = FORMAT_IRDYN;
    end
  end

  always_comb begin
    extension = 1'b0;
    if (refresh || pre_state == STATE_IR || refresh_ir)
      format = FORMAT_IR;
    else if (pre_state == STATE_FO || ts_left != 4'd0 || stride == 16'd0 || refresh_dyn)
      format = FORMAT_IRDYN;
    else begin
      format    = compressed;
      extension = compressed_ext;
    end
  end

  // --------------------------------------------------------------------------
  // Extension 3 fields
  // --------------------------------------------------------------------------

  // With b base TS bits the field takes the fewest octets n for which b plus
  // 7, 14, 21 or 29 bits reach kts. The three bases are sized at once and the
  // format picks one.
  function automatic logic [2:0] octets_for(input logic fits1, input logic fits2, input logic fits3);
    if (fits1)
      octets_for = 3'd1;
    else if (fits2)
      octets_for = 3'd2;
    else if (fits3)
      octets_for = 3'd3;
    else
      octets_for = 3'd4;
  endfunction

  logic [2:0] octets_id;
  logic [2:0] octets_ts;
  logic [2:0] octets_a;

  assign octets_id = octets_for(ts_all[2], ts_all[5], ts_all[8]);
  assign octets_ts = octets_for(ts_all[3], ts_all[6], ts_all[9]);
  assign octets_a  = octets_for(ts_all[4], ts_all[7], ts_all[10]);

  always_comb begin
    ext_sn = !sn6;
    if (format == FORMAT_UOR2_ID) begin
      ext_ts    = !follow_all;
      ts_octets = octets_id;
    end else if (format == FORMAT_UOR2_TS) begin
      ext_ts    = !ts5;
      ts_octets = octets_ts;
    end else begin
      ext_ts    = !ts6;
      ts_octets = octets_a;
    end
    if (!extension || !ext_ts)
      ts_octets = 3'd0;
  end

  // --------------------------------------------------------------------------
  // Context update
  // --------------------------------------------------------------------------

  logic [3:0] repeat_limit;
  logic       restart;
  logic [3:0] kept_entries;

  assign repeat_limit = (cfg_repeat == 4'd0) ? 4'd1 : cfg_repeat;
  assign o_mode       = fb_o_mode;
  assign ack_sn       = fb_ack_sn;
  assign window_count = (entries == 4'(DEPTH)) ? entries : entries + 4'd1;

  // Entries sent in the present state, this header's included
  assign restart       = reset || mode_change || feedback_kind == 2'd2 || feedback_kind == 2'd3 || dynamic_change;
  assign kept_entries  = restart ? 4'd0 : last_state_entries;
  assign state_entries = (kept_entries >= 4'(DEPTH)) ? 4'(DEPTH) : kept_entries + 4'd1;

  always_comb begin
    state = pre_state;
    count = pre_count;
    if (pre_state != STATE_SO) begin
      if (5'(pre_count) + 5'd1 >= 5'(repeat_limit)) begin
        state = STATE_SO;
        count = 4'd0;
      end else begin
        count = pre_count + 4'd1;
      end
    end
  end

  always_comb begin
    if (format == FORMAT_IR)
      since_ir = 16'd0;
    else if (base_since_ir == 16'hFFFF)
      since_ir = base_since_ir;
    else
      since_ir = base_since_ir + 16'd1;
    if (format == FORMAT_IR || format == FORMAT_IRDYN)
      since_dyn = 16'd0;
    else if (base_since_dyn == 16'hFFFF)
      since_dyn = base_since_dyn;
    else
      since_dyn = base_since_dyn + 16'd1;
  end

endmodule
