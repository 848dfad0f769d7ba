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
@@ -2979,6 +2980,560 @@
   endtask
 
 
+  // ==========================================================================
+  // Atomic quiesce
+  // ==========================================================================
+
+  // Operation fed to each port, FEED_CYCLE for the port's cycle of four
+  // operations, or -1
+  localparam int FEED_CYCLE = 4;
+
+  int          feed_op[PORTS];
+  logic [1:0]  feed_cycle[PORTS][4];
+  int          feed_next[PORTS];
+  int          sentinel_port;
+  int          atomic_port;
+  int          quiesce_batches;
+  int          atomic_holds;
+  int          control_pending_seen;
+
+  function automatic lookup_t feed_lookup(int i);
+    lookup_t item;
+    item = random_lookup(i);
+    if (feed_op[i] == FEED_CYCLE) begin
+      item.op      = feed_cycle[i][feed_next[i]];
+      feed_next[i] = (feed_next[i] + 1) % 4;
+    end else begin
+      item.op = 2'(feed_op[i]);
+    end
+    return item;
+  endfunction
+
+  // Keeps two lookups of the port's operation waiting, so the port runs at
+  // full rate and each lookup has the operation of its role
+  initial begin : quiesce_feed
+    for (int i = 0; i < PORTS; i++) begin
+      feed_op[i]   = -1;
+      feed_next[i] = 0;
+    end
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
+  // ==========================================================================
+  // Atomic quiesce with lookups enabled
+  // ==========================================================================
+
+  // The top sixteen slots hold eight apertures outside the range and above
+  // them the eight apertures of the region that every batch rewrites. The
+  // slots below are unused.
+  localparam int          OUTSIDE_FIRST = CAPACITY - 16;
+  localparam int          REGION_FIRST  = CAPACITY - 8;
+  localparam logic [31:0] REGION_BASE   = 32'h4000_0000;
+  localparam logic [31:0] OUTSIDE_BASE  = 32'h2000_0000;
+
+  int mixed_port;
+  int releases_checked;
+
+  function automatic logic [31:0] region_aperture(int k);
+    return REGION_BASE + 32'(256 * k);
+  endfunction
+
+  // State A grants every operation and state B never an atomic, with owners
+  // of their own, so a lookup with the aperture's tenant is answered
+  // differently by the two
+  function automatic logic [63:0] region_record(int k, bit state_b);
+    if (state_b)
+      return make_record(1, (k % 2 == 0) ? 3'b011 : 3'b001, tenants[k], 12'h200 + 12'(k),
+                         region_aperture(k) + 32'hFF);
+    return make_record(1, 3'b111, tenants[k], 12'h100 + 12'(k), region_aperture(k) + 32'hFF);
+  endfunction
+
+  function automatic void layout_quiesce();
+    logic [31:0] base;
+    logic [2:0]  permission;
+    for (int s = 0; s < OUTSIDE_FIRST; s++) begin
+      layout_base[s]   = '0;
+      layout_record[s] = '0;
+    end
+    for (int k = 0; k < 8; k++) begin
+      base       = OUTSIDE_BASE + 32'(k) * 32'h0010_0000;
+      permission = (k % 2 == 1) ? 3'b011 : (k % 4 == 0) ? 3'b111 : 3'b101;
+      layout_base[OUTSIDE_FIRST + k]   = base;
+      layout_record[OUTSIDE_FIRST + k] = make_record(1, permission, tenants[k], 12'h300 + 12'(k),
+                                                     base + 32'h000F_FFFF);
+      layout_base[REGION_FIRST + k]    = region_aperture(k);
+      layout_record[REGION_FIRST + k]  = region_record(k, 0);
+    end
+  endfunction
+
+  // Entries 0 to 7 hold state A and entries 8 to 15 state B, so COMMIT 16
+  // leaves the region in B and COMMIT 8 in A
+  task automatic stage_lookup_region();
+    for (int k = 0; k < 8; k++) begin
+      stage_entry(k, REGION_FIRST + k, region_aperture(k), region_record(k, 0));
+      stage_entry(8 + k, REGION_FIRST + k, region_aperture(k), region_record(k, 1));
+    end
+    region_low  = REGION_BASE;
+    region_high = region_aperture(7) + 32'hFF;
+    set_range(region_low, region_high);
+  endtask
+
+  // Roles rotate over the ports from batch to batch: atomics inside the
+  // range (the sentinel), atomics outside it, an atomic ahead of three reads
+  // and writes outside it, and reads and writes outside it
+  task automatic lookup_traffic(int batch);
+    int role;
+    sentinel_port = batch % PORTS;
+    atomic_port   = (batch + 1) % PORTS;
+    mixed_port    = (batch + 2) % PORTS;
+    for (int i = 0; i < PORTS; i++) begin
+      role            = (i - batch % PORTS + PORTS) % PORTS;
+      traffic[i]      = TRAFFIC_OFF;
+      credit_mode[i]  = CREDIT_FIXED;
+      credit_delay[i] = FULL_RATE_DELAY;
+      avoid[i]        = 0;
+      if (role == 0) begin
+        focus_region(i, 100);
+        aim_count[i] = 0;
+        feed_op[i]   = int'(OP_ATOMIC);
+        steady[i]    = 0;
+      end else begin
+        focus_percent[i] = 0;
+        aim_first[i]     = OUTSIDE_FIRST;
+        aim_count[i]     = 8;
+        if (role == 1)
+          feed_op[i] = int'(OP_ATOMIC);
+        else
+          feed_op[i] = FEED_CYCLE;
+        if (role == 2)
+          feed_cycle[i] = '{OP_ATOMIC, OP_READ, OP_WRITE, OP_READ};
+        else
+          feed_cycle[i] = '{OP_READ, OP_WRITE, OP_READ, OP_WRITE};
+        steady_from[i] = cycle;
+        steady[i]      = 1;
+      end
+    end
+  endtask
+
+  function automatic void mark_new_only(int i);
+    foreach (pending[i][k]) begin
+      pending[i][k].new_only       = 1;
+      pending[i][k].new_generation = model.generation;
+    end
+  endfunction
+
+  // One batch under the traffic above. With ATOMIC_QUIESCE at 1 the atomic
+  // and mixed ports stop once an atomic reaches their queue heads, and the
+  // release admits the held heads of all three waiting ports in one cycle.
+  // With the bit at 0 only the sentinel port waits.
+  task automatic lookup_batch(int batch, bit expect_hold, bit stop_feeds);
+    int     count;
+    int     waited;
+    int     moving;
+    int     held[$];
+    bit     written;
+    bit     seen;
+    longint marked  [PORTS];
+    longint released[PORTS];
+    longint behind;
+    longint atomic_before;
+    longint mixed_before;
+
+    count = (batch % 2 == 0) ? STAGE_ENTRIES : STAGE_ENTRIES / 2;
+    lookup_traffic(batch);
+    wait_cycles(20);
+    seen = 0;
+    fork
+      begin
+        commit_start(count, written);
+        if (!written)
+          fail("quiesce batch rejected");
+      end
+      begin
+        // The model has taken the COMMIT by the next edge
+        wait_cycles(1);
+        if (model.holds_atomics() != expect_hold)
+          fail("bench batch runs with the wrong ATOMIC_QUIESCE value");
+        steady_from[atomic_port] = cycle;
+        steady_from[mixed_port]  = cycle;
+        steady[atomic_port]      = !expect_hold;
+        steady[mixed_port]       = !expect_hold;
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
+        held.push_back(sentinel_port);
+        if (expect_hold) begin
+          // Lookups ahead of the mixed port's atomic may still be on their
+          // way out
+          waited = 0;
+          while (quiet_since(atomic_port) <= MAX_LATENCY || quiet_since(mixed_port) <= MAX_LATENCY) begin
+            wait_cycles(1);
+            if (++waited > MAX_LATENCY) begin
+              moving = (quiet_since(atomic_port) <= MAX_LATENCY) ? atomic_port : mixed_port;
+              fail($sformatf("port %0d answered atomics outside the range while a batch was pending with ATOMIC_QUIESCE at 1",
+                             moving));
+            end
+          end
+
+          // Both ports ran at full rate, so the range that stopped the
+          // sentinel port stopped the atomic port in the same cycle
+          if (last_response[atomic_port] > last_response[sentinel_port])
+            fail($sformatf("port %0d let an atomic outside the range pass after the range arrived (last answer in cycle %0d, the sentinel port's in cycle %0d)",
+                           atomic_port, last_response[atomic_port], last_response[sentinel_port]));
+          if (pending[mixed_port].size() < 2)
+            fail($sformatf("bench left no read or write behind the atomic on port %0d", mixed_port));
+          if (pending[mixed_port][0].op != OP_ATOMIC)
+            fail($sformatf("port %0d held a lookup of op %0d outside the range with no atomic ahead of it",
+                           mixed_port, pending[mixed_port][0].op));
+          held.push_back(atomic_port);
+          held.push_back(mixed_port);
+          atomic_holds++;
+        end
+        foreach (held[k]) begin
+          mark_new_only(held[k]);
+          marked[held[k]]   = responses[held[k]];
+          released[held[k]] = -1;
+        end
+        if (stop_feeds)
+          for (int i = 0; i < PORTS; i++)
+            feed_op[i] = -1;
+        atomic_before = responses[atomic_port];
+        mixed_before  = responses[mixed_port];
+
+        // Lookups that arrive behind the held heads are answered from the
+        // new table too
+        behind = -1;
+        waited = 0;
+        while (released[sentinel_port] < 0 ||
+               (expect_hold && (released[atomic_port] < 0 || released[mixed_port] < 0 || behind < 0))) begin
+          wait_cycles(1);
+          foreach (held[k]) begin
+            if (released[held[k]] < 0 && responses[held[k]] > marked[held[k]]) begin
+              released[held[k]] = cycle;
+              mark_new_only(held[k]);
+            end
+          end
+          if (expect_hold && behind < 0 && responses[mixed_port] > marked[mixed_port] + 1)
+            behind = cycle;
+          if (++waited > 4000)
+            fail("lookups still held after the batch");
+        end
+
+        // Admission to response takes a fixed number of cycles, so heads
+        // admitted in one cycle are answered in one cycle
+        if (expect_hold) begin
+          foreach (held[k])
+            if (released[held[k]] != released[sentinel_port])
+              fail($sformatf("port %0d atomic held outside the range answered in cycle %0d, the lookups held inside it in cycle %0d",
+                             held[k], released[held[k]], released[sentinel_port]));
+          if (behind != released[mixed_port] + 1)
+            fail($sformatf("port %0d read or write behind the held atomic answered %0d cycles after it",
+                           mixed_port, behind - released[mixed_port]));
+          releases_checked++;
+        end else begin
+          if (responses[atomic_port] == atomic_before || responses[mixed_port] == mixed_before)
+            fail($sformatf("ports %0d and %0d held atomics outside the range with ATOMIC_QUIESCE at 0",
+                           atomic_port, mixed_port));
+        end
+      end
+    join
+    settle();
+    steady_from[atomic_port] = cycle;
+    steady_from[mixed_port]  = cycle;
+    steady[atomic_port]      = 1;
+    steady[mixed_port]       = 1;
+  endtask
+
+  task automatic test_quiesce_lookups();
+    start();
+    layout_quiesce();
+    load_layout();
+    stage_lookup_region();
+    set_control(2'b11);
+
+    // ATOMIC_QUIESCE at 1, every port in every role
+    for (int batch = 0; batch < PORTS; batch++)
+      lookup_batch(batch, 1, 0);
+
+    // Cleared between batches, then set again
+    set_control(2'b01);
+    lookup_batch(PORTS, 0, 0);
+    lookup_batch(PORTS + 1, 0, 0);
+    set_control(2'b11);
+
+    // The feeds stop once the heads are held, so the newest log entries are
+    // the denials of the held lookups
+    lookup_batch(PORTS + 2, 1, 1);
+    quiet_feeds();
+    check_log(16);
+    $display("quiesce batches %0d, with atomics held %0d, releases in one cycle %0d",
+             quiesce_batches, atomic_holds, releases_checked);
+    if (releases_checked != PORTS + 1)
+      fail("a release with atomics held went unchecked");
+  endtask
+
+
   // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
@@ -3042,6 +3597,7 @@
     trace = $test$plusargs("trace");
     rng   = new(seed);
     model = new();
+    model.atomic_quiesce_revision = 1;
     for (int t = 0; t < 8; t++)
       tenants[t] = 10'(rng.word());
 
@@ -3053,6 +3609,9 @@
       "regport":  test_regport();
       "log":      test_log();
       "resets":   test_resets();
+      "quiesce":  test_quiesce();
+      "quiesce_resets": test_quiesce_resets();
+      "quiesce_lookups": test_quiesce_lookups();
       "admit":    test_admit();
       default:    fail("unknown test");
     endcase
