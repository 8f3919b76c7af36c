module pme_input #(
  parameter int LANES = 2,
  localparam int INDEX_WIDTH = $clog2(pme_pkg::MAX_POINTS / LANES),
  localparam int BEAT_WIDTH = $clog2(pme_pkg::MAX_POINTS / 2)
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_en,

  input  logic                         in_valid,
  input  logic                         in_ready,
  input  logic                         in_last,
  input  logic [127:0]                 in_data,

  input  logic [5:0]                   share_ix0,
  input  logic [5:0]                   share_iy0,
  input  logic [5:0]                   share_iz0,
  input  logic [11:0]                  share_count,
  input  logic                         sweep_enable,

  output logic [LANES-1:0]             point_valid,
  output logic [LANES-1:0][31:0]       point_re,
  output logic [LANES-1:0][31:0]       point_im,
  output logic [LANES-1:0]             point_zero,
  output logic [LANES-1:0]             point_interior,
  output logic [LANES-1:0][6:0]        point_kx,
  output logic [LANES-1:0][6:0]        point_ky,
  output logic [LANES-1:0][5:0]        point_kz,
  output logic [INDEX_WIDTH-1:0]       point_index,

  output logic                         beat_valid,
  output logic                         beat_last,
  output logic                         share_first,
  output logic                         share_end,
  output logic                         frame_error,
  output logic                         fp_error,

  output logic                         beat_accept,
  output logic                         share_starting,
  output logic                         share_ending
);

  typedef struct packed {
    logic [5:0] ix;
    logic [5:0] iy;
    logic [5:0] iz;
  } grid_point_t;

  function automatic grid_point_t advance(grid_point_t point, logic [1:0] step);
    grid_point_t next;
    logic [6:0] iz_sum;
    next = point;
    iz_sum = {1'b0, point.iz} + {5'b0, step};
    if (iz_sum >= 7'(pme_pkg::GRID_Z)) begin
      next.iz = 6'(iz_sum - 7'(pme_pkg::GRID_Z));
      next.iy = point.iy + 6'd1;
      if (point.iy == 6'(pme_pkg::GRID_XY - 1)) begin
        next.ix = point.ix + 6'd1;
      end
    end else begin
      next.iz = iz_sum[5:0];
    end
    return next;
  endfunction

  logic accept;
  logic at_start;
  logic overrun;
  logic [11:0] remaining;
  logic [BEAT_WIDTH-1:0] beat_count;
  grid_point_t [1:0] walk;

  assign accept = in_valid & in_ready;
  assign beat_accept = accept;

  // framing of the current beat
  logic count_last;
  logic ending;
  logic mismatch;
  logic [1:0] valid_points;
  logic [1:0] nonfinite;

  assign count_last = remaining <= 12'd2;
  assign ending = !overrun & (in_last | count_last);
  assign mismatch = !overrun & (in_last != count_last);
  assign valid_points[0] = !overrun & (remaining != 12'd0);
  assign valid_points[1] = !overrun & (remaining[11:1] != 11'd0);
  assign share_ending = accept & ending;
  assign share_starting = accept & at_start;

  for (genvar p = 0; p < 2; p++) begin : g_check
    assign nonfinite[p] = (&in_data[64*p+30:64*p+23]) | (&in_data[64*p+62:64*p+55]);
  end

  // the walk reloads from the loop's copies while a share may not start, so the
  // copies of a new loop are in place before the first beat, and it holds
  // otherwise to keep its clock gate closed while idle
  logic reload;
  logic walk_enable;
  logic walk_clk;
  grid_point_t start_point;

  assign start_point = {share_ix0, share_iy0, share_iz0};
  assign reload = rst | (at_start & !sweep_enable) | (accept & in_last);
  assign walk_enable = reload | (accept & !overrun);

  clock_gate u_gate_walk (
    .clk(clk),
    .enable(walk_enable),
    .test_en(test_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (reload) begin
      walk[0] <= start_point;
      walk[1] <= advance(start_point, 2'd1);
      remaining <= share_count;
      beat_count <= '0;
    end else begin
      walk[0] <= advance(walk[0], 2'd2);
      walk[1] <= advance(walk[1], 2'd2);
      remaining <= remaining - 12'd2;
      beat_count <= beat_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      at_start <= 1'b1;
      overrun <= 1'b0;
    end else if (accept) begin
      at_start <= in_last;
      overrun <= (overrun | count_last) & !in_last;
    end
  end

  // points of the accepted beat
  logic [1:0][31:0] beat_re;
  logic [1:0][31:0] beat_im;
  logic [1:0] beat_zero;
  logic [1:0] beat_interior;
  logic [1:0][6:0] beat_kx;
  logic [1:0][6:0] beat_ky;
  logic [1:0][5:0] beat_kz;

  for (genvar p = 0; p < 2; p++) begin : g_point
    assign beat_re[p] = valid_points[p] ? in_data[64*p+31:64*p] : 32'd0;
    assign beat_im[p] = valid_points[p] ? in_data[64*p+63:64*p+32] : 32'd0;
    assign beat_zero[p] = (walk[p].ix == 6'd0) & (walk[p].iy == 6'd0) & (walk[p].iz == 6'd0);
    assign beat_interior[p] = (walk[p].iz != 6'd0) & (walk[p].iz != 6'(pme_pkg::GRID_Z - 1));
    assign beat_kx[p] = {walk[p].ix[5], walk[p].ix};
    assign beat_ky[p] = {walk[p].iy[5], walk[p].iy};
    assign beat_kz[p] = walk[p].iz;
  end

  logic input_clk;

  clock_gate u_gate_input (
    .clk(clk),
    .enable(accept),
    .test_en(test_en),
    .gated_clk(input_clk)
  );

  logic beat_fp_error;

  assign beat_fp_error = |(valid_points & nonfinite);

  always_ff @(posedge clk) begin
    if (rst) begin
      share_first <= 1'b0;
    end else begin
      share_first <= accept & at_start;
    end
  end

  if (LANES == 2) begin : g_two_lanes

    always_ff @(posedge input_clk) begin
      point_re <= beat_re;
      point_im <= beat_im;
      point_zero <= beat_zero;
      point_interior <= beat_interior;
      point_kx <= beat_kx;
      point_ky <= beat_ky;
      point_kz <= beat_kz;
      point_index <= beat_count;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        point_valid <= '0;
        beat_valid <= 1'b0;
        beat_last <= 1'b0;
        share_end <= 1'b0;
        frame_error <= 1'b0;
        fp_error <= 1'b0;
      end else begin
        point_valid <= accept ? valid_points : 2'b00;
        beat_valid <= accept;
        beat_last <= accept & in_last;
        share_end <= accept & ending;
        frame_error <= accept & mismatch;
        fp_error <= accept & beat_fp_error;
      end
    end

  end else begin : g_one_lane

    // the single lane takes point 0 at the accepting edge and point 1 at the
    // next one. The beat's events keep the two-lane timing, because the lane
    // hands point 1's product to the output buffer an edge early
    logic second_pending;
    logic second_valid;
    logic [31:0] second_re;
    logic [31:0] second_im;
    logic second_zero;
    logic second_interior;
    logic [6:0] second_kx;
    logic [6:0] second_ky;
    logic [5:0] second_kz;
    logic [BEAT_WIDTH-1:0] second_index;
    logic lane_clk;

    always_ff @(posedge input_clk) begin
      second_re <= beat_re[1];
      second_im <= beat_im[1];
      second_zero <= beat_zero[1];
      second_interior <= beat_interior[1];
      second_kx <= beat_kx[1];
      second_ky <= beat_ky[1];
      second_kz <= beat_kz[1];
      second_index <= beat_count;
    end

    clock_gate u_gate_lane (
      .clk(clk),
      .enable(accept | second_pending),
      .test_en(test_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (accept) begin
        point_re[0] <= beat_re[0];
        point_im[0] <= beat_im[0];
        point_zero[0] <= beat_zero[0];
        point_interior[0] <= beat_interior[0];
        point_kx[0] <= beat_kx[0];
        point_ky[0] <= beat_ky[0];
        point_kz[0] <= beat_kz[0];
        point_index <= {beat_count, 1'b0};
      end else begin
        point_re[0] <= second_re;
        point_im[0] <= second_im;
        point_zero[0] <= second_zero;
        point_interior[0] <= second_interior;
        point_kx[0] <= second_kx;
        point_ky[0] <= second_ky;
        point_kz[0] <= second_kz;
        point_index <= {second_index, 1'b1};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pending <= 1'b0;
        second_valid <= 1'b0;
        point_valid <= '0;
        beat_valid <= 1'b0;
        beat_last <= 1'b0;
        share_end <= 1'b0;
        frame_error <= 1'b0;
        fp_error <= 1'b0;
      end else begin
        second_pending <= accept;
        second_valid <= accept & valid_points[1];
        point_valid[0] <= accept ? valid_points[0] : second_valid;
        beat_valid <= accept;
        beat_last <= accept & in_last;
        share_end <= accept & ending;
        frame_error <= accept & mismatch;
        fp_error <= accept & beat_fp_error;
      end
    end

  end

endmodule
