// Spine routing of allowances, send strobes and grants.
module head_spine (
  input  logic [191:0] ingress_req_allow,     // ingress i at 24i+23:24i, egress j at 3j+2:3j
  input  logic [191:0] ingress_req_urgency,   // ingress i at 24i+23:24i, egress j at 3j+2:3j
  input  logic [127:0] ingress_req_run,       // ingress i at 16i+15:16i, egress j at 2j+1:2j
  input  logic [63:0]  ingress_head_valid,    // ingress i at 8i+7:8i, bit j for partition j
  input  logic [63:0]  port_grant,            // partition j at 8j+7:8j, bit i for ingress i
  output logic [191:0] port_req_allow,        // partition j at 24j+23:24j, ingress i at 3i+2:3i
  output logic [191:0] port_req_urgency,      // partition j at 24j+23:24j, ingress i at 3i+2:3i
  output logic [127:0] port_req_run,          // partition j at 16j+15:16j, ingress i at 2i+1:2i
  output logic [63:0]  port_head_valid,       // partition j at 8j+7:8j, bit i for ingress i
  output logic [63:0]  ingress_grant          // ingress i at 8i+7:8i, bit j for partition j
);

  // ROUTING
  // Every field is formed per egress in the ingress registers, so every hop
  // across the spine is wire and repeaters only.
  for (genvar i = 0; i < 8; i++) begin : ingress
    for (genvar j = 0; j < 8; j++) begin : port
      assign port_req_allow[24*j+3*i +: 3] = ingress_req_allow[24*i+3*j +: 3];
      assign port_req_urgency[24*j+3*i +: 3] = ingress_req_urgency[24*i+3*j +: 3];
      assign port_req_run[16*j+2*i +: 2] = ingress_req_run[16*i+2*j +: 2];
      assign port_head_valid[8*j+i] = ingress_head_valid[8*i+j];
      assign ingress_grant[8*i+j] = port_grant[8*j+i];
    end
  end

endmodule
