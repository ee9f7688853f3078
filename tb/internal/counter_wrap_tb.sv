// Top-level testbench that starts the event counters a few events short of their upper carries.
`timescale 1ns/1ps

// RTL only, since a netlist does not keep the counters' names. The top-level
// bench must not reach inside the switch, so this wraps it and raises the
// bench's own counts by what it writes. The config test's snapshot window is
// not taken modulo 2^32, so that test cannot run here.
module counter_wrap_tb;

  localparam int PORTS = 8;
  localparam int SHORT = 16;                   // events before the carry
  localparam int FLITS_OUT = 16;               // counter index of FLITS_OUT_0
  localparam logic [31:0] LIMIT = 32'h1000_0000;   // more events than a run makes, so a cleared counter shows

  enargite_tb bench ();

  string test_name = "workload";
  logic [31:0][31:0] preload;
  logic [31:0] start_value [2*PORTS];
  logic [31:0] counter_read [2*PORTS];
  bit preloaded = 1'b0;
  bit read_seen = 1'b0;
  int short_count = 0;

  function automatic void wrap_fail(string text);
    bench.error_count++;
    if (bench.error_count <= bench.ERROR_LIMIT) $display("BENCH ERROR cycle %0d: counter wrap: %s", bench.cycle, text);
  endfunction

  function automatic int counter_index(int slot);
    return slot < PORTS ? slot : FLITS_OUT + slot - PORTS;
  endfunction

  // PRELOAD
  // The counters are free for a write between edges once the first reset
  // has released them, since no event can come before the upstream holds a
  // credit. The whole array is forced and released at once, and keeps the
  // value until the next edge adds its events.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (!(test_name inside {"contention", "destinations", "ring_reset", "random"}))
      wrap_fail($sformatf("test %s reads no counters", test_name));
    @(negedge bench.core_clk iff bench.dut.u_ring.u_core.core_rst_n === 1'b0);
    @(negedge bench.core_clk iff bench.dut.u_ring.u_core.core_rst_n === 1'b1);
    if (bench.cycle <= bench.core_assert_cycle + 4) wrap_fail("the reset released before the bench cleared its counts");
    for (int slot = 0; slot < 2 * PORTS; slot++) begin
      start_value[slot] = (32'h2000_0000 << (slot % 4)) - 32'(SHORT);
      counter_read[slot] = bench.counter_value[counter_index(slot)];
    end
    preload = bench.dut.u_ring.u_core.counter;
    for (int n = 0; n < PORTS; n++) begin
      if (bench.bench_flits_in[n] != 0 || bench.bench_flits_out[n] != 0)
        wrap_fail($sformatf("port %0d has moved flits before the preload", n));
      if (preload[n] !== '0 || preload[FLITS_OUT + n] !== '0)
        wrap_fail($sformatf("FLITS_IN_%0d or FLITS_OUT_%0d is not 0 after the reset", n, n));
    end
    for (int slot = 0; slot < 2 * PORTS; slot++) preload[counter_index(slot)] = start_value[slot];
    force bench.dut.u_ring.u_core.counter = preload;
    release bench.dut.u_ring.u_core.counter;
    for (int n = 0; n < PORTS; n++) begin
      bench.bench_flits_in[n] += longint'(start_value[n]);
      bench.bench_flits_out[n] += longint'(start_value[PORTS + n]);
    end
    preloaded = 1'b1;
    $display("counter wrap: cycle %0d: FLITS_IN_N and FLITS_OUT_N start %0d events short of bit 29, 30, 31 and the wrap",
             bench.cycle, SHORT);
  end

  // SNAPSHOT READS
  // The bench compares every read with its counts. The last read must also
  // lie past the carries, or the run has not tested them.
  always @(negedge bench.core_clk) begin
    if (preloaded)
      for (int slot = 0; slot < 2 * PORTS; slot++)
        if (bench.counter_value[counter_index(slot)] !== counter_read[slot]) begin
          counter_read[slot] = bench.counter_value[counter_index(slot)];
          read_seen = 1'b1;
        end
  end

  // The bench has printed its verdict by now, so a miss prints a fail line
  // after it as well.
  final begin
    if (!preloaded || !read_seen) begin
      $display("BENCH FAIL counter wrap: no counter was read after the preload");
      $error("counter wrap: no counter was read after the preload");
    end else begin
      for (int slot = 0; slot < 2 * PORTS; slot++)
        if (counter_read[slot] - start_value[slot] < 32'(SHORT) || counter_read[slot] - start_value[slot] >= LIMIT) begin
          $display("counter wrap: counter %0d last read %h from a start of %h", counter_index(slot), counter_read[slot],
                   start_value[slot]);
          short_count++;
        end
      if (short_count > 0) begin
        $display("BENCH FAIL counter wrap: %0d counters were not read past their carry", short_count);
        $error("counter wrap: %0d counters were not read past their carry", short_count);
      end else $display("counter wrap: the last read of every preloaded counter lies past its carry");
    end
  end

endmodule
