// ============================================================================
// rohc_dcp_pkg.sv : decompressor row and field types
// ============================================================================

package rohc_dcp_pkg;

  // ==========================================================================
  // Context rows
  // ==========================================================================

  // Static row over u_static0 (src), u_static1 (dst) and u_static2 (rest).
  // IPv4 addresses sit in bits 31:0 of their rows.
  typedef struct packed {
    logic [8:0]   spare;
    logic         df;
    logic         ipv6;
    logic         rtp_x;
    logic         rtp_p;
    logic [6:0]   pt;
    logic [7:0]   ttl;
    logic [7:0]   tos;
    logic [7:0]   protocol;
    logic [19:0]  flow_label;
    logic [31:0]  ssrc;
    logic [15:0]  dport;
    logic [15:0]  sport;
    logic [127:0] dst;
    logic [127:0] src;
  } static_row_t;

  typedef struct packed {
    logic [15:0] offset;
    logic [31:0] ts_scaled;
    logic [15:0] sn;
  } reference_t;

  // Fields of an awaited seed, which share their bits with the offset
  // shift. While a seed is awaited, the TS_SCALED of each reference that
  // waits holds its SN distance, to which the result of the division is
  // added. previous marks that the previous reference waits as well, and
  // wrapped a TS that passed 2^32 since the divided one. previous_wait
  // marks a previous reference that waits for an older division,
  // previous_tag.
  typedef struct packed {
    logic        previous;
    logic        wrapped;
    logic        previous_wait;
    logic [2:0]  previous_tag;
    logic [25:0] spare;
  } seed_fields_t;

  // Dynamic row: u_dyn0 holds the two references, u_dyn1 the rest.
  // seed_wait with seed_valid clear marks a TS_SCALED that is still in the
  // divider, the result of division seed_tag, and the offset shift is then
  // zero. seed_wait with seed_valid set marks a context TS_OFFSET that is
  // still in the divider: the remainder of division seed_tag is then added
  // to the offset shift. Otherwise the 32 bits of seed hold the offset
  // shift: the context's TS_OFFSET less the one that the reference's TS and
  // TS_SCALED imply, unless bit 0 of seed_tag is set with seed_valid: the
  // row is then exact (TS_SCALED and TS_OFFSET of the reference are TS div
  // and mod TS_STRIDE), its shift is zero, and bits 15:0 of seed hold
  // TS_OFFSET. The wait never reaches the macro set, because a row is
  // written only after its seed is in.
  typedef struct packed {
    logic         seed_wait;
    logic [2:0]   seed_tag;
    seed_fields_t seed;
    logic [1:0]   nack_sent;
    logic         o_mode;
    logic [1:0]   failures;
    logic [1:0]   state;
    logic         udp_checksum;
    logic         nbo;
    logic         rnd;
    logic         prev_seed_valid;
    logic         seed_valid;
    logic [15:0]  stride;
    logic [31:0]  prev_ts;
    logic [31:0]  ts;
    reference_t   prev;
    reference_t   current;
  } dyn_row_t;

  // Whole context as it travels with a header
  typedef struct packed {
    logic        valid;
    dyn_row_t    dyn;
    static_row_t fixed;
  } row_t;

  // ==========================================================================
  // Parsed packet
  // ==========================================================================

  // Extension after UO-1-ID or UOR-2
  typedef struct packed {
    logic        bad;
    logic [5:0]  length;
    logic [1:0]  kind;
    logic [2:0]  sn3;
    logic [10:0] plus_t;
    logic [3:0]  plus_k;
    logic [7:0]  minus_t;
    logic        minus_v;
    logic        s;
    logic        rts;
    logic        tsc;
    logic        i;
    logic        ip;
    logic        rtp;
    logic [7:0]  sn8;
    logic [28:0] ts_bits;
    logic [5:0]  ts_k;
    logic [7:0]  ip_flags;
    logic [7:0]  tos;
    logic [7:0]  ttl;
    logic [15:0] ipid;
    logic [7:0]  rtp_flags;
    logic [7:0]  pt_octet;
    logic [15:0] stride;
  } extension_t;

  // Dynamic chain read as IPv4 or as IPv6
  typedef struct packed {
    logic        bad;
    logic [6:0]  length;
    logic [7:0]  tos;
    logic [7:0]  ttl;
    logic [15:0] ipid;
    logic        df;
    logic        rnd;
    logic        nbo;
    logic [15:0] udp_checksum;
    logic        rtp_p;
    logic        rx;
    logic        marker;
    logic [6:0]  pt;
    logic [15:0] sn;
    logic [31:0] ts;
    logic        rtp_x;
    logic [1:0]  mode;
    logic        tss;
    logic [15:0] stride;
  } chain_t;

  // D1 result: positions inside the extension and ends of the chains
  typedef struct packed {
    logic [2:0]  ptype;
    logic        bad;
    logic        scaled_a;
    logic        scaled_b;
    logic        inferred_b;
    logic [1:0]  rest_start;
    logic [4:0]  ext_start;
    logic [4:0]  at_ts;
    logic [4:0]  at_rtp;
    logic [6:0]  end4;
    logic [6:0]  end6;
  } scan_t;

  typedef struct packed {
    logic [2:0]  ptype;
    logic        bad;
    logic [1:0]  rest_start;
    logic [6:0]  beat_octets;
    logic [7:0]  first;
    logic [7:0]  second;
    logic [7:0]  third;
    extension_t  ext;
    logic [31:0] tail_plain;
    logic [31:0] tail_ext;
    chain_t      chain4;
    chain_t      chain6;
    logic        ir_ipv6;
    logic        ir_static_bad;
    static_row_t image;
    logic [7:0]  crc8_rx;
    logic [7:0]  crc8_main;
    logic [7:0]  crc8_irdyn6;
    logic [6:0]  end4;
    logic [6:0]  end6;
    logic [6:0]  end_ir6;
    logic [127:0] window;
    logic        seed_ipv6;
  } parse_t;

  // ==========================================================================
  // Fields of one layout
  // ==========================================================================

  typedef struct packed {
    logic        bad;
    logic        frame_bad;
    logic [6:0]  header_length;
    logic        chain;
    logic        crc7;
    logic [7:0]  crc;
    logic [15:0] sn_bits;
    logic [4:0]  sn_k;
    logic [31:0] ts_bits;
    logic [5:0]  ts_k;
    logic        ts_unscaled;
    logic [15:0] id_bits;
    logic [4:0]  id_k;
    logic [15:0] ipid_field;
    logic [15:0] udp_checksum;
    logic        marker;
    logic        tos_v;
    logic [7:0]  tos;
    logic        ttl_v;
    logic [7:0]  ttl;
    logic        df_v;
    logic        df;
    logic        nbo_v;
    logic        nbo;
    logic        rnd_v;
    logic        rnd;
    logic        pt_v;
    logic [6:0]  pt;
    logic        p_v;
    logic        rtp_p;
    logic        x_v;
    logic        rtp_x;
    logic        mode_v;
    logic [1:0]  mode;
    logic        stride_v;
    logic [15:0] stride;
    logic        udp_v;
    logic        udp_on;
  } fields_t;

  // Context states
  localparam logic [1:0] STATE_NC = 2'd0;
  localparam logic [1:0] STATE_SC = 2'd1;
  localparam logic [1:0] STATE_FC = 2'd2;

  // Context flags that choose a layout
  typedef struct packed {
    logic        ipv6;
    logic        rnd;
    logic        udp_checksum;
    logic        scaled;
  } layout_key_t;

endpackage
