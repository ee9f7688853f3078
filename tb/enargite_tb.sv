// Self-checking top-level testbench of the Enargite-SW switch.
`timescale 1ns/1ps

module enargite_tb;

  // SIZES AND LIMITS
  localparam int PORTS = 8;
  localparam int FLIT_BITS = 284;
  localparam int QUEUE_CREDITS = 64;
  localparam int DOWNSTREAM_CREDITS = 64;
  localparam int STAGE_DEPTH = 6;
  localparam int CREDIT_START_DELAY = 32;
  localparam int RELEASE_EDGES = 4;            // two synchronizer flops and two plain flops
  localparam int ZERO_LOAD_LIMIT = 8;
  localparam int ZERO_LOAD_CYCLES = 7;         // E0 to E7 with the request allowed at arrival
  localparam int HOLD_SEND_DELAY = 6;          // from the last flit of a blocking stream to the next send
  localparam int PRESSURE_LIMIT = 5;
  localparam int SLACK_TURN = 8;               // slots an ingress may miss, see check_classes
  localparam int URGENT_WAIT_LIMIT = 64;
  localparam int READY_SLACK = 4;              // credits after the start delay with the ring in reset
  localparam int ERROR_LIMIT = 40;
  localparam logic [5:0] RING_ID = 6'd5;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.3;            // first ring edge, off the core clock grid

  // RING MESSAGES
  localparam logic [1:0] OP_OTHER = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  // REGISTER MAP
  localparam logic [7:0] REG_MAP = 8'h00;
  localparam logic [7:0] REG_THRESH = 8'h08;
  localparam logic [7:0] REG_CTRL = 8'h09;
  localparam logic [7:0] REG_STATUS = 8'h0A;
  localparam logic [7:0] REG_ID = 8'h0B;
  localparam logic [7:0] REG_FLITS_IN = 8'h10;
  localparam logic [7:0] REG_PROMOTED = 8'h18;
  localparam logic [7:0] REG_FLITS_OUT = 8'h20;
  localparam logic [7:0] REG_STALLS = 8'h28;
  localparam logic [31:0] ID_VALUE = 32'h454E5357;
  localparam logic [23:0] IDENTITY_MAP = 24'hFAC688;
  localparam logic [8:0] DEFAULT_THRESH = 9'h1A2;

  // PRESSURE FLOOR (RELEASE 1.2)
  localparam logic [7:0] REG_PRESS_FLOOR = 8'h0C;
  localparam int FLOOR_EMPTY_CYCLES = 5;        // bench cycles since the ingress last held a flit
  localparam int FLOOR_PIN_EDGES = 2;          // from the copy edge L to the pin register
  localparam int FLOOR_STREAM = 60;            // flits that locate the copy edge
  localparam int FLOOR_LEVEL_EDGES = 4;        // egress level driven from edge e shows after e+4

  // TRAFFIC KINDS
  localparam int STREAM_OFF = 0;
  localparam int STREAM_FIXED = 1;
  localparam int STREAM_ROTATE = 2;
  localparam int STREAM_ALTERNATE = 3;
  localparam int STREAM_RANDOM = 4;
  localparam int STREAM_SHARE = 5;             // one flit in eight to dest, the rest to second
  localparam int URGENCY_FIXED = 0;
  localparam int URGENCY_RANDOM = 1;
  localparam int URGENCY_BURST = 2;            // urgency 7 on every 100th flit

  typedef struct packed {
    logic        exact;                        // must take exactly ZERO_LOAD_CYCLES
    logic        zero_load;
    logic [63:0] stamp;
    logic [FLIT_BITS-1:0] flit;
  } entry_t;

  typedef struct packed {
    logic [2:0]  ingress;
    logic [2:0]  urgency;
    logic [21:0] tag;
    logic [15:0] latency;
    logic [63:0] stamp;
  } delivery_t;

  typedef struct packed {
    logic [63:0] not_before;
    logic        expect_output;
    logic [47:0] message;
    logic [47:0] expected;
    logic [47:0] mask;
    logic [31:0] ticket;
  } ring_item_t;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real core_period = 0.9375;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9375;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  // DUT
  logic [PORTS-1:0] ing_valid = '0;
  logic [FLIT_BITS-1:0] ing_flit [PORTS] = '{default: '0};
  wire [PORTS-1:0] ing_credit;
  wire [1:0] ing_pressure [PORTS];
  wire [PORTS-1:0] egr_valid;
  wire [FLIT_BITS-1:0] egr_flit [PORTS];
  logic [PORTS-1:0] egr_credit = '0;
  logic [1:0] egr_pressure [PORTS] = '{default: 2'b00};
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic [5:0] ring_id = RING_ID;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [47:0] scan_in = '0;
  wire [47:0] scan_out;

`define ENARGITE_LINK(n) \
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
    `ENARGITE_LINK(0)
    `ENARGITE_LINK(1)
    `ENARGITE_LINK(2)
    `ENARGITE_LINK(3)
    `ENARGITE_LINK(4)
    `ENARGITE_LINK(5)
    `ENARGITE_LINK(6)
    `ENARGITE_LINK(7)
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_id(ring_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef ENARGITE_LINK

  // BENCH STATE
  longint cycle = 0;
  longint ring_cycle = 0;
  int error_count = 0;
  string test_name = "workload";
  string phase = "";                           // empty for every phase of the test
  int seed = 1;

  // core reset tracking, in core edges as counted by cycle
  bit core_reset_seen = 1'b0;
  longint core_assert_cycle = 0;               // first edge that saw the pin low
  longint core_release_cycle = 0;              // last edge before the pin rose
  longint core_live_cycle = 64'h3FFF_FFFF_FFFF_FFFF;   // first edge at which the logic runs
  longint core_credit_cycle = 64'h3FFF_FFFF_FFFF_FFFF; // first edge a late partner still counts

  // ring reset tracking, in ring edges
  bit ring_reset_seen = 1'b0;
  longint ring_assert_cycle = 0;
  longint ring_release_cycle = 0;
  longint ring_live_cycle = 64'h3FFF_FFFF_FFFF_FFFF;

  // upstream link models
  entry_t offer_queue [PORTS][$];
  int up_credits [PORTS] = '{default: 0};
  int up_pulses [PORTS] = '{default: 0};
  longint up_first_pulse [PORTS] = '{default: 0};
  longint up_last_initial_pulse [PORTS] = '{default: 0};
  int stream_mode [PORTS] = '{default: 0};
  int stream_dest [PORTS] = '{default: 0};
  int stream_second [PORTS] = '{default: 0};
  int stream_urgency_mode [PORTS] = '{default: 0};
  int stream_urgency [PORTS] = '{default: 0};
  int stream_remaining [PORTS] = '{default: 0};
  int stream_gap [PORTS] = '{default: 0};
  int stream_percent [PORTS] = '{default: 100};
  int stream_index [PORTS] = '{default: 0};
  int stream_wait [PORTS] = '{default: 0};
  int flit_sequence [PORTS] = '{default: 0};

  // downstream link models
  int down_buffer [PORTS] = '{default: 0};
  int switch_credits [PORTS] = '{default: 0};
  bit down_pulse_last [PORTS] = '{default: 1'b0};
  bit drain_enable [PORTS] = '{default: 1'b1};
  int drain_period [PORTS] = '{default: 1};
  int drain_percent [PORTS] = '{default: 100};
  bit return_enable [PORTS] = '{default: 1'b1};
  int credit_delay [PORTS] = '{default: 2};
  int credit_skew [PORTS] = '{default: 0};
  longint credit_due [PORTS][$];
  int initial_remaining [PORTS] = '{default: 0};
  longint initial_start [PORTS] = '{default: 0};
  longint zero_credit_cycle [PORTS] = '{default: 0};
  longint restart_pulse_cycle [PORTS] = '{default: 0};
  bit watch_restart [PORTS] = '{default: 1'b0};

  // progress and pressure watch
  longint last_output_cycle [PORTS] = '{default: 0};
  longint last_starved_cycle [PORTS] = '{default: 0};
  bit stall_reported [PORTS] = '{default: 1'b0};
  longint oldest_stamp [PORTS] = '{default: -1};
  longint oldest_since [PORTS] = '{default: 0};
  logic [1:0] pressure_now [PORTS] = '{default: 2'b00};
  longint pressure_change_cycle [PORTS] = '{default: 0};

  // scoreboard
  entry_t expect_queue [PORTS][PORTS][$];
  int outstanding = 0;
  longint bench_flits_in [PORTS] = '{default: 0};
  longint bench_flits_out [PORTS] = '{default: 0};
  longint dropped_flits = 0;
  longint latency_max = 0;
  longint latency_by_ingress [PORTS] = '{default: 0};
  longint zero_load_max = -1;
  int zero_load_count = 0;
  delivery_t delivery_log [PORTS][$];
  bit log_on [PORTS] = '{default: 1'b0};

  // ring master and register model
  ring_item_t ring_send [$];
  ring_item_t ring_expect [$];
  longint ring_deadline [$];
  logic [31:0] ring_result [4096];
  bit ring_done [4096];
  int ring_sequence = 0;
  int ring_background_percent = 0;
  logic [23:0] work_map [PORTS] = '{default: IDENTITY_MAP};
  logic [8:0] work_thresh = DEFAULT_THRESH;
  logic [23:0] use_map [PORTS] = '{default: IDENTITY_MAP};
  logic [8:0] use_thresh = DEFAULT_THRESH;

  // pressure floor model: the floor sets that the core may be using, oldest first, and per ingress the
  // earliest set that its pin may still show
  logic [15:0] work_floor = '0;
  logic [15:0] floor_choice [$];
  int floor_index [PORTS] = '{default: 0};
  bit floor_settle_ok = 1'b0;                  // a transfer or reload is due since the last ring reset
  bit floor_reload = 1'b0;                     // a core reset asked for a reload
  longint last_held_cycle [PORTS] = '{default: 0};
  longint floor_empty_checks = 0;
  bit floor_trace_on = 1'b0;
  int floor_trace_value [PORTS][$];
  longint floor_trace_edge [PORTS][$];
  longint floor_edges [$];
  int floor_worst = 0;

  logic [31:0] counter_value [32];

  // arbitration reference
  int contest_urgency [PORTS][$];
  int age_order [PORTS][$];                    // per egress, oldest ingress first
  logic [31:0] snapshot_value [32];

  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  // TESTBENCH METHODS
  // The helpers are static methods of a class so that the simulator builds each one once. As plain
  // tasks they were inlined at every call and the bench took too long to compile.
  class bench;

    // RANDOM NUMBERS
    static function automatic logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    static function automatic int random_below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    // REPORTING
    static function automatic void fail(string text);
      error_count++;
      if (error_count <= ERROR_LIMIT) $display("BENCH ERROR cycle %0d: %s", cycle, text);
    endfunction

    static function automatic void note(string text);
      $display("bench: cycle %0d: %s", cycle, text);
    endfunction

    static task automatic finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
        $finish;
        return;
      end
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $fatal(1, "bench failed");
    endtask



    // FLITS
    static function automatic logic [FLIT_BITS-1:0] make_flit(int ingress, int dest, int urgency);
      logic [FLIT_BITS-1:0] flit;
      for (int word = 0; word < 8; word++) flit[32*word +: 32] = random32();
      flit[258:256] = 3'(dest);
      flit[261:259] = 3'(urgency);
      flit[283:281] = 3'(ingress);
      flit[280:262] = 19'(flit_sequence[ingress]);
      flit_sequence[ingress]++;
      return flit;
    endfunction

    static function automatic int mapped(int ingress, int raw);
      return int'(use_map[ingress][3*raw +: 3]);
    endfunction

    static function automatic logic [FLIT_BITS-1:0] stream_flit(int ingress);
      int index = stream_index[ingress];
      int dest;
      int urgency;
      case (stream_mode[ingress])
        STREAM_ROTATE: dest = (ingress + index) % PORTS;
        STREAM_ALTERNATE: dest = (index % 2 == 0) ? stream_dest[ingress] : stream_second[ingress];
        STREAM_RANDOM: dest = random_below((stream_second[ingress] > 0) ? stream_second[ingress] : PORTS);
        STREAM_SHARE: dest = (index % 8 == 0) ? stream_dest[ingress] : stream_second[ingress];
        default: dest = stream_dest[ingress];
      endcase
      case (stream_urgency_mode[ingress])
        URGENCY_RANDOM: urgency = random_below(8);
        URGENCY_BURST: urgency = (index % 100 == 99) ? 7 : stream_urgency[ingress];
        default: urgency = stream_urgency[ingress];
      endcase
      stream_index[ingress]++;
      return make_flit(ingress, dest, urgency);
    endfunction

    // SCOREBOARD
    static function automatic void scoreboard_check(int egress, logic [FLIT_BITS-1:0] flit);
      int dest = int'(flit[258:256]);
      int ingress = int'(flit[283:281]);
      int found = -1;
      entry_t head;
      longint latency;
      if (dest != egress) begin
        fail($sformatf("flit tag %h for egress %0d left egress %0d", flit[283:262], dest, egress));
        return;
      end
      if (expect_queue[ingress][egress].size() == 0) begin
        fail($sformatf("egress %0d sent tag %h, which ingress %0d has not outstanding (duplicate or corrupted)",
                       egress, flit[283:262], ingress));
        return;
      end
      head = expect_queue[ingress][egress][0];
      if (head.flit !== flit) begin
        for (int k = 1; k < expect_queue[ingress][egress].size(); k++)
          if (expect_queue[ingress][egress][k].flit === flit) begin
            found = k;
            break;
          end
        if (found > 0) begin
          fail($sformatf("pair %0d->%0d out of order: tag %h overtook %0d older flits (next due %h)",
                         ingress, egress, flit[283:262], found, head.flit[283:262]));
          expect_queue[ingress][egress].delete(found);
          outstanding--;
        end else if (head.flit[283:262] === flit[283:262]) begin
          fail($sformatf("pair %0d->%0d tag %h corrupted: sent %h got %h", ingress, egress, flit[283:262],
                         head.flit, flit));
          void'(expect_queue[ingress][egress].pop_front());
          outstanding--;
        end else
          fail($sformatf("egress %0d sent %h, which matches no flit sent on pair %0d->%0d", egress, flit,
                         ingress, egress));
        return;
      end
      void'(expect_queue[ingress][egress].pop_front());
      outstanding--;
      latency = (cycle - 1) - longint'(head.stamp);
      if (latency > latency_max) latency_max = latency;
      if (latency > latency_by_ingress[ingress]) latency_by_ingress[ingress] = latency;
      if (head.zero_load) begin
        zero_load_count++;
        if (latency > zero_load_max) zero_load_max = latency;
        if (latency > ZERO_LOAD_LIMIT)
          fail($sformatf("zero-load flit %0d->%0d took %0d cycles", ingress, egress, latency));
      end
      if (head.exact && latency != ZERO_LOAD_CYCLES)
        fail($sformatf("flit %0d->%0d (tag %h), allowed on arrival at an idle egress, took %0d cycles instead of %0d",
                       ingress, egress, flit[283:262], latency, ZERO_LOAD_CYCLES));
      if (log_on[egress])
        delivery_log[egress].push_back({3'(ingress), flit[261:259], flit[283:262], 16'(latency), 64'(cycle - 1)});
    endfunction

    static function automatic void flush_after_reset();
      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++) begin
          dropped_flits += expect_queue[i][j].size();
          outstanding -= expect_queue[i][j].size();
          expect_queue[i][j].delete();
        end
      for (int i = 0; i < PORTS; i++) begin
        bench_flits_in[i] = 0;
        bench_flits_out[i] = 0;
        switch_credits[i] = 0;
        up_pulses[i] = 0;
      end
    endfunction

    // CORE SIDE MODELS
    static function automatic bit core_quiet(longint edge_count);
      return edge_count >= core_assert_cycle + 5 && edge_count <= core_live_cycle;
    endfunction


    // RING MASTER
    static function automatic logic [47:0] foreign_message();
      logic [31:0] bits = random32();
      logic [5:0] id = bits[5:0];
      logic [1:0] op = bits[7:6];
      if (id == RING_ID && (op == OP_WRITE || op == OP_READ)) op = bits[8] ? OP_RESPONSE : OP_OTHER;
      return {id, op, bits[23:16], random32()};
    endfunction


    // REGISTER MODEL
    static task automatic register_model(logic [1:0] op, logic [7:0] address, logic [31:0] data,
                                  output logic [31:0] value, output logic [31:0] mask);
      value = '0;
      mask = '1;
      if (address < 8'h08) begin
        if (op == OP_WRITE) work_map[address[2:0]] = data[23:0];
        value = {8'h00, work_map[address[2:0]]};
      end else if (address == REG_THRESH) begin
        if (op == OP_WRITE) work_thresh = data[8:0];
        value = {23'h0, work_thresh};
      end else if (address == REG_PRESS_FLOOR) begin
        if (op == OP_WRITE) work_floor = data[15:0];
        value = {16'h0, work_floor};
      end else if (address == REG_STATUS)
        mask = 32'hFFFF_FFFC;
      else if (address == REG_ID)
        value = ID_VALUE;
      else if (address >= REG_FLITS_IN && address <= REG_STALLS + 8'h07)
        mask = '0;
      if (op == OP_WRITE && (address <= REG_THRESH || address == REG_PRESS_FLOOR)) floor_written();
    endtask

    static task automatic ring_sync();
      @(negedge ring_clk);
    endtask

    static task automatic ring_issue(logic [1:0] op, logic [7:0] address, logic [31:0] data, output int ticket,
                              input longint not_before = 0, input bit expect_output = 1'b1);
      ring_item_t item;
      logic [31:0] value;
      logic [31:0] mask;
      register_model(op, address, data, value, mask);
      item.message = {RING_ID, op, address, data};
      item.expected = {RING_ID, OP_RESPONSE, address, value};
      item.mask = {16'hFFFF, mask};
      item.not_before = 64'(not_before);
      item.expect_output = expect_output;
      ticket = ring_sequence;
      item.ticket = 32'(ticket);
      ring_sequence = (ring_sequence + 1) % 4095;
      ring_done[ticket] = 1'b0;
      ring_send.push_back(item);
    endtask

    static task automatic ring_issue_raw(logic [47:0] message, logic [47:0] expected, output int ticket,
                                  input longint not_before = 0, input bit expect_output = 1'b1);
      ring_item_t item;
      item.message = message;
      item.expected = expected;
      item.mask = '1;
      item.not_before = 64'(not_before);
      item.expect_output = expect_output;
      ticket = ring_sequence;
      item.ticket = 32'(ticket);
      ring_sequence = (ring_sequence + 1) % 4095;
      ring_done[ticket] = 1'b0;
      ring_send.push_back(item);
    endtask

    static task automatic ring_wait(int ticket);
      for (int k = 0; k < 200; k++) begin
        if (ring_done[ticket]) return;
        @(negedge ring_clk);
      end
      fail($sformatf("ring message %0d never left the ring master", ticket));
    endtask

    static task automatic ring_write(logic [7:0] address, logic [31:0] data);
      int ticket;
      ring_sync();
      ring_issue(OP_WRITE, address, data, ticket);
      ring_wait(ticket);
      @(negedge core_clk);
    endtask

    static task automatic ring_read(logic [7:0] address, output logic [31:0] data);
      int ticket;
      ring_sync();
      ring_issue(OP_READ, address, 32'h0, ticket);
      ring_wait(ticket);
      data = ring_result[ticket];
      @(negedge core_clk);
    endtask

    static task automatic wait_config();
      logic [31:0] status;
      bit idle = 1'b0;
      repeat (2) ring_sync();
      for (int k = 0; k < 60 && !idle; k++) begin
        ring_read(REG_STATUS, status);
        idle = status[1] === 1'b0;
      end
      if (!idle) fail("configuration transfer stayed busy");
      else floor_settle();
      repeat (2) ring_sync();
      @(negedge core_clk);
      use_map = work_map;
      use_thresh = work_thresh;
    endtask

    static task automatic take_snapshot();
      logic [31:0] status;
      bit idle = 1'b0;
      ring_write(REG_CTRL, 32'h1);
      for (int k = 0; k < 60 && !idle; k++) begin
        ring_read(REG_STATUS, status);
        idle = status[0] === 1'b0;
      end
      if (!idle) fail("counter snapshot stayed busy");
    endtask

    // the 32 counter addresses as they read now, without a new snapshot
    static task automatic read_snapshot(output logic [31:0] value [32]);
      int ticket [32];
      ring_sync();
      for (int k = 0; k < 32; k++) ring_issue(OP_READ, REG_FLITS_IN + 8'(k), 32'h0, ticket[k]);
      for (int k = 0; k < 32; k++) begin
        ring_wait(ticket[k]);
        value[k] = ring_result[ticket[k]];
      end
      @(negedge core_clk);
    endtask

    static task automatic read_counters();
      take_snapshot();
      read_snapshot(counter_value);
    endtask

    // counters against the bench's own counts; promotions and stalls against given values or skipped (-1)
    static task automatic check_counters(int promoted [PORTS], int stalls [PORTS]);
      read_counters();
      for (int n = 0; n < PORTS; n++) begin
        if (counter_value[n] !== 32'(bench_flits_in[n]))
          fail($sformatf("FLITS_IN_%0d reads %0d, %0d flits were accepted", n, counter_value[n], bench_flits_in[n]));
        if (counter_value[16+n] !== 32'(bench_flits_out[n]))
          fail($sformatf("FLITS_OUT_%0d reads %0d, %0d flits were sent", n, counter_value[16+n], bench_flits_out[n]));
        if (promoted[n] >= 0 && counter_value[8+n] !== 32'(promoted[n]))
          fail($sformatf("PROMOTED_%0d reads %0d, expected %0d", n, counter_value[8+n], promoted[n]));
        if (promoted[n] < 0 && counter_value[8+n] > counter_value[n])
          fail($sformatf("PROMOTED_%0d reads %0d, more than the flits accepted", n, counter_value[8+n]));
        if (stalls[n] >= 0 && counter_value[24+n] !== 32'(stalls[n]))
          fail($sformatf("STALLS_%0d reads %0d, expected %0d", n, counter_value[24+n], stalls[n]));
      end
    endtask

    static task automatic check_counters_plain();
      int none [PORTS] = '{default: -1};
      check_counters(none, none);
    endtask

    // RESETS
    static task automatic release_core();
      core_rst_n = 1'b1;
      core_release_cycle = cycle;
      core_live_cycle = cycle + RELEASE_EDGES + 1;
      core_credit_cycle = cycle + RELEASE_EDGES + CREDIT_START_DELAY;
      core_reset_seen = 1'b0;
      for (int j = 0; j < PORTS; j++) begin
        initial_remaining[j] = DOWNSTREAM_CREDITS;
        initial_start[j] = cycle + RELEASE_EDGES + CREDIT_START_DELAY + credit_skew[j];
      end
      use_map = work_map;
      use_thresh = work_thresh;
      floor_choice.push_back(ring_rst_n ? work_floor : 16'h0);
      floor_settle_ok = 1'b1;
    endtask

    static task automatic assert_core_reset();
      @(negedge core_clk);
      #(core_period * (0.02 + 0.96 * real'(random_below(1000)) / 1000.0));
      core_rst_n = 1'b0;
      @(negedge core_clk);
    endtask

    static task automatic core_reset(int hold_cycles);
      assert_core_reset();
      repeat (hold_cycles) @(negedge core_clk);
      release_core();
    endtask

    static task automatic release_ring();
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
      ring_live_cycle = ring_cycle + RELEASE_EDGES + 1;
      ring_reset_seen = 1'b0;
      work_map = '{default: IDENTITY_MAP};
      work_thresh = DEFAULT_THRESH;
      work_floor = 16'h0;
      if (floor_reload) floor_choice.push_back(16'h0);
      floor_settle_ok = floor_reload;
    endtask

    static task automatic assert_ring_reset(real delay_ns);
      #(delay_ns);
      ring_rst_n = 1'b0;
    endtask

    static task automatic ring_reset(int hold_cycles);
      ring_sync();
      assert_ring_reset(RING_PERIOD * (0.02 + 0.96 * real'(random_below(1000)) / 1000.0));
      repeat (hold_cycles) @(negedge ring_clk);
      release_ring();
    endtask

    // SEQUENCING HELPERS
    static task automatic wait_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    // flits per cycle over all egresses, with every 200-cycle slice of the window moving some flit
    static task automatic measure_rate(int warm, int window, output real rate);
      longint start_total = 0;
      longint slice_total;
      longint total = 0;
      wait_cycles(warm);
      for (int j = 0; j < PORTS; j++) start_total += bench_flits_out[j];
      slice_total = start_total;
      for (int k = 1; k <= window; k++) begin
        @(negedge core_clk);
        if (k % 200 == 0) begin
          total = 0;
          for (int j = 0; j < PORTS; j++) total += bench_flits_out[j];
          if (total == slice_total) fail("no flit left the switch for 200 cycles under load");
          slice_total = total;
        end
      end
      total = -start_total;
      for (int j = 0; j < PORTS; j++) total += bench_flits_out[j];
      rate = real'(total) / real'(window);
    endtask

    static function automatic bit credits_home();
      for (int i = 0; i < PORTS; i++) begin
        if (up_credits[i] != QUEUE_CREDITS) return 1'b0;
        if (switch_credits[i] != DOWNSTREAM_CREDITS || initial_remaining[i] != 0) return 1'b0;
        if (down_buffer[i] != 0 || credit_due[i].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    static function automatic bit flits_home();
      if (outstanding != 0) return 1'b0;
      for (int i = 0; i < PORTS; i++) begin
        if (offer_queue[i].size() != 0) return 1'b0;
        if (stream_mode[i] != STREAM_OFF && stream_remaining[i] != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    static task automatic report_outstanding();
      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++)
          if (expect_queue[i][j].size() > 0)
            note($sformatf("pair %0d->%0d still holds %0d flits, oldest tag %h sent at cycle %0d", i, j,
                           expect_queue[i][j].size(), expect_queue[i][j][0].flit[283:262],
                           expect_queue[i][j][0].stamp));
      for (int i = 0; i < PORTS; i++)
        note($sformatf("port %0d: upstream credits %0d, switch credits %0d, downstream buffer %0d, offers %0d", i,
                       up_credits[i], switch_credits[i], down_buffer[i], offer_queue[i].size()));
    endtask

    // wait until every flit sent has come out
    static task automatic drain_flits(int limit = 8000);
      int idle = 0;
      for (int k = 0; k < limit; k++) begin
        @(negedge core_clk);
        idle = flits_home() ? idle + 1 : 0;
        if (idle >= 8) return;
      end
      fail($sformatf("%0d flits never came out", outstanding));
      report_outstanding();
    endtask

    // wait until every flit is out and every credit is back at its owner
    static task automatic settle(int limit = 8000);
      int idle = 0;
      for (int j = 0; j < PORTS; j++) begin
        drain_enable[j] = 1'b1;
        return_enable[j] = 1'b1;
      end
      for (int k = 0; k < limit; k++) begin
        @(negedge core_clk);
        idle = (flits_home() && credits_home()) ? idle + 1 : 0;
        if (idle >= 8) return;
      end
      fail("the switch did not settle with every flit out and every credit home");
      report_outstanding();
    endtask

    static task automatic wait_output_stops(int egress, int quiet);
      longint last = bench_flits_out[egress];
      int still = 0;
      for (int k = 0; k < 4000 && still < quiet; k++) begin
        @(negedge core_clk);
        if (bench_flits_out[egress] == last) still++;
        else begin
          still = 0;
          last = bench_flits_out[egress];
        end
      end
    endtask

    static task automatic stop_streams();
      for (int i = 0; i < PORTS; i++) begin
        stream_remaining[i] = 0;
        stream_mode[i] = STREAM_OFF;
      end
    endtask

    static task automatic start_stream(int ingress, int mode, int dest, int second, int urgency_mode, int urgency,
                                int gap = 0, int percent = 100, int count = -1);
      stream_mode[ingress] = mode;
      stream_dest[ingress] = dest;
      stream_second[ingress] = second;
      stream_urgency_mode[ingress] = urgency_mode;
      stream_urgency[ingress] = urgency;
      stream_gap[ingress] = gap;
      stream_percent[ingress] = percent;
      stream_remaining[ingress] = count;
      stream_index[ingress] = 0;
      stream_wait[ingress] = 0;
    endtask

    static task automatic offer(int ingress, int dest, int raw_urgency, longint not_before = 0, bit zero_load = 1'b0,
                               bit exact = 1'b0);
      entry_t item;
      item.flit = make_flit(ingress, dest, raw_urgency);
      item.stamp = 64'(not_before);
      item.zero_load = zero_load;
      item.exact = exact;
      offer_queue[ingress].push_back(item);
    endtask

    static task automatic start_up();
      repeat (6) @(negedge ring_clk);
      release_ring();
      repeat (3) @(negedge core_clk);
      release_core();
      wait_ready();
    endtask

    static task automatic wait_ready(int limit = 3000);
      for (int k = 0; k < limit; k++) begin
        @(negedge core_clk);
        if (credits_home()) return;
      end
      fail("credits did not come home after the core reset");
      report_outstanding();
    endtask

    static task automatic zero_load_probe(int offset);
      longint start;
      settle();
      start = cycle + 2;
      for (int i = 0; i < PORTS; i++) offer(i, (i + offset) % PORTS, random_below(8), start, 1'b1);
      drain_flits();
    endtask

    // two flits enter empty queues in the same cycle and race for one idle egress
    static task automatic probe_pair(int first, int first_raw, int second, int second_raw, int egress, output int winner);
      longint start;
      settle();
      delivery_log[egress].delete();
      log_on[egress] = 1'b1;
      start = cycle + 2;
      offer(first, egress, first_raw, start);
      offer(second, egress, second_raw, start);
      drain_flits();
      log_on[egress] = 1'b0;
      winner = -1;
      if (delivery_log[egress].size() != 2) fail("probe flits went missing");
      else winner = int'(delivery_log[egress][0].ingress);
    endtask

    static task automatic expect_winner(int first, int first_raw, int second, int second_raw, int egress, string label);
      int winner;
      int expected;
      expected = mapped(first, first_raw) > mapped(second, second_raw) ? first : second;
      probe_pair(first, first_raw, second, second_raw, egress, winner);
      if (winner != expected)
        fail($sformatf("%s: ingress %0d (raw %0d, mapped %0d) and %0d (raw %0d, mapped %0d) raced, %0d won", label,
                       first, first_raw, mapped(first, first_raw), second, second_raw, mapped(second, second_raw),
                       winner));
    endtask

    static function automatic logic [23:0] map_entry(logic [23:0] map, int raw, int value);
      logic [23:0] result = map;
      result[3*raw +: 3] = 3'(value);
      return result;
    endfunction

    static function automatic logic [23:0] map_pattern(int even_value, int odd_value);
      logic [23:0] result;
      for (int raw = 0; raw < 8; raw++) result[3*raw +: 3] = 3'((raw % 2 == 0) ? even_value : odd_value);
      return result;
    endfunction

    static task automatic random_permutation(output int order [PORTS]);
      for (int k = 0; k < PORTS; k++) order[k] = k;
      for (int k = PORTS - 1; k > 0; k--) begin
        int other = random_below(k + 1);
        int keep = order[k];
        order[k] = order[other];
        order[other] = keep;
      end
    endtask

    static function automatic string sequence_text(int items [$]);
      string text = "";
      foreach (items[k]) text = {text, $sformatf("%0d", items[k])};
      return text;
    endfunction

    // ARBITRATION REFERENCE
    // Allowances stay registered in the partition, but an ingress's next flit is eligible only once its
    // allowance shows it, up to three edges after a grant, and a wasted grant holds the allowance to the
    // head's run for up to 7 more edges. So less urgent flits may take a few slots when the contest opens and
    // when each more urgent class runs out, and urgency is compared with a slack of SLACK_TURN slots per
    // more urgent class. Each class must come from one ingress.
    static function automatic void check_classes(int ingress [$], int level [$], string label);
      int levels [$];
      int owner [8] = '{default: -1};
      foreach (level[k]) begin
        if (owner[level[k]] < 0) begin
          owner[level[k]] = ingress[k];
          levels.push_back(level[k]);
        end else if (owner[level[k]] != ingress[k])
          fail($sformatf("%s: bench setup puts urgency %0d on two ingresses", label, level[k]));
      end
      foreach (levels[h]) begin
        int high = levels[h];
        int above = 0;
        int last = -1;
        int ahead = 0;
        int bound;
        foreach (levels[m]) if (levels[m] > high) above++;
        foreach (level[k]) if (level[k] == high) last = k;
        for (int k = 0; k < last; k++) if (level[k] < high) ahead++;
        bound = SLACK_TURN * (1 + above);
        if (ahead > bound)
          fail($sformatf("%s: %0d less urgent flits left before the last urgency-%0d flit of ingress %0d, at most %0d allowed; order %s",
                         label, ahead, high, owner[high], bound, sequence_text(ingress)));
      end
    endfunction

    // Fill the downstream buffer and staging of one egress from a filler ingress, queue the contest
    // behind the stall, open the egress and compare the order by urgency class.
    static task automatic blocked_contest(int egress, int filler, string label);
      int order [$];
      int level [$];
      int total = 0;
      settle();
      drain_enable[egress] = 1'b0;
      for (int k = 0; k < DOWNSTREAM_CREDITS + STAGE_DEPTH + 4; k++) offer(filler, egress, 0);
      wait_output_stops(egress, 40);
      if (down_buffer[egress] != DOWNSTREAM_CREDITS)
        fail($sformatf("%s: egress %0d passed %0d flits on 64 credits", label, egress, down_buffer[egress]));
      delivery_log[egress].delete();
      log_on[egress] = 1'b1;
      for (int i = 0; i < PORTS; i++) begin
        for (int q = 0; q < contest_urgency[i].size(); q++) begin
          if (q > 0 && mapped(i, contest_urgency[i][q]) > mapped(i, contest_urgency[i][q-1]))
            fail($sformatf("%s: bench setup promotes ingress %0d", label, i));
          offer(i, egress, contest_urgency[i][q]);
        end
        total += contest_urgency[i].size();
      end
      wait_cycles(60);
      if (delivery_log[egress].size() != 0) fail($sformatf("%s: egress %0d sent without a credit", label, egress));
      drain_enable[egress] = 1'b1;
      drain_flits();
      log_on[egress] = 1'b0;

      // staging held filler flits only, and they leave first
      for (int k = 0; k < delivery_log[egress].size(); k++) begin
        int ingress = int'(delivery_log[egress][k].ingress);
        if (k < STAGE_DEPTH) begin
          if (ingress != filler) fail($sformatf("%s: ingress %0d overtook the staged flits", label, ingress));
          continue;
        end
        order.push_back(ingress);
        level.push_back(mapped(ingress, int'(delivery_log[egress][k].urgency)));
      end
      if (order.size() != total + 4) fail($sformatf("%s: %0d of %0d contest flits came out", label, order.size(), total + 4));
      check_classes(order, level, label);
      note($sformatf("%s: order %s", label, sequence_text(order)));
      for (int i = 0; i < PORTS; i++) contest_urgency[i].delete();
    endtask

    // single flits, one after the other, so the oldest at this egress is the first listed
    static task automatic establish_age(int egress, int order [$]);
      settle();
      foreach (order[k]) begin
        offer(order[k], egress, 0);
        wait_cycles(14);
      end
      drain_flits();
      age_order[egress] = order;
    endtask

    // Flits enter empty queues in one cycle and meet at the arbiter of an idle egress. Every request is
    // registered at the same edge and stays until granted, so they leave most urgent first, then oldest,
    // and each grant makes its ingress youngest.
    static task automatic race(int egress, int member [$], int raw [$], string label);
      int age [$] = age_order[egress];
      int expected [$];
      int observed [$];
      bit used [PORTS] = '{default: 1'b0};
      longint start;
      for (int n = 0; n < member.size(); n++) begin
        int pick = -1;
        int pick_level = -1;
        int pick_age = PORTS;
        for (int m = 0; m < member.size(); m++) begin
          int slot [$] = age.find_first_index(x) with (x == member[m]);
          int position = (slot.size() > 0) ? slot[0] : PORTS;
          if (used[m]) continue;
          if (mapped(member[m], raw[m]) > pick_level || (mapped(member[m], raw[m]) == pick_level && position < pick_age)) begin
            pick = m;
            pick_level = mapped(member[m], raw[m]);
            pick_age = position;
          end
        end
        used[pick] = 1'b1;
        expected.push_back(member[pick]);
      end
      settle();
      delivery_log[egress].delete();
      log_on[egress] = 1'b1;
      start = cycle + 2;
      foreach (member[m]) offer(member[m], egress, raw[m], start);
      drain_flits();
      log_on[egress] = 1'b0;
      for (int k = 0; k < delivery_log[egress].size(); k++) observed.push_back(int'(delivery_log[egress][k].ingress));
      if (observed.size() != member.size())
        fail($sformatf("%s: %0d of %0d race flits came out", label, observed.size(), member.size()));
      else if (observed != expected)
        fail($sformatf("%s: order %s, expected %s (age order %s)", label, sequence_text(observed),
                       sequence_text(expected), sequence_text(age)));
      foreach (observed[k]) begin
        int slot [$] = age.find_first_index(x) with (x == observed[k]);
        if (slot.size() > 0) age.delete(slot[0]);
        age.push_back(observed[k]);
      end
      age_order[egress] = age;
    endtask

    // Ingress i sends three flits to other egresses, then one of urgency 3 and one of urgency 1 to egress e,
    // one per cycle, beside an urgency-1 stream from ingress i+1. The urgency-1 flit arrives at the edge that
    // sends the head, behind the urgency-3 flit, so its run is 0. The urgency-3 flit wins at once, and while
    // that grant is unseen the next request is beyond the run and competes at level 0. The stream therefore
    // takes exactly three grants, and then age gives the next one to ingress i.
    static task automatic step_down_contest(int ingress);
      int egress = (ingress + 2) % PORTS;
      int stream = (ingress + 1) % PORTS;
      int observed [$];
      int between [$];
      int expected [$];
      longint start;
      delivery_log[egress].delete();
      log_on[egress] = 1'b1;
      start_stream(stream, STREAM_FIXED, egress, 0, URGENCY_FIXED, 1, 0, 100, 32);
      start = cycle + 12;
      for (int k = 3; k < 6; k++) offer(ingress, (ingress + k) % PORTS, 0, start);
      offer(ingress, egress, 3, start);
      offer(ingress, egress, 1, start);
      drain_flits();
      stop_streams();
      log_on[egress] = 1'b0;
      for (int k = 0; k < delivery_log[egress].size(); k++) observed.push_back(int'(delivery_log[egress][k].ingress));
      between = observed.find_index(x) with (x == ingress);
      expected = '{ingress, stream, stream, stream, ingress};
      if (observed.size() != 34 || between.size() != 2)
        fail($sformatf("step down on ingress %0d: %0d flits left egress %0d, order %s", ingress, observed.size(), egress,
                       sequence_text(observed)));
      else if (observed[between[0] : between[1]] != expected)
        fail($sformatf("step down on ingress %0d: egress %0d sent %s around its flits, expected %s (order %s)", ingress,
                       egress, sequence_text(observed[between[0] : between[1]]), sequence_text(expected),
                       sequence_text(observed)));
    endtask

    // Ingress i queues an urgency-4 flit for egress e ahead of urgency-2 and urgency-3 flits for other
    // egresses, while an urgency-6 stream from ingress i+3 keeps e busy and ingress i+5 sends one urgency-5
    // flit to e. The flits behind the head are less urgent, so it requests at 4 throughout and leaves last.
    static task automatic held_urgency_contest(int ingress);
      int egress = (ingress + 1) % PORTS;
      int stream = (ingress + 3) % PORTS;
      int single = (ingress + 5) % PORTS;
      int observed [$];
      int expected [$];
      longint start;
      delivery_log[egress].delete();
      log_on[egress] = 1'b1;
      start_stream(stream, STREAM_FIXED, egress, 0, URGENCY_FIXED, 6, 0, 100, 24);
      start = cycle + 10;
      offer(ingress, egress, 4, start);
      offer(ingress, (ingress + 2) % PORTS, 2, start);
      offer(ingress, (ingress + 3) % PORTS, 3, start);
      offer(single, egress, 5, start);
      drain_flits();
      stop_streams();
      log_on[egress] = 1'b0;
      for (int k = 0; k < delivery_log[egress].size(); k++) observed.push_back(int'(delivery_log[egress][k].ingress));
      for (int k = 0; k < 24; k++) expected.push_back(stream);
      expected.push_back(single);
      expected.push_back(ingress);
      if (observed != expected)
        fail($sformatf("held urgency on ingress %0d: egress %0d order %s, expected %s", ingress, egress,
                       sequence_text(observed), sequence_text(expected)));
    endtask

    // PRESSURE FLOOR MODEL (RELEASE 1.2)
    static function automatic int floor_of(logic [15:0] set, int ingress);
      return int'(set[2*ingress +: 2]);
    endfunction

    // the floor that the pin shows once the configuration has settled
    static function automatic int floor_now(int ingress);
      if (floor_choice.size() == 0) return 0;
      return floor_of(floor_choice[floor_choice.size() - 1], ingress);
    endfunction

    // every transfer carries the whole working set, whichever register was written
    static function automatic void floor_written();
      floor_choice.push_back(work_floor);
      floor_settle_ok = 1'b1;
    endfunction

    // after a STATUS read with bit 1 clear every pin reflects the last written set
    static function automatic void floor_settle();
      logic [15:0] last;
      if (!floor_settle_ok || floor_choice.size() == 0) return;
      last = floor_choice[floor_choice.size() - 1];
      floor_choice.delete();
      floor_choice.push_back(last);
      for (int i = 0; i < PORTS; i++) floor_index[i] = 0;
      floor_reload = 1'b0;
    endfunction

    // A core reset sets the floors in use to 0. A copy under way before it may still arrive, then the reload.
    static function automatic void floor_core_reset();
      logic [15:0] keep [$];
      int first = floor_index[0];
      for (int i = 1; i < PORTS; i++) if (floor_index[i] < first) first = floor_index[i];
      for (int k = first; k < floor_choice.size(); k++) keep.push_back(floor_choice[k]);
      floor_choice.delete();
      floor_choice.push_back(16'h0);
      foreach (keep[k]) floor_choice.push_back(keep[k]);
      for (int i = 0; i < PORTS; i++) floor_index[i] = 0;
      floor_reload = 1'b1;
    endfunction

    static function automatic void floor_trace_start();
      for (int i = 0; i < PORTS; i++) begin
        floor_trace_value[i].delete();
        floor_trace_edge[i].delete();
      end
      floor_trace_on = 1'b1;
    endfunction

    // Each member's pin went through the floors of the given sets in turn, and every change landed at one
    // edge on all members. The edges of the changes are left in floor_edges.
    static task automatic floor_check_trace(logic [15:0] sets [$], logic [PORTS-1:0] members, string label);
      int first = -1;
      floor_trace_on = 1'b0;
      floor_edges.delete();
      for (int i = 0; i < PORTS; i++) begin
        int expected [$];
        if (!members[i]) continue;
        foreach (sets[k]) expected.push_back(floor_of(sets[k], i));
        if (floor_trace_value[i] != expected) begin
          fail($sformatf("%s: ingress %0d pressure went %s, expected %s", label, i, sequence_text(floor_trace_value[i]),
                         sequence_text(expected)));
          continue;
        end
        if (first < 0) begin
          first = i;
          for (int k = 1; k < sets.size(); k++) floor_edges.push_back(floor_trace_edge[i][k]);
        end else
          for (int k = 1; k < sets.size(); k++)
            if (floor_trace_edge[i][k] != floor_edges[k-1])
              fail($sformatf("%s: ingress %0d showed floor set %0d after edge %0d, ingress %0d after edge %0d", label, i, k,
                             floor_trace_edge[i][k], first, floor_edges[k-1]));
      end
      if (first < 0) fail($sformatf("%s: no ingress showed the floor sets in turn", label));
    endtask

    // One egress level under a held ingress. A level that changes the pin shows after edge e+4, and one that
    // leaves the higher of level and floor as it was must not move the pin.
    static task automatic floor_level_step(int ingress, int egress, int level, string label);
      int floor = floor_now(ingress);
      int expected = (floor > level) ? floor : level;
      int shown = int'(pressure_now[ingress]);
      longint changed = pressure_change_cycle[ingress];
      longint start = cycle;
      egr_pressure[egress] = 2'(level);
      wait_cycles(12);
      if (expected == shown) begin
        if (pressure_change_cycle[ingress] != changed)
          fail($sformatf("%s: egress level %0d under floor %0d moved ingress %0d's pressure to %0d after edge %0d", label,
                         level, floor, ingress, pressure_now[ingress], pressure_change_cycle[ingress]));
        return;
      end
      if (pressure_now[ingress] !== 2'(expected) || pressure_change_cycle[ingress] != start + FLOOR_LEVEL_EDGES)
        fail($sformatf("%s: egress level %0d driven from edge %0d over floor %0d: ingress %0d shows %0d after edge %0d, expected %0d after edge %0d",
                       label, level, start, floor, ingress, pressure_now[ingress], pressure_change_cycle[ingress], expected,
                       start + FLOOR_LEVEL_EDGES));
      else if (int'(pressure_change_cycle[ingress] - start) > floor_worst)
        floor_worst = int'(pressure_change_cycle[ingress] - start);
    endtask

    static task automatic floor_expect_all(string label);
      for (int i = 0; i < PORTS; i++) expect_pressure(i, 0, label);
    endtask

    // TESTS
    // The fixed permutation is the peak workload for power, and +phase=permutation ends the workload run after it.
    static task automatic run_permutation();
      int order [PORTS];
      longint start_count [PORTS];
      longint total;
      longint slowest;
      real start_ns;
      int warm = 300;
      int window = 2000;

      start_up();
      zero_load_probe(1);
      zero_load_probe(6);

      // fixed permutation at full rate
      random_permutation(order);
      settle();
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_FIXED, order[i], 0, URGENCY_RANDOM, 0);
      wait_cycles(warm);
      for (int j = 0; j < PORTS; j++) start_count[j] = bench_flits_out[j];
      latency_max = 0;
      start_ns = $realtime;
      wait_cycles(window);
      total = 0;
      slowest = window;
      for (int j = 0; j < PORTS; j++) begin
        longint count = bench_flits_out[j] - start_count[j];
        total += count;
        if (count < slowest) slowest = count;
      end
      $display("FIGURE throughput_flits_per_cycle %0.4f", real'(total) / real'(window));
      $display("FIGURE slowest_egress_flits_per_cycle %0.4f", real'(slowest) / real'(window));
      $display("FIGURE permutation_latency_cycles %0d", latency_max);
      $display("FIGURE workload_window_start_ns %0.1f", start_ns);
      $display("FIGURE workload_window_end_ns %0.1f", $realtime);
      if (real'(total) / real'(window) < 7.99) fail("permutation throughput below 7.99 flits per cycle");
      if (real'(slowest) / real'(window) < 0.998) fail("an egress carried less than 0.998 flits per cycle");
      if (latency_max > ZERO_LOAD_LIMIT) fail("a flit without contention took more than 8 cycles");
      stop_streams();
      settle();
    endtask

    static task automatic run_workload();
      real rate;
      longint stall_last;
      int warm = 300;
      int window = 2000;

      run_permutation();
      if (phase == "permutation") return;

      // rotating permutation: every ingress changes egress on every flit
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_ROTATE, 0, 0, URGENCY_RANDOM, 0);
      measure_rate(warm, window, rate);
      $display("FIGURE rotating_throughput_flits_per_cycle %0.4f", rate);
      if (rate < 7.9) fail("rotating permutation below 7.9 flits per cycle");
      stop_streams();
      settle();

      // ingress i starts i cycles late, so the flits of all ingresses arrive for one egress together
      for (int i = 0; i < PORTS; i++) begin
        start_stream(i, STREAM_ROTATE, 0, 0, URGENCY_RANDOM, 0);
        stream_wait[i] = i;
      end
      measure_rate(warm, window, rate);
      $display("FIGURE skewed_rotating_flits_per_cycle %0.4f", rate);
      if (rate < 7.9) fail("skewed rotating permutation below 7.9 flits per cycle");
      stop_streams();
      settle();

      // Egress 5 holds no credit for 4 cycles in a rotating permutation. The downstream withholds its credits
      // until the count reaches zero and releases them at once, and the first arrives 4 edges later.
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_ROTATE, 0, 0, URGENCY_RANDOM, 0);
      wait_cycles(warm);
      return_enable[5] = 1'b0;
      for (int k = 0; k < 200 && switch_credits[5] > 0; k++) wait_cycles(1);
      stall_last = last_output_cycle[5];
      return_enable[5] = 1'b1;
      while (last_output_cycle[5] == stall_last && cycle < stall_last + 40) wait_cycles(1);
      note($sformatf("egress 5 sent nothing for %0d cycles", last_output_cycle[5] - stall_last - 1));
      if (last_output_cycle[5] - stall_last - 1 < 4) fail("the credit stall at egress 5 did not stop the egress for 4 cycles");
      measure_rate(warm, window, rate);
      $display("FIGURE stalled_rotating_flits_per_cycle %0.4f", rate);
      if (rate < 7.9) fail("rotating permutation did not recover to 7.9 flits per cycle after a credit stall");
      stop_streams();
      settle();
    endtask

    static task automatic run_contention();
      longint start_count;
      int window = 1000;
      int count;

      start_up();
      zero_load_probe(3);

      // urgency, then age, wherever the requests reach the arbiter together
      begin
        int order [$] = '{5, 2, 0, 6, 3, 1, 4, 7};
        establish_age(4, order);
        for (int trial = 0; trial < 16; trial++) begin
          int member [$];
          int raw [$];
          for (int i = 0; i < PORTS; i++)
            if (random_below(100) < 60 || (i == PORTS - 1 && member.size() < 2)) begin
              member.push_back(i);
              raw.push_back((trial < 8) ? 3 : 2 + random_below(3));
            end
          race(4, member, raw, $sformatf("race %0d", trial));
        end
      end

      // all eight at one urgency after opposite age orders, then each ingress once as the most urgent
      for (int egress = 0; egress < PORTS; egress += 5) begin
        int everyone [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
        int reverse [$] = '{7, 6, 5, 4, 3, 2, 1, 0};
        int same [$] = '{3, 3, 3, 3, 3, 3, 3, 3};
        establish_age(egress, reverse);
        race(egress, everyone, same, $sformatf("egress %0d, youngest first", egress));
        establish_age(egress, everyone);
        race(egress, everyone, same, $sformatf("egress %0d, oldest first", egress));
      end
      for (int top = 0; top < PORTS; top++) begin
        int everyone [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
        int raw [$];
        for (int i = 0; i < PORTS; i++) raw.push_back((i - top + 7) % PORTS);
        race(4, everyone, raw, $sformatf("ingress %0d most urgent", top));
      end

      // urgency classes behind a stalled egress, one ingress each
      for (int q = 0; q < 12; q++) begin
        contest_urgency[0].push_back(6);
        contest_urgency[6].push_back(5);
        contest_urgency[3].push_back(4);
        contest_urgency[4].push_back(2);
        contest_urgency[1].push_back(1);
      end
      blocked_contest(2, 5, "urgency order");

      // DR-2: sparse urgent ingress beside a backlogged one
      settle();
      start_stream(2, STREAM_FIXED, 6, 0, URGENCY_FIXED, 2);
      start_stream(5, STREAM_FIXED, 6, 0, URGENCY_FIXED, 5, 4);
      wait_cycles(400);
      start_count = bench_flits_out[6];
      latency_by_ingress[5] = 0;
      wait_cycles(window);
      $display("FIGURE sparse_urgent_egress_utilization %0.4f", real'(bench_flits_out[6] - start_count) / real'(window));
      if (real'(bench_flits_out[6] - start_count) / real'(window) < 0.99)
        fail("egress utilization below 0.99 with a sparse urgent ingress beside a backlog");
      if (latency_by_ingress[5] > ZERO_LOAD_LIMIT)
        fail($sformatf("sparse urgent flits took up to %0d cycles behind a less urgent backlog", latency_by_ingress[5]));
      stop_streams();
      settle();

      // DR-4: an urgent head must not carry its less urgent followers past a more urgent stream
      begin
        longint start;
        longint entry = -1;
        int order [$];
        int level [$];
        int urgent_latency = -1;
        settle();
        delivery_log[3].delete();
        log_on[3] = 1'b1;
        start = cycle + 2;
        for (int q = 0; q < 48; q++) offer(4, 3, 4, start);
        offer(0, 3, 6, start + 8);
        for (int q = 0; q < 32; q++) offer(0, 3, 1, start + 8);
        drain_flits();
        log_on[3] = 1'b0;
        for (int k = 0; k < delivery_log[3].size(); k++)
          if (delivery_log[3][k].ingress == 3'd0 && delivery_log[3][k].urgency == 3'd6) begin
            urgent_latency = int'(delivery_log[3][k].latency);
            entry = longint'(delivery_log[3][k].stamp) - urgent_latency;
          end
        if (delivery_log[3].size() != 81) fail("DR-4 flits missing");
        if (urgent_latency < 0 || urgent_latency > ZERO_LOAD_LIMIT)
          fail($sformatf("DR-4: urgent head took %0d cycles beside a less urgent stream", urgent_latency));

        // flits taken in before the urgent head are not in the contest
        for (int k = 0; k < delivery_log[3].size(); k++)
          if (longint'(delivery_log[3][k].stamp) - longint'(delivery_log[3][k].latency) >= entry) begin
            order.push_back(int'(delivery_log[3][k].ingress));
            level.push_back(mapped(int'(delivery_log[3][k].ingress), int'(delivery_log[3][k].urgency)));
          end
        check_classes(order, level, "DR-4");
      end

      // R2-2: one stream with urgency 7 on every 100th flit keeps its egress busy
      settle();
      start_stream(3, STREAM_FIXED, 7, 0, URGENCY_BURST, 0);
      wait_cycles(300);
      start_count = bench_flits_out[7];
      wait_cycles(window);
      count = int'(bench_flits_out[7] - start_count);
      $display("FIGURE urgency_burst_egress_flits_per_cycle %0.4f", real'(count) / real'(window));
      if (real'(count) / real'(window) < 0.998) fail("urgency bursts slowed a single stream below 0.998 flits per cycle");
      stop_streams();
      settle();

      // per-pair order under random destinations, with one egress stopping
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 60);
      wait_cycles(300);
      drain_enable[2] = 1'b0;
      wait_cycles(150);
      drain_enable[2] = 1'b1;
      wait_cycles(200);
      stop_streams();
      settle();

      // urgency and run of the positions behind the head, on every ingress
      // Eight flits through every queue first use up any hold-off left from the random traffic, so that each
      // ingress allows one more position at every edge from its first flit.
      for (int i = 0; i < PORTS; i++) for (int q = 0; q < 8; q++) offer(i, i, 0);
      drain_flits();
      for (int i = 0; i < PORTS; i++) step_down_contest(i);
      for (int i = 0; i < PORTS; i++) held_urgency_contest(i);
      settle();
      check_counters_plain();
    endtask

    // Ingress i^1 sends eight urgency-7 flits and then 24 of urgency 1 to one egress, and ingress i sends 16
    // of urgency 3 from the same cycle. Its queue fills behind the urgency-7 flits, and once they are gone it
    // takes every grant with four flits allowed, so the egress sends exactly 8, 16 and 24 flits by turns.
    static task automatic strict_round(int parity, int shift);
      longint start;
      settle();
      start = cycle + 2;
      for (int i = parity; i < PORTS; i += 2) begin
        int egress = (i + shift) % PORTS;
        delivery_log[egress].delete();
        log_on[egress] = 1'b1;
        for (int q = 0; q < 32; q++) offer(i ^ 1, egress, (q < 8) ? 7 : 1, start);
        for (int q = 0; q < 16; q++) offer(i, egress, 3, start);
      end
      drain_flits();
      for (int i = parity; i < PORTS; i += 2) begin
        int egress = (i + shift) % PORTS;
        int order [$];
        string expected = "";
        for (int q = 0; q < 48; q++) expected = {expected, $sformatf("%0d", (q >= 8 && q < 24) ? i : i ^ 1)};
        log_on[egress] = 1'b0;
        for (int k = 0; k < delivery_log[egress].size(); k++) order.push_back(int'(delivery_log[egress][k].ingress));
        if (sequence_text(order) != expected)
          fail($sformatf("strict urgency at egress %0d: order %s, expected %s", egress, sequence_text(order), expected));
      end
    endtask

    static task automatic run_congestion();
      int worst = 0;
      start_up();

      // every ingress against a less urgent backlog, on every egress
      for (int round = 0; round < 2 * PORTS; round++) strict_round(round / PORTS, round % PORTS);

      // DR-4 with the egress stalled: an urgency-6 head and an urgency-1 tail against an urgency-4 backlog
      contest_urgency[1].push_back(6);
      for (int q = 0; q < 24; q++) begin
        contest_urgency[1].push_back(1);
        contest_urgency[2].push_back(4);
      end
      blocked_contest(4, 7, "stalled DR-4");

      // a mixed queue against a uniform one
      for (int q = 0; q < 5; q++) contest_urgency[1].push_back(5);
      for (int q = 0; q < 24; q++) begin
        contest_urgency[1].push_back(1);
        contest_urgency[2].push_back(3);
      end
      blocked_contest(3, 7, "stalled mixed queue");

      // A lone urgent flit meets an urgency-1 backlog at an egress that drains one flit in four. A slot frees
      // once in four cycles, and the flit must leave within 64 cycles of reaching the ingress.
      for (int trial = 0; trial < 8; trial++) begin
        longint arrival;
        settle();
        drain_period[5] = 4;
        start_stream(3, STREAM_FIXED, 5, 0, URGENCY_FIXED, 1);
        wait_cycles(300 + 7 * trial);
        while (cycle % 4 != 0) wait_cycles(1);
        wait_cycles(trial % 4 + 1);
        arrival = cycle;
        latency_by_ingress[6] = 0;
        offer(6, 5, 7);
        for (int k = 0; k < 400 && expect_queue[6][5].size() + offer_queue[6].size() > 0; k++) wait_cycles(1);
        if (expect_queue[6][5].size() + offer_queue[6].size() > 0)
          fail($sformatf("urgent flit (trial %0d, sent at cycle %0d) still queued after 400 cycles behind an urgency-1 backlog",
                         trial, arrival + 1));
        else begin
          if (latency_by_ingress[6] > worst) worst = int'(latency_by_ingress[6]);
          if (latency_by_ingress[6] > URGENT_WAIT_LIMIT)
            fail($sformatf("urgent flit (trial %0d, sent at cycle %0d) took %0d cycles behind an urgency-1 backlog", trial,
                           arrival + 1, latency_by_ingress[6]));
          else note($sformatf("urgent flit (trial %0d) took %0d cycles", trial, latency_by_ingress[6]));
        end
        stop_streams();
        drain_period[5] = 1;
        settle();
      end
      $display("FIGURE lone_urgent_worst_cycles %0d", worst);
    endtask

    // The hold-off count that an ingress draws at a core edge, from its LFSR seeded at the core reset
    static function automatic int hold_draw(int ingress, longint core_edge);
      logic [4:0] state = 5'(ingress + 1);
      longint steps = (core_edge - core_live_cycle) % 31;
      for (longint k = 0; k < steps; k++) state = {state[3:0], state[4] ^ state[2]};
      return int'(state[2:0] ^ 3'(ingress));
    endfunction

    // The ingress holds C behind an urgency-7 stream and D for another egress, whose speculative grant is
    // wasted, so the ingress is suspended. The stream stops, C is sent at edge c and the ingress holds off
    // for the drawn count h, allowing D alone. B arrives one edge after c, for the given egress. Bound for
    // D's egress it joins the head group and is allowed at once. Bound elsewhere it waits until the hold-off
    // ends or D has been sent.
    static task automatic hold_off_trial(int ingress, int egress_b, bit same);
      int blocker = (ingress + 4) % PORTS;
      int egress_d = same ? egress_b : (egress_b + 1) % PORTS;
      int egress_c = (egress_d + 1) % PORTS;
      int draw;
      longint stop;
      longint send_c = -1;
      longint send_d = -1;
      longint arrival_b = -1;
      longint allowed_b;
      int latency_b = -1;
      string label = $sformatf("hold-off, ingress %0d, B for egress %0d", ingress, egress_b);

      settle();
      for (int j = 0; j < PORTS; j++) begin
        delivery_log[j].delete();
        log_on[j] = 1'b1;
      end
      start_stream(blocker, STREAM_FIXED, egress_c, 0, URGENCY_FIXED, 7);
      wait_cycles(20);
      offer(ingress, egress_c, 0);
      offer(ingress, egress_d, 0);
      wait_cycles(30);

      // stop the stream where the draw at C's send edge holds off for at least 3 edges
      while (hold_draw(ingress, cycle + HOLD_SEND_DELAY) < 3) wait_cycles(1);
      stop = cycle;
      stop_streams();
      offer(ingress, egress_b, 0, stop + HOLD_SEND_DELAY);
      drain_flits();
      for (int j = 0; j < PORTS; j++) log_on[j] = 1'b0;

      for (int k = 0; k < delivery_log[egress_c].size(); k++)
        if (delivery_log[egress_c][k].ingress == 3'(ingress)) send_c = longint'(delivery_log[egress_c][k].stamp) - 2;
      for (int k = 0; k < delivery_log[egress_d].size(); k++)
        if (delivery_log[egress_d][k].ingress == 3'(ingress)) begin
          if (send_d < 0) send_d = longint'(delivery_log[egress_d][k].stamp) - 2;
          else begin
            latency_b = int'(delivery_log[egress_d][k].latency);
            arrival_b = longint'(delivery_log[egress_d][k].stamp) - latency_b + 1;
          end
        end
      if (!same)
        for (int k = 0; k < delivery_log[egress_b].size(); k++)
          if (delivery_log[egress_b][k].ingress == 3'(ingress)) begin
            latency_b = int'(delivery_log[egress_b][k].latency);
            arrival_b = longint'(delivery_log[egress_b][k].stamp) - latency_b + 1;
          end
      if (send_c < 0 || send_d < 0 || latency_b < 0) begin
        fail($sformatf("%s: flits missing", label));
        return;
      end
      if (arrival_b != send_c + 1) begin
        fail($sformatf("%s: B arrived at edge %0d, C was sent at edge %0d", label, arrival_b, send_c));
        return;
      end
      draw = hold_draw(ingress, send_c);
      allowed_b = arrival_b;
      if (!same && arrival_b < send_c + draw && arrival_b < send_d)
        allowed_b = (send_c + draw < send_d) ? send_c + draw : send_d;
      if (latency_b != ZERO_LOAD_CYCLES + int'(allowed_b - arrival_b))
        fail($sformatf("%s: B took %0d cycles, expected %0d (hold-off %0d from edge %0d, D sent at edge %0d)", label,
                       latency_b, ZERO_LOAD_CYCLES + int'(allowed_b - arrival_b), draw, send_c, send_d));
    endtask

    static task automatic run_alternating();
      longint start_count [PORTS];
      longint total;
      real rate;
      int window = 1000;

      start_up();
      zero_load_probe(4);

      // a zero-load pair for two egresses, back to back
      settle();
      latency_max = 0;
      offer(0, 0, 3, cycle + 2, 1'b1);
      offer(0, 1, 3, cycle + 3);
      drain_flits();
      $display("FIGURE alternating_pair_latency_cycles %0d", latency_max);
      if (latency_max > ZERO_LOAD_LIMIT) fail("the second of two flits for different egresses took more than 8 cycles");

      // Zero-load bursts on every ingress. Each flit is allowed as it arrives, so every one takes exactly 7
      // cycles, first four to one egress, then to two egresses by turns.
      begin
        longint start;
        settle();
        start = cycle + 2;
        for (int i = 0; i < PORTS; i++)
          for (int q = 0; q < 4; q++) offer(i, (i + 3) % PORTS, random_below(8), start + q, 1'b1, 1'b1);
        drain_flits();
        for (int parity = 0; parity < 2; parity++) begin
          settle();
          start = cycle + 2;
          for (int i = parity; i < PORTS; i += 2) begin
            int first = (i + parity + 4) % PORTS;
            int second = (first + 1) % PORTS;
            int dests [5] = '{first, second, first, first, second};
            foreach (dests[q]) offer(i, dests[q], random_below(8), start + q, 1'b1, 1'b1);
          end
          drain_flits();
        end
      end

      // hold-off after a suspension, on every ingress for every egress
      for (int i = 0; i < PORTS; i++)
        for (int j = 0; j < PORTS; j++) begin
          hold_off_trial(i, j, 1'b1);
          hold_off_trial(i, j, 1'b0);
        end

      // one ingress alternating two egresses at full rate
      settle();
      start_stream(0, STREAM_ALTERNATE, 0, 1, URGENCY_RANDOM, 0);
      wait_cycles(200);
      start_count[0] = bench_flits_out[0];
      start_count[1] = bench_flits_out[1];
      latency_max = 0;
      wait_cycles(window);
      total = bench_flits_out[0] - start_count[0] + bench_flits_out[1] - start_count[1];
      $display("FIGURE alternating_throughput_flits_per_cycle %0.4f", real'(total) / real'(window));
      $display("FIGURE alternating_latency_cycles %0d", latency_max);
      if (real'(total) / real'(window) < 0.99) fail("an ingress alternating two egresses fell below 0.99 flits per cycle");
      if (latency_max > ZERO_LOAD_LIMIT) fail("an alternating flit without contention took more than 8 cycles");
      stop_streams();
      settle();

      // two ingresses alternating over a shared egress: one to 0 and 3, the other to 0 and 4
      start_stream(1, STREAM_ALTERNATE, 0, 3, URGENCY_RANDOM, 0);
      start_stream(6, STREAM_ALTERNATE, 0, 4, URGENCY_RANDOM, 0);
      measure_rate(200, window, rate);
      $display("FIGURE shared_alternating_flits_per_cycle %0.4f", rate);
      if (rate < 1.5) fail("two ingresses alternating over a shared egress fell below 1.5 flits per cycle");
      stop_streams();
      settle();

      // every ingress alternating within a pair of egresses, in step
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_ALTERNATE, i, i ^ 1, URGENCY_RANDOM, 0);
      wait_cycles(200);
      for (int j = 0; j < PORTS; j++) start_count[j] = bench_flits_out[j];
      wait_cycles(window);
      total = 0;
      for (int j = 0; j < PORTS; j++) total += bench_flits_out[j] - start_count[j];
      $display("FIGURE alternating_all_throughput_flits_per_cycle %0.4f", real'(total) / real'(window));
      if (real'(total) / real'(window) < 7.9) fail("eight alternating ingresses fell below 7.9 flits per cycle");
      stop_streams();
      settle();
    endtask

    static task automatic measure_pressure(int ingress, int egress, int value, output int latency);
      longint start = cycle;
      egr_pressure[egress] = 2'(value);
      latency = -1;
      for (int k = 1; k <= 20; k++) begin
        @(negedge core_clk);
        if (pressure_now[ingress] === 2'(value)) begin
          latency = int'(pressure_change_cycle[ingress] - start);
          break;
        end
      end
    endtask

    static task automatic expect_pressure(int ingress, int value, string label);
      int floor = floor_now(ingress);
      if (floor > value) value = floor;
      if (pressure_now[ingress] !== 2'(value))
        fail($sformatf("%s: ingress %0d pressure %0d, expected %0d", label, ingress, pressure_now[ingress], value));
    endtask

    static task automatic run_destinations();
      real rate;
      real lowest = 8.0;
      start_up();

      // two ingresses, each flit drawn for one of two egresses
      for (int i = 0; i < 2; i++) start_stream(i, STREAM_RANDOM, 0, 2, URGENCY_FIXED, 0);
      wait_cycles(400);
      stop_streams();
      drain_flits(2000);
      settle();

      // Ingresses 1 to 7 send one flit in eight to egress 0 and the rest to their own egress. The rate depends
      // on the state that each trial starts from, so three trials are taken and the lowest is reported.
      for (int trial = 0; trial < 3; trial++) begin
        for (int i = 1; i < PORTS; i++) start_stream(i, STREAM_SHARE, 0, i, (trial < 2) ? URGENCY_FIXED : URGENCY_RANDOM, 2);
        measure_rate(300, 2000, rate);
        note($sformatf("one in eight, trial %0d: %0.4f flits per cycle", trial, rate));
        if (rate < lowest) lowest = rate;
        if (rate < 6.5)
          fail($sformatf("one flit in eight to a shared egress held the switch at %0.4f flits per cycle in trial %0d", rate,
                         trial));
        stop_streams();
        drain_flits(2000);
        settle();
      end
      $display("FIGURE one_in_eight_flits_per_cycle %0.4f", lowest);

      // every ingress, each flit drawn for any egress, at full rate
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, PORTS, URGENCY_RANDOM, 0);
      latency_max = 0;
      measure_rate(300, 2000, rate);
      $display("FIGURE random_flits_per_cycle %0.4f", rate);
      $display("FIGURE random_latency_max_cycles %0d", latency_max);
      stop_streams();
      drain_flits(2000);
      settle();
      check_counters_plain();
    endtask

    static task automatic run_pressure();
      int worst = 0;
      int latency;
      int values [$] = '{2, 3, 1, 0, 3, 0, 1, 2, 0};
      int promoted [PORTS];
      int stalls [PORTS];

      start_up();
      zero_load_probe(2);

      // idle queues show no pressure
      wait_cycles(10);
      for (int i = 0; i < PORTS; i++) expect_pressure(i, 0, "idle");

      // Every egress's level reaches every ingress whose head waits on it, through both sideband bits. The
      // streams are urgency 0, so nothing blocked adds a level.
      for (int shift = 0; shift < PORTS; shift++) begin
        settle();
        for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_FIXED, (i + shift) % PORTS, 0, URGENCY_FIXED, 0);
        wait_cycles(20);
        for (int step = 0; step < 4; step++) begin
          for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'((j + shift + step) % 4);
          wait_cycles(PRESSURE_LIMIT + 1);
          for (int i = 0; i < PORTS; i++)
            expect_pressure(i, int'(egr_pressure[(i + shift) % PORTS]), $sformatf("egress %0d level", (i + shift) % PORTS));
        end
        for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'd0;
        stop_streams();
      end
      settle();

      // ingress 3 waits on egress 2 behind an urgency-7 stream from ingress 7
      start_stream(7, STREAM_FIXED, 2, 0, URGENCY_FIXED, 7);
      wait_cycles(50);
      for (int q = 0; q < 12; q++) offer(3, 2, 0);
      wait_cycles(60);
      if (expect_queue[3][2].size() < 2) fail("ingress 3 was not held behind the urgency-7 stream");
      expect_pressure(3, 0, "held at urgency 0");
      foreach (values[k]) begin
        measure_pressure(3, 2, values[k], latency);
        if (latency < 0) fail($sformatf("egress pressure %0d never reached ingress 3", values[k]));
        else if (latency > worst) worst = latency;
        wait_cycles(12);
        for (int i = 0; i < PORTS; i++) if (i != 3 && i != 7) expect_pressure(i, 0, "empty queue");
      end
      $display("FIGURE pressure_latency_cycles %0d", worst);
      if (worst > PRESSURE_LIMIT) fail($sformatf("pressure took %0d cycles to reach the ingress", worst));

      // blocked urgency against the thresholds
      egr_pressure[2] = 2'd0;
      offer(3, 2, 5);
      wait_cycles(40);
      expect_pressure(3, 2, "blocked urgency 5, thresholds 2 4 6");
      ring_write(REG_THRESH, {23'h0, 3'd7, 3'd6, 3'd6});
      wait_config();
      wait_cycles(10);
      expect_pressure(3, 0, "blocked urgency 5, thresholds 6 6 7");
      ring_write(REG_THRESH, {23'h0, 3'd5, 3'd2, 3'd1});
      wait_config();
      wait_cycles(10);
      expect_pressure(3, 3, "blocked urgency 5, thresholds 1 2 5");
      ring_write(REG_MAP + 8'd3, map_entry(IDENTITY_MAP, 5, 0));
      ring_write(REG_THRESH, {23'h0, DEFAULT_THRESH});
      wait_config();
      wait_cycles(10);
      expect_pressure(3, 2, "queued flit keeps the urgency mapped on arrival");
      ring_write(REG_MAP + 8'd3, {8'h0, IDENTITY_MAP});
      wait_config();
      stop_streams();
      settle();

      // promotion: urgency 6 behind six urgency-1 flits wins against urgency 4
      read_counters();
      for (int i = 0; i < PORTS; i++) begin
        promoted[i] = int'(counter_value[8+i]);
        stalls[i] = int'(counter_value[24+i]);
      end
      start_stream(7, STREAM_FIXED, 2, 0, URGENCY_FIXED, 7);
      wait_cycles(50);
      for (int q = 0; q < 6; q++) offer(3, 2, 1);
      offer(3, 2, 6);
      for (int q = 0; q < 16; q++) offer(4, 2, 4);
      wait_cycles(60);
      delivery_log[2].delete();
      log_on[2] = 1'b1;
      stop_streams();
      drain_flits();
      log_on[2] = 1'b0;

      // the urgency-7 stream beat both, so its end opens the contest; ingress 3 holds urgency 6 throughout
      begin
        int order [$];
        int level [$];
        for (int k = 0; k < delivery_log[2].size(); k++)
          if (delivery_log[2][k].ingress != 3'd7) begin
            order.push_back(int'(delivery_log[2][k].ingress));
            level.push_back((delivery_log[2][k].ingress == 3'd3) ? 6 : 4);
          end
        if (order.size() != 23) fail($sformatf("promotion: %0d of 23 flits came out", order.size()));
        check_classes(order, level, "promotion");
      end
      settle();
      promoted[3] += 6;
      check_counters(promoted, stalls);

      // credit starvation raises the pressure to 3
      drain_enable[5] = 1'b0;
      for (int q = 0; q < 90; q++) offer(1, 5, 0);
      wait_output_stops(5, 40);
      wait_cycles(10);
      expect_pressure(1, 3, "credit starvation");
      expect_pressure(0, 0, "empty queue");
      drain_enable[5] = 1'b1;
      settle();
      expect_pressure(1, 0, "drained");

      floor_pressure_test();
    endtask

    static task automatic run_core_reset();
      int promoted_zero [PORTS] = '{default: 0};

      start_up();
      zero_load_probe(2);

      // a programmed map
      ring_write(REG_MAP + 8'd3, map_entry(IDENTITY_MAP, 1, 7));
      wait_config();
      expect_winner(3, 1, 4, 5, 6, "programmed map");

      // core reset in mid-traffic, with a snapshot taken before it
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 80);
      for (int j = 0; j < PORTS; j++) credit_delay[j] = 1 + random_below(12);
      wait_cycles(100);
      read_counters();
      wait_cycles(100);
      assert_core_reset();
      stop_streams();
      offer(0, 3, 2);                   // offered in the first cycle ingress 0 holds a credit
      offer(5, 0, 2);
      begin
        logic [31:0] value;
        ring_read(REG_ID, value);
        ring_read(REG_MAP + 8'd3, value);
      end
      wait_cycles(random_below(6));
      release_core();
      note($sformatf("core reset dropped %0d queued flits", dropped_flits));
      wait_ready();
      settle();
      for (int i = 1; i < PORTS; i++)
        if (i != 5 && up_last_initial_pulse[i] - up_first_pulse[i] != QUEUE_CREDITS - 1)
          fail($sformatf("ingress %0d returned its 64 credits over %0d cycles", i,
                         up_last_initial_pulse[i] - up_first_pulse[i] + 1));
      note($sformatf("credit return began %0d cycles after the reset pin rose", up_first_pulse[1] - core_release_cycle));

      // the snapshot taken before the reset still reads back
      read_snapshot(snapshot_value);
      for (int k = 0; k < 32; k++)
        if (snapshot_value[k] !== counter_value[k])
          fail($sformatf("counter address %h reads %0d after a core reset, the last snapshot held %0d", REG_FLITS_IN + 8'(k),
                         snapshot_value[k], counter_value[k]));
      check_counters(promoted_zero, promoted_zero);
      begin
        logic [31:0] value;
        ring_read(REG_MAP + 8'd3, value);
      end
      expect_winner(3, 1, 4, 5, 6, "map reloaded after a core reset");
      expect_winner(3, 2, 4, 5, 6, "map reloaded after a core reset");

      // traffic resumes
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 80);
      wait_cycles(300);
      stop_streams();
      settle();

      // A core reset while the ring is held in reset. The ring in reset counts as config ready, so the credits
      // come back after the start delay and traffic runs on the defaults.
      ring_sync();
      assert_ring_reset(1.7);
      repeat (3) ring_sync();
      core_reset(8);
      use_map = '{default: IDENTITY_MAP};
      use_thresh = DEFAULT_THRESH;
      wait_ready(400);
      for (int i = 0; i < PORTS; i++) begin
        longint first = up_first_pulse[i] - core_release_cycle;
        if (up_pulses[i] < QUEUE_CREDITS)
          fail($sformatf("ingress %0d returned %0d credits with the ring held in reset", i, up_pulses[i]));
        else if (first > RELEASE_EDGES + CREDIT_START_DELAY + 2 + READY_SLACK)
          fail($sformatf("ingress %0d began its credits %0d cycles after the reset pin rose, with the ring in reset", i, first));
      end
      note($sformatf("with the ring in reset, credit return began %0d cycles after the reset pin rose",
                     up_first_pulse[1] - core_release_cycle));
      expect_winner(3, 1, 4, 5, 6, "defaults in use with the ring in reset");
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 80);
      wait_cycles(200);
      stop_streams();
      settle();

      // the ring copies once released, and a later write takes effect
      ring_sync();
      release_ring();
      wait_config();
      expect_winner(3, 1, 4, 5, 6, "defaults after the ring is released");
      ring_write(REG_MAP + 8'd3, map_entry(IDENTITY_MAP, 1, 7));
      wait_config();
      expect_winner(3, 1, 4, 5, 6, "map written after both resets");

      floor_core_reset_test();
    endtask

    static task automatic run_ring_reset();
      logic [31:0] value;
      int ticket;
      int ignored;

      start_up();
      zero_load_probe(5);

      ring_write(REG_MAP + 8'd2, map_entry(IDENTITY_MAP, 0, 7));
      ring_write(REG_THRESH, {23'h0, 3'd7, 3'd5, 3'd3});
      wait_config();
      expect_winner(2, 0, 6, 3, 4, "programmed map");

      // ring reset in mid-traffic
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 70);
      ring_background_percent = 60;
      wait_cycles(300);
      ring_background_percent = 0;
      read_counters();
      repeat (3) ring_sync();
      ring_reset(4 + random_below(4));

      // one message while the node is still in reset, one in its first cycle out of it
      ring_issue_raw({RING_ID, OP_WRITE, REG_MAP + 8'd7, 32'h0012_3456}, '0, ignored, ring_release_cycle + 1, 1'b0);
      ring_issue(OP_READ, REG_ID, 0, ticket, ring_release_cycle + RELEASE_EDGES);
      ring_wait(ticket);

      // no snapshot since the ring reset, so the counters read 0
      read_snapshot(snapshot_value);
      for (int k = 0; k < 32; k++)
        if (snapshot_value[k] !== 32'h0)
          fail($sformatf("counter address %h reads %0d before the first snapshot after a ring reset (%0d before the reset)",
                         REG_FLITS_IN + 8'(k), snapshot_value[k], counter_value[k]));
      for (int k = 0; k < PORTS; k++) ring_read(REG_MAP + 8'(k), value);
      ring_read(REG_THRESH, value);
      ring_background_percent = 30;
      wait_cycles(300);
      ring_background_percent = 0;
      stop_streams();
      settle();
      check_counters_plain();
      expect_winner(2, 0, 6, 3, 4, "map in use after a ring reset");

      // the next write transfers the whole working set, now defaults but for the write
      ring_write(REG_MAP + 8'd5, map_entry(IDENTITY_MAP, 7, 0));
      wait_config();
      expect_winner(2, 0, 6, 3, 4, "defaults after the next write");

      floor_ring_reset_test();
    endtask

    static task automatic run_reset_skew();
      int skews [$] = '{-32, -31, -17, -1, 0, 1, 15, 31};
      start_up();
      for (int trial = 0; trial < 4; trial++) begin
        settle();
        for (int j = 0; j < PORTS; j++)
          credit_skew[j] = (trial < 2) ? skews[(j + 3 * trial) % PORTS] : random_below(64) - 32;
        core_reset(3 + random_below(10));
        wait_ready();
        for (int j = 0; j < PORTS; j++) drain_enable[j] = 1'b0;
        for (int i = 0; i < PORTS; i++) for (int q = 0; q < 80; q++) offer(i, (i + trial) % PORTS, 0);
        for (int j = 0; j < PORTS; j++) wait_output_stops(j, 40);
        for (int j = 0; j < PORTS; j++)
          if (down_buffer[j] != DOWNSTREAM_CREDITS)
            fail($sformatf("skew %0d: egress %0d sent %0d flits on 64 credits", credit_skew[j], j, down_buffer[j]));
        for (int j = 0; j < PORTS; j++) drain_enable[j] = 1'b1;
        settle();
      end
      for (int j = 0; j < PORTS; j++) credit_skew[j] = 0;
    endtask

    // each map entry is read by racing it against a reference flit at mapped urgency 3
    static task automatic probe_map(int ingress, int reference, int egress, output logic [7:0] wins);
      int winner;
      for (int raw = 0; raw < 8; raw++) begin
        probe_pair(ingress, raw, reference, 3, egress, winner);
        wins[raw] = (winner == ingress);
      end
    endtask

    static task automatic run_ring_reset_write();
      logic [23:0] patterns [2];
      logic [7:0] expected_wins [2];
      logic [7:0] wins;
      int current;
      int outcome_old = 0;
      int outcome_new = 0;
      patterns[0] = map_pattern(7, 0);
      patterns[1] = map_pattern(0, 7);
      expected_wins[0] = 8'b0101_0101;
      expected_wins[1] = 8'b1010_1010;

      start_up();
      ring_write(REG_MAP + 8'd2, {8'h0, patterns[0]});
      wait_config();
      probe_map(2, 6, 4, wins);
      if (wins != expected_wins[0]) fail($sformatf("programmed map reads back by arbitration as %b", wins));
      current = 0;

      for (int trial = 0; trial < 10; trial++) begin
        int ticket;
        int next = 1 - current;
        real delay = real'(random_below(90000)) / 1000.0;
        ring_sync();
        ring_issue(OP_WRITE, REG_MAP + 8'd2, {8'h0, patterns[next]}, ticket);
        fork
          ring_wait(ticket);
          begin
            assert_ring_reset(delay);
            repeat (2 + random_below(3)) @(negedge ring_clk);
            release_ring();
          end
        join
        repeat (12) ring_sync();
        begin
          logic [31:0] value;
          ring_read(REG_MAP + 8'd2, value);
        end
        probe_map(2, 6, 4, wins);
        if (wins == expected_wins[current]) outcome_old++;
        else if (wins == expected_wins[next]) begin
          outcome_new++;
          current = next;
        end else
          fail($sformatf("trial %0d, reset %0.3f ns after the write: map in use is a mixture (%b)", trial, delay, wins));
        use_map[2] = patterns[current];
      end
      note($sformatf("ring reset during a map write: %0d kept the old map, %0d took the new one", outcome_old, outcome_new));
    endtask

    static task automatic run_config();
      logic [31:0] value;
      int ticket [8];
      int stalls [PORTS];
      int promoted [PORTS];
      longint lower [32];
      longint upper [32];
      longint stall_start [PORTS];
      int deep_urgency [2] = '{7, 0};

      start_up();
      zero_load_probe(7);

      // register map
      ring_read(REG_ID, value);
      for (int k = 0; k < PORTS; k++) ring_read(REG_MAP + 8'(k), value);
      ring_read(REG_THRESH, value);
      ring_read(REG_CTRL, value);
      ring_read(REG_STATUS, value);
      ring_read(8'h0C, value);
      ring_read(8'h30, value);
      ring_read(8'hFF, value);
      ring_write(REG_ID, 32'h1234_5678);
      ring_write(REG_STATUS, 32'hFFFF_FFFF);
      ring_write(8'h0F, 32'hFFFF_FFFF);
      ring_write(REG_FLITS_IN + 8'd1, 32'hFFFF_FFFF);
      ring_write(REG_MAP + 8'd6, 32'hFFFF_FFFF);
      ring_write(REG_THRESH, 32'hFFFF_FFFF);
      ring_write(REG_MAP + 8'd6, {8'h0, IDENTITY_MAP});
      ring_write(REG_THRESH, {23'h0, DEFAULT_THRESH});
      wait_config();

      // STATUS is busy from the ring edge that performs the write
      ring_sync();
      ring_issue(OP_WRITE, REG_MAP + 8'd6, {8'h0, IDENTITY_MAP}, ticket[0]);
      ring_issue(OP_READ, REG_STATUS, 0, ticket[1]);
      ring_wait(ticket[0]);
      ring_wait(ticket[1]);
      if (ring_result[ticket[1]][1] !== 1'b1) fail("STATUS read right behind a map write shows no transfer busy");
      wait_config();

      // forwarding, and own messages back to back
      ring_sync();
      ring_issue_raw({6'd9, OP_WRITE, REG_MAP, 32'h0000_0000}, {6'd9, OP_WRITE, REG_MAP, 32'h0000_0000}, ticket[0]);
      ring_issue_raw({RING_ID, OP_RESPONSE, REG_MAP, 32'h0000_0001}, {RING_ID, OP_RESPONSE, REG_MAP, 32'h0000_0001}, ticket[1]);
      ring_issue_raw({RING_ID, OP_OTHER, REG_MAP, 32'h0000_0002}, {RING_ID, OP_OTHER, REG_MAP, 32'h0000_0002}, ticket[2]);
      ring_issue(OP_READ, REG_ID, 0, ticket[3]);
      ring_issue_raw({6'd4, OP_READ, REG_ID, 32'hDEAD_BEEF}, {6'd4, OP_READ, REG_ID, 32'hDEAD_BEEF}, ticket[4]);
      ring_issue(OP_WRITE, REG_MAP + 8'd1, {8'h0, IDENTITY_MAP}, ticket[5]);
      ring_issue(OP_READ, REG_MAP + 8'd1, 0, ticket[6]);
      ring_issue_raw({6'd63, OP_RESPONSE, 8'h55, 32'hAAAA_5555}, {6'd63, OP_RESPONSE, 8'h55, 32'hAAAA_5555}, ticket[7]);
      for (int k = 0; k < 8; k++) ring_wait(ticket[k]);
      ring_background_percent = 70;
      repeat (40) ring_sync();
      ring_background_percent = 0;
      wait_config();

      // configuration written during traffic, with downstreams stopping and restarting
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 75);
      for (int j = 0; j < PORTS; j++) begin
        credit_delay[j] = 1 + random_below(16);
        drain_percent[j] = (j < 4) ? 80 + random_below(21) : 100;
      end
      ring_background_percent = 20;
      for (int round = 0; round < 4; round++) begin
        for (int k = 0; k < PORTS; k++) begin
          logic [23:0] map;
          for (int raw = 0; raw < 8; raw++) map[3*raw +: 3] = 3'(random_below(8));
          ring_write(REG_MAP + 8'(k), {8'h0, map});
        end
        ring_write(REG_THRESH, {23'h0, 9'(random32())});
        drain_enable[round] = 1'b0;
        wait_cycles(120);
        drain_enable[round] = 1'b1;
        wait_cycles(60);
      end
      ring_background_percent = 0;
      for (int k = 0; k < PORTS; k++) ring_write(REG_MAP + 8'(k), {8'h0, IDENTITY_MAP});
      ring_write(REG_THRESH, {23'h0, DEFAULT_THRESH});
      wait_config();
      stop_streams();
      settle();
      for (int j = 0; j < PORTS; j++) begin
        credit_delay[j] = 2;
        drain_percent[j] = 100;
      end
      check_counters_plain();
      for (int j = 4; j < PORTS; j++)
        if (counter_value[24+j] !== 32'h0) fail($sformatf("STALLS_%0d counted %0d cycles, its credits never ran out", j, counter_value[24+j]));
      expect_winner(1, 2, 5, 6, 0, "map restored after writes in traffic");

      // snapshot during traffic, and a counter read while the snapshot is busy
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 90);
      wait_cycles(200);
      ring_sync();
      ring_issue(OP_WRITE, REG_CTRL, 32'h1, ticket[0]);
      ring_issue(OP_READ, REG_STATUS, 0, ticket[2]);
      ring_issue(OP_READ, REG_FLITS_IN, 0, ticket[1]);
      ring_wait(ticket[0]);
      ring_wait(ticket[2]);
      ring_wait(ticket[1]);
      if (ring_result[ticket[2]][0] !== 1'b1) fail("STATUS read right behind a CTRL write shows no snapshot busy");
      if (ring_result[ticket[1]] !== 32'h0)
        fail($sformatf("FLITS_IN_0 read %0d while the snapshot was busy", ring_result[ticket[1]]));
      repeat (10) ring_sync();
      @(negedge core_clk);
      for (int n = 0; n < PORTS; n++) begin
        lower[n] = bench_flits_in[n];
        lower[16+n] = bench_flits_out[n];
      end
      read_counters();
      for (int n = 0; n < PORTS; n++) begin
        upper[n] = bench_flits_in[n];
        upper[16+n] = bench_flits_out[n];
      end
      for (int n = 0; n < PORTS; n++) begin
        if (longint'(counter_value[n]) < lower[n] || longint'(counter_value[n]) > upper[n])
          fail($sformatf("FLITS_IN_%0d snapshot %0d outside %0d..%0d", n, counter_value[n], lower[n], upper[n]));
        if (longint'(counter_value[16+n]) < lower[16+n] || longint'(counter_value[16+n]) > upper[16+n])
          fail($sformatf("FLITS_OUT_%0d snapshot %0d outside %0d..%0d", n, counter_value[16+n], lower[16+n], upper[16+n]));
      end
      stop_streams();
      settle();

      // Full queues on every ingress: 64 credits in the downstream buffer, staging full, 64 flits queued. A
      // uniform queue promotes nothing, first at urgency 7 and then at 0 behind it, so every descriptor and
      // tail count of every ingress carries both values.
      foreach (deep_urgency[round]) begin
        read_counters();
        for (int n = 0; n < PORTS; n++) begin
          stalls[n] = int'(counter_value[24+n]);
          promoted[n] = int'(counter_value[8+n]);
        end
        for (int j = 0; j < PORTS; j++) begin
          credit_delay[j] = 1;
          drain_enable[j] = 1'b0;
        end
        for (int i = 0; i < PORTS; i++) for (int q = 0; q < 150; q++) offer(i, (i + 3) % PORTS, deep_urgency[round]);
        for (int j = 0; j < PORTS; j++) wait_output_stops(j, 60);
        wait_cycles(40);
        for (int j = 0; j < PORTS; j++) begin
          watch_restart[j] = 1'b1;
          stall_start[j] = zero_credit_cycle[j];
          if (down_buffer[j] != DOWNSTREAM_CREDITS) fail($sformatf("egress %0d passed %0d flits on 64 credits", j, down_buffer[j]));
        end
        for (int i = 0; i < PORTS; i++) begin
          if (up_credits[i] != 0) fail($sformatf("ingress %0d with a full queue left %0d credits upstream", i, up_credits[i]));
          if (expect_queue[i][(i + 3) % PORTS].size() != QUEUE_CREDITS + STAGE_DEPTH)
            fail($sformatf("ingress %0d and egress %0d hold %0d flits, expected 64 queued and 6 staged", i, (i + 3) % PORTS,
                           expect_queue[i][(i + 3) % PORTS].size()));
          if (offer_queue[i].size() != 150 - 2 * QUEUE_CREDITS - STAGE_DEPTH)
            fail($sformatf("%0d flits accepted into a full switch at ingress %0d", 150 - offer_queue[i].size(), i));
          expect_pressure(i, 3, "full queue behind a starved egress");
        end
        for (int j = 0; j < PORTS; j++) drain_enable[j] = 1'b1;
        settle();
        read_counters();
        for (int j = 0; j < PORTS; j++) begin
          longint estimate = restart_pulse_cycle[j] - stall_start[j] + 1;
          longint grown = longint'(counter_value[24+j] - 32'(stalls[j]));
          credit_delay[j] = 2;
          if (grown < estimate - 3 || grown > estimate + 3)
            fail($sformatf("STALLS_%0d grew by %0d, the egress held a flit without a credit for about %0d cycles", j, grown,
                           estimate));
        end
        for (int i = 0; i < PORTS; i++)
          if (counter_value[8+i] !== 32'(promoted[i]))
            fail($sformatf("PROMOTED_%0d grew by %0d on a uniform queue of urgency %0d", i, counter_value[8+i] - 32'(promoted[i]),
                           deep_urgency[round]));
      end

      floor_register_test();
      floor_traffic_test();
    endtask

    static task automatic run_random();
      start_up();
      zero_load_probe(random_below(8));
      for (int round = 0; round < 5; round++) begin
        for (int i = 0; i < PORTS; i++)
          start_stream(i, 1 + random_below(4), random_below(PORTS), random_below(PORTS),
                       random_below(2), random_below(8), random_below(3), 30 + random_below(71));
        for (int i = 0; i < PORTS; i++)
          note($sformatf("ingress %0d stream kind %0d to %0d and %0d, urgency kind %0d level %0d, gap %0d, load %0d%%", i,
                         stream_mode[i], stream_dest[i], stream_second[i], stream_urgency_mode[i], stream_urgency[i],
                         stream_gap[i], stream_percent[i]));
        for (int j = 0; j < PORTS; j++) begin
          credit_delay[j] = random_below(20);
          drain_percent[j] = 50 + random_below(51);
          egr_pressure[j] = 2'(random_below(4));
        end
        ring_background_percent = random_below(50);
        for (int step = 0; step < 8; step++) begin
          int pick = random_below(PORTS);
          case (random_below(4))
            0: begin
              drain_enable[pick] = ~drain_enable[pick];
              note($sformatf("downstream %0d drain %s", pick, drain_enable[pick] ? "on" : "off"));
            end
            1: begin
              return_enable[pick] = ~return_enable[pick];
              note($sformatf("downstream %0d credit return %s", pick, return_enable[pick] ? "on" : "off"));
            end
            2: begin
              logic [23:0] map;
              for (int raw = 0; raw < 8; raw++) map[3*raw +: 3] = 3'(random_below(8));
              note($sformatf("urgency map %0d set to %h", pick, map));
              ring_write(REG_MAP + 8'(pick), {8'h0, map});
            end
            default: egr_pressure[pick] = 2'(random_below(4));
          endcase
          wait_cycles(40 + random_below(80));
        end
        for (int j = 0; j < PORTS; j++) begin
          drain_enable[j] = 1'b1;
          return_enable[j] = 1'b1;
        end
      end
      ring_background_percent = 0;
      stop_streams();
      settle();
      for (int j = 0; j < PORTS; j++) begin
        egr_pressure[j] = 2'd0;
        credit_delay[j] = 2;
        drain_percent[j] = 100;
      end
      wait_config();
      check_counters_plain();
    endtask

    // PRESSURE FLOOR TESTS (RELEASE 1.2)
    // PRESS_FLOOR beside the unmapped 0x0D: reset value, unused bits, write responses and the transfer it starts
    static task automatic floor_register_test();
      logic [31:0] value;
      int ticket [2];

      ring_read(REG_PRESS_FLOOR, value);
      ring_write(REG_PRESS_FLOOR, 32'hFFFF_FFFF);
      ring_read(REG_PRESS_FLOOR, value);
      ring_write(8'h0D, 32'hFFFF_FFFF);
      ring_read(8'h0D, value);
      ring_read(8'h0E, value);
      ring_read(8'h0F, value);
      ring_write(8'h4C, 32'hFFFF_FFFF);
      ring_read(8'h4C, value);
      ring_read(8'h8C, value);
      ring_write(REG_MAP + 8'd4, {8'h0, IDENTITY_MAP});
      ring_write(REG_THRESH, {23'h0, DEFAULT_THRESH});
      ring_read(REG_PRESS_FLOOR, value);
      ring_read(REG_ID, value);
      ring_read(REG_CTRL, value);
      ring_write(REG_PRESS_FLOOR, 32'hA5A5_C396);
      ring_read(REG_PRESS_FLOOR, value);
      wait_config();
      wait_cycles(8);
      floor_expect_all("floor of an empty ingress");

      // STATUS is busy from the ring edge that performs a floor write
      ring_sync();
      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h5A5A_1B6C, ticket[0]);
      ring_issue(OP_READ, REG_STATUS, 0, ticket[1]);
      ring_wait(ticket[0]);
      ring_wait(ticket[1]);
      if (ring_result[ticket[1]][1] !== 1'b1) fail("STATUS read right behind a PRESS_FLOOR write shows no transfer busy");
      wait_config();
      wait_cycles(8);
      floor_expect_all("floor of an empty ingress");
      ring_write(REG_PRESS_FLOOR, 32'h0);
      wait_config();
      wait_cycles(8);
      floor_expect_all("floors cleared");
    endtask

    // floors written in traffic beside thresholds, with idle gaps on half the ingresses
    static task automatic floor_traffic_test();
      for (int i = 0; i < PORTS; i++)
        start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, (i < 4) ? 0 : 16, (i < 4) ? 70 : 100);
      for (int round = 0; round < 6; round++) begin
        for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'(random_below(4));
        ring_write(REG_PRESS_FLOOR, random32());
        if (round % 2 == 1) ring_write(REG_THRESH, {23'h0, 9'(random32())});
        wait_cycles(80 + random_below(80));
      end
      for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'd0;
      ring_write(REG_THRESH, {23'h0, DEFAULT_THRESH});
      ring_write(REG_PRESS_FLOOR, 32'h0);
      wait_config();
      stop_streams();
      settle();
      wait_cycles(8);
      floor_expect_all("floors cleared after traffic");
      if (floor_empty_checks == 0) fail("the pressure of an empty ingress was never checked");
    endtask

    static task automatic floor_pressure_test();
      logic [15:0] sets [$];
      longint gap;
      longint start;
      longint stamps [$];
      int promoted_before;
      int old_flits;
      int ticket [3];

      // a floor on every empty ingress
      settle();
      ring_write(REG_PRESS_FLOOR, 32'h0000_E4E4);
      wait_config();
      wait_cycles(8);
      floor_expect_all("floor of an empty ingress");

      // A floor write two ring edges after another, while the transfer copy holds the first and the core has
      // not yet copied it. The transfer under way carries the set loaded at its start, and the written set
      // follows with the next one. The distance between the two copies places the stream below.
      floor_trace_start();
      ring_sync();
      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_3939, ticket[0]);
      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_4E4E, ticket[1], ring_cycle + 3);
      ring_wait(ticket[0]);
      ring_wait(ticket[1]);
      wait_config();
      wait_cycles(4);
      sets = '{16'hE4E4, 16'h3939, 16'h4E4E};
      floor_check_trace(sets, 8'hFF, "floor write during a transfer");
      gap = (floor_edges.size() == 2) ? floor_edges[1] - floor_edges[0] : 64;
      note($sformatf("floor copies %0d cycles apart", gap));

      // A floor write one ring edge after another, at the edge that loads the transfer copy, misses that copy.
      floor_trace_start();
      ring_sync();
      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_9393, ticket[0]);
      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_E4E4, ticket[1], ring_cycle + 2);
      ring_wait(ticket[0]);
      ring_wait(ticket[1]);
      wait_config();
      wait_cycles(4);
      sets = '{16'h4E4E, 16'h9393, 16'hE4E4};
      floor_check_trace(sets, 8'hFF, "floor write at the edge that loads the transfer copy");

      // EC-3: the copy edge L is where the map of ingress 3 changes for the flits it takes. Egress 2 is full
      // and stalled, so ingress 3 holds one flit per cycle around L, mapped 1 before it and 7 after it. Every
      // flit ahead of a remapped one is sent promoted, so PROMOTED_3 counts the flits taken up to L, and the
      // empty ingresses must show the new floors after edge L+2.
      settle();
      drain_enable[2] = 1'b0;
      for (int k = 0; k < DOWNSTREAM_CREDITS + STAGE_DEPTH + 4; k++) offer(5, 2, 0);
      wait_output_stops(2, 40);
      read_counters();
      promoted_before = int'(counter_value[8+3]);
      floor_trace_start();
      ring_sync();
      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_4E4E, ticket[0]);
      ring_issue(OP_WRITE, REG_MAP + 8'd3, {8'h0, map_entry(IDENTITY_MAP, 1, 7)}, ticket[1], ring_cycle + 4);
      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_9393, ticket[2], ring_cycle + 5);
      for (int k = 0; k < 400 && floor_trace_value[0].size() < 2; k++) wait_cycles(1);
      start = cycle + 1;
      if (floor_trace_value[0].size() >= 2 && floor_trace_edge[0][1] + gap - FLOOR_STREAM / 2 > start)
        start = floor_trace_edge[0][1] + gap - FLOOR_STREAM / 2;
      for (int q = 0; q < FLOOR_STREAM; q++) offer(3, 2, 1, start);
      for (int k = 0; k < 3; k++) ring_wait(ticket[k]);
      wait_config();
      wait_cycles(FLOOR_STREAM);
      sets = '{16'hE4E4, 16'h4E4E, 16'h9393};
      floor_check_trace(sets, 8'hD7, "floor and map in one transfer");
      foreach (expect_queue[3][2][k]) stamps.push_back(longint'(expect_queue[3][2][k].stamp));
      if (stamps.size() != FLOOR_STREAM || stamps[FLOOR_STREAM-1] != stamps[0] + FLOOR_STREAM - 1)
        fail($sformatf("EC-3: ingress 3 took %0d flits, not one per cycle", stamps.size()));
      ring_write(REG_MAP + 8'd3, {8'h0, IDENTITY_MAP});
      wait_config();
      drain_enable[2] = 1'b1;
      drain_flits();
      settle();
      read_counters();
      old_flits = int'(counter_value[8+3]) - promoted_before;
      if (old_flits <= 0 || old_flits >= FLOOR_STREAM || floor_edges.size() != 2)
        fail($sformatf("EC-3: the copy edge is not within the stream (%0d of %0d flits took the old map)", old_flits,
                       FLOOR_STREAM));
      else if (floor_edges[1] != stamps[0] + old_flits + FLOOR_PIN_EDGES)
        fail($sformatf("EC-3: copy edge %0d (first new map at the flit driven from edge %0d), floors shown after edge %0d instead of %0d",
                       stamps[0] + old_flits, stamps[0] + old_flits, floor_edges[1],
                       stamps[0] + old_flits + FLOOR_PIN_EDGES));
      else note($sformatf("EC-3: copy edge %0d, floors shown after edge %0d", stamps[0] + old_flits, floor_edges[1]));

      // every egress level against every floor, written in traffic
      for (int shift = 0; shift < 4; shift++) begin
        logic [15:0] floors;
        for (int i = 0; i < PORTS; i++) floors[2*i +: 2] = 2'((i + shift) % 4);
        settle();
        for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_FIXED, (i + shift) % PORTS, 0, URGENCY_FIXED, 0);
        wait_cycles(20);
        ring_write(REG_PRESS_FLOOR, {16'h0, floors});
        wait_config();
        for (int step = 0; step < 4; step++) begin
          for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'((j + shift + step) % 4);
          wait_cycles(PRESSURE_LIMIT + 1);
          for (int i = 0; i < PORTS; i++)
            expect_pressure(i, int'(egr_pressure[(i + shift) % PORTS]), $sformatf("egress %0d level over floors %h",
                            (i + shift) % PORTS, floors));
        end
        for (int j = 0; j < PORTS; j++) egr_pressure[j] = 2'd0;
        stop_streams();
      end
      settle();

      // EC-4: ingress 3 waits on egress 2 behind an urgency-7 stream, under floors 2, 1 and 3
      start_stream(7, STREAM_FIXED, 2, 0, URGENCY_FIXED, 7);
      wait_cycles(50);
      for (int q = 0; q < 12; q++) offer(3, 2, 0);
      wait_cycles(60);
      if (expect_queue[3][2].size() < 2) fail("ingress 3 was not held behind the urgency-7 stream");
      sets = '{16'h5595, 16'hFF7F, 16'hAAEA};
      foreach (sets[k]) begin
        int levels [$] = '{1, 3, 0, 2, 3, 1, 2, 0, 3, 0};
        ring_write(REG_PRESS_FLOOR, {16'h0, sets[k]});
        wait_config();
        wait_cycles(8);
        expect_pressure(3, 0, "held at urgency 0 under a floor");
        foreach (levels[n]) floor_level_step(3, 2, levels[n], $sformatf("floors %h", sets[k]));
      end
      $display("FIGURE floor_pressure_latency_cycles %0d", floor_worst);

      // blocked urgency 5 gives level 2 under the default thresholds, against each floor
      egr_pressure[2] = 2'd0;
      offer(3, 2, 5);
      wait_cycles(40);
      for (int f = 3; f >= 0; f--) begin
        ring_write(REG_PRESS_FLOOR, {16'h0, 8'h0, 2'(f), 6'h0});
        wait_config();
        wait_cycles(10);
        expect_pressure(3, 2, $sformatf("blocked urgency 5 under floor %0d", f));
      end
      stop_streams();
      settle();
      wait_cycles(8);
      floor_expect_all("floors cleared");
    endtask

    // core reset in mid-traffic with floors set
    static task automatic floor_core_reset_test();
      logic [31:0] value;
      int ticket;
      real issue_ns;

      settle();
      ring_write(REG_PRESS_FLOOR, 32'h0000_6C1B);
      wait_config();
      wait_cycles(8);
      floor_expect_all("floor before a core reset");
      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 80);
      wait_cycles(150);
      assert_core_reset();
      stop_streams();
      offer(2, 6, 3);                   // offered in the first cycle ingress 2 holds a credit
      offer(7, 1, 4);
      ring_read(REG_PRESS_FLOOR, value);

      // A floor write performed at the first ring edge after the core's first working edge races the reload.
      // The node performs a message 25 ns after the ring falling edge that issues it.
      ring_sync();
      issue_ns = $realtime;
      ring_issue(OP_WRITE, REG_PRESS_FLOOR, 32'h0000_93C6, ticket);
      while ($realtime < issue_ns + 1.1 * RING_PERIOD) @(negedge core_clk);
      release_core();
      note($sformatf("core works from %0.1f ns, floor write performed at %0.1f ns",
                     $realtime + (RELEASE_EDGES + 0.5) * core_period, issue_ns + 2.5 * RING_PERIOD));
      ring_wait(ticket);
      wait_ready();
      settle();
      wait_config();
      wait_cycles(8);
      floor_expect_all("floor written as a core reset ended");
      ring_read(REG_PRESS_FLOOR, value);
      check_counters_plain();

      for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 60);
      wait_cycles(200);
      stop_streams();
      settle();
      ring_write(REG_PRESS_FLOOR, 32'h0);
      wait_config();
      wait_cycles(8);
      floor_expect_all("floors cleared");
    endtask

    // Ring resets in mid-traffic with floors set, each racing a floor write. The floors in use stay those of
    // the last completed copy, which is the whole old set or the whole written one.
    static task automatic floor_ring_reset_test();
      logic [31:0] value;
      int ticket;
      int ignored;
      int kept = 0;
      int taken = 0;

      settle();
      ring_write(REG_PRESS_FLOOR, 32'h0000_B1D8);
      wait_config();
      wait_cycles(8);
      floor_expect_all("floor before a ring reset");
      for (int trial = 0; trial < 4; trial++) begin
        logic [15:0] now_used = floor_choice[floor_choice.size() - 1];
        logic [15:0] written = ~now_used;
        real delay = 5.0 + 8.0 * real'(trial) + real'(random_below(8000)) / 1000.0;
        int match [2] = '{0, 0};
        for (int i = 0; i < PORTS; i++) start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 70);
        ring_background_percent = 40;
        wait_cycles(150);
        ring_background_percent = 0;
        repeat (3) ring_sync();
        ring_issue(OP_WRITE, REG_PRESS_FLOOR, {16'h0, written}, ticket);
        fork
          ring_wait(ticket);
          begin
            assert_ring_reset(delay);
            repeat (3 + random_below(3)) @(negedge ring_clk);
            release_ring();
          end
        join

        // a floor write while the node is in reset is lost, the first cycle out of it reads 0, and a flit
        // arrives as the ring starts working
        ring_issue_raw({RING_ID, OP_WRITE, REG_PRESS_FLOOR, 32'hFFFF_FFFF}, '0, ignored, ring_release_cycle + 1, 1'b0);
        ring_issue(OP_READ, REG_PRESS_FLOOR, 0, ticket, ring_release_cycle + RELEASE_EDGES);
        while (ring_cycle < ring_live_cycle) @(negedge core_clk);
        offer(6, 2, 5, cycle + 1);
        ring_wait(ticket);
        wait_cycles(150);
        stop_streams();
        settle();
        wait_cycles(8);
        for (int i = 0; i < PORTS; i++) begin
          if (pressure_now[i] === 2'(floor_of(now_used, i))) match[0]++;
          if (pressure_now[i] === 2'(floor_of(written, i))) match[1]++;
        end
        if (match[0] == PORTS) kept++;
        else if (match[1] == PORTS) taken++;
        else
          fail($sformatf("ring reset %0.3f ns after a floor write: floors in use are a mixture of %h and %h", delay,
                         now_used, written));
        floor_choice.delete();
        floor_choice.push_back((match[1] == PORTS) ? written : now_used);
        for (int i = 0; i < PORTS; i++) floor_index[i] = 0;
        floor_expect_all("floor in use after a ring reset");
        ring_read(REG_PRESS_FLOOR, value);
      end
      note($sformatf("ring reset racing a floor write: %0d kept the old floors, %0d took the written ones", kept, taken));
      check_counters_plain();

      // the next transfer, from a map write, carries the floor register's reset value
      ring_write(REG_MAP + 8'd6, {8'h0, map_entry(IDENTITY_MAP, 2, 5)});
      wait_config();
      wait_cycles(8);
      floor_expect_all("floors after the first transfer behind a ring reset");
      ring_write(REG_MAP + 8'd6, {8'h0, IDENTITY_MAP});
      ring_write(REG_PRESS_FLOOR, 32'h0000_4E1B);
      wait_config();
      wait_cycles(8);
      floor_expect_all("floor written after a ring reset");
      ring_write(REG_PRESS_FLOOR, 32'h0);
      wait_config();
      wait_cycles(8);
      floor_expect_all("floors cleared");
    endtask

  endclass

  // LINK AND RING MODELS
  // outputs are judged only once the reset held from time zero has acted
  task automatic monitor_egress();
    if (cycle < 6) return;
    for (int j = 0; j < PORTS; j++) begin
      if (egr_valid[j] === 1'b1) begin
        if (bench::core_quiet(cycle)) bench::fail($sformatf("egress %0d valid while the core is in reset", j));
        if (switch_credits[j] <= 0) bench::fail($sformatf("egress %0d sent without a credit", j));
        else switch_credits[j]--;
        if (switch_credits[j] == 0) zero_credit_cycle[j] = cycle;
        if (core_rst_n && cycle > core_live_cycle) begin
          down_buffer[j]++;
          if (down_buffer[j] > DOWNSTREAM_CREDITS) bench::fail($sformatf("downstream buffer %0d overflowed", j));
        end
        bench::scoreboard_check(j, egr_flit[j]);
        bench_flits_out[j]++;
        last_output_cycle[j] = cycle;
      end else if (egr_valid[j] !== 1'b0 && cycle >= core_assert_cycle + 5)
        bench::fail($sformatf("egress %0d valid is unknown", j));
    end
  endtask

  // an ingress's oldest flit waits on an egress that has held credits for a while and has gone quiet
  task automatic monitor_progress();
    for (int j = 0; j < PORTS; j++) if (switch_credits[j] <= 0) last_starved_cycle[j] = cycle;
    for (int i = 0; i < PORTS; i++) begin
      int dest = -1;
      longint oldest = cycle;
      for (int j = 0; j < PORTS; j++)
        if (expect_queue[i][j].size() > 0 && longint'(expect_queue[i][j][0].stamp) < oldest) begin
          oldest = longint'(expect_queue[i][j][0].stamp);
          dest = j;
        end
      if (dest < 0) continue;
      if (oldest != oldest_stamp[i]) begin
        oldest_stamp[i] = oldest;
        oldest_since[i] = cycle;
      end
      if (stall_reported[i]) continue;
      if (cycle - oldest_since[i] > 200 && cycle - last_output_cycle[dest] > 200 && cycle - last_starved_cycle[dest] > 50) begin
        bench::fail($sformatf("no progress: ingress %0d's oldest flit (tag %h, for egress %0d, taken at cycle %0d) waits while egress %0d holds %0d credits and has sent nothing since cycle %0d",
                              i, expect_queue[i][dest][0].flit[283:262], dest, oldest, dest, switch_credits[dest],
                              last_output_cycle[dest]));
        stall_reported[i] = 1'b1;
      end
    end
  endtask

  task automatic monitor_ingress();
    if (cycle < 6) return;
    for (int i = 0; i < PORTS; i++) begin
      if (ing_credit[i] === 1'b1) begin
        if (cycle >= core_assert_cycle + 5 && (!core_rst_n || cycle < core_credit_cycle))
          bench::fail($sformatf("ingress %0d returned a credit during reset or ahead of the start delay", i));
        else if (core_rst_n && cycle > core_live_cycle) begin
          up_credits[i]++;
          up_pulses[i]++;
          if (up_pulses[i] == 1) up_first_pulse[i] = cycle;
          if (up_pulses[i] == QUEUE_CREDITS) up_last_initial_pulse[i] = cycle;
          if (up_credits[i] > QUEUE_CREDITS) bench::fail($sformatf("ingress %0d returned more than 64 credits", i));
        end
      end else if (ing_credit[i] !== 1'b0 && cycle >= core_assert_cycle + 5)
        bench::fail($sformatf("ingress %0d credit is unknown", i));
      if ($isunknown(ing_pressure[i]) && cycle >= core_assert_cycle + 5)
        bench::fail($sformatf("ingress %0d pressure is unknown", i));
      if (ing_pressure[i] !== pressure_now[i]) begin
        pressure_now[i] = ing_pressure[i];
        pressure_change_cycle[i] = cycle - 1;
      end
    end
  endtask

  // PRESSURE FLOOR MONITOR (RELEASE 1.2)
  // An ingress that has held no flit for a while shows a floor set that the core may be using, never going
  // back to an earlier one, and a busy ingress never shows less. Every pin is 0 in a core reset and for two
  // edges after it, because the reload's copy comes at the first working edge at the earliest.
  task automatic monitor_floor();
    if (cycle < 6) return;
    if (cycle == core_assert_cycle + 5) bench::floor_core_reset();
    for (int i = 0; i < PORTS; i++) begin
      int value;
      int lowest = 3;
      bit found = 1'b0;
      for (int j = 0; j < PORTS; j++) if (expect_queue[i][j].size() > 0) last_held_cycle[i] = cycle;
      if ((cycle >= core_assert_cycle && cycle < core_assert_cycle + 5) || $isunknown(ing_pressure[i])) continue;
      value = int'(ing_pressure[i]);
      if (floor_trace_on && (floor_trace_value[i].size() == 0 || floor_trace_value[i][$] != value)) begin
        floor_trace_value[i].push_back(value);
        floor_trace_edge[i].push_back(cycle - 1);
      end
      if (cycle <= core_live_cycle + FLOOR_PIN_EDGES) begin
        if (value != 0)
          bench::fail($sformatf("ingress %0d pressure %0d during a core reset or before the reload's copy", i, value));
        continue;
      end
      if (cycle - last_held_cycle[i] >= FLOOR_EMPTY_CYCLES) begin
        floor_empty_checks++;
        for (int k = floor_index[i]; k < floor_choice.size() && !found; k++)
          if (bench::floor_of(floor_choice[k], i) == value) begin
            floor_index[i] = k;
            found = 1'b1;
          end
        if (!found) begin
          string text = "";
          for (int k = floor_index[i]; k < floor_choice.size(); k++)
            text = {text, $sformatf(" %0d", bench::floor_of(floor_choice[k], i))};
          bench::fail($sformatf("empty ingress %0d shows pressure %0d, its floor in use is one of%s", i, value, text));
        end
      end else begin
        for (int k = floor_index[i]; k < floor_choice.size(); k++)
          if (bench::floor_of(floor_choice[k], i) < lowest) lowest = bench::floor_of(floor_choice[k], i);
        if (value < lowest) bench::fail($sformatf("ingress %0d pressure %0d below its floor %0d", i, value, lowest));
      end
    end
  endtask

  task automatic model_downstream();
    for (int j = 0; j < PORTS; j++) begin
      bit pulse = 1'b0;
      if (!core_rst_n) begin
        egr_credit[j] <= 1'b0;
        down_pulse_last[j] = 1'b0;
        down_buffer[j] = 0;
        credit_due[j].delete();
        initial_remaining[j] = 0;
        continue;
      end
      if (down_pulse_last[j]) switch_credits[j]++;

      // drain
      if (drain_enable[j] && down_buffer[j] > 0 && cycle % drain_period[j] == 0 &&
          (drain_percent[j] >= 100 || bench::random_below(100) < drain_percent[j])) begin
        down_buffer[j]--;
        credit_due[j].push_back(cycle + credit_delay[j]);
      end

      // credit return
      if (return_enable[j]) begin
        if (initial_remaining[j] > 0 && cycle >= initial_start[j]) begin
          pulse = 1'b1;
          initial_remaining[j]--;
        end else if (credit_due[j].size() > 0 && credit_due[j][0] <= cycle) begin
          pulse = 1'b1;
          void'(credit_due[j].pop_front());
        end
      end
      if (pulse && watch_restart[j]) begin
        restart_pulse_cycle[j] = cycle;
        watch_restart[j] = 1'b0;
      end
      egr_credit[j] <= pulse;
      down_pulse_last[j] = pulse;
    end
  endtask

  task automatic model_upstream();
    for (int i = 0; i < PORTS; i++) begin
      entry_t item;
      bit send = 1'b0;
      item = '0;
      if (!core_rst_n) begin
        ing_valid[i] <= 1'b0;
        up_credits[i] = 0;
        continue;
      end
      if (offer_queue[i].size() > 0) begin
        if (up_credits[i] > 0 && offer_queue[i][0].stamp <= cycle) begin
          item = offer_queue[i].pop_front();
          send = 1'b1;
        end
      end else if (stream_mode[i] != STREAM_OFF && stream_remaining[i] != 0) begin
        if (stream_wait[i] > 0) stream_wait[i]--;
        else if (up_credits[i] > 0 && (stream_percent[i] >= 100 || bench::random_below(100) < stream_percent[i])) begin
          item.flit = bench::stream_flit(i);
          send = 1'b1;
          stream_wait[i] = stream_gap[i];
          if (stream_remaining[i] > 0) stream_remaining[i]--;
        end
      end
      if (send) begin
        ing_valid[i] <= 1'b1;
        ing_flit[i] <= item.flit;
        up_credits[i]--;
        item.stamp = 64'(cycle);
        expect_queue[i][int'(item.flit[258:256])].push_back(item);
        outstanding++;
        bench_flits_in[i]++;
      end else
        ing_valid[i] <= 1'b0;
    end
  endtask

  task automatic ring_monitor();
    ring_item_t item;
    if (ring_cycle < 6) return;
    if (ring_out_valid === 1'b1) begin
      if (ring_cycle >= ring_assert_cycle + 5 && ring_cycle <= ring_live_cycle)
        bench::fail($sformatf("ring output valid during ring reset (%h)", ring_out_data));
      if (ring_expect.size() == 0)
        bench::fail($sformatf("ring output %h answers or forwards no message", ring_out_data));
      else begin
        item = ring_expect.pop_front();
        void'(ring_deadline.pop_front());
        if ((ring_out_data & item.mask) !== (item.expected & item.mask))
          bench::fail($sformatf("ring output %h, expected %h (mask %h) for message %h", ring_out_data, item.expected,
                         item.mask, item.message));
        ring_result[item.ticket % 4096] = ring_out_data[31:0];
        ring_done[item.ticket % 4096] = 1'b1;
      end
    end else if (ring_out_valid !== 1'b0 && ring_cycle >= ring_assert_cycle + 5)
      bench::fail("ring output valid is unknown");

    if (ring_expect.size() > 0 && ring_deadline[0] < ring_cycle && ring_rst_n && ring_cycle > ring_live_cycle) begin
      item = ring_expect.pop_front();
      void'(ring_deadline.pop_front());
      bench::fail($sformatf("ring message %h got no output within four ring cycles", item.message));
      ring_result[item.ticket % 4096] = 'x;
      ring_done[item.ticket % 4096] = 1'b1;
    end

    // messages caught by a ring reset may be lost
    if (ring_cycle == ring_assert_cycle + 4)
      while (ring_expect.size() > 0) begin
        item = ring_expect.pop_front();
        void'(ring_deadline.pop_front());
        ring_result[item.ticket % 4096] = 'x;
        ring_done[item.ticket % 4096] = 1'b1;
      end
  endtask

  task automatic ring_driver();
    ring_item_t item;
    bit live = ring_rst_n && ring_cycle + 1 >= ring_live_cycle;
    if (ring_send.size() > 0 && ring_send[0].not_before <= 64'(ring_cycle)) begin
      item = ring_send.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= item.message;
      if (item.expect_output && live) begin
        ring_expect.push_back(item);
        ring_deadline.push_back(ring_cycle + 4);
      end else
        ring_done[item.ticket % 4096] = 1'b1;
    end else if (ring_background_percent > 0 && live && bench::random_below(100) < ring_background_percent) begin
      item = '0;
      item.message = bench::foreign_message();
      item.expected = item.message;
      item.mask = '1;
      item.ticket = 32'(4095);
      ring_in_valid <= 1'b1;
      ring_in_data <= item.message;
      ring_expect.push_back(item);
      ring_deadline.push_back(ring_cycle + 4);
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {RING_ID, OP_WRITE, REG_MAP, 32'hFFFF_FFFF};   // must be ignored while invalid
    end
  endtask

  // PROCESSES
  initial begin
    #600000;
    bench::fail("watchdog: the run did not finish in 600 us");
    bench::finish_run();
  end

  always @(negedge core_clk) if (error_count > ERROR_LIMIT) bench::finish_run();

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      core_assert_cycle = cycle;
      core_live_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
      core_credit_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
    end
    monitor_egress();
    monitor_ingress();
    monitor_floor();
    monitor_progress();
    if (cycle == core_assert_cycle + 4) bench::flush_after_reset();
    model_downstream();
    model_upstream();
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n && !ring_reset_seen) begin
      ring_reset_seen = 1'b1;
      ring_assert_cycle = ring_cycle;
      ring_live_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
    end
    ring_monitor();
    ring_driver();
  end

    initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%s", phase));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    bench::note($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period));
    if (phase != "" && !(test_name == "workload" && phase == "permutation")) begin
      bench::fail($sformatf("test %s has no phase %s", test_name, phase));
      bench::finish_run();
    end
    case (test_name)
      "workload": bench::run_workload();
      "contention": bench::run_contention();
      "congestion": bench::run_congestion();
      "alternating": bench::run_alternating();
      "destinations": bench::run_destinations();
      "pressure": bench::run_pressure();
      "core_reset": bench::run_core_reset();
      "ring_reset": bench::run_ring_reset();
      "reset_skew": bench::run_reset_skew();
      "ring_reset_write": bench::run_ring_reset_write();
      "config": bench::run_config();
      "random": bench::run_random();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::settle();
    if (zero_load_count > 0) $display("FIGURE uncontended_latency_cycles %0d", zero_load_max);
    bench::note($sformatf("%0d flits dropped by core resets, %0d errors", dropped_flits, error_count));
    bench::finish_run();
  end

endmodule
