// ============================================================================
// rohc_dcp_candidate.sv : D4 LSB decoding against one reference
// ============================================================================

module rohc_dcp_candidate
  import rohc_dcp_pkg::*;
(
  input  fields_t          fields,
  input  reference_t       reference,
  input  logic [31:0]      ts_reference,
  input  logic [31:0]      scaled_base,
  input  logic [31:0]      scaled_shift,
  input  logic             seed_valid,
  input  logic [15:0]      stride,
  input  logic             ipv6,
  input  logic             rnd,
  input  logic             nbo,
  output logic [1:0][15:0] sn,
  output logic [1:0][15:0] offset,
  output logic [1:0][15:0] ipid_field,
  output logic [31:0]      ts_scaled,
  output logic             ts_scaled_valid,
  output logic             usable,
  output logic [31:0]      ts_direct,
  output logic [3:0][31:0] ts_rows,
  output logic [1:0][31:0] ts_correction
);

  // ==========================================================================
  // Interpretation interval
  // ==========================================================================

  // A received value decodes to reference + d when d, the k-bit distance
  // from the reference, is at most 2^k - 1 - p, and to reference + d - 2^k
  // otherwise. The functions give 2^k - 1 - p.
  function automatic logic [15:0] sn_limit(input logic [4:0] k);
    logic [16:0] full;
    full = 17'd1 << k;
    if (k <= 5'd4) begin
      sn_limit = 16'(full - 17'd2);
    end else begin
      sn_limit = 16'(full - (full >> 5));
    end
  endfunction

  function automatic logic [31:0] ts_limit(input logic [5:0] k);
    logic [32:0] full;
    full = 33'd1 << k;
    if (k < 6'd2) begin
      ts_limit = 32'(full - 33'd1);
    end else begin
      ts_limit = 32'(full - (full >> 2));
    end
  endfunction

  function automatic logic [15:0] mask16(input logic [4:0] k);
    mask16 = (k >= 5'd16) ? 16'hFFFF : 16'((17'd1 << k) - 17'd1);
  endfunction

  function automatic logic [31:0] mask32(input logic [5:0] k);
    mask32 = (k >= 6'd32) ? 32'hFFFF_FFFF : 32'((33'd1 << k) - 33'd1);
  endfunction

  // ==========================================================================
  // SN
  // ==========================================================================

  // Index 0 of the outputs is the candidate itself, index 1 its SN
  // wraparound
  logic [15:0] sn_distance;
  logic        sn_negative;

  // The decoded value keeps the received bits below k and takes the bits
  // above k from the interval base w = r - p, plus one when the received
  // bits lie below those of w. The upper halves are formed from the
  // reference alone, so only a compare precedes the select.
  logic [2:0][15:0] sn_upper;
  logic [15:0]      sn_low;
  logic             sn_above;

  always_comb begin
    logic [15:0] mask;
    logic [15:0] step;
    logic [15:0] base;
    mask        = mask16(fields.sn_k);
    step        = mask + 16'd1;
    sn_distance = (fields.sn_bits - reference.sn) & mask;
    sn_negative = fields.sn_k < 5'd16 && sn_distance > sn_limit(fields.sn_k);

    base  = reference.sn;
    if (fields.sn_k != 5'd0) begin
      base = reference.sn - (mask - sn_limit(fields.sn_k));
    end
    sn_low      = fields.sn_bits & mask;
    sn_above    = sn_low < (base & mask);
    sn_upper[0] = base & ~mask;
    sn_upper[1] = sn_upper[0] + step;
    sn_upper[2] = sn_upper[0] + {step[14:0], 1'b0};
    for (int w = 0; w < 2; w++) begin
      sn[w] = (sn_above ? sn_upper[w+1] : sn_upper[w]) | sn_low;
    end
  end

  // ==========================================================================
  // IP-ID offset and field
  // ==========================================================================

  // IP-ID = SN + offset, and with RND = 1 offset = IP-ID - SN, are formed
  // for each upper half of the SN before the compare selects, so no adder
  // follows the SN decode. A chain carries its whole SN.
  always_comb begin
    logic [15:0]      chain_value;
    logic [15:0]      shared;
    logic [2:0][15:0] sum;
    logic [2:0][15:0] difference;
    logic [15:0]      value;
    chain_value = nbo ? fields.ipid_field : {fields.ipid_field[7:0], fields.ipid_field[15:8]};
    shared      = reference.offset;
    if (fields.id_k != 5'd0) begin
      shared = reference.offset + ((fields.id_bits - reference.offset) & mask16(fields.id_k));
    end
    for (int i = 0; i < 3; i++) begin
      sum[i]        = (sn_upper[i] | sn_low) + shared;
      difference[i] = chain_value - (sn_upper[i] | sn_low);
    end
    for (int w = 0; w < 2; w++) begin
      if (fields.chain) begin
        offset[w] = chain_value - fields.sn_bits;
      end else if (rnd) begin
        offset[w] = sn_above ? difference[w+1] : difference[w];
      end else begin
        offset[w] = shared;
      end
      value = sn_above ? sum[w+1] : sum[w];
      if (ipv6) begin
        ipid_field[w] = 16'd0;
      end else if (rnd || fields.chain) begin
        ipid_field[w] = fields.ipid_field;
      end else if (nbo) begin
        ipid_field[w] = value;
      end else begin
        ipid_field[w] = {value[7:0], value[15:8]};
      end
    end
  end

  // ==========================================================================
  // TS and TS_SCALED
  // ==========================================================================

  // Every rule is TS = base + delta x multiplier, with delta the k-bit
  // distance less 2^k when it lies below the interval. The multiplier takes
  // the distance, and the 2^k term enters as a correction row that only the
  // interval compare gates, so the compare stays off the product. The
  // wraparound candidate differs only in its correction row.
  //
  // Scaled bits add to the TS that the reference's TS_SCALED gives with the
  // context's TS_OFFSET, which the previous reference's own TS may not have
  // after a reseed. The current reference's own TS may miss it as well after
  // a repair without TS bits, by scaled_shift (zero unless the bits are
  // scaled), which enters through the correction rows so that the product
  // tree keeps its inputs.
  logic [31:0] ts_base;
  logic [31:0] ts_operand;
  logic [15:0] ts_multiplier;
  logic [31:0] decoded_ts;

  always_comb begin
    logic [31:0] reference_value;
    logic [31:0] distance;
    logic [31:0] mask;
    logic        negative;
    logic [31:0] multiple;
    logic [31:0] base;
    logic [31:0] upper;
    logic [31:0] upper_next;
    logic [31:0] decoded;

    // Both distances are formed, so the choice of reference follows the
    // subtractors
    reference_value = fields.ts_unscaled ? ts_reference : reference.ts_scaled;
    mask            = mask32(fields.ts_k);
    distance        = fields.ts_unscaled ? ((fields.ts_bits - ts_reference) & mask) :
                                           ((fields.ts_bits - reference.ts_scaled) & mask);
    negative        = fields.ts_k < 6'd32 && distance > ts_limit(fields.ts_k);
    base            = reference_value - (mask - ts_limit(fields.ts_k));
    upper           = base & ~mask;
    upper_next      = upper + mask + 32'd1;
    decoded         = ((fields.ts_bits & mask) < (base & mask)) ? upper_next : upper;
    decoded         = decoded | (fields.ts_bits & mask);
    decoded_ts      = decoded;

    usable          = 1'b1;
    multiple        = '0;
    ts_scaled       = reference.ts_scaled;
    ts_scaled_valid = 1'b0;
    ts_base         = ts_reference;
    ts_correction   = '0;
    if (fields.chain) begin
      ts_base       = 32'd0;
      ts_operand    = fields.ts_bits;
      ts_multiplier = 16'd1;
    end else if (fields.ts_k == 6'd0) begin
      // TS_SCALED of an inferred TS is formed by the verdict from the row,
      // which by then holds any seed merged after D4
      ts_operand      = {16'd0, sn_distance};
      ts_multiplier   = stride;
      multiple        = {16'd0, stride} << fields.sn_k;
      if (sn_negative) begin
        ts_correction[0] = {stride, 16'd0} - multiple;
      end else if (fields.sn_k < 5'd16) begin
        ts_correction[1] = multiple;
      end
      ts_scaled_valid = seed_valid;
    end else begin
      ts_operand    = distance;
      ts_multiplier = fields.ts_unscaled ? 16'd1 : stride;
      multiple      = {16'd0, ts_multiplier} << fields.ts_k;
      ts_correction[0] = scaled_shift;
      ts_correction[1] = scaled_shift;
      if (negative) begin
        ts_correction[0] = scaled_shift - multiple;
        ts_correction[1] = scaled_shift - multiple;
      end
      if (!fields.ts_unscaled) begin
        ts_base         = scaled_base;
        ts_scaled       = decoded;
        ts_scaled_valid = 1'b1;
        usable          = seed_valid;
      end
    end
  end

  // An unscaled TS needs no multiply and feeds the divider directly
  assign ts_direct = decoded_ts;

  // Partial products of the distance, reduced to four rows
  logic [16:0][31:0] products;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      products[j] = ts_multiplier[j] ? (ts_operand << j) : 32'd0;
    end
    products[16] = ts_base;
  end

  rohc_dcp_csa #(
    .ROWS_IN  (17),
    .ROWS_OUT (4),
    .WIDTH    (32)
  ) u_csa (
    .rows_in  (products),
    .rows_out (ts_rows)
  );

endmodule
