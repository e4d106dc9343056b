diff --git a/tb/alvar_xdb_tb.sv b/tb/alvar_xdb_tb.sv
index 5590a4a..5aa6caa 100644
--- a/tb/alvar_xdb_tb.sv
+++ b/tb/alvar_xdb_tb.sv
@@ -129,7 +129,8 @@ module alvar_xdb_tb;
 
   assign tx_tag_now = {1'b1, 31'(core_cycle)};
 
-  // Repair maps: the partner's transmit map matches the design's receive map and the other way round
+  // Repair maps: the partner's transmit map matches the design's receive map and the other way round. The pin
+  // monitor takes the design's transmit map from the spare lane check.
   logic [71:0]  partner_tx_map;
   logic [71:0]  partner_rx_map;
   logic [71:0]  monitor_map;
@@ -369,7 +370,6 @@ module alvar_xdb_tb;
   logic [3:0]   monitor_crc_ok;
   logic [3:0]   monitor_skip_ok;
   logic         monitor_good;
-  logic         monitor_stray;
 
   xdb_tb_deframer u_monitor (
     .clk          (core_clk),
@@ -391,8 +391,7 @@ module alvar_xdb_tb;
     .free         (monitor_free),
     .crc_ok       (monitor_crc_ok),
     .skip_ok      (monitor_skip_ok),
-    .good         (monitor_good),
-    .stray        (monitor_stray)
+    .good         (monitor_good)
   );
 
   // Time the partner's sequenced flits at the receive pins
@@ -441,11 +440,16 @@ module alvar_xdb_tb;
   int   tx_failed_slots = 0;
   int   tx_training_words = 0;
   logic monitor_checks;
+  logic monitor_exact = 1'b1;
+  logic monitor_judge;
   logic idle_only;
   int   idle_violations = 0;
   logic [9:0] last_ack = '0;
   logic sequence_open = 1'b0;
 
+  // Judge the decoded flits only where the monitor knew the transmit map of the word
+  assign monitor_judge = monitor_checks && monitor_exact;
+
   always @(posedge core_clk) begin
     now = $realtime;
     slots_since_skip++;
@@ -453,10 +457,6 @@ module alvar_xdb_tb;
       skip_seen = 0;
       sequence_open = 1'b0;
     end
-    if (monitor_valid && core_rst_n && monitor_checks && monitor_good && monitor_stray) begin
-      monitor_errors++;
-      $display("%0t ERROR design drives an unused transmit lane in slot %0d", now, monitor_slot);
-    end
     if (monitor_valid && core_rst_n && (monitor_kind == K_MARKER || monitor_kind == K_ZERO ||
                                         (monitor_kind == K_FLIT && monitor_good && monitor_type == T_TRAIN))) begin
       tx_training_words++;
@@ -464,11 +464,11 @@ module alvar_xdb_tb;
     if (monitor_valid && core_rst_n) begin
       if (monitor_kind == K_SKIP) begin
         skip_seen++;
-        if (monitor_checks && !(&monitor_skip_ok)) begin
+        if (monitor_judge && !(&monitor_skip_ok)) begin
           monitor_errors++;
           $display("%0t ERROR design sent a bad SKIP in slot %0d (slices %b)", now, monitor_slot, monitor_skip_ok);
         end
-        if (monitor_checks && skip_seen > 1 && slots_since_skip != 1024) begin
+        if (monitor_judge && skip_seen > 1 && slots_since_skip != 1024) begin
           monitor_errors++;
           $display("%0t ERROR SKIP after %0d slots", now, slots_since_skip);
         end
@@ -494,7 +494,7 @@ module alvar_xdb_tb;
           sequence_open = 1'b0;
         end else if (monitor_type == T_REPLAY) begin
           sequence_open = 1'b1;
-        end else if ((monitor_type == T_DATA || monitor_type == T_CREDIT) && !sequence_open && monitor_checks) begin
+        end else if ((monitor_type == T_DATA || monitor_type == T_CREDIT) && !sequence_open && monitor_judge) begin
           monitor_errors++;
           $display("%0t ERROR %s flit before the REPLAY that opens the link", now, tb_type_name(monitor_type));
         end
