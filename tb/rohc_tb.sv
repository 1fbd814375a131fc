// ============================================================================
// rohc_tb.sv : self-checking top-level testbench of rohc_top
// ============================================================================

`timescale 1ns/1ps

// Checks on names inside the RTL, left out of netlist runs
`ifdef ROHC_TB_RTL
`include "rohc_tb_redo_check.svh"
`endif

module rohc_tb;

  import rohc_tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns;
  logic clk;
  logic aclk;

  // aclk toggles on every clk rising edge, so its rising edges fall on every
  // other clk rising edge.
  initial begin
    period_ns = 1.085069;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Engine ports
  // ==========================================================================

  logic         rst_n;
  logic         aresetn;

  logic         cmp_in_valid;
  logic         cmp_in_ready;
  logic [511:0] cmp_in_data;
  logic [31:0]  cmp_in_side;
  logic         cmp_out_valid;
  logic         cmp_out_ready;
  logic [511:0] cmp_out_data;
  logic [31:0]  cmp_out_side;

  logic         dcp_in_valid;
  logic         dcp_in_ready;
  logic [511:0] dcp_in_data;
  logic [31:0]  dcp_in_side;
  logic         dcp_out_valid;
  logic         dcp_out_ready;
  logic [511:0] dcp_out_data;
  logic [31:0]  dcp_out_side;

  logic         fb_in_valid;
  logic         fb_in_ready;
  logic [31:0]  fb_in_data;
  logic         fb_out_valid;
  logic         fb_out_ready;
  logic [31:0]  fb_out_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // ROHC_TB_WINDOW_DEPTH runs the bench at another window depth
  rohc_top
`ifdef ROHC_TB_WINDOW_DEPTH
    #(.WINDOW_DEPTH (`ROHC_TB_WINDOW_DEPTH))
`endif
  dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .cmp_in_valid  (cmp_in_valid),
    .cmp_in_ready  (cmp_in_ready),
    .cmp_in_data   (cmp_in_data),
    .cmp_in_side   (cmp_in_side),
    .cmp_out_valid (cmp_out_valid),
    .cmp_out_ready (cmp_out_ready),
    .cmp_out_data  (cmp_out_data),
    .cmp_out_side  (cmp_out_side),
    .dcp_in_valid  (dcp_in_valid),
    .dcp_in_ready  (dcp_in_ready),
    .dcp_in_data   (dcp_in_data),
    .dcp_in_side   (dcp_in_side),
    .dcp_out_valid (dcp_out_valid),
    .dcp_out_ready (dcp_out_ready),
    .dcp_out_data  (dcp_out_data),
    .dcp_out_side  (dcp_out_side),
    .fb_in_valid   (fb_in_valid),
    .fb_in_ready   (fb_in_ready),
    .fb_in_data    (fb_in_data),
    .fb_out_valid  (fb_out_valid),
    .fb_out_ready  (fb_out_ready),
    .fb_out_data   (fb_out_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reset models
  // ==========================================================================

  // Each internal reset follows its input through two flops of its own clock.
  // in_reset is the internal reset as the engine must see it, and quiet
  // covers every cycle that a reset can touch.
  logic core_sync1;
  logic core_sync2;
  logic core_sync3;
  logic axi_sync1;
  logic axi_sync2;
  logic axi_sync3;
  logic judge;
  logic axi_judge;

  always @(posedge clk) begin
    if (verbose && (!rst_n || !core_sync3)) begin
      $display("clk cycle %0d: rst_n %0d sync %0d%0d cmp_in %0d%0d dcp_in %0d%0d fb_in %0d%0d cmp_out %0d dcp_out %0d fb_out %0d",
               cycle, rst_n, core_sync1, core_sync2, cmp_in_valid, cmp_in_ready, dcp_in_valid, dcp_in_ready,
               fb_in_valid, fb_in_ready, cmp_out_valid, dcp_out_valid, fb_out_valid);
    end
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
  end

  always @(posedge aclk) begin
    if (verbose && (!aresetn || !axi_sync3)) begin
      $display("aclk cycle %0d: aresetn %0d sync %0d%0d ar %0d%0d aw %0d%0d w %0d%0d r %0d%0d b %0d%0d", cycle,
               aresetn, axi_sync1, axi_sync2, axi_arvalid, axi_arready, axi_awvalid, axi_awready, axi_wvalid,
               axi_wready, axi_rvalid, axi_rready, axi_bvalid, axi_bready);
    end
    axi_sync1 <= aresetn;
    axi_sync2 <= axi_sync1;
    axi_sync3 <= axi_sync2;
  end

  wire core_in_reset = !core_sync2;
  wire core_quiet    = !rst_n || !core_sync1 || !core_sync2 || !core_sync3;
  wire axi_in_reset  = !axi_sync2;
  wire axi_quiet     = !aresetn || !axi_sync1 || !axi_sync2 || !axi_sync3;

  // ==========================================================================
  // Handshake checks
  // ==========================================================================

  int check_failures [0:10];

  rohc_tb_handshake u_check_cmp_in (
    .clk (clk), .judge (judge), .quiet (core_quiet), .in_reset (core_in_reset),
    .engine_drives_valid (1'b0), .valid (cmp_in_valid), .ready (cmp_in_ready),
    .data ({cmp_in_side, cmp_in_data}), .failures (check_failures[0])
  );

  rohc_tb_handshake u_check_cmp_out (
    .clk (clk), .judge (judge), .quiet (core_quiet), .in_reset (core_in_reset),
    .engine_drives_valid (1'b1), .valid (cmp_out_valid), .ready (cmp_out_ready),
    .data ({cmp_out_side, cmp_out_data}), .failures (check_failures[1])
  );

  rohc_tb_handshake u_check_dcp_in (
    .clk (clk), .judge (judge), .quiet (core_quiet), .in_reset (core_in_reset),
    .engine_drives_valid (1'b0), .valid (dcp_in_valid), .ready (dcp_in_ready),
    .data ({dcp_in_side, dcp_in_data}), .failures (check_failures[2])
  );

  rohc_tb_handshake u_check_dcp_out (
    .clk (clk), .judge (judge), .quiet (core_quiet), .in_reset (core_in_reset),
    .engine_drives_valid (1'b1), .valid (dcp_out_valid), .ready (dcp_out_ready),
    .data ({dcp_out_side, dcp_out_data}), .failures (check_failures[3])
  );

  rohc_tb_handshake u_check_fb_in (
    .clk (clk), .judge (judge), .quiet (core_quiet), .in_reset (core_in_reset),
    .engine_drives_valid (1'b0), .valid (fb_in_valid), .ready (fb_in_ready),
    .data ({512'd0, fb_in_data}), .failures (check_failures[4])
  );

  rohc_tb_handshake u_check_fb_out (
    .clk (clk), .judge (judge), .quiet (core_quiet), .in_reset (core_in_reset),
    .engine_drives_valid (1'b1), .valid (fb_out_valid), .ready (fb_out_ready),
    .data ({512'd0, fb_out_data}), .failures (check_failures[5])
  );

  rohc_tb_handshake u_check_axi_aw (
    .clk (aclk), .judge (axi_judge), .quiet (axi_quiet), .in_reset (axi_in_reset),
    .engine_drives_valid (1'b0), .valid (axi_awvalid), .ready (axi_awready),
    .data ({532'd0, axi_awaddr}), .failures (check_failures[6])
  );

  rohc_tb_handshake u_check_axi_w (
    .clk (aclk), .judge (axi_judge), .quiet (axi_quiet), .in_reset (axi_in_reset),
    .engine_drives_valid (1'b0), .valid (axi_wvalid), .ready (axi_wready),
    .data ({508'd0, axi_wstrb, axi_wdata}), .failures (check_failures[7])
  );

  rohc_tb_handshake u_check_axi_b (
    .clk (aclk), .judge (axi_judge), .quiet (axi_quiet), .in_reset (axi_in_reset),
    .engine_drives_valid (1'b1), .valid (axi_bvalid), .ready (axi_bready),
    .data ({542'd0, axi_bresp}), .failures (check_failures[8])
  );

  rohc_tb_handshake u_check_axi_ar (
    .clk (aclk), .judge (axi_judge), .quiet (axi_quiet), .in_reset (axi_in_reset),
    .engine_drives_valid (1'b0), .valid (axi_arvalid), .ready (axi_arready),
    .data ({532'd0, axi_araddr}), .failures (check_failures[9])
  );

  rohc_tb_handshake u_check_axi_r (
    .clk (aclk), .judge (axi_judge), .quiet (axi_quiet), .in_reset (axi_in_reset),
    .engine_drives_valid (1'b1), .valid (axi_rvalid), .ready (axi_rready),
    .data ({510'd0, axi_rresp, axi_rdata}), .failures (check_failures[10])
  );

  // ==========================================================================
  // Decompressor redo checks
  // ==========================================================================

  // The names below exist only in the RTL, so the bench targets define
  // ROHC_TB_RTL and sign-off's netlist runs build the bench without it.
  int redo_failures;
  int held_redos;

`ifdef ROHC_TB_RTL
  rohc_tb_redo_check u_check_redo (
    .clk        (clk),
    .judge      (judge),
    .rst        (dut.u_dcp.rst),
    .advance    (dut.u_dcp.advance),
    .grant5     (dut.u_dcp.grant5),
    .seed_redo  (dut.u_dcp.seed_redo),
    .d6_valid   (dut.u_dcp.s6.valid),
    .verdict_ts (dut.u_dcp.d5_ts),
    .dividend   (dut.u_dcp.divider_dividend),
    .divisor    (dut.u_dcp.divider_divisor),
    .addend     (dut.u_dcp.divider_addend),
    .tag_issued (dut.u_dcp.tag_pipe[0]),
    .tag_before (dut.u_dcp.tag_pipe[1]),
    .failures   (redo_failures),
    .held_redos (held_redos)
  );
