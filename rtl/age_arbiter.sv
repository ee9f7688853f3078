// Egress arbiter that grants the most urgent allowed ingress, oldest first among equals.
module age_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] req_allow,
  input  logic [23:0] req_urgency,
  input  logic [15:0] req_run,
  input  logic [7:0]  grant_e4,       // first stage of the grant delay line
  input  logic        space,          // staging can take one more flit
  output logic [7:0]  grant
);

  logic [7:0]      eligible;
  logic [23:0]     level;
  logic [7:0][7:0] beats;             // beats[i][j]: ingress i wins over ingress j
  logic [7:0]      grant_next;

  // REQUEST REGISTERS
  // The last three grants to an ingress are not yet in its allowance. Two of
  // them are known when the allowance is registered, so each ingress keeps
  // its eligibility and level for both values of the third, the grant
  // register's bit, which then only selects between them.
  for (genvar i = 0; i < 8; i++) begin : ingress
    logic [1:0] unseen;               // grants that will be in the delay line
    logic [1:0] unseen_more;          // the same with one more grant
    logic       eligible_kept;
    logic       eligible_more;
    logic [2:0] level_kept;
    logic [2:0] level_more;

    assign unseen = 2'(grant[i]) + 2'(grant_e4[i]);
    assign unseen_more = unseen + 2'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eligible_kept <= 1'b0;
        eligible_more <= 1'b0;
        level_kept <= '0;
        level_more <= '0;
      end else begin
        eligible_kept <= req_allow[3*i +: 3] > 3'(unseen);
        eligible_more <= req_allow[3*i +: 3] > 3'(unseen_more);
        level_kept <= (unseen <= req_run[2*i +: 2]) ? req_urgency[3*i +: 3] : 3'd0;
        level_more <= (unseen_more <= req_run[2*i +: 2]) ? req_urgency[3*i +: 3] : 3'd0;
      end
    end

    assign eligible[i] = grant[i] ? eligible_more : eligible_kept;
    assign level[3*i +: 3] = grant[i] ? level_more : level_kept;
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

      assign higher = level[3*i +: 3] > level[3*j +: 3];
      assign equal = level[3*i +: 3] == level[3*j +: 3];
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
    assign grant_next[i] = space & eligible[i] & (&(beats[i] | ~eligible));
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

  for (genvar i = 0; i < 8; i++) begin : check
    grant_within_allowance: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      grant[i] |-> $past(req_allow[3*i +: 3], 2) > $past(3'(grant[i]) + 3'(grant_e4[i])) + 3'($past(grant_e4[i], 2)));
  end

endmodule
