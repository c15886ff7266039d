// Transmit IQ-imbalance and LO-leakage corrector with its QR-RLS estimator.
module iqc #(
  parameter logic [7:0] NODE_ID = 8'h15,
  parameter int         N_ROT   = 2        // rotation units, 2 or 3
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic [31:0] tx0_in_iq,
  input  logic        tx0_in_stb,
  input  logic [31:0] tx1_in_iq,
  input  logic        tx1_in_stb,
  output logic [31:0] tx0_out_iq,
  output logic        tx0_out_stb,
  output logic [31:0] tx1_out_iq,
  output logic        tx1_out_stb,
  input  logic [31:0] lb_iq,
  input  logic        lb_stb,
  input  logic        lb_chain,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        pwr_req,
  output logic        pwr_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // RESETS
  logic rst_core;        // clk_core, from the synchronizer
  logic rst_ring;        // clk_ring
  logic rst_core_ring;   // core reset in clk_ring, from the synchronizer
  logic rst_core_hop;    // the same, registered once more
  logic rst_corr0;
  logic rst_corr1;
  logic rst_cfg;
  logic rst_pwr;

  reset_sync u_rst_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst(rst_core)
  );

  reset_sync u_rst_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .rst(rst_ring)
  );

  reset_sync u_rst_core_ring (
    .clk(clk_ring),
    .rst_n(rst_core_n),
    .rst(rst_core_ring)
  );

  // One registered copy per unit, placed with the unit it resets.
  always_ff @(posedge clk_core) begin
    rst_corr0 <= rst_core;
    rst_corr1 <= rst_core;
    rst_cfg <= rst_core;
    rst_pwr <= rst_core;
  end

  // The synchronizer asserts its output between edges. The ring hop and the
  // power handshake flops use it as data, so it is registered once more to
  // reach all of them on the same edge.
  always_ff @(posedge clk_ring) begin
    rst_core_hop <= rst_core_ring;
  end

  // SCAN
  // The chains are stitched after placement. Chain 0 is the clk_ring chain,
  // chains 1 to 8 the always-on clk_core chains, and chains 9 to 31 those of
  // PD_EST, whose ends reach scan_out through the clamps.
  assign scan_out[8:0] = 9'd0;

  // LOOPBACK PORT REGISTERS
  // No reset here. A core reset stops the estimator's clock and asserts its
  // reset, so the loopback strobe has no reader during it.
  logic [31:0] lb_iq_q;
  logic        lb_stb_q;
  logic        lb_chain_q;

  always_ff @(posedge clk_core) begin
    lb_iq_q <= lb_iq;
    lb_stb_q <= lb_stb;
    lb_chain_q <= lb_chain;
  end

  // RING HOP
  logic        hs_req;
  logic        hs_write;
  logic [11:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic        hs_err;
  logic [31:0] hs_rdata;

  ring_hop #(.NODE_ID(NODE_ID)) u_ring (
    .clk(clk_ring),
    .rst(rst_ring),
    .core_rst(rst_core_hop),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_err(hs_err),
    .hs_rdata(hs_rdata)
  );

  // POWER CONTROL
  logic       est_clk_en;
  logic       est_rst;
  logic       iso_en;
  logic       est_stop;
  logic [1:0] pwr_state;

  pwr_ctrl u_pwr (
    .clk(clk_core),
    .rst(rst_pwr),
    .rst_async(rst_core),
    .clk_ring(clk_ring),
    .rst_ring_core(rst_core_hop),
    .test_mode(test_mode),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack),
    .est_clk_en(est_clk_en),
    .est_rst(est_rst),
    .iso_en(iso_en),
    .stop(est_stop),
    .state(pwr_state)
  );

  // ESTIMATOR OUTPUTS AND CLAMPS
  logic        est_coef_lock;
  logic        est_coef_rd_chain;
  logic [2:0]  est_coef_rd_index;
  logic        est_coef_wr_valid;
  logic        est_coef_wr_chain;
  logic [2:0]  est_coef_wr_index;
  logic [35:0] est_coef_wr_data;
  logic        est_coef_swap;
  logic        est_coef_swap_chain;
  logic [10:0] est_events;
  logic        est_idle;
  logic [22:0] est_scan_out;
  logic        coef_lock;
  logic        coef_rd_chain;
  logic [2:0]  coef_rd_index;
  logic        coef_wr_valid;
  logic        coef_wr_chain;
  logic [2:0]  coef_wr_index;
  logic [35:0] coef_wr_data;
  logic        coef_swap;
  logic        coef_swap_chain;
  logic [10:0] events;
  logic        idle;

  iso_clamp u_iso (
    .iso_en(iso_en),
    .est_coef_lock(est_coef_lock),
    .est_coef_rd_chain(est_coef_rd_chain),
    .est_coef_rd_index(est_coef_rd_index),
    .est_coef_wr_valid(est_coef_wr_valid),
    .est_coef_wr_chain(est_coef_wr_chain),
    .est_coef_wr_index(est_coef_wr_index),
    .est_coef_wr_data(est_coef_wr_data),
    .est_coef_swap(est_coef_swap),
    .est_coef_swap_chain(est_coef_swap_chain),
    .est_events(est_events),
    .est_idle(est_idle),
    .est_scan_out(est_scan_out),
    .coef_lock(coef_lock),
    .coef_rd_chain(coef_rd_chain),
    .coef_rd_index(coef_rd_index),
    .coef_wr_valid(coef_wr_valid),
    .coef_wr_chain(coef_wr_chain),
    .coef_wr_index(coef_wr_index),
    .coef_wr_data(coef_wr_data),
    .coef_swap(coef_swap),
    .coef_swap_chain(coef_swap_chain),
    .events(events),
    .idle(idle),
    .scan_out(scan_out[31:9])
  );

  // CORRECTORS
  logic [1:0]  strobe_error;
  logic [1:0]  swap_refused;
  logic [1:0]  bank_active;
  logic [1:0]  shadow_partial;
  logic [1:0]  coef_ready_chain;
  logic [35:0] active_data0;
  logic [35:0] active_data1;
  logic [17:0] reg_rd_data0;
  logic [17:0] reg_rd_data1;
  logic [1:0]  reg_wr_valid;
  logic [2:0]  reg_wr_index;
  logic        reg_wr_part;
  logic [17:0] reg_wr_data;
  logic [1:0]  reg_swap;
  logic [1:0]  reg_whole;
  logic        reg_rd_active;
  logic [2:0]  reg_rd_index;
  logic        reg_rd_part;

  corrector u_corr0 (
    .clk(clk_core),
    .rst(rst_corr0),
    .in_iq(tx0_in_iq),
    .in_stb(tx0_in_stb),
    .out_iq(tx0_out_iq),
    .out_stb(tx0_out_stb),
    .strobe_error(strobe_error[0]),
    .est_wr_valid(coef_wr_valid && !coef_wr_chain),
    .est_wr_index(coef_wr_index),
    .est_wr_data(coef_wr_data),
    .est_swap(coef_swap && !coef_swap_chain),
    .est_lock(coef_lock && !coef_rd_chain),
    .est_ready(coef_ready_chain[0]),
    .est_rd_index(coef_rd_index),
    .est_rd_data(active_data0),
    .reg_wr_valid(reg_wr_valid[0]),
    .reg_wr_index(reg_wr_index),
    .reg_wr_part(reg_wr_part),
    .reg_wr_data(reg_wr_data),
    .reg_swap(reg_swap[0]),
    .reg_whole(reg_whole[0]),
    .reg_rd_active(reg_rd_active),
    .reg_rd_index(reg_rd_index),
    .reg_rd_part(reg_rd_part),
    .reg_rd_data(reg_rd_data0),
    .swap_refused(swap_refused[0]),
    .bank_active(bank_active[0]),
    .shadow_partial(shadow_partial[0])
  );

  corrector u_corr1 (
    .clk(clk_core),
    .rst(rst_corr1),
    .in_iq(tx1_in_iq),
    .in_stb(tx1_in_stb),
    .out_iq(tx1_out_iq),
    .out_stb(tx1_out_stb),
    .strobe_error(strobe_error[1]),
    .est_wr_valid(coef_wr_valid && coef_wr_chain),
    .est_wr_index(coef_wr_index),
    .est_wr_data(coef_wr_data),
    .est_swap(coef_swap && coef_swap_chain),
    .est_lock(coef_lock && coef_rd_chain),
    .est_ready(coef_ready_chain[1]),
    .est_rd_index(coef_rd_index),
    .est_rd_data(active_data1),
    .reg_wr_valid(reg_wr_valid[1]),
    .reg_wr_index(reg_wr_index),
    .reg_wr_part(reg_wr_part),
    .reg_wr_data(reg_wr_data),
    .reg_swap(reg_swap[1]),
    .reg_whole(reg_whole[1]),
    .reg_rd_active(reg_rd_active),
    .reg_rd_index(reg_rd_index),
    .reg_rd_part(reg_rd_part),
    .reg_rd_data(reg_rd_data1),
    .swap_refused(swap_refused[1]),
    .bank_active(bank_active[1]),
    .shadow_partial(shadow_partial[1])
  );

  // ACTIVE COEFFICIENT READ
  logic [35:0] coef_rd_data;
  logic        coef_ready;

  always_ff @(posedge clk_core) begin
    coef_rd_data <= coef_rd_chain ? active_data1 : active_data0;
    coef_ready <= coef_rd_chain ? coef_ready_chain[1] : coef_ready_chain[0];
  end

  // REGISTERS
  logic         cfg_chain;
  logic         cfg_intake;
  logic         cfg_bs_enable;
  logic [9:0]   cfg_delay;
  logic [17:0]  cfg_sqrt_lambda;
  logic [15:0]  cfg_reg_period;
  logic [15:0]  cfg_reg_amp;
  logic [15:0]  cfg_bs_period;
  logic [2:0]   cfg_bs_alpha;
  logic [25:0]  cfg_rii_floor;
  logic [25:0]  cfg_rii_init;
  logic [31:0]  cfg_e_min;
  logic [255:0] cfg_align_taps;
  logic [31:0]  cfg_lb_dc;
  logic [31:0]  cfg_lb_image;
  logic [71:0]  cfg_c_tap;
  logic [71:0]  cfg_c_dc;
  logic         ref_cfg_wr;
  logic [1:0]   coef_cfg_wr;

  cfg_regs u_cfg (
    .clk(clk_core),
    .rst(rst_cfg),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_err(hs_err),
    .hs_rdata(hs_rdata),
    .pwr_state(pwr_state),
    .iso_en(iso_en),
    .est_idle(idle),
    .est_events(events),
    .bank_active(bank_active),
    .shadow_partial(shadow_partial),
    .strobe_error(strobe_error),
    .swap_refused(swap_refused),
    .reg_wr_valid(reg_wr_valid),
    .reg_wr_index(reg_wr_index),
    .reg_wr_part(reg_wr_part),
    .reg_wr_data(reg_wr_data),
    .reg_swap(reg_swap),
    .reg_whole(reg_whole),
    .reg_rd_active(reg_rd_active),
    .reg_rd_index(reg_rd_index),
    .reg_rd_part(reg_rd_part),
    .reg_rd_data0(reg_rd_data0),
    .reg_rd_data1(reg_rd_data1),
    .cfg_chain(cfg_chain),
    .cfg_intake(cfg_intake),
    .cfg_bs_enable(cfg_bs_enable),
    .cfg_delay(cfg_delay),
    .cfg_sqrt_lambda(cfg_sqrt_lambda),
    .cfg_reg_period(cfg_reg_period),
    .cfg_reg_amp(cfg_reg_amp),
    .cfg_bs_period(cfg_bs_period),
    .cfg_bs_alpha(cfg_bs_alpha),
    .cfg_rii_floor(cfg_rii_floor),
    .cfg_rii_init(cfg_rii_init),
    .cfg_e_min(cfg_e_min),
    .cfg_align_taps(cfg_align_taps),
    .cfg_lb_dc(cfg_lb_dc),
    .cfg_lb_image(cfg_lb_image),
    .cfg_c_tap(cfg_c_tap),
    .cfg_c_dc(cfg_c_dc),
    .ref_cfg_wr(ref_cfg_wr),
    .coef_cfg_wr(coef_cfg_wr)
  );

  // ESTIMATOR
  logic clk_est;

  clock_gate u_est_cg (
    .CLK(clk_core),
    .ENA(est_clk_en),
    .SE(scan_en),
    .GCLK(clk_est)
  );

  estimator #(.N_ROT(N_ROT)) u_est (
    .clk(clk_est),
    .rst(est_rst),
    .stop(est_stop),
    .lb_iq(lb_iq_q),
    .lb_stb(lb_stb_q),
    .lb_chain(lb_chain_q),
    .tx0_iq(tx0_out_iq),
    .tx0_stb(tx0_out_stb),
    .tx1_iq(tx1_out_iq),
    .tx1_stb(tx1_out_stb),
    .ref_break(strobe_error),
    .cfg_chain(cfg_chain),
    .cfg_intake(cfg_intake),
    .cfg_bs_enable(cfg_bs_enable),
    .cfg_delay(cfg_delay),
    .cfg_sqrt_lambda(cfg_sqrt_lambda),
    .cfg_reg_period(cfg_reg_period),
    .cfg_reg_amp(cfg_reg_amp),
    .cfg_bs_period(cfg_bs_period),
    .cfg_bs_alpha(cfg_bs_alpha),
    .cfg_rii_floor(cfg_rii_floor),
    .cfg_rii_init(cfg_rii_init),
    .cfg_e_min(cfg_e_min),
    .cfg_align_taps(cfg_align_taps),
    .cfg_lb_dc(cfg_lb_dc),
    .cfg_lb_image(cfg_lb_image),
    .cfg_c_tap(cfg_c_tap),
    .cfg_c_dc(cfg_c_dc),
    .ref_cfg_wr(ref_cfg_wr),
    .coef_cfg_wr(coef_cfg_wr),
    .coef_rd_data(coef_rd_data),
    .coef_ready(coef_ready),
    .coef_lock(est_coef_lock),
    .coef_rd_chain(est_coef_rd_chain),
    .coef_rd_index(est_coef_rd_index),
    .coef_wr_valid(est_coef_wr_valid),
    .coef_wr_chain(est_coef_wr_chain),
    .coef_wr_index(est_coef_wr_index),
    .coef_wr_data(est_coef_wr_data),
    .coef_swap(est_coef_swap),
    .coef_swap_chain(est_coef_swap_chain),
    .events(est_events),
    .idle(est_idle),
    .scan_out(est_scan_out)
  );

endmodule
