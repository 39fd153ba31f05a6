`timescale 1ns/1ps

module tile_gating_tb;

  import mimo_pkg::*;

  // SETTINGS
  int windows = 24;
  int busy_min = 100;            // clk cycles of traffic before a quiet window
  int busy_max = 600;
  int drain = 32;                // clk cycles from the last valid or reset to the check
  int hold = 200;                // clk cycles in which every gate must stay closed
  int reset_every = 400;         // a reset starts once in this many cycles of traffic
  int reset_min = 64;            // the top's core reset, which the tile's follows
  int reset_extra = 40;
  int valid_percent = 60;
  int tap_percent = 25;
  int expected_gates = 9;        // eight stages and the tap register
  int expected_exempt = 0;

  initial begin
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("busy_min=%d", busy_min));
    void'($value$plusargs("busy_max=%d", busy_max));
    void'($value$plusargs("drain=%d", drain));
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("reset_every=%d", reset_every));
    void'($value$plusargs("reset_min=%d", reset_min));
    void'($value$plusargs("reset_extra=%d", reset_extra));
    void'($value$plusargs("valid_percent=%d", valid_percent));
    void'($value$plusargs("tap_percent=%d", tap_percent));
  end

  // CLOCK
  logic clk = 1'b0;

  initial forever begin
    #0.4545;
    gating::clk_rise = $realtime;
    clk = 1'b1;
    #0.4545 clk = 1'b0;
  end

  // DESIGN
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic win_vld = 1'b0;
  logic [SAMPLE_W*N_TAPS-1:0] win_co = '0;
  logic [SAMPLE_W*N_TAPS-1:0] win_cr = '0;
  logic tap_vld = 1'b0;
  logic [TAP_W*N_TAPS-1:0] tap_co = '0;
  logic [TAP_W*N_TAPS-1:0] tap_cr = '0;
  logic cfg_adapt = 1'b1;
  logic [15:0] cfg_modulus = 16'h0200;
  logic [4:0] cfg_error_shift = 5'd6;

  logic scan_out;
  logic sym_vld;
  logic [SYMBOL_W-1:0] sym;
  logic grd_vld;
  logic [GRAD_W*N_TAPS-1:0] grd_co;
  logic [GRAD_W*N_TAPS-1:0] grd_cr;

  mimo_tile dut (
    .clk (clk), .rst (rst), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .win_vld (win_vld), .win_co (win_co), .win_cr (win_cr),
    .tap_vld (tap_vld), .tap_co (tap_co), .tap_cr (tap_cr),
    .cfg_adapt (cfg_adapt), .cfg_modulus (cfg_modulus), .cfg_error_shift (cfg_error_shift),
    .sym_vld (sym_vld), .sym (sym), .grd_vld (grd_vld), .grd_co (grd_co), .grd_cr (grd_cr)
  );

  // PHASES
  bit traffic = 1'b1;            // windows, taps, configuration and random resets
  int reset_request = 0;         // length of a reset to start
  int reset_left = 0;
  int resets = 0;
  longint clk_cycles = 0;
  longint valid_windows = 0;
  longint tap_loads = 0;

  function automatic int reset_length();
    return ($urandom_range(2) == 0) ? reset_min : reset_min + $urandom_range(reset_extra);
  endfunction

  // STIMULUS AND RESET
  // The tile's rst is synchronous and reaches every gate at the next edge.
  always @(negedge clk) begin
    clk_cycles++;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) rst = 1'b0;
    end else if (reset_request > 0 || (traffic && $urandom_range(reset_every - 1) == 0)) begin
      rst = 1'b1;
      reset_left = (reset_request > 0) ? reset_request : reset_length();
      reset_request = 0;
      resets++;
    end
    gating::core_in_reset = rst;

    // Data change in every cycle, valid or not. The configuration is
    // quasi-static and changes only with traffic.
    win_vld = traffic && $urandom_range(99) < valid_percent;
    tap_vld = traffic && $urandom_range(99) < tap_percent;
    valid_windows += win_vld;
    tap_loads += tap_vld;
    win_co = {$urandom, $urandom};
    win_cr = {$urandom, $urandom};
    tap_co = {$urandom, $urandom};
    tap_cr = {$urandom, $urandom};
    if (traffic && $urandom_range(199) == 0) begin
      cfg_adapt = $urandom_range(3) != 0;
      cfg_modulus = 16'($urandom_range(16'h800, 16'h100));
      cfg_error_shift = 5'($urandom_range(9, 2));
    end
  end

  // QUIET WINDOWS
  // Every other window follows a reset.
  initial begin
    int misses;

    reset_left = reset_min;
    for (int window = 0; window < windows; window++) begin
      traffic = 1'b1;
      repeat ($urandom_range(busy_max, busy_min)) @(negedge clk);
      if (window % 2 == 1) reset_request = reset_length();
      do @(negedge clk); while (reset_request > 0 || reset_left > 0);
      traffic = 1'b0;

      repeat (drain) @(negedge clk);
      gating::quiet = 1'b1;
      repeat (hold) @(negedge clk);
      gating::quiet = 1'b0;
    end

    $display("GATING %0d windows in %0d clk cycles: %0d valid windows, %0d tap loads, %0d resets",
             windows, clk_cycles, valid_windows, tap_loads, resets);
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
