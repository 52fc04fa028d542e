--- a/rtl/ring_writer.sv
+++ b/rtl/ring_writer.sv
@@ -14,6 +14,7 @@
 
   input  logic [WORD_BITS-1:0]                  ecc_test_mask,
   input  logic                                  ecc_test_pending,
+  input  logic [SLOT_BITS-1:0]                  ecc_test_cluster,
   output logic                                  ecc_test_used,
 
   output logic [NBANKS-1:0]                     bank_write,
@@ -98,16 +99,17 @@
     end
   end
 
-  // The test pattern goes into every candidate word, so the drop decision
-  // stays off the data path. It counts as used only when the word is stored.
-  assign apply_test = ecc_test_pending && count != '0;
+  // The test pattern goes into the candidate word of the chosen cluster
+  // whether or not the crossing is stored, so the drop decision stays off the
+  // data path. It counts as used only when the word is stored.
+  assign apply_test = ecc_test_pending && count > COUNT_BITS'(ecc_test_cluster);
 
   always_comb begin
     for (int slot = 0; slot < NBANKS; slot++) begin
       words[slot] = ecc_encode({ring_index, clusters[slot]});
-    end
-    if (apply_test) begin
-      words[0] = words[0] ^ ecc_test_mask;
+      if (apply_test && ecc_test_cluster == SLOT_BITS'(slot)) begin
+        words[slot] = words[slot] ^ ecc_test_mask;
+      end
     end
   end
 
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -19,6 +19,7 @@
   output logic [31:0]             ecc_test_mask,
   output logic                    ecc_test_pending,
   input  logic                    ecc_test_used,
+  output logic [SLOT_BITS-1:0]    ecc_test_cluster,
   input  logic                    ev_dropped,
   input  logic                    ev_lost_trigger,
   input  logic                    ev_truncated,
@@ -38,6 +39,7 @@
   localparam logic [5:0] REG_ECC_TEST = 6'h04;
   localparam logic [5:0] REG_STATUS_CLEAR = 6'h05;
   localparam logic [5:0] REG_INFO = 6'h06;
+  localparam logic [5:0] REG_ECC_TEST_CLUSTER = 6'h07;
   localparam logic [5:0] REG_DROPPED = 6'h08;
   localparam logic [5:0] REG_LOST_TRIGGERS = 6'h09;
   localparam logic [5:0] REG_TRUNCATED = 6'h0A;
@@ -188,6 +190,10 @@
         writable = 1'b1;
       end
       REG_INFO: read_value = 32'(NBANKS);
+      REG_ECC_TEST_CLUSTER: begin
+        read_value = 32'(ecc_test_cluster);
+        writable = 1'b1;
+      end
       REG_DROPPED: read_value = 32'(dropped);
       REG_LOST_TRIGGERS: read_value = 32'(lost_triggers);
       REG_TRUNCATED: read_value = 32'(truncated);
@@ -202,7 +208,8 @@
 
   // refused writes
   assign value_refused = (command_addr == REG_LATENCY && (ctrl_vote[0] || command_wdata < LATENCY_MIN || command_wdata > LATENCY_MAX))
-                      || (command_addr == REG_CAP && command_wdata > 32'(NBANKS));
+                      || (command_addr == REG_CAP && command_wdata > 32'(NBANKS))
+                      || (command_addr == REG_ECC_TEST_CLUSTER && command_wdata > 32'(NBANKS - 1));
   assign access_error = !mapped || (command_write && (!writable || value_refused));
   assign write_ok = command_valid && !settling && command_write && !access_error;
   assign status_clear = write_ok && command_addr == REG_STATUS_CLEAR;
@@ -309,6 +316,15 @@
     end
   end
 
+  // ecc test cluster, one copy like the pattern, kept after use
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ecc_test_cluster <= '0;
+    end else if (write_ok && command_addr == REG_ECC_TEST_CLUSTER) begin
+      ecc_test_cluster <= command_wdata[SLOT_BITS-1:0];
+    end
+  end
+
   // status
   status_counters u_status (
     .clk(clk),
--- a/rtl/icecap_l1b.sv
+++ b/rtl/icecap_l1b.sv
@@ -62,6 +62,7 @@
   logic [WORD_BITS-1:0]                   ecc_test_mask;
   logic                                   ecc_test_pending;
   logic                                   ecc_test_used;
+  logic [SLOT_BITS-1:0]                   ecc_test_cluster;
   logic                                   ev_dropped;
   logic                                   ev_lost_trigger;
   logic                                   ev_truncated;
@@ -285,6 +286,7 @@
     .ring_tail        (ring_tail),
     .ecc_test_mask    (ecc_test_mask),
     .ecc_test_pending (ecc_test_pending),
+    .ecc_test_cluster (ecc_test_cluster),
     .ecc_test_used    (ecc_test_used),
     .bank_write       (bank_write),
     .bank_row         (bank_write_row),
@@ -488,6 +490,7 @@
     .ecc_test_mask         (ecc_test_mask),
     .ecc_test_pending      (ecc_test_pending),
     .ecc_test_used         (ecc_test_used),
+    .ecc_test_cluster      (ecc_test_cluster),
     .ev_dropped            (ev_dropped),
     .ev_lost_trigger       (ev_lost_trigger),
     .ev_truncated          (ev_truncated),
