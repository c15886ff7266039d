// Reference history of one transmit chain in four interleaved SRAM banks.
module hist (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] tx_iq,            // corrector output port register
  input  logic        tx_stb,
  input  logic        clear,            // reference break or alignment change
  output logic        wr_stb,           // sample n written this cycle
  output logic [9:0]  wr_index,         // n mod 1024
  output logic [10:0] count,            // contiguous samples, saturating
  output logic        broken,           // pulse: count cleared by a gap or a clear
  input  logic        rd_req,
  input  logic [9:0]  rd_index,
  output logic        rd_valid,         // pulse, three cycles after an undelayed request
  output logic [31:0] rd_data
);

  // INPUT REGISTERS
  logic [31:0] wr_data;
  logic        clear_q;

  always_ff @(posedge clk) begin
    wr_data <= tx_iq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_stb <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      wr_stb <= tx_stb;
      clear_q <= clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_index <= 10'd0;
    end else if (wr_stb) begin
      wr_index <= wr_index + 10'd1;
    end
  end

  // CONTIGUOUS COUNT
  // A gap is seen in the eighth cycle after a strobe without a new one, so a
  // loopback sample taken after that cycle already finds the count cleared.
  logic [3:0] quiet;
  logic       gap;

  assign gap = !wr_stb && (quiet == 4'd8);
  assign broken = gap || clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 4'd9;
    end else if (wr_stb) begin
      quiet <= 4'd1;
    end else if (quiet != 4'd9) begin
      quiet <= quiet + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 11'd0;
    end else if (broken) begin
      count <= 11'd0;
    end else if (wr_stb && (count != 11'h7FF)) begin
      count <= count + 11'd1;
    end
  end

  // READ REQUEST
  // A read waits while its bank takes a write.
  logic       pending;
  logic [9:0] pending_index;
  logic       issue;

  assign issue = pending && !(wr_stb && (wr_index[1:0] == pending_index[1:0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (rd_req) begin
      pending <= 1'b1;
    end else if (issue) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      pending_index <= rd_index;
    end
  end

  // BANKS
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [31:0] bank_rd [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = wr_stb && (wr_index[1:0] == 2'(b));
      bank_ce[b] = bank_we[b] || (issue && (pending_index[1:0] == 2'(b)));
      bank_addr[b] = bank_we[b] ? wr_index[9:2] : pending_index[9:2];
    end
  end

  sram_256x32 u_bank0 (
    .clk(clk),
    .ce_in(bank_ce[0]),
    .we_in(bank_we[0]),
    .addr_in(bank_addr[0]),
    .wd_in(wr_data),
    .rd_out(bank_rd[0])
  );

  sram_256x32 u_bank1 (
    .clk(clk),
    .ce_in(bank_ce[1]),
    .we_in(bank_we[1]),
    .addr_in(bank_addr[1]),
    .wd_in(wr_data),
    .rd_out(bank_rd[1])
  );

  sram_256x32 u_bank2 (
    .clk(clk),
    .ce_in(bank_ce[2]),
    .we_in(bank_we[2]),
    .addr_in(bank_addr[2]),
    .wd_in(wr_data),
    .rd_out(bank_rd[2])
  );

  sram_256x32 u_bank3 (
    .clk(clk),
    .ce_in(bank_ce[3]),
    .we_in(bank_we[3]),
    .addr_in(bank_addr[3]),
    .wd_in(wr_data),
    .rd_out(bank_rd[3])
  );

  // READ DATA
  logic       read_out;
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_out <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_out <= issue;
      rd_valid <= read_out;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank <= pending_index[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_out) begin
      rd_data <= bank_rd[read_bank];
    end
  end

endmodule
