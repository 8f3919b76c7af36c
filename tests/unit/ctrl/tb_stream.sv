`timescale 1ps/1ps

module tb_stream #(
  parameter int LANES = 2
);

  localparam int INDEX_WIDTH = $clog2(pme_pkg::MAX_POINTS / LANES);

  // a full share takes 2,048 / LANES + 36 cycles, as one lane takes a beat
  // every other cycle
  localparam int SPACING = 2 / LANES;
  localparam int SHARE_CYCLES = pme_pkg::MAX_POINTS / LANES + 36;
  localparam int PERIOD = 909;
  localparam int LOOP_CYCLES = 60;
  localparam int TENSOR_CYCLES = 16;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  logic rst_n;
  logic rst;

  reset_sync u_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  // stream ports
  logic in_valid;
  logic in_ready;
  logic in_last;
  logic [127:0] in_data;
  logic out_valid;
  logic out_ready;
  logic out_last;
  logic [127:0] out_data;

  // input stage
  logic [LANES-1:0] point_valid;
  logic [LANES-1:0][31:0] point_re;
  logic [LANES-1:0][31:0] point_im;
  logic [LANES-1:0] point_zero;
  logic [LANES-1:0] point_interior;
  logic [LANES-1:0][6:0] point_kx;
  logic [LANES-1:0][6:0] point_ky;
  logic [LANES-1:0][5:0] point_kz;
  logic [INDEX_WIDTH-1:0] point_index;
  logic beat_valid;
  logic beat_last;
  logic share_first;
  logic share_end;
  logic frame_error;
  logic fp_error;
  logic beat_accept;
  logic share_starting;
  logic share_ending;
  logic sweep_enable;
  logic [5:0] copy_ix0;
  logic [5:0] copy_iy0;
  logic [5:0] copy_iz0;
  logic [11:0] copy_count;

  pme_input #(.LANES(LANES)) u_input (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .in_valid(in_valid), .in_ready(in_ready), .in_last(in_last), .in_data(in_data),
    .share_ix0(copy_ix0), .share_iy0(copy_iy0), .share_iz0(copy_iz0), .share_count(copy_count),
    .sweep_enable(sweep_enable),
    .point_valid(point_valid), .point_re(point_re), .point_im(point_im),
    .point_zero(point_zero), .point_interior(point_interior),
    .point_kx(point_kx), .point_ky(point_ky), .point_kz(point_kz), .point_index(point_index),
    .beat_valid(beat_valid), .beat_last(beat_last), .share_first(share_first),
    .share_end(share_end), .frame_error(frame_error), .fp_error(fp_error),
    .beat_accept(beat_accept), .share_starting(share_starting), .share_ending(share_ending)
  );

  // sequencer
  logic buffer_valid;
  logic buffer_last;
  logic beat_leave;
  logic accumulator_clear;
  logic convert;
  logic sum_fp_valid;
  logic overflow;
  logic loop_start;
  logic loop_busy;
  logic loop_done;
  logic tensor_start;
  logic tensor_done;
  logic box_change;
  logic clear_errors;
  logic config_write;
  logic moduli_write_request;
  logic moduli_write_done;
  logic [11:0] share_count;
  logic factors_valid;
  logic status_loop_busy;
  logic box_pending;
  logic stale;
  logic sweep_active;
  logic frame_error_sticky;
  logic fp_error_sticky;
  logic overflow_sticky;
  logic sweep_result_valid;
  logic publish;
  logic event_box_done;
  logic event_error;

  pme_sequencer #(.LANES(LANES)) u_sequencer (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .beat_accept(beat_accept), .share_starting(share_starting), .share_ending(share_ending),
    .beat_valid(beat_valid), .beat_last(beat_last), .share_first(share_first),
    .share_end(share_end), .frame_error(frame_error), .fp_error(fp_error),
    .in_ready(in_ready), .sweep_enable(sweep_enable),
    .buffer_valid(buffer_valid), .buffer_last(buffer_last), .beat_leave(beat_leave),
    .accumulator_clear(accumulator_clear), .convert(convert),
    .sum_fp_valid(sum_fp_valid), .overflow(overflow),
    .loop_start(loop_start), .loop_busy(loop_busy), .loop_done(loop_done),
    .tensor_start(tensor_start), .tensor_done(tensor_done),
    .box_change(box_change), .clear_errors(clear_errors), .config_write(config_write),
    .moduli_write_request(moduli_write_request), .moduli_write_done(moduli_write_done),
    .share_count(share_count),
    .factors_valid(factors_valid), .status_loop_busy(status_loop_busy),
    .box_pending(box_pending), .stale(stale), .sweep_active(sweep_active),
    .frame_error_sticky(frame_error_sticky), .fp_error_sticky(fp_error_sticky),
    .overflow_sticky(overflow_sticky), .sweep_result_valid(sweep_result_valid),
    .publish(publish), .event_box_done(event_box_done), .event_error(event_error)
  );

  // lanes
  logic [LANES-1:0][31:0] scaled_re;
  logic [LANES-1:0][31:0] scaled_im;
  logic loop_mode = 1'b0;
  logic bank_write = 1'b0;
  logic [INDEX_WIDTH-1:0] bank_write_index;
  logic [63:0] bank_write_data;

  if (LANES == 2) begin : g_model
    // factor 1 for a valid point, edge 0 to edge 6
    logic [6:1][LANES-1:0] lane_valid;
    logic [6:1][LANES-1:0][31:0] lane_re;
    logic [6:1][LANES-1:0][31:0] lane_im;

    always_ff @(posedge clk) begin
      lane_valid <= {lane_valid[5:1], point_valid};
      lane_re <= {lane_re[5:1], point_re};
      lane_im <= {lane_im[5:1], point_im};
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign scaled_re[l] = lane_valid[6][l] ? lane_re[6][l] : 32'd0;
      assign scaled_im[l] = lane_valid[6][l] ? lane_im[6][l] : 32'd0;
    end
  end else begin : g_lane
    // the real lane, since its output timing is part of the one-lane stream
    pme_lane #(.LANES(1)) u_lane (
      .clk(clk), .rst(rst), .test_en(1'b0),
      .point_valid(point_valid[0]), .point_re(point_re[0]), .point_im(point_im[0]),
      .point_zero(point_zero[0]), .point_interior(point_interior[0]),
      .point_kx(point_kx[0]), .point_ky(point_ky[0]), .point_kz(point_kz[0]), .point_index(point_index),
      .scaled_re(scaled_re[0]), .scaled_im(scaled_im[0]),
      .term_valid(), .term_e(), .term_v(), .term_kx(), .term_ky(), .term_kz(),
      .bank_write(bank_write), .bank_write_index(bank_write_index), .bank_write_data(bank_write_data),
      .loop_mode(loop_mode), .loop_mul_valid('0), .loop_mul_a('0), .loop_mul_b('0),
      .loop_add_valid(1'b0), .loop_add_a('0), .loop_add_b('0),
      .mul_valid(), .mul_y(), .add_valid(), .add_y()
    );
  end

  pme_out_buffer #(.LANES(LANES)) u_out_buffer (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .scaled_re(scaled_re), .scaled_im(scaled_im),
    .beat_valid(buffer_valid), .beat_last(buffer_last),
    .out_valid(out_valid), .out_ready(out_ready), .out_last(out_last), .out_data(out_data),
    .beat_leave(beat_leave)
  );

  // accumulator: conversion takes two cycles
  logic convert_delayed;
  logic overflow_request;

  always_ff @(posedge clk) begin
    convert_delayed <= convert;
    sum_fp_valid <= convert_delayed;
    overflow <= overflow_request;
  end

  // box-change loop and tensor step
  logic [5:0] live_ix0;
  logic [5:0] live_iy0;
  logic [5:0] live_iz0;
  int loop_remaining;
  int tensor_remaining;

  always_ff @(posedge clk) begin
    loop_done <= 1'b0;
    tensor_done <= 1'b0;
    if (rst) begin
      loop_busy <= 1'b0;
      loop_remaining <= 0;
      tensor_remaining <= 0;
    end else begin
      if (loop_start) begin
        loop_busy <= 1'b1;
        loop_remaining <= LOOP_CYCLES;
        copy_ix0 <= live_ix0;
        copy_iy0 <= live_iy0;
        copy_iz0 <= live_iz0;
        copy_count <= share_count;
      end else if (loop_remaining > 1) begin
        loop_remaining <= loop_remaining - 1;
      end else if (loop_remaining == 1) begin
        loop_remaining <= 0;
        loop_busy <= 1'b0;
        loop_done <= 1'b1;
      end
      if (tensor_start) begin
        tensor_remaining <= TENSOR_CYCLES - 1;
      end else if (tensor_remaining > 0) begin
        tensor_remaining <= tensor_remaining - 1;
        tensor_done <= tensor_remaining == 1;
      end
    end
  end

  // checking
  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  typedef struct {
    logic [127:0] data;
    logic last;
  } beat_t;

  typedef struct {
    logic [127:0] data;
    logic last;
    int accepted;
  } flight_t;

  beat_t source[$];
  flight_t flight[$];
  real valid_rate = 1.0;
  real ready_rate = 1.0;

  // reference framing, written from the interface rules
  logic ref_at_start;
  logic ref_overrun;
  int ref_offset;
  int ref_count;
  int ref_start;

  logic expect_beat;
  logic [1:0] expect_valid;
  logic [1:0][31:0] expect_re;
  logic [1:0][31:0] expect_im;
  logic [1:0][6:0] expect_kx;
  logic [1:0][6:0] expect_ky;
  logic [1:0][5:0] expect_kz;
  logic [1:0] expect_zero;
  logic [1:0] expect_interior;
  int expect_index;
  logic expect_last;
  logic expect_first;
  logic expect_end;
  logic expect_frame;
  logic expect_fp;

  // sweep timing
  int last_ready_low = -100;
  int accepted_total = 0;
  int left_total = 0;
  int end_cycle = -1;
  int first_cycle = -1;
  int share_cycles = -1;
  int stall_cycles = 0;
  int publish_count = 0;
  int publish_cycle = -1;
  logic result_valid_seen;
  logic watch_gap = 1'b0;
  logic offer_held = 1'b0;
  logic expect_second = 1'b0;
  logic previous_accept = 1'b0;

  function automatic logic nonfinite(logic [31:0] value);
    return value[30:23] == 8'hff;
  endfunction

  // with one lane, the factor of bank word w is 2^(w mod 7 - 3), so every
  // product is exact and tells which word it came from
  function automatic logic [31:0] factor(int word);
    return {1'b0, 8'(124 + word % 7), 23'd0};
  endfunction

  function automatic logic [31:0] scaled(logic [31:0] value, int word);
    if (nonfinite(value)) return pme_pkg::FP_QNAN;
    return {value[31], value[30:23] + 8'(word % 7) - 8'd3, value[22:0]};
  endfunction

  task automatic check_point(int lane, int p);
    if (point_re[lane] != expect_re[p] || point_im[lane] != expect_im[p]) fail($sformatf("point %0d data", p));
    if (expect_valid[p]) begin
      if (point_kx[lane] != expect_kx[p] || point_ky[lane] != expect_ky[p] || point_kz[lane] != expect_kz[p])
        fail($sformatf("point %0d indices %0d %0d %0d expected %0d %0d %0d", p,
                       $signed(point_kx[lane]), $signed(point_ky[lane]), point_kz[lane],
                       $signed(expect_kx[p]), $signed(expect_ky[p]), expect_kz[p]));
      if (point_zero[lane] != expect_zero[p]) fail($sformatf("point %0d zero flag", p));
      if (point_interior[lane] != expect_interior[p]) fail($sformatf("point %0d interior flag", p));
      if (point_index != INDEX_WIDTH'(LANES == 1 ? 2 * expect_index + p : expect_index))
        fail($sformatf("point index %0d expected %0d", point_index, LANES == 1 ? 2 * expect_index + p : expect_index));
    end
  endtask

  always @(posedge clk) begin
    logic accept;
    logic leave;
    logic [1:0][31:0] out_re;
    logic [1:0][31:0] out_im;

    cycle++;
    accept = in_valid & in_ready;
    leave = out_valid & out_ready;

    // reset: no transfer is offered
    if (rst) begin
      if (in_ready) fail("in_ready high in reset");
      if (out_valid) fail("out_valid high in reset");
      ref_at_start = 1'b1;
      ref_overrun = 1'b0;
      flight.delete();
      expect_beat = 1'b0;
    end

    // gap after a share, measured to the edge at which in_ready rises
    if (!rst && in_ready && share_cycles < 0 && end_cycle > first_cycle && first_cycle > 0 && cycle - 1 > end_cycle) begin
      share_cycles = cycle - 1 - first_cycle;
    end

    // input stage outputs of the previous edge. With one lane, the beat's
    // events and point 0 come at that edge and point 1 at the next.
    if (!rst) begin
      if (beat_valid != expect_beat) fail($sformatf("beat_valid %0b expected %0b", beat_valid, expect_beat));
      if (expect_beat) begin
        if (beat_last != expect_last) fail("beat_last");
        if (share_first != expect_first) fail($sformatf("share_first %0b expected %0b", share_first, expect_first));
        if (accumulator_clear != expect_first) fail("accumulator clear");
        if (share_end != expect_end) fail($sformatf("share_end %0b expected %0b", share_end, expect_end));
        if (frame_error != expect_frame) fail($sformatf("frame_error %0b expected %0b", frame_error, expect_frame));
        if (fp_error != expect_fp) fail($sformatf("fp_error %0b expected %0b", fp_error, expect_fp));
      end else begin
        if (share_first | share_end | frame_error | fp_error) fail("event without a beat");
      end
      if (LANES == 2 && expect_beat) begin
        if (point_valid != expect_valid) fail($sformatf("point_valid %b expected %b", point_valid, expect_valid));
        check_point(0, 0);
        check_point(1, 1);
      end else if (LANES == 1 && (expect_beat || expect_second)) begin
        if (expect_beat && expect_second) fail("beats on consecutive edges with one lane");
        if (point_valid[0] != expect_valid[expect_second])
          fail($sformatf("point %0d valid %b expected %b", expect_second, point_valid[0], expect_valid[expect_second]));
        check_point(0, int'(expect_second));
      end else begin
        if (point_valid != '0) fail("point_valid without a beat");
      end
    end
    expect_second = expect_beat & !rst & LANES == 1;

    // reference for the beat accepted at this edge
    expect_beat = accept & !rst;
    if (expect_beat) begin
      logic count_end;
      expect_last = in_last;
      expect_first = 1'b0;
      expect_end = 1'b0;
      expect_frame = 1'b0;
      expect_valid = 2'b00;
      if (ref_overrun) begin
        if (in_last) begin
          ref_overrun = 1'b0;
          ref_at_start = 1'b1;
        end
      end else begin
        if (ref_at_start) begin
          expect_first = 1'b1;
          ref_offset = 0;
          ref_count = int'(copy_count);
          ref_start = int'(copy_iz0) + 33 * (int'(copy_iy0) + 64 * int'(copy_ix0));
          first_cycle = cycle;
        end
        for (int p = 0; p < 2; p++) begin
          int linear;
          int ix;
          int iy;
          int iz;
          expect_valid[p] = ref_offset + p < ref_count;
          linear = (ref_start + ref_offset + p) % (33 * 64 * 64);
          iz = linear % 33;
          iy = (linear / 33) % 64;
          ix = linear / (33 * 64);
          expect_kx[p] = 7'(ix < 32 ? ix : ix - 64);
          expect_ky[p] = 7'(iy < 32 ? iy : iy - 64);
          expect_kz[p] = 6'(iz);
          expect_zero[p] = linear == 0;
          expect_interior[p] = iz > 0 && iz < 32;
        end
        expect_index = ref_offset / 2;
        count_end = ref_offset + 2 >= ref_count;
        expect_end = in_last | count_end;
        expect_frame = in_last != count_end;
        ref_overrun = count_end & !in_last;
        ref_at_start = in_last;
        ref_offset += 2;
        if (expect_end) end_cycle = cycle;
      end
      for (int p = 0; p < 2; p++) begin
        expect_re[p] = expect_valid[p] ? in_data[64*p +: 32] : 32'd0;
        expect_im[p] = expect_valid[p] ? in_data[64*p+32 +: 32] : 32'd0;
        if (LANES == 1) begin
          int word;
          word = ref_offset - 2 + p;
          out_re[p] = expect_valid[p] && !expect_zero[p] ? scaled(expect_re[p], word) : 32'd0;
          out_im[p] = expect_valid[p] && !expect_zero[p] ? scaled(expect_im[p], word) : 32'd0;
        end else begin
          out_re[p] = expect_re[p];
          out_im[p] = expect_im[p];
        end
      end
      expect_fp = (expect_valid[0] & (nonfinite(in_data[31:0]) | nonfinite(in_data[63:32])))
                | (expect_valid[1] & (nonfinite(in_data[95:64]) | nonfinite(in_data[127:96])));
      flight.push_back('{data: {out_im[1], out_re[1], out_im[0], out_re[0]},
                         last: in_last, accepted: cycle});
      accepted_total++;
    end

    // the convert pulse follows the share's last beat by 17 edges, 18 with
    // one lane, whose last point enters the lane an edge later
    if (!rst && convert && cycle - 1 != end_cycle + 17 + int'(LANES == 1))
      fail($sformatf("convert at %0d, share ended at %0d", cycle - 1, end_cycle));

    // output side
    if (!rst && leave) begin
      if (flight.size() == 0) begin
        fail("beat left with nothing in flight");
      end else begin
        flight_t head;
        head = flight.pop_front();
        if (out_data != head.data) fail($sformatf("out_data %h expected %h", out_data, head.data));
        if (out_last != head.last) fail("out_last");
        if (cycle < head.accepted + 8) fail("beat left early");
        if (last_ready_low < head.accepted - 10 && cycle != head.accepted + 8)
          fail($sformatf("latency %0d with out_ready held high", cycle - head.accepted));
        left_total++;
      end
    end
    if (!out_ready) last_ready_low = cycle;
    if (flight.size() > pme_pkg::CREDITS) fail($sformatf("%0d beats in flight", flight.size()));

    // throughput and the gap after a share. One lane holds off the input for
    // the cycle after each beat and for no other.
    if (watch_gap && in_valid && !in_ready && sweep_active && !rst && end_cycle < first_cycle
        && !(LANES == 1 && previous_accept)) stall_cycles++;
    if (publish) begin
      publish_count++;
      publish_cycle = cycle;
      result_valid_seen = sweep_result_valid;
    end

    if (accept) begin
      void'(source.pop_front());
    end
    offer_held = in_valid & !accept;
    previous_accept = accept;
  end

  // source and sink, driven away from the sampling edge
  always @(negedge clk) begin
    if (source.size() > 0 && (offer_held || $urandom_range(999) < int'(valid_rate * 1000.0))) begin
      in_valid = 1'b1;
      in_data = source[0].data;
      in_last = source[0].last;
    end else begin
      in_valid = 1'b0;
      in_data = 'x;
      in_last = 1'bx;
    end
    out_ready = $urandom_range(999) < int'(ready_rate * 1000.0);
  end

  // stimulus helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drive(string name, logic value);
    case (name)
      "box_change": box_change = value;
      "clear_errors": clear_errors = value;
      "config_write": config_write = value;
      "moduli_write_done": moduli_write_done = value;
      "overflow": overflow_request = value;
      default: fail({"unknown signal ", name});
    endcase
  endtask

  task automatic pulse(string name);
    @(negedge clk);
    drive(name, 1'b1);
    @(negedge clk);
    drive(name, 1'b0);
    @(posedge clk);
  endtask

  function automatic logic [31:0] random_float();
    return {1'($urandom), 8'($urandom_range(100, 150)), 23'($urandom)};
  endfunction

  task automatic queue_share(int count, int last_beat, int nan_beat = -1, int nan_point = 0);
    int beats;
    beats = (count + 1) / 2;
    if (last_beat < 0) last_beat = beats - 1;
    for (int b = 0; b <= last_beat; b++) begin
      beat_t beat;
      for (int w = 0; w < 4; w++) beat.data[32*w +: 32] = random_float();
      if (b == nan_beat) beat.data[64*nan_point +: 32] = 32'h7fc0_0001;
      beat.last = b == last_beat;
      source.push_back(beat);
    end
  endtask

  task automatic wait_drained(int limit = 20000);
    int waited;
    waited = 0;
    while ((source.size() > 0 || flight.size() > 0 || sweep_active) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("stream did not drain");
  endtask

  task automatic load_banks();
    for (int word = 0; word < pme_pkg::MAX_POINTS; word++) begin
      @(negedge clk);
      loop_mode = 1'b1;
      bank_write = 1'b1;
      bank_write_index = INDEX_WIDTH'(word);
      bank_write_data = {32'd0, factor(word)};
    end
    @(negedge clk);
    bank_write = 1'b0;
    repeat (3) @(negedge clk);
    loop_mode = 1'b0;
  endtask

  task automatic box_change_and_wait();
    int waited;
    pulse("box_change");
    wait_cycles(3);
    waited = 0;
    while (!factors_valid && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (!factors_valid) fail("factors not valid after a box change");
  endtask

  // The write is driven so that it is carried out at edge a, where the first
  // beat of a full share is accepted. The share must still take a beat every
  // cycle, and the write must count as made during the sweep.
  task automatic write_at_first_beat(string name);
    int accepted_before;
    int publish_before;
    int waited;

    accepted_before = accepted_total;
    publish_before = publish_count;
    @(posedge clk);
    queue_share(2048, -1);
    @(negedge clk);
    #1;
    if (!in_valid || !in_ready || !factors_valid || box_pending || sweep_active)
      fail({"engine not idle and ready before the ", name, " write"});
    drive(name, 1'b1);
    @(posedge clk);
    #1;
    drive(name, 1'b0);
    if (first_cycle != cycle) fail({"first beat not accepted at the edge of the ", name, " write"});
    if (LANES == 1) begin
      @(posedge clk);
      #1;
    end
    if (!in_ready) fail({"in_ready low after a share's first beat with a ", name, " write"});
    wait_drained();
    $display("%s write at the first beat: last beat %0d and publication %0d edges after the first", name,
             end_cycle - first_cycle, publish_cycle - first_cycle);
    if (accepted_total - accepted_before != 1024) fail($sformatf("%0d beats accepted", accepted_total - accepted_before));
    if (end_cycle - first_cycle != 1023 * SPACING)
      fail($sformatf("share took %0d cycles to its last beat", end_cycle - first_cycle + 1));
    if (publish_cycle - first_cycle > SHARE_CYCLES - 1)
      fail($sformatf("published %0d edges after the first beat", publish_cycle - first_cycle));
    if (publish_count - publish_before != 1) fail("one sweep expected");

    if (name == "box_change") begin
      wait_cycles(2);
      if (!status_loop_busy) fail("box change at the first beat did not start a loop after the sweep");
      waited = 0;
      while (!factors_valid && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (!factors_valid) fail("factors not valid after the loop");
    end else begin
      if (!stale || factors_valid) fail({name, " write at the first beat did not leave the factors stale"});
      box_change_and_wait();
    end
  endtask

  initial begin
    int publish_before;
    int loop_starts;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    box_change = 1'b0;
    clear_errors = 1'b0;
    config_write = 1'b0;
    moduli_write_request = 1'b0;
    moduli_write_done = 1'b0;
    overflow_request = 1'b0;
    live_ix0 = 6'd62;
    live_iy0 = 6'd63;
    live_iz0 = 6'd30;
    share_count = 12'd2048;
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);
    if (LANES == 1) load_banks();

    // nothing is accepted before a box change
    queue_share(4, -1);
    wait_cycles(20);
    if (accepted_total != 0) fail("beat accepted without valid factors");
    box_change_and_wait();

    // sustained share of 2,048 points, wrapping the grid
    source.delete();
    ready_rate = 1.0;
    valid_rate = 1.0;
    watch_gap = 1'b1;
    stall_cycles = 0;
    share_cycles = -1;
    publish_before = publish_count;
    queue_share(2048, -1);
    queue_share(2048, -1);
    wait_drained();
    watch_gap = 1'b0;
    $display("sustained: share_cycles %0d, stalls inside a share %0d, sweeps %0d", share_cycles,
             stall_cycles, publish_count - publish_before);
    if (share_cycles < 0 || share_cycles > SHARE_CYCLES) fail($sformatf("share_cycles %0d", share_cycles));
    if (stall_cycles != 0) fail("input stalled inside a share with out_ready high");
    if (publish_count - publish_before != 2) fail("two sweeps expected");
    if (!result_valid_seen) fail("clean sweep not valid");

    // writes at the edge that accepts a share's first beat
    write_at_first_beat("box_change");
    write_at_first_beat("config_write");
    write_at_first_beat("moduli_write_done");

    // random valid and ready over short shares
    live_ix0 = 6'd0;
    live_iy0 = 6'd0;
    live_iz0 = 6'd0;
    share_count = 12'd37;
    box_change_and_wait();
    valid_rate = 0.7;
    ready_rate = 0.6;
    for (int s = 0; s < 12; s++) queue_share(37, -1);
    wait_drained();
    ready_rate = 0.2;
    for (int s = 0; s < 6; s++) queue_share(37, -1);
    wait_drained();
    valid_rate = 1.0;
    ready_rate = 1.0;
    queue_share(37, -1);
    wait_drained();

    // framing: early in_last, missing in_last, odd count padding
    share_count = 12'd20;
    box_change_and_wait();
    queue_share(20, 4);
    wait_drained();
    if (!frame_error_sticky) fail("early in_last not flagged");
    if (result_valid_seen) fail("sweep with a framing error marked valid");
    queue_share(20, -1);
    wait_drained();
    if (!result_valid_seen) fail("clean sweep after a framing error not valid");
    queue_share(20, 13);
    queue_share(20, -1);
    wait_drained();
    pulse("clear_errors");
    wait_cycles(2);
    if (frame_error_sticky) fail("clear_errors");
    share_count = 12'd3;
    box_change_and_wait();
    queue_share(3, -1);
    queue_share(3, -1, 1, 1);
    wait_drained();
    if (fp_error_sticky) fail("NaN in a padding point flagged");
    queue_share(3, -1, 0, 1);
    wait_drained();
    if (!fp_error_sticky) fail("NaN in a valid point not flagged");
    if (result_valid_seen) fail("sweep with an fp error marked valid");
    pulse("clear_errors");

    // overflow from the accumulator
    share_count = 12'd200;
    box_change_and_wait();
    queue_share(200, -1);
    wait_cycles(30);
    pulse("overflow");
    wait_drained();
    if (!overflow_sticky) fail("overflow not sticky");
    if (result_valid_seen) fail("sweep with an overflow marked valid");
    pulse("clear_errors");

    // box change during a sweep waits for the publication
    valid_rate = 0.5;
    queue_share(200, -1);
    wait_cycles(40);
    publish_before = publish_count;
    pulse("box_change");
    wait_cycles(1);
    if (!box_pending) fail("box change during a sweep not pending");
    loop_starts = 0;
    while (publish_count == publish_before) begin
      @(posedge clk);
      if (loop_start && sweep_active) loop_starts++;
    end
    if (loop_starts != 0) fail("loop started during a sweep");
    wait_cycles(2);
    if (!status_loop_busy) fail("pending loop did not start after the publication");
    if (factors_valid || in_ready) fail("factors valid during a loop");

    // box change during a loop starts a second loop with fresh copies
    wait_cycles(10);
    live_iz0 = 6'd5;
    pulse("box_change");
    loop_starts = 0;
    while (!factors_valid) begin
      @(posedge clk);
      if (loop_start) loop_starts++;
    end
    if (loop_starts != 1) fail($sformatf("%0d loops after a box change during a loop", loop_starts));
    if (copy_iz0 != 6'd5) fail("second loop without fresh copies");
    valid_rate = 1.0;
    queue_share(200, -1);
    wait_drained();

    // writes during a loop leave the factors stale
    pulse("box_change");
    wait_cycles(10);
    pulse("config_write");
    wait_cycles(LOOP_CYCLES + 10);
    if (!stale || factors_valid) fail("config write during a loop not stale");
    publish_before = accepted_total;
    queue_share(200, -1);
    wait_cycles(30);
    if (accepted_total != publish_before) fail("beat accepted with stale factors");
    box_change_and_wait();
    if (stale) fail("stale not cleared by a loop");
    wait_drained();
    pulse("box_change");
    wait_cycles(5);
    moduli_write_request = 1'b1;
    wait_cycles(3);
    moduli_write_request = 1'b0;
    wait_cycles(LOOP_CYCLES + 10);
    if (!stale || factors_valid) fail("moduli write during a loop not stale");
    box_change_and_wait();
    pulse("moduli_write_done");
    wait_cycles(2);
    if (!stale || factors_valid) fail("moduli write with valid factors not stale");

    // a bad count ends the loop at once
    share_count = 12'd0;
    loop_starts = 0;
    fork
      pulse("box_change");
      repeat (10) begin
        @(posedge clk);
        if (loop_start) loop_starts++;
      end
    join
    if (loop_starts != 0 || !stale || factors_valid) fail("count of 0 started a loop");
    share_count = 12'd2049;
    pulse("box_change");
    wait_cycles(5);
    if (!stale || factors_valid || status_loop_busy) fail("count of 2,049 started a loop");

    // core reset in mid-share, source held in mid-share
    share_count = 12'd40;
    box_change_and_wait();
    valid_rate = 1.0;
    ready_rate = 0.5;
    queue_share(40, -1);
    queue_share(40, -1);
    wait_cycles(12);
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(4);
    if (factors_valid) fail("factors valid after a core reset");
    box_change_and_wait();
    wait_drained();
    if (!frame_error_sticky) fail("misaligned share after reset not flagged");
    queue_share(40, -1);
    wait_drained();
    if (!result_valid_seen) fail("share after realignment not valid");

    wait_cycles(20);
    if (flight.size() != 0) fail("beats left in flight");
    $display("stream: %0d beats accepted, %0d left, %0d sweeps", accepted_total, left_total, publish_count);
    if (errors == 0) $display("PASS tb_stream");
    else $display("FAIL tb_stream: %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL tb_stream: watchdog");
    $finish;
  end

endmodule
