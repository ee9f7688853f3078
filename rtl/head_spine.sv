// Spine routing of requests, send strobes and grants.
module head_spine (
  input  logic [63:0] ingress_req_valid,    // ingress i at 8i+7:8i, bit j for partition j
  input  logic [63:0] ingress_head_valid,   // ingress i at 8i+7:8i, bit j for partition j
  input  logic [63:0] port_grant,           // partition j at 8j+7:8j, bit i for ingress i
  output logic [63:0] port_req_valid,       // partition j at 8j+7:8j, bit i for ingress i
  output logic [63:0] port_head_valid,      // partition j at 8j+7:8j, bit i for ingress i
  output logic [63:0] ingress_grant         // ingress i at 8i+7:8i, bit j for partition j
);

  // ROUTING
  // Destinations are decoded before the ingress registers, so every hop
  // across the spine is wire and repeaters only.
  for (genvar i = 0; i < 8; i++) begin : ingress
    for (genvar j = 0; j < 8; j++) begin : port
      assign port_req_valid[8*j+i] = ingress_req_valid[8*i+j];
      assign port_head_valid[8*j+i] = ingress_head_valid[8*i+j];
      assign ingress_grant[8*i+j] = port_grant[8*j+i];
    end
  end

endmodule
