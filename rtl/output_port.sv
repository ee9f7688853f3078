// Output port partition that arbitrates, switches and sends the flits of one egress.
module output_port #(
  parameter int STAGE_DEPTH = 6
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [2271:0] head_flit,
  input  logic [7:0]    head_valid,
  input  logic [23:0]   req_allow,
  input  logic [23:0]   req_urgency,
  input  logic [15:0]   req_run,
  output logic [7:0]    grant,
  output logic          egr_valid,
  output logic [283:0]  egr_flit,
  input  logic          egr_credit,
  input  logic [1:0]    egr_pressure,
  output logic [1:0]    port_pressure,
  output logic [1:0]    ring_event,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  logic [7:0]    grant_e4;
  logic [7:0]    grant_e5;
  logic [7:0]    landed;              // head register loaded at the last edge
  logic          arrive;
  logic          no_show;
  logic [2271:0] heads;
  logic [283:0]  arrive_flit;
  logic          granted;
  logic [2:0]    reserved;
  logic          space;
  logic          credit_ok;
  logic          send;
  logic          waiting;
  logic [2:0]    staged;
  logic [1:0]    pressure_in;
  logic          starved;
  logic          stalled;

  // ARBITER
  age_arbiter u_arbiter (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req_allow   (req_allow),
    .req_urgency (req_urgency),
    .req_run     (req_run),
    .grant_e4    (grant_e4),
    .space       (space),
    .grant       (grant)
  );

  // GRANT DELAY LINE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_e4 <= '0;
      grant_e5 <= '0;
      landed <= '0;
    end else begin
      grant_e4 <= grant;
      grant_e5 <= grant_e4;
      landed <= grant_e5 & head_valid;
    end
  end

  assign arrive = |landed;
  assign no_show = |(grant_e5 & ~head_valid);

  // REGISTERED HEADS
  for (genvar i = 0; i < 8; i++) begin : head
    logic         load;
    logic         head_clk;
    logic [283:0] held;

    assign load = grant_e5[i] & head_valid[i];

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      held <= head_flit[284*i +: 284];
    end

    assign heads[284*i +: 284] = held;
  end

  // CROSSBAR
  xbar_column u_xbar (
    .heads  (heads),
    .select (landed),
    .flit   (arrive_flit)
  );

  // STAGING SPACE
  // reserved counts the flits that can still land in staging, apart from the
  // grant register itself. That register is added here, so the space check
  // does not wait for the arbiter's next grant.
  assign granted = |grant;
  assign space = ({1'b0, reserved} + {3'd0, granted}) < 4'(STAGE_DEPTH);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {2'd0, granted} - {2'd0, no_show} - {2'd0, send};
    end
  end

  // STAGING AND EGRESS
  output_staging #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_staging (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .arrive      (arrive),
    .arrive_flit (arrive_flit),
    .credit_ok   (credit_ok),
    .send        (send),
    .waiting     (waiting),
    .staged      (staged),
    .egr_valid   (egr_valid),
    .egr_flit    (egr_flit)
  );

  egress_credit u_credit (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .credit_in (egr_credit),
    .send      (send),
    .credit_ok (credit_ok)
  );

  // PRESSURE AND EVENTS
  assign starved = ~credit_ok & waiting;
  assign stalled = ~credit_ok & (waiting | arrive);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pressure_in <= '0;
      port_pressure <= '0;
      ring_event <= '0;
    end else begin
      pressure_in <= egr_pressure;
      port_pressure <= starved ? 2'd3 : pressure_in;
      ring_event <= {stalled, send};
    end
  end

  // SCAN
  // Chains are stitched in layout.
  assign scan_out = '0;

  // CHECKS
  // Registers hold arbitrary values until the first reset, so the checks
  // start only after one has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  legal_depth: assert property (@(posedge core_clk) STAGE_DEPTH >= 5 && STAGE_DEPTH <= 6);
  landing_granted: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) (head_valid & ~$past(grant, 2)) == 8'd0);
  reserved_matches: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    reserved == staged + {2'd0, |grant_e4} + {2'd0, |grant_e5} + {2'd0, arrive});

endmodule
