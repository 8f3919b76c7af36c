module pme_out_buffer #(
  parameter int LANES = 2,
  localparam int QUEUE_DEPTH = pme_pkg::CREDITS - 1,
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,

  input  logic [LANES-1:0][31:0] scaled_re,
  input  logic [LANES-1:0][31:0] scaled_im,
  input  logic                   beat_valid,
  input  logic                   beat_last,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [127:0]           out_data,
  output logic                   beat_leave
);

  logic [128:0] arriving;

  if (LANES == 2) begin : g_two_lanes
    assign arriving = {beat_last, scaled_im[1], scaled_re[1], scaled_im[0], scaled_re[0]};
  end else begin : g_one_lane
    // the lane's products arrive unregistered, point 0 a cycle ahead of
    // point 1, so point 0 is held here for that cycle
    logic [31:0] first_re;
    logic [31:0] first_im;

    always_ff @(posedge clk) begin
      first_re <= scaled_re[0];
      first_im <= scaled_im[0];
    end

    assign arriving = {beat_last, scaled_im[0], scaled_re[0], first_im, first_re};
  end

  // queue behind the head register
  logic [QUEUE_DEPTH-1:0][128:0] queue;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic queue_empty;
  logic out_valid_q;
  logic head_free;
  logic head_load;
  logic push;
  logic pop;

  assign queue_empty = queue_count == '0;
  assign head_free = !out_valid_q | out_ready;
  assign head_load = head_free & (!queue_empty | beat_valid);
  assign pop = head_free & !queue_empty;
  assign push = beat_valid & !(head_free & queue_empty);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [128:0] entry;

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(push & (write_pointer == POINTER_WIDTH'(i))),
      .test_en(test_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arriving;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push & !pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop & !push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // head register
  logic head_clk;

  clock_gate u_gate_head (
    .clk(clk),
    .enable(head_load),
    .test_en(test_en),
    .gated_clk(head_clk)
  );

  logic [128:0] head_next;

  assign head_next = queue_empty ? arriving : queue[read_pointer];

  always_ff @(posedge head_clk) begin
    out_data <= head_next[127:0];
  end

  // out_last is control, so it is reset and never unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (head_load) begin
      out_last <= head_next[128];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= head_load | !head_free;
    end
  end

  // the reset synchronizer asserts asynchronously, so out_valid drops at once
  assign out_valid = out_valid_q & !rst;
  assign beat_leave = out_valid & out_ready;

endmodule
