// Ingress controller that queues the flits of one link and offers them to the egresses.
module ingress_ctrl #(
  parameter int INGRESS = 0                 // ingress number, seeds the hold-off draw
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         ing_valid,
  input  logic [283:0] ing_flit,
  output logic         ing_credit,
  output logic [1:0]   ing_pressure,
  input  logic         config_load,         // take transfer_map at this edge
  input  logic [23:0]  transfer_map,        // ring domain, held during the transfer
  input  logic         config_ready,
  output logic [23:0]  req_allow,           // egress d at 3d+2:3d
  output logic [23:0]  req_urgency,         // egress d at 3d+2:3d
  output logic [15:0]  req_run,             // egress d at 2d+1:2d
  input  logic [7:0]   grant,               // one bit per partition
  output logic [7:0]   head_valid,          // one bit per partition
  output logic [283:0] head_flit,
  output logic [3:0]   head_east,           // send register's flit is for a higher partition, one copy a quarter
  output logic [3:0]   head_west,           // send register's flit is for a lower partition, one copy a quarter
  input  logic [1:0]   lane_pressure,
  output logic         lane_occupied,
  output logic [2:0]   lane_head_dest,
  output logic         lane_blocked_valid,
  output logic [2:0]   lane_blocked,
  output logic         lane_sent,
  output logic [2:0]   lane_sent_urgency,
  output logic [2:0]   lane_sent_mapped,
  output logic         arrival
);

  localparam logic [23:0] IDENTITY_MAP = 24'hFAC688;

  // URGENCY MAP
  logic [23:0] urgency_map;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      urgency_map <= IDENTITY_MAP;
    end else if (config_load) begin
      urgency_map <= transfer_map;
    end
  end

  // PORT INPUT
  logic       accept;
  logic [6:0] outstanding;              // credits the sender still holds
  logic [2:0] port_dest;
  logic [2:0] port_level;

  assign port_dest = ing_flit[258:256];
  assign port_level = urgency_map[3*ing_flit[261:259] +: 3];
  assign accept = ing_valid & (outstanding != 7'd0);

  // INPUT REGISTER
  logic         input_clk;
  logic         input_valid;
  logic [283:0] input_flit;
  logic [2:0]   input_dest;
  logic [2:0]   input_level;

  clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_flit <= ing_flit;
    input_level <= port_level;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  assign input_dest = input_flit[258:256];
  assign arrival = input_valid;

  // QUEUE COUNT
  // A flit taken at this edge becomes position queue_count.
  logic [6:0] queue_count;
  logic [4:0] held;
  logic [5:0] at_end;
  logic       send;

  // Both counts are formed from registered state, so the port's valid only
  // selects between them. It arrives late in the cycle.
  logic [6:0] queue_kept;
  logic [6:0] queue_taken;

  assign queue_kept = queue_count - 7'(send);
  assign queue_taken = queue_count + 7'd1 - 7'(send);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= accept ? queue_taken : queue_kept;
    end
  end

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      held[p] = queue_count > 7'(p);
    end
    for (int p = 0; p < 6; p++) begin
      at_end[p] = queue_count == 7'(p);
    end
  end

  // WINDOW
  // Positions 0 to 4. Entries at or beyond queue_count are stale.
  logic [4:0][2:0] window_dest;
  logic [4:0][2:0] window_level;
  logic [4:0][2:0] window_dest_next;
  logic [4:0][2:0] window_level_next;
  logic [4:0]      arrive_at;
  logic [2:0]      refill_dest;
  logic [2:0]      refill_level;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      window_dest_next[p] = send ? window_dest[p+1] : window_dest[p];
      window_level_next[p] = send ? window_level[p+1] : window_level[p];
    end
    window_dest_next[4] = send ? refill_dest : window_dest[4];
    window_level_next[4] = send ? refill_level : window_level[4];
    for (int p = 0; p < 5; p++) begin
      arrive_at[p] = accept & (send ? at_end[p+1] : at_end[p]);
      if (arrive_at[p]) begin
        window_dest_next[p] = port_dest;
        window_level_next[p] = port_level;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    window_dest <= window_dest_next;
    window_level <= window_level_next;
  end

  // DESCRIPTORS
  // Written one edge after the flit is taken, so a position 5 that is still in
  // the input register is refilled from there.
  logic [63:0][2:0] descriptor_dest;
  logic [63:0][2:0] descriptor_level;
  logic [5:0]       write_index;
  logic [5:0]       refill_index;         // index of position 5
  logic             refill_from_input;

  for (genvar k = 0; k < 64; k++) begin : entry
    logic       entry_clk;
    logic [2:0] dest;
    logic [2:0] level;

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (input_valid & (write_index == 6'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dest <= input_dest;
      level <= input_level;
    end

    assign descriptor_dest[k] = dest;
    assign descriptor_level[k] = level;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_index <= '0;
      refill_index <= 6'd5;
    end else begin
      write_index <= write_index + 6'(input_valid);
      refill_index <= refill_index + 6'(send);
    end
  end

  assign refill_from_input = input_valid & (queue_count == 7'd6);
  assign refill_dest = refill_from_input ? input_dest : descriptor_dest[refill_index];
  assign refill_level = refill_from_input ? input_level : descriptor_level[refill_index];

  // TAIL COUNTS
  // Positions 5 and later, without the input register
  logic [7:0][5:0] tail_count;
  logic [7:0]      tail_mask;
  logic            tail_join;
  logic            tail_leave;

  assign tail_join = input_valid & (queue_count >= (send ? 7'd7 : 7'd6));
  assign tail_leave = send & (queue_count >= 7'd6) & ~refill_from_input;

  logic [7:0][5:0] tail_count_next;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      tail_count_next[l] = tail_count[l] + 6'(tail_join & (input_level == 3'(l))) - 6'(tail_leave & (refill_level == 3'(l)));
    end
  end

  // The mask of non-empty counts is registered beside the counts, because
  // the effective urgency starts from it in every request path.
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!core_rst_n) begin
        tail_count[l] <= '0;
        tail_mask[l] <= 1'b0;
      end else begin
        tail_count[l] <= tail_count_next[l];
        tail_mask[l] <= tail_count_next[l] != 6'd0;
      end
    end
  end

  // EFFECTIVE URGENCY
  // The input register holds the youngest flit, so its level counts for every
  // held position.
  logic [7:0]      gather;
  logic [4:0][7:0] behind;
  logic [4:0][2:0] effective;

  always_comb begin
    gather = tail_mask | (input_valid ? 8'd1 << input_level : 8'd0);
    for (int p = 4; p >= 0; p--) begin
      gather = gather | (held[p] ? 8'd1 << window_level[p] : 8'd0);
      behind[p] = gather;
    end
    for (int p = 0; p < 5; p++) begin
      effective[p] = 3'd0;
      for (int l = 1; l < 8; l++) begin
        if (behind[p][l]) begin
          effective[p] = 3'(l);
        end
      end
    end
  end

  // GRANT REGISTER
  logic [7:0] granted;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  // SEND AND WASTE
  // Only the grant of the head's egress sends. Every other grant bit is
  // wasted, because flits leave in queue order.
  logic [7:0] head_grant;
  logic       waste;

  assign head_grant = held[0] ? 8'd1 << window_dest[0] : 8'd0;
  assign send = |(granted & head_grant);
  assign waste = |(granted & ~head_grant);

  // POSITIONS AFTER THE SEND
  // Positions 0 to 3 of the held flits once the head has left, with their
  // effective urgency over the flits held before the edge.
  logic [3:0]      stay;                  // thermometer, position p is held
  logic [3:0][2:0] stay_dest;
  logic [3:0][2:0] stay_level;
  logic [3:0]      stay_run;              // thermometer, positions on the head's egress without a break

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stay[p] = send ? held[p+1] : held[p];
      stay_dest[p] = send ? window_dest[p+1] : window_dest[p];
      stay_level[p] = send ? effective[p+1] : effective[p];
    end
    stay_run[0] = stay[0];
    for (int p = 1; p < 4; p++) begin
      stay_run[p] = stay_run[p-1] & stay[p] & (stay_dest[p] == stay_dest[0]);
    end
  end

  // SUSPENSION AND HOLD-OFF
  // A waste suspends the ingress until its head is sent. It then stays on the
  // head group for 0 to 7 more edges, drawn from the LFSR, so that ingresses
  // suspended together do not widen in step. The seeds of ingresses 0, 1 and
  // 3 are one step apart on the LFSR's cycle, so the ingress number is mixed
  // into the draw.
  logic       suspended;
  logic       suspend_next;
  logic       resume;
  logic [4:0] lfsr;                       // x^5 + x^3 + 1
  logic [2:0] hold_off;                   // edges left on the head group
  logic [2:0] hold_start;
  logic       holding;
  logic       occupied_next;

  assign suspend_next = waste | (suspended & ~send);
  assign resume = suspended & send & ~waste;
  assign hold_start = resume ? lfsr[2:0] ^ 3'(INGRESS) : hold_off;
  assign holding = suspend_next | (hold_start != 3'd0);
  assign occupied_next = stay[0] | accept;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      suspended <= 1'b0;
      lfsr <= 5'(INGRESS + 1);
      hold_off <= '0;
    end else begin
      suspended <= suspend_next;
      lfsr <= {lfsr[3:0], lfsr[4] ^ lfsr[2]};
      if (!suspend_next && hold_start != 3'd0 && occupied_next) begin
        hold_off <= hold_start - 3'd1;
      end else begin
        hold_off <= hold_start;
      end
    end
  end

  // DEPTH
  // D counts the allowed positions. A send takes one off, then D grows by one
  // position per edge, never below the head group, or stays on the group while
  // the ingress is suspended or holds off.
  logic [2:0] depth;
  logic [2:0] depth_less;
  logic [3:0] less_mask;                  // thermometer of depth_less
  logic [3:0] allow_mask;                 // allowed held positions
  logic [2:0] allow_count;
  logic       grow_take;
  logic       run_take;
  logic [7:0] arrival_egress;             // egresses on which the arriving flit is allowed
  logic [7:0] take;
  logic [2:0] depth_next;

  assign depth_less = depth - 3'(send & (depth != 3'd0));

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      less_mask[p] = depth_less > 3'(p);
    end
  end

  assign allow_mask = stay & (stay_run | (holding ? 4'd0 : {less_mask[2:0], 1'b1}));
  assign allow_count = 3'(allow_mask[0]) + 3'(allow_mask[1]) + 3'(allow_mask[2]) + 3'(allow_mask[3]);

  // The arriving flit takes the position behind the held ones. It is allowed
  // when D grows onto it, or when it extends a head group that covers every
  // held flit. Both terms come from registers, so the port's egress meets
  // them in one gate per egress.
  assign grow_take = ~stay[3] & ~holding & (less_mask == stay);
  assign run_take = ~stay[3] & (stay_run == stay);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      arrival_egress[e] = grow_take | (run_take & (~stay[0] | (stay_dest[0] == 3'(e))));
    end
  end

  assign take = accept ? (8'd1 << port_dest) & arrival_egress : 8'd0;
  assign depth_next = (take != 8'd0) ? allow_count + 3'd1 : allow_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      depth <= '0;
    end else begin
      depth <= depth_next;
    end
  end

  // ALLOWANCE
  // Per egress the allowed held flits give the count, the urgency of the
  // first and how many later ones share it. The arriving flit is the last
  // allowed position and joins after these are formed.
  logic [7:0][2:0] allow_next;
  logic [7:0][2:0] urgency_next;
  logic [7:0][1:0] run_next;

  // Level compares that do not depend on the egress are made once, between
  // positions and against every map entry, so that each egress only selects
  // them by its first allowed position.
  logic [4:0][4:0] effective_equal;       // [q][p]: positions q and p have one effective urgency
  logic [4:0][7:0] effective_is;          // [q][r]: position q has the urgency of map entry r
  logic [3:0][3:0] stay_equal;
  logic [3:0][7:0] stay_is;

  always_comb begin
    for (int q = 0; q < 5; q++) begin
      for (int p = 0; p < 5; p++) begin
        effective_equal[q][p] = effective[q] == effective[p];
      end
      for (int r = 0; r < 8; r++) begin
        effective_is[q][r] = effective[q] == urgency_map[3*r +: 3];
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        stay_equal[q][p] = send ? effective_equal[q+1][p+1] : effective_equal[q][p];
      end
      stay_is[q] = send ? effective_is[q+1] : effective_is[q];
    end
  end

  for (genvar e = 0; e < 8; e++) begin : egress
    logic [3:0] hit;
    logic [3:0] first;                    // the first allowed position bound for this egress
    logic [3:1] later;
    logic [2:0] held_allow;
    logic [2:0] held_urgency;
    logic [1:0] held_run;
    logic [7:0] level_match;              // map entry r equals the first one's urgency
    logic [1:0] run_more;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        hit[p] = allow_mask[p] & (stay_dest[p] == 3'(e));
      end
      first[0] = hit[0];
      first[1] = hit[1] & ~hit[0];
      first[2] = hit[2] & ~hit[1] & ~hit[0];
      first[3] = hit[3] & ~hit[2] & ~hit[1] & ~hit[0];
      held_urgency = 3'd0;
      level_match = 8'd0;
      for (int q = 0; q < 4; q++) begin
        held_urgency = held_urgency | (first[q] ? stay_level[q] : 3'd0);
        level_match = level_match | (first[q] ? stay_is[q] : 8'd0);
      end
      for (int p = 1; p < 4; p++) begin
        later[p] = 1'b0;
        for (int q = 0; q < p; q++) begin
          later[p] = later[p] | (hit[p] & first[q] & stay_equal[q][p]);
        end
      end
    end

    // The port's raw urgency arrives late, so it only selects the compare
    // made for its map entry.
    assign held_allow = 3'(hit[0]) + 3'(hit[1]) + 3'(hit[2]) + 3'(hit[3]);
    assign held_run = 2'(later[1]) + 2'(later[2]) + 2'(later[3]);
    assign run_more = held_run + 2'(held_allow != 3'd0);
    assign allow_next[e] = take[e] ? held_allow + 3'd1 : held_allow;
    assign urgency_next[e] = (take[e] && held_allow == 3'd0) ? port_level : held_urgency;
    assign run_next[e] = (take[e] && level_match[ing_flit[261:259]]) ? run_more : held_run;
  end

  // REQUEST REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_allow <= '0;
      req_urgency <= '0;
      req_run <= '0;
    end else begin
      req_allow <= allow_next;
      req_urgency <= urgency_next;
      req_run <= run_next;
    end
  end

  // SLOTS
  // A bank read starts only when its word will find a free slot, because the
  // read data is valid for one cycle alone.
  logic         head_full;
  logic         next_full;
  logic [283:0] head_slot;
  logic [283:0] next_slot;
  logic         head_clk;
  logic         next_clk;
  logic         head_vacant;
  logic         shift_next;
  logic         fetch_valid;              // read data of the last edge arrives now
  logic         fetch_to_head;
  logic         bypass;
  logic         head_load;
  logic         next_load;
  logic [6:0]   stored;                   // words in the banks not yet read
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         bank_write;
  logic         bank_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [319:0] read_word;                // bits 319:284 are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic [283:0] read_flit;

  assign head_vacant = ~head_full | send;
  assign shift_next = head_vacant & next_full;
  assign fetch_to_head = fetch_valid & head_vacant & ~next_full;
  assign bypass = input_valid & (stored == 7'd0) & ~fetch_valid & (~next_full | head_vacant);
  assign head_load = shift_next | fetch_to_head;
  assign next_load = (fetch_valid & ~fetch_to_head) | bypass;
  assign bank_write = input_valid & ~bypass;
  assign bank_read = (stored != 7'd0) & ((2'(head_full) + 2'(next_full) + 2'(fetch_valid)) < (2'd2 + 2'(send)));
  assign read_flit = read_word[283:0];

  clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_next_gate (
    .clk       (core_clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_slot <= shift_next ? next_slot : read_flit;
  end

  always_ff @(posedge next_clk) begin
    next_slot <= fetch_valid ? read_flit : input_flit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_full <= 1'b0;
      next_full <= 1'b0;
      fetch_valid <= 1'b0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head_full <= (head_full & ~send) | head_load;
      next_full <= (next_full & ~shift_next) | next_load;
      fetch_valid <= bank_read;
      stored <= stored + 7'(bank_write) - 7'(bank_read);
      write_pointer <= write_pointer + 6'(bank_write);
      read_pointer <= read_pointer + 6'(bank_read);
    end
  end

  // BANKS
  sram_2p_64x64 u_bank0 (
    .clk           (core_clk),
    .write_enable  (bank_write),
    .write_address (write_pointer),
    .write_data    (input_flit[63:0]),
    .read_enable   (bank_read),
    .read_address  (read_pointer),
    .read_data     (read_word[63:0])
  );

  sram_2p_64x64 u_bank1 (
    .clk           (core_clk),
    .write_enable  (bank_write),
    .write_address (write_pointer),
    .write_data    (input_flit[127:64]),
    .read_enable   (bank_read),
    .read_address  (read_pointer),
    .read_data     (read_word[127:64])
  );

  sram_2p_64x64 u_bank2 (
    .clk           (core_clk),
    .write_enable  (bank_write),
    .write_address (write_pointer),
    .write_data    (input_flit[191:128]),
    .read_enable   (bank_read),
    .read_address  (read_pointer),
    .read_data     (read_word[191:128])
  );

  sram_2p_64x64 u_bank3 (
    .clk           (core_clk),
    .write_enable  (bank_write),
    .write_address (write_pointer),
    .write_data    (input_flit[255:192]),
    .read_enable   (bank_read),
    .read_address  (read_pointer),
    .read_data     (read_word[255:192])
  );

  sram_2p_64x64 u_bank4 (
    .clk           (core_clk),
    .write_enable  (bank_write),
    .write_address (write_pointer),
    .write_data    ({36'd0, input_flit[283:256]}),
    .read_enable   (bank_read),
    .read_address  (read_pointer),
    .read_data     (read_word[319:256])
  );

  // SEND REGISTER
  logic send_clk;

  clock_gate u_send_gate (
    .clk       (core_clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    head_flit <= head_slot;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= '0;
    end else begin
      head_valid <= send ? 8'd1 << window_dest[0] : 8'd0;
    end
  end

  // SEND SIDE
  // Which side of this ingress's own column the flit in the send register is
  // for, loaded with it. The spine passes each side's copy of the head only
  // while it is set, so that a head toggles only the lanes towards its
  // partition. Four copies each enable a quarter of the 284 gates of a side.
  // Ingress 0 has no lower partition and ingress 7 no higher one, so those
  // sides have no register and read 0.
  if (INGRESS < 7) begin : east
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        head_east <= '0;
      end else if (send) begin
        head_east <= {4{window_dest[0] > 3'(INGRESS)}};
      end
    end
  end else begin : no_east
    assign head_east = '0;
  end

  if (INGRESS > 0) begin : west
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        head_west <= '0;
      end else if (send) begin
        head_west <= {4{window_dest[0] < 3'(INGRESS)}};
      end
    end
  end else begin : no_west
    assign head_west = '0;
  end

  // CREDIT RETURN
  // The first credit waits 32 cycles, so a link partner released from reset up
  // to 31 cycles later still counts every one.
  logic [5:0] start_count;
  logic [6:0] pending;
  logic       credit_return;

  assign credit_return = start_count[5] & config_ready & (pending != 7'd0);

  // As the queue count, the port's valid only selects the next count.
  logic [6:0] outstanding_kept;
  logic [6:0] outstanding_taken;

  assign outstanding_kept = outstanding + 7'(credit_return);
  assign outstanding_taken = outstanding + 7'(credit_return) - 7'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_count <= '0;
      pending <= 7'd64;
      outstanding <= '0;
      ing_credit <= 1'b0;
    end else begin
      pending <= pending + 7'(send) - 7'(credit_return);
      outstanding <= accept ? outstanding_taken : outstanding_kept;
      ing_credit <= credit_return;
      if (!start_count[5]) begin
        start_count <= start_count + 6'd1;
      end
    end
  end

  // PRESSURE AND LANE STATUS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ing_pressure <= '0;
      lane_occupied <= 1'b0;
      lane_blocked_valid <= 1'b0;
      lane_sent <= 1'b0;
    end else begin
      ing_pressure <= lane_pressure;
      lane_occupied <= held[0];
      lane_blocked_valid <= held[1];
      lane_sent <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_head_dest <= window_dest[0];
    lane_blocked <= effective[1];
    lane_sent_urgency <= effective[0];
    lane_sent_mapped <= window_level[0];
  end

  // CHECKS
  // The synchronized reset is unknown until its plain stages have clocked,
  // and registers hold arbitrary values until the first reset, so the checks
  // start only after one has been seen and while it is known to be released.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  send_on_head_grant: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) send |-> head_full && granted[head_slot[258:256]]);
  send_in_order: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) send |-> head_slot[258:256] == window_dest[0]);
  no_read_of_written_word: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) !(bank_read && bank_write && read_pointer == write_pointer));
  fetch_has_slot: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) fetch_valid |-> head_vacant || !next_full);
  credits_conserved: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) 8'(queue_count) + 8'(pending) + 8'(outstanding) == 8'd64);
  depth_in_window: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) depth <= 3'd4 && 7'(depth) <= queue_count);
  allow_fills_depth: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    6'(req_allow[2:0]) + 6'(req_allow[5:3]) + 6'(req_allow[8:6]) + 6'(req_allow[11:9]) + 6'(req_allow[14:12]) + 6'(req_allow[17:15]) + 6'(req_allow[20:18]) + 6'(req_allow[23:21]) == 6'(depth));
  // The side registers follow the flit in the send register, hold while
  // nothing is sent and clear with the reset. The locked bench sees a lane
  // that fails to open but not one that fails to close, which only costs
  // power; these checks see both.
  side_follows_send: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    head_valid != 8'd0 |-> head_east == {4{head_flit[258:256] > 3'(INGRESS)}} && head_west == {4{head_flit[258:256] < 3'(INGRESS)}});
  side_holds: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
    $past(core_rst_n) && !$past(send) |-> $stable(head_east) && $stable(head_west));
  side_cleared: assert property (@(posedge core_clk) disable iff (!reset_seen)
    $past(core_rst_n) === 1'b0 |-> head_east == 4'd0 && head_west == 4'd0);
  flit_with_credit: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) ing_valid |-> outstanding != 7'd0);

endmodule
