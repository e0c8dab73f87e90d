diff -ruN a/rtl/txs.sv b/rtl/txs.sv
--- a/rtl/txs.sv
+++ b/rtl/txs.sv
@@ -94,6 +94,7 @@
   logic core_rst_sync_n;
   logic pipe_rst_sync_n;
   logic hclk_rst_sync_n;
+  logic hclk_core_rst_async_n;
   logic hclk_core_rst_n;
   logic core_hclk_rst_n;
 
@@ -199,6 +200,7 @@
 
   // Port 0 column
   logic         port0_pipe_rst_n;
+  logic         port0_core_rst_async_n;
   logic         port0_core_rst_n;
   logic         port0_port_down;
   logic         port0_sync_due;
@@ -231,6 +233,7 @@
 
   // Port 1 column
   logic         port1_pipe_rst_n;
+  logic         port1_core_rst_async_n;
   logic         port1_core_rst_n;
   logic         port1_port_down;
   logic         port1_sync_due;
@@ -263,6 +266,7 @@
 
   // Port 2 column
   logic         port2_pipe_rst_n;
+  logic         port2_core_rst_async_n;
   logic         port2_core_rst_n;
   logic         port2_port_down;
   logic         port2_sync_due;
@@ -295,6 +299,7 @@
 
   // Port 3 column
   logic         port3_pipe_rst_n;
+  logic         port3_core_rst_async_n;
   logic         port3_core_rst_n;
   logic         port3_port_down;
   logic         port3_sync_due;
@@ -348,11 +353,21 @@
   );
 
   // Resets seen across the AHB crossing
+  // The core reset can be shorter than an hclk cycle, so a reset synchronizer catches it
+  // asynchronously. Several bridge flops decide on it in one cycle, so it reaches them through a
+  // second synchronizer as a registered signal.
+  txs_reset_sync u_hclk_core_reset_sync (
+    .clk       (hclk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (hclk_core_rst_async_n)
+  );
+
   txs_sync #(
     .WIDTH (1)
-  ) u_hclk_core_reset_sync (
+  ) u_hclk_core_reset_retime (
     .clk (hclk),
-    .d   (core_rst_sync_n),
+    .d   (hclk_core_rst_async_n),
     .q   (hclk_core_rst_n)
   );
 
@@ -602,6 +617,8 @@
 
 
   // Port 0 resets across the lane crossing
+  // The FIFO's read side and the gearbox decide on the core reset in many flops at a block start,
+  // so the asynchronously caught reset is retimed before they see it.
   txs_sync #(
     .WIDTH (1)
   ) port0_pipe_reset_sync (
@@ -610,11 +627,18 @@
     .q   (port0_pipe_rst_n)
   );
 
+  txs_reset_sync port0_core_reset_sync (
+    .clk       (pipe_clk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (port0_core_rst_async_n)
+  );
+
   txs_sync #(
     .WIDTH (1)
-  ) port0_core_reset_sync (
+  ) port0_core_reset_retime (
     .clk (pipe_clk),
-    .d   (core_rst_sync_n),
+    .d   (port0_core_rst_async_n),
     .q   (port0_core_rst_n)
   );
 
@@ -780,11 +804,18 @@
     .q   (port1_pipe_rst_n)
   );
 
+  txs_reset_sync port1_core_reset_sync (
+    .clk       (pipe_clk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (port1_core_rst_async_n)
+  );
+
   txs_sync #(
     .WIDTH (1)
-  ) port1_core_reset_sync (
+  ) port1_core_reset_retime (
     .clk (pipe_clk),
-    .d   (core_rst_sync_n),
+    .d   (port1_core_rst_async_n),
     .q   (port1_core_rst_n)
   );
 
@@ -950,11 +981,18 @@
     .q   (port2_pipe_rst_n)
   );
 
+  txs_reset_sync port2_core_reset_sync (
+    .clk       (pipe_clk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (port2_core_rst_async_n)
+  );
+
   txs_sync #(
     .WIDTH (1)
-  ) port2_core_reset_sync (
+  ) port2_core_reset_retime (
     .clk (pipe_clk),
-    .d   (core_rst_sync_n),
+    .d   (port2_core_rst_async_n),
     .q   (port2_core_rst_n)
   );
 
