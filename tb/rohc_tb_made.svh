// ============================================================================
// rohc_tb_made.svh : packets built by the testbench for the decompressor
// ============================================================================

  // ==========================================================================
  // Packet octets
  // ==========================================================================

  logic [7:0] made_octets [$];

  // First octet of a packet with the CID framing of its flow around it
  function automatic void made_frame(flow_t flow, logic [7:0] first);
    if (!flow.large_cid && flow.cid != 0) begin
      made_octets.push_back(8'hE0 | 8'(flow.cid));
    end
    made_octets.push_back(first);
    if (flow.large_cid) begin
      if (flow.cid < 128) begin
        made_octets.push_back(8'(flow.cid));
      end else begin
        made_octets.push_back(8'h80 | 8'(flow.cid >> 8));
        made_octets.push_back(8'(flow.cid));
      end
    end
  endfunction

  function automatic void made_word(logic [15:0] value);
    made_octets.push_back(value[15:8]);
    made_octets.push_back(value[7:0]);
  endfunction

  function automatic void made_long(logic [31:0] value);
    made_word(value[31:16]);
    made_word(value[15:0]);
  endfunction

  // Self-describing variable length, RFC 3095 section 4.5.6
  function automatic void made_sdvl(logic [31:0] value);
    if (value < 32'h80) begin
      made_octets.push_back(value[7:0]);
    end else if (value < 32'h4000) begin
      made_octets.push_back({2'b10, value[13:8]});
      made_octets.push_back(value[7:0]);
    end else if (value < 32'h20_0000) begin
      made_octets.push_back({3'b110, value[20:16]});
      made_word(value[15:0]);
    end else begin
      made_octets.push_back({3'b111, value[28:24]});
      made_octets.push_back(value[23:16]);
      made_word(value[15:0]);
    end
  endfunction

  function automatic logic [15:0] udp_checksum_of(flow_t flow);
    return flow.udp_checksum ? flow.udp_checksum_value : 16'h0000;
  endfunction

  // ==========================================================================
  // IR and IR-DYN
  // ==========================================================================

  // Chains of the flow's current header. With rx = 0 the RTP part ends
  // after the CSRC list; tss sends the flow's stride.
  function automatic void made_chains(flow_t flow, bit static_chain, bit rx, int mode, bit tss, bit tis,
                                      logic [31:0] time_stride);
    if (static_chain) begin
      if (flow.ipv6) begin
        made_octets.push_back({4'h6, flow.flow_label[19:16]});
        made_word(flow.flow_label[15:0]);
        made_octets.push_back(8'd17);
        for (int i = 15; i >= 0; i--) begin
          made_octets.push_back(flow.source[8*i +: 8]);
        end
        for (int i = 15; i >= 0; i--) begin
          made_octets.push_back(flow.destination[8*i +: 8]);
        end
      end else begin
        made_octets.push_back(8'h40);
        made_octets.push_back(8'd17);
        made_long(flow.source[31:0]);
        made_long(flow.destination[31:0]);
      end
      made_word(flow.source_port);
      made_word(flow.destination_port);
      made_long(flow.ssrc);
    end
    made_octets.push_back(flow.tos);
    made_octets.push_back(flow.ttl);
    if (!flow.ipv6) begin
      made_word(flow.ip_id);
      made_octets.push_back({flow.dont_fragment, flow.random_ip_id, 1'b1, 5'd0});
    end
    made_octets.push_back(8'h00);
    made_word(udp_checksum_of(flow));
    made_octets.push_back({2'b10, 1'b0, rx, 4'd0});
    made_octets.push_back({flow.marker, flow.payload_type});
    made_word(flow.sn);
    made_long(flow.ts);
    made_octets.push_back(8'h00);
    if (rx) begin
      made_octets.push_back({3'b000, 1'b0, 2'(mode), tis, tss});
      if (tss) begin
        made_sdvl(flow.ts_stride);
      end
      if (tis) begin
        made_sdvl(time_stride);
      end
    end
  endfunction

  function automatic void made_ir(flow_t flow, bit dynamic_only, bit rx = 1, int mode = MODE_U, bit tss = 1,
                                  bit tis = 0, logic [31:0] time_stride = 0);
    int         crc_at;
    logic [7:0] crc;
    made_octets.delete();
    made_frame(flow, dynamic_only ? 8'hF8 : 8'hFD);
    made_octets.push_back(8'h01);
    crc_at = made_octets.size();
    made_octets.push_back(8'h00);
    made_chains(flow, !dynamic_only, rx, mode, tss, tis, time_stride);
    crc = 8'hFF;
    foreach (made_octets[i]) begin
      crc = codec::crc_octet(crc, made_octets[i], CRC8_POLY);
    end
    made_octets[crc_at] = crc;
  endfunction

  // ==========================================================================
  // Compressed packets
  // ==========================================================================

  function automatic logic [2:0] crc3_of(flow_t flow);
    return 3'(codec::header_crc(codec::build_header(flow), flow.ipv6, CRC3_POLY));
  endfunction

  function automatic logic [6:0] crc7_of(flow_t flow);
    return 7'(codec::header_crc(codec::build_header(flow), flow.ipv6, CRC7_POLY));
  endfunction

  function automatic bit class_b(flow_t flow);
    return !flow.ipv6 && !flow.random_ip_id;
  endfunction

  function automatic logic [31:0] scaled_of(flow_t flow);
    return (flow.ts_stride == 0) ? flow.ts : flow.ts / flow.ts_stride;
  endfunction

  function automatic logic [15:0] offset_of(flow_t flow);
    return flow.ip_id - flow.sn;
  endfunction

  // Base header of one to three octets, extension, then the trailing IP-ID
  // and UDP checksum
  function automatic void made_compressed(flow_t flow, int base_octets, logic [7:0] first, logic [7:0] second,
                                          logic [7:0] third, logic [7:0] extension [$]);
    made_octets.delete();
    made_frame(flow, first);
    if (base_octets > 1) begin
      made_octets.push_back(second);
    end
    if (base_octets > 2) begin
      made_octets.push_back(third);
    end
    foreach (extension[i]) begin
      made_octets.push_back(extension[i]);
    end
    if (!flow.ipv6 && flow.random_ip_id) begin
      made_word(flow.ip_id);
    end
    if (flow.udp_checksum) begin
      made_word(flow.udp_checksum_value);
    end
  endfunction

  function automatic void made_uo0(flow_t flow);
    logic [7:0] none [$];
    made_compressed(flow, 1, {1'b0, flow.sn[3:0], crc3_of(flow)}, 8'h00, 8'h00, none);
  endfunction

  // UO-1 with TS bits: 6 in class A, 5 in UO-1-TS of class B
  function automatic void made_uo1_ts(flow_t flow, logic [31:0] ts);
    logic [7:0] none [$];
    if (class_b(flow)) begin
      made_compressed(flow, 2, {3'b101, ts[4:0]}, {flow.marker, flow.sn[3:0], crc3_of(flow)}, 8'h00, none);
    end else begin
      made_compressed(flow, 2, {2'b10, ts[5:0]}, {flow.marker, flow.sn[3:0], crc3_of(flow)}, 8'h00, none);
    end
  endfunction

  // UO-1-ID of class B, with extension when one is given
  function automatic void made_uo1_id(flow_t flow, logic [15:0] offset, logic [3:0] sn, logic [7:0] extension [$]);
    made_compressed(flow, 2, {3'b100, offset[4:0]}, {extension.size() > 0, sn, crc3_of(flow)}, 8'h00, extension);
  endfunction

  // UOR-2 of class A, or UOR-2-TS of class B, with the base TS bits given
  function automatic void made_uor2_ts(flow_t flow, logic [31:0] ts, logic [5:0] sn, logic [7:0] extension [$]);
    logic x;
    x = extension.size() > 0;
    if (class_b(flow)) begin
      made_compressed(flow, 3, {3'b110, ts[4:0]}, {1'b1, flow.marker, sn}, {x, crc7_of(flow)}, extension);
    end else begin
      made_compressed(flow, 3, {3'b110, ts[5:1]}, {ts[0], flow.marker, sn}, {x, crc7_of(flow)}, extension);
    end
  endfunction

  function automatic void made_uor2_id(flow_t flow, logic [15:0] offset, logic [5:0] sn, logic [7:0] extension [$]);
    made_compressed(flow, 3, {3'b110, offset[4:0]}, {1'b0, flow.marker, sn}, {extension.size() > 0, crc7_of(flow)},
                    extension);
  endfunction

  // ==========================================================================
  // Sending
  // ==========================================================================

  // The made packet with payload behind it onto dcp_in, and what its result
  // must be
  function automatic void made_send(int ctx, flow_t flow, int packet_type, int repair = 0, bit o_mode = 0);
    logic [511:0] data0;
    logic [511:0] data1;
    logic [31:0]  side;
    int           length;
    int           count0;
    expect_t      e;
    length = made_octets.size() + flow.payload_length;
    data0  = '0;
    data1  = '0;
    count0 = 0;
    for (int i = 0; i < length && i < 64; i++) begin
      data0  = codec::put_byte(data0, i, (i < made_octets.size()) ? made_octets[i] : 8'(random_word()));
      count0 = i + 1;
    end
    side        = '0;
    side[7:0]   = 8'(ctx);
    side[8]     = flow.large_cid;
    side[15:9]  = 7'(count0);
    side[31:18] = 14'(length);
    if (made_octets.size() > 64) begin
      side[16] = 1'b1;
      dcp_in_queue.push_back({side, data0});
      for (int i = 64; i < made_octets.size(); i++) begin
        data1 = codec::put_byte(data1, i - 64, made_octets[i]);
      end
      side[15:9] = 7'(made_octets.size() - 64);
      side[16]   = 1'b0;
      side[17]   = 1'b1;
      dcp_in_queue.push_back({side, data1});
    end else begin
      dcp_in_queue.push_back({side, data0});
    end
    dcp_queued_packets++;
    e.header            = codec::build_header(flow);
    e.header_length     = codec::header_length(flow);
    e.context_id        = ctx;
    e.large_cid         = flow.large_cid;
    e.compressed_length = made_octets.size();
    e.packet_type       = packet_type;
    e.corrupted         = 1'b0;
    e.strict            = 1'b1;
    e.stale             = 1'b0;
    e.junk              = 1'b0;
    e.must_fail         = 1'b0;
    e.o_mode            = o_mode;
    e.tag               = -2;
    e.accept_cycle      = 0;
    e.repair            = repair;
    dcp_expect.push_back(e);
  endfunction

  // A flow for made packets: TS well below 2^32, so that neither TS nor
  // TS_SCALED wraps within a stream
  function automatic flow_t made_flow(int ctx, bit ipv6, int cid_form);
    flow_t flow;
    case (cid_form % 4)
      0:       flow = new_flow(ctx, ipv6, 1'b0, 0);
      1:       flow = new_flow(ctx, ipv6, 1'b0, 1 + random_below(15));
      2:       flow = new_flow(ctx, ipv6, 1'b1, random_below(128));
      default: flow = new_flow(ctx, ipv6, 1'b1, 128 + random_below(16000));
    endcase
    flow.ts                 = random_word() % 32'hC000_0000;
    flow.ts_stride          = 32'(1 + random_below(65535));
    flow.udp_checksum_value = 16'(random_word()) | 16'h0001;
    return flow;
  endfunction

  // ==========================================================================
  // Made streams
  // ==========================================================================

  // IR and IR-DYN with each choice of RX, TSS and TIS, TIME_STRIDE of one to
  // four octets, then UO-0 that infer TS from the stride of the chain
  task automatic made_chain_variants();
    for (int i = 0; i < 48; i++) begin
      int    ctx;
      int    variant;
      flow_t flow;
      bit    rx;
      bit    tss;
      bit    tis;
      int    mode;
      logic [31:0] time_stride;
      ctx     = 100 + i;
      variant = i % 6;
      flow    = made_flow(ctx, (i / 6) % 2 == 1, i / 12);
      flow.udp_checksum = (i % 5 == 2);
      rx   = variant != 5;
      tss  = variant != 4 && variant != 5;
      tis  = variant inside {1, 2, 3};
      mode = (i % 4 == 3) ? MODE_O : MODE_U;
      case (variant)
        1:       time_stride = 32'(random_below(16384));
        2:       time_stride = 32'h4000 + 32'(random_below(32'h1F_C000));
        3:       time_stride = 32'h20_0000 + (random_word() & 32'h1FDF_FFFF);
        default: time_stride = 0;
      endcase
      if (!tss) begin
        flow.ts_stride = 0;
      end else if (i % 3 == 0) begin
        flow.ts_stride = 32'(1 + random_below(127));
      end
      made_ir(flow, 1'b0, rx, mode, tss, tis, time_stride);
      made_send(ctx, flow, TYPE_IR, 0, rx && mode == MODE_O);
      for (int k = 0; k < 2; k++) begin
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
      end
      flow = stepped(flow);
      made_ir(flow, 1'b1, rx, mode, tss, tis, time_stride);
      made_send(ctx, flow, TYPE_IRDYN, 0, rx && mode == MODE_O);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      flows[ctx] = flow;
    end
    drain();
  endtask

  function automatic int sdvl_length(logic [31:0] value);
    if (value < 32'h80) begin
      return 1;
    end else if (value < 32'h4000) begin
      return 2;
    end else if (value < 32'h20_0000) begin
      return 3;
    end
    return 4;
  endfunction

  // SDVL with a given number of octets, for the TS field of extension 3
  function automatic void made_sdvl_octets(ref logic [7:0] octets [$], input logic [31:0] value, input int count);
    case (count)
      1: octets.push_back({1'b0, value[6:0]});
      2: begin
        octets.push_back({2'b10, value[13:8]});
        octets.push_back(value[7:0]);
      end
      3: begin
        octets.push_back({3'b110, value[20:16]});
        octets.push_back(value[15:8]);
        octets.push_back(value[7:0]);
      end
      default: begin
        octets.push_back({3'b111, value[28:24]});
        octets.push_back(value[23:16]);
        octets.push_back(value[15:8]);
        octets.push_back(value[7:0]);
      end
    endcase
  endfunction

  // Extension 3 without inner IP flags. ts_octets 0 sends no TS field; a
  // nonzero stride sends the RTP flags with TSS.
  function automatic void made_ext3(ref logic [7:0] ext [$], input flow_t flow, input bit with_sn,
                                    input int ts_octets, input logic [31:0] ts_bits, input bit tsc,
                                    input bit with_ipid, input logic [31:0] stride);
    bit rtp;
    rtp = stride != 0;
    ext.push_back({2'b11, with_sn, ts_octets > 0, tsc, with_ipid, 1'b0, rtp});
    if (with_sn) begin
      ext.push_back(flow.sn[7:0]);
    end
    if (ts_octets > 0) begin
      made_sdvl_octets(ext, ts_bits, ts_octets);
    end
    if (with_ipid) begin
      ext.push_back(offset_of(flow)[15:8]);
      ext.push_back(offset_of(flow)[7:0]);
    end
    if (rtp) begin
      ext.push_back({2'(MODE_U), 1'b0, flow.marker, 1'b0, 1'b0, 1'b1, 1'b0});
      made_sdvl_octets(ext, stride, sdvl_length(stride));
    end
  endfunction

  // TS_STRIDE 0 from the chain, unscaled TS bits, a stride brought by
  // extension 3, scaled bits against it, back to no stride by IR-DYN, and
  // unscaled bits in extension 3 while a stride is set
  task automatic made_stride_changes();
    for (int i = 0; i < 8; i++) begin
      int          ctx;
      flow_t       flow;
      logic [7:0]  ext [$];
      logic [31:0] bits;
      logic [31:0] stride;
      ctx    = 150 + i;
      flow   = made_flow(ctx, i % 2 == 0, i / 2);
      stride = flow.ts_stride;
      flow.ts_stride = 0;
      made_ir(flow, 1'b0, 1'b1, MODE_U, 1'b0);
      made_send(ctx, flow, TYPE_IR);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      flow = stepped(flow);
      flow.ts = flow.ts + 32'd20;
      made_uo1_ts(flow, flow.ts);
      made_send(ctx, flow, TYPE_UO1);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);

      // Stride in extension 3, which needs Tsc = 0
      flow = stepped(flow);
      flow.ts        = flow.ts + 32'd5;
      flow.ts_stride = stride;
      ext.delete();
      made_ext3(ext, flow, 1'b0, 0, 0, 1'b0, 1'b0, stride);
      made_uor2_ts(flow, flow.ts, flow.sn[5:0], ext);
      made_send(ctx, flow, TYPE_UOR2);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      flow = stepped(flow);
      flow.ts = flow.ts + 32'd2 * stride;
      made_uo1_ts(flow, scaled_of(flow));
      made_send(ctx, flow, TYPE_UO1);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);

      // No stride again, then a new one from the chain
      flow = stepped(flow);
      flow.ts_stride = 0;
      made_ir(flow, 1'b1, 1'b1, MODE_U, 1'b0);
      made_send(ctx, flow, TYPE_IRDYN);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      flow = stepped(flow);
      flow.ts = flow.ts + 32'd3;
      made_uo1_ts(flow, flow.ts);
      made_send(ctx, flow, TYPE_UO1);

      // In class B a stride in extension 3 of a UOR-2-ID, which carries no
      // TS bits: TS follows SN with the new stride, and TS_SCALED is the
      // quotient of that TS
      if (class_b(flow)) begin
        flow.ts_stride = 32'(1 + random_below(65535));
        flow = stepped(flow);
        ext.delete();
        made_ext3(ext, flow, 1'b0, 0, 0, 1'b0, 1'b0, flow.ts_stride);
        made_uor2_id(flow, offset_of(flow), flow.sn[5:0], ext);
        made_send(ctx, flow, TYPE_UOR2);
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
        flow = stepped(flow);
        flow.ts = flow.ts + 32'd4 * flow.ts_stride;
        made_uo1_ts(flow, scaled_of(flow));
        made_send(ctx, flow, TYPE_UO1);
        flow = stepped(flow);
        flow.ts_stride = 0;
        made_ir(flow, 1'b1, 1'b1, MODE_U, 1'b0);
        made_send(ctx, flow, TYPE_IRDYN);
      end
      flow = stepped(flow);
      flow.ts_stride = 32'(1 + random_below(65535));
      made_ir(flow, 1'b1, 1'b1, MODE_U, 1'b1);
      made_send(ctx, flow, TYPE_IRDYN);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);

      // Unscaled bits with a stride set: 6 or 5 in the base header and 14
      // in the TS field
      flow = stepped(flow);
      flow.ts = flow.ts + 32'd1000 + 32'(random_below(4000));
      ext.delete();
      made_ext3(ext, flow, 1'b0, 2, flow.ts, 1'b0, 1'b0, 0);
      made_uor2_ts(flow, flow.ts >> 14, flow.sn[5:0], ext);
      made_send(ctx, flow, TYPE_UOR2);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      flow = stepped(flow);
      flow.ts = flow.ts + 32'd2 * flow.ts_stride;
      made_uo1_ts(flow, scaled_of(flow));
      made_send(ctx, flow, TYPE_UO1);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      flows[ctx] = flow;
    end
    drain();
  endtask

  // One packet of the extension streams, built for the flow's next header.
  // Returns the packet type.
  function automatic int made_extension_kind(inout flow_t flow, input int kind);
    logic [7:0]  ext [$];
    logic [15:0] offset;
    logic [31:0] scaled;
    int          jump;
    flow = stepped(flow);
    jump = 1 + random_below(200);
    if (class_b(flow)) begin
      case (kind)
        0: flow.ip_id = flow.ip_id + 16'(jump);
        1: begin
          flow.ip_id = flow.ip_id + 16'(jump);
          flow.ts    = flow.ts + 32'd2 * flow.ts_stride;
        end
        2: begin
          flow.ip_id = 16'(random_word());
          flow.ts    = flow.ts + 32'd5 * flow.ts_stride;
        end
        3: flow.ts = flow.ts + 32'd7 * flow.ts_stride;
        4: begin
          flow.ip_id = flow.ip_id + 16'(jump);
          flow.ts    = flow.ts + 32'd3 * flow.ts_stride;
        end
        5: begin
          flow.ip_id = flow.ip_id + 16'(jump);
          flow.ts    = flow.ts + 32'd100 * flow.ts_stride;
        end
        6: flow.ip_id = flow.ip_id + 16'(jump);
        7: flow.ip_id = flow.ip_id + 16'd9;
        9: begin
          flow.ip_id = 16'(random_word());
          flow.ts    = flow.ts + 32'd9 * flow.ts_stride;
        end
        default: begin
        end
      endcase
      offset = offset_of(flow);
      scaled = scaled_of(flow);
      case (kind)
        0: begin
          ext.push_back({2'b00, flow.sn[2:0], offset[2:0]});
          made_uor2_id(flow, offset >> 3, flow.sn[8:3], ext);
          return TYPE_UOR2;
        end
        1: begin
          ext.push_back({2'b01, flow.sn[2:0], offset[2:0]});
          ext.push_back(scaled[7:0]);
          made_uor2_id(flow, offset >> 3, flow.sn[8:3], ext);
          return TYPE_UOR2;
        end
        2: begin
          ext.push_back({2'b10, flow.sn[2:0], offset[10:8]});
          ext.push_back(offset[7:0]);
          ext.push_back(scaled[7:0]);
          made_uor2_id(flow, offset >> 11, flow.sn[8:3], ext);
          return TYPE_UOR2;
        end
        3: begin
          ext.push_back({2'b00, flow.sn[2:0], scaled[2:0]});
          made_uor2_ts(flow, scaled >> 3, flow.sn[8:3], ext);
          return TYPE_UOR2;
        end
        4: begin
          ext.push_back({2'b01, flow.sn[2:0], scaled[2:0]});
          ext.push_back(offset[7:0]);
          made_uor2_ts(flow, scaled >> 3, flow.sn[8:3], ext);
          return TYPE_UOR2;
        end
        5: begin
          ext.push_back({2'b10, flow.sn[2:0], scaled[10:8]});
          ext.push_back(scaled[7:0]);
          ext.push_back(offset[7:0]);
          made_uor2_ts(flow, scaled >> 11, flow.sn[8:3], ext);
          return TYPE_UOR2;
        end
        6: begin
          ext.push_back({2'b00, flow.sn[2:0], offset[2:0]});
          made_uo1_id(flow, offset >> 3, flow.sn[6:3], ext);
          return TYPE_UO1;
        end
        7: begin
          made_uo1_id(flow, offset, flow.sn[3:0], ext);
          return TYPE_UO1;
        end
        9: begin
          made_ext3(ext, flow, 1'b1, 1, scaled, 1'b1, 1'b1, 0);
          made_uor2_ts(flow, scaled >> 7, flow.sn[13:8], ext);
          return TYPE_UOR2;
        end
        default: begin
          made_uo0(flow);
          return TYPE_UO0;
        end
      endcase
    end

    // Class A: +T is TS, IP-ID bits are ignored
    case (kind % 6)
      0: flow.ts = flow.ts + 32'd7 * flow.ts_stride;
      1: flow.ts = flow.ts + 32'd2 * flow.ts_stride;
      2: flow.ts = flow.ts + 32'd300 * flow.ts_stride;
      3: flow.ts = flow.ts + 32'd4 * flow.ts_stride;
      5: flow.ts = flow.ts + 32'd5000 * flow.ts_stride;
      default: begin
      end
    endcase
    scaled = scaled_of(flow);
    case (kind % 6)
      0: begin
        ext.push_back({2'b00, flow.sn[2:0], scaled[2:0]});
        made_uor2_ts(flow, scaled >> 3, flow.sn[8:3], ext);
        return TYPE_UOR2;
      end
      1: begin
        ext.push_back({2'b01, flow.sn[2:0], scaled[2:0]});
        ext.push_back(8'(random_word()));
        made_uor2_ts(flow, scaled >> 3, flow.sn[8:3], ext);
        return TYPE_UOR2;
      end
      2: begin
        ext.push_back({2'b10, flow.sn[2:0], scaled[10:8]});
        ext.push_back(scaled[7:0]);
        ext.push_back(8'(random_word()));
        made_uor2_ts(flow, scaled >> 11, flow.sn[8:3], ext);
        return TYPE_UOR2;
      end
      3: begin
        made_uo1_ts(flow, scaled);
        return TYPE_UO1;
      end
      5: begin
        made_ext3(ext, flow, 1'b1, 2, scaled, 1'b1, 1'b0, 0);
        made_uor2_ts(flow, scaled >> 14, flow.sn[13:8], ext);
        return TYPE_UOR2;
      end
      default: begin
        made_uo0(flow);
        return TYPE_UO0;
      end
    endcase
  endfunction

  // Extensions 0 to 3 after UOR-2 and UO-1-ID. Each packet follows one of
  // its context directly, or one of another context, so that both the
  // context row and the result of the header just before are decoded with.
  task automatic made_extensions();
    for (int pair = 0; pair < 8; pair++) begin
      int    ctx [2];
      flow_t flow [2];
      for (int j = 0; j < 2; j++) begin
        ctx[j]  = 170 + 2 * pair + j;
        flow[j] = made_flow(ctx[j], (pair % 4 == 3) && j == 1, pair + j);
        flow[j].udp_checksum = (pair % 3 == 1);
        made_ir(flow[j], 1'b0);
        made_send(ctx[j], flow[j], TYPE_IR);
        flow[j] = stepped(flow[j]);
        made_uo0(flow[j]);
        made_send(ctx[j], flow[j], TYPE_UO0);
      end
      for (int round = 0; round < 2; round++) begin
        for (int kind = 0; kind <= 9; kind++) begin
          for (int j = 0; j < 2; j++) begin
            int packet_type;
            if (pair % 2 == 0 || j == 0) begin
              packet_type = made_extension_kind(flow[j], kind);
              made_send(ctx[j], flow[j], packet_type);
            end
          end
        end
      end
      if (pair % 2 == 1) begin
        for (int round = 0; round < 2; round++) begin
          for (int kind = 0; kind <= 9; kind++) begin
            int packet_type;
            packet_type = made_extension_kind(flow[1], kind);
            made_send(ctx[1], flow[1], packet_type);
          end
        end
      end
      flows[ctx[0]] = flow[0];
      flows[ctx[1]] = flow[1];
    end
    drain();
  endtask

  // ==========================================================================
  // Repair by the second and third candidates
  // ==========================================================================

  function automatic bit crc_differs(flow_t truth, flow_t other, bit crc7);
    return crc7 ? crc7_of(truth) != crc7_of(other) : crc3_of(truth) != crc3_of(other);
  endfunction

  // The flow moved by a number of headers along its SN, TS and IP-ID lines
  function automatic flow_t moved(flow_t flow, int headers, int strides);
    flow_t result;
    result       = flow;
    result.sn    = flow.sn + 16'(headers);
    result.ts    = flow.ts + 32'(strides) * flow.ts_stride;
    result.ip_id = flow.ip_id + 16'(headers);
    return result;
  endfunction

  // A header leaves the line of the reference before it (IP-ID in class B,
  // TS in class A) and the next returns to it, so that only the previous
  // reference decodes the next. Candidates 1 and 2 must miss their CRC: a
  // deviation or an SN is taken for which they do. The header that returns
  // is a UO-0 (kind 0), a UOR-2 (kind 1), or in class B a UOR-2-TS with an
  // extension-3 TS field of 1 to 4 octets that moves TS back or far ahead
  // (kind 2, octets). A random IP-ID is the same in every candidate. Without
  // follow the flow ends at the repaired header.
  task automatic made_previous_repair(input int ctx, inout flow_t flow, input int kind, input int octets = 1,
                                      input bit follow = 1'b1);
    flow_t deviant;
    flow_t truth;
    flow_t first;
    flow_t second;
    int    deviation;
    bit    crc7;
    int    bits;
    int    field_bits;
    int    move;
    logic [7:0] none [$];
    logic [7:0] ext [$];
    crc7       = kind > 0;
    deviation  = 0;
    field_bits = (octets == 4) ? 29 : 7 * octets;
    bits       = (field_bits + 5 > 32) ? 32 : field_bits + 5;
    move       = 0;
    if (kind == 2) begin
      longint room;
      room = (64'h1_0000_0000 - 64'(flow.ts)) / 64'(flow.ts_stride) - 256;
      if (room > (64'd1 << (bits - 3))) begin
        room = 64'd1 << (bits - 3);
      end
      if (random_below(2) == 0 && flow.ts > 32'd64 * flow.ts_stride) begin
        move = -(1 + random_below(40));
      end else if (room > 0) begin
        move = int'(64'(random_word()) % room);
      end
    end
    for (int attempt = 0; attempt < 40 && deviation == 0; attempt++) begin
      int d;
      d       = (crc7 && !class_b(flow)) ? 20 + random_below(20) : 5 + random_below(20);
      deviant = stepped(flow);
      if (class_b(flow)) begin
        deviant.ip_id = deviant.ip_id + 16'(d);
      end else begin
        deviant.ts = deviant.ts + 32'(d) * flow.ts_stride;
      end
      truth = stepped(deviant);
      truth.ts = truth.ts + 32'(move) * flow.ts_stride;
      if (class_b(flow)) begin
        truth.ip_id = truth.ip_id - 16'(d);
        first       = truth;
        first.ip_id = truth.ip_id + 16'(d);
      end else begin
        truth.ts = truth.ts - 32'(d) * flow.ts_stride;
        first    = truth;
        if (crc7) begin
          first.ts = truth.ts + 32'd64 * flow.ts_stride;
        end else begin
          first.ts = truth.ts + 32'(d) * flow.ts_stride;
        end
      end
      second = crc7 ? moved(first, 64, 0) : moved(first, 16, 16);
      if (flow.random_ip_id) begin
        second.ip_id = truth.ip_id;
      end
      if (crc_differs(truth, first, crc7) && crc_differs(truth, second, crc7)) begin
        deviation = d;
      end else begin
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
      end
    end
    if (deviation == 0) begin
      fail($sformatf("bench: no deviation on ctx %0d keeps the candidates apart", ctx));
      return;
    end
    if (class_b(flow)) begin
      made_uor2_id(deviant, offset_of(deviant), deviant.sn[5:0], none);
      made_send(ctx, deviant, TYPE_UOR2);
    end else if (crc7) begin
      made_uor2_ts(deviant, scaled_of(deviant), deviant.sn[5:0], none);
      made_send(ctx, deviant, TYPE_UOR2);
    end else begin
      made_uo1_ts(deviant, scaled_of(deviant));
      made_send(ctx, deviant, TYPE_UO1);
    end
    case (kind)
      0: made_uo0(truth);
      1: made_uor2_ts(truth, scaled_of(truth), truth.sn[5:0], none);
      default: begin
        made_ext3(ext, truth, 1'b0, octets, scaled_of(truth), 1'b1, 1'b0, 0);
        made_uor2_ts(truth, scaled_of(truth) >> field_bits, truth.sn[5:0], ext);
      end
    endcase
    made_send(ctx, truth, crc7 ? TYPE_UOR2 : TYPE_UO0, 2);
    flow = truth;
    if (follow) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
  endtask

  // Packets lost past the SN bits: 16 and more before a UO-0, 64 and more
  // before a UOR-2. In class A the UOR-2 carries TS bits, so there TS stays
  // close and only SN jumps. A random IP-ID is the same in both candidates.
  // Without follow the flow ends at the repaired header.
  task automatic made_wrap_repair(input int ctx, inout flow_t flow, input bit crc7, input bit follow = 1'b1);
    flow_t truth;
    flow_t first;
    int    span;
    bit    found;
    logic [7:0] none [$];
    span  = crc7 ? 64 : 16;
    truth = flow;
    found = 1'b0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      int lost;
      lost  = span + random_below(span - 2);
      truth = flow;
      truth = stepped(truth);
      if (crc7 && !class_b(flow)) begin
        truth.sn = truth.sn + 16'(lost);
      end else begin
        truth = moved(truth, lost, lost);
      end
      first = truth;
      first.sn = truth.sn - 16'(span);
      if (!(crc7 && !class_b(flow))) begin
        first.ts    = truth.ts - 32'(span) * flow.ts_stride;
        first.ip_id = truth.ip_id - 16'(span);
      end
      if (flow.random_ip_id) begin
        first.ip_id = truth.ip_id;
      end
      if (crc_differs(truth, first, crc7)) begin
        found = 1'b1;
        break;
      end

      // The SN bits above the received ones decide the difference, so move
      // on by 40 packets in a UOR-2 and try again
      flow = moved(stepped(flow), 40, class_b(flow) ? 40 : 0);
      if (class_b(flow)) begin
        made_uor2_id(flow, offset_of(flow), flow.sn[5:0], none);
      end else begin
        made_uor2_ts(flow, scaled_of(flow), flow.sn[5:0], none);
      end
      made_send(ctx, flow, TYPE_UOR2);
    end
    if (!found) begin
      fail($sformatf("bench: no loss on ctx %0d keeps the candidates apart", ctx));
      return;
    end
    if (crc7) begin
      if (class_b(truth)) begin
        made_uor2_id(truth, offset_of(truth), truth.sn[5:0], none);
      end else begin
        made_uor2_ts(truth, scaled_of(truth), truth.sn[5:0], none);
      end
      made_send(ctx, truth, TYPE_UOR2, 1);
    end else begin
      made_uo0(truth);
      made_send(ctx, truth, TYPE_UO0, 1);
    end
    flow = truth;
    if (follow) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
  endtask

  task automatic made_repairs();
    for (int i = 0; i < 24; i++) begin
      int    ctx;
      flow_t flow;
      ctx  = 200 + i;
      flow = made_flow(ctx, i % 2 == 1, i / 2);
      made_ir(flow, 1'b0);
      made_send(ctx, flow, TYPE_IR);
      for (int k = 0; k < 2; k++) begin
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
      end
      made_previous_repair(ctx, flow, 0);
      made_previous_repair(ctx, flow, 1);
      made_wrap_repair(ctx, flow, 1'b0);
      made_wrap_repair(ctx, flow, 1'b1);
      made_previous_repair(ctx, flow, 1);
      made_wrap_repair(ctx, flow, 1'b1);
      made_previous_repair(ctx, flow, 0);
      made_wrap_repair(ctx, flow, 1'b0);
      if (class_b(flow)) begin
        for (int octets = 1; octets <= 4; octets++) begin
          made_previous_repair(ctx, flow, 2, octets);
          made_previous_repair(ctx, flow, 2, octets);
        end
      end
      flows[ctx] = flow;
    end
    drain();
  endtask

  // ==========================================================================
  // TS seeds of several contexts in flight
  // ==========================================================================

  // Full TS in IR or IR-DYN on several contexts, then scaled TS bits on each,
  // so that every one needs the quotient of its own chain
  task automatic made_seeds();
    int    count;
    flow_t flow [8];
    count = 8;
    for (int round = 0; round < 6; round++) begin
      for (int j = 0; j < count; j++) begin
        if (round == 0) begin
          flow[j] = made_flow(230 + j, j % 2 == 1, j);
        end else begin
          flow[j] = stepped(flow[j]);
          flow[j].ts_stride = 32'(1 + random_below(65535));
          flow[j].ts        = random_word() >> 2;
        end
        made_ir(flow[j], round % 2 == 1);
        made_send(230 + j, flow[j], round % 2 == 1 ? TYPE_IRDYN : TYPE_IR);
        if (round >= 4) begin
          flow[j] = stepped(flow[j]);
          flow[j].ts = flow[j].ts + flow[j].ts_stride;
          made_uo1_ts(flow[j], scaled_of(flow[j]));
          made_send(230 + j, flow[j], TYPE_UO1);
        end
      end
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < count; j++) begin
          flow[j] = stepped(flow[j]);
          flow[j].ts = flow[j].ts + flow[j].ts_stride;
          made_uo1_ts(flow[j], scaled_of(flow[j]));
          made_send(230 + j, flow[j], TYPE_UO1);
        end
      end
      for (int j = 0; j < count; j++) begin
        flow[j] = stepped(flow[j]);
        made_uo0(flow[j]);
        made_send(230 + j, flow[j], TYPE_UO0);
      end
    end
    for (int j = 0; j < count; j++) begin
      flows[230 + j] = flow[j];
    end
    drain();

    // Each chain followed directly by headers of its context, first without
    // and then with TS bits, while dcp_out stalls the pipeline, so that
    // seeds arrive while rows wait in every stage
    dcp_out_ready_percent = 40;
    for (int round = 0; round < 24; round++) begin
      int j;
      int other;
      j     = round % count;
      other = (j + 1 + random_below(count - 1)) % count;
      flow[j] = stepped(flow[j]);
      flow[j].ts_stride = 32'(1 + random_below(65535));
      flow[j].ts        = flow[j].ts + 32'(random_below(1000));
      if (round % 3 == 2) begin
        logic [7:0] ext [$];
        made_ext3(ext, flow[j], 1'b0, 2, flow[j].ts, 1'b0, 1'b0, flow[j].ts_stride);
        made_uor2_ts(flow[j], flow[j].ts >> 14, flow[j].sn[5:0], ext);
        made_send(230 + j, flow[j], TYPE_UOR2);
      end else begin
        made_ir(flow[j], round % 3 == 1);
        made_send(230 + j, flow[j], round % 3 == 1 ? TYPE_IRDYN : TYPE_IR);
      end
      for (int k = 0; k < round % 3; k++) begin
        flow[j] = stepped(flow[j]);
        made_uo0(flow[j]);
        made_send(230 + j, flow[j], TYPE_UO0);
      end
      if (round % 2 == 1) begin
        flow[other] = stepped(flow[other]);
        made_uo0(flow[other]);
        made_send(230 + other, flow[other], TYPE_UO0);
      end
      for (int k = 0; k < 2; k++) begin
        flow[j] = stepped(flow[j]);
        flow[j].ts = flow[j].ts + 32'(k + 1) * flow[j].ts_stride;
        made_uo1_ts(flow[j], scaled_of(flow[j]));
        made_send(230 + j, flow[j], TYPE_UO1);
      end
      flow[j] = stepped(flow[j]);
      made_uo0(flow[j]);
      made_send(230 + j, flow[j], TYPE_UO0);
    end
    drain();
    dcp_out_ready_percent = 100;
    for (int j = 0; j < count; j++) begin
      flows[230 + j] = flow[j];
    end
  endtask


  // Two contexts reseed back to back, and a header without TS bits of each
  // follows, so that a row waiting for its own seed meets the other
  // context's seed at the queue head. dcp_out stalls for 4 cycles at a
  // different offset in each round, so that the rows meet it while moving
  // and while held. Scaled bits later show which seed each row took.
  task automatic made_seed_tags();
    flow_t flow [2];
    for (int round = 0; round < 16; round++) begin
      int first;
      first = round % 2;
      for (int j = 0; j < 2; j++) begin
        if (round == 0) begin
          flow[j] = made_flow(238 + j, j == 1, j);
          made_ir(flow[j], 1'b0);
          made_send(238 + j, flow[j], TYPE_IR);
        end
      end
      drain();
      for (int k = 0; k < 2; k++) begin
        int j;
        j = (first + k) % 2;
        flow[j] = stepped(flow[j]);
        flow[j].ts = flow[j].ts + 32'd20 * flow[j].ts_stride + 32'(random_below(int'(flow[j].ts_stride)));
        made_ir(flow[j], 1'b1);
        made_send(238 + j, flow[j], TYPE_IRDYN);
      end
      for (int k = 0; k < 2; k++) begin
        int j;
        j = (round / 2 % 2 == 0) ? (first + 1 + k) % 2 : (first + k) % 2;
        flow[j] = stepped(flow[j]);
        made_uo0(flow[j]);
        made_send(238 + j, flow[j], TYPE_UO0);
      end
      for (int j = 0; j < 2; j++) begin
        flow[j] = stepped(flow[j]);
        flow[j].ts = flow[j].ts + 32'd2 * flow[j].ts_stride;
        made_uo1_ts(flow[j], scaled_of(flow[j]));
        made_send(238 + j, flow[j], TYPE_UO1);
      end
      dcp_stall_from   = cycle + 4 + round;
      dcp_stall_cycles = 4;
    end
    drain();
    dcp_stall_cycles = 0;
    for (int j = 0; j < 2; j++) begin
      flows[238 + j] = flow[j];
    end
  endtask

  // ==========================================================================
  // IR on an invalidated context
  // ==========================================================================

  // UO-0 carry the flow across the TS wrap, so that its row keeps a
  // TS_SCALED far above TS div TS_STRIDE. INVALIDATE leaves that row in the
  // macros. The IR that follows is one SN and one stride beyond it, so it
  // must take the quotient of its own TS and not continue the row, and the
  // UO-1 directly behind it decodes its scaled bits against that quotient.
  task automatic made_stale_row();
    int    ctx;
    flow_t flow;
    ctx            = 224;
    flow           = made_flow(ctx, 1'b0, 0);
    flow.ts_stride = 32'd1000;
    flow.ts        = 32'hFFFF_F63C;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 3; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
    drain();

    write_register(REG_INVALIDATE, 32'h100 | 32'(ctx));
    flow = stepped(flow);
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo1_ts(flow, scaled_of(flow));
    made_send(ctx, flow, TYPE_UO1);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // TS_SCALED past the TS wrap
  // ==========================================================================

  // UO-0 carry the flow across the TS wrap on a valid context, so that its
  // row keeps a TS_SCALED far above TS div TS_STRIDE. The IR that follows is
  // one SN and one stride beyond the row, and its TS_SCALED must still be the
  // quotient of its own TS, which the UO-1 behind it decodes against.
  task automatic made_wrapped_row();
    int    ctx;
    flow_t flow;
    ctx            = 225;
    flow           = made_flow(ctx, 1'b0, 1);
    flow.ts_stride = 32'd1000;
    flow.ts        = 32'hFFFF_F63C;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 3; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
    flow = stepped(flow);
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo1_ts(flow, scaled_of(flow));
    made_send(ctx, flow, TYPE_UO1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // The compressor reseeds where TS wraps, so the refresh IR one header
  // later continues a row whose TS_SCALED is the quotient again. Types and
  // states are exact, and the loopback rebuilds every header. The header
  // after the TS jump still has window entries that TS does not follow, so
  // it is a UO-1 too.
  task automatic wrapped_row_loopback();
    int ctx;
    ctx                = 228;
    flows[ctx]           = default_flow(ctx);
    flows[ctx].ts_stride = 32'd1000;
    flows[ctx].ts        = 32'hFFFF_E2B4;
    warm({ctx}, 8);
    offer_exact(ctx, want(TYPE_IRDYN, STATE_SO, 1'b0));
    offer_exact(ctx, want(TYPE_IR, STATE_SO, 1'b0), 1'b0, 1'b1);
    offer_exact(ctx, want(TYPE_IRDYN, STATE_SO, 1'b0));
    offer_exact(ctx, want(TYPE_UO0, STATE_SO, 1'b0));
    flows[ctx].ts = flows[ctx].ts + 32'd2000;
    offer_exact(ctx, want(TYPE_UO1, STATE_SO, 1'b0));
    offer_exact(ctx, want(TYPE_UO1, STATE_SO, 1'b0));
    drain();
  endtask

  // ==========================================================================
  // Repair by the previous reference after a reseed
  // ==========================================================================

  // A UOR-2 with unscaled TS bits moves TS off the multiple of the stride,
  // which reseeds TS_OFFSET, and moves the IP-ID off its line. The next
  // header returns to the IP-ID line, so that only the previous reference
  // decodes it, and keeps the new TS_OFFSET, which the context holds for
  // every candidate.
  task automatic made_offset_repair();
    int          ctx;
    flow_t       flow;
    flow_t       moved_off;
    flow_t       truth;
    flow_t       first;
    int          deviation;
    logic [7:0]  ext [$];
    logic [7:0]  none [$];
    ctx            = 226;
    flow           = made_flow(ctx, 1'b0, 2);
    flow.ts_stride = 32'd1000;
    flow.ts        = flow.ts / 32'd1000 * 32'd1000 + 32'd100;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end

    deviation = 0;
    for (int attempt = 0; attempt < 40 && deviation == 0; attempt++) begin
      int d;
      d               = 5 + random_below(40);
      moved_off       = stepped(flow);
      moved_off.ts    = moved_off.ts + 32'd400;
      moved_off.ip_id = moved_off.ip_id + 16'(d);
      truth           = stepped(moved_off);
      truth.ip_id     = truth.ip_id - 16'(d);
      first           = truth;
      first.ip_id     = truth.ip_id + 16'(d);
      if (crc_differs(truth, first, 1'b1) && crc_differs(truth, moved(first, 64, 0), 1'b1)) begin
        deviation = d;
      end
    end
    if (deviation == 0) begin
      fail($sformatf("bench: no deviation on ctx %0d keeps the candidates apart", ctx));
      return;
    end

    made_ext3(ext, moved_off, 1'b0, 2, moved_off.ts, 1'b0, 1'b1, 0);
    made_uor2_ts(moved_off, moved_off.ts >> 14, moved_off.sn[5:0], ext);
    made_send(ctx, moved_off, TYPE_UOR2);
    made_uor2_ts(truth, scaled_of(truth), truth.sn[5:0], none);
    made_send(ctx, truth, TYPE_UOR2, 2);
    flow = stepped(truth);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    flow = stepped(flow);
    flow.ts = flow.ts + 32'd2000;
    made_uo1_ts(flow, scaled_of(flow));
    made_send(ctx, flow, TYPE_UO1);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // New stride without TS bits past the TS wrap
  // ==========================================================================

  // Extension 3 of a UOR-2-ID brings a new stride and no TS bits, and TS
  // follows SN with that stride across 2^32. TS_SCALED is then the quotient
  // of the wrapped TS, which the UO-1 two headers later decodes against.
  task automatic made_wrapped_stride();
    int         ctx;
    flow_t      flow;
    logic [7:0] ext [$];
    ctx            = 227;
    flow           = made_flow(ctx, 1'b0, 3);
    flow.ts_stride = 32'd1000;
    flow.ts        = 32'hFFFF_F000;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
    flow.ts_stride = 32'd3000;
    flow = stepped(flow);
    made_ext3(ext, flow, 1'b0, 0, 0, 1'b0, 1'b0, flow.ts_stride);
    made_uor2_id(flow, offset_of(flow), flow.sn[5:0], ext);
    made_send(ctx, flow, TYPE_UOR2);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    flow = stepped(flow);
    flow.ts = flow.ts + 32'd4 * flow.ts_stride;
    made_uo1_ts(flow, scaled_of(flow));
    made_send(ctx, flow, TYPE_UO1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Continuation of a row whose seed is awaited
  // ==========================================================================

  // An IR on a new context, a UO-0 that crosses the TS wrap and an IR one SN
  // and one stride on follow each other without a gap. The UO-0 inherits the
  // seed of the first IR while it is still in the divider, so the second IR
  // meets a row that waits for it. Its TS_SCALED must be the quotient of its
  // own TS, which the UO-1 behind it decodes against.
  task automatic made_awaited_wrap();
    int    ctx;
    flow_t flow;
    ctx            = 229;
    flow           = made_flow(ctx, 1'b0, 1);
    flow.ts_stride = 32'd1000;
    flow.ts        = 32'hFFFF_FD40;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    flow = stepped(flow);
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo1_ts(flow, scaled_of(flow));
    made_send(ctx, flow, TYPE_UO1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Rows never written
  // ==========================================================================

  // The made packet onto dcp_in, refused for want of a context
  function automatic void made_refused(int ctx, flow_t flow, int packet_type);
    made_send(ctx, flow, packet_type);
    dcp_expect[$].junk        = 1'b1;
    dcp_expect[$].packet_type = STATUS_NO_CTX;
  endfunction

  // The macros power up with arbitrary rows and a reset clears only the
  // valid bits, so a row never written can hold the mark of an awaited
  // seed. Each context takes an IR-DYN with a stride and then a scaled
  // header before it was ever valid, both refused, back to back or with an
  // IR or a refused header of another context between them. Only a
  // four-state or random start fills those rows. An IR and a UO-1 then
  // start each flow.
  task automatic made_unwritten_rows();
    flow_t      flow [5];
    logic [7:0] none [$];
    for (int i = 0; i < 5; i++) begin
      flow[i] = made_flow(248 + i, i == 4, i);
    end

    made_ir(flow[0], 1'b1);
    made_refused(248, flow[0], TYPE_IRDYN);
    flow[0] = stepped(flow[0]);
    made_uo1_ts(flow[0], scaled_of(flow[0]));
    made_refused(248, flow[0], TYPE_UO1);

    made_ir(flow[1], 1'b1);
    made_refused(249, flow[1], TYPE_IRDYN);
    made_ir(flow[2], 1'b0);
    made_send(250, flow[2], TYPE_IR);
    flow[1] = stepped(flow[1]);
    made_uor2_ts(flow[1], scaled_of(flow[1]), flow[1].sn[5:0], none);
    made_refused(249, flow[1], TYPE_UOR2);

    made_ir(flow[3], 1'b1);
    made_refused(251, flow[3], TYPE_IRDYN);
    made_uor2_ts(flow[4], scaled_of(flow[4]), flow[4].sn[5:0], none);
    made_refused(252, flow[4], TYPE_UOR2);
    flow[3] = stepped(flow[3]);
    made_uo1_ts(flow[3], scaled_of(flow[3]));
    made_refused(251, flow[3], TYPE_UO1);
    drain();

    for (int i = 0; i < 5; i++) begin
      flow[i] = stepped(flow[i]);
      made_ir(flow[i], 1'b0);
      made_send(248 + i, flow[i], TYPE_IR);
      flow[i] = stepped(flow[i]);
      made_uo1_ts(flow[i], scaled_of(flow[i]));
      made_send(248 + i, flow[i], TYPE_UO1);
    end
    drain();
    for (int i = 0; i < 5; i++) begin
      flows[248 + i] = flow[i];
    end
  endtask

  // ==========================================================================
  // Reserved Mode values
  // ==========================================================================

  // The made packet must leave as malformed, with nothing rebuilt
  function automatic void made_send_malformed(int ctx, flow_t flow);
    expect_t e;
    made_send(ctx, flow, TYPE_NONE);
    e             = dcp_expect.pop_back();
    e.junk        = 1'b1;
    e.strict      = 1'b0;
    e.packet_type = STATUS_BAD;
    dcp_expect.push_back(e);
  endfunction

  // Mode 0 or 3 in the RX octet of IR and IR-DYN, and in the RTP flags of
  // extension 3, on a context in O-mode. Each such header carries a new TTL
  // or a new stride. The header after it is built on the context as it was,
  // so it is rebuilt only if the malformed header left the context alone.
  // The IR-DYN with RX = 0 at the end keeps the mode, which must still be O.
  task automatic made_reserved_mode(int ctx, bit ipv6);
    flow_t      flow;
    flow_t      bad;
    logic [7:0] ext [$];
    flow           = made_flow(ctx, ipv6, ipv6 ? 3 : 1);
    flow.ts_stride = 32'd160;
    made_ir(flow, 1'b0, 1'b1, MODE_O);
    made_send(ctx, flow, TYPE_IR, 0, 1'b1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);

    for (int reserved = 0; reserved < 4; reserved += 3) begin
      for (int chain_kind = 0; chain_kind < 2; chain_kind++) begin
        bad     = stepped(flow);
        bad.ttl = bad.ttl + 8'd1;
        made_ir(bad, chain_kind == 0, 1'b1, reserved);
        made_send_malformed(ctx, bad);
        flow = stepped(stepped(flow));
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
      end

      if (!ipv6) begin
        ext.delete();
        bad           = stepped(flow);
        bad.ts_stride = 32'd320;
        made_ext3(ext, bad, 1'b0, 0, 0, 1'b0, 1'b0, bad.ts_stride);
        ext[1][7:6] = 2'(reserved);
        made_uor2_id(bad, offset_of(bad), bad.sn[5:0], ext);
        made_send_malformed(ctx, bad);
        flow    = stepped(stepped(flow));
        flow.ts = flow.ts + 32'd3 * flow.ts_stride;
        made_uo1_ts(flow, scaled_of(flow));
        made_send(ctx, flow, TYPE_UO1);
      end
    end

    flow           = stepped(flow);
    flow.ts_stride = 32'd0;
    made_ir(flow, 1'b1, 1'b0, MODE_U, 1'b0);
    made_send(ctx, flow, TYPE_IRDYN, 0, 1'b1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Reserved Mode values on the layout of the context
  // ==========================================================================

  // The made packet with these first payload octets, rebuilt with the
  // flow's own payload length
  function automatic void made_send_payload(int ctx, flow_t flow, int packet_type, logic [7:0] payload [$]);
    flow_t shorter;
    shorter                = flow;
    shorter.payload_length = flow.payload_length - payload.size();
    foreach (payload[i]) begin
      made_octets.push_back(payload[i]);
    end
    made_send(ctx, shorter, packet_type);
    dcp_expect[$].header            = codec::build_header(flow);
    dcp_expect[$].header_length     = codec::header_length(flow);
    dcp_expect[$].compressed_length = made_octets.size() - payload.size();
  endfunction

  // UO-0 until the next header's TS_SCALED has bit 5 clear, so that its
  // UO-1 reads as a UO-1-ID (T = 0) in class B
  function automatic flow_t made_until_t_clear(int ctx, flow_t flow);
    flow = stepped(flow);
    while (scaled_of(flow)[5]) begin
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      flow = stepped(flow);
    end
    return flow;
  endfunction

  // The octets after a class-A UO-1 with M = 1 and TS bit 5 clear: the
  // payload of an IPv6 flow or the random IP-ID of an IPv4 flow. Read as
  // class B, the UO-1 is a UO-1-ID with X = 1, and these octets are an
  // extension 3 with RTP flags only, whose Mode is reserved.
  function automatic void made_marked_uo1(int ctx, inout flow_t flow, input int reserved);
    logic [7:0] payload [$];
    flow.marker = 1'b1;
    if (flow.ipv6) begin
      made_uo1_ts(flow, scaled_of(flow));
      payload = {8'hC1, {2'(reserved), 6'd0}};
      made_send_payload(ctx, flow, TYPE_UO1, payload);
    end else begin
      flow.ip_id = {8'hC1, 2'(reserved), 6'd0};
      made_uo1_ts(flow, scaled_of(flow));
      made_send(ctx, flow, TYPE_UO1);
    end
  endfunction

  // A class-A flow on ctx: IPv6, or IPv4 with a random IP-ID, without UDP
  // checksum. Its first UO-1, three headers after the IR, is 0x85 0x9B (TS
  // bits 000101, M = 1, SN 0011, CRC 011) with 0xC1 0x00 behind it, so the
  // SSRC is searched for that CRC. It comes after an idle pipeline, read on
  // the row's layout, and the UO-1 with Mode 3 behind it comes back to back.
  task automatic made_class_a_marker(int ctx, bit ipv6);
    flow_t flow;
    flow_t target;
    int    tries;
    flow              = made_flow(ctx, ipv6, 0);
    flow.random_ip_id = !ipv6;
    flow.ts_stride    = 32'd160;
    flow.sn           = {flow.sn[15:4], 4'd0};
    flow.ts           = flow.ts + ((32'd2 - scaled_of(flow)) & 32'd63) * flow.ts_stride;
    target            = stepped(stepped(stepped(flow)));
    target.marker     = 1'b1;
    target.ip_id      = 16'hC100;
    tries             = 0;
    while (crc3_of(target) != 3'b011 && tries < 256) begin
      flow.ssrc++;
      target.ssrc++;
      tries++;
    end
    if (crc3_of(target) != 3'b011) begin
      fail($sformatf("bench: no SSRC on ctx %0d gives the UO-1 CRC 011", ctx));
      return;
    end

    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
    drain();
    flow = stepped(flow);
    made_marked_uo1(ctx, flow, 0);
    if ({made_octets[0], made_octets[1], made_octets[2], made_octets[3]} != 32'h859B_C100) begin
      fail($sformatf("bench: ctx %0d UO-1 made as %h %h %h %h", ctx, made_octets[0], made_octets[1],
                     made_octets[2], made_octets[3]));
    end
    flow = made_until_t_clear(ctx, flow);
    made_marked_uo1(ctx, flow, 3);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // IR-DYN whose octet at the other IP version's RX flags holds Mode 0 or
  // 3, after an idle pipeline. IPv4 puts it in TS (chain octet 14). IPv6
  // puts SN 0x90 where an IPv4 chain has its RTP octet (RX = 1), TS_STRIDE
  // 256 ending in 0x00 where it has its CSRC octet, and a TIME_STRIDE of
  // 0x10 or 0x0C at its RX flags (chain octet 17). An IPv4 chain has 0x00
  // where an IPv6 chain has its RTP octet, so an IPv6 reading of it never
  // reaches RX flags.
  function automatic void made_other_mode(inout flow_t flow, input int reserved);
    logic [31:0] time_stride;
    if (flow.ipv6) begin
      flow.sn     = {flow.sn[15:8], 8'h90};
      time_stride = (reserved == 0) ? 32'h10 : 32'h0C;
      made_ir(flow, 1'b1, 1'b1, MODE_U, 1'b1, 1'b1, time_stride);
    end else begin
      flow.ts[11:10] = 2'(reserved);
      made_ir(flow, 1'b1);
    end
  endfunction

  // IR-DYN on the row's layout, each followed by UO-0 and UO-1
  task automatic made_chain_version(int ctx, bit ipv6);
    flow_t flow;
    flow           = made_flow(ctx, ipv6, ipv6 ? 2 : 3);
    flow.ts_stride = ipv6 ? 32'd256 : 32'd160;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int reserved = 0; reserved < 4; reserved += 3) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      drain();
      flow = stepped(flow);
      made_other_mode(flow, reserved);
      made_send(ctx, flow, TYPE_IRDYN);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      flow = stepped(flow);
      made_uo1_ts(flow, scaled_of(flow));
      made_send(ctx, flow, TYPE_UO1);
    end
    drain();
    flows[ctx] = flow;
  endtask

  // Headers in D4 whose two layouts disagree on the malformed mark, and
  // which took layout B
  function automatic int layout_b_splits(int ctx);
`ifdef ROHC_TB_RTL
    return layout_split[ctx];
`else
    return 0;
`endif
  endfunction

  function automatic void expect_layout_b(int ctx, int splits_before, int headers);
`ifdef ROHC_TB_RTL
    if (layout_b_splits(ctx) - splits_before != headers) begin
      fail($sformatf("bench: %0d headers of ctx %0d took layout B against layout A's malformed mark, %0d made",
                     layout_b_splits(ctx) - splits_before, ctx, headers));
    end
`endif
  endfunction

  // An IR-DYN changes the class and the header right behind it is read on
  // layout B: class B to A with the class-A UO-1 above (rebuilt), then
  // class A to B with a UO-1-ID, X = 1, and an extension 3 whose RTP flags
  // hold Mode 0 or 3 (malformed). The IR-DYN moves TS so that the UO-1
  // behind it has TS bit 5 clear.
  task automatic made_class_change(int ctx);
    flow_t      flow;
    flow_t      bad;
    logic [7:0] ext [$];
    int         splits_before;
    flow           = made_flow(ctx, 1'b0, 2);
    flow.ts_stride = 32'd160;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    splits_before = layout_b_splits(ctx);

    for (int reserved = 0; reserved < 4; reserved += 3) begin
      flow              = stepped(flow);
      flow.random_ip_id = 1'b1;
      if (scaled_of(stepped(flow))[5]) begin
        flow.ts = flow.ts + 32'd32 * flow.ts_stride;
      end
      made_ir(flow, 1'b1);
      made_send(ctx, flow, TYPE_IRDYN);
      flow = stepped(flow);
      made_marked_uo1(ctx, flow, reserved);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      drain();

      flow              = stepped(flow);
      flow.random_ip_id = 1'b0;
      made_ir(flow, 1'b1);
      made_send(ctx, flow, TYPE_IRDYN);
      bad        = stepped(flow);
      bad.marker = 1'b1;
      ext        = {8'hC1, {2'(reserved), 6'd0}};
      made_uo1_id(bad, offset_of(bad), bad.sn[3:0], ext);
      made_send_malformed(ctx, bad);
      flow = stepped(stepped(flow));
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      drain();
    end
    expect_layout_b(ctx, splits_before, 4);
    flows[ctx] = flow;
  endtask

  // An IR changes the IP version and an IR-DYN of the new version follows
  // back to back, read on layout B, with Mode 0 or 3 at the old version's
  // RX flags
  task automatic made_version_change(int ctx);
    flow_t flow;
    int    splits_before;
    flow = made_flow(ctx, 1'b0, 1);
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    splits_before = layout_b_splits(ctx);

    for (int reserved = 0; reserved < 4; reserved += 3) begin
      flow           = made_flow(ctx, reserved == 0, 1);
      flow.ts_stride = (reserved == 0) ? 32'd256 : 32'd160;
      made_ir(flow, 1'b0);
      made_send(ctx, flow, TYPE_IR);
      flow = stepped(flow);
      made_other_mode(flow, reserved);
      made_send(ctx, flow, TYPE_IRDYN);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      drain();
    end
    expect_layout_b(ctx, splits_before, 2);
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Inferred TS repaired by the previous reference after a reseed
  // ==========================================================================

  // A UOR-2 with unscaled TS bits moves TS_OFFSET from 100 to 500 and the
  // IP-ID off its line. The UO-0 behind it returns to the IP-ID line, so that
  // only the previous reference decodes it, and its TS follows that
  // reference's own TS. The context keeps TS_OFFSET 500, so the UOR-2 with
  // scaled bits that follows is rebuilt on the line of 500.
  task automatic made_inferred_repair();
    int          ctx;
    flow_t       flow;
    flow_t       moved_off;
    flow_t       truth;
    flow_t       first;
    int          deviation;
    logic [7:0]  ext [$];
    logic [7:0]  none [$];
    ctx            = 240;
    flow           = made_flow(ctx, 1'b0, 2);
    flow.ts_stride = 32'd1000;
    flow.ts        = flow.ts / 32'd1000 * 32'd1000 + 32'd100;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end

    deviation = 0;
    for (int attempt = 0; attempt < 40 && deviation == 0; attempt++) begin
      int d;
      d               = 5 + random_below(40);
      moved_off       = stepped(flow);
      moved_off.ts    = moved_off.ts + 32'd400;
      moved_off.ip_id = moved_off.ip_id + 16'(d);
      truth           = stepped(stepped(flow));
      first           = truth;
      first.ts        = truth.ts + 32'd400;
      first.ip_id     = truth.ip_id + 16'(d);
      if (crc_differs(truth, first, 1'b0) && crc_differs(truth, moved(first, 16, 16), 1'b0)) begin
        deviation = d;
      end
    end
    if (deviation == 0) begin
      fail($sformatf("bench: no deviation on ctx %0d keeps the candidates apart", ctx));
      return;
    end

    made_ext3(ext, moved_off, 1'b0, 2, moved_off.ts, 1'b0, 1'b1, 0);
    made_uor2_ts(moved_off, moved_off.ts >> 14, moved_off.sn[5:0], ext);
    made_send(ctx, moved_off, TYPE_UOR2);
    made_uo0(truth);
    made_send(ctx, truth, TYPE_UO0, 2);
    flow = stepped(truth);
    flow.ts = flow.ts + 32'd400;
    made_uor2_ts(flow, scaled_of(flow), flow.sn[5:0], none);
    made_send(ctx, flow, TYPE_UOR2);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Seed of a repair that divides
  // ==========================================================================

  // An IR of another context, whose seed request meets the division of the
  // header before it
  task automatic made_between(input int other);
    flow_t flow;
    if (other != 0) begin
      flow = made_flow(other, 1'b0, other % 4);
      made_ir(flow, 1'b0);
      made_send(other, flow, TYPE_IR);
      flows[other] = flow;
    end
  endtask

  // An extension 3 brings a new stride and no TS bits, and the SN jumps by
  // 16 + d, so that only the SN wraparound candidate decodes it. TS is then
  // the reference TS plus 16 + d new strides and TS_SCALED its quotient,
  // which the UO-1 behind it decodes against. A nonzero other puts an IR of
  // that context between them, and with across the winner's TS passes 2^32
  // where the first candidate's does not.
  task automatic made_wrap_seed(input int ctx, input int other, input bit across);
    flow_t      flow;
    flow_t      truth;
    flow_t      first;
    int         jump;
    logic [7:0] ext [$];
    flow = made_flow(ctx, 1'b0, ctx % 4);
    if (other == 0) begin
      flow.sn = 16'hFFEF;
    end
    jump = 0;
    for (int attempt = 0; attempt < 40 && jump == 0; attempt++) begin
      int d;
      d               = 1 + random_below(14);
      truth           = flow;
      truth.ts_stride = 32'(1 + random_below(65535));
      if (across) begin
        flow.ts  = 32'd0 - 32'(d + 8) * truth.ts_stride;
        truth.ts = flow.ts;
      end
      truth = moved(truth, 16 + d, 16 + d);
      first = moved(truth, -16, -16);
      if (crc_differs(truth, first, 1'b0)) begin
        jump = 16 + d;
      end
    end
    if (jump == 0) begin
      fail($sformatf("bench: no SN jump on ctx %0d keeps the candidates apart", ctx));
      return;
    end
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    made_ext3(ext, truth, 1'b0, 0, 32'd0, 1'b0, 1'b0, truth.ts_stride);
    made_uo1_id(truth, offset_of(truth), truth.sn[3:0], ext);
    made_send(ctx, truth, TYPE_UO1, 1);
    made_between(other);
    flow = stepped(truth);
    made_uo1_ts(flow, scaled_of(flow));
    made_send(ctx, flow, TYPE_UO1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // A UOR-2-TS moves TS 2^20 ahead and the IP-ID off its line, both in
  // extension 3. The next returns to both lines with 19 unscaled TS bits,
  // so that only the previous reference decodes it, while the first
  // candidate's TS stays 2^20 ahead. TS_SCALED is the quotient of the
  // winner's TS, by a new stride from the same extension with new_stride,
  // and the UOR-2-TS with scaled bits behind it decodes against it. A
  // nonzero other puts an IR of that context between them.
  task automatic made_previous_seed(input int ctx, input int other, input bit new_stride);
    flow_t      flow;
    flow_t      deviant;
    flow_t      truth;
    flow_t      first;
    int         deviation;
    logic [7:0] ext [$];
    logic [7:0] none [$];
    flow = made_flow(ctx, 1'b0, ctx % 4);
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end

    deviation = 0;
    for (int attempt = 0; attempt < 40 && deviation == 0; attempt++) begin
      int d;
      d             = 5 + random_below(40);
      deviant       = stepped(flow);
      deviant.ts    = deviant.ts + 32'h0010_0000;
      deviant.ip_id = deviant.ip_id + 16'(d);
      truth         = stepped(stepped(flow));
      if (new_stride) begin
        truth.ts_stride = 32'(1 + random_below(65535));
      end
      first       = truth;
      first.ts    = truth.ts + 32'h0010_0000;
      first.ip_id = truth.ip_id + 16'(d);
      if (crc_differs(truth, first, 1'b1) && crc_differs(truth, moved(first, 64, 0), 1'b1)) begin
        deviation = d;
      end
    end
    if (deviation == 0) begin
      fail($sformatf("bench: no deviation on ctx %0d keeps the candidates apart", ctx));
      return;
    end

    made_ext3(ext, deviant, 1'b0, 3, deviant.ts, 1'b0, 1'b1, 0);
    made_uor2_ts(deviant, deviant.ts >> 21, deviant.sn[5:0], ext);
    made_send(ctx, deviant, TYPE_UOR2);
    ext.delete();
    made_ext3(ext, truth, 1'b0, 2, truth.ts, 1'b0, 1'b0, new_stride ? truth.ts_stride : 0);
    made_uor2_ts(truth, truth.ts >> 14, truth.sn[5:0], ext);
    made_send(ctx, truth, TYPE_UOR2, 2);
    made_between(other);
    flow = stepped(truth);
    made_uor2_ts(flow, scaled_of(flow), flow.sn[5:0], none);
    made_send(ctx, flow, TYPE_UOR2);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Reseed one stride past the TS wrap
  // ==========================================================================

  // The reference sits at SN 1000 and TS 4294967140 with a stride of 160
  // (TS_SCALED 26843544, TS_OFFSET 100), reached by a UO-0 after an IR. An
  // IR-DYN with SN 1001, TS 4 and the same stride follows, one stride on
  // across 2^32, so its TS_SCALED must be 4 div 160 = 0 and not the
  // reference's plus one. The UO-1 behind it (M = 1, scaled bits 1) must be
  // rebuilt with TS 164. With awaited the IR, the UO-0 and the IR-DYN
  // follow each other at once, so the reference still awaits its seed when
  // the IR-DYN meets it in D4.
  task automatic made_reseed_wrap(input int ctx, input bit awaited);
    flow_t flow;
    flow           = made_flow(ctx, 1'b1, ctx % 4);
    flow.ts_stride = 32'd160;
    flow.sn        = 16'd999;
    flow.ts        = 32'd4_294_966_980;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    if (!awaited) begin
      drain();
    end
    flow = stepped(flow);
    made_ir(flow, 1'b1);
    made_send(ctx, flow, TYPE_IRDYN);
    flow        = stepped(flow);
    flow.marker = 1'b1;
    made_uo1_ts(flow, scaled_of(flow));
    made_send(ctx, flow, TYPE_UO1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Redo while the repair holds in D5
  // ==========================================================================

  // The sequence of made_previous_seed, with a UO-1 right behind the repair
  // instead of a UOR-2, so that the UO-1 waits in D3 for the repair's seed.
  // dcp_out stalls for 5 cycles from a point that moves by one cycle in
  // each round, so that the repair also holds in D5 for the egress buffer
  // around its grant and its redo.
  task automatic made_held_redo();
    flow_t      flow;
    flow_t      deviant;
    flow_t      truth;
    flow_t      first;
    int         ctx;
    int         deviation;
    logic [7:0] ext [$];
    for (int round = 0; round < 12; round++) begin
      ctx  = 233 + round % 4;
      flow = made_flow(ctx, 1'b0, round);
      flow.random_ip_id = 1'b0;
      made_ir(flow, 1'b0);
      made_send(ctx, flow, TYPE_IR);
      for (int k = 0; k < 2; k++) begin
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
      end
      drain();

      deviation = 0;
      for (int attempt = 0; attempt < 40 && deviation == 0; attempt++) begin
        int d;
        d             = 5 + random_below(40);
        deviant       = stepped(flow);
        deviant.ts    = deviant.ts + 32'h0010_0000;
        deviant.ip_id = deviant.ip_id + 16'(d);
        truth         = stepped(stepped(flow));
        first         = truth;
        first.ts      = truth.ts + 32'h0010_0000;
        first.ip_id   = truth.ip_id + 16'(d);
        if (crc_differs(truth, first, 1'b1) && crc_differs(truth, moved(first, 64, 0), 1'b1)) begin
          deviation = d;
        end
      end
      if (deviation == 0) begin
        fail($sformatf("bench: no deviation on ctx %0d keeps the candidates apart", ctx));
        return;
      end

      ext.delete();
      made_ext3(ext, deviant, 1'b0, 3, deviant.ts, 1'b0, 1'b1, 0);
      made_uor2_ts(deviant, deviant.ts >> 21, deviant.sn[5:0], ext);
      made_send(ctx, deviant, TYPE_UOR2);
      ext.delete();
      made_ext3(ext, truth, 1'b0, 2, truth.ts, 1'b0, 1'b0, 0);
      made_uor2_ts(truth, truth.ts >> 14, truth.sn[5:0], ext);
      made_send(ctx, truth, TYPE_UOR2, 2);
      flow = stepped(truth);
      made_uo1_ts(flow, scaled_of(flow));
      made_send(ctx, flow, TYPE_UO1);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      dcp_stall_from   = cycle + 6 + round;
      dcp_stall_cycles = 5;
      drain();
      dcp_stall_cycles = 0;
      flows[ctx] = flow;
    end
  endtask

  // ==========================================================================
  // Repair without TS bits across the TS wrap
  // ==========================================================================

  // The sequence of made_inferred_repair with a stride of 1024, placed so
  // that the UO-0 repaired by the previous reference passes 2^32. Its
  // TS_SCALED by the protocol specification is the previous reference's
  // plus 2 (4194305), where TS div TS_STRIDE of its TS is 1, and the
  // context keeps TS_OFFSET 500 where the previous reference's TS has 100.
  // The UOR-2 with scaled bits behind it is on the line of 500.
  task automatic made_previous_wrap();
    int          ctx;
    flow_t       flow;
    flow_t       moved_off;
    flow_t       truth;
    flow_t       first;
    int          deviation;
    logic [7:0]  ext [$];
    logic [7:0]  none [$];
    ctx               = 237;
    flow              = made_flow(ctx, 1'b0, 1);
    flow.random_ip_id = 1'b0;
    flow.ts_stride    = 32'd1024;
    flow.ts           = 32'd4_294_964_324;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end

    deviation = 0;
    for (int attempt = 0; attempt < 40 && deviation == 0; attempt++) begin
      int d;
      d               = 5 + random_below(40);
      moved_off       = stepped(flow);
      moved_off.ts    = moved_off.ts + 32'd400;
      moved_off.ip_id = moved_off.ip_id + 16'(d);
      truth           = stepped(stepped(flow));
      first           = truth;
      first.ts        = truth.ts + 32'd400;
      first.ip_id     = truth.ip_id + 16'(d);
      if (crc_differs(truth, first, 1'b0) && crc_differs(truth, moved(first, 16, 16), 1'b0)) begin
        deviation = d;
      end
    end
    if (deviation == 0) begin
      fail($sformatf("bench: no deviation on ctx %0d keeps the candidates apart", ctx));
      return;
    end

    made_ext3(ext, moved_off, 1'b0, 2, moved_off.ts, 1'b0, 1'b1, 0);
    made_uor2_ts(moved_off, moved_off.ts >> 14, moved_off.sn[5:0], ext);
    made_send(ctx, moved_off, TYPE_UOR2);
    made_uo0(truth);
    made_send(ctx, truth, TYPE_UO0, 2);
    flow = stepped(truth);
    flow.ts = flow.ts + 32'd400;
    made_uor2_ts(flow, scaled_of(flow), flow.sn[5:0], none);
    made_send(ctx, flow, TYPE_UOR2);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Repair without TS bits after a new stride
  // ==========================================================================

  // A UOR-2 with unscaled TS bits brings a new stride in extension 3 and
  // moves TS and the IP-ID off their lines. The UO-0 behind it returns to
  // the IP-ID line, so only the previous reference decodes it, and its
  // TS_SCALED counts on from that reference's in the old stride. The
  // context keeps the TS_OFFSET of the new stride, so the UOR-2 with scaled
  // bits that follows is rebuilt at its TS_SCALED times the new stride plus
  // that TS_OFFSET. The offset shift of the repaired reference then needs
  // more than 24 bits. With carried, the pipeline drains between the
  // headers and a UO-0 on the repaired reference carries the shift on.
  // With unstrided the IR sends TSS = 0, so the reference that repairs the
  // UO-0 has TS_STRIDE 0 and TS_SCALED 0.
  task automatic made_previous_stride(input int ctx, input bit ipv6, input bit carried,
                                      input bit unstrided = 1'b0);
    flow_t       flow;
    flow_t       moved_off;
    flow_t       truth;
    flow_t       first;
    logic [31:0] stride;
    logic [31:0] scaled;
    logic [31:0] offset;
    logic [31:0] shift;
    logic [7:0]  ext [$];
    logic [7:0]  none [$];
    flow              = made_flow(ctx, ipv6, 1);
    flow.random_ip_id = 1'b0;
    if (unstrided) begin
      flow.ts_stride = 32'd0;
    end
    made_ir(flow, 1'b0, 1'b1, MODE_U, !unstrided);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end

    // The repaired reference takes TS_SCALED in the old stride
    stride = 0;
    for (int attempt = 0; attempt < 40 && stride == 0; attempt++) begin
      int d;
      d                   = 5 + random_below(40);
      moved_off           = stepped(flow);
      moved_off.ts_stride = 32'(1 + random_below(65535));
      moved_off.ts        = moved_off.ts + 32'(1 + random_below(1000));
      moved_off.ip_id     = moved_off.ip_id + 16'(d);
      truth               = moved(flow, 2, 0);
      truth.ts_stride     = moved_off.ts_stride;
      truth.ts            = flow.ts + 32'd2 * truth.ts_stride;
      first               = stepped(moved_off);
      offset              = moved_off.ts % moved_off.ts_stride;
      scaled              = (unstrided ? 32'd0 : flow.ts / flow.ts_stride) + 32'd2;
      shift               = offset - (truth.ts - scaled * truth.ts_stride);
      if (crc_differs(truth, first, 1'b0) && crc_differs(truth, moved(first, 16, 16), 1'b0) &&
          shift + 32'h0080_0000 >= 32'h0100_0000) begin
        stride = moved_off.ts_stride;
      end
    end
    if (stride == 0) begin
      fail($sformatf("bench: no new stride on ctx %0d keeps the candidates apart", ctx));
      return;
    end

    made_ext3(ext, moved_off, 1'b0, 2, moved_off.ts, 1'b0, !ipv6, stride);
    made_uor2_ts(moved_off, moved_off.ts >> 14, moved_off.sn[5:0], ext);
    made_send(ctx, moved_off, TYPE_UOR2);
    drain();
    made_uo0(truth);
    made_send(ctx, truth, TYPE_UO0, 2);
    flow = truth;
    if (carried) begin
      drain();
      flow   = stepped(flow);
      scaled = scaled + 32'd1;
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      drain();
    end
    flow    = stepped(flow);
    scaled  = scaled + 32'd1;
    flow.ts = scaled * stride + offset;
    made_uor2_ts(flow, scaled, flow.sn[5:0], none);
    made_send(ctx, flow, TYPE_UOR2);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // IR refresh after a repair across a stride change
  // ==========================================================================

  // The context runs at stride 160. A UOR-2-TS with unscaled bits brings a
  // smaller stride, and a UO-0 with A's SN and the reference's TS plus one
  // new stride fails against it, so the previous reference repairs it. Its
  // TS_SCALED then counts on in units of 160. An IR or IR-DYN one SN and one
  // stride on must take TS div TS_STRIDE of its own TS, which the UOR-2-TS
  // with scaled bits behind it decodes against. A UO-0 and a second refresh
  // follow, with scaled bits again.
  task automatic made_stride_refresh(input int ctx, input bit dynamic_only);
    flow_t       flow;
    flow_t       changed;
    flow_t       truth;
    flow_t       first;
    logic [31:0] stride;
    logic [7:0]  ext [$];
    logic [7:0]  none [$];
    flow              = made_flow(ctx, 1'b0, ctx % 4);
    flow.random_ip_id = 1'b0;
    flow.ts_stride    = 32'd160;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
    drain();

    stride = 0;
    for (int attempt = 0; attempt < 40 && stride == 0; attempt++) begin
      changed           = stepped(flow);
      changed.ts_stride = 32'(20 + random_below(120));
      changed.ts        = flow.ts + 32'(1 + random_below(2000));
      truth             = stepped(flow);
      truth.ts_stride   = changed.ts_stride;
      truth.ts          = flow.ts + truth.ts_stride;
      first             = truth;
      first.ts          = changed.ts;
      // The repaired TS_SCALED plus two and the quotient of the refresh
      // must differ in their five low bits, or scaled bits would decode
      // alike against both
      if (crc_differs(truth, first, 1'b0) && crc_differs(truth, moved(first, 16, 16), 1'b0) &&
          5'(flow.ts / 32'd160 + 32'd2) != 5'((flow.ts + 32'd2 * truth.ts_stride) / truth.ts_stride)) begin
        stride = changed.ts_stride;
      end
    end
    if (stride == 0) begin
      fail($sformatf("bench: no new stride on ctx %0d keeps the candidates apart", ctx));
      return;
    end

    made_ext3(ext, changed, 1'b0, 2, changed.ts, 1'b0, 1'b0, stride);
    made_uor2_ts(changed, changed.ts >> 14, changed.sn[5:0], ext);
    made_send(ctx, changed, TYPE_UOR2);
    drain();
    made_uo0(truth);
    made_send(ctx, truth, TYPE_UO0, 2);
    drain();
    flow = truth;
    for (int round = 0; round < 2; round++) begin
      flow = stepped(flow);
      made_ir(flow, dynamic_only);
      made_send(ctx, flow, dynamic_only ? TYPE_IRDYN : TYPE_IR);
      drain();
      flow = stepped(flow);
      made_uor2_ts(flow, scaled_of(flow), flow.sn[5:0], none);
      made_send(ctx, flow, TYPE_UOR2);
      drain();
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      drain();
    end
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Repair while the reference awaits its seed
  // ==========================================================================

  // A UOR-2-TS with unscaled bits moves TS off the stride grid, which sets
  // the context's TS_OFFSET. The UO-0 in the slot behind it, steps SN on
  // from the reference before and on that reference's grid, fails against
  // it, so the previous reference repairs it while A's seed is still in the
  // divider. The context keeps A's TS_OFFSET, and the UOR-2-TS with scaled
  // bits after one more UO-0 lies on A's grid. With reseed, the reference
  // before A is an IR-DYN off the old grid in the slot before A, so the
  // previous reference that repairs the UO-0 awaits an older seed than A's.
  task automatic made_awaited_repair(input int ctx, input int steps, input bit reseed = 1'b0);
    flow_t       flow;
    flow_t       changed;
    flow_t       truth;
    flow_t       first;
    flow_t       late;
    flow_t       wrong;
    logic [31:0] stride;
    logic [31:0] scaled;
    logic [31:0] off;
    logic [7:0]  ext [$];
    logic [7:0]  none [$];
    flow              = made_flow(ctx, 1'b0, ctx % 4);
    flow.random_ip_id = 1'b0;
    flow.ts_stride    = 32'(2 + random_below(65534));
    stride            = flow.ts_stride;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
    drain();
    if (reseed) begin
      flow    = stepped(flow);
      flow.ts = flow.ts + 32'(1 + random_below(int'(stride) - 1));
    end

    off = 0;
    for (int attempt = 0; attempt < 40 && off == 0; attempt++) begin
      logic [31:0] step;
      step       = 32'(1 + random_below(int'(stride) - 1));
      changed    = stepped(flow);
      changed.ts = changed.ts + step;
      truth      = moved(flow, steps, steps);
      first      = truth;
      first.ts   = changed.ts + 32'(steps - 1) * stride;
      scaled     = flow.ts / stride + 32'(steps + 2);
      late       = moved(truth, 2, 2);
      late.ts    = scaled * stride + changed.ts % stride;
      wrong      = late;
      wrong.ts   = scaled * stride + flow.ts % stride;
      if (crc_differs(truth, first, 1'b0) && crc_differs(truth, moved(first, 16, 16), 1'b0) &&
          crc_differs(late, wrong, 1'b1)) begin
        off = step;
      end
    end
    if (off == 0) begin
      fail($sformatf("bench: no TS off the grid on ctx %0d keeps the candidates apart", ctx));
      return;
    end

    if (reseed) begin
      made_ir(flow, 1'b1);
      made_send(ctx, flow, TYPE_IRDYN);
    end
    made_ext3(ext, changed, 1'b0, 2, changed.ts, 1'b0, 1'b0, 0);
    made_uor2_ts(changed, changed.ts >> 14, changed.sn[5:0], ext);
    made_send(ctx, changed, TYPE_UOR2);
    made_uo0(truth);
    made_send(ctx, truth, TYPE_UO0, 2);
    drain();
    scaled = flow.ts / stride + 32'(steps);
    flow   = truth;
    flow   = stepped(flow);
    scaled = scaled + 32'd1;
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flow    = stepped(flow);
    scaled  = scaled + 32'd1;
    flow.ts = scaled * stride + changed.ts % stride;
    made_uor2_ts(flow, scaled, flow.sn[5:0], none);
    made_send(ctx, flow, TYPE_UOR2);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Previous reference that inherits an awaited seed
  // ==========================================================================

  // A header whose TS_SCALED comes from the divider (an IR or IR-DYN with a
  // new stride, kind 0 or 1, or a UOR-2-TS with unscaled bits off the grid,
  // kind 2) is followed in the next slot by a UO-0 three SN on, which
  // inherits the wait and moves A to the previous reference. A UOR-2-TS
  // with scaled bits for SN A + 1, coded against A, decodes only against
  // that previous reference, so both references must take the seed.
  task automatic made_inherited_previous(input int ctx, input int kind);
    flow_t      flow;
    flow_t      first;
    flow_t      inheritor;
    flow_t      late;
    bit         found;
    logic [7:0] ext [$];
    logic [7:0] none [$];
    flow              = made_flow(ctx, 1'b0, ctx % 4);
    flow.random_ip_id = 1'b0;
    flow.ts_stride    = 32'd160;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
    drain();

    // SN + 64 changes bit 6 of SN and of IP-ID, which CRC-7 cannot tell apart
    // unless one of them carries, so a flow whose bit 6 is clear is first
    // moved on by 40 headers.
    found = 1'b0;
    for (int round = 0; round < 3 && !found; round++) begin
      if (round > 0) begin
        for (int k = 0; k < 40; k++) begin
          flow = stepped(flow);
          made_uo0(flow);
          made_send(ctx, flow, TYPE_UO0);
        end
        drain();
      end
      for (int attempt = 0; attempt < 40 && !found; attempt++) begin
        int jump;
        jump  = 1 + random_below(8);
        first = moved(flow, jump, jump);
        if (kind == 2) begin
          first.ts = first.ts + 32'(1 + random_below(159));
        end else begin
          first.ts_stride = 32'(161 + random_below(2000));
          first.ts        = first.ts + 32'(random_below(100000));
        end
        late  = moved(first, 1, 1);
        found = crc_differs(late, moved(late, 64, 0), 1'b1) && crc_differs(late, moved(late, 128, 0), 1'b1);
      end
    end
    if (!found) begin
      fail($sformatf("bench: no TS on ctx %0d keeps the candidates apart", ctx));
      return;
    end

    if (kind == 2) begin
      made_ext3(ext, first, 1'b0, 2, first.ts, 1'b0, 1'b0, 0);
      made_uor2_ts(first, first.ts >> 14, first.sn[5:0], ext);
      made_send(ctx, first, TYPE_UOR2);
    end else begin
      made_ir(first, kind == 1);
      made_send(ctx, first, (kind == 1) ? TYPE_IRDYN : TYPE_IR);
    end
    inheritor = moved(first, 3, 3);
    made_uo0(inheritor);
    made_send(ctx, inheritor, TYPE_UO0);
    made_idle(4);
    made_uor2_ts(late, scaled_of(late), late.sn[5:0], none);
    made_send(ctx, late, TYPE_UOR2, 2);
    drain();
    flow = moved(first, 4, 4);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // Design cases at full rate
  // ==========================================================================

  // The decompressor cases of the design review, one context each, then
  // three contexts interleaved. Every packet follows the one before it on
  // dcp_in without a gap.
  task automatic made_design_cases();
    flow_t      flow;
    flow_t      mixed [3];
    logic [7:0] ext [$];

    // Case 1: the last repetition of an RND change, then a UO-0 two cycles
    // later, and the same after a TTL change under the IPv4 checksum and
    // after an IR that changes the IP version
    flow = made_flow(240, 1'b0, 0);
    made_ir(flow, 1'b0);
    made_send(240, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(240, flow, TYPE_UO0);
    end
    flow = stepped(flow);
    flow.random_ip_id = 1'b1;
    flow.ip_id        = 16'(random_word());
    made_ir(flow, 1'b1);
    made_send(240, flow, TYPE_IRDYN);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(240, flow, TYPE_UO0);
    flow = stepped(flow);
    flow.random_ip_id = 1'b0;
    made_ir(flow, 1'b1);
    made_send(240, flow, TYPE_IRDYN);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(240, flow, TYPE_UO0);
    flow = stepped(flow);
    flow.ttl = flow.ttl - 8'd1;
    made_ir(flow, 1'b1);
    made_send(240, flow, TYPE_IRDYN);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(240, flow, TYPE_UO0);
    flow = stepped(made_flow(240, 1'b1, 1));
    made_ir(flow, 1'b0);
    made_send(240, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(240, flow, TYPE_UO0);
    flows[240] = flow;

    // Case 2: last TS 1,000,000 with stride 160, then TS 1,000,300 as 13
    // unscaled bits of a UOR-2 with extension 3, and scaled bits right after
    flow = made_flow(241, 1'b1, 2);
    flow.ts_stride = 32'd160;
    flow.ts        = 32'd1_000_000 - 32'd3 * 32'd160;
    made_ir(flow, 1'b0);
    made_send(241, flow, TYPE_IR);
    for (int k = 0; k < 3; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(241, flow, TYPE_UO0);
    end
    flow = stepped(flow);
    flow.ts = 32'd1_000_300;
    ext.delete();
    made_ext3(ext, flow, 1'b0, 1, flow.ts, 1'b0, 1'b0, 0);
    made_uor2_ts(flow, flow.ts >> 7, flow.sn[5:0], ext);
    made_send(241, flow, TYPE_UOR2);
    flow = stepped(flow);
    made_uo1_ts(flow, scaled_of(flow));
    made_send(241, flow, TYPE_UO1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(241, flow, TYPE_UO0);
    flows[241] = flow;

    // Case 4: only the last of three IR-DYN with a new TS arrives, a UO-0
    // follows two cycles later and scaled bits two cycles after that
    flow = made_flow(242, 1'b0, 3);
    made_ir(flow, 1'b0);
    made_send(242, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(242, flow, TYPE_UO0);
    end
    flow = stepped(flow);
    flow.ts = flow.ts + 32'd1000 * flow.ts_stride + 32'(random_below(int'(flow.ts_stride)));
    made_ir(flow, 1'b1);
    made_send(242, flow, TYPE_IRDYN);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(242, flow, TYPE_UO0);
    flow = stepped(flow);
    flow.ts = flow.ts + flow.ts_stride;
    made_uo1_ts(flow, scaled_of(flow));
    made_send(242, flow, TYPE_UO1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(242, flow, TYPE_UO0);
    flows[242] = flow;

    // Unscaled, unscaled, then scaled TS bits on one context, and IR
    // repetitions that continue the reference or bring a new stride, each
    // followed at once by scaled bits
    flow = made_flow(243, 1'b1, 0);
    made_ir(flow, 1'b0);
    made_send(243, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(243, flow, TYPE_UO0);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      flow.ts = flow.ts + 32'd100 + 32'(random_below(3000));
      ext.delete();
      made_ext3(ext, flow, 1'b0, 2, flow.ts, 1'b0, 1'b0, 0);
      made_uor2_ts(flow, flow.ts >> 14, flow.sn[5:0], ext);
      made_send(243, flow, TYPE_UOR2);
    end
    flow = stepped(flow);
    flow.ts = flow.ts + flow.ts_stride;
    made_uo1_ts(flow, scaled_of(flow));
    made_send(243, flow, TYPE_UO1);
    flow = stepped(flow);
    made_ir(flow, 1'b0);
    made_send(243, flow, TYPE_IR);
    flow = stepped(flow);
    made_ir(flow, 1'b0);
    made_send(243, flow, TYPE_IR);
    flow = stepped(flow);
    flow.ts = flow.ts + flow.ts_stride;
    made_uo1_ts(flow, scaled_of(flow));
    made_send(243, flow, TYPE_UO1);
    flow = stepped(flow);
    flow.ts_stride = 32'(1 + random_below(65535));
    made_ir(flow, 1'b0);
    made_send(243, flow, TYPE_IR);
    flow = stepped(flow);
    flow.ts = flow.ts + flow.ts_stride;
    made_uo1_ts(flow, scaled_of(flow));
    made_send(243, flow, TYPE_UO1);
    flows[243] = flow;

    // Case 5: three contexts in turn, so that reads and writes of one macro
    // fall 2, 4 and 6 cycles apart, with reseeds among them
    for (int j = 0; j < 3; j++) begin
      mixed[j] = made_flow(244 + j, j == 1, j);
      made_ir(mixed[j], 1'b0);
      made_send(244 + j, mixed[j], TYPE_IR);
    end
    for (int round = 0; round < 8; round++) begin
      for (int j = 0; j < 3; j++) begin
        mixed[j] = stepped(mixed[j]);
        if ((round + j) % 4 == 3) begin
          mixed[j].ts = mixed[j].ts + 32'(random_below(5000));
          made_ir(mixed[j], 1'b1);
          made_send(244 + j, mixed[j], TYPE_IRDYN);
        end else if ((round + j) % 2 == 1) begin
          mixed[j].ts = mixed[j].ts + 32'(1 + random_below(10)) * mixed[j].ts_stride;
          made_uo1_ts(mixed[j], scaled_of(mixed[j]));
          made_send(244 + j, mixed[j], TYPE_UO1);
        end else begin
          made_uo0(mixed[j]);
          made_send(244 + j, mixed[j], TYPE_UO0);
        end
      end
    end
    for (int j = 0; j < 3; j++) begin
      flows[244 + j] = mixed[j];
    end
    drain();
  endtask

  // Counterexample P15 of the decompressor's pipeline model: header A with
  // unscaled TS bits after an idle port, B with scaled bits behind it and C
  // behind B. A's division holds the whole pipeline while B waits for the
  // seed, so A leaves late. Which slot phase A meets is not visible, so the
  // idle gap before A is tried at two lengths.
  task automatic made_model_latency(int ctx, int gap);
    flow_t      flow;
    logic [7:0] ext [$];
    flow = made_flow(ctx, 1'b1, 0);
    flow.ts_stride = 32'd160;
    flow.ts        = 32'd1_000_000 - 32'd2 * 32'd160;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
    drain();
    repeat (gap) @(posedge clk);
    clear_spacing();
    flow = stepped(flow);
    flow.ts = 32'd1_000_300;
    made_ext3(ext, flow, 1'b0, 1, flow.ts, 1'b0, 1'b0, 0);
    made_uor2_ts(flow, flow.ts >> 7, flow.sn[5:0], ext);
    made_send(ctx, flow, TYPE_UOR2);
    flow = stepped(flow);
    made_uo1_ts(flow, scaled_of(flow));
    made_send(ctx, flow, TYPE_UO1);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // Idle cycles between the acceptance of the header before and the offer of
  // the next one, none for back-to-back headers
  task automatic made_idle(int cycles);
    if (cycles > 0) begin
      while (dcp_in_queue.size() > 0) begin
        @(posedge clk);
      end
      repeat (cycles) @(posedge clk);
    end
  endtask

  // UOR-2 with 19 or 20 unscaled TS bits in extension 3, one stride and a
  // part of a stride on, so that TS_SCALED needs a division
  function automatic void made_unscaled(inout flow_t flow, input int ctx);
    logic [7:0] ext [$];
    flow    = stepped(flow);
    flow.ts = flow.ts + 32'(1 + random_below(int'(flow.ts_stride)));
    made_ext3(ext, flow, 1'b0, 2, flow.ts, 1'b0, 1'b0, 0);
    made_uor2_ts(flow, flow.ts >> 14, flow.sn[5:0], ext);
    made_send(ctx, flow, TYPE_UOR2);
  endfunction

  function automatic void made_scaled(inout flow_t flow, input int ctx);
    flow = stepped(flow);
    made_uo1_ts(flow, scaled_of(flow));
    made_send(ctx, flow, TYPE_UO1);
  endfunction

  // Counterexample P16 of the decompressor's pipeline model: an IR-DYN that
  // reseeds, a UOR-2 with unscaled TS bits and a UO-1 with scaled bits, the
  // second and third offered 0 to 4 idle cycles after the one before, then
  // a UO-0 at once. The UO-1 waits for the seed of the UOR-2.
  task automatic made_seed_latency();
    flow_t flow;
    int    ctx;
    for (int first = 0; first <= 4; first++) begin
      for (int second = 0; second <= 4; second++) begin
        ctx  = 200 + 5 * first + second;
        flow = made_flow(ctx, (first + second) % 2 == 1, first + second);
        made_ir(flow, 1'b0);
        made_send(ctx, flow, TYPE_IR);
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
        drain();
        flow    = stepped(flow);
        flow.ts = flow.ts + 32'd1000 * flow.ts_stride + 32'(random_below(int'(flow.ts_stride)));
        made_ir(flow, 1'b1);
        made_send(ctx, flow, TYPE_IRDYN);
        made_idle(first);
        made_unscaled(flow, ctx);
        made_idle(second);
        made_scaled(flow, ctx);
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
        drain();
        flows[ctx] = flow;
      end
    end
  endtask

  // Seed streams at full rate on one context: each header whose TS_SCALED
  // comes from the divider is followed at once by scaled TS bits. The
  // reseeding IR-DYN, the unscaled TS bits, two unscaled headers in a row
  // and an IR with a new stride take turns.
  task automatic made_seed_stream(int ctx);
    flow_t flow;
    flow = made_flow(ctx, 1'b0, 1);
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    for (int round = 0; round < 3; round++) begin
      flow    = stepped(flow);
      flow.ts = flow.ts + 32'd500 * flow.ts_stride + 32'(random_below(int'(flow.ts_stride)));
      made_ir(flow, 1'b1);
      made_send(ctx, flow, TYPE_IRDYN);
      made_scaled(flow, ctx);
      made_unscaled(flow, ctx);
      made_scaled(flow, ctx);
      made_unscaled(flow, ctx);
      made_unscaled(flow, ctx);
      made_scaled(flow, ctx);
      flow           = stepped(flow);
      flow.ts_stride = 32'(1 + random_below(65535));
      made_ir(flow, 1'b0);
      made_send(ctx, flow, TYPE_IR);
      made_scaled(flow, ctx);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
    end
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // IP-ID offset of headers with a random IP-ID
  // ==========================================================================

  function automatic logic [15:0] swapped(logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  // Extension 3 with the inner IP flags alone, which set NBO and RND
  function automatic void made_ext3_flags(ref logic [7:0] ext [$], input flow_t flow, input bit nbo,
                                          input bit rnd);
    ext.delete();
    ext.push_back(8'hCA);
    ext.push_back({2'b00, flow.dont_fragment, 2'b00, nbo, rnd, 1'b0});
  endfunction

  // After a header with a random IP-ID, a UOR-2 of class A whose extension 3
  // sets RND = 0 and brings no IP-ID bits, so that its IP-ID is the offset of
  // that header (trailing IP-ID less SN) plus its SN. A UO-0 of class B
  // follows on the same offset.
  task automatic made_random_off(input int ctx, inout flow_t flow, input bit nbo);
    logic [15:0] offset;
    logic [31:0] scaled;
    logic [7:0]  ext [$];
    offset            = (nbo ? flow.ip_id : swapped(flow.ip_id)) - flow.sn;
    flow              = stepped(flow);
    flow.random_ip_id = 1'b0;
    flow.ip_id        = nbo ? offset + flow.sn : swapped(offset + flow.sn);
    scaled            = scaled_of(flow);
    made_ext3_flags(ext, flow, nbo, 1'b0);
    made_compressed(flow, 3, {3'b110, scaled[5:1]}, {scaled[0], flow.marker, flow.sn[5:0]},
                    {1'b1, crc7_of(flow)}, ext);
    made_send(ctx, flow, TYPE_UOR2);
    flow       = stepped(flow);
    flow.ip_id = nbo ? offset + flow.sn : swapped(offset + flow.sn);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
  endtask

  // Contexts 60 and 61 turn RND on by extension 3 (NBO 1 and 0) and off
  // again back to back. Contexts 62 to 64 start with RND = 1 and turn it off
  // right after a header that the previous reference or the SN wraparound
  // repaired.
  task automatic made_random_offsets();
    for (int i = 0; i < 2; i++) begin
      int         ctx;
      bit         nbo;
      flow_t      flow;
      logic [7:0] ext [$];
      ctx            = 60 + i;
      nbo            = i == 0;
      flow           = made_flow(ctx, 1'b0, i);
      flow.ts_stride = 32'd160;
      if (i == 0) begin
        flow.sn    = 16'hF714;
        flow.ip_id = 16'h2AC8;
      end
      made_ir(flow, 1'b0);
      made_send(ctx, flow, TYPE_IR);
      drain();
      flow              = stepped(flow);
      flow.random_ip_id = 1'b1;
      if (i == 0) begin
        flow.ip_id = 16'h6AC9;
      end
      made_ext3_flags(ext, flow, nbo, 1'b1);
      made_uor2_id(flow, offset_of(flow), flow.sn[5:0], ext);
      made_send(ctx, flow, TYPE_UOR2);
      flow = stepped(flow);
      if (i == 0) begin
        flow.ip_id = 16'h6ACA;
      end
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      made_random_off(ctx, flow, nbo);
      drain();
      flows[ctx] = flow;
    end

    for (int i = 0; i < 3; i++) begin
      int    ctx;
      flow_t flow;
      ctx               = 62 + i;
      flow              = made_flow(ctx, 1'b0, i);
      flow.random_ip_id = 1'b1;
      made_ir(flow, 1'b0);
      made_send(ctx, flow, TYPE_IR);
      for (int k = 0; k < 2; k++) begin
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
      end
      case (i)
        0:       made_previous_repair(ctx, flow, 0, 1, 1'b0);
        1:       made_wrap_repair(ctx, flow, 1'b0, 1'b0);
        default: made_wrap_repair(ctx, flow, 1'b1, 1'b0);
      endcase
      made_random_off(ctx, flow, 1'b1);
      drain();
      flows[ctx] = flow;
    end
  endtask

  // ==========================================================================
  // STATIC-NACK of a refused header
  // ==========================================================================

  // The made packet must leave with this status and nothing rebuilt
  function automatic void made_send_dropped(int ctx, flow_t flow, int status);
    expect_t e;
    made_send(ctx, flow, TYPE_NONE);
    e             = dcp_expect.pop_back();
    e.junk        = 1'b1;
    e.strict      = 1'b0;
    e.packet_type = status;
    dcp_expect.push_back(e);
  endfunction

  function automatic int static_nacks_since(int ctx, int first);
    int count;
    count = 0;
    for (int i = first; i < fb_out_raw.size(); i++) begin
      if (fb_out_raw[i][7:0] == 8'(ctx) && fb_out_raw[i][29:28] == 2'(ACK_STATIC_NACK)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Context 65 in O-mode fails three UOR-2-TS and moves to SC. Three UO-0
  // follow, each read from the macros: the first with a packet length of 1,
  // which refuses it as well, because its header does not fit. Only the first sends a STATIC-NACK, because
  // each of them keeps the level that it sent.
  task automatic made_refused_nack();
    int         ctx;
    int         first;
    flow_t      flow;
    flow_t      bad;
    flow_t      wrap;
    logic [7:0] none [$];
    ctx               = 65;
    flow              = made_flow(ctx, 1'b0, 0);
    flow.udp_checksum = 1'b1;
    made_ir(flow, 1'b0, 1'b1, MODE_O);
    made_send(ctx, flow, TYPE_IR, 0, 1'b1);
    for (int k = 0; k < 2; k++) begin
      flow = stepped(flow);
      made_uor2_ts(flow, scaled_of(flow), flow.sn[5:0], none);
      made_send(ctx, flow, TYPE_UOR2);
    end
    drain();

    // A TTL that the context does not hold fails every candidate
    for (int k = 0; k < 3; k++) begin
      flow = stepped(flow);
      bad  = flow;
      wrap = moved(flow, 64, 0);
      for (int step = 1; step < 40; step++) begin
        bad.ttl = flow.ttl + 8'(step);
        if (crc_differs(bad, flow, 1'b1) && crc_differs(bad, wrap, 1'b1)) begin
          break;
        end
      end
      made_uor2_ts(bad, scaled_of(bad), bad.sn[5:0], none);
      made_send_dropped(ctx, bad, STATUS_CRC);
    end
    drain();

    first = fb_out_raw.size();
    for (int k = 0; k < 3; k++) begin
      flow = stepped(flow);
      made_uo0(flow);
      made_send_dropped(ctx, flow, STATUS_NO_CTX);
      if (k == 0) begin
        dcp_in_queue[$][512 + 9 +: 7]   = 7'd1;
        dcp_in_queue[$][512 + 18 +: 14] = 14'd1;
      end
      drain();
    end
    if (static_nacks_since(ctx, first) != 1) begin
      fail($sformatf("ctx %0d: %0d STATIC-NACK for three headers dropped in SC, expected 1", ctx,
                     static_nacks_since(ctx, first)));
    end

    flow = stepped(flow);
    made_uor2_ts(flow, scaled_of(flow), flow.sn[5:0], none);
    made_send(ctx, flow, TYPE_UOR2);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // ==========================================================================
  // INVALIDATE in O-mode
  // ==========================================================================

  // Context 66 with CONTROL = 7 reaches O-mode and SO at both ends, and its
  // decompressor context is invalidated. The compressor in SO never
  // refreshes, so only a STATIC-NACK sent in U-mode brings the IR that
  // rebuilds the flow, and it is sent once.
  task automatic made_invalidated_o_mode();
    int    ctx;
    int    first;
    flow_t flow;
    ctx        = 66;
    flows[ctx] = default_flow(ctx);
    write_register(REG_CONTROL, 32'h7);
    captured.delete();
    capture_context = ctx;
    warm({ctx}, 60);
    if (captured.size() == 0 || !captured[$].side0[28] || captured[$].side0[30:29] != 2'(STATE_SO)) begin
      fail($sformatf("ctx %0d: compressor not in O-mode and SO after 60 headers", ctx));
    end
    capture_context = -1;

    write_register(REG_INVALIDATE, 32'h100 | 32'(ctx));
    no_context_expected[ctx] = 1'b1;
    sure[ctx]                = 1'b0;
    first                    = fb_out_raw.size();
    warm({ctx}, 40);
    if (static_nacks_since(ctx, first) != 1) begin
      fail($sformatf("ctx %0d: %0d STATIC-NACK after INVALIDATE in O-mode, expected 1", ctx,
                     static_nacks_since(ctx, first)));
    end
    expect_recovered({ctx});
    write_register(REG_CONTROL, 32'h3);
    warm({ctx}, 4);

    // Made UO-0 on context 67 in U-mode: the first header behind each
    // INVALIDATE sends the only STATIC-NACK, whatever the row held before
    ctx  = 67;
    flow = made_flow(ctx, 1'b0, 0);
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    drain();
    forward_feedback = 1'b0;
    write_register(REG_CONTROL, 32'h7);
    for (int round = 0; round < 2; round++) begin
      write_register(REG_INVALIDATE, 32'h100 | 32'(ctx));
      first = fb_out_raw.size();
      for (int k = 0; k < 3; k++) begin
        flow = stepped(flow);
        made_uo0(flow);
        made_send_dropped(ctx, flow, STATUS_NO_CTX);
        drain();
        if (static_nacks_since(ctx, first) != 1) begin
          fail($sformatf("ctx %0d: %0d STATIC-NACK after %0d headers behind INVALIDATE %0d, expected 1", ctx,
                         static_nacks_since(ctx, first), k + 1, round + 1));
        end
      end
    end
    write_register(REG_CONTROL, 32'h3);
    forward_feedback = 1'b1;
    flow = stepped(flow);
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // Context 68 with CONTROL = 7 in U-mode: an INVALIDATE written while two
  // UO-0 are offered back to back, at each offset from 0 to 15 cycles
  // between the write's issue and the offer, so that the invalidation finds
  // none, one or both of them in flight. Three UO-0 follow the write's
  // response, and one more comes over 80 cycles later. Whichever headers the
  // invalidation reaches, exactly one STATIC-NACK leaves between it and the
  // next passing header.
  task automatic made_invalidated_in_flight();
    int      ctx;
    int      first;
    int      ticket;
    flow_t   flow;
    expect_t e;
    ctx  = 68;
    flow = made_flow(ctx, 1'b0, 0);
    forward_feedback = 1'b0;
    write_register(REG_CONTROL, 32'h7);
    for (int offset = 0; offset < 16; offset++) begin
      made_ir(flow, 1'b0);
      made_send(ctx, flow, TYPE_IR);
      for (int k = 0; k < 2; k++) begin
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
      end
      drain();

      first  = fb_out_raw.size();
      ticket = post_write(REG_INVALIDATE, 32'h100 | 32'(ctx));
      repeat (offset) @(posedge clk);
      // Each passes or is dropped, as the invalidation finds it
      for (int k = 0; k < 2; k++) begin
        flow = stepped(flow);
        made_uo0(flow);
        made_send(ctx, flow, TYPE_UO0);
        e        = dcp_expect.pop_back();
        e.strict = 1'b0;
        dcp_expect.push_back(e);
      end
      while (axi_completed <= ticket) begin
        @(posedge aclk);
      end
      if (axi_result_response[ticket] != RESP_OKAY) begin
        fail("INVALIDATE write answered an error");
      end
      for (int k = 0; k < 3; k++) begin
        flow = stepped(flow);
        made_uo0(flow);
        made_send_dropped(ctx, flow, STATUS_NO_CTX);
      end
      drain();
      repeat (44) @(posedge clk);
      flow = stepped(flow);
      made_uo0(flow);
      made_send_dropped(ctx, flow, STATUS_NO_CTX);
      drain();
      if (static_nacks_since(ctx, first) != 1) begin
        fail($sformatf("ctx %0d: %0d STATIC-NACK between INVALIDATE and the next pass, offset %0d, expected 1",
                       ctx, static_nacks_since(ctx, first), offset));
      end
      flow = stepped(flow);
    end
    write_register(REG_CONTROL, 32'h3);
    forward_feedback = 1'b1;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    flow = stepped(flow);
    made_uo0(flow);
    made_send(ctx, flow, TYPE_UO0);
    drain();
    flows[ctx] = flow;
  endtask

  // A reseeding IR-DYN, then UOR-2-TS at full rate whose TS bits are all
  // unscaled (extension 3 with Tsc = 0 and four TS octets), each 1 to 50 on
  // from the one before. Each header owns a division, and none needs the
  // seed of the one before it.
  task automatic made_unscaled_stream(int ctx);
    flow_t       flow;
    logic [31:0] ts;
    logic [7:0]  ext [$];
    flow              = made_flow(ctx, 1'b0, 0);
    flow.random_ip_id = 1'b0;
    flow.ts_stride    = 32'd160;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    made_idle(40);
    ts      = flow.ts;
    flow    = stepped(flow);
    flow.ts = ts + 32'd12345;
    made_ir(flow, 1'b1);
    made_send(ctx, flow, TYPE_IRDYN);
    for (int k = 0; k < 12; k++) begin
      ts      = flow.ts;
      flow    = stepped(flow);
      flow.ts = ts + 32'(1 + random_below(50));
      ext.delete();
      made_ext3(ext, flow, 1'b0, 4, flow.ts, 1'b0, 1'b0, 0);
      made_uor2_ts(flow, flow.ts >> 29, flow.sn[5:0], ext);
      made_send(ctx, flow, TYPE_UOR2);
    end
    drain();
    flows[ctx] = flow;
  endtask

  // UO-1-ID of class B with extension 3 (S = 1, R-TS = 1, Tsc = 0, four TS
  // octets) at full rate behind a reseed: every TS bit is unscaled, so the
  // header decodes against TS_REF and waits for no older seed. With
  // new_stride each extension also brings TSS = 1 and a new TS_STRIDE, and
  // the TS steps by that stride.
  task automatic made_uo1_unscaled_stream(int ctx, bit new_stride);
    flow_t       flow;
    logic [31:0] ts;
    logic [7:0]  ext [$];
    flow              = made_flow(ctx, 1'b0, 0);
    flow.random_ip_id = 1'b0;
    flow.ts_stride    = 32'd160;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    made_idle(40);
    ts      = flow.ts;
    flow    = stepped(flow);
    flow.ts = ts + 32'd12345;
    made_ir(flow, 1'b1);
    made_send(ctx, flow, TYPE_IRDYN);
    for (int k = 0; k < 12; k++) begin
      ts   = flow.ts;
      flow = stepped(flow);
      if (new_stride) begin
        flow.ts_stride = 32'(100 + random_below(3000));
        flow.ts        = ts + flow.ts_stride;
      end else begin
        flow.ts = ts + 32'(1 + random_below(50));
      end
      ext.delete();
      made_ext3(ext, flow, 1'b1, 4, flow.ts, 1'b0, 1'b0, new_stride ? flow.ts_stride : 0);
      made_uo1_id(flow, offset_of(flow), flow.sn[11:8], ext);
      made_send(ctx, flow, TYPE_UO1);
    end
    drain();
    flows[ctx] = flow;
  endtask


  // A UOR-2-TS with unscaled TS bits (extension 3, Tsc = 0, four TS octets,
  // 1 to 50 on), then a UO-1-ID or UOR-2-ID of class B without TS bits,
  // taking turns at full rate behind a reseed. The header without TS bits
  // infers its TS and waits for no older seed.
  task automatic made_inferred_stream(int ctx);
    flow_t       flow;
    logic [31:0] ts;
    logic [7:0]  ext [$];
    logic [7:0]  none [$];
    flow              = made_flow(ctx, 1'b0, 0);
    flow.random_ip_id = 1'b0;
    flow.ts_stride    = 32'd160;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    made_idle(40);
    ts      = flow.ts;
    flow    = stepped(flow);
    flow.ts = ts + 32'd12345;
    made_ir(flow, 1'b1);
    made_send(ctx, flow, TYPE_IRDYN);
    for (int k = 0; k < 12; k++) begin
      ts      = flow.ts;
      flow    = stepped(flow);
      flow.ts = ts + 32'(1 + random_below(50));
      ext.delete();
      made_ext3(ext, flow, 1'b1, 4, flow.ts, 1'b0, 1'b0, 0);
      made_uor2_ts(flow, flow.ts >> 29, flow.sn[13:8], ext);
      made_send(ctx, flow, TYPE_UOR2);
      flow = stepped(flow);
      if (k % 2 == 0) begin
        made_uo1_id(flow, offset_of(flow), flow.sn[3:0], none);
        made_send(ctx, flow, TYPE_UO1);
      end else begin
        made_uor2_id(flow, offset_of(flow), flow.sn[5:0], none);
        made_send(ctx, flow, TYPE_UOR2);
      end
    end
    drain();
    flows[ctx] = flow;
  endtask

  // A small TS step that the previous reference repairs, then scaled bits at
  // once. A UOR-2-ID with a deviant IP-ID passes and becomes the reference;
  // the next header, a UOR-2-TS with unscaled TS bits 1 to 50 beyond one
  // stride (extension 3, Tsc = 0, two TS octets), decodes only against the
  // previous reference, whose TS it shares. Its verdict divides after all,
  // and the UO-1-TS behind it must wait for that seed.
  task automatic made_short_repair(int ctx);
    flow_t      flow;
    flow_t      deviant;
    flow_t      truth;
    flow_t      first;
    flow_t      second;
    int         deviation;
    logic [7:0] ext [$];
    logic [7:0] none [$];
    for (int round = 0; round < 4; round++) begin
      flow              = made_flow(ctx, 1'b0, round % 2);
      flow.random_ip_id = 1'b0;
      flow.ts_stride    = 32'(100 + random_below(3000));
      made_ir(flow, 1'b0);
      made_send(ctx, flow, TYPE_IR);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      drain();
      deviation = 0;
      for (int attempt = 0; attempt < 40 && deviation == 0; attempt++) begin
        int d;
        d             = 5 + random_below(20);
        deviant       = stepped(flow);
        deviant.ip_id = deviant.ip_id + 16'(d);
        truth         = stepped(deviant);
        truth.ip_id   = truth.ip_id - 16'(d);
        truth.ts      = truth.ts + 32'(1 + random_below(50));
        first         = truth;
        first.ip_id   = truth.ip_id + 16'(d);
        second        = moved(first, 64, 0);
        if (crc_differs(truth, first, 1'b1) && crc_differs(truth, second, 1'b1)) begin
          deviation = d;
        end else begin
          flow = stepped(flow);
          made_uo0(flow);
          made_send(ctx, flow, TYPE_UO0);
        end
      end
      if (deviation == 0) begin
        fail($sformatf("bench: no deviation on ctx %0d keeps the candidates apart", ctx));
        return;
      end
      made_uor2_id(deviant, offset_of(deviant), deviant.sn[5:0], none);
      made_send(ctx, deviant, TYPE_UOR2);
      ext.delete();
      made_ext3(ext, truth, 1'b0, 2, truth.ts, 1'b0, 1'b0, 0);
      made_uor2_ts(truth, truth.ts >> 14, truth.sn[5:0], ext);
      made_send(ctx, truth, TYPE_UOR2, 2);
      flow = truth;
      made_scaled(flow, ctx);
      flow = stepped(flow);
      made_uo0(flow);
      made_send(ctx, flow, TYPE_UO0);
      drain();
    end
    flows[ctx] = flow;
  endtask
  // Pairs at full rate behind a reseed: a UOR-2-TS with extension 3 (S = 1,
  // R-TS = 1, Tsc = 0, ts_octets TS octets) whose TS is off the stride grid,
  // then scaled TS bits one stride on (UOR-2-TS without extension, or
  // UO-1-TS). The unscaled step is 1 to 50, or with large_step 16 to 1000
  // strides and a part of a stride.
  task automatic made_alternating_stream(int ctx, bit large_step, int ts_octets);
    flow_t       flow;
    logic [31:0] ts;
    logic [7:0]  ext [$];
    logic [7:0]  none [$];
    flow              = made_flow(ctx, 1'b0, 0);
    flow.random_ip_id = 1'b0;
    flow.ts_stride    = 32'd160;
    made_ir(flow, 1'b0);
    made_send(ctx, flow, TYPE_IR);
    made_idle(40);
    ts      = flow.ts;
    flow    = stepped(flow);
    flow.ts = ts + 32'd12345;
    made_ir(flow, 1'b1);
    made_send(ctx, flow, TYPE_IRDYN);
    for (int k = 0; k < 20; k++) begin
      ts   = flow.ts;
      flow = stepped(flow);
      if (large_step) begin
        flow.ts = ts + 32'(16 + random_below(985)) * flow.ts_stride + 32'(1 + random_below(159));
      end else begin
        flow.ts = ts + 32'(1 + random_below(50));
      end
      ext.delete();
      made_ext3(ext, flow, 1'b1, ts_octets, flow.ts, 1'b0, 1'b0, 0);
      made_uor2_ts(flow, flow.ts >> (7 * ts_octets + ((ts_octets == 4) ? 1 : 0)), flow.sn[13:8], ext);
      made_send(ctx, flow, TYPE_UOR2);
      flow = stepped(flow);
      if (k % 2 == 0) begin
        made_uor2_ts(flow, scaled_of(flow), flow.sn[5:0], none);
        made_send(ctx, flow, TYPE_UOR2);
      end else begin
        made_uo1_ts(flow, scaled_of(flow));
        made_send(ctx, flow, TYPE_UO1);
      end
    end
    drain();
    flows[ctx] = flow;
  endtask

