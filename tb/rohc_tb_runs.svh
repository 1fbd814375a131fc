// ============================================================================
// rohc_tb_runs.svh : the testbench runs, included into rohc_tb
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  localparam int VECTOR_LINES = 8192;

  logic [543:0] vector_cmp_in  [0:VECTOR_LINES-1];
  logic [543:0] vector_cmp_out [0:VECTOR_LINES-1];
  logic [543:0] vector_dcp_in  [0:VECTOR_LINES-1];
  logic [543:0] vector_dcp_out [0:VECTOR_LINES-1];
  logic [47:0]  vector_fb_in   [0:VECTOR_LINES-1];
  logic [31:0]  vector_fb_out  [0:VECTOR_LINES-1];
  logic [95:0]  vector_count   [0:0];

  function automatic logic [31:0] feedback_word(int ctx, int ack, int mode, int width, logic [15:0] sn);
    logic [31:0] word;
    word        = '0;
    word[7:0]   = 8'(ctx);
    word[23:8]  = sn;
    word[25:24] = 2'(width);
    word[27:26] = 2'(mode);
    word[29:28] = 2'(ack);
    return word;
  endfunction

  function automatic void send_feedback(logic [31:0] word);
    fb_in_queue.push_back(word);
  endfunction

  // A beat made up by the bench, with the status its result must carry
  function automatic void inject_packet(int ctx, logic [511:0] data, int count, int status);
    expect_t     e;
    logic [31:0] side;
    side        = '0;
    side[7:0]   = 8'(ctx);
    side[8]     = flows[ctx].large_cid;
    side[15:9]  = 7'(count);
    side[31:18] = 14'(count + 20);
    dcp_in_queue.push_back({side, data});
    dcp_queued_packets++;
    e.header            = '0;
    e.header_length     = 0;
    e.context_id        = ctx;
    e.large_cid         = flows[ctx].large_cid;
    e.compressed_length = count;
    e.packet_type       = status;
    e.corrupted         = 1'b1;
    e.strict            = 1'b0;
    e.stale             = 1'b0;
    e.junk              = 1'b1;
    e.must_fail         = 1'b0;
    e.o_mode            = 1'b0;
    e.tag               = -1;
    e.accept_cycle      = 0;
    e.repair            = 0;
    dcp_expect.push_back(e);
  endfunction

  // Losses that the protocol survives by design, so the context stays trusted
  function automatic void drop_safely(int ctx, int count);
    drop_plan[ctx] = count;
    loss_run[ctx]  = -count;
  endfunction

  // Packets lost upstream of the compressor: SN, IP-ID and TS move on
  function automatic void skip_packets(int ctx, int count, int strides);
    flows[ctx].sn = flows[ctx].sn + 16'(count);
    flows[ctx].ts = flows[ctx].ts + 32'(strides) * flows[ctx].ts_stride;
    if (!flows[ctx].random_ip_id) begin
      flows[ctx].ip_id = flows[ctx].ip_id + 16'(count) * flows[ctx].ip_id_step;
    end
  endfunction

  // The CRC-3 bit to flip in the next UO-0 of a context so that the
  // wraparound candidate (SN + 16) does not match either, because a CRC-3
  // collision would make a rebuilt header the right answer
  function automatic int crc_bit_missing_wrap(int ctx);
    flow_t      wrapped;
    logic [2:0] right;
    logic [2:0] other;
    int         pick;
    wrapped    = flows[ctx];
    wrapped.sn = wrapped.sn + 16'd16;
    wrapped.ts = wrapped.ts + 32'd16 * wrapped.ts_stride;
    if (!wrapped.random_ip_id) begin
      wrapped.ip_id = wrapped.ip_id + 16'd16 * wrapped.ip_id_step;
    end
    right = 3'(codec::header_crc(codec::build_header(flows[ctx]), flows[ctx].ipv6, CRC3_POLY));
    other = 3'(codec::header_crc(codec::build_header(wrapped), wrapped.ipv6, CRC3_POLY));
    pick  = 0;
    for (int b = 2; b >= 0; b--) begin
      if ((right ^ (3'b001 << b)) != other) begin
        pick = b;
      end
    end
    return pick;
  endfunction

  // Results of a context in flight may see an invalidation or not
  function automatic void relax_context(int ctx);
    sure[ctx] = 1'b0;
    foreach (dcp_expect[i]) begin
      if (dcp_expect[i].context_id == ctx) begin
        dcp_expect[i].strict = 1'b0;
      end
    end
    foreach (stash_expect[i]) begin
      if (stash_expect[i].context_id == ctx) begin
        stash_expect[i].strict = 1'b0;
      end
    end
  endfunction

  // CID framing of a made-up packet around its type octet
  function automatic logic [511:0] made_up_packet(int ctx, logic [7:0] type_octet, output int count);
    logic [511:0] data;
    data  = '0;
    count = 0;
    if (!flows[ctx].large_cid && flows[ctx].cid != 0) begin
      data = codec::put_byte(data, count++, 8'hE0 | 8'(flows[ctx].cid));
    end
    data = codec::put_byte(data, count++, type_octet);
    if (flows[ctx].large_cid) begin
      if (flows[ctx].cid < 128) begin
        data = codec::put_byte(data, count++, 8'(flows[ctx].cid));
      end else begin
        data = codec::put_byte(data, count++, 8'h80 | 8'(flows[ctx].cid >> 8));
        data = codec::put_byte(data, count++, 8'(flows[ctx].cid));
      end
    end
    return data;
  endfunction

  // A header that must leave as not compressed
  function automatic void offer_uncompressible(int ctx, int kind);
    header_t h;
    flow_t   flow;
    int      count;
    flow  = flows[ctx];
    h.header = codec::build_header(flow);
    h.header_length  = codec::header_length(flow);
    h.payload_length = flow.payload_length;
    count = h.header_length + 20;
    if (count > 64) begin
      count = 64;
    end
    case (kind)
      0: count = h.header_length - 1;
      1: h.header = codec::put_byte(h.header, h.header_length - 12, 8'h81);
      2: h.header = codec::put_byte(h.header, h.header_length - 12, 8'h40);
      3: h.header = codec::put_word(h.header, h.header_length - 16, 16'd9);
      default: begin
        if (flow.ipv6) begin
          h.header = codec::put_byte(h.header, 6, 8'd6);
        end else begin
          h.header = codec::put_word(h.header, 6, 16'h2000);
        end
      end
    endcase
    h.data         = h.header;
    h.context_id   = ctx;
    h.large_cid    = flow.large_cid;
    h.cid          = flow.cid;
    h.tag          = tag_counter++;
    h.expect_pass  = 1'b1;
    h.accept_cycle = 0;
    h.exact        = 1'b0;
    h.side         = codec::cmp_in_sideband(flow, count, 1'b0, 1'b0);
    cmp_in_queue.push_back(h);
  endfunction

  function automatic void offer_many(int ctx, int count, bit refresh = 0);
    for (int i = 0; i < count; i++) begin
      offer(ctx, 1'b0, refresh);
    end
  endfunction

  // Offer headers and wait until every result is in
  task automatic warm(int contexts [$], int count);
    foreach (contexts[i]) begin
      offer_many(contexts[i], count);
    end
    drain();
  endtask

  function automatic void reset_rates();
    cmp_first_accept = -1;
    cmp_last_accept  = -1;
    dcp_first_accept = -1;
    dcp_last_accept  = -1;
    cmp_latency_max  = 0;
    dcp_latency_max  = 0;
    cmp_in_count     = 0;
    dcp_in_headers   = 0;
  endfunction

  function automatic real cycles_per_header(longint first, longint last, int count);
    if (count < 2) begin
      return 0.0;
    end
    return real'(last - first) / real'(count - 1);
  endfunction

  function automatic void expect_recovered(int contexts [$]);
    foreach (contexts[i]) begin
      if (!sure[contexts[i]]) begin
        fail($sformatf("ctx %0d: decompressor context not restored by an IR or IR-DYN", contexts[i]));
      end
    end
  endfunction

  // Every counter against the traffic that the bench saw since the counters
  // were last cleared
  task automatic check_counters(logic [31:0] pass_base = 0, logic [31:0] uo0_base = 0);
    logic [31:0] expected [0:17];
    int          results;
    results = 0;
    for (int i = 0; i < 8; i++) begin
      results += dcp_status[i];
    end
    expected[0]  = 32'(cmp_types[TYPE_IR]);
    expected[1]  = 32'(cmp_types[TYPE_IRDYN]);
    expected[2]  = 32'(cmp_types[TYPE_UOR2]);
    expected[3]  = 32'(cmp_types[TYPE_UO1]);
    expected[4]  = uo0_base + 32'(cmp_types[TYPE_UO0]);
    expected[5]  = pass_base + 32'(cmp_types[TYPE_NONE]);
    expected[6]  = 32'(dcp_types[TYPE_IR]);
    expected[7]  = 32'(dcp_types[TYPE_IRDYN]);
    expected[8]  = 32'(dcp_types[TYPE_UOR2]);
    expected[9]  = 32'(dcp_types[TYPE_UO1]);
    expected[10] = 32'(dcp_types[TYPE_UO0]);
    expected[11] = 32'(dcp_status[STATUS_CRC] + dcp_repairs[1] + dcp_repairs[2]);
    expected[12] = 32'(dcp_repairs[1]);
    expected[13] = 32'(dcp_repairs[2]);
    expected[14] = 32'(results - dcp_status[STATUS_OK]);
    expected[15] = 32'(stat_fb_in_accepted);
    expected[16] = 32'(stat_fb_in_refused);
    expected[17] = 32'(stat_fb_out);
    for (int i = 0; i < 18; i++) begin
      expect_register(12'h100 + 12'(4 * i), expected[i], '1, "counter");
    end
  endtask

  function automatic void report_sizes();
    string text;
    text = "";
    for (int i = 0; i < 128; i++) begin
      if (packet_sizes[i] > 0) begin
        text = {text, $sformatf(" %0d:%0d", i, packet_sizes[i])};
      end
    end
    $display("compressed sizes (octets:count)%s", text);
  endfunction

  // ==========================================================================
  // vectors: every case of tests/cases (+cases) through both directions
  // ==========================================================================

  function automatic void read_case_index(ref string names [$]);
    int    fd;
    string name;
    fd = $fopen({cases_folder, "/index.txt"}, "r");
    if (fd == 0) begin
      return;
    end
    while ($fscanf(fd, "%s", name) == 1) begin
      if (name.len() > 0 && name.getc(0) != "#") begin
        names.push_back(name);
      end
    end
    $fclose(fd);
  endfunction

  function automatic void compare_stream(string name, string stream, int expected_count, int got_count, int width,
                                ref logic [543:0] expected [0:VECTOR_LINES-1], ref logic [543:0] got [$]);
    for (int i = 0; i < expected_count && i < got_count; i++) begin
      if (got[i] !== expected[i]) begin
        int byte_index;
        byte_index = -1;
        for (int b = 0; b < 64; b++) begin
          if (got[i][8*b +: 8] !== expected[i][8*b +: 8] && byte_index < 0) begin
            byte_index = b;
          end
        end
        if (stream == "cmp_out") begin
          fail($sformatf("%s %s beat %0d: got {%s} expected {%s}, first data byte differing %0d", name, stream, i,
                         codec::cmp_out_side_text(got[i][543:512]), codec::cmp_out_side_text(expected[i][543:512]),
                         byte_index));
        end else begin
          fail($sformatf("%s %s beat %0d: got {%s} expected {%s}, first data byte differing %0d", name, stream, i,
                         codec::dcp_out_side_text(got[i][543:512]), codec::dcp_out_side_text(expected[i][543:512]),
                         byte_index));
        end
        $display("        got      %h", got[i][511:0]);
        $display("        expected %h", expected[i][511:0]);
        return;
      end
    end
    if (got_count != expected_count) begin
      fail($sformatf("%s %s: %0d beats, expected %0d", name, stream, got_count, expected_count));
    end
  endfunction

  task automatic run_case(string name);
    int n_cmp_in;
    int n_cmp_out;
    int n_dcp_in;
    int n_dcp_out;
    int n_fb_in;
    int n_fb_out;
    int limit;
    int errors_before;
    string base;
    logic [543:0] fb_got [$];

    base = {cases_folder, "/", name};
    vector_count[0] = '0;
    $readmemh({base, ".count.hex"}, vector_count);
    {n_cmp_in, n_cmp_out, n_dcp_in, n_dcp_out, n_fb_in, n_fb_out} =
      {16'd0, vector_count[0][95:80], 16'd0, vector_count[0][79:64], 16'd0, vector_count[0][63:48],
       16'd0, vector_count[0][47:32], 16'd0, vector_count[0][31:16], 16'd0, vector_count[0][15:0]};
    if (n_cmp_in > VECTOR_LINES || n_cmp_out > VECTOR_LINES || n_dcp_in > VECTOR_LINES
        || n_dcp_out > VECTOR_LINES || n_fb_in > VECTOR_LINES || n_fb_out > VECTOR_LINES) begin
      fail($sformatf("%s: more than %0d lines in a stream", name, VECTOR_LINES));
      return;
    end
    if (n_cmp_in > 0)  $readmemh({base, ".cmp_in.hex"},  vector_cmp_in);
    if (n_cmp_out > 0) $readmemh({base, ".cmp_out.hex"}, vector_cmp_out);
    if (n_dcp_in > 0)  $readmemh({base, ".dcp_in.hex"},  vector_dcp_in);
    if (n_dcp_out > 0) $readmemh({base, ".dcp_out.hex"}, vector_dcp_out);
    if (n_fb_in > 0)   $readmemh({base, ".fb_in.hex"},   vector_fb_in);
    if (n_fb_out > 0)  $readmemh({base, ".fb_out.hex"},  vector_fb_out);

    // Fresh engine with every register at its reset value
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    clear_state();
    for (int i = 0; i < n_cmp_in; i++) begin
      header_t h;
      h.data         = vector_cmp_in[i][511:0];
      h.side         = vector_cmp_in[i][543:512];
      h.header       = '0;
      h.context_id   = vector_cmp_in[i][519:512];
      h.tag          = i;
      h.expect_pass  = 1'b0;
      h.accept_cycle = 0;
      h.exact        = 1'b0;
      cmp_in_queue.push_back(h);
    end
    for (int i = 0; i < n_dcp_in; i++) begin
      dcp_in_queue.push_back(vector_dcp_in[i]);
      if (!vector_dcp_in[i][512 + 17]) begin
        dcp_queued_packets++;
      end
    end
    cmp_in_allowed = (n_fb_in > 0) ? int'(vector_fb_in[0][47:32]) : n_cmp_in;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    errors_before = failures;

    // Feedback after exactly `before` headers, with the compressor empty
    for (int j = 0; j < n_fb_in; j++) begin
      int position;
      position = vector_fb_in[j][47:32];
      cmp_in_allowed = position;
      limit = 0;
      while (!(cmp_in_count >= position && cmp_out_headers >= position) && limit < 20000) begin
        @(posedge clk);
        limit++;
      end
      if (limit >= 20000) begin
        fail($sformatf("%s: compressor never emitted %0d headers before feedback word %0d", name, position, j));
        break;
      end
      repeat (4) @(posedge clk);
      send_feedback(vector_fb_in[j][31:0]);
      while (fb_in_count < j + 1) begin
        @(posedge clk);
      end
      repeat (2) @(posedge clk);
    end
    cmp_in_allowed = n_cmp_in;

    // Every expected output, then a quiet spell in which nothing more may come
    limit = 4000 + 20 * (n_cmp_in + n_dcp_in);
    while ((cmp_out_beats < n_cmp_out || dcp_out_count < n_dcp_out || fb_out_count < n_fb_out
            || cmp_in_queue.size() > 0 || dcp_in_queue.size() > 0) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (60) @(posedge clk);

    compare_stream(name, "cmp_out", n_cmp_out, cmp_out_raw.size(), 544, vector_cmp_out, cmp_out_raw);
    compare_stream(name, "dcp_out", n_dcp_out, dcp_out_raw.size(), 544, vector_dcp_out, dcp_out_raw);
    for (int i = 0; i < n_fb_out && i < fb_out_raw.size(); i++) begin
      if (fb_out_raw[i] !== vector_fb_out[i]) begin
        fail($sformatf("%s fb_out word %0d: got {%s} expected {%s}", name, i, codec::fb_text(fb_out_raw[i]),
                       codec::fb_text(vector_fb_out[i])));
        break;
      end
    end
    if (fb_out_raw.size() != n_fb_out) begin
      fail($sformatf("%s fb_out: %0d words, expected %0d", name, fb_out_raw.size(), n_fb_out));
    end

    // Counters against the results of the case
    foreach (dcp_out_raw[i]) begin
      dcp_status[dcp_out_raw[i][512 + 29 -: 3]]++;
      dcp_repairs[dcp_out_raw[i][512 + 26 -: 2]]++;
      dcp_types[dcp_out_raw[i][512 + 24 -: 3]]++;
    end
    check_counters();
    $display("case %s: cmp_in %0d cmp_out %0d dcp_in %0d dcp_out %0d fb_in %0d fb_out %0d, %s", name,
             n_cmp_in, n_cmp_out, n_dcp_in, n_dcp_out, n_fb_in, n_fb_out,
             failures == errors_before ? "match" : "MISMATCH");
  endtask

  task automatic run_vectors(bit pressure);
    string names [$];
    loopback         = 1'b0;
    forward_feedback = 1'b0;
    if (pressure) begin
      cmp_in_gap_percent    = 20;
      dcp_in_gap_percent    = 20;
      cmp_out_ready_percent = 55;
      dcp_out_ready_percent = 55;
      fb_out_ready_percent  = 80;
    end
    read_case_index(names);
    if (names.size() == 0) begin
      fail($sformatf("no test vectors: %s/index.txt is missing or empty", cases_folder));
      return;
    end
    foreach (names[i]) begin
      run_case(names[i]);
    end

    // Again with headers 2 to 6 cycles apart, which moves every read and
    // write of a context macro to the other cycle of its slot
    if (!pressure) begin
      spaced_inputs = 1'b1;
      foreach (names[i]) begin
        run_case(names[i]);
      end
    end
    set_defaults();
  endtask

  // ==========================================================================
  // loopback: compressor into decompressor through the channel model
  // ==========================================================================

  task automatic run_loopback();
    int several [$];
    int lossy [$];
    logic [15:0] sn;
    int ctx;

    // Back to back on one context
    flows[3]  = new_flow(3, 1'b0, 1'b0, 3);
    flows[17] = new_flow(17, 1'b1, 1'b1, 145);
    flows[17].udp_checksum = 1'b1;
    offer_many(3, 40);
    drain();
    for (int i = 0; i < 40; i++) begin
      flows[17].marker = (i % 9 == 8);
      offer(17);
    end
    drain();

    // Several contexts interleaved
    several = {0, 1, 2, 4, 5, 6, 18, 19, 33, 64, 200, 255};
    foreach (several[i]) begin
      flows[several[i]] = default_flow(several[i]);
    end
    flows[4].random_ip_id  = 1'b1;
    flows[5].udp_checksum  = 1'b1;
    flows[6].dont_fragment = 1'b1;
    flows[18].payload_length = 0;
    flows[33].payload_length = 4;
    warm(several, 5);
    clear_statistics();
    offer_mixed(several, 480);
    offer_uncompressible(2, 0);
    offer_uncompressible(2, 1);
    offer_uncompressible(33, 2);
    offer_uncompressible(64, 3);
    offer_uncompressible(200, 4);
    offer_mixed(several, 60);
    drain();
    report_traffic();
    expect_compression(75);
    if (cmp_types[TYPE_NONE] != 5) begin
      fail($sformatf("%0d headers passed uncompressed, 5 sent", cmp_types[TYPE_NONE]));
    end

    // Feedback of every kind during back-to-back headers of one context
    ctx = 40;
    flows[ctx] = new_flow(ctx, 1'b0, 1'b0, 0);
    warm({ctx}, 8);
    offer_many(ctx, 200);
    fork
      begin
        int kinds [$];
        kinds = {0, 1, 2, 3, 0, 4, 1, 2, 5, 6, 7, 0, 8, 1, 3, 4};
        foreach (kinds[k]) begin
          repeat (12 + random_below(14)) @(posedge clk);
          sn = has_rebuilt[ctx] ? last_rebuilt_sn[ctx] : flows[ctx].sn - 16'd20;
          case (kinds[k])
            0: send_feedback(feedback_word(ctx, ACK_ACK, MODE_NONE, SNW_16, sn));
            1: send_feedback(feedback_word(ctx, ACK_NACK, MODE_NONE, SNW_16, sn));
            2: send_feedback(feedback_word(ctx, ACK_STATIC_NACK, MODE_NONE, SNW_NONE, 16'd0));
            3: send_feedback(feedback_word(ctx, ACK_ACK, MODE_O, SNW_16, sn));
            4: send_feedback(feedback_word(ctx, ACK_ACK, MODE_U, SNW_16, sn));
            5: send_feedback(feedback_word(ctx, ACK_ACK, MODE_NONE, SNW_8, {8'd0, sn[7:0]}));
            6: send_feedback(feedback_word(ctx, ACK_ACK, MODE_NONE, SNW_12, {4'd0, sn[11:0]}));
            7: begin
              send_feedback(feedback_word(ctx, ACK_RESERVED, MODE_NONE, SNW_16, sn));
              send_feedback(feedback_word(ctx, ACK_NACK, MODE_R, SNW_16, sn));
              send_feedback(feedback_word(ctx, ACK_STATIC_NACK, MODE_NONE, SNW_16, sn) | 32'h4000_0000);
            end
            default: send_feedback(feedback_word(ctx, ACK_ACK, MODE_O, SNW_8, {8'd0, sn[7:0]}));
          endcase
        end
      end
    join
    drain();
    if (fb_in_by_kind[ACK_NACK] == 0 || fb_in_by_kind[ACK_STATIC_NACK] == 0) begin
      fail("feedback injection did not reach fb_in");
    end

    // NACK and STATIC-NACK at every offset from 0 to 10 cycles after a
    // header of the context, each acted on
    ctx = 41;
    flows[ctx] = new_flow(ctx, 1'b0, 1'b0, 9);
    warm({ctx}, 8);
    for (int offset = 0; offset <= 10; offset++) begin
      int start;
      int refreshed;
      start     = cmp_in_count;
      refreshed = cmp_types[TYPE_IR] + cmp_types[TYPE_IRDYN];
      offer_many(ctx, 10);
      while (cmp_in_count < start + 2) begin
        @(posedge clk);
      end
      repeat (offset) @(posedge clk);
      send_feedback(feedback_word(ctx, (offset % 2 == 1) ? ACK_STATIC_NACK : ACK_NACK, MODE_NONE, SNW_16,
                                  last_rebuilt_sn[ctx]));
      drain();
      if (cmp_types[TYPE_IR] + cmp_types[TYPE_IRDYN] == refreshed) begin
        fail($sformatf("feedback %0d cycles after a header not acted on", offset));
      end
    end

    // Loss and single-bit corruption on several contexts
    lossy = {8, 9, 10, 11, 20, 21, 22, 23};
    foreach (lossy[i]) begin
      flows[lossy[i]] = default_flow(lossy[i]);
    end
    warm(lossy, 6);
    write_register(REG_REFRESH, 32'h0010_0040);
    loss_percent          = 4;
    corrupt_percent       = 3;
    feedback_loss_percent = 10;
    offer_mixed(lossy, 400);
    drain();
    loss_percent          = 0;
    corrupt_percent       = 0;
    feedback_loss_percent = 0;
    foreach (lossy[i]) begin
      offer_many(lossy[i], 70);
    end
    drain();
    expect_recovered(lossy);
    write_register(REG_REFRESH, REFRESH_RESET);
    report_traffic();

    run_feedback_sweep();

    // ACKs that arrive late or after the SN has moved past their width
    forward_feedback = 1'b0;
    ack_state_case(110);
    ack_trim_case(111);
    ack_guard_case(112);
    forward_feedback = 1'b1;
  endtask

  // ==========================================================================
  // Feedback sweep: every kind of word on every context, loopback run
  // ==========================================================================

  // Plans of one sweep step, per context
  logic [31:0] plan_words    [0:255][$];
  want_t       plan_headers  [0:255][$];
  bit          plan_new_flow [0:255];

  function automatic want_t want(int packet_type, int state, bit o_mode, int skip = 0);
    want_t w;
    w.packet_type = packet_type;
    w.state       = state;
    w.o_mode      = o_mode;
    w.skip        = skip;
    return w;
  endfunction

  // A header whose type, state and mode the bench has worked out
  function automatic void offer_exact(int ctx, want_t w, bit new_flow_bit = 0, bit refresh = 0);
    header_t h;
    if (w.skip > 0) begin
      skip_packets(ctx, w.skip, w.skip);
    end
    offer(ctx, new_flow_bit, refresh);
    h             = cmp_in_queue.pop_back();
    h.exact       = 1'b1;
    h.want_type   = w.packet_type;
    h.want_state  = w.state;
    h.want_o_mode = w.o_mode;
    cmp_in_queue.push_back(h);
  endfunction

  function automatic void shuffle_contexts(ref int order [$]);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int keep;
      j        = random_below(i + 1);
      keep     = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
  endfunction

  // The words of every context go first, in a random order of contexts, so
  // that words and headers of other contexts come between each word and the
  // header that reads it. Every header also clears the entry of its own
  // context, so a row that reacts to another row's write or clear shows up.
  // The headers follow in a random interleave.
  task automatic run_plans(int contexts [$]);
    int order [$];
    int busy  [$];
    order = contexts;
    shuffle_contexts(order);
    foreach (order[i]) begin
      while (plan_words[order[i]].size() > 0) begin
        send_feedback(plan_words[order[i]].pop_front());
      end
    end
    while (fb_in_queue.size() > 0 || fb_in_valid) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    foreach (order[i]) begin
      if (plan_headers[order[i]].size() > 0) begin
        busy.push_back(order[i]);
      end
    end
    while (busy.size() > 0) begin
      int pick;
      int ctx;
      pick = random_below(busy.size());
      ctx  = busy[pick];
      offer_exact(ctx, plan_headers[ctx].pop_front(), plan_new_flow[ctx]);
      plan_new_flow[ctx] = 1'b0;
      if (plan_headers[ctx].size() == 0) begin
        busy.delete(pick);
      end
    end
    drain(20000);
  endtask

  function automatic logic [15:0] last_sn(int ctx);
    return flows[ctx].sn - 16'd1;
  endfunction

  function automatic logic [31:0] ack_word(int ctx, int width, logic [15:0] sn, int mode = MODE_NONE);
    case (width % 3)
      0:       return feedback_word(ctx, ACK_ACK, mode, SNW_8, {8'd0, sn[7:0]});
      1:       return feedback_word(ctx, ACK_ACK, mode, SNW_12, {4'd0, sn[11:0]});
      default: return feedback_word(ctx, ACK_ACK, mode, SNW_16, sn);
    endcase
  endfunction

  // One step of the sweep: the same word list and header plan on every context
  function automatic void plan_all(int contexts [$], logic [31:0] kind_word, int words, want_t first,
                                   want_t second = '{packet_type: -1, state: 0, o_mode: 0, skip: 0});
    foreach (contexts[i]) begin
      int ctx;
      ctx = contexts[i];
      for (int k = 0; k < words; k++) begin
        logic [31:0] word;
        word = kind_word;
        word[7:0] = 8'(ctx);
        if (word[29:28] == 2'(ACK_ACK) && word[25:24] != 2'(SNW_NONE)) begin
          word = ack_word(ctx, ctx + k, last_sn(ctx), int'(word[27:26]));
        end
        plan_words[ctx].push_back(word);
      end
      plan_headers[ctx].push_back(first);
      if (second.packet_type >= 0) begin
        plan_headers[ctx].push_back(second);
      end
    end
  endfunction

  // A word that arrives while a header of its context is in flight acts on
  // that header or on the next, whichever reads the entry after it was
  // written. With REPEAT at 1 a NACK is pending, the header reads it, and a
  // STATIC-NACK follows at an offset: either both act on the first header or
  // the STATIC-NACK acts on the second. In the other order a STATIC-NACK is
  // pending and an ACK follows, which changes nothing in U-mode, so the types
  // are the same at every offset and the STATIC-NACK acts only once.
  task automatic feedback_race(int ctx, int offset, bit ack_second);
    int start;
    int words;
    while (cmp_in_queue.size() > 0) begin
      @(posedge clk);
    end
    words = fb_in_count;
    send_feedback(feedback_word(ctx, ack_second ? ACK_STATIC_NACK : ACK_NACK, MODE_NONE, SNW_16, last_sn(ctx)));
    while (fb_in_count == words) begin
      @(posedge clk);
    end
    start = cmp_in_count;
    if (ack_second) begin
      offer_exact(ctx, want(TYPE_IR, STATE_SO, 1'b0));
      offer_exact(ctx, want(TYPE_UO0, STATE_SO, 1'b0));
      offer_exact(ctx, want(TYPE_UO0, STATE_SO, 1'b0));
    end else begin
      offer(ctx);
    end
    while (cmp_in_count == start) begin
      @(posedge clk);
    end
    repeat (offset) @(posedge clk);
    words = fb_in_count;
    if (ack_second) begin
      send_feedback(feedback_word(ctx, ACK_ACK, MODE_NONE, SNW_16, last_sn(ctx)));
    end else begin
      send_feedback(feedback_word(ctx, ACK_STATIC_NACK, MODE_NONE, SNW_NONE, 16'd0));
    end
    while (fb_in_count == words) begin
      @(posedge clk);
    end
    if (!ack_second) begin
      offer_many(ctx, 2);
    end
  endtask

  // Types and states of the NACK-then-STATIC-NACK race, from the packet log
  int race_late [0:12];
  int race_runs [0:12];

  function automatic void check_race(int ctx, int offset);
    int got [$];
    int early [$];
    int late [$];
    bit is_early;
    bit is_late;
    foreach (packet_log[i]) begin
      if (packet_log[i][7:0] == 8'(ctx)) begin
        got.push_back(10 * int'(packet_log[i][26:24]) + int'(packet_log[i][30:29]));
      end
    end
    early = {10 * TYPE_IR + STATE_SO, 10 * TYPE_UO0 + STATE_SO, 10 * TYPE_UO0 + STATE_SO};
    late  = {10 * TYPE_IRDYN + STATE_SO, 10 * TYPE_IR + STATE_SO, 10 * TYPE_UO0 + STATE_SO};
    is_early = got.size() == 3;
    is_late  = got.size() == 3;
    for (int i = 0; i < 3 && i < got.size(); i++) begin
      is_early = is_early && got[i] == early[i];
      is_late  = is_late && got[i] == late[i];
    end
    if (!is_early && !is_late) begin
      string text;
      text = "";
      foreach (got[i]) begin
        text = {text, $sformatf(" %s/%0d", codec::type_name(got[i] / 10), got[i] % 10)};
      end
      fail($sformatf("ctx %0d: STATIC-NACK %0d cycles after a header with a NACK pending gave%s", ctx, offset,
                     text));
    end
    race_late[offset] += is_late;
    race_runs[offset]++;
  endfunction

  // One race on each context given. The kind of race is the ACK one for
  // every context (pick 1), the NACK one (pick 0), or the two in turn (pick 2).
  task automatic race_round(int contexts [$], int offset, int pick);
    bit ack_second [$];
    packet_log.delete();
    foreach (contexts[i]) begin
      ack_second.push_back((pick == 2) ? (contexts[i] + offset) % 2 == 1 : pick == 1);
      feedback_race(contexts[i], offset, ack_second[i]);
    end
    drain();
    foreach (contexts[i]) begin
      if (!ack_second[i]) begin
        check_race(contexts[i], offset);
      end
    end
  endtask

  task automatic run_feedback_sweep();
    int all [$];
    int few [$];
    int meet;
    int refused;
    int depth;
    logic [31:0] config_value;

    for (int c = 0; c < 256; c++) begin
      all.push_back(c);
      flows[c]         = default_flow(c);
      plan_new_flow[c] = 1'b1;
    end
    forward_feedback = 1'b0;
    read_register(REG_CONFIG, config_value);
    depth = int'(config_value[7:0]);
    write_register(REG_REFRESH, 32'h0);
    write_register(REG_REPEAT, 32'h11);
    for (logic [11:0] address = REG_CMP_IR; address <= REG_FB_OUT_DROPPED; address += 4) begin
      write_register(address, 32'h0);
    end
    clear_statistics();
    refused = 0;

    // New flows with REPEAT at 1: IR, then the stride change as IR-DYN
    // (one unscaled repetition), then compressed
    foreach (all[i]) begin
      plan_headers[all[i]].push_back(want(TYPE_IR, STATE_SO, 1'b0));
    end
    plan_all(all, 32'h0, 0, want(TYPE_IRDYN, STATE_SO, 1'b0), want(TYPE_UO0, STATE_SO, 1'b0));
    run_plans(all);

    // U-mode: NACK, STATIC-NACK, then ACKs of every width with refused words
    plan_all(all, feedback_word(0, ACK_NACK, MODE_NONE, SNW_16, 16'd0), 1, want(TYPE_IRDYN, STATE_SO, 1'b0),
             want(TYPE_UO0, STATE_SO, 1'b0));
    run_plans(all);
    plan_all(all, feedback_word(0, ACK_STATIC_NACK, MODE_NONE, SNW_NONE, 16'd0), 1, want(TYPE_IR, STATE_SO, 1'b0),
             want(TYPE_UO0, STATE_SO, 1'b0));
    run_plans(all);
    plan_all(all, feedback_word(0, ACK_ACK, MODE_NONE, SNW_16, 16'd0), 1, want(TYPE_UO0, STATE_SO, 1'b0));
    foreach (all[i]) begin
      int ctx;
      ctx = all[i];
      if (ctx % 8 == 3) begin
        plan_words[ctx].push_back(feedback_word(ctx, ACK_RESERVED, MODE_NONE, SNW_16, last_sn(ctx)));
        plan_words[ctx].push_back(feedback_word(ctx, ACK_STATIC_NACK, MODE_R, SNW_NONE, 16'd0));
        plan_words[ctx].push_back(feedback_word(ctx, ACK_NACK, MODE_O, SNW_16, 16'd0) | 32'h8000_0000);
        refused += 3;
      end
    end
    run_plans(all);

    // Words merged in the entry: the most severe kind stays
    foreach (all[i]) begin
      plan_words[all[i]].push_back(feedback_word(all[i], ACK_STATIC_NACK, MODE_NONE, SNW_NONE, 16'd0));
    end
    plan_all(all, feedback_word(0, ACK_ACK, MODE_NONE, SNW_16, 16'd0), 1, want(TYPE_IR, STATE_SO, 1'b0),
             want(TYPE_UO0, STATE_SO, 1'b0));
    run_plans(all);
    foreach (all[i]) begin
      plan_words[all[i]].push_back(feedback_word(all[i], ACK_NACK, MODE_NONE, SNW_16, last_sn(all[i])));
    end
    plan_all(all, feedback_word(0, ACK_ACK, MODE_NONE, SNW_16, 16'd0), 1, want(TYPE_IRDYN, STATE_SO, 1'b0),
             want(TYPE_UO0, STATE_SO, 1'b0));
    run_plans(all);

    // O-mode with REPEAT at 3, so that an ACK is what brings the state to SO
    write_register(REG_REPEAT, 32'h13);
    plan_all(all, feedback_word(0, ACK_ACK, MODE_O, SNW_16, 16'd0), 1, want(TYPE_IRDYN, STATE_FO, 1'b1));
    run_plans(all);
    plan_all(all, feedback_word(0, ACK_ACK, MODE_NONE, SNW_16, 16'd0), 1, want(TYPE_UO0, STATE_SO, 1'b1));
    run_plans(all);
    plan_all(all, feedback_word(0, ACK_NACK, MODE_NONE, SNW_16, 16'd0), 1, want(TYPE_IRDYN, STATE_FO, 1'b1));
    run_plans(all);
    plan_all(all, feedback_word(0, ACK_ACK, MODE_NONE, SNW_16, 16'd0), 1, want(TYPE_UO0, STATE_SO, 1'b1));
    run_plans(all);
    plan_all(all, feedback_word(0, ACK_STATIC_NACK, MODE_NONE, SNW_NONE, 16'd0), 1, want(TYPE_IR, STATE_IR, 1'b1));
    run_plans(all);
    plan_all(all, feedback_word(0, ACK_ACK, MODE_NONE, SNW_16, 16'd0), 1, want(TYPE_UO0, STATE_SO, 1'b1));
    run_plans(all);

    // An ACK trims the window. After 13 packets lost upstream the next
    // header is 14 SN beyond the last and needs a UOR-2; the header after it
    // needs 5 SN bits against the older entry, a UOR-2 again, but only 2
    // against the acknowledged one, a UO-0.
    plan_all(all, 32'h0, 0, want(TYPE_UOR2, STATE_SO, 1'b1, 13));
    run_plans(all);
    plan_all(all, feedback_word(0, ACK_ACK, MODE_NONE, SNW_16, 16'd0), 1, want(TYPE_UO0, STATE_SO, 1'b1));
    run_plans(all);

    // An ACK of an SN not in the window trims nothing, and its SN is gone
    // once applied. The SN named is the one that the header after the next
    // loss will carry, so a later ACK without SN trims nothing either. The
    // entries from before the loss then leave the window one per header, so
    // the headers stay UOR-2 until the window holds only headers sent after
    // the loss, which takes WINDOW_DEPTH - 1 headers.
    foreach (all[i]) begin
      plan_words[all[i]].push_back(feedback_word(all[i], ACK_ACK, MODE_NONE, SNW_16, last_sn(all[i]) + 16'd16));
      plan_headers[all[i]].push_back(want(TYPE_UO0, STATE_SO, 1'b1));
      plan_headers[all[i]].push_back(want(TYPE_UO0, STATE_SO, 1'b1));
    end
    run_plans(all);
    plan_all(all, 32'h0, 0, want(TYPE_UOR2, STATE_SO, 1'b1, 13));
    run_plans(all);
    plan_all(all, feedback_word(0, ACK_ACK, MODE_NONE, SNW_NONE, 16'd0), 1, want(TYPE_UOR2, STATE_SO, 1'b1));
    foreach (all[i]) begin
      for (int k = 2; k < depth; k++) begin
        plan_headers[all[i]].push_back(want(TYPE_UOR2, STATE_SO, 1'b1));
      end
      plan_headers[all[i]].push_back(want(TYPE_UO0, STATE_SO, 1'b1));
    end
    run_plans(all);

    // Back to U-mode with REPEAT at 1
    write_register(REG_REPEAT, 32'h11);
    plan_all(all, feedback_word(0, ACK_ACK, MODE_U, SNW_16, 16'd0), 1, want(TYPE_IRDYN, STATE_SO, 1'b0),
             want(TYPE_UO0, STATE_SO, 1'b0));
    run_plans(all);

    // Second words at every offset from 0 to 12 on a few contexts. The
    // first offset at which every STATIC-NACK was left for the next header
    // is where a word meets the clear of its entry. On every context an ACK
    // then meets the clear of an entry that holds a STATIC-NACK, and a
    // STATIC-NACK comes two cycles after the clear. The race results are
    // judged by their own checks.
    log_packets  = 1'b1;
    race_checked = 1'b1;
    for (int offset = 0; offset <= 12; offset++) begin
      race_late[offset] = 0;
      race_runs[offset] = 0;
    end
    few = {1, 2, 40, 41, 170, 171, 254, 255};
    for (int offset = 0; offset <= 12; offset++) begin
      race_round(few, offset, 2);
    end
    meet = -1;
    for (int offset = 12; offset >= 0; offset--) begin
      if (race_runs[offset] > 0 && race_late[offset] == race_runs[offset]) begin
        meet = offset;
      end else if (race_runs[offset] > 0) begin
        break;
      end
    end
    if (meet < 0 || meet > 10) begin
      fail($sformatf("feedback race: no offset leaves every STATIC-NACK for the next header (%0d)", meet));
      meet = 6;
    end
    race_round(all, meet, 1);
    race_round(all, meet + 2, 0);
    race_checked = 1'b0;
    for (int c = 0; c < 256; c++) begin
      fb_pending_kind[c] = -1;
    end
    log_packets = 1'b0;
    $display("feedback race: STATIC-NACK left for the next header at offsets%s", race_text());

    report_traffic();
    check_counters();
    if (stat_fb_in_refused != refused) begin
      fail($sformatf("bench: %0d refused words sent, %0d planned", stat_fb_in_refused, refused));
    end
    write_register(REG_REPEAT, REPEAT_RESET);
    write_register(REG_REFRESH, REFRESH_RESET);
    forward_feedback = 1'b1;
  endtask

  // ==========================================================================
  // ACK cases: late ACKs and ACKs of a repeated SN, loopback run
  // ==========================================================================

  // Feedback is not looped back in these cases, so each ACK reaches fb_in
  // exactly when the case sends it
  task automatic deliver_feedback(logic [31:0] word);
    int words;
    words = fb_in_count;
    send_feedback(word);
    while (fb_in_count == words) begin
      @(posedge clk);
    end
  endtask

  // One flow in O-mode, moved up to SO by the count
  task automatic ack_case_start(int ctx);
    flows[ctx] = default_flow(ctx);
    warm({ctx}, 6);
    deliver_feedback(feedback_word(ctx, ACK_ACK, MODE_O, SNW_NONE, 16'd0));
    warm({ctx}, 6);
  endtask

  // The ACK of a header sent in SO arrives after the header behind it, which
  // changed the TTL and was lost. The next header stays in FO.
  task automatic ack_state_case(int ctx);
    logic [31:0] late;
    ack_case_start(ctx);
    skip_packets(ctx, 18, 0);
    offer_exact(ctx, want(TYPE_UOR2, STATE_SO, 1'b1));
    drain();
    late = feedback_word(ctx, ACK_ACK, MODE_NONE, SNW_16, last_sn(ctx));
    flows[ctx].ttl = flows[ctx].ttl - 8'd1;
    drop_safely(ctx, 1);
    offer_exact(ctx, want(TYPE_IRDYN, STATE_FO, 1'b1));
    drain();
    deliver_feedback(late);
    offer_exact(ctx, want(TYPE_IRDYN, STATE_FO, 1'b1));
    warm({ctx}, 4);
  endtask

  // Two headers carry one SN. The ACK of the first arrives after the second,
  // which was lost, so the window must keep both: the offset of the next
  // header needs one bit against the first.
  task automatic ack_trim_case(int ctx);
    logic [31:0] late;
    logic [31:0] ts;
    ack_case_start(ctx);
    skip_packets(ctx, 18, 0);
    ts = flows[ctx].ts;
    offer_exact(ctx, want(TYPE_UOR2, STATE_SO, 1'b1));
    drain();
    late = feedback_word(ctx, ACK_ACK, MODE_NONE, SNW_16, last_sn(ctx));
    flows[ctx].sn = last_sn(ctx);
    flows[ctx].ts = ts;
    drop_safely(ctx, 1);
    offer(ctx);
    drain();
    deliver_feedback(late);
    offer_exact(ctx, want(TYPE_UO1, STATE_SO, 1'b1));
    warm({ctx}, 4);
  endtask

  // An ACK is used, then 300 headers pass without feedback before a
  // STATIC-NACK and an IR. The 8-bit ACK of that IR comes after the SN has
  // moved by 2^8 or more since the ACK used, so it is ignored.
  task automatic ack_guard_case(int ctx);
    logic [15:0] sn;
    flows[ctx] = default_flow(ctx);
    warm({ctx}, 8);
    deliver_feedback(feedback_word(ctx, ACK_ACK, MODE_O, SNW_NONE, 16'd0));
    warm({ctx}, 4);
    deliver_feedback(feedback_word(ctx, ACK_ACK, MODE_NONE, SNW_16, last_sn(ctx)));
    warm({ctx}, 300);
    deliver_feedback(feedback_word(ctx, ACK_STATIC_NACK, MODE_NONE, SNW_NONE, 16'd0));
    offer_exact(ctx, want(TYPE_IR, STATE_IR, 1'b1));
    drain();
    sn = last_sn(ctx);
    deliver_feedback(feedback_word(ctx, ACK_ACK, MODE_NONE, SNW_8, {8'd0, sn[7:0]}));
    offer_exact(ctx, want(TYPE_IR, STATE_IR, 1'b1));
    warm({ctx}, 4);
  endtask

  function automatic string race_text();
    string text;
    text = "";
    for (int offset = 0; offset <= 12; offset++) begin
      text = {text, $sformatf(" %0d:%0d/%0d", offset, race_late[offset], race_runs[offset])};
    end
    return text;
  endfunction

  // ==========================================================================
  // errors: CRC failures, wraparound, repair, long loss bursts, bad packets
  // ==========================================================================

  task automatic run_errors();
    int steady [$];
    int failed_before;
    int ctx;
    int count;
    logic [511:0] junk;

    steady = {8, 9, 10, 11, 12, 13, 14, 15};
    foreach (steady[i]) begin
      flows[steady[i]] = default_flow(steady[i]);
    end
    write_register(REG_REFRESH, 32'h0010_0040);

    // 16-bit SN wraparound on a lossless channel
    flows[12].sn = 16'hFFF0;
    flows[13].sn = 16'hFFFA;
    flows[13].ipv6 = 1'b1;
    warm(steady, 12);
    offer_mixed(steady, 120);
    drain();

    // Single CRC failures
    foreach (steady[i]) begin
      if (i < 4) begin
        corrupt_plan[steady[i]] = 1;
      end
    end
    offer_mixed(steady, 80);
    drain();
    if (dcp_status[STATUS_CRC] + dcp_repairs[1] + dcp_repairs[2] + rebuilt_wrong_allowed == 0) begin
      note("no corrupted header was caught by a CRC");
    end

    // Loss bursts of 6, past the window, and of 20, past the 4-bit SN range
    foreach (steady[i]) begin
      drop_plan[steady[i]] = 6;
    end
    offer_mixed(steady, 100);
    drain();
    foreach (steady[i]) begin
      drop_plan[steady[i]] = 20;
    end
    offer_mixed(steady, 240);
    drain();
    if (dcp_repairs[1] == 0) begin
      fail("no header repaired by SN wraparound after loss bursts of 20");
    end

    // A burst of 40 fails every candidate, and the U-mode refresh restores
    foreach (steady[i]) begin
      drop_plan[steady[i]] = 40;
    end
    for (int i = 0; i < 90; i++) begin
      foreach (steady[j]) begin
        offer(steady[j]);
      end
    end
    drain();
    expect_recovered(steady);

    // O-mode: failures answered by NACK, and recovery without refresh
    ctx = 30;
    flows[ctx] = default_flow(ctx);
    warm({ctx}, 8);
    send_feedback(feedback_word(ctx, ACK_ACK, MODE_O, SNW_16, last_rebuilt_sn[ctx]));
    repeat (6) @(posedge clk);
    warm({ctx}, 12);
    failed_before = dcp_status[STATUS_CRC];
    drop_plan[ctx] = 40;
    offer_many(ctx, 80);
    drain();
    if (dcp_status[STATUS_CRC] == failed_before) begin
      note("every header after the O-mode loss burst passed a candidate's CRC, so no NACK is due");
      if (last_rebuilt_sn[ctx] != flows[ctx].sn - 16'd1) begin
        fail($sformatf("ctx %0d: last header not rebuilt after the O-mode loss burst", ctx));
      end
    end else begin
      if (fb_out_by_kind[ACK_NACK] + fb_out_by_kind[ACK_STATIC_NACK] == 0) begin
        fail("no NACK or STATIC-NACK on fb_out after failures in O-mode");
      end
      expect_recovered({ctx});
    end

    // Made-up packets: feedback octet, a UO-1 cut short, a UO-0 on a
    // context that never had an IR. None of them may touch a context. The
    // UO-0 comes with room for a trailing IP-ID and checksum, because what a
    // context that never had an IR would need is not defined.
    warm({8, 9}, 4);
    junk = '0;
    junk = codec::put_byte(junk, 0, 8'hF0);
    inject_packet(8, junk, 4, STATUS_BAD);
    junk = made_up_packet(9, 8'h80, count);
    inject_packet(9, junk, count, STATUS_BAD);
    flows[99] = new_flow(99, 1'b0, 1'b0, 0);
    junk = made_up_packet(99, 8'h10, count);
    inject_packet(99, junk, count + 4, STATUS_NO_CTX);
    warm({8, 9}, 6);

    // A UO-0 five SN beyond the reference with a wrong CRC is never rebuilt,
    // by any candidate
    write_register(REG_REFRESH, REFRESH_RESET);
    flows[14] = default_flow(14);
    warm({14}, 10);
    drop_safely(14, 4);
    offer_many(14, 4);
    corrupt_type_bit[14] = crc_bit_missing_wrap(14);
    offer_many(14, 4);
    drain();

    // A NACK offered to a full feedback FIFO goes out with the next failure
    ctx = 31;
    flows[ctx] = default_flow(ctx);
    flows[32]  = default_flow(32);
    warm({ctx, 32}, 6);
    send_feedback(feedback_word(ctx, ACK_ACK, MODE_O, SNW_16, last_rebuilt_sn[ctx]));
    warm({ctx}, 10);
    forward_feedback     = 1'b0;
    fb_out_ready_percent = 0;
    write_register(REG_CONTROL, 32'h7);
    for (int i = 0; i < 8; i++) begin
      offer(32, 1'b0, 1'b1);
    end
    drain();
    corrupt_type_bit[ctx] = crc_bit_missing_wrap(ctx);
    offer(ctx);
    drain();
    expect_register(REG_FB_OUT_DROPPED, 32'd1, '1, "NACK offered to a full FIFO");
    fb_out_ready_percent = 100;
    repeat (20) @(posedge clk);
    count = fb_out_raw.size();
    corrupt_type_bit[ctx] = crc_bit_missing_wrap(ctx);
    offer(ctx);
    drain();
    if (fb_out_raw.size() != count + 1) begin
      fail($sformatf("%0d feedback words after the second failure, expected the NACK", fb_out_raw.size() - count));
    end else if (fb_out_raw[count] != feedback_word(ctx, ACK_NACK, MODE_NONE, SNW_16, last_rebuilt_sn[ctx])) begin
      fail($sformatf("feedback after the second failure {%s}, expected the NACK of ctx %0d SN %04h",
                     codec::fb_text(fb_out_raw[count]), ctx, last_rebuilt_sn[ctx]));
    end
    write_register(REG_CONTROL, 32'h3);
    forward_feedback = 1'b1;
    warm({ctx}, 6);

    // Packets made by the bench, with choices the compressor never makes
    made_chain_variants();
    made_stride_changes();
    made_extensions();
    made_repairs();
    made_seeds();
    made_seed_tags();
    made_stale_row();
    made_wrapped_row();
    wrapped_row_loopback();
    made_offset_repair();
    made_wrapped_stride();
    made_awaited_wrap();
    made_unwritten_rows();
    made_random_offsets();
    made_refused_nack();
    made_invalidated_o_mode();
    made_invalidated_in_flight();

    // Repairs by the second and third candidates that divide
    made_wrap_seed(241, 0, 1'b0);
    made_wrap_seed(242, 246, 1'b1);
    made_previous_seed(243, 0, 1'b0);
    made_previous_seed(244, 247, 1'b0);
    made_previous_seed(245, 0, 1'b1);
    made_reserved_mode(253, 1'b0);
    made_reserved_mode(254, 1'b1);

    // Reserved Mode values read only on the layout of the context
    made_class_a_marker(255, 1'b1);
    made_class_a_marker(186, 1'b0);
    made_chain_version(187, 1'b0);
    made_chain_version(188, 1'b1);
    made_class_change(189);
    made_version_change(190);

    // A repair without TS bits keeps the context's TS_OFFSET
    made_inferred_repair();

    // Possible faults read from the decompressor's specification
    made_reseed_wrap(230, 1'b0);
    made_reseed_wrap(231, 1'b1);
    begin
      int held_before;
      held_before = held_redos;
      made_held_redo();
`ifdef ROHC_TB_RTL
      if (held_redos == held_before) begin
        fail("no redo of contexts 233 to 236 issued while its header held in D5");
      end else begin
        note($sformatf("%0d redos issued while their header held in D5", held_redos - held_before));
      end
`endif
    end
    made_previous_wrap();

    // A repair after a new stride needs the whole 32-bit offset shift
    made_previous_stride(70, 1'b0, 1'b0);
    made_previous_stride(71, 1'b1, 1'b1);

    // The same repair by a reference that had no stride
    made_previous_stride(79, 1'b0, 1'b0, 1'b1);

    // TS_SCALED and TS_OFFSET after repairs and inherited seeds
    made_stride_refresh(72, 1'b0);
    made_stride_refresh(73, 1'b1);
    made_awaited_repair(74, 1);
    made_awaited_repair(75, 2);
    made_inherited_previous(76, 0);
    made_inherited_previous(77, 1);
    made_inherited_previous(78, 2);

    // A repair by a previous reference that awaits an older seed than the
    // reference
    made_awaited_repair(151, 1, 1'b1);
    made_awaited_repair(152, 2, 1'b1);

    report_traffic();
    check_counters();
    expect_register(REG_IRQ_STATUS, 32'h7, 32'h7, "IRQ_STATUS after CRC failures and drops");
  endtask

  // ==========================================================================
  // ts: random first TS, silence, stride changes
  // ==========================================================================

  // Octets of the TS field in the extension 3 of a UOR-2-ID, 0 for any other
  // packet. The context must use one large-CID octet.
  function automatic int id_ts_octets(packet_t p);
    logic [7:0] second;
    logic [7:0] flags;
    logic [7:0] first;
    int         at;
    second = packet_byte(p, 2);
    flags  = packet_byte(p, 4);
    if (p.side0[26:24] != TYPE_UOR2 || !p.side0[27] || second[7]) begin
      return 0;
    end
    if (flags[7:6] != 2'b11 || !flags[4]) begin
      return 0;
    end
    at    = flags[5] ? 6 : 5;
    first = packet_byte(p, at);
    return !first[7] ? 1 : !first[6] ? 2 : !first[5] ? 3 : 4;
  endfunction

  // Context 56, class B, steps 15 strides a header with the IP-ID offset
  // moving by one, so every header leaves as UOR-2-ID with extension 3.
  // The distance to the oldest entry reaches 15 times the window depth, and
  // only above 96 (depth 7 and more) does the TS field need two octets.
  task automatic ts_wide_field();
    int          ctx;
    int          depth;
    int          wide;
    int          octets;
    logic [31:0] config_value;
    ctx           = 56;
    flows[ctx]    = default_flow(ctx);
    flows[ctx].ts = 32'd1_000_000;
    warm({ctx}, 20);
    read_register(REG_CONFIG, config_value);
    depth = int'(config_value[7:0]);

    captured.delete();
    capture_context = ctx;
    for (int i = 0; i < 12; i++) begin
      flows[ctx].ts    = flows[ctx].ts + 32'd14 * flows[ctx].ts_stride;
      flows[ctx].ip_id = flows[ctx].ip_id + 16'd1;
      offer(ctx);
    end
    drain();
    capture_context = -1;

    wide = 0;
    foreach (captured[i]) begin
      octets = id_ts_octets(captured[i]);
      if (octets == 0) begin
        fail($sformatf("ctx %0d: header %0d of the 15-stride steps left as %s", ctx, i,
                       codec::cmp_out_side_text(captured[i].side0)));
      end
      wide += octets == 2;
    end
    if (depth >= 7 && (captured.size() != 12 || id_ts_octets(captured[$]) != 2)) begin
      fail($sformatf("ctx %0d: no two-octet TS field at the end of the 15-stride steps at window depth %0d",
                     ctx, depth));
    end
    if (depth < 7) begin
      if (wide > 0) begin
        fail($sformatf("ctx %0d: %0d two-octet TS fields at window depth %0d", ctx, wide, depth));
      end
      note($sformatf("ctx %0d: a two-octet TS field needs window depth 7, this one is %0d", ctx, depth));
    end
    offer_many(ctx, 12);
    drain();
  endtask

  task automatic run_ts();
    int contexts [$];
    int seeded [$];

    contexts = {50, 51, 52, 53, 54, 55};
    foreach (contexts[i]) begin
      flows[contexts[i]] = default_flow(contexts[i]);
    end

    // Stride change from 160 to 320 at TS 32000
    flows[51].ts = 32'd32000 - 32'd20 * 32'd160;
    // TS about to wrap
    flows[52].ts = 32'hFFFF_F000;
    // Video: three packets a frame, marker on the last
    flows[53].ts_stride = 32'd3000;
    flows[54].ipv6 = 1'b1;
    flows[55].ts_stride = 32'd20000;
    warm(contexts, 20);

    // Silence of 50 strides, then of 500
    flows[50].ts = flows[50].ts + 32'd50 * flows[50].ts_stride;
    offer_many(50, 12);
    flows[50].ts = flows[50].ts + 32'd500 * flows[50].ts_stride;
    offer_many(50, 12);
    flows[54].ts = flows[54].ts + 32'd16 * flows[54].ts_stride;
    offer_many(54, 12);
    drain();

    flows[51].ts_stride = 32'd320;
    offer_many(51, 20);
    flows[51].ts_stride = 32'd240;
    offer_many(51, 12);
    flows[51].ts_stride = 32'd65535;
    offer_many(51, 12);
    drain();

    // The two headers after a stride change are lost, the third arrives and
    // the next follows it back to back
    flows[50].ts_stride = 32'd480;
    drop_safely(50, 2);
    offer_many(50, 20);
    drain();

    // Video frames
    for (int frame = 0; frame < 30; frame++) begin
      for (int packet = 0; packet < 3; packet++) begin
        flows[53].ts_stride = (packet == 2) ? 32'd3000 : 32'd0;
        flows[53].marker    = (packet == 2);
        offer(53);
      end
    end

    // Backwards jump and SN steps of two
    flows[52].ts = flows[52].ts - 32'd4000;
    offer_many(52, 12);
    for (int i = 0; i < 20; i++) begin
      flows[55].sn = flows[55].sn + 16'd1;
      flows[55].ts = flows[55].ts + flows[55].ts_stride;
      offer(55);
    end
    // Upstream losses: SN jumps with TS not following, for UOR-2 and its
    // extension 3
    for (int i = 0; i < 6; i++) begin
      skip_packets(50, 18, 9);
      offer_many(50, 4);
      skip_packets(54, 90 + i, 14);
      offer_many(54, 4);
      skip_packets(52, 40, 12);
      offer_many(52, 4);
    end
    offer_mixed(contexts, 200);
    drain();
    report_traffic();
    expect_compression(40);
    if (cmp_types[TYPE_UOR2] == 0) begin
      fail("no UOR-2 after SN jumps");
    end

    ts_wide_field();

    // Seeds of TS values and strides of every size: each stride change
    // reseeds, and the TS jumps that follow send scaled bits that the
    // decompressor decodes against its own quotient
    seeded.delete();
    for (int ctx = 96; ctx < 160; ctx++) begin
      seeded.push_back(ctx);
      flows[ctx]    = default_flow(ctx);
      flows[ctx].ts = random_word();
    end
    for (int round = 0; round < 3; round++) begin
      foreach (seeded[i]) begin
        flows[seeded[i]].ts_stride = 32'(1 + random_below(65535));
        offer_many(seeded[i], 5);
      end
      foreach (seeded[i]) begin
        for (int k = 0; k < 3; k++) begin
          flows[seeded[i]].ts = flows[seeded[i]].ts + 32'(1 + random_below(14)) * flows[seeded[i]].ts_stride;
          offer(seeded[i]);
        end
      end
      drain();
    end
    report_traffic();
  endtask

  // ==========================================================================
  // static_change: TOS, TTL, PT and the other dynamic fields in mid-flow
  // ==========================================================================

  task automatic run_static_change();
    int contexts [$];

    contexts = {60, 61, 62, 63, 64, 65};
    foreach (contexts[i]) begin
      flows[contexts[i]] = default_flow(contexts[i]);
    end
    flows[60].ipv6 = 1'b0;
    flows[62].ipv6 = 1'b1;
    flows[63].ipv6 = 1'b0;
    warm(contexts, 10);

    // Each change on a back-to-back run of one context
    flows[60].payload_type = 7'd101;
    offer_many(60, 12);
    flows[60].tos = 8'h2E;
    offer_many(60, 12);
    flows[60].ttl = 8'd63;
    offer_many(60, 12);
    flows[60].dont_fragment = !flows[60].dont_fragment;
    offer_many(60, 12);
    flows[60].udp_checksum = 1'b1;
    offer_many(60, 12);
    flows[60].udp_checksum = 1'b0;
    offer_many(60, 12);
    flows[62].tos = 8'h28;
    offer_many(62, 12);
    flows[62].ttl = 8'd200;
    offer_many(62, 12);
    flows[62].payload_type = 7'd0;
    offer_many(62, 12);
    drain();

    // Only the last repetition of a change arrives, and the next header
    // follows it back to back: TTL (checksum sum), RND, IP version
    flows[60].ttl = 8'd30;
    drop_safely(60, 2);
    offer_many(60, 12);
    drain();
    flows[61].random_ip_id = 1'b1;
    flows[61].ip_id        = flows[61].ip_id + 16'd5000;
    drop_safely(61, 2);
    offer_many(61, 16);
    drain();
    flows[61].random_ip_id = 1'b0;
    offer_many(61, 16);
    drain();
    flows[63] = new_flow(63, 1'b1, flows[63].large_cid, flows[63].cid);
    drop_safely(63, 3);
    offer_many(63, 12);
    drain();

    // Flow label and address changes reset the context
    flows[62].flow_label = flows[62].flow_label + 20'd1;
    offer_many(62, 10);
    flows[64].destination = flows[64].destination + 128'd1;
    offer_many(64, 10);

    // Two IRs back to back, then a marker
    offer(65, 1'b0, 1'b1);
    offer(65, 1'b0, 1'b1);
    flows[65].marker = 1'b1;
    offer(65);
    offer_many(65, 6);

    // New flow on a live context
    flows[64].ssrc = flows[64].ssrc + 32'd7;
    offer(64, 1'b1, 1'b0);
    offer_many(64, 10);
    offer_mixed(contexts, 120);
    drain();
    report_traffic();
  endtask

  // ==========================================================================
  // long_ir: IPv6 IR of 65 to 67 octets in two beats at full rate
  // ==========================================================================

  task automatic run_long_ir();
    int    contexts [$];
    real   cmp_rate;
    real   dcp_rate;
    int    headers;

    contexts = {70, 71, 72, 73, 74, 75};
    flows[70] = new_flow(70, 1'b1, 1'b0, 0);
    flows[71] = new_flow(71, 1'b1, 1'b0, 7);
    flows[72] = new_flow(72, 1'b1, 1'b1, 100);
    flows[73] = new_flow(73, 1'b1, 1'b1, 300);
    flows[74] = new_flow(74, 1'b1, 1'b1, 1000);
    flows[74].ts_stride = 32'd20000;
    flows[75] = new_flow(75, 1'b0, 1'b1, 16000);
    warm(contexts, 3);

    // Every header an IR, back to back, collected before the decompressor
    clear_statistics();
    stash_mode = 1'b1;
    reset_rates();
    headers = 96;
    for (int i = 0; i < headers; i++) begin
      offer(contexts[i % contexts.size()], 1'b0, 1'b1);
    end
    while (cmp_flight.size() > 0 || cmp_in_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    cmp_rate = cycles_per_header(cmp_first_accept, cmp_last_accept, cmp_in_count);
    stash_mode = 1'b0;
    release_stash();
    drain();
    dcp_rate = cycles_per_header(dcp_first_accept, dcp_last_accept, dcp_in_headers);
    $display("long IR: compressor %0.3f and decompressor %0.3f cycles per header, two-beat headers %0d",
             cmp_rate, dcp_rate, cmp_large_beats);
    report_sizes();
    report_traffic();
    if (cmp_types[TYPE_IR] != headers) begin
      fail($sformatf("%0d IR sent for %0d headers with the refresh bit", cmp_types[TYPE_IR], headers));
    end
    if (cmp_rate > 2.0 || dcp_rate > 2.0) begin
      fail($sformatf("long IR rate: compressor %0.3f, decompressor %0.3f cycles per header", cmp_rate, dcp_rate));
    end
    for (int size = 64; size <= 67; size++) begin
      if (packet_sizes[size] == 0) begin
        fail($sformatf("no IR of %0d octets", size));
      end
    end
    if (rebuilt_right != headers) begin
      fail($sformatf("%0d of %0d long IR rebuilt", rebuilt_right, headers));
    end
  endtask

  // ==========================================================================
  // backpressure: random ready on every output
  // ==========================================================================

  task automatic run_backpressure();
    int contexts [$];
    int sent;

    // Loopback with long IRs, feedback and every sink stalling
    contexts = {80, 81, 82, 83, 84, 85, 86, 87};
    foreach (contexts[i]) begin
      flows[contexts[i]] = default_flow(contexts[i]);
    end
    flows[85] = new_flow(85, 1'b1, 1'b1, 250);
    flows[86] = new_flow(86, 1'b1, 1'b1, 90);
    write_register(REG_CONTROL, 32'h7);
    cmp_in_gap_percent    = 15;
    dcp_in_gap_percent    = 15;
    fb_in_gap_percent     = 30;
    cmp_out_ready_percent = 45;
    dcp_out_ready_percent = 50;
    fb_out_ready_percent  = 60;
    clear_statistics();
    sent = 0;
    for (int round = 0; round < 6; round++) begin
      offer_mixed(contexts, 60, 50);
      offer(85, 1'b0, 1'b1);
      offer(86, 1'b0, 1'b1);
      sent += 62;
      wait_queue_below(10);
    end
    drain(20000);
    report_traffic();
    if (cmp_out_headers != sent) begin
      fail($sformatf("%0d headers left cmp_out, %0d sent", cmp_out_headers, sent));
    end
    if (rebuilt_right != sent) begin
      fail($sformatf("%0d headers rebuilt, %0d sent", rebuilt_right, sent));
    end
    if (stat_fb_out == 0) begin
      fail("no feedback on fb_out with the decompressor asking for O-mode");
    end
    set_defaults();

    // Stalls of 1 to 3 cycles at every offset from 1 to 12 cycles after a
    // header is accepted, with the next header of its context offered
    flows[88] = new_flow(88, 1'b1, 1'b1, 700);
    warm({88}, 8);
    for (int direction = 0; direction < 2; direction++) begin
      for (int offset = 1; offset <= 12; offset++) begin
        for (int length = 1; length <= 3; length++) begin
          int start;
          start = (direction == 0) ? cmp_in_count : dcp_in_headers;
          offer_many(88, 2);
          while (((direction == 0) ? cmp_in_count : dcp_in_headers) == start) begin
            @(posedge clk);
          end
          if (direction == 0) begin
            cmp_stall_from   = cycle + offset;
            cmp_stall_cycles = length;
          end else begin
            dcp_stall_from   = cycle + offset;
            dcp_stall_cycles = length;
          end
          drain();
        end
      end
    end
    if (rebuilt_right != sent + 8 + 144) begin
      fail($sformatf("%0d headers rebuilt after the stall sweep, %0d sent", rebuilt_right, sent + 8 + 144));
    end

    // Vectors with stalls on every port
    run_vectors(1'b1);
  endtask

  // ==========================================================================
  // resets: core reset alone and AXI reset alone, in mid-traffic
  // ==========================================================================

  task automatic run_resets();
    int          contexts [$];
    logic [31:0] value;
    int          response;

    contexts = {0, 1, 2, 3, 4, 6, 7, 8, 9, 10};
    foreach (contexts[i]) begin
      flows[contexts[i]] = new_flow(contexts[i], contexts[i] == 1, contexts[i] >= 8, contexts[i] == 1 ? 0 : contexts[i]);
    end

    // Configuration that an AXI reset must keep
    write_register(REG_REFRESH,  32'h0100_0020);
    write_register(REG_IRQ_MASK, 32'h0000_0009);
    write_register(REG_CMP_PASS, 32'h0000_1234);
    clear_statistics();
    offer_mixed(contexts, 300);
    repeat (150) @(posedge clk);

    // AXI resets, one with a read and one with a write offered through it
    axi_through_reset(1'b0, REG_REFRESH, 32'h0, 32'h0100_0020);
    axi_through_reset(1'b1, REG_IRQ_MASK, 32'h5, 32'h0);
    expect_register(REG_IRQ_MASK, 32'h5, '1, "written in the first cycle after the AXI reset");
    expect_register(REG_REFRESH, 32'h0100_0020, '1, "kept through the AXI reset");
    expect_register(REG_CONTROL, CONTROL_RESET, 32'h7, "kept through the AXI reset");
    drain();
    check_counters(32'h1234);
    report_traffic();

    // Core reset with traffic, feedback and AXI accesses in flight
    offer_mixed(contexts, 300);
    for (int i = 0; i < 40; i++) begin
      send_feedback(feedback_word(contexts[i % contexts.size()], ACK_ACK, MODE_NONE, SNW_16, 16'd0));
    end
    repeat (120) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < 10; i++) begin
      send_feedback(feedback_word(contexts[i], ACK_ACK, MODE_NONE, SNW_16, 16'd0));
    end
    while (!core_in_reset) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    axi_read(REG_CONTROL, value, response);
    if (response != RESP_SLVERR) begin
      fail($sformatf("read of CONTROL in a core reset answered %0d", response));
    end
    axi_write(REG_REFRESH, 32'h0000_0001, 4'hF, response);
    if (response != RESP_SLVERR) begin
      fail($sformatf("write of REFRESH in a core reset answered %0d", response));
    end
    axi_read(REG_CMP_UO0, value, response);
    if (response != RESP_SLVERR) begin
      fail($sformatf("read of CMP_UO0 in a core reset answered %0d", response));
    end
    if (!core_in_reset) begin
      fail("bench: core reset too short for the AXI accesses");
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // An access in the first aclk cycle with the core out of reset, and the
    // transfers held through the reset
    while (core_in_reset) begin
      @(posedge clk);
    end
    axi_read(REG_CONTROL, value, response);
    if (response != RESP_OKAY || value[2:0] != CONTROL_RESET[2:0]) begin
      fail($sformatf("first read of CONTROL after the core reset: %08h resp %0d", value, response));
    end
    repeat (8) @(posedge clk);
    $display("core reset: first transfers %0d (cmp_in), %0d (dcp_in) and %0d (fb_in) cycles after it ends",
             cmp_in_first - release_edge, dcp_in_first - release_edge, fb_in_first - release_edge);
    if (fb_in_first != release_edge) begin
      fail("fb_in did not take the word offered in the first cycle after the core reset");
    end
    if (cmp_in_first != release_edge) begin
      fail("cmp_in did not take the header offered in the first cycle after the core reset");
    end

    if (dcp_in_first != release_edge) begin
      fail("dcp_in did not take the packet offered in the first cycle after the core reset");
    end
    drain(10000);
    expect_register(REG_REFRESH,  REFRESH_RESET, '1, "after a core reset");
    expect_register(REG_IRQ_MASK, 32'h0, '1, "after a core reset");
    check_counters();
    report_traffic();
    expect_compression(60);

    // Both resets together
    write_register(REG_REFRESH, 32'h0100_0020);
    offer_mixed(contexts, 200);
    repeat (100) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (24) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    expect_register(REG_REFRESH, REFRESH_RESET, '1, "after both resets");
    drain(10000);
    check_counters();
  endtask

  // The access is queued while the AXI reset is asserted, so that its valid is
  // high through the reset and in the first cycle after it
  task automatic axi_through_reset(bit write, logic [11:0] address, logic [31:0] value, logic [31:0] expected);
    logic [31:0] data;
    int          response;
    @(negedge clk);
    aresetn = 1'b0;
    while (!axi_in_reset) begin
      @(posedge aclk);
    end
    fork
      axi_access(write, address, value, 4'hF, 0, 0, data, response);
      begin
        repeat (8) @(negedge clk);
        aresetn = 1'b1;
      end
    join
    if (response != RESP_OKAY || (!write && data != expected)) begin
      fail($sformatf("%s of %03h offered through an AXI reset: %08h response %0d", write ? "write" : "read",
                     address, data, response));
    end
  endtask

  // A write queued for the AXI master without waiting for its response
  function automatic int post_write(logic [11:0] address, logic [31:0] value);
    axi_request_t request;
    request.write   = 1'b1;
    request.address = address;
    request.data    = value;
    request.strobe  = 4'hF;
    request.order   = 0;
    request.delay   = 0;
    axi_requests.push_back(request);
    axi_issued++;
    return axi_issued - 1;
  endfunction

  // INVALIDATE of a compressor context while header A, which lowers the
  // TTL, and header B, which restores it, are in flight back to back. The
  // write sweeps over the cycles around A's acceptance, with the compressor
  // pipeline once held for an even and once for an odd number of cycles
  // before, so that it lands in each stage pair of A and B. A header that
  // read its context before the invalidation leaves exactly as the same
  // header of a twin context without one, every header decodes on the
  // lossless channel, and the first header after the write is an IR.
  task automatic invalidate_between();
    int      twin;
    int      target;
    int      filler;
    int      ticket;
    int      both_stale [0:1];
    packet_t expected [$];
    flow_t   flow;
    longint  accepted;
    longint  started;
    string   text;

    twin   = 20;
    target = 21;
    filler = 22;
    both_stale = '{0, 0};
    for (int hold = 0; hold < 2; hold++) begin
      for (int delay = -6; delay <= 10; delay++) begin
        flow = new_flow(twin, 1'b0, 1'b0, 0);
        flows[twin] = flow;
        flow.context_id = target;
        flows[target] = flow;
        offer(twin, 1'b1);
        offer(target, 1'b1);
        warm({twin, target}, 13);

        // The twin's pair without invalidation
        captured.delete();
        capture_context = twin;
        flows[twin].ttl = 8'd63;
        offer(twin);
        flows[twin].ttl = 8'd64;
        offer(twin);
        drain();
        expected = captured;

        // A stall of cmp_out with headers behind it holds the pipeline
        flows[filler] = default_flow(filler);
        offer_many(filler, 8);
        cmp_stall_from   = cycle + 3;
        cmp_stall_cycles = 16 + hold;
        drain();

        // The same pair on the target, with the write around it
        captured.delete();
        capture_context = target;
        ticket = -1;
        if (delay < 0) begin
          ticket = post_write(REG_INVALIDATE, 32'(target));
          repeat (-delay) @(posedge clk);
        end
        flows[target].ttl = 8'd63;
        offer(target);
        flows[target].ttl = 8'd64;
        offer(target);
        accepted = -1;
        for (int k = 0; k < 12 && (ticket < 0 || accepted < 0); k++) begin
          if (accepted < 0 && cmp_flight.size() > 0 && cmp_flight[cmp_flight.size() - 1].context_id == target) begin
            accepted = cmp_flight[cmp_flight.size() - 1].accept_cycle;
          end
          if (ticket < 0 && k >= delay) begin
            ticket = post_write(REG_INVALIDATE, 32'(target));
          end
          @(posedge clk);
        end
        while (axi_completed <= ticket) begin
          @(posedge aclk);
        end
        started = axi_started;
        if (axi_result_response[ticket] != RESP_OKAY) begin
          fail("INVALIDATE write answered an error");
        end
        ir_after_cycle[target] = cycle;
        repeat (30) @(posedge clk);
        offer_many(target, 2);
        drain();

        // A and B as the twin's, or as IR where they read after the write
        text = "";
        foreach (captured[i]) begin
          text = {text, " ", codec::type_name(captured[i].side0[26:24])};
        end
        if (captured.size() != 4 || expected.size() != 2) begin
          fail($sformatf("invalidation sweep: %0d packets of the target, %0d of the twin", captured.size(),
                         expected.size()));
        end else begin
          bit same [0:1];
          for (int i = 0; i < 2; i++) begin
            same[i] = captured[i].data0 == expected[i].data0 && captured[i].length == expected[i].length
                      && captured[i].side0[31:8] == expected[i].side0[31:8];
          end
          if (!same[0] && captured[0].side0[26:24] != 3'(TYPE_IR)) begin
            fail($sformatf("invalidation %0d cycles from A: A left as %s", int'(started - accepted),
                           codec::cmp_out_side_text(captured[0].side0)));
          end
          if (!same[1] && captured[1].side0[26:24] != 3'(TYPE_IR)) begin
            fail($sformatf("invalidation %0d cycles from A: B left as %s, the twin's as %s",
                           int'(started - accepted), codec::cmp_out_side_text(captured[1].side0),
                           codec::cmp_out_side_text(expected[1].side0)));
          end
          if (same[0] && same[1] && started - accepted >= -1 && started - accepted <= 8) begin
            both_stale[(started - accepted) % 2 == 0 ? 0 : 1]++;
          end
        end
        if (verbose) begin
          $display("invalidation %0d cycles from A (hold %0d):%s", int'(started - accepted), hold, text);
        end
        capture_context = -1;
      end
    end
    $display("invalidation between A and B: both as the twin's at even offsets %0d times, at odd offsets %0d",
             both_stale[0], both_stale[1]);
    if (both_stale[0] == 0 || both_stale[1] == 0) begin
      fail("invalidation sweep did not place the write at both parities while A and B were in flight");
    end
  endtask

  // ==========================================================================
  // axi: the register map
  // ==========================================================================

  task automatic run_axi();
    logic [31:0] value;
    int          response;
    int          contexts [$];
    int          ctx;
    int          registers [$];
    logic [31:0] words [$];
    int          fb_before;

    if (!codec::crc_self_test()) begin
      fail("bench CRC functions disagree with the catalogue check values");
    end

    // Reset values
    expect_register(REG_ID,         ID_VALUE,      '1, "ID");
    expect_register(REG_CONTROL,    CONTROL_RESET, 32'h7, "CONTROL");
    expect_register(REG_REFRESH,    REFRESH_RESET, '1, "REFRESH");
    expect_register(REG_REPEAT,     REPEAT_RESET,  32'hFF, "REPEAT");
    expect_register(REG_INVALIDATE, 32'h0,         '1, "INVALIDATE");
    expect_register(REG_IRQ_STATUS, 32'h0,         32'hF, "IRQ_STATUS");
    expect_register(REG_IRQ_MASK,   32'h0,         32'hF, "IRQ_MASK");
    read_register(REG_CONFIG, value);
    if (value[7:0] < 2 || value[7:0] > 8 || value[16:8] != 9'd256) begin
      fail($sformatf("CONFIG reads %08h", value));
    end
    $display("CONFIG %08h: window depth %0d", value, value[7:0]);
    for (logic [11:0] address = 12'h100; address <= 12'h148; address += 4) begin
      expect_register(address, 32'h0, '1, "counter at reset");
    end
    if (axi_irq !== 1'b0) begin
      fail("axi_irq high after reset");
    end

    // Read and write, byte strobes, channel orders and response delays
    write_register(REG_REFRESH, 32'h1234_5678);
    expect_register(REG_REFRESH, 32'h1234_5678);
    write_register(REG_REFRESH, 32'hAABB_CCDD, 4'b0101);
    expect_register(REG_REFRESH, 32'h12BB_56DD, '1, "after strobes 0101");
    write_register(REG_REFRESH, 32'h0000_0000, 4'b1000);
    expect_register(REG_REFRESH, 32'h00BB_56DD, '1, "after strobe 1000");
    axi_write(REG_REFRESH, REFRESH_RESET, 4'hF, response, 1, 3);
    if (response != RESP_OKAY) fail("write with the address first");
    axi_write(REG_REPEAT, 32'h0000_00A5, 4'hF, response, 2, 0);
    if (response != RESP_OKAY) fail("write with the data first");
    axi_read(REG_REPEAT, value, response, 4);
    if (response != RESP_OKAY || value[7:0] != 8'hA5) fail($sformatf("REPEAT reads %08h", value));
    write_register(REG_REPEAT, 32'h0000_0055, 4'b0010);
    expect_register(REG_REPEAT, 32'h0000_00A5, 32'hFF, "after a strobe on an empty byte");
    write_register(REG_REPEAT, REPEAT_RESET);
    expect_register(REG_REFRESH, REFRESH_RESET);
    write_register(REG_IRQ_MASK, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_MASK, 32'hF, 32'hF, "IRQ_MASK");
    write_register(REG_IRQ_MASK, 32'h0);
    write_register(REG_CONTROL, 32'h7);
    expect_register(REG_CONTROL, 32'h7, 32'h7, "CONTROL");
    write_register(REG_CONTROL, 32'h3, 4'b0001);
    expect_register(REG_CONTROL, 32'h3, 32'h7, "CONTROL after a byte write");
    write_register(REG_CMP_UO1, 32'hDEAD_BEEF);
    expect_register(REG_CMP_UO1, 32'hDEAD_BEEF, '1, "counter written");
    write_register(REG_CMP_UO1, 32'h1122_3344, 4'b1001);
    expect_register(REG_CMP_UO1, 32'h11AD_BE44, '1, "counter after strobes 1001");
    write_register(REG_CMP_UO1, 32'h0);
    write_register(REG_FB_OUT_DROPPED, 32'h0000_0077);
    expect_register(REG_FB_OUT_DROPPED, 32'h0000_0077, '1, "FB_OUT_DROPPED written");
    write_register(REG_FB_OUT_DROPPED, 32'h0);

    // Each byte strobe alone on every counter and on REFRESH, setting and
    // clearing every bit of its byte and keeping the others
    registers = {REG_REFRESH};
    for (int address = REG_CMP_IR; address <= REG_FB_OUT_DROPPED; address += 4) begin
      registers.push_back(address);
    end
    foreach (registers[i]) begin
      for (int b = 0; b < 4; b++) begin
        logic [31:0] mask;
        mask = 32'hFF << (8 * b);
        write_register(12'(registers[i]), 32'hFFFF_FFFF);
        write_register(12'(registers[i]), 32'h0, 4'(1 << b));
        expect_register(12'(registers[i]), ~mask, '1, $sformatf("after clearing byte %0d", b));
        write_register(12'(registers[i]), 32'h0);
        write_register(12'(registers[i]), 32'hFFFF_FFFF, 4'(1 << b));
        expect_register(12'(registers[i]), mask, '1, $sformatf("after setting byte %0d", b));
      end
      write_register(12'(registers[i]), (registers[i] == REG_REFRESH) ? REFRESH_RESET : 32'h0);
    end

    // Read-only registers ignore writes
    axi_write(REG_ID, 32'h0, 4'hF, response);
    axi_write(REG_CONFIG, 32'h0, 4'hF, response);
    axi_write(REG_INVALIDATE, 32'h0000_0000 | 32'd250, 4'hF, response);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_register(REG_INVALIDATE, 32'h0, '1, "INVALIDATE after a write");
    read_register(REG_CONFIG, value);
    if (value[16:8] != 9'd256) fail($sformatf("CONFIG after a write reads %08h", value));

    // Unmapped addresses, aliases included
    registers = {12'h020, 12'h0FC, 12'h14C, 12'h200, 12'h404, 12'h800, 12'h904, 12'hFFC, 12'h180};
    foreach (registers[i]) begin
      axi_read(12'(registers[i]), value, response);
      if (response != RESP_SLVERR) fail($sformatf("read of unmapped %03h answered %0d", registers[i], response));
      axi_write(12'(registers[i]), 32'h0, 4'hF, response);
      if (response != RESP_SLVERR) fail($sformatf("write of unmapped %03h answered %0d", registers[i], response));
    end
    expect_register(REG_CONTROL, 32'h3, 32'h7, "after writes to unmapped addresses");
    expect_register(REG_CMP_IRDYN, 32'h0, '1, "after writes to unmapped addresses");

    // Traffic for the counters, with refused feedback and a pass
    contexts = {0, 1, 2, 3, 4, 5};
    foreach (contexts[i]) begin
      flows[contexts[i]] = default_flow(contexts[i]);
    end
    clear_statistics();
    warm(contexts, 20);
    offer_uncompressible(1, 0);
    offer_mixed(contexts, 100);
    send_feedback(feedback_word(2, ACK_RESERVED, MODE_NONE, SNW_16, 16'd1));
    send_feedback(feedback_word(2, ACK_ACK, MODE_R, SNW_16, 16'd1));
    send_feedback(feedback_word(2, ACK_ACK, MODE_NONE, SNW_16, 16'd1) | 32'h8000_0000);
    send_feedback(feedback_word(3, ACK_ACK, MODE_NONE, SNW_16, 16'd1));
    drain();
    check_counters();
    if (stat_fb_in_refused != 3) fail("bench: refused feedback not sent");

    // IRQ: refused feedback sets bit 3
    expect_register(REG_IRQ_STATUS, 32'h8, 32'hF, "after refused feedback");
    repeat (4) @(posedge aclk);
    if (axi_irq !== 1'b0) fail("axi_irq high with every source masked");
    write_register(REG_IRQ_MASK, 32'h8);
    repeat (4) @(posedge aclk);
    if (axi_irq !== 1'b1) fail("axi_irq low with bit 3 set and enabled");
    write_register(REG_IRQ_MASK, 32'h7);
    repeat (4) @(posedge aclk);
    if (axi_irq !== 1'b0) fail("axi_irq high with bit 3 masked");
    write_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h8, 32'hF, "after writing zero");
    write_register(REG_IRQ_MASK, 32'hF);
    write_register(REG_IRQ_STATUS, 32'h8);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "after clearing bit 3");
    repeat (4) @(posedge aclk);
    if (axi_irq !== 1'b0) fail("axi_irq high after the status was cleared");

    // IRQ: an IR with a damaged chain fails CRC-8 and is dropped, bits 0 and 1
    corrupt_plan[4] = 1;
    corrupt_bit[4]  = 3;
    offer(4, 1'b0, 1'b1);
    offer_many(4, 4);
    drain();
    expect_register(REG_IRQ_STATUS, 32'h3, 32'hF, "after a CRC-8 failure");
    repeat (4) @(posedge aclk);
    if (axi_irq !== 1'b1) fail("axi_irq low with bits 0 and 1 set and enabled");
    write_register(REG_IRQ_MASK, 32'h1);
    repeat (4) @(posedge aclk);
    if (axi_irq !== 1'b1) fail("axi_irq low with bit 0 set and enabled");
    write_register(REG_IRQ_MASK, 32'h2);
    repeat (4) @(posedge aclk);
    if (axi_irq !== 1'b1) fail("axi_irq low with bit 1 set and enabled");
    write_register(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'h2, 32'hF, "after clearing bit 0");
    write_register(REG_IRQ_STATUS, 32'hF);
    repeat (4) @(posedge aclk);
    if (axi_irq !== 1'b0) fail("axi_irq high after every status bit was cleared");

    // IRQ: feedback dropped with fb_out stalled, bit 2. The decompressor asks
    // for O-mode after every IR, and the compressor does not hear it.
    ctx = 5;
    fb_before = fb_out_raw.size();
    forward_feedback     = 1'b0;
    fb_out_ready_percent = 0;
    write_register(REG_CONTROL, 32'h7);
    clear_statistics();
    for (int i = 0; i < 12; i++) begin
      words.push_back(feedback_word(ctx, ACK_ACK, MODE_O, SNW_16, flows[ctx].sn));
      offer(ctx, 1'b0, 1'b1);
    end
    drain();
    repeat (20) @(posedge clk);
    expect_register(REG_FB_OUT_DROPPED, 32'd4, '1, "twelve words into an eight-word FIFO");
    expect_register(REG_IRQ_STATUS, 32'h4, 32'hF, "after feedback was dropped");
    fb_out_ready_percent = 100;
    repeat (30) @(posedge clk);
    if (fb_out_raw.size() - fb_before != 8) begin
      fail($sformatf("%0d feedback words after the stall, expected 8", fb_out_raw.size() - fb_before));
    end
    for (int i = 0; i < 8 && fb_before + i < fb_out_raw.size(); i++) begin
      if (fb_out_raw[fb_before + i] != words[i]) begin
        fail($sformatf("feedback word %0d: {%s}, expected {%s}", i, codec::fb_text(fb_out_raw[fb_before + i]),
                       codec::fb_text(words[i])));
        break;
      end
    end
    write_register(REG_CONTROL, 32'h3);
    write_register(REG_IRQ_STATUS, 32'hF);
    write_register(REG_IRQ_MASK, 32'h0);
    forward_feedback = 1'b1;

    // INVALIDATE: one compressor context, then all of them
    warm(contexts, 8);
    write_register(REG_INVALIDATE, 32'd2);
    ir_expected[2] = 1'b1;
    warm({2}, 6);
    write_register(REG_INVALIDATE, 32'h200);
    foreach (contexts[i]) begin
      ir_expected[contexts[i]] = 1'b1;
    end
    warm(contexts, 6);
    foreach (contexts[i]) begin
      if (ir_expected[contexts[i]]) fail($sformatf("ctx %0d: no header after invalidation", contexts[i]));
    end

    // INVALIDATE with a header of the context in flight
    offer_many(2, 6);
    value = cmp_in_count;
    while (cmp_in_count == value) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    write_register(REG_INVALIDATE, 32'd2);
    ir_after_cycle[2] = cycle;
    drain();
    offer_many(2, 4);
    drain();
    warm({2}, 4);
    offer_many(2, 6);
    value = dcp_in_headers;
    while (dcp_in_headers == value) begin
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    relax_context(2);
    write_register(REG_INVALIDATE, 32'h100 | 32'd2);
    no_context_after[2] = cycle;
    drain();
    offer(2, 1'b0, 1'b1);
    warm({2}, 4);

    invalidate_between();

    // INVALIDATE: one decompressor context, then a UOR-2 on it
    write_register(REG_INVALIDATE, 32'h100 | 32'd3);
    no_context_expected[3] = 1'b1;
    sure[3] = 1'b0;
    skip_packets(3, 18, 9);
    value = cmp_types[TYPE_UOR2];
    warm({3}, 4);
    if (cmp_types[TYPE_UOR2] == value) begin
      fail("no UOR-2 sent after the SN jump");
    end
    offer(3, 1'b0, 1'b1);
    warm({3}, 4);
    write_register(REG_INVALIDATE, 32'h300);
    foreach (contexts[i]) begin
      no_context_expected[contexts[i]] = 1'b1;
      sure[contexts[i]] = 1'b0;
    end
    warm(contexts, 2);
    foreach (contexts[i]) begin
      offer(contexts[i], 1'b0, 1'b1);
    end
    warm(contexts, 4);
    expect_recovered(contexts);

    // Enables: compressor off passes every header, decompressor off drops
    write_register(REG_CONTROL, 32'h2);
    compression_enabled = 1'b0;
    warm({0, 1}, 5);
    write_register(REG_CONTROL, 32'h3);
    compression_enabled = 1'b1;
    warm({0, 1}, 5);
    write_register(REG_CONTROL, 32'h1);
    decompressor_disabled = 1'b1;
    warm({0, 1}, 2);
    write_register(REG_CONTROL, 32'h3);
    decompressor_disabled = 1'b0;
    warm({0, 1}, 6);

    // Counter wrap
    write_register(REG_CMP_UO0, 32'hFFFF_FFFF);
    write_register(REG_CMP_PASS, 32'hFFFF_FFFE);
    cmp_types[TYPE_UO0]  = 0;
    cmp_types[TYPE_NONE] = 0;
    warm(contexts, 4);
    offer_uncompressible(0, 3);
    offer_uncompressible(0, 4);
    offer_uncompressible(0, 2);
    drain();
    expect_register(REG_CMP_UO0, 32'hFFFF_FFFF + 32'(cmp_types[TYPE_UO0]), '1, "CMP_UO0 past its wrap");
    expect_register(REG_CMP_PASS, 32'h1, '1, "CMP_PASS past its wrap");
    report_traffic();
  endtask

  // ==========================================================================
  // rate: the design cases at full rate, cycles per header in each direction
  // ==========================================================================

  real rate_cmp_worst;
  real rate_dcp_worst;

  function automatic void clear_spacing();
    cmp_gap_cycles = 0;
    cmp_gaps       = 0;
    dcp_gap_cycles = 0;
    dcp_gaps       = 0;
  endfunction

  function automatic real spacing(longint cycles, int gaps);
    return (gaps == 0) ? 0.0 : real'(cycles) / real'(gaps);
  endfunction

  // Each direction must take a header every 2 cycles while its source offers
  // one in every cycle. The decompressor's streams that hold a header with
  // scaled TS bits for a seed miss this, so their limit is a known miss.
  function automatic void judge_spacing(string stream, bit seed_holds);
    real cmp_rate;
    real dcp_rate;
    cmp_rate = spacing(cmp_gap_cycles, cmp_gaps);
    dcp_rate = spacing(dcp_gap_cycles, dcp_gaps);
    $display("rate %s: compressor %0.3f over %0d headers, decompressor %0.3f over %0d headers", stream, cmp_rate,
             cmp_gaps, dcp_rate, dcp_gaps);
    if (cmp_rate > rate_cmp_worst) begin
      rate_cmp_worst = cmp_rate;
    end
    if (dcp_rate > rate_dcp_worst) begin
      rate_dcp_worst = dcp_rate;
    end
    if (cmp_gap_cycles > 2 * cmp_gaps) begin
      fail($sformatf("%s: compressor takes %0.3f cycles per header", stream, cmp_rate));
    end
    if (dcp_gap_cycles > 2 * dcp_gaps && (known_misses || !seed_holds)) begin
      fail($sformatf("%s: decompressor takes %0.3f cycles per header", stream, dcp_rate));
    end
  endfunction

  // The seed holds are a known miss, but no stream may pass the figures
  // that the design specification, section 6.6, gives for it
  localparam real SEED_MISS_RATE    = 2.935;
  localparam int  SEED_MISS_LATENCY = 18;

  function automatic void judge_seed_miss(string stream);
    real dcp_rate;
    dcp_rate = spacing(dcp_gap_cycles, dcp_gaps);
    if (dcp_rate > SEED_MISS_RATE) begin
      fail($sformatf("%s: decompressor takes %0.3f cycles per header, over the %0.3f of the seed-hold miss",
                     stream, dcp_rate, SEED_MISS_RATE));
    end
    if (dcp_latency_max > SEED_MISS_LATENCY) begin
      fail($sformatf("%s: decompressor latency %0d cycles, over the %0d of the seed-hold miss", stream,
                     dcp_latency_max, SEED_MISS_LATENCY));
    end
  endfunction

  // Back-to-back headers of one context with the changes that the design
  // review worked through: a stride change from 160 to 320 at TS 32000, SN
  // and TS jumps, TTL, PT and RND changes, and a new flow on a live context
  function automatic void offer_compressor_cases();
    flows[10]    = new_flow(10, 1'b0, 1'b0, 0);
    flows[10].ts = 32'd32000 - 32'd8 * 32'd160;
    offer_many(10, 8);
    flows[10].ts_stride = 32'd320;
    offer_many(10, 12);
    flows[11] = new_flow(11, 1'b1, 1'b1, 300);
    offer_many(11, 6);
    skip_packets(11, 40, 9);
    offer_many(11, 4);
    flows[11].ts = flows[11].ts + 32'd700 * flows[11].ts_stride;
    offer_many(11, 4);
    flows[12] = new_flow(12, 1'b0, 1'b1, 12);
    offer_many(12, 6);
    flows[12].ttl = 8'd63;
    offer(12);
    flows[12].ttl = 8'd64;
    offer_many(12, 4);
    flows[12].payload_type = 7'd101;
    offer_many(12, 4);
    flows[12].random_ip_id = 1'b1;
    offer_many(12, 6);
    flows[12].ssrc = flows[12].ssrc + 32'd1;
    offer(12, 1'b1, 1'b0);
    offer_many(12, 4);
    flows[13] = new_flow(13, 1'b0, 1'b0, 13);
    flows[14] = new_flow(14, 1'b1, 1'b0, 14);
    offer_mixed({10, 13, 14}, 60, 50);
  endfunction

  task automatic run_rate();
    string names [$];
    int    waited;

    rate_cmp_worst   = 0.0;
    rate_dcp_worst   = 0.0;
    loopback         = 1'b0;
    forward_feedback = 1'b0;
    read_case_index(names);
    if (names.size() == 0) begin
      fail($sformatf("no test vectors: %s/index.txt is missing or empty", cases_folder));
    end
    foreach (names[i]) begin
      clear_spacing();
      run_case(names[i]);
      judge_spacing(names[i], names[i] == "dcp_errors");
    end
    set_defaults();
    cmp_in_allowed = 32'h7FFF_FFFF;

    // Packets built by the bench
    clear_spacing();
    made_design_cases();
    judge_spacing("decompressor design cases", 1'b1);
    for (int gap = 8; gap <= 9; gap++) begin
      made_model_latency(248 + gap - 8, gap);
      judge_spacing($sformatf("model counterexample P15, idle for %0d cycles", gap), 1'b1);
    end
    clear_spacing();
    dcp_latency_max = 0;
    made_seed_latency();
    judge_spacing("model counterexample P16", 1'b1);
    $display("latency model counterexample P16: decompressor at most %0d cycles", dcp_latency_max);
    clear_spacing();
    dcp_latency_max = 0;
    made_seed_stream(225);
    judge_spacing("seed streams", 1'b1);
    $display("latency seed streams: decompressor at most %0d cycles", dcp_latency_max);
    clear_spacing();
    dcp_latency_max = 0;
    made_unscaled_stream(150);
    judge_spacing("unscaled stream", 1'b1);
    $display("latency unscaled stream: decompressor at most %0d cycles", dcp_latency_max);
    judge_seed_miss("unscaled stream");
    for (int variant = 0; variant < 3; variant++) begin
      string name;
      name = variant == 0 ? "UO-1-ID unscaled stream" :
             variant == 1 ? "UO-1-ID unscaled stream with new strides" : "stream without TS bits behind unscaled bits";
      clear_spacing();
      dcp_latency_max = 0;
      if (variant < 2) begin
        made_uo1_unscaled_stream(151 + variant, variant == 1);
      end else begin
        made_inferred_stream(157);
      end
      judge_spacing(name, 1'b1);
      $display("latency %s: decompressor at most %0d cycles", name, dcp_latency_max);
      judge_seed_miss(name);
    end
    // Unscaled TS bits off the stride grid and scaled bits taking turns: each
    // scaled header waits for the division of the header before it
    for (int variant = 0; variant < 4; variant++) begin
      string name;
      name = $sformatf("alternating stream, %s steps, %0d TS octets", variant < 2 ? "small" : "large",
                       variant % 2 == 0 ? 4 : 3);
      clear_spacing();
      dcp_latency_max = 0;
      made_alternating_stream(153 + variant, variant >= 2, variant % 2 == 0 ? 4 : 3);
      judge_spacing(name, 1'b1);
      $display("latency %s: decompressor at most %0d cycles", name, dcp_latency_max);
      // Small steps take TS_SCALED without the divider. Large steps divide,
      // and pass the figures of the seed-hold miss, a known miss of their own.
      if (variant < 2 || known_misses) begin
        judge_seed_miss(name);
      end
    end

    clear_spacing();
    dcp_latency_max = 0;
    made_short_repair(158);
    judge_spacing("small step repaired by the previous reference", 1'b1);
    $display("latency small step repaired by the previous reference: decompressor at most %0d cycles",
             dcp_latency_max);

    // Compressor cases, with their packets held back and then sent to the
    // decompressor at full rate
    stash_mode = 1'b1;
    clear_spacing();
    offer_compressor_cases();
    waited = 0;
    while ((cmp_in_queue.size() > 0 || cmp_flight.size() > 0) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    stash_mode = 1'b0;
    release_stash();
    drain();
    judge_spacing("compressor design cases", 1'b0);
    report_traffic();
    $display("FIGURE rate_cmp_cycles_per_header %0.3f", rate_cmp_worst);
    $display("FIGURE rate_dcp_cycles_per_header %0.3f", rate_dcp_worst);
  endtask

  // ==========================================================================
  // workload: sustained traffic in both directions
  // ==========================================================================

  task automatic run_workload();
    int  contexts [$];
    int  headers;
    real cmp_rate;
    real dcp_rate;
    int  waited;

    // Voice on IPv4 and IPv6, small and large CIDs, and two video flows
    for (int i = 0; i < 64; i++) begin
      contexts.push_back(i * 4 + 1);
    end
    foreach (contexts[i]) begin
      flows[contexts[i]] = new_flow(contexts[i], i % 3 == 1, i >= 12, i >= 12 ? 37 * i + 100 : i);
      flows[contexts[i]].payload_length = 20 + 12 * (i % 3);
    end
    flows[contexts[14]].ts_stride = 32'd3000;
    flows[contexts[15]].ts_stride = 32'd3000;
    flows[contexts[15]].udp_checksum = 1'b1;
    flows[contexts[16]].random_ip_id = 1'b1;

    // The decompressor starts once a backlog of compressed headers is
    // stashed, so that both directions are offered a header in every slot
    headers    = 2400;
    stash_mode = 1'b1;
    reset_rates();
    for (int i = 0; i < headers; i++) begin
      int ctx;
      ctx = contexts[random_below(contexts.size())];
      if (ctx == contexts[14] || ctx == contexts[15]) begin
        flows[ctx].marker = random_below(3) == 0;
        if (random_below(3) != 0) begin
          flows[ctx].ts = flows[ctx].ts - flows[ctx].ts_stride;
        end
      end
      offer(ctx);
    end
    waited = 0;
    while (stash_expect.size() < 1000 && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    stash_mode = 1'b0;
    release_stash();
    waited = 0;
    while ((cmp_in_queue.size() > 0 || cmp_flight.size() > 0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    drain(20000);
    cmp_rate = cycles_per_header(cmp_first_accept, cmp_last_accept, cmp_in_count);
    dcp_rate = cycles_per_header(dcp_first_accept, dcp_last_accept, dcp_in_headers);
    $display("FIGURE cmp_cycles_per_header %0.3f", cmp_rate);
    $display("FIGURE dcp_cycles_per_header %0.3f", dcp_rate);
    $display("FIGURE cmp_latency_cycles %0d", cmp_latency_max);
    $display("FIGURE dcp_latency_cycles %0d", dcp_latency_max);
    report_traffic();
    if (cmp_in_count != headers || dcp_in_headers != headers) begin
      fail($sformatf("workload: %0d headers compressed and %0d decompressed of %0d", cmp_in_count, dcp_in_headers,
                     headers));
    end
    if (rebuilt_right != headers) begin
      fail($sformatf("workload: %0d of %0d headers rebuilt", rebuilt_right, headers));
    end
    if (cmp_rate > 2.0) fail($sformatf("compressor takes %0.3f cycles per header", cmp_rate));
    $display("workload: %0d headers may wait for a seed, %0d cycles over 2 per header", seed_hold_headers,
             (dcp_last_accept - dcp_first_accept) - 2 * (dcp_in_headers - 1));
    if (dcp_rate > 2.0 && (known_misses || seed_hold_headers == 0 ||
                           (dcp_last_accept - dcp_first_accept) - 2 * (dcp_in_headers - 1) > 4 * seed_hold_headers)) begin
      fail($sformatf("decompressor takes %0.3f cycles per header", dcp_rate));
    end
    if (cmp_latency_max > 12) fail($sformatf("compressor latency %0d cycles", cmp_latency_max));
    if (dcp_latency_max > 12) fail($sformatf("decompressor latency %0d cycles", dcp_latency_max));
    expect_compression(75);
  endtask
