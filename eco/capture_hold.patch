diff --git a/rtl/xdb_lane_capture.sv b/rtl/xdb_lane_capture.sv
index 5788813..544d0f1 100644
--- a/rtl/xdb_lane_capture.sv
+++ b/rtl/xdb_lane_capture.sv
@@ -6,11 +6,13 @@ module xdb_lane_capture
   input  logic                clk,
   input  logic                rst_n,
   input  logic                test_mode,
+  input  logic                spare_read,
   input  logic [PHY_BITS-1:0] phy_data,
   output logic [PHY_BITS-1:0] lanes
 );
 
   // Register each lane pair beside its pins, clocked only when it changes
+  // The spare pair is clocked only while the receive map reads it.
   for (genvar pair = 0; pair < PHY_LANES / 2; pair++) begin : g_pair
     xdb_change_bank #(
       .WIDTH (16),
@@ -19,7 +21,7 @@ module xdb_lane_capture
       .clk       (clk),
       .rst_n     (rst_n),
       .test_mode (test_mode),
-      .load      (1'b1),
+      .load      ((pair == PHY_LANES / 2 - 1) ? spare_read : 1'b1),
       .d         (phy_data[16*pair +: 16]),
       .q         (lanes[16*pair +: 16])
     );
diff --git a/rtl/xdb_rx_repair.sv b/rtl/xdb_rx_repair.sv
index 64992f9..9770d0e 100644
--- a/rtl/xdb_rx_repair.sv
+++ b/rtl/xdb_rx_repair.sv
@@ -10,6 +10,7 @@ module xdb_rx_repair
   input  logic                  map_valid,
   input  logic [2*LANES-1:0]    map_select,
   input  logic [PHY_BITS-1:0]   phy_lanes,
+  output logic                  spare_read,
   output logic [SLICE_BITS-1:0] lanes
 );
 
@@ -29,6 +30,11 @@ module xdb_rx_repair
     .q         (select)
   );
 
+  // Read the spare pair while the map selects lane 16 or 17, and at every map load
+  // The capture bank of the spares is held otherwise. Opening it at the load lets a new map that selects
+  // a spare find that lane's word current in the first cycle that it reads it.
+  assign spare_read = map_load || (select[2*(LANES-1) +: 2] != 2'd0) || select[2*(LANES-2) + 1];
+
   // Take logical lane L from physical lane L, L+1 or L+2
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     always_comb begin
diff --git a/rtl/xdb_slice.sv b/rtl/xdb_slice.sv
index 6e1e6cc..28ad54d 100644
--- a/rtl/xdb_slice.sv
+++ b/rtl/xdb_slice.sv
@@ -66,6 +66,7 @@ module xdb_slice
   logic [3:0]                    override_valid;
   logic [6*LANES-1:0]            override;
   logic [PHY_BITS-1:0]           captured;
+  logic                          spare_read;
   logic [SLICE_BITS-1:0]         repaired;
   logic [SLICE_BITS-1:0]         deskewed;
   logic                          marker;
@@ -151,11 +152,12 @@ module xdb_slice
   );
 
   xdb_lane_capture u_capture (
-    .clk       (rx_root),
-    .rst_n     (rx_reset_n),
-    .test_mode (test_mode),
-    .phy_data  (phy_rx_data),
-    .lanes     (captured)
+    .clk        (rx_root),
+    .rst_n      (rx_reset_n),
+    .test_mode  (test_mode),
+    .spare_read (spare_read),
+    .phy_data   (phy_rx_data),
+    .lanes      (captured)
   );
 
   xdb_rx_repair u_rx_repair (
@@ -166,6 +168,7 @@ module xdb_slice
     .map_valid  (rx_map_valid),
     .map_select (rx_map_select),
     .phy_lanes  (captured),
+    .spare_read (spare_read),
     .lanes      (repaired)
   );
 
