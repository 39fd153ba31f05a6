// Tile control against its copy without the valid chain's reset, under the top's reset rules.
module valid_reset_tile #(
  parameter int RESET_CYCLES = 9       // shortest core reset
) (
  input logic core_reset_next,
  input logic win_vld_next,
  input logic tap_vld,
  input logic cfg_adapt,
  input logic scan_en
);

  // CLOCK
  logic clk;

  proof_clock u_clock (.clk);

  // DRIVERS
  // The top drives core_reset, the column's rst and win_vld from flip-flops, so they change only after
  // a rising edge. The other inputs may change in any step.
  logic core_reset;
  logic rst;
  logic win_vld;

  always_ff @(posedge clk) begin
    core_reset <= core_reset_next;
    rst <= core_reset;
    win_vld <= win_vld_next;
  end

  // CONTROLS
  logic reference_symbol_valid;
  logic reference_gradient_valid;
  logic [8:0] reference_clocks;
  logic mutant_symbol_valid;
  logic mutant_gradient_valid;
  logic [8:0] mutant_clocks;

  tile_control reference (
    .clk, .rst, .scan_en, .win_vld, .tap_vld, .cfg_adapt,
    .symbol_valid      (reference_symbol_valid),
    .gradient_valid    (reference_gradient_valid),
    .window_clk        (reference_clocks[0]),
    .product_clk       (reference_clocks[1]),
    .sum_clk           (reference_clocks[2]),
    .symbol_clk        (reference_clocks[3]),
    .difference_clk    (reference_clocks[4]),
    .error_product_clk (reference_clocks[5]),
    .error_clk         (reference_clocks[6]),
    .gradient_clk      (reference_clocks[7]),
    .tap_clk           (reference_clocks[8])
  );

  tile_control_mutant mutant (
    .clk, .rst, .scan_en, .win_vld, .tap_vld, .cfg_adapt,
    .symbol_valid      (mutant_symbol_valid),
    .gradient_valid    (mutant_gradient_valid),
    .window_clk        (mutant_clocks[0]),
    .product_clk       (mutant_clocks[1]),
    .sum_clk           (mutant_clocks[2]),
    .symbol_clk        (mutant_clocks[3]),
    .difference_clk    (mutant_clocks[4]),
    .error_product_clk (mutant_clocks[5]),
    .error_clk         (mutant_clocks[6]),
    .gradient_clk      (mutant_clocks[7]),
    .tap_clk           (mutant_clocks[8])
  );

  // RESET RULES
  // The proof starts inside a reset, in a cycle where core_reset and rst are both high, and the copies
  // start from any states, equal or not. Each run counts the edges that sampled its reset high in a row.
  logic       started = 1'b0;
  logic [6:0] core_run = '0;
  logic [6:0] tile_run = '0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!core_reset) begin
      core_run <= '0;
    end else if (core_run != '1) begin
      core_run <= core_run + 7'd1;
    end
    if (!rst) begin
      tile_run <= '0;
    end else if (tile_run != '1) begin
      tile_run <= tile_run + 7'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (core_reset && rst);
    end
    if (core_run != 0 && core_run < RESET_CYCLES) begin
      assume (core_reset);
    end
`ifndef FREE_WINDOW
    assume (!(rst && win_vld));
`endif
`ifdef HELD_RESET
    assume (core_reset);
`endif
  end

  // CLAIMS
  // CLAIM_CLOCKS holds every stage enable and every gated clock equal in every step. CLAIM_VALIDS holds
  // the valid outputs equal while rst is low, and lets the chains differ only in the 2nd to 8th cycle of
  // a reset, while the mutant's chain drains. CLAIM_CORE holds the chains equal while core_reset is low,
  // which includes the last cycle of each rst.
  always_comb begin
`ifdef CLAIM_CLOCKS
    assert (reference.stage_enable == mutant.stage_enable);
    assert (reference_clocks == mutant_clocks);
`endif
`ifdef CLAIM_VALIDS
    if (!rst) begin
      assert (reference_symbol_valid == mutant_symbol_valid);
      assert (reference_gradient_valid == mutant_gradient_valid);
    end
    if (started && reference.valid != mutant.valid) begin
      assert (rst && tile_run >= 1 && tile_run <= 7);
    end
`endif
`ifdef CLAIM_CORE
    if (!core_reset) begin
      assert (reference.valid == mutant.valid);
    end
`endif
  end

  // REACHED STATES
  // The rules must leave room for the mutant to differ and for valids after a later reset.
  logic later_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (started && !core_reset) begin
      later_reset <= 1'b1;
    end
  end

  always_comb begin
    cover (reference.valid != mutant.valid && later_reset);
    cover (!rst && reference_gradient_valid && later_reset);
  end

endmodule
