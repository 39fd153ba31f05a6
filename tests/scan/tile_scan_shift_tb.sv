// Shifts a random pattern through the scan chain of the tile's netlist.
`timescale 1ns/1ps
module tile_scan_shift_tb;

  localparam int CHAINS = 1;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  mimo_tile dut (
    .clk             (clk),
    .rst             (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0]),
    .win_vld         (1'b0),
    .win_co          ('0),
    .win_cr          ('0),
    .tap_vld         (1'b0),
    .tap_co          ('0),
    .tap_cr          ('0),
    .cfg_adapt       (1'b0),
    .cfg_modulus     (16'd0),
    .cfg_error_shift (5'd0),
    .sym_vld         (),
    .sym             (),
    .grd_vld         (),
    .grd_co          (),
    .grd_cr          ()
  );

  `include "scan_check.svh"

endmodule