@@ -526,7 +526,7 @@ module alvar_xdb_tb;
         end
       end else if (monitor_kind == K_FLIT) begin
         tx_failed_slots++;
-        if (monitor_checks) begin
+        if (monitor_judge) begin
           monitor_errors++;
           $display("%0t ERROR design sent a flit with a bad CRC in slot %0d (slices %b)", now, monitor_slot, monitor_crc_ok);
         end
@@ -615,6 +615,334 @@ module alvar_xdb_tb;
   localparam int DESKEW_OVERRIDE = 'h008;
   localparam int DESKEW_FOUND = 'h00C;
 
+  // Spare transmit lanes
+  // The pins do not show when eb_train_req rises in a partition, and the ring side may answer up to 128 cycles
+  // later, so each module keeps a chain of maps, oldest first, that its words may follow in turn but never go back
+  // along. A training adds the ring-side map. TX_MAP_WAIT cycles after the first training word the words must follow
+  // that map, or still the old one if the ring clock stood still. The wait covers START (longer while a receive
+  // domain is in reset), the 128 cycles, the crossings and the pin pipeline.
+  localparam int TX_MAP_WAIT = 160;
+  localparam int SPARE_REPORTS = 10;
+
+  logic [17:0] ring_tx_map [4] = '{default: '0};
+  logic        ring_tx_valid [4] = '{default: 1'b0};
+  int          ring_tx_writes [4] = '{default: 0};
+  int          ring_edges = 0;
+
+  logic [17:0] map_chain [4][4];
+  logic        map_fits [4][4];
+  int          map_length [4] = '{default: 1};
+
+  int          spare_unused_words = 0;
+  int          spare_failed_words = 0;
+  int          spare_carrying_words = 0;
+  int          failed_lane_words = 0;
+  int          map_changes = 0;
+  int          spare_errors = 0;
+  logic [3:0]  spare_expect = 4'b0001;
+
+  // Newest map of the chain that can follow the words so far and fits this one, else the newest that can follow
+  function automatic int pick_map(input logic [17:0] chain [4], input logic fits [4], input int length,
+                                  input logic [143:0] word);
+    logic reach;
+    int pick;
+    reach = 1'b0;
+    pick = length - 1;
+    for (int j = 0; j < length; j++) begin
+      reach = reach || fits[j];
+      if (reach && tb_spares_fit(word, chain[j])) begin
+        pick = j;
+      end
+    end
+    return pick;
+  endfunction
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      monitor_map[18*k +: 18] = map_chain[k][pick_map(map_chain[k], map_fits[k], map_length[k], phy_tx_data[k])];
+    end
+  end
+
+  // Follow the ring-side maps: a write is performed before its word leaves the ring
+  always @(posedge ring_clk) begin
+    ring_edges++;
+    for (int k = 0; k < 4; k++) begin
+      if (!ring_rst_n) begin
+        ring_tx_valid[k] = 1'b0;
+        ring_tx_writes[k] = 0;
+      end else begin
+        if (ring_in_valid && ring_in_write && ring_in_addr == {4'(k), 12'(TX_REPAIR)}) begin
+          ring_tx_writes[k]++;
+        end
+        if (ring_out_valid && ring_out_write && ring_out_addr == {4'(k - 5), 12'(TX_REPAIR)}) begin
+          ring_tx_map[k] = tb_repair_mask(ring_out_data);
+          ring_tx_valid[k] = 1'b1;
+          ring_tx_writes[k]--;
+        end
+      end
+    end
+  end
+
+  // Chains of the spare check, published to the pin monitor after each edge
+  logic [17:0] spare_chain [4][4];
+  logic        spare_fits [4][4];
+  int          spare_length [4] = '{default: 1};
+  logic [17:0] spare_settled [4] = '{default: '0};
+  int          spare_old_word [4] = '{default: -1};
+  int          spare_cycle = 0;
+  logic        core_held = 1'b1;
+  logic        train_window = 1'b0;
+  int          train_opened = 0;
+  int          train_deadline = 0;
+  int          train_ring_edges = 0;
+  logic        train_pushed [4] = '{default: 1'b0};
+  logic [17:0] train_ring_map [4];
+  logic        train_ring_valid [4];
+  logic        window_session = 1'b0;
+  logic        session_known = 1'b0;
+  logic [1:0]  last_session = '0;
+  logic        last_training = 1'b0;
+
+  initial begin
+    for (int k = 0; k < 4; k++) begin
+      for (int j = 0; j < 4; j++) begin
+        spare_chain[k][j] = '0;
+        spare_fits[k][j] = j == 0;
+        map_chain[k][j] = '0;
+        map_fits[k][j] = j == 0;
+      end
+    end
+  end
+
+  // Take one map of a module's chain as the map in use
+  task automatic settle(input int k, input int index);
+    spare_chain[k][0] = spare_chain[k][index];
+    spare_fits[k][0] = 1'b1;
+    spare_length[k] = 1;
+    if (spare_chain[k][0] != spare_settled[k]) begin
+      map_changes++;
+      $display("%0t module %0d transmits on map %05h from word %0d of the training, %05h fitted until word %0d",
+               $realtime, k, spare_chain[k][0], spare_cycle - train_opened, spare_settled[k], spare_old_word[k]);
+      spare_settled[k] = spare_chain[k][0];
+    end
+    spare_old_word[k] = -1;
+  endtask
+
+  always @(posedge core_clk) begin : spare_check
+    logic        reach;
+    logic        any;
+    logic        exact;
+    logic        kept;
+    logic        opening;
+    logic        marker;
+    logic        zero;
+    logic        skip;
+    logic        train_flit;
+    logic [1:0]  train_session;
+    logic [17:0] used;
+    logic [127:0] logical;
+    logic [143:0] word;
+    int          lowest;
+    int          last;
+
+    spare_cycle++;
+    exact = 1'b1;
+    for (int k = 0; k < 4; k++) begin
+      exact = exact && spare_length[k] == 1;
+    end
+    monitor_exact <= exact;
+
+    // Judge nothing in core reset, which returns every map in use to the default
+    if (!core_rst_n) begin
+      core_held = 1'b1;
+      train_window = 1'b0;
+    end else begin
+      opening = core_held;
+      if (core_held) begin
+        core_held = 1'b0;
+        for (int k = 0; k < 4; k++) begin
+          spare_chain[k][0] = '0;
+          spare_fits[k][0] = 1'b1;
+          spare_length[k] = 1;
+          spare_settled[k] = '0;
+        end
+      end
+
+      marker = 1'b1;
+      zero = 1'b1;
+      skip = 1'b1;
+      train_flit = 1'b0;
+      train_session = '0;
+      for (int k = 0; k < 4; k++) begin
+        word = phy_tx_data[k];
+
+        // Move along the chain as far as the word allows
+        reach = 1'b0;
+        any = 1'b0;
+        for (int j = 0; j < spare_length[k]; j++) begin
+          reach = reach || spare_fits[k][j];
+          spare_fits[k][j] = reach && !$isunknown(word) && tb_spares_fit(word, spare_chain[k][j]);
+          any = any || spare_fits[k][j];
+        end
+        last = spare_length[k] - 1;
+        if (!any) begin
+          spare_errors++;
+          if (spare_errors <= SPARE_REPORTS) begin
+            $display("%0t ERROR module %0d sends lanes 15 to 17 as %h %h %h, which fits no transmit map that it may use (newest %05h)",
+                     $realtime, k, word[127:120], word[135:128], word[143:136], spare_chain[k][last]);
+          end
+          spare_fits[k][last] = 1'b1;
+        end
+        if (last > 0 && spare_fits[k][0] && !spare_fits[k][last]) begin
+          spare_old_word[k] = spare_cycle - train_opened;
+        end
+
+        // Count each spare by the newest map that fits
+        used = spare_chain[k][0];
+        for (int j = 0; j < spare_length[k]; j++) begin
+          if (spare_fits[k][j]) begin
+            used = spare_chain[k][j];
+          end
+        end
+        for (int lane = 16; lane < 18; lane++) begin
+          case (tb_spare_state(used, lane))
+            S_UNUSED: spare_unused_words++;
+            S_FAILED: spare_failed_words++;
+            default: begin
+              if (monitor_checks && monitor_locked && exact) begin
+                spare_carrying_words++;
+              end
+            end
+          endcase
+        end
+        failed_lane_words += $countones(used[15:0]);
+
+        // Drop the maps that no later word can follow
+        lowest = 0;
+        while (!spare_fits[k][lowest]) begin
+          lowest++;
+        end
+        if (lowest == last) begin
+          settle(k, last);
+        end else if (lowest > 0) begin
+          for (int j = 0; j + lowest < spare_length[k]; j++) begin
+            spare_chain[k][j] = spare_chain[k][j + lowest];
+            spare_fits[k][j] = spare_fits[k][j + lowest];
+          end
+          spare_length[k] -= lowest;
+        end
+
+        // Find training words, and TRAIN flits on any map that module 0 may follow
+        logical = tb_repair_rx(word, used);
+        marker = marker && &logical;
+        zero = zero && ~|logical;
+        skip = skip && logical == tb_skip_slice(4'hF);
+        if (k == 0) begin
+          for (int j = 0; j < spare_length[0]; j++) begin
+            logical = tb_repair_rx(word, spare_chain[0][j]);
+            if (logical[15:13] == T_TRAIN && logical[127:112] == tb_crc(logical[3:0], logical[111:0])) begin
+              train_flit = 1'b1;
+              train_session = logical[20:19];
+            end
+          end
+        end
+      end
+
+      // Open a training at the end of a core reset, at the first training word after other words, or at a TRAIN
+      // flit of a new session
+      if (!train_window && (marker || zero || train_flit) && !last_training) begin
+        opening = 1'b1;
+      end
+      if (train_flit) begin
+        if (session_known && train_session != last_session && (!train_window || window_session)) begin
+          opening = 1'b1;
+        end
+        last_session = train_session;
+        session_known = 1'b1;
+      end
+      if (!skip) begin
+        last_training = marker || zero || train_flit;
+      end
+      if (opening) begin
+        if (!train_window) begin
+          train_opened = spare_cycle;
+          train_ring_edges = ring_edges;
+        end
+        train_window = 1'b1;
+        train_deadline = spare_cycle + TX_MAP_WAIT;
+        for (int k = 0; k < 4; k++) begin
+          if (ring_tx_writes[k] != 0) begin
+            spare_errors++;
+            $display("%0t ERROR TX_REPAIR of module %0d is on its way through the ring at a training start", $realtime, k);
+          end
+          train_ring_map[k] = ring_tx_map[k];
+          train_ring_valid[k] = ring_tx_valid[k];
+          if (ring_tx_valid[k] && ring_tx_map[k] != spare_chain[k][spare_length[k] - 1] && spare_length[k] < 4) begin
+            spare_chain[k][spare_length[k]] = ring_tx_map[k];
+            spare_fits[k][spare_length[k]] = 1'b0;
+            spare_length[k]++;
+            train_pushed[k] = 1'b1;
+          end
+        end
+      end
+      window_session = train_window && (window_session || train_flit);
+
+      // START lasts while a receive domain is in reset
+      if (train_window && !(rx_rst_n_0 && rx_rst_n_1 && rx_rst_n_2 && rx_rst_n_3)) begin
+        train_deadline = spare_cycle + TX_MAP_WAIT;
+      end
+
+      // Close the training: every module on the ring-side map, or on the old one if the ring clock stood still
+      if (train_window && spare_cycle >= train_deadline) begin
+        kept = ring_edges == train_ring_edges;
+        for (int k = 0; k < 4; k++) begin
+          last = spare_length[k] - 1;
+          if (ring_tx_map[k] != train_ring_map[k] || ring_tx_valid[k] != train_ring_valid[k] || ring_tx_writes[k] != 0) begin
+            spare_errors++;
+            $display("%0t ERROR TX_REPAIR of module %0d changed during a training start", $realtime, k);
+          end
+          if (train_pushed[k] && kept) begin
+            if (last == 0) begin
+              spare_errors++;
+              $display("%0t ERROR module %0d took map %05h although the ring clock stood still", $realtime, k,
+                       spare_chain[k][0]);
+            end else begin
+              spare_length[k]--;
+              any = 1'b0;
+              for (int j = 0; j < spare_length[k]; j++) begin
+                any = any || spare_fits[k][j];
+              end
+              if (!any) begin
+                spare_errors++;
+                $display("%0t ERROR module %0d left map %05h although the ring clock stood still", $realtime, k,
+                         spare_chain[k][0]);
+                spare_fits[k][spare_length[k] - 1] = 1'b1;
+              end
+            end
+          end else if (train_pushed[k] && last > 0) begin
+            if (!spare_fits[k][last]) begin
+              spare_errors++;
+              $display("%0t ERROR module %0d does not transmit on map %05h %0d cycles after the training start",
+                       $realtime, k, spare_chain[k][last], TX_MAP_WAIT);
+            end
+            settle(k, last);
+          end
+          train_pushed[k] = 1'b0;
+        end
+        train_window = 1'b0;
+      end
+    end
+
+    // Publish the chains to the pin monitor
+    for (int k = 0; k < 4; k++) begin
+      for (int j = 0; j < 4; j++) begin
+        map_chain[k][j] <= spare_chain[k][j];
+        map_fits[k][j] <= spare_fits[k][j];
+      end
+      map_length[k] <= spare_length[k];
+    end
+  end
+
   // Read every partition's status back to back while a training runs. Each snapshot is taken in one rx_clk cycle,
   // so a state code outside the register table can show up here even when it lasts a single cycle.
   int   status_module = 0;
@@ -885,7 +1213,6 @@ module alvar_xdb_tb;
     ring_write(tx_module, TX_REPAIR, repair_word(tx_mask));
     partner_tx_map[18*rx_module +: 18] = rx_mask;
     partner_rx_map[18*tx_module +: 18] = tx_mask;
-    monitor_map[18*tx_module +: 18] = tx_mask;
     rx_lane_failed[rx_module] = rx_mask;
     tx_lane_failed[tx_module] = tx_mask;
     ring_expect(rx_module, RX_REPAIR, '1, 32'h80000000 | repair_word(rx_mask), "receive map");
@@ -1321,17 +1648,42 @@ module alvar_xdb_tb;
              u_partner.fresh_restarts);
     $display("scoreboards: outbound %0d delivered, %0d lost, %0d errors; inbound %0d delivered, %0d lost, %0d errors",
              outbound_delivered, outbound_lost, outbound_errors, inbound_delivered, inbound_lost, inbound_errors);
