`timescale 1ns/1ps

module lockstep_tb;

  import mimo_pkg::*;

  // SETTINGS
  longint cycles = 200000;
  int core_every = 400;          // a core reset starts once in this many clk cycles, on average
  int ring_every = 60;           // a ring reset once in this many ring_clk cycles
  int core_min = 64;             // core reset length, up to 40 cycles more
  int ring_min = 8;              // ring reset length, up to 6 cycles more
  int valid_percent = 60;
  int settle = 80;               // clk cycles before the outputs are compared
  real clk_half_ns = 0.4545;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("core_every=%d", core_every));
    void'($value$plusargs("ring_every=%d", ring_every));
    void'($value$plusargs("core_min=%d", core_min));
    void'($value$plusargs("ring_min=%d", ring_min));
    void'($value$plusargs("valid_percent=%d", valid_percent));
    void'($value$plusargs("clk_half_ns=%f", clk_half_ns));
  end

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever begin
    #(clk_half_ns) clk = 1'b1;
    #(clk_half_ns) clk = 1'b0;
  end

  initial begin
    #(3.1416);
    forever begin
      ring_clk = 1'b1;
      #(5.01585) ring_clk = 1'b0;
      #(5.01585);
    end
  end

  // MUTATED NETLIST AND RTL SIDE BY SIDE
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_vld = 1'b0;
  logic [SAMPLES*SAMPLE_W-1:0] in_x = '0;
  logic [SAMPLES*SAMPLE_W-1:0] in_y = '0;
  logic [2:0] ring_id = 3'd0;
  logic ring_i_vld = 1'b0;
  logic [1:0] ring_i_cmd = '0;
  logic [15:0] ring_i_addr = '0;
  logic [31:0] ring_i_data = '0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  logic [1:0] out_vld;
  logic [1:0][COLUMNS*SYMBOL_W-1:0] out_x;
  logic [1:0][COLUMNS*SYMBOL_W-1:0] out_y;
  logic [1:0][50:0] ring_o;
  logic [1:0][SCAN_CHAINS-1:0] scan_out;

  satinwood_mimo mutated (
    .clk (clk), .rst_n (rst_n), .in_vld (in_vld), .in_x (in_x), .in_y (in_y),
    .out_vld (out_vld[0]), .out_x (out_x[0]), .out_y (out_y[0]),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_id (ring_id),
    .ring_i_vld (ring_i_vld), .ring_i_cmd (ring_i_cmd), .ring_i_addr (ring_i_addr), .ring_i_data (ring_i_data),
    .ring_o_vld (ring_o[0][50]), .ring_o_cmd (ring_o[0][49:48]), .ring_o_addr (ring_o[0][47:32]), .ring_o_data (ring_o[0][31:0]),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out[0])
  );

  signoff_unmutated original (
    .clk (clk), .rst_n (rst_n), .in_vld (in_vld), .in_x (in_x), .in_y (in_y),
    .out_vld (out_vld[1]), .out_x (out_x[1]), .out_y (out_y[1]),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_id (ring_id),
    .ring_i_vld (ring_i_vld), .ring_i_cmd (ring_i_cmd), .ring_i_addr (ring_i_addr), .ring_i_data (ring_i_data),
    .ring_o_vld (ring_o[1][50]), .ring_o_cmd (ring_o[1][49:48]), .ring_o_addr (ring_o[1][47:32]), .ring_o_data (ring_o[1][31:0]),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out[1])
  );

  // DATAPATH AND CORE RESET
  longint cycle = 0;
  int core_left = 64;
  int valid_differences = 0;
  int invalid_differences = 0;
  int ring_differences = 0;
  int core_resets = 0;
  int ring_resets = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle < settle) begin
    end else if (out_vld[0] !== out_vld[1]) begin
      valid_differences++;
      if (valid_differences <= 4) $display("clk cycle %0d: out_vld %b, RTL %b", cycle, out_vld[0], out_vld[1]);
    end else if ({out_y[0], out_x[0]} !== {out_y[1], out_x[1]}) begin
      if (out_vld[1]) begin
        valid_differences++;
        if (valid_differences <= 4) $display("clk cycle %0d: valid output differs", cycle);
      end else begin
        invalid_differences++;
        if (invalid_differences <= 4) $display("clk cycle %0d: output differs with out_vld low, rst_n %b", cycle, rst_n);
      end
    end

    // Samples change in every cycle, valid or not.
    in_vld = $urandom_range(99) < valid_percent;
    in_x = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_y = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (core_left > 0) begin
      core_left--;
      if (core_left == 0) rst_n = 1'b1;
    end else if ($urandom_range(core_every - 1) == 0) begin
      rst_n = 1'b0;
      core_left = core_min + $urandom_range(40);
      core_resets++;
    end

    if (cycle > cycles) begin
      $display("LOCKSTEP valid %0d, invalid %0d, ring %0d differences in %0d clk cycles, %0d core and %0d ring resets",
               valid_differences, invalid_differences, ring_differences, cycle, core_resets, ring_resets);
      $finish;
    end
  end

  // RING AND RING RESET
  int ring_cycle = 0;
  int ring_left = 8;

  always @(negedge ring_clk) begin
    logic [12:0] offset;
    ring_cycle++;
    if (ring_cycle > 12 && ring_o[0] !== ring_o[1]) begin
      ring_differences++;
      if (ring_differences <= 4) $display("ring cycle %0d: ring word %h, RTL %h", ring_cycle, ring_o[0], ring_o[1]);
    end

    if (ring_left > 0) begin
      ring_left--;
      if (ring_left == 0) ring_rst_n = 1'b1;
    end else if ($urandom_range(ring_every - 1) == 0) begin
      ring_rst_n = 1'b0;
      ring_left = ring_min + $urandom_range(6);
      ring_resets++;
    end

    // Mostly requests for this block: configuration, actions, snapshots and reads.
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
    ring_i_cmd = ($urandom_range(9) == 0) ? 2'($urandom) : 2'($urandom_range(1));
    ring_i_addr = {($urandom_range(7) == 0) ? 3'd1 : 3'd0, offset};
    case (offset)
      13'h000: ring_i_data = 32'($urandom_range(3));
      13'h001: ring_i_data = 32'($urandom_range(32'h800, 32'h100));
      13'h002: ring_i_data = 32'($urandom_range(9, 2));
      13'h003: ring_i_data = {16'h0, 4'($urandom), 4'($urandom_range(9, 3)), 4'($urandom_range(7, 3)), 4'($urandom_range(7, 3))};
      default: ring_i_data = $urandom;
    endcase
  end

endmodule
