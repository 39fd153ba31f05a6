`timescale 1ns/1ps

module gating_tb;

  import mimo_pkg::*;

  // SETTINGS
  int windows = 24;
  int busy_min = 200;            // clk cycles of traffic before a quiet window
  int busy_max = 1200;
  int drain = 24;                // ring_clk cycles from the last access or reset to the check
  int hold = 24;                 // ring_clk cycles in which every gate must stay closed
  int core_every = 400;          // a core reset starts once in this many clk cycles of traffic
  int ring_every = 60;           // a ring reset once in this many ring_clk cycles of traffic
  int core_min = 64;
  int core_extra = 40;           // core reset length, up to this many cycles more
  int ring_min = 8;
  int ring_extra = 6;
  int valid_percent = 60;
  int expected_gates = 200;      // 9 in each of the 16 tiles and 56 of the top's own
  int expected_exempt = 1;

  initial begin
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("busy_min=%d", busy_min));
    void'($value$plusargs("busy_max=%d", busy_max));
    void'($value$plusargs("drain=%d", drain));
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("core_every=%d", core_every));
    void'($value$plusargs("ring_every=%d", ring_every));
    void'($value$plusargs("core_min=%d", core_min));
    void'($value$plusargs("core_extra=%d", core_extra));
    void'($value$plusargs("ring_min=%d", ring_min));
    void'($value$plusargs("ring_extra=%d", ring_extra));
    void'($value$plusargs("valid_percent=%d", valid_percent));
  end

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever begin
    #0.4545;
    gating::clk_rise = $realtime;
    clk = 1'b1;
    #0.4545 clk = 1'b0;
  end

  initial begin
    #3.1416;
    forever begin
      gating::ring_rise = $realtime;
      ring_clk = 1'b1;
      #5.01585 ring_clk = 1'b0;
      #5.01585;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_vld = 1'b0;
  logic [SAMPLES*SAMPLE_W-1:0] in_x = '0;
  logic [SAMPLES*SAMPLE_W-1:0] in_y = '0;
  logic [2:0] ring_id = 3'd5;
  logic ring_i_vld = 1'b0;
  logic [1:0] ring_i_cmd = '0;
  logic [15:0] ring_i_addr = '0;
  logic [31:0] ring_i_data = '0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic out_vld;
  logic [COLUMNS*SYMBOL_W-1:0] out_x;
  logic [COLUMNS*SYMBOL_W-1:0] out_y;
  logic ring_o_vld;
  logic [1:0] ring_o_cmd;
  logic [15:0] ring_o_addr;
  logic [31:0] ring_o_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  satinwood_mimo dut (
    .clk (clk), .rst_n (rst_n), .in_vld (in_vld), .in_x (in_x), .in_y (in_y),
    .out_vld (out_vld), .out_x (out_x), .out_y (out_y),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_id (ring_id),
    .ring_i_vld (ring_i_vld), .ring_i_cmd (ring_i_cmd), .ring_i_addr (ring_i_addr), .ring_i_data (ring_i_data),
    .ring_o_vld (ring_o_vld), .ring_o_cmd (ring_o_cmd), .ring_o_addr (ring_o_addr), .ring_o_data (ring_o_data),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // PHASES
  bit traffic = 1'b1;            // samples, ring accesses and random resets
  int core_request = 0;          // length of a core reset to start
  int ring_request = 0;
  int core_left = 0;
  int ring_left = 0;
  int core_resets = 0;
  int ring_resets = 0;
  longint clk_cycles = 0;
  longint valid_vectors = 0;
  longint accesses = 0;
  longint passing_words = 0;

  function automatic int reset_length(int least, int extra);
    return ($urandom_range(2) == 0) ? least : least + $urandom_range(extra);
  endfunction

  // SAMPLES AND CORE RESET
  // A reset reaches the gates through its synchronizer and distribution: the
  // top's gates see rst_n as it was 3 clk edges before, the tiles' gates 4
  // edges before, and the ring's gates ring_rst_n 3 ring_clk edges before. A
  // gate must be open where its domain's port was low at both of those edges.
  logic [4:1] core_seen = '1;    // rst_n at the last 4 rising clk edges, newest first

  always @(negedge clk) begin
    clk_cycles++;
    core_seen = {core_seen[3:1], rst_n};

    if (core_left > 0) begin
      core_left--;
      if (core_left == 0) rst_n = 1'b1;
    end else if (core_request > 0 || (traffic && $urandom_range(core_every - 1) == 0)) begin
      rst_n = 1'b0;
      core_left = (core_request > 0) ? core_request : reset_length(core_min, core_extra);
      core_request = 0;
      core_resets++;
    end
    gating::core_in_reset = !core_seen[3] && !core_seen[4];

    // Samples change in every cycle, valid or not.
    in_vld = traffic && $urandom_range(99) < valid_percent;
    valid_vectors += in_vld;
    in_x = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_y = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // RING AND RING RESET
  logic [3:1] ring_seen = '1;

  always @(negedge ring_clk) begin
    logic [12:0] offset;

    ring_seen = {ring_seen[2:1], ring_rst_n};
    if (ring_left > 0) begin
      ring_left--;
      if (ring_left == 0) ring_rst_n = 1'b1;
    end else if (ring_request > 0 || (traffic && $urandom_range(ring_every - 1) == 0)) begin
      ring_rst_n = 1'b0;
      ring_left = (ring_request > 0) ? ring_request : reset_length(ring_min, ring_extra);
      ring_request = 0;
      ring_resets++;
    end
    gating::ring_in_reset = !ring_seen[3];

    case ($urandom_range(11))
      0: offset = 13'h000;
      1: offset = 13'h001;
      2: offset = 13'h002;
      3: offset = 13'h003;
      4: offset = 13'h004;
      5: offset = 13'h005;
      6: offset = 13'h010;
      7: offset = 13'h011;
      8, 9: offset = 13'h100 + 13'($urandom_range(TAPS_TOTAL - 1));
      10: offset = 13'h200 + 13'($urandom_range(TAPS_TOTAL - 1));
      default: offset = 13'($urandom);
    endcase
    ring_i_vld = $urandom_range(99) < 70;
    ring_i_addr = {ring_id, offset};
    if (traffic) begin
      // Mostly requests for this block: configuration, actions, snapshots and reads.
      ring_i_cmd = ($urandom_range(9) == 0) ? 2'($urandom) : 2'($urandom_range(1));
      if ($urandom_range(7) == 0) ring_i_addr[15:13] = ring_id + 3'($urandom_range(7, 1));
    end else begin
      // Words that pass without an access: for other blocks, or already answered.
      ring_i_cmd = 2'($urandom);
      if (ring_i_cmd < 2) ring_i_addr[15:13] = ring_id + 3'($urandom_range(7, 1));
    end
    case (offset)
      13'h000: ring_i_data = 32'($urandom_range(3));
      13'h001: ring_i_data = 32'($urandom_range(32'h800, 32'h100));
      13'h002: ring_i_data = 32'($urandom_range(9, 2));
      13'h003: ring_i_data = {16'h0, 4'($urandom), 4'($urandom_range(9, 3)), 4'($urandom_range(7, 3)), 4'($urandom_range(7, 3))};
      default: ring_i_data = $urandom;
    endcase

    if (ring_i_vld && ring_rst_n) begin
      if (ring_i_addr[15:13] == ring_id && ring_i_cmd < 2) accesses++;
      else passing_words++;
    end
  end

  // QUIET WINDOWS
  // Each window follows traffic and one of: no reset, a core reset, a ring
  // reset, or both. The last access or reset is followed by the drain, which
  // covers the configuration that the ring resends after a reset.
  initial begin
    int misses;

    core_left = core_min;
    ring_left = ring_min;
    for (int window = 0; window < windows; window++) begin
      traffic = 1'b1;
      repeat ($urandom_range(busy_max, busy_min)) @(negedge clk);
      if (window % 4 == 1 || window % 4 == 3) core_request = reset_length(core_min, core_extra);
      if (window % 4 == 2 || window % 4 == 3) ring_request = reset_length(ring_min, ring_extra);
      do @(negedge ring_clk); while (core_request > 0 || ring_request > 0 || core_left > 0 || ring_left > 0);
      traffic = 1'b0;

      repeat (drain) @(negedge ring_clk);
      gating::quiet = 1'b1;
      repeat (hold) @(negedge ring_clk);
      gating::quiet = 1'b0;
    end

    $display("GATING %0d windows in %0d clk cycles: %0d valid vectors, %0d accesses, %0d passing words, %0d core and %0d ring resets",
             windows, clk_cycles, valid_vectors, accesses, passing_words, core_resets, ring_resets);
    misses = gating::report(expected_gates, expected_exempt);
    if (misses == 0) begin
      $display("GATING PASS");
      $finish;
    end else begin
      $display("GATING FAIL: %0d misses", misses);
      $fatal(1, "clock gating check failed");
    end
  end

endmodule