+    $display("spare lanes: %0d unused, %0d failed and %0d carrying words checked, %0d words of failed data lanes, %0d map changes, %0d errors",
+             spare_unused_words, spare_failed_words, spare_carrying_words, failed_lane_words, map_changes, spare_errors);
+  endtask
+
+  // A run must check every spare state that it sets up
+  task automatic check_spare_states();
+    string missing;
+    missing = "";
+    if (spare_expect[0] && spare_unused_words == 0) begin
+      missing = {missing, " unused"};
+    end
+    if (spare_expect[1] && spare_failed_words == 0) begin
+      missing = {missing, " failed"};
+    end
+    if (spare_expect[2] && spare_carrying_words == 0) begin
+      missing = {missing, " carrying"};
+    end
+    if (spare_expect[3] && map_changes == 0) begin
+      missing = {missing, " changed"};
+    end
+    if (missing != "") begin
+      errors++;
+      $display("ERROR no spare word checked in a state that the run sets up:%s", missing);
+    end
   endtask
 
   task automatic finish_run();
     int total;
+    check_spare_states();
     summary();
-    total = errors + outbound_errors + inbound_errors + partner_errors + monitor_errors + port_errors;
+    total = errors + outbound_errors + inbound_errors + partner_errors + monitor_errors + port_errors + spare_errors;
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("errors: %0d in the run, %0d outbound, %0d inbound, %0d at the partner, %0d at the pins, %0d at the ports",
-               errors, outbound_errors, inbound_errors, partner_errors, monitor_errors, port_errors);
+      $display("errors: %0d in the run, %0d outbound, %0d inbound, %0d at the partner, %0d at the pins, %0d on the spares, %0d at the ports",
+               errors, outbound_errors, inbound_errors, partner_errors, monitor_errors, spare_errors, port_errors);
       $display("BENCH FAIL");
     end
     $finish;