@@ -1120,11 +1158,18 @@
     .q   (port3_pipe_rst_n)
   );
 
+  txs_reset_sync port3_core_reset_sync (
+    .clk       (pipe_clk),
+    .rst_n_in  (core_rst_sync_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (port3_core_rst_async_n)
+  );
+
   txs_sync #(
     .WIDTH (1)
-  ) port3_core_reset_sync (
+  ) port3_core_reset_retime (
     .clk (pipe_clk),
-    .d   (core_rst_sync_n),
+    .d   (port3_core_rst_async_n),
     .q   (port3_core_rst_n)
   );
 
diff -ruN a/rtl/txs_ahb_bridge.sv b/rtl/txs_ahb_bridge.sv
--- a/rtl/txs_ahb_bridge.sv
+++ b/rtl/txs_ahb_bridge.sv
@@ -5,8 +5,10 @@
 // the register access and flips an acknowledge toggle, and the AHB side holds hreadyout low until
 // the synchronized acknowledge matches. With the two-cycle answer of txs_regs an access ends 7 or
 // 8 hclk cycles after its address phase. Other sizes, addresses that the register map does not
-// list, and any access while the core domain is in reset get the two-cycle ERROR response without
-// reaching the core.
+// list, and any access while the core domain is seen in reset get the two-cycle ERROR response
+// without reaching the core. An access already handed over when the core reset comes is answered
+// by the core side, which stays in its reset a little longer than the core and marks an
+// acknowledge made in its reset, so that the access ends in ERROR without having been made.
 module txs_ahb_bridge
   import txs_pkg::*;
 (
@@ -37,6 +39,8 @@
   input  logic [31:0] resp_rdata
 );
 
+  localparam int RESET_HOLD_CYCLES = 11;
+
   typedef enum logic [2:0] {
     STATE_IDLE,
     STATE_DATA,
@@ -69,6 +73,9 @@
   logic        core_busy;
   logic        core_stale;
   logic        core_pending;
+  logic [3:0]  reset_hold;
+  logic        core_side_rst_n;
+  logic        acknowledge_error;
   logic [31:0] core_rdata;
 
   // Address phase
@@ -131,8 +138,9 @@
           end
         end
 
+        // The core side acknowledges in its reset too, so the outcome comes with the acknowledge.
         STATE_WAIT: begin
-          if (!hclk_core_rst_n) begin
+          if (handshake_idle && acknowledge_error) begin
             state <= STATE_ERROR;
             hresp <= 1'b1;
           end else if (handshake_idle) begin
@@ -196,7 +204,7 @@
   always_ff @(posedge hclk) begin
     if (!hrst_n) begin
       hrdata <= '0;
-    end else if (state == STATE_WAIT && hclk_core_rst_n && handshake_idle && !hold_write) begin
+    end else if (state == STATE_WAIT && handshake_idle && !acknowledge_error && !hold_write) begin
       hrdata <= core_rdata;
     end
   end
@@ -218,6 +226,22 @@
     .q   (request_synced)
   );
 
