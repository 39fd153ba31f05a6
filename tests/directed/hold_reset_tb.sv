// Directed test of HOLD_ON_SATURATION across a core reset and a ring reset.
`timescale 1ps/1ps
module hold_reset_tb;
  import mimo_pkg::*;

  localparam logic [2:0] RING_ID = 3'd5;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int POLL_LIMIT = 40;   // ring cycles

  localparam logic [1:0] CMD_WRITE     = 2'd0;
  localparam logic [1:0] CMD_READ      = 2'd1;
  localparam logic [1:0] CMD_ANSWERED  = 2'd2;
  localparam logic [1:0] CMD_NOT_READY = 2'd3;

  localparam logic [12:0] CTRL      = 13'h000;
  localparam logic [12:0] STATUS    = 13'h004;
  localparam logic [12:0] SNAPSHOT  = 13'h011;
  localparam logic [12:0] FLAGS     = 13'h012;
  localparam logic [12:0] TAP_WRITE = 13'h100;

  localparam logic [31:0] HOLD_ON_SATURATION = 32'h4;
  localparam logic [31:0] I_AT_LIMIT = 32'h0000_7FFF;

  localparam int CORE_RESET     = 0;
  localparam int CONFIG_PENDING = 1;
  localparam int ACTION_BUSY    = 2;
  localparam int SNAPSHOT_READY = 3;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end
  always #5000 ring_clk = !ring_clk;

  // DEVICE UNDER TEST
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

  task automatic fail(input string message);
    $display("BENCH FAIL %0t ps: %s", $time, message);
    failures++;
  endtask

  // CORE'S COPY OF THE BIT
  // White-box: the copy has no port. The interface specification says that a
  // core reset returns it to 0 ("Hold on saturation") and lists it among what
  // a core reset clears ("Resets"). It is checked in the middle of every clk
  // cycle from the 4th edge after rst_n falls, when the cleared registers
  // hold, to the 3rd edge after rst_n rises, when the core works again.
  wire copy_hold = dut.u_core_config.cfg_hold;
  logic copy_window = 1'b0;
  int copy_checks = 0;
  int copy_misses = 0;

  always @(negedge clk) begin
    if (copy_window) begin
      copy_checks++;
      if (copy_hold !== 1'b0) begin
        copy_misses++;
        if (copy_misses <= 3) begin
          fail($sformatf("core's copy of HOLD_ON_SATURATION reads %b in a core reset", copy_hold));
        end
      end
    end
  end

  // TRANSFER REGISTER'S BIT
  // White-box as well: the transfer register has no port, and its reset value
  // never reaches the core, since the register loads again at every transfer
  // start. The plan's table of ECO 2's registers ("ECO 2 on the spares") has
  // the ring reset clear the transfer bit. It is checked in the middle of
  // every ring_clk cycle from the 4th ring_clk edge after ring_rst_n falls to
  // the end of the ring reset.
  wire transfer_hold = dut.u_ring_node.config_xfer[39];
  int ring_edges_in_reset = 0;
  int transfer_checks = 0;
  int transfer_misses = 0;

  always @(posedge ring_clk) begin
    ring_edges_in_reset <= ring_rst_n ? 0 : ring_edges_in_reset + 1;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_edges_in_reset >= 4) begin
      transfer_checks++;
      if (transfer_hold !== 1'b0) begin
        transfer_misses++;
        if (transfer_misses <= 3) begin
          fail($sformatf("the transfer register's HOLD_ON_SATURATION bit reads %b in a ring reset", transfer_hold));
        end
      end
    end
  end

  task automatic core_reset_start();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    copy_window = 1'b1;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    copy_window = 1'b0;
  endtask

  // RING ACCESS
  // A word is driven from a falling ring_clk edge and leaves the node one cycle
  // later. A word answered not-ready is driven again in the next cycle, up to
  // the given number of tries.
  task automatic request(input logic [1:0] cmd, input logic [12:0] offset, input logic [31:0] data,
                         input int tries, output logic [31:0] answer_data, output int not_ready);
    logic [1:0] answer;
    not_ready = 0;
    @(negedge ring_clk);
    ring_i_vld = 1'b1;
    ring_i_cmd = cmd;
    ring_i_addr = {RING_ID, offset};
    ring_i_data = data;
    for (int attempt = 1; ; attempt++) begin
      @(negedge ring_clk);
      answer = ring_o_cmd;
      answer_data = ring_o_data;
      if (ring_o_vld !== 1'b1 || ring_o_addr !== {RING_ID, offset}) begin
        answer = 2'bxx;
        break;
      end
      if (answer !== CMD_NOT_READY || attempt >= tries) begin
        break;
      end
      not_ready++;
    end
    ring_i_vld = 1'b0;
    ring_i_cmd = 2'd0;
    ring_i_addr = 16'd0;
    ring_i_data = 32'd0;
    if (answer !== CMD_ANSWERED) begin
      fail($sformatf("%s of 0x%03h: answer %b after %0d not-ready", cmd == CMD_WRITE ? "write" : "read",
                     offset, answer, not_ready));
    end
  endtask

  task automatic write(input logic [12:0] offset, input logic [31:0] data);
    logic [31:0] unused;
    int not_ready;
    request(CMD_WRITE, offset, data, POLL_LIMIT, unused, not_ready);
  endtask

  task automatic read(input logic [12:0] offset, output logic [31:0] data);
    int not_ready;
    request(CMD_READ, offset, 32'h0, POLL_LIMIT, data, not_ready);
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      read(STATUS, status);
      if (status[bit_index] === value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never read %b, last 0x%02h", bit_index, value, status));
  endtask

  task automatic expect_ctrl(input logic [31:0] expected, input string when);
    logic [31:0] data;
    read(CTRL, data);
    if (data !== expected) begin
      fail($sformatf("CTRL reads 0x%0h %s, expected 0x%0h", data, when, expected));
    end
  endtask

  // White-box, as above. Called once CONFIG_PENDING reads 0, when the set
  // last sent is in force.
  task automatic expect_copy(input logic expected, input string when);
    if (copy_hold !== expected) begin
      fail($sformatf("core's copy of HOLD_ON_SATURATION is %b %s, expected %b", copy_hold, when, expected));
    end
  endtask

  // A TAP_WRITE of +32767 to tap 0 is a hit, and a snapshot after it copies
  // the saturation flag and HELD.
  task automatic hit_and_snapshot(output logic [1:0] flags);
    logic [31:0] data;
    write(TAP_WRITE, I_AT_LIMIT);
    wait_status(ACTION_BUSY, 1'b0);
    write(SNAPSHOT, 32'h0);
    wait_status(SNAPSHOT_READY, 1'b1);
    read(FLAGS, data);
    flags = data[1:0];
    if (data[31:2] !== '0) begin
      fail($sformatf("SNAPSHOT_FLAGS reads 0x%08h, bits 31:2 set", data));
    end
  endtask

  task automatic settle();
    wait_status(CORE_RESET, 1'b0);
    wait_status(CONFIG_PENDING, 1'b0);
  endtask

  // STIMULUS
  initial begin
    logic [31:0] data;
    logic [1:0] flags;
    int not_ready;
    int checks_before;

    // Both resets from power-up
    fork
      begin
        repeat (CORE_RESET_CYCLES + 8) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge ring_clk);
    settle();
    expect_ctrl(32'h0, "after both resets");

    // Hold armed, then a core reset
    write(CTRL, HOLD_ON_SATURATION);
    wait_status(CONFIG_PENDING, 1'b0);
    expect_ctrl(HOLD_ON_SATURATION, "after the write");
    expect_copy(1'b1, "with the set in force");

    checks_before = copy_checks;
    fork
      begin
        core_reset_start();
        repeat (CORE_RESET_CYCLES) @(posedge clk);
      end
      begin
        wait_status(CORE_RESET, 1'b1);
        expect_ctrl(HOLD_ON_SATURATION, "in the core reset");
      end
    join
    core_reset_end();
    $display("DIRECTED core reset with CTRL 0x4: copy checked at %0d clk cycles, %0d read 1",
             copy_checks - checks_before, copy_misses);

    // The resent set arms the hold again ("Core reset in mid-traffic")
    settle();
    expect_copy(1'b1, "once the resent set is in force");
    hit_and_snapshot(flags);
    $display("DIRECTED after the core reset, a hit: SNAPSHOT_FLAGS %b", flags);
    if (flags !== 2'b11) begin
      fail($sformatf("SNAPSHOT_FLAGS %b after a hit with the resent set in force, expected HELD 1 SATURATED 1", flags));
    end

    // Core reset while held, CTRL cleared in the reset and a hit retried from it
    // on. The copy and HELD clear in the reset, and the set resent after it has
    // the bit clear, so the hit finds the copy clear and HELD stays clear.
    checks_before = copy_checks;
    fork
      begin
        core_reset_start();
        repeat (CORE_RESET_CYCLES) @(posedge clk);
      end
      begin
        wait_status(CORE_RESET, 1'b1);
        write(CTRL, 32'h0);
      end
    join
    fork
      core_reset_end();
      request(CMD_WRITE, TAP_WRITE, I_AT_LIMIT, 4 * POLL_LIMIT, data, not_ready);
    join
    $display("DIRECTED core reset with CTRL cleared in it: copy checked at %0d clk cycles, %0d read 1 in all",
             copy_checks - checks_before, copy_misses);
    $display("DIRECTED TAP_WRITE accepted after %0d not-ready answers", not_ready);
    settle();
    wait_status(ACTION_BUSY, 1'b0);
    expect_copy(1'b0, "once the resent set is in force");
    write(SNAPSHOT, 32'h0);
    wait_status(SNAPSHOT_READY, 1'b1);
    read(FLAGS, data);
    $display("DIRECTED earliest hit after the core reset: SNAPSHOT_FLAGS %b", data[1:0]);
    if (data !== 32'h1) begin
      fail($sformatf("SNAPSHOT_FLAGS 0x%0h after the earliest hit, expected HELD 0 SATURATED 1", data));
    end

    // Ring reset against the transfer of a set with the bit set, from one ring
    // cycle before that transfer would start to two after it. ring_rst_n falls
    // at falling edge 2 + offset from here, and the write reaches the node at
    // the rising edge after falling edge 3. Whatever the core took before, the
    // first set after the ring reset carries the reset values, so the copy is
    // clear and a hit leaves HELD clear.
    for (int offset = -1; offset <= 2; offset++) begin
      fork
        begin
          repeat (2 + offset) @(negedge ring_clk);
          ring_rst_n = 1'b0;
        end
        begin
          repeat (2) @(negedge ring_clk);
          write(CTRL, HOLD_ON_SATURATION);
        end
      join
      repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      settle();
      expect_ctrl(32'h0, $sformatf("after the ring reset at offset %0d", offset));
      expect_copy(1'b0, $sformatf("after the ring reset at offset %0d", offset));
      hit_and_snapshot(flags);
      $display("DIRECTED ring reset at offset %0d, then a hit: SNAPSHOT_FLAGS %b", offset, flags);
      if (flags !== 2'b01) begin
        fail($sformatf("SNAPSHOT_FLAGS %b after a ring reset and a hit, expected HELD 0 SATURATED 1", flags));
      end
    end

    if (copy_checks == 0) begin
      fail("the core's copy was never checked in a core reset");
    end
    if (transfer_checks == 0) begin
      fail("the transfer register was never checked in a ring reset");
    end
    $display("DIRECTED transfer register checked at %0d ring_clk cycles of ring resets, %0d read 1",
             transfer_checks, transfer_misses);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d findings", failures);
      $display("BENCH FAIL %0d findings", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
