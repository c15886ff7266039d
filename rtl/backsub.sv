// Snapshot back-substitution and coefficient load for the calibrated chain.
module backsub (
  input  logic         clk,
  input  logic         rst,
  input  logic         stop,
  input  logic         init_done,
  input  logic         cfg_chain,
  input  logic         cfg_bs_enable,
  input  logic [15:0]  cfg_bs_period,
  input  logic [2:0]   cfg_bs_alpha,
  input  logic [25:0]  cfg_rii_floor,
  input  logic [71:0]  cfg_c_tap,        // chain c at [36c+35:36c], units 2^-16
  input  logic [71:0]  cfg_c_dc,
  input  logic [1:0]   coef_cfg_wr,
  input  logic [1:0]   broken,           // per chain, reference break or alignment change
  input  logic         frozen,
  input  logic         frame_start,
  input  logic         upd_valid,
  input  logic         upd_chain,
  output logic         snap_req,         // never in a frame_start cycle
  output logic         snap_chain,       // taken with snap_req
  output logic         snap_cancel,      // the waiting request is withdrawn
  input  logic         snap_ready,
  input  logic [207:0] snap_rii,
  output logic         snap_rd_req,
  output logic [5:0]   snap_rd_index,
  input  logic         snap_rd_valid,
  input  logic [51:0]  snap_rd_data,
  input  logic [35:0]  coef_rd_data,
  input  logic         coef_ready,       // chain's bank held, no swap pending
  output logic         coef_lock,        // load in progress
  output logic         coef_rd_chain,
  output logic [2:0]   coef_rd_index,
  output logic         coef_wr_valid,
  output logic         coef_wr_chain,
  output logic [2:0]   coef_wr_index,
  output logic [35:0]  coef_wr_data,
  output logic         coef_swap,
  output logic         coef_swap_chain,
  output logic         ev_floor,
  output logic         ev_break,
  output logic         ev_reciprocal,
  output logic         ev_coef,
  output logic         ev_load_saturated,
  output logic         ev_solution_saturated,
  output logic         ev_load_done,
  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    COPY,
    CHECK,
    SOLVE,
    LOCK,
    LOAD,
    SWAP
  } state_t;

  typedef enum logic [2:0] {
    TAKE,
    MAC,
    DRAIN,
    SHIFT_RE,
    SHIFT_IM,
    STORE
  } step_t;

  typedef enum logic [2:0] {
    ACC_RE_SUB,
    ACC_RE_ADD,
    ACC_IM_SUB,
    ACC_IM_ADD,
    SOLUTION_RE,
    SOLUTION_IM
  } tag_t;

  state_t state;
  step_t  step;

  // INPUT REGISTERS
  logic [1:0] coef_cfg_wr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_cfg_wr_q <= 2'd0;
    end else begin
      coef_cfg_wr_q <= coef_cfg_wr;
    end
  end

  logic chain;                          // chain of the live snapshot
  logic coef_changed_now;
  logic broken_now;
  logic entered;

  assign coef_changed_now = coef_cfg_wr_q[chain];
  assign broken_now = broken[chain];
  assign entered = frame_start && upd_valid && (upd_chain == chain);

  // SNAPSHOT PERIOD
  // The request avoids frame_start cycles, so that the captured update is
  // the first one of the chain to enter in a later frame.
  logic [15:0] updates;
  logic        counted;
  logic        request;

  assign counted = frame_start && upd_valid && (upd_chain == cfg_chain);
  assign request = (state == IDLE) && init_done && !stop && cfg_bs_enable && !frozen && !frame_start && (updates >= cfg_bs_period);

  always_ff @(posedge clk) begin
    if (rst) begin
      updates <= 16'd0;
    end else if (request) begin
      updates <= 16'd0;
    end else if (counted && (updates != 16'hFFFF)) begin
      updates <= updates + 16'd1;
    end
  end

  // The array latches snap_chain in the request cycle, before the chain
  // register below is loaded, so it is driven from cfg_chain directly.
  assign snap_req = request;
  assign snap_chain = cfg_chain;

  // A change of chain withdraws a request whose update has not entered, in
  // the array as well, so that the new chain gets requests of its own.
  assign snap_cancel = (state == WAIT) && !entered && (cfg_chain != chain);

  logic [35:0] c_tap;
  logic [35:0] c_dc;

  always_ff @(posedge clk) begin
    if (request) begin
      chain <= cfg_chain;
      c_tap <= cfg_chain ? cfg_c_tap[71:36] : cfg_c_tap[35:0];
      c_dc <= cfg_chain ? cfg_c_dc[71:36] : cfg_c_dc[35:0];
    end
  end

  // R_II SELECT
  logic [2:0]  row_select;
  logic [25:0] rii;
  logic        below_floor;
  logic        zero;

  assign rii = snap_rii[26*row_select +: 26];
  assign below_floor = (rii < cfg_rii_floor);
  assign zero = (rii == 26'd0);

  // RECIPROCAL
  logic        recip_start;
  logic        recip_ready;
  logic [4:0]  recip_lz;
  logic [19:0] recip_q;

  reciprocal u_recip (
    .clk(clk),
    .rst(rst),
    .start(recip_start),
    .value(rii),
    .ready(recip_ready),
    .lz(recip_lz),
    .q(recip_q)
  );

  // READ ENGINE
  // One read is outstanding at a time. The next one goes out in the cycle
  // its predecessor returns, if the two-entry buffer keeps room for it.
  logic        reading;
  logic        outstanding;
  logic [5:0]  read_next;
  logic [51:0] fifo [2];
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_next;
  logic        arriving;
  logic        pop;
  logic        issue_read;

  assign arriving = snap_rd_valid && outstanding;
  assign fifo_next = fifo_count + {1'b0, arriving} - {1'b0, pop};
  assign issue_read = (state == SOLVE) && reading && (!outstanding || arriving) && (fifo_next != 2'd2);
  assign snap_rd_req = issue_read;
  assign snap_rd_index = read_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
      reading <= 1'b0;
      read_next <= 6'd0;
    end else if (state != SOLVE) begin
      outstanding <= 1'b0;
      reading <= 1'b1;
      read_next <= 6'd35;
    end else begin
      if (issue_read) begin
        read_next <= read_next - 6'd1;
        reading <= (read_next != 6'd0);
      end
      if (issue_read) begin
        outstanding <= 1'b1;
      end else if (arriving) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (state != SOLVE)) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fifo[0] <= fifo[1];
    end
    if (arriving) begin
      if ((fifo_count == 2'd0) || ((fifo_count == 2'd1) && pop)) begin
        fifo[0] <= snap_rd_data;
      end else begin
        fifo[1] <= snap_rd_data;
      end
    end
  end

  // MULTIPLIER
  logic signed [25:0] mul_a;
  logic signed [21:0] mul_b;
  logic signed [47:0] product;
  logic               issue;
  tag_t               issue_tag;
  logic signed [25:0] issue_a;
  logic signed [21:0] issue_b;
  logic [4:0]         tag_valid;       // operands, stage 1, product, term, rounded
  tag_t               tag [5];
  logic               pipe_empty;

  always_ff @(posedge clk) begin
    mul_a <= issue_a;
    mul_b <= issue_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 5'd0;
    end else begin
      tag_valid <= {tag_valid[3:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= issue_tag;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
    tag[3] <= tag[2];
    tag[4] <= tag[3];
  end

  assign pipe_empty = (tag_valid == 5'd0) && !issue;

  est_multiplier #(.A(26), .B(22)) u_mul (.clk(clk), .a(mul_a), .b(mul_b), .p(product));

  logic signed [47:0] term;             // product, negated for a subtraction

  always_ff @(posedge clk) begin
    if ((tag[2] == ACC_RE_SUB) || (tag[2] == ACC_IM_SUB)) begin
      term <= -product;
    end else begin
      term <= product;
    end
  end

  // SOLUTION STORE
  logic signed [19:0] v_re [8];
  logic signed [19:0] v_im [8];
  logic [2:0]         row;              // row i - 1
  logic [3:0]         column;           // column j - 1, 8 for z

  logic signed [22:0] rounded;
  logic signed [19:0] solution;
  logic               solution_clipped;

  // The rounded quotient is registered before saturation to keep the
  // 48-bit carry out of the store path.
  always_ff @(posedge clk) begin
    rounded <= 23'((49'(term) + 49'sd16777216) >>> 25);
  end

  always_comb begin
    solution_clipped = 1'b0;
    solution = rounded[19:0];
    if (rounded > 23'sd524287) begin
      solution = 20'sd524287;
      solution_clipped = 1'b1;
    end else if (rounded < -23'sd524288) begin
      solution = -20'sd524288;
      solution_clipped = 1'b1;
    end
  end

  // ACCUMULATOR
  logic signed [49:0] acc_re;
  logic signed [49:0] acc_im;
  logic               load_z;
  logic               clear_acc;
  logic signed [25:0] z_re;
  logic signed [25:0] z_im;

  assign z_re = fifo[0][51:26];
  assign z_im = fifo[0][25:0];

  always_ff @(posedge clk) begin
    if (load_z) begin
      acc_re <= 50'(z_re) <<< 17;
      acc_im <= 50'(z_im) <<< 17;
    end else if (clear_acc) begin
      acc_re <= 50'd0;
      acc_im <= 50'd0;
    end else if (tag_valid[3] && ((tag[3] == ACC_RE_SUB) || (tag[3] == ACC_RE_ADD))) begin
      acc_re <= acc_re + 50'(term);
    end else if (tag_valid[3] && ((tag[3] == ACC_IM_SUB) || (tag[3] == ACC_IM_ADD))) begin
      acc_im <= acc_im + 50'(term);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[4] && (tag[4] == SOLUTION_RE)) begin
      v_re[row] <= solution;
    end
    if (tag_valid[4] && (tag[4] == SOLUTION_IM)) begin
      v_im[row] <= solution;
    end
  end

  // NORMALIZED NUMERATOR
  // acc * 2^lz / 2^20, which must fit 26 bits for the solution to fit 20.
  logic               shift_im;
  logic signed [49:0] shift_in;
  logic signed [54:0] shifted;
  logic signed [25:0] numerator;
  logic               numerator_clipped;

  assign shift_in = shift_im ? acc_im : acc_re;
  assign shifted = signed'({shift_in, 5'd0}) >>> (5'd25 - recip_lz);

  always_comb begin
    numerator_clipped = 1'b0;
    numerator = shifted[25:0];
    if (shifted > 55'sd33554431) begin
      numerator = 26'sd33554431;
      numerator_clipped = 1'b1;
    end else if (shifted < -55'sd33554432) begin
      numerator = -26'sd33554432;
      numerator_clipped = 1'b1;
    end
  end

  // LOAD OPERANDS
  logic [2:0]         index;            // coefficient, 7 for DC
  logic [3:0]         load_step;
  logic [35:0]        scale;
  logic signed [17:0] active_re;
  logic signed [17:0] active_im;
  logic               dc_index;
  logic [3:0]         difference_step;
  logic [3:0]         write_step;
  logic [3:0]         last_step;

  assign scale = dc_index ? c_dc : c_tap;

  // The DC term takes four more products, for the image of the active DC
  // term (see LOAD ARITHMETIC), so its steps run four cycles longer.
  assign dc_index = (index == 3'd7);
  assign difference_step = dc_index ? 4'd12 : 4'd8;
  assign write_step = difference_step + 4'd1;
  assign last_step = difference_step + 4'd2;

  // ISSUE
  logic [51:0]        value;
  logic [1:0]         part;             // product of a complex term
  logic signed [25:0] value_re;
  logic signed [25:0] value_im;
  logic signed [21:0] factor_re;
  logic signed [21:0] factor_im;
  logic signed [25:0] scale_re;
  logic signed [25:0] scale_im;
  logic signed [21:0] load_re;
  logic signed [21:0] load_im;

  assign value = fifo[0];
  assign value_re = value[51:26];
  assign value_im = value[25:0];
  assign factor_re = 22'(v_re[column[2:0]]);
  assign factor_im = 22'(v_im[column[2:0]]);
  assign scale_re = dc_index ? 26'(signed'(scale[35:18])) <<< 1 : 26'(signed'(scale[35:18]));
  assign scale_im = dc_index ? 26'(signed'(scale[17:0])) <<< 1 : 26'(signed'(scale[17:0]));
  assign load_re = 22'(v_re[index]);
  assign load_im = 22'(v_im[index]);

  always_comb begin
    issue = 1'b0;
    issue_tag = ACC_RE_SUB;
    issue_a = value_re;
    issue_b = factor_re;
    load_z = 1'b0;
    pop = 1'b0;
    shift_im = (step == SHIFT_IM);
    if (state == SOLVE) begin
      case (step)
        TAKE: begin
          if (fifo_count != 2'd0) begin
            if (column == 4'd8) begin
              load_z = 1'b1;
              pop = 1'b1;
            end else begin
              issue = 1'b1;
            end
          end
        end
        MAC: begin
          issue = 1'b1;
          pop = (part == 2'd3);
          case (part)
            2'd1: begin
              issue_tag = ACC_RE_ADD;
              issue_a = value_im;
              issue_b = factor_im;
            end
            2'd2: begin
              issue_tag = ACC_IM_SUB;
              issue_b = factor_im;
            end
            default: begin
              issue_tag = ACC_IM_SUB;
              issue_a = value_im;
            end
          endcase
        end
        SHIFT_RE: begin
          issue = 1'b1;
          issue_tag = SOLUTION_RE;
          issue_a = numerator;
          issue_b = 22'({2'b00, recip_q});
        end
        SHIFT_IM: begin
          issue = 1'b1;
          issue_tag = SOLUTION_IM;
          issue_a = numerator;
          issue_b = 22'({2'b00, recip_q});
        end
        default: ;
      endcase
    end else if ((state == LOAD) && (load_step <= 4'd3)) begin
      issue = 1'b1;
      case (load_step[1:0])
        2'd0: begin
          issue_tag = ACC_RE_ADD;
          issue_a = scale_re;
          issue_b = load_re;
        end
        2'd1: begin
          issue_tag = ACC_RE_SUB;
          issue_a = scale_im;
          issue_b = load_im;
        end
        2'd2: begin
          issue_tag = ACC_IM_ADD;
          issue_a = scale_re;
          issue_b = load_im;
        end
        default: begin
          issue_tag = ACC_IM_ADD;
          issue_a = scale_im;
          issue_b = load_re;
        end
      endcase
    end else if ((state == LOAD) && dc_index && (load_step >= 4'd4) && (load_step <= 4'd7)) begin
      issue = 1'b1;
      case (load_step[1:0])
        2'd0: begin
          issue_tag = ACC_RE_SUB;
          issue_a = 26'(image_re);
          issue_b = 22'(active_re);
        end
        2'd1: begin
          issue_tag = ACC_RE_SUB;
          issue_a = 26'(image_im);
          issue_b = 22'(active_im);
        end
        2'd2: begin
          issue_tag = ACC_IM_SUB;
          issue_a = 26'(image_im);
          issue_b = 22'(active_re);
        end
        default: begin
          issue_tag = ACC_IM_ADD;
          issue_a = 26'(image_re);
          issue_b = 22'(active_im);
        end
      endcase
    end
  end

  assign clear_acc = (state == LOAD) && (load_step == 4'd0);

  // LOAD ARITHMETIC
  // Taps: target = round(-(c_tap * v) / 2^16), then w + (target - w) / 2^alpha.
  // The transmitter also images the DC term, through the sum K of its image
  // taps, which the tap targets give as -S. The DC target is therefore
  // round(-(c_dc * v_dc) / 2^16 + S * conj(c_active) / 2^17), whose fixed
  // point under the load cancels d + c + K * conj(c). It is formed at twice
  // the scale, so that the product needs no shift.
  logic signed [49:0] target_re;
  logic signed [49:0] target_im;
  logic signed [17:0] target_clip_re;
  logic signed [17:0] target_clip_im;
  logic signed [20:0] image_re;         // S, the sum of the tap targets
  logic signed [20:0] image_im;
  logic signed [25:0] difference_re;
  logic signed [25:0] difference_im;
  logic signed [25:0] moved_re;
  logic signed [25:0] moved_im;
  logic signed [17:0] new_re;
  logic signed [17:0] new_im;
  logic               new_clipped;

  assign target_re = dc_index ? (50'sd65536 - acc_re) >>> 17 : (50'sd32768 - acc_re) >>> 16;
  assign target_im = dc_index ? (50'sd65536 - acc_im) >>> 17 : (50'sd32768 - acc_im) >>> 16;
  assign target_clip_re = (target_re > 50'sd131071) ? 18'sd131071 : ((target_re < -50'sd131072) ? -18'sd131072 : target_re[17:0]);
  assign target_clip_im = (target_im > 50'sd131071) ? 18'sd131071 : ((target_im < -50'sd131072) ? -18'sd131072 : target_im[17:0]);
  assign moved_re = 26'(active_re) + (difference_re >>> cfg_bs_alpha);
  assign moved_im = 26'(active_im) + (difference_im >>> cfg_bs_alpha);

  always_comb begin
    new_clipped = 1'b0;
    new_re = moved_re[17:0];
    new_im = moved_im[17:0];
    if (moved_re > 26'sd131071) begin
      new_re = 18'sd131071;
      new_clipped = 1'b1;
    end else if (moved_re < -26'sd131072) begin
      new_re = -18'sd131072;
      new_clipped = 1'b1;
    end
    if (moved_im > 26'sd131071) begin
      new_im = 18'sd131071;
      new_clipped = 1'b1;
    end else if (moved_im < -26'sd131072) begin
      new_im = -18'sd131072;
      new_clipped = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == LOAD) && (load_step == 4'd2)) begin
      active_re <= coef_rd_data[35:18];
      active_im <= coef_rd_data[17:0];
    end
    if ((state == LOAD) && (load_step == difference_step)) begin
      difference_re <= 26'(target_re) - 26'(active_re);
      difference_im <= 26'(target_im) - 26'(active_im);
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOCK) begin
      image_re <= 21'd0;
      image_im <= 21'd0;
    end else if ((state == LOAD) && !dc_index && (load_step == difference_step)) begin
      image_re <= image_re + 21'(target_clip_re);
      image_im <= image_im + 21'(target_clip_im);
    end
  end

  // COPY WINDOW FLAGS
  logic abort;

  logic break_seen;
  logic coef_seen;

  always_ff @(posedge clk) begin
    if (rst || (state == IDLE)) begin
      break_seen <= 1'b0;
      coef_seen <= 1'b0;
    end else begin
      if (coef_changed_now) begin
        coef_seen <= 1'b1;
      end
      if (((state == WAIT) && entered) || (state == COPY)) begin
        if (broken_now) begin
          break_seen <= 1'b1;
        end
      end
    end
  end

  logic break_discard;
  logic coef_discard;

  assign break_discard = (state == COPY) && snap_ready && (break_seen || broken_now);
  assign coef_discard = ((state == COPY) && snap_ready && !(break_seen || broken_now) && (coef_seen || coef_changed_now)) || abort;

  // CONTROL
  logic floor_seen;
  logic zero_seen;
  logic any_floor;
  logic any_zero;

  assign any_floor = floor_seen || below_floor;
  assign any_zero = zero_seen || zero;
  assign abort = coef_changed_now && ((state == CHECK) || (state == SOLVE) || (state == LOCK) || (state == LOAD) || (state == SWAP));

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      state <= IDLE;
      step <= TAKE;
      part <= 2'd0;
      row <= 3'd0;
      column <= 4'd0;
      row_select <= 3'd0;
      index <= 3'd0;
      load_step <= 4'd0;
      recip_start <= 1'b0;
      floor_seen <= 1'b0;
      zero_seen <= 1'b0;
    end else begin
      recip_start <= 1'b0;
      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (request) begin
              state <= WAIT;
            end
          end
          WAIT: begin
            if (entered) begin
              state <= COPY;
            end else if (snap_cancel) begin
              state <= IDLE;
            end
          end
          COPY: begin
            if (break_discard || coef_discard) begin
              state <= IDLE;
            end else if (snap_ready) begin
              state <= CHECK;
              row_select <= 3'd7;
              floor_seen <= 1'b0;
              zero_seen <= 1'b0;
            end
          end
          CHECK: begin
            floor_seen <= any_floor;
            zero_seen <= any_zero;
            row_select <= row_select - 3'd1;
            if (row_select == 3'd0) begin
              if (any_floor || any_zero) begin
                state <= IDLE;
              end else begin
                state <= SOLVE;
                step <= TAKE;
                row <= 3'd7;
                column <= 4'd8;
                row_select <= 3'd7;
                recip_start <= 1'b1;
              end
            end
          end
          SOLVE: begin
            case (step)
              TAKE: begin
                if (fifo_count != 2'd0) begin
                  if (column != 4'd8) begin
                    step <= MAC;
                    part <= 2'd1;
                  end else if (row == 3'd7) begin
                    step <= DRAIN;
                  end else begin
                    column <= 4'd7;
                  end
                end
              end
              MAC: begin
                part <= part + 2'd1;
                if (part == 2'd3) begin
                  step <= (column == 4'(row) + 4'd1) ? DRAIN : TAKE;
                  column <= column - 4'd1;
                end
              end
              DRAIN: begin
                if (pipe_empty && recip_ready) begin
                  step <= SHIFT_RE;
                end
              end
              SHIFT_RE: begin
                step <= SHIFT_IM;
              end
              SHIFT_IM: begin
                step <= STORE;
                if (row != 3'd0) begin
                  row_select <= row - 3'd1;
                  recip_start <= 1'b1;
                end
              end
              default: begin
                if (pipe_empty) begin
                  if (row == 3'd0) begin
                    state <= LOCK;
                    index <= 3'd0;
                    load_step <= 4'd0;
                  end else begin
                    step <= TAKE;
                    row <= row - 3'd1;
                    column <= 4'd8;
                  end
                end
              end
            endcase
          end
          LOCK: begin
            if (coef_ready) begin
              state <= LOAD;
            end
          end
          LOAD: begin
            load_step <= load_step + 4'd1;
            if (load_step == last_step) begin
              load_step <= 4'd0;
              index <= index + 3'd1;
              if (index == 3'd7) begin
                state <= SWAP;
              end
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // OUTPUTS
  // The lock holds the chain's active bank from before the first read of an
  // active coefficient until the swap, so that no ring swap lands under the
  // load.
  always_ff @(posedge clk) begin
    if ((state == LOCK) || ((state == LOAD) && (load_step == 4'd0))) begin
      coef_rd_index <= index;
      coef_rd_chain <= chain;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_lock <= 1'b0;
    end else begin
      coef_lock <= ((state == LOCK) || (state == LOAD)) && !stop && !abort;
    end
  end

  logic wr_pending;
  logic swap_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pending <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      wr_pending <= (state == LOAD) && (load_step == write_step) && !stop && !abort;
      swap_pending <= (state == SWAP) && !stop && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == LOAD) && (load_step == write_step)) begin
      coef_wr_chain <= chain;
      coef_wr_index <= index;
      coef_wr_data <= {new_re, new_im};
    end
    if (state == SWAP) begin
      coef_swap_chain <= chain;
    end
  end

  assign coef_wr_valid = wr_pending && !stop;
  assign coef_swap = swap_pending && !stop;
  assign busy = (state != IDLE);

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      ev_floor <= 1'b0;
      ev_break <= 1'b0;
      ev_reciprocal <= 1'b0;
      ev_coef <= 1'b0;
      ev_load_saturated <= 1'b0;
      ev_solution_saturated <= 1'b0;
      ev_load_done <= 1'b0;
    end else begin
      ev_floor <= (state == CHECK) && (row_select == 3'd0) && any_floor && !abort;
      ev_reciprocal <= (state == CHECK) && (row_select == 3'd0) && !any_floor && any_zero && !abort;
      ev_break <= break_discard;
      ev_coef <= coef_discard;
      ev_load_saturated <= (state == LOAD) && (load_step == write_step) && new_clipped && !abort;
      ev_solution_saturated <= (state == SOLVE) && (((step == SHIFT_RE) || (step == SHIFT_IM)) && numerator_clipped
                               || tag_valid[4] && ((tag[4] == SOLUTION_RE) || (tag[4] == SOLUTION_IM)) && solution_clipped);
      ev_load_done <= (state == SWAP) && !abort;
    end
  end

endmodule
