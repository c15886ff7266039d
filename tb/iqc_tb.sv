`timescale 1ns/1ps

module iqc_tb;

  // CONSTANTS

  localparam int LATENCY = 12;
  localparam int SLOT = 8;
  localparam int FRAME = 56;                 // longest loopback frame U of the two builds
  localparam int RELEASE_SETTLE = 64;        // cycles after a core reset in which a strobe may go either way
  localparam int HISTORY = 8192;
  localparam int RING_TIMEOUT = 400;
  localparam logic [7:0] NODE = 8'h15;
  localparam logic [31:0] SILENCE_E_MIN = 32'd10737418;    // 0.01 in sample units squared

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_STICKY = 12'h002;
  localparam logic [11:0] ADDR_CAL_CTRL = 12'h003;
  localparam logic [11:0] ADDR_DELAY = 12'h004;
  localparam logic [11:0] ADDR_SQRT_LAMBDA = 12'h005;
  localparam logic [11:0] ADDR_REG_PERIOD = 12'h006;
  localparam logic [11:0] ADDR_REG_AMP = 12'h007;
  localparam logic [11:0] ADDR_BS_PERIOD = 12'h008;
  localparam logic [11:0] ADDR_BS_ALPHA = 12'h009;
  localparam logic [11:0] ADDR_RII_FLOOR = 12'h00A;
  localparam logic [11:0] ADDR_RII_INIT = 12'h00B;
  localparam logic [11:0] ADDR_E_MIN = 12'h00C;
  localparam logic [11:0] ADDR_LB_COUNTS = 12'h00D;
  localparam logic [11:0] ADDR_EST_COUNTS = 12'h00E;
  localparam logic [11:0] ADDR_UPDATES = 12'h00F;
  localparam logic [11:0] ADDR_ALIGN = 12'h010;
  localparam logic [11:0] ADDR_LB_DC = 12'h020;
  localparam logic [11:0] ADDR_LB_IMAGE = 12'h022;
  localparam logic [11:0] ADDR_C_TAP0 = 12'h024;
  localparam logic [11:0] ADDR_C_DC0 = 12'h026;
  localparam logic [11:0] ADDR_C_TAP1 = 12'h028;
  localparam logic [11:0] ADDR_C_DC1 = 12'h02A;
  localparam logic [11:0] ADDR_CORR_CTRL = 12'h030;
  localparam logic [11:0] ADDR_SHADOW0 = 12'h040;
  localparam logic [11:0] ADDR_ACTIVE0 = 12'h050;
  localparam logic [11:0] ADDR_SHADOW1 = 12'h060;
  localparam logic [11:0] ADDR_ACTIVE1 = 12'h070;
  localparam logic [11:0] ADDR_RING_RESET_ERRS = 12'hFF0;
  localparam logic [11:0] ADDR_RING_DROPS = 12'hFF1;
  localparam logic [11:0] ADDR_RING_FRAME_ERRS = 12'hFF2;

  localparam int SOURCE_VECTOR = 0;
  localparam int SOURCE_ZERO = 1;
  localparam int SOURCE_PAIR = 2;            // tx_pair[c][0], tx_pair[c][1], repeated

  typedef logic [287:0] bank_t;              // {I[17:0], Q[17:0]} of coefficient k at [36*k +: 36]
  typedef logic [223:0] line_t;              // x[n-k] at [32*k +: 32]

  typedef struct packed {
    longint clock_edge;
    logic [31:0] x;
    logic maybe;
  } strobe_t;

  // CLOCKS AND RESETS

  real period_ns = 1.0;
  bit period_given = 1'b0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  longint cyc = 0;
  longint rcyc = 0;

  initial begin
    period_given = $value$plusargs("period_ns=%f", period_ns);
    if (!period_given)
      period_ns = 1.0;
    #0.25;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Ring clock offset by a non-commensurate phase, so that ring edges sweep the core cycle.
  initial begin
    #3.71;
    forever #5.0 clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) cyc <= cyc + 1;
  always @(posedge clk_ring) rcyc <= rcyc + 1;

  // DUT

  logic [31:0] tx_in_iq [2];
  logic        tx_in_stb [2];
  logic [31:0] tx_out_iq [2];
  logic        tx_out_stb [2];
  logic [31:0] lb_iq = 32'h0;
  logic        lb_stb = 1'b0;
  logic        lb_chain = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        pwr_req = 1'b0;
  logic        pwr_ack;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] scan_in = 32'h0;
  logic [31:0] scan_out;

  iqc dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .tx0_in_iq      (tx_in_iq[0]),
    .tx0_in_stb     (tx_in_stb[0]),
    .tx1_in_iq      (tx_in_iq[1]),
    .tx1_in_stb     (tx_in_stb[1]),
    .tx0_out_iq     (tx_out_iq[0]),
    .tx0_out_stb    (tx_out_stb[0]),
    .tx1_out_iq     (tx_out_iq[1]),
    .tx1_out_stb    (tx_out_stb[1]),
    .lb_iq          (lb_iq),
    .lb_stb         (lb_stb),
    .lb_chain       (lb_chain),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .pwr_req        (pwr_req),
    .pwr_ack        (pwr_ack),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL

  string test_name = "";
  int fails = 0;
  bit finished = 1'b0;
  bit judge_core = 1'b0;
  bit judge_ring = 1'b0;

  task automatic fail(input string message);
    fails++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cyc, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (fails == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL [%s] %0d failed checks", test_name, fails);
      $finish;
    end
  endtask

  task automatic core_cycles(input longint count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(input longint count);
    repeat (count) @(negedge clk_ring);
  endtask

  // VECTORS

  logic [31:0] tx_vector0 [0:2047];
  logic [31:0] tx_vector1 [0:2047];
  logic [31:0] out_vector0 [0:2047];
  logic [31:0] out_vector1 [0:2047];
  logic [35:0] coef_vector [0:15];
  bank_t bank_a [2];
  bank_t bank_zero = '0;
  logic [43:0] exact_regs [0:63];            // {address, data}
  logic [47:0] exact_lb [0:255];             // {output index n, I, Q}
  logic [35:0] exact_banks [0:23];
  logic [31:0] exact_counts [0:7];

  function automatic bit file_present(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string names [5] = '{"tests/cases/tx_mc0.hex", "tests/cases/tx_mc1.hex", "tests/cases/out_a0.hex",
                         "tests/cases/out_a1.hex", "tests/cases/coef_a.hex"};
    foreach (names[i])
      if (!file_present(names[i]))
        fail($sformatf("vector file %s is missing, run model/gen_cases.py", names[i]));
    if (fails > 0) begin
      finish_run();
      return;
    end
    $readmemh("tests/cases/tx_mc0.hex", tx_vector0);
    $readmemh("tests/cases/tx_mc1.hex", tx_vector1);
    $readmemh("tests/cases/out_a0.hex", out_vector0);
    $readmemh("tests/cases/out_a1.hex", out_vector1);
    $readmemh("tests/cases/coef_a.hex", coef_vector);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 8; k++)
        bank_a[c][36*k +: 36] = coef_vector[8*c + k];
  endtask

  task automatic load_exact_vectors();
    string names [4] = '{"tests/cases/exact_regs.hex", "tests/cases/exact_lb.hex", "tests/cases/exact_banks.hex",
                         "tests/cases/exact_counts.hex"};
    foreach (names[i])
      if (!file_present(names[i]))
        fail($sformatf("vector file %s is missing, run model/gen_exact.py", names[i]));
    if (fails > 0) begin
      finish_run();
      return;
    end
    $readmemh("tests/cases/exact_regs.hex", exact_regs);
    $readmemh("tests/cases/exact_lb.hex", exact_lb);
    $readmemh("tests/cases/exact_banks.hex", exact_banks);
    $readmemh("tests/cases/exact_counts.hex", exact_counts);
  endtask

  function automatic logic [31:0] tx_vector(input int c, input longint i);
    return c == 0 ? tx_vector0[i % 2048] : tx_vector1[i % 2048];
  endfunction

  function automatic logic [31:0] out_vector(input int c, input longint i);
    return c == 0 ? out_vector0[i] : out_vector1[i];
  endfunction

  // CORRECTOR REFERENCE

  function automatic longint coef_i(input bank_t b, input int k);
    return longint'($signed(b[36*k+18 +: 18]));
  endfunction

  function automatic longint coef_q(input bank_t b, input int k);
    return longint'($signed(b[36*k +: 18]));
  endfunction

  function automatic bank_t set_coef(input bank_t b, input int k, input longint i, input longint q);
    bank_t r = b;
    r[36*k +: 36] = {i[17:0], q[17:0]};
    return r;
  endfunction

  function automatic logic [15:0] saturate16(input longint v);
    if (v > 32767)
      return 16'h7fff;
    if (v < -32768)
      return 16'h8000;
    return v[15:0];
  endfunction

  function automatic logic [31:0] correct(input line_t x, input bank_t w);
    longint acc_i, acc_q, xi, xq, wi, wq;
    acc_i = longint'($signed(x[31:16])) * 131072 + coef_i(w, 7) * 32768;
    acc_q = longint'($signed(x[15:0])) * 131072 + coef_q(w, 7) * 32768;
    for (int k = 0; k < 7; k++) begin
      xi = longint'($signed(x[32*k+16 +: 16]));
      xq = longint'($signed(x[32*k +: 16]));
      wi = coef_i(w, k);
      wq = coef_q(w, k);
      acc_i += wi * xi + wq * xq;
      acc_q += wq * xi - wi * xq;
    end
    return {saturate16((acc_i + 65536) >>> 17), saturate16((acc_q + 65536) >>> 17)};
  endfunction

  // The bench formula must reproduce the model vectors before it judges the design.
  task automatic check_reference();
    line_t line;
    int wrong;
    for (int c = 0; c < 2; c++) begin
      line = '0;
      wrong = 0;
      for (int n = 0; n < 2048; n++) begin
        line = {line[191:0], tx_vector(c, n)};
        if (correct(line, bank_a[c]) !== out_vector(c, n))
          wrong++;
      end
      check(wrong == 0, $sformatf("bench formula disagrees with out_a%0d.hex on %0d samples", c, wrong));
    end
  endtask

  // TX DRIVE

  bit     tx_run [2];
  int     tx_source [2];
  logic [31:0] tx_pair [2][2];
  longint tx_index [2];
  longint tx_next [2];                       // edge that takes the next regular strobe
  int     tx_gap [2];                        // slots left out before the next strobe
  int     tx_early [2];                      // extra strobe this many cycles after the next one
  int     tx_delay [2];                      // cycles added once to the next spacing
  longint tx_extra_edge [2];
  longint last_accept [2];
  longint strobes_dropped [2];
  longint rst_assert_edge = -1000000;
  longint rst_release_edge = -1000000;

  task automatic start_tx(input int c, input int source, input longint first_edge);
    tx_source[c] = source;
    tx_index[c] = 0;
    tx_next[c] = first_edge;
    tx_run[c] = 1'b1;
  endtask

  function automatic logic [31:0] next_sample(input int c);
    logic [31:0] x;
    if (tx_source[c] == SOURCE_PAIR)
      x = tx_pair[c][tx_index[c] % 2];
    else
      x = (tx_source[c] == SOURCE_ZERO) ? 32'h0 : tx_vector(c, tx_index[c]);
    tx_index[c]++;
    return x;
  endfunction

  task automatic drive_tx(input int c);
    longint e = cyc + 1;
    bit strobe = 1'b0;
    logic [31:0] x = $urandom;
    if (tx_run[c] && e == tx_next[c]) begin
      strobe = 1'b1;
      x = next_sample(c);
      tx_next[c] = e + SLOT * (1 + tx_gap[c]) + tx_delay[c];
      tx_gap[c] = 0;
      tx_delay[c] = 0;
      if (tx_early[c] > 0) begin
        tx_extra_edge[c] = e + tx_early[c];
        tx_early[c] = 0;
      end
    end else if (e == tx_extra_edge[c]) begin
      strobe = 1'b1;
    end
    tx_in_stb[c] = strobe;
    tx_in_iq[c] = x;
    if (strobe)
      classify(c, e, x);
  endtask

  // OUTPUT CHECK

  strobe_t pending [2][$];
  line_t   line_now [2];
  bit      line_clear [2];
  longint  first_after_reset [2] = '{-1, -1};
  bank_t   bank_now [2];
  bank_t   options [2][$];                   // banks that may become active at the next switch
  bit      options_keep [2];                 // estimator loads that repeat the same bank
  bit      hold [2];                         // outputs kept until the bank is read back
  bit      follow [2];                       // an unknown load starts a hold instead of failing
  int      decay [2];                        // loads towards zero with alpha = 2^-decay are predicted, -1 off
  line_t   held_line [2][$];
  logic [31:0] held_out [2][$];
  longint  out_count [2];
  logic [31:0] out_last [2];
  bit      out_seen [2];
  longint  switches [2];
  longint  switch_edge [2];                  // accepting edge of the first sample of the last switch
  longint  before_switch_edge [2];           // accepting edge of the last sample before it
  longint  prior_switch_edge [2];            // accepting edge of the switch before the last
  bit      logging [2];                      // record every switch in the queues below
  bank_t   logged_bank [2][$];
  longint  logged_edge [2][$];
  longint  logged_before [2][$];
  longint  last_out_edge [2];
  bit      vector_valid [2];
  longint  vector_checked [2];
  int      latency_min = 1000;
  int      latency_max = -1;
  longint  spacing_first [2];
  longint  spacing_last [2];
  longint  spacing_count [2];
  bit      spacing_on = 1'b0;
  logic [31:0] sent [2][HISTORY];

  task automatic classify(input int c, input longint e, input logic [31:0] x);
    strobe_t s;
    if (!rst_core_n)
      return;
    s.clock_edge = e;
    s.x = x;
    s.maybe = (e < rst_release_edge + RELEASE_SETTLE);
    if (!s.maybe && last_accept[c] >= 0 && e - last_accept[c] < SLOT) begin
      strobes_dropped[c]++;
      return;
    end
    last_accept[c] = e;
    pending[c].push_back(s);
  endtask

  task automatic core_reset_asserted();
    for (int c = 0; c < 2; c++) begin
      foreach (pending[c][i])
        pending[c][i].maybe = 1'b1;
      last_accept[c] = -1;
      line_clear[c] = 1'b1;
      out_seen[c] = 1'b0;
    end
  endtask

  task automatic watch_output(input int c, input logic stb, input logic [31:0] iq);
    strobe_t s;
    int latency;
    while (pending[c].size() > 0 && pending[c][0].maybe && cyc - pending[c][0].clock_edge > LATENCY)
      void'(pending[c].pop_front());
    if (stb === 1'b1) begin
      if (pending[c].size() == 0) begin
        fail($sformatf("chain %0d: output strobe with no accepted input", c));
      end else begin
        s = pending[c].pop_front();
        latency = int'(cyc - s.clock_edge);
        if (s.maybe && latency != LATENCY)
          fail($sformatf("chain %0d: output %0d cycles after a strobe near a reset", c, latency));
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("chain %0d: latency %0d cycles for the sample taken at edge %0d", c, latency, s.clock_edge));
        if (line_clear[c] && s.clock_edge > rst_assert_edge) begin
          line_now[c] = '0;
          out_count[c] = 0;
          line_clear[c] = 1'b0;
          first_after_reset[c] = s.clock_edge;
        end
        line_now[c] = {line_now[c][191:0], s.x};
        judge_sample(c, s.clock_edge, iq);
        if (spacing_on) begin
          if (spacing_count[c] == 0)
            spacing_first[c] = cyc;
          spacing_last[c] = cyc;
          spacing_count[c]++;
        end
      end
    end else if (pending[c].size() > 0 && !pending[c][0].maybe && cyc - pending[c][0].clock_edge > 3 * LATENCY) begin
      fail($sformatf("chain %0d: no output for the sample taken at edge %0d", c, pending[c][0].clock_edge));
      void'(pending[c].pop_front());
    end
    if (!rst_core_n)
      out_seen[c] = 1'b0;
    if (stb !== 1'b1 && out_seen[c] && iq !== out_last[c])
      fail($sformatf("chain %0d: output changed between samples (%h to %h)", c, out_last[c], iq));
    if (stb === 1'b1) begin
      out_last[c] = iq;
      out_seen[c] = 1'b1;
    end
  endtask

  // A load with c_tap = c_dc = 0 has w_t = 0, so w_new = w + floor(-w / 2^alpha) exactly.
  function automatic bank_t decayed(input bank_t b, input int shift);
    bank_t r;
    for (int k = 0; k < 8; k++)
      r = set_coef(r, k, coef_i(b, k) + ((-coef_i(b, k)) >>> shift), coef_q(b, k) + ((-coef_q(b, k)) >>> shift));
    return r;
  endfunction

  function automatic string bank_text(input bank_t b);
    string s = "";
    for (int k = 0; k < 8; k++)
      s = {s, $sformatf(" (%0d,%0d)", coef_i(b, k), coef_q(b, k))};
    return s;
  endfunction

  task automatic note_switch(input int c, input longint clock_edge);
    switches[c]++;
    prior_switch_edge[c] = switch_edge[c];
    switch_edge[c] = clock_edge;
    before_switch_edge[c] = last_out_edge[c];
    if (logging[c]) begin
      logged_bank[c].push_back(bank_now[c]);
      logged_edge[c].push_back(clock_edge);
      logged_before[c].push_back(last_out_edge[c]);
    end
  endtask

  task automatic judge_sample(input int c, input longint clock_edge, input logic [31:0] iq);
    logic [31:0] expect_now;
    bit matched = 1'b0;
    sent[c][out_count[c] % HISTORY] = iq;
    if (vector_valid[c] && (out_count[c] >= 2048 || line_now[c][31:0] !== tx_vector(c, out_count[c])))
      vector_valid[c] = 1'b0;
    if (hold[c]) begin
      held_line[c].push_back(line_now[c]);
      held_out[c].push_back(iq);
    end else begin
      expect_now = correct(line_now[c], bank_now[c]);
      if (iq === expect_now) begin
        matched = 1'b1;
      end else begin
        foreach (options[c][i])
          if (!matched && iq === correct(line_now[c], options[c][i])) begin
            matched = 1'b1;
            bank_now[c] = options[c][i];
            if (!options_keep[c])
              options[c].delete();
            note_switch(c, clock_edge);
          end
      end
      if (!matched && decay[c] >= 0 && iq === correct(line_now[c], decayed(bank_now[c], decay[c]))) begin
        matched = 1'b1;
        bank_now[c] = decayed(bank_now[c], decay[c]);
        note_switch(c, clock_edge);
      end
      if (!matched && follow[c]) begin
        hold[c] = 1'b1;
        held_line[c].push_back(line_now[c]);
        held_out[c].push_back(iq);
          matched = 1'b1;
      end
      if (!matched)
        fail($sformatf("chain %0d sample %0d (edge %0d): output %h, expected %h from bank%s%s", c, out_count[c],
                       clock_edge, iq, expect_now, bank_text(bank_now[c]),
                       options[c].size() > 0 ? $sformatf(" or one of %0d pending banks", options[c].size()) : ""));
      if (vector_valid[c] && bank_now[c] === bank_a[c]) begin
        if (iq !== out_vector(c, out_count[c]))
          fail($sformatf("chain %0d sample %0d: output %h, model vector %h", c, out_count[c], iq,
                         out_vector(c, out_count[c])));
        vector_checked[c]++;
      end
    end
    last_out_edge[c] = clock_edge;
    out_count[c]++;
  endtask

  always @(negedge clk_core) begin
    if (judge_core)
      for (int c = 0; c < 2; c++)
        watch_output(c, tx_out_stb[c], tx_out_iq[c]);
    drive_tx(0);
    drive_tx(1);
    drive_loopback();
  end

  task automatic wait_outputs(input int c, input longint count, input longint limit);
    longint start = cyc;
    while (out_count[c] < count && cyc - start < limit)
      @(negedge clk_core);
    check(out_count[c] >= count, $sformatf("chain %0d: only %0d of %0d outputs within %0d cycles", c,
                                           out_count[c], count, limit));
  endtask

  // ANALOG MODEL AND LOOPBACK

  real h_re [2];                             // loop gain
  real h_im [2];
  real image_re [2][3];                      // transmitter image taps
  real image_im [2][3];
  real leak_re [2];                          // transmitter LO leakage, full-scale units
  real leak_im [2];
  real rx_dc_re = 0.0;                       // loopback receiver DC and image
  real rx_dc_im = 0.0;
  real rx_image_re = 0.0;
  real rx_image_im = 0.0;
  real fd [8];                               // fractional-delay taps, real
  int  loop_lag = 64;                        // samples from m to the newest sample under the filter

  bit     lb_run = 1'b0;
  int     lb_select = 0;
  bit     lb_wrong = 1'b0;                   // lb_chain names the other chain
  longint lb_next = 0;
  int     lb_period = 40;
  int     frame = 40;                        // loopback frame U of this build, from probe_frame
  longint overruns_base = 0;                 // overruns counted by the probe
  longint lb_extra_edge = -1;
  longint lb_sent = 0;
  longint silence_from = -1;                 // first output index of a silent stretch
  bit     table_run = 1'b0;                  // loopback samples from exact_lb.hex
  longint table_start = 0;                   // edge of the first TX strobe of the calibrated chain
  int     table_next = 0;
  longint lb_silent = 0;                     // loopback samples whose regressor window is silent
  int     delay_now = 64;

  function automatic real sample_re(input logic [31:0] v);
    return $itor($signed(v[31:16])) / 32768.0;
  endfunction

  function automatic real sample_im(input logic [31:0] v);
    return $itor($signed(v[15:0])) / 32768.0;
  endfunction

  function automatic logic [31:0] sent_at(input int c, input longint n);
    if (n < 0 || n >= out_count[c] || out_count[c] - n >= HISTORY)
      return 32'h0;
    return sent[c][n % HISTORY];
  endfunction

  // Transmitter output z[n] = s[n] + sum a_k conj(s[n-k]) + L.
  function automatic void analog_tx(input int c, input longint n, output real re, output real im);
    real sr, si;
    re = sample_re(sent_at(c, n)) + leak_re[c];
    im = sample_im(sent_at(c, n)) + leak_im[c];
    for (int k = 0; k < 3; k++) begin
      sr = sample_re(sent_at(c, n - k));
      si = -sample_im(sent_at(c, n - k));
      re += image_re[c][k] * sr - image_im[c][k] * si;
      im += image_re[c][k] * si + image_im[c][k] * sr;
    end
  endfunction

  function automatic logic [15:0] quantize(input real v);
    real scaled = v * 32768.0;
    longint q;
    q = (scaled >= 0.0) ? longint'(scaled + 0.5) : -longint'(-scaled + 0.5);
    return saturate16(q);
  endfunction

  function automatic logic [31:0] loop_sample(input int c);
    real dr = 0.0, di = 0.0, zr, zi, yr, yi, wr, wi;
    longint m = out_count[c] - 2;
    for (int j = 0; j < 8; j++) begin
      analog_tx(c, m - loop_lag - j, zr, zi);
      dr += fd[j] * zr;
      di += fd[j] * zi;
    end
    yr = h_re[c] * dr - h_im[c] * di;
    yi = h_re[c] * di + h_im[c] * dr;
    wr = yr + rx_image_re * yr + rx_image_im * yi + rx_dc_re;
    wi = yi + rx_image_im * yr - rx_image_re * yi + rx_dc_im;
    return {quantize(wr), quantize(wi)};
  endfunction

  task automatic drive_loopback();
    longint e = cyc + 1;
    bit strobe = 1'b0;
    if (lb_run && e == lb_next) begin
      strobe = 1'b1;
      lb_next = e + lb_period;
    end else if (e == lb_extra_edge) begin
      strobe = 1'b1;
    end
    if (table_run && table_next < exact_counts[1] &&
        e == table_start + SLOT * longint'(exact_lb[table_next][47:32]) + 16) begin
      lb_stb = 1'b1;
      lb_iq = exact_lb[table_next][31:0];
      lb_chain = lb_select[0];
      table_next++;
      return;
    end
    lb_stb = strobe;
    if (strobe) begin
      lb_iq = loop_sample(lb_select);
      lb_chain = lb_select[0] ^ lb_wrong;
      lb_sent++;
      if (silence_from >= 0 && out_count[lb_select] - 2 - delay_now - 13 >= silence_from)
        lb_silent++;
    end else begin
      lb_iq = $urandom;
      lb_chain = $urandom;
    end
  endtask

  task automatic set_analog(input int c, input real gain, input real phase_deg, input real image_db,
                            input real image_deg, input real leak_dbfs, input real leak_deg);
    real amp = $pow(10.0, image_db / 20.0);
    real leak = $pow(10.0, leak_dbfs / 20.0);
    real pi = 3.14159265358979;
    h_re[c] = gain * $cos(phase_deg * pi / 180.0);
    h_im[c] = gain * $sin(phase_deg * pi / 180.0);
    image_re[c][0] = amp * $cos(image_deg * pi / 180.0);
    image_im[c][0] = amp * $sin(image_deg * pi / 180.0);
    image_re[c][1] = 0.15 * amp * $cos((image_deg + 70.0) * pi / 180.0);
    image_im[c][1] = 0.15 * amp * $sin((image_deg + 70.0) * pi / 180.0);
    image_re[c][2] = 0.0;
    image_im[c][2] = 0.0;
    leak_re[c] = leak * $cos(leak_deg * pi / 180.0);
    leak_im[c] = leak * $sin(leak_deg * pi / 180.0);
  endtask

  // U is a build parameter (40 or 56 cycles). Two loopback samples 40 cycles apart make an overrun
  // only when U is 56, which is how the bench finds it. The estimator must be on with its intake
  // enabled for the chain that the loopback names.
  task automatic probe_frame();
    longint first, last;
    bit running = lb_run;
    lb_run = 1'b0;
    core_cycles(2 * FRAME);
    read_field(ADDR_LB_COUNTS, 16, 16, first);
    lb_extra_edge = cyc + 5;
    core_cycles(20);
    lb_extra_edge = lb_extra_edge + 40;
    core_cycles(2 * FRAME);
    read_field(ADDR_LB_COUNTS, 16, 16, last);
    frame = (last > first) ? 56 : 40;
    overruns_base = last;
    lb_period = frame;
    if (running) begin
      lb_next = cyc + SLOT;
      lb_run = 1'b1;
    end
  endtask

  task automatic start_loopback(input int c, input longint first_edge);
    lb_select = c;
    lb_next = first_edge;
    lb_run = 1'b1;
  endtask

  // RING MASTER

  logic [63:0] rx_bytes = '0;
  int          rx_length = 0;
  longint      rx_start = 0;
  logic [63:0] packet_data [$];
  int          packet_length [$];
  longint      packet_edge [$];             // edge after which the first byte was on ring_out
  bit          ring_busy = 1'b0;
  longint      put_first_edge = 0;          // edge that took the first byte of the last packet sent
  longint      put_last_edge = 0;
  longint      access_cycle_low = 0;        // core cycles that bracket the last register access
  longint      access_cycle_high = 0;
  longint      last_response_edge = 0;

  always @(negedge clk_ring) begin
    if (judge_ring && rst_ring_n) begin
      if (ring_out_valid === 1'b1) begin
        if (rx_length == 0)
          rx_start = rcyc;
        rx_bytes = {rx_bytes[55:0], ring_out_data};
        rx_length++;
        if (rx_length == 8) begin
          packet_data.push_back(rx_bytes);
          packet_length.push_back(8);
          packet_edge.push_back(rx_start);
          rx_length = 0;
        end
      end else if (rx_length > 0) begin
        packet_data.push_back(rx_bytes << (8 * (8 - rx_length)));
        packet_length.push_back(rx_length);
        packet_edge.push_back(rx_start);
        rx_length = 0;
      end
    end else begin
      rx_length = 0;
    end
  end

  task automatic ring_lock();
    while (ring_busy)
      @(negedge clk_ring);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  task automatic ring_put(input logic [63:0] packet, input int length, input bit keep_valid);
    for (int i = 0; i < length; i++) begin
      @(negedge clk_ring);
      ring_in_data = packet[63 - 8*i -: 8];
      ring_in_valid = 1'b1;
      if (i == 0)
        put_first_edge = rcyc + 1;
      put_last_edge = rcyc + 1;
    end
    if (!keep_valid) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
  endtask

  task automatic ring_take(output logic [63:0] data, output int length, output longint clock_edge,
                           input longint limit, output bit got);
    longint start = rcyc;
    got = 1'b0;
    while (packet_data.size() == 0 && rcyc - start < limit)
      @(negedge clk_ring);
    if (packet_data.size() > 0) begin
      data = packet_data.pop_front();
      length = packet_length.pop_front();
      clock_edge = packet_edge.pop_front();
      got = 1'b1;
    end
  endtask

  function automatic logic [63:0] request(input bit write, input logic [11:0] addr, input logic [31:0] data);
    return {NODE, write ? 8'h01 : 8'h02, 4'h0, addr, write ? data : 32'h0};
  endfunction

  // Register accesses are served by one process, so that the ring code is not copied into every
  // call site when the bench is compiled.
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
  } access_t;

  access_t     access_slot;
  bit          access_pending = 1'b0;
  bit          serve_plain = 1'b0;               // an error response or none is a failure
  logic [31:0] access_rdata;
  bit          access_error;
  bit          access_answered;

  task automatic ring_access(input bit plain, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit answered);
    while (access_pending)
      @(negedge clk_ring);
    serve_plain = plain;
    access_slot = {write, addr, wdata};
    access_pending = 1'b1;
    wait (!access_pending);
    rdata = access_rdata;
    error = access_error;
    answered = access_answered;
  endtask

  // Sends one request and checks the form of its response.
  initial begin
    access_t a;
    logic [63:0] response;
    logic [7:0] opcode;
    logic [31:0] rdata;
    int length;
    longint clock_edge;
    bit error, answered;
    forever begin
      wait (access_pending);
      a = access_slot;
      opcode = a.write ? 8'h01 : 8'h02;
      ring_lock();
      if (packet_data.size() > 0) begin
        fail($sformatf("stray ring packet %h before access to %h", packet_data[0], a.addr));
        packet_data.delete();
        packet_length.delete();
        packet_edge.delete();
      end
      ring_put(request(a.write, a.addr, a.data), 8, 1'b0);
      access_cycle_low = cyc;
      ring_take(response, length, clock_edge, RING_TIMEOUT, answered);
      access_cycle_high = cyc;
      last_response_edge = clock_edge;
      error = 1'b1;
      rdata = 32'h0;
      if (answered) begin
        check(length == 8, $sformatf("response to %h cut after %0d bytes", a.addr, length));
        check(response[63:56] == 8'h00, $sformatf("response to %h addressed to %h", a.addr, response[63:56]));
        check(response[55:48] == (opcode | 8'h80) || response[55:48] == (opcode | 8'hC0),
              $sformatf("response opcode %h for opcode %h", response[55:48], opcode));
        check(response[47:32] == {4'h0, a.addr}, $sformatf("response address %h for %h", response[47:32], a.addr));
        error = response[54];
        rdata = response[31:0];
        if (error)
          check(rdata == 32'h0, $sformatf("error response to %h carries data %h", a.addr, rdata));
        else if (a.write)
          check(rdata == a.data, $sformatf("write response to %h echoes %h, not %h", a.addr, rdata, a.data));
      end
      ring_unlock();
      if (serve_plain && !answered)
        fail($sformatf("no response to %s of %h", a.write ? "write" : "read", a.addr));
      if (serve_plain && answered && error)
        fail($sformatf("error response to %s of %h", a.write ? "write" : "read", a.addr));
      access_rdata = rdata;
      access_error = error;
      access_answered = answered;
      access_pending = 1'b0;
    end
  end

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error, answered;
    ring_access(1'b1, 1'b0, addr, 32'h0, data, error, answered);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] echo;
    bit error, answered;
    ring_access(1'b1, 1'b1, addr, data, echo, error, answered);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (value & mask), $sformatf("%s: register %h reads %h, expected %h (mask %h)", what,
                                                    addr, data, value, mask));
  endtask

  function automatic logic [31:0] sign18(input longint v);
    logic [17:0] f = v[17:0];
    return {{14{f[17]}}, f};
  endfunction

  task automatic write_bank(input logic [11:0] base, input bank_t b);
    for (int k = 0; k < 8; k++) begin
      reg_write(base + 12'(2 * k), sign18(coef_i(b, k)));
      reg_write(base + 12'(2 * k + 1), sign18(coef_q(b, k)));
    end
  endtask

  task automatic read_bank(input logic [11:0] base, output bank_t b);
    logic [31:0] di, dq;
    for (int k = 0; k < 8; k++) begin
      reg_read(base + 12'(2 * k), di);
      reg_read(base + 12'(2 * k + 1), dq);
      check(di == sign18(longint'($signed(di[17:0]))) && dq == sign18(longint'($signed(dq[17:0]))),
            $sformatf("coefficient %0d at %h not sign-extended (%h, %h)", k, base, di, dq));
      b[36*k +: 36] = {di[17:0], dq[17:0]};
    end
  endtask

  // POWER HANDSHAKE

  logic   ack_seen = 1'b0;
  real    ack_rise_time = 0.0;
  real    ack_fall_time = 0.0;
  int     ack_rises = 0;
  int     ack_falls = 0;
  real    req_time = 0.0;

  // pwr_ack rises only after a pwr_req rise or a core reset since its last rise, and falls only
  // after a pwr_req fall or a core reset since its last fall. A request withdrawn or renewed during
  // a sequence still moves pwr_ack, so the two directions are tracked apart.
  bit     req_seen = 1'b0;
  bit     rise_cause = 1'b0;
  bit     fall_cause = 1'b0;

  always @(negedge clk_ring) begin
    if (!rst_core_n) begin
      rise_cause = 1'b1;
      fall_cause = 1'b1;
    end
    rise_cause |= pwr_req && !req_seen;
    fall_cause |= !pwr_req && req_seen;
    req_seen = pwr_req;
    if (judge_ring) begin
      if (pwr_ack === 1'b1 && ack_seen !== 1'b1) begin
        ack_rise_time = $realtime - 5.0;
        ack_rises++;
        check(rise_cause, "pwr_ack rose with no pwr_req rise or core reset since its last rise");
        rise_cause = 1'b0;
      end
      if (pwr_ack !== 1'b1 && ack_seen === 1'b1) begin
        ack_fall_time = $realtime - 5.0;
        ack_falls++;
        check(fall_cause, "pwr_ack fell with no pwr_req fall or core reset since its last fall");
        fall_cause = 1'b0;
      end
      ack_seen = pwr_ack;
    end
  end

  // ESTIMATOR SUPPLY
  // VDD_EST as the SoC switches it: raised with each rise of pwr_req and removed as soon as
  // pwr_ack has fallen with pwr_req low. With +est_off, tb/est_off.sv (extra bench) drives the
  // estimator's outputs at the clamps while the supply is off.
  bit    est_supply = 1'b0;
  int    supply_removals = 0;
  string est_off = "";
  int    est_off_points = 0;           // clamp inputs that tb/est_off.sv drives

  always @(posedge pwr_req)
    est_supply = 1'b1;

  always @(negedge pwr_ack) begin
    if (!pwr_req && est_supply) begin
      est_supply = 1'b0;
      supply_removals++;
    end
  end

  // The PD_EST chain ends reach scan_out through clamps, which hold them low while the supply is off.
  always @(negedge clk_core) begin
    if (judge_core && !est_supply && scan_out[31:9] !== 23'h0)
      fail($sformatf("scan_out[31:9] = %h with VDD_EST off", scan_out[31:9]));
  end

  // Drives pwr_req for the next ring edge and returns that edge's time.
  task automatic set_req(input logic value);
    @(negedge clk_ring);
    pwr_req = value;
    req_time = $realtime + 5.0;
  endtask

  task automatic wait_ack(input logic value, input int limit);
    int n = 0;
    while (ack_seen !== value && n < limit) begin
      @(negedge clk_ring);
      n++;
    end
    check(ack_seen === value, $sformatf("pwr_ack not %0d within %0d ring cycles", value, limit));
  endtask

  // Delay from a pwr_req edge to pwr_ack, in ns, for a sequence of the given length in core cycles. The
  // synchronizer depths are not stated, so we allow up to four flops on each side.
  task automatic check_handshake(input string what, input real delay, input int length);
    real low = length * period_ns + 10.0;
    real high = length * period_ns + 4.0 * period_ns + 4.0 * 10.0 + 10.0;
    check(delay >= low && delay <= high, $sformatf("%s: pwr_ack after %0.1f ns, allowed %0.1f to %0.1f ns", what,
                                                  delay, low, high));
  endtask

  real up_delay = 0.0;
  real down_delay = 0.0;

  task automatic power_up();
    int rises = ack_rises;
    set_req(1'b1);
    wait_ack(1'b1, 100);
    up_delay = ack_rise_time - req_time;
    check(ack_rises == rises + 1, "pwr_ack rose more than once");
    check_handshake("power-up", up_delay, 180);
  endtask

  task automatic power_down();
    set_req(1'b0);
    wait_ack(1'b0, 100);
    down_delay = ack_fall_time - req_time;
    check_handshake("power-down", down_delay, 12);
  endtask

  // REGISTER HELPERS

  task automatic status_expect(input logic [1:0] state, input logic clamps, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    check(data[1:0] == state, $sformatf("%s: STATUS power state %0d, expected %0d", what, data[1:0], state));
    check(data[2] == clamps, $sformatf("%s: STATUS clamps %0d, expected %0d", what, data[2], clamps));
    check(data[31:8] == 0, $sformatf("%s: STATUS unlisted bits %h", what, data));
  endtask

  function automatic logic [31:0] fixed(input real v, input real unit);
    real scaled = v / unit;
    longint q = (scaled >= 0.0) ? longint'(scaled + 0.5) : -longint'(-scaled + 0.5);
    return 32'(q);
  endfunction

  // Estimator settings from the analog model, as the SoC would measure them.
  task automatic program_estimator(input int c, input int delay, input bit ctap_zero);
    real pi = 3.14159265358979;
    real mag2 = h_re[c] * h_re[c] + h_im[c] * h_im[c];
    real ct_re = (h_re[c] * h_re[c] - h_im[c] * h_im[c]) / mag2;
    real ct_im = -2.0 * h_re[c] * h_im[c] / mag2;
    real cd_re = h_re[c] / (2.0 * mag2);
    real cd_im = -h_im[c] / (2.0 * mag2);
    logic [11:0] ctap = (c == 0) ? ADDR_C_TAP0 : ADDR_C_TAP1;
    logic [11:0] cdc = (c == 0) ? ADDR_C_DC0 : ADDR_C_DC1;
    reg_write(ADDR_DELAY, 32'(delay));
    delay_now = delay;
    for (int j = 0; j < 8; j++) begin
      reg_write(ADDR_ALIGN + 12'(2 * j), fixed(fd[j] * h_re[c], 1.0 / 16384.0) & 32'hffff);
      reg_write(ADDR_ALIGN + 12'(2 * j + 1), fixed(fd[j] * h_im[c], 1.0 / 16384.0) & 32'hffff);
    end
    reg_write(ADDR_LB_DC, fixed(rx_dc_re, 1.0 / 32768.0) & 32'hffff);
    reg_write(ADDR_LB_DC + 1, fixed(rx_dc_im, 1.0 / 32768.0) & 32'hffff);
    reg_write(ADDR_LB_IMAGE, fixed(rx_image_re, 1.0 / 32768.0) & 32'hffff);
    reg_write(ADDR_LB_IMAGE + 1, fixed(rx_image_im, 1.0 / 32768.0) & 32'hffff);
    if (ctap_zero) begin
      ct_re = 0.0;
      ct_im = 0.0;
      cd_re = 0.0;
      cd_im = 0.0;
    end
    reg_write(ctap, fixed(ct_re, 1.0 / 65536.0) & 32'h3ffff);
    reg_write(ctap + 1, fixed(ct_im, 1.0 / 65536.0) & 32'h3ffff);
    reg_write(cdc, fixed(cd_re, 1.0 / 65536.0) & 32'h3ffff);
    reg_write(cdc + 1, fixed(cd_im, 1.0 / 65536.0) & 32'h3ffff);
  endtask

  task automatic set_fd_integer();
    foreach (fd[j])
      fd[j] = 0.0;
    fd[0] = 1.0;
  endtask

  // Hann-windowed sinc delayed by 3 + mu samples, unit gain at DC.
  task automatic set_fd_fraction(input real mu);
    real pi = 3.14159265358979;
    real sum = 0.0;
    real t;
    foreach (fd[j]) begin
      t = $itor(j) - 3.0 - mu;
      fd[j] = (t < 1.0e-9 && t > -1.0e-9) ? 1.0 : $sin(pi * t) / (pi * t);
      fd[j] *= 0.5 - 0.5 * $cos(2.0 * pi * ($itor(j) + 0.5) / 8.0);
      sum += fd[j];
    end
    foreach (fd[j])
      fd[j] = fd[j] / sum;
  endtask

  // Makes the given banks active. With the TX idle the swap waits for the first sample, so the
  // checker takes the new banks from there; with traffic it watches for the change.
  task automatic install_banks(input bank_t b0, input bank_t b1);
    bit running = tx_run[0] || tx_run[1];
    longint seen [2];
    write_bank(ADDR_SHADOW0, b0);
    write_bank(ADDR_SHADOW1, b1);
    for (int c = 0; c < 2; c++) begin
      seen[c] = switches[c];
      options[c].delete();
      options_keep[c] = 1'b0;
      if (running)
        options[c].push_back(c == 0 ? b0 : b1);
    end
    reg_write(ADDR_CORR_CTRL, 32'h3);
    if (!running) begin
      bank_now[0] = b0;
      bank_now[1] = b1;
    end
    for (int c = 0; c < 2; c++)
      if (running && bank_now[c] != (c == 0 ? b0 : b1))
        wait_switch(c, seen[c] + 1, 40 * SLOT, "bank installed under traffic");
  endtask

  // BRING-UP

  task automatic init_state();
    for (int c = 0; c < 2; c++) begin
      tx_run[c] = 1'b0;
      tx_source[c] = SOURCE_VECTOR;
      tx_index[c] = 0;
      tx_next[c] = 0;
      tx_gap[c] = 0;
      tx_early[c] = 0;
      tx_delay[c] = 0;
      tx_extra_edge[c] = -1;
      last_accept[c] = -1;
      strobes_dropped[c] = 0;
      tx_in_stb[c] = 1'b0;
      tx_in_iq[c] = 32'h0;
      line_now[c] = '0;
      line_clear[c] = 1'b0;
      bank_now[c] = '0;
      options_keep[c] = 1'b0;
      hold[c] = 1'b0;
      follow[c] = 1'b0;
      decay[c] = -1;
      out_count[c] = 0;
      out_last[c] = 32'h0;
      out_seen[c] = 1'b0;
      switches[c] = 0;
      switch_edge[c] = -1;
      before_switch_edge[c] = -1;
      prior_switch_edge[c] = -1;
      logging[c] = 1'b0;
      logged_bank[c].delete();
      logged_edge[c].delete();
      logged_before[c].delete();
      last_out_edge[c] = -1;
      vector_valid[c] = 1'b1;
      vector_checked[c] = 0;
      spacing_first[c] = 0;
      spacing_last[c] = 0;
      spacing_count[c] = 0;
      h_re[c] = 0.5;
      h_im[c] = 0.0;
      leak_re[c] = 0.0;
      leak_im[c] = 0.0;
      for (int k = 0; k < 3; k++) begin
        image_re[c][k] = 0.0;
        image_im[c][k] = 0.0;
      end
    end
    set_fd_integer();
  endtask

  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    pwr_req = 1'b0;
    core_cycles(24);
    judge_core = 1'b1;
    ring_cycles(10);
    #0.3 rst_ring_n = 1'b1;
    core_cycles(5);
    @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;
    rst_release_edge = cyc + 1;
    judge_ring = 1'b1;
    ring_cycles(8);
  endtask

  // Asserts the core reset 0.3 ns after a core edge, as a board reset would, asynchronously.
  task automatic core_reset(input longint cycles);
    @(posedge clk_core);
    #0.3 rst_core_n = 1'b0;
    rst_assert_edge = cyc + 1;
    core_reset_asserted();
    repeat (cycles) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;
    rst_release_edge = cyc + 1;
  endtask

  // TESTS

  // TEST HELPERS

  real core_edge_time = 0.0;
  real ring_edge_time = 0.0;

  always @(posedge clk_core)
    if (cyc == 0)
      core_edge_time = $realtime;

  always @(posedge clk_ring)
    if (rcyc == 0)
      ring_edge_time = $realtime;

  // Core edges at or before time t.
  function automatic longint cycle_at(input real t);
    return longint'($floor((t - core_edge_time) / period_ns)) + 1;
  endfunction

  function automatic longint access_cycle();
    return (access_cycle_low + access_cycle_high) / 2;
  endfunction

  // Traffic on both chains, chain 1 three cycles behind chain 0, and the loopback of one chain.
  task automatic start_traffic(input int looped);
    longint e = cyc + 24 - ((cyc + 24) % SLOT);
    start_tx(0, SOURCE_VECTOR, e);
    start_tx(1, SOURCE_VECTOR, e + 3);
    start_loopback(looped, e + 5);
  endtask

  task automatic stop_traffic();
    tx_run[0] = 1'b0;
    tx_run[1] = 1'b0;
    lb_run = 1'b0;
    core_cycles(3 * LATENCY);
  endtask

  // With c_tap = c_dc = 0 every load is w + floor(-w / 2^alpha) whatever the solution, so each
  // output stays predictable while the estimator and back-substitution run in full.
  task automatic estimator_loads(input int c, input int delay, input int period, input int shift);
    program_estimator(c, delay, 1'b1);
    reg_write(ADDR_BS_PERIOD, 32'(period));
    reg_write(ADDR_BS_ALPHA, 32'(shift));
    decay[c] = shift;
  endtask

  task automatic read_field(input logic [11:0] addr, input int low, input int width, output longint value);
    logic [31:0] data;
    reg_read(addr, data);
    value = longint'((data >> low) & ((64'd1 << width) - 1));
  endtask

  task automatic wait_switch(input int c, input longint count, input longint limit, input string what);
    longint start = cyc;
    while (switches[c] < count && cyc - start < limit)
      @(negedge clk_core);
    if (switches[c] < count) begin
      fail($sformatf("%s: chain %0d did not change bank within %0d cycles", what, c, limit));
      show_state();
    end
  endtask

  task automatic show_state();
    logic [31:0] status, sticky, lb_counts, est_counts, updates;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_STICKY, sticky);
    reg_read(ADDR_LB_COUNTS, lb_counts);
    reg_read(ADDR_EST_COUNTS, est_counts);
    reg_read(ADDR_UPDATES, updates);
    $display("INFO STATUS %h STICKY %h LB_COUNTS %h EST_COUNTS %h UPDATES %0d", status, sticky, lb_counts,
             est_counts, updates);
  endtask

  // Updates must not start while the contiguous count is below D + 16, and must start again after.
  task automatic check_pause(input string what, input longint event_cycle, input int delay);
    longint resume = event_cycle + SLOT * (delay + 17) + LATENCY;
    longint u1, u2, u3, c1, c3;
    while (cyc < event_cycle + 3 * SLOT + LATENCY)
      @(negedge clk_core);
    read_field(ADDR_UPDATES, 0, 32, u1);
    check(access_cycle_low > event_cycle, $sformatf("%s: first UPDATES read began before the break", what));
    while (cyc < resume - 450)
      @(negedge clk_core);
    read_field(ADDR_UPDATES, 0, 32, u2);
    check(access_cycle_high < resume, $sformatf("%s: second UPDATES read ended after the resume point", what));
    check(u2 == u1, $sformatf("%s: %0d updates started before D + 16 contiguous samples", what, u2 - u1));
    while (cyc < resume + 24 * frame)
      @(negedge clk_core);
    c1 = cyc;
    read_field(ADDR_UPDATES, 0, 32, u3);
    c3 = access_cycle();
    check(u3 - u2 >= (c3 - resume) / frame - 6,
          $sformatf("%s: only %0d updates in the %0d cycles after the resume point", what, u3 - u2, c3 - resume));
  endtask

  // RUN: WORKLOAD

  task automatic test_workload();
    longint updates_a, updates_b, updates_end, cycle_a, cycle_b, loads, counts, sticky, low_energy;
    real peak_from_ns = -1.0;
    real peak_to_ns = -1.0;
    longint spacing_max = 0, spacing;
    int update_cycles;
    bring_up();
    install_banks(bank_a[0], bank_a[1]);
    set_analog(0, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    loop_lag = 64;
    power_up();
    estimator_loads(0, 64, 32, 7);
    reg_write(ADDR_CAL_CTRL, 32'h6);
    probe_frame();
    spacing_on = 1'b1;
    start_traffic(0);

    // The power window starts once the first load has reached the corrector,
    // so that both chains, the array updates and back-substitution all run
    // in it, and ends with the vectors.
    fork
      begin
        wait (switches[0] >= 1);
        peak_from_ns = $realtime;
      end
    join_none

    wait_outputs(0, 480, 20000);
    read_field(ADDR_UPDATES, 0, 32, updates_a);
    cycle_a = access_cycle();
    wait_outputs(0, 1960, 20000);
    read_field(ADDR_UPDATES, 0, 32, updates_b);
    cycle_b = access_cycle();
    wait_outputs(0, 2048, 2000);
    peak_to_ns = $realtime;
    wait_outputs(1, 2048, 2000);
    read_field(ADDR_STICKY, 0, 32, sticky);
    stop_traffic();
    spacing_on = 1'b0;

    check(vector_checked[1] == 2048,
          $sformatf("chain 1: %0d of 2048 outputs checked against out_a1", vector_checked[1]));
    check(switches[0] >= 1, "chain 0: no coefficient load reached the corrector");
    check(vector_checked[0] >= 256, $sformatf("chain 0: only %0d outputs checked against out_a0", vector_checked[0]));

    read_field(ADDR_UPDATES, 0, 32, updates_end);
    read_field(ADDR_EST_COUNTS, 16, 16, loads);
    read_field(ADDR_EST_COUNTS, 0, 16, low_energy);
    read_field(ADDR_LB_COUNTS, 0, 32, counts);
    check(loads >= updates_end / 32 - 3 && loads <= updates_end / 32,
          $sformatf("%0d loads for %0d updates at B = 32", loads, updates_end));
    check(switches[0] == loads || switches[0] == loads - 1,
          $sformatf("%0d bank changes seen on chain 0 for %0d loads", switches[0], loads));
    check(counts == overruns_base << 16, $sformatf("LB_COUNTS %h with one loopback sample per frame", counts));
    check(low_energy == 0, $sformatf("%0d low-energy samples with a full-scale signal", low_energy));
    check(sticky == 0, $sformatf("STICKY %h after the workload", sticky));
    check(updates_b > updates_a, "UPDATES did not advance");
    check(peak_from_ns > 0.0 && peak_from_ns + 5000.0 < peak_to_ns,
          $sformatf("power window from %0.0f to %0.0f ns", peak_from_ns, peak_to_ns));

    for (int c = 0; c < 2; c++) begin
      spacing = (spacing_last[c] - spacing_first[c]) / (spacing_count[c] - 1);
      check(spacing_last[c] - spacing_first[c] == SLOT * (spacing_count[c] - 1),
            $sformatf("chain %0d: %0d outputs over %0d cycles", c, spacing_count[c],
                      spacing_last[c] - spacing_first[c]));
      if (spacing > spacing_max)
        spacing_max = spacing;
    end
    update_cycles = 9999;
    if (updates_b > updates_a)
      update_cycles = int'((cycle_b - cycle_a + (updates_b - updates_a) / 2) / (updates_b - updates_a));
    check(update_cycles <= 56, $sformatf("%0d cycles per array update", update_cycles));
    $display("INFO chain 0 took its first load at edge %0d after %0d model-vector checks; %0d loads, %0d updates",
             switch_edge[0], vector_checked[0], loads, updates_end);
    $display("FIGURE corrector_latency %0d", latency_max);
    $display("FIGURE corrector_latency_spread %0d", latency_max - latency_min);
    $display("FIGURE tx_cycles_per_sample %0d", spacing_max);
    $display("FIGURE update_cycles %0d", update_cycles);
    $display("FIGURE peak_from_ns %0.0f", peak_from_ns);
    $display("FIGURE peak_to_ns %0.0f", peak_to_ns);
  endtask

  // RUN: CORE RESET ALONE

  task automatic test_reset_core();
    logic [31:0] data, first_data;
    bank_t b;
    bit inflight_error, answered, error, first_error, first_answered;
    longint errors_before, errors_during, value, expected_errors;
    real assert_time, release_time, delay;
    logic [63:0] forward, got;
    int length;
    longint clock_edge;
    bit taken;
    bring_up();
    install_banks(bank_a[0], bank_a[1]);
    set_analog(0, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    loop_lag = 64;
    power_up();
    estimator_loads(0, 64, 32, 0);
    reg_write(ADDR_CAL_CTRL, 32'h6);
    probe_frame();
    read_field(ADDR_RING_RESET_ERRS, 0, 16, errors_before);
    start_traffic(0);
    wait_outputs(0, 400, 20000);

    // reset asserted while a write is being executed
    fork
      ring_access(1'b0, 1'b1, ADDR_DELAY, 32'd100, data, inflight_error, answered);
      begin
        wait (ring_in_valid === 1'b1);
        ring_cycles(7);
        @(posedge clk_core);
        #0.3 rst_core_n = 1'b0;
        assert_time = $realtime;
        rst_assert_edge = cyc + 1;
        core_reset_asserted();
      end
    join
    check(answered && inflight_error, "write that completed after the core reset asserted not answered with an error");

    wait_ack(1'b0, 10);
    delay = ack_fall_time - assert_time;
    check(delay <= 60.0, $sformatf("pwr_ack fell %0.1f ns after the core reset", delay));
    for (int c = 0; c < 2; c++) begin
      bank_now[c] = bank_zero;
      decay[c] = -1;
      options[c].delete();
      options_keep[c] = 1'b0;
    end

    // requests during the reset, and a forwarded packet
    expected_errors = 0;
    ring_access(1'b0, 1'b0, ADDR_DELAY, 32'h0, data, error, answered);
    check(answered && error, "read during the core reset not answered with an error");
    check(last_response_edge - put_last_edge <= 6, $sformatf("error response %0d ring cycles after the request",
                                                           last_response_edge - put_last_edge));
    expected_errors++;
    ring_access(1'b0, 1'b1, ADDR_CAL_CTRL, 32'h7, data, error, answered);
    check(answered && error, "write during the core reset not answered with an error");
    expected_errors++;
    ring_access(1'b0, 1'b0, ADDR_ID, 32'h0, data, error, answered);
    check(answered && error, "ID read during the core reset not answered with an error");
    expected_errors++;
    read_field(ADDR_RING_RESET_ERRS, 0, 16, errors_during);
    check(errors_during == errors_before + expected_errors ||
          (inflight_error && errors_during == errors_before + expected_errors + 1),
          $sformatf("RING_RESET_ERRS %0d during the reset, %0d before, %0d error responses", errors_during,
                    errors_before, expected_errors + inflight_error));
    forward = 64'h2201_0203_0405_0607;
    ring_lock();
    ring_put(forward, 8, 1'b0);
    ring_take(got, length, clock_edge, 40, taken);
    ring_unlock();
    check(taken && got == forward && length == 8, "packet for another node not forwarded during the core reset");
    check(!taken || clock_edge == put_first_edge + 2, $sformatf("forwarded %0d ring cycles late during the core reset",
                                                          clock_edge - put_first_edge));
    check(ack_seen === 1'b0, "pwr_ack high during the core reset");
    core_cycles(600);

    // release with a TX strobe on the first edge and a ring request in the first ring cycle after it
    forever begin
      @(negedge clk_ring);
      #0.1;
      for (int i = 0; i < 4 && !(tx_next[0] == cyc + 1); i++)
        @(posedge clk_core) #0.3;
      if (tx_next[0] == cyc + 1)
        break;
    end
    rst_core_n = 1'b1;
    release_time = $realtime;
    rst_release_edge = cyc + 1;
    ring_lock();
    ring_in_data = NODE;
    ring_in_valid = 1'b1;
    put_first_edge = rcyc + 1;
    ring_put(request(1'b1, ADDR_DELAY, 32'd123) << 8, 7, 1'b0);
    access_cycle_low = cyc;
    ring_take(got, length, clock_edge, RING_TIMEOUT, first_answered);
    ring_unlock();
    check(first_answered && length == 8, "no response to the request in the first ring cycle after the reset");
    first_error = got[54];
    check(got[63:32] == {8'h00, 8'h81 | (first_error ? 8'h40 : 8'h00), 4'h0, ADDR_DELAY} &&
          got[31:0] == (first_error ? 32'h0 : 32'd123), $sformatf("response %h to the first request", got));
    $display("INFO request in the first ring cycle after the core reset answered %0s",
             first_error ? "with an error" : "normally");

    wait_ack(1'b1, 200);
    delay = ack_rise_time - release_time;
    check(delay >= 180.0 * period_ns && delay <= (180.0 + RELEASE_SETTLE) * period_ns + 60.0,
          $sformatf("pwr_ack rose %0.1f ns after the core reset ended", delay));
    check(ack_rises == 2, $sformatf("pwr_ack rose %0d times", ack_rises));

    // registers after the reset
    read_field(ADDR_RING_RESET_ERRS, 0, 16, value);
    check(value == errors_during + first_error, $sformatf("RING_RESET_ERRS %0d after the reset, %0d expected", value,
                                                        errors_during + first_error));
    reg_expect(ADDR_DELAY, first_error ? 32'd64 : 32'd123, 32'hffffffff, "DELAY after the core reset");
    reg_expect(ADDR_CAL_CTRL, 32'h0, 32'hffffffff, "CAL_CTRL after the core reset");
    reg_expect(ADDR_BS_PERIOD, 32'd256, 32'hffffffff, "BS_PERIOD after the core reset");
    reg_expect(ADDR_BS_ALPHA, 32'd2, 32'hffffffff, "BS_ALPHA after the core reset");
    reg_expect(ADDR_STICKY, 32'h0, 32'hffffffff, "STICKY after the core reset");
    reg_expect(ADDR_UPDATES, 32'h0, 32'hffffffff, "UPDATES after the core reset");
    reg_expect(ADDR_LB_COUNTS, 32'h0, 32'hffffffff, "LB_COUNTS after the core reset");
    reg_expect(ADDR_EST_COUNTS, 32'h0, 32'hffffffff, "EST_COUNTS after the core reset");
    status_expect(2'd2, 1'b0, "after the core reset and the power-up that follows");

    // corrector restart: both banks cleared, outputs from a zero delay line
    for (int c = 0; c < 2; c++) begin
      read_bank(c == 0 ? ADDR_ACTIVE0 : ADDR_ACTIVE1, b);
      check(b == bank_zero, $sformatf("chain %0d active bank after the core reset:%s", c, bank_text(b)));
      read_bank(c == 0 ? ADDR_SHADOW0 : ADDR_SHADOW1, b);
      check(b == bank_zero, $sformatf("chain %0d shadow bank after the core reset:%s", c, bank_text(b)));
    end
    check(out_count[0] > 100 && out_count[1] > 100, "too few outputs after the core reset");
    $display("INFO first samples accepted after the core reset at edges %0d and %0d, release before edge %0d",
             first_after_reset[0], first_after_reset[1], rst_release_edge);
    install_banks(bank_a[0], bank_a[1]);
    wait_outputs(0, out_count[0] + 100, 2000);
    stop_traffic();

    // core reset one and two ring edges after the last byte of a write was taken, while the
    // write is still crossing into clk_core
    for (int lag = 1; lag <= 2; lag++) begin
      read_field(ADDR_RING_RESET_ERRS, 0, 16, errors_before);
      ring_lock();
      ring_put(request(1'b1, ADDR_DELAY, 32'd321), 8, 1'b0);
      ring_cycles(lag);
      @(posedge clk_core);
      #0.3 rst_core_n = 1'b0;
      rst_assert_edge = cyc + 1;
      core_reset_asserted();
      ring_take(got, length, clock_edge, RING_TIMEOUT, taken);
      ring_unlock();
      check(taken && length == 8 && got == {8'h00, 8'hC1, 4'h0, ADDR_DELAY, 32'h0},
            $sformatf("write cut by a core reset at lag %0d answered %h", lag, got));
      core_cycles(40);
      @(posedge clk_core);
      #0.3 rst_core_n = 1'b1;
      rst_release_edge = cyc + 1;
      wait_ack(1'b1, 200);
      read_field(ADDR_RING_RESET_ERRS, 0, 16, value);
      check(value == errors_before + 1, $sformatf("RING_RESET_ERRS from %0d to %0d for a write cut at lag %0d",
                                                 errors_before, value, lag));
      reg_expect(ADDR_DELAY, 32'd64, 32'hffffffff, $sformatf("DELAY after a write cut at lag %0d", lag));
    end
  endtask

  // RUN: RING RESET ALONE

  localparam int KEPT = 12;
  logic [11:0] kept_address [KEPT] = '{ADDR_CAL_CTRL, ADDR_DELAY, ADDR_SQRT_LAMBDA, ADDR_REG_PERIOD, ADDR_REG_AMP,
                                      ADDR_BS_PERIOD, ADDR_BS_ALPHA, ADDR_RII_FLOOR, ADDR_RII_INIT, ADDR_C_TAP0,
                                      ADDR_ALIGN, ADDR_LB_DC};

  task automatic ring_reset_pulse(input int cycles);
    @(negedge clk_ring);
    #1.3 rst_ring_n = 1'b0;
    ring_cycles(cycles);
    #0.4 rst_ring_n = 1'b1;
  endtask

  // Pulses the ring reset and sends a read of ID whose first byte is taken at the given rising edge
  // of clk_ring after the release. The release comes 0.4 ns after a falling edge.
  task automatic read_after_release(input int first, output bit answered);
    logic [63:0] packet, response;
    int length;
    longint clock_edge;
    packet = request(1'b0, ADDR_ID, 32'h0);
    ring_lock();
    ring_reset_pulse(3);
    for (int n = 1; n < first; n++)
      @(negedge clk_ring);
    for (int i = 0; i < 8; i++) begin
      if (i > 0)
        @(negedge clk_ring);
      ring_in_data = packet[63 - 8*i -: 8];
      ring_in_valid = 1'b1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    ring_take(response, length, clock_edge, 60, answered);
    if (answered)
      check(length == 8 && response == {8'h00, 8'h82, 16'h0000, 32'h4951_4301},
            $sformatf("response %h (%0d bytes) to a read whose first byte came at edge %0d after the release",
                      response, length, first));
    check(packet_data.size() == 0, "more than one packet after a ring reset");
    packet_data.delete();
    packet_length.delete();
    packet_edge.delete();
    ring_unlock();
  endtask

  task automatic test_reset_ring();
    logic [31:0] kept [KEPT];
    logic [31:0] data;
    longint updates_0, updates_1, cycle_0, cycle_1, rises, falls;
    bit answered;
    bring_up();
    install_banks(bank_a[0], bank_a[1]);
    set_analog(0, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    loop_lag = 64;

    // ring reset while off, then while powering up
    ring_reset_pulse(3);
    core_cycles(100);
    check(ack_seen === 1'b0 && ack_rises == 0, "pwr_ack rose after a ring reset while off");
    status_expect(2'd0, 1'b1, "ring reset while off");
    fork
      begin
        set_req(1'b1);
        wait_ack(1'b1, 100);
        check_handshake("power-up across a ring reset", ack_rise_time - req_time, 180);
      end
      begin
        ring_cycles(5);
        ring_reset_pulse(3);
      end
    join
    ring_cycles(20);
    check(ack_rises == 1 && ack_falls == 0, "pwr_ack toggled around a ring reset while powering up");
    status_expect(2'd2, 1'b0, "ring reset while powering up");

    estimator_loads(0, 64, 32, 0);
    reg_write(ADDR_REG_AMP, 32'd300);
    reg_write(ADDR_RII_FLOOR, 32'd50);
    reg_write(ADDR_CAL_CTRL, 32'h6);
    probe_frame();
    start_traffic(0);
    wait_outputs(0, 400, 20000);
    foreach (kept_address[i])
      reg_read(kept_address[i], kept[i]);
    ring_lock();
    ring_put(request(1'b1, ADDR_REG_AMP, 32'd77), 4, 1'b0);
    ring_unlock();
    reg_expect(ADDR_RING_FRAME_ERRS, 32'd1, 32'hffffffff, "RING_FRAME_ERRS before the ring reset");
    read_field(ADDR_UPDATES, 0, 32, updates_0);
    cycle_0 = access_cycle();

    // ring reset in mid-packet, the rest of the packet arriving after the release
    rises = ack_rises;
    falls = ack_falls;
    fork
      begin
        ring_lock();
        ring_put(request(1'b1, ADDR_DELAY, 32'd999), 8, 1'b0);
        ring_unlock();
      end
      begin
        wait (ring_in_valid === 1'b1);
        ring_cycles(2);
        #1.3 rst_ring_n = 1'b0;
        ring_cycles(2);
        #0.4 rst_ring_n = 1'b1;
      end
    join
    ring_cycles(60);
    check(packet_data.size() == 0,
          $sformatf("%0d packets on ring_out after the interrupted packet", packet_data.size()));
    packet_data.delete();
    packet_length.delete();
    packet_edge.delete();
    check(ack_rises == rises && ack_falls == falls && ack_seen === 1'b1, "pwr_ack moved across a ring reset");
    foreach (kept_address[i]) begin
      reg_read(kept_address[i], data);
      check(data == kept[i], $sformatf("register %h changed across a ring reset, %h to %h", kept_address[i],
                                       kept[i], data));
    end
    status_expect(2'd2, 1'b0, "ring reset while on");
    reg_expect(ADDR_RING_FRAME_ERRS, 32'd0, 32'hffffffff, "RING_FRAME_ERRS after the ring reset");
    reg_expect(ADDR_RING_DROPS, 32'd0, 32'hffffffff, "RING_DROPS after the ring reset");
    reg_expect(ADDR_RING_RESET_ERRS, 32'd0, 32'hffffffff, "RING_RESET_ERRS after the ring reset");
    read_field(ADDR_UPDATES, 0, 32, updates_1);
    cycle_1 = access_cycle();
    check(updates_1 - updates_0 >= (cycle_1 - cycle_0) / frame - 8,
          $sformatf("%0d updates in %0d cycles across a ring reset", updates_1 - updates_0, cycle_1 - cycle_0));

    // ring reset while powering down
    fork
      begin
        set_req(1'b0);
        wait_ack(1'b0, 100);
        check_handshake("power-down across a ring reset", ack_fall_time - req_time, 12);
      end
      ring_reset_pulse(3);
    join
    ring_cycles(20);
    status_expect(2'd0, 1'b1, "ring reset while powering down");

    // bytes are taken from the third rising edge after the release
    read_after_release(2, answered);
    check(!answered, "a packet that began at the second ring edge after a ring reset was answered");
    read_after_release(3, answered);
    check(answered, "a packet that began at the third ring edge after a ring reset was not answered");
    wait_outputs(0, out_count[0] + 100, 2000);
    stop_traffic();
    check(switches[0] >= 1, "chain 0: no coefficient load before the power-down");
  endtask

  // RUN: POWER SEQUENCES

  // One attempt to cut the estimator off at a given distance before the load that is due next.
  // Returns 0 when the load had not begun, 1 when it was cut (bank partial), 2 when it had finished.
  task automatic cut_load(input longint due, input longint ahead, output int outcome);
    longint target = due - ahead;
    logic [31:0] status, sticky;
    bank_t shadow;
    longint seen;
    bit found = 1'b0;
    // The synchronized fall is taken about three core cycles after the ring edge.
    while (!found) begin
      @(negedge clk_ring);
      if (cycle_at($realtime + 5.0) + 3 >= target)
        found = 1'b1;
      else if (cycle_at($realtime + 15.0) + 3 > target)
        found = 1'b1;
    end
    pwr_req = 1'b0;
    req_time = $realtime + 5.0;
    wait_ack(1'b0, 100);
    check_handshake("power-down near a load", ack_fall_time - req_time, 12);
    reg_read(ADDR_STATUS, status);
    read_bank(ADDR_SHADOW0, shadow);
    if (status[6]) begin
      outcome = 1;
      for (int k = 0; k < 8; k++)
        check(shadow[36*k +: 36] == bank_a[0][36*k +: 36] || shadow[36*k +: 36] == 36'h0,
              $sformatf("partial shadow coefficient %0d is %h", k, shadow[36*k +: 36]));
      reg_write(ADDR_CORR_CTRL, 32'h1);
      reg_read(ADDR_STICKY, sticky);
      check(sticky[2], "ring swap of a partial bank not refused");
      core_cycles(200);
      reg_write(ADDR_STICKY, 32'h4);
      reg_write(ADDR_CORR_CTRL, 32'h10);
      reg_read(ADDR_STATUS, status);
      check(!status[6], "shadow still partial after shadow_whole");
      options[0].delete();
      options_keep[0] = 1'b0;
      options[0].push_back(shadow);
      seen = switches[0];
      reg_write(ADDR_CORR_CTRL, 32'h1);
      if (shadow != bank_zero)
        wait_switch(0, seen + 1, 400, "swap of the bank left partial");
    end else if (shadow == bank_a[0]) begin
      outcome = 0;
    end else begin
      outcome = 2;
      check(shadow == bank_zero, $sformatf("shadow after a finished load:%s", bank_text(shadow)));
    end
  endtask

  task automatic test_power();
    logic [31:0] data;
    bit error, answered;
    longint rises, falls, due, first_request;
    real delay, rise_time;
    int outcome, ahead;
    longint seen;
    bit cut = 1'b0;
    bring_up();
    install_banks(bank_a[0], bank_a[1]);
    set_analog(0, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    loop_lag = 64;
    start_traffic(0);
    status_expect(2'd0, 1'b1, "after reset");
    reg_read(ADDR_STATUS, data);
    check(data[3] == 1'b1, "estimator idle not read as 1 while clamped");

    // off to on, with STATUS read during the sequence
    fork
      power_up();
      begin
        ring_access(1'b0, 1'b0, ADDR_STATUS, 32'h0, data, error, answered);
        check(answered && !error && data[2:0] == 3'b101, $sformatf("STATUS %h while powering up", data));
      end
    join
    status_expect(2'd2, 1'b0, "on");
    reg_read(ADDR_STATUS, data);
    check(data[3] == 1'b1, $sformatf("STATUS %h: estimator not idle while on with the intake off", data));
    power_down();
    status_expect(2'd0, 1'b1, "off");
    $display("INFO pwr_ack %0.1f ns after pwr_req rose, %0.1f ns after it fell", up_delay, down_delay);
    delay = up_delay - down_delay - 168.0 * period_ns;
    check(delay > -(period_ns + 10.0) && delay < period_ns + 10.0,
          $sformatf("power-up minus power-down delay is 168 cycles and %0.2f ns", delay));

    // pwr_req falls while powering up: the sequence ends, then the power-down follows
    rises = ack_rises;
    falls = ack_falls;
    set_req(1'b1);
    rise_time = req_time;
    ring_cycles(4);
    set_req(1'b0);
    ring_cycles(40);
    check(ack_rises == rises + 1 && ack_falls == falls + 1,
          "pwr_ack did not rise and fall once for a withdrawn request");
    check_handshake("power-up completed after a withdrawn request", ack_rise_time - rise_time, 180);
    delay = ack_fall_time - ack_rise_time;
    check(delay >= 0.0 && delay <= 12.0 * period_ns + 30.0,
          $sformatf("pwr_ack high %0.1f ns for a withdrawn request", delay));
    status_expect(2'd0, 1'b1, "after a withdrawn request");

    // pwr_req rises while powering down: the sequence ends, then the power-up follows
    power_up();
    rises = ack_rises;
    falls = ack_falls;
    set_req(1'b0);
    set_req(1'b1);
    rise_time = req_time;
    ring_cycles(60);
    check(ack_falls == falls + 1 && ack_rises == rises + 1, "pwr_ack did not fall and rise once for a renewed request");
    delay = ack_rise_time - rise_time;
    check(delay >= 180.0 * period_ns && delay <= 200.0 * period_ns + 50.0,
          $sformatf("power-up %0.1f ns after a request renewed during the power-down", delay));
    status_expect(2'd2, 1'b0, "after a renewed request");

    // power-down during a snapshot, then near loads
    estimator_loads(0, 64, 32, 0);
    reg_write(ADDR_CAL_CTRL, 32'h6);
    probe_frame();
    ahead = 400;
    for (int attempt = 0; attempt < 6 && !cut; attempt++) begin
      wait_switch(0, switches[0] + 1, 20000, "first load after power-up");
      first_request = before_switch_edge[0];
      due = first_request + 32 * frame;
      cut_load(due, ahead, outcome);
      $display("INFO power-down %0d cycles before the load due at %0d: %0s", ahead, due,
               outcome == 0 ? "not begun" : outcome == 1 ? "cut" : "finished");
      if (attempt == 0)
        check(outcome == 0, "a load followed a power-down during the snapshot");
      if (outcome == 1)
        cut = 1'b1;
      ahead = (attempt == 0) ? 40 : (outcome == 0) ? ahead - 12 : ahead + 5;
      if (!cut) begin
        options[0].delete();
        options_keep[0] = 1'b0;
        write_bank(ADDR_SHADOW0, bank_a[0]);
        options[0].push_back(bank_a[0]);
        seen = switches[0];
        reg_write(ADDR_CORR_CTRL, 32'h1);
        wait_switch(0, seen + 1, 400, "swap back to coef_a");
        options[0].delete();
        power_up();
      end
    end
    check(cut, "no power-down landed inside a coefficient load");
    for (int c = 0; c < 2; c++) begin
      bank_t kept;
      read_bank(c == 0 ? ADDR_ACTIVE0 : ADDR_ACTIVE1, kept);
      check(kept == bank_now[c], $sformatf("chain %0d ACTIVE reads%s with the estimator off", c, bank_text(kept)));
    end
    wait_outputs(0, out_count[0] + 100, 2000);
    stop_traffic();
  endtask

  // RUN: REFERENCE BREAKS

  // A cycle inside the copy window of the snapshot that is live, from the last two swaps of the
  // chain. When the snapshot fits in B updates its swap comes 1006 to 1400 cycles (U = 40) or 1278
  // to 1600 cycles (U = 56) after the request, and the copy ends 607 or 668 cycles after the frame
  // in which K entered. Otherwise the next request follows the swap.
  function automatic longint break_target(input int c);
    longint period = switch_edge[c] - prior_switch_edge[c];
    if (period > 32 * frame + 20)
      return switch_edge[c] + 360;
    return switch_edge[c] + period - copy_lead();
  endfunction

  // Cycles before a swap that lie in the copy window of its snapshot, for either read latency of
  // the estimator chapter's table.
  function automatic longint copy_lead();
    return (frame == 40) ? 800 : 1000;
  endfunction

  task automatic test_gaps();
    longint target, break_cycle, seen, sticky, u_a, u_b;
    int gaps [3] = '{1, 4, 1000};
    bring_up();
    install_banks(bank_a[0], bank_a[1]);
    set_analog(0, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    set_analog(1, 0.6, 35.0, -30.0, 10.0, -32.0, 80.0);
    loop_lag = 100;
    power_up();
    estimator_loads(1, 100, 32, 7);
    estimator_loads(0, 100, 32, 7);
    reg_write(ADDR_CAL_CTRL, 32'h6);
    probe_frame();
    start_traffic(0);

    for (int step = 0; step < 5; step++) begin
      wait_switch(0, switches[0] + 2, 30000, $sformatf("two loads before break %0d", step));
      reg_write(ADDR_STICKY, 32'h3ff);
      target = break_target(0);
      seen = switches[0];
      if (step < 3) begin
        while (tx_next[0] + SLOT + 9 < target)
          @(negedge clk_core);
        tx_gap[0] = gaps[step];
        break_cycle = tx_next[0] + SLOT + 1;
        if (gaps[step] == 1000) begin
          while (cyc < break_cycle + 100)
            @(negedge clk_core);
          read_field(ADDR_UPDATES, 0, 32, u_a);
          while (cyc < break_cycle + 7600)
            @(negedge clk_core);
          read_field(ADDR_UPDATES, 0, 32, u_b);
          check(u_b == u_a, $sformatf("%0d updates during a gap of 1000 slots", u_b - u_a));
        end
        while (tx_gap[0] != 0)
          @(negedge clk_core);
        check_pause($sformatf("gap of %0d slots", gaps[step]), tx_next[0], 100);
      end else if (step == 3) begin
        while (cyc < target - 90)
          @(negedge clk_core);
        reg_write(ADDR_DELAY, 32'd150);
        break_cycle = access_cycle_low;
        loop_lag = 150;
        delay_now = 150;
        check_pause("D change", break_cycle, 150);
      end else begin
        while (cyc < target - 90)
          @(negedge clk_core);
        lb_run = 1'b0;
        reg_write(ADDR_CAL_CTRL, 32'h7);
        break_cycle = access_cycle_low;
        lb_next = cyc + frame;
        lb_select = 1;
        lb_run = 1'b1;
        check_pause("chain switch", break_cycle, 150);
      end
      $display("INFO break %0d at cycle %0d, %0d cycles after the last swap", step, break_cycle,
               break_cycle - switch_edge[0]);
      check(switches[0] == seen, $sformatf("break %0d: chain 0 loaded from a snapshot that spanned it", step));
      read_field(ADDR_STICKY, 0, 32, sticky);
      check(sticky[5] == 1'b1, $sformatf("break %0d: STICKY %h without a discarded snapshot", step, sticky));
      check(sticky[4] == 1'b0 && sticky[7:6] == 2'b00, $sformatf("break %0d: STICKY %h", step, sticky));
    end
    wait_switch(1, 1, 30000, "first chain 1 load after the chain switch");
    stop_traffic();
  endtask

  // RUN: SWAP PHASES AND SHADOW WRITES

  function automatic bank_t turned(input bank_t b);
    bank_t r;
    for (int k = 0; k < 8; k++)
      r = set_coef(r, k, -coef_q(b, k), coef_i(b, k) + 5);
    return r;
  endfunction

  task automatic test_swap();
    bank_t other [2];
    longint request_cycle, phase, sw [2], loads;
    int covered [8];
    bank_t seen;
    logic [31:0] value;
    bring_up();
    for (int c = 0; c < 2; c++)
      other[c] = turned(bank_a[c]);
    install_banks(bank_a[0], bank_a[1]);
    start_traffic(0);
    lb_run = 1'b0;
    wait_outputs(0, 50, 2000);
    write_bank(ADDR_SHADOW0, other[0]);
    write_bank(ADDR_SHADOW1, other[1]);

    // one swap of both chains at each phase of the last request byte against the chain 0 strobe, twice
    foreach (covered[i])
      covered[i] = 0;
    for (int step = 0; step < 16; step++) begin
      do begin
        @(negedge clk_ring);
        phase = (cycle_at($realtime + 85.0) - tx_next[0]) % SLOT;
        if (phase < 0)
          phase += SLOT;
      end while (phase != step % SLOT);
      request_cycle = cycle_at($realtime + 85.0);
      covered[phase]++;
      for (int c = 0; c < 2; c++) begin
        sw[c] = switches[c];
        options[c].delete();
        options_keep[c] = 1'b0;
        options[c].push_back(other[c]);
      end
      reg_write(ADDR_CORR_CTRL, 32'h3);
      for (int c = 0; c < 2; c++) begin
        wait_switch(c, sw[c] + 1, 4 * SLOT + LATENCY, $sformatf("swap %0d", step));
        check(switch_edge[c] > request_cycle,
              $sformatf("chain %0d swap %0d: new bank on a sample taken at %0d, before the request at %0d", c, step,
                        switch_edge[c], request_cycle));
        check(before_switch_edge[c] < access_cycle_high,
              $sformatf("chain %0d swap %0d: old bank after the response", c, step));
        other[c] = (bank_now[c] == bank_a[c]) ? turned(bank_a[c]) : bank_a[c];
      end
      core_cycles(3 * SLOT);
    end
    foreach (covered[i])
      check(covered[i] == 2, $sformatf("phase %0d covered %0d times", i, covered[i]));

    // two swap requests with no sample between them merge into one
    tx_run[0] = 1'b0;
    core_cycles(3 * LATENCY);
    sw[0] = switches[0];
    options[0].delete();
    options[0].push_back(other[0]);
    reg_write(ADDR_CORR_CTRL, 32'h1);
    reg_write(ADDR_CORR_CTRL, 32'h1);
    tx_next[0] = cyc + 4;
    tx_run[0] = 1'b1;
    wait_outputs(0, out_count[0] + 20, 400);
    check(switches[0] == sw[0] + 1, $sformatf("two merged swap requests gave %0d bank changes", switches[0] - sw[0]));
    other[0] = (bank_now[0] == bank_a[0]) ? turned(bank_a[0]) : bank_a[0];
    read_bank(ADDR_ACTIVE0, seen);
    check(seen == bank_now[0], $sformatf("ACTIVE0 reads%s", bank_text(seen)));
    read_bank(ADDR_SHADOW0, seen);
    check(seen == other[0], $sformatf("SHADOW0 reads%s", bank_text(seen)));

    // ring writes to a shadow coefficient while the estimator loads that bank
    set_analog(0, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    loop_lag = 64;
    power_up();
    estimator_loads(0, 64, 32, 0);
    options_keep[0] = 1'b1;
    lb_select = 0;
    reg_write(ADDR_CAL_CTRL, 32'h6);
    probe_frame();
    lb_next = cyc + SLOT;
    lb_run = 1'b1;
    for (int i = 0; i < 48; i++) begin
      value = 32'(1000 + 37 * i);
      options[0].push_back(set_coef(bank_zero, 3, longint'(value), 0));
      reg_write(ADDR_SHADOW0 + 12'd6, value);
    end
    reg_write(ADDR_CAL_CTRL, 32'h0);
    core_cycles(3000);
    read_field(ADDR_EST_COUNTS, 16, 16, loads);
    check(loads >= 3, $sformatf("only %0d loads while the ring wrote the shadow bank", loads));
    read_bank(ADDR_ACTIVE0, seen);
    check(seen == bank_now[0], $sformatf("ACTIVE0 reads%s, outputs follow%s", bank_text(seen), bank_text(bank_now[0])));
    $display("INFO %0d loads and %0d bank changes on chain 0 against 48 ring writes", loads, switches[0]);
    stop_traffic();
  endtask

  // RUN: PROTOCOL ERRORS

  // Low-energy samples, updates and loopback samples over 40 frames, once the regressor window
  // holds only samples sent after the last change.
  task automatic intake_stretch(output longint low, output longint updates, output longint sent);
    longint low_0, low_1, updates_0, updates_1, sent_0;
    core_cycles(SLOT * (delay_now + 24));
    read_field(ADDR_EST_COUNTS, 0, 16, low_0);
    sent_0 = lb_sent;
    read_field(ADDR_UPDATES, 0, 32, updates_0);
    core_cycles(40 * frame);
    read_field(ADDR_EST_COUNTS, 0, 16, low_1);
    sent = lb_sent - sent_0;
    read_field(ADDR_UPDATES, 0, 32, updates_1);
    low = low_1 - low_0;
    updates = updates_1 - updates_0;
  endtask

  task automatic test_protocol();
    longint sticky, counts, drop_edge, sent, low, updates;
    bring_up();
    install_banks(bank_a[0], bank_a[1]);
    set_analog(0, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    loop_lag = 64;
    power_up();
    program_estimator(0, 64, 1'b1);
    reg_write(ADDR_CAL_CTRL, 32'h2);
    probe_frame();
    start_traffic(0);
    wait_outputs(0, 300, 10000);
    read_field(ADDR_STICKY, 0, 32, sticky);
    check(sticky == 0, $sformatf("STICKY %h before any error", sticky));

    // strobes closer than 8 cycles, then 9 cycles apart
    tx_early[0] = 3;
    while (tx_early[0] != 0)
      @(negedge clk_core);
    drop_edge = tx_extra_edge[0];
    check_pause("dropped strobe", drop_edge, 64);
    check(strobes_dropped[0] == 1, "chain 0 early strobe not classed as dropped");
    read_field(ADDR_STICKY, 0, 2, sticky);
    check(sticky == 1, $sformatf("STICKY strobe bits %b after an early chain 0 strobe", sticky));
    tx_early[1] = 7;
    tx_delay[0] = 1;
    core_cycles(60);
    read_field(ADDR_STICKY, 0, 2, sticky);
    check(sticky == 3, $sformatf("STICKY strobe bits %b after an early chain 1 strobe", sticky));
    reg_write(ADDR_STICKY, 32'h0);
    read_field(ADDR_STICKY, 0, 2, sticky);
    check(sticky == 3, "STICKY cleared by writing 0");
    reg_write(ADDR_STICKY, 32'h1);
    read_field(ADDR_STICKY, 0, 2, sticky);
    check(sticky == 2, $sformatf("STICKY strobe bits %b after clearing bit 0", sticky));
    reg_write(ADDR_STICKY, 32'h2);
    read_field(ADDR_STICKY, 0, 32, sticky);
    check(sticky == 0, $sformatf("STICKY %h after clearing bit 1", sticky));

    // loopback overrun: two samples 20 cycles apart, with the stream held off around them
    read_field(ADDR_LB_COUNTS, 0, 32, counts);
    check(counts == overruns_base << 16, $sformatf("LB_COUNTS %h before any loopback error", counts));
    for (int pair = 0; pair < 2; pair++) begin
      lb_run = 1'b0;
      core_cycles(3 * FRAME);
      lb_extra_edge = cyc + 5;
      core_cycles(20);
      lb_extra_edge = cyc + 5;
      core_cycles(3 * FRAME);
      lb_next = cyc + 5;
      lb_run = 1'b1;
      core_cycles(2 * FRAME);
    end
    read_field(ADDR_LB_COUNTS, 0, 32, counts);
    check(counts == (overruns_base + 2) << 16, $sformatf("LB_COUNTS %h after two overruns", counts));

    // wrong chain on five samples
    sent = lb_sent;
    lb_wrong = 1'b1;
    while (lb_sent < sent + 5)
      @(negedge clk_core);
    lb_wrong = 1'b0;
    core_cycles(2 * FRAME);
    read_field(ADDR_LB_COUNTS, 0, 32, counts);
    check(counts == ((overruns_base + 2) << 16 | 5), $sformatf("LB_COUNTS %h after five wrong-chain samples", counts));

    // energy of a full-scale alternation, 48 * 20000^2, lies above 2^34 and is clipped, so it
    // passes the largest E_MIN; kept to 34 bits it would wrap to 2.0e9 and freeze
    install_banks(bank_zero, bank_a[1]);
    tx_pair[0] = '{32'h4e20_4e20, 32'hb1e0_b1e0};
    tx_source[0] = SOURCE_PAIR;
    for (int j = 0; j < 16; j++)
      reg_write(ADDR_ALIGN + 12'(j), j == 0 ? 32'd16384 : 32'd0);
    reg_write(ADDR_E_MIN, 32'hffff_ffff);
    intake_stretch(low, updates, sent);
    $display("INFO clipped energy: %0d loopback samples, %0d updates, %0d low-energy", sent, updates, low);
    check(low == 0, $sformatf("%0d low-energy samples for an energy above 2^34 and E_MIN 2^32 - 1", low));
    check(sent > 30 && updates >= sent - 3 && updates <= sent + 3,
          $sformatf("%0d updates for %0d loopback samples above E_MIN", updates, sent));

    // a tap of 2 - 2^-14 drives r to (32767, -32768) for both samples of the pair, so the window
    // is constant and every sample is frozen even at E_MIN = 1; unsaturated, r would alternate
    tx_pair[0] = '{32'h4e20_b1e0, 32'h7530_8ad0};
    reg_write(ADDR_ALIGN, 32'h7fff);
    reg_write(ADDR_E_MIN, 32'd1);
    intake_stretch(low, updates, sent);
    $display("INFO saturated reference: %0d loopback samples, %0d updates, %0d low-energy", sent, updates, low);
    check(updates == 0, $sformatf("%0d updates with a saturated, constant reference", updates));
    check(sent > 30 && low >= sent - 2 && low <= sent + 2,
          $sformatf("%0d low-energy samples for %0d loopback samples with a constant reference", low, sent));
    reg_write(ADDR_E_MIN, 32'd8192);
    tx_source[0] = SOURCE_VECTOR;

    // nothing counted with the intake off, nor with the estimator off
    reg_write(ADDR_CAL_CTRL, 32'h0);
    sent = lb_sent;
    lb_wrong = 1'b1;
    while (lb_sent < sent + 3)
      @(negedge clk_core);
    lb_wrong = 1'b0;
    lb_extra_edge = lb_next + 20;
    core_cycles(2 * FRAME);
    power_down();
    lb_wrong = 1'b1;
    lb_extra_edge = lb_next + 20;
    core_cycles(4 * FRAME);
    lb_wrong = 1'b0;
    read_field(ADDR_LB_COUNTS, 0, 32, counts);
    check(counts == ((overruns_base + 2) << 16 | 5),
          $sformatf("LB_COUNTS %h changed with the intake or the estimator off", counts));
    stop_traffic();
  endtask

  // RUN: REGISTER MAP AND RING

  task automatic expect_error(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit error, answered;
    ring_access(1'b0, write, addr, 32'h5a5a_1234, data, error, answered);
    check(answered && error, $sformatf("%s %s %h answered %s", what, write ? "write to" : "read of", addr,
                                       answered ? "without an error" : "not at all"));
  endtask

  longint forward_latency = -1;

  task automatic expect_error_value(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error, answered;
    ring_access(1'b0, 1'b1, addr, value, data, error, answered);
    check(answered && error, $sformatf("%s: write of %h to %h answered %s", what, value, addr,
                                       answered ? "without an error" : "not at all"));
  endtask

  // A request whose error response must echo its opcode and address bytes.
  task automatic raw_error(input logic [63:0] packet, input string what);
    logic [63:0] response;
    int length;
    longint clock_edge;
    bit taken;
    ring_lock();
    ring_put(packet, 8, 1'b0);
    ring_take(response, length, clock_edge, RING_TIMEOUT, taken);
    ring_unlock();
    check(taken && length == 8 && response == {8'h00, packet[55:48] | 8'hC0, packet[47:32], 32'h0},
          $sformatf("%s: request %h answered %h", what, packet, taken ? response : 64'h0));
  endtask

  task automatic forward_check(input logic [63:0] packet, input string what);
    logic [63:0] got;
    int length;
    longint clock_edge;
    bit taken;
    ring_lock();
    ring_put(packet, 8, 1'b0);
    ring_take(got, length, clock_edge, 40, taken);
    ring_unlock();
    check(taken && length == 8 && got == packet,
          $sformatf("%s: sent %h, got %h (%0d bytes)", what, packet, got, length));
    if (taken)
      forward_latency = clock_edge - put_first_edge;
    check(!taken || forward_latency == 2, $sformatf("%s: forwarded after %0d ring cycles", what, forward_latency));
  endtask

  task automatic test_registers();
    logic [31:0] data, previous, status;
    logic [63:0] got, response;
    int length;
    longint clock_edge, drops, frames, first_edge, last_in;
    bit taken;
    bank_t reset_bank, seen;
    logic [31:0] bad_delay [4] = '{32'd0, 32'd1, 32'd1001, 32'd1023};
    logic [11:0] unmapped [11] = '{12'h02C, 12'h02F, 12'h031, 12'h03F, 12'h080, 12'h0FF, 12'h100, 12'h7FF,
                                   12'hFEF, 12'hFF3, 12'hFFF};
    logic [11:0] read_only [10] = '{ADDR_ID, ADDR_STATUS, ADDR_LB_COUNTS, ADDR_EST_COUNTS, ADDR_UPDATES,
                                    ADDR_ACTIVE0 + 12'd3, ADDR_ACTIVE1 + 12'd15, ADDR_RING_RESET_ERRS,
                                    ADDR_RING_DROPS, ADDR_RING_FRAME_ERRS};
    bring_up();

    // reset values
    reg_expect(ADDR_ID, 32'h4951_4301, 32'hffffffff, "ID");
    reg_expect(ADDR_STATUS, 32'h0000_000C, 32'hffffffcf, "STATUS after reset");
    reg_expect(ADDR_STICKY, 32'h0, 32'hffffffff, "STICKY after reset");
    reg_expect(ADDR_CAL_CTRL, 32'h0, 32'hffffffff, "CAL_CTRL after reset");
    reg_expect(ADDR_DELAY, 32'd64, 32'hffffffff, "DELAY after reset");
    reg_expect(ADDR_SQRT_LAMBDA, 32'd261632, 32'hffffffff, "SQRT_LAMBDA after reset");
    reg_expect(ADDR_REG_PERIOD, 32'd64, 32'hffffffff, "REG_PERIOD after reset");
    reg_expect(ADDR_REG_AMP, 32'd2048, 32'hffffffff, "REG_AMP after reset");
    reg_expect(ADDR_BS_PERIOD, 32'd256, 32'hffffffff, "BS_PERIOD after reset");
    reg_expect(ADDR_BS_ALPHA, 32'd2, 32'hffffffff, "BS_ALPHA after reset");
    reg_expect(ADDR_RII_FLOOR, 32'd64, 32'hffffffff, "RII_FLOOR after reset");
    reg_expect(ADDR_RII_INIT, 32'd1024, 32'hffffffff, "RII_INIT after reset");
    reg_expect(ADDR_E_MIN, 32'd8192, 32'hffffffff, "E_MIN after reset");
    reg_expect(ADDR_LB_COUNTS, 32'd0, 32'hffffffff, "LB_COUNTS after reset");
    reg_expect(ADDR_EST_COUNTS, 32'd0, 32'hffffffff, "EST_COUNTS after reset");
    reg_expect(ADDR_UPDATES, 32'd0, 32'hffffffff, "UPDATES after reset");
    reg_expect(ADDR_RING_RESET_ERRS, 32'd0, 32'hffffffff, "RING_RESET_ERRS after reset");
    reg_expect(ADDR_RING_DROPS, 32'd0, 32'hffffffff, "RING_DROPS after reset");
    reg_expect(ADDR_RING_FRAME_ERRS, 32'd0, 32'hffffffff, "RING_FRAME_ERRS after reset");

    // field widths of the writable registers
    reg_write(ADDR_CAL_CTRL, 32'hffff_fff8);
    reg_expect(ADDR_CAL_CTRL, 32'h0, 32'hffffffff, "CAL_CTRL unlisted bits");
    reg_write(ADDR_CAL_CTRL, 32'h0000_0001);
    reg_expect(ADDR_CAL_CTRL, 32'h1, 32'hffffffff, "CAL_CTRL chain");
    reg_write(ADDR_CAL_CTRL, 32'h0);
    reg_write(ADDR_DELAY, 32'd1000);
    reg_expect(ADDR_DELAY, 32'd1000, 32'hffffffff, "DELAY 1000");
    reg_write(ADDR_DELAY, 32'd2);
    reg_expect(ADDR_DELAY, 32'd2, 32'hffffffff, "DELAY 2");
    foreach (bad_delay[i]) begin
      expect_error_value(ADDR_DELAY, bad_delay[i], "DELAY out of range");
      reg_expect(ADDR_DELAY, 32'd2, 32'hffffffff, "DELAY after a write out of range");
    end
    reg_write(ADDR_DELAY, 32'd64);
    reg_write(ADDR_SQRT_LAMBDA, 32'hffff_ffff);
    reg_expect(ADDR_SQRT_LAMBDA, 32'h0003_ffff, 32'hffffffff, "SQRT_LAMBDA width");
    reg_write(ADDR_SQRT_LAMBDA, 32'd261632);
    reg_write(ADDR_REG_PERIOD, 32'hffff_ffff);
    reg_expect(ADDR_REG_PERIOD, 32'h0000_ffff, 32'hffffffff, "REG_PERIOD width");
    reg_write(ADDR_REG_PERIOD, 32'd64);
    reg_write(ADDR_REG_AMP, 32'hffff_ffff);
    reg_expect(ADDR_REG_AMP, 32'h0000_ffff, 32'hffffffff, "REG_AMP width");
    reg_write(ADDR_REG_AMP, 32'd2048);
    reg_write(ADDR_BS_PERIOD, 32'hffff_ffff);
    reg_expect(ADDR_BS_PERIOD, 32'h0000_ffff, 32'hffffffff, "BS_PERIOD width");
    reg_write(ADDR_BS_PERIOD, 32'd32);
    reg_expect(ADDR_BS_PERIOD, 32'd32, 32'hffffffff, "BS_PERIOD 32");
    expect_error_value(ADDR_BS_PERIOD, 32'd31, "BS_PERIOD below 32");
    expect_error_value(ADDR_BS_PERIOD, 32'd0, "BS_PERIOD below 32");
    reg_expect(ADDR_BS_PERIOD, 32'd32, 32'hffffffff, "BS_PERIOD after writes below 32");
    reg_write(ADDR_BS_PERIOD, 32'd256);
    reg_write(ADDR_BS_ALPHA, 32'hffff_ffff);
    reg_expect(ADDR_BS_ALPHA, 32'h0000_0007, 32'hffffffff, "BS_ALPHA width");
    reg_write(ADDR_BS_ALPHA, 32'd2);
    reg_write(ADDR_RII_FLOOR, 32'hffff_ffff);
    reg_expect(ADDR_RII_FLOOR, 32'h03ff_ffff, 32'hffffffff, "RII_FLOOR width");
    reg_write(ADDR_RII_FLOOR, 32'd64);
    reg_write(ADDR_RII_INIT, 32'hffff_ffff);
    reg_expect(ADDR_RII_INIT, 32'h03ff_ffff, 32'hffffffff, "RII_INIT width");
    reg_write(ADDR_RII_INIT, 32'd1024);
    reg_write(ADDR_E_MIN, 32'hffff_ffff);
    reg_expect(ADDR_E_MIN, 32'hffff_ffff, 32'hffffffff, "E_MIN width");
    reg_write(ADDR_E_MIN, 32'd8192);
    for (int a = 0; a < 28; a++) begin
      logic [11:0] addr = (a < 16) ? ADDR_ALIGN + 12'(a) : ADDR_LB_DC + 12'(a - 16);
      logic [31:0] field = (a < 20) ? 32'h0000_ffff : 32'h0003_ffff;
      logic [31:0] sign = (a < 20) ? 32'hffff_8000 : 32'hfffe_0000;
      reg_write(addr, 32'hffff_ffff & ~sign);
      reg_expect(addr, field & ~sign, 32'hffffffff, "signed field, largest value");
      reg_write(addr, 32'h5555_5555 | sign);
      reg_expect(addr, (32'h5555_5555 & field) | sign, 32'hffffffff, "signed field, sign extension");
      reg_write(addr, 32'h0);
    end
    reg_expect(ADDR_CORR_CTRL, 32'h0, 32'hffffffff, "CORR_CTRL read");
    raw_error(request(1'b0, ADDR_ID, 32'h0) & ~64'h00ff_0000_0000_0000 | 64'h0003_0000_0000_0000, "unknown opcode");
    raw_error(request(1'b0, ADDR_ID, 32'h0) | 64'h0000_1000_0000_0000, "address byte with bits 7:4 set");
    raw_error(request(1'b1, ADDR_DELAY, 32'd99) | 64'h0000_8000_0000_0000, "write with address bits 7:4 set");
    reg_expect(ADDR_DELAY, 32'd64, 32'hffffffff, "DELAY after a write to a bad address");
    for (int k = 0; k < 16; k++) begin
      reg_write(ADDR_SHADOW0 + 12'(k), 32'h0002_0000 | 32'(k));
      reg_expect(ADDR_SHADOW0 + 12'(k), 32'hfffe_0000 | 32'(k), 32'hffffffff, "SHADOW0 sign extension");
      reg_write(ADDR_SHADOW1 + 12'(k), 32'hfffd_ffff - 32'(k));
      reg_expect(ADDR_SHADOW1 + 12'(k), 32'h0001_ffff - 32'(k), 32'hffffffff, "SHADOW1 sign extension");
    end

    // read-only and unmapped addresses
    foreach (read_only[i]) begin
      reg_read(read_only[i], previous);
      expect_error(1'b1, read_only[i], "read-only");
      reg_read(read_only[i], data);
      check(data == previous, $sformatf("read-only %h changed from %h to %h by a write", read_only[i], previous, data));
    end
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], "unmapped");
      expect_error(1'b1, unmapped[i], "unmapped");
    end
    reg_expect(ADDR_DELAY, 32'd64, 32'hffffffff, "DELAY after the error accesses");
    reg_expect(ADDR_CAL_CTRL, 32'h0, 32'hffffffff, "CAL_CTRL after the error accesses");

    // shadow and active banks through a swap, which waits for a sample
    read_bank(ADDR_ACTIVE0, reset_bank);
    check(reset_bank == bank_zero, $sformatf("ACTIVE0 after reset:%s", bank_text(reset_bank)));
    reg_read(ADDR_STATUS, status);
    write_bank(ADDR_SHADOW0, bank_a[0]);
    reg_write(ADDR_CORR_CTRL, 32'h1);
    core_cycles(200);
    read_bank(ADDR_ACTIVE0, seen);
    check(seen == reset_bank, $sformatf("ACTIVE0 changed by a swap with the TX idle:%s", bank_text(seen)));
    read_bank(ADDR_SHADOW0, seen);
    check(seen == bank_a[0], $sformatf("SHADOW0 with a swap waiting reads%s", bank_text(seen)));
    reg_expect(ADDR_STATUS, status, 32'hffffffff, "STATUS with a swap waiting");
    options[0].push_back(bank_a[0]);
    start_tx(0, SOURCE_VECTOR, cyc + 8);
    wait_outputs(0, 4, 200);
    tx_run[0] = 1'b0;
    check(switches[0] == 1 && out_count[0] >= 4, "first sample after the swap not from the new bank");
    read_bank(ADDR_ACTIVE0, seen);
    check(seen == bank_a[0], $sformatf("ACTIVE0 after a swap reads%s", bank_text(seen)));
    read_bank(ADDR_SHADOW0, seen);
    check(seen == reset_bank, $sformatf("SHADOW0 after a swap reads%s, not the previous active bank", bank_text(seen)));
    reg_read(ADDR_STATUS, data);
    check(data[4] != status[4] && data[5] == status[5],
          $sformatf("STATUS active banks %b before a chain 0 swap, %b after", status[5:4], data[5:4]));
    status = data;
    reg_write(ADDR_CORR_CTRL, 32'h30);
    reg_read(ADDR_STATUS, data);
    check(data == status && data[7:6] == 2'b00,
          $sformatf("STATUS %h after shadow_whole on whole banks, %h before", data, status));

    // forwarding
    forward_check(64'h1402_0304_0506_0708, "packet for node 14");
    forward_check(64'h0081_0000_1234_5678, "packet for the master");
    forward_check(64'h16ff_ff00_0000_0001, "packet for node 16");
    ring_lock();
    ring_put(64'h1601_0203_0405_0607, 8, 1'b1);
    first_edge = put_first_edge;
    ring_put(64'h1701_0203_0405_0607, 8, 1'b0);
    ring_take(got, length, clock_edge, 40, taken);
    check(taken && got == 64'h1601_0203_0405_0607 && clock_edge == first_edge + 2, "first of two back-to-back packets");
    ring_take(got, length, clock_edge, 40, taken);
    check(taken && got == 64'h1701_0203_0405_0607 && clock_edge == first_edge + 10,
          "second of two back-to-back packets");
    ring_unlock();

    // a response waits for ring_in_valid low; the packet behind the request is forwarded meanwhile
    ring_lock();
    ring_put(request(1'b0, ADDR_ID, 32'h0), 8, 1'b1);
    ring_put(64'h2001_0203_0405_0607, 8, 1'b0);
    last_in = put_last_edge;
    ring_take(got, length, clock_edge, 40, taken);
    check(taken && got == 64'h2001_0203_0405_0607 && clock_edge == put_first_edge + 2,
          "packet behind a request not forwarded");
    ring_take(response, length, clock_edge, RING_TIMEOUT, taken);
    check(taken && response == {8'h00, 8'h82, 16'h0000, 32'h4951_4301},
          $sformatf("response %h to a read of ID", response));
    check(clock_edge >= last_in + 2,
          $sformatf("response began at ring edge %0d while ring_in_valid was high to %0d", clock_edge, last_in));
    ring_unlock();

    // a request behind one being executed is dropped without a response
    read_field(ADDR_RING_DROPS, 0, 16, drops);
    ring_lock();
    ring_put(request(1'b1, ADDR_REG_AMP, 32'd111), 8, 1'b1);
    ring_put(request(1'b1, ADDR_REG_AMP, 32'd222), 8, 1'b0);
    ring_take(response, length, clock_edge, RING_TIMEOUT, taken);
    check(taken && response == {8'h00, 8'h81, 4'h0, ADDR_REG_AMP, 32'd111},
          $sformatf("response %h to the first request", response));
    ring_take(response, length, clock_edge, 60, taken);
    check(!taken, $sformatf("response %h to a request that came during another", response));
    ring_unlock();
    reg_expect(ADDR_REG_AMP, 32'd111, 32'hffffffff, "REG_AMP after a dropped request");
    reg_expect(ADDR_RING_DROPS, 32'(drops + 1), 32'hffffffff, "RING_DROPS after a dropped request");

    // a packet to forward that comes during a response is dropped
    ring_lock();
    ring_put(request(1'b0, ADDR_ID, 32'h0), 8, 1'b0);
    while (rx_length == 0 && packet_data.size() == 0)
      @(negedge clk_ring);
    ring_put(64'h3001_0203_0405_0607, 8, 1'b0);
    ring_take(response, length, clock_edge, RING_TIMEOUT, taken);
    check(taken && response == {8'h00, 8'h82, 16'h0000, 32'h4951_4301},
          $sformatf("response %h overlapped by a packet", response));
    ring_take(got, length, clock_edge, 40, taken);
    check(!taken, $sformatf("packet %h forwarded during a response", got));
    ring_unlock();
    reg_expect(ADDR_RING_DROPS, 32'(drops + 2), 32'hffffffff, "RING_DROPS after a packet dropped during a response");

    // a packet cut short is discarded and counted
    read_field(ADDR_RING_FRAME_ERRS, 0, 16, frames);
    ring_lock();
    ring_put(request(1'b1, ADDR_REG_AMP, 32'd333), 4, 1'b0);
    ring_unlock();
    reg_expect(ADDR_REG_AMP, 32'd111, 32'hffffffff, "REG_AMP after a cut packet");
    reg_expect(ADDR_RING_FRAME_ERRS, 32'(frames + 1), 32'hffffffff, "RING_FRAME_ERRS after a cut packet");
    $display("FIGURE ring_forward_cycles %0d", forward_latency);
  endtask

  // RUN: CONVERGENCE

  // Image of the corrected transmitter relative to the wanted signal, power-weighted over the
  // chain's vectors: image[n] = sum (w_k + a_k) conj(x[n-k]).
  function automatic real image_dbc(input int c, input bank_t w);
    real num = 0.0, den = 0.0, ir, ii, ar, ai, xr, xi;
    for (int n = 8; n < 2048; n++) begin
      ir = 0.0;
      ii = 0.0;
      for (int k = 0; k < 7; k++) begin
        ar = $itor(coef_i(w, k)) / 131072.0 + (k < 3 ? image_re[c][k] : 0.0);
        ai = $itor(coef_q(w, k)) / 131072.0 + (k < 3 ? image_im[c][k] : 0.0);
        xr = sample_re(tx_vector(c, n - k));
        xi = -sample_im(tx_vector(c, n - k));
        ir += ar * xr - ai * xi;
        ii += ar * xi + ai * xr;
      end
      num += ir * ir + ii * ii;
      xr = sample_re(tx_vector(c, n));
      xi = sample_im(tx_vector(c, n));
      den += xr * xr + xi * xi;
    end
    return 10.0 * $log10(num / den + 1.0e-30);
  endfunction

  // LO leakage at the transmitter output: c + L + sum a_k conj(c).
  function automatic real leak_dbfs(input int c, input bank_t w);
    real cr = $itor(coef_i(w, 7)) / 131072.0;
    real ci = $itor(coef_q(w, 7)) / 131072.0;
    real dr = cr + leak_re[c];
    real di = ci + leak_im[c];
    for (int k = 0; k < 3; k++) begin
      dr += image_re[c][k] * cr + image_im[c][k] * ci;
      di += image_im[c][k] * cr - image_re[c][k] * ci;
    end
    return 10.0 * $log10(dr * dr + di * di + 1.0e-30);
  endfunction

  function automatic bit at_rail(input bank_t w);
    for (int k = 0; k < 8; k++)
      if (coef_i(w, k) == 131071 || coef_i(w, k) == -131072 || coef_q(w, k) == 131071 || coef_q(w, k) == -131072)
        return 1'b1;
    return 1'b0;
  endfunction

  // Active bank read while no load can land: equal load counts before and after.
  task automatic read_steady_bank(input int c, output bank_t b);
    longint first, last;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_field(ADDR_EST_COUNTS, 16, 16, first);
      read_bank(c == 0 ? ADDR_ACTIVE0 : ADDR_ACTIVE1, b);
      read_field(ADDR_EST_COUNTS, 16, 16, last);
      if (first == last)
        return;
    end
    fail("a load landed during every read of the active bank");
  endtask

  longint unverified [2] = '{0, 0};

  // The newest held outputs must follow the bank read back; older ones came from banks that were
  // active between two reads and are counted as unverified.
  task automatic resolve_follow(input int c, input bank_t b);
    int good = 0;
    int last = held_out[c].size() - 1;
    if (!hold[c]) begin
      bank_now[c] = b;
      return;
    end
    while (last - good >= 0 && held_out[c][last - good] === correct(held_line[c][last - good], b))
      good++;
    check(good > 0, $sformatf("chain %0d: the newest output does not follow the active bank read back", c));
    unverified[c] += held_out[c].size() - good;
    held_out[c].delete();
    held_line[c].delete();
    bank_now[c] = b;
    hold[c] = 1'b0;
  endtask

  task automatic converge_setup(input int alpha, input int delay);
    bring_up();
    install_banks(bank_zero, bank_a[1]);
    set_analog(0, 0.55, 140.0, -25.0, 60.0, -28.0, 200.0);
    rx_dc_re = 0.004;
    rx_dc_im = -0.003;
    rx_image_re = 0.0087;
    rx_image_im = 0.005;
    set_fd_fraction(0.37);
    loop_lag = delay;
    power_up();
    program_estimator(0, delay, 1'b0);
    reg_write(ADDR_BS_PERIOD, 32'd32);
    reg_write(ADDR_BS_ALPHA, 32'(alpha));
    follow[0] = 1'b1;
    reg_write(ADDR_CAL_CTRL, 32'h6);
    probe_frame();
    start_traffic(0);
  endtask

  // Lets the loop run, then reads the bank with back-substitution paused; returns the residuals.
  task automatic converge_stretch(input longint cycles, output bank_t b, output real image, output real leak,
                                  output longint updates);
    core_cycles(cycles);
    reg_write(ADDR_BS_PERIOD, 32'hffff);
    core_cycles(1600);
    read_steady_bank(0, b);
    resolve_follow(0, b);
    image = image_dbc(0, b);
    leak = leak_dbfs(0, b);
    read_field(ADDR_UPDATES, 0, 32, updates);
    $display("INFO after %0d updates: image %0.1f dBc, leakage %0.1f dBFS", updates, image, leak);
    reg_write(ADDR_BS_PERIOD, 32'd32);
  endtask

  task automatic test_converge();
    bank_t b;
    real image, leak;
    longint updates, sticky, converged_updates = -1;
    converge_setup(1, 1000);
    $display("INFO uncorrected: image %0.1f dBc, leakage %0.1f dBFS", image_dbc(0, bank_zero), leak_dbfs(0, bank_zero));
    for (int stretch = 0; stretch < 5 && converged_updates < 0; stretch++) begin
      converge_stretch(stretch == 0 ? 20000 : 8000, b, image, leak, updates);
      check(!at_rail(b), $sformatf("coefficient at its rail:%s", bank_text(b)));
      if (image < -50.0 && leak < -50.0)
        converged_updates = updates;
    end
    check(converged_updates >= 0 && converged_updates <= 2000,
          $sformatf("image %0.1f dBc, leakage %0.1f dBFS after %0d updates", image, leak, updates));
    read_field(ADDR_STICKY, 0, 32, sticky);
    check(sticky[9:8] == 2'b00, $sformatf("STICKY %h: load or solution saturated", sticky));
    $display("INFO chain 0: %0d outputs under banks that were never read back", unverified[0]);
    stop_traffic();
    $display("FIGURE converge_updates %0d", converged_updates);
    $display("FIGURE residual_image_dbc %0.1f", image);
    $display("FIGURE residual_leakage_dbfs %0.1f", leak);
  endtask

  // RUN: SILENCE AFTER CONVERGENCE

  task automatic test_silence();
    bank_t kept_bank, resumed_bank;
    real image, leak;
    longint updates, loads_0, loads_1, low_0, low_1;
    converge_setup(0, 100);
    converge_stretch(20000, kept_bank, image, leak, updates);
    check(image < -50.0 && leak < -50.0, "not converged before the silence");
    reg_write(ADDR_E_MIN, SILENCE_E_MIN);
    read_field(ADDR_EST_COUNTS, 0, 16, low_0);

    // The regressor still holds signal for D + 13 samples, and a snapshot live then may still load.
    silence_from = out_count[0] + pending[0].size();
    lb_silent = 0;
    tx_source[0] = SOURCE_ZERO;
    core_cycles(SLOT * (100 + 13) + 1400);
    read_field(ADDR_EST_COUNTS, 16, 16, loads_0);
    core_cycles(20000);
    read_field(ADDR_EST_COUNTS, 16, 16, loads_1);
    silence_from = -1;
    read_field(ADDR_EST_COUNTS, 0, 16, low_1);
    converge_stretch(0, kept_bank, image, leak, updates);
    $display("INFO %0d silent loopback samples: %0d low-energy samples, %0d loads, image %0.1f dBc, leakage %0.1f dBFS",
             lb_silent, low_1 - low_0, loads_1 - loads_0, image, leak);
    check(loads_1 == loads_0, $sformatf("%0d loads while the estimator was frozen", loads_1 - loads_0));
    check(lb_silent > 300 && low_1 - low_0 >= lb_silent - 1 && low_1 - low_0 <= lb_silent + 8,
          $sformatf("%0d low-energy samples for %0d silent loopback samples", low_1 - low_0, lb_silent));
    check(image < -50.0 && leak < -50.0, "correction lost during the silence");

    tx_source[0] = SOURCE_VECTOR;
    converge_stretch(12000, resumed_bank, image, leak, updates);
    check(image < -50.0 && leak < -50.0, "correction lost after the silence");
    stop_traffic();
  endtask

  // RUN: CHAIN SWITCH WITH A LOAD PENDING

  task automatic test_chain_ctap();
    longint cal_cycle, pilot, loads_0, loads_1, sticky, period, target, due, seen;
    logic [31:0] status;
    bring_up();
    install_banks(bank_a[0], bank_a[1]);
    set_analog(0, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    set_analog(1, 0.6, 35.0, -31.0, 150.0, -33.0, 10.0);
    loop_lag = 64;
    power_up();
    program_estimator(1, 64, 1'b0);
    estimator_loads(0, 64, 32, 0);
    reg_write(ADDR_CAL_CTRL, 32'h2);
    probe_frame();
    start_traffic(0);
    reg_write(ADDR_CAL_CTRL, 32'h6);
    cal_cycle = access_cycle_low;
    wait_switch(0, 1, 30000, "pilot load");
    pilot = switch_edge[0] - cal_cycle;
    $display("INFO first load %0d cycles after the intake was enabled", pilot);

    // same start again, with the chain switched inside the copy of that load's snapshot
    reg_write(ADDR_CAL_CTRL, 32'h0);
    power_down();
    install_banks(bank_a[0], bank_a[1]);
    decay[0] = -1;
    power_up();
    read_field(ADDR_EST_COUNTS, 16, 16, loads_0);
    reg_write(ADDR_STICKY, 32'h3ff);
    reg_write(ADDR_CAL_CTRL, 32'h6);
    cal_cycle = access_cycle_low;
    while (cyc < cal_cycle + pilot - 1700)
      @(negedge clk_core);
    reg_write(ADDR_C_TAP1, 32'h0);
    reg_write(ADDR_C_TAP1 + 1, 32'h0);
    reg_write(ADDR_C_DC1, 32'h0);
    reg_write(ADDR_C_DC1 + 1, 32'h0);
    decay[1] = 0;
    while (cyc < cal_cycle + pilot - copy_lead() - 270)
      @(negedge clk_core);
    lb_run = 1'b0;
    reg_write(ADDR_CAL_CTRL, 32'h7);
    lb_next = cyc + frame;
    lb_select = 1;
    lb_run = 1'b1;
    $display("INFO chain switched %0d cycles before the pilot's swap time", cal_cycle + pilot - access_cycle_low);
    wait_switch(1, 1, 30000, "first chain 1 load");
    read_field(ADDR_EST_COUNTS, 16, 16, loads_1);
    read_field(ADDR_STICKY, 0, 32, sticky);
    check(switches[0] == 2, "chain 0 changed bank after the chain switch");
    check(sticky[5] == 1'b1 && sticky[7] == 1'b0,
          $sformatf("STICKY %h: the pending chain 0 snapshot was not discarded as a reference break", sticky));
    check(loads_1 - loads_0 == 1, $sformatf("%0d loads counted up to the first chain 1 load", loads_1 - loads_0));

    // chain 1 restarted from coef_a at alpha 2^-7, so that every load shows at the output
    reg_write(ADDR_CAL_CTRL, 32'h3);
    core_cycles(2000);
    install_banks(bank_a[0], bank_a[1]);
    reg_write(ADDR_BS_ALPHA, 32'd7);
    decay[1] = 7;
    reg_write(ADDR_CAL_CTRL, 32'h7);
    // The first load after the restart comes late, so the period is taken from the next two.
    wait_switch(1, switches[1] + 3, 30000, "three chain 1 loads before the c_tap write");
    period = switch_edge[1] - prior_switch_edge[1];

    // C_TAP1 written inside the copy window: that snapshot is discarded
    reg_write(ADDR_STICKY, 32'h3ff);
    seen = switches[1];
    due = switch_edge[1] + period;
    target = break_target(1);
    while (cyc < target - 90)
      @(negedge clk_core);
    reg_write(ADDR_C_TAP1, 32'h0);
    $display("INFO C_TAP1 written %0d cycles before the load due at %0d", due - access_cycle_low, due);
    while (cyc < due + 300)
      @(negedge clk_core);
    check(switches[1] == seen, "chain 1 loaded from a snapshot whose c_tap was written");
    read_field(ADDR_STICKY, 0, 32, sticky);
    check(sticky[7] == 1'b1 && sticky[5:4] == 2'b00,
          $sformatf("STICKY %h after a C_TAP1 write in the copy window", sticky));

    // C_DC1 written after the copy, while the snapshot is solved or loaded
    reg_write(ADDR_STICKY, 32'h3ff);
    due = due + period;
    while (cyc < due - 150 - 90)
      @(negedge clk_core);
    reg_write(ADDR_C_DC1, 32'h0);
    $display("INFO C_DC1 written %0d cycles before the load due at %0d", due - access_cycle_low, due);
    while (cyc < due + 300)
      @(negedge clk_core);
    check(switches[1] == seen, "chain 1 swapped after a C_DC1 write during the solve or load");
    read_field(ADDR_STICKY, 0, 32, sticky);
    check(sticky[7] == 1'b1 && sticky[5:4] == 2'b00,
          $sformatf("STICKY %h after a C_DC1 write during the solve or load", sticky));
    reg_read(ADDR_STATUS, status);
    $display("INFO shadow bank of chain 1 %0s after the cut", status[7] ? "partial" : "whole");
    wait_switch(1, seen + 1, 2 * period, "first load after the C_DC1 write");

    // RII_FLOOR above every R_ii: no load until it is lowered again
    reg_write(ADDR_RII_FLOOR, 32'h3ff_ffff);
    core_cycles(period + 400);
    reg_write(ADDR_STICKY, 32'h3ff);
    read_field(ADDR_EST_COUNTS, 16, 16, loads_0);
    seen = switches[1];
    core_cycles(3 * period);
    read_field(ADDR_EST_COUNTS, 16, 16, loads_1);
    read_field(ADDR_STICKY, 0, 32, sticky);
    check(switches[1] == seen && loads_1 == loads_0,
          $sformatf("%0d loads with RII_FLOOR above every R_ii", loads_1 - loads_0));
    check(sticky[4] == 1'b1 && sticky[7:5] == 3'b000,
          $sformatf("STICKY %h with RII_FLOOR above every R_ii", sticky));
    reg_write(ADDR_RII_FLOOR, 32'd64);
    wait_switch(1, seen + 1, 3 * period, "first load after RII_FLOOR was lowered");
    stop_traffic();
  endtask

  // RUN: EXACT ESTIMATOR

  task automatic test_exact();
    int chain, samples, loads;
    longint value, newest, swap_index, read_start, e;
    logic [31:0] status;
    bank_t expected, upcoming, active;
    load_exact_vectors();
    samples = exact_counts[1];
    loads = exact_counts[2];
    bring_up();
    install_banks(bank_a[0], bank_a[1]);
    for (int i = 0; i < exact_counts[0]; i++) begin
      reg_write(exact_regs[i][43:32], exact_regs[i][31:0]);
      if (exact_regs[i][43:32] == ADDR_CAL_CTRL)
        chain = exact_regs[i][0];
      if (exact_regs[i][43:32] == ADDR_DELAY)
        delay_now = exact_regs[i][31:0];
    end
    power_up();
    reg_read(ADDR_STATUS, status);
    check(status[3] == 1'b1, $sformatf("STATUS %h: estimator not idle before any sample", status));

    // TX on both chains, loopback from the table
    e = cyc + 24 - ((cyc + 24) % SLOT);
    start_tx(0, SOURCE_VECTOR, chain == 0 ? e : e + 3);
    start_tx(1, SOURCE_VECTOR, chain == 0 ? e + 3 : e);
    lb_select = chain;
    table_start = e;
    table_next = 0;
    table_run = 1'b1;

    // Each ACTIVE read must end before the next load lands, so the next bank is offered first.
    for (int j = 0; j < loads; j++) begin
      for (int k = 0; k < 8; k++)
        expected[36*k +: 36] = exact_banks[8*j + k];
      if (j == 0) begin
        options[chain].delete();
        options_keep[chain] = 1'b0;
        options[chain].push_back(expected);
      end
      wait_switch(chain, j + 1, 30000, $sformatf("load %0d", j + 1));
      check(bank_now[chain] == expected, $sformatf("load %0d not taken from the model's bank", j + 1));
      if (j + 1 < loads) begin
        for (int k = 0; k < 8; k++)
          upcoming[36*k +: 36] = exact_banks[8*(j + 1) + k];
        options[chain].push_back(upcoming);
      end
      if (j == 0)
        swap_index = (switch_edge[chain] - table_start) / SLOT;
      read_start = cyc;
      read_bank(chain == 0 ? ADDR_ACTIVE0 : ADDR_ACTIVE1, active);
      check(switches[chain] == j + 1, $sformatf("load %0d: the next load landed while ACTIVE was read", j + 1));
      for (int k = 0; k < 8; k++)
        check(active[36*k +: 36] == expected[36*k +: 36],
              $sformatf("load %0d: ACTIVE coefficient %0d is (%0d, %0d), model (%0d, %0d)", j + 1, k,
                        coef_i(active, k), coef_q(active, k), coef_i(expected, k), coef_q(expected, k)));
      $display("INFO load %0d seen at edge %0d, ACTIVE read in %0d cycles", j + 1, switch_edge[chain],
               cyc - read_start);
      if (j == 0) begin
        reg_read(ADDR_STATUS, status);
        check(table_next < samples, "loopback table ended before the STATUS read");
        check(status[3] == 1'b0, $sformatf("STATUS %h: estimator idle while updates are in flight", status));
      end
    end

    // The model holds the outputs of the first bank only, so every window must end before it changed.
    newest = longint'(exact_lb[samples - 1][47:32]) - 1 - delay_now;
    check(table_next == samples, $sformatf("%0d of %0d loopback samples sent", table_next, samples));
    check(newest < swap_index, $sformatf("window reaches output %0d, first load applied from %0d", newest,
                                         swap_index));
    read_field(ADDR_UPDATES, 0, 32, value);
    check(value == exact_counts[3], $sformatf("UPDATES %0d, model %0d", value, exact_counts[3]));
    read_field(ADDR_EST_COUNTS, 0, 16, value);
    check(value == exact_counts[4], $sformatf("%0d low-energy samples, model %0d", value, exact_counts[4]));
    read_field(ADDR_EST_COUNTS, 16, 16, value);
    check(value == loads, $sformatf("EST_COUNTS shows %0d loads, model %0d", value, loads));
    reg_expect(ADDR_LB_COUNTS, 32'h0, 32'hffffffff, "LB_COUNTS after the exact run");
    reg_expect(ADDR_STICKY, exact_counts[5], 32'hffffffff, "STICKY after the exact run");

    // idle again with the intake off
    reg_write(ADDR_CAL_CTRL, 32'h4 | 32'(chain));
    core_cycles(700);
    reg_read(ADDR_STATUS, status);
    check(status[3] == 1'b1, $sformatf("STATUS %h: estimator not idle with the intake off", status));
    $display("INFO %0d loads as the model, first applied from output %0d, windows end at %0d", switches[chain],
             swap_index, newest);
    stop_traffic();
  endtask

  // RUN: RING SWAP AGAINST A LOAD

  // Every component of far_bank(1) lies near +5000 and of far_bank(-1) near -5000, so that each
  // coefficient of a loaded bank shows which bank it was computed from.
  function automatic bank_t far_bank(input longint sign);
    bank_t r;
    for (int k = 0; k < 8; k++)
      r = set_coef(r, k, sign * (5000 + 97 * k), sign * (4300 + 113 * k));
    return r;
  endfunction

  function automatic string bank_signs(input bank_t b);
    string s = "";
    for (int k = 0; k < 8; k++)
      if (coef_i(b, k) > 0 && coef_q(b, k) > 0)
        s = {s, "+"};
      else if (coef_i(b, k) < 0 && coef_q(b, k) < 0)
        s = {s, "-"};
      else
        s = {s, "?"};
    return s;
  endfunction

  localparam int TRIALS = 64;
  real core_edge_now = 0.0;                  // time of the latest rising edge of clk_core

  always @(posedge clk_core)
    core_edge_now = $realtime;

  // access_cycle_low of a register access called at the clk_ring falling edge at time t, which
  // takes its eight bytes and the fall of ring_in_valid on the nine falling edges after it.
  function automatic longint access_low_at(input real t);
    real core_period = (core_edge_now - core_edge_time) / $itor(cyc - 1);
    return cyc + longint'($floor((t + 90.0 - core_edge_now) / core_period));
  endfunction

  task automatic test_load_swap();
    int c = 1;                               // calibrated chain
    logic [11:0] shadow_addr = ADDR_SHADOW1;
    logic [11:0] active_addr = ADDR_ACTIVE1;
    logic [31:0] swap_bit = 32'h2;
    bank_t base [2];
    bank_t in_use, far, active;
    logic [31:0] sticky, status;
    longint seen, low, period, due, load_edge, load_before, offset, score, best_score, take_lo, take_hi, take_mid;
    longint step_max = 0, refused_from = -1, applied_to = 100000;
    longint offsets [$];
    real start;
    int best;
    int refused_count = 0, applied_count = 0, merged_count = 0, count;
    bit refused;
    string outcome;
    base[0] = far_bank(1);
    base[1] = far_bank(-1);
    bring_up();
    install_banks(bank_a[0], base[0]);
    set_analog(c, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    loop_lag = 64;
    power_up();
    program_estimator(c, 64, 1'b1);
    lb_select = c;
    reg_write(ADDR_CAL_CTRL, 32'h6 | 32'(c));
    probe_frame();
    // B gives about 8,800 cycles between loads, room for the accesses of one trial. With the clock
    // as simulated (1.018 ns) the ring clock then moves by about a quarter of its cycle against the
    // load from one load to the next, which lets the trials reach every few cycles.
    reg_write(ADDR_BS_PERIOD, frame == 40 ? 32'd226 : 32'd158);
    reg_write(ADDR_BS_ALPHA, 32'd7);
    decay[c] = 7;
    start_traffic(c);
    lb_run = 1'b0;
    wait_outputs(c, 20, 1000);

    // ring swap timing with no load in progress, as the range of the take edge (the first sample
    // that can take the swap) after access_cycle_low
    write_bank(shadow_addr, base[1]);
    take_lo = 1000000;
    take_hi = -1000000;
    for (int i = 0; i < 12; i++) begin
      seen = switches[c];
      options[c].delete();
      options_keep[c] = 1'b0;
      options[c].push_back(base[(i + 1) % 2]);
      core_cycles(17 + 3 * i);
      reg_write(ADDR_CORR_CTRL, swap_bit);
      low = access_cycle_low;
      wait_switch(c, seen + 1, 4 * SLOT + LATENCY, $sformatf("ring swap %0d with the estimator idle", i));
      if (before_switch_edge[c] - low + 1 < take_lo)
        take_lo = before_switch_edge[c] - low + 1;
      if (switch_edge[c] - low > take_hi)
        take_hi = switch_edge[c] - low;
    end
    take_mid = (take_lo + take_hi) / 2;
    $display("INFO a ring swap is taken by the first sample from %0d to %0d cycles after the access",
             take_lo, take_hi);

    // periodic loads, one trial each
    lb_next = cyc + SLOT;
    lb_run = 1'b1;
    wait_switch(c, switches[c] + 2, 30000, "two loads before the trials");
    period = switch_edge[c] - prior_switch_edge[c];
    due = switch_edge[c];
    follow[c] = 1'b1;
    for (int t = 0; t < TRIALS; t++) begin
      in_use = bank_now[c];
      far = (coef_i(in_use, 0) > 0) ? base[1] : base[0];
      write_bank(shadow_addr, far);
      due += period;
      options[c].delete();
      options_keep[c] = 1'b0;
      options[c].push_back(far);
      logged_bank[c].delete();
      logged_edge[c].delete();
      logged_before[c].delete();
      logging[c] = 1'b1;

      // A swap can start only on a ring edge, one in about ten core cycles. Each trial takes the edge
      // whose take edge lands farthest from those of the earlier trials, and the drift of the ring
      // clock against the loads fills in between.
      @(negedge clk_ring);
      start = $realtime;
      best = -1;
      best_score = -1;
      for (int j = 0; due - access_low_at(start + 10.0 * j) - take_mid >= 12; j++) begin
        offset = due - access_low_at(start + 10.0 * j) - take_mid;
        score = offset - 8 < 260 - offset ? offset - 8 : 260 - offset;
        foreach (offsets[i])
          if (offset - offsets[i] < score && offsets[i] - offset < score)
            score = offset > offsets[i] ? offset - offsets[i] : offsets[i] - offset;
        if (offset <= 256 && score > best_score) begin
          best = j;
          best_score = score;
        end
      end
      check(best >= 0, $sformatf("trial %0d set up too late for the load due at %0d", t, due));
      repeat (best)
        @(negedge clk_ring);
      reg_write(ADDR_CORR_CTRL, swap_bit);
      low = access_cycle_low;
      while (cyc < due + 2 * SLOT + LATENCY)
        @(negedge clk_core);
      logging[c] = 1'b0;

      reg_read(ADDR_STICKY, sticky);
      reg_read(ADDR_STATUS, status);
      read_bank(active_addr, active);
      if (hold[c])
        resolve_follow(c, active);
      else
        check(active == bank_now[c], $sformatf("ACTIVE%0d reads%s, outputs follow%s", c, bank_text(active),
                                               bank_text(bank_now[c])));
      refused = sticky[2 + c];
      if (refused)
        reg_write(ADDR_STICKY, 32'h3ff);
      check((sticky & ~(32'h4 << c)) == 0, $sformatf("trial %0d: STICKY %h", t, sticky));
      check(status[6 + c] == 1'b0, $sformatf("trial %0d: STATUS %h, shadow bank partial after the load", t, status));

      // outcome from the banks the outputs went through
      count = logged_bank[c].size();
      load_edge = (count == 1 || count == 2) ? logged_edge[c][count - 1] : due;
      load_before = (count == 1 || count == 2) ? logged_before[c][count - 1] : due - SLOT;
      offset = load_edge - low - take_mid;
      outcome = "";
      if (count == 1 && logged_bank[c][0] == decayed(in_use, 7) && active == decayed(in_use, 7)) begin
        if (refused) begin
          outcome = "refused";
          refused_count++;
          if (offset > refused_from)
            refused_from = offset;
          check(low + take_hi >= load_edge - 200,
                $sformatf("trial %0d: ring swap refused %0d cycles before the load's swap", t, offset));
        end else if (low + take_hi > load_before) begin
          outcome = "merged with the load's swap";
          merged_count++;
        end else begin
          fail($sformatf("trial %0d: ring swap %0d cycles before the load's swap neither applied nor refused", t,
                         offset));
        end
      end else if (count == 2 && logged_bank[c][0] == far && logged_bank[c][1] == decayed(far, 7) &&
                   active == decayed(far, 7)) begin
        outcome = "applied";
        applied_count++;
        if (offset < applied_to)
          applied_to = offset;
        check(!refused, $sformatf("trial %0d: ring swap applied and counted as refused", t));
        check(logged_edge[c][0] - low >= take_lo && logged_edge[c][0] - low <= take_hi + 2,
              $sformatf("trial %0d: ring swap taken %0d cycles after the access", t, logged_edge[c][0] - low));
      end else begin
        offset = due - low - take_mid;
        fail($sformatf("trial %0d: ring swap %0d cycles before the load due (swap-refused %0d) left signs %s from %s and %s",
                       t, offset, refused, bank_signs(active), bank_signs(in_use), bank_signs(far)));
      end
      offsets.push_back(offset);
      if (outcome != "")
        $display("INFO trial %0d: ring swap %0d cycles before the load's swap, %0s", t, offset, outcome);

      // A bank that mixes the two bases is no base for the next trial.
      if (bank_signs(bank_now[c]) != "++++++++" && bank_signs(bank_now[c]) != "--------")
        break;
    end

    offsets.sort();
    for (int i = 1; i < offsets.size(); i++)
      if (offsets[i] - offsets[i - 1] > step_max)
        step_max = offsets[i] - offsets[i - 1];
    $display("INFO %0d ring swaps from %0d to %0d cycles before the load's swap, steps up to %0d: %0d applied (to %0d), %0d refused (from %0d), %0d merged",
             offsets.size(), offsets[offsets.size() - 1], offsets[0], step_max, applied_count, applied_to,
             refused_count, refused_from, merged_count);
    if (offsets.size() == TRIALS) begin
      check(offsets[0] <= 20 && offsets[TRIALS - 1] >= 250 && step_max <= 8,
            "ring swaps do not cover the 250 cycles before the load's swap");
      check(refused_count > 0, "no ring swap was refused during a load");
      check(applied_count > 0, "no ring swap was applied ahead of a load");
    end
    stop_traffic();
  endtask

  // RUN: CHAIN CHANGE WITH A REQUEST WAITING

  // Sends loopback samples until UPDATES is a multiple of B and stops, so that the count of the
  // calibrated chain has just reached B and its request waits for an update that does not come.
  task automatic stop_at_request(input int period);
    longint updates, need, sent, value;
    lb_run = 1'b0;
    core_cycles(3 * frame);
    read_field(ADDR_UPDATES, 0, 32, updates);
    need = (period - updates % period) % period;
    sent = lb_sent;
    if (need > 0) begin
      lb_next = cyc + SLOT;
      lb_run = 1'b1;
      while (lb_sent < sent + need)
        @(negedge clk_core);
      lb_run = 1'b0;
      core_cycles(3 * frame);
    end
    read_field(ADDR_UPDATES, 0, 32, value);
    check(value == updates + need, $sformatf("UPDATES %0d after %0d more samples from %0d", value, need, updates));
  endtask

  // Calibrates chain c about 400 cycles after the request, by way of the other chain when asked,
  // restarts the loopback for chain c and checks its first load against the pilot's time from an
  // intake enable.
  task automatic change_and_load(input int c, input bit detour, input longint pilot, input string what);
    longint loads_0, loads_1, start, change, seen, updates_0, updates_1, loaded;
    start = cyc;
    read_field(ADDR_EST_COUNTS, 16, 16, loads_0);
    read_field(ADDR_UPDATES, 0, 32, updates_0);
    while (cyc < start + 400)
      @(negedge clk_core);
    if (detour) begin
      reg_write(ADDR_CAL_CTRL, 32'h6 | 32'(1 - c));
      core_cycles(400);
    end
    reg_write(ADDR_CAL_CTRL, 32'h6 | 32'(c));
    change = access_cycle_low;
    seen = switches[c];
    lb_select = c;
    lb_next = cyc + frame;
    lb_run = 1'b1;
    wait_switch(c, seen + 1, pilot + 3 * 32 * frame, what);
    read_field(ADDR_EST_COUNTS, 16, 16, loads_1);
    read_field(ADDR_UPDATES, 0, 32, updates_1);
    loaded = switches[c] > seen ? switch_edge[c] - change : -1;
    $display("INFO %0s: chain %0d loaded %0d cycles after the change (pilot %0d), %0d loads and %0d updates counted",
             what, c, loaded, pilot, loads_1 - loads_0, updates_1 - updates_0);
    check(switches[c] == seen + 1 && loads_1 == loads_0 + 1,
          $sformatf("%0s: %0d loads counted, %0d bank changes on chain %0d", what, loads_1 - loads_0,
                    switches[c] - seen, c));
    if (loaded >= 0)
      check(loaded - pilot >= -2 * frame - SLOT && loaded - pilot <= 2 * frame + SLOT,
            $sformatf("%0s: chain %0d loaded %0d cycles after the change, pilot %0d", what, c, loaded, pilot));
  endtask

  task automatic test_chain_change();
    longint cal_cycle, pilot, kept;
    logic [31:0] sticky;
    bring_up();
    install_banks(bank_a[0], bank_a[1]);
    set_analog(0, 0.6, 35.0, -28.0, 50.0, -30.0, -120.0);
    set_analog(1, 0.6, 35.0, -31.0, 150.0, -33.0, 10.0);
    loop_lag = 64;
    power_up();
    estimator_loads(1, 64, 32, 7);
    estimator_loads(0, 64, 32, 7);
    reg_write(ADDR_CAL_CTRL, 32'h2);
    probe_frame();
    start_traffic(0);
    reg_write(ADDR_CAL_CTRL, 32'h6);
    cal_cycle = access_cycle_low;
    wait_switch(0, 1, 30000, "pilot load");
    pilot = switch_edge[0] - cal_cycle;
    $display("INFO first load %0d cycles after the intake was enabled", pilot);

    // chain 0 held at its request, then chain 1
    stop_at_request(32);
    kept = switches[0];
    reg_write(ADDR_STICKY, 32'h3ff);
    change_and_load(1, 1'b0, pilot, "change to chain 1 with a chain 0 request waiting");
    check(switches[0] == kept, "chain 0 changed bank after the change to chain 1");

    // chain 1 held at its request, then chain 0 and back to chain 1
    stop_at_request(32);
    kept = switches[0];
    change_and_load(1, 1'b1, pilot, "change to chain 0 and back with a chain 1 request waiting");
    check(switches[0] == kept, "chain 0 changed bank while chain 1 was calibrated");
    reg_read(ADDR_STICKY, sticky);
    check(sticky == 0, $sformatf("STICKY %h after the withdrawn requests", sticky));
    stop_traffic();
  endtask

  // RUN: DC TERM AGAINST THE TRANSMITTER IMAGE

  task automatic test_dc_image();
    bank_t b;
    real image, leak, k_re = 0.0, k_im = 0.0, d_re, d_im, c_re, c_im, f_re, f_im, k_mag2;
    longint updates;
    logic [31:0] sticky;
    bit met = 1'b0;
    bring_up();
    install_banks(bank_zero, bank_a[1]);
    set_analog(0, 0.45, 250.0, -22.0, 120.0, -22.0, 40.0);
    rx_dc_re = 0.004;
    rx_dc_im = -0.003;
    rx_image_re = 0.0087;
    rx_image_im = 0.005;
    set_fd_fraction(0.37);
    loop_lag = 100;
    power_up();
    program_estimator(0, 100, 1'b0);
    reg_write(ADDR_BS_PERIOD, 32'd32);
    reg_write(ADDR_BS_ALPHA, 32'd1);
    follow[0] = 1'b1;
    reg_write(ADDR_CAL_CTRL, 32'h6);
    probe_frame();
    start_traffic(0);

    // fixed point of the DC term, c = -(d - K conj(d)) / (1 - |K|^2), K the sum of the image taps
    for (int k = 0; k < 3; k++) begin
      k_re += image_re[0][k];
      k_im += image_im[0][k];
    end
    d_re = leak_re[0];
    d_im = leak_im[0];
    k_mag2 = k_re * k_re + k_im * k_im;
    f_re = -(d_re - (k_re * d_re + k_im * d_im)) / (1.0 - k_mag2);
    f_im = -(d_im - (k_im * d_re - k_re * d_im)) / (1.0 - k_mag2);
    $display("INFO uncorrected: image %0.1f dBc, leakage %0.1f dBFS, image of the leakage %0.1f dBFS",
             image_dbc(0, bank_zero), leak_dbfs(0, bank_zero),
             10.0 * $log10(k_mag2 * (d_re * d_re + d_im * d_im)));

    for (int stretch = 0; stretch < 4 && !met; stretch++) begin
      converge_stretch(stretch == 0 ? 20000 : 8000, b, image, leak, updates);
      check(!at_rail(b), $sformatf("coefficient at its rail:%s", bank_text(b)));
      met = image < -50.0 && leak < -50.0;
    end
    c_re = $itor(coef_i(b, 7)) / 131072.0;
    c_im = $itor(coef_q(b, 7)) / 131072.0;
    $display("INFO DC term (%0.5f, %0.5f), fixed point (%0.5f, %0.5f), -d (%0.5f, %0.5f)", c_re, c_im, f_re, f_im,
             -d_re, -d_im);
    $display("INFO residual image %0.1f dBc, residual leakage %0.1f dBFS after %0d updates", image, leak, updates);
    check(met, $sformatf("image %0.1f dBc, leakage %0.1f dBFS after %0d updates", image, leak, updates));
    reg_read(ADDR_STICKY, sticky);
    check(sticky[9:8] == 2'b00, $sformatf("STICKY %h: load or solution saturated", sticky));
    stop_traffic();
  endtask

  // MAIN

  // Each test is its own process, which keeps every compiled function small. A run may name
  // several tests, separated by commas, and each starts from a bring-up of its own.
  localparam int TEST_LIMIT_NS = 250000;
  event  test_start;
  string test_now = "";
  string run_tests [$];
  bit    test_done = 1'b0;
  bit    run_done = 1'b0;                    // every test of the run has ended

  initial forever begin @(test_start); if (test_now == "workload") begin test_workload(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "reset_core") begin test_reset_core(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "reset_ring") begin test_reset_ring(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "power") begin test_power(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "gaps") begin test_gaps(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "swap") begin test_swap(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "protocol") begin test_protocol(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "converge") begin test_converge(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "registers") begin test_registers(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "silence") begin test_silence(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "chain_ctap") begin test_chain_ctap(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "exact") begin test_exact(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "load_swap") begin test_load_swap(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "chain_change") begin test_chain_change(); test_done = 1'b1; end end
  initial forever begin @(test_start); if (test_now == "dc_image") begin test_dc_image(); test_done = 1'b1; end end

  function automatic longint test_limit_ns(input string name);
    return (name == "load_swap") ? 3 * TEST_LIMIT_NS : TEST_LIMIT_NS;
  endfunction

  // Bench state back to its start values, with the traffic stopped, before the next test of a run.
  task automatic restart_bench();
    tx_run[0] = 1'b0;
    tx_run[1] = 1'b0;
    lb_run = 1'b0;
    table_run = 1'b0;
    core_cycles(3 * LATENCY);
    for (int c = 0; c < 2; c++) begin
      pending[c].delete();
      options[c].delete();
      held_line[c].delete();
      held_out[c].delete();
      unverified[c] = 0;
    end
    init_state();
    spacing_on = 1'b0;
    lb_select = 0;
    lb_wrong = 1'b0;
    lb_extra_edge = -1;
    lb_period = 40;
    frame = 40;
    silence_from = -1;
    loop_lag = 64;
    delay_now = 64;
    rx_dc_re = 0.0;
    rx_dc_im = 0.0;
    rx_image_re = 0.0;
    rx_image_im = 0.0;
  endtask

  initial begin
    wait (fails >= 8);
    finish_run();
  end

  initial begin
    longint limit_ns = 0;
    string run_name;
    int first = 0;
    init_state();
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    test_name = run_name;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        run_tests.push_back(i > first ? run_name.substr(first, i - 1) : "");
        first = i + 1;
      end
    if (!period_given)
      fail("+period_ns is missing");
    foreach (run_tests[i])
      if (!(run_tests[i] inside {"workload", "reset_core", "reset_ring", "power", "gaps", "swap", "protocol",
                                 "converge", "registers", "silence", "chain_ctap", "exact", "load_swap",
                                 "chain_change", "dc_image"}))
        fail($sformatf("unknown test %s", run_tests[i]));
    if (fails > 0)
      finish_run();
    void'($value$plusargs("est_off=%s", est_off));
    load_vectors();
    check_reference();
    foreach (run_tests[i])
      limit_ns += test_limit_ns(run_tests[i]);
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
        finish_run();
      end
    join_none
    foreach (run_tests[i]) begin
      if (i > 0) begin
        core_cycles(40);
        restart_bench();
      end
      test_name = run_tests[i];
      test_done = 1'b0;
      test_now = run_tests[i];
      -> test_start;
      wait (test_done);
    end
    run_done = 1'b1;
    core_cycles(40);
    test_name = run_name;
    if (est_off != "") begin
      check(est_off_points > 0, "+est_off given, but no clamp input is driven (tb/est_off.sv not built in)");
      check(supply_removals > 0, "+est_off given, but VDD_EST was never removed after a power-up");
    end
    finish_run();
  end

endmodule
