// Four-state testbench that finds unknown values on the switch's control outputs after reset.
`timescale 1ns/1ps

module xcheck_tb;

  localparam int PORTS = 8;
  localparam int FLIT_BITS = 284;
  localparam real CORE_PERIOD = 0.9375;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;            // first ring edge, off the core clock grid
  localparam real RESET_FALL = 1.0;            // both resets assert between the first edges
  localparam int ACTED_EDGES = 3;              // edges of its own clock from the fall until a reset has acted
  localparam int RESET_RING_EDGES = 6;
  localparam int RUN_EDGES = 600;              // core edges after the release
  localparam int PARTNER_DELAY = 40;           // core edges from the release to the first egress credit
  localparam int DOWNSTREAM_CREDITS = 64;
  localparam int FLITS_PER_INGRESS = 2;
  localparam int ERROR_LIMIT = 20;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // DUT
  // Flit and ring data buses are X whenever their valid is low, since the
  // switch must ignore them then.
  logic [PORTS-1:0] ing_valid = '0;
  logic [FLIT_BITS-1:0] ing_flit [PORTS] = '{default: 'x};
  wire [PORTS-1:0] ing_credit;
  wire [1:0] ing_pressure [PORTS];
  wire [PORTS-1:0] egr_valid;
  wire [FLIT_BITS-1:0] egr_flit [PORTS];
  logic [PORTS-1:0] egr_credit = '0;
  logic [1:0] egr_pressure [PORTS] = '{default: 2'b00};
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = 'x;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [47:0] scan_out;

`define XCHECK_LINK(n) \
    .ing``n``_valid(ing_valid[n]), \
    .ing``n``_flit(ing_flit[n]), \
    .ing``n``_credit(ing_credit[n]), \
    .ing``n``_pressure(ing_pressure[n]), \
    .egr``n``_valid(egr_valid[n]), \
    .egr``n``_flit(egr_flit[n]), \
    .egr``n``_credit(egr_credit[n]), \
    .egr``n``_pressure(egr_pressure[n]),

  enargite_switch dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    `XCHECK_LINK(0)
    `XCHECK_LINK(1)
    `XCHECK_LINK(2)
    `XCHECK_LINK(3)
    `XCHECK_LINK(4)
    `XCHECK_LINK(5)
    `XCHECK_LINK(6)
    `XCHECK_LINK(7)
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_id(6'd5),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(48'd0),
    .scan_out(scan_out)
  );

`undef XCHECK_LINK

  // EDGE COUNTS
  // Edges since the resets fell. The fall must be an event, or the
  // synchronizers' asynchronous clear would wait for a clock edge.
  int core_edges = 0;
  int ring_edges = 0;
  int released_edges = -1;                     // core edges since the release

  always @(posedge core_clk) begin
    if (!core_rst_n || core_edges > 0) core_edges <= core_edges + 1;
    if (core_rst_n && core_edges > 0) released_edges <= released_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n || ring_edges > 0) ring_edges <= ring_edges + 1;
  end

  // UPSTREAM SENDERS
  // Each ingress sends its flits to the egresses after its own, as soon as
  // it holds a credit.
  int credits [PORTS] = '{default: 0};
  int sent [PORTS] = '{default: 0};
  int credits_returned [PORTS] = '{default: 0};

  for (genvar port = 0; port < PORTS; port++) begin : senders
    always @(posedge core_clk) begin
      automatic bit send = credits[port] > 0 && sent[port] < FLITS_PER_INGRESS && released_edges >= 0;
      automatic logic [FLIT_BITS-1:0] flit;
      if (ing_credit[port] === 1'b1) credits_returned[port] <= credits_returned[port] + 1;
      credits[port] <= credits[port] + int'(ing_credit[port] === 1'b1) - int'(send);
      if (send) begin
        for (int word = 0; word < 8; word++) flit[32*word +: 32] = $urandom();
        flit[258:256] = 3'((port + 1 + sent[port]) % PORTS);
        flit[261:259] = 3'(sent[port] * 3 + port);
        flit[283:281] = 3'(port);
        flit[280:262] = 19'(sent[port]);
        sent[port] <= sent[port] + 1;
        ing_valid[port] <= 1'b1;
        ing_flit[port] <= flit;
      end else begin
        ing_valid[port] <= 1'b0;
        ing_flit[port] <= 'x;
      end
    end
  end

  // DOWNSTREAM PARTNERS
  // Every egress gets its credits one per cycle from the partner's own start
  // delay on, and a steady pressure level of its own.
  int received [PORTS] = '{default: 0};

  for (genvar port = 0; port < PORTS; port++) begin : partners
    always @(posedge core_clk) begin
      egr_credit[port] <= released_edges >= PARTNER_DELAY && released_edges < PARTNER_DELAY + DOWNSTREAM_CREDITS;
      egr_pressure[port] <= (released_edges >= 0) ? 2'(port % 4) : 2'b00;
      if (egr_valid[port] === 1'b1) received[port] <= received[port] + 1;
    end
  end

  // X CHECK
  // Control outputs are sampled between edges, core ones from the third core
  // edge and the ring one from the third ring edge.
  int errors = 0;
  int samples = 0;

  task automatic unknown(string port, logic [1:0] value);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("XCHECK ERROR %s is %b at %0t, core edge %0d and ring edge %0d from the reset, %s",
               port, value, $realtime, core_edges, ring_edges,
               (released_edges < 0) ? "in reset" : $sformatf("%0d core edges after the release", released_edges));
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= ACTED_EDGES) begin
      samples++;
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(ing_credit[port])) unknown($sformatf("ing%0d_credit", port), 2'(ing_credit[port]));
        if ($isunknown(ing_pressure[port])) unknown($sformatf("ing%0d_pressure", port), ing_pressure[port]);
        if ($isunknown(egr_valid[port])) unknown($sformatf("egr%0d_valid", port), 2'(egr_valid[port]));
      end
      if ($isunknown(scan_out)) unknown("scan_out", 2'bxx);
    end
    if (ring_edges >= ACTED_EDGES && $isunknown(ring_out_valid)) unknown("ring_out_valid", 2'(ring_out_valid));
  end

  // RUN
  initial begin
    int flits_sent;
    int flits_received;
    $timeformat(-12, 0, " ps", 0);
    #(RESET_FALL);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait (ring_edges == RESET_RING_EDGES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait (released_edges == RUN_EDGES);
    @(negedge core_clk);

    // The run must have carried traffic, or the outputs were never exercised.
    flits_sent = 0;
    flits_received = 0;
    for (int port = 0; port < PORTS; port++) begin
      flits_sent += sent[port];
      flits_received += received[port];
      if (credits_returned[port] < FLITS_PER_INGRESS) begin
        errors++;
        $display("XCHECK ERROR ingress %0d returned %0d credits", port, credits_returned[port]);
      end
    end
    if (flits_received != PORTS * FLITS_PER_INGRESS || flits_sent != flits_received) begin
      errors++;
      $display("XCHECK ERROR %0d flits sent and %0d received, against %0d", flits_sent, flits_received,
               PORTS * FLITS_PER_INGRESS);
    end

    $display("xcheck: %0d samples, %0d core edges after the release, %0d flits sent and received",
             samples, released_edges, flits_received);
    if (errors > 0) begin
      $display("XCHECK FAIL %0d errors", errors);
      $fatal(1, "unknown control output");
    end
    $display("XCHECK PASS enargite_switch");
    $finish;
  end

endmodule
