`timescale 1ps/1ps
module tb_ring_cfg;

  localparam logic [7:0] NODE = 8'h15;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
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

  iqc dut (.*);

  always #509 clk_core = !clk_core;
  always #5000 clk_ring = !clk_ring;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      $display("ERROR %0t: %s", $time, what);
      errors++;
    end
  endtask

  // RING MONITOR
  // Every eight consecutive valid output bytes form a packet, and a shorter
  // run is kept with its length. In forwarding mode every input byte must
  // leave exactly two edges later.
  int          ring_edge = 0;
  logic [63:0] out_packets [$];
  int          out_lengths [$];
  logic [63:0] run_bytes;
  int          run_length = 0;
  bit          forward_mode = 0;
  int          forward_expect_edge [$];
  logic [7:0]  forward_expect_data [$];
  int          forwarded_bytes = 0;

  always @(posedge clk_ring) begin
    ring_edge++;
    if (forward_mode && ring_in_valid) begin
      forward_expect_edge.push_back(ring_edge);
      forward_expect_data.push_back(ring_in_data);
    end
  end

  always @(negedge clk_ring) begin
    if (ring_out_valid) begin
      run_bytes = {run_bytes[55:0], ring_out_data};
      run_length++;
      if (run_length == 8) begin
        out_packets.push_back(run_bytes);
        out_lengths.push_back(8);
        run_length = 0;
      end
      if (forward_mode) begin
        if (forward_expect_edge.size() == 0) begin
          check(0, "forwarded byte that was never sent");
        end else begin
          int sent_edge;
          logic [7:0] sent_data;
          sent_edge = forward_expect_edge.pop_front();
          sent_data = forward_expect_data.pop_front();
          check(ring_edge == sent_edge + 2 && ring_out_data == sent_data,
                $sformatf("forwarded byte %h after %0d edges, expected %h after 2", ring_out_data, ring_edge - sent_edge, sent_data));
          forwarded_bytes++;
        end
      end
    end else if (run_length != 0) begin
      out_packets.push_back(run_bytes << (8 * (8 - run_length)));
      out_lengths.push_back(run_length);
      run_length = 0;
    end
  end

  // RING MASTER
  task automatic send_bytes(input logic [63:0] packet, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = packet[63 - 8*i -: 8];
    end
  endtask

  task automatic idle_ring(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
    end
  endtask

  function automatic logic [63:0] request(input logic [7:0] opcode, input logic [11:0] addr, input logic [31:0] data);
    return {NODE, opcode, 4'd0, addr, data};
  endfunction

  // Waits for the next output run and returns it.
  task automatic get_packet(output logic [63:0] packet, output int length, input string label);
    int waited;
    waited = 0;
    while (out_packets.size() == 0 && waited < 200) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      waited++;
    end
    if (out_packets.size() == 0) begin
      check(0, {label, ": no response"});
      packet = '0;
      length = 0;
    end else begin
      packet = out_packets.pop_front();
      length = out_lengths.pop_front();
    end
  endtask

  task automatic access(input logic [7:0] opcode, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] result, output bit error, input string label);
    logic [63:0] response;
    int length;
    send_bytes(request(opcode, addr, data), 8);
    idle_ring(1);
    get_packet(response, length, label);
    check(length == 8, $sformatf("%s: response of %0d bytes", label, length));
    check(response[63:56] == 8'h00, $sformatf("%s: response to node %h", label, response[63:56]));
    check(response[47:32] == {4'd0, addr}, $sformatf("%s: response address %h", label, response[47:32]));
    check((response[55:48] & 8'hBF) == (opcode | 8'h80), $sformatf("%s: response opcode %h", label, response[55:48]));
    error = response[54];
    result = response[31:0];
    if (error) check(result == 32'd0, $sformatf("%s: error response carries data %h", label, result));
    else if (opcode == 8'h01) check(result == data, $sformatf("%s: write response data %h", label, result));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] result;
    bit error;
    access(8'h01, addr, data, result, error, $sformatf("write %h", addr));
    check(!error, $sformatf("write %h: error response", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    access(8'h02, addr, 32'd0, data, error, $sformatf("read %h", addr));
    check(!error, $sformatf("read %h: error response", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string label);
    logic [31:0] data;
    reg_read(addr, data);
    check(data == want, $sformatf("%s: %h reads %h, expected %h", label, addr, data, want));
  endtask

  task automatic expect_error(input logic [7:0] opcode, input logic [11:0] addr, input logic [31:0] data, input string label);
    logic [31:0] result;
    bit error;
    access(opcode, addr, data, result, error, label);
    check(error, {label, ": no error response"});
  endtask

  // TX DRIVER AND CHECKER
  // Samples every 8 cycles on both chains while tx_run is set. The expected
  // outputs use the coefficients that the testbench loaded last.
  bit          tx_run = 0;
  int          tx_sent = 0;
  int          tx_checked = 0;
  int          tb_coef_i [2][8];
  int          tx_hist_i [2][7];
  int          tx_hist_q [2][7];
  int          tb_coef_q [2][8];
  int          core_edge = 0;
  int          tx_phase = 0;
  int          last_accept [2] = '{-100, -100};
  bit          force_stb [2] = '{0, 0};
  int          strobe_drops = 0;
  int          tx_expect_edge [2][$];
  logic [31:0] tx_expect_iq [2][$];

  function automatic int sat16(input longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return int'(v);
  endfunction

  function automatic logic [31:0] corrected(input int chain);
    longint acc_i;
    longint acc_q;
    acc_i = longint'(tx_hist_i[chain][0]) * 131072 + longint'(tb_coef_i[chain][7]) * 32768 + 65536;
    acc_q = longint'(tx_hist_q[chain][0]) * 131072 + longint'(tb_coef_q[chain][7]) * 32768 + 65536;
    for (int k = 0; k < 7; k++) begin
      acc_i += longint'(tb_coef_i[chain][k]) * tx_hist_i[chain][k] + longint'(tb_coef_q[chain][k]) * tx_hist_q[chain][k];
      acc_q += longint'(tb_coef_q[chain][k]) * tx_hist_i[chain][k] - longint'(tb_coef_i[chain][k]) * tx_hist_q[chain][k];
    end
    return {16'(sat16(acc_i >>> 17)), 16'(sat16(acc_q >>> 17))};
  endfunction

  task automatic clear_tx_history();
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 7; k++) begin
        tx_hist_i[c][k] = 0;
        tx_hist_q[c][k] = 0;
      end
      last_accept[c] = -100;
    end
  endtask

  always @(posedge clk_core) begin
    core_edge++;
    for (int c = 0; c < 2; c++) begin
      logic stb;
      logic [31:0] iq;
      stb = (c == 0) ? tx0_in_stb : tx1_in_stb;
      iq = (c == 0) ? tx0_in_iq : tx1_in_iq;
      if (stb && core_edge - last_accept[c] < 8) begin
        strobe_drops++;
      end else if (stb) begin
        last_accept[c] = core_edge;
        for (int k = 6; k > 0; k--) begin
          tx_hist_i[c][k] = tx_hist_i[c][k-1];
          tx_hist_q[c][k] = tx_hist_q[c][k-1];
        end
        tx_hist_i[c][0] = int'($signed(iq[31:16]));
        tx_hist_q[c][0] = int'($signed(iq[15:0]));
        tx_expect_edge[c].push_back(core_edge + 12);
        tx_expect_iq[c].push_back(corrected(c));
      end
    end
  end

  always @(negedge clk_core) begin
    for (int c = 0; c < 2; c++) begin
      logic stb;
      logic [31:0] iq;
      stb = (c == 0) ? tx0_out_stb : tx1_out_stb;
      iq = (c == 0) ? tx0_out_iq : tx1_out_iq;
      if (stb) begin
        if (tx_expect_edge[c].size() == 0) begin
          check(0, $sformatf("chain %0d: output without a sample", c));
        end else begin
          int want_edge;
          logic [31:0] want_iq;
          want_edge = tx_expect_edge[c].pop_front();
          want_iq = tx_expect_iq[c].pop_front();
          check(want_edge == core_edge && want_iq == iq,
                $sformatf("chain %0d: output %h at edge %0d, expected %h at %0d", c, iq, core_edge, want_iq, want_edge));
          tx_checked++;
        end
      end else if (tx_expect_edge[c].size() != 0 && tx_expect_edge[c][0] <= core_edge) begin
        check(0, $sformatf("chain %0d: output missing at edge %0d", c, tx_expect_edge[c][0]));
        void'(tx_expect_edge[c].pop_front());
        void'(tx_expect_iq[c].pop_front());
      end
    end
    tx_phase = (tx_phase + 1) % 8;
    tx0_in_stb = (tx_run && (tx_phase == 0)) || force_stb[0];
    tx1_in_stb = (tx_run && (tx_phase == 0)) || force_stb[1];
    force_stb = '{0, 0};
    tx0_in_iq = {16'($urandom_range(0, 65535)), 16'($urandom_range(0, 65535))};
    tx1_in_iq = {16'($urandom_range(0, 65535)), 16'($urandom_range(0, 65535))};
  end

  task automatic stop_tx();
    tx_run = 0;
    repeat (20) @(posedge clk_core);
    check(tx_expect_edge[0].size() == 0 && tx_expect_edge[1].size() == 0, "TX outputs outstanding");
  endtask

  // Loads the shadow bank of one chain through the ring and requests a swap.
  // TX is stopped, so the swap applies to the first sample after it.
  task automatic load_coefficients(input int chain, input int seed);
    for (int k = 0; k < 8; k++) begin
      tb_coef_i[chain][k] = ((seed * 7919 + k * 1237) % 20000) - 10000;
      tb_coef_q[chain][k] = ((seed * 104729 + k * 3571) % 20000) - 10000;
      reg_write(12'h040 + 12'(32 * chain + 2 * k), 32'(tb_coef_i[chain][k]));
      reg_write(12'h041 + 12'(32 * chain + 2 * k), 32'(tb_coef_q[chain][k]));
    end
    for (int k = 0; k < 8; k++) begin
      expect_read(12'h040 + 12'(32 * chain + 2 * k), 32'(tb_coef_i[chain][k]), "shadow I");
    end
    reg_write(12'h030, 32'(1 << chain));
  endtask

  task automatic check_active(input int chain, input string label);
    for (int k = 0; k < 8; k++) begin
      expect_read(12'h050 + 12'(32 * chain + 2 * k), 32'(tb_coef_i[chain][k]), {label, ", active I"});
      expect_read(12'h051 + 12'(32 * chain + 2 * k), 32'(tb_coef_q[chain][k]), {label, ", active Q"});
    end
  endtask

  task automatic reset_tb_coefficients();
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 8; k++) begin
        tb_coef_i[c][k] = 0;
        tb_coef_q[c][k] = 0;
      end
    end
  endtask

  // REGISTER TABLE
  // Address, writable mask and reset value of every plain RW register.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] mask;
    logic [31:0] reset;
    bit          signed_field;
  } reg_entry;

  reg_entry rw_regs [$];

  task automatic build_table();
    rw_regs.push_back('{12'h003, 32'h7, 32'd0, 0});
    rw_regs.push_back('{12'h004, 32'h3FF, 32'd64, 0});
    rw_regs.push_back('{12'h005, 32'h3FFFF, 32'd261632, 0});
    rw_regs.push_back('{12'h006, 32'hFFFF, 32'd64, 0});
    rw_regs.push_back('{12'h007, 32'hFFFF, 32'd2048, 0});
    rw_regs.push_back('{12'h008, 32'hFFFF, 32'd256, 0});
    rw_regs.push_back('{12'h009, 32'h7, 32'd2, 0});
    rw_regs.push_back('{12'h00A, 32'h3FFFFFF, 32'd64, 0});
    rw_regs.push_back('{12'h00B, 32'h3FFFFFF, 32'd1024, 0});
    rw_regs.push_back('{12'h00C, 32'hFFFFFFFF, 32'd8192, 0});
    for (int a = 12'h010; a <= 12'h023; a++) rw_regs.push_back('{12'(a), 32'hFFFF, 32'd0, 1});
    for (int a = 12'h024; a <= 12'h02B; a++) rw_regs.push_back('{12'(a), 32'h3FFFF, 32'd0, 1});
  endtask

  function automatic logic [31:0] field_value(input reg_entry r, input logic [31:0] written);
    logic [31:0] v;
    v = written & r.mask;
    if (r.signed_field) begin
      if (r.mask == 32'hFFFF) v = 32'($signed(v[15:0]));
      else v = 32'($signed(v[17:0]));
    end
    return v;
  endfunction

  // Values in range for the registers that check their value.
  function automatic logic [31:0] legal_value(input reg_entry r, input logic [31:0] v);
    if (r.addr == 12'h004) return 32'(2 + (v % 999));
    if (r.addr == 12'h008) return 32'(32 + (v % 60000));
    return v;
  endfunction

  // SEQUENCE
  logic [31:0] data;
  logic [31:0] saved [int];
  logic [63:0] packet;
  int          length;

  initial begin
    build_table();
    reset_tb_coefficients();
    clear_tx_history();
    #30000;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    idle_ring(4);

    // Reset values and plain reads.
    expect_read(12'h000, 32'h49514301, "ID");
    expect_read(12'h001, 32'h0000000C, "STATUS after reset");
    expect_read(12'h002, 32'd0, "STICKY after reset");
    foreach (rw_regs[i]) expect_read(rw_regs[i].addr, rw_regs[i].reset, "reset value");
    for (int a = 12'h00D; a <= 12'h00F; a++) expect_read(12'(a), 32'd0, "counter after reset");
    for (int a = 12'h040; a <= 12'h07F; a++) expect_read(12'(a), 32'd0, "coefficient after reset");
    expect_read(12'h030, 32'd0, "CORR_CTRL reads 0");
    for (int a = 12'hFF0; a <= 12'hFF2; a++) expect_read(12'(a), 32'd0, "ring counter after reset");

    // Write and read back every RW register.
    foreach (rw_regs[i]) begin
      data = legal_value(rw_regs[i], $urandom());
      reg_write(rw_regs[i].addr, data);
      saved[i] = field_value(rw_regs[i], data);
    end
    foreach (rw_regs[i]) expect_read(rw_regs[i].addr, saved[i], "read back");

    // The estimator's configuration bus carries the written values.
    check(dut.cfg_delay == saved[1][9:0] && dut.cfg_sqrt_lambda == saved[2][17:0] && dut.cfg_e_min == saved[9],
          "configuration bus");
    check(dut.cfg_align_taps[31:16] == saved[10][15:0] && dut.cfg_align_taps[15:0] == saved[11][15:0]
          && dut.cfg_align_taps[255:240] == saved[24][15:0], "alignment tap packing");
    check(dut.cfg_c_tap[35:18] == saved[30][17:0] && dut.cfg_c_dc[71:54] == saved[36][17:0], "c_tap and c_dc packing");

    // Error responses, and nothing changes.
    expect_error(8'h01, 12'h000, 32'h1, "write ID");
    expect_error(8'h01, 12'h001, 32'h1, "write STATUS");
    expect_error(8'h01, 12'h00F, 32'h1, "write UPDATES");
    expect_error(8'h01, 12'h050, 32'h1, "write ACTIVE0");
    expect_error(8'h02, 12'h031, 32'h0, "read unmapped 0x031");
    expect_error(8'h02, 12'h080, 32'h0, "read unmapped 0x080");
    expect_error(8'h01, 12'h7FF, 32'h0, "write unmapped 0x7FF");
    expect_error(8'h03, 12'h004, 32'h0, "unknown opcode");
    expect_error(8'h01, 12'h004, 32'd1, "DELAY below range");
    expect_error(8'h01, 12'h004, 32'd1001, "DELAY above range");
    expect_error(8'h01, 12'h008, 32'd31, "BS_PERIOD below range");
    expect_error(8'h01, 12'hFF0, 32'd5, "write RING_RESET_ERRS");
    expect_error(8'h02, 12'hFF3, 32'd0, "read unmapped 0xFF3");
    begin
      logic [31:0] result;
      bit error;
      send_bytes({NODE, 8'h02, 8'h10, 8'h04, 32'd0}, 8);
      idle_ring(1);
      get_packet(packet, length, "address bits 7:4");
      check(packet[54] == 1'b1 && packet[47:40] == 8'h10, "address byte with bits 7:4 set gets an error");
    end
    expect_read(12'h004, saved[1], "DELAY unchanged after errors");
    expect_read(12'h008, saved[5], "BS_PERIOD unchanged after errors");

    // Forwarding with a fixed latency, back to back and with gaps.
    forward_mode = 1;
    send_bytes(64'h3301020304050607, 8);
    send_bytes(64'h0081000000000000, 8);
    idle_ring(3);
    send_bytes(64'h16AABBCCDDEEFF00, 8);
    idle_ring(5);
    forward_mode = 0;
    check(forwarded_bytes == 24, $sformatf("forwarded %0d bytes, expected 24", forwarded_bytes));
    check(out_packets.size() == 3, $sformatf("%0d forwarded packets, expected 3", out_packets.size()));
    out_packets.delete();
    out_lengths.delete();

    // A response waits for a gap, and a packet that arrives while it is sent is dropped.
    send_bytes(request(8'h02, 12'h000, 32'd0), 8);
    for (int i = 0; i < 3; i++) send_bytes(64'h4411223344556677, 8);
    idle_ring(1);
    send_bytes(64'h4511223344556677, 8);
    idle_ring(12);
    check(out_packets.size() == 4, $sformatf("%0d runs, expected 3 forwarded and the response", out_packets.size()));
    for (int i = 0; i < 3 && out_packets.size() != 0; i++) check(out_packets.pop_front() == 64'h4411223344556677, "forwarded packet");
    if (out_packets.size() != 0) check(out_packets.pop_front() == 64'h0082000049514301, "delayed response");
    out_packets.delete();
    out_lengths.delete();
    expect_read(12'hFF1, 32'd1, "RING_DROPS after a packet met the response");

    // A second request while the first is executed is dropped without a response.
    send_bytes(request(8'h02, 12'h000, 32'd0), 8);
    send_bytes(request(8'h02, 12'h001, 32'd0), 8);
    idle_ring(30);
    check(out_packets.size() == 1, $sformatf("%0d responses, expected 1", out_packets.size()));
    out_packets.delete();
    out_lengths.delete();
    expect_read(12'hFF1, 32'd2, "RING_DROPS after a second request");

    // A gap inside a packet cuts it.
    send_bytes(request(8'h01, 12'h004, 32'd77), 5);
    idle_ring(20);
    check(out_packets.size() == 0, "no response to a cut packet");
    expect_read(12'hFF2, 32'd1, "RING_FRAME_ERRS");
    expect_read(12'h004, saved[1], "cut write changed nothing");

    // Coefficients through the ring and bit-exact TX on both chains.
    load_coefficients(0, 3);
    load_coefficients(1, 11);
    expect_read(12'h001, 32'h0000000C, "STATUS with two swaps waiting for a sample");
    tx_run = 1;
    repeat (400) @(posedge clk_core);
    stop_tx();
    expect_read(12'h001, 32'h0000003C, "STATUS after two swaps");
    check_active(0, "chain 0");
    check_active(1, "chain 1");

    // Strobe error sets its sticky bit, cleared by writing 1.
    @(posedge clk_core);
    force_stb[1] = 1;
    @(posedge clk_core);
    @(posedge clk_core);
    @(posedge clk_core);
    force_stb[1] = 1;
    repeat (20) @(posedge clk_core);
    check(strobe_drops == 1, $sformatf("%0d strobes dropped, expected 1", strobe_drops));
    expect_read(12'h002, 32'h2, "STICKY after a chain 1 strobe error");
    reg_write(12'h002, 32'h2);
    expect_read(12'h002, 32'h0, "STICKY cleared");

    // Estimator power-up through the pins. The stand-in stays clamped until
    // then, and its script afterwards drives events, a load and a swap.
    expect_read(12'h001, 32'h0000003C, "STATUS with the estimator off");
    reg_write(12'h003, 32'h1);
    pwr_req = 1'b1;
    begin
      int waited;
      waited = 0;
      while (!pwr_ack && waited < 1000) begin
        @(posedge clk_ring);
        waited++;
      end
    end
    check(pwr_ack, "pwr_ack after power-up");
    idle_ring(60);
    expect_read(12'h001, 32'h0000003A, "STATUS with the estimator swap waiting for a sample");
    expect_read(12'h002, 32'h3F0, "STICKY from estimator events");
    expect_read(12'h00D, 32'h00010002, "LB_COUNTS");
    expect_read(12'h00E, 32'h00010002, "EST_COUNTS");
    expect_read(12'h00F, 32'h3, "UPDATES");
    for (int k = 0; k < 8; k++) begin
      tb_coef_i[1][k] = 200 + k;
      tb_coef_q[1][k] = -(200 + k);
    end
    tx_run = 1;
    repeat (100) @(posedge clk_core);
    stop_tx();
    expect_read(12'h001, 32'h0000001A, "STATUS after the estimator load on chain 1");
    check_active(1, "estimator load");

    // Ring reset alone while TX runs: power, registers and outputs are untouched.
    tx_run = 1;
    send_bytes(request(8'h02, 12'h000, 32'd0), 3);
    rst_ring_n = 1'b0;
    send_bytes(64'h0000000000000000, 5);
    idle_ring(2);
    send_bytes(64'h1516171819202122, 4);
    rst_ring_n = 1'b1;
    send_bytes(64'h2324252627282930, 6);
    idle_ring(1);
    check(out_packets.size() == 0, "nothing sent after a ring reset in mid-packet");
    check(pwr_ack === 1'b1 && dut.pwr_state == 2'd2, "power state kept through a ring reset");
    expect_read(12'h004, saved[1], "register kept through a ring reset");
    expect_read(12'hFF1, 32'd0, "ring counters cleared by a ring reset");
    stop_tx();

    // Request in the first ring cycle after a ring reset.
    rst_ring_n = 1'b0;
    idle_ring(3);
    rst_ring_n = 1'b1;
    @(negedge dut.rst_ring);
    expect_read(12'h000, 32'h49514301, "first cycle after a ring reset");

    // Core reset alone in mid-traffic: error responses while it lasts.
    send_bytes(request(8'h02, 12'h004, 32'd0), 8);
    @(negedge clk_ring);
    rst_core_n = 1'b0;
    ring_in_valid = 1'b0;
    idle_ring(1);
    get_packet(packet, length, "request held when the core reset asserts");
    check(packet[54] == 1'b1, "held request answered with an error");
    expect_error(8'h01, 12'h004, 32'd99, "write in core reset");
    expect_error(8'h02, 12'h000, 32'd0, "read in core reset");
    expect_read(12'hFF0, 32'd3, "RING_RESET_ERRS during the core reset");
    check(pwr_ack === 1'b0, "pwr_ack low in core reset");
    rst_core_n = 1'b1;
    expect_read(12'h004, 32'd64, "first access after the core reset");
    expect_read(12'hFF0, 32'd3, "RING_RESET_ERRS kept");
    // The estimator is powering up again and may already write the shadow
    // bank of chain 0, so that bank is left out.
    for (int a = 12'h050; a <= 12'h07F; a++) expect_read(12'(a), 32'd0, "coefficients cleared by a core reset");
    reset_tb_coefficients();
    clear_tx_history();
    begin
      int waited;
      waited = 0;
      while (!pwr_ack && waited < 1000) begin
        @(posedge clk_ring);
        waited++;
      end
    end
    check(pwr_ack === 1'b1, "power-up after a core reset with pwr_req high");
    // The stand-in runs its script again, now on chain 0.
    idle_ring(60);
    for (int k = 0; k < 8; k++) begin
      tb_coef_i[0][k] = 200 + k;
      tb_coef_q[0][k] = -(200 + k);
    end
    tx_run = 1;
    repeat (200) @(posedge clk_core);
    stop_tx();

    // A core reset shorter than a ring cycle while a write request is held.
    // The core must not act on the request it still sees after its reset.
    send_bytes(request(8'h01, 12'h004, 32'd500), 8);
    idle_ring(1);
    @(posedge dut.hs_req);
    #200;
    rst_core_n = 1'b0;
    #1500;
    rst_core_n = 1'b1;
    get_packet(packet, length, "request held through a short core reset");
    check(packet[54] == 1'b1, "request held through a short core reset answered with an error");
    expect_read(12'h004, 32'd64, "held request not executed after a short core reset");
    expect_read(12'hFF0, 32'd4, "RING_RESET_ERRS after a short core reset");
    // The estimator powers up again and its script loads chain 0, with the
    // swap left waiting because TX is stopped.
    while (!pwr_ack) @(posedge clk_ring);
    idle_ring(60);

    // Power-down: clamps on before the acknowledge falls.
    pwr_req = 1'b0;
    while (pwr_ack) @(posedge clk_core);
    check(dut.iso_en === 1'b1, "clamps on when pwr_ack falls");
    expect_read(12'h001, 32'h0000000C, "STATUS with the estimator off again");

    $display("ring: %0d forwarded bytes, %0d TX samples checked, %0d checks, %0d errors", forwarded_bytes, tx_checked, checks, errors);
    if (tx_checked < 100) begin
      $display("ERROR too few TX samples checked");
      errors++;
    end
    if (errors == 0) $display("PASS tb_ring_cfg");
    else $display("FAIL tb_ring_cfg");
    $finish;
  end

  initial begin
    #200000000;
    $display("ERROR time-out");
    $display("FAIL tb_ring_cfg");
    $finish;
  end

endmodule
