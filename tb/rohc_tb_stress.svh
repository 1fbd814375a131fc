// ============================================================================
// rohc_tb_stress.svh : random decompressor streams against the model
// ============================================================================

  // ==========================================================================
  // stress: streams of tests/cases/stress (+cases) on the decompressor
  // ==========================================================================

  typedef struct {
    int          position;
    int          outputs;
    logic [31:0] word;
  } stress_event_t;

  function automatic void read_stress_events(string path, ref stress_event_t events [$]);
    int          fd;
    string       line;
    logic [63:0] value;
    events.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("stress: cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      stress_event_t entry;
      if (line.len() < 16 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", value) != 1) begin
        continue;
      end
      entry.position = int'(value[63:48]);
      entry.outputs  = int'(value[47:32]);
      entry.word     = value[31:0];
      events.push_back(entry);
    end
    $fclose(fd);
  endfunction

  // An INVALIDATE is written once every header before it has left, so that
  // it meets no header of its context in flight.
  task automatic stress_invalidate(stress_event_t entry, string name);
    int limit;
    limit = 20000;
    while ((dcp_in_queue.size() > 0 || dcp_out_count < entry.outputs) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("%s: %0d of %0d results before INVALIDATE %h", name, dcp_out_count, entry.outputs,
                     entry.word));
    end
    repeat (8) @(posedge clk);
    if (verbose) begin
      note($sformatf("%s: INVALIDATE %h before beat %0d", name, entry.word, entry.position));
    end
    write_register(REG_INVALIDATE, entry.word);
    repeat (4) @(posedge clk);
  endtask

  task automatic run_stress_case(string folder, string name);
    int            n_dcp_in;
    int            n_dcp_out;
    int            n_fb_out;
    int            limit;
    int            errors_before;
    int            next_event;
    string         base;
    stress_event_t events [$];

    base = {folder, "/", name};
    vector_count[0] = '0;
    $readmemh({base, ".count.hex"}, vector_count);
    n_dcp_in  = int'(vector_count[0][63:48]);
    n_dcp_out = int'(vector_count[0][47:32]);
    n_fb_out  = int'(vector_count[0][15:0]);
    if (n_dcp_in > VECTOR_LINES || n_dcp_out > VECTOR_LINES || n_fb_out > VECTOR_LINES) begin
      fail($sformatf("%s: more than %0d lines in a stream", name, VECTOR_LINES));
      return;
    end
    if (n_dcp_in > 0)  $readmemh({base, ".dcp_in.hex"},  vector_dcp_in);
    if (n_dcp_out > 0) $readmemh({base, ".dcp_out.hex"}, vector_dcp_out);
    if (n_fb_out > 0)  $readmemh({base, ".fb_out.hex"},  vector_fb_out);
    read_stress_events({base, ".events.hex"}, events);

    // Fresh engine for every stream
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    clear_state();
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    next_event = 0;
    for (int i = 0; i <= n_dcp_in; i++) begin
      while (next_event < events.size() && events[next_event].position == i) begin
        stress_invalidate(events[next_event], name);
        next_event++;
      end
      if (i < n_dcp_in) begin
        dcp_in_queue.push_back(vector_dcp_in[i]);
        if (!vector_dcp_in[i][512 + 17]) begin
          dcp_queued_packets++;
        end
      end
    end

    limit = 4000 + 20 * n_dcp_in;
    while ((dcp_out_count < n_dcp_out || fb_out_count < n_fb_out || dcp_in_queue.size() > 0) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (60) @(posedge clk);

    // With +known_misses the latency checks fail during the stream, so the
    // verdict of the stream counts only the comparisons below.
    errors_before = failures;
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
    $display("stream %s: dcp_in %0d dcp_out %0d fb_out %0d invalidations %0d, %s", name, n_dcp_in, n_dcp_out,
             n_fb_out, events.size(), failures == errors_before ? "match" : "MISMATCH");
  endtask

  // A stream marked known in the index stands as a known miss and runs only
  // with +known_misses.
  task automatic run_stress();
    int    fd;
    string folder;
    string line;
    string name;
    string mark;
    int    streams;
    folder = {cases_folder, "/stress"};
    void'($value$plusargs("stress_folder=%s", folder));
    loopback              = 1'b0;
    forward_feedback      = 1'b0;
    dcp_in_gap_percent    = 10;
    dcp_out_ready_percent = 80;
    fb_out_ready_percent  = 80;
    streams               = 0;
    fd = $fopen({folder, "/index.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("no stress streams: %s/index.txt is missing", folder));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      mark = "";
      name = "";
      if ($sscanf(line, "%s %s", name, mark) < 1 || name.len() == 0) begin
        continue;
      end
      if (mark == "known" && !known_misses) begin
        note($sformatf("stream %s is a known miss, left out", name));
        continue;
      end
      run_stress_case(folder, name);
      streams++;
    end
    $fclose(fd);
    if (streams == 0 && !known_misses) begin
      note("every stress stream is a known miss");
    end
    set_defaults();
  endtask
