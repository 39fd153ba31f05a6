// Shifts a random pattern through the 20 scan chains of the top's netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 20;

  // CLOCKS
  // Both clocks run at 100 MHz in shift, in phase.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  satinwood_mimo dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_vld      (1'b0),
    .in_x        ('0),
    .in_y        ('0),
    .out_vld     (),
    .out_x       (),
    .out_y       (),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .ring_id     (3'd0),
    .ring_i_vld  (1'b0),
    .ring_i_cmd  (2'd0),
    .ring_i_addr (16'd0),
    .ring_i_data (32'd0),
    .ring_o_vld  (),
    .ring_o_cmd  (),
    .ring_o_addr (),
    .ring_o_data (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "scan_check.svh"

endmodule
