--- a/rtl/enargite_switch.sv
+++ b/rtl/enargite_switch.sv
@@ -129,6 +129,7 @@
   logic [31:0]   count_event;           // flits in, promotions, flits out, stalls
   logic          config_load;
   logic [191:0]  transfer_map;
+  logic [15:0]   transfer_floor;
   logic          config_ready;
   logic [8:0]    thresholds;
 
@@ -412,6 +413,8 @@
     .core_clk           (core_clk),
     .core_rst_n         (core_reset_n),
     .thresholds         (thresholds),
+    .config_load        (config_load),
+    .transfer_floor     (transfer_floor),
     .lane_occupied      (lane_occupied),
     .lane_head_dest     (lane_head_dest),
     .lane_blocked_valid (lane_blocked_valid),
@@ -447,6 +450,7 @@
     .count_event    (count_event),
     .config_load    (config_load),
     .transfer_map   (transfer_map),
+    .transfer_floor (transfer_floor),
     .config_ready   (config_ready),
     .thresholds     (thresholds)
   );
--- a/rtl/promotion_unit.sv
+++ b/rtl/promotion_unit.sv
@@ -3,6 +3,8 @@
   input  logic        core_clk,
   input  logic        core_rst_n,
   input  logic [8:0]  thresholds,           // T1 [2:0], T2 [5:3], T3 [8:6]
+  input  logic        config_load,          // take transfer_floor at this edge
+  input  logic [15:0] transfer_floor,       // ring domain, held during the transfer
   input  logic [7:0]  lane_occupied,
   input  logic [23:0] lane_head_dest,
   input  logic [7:0]  lane_blocked_valid,
@@ -18,6 +20,19 @@
   logic [7:0][1:0] blocked_level;
   logic [7:0][1:0] egress_level;
   logic [7:0][1:0] combined;
+  logic [7:0][1:0] lane_floor;
+  logic [7:0][1:0] level;
+
+  // FLOORS IN USE
+  // A core reset clears the floors, and the reload that it asks for brings
+  // them back with the rest of the configuration.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      lane_floor <= '0;
+    end else if (config_load) begin
+      lane_floor <= transfer_floor;
+    end
+  end
 
   // BLOCKED URGENCY LEVEL
   // The level may trail the queue by a cycle, because only the egress
@@ -37,15 +52,16 @@
     for (int i = 0; i < 8; i++) begin
       egress_level[i] = port_pressure[2*lane_head_dest[3*i +: 3] +: 2];
       combined[i] = egress_level[i] > blocked_level[i] ? egress_level[i] : blocked_level[i];
+      level[i] = lane_occupied[i] ? combined[i] : 2'd0;
     end
   end
 
   always_ff @(posedge core_clk) begin
     for (int i = 0; i < 8; i++) begin
-      if (!core_rst_n || !lane_occupied[i]) begin
+      if (!core_rst_n) begin
         lane_pressure[2*i +: 2] <= 2'd0;
       end else begin
-        lane_pressure[2*i +: 2] <= combined[i];
+        lane_pressure[2*i +: 2] <= level[i] > lane_floor[i] ? level[i] : lane_floor[i];
       end
     end
   end
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -13,6 +13,7 @@
   input  logic [31:0]  count_event,        // core domain, counter k at bit k
   output logic         config_load,
   output logic [191:0] transfer_map,       // ring domain, held during the transfer
+  output logic [15:0]  transfer_floor,     // ring domain, held during the transfer
   output logic         config_ready,
   output logic [8:0]   thresholds
 );
@@ -109,6 +110,7 @@
   logic control_select;
   logic status_select;
   logic id_select;
+  logic floor_select;
   logic counter_select;
 
   assign map_select = address[7:3] == 5'h00;
@@ -116,11 +118,13 @@
   assign control_select = address == 8'h09;
   assign status_select = address == 8'h0A;
   assign id_select = address == 8'h0B;
+  assign floor_select = address == 8'h0C;
   assign counter_select = (address[7:6] == 2'b00) & (address[5] ^ address[4]);
 
   // WORKING REGISTERS
   logic [7:0][23:0] map_working;
   logic [8:0]       thresholds_working;
+  logic [15:0]      floor_working;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -128,6 +132,7 @@
         map_working[i] <= IDENTITY_MAP;
       end
       thresholds_working <= DEFAULT_THRESHOLDS;
+      floor_working <= '0;
     end else begin
       if (write && map_select) begin
         map_working[address[2:0]] <= write_data[23:0];
@@ -135,6 +140,9 @@
       if (write && thresholds_select) begin
         thresholds_working <= write_data[8:0];
       end
+      if (write && floor_select) begin
+        floor_working <= write_data[15:0];
+      end
     end
   end
 
@@ -157,7 +165,7 @@
       config_loading <= 1'b0;
       cfg_req <= 1'b0;
     end else begin
-      config_dirty <= (write & (map_select | thresholds_select)) | (config_dirty & ~config_start);
+      config_dirty <= (write & (map_select | thresholds_select | floor_select)) | (config_dirty & ~config_start);
       config_loading <= config_start;
       cfg_req <= config_loading | (cfg_req & ~cfg_ack_seen);
     end
@@ -173,6 +181,7 @@
   always_ff @(posedge transfer_clk) begin
     transfer_map <= map_working;
     transfer_thresholds <= thresholds_working;
+    transfer_floor <= floor_working;
   end
 
   // SNAPSHOT
@@ -229,6 +238,9 @@
     if (id_select) begin
       read_data = SWITCH_ID;
     end
+    if (floor_select) begin
+      read_data = {16'd0, floor_working};
+    end
     if (counter_select) begin
       read_data = counter_data;
     end
@@ -243,6 +255,9 @@
     if (write && thresholds_select) begin
       response = {23'd0, write_data[8:0]};
     end
+    if (write && floor_select) begin
+      response = {16'd0, write_data[15:0]};
+    end
   end
 
   // MESSAGE OUTPUT
Only in b: rtl.patch
