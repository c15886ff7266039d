`timescale 1ns/1ps

module xprop_tb;

  localparam logic [7:0] NODE_ID = 8'h15;
  localparam int RING_TIMEOUT = 200;         // ring cycles
  localparam int ACK_TIMEOUT = 400;
  localparam int RESET_CYCLES = 32;          // ring cycles, about 125 core cycles

  // Registers read after the reset, so that their state shows on ring_out_data:
  // STATUS, STICKY, LB_COUNTS, EST_COUNTS, UPDATES, ACTIVE0 tap 0 I and RING_DROPS.
  // Gate-level runs are slow, so the list is short.
  logic [11:0] after_reset [7] = '{12'h001, 12'h002, 12'h00D, 12'h00E, 12'h00F, 12'h050, 12'hFF1};

  // Registers that the estimator feeds, read while it is on.
  logic [11:0] estimator_on [3] = '{12'h001, 12'h002, 12'h00E};

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #0.5086 clk_core = ~clk_core;

  // The ring clock runs at 250 MHz, not 100 MHz, to shorten gate-level runs. Both
  // crossings are handshakes through synchronizers, so the ratio does not matter here.
  initial begin
    #1.3;
    forever #2.0 clk_ring = ~clk_ring;
  end

  // DUT
  // Every input is known from time zero. Only the registers start unknown.
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [31:0] tx0_in_iq = '0;
  logic        tx0_in_stb = 1'b0;
  logic [31:0] tx1_in_iq = '0;
  logic        tx1_in_stb = 1'b0;
  logic [31:0] tx0_out_iq;
  logic        tx0_out_stb;
  logic [31:0] tx1_out_iq;
  logic        tx1_out_stb;
  logic [31:0] lb_iq = '0;
  logic        lb_stb = 1'b0;
  logic        lb_chain = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        pwr_req = 1'b0;
  logic        pwr_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  iqc dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .tx0_in_iq(tx0_in_iq),
    .tx0_in_stb(tx0_in_stb),
    .tx1_in_iq(tx1_in_iq),
    .tx1_in_stb(tx1_in_stb),
    .tx0_out_iq(tx0_out_iq),
    .tx0_out_stb(tx0_out_stb),
    .tx1_out_iq(tx1_out_iq),
    .tx1_out_stb(tx1_out_stb),
    .lb_iq(lb_iq),
    .lb_stb(lb_stb),
    .lb_chain(lb_chain),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULT
  int errors = 0;
  bit watch = 1'b0;
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d ns: %s", longint'($realtime), message);
  endtask

  // UNKNOWN OUTPUTS
  // A line is printed when an output turns unknown or its unknown value changes.
  string names [8] = '{"tx0_out_iq", "tx0_out_stb", "tx1_out_iq", "tx1_out_stb",
                       "ring_out_data", "ring_out_valid", "pwr_ack", "scan_out[31:9]"};
  string shown [8];
  int unknowns [8];
  longint first_seen [8];
  int unknown_samples = 0;
  int printed = 0;

  task automatic look(input int index, input bit unknown, input string value);
    if (!unknown) begin
      shown[index] = "";
    end else begin
      if (unknowns[index] == 0)
        first_seen[index] = longint'($realtime);
      unknowns[index]++;
      unknown_samples++;
      if (value != shown[index] && printed < 50) begin
        printed++;
        $display("X %0d ns: %s = %s", longint'($realtime), names[index], value);
      end
      shown[index] = value;
    end
  endtask

  task automatic summary();
    foreach (names[i])
      if (unknowns[i] > 0)
        $display("%s unknown in %0d samples, first at %0d ns", names[i], unknowns[i], first_seen[i]);
  endtask

  always @(negedge clk_core) begin
    if (watch) begin
      look(0, $isunknown(tx0_out_iq), $sformatf("%h", tx0_out_iq));
      look(1, $isunknown(tx0_out_stb), $sformatf("%b", tx0_out_stb));
      look(2, $isunknown(tx1_out_iq), $sformatf("%h", tx1_out_iq));
      look(3, $isunknown(tx1_out_stb), $sformatf("%b", tx1_out_stb));
      look(4, $isunknown(ring_out_data), $sformatf("%h", ring_out_data));
      look(5, $isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      look(6, $isunknown(pwr_ack), $sformatf("%b", pwr_ack));
      // Each scan output follows the last flop of its chain, which may have
      // no reset. Only the PD_EST chains (9 to 31) are judged, while the
      // estimator is off and the clamps hold them.
      if (!pwr_req && !pwr_ack)
        look(7, $isunknown(scan_out[31:9]), $sformatf("%h", scan_out[31:9]));
    end
  end

  // TX AND LOOPBACK TRAFFIC
  // Strobes go on through the reset, when no port may accept them.
  int slot = 0;
  logic [31:0] seed = 32'h2545f491;

  always @(negedge clk_core) begin
    seed <= seed ^ (seed << 13) ^ (seed >> 7);
    tx0_in_stb <= (slot % 8 == 0);
    tx1_in_stb <= (slot % 8 == 5);
    lb_stb <= (slot == 17);
    tx0_in_iq <= seed;
    tx1_in_iq <= ~seed;
    lb_iq <= {seed[15:0], seed[31:16]};
    lb_chain <= seed[3];
    slot <= (slot + 1) % 40;
  end

  // RING RESPONSES
  logic [63:0] packet = '0;
  int bytes = 0;
  int responses = 0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      packet = {packet[55:0], ring_out_data};
      bytes++;
      if (bytes == 8) begin
        responses++;
        bytes = 0;
      end
    end else begin
      bytes = 0;
    end
  end

  task automatic reg_read(input logic [11:0] address);
    logic [63:0] request = {NODE_ID, 8'h02, 4'h0, address, 32'h0};
    int earlier = responses;
    int waited = 0;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk_ring);
      ring_in_data = request[63 - 8*i -: 8];
      ring_in_valid = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (responses == earlier && waited < RING_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    if (responses == earlier)
      fail($sformatf("no ring response to a read of %h", address));
  endtask

  // POWER HANDSHAKE
  task automatic power(input logic on);
    int waited = 0;
    @(negedge clk_ring);
    pwr_req = on;
    while (pwr_ack !== on && waited < ACK_TIMEOUT) begin
      @(negedge clk_ring);
      waited++;
    end
    if (pwr_ack !== on)
      fail($sformatf("pwr_ack not %b within %0d ring cycles", on, ACK_TIMEOUT));
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    watch = 1'b1;

    repeat (4) @(negedge clk_ring);
    foreach (after_reset[i])
      reg_read(after_reset[i]);

    // The estimator starts from its own reset.
    power(1'b1);
    foreach (estimator_on[i])
      reg_read(estimator_on[i]);
    repeat (100) @(negedge clk_core);
    power(1'b0);
    repeat (40) @(negedge clk_core);

    summary();
    $display("%0d unknown output samples, %0d errors, %0d ring responses", unknown_samples, errors, responses);
    if (unknown_samples == 0 && errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
