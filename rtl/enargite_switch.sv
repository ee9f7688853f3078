// Top level of the Enargite-SW 8x8 QoS packet switch.
module enargite_switch (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         ing0_valid,
  input  logic [283:0] ing0_flit,
  output logic         ing0_credit,
  output logic [1:0]   ing0_pressure,
  input  logic         ing1_valid,
  input  logic [283:0] ing1_flit,
  output logic         ing1_credit,
  output logic [1:0]   ing1_pressure,
  input  logic         ing2_valid,
  input  logic [283:0] ing2_flit,
  output logic         ing2_credit,
  output logic [1:0]   ing2_pressure,
  input  logic         ing3_valid,
  input  logic [283:0] ing3_flit,
  output logic         ing3_credit,
  output logic [1:0]   ing3_pressure,
  input  logic         ing4_valid,
  input  logic [283:0] ing4_flit,
  output logic         ing4_credit,
  output logic [1:0]   ing4_pressure,
  input  logic         ing5_valid,
  input  logic [283:0] ing5_flit,
  output logic         ing5_credit,
  output logic [1:0]   ing5_pressure,
  input  logic         ing6_valid,
  input  logic [283:0] ing6_flit,
  output logic         ing6_credit,
  output logic [1:0]   ing6_pressure,
  input  logic         ing7_valid,
  input  logic [283:0] ing7_flit,
  output logic         ing7_credit,
  output logic [1:0]   ing7_pressure,
  output logic         egr0_valid,
  output logic [283:0] egr0_flit,
  input  logic         egr0_credit,
  input  logic [1:0]   egr0_pressure,
  output logic         egr1_valid,
  output logic [283:0] egr1_flit,
  input  logic         egr1_credit,
  input  logic [1:0]   egr1_pressure,
  output logic         egr2_valid,
  output logic [283:0] egr2_flit,
  input  logic         egr2_credit,
  input  logic [1:0]   egr2_pressure,
  output logic         egr3_valid,
  output logic [283:0] egr3_flit,
  input  logic         egr3_credit,
  input  logic [1:0]   egr3_pressure,
  output logic         egr4_valid,
  output logic [283:0] egr4_flit,
  input  logic         egr4_credit,
  input  logic [1:0]   egr4_pressure,
  output logic         egr5_valid,
  output logic [283:0] egr5_flit,
  input  logic         egr5_credit,
  input  logic [1:0]   egr5_pressure,
  output logic         egr6_valid,
  output logic [283:0] egr6_flit,
  input  logic         egr6_credit,
  input  logic [1:0]   egr6_pressure,
  output logic         egr7_valid,
  output logic [283:0] egr7_flit,
  input  logic         egr7_credit,
  input  logic [1:0]   egr7_pressure,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [5:0]   ring_id,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,             // bits 47:32 are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // INTERNAL BUSES
  logic [191:0]  ingress_req_allow;     // ingress i at 24i+23:24i
  logic [191:0]  ingress_req_urgency;
  logic [127:0]  ingress_req_run;       // ingress i at 16i+15:16i
  logic [63:0]   ingress_grant;
  logic [63:0]   ingress_head_valid;
  logic [2271:0] head_flit;             // ingress i at 284i+283:284i
  logic [31:0]   head_east;             // ingress i at 4i+3:4i
  logic [31:0]   head_west;             // ingress i at 4i+3:4i
  logic [18175:0] port_head_flit;       // partition j at 2272j+2271:2272j
  logic [191:0]  port_req_allow;        // partition j at 24j+23:24j
  logic [191:0]  port_req_urgency;
  logic [127:0]  port_req_run;          // partition j at 16j+15:16j
  logic [63:0]   port_head_valid;
  logic [63:0]   port_grant;
  logic [15:0]   port_pressure;
  logic [15:0]   port_event;
  logic [15:0]   lane_pressure;
  logic [7:0]    lane_occupied;
  logic [23:0]   lane_head_dest;
  logic [7:0]    lane_blocked_valid;
  logic [23:0]   lane_blocked;
  logic [7:0]    lane_sent;
  logic [23:0]   lane_sent_urgency;
  logic [23:0]   lane_sent_mapped;
  logic [7:0]    arrival;
  logic [7:0]    promotion_event;
  logic [31:0]   count_event;           // flits in, promotions, flits out, stalls
  logic          config_load;
  logic [191:0]  transfer_map;
  logic [15:0]   transfer_floor;
  logic          config_ready;
  logic [8:0]    thresholds;

  // INGRESS CONTROLLERS
  ingress_ctrl #(
    .INGRESS (0)
  ) u_ingress0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing0_valid),
    .ing_flit           (ing0_flit),
    .ing_credit         (ing0_credit),
    .ing_pressure       (ing0_pressure),
    .config_load        (config_load),
    .transfer_map       (transfer_map[23:0]),
    .config_ready       (config_ready),
    .req_allow          (ingress_req_allow[23:0]),
    .req_urgency        (ingress_req_urgency[23:0]),
    .req_run            (ingress_req_run[15:0]),
    .grant              (ingress_grant[7:0]),
    .head_valid         (ingress_head_valid[7:0]),
    .head_flit          (head_flit[283:0]),
    .head_east          (head_east[3:0]),
    .head_west          (head_west[3:0]),
    .lane_pressure      (lane_pressure[1:0]),
    .lane_occupied      (lane_occupied[0]),
    .lane_head_dest     (lane_head_dest[2:0]),
    .lane_blocked_valid (lane_blocked_valid[0]),
    .lane_blocked       (lane_blocked[2:0]),
    .lane_sent          (lane_sent[0]),
    .lane_sent_urgency  (lane_sent_urgency[2:0]),
    .lane_sent_mapped   (lane_sent_mapped[2:0]),
    .arrival            (arrival[0])
  );

  ingress_ctrl #(
    .INGRESS (1)
  ) u_ingress1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing1_valid),
    .ing_flit           (ing1_flit),
    .ing_credit         (ing1_credit),
    .ing_pressure       (ing1_pressure),
    .config_load        (config_load),
    .transfer_map       (transfer_map[47:24]),
    .config_ready       (config_ready),
    .req_allow          (ingress_req_allow[47:24]),
    .req_urgency        (ingress_req_urgency[47:24]),
    .req_run            (ingress_req_run[31:16]),
    .grant              (ingress_grant[15:8]),
    .head_valid         (ingress_head_valid[15:8]),
    .head_flit          (head_flit[567:284]),
    .head_east          (head_east[7:4]),
    .head_west          (head_west[7:4]),
    .lane_pressure      (lane_pressure[3:2]),
    .lane_occupied      (lane_occupied[1]),
    .lane_head_dest     (lane_head_dest[5:3]),
    .lane_blocked_valid (lane_blocked_valid[1]),
    .lane_blocked       (lane_blocked[5:3]),
    .lane_sent          (lane_sent[1]),
    .lane_sent_urgency  (lane_sent_urgency[5:3]),
    .lane_sent_mapped   (lane_sent_mapped[5:3]),
    .arrival            (arrival[1])
  );

  ingress_ctrl #(
    .INGRESS (2)
  ) u_ingress2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing2_valid),
    .ing_flit           (ing2_flit),
    .ing_credit         (ing2_credit),
    .ing_pressure       (ing2_pressure),
    .config_load        (config_load),
    .transfer_map       (transfer_map[71:48]),
    .config_ready       (config_ready),
    .req_allow          (ingress_req_allow[71:48]),
    .req_urgency        (ingress_req_urgency[71:48]),
    .req_run            (ingress_req_run[47:32]),
    .grant              (ingress_grant[23:16]),
    .head_valid         (ingress_head_valid[23:16]),
    .head_flit          (head_flit[851:568]),
    .head_east          (head_east[11:8]),
    .head_west          (head_west[11:8]),
    .lane_pressure      (lane_pressure[5:4]),
    .lane_occupied      (lane_occupied[2]),
    .lane_head_dest     (lane_head_dest[8:6]),
    .lane_blocked_valid (lane_blocked_valid[2]),
    .lane_blocked       (lane_blocked[8:6]),
    .lane_sent          (lane_sent[2]),
    .lane_sent_urgency  (lane_sent_urgency[8:6]),
    .lane_sent_mapped   (lane_sent_mapped[8:6]),
    .arrival            (arrival[2])
  );

  ingress_ctrl #(
    .INGRESS (3)
  ) u_ingress3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing3_valid),
    .ing_flit           (ing3_flit),
    .ing_credit         (ing3_credit),
    .ing_pressure       (ing3_pressure),
    .config_load        (config_load),
    .transfer_map       (transfer_map[95:72]),
    .config_ready       (config_ready),
    .req_allow          (ingress_req_allow[95:72]),
    .req_urgency        (ingress_req_urgency[95:72]),
    .req_run            (ingress_req_run[63:48]),
    .grant              (ingress_grant[31:24]),
    .head_valid         (ingress_head_valid[31:24]),
    .head_flit          (head_flit[1135:852]),
    .head_east          (head_east[15:12]),
    .head_west          (head_west[15:12]),
    .lane_pressure      (lane_pressure[7:6]),
    .lane_occupied      (lane_occupied[3]),
    .lane_head_dest     (lane_head_dest[11:9]),
    .lane_blocked_valid (lane_blocked_valid[3]),
    .lane_blocked       (lane_blocked[11:9]),
    .lane_sent          (lane_sent[3]),
    .lane_sent_urgency  (lane_sent_urgency[11:9]),
    .lane_sent_mapped   (lane_sent_mapped[11:9]),
    .arrival            (arrival[3])
  );

  ingress_ctrl #(
    .INGRESS (4)
  ) u_ingress4 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing4_valid),
    .ing_flit           (ing4_flit),
    .ing_credit         (ing4_credit),
    .ing_pressure       (ing4_pressure),
    .config_load        (config_load),
    .transfer_map       (transfer_map[119:96]),
    .config_ready       (config_ready),
    .req_allow          (ingress_req_allow[119:96]),
    .req_urgency        (ingress_req_urgency[119:96]),
    .req_run            (ingress_req_run[79:64]),
    .grant              (ingress_grant[39:32]),
    .head_valid         (ingress_head_valid[39:32]),
    .head_flit          (head_flit[1419:1136]),
    .head_east          (head_east[19:16]),
    .head_west          (head_west[19:16]),
    .lane_pressure      (lane_pressure[9:8]),
    .lane_occupied      (lane_occupied[4]),
    .lane_head_dest     (lane_head_dest[14:12]),
    .lane_blocked_valid (lane_blocked_valid[4]),
    .lane_blocked       (lane_blocked[14:12]),
    .lane_sent          (lane_sent[4]),
    .lane_sent_urgency  (lane_sent_urgency[14:12]),
    .lane_sent_mapped   (lane_sent_mapped[14:12]),
    .arrival            (arrival[4])
  );

  ingress_ctrl #(
    .INGRESS (5)
  ) u_ingress5 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing5_valid),
    .ing_flit           (ing5_flit),
    .ing_credit         (ing5_credit),
    .ing_pressure       (ing5_pressure),
    .config_load        (config_load),
    .transfer_map       (transfer_map[143:120]),
    .config_ready       (config_ready),
    .req_allow          (ingress_req_allow[143:120]),
    .req_urgency        (ingress_req_urgency[143:120]),
    .req_run            (ingress_req_run[95:80]),
    .grant              (ingress_grant[47:40]),
    .head_valid         (ingress_head_valid[47:40]),
    .head_flit          (head_flit[1703:1420]),
    .head_east          (head_east[23:20]),
    .head_west          (head_west[23:20]),
    .lane_pressure      (lane_pressure[11:10]),
    .lane_occupied      (lane_occupied[5]),
    .lane_head_dest     (lane_head_dest[17:15]),
    .lane_blocked_valid (lane_blocked_valid[5]),
    .lane_blocked       (lane_blocked[17:15]),
    .lane_sent          (lane_sent[5]),
    .lane_sent_urgency  (lane_sent_urgency[17:15]),
    .lane_sent_mapped   (lane_sent_mapped[17:15]),
    .arrival            (arrival[5])
  );

  ingress_ctrl #(
    .INGRESS (6)
  ) u_ingress6 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing6_valid),
    .ing_flit           (ing6_flit),
    .ing_credit         (ing6_credit),
    .ing_pressure       (ing6_pressure),
    .config_load        (config_load),
    .transfer_map       (transfer_map[167:144]),
    .config_ready       (config_ready),
    .req_allow          (ingress_req_allow[167:144]),
    .req_urgency        (ingress_req_urgency[167:144]),
    .req_run            (ingress_req_run[111:96]),
    .grant              (ingress_grant[55:48]),
    .head_valid         (ingress_head_valid[55:48]),
    .head_flit          (head_flit[1987:1704]),
    .head_east          (head_east[27:24]),
    .head_west          (head_west[27:24]),
    .lane_pressure      (lane_pressure[13:12]),
    .lane_occupied      (lane_occupied[6]),
    .lane_head_dest     (lane_head_dest[20:18]),
    .lane_blocked_valid (lane_blocked_valid[6]),
    .lane_blocked       (lane_blocked[20:18]),
    .lane_sent          (lane_sent[6]),
    .lane_sent_urgency  (lane_sent_urgency[20:18]),
    .lane_sent_mapped   (lane_sent_mapped[20:18]),
    .arrival            (arrival[6])
  );

  ingress_ctrl #(
    .INGRESS (7)
  ) u_ingress7 (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .ing_valid          (ing7_valid),
    .ing_flit           (ing7_flit),
    .ing_credit         (ing7_credit),
    .ing_pressure       (ing7_pressure),
    .config_load        (config_load),
    .transfer_map       (transfer_map[191:168]),
    .config_ready       (config_ready),
    .req_allow          (ingress_req_allow[191:168]),
    .req_urgency        (ingress_req_urgency[191:168]),
    .req_run            (ingress_req_run[127:112]),
    .grant              (ingress_grant[63:56]),
    .head_valid         (ingress_head_valid[63:56]),
    .head_flit          (head_flit[2271:1988]),
    .head_east          (head_east[31:28]),
    .head_west          (head_west[31:28]),
    .lane_pressure      (lane_pressure[15:14]),
    .lane_occupied      (lane_occupied[7]),
    .lane_head_dest     (lane_head_dest[23:21]),
    .lane_blocked_valid (lane_blocked_valid[7]),
    .lane_blocked       (lane_blocked[23:21]),
    .lane_sent          (lane_sent[7]),
    .lane_sent_urgency  (lane_sent_urgency[23:21]),
    .lane_sent_mapped   (lane_sent_mapped[23:21]),
    .arrival            (arrival[7])
  );

  // HEAD SPINE
  head_spine u_spine (
    .ingress_req_allow   (ingress_req_allow),
    .ingress_req_urgency (ingress_req_urgency),
    .ingress_req_run     (ingress_req_run),
    .ingress_head_valid  (ingress_head_valid),
    .ingress_head_flit   (head_flit),
    .ingress_head_east   (head_east),
    .ingress_head_west   (head_west),
    .port_grant          (port_grant),
    .port_req_allow      (port_req_allow),
    .port_req_urgency    (port_req_urgency),
    .port_req_run        (port_req_run),
    .port_head_valid     (port_head_valid),
    .port_head_flit      (port_head_flit),
    .ingress_grant       (ingress_grant)
  );

  // PROMOTION
  promotion_unit u_promotion (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .thresholds         (thresholds),
    .config_load        (config_load),
    .transfer_floor     (transfer_floor),
    .lane_occupied      (lane_occupied),
    .lane_head_dest     (lane_head_dest),
    .lane_blocked_valid (lane_blocked_valid),
    .lane_blocked       (lane_blocked),
    .lane_sent          (lane_sent),
    .lane_sent_urgency  (lane_sent_urgency),
    .lane_sent_mapped   (lane_sent_mapped),
    .port_pressure      (port_pressure),
    .lane_pressure      (lane_pressure),
    .promotion_event    (promotion_event)
  );

  // RING NODE
  // Counter k is read at ring address 0x10 + k.
  for (genvar j = 0; j < 8; j++) begin : events
    assign count_event[j] = arrival[j];
    assign count_event[8+j] = promotion_event[j];
    assign count_event[16+j] = port_event[2*j];
    assign count_event[24+j] = port_event[2*j+1];
  end

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .count_event    (count_event),
    .config_load    (config_load),
    .transfer_map   (transfer_map),
    .transfer_floor (transfer_floor),
    .config_ready   (config_ready),
    .thresholds     (thresholds)
  );

  // OUTPUT PORTS
  output_port u_port0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .head_flit     (port_head_flit[2271:0]),
    .head_valid    (port_head_valid[7:0]),
    .req_allow     (port_req_allow[23:0]),
    .req_urgency   (port_req_urgency[23:0]),
    .req_run       (port_req_run[15:0]),
    .grant         (port_grant[7:0]),
    .egr_valid     (egr0_valid),
    .egr_flit      (egr0_flit),
    .egr_credit    (egr0_credit),
    .egr_pressure  (egr0_pressure),
    .port_pressure (port_pressure[1:0]),
    .ring_event    (port_event[1:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  output_port u_port1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .head_flit     (port_head_flit[4543:2272]),
    .head_valid    (port_head_valid[15:8]),
    .req_allow     (port_req_allow[47:24]),
    .req_urgency   (port_req_urgency[47:24]),
    .req_run       (port_req_run[31:16]),
    .grant         (port_grant[15:8]),
    .egr_valid     (egr1_valid),
    .egr_flit      (egr1_flit),
    .egr_credit    (egr1_credit),
    .egr_pressure  (egr1_pressure),
    .port_pressure (port_pressure[3:2]),
    .ring_event    (port_event[3:2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  output_port u_port2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .head_flit     (port_head_flit[6815:4544]),
    .head_valid    (port_head_valid[23:16]),
    .req_allow     (port_req_allow[71:48]),
    .req_urgency   (port_req_urgency[71:48]),
    .req_run       (port_req_run[47:32]),
    .grant         (port_grant[23:16]),
    .egr_valid     (egr2_valid),
    .egr_flit      (egr2_flit),
    .egr_credit    (egr2_credit),
    .egr_pressure  (egr2_pressure),
    .port_pressure (port_pressure[5:4]),
    .ring_event    (port_event[5:4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  output_port u_port3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .head_flit     (port_head_flit[9087:6816]),
    .head_valid    (port_head_valid[31:24]),
    .req_allow     (port_req_allow[95:72]),
    .req_urgency   (port_req_urgency[95:72]),
    .req_run       (port_req_run[63:48]),
    .grant         (port_grant[31:24]),
    .egr_valid     (egr3_valid),
    .egr_flit      (egr3_flit),
    .egr_credit    (egr3_credit),
    .egr_pressure  (egr3_pressure),
    .port_pressure (port_pressure[7:6]),
    .ring_event    (port_event[7:6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  output_port u_port4 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .head_flit     (port_head_flit[11359:9088]),
    .head_valid    (port_head_valid[39:32]),
    .req_allow     (port_req_allow[119:96]),
    .req_urgency   (port_req_urgency[119:96]),
    .req_run       (port_req_run[79:64]),
    .grant         (port_grant[39:32]),
    .egr_valid     (egr4_valid),
    .egr_flit      (egr4_flit),
    .egr_credit    (egr4_credit),
    .egr_pressure  (egr4_pressure),
    .port_pressure (port_pressure[9:8]),
    .ring_event    (port_event[9:8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  output_port u_port5 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .head_flit     (port_head_flit[13631:11360]),
    .head_valid    (port_head_valid[47:40]),
    .req_allow     (port_req_allow[143:120]),
    .req_urgency   (port_req_urgency[143:120]),
    .req_run       (port_req_run[95:80]),
    .grant         (port_grant[47:40]),
    .egr_valid     (egr5_valid),
    .egr_flit      (egr5_flit),
    .egr_credit    (egr5_credit),
    .egr_pressure  (egr5_pressure),
    .port_pressure (port_pressure[11:10]),
    .ring_event    (port_event[11:10]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  output_port u_port6 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .head_flit     (port_head_flit[15903:13632]),
    .head_valid    (port_head_valid[55:48]),
    .req_allow     (port_req_allow[167:144]),
    .req_urgency   (port_req_urgency[167:144]),
    .req_run       (port_req_run[111:96]),
    .grant         (port_grant[55:48]),
    .egr_valid     (egr6_valid),
    .egr_flit      (egr6_flit),
    .egr_credit    (egr6_credit),
    .egr_pressure  (egr6_pressure),
    .port_pressure (port_pressure[13:12]),
    .ring_event    (port_event[13:12]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  output_port u_port7 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .head_flit     (port_head_flit[18175:15904]),
    .head_valid    (port_head_valid[63:56]),
    .req_allow     (port_req_allow[191:168]),
    .req_urgency   (port_req_urgency[191:168]),
    .req_run       (port_req_run[127:112]),
    .grant         (port_grant[63:56]),
    .egr_valid     (egr7_valid),
    .egr_flit      (egr7_flit),
    .egr_credit    (egr7_credit),
    .egr_pressure  (egr7_pressure),
    .port_pressure (port_pressure[15:14]),
    .ring_event    (port_event[15:14]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // SCAN
  // The top's own chains and the ring chain are stitched in layout.
  assign scan_out[47:32] = '0;

endmodule
