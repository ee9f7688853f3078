// Workload bench that dumps the switch's values over a window of the run.
`timescale 1ns/1ps

module power_dump;

  enargite_tb bench ();

  string dump_file;
  real from_ns;
  real to_ns;

  // The window comes from the bench's own figures of an earlier run, so the
  // dump starts in steady state and the run ends with the window. Only the
  // nets of the flat netlists are dumped, not the insides of the cell models.
  // The run ends 1 ns after the window, because the bench prints the
  // window rounded to 0.1 ns and must have printed it by then.
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)) $fatal(1, "power_dump: +dump_file= is missing");
    if (!$value$plusargs("dump_from_ns=%f", from_ns)) $fatal(1, "power_dump: +dump_from_ns= is missing");
    if (!$value$plusargs("dump_to_ns=%f", to_ns)) $fatal(1, "power_dump: +dump_to_ns= is missing");
    if (to_ns <= from_ns) $fatal(1, "power_dump: empty window %0.1f to %0.1f ns", from_ns, to_ns);
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_port0);
    $dumpvars(1, bench.dut.u_port1);
    $dumpvars(1, bench.dut.u_port2);
    $dumpvars(1, bench.dut.u_port3);
    $dumpvars(1, bench.dut.u_port4);
    $dumpvars(1, bench.dut.u_port5);
    $dumpvars(1, bench.dut.u_port6);
    $dumpvars(1, bench.dut.u_port7);
    #(to_ns - from_ns + 1.0);
    $dumpflush;
    $display("POWER DUMP %0.1f to %0.1f ns in %s", from_ns, to_ns, dump_file);
    $finish;
  end

endmodule
