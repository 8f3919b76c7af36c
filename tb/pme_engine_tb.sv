`timescale 1ns/1ps

module pme_engine_tb;

  localparam int CREDITS = 10;
  localparam int LATENCY = 8;
  localparam int READY_BEFORE = 10;
  localparam int SHARE_CYCLES_LIMIT = 1060;
  localparam int LOOP_CYCLES_LIMIT = 8192;
  localparam int PLAN_SIZE = 12288;
  localparam int CASE_BEATS = 4096;
  localparam int CASE_SHARES = 4;
  localparam int CASE_POINTS = 2048;
  localparam int CONFIG_LINES = 512;
  localparam int RESULT_LINES = 28;
  localparam int SWEEPS = 64;
  localparam int GRID_POINTS = 64 * 64 * 33;
  localparam int ACCESS_TIMEOUT = 2000;
  localparam int EQUAL_POINTS = 256;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real PORT_DRIVE_DELAY_NS = 1.0;
  localparam real WATCHDOG_NS = 600000.0;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0003;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_BOX_AX = 16'h0010;
  localparam logic [15:0] ADDRESS_BOX_BX = 16'h0011;
  localparam logic [15:0] ADDRESS_BOX_CX = 16'h0013;
  localparam logic [15:0] ADDRESS_BOX_CY = 16'h0014;
  localparam logic [15:0] ADDRESS_EWALD = 16'h0016;
  localparam logic [15:0] ADDRESS_SHARE_START = 16'h0018;
  localparam logic [15:0] ADDRESS_SHARE_COUNT = 16'h0019;
  localparam logic [15:0] ADDRESS_SWEEP_COUNT = 16'h0020;
  localparam logic [15:0] ADDRESS_ENERGY = 16'h0021;
  localparam logic [15:0] ADDRESS_SUM = 16'h0030;
  localparam logic [15:0] ADDRESS_MODULI = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h504d4501;
  localparam logic [31:0] BOX_CHANGE = 32'h1;
  localparam logic [31:0] CLEAR_ERRORS = 32'h2;
  localparam logic [31:0] MODULI_PROBE = 32'h3fc00000;

  localparam logic [31:0] FACTORS_VALID = 32'h001;
  localparam logic [31:0] LOOP_BUSY = 32'h002;
  localparam logic [31:0] BOX_PENDING = 32'h004;
  localparam logic [31:0] STALE = 32'h008;
  localparam logic [31:0] SWEEP_ACTIVE = 32'h010;
  localparam logic [31:0] FRAME_ERROR = 32'h020;
  localparam logic [31:0] FP_ERROR = 32'h040;
  localparam logic [31:0] OVERFLOW = 32'h080;
  localparam logic [31:0] RESULT_VALID = 32'h100;
  localparam logic [31:0] ERROR_BITS = FRAME_ERROR | FP_ERROR | OVERFLOW;
  localparam logic [31:0] STATUS_BITS = 32'h1ff;

  localparam logic [31:0] IRQ_SWEEP = 32'h1;
  localparam logic [31:0] IRQ_BOX = 32'h2;
  localparam logic [31:0] IRQ_ERROR = 32'h4;
  localparam logic [31:0] IRQ_BITS = 32'h7;

  // beat marks in the stream plan
  localparam logic [4:0] MARK_FIRST = 5'b00001;
  localparam logic [4:0] MARK_END = 5'b00010;
  localparam logic [4:0] MARK_MEASURED = 5'b00100;
  localparam logic [4:0] MARK_STEADY = 5'b01000;
  localparam logic [4:0] MARK_ERROR = 5'b10000;

  localparam int RATE_FULL = 0;
  localparam int RATE_HALF = 1;
  localparam int RATE_RANDOM = 2;
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int WATCH_NONE = 0;
  localparam int WATCH_PUBLICATION = 1;
  localparam int WATCH_ERROR = 2;

  typedef struct packed {
    logic [127:0] data;
    logic [63:0] tolerance;
    logic [3:0] check;
    logic last;
    int index;
    longint accepted;
  } expected_beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic out_last;
  logic [127:0] out_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  pme_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_last   (in_last),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  string test = "workload";
  int seed = 1;
  real period_ns = 0.909;
  real reg_phase_ns = 3.37;
  int errors = 0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("error at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    finish_run();
  endtask

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic bit finite(logic [31:0] bits);
    return bits[30:23] != 8'hff;
  endfunction

  function automatic real fp32_value(logic [31:0] bits);
    real value;
    if (bits[30:23] != 8'h00)
      return $bitstoreal({bits[31], 11'(bits[30:23]) + 11'd896, bits[22:0], 29'd0});
    value = real'(longint'(bits[22:0])) * 2.0 ** -149;
    return bits[31] ? -value : value;
  endfunction

  // round to nearest even, results below the normal range flushed to zero
  function automatic logic [31:0] fp32_bits(real value);
    logic [63:0] wide;
    logic [23:0] mantissa;
    int exponent;
    wide = $realtobits(value);
    exponent = int'(wide[62:52]) - 896;
    if (exponent <= 0)
      return {wide[63], 31'd0};
    mantissa = {1'b0, wide[51:29]};
    if (wide[28] && (wide[27:0] != 0 || wide[29]))
      mantissa = mantissa + 1;
    if (mantissa[23]) begin
      mantissa = '0;
      exponent++;
    end
    if (exponent >= 255)
      return {wide[63], 8'hff, 23'd0};
    return {wide[63], 8'(exponent), mantissa[22:0]};
  endfunction

  function automatic bit point_matches(logic [31:0] actual, logic [31:0] expected, logic exact_zero, logic [31:0] relative);
    real got;
    real want;
    if (exact_zero)
      return actual[30:0] == 0;
    if (!finite(actual))
      return 1'b0;
    got = fp32_value(actual);
    want = fp32_value(expected);
    if (magnitude(got) < 2.0 ** -120 && magnitude(want) < 2.0 ** -120)
      return 1'b1;
    return magnitude(got - want) <= fp32_value(relative) * magnitude(want);
  endfunction

  function automatic bit value_matches(logic [31:0] actual, real expected, real tolerance);
    if (!finite(actual))
      return 1'b0;
    return magnitude(fp32_value(actual) - expected) <= tolerance;
  endfunction

  logic [31:0] random_state = 32'h2545f491;

  function automatic int random_below(int bound);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % bound);
  endfunction

  // vectors of one case
  logic [128:0] case_beat [CASE_BEATS];
  logic [127:0] case_out [CASE_BEATS];
  logic [63:0] case_result [CASE_SHARES * RESULT_LINES];
  logic [63:0] case_factor [CASE_POINTS];
  logic [63:0] case_tolerance [CASE_BEATS];
  logic [47:0] case_config [CONFIG_LINES];
  logic [11:0] case_count [CASE_SHARES];
  int case_first_beat [CASE_SHARES];
  int case_shares = 0;
  string case_name = "";

  task automatic load_case(string name);
    string base;
    int beats;
    base = {"tests/cases/", name};
    foreach (case_count[i])
      case_count[i] = '0;
    foreach (case_config[i])
      case_config[i] = '1;
    $readmemh({base, ".cfg.mem"}, case_config);
    $readmemh({base, ".beats.mem"}, case_beat);
    $readmemh({base, ".out.mem"}, case_out);
    $readmemh({base, ".res.mem"}, case_result);
    $readmemh({base, ".factors.mem"}, case_factor);
    $readmemh({base, ".tol.mem"}, case_tolerance);
    $readmemh({base, ".n.mem"}, case_count);
    case_shares = 0;
    beats = 0;
    for (int s = 0; s < CASE_SHARES; s++) begin
      if (case_count[s] == 0)
        break;
      case_first_beat[s] = beats;
      beats += (int'(case_count[s]) + 1) / 2;
      case_shares++;
    end
    if (case_shares == 0)
      abort({"no shares in the vectors of case ", name});
    case_name = name;
  endtask

  // stream plan: beats offered in order, with what each must give
  logic [128:0] plan_beat [PLAN_SIZE];
  logic [127:0] plan_expect [PLAN_SIZE];
  logic [63:0] plan_tolerance [PLAN_SIZE];
  logic [3:0] plan_check [PLAN_SIZE];
  logic [4:0] plan_mark [PLAN_SIZE];
  int plan_length = 0;

  // sweeps in the order the engine publishes them
  real sweep_value [SWEEPS][RESULT_LINES];
  bit sweep_valid [SWEEPS];
  int sweep_checks [SWEEPS];
  int sweeps_planned = 0;

  logic [31:0] register_shadow [logic [15:0]];

  function automatic void plan_sweep(int share, bit valid);
    if (sweeps_planned >= SWEEPS) begin
      fail("too many sweeps planned");
      return;
    end
    for (int k = 0; k < RESULT_LINES; k++)
      sweep_value[sweeps_planned][k] = $bitstoreal(case_result[share * RESULT_LINES + k]);
    sweep_valid[sweeps_planned] = valid;
    sweep_checks[sweeps_planned] = 0;
    sweeps_planned++;
  endfunction

  // offset of the zero vector in the share that the registers describe
  function automatic int zero_offset();
    logic [31:0] start;
    int linear;
    start = register_shadow.exists(ADDRESS_SHARE_START) ? register_shadow[ADDRESS_SHARE_START] : '0;
    linear = (int'(start[21:16]) * 64 + int'(start[13:8])) * 33 + int'(start[5:0]);
    return (GRID_POINTS - linear) % GRID_POINTS;
  endfunction

  function automatic int plan_share(int share, logic [4:0] marks);
    int count;
    int beats;
    int zero;
    int first;
    int point;
    logic [3:0] check;
    first = plan_length;
    if (share >= case_shares)
      return first;
    count = int'(case_count[share]);
    beats = (count + 1) / 2;
    zero = zero_offset();
    if (plan_length + beats > PLAN_SIZE) begin
      fail($sformatf("share %0d of case %s does not fit the plan", share, case_name));
      return first;
    end
    for (int b = 0; b < beats; b++) begin
      check = 4'b0011;
      for (int p = 0; p < 2; p++) begin
        point = 2 * b + p;
        if (point >= count || point == zero)
          check[2 + p] = 1'b1;
      end
      if (case_beat[case_first_beat[share] + b][128] != (b == beats - 1))
        fail($sformatf("case %s share %0d: in_last of beat %0d disagrees with the count", case_name, share, b));
      plan_beat[plan_length] = case_beat[case_first_beat[share] + b];
      plan_expect[plan_length] = case_out[case_first_beat[share] + b];
      plan_tolerance[plan_length] = case_tolerance[b];
      plan_check[plan_length] = check;
      plan_mark[plan_length] = (marks & MARK_MEASURED) | (b == 0 ? MARK_FIRST : (marks & MARK_STEADY)) | (b == beats - 1 ? MARK_END : 5'b0);
      plan_length++;
    end
    plan_sweep(share, 1'b1);
    return first;
  endfunction

  // expected outputs of beats that the engine takes as a new share after a core reset
  function automatic void plan_realign(int first, int last, int count);
    int point;
    logic [127:0] expected;
    logic [3:0] check;
    logic [31:0] factor;
    for (int b = first; b <= last; b++) begin
      expected = '0;
      check = 4'b0011;
      for (int p = 0; p < 2; p++) begin
        point = 2 * (b - first) + p;
        if (point >= count)
          check[2 + p] = 1'b1;
        else begin
          factor = case_factor[point][31:0];
          for (int w = 0; w < 2; w++)
            expected[64 * p + 32 * w +: 32] = fp32_bits(fp32_value(factor) * fp32_value(plan_beat[b][64 * p + 32 * w +: 32]));
        end
      end
      plan_expect[b] = expected;
      plan_tolerance[b] = case_tolerance[b - first];
      plan_check[b] = check;
      plan_mark[b] = (b == first ? MARK_FIRST : 5'b0) | (b == last ? MARK_END : 5'b0);
    end
  endfunction

  function automatic int largest_factor();
    int best;
    best = 0;
    for (int o = 1; o < int'(case_count[0]); o++)
      if (fp32_value(case_factor[o][31:0]) > fp32_value(case_factor[best][31:0]))
        best = o;
    return best;
  endfunction

  // point at offset o of the share planned at first gets re = im = value
  function automatic void set_point(int first, int offset, logic [31:0] value);
    int b;
    int p;
    logic [31:0] scaled;
    b = first + offset / 2;
    p = offset % 2;
    scaled = fp32_bits(fp32_value(case_factor[offset][31:0]) * fp32_value(value));
    plan_beat[b][64 * p +: 64] = {value, value};
    plan_expect[b][64 * p +: 64] = {scaled, scaled};
    plan_tolerance[b][32 * p +: 32] = case_tolerance[offset / 2][32 * p +: 32];
  endfunction

  function automatic void plan_point(int first, int offset, logic [31:0] value);
    set_point(first, offset, value);
    plan_mark[first + offset / 2] |= MARK_ERROR;
  endfunction

  // Mantissas of 1.5, 1.25 and 1.75 make f times the part an exact tie in
  // about one point of four, where the two scaling multipliers must round alike.
  function automatic void plan_equal_parts(int first, int skip);
    logic [22:0] mantissa [3] = '{23'h400000, 23'h200000, 23'h600000};
    for (int o = 0; o < EQUAL_POINTS; o++)
      if (o != skip && !plan_check[first + o / 2][2 + o % 2])
        set_point(first, o, {1'b0, 8'(133 + o % 8), mantissa[o % 3]});
  endfunction

  // clk side: source, sink and stream checks
  longint edge_number = 0;
  bit judging = 1'b0;
  int core_reset_edges = 0;
  int source_next = 0;
  int source_limit = 0;
  int source_rate = RATE_FULL;
  int source_wait = 0;
  int offered = -1;
  int sink_mode = SINK_ALWAYS;
  int sink_kind = 0;
  int sink_segment = 0;
  bit sink_hold = 1'b0;
  longint last_ready_low = 0;
  expected_beat_t expected_queue [$];
  int accepted_beats = 0;
  int departed_beats = 0;
  int dropped_beats = 0;
  int in_flight_peak = 0;
  int latency_checks = 0;
  int latency_checks_after_stall = 0;
  bit departed_now = 1'b0;
  longint departed_accept_edge = 0;
  longint share_first_edge = 0;
  bit share_measured = 1'b0;
  bit awaiting_publication = 1'b0;
  int publications = 0;
  real publication_time [SWEEPS];
  int shares_started = 0;
  real share_start_time [SWEEPS];
  int shares_measured = 0;
  int share_cycles_peak = 0;
  real last_departure_time = 0.0;
  real error_beat_time = 0.0;
  bit idle_watch = 1'b0;
  bit box_armed = 1'b0;
  bit box_seen_low = 1'b0;
  real box_ready_time = 0.0;

  function automatic void take_departure(logic [127:0] data, logic last);
    expected_beat_t beat;
    logic [31:0] got;
    logic [31:0] want;
    logic [63:0] input_point;
    if (expected_queue.size() == 0) begin
      fail("a beat left that was not accepted, or was dropped by a reset");
      return;
    end
    beat = expected_queue.pop_front();
    departed_beats++;
    departed_now = 1'b1;
    departed_accept_edge = beat.accepted;
    last_departure_time = $realtime;
    if (last !== beat.last)
      fail($sformatf("beat %0d left with out_last %b", beat.index, last));
    for (int p = 0; p < 2; p++) begin
      if (beat.check[p]) begin
        for (int w = 0; w < 2; w++) begin
          got = data[64 * p + 32 * w +: 32];
          want = beat.data[64 * p + 32 * w +: 32];
          if (!point_matches(got, want, beat.check[2 + p], beat.tolerance[32 * p +: 32]))
            fail($sformatf("beat %0d point %0d %s is %h, expected %h", beat.index, p, w == 1 ? "im" : "re", got, want));
        end
      end
    end

    // equal parts scale alike
    for (int p = 0; p < 2; p++) begin
      input_point = plan_beat[beat.index][64 * p +: 64];
      if (beat.check[p] && !beat.check[2 + p] && input_point[31:0] == input_point[63:32]
          && data[64 * p +: 32] !== data[64 * p + 32 +: 32])
        fail($sformatf("beat %0d point %0d: equal parts %h left as %h and %h", beat.index, p, input_point[31:0],
                       data[64 * p +: 32], data[64 * p + 32 +: 32]));
    end

    if (edge_number - beat.accepted < LATENCY)
      fail($sformatf("beat %0d left %0d edges after it was accepted", beat.index, edge_number - beat.accepted));
  endfunction

  // a beat accepted at edge a leaves at a+8 when out_ready was high from a-10 to a+8
  function automatic void check_latency();
    longint target;
    target = edge_number - LATENCY;
    if (last_ready_low >= target - READY_BEFORE)
      return;
    if (departed_now && departed_accept_edge == target) begin
      latency_checks++;
      if (last_ready_low >= target - 4 * READY_BEFORE)
        latency_checks_after_stall++;
      return;
    end
    foreach (expected_queue[i])
      if (expected_queue[i].accepted == target)
        fail($sformatf("beat %0d accepted at edge %0d did not leave %0d edges later", expected_queue[i].index, target, LATENCY));
  endfunction

  function automatic void take_acceptance();
    expected_beat_t beat;
    if (offered < 0) begin
      fail("a beat was accepted while none was offered");
      return;
    end
    beat.data = plan_expect[offered];
    beat.tolerance = plan_tolerance[offered];
    beat.check = plan_check[offered];
    beat.last = plan_beat[offered][128];
    beat.index = offered;
    beat.accepted = edge_number;
    expected_queue.push_back(beat);
    accepted_beats++;
    if (expected_queue.size() > CREDITS)
      fail($sformatf("%0d beats between acceptance and departure", expected_queue.size()));
    if (expected_queue.size() > in_flight_peak)
      in_flight_peak = expected_queue.size();
    if ((plan_mark[offered] & MARK_ERROR) != 0)
      error_beat_time = $realtime;
    if ((plan_mark[offered] & MARK_FIRST) != 0) begin
      share_first_edge = edge_number;
      share_measured = (plan_mark[offered] & MARK_MEASURED) != 0;
      if (shares_started < SWEEPS)
        share_start_time[shares_started] = $realtime;
      shares_started++;
    end
    if ((plan_mark[offered] & MARK_END) != 0)
      awaiting_publication = 1'b1;
    source_next = offered + 1;
    case (source_rate)
      RATE_HALF: source_wait = 1;
      RATE_RANDOM: source_wait = random_below(4) == 0 ? 1 + random_below(4) : 0;
      default: source_wait = 0;
    endcase
  endfunction

  // results are readable from the first edge after the sweep's last beat at which in_ready is high
  function automatic void track_publication(logic ready);
    int cycles;
    if (!awaiting_publication || !ready)
      return;
    awaiting_publication = 1'b0;
    if (publications < SWEEPS)
      publication_time[publications] = $realtime;
    publications++;
    if (share_measured) begin
      cycles = int'(edge_number - share_first_edge);
      shares_measured++;
      if (cycles > share_cycles_peak)
        share_cycles_peak = cycles;
      if (cycles > SHARE_CYCLES_LIMIT)
        fail($sformatf("share took %0d cycles from its first beat to its publication", cycles));
    end
  endfunction

  function automatic void drop_in_flight();
    dropped_beats += expected_queue.size();
    expected_queue.delete();
    awaiting_publication = 1'b0;
    share_measured = 1'b0;
    publications = 0;
  endfunction

  always @(posedge clk) begin : stream_agent
    logic sampled_in_valid;
    logic sampled_in_ready;
    logic sampled_out_valid;
    logic sampled_out_ready;
    logic sampled_out_last;
    logic [127:0] sampled_out_data;
    int next_offer;
    logic next_ready;

    edge_number++;
    sampled_in_valid = in_valid;
    sampled_in_ready = in_ready;
    sampled_out_valid = out_valid;
    sampled_out_ready = out_ready;
    sampled_out_last = out_last;
    sampled_out_data = out_data;
    departed_now = 1'b0;

    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    // a synchronizer that powers up released only clears at the first edge
    if (core_reset_edges >= 4)
      judging = 1'b1;
    if (!sampled_out_ready)
      last_ready_low = edge_number;

    if (judging) begin
      if (core_reset_edges >= 2 && (sampled_in_ready || sampled_out_valid))
        fail("in_ready or out_valid high during a core reset");
      if (sampled_out_valid && sampled_out_ready)
        take_departure(sampled_out_data, sampled_out_last);
      if (core_reset_edges == 0) begin
        check_latency();
        track_publication(sampled_in_ready);
        if (sampled_in_valid && !sampled_in_ready && offered >= 0 && (plan_mark[offered] & MARK_STEADY) != 0)
          fail($sformatf("in_ready low within a share at beat %0d", offered));
      end
      if (sampled_in_valid && sampled_in_ready)
        take_acceptance();
      if (idle_watch && (sampled_out_valid || !sampled_in_ready))
        fail("out_valid high or in_ready low while idle");
      if (box_armed) begin
        if (!sampled_in_ready)
          box_seen_low = 1'b1;
        else if (box_seen_low) begin
          box_ready_time = $realtime;
          box_armed = 1'b0;
        end
      end
      if (core_reset_edges == 1)
        drop_in_flight();
    end

    // next offer
    next_offer = offered;
    if (!sampled_in_valid || sampled_in_ready) begin
      next_offer = -1;
      if (source_wait > 0)
        source_wait--;
      else if (source_next < source_limit)
        next_offer = source_next;
    end

    // next out_ready
    if (sink_hold)
      next_ready = 1'b0;
    else if (sink_mode == SINK_ALWAYS)
      next_ready = 1'b1;
    else begin
      if (sink_segment == 0) begin
        sink_kind = random_below(3);
        sink_segment = sink_kind == 0 ? 20 + random_below(60) : sink_kind == 1 ? 1 + random_below(30) : 10 + random_below(30);
      end
      sink_segment--;
      next_ready = sink_kind == 0 ? 1'b1 : sink_kind == 1 ? 1'b0 : random_below(2) == 1;
    end

    #(DRIVE_DELAY_NS);
    offered = next_offer;
    in_valid = next_offer >= 0;
    in_data = next_offer >= 0 ? plan_beat[next_offer][127:0] : '0;
    in_last = next_offer >= 0 ? plan_beat[next_offer][128] : 1'b0;
    out_ready = next_ready;
  end

  // reg_clk side: handshake and interrupt checks
  bit port_judging = 1'b0;
  int port_reset_edges = 0;
  logic request_before = 1'b0;
  logic acknowledge_before = 1'b0;
  int answers = 0;
  int irq_watch = WATCH_NONE;
  int irq_watch_count = 0;

  function automatic real irq_delay_ns();
    return 3.0 * REG_PERIOD_NS + 4.0 * period_ns;
  endfunction

  always @(posedge reg_clk) begin : port_monitor
    logic sampled_req;
    logic sampled_ack;
    logic sampled_irq;
    sampled_req = reg_req;
    sampled_ack = reg_ack;
    sampled_irq = reg_irq;
    if (!reg_rst_n)
      port_reset_edges++;
    else
      port_reset_edges = 0;
    if (port_reset_edges >= 4)
      port_judging = 1'b1;

    if (port_judging) begin
      if (port_reset_edges >= 2 && (sampled_ack || sampled_irq))
        fail("reg_ack or reg_irq high during a port reset");
      if (reg_rst_n) begin
        if (sampled_req && !request_before)
          answers = 0;
        if (sampled_ack && !acknowledge_before) begin
          if (!sampled_req)
            fail("reg_ack rose with no request open");
          else if (answers > 0)
            fail("an access was answered twice");
          answers++;
        end
      end

      case (irq_watch)
        WATCH_PUBLICATION: begin
          if (publications < irq_watch_count) begin
            if (sampled_irq)
              fail("reg_irq high before the sweep was published");
          end
          else if ($realtime > publication_time[irq_watch_count - 1] + irq_delay_ns()) begin
            if (!sampled_irq)
              fail("reg_irq did not follow the publication of a sweep");
            irq_watch = WATCH_NONE;
          end
        end
        WATCH_ERROR: begin
          if (error_beat_time == 0.0) begin
            if (sampled_irq)
              fail("reg_irq high before the error");
          end
          else if ($realtime > error_beat_time + irq_delay_ns() + 30.0 * period_ns) begin
            if (!sampled_irq)
              fail("reg_irq did not follow an error");
            irq_watch = WATCH_NONE;
          end
        end
        default: ;
      endcase
    end
    request_before = sampled_req;
    acknowledge_before = sampled_ack;
  end

  // register port host
  real request_time = 0.0;
  real acknowledge_time = 0.0;
  real port_edge_time = -1.0;
  int publications_at_request = 0;

  task automatic port_raise(logic write, logic [15:0] address, logic [31:0] data);
    if ($realtime != port_edge_time)
      @(posedge reg_clk);
    request_time = $realtime;
    publications_at_request = publications;
    #(PORT_DRIVE_DELAY_NS);
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic port_wait_ack(output logic [31:0] data);
    int cycles;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > ACCESS_TIMEOUT)
        abort($sformatf("no reg_ack for address %h", reg_addr));
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    acknowledge_time = $realtime;
  endtask

  task automatic port_drop();
    int cycles;
    cycles = 0;
    #(PORT_DRIVE_DELAY_NS);
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > ACCESS_TIMEOUT)
        abort($sformatf("reg_ack stays high after the request for address %h", reg_addr));
    end while (reg_ack !== 1'b0);
    port_edge_time = $realtime;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    port_raise(1'b1, address, data);
    port_wait_ack(ignored);
    port_drop();
    register_shadow[address] = data;
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int published;
    port_raise(1'b0, address, '0);
    published = publications_at_request;
    port_wait_ack(data);
    port_drop();
    if (address == ADDRESS_SWEEP_COUNT && data < published)
      fail($sformatf("SWEEP_COUNT reads %0d after %0d sweeps were published", data, published));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: address %h reads %h, expected %h under mask %h", what, address, data, value & mask, mask));
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
    expect_register(ADDRESS_STATUS, mask, value, what);
  endtask

  function automatic logic [31:0] config_value(logic [15:0] address);
    for (int line = 0; line < CONFIG_LINES; line++)
      if (case_config[line][47:32] == address)
        return case_config[line][31:0];
    fail($sformatf("case %s writes no address %h", case_name, address));
    return '0;
  endfunction

  // register writes of the case up to its box-change line, moduli already in place skipped
  task automatic apply_config();
    logic [15:0] address;
    logic [31:0] data;
    bit command_seen;
    command_seen = 1'b0;
    for (int line = 0; line < CONFIG_LINES; line++) begin
      if (case_config[line] == 48'hffff00000000)
        break;
      address = case_config[line][47:32];
      data = case_config[line][31:0];
      if (address == ADDRESS_CONTROL) begin
        command_seen = data == BOX_CHANGE;
        continue;
      end
      if (address >= ADDRESS_MODULI && register_shadow.exists(address) && register_shadow[address] == data)
        continue;
      write_register(address, data);
    end
    if (!command_seen)
      fail($sformatf("case %s has no box-change line", case_name));
  endtask

  // results
  logic [31:0] result_word [7];
  logic [31:0] sum_word [21];
  string result_name [7] = '{"ENERGY", "VIRIAL_XX", "VIRIAL_YY", "VIRIAL_ZZ", "VIRIAL_XY", "VIRIAL_XZ", "VIRIAL_YZ"};

  function automatic real sum_value(int s);
    return real'(longint'($signed(sum_word[3 * s + 2]))) * 2.0 ** 32 + real'(longint'(sum_word[3 * s + 1])) + real'(longint'(sum_word[3 * s])) * 2.0 ** -32;
  endfunction

  // exact FP32 value of a sum, rounded to nearest even
  function automatic logic [31:0] sum_fp32(logic [79:0] sum);
    logic [79:0] value;
    logic [79:0] rest;
    logic [79:0] half;
    logic [24:0] mantissa;
    int lead;
    value = sum[79] ? -sum : sum;
    if (value == 0)
      return '0;
    lead = 79;
    while (!value[lead])
      lead--;
    if (lead <= 23)
      mantissa = 25'(value << (23 - lead));
    else begin
      mantissa = {1'b0, value[lead -: 24]};
      rest = value & ((80'd1 << (lead - 23)) - 80'd1);
      half = 80'd1 << (lead - 24);
      if (rest > half || (rest == half && mantissa[0]))
        mantissa = mantissa + 25'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        lead++;
      end
    end
    return {sum[79], 8'(lead - 32 + 127), mantissa[22:0]};
  endfunction

  function automatic void compare_results(int sweep, logic [31:0] status, bit with_sums);
    logic [31:0] converted;
    if (sweep >= sweeps_planned) begin
      fail($sformatf("SWEEP_COUNT %0d counts more sweeps than were sent", sweep + 1));
      return;
    end
    sweep_checks[sweep]++;
    if (status[8] != sweep_valid[sweep])
      fail($sformatf("RESULT_VALID is %b for sweep %0d", status[8], sweep + 1));
    if (!sweep_valid[sweep])
      return;
    for (int k = 0; k < 7; k++)
      if (!value_matches(result_word[k], sweep_value[sweep][k], sweep_value[sweep][14 + k]))
        fail($sformatf("sweep %0d %s is %h (%g), expected %g within %g", sweep + 1, result_name[k], result_word[k],
                       fp32_value(result_word[k]), sweep_value[sweep][k], sweep_value[sweep][14 + k]));
    if (!with_sums)
      return;
    for (int s = 0; s < 7; s++) begin
      if (sum_word[3 * s + 2][31:16] != {16{sum_word[3 * s + 2][15]}})
        fail($sformatf("SUM %0d word 2 is %h, not sign-extended", s, sum_word[3 * s + 2]));
      if (magnitude(sum_value(s) - sweep_value[sweep][7 + s]) > sweep_value[sweep][21 + s])
        fail($sformatf("sweep %0d SUM %0d is %g, expected %g within %g", sweep + 1, s, sum_value(s),
                       sweep_value[sweep][7 + s], sweep_value[sweep][21 + s]));
    end

    // ENERGY is SUM 0 rounded to FP32, as no sweep has started since
    converted = sum_fp32({sum_word[2][15:0], sum_word[1], sum_word[0]});
    if (result_word[0] !== converted)
      fail($sformatf("sweep %0d ENERGY is %h, SUM 0 %h_%h_%h rounds to %h", sweep + 1, result_word[0],
                     sum_word[2][15:0], sum_word[1], sum_word[0], converted));
  endfunction

  // one set of results bracketed by SWEEP_COUNT, with count -1 when torn
  task automatic read_results(bit with_sums, output int count);
    logic [31:0] first_count;
    logic [31:0] last_count;
    logic [31:0] status;
    read_register(ADDRESS_SWEEP_COUNT, first_count);
    read_register(ADDRESS_STATUS, status);
    for (int k = 0; k < 7; k++)
      read_register(ADDRESS_ENERGY + 16'(k), result_word[k]);
    if (with_sums)
      for (int w = 0; w < 21; w++)
        read_register(ADDRESS_SUM + 16'(4 * (w / 3) + w % 3), sum_word[w]);
    read_register(ADDRESS_SWEEP_COUNT, last_count);
    count = -1;
    if (first_count != last_count)
      return;
    count = int'(first_count);
    if (count > 0)
      compare_results(count - 1, status, with_sums);
  endtask

  task automatic check_results(int expected_count);
    int count;
    read_results(1'b1, count);
    if (count != expected_count)
      fail($sformatf("SWEEP_COUNT is %0d, expected %0d sweeps", count, expected_count));
  endtask

  // with an orthorhombic box each virial component takes one product of a
  // coefficient and a moment, plus E on the diagonal, so it is exact once the
  // coefficient is known. Every FP32 value near the product of the two
  // reciprocal edges stays a candidate until a sweep rules it out.
  localparam int COEFFICIENT_SPREAD = 32;
  localparam int COEFFICIENT_CANDIDATES = 2 * COEFFICIENT_SPREAD + 1;

  int component_axis [6][2] = '{'{0, 0}, '{1, 1}, '{2, 2}, '{0, 1}, '{0, 2}, '{1, 2}};
  logic [31:0] coefficient_candidate [6][COEFFICIENT_CANDIDATES];
  bit coefficient_open [6][COEFFICIENT_CANDIDATES];
  bit component_failed [6];

  function automatic void seed_coefficients();
    real edge_length [3];
    logic [31:0] center;
    foreach (component_failed[c])
      component_failed[c] = 1'b0;
    if (config_value(ADDRESS_BOX_BX) != 0 || config_value(ADDRESS_BOX_CX) != 0 || config_value(ADDRESS_BOX_CY) != 0)
      fail({"case ", case_name, " has no orthorhombic box"});
    edge_length[0] = fp32_value(config_value(ADDRESS_BOX_AX));
    edge_length[1] = fp32_value(config_value(ADDRESS_BOX_AX + 16'd2));
    edge_length[2] = fp32_value(config_value(ADDRESS_BOX_AX + 16'd5));
    for (int c = 0; c < 6; c++) begin
      center = fp32_bits(1.0 / (edge_length[component_axis[c][0]] * edge_length[component_axis[c][1]]));
      for (int j = 0; j < COEFFICIENT_CANDIDATES; j++) begin
        coefficient_candidate[c][j] = center + 32'(j) - 32'(COEFFICIENT_SPREAD);
        coefficient_open[c][j] = 1'b1;
      end
    end
  endfunction

  function automatic logic [79:0] sum_read(int s);
    return {sum_word[3 * s + 2][15:0], sum_word[3 * s + 1], sum_word[3 * s]};
  endfunction

  function automatic bit same_value(logic [31:0] first, logic [31:0] second);
    return first == second || (first[30:0] == 0 && second[30:0] == 0);
  endfunction

  // sums and results of the last sweep, read with no sweep running
  function automatic void check_rounding(int sweep);
    logic [31:0] energy;
    logic [31:0] moment;
    logic [31:0] product;
    logic [31:0] expected;
    int open;
    for (int s = 0; s < 7; s++)
      if (sum_word[3 * s + 2][31:16] != {16{sum_word[3 * s + 2][15]}})
        fail($sformatf("sweep %0d SUM %0d word 2 is %h, not sign-extended", sweep, s, sum_word[3 * s + 2]));
    energy = sum_fp32(sum_read(0));
    if (result_word[0] !== energy)
      fail($sformatf("sweep %0d ENERGY is %h, SUM 0 rounds to %h", sweep, result_word[0], energy));
    for (int c = 0; c < 6; c++) begin
      if (component_failed[c])
        continue;
      moment = sum_fp32(sum_read(c + 1));
      open = 0;
      for (int j = 0; j < COEFFICIENT_CANDIDATES; j++) begin
        if (!coefficient_open[c][j])
          continue;
        product = fp32_bits(fp32_value(coefficient_candidate[c][j]) * fp32_value(moment));
        if (c < 3)
          expected = fp32_bits(fp32_value(energy) - fp32_value(product));
        else
          expected = {~product[31], product[30:0]};
        if (same_value(expected, result_word[c + 1]))
          open++;
        else
          coefficient_open[c][j] = 1'b0;
      end
      if (open == 0) begin
        component_failed[c] = 1'b1;
        fail($sformatf("sweep %0d %s is %h, which no coefficient near %g gives from SUM %0d (%h as FP32)", sweep,
                       result_name[c + 1], result_word[c + 1], fp32_value(coefficient_candidate[c][COEFFICIENT_SPREAD]),
                       c + 1, moment));
      end
    end
  endfunction

  function automatic int open_coefficients(int c);
    int open;
    open = 0;
    for (int j = 0; j < COEFFICIENT_CANDIDATES; j++)
      open += int'(coefficient_open[c][j]);
    return open;
  endfunction

  // the sums add truncated terms exactly, so a share of a few points sums to
  // the terms that each of them gave alone. The bench chooses such subsets to
  // get sums whose rounding carries through many bits.
  localparam int PROBE_POINTS = 16;
  int probe_offset [PROBE_POINTS];
  logic [79:0] probe_term [PROBE_POINTS][7];
  logic [79:0] expected_sum [7];

  // trailing ones of the significand when a sum rounds up, else 0
  function automatic int carry_length(logic [79:0] sum);
    logic [79:0] value;
    logic [79:0] rest;
    logic [79:0] half;
    logic [23:0] mantissa;
    int lead;
    int run;
    value = sum[79] ? -sum : sum;
    if (value == 0)
      return 0;
    lead = 79;
    while (!value[lead])
      lead--;
    if (lead <= 23)
      return 0;
    mantissa = value[lead -: 24];
    rest = value & ((80'd1 << (lead - 23)) - 80'd1);
    half = 80'd1 << (lead - 24);
    if (rest < half || (rest == half && !mantissa[0]))
      return 0;
    run = 0;
    while (run < 24 && mantissa[run])
      run++;
    return run;
  endfunction

  // probe points spread over the share, none on the kz = 0 plane
  function automatic void choose_probes();
    logic [31:0] start;
    int linear;
    int offset;
    start = config_value(ADDRESS_SHARE_START);
    linear = (int'(start[21:16]) * 64 + int'(start[13:8])) * 33 + int'(start[5:0]);
    offset = 3;
    for (int n = 0; n < PROBE_POINTS; n++) begin
      while ((linear + offset) % 33 == 0)
        offset++;
      probe_offset[n] = offset;
      offset += int'(case_count[0]) / PROBE_POINTS;
    end
  endfunction

  // share 0 of the case with every point but the chosen probes set to zero
  function automatic void plan_probe_share(logic [PROBE_POINTS-1:0] chosen);
    int count;
    int beats;
    int first;
    bit kept;
    count = int'(case_count[0]);
    beats = (count + 1) / 2;
    first = plan_length;
    for (int b = 0; b < beats; b++) begin
      plan_beat[first + b] = case_beat[case_first_beat[0] + b];
      plan_expect[first + b] = case_out[case_first_beat[0] + b];
      plan_tolerance[first + b] = case_tolerance[b];
      plan_check[first + b] = 4'b0011;
      plan_mark[first + b] = (b == 0 ? MARK_FIRST : MARK_STEADY) | (b == beats - 1 ? MARK_END : 5'b0);
    end
    for (int o = 0; o < 2 * beats; o++) begin
      kept = 1'b0;
      for (int n = 0; n < PROBE_POINTS; n++)
        if (chosen[n] && probe_offset[n] == o)
          kept = 1'b1;
      if (!kept) begin
        plan_beat[first + o / 2][64 * (o % 2) +: 64] = '0;
        plan_expect[first + o / 2][64 * (o % 2) +: 64] = '0;
        plan_check[first + o / 2][2 + o % 2] = 1'b1;
      end
    end
    plan_length = first + beats;
  endfunction

  // probes whose terms give the longest carry in the rounding of sum s
  function automatic logic [PROBE_POINTS-1:0] longest_carry(int s, output int longest);
    logic [PROBE_POINTS-1:0] chosen;
    logic [PROBE_POINTS-1:0] best;
    logic [79:0] total;
    int flip;
    int run;
    chosen = '0;
    best = '0;
    total = '0;
    longest = -1;
    for (int step = 1; step < (1 << PROBE_POINTS); step++) begin
      flip = 0;
      while (!step[flip])
        flip++;
      chosen[flip] = !chosen[flip];
      total = chosen[flip] ? total + probe_term[flip][s] : total - probe_term[flip][s];
      run = carry_length(total);
      if (run > longest) begin
        longest = run;
        best = chosen;
      end
    end
    return best;
  endfunction

  task automatic read_sweep(int expected_count);
    for (int k = 0; k < 7; k++)
      read_register(ADDRESS_ENERGY + 16'(k), result_word[k]);
    for (int w = 0; w < 21; w++)
      read_register(ADDRESS_SUM + 16'(4 * (w / 3) + w % 3), sum_word[w]);
    expect_register(ADDRESS_SWEEP_COUNT, '1, 32'(expected_count), "SWEEP_COUNT after a probe share");
    expect_status(STATUS_BITS, FACTORS_VALID | RESULT_VALID, "probe share");
  endtask

  // stream control
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_accepted(int index, int limit, string what);
    int cycles;
    cycles = 0;
    while (source_next <= index) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit)
        abort($sformatf("%s: beat %0d not accepted within %0d cycles", what, index, limit));
    end
  endtask

  task automatic wait_drained(int limit, string what);
    int cycles;
    cycles = 0;
    while (source_next < source_limit || expected_queue.size() != 0) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit)
        abort($sformatf("%s: stream not drained within %0d cycles (%0d of %0d beats accepted, %0d in flight)", what, limit,
                        source_next, source_limit, expected_queue.size()));
    end
  endtask

  task automatic wait_published(int count, int limit, string what);
    int cycles;
    cycles = 0;
    while (publications < count) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit)
        abort($sformatf("%s: sweep %0d not published within %0d cycles", what, count, limit));
    end
  endtask

  // in_ready stays low after a publication that a loop or stale factors follow, so count sweeps instead
  task automatic wait_sweep_count(int count, int limit, string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      read_register(ADDRESS_SWEEP_COUNT, data);
      reads++;
      if (reads > limit)
        abort($sformatf("%s: SWEEP_COUNT did not reach %0d", what, count));
    end while (int'(data) < count);
  endtask

  task automatic wait_in_ready(int limit, string what);
    int cycles;
    cycles = 0;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit)
        abort($sformatf("%s: in_ready not high within %0d cycles", what, limit));
    end
  endtask

  task automatic run_stream(int limit_beat, int limit, string what);
    source_limit = limit_beat;
    wait_drained(limit, what);
  endtask

  task automatic poll_results(string what);
    int count;
    int cycles;
    cycles = 0;
    while (source_next < source_limit || expected_queue.size() != 0 || awaiting_publication) begin
      read_results(1'b0, count);
      cycles++;
      if (cycles > 500)
        abort({what, ": stream did not finish while results were polled"});
    end
  endtask

  // box change with no sweep or loop running. box_cycles counts from the reg_clk edge
  // that raised reg_req, so it over-counts by the handshake.
  int box_cycles_peak = 0;
  real box_loop_ns = 0.0;

  task automatic box_change(string what);
    real requested;
    int cycles;
    int waited;
    box_armed = 1'b1;
    box_seen_low = 1'b0;
    box_ready_time = 0.0;
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    requested = request_time;
    waited = 0;
    while (box_ready_time == 0.0) begin
      @(negedge clk);
      waited++;
      if (waited > 3 * LOOP_CYCLES_LIMIT)
        abort({what, ": in_ready did not rise after the box change"});
    end
    cycles = int'($ceil((box_ready_time - requested) / period_ns));
    if (cycles > box_cycles_peak)
      box_cycles_peak = cycles;
    box_loop_ns = box_ready_time - requested;
    expect_status(FACTORS_VALID | LOOP_BUSY | BOX_PENDING | STALE, FACTORS_VALID, what);
  endtask

  task automatic expect_irq(real since, logic level, string what);
    while ($realtime < since + irq_delay_ns())
      @(posedge reg_clk);
    @(posedge reg_clk);
    if (reg_irq !== level)
      fail($sformatf("%s: reg_irq is %b", what, reg_irq));
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    sink_mode = SINK_ALWAYS;
    repeat (5) @(posedge reg_clk);
    #(2.71);
    rst_n = 1'b1;
    #(1.13);
    reg_rst_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    expect_register(ADDRESS_ID, '1, ID_VALUE, "ID");
  endtask

  task automatic finish_checks();
    wait_drained(4 * LOOP_CYCLES_LIMIT, "end of test");
    if (accepted_beats != departed_beats + dropped_beats)
      fail($sformatf("%0d beats accepted, %0d left and %0d dropped by resets", accepted_beats, departed_beats, dropped_beats));
    if (box_cycles_peak > 0)
      $display("FIGURE box_cycles %0d", box_cycles_peak);
    finish_run();
  endtask

  task automatic test_workload();
    real sweep_end;
    start_up();
    load_case("workload");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_BITS);
    apply_config();
    if (reg_irq !== 1'b0)
      fail("reg_irq high before the box change");
    box_change("workload box change");
    expect_irq(box_ready_time, 1'b1, "after the box change");
    expect_register(ADDRESS_IRQ_STATUS, IRQ_BITS, IRQ_BOX, "IRQ_STATUS after the box change");
    write_register(ADDRESS_IRQ_STATUS, IRQ_BOX);
    expect_irq(acknowledge_time, 1'b0, "after IRQ_STATUS was cleared");

    // four back-to-back shares
    for (int s = 0; s < 4; s++)
      void'(plan_share(s, MARK_MEASURED | MARK_STEADY));
    irq_watch_count = 1;
    irq_watch = WATCH_PUBLICATION;
    source_limit = plan_length;
    poll_results("workload");
    check_results(4);
    expect_status(STATUS_BITS, FACTORS_VALID | RESULT_VALID, "after the workload");
    if (irq_watch != WATCH_NONE)
      fail("reg_irq was not seen after the first sweep");
    if (shares_measured != 4)
      fail($sformatf("%0d of 4 shares measured", shares_measured));

    sweep_end = last_departure_time > publication_time[3] ? last_departure_time : publication_time[3];
    $display("FIGURE share_cycles %0d", share_cycles_peak);
    $display("FIGURE sweep_start_ns %0.3f", share_start_time[1]);
    $display("FIGURE sweep_end_ns %0.3f", sweep_end);
    finish_checks();
  endtask

  task automatic test_idle();
    logic [31:0] status;
    logic [31:0] count;
    real idle_start;
    start_up();
    load_case("workload");
    apply_config();
    box_change("idle box change");
    read_register(ADDRESS_STATUS, status);
    read_register(ADDRESS_SWEEP_COUNT, count);
    wait_cycles(20);
    idle_start = $realtime;
    idle_watch = 1'b1;
    wait_cycles(6000);
    idle_watch = 1'b0;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    expect_status('1, status, "STATUS after idle");
    expect_register(ADDRESS_SWEEP_COUNT, '1, count, "SWEEP_COUNT after idle");
    if (accepted_beats != 0 || departed_beats != 0)
      fail("beats moved while idle");
    finish_checks();
  endtask

  task automatic test_half_rate();
    start_up();
    load_case("workload");
    apply_config();
    box_change("half-rate box change");
    void'(plan_share(0, MARK_STEADY));
    void'(plan_share(1, MARK_STEADY));
    source_rate = RATE_HALF;
    source_limit = plan_length;
    poll_results("half rate");
    check_results(2);
    if (sweep_checks[0] == 0)
      fail("no consistent results of the first half-rate sweep were read");
    $display("FIGURE half_rate_start_ns %0.3f", share_start_time[0]);
    $display("FIGURE half_rate_end_ns %0.3f", last_departure_time > publication_time[1] ? last_departure_time : publication_time[1]);
    finish_checks();
  endtask

  task automatic test_backpressure();
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 32'h1;
    start_up();
    load_case("workload");
    apply_config();
    box_change("backpressure box change");
    sink_mode = SINK_RANDOM;
    source_rate = RATE_RANDOM;
    void'(plan_share(2, 5'b0));
    run_stream(plan_length, 20000, "first share under backpressure");
    wait_published(1, 2000, "first share under backpressure");
    check_results(1);
    void'(plan_share(3, 5'b0));
    run_stream(plan_length, 20000, "second share under backpressure");
    wait_published(2, 2000, "second share under backpressure");
    check_results(2);
    sink_mode = SINK_ALWAYS;
    if (in_flight_peak != CREDITS)
      fail($sformatf("at most %0d beats were in flight under backpressure, expected %0d", in_flight_peak, CREDITS));
    if (latency_checks_after_stall == 0)
      fail("the latency rule was never applied to a beat accepted after a stall");
    $display("backpressure: latency rule held for %0d beats, %0d of them soon after a stall", latency_checks, latency_checks_after_stall);
    finish_checks();
  endtask

  task automatic test_registers();
    logic [15:0] unmapped [15] = '{16'h0005, 16'h000f, 16'h0017, 16'h001a, 16'h001f, 16'h0028, 16'h002c, 16'h002d,
                                   16'h002e, 16'h002f, 16'h0033, 16'h004c, 16'h0fff, 16'h1200, 16'hffff};
    int indices [6] = '{0, 1, 31, 32, 33, 63};
    logic [15:0] address;
    logic [31:0] status;
    int first;
    int waited;
    real loop_start;

    // reset values
    start_up();
    load_case("workload");
    expect_status(STATUS_BITS, '0, "STATUS after reset");
    expect_register(ADDRESS_IRQ_ENABLE, IRQ_BITS, '0, "IRQ_ENABLE after reset");
    expect_register(ADDRESS_IRQ_STATUS, IRQ_BITS, '0, "IRQ_STATUS after reset");
    expect_register(ADDRESS_SWEEP_COUNT, '1, '0, "SWEEP_COUNT after reset");
    expect_register(ADDRESS_CONTROL, '1, '0, "CONTROL");

    // read-only registers ignore writes
    write_register(ADDRESS_ID, 32'h12345678);
    write_register(ADDRESS_STATUS, '1);
    write_register(ADDRESS_SWEEP_COUNT, 32'h00000055);
    expect_register(ADDRESS_ID, '1, ID_VALUE, "ID after a write");
    expect_status(STATUS_BITS, '0, "STATUS after a write");
    expect_register(ADDRESS_SWEEP_COUNT, '1, '0, "SWEEP_COUNT after a write");

    // read and write
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 7; k++)
        write_register(ADDRESS_BOX_AX + 16'(k), (pass == 0 ? 32'ha5a5a5a5 : 32'h5a5a5a5a) ^ (32'(k) << 8));
      write_register(ADDRESS_SHARE_START, pass == 0 ? 32'h002a152a : 32'h00152a15);
      write_register(ADDRESS_SHARE_COUNT, pass == 0 ? 32'h00000aaa : 32'h00000555);
      write_register(ADDRESS_IRQ_ENABLE, pass == 0 ? 32'h5 : 32'h2);
      for (int k = 0; k < 7; k++)
        expect_register(ADDRESS_BOX_AX + 16'(k), '1, (pass == 0 ? 32'ha5a5a5a5 : 32'h5a5a5a5a) ^ (32'(k) << 8), "box or Ewald read-back");
      expect_register(ADDRESS_SHARE_START, 32'h003f3f3f, pass == 0 ? 32'h002a152a : 32'h00152a15, "SHARE_START read-back");
      expect_register(ADDRESS_SHARE_COUNT, 32'h00000fff, pass == 0 ? 32'h00000aaa : 32'h00000555, "SHARE_COUNT read-back");
      expect_register(ADDRESS_IRQ_ENABLE, IRQ_BITS, pass == 0 ? 32'h5 : 32'h2, "IRQ_ENABLE read-back");
    end
    write_register(ADDRESS_IRQ_ENABLE, '0);

    // moduli, then unmapped addresses, which must alias nothing
    apply_config();
    foreach (indices[n])
      for (int axis = 0; axis < 8; axis++) begin
        address = ADDRESS_MODULI + 16'(8 * indices[n] + axis);
        if (axis < 3)
          expect_register(address, '1, register_shadow[address], "moduli read-back");
        else if (n == 0 || n == 5)
          expect_register(address, '1, '0, "moduli axes 3 to 7");
      end
    write_register(ADDRESS_MODULI + 16'(8 * 5 + 3), 32'h3f000000);
    write_register(ADDRESS_MODULI + 16'(8 * 5 + 7), 32'h3f000000);
    write_register(ADDRESS_MODULI + 16'(8 * 9 + 1), 32'h40490fdb);
    for (int axis = 0; axis < 8; axis++) begin
      address = ADDRESS_MODULI + 16'(8 * 5 + axis);
      expect_register(address, '1, axis < 3 ? register_shadow[address] : '0, "moduli after writes to axes 3 and 7");
    end
    for (int axis = 0; axis < 3; axis++) begin
      address = ADDRESS_MODULI + 16'(8 * 9 + axis);
      expect_register(address, '1, register_shadow[address], "moduli word after a write to one axis");
    end
    write_register(ADDRESS_MODULI + 16'(8 * 9 + 1), config_value(ADDRESS_MODULI + 16'(8 * 9 + 1)));
    foreach (unmapped[n]) begin
      write_register(unmapped[n], 32'hdeadbeef);
      expect_register(unmapped[n], '1, '0, "unmapped address");
      register_shadow.delete(unmapped[n]);
    end
    expect_register(ADDRESS_MODULI, '1, config_value(ADDRESS_MODULI), "moduli 0 after unmapped writes");
    for (int k = 0; k < 7; k++)
      expect_register(ADDRESS_BOX_AX + 16'(k), '1, config_value(ADDRESS_BOX_AX + 16'(k)), "box after unmapped writes");
    expect_register(ADDRESS_SHARE_COUNT, 32'hfff, config_value(ADDRESS_SHARE_COUNT), "SHARE_COUNT after unmapped writes");
    expect_register(ADDRESS_IRQ_ENABLE, IRQ_BITS, '0, "IRQ_ENABLE after unmapped writes");

    // box change, IRQ_STATUS is write-one-to-clear
    box_change("first box change");
    expect_register(ADDRESS_IRQ_STATUS, IRQ_BITS, IRQ_BOX, "IRQ_STATUS after the box change");
    if (reg_irq !== 1'b0)
      fail("reg_irq high with IRQ_ENABLE clear");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_BOX);
    expect_irq(acknowledge_time, 1'b1, "after IRQ_ENABLE was set");
    write_register(ADDRESS_IRQ_STATUS, IRQ_SWEEP | IRQ_ERROR);
    expect_register(ADDRESS_IRQ_STATUS, IRQ_BITS, IRQ_BOX, "IRQ_STATUS after writing ones to clear bits");
    write_register(ADDRESS_IRQ_STATUS, '0);
    expect_register(ADDRESS_IRQ_STATUS, IRQ_BITS, IRQ_BOX, "IRQ_STATUS after writing zero");
    write_register(ADDRESS_IRQ_STATUS, IRQ_BOX);
    expect_register(ADDRESS_IRQ_STATUS, IRQ_BITS, '0, "IRQ_STATUS after clearing");
    expect_irq(acknowledge_time, 1'b0, "after IRQ_STATUS was cleared");
    write_register(ADDRESS_IRQ_ENABLE, '0);

    // writes to box, Ewald and share registers during a sweep
    void'(plan_share(0, MARK_STEADY));
    source_limit = plan_length;
    first = plan_share(1, 5'b0);
    wait_accepted(20, 20000, "sweep with writes");
    write_register(ADDRESS_SHARE_COUNT, 32'd100);
    write_register(ADDRESS_SHARE_START, 32'h00010203);
    write_register(ADDRESS_EWALD, 32'h40000000);
    write_register(ADDRESS_BOX_BX, 32'h3f000000);
    expect_status(STALE | SWEEP_ACTIVE | LOOP_BUSY, STALE | SWEEP_ACTIVE, "writes during a sweep");
    expect_register(ADDRESS_SHARE_COUNT, 32'hfff, 32'd100, "SHARE_COUNT written during a sweep");
    source_limit = plan_length;
    wait_sweep_count(1, 100, "sweep with writes");
    check_results(1);
    expect_status(FACTORS_VALID | STALE | SWEEP_ACTIVE | LOOP_BUSY | ERROR_BITS, STALE, "after the sweep with writes");
    wait_cycles(1500);
    if (source_next != first)
      fail("a share was accepted with stale factors");

    // write during a loop
    write_register(ADDRESS_SHARE_COUNT, config_value(ADDRESS_SHARE_COUNT));
    write_register(ADDRESS_SHARE_START, config_value(ADDRESS_SHARE_START));
    write_register(ADDRESS_EWALD, config_value(ADDRESS_EWALD));
    write_register(ADDRESS_BOX_BX, config_value(ADDRESS_BOX_BX));
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    write_register(ADDRESS_EWALD, config_value(ADDRESS_EWALD));
    expect_status(LOOP_BUSY | STALE, LOOP_BUSY | STALE, "write during a loop");
    waited = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      waited++;
      if (waited > 200)
        abort("the loop did not end");
    end while (status[1]);
    if ((status & (FACTORS_VALID | STALE)) != STALE)
      fail($sformatf("STATUS %h after a loop with a write during it", status));
    expect_register(ADDRESS_IRQ_STATUS, IRQ_BOX, IRQ_BOX, "IRQ_STATUS after a stale loop");
    wait_cycles(300);
    if (source_next != first)
      fail("a share was accepted after a stale loop");

    // box change during a loop runs a second loop from fresh copies
    write_register(ADDRESS_EWALD, 32'h40000000);
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    write_register(ADDRESS_EWALD, config_value(ADDRESS_EWALD));
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    expect_status(LOOP_BUSY | BOX_PENDING | STALE, LOOP_BUSY | BOX_PENDING | STALE, "box change during a loop");
    wait_published(2, 3 * LOOP_CYCLES_LIMIT, "share after a box change during a loop");
    wait_cycles(LATENCY + 2);
    check_results(2);
    expect_status(FACTORS_VALID | LOOP_BUSY | BOX_PENDING | STALE | ERROR_BITS | RESULT_VALID, FACTORS_VALID | RESULT_VALID,
                  "after the second loop");

    // moduli accesses wait for the loop
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    loop_start = request_time;
    address = ADDRESS_MODULI + 16'(8 * 10);
    write_register(address, register_shadow[address]);
    if (acknowledge_time < loop_start + box_loop_ns - 200.0)
      fail($sformatf("moduli write acknowledged %0.1f ns after the box change, within the loop", acknowledge_time - loop_start));
    expect_status(FACTORS_VALID | LOOP_BUSY | STALE, STALE, "moduli write during a loop");
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    loop_start = request_time;
    expect_register(address + 16'd2, '1, register_shadow[address + 16'd2], "moduli read during a loop");
    if (acknowledge_time < loop_start + box_loop_ns - 200.0)
      fail($sformatf("moduli read acknowledged %0.1f ns after the box change, within the loop", acknowledge_time - loop_start));
    wait_in_ready(LOOP_CYCLES_LIMIT, "loop with a moduli read");
    expect_status(FACTORS_VALID | LOOP_BUSY | STALE, FACTORS_VALID, "moduli read during a loop");
    void'(plan_share(2, MARK_STEADY));
    run_stream(plan_length, 4000, "share after moduli accesses");
    wait_published(3, 2000, "share after moduli accesses");
    check_results(3);

    // box change during a sweep, written twice
    void'(plan_share(3, MARK_STEADY));
    source_limit = plan_length;
    void'(plan_share(0, 5'b0));
    wait_accepted(source_next + 20, 4000, "sweep with a box change");
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    expect_status(BOX_PENDING | SWEEP_ACTIVE | LOOP_BUSY, BOX_PENDING | SWEEP_ACTIVE, "box change during a sweep");
    wait_sweep_count(4, 100, "sweep with a box change");
    expect_status(LOOP_BUSY | BOX_PENDING | FACTORS_VALID, LOOP_BUSY, "loop after the sweep");
    check_results(4);
    wait_in_ready(2 * LOOP_CYCLES_LIMIT, "loop after the sweep");
    expect_status(FACTORS_VALID | LOOP_BUSY | BOX_PENDING | STALE, FACTORS_VALID, "after the requests during a sweep");
    wait_cycles(500);
    expect_status(FACTORS_VALID | LOOP_BUSY | BOX_PENDING, FACTORS_VALID, "two requests during a sweep make one loop");
    source_limit = plan_length;
    wait_published(5, 4000, "share after a box change during a sweep");
    check_results(5);

    // count 0 and over 2,048
    write_register(ADDRESS_IRQ_STATUS, IRQ_BITS);
    write_register(ADDRESS_SHARE_COUNT, 32'd0);
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    expect_status(FACTORS_VALID | LOOP_BUSY | BOX_PENDING | STALE, STALE, "box change with count 0");
    expect_register(ADDRESS_IRQ_STATUS, IRQ_BITS, IRQ_BOX, "IRQ_STATUS after a loop with count 0");
    if (in_ready !== 1'b0)
      fail("in_ready high after a box change with count 0");
    write_register(ADDRESS_SHARE_COUNT, 32'd2049);
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    expect_status(FACTORS_VALID | LOOP_BUSY | BOX_PENDING | STALE, STALE, "box change with count 2049");
    write_register(ADDRESS_SHARE_COUNT, config_value(ADDRESS_SHARE_COUNT));
    box_change("box change after count 0");
    void'(plan_share(1, MARK_STEADY));
    run_stream(plan_length, 4000, "share after count 0");
    wait_published(6, 2000, "share after count 0");
    check_results(6);
    finish_checks();
  endtask

  task automatic test_core_reset();
    int share_one;
    logic [31:0] data;
    logic [15:0] address;
    real reset_delay [8] = '{0.5, 3.1, 6.3, 9.6, 0.5, 3.1, 6.3, 9.6};
    int long_reset [3] = '{100, 230, 400};
    start_up();
    load_case("workload");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_BITS);
    apply_config();
    box_change("box change before the core reset");
    void'(plan_share(0, MARK_STEADY));
    run_stream(plan_length, 4000, "share before the core reset");
    wait_published(1, 2000, "share before the core reset");
    check_results(1);

    // core reset with beats in flight and the source held after beat 400 of the next share
    share_one = plan_share(1, MARK_STEADY);
    void'(plan_share(2, MARK_STEADY));
    source_limit = share_one + 401;
    wait_accepted(share_one + 400, 4000, "share cut by the core reset");
    repeat (3) @(posedge clk);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    wait_cycles(2);
    if (dropped_beats == 0)
      fail("no beat was in flight at the core reset");

    // the rest of the cut share is taken as a share of its own and ends early
    sweeps_planned = 0;
    plan_realign(share_one + 401, share_one + 1023, int'(case_count[1]));
    plan_sweep(1, 1'b0);
    plan_sweep(2, 1'b1);
    source_limit = share_one + 1024;
    repeat (5) @(posedge clk);
    #(0.61 * period_ns);
    rst_n = 1'b1;

    // access raised in the first reg_clk cycle after the reset
    @(posedge reg_clk);
    port_edge_time = $realtime;
    expect_register(ADDRESS_BOX_AX, '1, config_value(ADDRESS_BOX_AX), "first access after a core reset");
    expect_status(STATUS_BITS, '0, "STATUS after a core reset");
    expect_register(ADDRESS_IRQ_ENABLE, IRQ_BITS, '0, "IRQ_ENABLE after a core reset");
    expect_register(ADDRESS_IRQ_STATUS, IRQ_BITS, '0, "IRQ_STATUS after a core reset");
    expect_register(ADDRESS_SWEEP_COUNT, '1, '0, "SWEEP_COUNT after a core reset");
    if (source_next != share_one + 401)
      fail("a beat was accepted before the factors were valid again");

    box_change("box change after the core reset");
    wait_drained(4000, "rest of the cut share");
    wait_published(1, 2000, "rest of the cut share");
    expect_status(FRAME_ERROR | RESULT_VALID, FRAME_ERROR, "sweep realigned after the core reset");
    expect_register(ADDRESS_SWEEP_COUNT, '1, 32'd1, "SWEEP_COUNT after the realigned sweep");
    write_register(ADDRESS_CONTROL, CLEAR_ERRORS);
    expect_status(ERROR_BITS, '0, "after CLEAR_ERRORS");
    run_stream(plan_length, 4000, "share after the core reset");
    wait_published(2, 2000, "share after the core reset");
    check_results(2);

    // core reset just after a request was raised, before the core can have seen it
    port_raise(1'b0, ADDRESS_SHARE_START, '0);
    #(0.5);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    port_wait_ack(data);
    port_drop();
    if (data !== config_value(ADDRESS_SHARE_START))
      fail($sformatf("SHARE_START reads %h after a core reset that came before its acknowledge", data));

    // the same with core resets long enough for the port to withdraw the request
    foreach (long_reset[n]) begin
      address = ADDRESS_BOX_AX + 16'(2 * n + 1);
      port_raise(1'b0, address, '0);
      #(0.5);
      rst_n = 1'b0;
      repeat (long_reset[n]) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b1;
      port_wait_ack(data);
      port_drop();
      if (data !== config_value(address))
        fail($sformatf("address %h reads %h after a core reset of %0d cycles that came before its acknowledge", address,
                       data, long_reset[n]));
    end

    // core resets at several delays after the port took the request, short and long
    foreach (reset_delay[n]) begin
      address = ADDRESS_BOX_AX + 16'(n % 7);
      port_raise(1'b0, address, '0);
      @(posedge reg_clk);
      #(reset_delay[n]);
      rst_n = 1'b0;
      repeat (n < 4 ? 11 : 44) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b1;
      port_wait_ack(data);
      port_drop();
      if (data !== config_value(address))
        fail($sformatf("address %h reads %h after a core reset %0.1f ns into its request", address, data, reset_delay[n]));
      expect_register(ADDRESS_SHARE_COUNT, 32'hfff, config_value(ADDRESS_SHARE_COUNT), "read after a core reset during a request");
    end

    // core reset between the acknowledge of a read and the withdrawal of its request
    port_raise(1'b0, ADDRESS_BOX_AX, '0);
    port_wait_ack(data);
    if (data !== config_value(ADDRESS_BOX_AX))
      fail($sformatf("BOX_AX reads %h before the core reset", data));
    #(0.5);
    rst_n = 1'b0;
    repeat (11) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    @(posedge reg_clk);
    port_drop();
    expect_register(ADDRESS_BOX_CY, '1, config_value(ADDRESS_BOX_CY), "read after a core reset cut a handshake");
    expect_register(ADDRESS_EWALD, '1, config_value(ADDRESS_EWALD), "second read after a core reset cut a handshake");
    expect_status(STATUS_BITS, '0, "STATUS after the second core reset");

    // core reset while a moduli write, then a moduli read, waits for a loop
    address = ADDRESS_MODULI + 16'(8 * 40);
    for (int kind = 0; kind < 2; kind++) begin
      write_register(ADDRESS_CONTROL, BOX_CHANGE);
      if (kind == 0)
        port_raise(1'b1, address, MODULI_PROBE);
      else
        port_raise(1'b0, address + 16'd1, '0);
      repeat (30) begin
        @(posedge reg_clk);
        if (reg_ack !== 1'b0) begin
          fail("moduli access acknowledged while the loop ran");
          break;
        end
      end
      #(0.5);
      rst_n = 1'b0;
      repeat (20) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b1;
      port_wait_ack(data);
      port_drop();
      if (kind == 1 && data !== config_value(address + 16'd1))
        fail($sformatf("moduli read cut by a core reset returned %h", data));
      expect_status(FACTORS_VALID | LOOP_BUSY | BOX_PENDING | STALE, '0, "after a core reset during a loop");
    end
    expect_register(address, '1, MODULI_PROBE, "moduli write cut by a core reset");
    write_register(address, config_value(address));
    expect_register(address, '1, config_value(address), "moduli word restored");

    box_change("box change after the resets during loops");
    sweeps_planned = 0;
    void'(plan_share(3, MARK_STEADY));
    run_stream(plan_length, 4000, "share after the resets during loops");
    wait_published(1, 2000, "share after the resets during loops");
    check_results(1);
    finish_checks();
  endtask

  task automatic test_port_reset();
    logic [31:0] data;
    int first;
    start_up();
    load_case("workload");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_BITS);
    apply_config();
    box_change("box change before the port resets");
    expect_irq(box_ready_time, 1'b1, "after the box change");
    void'(plan_share(0, MARK_STEADY));
    source_limit = plan_length;

    // port reset during a write, before its acknowledge
    wait_accepted(100, 20000, "stream under port resets");
    port_raise(1'b1, ADDRESS_IRQ_ENABLE, IRQ_BOX | IRQ_ERROR);
    repeat (2) @(posedge reg_clk);
    #(3.0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    #(3.0);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    port_edge_time = $realtime;
    expect_register(ADDRESS_BOX_CY, '1, config_value(ADDRESS_BOX_CY), "first access after a port reset");
    read_register(ADDRESS_IRQ_ENABLE, data);
    if ((data & IRQ_BITS) != IRQ_BITS && (data & IRQ_BITS) != (IRQ_BOX | IRQ_ERROR))
      fail($sformatf("IRQ_ENABLE is %h after a write cut by a port reset", data));
    write_register(ADDRESS_IRQ_ENABLE, IRQ_BITS);
    expect_irq(acknowledge_time, 1'b1, "after a port reset");
    wait_drained(4000, "first share under port resets");
    wait_published(1, 2000, "first share under port resets");
    check_results(1);

    // port reset after the acknowledge of a read, before the request falls
    first = plan_share(1, MARK_STEADY);
    source_limit = plan_length;
    wait_accepted(first + 100, 4000, "stream under port resets");
    port_raise(1'b0, ADDRESS_EWALD, '0);
    port_wait_ack(data);
    if (data !== config_value(ADDRESS_EWALD))
      fail($sformatf("EWALD reads %h before the port reset", data));
    #(3.0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    #(3.0);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    port_edge_time = $realtime;
    expect_register(ADDRESS_SHARE_START, '1, config_value(ADDRESS_SHARE_START), "first access after the second port reset");
    expect_irq(acknowledge_time, 1'b1, "after the second port reset");

    // port reset pulse between edges, while the core still holds its acknowledge
    port_raise(1'b0, ADDRESS_BOX_BX, '0);
    port_wait_ack(data);
    #(3.0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(2.0);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    port_edge_time = $realtime;
    expect_register(ADDRESS_BOX_CX, '1, config_value(ADDRESS_BOX_CX), "first access after a short port reset");

    wait_drained(4000, "stream under port resets");
    wait_published(2, 2000, "stream under port resets");
    check_results(2);
    expect_status(STATUS_BITS, FACTORS_VALID | RESULT_VALID, "after the port resets");
    finish_checks();
  endtask

  task automatic test_errors();
    int first;
    int sweeps;
    int point;
    start_up();
    load_case("workload");
    write_register(ADDRESS_IRQ_ENABLE, IRQ_ERROR);
    apply_config();
    box_change("box change before the errors");
    if (reg_irq !== 1'b0)
      fail("reg_irq high for a box change with only the error interrupt enabled");
    sweeps = 0;

    // in_last early
    first = plan_share(0, 5'b0);
    plan_length = first + 700;
    plan_beat[first + 699][128] = 1'b1;
    plan_mark[first + 699] |= MARK_END | MARK_ERROR;
    sweep_valid[sweeps_planned - 1] = 1'b0;
    sweeps++;
    error_beat_time = 0.0;
    irq_watch = WATCH_ERROR;
    run_stream(plan_length, 4000, "share with in_last early");
    wait_published(sweeps, 2000, "share with in_last early");
    check_results(sweeps);
    expect_status(ERROR_BITS | RESULT_VALID, FRAME_ERROR, "in_last early");
    if (irq_watch != WATCH_NONE)
      fail("reg_irq was not checked after in_last early");
    expect_register(ADDRESS_IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, "IRQ_STATUS after in_last early");
    write_register(ADDRESS_CONTROL, CLEAR_ERRORS);
    write_register(ADDRESS_IRQ_STATUS, IRQ_ERROR);
    expect_status(ERROR_BITS, '0, "CLEAR_ERRORS");
    expect_register(ADDRESS_IRQ_STATUS, IRQ_ERROR, '0, "IRQ_STATUS cleared");
    expect_irq(acknowledge_time, 1'b0, "after the errors were cleared");

    first = plan_share(1, MARK_STEADY);
    run_stream(plan_length, 4000, "share after in_last early");
    sweeps++;
    wait_published(sweeps, 2000, "share after in_last early");
    check_results(sweeps);
    expect_status(ERROR_BITS | RESULT_VALID, RESULT_VALID, "share after in_last early");

    // in_last late, with three more beats that leave as zeros
    first = plan_share(2, 5'b0);
    sweep_valid[sweeps_planned - 1] = 1'b0;
    plan_beat[plan_length - 1][128] = 1'b0;
    plan_mark[plan_length - 1] |= MARK_ERROR;
    for (int b = 0; b < 3; b++) begin
      plan_beat[plan_length] = {b == 2, case_beat[case_first_beat[3] + b][127:0]};
      plan_expect[plan_length] = '0;
      plan_tolerance[plan_length] = '0;
      plan_check[plan_length] = 4'b1111;
      plan_mark[plan_length] = 5'b0;
      plan_length++;
    end
    sweeps++;
    error_beat_time = 0.0;
    irq_watch = WATCH_ERROR;
    run_stream(plan_length, 4000, "share with in_last late");
    wait_published(sweeps, 2000, "share with in_last late");
    check_results(sweeps);
    expect_status(ERROR_BITS | RESULT_VALID, FRAME_ERROR, "in_last late");
    if (irq_watch != WATCH_NONE)
      fail("reg_irq was not checked after in_last late");
    write_register(ADDRESS_CONTROL, CLEAR_ERRORS);
    write_register(ADDRESS_IRQ_STATUS, IRQ_ERROR);
    expect_status(ERROR_BITS, '0, "CLEAR_ERRORS");

    first = plan_share(3, MARK_STEADY);
    run_stream(plan_length, 4000, "share after in_last late");
    sweeps++;
    wait_published(sweeps, 2000, "share after in_last late");
    check_results(sweeps);
    expect_status(ERROR_BITS | RESULT_VALID, RESULT_VALID, "share after in_last late");

    // a NaN, then an infinity
    for (int kind = 0; kind < 2; kind++) begin
      first = plan_share(kind, MARK_STEADY);
      sweep_valid[sweeps_planned - 1] = 1'b0;
      if (kind == 0) begin
        plan_beat[first + 100][95:64] = 32'h7fc00000;
        plan_check[first + 100][1] = 1'b0;
        plan_mark[first + 100] |= MARK_ERROR;
      end
      else begin
        plan_beat[first + 300][63:32] = 32'hff800000;
        plan_check[first + 300][0] = 1'b0;
        plan_mark[first + 300] |= MARK_ERROR;
      end
      error_beat_time = 0.0;
      irq_watch = WATCH_ERROR;
      run_stream(plan_length, 4000, "share with a NaN or an infinity");
      sweeps++;
      wait_published(sweeps, 2000, "share with a NaN or an infinity");
      check_results(sweeps);
      // the point's terms are not finite, so OVERFLOW may be set as well
      expect_status(FRAME_ERROR | FP_ERROR | RESULT_VALID, FP_ERROR, kind == 0 ? "NaN in a point" : "infinity in a point");
      if (irq_watch != WATCH_NONE)
        fail("reg_irq was not checked after an FP error");
      write_register(ADDRESS_CONTROL, CLEAR_ERRORS);
      write_register(ADDRESS_IRQ_STATUS, IRQ_ERROR);
      expect_status(ERROR_BITS, '0, "CLEAR_ERRORS after an FP error");
      expect_irq(acknowledge_time, 1'b0, "after an FP error was cleared");
    end

    // a finite term of 2^36 or more, then a square that overflows FP32
    for (int kind = 0; kind < 2; kind++) begin
      first = plan_share(kind + 2, MARK_STEADY);
      sweep_valid[sweeps_planned - 1] = 1'b0;
      point = largest_factor();
      plan_point(first, point, kind == 0 ? 32'h4c800000 : 32'h71800000);
      plan_equal_parts(first, point);
      error_beat_time = 0.0;
      irq_watch = WATCH_ERROR;
      run_stream(plan_length, 4000, "share with a large term");
      sweeps++;
      wait_published(sweeps, 2000, "share with a large term");
      check_results(sweeps);
      expect_status(ERROR_BITS | RESULT_VALID, OVERFLOW, kind == 0 ? "term of 2^36 or more" : "term not finite");
      if (irq_watch != WATCH_NONE)
        fail("reg_irq was not checked after an overflow");
      write_register(ADDRESS_CONTROL, CLEAR_ERRORS);
      write_register(ADDRESS_IRQ_STATUS, IRQ_ERROR);
      expect_status(ERROR_BITS, '0, "CLEAR_ERRORS after an overflow");
    end

    first = plan_share(2, MARK_STEADY);
    run_stream(plan_length, 4000, "share after the FP errors");
    sweeps++;
    wait_published(sweeps, 2000, "share after the FP errors");
    check_results(sweeps);
    expect_status(STATUS_BITS, FACTORS_VALID | RESULT_VALID, "share after the FP errors");
    finish_checks();
  endtask

  task automatic test_box_mid_sweep();
    int first;
    int waited;
    logic [31:0] status;
    logic [31:0] box_value [7];
    start_up();
    load_case("workload");
    apply_config();
    box_change("workload box change");

    // box change requested in the workload sweep, box_b written around it
    first = plan_share(0, MARK_STEADY);
    source_limit = plan_length;
    load_case("box_b");
    for (int k = 0; k < 7; k++)
      box_value[k] = config_value(ADDRESS_BOX_AX + 16'(k));
    wait_accepted(10, 20000, "workload sweep");
    write_register(ADDRESS_CONTROL, BOX_CHANGE);
    expect_status(BOX_PENDING | SWEEP_ACTIVE | LOOP_BUSY, BOX_PENDING | SWEEP_ACTIVE, "box change during a sweep");
    write_register(ADDRESS_BOX_AX, box_value[0]);
    expect_status(BOX_PENDING | STALE, BOX_PENDING | STALE, "box write during a sweep");
    for (int k = 1; k < 7; k++)
      write_register(ADDRESS_BOX_AX + 16'(k), box_value[k]);
    wait_sweep_count(1, 100, "workload sweep");
    expect_status(LOOP_BUSY | FACTORS_VALID, LOOP_BUSY, "loop after the sweep");

    // box_b written again during its loop
    for (int k = 0; k < 7; k++)
      write_register(ADDRESS_BOX_AX + 16'(k), box_value[k]);
    expect_status(LOOP_BUSY | STALE, LOOP_BUSY | STALE, "box write during the loop");
    check_results(1);
    first = plan_share(0, MARK_STEADY);
    source_limit = first + 1;
    waited = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      waited++;
      if (waited > 200)
        abort("the loop did not end");
    end while (status[1]);
    if ((status & (FACTORS_VALID | STALE)) != STALE)
      fail($sformatf("STATUS %h after a loop with box writes during it", status));
    wait_cycles(500);
    if (source_next != first)
      fail("a box_b beat was accepted with stale factors");

    // clean box change, then the box_b shares
    box_change("box_b box change");
    run_stream(plan_length, 4000, "first box_b share");
    wait_published(2, 2000, "first box_b share");
    check_results(2);
    void'(plan_share(1, MARK_STEADY));
    run_stream(plan_length, 4000, "second box_b share");
    wait_published(3, 2000, "second box_b share");
    check_results(3);
    expect_status(STATUS_BITS, FACTORS_VALID | RESULT_VALID, "after the box_b shares");
    finish_checks();
  endtask

  task automatic test_edges();
    int first;
    int sweeps;
    string names [5] = '{"edge_zero", "odd", "single", "pair", "row_start"};
    start_up();
    sweeps = 0;
    foreach (names[n]) begin
      load_case(names[n]);
      apply_config();
      box_change({names[n], " box change"});
      for (int s = 0; s < case_shares; s++) begin
        first = plan_share(s, MARK_STEADY);
        // the spare half of the single point's beat carries a NaN, which must be dropped
        if (names[n] == "single" && s == 0)
          plan_beat[first][95:64] = 32'h7fc00000;
        run_stream(plan_length, 4000, {names[n], " share"});
        sweeps++;
        wait_published(sweeps, 2000, {names[n], " share"});
        check_results(sweeps);
        expect_status(STATUS_BITS, FACTORS_VALID | RESULT_VALID, {names[n], " share"});
      end
    end
    finish_checks();
  endtask

  task automatic test_rounding();
    int sweeps;
    start_up();
    load_case("orthorhombic");
    apply_config();
    box_change("orthorhombic box change");
    seed_coefficients();
    sweeps = 0;

    // the case's own shares, also against the model
    for (int s = 0; s < case_shares; s++) begin
      void'(plan_share(s, MARK_STEADY));
      run_stream(plan_length, 4000, "orthorhombic share");
      sweeps++;
      wait_published(sweeps, 2000, "orthorhombic share");
      check_results(sweeps);
      check_rounding(sweeps);
    end

    // each probe point alone
    choose_probes();
    for (int n = 0; n < PROBE_POINTS; n++) begin
      plan_probe_share(PROBE_POINTS'(1) << n);
      run_stream(plan_length, 4000, "probe share");
      sweeps++;
      wait_published(sweeps, 2000, "probe share");
      read_sweep(sweeps);
      check_rounding(sweeps);
      for (int k = 0; k < 7; k++)
        probe_term[n][k] = sum_read(k);
    end

    // for each sum, the probes that carry its rounding furthest
    for (int target = 0; target < 7; target++) begin
      logic [PROBE_POINTS-1:0] chosen;
      int longest;
      chosen = longest_carry(target, longest);
      for (int k = 0; k < 7; k++) begin
        expected_sum[k] = '0;
        for (int n = 0; n < PROBE_POINTS; n++)
          if (chosen[n])
            expected_sum[k] += probe_term[n][k];
      end
      plan_probe_share(chosen);
      run_stream(plan_length, 4000, "carry share");
      sweeps++;
      wait_published(sweeps, 2000, "carry share");
      read_sweep(sweeps);
      for (int k = 0; k < 7; k++)
        if (sum_read(k) !== expected_sum[k])
          fail($sformatf("sweep %0d SUM %0d is %h, but the terms of its points alone add up to %h", sweeps, k, sum_read(k),
                         expected_sum[k]));
      check_rounding(sweeps);
      $display("rounding: sweep %0d rounds SUM %0d up through %0d trailing ones", sweeps, target, longest);
    end

    $display("rounding: %0d sweeps, coefficients left open %0d %0d %0d %0d %0d %0d", sweeps, open_coefficients(0),
             open_coefficients(1), open_coefficients(2), open_coefficients(3), open_coefficients(4), open_coefficients(5));
    finish_checks();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "half_rate": test_half_rate();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "errors": test_errors();
      "box_mid_sweep": test_box_mid_sweep();
      "edges": test_edges();
      "rounding": test_rounding();
      default: abort({"unknown test ", test});
    endcase
  end

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog expired");
  end

endmodule
