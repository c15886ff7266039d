module tb_corrector;

  localparam int LATENCY = 12;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] in_iq = '0;
  logic        in_stb = 1'b0;
  logic [31:0] out_iq;
  logic        out_stb;
  logic        strobe_error;
  logic        est_wr_valid = 1'b0;
  logic [2:0]  est_wr_index = '0;
  logic [35:0] est_wr_data = '0;
  logic        est_swap = 1'b0;
  logic        est_lock = 1'b0;
  logic        est_ready;
  logic [2:0]  est_rd_index = '0;
  logic [35:0] est_rd_data;
  logic        reg_wr_valid = 1'b0;
  logic [2:0]  reg_wr_index = '0;
  logic        reg_wr_part = 1'b0;
  logic [17:0] reg_wr_data = '0;
  logic        reg_swap = 1'b0;
  logic        reg_whole = 1'b0;
  logic        reg_rd_active = 1'b0;
  logic [2:0]  reg_rd_index = '0;
  logic        reg_rd_part = 1'b0;
  logic [17:0] reg_rd_data;
  logic        swap_refused;
  logic        bank_active;
  logic        shadow_partial;

  corrector dut (.*);

  always #1 clk = !clk;

  // MODEL STATE
  // Model state after processing edge f matches the design after edge f + 1.
  int    edge_count = 0;
  int    errors = 0;
  int    checks = 0;
  int    outputs_seen = 0;
  int    drops_seen = 0;
  int    refusals_seen = 0;
  int    m_i [2][8];
  int    m_q [2][8];
  int    m_sel;
  int    m_pending;
  int    m_partial;
  int    m_hist_i [7];
  int    m_hist_q [7];
  int    m_last_accept;
  int    ring_wr_valid_d;
  int    ring_wr_index_d;
  int    ring_wr_part_d;
  int    ring_wr_data_d;
  int    ring_swap_d;
  int    ring_whole_d;
  // Expectations by edge, in a ring of 64 edges.
  int    exp_out_valid [64];
  int    exp_out_iq [64];
  int    exp_out_sample [64];
  int    exp_drop [64];
  int    exp_refuse [64];
  int    last_out_iq;
  // Bank copies for the read ports, one and two edges old.
  int    old1_i [2][8];
  int    old1_q [2][8];
  int    old1_sel;
  int    old1_partial;
  int    old2_i [2][8];
  int    old2_q [2][8];
  int    old2_sel;
  int    old2_partial;
  int    quiet;
  // Edge of every accepted sample, by sample number, for the swap checks.
  int    sample_count;
  int    sample_edge [int];

  function automatic int sext18(input logic [17:0] v);
    return int'($signed(v));
  endfunction

  function automatic int sat16(input longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return int'(v);
  endfunction

  task automatic model_reset();
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 8; k++) begin
        m_i[b][k] = 0;
        m_q[b][k] = 0;
      end
    end
    for (int k = 0; k < 7; k++) begin
      m_hist_i[k] = 0;
      m_hist_q[k] = 0;
    end
    m_sel = 0;
    m_pending = 0;
    m_partial = 0;
    m_last_accept = -100;
    ring_wr_valid_d = 0;
    ring_swap_d = 0;
    ring_whole_d = 0;
    for (int k = 0; k < 64; k++) begin
      exp_out_valid[k] = 0;
      exp_drop[k] = 0;
      exp_refuse[k] = 0;
    end
    last_out_iq = 0;
  endtask

  function automatic int expected_output(input int bank);
    longint acc_i;
    longint acc_q;
    acc_i = longint'(m_hist_i[0]) * 131072 + longint'(m_i[bank][7]) * 32768 + 65536;
    acc_q = longint'(m_hist_q[0]) * 131072 + longint'(m_q[bank][7]) * 32768 + 65536;
    for (int k = 0; k < 7; k++) begin
      acc_i += longint'(m_i[bank][k]) * m_hist_i[k] + longint'(m_q[bank][k]) * m_hist_q[k];
      acc_q += longint'(m_q[bank][k]) * m_hist_i[k] - longint'(m_i[bank][k]) * m_hist_q[k];
    end
    return (sat16(acc_i >>> 17) << 16) | (sat16(acc_q >>> 17) & 32'hFFFF);
  endfunction

  // DESIGN CHECKS AND MODEL UPDATE
  always @(posedge clk) begin
    int e;
    int slot;
    int new_swap;
    int bank;
    e = edge_count;

    // Outputs of the previous edge.
    slot = (e - 1) & 63;
    if (e > 0) begin
      checks++;
      if (out_stb !== 1'(exp_out_valid[slot])) begin
        $display("ERROR edge %0d: out_stb %b, expected %0d", e - 1, out_stb, exp_out_valid[slot]);
        errors++;
      end else if (out_stb) begin
        outputs_seen++;
        if (out_iq !== exp_out_iq[slot]) begin
          $display("ERROR edge %0d: sample %0d out_iq %h, expected %h", e - 1, exp_out_sample[slot], out_iq, exp_out_iq[slot]);
          errors++;
        end
        last_out_iq = exp_out_iq[slot];
        out_by_sample[exp_out_sample[slot]] = int'(out_iq);
      end else if (out_iq !== last_out_iq) begin
        $display("ERROR edge %0d: out_iq changed between samples", e - 1);
        errors++;
      end
      if (strobe_error !== 1'(exp_drop[slot])) begin
        $display("ERROR edge %0d: strobe_error %b, expected %0d", e - 1, strobe_error, exp_drop[slot]);
        errors++;
      end
      drops_seen += int'(strobe_error);
      if (swap_refused !== 1'(exp_refuse[slot])) begin
        $display("ERROR edge %0d: swap_refused %b, expected %0d", e - 1, swap_refused, exp_refuse[slot]);
        errors++;
      end
      refusals_seen += int'(swap_refused);
      exp_out_valid[slot] = 0;
      exp_drop[slot] = 0;
      exp_refuse[slot] = 0;
    end

    // Read ports and flags against the model two edges back.
    if (quiet == 0 && e > 2) begin
      logic [35:0] want_est;
      logic [17:0] want_reg;
      int rb;
      checks++;
      want_est = {18'(old2_i[old2_sel][est_rd_index]), 18'(old2_q[old2_sel][est_rd_index])};
      rb = reg_rd_active ? old2_sel : 1 - old2_sel;
      want_reg = reg_rd_part ? 18'(old2_q[rb][reg_rd_index]) : 18'(old2_i[rb][reg_rd_index]);
      if (est_rd_data !== want_est || reg_rd_data !== want_reg) begin
        $display("ERROR edge %0d: read ports %h %h, expected %h %h", e, est_rd_data, reg_rd_data, want_est, want_reg);
        errors++;
      end
      if (bank_active !== 1'(old2_sel) || shadow_partial !== 1'(old2_partial)) begin
        $display("ERROR edge %0d: bank_active %b shadow_partial %b, expected %0d %0d", e, bank_active, shadow_partial, old2_sel, old2_partial);
        errors++;
      end
    end
    if (quiet > 0) quiet--;

    old2_i = old1_i;
    old2_q = old1_q;
    old2_sel = old1_sel;
    old2_partial = old1_partial;

    if (rst) begin
      model_reset();
      quiet = 3;
    end else begin
      // Estimator actions of this edge, then ring actions of the edge before.
      new_swap = 0;
      if (est_wr_valid) begin
        m_i[1 - m_sel][est_wr_index] = sext18(est_wr_data[35:18]);
        m_q[1 - m_sel][est_wr_index] = sext18(est_wr_data[17:0]);
        m_partial = 1;
      end
      if (est_swap) begin
        m_partial = 0;
        new_swap = 1;
      end
      if (ring_wr_valid_d != 0) begin
        if (ring_wr_part_d != 0) m_q[1 - m_sel][ring_wr_index_d] = ring_wr_data_d;
        else m_i[1 - m_sel][ring_wr_index_d] = ring_wr_data_d;
      end
      if (ring_whole_d != 0) m_partial = 0;
      if (ring_swap_d != 0) begin
        if (m_partial != 0) exp_refuse[(e + 1) & 63] = 1;
        else new_swap = 1;
      end
      ring_wr_valid_d = int'(reg_wr_valid);
      ring_wr_index_d = int'(reg_wr_index);
      ring_wr_part_d = int'(reg_wr_part);
      ring_wr_data_d = sext18(reg_wr_data);
      ring_swap_d = int'(reg_swap);
      ring_whole_d = int'(reg_whole);

      // Strobe of this edge.
      if (in_stb) begin
        if (e - m_last_accept >= 8) begin
          m_last_accept = e;
          bank = m_pending ? 1 - m_sel : m_sel;
          m_sel = bank;
          m_pending = 0;
          for (int k = 6; k > 0; k--) begin
            m_hist_i[k] = m_hist_i[k-1];
            m_hist_q[k] = m_hist_q[k-1];
          end
          m_hist_i[0] = int'($signed(in_iq[31:16]));
          m_hist_q[0] = int'($signed(in_iq[15:0]));
          slot = (e + LATENCY) & 63;
          exp_out_valid[slot] = 1;
          exp_out_iq[slot] = expected_output(bank);
          exp_out_sample[slot] = sample_count;
          sample_edge[sample_count] = e;
          sample_count++;
        end else begin
          exp_drop[(e + 1) & 63] = 1;
        end
      end
      if (new_swap != 0) m_pending = 1;
    end

    old1_i = m_i;
    old1_q = m_q;
    old1_sel = m_sel;
    old1_partial = m_partial;
    edge_count++;
  end

  // STIMULUS HELPERS
  task automatic next_cycle();
    @(negedge clk);
    in_stb = 1'b0;
    est_wr_valid = 1'b0;
    est_swap = 1'b0;
    reg_wr_valid = 1'b0;
    reg_swap = 1'b0;
    reg_whole = 1'b0;
  endtask

  function automatic logic [17:0] random_coef(input int scale);
    int v;
    case (scale)
      0: v = $urandom_range(0, 2047) - 1024;
      1: v = $urandom_range(0, 65535) - 32768;
      default: v = $urandom_range(0, 262143) - 131072;
    endcase
    return 18'(v);
  endfunction

  function automatic logic [15:0] random_sample(input int scale);
    int v;
    if (scale == 2 && $urandom_range(0, 3) == 0) begin
      return ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7FFF;
    end
    v = $urandom_range(0, 65535) - 32768;
    return 16'(v);
  endfunction

  // Runs zero samples at a fixed spacing with one swap at the given offset
  // after a strobe. Only the DC terms differ between the banks here, so each
  // output shows the bank of its sample.
  int active_expected;
  int dc_out [2];
  int out_by_sample [int];

  task automatic swap_phase(input int offset, input int from_ring);
    int request_edge;
    int first_sample;
    int want;
    first_sample = sample_count;
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 8; c++) begin
        if (c == 0) begin
          in_stb = 1'b1;
          in_iq = 32'd0;
        end
        if (s == 4 && c == offset) begin
          if (from_ring != 0) reg_swap = 1'b1;
          else est_swap = 1'b1;
          request_edge = edge_count;
        end
        next_cycle();
      end
    end
    repeat (16) next_cycle();
    // The new bank starts with the first sample whose edge is after the
    // request, one cycle later for a ring request.
    for (int n = first_sample; n < sample_count; n++) begin
      want = (sample_edge[n] > request_edge + from_ring) ? dc_out[1 - active_expected] : dc_out[active_expected];
      checks++;
      if (!out_by_sample.exists(n) || out_by_sample[n] != want) begin
        $display("ERROR swap phase %0d ring %0d: sample %0d at edge %0d (request %0d) gave %h, expected %h",
                 offset, from_ring, n, sample_edge[n], request_edge, out_by_sample[n], want);
        errors++;
      end
    end
    active_expected = 1 - active_expected;
  endtask

  // Writes one coefficient through the estimator port.
  task automatic est_write(input int index, input int value_i, input int value_q);
    est_wr_valid = 1'b1;
    est_wr_index = 3'(index);
    est_wr_data = {18'(value_i), 18'(value_q)};
    next_cycle();
  endtask

  // MAIN SEQUENCE
  initial begin
    int gap;
    int scale;
    int cycles;
    quiet = 4;
    sample_count = 0;
    model_reset();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // A strobe on the first edge after reset is accepted.
    in_stb = 1'b1;
    in_iq = {16'd1000, 16'hFC18};
    next_cycle();
    repeat (20) next_cycle();

    // Two banks with different DC terms, so each swap shows at the output.
    est_write(7, 4096, -4096);
    est_swap = 1'b1;
    next_cycle();
    repeat (10) next_cycle();
    active_expected = 1;
    dc_out[0] = 0;
    dc_out[1] = 32'h0400FC00;
    for (int p = 0; p < 8; p++) begin
      swap_phase(p, 0);
    end
    for (int p = 0; p < 8; p++) begin
      swap_phase(p, 1);
    end

    // Two requests before one sample merge into one swap.
    repeat (12) next_cycle();
    est_swap = 1'b1;
    next_cycle();
    next_cycle();
    est_swap = 1'b1;
    next_cycle();
    in_stb = 1'b1;
    in_iq = 32'd0;
    next_cycle();
    repeat (16) next_cycle();
    checks++;
    if (out_by_sample[sample_count - 1] != dc_out[1 - active_expected]) begin
      $display("ERROR merged swap: output %h, expected %h", out_by_sample[sample_count - 1], dc_out[1 - active_expected]);
      errors++;
    end

    // A ring swap on a partial bank is refused, and allowed after the whole mark.
    est_write(3, 100, 200);
    repeat (3) next_cycle();
    reg_swap = 1'b1;
    next_cycle();
    repeat (4) next_cycle();
    reg_whole = 1'b1;
    next_cycle();
    reg_swap = 1'b1;
    next_cycle();
    repeat (4) next_cycle();
    checks++;
    if (refusals_seen != 1) begin
      $display("ERROR refused swaps seen %0d, expected 1", refusals_seen);
      errors++;
    end

    // A ring write and an estimator write to one coefficient in one cycle:
    // the ring value stays.
    est_wr_valid = 1'b1;
    est_wr_index = 3'd5;
    est_wr_data = {18'd111, 18'd222};
    reg_wr_valid = 1'b1;
    reg_wr_index = 3'd5;
    reg_wr_part = 1'b0;
    reg_wr_data = 18'd333;
    next_cycle();
    repeat (4) next_cycle();
    reg_rd_active = 1'b0;
    reg_rd_index = 3'd5;
    reg_rd_part = 1'b0;
    @(negedge clk);
    checks++;
    if (reg_rd_data !== 18'd333) begin
      $display("ERROR collision: shadow I %0d, expected 333", reg_rd_data);
      errors++;
    end
    next_cycle();

    // RANDOM TRAFFIC
    for (int round = 0; round < 6; round++) begin
      scale = round % 3;
      cycles = 0;
      gap = 0;
      while (cycles < 6000) begin
        if (gap == 0) begin
          in_stb = 1'b1;
          in_iq = {random_sample(scale), random_sample(scale)};
          case ($urandom_range(0, 19))
            0: gap = $urandom_range(1, 7);
            1: gap = $urandom_range(9, 40);
            default: gap = 8;
          endcase
        end
        gap--;
        if ($urandom_range(0, 5) == 0) begin
          est_wr_valid = 1'b1;
          est_wr_index = 3'($urandom_range(0, 7));
          est_wr_data = {random_coef(scale), random_coef(scale)};
        end
        if ($urandom_range(0, 40) == 0) est_swap = 1'b1;
        if ($urandom_range(0, 7) == 0) begin
          reg_wr_valid = 1'b1;
          reg_wr_index = 3'($urandom_range(0, 7));
          reg_wr_part = 1'($urandom_range(0, 1));
          reg_wr_data = random_coef(scale);
        end
        if ($urandom_range(0, 40) == 0) reg_swap = 1'b1;
        if ($urandom_range(0, 60) == 0) reg_whole = 1'b1;
        est_rd_index = 3'($urandom_range(0, 7));
        reg_rd_index = 3'($urandom_range(0, 7));
        reg_rd_active = 1'($urandom_range(0, 1));
        reg_rd_part = 1'($urandom_range(0, 1));
        next_cycle();
        cycles++;
      end

      // Reset in mid-traffic, a strobe on its last edge that must be
      // ignored, and a strobe in the first cycle after it.
      if (round == 2) begin
        rst = 1'b1;
        repeat (2) next_cycle();
        in_stb = 1'b1;
        in_iq = {random_sample(2), random_sample(2)};
        next_cycle();
        rst = 1'b0;
        in_stb = 1'b1;
        in_iq = {random_sample(2), random_sample(2)};
        next_cycle();
      end
    end
    repeat (30) next_cycle();

    $display("corrector: %0d samples out, %0d strobe errors, %0d refused swaps, %0d checks, %0d errors",
             outputs_seen, drops_seen, refusals_seen, checks, errors);
    if (outputs_seen < 1000 || drops_seen == 0) begin
      $display("ERROR too little traffic");
      errors++;
    end
    if (errors == 0) $display("PASS tb_corrector");
    else $display("FAIL tb_corrector");
    $finish;
  end

endmodule