+  // Core side reset, held past the core reset
+  // The AHB side sees the core reset up to three hclk edges late and may hand over a request in
+  // that time, which then takes up to three core edges to arrive here. After a short core reset
+  // such a request would arrive once the reset has ended and be made, although it gets ERROR.
+  // Holding this side's reset for 11 more core cycles covers that at 1.0 and 1.111 ns, and ends
+  // before a request that the AHB side starts 8 hclk cycles after the release can arrive.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      reset_hold <= 4'(RESET_HOLD_CYCLES);
+    end else if (reset_hold != 4'd0) begin
+      reset_hold <= reset_hold - 4'd1;
+    end
+  end
+
+  assign core_side_rst_n = core_rst_n && (reset_hold == 4'd0);
+
   assign core_pending = (request_synced != acknowledge_toggle) && !core_busy && core_hrst_n;
 
   // While either reset is seen here the acknowledge follows the request toggle, so no
@@ -225,7 +249,7 @@
   // an hclk reset arrives is completed, but marked stale so that its answer cannot
   // acknowledge a transfer that the AHB side starts after the reset.
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n) begin
+    if (!core_side_rst_n) begin
       acknowledge_toggle <= request_synced;
       core_busy <= 1'b0;
       core_stale <= 1'b0;
@@ -255,6 +279,18 @@
     end
   end
 
+  // Outcome of each acknowledge
+  // An acknowledge made while either reset is seen here stands for an access that was not made.
+  // The flag changes only when the toggle does, so it is stable by the time the AHB side sees
+  // the toggle through its synchronizer.
+  always_ff @(posedge core_clk) begin
+    if ((!core_side_rst_n || !core_hrst_n) && acknowledge_toggle != request_synced) begin
+      acknowledge_error <= 1'b1;
+    end else if (core_side_rst_n && core_hrst_n && core_busy && resp_valid && !core_stale) begin
+      acknowledge_error <= 1'b0;
+    end
+  end
+
   // Request fields are stable in the hclk registers when the toggle edge arrives.
   always_ff @(posedge core_clk) begin
     if (core_pending) begin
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
diff -ruN a/rtl/txs_cdc_fifo.sv b/rtl/txs_cdc_fifo.sv
--- a/rtl/txs_cdc_fifo.sv
+++ b/rtl/txs_cdc_fifo.sv
@@ -21,7 +21,7 @@
   output logic [131:0] rd_block
 );
 
-  localparam int WRITE_RESTART_CYCLES = 15;
+  localparam int WRITE_RESTART_CYCLES = 20;
   localparam int READ_RESTART_CYCLES  = 3;
 
   logic [131:0] entry [0:3];
@@ -29,7 +29,7 @@
   logic [3:0]   entry_enable;
 
   logic       wr_hold;
-  logic [3:0] wr_restart;
+  logic [4:0] wr_restart;
   logic [2:0] wr_ptr;
   logic [2:0] wr_ptr_next;
   logic [2:0] wr_gray;
@@ -47,13 +47,13 @@
   // Write side hold and restart
   always_ff @(posedge wr_clk) begin
     if (!wr_rst_n || !wr_peer_rst_n) begin
