// Ingress controller that queues the flits of one link and requests their egress.
module ingress_ctrl #(
  parameter int INGRESS = 0                 // ingress number, seeds the backoff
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
  output logic [7:0]   req_valid,           // one bit per partition
  output logic [2:0]   req_urgency,
  input  logic [7:0]   grant,               // one bit per partition
  output logic [7:0]   head_valid,          // one bit per partition
  output logic [283:0] head_flit,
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

  // GRANT REGISTER
  logic [7:0] granted;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  // RESOLUTION
  // Entry 3 was requested four edges ago and meets its grant now. After a
  // refusal an entry stays only while it and every valid entry ahead of it
  // match the refused entry in egress and urgency, because each now stands
  // one position earlier, for a flit that may be more urgent than its request.
  logic [3:0]      history_valid;         // entry 0 is the request register
  logic [3:0][2:0] history_dest;
  logic [3:0][2:0] history_level;
  logic            hit;
  logic            refused;
  logic [2:0]      same_request;
  logic [2:0]      refuse_keep;
  logic [2:0]      keep;
  logic [2:0]      valid_count;
  logic [2:0]      refuse_count;

  assign hit = granted[history_dest[3]];
  assign send = history_valid[3] & hit;
  assign refused = history_valid[3] & ~hit;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      same_request[k] = (history_dest[k] == history_dest[3]) & (history_level[k] == history_level[3]);
    end
  end

  assign refuse_keep[2] = history_valid[2] & same_request[2];
  assign refuse_keep[1] = history_valid[1] & same_request[1] & (~history_valid[2] | same_request[2]);
  assign refuse_keep[0] = history_valid[0] & same_request[0] & (~history_valid[1] | same_request[1]) & (~history_valid[2] | same_request[2]);
  assign keep = refused ? refuse_keep : history_valid[2:0];
  assign valid_count = 3'(history_valid[0]) + 3'(history_valid[1]) + 3'(history_valid[2]);
  assign refuse_count = 3'(refuse_keep[0]) + 3'(refuse_keep[1]) + 3'(refuse_keep[2]);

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

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!core_rst_n) begin
        tail_count[l] <= '0;
      end else begin
        tail_count[l] <= tail_count[l] + 6'(tail_join & (input_level == 3'(l))) - 6'(tail_leave & (refill_level == 3'(l)));
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      tail_mask[l] = tail_count[l] != 6'd0;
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

  // RECOVERY AND BACKOFF
  // A refused ingress asks only for the head's run to one egress until the
  // head leaves, so every grant it wins meanwhile sends a flit. A refusal that
  // keeps no newer entry also delays the next request by 0 to 3 slots, drawn
  // from the LFSR, so that ingresses refused together fall out of step. With
  // entries kept the run goes on asking every cycle, and a pause would only
  // leave the egress idle.
  logic       recovering;
  logic [4:0] lfsr;                       // x^5 + x^3 + 1
  logic [1:0] backoff;                    // empty slots still to leave
  logic       hold;

  assign hold = refused ? (refuse_count == 3'd0) & (lfsr[1:0] != 2'd0) : (backoff != 2'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      recovering <= 1'b0;
      lfsr <= 5'(INGRESS + 1);
      backoff <= '0;
    end else begin
      recovering <= refused | (recovering & ~send);
      lfsr <= {lfsr[3:0], lfsr[4] ^ lfsr[2]};
      if (refused) begin
        backoff <= (refuse_count != 3'd0 || lfsr[1:0] == 2'd0) ? 2'd0 : lfsr[1:0] - 2'd1;
      end else if (backoff != 2'd0) begin
        backoff <= backoff - 2'd1;
      end
    end
  end

  // REQUEST
  // The three outcomes of the resolution are prepared apart and chosen last,
  // to keep the grant lookup short. The port input joins after the choice,
  // because it arrives late in the cycle.
  logic [2:0][2:0] pick;                  // position named: [0] nothing resolved, [1] sent, [2] refused
  logic [2:0]      pick_gated;            // only the head's run may be requested
  logic [2:0]      pick_held;
  logic [2:0]      pick_run;              // a held flit that may be requested
  logic [2:0]      pick_arrival;          // the arriving flit may be requested
  logic [2:0][2:0] pick_dest;
  logic [2:0][2:0] pick_level;
  logic [4:0]      window_run;            // held positions up to p all go to the head's egress
  logic [4:0]      run_before;            // the same for the positions ahead of p
  logic            chosen_gated;
  logic            chosen_held;
  logic            chosen_run;
  logic            chosen_arrival;
  logic [2:0]      chosen_dest;
  logic [2:0]      chosen_level;
  logic            next_valid;
  logic [2:0]      next_dest;
  logic [2:0]      next_level;

  assign pick[0] = valid_count;
  assign pick[1] = valid_count + 3'd1;
  assign pick[2] = refuse_count;
  assign pick_gated = {1'b1, 1'b0, recovering};

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      window_run[p] = 1'b1;
      for (int q = 1; q <= p; q++) begin
        window_run[p] = window_run[p] & (window_dest[q] == window_dest[0]);
      end
    end
  end

  assign run_before = {window_run[3:0], 1'b1};

  always_comb begin
    for (int o = 0; o < 3; o++) begin
      pick_held[o] = held[pick[o]];
      pick_run[o] = held[pick[o]] & (~pick_gated[o] | window_run[pick[o]]);
      pick_arrival[o] = at_end[pick[o]] & (~pick_gated[o] | run_before[pick[o]]);
      pick_dest[o] = window_dest[pick[o]];
      pick_level[o] = effective[pick[o]];
    end
  end

  assign chosen_gated = send ? pick_gated[1] : refused ? pick_gated[2] : pick_gated[0];
  assign chosen_held = send ? pick_held[1] : refused ? pick_held[2] : pick_held[0];
  assign chosen_run = send ? pick_run[1] : refused ? pick_run[2] : pick_run[0];
  assign chosen_arrival = send ? pick_arrival[1] : refused ? pick_arrival[2] : pick_arrival[0];
  assign chosen_dest = send ? pick_dest[1] : refused ? pick_dest[2] : pick_dest[0];
  assign chosen_level = send ? pick_level[1] : refused ? pick_level[2] : pick_level[0];

  // A request for the arriving flit in recovery also needs the head's egress.
  // The egresses that the arriving flit may request are prepared apart, so
  // the port's decoded egress meets them in one gate per egress.
  logic [7:0] arrival_allowed;
  logic [7:0] held_request;
  logic [7:0] port_request;

  assign arrival_allowed = (~hold & chosen_arrival) ? (chosen_gated ? 8'd1 << window_dest[0] : 8'hff) : 8'd0;
  assign held_request = (~hold & chosen_run) ? 8'd1 << chosen_dest : 8'd0;
  assign port_request = accept ? (8'd1 << port_dest) & arrival_allowed : 8'd0;
  assign next_valid = chosen_held ? ~hold & chosen_run : port_request != 8'd0;
  assign next_dest = chosen_held ? chosen_dest : port_dest;
  assign next_level = chosen_held ? chosen_level : port_level;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid <= '0;
      req_urgency <= '0;
      history_valid <= '0;
    end else begin
      req_valid <= chosen_held ? held_request : port_request;
      req_urgency <= next_level;
      history_valid <= {keep, next_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    history_dest <= {history_dest[2:0], next_dest};
    history_level <= {history_level[2:0], next_level};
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
      head_valid <= send ? 8'd1 << history_dest[3] : 8'd0;
    end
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

  grant_one_hot: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) history_valid[3] |-> $onehot0(granted));
  send_matches_head: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) send |-> head_full && head_slot[258:256] == history_dest[3]);
  no_read_of_written_word: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) !(bank_read && bank_write && read_pointer == write_pointer));
  fetch_has_slot: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) fetch_valid |-> head_vacant || !next_full);
  credits_conserved: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) 8'(queue_count) + 8'(pending) + 8'(outstanding) == 8'd64);
  recovery_on_head_egress: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) recovering |-> (req_valid & ~(8'd1 << window_dest[0])) == 8'd0);
  recovery_grant_usable: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) recovering && history_valid[3] |-> history_dest[3] == window_dest[0]);
  flit_with_credit: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) ing_valid |-> outstanding != 7'd0);

endmodule
