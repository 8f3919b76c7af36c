module pme_box_loop #(
  parameter int LANES = 2,
  localparam int INDEX_WIDTH = 8 + $clog2(8 / LANES)
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,

  input  logic [31:0]                       box_ax,
  input  logic [31:0]                       box_bx,
  input  logic [31:0]                       box_by,
  input  logic [31:0]                       box_cx,
  input  logic [31:0]                       box_cy,
  input  logic [31:0]                       box_cz,
  input  logic [31:0]                       ewald_beta,
  input  logic [5:0]                        share_ix0,
  input  logic [5:0]                        share_iy0,
  input  logic [5:0]                        share_iz0,
  input  logic [11:0]                       share_count,

  input  logic                              loop_start,
  output logic                              loop_busy,
  output logic                              loop_done,

  output logic [5:0]                        copy_ix0,
  output logic [5:0]                        copy_iy0,
  output logic [5:0]                        copy_iz0,
  output logic [11:0]                       copy_count,

  input  logic                              moduli_req,
  input  logic                              moduli_write,
  input  logic [5:0]                        moduli_index,
  input  logic [2:0]                        moduli_axis,
  input  logic [31:0]                       moduli_wdata,
  output logic                              moduli_ack,
  output logic [31:0]                       moduli_rdata,

  output logic [LANES-1:0]                  loop_mode,
  output logic [LANES-1:0][5:0]             loop_mul_valid,
  output logic [LANES-1:0][5:0][31:0]       loop_mul_a,
  output logic [LANES-1:0][5:0][31:0]       loop_mul_b,
  output logic [LANES-1:0]                  loop_add_valid,
  output logic [LANES-1:0][31:0]            loop_add_a,
  output logic [LANES-1:0][31:0]            loop_add_b,
  input  logic [LANES-1:0][5:0]             mul_valid,
  input  logic [LANES-1:0][5:0][31:0]       mul_y,
  input  logic [LANES-1:0]                  add_valid,
  input  logic [LANES-1:0][31:0]            add_y,
  output logic [LANES-1:0]                  bank_write,
  output logic [LANES-1:0][INDEX_WIDTH-1:0] bank_write_index,
  output logic [LANES-1:0][63:0]            bank_write_data,

  input  logic                              tensor_start,
  input  logic [6:0][31:0]                  sum_fp,
  output logic                              tensor_done,
  output logic [31:0]                       energy,
  output logic [5:0][31:0]                  virial
);

  localparam logic [31:0] FP_PI_SQUARED = 32'h411d_e9e6;
  localparam logic [31:0] FP_INVERSE_PI = 32'h3ea2_f983;
  localparam logic [31:0] FP_ONE = pme_pkg::FP_ONE;

  // loop_cycle runs one edge ahead: while it reads N, the registers of edge N
  // are being selected. Past the last prologue edge only its phase matters, so
  // it steps from 63 back to 60 instead of counting the whole walk.
  localparam int WALK_START = 24;
  localparam int ROW_START = WALK_START + 10;
  localparam int SPLINE_START = WALK_START + 16;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_ROW_X = 2'd1;
  localparam logic [1:0] READ_ROW_Y = 2'd2;
  localparam logic [1:0] READ_POINT = 2'd3;

  localparam logic [1:0] HOST_IDLE = 2'd0;
  localparam logic [1:0] HOST_READ = 2'd1;
  localparam logic [1:0] HOST_DATA = 2'd2;
  localparam logic [1:0] HOST_ACK = 2'd3;

  localparam logic [1:0] ADD_ISSUED = 2'd0;
  localparam logic [1:0] ADD_OWN_SUM = 2'd1;
  localparam logic [1:0] ADD_OWN_PRODUCT = 2'd2;

  function automatic logic [31:0] fp_negate(input logic [31:0] x);
    return {~x[31], x[30:0]};
  endfunction

  function automatic logic [31:0] fp_double(input logic [31:0] x);
    logic [31:0] y;
    y = x;
    if (x[30:23] == 8'd0)
      y = {x[31], 31'd0};
    else if (x[30:23] == 8'd254)
      y = {x[31], 8'hff, 23'd0};
    else if (x[30:23] != 8'hff)
      y[30:23] = x[30:23] + 8'd1;
    return y;
  endfunction

  function automatic logic [31:0] index_to_fp(input logic negative, input logic [5:0] magnitude);
    logic [31:0] y;
    y = '0;
    for (int p = 0; p < 6; p++) begin
      if (magnitude[p]) begin
        y[30:23] = 8'(127 + p);
        y[22:0] = 23'(magnitude) << (23 - p);
      end
    end
    y[31] = negative & (magnitude != 6'd0);
    return y;
  endfunction

  logic [31:0] sum_energy;
  logic [31:0] sum_xx;
  logic [31:0] sum_yy;
  logic [31:0] sum_zz;
  logic [31:0] sum_xy;
  logic [31:0] sum_xz;
  logic [31:0] sum_yz;

  assign sum_energy = sum_fp[0];
  assign sum_xx = sum_fp[1];
  assign sum_yy = sum_fp[2];
  assign sum_zz = sum_fp[3];
  assign sum_xy = sum_fp[4];
  assign sum_xz = sum_fp[5];
  assign sum_yz = sum_fp[6];

  // loop and tensor control
  logic count_good;
  logic loop_accept;
  logic loop_finish;
  logic [5:0] loop_cycle;
  logic walking;
  logic tensor_accept;
  logic tensor_busy;
  logic [4:0] tensor_cycle;
  logic tensor_finish;
  logic [LANES-1:0] last_write;

  assign count_good = (share_count != 12'd0) & (share_count <= 12'(pme_pkg::MAX_POINTS));
  assign loop_accept = loop_start & !loop_busy & !tensor_busy;
  assign loop_finish = |last_write;
  assign walking = loop_busy & (loop_cycle >= 6'(WALK_START));
  assign tensor_accept = tensor_start & !tensor_busy & !loop_busy;
  assign tensor_finish = tensor_busy & (tensor_cycle == 5'd16);

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_busy <= 1'b0;
      loop_done <= 1'b0;
      loop_cycle <= '0;
      tensor_busy <= 1'b0;
      tensor_done <= 1'b0;
      tensor_cycle <= '0;
      loop_mode <= '0;
    end else begin
      loop_done <= (loop_accept & !count_good) | loop_finish;
      if (loop_accept & count_good) begin
        loop_busy <= 1'b1;
        loop_cycle <= 6'd1;
      end else if (loop_finish) begin
        loop_busy <= 1'b0;
      end else if (loop_busy) begin
        loop_cycle <= loop_cycle == 6'd63 ? 6'd60 : loop_cycle + 6'd1;
      end
      tensor_done <= tensor_finish;
      if (tensor_accept) begin
        tensor_busy <= 1'b1;
        tensor_cycle <= 5'd2;
      end else if (tensor_finish) begin
        tensor_busy <= 1'b0;
      end else if (tensor_busy) begin
        tensor_cycle <= tensor_cycle + 5'd1;
      end
      if ((loop_accept & count_good) | tensor_accept)
        loop_mode <= '1;
      else if (loop_finish | tensor_finish)
        loop_mode <= '0;
    end
  end

  // copies of the share bounds
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(loop_accept),
    .test_en(test_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_ix0 <= share_ix0;
    copy_iy0 <= share_iy0;
    copy_iz0 <= share_iz0;
    copy_count <= share_count;
  end

  // walkers: wave indices, row moduli and plane moduli run 0, 10 and 16 edges apart
  logic walk_start;
  logic [LANES-1:0][1:0] lane_phase;
  logic [1:0] edge_phase;
  logic row_walking;
  logic spline_walking;

  logic wave_step;
  logic wave_valid;
  logic wave_last;
  logic [5:0] wave_ix;
  logic [5:0] wave_iy;
  logic [5:0] wave_iz;

  logic row_step;
  logic row_valid;
  logic row_first;
  logic [5:0] row_ix;
  logic [5:0] row_iy;
  logic [5:0] row_iz;
  logic row_next_valid;
  logic [5:0] row_next_ix;
  logic [5:0] row_next_iy;
  logic [5:0] row_next_iz;

  logic spline_step;
  logic spline_valid;
  logic [5:0] spline_iz;

  assign walk_start = loop_accept & count_good;
  assign edge_phase = loop_cycle[1:0];
  assign row_walking = loop_busy & (loop_cycle >= 6'(ROW_START));
  assign spline_walking = loop_busy & (loop_cycle >= 6'(SPLINE_START));

  for (genvar l = 0; l < LANES; l++) begin : phase
    assign lane_phase[l] = edge_phase - 2'(2 * l);
  end

  pme_box_walk u_wave_walk (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .start(walk_start),
    .start_ix(share_ix0),
    .start_iy(share_iy0),
    .start_iz(share_iz0),
    .start_count(share_count),
    .step(wave_step),
    .valid(wave_valid),
    .first(),
    .last(wave_last),
    .ix(wave_ix),
    .iy(wave_iy),
    .iz(wave_iz),
    .next_valid(),
    .next_ix(),
    .next_iy(),
    .next_iz()
  );

  pme_box_walk u_row_walk (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .start(walk_start),
    .start_ix(share_ix0),
    .start_iy(share_iy0),
    .start_iz(share_iz0),
    .start_count(share_count),
    .step(row_step),
    .valid(row_valid),
    .first(row_first),
    .last(),
    .ix(row_ix),
    .iy(row_iy),
    .iz(row_iz),
    .next_valid(row_next_valid),
    .next_ix(row_next_ix),
    .next_iy(row_next_iy),
    .next_iz(row_next_iz)
  );

  pme_box_walk u_spline_walk (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .start(walk_start),
    .start_ix(share_ix0),
    .start_iy(share_iy0),
    .start_iz(share_iz0),
    .start_count(share_count),
    .step(spline_step),
    .valid(spline_valid),
    .first(),
    .last(),
    .ix(),
    .iy(),
    .iz(spline_iz),
    .next_valid(),
    .next_ix(),
    .next_iy(),
    .next_iz()
  );

  // point entry and flags, one stage per 4 cycles; walk_edge[l][c] marks edge c
  // of the point that lane l is working on
  logic [LANES-1:0] entry_load;
  logic [LANES-1:0] flag_shift;
  logic [LANES-1:0][9:0] live;
  logic [LANES-1:0][9:0] zero_point;
  logic [LANES-1:0][9:0] last_point;
  logic [LANES-1:0][5:0] entry_ix;
  logic [LANES-1:0][5:0] entry_iy;
  logic [LANES-1:0][5:0] entry_iz;
  logic [LANES-1:0][31:0] kx;
  logic [LANES-1:0][31:0] ky;
  logic [LANES-1:0][31:0] kz;
  logic [LANES-1:0][39:1] walk_edge;

  always_comb begin
    wave_step = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      flag_shift[l] = walking & (lane_phase[l] == 2'd0);
      entry_load[l] = flag_shift[l] & wave_valid;
      wave_step = wave_step | entry_load[l];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : entry
    logic entry_clk;

    always_ff @(posedge clk) begin
      if (rst | walk_start) begin
        live[l] <= '0;
        zero_point[l] <= '0;
        last_point[l] <= '0;
      end else if (flag_shift[l]) begin
        live[l] <= {live[l][8:0], entry_load[l]};
        zero_point[l] <= {zero_point[l][8:0], wave_ix == 6'd0 && wave_iy == 6'd0 && wave_iz == 6'd0};
        last_point[l] <= {last_point[l][8:0], wave_last};
      end
    end

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[l]),
      .test_en(test_en),
      .gated_clk(entry_clk)
    );

    logic [5:0] ix;
    logic [5:0] iy;
    logic [5:0] iz;

    always_ff @(posedge entry_clk) begin
      ix <= wave_ix;
      iy <= wave_iy;
      iz <= wave_iz;
    end

    assign entry_ix[l] = ix;
    assign entry_iy[l] = iy;
    assign entry_iz[l] = iz;

    assign kx[l] = index_to_fp(entry_ix[l][5], entry_ix[l][5] ? 6'(-entry_ix[l]) : entry_ix[l]);
    assign ky[l] = index_to_fp(entry_iy[l][5], entry_iy[l][5] ? 6'(-entry_iy[l]) : entry_iy[l]);
    assign kz[l] = index_to_fp(1'b0, entry_iz[l]);

    for (genvar c = 1; c < 40; c++) begin : edge_decode
      assign walk_edge[l][c] = walking & (lane_phase[l] == 2'(c)) & live[l][(c - 1) / 4];
    end
  end

  // moduli table
  logic host_accept;
  logic [1:0] host_state;
  logic table_ce;
  logic table_we;
  logic [5:0] table_addr;
  logic [95:0] table_wdata;
  logic [255:0] table_rdata;
  logic table_read;
  logic [5:0] table_read_addr;
  logic [1:0] read_kind;
  logic read_lane;
  logic [1:0] issued_kind;
  logic issued_lane;
  logic [1:0] arriving_kind;
  logic arriving_lane;
  logic row_start_first;
  logic row_start_second;
  logic row_update_first;
  logic row_update_second;
  logic row_update_late;
  logic row_update_both;
  logic row_load;
  logic pending_x_load;
  logic pending_y_load;
  logic [LANES-1:0] spline_z_load;
  logic [31:0] pending_x;
  logic [31:0] pending_y;
  logic [31:0] row_x;
  logic [31:0] row_y;
  logic [LANES-1:0][31:0] spline_z;
  logic [31:0] field;
  logic [95:0] merged;

  assign row_start_first = row_valid & (row_first | row_iz == 6'd0);
  assign row_start_second = (LANES > 1) & row_next_valid & (row_next_iz == 6'd0);

  // read the second row's moduli in phases 0 and 1 when two rows start in one
  // window, which only a one-point first row (iz0 = 32) causes. Those slots are
  // free until the plane reads begin, and by phase 1 the walker is on the
  // second row's next point, which has the same ix and iy.
  assign row_update_both = row_update_first & row_update_second;

  always_comb begin
    table_read = 1'b0;
    table_read_addr = row_ix;
    read_kind = READ_NONE;
    read_lane = 1'b0;
    row_step = 1'b0;
    spline_step = 1'b0;
    row_load = 1'b0;

    if (row_walking) begin
      unique case (edge_phase)
        2'd2: begin
          row_load = row_update_first;
          table_read = row_start_first | row_start_second;
          table_read_addr = row_start_first ? row_ix : row_next_ix;
          read_kind = READ_ROW_X;
        end
        2'd3: begin
          table_read = row_update_first | row_update_second;
          table_read_addr = row_update_first ? row_iy : row_next_iy;
          read_kind = READ_ROW_Y;
          row_step = 1'b1;
        end
        2'd0: begin
          row_load = row_update_late;
          table_read = row_update_both;
          read_kind = READ_ROW_X;
          row_step = LANES > 1;
        end
        2'd1: begin
          table_read = row_update_both;
          table_read_addr = row_iy;
          read_kind = READ_ROW_Y;
        end
      endcase
    end

    if (spline_walking && edge_phase < 2'(LANES)) begin
      table_read = spline_valid;
      table_read_addr = spline_iz;
      read_kind = READ_POINT;
      read_lane = edge_phase[0];
      spline_step = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | walk_start) begin
      row_update_first <= 1'b0;
      row_update_second <= 1'b0;
      row_update_late <= 1'b0;
    end else if (row_walking && edge_phase == 2'd2) begin
      row_update_first <= row_start_first;
      row_update_second <= row_start_second;
      row_update_late <= row_update_second;
    end
  end

  // host access: read, or read, merge and write back
  assign host_accept = moduli_req & (host_state == HOST_IDLE) & !loop_busy & !loop_start;

  always_comb begin
    field = table_rdata[31:0];
    merged = table_rdata[95:0];
    unique case (moduli_axis)
      3'd0: begin
        field = table_rdata[31:0];
        merged[31:0] = moduli_wdata;
      end
      3'd1: begin
        field = table_rdata[63:32];
        merged[63:32] = moduli_wdata;
      end
      3'd2: begin
        field = table_rdata[95:64];
        merged[95:64] = moduli_wdata;
      end
      default: begin
        field = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_state <= HOST_IDLE;
      moduli_ack <= 1'b0;
      table_ce <= 1'b0;
      table_we <= 1'b0;
      issued_kind <= READ_NONE;
      arriving_kind <= READ_NONE;
    end else begin
      moduli_ack <= 1'b0;
      table_ce <= 1'b0;
      table_we <= 1'b0;
      issued_kind <= table_read ? read_kind : READ_NONE;
      arriving_kind <= issued_kind;
      if (table_read)
        table_ce <= 1'b1;
      unique case (host_state)
        HOST_IDLE: begin
          if (host_accept && moduli_axis < 3'd3) begin
            table_ce <= 1'b1;
            host_state <= HOST_READ;
          end else if (host_accept) begin
            moduli_ack <= 1'b1;
            host_state <= HOST_ACK;
          end
        end
        HOST_READ: begin
          host_state <= HOST_DATA;
        end
        HOST_DATA: begin
          table_ce <= moduli_write;
          table_we <= moduli_write;
          moduli_ack <= 1'b1;
          host_state <= HOST_ACK;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  logic table_addr_clk;
  logic table_wdata_clk;
  logic read_lane_clk;
  logic host_rdata_clk;
  logic host_write;

  assign host_write = (host_state == HOST_DATA) & moduli_write;

  clock_gate u_table_addr_gate (
    .clk(clk),
    .enable(table_read | host_accept),
    .test_en(test_en),
    .gated_clk(table_addr_clk)
  );

  always_ff @(posedge table_addr_clk) begin
    table_addr <= host_accept ? moduli_index : table_read_addr;
  end

  clock_gate u_table_wdata_gate (
    .clk(clk),
    .enable(host_write),
    .test_en(test_en),
    .gated_clk(table_wdata_clk)
  );

  always_ff @(posedge table_wdata_clk) begin
    table_wdata <= merged;
  end

  clock_gate u_read_lane_gate (
    .clk(clk),
    .enable(table_read | issued_kind == READ_POINT),
    .test_en(test_en),
    .gated_clk(read_lane_clk)
  );

  always_ff @(posedge read_lane_clk) begin
    issued_lane <= read_lane;
    arriving_lane <= issued_lane;
  end

  clock_gate u_host_rdata_gate (
    .clk(clk),
    .enable((host_state == HOST_DATA & !moduli_write) | (host_accept & moduli_axis >= 3'd3)),
    .test_en(test_en),
    .gated_clk(host_rdata_clk)
  );

  always_ff @(posedge host_rdata_clk) begin
    moduli_rdata <= host_accept ? 32'd0 : field;
  end

  // a host write due at the first edge of reset is dropped, because the
  // register file drops the access's answer at that edge.
  sram_64x256 u_moduli (
    .clk(clk),
    .ce(table_ce),
    .we(table_we & !rst),
    .addr(table_addr),
    .wdata({160'd0, table_wdata}),
    .rdata(table_rdata)
  );

  // row and plane moduli
  logic pending_x_clk;
  logic pending_y_clk;
  logic row_clk;

  assign pending_x_load = arriving_kind == READ_ROW_X;
  assign pending_y_load = arriving_kind == READ_ROW_Y;

  clock_gate u_pending_x_gate (
    .clk(clk),
    .enable(pending_x_load),
    .test_en(test_en),
    .gated_clk(pending_x_clk)
  );

  always_ff @(posedge pending_x_clk) begin
    pending_x <= table_rdata[31:0];
  end

  clock_gate u_pending_y_gate (
    .clk(clk),
    .enable(pending_y_load),
    .test_en(test_en),
    .gated_clk(pending_y_clk)
  );

  always_ff @(posedge pending_y_clk) begin
    pending_y <= table_rdata[63:32];
  end

  clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .test_en(test_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_x <= pending_x;
    row_y <= pending_y;
  end

  for (genvar l = 0; l < LANES; l++) begin : spline
    logic spline_clk;

    assign spline_z_load[l] = (arriving_kind == READ_POINT) & (arriving_lane == 1'(l));

    clock_gate u_spline_gate (
      .clk(clk),
      .enable(spline_z_load[l]),
      .test_en(test_en),
      .gated_clk(spline_clk)
    );

    logic [31:0] value;

    always_ff @(posedge spline_clk) begin
      value <= table_rdata[95:64];
    end

    assign spline_z[l] = value;
  end

  // prologue results
  logic [31:0] r_xx;
  logic [31:0] r_yy;
  logic [31:0] r_zz;
  logic [31:0] r_yx;
  logic [31:0] r_zy;
  logic [31:0] r_zx;
  logic [31:0] p;
  logic [31:0] q;
  logic [31:0] g_xx_xx;
  logic [31:0] g_xy_xx;
  logic [31:0] g_xy_xy;
  logic [31:0] g_xz_xx;
  logic [31:0] g_xz_xy;
  logic [31:0] g_xz_xz;
  logic [31:0] g_yy_xx;
  logic [31:0] g_yy_xy;
  logic [31:0] g_yy_yy;
  logic [31:0] g_yz_xx;
  logic [31:0] g_yz_xy;
  logic [31:0] g_yz_xz;
  logic [31:0] g_yz_yy;
  logic [31:0] g_yz_yz;
  logic [31:0] g_zz_xx;
  logic [31:0] g_zz_yy;
  logic [31:0] g_zz_zz;
  logic [31:0] g_zz_xy;
  logic [31:0] g_zz_xz;
  logic [31:0] g_zz_yz;

  // unit issue registers
  logic [LANES-1:0][5:0] mul_issue;
  logic [LANES-1:0][5:0] mul_a_only;
  logic [LANES-1:0][5:0] mul_b_only;
  logic [LANES-1:0][5:0][31:0] mul_a_next;
  logic [LANES-1:0][5:0][31:0] mul_b_next;
  logic [LANES-1:0][5:0][31:0] mul_a;
  logic [LANES-1:0][5:0][31:0] mul_b;
  logic [LANES-1:0] add_issue;
  logic [LANES-1:0][31:0] add_a_next;
  logic [LANES-1:0][31:0] add_b_next;
  logic [LANES-1:0][31:0] add_a;
  logic [LANES-1:0][31:0] add_b;
  logic [LANES-1:0][1:0] add_a_select;
  logic [LANES-1:0] add_b_select;
  logic [1:0] own_issue;
  logic [1:0][31:0] own_a_next;
  logic [1:0][31:0] own_b_next;
  logic [1:0][31:0] own_a;
  logic [1:0][31:0] own_b;
  logic [1:0] own_a_direct;
  logic [1:0] own_valid;
  logic [1:0][31:0] own_y;
  logic recip_issue;
  logic [31:0] recip_x_next;
  logic [31:0] recip_x;
  logic recip_valid;
  logic [31:0] recip_y;
  logic exp_issue;
  logic [31:0] exp_x_next;
  logic [31:0] exp_x;
  logic exp_valid;
  logic [31:0] exp_y;

  // walk stage registers, named by the edge that loads them
  logic [LANES-1:0] s06_load;
  logic [LANES-1:0] s09_load;
  logic [LANES-1:0] s17_load;
  logic [LANES-1:0] s26_load;
  logic [LANES-1:0] s28_load;
  logic [LANES-1:0] s29_load;
  logic [LANES-1:0] s33_load;
  logic [LANES-1:0] s35_load;
  logic [LANES-1:0] write_load;
  logic [LANES-1:0][31:0] s06_rzz_kz;
  logic [LANES-1:0][31:0] s09_mx_square;
  logic [LANES-1:0][31:0] s17_mxy_square;
  logic [LANES-1:0][31:0] s26_t;
  logic [LANES-1:0][31:0] s28_bq;
  logic [LANES-1:0][31:0] s29_r;
  logic [LANES-1:0][31:0] s33_bqr;
  logic [LANES-1:0][31:0] s35_c;

  logic [4:0] prologue_load;
  logic weight_issue;
  logic [5:0][31:0] weight_factor;
  logic [31:0] weight_bus;
  logic result_load;

  assign weight_issue = loop_busy & (loop_cycle >= 6'd19) & (loop_cycle <= 6'd24);
  assign weight_factor = {r_zz, r_zy, r_zx, r_yy, r_yx, r_xx};
  assign weight_bus = weight_factor[3'(loop_cycle - 6'd19)];

  // schedule of the prologue and the walk
  always_comb begin
    mul_issue = '0;
    mul_a_only = '0;
    mul_b_only = '0;
    mul_a_next = '0;
    mul_b_next = '0;
    add_issue = '0;
    add_a_next = '0;
    add_b_next = '0;
    own_issue = '0;
    own_a_next = '0;
    own_b_next = '0;
    recip_issue = 1'b0;
    recip_x_next = '0;
    exp_issue = 1'b0;
    exp_x_next = '0;
    prologue_load = '0;
    s06_load = '0;
    s09_load = '0;
    s17_load = '0;
    s26_load = '0;
    s28_load = '0;
    s29_load = '0;
    s33_load = '0;
    s35_load = '0;
    write_load = '0;

    // prologue: R = H^-1, p = pi^2 / beta^2, q = 1 / (pi V), tensor weights
    if (walk_start) begin
      recip_issue = 1'b1;
      recip_x_next = box_ax;
      mul_issue[0][0] = 1'b1;
      mul_a_next[0][0] = box_bx;
      mul_b_next[0][0] = box_cy;
      mul_issue[0][1] = 1'b1;
      mul_a_next[0][1] = box_by;
      mul_b_next[0][1] = box_cx;
      mul_issue[0][2] = 1'b1;
      mul_a_next[0][2] = ewald_beta;
      mul_b_next[0][2] = ewald_beta;
      mul_a_only[0][3] = 1'b1;
      mul_a_next[0][3] = box_bx;
      mul_a_only[0][4] = 1'b1;
      mul_a_next[0][4] = box_cy;
      mul_a_only[0][5] = 1'b1;
      mul_a_next[0][5] = box_by;
      mul_b_only[0][5] = 1'b1;
      mul_b_next[0][5] = box_cz;
    end

    if (loop_busy) begin
      unique case (loop_cycle)
        6'd1: begin
          recip_issue = 1'b1;
          recip_x_next = mul_a[0][5];
        end
        6'd2: begin
          recip_issue = 1'b1;
          recip_x_next = mul_b[0][5];
        end
        6'd4: begin
          recip_issue = 1'b1;
          recip_x_next = mul_y[0][2];
          own_issue[0] = 1'b1;
          own_a_next[0] = mul_y[0][0];
          own_b_next[0] = fp_negate(mul_y[0][1]);
        end
        6'd7: begin
          prologue_load[0] = 1'b1;
        end
        6'd8: begin
          prologue_load[1] = 1'b1;
          mul_a_only[0][2] = 1'b1;
          mul_a_next[0][2] = own_y[0];
        end
        6'd9: begin
          prologue_load[2] = 1'b1;
        end
        6'd10: begin
          mul_issue[0][0] = 1'b1;
          mul_a_next[0][0] = r_xx;
          mul_b_next[0][0] = r_yy;
          mul_issue[0][1] = 1'b1;
          mul_a_next[0][1] = r_yy;
          mul_b_next[0][1] = r_zz;
          mul_issue[0][2] = 1'b1;
          mul_a_next[0][2] = mul_a[0][2];
          mul_b_next[0][2] = r_zz;
          mul_issue[0][5] = 1'b1;
          mul_a_next[0][5] = r_zz;
          mul_b_next[0][5] = FP_INVERSE_PI;
        end
        6'd11: begin
          mul_issue[0][0] = 1'b1;
          mul_a_next[0][0] = recip_y;
          mul_b_next[0][0] = FP_PI_SQUARED;
        end
        6'd14: begin
          mul_issue[0][3] = 1'b1;
          mul_a_next[0][3] = mul_a[0][3];
          mul_b_next[0][3] = mul_y[0][0];
          mul_issue[0][4] = 1'b1;
          mul_a_next[0][4] = mul_a[0][4];
          mul_b_next[0][4] = mul_y[0][1];
          mul_issue[0][1] = 1'b1;
          mul_a_next[0][1] = mul_y[0][0];
          mul_b_next[0][1] = mul_y[0][5];
          mul_issue[0][2] = 1'b1;
          mul_a_next[0][2] = mul_y[0][2];
          mul_b_next[0][2] = mul_y[0][0];
        end
        6'd15: begin
          prologue_load[3] = 1'b1;
        end
        6'd18: begin
          prologue_load[4] = 1'b1;
        end
        6'd27: begin
          own_issue[1] = 1'b1;
          own_a_next[1] = g_yz_xy;
          own_b_next[1] = mul_y[0][1];
        end
        default: begin
        end
      endcase
    end

    // weight products: port k multiplies R_k by the bus from the edge 19 + k on
    if (weight_issue) begin
      for (int k = 0; k < 6; k++) begin
        if (loop_cycle >= 6'(19 + k)) begin
          mul_issue[0][k] = 1'b1;
          mul_a_next[0][k] = weight_factor[k];
          mul_b_next[0][k] = weight_bus;
        end
      end
    end

    // walk, one point per lane every 4 cycles; lane l runs 2 l edges behind lane 0
    for (int l = 0; l < LANES; l++) begin
      if (walk_edge[l][1]) begin
        mul_issue[l][0] = 1'b1;
        mul_a_next[l][0] = r_xx;
        mul_b_next[l][0] = kx[l];
        mul_issue[l][1] = 1'b1;
        mul_a_next[l][1] = r_yx;
        mul_b_next[l][1] = kx[l];
        mul_issue[l][2] = 1'b1;
        mul_a_next[l][2] = r_yy;
        mul_b_next[l][2] = ky[l];
      end

      if (walk_edge[l][2]) begin
        mul_issue[l][0] = 1'b1;
        mul_a_next[l][0] = r_zx;
        mul_b_next[l][0] = kx[l];
        mul_issue[l][1] = 1'b1;
        mul_a_next[l][1] = r_zy;
        mul_b_next[l][1] = ky[l];
        mul_issue[l][2] = 1'b1;
        mul_a_next[l][2] = r_zz;
        mul_b_next[l][2] = kz[l];
      end

      if (walk_edge[l][5]) begin
        add_issue[l] = 1'b1;
        add_a_next[l] = mul_y[l][1];
        add_b_next[l] = mul_y[l][2];
        mul_issue[l][3] = 1'b1;
        mul_a_next[l][3] = mul_y[l][0];
        mul_b_next[l][3] = mul_y[l][0];
      end

      if (walk_edge[l][6]) begin
        add_issue[l] = 1'b1;
        add_a_next[l] = mul_y[l][0];
        add_b_next[l] = mul_y[l][1];
        s06_load[l] = 1'b1;
      end

      if (walk_edge[l][9]) begin
        mul_issue[l][4] = 1'b1;
        mul_a_next[l][4] = add_y[l];
        mul_b_next[l][4] = add_y[l];
        s09_load[l] = 1'b1;
      end

      if (walk_edge[l][10]) begin
        own_issue[0] = 1'b1;
        own_a_next[0] = add_y[l];
        own_b_next[0] = s06_rzz_kz[l];
      end

      if (walk_edge[l][13]) begin
        own_issue[0] = 1'b1;
        own_a_next[0] = s09_mx_square[l];
        own_b_next[0] = mul_y[l][4];
      end

      if (walk_edge[l][14]) begin
        mul_issue[l][3] = 1'b1;
        mul_a_next[l][3] = own_y[0];
        mul_b_next[l][3] = own_y[0];
      end

      if (walk_edge[l][16]) begin
        mul_issue[l][3] = 1'b1;
        mul_a_next[l][3] = row_x;
        mul_b_next[l][3] = row_y;
      end

      if (walk_edge[l][17]) begin
        s17_load[l] = 1'b1;
      end

      if (walk_edge[l][18]) begin
        own_issue[1] = 1'b1;
        own_a_next[1] = s17_mxy_square[l];
        own_b_next[1] = mul_y[l][3];
      end

      if (walk_edge[l][20]) begin
        mul_issue[l][4] = 1'b1;
        mul_a_next[l][4] = mul_y[l][3];
        mul_b_next[l][4] = spline_z[l];
      end

      if (walk_edge[l][22]) begin
        mul_issue[l][4] = 1'b1;
        mul_a_next[l][4] = p;
        mul_b_next[l][4] = own_y[1];
        recip_issue = 1'b1;
        recip_x_next = own_y[1];
      end

      if (walk_edge[l][24]) begin
        mul_issue[l][5] = 1'b1;
        mul_a_next[l][5] = mul_y[l][4];
        mul_b_next[l][5] = q;
      end

      if (walk_edge[l][26]) begin
        exp_issue = 1'b1;
        exp_x_next = mul_y[l][4];
        s26_load[l] = 1'b1;
      end

      if (walk_edge[l][27]) begin
        add_issue[l] = 1'b1;
        add_a_next[l] = FP_ONE;
        add_b_next[l] = s26_t[l];
      end

      if (walk_edge[l][28]) begin
        s28_load[l] = 1'b1;
      end

      if (walk_edge[l][29]) begin
        mul_issue[l][5] = 1'b1;
        mul_a_next[l][5] = s28_bq[l];
        mul_b_next[l][5] = recip_y;
        s29_load[l] = 1'b1;
      end

      if (walk_edge[l][31]) begin
        mul_issue[l][0] = 1'b1;
        mul_a_next[l][0] = add_y[l];
        mul_b_next[l][0] = s29_r[l];
      end

      if (walk_edge[l][33]) begin
        s33_load[l] = 1'b1;
      end

      if (walk_edge[l][35]) begin
        mul_issue[l][1] = 1'b1;
        mul_a_next[l][1] = s33_bqr[l];
        mul_b_next[l][1] = exp_y;
        s35_load[l] = 1'b1;
      end

      if (walk_edge[l][38]) begin
        write_load[l] = 1'b1;
      end
    end
  end

  // tensor step
  logic [LANES-1:0][5:0] tensor_mul_issue;
  logic [LANES-1:0][5:0] tensor_mul_a_only;
  logic [LANES-1:0][5:0][31:0] tensor_mul_a;
  logic [LANES-1:0][5:0][31:0] tensor_mul_b;
  logic [LANES-1:0] tensor_add_issue;
  logic [LANES-1:0][31:0] tensor_add_a;
  logic [LANES-1:0][31:0] tensor_add_b;
  logic [LANES-1:0][1:0] tensor_add_a_select;
  logic [LANES-1:0] tensor_add_b_select;
  logic [1:0] tensor_own_issue;
  logic [1:0][31:0] tensor_own_a;
  logic [1:0][31:0] tensor_own_b;
  logic [1:0] tensor_own_a_direct;
  logic [5:0][31:0] virial_next;

  // two lanes: every port multiplies one moment, lane 0 ports 0 to 5 take
  // Mxx, Mxx, Mxy, Mxy, Myy, Mzz and lane 1 ports 0 and 1 take Mxz, Myz.
  // With the terms ab_ij = g_ab_ij M_ij the sums are formed as
  //   xx = E + xx_xx
  //   xy = xy_xx + xy_xy
  //   xz = (xz_xx + xz_xy) + xz_xz
  //   yy = (E + yy_xx) + (yy_xy + yy_yy)
  //   yz = ((yz_xx + yz_xz) + (yz_xy + yz_yy)) + yz_yz
  //   zz = ((zz_xx + zz_yy) + (zz_xy + zz_zz)) + (E + (zz_xz + zz_yz))
  // and xx and xy pass a multiplication by 1 so that all six arrive at edge 16.
  if (LANES > 1) begin : tensor_two_lanes
    logic [LANES-1:0][5:0][31:0] tensor_moment;

    always_comb begin
      tensor_mul_issue = '0;
      tensor_mul_a_only = '0;
      tensor_mul_a = '0;
      tensor_mul_b = '0;
      tensor_add_issue = '0;
      tensor_add_a = '0;
      tensor_add_b = '0;
      tensor_add_a_select = {LANES{ADD_ISSUED}};
      tensor_add_b_select = '0;
      tensor_own_issue = '0;
      tensor_own_a = '0;
      tensor_own_b = '0;
      tensor_own_a_direct = '0;

      if (tensor_accept) begin
        tensor_mul_issue[0][5:2] = '1;
        tensor_mul_a[0][2] = g_zz_xy;
        tensor_mul_a[0][3] = g_yz_xy;
        tensor_mul_a[0][4] = g_yz_yy;
        tensor_mul_a[0][5] = g_zz_zz;
        tensor_mul_issue[1][1:0] = '1;
        tensor_mul_a[1][0] = g_zz_xz;
        tensor_mul_a[1][1] = g_zz_yz;
      end

      if (tensor_busy) begin
        unique case (tensor_cycle)
          5'd2: begin
            tensor_mul_issue[0][0] = 1'b1;
            tensor_mul_a[0][0] = g_zz_xx;
            tensor_mul_issue[0][1] = 1'b1;
            tensor_mul_a[0][1] = g_yz_xx;
            tensor_mul_issue[0][4] = 1'b1;
            tensor_mul_a[0][4] = g_zz_yy;
            tensor_mul_issue[1][0] = 1'b1;
            tensor_mul_a[1][0] = g_yz_xz;
          end
          5'd4: begin
            tensor_add_issue[1] = 1'b1;
            tensor_add_a_select[1] = ADD_OWN_PRODUCT;
            tensor_add_b_select[1] = 1'b1;
            tensor_mul_issue[0][4:0] = '1;
            tensor_mul_a[0][0] = g_xx_xx;
            tensor_mul_a[0][1] = g_xy_xx;
            tensor_mul_a[0][2] = g_yy_xy;
            tensor_mul_a[0][3] = g_xy_xy;
            tensor_mul_a[0][4] = g_yy_yy;
          end
          5'd5: begin
            tensor_own_issue = '1;
            tensor_own_a[0] = mul_y[0][2];
            tensor_own_b[0] = mul_y[0][5];
            tensor_own_a[1] = mul_y[0][3];
            tensor_own_b[1] = mul_y[0][4];
            tensor_mul_issue[0][2:0] = '1;
            tensor_mul_a[0][0] = g_yy_xx;
            tensor_mul_a[0][1] = g_xz_xx;
            tensor_mul_a[0][2] = g_xz_xy;
          end
          5'd6: begin
            tensor_add_issue = '1;
            tensor_add_a[0] = mul_y[0][0];
            tensor_add_b[0] = mul_y[0][4];
            tensor_add_a[1] = mul_y[0][1];
            tensor_add_b[1] = mul_y[1][0];
          end
          5'd8: begin
            tensor_add_issue = '1;
            tensor_add_a[0] = sum_energy;
            tensor_add_b[0] = mul_y[0][0];
            tensor_add_a[1] = mul_y[0][1];
            tensor_add_b[1] = mul_y[0][3];
            tensor_own_issue = '1;
            tensor_own_a[0] = mul_y[0][2];
            tensor_own_b[0] = mul_y[0][4];
            tensor_own_a[1] = sum_energy;
            tensor_own_b[1] = add_y[1];
            tensor_mul_issue[1][1:0] = '1;
            tensor_mul_a[1][0] = g_xz_xz;
            tensor_mul_a[1][1] = g_yz_yz;
          end
          5'd9: begin
            tensor_own_issue = '1;
            tensor_own_a[0] = sum_energy;
            tensor_own_b[0] = mul_y[0][0];
            tensor_own_a[1] = mul_y[0][1];
            tensor_own_b[1] = mul_y[0][2];
            tensor_add_issue = '1;
            tensor_add_a_select = {ADD_OWN_SUM, ADD_OWN_SUM};
            tensor_add_b[0] = own_y[0];
            tensor_add_b[1] = own_y[1];
          end
          5'd12: begin
            tensor_add_issue = '1;
            tensor_add_a_select = {ADD_OWN_SUM, ADD_OWN_SUM};
            tensor_add_b[0] = own_y[1];
            tensor_add_b[1] = mul_y[1][1];
            tensor_own_issue = '1;
            tensor_own_a_direct = '1;
            tensor_own_b[0] = own_y[0];
            tensor_own_b[1] = mul_y[1][0];
            tensor_mul_issue[1][3:2] = '1;
            tensor_mul_a[1][2] = add_y[0];
            tensor_mul_a[1][3] = add_y[1];
          end
          default: begin
          end
        endcase
      end

      for (int l = 0; l < LANES; l++) begin
        for (int u = 0; u < 6; u++) begin
          if (tensor_mul_issue[l][u])
            tensor_mul_b[l][u] = tensor_moment[l][u];
        end
      end
    end

    always_comb begin
      tensor_moment = '0;
      tensor_moment[0][0] = sum_xx;
      tensor_moment[0][1] = sum_xx;
      tensor_moment[0][2] = sum_xy;
      tensor_moment[0][3] = sum_xy;
      tensor_moment[0][4] = sum_yy;
      tensor_moment[0][5] = sum_zz;
      tensor_moment[1][0] = sum_xz;
      tensor_moment[1][1] = sum_yz;
      tensor_moment[1][2] = FP_ONE;
      tensor_moment[1][3] = FP_ONE;
    end

    assign virial_next[0] = mul_y[1][2];
    assign virial_next[1] = own_y[0];
    assign virial_next[2] = add_y[0];
    assign virial_next[3] = mul_y[1][3];
    assign virial_next[4] = own_y[1];
    assign virial_next[5] = add_y[1];
  end

  // one lane: as above, except
  //   yz = ((yz_xy + yz_yy) + (yz_xx + yz_xz)) + yz_yz
  //   zz = (E + (zz_xx + zz_yy)) + ((zz_xy + zz_zz) + (zz_xz + zz_yz))
  // and the components that finish early wait in idle issue registers of lane 0
  if (LANES == 1) begin : tensor_one_lane
    always_comb begin
      tensor_mul_issue = '0;
      tensor_mul_a_only = '0;
      tensor_mul_a = '0;
      tensor_mul_b = '0;
      tensor_add_issue = '0;
      tensor_add_a = '0;
      tensor_add_b = '0;
      tensor_add_a_select = {LANES{ADD_ISSUED}};
      tensor_add_b_select = '0;
      tensor_own_issue = '0;
      tensor_own_a = '0;
      tensor_own_b = '0;
      tensor_own_a_direct = '0;

      if (tensor_accept) begin
        tensor_mul_issue[0] = '1;
        tensor_mul_a[0][0] = g_zz_xx;
        tensor_mul_b[0][0] = sum_xx;
        tensor_mul_a[0][1] = g_zz_yy;
        tensor_mul_b[0][1] = sum_yy;
        tensor_mul_a[0][2] = g_zz_xy;
        tensor_mul_b[0][2] = sum_xy;
        tensor_mul_a[0][3] = g_zz_zz;
        tensor_mul_b[0][3] = sum_zz;
        tensor_mul_a[0][4] = g_zz_xz;
        tensor_mul_b[0][4] = sum_xz;
        tensor_mul_a[0][5] = g_zz_yz;
        tensor_mul_b[0][5] = sum_yz;
      end

      if (tensor_busy) begin
        unique case (tensor_cycle)
          5'd2: begin
            tensor_mul_issue[0] = '1;
            tensor_mul_a[0][0] = g_yz_xx;
            tensor_mul_b[0][0] = sum_xx;
            tensor_mul_a[0][1] = g_yz_xz;
            tensor_mul_b[0][1] = sum_xz;
            tensor_mul_a[0][2] = g_yz_xy;
            tensor_mul_b[0][2] = sum_xy;
            tensor_mul_a[0][3] = g_yz_yy;
            tensor_mul_b[0][3] = sum_yy;
            tensor_mul_a[0][4] = g_yy_xy;
            tensor_mul_b[0][4] = sum_xy;
            tensor_mul_a[0][5] = g_yy_yy;
            tensor_mul_b[0][5] = sum_yy;
          end
          5'd3: begin
            tensor_mul_issue[0] = '1;
            tensor_mul_a[0][0] = g_yy_xx;
            tensor_mul_b[0][0] = sum_xx;
            tensor_mul_a[0][1] = g_xz_xx;
            tensor_mul_b[0][1] = sum_xx;
            tensor_mul_a[0][2] = g_xz_xy;
            tensor_mul_b[0][2] = sum_xy;
            tensor_mul_a[0][3] = g_xy_xx;
            tensor_mul_b[0][3] = sum_xx;
            tensor_mul_a[0][4] = g_xy_xy;
            tensor_mul_b[0][4] = sum_xy;
            tensor_mul_a[0][5] = g_xx_xx;
            tensor_mul_b[0][5] = sum_xx;
          end
          5'd4: begin
            tensor_add_issue[0] = 1'b1;
            tensor_add_a_select[0] = ADD_OWN_PRODUCT;
            tensor_add_b_select[0] = 1'b1;
          end
          5'd5: begin
            tensor_add_issue[0] = 1'b1;
            tensor_add_a_select[0] = ADD_OWN_PRODUCT;
            tensor_add_b_select[0] = 1'b1;
            tensor_own_issue = '1;
            tensor_own_a[0] = mul_y[0][2];
            tensor_own_b[0] = mul_y[0][3];
            tensor_own_a[1] = mul_y[0][4];
            tensor_own_b[1] = mul_y[0][5];
          end
          5'd6: begin
            tensor_add_issue[0] = 1'b1;
            tensor_add_a_select[0] = ADD_OWN_PRODUCT;
            tensor_add_b[0] = sum_energy;
            tensor_own_issue = '1;
            tensor_own_a[0] = mul_y[0][2];
            tensor_own_b[0] = mul_y[0][3];
            tensor_own_a[1] = mul_y[0][4];
            tensor_own_b[1] = mul_y[0][5];
          end
          5'd7: begin
            tensor_add_issue[0] = 1'b1;
            tensor_add_a[0] = sum_energy;
            tensor_add_b[0] = mul_y[0][5];
            tensor_own_issue = '1;
            tensor_own_a[0] = mul_y[0][1];
            tensor_own_b[0] = mul_y[0][2];
            tensor_own_a[1] = mul_y[0][3];
            tensor_own_b[1] = mul_y[0][4];
            tensor_mul_issue[0][1] = 1'b1;
            tensor_mul_a[0][1] = g_xz_xz;
            tensor_mul_b[0][1] = sum_xz;
          end
          5'd8: begin
            tensor_add_issue[0] = 1'b1;
            tensor_add_a[0] = sum_energy;
            tensor_add_b[0] = add_y[0];
            tensor_mul_issue[0][0] = 1'b1;
            tensor_mul_a[0][0] = g_yz_yz;
            tensor_mul_b[0][0] = sum_yz;
          end
          5'd9: begin
            tensor_own_issue = '1;
            tensor_own_a_direct[0] = 1'b1;
            tensor_own_b[0] = add_y[0];
            tensor_own_a[1] = own_y[0];
            tensor_own_b[1] = own_y[1];
          end
          5'd10: begin
            tensor_add_issue[0] = 1'b1;
            tensor_add_a[0] = add_y[0];
            tensor_add_b[0] = own_y[1];
          end
          5'd11: begin
            tensor_mul_a_only[0][2] = 1'b1;
            tensor_mul_a[0][2] = add_y[0];
            tensor_mul_a_only[0][3] = 1'b1;
            tensor_mul_a[0][3] = own_y[1];
            tensor_own_issue[1] = 1'b1;
            tensor_own_a[1] = own_y[0];
            tensor_own_b[1] = mul_y[0][1];
          end
          5'd12: begin
            tensor_own_issue = '1;
            tensor_own_a_direct = '1;
            tensor_own_b[0] = mul_y[0][0];
            tensor_own_b[1] = add_y[0];
          end
          5'd14: begin
            tensor_mul_a_only[0][4] = 1'b1;
            tensor_mul_a[0][4] = add_y[0];
          end
          5'd15: begin
            tensor_mul_a_only[0][5] = 1'b1;
            tensor_mul_a[0][5] = own_y[1];
          end
          default: begin
          end
        endcase
      end
    end

    assign virial_next[0] = mul_a[0][2];
    assign virial_next[1] = mul_a[0][4];
    assign virial_next[2] = own_y[1];
    assign virial_next[3] = mul_a[0][3];
    assign virial_next[4] = mul_a[0][5];
    assign virial_next[5] = own_y[0];
  end

  // issue registers
  logic [LANES-1:0][5:0][31:0] mul_a_in;
  logic [LANES-1:0][5:0][31:0] mul_b_in;
  logic [LANES-1:0][5:0] mul_a_load;
  logic [LANES-1:0][5:0] mul_b_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_mul_valid <= '0;
      loop_add_valid <= '0;
      add_a_select <= '0;
      add_b_select <= '0;
      own_valid <= '0;
      own_a_direct <= '0;
      recip_valid <= 1'b0;
      exp_valid <= 1'b0;
    end else begin
      loop_mul_valid <= mul_issue | tensor_mul_issue;
      loop_add_valid <= add_issue | tensor_add_issue;
      add_a_select <= tensor_add_a_select;
      add_b_select <= tensor_add_b_select;
      own_valid <= own_issue | tensor_own_issue;
      own_a_direct <= tensor_own_a_direct;
      recip_valid <= recip_issue;
      exp_valid <= exp_issue;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    for (genvar u = 0; u < 6; u++) begin : multiplier
      logic a_clk;
      logic b_clk;

      assign mul_a_load[l][u] = mul_issue[l][u] | mul_a_only[l][u] | tensor_mul_issue[l][u] | tensor_mul_a_only[l][u];
      assign mul_b_load[l][u] = mul_issue[l][u] | mul_b_only[l][u] | tensor_mul_issue[l][u];
      assign mul_a_in[l][u] = mul_a_next[l][u] | tensor_mul_a[l][u];
      assign mul_b_in[l][u] = mul_b_next[l][u] | tensor_mul_b[l][u];

      clock_gate u_a_gate (
        .clk(clk),
        .enable(mul_a_load[l][u]),
        .test_en(test_en),
        .gated_clk(a_clk)
      );

      logic [31:0] a_value;
      logic [31:0] b_value;

      always_ff @(posedge a_clk) begin
        a_value <= mul_a_in[l][u];
      end

      clock_gate u_b_gate (
        .clk(clk),
        .enable(mul_b_load[l][u]),
        .test_en(test_en),
        .gated_clk(b_clk)
      );

      always_ff @(posedge b_clk) begin
        b_value <= mul_b_in[l][u];
      end

      assign mul_a[l][u] = a_value;
      assign mul_b[l][u] = b_value;
    end

    logic add_clk;

    clock_gate u_add_gate (
      .clk(clk),
      .enable(add_issue[l] | tensor_add_issue[l]),
      .test_en(test_en),
      .gated_clk(add_clk)
    );

    always_ff @(posedge add_clk) begin
      add_a[l] <= add_a_next[l] | tensor_add_a[l];
      add_b[l] <= add_b_next[l] | tensor_add_b[l];
    end

    // The tensor step feeds a few sums straight from the lane's own result
    // registers, as the lane's stream path does, to save the issue edge.
    always_comb begin
      unique case (add_a_select[l])
        ADD_OWN_SUM: loop_add_a[l] = add_y[l];
        ADD_OWN_PRODUCT: loop_add_a[l] = mul_y[l][0];
        default: loop_add_a[l] = add_a[l];
      endcase
    end

    assign loop_add_b[l] = add_b_select[l] ? mul_y[l][1] : add_b[l];
  end

  assign loop_mul_a = mul_a;
  assign loop_mul_b = mul_b;

  // own adders, exponential and reciprocal
  for (genvar i = 0; i < 2; i++) begin : own
    logic own_clk;
    logic [31:0] own_a_in;

    clock_gate u_own_gate (
      .clk(clk),
      .enable(own_issue[i] | tensor_own_issue[i]),
      .test_en(test_en),
      .gated_clk(own_clk)
    );

    always_ff @(posedge own_clk) begin
      own_a[i] <= own_a_next[i] | tensor_own_a[i];
      own_b[i] <= own_b_next[i] | tensor_own_b[i];
    end

    // tensor sums fed back without an issue edge
    assign own_a_in = own_a_direct[i] ? own_y[i] : own_a[i];

    fp_add u_add (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .in_valid(own_valid[i]),
      .a(own_a_in),
      .b(own_b[i]),
      .out_valid(),
      .y(own_y[i])
    );
  end

  logic recip_clk;
  logic exp_clk;

  clock_gate u_recip_gate (
    .clk(clk),
    .enable(recip_issue),
    .test_en(test_en),
    .gated_clk(recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    recip_x <= recip_x_next;
  end

  fp_recip u_recip (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(recip_valid),
    .x(recip_x),
    .out_valid(),
    .y(recip_y)
  );

  clock_gate u_exp_gate (
    .clk(clk),
    .enable(exp_issue),
    .test_en(test_en),
    .gated_clk(exp_clk)
  );

  always_ff @(posedge exp_clk) begin
    exp_x <= exp_x_next;
  end

  fp_exp u_exp (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .in_valid(exp_valid),
    .x(exp_x),
    .out_valid(),
    .y(exp_y)
  );

  // reciprocal box and scale factors
  logic [4:0] prologue_clk;

  for (genvar k = 0; k < 5; k++) begin : prologue
    clock_gate u_gate (
      .clk(clk),
      .enable(prologue_load[k]),
      .test_en(test_en),
      .gated_clk(prologue_clk[k])
    );
  end

  always_ff @(posedge prologue_clk[0]) begin
    r_xx <= recip_y;
  end

  always_ff @(posedge prologue_clk[1]) begin
    r_yy <= recip_y;
  end

  always_ff @(posedge prologue_clk[2]) begin
    r_zz <= recip_y;
  end

  always_ff @(posedge prologue_clk[3]) begin
    p <= mul_y[0][0];
  end

  always_ff @(posedge prologue_clk[4]) begin
    r_yx <= fp_negate(mul_y[0][3]);
    r_zy <= fp_negate(mul_y[0][4]);
    q <= mul_y[0][1];
    r_zx <= mul_y[0][2];
  end

  // tensor weights, negated so that every term of the tensor step is added;
  // the edge 23 + i stores R_k R_i from port k
  logic [6:0] weight_load;
  logic [6:0] weight_clk;

  for (genvar k = 0; k < 6; k++) begin : weight
    assign weight_load[k] = loop_busy & (loop_cycle == 6'(23 + k));

    clock_gate u_gate (
      .clk(clk),
      .enable(weight_load[k]),
      .test_en(test_en),
      .gated_clk(weight_clk[k])
    );
  end

  assign weight_load[6] = weight_load[3] | (loop_busy & (loop_cycle == 6'd31));

  clock_gate u_cross_weight_gate (
    .clk(clk),
    .enable(weight_load[6]),
    .test_en(test_en),
    .gated_clk(weight_clk[6])
  );

  always_ff @(posedge weight_clk[0]) begin
    g_xx_xx <= fp_negate(mul_y[0][0]);
  end

  always_ff @(posedge weight_clk[1]) begin
    g_xy_xx <= fp_negate(mul_y[0][0]);
    g_yy_xx <= fp_negate(mul_y[0][1]);
  end

  always_ff @(posedge weight_clk[2]) begin
    g_xy_xy <= fp_negate(mul_y[0][0]);
    g_yy_xy <= fp_negate(fp_double(mul_y[0][1]));
    g_yy_yy <= fp_negate(mul_y[0][2]);
  end

  always_ff @(posedge weight_clk[3]) begin
    g_xz_xx <= fp_negate(mul_y[0][0]);
    g_yz_xx <= fp_negate(mul_y[0][1]);
    g_zz_xx <= fp_negate(mul_y[0][3]);
  end

  always_ff @(posedge weight_clk[4]) begin
    g_xz_xy <= fp_negate(mul_y[0][0]);
    g_yz_yy <= fp_negate(mul_y[0][2]);
    g_zz_xy <= fp_negate(fp_double(mul_y[0][3]));
    g_zz_yy <= fp_negate(mul_y[0][4]);
  end

  always_ff @(posedge weight_clk[5]) begin
    g_xz_xz <= fp_negate(mul_y[0][0]);
    g_yz_xz <= fp_negate(mul_y[0][1]);
    g_yz_yz <= fp_negate(mul_y[0][2]);
    g_zz_xz <= fp_negate(fp_double(mul_y[0][3]));
    g_zz_yz <= fp_negate(fp_double(mul_y[0][4]));
    g_zz_zz <= fp_negate(mul_y[0][5]);
  end

  // R_yx R_zy + R_yy R_zx: the earlier product waits here for the later one
  always_ff @(posedge weight_clk[6]) begin
    g_yz_xy <= weight_load[3] ? mul_y[0][2] : fp_negate(own_y[1]);
  end

  // walk stage registers
  for (genvar l = 0; l < LANES; l++) begin : stage
    logic s06_clk;
    logic [31:0] rzz_kz;
    logic s09_clk;
    logic [31:0] mx_square;
    logic s17_clk;
    logic [31:0] mxy_square;
    logic s26_clk;
    logic [31:0] t;
    logic s28_clk;
    logic [31:0] bq;
    logic s29_clk;
    logic [31:0] r;
    logic s33_clk;
    logic [31:0] bqr;
    logic s35_clk;
    logic [31:0] c;

    clock_gate u_s06_gate (
      .clk(clk),
      .enable(s06_load[l]),
      .test_en(test_en),
      .gated_clk(s06_clk)
    );

    always_ff @(posedge s06_clk) begin
      rzz_kz <= mul_y[l][2];
    end

    assign s06_rzz_kz[l] = rzz_kz;

    clock_gate u_s09_gate (
      .clk(clk),
      .enable(s09_load[l]),
      .test_en(test_en),
      .gated_clk(s09_clk)
    );

    always_ff @(posedge s09_clk) begin
      mx_square <= mul_y[l][3];
    end

    assign s09_mx_square[l] = mx_square;

    clock_gate u_s17_gate (
      .clk(clk),
      .enable(s17_load[l]),
      .test_en(test_en),
      .gated_clk(s17_clk)
    );

    always_ff @(posedge s17_clk) begin
      mxy_square <= own_y[0];
    end

    assign s17_mxy_square[l] = mxy_square;

    clock_gate u_s26_gate (
      .clk(clk),
      .enable(s26_load[l]),
      .test_en(test_en),
      .gated_clk(s26_clk)
    );

    always_ff @(posedge s26_clk) begin
      t <= mul_y[l][4];
    end

    assign s26_t[l] = t;

    clock_gate u_s28_gate (
      .clk(clk),
      .enable(s28_load[l]),
      .test_en(test_en),
      .gated_clk(s28_clk)
    );

    always_ff @(posedge s28_clk) begin
      bq <= mul_y[l][5];
    end

    assign s28_bq[l] = bq;

    clock_gate u_s29_gate (
      .clk(clk),
      .enable(s29_load[l]),
      .test_en(test_en),
      .gated_clk(s29_clk)
    );

    always_ff @(posedge s29_clk) begin
      r <= recip_y;
    end

    assign s29_r[l] = r;

    clock_gate u_s33_gate (
      .clk(clk),
      .enable(s33_load[l]),
      .test_en(test_en),
      .gated_clk(s33_clk)
    );

    always_ff @(posedge s33_clk) begin
      bqr <= mul_y[l][5];
    end

    assign s33_bqr[l] = bqr;

    clock_gate u_s35_gate (
      .clk(clk),
      .enable(s35_load[l]),
      .test_en(test_en),
      .gated_clk(s35_clk)
    );

    always_ff @(posedge s35_clk) begin
      c <= fp_double(mul_y[l][0]);
    end

    assign s35_c[l] = c;

    // bank word {c, f} in the cycle f leaves the multiplier; the zero vector gets {0, 0}
    assign bank_write_data[l] = zero_point[l][9] ? 64'd0 : {s35_c[l], mul_y[l][1]};

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_write[l] <= 1'b0;
        last_write[l] <= 1'b0;
        bank_write_index[l] <= '0;
      end else begin
        bank_write[l] <= write_load[l];
        last_write[l] <= write_load[l] & last_point[l][9];
        if (walk_start)
          bank_write_index[l] <= '0;
        else if (bank_write[l])
          bank_write_index[l] <= bank_write_index[l] + 1'b1;
      end
    end
  end

  // results, held until the next tensor step ends
  logic result_clk;

  assign result_load = tensor_finish;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_en(test_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    energy <= sum_energy;
    virial <= virial_next;
  end

endmodule
