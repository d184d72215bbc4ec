// Dumps the core's activity over a window of simulated time for power analysis.
module power_window;

  realtime start_ns;
  realtime end_ns;
  string   vcd_file;

  // Nothing is dumped unless both ends of the window are given.
  initial begin
    if ($value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_end_ns=%f", end_ns)) begin
      if (!$value$plusargs("power_vcd=%s", vcd_file)) vcd_file = "power_window.vcd";
      if (end_ns <= start_ns) $fatal(1, "power window %0.0f to %0.0f ns is empty", start_ns, end_ns);
      $dumpfile(vcd_file);
      #(start_ns);
      $dumpvars(0, megrim_tag_tb.dut);
      #(end_ns - start_ns);
      $dumpoff;
      $dumpflush;
    end
  end

endmodule
