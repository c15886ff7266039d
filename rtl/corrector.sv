// Widely linear IQ and LO-leakage corrector for one transmit chain.
module corrector (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] in_iq,            // TX input pins {I, Q}
  input  logic        in_stb,
  output logic [31:0] out_iq,           // TX output port register
  output logic        out_stb,
  output logic        strobe_error,     // pulse per dropped strobe

  input  logic        est_wr_valid,
  input  logic [2:0]  est_wr_index,
  input  logic [35:0] est_wr_data,      // {I[17:0], Q[17:0]}
  input  logic        est_swap,
  input  logic        est_lock,         // a load of this chain is in progress
  output logic        est_ready,        // bank held, no swap pending
  input  logic [2:0]  est_rd_index,
  output logic [35:0] est_rd_data,      // active bank, combinational

  input  logic        reg_wr_valid,
  input  logic [2:0]  reg_wr_index,
  input  logic        reg_wr_part,      // 0 I, 1 Q
  input  logic [17:0] reg_wr_data,
  input  logic        reg_swap,
  input  logic        reg_whole,
  input  logic        reg_rd_active,    // 1 active bank, 0 shadow bank
  input  logic [2:0]  reg_rd_index,
  input  logic        reg_rd_part,
  output logic [17:0] reg_rd_data,      // combinational
  output logic        swap_refused,     // pulse per refused ring swap

  output logic        bank_active,
  output logic        shadow_partial
);

  // PORT REGISTERS
  // The strobe register has no reset, to keep the pin free of logic. A
  // strobe taken on an edge with the reset asserted is masked one stage
  // later by the delayed reset.
  logic [31:0] in_iq_q;
  logic        in_stb_q;
  logic        rst_d;
  logic        strobe;

  always_ff @(posedge clk) begin
    in_iq_q <= in_iq;
    in_stb_q <= in_stb;
    rst_d <= rst;
  end

  assign strobe = in_stb_q && !rst_d;

  // STROBE SPACING
  logic [2:0] holdoff;
  logic       accept;

  assign accept = strobe && (holdoff == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= 3'd0;
      strobe_error <= 1'b0;
    end else begin
      strobe_error <= strobe && (holdoff != 3'd0);
      if (accept) begin
        holdoff <= 3'd7;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  // ESTIMATOR AND RING REQUESTS
  // Estimator requests are registered once after the clamps. Ring requests
  // are registered twice, so that a ring write meeting an estimator write
  // lands one cycle after it and its value stays.
  logic        est_wr_valid_q;
  logic [2:0]  est_wr_index_q;
  logic [35:0] est_wr_data_q;
  logic        est_swap_q;
  logic        est_lock_q;
  logic        est_lock_qq;
  logic        reg_wr_valid_q;
  logic        reg_wr_valid_qq;
  logic [2:0]  reg_wr_index_q;
  logic [2:0]  reg_wr_index_qq;
  logic        reg_wr_part_q;
  logic        reg_wr_part_qq;
  logic [17:0] reg_wr_data_q;
  logic [17:0] reg_wr_data_qq;
  logic        reg_swap_q;
  logic        reg_swap_qq;
  logic        reg_whole_q;
  logic        reg_whole_qq;

  always_ff @(posedge clk) begin
    est_wr_index_q <= est_wr_index;
    est_wr_data_q <= est_wr_data;
    reg_wr_index_q <= reg_wr_index;
    reg_wr_index_qq <= reg_wr_index_q;
    reg_wr_part_q <= reg_wr_part;
    reg_wr_part_qq <= reg_wr_part_q;
    reg_wr_data_q <= reg_wr_data;
    reg_wr_data_qq <= reg_wr_data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_wr_valid_q <= 1'b0;
      est_swap_q <= 1'b0;
      est_lock_q <= 1'b0;
      est_lock_qq <= 1'b0;
      reg_wr_valid_q <= 1'b0;
      reg_wr_valid_qq <= 1'b0;
      reg_swap_q <= 1'b0;
      reg_swap_qq <= 1'b0;
      reg_whole_q <= 1'b0;
      reg_whole_qq <= 1'b0;
    end else begin
      est_wr_valid_q <= est_wr_valid;
      est_swap_q <= est_swap;
      est_lock_q <= est_lock;
      est_lock_qq <= est_lock_q;
      reg_wr_valid_q <= reg_wr_valid;
      reg_wr_valid_qq <= reg_wr_valid_q;
      reg_swap_q <= reg_swap;
      reg_swap_qq <= reg_swap_q;
      reg_whole_q <= reg_whole;
      reg_whole_qq <= reg_whole_q;
    end
  end

  // BANK SELECT AND SWAP
  // The shadow bank counts as partial from the rise of the estimator's lock,
  // which comes before its first read of an active coefficient. The
  // estimator reads only once no swap is pending, so the bank that it reads
  // stays active until its own swap.
  logic bank_sel;
  logic swap_pending;
  logic partial;
  logic partial_after_est;
  logic partial_after_ring;
  logic ring_swap_taken;
  logic sample_bank;
  logic lock_start;

  assign lock_start = est_lock_q && !est_lock_qq;
  assign partial_after_est = est_swap_q ? 1'b0 : ((est_wr_valid_q || lock_start) ? 1'b1 : partial);
  assign partial_after_ring = reg_whole_qq ? 1'b0 : partial_after_est;
  assign ring_swap_taken = reg_swap_qq && !partial_after_ring;
  assign sample_bank = swap_pending ? !bank_sel : bank_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_sel <= 1'b0;
      swap_pending <= 1'b0;
      partial <= 1'b0;
      swap_refused <= 1'b0;
      est_ready <= 1'b0;
    end else begin
      est_ready <= est_lock_q && !lock_start && !swap_pending;
      partial <= partial_after_ring;
      swap_refused <= reg_swap_qq && partial_after_ring;
      swap_pending <= est_swap_q || ring_swap_taken || (swap_pending && !accept);
      if (accept) begin
        bank_sel <= sample_bank;
      end
    end
  end

  assign bank_active = bank_sel;
  assign shadow_partial = partial;

  // COEFFICIENT BANKS
  // Index 7 of each bank is the DC term. Writes go to the shadow bank as it
  // stands before this edge, so a write on the edge that applies a swap
  // lands in the bank that the new sample reads.
  logic [17:0] coef_i [2][8];
  logic [17:0] coef_q [2][8];
  logic        shadow;

  assign shadow = !bank_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 8; k++) begin
          coef_i[b][k] <= 18'd0;
          coef_q[b][k] <= 18'd0;
        end
      end
    end else begin
      if (est_wr_valid_q) begin
        coef_i[shadow][est_wr_index_q] <= est_wr_data_q[35:18];
        coef_q[shadow][est_wr_index_q] <= est_wr_data_q[17:0];
      end
      if (reg_wr_valid_qq && !reg_wr_part_qq) begin
        coef_i[shadow][reg_wr_index_qq] <= reg_wr_data_qq;
      end
      if (reg_wr_valid_qq && reg_wr_part_qq) begin
        coef_q[shadow][reg_wr_index_qq] <= reg_wr_data_qq;
      end
    end
  end

  // READ PORTS
  logic reg_rd_bank;

  assign reg_rd_bank = reg_rd_active ? bank_sel : !bank_sel;
  assign est_rd_data = {coef_i[bank_sel][est_rd_index], coef_q[bank_sel][est_rd_index]};
  assign reg_rd_data = reg_rd_part ? coef_q[reg_rd_bank][reg_rd_index] : coef_i[reg_rd_bank][reg_rd_index];

  // ACCEPT STAGE
  logic [31:0] current;
  logic [31:0] history [6];
  logic        bank_s;
  logic        run;
  logic [2:0]  tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= 32'd0;
      for (int k = 0; k < 6; k++) begin
        history[k] <= 32'd0;
      end
      bank_s <= 1'b0;
      run <= 1'b0;
      tap <= 3'd0;
    end else begin
      if (accept) begin
        current <= in_iq_q;
        history[0] <= current;
        for (int k = 1; k < 6; k++) begin
          history[k] <= history[k-1];
        end
        bank_s <= sample_bank;
        run <= 1'b1;
        tap <= 3'd0;
      end else if (run) begin
        run <= (tap != 3'd6);
        tap <= tap + 3'd1;
      end
    end
  end

  // OPERAND FETCH
  logic signed [15:0] op_xi;
  logic signed [15:0] op_xq;
  logic signed [17:0] op_wi;
  logic signed [17:0] op_wq;
  logic        [31:0] op_x;
  logic signed [17:0] dc_i;
  logic signed [17:0] dc_q;
  logic signed [36:0] init_i;
  logic signed [36:0] init_q;
  logic               op_valid;
  logic               op_first;
  logic               op_last;

  always_comb begin
    case (tap)
      3'd0: op_x = current;
      3'd1: op_x = history[0];
      3'd2: op_x = history[1];
      3'd3: op_x = history[2];
      3'd4: op_x = history[3];
      3'd5: op_x = history[4];
      default: op_x = history[5];
    endcase
  end
  always_ff @(posedge clk) begin
    dc_i <= coef_i[bank_s][7];
    dc_q <= coef_q[bank_s][7];
    op_xi <= op_x[31:16];
    op_xq <= op_x[15:0];
    op_wi <= coef_i[bank_s][tap];
    op_wq <= coef_q[bank_s][tap];
  end

  // x * 2^17 + 2^16 leaves bit 16 free, so the rounding constant is a
  // concatenation and the start value costs one adder. The DC term and the
  // start value are registered every cycle. Their inputs change only when a
  // sample is accepted, because writes never reach the bank of the sample in
  // progress.
  always_ff @(posedge clk) begin
    init_i <= $signed({{4{current[31]}}, current[31:16], 1'b1, 16'd0}) + 37'($signed({dc_i, 15'd0}));
    init_q <= $signed({{4{current[15]}}, current[15:0], 1'b1, 16'd0}) + 37'($signed({dc_q, 15'd0}));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
    end else begin
      op_valid <= run;
      op_first <= run && (tap == 3'd0);
      op_last <= run && (tap == 3'd6);
    end
  end

  // MULTIPLY, FIRST STAGE
  // Each 16 x 18 product is split on the coefficient into a signed upper
  // half and an unsigned lower half of nine bits each.
  logic signed [8:0]  wi_high;
  logic signed [9:0]  wi_low;
  logic signed [8:0]  wq_high;
  logic signed [9:0]  wq_low;
  logic signed [24:0] ii_high;
  logic signed [25:0] ii_low;
  logic signed [24:0] qq_high;
  logic signed [25:0] qq_low;
  logic signed [24:0] qi_high;
  logic signed [25:0] qi_low;
  logic signed [24:0] iq_high;
  logic signed [25:0] iq_low;
  logic               m1_valid;
  logic               m1_first;
  logic               m1_last;

  assign wi_high = op_wi[17:9];
  assign wi_low = $signed({1'b0, op_wi[8:0]});
  assign wq_high = op_wq[17:9];
  assign wq_low = $signed({1'b0, op_wq[8:0]});

  always_ff @(posedge clk) begin
    ii_high <= op_xi * wi_high;
    ii_low <= op_xi * wi_low;
    qq_high <= op_xq * wq_high;
    qq_low <= op_xq * wq_low;
    qi_high <= op_xi * wq_high;
    qi_low <= op_xi * wq_low;
    iq_high <= op_xq * wi_high;
    iq_low <= op_xq * wi_low;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_first <= 1'b0;
      m1_last <= 1'b0;
    end else begin
      m1_valid <= op_valid;
      m1_first <= op_first;
      m1_last <= op_last;
    end
  end

  // MULTIPLY, SECOND STAGE
  logic signed [34:0] tap_i;
  logic signed [34:0] tap_q;
  logic               m2_valid;
  logic               m2_last;

  always_ff @(posedge clk) begin
    tap_i <= (35'(ii_high) <<< 9) + 35'(ii_low) + (35'(qq_high) <<< 9) + 35'(qq_low);
    tap_q <= (35'(qi_high) <<< 9) + 35'(qi_low) - (35'(iq_high) <<< 9) - 35'(iq_low);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
      m2_last <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      m2_last <= m1_last;
    end
  end

  // ACCUMULATE
  // The start value is loaded one cycle before tap 0 arrives, which keeps the
  // select off the adder inputs. That cycle is free, because the previous
  // sample's last tap was added at least one cycle earlier.
  logic signed [36:0] acc_i;
  logic signed [36:0] acc_q;
  logic               acc_done;

  always_ff @(posedge clk) begin
    if (m1_first) begin
      acc_i <= init_i;
      acc_q <= init_q;
    end else if (m2_valid) begin
      acc_i <= acc_i + 37'(tap_i);
      acc_q <= acc_q + 37'(tap_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= m2_valid && m2_last;
    end
  end

  // ROUND AND SATURATE
  logic [15:0] sat_i;
  logic [15:0] sat_q;

  assign sat_i = (acc_i[36:32] == {5{acc_i[32]}}) ? acc_i[32:17] : {acc_i[36], {15{!acc_i[36]}}};
  assign sat_q = (acc_q[36:32] == {5{acc_q[32]}}) ? acc_q[32:17] : {acc_q[36], {15{!acc_q[36]}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_iq <= 32'd0;
      out_stb <= 1'b0;
    end else begin
      out_stb <= acc_done;
      if (acc_done) begin
        out_iq <= {sat_i, sat_q};
      end
    end
  end

endmodule
