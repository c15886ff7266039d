// Iterative reciprocal of R_ii by normalization and restoring division.
module reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [25:0] value,            // nonzero
  output logic        ready,            // held until the next start
  output logic [4:0]  lz,               // leading zeros of value
  output logic [19:0] q                 // floor((2^45 - 1) / (value << lz))
);

  logic        normalizing;
  logic        dividing;
  logic [4:0]  iteration;
  logic [25:0] operand;
  logic [25:0] divisor;
  logic [25:0] remainder;
  logic [4:0]  zeros;

  // LEADING ZEROS
  always_comb begin
    zeros = 5'd0;
    for (int b = 0; b < 26; b++) begin
      if (operand[b]) begin
        zeros = 5'(25 - b);
      end
    end
  end

  // DIVISION
  // The dividend is all ones, so every step shifts a one into the remainder.
  logic [26:0] trial;
  logic [26:0] reduced;

  assign trial = {remainder, 1'b1};
  assign reduced = trial - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      normalizing <= 1'b0;
      dividing <= 1'b0;
      ready <= 1'b0;
    end else if (start) begin
      normalizing <= 1'b1;
      dividing <= 1'b0;
      ready <= 1'b0;
    end else if (normalizing) begin
      normalizing <= 1'b0;
      dividing <= 1'b1;
    end else if (dividing && (iteration == 5'd19)) begin
      dividing <= 1'b0;
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operand <= value;
    end
  end

  always_ff @(posedge clk) begin
    if (normalizing) begin
      lz <= zeros;
      divisor <= operand << zeros;
      remainder <= 26'h1FFFFFF;
      iteration <= 5'd0;
    end else if (dividing) begin
      iteration <= iteration + 5'd1;
      if (reduced[26]) begin
        remainder <= trial[25:0];
        q <= {q[18:0], 1'b0};
      end else begin
        remainder <= reduced[25:0];
        q <= {q[18:0], 1'b1};
      end
    end
  end

endmodule
