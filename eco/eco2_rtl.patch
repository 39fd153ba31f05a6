diff -ru a/rtl/core_config.sv b/rtl/core_config.sv
--- a/rtl/core_config.sv
+++ b/rtl/core_config.sv
@@ -7,7 +7,7 @@
   input  logic                   ring_reset_core,
   input  logic                   scan_en,
   input  logic                   config_req,
-  input  logic [38:0]            config_xfer,
+  input  logic [39:0]            config_xfer,
   output logic                   config_ack,
   input  logic                   action_req,
   input  logic                   action_restart,
@@ -18,6 +18,7 @@
   output logic                   snapshot_ack,
   output logic                   cfg_adapt,
   output logic                   cfg_penalty,
+  output logic                   cfg_hold,
   output logic [15:0]            cfg_modulus,
   output logic [4:0]             cfg_error_shift,
   output logic [3:0]             cfg_mu_co,
@@ -31,7 +32,7 @@
   output logic                   snapshot_fire
 );
 
-  localparam logic [38:0] CONFIG_RESET = {16'h4866, 5'd6, 16'h0200, 2'b00};  // STEP, ERROR_SHIFT, MODULUS, CTRL
+  localparam logic [39:0] CONFIG_RESET = {1'b0, 16'h4866, 5'd6, 16'h0200, 2'b00};  // HOLD, STEP, ERROR_SHIFT, MODULUS, CTRL
 
   logic handshake_reset;
   logic config_take;
@@ -39,7 +40,7 @@
   logic snapshot_take;
   logic config_clk;
   logic action_clk;
-  logic [38:0] config_copy;
+  logic [39:0] config_copy;
 
   // Neither domain may complete a handshake while the other is in reset.
   assign handshake_reset = core_reset || ring_reset_core;
@@ -93,6 +94,7 @@
   assign cfg_mu_cr       = config_copy[30:27];
   assign cfg_beta        = config_copy[34:31];
   assign cfg_leak        = config_copy[38:35];
+  assign cfg_hold        = config_copy[39];
 
   // ACTION
   always_ff @(posedge clk) begin
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -16,7 +16,7 @@
   output logic [15:0]                  ring_o_addr,
   output logic [31:0]                  ring_o_data,
   output logic                         config_req,
-  output logic [38:0]                  config_xfer,
+  output logic [39:0]                  config_xfer,
   input  logic                         config_ack,
   output logic                         action_req,
   output logic                         action_restart,
@@ -26,7 +26,8 @@
   output logic                         snapshot_req,
   input  logic                         snapshot_ack,
   input  logic [TAPS_TOTAL*32-1:0]     snapshot_words,
-  input  logic                         snapshot_saturated
+  input  logic                         snapshot_saturated,
+  input  logic                         snapshot_held
 );
 
   // RING COMMANDS AND REGISTER MAP
@@ -48,7 +49,7 @@
   localparam logic [4:0]  TAP_READ_PAGE      = 5'h02;   // offsets 0x200 + t
   localparam logic [7:0]  TAP_COUNT          = 8'(TAPS_TOTAL);
 
-  localparam logic [1:0]  CTRL_RESET        = 2'b00;
+  localparam logic [2:0]  CTRL_RESET        = 3'b000;
   localparam logic [15:0] MODULUS_RESET     = 16'h0200;
   localparam logic [4:0]  ERROR_SHIFT_RESET = 5'd6;
   localparam logic [15:0] STEP_RESET        = 16'h4866;
@@ -84,7 +85,7 @@
   logic tap_read_ready;
   logic not_ready;
 
-  logic [1:0]  ctrl;
+  logic [2:0]  ctrl;
   logic [15:0] modulus;
   logic [4:0]  error_shift;
   logic [15:0] step;
@@ -157,7 +158,7 @@
     if (ring_reset) begin
       ctrl <= CTRL_RESET;
     end else begin
-      ctrl <= ring_i_data[1:0];
+      ctrl <= ring_i_data[2:0];
     end
   end
 
@@ -234,9 +235,9 @@
 
   always_ff @(posedge transfer_clk) begin
     if (ring_reset) begin
-      config_xfer <= {STEP_RESET, ERROR_SHIFT_RESET, MODULUS_RESET, CTRL_RESET};
+      config_xfer <= {CTRL_RESET[2], STEP_RESET, ERROR_SHIFT_RESET, MODULUS_RESET, CTRL_RESET[1:0]};
     end else begin
-      config_xfer <= {step, error_shift, modulus, ctrl};
+      config_xfer <= {ctrl[2], step, error_shift, modulus, ctrl[1:0]};
     end
   end
 
@@ -310,7 +311,7 @@
   // READ DATA
   assign status = {snapshot_busy, snapshot_ready, action_busy, config_pending || config_busy, core_reset_ring};
 
-  // The snapshot words and flag are core registers, read here only while SNAPSHOT_READY holds them still.
+  // The snapshot words and flags are core registers, read here only while SNAPSHOT_READY holds them still.
   always_comb begin
     snapshot_word = '0;
     for (int t = 0; t < TAPS_TOTAL; t++) begin
@@ -323,7 +324,7 @@
   always_comb begin
     read_data = '0;
     case (offset)
