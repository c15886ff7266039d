// R store of the QR-RLS array: the register file, its write register, the snapshot FIFO and the forgetting pre-scale.
module r_store #(
  parameter int N_ROT = 3,
  parameter int FIFO_DEPTH = 8,
  parameter int C_GAP = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [17:0]          cfg_sqrt_lambda,
  input  logic                 read_en,
  input  logic [6:0]           read_addr,
  output logic [51:0]          read_data,       // {Re, Im} of the word read two cycles earlier
  output logic [25:0]          scaled_re,
  output logic [25:0]          scaled_im,       // C_GAP cycles behind scaled_re
  input  logic [1:0]           write_kind,      // 1 update, 2 clear, 3 idle slot for a snapshot copy
  input  logic [1:0]           write_unit,
  input  logic [6:0]           write_addr,
  input  logic                 write_push,
  input  logic [5:0]           push_cell,
  input  logic [N_ROT*52-1:0]  results,
  output logic                 copied
);

  localparam int POINTER = $clog2(FIFO_DEPTH);

  // MACRO
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [63:0] rdata;

  sram_128x64_1r1w u_sram (
    .clk(clk),
    .ren_in(read_en),
    .raddr_in(read_addr),
    .rdata_out(rdata),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}})
  );

  // SNAPSHOT FIFO
  logic [57:0]        fifo [FIFO_DEPTH];
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0]   count;
  logic [51:0]        selected;
  logic [5:0]         head_cell;
  logic [6:0]         head_word;
  logic               pop;

  always_comb begin
    selected = results[51:0];
    for (int u = 1; u < N_ROT; u++) begin
      if (write_unit == 2'(u)) begin
        selected = results[52*u +: 52];
      end
    end
  end

  assign head_cell = fifo[head][57:52];
  assign head_word = head_cell < 6'd28 ? 7'(head_cell) + 7'd36 : 7'(head_cell) + 7'd72;
  assign pop = write_kind == 2'd3 && count != '0;
  assign copied = pop;

  always_ff @(posedge clk) begin
    if (write_push) begin
      fifo[tail] <= {push_cell, selected};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (write_push) begin
        tail <= tail == POINTER'(FIFO_DEPTH - 1) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= head == POINTER'(FIFO_DEPTH - 1) ? '0 : head + 1'b1;
      end
      count <= count + (POINTER+1)'(write_push) - (POINTER+1)'(pop);
    end
  end

  // WRITE REGISTER
  logic [51:0] write_value;

  assign write_value = write_kind == 2'd1 ? selected : fifo[head][51:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      wen <= 1'b0;
    end else begin
      wen <= write_kind == 2'd1 || write_kind == 2'd2 || pop;
    end
  end

  always_ff @(posedge clk) begin
    waddr <= pop ? head_word : write_addr;
    if (write_kind == 2'd2) begin
      wdata <= '0;
    end else begin
      wdata <= {{6{write_value[51]}}, write_value[51:26], {6{write_value[25]}}, write_value[25:0]};
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    read_data <= {rdata[57:32], rdata[25:0]};
  end

  // FORGETTING PRE-SCALE
  // The multiply is split into three 6-bit slices of cfg_sqrt_lambda and
  // summed over two more stages, one adder per stage.
  logic signed [32:0] high_re;    // times cfg_sqrt_lambda[17:12]
  logic signed [32:0] middle_re;  // times cfg_sqrt_lambda[11:6]
  logic signed [32:0] low_re;     // times cfg_sqrt_lambda[5:0]
  logic signed [32:0] high_im;
  logic signed [32:0] middle_im;
  logic signed [32:0] low_im;
  logic signed [38:0] upper_re;
  logic signed [33:0] lower_re;   // with the rounding term
  logic signed [38:0] upper_im;
  logic signed [33:0] lower_im;
  logic signed [44:0] sum_re;
  logic signed [44:0] sum_im;
  logic [25:0]        scaled_im_early [C_GAP + 1];

  always_ff @(posedge clk) begin
    high_re <= $signed(read_data[51:26]) * $signed({1'b0, cfg_sqrt_lambda[17:12]});
    middle_re <= $signed(read_data[51:26]) * $signed({1'b0, cfg_sqrt_lambda[11:6]});
    low_re <= $signed(read_data[51:26]) * $signed({1'b0, cfg_sqrt_lambda[5:0]});
    high_im <= $signed(read_data[25:0]) * $signed({1'b0, cfg_sqrt_lambda[17:12]});
    middle_im <= $signed(read_data[25:0]) * $signed({1'b0, cfg_sqrt_lambda[11:6]});
    low_im <= $signed(read_data[25:0]) * $signed({1'b0, cfg_sqrt_lambda[5:0]});
  end

  always_ff @(posedge clk) begin
    upper_re <= 39'(high_re) * 64 + 39'(middle_re);
    lower_re <= 34'(low_re) + 34'(1 << 17);
    upper_im <= 39'(high_im) * 64 + 39'(middle_im);
    lower_im <= 34'(low_im) + 34'(1 << 17);
  end

  assign sum_re = 45'(upper_re) * 64 + 45'(lower_re);
  assign sum_im = 45'(upper_im) * 64 + 45'(lower_im);

  always_ff @(posedge clk) begin
    scaled_re <= sum_re[43:18];
    scaled_im_early[0] <= sum_im[43:18];
  end

  for (genvar k = 1; k <= C_GAP; k++) begin : g_delay
    always_ff @(posedge clk) begin
      scaled_im_early[k] <= scaled_im_early[k-1];
    end
  end

  assign scaled_im = scaled_im_early[C_GAP];

endmodule
