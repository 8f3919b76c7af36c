`timescale 1ps/1ps

module tb_reset_skew;

  localparam int PERIOD = 909;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;

  logic rst_n;
  logic rst;

  reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .rst(rst));

  logic port_req;
  logic port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic core_ack;
  logic core_alive;
  logic [31:0] core_rdata;
  logic core_irq;
  logic [6:0][31:0] config_value;
  logic [5:0] share_ix0;
  logic [5:0] share_iy0;
  logic [5:0] share_iz0;
  logic [11:0] share_count;
  logic box_change;
  logic clear_errors;
  logic config_write;
  logic moduli_write_request;
  logic moduli_write_done;
  logic moduli_req;
  logic moduli_write;
  logic [5:0] moduli_index;
  logic [2:0] moduli_axis;
  logic [31:0] moduli_wdata;

  pme_reg_file u_reg_file (
    .clk(clk), .rst(rst), .test_en(1'b0),
    .port_req(port_req), .port_write(port_write), .port_addr(port_addr), .port_wdata(port_wdata),
    .core_ack(core_ack), .core_alive(core_alive), .core_rdata(core_rdata), .core_irq(core_irq),
    .box_ax(config_value[0]), .box_bx(config_value[1]), .box_by(config_value[2]),
    .box_cx(config_value[3]), .box_cy(config_value[4]), .box_cz(config_value[5]),
    .ewald_beta(config_value[6]),
    .share_ix0(share_ix0), .share_iy0(share_iy0), .share_iz0(share_iz0), .share_count(share_count),
    .box_change(box_change), .clear_errors(clear_errors), .config_write(config_write),
    .moduli_write_request(moduli_write_request), .moduli_write_done(moduli_write_done),
    .factors_valid(1'b0), .loop_busy(1'b0), .box_pending(1'b0), .stale(1'b0), .sweep_active(1'b0),
    .frame_error(1'b0), .fp_error(1'b0), .overflow(1'b0), .sweep_result_valid(1'b0), .publish(1'b0),
    .event_box_done(1'b0), .event_error(1'b0),
    .energy(32'd0), .virial('0), .sum_raw('0),
    .moduli_req(moduli_req), .moduli_write(moduli_write), .moduli_index(moduli_index),
    .moduli_axis(moduli_axis), .moduli_wdata(moduli_wdata),
    .moduli_ack(1'b0), .moduli_rdata(32'd0)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL %0t: %s", $time, message);
  endtask

  int reset_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) reset_cycles++;
    else reset_cycles = 0;
  end

  // port side
  // a request that a core reset has held for four cycles can no longer be
  // answered, so the port withdraws it, waits for the core, and repeats it.
  task automatic attempt(logic write, logic [15:0] addr, logic [31:0] wdata, output logic answered,
                         output logic [31:0] rdata);
    int waited;
    port_req = 1'b1;
    port_write = write;
    port_addr = addr;
    port_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!core_ack && reset_cycles <= 4 && waited < 100);
    answered = core_ack;
    if (answered) begin
      repeat (3) @(negedge clk);
      rdata = core_rdata;
    end else if (reset_cycles <= 4) begin
      fail($sformatf("no answer for %h", addr));
    end
    port_req = 1'b0;
    waited = 0;
    while (core_ack && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (core_ack) fail("core_ack stuck high");
  endtask

  task automatic wait_core();
    int waited;
    waited = 0;
    while ((!rst_n || !core_alive) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!core_alive) fail("core not alive after reset");
    @(negedge clk);
  endtask

  task automatic access(logic write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    logic answered;
    attempt(write, addr, wdata, answered, rdata);
    if (!answered) fail($sformatf("access to %h not answered", addr));
  endtask

  task automatic core_reset_after(int delay);
    #(delay);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #100;
    rst_n = 1'b1;
  endtask

  // the value that a read of config register i returns
  logic [31:0] expected [7];

  function automatic logic [15:0] config_addr(int i);
    return 16'h0010 + 16'(i);
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    logic answered;
    longint raised;
    int latency;
    int target;
    int source;
    int carried;
    int cut;

    rst_n = 1'b0;
    port_req = 1'b0;
    port_write = 1'b0;
    port_addr = '0;
    port_wdata = '0;
    #20000;
    rst_n = 1'b1;
    wait_core();

    // known values, and the cycles from a request to its answer
    for (int i = 0; i < 7; i++) begin
      expected[i] = 32'h3f00_0000 + 32'(i);
      access(1'b1, config_addr(i), expected[i], data);
    end
    @(negedge clk);
    raised = $time;
    fork
      access(1'b0, config_addr(0), 32'd0, data);
      begin
        @(posedge core_ack);
        latency = int'($time - raised);
      end
    join
    if (data !== expected[0]) fail($sformatf("read of BOX_AX gave %h", data));

    // a core reset asserted at every offset from 1.5 cycles before to half a
    // cycle after the edge that completes a write must leave it either carried
    // out and answered, or neither until it is repeated after the reset.
    carried = 0;
    cut = 0;
    for (int offset = -3 * PERIOD / 2; offset <= PERIOD / 2; offset += 15) begin
      target = ((offset + 2000) / 15) % 7;
      value = 32'h4000_0000 + 32'(offset + 2000);
      previous = config_value[target];
      @(negedge clk);
      fork
        attempt(1'b1, config_addr(target), value, answered, data);
        core_reset_after(latency + offset);
      join
      if (answered) begin
        carried++;
        if (config_value[target] !== value) begin
          fail($sformatf("write of %h answered, register holds %h, offset %0d ps", config_addr(target),
                         config_value[target], offset));
        end
      end else begin
        cut++;
        if (config_value[target] !== previous) begin
          fail($sformatf("write of %h carried out without an answer, offset %0d ps", config_addr(target), offset));
        end
      end
      wait_core();
      if (!answered) access(1'b1, config_addr(target), value, data);
      expected[target] = value;
      if (config_value[target] !== value) fail($sformatf("write of %h lost, offset %0d ps", config_addr(target), offset));
    end
    $display("writes: %0d answered before the reset, %0d repeated after it", carried, cut);

    // the same for a read, which follows a read of another register so that a
    // load of core_rdata shows.
    carried = 0;
    cut = 0;
    for (int offset = -3 * PERIOD / 2; offset <= PERIOD / 2; offset += 15) begin
      target = ((offset + 2000) / 15) % 7;
      source = (target + 3) % 7;
      access(1'b0, config_addr(source), 32'd0, data);
      if (data !== expected[source]) fail($sformatf("read of %h gave %h", config_addr(source), data));
      @(negedge clk);
      fork
        attempt(1'b0, config_addr(target), 32'd0, answered, data);
        core_reset_after(latency + offset);
      join
      if (answered) begin
        carried++;
        if (data !== expected[target]) begin
          fail($sformatf("read of %h answered with %h, offset %0d ps", config_addr(target), data, offset));
        end
      end else begin
        cut++;
        if (core_rdata !== expected[source]) begin
          fail($sformatf("read of %h carried out without an answer, offset %0d ps", config_addr(target), offset));
        end
      end
      wait_core();
      access(1'b0, config_addr(target), 32'd0, data);
      if (data !== expected[target]) fail($sformatf("read of %h after the reset gave %h", config_addr(target), data));
    end
    $display("reads: %0d answered before the reset, %0d repeated after it", carried, cut);

    if (errors == 0) $display("PASS tb_reset_skew");
    else $display("FAIL tb_reset_skew: %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL tb_reset_skew: watchdog");
    $finish;
  end

endmodule
