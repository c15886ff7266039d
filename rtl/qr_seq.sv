// Frame sequencer of the QR-RLS array: initialization, update tags, schedule tables and snapshot control.
module qr_seq
  import qr_sched_pkg::*;
#(
  parameter int N_ROT = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  output logic                 init_done,
  output logic                 init,
  output logic                 frame_start,
  input  logic                 upd_valid,
  input  logic                 upd_chain,
  input  logic                 snap_req,
  input  logic                 snap_chain,
  input  logic                 snap_cancel,
  output logic                 snap_ready,
  input  logic                 snap_rd_req,
  input  logic [5:0]           snap_rd_index,
  output logic                 snap_rd_load,
  output logic                 snap_rd_valid,
  output logic                 busy,
  output logic [1:0]           bnd_kind,
  output logic [1:0]           bnd_source,
  output logic [2:0]           rii_read_row,
  output logic                 rii_read_chain,
  output logic                 rii_write,
  output logic [2:0]           rii_write_row,
  output logic                 rii_write_chain,
  output logic                 rii_write_snap,
  output logic                 dir_write,
  output logic [3:0]           dir_write_sel,
  output logic [N_ROT*4-1:0]   dir_sel,
  output logic [N_ROT*2-1:0]   unit_kind,
  output logic [N_ROT*5-1:0]   unit_source,
  output logic [N_ROT-1:0]     xbuf_write,
  output logic [N_ROT*5-1:0]   xbuf_entry,
  output logic [N_ROT*5-1:0]   feed_sel,
  output logic                 read_en,
  output logic [6:0]           read_addr,
  output logic [1:0]           write_kind,
  output logic [1:0]           write_unit,
  output logic [6:0]           write_addr,
  output logic                 write_push,
  output logic [5:0]           push_cell,
  input  logic                 copied
);

  localparam int FRAME = frame_cycles(N_ROT);
  localparam int TAGS = tag_depth(N_ROT);

  // FRAME COUNTER AND INITIALIZATION
  logic [5:0] cycle;
  logic [5:0] next_cycle;
  logic [7:0] clear_count;
  logic       last_clear;

  assign last_clear = clear_count == 8'd128;
  assign next_cycle = !init_done || cycle == 6'(FRAME - 1) ? 6'd0 : cycle + 6'd1;
  assign frame_start = init_done && cycle == 6'd0;
  assign init = !init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
      clear_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_count <= clear_count + 8'd1;
      init_done <= last_clear;
    end else begin
      cycle <= next_cycle;
    end
  end

  // UPDATE TAGS
  // Entry e describes the update that entered e frames ago. The register
  // shifts at the end of cycle 0, and the tables give indices for lookups
  // made one cycle before use.
  logic [TAGS-1:0] tag_valid;
  logic [TAGS-1:0] tag_chain;
  logic [TAGS-1:0] tag_snap;
  logic            armed;
  logic            armed_chain;
  logic            capturing;
  logic            hit;
  logic [5:0]      copies;

  assign hit = armed && upd_valid && upd_chain == armed_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_chain <= '0;
      tag_snap <= '0;
    end else if (frame_start) begin
      tag_valid <= {tag_valid[TAGS-2:0], upd_valid};
      tag_chain <= {tag_chain[TAGS-2:0], upd_chain};
      tag_snap <= {tag_snap[TAGS-2:0], hit};
    end
  end

  // SNAPSHOT CAPTURE
  // A request while a capture is in progress, or in the cycle that starts
  // one, is ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      armed_chain <= 1'b0;
      capturing <= 1'b0;
      copies <= '0;
      snap_ready <= 1'b0;
    end else begin
      snap_ready <= 1'b0;
      if (frame_start && hit) begin
        armed <= 1'b0;
        capturing <= 1'b1;
        copies <= '0;
      end else if (snap_cancel) begin
        armed <= 1'b0;
      end else if (snap_req && !capturing) begin
        armed <= 1'b1;
        armed_chain <= snap_chain;
      end
      if (copied) begin
        copies <= copies + 6'd1;
        if (copies == 6'd35) begin
          capturing <= 1'b0;
          snap_ready <= 1'b1;
        end
      end
    end
  end

  // SCHEDULE LOOKUP
  slot_t slot;

  if (N_ROT == 3) begin : g_three
    assign slot = SLOTS_3[next_cycle];
  end else begin : g_two
    assign slot = SLOTS_2[next_cycle];
  end

  // SNAPSHOT READS
  logic       read_pending;
  logic [5:0] read_index;
  logic       snapshot_read;
  logic [2:0] read_flight;

  assign snapshot_read = init_done && !slot.read_valid[0] && read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_index <= '0;
      read_flight <= '0;
      snap_rd_valid <= 1'b0;
    end else begin
      if (snap_rd_req) begin
        read_pending <= 1'b1;
        read_index <= snap_rd_index;
      end else if (snapshot_read) begin
        read_pending <= 1'b0;
      end
      read_flight <= {read_flight[1:0], snapshot_read};
      snap_rd_valid <= read_flight[2];
    end
  end

  assign snap_rd_load = read_flight[2];

  // CONTROLS
  always_ff @(posedge clk) begin
    if (rst || !init_done && !last_clear) begin
      bnd_kind <= '0;
      rii_write <= 1'b0;
      dir_write <= 1'b0;
      unit_kind <= '0;
      xbuf_write <= '0;
      read_en <= 1'b0;
      write_push <= 1'b0;
    end else begin
      bnd_kind <= slot.bnd_kind;
      rii_write <= slot.rii_write[0] && tag_valid[slot.rii_write_tag];
      dir_write <= slot.dir_write[0];
      for (int u = 0; u < N_ROT; u++) begin
        unit_kind[2*u +: 2] <= slot.unit_kind[u];
        xbuf_write[u] <= slot.unit_xbuf_write[u][0];
      end
      read_en <= slot.read_valid[0] && tag_valid[slot.read_tag] || snapshot_read;
      write_push <= slot.write_valid[0] && tag_valid[slot.write_tag] && tag_snap[slot.write_tag];
    end
  end

  always_ff @(posedge clk) begin
    bnd_source <= slot.bnd_source;
    rii_read_row <= slot.rii_read_row;
    rii_read_chain <= tag_chain[slot.rii_read_tag];
    rii_write_row <= slot.rii_write_row;
    rii_write_chain <= tag_chain[slot.rii_write_tag];
    rii_write_snap <= tag_snap[slot.rii_write_tag];
    dir_write_sel <= slot.dir_write_sel;
    for (int u = 0; u < N_ROT; u++) begin
      dir_sel[4*u +: 4] <= slot.unit_dir_sel[u];
      unit_source[5*u +: 5] <= slot.unit_source[u];
      xbuf_entry[5*u +: 5] <= slot.unit_xbuf_entry[u];
      feed_sel[5*u +: 5] <= slot.unit_feed[u];
    end
    write_unit <= slot.write_unit;
    push_cell <= slot.write_cell;
    if (snapshot_read) begin
      read_addr <= read_index < 6'd28 ? 7'(read_index) + 7'd36 : 7'(read_index) + 7'd72;
    end else begin
      read_addr <= {tag_chain[slot.read_tag], slot.read_cell};
    end
  end

  // R STORE WRITE PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_kind <= '0;
      write_addr <= '0;
    end else if (!init_done && !last_clear) begin
      write_kind <= 2'd2;
      write_addr <= clear_count[6:0];
    end else if (!slot.write_valid[0]) begin
      write_kind <= 2'd3;
    end else begin
      write_kind <= tag_valid[slot.write_tag] ? 2'd1 : 2'd0;
      write_addr <= {tag_chain[slot.write_tag], slot.write_cell};
    end
  end

  assign busy = |tag_valid || capturing || read_pending || |read_flight || snap_rd_valid;

endmodule
