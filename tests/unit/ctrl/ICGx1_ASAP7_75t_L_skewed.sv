`timescale 1ps/1ps

// The enable reaches the latch 100 ps after the flops beside the gate see the
// same signals, as over a longer wire. It must then be steady for 30 ps before
// the clock rises, or the gated clock may give a runt pulse.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  localparam int ENABLE_DELAY = 100;
  localparam int SETUP = 30;

  logic enable_late = 1'b0;
  logic enable_latched;
  longint enable_changed = 0;

  always @(ENA or SE) begin
    enable_late <= #(ENABLE_DELAY) ENA | SE;
  end

  always @(posedge enable_late or negedge enable_late) begin
    enable_changed = $time;
  end

  always @(posedge CLK) begin
    if ($time > 0 && $time - enable_changed < SETUP) begin
      $display("FAIL %0t: %m enable changed %0d ps before the clock edge", $time, $time - enable_changed);
    end
  end

  always_latch begin
    if (!CLK) begin
      enable_latched = enable_late;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