@@ -1801,6 +2153,7 @@ module alvar_xdb_tb;
     int crc;
     set_clocks(0);
     set_channel(100, 2, 12);
+    spare_expect = 4'b1101;
     reset_all();
     repair_lanes(1, 18'h00020, 2, 18'h00400);
     repair_lanes(0, 18'h00100, 3, 18'h00008);
@@ -1895,6 +2248,7 @@ module alvar_xdb_tb;
     int naks;
     set_clocks(0);
     set_channel(80, 1, 6);
+    spare_expect = 4'b1101;
     reset_all();
 
     // A word sampled at edge k leaves after edge k+4, and every node passes it
@@ -2016,7 +2370,6 @@ module alvar_xdb_tb;
     wait_ring(2);
 
     // Stop the ring and let the partner start a training, which the design joins
-    monitor_checks = 1'b0;
     @(negedge ring_clock_free);
     ring_clock_on = 1'b0;
     ups = u_partner.link_ups;
@@ -2031,7 +2384,6 @@ module alvar_xdb_tb;
       @(negedge ring_clock_free);
     end
     ring_clock_on = 1'b1;
-    monitor_map = partner_rx_map;
     $display("%0t ring clock running again, %0d ns after the estimated training start", $realtime, int'(($realtime - started)));
     wait_link(8000, "a training with the ring clock stopped", ups);
     wait_core(500);
@@ -2186,6 +2538,7 @@ module alvar_xdb_tb;
   // forced beyond the deskew's reach. Modules 1 and 2 each lose two receive lanes, so some logical lane has one
   // failed lane below it and the next physical lane failed too, and must move by two.
   task automatic run_repair();
+    logic [17:0] next_tx_maps [4] = '{18'h10000, 18'h28000, 18'h00000, 18'h02008};
     logic [31:0] found;
     logic [31:0] value;
     int late_lane;
@@ -2194,6 +2547,7 @@ module alvar_xdb_tb;
     int naks;
     set_clocks(0);
     set_channel(100, 1, 16);
+    spare_expect = 4'b1111;
     for (int k = 0; k < 4; k++) begin
       for (int lane = 0; lane < 18; lane++) begin
         rx_lane_delay[k][5*lane +: 5] = (lane % 2 == 1) ? 5'd16 : 5'd0;
@@ -2240,6 +2594,29 @@ module alvar_xdb_tb;
     end
     check_found_offsets(0);
 
+    // New transmit maps in mid-traffic wait for the next training too. Module 0 keeps only spare 16 failed, module 1
+    // loses spare 17 as well as lane 15, module 2 gets lane 0 back and module 3 loses lane 3 as well as lane 13.
+    // Until the training the channel puts noise only on lanes that both maps leave out.
+    crc = u_partner.crc_errors;
+    naks = tx_nak_flits;
+    for (int k = 0; k < 4; k++) begin
+      ring_write(k, TX_REPAIR, repair_word(next_tx_maps[k]));
+      partner_rx_map[18*k +: 18] = next_tx_maps[k];
+      tx_lane_failed[k] = tx_lane_failed[k] & next_tx_maps[k];
+    end
+    wait_core(1500);
+    if (u_partner.crc_errors != crc || tx_nak_flits != naks) begin
+      errors++;
+      $display("ERROR a transmit map write in mid-traffic disturbed the link");
+    end
+    ups = u_partner.link_ups;
+    design_retrain();
+    wait_link(6000, "a retrain for new transmit maps", ups);
+    for (int k = 0; k < 4; k++) begin
+      tx_lane_failed[k] = next_tx_maps[k];
+    end
+    wait_core(1500);
+
     // Fix lanes 0 to 3 of module 1 at their found values, then hand them back to the search
     ring_read(1, DESKEW_FOUND, found);
     ring_write(1, DESKEW_OVERRIDE, found | 32'h20202020);
@@ -2356,6 +2733,8 @@ module alvar_xdb_tb;
   //                forced three words late, beyond the deskew's reach of two (repair run)
   //   repair run   modules 1 and 2 each lose two receive lanes, so some logical lane must move by two
   //   errors run   the SKIP counts hold between faults, because their saturation at 0xFFFF is out of reach
+  //   spare check  a transmit map written in mid-traffic changes no lane before the next training (repair run), and
+  //                a ring answer after the 128-cycle wait changes none (ring run)
 
   // Run selection
   initial begin
@@ -2379,7 +2758,6 @@ module alvar_xdb_tb;
     tx_word_delay = 8;
     partner_tx_map = '0;
     partner_rx_map = '0;
-    monitor_map = '0;
     core_rst_n = 1'b0;
     rx_rst_n_0 = 1'b0;
     rx_rst_n_1 = 1'b0;
diff --git a/tb/xdb_tb_deframer.sv b/tb/xdb_tb_deframer.sv
index 8d1bab7..d61e624 100644
--- a/tb/xdb_tb_deframer.sv
+++ b/tb/xdb_tb_deframer.sv
@@ -20,8 +20,7 @@ module xdb_tb_deframer (
   output logic [9:0]   free,
   output logic [3:0]   crc_ok,
   output logic [3:0]   skip_ok,
-  output logic         good,
-  output logic         stray
+  output logic         good
 );
 
   timeunit 1ns;
@@ -41,7 +40,6 @@ module xdb_tb_deframer (
   logic is_marker;
   logic is_zero;
   logic train_good;
-  logic unused_busy;
   int state;
   int bad_run;
 
@@ -62,7 +60,6 @@ module xdb_tb_deframer (
     crc_ok = '0;
     skip_ok = '0;
     good = 1'b0;
-    stray = 1'b0;
   end
 
   always @(posedge clk) begin
@@ -72,8 +69,6 @@ module xdb_tb_deframer (
     slices[383:256] = tb_repair_rx(phy_2, failed_lanes[53:36]);
     slices[511:384] = tb_repair_rx(phy_3, failed_lanes[71:54]);
     is_marker = &slices;
-    unused_busy = tb_unused_lanes_busy(phy_0, failed_lanes[17:0]) || tb_unused_lanes_busy(phy_1, failed_lanes[35:18]) ||
-                  tb_unused_lanes_busy(phy_2, failed_lanes[53:36]) || tb_unused_lanes_busy(phy_3, failed_lanes[71:54]);
     is_zero = ~|slices;
 
     // Advance the slot and check every slice against it
@@ -126,7 +121,6 @@ module xdb_tb_deframer (
     crc_ok <= crc_good;
     skip_ok <= skip_good;
     good <= (current == 10'h3FF) ? &skip_good : &crc_good;
-    stray <= unused_busy;
   end
 
 endmodule
diff --git a/tb/xdb_tb_partner.sv b/tb/xdb_tb_partner.sv
index b1b28f9..fd6c664 100644
--- a/tb/xdb_tb_partner.sv
+++ b/tb/xdb_tb_partner.sv
@@ -106,8 +106,7 @@ module xdb_tb_partner (
     .free         (rx_free),
     .crc_ok       (rx_crc_ok),
     .skip_ok      (rx_skip_ok),
-    .good         (rx_good),
-    .stray        ()
+    .good         (rx_good)
   );
 
   // Hand every decoded slot to the core clock in order
diff --git a/tb/xdb_tb_pkg.sv b/tb/xdb_tb_pkg.sv
index 6b9e7b7..3a11293 100644
--- a/tb/xdb_tb_pkg.sv
+++ b/tb/xdb_tb_pkg.sv
@@ -69,15 +69,58 @@ package xdb_tb_pkg;
     return {p3, p2, p1, p0[111:16]};
   endfunction
 
-  // Lane repair: logical lanes take the good physical lanes in order, unused lanes carry zero
+  // Spare lane states
+  localparam int S_UNUSED = 0;
+  localparam int S_FAILED = 1;
+  localparam int S_CARRYING = 2;
+
+  // Failed lanes named by a repair register
+  function automatic logic [17:0] tb_repair_mask(input logic [31:0] word);
+    logic [17:0] mask;
+    mask = '0;
+    if (word[5] && word[4:0] < 5'd18) begin
+      mask[word[4:0]] = 1'b1;
+    end
+    if (word[13] && word[12:8] < 5'd18) begin
+      mask[word[12:8]] = 1'b1;
+    end
+    return mask;
+  endfunction
+
+  // Physical lane that carries logical lane 15
+  function automatic int tb_last_lane(input logic [17:0] failed);
+    int lane;
+    int found;
+    lane = 0;
+    found = -1;
+    for (int p = 0; p < 18; p++) begin
+      if (!failed[p]) begin
+        if (lane == 15) begin
+          found = p;
+        end
+        lane++;
+      end
+    end
+    return found;
+  endfunction
+
+  function automatic int tb_spare_state(input logic [17:0] failed, input int lane);
+    if (failed[lane]) begin
+      return S_FAILED;
+    end
+    return (lane > tb_last_lane(failed)) ? S_UNUSED : S_CARRYING;
+  endfunction
+
+  // Lane repair: logical lanes take the good physical lanes in order, failed lanes carry zero and the unused
+  // spares repeat logical lane 15
   function automatic logic [143:0] tb_repair_tx(input logic [127:0] logical, input logic [17:0] failed);
     logic [143:0] physical;
     int lane;
     physical = '0;
     lane = 0;
     for (int p = 0; p < 18; p++) begin
-      if (!failed[p] && lane < 16) begin
-        physical[8*p +: 8] = logical[8*lane +: 8];
+      if (!failed[p]) begin
+        physical[8*p +: 8] = (lane < 16) ? logical[8*lane +: 8] : logical[127:120];
         lane++;
       end
     end
@@ -98,20 +141,20 @@ package xdb_tb_pkg;
     return logical;
   endfunction
 
-  // Physical lanes that the map leaves unused, failed or spare, must carry zero
-  function automatic logic tb_unused_lanes_busy(input logic [143:0] physical, input logic [17:0] failed);
-    int lane;
-    logic busy;
-    busy = 1'b0;
-    lane = 0;
+  // A word fits a map when every failed lane is zero and every unused spare repeats logical lane 15
+  function automatic logic tb_spares_fit(input logic [143:0] physical, input logic [17:0] failed);
+    int last;
+    logic fit;
+    last = tb_last_lane(failed);
+    fit = 1'b1;
     for (int p = 0; p < 18; p++) begin
-      if (!failed[p] && lane < 16) begin
-        lane++;
-      end else if (physical[8*p +: 8] != 8'h00) begin
-        busy = 1'b1;
+      if (failed[p]) begin
+        fit = fit && physical[8*p +: 8] == 8'h00;
+      end else if (p > last) begin
+        fit = fit && physical[8*p +: 8] == physical[8*last +: 8];
       end
     end
-    return busy;
+    return fit;
   endfunction
 
   // Four slices of one slot, slice 0 in the low bits
