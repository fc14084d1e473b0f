`timescale 1ns/1ps

module activity_window;

  violin_rc_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  // The dump covers the window only, and the run ends with it
  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("ACTIVITY FAIL no window given");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, activity_window.bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY window %0d to %0d ns", longint'(from_ns), longint'($realtime));
      $finish;
    end
  end

endmodule
