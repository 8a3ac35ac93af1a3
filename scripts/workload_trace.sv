// Value changes of the block over one window of a testbench run, for power

module workload_trace;

  timeunit 1ns;
  timeprecision 1ps;

  string file;
  real from_ns;
  real to_ns;

  // The run ends with the window, because a trace file cannot be reopened for a
  // second window. Each window therefore gets a run of its own.
  initial begin
    if ($value$plusargs("trace_file=%s", file)) begin
      if (!$value$plusargs("trace_from_ns=%f", from_ns) || !$value$plusargs("trace_to_ns=%f", to_ns))
        $fatal(1, "a trace needs +trace_from_ns and +trace_to_ns");
      if (to_ns <= from_ns)
        $fatal(1, "the trace window %0.1f to %0.1f ns is empty", from_ns, to_ns);
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("trace of %0.1f to %0.1f ns written to %s", from_ns, to_ns, file);
      $finish;
    end
  end

endmodule

bind dpd_tb workload_trace trace ();
