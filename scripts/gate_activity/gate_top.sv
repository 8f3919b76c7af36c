`timescale 1ns/1ps

module gate_top;

  pme_engine_tb bench ();

  string dump_file;
  real dump_from_ns = 0.0;
  real dump_to_ns = 0.0;

  // dump window
  // The run is repeated with the window that the first run printed, and it
  // stops at the window's end, because the checks after it add no activity.
  initial
    if ($value$plusargs("dump=%s", dump_file)) begin
      void'($value$plusargs("dump_from_ns=%f", dump_from_ns));
      void'($value$plusargs("dump_to_ns=%f", dump_to_ns));
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(2, bench.dut);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("dump from %0.3f to %0.3f ns", dump_from_ns, $realtime);
      $finish;
    end

endmodule
