// Reset synchronizer whose output asserts and releases on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] capture;                // cleared as soon as the pin asserts
  logic [1:0] retime;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      capture <= 2'b00;
    end else begin
      capture <= {capture[0], 1'b1};
    end
  end

  // RETIMING
  // Two plain stages make the assertion synchronous as well, so every
  // synchronous reset input sees a clean edge.
  always_ff @(posedge clk) begin
    retime <= {retime[0], capture[1]};
  end

  // TEST BYPASS
  // The pin's path is gated by a kit AND cell that synthesis keeps whole, so
  // test_mode held at 0 closes it in the netlist's structure as well as in
  // its function.
  logic bypass;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (test_mode),
    .B (rst_n_in),
    .Y (bypass)
  );

  assign rst_n_out = bypass | (~test_mode & retime[1]);

endmodule
