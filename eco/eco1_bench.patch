diff -ruN a/tb/ring_agent.svh b/tb/ring_agent.svh
--- a/tb/ring_agent.svh
+++ b/tb/ring_agent.svh
@@ -70,6 +70,195 @@
     end
   endtask
 
+  // SATURATION FLAG REFERENCE
+  // What the ring's words tell of the core's saturation flag, of the copy taken by the last accepted
+  // SNAPSHOT and of the accumulators. A flag is held as the set of values it may take (bit 0 clear, bit 1
+  // set), so that updates while ADAPT may be on, resets and handshakes in flight widen it to both.
+  localparam int READ_DATA = 0;
+  localparam int READ_EITHER = 1;
+  localparam int READ_NOT_READY = 2;
+  localparam int CORE_RESET_SEEN = 4;      // ring cycles from the fall of rst_n until the ring has seen it
+  localparam int ACTION_CYCLES = 9;        // ring cycles in which an accepted action may be outstanding
+  localparam int ADAPT_CYCLES = 10;        // ring cycles from a write of ADAPT until the core has it
+
+  bit [1:0] flag_values = 2'b01;
+  bit [1:0] copy_values = 2'b01;
+  bit [1:0] flag_before_action = 2'b01;
+  bit [1:0] flag_action_hit = 2'b01;
+  bit [1:0] flag_before_reset = 2'b01;
+  accumulators_t flag_accumulators = '0;
+  bit [TAPS_TOTAL-1:0] flag_known = '1;
+  int flag_action_tap = -1;
+  int flag_action_cycle = NO_CYCLE;
+  bit flag_action_open = 1'b0;
+  int flag_snapshot_cycle = NO_CYCLE;
+  bit flag_adapt = 1'b0;
+  int flag_adapt_until = -1;
+  bit flag_ring_reset_adapt = 1'b0;
+  int flag_ring_fall = NO_CYCLE;
+  int flag_core_fall = NO_CYCLE;
+  bit flag_core_reset = 1'b1;
+  int flag_window_not_ready = NO_CYCLE;
+
+  initial flag_accumulators = spike_accumulators();
+
+  always @(negedge rst_n) flag_core_fall = ring_cycle;
+
+  function automatic bit [1:0] flag_after_hit(bit [1:0] values, bit [1:0] hit);
+    return {values[1] | hit[1], values[0] & hit[0]};
+  endfunction
+
+  function automatic bit [1:0] flag_hit();
+    bit limit;
+    limit = 1'b0;
+    for (int t = 0; t < TAPS_TOTAL; t++) begin
+      if (flag_known[t] && word_holds_limit(flag_accumulators[32*t +: 32])) limit = 1'b1;
+    end
+    if (limit) return 2'b10;
+    if (&flag_known) return 2'b01;
+    return 2'b11;
+  endfunction
+
+  // Whether a read of TAP_READ or SNAPSHOT_FLAGS in this ring cycle is answered with data.
+  function automatic int snapshot_read_class(int cycle);
+    int accepted;
+    accepted = flag_snapshot_cycle;
+    if (accepted == NO_CYCLE || cycle <= accepted + 3) return READ_NOT_READY;
+    if (ring_fall_cycle != NO_CYCLE && ring_fall_cycle >= accepted - 2 && cycle > ring_fall_cycle + 2) return READ_NOT_READY;
+    if (flag_core_fall != NO_CYCLE && flag_core_fall + CORE_RESET_SEEN >= accepted && cycle >= flag_core_fall) begin
+      return (cycle > flag_core_fall + CORE_RESET_SEEN) ? READ_NOT_READY : READ_EITHER;
+    end
+    return READ_DATA;
+  endfunction
+
+  task automatic flag_action(int cycle, int tap, logic [31:0] data);
+    bit [1:0] previous;
+    bit [1:0] hit;
+    previous = flag_values;
+    if (tap < 0) begin
+      flag_accumulators = spike_accumulators();
+      flag_known = '1;
+    end else begin
+      flag_accumulators[32*tap +: 32] = data;
+      flag_known[tap] = 1'b1;
+    end
+    hit = (tap < 0) ? 2'b01 : flag_hit();
+    flag_values = flag_after_hit(flag_values, hit);
+
+    // An action right after a SNAPSHOT may still reach the core first.
+    if (flag_snapshot_cycle != NO_CYCLE && cycle <= flag_snapshot_cycle + 1) begin
+      copy_values = copy_values | flag_after_hit(copy_values, hit);
+      flag_values = flag_values | previous;
+    end
+    flag_action_open = 1'b1;
+    flag_action_cycle = cycle;
+    flag_action_tap = tap;
+    flag_before_action = previous;
+    flag_action_hit = hit;
+  endtask
+
+  task automatic flag_snapshot(int cycle);
+    copy_values = flag_values;
+    flag_values = 2'b01;
+    if (flag_action_open) begin
+      copy_values = copy_values | flag_before_action;
+      flag_values = flag_values | flag_action_hit;
+    end
+    if (flag_core_fall != NO_CYCLE && cycle >= flag_core_fall - 1 && cycle <= flag_core_fall + CORE_RESET_SEEN) begin
+      copy_values = copy_values | flag_before_reset;
+    end
+    flag_snapshot_cycle = cycle;
+  endtask
+
+  task automatic flag_check(ring_word_t sent, ring_word_t seen, int cycle);
+    logic [12:0] offset;
+    int kind;
+    if (cycle < ring_check_from) return;
+
+    // a ring reset as it takes effect: handshakes in flight may or may not have reached the core
+    if (ring_fall_cycle != NO_CYCLE && ring_fall_cycle != flag_ring_fall && cycle >= ring_fall_cycle + 2) begin
+      flag_ring_fall = ring_fall_cycle;
+      flag_ring_reset_adapt = flag_adapt || flag_adapt_until >= ring_fall_cycle;
+      flag_adapt = 1'b0;
+      if (flag_action_open) begin
+        flag_values[0] = flag_values[0] | flag_before_action[0];
+        if (flag_action_tap < 0) flag_known = '0;
+        else flag_known[flag_action_tap] = 1'b0;
+        flag_action_open = 1'b0;
+      end
+      if (flag_snapshot_cycle != NO_CYCLE && flag_snapshot_cycle + ACTION_CYCLES >= ring_fall_cycle) begin
+        flag_values[1] = flag_values[1] | copy_values[1];
+      end
+    end
+    if (flag_action_open && cycle > flag_action_cycle + ACTION_CYCLES) flag_action_open = 1'b0;
+
+    // updates wherever the core may hold ADAPT, until the ring's first transfer after a ring reset
+    if (flag_adapt) flag_adapt_until = cycle + ADAPT_CYCLES;
+    if (flag_ring_reset_adapt) begin
+      if (ring_rise_cycle == NO_CYCLE || cycle <= ring_rise_cycle + 12) flag_adapt_until = cycle + ADAPT_CYCLES;
+      else flag_ring_reset_adapt = 1'b0;
+    end
+    if (cycle <= flag_adapt_until) begin
+      flag_values = flag_after_hit(flag_values, 2'b11);
+      flag_known = '0;
+    end
+
+    if (seen.vld === 1'b1 && addressed_request(sent)) begin
+      offset = sent.addr[12:0];
+      if (sent.cmd == CMD_WRITE && seen.cmd === CMD_ANSWERED) begin
+        if (offset == REG_CTRL) flag_adapt = sent.data[0];
+        else if (offset == REG_SNAPSHOT) flag_snapshot(cycle);
+        else if (offset == REG_RESTART) flag_action(cycle, -1, '0);
+        else if (offset >= REG_TAP_WRITE && offset < REG_TAP_WRITE + 13'(TAPS_TOTAL)) begin
+          flag_action(cycle, int'(offset - REG_TAP_WRITE), sent.data);
+        end
+      end
+      if (sent.cmd == CMD_WRITE && offset == REG_SNAPSHOT_FLAGS && seen.cmd !== CMD_ANSWERED) begin
+        fail($sformatf("write %h of ring cycle %0d to SNAPSHOT_FLAGS answered %h", sent, cycle, seen));
+      end
+      if (sent.cmd == CMD_READ && offset == REG_STATUS && seen.cmd === CMD_ANSWERED && seen.data[STATUS_ACTION_BUSY] === 1'b0
+          && cycle > flag_action_cycle) begin
+        flag_action_open = 1'b0;
+      end
+
+      // reads of the snapshot: answered or not-ready as the spec's rule gives, and the copy of the flag
+      if (sent.cmd == CMD_READ && (offset == REG_SNAPSHOT_FLAGS ||
+                                   (offset >= REG_TAP_READ && offset < REG_TAP_READ + 13'(TAPS_TOTAL)))) begin
+        kind = snapshot_read_class(cycle);
+        if (seen.cmd === CMD_NOT_READY) begin
+          if (kind == READ_DATA) fail($sformatf("read %h of ring cycle %0d answered not-ready, the snapshot is ready", sent, cycle));
+          if (kind == READ_EITHER) flag_window_not_ready = flag_core_fall;
+        end else if (seen.cmd === CMD_ANSWERED) begin
+          if (kind == READ_NOT_READY) begin
+            fail($sformatf("read %h of ring cycle %0d answered %h with no snapshot ready", sent, cycle, seen.data));
+          end else if (kind == READ_EITHER && flag_window_not_ready == flag_core_fall) begin
+            fail($sformatf("read %h of ring cycle %0d answered after a not-ready answer in the same core reset", sent, cycle));
+          end
+          if (offset == REG_SNAPSHOT_FLAGS && kind != READ_NOT_READY) begin
+            if (seen.data[31:1] !== '0 || (seen.data[0] !== 1'b0 && seen.data[0] !== 1'b1)) begin
+              fail($sformatf("SNAPSHOT_FLAGS read of ring cycle %0d answered %h", cycle, seen.data));
+            end else if (!copy_values[seen.data[0]]) begin
+              fail($sformatf("SNAPSHOT_FLAGS read of ring cycle %0d answered %0d, the snapshot of ring cycle %0d copied %0d",
+                             cycle, seen.data[0], flag_snapshot_cycle, copy_values[1]));
+            end
+          end
+        end
+      end
+    end
+
+    // a core reset clears the flag and returns the accumulators to the spike
+    if (rst_n !== 1'b1) begin
+      if (!flag_core_reset) flag_before_reset = flag_values;
+      flag_core_reset = 1'b1;
+      flag_values = 2'b01;
+      flag_accumulators = spike_accumulators();
+      flag_known = '1;
+      flag_action_open = 1'b0;
+    end else begin
+      flag_core_reset = 1'b0;
+    end
+  endtask
+
   // Control entries on the ring's timeline start resets in an exact ring cycle.
   localparam int CONTROL_NONE = 0;
   localparam int CONTROL_RING_RESET = 1;
@@ -94,6 +283,7 @@
     previous = (ring_cycle + PRESENT_DEPTH - 1) % PRESENT_DEPTH;
     seen = {ring_o_vld, ring_o_cmd, ring_o_addr, ring_o_data};
     ring_check(ring_presented[previous], seen, ring_cycle - 1);
+    flag_check(ring_presented[previous], seen, ring_cycle - 1);
     id = ring_presented_id[previous];
     if (id >= 0) begin
       ring_answer[id % RING_SLOTS] = seen;
@@ -329,6 +519,44 @@
     do_action_write(REG_TAP_WRITE + 13'(t), value, what);
   endtask
 
+  // SATURATION FLAG READS
+  task automatic do_flags_read_retry(output logic [31:0] value, input string what);
+    ring_word_t answer;
+    int tries;
+    tries = 0;
+    do begin
+      do_ring_request(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0, answer);
+      tries++;
+      if (tries > 20) begin
+        fail($sformatf("%s: SNAPSHOT_FLAGS still not-ready after %0d tries", what, tries));
+        break;
+      end
+    end while (answer.cmd === CMD_NOT_READY);
+    if (answer.cmd !== CMD_ANSWERED) fail($sformatf("%s: SNAPSHOT_FLAGS answered %h", what, answer));
+    value = answer.data;
+  endtask
+
+  task automatic do_flags_snapshot_expect(bit expected, string what);
+    logic [31:0] flags;
+    do_action_write(REG_SNAPSHOT, 32'h0, {what, ": SNAPSHOT"});
+    do_flags_read_retry(flags, what);
+    if (flags !== {31'b0, expected}) fail($sformatf("%s: SNAPSHOT_FLAGS %h, expected %0d", what, flags, expected));
+  endtask
+
+  // ADAPT clear and settled before the RESTART, so the accumulators hold the spike and nothing else.
+  task automatic do_flags_idle_start(string what);
+    do_config_write(REG_CTRL, 32'h0);
+    do_config_write(REG_MODULUS, RESET_MODULUS);
+    do_config_write(REG_ERROR_SHIFT, RESET_ERROR_SHIFT);
+    do_config_write(REG_STEP, RESET_STEP);
+    do_ring_settle(what);
+    repeat (ADAPT_CYCLES + 2) @(negedge ring_clk);
+    do_action_write(REG_RESTART, 32'h0, {what, ": RESTART"});
+    do_ring_settle(what);
+    do_action_write(REG_SNAPSHOT, 32'h0, {what, ": SNAPSHOT"});
+    do_ring_settle(what);
+  endtask
+
   // RING RESET
   task automatic ring_reset_assert();
     ring_reset_length = 0;
diff -ruN a/tb/ring_server.svh b/tb/ring_server.svh
--- a/tb/ring_server.svh
+++ b/tb/ring_server.svh
@@ -15,6 +15,10 @@
   localparam int OP_SNAPSHOT_EXPECT = 11;
   localparam int OP_TAP_WRITE = 12;
   localparam int OP_RUN_CASE = 13;
+  localparam int OP_FLAGS_READ_RETRY = 14;
+  localparam int OP_FLAGS_SNAPSHOT_EXPECT = 15;
+  localparam int OP_FLAGS_IDLE_START = 16;
+  localparam int OP_BATCH_RUN = 17;
 
   bit server_busy = 1'b0;
   int server_op = 0;
@@ -27,6 +31,7 @@
   accumulators_t server_taps = '0;
   ring_word_t server_answer = '0;
   bit server_passed = 1'b0;
+  bit server_flag = 1'b0;
 
   initial begin : ring_server
     forever begin
@@ -47,6 +52,10 @@
           OP_SNAPSHOT_EXPECT:  do_snapshot_expect(server_taps, server_what);
           OP_TAP_WRITE:        do_tap_write(server_count, server_data, server_what);
           OP_RUN_CASE:         do_run_case(server_what, server_passed);
+          OP_FLAGS_READ_RETRY: do_flags_read_retry(server_data, server_what);
+          OP_FLAGS_SNAPSHOT_EXPECT: do_flags_snapshot_expect(server_flag, server_what);
+          OP_FLAGS_IDLE_START: do_flags_idle_start(server_what);
+          OP_BATCH_RUN:        batch_run();
           default:             fail($sformatf("ring operation %0d unknown", server_op));
         endcase
         server_busy = 1'b0;
@@ -145,3 +154,24 @@
     server_call(OP_RUN_CASE);
     passed = server_passed;
   endtask
+
+  task automatic flags_read_retry(output logic [31:0] value, input string what);
+    server_what = what;
+    server_call(OP_FLAGS_READ_RETRY);
+    value = server_data;
+  endtask
+
+  task automatic flags_snapshot_expect(bit expected, string what);
+    server_flag = expected;
+    server_what = what;
+    server_call(OP_FLAGS_SNAPSHOT_EXPECT);
+  endtask
+
+  task automatic flags_idle_start(string what);
+    server_what = what;
+    server_call(OP_FLAGS_IDLE_START);
+  endtask
+
+  task automatic flags_batch_run();
+    server_call(OP_BATCH_RUN);
+  endtask
diff -ruN a/tb/satinwood_ref_pkg.sv b/tb/satinwood_ref_pkg.sv
--- a/tb/satinwood_ref_pkg.sv
+++ b/tb/satinwood_ref_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [12:0] REG_INFO = 13'h005;
   localparam logic [12:0] REG_RESTART = 13'h010;
   localparam logic [12:0] REG_SNAPSHOT = 13'h011;
+  localparam logic [12:0] REG_SNAPSHOT_FLAGS = 13'h012;
   localparam logic [12:0] REG_TAP_WRITE = 13'h100;
   localparam logic [12:0] REG_TAP_READ = 13'h200;
 
@@ -106,6 +107,12 @@
     return (value < -127) ? -127 : value;
   endfunction
 
+  // ACCUMULATOR LIMITS
+  // +32767 and -32767 in I or Q. A stored -32768 is no limit until an update saturates it.
+  function automatic bit word_holds_limit(logic [31:0] word);
+    return word[15:0] == 16'h7FFF || word[15:0] == 16'h8001 || word[31:16] == 16'h7FFF || word[31:16] == 16'h8001;
+  endfunction
+
   // RESET SPIKE
   function automatic accumulators_t spike_accumulators();
     accumulators_t accumulators;
diff -ruN a/tb/satinwood_tb.sv b/tb/satinwood_tb.sv
--- a/tb/satinwood_tb.sv
+++ b/tb/satinwood_tb.sv
@@ -116,6 +116,7 @@
   `include "tests_datapath.svh"
   `include "tests_ring.svh"
   `include "tests_reset.svh"
+  `include "tests_flags.svh"
 
   // WATCHDOG
   initial begin
@@ -130,14 +131,15 @@
     $display("test %s, clk %0.3f ns, ring_clk %0.4f ns", test_name, clk_period_ns, 2.0 * ring_half_ns);
     startup_reset();
 
+    if (test_name == "ring_regs_flags") flags_run(FLAGS_BEFORE_SNAPSHOT);
     case (test_name)
       "workload":     test_workload();
       "cases":        test_cases();
-      "datapath":     test_datapath();
-      "ring_regs":    test_ring_registers();
-      "ring_actions": test_ring_actions();
-      "core_reset":   test_core_reset();
-      "ring_reset":   test_ring_reset();
+      "datapath", "datapath_flags": test_datapath();
+      "ring_regs", "ring_regs_flags": test_ring_registers();
+      "ring_actions", "ring_actions_flags": test_ring_actions();
+      "core_reset", "core_reset_flags": test_core_reset();
+      "ring_reset", "ring_reset_flags": test_ring_reset();
       "reset_min":    test_reset_minimum();
       "sweep_config": test_reset_sweep(0);
       "sweep_action": test_reset_sweep(1);
@@ -145,6 +147,14 @@
       "config_resend": test_config_resend();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
+    case (test_name)
+      "ring_regs_flags":    flags_run(FLAGS_REGISTER);
+      "ring_actions_flags": flags_run(FLAGS_LIMITS);
+      "datapath_flags":     flags_run(FLAGS_UPDATES);
+      "core_reset_flags":   flags_run(FLAGS_CORE_RESET);
+      "ring_reset_flags":   flags_run(FLAGS_RING_RESET);
+      default: ;
+    endcase
 
     repeat (20) @(negedge clk);
     if (errors == 0) begin
diff -ruN a/tb/tests_flags.svh b/tb/tests_flags.svh
--- a/tb/tests_flags.svh
+++ b/tb/tests_flags.svh
@@ -0,0 +1,572 @@
+  // SATURATION FLAG CHECKS
+  localparam int LIMIT_CASES = 4;          // +I, -I, +Q, -Q
+
+  function automatic logic [31:0] part_word(int limit_case, logic [15:0] value, logic [15:0] other);
+    return (limit_case < 2) ? {other, value} : {value, other};
+  endfunction
+
+  function automatic logic [15:0] limit_value(int limit_case);
+    return (limit_case % 2 == 0) ? 16'h7FFF : 16'h8001;
+  endfunction
+
+  function automatic string limit_name(int limit_case);
+    case (limit_case)
+      0: return "+32767 in I";
+      1: return "-32767 in I";
+      2: return "+32767 in Q";
+      default: return "-32767 in Q";
+    endcase
+  endfunction
+
+  task automatic flags_check(logic [31:0] flags, bit expected, string what);
+    if (flags !== {31'b0, expected}) fail($sformatf("%s: SNAPSHOT_FLAGS %h, expected %0d", what, flags, expected));
+  endtask
+
+  // A snapshot with all its words, then its copy of the flag.
+  task automatic flags_snapshot_read(output accumulators_t taps, output logic [31:0] flags, input string what);
+    snapshot_read(taps, what);
+    flags_read_retry(flags, what);
+  endtask
+
+  // A constant X of 16 + j16 and a zero Y keep every symbol at modulus 512 under the spike and under an
+  // h_xy[0] of -127 or -j127, so the gradient is 0 and an update only saturates a stored -32768.
+  localparam int FLAT_I = 16;
+
+  task automatic flat_history();
+    datapath_start(MODE_TIMING);
+    datapath_push(1'b1, constant_vector(FLAT_I, FLAT_I), '0);
+    datapath_drain(20);
+  endtask
+
+  bit flat_traffic_on = 1'b0;
+
+  initial begin : flat_traffic
+    forever begin
+      @(posedge clk);
+      if (flat_traffic_on && datapath_queue.size() < 2) begin
+        datapath_push($urandom_range(99) < 70, constant_vector(FLAT_I, FLAT_I), '0);
+      end
+    end
+  end
+
+  task automatic flat_traffic_stop();
+    flat_traffic_on = 1'b0;
+    datapath_drain(30);
+  endtask
+
+  // -32767 in h_xy[0], set again by every update of the flat traffic
+  task automatic held_limit_start(string what);
+    flags_idle_start(what);
+    flat_history();
+    tap_write(N_TAPS, 32'h0000_8001, {what, ": -32767"});
+    config_write(REG_CTRL, 32'h1);
+    ring_settle(what);
+    flat_traffic_on = 1'b1;
+    repeat (100) @(posedge clk);
+  endtask
+
+  // SATURATION FLAG BEFORE THE FIRST SNAPSHOT
+  task automatic flags_before_snapshot();
+    logic [31:0] patterns [3];
+    ring_word_t answer;
+
+    patterns = '{32'h0, 32'hFFFF_FFFF, 32'hA5A5_5A5A};
+    foreach (patterns[i]) begin
+      ring_request(CMD_READ, REG_SNAPSHOT_FLAGS, patterns[i], answer);
+      ring_expect(answer, CMD_NOT_READY, 32'h0, "SNAPSHOT_FLAGS before the first snapshot");
+    end
+    batch_clear();
+    batch_add(make_word(CMD_WRITE, REG_SNAPSHOT_FLAGS, 32'hFFFF_FFFF));
+    batch_add(make_word(CMD_READ, REG_STATUS, 32'h0));
+    batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0));
+    batch_add(make_word(CMD_READ, REG_TAP_READ, 32'h0));
+    batch_add(make_word(CMD_WRITE, REG_SNAPSHOT_FLAGS, 32'h0));
+    flags_batch_run();
+    ring_expect(batch_answer[0], CMD_ANSWERED, 32'hFFFF_FFFF, "write to SNAPSHOT_FLAGS before the first snapshot");
+    ring_expect(batch_answer[1], CMD_ANSWERED, 32'h0, "STATUS after a write to SNAPSHOT_FLAGS");
+    ring_expect(batch_answer[2], CMD_NOT_READY, 32'h0, "SNAPSHOT_FLAGS after a write to it");
+    ring_expect(batch_answer[3], CMD_NOT_READY, 32'h0, "TAP_READ after a write to SNAPSHOT_FLAGS");
+    ring_expect(batch_answer[4], CMD_ANSWERED, 32'h0, "second write to SNAPSHOT_FLAGS");
+  endtask
+
+  // SATURATION FLAG REGISTER
+  task automatic test_flags_register();
+    logic [12:0] neighbours [$];
+    ring_word_t word;
+
+    flags_idle_start("flag register");
+    tap_write(0, 32'h0000_7FFF, "flag register: +32767");
+    ring_settle("flag register: +32767");
+    flags_snapshot_expect(1'b1, "flag register: a copy of 1");
+
+    // the addresses one bit away from 0x012, and SNAPSHOT beside it, read as their own registers
+    neighbours = '{13'h013, 13'h010, 13'h016, 13'h01A, 13'h002, 13'h032, 13'h052, 13'h092, 13'h112, 13'h212,
+                   13'h412, 13'h812, 13'h1012, REG_SNAPSHOT};
+    foreach (neighbours[i]) begin
+      batch_clear();
+      batch_add(make_word(CMD_READ, neighbours[i], 32'hA5A5_A5A5));
+      batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'hFFFF_FFFF));
+      flags_batch_run();
+      ring_expect(batch_answer[0], CMD_ANSWERED, expected_read(neighbours[i]),
+                  $sformatf("read of %h beside SNAPSHOT_FLAGS", neighbours[i]));
+      ring_expect(batch_answer[1], CMD_ANSWERED, 32'h1, $sformatf("SNAPSHOT_FLAGS after a read of %h", neighbours[i]));
+    end
+
+    // words for other blocks and answered words pass unchanged
+    batch_clear();
+    batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0, (ring_id + 1) % 8));
+    batch_add(make_word(CMD_WRITE, REG_SNAPSHOT_FLAGS, 32'h1234_5678, (ring_id + 4) % 8));
+    word = make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h5A5A_5A5A);
+    word.cmd = CMD_ANSWERED;
+    batch_add(word);
+    word.cmd = CMD_NOT_READY;
+    word.data = 32'h0;
+    batch_add(word);
+    flags_batch_run();
+    for (int i = 0; i < 4; i++) expect_unchanged(i, "SNAPSHOT_FLAGS word passing");
+
+    // writes are answered and change nothing
+    batch_clear();
+    batch_add(make_word(CMD_WRITE, REG_SNAPSHOT_FLAGS, 32'h0));
+    batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0));
+    batch_add(make_word(CMD_READ, REG_STATUS, 32'h0));
+    batch_add(make_word(CMD_WRITE, REG_SNAPSHOT_FLAGS, 32'hFFFF_FFFF));
+    batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0));
+    batch_add(make_word(CMD_READ, REG_TAP_READ, 32'h0));
+    flags_batch_run();
+    ring_expect(batch_answer[0], CMD_ANSWERED, 32'h0, "write of 0 to SNAPSHOT_FLAGS");
+    ring_expect(batch_answer[1], CMD_ANSWERED, 32'h1, "SNAPSHOT_FLAGS after a write of 0");
+    ring_expect(batch_answer[2], CMD_ANSWERED, 32'h1 << STATUS_SNAPSHOT_READY, "STATUS after a write to SNAPSHOT_FLAGS");
+    ring_expect(batch_answer[3], CMD_ANSWERED, 32'hFFFF_FFFF, "write of ones to SNAPSHOT_FLAGS");
+    ring_expect(batch_answer[4], CMD_ANSWERED, 32'h1, "SNAPSHOT_FLAGS after a write of ones");
+    ring_expect(batch_answer[5], CMD_ANSWERED, 32'h0000_7FFF, "TAP_READ after writes to SNAPSHOT_FLAGS");
+
+    // a new SNAPSHOT hides the old copy for 3 ring cycles, then shows 0 with no update or action since
+    batch_clear();
+    batch_add(make_word(CMD_WRITE, REG_SNAPSHOT, 32'h0));
+    for (int k = 1; k <= 6; k++) batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0));
+    flags_batch_run();
+    ring_expect(batch_answer[0], CMD_ANSWERED, 32'h0, "SNAPSHOT after a copy of 1");
+    for (int k = 1; k <= 6; k++) begin
+      if (k < 4) ring_expect(batch_answer[k], CMD_NOT_READY, 32'h0, $sformatf("SNAPSHOT_FLAGS %0d ring cycles after SNAPSHOT", k));
+      else ring_expect(batch_answer[k], CMD_ANSWERED, 32'h0, $sformatf("SNAPSHOT_FLAGS %0d ring cycles after SNAPSHOT", k));
+    end
+    action_write(REG_RESTART, 32'h0, "flag register: RESTART");
+    ring_settle("flag register: end");
+  endtask
+
+  // LIMITS WRITTEN BY TAP_WRITE
+  // Each limit at each tap, then a value next to the limit in its place. The SNAPSHOT follows the action
+  // by 10 ring cycles, after ACTION_BUSY has cleared, and the copy is read 3 and 4 ring cycles after it.
+  task automatic flags_limit_case(int t, int limit_case);
+    logic [31:0] limit;
+    logic [31:0] near;
+    logic [15:0] other;
+    logic [15:0] next_to_limit;
+    string what;
+
+    other = 16'(t * 4099 + limit_case * 77);
+    if (limit_case % 2 == 0) next_to_limit = 16'h7FFE;
+    else next_to_limit = (t % 2 == 0) ? 16'h8002 : 16'h8000;
+    limit = part_word(limit_case, limit_value(limit_case), other);
+    near = part_word(limit_case, next_to_limit, other);
+    what = $sformatf("TAP_WRITE[%0d] of %s", t, limit_name(limit_case));
+
+    batch_clear();
+    batch_add(make_word(CMD_WRITE, REG_TAP_WRITE + 13'(t), limit));
+    for (int i = 1; i < 10; i++) batch_add('0);
+    batch_add(make_word(CMD_WRITE, REG_SNAPSHOT, 32'h0));
+    batch_add('0);
+    batch_add('0);
+    batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0));
+    batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0));
+    batch_add(make_word(CMD_WRITE, REG_TAP_WRITE + 13'(t), near));
+    for (int i = 16; i < 26; i++) batch_add('0);
+    batch_add(make_word(CMD_WRITE, REG_SNAPSHOT, 32'h0));
+    for (int i = 27; i < 30; i++) batch_add('0);
+    batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0));
+    flags_batch_run();
+    ring_expect(batch_answer[0], CMD_ANSWERED, limit, what);
+    ring_expect(batch_answer[10], CMD_ANSWERED, 32'h0, {what, ": SNAPSHOT"});
+    ring_expect(batch_answer[13], CMD_NOT_READY, 32'h0, {what, ": SNAPSHOT_FLAGS 3 ring cycles after SNAPSHOT"});
+    ring_expect(batch_answer[14], CMD_ANSWERED, 32'h1, {what, ": SNAPSHOT_FLAGS"});
+    ring_expect(batch_answer[15], CMD_ANSWERED, near, $sformatf("TAP_WRITE[%0d] of %h in place of the limit", t, near));
+    ring_expect(batch_answer[26], CMD_ANSWERED, 32'h0, $sformatf("TAP_WRITE[%0d] of %h: SNAPSHOT", t, near));
+    ring_expect(batch_answer[30], CMD_ANSWERED, 32'h0, $sformatf("TAP_WRITE[%0d] of %h: SNAPSHOT_FLAGS", t, near));
+  endtask
+
+  task automatic test_flags_limits();
+    logic [31:0] word;
+    logic [31:0] written;
+    logic [31:0] first;
+    logic [31:0] second;
+    accumulators_t spike;
+    bit reported;
+
+    flags_idle_start("tap limits");
+    for (int t = 0; t < TAPS_TOTAL; t++) begin
+      for (int limit_case = 0; limit_case < LIMIT_CASES; limit_case++) flags_limit_case(t, limit_case);
+    end
+
+    // a value next to a limit sets the flag while another accumulator holds a limit
+    flags_idle_start("next to a limit");
+    tap_write(0, 32'h0000_7FFF, "next to a limit: +32767");
+    ring_settle("next to a limit");
+    flags_snapshot_expect(1'b1, "next to a limit: +32767 written");
+    tap_write(TAPS_TOTAL - 3, 32'h7FFE_0000, "next to a limit: +32766");
+    ring_settle("next to a limit");
+    flags_snapshot_expect(1'b1, "+32766 written while another accumulator holds +32767");
+    tap_write(TAPS_TOTAL - 2, 32'h0000_8002, "next to a limit: -32766");
+    ring_settle("next to a limit");
+    flags_snapshot_expect(1'b1, "-32766 written while another accumulator holds +32767");
+    tap_write(TAPS_TOTAL - 1, 32'h8000_0000, "next to a limit: -32768");
+    ring_settle("next to a limit");
+    flags_snapshot_expect(1'b1, "-32768 written while another accumulator holds +32767");
+    tap_write(0, 32'h0, "next to a limit: 0");
+    ring_settle("next to a limit");
+    flags_snapshot_expect(1'b0, "0 written over the last limit");
+
+    // RESTART leaves the flag as it is
+    flags_idle_start("RESTART and the flag");
+    tap_write(3, 32'h8001_0000, "RESTART and the flag: -32767");
+    ring_settle("RESTART and the flag");
+    action_write(REG_RESTART, 32'h0, "RESTART after a limit");
+    ring_settle("RESTART after a limit");
+    flags_snapshot_expect(1'b1, "RESTART after a limit");
+    action_write(REG_RESTART, 32'h0, "RESTART alone");
+    ring_settle("RESTART alone");
+    flags_snapshot_expect(1'b0, "RESTART alone");
+    snapshot_expect(spike_accumulators(), "RESTART alone");
+
+    // a limit written beside a SNAPSHOT counts for exactly one of two snapshots
+    spike = spike_accumulators();
+    for (int order = 0; order < 2; order++) begin
+      written = (order == 0) ? 32'h7FFF_7FFF : 32'h8001_8001;
+      ring_settle("limit beside SNAPSHOT");
+      batch_clear();
+      if (order == 0) begin
+        batch_add(make_word(CMD_WRITE, REG_TAP_WRITE + 13'd2, written));
+        batch_add(make_word(CMD_WRITE, REG_SNAPSHOT, 32'h0));
+      end else begin
+        batch_add(make_word(CMD_WRITE, REG_SNAPSHOT, 32'h0));
+        batch_add(make_word(CMD_WRITE, REG_TAP_WRITE + 13'd2, written));
+      end
+      flags_batch_run();
+      ring_expect(batch_answer[0], CMD_ANSWERED, batch_word[0].data, "limit beside SNAPSHOT");
+      ring_expect(batch_answer[1], CMD_ANSWERED, batch_word[1].data, "limit beside SNAPSHOT");
+      ring_settle("limit beside SNAPSHOT");
+      tap_read_retry(2, word, "limit beside SNAPSHOT");
+      flags_read_retry(first, "limit beside SNAPSHOT");
+      action_write(REG_SNAPSHOT, 32'h0, "limit beside SNAPSHOT: next SNAPSHOT");
+      flags_read_retry(second, "limit beside SNAPSHOT: next snapshot");
+      if (word !== written && word !== spike[95:64]) fail($sformatf("limit beside SNAPSHOT: accumulator 2 is %h", word));
+      reported = (word === written);
+      if (first !== {31'b0, reported} || second !== {31'b0, !reported}) begin
+        fail($sformatf("limit beside SNAPSHOT, order %0d: SNAPSHOT_FLAGS %h then %h with accumulator 2 at %h", order,
+                       first, second, word));
+      end
+      action_write(REG_RESTART, 32'h0, "limit beside SNAPSHOT: RESTART");
+      ring_settle("limit beside SNAPSHOT");
+      flags_snapshot_expect(1'b0, "limit beside SNAPSHOT: RESTART");
+    end
+  endtask
+
+  // LIMITS REACHED BY UPDATES
+  // Full-scale vectors of 31 + j31 on X and Y, under h_xx taps whose sum points away from the limit's sign,
+  // saturate every error, so every update moves each h_xx tap by exactly 32 towards that sign. The cross
+  // terms of the two rows cancel and h_xy stays 0. The tap at 32697 reaches the limit at the third update.
+  task automatic flags_update_crossing(int limit_case, int near_tap);
+    accumulators_t taps;
+    logic [31:0] flags;
+    logic [15:0] far;
+    logic [15:0] start;
+    logic [15:0] seen;
+    vector_t full_scale;
+    int updates [3];
+    logic [15:0] expected [3];
+    bit reported [3];
+    string what;
+
+    what = $sformatf("update to %s", limit_name(limit_case));
+    far = (limit_case % 2 == 0) ? -16'sd32000 : 16'sd32000;
+    start = (limit_case % 2 == 0) ? 16'sd32697 : -16'sd32697;
+    taps = '0;
+    for (int t = 0; t < N_TAPS; t++) taps[32*t +: 32] = part_word(limit_case, (t == near_tap) ? start : far, 16'h0);
+    flags_idle_start(what);
+    taps_write_all(taps, what);
+    full_scale = constant_vector(31, 31);
+    datapath_start(MODE_TIMING);
+    datapath_push(1'b1, full_scale, full_scale);
+    datapath_drain(20);
+    flags_snapshot_expect(1'b0, {what, ": taps written"});
+    config_write(REG_CTRL, 32'h1);
+    ring_settle(what);
+
+    updates = '{2, 1, 1};
+    expected[0] = (limit_case % 2 == 0) ? 16'sd32761 : -16'sd32761;
+    expected[1] = limit_value(limit_case);
+    expected[2] = limit_value(limit_case);
+    reported = '{1'b0, 1'b1, 1'b1};
+    for (int round = 0; round < 3; round++) begin
+      for (int i = 0; i < updates[round]; i++) datapath_push(1'b1, full_scale, full_scale);
+      datapath_drain(30);
+      flags_snapshot_read(taps, flags, what);
+      seen = (limit_case < 2) ? taps[32*near_tap +: 16] : taps[32*near_tap + 16 +: 16];
+      if (seen !== expected[round]) begin
+        fail($sformatf("%s: accumulator %0d at %h after round %0d, expected %h", what, near_tap, seen, round, expected[round]));
+      end
+      flags_check(flags, reported[round], $sformatf("%s, round %0d", what, round));
+    end
+    config_write(REG_CTRL, 32'h0);
+    ring_settle(what);
+    flags_snapshot_expect(1'b0, {what, ": no update since"});
+  endtask
+
+  // A -32768 in I or Q of h_xy[0], saturated to -32767 by the next update.
+  task automatic flags_minus_32768(int part);
+    accumulators_t taps;
+    logic [31:0] flags;
+    logic [31:0] stored;
+    logic [31:0] saturated;
+    string what;
+
+    what = (part == 0) ? "-32768 in I" : "-32768 in Q";
+    stored = (part == 0) ? 32'h0000_8000 : 32'h8000_0000;
+    saturated = (part == 0) ? 32'h0000_8001 : 32'h8001_0000;
+    flags_idle_start(what);
+    flat_history();
+    tap_write(N_TAPS, stored, what);
+    ring_settle(what);
+    flags_snapshot_read(taps, flags, what);
+    if (taps[32*N_TAPS +: 32] !== stored) fail($sformatf("%s: stored as %h", what, taps[32*N_TAPS +: 32]));
+    flags_check(flags, 1'b0, {what, ": TAP_WRITE"});
+    config_write(REG_CTRL, 32'h1);
+    ring_settle(what);
+    datapath_push(1'b1, constant_vector(FLAT_I, FLAT_I), '0);
+    datapath_drain(30);
+    flags_snapshot_read(taps, flags, what);
+    if (taps[32*N_TAPS +: 32] !== saturated) fail($sformatf("%s: %h after an update", what, taps[32*N_TAPS +: 32]));
+    flags_check(flags, 1'b1, {what, ": saturated by an update"});
+    config_write(REG_CTRL, 32'h0);
+    ring_settle(what);
+  endtask
+
+  // SNAPSHOT IN EACH CORE CYCLE AROUND A LIMIT
+  // The vector that saturates -32768 is presented a step of one core cycle later in each round, against a
+  // SNAPSHOT at a fixed point of the ring clock. The snapshot words show whether the limit came before it,
+  // and the limit must be reported by that snapshot or by the next one, never both.
+  localparam int SWEEP_FIRST = 14;
+  localparam int SWEEP_LAST = 30;
+
+  task automatic flags_snapshot_sweep();
+    ring_word_t answer;
+    logic [31:0] word;
+    logic [31:0] first;
+    logic [31:0] second;
+    int id;
+    int earlier;
+    int later;
+    int boundary;
+    bit reported;
+    string what;
+
+    flags_idle_start("snapshot sweep");
+    flat_history();
+    config_write(REG_CTRL, 32'h1);
+    ring_settle("snapshot sweep");
+    earlier = 0;
+    later = 0;
+    boundary = -1;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      what = $sformatf("snapshot sweep, vector %0d core cycles on", offset);
+      tap_write(N_TAPS, 32'h0000_8000, what);
+      ring_settle(what);
+      ring_drain();
+      @(posedge ring_clk);
+      ring_pad(2);
+      ring_send(make_word(CMD_WRITE, REG_SNAPSHOT, 32'h0), id);
+      for (int i = 0; i < offset; i++) datapath_push(1'b0, '0, '0);
+      datapath_push(1'b1, constant_vector(FLAT_I, FLAT_I), '0);
+      ring_wait(id, answer);
+      ring_expect(answer, CMD_ANSWERED, 32'h0, {what, ": SNAPSHOT"});
+      datapath_drain(30);
+      ring_settle(what);
+      tap_read_retry(N_TAPS, word, what);
+      flags_read_retry(first, what);
+      action_write(REG_SNAPSHOT, 32'h0, {what, ": next SNAPSHOT"});
+      flags_read_retry(second, {what, ": next snapshot"});
+      if (word !== 32'h0000_8000 && word !== 32'h0000_8001) fail($sformatf("%s: h_xy[0] is %h", what, word));
+      reported = (word === 32'h0000_8001);
+      if (first !== {31'b0, reported} || second !== {31'b0, !reported}) begin
+        fail($sformatf("%s: SNAPSHOT_FLAGS %h then %h, h_xy[0] %h in the first snapshot", what, first, second, word));
+      end
+      if (reported) earlier++;
+      else begin
+        if (later == 0) boundary = offset;
+        later++;
+      end
+    end
+    $display("snapshot sweep: limit before the snapshot in %0d rounds, after it in %0d, first after at offset %0d",
+             earlier, later, boundary);
+    if (earlier < 3 || later < 3) fail("snapshot sweep: the rounds do not straddle the snapshot");
+    config_write(REG_CTRL, 32'h0);
+    ring_settle("snapshot sweep: end");
+  endtask
+
+  task automatic test_flags_updates();
+    int near_taps [LIMIT_CASES];
+    near_taps = '{1, 2, 0, 3};
+    // With fewer than three h_xx taps, the taps pulling the other way can't outweigh the one at the limit.
+    if (N_TAPS < 3) fail("updates to a limit: the test needs N_TAPS of 3 or more");
+    else begin
+      for (int limit_case = 0; limit_case < LIMIT_CASES; limit_case++) begin
+        flags_update_crossing(limit_case, near_taps[limit_case] % N_TAPS);
+      end
+    end
+    for (int part = 0; part < 2; part++) flags_minus_32768(part);
+    flags_snapshot_sweep();
+  endtask
+
+  // RESETS IN TRAFFIC
+  // Reads of SNAPSHOT_FLAGS in every ring cycle across the reset, with a write in every fourth.
+  localparam int RESET_WORDS = 40;
+
+  task automatic flags_reset_words(int control);
+    batch_clear();
+    for (int i = 0; i < RESET_WORDS; i++) begin
+      if (i % 4 == 3) batch_add(make_word(CMD_WRITE, REG_SNAPSHOT_FLAGS, 32'h5A5A_0000 + 32'(i)), (i == 2) ? control : CONTROL_NONE);
+      else batch_add(make_word(CMD_READ, REG_SNAPSHOT_FLAGS, 32'h0), (i == 2) ? control : CONTROL_NONE);
+    end
+    flags_batch_run();
+  endtask
+
+  task automatic test_flags_core_reset();
+    int first_not_ready;
+    held_limit_start("core reset");
+    flags_snapshot_expect(1'b1, "core reset: -32767 held under updates");
+
+    timeline_core_reset_length = 150;
+    flags_reset_words(CONTROL_CORE_RESET);
+    timeline_core_reset_length = 64;
+    first_not_ready = -1;
+    for (int i = 0; i < RESET_WORDS; i++) begin
+      if (batch_word[i].cmd == CMD_WRITE) begin
+        ring_expect(batch_answer[i], CMD_ANSWERED, batch_word[i].data, "write to SNAPSHOT_FLAGS across a core reset");
+      end else if (first_not_ready < 0 && i <= 2 + CORE_RESET_SEEN && batch_answer[i].cmd === CMD_ANSWERED) begin
+        ring_expect(batch_answer[i], CMD_ANSWERED, 32'h1, "SNAPSHOT_FLAGS before the ring sees the core reset");
+      end else begin
+        if (first_not_ready < 0) first_not_ready = i;
+        ring_expect(batch_answer[i], CMD_NOT_READY, 32'h0, $sformatf("SNAPSHOT_FLAGS read %0d in and after the core reset", i));
+      end
+    end
+    $display("core reset: SNAPSHOT_FLAGS not-ready from word %0d on, the reset on word 2", first_not_ready);
+    resets_wait();
+    ring_settle("core reset: flag");
+    status_expect(32'h0, "core reset: STATUS after the reads");
+
+    // the hits before the reset are gone, and the flag counts again after it
+    flags_snapshot_expect(1'b0, "core reset: first snapshot after it");
+    tap_write(N_TAPS, 32'h0000_8001, "core reset: -32767 again");
+    ring_settle("core reset: flag");
+    flags_snapshot_expect(1'b1, "core reset: a limit after it");
+    flat_traffic_stop();
+    config_write(REG_CTRL, 32'h0);
+    action_write(REG_RESTART, 32'h0, "core reset: RESTART");
+    ring_settle("core reset: flag end");
+  endtask
+
+  task automatic test_flags_ring_reset();
+    int fall;
+    int rise;
+    int n;
+    held_limit_start("ring reset");
+    flags_snapshot_expect(1'b1, "ring reset: -32767 held under updates");
+
+    flags_reset_words(CONTROL_RING_RESET);
+    fall = batch_cycle[2];
+    rise = fall + timeline_ring_reset_length;
+    if (ring_fall_cycle != fall || ring_rise_cycle != rise) fail("ring reset not where the timeline put it");
+    for (int i = 0; i < RESET_WORDS; i++) begin
+      n = batch_cycle[i];
+      if (ring_word_class(n) == NEVER || batch_answer[i].vld === 1'b0) begin
+        if (ring_word_class(n) == MUST) fail($sformatf("SNAPSHOT_FLAGS word %0d dropped outside the ring reset", i));
+        continue;
+      end
+      if (batch_word[i].cmd == CMD_WRITE) begin
+        ring_expect(batch_answer[i], CMD_ANSWERED, batch_word[i].data, "write to SNAPSHOT_FLAGS across a ring reset");
+      end else if (n <= fall + 2) begin
+        ring_expect(batch_answer[i], CMD_ANSWERED, 32'h1, "SNAPSHOT_FLAGS before the ring reset");
+      end else begin
+        ring_expect(batch_answer[i], CMD_NOT_READY, 32'h0,
+                    $sformatf("SNAPSHOT_FLAGS %0d ring cycles after the ring reset ends", n - rise - 2));
+      end
+    end
+    if (batch_word[rise + 3 - fall + 2].cmd != CMD_READ || batch_answer[rise + 3 - fall + 2].vld !== 1'b1) begin
+      fail("ring reset: no SNAPSHOT_FLAGS read in the first ring cycle after it");
+    end
+    resets_wait();
+    ring_settle("ring reset: flag");
+    status_expect(32'h0, "ring reset: STATUS after the reads");
+    config_check_all();
+
+    // The core kept counting through the ring reset, until the reset values stopped its updates.
+    flags_snapshot_expect(1'b1, "ring reset: hits before and after it");
+    flags_snapshot_expect(1'b0, "ring reset: no update since ADAPT cleared");
+    flat_traffic_stop();
+    action_write(REG_RESTART, 32'h0, "ring reset: RESTART");
+    ring_settle("ring reset: flag end");
+  endtask
+
+  // SATURATION FLAG PROCESSES
+  // Each flag test runs in a process of its own, started by the test selection, so that no one process
+  // holds the code of every test.
+  localparam int FLAGS_NONE = 0;
+  localparam int FLAGS_BEFORE_SNAPSHOT = 1;
+  localparam int FLAGS_REGISTER = 2;
+  localparam int FLAGS_LIMITS = 3;
+  localparam int FLAGS_UPDATES = 4;
+  localparam int FLAGS_CORE_RESET = 5;
+  localparam int FLAGS_RING_RESET = 6;
+
+  int flags_test = FLAGS_NONE;
+
+  task automatic flags_run(int test);
+    flags_test = test;
+    wait (flags_test == FLAGS_NONE);
+  endtask
+
+  initial begin : flags_before_snapshot_process
+    wait (flags_test == FLAGS_BEFORE_SNAPSHOT);
+    flags_before_snapshot();
+    flags_test = FLAGS_NONE;
+  end
+
+  initial begin : flags_register_process
+    wait (flags_test == FLAGS_REGISTER);
+    test_flags_register();
+    flags_test = FLAGS_NONE;
+  end
+
+  initial begin : flags_limits_process
+    wait (flags_test == FLAGS_LIMITS);
+    test_flags_limits();
+    flags_test = FLAGS_NONE;
+  end
+
+  initial begin : flags_updates_process
+    wait (flags_test == FLAGS_UPDATES);
+    test_flags_updates();
+    flags_test = FLAGS_NONE;
+  end
+
+  initial begin : flags_core_reset_process
+    wait (flags_test == FLAGS_CORE_RESET);
+    test_flags_core_reset();
+    flags_test = FLAGS_NONE;
+  end
+
+  initial begin : flags_ring_reset_process
+    wait (flags_test == FLAGS_RING_RESET);
+    test_flags_ring_reset();
+    flags_test = FLAGS_NONE;
+  end
diff -ruN a/tb/tests_ring.svh b/tb/tests_ring.svh
--- a/tb/tests_ring.svh
+++ b/tb/tests_ring.svh
@@ -96,7 +96,7 @@
     ring_expect(answer, CMD_NOT_READY, 32'h0, "TAP_READ with no snapshot since reset");
 
     // unmapped addresses, some of them aliases of mapped ones in higher offset bits
-    unmapped = '{13'h006, 13'h007, 13'h00F, 13'h012, 13'h013, 13'h01F, 13'h020, 13'h030, 13'h031, 13'h0FF,
+    unmapped = '{13'h006, 13'h007, 13'h00F, 13'h013, 13'h01F, 13'h020, 13'h030, 13'h031, 13'h0FF,
                  REG_TAP_WRITE + 13'(TAPS_TOTAL), 13'h1FF, REG_TAP_READ + 13'(TAPS_TOTAL), 13'h2FF, 13'h300,
                  13'h301, 13'h310, 13'h400, 13'h800, 13'h1000, 13'h1001, 13'h1003, 13'h1010, 13'h1011,
                  13'h1100, 13'h1200, 13'h0804, 13'h1FFF};
