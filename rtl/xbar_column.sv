// One crossbar column that passes the selected ingress head to the egress.
module xbar_column (
  input  logic [2271:0] heads,        // ingress i at bits 284i+283 : 284i
  input  logic [7:0]    select,       // one-hot
  output logic [283:0]  flit
);

  // AND-OR SELECT
  always_comb begin
    flit = '0;
    for (int i = 0; i < 8; i++) begin
      flit = flit | (heads[284*i +: 284] & {284{select[i]}});
    end
  end

endmodule
