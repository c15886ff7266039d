// Wrapper of the kit's 128x64 register file with one read and one write port on one clock.
module sram_128x64_1r1w (
  input  logic        clk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(ren_in),
    .raddr_in(raddr_in),
    .rdata_out(rdata_out),
    .wclk(clk),
    .wen_in(wen_in),
    .waddr_in(waddr_in),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in)
  );

endmodule
