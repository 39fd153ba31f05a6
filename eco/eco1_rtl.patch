diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -25,7 +25,8 @@
   input  logic                         action_ack,
   output logic                         snapshot_req,
   input  logic                         snapshot_ack,
-  input  logic [TAPS_TOTAL*32-1:0]     snapshot_words
+  input  logic [TAPS_TOTAL*32-1:0]     snapshot_words,
+  input  logic                         snapshot_saturated
 );
 
   // RING COMMANDS AND REGISTER MAP
@@ -42,6 +43,7 @@
   localparam logic [12:0] INFO_OFFSET        = 13'h005;
   localparam logic [12:0] RESTART_OFFSET     = 13'h010;
   localparam logic [12:0] SNAPSHOT_OFFSET    = 13'h011;
+  localparam logic [12:0] FLAGS_OFFSET       = 13'h012;
   localparam logic [4:0]  TAP_WRITE_PAGE     = 5'h01;   // offsets 0x100 + t
   localparam logic [4:0]  TAP_READ_PAGE      = 5'h02;   // offsets 0x200 + t
   localparam logic [7:0]  TAP_COUNT          = 8'(TAPS_TOTAL);
@@ -75,6 +77,7 @@
   logic action_write;
   logic snapshot_write;
   logic tap_read;
+  logic flags_read;
 
   logic action_accept;
   logic snapshot_accept;
@@ -131,6 +134,7 @@
   assign action_write      = restart_write || tap_write;
   assign snapshot_write    = write_request && offset == SNAPSHOT_OFFSET;
   assign tap_read          = read_request && offset[12:8] == TAP_READ_PAGE && tap_in_range;
+  assign flags_read        = read_request && offset == FLAGS_OFFSET;
 
   // ACCEPTANCE
   assign action_accept   = action_write && !action_busy && !core_reset_ring;
@@ -138,7 +142,8 @@
   assign tap_read_ready  = snapshot_ready && !core_reset_ring;
   assign not_ready       = (action_write && !action_accept)
                         || (snapshot_write && !snapshot_accept)
-                        || (tap_read && !tap_read_ready);
+                        || (tap_read && !tap_read_ready)
+                        || (flags_read && !tap_read_ready);
 
   // CONFIGURATION REGISTERS
   clock_gate u_ctrl_gate (
@@ -305,7 +310,7 @@
   // READ DATA
   assign status = {snapshot_busy, snapshot_ready, action_busy, config_pending || config_busy, core_reset_ring};
 
-  // The snapshot words are core registers, read here only while SNAPSHOT_READY holds them still.
+  // The snapshot words and flag are core registers, read here only while SNAPSHOT_READY holds them still.
   always_comb begin
     snapshot_word = '0;
     for (int t = 0; t < TAPS_TOTAL; t++) begin
@@ -329,6 +334,9 @@
     if (tap_read && tap_read_ready) begin
       read_data = snapshot_word;
     end
+    if (flags_read && tap_read_ready) begin
+      read_data[0] = snapshot_saturated;
+    end
   end
 
   // RING WORD
diff -ru a/rtl/satinwood_mimo.sv b/rtl/satinwood_mimo.sv
--- a/rtl/satinwood_mimo.sv
+++ b/rtl/satinwood_mimo.sv
@@ -60,6 +60,7 @@
   logic snapshot_req;
   logic snapshot_ack;
   logic [TAPS_TOTAL*32-1:0] snapshot_words;
+  logic snapshot_saturated;
 
   ring_node u_ring_node (
     .ring_clk        (ring_clk),
@@ -85,7 +86,8 @@
     .action_ack      (action_ack),
     .snapshot_req    (snapshot_req),
     .snapshot_ack    (snapshot_ack),
-    .snapshot_words  (snapshot_words)
+    .snapshot_words  (snapshot_words),
+    .snapshot_saturated (snapshot_saturated)
   );
 
   // CORE CONFIGURATION
@@ -600,7 +602,8 @@
     .snapshot_fire       (snapshot_fire),
     .acc_vld             (acc_vld),
     .accumulators        (accumulators),
-    .snapshot_words      (snapshot_words)
+    .snapshot_words      (snapshot_words),
+    .snapshot_saturated  (snapshot_saturated)
   );
 
   // TAP BROADCAST
diff -ru a/rtl/tap_accumulators.sv b/rtl/tap_accumulators.sv
--- a/rtl/tap_accumulators.sv
+++ b/rtl/tap_accumulators.sv
@@ -19,7 +19,8 @@
   input  logic snapshot_fire,
   output logic acc_vld,                                        // the accumulators changed, stage 14
   output logic [TAPS_TOTAL-1:0][2*ACC_W-1:0] accumulators,     // {Q, I}
-  output logic [TAPS_TOTAL*32-1:0] snapshot_words
+  output logic [TAPS_TOTAL*32-1:0] snapshot_words,
+  output logic snapshot_saturated                              // the flag as the last snapshot copied it
 );
 
   function automatic logic [2*ACC_W-1:0] spike(input int tap);
@@ -105,4 +106,39 @@
     snapshot_words <= accumulators;
   end
 
+  // SATURATION FLAG
+  // The flag counts the values that acc_vld marks as new. A snapshot copies the values of its own cycle,
+  // so it takes their limit into the copy as well and restarts the count after them.
+  function automatic logic at_limit(input logic [ACC_W-1:0] value);
+    return value == ACC_W'(32767) || value == ACC_W'(-32767);
+  endfunction
+
+  logic limit_held;
+  logic limit_reached;
+  logic saturated;
+
+  always_comb begin
+    limit_held = 1'b0;
+    for (int j = 0; j < TAPS_TOTAL; j++) begin
+      if (at_limit(accumulators[j][ACC_W-1:0]) || at_limit(accumulators[j][2*ACC_W-1 -: ACC_W])) begin
+        limit_held = 1'b1;
+      end
+    end
+  end
+
+  assign limit_reached = acc_vld && limit_held;
+
+  always_ff @(posedge clk) begin
+    if (core_reset || snapshot_fire) begin
+      saturated <= 1'b0;
+    end else if (limit_reached) begin
+      saturated <= 1'b1;
+    end
+  end
+
+  // No reset, as for the snapshot words.
+  always_ff @(posedge snapshot_clk) begin
+    snapshot_saturated <= saturated || limit_reached;
+  end
+
 endmodule
