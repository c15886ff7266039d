// Configuration and status registers with the core side of the ring handshake.
module cfg_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         hs_req,           // from clk_ring, synchronized here
  input  logic         hs_write,         // held while hs_req is high
  input  logic [11:0]  hs_addr,
  input  logic [31:0]  hs_wdata,
  output logic         hs_ack,
  output logic         hs_err,
  output logic [31:0]  hs_rdata,

  input  logic [1:0]   pwr_state,
  input  logic         iso_en,
  input  logic         est_idle,         // after the clamps
  input  logic [10:0]  est_events,       // after the clamps
  input  logic [1:0]   bank_active,      // per chain
  input  logic [1:0]   shadow_partial,
  input  logic [1:0]   strobe_error,
  input  logic [1:0]   swap_refused,

  output logic [1:0]   reg_wr_valid,     // per chain
  output logic [2:0]   reg_wr_index,
  output logic         reg_wr_part,
  output logic [17:0]  reg_wr_data,
  output logic [1:0]   reg_swap,
  output logic [1:0]   reg_whole,
  output logic         reg_rd_active,
  output logic [2:0]   reg_rd_index,
  output logic         reg_rd_part,
  input  logic [17:0]  reg_rd_data0,
  input  logic [17:0]  reg_rd_data1,

  output logic         cfg_chain,
  output logic         cfg_intake,
  output logic         cfg_bs_enable,
  output logic [9:0]   cfg_delay,
  output logic [17:0]  cfg_sqrt_lambda,
  output logic [15:0]  cfg_reg_period,
  output logic [15:0]  cfg_reg_amp,
  output logic [15:0]  cfg_bs_period,
  output logic [2:0]   cfg_bs_alpha,
  output logic [25:0]  cfg_rii_floor,
  output logic [25:0]  cfg_rii_init,
  output logic [31:0]  cfg_e_min,
  output logic [255:0] cfg_align_taps,
  output logic [31:0]  cfg_lb_dc,
  output logic [31:0]  cfg_lb_image,
  output logic [71:0]  cfg_c_tap,
  output logic [71:0]  cfg_c_dc,
  output logic         ref_cfg_wr,
  output logic [1:0]   coef_cfg_wr
);

  localparam logic [31:0] ID_VALUE = 32'h49514301;

  // HANDSHAKE
  // req_prev starts high, so that a request already high when the reset
  // ends is ignored until it has fallen and risen again. The synchronizer
  // has no reset for the same reason. Reset to 0, it would show a request
  // held through a short core reset as a new rise.
  localparam logic [1:0] HS_IDLE = 2'd0;
  localparam logic [1:0] HS_ACCESS = 2'd1;
  localparam logic [1:0] HS_ACK = 2'd2;

  logic        req_sync;
  logic        req_prev;
  logic [1:0]  hs_state;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  sync_2ff u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(hs_req),
    .q(req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req_prev <= 1'b1;
      hs_state <= HS_IDLE;
      hs_ack <= 1'b0;
    end else begin
      req_prev <= req_sync;
      case (hs_state)
        HS_IDLE: begin
          if (req_sync && !req_prev) begin
            hs_state <= HS_ACCESS;
          end
        end
        HS_ACCESS: begin
          hs_ack <= 1'b1;
          hs_state <= HS_ACK;
        end
        default: begin
          if (!req_sync) begin
            hs_ack <= 1'b0;
            hs_state <= HS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((hs_state == HS_IDLE) && req_sync && !req_prev) begin
      write_q <= hs_write;
      addr_q <= hs_addr;
      wdata_q <= hs_wdata;
    end
  end

  // DECODE
  logic access;
  logic do_write;
  logic in_align;
  logic in_coef;
  logic coef_chain;
  logic coef_active;

  assign access = (hs_state == HS_ACCESS);
  assign in_align = (addr_q[11:4] == 8'h01);
  assign in_coef = (addr_q[11:6] == 6'h01);
  assign coef_chain = addr_q[5];
  assign coef_active = addr_q[4];

  assign reg_rd_active = coef_active;
  assign reg_rd_index = addr_q[3:1];
  assign reg_rd_part = addr_q[0];

  // READ MUX AND ACCESS CHECK
  logic [31:0] read_data;
  logic        mapped;
  logic        writable;
  logic        value_ok;
  logic [9:0]  sticky;
  logic [15:0] wrong_chain_count;
  logic [15:0] overrun_count;
  logic [15:0] low_energy_count;
  logic [15:0] load_count;
  logic [31:0] update_count;
  logic        idle_q;
  logic [15:0] align_tap [8][2];
  logic [17:0] coef_rd;

  assign coef_rd = coef_chain ? reg_rd_data1 : reg_rd_data0;

  always_comb begin
    read_data = 32'd0;
    mapped = 1'b1;
    writable = 1'b1;
    value_ok = 1'b1;
    if (in_align) begin
      read_data = 32'($signed(align_tap[addr_q[3:1]][addr_q[0]]));
    end else if (in_coef) begin
      read_data = 32'($signed(coef_rd));
      writable = !coef_active;
    end else begin
      case (addr_q)
        12'h000: begin
          read_data = ID_VALUE;
          writable = 1'b0;
        end
        12'h001: begin
          read_data = {24'd0, shadow_partial, bank_active, idle_q, iso_en, pwr_state};
          writable = 1'b0;
        end
        12'h002: read_data = {22'd0, sticky};
        12'h003: read_data = {29'd0, cfg_bs_enable, cfg_intake, cfg_chain};
        12'h004: begin
          read_data = {22'd0, cfg_delay};
          value_ok = (wdata_q[9:0] >= 10'd2) && (wdata_q[9:0] <= 10'd1000);
        end
        12'h005: read_data = {14'd0, cfg_sqrt_lambda};
        12'h006: read_data = {16'd0, cfg_reg_period};
        12'h007: read_data = {16'd0, cfg_reg_amp};
        12'h008: begin
          read_data = {16'd0, cfg_bs_period};
          value_ok = (wdata_q[15:0] >= 16'd32);
        end
        12'h009: read_data = {29'd0, cfg_bs_alpha};
        12'h00A: read_data = {6'd0, cfg_rii_floor};
        12'h00B: read_data = {6'd0, cfg_rii_init};
        12'h00C: read_data = cfg_e_min;
        12'h00D: begin
          read_data = {overrun_count, wrong_chain_count};
          writable = 1'b0;
        end
        12'h00E: begin
          read_data = {load_count, low_energy_count};
          writable = 1'b0;
        end
        12'h00F: begin
          read_data = update_count;
          writable = 1'b0;
        end
        12'h020: read_data = 32'($signed(cfg_lb_dc[31:16]));
        12'h021: read_data = 32'($signed(cfg_lb_dc[15:0]));
        12'h022: read_data = 32'($signed(cfg_lb_image[31:16]));
        12'h023: read_data = 32'($signed(cfg_lb_image[15:0]));
        12'h024: read_data = 32'($signed(cfg_c_tap[35:18]));
        12'h025: read_data = 32'($signed(cfg_c_tap[17:0]));
        12'h026: read_data = 32'($signed(cfg_c_dc[35:18]));
        12'h027: read_data = 32'($signed(cfg_c_dc[17:0]));
        12'h028: read_data = 32'($signed(cfg_c_tap[71:54]));
        12'h029: read_data = 32'($signed(cfg_c_tap[53:36]));
        12'h02A: read_data = 32'($signed(cfg_c_dc[71:54]));
        12'h02B: read_data = 32'($signed(cfg_c_dc[53:36]));
        12'h030: read_data = 32'd0;
        default: mapped = 1'b0;
      endcase
    end
  end

  assign do_write = access && write_q && mapped && writable && value_ok;

  always_ff @(posedge clk) begin
    if (access) begin
      hs_err <= !mapped || (write_q && !(writable && value_ok));
      hs_rdata <= read_data;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_chain <= 1'b0;
      cfg_intake <= 1'b0;
      cfg_bs_enable <= 1'b0;
      cfg_delay <= 10'd64;
      cfg_sqrt_lambda <= 18'd261632;
      cfg_reg_period <= 16'd64;
      cfg_reg_amp <= 16'd2048;
      cfg_bs_period <= 16'd256;
      cfg_bs_alpha <= 3'd2;
      cfg_rii_floor <= 26'd64;
      cfg_rii_init <= 26'd1024;
      cfg_e_min <= 32'd8192;
      cfg_lb_dc <= 32'd0;
      cfg_lb_image <= 32'd0;
      cfg_c_tap <= 72'd0;
      cfg_c_dc <= 72'd0;
      for (int k = 0; k < 8; k++) begin
        align_tap[k][0] <= 16'd0;
        align_tap[k][1] <= 16'd0;
      end
    end else if (do_write) begin
      if (in_align) begin
        align_tap[addr_q[3:1]][addr_q[0]] <= wdata_q[15:0];
      end
      case (addr_q)
        12'h003: begin
          cfg_chain <= wdata_q[0];
          cfg_intake <= wdata_q[1];
          cfg_bs_enable <= wdata_q[2];
        end
        12'h004: cfg_delay <= wdata_q[9:0];
        12'h005: cfg_sqrt_lambda <= wdata_q[17:0];
        12'h006: cfg_reg_period <= wdata_q[15:0];
        12'h007: cfg_reg_amp <= wdata_q[15:0];
        12'h008: cfg_bs_period <= wdata_q[15:0];
        12'h009: cfg_bs_alpha <= wdata_q[2:0];
        12'h00A: cfg_rii_floor <= wdata_q[25:0];
        12'h00B: cfg_rii_init <= wdata_q[25:0];
        12'h00C: cfg_e_min <= wdata_q;
        12'h020: cfg_lb_dc[31:16] <= wdata_q[15:0];
        12'h021: cfg_lb_dc[15:0] <= wdata_q[15:0];
        12'h022: cfg_lb_image[31:16] <= wdata_q[15:0];
        12'h023: cfg_lb_image[15:0] <= wdata_q[15:0];
        12'h024: cfg_c_tap[35:18] <= wdata_q[17:0];
        12'h025: cfg_c_tap[17:0] <= wdata_q[17:0];
        12'h026: cfg_c_dc[35:18] <= wdata_q[17:0];
        12'h027: cfg_c_dc[17:0] <= wdata_q[17:0];
        12'h028: cfg_c_tap[71:54] <= wdata_q[17:0];
        12'h029: cfg_c_tap[53:36] <= wdata_q[17:0];
        12'h02A: cfg_c_dc[71:54] <= wdata_q[17:0];
        12'h02B: cfg_c_dc[53:36] <= wdata_q[17:0];
        default: ;
      endcase
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_align
    assign cfg_align_taps[32*k+31:32*k+16] = align_tap[k][0];
    assign cfg_align_taps[32*k+15:32*k] = align_tap[k][1];
  end

  // WRITE PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_cfg_wr <= 1'b0;
      coef_cfg_wr <= 2'b00;
      reg_wr_valid <= 2'b00;
      reg_swap <= 2'b00;
      reg_whole <= 2'b00;
    end else begin
      ref_cfg_wr <= do_write && (in_align || (addr_q == 12'h003) || (addr_q == 12'h004));
      coef_cfg_wr[0] <= do_write && (addr_q[11:2] == 10'h009);
      coef_cfg_wr[1] <= do_write && (addr_q[11:2] == 10'h00A);
      reg_wr_valid[0] <= do_write && in_coef && !coef_chain;
      reg_wr_valid[1] <= do_write && in_coef && coef_chain;
      reg_swap <= (do_write && (addr_q == 12'h030)) ? wdata_q[1:0] : 2'b00;
      reg_whole <= (do_write && (addr_q == 12'h030)) ? wdata_q[5:4] : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      reg_wr_index <= addr_q[3:1];
      reg_wr_part <= addr_q[0];
      reg_wr_data <= wdata_q[17:0];
    end
  end

  // STATUS INPUTS
  logic [10:0] events_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q <= 11'd0;
      idle_q <= 1'b1;
    end else begin
      events_q <= est_events;
      idle_q <= est_idle;
    end
  end

  // STICKY BITS
  // An event in the same cycle as the write that clears its bit wins.
  logic [9:0] sticky_set;
  logic [9:0] sticky_clear;

  assign sticky_set = {events_q[5:0], swap_refused, strobe_error};
  assign sticky_clear = (do_write && (addr_q == 12'h002)) ? wdata_q[9:0] : 10'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 10'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      wrong_chain_count <= 16'd0;
      overrun_count <= 16'd0;
      low_energy_count <= 16'd0;
      load_count <= 16'd0;
      update_count <= 32'd0;
    end else begin
      if (events_q[6] && (wrong_chain_count != 16'hFFFF)) begin
        wrong_chain_count <= wrong_chain_count + 16'd1;
      end
      if (events_q[7] && (overrun_count != 16'hFFFF)) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (events_q[8] && (low_energy_count != 16'hFFFF)) begin
        low_energy_count <= low_energy_count + 16'd1;
      end
      if (events_q[9] && (load_count != 16'hFFFF)) begin
        load_count <= load_count + 16'd1;
      end
      if (events_q[10] && (update_count != 32'hFFFFFFFF)) begin
        update_count <= update_count + 32'd1;
      end
    end
  end

endmodule
