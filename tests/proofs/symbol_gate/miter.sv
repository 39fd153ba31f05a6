// The tile against a mutated copy, with the invariants that make their valid outputs equal by induction.
module symbol_gate_miter
  import mimo_pkg::*;
(
`ifdef FREE_CLOCK
  input logic                       clk,
`endif
  input logic                       rst,
  input logic                       scan_in,
  input logic                       win_vld,
  input logic [SAMPLE_W*N_TAPS-1:0] win_co,
  input logic [SAMPLE_W*N_TAPS-1:0] win_cr,
  input logic                       tap_vld,
  input logic [TAP_W*N_TAPS-1:0]    tap_co,
  input logic [TAP_W*N_TAPS-1:0]    tap_cr,
  input logic                       cfg_adapt,
  input logic [15:0]                cfg_modulus,
  input logic [4:0]                 cfg_error_shift
);

  // CLOCK
  // With the clock gates turned into enables (FREE_CLOCK), every step of the solver is one cycle.
`ifndef FREE_CLOCK
  logic clk;

  proof_clock u_clock (.clk);
`endif

  // TILES
  logic                     reference_sym_vld;
  logic [SYMBOL_W-1:0]      reference_sym;
  logic                     reference_grd_vld;
  logic [GRAD_W*N_TAPS-1:0] reference_grd_co;
  logic [GRAD_W*N_TAPS-1:0] reference_grd_cr;
  logic                     mutant_sym_vld;
  logic [SYMBOL_W-1:0]      mutant_sym;
  logic                     mutant_grd_vld;
  logic [GRAD_W*N_TAPS-1:0] mutant_grd_co;
  logic [GRAD_W*N_TAPS-1:0] mutant_grd_cr;

  mimo_tile reference (
    .clk, .rst, .scan_en(1'b0), .scan_in, .scan_out(),
    .win_vld, .win_co, .win_cr, .tap_vld, .tap_co, .tap_cr,
    .cfg_adapt, .cfg_modulus, .cfg_error_shift,
    .sym_vld (reference_sym_vld),
    .sym     (reference_sym),
    .grd_vld (reference_grd_vld),
    .grd_co  (reference_grd_co),
    .grd_cr  (reference_grd_cr)
  );

  mimo_tile_mutant mutant (
    .clk, .rst, .scan_en(1'b0), .scan_in, .scan_out(),
    .win_vld, .win_co, .win_cr, .tap_vld, .tap_co, .tap_cr,
    .cfg_adapt, .cfg_modulus, .cfg_error_shift,
    .sym_vld (mutant_sym_vld),
    .sym     (mutant_sym),
    .grd_vld (mutant_grd_vld),
    .grd_co  (mutant_grd_co),
    .grd_cr  (mutant_grd_cr)
  );

  // RESET SEEN
  // Registers of both copies power up apart, so nothing is claimed before the first edge that samples rst.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // FLUSHING RESET
  // Under FLUSHING_RESET, rst is held for the first 8 edges and never again, which loads every stage
  // of both copies from equal data. Every register but the symbol stage's is then equal outright, so
  // the solver can substitute one copy for the other under the multipliers. INDUCTION_STEP keeps the
  // induction after the flush, and a bounded run from reset covers the steps before it.
  logic [3:0] reset_edges = 4'd0;
  logic       flushed;

  assign flushed = reset_edges == 4'd8;

`ifdef FLUSHING_RESET
  always_ff @(posedge clk) begin
    if (rst && !flushed) begin
      reset_edges <= reset_edges + 4'd1;
    end
  end

  always_comb assume (rst == !flushed);
`ifdef INDUCTION_STEP
  always_comb assume (flushed);
`endif
`endif

  // OUTPUTS
  logic [10:3] valid;
  logic        outputs_hold;
  logic        invariants_hold;

  assign valid = reference.u_control.valid;

  always_comb begin
    outputs_hold = 1'b1;
    if (reset_seen) begin
      outputs_hold &= (mutant_sym_vld == reference_sym_vld);
      outputs_hold &= (mutant_grd_vld == reference_grd_vld);
      if (reference_sym_vld) begin
        outputs_hold &= (mutant_sym == reference_sym);
      end
      if (reference_grd_vld) begin
        outputs_hold &= (mutant_grd_co == reference_grd_co);
        outputs_hold &= (mutant_grd_cr == reference_grd_cr);
      end
    end
  end

  // INVARIANTS
  // Control, configuration, window and tap registers are equal once reset has been sampled. Each later
  // stage is equal while its own valid is high, because it loads from an equal stage whenever that
  // valid is set and the mutated gate only adds loads under a low valid. A search for a difference at
  // the outputs alone leaves these out (OUTPUTS_ONLY).
  always_comb begin
    invariants_hold = 1'b1;
`ifdef FLUSHING_RESET
    if (flushed) begin
      invariants_hold &= (mutant.u_control.valid == reference.u_control.valid);
      invariants_hold &= (mutant.adapt == reference.adapt);
      invariants_hold &= (mutant.modulus == reference.modulus);
      invariants_hold &= (mutant.error_shift == reference.error_shift);
      invariants_hold &= (mutant.u_filter.window_co == reference.u_filter.window_co);
      invariants_hold &= (mutant.u_filter.window_cr == reference.u_filter.window_cr);
      invariants_hold &= (mutant.u_filter.taps_co == reference.u_filter.taps_co);
      invariants_hold &= (mutant.u_filter.taps_cr == reference.u_filter.taps_cr);
      for (int t = 0; t < 2 * N_TAPS; t++) begin
        invariants_hold &= (mutant.u_filter.product_i[t] == reference.u_filter.product_i[t]);
        invariants_hold &= (mutant.u_filter.product_q[t] == reference.u_filter.product_q[t]);
      end
      invariants_hold &= (mutant.u_gradient.window_4 == reference.u_gradient.window_4);
      invariants_hold &= (mutant.u_filter.sum_i == reference.u_filter.sum_i);
      invariants_hold &= (mutant.u_filter.sum_q == reference.u_filter.sum_q);
      invariants_hold &= (mutant.u_gradient.window_5 == reference.u_gradient.window_5);
      if (valid[6]) begin
        invariants_hold &= (mutant.u_filter.symbol == reference.u_filter.symbol);
        invariants_hold &= (mutant.u_gradient.window_6 == reference.u_gradient.window_6);
      end
      invariants_hold &= (mutant.u_error.held_i == reference.u_error.held_i);
      invariants_hold &= (mutant.u_error.held_q == reference.u_error.held_q);
      invariants_hold &= (mutant.u_error.difference == reference.u_error.difference);
      invariants_hold &= (mutant.u_gradient.window_7 == reference.u_gradient.window_7);
      invariants_hold &= (mutant.u_error.product_i == reference.u_error.product_i);
      invariants_hold &= (mutant.u_error.product_q == reference.u_error.product_q);
      invariants_hold &= (mutant.u_gradient.window_8 == reference.u_gradient.window_8);
      invariants_hold &= (mutant.u_error.error == reference.u_error.error);
      invariants_hold &= (mutant.u_gradient.window_9 == reference.u_gradient.window_9);
      invariants_hold &= (mutant.u_gradient.gradient == reference.u_gradient.gradient);
    end
`else
    if (reset_seen) begin
      invariants_hold &= (mutant.u_control.valid == reference.u_control.valid);
      invariants_hold &= (mutant.adapt == reference.adapt);
      invariants_hold &= (mutant.modulus == reference.modulus);
      invariants_hold &= (mutant.error_shift == reference.error_shift);
      invariants_hold &= (mutant.u_filter.window_co == reference.u_filter.window_co);
      invariants_hold &= (mutant.u_filter.window_cr == reference.u_filter.window_cr);
      invariants_hold &= (mutant.u_filter.taps_co == reference.u_filter.taps_co);
      invariants_hold &= (mutant.u_filter.taps_cr == reference.u_filter.taps_cr);

      if (valid[4]) begin
        for (int t = 0; t < 2 * N_TAPS; t++) begin
          invariants_hold &= (mutant.u_filter.product_i[t] == reference.u_filter.product_i[t]);
          invariants_hold &= (mutant.u_filter.product_q[t] == reference.u_filter.product_q[t]);
        end
        invariants_hold &= (mutant.u_gradient.window_4 == reference.u_gradient.window_4);
      end

      if (valid[5]) begin
        invariants_hold &= (mutant.u_filter.sum_i == reference.u_filter.sum_i);
        invariants_hold &= (mutant.u_filter.sum_q == reference.u_filter.sum_q);
        invariants_hold &= (mutant.u_gradient.window_5 == reference.u_gradient.window_5);
      end

      if (valid[6]) begin
        invariants_hold &= (mutant.u_filter.symbol == reference.u_filter.symbol);
        invariants_hold &= (mutant.u_gradient.window_6 == reference.u_gradient.window_6);
      end

      if (valid[7]) begin
        invariants_hold &= (mutant.u_error.held_i == reference.u_error.held_i);
        invariants_hold &= (mutant.u_error.held_q == reference.u_error.held_q);
        invariants_hold &= (mutant.u_error.difference == reference.u_error.difference);
        invariants_hold &= (mutant.u_gradient.window_7 == reference.u_gradient.window_7);
      end

      if (valid[8]) begin
        invariants_hold &= (mutant.u_error.product_i == reference.u_error.product_i);
        invariants_hold &= (mutant.u_error.product_q == reference.u_error.product_q);
        invariants_hold &= (mutant.u_gradient.window_8 == reference.u_gradient.window_8);
      end

      if (valid[9]) begin
        invariants_hold &= (mutant.u_error.error == reference.u_error.error);
        invariants_hold &= (mutant.u_gradient.window_9 == reference.u_gradient.window_9);
      end

      if (valid[10]) begin
        invariants_hold &= (mutant.u_gradient.gradient == reference.u_gradient.gradient);
      end
    end
`endif
  end

  // PROPERTY
  // One property for all, so the prover proves the invariants together and not each on its own.
`ifdef OUTPUTS_ONLY
  always_comb assert (outputs_hold);
`else
  always_comb assert (outputs_hold && invariants_hold);
`endif

endmodule
