// Stand-in for the QR-RLS array in the estimator unit benches, with a snapshot port fed by the testbench.
module qr_array #(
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

  localparam int U = (N_ROT == 3) ? 40 : 56;

  int unsigned read_latency = 6;        // set by the testbench
  int unsigned ready_frames = 16;
  logic [51:0] cells [36];

  int unsigned phase;
  int unsigned init_count;
  int unsigned frames_left;
  logic        armed;
  logic        armed_chain;
  logic        captured;
  int unsigned read_left;
  logic [5:0]  read_index;

  assign busy = armed || captured || (read_left != 0);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 0;
      init_count <= 0;
      init_done <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      if (init_count < 130) begin
        init_count <= init_count + 1;
      end else begin
        init_done <= 1'b1;
      end
      phase <= (phase == U - 1) ? 0 : phase + 1;
      frame_start <= (phase == U - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      captured <= 1'b0;
      snap_ready <= 1'b0;
      frames_left <= 0;
    end else begin
      snap_ready <= 1'b0;
      if (snap_req) begin
        assert (!frame_start) else $error("snap_req in a frame_start cycle");
        assert (!armed && !captured) else $error("second snapshot while one is live");
        armed <= 1'b1;
        armed_chain <= snap_chain;
      end
      if (snap_cancel) begin
        armed <= 1'b0;
      end
      if (armed && frame_start && upd_valid && (upd_chain == armed_chain)) begin
        armed <= 1'b0;
        captured <= 1'b1;
        frames_left <= ready_frames;
      end
      if (captured && frame_start) begin
        if (frames_left == 1) begin
          captured <= 1'b0;
          snap_ready <= 1'b1;
        end
        frames_left <= frames_left - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_left <= 0;
      snap_rd_valid <= 1'b0;
    end else begin
      snap_rd_valid <= 1'b0;
      if (snap_rd_req) begin
        assert (read_left == 0) else $error("second outstanding snapshot read");
        read_left <= read_latency;
        read_index <= snap_rd_index;
      end else if (read_left == 1) begin
        read_left <= 0;
        snap_rd_valid <= 1'b1;
        snap_rd_data <= cells[read_index];
      end else if (read_left != 0) begin
        read_left <= read_left - 1;
      end
    end
  end

endmodule
