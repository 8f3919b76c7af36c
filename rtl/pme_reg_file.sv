module pme_reg_file (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,
  output logic             rst_q,

  input  logic             port_req,
  input  logic             port_write,
  input  logic [15:0]      port_addr,
  input  logic [31:0]      port_wdata,
  output logic             core_ack,
  output logic             core_alive,
  output logic [31:0]      core_rdata,
  output logic             core_irq,

  output logic [31:0]      box_ax,
  output logic [31:0]      box_bx,
  output logic [31:0]      box_by,
  output logic [31:0]      box_cx,
  output logic [31:0]      box_cy,
  output logic [31:0]      box_cz,
  output logic [31:0]      ewald_beta,
  output logic [5:0]       share_ix0,
  output logic [5:0]       share_iy0,
  output logic [5:0]       share_iz0,
  output logic [11:0]      share_count,

  output logic             box_change,
  output logic             clear_errors,
  output logic             config_write,
  output logic             moduli_write_request,
  output logic             moduli_write_done,

  input  logic             factors_valid,
  input  logic             loop_busy,
  input  logic             box_pending,
  input  logic             stale,
  input  logic             sweep_active,
  input  logic             frame_error,
  input  logic             fp_error,
  input  logic             overflow,
  input  logic             sweep_result_valid,
  input  logic             publish,
  input  logic             event_box_done,
  input  logic             event_error,

  input  logic [31:0]      energy,
  input  logic [5:0][31:0] virial,
  input  logic [6:0][79:0] sum_raw,

  output logic             moduli_req,
  output logic             moduli_write,
  output logic [5:0]       moduli_index,
  output logic [2:0]       moduli_axis,
  output logic [31:0]      moduli_wdata,
  input  logic             moduli_ack,
  input  logic [31:0]      moduli_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h504d_4501;

  // everything here and the box-change loop, which holds the moduli table,
  // take their reset from rst_q, which changes only at a clk edge. rst asserts
  // asynchronously and reaches its loads at different times, so an access
  // completing at that edge could be answered without being carried out.
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // handshake
  logic request;
  logic active;
  logic abandoned;
  logic answered;
  logic start;
  logic complete;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic moduli_access;

  sync_2ff u_sync_request (
    .clk(clk),
    .d(port_req),
    .q(request)
  );

  assign start = core_alive & request & !answered & !active;
  assign moduli_access = access_addr[15:9] == 7'h08;
  assign complete = active & (!moduli_access | moduli_ack);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      core_alive <= 1'b0;
      active <= 1'b0;
      abandoned <= 1'b0;
      moduli_req <= 1'b0;
    end else begin
      core_alive <= core_alive | !request;
      if (start) begin
        active <= 1'b1;
        abandoned <= 1'b0;
      end else if (complete) begin
        active <= 1'b0;
      end else if (!request) begin
        abandoned <= 1'b1;
      end
      moduli_req <= active & moduli_access & !moduli_ack;
    end
  end

  // the answer is kept through a core reset and cleared only when the request
  // is seen low, so the port always learns of an access carried out just
  // before a reset and does not repeat it
  always_ff @(posedge clk) begin
    if (!request) begin
      answered <= 1'b0;
    end else if (complete & !abandoned & !rst_q) begin
      answered <= 1'b1;
    end
  end

  assign core_ack = answered;

  logic access_clk;

  clock_gate u_gate_access (
    .clk(clk),
    .enable(start),
    .test_en(test_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= port_write;
    access_addr <= port_addr;
    access_wdata <= port_wdata;
  end

  // decode
  logic write_done;
  logic read_done;

  assign write_done = complete & access_write & !rst_q;
  assign read_done = complete & !access_write & !rst_q;

  function automatic logic written(logic done, logic [15:0] addr, logic [15:0] target);
    return done & (addr == target);
  endfunction

  // configuration registers, kept through reset
  logic [8:0] config_enable;
  logic [8:0] config_clk;

  assign config_enable[0] = written(write_done, access_addr, 16'h0010);
  assign config_enable[1] = written(write_done, access_addr, 16'h0011);
  assign config_enable[2] = written(write_done, access_addr, 16'h0012);
  assign config_enable[3] = written(write_done, access_addr, 16'h0013);
  assign config_enable[4] = written(write_done, access_addr, 16'h0014);
  assign config_enable[5] = written(write_done, access_addr, 16'h0015);
  assign config_enable[6] = written(write_done, access_addr, 16'h0016);
  assign config_enable[7] = written(write_done, access_addr, 16'h0018);
  assign config_enable[8] = written(write_done, access_addr, 16'h0019);

  for (genvar i = 0; i < 9; i++) begin : g_config_gate
    clock_gate u_gate_config (
      .clk(clk),
      .enable(config_enable[i]),
      .test_en(test_en),
      .gated_clk(config_clk[i])
    );
  end

  always_ff @(posedge config_clk[0]) begin
    box_ax <= access_wdata;
  end

  always_ff @(posedge config_clk[1]) begin
    box_bx <= access_wdata;
  end

  always_ff @(posedge config_clk[2]) begin
    box_by <= access_wdata;
  end

  always_ff @(posedge config_clk[3]) begin
    box_cx <= access_wdata;
  end

  always_ff @(posedge config_clk[4]) begin
    box_cy <= access_wdata;
  end

  always_ff @(posedge config_clk[5]) begin
    box_cz <= access_wdata;
  end

  always_ff @(posedge config_clk[6]) begin
    ewald_beta <= access_wdata;
  end

  always_ff @(posedge config_clk[7]) begin
    share_ix0 <= access_wdata[21:16];
    share_iy0 <= access_wdata[13:8];
    share_iz0 <= access_wdata[5:0];
  end

  always_ff @(posedge config_clk[8]) begin
    share_count <= access_wdata[11:0];
  end

  // moduli table access
  assign moduli_write = access_write;
  assign moduli_index = access_addr[8:3];
  assign moduli_axis = access_addr[2:0];
  assign moduli_wdata = access_wdata;
  assign moduli_write_request = moduli_req & access_write;

  // commands and events
  logic control_write;
  logic irq_enable_write;
  logic irq_status_write;
  logic [2:0] irq_enable;
  logic [2:0] irq_status;
  logic [2:0] irq_event;

  assign control_write = written(write_done, access_addr, 16'h0001);
  assign irq_enable_write = written(write_done, access_addr, 16'h0003);
  assign irq_status_write = written(write_done, access_addr, 16'h0004);
  assign irq_event = {event_error, event_box_done, publish};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      box_change <= 1'b0;
      clear_errors <= 1'b0;
      config_write <= 1'b0;
      moduli_write_done <= 1'b0;
      irq_enable <= '0;
      irq_status <= '0;
      core_irq <= 1'b0;
    end else begin
      box_change <= control_write & access_wdata[0];
      clear_errors <= control_write & access_wdata[1];
      config_write <= |config_enable;
      moduli_write_done <= write_done & moduli_access;
      if (irq_enable_write) begin
        irq_enable <= access_wdata[2:0];
      end
      if (irq_status_write) begin
        irq_status <= (irq_status & ~access_wdata[2:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      core_irq <= |(irq_status & irq_enable);
    end
  end

  // results, published together
  logic [31:0] energy_result;
  logic [5:0][31:0] virial_result;
  logic [31:0] sweep_count;
  logic result_valid;
  logic result_clk;

  clock_gate u_gate_result (
    .clk(clk),
    .enable(publish),
    .test_en(test_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    energy_result <= energy;
    virial_result <= virial;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sweep_count <= '0;
      result_valid <= 1'b0;
    end else if (publish) begin
      sweep_count <= sweep_count + 1'b1;
      result_valid <= sweep_result_valid;
    end
  end

  // read mux
  logic [31:0] status;
  logic [31:0] read_value;
  logic [2:0] sum_select;
  logic [79:0] sum_word;

  assign status = {23'd0, result_valid, overflow, fp_error, frame_error, sweep_active,
                   stale, box_pending, loop_busy, factors_valid};
  assign sum_select = 3'(access_addr[6:2] - 5'd12);
  assign sum_word = sum_raw[sum_select];

  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      16'h0000: read_value = BLOCK_ID;
      16'h0002: read_value = status;
      16'h0003: read_value = {29'd0, irq_enable};
      16'h0004: read_value = {29'd0, irq_status};
      16'h0010: read_value = box_ax;
      16'h0011: read_value = box_bx;
      16'h0012: read_value = box_by;
      16'h0013: read_value = box_cx;
      16'h0014: read_value = box_cy;
      16'h0015: read_value = box_cz;
      16'h0016: read_value = ewald_beta;
      16'h0018: read_value = {10'd0, share_ix0, 2'd0, share_iy0, 2'd0, share_iz0};
      16'h0019: read_value = {20'd0, share_count};
      16'h0020: read_value = sweep_count;
      16'h0021: read_value = energy_result;
      16'h0022: read_value = virial_result[0];
      16'h0023: read_value = virial_result[1];
      16'h0024: read_value = virial_result[2];
      16'h0025: read_value = virial_result[3];
      16'h0026: read_value = virial_result[4];
      16'h0027: read_value = virial_result[5];
      default: begin
        if (access_addr[15:7] == 9'd0 & access_addr[6:2] >= 5'd12 & access_addr[6:2] <= 5'd18) begin
          case (access_addr[1:0])
            2'd0: read_value = sum_word[31:0];
            2'd1: read_value = sum_word[63:32];
            2'd2: read_value = {{16{sum_word[79]}}, sum_word[79:64]};
            default: read_value = 32'd0;
          endcase
        end
      end
    endcase
  end

  logic rdata_clk;

  clock_gate u_gate_rdata (
    .clk(clk),
    .enable(read_done),
    .test_en(test_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= moduli_access ? moduli_rdata : read_value;
  end

endmodule
