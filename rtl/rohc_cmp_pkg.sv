// ============================================================================
// rohc_cmp_pkg.sv : compressor row and field types
// ============================================================================

package rohc_cmp_pkg;

  // ==========================================================================
  // Header fields after parsing
  // ==========================================================================

  typedef struct packed {
    logic [127:0] source;
    logic [127:0] destination;
    logic [19:0]  flow_label;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    logic [31:0]  ssrc;
  } static_fields_t;

  typedef struct packed {
    logic         ipv6;
    logic [7:0]   tos;
    logic [7:0]   ttl;
    logic         df;
    logic [15:0]  ip_length;
    logic [15:0]  ip_id;
    logic [15:0]  ip_checksum;
    logic [15:0]  udp_length;
    logic [15:0]  udp_checksum;
    logic         rtp_p;
    logic         rtp_x;
    logic         marker;
    logic [6:0]   payload_type;
    logic [15:0]  sn;
    logic [31:0]  ts;
  } dynamic_fields_t;

  // Sideband of one header
  typedef struct packed {
    logic [7:0]  context_id;
    logic        large_cid;
    logic [13:0] cid;
    logic        new_flow;
    logic        refresh;
  } side_t;

  // ==========================================================================
  // Context rows
  // ==========================================================================

  // u_static2; u_static0 and u_static1 hold the source and destination
  // addresses, IPv4 in bits 31:0.
  typedef struct packed {
    logic [5:0]  spare;
    logic [6:0]  crc7_static;
    logic [2:0]  crc3_static;
    logic        udp_checksum_set;
    logic        rtp_x;
    logic        rtp_p;
    logic [6:0]  payload_type;
    logic        df;
    logic [7:0]  ttl;
    logic [7:0]  tos;
    logic        ipv6;
    logic [19:0] flow_label;
    logic [31:0] ssrc;
    logic [15:0] destination_port;
    logic [15:0] source_port;
  } static_row_t;

  // u_dyn0
  typedef struct packed {
    logic [8:0]  spare;
    logic [15:0] ack_sn;
    logic [3:0]  state_entries;
    logic        rnd;
    logic [2:0]  position;
    logic [3:0]  window_count;
    logic [15:0] since_dyn;
    logic [15:0] since_ir;
    logic [3:0]  count;
    logic        o_mode;
    logic [1:0]  state;
    logic [3:0]  ts_left;
    logic [15:0] stride;
    logic [31:0] last_ts;
  } base_row_t;

  // Two window entries per row of u_dyn1 and up
  typedef struct packed {
    logic [15:0] offset;
    logic [31:0] ts_scaled;
    logic [15:0] sn;
  } entry_t;

  // ==========================================================================
  // TS_SCALED in flight
  // ==========================================================================

  // TS_SCALED = base + relative. The base is the quotient of the reseed that
  // opened the epoch, or the value of a stored entry. While the quotient is
  // still in the divider the base is unknown and named by the tag of the
  // reseeding header.
  typedef struct packed {
    logic        known;
    logic [2:0]  tag;
    logic [31:0] base;
    logic [31:0] relative;
  } scaled_t;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [1:0] STATE_IR = 2'd0;
  localparam logic [1:0] STATE_FO = 2'd1;
  localparam logic [1:0] STATE_SO = 2'd2;

  // Packet formats
  localparam logic [3:0] FORMAT_IR       = 4'd0;
  localparam logic [3:0] FORMAT_IRDYN    = 4'd1;
  localparam logic [3:0] FORMAT_UO0      = 4'd2;
  localparam logic [3:0] FORMAT_UO1      = 4'd3;
  localparam logic [3:0] FORMAT_UO1_ID   = 4'd4;
  localparam logic [3:0] FORMAT_UO1_TS   = 4'd5;
  localparam logic [3:0] FORMAT_UOR2     = 4'd6;
  localparam logic [3:0] FORMAT_UOR2_ID  = 4'd7;
  localparam logic [3:0] FORMAT_UOR2_TS  = 4'd8;

endpackage
