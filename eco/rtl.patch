diff --git a/rtl/xdb_change_bank.sv b/rtl/xdb_change_bank.sv
index f3618af..46c2b1f 100644
--- a/rtl/xdb_change_bank.sv
+++ b/rtl/xdb_change_bank.sv
@@ -2,7 +2,8 @@
 
 module xdb_change_bank #(
   parameter int WIDTH = 16,
-  parameter bit CLEAR = 1'b1
+  parameter bit CLEAR = 1'b1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -17,8 +18,8 @@ module xdb_change_bank #(
   logic             enable;
   logic             bank_clk;
 
-  // Clear in reset, or let the input flush through when CLEAR is off
-  assign next = (CLEAR && !rst_n) ? '0 : d;
+  // Load the reset value in reset, or let the input flush through when CLEAR is off
+  assign next = (CLEAR && !rst_n) ? RESET_VALUE : d;
 
   // Compare against exactly the word held
   assign changed = next != q;
diff --git a/rtl/xdb_pkg.sv b/rtl/xdb_pkg.sv
index aeafac1..f998010 100644
--- a/rtl/xdb_pkg.sv
+++ b/rtl/xdb_pkg.sv
@@ -41,6 +41,9 @@ package xdb_pkg;
   localparam logic [1:0] TX_MARKER = 2'd2;
   localparam logic [1:0] TX_ZERO = 2'd3;
 
+  // Transmit map after a core reset: no lane failed, spares 16 and 17 repeat logical lane 15
+  localparam logic [2*PHY_LANES-1:0] TX_SELECT_DEFAULT = {2'd2, 2'd1, {(2*LANES){1'b0}}};
+
   // CRC-16 (polynomial 0x1021, start 0xFFFF), over the slot number then the payload
   localparam logic [15:0] CRC_POLY = 16'h1021;
   localparam logic [15:0] CRC_INIT = 16'hFFFF;
diff --git a/rtl/xdb_slice_regs.sv b/rtl/xdb_slice_regs.sv
index 1604d82..a640b94 100644
--- a/rtl/xdb_slice_regs.sv
+++ b/rtl/xdb_slice_regs.sv
@@ -90,7 +90,8 @@ module xdb_slice_regs
     return select;
   endfunction
 
-  // Physical lane P sends logical lane P minus the failed lanes below it, or zero
+  // Physical lane P sends logical lane P minus the failed lanes below it, or zero if it failed
+  // An unused spare repeats logical lane 15, so that the partner sees it toggle before a repair needs it.
   function automatic logic [2*PHY_LANES-1:0] transmit_select(input logic [PHY_LANES-1:0] mask);
     logic [2*PHY_LANES-1:0] select;
     logic [1:0]             below;
@@ -99,8 +100,10 @@ module xdb_slice_regs
       for (int lower = 0; lower < lane; lower++) begin
         below = below + 2'(mask[lower]);
       end
-      if (mask[lane] || (lane - int'(below)) >= LANES) begin
+      if (mask[lane]) begin
         select[2*lane +: 2] = 2'd3;
+      end else if ((lane - int'(below)) >= LANES) begin
+        select[2*lane +: 2] = 2'(lane - (LANES - 1));
       end else begin
         select[2*lane +: 2] = below;
       end
diff --git a/rtl/xdb_tx_path.sv b/rtl/xdb_tx_path.sv
index 94a2822..40726e2 100644
--- a/rtl/xdb_tx_path.sv
+++ b/rtl/xdb_tx_path.sv
@@ -69,8 +69,9 @@ module xdb_tx_path
 
   // Keep this domain's copy of the map, loaded only at a training start
   xdb_change_bank #(
-    .WIDTH (2 * PHY_LANES),
-    .CLEAR (1'b1)
+    .WIDTH       (2 * PHY_LANES),
+    .CLEAR       (1'b1),
+    .RESET_VALUE (TX_SELECT_DEFAULT)
   ) u_map (
     .clk       (clk),
     .rst_n     (rst_n),
@@ -80,7 +81,7 @@ module xdb_tx_path
     .q         (select)
   );
 
-  // Send logical lane P, P-1 or P-2 on physical lane P, and zero on unused lanes
+  // Send logical lane P, P-1 or P-2 on physical lane P, and zero on failed lanes
   for (genvar lane = 0; lane < PHY_LANES; lane++) begin : g_lane
     logic [7:0] straight;
     logic [7:0] shift1;
