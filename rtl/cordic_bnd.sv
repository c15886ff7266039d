// Pipelined CORDIC vectoring unit of the QR-RLS boundary cells, with R_ii and the direction store.
module cordic_bnd #(
  parameter int N_ROT = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  init,           // load cfg_rii_init into every R_ii
  input  logic [25:0]           cfg_rii_init,
  input  logic [17:0]           cfg_sqrt_lambda,
  input  logic [1:0]            kind,           // pass entering the input register: 1 pass 1, 2 pass 2
  input  logic [1:0]            source,         // pass 1: unit feed, or N_ROT for the row input
  input  logic [N_ROT*52-1:0]   feeds,
  input  logic [51:0]           row_input,
  input  logic [2:0]            rii_read_row,
  input  logic                  rii_read_chain,
  input  logic                  rii_write,
  input  logic [2:0]            rii_write_row,
  input  logic                  rii_write_chain,
  input  logic                  rii_write_snap,
  input  logic                  dir_write,
  input  logic [3:0]            dir_write_sel,  // row, plus 8 for pass 2
  input  logic [N_ROT*4-1:0]    dir_sel,
  output logic [N_ROT*20-1:0]   directions,
  output logic [207:0]          snap_rii
);

  localparam int W = 30;
  localparam int STAGES = 18;

  // R_II AND FORGETTING
  logic [25:0]  rii [2][8];
  logic [25:0]  rii_selected;
  logic [31:0]  forget_high;    // times cfg_sqrt_lambda[17:12]
  logic [31:0]  forget_middle;  // times cfg_sqrt_lambda[11:6]
  logic [31:0]  forget_low;     // times cfg_sqrt_lambda[5:0]
  logic [37:0]  forget_upper;
  logic [32:0]  forget_lower;   // with the rounding term
  logic [43:0]  forget_sum;
  logic [25:0]  rii_scaled;
  logic [27:0]  magnitude;
  logic [25:0]  rii_new;

  assign rii_new = magnitude > 28'd67108863 ? 26'h3ffffff : magnitude[25:0];

  always_ff @(posedge clk) begin
    if (init) begin
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < 8; r++) begin
          rii[c][r] <= cfg_rii_init;
        end
      end
    end else if (rii_write) begin
      rii[rii_write_chain][rii_write_row] <= rii_new;
    end
  end

  // Rows are decoded with constant slices. Yosys writes a variable part-select
  // as a select at a negative offset, which Verilator reads wrongly for rows 1 to 7.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_rii <= '0;
    end else if (rii_write && rii_write_snap) begin
      for (int r = 0; r < 8; r++) begin
        if (rii_write_row == 3'(r)) begin
          snap_rii[26*r +: 26] <= rii_new;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rii_selected <= rii[rii_read_chain][rii_read_row];
    forget_high <= rii_selected * cfg_sqrt_lambda[17:12];
    forget_middle <= rii_selected * cfg_sqrt_lambda[11:6];
    forget_low <= rii_selected * cfg_sqrt_lambda[5:0];
    forget_upper <= {forget_high, 6'd0} + 38'(forget_middle);
    forget_lower <= 33'(forget_low) + 33'(1 << 17);
    rii_scaled <= forget_sum[43:18];
  end

  assign forget_sum = {forget_upper, 6'd0} + 44'(forget_lower);

  // INPUT REGISTER
  logic signed [26:0] in_x;
  logic signed [25:0] in_y;
  logic [51:0]        feed;

  always_comb begin
    feed = row_input;
    for (int u = 0; u < N_ROT; u++) begin
      if (source == 2'(u)) begin
        feed = feeds[52*u +: 52];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kind == 2'd2) begin
      in_x <= {1'b0, rii_scaled};
      in_y <= magnitude > 28'd33554431 ? 26'h1ffffff : magnitude[25:0];
    end else begin
      in_x <= {feed[51], feed[51:26]};
      in_y <= feed[25:0];
    end
  end

  // QUADRANT STEP
  logic signed [W-1:0] ext_x;
  logic signed [W-1:0] ext_y;
  logic signed [W-1:0] cx [STAGES + 1];
  logic signed [W-1:0] cy [STAGES + 1];
  logic [19:0]         cd [STAGES + 1];

  assign ext_x = {in_x[26], in_x, 2'b00};
  assign ext_y = {{2{in_y[25]}}, in_y, 2'b00};

  always_ff @(posedge clk) begin
    cd[0] <= '0;
    if (ext_x < 0 && ext_y >= 0) begin
      cx[0] <= ext_y;
      cy[0] <= -ext_x;
      cd[0][1:0] <= 2'd1;
    end else if (ext_x < 0) begin
      cx[0] <= -ext_y;
      cy[0] <= ext_x;
      cd[0][1:0] <= 2'd2;
    end else begin
      cx[0] <= ext_x;
      cy[0] <= ext_y;
    end
  end

  // MICRO-ROTATIONS
  for (genvar i = 0; i < STAGES; i++) begin : g_micro
    logic counter_clockwise;

    assign counter_clockwise = cy[i] < 0;

    always_ff @(posedge clk) begin
      cd[i+1] <= cd[i];
      cd[i+1][2+i] <= counter_clockwise;
      if (counter_clockwise) begin
        cx[i+1] <= cx[i] - (cy[i] >>> i);
        cy[i+1] <= cy[i] + (cx[i] >>> i);
      end else begin
        cx[i+1] <= cx[i] + (cy[i] >>> i);
        cy[i+1] <= cy[i] - (cx[i] >>> i);
      end
    end
  end

  // DIRECTION STORE
  // One word per row and pass, read by every rotation unit through its own
  // select; each unit registers its word at its input.
  logic [19:0] store [16];

  always_ff @(posedge clk) begin
    if (dir_write) begin
      store[dir_write_sel] <= cd[STAGES];
    end
  end

  for (genvar u = 0; u < N_ROT; u++) begin : g_directions
    assign directions[20*u +: 20] = store[dir_sel[4*u +: 4]];
  end

  // GAIN COMPENSATION
  // KINV = 159188 = 5 * 2^15 - 9 * 2^9 - 3 * 2^4 + 2^2, so the product is
  // built from four small multiples and two partial sums before the last
  // add. The rounding term 2^19 rides on the multiple of 4. The vectored x
  // is never negative, so only the top end saturates, and it does so where
  // it is used.
  logic signed [W+2:0]  times5_x;
  logic signed [W+3:0]  times9_x;
  logic signed [W+1:0]  times3_x;
  logic signed [W+2:0]  times4_x;
  logic signed [W+17:0] upper_x;
  logic signed [W+6:0]  lower_x;
  logic signed [W+17:0] sum_x;

  always_ff @(posedge clk) begin
    times5_x <= (W+3)'(cx[STAGES]) * 4 + (W+3)'(cx[STAGES]);
    times9_x <= (W+4)'(cx[STAGES]) * 8 + (W+4)'(cx[STAGES]);
    times3_x <= (W+2)'(cx[STAGES]) * 2 + (W+2)'(cx[STAGES]);
    times4_x <= (W+3)'(cx[STAGES]) * 4 + (W+3)'(1 << 19);
    upper_x <= (W+18)'(times5_x) * 32768 - (W+18)'(times9_x) * 512;
    lower_x <= (W+7)'(times4_x) - (W+7)'(times3_x) * 16;
  end

  assign sum_x = upper_x + (W+18)'(lower_x);

  always_ff @(posedge clk) begin
    magnitude <= 28'(sum_x >>> 20);
  end

endmodule
