module fp_mul (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] y,
  output logic [31:0] y_next
);

  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_ZERO = 2'd1;
  localparam logic [1:0] CLASS_INFINITY = 2'd2;
  localparam logic [1:0] CLASS_NAN = 2'd3;

  logic stage1_valid;
  logic stage2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      out_valid <= stage2_valid;
    end
  end

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_infinity;
  logic b_infinity;
  logic a_nan;
  logic b_nan;
  logic [1:0] operand_class;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_infinity = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_infinity = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;

  always_comb begin
    if (a_nan || b_nan || (a_infinity && b_zero) || (a_zero && b_infinity))
      operand_class = CLASS_NAN;
    else if (a_infinity || b_infinity)
      operand_class = CLASS_INFINITY;
    else if (a_zero || b_zero)
      operand_class = CLASS_ZERO;
    else
      operand_class = CLASS_NORMAL;
  end

  // stage 1: radix-4 Booth rows in carry-save form
  // row j is {~negate, selected ^ negate} at bit 2j, and the +1 of a negated
  // row sits in the free bits 2j-2 of the next row. the constant row stands
  // for all sign extensions: -(2^25 + 2^27 + ... + 2^49) mod 2^48.
  localparam logic [47:0] SIGN_CONSTANT = 48'h5555_5600_0000;

  // 4:2 compressor row, two full adders with a balanced parity tree
  function automatic logic [95:0] compress(input logic [47:0] first, input logic [47:0] second,
                                           input logic [47:0] third, input logic [47:0] fourth);
    logic [47:0] parity;
    logic [47:0] carry_in;
    logic [47:0] sum;
    logic [47:0] carry;
    parity = (first ^ second) ^ (third ^ fourth);
    carry_in = ((first & second) | (first & third) | (second & third)) << 1;
    sum = parity ^ carry_in;
    carry = ((parity & carry_in) | (~parity & fourth)) << 1;
    return {carry, sum};
  endfunction

  // Carries come from a Kogge-Stone network written out, because synthesis
  // maps a behavioral addition to a carry chain that misses the clock.
  function automatic logic [47:0] carries(input logic [47:0] g, input logic [47:0] p);
    for (int distance = 1; distance < 48; distance = 2 * distance) begin
      for (int i = 47; i >= distance; i--) begin
        g[i] = g[i] | (p[i] & g[i - distance]);
        p[i] = p[i] & p[i - distance];
      end
    end
    return g;
  endfunction

  // increment with the carry out in bit 23
  function automatic logic [23:0] increment(input logic [22:0] value);
    logic [22:0] ones;
    ones = value;
    for (int distance = 1; distance < 23; distance = 2 * distance) begin
      for (int i = 22; i >= distance; i--)
        ones[i] = ones[i] & ones[i - distance];
    end
    return {ones[22], value ^ {ones[21:0], 1'b1}};
  endfunction

  logic [23:0] a_significand;
  logic [26:0] booth_bits;
  logic [9:0] exponent_sum;

  assign a_significand = {1'b1, a[22:0]};
  assign booth_bits = {3'b001, b[22:0], 1'b0};
  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  logic [47:0] partial [14];
  logic one;
  logic two;
  logic negate;
  logic [24:0] selected;

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      one = booth_bits[2*j+1] ^ booth_bits[2*j];
      two = (booth_bits[2*j+2] & ~booth_bits[2*j+1] & ~booth_bits[2*j])
          | (~booth_bits[2*j+2] & booth_bits[2*j+1] & booth_bits[2*j]);
      negate = booth_bits[2*j+2];
      if (one)
        selected = {1'b0, a_significand};
      else if (two)
        selected = {a_significand, 1'b0};
      else
        selected = 25'd0;
      partial[j] = 48'({~negate, selected ^ {25{negate}}}) << (2 * j);
      if (j > 0)
        partial[j][2*j-2] = booth_bits[2*j];
    end
    partial[13] = SIGN_CONSTANT;
  end

  // 14 rows to 8 to 4
  logic [47:0] level1 [8];
  logic [47:0] rows [4];

  always_comb begin
    for (int i = 0; i < 3; i++)
      {level1[2*i+1], level1[2*i]} = compress(partial[4*i], partial[4*i+1], partial[4*i+2], partial[4*i+3]);
    level1[6] = partial[12];
    level1[7] = partial[13];

    for (int i = 0; i < 2; i++)
      {rows[2*i+1], rows[2*i]} = compress(level1[4*i], level1[4*i+1], level1[4*i+2], level1[4*i+3]);
  end

  logic stage1_clock;
  logic [47:0] stage1_rows [4];
  logic [9:0] stage1_exponent;
  logic stage1_sign;
  logic [1:0] stage1_class;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(in_valid),
    .test_en(test_en),
    .gated_clk(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_rows <= rows;
    stage1_exponent <= exponent_sum;
    stage1_sign <= a[31] ^ b[31];
    stage1_class <= operand_class;
  end

  // stage 2: 4 rows to 2, then the product
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [47:0] propagate;
  logic [47:0] carry;
  logic [25:0] product;
  logic [21:0] nonzero;

  assign {product_carry, product_sum} = compress(stage1_rows[0], stage1_rows[1], stage1_rows[2], stage1_rows[3]);
  assign propagate = product_sum ^ product_carry;
  assign carry = carries(product_sum & product_carry, propagate);
  assign product = propagate[47:22] ^ carry[46:21];

  // The bits below the rounding position are 0 exactly when every bit's
  // half sum equals the carry that a zero sum would need from the bit below,
  // so the sticky bit does not wait for the carries.
  assign nonzero = propagate[21:0] ^ {product_sum[20:0] | product_carry[20:0], 1'b0};

  logic stage2_clock;
  logic [25:0] stage2_product;
  logic stage2_sticky;
  logic [9:0] stage2_exponent;
  logic stage2_sign;
  logic [1:0] stage2_class;

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_en(test_en),
    .gated_clk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_product <= product;
    stage2_sticky <= nonzero != '0;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_class <= stage1_class;
  end

  // stage 3: both normalizations rounded side by side
  logic high;
  logic round_high;
  logic round_low;
  logic [23:0] increment_high;
  logic [23:0] increment_low;
  logic [22:0] fraction;
  logic [23:0] rounded;
  logic [1:0] step;
  logic signed [9:0] exponent [3];
  logic [2:0] exponent_over;
  logic [2:0] exponent_under;
  logic [2:0] exponent_zero;
  logic [31:0] result;

  assign high = stage2_product[25];
  assign round_high = stage2_product[1] & (stage2_product[2] | stage2_product[0] | stage2_sticky);
  assign round_low = stage2_product[0] & (stage2_product[1] | stage2_sticky);
  assign increment_high = increment(stage2_product[24:2]);
  assign increment_low = increment(stage2_product[23:1]);

  always_comb begin
    if (high) begin
      fraction = stage2_product[24:2];
      rounded = round_high ? increment_high : {1'b0, stage2_product[24:2]};
    end else begin
      fraction = stage2_product[23:1];
      rounded = round_low ? increment_low : {1'b0, stage2_product[23:1]};
    end
  end

  // exponent, exponent + 1 and exponent + 2 with their range flags
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      exponent[k] = stage2_exponent + 10'(k);
      exponent_over[k] = exponent[k] > 10'sd254;
      exponent_under[k] = exponent[k] < 10'sd1;
      exponent_zero[k] = exponent[k] == 10'sd0;
    end
  end

  assign step = {1'b0, high} + {1'b0, rounded[23]};

  // a product just below 2^-126 with an all-ones fraction rounds to 2^-126
  // in IEEE arithmetic even without a round-up, so it is kept, not flushed
  always_comb begin
    if (stage2_class == CLASS_NAN)
      result = pme_pkg::FP_QNAN;
    else if (stage2_class == CLASS_INFINITY)
      result = {stage2_sign, 8'hff, 23'd0};
    else if (stage2_class == CLASS_ZERO)
      result = {stage2_sign, 31'd0};
    else if (exponent_over[step])
      result = {stage2_sign, 8'hff, 23'd0};
    else if (exponent_zero[{1'b0, high}] && &fraction)
      result = {stage2_sign, 8'd1, 23'd0};
    else if (exponent_under[step])
      result = {stage2_sign, 31'd0};
    else
      result = {stage2_sign, exponent[step][7:0], rounded[22:0]};
  end

  logic output_clock;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(stage2_valid),
    .test_en(test_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    y <= result;
  end

  assign y_next = result;

endmodule
