`timescale 1ns/1ps

package gating;

  // TESTBENCH STATE
  realtime clk_rise = -1.0;       // time of the last rising edge
  realtime ring_rise = -1.0;
  bit core_in_reset;              // the core domain's reset has reached every register
  bit ring_in_reset;
  bit quiet;                      // drained, so every gate must be closed

  // COUNTS PER GATE
  string names[$];
  int clk_edges[$];
  int ring_edges[$];
  int shared_edges[$];
  int other_edges[$];
  int quiet_cycles[$];
  int quiet_open[$];
  int reset_cycles[$];
  int reset_closed[$];
  int test_enabled[$];
  int traffic_open[$];            // open outside the reset and the quiet windows
  realtime first_quiet_open[$];
  realtime first_reset_closed[$];

  function automatic int enroll(string name);
    names.push_back(name);
    clk_edges.push_back(0);
    ring_edges.push_back(0);
    shared_edges.push_back(0);
    other_edges.push_back(0);
    quiet_cycles.push_back(0);
    quiet_open.push_back(0);
    reset_cycles.push_back(0);
    reset_closed.push_back(0);
    test_enabled.push_back(0);
    traffic_open.push_back(0);
    first_quiet_open.push_back(-1.0);
    first_reset_closed.push_back(-1.0);
    return names.size() - 1;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // VERDICT
  // Returns the number of misses, after printing each of them and a summary.
  function automatic int report(int expected_gates, int expected_exempt);
    int misses = 0;
    int exempt = 0;
    int core_gates = 0;
    int ring_gates = 0;
    int quiet_least = -1;
    int reset_least = -1;
    longint quiet_total = 0;
    longint reset_total = 0;
    int never_open = 0;
    int spares = 0;

    foreach (names[id]) begin
      string domain;
      string reasons = "";
      bit is_exempt;

      // A spare clock gate of the layout has its inputs tied and its output
      // open. It must see no clock edge at all, and it counts apart.
      if (contains(names[id], ".spare_")) begin
        spares++;
        if (clk_edges[id] + ring_edges[id] + other_edges[id] > 0) begin
          misses++;
          $display("GATING MISS %s (spare): %0d clk, %0d ring_clk, %0d other edges;", names[id],
                   clk_edges[id], ring_edges[id], other_edges[id]);
        end
        continue;
      end

      // The snapshot words' gate is told apart by its instance name alone, so
      // another gate under that name would escape the reset check. A renamed
      // snapshot gate fails loudly, as a gate closed in reset.
      is_exempt = contains(names[id], "u_gate_snapshot");
      exempt += is_exempt;

      if (clk_edges[id] > 0 && ring_edges[id] == 0 && other_edges[id] == 0) begin
        domain = "clk";
        core_gates++;
      end else if (ring_edges[id] > 0 && clk_edges[id] == 0 && other_edges[id] == 0) begin
        domain = "ring_clk";
        ring_gates++;
      end else begin
        domain = "none";
        reasons = {reasons, $sformatf(" no clock domain (%0d clk, %0d ring_clk, %0d other edges);",
                                      clk_edges[id], ring_edges[id], other_edges[id])};
      end

      if (quiet_cycles[id] == 0) begin
        reasons = {reasons, " never in a quiet window;"};
      end else if (quiet_open[id] > 0) begin
        reasons = {reasons, $sformatf(" open in %0d of %0d quiet cycles, first at %0.3f ns;",
                                      quiet_open[id], quiet_cycles[id], first_quiet_open[id])};
      end

      if (!is_exempt) begin
        if (reset_cycles[id] == 0) begin
          reasons = {reasons, " never in its domain's reset;"};
        end else if (reset_closed[id] > 0) begin
          reasons = {reasons, $sformatf(" closed in %0d of %0d reset cycles, first at %0.3f ns;",
                                        reset_closed[id], reset_cycles[id], first_reset_closed[id])};
        end
      end

      if (test_enabled[id] > 0) begin
        reasons = {reasons, $sformatf(" test enable high in %0d cycles;", test_enabled[id])};
      end

      if (reasons != "") begin
        misses++;
        $display("GATING MISS %s (%s):%s", names[id], domain, reasons);
      end

      // A gate that never opens with traffic is not a miss, but its
      // enable was never seen to change.
      if (traffic_open[id] == 0) begin
        never_open++;
        $display("GATING never open with traffic: %s", names[id]);
      end

      quiet_total += quiet_cycles[id];
      if (quiet_least < 0 || quiet_cycles[id] < quiet_least) quiet_least = quiet_cycles[id];
      if (!is_exempt) begin
        reset_total += reset_cycles[id];
        if (reset_least < 0 || reset_cycles[id] < reset_least) reset_least = reset_cycles[id];
      end
    end

    if (names.size() - spares != expected_gates) begin
      misses++;
      $display("GATING MISS %0d gates found, %0d expected", names.size() - spares, expected_gates);
    end
    if (exempt != expected_exempt) begin
      misses++;
      $display("GATING MISS %0d snapshot gates found, %0d expected", exempt, expected_exempt);
    end

    $display("GATING %0d gates: %0d on clk, %0d on ring_clk, %0d without reset; %0d spare gates",
             names.size() - spares, core_gates, ring_gates, exempt, spares);
    $display("GATING quiet cycles %0d, at least %0d a gate; reset cycles %0d, at least %0d a gate",
             quiet_total, quiet_least, reset_total, reset_least);
    $display("GATING %0d gates never open with traffic", never_open);
    return misses;
  endfunction

endpackage

// Samples one gate's enable at each rising edge of its clock.
module gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  int id;

  initial id = gating::enroll($sformatf("%m"));

  always @(posedge CLK) begin
    bit on_clk;
    bit on_ring;
    bit in_reset;

    on_clk = $realtime == gating::clk_rise;
    on_ring = $realtime == gating::ring_rise;

    // An edge of both clocks at once tells nothing of the domain.
    if (on_clk && on_ring) begin
      gating::shared_edges[id]++;
    end else if (on_clk || on_ring) begin
      if (on_clk) gating::clk_edges[id]++;
      if (on_ring) gating::ring_edges[id]++;
      in_reset = on_clk ? gating::core_in_reset : gating::ring_in_reset;

      if (gating::quiet) begin
        gating::quiet_cycles[id]++;
        if (ENA) begin
          if (gating::quiet_open[id] == 0) gating::first_quiet_open[id] = $realtime;
          gating::quiet_open[id]++;
        end
      end

      if (in_reset) begin
        gating::reset_cycles[id]++;
        if (!ENA) begin
          if (gating::reset_closed[id] == 0) gating::first_reset_closed[id] = $realtime;
          gating::reset_closed[id]++;
        end
      end

      if (ENA && !gating::quiet && !in_reset) gating::traffic_open[id]++;
      if (SE) gating::test_enabled[id]++;
    end else begin
      gating::other_edges[id]++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L gate_check u_gate_check (.CLK (CLK), .ENA (ENA), .SE (SE));
