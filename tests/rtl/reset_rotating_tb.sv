// Rotating permutations from a core reset, on the RTL.
`timescale 1ns/1ps

// The two cases from a core reset of the plan's section Throughput under
// contention, with the default configuration. R is the first core edge that
// samples core_rst_n high; edges are counted as the top-level bench counts
// them. The link partners behave as the top-level bench's: every receiver
// holds 64 credits, hands them to the switch one per cycle after the start
// delay, and returns each credit two cycles after it took the flit; every
// ingress is backlogged at full rate and sends its k-th flit to egress
// (i + k) mod 8, with a raw urgency drawn uniformly from 0 to 7 by the bench's
// generator at the seed given (+seed=N), in the bench's order of draws.
//
//   +case=skewed   ingress 0's first flit is sampled at edge R+176 and
//                  ingress i's i edges later; the windows start at R+476.
//   +case=stalled  every first flit is sampled at R+176; egress 4's receiver
//                  drives no credit at edges R+377 to R+450, then returns the
//                  credits it owes one per cycle; the windows start 300 edges
//                  after egress 4's first flit after the withholding.
//
// Each run prints one RESULT line: flits per cycle over all egresses in the
// 3,000 and the 2,000 edges from the window's start, and in the 2,000 edges
// after the 3,000. A run with a scoreboard, credit or start-up error prints
// RESULT ERROR and fails, since its figures mean nothing.
//
// The generator and the link partners repeat the top-level bench's code, so
// that a seed draws the same urgencies here, in the bench and in the
// reference model; the bench itself runs only its own sequences of cases
// and is not changed.
module reset_rotating_tb;

  localparam int PORTS = 8;
  localparam int FLIT_BITS = 284;
  localparam int QUEUE_CREDITS = 64;
  localparam int DOWNSTREAM_CREDITS = 64;
  localparam int CREDIT_START_DELAY = 32;
  localparam int RELEASE_EDGES = 4;
  localparam int CREDIT_DELAY = 2;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;
  localparam real CORE_PERIOD = 0.9375;

  localparam int FIRST_FLIT = 176;             // edges after R
  localparam int WARM = 300;
  localparam int WINDOW = 3000;
  localparam int SHORT_WINDOW = 2000;
  localparam int AFTER = 2000;
  localparam int STALL_EGRESS = 4;
  localparam int STALL_FIRST = 377;            // first edge after R without a credit at the egress
  localparam int STALL_LAST = 450;
  localparam int ERROR_LIMIT = 20;

  // CLOCKS, RESETS AND DUT
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  logic [PORTS-1:0] ing_valid = '0;
  logic [FLIT_BITS-1:0] ing_flit [PORTS] = '{default: '0};
  wire [PORTS-1:0] ing_credit;
  wire [1:0] ing_pressure [PORTS];
  wire [PORTS-1:0] egr_valid;
  wire [FLIT_BITS-1:0] egr_flit [PORTS];
  logic [PORTS-1:0] egr_credit = '0;
  logic [1:0] egr_pressure [PORTS] = '{default: 2'b00};
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [47:0] scan_out;

`define RESET_ROTATING_LINK(n) \
    .ing``n``_valid(ing_valid[n]), \
    .ing``n``_flit(ing_flit[n]), \
    .ing``n``_credit(ing_credit[n]), \
    .ing``n``_pressure(ing_pressure[n]), \
    .egr``n``_valid(egr_valid[n]), \
    .egr``n``_flit(egr_flit[n]), \
    .egr``n``_credit(egr_credit[n]), \
    .egr``n``_pressure(egr_pressure[n]),

  enargite_switch dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    `RESET_ROTATING_LINK(0)
    `RESET_ROTATING_LINK(1)
    `RESET_ROTATING_LINK(2)
    `RESET_ROTATING_LINK(3)
    `RESET_ROTATING_LINK(4)
    `RESET_ROTATING_LINK(5)
    `RESET_ROTATING_LINK(6)
    `RESET_ROTATING_LINK(7)
    .ring_in_valid(1'b0),
    .ring_in_data(48'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_id(6'd5),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(48'h0),
    .scan_out(scan_out)
  );

`undef RESET_ROTATING_LINK

  // STATE
  string case_name = "skewed";
  int seed = 1;
  logic [63:0] random_state;
  longint cycle = 0;
  longint r_edge = 64'h3FFF_FFFF_FFFF_FFFF;    // R
  longint live_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
  int error_count = 0;

  int up_credits [PORTS] = '{default: 0};
  longint first_sample [PORTS] = '{default: -1};
  int stream_index [PORTS] = '{default: 0};
  int flit_sequence [PORTS] = '{default: 0};
  logic [FLIT_BITS-1:0] expect_queue [PORTS][PORTS][$];

  int down_buffer [PORTS] = '{default: 0};
  int switch_credits [PORTS] = '{default: 0};
  bit down_pulse_last [PORTS] = '{default: 1'b0};
  longint credit_due [PORTS][$];
  int initial_remaining [PORTS] = '{default: 0};
  longint initial_start [PORTS] = '{default: 0};

  longint total_out = 0;
  longint stall_flit = -1;                     // egress 4's first flit after the withholding
  longint last_stall_egress_flit = -1;
  bit ran_dry = 1'b0;                          // egress 4 spent its credits in the withholding
  longint window_start = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int MARK [4] = '{0, SHORT_WINDOW, WINDOW, WINDOW + AFTER};
  longint count_at [4] = '{default: -1};       // total_out before the samples of edge window_start + MARK[k]

  // RANDOM NUMBERS, as the top-level bench draws them
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR seed %0d %s edge R+%0d: %s", seed, case_name, cycle - r_edge, text);
  endfunction

  // the flit that a stream sends next: urgency drawn first, then the payload
  function automatic logic [FLIT_BITS-1:0] stream_flit(int ingress);
    logic [FLIT_BITS-1:0] flit;
    int dest = (ingress + stream_index[ingress]) % PORTS;
    int urgency = random_below(8);
    for (int word = 0; word < 8; word++) flit[32*word +: 32] = random32();
    flit[258:256] = 3'(dest);
    flit[261:259] = 3'(urgency);
    flit[283:281] = 3'(ingress);
    flit[280:262] = 19'(flit_sequence[ingress]);
    flit_sequence[ingress]++;
    stream_index[ingress]++;
    return flit;
  endfunction

  // the edge at which ingress i's first flit is sampled
  function automatic longint start_edge(int ingress);
    return r_edge + FIRST_FLIT + ((case_name == "skewed") ? ingress : 0);
  endfunction

  // the receiver of egress j drives no credit for the switch to sample at the next edge
  function automatic bit withholding(int egress);
    return case_name == "stalled" && egress == STALL_EGRESS && cycle + 1 >= r_edge + STALL_FIRST &&
           cycle + 1 <= r_edge + STALL_LAST;
  endfunction

  // MONITORS AND LINK PARTNERS, at each core edge, as the top-level bench orders them
  task automatic monitor_egress();
    for (int j = 0; j < PORTS; j++) begin
      if (egr_valid[j] === 1'b1) begin
        int ingress = int'(egr_flit[j][283:281]);
        if (cycle <= live_cycle) fail($sformatf("egress %0d valid before the core runs", j));
        if (switch_credits[j] <= 0) fail($sformatf("egress %0d sent without a credit", j));
        else switch_credits[j]--;
        down_buffer[j]++;
        if (int'(egr_flit[j][258:256]) != j) fail($sformatf("a flit for egress %0d left egress %0d", egr_flit[j][258:256], j));
        else if (expect_queue[ingress][j].size() == 0) fail($sformatf("egress %0d sent a flit that was not sent", j));
        else if (expect_queue[ingress][j][0] !== egr_flit[j])
          fail($sformatf("egress %0d sent %h where pair %0d->%0d expected %h", j, egr_flit[j][283:262], ingress, j,
                         expect_queue[ingress][j][0][283:262]));
        else void'(expect_queue[ingress][j].pop_front());
        total_out++;
        if (j == STALL_EGRESS) begin
          if (case_name == "stalled" && stall_flit < 0 && cycle > r_edge + STALL_LAST) begin
            stall_flit = cycle;
            window_start = cycle + WARM;
            $display("NOTE seed %0d stalled: egress %0d idle from edge R+%0d, next flit at edge R+%0d", seed, j,
                     last_stall_egress_flit - r_edge + 1, cycle - r_edge);
          end
          if (stall_flit < 0) last_stall_egress_flit = cycle;
        end
      end else if (egr_valid[j] !== 1'b0 && core_rst_n) fail($sformatf("egress %0d valid is unknown", j));
    end
  endtask

  task automatic monitor_ingress();
    for (int i = 0; i < PORTS; i++)
      if (ing_credit[i] === 1'b1 && core_rst_n && cycle > live_cycle) begin
        up_credits[i]++;
        if (up_credits[i] > QUEUE_CREDITS) fail($sformatf("ingress %0d returned more than 64 credits", i));
      end else if (ing_credit[i] !== 1'b0 && ing_credit[i] !== 1'b1 && core_rst_n) fail($sformatf("ingress %0d credit is unknown", i));
  endtask

  task automatic model_downstream();
    for (int j = 0; j < PORTS; j++) begin
      bit pulse = 1'b0;
      if (!core_rst_n) begin
        egr_credit[j] <= 1'b0;
        continue;
      end
      if (down_pulse_last[j]) switch_credits[j]++;
      if (down_buffer[j] > 0) begin
        down_buffer[j]--;
        credit_due[j].push_back(cycle + CREDIT_DELAY);
      end
      if (!withholding(j)) begin
        if (initial_remaining[j] > 0 && cycle >= initial_start[j]) begin
          pulse = 1'b1;
          initial_remaining[j]--;
        end else if (credit_due[j].size() > 0 && credit_due[j][0] <= cycle) begin
          pulse = 1'b1;
          void'(credit_due[j].pop_front());
        end
      end
      egr_credit[j] <= pulse;
      down_pulse_last[j] = pulse;
    end
  endtask

  task automatic model_upstream();
    for (int i = 0; i < PORTS; i++) begin
      logic [FLIT_BITS-1:0] flit;
      if (!core_rst_n || cycle + 1 < start_edge(i)) begin
        ing_valid[i] <= 1'b0;
        continue;
      end
      if (i == 0 && cycle + 1 == start_edge(i)) begin
        for (int k = 0; k < PORTS; k++)
          if (up_credits[k] != QUEUE_CREDITS || switch_credits[k] != DOWNSTREAM_CREDITS || initial_remaining[k] != 0)
            fail($sformatf("credits not home when ingress %0d starts (port %0d: %0d upstream, %0d at the switch)",
                           i, k, up_credits[k], switch_credits[k]));
          else if (down_buffer[k] != 0 || credit_due[k].size() != 0) fail($sformatf("receiver %0d not empty", k));
      end
      if (up_credits[i] > 0) begin
        flit = stream_flit(i);
        ing_valid[i] <= 1'b1;
        ing_flit[i] <= flit;
        up_credits[i]--;
        expect_queue[i][int'(flit[258:256])].push_back(flit);
        if (first_sample[i] < 0) first_sample[i] = cycle + 1;
      end else
        ing_valid[i] <= 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    for (int k = 0; k < 4; k++) if (count_at[k] < 0 && cycle == window_start + MARK[k]) count_at[k] = total_out;
    monitor_egress();
    monitor_ingress();
    if (cycle > r_edge + STALL_FIRST && cycle <= r_edge + STALL_LAST && switch_credits[STALL_EGRESS] == 0) ran_dry = 1'b1;
    model_downstream();
    model_upstream();
    if (error_count > ERROR_LIMIT) finish(1'b1);
  end

  task automatic finish(bit failed);
    if (failed || error_count > 0) begin
      $display("RESULT ERROR seed %0d %s: %0d errors", seed, case_name, error_count);
      $fatal(1, "reset_rotating_tb failed");
    end
    $display("RESULT %s seed %0d first R+%0d last_first R+%0d stall_flit R+%0d window R+%0d rate3000 %0.4f rate2000 %0.4f after %0.4f",
             case_name, seed, first_sample[0] - r_edge, first_sample[PORTS-1] - r_edge,
             (stall_flit < 0) ? -1 : stall_flit - r_edge, window_start - r_edge,
             real'(count_at[2] - count_at[0]) / real'(WINDOW), real'(count_at[1] - count_at[0]) / real'(SHORT_WINDOW),
             real'(count_at[3] - count_at[2]) / real'(AFTER));
    $finish;
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (case_name != "skewed" && case_name != "stalled") begin
      $display("RESULT ERROR seed %0d %s: unknown case", seed, case_name);
      $fatal(1, "unknown case");
    end
    // the top-level bench's start-up: the ring reset released after six ring cycles, the core reset three
    // core cycles later, at a falling edge
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    r_edge = cycle + 1;
    live_cycle = cycle + RELEASE_EDGES + 1;
    for (int j = 0; j < PORTS; j++) begin
      initial_remaining[j] = DOWNSTREAM_CREDITS;
      initial_start[j] = cycle + RELEASE_EDGES + CREDIT_START_DELAY;
    end
    if (case_name == "skewed") window_start = r_edge + FIRST_FLIT + WARM;
    // the window's end, with a bound for a stalled run whose egress never resumes
    while (count_at[3] < 0 && cycle < r_edge + FIRST_FLIT + STALL_LAST + WARM + WINDOW + AFTER + 1000)
      @(negedge core_clk);
    if (count_at[3] < 0) fail("the windows did not end");
    if (case_name == "stalled" && !ran_dry) fail("egress 4 did not spend its credits in the withholding");
    if (case_name == "stalled" && stall_flit != r_edge + 454)
      $display("NOTE seed %0d stalled: egress %0d resumed at R+%0d", seed, STALL_EGRESS, stall_flit - r_edge);
    finish(1'b0);
  end

endmodule
