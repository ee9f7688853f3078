// Register ring node of the switch, with the handshakes to its core-side registers.
module ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [5:0]   ring_id,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [31:0]  count_event,        // core domain, counter k at bit k
  output logic         config_load,
  output logic [191:0] transfer_map,       // ring domain, held during the transfer
  output logic [15:0]  transfer_floor,     // ring domain, held during the transfer
  output logic         config_ready,
  output logic [8:0]   thresholds
);

  localparam logic [1:0]  WRITE = 2'b01;
  localparam logic [1:0]  READ = 2'b10;
  localparam logic [1:0]  RESPONSE = 2'b11;
  localparam logic [31:0] SWITCH_ID = 32'h454E5357;
  localparam logic [23:0] IDENTITY_MAP = 24'hFAC688;
  localparam logic [8:0]  DEFAULT_THRESHOLDS = 9'h1A2;

  // CORE SIDE
  logic          cfg_req;
  logic          cfg_ack;
  logic          cfg_reload;
  logic          snap_req;
  logic          snap_ack;
  logic [8:0]    transfer_thresholds;
  logic [1023:0] snapshot;

  ring_core_regs u_core (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .ring_rst_n          (ring_rst_n),
    .cfg_req             (cfg_req),
    .cfg_ack             (cfg_ack),
    .cfg_reload          (cfg_reload),
    .transfer_thresholds (transfer_thresholds),
    .config_load         (config_load),
    .config_ready        (config_ready),
    .thresholds          (thresholds),
    .snap_req            (snap_req),
    .snap_ack            (snap_ack),
    .snapshot            (snapshot),
    .count_event         (count_event)
  );

  // SYNCHRONIZERS
  logic cfg_ack_seen;
  logic reload_seen;
  logic snap_ack_seen;

  sync_bit u_cfg_ack_sync (
    .clk (ring_clk),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  sync_bit u_reload_sync (
    .clk (ring_clk),
    .d   (cfg_reload),
    .q   (reload_seen)
  );

  sync_bit u_snap_ack_sync (
    .clk (ring_clk),
    .d   (snap_ack),
    .q   (snap_ack_seen)
  );

  // MESSAGE INPUT
  logic        in_valid;
  logic [47:0] in_data;
  logic [5:0]  node;
  logic [1:0]  op;
  logic [7:0]  address;
  logic [23:0] write_data;
  logic        own;
  logic        write;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  assign node = in_data[47:42];
  assign op = in_data[41:40];
  assign address = in_data[39:32];
  assign write_data = in_data[23:0];
  assign own = in_valid & (node == ring_id) & ((op == WRITE) | (op == READ));
  assign write = own & (op == WRITE);

  // ADDRESS DECODE
  logic map_select;
  logic thresholds_select;
  logic control_select;
  logic status_select;
  logic id_select;
  logic floor_select;
  logic counter_select;

  assign map_select = address[7:3] == 5'h00;
  assign thresholds_select = address == 8'h08;
  assign control_select = address == 8'h09;
  assign status_select = address == 8'h0A;
  assign id_select = address == 8'h0B;
  assign floor_select = address == 8'h0C;
  assign counter_select = (address[7:6] == 2'b00) & (address[5] ^ address[4]);

  // WORKING REGISTERS
  logic [7:0][23:0] map_working;
  logic [8:0]       thresholds_working;
  logic [15:0]      floor_working;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        map_working[i] <= IDENTITY_MAP;
      end
      thresholds_working <= DEFAULT_THRESHOLDS;
      floor_working <= '0;
    end else begin
      if (write && map_select) begin
        map_working[address[2:0]] <= write_data[23:0];
      end
      if (write && thresholds_select) begin
        thresholds_working <= write_data[8:0];
      end
      if (write && floor_select) begin
        floor_working <= write_data[15:0];
      end
    end
  end

  // CONFIGURATION TRANSFER
  // The transfer copy is loaded one cycle before the request rises and stays
  // unchanged until the acknowledge has fallen again, so the core copies
  // either the whole old or the whole new configuration.
  logic config_dirty;
  logic config_loading;
  logic config_start;
  logic config_busy;
  logic transfer_clk;

  assign config_start = ring_rst_n & ~config_loading & ~cfg_req & ~cfg_ack_seen & (config_dirty | reload_seen);
  assign config_busy = config_dirty | reload_seen | config_loading | cfg_req | cfg_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_dirty <= 1'b0;
      config_loading <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      config_dirty <= (write & (map_select | thresholds_select | floor_select)) | (config_dirty & ~config_start);
      config_loading <= config_start;
      cfg_req <= config_loading | (cfg_req & ~cfg_ack_seen);
    end
  end

  clock_gate u_transfer_gate (
    .clk       (ring_clk),
    .enable    (config_start),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_map <= map_working;
    transfer_thresholds <= thresholds_working;
    transfer_floor <= floor_working;
  end

  // SNAPSHOT
  // Counter reads return 0 while a snapshot runs and before the first one
  // after a ring reset, so the core-side data is read only while it is still.
  // A CTRL write during a handshake waits as pending and starts the next one,
  // so every snapshot is taken after the write that asked for it.
  logic snapshot_ask;
  logic snapshot_handshake;
  logic snapshot_pending;
  logic snapshot_start;
  logic snapshot_busy;
  logic snapshot_taken;
  logic snapshot_readable;

  assign snapshot_ask = (write & control_select & write_data[0]) | snapshot_pending;
  assign snapshot_handshake = snap_req | snap_ack_seen;
  assign snapshot_start = snapshot_ask & ~snapshot_handshake;
  assign snapshot_busy = snapshot_pending | snapshot_handshake;
  assign snapshot_readable = snapshot_taken & ~snapshot_busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_pending <= 1'b0;
      snap_req <= 1'b0;
      snapshot_taken <= 1'b0;
    end else begin
      snapshot_pending <= snapshot_ask & snapshot_handshake;
      snap_req <= snapshot_start | (snap_req & ~snap_ack_seen);
      snapshot_taken <= snapshot_taken | (snap_req & snap_ack_seen);
    end
  end

  // READ DATA
  logic [4:0]  counter_index;
  logic [31:0] counter_data;
  logic [31:0] read_data;
  logic [31:0] response;

  assign counter_index = {address[5], address[3:0]};
  assign counter_data = snapshot[32*counter_index +: 32] & {32{snapshot_readable}};

  always_comb begin
    read_data = 32'd0;
    if (map_select) begin
      read_data = {8'd0, map_working[address[2:0]]};
    end
    if (thresholds_select) begin
      read_data = {23'd0, thresholds_working};
    end
    if (status_select) begin
      read_data = {30'd0, config_busy, snapshot_busy};
    end
    if (id_select) begin
      read_data = SWITCH_ID;
    end
    if (floor_select) begin
      read_data = {16'd0, floor_working};
    end
    if (counter_select) begin
      read_data = counter_data;
    end
  end

  // A write answers with the value the register holds after it.
  always_comb begin
    response = read_data;
    if (write && map_select) begin
      response = {8'd0, write_data[23:0]};
    end
    if (write && thresholds_select) begin
      response = {23'd0, write_data[8:0]};
    end
    if (write && floor_select) begin
      response = {16'd0, write_data[15:0]};
    end
  end

  // MESSAGE OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= own ? {ring_id, RESPONSE, address, response} : in_data;
  end

endmodule
