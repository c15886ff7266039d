`timescale 1ns/1ps

module clamp_tb;

  localparam logic [7:0] NODE_ID = 8'h15;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_STICKY = 12'h002;
  localparam logic [11:0] ADDR_CORR_CTRL = 12'h030;
  localparam logic [11:0] ADDR_SHADOW0 = 12'h040;
  localparam logic [11:0] ADDR_ACTIVE0 = 12'h050;
  localparam logic [11:0] ADDR_SHADOW1 = 12'h060;
  localparam logic [11:0] ADDR_ACTIVE1 = 12'h070;
  localparam int RING_TIMEOUT = 200;         // ring cycles
  localparam int ACK_TIMEOUT = 400;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  longint cycle = 0;

  always #0.5086 clk_core = ~clk_core;

  // The ring clock runs at 250 MHz, not 100 MHz, to shorten gate-level runs. Both
  // crossings are handshakes through synchronizers, so the ratio does not matter here.
  initial begin
    #1.3;
    forever #2.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // DUT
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

  // TX TRACE
  // Every cycle is written, strobe or not, so that the two runs are compared bit for bit.
  int trace = 0;

  always @(negedge clk_core) begin
    if (watch && trace != 0)
      $fdisplay(trace, "%0d %b %h %b %h", cycle, tx0_out_stb, tx0_out_iq, tx1_out_stb, tx1_out_iq);
  end

  // TX AND LOOPBACK TRAFFIC
  bit traffic = 1'b0;
  int slot = 0;
  logic [31:0] seed0 = 32'h2545f491;
  logic [31:0] seed1 = 32'h9e3779b9;
  logic [31:0] seed_lb = 32'h7f4a7c15;

  function automatic logic [31:0] next(input logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // I and Q within a quarter of full scale, so that coefficients show in the output.
  function automatic logic [31:0] sample(input logic [31:0] state);
    return {{3{state[28]}}, state[28:16], {3{state[12]}}, state[12:0]};
  endfunction

  always @(negedge clk_core) begin
    tx0_in_stb <= 1'b0;
    tx1_in_stb <= 1'b0;
    lb_stb <= 1'b0;
    if (traffic) begin
      if (slot % 8 == 0) begin
        seed0 <= next(seed0);
        tx0_in_iq <= sample(seed0);
        tx0_in_stb <= 1'b1;
      end
      if (slot % 8 == 3) begin
        seed1 <= next(seed1);
        tx1_in_iq <= sample(seed1);
        tx1_in_stb <= 1'b1;
      end
      if (slot == 21) begin
        seed_lb <= next(seed_lb);
        lb_iq <= sample(seed_lb);
        lb_chain <= seed_lb[0];
        lb_stb <= 1'b1;
      end
    end
    slot <= (slot + 1) % 40;
  end

  // RING RESPONSES
  logic [63:0] packet = '0;
  int bytes = 0;
  int responses = 0;
  logic [63:0] response = '0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      packet = {packet[55:0], ring_out_data};
      bytes++;
      if (bytes == 8) begin
        response = packet;
        responses++;
        bytes = 0;
      end
    end else begin
      bytes = 0;
    end
  end

  // RING ACCESS
  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] answer);
    logic [63:0] request = {NODE_ID, write ? 8'h01 : 8'h02, 4'h0, address, write ? data : 32'h0};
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
    answer = response[31:0];
    if (responses == earlier)
      fail($sformatf("no ring response to address %h", address));
    else if (response[63:32] !== {8'h00, (write ? 8'h81 : 8'h82), 4'h0, address})
      fail($sformatf("ring response %h to address %h", response, address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] answer;
    ring_access(1'b1, address, data, answer);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, data);
  endtask

  // COEFFICIENTS
  // Tap 0 (I and Q) and the DC term (I) of both chains are loaded, which changes
  // every output sample and keeps the ring traffic short. Gate-level runs are slow.
  int offsets [3] = '{0, 1, 14};            // from the bank base: tap 0 I, tap 0 Q, DC I

  function automatic logic [31:0] coefficient(input int chain, input int offset);
    return 32'(1200 - 900 * chain - 1700 * offset);
  endfunction

  task automatic load_and_swap();
    logic [31:0] data;
    for (int chain = 0; chain < 2; chain++)
      foreach (offsets[i])
        reg_write((chain == 0 ? ADDR_SHADOW0 : ADDR_SHADOW1) + 12'(offsets[i]), coefficient(chain, offsets[i]));
    reg_write(ADDR_CORR_CTRL, 32'h3);
    reg_read(ADDR_ACTIVE0, data);
    if (data !== coefficient(0, 0))
      fail($sformatf("chain 0 tap 0 I active %h, written %h", data, coefficient(0, 0)));
    reg_read(ADDR_ACTIVE1 + 12'd14, data);
    if (data !== coefficient(1, 14))
      fail($sformatf("chain 1 DC I active %h, written %h", data, coefficient(1, 14)));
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

  task automatic clamps_expected(input string when);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[2] !== 1'b1 || status[1:0] !== 2'd0)
      fail($sformatf("%s: STATUS %h, expected the estimator off with clamps on", when, status));
  endtask

  // SEQUENCE
  bit forced = 1'b0;
  string trace_name;

  initial begin
    logic [31:0] data;
    forced = $test$plusargs("force_x");
    if ($value$plusargs("trace=%s", trace_name))
      trace = $fopen(trace_name, "w");

    // Reset with clocks running.
    repeat (32) @(negedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    watch = 1'b1;
    traffic = 1'b1;

    // Estimator on, then off through the handshake.
    power(1'b1);
    power(1'b0);
    clamps_expected("after power-down");

    // Every estimator output unknown while a load and a swap go through the ring.
    if (forced) begin
      `include "clamp_force.svh"
      $display("%0d ns: estimator outputs forced unknown", longint'($realtime));
    end
    load_and_swap();
    reg_read(ADDR_STICKY, data);
    clamps_expected("before release");
    if (forced) begin
      `include "clamp_release.svh"
    end
    repeat (40) @(negedge clk_core);

    if (trace != 0)
      $fclose(trace);
    summary();
    $display("%0d unknown output samples, %0d errors, %0d ring responses", unknown_samples, errors, responses);
    if (unknown_samples == 0 && errors == 0)
      $display("CLAMP RUN PASS");
    else
      $display("CLAMP RUN FAIL");
    $finish;
  end

endmodule
