// QR-RLS array: boundary unit, rotation units, R store and frame sequencer.
module qr_array
  import qr_sched_pkg::*;
#(
  parameter int N_ROT = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [17:0]  cfg_sqrt_lambda,
  input  logic [25:0]  cfg_rii_init,
  output logic         init_done,
  output logic         frame_start,
  input  logic         upd_valid,
  input  logic         upd_chain,
  input  logic [467:0] upd_x,
  input  logic         snap_req,
  input  logic         snap_chain,
  input  logic         snap_cancel,
  output logic         snap_ready,
  output logic [207:0] snap_rii,
  input  logic         snap_rd_req,
  input  logic [5:0]   snap_rd_index,
  output logic         snap_rd_valid,
  output logic [51:0]  snap_rd_data,
  output logic         busy
);

  localparam int C_GAP = c_gap(N_ROT);

  // SEQUENCER
  logic                 init;
  logic                 snap_rd_load;
  logic [1:0]           bnd_kind;
  logic [1:0]           bnd_source;
  logic [2:0]           rii_read_row;
  logic                 rii_read_chain;
  logic                 rii_write;
  logic [2:0]           rii_write_row;
  logic                 rii_write_chain;
  logic                 rii_write_snap;
  logic                 dir_write;
  logic [3:0]           dir_write_sel;
  logic [N_ROT*4-1:0]   dir_sel;
  logic [N_ROT*2-1:0]   unit_kind;
  logic [N_ROT*5-1:0]   unit_source;
  logic [N_ROT-1:0]     xbuf_write;
  logic [N_ROT*5-1:0]   xbuf_entry;
  logic [N_ROT*5-1:0]   feed_sel;
  logic                 read_en;
  logic [6:0]           read_addr;
  logic [1:0]           write_kind;
  logic [1:0]           write_unit;
  logic [6:0]           write_addr;
  logic                 write_push;
  logic [5:0]           push_cell;
  logic                 copied;

  qr_seq #(.N_ROT(N_ROT)) u_seq (
    .clk(clk),
    .rst(rst),
    .init_done(init_done),
    .init(init),
    .frame_start(frame_start),
    .upd_valid(upd_valid),
    .upd_chain(upd_chain),
    .snap_req(snap_req),
    .snap_chain(snap_chain),
    .snap_cancel(snap_cancel),
    .snap_ready(snap_ready),
    .snap_rd_req(snap_rd_req),
    .snap_rd_index(snap_rd_index),
    .snap_rd_load(snap_rd_load),
    .snap_rd_valid(snap_rd_valid),
    .busy(busy),
    .bnd_kind(bnd_kind),
    .bnd_source(bnd_source),
    .rii_read_row(rii_read_row),
    .rii_read_chain(rii_read_chain),
    .rii_write(rii_write),
    .rii_write_row(rii_write_row),
    .rii_write_chain(rii_write_chain),
    .rii_write_snap(rii_write_snap),
    .dir_write(dir_write),
    .dir_write_sel(dir_write_sel),
    .dir_sel(dir_sel),
    .unit_kind(unit_kind),
    .unit_source(unit_source),
    .xbuf_write(xbuf_write),
    .xbuf_entry(xbuf_entry),
    .feed_sel(feed_sel),
    .read_en(read_en),
    .read_addr(read_addr),
    .write_kind(write_kind),
    .write_unit(write_unit),
    .write_addr(write_addr),
    .write_push(write_push),
    .push_cell(push_cell),
    .copied(copied)
  );

  // UPDATE REGISTER
  // Loaded at the end of cycle 0, it holds row 1 data for the rest of the frame.
  logic [467:0] update_x;

  always_ff @(posedge clk) begin
    if (frame_start && upd_valid) begin
      update_x <= upd_x;
    end
  end

  // BOUNDARY UNIT
  logic [N_ROT*52-1:0] feeds;
  logic [N_ROT*20-1:0] directions;

  cordic_bnd #(.N_ROT(N_ROT)) u_bnd (
    .clk(clk),
    .rst(rst),
    .init(init),
    .cfg_rii_init(cfg_rii_init),
    .cfg_sqrt_lambda(cfg_sqrt_lambda),
    .kind(bnd_kind),
    .source(bnd_source),
    .feeds(feeds),
    .row_input(update_x[51:0]),
    .rii_read_row(rii_read_row),
    .rii_read_chain(rii_read_chain),
    .rii_write(rii_write),
    .rii_write_row(rii_write_row),
    .rii_write_chain(rii_write_chain),
    .rii_write_snap(rii_write_snap),
    .dir_write(dir_write),
    .dir_write_sel(dir_write_sel),
    .dir_sel(dir_sel),
    .directions(directions),
    .snap_rii(snap_rii)
  );

  // R STORE
  logic [51:0]         read_data;
  logic [25:0]         scaled_re;
  logic [25:0]         scaled_im;
  logic [N_ROT*52-1:0] results;

  r_store #(
    .N_ROT(N_ROT),
    .FIFO_DEPTH(fifo_depth(N_ROT)),
    .C_GAP(C_GAP)
  ) u_rstore (
    .clk(clk),
    .rst(rst),
    .cfg_sqrt_lambda(cfg_sqrt_lambda),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data),
    .scaled_re(scaled_re),
    .scaled_im(scaled_im),
    .write_kind(write_kind),
    .write_unit(write_unit),
    .write_addr(write_addr),
    .write_push(write_push),
    .push_cell(push_cell),
    .results(results),
    .copied(copied)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_rd_data <= '0;
    end else if (snap_rd_load) begin
      snap_rd_data <= read_data;
    end
  end

  // ROTATION UNITS
  localparam int COLUMNS0 = columns(N_ROT, 0);
  localparam int COLUMNS1 = columns(N_ROT, 1);

  logic [COLUMNS0*52-1:0] row_input0;
  logic [COLUMNS1*52-1:0] row_input1;

  for (genvar p = 0; p < COLUMNS0; p++) begin : g_input0
    assign row_input0[52*p +: 52] = update_x[52*input_element(N_ROT, 0, p) +: 52];
  end

  for (genvar p = 0; p < COLUMNS1; p++) begin : g_input1
    assign row_input1[52*p +: 52] = update_x[52*input_element(N_ROT, 1, p) +: 52];
  end

  rot_unit #(
    .ENTRIES(entries(N_ROT, 0)),
    .COLUMNS(COLUMNS0),
    .B_DELAY(b_delay(N_ROT)),
    .C_GAP(C_GAP)
  ) u_rot0 (
    .clk(clk),
    .kind(unit_kind[1:0]),
    .source(unit_source[4:0]),
    .directions(directions[19:0]),
    .row_input(row_input0),
    .scaled_re(scaled_re),
    .scaled_im(scaled_im),
    .xbuf_write(xbuf_write[0]),
    .xbuf_entry(xbuf_entry[4:0]),
    .feed_sel(feed_sel[4:0]),
    .feed(feeds[51:0]),
    .result(results[51:0])
  );

  rot_unit #(
    .ENTRIES(entries(N_ROT, 1)),
    .COLUMNS(COLUMNS1),
    .B_DELAY(b_delay(N_ROT)),
    .C_GAP(C_GAP)
  ) u_rot1 (
    .clk(clk),
    .kind(unit_kind[3:2]),
    .source(unit_source[9:5]),
    .directions(directions[39:20]),
    .row_input(row_input1),
    .scaled_re(scaled_re),
    .scaled_im(scaled_im),
    .xbuf_write(xbuf_write[1]),
    .xbuf_entry(xbuf_entry[9:5]),
    .feed_sel(feed_sel[9:5]),
    .feed(feeds[103:52]),
    .result(results[103:52])
  );

  if (N_ROT == 3) begin : g_rot2
    localparam int COLUMNS2 = columns(N_ROT, 2);

    logic [COLUMNS2*52-1:0] row_input2;

    for (genvar p = 0; p < COLUMNS2; p++) begin : g_input2
      assign row_input2[52*p +: 52] = update_x[52*input_element(N_ROT, 2, p) +: 52];
    end

    rot_unit #(
      .ENTRIES(entries(N_ROT, 2)),
      .COLUMNS(COLUMNS2),
      .B_DELAY(b_delay(N_ROT)),
      .C_GAP(C_GAP)
    ) u_rot2 (
      .clk(clk),
      .kind(unit_kind[5:4]),
      .source(unit_source[14:10]),
      .directions(directions[59:40]),
      .row_input(row_input2),
      .scaled_re(scaled_re),
      .scaled_im(scaled_im),
      .xbuf_write(xbuf_write[2]),
      .xbuf_entry(xbuf_entry[14:10]),
      .feed_sel(feed_sel[14:10]),
      .feed(feeds[155:104]),
      .result(results[155:104])
    );
  end

endmodule