-      CTRL_OFFSET:        read_data[1:0]  = ctrl;
+      CTRL_OFFSET:        read_data[2:0]  = ctrl;
       MODULUS_OFFSET:     read_data[15:0] = modulus;
       ERROR_SHIFT_OFFSET: read_data[4:0]  = error_shift;
       STEP_OFFSET:        read_data[15:0] = step;
@@ -335,7 +336,7 @@
       read_data = snapshot_word;
     end
     if (flags_read && tap_read_ready) begin
-      read_data[0] = snapshot_saturated;
+      read_data[1:0] = {snapshot_held, snapshot_saturated};
     end
   end
 
diff -ru a/rtl/satinwood_mimo.sv b/rtl/satinwood_mimo.sv
--- a/rtl/satinwood_mimo.sv
+++ b/rtl/satinwood_mimo.sv
@@ -50,7 +50,7 @@
 
   // CONFIGURATION RING
   logic config_req;
-  logic [38:0] config_xfer;
+  logic [39:0] config_xfer;
   logic config_ack;
   logic action_req;
   logic action_restart;
@@ -61,6 +61,7 @@
   logic snapshot_ack;
   logic [TAPS_TOTAL*32-1:0] snapshot_words;
   logic snapshot_saturated;
+  logic snapshot_held;
 
   ring_node u_ring_node (
     .ring_clk        (ring_clk),
@@ -87,12 +88,14 @@
     .snapshot_req    (snapshot_req),
     .snapshot_ack    (snapshot_ack),
     .snapshot_words  (snapshot_words),
-    .snapshot_saturated (snapshot_saturated)
+    .snapshot_saturated (snapshot_saturated),
+    .snapshot_held      (snapshot_held)
   );
 
   // CORE CONFIGURATION
   logic cfg_adapt;
   logic cfg_penalty;
+  logic cfg_hold;
   logic [15:0] cfg_modulus;
   logic [4:0] cfg_error_shift;
   logic [3:0] cfg_mu_co;
@@ -122,6 +125,7 @@
     .snapshot_ack        (snapshot_ack),
     .cfg_adapt           (cfg_adapt),
     .cfg_penalty         (cfg_penalty),
+    .cfg_hold            (cfg_hold),
     .cfg_modulus         (cfg_modulus),
     .cfg_error_shift     (cfg_error_shift),
     .cfg_mu_co           (cfg_mu_co),
@@ -595,6 +599,7 @@
     .penalty             (penalty),
     .penalty_select      (penalty_select),
     .cfg_adapt           (cfg_adapt),
+    .cfg_hold            (cfg_hold),
     .action_fire         (action_fire),
     .action_fire_restart (action_fire_restart),
     .action_fire_tap     (action_fire_tap),
@@ -603,7 +608,8 @@
     .acc_vld             (acc_vld),
     .accumulators        (accumulators),
     .snapshot_words      (snapshot_words),
-    .snapshot_saturated  (snapshot_saturated)
+    .snapshot_saturated  (snapshot_saturated),
+    .snapshot_held       (snapshot_held)
   );
 
   // TAP BROADCAST
diff -ru a/rtl/tap_accumulators.sv b/rtl/tap_accumulators.sv
--- a/rtl/tap_accumulators.sv
+++ b/rtl/tap_accumulators.sv
@@ -12,6 +12,7 @@
   input  logic [2*ACC_W-1:0] penalty,                          // p, 0 while PENALTY is off
   input  logic [TAPS_TOTAL-1:0] penalty_select,                // tap t, one-hot
   input  logic cfg_adapt,
+  input  logic cfg_hold,
   input  logic action_fire,
   input  logic action_fire_restart,
   input  logic [TAP_INDEX_W-1:0] action_fire_tap,
@@ -20,7 +21,8 @@
   output logic acc_vld,                                        // the accumulators changed, stage 14
   output logic [TAPS_TOTAL-1:0][2*ACC_W-1:0] accumulators,     // {Q, I}
   output logic [TAPS_TOTAL*32-1:0] snapshot_words,
-  output logic snapshot_saturated                              // the flag as the last snapshot copied it
+  output logic snapshot_saturated,                             // the flag as the last snapshot copied it
+  output logic snapshot_held                                   // HELD as the last snapshot copied it
 );
 
   function automatic logic [2*ACC_W-1:0] spike(input int tap);
@@ -51,8 +53,9 @@
   // An action takes the place of that cycle's update, and the gradient of that cycle is lost.
   logic adapt;
   logic accumulator_clk;
+  logic held;
 
-  assign adapt = step_vld & cfg_adapt;
+  assign adapt = step_vld & cfg_adapt & !held;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -141,4 +144,24 @@
     snapshot_saturated <= saturated || limit_reached;
   end
 
+  // HOLD ON SATURATION
+  // The hold acts from the cycle after the hit, through a register, to keep the compare off the update's
+  // paths. The register is cleared through logic, and HELD reads clear while the copy of the bit is clear,
+  // so that a set with the bit clear releases the hold in the cycle in which it is in force.
+  logic held_state;
+
+  always_ff @(posedge clk) begin
+    if (core_reset || (action_fire && action_fire_restart) || !cfg_hold) begin
+      held_state <= 1'b0;
+    end else if (limit_reached) begin
+      held_state <= 1'b1;
+    end
+  end
+
+  assign held = held_state && cfg_hold;
+
+  always_ff @(posedge snapshot_clk) begin
+    snapshot_held <= held;
+  end
+
 endmodule
