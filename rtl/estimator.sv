// Switched estimator with history, alignment, loopback intake, QR-RLS array and back-substitution.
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
  input  logic         coef_ready,
  output logic         coef_lock,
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
  output logic [22:0]  scan_out         // chain ends, stitched after placement
);

  localparam int U = (N_ROT == 3) ? 40 : 56;

  // HISTORY
  logic [1:0]  clear;
  logic [1:0]  wr_stb;
  logic [19:0] wr_index;
  logic [21:0] count;
  logic [1:0]  broken;
  logic        rd_req;
  logic        rd_chain;
  logic [9:0]  rd_index;
  logic [1:0]  rd_valid_chain;
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;
  logic        rd_valid;
  logic [31:0] rd_data;

  assign clear[0] = ref_break[0] || ref_cfg_wr;
  assign clear[1] = ref_break[1] || ref_cfg_wr;

  hist u_hist0 (
    .clk(clk),
    .rst(rst),
    .tx_iq(tx0_iq),
    .tx_stb(tx0_stb),
    .clear(clear[0]),
    .wr_stb(wr_stb[0]),
    .wr_index(wr_index[9:0]),
    .count(count[10:0]),
    .broken(broken[0]),
    .rd_req(rd_req && !rd_chain),
    .rd_index(rd_index),
    .rd_valid(rd_valid_chain[0]),
    .rd_data(rd_data0)
  );

  hist u_hist1 (
    .clk(clk),
    .rst(rst),
    .tx_iq(tx1_iq),
    .tx_stb(tx1_stb),
    .clear(clear[1]),
    .wr_stb(wr_stb[1]),
    .wr_index(wr_index[19:10]),
    .count(count[21:11]),
    .broken(broken[1]),
    .rd_req(rd_req && rd_chain),
    .rd_index(rd_index),
    .rd_valid(rd_valid_chain[1]),
    .rd_data(rd_data1)
  );

  assign rd_valid = rd_valid_chain[0] || rd_valid_chain[1];
  assign rd_data = rd_valid_chain[1] ? rd_data1 : rd_data0;

  // ALIGNMENT
  logic [223:0] r_window;

  align u_align (
    .clk(clk),
    .rst(rst),
    .cfg_chain(cfg_chain),
    .cfg_delay(cfg_delay),
    .cfg_align_taps(cfg_align_taps),
    .wr_stb(wr_stb),
    .wr_index(wr_index),
    .rd_req(rd_req),
    .rd_chain(rd_chain),
    .rd_index(rd_index),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .r_window(r_window)
  );

  // LOOPBACK INTAKE
  logic         take;
  logic         lb_done;
  logic [37:0]  lb_desired;
  logic [33:0]  lb_energy;
  logic [223:0] lb_window;

  lb_in u_lb (
    .clk(clk),
    .rst(rst),
    .lb_iq(lb_iq),
    .lb_stb(lb_stb),
    .take(take),
    .r_window(r_window),
    .cfg_lb_dc(cfg_lb_dc),
    .cfg_lb_image(cfg_lb_image),
    .done(lb_done),
    .desired(lb_desired),
    .energy(lb_energy),
    .window(lb_window)
  );

  logic         init_done;
  logic         frame_start;
  logic         upd_valid;
  logic         upd_chain;
  logic [467:0] upd_x;
  logic         frozen;
  logic         ctrl_busy;
  logic         ev_wrong_chain;
  logic         ev_overrun;
  logic         ev_low_energy;
  logic         ev_update;

  est_ctrl #(.U(U)) u_ctrl (
    .clk(clk),
    .rst(rst),
    .stop(stop),
    .lb_stb(lb_stb),
    .lb_chain(lb_chain),
    .cfg_chain(cfg_chain),
    .cfg_intake(cfg_intake),
    .cfg_delay(cfg_delay),
    .cfg_reg_period(cfg_reg_period),
    .cfg_reg_amp(cfg_reg_amp),
    .cfg_e_min(cfg_e_min),
    .count(count),
    .init_done(init_done),
    .frame_start(frame_start),
    .take(take),
    .lb_done(lb_done),
    .lb_desired(lb_desired),
    .lb_energy(lb_energy),
    .lb_window(lb_window),
    .upd_valid(upd_valid),
    .upd_chain(upd_chain),
    .upd_x(upd_x),
    .frozen(frozen),
    .busy(ctrl_busy),
    .ev_wrong_chain(ev_wrong_chain),
    .ev_overrun(ev_overrun),
    .ev_low_energy(ev_low_energy),
    .ev_update(ev_update)
  );

  // QR-RLS ARRAY
  logic         snap_req;
  logic         snap_chain;
  logic         snap_cancel;
  logic         snap_ready;
  logic [207:0] snap_rii;
  logic         snap_rd_req;
  logic [5:0]   snap_rd_index;
  logic         snap_rd_valid;
  logic [51:0]  snap_rd_data;
  logic         qr_busy;

  qr_array #(.N_ROT(N_ROT)) u_qr (
    .clk(clk),
    .rst(rst),
    .cfg_sqrt_lambda(cfg_sqrt_lambda),
    .cfg_rii_init(cfg_rii_init),
    .init_done(init_done),
    .frame_start(frame_start),
    .upd_valid(upd_valid),
    .upd_chain(upd_chain),
    .upd_x(upd_x),
    .snap_req(snap_req),
    .snap_chain(snap_chain),
    .snap_cancel(snap_cancel),
    .snap_ready(snap_ready),
    .snap_rii(snap_rii),
    .snap_rd_req(snap_rd_req),
    .snap_rd_index(snap_rd_index),
    .snap_rd_valid(snap_rd_valid),
    .snap_rd_data(snap_rd_data),
    .busy(qr_busy)
  );

  // BACK-SUBSTITUTION
  logic bs_busy;
  logic ev_floor;
  logic ev_break;
  logic ev_reciprocal;
  logic ev_coef;
  logic ev_load_saturated;
  logic ev_solution_saturated;
  logic ev_load_done;

  backsub u_bs (
    .clk(clk),
    .rst(rst),
    .stop(stop),
    .init_done(init_done),
    .cfg_chain(cfg_chain),
    .cfg_bs_enable(cfg_bs_enable),
    .cfg_bs_period(cfg_bs_period),
    .cfg_bs_alpha(cfg_bs_alpha),
    .cfg_rii_floor(cfg_rii_floor),
    .cfg_c_tap(cfg_c_tap),
    .cfg_c_dc(cfg_c_dc),
    .coef_cfg_wr(coef_cfg_wr),
    .broken(broken),
    .frozen(frozen),
    .frame_start(frame_start),
    .upd_valid(upd_valid),
    .upd_chain(upd_chain),
    .snap_req(snap_req),
    .snap_chain(snap_chain),
    .snap_cancel(snap_cancel),
    .snap_ready(snap_ready),
    .snap_rii(snap_rii),
    .snap_rd_req(snap_rd_req),
    .snap_rd_index(snap_rd_index),
    .snap_rd_valid(snap_rd_valid),
    .snap_rd_data(snap_rd_data),
    .coef_rd_data(coef_rd_data),
    .coef_ready(coef_ready),
    .coef_lock(coef_lock),
    .coef_rd_chain(coef_rd_chain),
    .coef_rd_index(coef_rd_index),
    .coef_wr_valid(coef_wr_valid),
    .coef_wr_chain(coef_wr_chain),
    .coef_wr_index(coef_wr_index),
    .coef_wr_data(coef_wr_data),
    .coef_swap(coef_swap),
    .coef_swap_chain(coef_swap_chain),
    .ev_floor(ev_floor),
    .ev_break(ev_break),
    .ev_reciprocal(ev_reciprocal),
    .ev_coef(ev_coef),
    .ev_load_saturated(ev_load_saturated),
    .ev_solution_saturated(ev_solution_saturated),
    .ev_load_done(ev_load_done),
    .busy(bs_busy)
  );

  // EVENTS AND IDLE
  assign events = {
    ev_update,
    ev_load_done,
    ev_low_energy,
    ev_overrun,
    ev_wrong_chain,
    ev_solution_saturated,
    ev_load_saturated,
    ev_coef,
    ev_reciprocal,
    ev_break,
    ev_floor
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !(ctrl_busy || qr_busy || bs_busy);
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
