// Loopback receiver correction, desired value and regressor energy.
module lb_in (
  input  logic         clk,
  input  logic         rst,
  input  logic [31:0]  lb_iq,            // loopback port register
  input  logic         lb_stb,
  input  logic         take,             // start on the sample of the previous cycle
  input  logic [223:0] r_window,
  input  logic [31:0]  cfg_lb_dc,        // {I, Q}, sample units
  input  logic [31:0]  cfg_lb_image,     // {I, Q}, units 2^-15
  output logic         done,             // pulse, 22 cycles after take
  output logic [37:0]  desired,          // {I[18:0], Q[18:0]}, sample units
  output logic [33:0]  energy,
  output logic [223:0] window            // r[m - e] of the sample taken
);

  // SAMPLE AND WINDOW
  logic        running;
  logic [3:0]  step;
  logic [31:0] y;

  always_ff @(posedge clk) begin
    if (lb_stb && !take && !running) begin
      y <= lb_iq;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      window <= r_window;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= 4'd0;
    end else if (take) begin
      running <= 1'b1;
      step <= 4'd0;
    end else if (running) begin
      running <= (step != 4'd15);
      step <= step + 4'd1;
    end
  end

  // OPERANDS
  // Steps 0 to 3 form k_lb * conj(y), steps 4 to 15 square the six
  // differences of neighbouring window entries.
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] k_i;
  logic signed [15:0] k_q;
  logic [31:0]        r_newer;
  logic [31:0]        r_older;
  logic [15:0]        select_a;
  logic [15:0]        select_b;

  assign y_i = y[31:16];
  assign y_q = y[15:0];
  assign k_i = cfg_lb_image[31:16];
  assign k_q = cfg_lb_image[15:0];

  always_comb begin
    r_newer = 32'd0;
    r_older = 32'd0;
    for (int e = 0; e < 6; e++) begin
      if (step[3:1] == 3'(e + 2)) begin
        r_newer = window[32*e +: 32];
        r_older = window[32*e + 32 +: 32];
      end
    end
  end

  always_comb begin
    case (step)
      4'd0: begin
        select_a = k_i;
        select_b = y_i;
      end
      4'd1: begin
        select_a = k_q;
        select_b = y_q;
      end
      4'd2: begin
        select_a = k_q;
        select_b = y_i;
      end
      4'd3: begin
        select_a = k_i;
        select_b = y_q;
      end
      default: begin
        select_a = step[0] ? r_newer[15:0] : r_newer[31:16];
        select_b = step[0] ? r_older[15:0] : r_older[31:16];
      end
    endcase
  end

  // DIFFERENCE STAGE
  // The selected pair is registered before the subtraction, so the window
  // multiplexer and the subtractor sit in separate cycles.
  logic [3:0]         tag_valid;
  logic [3:0]         tag [4];
  logic signed [15:0] pick_a;
  logic signed [15:0] pick_b;
  logic signed [16:0] difference;
  logic signed [15:0] half;

  always_ff @(posedge clk) begin
    pick_a <= select_a;
    pick_b <= select_b;
  end

  assign difference = 17'(pick_a) - 17'(pick_b);
  assign half = difference[16:1];

  // A difference d = 2h + b is squared as 4 h^2 + b (4h + 1), so the
  // multiplier stays at 16 bits. The second term is summed on the side.
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [17:0] odd_term;

  always_ff @(posedge clk) begin
    if (tag[0] < 4'd4) begin
      operand_a <= pick_a;
      operand_b <= pick_b;
      odd_term <= 18'sd0;
    end else begin
      operand_a <= half;
      operand_b <= half;
      odd_term <= difference[0] ? {half, 2'b01} : 18'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], running};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= step;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
    tag[3] <= tag[2];
  end

  logic signed [31:0] product;

  est_multiplier #(.A(16), .B(16)) u_mul (.clk(clk), .a(operand_a), .b(operand_b), .p(product));

  // ACCUMULATION
  logic signed [32:0] image_i;
  logic signed [32:0] image_q;
  logic [33:0]        squares;
  logic signed [21:0] odd_sum;

  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      if (tag[1] == 4'd4) begin
        odd_sum <= 22'(odd_term);
      end else begin
        odd_sum <= odd_sum + 22'(odd_term);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3]) begin
      case (tag[3])
        4'd0: image_i <= 33'(product);
        4'd1: image_i <= image_i + 33'(product);
        4'd2: image_q <= 33'(product);
        4'd3: image_q <= image_q - 33'(product);
        4'd4: squares <= 34'(unsigned'(product));
        default: squares <= squares + 34'(unsigned'(product));
      endcase
    end
  end

  // ENERGY
  // The full sum needs 36 bits. It is clipped to 34 bits, which is still
  // above any E_MIN.
  logic        last;
  logic [35:0] total;

  assign total = {squares, 2'b00} + 36'(odd_sum);

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 1'b0;
      done <= 1'b0;
    end else begin
      last <= tag_valid[3] && (tag[3] == 4'd15);
      done <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      energy <= (total[35:34] != 2'd0) ? {34{1'b1}} : total[33:0];
    end
  end

  // DESIRED VALUE
  logic signed [18:0] base_i;
  logic signed [18:0] base_q;
  logic signed [18:0] image_round_i;
  logic signed [18:0] image_round_q;
  logic signed [32:0] image_sum_i;
  logic signed [32:0] image_sum_q;

  assign image_sum_i = (image_i + 33'sd16384) >>> 15;
  assign image_sum_q = (image_q + 33'sd16384) >>> 15;

  always_ff @(posedge clk) begin
    if (running && (step == 4'd0)) begin
      base_i <= 19'(signed'(y_i)) - 19'(signed'(cfg_lb_dc[31:16])) - 19'(signed'(window[31:16]));
      base_q <= 19'(signed'(y_q)) - 19'(signed'(cfg_lb_dc[15:0])) - 19'(signed'(window[15:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3] && (tag[3] == 4'd5)) begin
      image_round_i <= image_sum_i[18:0];
      image_round_q <= image_sum_q[18:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3] && (tag[3] == 4'd7)) begin
      desired <= {base_i - image_round_i, base_q - image_round_q};
    end
  end

endmodule
