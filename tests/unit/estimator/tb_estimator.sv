// Testbench of the estimator intake, pairing, regularization and energy freeze against the model.
module tb_estimator #(
  parameter int N_ROT = 3
);

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst;
  logic [31:0]  lb_iq;
  logic         lb_stb;
  logic         lb_chain;
  logic [31:0]  tx_iq [2];
  logic [1:0]   tx_stb;
  logic [1:0]   ref_break;
  logic         cfg_chain;
  logic [9:0]   cfg_delay;
  logic [15:0]  cfg_reg_period;
  logic [15:0]  cfg_reg_amp;
  logic [31:0]  cfg_e_min;
  logic [255:0] cfg_align_taps;
  logic [31:0]  cfg_lb_dc;
  logic [31:0]  cfg_lb_image;
  logic [10:0]  events;
  logic         idle;

  estimator #(.N_ROT(N_ROT)) u_est (
    .clk(clk), .rst(rst), .stop(1'b0), .lb_iq(lb_iq), .lb_stb(lb_stb), .lb_chain(lb_chain),
    .tx0_iq(tx_iq[0]), .tx0_stb(tx_stb[0]), .tx1_iq(tx_iq[1]), .tx1_stb(tx_stb[1]), .ref_break(ref_break),
    .cfg_chain(cfg_chain), .cfg_intake(1'b1), .cfg_bs_enable(1'b0), .cfg_delay(cfg_delay),
    .cfg_sqrt_lambda(18'd261632), .cfg_reg_period(cfg_reg_period), .cfg_reg_amp(cfg_reg_amp),
    .cfg_bs_period(16'd256), .cfg_bs_alpha(3'd2), .cfg_rii_floor(26'd64), .cfg_rii_init(26'd1024),
    .cfg_e_min(cfg_e_min), .cfg_align_taps(cfg_align_taps), .cfg_lb_dc(cfg_lb_dc), .cfg_lb_image(cfg_lb_image),
    .cfg_c_tap(72'd0), .cfg_c_dc(72'd0), .ref_cfg_wr(1'b0), .coef_cfg_wr(2'b00), .coef_rd_data(36'd0),
    .coef_ready(1'b0), .coef_lock(), .coef_rd_chain(), .coef_rd_index(), .coef_wr_valid(), .coef_wr_chain(), .coef_wr_index(), .coef_wr_data(),
    .coef_swap(), .coef_swap_chain(), .events(events), .idle(idle)
  );

  logic [63:0] words [32768];
  string       path;
  int          samples;
  int          lb_count;
  int          clear_count;
  int          row_count;
  int          tx_base [2];
  int          lb_base;
  int          y_base;
  int          clear_base;
  int          row_base;
  int          tx_next [2];
  int          lb_next;
  int          clear_next;
  int          rows_seen;
  int          passed;
  int          failed;
  int          tally [11];
  int          last_cycle;

  // UPDATE LOG
  always @(negedge clk) begin
    if (!rst && u_est.frame_start && u_est.upd_valid) begin
      logic match;
      match = (rows_seen < row_count) && (u_est.upd_chain == cfg_chain);
      for (int e = 0; e < 9; e++) begin
        if ((rows_seen < row_count) && (u_est.upd_x[52*e +: 52] != words[row_base + 9 * rows_seen + e][51:0])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        passed++;
      end else begin
        failed++;
        if (failed < 6) begin
          $display("mismatch: update %0d element 8 got %h expected %h", rows_seen, u_est.upd_x[52*8 +: 52],
                   words[row_base + 9 * rows_seen + 8][51:0]);
        end
      end
      rows_seen++;
    end
    for (int k = 0; k < 11; k++) begin
      if (!rst && events[k]) begin
        tally[k]++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      $display("RESULT estimator passed=0 failed=1 (no case given)");
      $finish;
    end
    $readmemh(path, words);
    cfg_chain = words[0][0];
    cfg_delay = words[1][9:0];
    cfg_e_min = words[2][31:0];
    cfg_reg_period = words[3][15:0];
    cfg_reg_amp = words[4][15:0];
    cfg_lb_dc = words[5][31:0];
    cfg_lb_image = words[6][31:0];
    for (int k = 0; k < 8; k++) begin
      cfg_align_taps[32*k +: 32] = words[7 + k][31:0];
    end
    samples = int'(words[15]);
    lb_count = int'(words[16]);
    clear_count = int'(words[17]);
    row_count = int'(words[18]);
    tx_base[0] = 22;
    tx_base[1] = 22 + samples;
    lb_base = 22 + 2 * samples;
    y_base = lb_base + lb_count;
    clear_base = y_base + lb_count;
    row_base = clear_base + clear_count;
    last_cycle = int'(words[tx_base[0] + samples - 1][63:32]) + 400;
    passed = 0;
    failed = 0;
    rows_seen = 0;
    for (int k = 0; k < 11; k++) begin
      tally[k] = 0;
    end
    tx_next = '{0, 0};
    lb_next = 0;
    clear_next = 0;
    rst = 1'b1;
    tx_stb = 2'b00;
    lb_stb = 1'b0;
    lb_chain = 1'b0;
    ref_break = 2'b00;

    // Cycle k of the model is the cycle in which an input is high.
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge clk);
      rst = (cycle < 4);
      for (int c = 0; c < 2; c++) begin
        tx_stb[c] = 1'b0;
        if ((tx_next[c] < samples) && (int'(words[tx_base[c] + tx_next[c]][63:32]) == cycle)) begin
          tx_stb[c] = 1'b1;
          tx_iq[c] = words[tx_base[c] + tx_next[c]][31:0];
          tx_next[c]++;
        end
      end
      lb_stb = 1'b0;
      if ((lb_next < lb_count) && (int'(words[lb_base + lb_next][63:32]) == cycle)) begin
        lb_stb = 1'b1;
        lb_chain = words[lb_base + lb_next][31];
        lb_iq = words[y_base + lb_next][31:0];
        lb_next++;
      end
      ref_break = 2'b00;
      if ((clear_next < clear_count) && (int'(words[clear_base + clear_next]) == cycle)) begin
        ref_break[cfg_chain] = 1'b1;
        clear_next++;
      end
    end

    if (rows_seen != row_count) begin
      failed++;
      $display("mismatch: %0d updates, expected %0d", rows_seen, row_count);
    end
    if ((tally[6] != int'(words[19])) || (tally[7] != int'(words[20])) || (tally[8] != int'(words[21])) || (tally[10] != rows_seen)) begin
      failed++;
      $display("mismatch: events wrong chain %0d/%0d overrun %0d/%0d low energy %0d/%0d updates %0d/%0d",
               tally[6], words[19], tally[7], words[20], tally[8], words[21], tally[10], rows_seen);
    end else begin
      passed++;
    end
    $display("RESULT %s passed=%0d failed=%0d", path, passed, failed);
    $finish;
  end

endmodule
