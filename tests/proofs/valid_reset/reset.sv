// Reset control and input stage: the tiles' rst and win_vld from an asynchronous rst_n.
module valid_reset_control
  import mimo_pkg::*;
#(
  parameter int LOW_SAMPLES = 9,       // edges that sample each low rst_n
  parameter int TILE_CYCLES = 9        // claimed shortest tile reset
) (
  input logic                          rst_n,
  input logic                          ring_clk,
  input logic                          ring_rst_n,
  input logic                          in_vld,
  input logic [SAMPLES*SAMPLE_W-1:0]   in_x,
  input logic [SAMPLES*SAMPLE_W-1:0]   in_y,
  input logic                          scan_en
);

  // CLOCK
  logic clk;

  proof_clock u_clock (.clk);

  // UNITS
  logic               core_reset;
  logic [COLUMNS-1:0] tile_reset;
  logic               win_vld;

  reset_ctrl u_reset_ctrl (
    .clk, .ring_clk, .rst_n, .ring_rst_n,
    .core_reset, .tile_reset,
    .ring_reset      (),
    .core_reset_ring (),
    .ring_reset_core ()
  );

  input_stage u_input_stage (
    .clk, .core_reset, .scan_en, .in_vld, .in_x, .in_y, .win_vld,
    .win_x (),
    .win_y ()
  );

  // RST_N
  // rst_n may change in any step. A low pulse of 64 clk periods holds at least 63 rising edges strictly
  // inside it, and an edge at either end can resolve either way, which only lengthens the run of low
  // samples. Every run of low samples, the first one from power-up, is taken to be LOW_SAMPLES long at
  // least, which is weaker for any value up to 63. The counters stop at their limits to keep the
  // prover's frames few.
  logic [6:0] edges = '0;
  logic [6:0] low_run = '0;
  logic [3:0] samples;                 // rst_n at the last four edges, newest in bit 0

  always_ff @(posedge clk) begin
    if (edges < LOW_SAMPLES) begin
      edges <= edges + 7'd1;
    end
    if (rst_n) begin
      low_run <= '0;
    end else if (low_run < LOW_SAMPLES) begin
      low_run <= low_run + 7'd1;
    end
    samples <= {samples[2:0], rst_n};
  end

  always_comb begin
    if (!clk && (edges < LOW_SAMPLES || (low_run != 0 && low_run < LOW_SAMPLES))) begin
      assume (!rst_n);
    end
  end

  // START FROM ZEROS
`ifdef ZERO_START
  always_comb begin
    if (edges == 0) begin
      assume (!u_reset_ctrl.u_rst_sync.first_stage);
      assume (!u_reset_ctrl.u_rst_sync.sync_out);
      assume (!core_reset);
      assume (tile_reset == '0);
      assume (!u_input_stage.input_vld);
      assume (!win_vld);
    end
  end
`endif

  // TILE RESET RUNS
  logic                    core_reset_before;
  logic [COLUMNS-1:0][6:0] tile_run = '0;

  always_ff @(posedge clk) begin
    core_reset_before <= core_reset;
    for (int c = 0; c < COLUMNS; c++) begin
      if (!tile_reset[c]) begin
        tile_run[c] <= '0;
      end else if (tile_run[c] < TILE_CYCLES) begin
        tile_run[c] <= tile_run[c] + 7'd1;
      end
    end
  end

  // CLAIMS
  // From any state the column registers are core_reset one cycle later, and win_vld is low in every
  // cycle of rst. From the 4th edge on, each column register holds the inverted sample of rst_n from
  // three edges before, so a tile reset lasts exactly as many cycles as its run of low samples. A tile
  // reset that ends after the 4th cycle lasts TILE_CYCLES at least. Shorter ones can come only from the
  // power-up values of the four registers ahead of the tiles. From zeros there are none, the claims hold
  // from the first step, and both resets are high from the 3rd cycle on, where the tile's proof starts.
`ifdef ZERO_START
  localparam int FIRST_FALL = 0;
  localparam int FIRST_CYCLE = 0;
`else
  localparam int FIRST_FALL = 4;
  localparam int FIRST_CYCLE = 1;
`endif

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (edges >= 1) begin
        assert (tile_reset[c] == core_reset_before);
      end
      if (edges >= 4) begin
        assert (tile_reset[c] == !samples[3]);
      end
      if (edges >= FIRST_CYCLE) begin
`ifdef WINDOW_BY_CORE_RESET
        assert (!(core_reset && win_vld));
`else
        assert (!(tile_reset[c] && win_vld));
`endif
      end
      if (edges >= FIRST_FALL && !tile_reset[c] && tile_run[c] != 0) begin
        assert (tile_run[c] >= TILE_CYCLES);
      end
`ifdef ZERO_START
      if (edges >= 2 && edges < LOW_SAMPLES) begin
        assert (core_reset && tile_reset[c]);
      end
`endif
    end
  end

  // REACHED STATES
  // A later tile reset, with valid vectors before and after it.
  logic fell_once = 1'b0;

  always_ff @(posedge clk) begin
    if (edges >= LOW_SAMPLES && !tile_reset[0] && tile_run[0] != 0) begin
      fell_once <= 1'b1;
    end
  end

  always_comb begin
    cover (tile_run[0] == TILE_CYCLES && !tile_reset[0] && edges >= LOW_SAMPLES && fell_once);
    cover (win_vld && fell_once);
  end

endmodule
