// Spine routing of heads, allowances, send strobes and grants.
module head_spine (
  input  logic [2271:0] ingress_head_flit,    // ingress i at 284i+283:284i
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  ingress_head_east,     // ingress i at 4i+3:4i; ingress 7 has no higher partition
  input  logic [31:0]  ingress_head_west,     // ingress i at 4i+3:4i; ingress 0 has no lower partition
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [191:0] ingress_req_allow,     // ingress i at 24i+23:24i, egress j at 3j+2:3j
  input  logic [191:0] ingress_req_urgency,   // ingress i at 24i+23:24i, egress j at 3j+2:3j
  input  logic [127:0] ingress_req_run,       // ingress i at 16i+15:16i, egress j at 2j+1:2j
  input  logic [63:0]  ingress_head_valid,    // ingress i at 8i+7:8i, bit j for partition j
  input  logic [63:0]  port_grant,            // partition j at 8j+7:8j, bit i for ingress i
  output logic [191:0] port_req_allow,        // partition j at 24j+23:24j, ingress i at 3i+2:3i
  output logic [191:0] port_req_urgency,      // partition j at 24j+23:24j, ingress i at 3i+2:3i
  output logic [127:0] port_req_run,          // partition j at 16j+15:16j, ingress i at 2i+1:2i
  output logic [63:0]  port_head_valid,       // partition j at 8j+7:8j, bit i for ingress i
  output logic [18175:0] port_head_flit,      // partition j at 2272j+2271:2272j, ingress i at 284i+283:284i
  output logic [63:0]  ingress_grant          // ingress i at 8i+7:8i, bit j for partition j
);

  // HEAD LANES
  // Each head bit runs on one lane along the spine, from the column of its
  // ingress to both ends. The partition of the ingress's own column takes the
  // send register's bit; the lanes towards the higher and the lower
  // partitions each start with a kit AND gate that passes the bit only while
  // the send register's flit is for that side. A head therefore toggles no
  // lane on the side away from its partition. The gates are named cells, so
  // that layout places each at its lane's tap in the ingress's column, and
  // their enables come straight from the ingress's side registers, a copy for
  // each quarter of the bits. A partition loads ingress i's head only with
  // head_valid[i], which is set only for the partition that the flit is for.
  for (genvar i = 0; i < 8; i++) begin : ingress
    if (i < 7) begin : east
      logic [283:0] flit;
      for (genvar b = 0; b < 284; b++) begin : bit_lane
        AND2x2_ASAP7_75t_R u_gate (
          .A (ingress_head_flit[284*i+b]),
          .B (ingress_head_east[4*i+b/71]),
          .Y (flit[b])
        );
      end
    end
    if (i > 0) begin : west
      logic [283:0] flit;
      for (genvar b = 0; b < 284; b++) begin : bit_lane
        AND2x2_ASAP7_75t_R u_gate (
          .A (ingress_head_flit[284*i+b]),
          .B (ingress_head_west[4*i+b/71]),
          .Y (flit[b])
        );
      end
    end
    for (genvar j = 0; j < 8; j++) begin : port
      if (j == i) begin : own
        assign port_head_flit[2272*j+284*i +: 284] = ingress_head_flit[284*i +: 284];
      end else if (j > i) begin : higher
        assign port_head_flit[2272*j+284*i +: 284] = east.flit;
      end else begin : lower
        assign port_head_flit[2272*j+284*i +: 284] = west.flit;
      end
    end
  end

  // ROUTING
  // Every field is formed per egress in the ingress registers, so every hop
  // across the spine is wire and repeaters only.
  for (genvar i = 0; i < 8; i++) begin : request
    for (genvar j = 0; j < 8; j++) begin : port
      assign port_req_allow[24*j+3*i +: 3] = ingress_req_allow[24*i+3*j +: 3];
      assign port_req_urgency[24*j+3*i +: 3] = ingress_req_urgency[24*i+3*j +: 3];
      assign port_req_run[16*j+2*i +: 2] = ingress_req_run[16*i+2*j +: 2];
      assign port_head_valid[8*j+i] = ingress_head_valid[8*i+j];
      assign ingress_grant[8*i+j] = port_grant[8*j+i];
    end
  end

endmodule
