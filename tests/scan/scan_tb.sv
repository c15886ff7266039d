`timescale 1ns/1ps

module scan_tb;

  localparam int MAX_CYCLES = 4096;

  // CLOCKS
  // Both clocks run at the 100 MHz of shift. The ring clock lags by a quarter
  // period, so that a ring flop in a core chain is not hidden by equal edges.
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #5.0 clk_core = ~clk_core;

  initial begin
    #2.5;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // DUT
  // The resets are held asserted. test_mode keeps the estimator reset off, the
  // clamps open and the estimator clock running, the chains have no reset, and
  // the reset synchronizers, which are not in any chain, stay known.
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [31:0] tx0_out_iq;
  logic        tx0_out_stb;
  logic [31:0] tx1_out_iq;
  logic        tx1_out_stb;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        pwr_ack;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  iqc dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .tx0_in_iq(32'd0),
    .tx0_in_stb(1'b0),
    .tx1_in_iq(32'd0),
    .tx1_in_stb(1'b0),
    .tx0_out_iq(tx0_out_iq),
    .tx0_out_stb(tx0_out_stb),
    .tx1_out_iq(tx1_out_iq),
    .tx1_out_stb(tx1_out_stb),
    .lb_iq(32'd0),
    .lb_stb(1'b0),
    .lb_chain(1'b0),
    .ring_in_data(8'd0),
    .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .pwr_req(1'b0),
    .pwr_ack(pwr_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STREAM
  logic [31:0] stream [MAX_CYCLES];
  int cycles;
  string stream_file, core_trace, ring_trace;
  int core_handle, ring_handle;
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  initial begin
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("core_trace=%s", core_trace) || !$value$plusargs("ring_trace=%s", ring_trace)) begin
      $display("ERROR plusargs stream, cycles, core_trace and ring_trace are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("ERROR %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stream_file, stream, 0, cycles - 1);
    core_handle = $fopen(core_trace, "w");
    ring_handle = $fopen(ring_trace, "w");
    if (core_handle == 0 || ring_handle == 0) begin
      $display("ERROR cannot write the traces");
      $finish;
    end
  end

  // SHIFT
  // At each falling edge the output is recorded and the next bit applied, so
  // the rising edge after record n captures stream bit n.
  initial begin
    #0.1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      $fdisplay(core_handle, "%0d %b", cycle, scan_out);
      if (cycle < cycles)
        scan_in[31:1] = stream[cycle][31:1];
    end
    core_done = 1'b1;
  end

  initial begin
    #0.1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk_ring);
      $fdisplay(ring_handle, "%0d %b", cycle, scan_out[0]);
      if (cycle < cycles)
        scan_in[0] = stream[cycle][0];
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    $fclose(core_handle);
    $fclose(ring_handle);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
