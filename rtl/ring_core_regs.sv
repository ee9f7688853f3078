// Core-side shadows, event counters and counter snapshot of the ring node.
module ring_core_regs (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          ring_rst_n,           // ring domain, after its synchronizer
  input  logic          cfg_req,              // ring domain
  output logic          cfg_ack,
  output logic          cfg_reload,
  input  logic [8:0]    transfer_thresholds,  // ring domain, held while cfg_req is high
  output logic          config_load,
  output logic          config_ready,
  output logic [8:0]    thresholds,
  input  logic          snap_req,             // ring domain
  output logic          snap_ack,
  output logic [1023:0] snapshot,             // counter k at 32k+31:32k
  input  logic [31:0]   count_event
);

  localparam logic [8:0] DEFAULT_THRESHOLDS = 9'h1A2;

  // CONFIGURATION HANDSHAKE
  // The shadows load one edge after a rising request is seen, and the
  // acknowledge rises at that same edge. A core reset asks for a full reload.
  logic cfg_req_seen;
  logic cfg_req_last;
  logic ring_running;

  sync_bit u_cfg_req_sync (
    .clk (core_clk),
    .d   (cfg_req),
    .q   (cfg_req_seen)
  );

  sync_bit u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_running)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_req_last <= 1'b0;
      config_load <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_reload <= 1'b1;
    end else begin
      cfg_req_last <= cfg_req_seen;
      config_load <= cfg_req_seen & ~cfg_req_last;
      cfg_ack <= cfg_req_seen & (cfg_ack | config_load);
      cfg_reload <= cfg_reload & ~config_load;
    end
  end

  // CONFIGURATION READY
  // A ring held in reset would never answer the reload, so it counts as ready
  // with the default shadows, which equal the ring's own defaults. The reload
  // stays asked and the ring copies once it runs again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ready <= 1'b0;
    end else begin
      config_ready <= config_ready | config_load | ~ring_running;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      thresholds <= DEFAULT_THRESHOLDS;
    end else if (config_load) begin
      thresholds <= transfer_thresholds;
    end
  end

  // EVENT COUNTERS
  // Events are registered beside the counters, so the hop from each source is
  // plain wire.
  logic [31:0]       event_hold;
  logic [31:0][31:0] counter;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_hold <= '0;
    end else begin
      event_hold <= count_event;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 32; k++) begin
      if (!core_rst_n) begin
        counter[k] <= '0;
      end else begin
        counter[k] <= counter[k] + 32'(event_hold[k]);
      end
    end
  end

  // SNAPSHOT HANDSHAKE
  logic snap_req_seen;
  logic snapshot_take;
  logic snapshot_clk;

  sync_bit u_snap_req_sync (
    .clk (core_clk),
    .d   (snap_req),
    .q   (snap_req_seen)
  );

  assign snapshot_take = core_rst_n & snap_req_seen & ~snap_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_seen;
    end
  end

  clock_gate u_snapshot_gate (
    .clk       (core_clk),
    .enable    (snapshot_take),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter;
  end

endmodule
