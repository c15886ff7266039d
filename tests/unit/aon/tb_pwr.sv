`timescale 1ps/1ps
module tb_pwr;

  logic       clk = 1'b0;
  logic       clk_ring = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_async;
  logic       rst = 1'b1;
  logic       rst_ring_core;
  logic       test_mode = 1'b0;
  logic       pwr_req = 1'b0;
  logic       pwr_ack;
  logic       est_clk_en;
  logic       est_rst;
  logic       iso_en;
  logic       stop;
  logic [1:0] state;

  always #509 clk = !clk;
  always #5000 clk_ring = !clk_ring;

  // Resets as the top builds them.
  reset_sync u_rst_core (.clk(clk), .rst_n(rst_core_n), .rst(rst_async));
  reset_sync u_rst_core_ring (.clk(clk_ring), .rst_n(rst_core_n), .rst(rst_ring_core));

  always_ff @(posedge clk) begin
    rst <= rst_async;
  end

  pwr_ctrl dut (
    .clk(clk),
    .rst(rst),
    .rst_async(rst_async),
    .clk_ring(clk_ring),
    .rst_ring_core(rst_ring_core),
    .test_mode(test_mode),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack),
    .est_clk_en(est_clk_en),
    .est_rst(est_rst),
    .iso_en(iso_en),
    .stop(stop),
    .state(state)
  );

  int errors = 0;
  int checks = 0;
  int sequences_up = 0;
  int sequences_down = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      $display("ERROR %0t: %s", $time, what);
      errors++;
    end
  endtask

  // EDGE LOG
  // Core edge numbers of the last change of every output.
  int  edge_count = 0;
  int  t_clk_on;
  int  t_clk_off;
  int  t_rst_off;
  int  t_rst_on;
  int  t_iso_off;
  int  t_iso_on;
  int  t_ack_on;
  int  t_ack_off;
  int  t_stop_on;
  int  t_stop_off;
  int  t_req_core_on;
  int  t_req_core_off;
  logic prev_clk_en;
  logic prev_est_rst;
  logic prev_iso;
  logic prev_ack;
  logic prev_stop;
  logic prev_req_core;

  always @(posedge clk) begin
    edge_count++;
    #1;
    if (est_clk_en && !prev_clk_en) t_clk_on = edge_count;
    if (!est_clk_en && prev_clk_en) t_clk_off = edge_count;
    if (!est_rst && prev_est_rst) t_rst_off = edge_count;
    if (est_rst && !prev_est_rst) t_rst_on = edge_count;
    if (!iso_en && prev_iso) t_iso_off = edge_count;
    if (iso_en && !prev_iso) t_iso_on = edge_count;
    if (dut.ack_core && !prev_ack) t_ack_on = edge_count;
    if (!dut.ack_core && prev_ack) t_ack_off = edge_count;
    if (stop && !prev_stop) t_stop_on = edge_count;
    if (!stop && prev_stop) t_stop_off = edge_count;
    if (dut.req_core && !prev_req_core) t_req_core_on = edge_count;
    if (!dut.req_core && prev_req_core) t_req_core_off = edge_count;
    prev_clk_en = est_clk_en;
    prev_est_rst = est_rst;
    prev_iso = iso_en;
    prev_ack = dut.ack_core;
    prev_stop = stop;
    prev_req_core = dut.req_core;
  end

  // The clamps must be on whenever the pin says the estimator is off.
  always @(negedge pwr_ack) begin
    #1;
    check(iso_en || test_mode, "pwr_ack fell with the clamps off");
  end

  // SEQUENCE CHECKS
  // A deferred sequence starts on the edge after the previous one ended.
  task automatic check_up(input string label, input bit deferred = 0);
    if (deferred) check(t_clk_on == t_ack_off + 1, $sformatf("%s: clock on %0d cycles after power-down ended", label, t_clk_on - t_ack_off));
    else check(t_clk_on == t_req_core_on + 1, $sformatf("%s: clock on %0d cycles after the synchronized request", label, t_clk_on - t_req_core_on));
    check(t_rst_off - t_clk_on == 16, $sformatf("%s: reset released at cycle %0d, expected 16", label, t_rst_off - t_clk_on));
    check(t_iso_off - t_clk_on == 176, $sformatf("%s: clamps released at cycle %0d, expected 176", label, t_iso_off - t_clk_on));
    check(t_ack_on - t_clk_on == 180, $sformatf("%s: ack raised at cycle %0d, expected 180", label, t_ack_on - t_clk_on));
    check(t_stop_off == t_ack_on, $sformatf("%s: stop released at cycle %0d", label, t_stop_off - t_clk_on));
    sequences_up++;
  endtask

  task automatic check_down(input string label, input bit deferred = 0);
    if (deferred) check(t_stop_on == t_ack_on + 1, $sformatf("%s: stop %0d cycles after power-up ended", label, t_stop_on - t_ack_on));
    else check(t_stop_on == t_req_core_off + 1, $sformatf("%s: stop %0d cycles after the synchronized request", label, t_stop_on - t_req_core_off));
    check(t_iso_on - t_stop_on == 4, $sformatf("%s: clamps on at cycle %0d, expected 4", label, t_iso_on - t_stop_on));
    check(t_clk_off - t_stop_on == 8, $sformatf("%s: clock off at cycle %0d, expected 8", label, t_clk_off - t_stop_on));
    check(t_rst_on - t_stop_on == 10, $sformatf("%s: reset at cycle %0d, expected 10", label, t_rst_on - t_stop_on));
    check(t_ack_off - t_stop_on == 12, $sformatf("%s: ack lowered at cycle %0d, expected 12", label, t_ack_off - t_stop_on));
    sequences_down++;
  endtask

  task automatic wait_ack(input logic level, input string label);
    int waited;
    waited = 0;
    while (pwr_ack !== level && waited < 1000) begin
      @(posedge clk_ring);
      waited++;
    end
    check(pwr_ack === level, $sformatf("%s: pwr_ack never reached %b", label, level));
  endtask

  task automatic check_off_outputs(input string label);
    check(iso_en && !est_clk_en && est_rst && stop && state == 2'd0,
          $sformatf("%s: off state expected, got iso %b clk %b rst %b stop %b state %0d", label, iso_en, est_clk_en, est_rst, stop, state));
  endtask

  // Core reset alone, asserted once the controller is in the given state.
  task automatic core_reset_in(input logic [1:0] target, input logic req_after, input string label);
    int waited;
    waited = 0;
    while (state != target && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(state == target, $sformatf("%s: state %0d never reached", label, target));
    repeat ($urandom_range(1, 5)) @(posedge clk);
    #100;
    rst_core_n = 1'b0;
    #20;
    check(iso_en === 1'b1, $sformatf("%s: clamps not on at once", label));
    repeat (3) @(posedge clk);
    #1;
    check_off_outputs(label);
    pwr_req = req_after;
    repeat (3) @(posedge clk_ring);
    #1;
    check(pwr_ack === 1'b0, $sformatf("%s: pwr_ack high in core reset", label));
    #3000;
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    if (!req_after) begin
      repeat (300) @(posedge clk);
      check_off_outputs({label, ", request low"});
    end else begin
      wait_ack(1'b1, label);
      check_up({label, ", power-up after reset"});
    end
  endtask

  initial begin
    prev_clk_en = 1'b0;
    prev_est_rst = 1'b1;
    prev_iso = 1'b1;
    prev_ack = 1'b0;
    prev_stop = 1'b1;
    prev_req_core = 1'b0;
    #20000;
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    check_off_outputs("after reset");

    // Plain power-up and power-down.
    @(negedge clk_ring);
    pwr_req = 1'b1;
    wait_ack(1'b1, "up");
    check_up("up");
    check(state == 2'd2 && !iso_en && est_clk_en && !est_rst && !stop, "on state outputs");
    repeat (20) @(posedge clk);
    @(negedge clk_ring);
    pwr_req = 1'b0;
    wait_ack(1'b0, "down");
    check_down("down");
    check_off_outputs("down");

    // Request falls during power-up: the sequence ends first.
    pwr_req = 1'b1;
    repeat (10) @(posedge clk_ring);
    check(state == 2'd1, "powering up");
    pwr_req = 1'b0;
    wait_ack(1'b1, "up, request dropped");
    check_up("up, request dropped");
    wait_ack(1'b0, "down after dropped request");
    check_down("down after dropped request", 1);

    // Request low for one ring cycle: it rises again while the power-down
    // runs, and the power-up follows when that ends.
    repeat (20) @(posedge clk_ring);
    pwr_req = 1'b1;
    wait_ack(1'b1, "up before drop");
    repeat (5) @(posedge clk_ring);
    @(negedge clk_ring);
    pwr_req = 1'b0;
    @(negedge clk_ring);
    pwr_req = 1'b1;
    wait_ack(1'b0, "down, request raised");
    check_down("down, request raised");
    wait_ack(1'b1, "up after raised request");
    check(t_req_core_on > t_stop_on && t_req_core_on < t_ack_off, "request did not rise during the power-down");
    check_up("up after raised request", 1);

    // Core reset alone in every state.
    core_reset_in(2'd2, 1'b1, "reset when on");
    core_reset_in(2'd2, 1'b0, "reset when on, request dropped");
    pwr_req = 1'b1;
    core_reset_in(2'd1, 1'b1, "reset when powering up");
    pwr_req = 1'b0;
    core_reset_in(2'd3, 1'b0, "reset when powering down");
    core_reset_in(2'd0, 1'b1, "reset when off");

    // Test mode opens the gate and releases clamps and reset.
    test_mode = 1'b1;
    #10;
    check(!iso_en && !est_rst && est_clk_en, "test mode outputs");
    pwr_req = 1'b0;
    wait_ack(1'b0, "down in test mode");
    #10;
    check(!iso_en && !est_rst && est_clk_en, "test mode outputs when off");
    test_mode = 1'b0;
    #10;
    check_off_outputs("test mode left");

    $display("pwr: %0d power-ups, %0d power-downs, %0d checks, %0d errors", sequences_up, sequences_down, checks, errors);
    if (errors == 0) $display("PASS tb_pwr");
    else $display("FAIL tb_pwr");
    $finish;
  end

  initial begin
    #50000000;
    $display("ERROR time-out");
    $display("FAIL tb_pwr");
    $finish;
  end

endmodule