`endif

  // ==========================================================================
  // Decompressor layout choice
  // ==========================================================================

  // Headers per context that left D4 on layout B while layout A alone, or
  // layout B alone, marked them malformed
  int layout_split [0:255];

  initial begin
    for (int c = 0; c < 256; c++) begin
      layout_split[c] = 0;
    end
  end

`ifdef ROHC_TB_RTL
  always @(posedge clk) begin
    if (dut.u_dcp.advance && dut.u_dcp.s4_valid && dut.u_dcp.s4_use_b &&
        dut.u_dcp.s4_fields_a.bad != dut.u_dcp.s4_fields_b.bad) begin
      layout_split[dut.u_dcp.s4_meta.ctx]++;
    end
  end
`endif

  // ==========================================================================
  // Decompressor repair offset shifts
  // ==========================================================================

  // Repairs by the previous reference without TS bits whose reference awaited
  // its TS_SCALED as the verdict began. A seed still in the divider leaves
  // the repaired row awaiting the remainder, and a seed merged in the
  // verdict cycle forms the shift from the division's remainder, which must
  // equal TS less TS_SCALED x TS_STRIDE of the merged row.
  int shift_awaiting;
  int shift_from_remainder;

  initial begin
    shift_awaiting   = 0;
    shift_from_remainder = 0;
  end

`ifdef ROHC_TB_RTL
  always @(posedge clk) begin
    logic        merged;
    logic [31:0] implied;
    merged  = dut.u_dcp.seed_merge && dut.u_dcp.s5_valid && dut.u_dcp.s5_row_dyn.seed_wait &&
              !dut.u_dcp.s5_row_dyn.seed_valid && dut.u_dcp.s5_row_dyn.seed_tag == dut.u_dcp.merge_tag;
    implied = dut.u_dcp.d5_row.dyn.ts -
              dut.u_dcp.d5_row.dyn.current.ts_scaled * {16'd0, dut.u_dcp.d5_row.dyn.stride};
    if (merged && implied != {16'd0, dut.u_dcp.merge_remainder}) begin
      fail($sformatf("ctx %0d: remainder %0d at the merge into D5, TS less TS_SCALED x TS_STRIDE %0d",
                     dut.u_dcp.s5_meta.ctx, dut.u_dcp.merge_remainder, implied));
    end
    if (dut.u_dcp.advance && dut.u_dcp.s5_valid && dut.u_dcp.d5_passed && dut.u_dcp.d5_repair == 2'd2 &&
        dut.u_dcp.u_verdict.carried && dut.u_dcp.s5_row_dyn.seed_wait && !dut.u_dcp.s5_row_dyn.seed_valid) begin
      if (merged) begin
        shift_from_remainder++;
      end else begin
        shift_awaiting++;
      end
    end
  end
`endif

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A generator of its own keeps every run the same from any start state
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    if (percent >= 100) begin
      return 1'b1;
    end
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string  test_name;
  string  cases_folder;
  int     error_print_limit;
  bit     verbose;
  bit     known_misses;
  int     failures;
  string  first_failure;
  longint cycle;
  longint cycle_limit;

  // First transfers after the last core reset, counted from the first edge
  // out of reset
  bit     was_in_reset;
  longint release_edge;
  longint cmp_in_first;
  longint dcp_in_first;
  longint fb_in_first;

  function automatic void fail(string text);
    failures++;
    if (failures == 1) begin
      first_failure = text;
    end
    if (failures <= error_print_limit) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE  cycle %0d: %s", cycle, text);
  endfunction

  // Ports in the order of check_failures
  function automatic string handshake_failures();
    string ports [0:10];
    string text;
    ports = '{"cmp_in", "cmp_out", "dcp_in", "dcp_out", "fb_in", "fb_out", "axi aw", "axi w", "axi b", "axi ar",
              "axi r"};
    text  = "";
    for (int i = 0; i <= 10; i++) begin
      if (check_failures[i] > 0) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%s %0d", ports[i], check_failures[i])};
      end
    end
    return text;
  endfunction

  function automatic void finish_run();
    string protocol;
    protocol = handshake_failures();
    if (protocol != "") begin
      fail({"handshake rule violations at ", protocol});
    end
    if (redo_failures > 0) begin
      fail($sformatf("%0d decompressor redo rule violations", redo_failures));
    end
    $display("latency: compressor at most %0d cycles over %0d headers, decompressor at most %0d over %0d",
             cmp_latency_worst, cmp_latency_judged, dcp_latency_worst, dcp_latency_judged);
    $display("run %s ends after %0d cycles", test_name, cycle);
`ifdef ROHC_TB_RTL
    $display("repair offset shifts: %0d awaiting the remainder, %0d formed from the remainder",
             shift_awaiting, shift_from_remainder);
`endif
    if (dcp_latency_seed_waits > 0) begin
      note($sformatf("%0d decompressor headers over the latency limit behind a seed wait, a known miss",
                     dcp_latency_seed_waits));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, failures, first_failure);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Engine state
  // ==========================================================================

  // Stimulus knobs
  int     cmp_in_gap_percent;
  int     dcp_in_gap_percent;
  int     fb_in_gap_percent;
  int     cmp_out_ready_percent;
  int     dcp_out_ready_percent;
  int     fb_out_ready_percent;
  int     cmp_in_allowed;
  bit     spaced_inputs;
  int     spacing_index;
  longint cmp_in_last;
  longint dcp_in_last;
  longint cmp_stall_from;
  longint dcp_stall_from;
  int     cmp_stall_cycles;
  int     dcp_stall_cycles;

  // Channel knobs
  bit     loopback;
  bit     compression_enabled;
  bit     decompressor_disabled;
  bit     stash_mode;
  bit     forward_feedback;
  bit     append_payload;
  int     loss_percent;
  int     corrupt_percent;
  int     feedback_loss_percent;
  int     safe_loss_burst;
  int     drop_plan        [0:255];
  int     corrupt_plan     [0:255];
  int     corrupt_bit      [0:255];
  int     corrupt_type_bit [0:255];
  bit     sure             [0:255];
  int     loss_run         [0:255];
  // Decompressor headers that may wait for an older header's seed
  int          seed_hold_headers;
  int          hold_ring_ctx [0:2] = '{-1, -1, -1};
  bit          hold_ring_div [0:2];
  bit          hold_seen     [0:255];
  logic [15:0] hold_sn       [0:255];
  logic [31:0] hold_ts       [0:255];

  // Queues towards the engine
  header_t      cmp_in_queue [$];
  logic [543:0] dcp_in_queue [$];
  logic [31:0]  fb_in_queue  [$];
  int           dcp_queued_packets;

  // In flight and results
  header_t      cmp_flight        [$];
  longint       cmp_accept_stamps [$];
  longint       dcp_accept_stamps [$];
  expect_t      dcp_expect        [$];
  logic [543:0] stash_beats       [$];
  expect_t      stash_expect      [$];
  logic [543:0] cmp_out_raw       [$];
  logic [31:0]  packet_log        [$];
  bit           log_packets;
  packet_t      captured          [$];
  int           capture_context;
  bit           race_checked;
  logic [543:0] dcp_out_raw       [$];
  logic [31:0]  fb_out_raw        [$];

  // Output assembly
  bit      cmp_partial;
  packet_t cmp_packet;
  bit      cmp_out_waiting;
  bit      dcp_out_waiting;

  // Counts
  int     cmp_in_count;
  int     dcp_in_count;
  int     dcp_in_headers;
  int     fb_in_count;
  int     cmp_out_beats;
  int     cmp_out_headers;
  int     dcp_out_count;
  int     fb_out_count;
  longint cmp_first_accept;
  longint cmp_last_accept;
  longint dcp_first_accept;
  longint dcp_last_accept;
  int     cmp_latency_max;
  int     dcp_latency_max;

  // Header spacing while the source offered a header in every cycle, and
  // latency of headers whose sink did not stall around them
  bit     cmp_in_streak;
  bit     dcp_in_streak;
  longint cmp_gap_cycles;
  longint dcp_gap_cycles;
  int     cmp_gaps;
  int     dcp_gaps;
  longint cmp_out_stalled;
  longint dcp_out_stalled;
  int     cmp_latency_worst;
  int     dcp_latency_worst;
  int     cmp_latency_judged;
  int     dcp_latency_judged;

  // Traffic statistics
  int cmp_types      [0:7];
  int dcp_types      [0:7];
  int dcp_status     [0:7];
  int dcp_repairs    [0:3];
  int fb_in_by_kind  [0:3];
  int fb_out_by_kind [0:3];
  int packet_sizes   [0:127];
  int rebuilt_right;
  int rebuilt_wrong_allowed;
  int lost_packets;
  int corrupted_packets;
  int cmp_large_beats;
  int stat_fb_in_accepted;
  int stat_fb_in_refused;
  int stat_fb_out;

  // Feedback and invalidation obligations, per context
  int     fb_pending_kind     [0:255];
  longint fb_pending_cycle    [0:255];
  longint fb_later_word       [0:255];
  int     mode_expected       [0:255];
  longint mode_cycle          [0:255];
  bit     ir_expected         [0:255];
  longint ir_after_cycle      [0:255];
  bit     no_context_expected [0:255];
  longint no_context_after    [0:255];

  // Last rebuilt SN per context, for ACKs that name a received header
  logic [15:0] last_rebuilt_sn [0:255];
  bit          has_rebuilt     [0:255];

  // Flows, one per context
  flow_t flows [0:255];
  int    tag_counter;

  function automatic void clear_state();
    cmp_in_queue.delete();
    dcp_in_queue.delete();
    fb_in_queue.delete();
    cmp_flight.delete();
    cmp_accept_stamps.delete();
    dcp_accept_stamps.delete();
    seed_clear();
    dcp_expect.delete();
    stash_beats.delete();
    stash_expect.delete();
    cmp_out_raw.delete();
    dcp_out_raw.delete();
    fb_out_raw.delete();
    packet_log.delete();
    log_packets        = 1'b0;
    captured.delete();
    capture_context    = -1;
    race_checked       = 1'b0;
    dcp_queued_packets = 0;
    cmp_partial      = 1'b0;
    cmp_in_count     = 0;
    dcp_in_count     = 0;
    dcp_in_headers   = 0;
    fb_in_count      = 0;
    cmp_out_beats    = 0;
    cmp_out_headers  = 0;
    dcp_out_count    = 0;
    fb_out_count     = 0;
    cmp_first_accept = -1;
    cmp_last_accept  = -1;
    dcp_first_accept = -1;
    dcp_last_accept  = -1;
    cmp_latency_max  = 0;
    dcp_latency_max  = 0;
    cmp_in_streak    = 1'b0;
    dcp_in_streak    = 1'b0;
    cmp_gap_cycles   = 0;
    dcp_gap_cycles   = 0;
    cmp_gaps         = 0;
    dcp_gaps         = 0;
    cmp_in_allowed   = 32'h7FFF_FFFF;
    spacing_index    = 0;
    cmp_in_last      = 0;
    dcp_in_last      = 0;
    cmp_stall_from   = 0;
    dcp_stall_from   = 0;
    cmp_stall_cycles = 0;
    dcp_stall_cycles = 0;
    for (int i = 0; i < 256; i++) begin
      drop_plan[i]        = 0;
      corrupt_plan[i]     = 0;
      corrupt_bit[i]      = -1;
      corrupt_type_bit[i] = -1;
      no_context_expected[i] = 1'b0;
      ir_after_cycle[i]   = 0;
      no_context_after[i] = 0;
      sure[i]             = 1'b1;
      loss_run[i]         = 0;
      fb_pending_kind[i]  = -1;
      fb_pending_cycle[i] = 0;
      fb_later_word[i]    = 0;
      mode_expected[i]    = -1;
      mode_cycle[i]       = 0;
      ir_expected[i]      = 1'b0;
      has_rebuilt[i]      = 1'b0;
      last_rebuilt_sn[i]  = '0;
    end
  endfunction

  function automatic void clear_statistics();
    for (int i = 0; i < 8; i++) begin
      cmp_types[i]  = 0;
      dcp_types[i]  = 0;
      dcp_status[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      dcp_repairs[i]    = 0;
      fb_in_by_kind[i]  = 0;
      fb_out_by_kind[i] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      packet_sizes[i] = 0;
    end
    rebuilt_right         = 0;
    rebuilt_wrong_allowed = 0;
    lost_packets          = 0;
    corrupted_packets     = 0;
    cmp_large_beats       = 0;
    stat_fb_in_accepted   = 0;
    stat_fb_in_refused    = 0;
    stat_fb_out           = 0;
  endfunction

  // ==========================================================================
  // Checks of compressed headers
  // ==========================================================================

  // Feedback words that the compressor must refuse
  function automatic bit feedback_refused(logic [31:0] word);
    return word[31:30] != 2'b00 || word[29:28] == 2'(ACK_RESERVED) || word[27:26] == 2'(MODE_R);
  endfunction

  function automatic logic [7:0] packet_byte(packet_t p, int index);
    if (index < 64) begin
      return codec::get_byte(p.data0, index);
    end
    return codec::get_byte(p.data1, index - 64);
  endfunction

  // CID framing, type octet and CRC of every compressed header
  function automatic void check_framing(header_t h, packet_t p);
    logic [7:0] first;
    logic [7:0] type_octet;
    logic [7:0] crc;
    logic [7:0] received;
    int         type_index;
    int         cid_octets;
    int         packet_type;
    bit         ipv6;
    string      where;
    packet_type = p.side0[26:24];
    ipv6        = h.header_length == 60;
    where       = $sformatf("ctx %0d tag %0d %s", h.context_id, h.tag, codec::type_name(packet_type));
    first       = packet_byte(p, 0);
    type_index  = 0;
    cid_octets  = 0;
    if (!h.large_cid && h.cid != 0) begin
      if (first != {4'hE, 4'(h.cid)}) begin
        fail($sformatf("%s: add-CID octet %02h for CID %0d", where, first, h.cid));
      end
      type_index = 1;
    end
    type_octet = packet_byte(p, type_index);
    if (h.large_cid) begin
      if (h.cid < 128) begin
        cid_octets = 1;
        if (packet_byte(p, 1) != 8'(h.cid)) begin
          fail($sformatf("%s: large CID octet %02h for CID %0d", where, packet_byte(p, 1), h.cid));
        end
      end else begin
        cid_octets = 2;
        if ({packet_byte(p, 1), packet_byte(p, 2)} != (16'h8000 | 16'(h.cid))) begin
          fail($sformatf("%s: large CID octets %02h %02h for CID %0d", where, packet_byte(p, 1),
                         packet_byte(p, 2), h.cid));
        end
      end
    end
    case (packet_type)
      TYPE_IR, TYPE_IRDYN: begin
        if (packet_type == TYPE_IR && type_octet != 8'hFD) begin
          fail($sformatf("%s: type octet %02h", where, type_octet));
        end
        if (packet_type == TYPE_IRDYN && type_octet != 8'hF8) begin
          fail($sformatf("%s: type octet %02h", where, type_octet));
        end
        if (packet_byte(p, type_index + 1 + cid_octets) != 8'h01) begin
          fail($sformatf("%s: profile octet %02h", where, packet_byte(p, type_index + 1 + cid_octets)));
        end
        received = packet_byte(p, type_index + 2 + cid_octets);
        crc      = 8'hFF;
        for (int i = 0; i < p.length; i++) begin
          crc = codec::crc_octet(crc, (i == type_index + 2 + cid_octets) ? 8'h00 : packet_byte(p, i), CRC8_POLY);
        end
        if (crc != received) begin
          fail($sformatf("%s: CRC-8 %02h, computed %02h", where, received, crc));
        end
      end
      TYPE_UOR2: begin
        if (type_octet[7:5] != 3'b110) begin
          fail($sformatf("%s: type octet %02h", where, type_octet));
        end
        received = packet_byte(p, type_index + 2 + cid_octets);
        crc      = codec::header_crc(h.header, ipv6, CRC7_POLY);
        if (received[6:0] != crc[6:0]) begin
          fail($sformatf("%s: CRC-7 %02h, computed %02h", where, received[6:0], crc[6:0]));
        end
        if (received[7] != p.side0[27]) begin
          fail($sformatf("%s: X bit %0d, sideband extension %0d", where, received[7], p.side0[27]));
        end
      end
      TYPE_UO1: begin
        if (type_octet[7:6] != 2'b10) begin
          fail($sformatf("%s: type octet %02h", where, type_octet));
        end
        received = packet_byte(p, type_index + 1 + cid_octets);
        crc      = codec::header_crc(h.header, ipv6, CRC3_POLY);
        if (received[2:0] != crc[2:0]) begin
          fail($sformatf("%s: CRC-3 %0d, computed %0d", where, received[2:0], crc[2:0]));
        end
      end
      TYPE_UO0: begin
        if (type_octet[7] != 1'b0) begin
          fail($sformatf("%s: type octet %02h", where, type_octet));
        end
        crc = codec::header_crc(h.header, ipv6, CRC3_POLY);
        if (type_octet[2:0] != crc[2:0]) begin
          fail($sformatf("%s: CRC-3 %0d, computed %0d", where, type_octet[2:0], crc[2:0]));
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void check_cmp_packet(header_t h, packet_t p);
    int    packet_type;
    string where;
    packet_type = p.side0[26:24];
    where       = $sformatf("ctx %0d tag %0d", h.context_id, h.tag);
    if (p.side0[7:0] != 8'(h.context_id)) begin
      fail($sformatf("%s: cmp_out context %0d", where, p.side0[7:0]));
    end
    if (p.side0[31] != h.large_cid) begin
      fail($sformatf("%s: cmp_out CID form %0d", where, p.side0[31]));
    end
    if (packet_type == TYPE_NONE) begin
      if (!h.expect_pass && compression_enabled) begin
        fail($sformatf("%s: header not compressed", where));
      end
      if (p.beats != 1 || p.side0[23:8] != '0 || p.side0[30:27] != '0) begin
        fail($sformatf("%s: not compressed beat with %s", where, codec::cmp_out_side_text(p.side0)));
      end
      return;
    end
    if (h.expect_pass || !compression_enabled) begin
      fail($sformatf("%s: %s for a header that must pass uncompressed", where, codec::type_name(packet_type)));
    end
    if (!(packet_type inside {TYPE_IR, TYPE_IRDYN, TYPE_UOR2, TYPE_UO1, TYPE_UO0})) begin
      fail($sformatf("%s: cmp_out packet type %0d", where, packet_type));
      return;
    end
    if (p.side0[21:15] != 7'(h.header_length)) begin
      fail($sformatf("%s: cmp_out replaced length %0d for a header of %0d bytes", where,
                     p.side0[21:15], h.header_length));
    end
    if (p.side0[27] && packet_type != TYPE_UOR2) begin
      fail($sformatf("%s: extension flag on %s", where, codec::type_name(packet_type)));
    end
    if (p.side0[30:29] == 2'd3) begin
      fail($sformatf("%s: compressor state code 3", where));
    end
    if (p.beats == 1) begin
      if (p.side0[14:8] == 0 || p.side0[14:8] > 64) begin
        fail($sformatf("%s: cmp_out beat of %0d bytes", where, p.side0[14:8]));
      end
      if (p.side0[22] || p.side0[23]) begin
        fail($sformatf("%s: single cmp_out beat marked as one of two", where));
      end
      if (p.data0 != codec::keep_bytes(p.data0, p.side0[14:8])) begin
        fail($sformatf("%s: cmp_out bytes past the count are not zero", where));
      end
    end else begin
      if (!(packet_type inside {TYPE_IR, TYPE_IRDYN})) begin
        fail($sformatf("%s: two-beat %s", where, codec::type_name(packet_type)));
      end
      if (p.side0[14:8] != 64) begin
        fail($sformatf("%s: first of two cmp_out beats holds %0d bytes", where, p.side0[14:8]));
      end
      if ({p.side1[31:24], p.side1[21:15], p.side1[7:0]} != {p.side0[31:24], p.side0[21:15], p.side0[7:0]}
          || !p.side1[23] || p.side1[22]) begin
        fail($sformatf("%s: second cmp_out beat side %s after %s", where, codec::cmp_out_side_text(p.side1),
                       codec::cmp_out_side_text(p.side0)));
      end
      if (p.side1[14:8] == 0 || p.side1[14:8] > 64) begin
        fail($sformatf("%s: second cmp_out beat of %0d bytes", where, p.side1[14:8]));
      end
      if (p.data1 != codec::keep_bytes(p.data1, p.side1[14:8])) begin
        fail($sformatf("%s: second cmp_out beat has bytes past the count", where));
      end
    end
    if (p.length < 128) begin
      packet_sizes[p.length]++;
    end
    if (packet_type inside {TYPE_UOR2, TYPE_UO1, TYPE_UO0} && p.side0[30:29] != 2'd2) begin
      fail($sformatf("%s: %s with the compressor in state %0d", where, codec::type_name(packet_type),
                     p.side0[30:29]));
    end
    check_framing(h, p);
  endfunction

  // Type, state and mode that the bench worked out for this header from the
  // classification rules
  function automatic void check_exact(header_t h, packet_t p);
    if (p.side0[26:24] != 3'(h.want_type) || p.side0[30:29] != 2'(h.want_state)
        || p.side0[28] != h.want_o_mode) begin
      fail($sformatf("ctx %0d tag %0d: %s, expected %s state %0d O-mode %0d", h.context_id, h.tag,
                     codec::cmp_out_side_text(p.side0), codec::type_name(h.want_type), h.want_state, h.want_o_mode));
    end
  endfunction

  // Effects of feedback and invalidation on the next header of the context.
  // A header accepted up to two slots before a feedback word may already
  // apply it, so the header checked can be the third of the REPEAT (3)
  // headers that follow a NACK or STATIC-NACK, which are still IR-DYN or IR.
  function automatic void check_obligations(header_t h, packet_t p);
    int ctx;
    int packet_type;
    ctx         = h.context_id;
    packet_type = p.side0[26:24];
    if (ir_expected[ctx]) begin
      ir_expected[ctx] = 1'b0;
      if (packet_type != TYPE_IR) begin
        fail($sformatf("ctx %0d: %s as first header of an invalid context (tag %0d)", ctx,
                       codec::type_name(packet_type), h.tag));
      end
    end
    if (ir_after_cycle[ctx] > 0 && h.accept_cycle > ir_after_cycle[ctx]) begin
      ir_after_cycle[ctx] = 0;
      if (packet_type != TYPE_IR) begin
        fail($sformatf("ctx %0d: %s as first header accepted after its invalidation (tag %0d)", ctx,
                       codec::type_name(packet_type), h.tag));
      end
    end
    if (!race_checked && fb_pending_kind[ctx] >= 0 && h.accept_cycle > fb_pending_cycle[ctx] + 1
        && h.accept_cycle <= fb_pending_cycle[ctx] + 8 && fb_later_word[ctx] <= fb_pending_cycle[ctx]) begin
      case (fb_pending_kind[ctx])
        ACK_STATIC_NACK: begin
          if (packet_type != TYPE_IR) begin
            fail($sformatf("ctx %0d: %s after STATIC-NACK", ctx, codec::type_name(packet_type)));
          end
        end
        ACK_NACK: begin
          if (!(packet_type inside {TYPE_IR, TYPE_IRDYN})) begin
            fail($sformatf("ctx %0d: %s after NACK", ctx, codec::type_name(packet_type)));
          end
        end
        default: begin
        end
      endcase
      fb_pending_kind[ctx] = -1;
    end else if (fb_pending_kind[ctx] >= 0 && h.accept_cycle > fb_pending_cycle[ctx] + 8) begin
      fb_pending_kind[ctx] = -1;
    end
    if (mode_expected[ctx] >= 0 && h.accept_cycle > mode_cycle[ctx] + 1) begin
      if (p.side0[28] != (mode_expected[ctx] == MODE_O)) begin
        fail($sformatf("ctx %0d: O-mode flag %0d after a request for mode %0d", ctx, p.side0[28],
                       mode_expected[ctx]));
        mode_expected[ctx] = -1;
      end
    end
  endfunction

  // ==========================================================================
  // Channel between cmp_out and dcp_in
  // ==========================================================================

  function automatic void push_packet_beats(packet_t p, int payload_length, bit corrupt, int corrupt_at,
                                            int type_bit, ref logic [543:0] beats [$]);
    logic [511:0] data0;
    logic [511:0] data1;
    logic [31:0]  side;
    int           packet_length;
    int           count0;
    int           count1;
    int           flip;
    data0  = p.data0;
    data1  = p.data1;
    count0 = p.side0[14:8];
    count1 = (p.beats == 2) ? int'(p.side1[14:8]) : 0;
    if (type_bit >= 0) begin
      flip = 8 * ((!p.side0[31] && data0[7:4] == 4'hE) ? 1 : 0) + type_bit;
      data0[flip] = !data0[flip];
    end else if (corrupt) begin
      flip = (corrupt_at >= 0) ? 8 * (p.length - 1) + corrupt_at : random_below(8 * p.length);
      if (flip < 8 * count0) begin
        data0[flip] = !data0[flip];
      end else begin
        data1[flip - 8 * count0] = !data1[flip - 8 * count0];
      end
    end
    packet_length = p.length + payload_length;
    if (p.beats == 1) begin
      if (append_payload) begin
        for (int i = count0; i < 64 && i < packet_length; i++) begin
          data0 = codec::put_byte(data0, i, 8'(random_word()));
          count0 = i + 1;
        end
      end
      side        = '0;
      side[7:0]   = p.side0[7:0];
      side[8]     = p.side0[31];
      side[15:9]  = 7'(count0);
      side[31:18] = 14'(packet_length);
      beats.push_back({side, data0});
    end else begin
      side        = '0;
      side[7:0]   = p.side0[7:0];
      side[8]     = p.side0[31];
      side[15:9]  = 7'(count0);
      side[16]    = 1'b1;
      side[31:18] = 14'(packet_length);
      beats.push_back({side, data0});
      side[15:9]  = 7'(count1);
      side[16]    = 1'b0;
      side[17]    = 1'b1;
      beats.push_back({side, data1});
    end
  endfunction

  function automatic void channel_packet(packet_t p);
    header_t h;
    expect_t e;
    int      ctx;
    int      packet_type;
    bit      lose;
    bit      corrupt;
    int      corrupt_at;
    int      type_bit;
    if (cmp_flight.size() == 0) begin
      fail($sformatf("cmp_out header with no header in flight: %s", codec::cmp_out_side_text(p.side0)));
      return;
    end
    h           = cmp_flight.pop_front();
    ctx         = h.context_id;
    packet_type = p.side0[26:24];
    cmp_types[packet_type]++;
    if (log_packets) begin
      packet_log.push_back(p.side0);
    end
    if (ctx == capture_context) begin
      captured.push_back(p);
    end
    if (!loopback) begin
      return;
    end
    check_cmp_packet(h, p);
    check_obligations(h, p);
    if (h.exact) begin
      check_exact(h, p);
    end
    if (packet_type == TYPE_NONE) begin
      return;
    end

    // Loss and corruption
    lose    = 1'b0;
    corrupt = 1'b0;
    if (drop_plan[ctx] > 0) begin
      drop_plan[ctx]--;
      lose = 1'b1;
    end else if (chance(loss_percent)) begin
      lose = 1'b1;
    end
    if (lose) begin
      lost_packets++;
      loss_run[ctx]++;
      if (loss_run[ctx] > safe_loss_burst) begin
        sure[ctx] = 1'b0;
      end
      return;
    end
    loss_run[ctx] = 0;
    corrupt_at = -1;
    type_bit   = corrupt_type_bit[ctx];
    corrupt_type_bit[ctx] = -1;
    if (type_bit >= 0) begin
      corrupt = 1'b1;
    end else if (corrupt_plan[ctx] > 0) begin
      corrupt_plan[ctx]--;
      corrupt            = 1'b1;
      corrupt_at         = corrupt_bit[ctx];
      corrupt_bit[ctx]   = -1;
    end else if (chance(corrupt_percent)) begin
      corrupt = 1'b1;
    end

    begin
      logic [15:0] sn;
      logic [31:0] ts;
      bit          divides;
      sn = {codec::get_byte(h.header, h.header_length - 10), codec::get_byte(h.header, h.header_length - 9)};
      ts = {codec::get_byte(h.header, h.header_length - 8), codec::get_byte(h.header, h.header_length - 7),
            codec::get_byte(h.header, h.header_length - 6), codec::get_byte(h.header, h.header_length - 5)};
      divides = (packet_type == TYPE_IR || packet_type == TYPE_IRDYN) && flows[ctx].ts_stride != 0 &&
                !(hold_seen[ctx] && ((sn == hold_sn[ctx] && ts == hold_ts[ctx]) ||
                                     (sn == hold_sn[ctx] + 16'd1 && ts == hold_ts[ctx] + flows[ctx].ts_stride)));
      if (packet_type == TYPE_UO1 || packet_type == TYPE_UOR2) begin
        for (int i = 0; i < 3; i++) begin
          if (hold_ring_ctx[i] == ctx && hold_ring_div[i]) begin
            seed_hold_headers++;
            break;
          end
        end
      end
      hold_ring_ctx[2] = hold_ring_ctx[1];
      hold_ring_div[2] = hold_ring_div[1];
      hold_ring_ctx[1] = hold_ring_ctx[0];
      hold_ring_div[1] = hold_ring_div[0];
      hold_ring_ctx[0] = ctx;
      hold_ring_div[0] = divides;
      hold_seen[ctx]   = 1'b1;
      hold_sn[ctx]     = sn;
      hold_ts[ctx]     = ts;
    end
    e.header            = h.header;
    e.header_length     = h.header_length;
    e.context_id        = ctx;
    e.large_cid         = h.large_cid;
    e.compressed_length = p.length;
    e.packet_type       = packet_type;
    e.corrupted         = corrupt;
    e.strict            = sure[ctx] && !corrupt;
    e.stale             = 1'b0;
    e.junk              = 1'b0;
    e.must_fail         = type_bit >= 0;
    e.o_mode            = p.side0[28];
    e.tag               = h.tag;
    e.accept_cycle      = 0;
    e.repair            = 0;

    // A disabled decompressor answers every header and keeps its context,
    // which to the compressor is a loss
    if (decompressor_disabled) begin
      e.junk        = 1'b1;
      e.strict      = 1'b0;
      e.corrupted   = 1'b0;
      e.packet_type = STATUS_DISABLED;
      loss_run[ctx] = loss_run[ctx] + 1;
      if (loss_run[ctx] > safe_loss_burst) begin
        sure[ctx] = 1'b0;
      end
    end
    if (corrupt) begin
      corrupted_packets++;
      sure[ctx] = 1'b0;
    end
    if (stash_mode) begin
      push_packet_beats(p, h.payload_length, corrupt, corrupt_at, type_bit, stash_beats);
      stash_expect.push_back(e);
    end else begin
      push_packet_beats(p, h.payload_length, corrupt, corrupt_at, type_bit, dcp_in_queue);
      dcp_queued_packets++;
      dcp_expect.push_back(e);
    end
  endfunction

  // Move stashed packets onto dcp_in
  function automatic void release_stash();
    while (stash_beats.size() > 0) begin
      logic [543:0] beat;
      beat = stash_beats.pop_front();
      dcp_in_queue.push_back(beat);
      if (!beat[512 + 17]) begin
        dcp_queued_packets++;
      end
    end
    while (stash_expect.size() > 0) begin
      dcp_expect.push_back(stash_expect.pop_front());
    end
  endfunction

  // ==========================================================================
  // Results on dcp_out
  // ==========================================================================

  function automatic void check_result(logic [31:0] side, logic [511:0] data);
    expect_t e;
    int      status;
    int      repair;
    int      count;
    int      packet_type;
    bit      right;
    string   where;
    if (dcp_expect.size() == 0) begin
      fail($sformatf("dcp_out result with nothing sent: %s", codec::dcp_out_side_text(side)));
      return;
    end
    e           = dcp_expect.pop_front();
    status      = side[29:27];
    repair      = side[26:25];
    count       = side[14:8];
    packet_type = side[24:22];
    dcp_status[status]++;
    dcp_repairs[repair]++;
    dcp_types[packet_type]++;
    where = $sformatf("ctx %0d tag %0d sent %s of %0d bytes%s", e.context_id, e.tag,
                      codec::type_name(e.packet_type), e.compressed_length, e.corrupted ? " corrupted" : "");
    if (side[7:0] != 8'(e.context_id)) begin
      fail($sformatf("dcp_out context %0d for %s", side[7:0], where));
    end
    if (side[31] != e.large_cid) begin
      fail($sformatf("dcp_out CID form %0d for %s", side[31], where));
    end
    if (e.junk) begin
      if (status != e.packet_type) begin
        fail($sformatf("status %0d for a made-up packet, expected %0d (%s)", status, e.packet_type,
                       codec::dcp_out_side_text(side)));
      end
      if (count != 0) begin
        fail($sformatf("header rebuilt with %0d bytes, status %0d expected", count, e.packet_type));
      end
      if (e.packet_type == STATUS_DISABLED && (packet_type != TYPE_NONE || side[21:15] != 0)) begin
        fail($sformatf("disabled decompressor answered %s", codec::dcp_out_side_text(side)));
      end
      return;
    end
    if (no_context_after[e.context_id] > 0 && e.accept_cycle > no_context_after[e.context_id]) begin
      no_context_after[e.context_id] = 0;
      if (status != STATUS_NO_CTX && e.packet_type != TYPE_IR) begin
        fail($sformatf("status %0d for the first header accepted after invalidation, %s", status, where));
      end
    end
    if (no_context_expected[e.context_id]) begin
      no_context_expected[e.context_id] = 1'b0;
      if (status != STATUS_NO_CTX) begin
        fail($sformatf("status %0d for the first header after invalidation, %s", status, where));
      end
    end
    if (e.must_fail && status == STATUS_OK) begin
      fail($sformatf("header with a wrong CRC rebuilt, %s: %s", where, codec::dcp_out_side_text(side)));
    end
    if (status == STATUS_OK) begin
      right = (count == e.header_length) && (data == e.header);
      if (!e.corrupted) begin
        if (packet_type != e.packet_type) begin
          fail($sformatf("dcp_out type %s for %s", codec::type_name(packet_type), where));
        end
        if (side[21:15] != 7'(e.compressed_length)) begin
          fail($sformatf("dcp_out compressed length %0d for %s", side[21:15], where));
        end
        if ((packet_type == TYPE_IR || packet_type == TYPE_IRDYN) && side[30] != e.o_mode) begin
          fail($sformatf("dcp_out O-mode %0d after a chain sent in mode %0d, %s", side[30], e.o_mode, where));
        end
      end
      if (right) begin
        rebuilt_right++;
        has_rebuilt[e.context_id]     = 1'b1;
        last_rebuilt_sn[e.context_id] = {codec::get_byte(e.header, e.header_length - 10),
                                         codec::get_byte(e.header, e.header_length - 9)};
        if (!e.corrupted && (packet_type == TYPE_IR || packet_type == TYPE_IRDYN)) begin
          sure[e.context_id] = 1'b1;
        end
      end else if (e.strict || e.stale) begin
        fail($sformatf("wrong header rebuilt for %s: %s", where, codec::dcp_out_side_text(side)));
        for (int i = 0; i < e.header_length; i += 20) begin
          $display("        byte %2d expected %h got %h", i,
                   e.header[8*i +: 160], data[8*i +: 160]);
        end
      end else begin
        rebuilt_wrong_allowed++;
        note($sformatf("undetected damage after loss or corruption: %s", where));
      end
      if (e.strict && repair != e.repair) begin
        fail($sformatf("repair %0d reported for %s, expected %0d", repair, where, e.repair));
      end
    end else begin
      if (count != 0) begin
        fail($sformatf("dropped header with %0d bytes for %s", count, where));
      end
      if (e.strict) begin
        fail($sformatf("header not rebuilt on a lossless channel for %s: %s", where,
                       codec::dcp_out_side_text(side)));
      end else if (e.stale && status != STATUS_NO_CTX) begin
        fail($sformatf("status %0d for a header sent before the reset, %s", status, where));
      end
    end
  endfunction

  // ==========================================================================
  // Latency
  // ==========================================================================

  localparam int LATENCY_LIMIT = 12;

  // A header accepted up to this many cycles after its sink was last not
  // ready may have waited behind it, so its latency is not judged
  localparam int LATENCY_CALM = 16;

  // ==========================================================================
  // Seed waits seen at dcp_in
  // ==========================================================================

  // A decompressor header of the UO-1 or UOR-2 family is held for the TS
  // seed of an older header of its context whose TS_SCALED may come from the
  // divider (IR, IR-DYN or extension 3), while that header is in flight or
  // left dcp_out at most SEED_GRACE cycles before. The hold stops the whole
  // pipeline, so a header may be late only when such a header was accepted
  // from LATENCY_LIMIT cycles before it up to its own output. Those headers
  // alone may pass the limit, a known miss, except under +known_misses.
  localparam int SEED_GRACE = 6;

  typedef struct {
    int     context_id;
    bit     divides;
    longint seed_holds;
  } dcp_flight_t;

  dcp_flight_t dcp_flight       [$];
  int          seed_dividers    [0:255];
  longint      seed_last_output [0:255];
  longint      seed_wait_accepts [$];
  int          dcp_latency_seed_waits;

  // Cycles in which the decompressor held for a seed, from the RTL
  longint      seed_hold_cycles;
  bit          seed_block_before;

  // Roles of a header at dcp_in, read from its first octets
  function automatic void seed_roles(logic [511:0] data, logic [31:0] side, output bit divides, output bit waits);
    int         at;
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] third;
    logic [7:0] fourth;
    at    = (!side[8] && data[7:4] == 4'hE) ? 1 : 0;
    first = codec::get_byte(data, at);
    at++;
    if (side[8]) begin
      second = codec::get_byte(data, at);
      at += second[7] ? 2 : 1;
    end
    second  = codec::get_byte(data, at);
    third   = codec::get_byte(data, at + 1);
    fourth  = codec::get_byte(data, at + 2);
    divides = 1'b0;
    waits   = 1'b0;
    if (first == 8'hFD || first == 8'hF8) begin
      divides = 1'b1;
    end else if (first[7:5] == 3'b110) begin
      divides = third[7] && fourth[7:6] == 2'b11;
      waits   = 1'b1;
    end else if (first[7:6] == 2'b10) begin
      // Only a UO-1-ID of class B has an extension, which the octets alone
      // do not tell
      divides = !first[5] && second[7] && third[7:6] == 2'b11;
      waits   = 1'b1;
    end
  endfunction

  function automatic void seed_accept(logic [511:0] data, logic [31:0] side);
    dcp_flight_t entry;
    bit          waits;
    int          ctx;
    ctx = int'(side[7:0]);
    seed_roles(data, side, entry.divides, waits);
    if (waits && (seed_dividers[ctx] > 0 || cycle - seed_last_output[ctx] <= SEED_GRACE)) begin
      seed_wait_accepts.push_back(cycle);
    end
    if (entry.divides) begin
      seed_dividers[ctx]++;
    end
    entry.context_id = ctx;
    entry.seed_holds = seed_hold_cycles;
    dcp_flight.push_back(entry);
  endfunction

  // Seed-wait mark of the header leaving now, and the RTL's seed-hold
  // cycles since its acceptance
  function automatic bit seed_output(longint accepted, output longint holds);
    dcp_flight_t entry;
    bit          waited;
    holds = 0;
    if (dcp_flight.size() > 0) begin
      entry = dcp_flight.pop_front();
      holds = seed_hold_cycles - entry.seed_holds;
      if (entry.divides) begin
        seed_dividers[entry.context_id]--;
        seed_last_output[entry.context_id] = cycle;
      end
    end
    while (seed_wait_accepts.size() > 0 && seed_wait_accepts[0] < accepted - LATENCY_LIMIT) begin
      void'(seed_wait_accepts.pop_front());
    end
    waited = seed_wait_accepts.size() > 0 && seed_wait_accepts[0] <= cycle;
    return waited;
  endfunction

  function automatic void seed_clear();
    dcp_flight.delete();
    seed_wait_accepts.delete();
    for (int i = 0; i < 256; i++) begin
      seed_dividers[i]    = 0;
      seed_last_output[i] = -100;
    end
  endfunction

  // Latency of one header against the limit
  function automatic void judge_latency(string direction, int latency, ref int window_max, ref int worst,
                                        ref int judged, input bit seed_wait = 1'b0);
    judged++;
    if (latency > window_max) begin
      window_max = latency;
    end
    if (latency > worst) begin
      worst = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      if (seed_wait && !known_misses) begin
        dcp_latency_seed_waits++;
      end else begin
        fail($sformatf("%s latency %0d cycles, header accepted in cycle %0d", direction, latency,
                       cycle - latency));
      end
    end
  endfunction

  // ==========================================================================
  // Engine
  // ==========================================================================

  // Every driver, monitor and the channel step once per clk edge, in this
  // order, reading the values from before the edge.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle_limit));
      finish_run();
    end

`ifdef ROHC_TB_RTL
    if (seed_block_before && !dut.u_dcp.advance) begin
      seed_hold_cycles++;
    end
    seed_block_before = dut.u_dcp.seed_block;
`endif

    // Core reset empties every pipeline
    if (judge && core_in_reset) begin
      flush_for_reset();
      was_in_reset = 1'b1;
      cmp_in_first = -1;
      dcp_in_first = -1;
      fb_in_first  = -1;
    end else if (was_in_reset) begin
      was_in_reset = 1'b0;
      release_edge = cycle;
    end

    if (judge && !core_in_reset && !fb_in_ready) begin
      fail("fb_in_ready low outside core reset");
    end

    // cmp_in
    if (cmp_in_valid && cmp_in_ready) begin
      if (cmp_in_queue.size() == 0) begin
        fail("bench: cmp_in transfer with an empty queue");
      end else begin
        header_t h;
        h = cmp_in_queue.pop_front();
        h.accept_cycle = cycle;
        if (cmp_in_count > 0 && cmp_in_last == cycle - 1) begin
          fail("cmp_in took headers in two consecutive cycles");
        end
        if (cmp_in_streak) begin
          cmp_gap_cycles += cycle - cmp_in_last;
          cmp_gaps++;
        end
        cmp_in_streak  = 1'b1;
        cmp_in_last    = cycle;
        spacing_index++;
        if (cmp_in_first < 0) begin
          cmp_in_first = cycle;
        end
        if (verbose) begin
          $display("cycle %0d cmp_in accepts tag %0d", cycle, h.tag);
        end
        cmp_flight.push_back(h);
        cmp_accept_stamps.push_back(cycle);
        cmp_in_count++;
        if (cmp_first_accept < 0) begin
          cmp_first_accept = cycle;
        end
        cmp_last_accept = cycle;
      end
    end else if (!cmp_in_valid || core_in_reset) begin
      cmp_in_streak = 1'b0;
    end
    if (!(cmp_in_valid && !cmp_in_ready)) begin
      if (cmp_in_queue.size() > 0 && cmp_in_count < cmp_in_allowed && !chance(cmp_in_gap_percent)
          && !spaced_out(cmp_in_last)) begin
        cmp_in_valid <= 1'b1;
        cmp_in_data  <= cmp_in_queue[0].data;
        cmp_in_side  <= cmp_in_queue[0].side;
      end else begin
        cmp_in_valid <= 1'b0;
      end
    end

    // dcp_in
    if (dcp_in_valid && dcp_in_ready) begin
      if (dcp_in_queue.size() == 0) begin
        fail("bench: dcp_in transfer with an empty queue");
      end else begin
        logic [543:0] beat;
        beat = dcp_in_queue.pop_front();
        dcp_in_count++;
        if (!beat[512 + 17]) begin
          dcp_queued_packets--;
          if (dcp_in_headers > 0 && dcp_in_last == cycle - 1) begin
            fail("dcp_in took headers in two consecutive cycles");
          end
          if (dcp_in_streak) begin
            dcp_gap_cycles += cycle - dcp_in_last;
            dcp_gaps++;
          end

          // A header taken in the first cycle after a core reset waits one
          // cycle for its slot phase, so the spacing counts from the next one
          dcp_in_streak = dcp_in_first >= 0;
          dcp_in_headers++;
          dcp_in_last = cycle;
          spacing_index++;
          if (dcp_in_first < 0) begin
            dcp_in_first = cycle;
          end
          if (dcp_expect.size() > dcp_queued_packets) begin
            dcp_expect[dcp_expect.size() - dcp_queued_packets - 1].accept_cycle = cycle;
          end
          dcp_accept_stamps.push_back(cycle);
          seed_accept(beat[511:0], beat[543:512]);
          if (dcp_first_accept < 0) begin
            dcp_first_accept = cycle;
          end
          dcp_last_accept = cycle;
        end
      end
    end else if (!dcp_in_valid || core_in_reset) begin
      dcp_in_streak = 1'b0;
    end
    if (!(dcp_in_valid && !dcp_in_ready)) begin
      if (dcp_in_queue.size() > 0
          && (dcp_in_queue[0][512 + 17] || (!chance(dcp_in_gap_percent) && !spaced_out(dcp_in_last)))) begin
        dcp_in_valid <= 1'b1;
        dcp_in_data  <= dcp_in_queue[0][511:0];
        dcp_in_side  <= dcp_in_queue[0][543:512];
      end else begin
        dcp_in_valid <= 1'b0;
      end
    end

    // fb_in
    if (fb_in_valid && fb_in_ready) begin
      if (fb_in_queue.size() == 0) begin
        fail("bench: fb_in transfer with an empty queue");
      end else begin
        logic [31:0] word;
        word = fb_in_queue.pop_front();
        fb_in_count++;
        if (fb_in_first < 0) begin
          fb_in_first = cycle;
        end
        if (verbose) begin
          $display("cycle %0d fb_in %s", cycle, codec::fb_text(word));
        end
        fb_in_by_kind[word[29:28]]++;
        if (feedback_refused(word)) begin
          stat_fb_in_refused++;
        end else begin
          stat_fb_in_accepted++;
          if (fb_pending_kind[word[7:0]] >= 0) begin
            fb_later_word[word[7:0]] = cycle;
          end
          if (word[29:28] == 2'(ACK_NACK) || word[29:28] == 2'(ACK_STATIC_NACK)) begin
            if (fb_pending_kind[word[7:0]] != ACK_STATIC_NACK) begin
              fb_pending_kind[word[7:0]] = word[29:28];
            end
            fb_pending_cycle[word[7:0]] = cycle;
          end
          if (word[27:26] == 2'(MODE_U) || word[27:26] == 2'(MODE_O)) begin
            mode_expected[word[7:0]] = word[27:26];
            mode_cycle[word[7:0]]    = cycle;
          end
        end
      end
    end
    if (!(fb_in_valid && !fb_in_ready)) begin
      if (fb_in_queue.size() > 0 && !chance(fb_in_gap_percent)) begin
        fb_in_valid <= 1'b1;
        fb_in_data  <= fb_in_queue[0];
      end else begin
        fb_in_valid <= 1'b0;
      end
    end

    // cmp_out
    if (judge && !core_in_reset) begin
      if (cmp_out_valid && !cmp_out_waiting && !cmp_out_side[23]) begin
        if (cmp_accept_stamps.size() > 0) begin
          int latency;
          latency = int'(cycle - cmp_accept_stamps[0]);
          if (cmp_accept_stamps.pop_front() > cmp_out_stalled + LATENCY_CALM) begin
            judge_latency("compressor", latency, cmp_latency_max, cmp_latency_worst, cmp_latency_judged);
          end
        end
      end
      cmp_out_waiting = cmp_out_valid && !cmp_out_ready;
      if (!cmp_out_ready) begin
        cmp_out_stalled = cycle;
      end
      if (cmp_out_valid && cmp_out_ready) begin
        if (verbose) begin
          $display("cycle %0d cmp_out %s data %h", cycle, codec::cmp_out_side_text(cmp_out_side), cmp_out_data[127:0]);
        end
        cmp_out_beats++;
        cmp_out_raw.push_back({cmp_out_side, cmp_out_data});
        if (!cmp_out_side[23]) begin
          if (cmp_partial) begin
            fail($sformatf("first of two cmp_out beats not followed by the second: %s",
                           codec::cmp_out_side_text(cmp_out_side)));
            cmp_partial = 1'b0;
          end
          cmp_packet.data0  = cmp_out_data;
          cmp_packet.side0  = cmp_out_side;
          cmp_packet.data1  = '0;
          cmp_packet.side1  = '0;
          cmp_packet.beats  = 1;
          cmp_packet.length = cmp_out_side[14:8];
          if (cmp_out_side[22]) begin
            cmp_partial = 1'b1;
          end else begin
            cmp_out_headers++;
            channel_packet(cmp_packet);
          end
        end else begin
          if (!cmp_partial) begin
            fail($sformatf("second cmp_out beat without a first: %s", codec::cmp_out_side_text(cmp_out_side)));
          end else begin
            cmp_partial       = 1'b0;
            cmp_large_beats++;
            cmp_packet.data1  = cmp_out_data;
            cmp_packet.side1  = cmp_out_side;
            cmp_packet.beats  = 2;
            cmp_packet.length = cmp_packet.length + cmp_out_side[14:8];
            cmp_out_headers++;
            channel_packet(cmp_packet);
          end
        end
      end
    end else begin
      cmp_out_waiting = 1'b0;
    end

    // dcp_out
    if (judge && !core_in_reset) begin
      if (dcp_out_valid && !dcp_out_waiting) begin
        if (dcp_accept_stamps.size() > 0) begin
          int     latency;
          bit     waited;
          longint holds;
          latency = int'(cycle - dcp_accept_stamps[0]);
          waited  = seed_output(dcp_accept_stamps[0], holds);
          if (dcp_accept_stamps.pop_front() > dcp_out_stalled + LATENCY_CALM) begin
`ifdef ROHC_TB_RTL
            // In the RTL the hold is seen, and only its cycles may add
            if (waited && latency - holds > LATENCY_LIMIT) begin
              fail($sformatf("decompressor latency %0d cycles with %0d of seed hold, header accepted in cycle %0d",
                             latency, holds, cycle - latency));
            end
`endif
            judge_latency("decompressor", latency, dcp_latency_max, dcp_latency_worst, dcp_latency_judged, waited);
          end
        end
      end
      dcp_out_waiting = dcp_out_valid && !dcp_out_ready;
      if (!dcp_out_ready) begin
        dcp_out_stalled = cycle;
      end
      if (dcp_out_valid && dcp_out_ready) begin
        if (verbose) begin
          $display("dcp_out side %08h data %h", dcp_out_side, dcp_out_data);
        end
        dcp_out_count++;
        dcp_out_raw.push_back({dcp_out_side, dcp_out_data});
        if (loopback) begin
          check_result(dcp_out_side, dcp_out_data);
        end
      end
    end else begin
      dcp_out_waiting = 1'b0;
    end

    // fb_out
    if (judge && !core_in_reset && fb_out_valid && fb_out_ready) begin
      fb_out_count++;
      stat_fb_out++;
      fb_out_raw.push_back(fb_out_data);
      fb_out_by_kind[fb_out_data[29:28]]++;
      if (forward_feedback && !chance(feedback_loss_percent)) begin
        fb_in_queue.push_back(fb_out_data);
      end
    end

    // Sinks
    cmp_out_ready <= chance(cmp_out_ready_percent)
                     && !(cycle + 1 >= cmp_stall_from && cycle + 1 < cmp_stall_from + cmp_stall_cycles);
    dcp_out_ready <= chance(dcp_out_ready_percent)
                     && !(cycle + 1 >= dcp_stall_from && cycle + 1 < dcp_stall_from + dcp_stall_cycles);
    fb_out_ready  <= chance(fb_out_ready_percent);
  end

  // Headers accepted before a core reset are gone. Packets still queued for
  // dcp_in go on, but the decompressor has no context for them any more.
  function automatic void flush_for_reset();
    int in_flight;
    cmp_flight.delete();
    cmp_accept_stamps.delete();
    dcp_accept_stamps.delete();
    seed_clear();
    cmp_partial = 1'b0;
    in_flight = dcp_expect.size() - dcp_queued_packets;
    for (int i = 0; i < in_flight; i++) begin
      void'(dcp_expect.pop_front());
    end
    foreach (dcp_expect[i]) begin
      dcp_expect[i].strict = 1'b0;
      dcp_expect[i].stale  = 1'b1;
    end
    clear_statistics();
    for (int i = 0; i < 256; i++) begin
      sure[i]            = 1'b1;
      loss_run[i]        = 0;
      fb_pending_kind[i] = -1;
      mode_expected[i]   = -1;
      ir_expected[i]     = 1'b1;
      has_rebuilt[i]     = 1'b0;
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Accesses queue up for one process on aclk. It samples the slave's outputs
  // before the edge, which a task resumed by that edge does not reliably do,
  // and a call site of the tasks below then holds only a wait.
  axi_request_t axi_requests [$];
  axi_request_t axi_current;
  int           axi_issued;
  int           axi_completed;
  logic [31:0]  axi_result_data     [int];
  int           axi_result_response [int];
  bit           axi_engine_enable;
  int           axi_phase;
  bit           axi_address_done;
  bit           axi_data_done;
  int           axi_address_wait;
  int           axi_data_wait;
  int           axi_delay;
  int           axi_timeout;
  longint       axi_started;

  function automatic void axi_complete(logic [31:0] data, int response);
    axi_result_data[axi_completed]     = data;
    axi_result_response[axi_completed] = response;
    axi_completed++;
    axi_phase = 0;
  endfunction

  always @(posedge aclk) begin
    if (axi_engine_enable) begin
      case (axi_phase)
        0: begin
          if (axi_requests.size() > 0) begin
            axi_current      = axi_requests.pop_front();
            axi_started      = cycle;
            axi_timeout      = 0;
            axi_address_done = 1'b0;
            axi_data_done    = 1'b0;
            axi_address_wait = (axi_current.order == 2) ? 2 : 0;
            axi_data_wait    = (axi_current.order == 1) ? 2 : 0;
            axi_phase        = 1;
            if (!axi_current.write) begin
              axi_arvalid <= 1'b1;
              axi_araddr  <= axi_current.address;
            end else begin
              if (axi_address_wait == 0) begin
                axi_awvalid <= 1'b1;
                axi_awaddr  <= axi_current.address;
              end
              if (axi_data_wait == 0) begin
                axi_wvalid <= 1'b1;
                axi_wdata  <= axi_current.data;
                axi_wstrb  <= axi_current.strobe;
              end
            end
          end
        end
        1: begin
          axi_timeout++;
          if (!axi_current.write) begin
            if (axi_arvalid && axi_arready) begin
              axi_arvalid <= 1'b0;
              axi_address_done = 1'b1;
              axi_data_done    = 1'b1;
            end
          end else begin
            if (axi_awvalid && axi_awready) begin
              axi_awvalid <= 1'b0;
              axi_address_done = 1'b1;
            end else if (!axi_address_done && !axi_awvalid) begin
              if (axi_address_wait > 0) begin
                axi_address_wait--;
              end
              if (axi_address_wait == 0) begin
                axi_awvalid <= 1'b1;
                axi_awaddr  <= axi_current.address;
              end
            end
            if (axi_wvalid && axi_wready) begin
              axi_wvalid <= 1'b0;
              axi_data_done = 1'b1;
            end else if (!axi_data_done && !axi_wvalid) begin
              if (axi_data_wait > 0) begin
                axi_data_wait--;
              end
              if (axi_data_wait == 0) begin
                axi_wvalid <= 1'b1;
                axi_wdata  <= axi_current.data;
                axi_wstrb  <= axi_current.strobe;
              end
            end
          end
          if (axi_address_done && axi_data_done) begin
            axi_phase = 2;
            axi_delay = axi_current.delay;
            if (axi_delay == 0) begin
              if (axi_current.write) axi_bready <= 1'b1;
              else axi_rready <= 1'b1;
            end
          end else if (axi_timeout > 100) begin
            fail($sformatf("AXI %s of %03h: request never taken", axi_current.write ? "write" : "read",
                           axi_current.address));
            axi_awvalid <= 1'b0;
            axi_wvalid  <= 1'b0;
            axi_arvalid <= 1'b0;
            axi_complete('x, -1);
          end
        end
        default: begin
          axi_timeout++;
          if (axi_current.write && axi_bvalid && axi_bready) begin
            axi_bready <= 1'b0;
            axi_complete('0, int'(axi_bresp));
          end else if (!axi_current.write && axi_rvalid && axi_rready) begin
            axi_rready <= 1'b0;
            axi_complete(axi_rdata, int'(axi_rresp));
          end else if (axi_delay > 0) begin
            axi_delay--;
            if (axi_delay == 0) begin
              if (axi_current.write) axi_bready <= 1'b1;
              else axi_rready <= 1'b1;
            end
          end else if (axi_timeout > 200) begin
            fail($sformatf("AXI %s of %03h: no response", axi_current.write ? "write" : "read",
                           axi_current.address));
            axi_bready <= 1'b0;
            axi_rready <= 1'b0;
            axi_complete('x, -1);
          end
        end
      endcase
    end
  end

  task automatic axi_access(bit write, logic [11:0] address, logic [31:0] value, logic [3:0] strobe, int order,
                            int delay, output logic [31:0] data, output int response);
    axi_request_t request;
    int           ticket;
    request.write   = write;
    request.address = address;
    request.data    = value;
    request.strobe  = strobe;
    request.order   = order;
    request.delay   = delay;
    ticket          = axi_issued;
    axi_issued++;
    axi_requests.push_back(request);
    while (axi_completed <= ticket) begin
      @(posedge aclk);
    end
    data     = axi_result_data[ticket];
    response = axi_result_response[ticket];
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output int response, input int order = 0, input int response_delay = 0);
    logic [31:0] unused;
    axi_access(1'b1, address, value, strobe, order, response_delay, unused, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output int response,
                          input int response_delay = 0);
    axi_access(1'b0, address, '0, 4'h0, 0, response_delay, value, response);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value, logic [3:0] strobe = 4'hF);
    int response;
    axi_write(address, value, strobe, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("write of %08h to %03h answered %0d", value, address, response));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    int response;
    axi_read(address, value, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("read of %03h answered %0d", address, response));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                                 string what = "");
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h%s reads %08h, expected %08h (mask %08h)", address,
                     what == "" ? "" : {" ", what}, value, expected, mask));
    end
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic start_up();
    rst_n         = 1'b0;
    aresetn       = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    cmp_in_valid  = 1'b0;
    cmp_in_data   = '0;
    cmp_in_side   = '0;
    dcp_in_valid  = 1'b0;
    dcp_in_data   = '0;
    dcp_in_side   = '0;
    fb_in_valid   = 1'b0;
    fb_in_data    = '0;
    cmp_out_ready = 1'b0;
    dcp_out_ready = 1'b0;
    fb_out_ready  = 1'b0;
    axi_awvalid   = 1'b0;
    axi_awaddr    = '0;
    axi_wvalid    = 1'b0;
    axi_wdata     = '0;
    axi_wstrb     = '0;
    axi_bready    = 1'b0;
    axi_arvalid   = 1'b0;
    axi_araddr    = '0;
    axi_rready    = 1'b0;
    axi_engine_enable = 1'b1;
    axi_phase     = 0;
    axi_issued    = 0;
    axi_completed = 0;
    repeat (6) @(negedge clk);
    judge     = 1'b1;
    axi_judge = 1'b1;
    repeat (2) @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (6) @(posedge clk);
  endtask

  // All accepted headers have left and every packet sent has its result
  function automatic bit engine_idle();
    return cmp_in_queue.size() == 0 && cmp_flight.size() == 0 && !cmp_partial && dcp_in_queue.size() == 0
        && dcp_expect.size() == 0 && fb_in_queue.size() == 0 && (!fb_out_valid || fb_out_ready_percent == 0);
  endfunction

  // With spaced inputs, headers arrive 2, 3, 4, 5 and 6 cycles apart in turn
  function automatic bit spaced_out(longint last);
    return spaced_inputs && cycle + 1 < last + 2 + (spacing_index % 5);
  endfunction

  function automatic void drain_failed();
    fail($sformatf("drain: %0d headers queued, %0d in flight, %0d beats queued, %0d results missing",
                   cmp_in_queue.size(), cmp_flight.size(), dcp_in_queue.size(), dcp_expect.size()));
  endfunction

  task automatic drain(int limit = 4000);
    int idle;
    idle = 0;
    while (idle < 40 && limit > 0) begin
      @(posedge clk);
      idle = engine_idle() ? idle + 1 : 0;
      limit--;
    end
    if (limit == 0) begin
      drain_failed();
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic flow_t new_flow(int ctx, bit ipv6, bit large_cid, int cid);
    flow_t flow;
    flow.context_id         = ctx;
    flow.large_cid          = large_cid;
    flow.cid                = cid;
    flow.ipv6               = ipv6;
    flow.source             = {random_word(), random_word(), random_word(), random_word()};
    flow.destination        = {random_word(), random_word(), random_word(), random_word()};
    flow.flow_label         = 20'(random_word());
    flow.source_port        = 16'(random_word()) | 16'h0400;
    flow.destination_port   = 16'(random_word()) | 16'h0400;
    flow.ssrc               = random_word();
    flow.tos                = ipv6 ? 8'hB8 : 8'h00;
    flow.ttl                = 8'd64;
    flow.dont_fragment      = random_below(2) == 1;
    flow.random_ip_id       = 1'b0;
    flow.ip_id              = 16'(random_word());
    flow.ip_id_step         = 16'd1;
    flow.payload_type       = 7'd96;
    flow.marker             = 1'b0;
    flow.sn                 = 16'(random_word());
    flow.ts                 = random_word();
    flow.ts_stride          = 32'd160;
    flow.udp_checksum       = 1'b0;
    flow.udp_checksum_value = '0;
    flow.payload_length     = 32;
    return flow;
  endfunction

  // A small CID for contexts below 16 on the small form, else the context
  function automatic flow_t default_flow(int ctx);
    bit large_form;
    large_form = ctx >= 16 || (ctx % 3 == 2);
    return new_flow(ctx, ctx % 4 == 1, large_form, large_form ? ctx + (ctx % 2) * 128 : ctx);
  endfunction

  function automatic void offer(int ctx, bit new_flow_bit = 0, bit refresh = 0);
    header_t h;
    flow_t   flow;
    int      count;
    flow                = flows[ctx];
    h.header            = codec::build_header(flow);
    h.header_length     = codec::header_length(flow);
    h.payload_length    = flow.payload_length;
    h.context_id        = ctx;
    h.large_cid         = flow.large_cid;
    h.cid               = flow.cid;
    h.tag               = tag_counter++;
    h.expect_pass       = 1'b0;
    h.accept_cycle      = 0;
    h.exact             = 1'b0;
    count               = h.header_length + flow.payload_length;
    if (count > 64) begin
      count = 64;
    end
    h.data = h.header;
    for (int i = h.header_length; i < count; i++) begin
      h.data = codec::put_byte(h.data, i, 8'(random_word()));
    end
    h.side = codec::cmp_in_sideband(flow, count, new_flow_bit, refresh);
    cmp_in_queue.push_back(h);
    if (verbose) begin
      $display("offer tag %0d side %08h data %h", h.tag, h.side, h.data[8*h.header_length-1 -: 128]);
    end

    flows[ctx] = stepped(flow);
  endfunction

  // Next header of a flow
  function automatic flow_t stepped(flow_t flow);
    flow.sn     = flow.sn + 16'd1;
    flow.ts     = flow.ts + flow.ts_stride;
    flow.marker = 1'b0;
    if (flow.random_ip_id) begin
      flow.ip_id = 16'(random_word());
    end else begin
      flow.ip_id = flow.ip_id + flow.ip_id_step;
    end
    if (flow.udp_checksum) begin
      flow.udp_checksum_value = 16'(random_word()) | 16'h0001;
    end
    return flow;
  endfunction

  // Headers of the given contexts in a random interleave, back to back
  function automatic void offer_mixed(int contexts [$], int count, int same_context_percent = 30);
    int ctx;
    int last;
    last = contexts[0];
    for (int i = 0; i < count; i++) begin
      if (chance(same_context_percent)) begin
        ctx = last;
      end else begin
        ctx = contexts[random_below(contexts.size())];
      end
      offer(ctx);
      last = ctx;
    end
  endfunction

  task automatic wait_queue_below(int level);
    while (cmp_in_queue.size() > level) begin
      @(posedge clk);
    end
  endtask

  function automatic void set_defaults();
    cmp_in_gap_percent    = 0;
    dcp_in_gap_percent    = 0;
    fb_in_gap_percent     = 0;
    cmp_out_ready_percent = 100;
    dcp_out_ready_percent = 100;
    fb_out_ready_percent  = 100;
    spaced_inputs         = 1'b0;
    loopback              = 1'b1;
    compression_enabled   = 1'b1;
    stash_mode            = 1'b0;
    forward_feedback      = 1'b1;
    append_payload        = 1'b1;
    loss_percent          = 0;
    corrupt_percent       = 0;
    feedback_loss_percent = 0;
    safe_loss_burst       = 2;
  endfunction

  function automatic void report_traffic();
    $display("traffic: cmp IR %0d IR-DYN %0d UOR-2 %0d UO-1 %0d UO-0 %0d none %0d, two-beat %0d",
             cmp_types[TYPE_IR], cmp_types[TYPE_IRDYN], cmp_types[TYPE_UOR2], cmp_types[TYPE_UO1],
             cmp_types[TYPE_UO0], cmp_types[TYPE_NONE], cmp_large_beats);
    $display("traffic: dcp rebuilt %0d, status crc %0d no-context %0d malformed %0d disabled %0d, repair wrap %0d prev %0d",
             rebuilt_right, dcp_status[STATUS_CRC], dcp_status[STATUS_NO_CTX], dcp_status[STATUS_BAD],
             dcp_status[STATUS_DISABLED], dcp_repairs[1], dcp_repairs[2]);
    $display("traffic: lost %0d corrupted %0d undetected %0d, fb in %0d out %0d (ACK %0d NACK %0d STATIC-NACK %0d)",
             lost_packets, corrupted_packets, rebuilt_wrong_allowed, fb_in_count, fb_out_count,
             fb_out_by_kind[0], fb_out_by_kind[1], fb_out_by_kind[2]);
  endfunction

  // Steady flows must reach UO-0 in most headers
  function automatic void expect_compression(int minimum_percent);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) begin
      total += cmp_types[i];
    end
    if (total > 0 && cmp_types[TYPE_UO0] * 100 < minimum_percent * total) begin
      fail($sformatf("only %0d of %0d headers sent as UO-0", cmp_types[TYPE_UO0], total));
    end
  endfunction

  `include "rohc_tb_made.svh"
  `include "rohc_tb_runs.svh"
  `include "rohc_tb_stress.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    logic [31:0] seed;
    failures      = 0;
    first_failure = "";
    cycle         = 0;
    cycle_limit   = 40000;
    judge         = 1'b0;
    axi_judge     = 1'b0;
    tag_counter   = 0;
    verbose       = $test$plusargs("verbose");
    known_misses  = $test$plusargs("known_misses");
    was_in_reset  = 1'b0;
    release_edge  = 0;
    cmp_in_first  = -1;
    dcp_in_first  = -1;
    fb_in_first   = -1;
    cmp_out_stalled    = -100;
    dcp_out_stalled    = -100;
    cmp_latency_worst  = 0;
    dcp_latency_worst  = 0;
    cmp_latency_judged = 0;
    dcp_latency_judged = 0;
    dcp_latency_seed_waits = 0;
    seed_hold_cycles   = 0;
    seed_block_before  = 1'b0;
    error_print_limit = verbose ? 1000 : 30;
    seed          = 32'h1D2C_3B4A;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h1 : seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "vectors";
    end
    cases_folder = "tests/cases";
    void'($value$plusargs("cases=%s", cases_folder));
    clear_state();
    clear_statistics();
    set_defaults();
    decompressor_disabled = 1'b0;
    for (int i = 0; i < 256; i++) begin
      flows[i] = default_flow(i);
    end
    start_up();
    $display("run %s, clk period %0.6f ns", test_name, period_ns);
    // The feedback sweep makes the loopback run the longest
    if (test_name == "loopback") begin
      cycle_limit = 70000;
    end
    if (test_name == "stress") begin
      cycle_limit = 400000;
    end
    case (test_name)
      "vectors":       run_vectors(0);
      "loopback":      run_loopback();
      "errors":        run_errors();
      "ts":            run_ts();
      "static_change": run_static_change();
      "long_ir":       run_long_ir();
      "backpressure":  run_backpressure();
      "resets":        run_resets();
      "axi":           run_axi();
      "workload":      run_workload();
      "rate":          run_rate();
      "stress":        run_stress();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