-      wr_restart <= 4'(WRITE_RESTART_CYCLES);
-    end else if (wr_restart != 4'd0) begin
-      wr_restart <= wr_restart - 4'd1;
+      wr_restart <= 5'(WRITE_RESTART_CYCLES);
+    end else if (wr_restart != 5'd0) begin
+      wr_restart <= wr_restart - 5'd1;
     end
   end
 
-  assign wr_hold = !wr_rst_n || !wr_peer_rst_n || (wr_restart != 4'd0);
+  assign wr_hold = !wr_rst_n || !wr_peer_rst_n || (wr_restart != 5'd0);
 
   // Write pointer
   assign wr_accept = wr_en && !wr_hold;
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
diff -ruN a/tb/txs_ref_model.sv b/tb/txs_ref_model.sv
--- a/tb/txs_ref_model.sv
+++ b/tb/txs_ref_model.sv
@@ -506,6 +506,8 @@
     realtime flush_time;
     bit recover_seen;
     int syncs_seen;
+    int sync_blocks;
+    int syncs_in_payload;
     int fresh_syncs;
     int retries_seen;
     int aborts_seen;
@@ -571,6 +573,12 @@
     int max_outstanding;
     bit measure_outstanding;
 
+    // Raw blocks as sent, kept while a case asks for them
+    bit trace_on;
+    realtime trace_start[$];
+    logic [3:0] trace_sync[$];
+    logic [127:0] trace_raw[$];
+
     function new(int port_index, txs_scoreboard board);
       port = port_index;
       scoreboard = board;
@@ -601,6 +609,8 @@
       flush_time = 0.0;
       recover_seen = 0;
       syncs_seen = 0;
+      sync_blocks = 0;
+      syncs_in_payload = 0;
       fresh_syncs = 0;
       retries_seen = 0;
       aborts_seen = 0;
@@ -653,6 +663,7 @@
       acked_through = 15;
       max_outstanding = 0;
       measure_outstanding = 0;
+      trace_on = 0;
     endfunction
 
     // Returns toward the design
@@ -873,6 +884,11 @@
     // One whole block
     function void block(realtime start, realtime now, logic [3:0] sync, logic [127:0] raw);
       logic [127:0] payload;
+      if (trace_on) begin
+        trace_start.push_back(start);
+        trace_sync.push_back(sync);
+        trace_raw.push_back(raw);
+      end
       if (sync != SYNC_DATA && sync != SYNC_CONTROL) begin
         tb_error($sformatf("lane %0d: sync header %b", port, sync));
         log_block(start, 0);
@@ -916,10 +932,16 @@
     endfunction
 
     function void sync_block(realtime start, realtime now);
+      sync_blocks++;
+      if (payload_packet != null && lfsr_valid) begin
+        syncs_in_payload++;
+      end
       if (!sync_armed) begin
         // A SYNC already on its way when link_up fell is not a training, but the builder has
-        // restarted its scrambler at it, so the descrambler restarts too.
+        // restarted its scrambler at it, so the descrambler restarts too. A payload it cut is
+        // counted above and closed here, so the blocks after it still decode.
         if (now < last_link_down + 100.0) begin
+          cut_payload();
           lfsr = SCRAMBLER_SEED;
           lfsr_valid = 1;
           return;
diff -ruN a/tb/txs_tb.sv b/tb/txs_tb.sv
--- a/tb/txs_tb.sv
+++ b/tb/txs_tb.sv
@@ -1137,6 +1137,11 @@
     pipe_rst_n = 1'b0;
     hresetn = 1'b0;
     #40.0;
+
+    // Lane monitors start again, as a run may reset more than once
+    for (int p = 0; p < 4; p++) begin
+      lanes[p].pipe_reset($realtime);
+    end
     @(posedge pipe_clk);
     #0.1;
     pipe_rst_n = 1'b1;
@@ -1640,7 +1645,268 @@
     end
   endtask
 
+  // Time of the last core_clk rising edge
+  realtime core_rise = 0.0;
+
+  always @(posedge core_clk) begin
+    core_rise = $realtime;
+  end
+
+  // Idle blocks of a scrambler started at the seed, in the order sent
+  logic [127:0] seed_stream [512];
+
+  initial begin : seed_stream_fill
+    logic [22:0] state;
+    state = SCRAMBLER_SEED;
+    foreach (seed_stream[j]) begin
+      seed_stream[j] = keystream(state);
+    end
+  end
+
+  function automatic int seed_stream_index(logic [127:0] raw);
+    foreach (seed_stream[j]) begin
+      if (seed_stream[j] == raw) begin
+        return j;
+      end
+    end
+    return -1;
+  endfunction
+
+  // core_rst_n low for less than a core_clk cycle
+  task automatic short_core_reset(input realtime width);
+    core_rst_n = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      lanes[p].core_reset($realtime);
+    end
+    #(width);
+    core_rst_n = 1'b1;
+    core_release_edge = 0;
+    dma_pattern_known = 1'b0;
+    for (int p = 0; p < 4; p++) begin
+      lanes[p].core_release();
+    end
+  endtask
+
+  // Returns at an hclk edge that follows a core_clk edge by the given fifth of the core period.
+  // At 1.0 ns the two clocks keep one phase, so we give up after ten edges and take that phase.
+  task automatic align_core_phase(input int fifth);
+    for (int i = 0; i < 10; i++) begin
+      real phase;
+      @(posedge hclk);
+      phase = ($realtime - core_rise) / core_period;
+      if (phase >= fifth / 5.0 && phase < (fifth + 1) / 5.0) begin
+        break;
+      end
+    end
+  endtask
+
+  // ACK_TIMEOUT read across a short core reset, five times at each of two placements
+  task automatic case_short_core_reset_ahb();
+    tb_note("case short_core_reset_ahb");
+    for (int trial = 0; trial < 10; trial++) begin
+      logic [31:0] data;
+      bit error;
+      bit taken;
+      string what;
+      taken = trial >= 5;
+      what = taken ? "100 ps core reset 0.95 ns after the core took the read" :
+                     "205 ps core reset 130 ps after the address phase";
+      reg_write(REG_ACK_TIMEOUT, 32'h0000_30E0);
+      reg_expect(REG_ID, ID_VALUE, "ID");
+      align_core_phase(trial % 5);
+      fork
+        ahb_access(1'b0, REG_ACK_TIMEOUT, 32'h0, 3'd2, data, error);
+        begin
+          repeat (2) @(posedge hclk);
+          if (taken) begin
+            // The request toggle flips one hclk edge after the address phase, and the core takes
+            // the read at its third edge after that, behind two synchronizer flops.
+            @(posedge hclk);
+            repeat (3) @(posedge core_clk);
+            #0.95;
+            short_core_reset(0.1);
+          end else begin
+            #0.13;
+            short_core_reset(0.205);
+          end
+        end
+      join
+      if (!error && data != 32'h0000_30E0) begin
+        tb_error($sformatf("ACK_TIMEOUT read across a %s, core phase %0d/5: OKAY with %08h, expected ERROR or 000030E0",
+                           what, trial % 5, data));
+      end
+      repeat (8) @(posedge hclk);
+    end
+  endtask
+
+  // ACK_TIMEOUT write across a 100 ps core reset placed just after the hclk edge at which the
+  // bridge hands the write to the core, at six offsets and two core phases. A write that gets
+  // ERROR must leave the register at its reset value, and one that gets OKAY must have landed.
+  task automatic case_short_core_reset_ahb_write();
+    int errors;
+    tb_note("case short_core_reset_ahb_write");
+    errors = 0;
+    for (int trial = 0; trial < 12; trial++) begin
+      logic [31:0] data;
+      logic [31:0] value;
+      logic [31:0] after;
+      bit error;
+      realtime offset;
+      offset = 0.05 * (trial % 6 + 1);
+      value = 32'h0000_2000 + 32'(trial);
+      reg_write(REG_ACK_TIMEOUT, 32'h0000_1000 + 32'(trial));
+      align_core_phase(trial < 6 ? 0 : 3);
+      fork
+        ahb_access(1'b1, REG_ACK_TIMEOUT, value, 3'd2, data, error);
+        begin
+          // The request toggle flips at the third hclk edge from here, at the end of the data phase.
+          repeat (3) @(posedge hclk);
+          #(offset);
+          short_core_reset(0.1);
+        end
+      join
+      repeat (30) @(posedge hclk);
+      reg_read(REG_ACK_TIMEOUT, after);
+      if (error && after != 32'd3000) begin
+        tb_error($sformatf("ACK_TIMEOUT write of %08h across a 100 ps core reset %0.2f ns after the hand-over edge: ERROR, but the register then reads %08h",
+                           value, offset, after));
+      end
+      if (!error && after != value) begin
+        tb_error($sformatf("ACK_TIMEOUT write of %08h across a 100 ps core reset %0.2f ns after the hand-over edge: OKAY, but the register then reads %08h",
+                           value, offset, after));
+      end
+      errors += error;
+      repeat (8) @(posedge hclk);
+    end
+    tb_note($sformatf("writes across a short core reset: %0d of 12 got ERROR", errors));
+  endtask
+
+  // One lane's blocks around a short core reset. After the block it has begun, the lane may send
+  // idle blocks of its local LFSR and then the port's idle stream from the seed, and nothing else.
+  // One local block is still accepted once the new stream has started, because the reset may cost
+  // one underrun.
+  function automatic void check_lane_restart(int p, realtime pulse_time, logic [22:0] local_state);
+    logic [22:0] new_state;
+    int old_index;
+    int begun;
+    int local_count;
+    int new_count;
+    int late_local;
+    realtime begun_after;
+    new_state = SCRAMBLER_SEED;
+    old_index = -1;
+    begun = 0;
+    local_count = 0;
+    new_count = 0;
+    late_local = 0;
+    begun_after = 0.0;
+    for (int i = 0; i < lanes[p].trace_raw.size(); i++) begin
+      realtime start;
+      logic [127:0] raw;
+      logic [22:0] probe;
+      int index;
+      start = lanes[p].trace_start[i];
+      raw = lanes[p].trace_raw[i];
+      if (start < pulse_time) begin
+        old_index = (lanes[p].trace_sync[i] == SYNC_DATA) ? seed_stream_index(raw) : -1;
+        continue;
+      end
+      if (lanes[p].trace_sync[i] != SYNC_DATA) begin
+        tb_error($sformatf("lane %0d: sync header %b %0.1f ns after a short core reset", p, lanes[p].trace_sync[i],
+                           start - pulse_time));
+        break;
+      end
+      probe = new_state;
+      if (raw == keystream(probe)) begin
+        new_state = probe;
+        new_count++;
+        continue;
+      end
+      probe = local_state;
+      if (raw == keystream(probe)) begin
+        local_state = probe;
+        local_count++;
+        if (new_count > 0) begin
+          late_local++;
+        end
+        continue;
+      end
+
+      // The block begun before the pulse reaches the pins one pipe_clk cycle after it is taken
+      index = seed_stream_index(raw);
+      if (begun == 0 && local_count == 0 && new_count == 0 && old_index >= 0 && index == old_index + 1 &&
+          start - pulse_time < PIPE_PERIOD) begin
+        begun++;
+        begun_after = start - pulse_time;
+        continue;
+      end
+      if (index >= 0 && old_index >= 0 && index > old_index - 8 && index <= old_index + 8) begin
+        tb_error($sformatf("lane %0d: %0.1f ns after a short core reset, after %0d local and %0d new idle blocks, the lane sends idle block %0d from the seed, of the stream before the reset",
+                           p, start - pulse_time, local_count, new_count, index));
+      end else begin
+        tb_error($sformatf("lane %0d: %0.1f ns after a short core reset, after %0d local and %0d new idle blocks, the lane sends %032h (idle block %0d from the seed)",
+                           p, start - pulse_time, local_count, new_count, raw, index));
+      end
+      break;
+    end
+    tb_note($sformatf("lane %0d: before the reset idle block %0d, then %0d begun (%0.1f ns after the pulse), %0d local and %0d from the seed",
+                      p, old_index, begun, begun_after, local_count, new_count));
+    if (old_index < 0) begin
+      tb_error($sformatf("lane %0d: no idle block of the port's stream before the short core reset", p));
+    end
+    if (new_count < 8) begin
+      tb_error($sformatf("lane %0d: %0d idle blocks of the restarted stream after the short core reset", p,
+                         new_count));
+    end
+    if (late_local > 1) begin
+      tb_error($sformatf("lane %0d: %0d idle blocks of the local LFSR within the restarted stream", p, late_local));
+    end
+  endfunction
+
+  // A 256 ps core reset between two pipe_clk edges, with the ports disabled and the lanes idle
+  task automatic case_short_core_reset_lane();
+    realtime pulse_time;
+    logic [22:0] local_state [4];
+    int last;
+    int slot;
+    tb_note("case short_core_reset_lane");
+    wait_ns(2000.0);
+    for (int p = 0; p < 4; p++) begin
+      lanes[p].trace_start.delete();
+      lanes[p].trace_sync.delete();
+      lanes[p].trace_raw.delete();
+      lanes[p].trace_on = 1'b1;
+    end
+    wait_ns(40.0);
+
+    // The pulse falls 0.3 ns after the gearbox takes block 1 or 2 of the pattern, which it does 4
+    // or 8 edges after the edge at which the pins show the empty cycle. The FIFO's read pointer
+    // then counts the blocks taken since the core release, modulo 8. We avoid a count of zero,
+    // where a read side that missed the reset would come back in step by chance.
+    do begin
+      @(posedge pipe_clk);
+    end while (lane_valid[0]);
+    last = seed_stream_index(lanes[0].trace_raw[lanes[0].trace_raw.size() - 1]);
+    slot = ((last + 3) % 8 == 0) ? 2 : 1;
+    repeat (4 * slot) @(posedge pipe_clk);
+    #0.3;
+    for (int p = 0; p < 4; p++) begin
+      local_state[p] = lanes[p].local_lfsr;
+    end
+    pulse_time = $realtime;
+    short_core_reset(0.256);
+    wait_ns(400.0);
+    for (int p = 0; p < 4; p++) begin
+      lanes[p].trace_on = 1'b0;
+      check_lane_restart(p, pulse_time, local_state[p]);
+    end
+  endtask
+
   task automatic test_reset_core();
+    reset_all();
+    case_short_core_reset_lane();
+    case_short_core_reset_ahb();
+    case_short_core_reset_ahb_write();
     bring_up(4'hF, 3000);
     case_n6_core_reset();
     check_port_status();
@@ -3277,6 +3543,81 @@
     end
   endtask
 
+  // link_up low for a few core cycles, from just after a core_clk edge
+  task automatic link_blip(input int p, input int cycles);
+    link_up[p] = 1'b0;
+    lanes[p].link_down($realtime);
+    wait_core(cycles);
+    link_up[p] = 1'b1;
+    lanes[p].link_up_event();
+  endtask
+
+  int retrainings_met = 0;
+
+  // A 4-beat packet on an idle port, and link_up low for two core cycles a given time after its
+  // header's transfer. When the payload is on the lane by then, it must end with an END block with
+  // abort before the SYNC block, although RECOVER and RESYNC may both fall within one block time.
+  task automatic short_retraining_trial(input int p, input realtime delay);
+    txs_packet packet;
+    realtime start;
+    int aborts;
+    int cut;
+    int rises;
+    packet = queue_data(p, 0, endpoint_of(p, 0, 0), 4, 1'b0, 1'b1);
+    while (packet.beats_accepted < 4) begin
+      wait_core(1);
+    end
+    wait_core(16);
+    aborts = lanes[p].aborts_seen;
+    cut = lanes[p].syncs_in_payload;
+    rises = recover_rises[p];
+    pe_headers[p].push_back(packet);
+    while (!packet.accepted) begin
+      wait_core(1);
+    end
+    while ($realtime < packet.accept_time + delay) begin
+      wait_core(1);
+    end
+    link_blip(p, 2);
+    wait_up(4'(1 << p), 3000.0);
+    start = $realtime;
+    while (packet.state != STATE_DELIVERED && $realtime - start < 4000.0) begin
+      wait_core(16);
+    end
+    if (recover_rises[p] == rises) begin
+      tb_error($sformatf("port %0d: link_recover_req did not rise after link_up was low for two cycles", p));
+    end
+    if (lanes[p].syncs_in_payload != cut) begin
+      tb_error($sformatf("port %0d: SYNC block inside the payload of %s, with no END block before it (link_up low %0.1f ns after the header's transfer)",
+                         p, packet.describe(), delay));
+    end else if (lanes[p].aborts_seen != aborts) begin
+      retrainings_met++;
+    end
+    if (packet.state != STATE_DELIVERED) begin
+      tb_error($sformatf("port %0d: packet not delivered after the short retraining: %s", p, packet.describe()));
+    end
+  endtask
+
+  // Short retrainings at eight delays after the header's transfer, 4 ns apart, two rounds on the
+  // four ports at once. The delays cover more than a block time from the earliest HEADER block on.
+  task automatic case_short_retraining();
+    tb_note("case short_retraining_in_payload");
+    retrainings_met = 0;
+    for (int round = 0; round < 2; round++) begin
+      fork
+        short_retraining_trial(0, 10.0 + 16.0 * round);
+        short_retraining_trial(1, 14.0 + 16.0 * round);
+        short_retraining_trial(2, 18.0 + 16.0 * round);
+        short_retraining_trial(3, 22.0 + 16.0 * round);
+      join
+      wait_ns(500.0);
+    end
+    tb_note($sformatf("short retrainings: %0d of 8 met a payload in progress and aborted it", retrainings_met));
+    if (retrainings_met == 0) begin
+      tb_error("no short retraining met a payload in progress");
+    end
+  endtask
+
   task automatic test_link();
     int rises;
     txs_packet big;
@@ -3315,10 +3656,13 @@
     case_r2_lost_acks(3);
     case_n4_lost_window(0);
 
-    // Out-of-window and duplicate acknowledgements on idle ports
+    // Short retrainings with a payload on the lane, once the ports are idle
     stop_traffic();
     wait_delivered(10000.0);
     wait_ns(1500.0);
+    case_short_retraining();
+
+    // Out-of-window and duplicate acknowledgements on idle ports
     for (int p = 0; p < 4; p++) begin
       txs_return_t item;
       item.due = $realtime;
