// The kit's model ORs the write data into the old word. A netlist starts
// with every flop at one, so the write at the first clock edge, before the
// synchronous reset clears the bank enable, would stay in word 255 for good.
// This model replaces the word, as the macro does.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
