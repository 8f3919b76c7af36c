module pme_engine #(
  parameter int LANES = 2,
  localparam int INDEX_WIDTH = 8 + $clog2(8 / LANES)
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_last,
  output logic [127:0] out_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic rst;
  logic rst_q;
  logic port_rst;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  reset_sync u_port_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .rst(port_rst)
  );

  // scan chains are stitched after placement
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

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

  pme_input #(
    .LANES(LANES)
  ) u_input (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_last(in_last),
    .in_data(in_data),
    .share_ix0(copy_ix0),
    .share_iy0(copy_iy0),
    .share_iz0(copy_iz0),
    .share_count(copy_count),
    .sweep_enable(sweep_enable),
    .point_valid(point_valid),
    .point_re(point_re),
    .point_im(point_im),
    .point_zero(point_zero),
    .point_interior(point_interior),
    .point_kx(point_kx),
    .point_ky(point_ky),
    .point_kz(point_kz),
    .point_index(point_index),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .share_first(share_first),
    .share_end(share_end),
    .frame_error(frame_error),
    .fp_error(fp_error),
    .beat_accept(beat_accept),
    .share_starting(share_starting),
    .share_ending(share_ending)
  );

  // lanes
  logic [LANES-1:0][31:0] scaled_re;
  logic [LANES-1:0][31:0] scaled_im;
  logic [LANES-1:0] term_valid;
  logic [LANES-1:0][31:0] term_e;
  logic [LANES-1:0][31:0] term_v;
  logic [LANES-1:0][6:0] term_kx;
  logic [LANES-1:0][6:0] term_ky;
  logic [LANES-1:0][5:0] term_kz;
  logic [LANES-1:0] bank_write;
  logic [LANES-1:0][INDEX_WIDTH-1:0] bank_write_index;
  logic [LANES-1:0][63:0] bank_write_data;
  logic [LANES-1:0] loop_mode;
  logic [LANES-1:0][5:0] loop_mul_valid;
  logic [LANES-1:0][5:0][31:0] loop_mul_a;
  logic [LANES-1:0][5:0][31:0] loop_mul_b;
  logic [LANES-1:0] loop_add_valid;
  logic [LANES-1:0][31:0] loop_add_a;
  logic [LANES-1:0][31:0] loop_add_b;
  logic [LANES-1:0][5:0] mul_valid;
  logic [LANES-1:0][5:0][31:0] mul_y;
  logic [LANES-1:0] add_valid;
  logic [LANES-1:0][31:0] add_y;

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    pme_lane #(
      .LANES(LANES)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .test_en(scan_en),
      .point_valid(point_valid[l]),
      .point_re(point_re[l]),
      .point_im(point_im[l]),
      .point_zero(point_zero[l]),
      .point_interior(point_interior[l]),
      .point_kx(point_kx[l]),
      .point_ky(point_ky[l]),
      .point_kz(point_kz[l]),
      .point_index(point_index),
      .scaled_re(scaled_re[l]),
      .scaled_im(scaled_im[l]),
      .term_valid(term_valid[l]),
      .term_e(term_e[l]),
      .term_v(term_v[l]),
      .term_kx(term_kx[l]),
      .term_ky(term_ky[l]),
      .term_kz(term_kz[l]),
      .bank_write(bank_write[l]),
      .bank_write_index(bank_write_index[l]),
      .bank_write_data(bank_write_data[l]),
      .loop_mode(loop_mode[l]),
      .loop_mul_valid(loop_mul_valid[l]),
      .loop_mul_a(loop_mul_a[l]),
      .loop_mul_b(loop_mul_b[l]),
      .loop_add_valid(loop_add_valid[l]),
      .loop_add_a(loop_add_a[l]),
      .loop_add_b(loop_add_b[l]),
      .mul_valid(mul_valid[l]),
      .mul_y(mul_y[l]),
      .add_valid(add_valid[l]),
      .add_y(add_y[l])
    );
  end

  // accumulators
  logic accumulator_clear;
  logic convert;
  logic [6:0][79:0] sum_raw;
  logic [6:0][31:0] sum_fp;
  logic sum_fp_valid;
  logic overflow;

  pme_accumulator #(
    .LANES(LANES)
  ) u_accumulator (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .term_valid(term_valid),
    .term_e(term_e),
    .term_v(term_v),
    .term_kx(term_kx),
    .term_ky(term_ky),
    .term_kz(term_kz),
    .clear(accumulator_clear),
    .convert(convert),
    .sum_raw(sum_raw),
    .sum_fp(sum_fp),
    .sum_fp_valid(sum_fp_valid),
    .overflow(overflow)
  );

  // box-change loop
  logic [31:0] box_ax;
  logic [31:0] box_bx;
  logic [31:0] box_by;
  logic [31:0] box_cx;
  logic [31:0] box_cy;
  logic [31:0] box_cz;
  logic [31:0] ewald_beta;
  logic [5:0] share_ix0;
  logic [5:0] share_iy0;
  logic [5:0] share_iz0;
  logic [11:0] share_count;
  logic loop_start;
  logic loop_busy;
  logic loop_done;
  logic tensor_start;
  logic tensor_done;
  logic [31:0] energy;
  logic [5:0][31:0] virial;
  logic moduli_req;
  logic moduli_write;
  logic [5:0] moduli_index;
  logic [2:0] moduli_axis;
  logic [31:0] moduli_wdata;
  logic moduli_ack;
  logic [31:0] moduli_rdata;

  pme_box_loop #(
    .LANES(LANES)
  ) u_box_loop (
    .clk(clk),
    .rst(rst_q),
    .test_en(scan_en),
    .box_ax(box_ax),
    .box_bx(box_bx),
    .box_by(box_by),
    .box_cx(box_cx),
    .box_cy(box_cy),
    .box_cz(box_cz),
    .ewald_beta(ewald_beta),
    .share_ix0(share_ix0),
    .share_iy0(share_iy0),
    .share_iz0(share_iz0),
    .share_count(share_count),
    .loop_start(loop_start),
    .loop_busy(loop_busy),
    .loop_done(loop_done),
    .copy_ix0(copy_ix0),
    .copy_iy0(copy_iy0),
    .copy_iz0(copy_iz0),
    .copy_count(copy_count),
    .moduli_req(moduli_req),
    .moduli_write(moduli_write),
    .moduli_index(moduli_index),
    .moduli_axis(moduli_axis),
    .moduli_wdata(moduli_wdata),
    .moduli_ack(moduli_ack),
    .moduli_rdata(moduli_rdata),
    .loop_mode(loop_mode),
    .loop_mul_valid(loop_mul_valid),
    .loop_mul_a(loop_mul_a),
    .loop_mul_b(loop_mul_b),
    .loop_add_valid(loop_add_valid),
    .loop_add_a(loop_add_a),
    .loop_add_b(loop_add_b),
    .mul_valid(mul_valid),
    .mul_y(mul_y),
    .add_valid(add_valid),
    .add_y(add_y),
    .bank_write(bank_write),
    .bank_write_index(bank_write_index),
    .bank_write_data(bank_write_data),
    .tensor_start(tensor_start),
    .sum_fp(sum_fp),
    .tensor_done(tensor_done),
    .energy(energy),
    .virial(virial)
  );

  // sequencer
  logic buffer_valid;
  logic buffer_last;
  logic beat_leave;
  logic box_change;
  logic clear_errors;
  logic config_write;
  logic moduli_write_request;
  logic moduli_write_done;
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

  pme_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .beat_accept(beat_accept),
    .share_starting(share_starting),
    .share_ending(share_ending),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .share_first(share_first),
    .share_end(share_end),
    .frame_error(frame_error),
    .fp_error(fp_error),
    .in_ready(in_ready),
    .sweep_enable(sweep_enable),
    .buffer_valid(buffer_valid),
    .buffer_last(buffer_last),
    .beat_leave(beat_leave),
    .accumulator_clear(accumulator_clear),
    .convert(convert),
    .sum_fp_valid(sum_fp_valid),
    .overflow(overflow),
    .loop_start(loop_start),
    .loop_busy(loop_busy),
    .loop_done(loop_done),
    .tensor_start(tensor_start),
    .tensor_done(tensor_done),
    .box_change(box_change),
    .clear_errors(clear_errors),
    .config_write(config_write),
    .moduli_write_request(moduli_write_request),
    .moduli_write_done(moduli_write_done),
    .share_count(share_count),
    .factors_valid(factors_valid),
    .status_loop_busy(status_loop_busy),
    .box_pending(box_pending),
    .stale(stale),
    .sweep_active(sweep_active),
    .frame_error_sticky(frame_error_sticky),
    .fp_error_sticky(fp_error_sticky),
    .overflow_sticky(overflow_sticky),
    .sweep_result_valid(sweep_result_valid),
    .publish(publish),
    .event_box_done(event_box_done),
    .event_error(event_error)
  );

  // output buffer
  pme_out_buffer #(
    .LANES(LANES)
  ) u_out_buffer (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .scaled_re(scaled_re),
    .scaled_im(scaled_im),
    .beat_valid(buffer_valid),
    .beat_last(buffer_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_data(out_data),
    .beat_leave(beat_leave)
  );

  // register port
  logic port_req;
  logic port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic core_ack;
  logic core_alive;
  logic [31:0] core_rdata;
  logic core_irq;

  pme_reg_file u_reg_file (
    .clk(clk),
    .rst(rst),
    .test_en(scan_en),
    .rst_q(rst_q),
    .port_req(port_req),
    .port_write(port_write),
    .port_addr(port_addr),
    .port_wdata(port_wdata),
    .core_ack(core_ack),
    .core_alive(core_alive),
    .core_rdata(core_rdata),
    .core_irq(core_irq),
    .box_ax(box_ax),
    .box_bx(box_bx),
    .box_by(box_by),
    .box_cx(box_cx),
    .box_cy(box_cy),
    .box_cz(box_cz),
    .ewald_beta(ewald_beta),
    .share_ix0(share_ix0),
    .share_iy0(share_iy0),
    .share_iz0(share_iz0),
    .share_count(share_count),
    .box_change(box_change),
    .clear_errors(clear_errors),
    .config_write(config_write),
    .moduli_write_request(moduli_write_request),
    .moduli_write_done(moduli_write_done),
    .factors_valid(factors_valid),
    .loop_busy(status_loop_busy),
    .box_pending(box_pending),
    .stale(stale),
    .sweep_active(sweep_active),
    .frame_error(frame_error_sticky),
    .fp_error(fp_error_sticky),
    .overflow(overflow_sticky),
    .sweep_result_valid(sweep_result_valid),
    .publish(publish),
    .event_box_done(event_box_done),
    .event_error(event_error),
    .energy(energy),
    .virial(virial),
    .sum_raw(sum_raw),
    .moduli_req(moduli_req),
    .moduli_write(moduli_write),
    .moduli_index(moduli_index),
    .moduli_axis(moduli_axis),
    .moduli_wdata(moduli_wdata),
    .moduli_ack(moduli_ack),
    .moduli_rdata(moduli_rdata)
  );

  pme_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .rst(port_rst),
    .test_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .port_req(port_req),
    .port_write(port_write),
    .port_addr(port_addr),
    .port_wdata(port_wdata),
    .core_ack(core_ack),
    .core_alive(core_alive),
    .core_rdata(core_rdata),
    .core_irq(core_irq)
  );

endmodule
