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
  logic [4:0]  step;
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
      step <= 5'd0;
    end else if (take) begin
      running <= 1'b1;
      step <= 5'd0;
    end else if (running) begin
      running <= (step != 5'd17);
      step <= step + 5'd1;
    end
  end

  // OPERANDS
  // Steps 0 to 3 form k_lb * conj(y), steps 4 to 17 square the window.
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] k_i;
  logic signed [15:0] k_q;
  logic [2:0]         element;
  logic [31:0]        r_word;
  logic [15:0]        select_a;
  logic [15:0]        select_b;

  assign y_i = y[31:16];
  assign y_q = y[15:0];
  assign k_i = cfg_lb_image[31:16];
  assign k_q = cfg_lb_image[15:0];
  assign element = 3'((step - 5'd4) >> 1);
  assign r_word = window[32*element +: 32];

  always_comb begin
    case (step)
      5'd0: begin
        select_a = k_i;
        select_b = y_i;
      end
      5'd1: begin
        select_a = k_q;
        select_b = y_q;
      end
      5'd2: begin
        select_a = k_q;
        select_b = y_i;
      end
      5'd3: begin
        select_a = k_i;
        select_b = y_q;
      end
      default: begin
        select_a = step[0] ? r_word[15:0] : r_word[31:16];
        select_b = select_a;
      end
    endcase
  end

  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic [2:0]         tag_valid;
  logic [4:0]         tag [3];

  always_ff @(posedge clk) begin
    operand_a <= select_a;
    operand_b <= select_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], running};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= step;
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end

  logic signed [31:0] product;

  est_multiplier #(.A(16), .B(16)) u_mul (.clk(clk), .a(operand_a), .b(operand_b), .p(product));

  // ACCUMULATION
  logic signed [32:0] image_i;
  logic signed [32:0] image_q;

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      case (tag[2])
        5'd0: image_i <= 33'(product);
        5'd1: image_i <= image_i + 33'(product);
        5'd2: image_q <= 33'(product);
        5'd3: image_q <= image_q - 33'(product);
        5'd4: energy <= 34'(unsigned'(product));
        default: energy <= energy + 34'(unsigned'(product));
      endcase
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
    if (running && (step == 5'd0)) begin
      base_i <= 19'(signed'(y_i)) - 19'(signed'(cfg_lb_dc[31:16])) - 19'(signed'(window[31:16]));
      base_q <= 19'(signed'(y_q)) - 19'(signed'(cfg_lb_dc[15:0])) - 19'(signed'(window[15:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2] && (tag[2] == 5'd5)) begin
      image_round_i <= image_sum_i[18:0];
      image_round_q <= image_sum_q[18:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[2] && (tag[2] == 5'd7)) begin
      desired <= {base_i - image_round_i, base_q - image_round_q};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= tag_valid[2] && (tag[2] == 5'd17);
    end
  end

endmodule
