`timescale 1ns/1ps

module power_trace_top;

  mmr_frontend_tb tb ();

  // dump window
  initial begin
    string  file;
    longint from_ns;
    longint length_ns;

    if (!$value$plusargs("vcd=%s", file))
      file = "power.vcd";
    if (!$value$plusargs("from_ns=%d", from_ns))
      from_ns = 0;
    if (!$value$plusargs("length_ns=%d", length_ns))
      length_ns = 0;

    // The scope given to $dumpvars is ignored in this simulator, which dumps the whole bench,
    // so the power script reads the design's scope only.
    #(from_ns * 1ns);
    $dumpfile(file);
    $dumpvars(0, power_trace_top.tb.dut);

    // the run ends with the window, so that the dump's last time closes the averaged span
    if (length_ns > 0) begin
      #(length_ns * 1ns);
      $dumpflush;
      $display("power trace: %0d ns from %0d ns in %s", length_ns, from_ns, file);
      $finish;
    end
  end

endmodule
