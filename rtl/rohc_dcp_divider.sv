// ============================================================================
// rohc_dcp_divider.sv : pipelined radix-4 TS_SCALED divider
// ============================================================================

module rohc_dcp_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        cancel,
  input  logic [31:0] dividend,
  input  logic [15:0] divisor,
  input  logic [17:0] divisor3,
  input  logic [15:0] addend,
  output logic        result_valid,
  output logic [31:0] ts_scaled,
  output logic [15:0] remainder
);

  // The stages step in every cycle, whether the pipeline holds or not. The
  // first stage works on the request in its own cycle, so it takes two
  // digits, the last two digits and the addend, the others three. The result
  // is formed in the fifth cycle after the start and registered by the queue
  // of the caller, so it can be used six cycles after the start.
  localparam int STAGES = 6;

  function automatic int digits_of(input int stage);
    digits_of = (stage == 0 || stage == STAGES - 1) ? 2 : 3;
  endfunction

  // Restoring radix-4 digits: the largest of 0 to 3 divisor multiples that
  // fits the shifted remainder
  function automatic logic [47:0] digits(input logic [15:0] partial,
                                         input logic [31:0] bits,
                                         input logic [15:0] d,
                                         input logic [17:0] d3,
                                         input int          count);
    logic [17:0] trial;
    logic [18:0] minus1;
    logic [18:0] minus2;
    logic [18:0] minus3;
    logic [15:0] rest;
    logic [31:0] shifted;
    rest    = partial;
    shifted = bits;
    for (int s = 0; s < count; s++) begin
      trial   = {rest, shifted[31:30]};
      minus1  = {1'b0, trial} - {3'd0, d};
      minus2  = {1'b0, trial} - {2'd0, d, 1'b0};
      minus3  = {1'b0, trial} - {1'b0, d3};
      shifted = {shifted[29:0], 2'b00};
      if (!minus3[18]) begin
        rest        = minus3[15:0];
        shifted[1:0] = 2'd3;
      end else if (!minus2[18]) begin
        rest        = minus2[15:0];
        shifted[1:0] = 2'd2;
      end else if (!minus1[18]) begin
        rest        = minus1[15:0];
        shifted[1:0] = 2'd1;
      end else begin
        rest        = trial[15:0];
      end
    end
    digits = {rest, shifted};
  endfunction

  typedef struct packed {
    logic [15:0] rest;
    logic [31:0] bits;
    logic [15:0] divisor;
    logic [17:0] divisor3;
    logic [15:0] addend;
  } state_t;

  logic   stage_valid [STAGES-1];
  state_t stage_next  [STAGES-1];
  state_t stage_state [STAGES-1];

  // stage i holds the state after i + 1 groups of digits. cancel drops the
  // division started in the cycle before.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < STAGES - 1; i++) begin
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= start;
      stage_valid[1] <= stage_valid[0] && !cancel;
      for (int i = 2; i < STAGES - 1; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_comb begin
    stage_next[0].divisor  = divisor;
    stage_next[0].divisor3 = divisor3;
    stage_next[0].addend   = addend;
    {stage_next[0].rest, stage_next[0].bits} = digits('0, dividend, divisor, divisor3, digits_of(0));
    for (int i = 1; i < STAGES - 1; i++) begin
      stage_next[i] = stage_state[i-1];
      {stage_next[i].rest, stage_next[i].bits} = digits(stage_state[i-1].rest, stage_state[i-1].bits,
                                                        stage_state[i-1].divisor,
                                                        stage_state[i-1].divisor3, digits_of(i));
    end
  end

  // Each stage loads on its own gated clock
  logic [STAGES-2:0] stage_load;

  always_comb begin
    stage_load[0] = start;
    for (int i = 1; i < STAGES - 1; i++) begin
      stage_load[i] = stage_valid[i-1];
    end
  end

  for (genvar i = 0; i < STAGES - 1; i++) begin : g_stage
    logic   stage_clock;
    state_t held;

    rohc_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load[i]),
      .scan_en (scan_en),
      .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      held <= stage_next[i];
    end

    assign stage_state[i] = held;
  end

  // Last digits and the owner's SN distance
  logic [47:0] last;

  assign last = digits(stage_state[STAGES-2].rest, stage_state[STAGES-2].bits,
                       stage_state[STAGES-2].divisor, stage_state[STAGES-2].divisor3,
                       digits_of(STAGES - 1));

  // The result is registered by its queue entry
  assign result_valid = stage_valid[STAGES-2];
  assign ts_scaled    = last[31:0] + {16'd0, stage_state[STAGES-2].addend};
  assign remainder    = last[47:32];

endmodule
