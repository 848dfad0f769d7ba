diff -u a/rtl/mrr_admit_queue.sv b/rtl/mrr_admit_queue.sv
--- a/rtl/mrr_admit_queue.sv
+++ b/rtl/mrr_admit_queue.sv
@@ -25,6 +25,7 @@
   input  logic                range_load,
   input  logic [PAGE_W-1:0]   range_next_base,
   input  logic [PAGE_W-1:0]   range_next_limit,
+  input  logic                atomic_quiesce,
   input  logic                reserve,
 
   output logic                adm_valid,
@@ -216,13 +217,24 @@
   // Admit decision
   // --------------------------------------------------------------------------
 
-  logic               head_valid;
-  logic [ENTRY_W-1:0] head;
-  logic               held;
+  logic                   head_valid;
+  logic [ENTRY_W-1:0]     head;
+  logic [QUEUE_DEPTH-1:0] hold_slot;
+  logic                   held;
+
+  // With atomic quiesce set, an atomic is held as if inside the range. The
+  // term is formed for each slot from flops, so the head select in the
+  // admit loop stays one multiplexer deep.
+  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_hold
+    logic [1:0] op;
+
+    assign op              = entry[slot][TENANT_W+TAG_W +: 2];
+    assign hold_slot[slot] = range_flag[slot] | (atomic_quiesce & op == OP_ATOMIC);
+  end
 
   assign head_valid = count != '0;
   assign head       = entry[read_ptr];
-  assign held       = range_pending & range_flag[read_ptr];
+  assign held       = range_pending & hold_slot[read_ptr];
   assign admit      = head_valid & credit_free & ~held & ~reserve;
 
   // --------------------------------------------------------------------------
diff -u a/rtl/mrr_slice.sv b/rtl/mrr_slice.sv
--- a/rtl/mrr_slice.sv
+++ b/rtl/mrr_slice.sv
@@ -64,6 +64,7 @@
   logic [PAGE_W-1:0]           range_next_base;
   logic [PAGE_W-1:0]           range_next_limit;
   logic                        lookup_enable;
+  logic                        atomic_quiesce;
   logic [GEN_W-1:0]            generation;
   logic [PAGE_W-1:0]           key_data;
   logic                        slot0_write;
@@ -98,6 +99,7 @@
     .range_next_base   (range_next_base),
     .range_next_limit  (range_next_limit),
     .lookup_enable     (lookup_enable),
+    .atomic_quiesce    (atomic_quiesce),
     .generation        (generation),
     .key_data          (key_data),
     .slot0_write       (slot0_write),
@@ -151,6 +153,7 @@
     .range_load       (range_load),
     .range_next_base  (range_next_base),
     .range_next_limit (range_next_limit),
+    .atomic_quiesce   (atomic_quiesce),
     .reserve          (reserve),
     .adm_valid        (k1_valid),
     .adm_page         (k1_page),
diff -u a/rtl/mrr_update_port.sv b/rtl/mrr_update_port.sv
--- a/rtl/mrr_update_port.sv
+++ b/rtl/mrr_update_port.sv
@@ -24,6 +24,7 @@
   output logic [PAGE_W-1:0]             range_next_base,
   output logic [PAGE_W-1:0]             range_next_limit,
   output logic                          lookup_enable,
+  output logic                          atomic_quiesce,
   output logic [GEN_W-1:0]              generation,
 
   output logic [PAGE_W-1:0]             key_data,
@@ -103,9 +104,10 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      range_pending <= 1'b0;
-      generation    <= '0;
-      lookup_enable <= 1'b0;
+      range_pending  <= 1'b0;
+      generation     <= '0;
+      lookup_enable  <= 1'b0;
+      atomic_quiesce <= 1'b0;
     end else begin
       if (is_range)
         range_pending <= 1'b1;
@@ -115,8 +117,10 @@
       if (is_release)
         generation <= data[GEN_W-1:0];
 
-      if (is_control)
-        lookup_enable <= data[CTRL_LOOKUP_EN_BIT];
+      if (is_control) begin
+        lookup_enable  <= data[CTRL_LOOKUP_EN_BIT];
+        atomic_quiesce <= data[CTRL_ATOMIC_QUIESCE_BIT];
+      end
     end
   end
 
