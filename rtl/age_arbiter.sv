// Egress arbiter that grants the most urgent request, oldest first among equals.
module age_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  req_valid,
  input  logic [23:0] req_urgency,
  input  logic        space,          // staging can take one more flit
  output logic [7:0]  grant
);

  logic [7:0]      request;
  logic [23:0]     urgency;
  logic [7:0][7:0] beats;             // beats[i][j]: ingress i wins over ingress j
  logic [7:0]      grant_next;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      urgency <= '0;
    end else begin
      request <= req_valid;
      urgency <= req_urgency;
    end
  end

  // PAIRWISE ORDER
  // Each pair is decided once in parallel and mirrored, so the grant is one
  // level of wide AND after the compares instead of a priority chain.
  for (genvar i = 0; i < 8; i++) begin : row
    assign beats[i][i] = 1'b1;

    for (genvar j = i + 1; j < 8; j++) begin : pair
      logic older;                    // ingress i has waited longer than ingress j
      logic higher;
      logic equal;

      assign higher = urgency[3*i +: 3] > urgency[3*j +: 3];
      assign equal = urgency[3*i +: 3] == urgency[3*j +: 3];
      assign beats[i][j] = higher | (equal & older);
      assign beats[j][i] = ~beats[i][j];

      // winner becomes youngest
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          older <= 1'b1;          // lower index starts oldest
        end else begin
          older <= (older & ~grant_next[i]) | grant_next[j];
        end
      end
    end
  end

  // GRANT
  for (genvar i = 0; i < 8; i++) begin : pick
    assign grant_next[i] = space & request[i] & (&(beats[i] | ~request));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= grant_next;
    end
  end

  // CHECKS
  // Registers hold arbitrary values until the first reset, so the checks
  // start only after one has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot0(grant));
  grant_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) (grant & ~$past(request)) == 8'd0);

endmodule
