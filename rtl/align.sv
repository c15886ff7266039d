// Coarse delay from the history and eight-tap complex fractional-delay filter.
module align (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_chain,
  input  logic [9:0]   cfg_delay,
  input  logic [255:0] cfg_align_taps,   // tap k: I at [32k+31:32k+16], Q at [32k+15:32k]
  input  logic [1:0]   wr_stb,           // per chain, from the histories
  input  logic [19:0]  wr_index,
  output logic         rd_req,
  output logic         rd_chain,
  output logic [9:0]   rd_index,
  input  logic         rd_valid,
  input  logic [31:0]  rd_data,
  output logic [223:0] r_window          // r[m - e] at [32e+31:32e]
);

  // Sample n of the calibrated chain pushes r[n-1] into the window and reads
  // x[n+1-D], so that r[n+1] is ready before sample n+2 pushes it.
  logic       stb;
  logic [9:0] index;

  assign stb = wr_stb[cfg_chain];
  assign index = cfg_chain ? wr_index[19:10] : wr_index[9:0];

  assign rd_req = stb;
  assign rd_chain = cfg_chain;
  assign rd_index = index + 10'd1 - cfg_delay;

  // SAMPLE BUFFER
  logic [31:0] buffer [8];
  logic [2:0]  head;                    // entry of the next read

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
    end else if (rd_valid) begin
      head <= head + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      buffer[head] <= rd_data;
    end
  end

  // TERM SEQUENCE
  // Terms run from k = 7 down to 0, so the oldest entry is used before the
  // next read overwrites it and the newest entry has arrived before k = 0.
  logic       running;
  logic [2:0] step;
  logic [2:0] base;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= 3'd0;
    end else if (stb) begin
      running <= 1'b1;
      step <= 3'd0;
    end else if (running) begin
      running <= (step != 3'd7);
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stb) begin
      base <= head;
    end
  end

  logic [2:0]  tap;
  logic [2:0]  entry;
  logic [31:0] tap_word;
  logic [31:0] sample_word;

  assign tap = 3'd7 - step;
  assign entry = base + 3'd1 + step;
  assign tap_word = cfg_align_taps[32*tap +: 32];
  assign sample_word = buffer[entry];

  // OPERAND REGISTERS
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic [3:0]         term_valid;       // operands, stage 1, product, term
  logic [3:0]         term_first;
  logic [4:0]         term_last;

  always_ff @(posedge clk) begin
    tap_i <= tap_word[31:16];
    tap_q <= tap_word[15:0];
    x_i <= sample_word[31:16];
    x_q <= sample_word[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 4'd0;
      term_first <= 4'd0;
      term_last <= 5'd0;
    end else begin
      term_valid <= {term_valid[2:0], running};
      term_first <= {term_first[2:0], running && (step == 3'd0)};
      term_last <= {term_last[3:0], running && (step == 3'd7)};
    end
  end

  // PRODUCTS
  logic signed [31:0] p_ii;
  logic signed [31:0] p_qq;
  logic signed [31:0] p_iq;
  logic signed [31:0] p_qi;

  est_multiplier #(.A(16), .B(16)) u_mul_ii (.clk(clk), .a(tap_i), .b(x_i), .p(p_ii));
  est_multiplier #(.A(16), .B(16)) u_mul_qq (.clk(clk), .a(tap_q), .b(x_q), .p(p_qq));
  est_multiplier #(.A(16), .B(16)) u_mul_iq (.clk(clk), .a(tap_i), .b(x_q), .p(p_iq));
  est_multiplier #(.A(16), .B(16)) u_mul_qi (.clk(clk), .a(tap_q), .b(x_i), .p(p_qi));

  // ACCUMULATOR
  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [35:0] term_i;
  logic signed [35:0] term_q;

  always_ff @(posedge clk) begin
    term_i <= 36'(p_ii) - 36'(p_qq);
    term_q <= 36'(p_iq) + 36'(p_qi);
  end

  always_ff @(posedge clk) begin
    if (term_valid[3]) begin
      acc_i <= term_first[3] ? term_i : acc_i + term_i;
      acc_q <= term_first[3] ? term_q : acc_q + term_q;
    end
  end

  // ROUNDING
  logic signed [35:0] round_i;
  logic signed [35:0] round_q;
  logic [15:0]        r_i;
  logic [15:0]        r_q;
  logic [31:0]        r_next;

  assign round_i = (acc_i + 36'sd8192) >>> 14;
  assign round_q = (acc_q + 36'sd8192) >>> 14;

  always_comb begin
    if (round_i > 36'sd32767) begin
      r_i = 16'h7FFF;
    end else if (round_i < -36'sd32768) begin
      r_i = 16'h8000;
    end else begin
      r_i = round_i[15:0];
    end
    if (round_q > 36'sd32767) begin
      r_q = 16'h7FFF;
    end else if (round_q < -36'sd32768) begin
      r_q = 16'h8000;
    end else begin
      r_q = round_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (term_last[4]) begin
      r_next <= {r_i, r_q};
    end
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (rst) begin
      r_window <= 224'd0;
    end else if (stb) begin
      r_window <= {r_window[191:0], r_next};
    end
  end

endmodule
