// Promotion and pressure lanes, one per ingress queue.
module promotion_unit (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [8:0]  thresholds,           // T1 [2:0], T2 [5:3], T3 [8:6]
  input  logic        config_load,          // take transfer_floor at this edge
  input  logic [15:0] transfer_floor,       // ring domain, held during the transfer
  input  logic [7:0]  lane_occupied,
  input  logic [23:0] lane_head_dest,
  input  logic [7:0]  lane_blocked_valid,
  input  logic [23:0] lane_blocked,
  input  logic [7:0]  lane_sent,
  input  logic [23:0] lane_sent_urgency,
  input  logic [23:0] lane_sent_mapped,
  input  logic [15:0] port_pressure,        // partition j at 2j+1:2j
  output logic [15:0] lane_pressure,
  output logic [7:0]  promotion_event
);

  logic [7:0][1:0] blocked_level;
  logic [7:0][1:0] egress_level;
  logic [7:0][1:0] combined;
  logic [7:0][1:0] lane_floor;
  logic [7:0][1:0] level;

  // FLOORS IN USE
  // A core reset clears the floors, and the reload that it asks for brings
  // them back with the rest of the configuration.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_floor <= '0;
    end else if (config_load) begin
      lane_floor <= transfer_floor;
    end
  end

  // BLOCKED URGENCY LEVEL
  // The level may trail the queue by a cycle, because only the egress
  // pressure has a latency limit.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!core_rst_n || !lane_blocked_valid[i]) begin
        blocked_level[i] <= 2'd0;
      end else begin
        blocked_level[i] <= 2'(lane_blocked[3*i +: 3] >= thresholds[2:0]) + 2'(lane_blocked[3*i +: 3] >= thresholds[5:3]) + 2'(lane_blocked[3*i +: 3] >= thresholds[8:6]);
      end
    end
  end

  // LANE PRESSURE
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      egress_level[i] = port_pressure[2*lane_head_dest[3*i +: 3] +: 2];
      combined[i] = egress_level[i] > blocked_level[i] ? egress_level[i] : blocked_level[i];
      level[i] = lane_occupied[i] ? combined[i] : 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!core_rst_n) begin
        lane_pressure[2*i +: 2] <= 2'd0;
      end else begin
        lane_pressure[2*i +: 2] <= level[i] > lane_floor[i] ? level[i] : lane_floor[i];
      end
    end
  end

  // PROMOTION EVENTS
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!core_rst_n) begin
        promotion_event[i] <= 1'b0;
      end else begin
        promotion_event[i] <= lane_sent[i] & (lane_sent_urgency[3*i +: 3] > lane_sent_mapped[3*i +: 3]);
      end
    end
  end

endmodule
