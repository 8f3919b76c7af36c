module pme_sequencer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        beat_accept,
  input  logic        share_starting,
  input  logic        share_ending,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic        share_first,
  input  logic        share_end,
  input  logic        frame_error,
  input  logic        fp_error,
  output logic        in_ready,
  output logic        sweep_enable,

  output logic        buffer_valid,
  output logic        buffer_last,
  input  logic        beat_leave,

  output logic        accumulator_clear,
  output logic        convert,
  input  logic        sum_fp_valid,
  input  logic        overflow,

  output logic        loop_start,
  input  logic        loop_busy,
  input  logic        loop_done,
  output logic        tensor_start,
  input  logic        tensor_done,

  input  logic        box_change,
  input  logic        clear_errors,
  input  logic        config_write,
  input  logic        moduli_write_request,
  input  logic        moduli_write_done,
  input  logic [11:0] share_count,

  output logic        factors_valid,
  output logic        status_loop_busy,
  output logic        box_pending,
  output logic        stale,
  output logic        sweep_active,
  output logic        frame_error_sticky,
  output logic        fp_error_sticky,
  output logic        overflow_sticky,
  output logic        sweep_result_valid,
  output logic        publish,
  output logic        event_box_done,
  output logic        event_error
);

  typedef enum logic [2:0] {
    IDLE,
    LOOP,
    SWEEP,
    DRAIN,
    CONVERT,
    TENSOR
  } state_t;

  localparam int CREDIT_WIDTH = $clog2(pme_pkg::CREDITS + 1);
  localparam logic [CREDIT_WIDTH-1:0] ALL_CREDITS = CREDIT_WIDTH'(pme_pkg::CREDITS);

  // the last term of a share is in the sums 17 edges after its beat, and an
  // edge later with one lane, which takes point 1 a cycle behind point 0
  localparam int DRAIN_WIDTH = 4 + int'(LANES == 1);
  localparam logic [DRAIN_WIDTH-1:0] DRAIN_CYCLES = 4'd15 + DRAIN_WIDTH'(LANES == 1);

  // a beat has left the lanes' multipliers 13 edges after acceptance, 14 with one lane
  localparam logic [3:0] QUIET_CYCLES = 4'd12 + 4'(LANES == 1);

  logic unused;
  assign unused = test_en;

  state_t state;
  state_t state_next;
  logic pending;
  logic pending_next;
  logic factors_valid_next;
  logic stale_next;
  logic ready_q;
  logic leave_seen;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic [DRAIN_WIDTH-1:0] drain_count;
  logic [3:0] quiet_count;
  logic sweep_error;
  logic start_request;
  logic start_loop;
  logic count_good;
  logic lane_quiet;
  logic error_now;
  logic stale_set;
  logic loop_end;

  assign count_good = (share_count != 12'd0) & (share_count <= 12'(pme_pkg::MAX_POINTS));
  assign lane_quiet = (quiet_count == 4'd0) & !beat_valid;
  assign start_request = box_change | pending;
  assign error_now = frame_error | fp_error | overflow;

  // engine state
  always_comb begin
    state_next = state;
    start_loop = 1'b0;
    loop_end = 1'b0;
    tensor_start = 1'b0;
    publish = 1'b0;

    case (state)
      IDLE: begin
        if (share_first & share_end) begin
          state_next = DRAIN;
        end else if (share_first) begin
          state_next = SWEEP;
        end else if (start_request & !ready_q & lane_quiet) begin
          start_loop = 1'b1;
        end
      end

      LOOP: begin
        if (loop_done) begin
          loop_end = 1'b1;
          start_loop = pending;
          state_next = IDLE;
        end
      end

      SWEEP: begin
        if (share_end) begin
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (drain_count == '0) begin
          state_next = CONVERT;
        end
      end

      CONVERT: begin
        if (sum_fp_valid & !convert) begin
          tensor_start = 1'b1;
          state_next = TENSOR;
        end
      end

      TENSOR: begin
        if (tensor_done) begin
          publish = 1'b1;
          start_loop = start_request;
          state_next = IDLE;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    // a bad count ends the loop at once without starting the walk
    if (start_loop & count_good) begin
      state_next = LOOP;
    end
  end

  assign pending_next = (pending | box_change) & !start_loop;
  assign event_box_done = loop_end | (start_loop & !count_good);

  // factors
  assign stale_set = (config_write & (factors_valid | state == LOOP))
                   | (moduli_write_done & factors_valid)
                   | (moduli_write_request & state == LOOP)
                   | (start_loop & !count_good);

  always_comb begin
    stale_next = stale | stale_set;
    factors_valid_next = factors_valid & !stale_set;
    if (start_loop) begin
      stale_next = !count_good;
      factors_valid_next = 1'b0;
    end else if (loop_end) begin
      factors_valid_next = !stale_next;
    end
  end

  // credits
  always_comb begin
    credits_next = credits;
    if (beat_accept & !leave_seen) begin
      credits_next = credits - 1'b1;
    end else if (leave_seen & !beat_accept) begin
      credits_next = credits + 1'b1;
    end
  end

  // in_ready
  logic allow_next;
  logic hold_next;

  // the state follows a share's first beat by an edge, so the beat itself
  // keeps in_ready high, and a write at its edge counts as made in the sweep
  assign allow_next = (state_next == SWEEP)
                    | (state_next == IDLE & factors_valid_next & !pending_next)
                    | share_starting;

  if (LANES == 1) begin : g_one_lane
    // one lane takes a beat every other cycle
    assign hold_next = share_ending | beat_accept;
  end else begin : g_two_lanes
    assign hold_next = share_ending;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pending <= 1'b0;
      factors_valid <= 1'b0;
      stale <= 1'b0;
      ready_q <= 1'b0;
      sweep_enable <= 1'b0;
      leave_seen <= 1'b0;
      credits <= ALL_CREDITS;
      drain_count <= '0;
      quiet_count <= '0;
      loop_start <= 1'b0;
      convert <= 1'b0;
    end else begin
      state <= state_next;
      pending <= pending_next;
      factors_valid <= factors_valid_next;
      stale <= stale_next;
      ready_q <= allow_next & !hold_next & (credits_next != '0);
      sweep_enable <= state_next == IDLE & factors_valid_next & !pending_next;
      leave_seen <= beat_leave;
      credits <= credits_next;
      if (state_next == DRAIN & state != DRAIN) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
      if (beat_valid) begin
        quiet_count <= QUIET_CYCLES;
      end else if (quiet_count != 4'd0) begin
        quiet_count <= quiet_count - 1'b1;
      end
      loop_start <= start_loop & count_good;
      convert <= state == DRAIN & drain_count == '0;
    end
  end

  // the reset synchronizer asserts asynchronously, so in_ready drops at once
  assign in_ready = ready_q & !rst;

  // beat side pipeline, edge 0 to edge 6
  logic [6:1] valid_stage;
  logic [6:1] last_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[5:1], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    last_stage <= {last_stage[5:1], beat_last};
  end

  assign buffer_valid = valid_stage[6];
  assign buffer_last = last_stage[6];

  // accumulator clear at the first beat's edge 0
  assign accumulator_clear = share_first;

  // errors and the result flag of the sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error_sticky <= 1'b0;
      fp_error_sticky <= 1'b0;
      overflow_sticky <= 1'b0;
      sweep_error <= 1'b0;
    end else begin
      frame_error_sticky <= (frame_error_sticky & !clear_errors) | frame_error;
      fp_error_sticky <= (fp_error_sticky & !clear_errors) | fp_error;
      overflow_sticky <= (overflow_sticky & !clear_errors) | overflow;
      sweep_error <= (sweep_error & !share_first) | error_now;
    end
  end

  assign sweep_result_valid = !sweep_error;
  assign event_error = error_now;

  // status
  assign status_loop_busy = (state == LOOP) | loop_busy;
  assign box_pending = pending;
  assign sweep_active = (state == SWEEP) | (state == DRAIN) | (state == CONVERT) | (state == TENSOR);

endmodule
