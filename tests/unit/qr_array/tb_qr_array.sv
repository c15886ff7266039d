// Unit testbench of qr_array against vectors written by model/gen_qr_cases.py.
module tb_qr_array;

  parameter int N_ROT = 3;
  localparam int FRAME = N_ROT == 3 ? 40 : 56;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_SNAPSHOTS = 16;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [17:0]  cfg_sqrt_lambda;
  logic [25:0]  cfg_rii_init;
  logic         init_done;
  logic         frame_start;
  logic         upd_valid = 1'b0;
  logic         upd_chain = 1'b0;
  logic [467:0] upd_x = '0;
  logic         snap_req = 1'b0;
  logic         snap_chain = 1'b0;
  logic         snap_ready;
  logic [207:0] snap_rii;
  logic         snap_rd_req = 1'b0;
  logic [5:0]   snap_rd_index = '0;
  logic         snap_rd_valid;
  logic [51:0]  snap_rd_data;
  logic         busy;

  always #5 clk = ~clk;

  qr_array #(.N_ROT(N_ROT)) dut (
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
    .snap_cancel(1'b0),
    .snap_ready(snap_ready),
    .snap_rii(snap_rii),
    .snap_rd_req(snap_rd_req),
    .snap_rd_index(snap_rd_index),
    .snap_rd_valid(snap_rd_valid),
    .snap_rd_data(snap_rd_data),
    .busy(busy)
  );

  // VECTORS
  logic [31:0]  config_words [4];
  logic [475:0] frames [MAX_FRAMES];
  logic [51:0]  snap_cells [MAX_SNAPSHOTS*36];
  logic [207:0] snap_rii_expected [MAX_SNAPSHOTS];
  logic [63:0]  final_words [128];
  logic [25:0]  final_rii [16];
  string        path;
  string        NAMES [6] = '{"config.hex", "frames.hex", "snap_cells.hex", "snap_rii.hex", "final_words.hex",
                              "final_rii.hex"};
  int           frame_count;
  int           snapshot_count;

  int passed = 0;
  int failed = 0;
  int reported = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < 20) begin
        $display("mismatch: %s", what);
        reported++;
      end
    end
  endtask

  // FRAME PERIOD
  int since_frame = 0;
  int frame_gaps_bad = 0;
  int frames_seen = 0;

  always @(posedge clk) begin
    if (rst || !init_done) begin
      since_frame <= 0;
      frames_seen <= 0;
    end else if (frame_start) begin
      if (frames_seen > 0 && since_frame != FRAME) begin
        frame_gaps_bad <= frame_gaps_bad + 1;
      end
      frames_seen <= frames_seen + 1;
      since_frame <= 1;
    end else begin
      since_frame <= since_frame + 1;
    end
  end

  // SNAPSHOT CHECKER
  int snapshots_checked = 0;
  int init_cycles = 0;
  int read_latency_worst = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (snap_ready && !rst) begin
        check(snapshots_checked < snapshot_count, "snapshot ready without a capture expected");
        if (snapshots_checked < snapshot_count) begin
          check(snap_rii == snap_rii_expected[snapshots_checked],
                $sformatf("snapshot %0d R_ii %h expected %h", snapshots_checked, snap_rii,
                          snap_rii_expected[snapshots_checked]));
          for (int s = 0; s < 36; s++) begin
            int latency;
            @(negedge clk);
            snap_rd_req = 1'b1;
            snap_rd_index = 6'(s);
            @(negedge clk);
            snap_rd_req = 1'b0;
            latency = 1;
            while (!snap_rd_valid && latency < 4 * FRAME) begin
              @(negedge clk);
              latency++;
            end
            if (latency > read_latency_worst) begin
              read_latency_worst = latency;
            end
            check(latency <= FRAME, $sformatf("snapshot read %0d took %0d cycles", s, latency));
            check(snap_rd_data == snap_cells[36*snapshots_checked + s],
                  $sformatf("snapshot %0d cell %0d: %h expected %h", snapshots_checked, s, snap_rd_data,
                            snap_cells[36*snapshots_checked + s]));
          end
        end
        snapshots_checked++;
      end
    end
  end

  // STIMULUS
  task automatic reset_and_init();
    int cycles;
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    cycles = 0;
    while (!init_done && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    check(init_done, "init_done never rose");
    check(cycles <= 160, $sformatf("initialization took %0d cycles", cycles));
    init_cycles = cycles;
  endtask

  initial begin
    int f;
    int idle_wait;
    if (!$value$plusargs("case=%s", path)) begin
      $display("RESULT no case given passed=0 failed=1");
      $finish;
    end
    foreach (NAMES[k]) begin
      int handle;
      handle = $fopen({path, "/", NAMES[k]}, "r");
      if (handle == 0) begin
        $display("RESULT %s missing passed=0 failed=1", NAMES[k]);
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({path, "/config.hex"}, config_words);
    $readmemh({path, "/frames.hex"}, frames);
    $readmemh({path, "/snap_cells.hex"}, snap_cells);
    $readmemh({path, "/snap_rii.hex"}, snap_rii_expected);
    $readmemh({path, "/final_words.hex"}, final_words);
    $readmemh({path, "/final_rii.hex"}, final_rii);
    cfg_sqrt_lambda = config_words[0][17:0];
    cfg_rii_init = config_words[1][25:0];
    frame_count = int'(config_words[2]);
    snapshot_count = int'(config_words[3]);
    check(frame_count > 0 && frame_count <= MAX_FRAMES, "frame count out of range");

    reset_and_init();

    // one vector line per frame; after a reset the next line goes into the
    // first frame that follows initialization
    f = 0;
    while (f < frame_count) begin
      @(negedge clk);
      if (frame_start) begin
        if (frames[f][472]) begin
          reset_and_init();
        end else begin
          upd_valid = frames[f][469];
          upd_chain = frames[f][468];
          upd_x = frames[f][467:0];
          @(negedge clk);
          upd_valid = 1'b0;
          upd_x = ~upd_x;
          if (frames[f][471]) begin
            snap_req = 1'b1;
            snap_chain = frames[f][470];
            @(negedge clk);
            snap_req = 1'b0;
          end
        end
        f++;
      end
    end

    idle_wait = 0;
    while ((busy || snapshots_checked < snapshot_count) && idle_wait < 200 * FRAME) begin
      @(negedge clk);
      idle_wait++;
    end
    check(!busy, "busy still high after the last update");
    check(snapshots_checked == snapshot_count,
          $sformatf("%0d snapshots checked, %0d expected", snapshots_checked, snapshot_count));
    check(frame_gaps_bad == 0, $sformatf("%0d frames not %0d cycles apart", frame_gaps_bad, FRAME));

    // R store and R_ii against the model
    for (int w = 0; w < 128; w++) begin
      check(dut.u_rstore.u_sram.u_macro.mem[w] == final_words[w],
            $sformatf("word %0d: %h expected %h", w, dut.u_rstore.u_sram.u_macro.mem[w], final_words[w]));
    end
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 8; r++) begin
        check(dut.u_bnd.rii[c][r] == final_rii[8*c + r],
              $sformatf("R_ii chain %0d row %0d: %h expected %h", c, r + 1, dut.u_bnd.rii[c][r], final_rii[8*c + r]));
      end
    end

    $display("snapshot read latency at most %0d cycles, initialization %0d cycles", read_latency_worst, init_cycles);
    $display("RESULT %s N_ROT=%0d passed=%0d failed=%0d", path, N_ROT, passed, failed);
    $finish;
  end

endmodule
