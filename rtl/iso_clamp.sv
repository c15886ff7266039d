// Clamps on every estimator output at the power-domain boundary.
module iso_clamp (
  input  logic        iso_en,
  input  logic        est_coef_lock,
  input  logic        est_coef_rd_chain,
  input  logic [2:0]  est_coef_rd_index,
  input  logic        est_coef_wr_valid,
  input  logic        est_coef_wr_chain,
  input  logic [2:0]  est_coef_wr_index,
  input  logic [35:0] est_coef_wr_data,
  input  logic        est_coef_swap,
  input  logic        est_coef_swap_chain,
  input  logic [10:0] est_events,
  input  logic        est_idle,
  input  logic [22:0] est_scan_out,
  output logic        coef_lock,
  output logic        coef_rd_chain,
  output logic [2:0]  coef_rd_index,
  output logic        coef_wr_valid,
  output logic        coef_wr_chain,
  output logic [2:0]  coef_wr_index,
  output logic [35:0] coef_wr_data,
  output logic        coef_swap,
  output logic        coef_swap_chain,
  output logic [10:0] events,
  output logic        idle,
  output logic [22:0] scan_out
);

  logic pass;

  assign pass = ~iso_en;

  // CLAMP TO 0
  iso_and #(.WIDTH(5)) u_coef_rd (
    .data_in({est_coef_lock, est_coef_rd_chain, est_coef_rd_index}),
    .pass(pass),
    .data_out({coef_lock, coef_rd_chain, coef_rd_index})
  );

  iso_and #(.WIDTH(41)) u_coef_wr (
    .data_in({est_coef_wr_valid, est_coef_wr_chain, est_coef_wr_index, est_coef_wr_data}),
    .pass(pass),
    .data_out({coef_wr_valid, coef_wr_chain, coef_wr_index, coef_wr_data})
  );

  iso_and #(.WIDTH(2)) u_swap (
    .data_in({est_coef_swap, est_coef_swap_chain}),
    .pass(pass),
    .data_out({coef_swap, coef_swap_chain})
  );

  iso_and #(.WIDTH(11)) u_events (
    .data_in(est_events),
    .pass(pass),
    .data_out(events)
  );

  iso_and #(.WIDTH(23)) u_scan (
    .data_in(est_scan_out),
    .pass(pass),
    .data_out(scan_out)
  );

  // CLAMP TO 1
  iso_or #(.WIDTH(1)) u_idle (
    .data_in(est_idle),
    .clamp(iso_en),
    .data_out(idle)
  );

endmodule
