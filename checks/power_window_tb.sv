// Runs the testbench and dumps the design's nets over one window of time.
`timescale 1ns/1ps

module power_window_tb;

  fld_tb bench ();

  real   start_ns;
  real   end_ns;
  string dump;
  bit    window_end = 1'b0;   // gives the dump a last time stamp at the window's end

  // The testbench writes no files, so the dump is made here, one window for
  // each run, and the run stops at the window's end. Without +dump the
  // testbench runs to its own end.
  initial begin
    if ($value$plusargs("dump=%s", dump)) begin
      if (!$value$plusargs("start_ns=%f", start_ns) || !$value$plusargs("end_ns=%f", end_ns) ||
          end_ns <= start_ns) begin
        $display("WINDOW ERROR +start_ns and +end_ns must be given, in order");
        $fatal(1);
      end
      $dumpfile(dump);
      #(start_ns);
      $dumpvars(2, bench.dut);
      $dumpvars(0, window_end);
      $display("WINDOW START %0.3f", $realtime);
      #(end_ns - start_ns);
      window_end = 1'b1;
      #0.001;
      $dumpflush;
      $display("WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
