// =============================================================================
// power_window.sv : bench wrapper that records one activity window
// =============================================================================

`timescale 1ns / 1ps

module power_window;

  rxdec_tb bench ();

  real   start_ns;
  real   end_ns;
  string file;

  // SAIF toggles are counted from $dumpvars on, so the run starts
  // recording at the window's start and ends at its end.
  initial begin
    if ($value$plusargs("window_start_ns=%f", start_ns) && $value$plusargs("window_end_ns=%f", end_ns)) begin
      if (!$value$plusargs("saif=%s", file)) begin
        file = "window.saif";
      end
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("WINDOW %0.3f %0.3f", start_ns, $realtime);
      $finish;
    end
  end

endmodule
