// Estimator stand-in with unknown outputs until its first reset ends and idle outputs after that.
module estimator #(
  parameter int N_ROT = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stop,
  input  logic [31:0]  lb_iq,
  input  logic         lb_stb,
  input  logic         lb_chain,
  input  logic [31:0]  tx0_iq,
  input  logic         tx0_stb,
  input  logic [31:0]  tx1_iq,
  input  logic         tx1_stb,
  input  logic [1:0]   ref_break,
  input  logic         cfg_chain,
  input  logic         cfg_intake,
  input  logic         cfg_bs_enable,
  input  logic [9:0]   cfg_delay,
  input  logic [17:0]  cfg_sqrt_lambda,
  input  logic [15:0]  cfg_reg_period,
  input  logic [15:0]  cfg_reg_amp,
  input  logic [15:0]  cfg_bs_period,
  input  logic [2:0]   cfg_bs_alpha,
  input  logic [25:0]  cfg_rii_floor,
  input  logic [25:0]  cfg_rii_init,
  input  logic [31:0]  cfg_e_min,
  input  logic [255:0] cfg_align_taps,
  input  logic [31:0]  cfg_lb_dc,
  input  logic [31:0]  cfg_lb_image,
  input  logic [71:0]  cfg_c_tap,
  input  logic [71:0]  cfg_c_dc,
  input  logic         ref_cfg_wr,
  input  logic [1:0]   coef_cfg_wr,
  input  logic [35:0]  coef_rd_data,
  output logic         coef_rd_chain,
  output logic [2:0]   coef_rd_index,
  output logic         coef_wr_valid,
  output logic         coef_wr_chain,
  output logic [2:0]   coef_wr_index,
  output logic [35:0]  coef_wr_data,
  output logic         coef_swap,
  output logic         coef_swap_chain,
  output logic [10:0]  events,
  output logic         idle,
  output logic [22:0]  scan_out
);

  // Like the estimator's registers, the flag holds while the clock is stopped.
  logic started;

  always_ff @(posedge clk) begin
    if (!rst) begin
      started <= 1'b1;
    end
  end

  assign coef_rd_chain = started ? 1'b0 : 'x;
  assign coef_rd_index = started ? 3'd0 : 'x;
  assign coef_wr_valid = started ? 1'b0 : 'x;
  assign coef_wr_chain = started ? 1'b0 : 'x;
  assign coef_wr_index = started ? 3'd0 : 'x;
  assign coef_wr_data = started ? 36'd0 : 'x;
  assign coef_swap = started ? 1'b0 : 'x;
  assign coef_swap_chain = started ? 1'b0 : 'x;
  assign events = started ? 11'd0 : 'x;
  assign idle = started ? 1'b1 : 'x;
  assign scan_out = started ? 23'd0 : 'x;

endmodule
