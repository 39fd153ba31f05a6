// PATTERN AND CHECK
// Included by the scan benches, which declare CHAINS, clk, scan_in and scan_out.
localparam int MAX_BITS = 8192;

bit sent [CHAINS][MAX_BITS];
bit seen [CHAINS][MAX_BITS];
int length [CHAINS];
int bits;
int failures = 0;

function automatic int mismatches(int chain, int lag);
  int count = 0;
  for (int cycle = lag; cycle < bits; cycle++) begin
    if (seen[chain][cycle] != sent[chain][cycle - lag]) begin
      count++;
    end
  end
  return count;
endfunction

// The pattern must tell the chain's length from its neighbours, or a chain
// one flop short or long would pass.
task automatic check_chain(int chain);
  int compared = bits - length[chain];
  int errors = mismatches(chain, length[chain]);
  int shorter = mismatches(chain, length[chain] - 1);
  int longer = mismatches(chain, length[chain] + 1);
  $display("SCAN chain %0d length %0d compared %0d mismatches %0d", chain, length[chain], compared, errors);
  if (errors == 0) begin
    if (shorter == 0 || longer == 0) begin
      $display("BENCH FAIL chain %0d: the pattern does not separate neighbouring lengths", chain);
      failures++;
    end
    return;
  end
  failures++;
  if (errors == compared) begin
    $display("BENCH FAIL chain %0d: every bit inverted at length %0d", chain, length[chain]);
    return;
  end
  for (int lag = 1; lag < bits - 64; lag++) begin
    int wrong = mismatches(chain, lag);
    if (wrong == 0) begin
      $display("BENCH FAIL chain %0d: the pattern emerges after %0d flip-flops, not %0d", chain, lag, length[chain]);
      return;
    end
    if (wrong == bits - lag) begin
      $display("BENCH FAIL chain %0d: the pattern emerges inverted after %0d flip-flops, not %0d", chain, lag,
               length[chain]);
      return;
    end
  end
  $display("BENCH FAIL chain %0d: the pattern does not emerge at any length", chain);
endtask

// LENGTHS
// +lengths=L0,L1,... gives every chain's length, chain 0 first.
function automatic bit read_lengths();
  string text;
  int chain = 0;
  int value = 0;
  if (!$value$plusargs("lengths=%s", text)) begin
    return 0;
  end
  for (int i = 0; i <= text.len(); i++) begin
    if (i == text.len() || text[i] == ",") begin
      if (chain >= CHAINS) begin
        return 0;
      end
      length[chain] = value;
      chain++;
      value = 0;
    end else if (text[i] >= "0" && text[i] <= "9") begin
      value = value * 10 + (text[i] - "0");
    end else begin
      return 0;
    end
  end
  return chain == CHAINS;
endfunction

initial begin
  int longest = 0;
  if (!read_lengths()) begin
    $display("BENCH FAIL +lengths does not give %0d chain lengths", CHAINS);
    $finish;
  end
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (length[chain] < 2) begin
      $display("BENCH FAIL chain %0d has length %0d", chain, length[chain]);
      $finish;
    end
    longest = length[chain] > longest ? length[chain] : longest;
  end
  bits = longest + 256;
  if (bits > MAX_BITS) begin
    $display("BENCH FAIL chains of %0d flip-flops exceed the bench's %0d bits", longest, MAX_BITS);
    $finish;
  end
  for (int chain = 0; chain < CHAINS; chain++) begin
    for (int cycle = 0; cycle < bits; cycle++) begin
      sent[chain][cycle] = 1'($urandom);
    end
  end

  // SHIFT
  // Each bit is applied after a falling edge and taken in at the next rising
  // edge. The output is sampled at the falling edge, before the next bit.
  for (int cycle = 0; cycle < bits; cycle++) begin
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycle] = scan_out[chain];
      scan_in[chain] = sent[chain][cycle];
    end
  end

  // VERDICT
  for (int chain = 0; chain < CHAINS; chain++) begin
    check_chain(chain);
  end
  $display("SCAN %0d chains, %0d bits shifted", CHAINS, bits);
  if (failures == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL %0d findings", failures);
  end
  $finish;
end
