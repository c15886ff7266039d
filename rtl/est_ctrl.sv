// Loopback intake, regularization and energy freeze in front of the QR-RLS array.
module est_ctrl #(
  parameter int U = 40
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stop,
  input  logic         lb_stb,           // loopback port register
  input  logic         lb_chain,
  input  logic         cfg_chain,
  input  logic         cfg_intake,
  input  logic [9:0]   cfg_delay,
  input  logic [15:0]  cfg_reg_period,
  input  logic [15:0]  cfg_reg_amp,
  input  logic [31:0]  cfg_e_min,
  input  logic [21:0]  count,            // contiguous samples per chain, chain 1 at [21:11]
  input  logic         init_done,
  input  logic         frame_start,
  output logic         take,             // to lb_in
  input  logic         lb_done,
  input  logic [37:0]  lb_desired,
  input  logic [33:0]  lb_energy,
  input  logic [223:0] lb_window,
  output logic         upd_valid,
  output logic         upd_chain,
  output logic [467:0] upd_x,
  output logic         frozen,           // last sample fell below the energy floor
  output logic         busy,
  output logic         ev_wrong_chain,
  output logic         ev_overrun,
  output logic         ev_low_energy,
  output logic         ev_update
);

  // INPUT REGISTERS
  logic stb_q;
  logic chain_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stb_q <= 1'b0;
      chain_q <= 1'b0;
    end else begin
      stb_q <= lb_stb;
      chain_q <= lb_chain;
    end
  end

  // INTAKE
  // A loopback frame is opened by a sample of the calibrated chain and lasts
  // U cycles, so lb_in never holds two samples.
  logic        intake_on;
  logic        right_chain;
  logic        opens;
  logic [5:0]  frame_left;
  logic [10:0] chain_count;
  logic [10:0] needed;

  assign intake_on = cfg_intake && init_done && !stop;
  assign right_chain = (chain_q == cfg_chain);
  assign opens = stb_q && intake_on && right_chain && (frame_left == 6'd0);
  assign chain_count = cfg_chain ? count[21:11] : count[10:0];
  assign needed = 11'(cfg_delay) + 11'd16;
  assign take = opens && (chain_count > needed);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_left <= 6'd0;
    end else if (opens) begin
      frame_left <= 6'(U - 1);
    end else if (frame_left != 6'd0) begin
      frame_left <= frame_left - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_wrong_chain <= 1'b0;
      ev_overrun <= 1'b0;
    end else begin
      ev_wrong_chain <= stb_q && intake_on && !right_chain;
      ev_overrun <= stb_q && intake_on && right_chain && (frame_left != 6'd0);
    end
  end

  logic processing;
  logic tag_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      processing <= 1'b0;
    end else if (take) begin
      processing <= 1'b1;
    end else if (lb_done || stop) begin
      processing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tag_chain <= cfg_chain;
    end
  end

  // ENERGY AND REGULARIZATION
  logic        accept;
  logic        regularize;
  logic [15:0] reg_count;
  logic [15:0] reg_next;
  logic [2:0]  reg_index;

  assign accept = processing && lb_done && !stop && (lb_energy >= 34'(cfg_e_min));
  assign reg_next = (reg_count == 16'hFFFF) ? reg_count : reg_count + 16'd1;
  assign regularize = (cfg_reg_period != 16'd0) && (reg_next >= cfg_reg_period);

  always_ff @(posedge clk) begin
    if (rst) begin
      frozen <= 1'b0;
      ev_low_energy <= 1'b0;
      reg_count <= 16'd0;
      reg_index <= 3'd0;
    end else begin
      ev_low_energy <= processing && lb_done && !stop && !accept;
      if (processing && lb_done && !stop) begin
        frozen <= !accept;
      end
      if (accept) begin
        reg_count <= regularize ? 16'd0 : reg_next;
        if (regularize) begin
          reg_index <= (reg_index == 3'd6) ? 3'd0 : reg_index + 3'd1;
        end
      end
    end
  end

  // UPDATE REGISTER
  // A regularization update clears the window and desired value, and the
  // amplitude and constant are put in when the row is formed.
  logic         pending;
  logic         update_reg;
  logic [2:0]   update_index;
  logic         update_chain;
  logic [223:0] update_window;
  logic [37:0]  update_desired;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (stop) begin
      pending <= 1'b0;
    end else if (accept) begin
      pending <= 1'b1;
    end else if (frame_start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      update_reg <= regularize;
      update_index <= reg_index;
      update_chain <= tag_chain;
      update_window <= regularize ? 224'd0 : lb_window;
      update_desired <= regularize ? 38'd0 : lb_desired;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_update <= 1'b0;
    end else begin
      ev_update <= frame_start && pending && !stop;
    end
  end

  assign upd_valid = pending && !stop;
  assign upd_chain = update_chain;
  assign busy = processing || pending;

  // ROW
  for (genvar e = 0; e < 7; e++) begin : g_row
    logic signed [15:0] part_i;
    logic signed [15:0] part_q;
    logic signed [25:0] re;
    logic signed [25:0] im;

    assign part_i = update_window[32*e+16 +: 16];
    assign part_q = update_window[32*e +: 16];
    assign re = (update_reg && (update_index == 3'(e))) ? 26'({cfg_reg_amp, 2'b00}) : 26'(part_i) <<< 2;
    assign im = -(26'(part_q) <<< 2);
    assign upd_x[52*e +: 52] = {re, im};
  end

  logic signed [18:0] desired_i;
  logic signed [18:0] desired_q;

  assign desired_i = update_desired[37:19];
  assign desired_q = update_desired[18:0];
  assign upd_x[52*7 +: 52] = {update_reg ? 26'd0 : 26'd65536, 26'd0};
  assign upd_x[52*8 +: 52] = {26'(desired_i) <<< 2, 26'(desired_q) <<< 2};

endmodule
