// Credit counter for the downstream link of one egress.
module egress_credit (
  input  logic clk,
  input  logic rst_n,
  input  logic credit_in,             // one credit per pulse from downstream
  input  logic send,
  output logic credit_ok
);

  logic       returned;
  logic [6:0] credits;

  // COUNTER
  // The returned pulse is registered at the pin because the sideband arrives
  // late in the cycle. A credit therefore counts one cycle after it arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      credits <= '0;
    end else begin
      returned <= credit_in;
      credits <= credits + {6'd0, returned} - {6'd0, send};
    end
  end

  assign credit_ok = credits != 7'd0;

  // CHECKS
  // Registers hold arbitrary values until the first reset, so the checks
  // start only after one has been seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  send_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) send |-> credits != 7'd0);
  no_wrap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(returned && !send && credits == 7'h7f));

endmodule
