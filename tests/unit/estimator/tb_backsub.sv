// Testbench of the back-substitution, discard rules and coefficient load against the model.
module tb_backsub #(
  parameter int N_ROT = 3
);

  logic clk = 1'b0;
  always #1 clk = ~clk;

  localparam int U = (N_ROT == 3) ? 40 : 56;

  logic         rst;
  logic         stop;
  logic         cfg_chain;
  logic [15:0]  cfg_bs_period;
  logic [2:0]   cfg_bs_alpha;
  logic [25:0]  cfg_rii_floor;
  logic [71:0]  cfg_c_tap;
  logic [71:0]  cfg_c_dc;
  logic [1:0]   coef_cfg_wr;
  logic [1:0]   broken;
  logic         init_done;
  logic         frame_start;
  logic         snap_req;
  logic         snap_chain;
  logic         snap_cancel;
  logic         coef_lock;
  logic         coef_ready;
  logic         snap_ready;
  logic [207:0] snap_rii;
  logic         snap_rd_req;
  logic [5:0]   snap_rd_index;
  logic         snap_rd_valid;
  logic [51:0]  snap_rd_data;
  logic         qr_busy;
  logic [35:0]  coef_rd_data;
  logic         coef_rd_chain;
  logic [2:0]   coef_rd_index;
  logic         coef_wr_valid;
  logic         coef_wr_chain;
  logic [2:0]   coef_wr_index;
  logic [35:0]  coef_wr_data;
  logic         coef_swap;
  logic         coef_swap_chain;
  logic [6:0]   ev;
  logic         busy;

  qr_array #(.N_ROT(N_ROT)) u_qr (
    .clk(clk), .rst(rst), .cfg_sqrt_lambda(18'd0), .cfg_rii_init(26'd0), .init_done(init_done),
    .frame_start(frame_start), .upd_valid(1'b1), .upd_chain(cfg_chain), .upd_x(468'd0),
    .snap_req(snap_req), .snap_chain(snap_chain), .snap_cancel(snap_cancel), .snap_ready(snap_ready),
    .snap_rii(snap_rii), .snap_rd_req(snap_rd_req), .snap_rd_index(snap_rd_index), .snap_rd_valid(snap_rd_valid),
    .snap_rd_data(snap_rd_data), .busy(qr_busy)
  );

  backsub u_bs (
    .clk(clk), .rst(rst), .stop(stop), .init_done(init_done), .cfg_chain(cfg_chain), .cfg_bs_enable(1'b1),
    .cfg_bs_period(cfg_bs_period), .cfg_bs_alpha(cfg_bs_alpha), .cfg_rii_floor(cfg_rii_floor),
    .cfg_c_tap(cfg_c_tap), .cfg_c_dc(cfg_c_dc), .coef_cfg_wr(coef_cfg_wr), .broken(broken), .frozen(1'b0),
    .frame_start(frame_start), .upd_valid(1'b1), .upd_chain(cfg_chain), .snap_req(snap_req),
    .snap_chain(snap_chain), .snap_cancel(snap_cancel), .snap_ready(snap_ready), .snap_rii(snap_rii),
    .snap_rd_req(snap_rd_req), .coef_ready(coef_ready), .coef_lock(coef_lock),
    .snap_rd_index(snap_rd_index), .snap_rd_valid(snap_rd_valid), .snap_rd_data(snap_rd_data),
    .coef_rd_data(coef_rd_data), .coef_rd_chain(coef_rd_chain), .coef_rd_index(coef_rd_index),
    .coef_wr_valid(coef_wr_valid), .coef_wr_chain(coef_wr_chain), .coef_wr_index(coef_wr_index),
    .coef_wr_data(coef_wr_data), .coef_swap(coef_swap), .coef_swap_chain(coef_swap_chain),
    .ev_floor(ev[0]), .ev_break(ev[1]), .ev_reciprocal(ev[2]), .ev_coef(ev[3]), .ev_load_saturated(ev[4]),
    .ev_solution_saturated(ev[5]), .ev_load_done(ev[6]), .busy(busy)
  );

  // ACTIVE BANK OF THE CORRECTOR
  logic [35:0] active [2][8];

  always_ff @(posedge clk) begin
    coef_rd_data <= active[coef_rd_chain][coef_rd_index];
    coef_ready <= coef_lock;
  end

  localparam int CASE_WORDS = 7 + 8 + 36 + 8 + 8 + 2;

  // Event bit of each discard status: floor, reciprocal, coefficient change, break.
  int event_of [5] = '{0, 0, 2, 3, 1};

  logic [51:0] words [4096];
  string       path;
  int          latency;
  int          passed;
  int          failed;

  initial begin
    if (!$value$plusargs("case=%s", path)) begin
      $display("RESULT backsub passed=0 failed=1 (no case given)");
      $finish;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 6;
    end
    $readmemh(path, words);
    passed = 0;
    failed = 0;
    u_qr.read_latency = latency;
    for (int n = 0; n < int'(words[0]); n++) begin
      int          base;
      int          status;
      int          action;
      int          chain;
      int          writes;
      int          swaps;
      int          counts [7];
      int          cycle;
      int          request_cycle;
      int          swap_cycle;
      int          acted;
      logic [35:0] written [8];
      logic [7:0]  written_mask;
      logic        ok;
      string       why;

      base = 1 + n * CASE_WORDS;
      status = int'(words[base]);
      action = int'(words[base + 1]);
      chain = int'(words[base + 2]);

      // SETUP
      rst = 1'b1;
      stop = 1'b0;
      coef_cfg_wr = 2'b00;
      broken = 2'b00;
      cfg_chain = chain[0];
      cfg_bs_period = 16'd32;
      cfg_rii_floor = words[base + 3][25:0];
      cfg_bs_alpha = words[base + 4][2:0];
      cfg_c_tap = '0;
      cfg_c_dc = '0;
      cfg_c_tap[36*chain +: 36] = words[base + 5][35:0];
      cfg_c_dc[36*chain +: 36] = words[base + 6][35:0];
      cfg_c_tap[36*(1-chain) +: 36] = 36'h123456789;
      cfg_c_dc[36*(1-chain) +: 36] = 36'h987654321;
      for (int i = 0; i < 8; i++) begin
        snap_rii[26*i +: 26] = words[base + 7 + i][25:0];
        active[chain][i] = words[base + 51 + i][35:0];
        active[1-chain][i] = 36'h0;
      end
      for (int s = 0; s < 36; s++) begin
        u_qr.cells[s] = words[base + 15 + s];
      end
      repeat (4) @(negedge clk);
      rst = 1'b0;

      // RUN
      writes = 0;
      swaps = 0;
      written_mask = 8'd0;
      for (int k = 0; k < 7; k++) begin
        counts[k] = 0;
      end
      request_cycle = -1;
      swap_cycle = -1;
      acted = 0;
      ok = 1'b1;
      why = "";
      cycle = 0;
      while (cycle < 200 * U) begin
        @(negedge clk);
        cycle++;
        coef_cfg_wr = 2'b00;
        broken = 2'b00;
        stop = 1'b0;
        if (snap_req && (request_cycle < 0)) begin
          request_cycle = cycle;
        end
        if ((action == 6) && (cycle == request_cycle + 1)) begin
          broken[chain] = 1'b1;
        end
        if ((request_cycle >= 0) && !acted) begin
          if ((action == 1) && (cycle == request_cycle + 8 * U)) begin
            coef_cfg_wr[chain] = 1'b1;
            acted = 1;
          end
          if ((action == 3) && (cycle == request_cycle + 9 * U)) begin
            broken[chain] = 1'b1;
            acted = 1;
          end
          if ((action == 6) && (cycle == request_cycle + 9 * U)) begin
            broken[1-chain] = 1'b1;
            coef_cfg_wr[1-chain] = 1'b1;
            acted = 1;
          end
          if ((action == 2) && snap_rd_req && (snap_rd_index == 6'd20)) begin
            coef_cfg_wr[chain] = 1'b1;
            acted = 1;
          end
          if ((action == 4) && (writes == 3)) begin
            stop = 1'b1;
            acted = 1;
          end
          if ((action == 5) && (writes == 3)) begin
            coef_cfg_wr[chain] = 1'b1;
            acted = 1;
          end
        end
        if (coef_wr_valid) begin
          writes++;
          written[coef_wr_index] = coef_wr_data;
          written_mask[coef_wr_index] = 1'b1;
          if (coef_wr_chain != chain[0]) begin
            ok = 1'b0;
            why = "write to the wrong chain";
          end
        end
        if (coef_swap) begin
          swaps++;
          swap_cycle = cycle;
          if (coef_swap_chain != chain[0]) begin
            ok = 1'b0;
            why = "swap of the wrong chain";
          end
        end
        for (int k = 0; k < 7; k++) begin
          if (ev[k]) begin
            counts[k]++;
          end
        end
        if ((request_cycle >= 0) && !busy && (cycle > request_cycle + 2)) begin
          break;
        end
      end

      // CHECK
      if (request_cycle < 0) begin
        ok = 1'b0;
        why = "no snapshot request";
      end else if (busy) begin
        ok = 1'b0;
        why = "still busy";
      end
      case (status)
        0: begin
          if ((swaps != 1) || (writes != 8) || (written_mask != 8'hFF) || (counts[6] != 1)) begin
            ok = 1'b0;
            why = "load incomplete";
          end
          for (int i = 0; i < 8; i++) begin
            if (written[i] != words[base + 59 + i][35:0]) begin
              ok = 1'b0;
              why = $sformatf("coefficient %0d got %h expected %h", i, written[i], words[base + 59 + i][35:0]);
            end
          end
          if ((counts[5] != 0) != (words[base + 67] != 0)) begin
            ok = 1'b0;
            why = "solution saturation event";
          end
          if (counts[4] != $countones(words[base + 68][7:0])) begin
            ok = 1'b0;
            why = "load saturation events";
          end
          if ((counts[0] + counts[1] + counts[2] + counts[3]) != 0) begin
            ok = 1'b0;
            why = "discard event on a good snapshot";
          end
        end
        1, 2, 3, 4: begin
          if ((swaps != 0) || (counts[6] != 0)) begin
            ok = 1'b0;
            why = "swap after a discard";
          end
          if ((counts[event_of[status]] != 1) || ((counts[0] + counts[1] + counts[2] + counts[3]) != 1)) begin
            ok = 1'b0;
            why = "wrong discard event";
          end
          if ((status != 3) && (writes != 0)) begin
            ok = 1'b0;
            why = "write after a discard";
          end
          if ((action == 5) && (writes != 3)) begin
            ok = 1'b0;
            why = "load went on after the change";
          end
        end
        default: begin
          if ((swaps != 0) || (writes != 3) || ((counts[0] + counts[1] + counts[2] + counts[3] + counts[6]) != 0)) begin
            ok = 1'b0;
            why = "load went on after stop";
          end
        end
      endcase
      if (ok) begin
        passed++;
      end else begin
        failed++;
        $display("mismatch: case %0d: %s", n, why);
      end
      if (swap_cycle >= 0) begin
        $display("case %0d: swap %0d cycles after the request (%0d frames)", n, swap_cycle - request_cycle, (swap_cycle - request_cycle + U - 1) / U);
      end
    end
    $display("RESULT %s passed=%0d failed=%0d", path, passed, failed);
    $finish;
  end

endmodule
