// Two-stage signed multiplier built from four-bit slices of the second operand.
module est_multiplier #(
  parameter int A = 16,
  parameter int B = 16
) (
  input  logic                  clk,
  input  logic signed [A-1:0]   a,
  input  logic signed [B-1:0]   b,
  output logic signed [A+B-1:0] p
);

  localparam int SLICE = 4;
  localparam int PARTS = (B + SLICE - 1) / SLICE;
  localparam int TOP = B - SLICE * (PARTS - 1);

  // SLICE PRODUCTS
  // Each slice product is written as a sum of shifted rows, so that it is
  // built as a carry-save tree instead of an array multiplier. Every slice but
  // the top one is unsigned, and the top row of the top slice is subtracted.
  logic signed [A+SLICE:0] part [PARTS];
  logic signed [A+B-1:0]   wide [PARTS];

  for (genvar k = 0; k < PARTS; k++) begin : g_slice
    localparam int WIDTH = (k == PARTS - 1) ? TOP : SLICE;

    logic signed [A+SLICE:0] rows [WIDTH];
    logic signed [A+SLICE:0] sum;

    for (genvar i = 0; i < WIDTH; i++) begin : g_row
      assign rows[i] = b[SLICE*k + i] ? (A+SLICE+1)'(a) <<< i : '0;
    end

    always_comb begin
      sum = '0;
      for (int i = 0; i < WIDTH; i++) begin
        if ((k == PARTS - 1) && (i == WIDTH - 1)) begin
          sum = sum - rows[i];
        end else begin
          sum = sum + rows[i];
        end
      end
    end

    always_ff @(posedge clk) begin
      part[k] <= sum;
    end
  end

  // SUM
  for (genvar k = 0; k < PARTS; k++) begin : g_wide
    assign wide[k] = (A+B)'(part[k]) <<< (SLICE * k);
  end

  logic signed [A+B-1:0] p_next;

  always_comb begin
    p_next = '0;
    for (int k = 0; k < PARTS; k++) begin
      p_next = p_next + wide[k];
    end
  end

  always_ff @(posedge clk) begin
    p <= p_next;
  end

endmodule
