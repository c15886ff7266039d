// Pipelined CORDIC rotator of the QR-RLS array with gain compensation and the row data of its columns.
module rot_unit #(
  parameter int ENTRIES = 12,
  parameter int COLUMNS = 2,
  parameter int B_DELAY = 0,
  parameter int C_GAP = 2
) (
  input  logic                   clk,
  input  logic [1:0]             kind,          // pass entering the input register: 1 A, 2 B, 3 C
  input  logic [4:0]             source,        // pass A: row data entry, or ENTRIES + input column
  input  logic [19:0]            directions,
  input  logic [COLUMNS*52-1:0]  row_input,
  input  logic [25:0]            scaled_re,
  input  logic [25:0]            scaled_im,     // already C_GAP cycles behind scaled_re
  input  logic                   xbuf_write,
  input  logic [4:0]             xbuf_entry,
  input  logic [4:0]             feed_sel,
  output logic [51:0]            feed,
  output logic [51:0]            result
);

  localparam int W = 30;
  localparam int INDEX = $clog2(ENTRIES);
  localparam int STAGES = 18;
  localparam int DELAYS = B_DELAY + C_GAP;

  // ROW DATA
  logic [51:0] buffer [ENTRIES];
  logic [51:0] operand;
  logic [25:0] out_x;
  logic [25:0] out_y;
  logic [51:0] delayed [DELAYS + 1];

  always_comb begin
    operand = '0;
    if (source < 5'(ENTRIES)) begin
      operand = buffer[source[INDEX-1:0]];
    end
    for (int p = 0; p < COLUMNS; p++) begin
      if (source == 5'(ENTRIES + p)) begin
        operand = row_input[52*p +: 52];
      end
    end
  end

  assign feed = buffer[feed_sel[INDEX-1:0]];

  always_ff @(posedge clk) begin
    if (xbuf_write) begin
      buffer[xbuf_entry[INDEX-1:0]] <= {delayed[C_GAP][25:0], out_y};
    end
  end

  // INPUT REGISTER
  logic [25:0] in_x;
  logic [25:0] in_y;
  logic [19:0] in_dir;

  always_ff @(posedge clk) begin
    in_dir <= directions;
    case (kind)
      2'd2: begin
        in_x <= scaled_re;
        in_y <= delayed[B_DELAY][51:26];
      end
      2'd3: begin
        in_x <= scaled_im;
        in_y <= delayed[DELAYS][25:0];
      end
      default: begin
        in_x <= operand[51:26];
        in_y <= operand[25:0];
      end
    endcase
  end

  // QUADRANT STEP
  logic signed [W-1:0] ext_x;
  logic signed [W-1:0] ext_y;
  logic signed [W-1:0] cx [STAGES + 1];
  logic signed [W-1:0] cy [STAGES + 1];
  logic [STAGES-1:0]   cd [STAGES + 1];

  assign ext_x = {{2{in_x[25]}}, in_x, 2'b00};
  assign ext_y = {{2{in_y[25]}}, in_y, 2'b00};

  always_ff @(posedge clk) begin
    cd[0] <= in_dir[19:2];
    case (in_dir[1:0])
      2'd1: begin
        cx[0] <= ext_y;
        cy[0] <= -ext_x;
      end
      2'd2: begin
        cx[0] <= -ext_y;
        cy[0] <= ext_x;
      end
      default: begin
        cx[0] <= ext_x;
        cy[0] <= ext_y;
      end
    endcase
  end

  // MICRO-ROTATIONS
  for (genvar i = 0; i < STAGES; i++) begin : g_micro
    always_ff @(posedge clk) begin
      cd[i+1] <= cd[i] >> 1;
      if (cd[i][0]) begin
        cx[i+1] <= cx[i] - (cy[i] >>> i);
        cy[i+1] <= cy[i] + (cx[i] >>> i);
      end else begin
        cx[i+1] <= cx[i] + (cy[i] >>> i);
        cy[i+1] <= cy[i] - (cx[i] >>> i);
      end
    end
  end

  // GAIN COMPENSATION
  // KINV = 159188 = 5 * 2^15 - 9 * 2^9 - 3 * 2^4 + 2^2, built from four
  // small multiples and two partial sums before the last add. The rounding
  // term 2^19 rides on the multiple of 4.
  logic signed [W+2:0]  times5_x;
  logic signed [W+3:0]  times9_x;
  logic signed [W+1:0]  times3_x;
  logic signed [W+2:0]  times4_x;
  logic signed [W+2:0]  times5_y;
  logic signed [W+3:0]  times9_y;
  logic signed [W+1:0]  times3_y;
  logic signed [W+2:0]  times4_y;
  logic signed [W+17:0] upper_x;
  logic signed [W+6:0]  lower_x;
  logic signed [W+17:0] upper_y;
  logic signed [W+6:0]  lower_y;
  logic signed [W+17:0] sum_x;
  logic signed [W+17:0] sum_y;
  logic signed [W-1:0]  round_x;
  logic signed [W-1:0]  round_y;

  always_ff @(posedge clk) begin
    times5_x <= (W+3)'(cx[STAGES]) * 4 + (W+3)'(cx[STAGES]);
    times9_x <= (W+4)'(cx[STAGES]) * 8 + (W+4)'(cx[STAGES]);
    times3_x <= (W+2)'(cx[STAGES]) * 2 + (W+2)'(cx[STAGES]);
    times4_x <= (W+3)'(cx[STAGES]) * 4 + (W+3)'(1 << 19);
    times5_y <= (W+3)'(cy[STAGES]) * 4 + (W+3)'(cy[STAGES]);
    times9_y <= (W+4)'(cy[STAGES]) * 8 + (W+4)'(cy[STAGES]);
    times3_y <= (W+2)'(cy[STAGES]) * 2 + (W+2)'(cy[STAGES]);
    times4_y <= (W+3)'(cy[STAGES]) * 4 + (W+3)'(1 << 19);
  end

  always_ff @(posedge clk) begin
    upper_x <= (W+18)'(times5_x) * 32768 - (W+18)'(times9_x) * 512;
    lower_x <= (W+7)'(times4_x) - (W+7)'(times3_x) * 16;
    upper_y <= (W+18)'(times5_y) * 32768 - (W+18)'(times9_y) * 512;
    lower_y <= (W+7)'(times4_y) - (W+7)'(times3_y) * 16;
  end

  assign sum_x = upper_x + (W+18)'(lower_x);
  assign sum_y = upper_y + (W+18)'(lower_y);
  assign round_x = W'(sum_x >>> 20);
  assign round_y = W'(sum_y >>> 20);

  always_ff @(posedge clk) begin
    out_x <= saturate(round_x);
    out_y <= saturate(round_y);
  end

  // OUTPUT DELAY
  // Pass B may issue B_DELAY cycles after the output of pass A appears, and
  // pass C leaves C_GAP cycles after pass B, so the outputs wait here to
  // feed passes B and C and to form the stored word and the row data.
  assign delayed[0] = {out_x, out_y};

  for (genvar k = 1; k <= DELAYS; k++) begin : g_delay
    always_ff @(posedge clk) begin
      delayed[k] <= delayed[k-1];
    end
  end

  assign result = {delayed[C_GAP][51:26], out_x};

  function automatic logic [25:0] saturate(input logic signed [W-1:0] value);
    if (value > W'(33554431)) begin
      return 26'h1ffffff;
    end
    if (value < -W'(33554432)) begin
      return 26'h2000000;
    end
    return value[25:0];
  endfunction

endmodule
