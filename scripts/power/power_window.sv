// VCD window for power, set by plusargs, bound into the testbench
`timescale 1ns/1ps

module power_window;

  initial begin : window
    string vcd_file;
    real start_ns;
    real end_ns;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_start_ns=%f", start_ns) || !$value$plusargs("vcd_end_ns=%f", end_ns))
        $fatal(1, "vcd window needs +vcd_start_ns and +vcd_end_ns");
      #(start_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, aisle_demod_tb.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("VCD WINDOW %0.3f to %0.3f ns", start_ns, $realtime);
      $finish;
    end
  end

endmodule

bind aisle_demod_tb power_window power_window ();
