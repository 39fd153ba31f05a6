// Two gradient trees from the same state whose gradient valids differ only while core_reset is high.
module valid_reset_tree
  import mimo_pkg::*;
(
  input logic                                  core_reset_next,
  input logic                                  reference_grd_vld_next,
  input logic                                  mutant_grd_vld_next,
  input logic [COLUMNS-1:0][GRAD_W*N_TAPS-1:0] row1_co,
  input logic [COLUMNS-1:0][GRAD_W*N_TAPS-1:0] row1_cr,
  input logic [COLUMNS-1:0][GRAD_W*N_TAPS-1:0] row2_co,
  input logic [COLUMNS-1:0][GRAD_W*N_TAPS-1:0] row2_cr,
  input logic [3:0]                            cfg_mu_co,
  input logic [3:0]                            cfg_mu_cr,
  input logic                                  scan_en
);

  localparam int TOTAL_W = 8 + $clog2(2 * COLUMNS);

  // CLOCK
  logic clk;

  proof_clock u_clock (.clk);

  // DRIVERS
  // core_reset and both valids come from flip-flops and change only after a rising edge. The gradients
  // and the configuration may change in any step.
  logic core_reset;
  logic reference_grd_vld;
  logic mutant_grd_vld;

  always_ff @(posedge clk) begin
    core_reset <= core_reset_next;
    reference_grd_vld <= reference_grd_vld_next;
    mutant_grd_vld <= mutant_grd_vld_next;
  end

`ifndef FREE_VALID
  always_comb begin
    if (!core_reset) begin
      assume (reference_grd_vld == mutant_grd_vld);
    end
  end
`endif

  // TREES
  logic                                reference_step_vld;
  logic [TAPS_TOTAL-1:0][2*TOTAL_W-1:0] reference_step;
  logic                                mutant_step_vld;
  logic [TAPS_TOTAL-1:0][2*TOTAL_W-1:0] mutant_step;

  gradient_tree reference (
    .clk, .core_reset, .scan_en,
    .grd_vld  (reference_grd_vld),
    .row1_co, .row1_cr, .row2_co, .row2_cr, .cfg_mu_co, .cfg_mu_cr,
    .step_vld (reference_step_vld),
    .step     (reference_step)
  );

  gradient_tree mutant (
    .clk, .core_reset, .scan_en,
    .grd_vld  (mutant_grd_vld),
    .row1_co, .row1_cr, .row2_co, .row2_cr, .cfg_mu_co, .cfg_mu_cr,
    .step_vld (mutant_step_vld),
    .step     (mutant_step)
  );

  // STATE
  // One bit for each register of the tree, set while both copies hold the same value.
  localparam int PAIRS = COLUMNS / 2;

  logic [PAIRS-1:0][N_TAPS-1:0][1:0] pair_equal;
  logic [1:0][TAPS_TOTAL-1:0]        half_equal;
  logic [3:0]                        other_equal;
  logic                              state_equal;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar m = 0; m < N_TAPS; m++) begin : g_tap
      assign pair_equal[p][m][0] = reference.g_pair[p].g_tap[m].own_sum == mutant.g_pair[p].g_tap[m].own_sum;
      assign pair_equal[p][m][1] = reference.g_pair[p].g_tap[m].cross_sum == mutant.g_pair[p].g_tap[m].cross_sum;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar j = 0; j < TAPS_TOTAL; j++) begin : g_tap
      assign half_equal[h][j] = reference.g_half[h].g_tap[j].half_sum == mutant.g_half[h].g_tap[j].half_sum;
    end
  end

  assign other_equal[0] = reference.tree_vld == mutant.tree_vld;
  assign other_equal[1] = reference.mu_co_12 == mutant.mu_co_12;
  assign other_equal[2] = reference.mu_cr_12 == mutant.mu_cr_12;
  assign other_equal[3] = reference_step == mutant_step;
  assign state_equal = &pair_equal && &half_equal && &other_equal;

  // CLAIM
  // Both trees start from the same state, as the two designs do, and keep it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (state_equal);
    end
    assert (state_equal);
    assert (reference_step_vld == mutant_step_vld);
  end

  // REACHED STATES
  // A step that a gradient valid after a core reset brought, and valids that differ later on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (started && core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (reference_grd_vld != mutant_grd_vld && reset_seen);
    cover (reference_step_vld && reset_seen && !core_reset && reference.tree_vld == 3'b111);
  end

endmodule
