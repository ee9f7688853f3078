// Staging queue of one egress with bypass into the egress register.
module output_staging #(
  parameter int STAGE_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         arrive,        // arrive_flit holds a landed flit
  input  logic [283:0] arrive_flit,
  input  logic         credit_ok,
  output logic         send,
  output logic         waiting,       // staging holds a flit
  output logic [2:0]   staged,
  output logic         egr_valid,
  output logic [283:0] egr_flit
);

  logic [STAGE_DEPTH-1:0] write_slot;
  logic [STAGE_DEPTH-1:0] read_slot;
  logic [STAGE_DEPTH-1:0] read_select;
  logic [283:0]           entry [STAGE_DEPTH];
  logic                   push;
  logic                   pop;
  logic [2:0]             staged_next;
  logic [283:0]           egress_next;
  logic                   egress_clk;

  // QUEUE CONTROL
  // waiting has its own register because it selects all 284 bits of the
  // egress register input.
  assign send = credit_ok & (waiting | arrive);
  assign pop = credit_ok & waiting;
  assign push = arrive & (waiting | ~credit_ok);
  assign staged_next = staged + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= STAGE_DEPTH'(1);
      read_slot <= STAGE_DEPTH'(1);
      staged <= '0;
      waiting <= 1'b0;
    end else begin
      if (push)
        write_slot <= {write_slot[STAGE_DEPTH-2:0], write_slot[STAGE_DEPTH-1]};
      if (pop)
        read_slot <= {read_slot[STAGE_DEPTH-2:0], read_slot[STAGE_DEPTH-1]};
      staged <= staged_next;
      waiting <= staged_next != 3'd0;
    end
  end

  // STAGING ENTRIES
  for (genvar k = 0; k < STAGE_DEPTH; k++) begin : slot
    logic         load;
    logic         slot_clk;
    logic [283:0] held;

    assign load = push & write_slot[k];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held <= arrive_flit;
    end

    assign entry[k] = held;
  end

  // EGRESS REGISTER
  assign read_select = read_slot & {STAGE_DEPTH{waiting}};

  always_comb begin
    egress_next = arrive_flit & {284{~waiting}};
    for (int k = 0; k < STAGE_DEPTH; k++) begin
      egress_next = egress_next | (entry[k] & {284{read_select[k]}});
    end
  end

  clock_gate u_egress_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egr_flit <= egress_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= send;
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

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && !pop && staged == 3'(STAGE_DEPTH)));
  bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) staged <= 3'(STAGE_DEPTH));
  waiting_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) waiting == (staged != 3'd0));
  pointers_one_hot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) $onehot(write_slot) && $onehot(read_slot));

endmodule
