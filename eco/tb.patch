diff -u a/tb/mrr_tb.sv b/tb/mrr_tb.sv
--- a/tb/mrr_tb.sv
+++ b/tb/mrr_tb.sv
@@ -497,7 +497,8 @@
     end
 
     if (rsp_status[i] != ST_GRANTED && !in_grace)
-      model.add_denial(i, item, rsp_status[i], model.generations_at(edge_ps));
+      model.add_denial(i, item, rsp_status[i],
+                       item.new_only ? 64'd1 << item.new_generation : model.generations_at(edge_ps));
 
     case (credit_mode[i])
       CREDIT_HOLD:
@@ -2979,6 +2980,286 @@
   endtask
 
 
+  // ==========================================================================
+  // Atomic quiesce
+  // ==========================================================================
+
+  // Operation fed to each port, or -1
+  int          feed_op[PORTS];
+  int          sentinel_port;
+  int          atomic_port;
+  int          quiesce_batches;
+  int          atomic_holds;
+  int          control_pending_seen;
+
+  function automatic lookup_t feed_lookup(int i);
+    lookup_t item;
+    item    = random_lookup(i);
+    item.op = 2'(feed_op[i]);
+    return item;
+  endfunction
+
+  // Keeps two lookups of the port's operation waiting, so the port runs at
+  // full rate and each lookup has the operation of its role
+  initial begin : quiesce_feed
+    for (int i = 0; i < PORTS; i++)
+      feed_op[i] = -1;
+    forever begin
+      @(posedge clk);
+      for (int i = 0; i < PORTS; i++)
+        while (feed_op[i] >= 0 && directed[i].size() < 2)
+          directed[i].push_back(feed_lookup(i));
+    end
+  end
+
+  task automatic quiet_feeds();
+    for (int i = 0; i < PORTS; i++) begin
+      feed_op[i] = -1;
+      steady[i]  = 0;
+    end
+    quiet_ports();
+  endtask
+
+  // Sixteen apertures in slots 0 to 15 inside one range
+  task automatic stage_quiesce_region();
+    logic [31:0] base;
+    region_low  = 32'h4000_0000;
+    region_high = 32'h4000_0FFF;
+    for (int e = 0; e < STAGE_ENTRIES; e++) begin
+      base = region_low + 32'(256 * e);
+      stage_entry(e, e, base, make_record(1, 3'b111, tenants[e % 8], 12'(e), base + 32'hFF));
+    end
+    set_range(region_low, region_high);
+  endtask
+
+  // Roles rotate over the ports from batch to batch. The sentinel port stays
+  // inside the range and shows when it arrives; the other three stay
+  // outside it with atomics, reads and writes.
+  task automatic quiesce_traffic(int batch, logic [1:0] sentinel_op);
+    int role;
+    sentinel_port = batch % PORTS;
+    atomic_port   = (batch + 1) % PORTS;
+    for (int i = 0; i < PORTS; i++) begin
+      role            = (i - batch % PORTS + PORTS) % PORTS;
+      traffic[i]      = TRAFFIC_OFF;
+      credit_mode[i]  = CREDIT_FIXED;
+      credit_delay[i] = FULL_RATE_DELAY;
+      if (role == 0) begin
+        focus_region(i, 100);
+        avoid[i]   = 0;
+        feed_op[i] = int'(sentinel_op);
+        steady[i]  = 0;
+      end else begin
+        focus_percent[i] = 0;
+        avoid[i]         = 1;
+        avoid_low[i]     = region_low;
+        avoid_high[i]    = region_high;
+        feed_op[i]       = (role == 1) ? int'(OP_ATOMIC) : (role == 2) ? int'(OP_READ) : int'(OP_WRITE);
+        steady_from[i]   = cycle;
+        steady[i]        = 1;
+      end
+    end
+  endtask
+
+  // One batch under quiesce traffic. Atomics outside the range must wait
+  // for the release exactly when the model holds them, and otherwise keep
+  // their pace. A CONTROL write may follow the COMMIT after control_delay
+  // reg_clk cycles, and a reset may fall while the batch holds the ports
+  // (1 rst_n, 2 reg_rst_n).
+  task automatic quiesce_batch(int count, int control_delay, logic [1:0] control_value,
+                               int reset_kind = 0);
+    bit          written;
+    bit          seen;
+    bit          expect_hold;
+    int          waited;
+    longint      sentinel_before;
+    longint      atomic_before;
+    logic [31:0] status;
+    longint      t_request;
+    longint      t_ack;
+
+    seen = 0;
+    fork
+      begin
+        commit_start(count, written);
+        if (!written)
+          fail("quiesce batch rejected");
+        if (control_delay >= 0) begin
+          reg_ticks_wait(control_delay);
+          control_access(control_value);
+          reg_read_raw(A_STATUS, status, t_request, t_ack);
+          if (status[ST_CTRL_PENDING]) begin
+            control_pending_seen++;
+            foreach (model.states[j])
+              if (model.states[j].latest == NEVER && model.states[j].control_change &&
+                  model.states[j].earliest < t_request)
+                model.states[j].earliest = t_request;
+          end
+        end
+      end
+      begin
+        // The model has taken the COMMIT by the next edge
+        wait_cycles(1);
+        expect_hold = model.holds_atomics();
+        steady_from[atomic_port] = cycle;
+        steady[atomic_port]      = !expect_hold;
+
+        for (int c = 0; c < 2000 && !seen; c++) begin
+          wait_cycles(1);
+          if (pending[sentinel_port].size() > 0 && quiet_since(sentinel_port) > MAX_LATENCY)
+            seen = 1;
+        end
+        if (!seen)
+          fail("no hold seen on the sentinel port");
+        wait_cycles(RANGE_SKEW);
+        quiesce_batches++;
+
+        if (expect_hold) begin
+          if (pending[atomic_port].size() == 0 || quiet_since(atomic_port) <= MAX_LATENCY)
+            fail($sformatf("port %0d answered atomics outside the range while a batch was pending with ATOMIC_QUIESCE at 1",
+                           atomic_port));
+          foreach (pending[atomic_port][k]) begin
+            pending[atomic_port][k].new_only       = 1;
+            pending[atomic_port][k].new_generation = model.generation;
+          end
+          atomic_holds++;
+        end
+        foreach (pending[sentinel_port][k]) begin
+          pending[sentinel_port][k].new_only       = 1;
+          pending[sentinel_port][k].new_generation = model.generation;
+        end
+
+        case (reset_kind)
+          1: core_reset(16);
+          2: register_reset(4);
+          default: ;
+        endcase
+
+        // The release frees the sentinel and the held atomics together
+        if (reset_kind != 1) begin
+          sentinel_before = responses[sentinel_port];
+          atomic_before   = responses[atomic_port];
+          waited = 0;
+          while (responses[sentinel_port] == sentinel_before) begin
+            wait_cycles(1);
+            if (++waited > 4000)
+              fail("sentinel port not released after the batch");
+          end
+          if (expect_hold) begin
+            wait_cycles(RANGE_SKEW);
+            if (responses[atomic_port] == atomic_before)
+              fail($sformatf("port %0d atomics still held after the release", atomic_port));
+          end
+        end
+      end
+    join
+    if (reset_kind == 1)
+      check_after_core_reset();
+    else
+      settle();
+    steady_from[atomic_port] = cycle;
+    steady[atomic_port]      = 1;
+  endtask
+
+  // Lookups stay disabled, since every slot would have to be written to
+  // enable them, and the hold shows in the response times alone
+  task automatic test_quiesce();
+    logic [1:0] value;
+
+    start();
+    stage_quiesce_region();
+    set_control(2'b10);
+
+    // ATOMIC_QUIESCE at 1 for two batches, at 0 for two, then at 1 again,
+    // each change written while every port has lookups in flight
+    for (int batch = 0; batch < 6; batch++) begin
+      quiesce_traffic(batch, (batch % 2 == 0) ? OP_READ : OP_ATOMIC);
+      value = (batch / 2 == 1) ? 2'b00 : 2'b10;
+      if (model.control != value) begin
+        wait_cycles(int'(rng.range(10, 60)));
+        set_control(value);
+      end
+      wait_cycles(20);
+      quiesce_batch(STAGE_ENTRIES, -1, 2'b00);
+    end
+
+    // CONTROL written at growing offsets into a batch takes effect from
+    // the next one
+    for (int batch = 6; batch < 16; batch++) begin
+      quiesce_traffic(batch, (batch % 2 == 0) ? OP_READ : OP_ATOMIC);
+      wait_cycles(20);
+      quiesce_batch(STAGE_ENTRIES, 3 * (batch - 6), model.control ^ 2'b10);
+    end
+    quiet_feeds();
+    check_log(16);
+    $display("quiesce batches %0d, with atomics held %0d, CONTROL writes seen pending %0d",
+             quiesce_batches, atomic_holds, control_pending_seen);
+    if (control_pending_seen == 0)
+      fail("no CONTROL write landed during a batch");
+  endtask
+
+  // Each reset while atomics are held, and reg_rst_n during a CONTROL write
+  task automatic test_quiesce_resets();
+    logic [31:0] data;
+    logic [31:0] unused;
+    logic [1:0]  old_value;
+    logic [1:0]  new_value;
+    longint      t_request;
+    longint      t_ack;
+    longint      t_unused;
+    bit          done;
+
+    start();
+    stage_quiesce_region();
+    set_control(2'b10);
+
+    // rst_n clears ATOMIC_QUIESCE at the top and in the slices
+    quiesce_traffic(0, OP_READ);
+    quiesce_batch(STAGE_ENTRIES, -1, 2'b00, 1);
+    stage_quiesce_region();
+    quiesce_traffic(1, OP_ATOMIC);
+    quiesce_batch(STAGE_ENTRIES, -1, 2'b00);
+    set_control(2'b10);
+    quiesce_traffic(2, OP_READ);
+    quiesce_batch(STAGE_ENTRIES, -1, 2'b00);
+
+    // reg_rst_n alone leaves CONTROL and the slices' copy as they were
+    quiesce_traffic(3, OP_ATOMIC);
+    quiesce_batch(STAGE_ENTRIES, -1, 2'b00, 2);
+    reg_check(A_CONTROL);
+    quiesce_traffic(4, OP_READ);
+    quiesce_batch(STAGE_ENTRIES, -1, 2'b00);
+
+    // A CONTROL write cut by reg_rst_n is performed whole or not at all,
+    // and the slices follow the value that software reads back
+    for (int offset = 0; offset < 4; offset++) begin
+      old_value = model.control;
+      new_value = old_value ^ 2'b10;
+      fork
+        reg_raw(1, A_CONTROL, {30'd0, new_value}, unused, t_request, t_ack, done);
+        begin
+          reg_ticks_wait(offset);
+          register_reset(4);
+        end
+      join
+      reg_ticks_wait(2);
+      reg_read_raw(A_CONTROL, data, t_unused, t_unused);
+      if (data != {30'd0, old_value} && data != {30'd0, new_value})
+        fail($sformatf("CONTROL read 0x%08h after a write cut by reg_rst_n", data));
+      if (done && data[1:0] != new_value)
+        fail("acknowledged CONTROL write lost to reg_rst_n");
+      if (data[1:0] == new_value)
+        model.control_write(data, t_request);
+      settle();
+      quiesce_traffic(5 + offset, (offset % 2 == 0) ? OP_READ : OP_ATOMIC);
+      quiesce_batch(STAGE_ENTRIES, -1, 2'b00);
+    end
+    quiet_feeds();
+    check_log(16);
+    $display("quiesce batches %0d, with atomics held %0d", quiesce_batches, atomic_holds);
+  endtask
+
+
   // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
@@ -3042,6 +3323,7 @@
     trace = $test$plusargs("trace");
     rng   = new(seed);
     model = new();
+    model.atomic_quiesce_revision = 1;
     for (int t = 0; t < 8; t++)
       tenants[t] = 10'(rng.word());
 
@@ -3053,6 +3335,8 @@
       "regport":  test_regport();
       "log":      test_log();
       "resets":   test_resets();
+      "quiesce":  test_quiesce();
+      "quiesce_resets": test_quiesce_resets();
       "admit":    test_admit();
       default:    fail("unknown test");
     endcase
