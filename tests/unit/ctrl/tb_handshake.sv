`timescale 1ps/1ps

module tb_handshake;

  localparam int PERIOD = 909;
  localparam int REG_PERIOD = 10000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  initial begin
    #3217;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  logic rst_n;
  logic reg_rst_n;
  logic rst;
  logic port_rst;

  reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .rst(rst));
  reset_sync u_port_reset (.clk(reg_clk), .rst_n_in(reg_rst_n), .rst(port_rst));

  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  logic port_req;
  logic port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic core_ack;
  logic core_alive;
  logic [31:0] core_rdata;
  logic core_irq;

  pme_reg_port u_reg_port (
    .reg_clk(reg_clk), .rst(port_rst), .test_en(1'b0),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_irq(reg_irq),
    .port_req(port_req), .port_write(port_write), .port_addr(port_addr), .port_wdata(port_wdata),
    .core_ack(core_ack), .core_alive(core_alive), .core_rdata(core_rdata), .core_irq(core_irq)
  );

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
  logic box_change;
  logic clear_errors;
  logic config_write;
  logic moduli_write_request;
  logic moduli_write_done;
  logic [8:0] status_in;
  logic sweep_result_valid;
  logic publish;
  logic event_box_done;
  logic event_error;
  logic [31:0] energy;
  logic [5:0][31:0] virial;
  logic [6:0][79:0] sum_raw;
  logic moduli_req;
  logic moduli_write;
  logic [5:0] moduli_index;
  logic [2:0] moduli_axis;
  logic [31:0] moduli_wdata;
  logic moduli_ack;
  logic [31:0] moduli_rdata;

  pme_reg_file u_reg_file (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .port_req(port_req), .port_write(port_write), .port_addr(port_addr), .port_wdata(port_wdata),
    .core_ack(core_ack), .core_alive(core_alive), .core_rdata(core_rdata), .core_irq(core_irq),
    .box_ax(box_ax), .box_bx(box_bx), .box_by(box_by), .box_cx(box_cx), .box_cy(box_cy),
    .box_cz(box_cz), .ewald_beta(ewald_beta),
    .share_ix0(share_ix0), .share_iy0(share_iy0), .share_iz0(share_iz0), .share_count(share_count),
    .box_change(box_change), .clear_errors(clear_errors), .config_write(config_write),
    .moduli_write_request(moduli_write_request), .moduli_write_done(moduli_write_done),
    .factors_valid(status_in[0]), .loop_busy(status_in[1]), .box_pending(status_in[2]),
    .stale(status_in[3]), .sweep_active(status_in[4]), .frame_error(status_in[5]),
    .fp_error(status_in[6]), .overflow(status_in[7]),
    .sweep_result_valid(sweep_result_valid), .publish(publish),
    .event_box_done(event_box_done), .event_error(event_error),
    .energy(energy), .virial(virial), .sum_raw(sum_raw),
    .moduli_req(moduli_req), .moduli_write(moduli_write), .moduli_index(moduli_index),
    .moduli_axis(moduli_axis), .moduli_wdata(moduli_wdata),
    .moduli_ack(moduli_ack), .moduli_rdata(moduli_rdata)
  );

  // moduli table: answers three cycles after it takes a request, never while busy
  logic moduli_busy;
  logic [31:0] moduli_table [64][3];
  int moduli_countdown;
  int moduli_writes = 0;

  always_ff @(posedge clk) begin
    moduli_ack <= 1'b0;
    if (rst) begin
      moduli_countdown <= 0;
    end else if (moduli_countdown == 0) begin
      if (moduli_req && !moduli_busy && !moduli_ack) moduli_countdown <= 3;
    end else if (moduli_countdown == 1) begin
      moduli_countdown <= 0;
      moduli_ack <= 1'b1;
      if (moduli_axis < 3) begin
        moduli_rdata <= moduli_table[moduli_index][moduli_axis];
        if (moduli_write) begin
          moduli_table[moduli_index][moduli_axis] <= moduli_wdata;
        end
      end else begin
        moduli_rdata <= 32'd0;
      end
      if (moduli_write) moduli_writes++;
    end else begin
      moduli_countdown <= moduli_countdown - 1;
    end
  end

  // checking
  int errors = 0;
  int box_changes = 0;
  int clears = 0;
  int config_writes = 0;
  int moduli_done = 0;
  int moduli_request_cycles = 0;
  int reset_low_reg_cycles = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    if (box_change) box_changes++;
    if (clear_errors) clears++;
    if (config_write) config_writes++;
    if (moduli_write_done) moduli_done++;
    if (moduli_write_request) moduli_request_cycles++;
  end

  // no access is acknowledged in a core reset, beyond the synchronizer's delay
  logic reg_ack_before;

  always @(posedge reg_clk) begin
    if (!rst_n) reset_low_reg_cycles++;
    else reset_low_reg_cycles = 0;
    if (reg_ack && !reg_ack_before && reset_low_reg_cycles > 3) fail("reg_ack rose in a core reset");
    if (!reg_rst_n && (reg_ack || reg_irq)) fail("reg_ack or reg_irq high in a port reset");
    reg_ack_before = reg_ack;
  end

  // host
  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic access(logic write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                        output logic done);
    int waited;
    done = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 400 && reg_rst_n);
    @(negedge reg_clk);
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      return;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for %h", addr));
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 400);
    if (reg_ack) fail("reg_ack stuck high");
    done = 1'b1;
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] value);
    logic [31:0] unused;
    logic done;
    access(1'b1, addr, value, unused, done);
  endtask

  task automatic check_read(logic [15:0] addr, logic [31:0] value, string what = "");
    logic [31:0] data;
    logic done;
    access(1'b0, addr, 32'd0, data, done);
    if (done && data !== value) fail($sformatf("read %h %s: %h expected %h", addr, what, data, value));
  endtask

  task automatic core_pulse(string name);
    @(negedge clk);
    case (name)
      "publish": publish = 1'b1;
      "box_done": event_box_done = 1'b1;
      "error": event_error = 1'b1;
      default: fail(name);
    endcase
    @(negedge clk);
    publish = 1'b0;
    event_box_done = 1'b0;
    event_error = 1'b0;
  endtask

  task automatic reset_core(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #100;
    rst_n = 1'b1;
  endtask

  initial begin
    logic [31:0] data;
    logic done;
    int count_before;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    moduli_busy = 1'b0;
    status_in = '0;
    sweep_result_valid = 1'b0;
    publish = 1'b0;
    event_box_done = 1'b0;
    event_error = 1'b0;
    energy = 32'h4120_0000;
    for (int i = 0; i < 6; i++) virial[i] = 32'h3f80_0000 + i;
    for (int s = 0; s < 7; s++) sum_raw[s] = {16'h8000 + 16'(s), 32'h1111_0000 + 32'(s), 32'h2222_0000 + 32'(s)};
    #50000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_cycles(5);

    // register map
    check_read(16'h0000, 32'h504d_4501, "ID");
    write_register(16'h0010, 32'h40cc_cccd);
    write_register(16'h0011, 32'h3fcc_cccd);
    write_register(16'h0012, 32'h40cc_cccd);
    write_register(16'h0013, 32'h0000_0000);
    write_register(16'h0014, 32'h3f00_0000);
    write_register(16'h0015, 32'h40cc_cccd);
    write_register(16'h0016, 32'h4047_ae14);
    write_register(16'h0018, 32'hffff_ffff);
    write_register(16'h0019, 32'h0000_0800);
    if (config_writes != 9) fail($sformatf("%0d config writes counted", config_writes));
    if (box_ax != 32'h40cc_cccd || ewald_beta != 32'h4047_ae14 || share_count != 12'd2048) fail("live registers");
    if (share_ix0 != 6'd63 || share_iy0 != 6'd63 || share_iz0 != 6'd63) fail("share start fields");
    check_read(16'h0010, 32'h40cc_cccd, "BOX_AX");
    check_read(16'h0014, 32'h3f00_0000, "BOX_CY");
    check_read(16'h0016, 32'h4047_ae14, "EWALD");
    check_read(16'h0018, 32'h003f_3f3f, "SHARE_START");
    check_read(16'h0019, 32'h0000_0800, "SHARE_COUNT");
    check_read(16'h0017, 32'd0, "unmapped");
    check_read(16'h0100, 32'd0, "unmapped");
    check_read(16'hffff, 32'd0, "unmapped");
    write_register(16'h0050, 32'h1234_5678);
    check_read(16'h0001, 32'd0, "CONTROL");
    status_in = 9'h0a5;
    check_read(16'h0002, 32'h0000_00a5, "STATUS");
    status_in = 9'h000;
    check_read(16'h0031, 32'h1111_0000, "SUM 0 word 1");
    check_read(16'h0030, 32'h2222_0000, "SUM 0 word 0");
    check_read(16'h0032, 32'hffff_8000, "SUM 0 word 2");
    check_read(16'h0049, 32'h1111_0006, "SUM 6 word 1");
    check_read(16'h004a, 32'hffff_8006, "SUM 6 word 2");
    check_read(16'h0033, 32'd0, "SUM word 3");
    // the row below SUM 0 (0x002c to 0x002f) is unmapped and must not alias a sum
    for (int w = 0; w < 4; w++) check_read(16'h002c + 16'(w), 32'd0, "below SUM 0");
    check_read(16'h004c, 32'd0, "past SUM 6");

    // commands
    count_before = box_changes;
    write_register(16'h0001, 32'h0000_0001);
    if (box_changes != count_before + 1) fail("BOX_CHANGE pulse");
    write_register(16'h0001, 32'h0000_0002);
    if (clears != 1 || box_changes != count_before + 1) fail("CLEAR_ERRORS pulse");

    // results and interrupt
    check_read(16'h0020, 32'd0, "SWEEP_COUNT after reset");
    sweep_result_valid = 1'b1;
    core_pulse("publish");
    energy = 32'hdead_beef;
    check_read(16'h0020, 32'd1, "SWEEP_COUNT");
    check_read(16'h0021, 32'h4120_0000, "ENERGY");
    check_read(16'h0027, 32'h3f80_0005, "VIRIAL_YZ");
    check_read(16'h0002, 32'h0000_0100, "RESULT_VALID");
    check_read(16'h0004, 32'h0000_0001, "IRQ_STATUS");
    if (reg_irq) fail("reg_irq without enable");
    write_register(16'h0003, 32'h0000_0007);
    check_read(16'h0003, 32'h0000_0007, "IRQ_ENABLE");
    reg_cycles(3);
    if (!reg_irq) fail("reg_irq not raised");
    core_pulse("box_done");
    core_pulse("error");
    check_read(16'h0004, 32'h0000_0007, "IRQ_STATUS events");
    write_register(16'h0004, 32'h0000_0005);
    check_read(16'h0004, 32'h0000_0002, "IRQ_STATUS after clear");
    write_register(16'h0004, 32'h0000_0002);
    reg_cycles(4);
    if (reg_irq) fail("reg_irq not cleared");

    // moduli table, and an access that waits for the loop
    write_register(16'h1000 + 16'd8 * 16'd5 + 16'd1, 32'h3f12_3456);
    check_read(16'h1000 + 16'd8 * 16'd5 + 16'd1, 32'h3f12_3456, "MODULI");
    check_read(16'h1000 + 16'd8 * 16'd5 + 16'd4, 32'd0, "MODULI axis 4");
    if (moduli_done != 1) fail("moduli_write_done");
    moduli_busy = 1'b1;
    fork
      begin
        write_register(16'h1000 + 16'd8 * 16'd63 + 16'd2, 32'h3e00_0001);
      end
      begin
        reg_cycles(30);
        if (moduli_writes != 1) fail("moduli write carried out during a loop");
        if (moduli_request_cycles == 0) fail("moduli write request not shown during a loop");
        moduli_busy = 1'b0;
      end
    join
    check_read(16'h1000 + 16'd8 * 16'd63 + 16'd2, 32'h3e00_0001, "MODULI after the loop");

    // core reset right after an acknowledge: the next access gets its own data
    for (int delay = 0; delay < 24; delay++) begin
      fork
        begin
          access(1'b0, 16'h0010, 32'd0, data, done);
          if (data !== 32'h40cc_cccd) fail($sformatf("first read %h count_before a core reset", data));
          access(1'b0, 16'h0016, 32'd0, data, done);
          if (data !== 32'h4047_ae14) fail($sformatf("read after a core reset got %h, delay %0d", data, delay));
        end
        begin
          @(posedge reg_ack);
          repeat (delay) @(posedge clk);
          reset_core(10);
        end
      join
    end

    // a write cut by a core reset at any point is carried out exactly once
    for (int delay = 0; delay < 80; delay += 1) begin
      count_before = box_changes;
      fork
        begin
          write_register(16'h0001, 32'h0000_0001);
        end
        begin
          @(posedge reg_clk);
          repeat (delay) @(posedge clk);
          reset_core(4 + delay % 13);
        end
      join
      reg_cycles(2);
      if (box_changes != count_before + 1) fail($sformatf("%0d executions of a write cut by a core reset, delay %0d",
                                                    box_changes - count_before, delay));
      check_read(16'h0016, 32'h4047_ae14, "after a cut write");
    end

    // a long core reset: an answer given before it is not acknowledged until it ends
    for (int delay = 0; delay < 90; delay += 3) begin
      count_before = box_changes;
      fork
        begin
          write_register(16'h0001, 32'h0000_0001);
        end
        begin
          @(posedge reg_clk);
          repeat (delay) @(posedge clk);
          reset_core(200);
        end
      join
      if (box_changes != count_before + 1) fail($sformatf("%0d executions of a write cut by a long core reset, delay %0d",
                                                          box_changes - count_before, delay));
    end

    // access in the first cycle after a core reset ends
    reset_core(20);
    check_read(16'h0010, 32'h40cc_cccd, "first access after a core reset");
    check_read(16'h0020, 32'd0, "SWEEP_COUNT cleared by a core reset");
    check_read(16'h0003, 32'd0, "IRQ_ENABLE cleared by a core reset");

    // port reset with an acknowledge pending, then an access in its first cycle
    for (int delay = 0; delay < 24; delay++) begin
      count_before = box_changes;
      fork
        begin
          write_register(16'h0001, 32'h0000_0001);
        end
        begin
          @(posedge reg_clk);
          repeat (delay) @(posedge clk);
          if (delay % 3 == 1) wait (core_ack);
          if (delay % 3 == 2) wait (reg_ack);
          #(delay * 100);
          reg_rst_n = 1'b0;
          reg_cycles(2 + delay % 3);
          #1000;
          reg_rst_n = 1'b1;
        end
      join
      if (box_changes - count_before > 1) fail("write cut by a port reset carried out twice");
      check_read(16'h0016, 32'h4047_ae14, $sformatf("first access after a port reset, delay %0d", delay));
      check_read(16'h0010, 32'h40cc_cccd, "second access after a port reset");
    end

    // both resets together
    fork
      reset_core(30);
      begin
        reg_rst_n = 1'b0;
        reg_cycles(2);
        #1000;
        reg_rst_n = 1'b1;
      end
    join
    check_read(16'h0000, 32'h504d_4501, "after both resets");

    $display("handshake: %0d box changes, %0d moduli writes", box_changes, moduli_writes);
    if (errors == 0) $display("PASS tb_handshake");
    else $display("FAIL tb_handshake: %0d errors", errors);
    $finish;
  end

  initial begin
    #(REG_PERIOD * 100000);
    $display("FAIL tb_handshake: watchdog");
    $finish;
  end

endmodule
