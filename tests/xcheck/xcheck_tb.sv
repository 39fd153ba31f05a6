// Starts the top from an unknown state and checks that resets leave every control output known.
`timescale 1ps/1ps
module xcheck_tb;
  import mimo_pkg::*;

  localparam logic [2:0] RING_ID = 3'd5;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  // Both resets take effect at the 3rd edge, and the registers that they clear hold from the 4th.
  localparam int KNOWN_FROM_EDGE = 4;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end
  always #5000 ring_clk = !ring_clk;

  // PORTS
  // Every input but the resets is at a defined value from the start.
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_i_vld = 1'b0;
  logic [1:0] ring_i_cmd = 2'd0;
  logic [15:0] ring_i_addr = 16'd0;
  logic [31:0] ring_i_data = 32'd0;
  logic out_vld;
  logic [COLUMNS*SYMBOL_W-1:0] out_x;
  logic [COLUMNS*SYMBOL_W-1:0] out_y;
  logic ring_o_vld;
  logic [1:0] ring_o_cmd;
  logic [15:0] ring_o_addr;
  logic [31:0] ring_o_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  satinwood_mimo dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_vld      (1'b0),
    .in_x        ('0),
    .in_y        ('0),
    .out_vld     (out_vld),
    .out_x       (out_x),
    .out_y       (out_y),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_id     (RING_ID),
    .ring_i_vld  (ring_i_vld),
    .ring_i_cmd  (ring_i_cmd),
    .ring_i_addr (ring_i_addr),
    .ring_i_data (ring_i_data),
    .ring_o_vld  (ring_o_vld),
    .ring_o_cmd  (ring_o_cmd),
    .ring_o_addr (ring_o_addr),
    .ring_o_data (ring_o_data),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  int failures = 0;
  int clk_edges = 0;
  int ring_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;

  // RESETS AT THEIR MINIMUM LENGTH
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #200 rst_n = 1'b1;
  end
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #2000 ring_rst_n = 1'b1;
  end

  // CONTROL OUTPUTS
  // Sampled in the middle of each cycle of their own clock. Data outputs count
  // only while their valid is high.
  int core_first_known = -1;
  int data_first_known = -1;
  always @(negedge clk) begin
    if (clk_edges >= KNOWN_FROM_EDGE) begin
      if ($isunknown(out_vld) || $isunknown(scan_out)) begin
        $display("BENCH FAIL clk cycle %0d: out_vld %b scan_out %b", clk_edges, out_vld, scan_out);
        failures++;
      end else if (out_vld === 1'b1 && $isunknown({out_x, out_y})) begin
        $display("BENCH FAIL clk cycle %0d: unknown symbols with out_vld", clk_edges);
        failures++;
      end
    end
    if (core_first_known < 0 && !$isunknown({out_vld, scan_out})) begin
      core_first_known = clk_edges;
    end
    if (data_first_known < 0 && !$isunknown({out_x, out_y})) begin
      data_first_known = clk_edges;
    end
  end

  int ring_first_known = -1;
  always @(negedge ring_clk) begin
    if (ring_edges >= KNOWN_FROM_EDGE) begin
      if ($isunknown({ring_o_vld, ring_o_cmd})) begin
        $display("BENCH FAIL ring cycle %0d: ring_o_vld %b ring_o_cmd %b", ring_edges, ring_o_vld, ring_o_cmd);
        failures++;
      end else if (ring_o_vld === 1'b1 && $isunknown({ring_o_addr, ring_o_data})) begin
        $display("BENCH FAIL ring cycle %0d: unknown address or data with ring_o_vld", ring_edges);
        failures++;
      end
    end
    if (ring_first_known < 0 && !$isunknown({ring_o_vld, ring_o_cmd})) begin
      ring_first_known = ring_edges;
    end
  end

  // RING ACCESS
  // A word is driven for one ring cycle and leaves the node one cycle later.
  task automatic access(input logic [1:0] cmd, input logic [12:0] offset, input logic [31:0] data,
                        output logic [1:0] answer, output logic [31:0] answer_data);
    @(negedge ring_clk);
    ring_i_vld = 1'b1;
    ring_i_cmd = cmd;
    ring_i_addr = {RING_ID, offset};
    ring_i_data = data;
    @(negedge ring_clk);
    ring_i_vld = 1'b0;
    ring_i_cmd = 2'd0;
    ring_i_addr = 16'd0;
    ring_i_data = 32'd0;
    if (ring_o_vld !== 1'b1 || ring_o_addr !== {RING_ID, offset}) begin
      $display("BENCH FAIL word to 0x%03h did not leave the node: vld %b addr %h", offset, ring_o_vld, ring_o_addr);
      failures++;
    end
    answer = ring_o_cmd;
    answer_data = ring_o_data;
  endtask

  // SNAPSHOT READBACK
  // After both resets every accumulator holds the reset spike, which the
  // snapshot must return with no unknown bit.
  function automatic logic [31:0] spike(int tap);
    if (N_TAPS % 2 == 1) begin
      return tap == (N_TAPS - 1) / 2 ? 32'h0000_7F00 : 32'h0;
    end
    return (tap == N_TAPS / 2 - 1 || tap == N_TAPS / 2) ? 32'h0000_4000 : 32'h0;
  endfunction

  initial begin
    logic [1:0] answer;
    logic [31:0] data;
    int tries;
    wait (rst_n && ring_rst_n);
    repeat (6) @(posedge ring_clk);

    for (tries = 0; tries < 20; tries++) begin
      access(2'd0, 13'h011, 32'h0, answer, data);
      if (answer === 2'd2) begin
        break;
      end
      repeat (2) @(posedge ring_clk);
    end
    if (answer !== 2'd2) begin
      $display("BENCH FAIL SNAPSHOT not accepted after %0d tries, last answer %b", tries, answer);
      failures++;
    end

    for (int tap = 0; tap < TAPS_TOTAL; tap++) begin
      for (tries = 0; tries < 20; tries++) begin
        access(2'd1, 13'h200 + 13'(tap), 32'h0, answer, data);
        if (answer !== 2'd3) begin
          break;
        end
      end
      if (answer !== 2'd2 || $isunknown(data) || data !== spike(tap)) begin
        $display("BENCH FAIL TAP_READ[%0d]: answer %b data %h, expected %h", tap, answer, data, spike(tap));
        failures++;
      end else begin
        $display("XCHECK TAP_READ[%0d] = %h", tap, data);
      end
    end

    repeat (4) @(posedge ring_clk);
    $display("XCHECK clk outputs known from clk edge %0d, checked from %0d to %0d", core_first_known,
             KNOWN_FROM_EDGE, clk_edges);
    $display("XCHECK ring outputs known from ring edge %0d, checked from %0d to %0d", ring_first_known,
             KNOWN_FROM_EDGE, ring_edges);
    if (data_first_known < 0) begin
      $display("XCHECK out_x and out_y still hold unknown bits, with out_vld low");
    end else begin
      $display("XCHECK out_x and out_y known from clk edge %0d", data_first_known);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d findings", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
