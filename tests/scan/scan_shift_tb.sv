`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int MARGIN = 128;
  localparam int MAX_BITS = 8192;
  localparam real HALF_NS = 5.0;
  localparam real REG_PHASE_NS = 2.3;
  localparam real RESET_NS = 20.0;
  localparam int REPORT_LIMIT = 4;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [8:0] scan_in = '0;

  wire in_ready;
  wire out_valid;
  wire out_last;
  wire [127:0] out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire [8:0] scan_out;

  pme_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_last(1'b0),
    .in_data(128'd0),
    .out_valid(out_valid),
    .out_ready(1'b0),
    .out_last(out_last),
    .out_data(out_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int bits [CHAINS];
  int checked [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  logic [MAX_BITS-1:0] pattern [CHAINS];
  logic ready = 1'b0;
  logic core_done = 1'b0;
  logic port_done = 1'b0;

  // zeros, ones, a walking one, a walking zero, then an LFSR of its own per chain
  task automatic make_pattern(input int chain);
    logic [31:0] lfsr;
    lfsr = 32'hace1_2024 ^ (chain * 32'h9e37_79b9);
    for (int index = 0; index < MAX_BITS; index++) begin
      if (index < 16)
        pattern[chain][index] = 1'b0;
      else if (index < 32)
        pattern[chain][index] = 1'b1;
      else if (index < 64)
        pattern[chain][index] = index == 40 + chain;
      else if (index < 96)
        pattern[chain][index] = index != 72 + chain;
      else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][index] = lfsr[0];
      end
    end
  endtask

  // a bit driven before shift j must leave the chain just before shift
  // j + length, inverted once for every flop
  task automatic shift_step(input int chain, input int shift);
    int index;
    logic expected;
    index = shift - length[chain];
    if (index >= 0 && index < bits[chain]) begin
      expected = pattern[chain][index] ^ (length[chain] % 2 == 1);
      checked[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknown[chain]++;
        if (unknown[chain] + mismatched[chain] <= REPORT_LIMIT)
          $display("chain %0d bit %0d at shift %0d: expected %b, got %b", chain, index, shift, expected,
                   scan_out[chain]);
      end
      else if (scan_out[chain] !== expected) begin
        mismatched[chain]++;
        if (unknown[chain] + mismatched[chain] <= REPORT_LIMIT)
          $display("chain %0d bit %0d at shift %0d: expected %b, got %b", chain, index, shift, expected,
                   scan_out[chain]);
      end
    end
    scan_in[chain] = shift < bits[chain] ? pattern[chain][shift] : 1'b0;
  endtask

  function automatic int shifts(input int first, input int last);
    shifts = 0;
    for (int chain = first; chain <= last; chain++)
      if (length[chain] + bits[chain] > shifts)
        shifts = length[chain] + bits[chain];
  endfunction

  // setup
  initial begin
    string argument;
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      argument = $sformatf("length%0d=%%d", chain);
      value = 0;
      if (!$value$plusargs(argument, value))
        $display("chain %0d: no length given", chain);
      length[chain] = value;
      bits[chain] = length[chain] > 0 ? length[chain] + MARGIN : 0;
      if (bits[chain] > MAX_BITS) begin
        $display("chain %0d: %0d flops exceed the testbench's %0d bits", chain, length[chain], MAX_BITS - MARGIN);
        bits[chain] = 0;
      end
      checked[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
      make_pattern(chain);
    end
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(RESET_NS);
    ready = 1'b1;
  end

  // core clock, chains 0 to 7
  initial begin
    wait (ready);
    for (int shift = 0; shift < shifts(0, CORE_CHAINS - 1); shift++) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++)
        shift_step(chain, shift);
      #(HALF_NS);
      clk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
    end
    for (int chain = 0; chain < CORE_CHAINS; chain++)
      shift_step(chain, shifts(0, CORE_CHAINS - 1));
    core_done = 1'b1;
  end

  // register-port clock, chain 8, on its own phase
  initial begin
    wait (ready);
    #(REG_PHASE_NS);
    for (int shift = 0; shift < shifts(CORE_CHAINS, CHAINS - 1); shift++) begin
      shift_step(CORE_CHAINS, shift);
      #(HALF_NS);
      reg_clk = 1'b1;
      #(HALF_NS);
      reg_clk = 1'b0;
    end
    shift_step(CORE_CHAINS, shifts(CORE_CHAINS, CHAINS - 1));
    port_done = 1'b1;
  end

  // summary
  initial begin
    int flops;
    int failed;
    wait (core_done && port_done);
    flops = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      if (length[chain] > 0 && bits[chain] > 0 && checked[chain] == bits[chain] && mismatched[chain] == 0
          && unknown[chain] == 0)
        $display("chain %0d: %0d flops, %0d bits checked, PASS", chain, length[chain], checked[chain]);
      else begin
        failed++;
        $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown, FAIL", chain, length[chain],
                 checked[chain], mismatched[chain], unknown[chain]);
      end
    end
    $display("scan: %0d chains, %0d flops, %s", CHAINS, flops, failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
