diff -ruN a/rtl/txs.sv b/rtl/txs.sv
--- a/rtl/txs.sv
+++ b/rtl/txs.sv
@@ -348,12 +348,12 @@
   );
 
   // Resets seen across the AHB crossing
-  txs_sync #(
-    .WIDTH (1)
-  ) u_hclk_core_reset_sync (
-    .clk (hclk),
-    .d   (core_rst_sync_n),
-    .q   (hclk_core_rst_n)
+  // The core reset can be shorter than an hclk cycle, so it asserts here asynchronously.
+  txs_reset_sync u_hclk_core_reset_sync (
+    .clk       (hclk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (hclk_core_rst_n)
   );
 
   txs_sync #(
@@ -610,12 +610,11 @@
     .q   (port0_pipe_rst_n)
   );
 
-  txs_sync #(
-    .WIDTH (1)
-  ) port0_core_reset_sync (
-    .clk (pipe_clk),
-    .d   (core_rst_sync_n),
-    .q   (port0_core_rst_n)
+  txs_reset_sync port0_core_reset_sync (
+    .clk       (pipe_clk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (port0_core_rst_n)
   );
 
   // Port 0 hold queue and link state
@@ -780,12 +779,11 @@
     .q   (port1_pipe_rst_n)
   );
 
-  txs_sync #(
-    .WIDTH (1)
-  ) port1_core_reset_sync (
-    .clk (pipe_clk),
-    .d   (core_rst_sync_n),
-    .q   (port1_core_rst_n)
+  txs_reset_sync port1_core_reset_sync (
+    .clk       (pipe_clk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (port1_core_rst_n)
   );
 
   // Port 1 hold queue and link state
@@ -950,12 +948,11 @@
     .q   (port2_pipe_rst_n)
   );
 
-  txs_sync #(
-    .WIDTH (1)
-  ) port2_core_reset_sync (
-    .clk (pipe_clk),
-    .d   (core_rst_sync_n),
-    .q   (port2_core_rst_n)
+  txs_reset_sync port2_core_reset_sync (
+    .clk       (pipe_clk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (port2_core_rst_n)
   );
 
   // Port 2 hold queue and link state
@@ -1120,12 +1117,11 @@
     .q   (port3_pipe_rst_n)
   );
 
-  txs_sync #(
-    .WIDTH (1)
-  ) port3_core_reset_sync (
-    .clk (pipe_clk),
-    .d   (core_rst_sync_n),
-    .q   (port3_core_rst_n)
+  txs_reset_sync port3_core_reset_sync (
+    .clk       (pipe_clk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (port3_core_rst_n)
   );
 
   // Port 3 hold queue and link state
diff -ruN a/rtl/txs_builder.sv b/rtl/txs_builder.sv
--- a/rtl/txs_builder.sv
+++ b/rtl/txs_builder.sv
@@ -459,7 +459,9 @@
   assign end_crc = ~crc ^ {32{payload_abort}};
 
   // Block order
-  assign choose_sync = sync_due && !sync_sent;
+  // A SYNC waits for the payload in progress, so that its END block with abort goes first. RECOVER
+  // and RESYNC can both fall within one block time after a short fall of link_up.
+  assign choose_sync = sync_due && !sync_sent && !payload_active;
   assign choose_link = !choose_sync && slot_valid && slot_is_link && commands_ok;
   assign choose_header = !choose_sync && !choose_link && slot_valid && slot_is_header && !new_header_hold;
   assign higher_than_payload = choose_sync || choose_link || choose_header;
diff -ruN a/rtl/txs_reset_sync.sv b/rtl/txs_reset_sync.sv
--- a/rtl/txs_reset_sync.sv
+++ b/rtl/txs_reset_sync.sv
@@ -8,7 +8,7 @@
 
   logic [1:0] stage;
 
-  // These two flops are the only asynchronous-reset flops of their domain.
+  // Asynchronous-reset flops, kept out of the scan chains
   always_ff @(posedge clk or negedge rst_n_in) begin
     if (!rst_n_in) begin
       stage <= 2'b00;
