module pme_lane #(
  parameter int LANES = 2,
  localparam int BANKS = 8 / LANES,
  localparam int INDEX_WIDTH = 8 + $clog2(BANKS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,

  input  logic                   point_valid,
  input  logic [31:0]            point_re,
  input  logic [31:0]            point_im,
  input  logic                   point_zero,
  input  logic                   point_interior,
  input  logic [6:0]             point_kx,
  input  logic [6:0]             point_ky,
  input  logic [5:0]             point_kz,
  input  logic [INDEX_WIDTH-1:0] point_index,

  output logic [31:0]            scaled_re,
  output logic [31:0]            scaled_im,

  output logic                   term_valid,
  output logic [31:0]            term_e,
  output logic [31:0]            term_v,
  output logic [6:0]             term_kx,
  output logic [6:0]             term_ky,
  output logic [5:0]             term_kz,

  input  logic                   bank_write,
  input  logic [INDEX_WIDTH-1:0] bank_write_index,
  input  logic [63:0]            bank_write_data,

  input  logic                   loop_mode,
  input  logic [5:0]             loop_mul_valid,
  input  logic [5:0][31:0]       loop_mul_a,
  input  logic [5:0][31:0]       loop_mul_b,
  input  logic                   loop_add_valid,
  input  logic [31:0]            loop_add_a,
  input  logic [31:0]            loop_add_b,
  output logic [5:0]             mul_valid,
  output logic [5:0][31:0]       mul_y,
  output logic                   add_valid,
  output logic [31:0]            add_y
);

  logic live;
  logic blank;
  logic [12:1] stage_valid;
  logic [12:1] stage_enable;
  logic [12:1] stage_clk;
  logic [3:1] stage_blank;

  logic [BANKS-1:0] access;
  logic [BANKS-1:0] write;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0][63:0] read_data;
  logic [INDEX_WIDTH-1:0] access_index;
  logic [63:0] table_word;

  logic [31:0] re_stage1;
  logic [31:0] im_stage1;
  logic interior_stage1;
  logic [19:0] wave_stage1;
  logic [31:0] re_stage2;
  logic [31:0] im_stage2;
  logic interior_stage2;
  logic [BANKS-1:0] select_stage2;
  logic [19:0] wave_stage2;
  logic [31:0] re_stage3;
  logic [31:0] im_stage3;
  logic interior_stage3;
  logic [31:0] factor_stage3;
  logic [31:0] coefficient_stage3;
  logic [19:0] wave_stage3;
  logic [31:0] factor_half;
  logic [31:0] factor_stage4;
  logic [31:0] coefficient_stage4;
  logic [19:0] wave_stage4;
  logic [31:0] factor_stage5;
  logic [31:0] coefficient_stage5;
  logic [19:0] wave_stage5;
  logic [31:0] factor_stage6;
  logic [31:0] coefficient_stage6;
  logic [19:0] wave_stage6;
  logic [31:0] coefficient_stage7;
  logic [19:0] wave_stage7;
  logic [31:0] coefficient_stage8;
  logic [19:0] wave_stage8;
  logic [31:0] coefficient_stage9;
  logic [19:0] wave_stage9;
  logic [31:0] energy_stage10;
  logic [19:0] wave_stage10;
  logic [31:0] energy_stage11;
  logic [19:0] wave_stage11;
  logic [31:0] energy_stage12;
  logic [19:0] wave_stage12;

  logic scale_issue;
  logic scale_pad;
  logic scale_dirty;
  logic [5:0] mul_in_valid;
  logic [5:0][31:0] mul_a;
  logic [5:0][31:0] mul_b;
  logic add_in_valid;
  logic [31:0] add_a;
  logic [31:0] add_b;

  // stage valid bits
  assign live = point_valid & ~point_zero;
  assign blank = point_valid ? point_zero : (point_re[30:0] == '0) & (point_im[30:0] == '0);
  assign stage_enable = {stage_valid[11:1], live};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_blank <= '0;
    end else begin
      stage_valid <= stage_enable;
      stage_blank <= {stage_blank[2:1], blank};
    end
  end

  for (genvar n = 1; n <= 12; n++) begin : stage
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[n]),
      .test_en(test_en),
      .gated_clk(stage_clk[n])
    );
  end

  // factor banks
  assign access_index = loop_mode ? bank_write_index : point_index;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic port_clk;
    logic write_clk;
    logic write_enable;
    logic [7:0] address;
    logic [63:0] write_data;

    assign write[b] = loop_mode & bank_write & (bank_write_index[INDEX_WIDTH-1:8] == b);
    assign access[b] = (access_index[INDEX_WIDTH-1:8] == b) & (loop_mode ? bank_write : live);

    clock_gate u_port_gate (
      .clk(clk),
      .enable(access[b]),
      .test_en(test_en),
      .gated_clk(port_clk)
    );

    clock_gate u_write_gate (
      .clk(clk),
      .enable(write[b]),
      .test_en(test_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge clk) begin
      if (rst)
        bank_enable[b] <= 1'b0;
      else
        bank_enable[b] <= access[b];
    end

    always_ff @(posedge port_clk) begin
      address <= access_index[7:0];
      write_enable <= loop_mode;
    end

    always_ff @(posedge write_clk) begin
      write_data <= bank_write_data;
    end

    sram_256x64 u_sram (
      .clk(clk),
      .ce(bank_enable[b]),
      .we(write_enable),
      .addr(address),
      .wdata(write_data),
      .rdata(read_data[b])
    );
  end

  // bank mux
  always_comb begin
    table_word = '0;
    for (int b = 0; b < BANKS; b++)
      table_word = table_word | (read_data[b] & {64{select_stage2[b]}});
  end

  // point and factor delay line
  always_ff @(posedge stage_clk[1]) begin
    re_stage1 <= point_re;
    im_stage1 <= point_im;
    interior_stage1 <= point_interior;
    wave_stage1 <= {point_kx, point_ky, point_kz};
  end

  always_ff @(posedge stage_clk[2]) begin
    re_stage2 <= re_stage1;
    im_stage2 <= im_stage1;
    interior_stage2 <= interior_stage1;
    select_stage2 <= bank_enable;
    wave_stage2 <= wave_stage1;
  end

  always_ff @(posedge stage_clk[3]) begin
    re_stage3 <= re_stage2;
    im_stage3 <= im_stage2;
    interior_stage3 <= interior_stage2;
    factor_stage3 <= table_word[31:0];
    coefficient_stage3 <= table_word[63:32];
    wave_stage3 <= wave_stage2;
  end

  // plane weight w/2
  always_comb begin
    factor_half = factor_stage3;
    if (!interior_stage3) begin
      if (factor_stage3[30:23] <= 8'd1)
        factor_half = {factor_stage3[31], 31'd0};
      else if (factor_stage3[30:23] != 8'hff)
        factor_half[30:23] = factor_stage3[30:23] - 8'd1;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    factor_stage4 <= factor_half;
    coefficient_stage4 <= coefficient_stage3;
    wave_stage4 <= wave_stage3;
  end

  always_ff @(posedge stage_clk[5]) begin
    factor_stage5 <= factor_stage4;
    coefficient_stage5 <= coefficient_stage4;
    wave_stage5 <= wave_stage4;
  end

  always_ff @(posedge stage_clk[6]) begin
    factor_stage6 <= factor_stage5;
    coefficient_stage6 <= coefficient_stage5;
    wave_stage6 <= wave_stage5;
  end

  always_ff @(posedge stage_clk[7]) begin
    coefficient_stage7 <= coefficient_stage6;
    wave_stage7 <= wave_stage6;
  end

  always_ff @(posedge stage_clk[8]) begin
    coefficient_stage8 <= coefficient_stage7;
    wave_stage8 <= wave_stage7;
  end

  always_ff @(posedge stage_clk[9]) begin
    coefficient_stage9 <= coefficient_stage8;
    wave_stage9 <= wave_stage8;
  end

  always_ff @(posedge stage_clk[10]) begin
    energy_stage10 <= mul_y[4];
    wave_stage10 <= wave_stage9;
  end

  always_ff @(posedge stage_clk[11]) begin
    energy_stage11 <= energy_stage10;
    wave_stage11 <= wave_stage10;
  end

  always_ff @(posedge stage_clk[12]) begin
    energy_stage12 <= energy_stage11;
    wave_stage12 <= wave_stage11;
  end

  // The scaled-point multipliers hold their last result while idle, so a
  // padding point or the zero vector pushes one zero product through them
  // when the held result may be nonzero. A padding point arrives with
  // re = im = 0, which tells it apart from a cycle without a beat.
  assign scale_issue = stage_valid[3] | (stage_blank[3] & scale_dirty);

  always_ff @(posedge clk) begin
    if (rst)
      scale_dirty <= 1'b1;
    else if (loop_mode)
      scale_dirty <= 1'b1;
    else if (scale_issue)
      scale_dirty <= stage_valid[3];
  end

  // operand select
  // Each unit's operands are picked by its own loop issue bit, which the box
  // loop raises only in loop mode, so the wide select does not hang on the
  // loop_mode net. loop_mode still picks the valid bits.
  logic [5:0] stream_mul_valid;
  logic [5:0][31:0] stream_mul_a;
  logic [5:0][31:0] stream_mul_b;

  assign stream_mul_valid = {stage_valid[9], stage_valid[6], scale_issue, scale_issue, live, live};
  assign stream_mul_a[0] = point_re;
  assign stream_mul_b[0] = point_re;
  assign stream_mul_a[1] = point_im;
  assign stream_mul_b[1] = point_im;
  // Only the zero push clears the operands. Between beats they keep the
  // held stage-3 words, so the multipliers' first stage, which works from
  // the operands before its register, does not toggle at half rate.
  assign scale_pad = scale_issue & ~stage_valid[3];
  assign stream_mul_a[2] = factor_stage3 & {32{~scale_pad}};
  assign stream_mul_b[2] = re_stage3 & {32{~scale_pad}};
  assign stream_mul_a[3] = factor_stage3 & {32{~scale_pad}};
  assign stream_mul_b[3] = im_stage3 & {32{~scale_pad}};
  assign stream_mul_a[4] = factor_stage6;
  assign stream_mul_b[4] = add_y;
  assign stream_mul_a[5] = coefficient_stage9;
  assign stream_mul_b[5] = mul_y[4];

  always_comb begin
    mul_in_valid = loop_mode ? loop_mul_valid : stream_mul_valid;
    for (int j = 0; j < 6; j++) begin
      mul_a[j] = loop_mul_valid[j] ? loop_mul_a[j] : stream_mul_a[j];
      mul_b[j] = loop_mul_valid[j] ? loop_mul_b[j] : stream_mul_b[j];
    end
    add_in_valid = loop_mode ? loop_add_valid : stage_valid[3];
    add_a = loop_add_valid ? loop_add_a : mul_y[0];
    add_b = loop_add_valid ? loop_add_b : mul_y[1];
  end

  // arithmetic
  fp_mul u_re_square (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(mul_in_valid[0]),
    .a(mul_a[0]),
    .b(mul_b[0]),
    .out_valid(mul_valid[0]),
    .y(mul_y[0])
  );

  fp_mul u_im_square (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(mul_in_valid[1]),
    .a(mul_a[1]),
    .b(mul_b[1]),
    .out_valid(mul_valid[1]),
    .y(mul_y[1])
  );

  fp_mul u_scale_re (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(mul_in_valid[2]),
    .a(mul_a[2]),
    .b(mul_b[2]),
    .out_valid(mul_valid[2]),
    .y(mul_y[2])
  );

  fp_mul u_scale_im (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(mul_in_valid[3]),
    .a(mul_a[3]),
    .b(mul_b[3]),
    .out_valid(mul_valid[3]),
    .y(mul_y[3])
  );

  fp_mul u_energy (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(mul_in_valid[4]),
    .a(mul_a[4]),
    .b(mul_b[4]),
    .out_valid(mul_valid[4]),
    .y(mul_y[4])
  );

  fp_mul u_weight (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(mul_in_valid[5]),
    .a(mul_a[5]),
    .b(mul_b[5]),
    .out_valid(mul_valid[5]),
    .y(mul_y[5])
  );

  fp_add u_magnitude (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(add_in_valid),
    .a(add_a),
    .b(add_b),
    .out_valid(add_valid),
    .y(add_y)
  );

  // outputs
  if (LANES == 1) begin : g_one_lane
    // point 1 of a beat enters a cycle behind point 0, so its product is
    // taken ahead of the multiplier's output register and registered in the
    // output buffer, which keeps the latency at 8 cycles. The product is
    // reached by name so that fp_mul, and with it the two-lane build, stays
    // as it is
    assign scaled_re = u_scale_re.result;
    assign scaled_im = u_scale_im.result;
  end else begin : g_two_lanes
    assign scaled_re = mul_y[2];
    assign scaled_im = mul_y[3];
  end
  assign term_valid = stage_valid[12];
  assign term_e = energy_stage12;
  assign term_v = mul_y[5];
  assign term_kx = wave_stage12[19:13];
  assign term_ky = wave_stage12[12:6];
  assign term_kz = wave_stage12[5:0];

endmodule
