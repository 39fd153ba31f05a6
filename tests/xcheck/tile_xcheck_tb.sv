// Starts the tile's netlist from an unknown state and checks that its reset leaves the valids known.
`timescale 1ps/1ps
module tile_xcheck_tb;

  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES = 200;
  // The tile's reset is synchronous, so the valids hold from the first edge with rst high.
  localparam int KNOWN_FROM_EDGE = 1;

  logic clk = 1'b0;
  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end

  logic rst = 1'b1;
  logic sym_vld;
  logic grd_vld;
  logic scan_out;

  mimo_tile dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .scan_in         (1'b0),
    .scan_out        (scan_out),
    .win_vld         (1'b0),
    .win_co          ('0),
    .win_cr          ('0),
    .tap_vld         (1'b0),
    .tap_co          ('0),
    .tap_cr          ('0),
    .cfg_adapt       (1'b0),
    .cfg_modulus     (16'h0200),
    .cfg_error_shift (5'd6),
    .sym_vld         (sym_vld),
    .sym             (),
    .grd_vld         (grd_vld),
    .grd_co          (),
    .grd_cr          ()
  );

  int failures = 0;
  int edges = 0;
  int first_known = -1;
  int scan_out_first_known = -1;
  always @(posedge clk) edges++;

  // The valids are sampled in the middle of each cycle.
  always @(negedge clk) begin
    if (edges >= KNOWN_FROM_EDGE && $isunknown({sym_vld, grd_vld})) begin
      $display("BENCH FAIL cycle %0d: sym_vld %b grd_vld %b", edges, sym_vld, grd_vld);
      failures++;
    end
    if (first_known < 0 && !$isunknown({sym_vld, grd_vld})) begin
      first_known = edges;
    end
    if (scan_out_first_known < 0 && !$isunknown(scan_out)) begin
      scan_out_first_known = edges;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #200 rst = 1'b0;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("XCHECK sym_vld and grd_vld known from edge %0d, checked from %0d to %0d", first_known,
             KNOWN_FROM_EDGE, edges);
    if (scan_out_first_known < 0) begin
      $display("XCHECK scan_out, the last flip-flop of the chain, is still unknown in functional mode");
    end else begin
      $display("XCHECK scan_out known from edge %0d", scan_out_first_known);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d findings", failures);
    end
    $finish;
  end

endmodule
