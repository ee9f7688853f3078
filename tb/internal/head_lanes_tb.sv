// Top-level testbench with a check of the head lanes at the partitions' pins.
`timescale 1ns/1ps

// The top-level bench must not reach inside the switch, so this check wraps
// it. It reads only ports of u_port0 to u_port7, which the RTL and the
// netlists both keep, and takes the bench's +test= and +seed=.
module head_lanes_tb;

  localparam int PORTS = 8;
  localparam int FLIT_BITS = 284;
  localparam int CLOSED = PORTS;               // no side open since the side registers cleared

  enargite_tb bench ();

  // PARTITION PINS
  logic [PORTS*FLIT_BITS-1:0] head_flit [PORTS];
  logic [PORTS-1:0] head_valid [PORTS];
  logic core_reset_n;

`define HEAD_LANES_PINS(n) \
  assign head_flit[n] = bench.dut.u_port``n``.head_flit; \
  assign head_valid[n] = bench.dut.u_port``n``.head_valid;

  `HEAD_LANES_PINS(0)
  `HEAD_LANES_PINS(1)
  `HEAD_LANES_PINS(2)
  `HEAD_LANES_PINS(3)
  `HEAD_LANES_PINS(4)
  `HEAD_LANES_PINS(5)
  `HEAD_LANES_PINS(6)
  `HEAD_LANES_PINS(7)

`undef HEAD_LANES_PINS

  assign core_reset_n = bench.dut.u_port0.core_rst_n;

  // LANE STATE
  // Per ingress, the partition that the flit in its send register is for, as
  // the head_valid pins showed it, or CLOSED once a core reset has cleared
  // the side registers.
  int lane_state [PORTS] = '{default: CLOSED};
  bit started = 1'b0;
  logic reset_before = 1'bx;
  longint closed_checks = 0;
  longint open_checks = 0;

  function automatic void lane_fail(string text);
    bench.error_count++;
    if (bench.error_count <= bench.ERROR_LIMIT) $display("BENCH ERROR cycle %0d: head lanes: %s", bench.cycle, text);
  endfunction

  function automatic int bits_not_zero(logic [FLIT_BITS-1:0] value);
    int count = 0;
    for (int b = 0; b < FLIT_BITS; b++) if (value[b] !== 1'b0) count++;
    return count;
  endfunction

  function automatic string state_text(int state);
    if (state == CLOSED) return "none since the core reset";
    return $sformatf("a flit for partition %0d", state);
  endfunction

  // A side is closed for a flit of the ingress's own partition, for a flit
  // on the other side and after a core reset.
  function automatic bit side_closed(int ingress, int partition);
    int state = lane_state[ingress];
    if (state == CLOSED) return 1'b1;
    if (partition > ingress) return state <= ingress;
    return state >= ingress;
  endfunction

  function automatic void check_edge(bit settled);
    for (int i = 0; i < PORTS; i++) begin
      logic [FLIT_BITS-1:0] own = head_flit[i][FLIT_BITS*i +: FLIT_BITS];
      int sent = -1;

      // send register's partition
      for (int j = 0; j < PORTS; j++) begin
        if (head_valid[j][i] === 1'b1) begin
          if (sent >= 0) lane_fail($sformatf("head_valid of ingress %0d is set at u_port%0d and u_port%0d", i, sent, j));
          sent = j;
          if (head_flit[j][FLIT_BITS*i+256 +: 3] !== 3'(j))
            lane_fail($sformatf("u_port%0d sees head_valid of ingress %0d with a flit for egress %0d", j, i,
                                head_flit[j][FLIT_BITS*i+256 +: 3]));
        end else if (head_valid[j][i] !== 1'b0)
          lane_fail($sformatf("head_valid of ingress %0d at u_port%0d is unknown", i, j));
      end
      if (sent >= 0) lane_state[i] = sent;

      // closed sides hold 0, open sides carry the send register
      for (int j = 0; j < PORTS; j++) begin
        logic [FLIT_BITS-1:0] seen = head_flit[j][FLIT_BITS*i +: FLIT_BITS];
        if (j == i) continue;
        if (side_closed(i, j)) begin
          closed_checks++;
          if (seen !== '0)
            lane_fail($sformatf("u_port%0d sees %0d bits of ingress %0d not 0 on a closed side (send register: %s): %h",
                                j, bits_not_zero(seen), i, state_text(lane_state[i]), seen));
        end else if (settled) begin
          open_checks++;
          if (seen !== own)
            lane_fail($sformatf("u_port%0d sees ingress %0d's head as %h on an open side, u_port%0d as %h", j, i, seen, i,
                                own));
        end
      end
    end
  endfunction

  // CHECK AT EVERY EDGE
  // The pins are sampled between edges. The partitions' reset is the
  // synchronized one, so a reset seen low at one sample has cleared the side
  // registers by the next. Around a reset a side may be open or already
  // cleared, so only closed sides are checked there.
  always @(negedge bench.core_clk) begin
    if (reset_before === 1'b0) begin
      lane_state = '{default: CLOSED};
      started = 1'b1;
    end
    if (started) check_edge(core_reset_n === 1'b1 && reset_before === 1'b1);
    reset_before = core_reset_n;
  end

  // The bench has printed its verdict by now, so a run without checks
  // prints a fail line after it as well.
  final begin
    $display("head lanes: %0d closed-side and %0d open-side checks of one ingress at one partition", closed_checks,
             open_checks);
    if (closed_checks == 0 || open_checks == 0) begin
      $display("BENCH FAIL head lanes: no %s side was checked", closed_checks == 0 ? "closed" : "open");
      $error("head lanes: no %s side was checked", closed_checks == 0 ? "closed" : "open");
    end
  end

endmodule
