`timescale 1ns/1ps

module est_off_control;

  `include "est_off_points.svh"

  string mode = "";
  bit armed = 1'b0;
  bit random_mode = 1'b0;
  bit live = 1'b0;                 // the estimator's own outputs reach the clamps
  logic [POINTS-1:0] value;        // clamp inputs while the domain is off
  int hits [POINTS];
  int kind_errors [POINTS];
  int gate_hits = 0;
  longint off_cycles = 0;
  longint stray_edges = 0;         // estimator clock edges with VDD_EST off

  // BOUNDARY NAMES
  // Netlists write the hierarchy below the top with '/' and escape the names, so both are
  // folded into the RTL form. The probe's own name is dropped.
  function automatic string boundary_name(input string path);
    string name = "";
    int start = -1;
    int stop = path.len();
    for (int i = 0; i + 5 <= path.len(); i++)
      if (start < 0 && path.substr(i, i + 4) == ".dut.")
        start = i + 5;
    for (int i = path.len() - 1; i > 0; i--)
      if (stop == path.len() && path[i] == ".")
        stop = i;
    if (start < 0 || stop <= start)
      return "";
    for (int i = start; i < stop; i++) begin
      if (path[i] == "/")
        name = {name, "."};
      else if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    end
    return name;
  endfunction

  function automatic int register_point(input string path, input bit high);
    int index = point_index(boundary_name(path));
    if (index < 0)
      return -1;
    hits[index]++;
    if (point_high(index) != high) begin
      kind_errors[index]++;
      return -1;
    end
    return index;
  endfunction

  function automatic bit register_gate(input string path);
    if (boundary_name(path) != GATE_POINT)
      return 1'b0;
    gate_hits++;
    return 1'b1;
  endfunction

  // ESTIMATOR CLOCK
  // The estimator's reset is synchronous, so its outputs are known again from the first edge of
  // its clock after VDD_EST returns, while the power-up holds the reset. The power-down stops
  // that clock before pwr_ack falls, so an edge while the supply is off is a fault.
  task automatic estimator_edge();
    if (iqc_tb.est_supply) begin
      live = 1'b1;
    end else if (armed && iqc_tb.judge_core) begin
      if (stray_edges == 0)
        iqc_tb.fail("est_off: estimator clock running with VDD_EST off");
      stray_edges++;
    end
  endtask

  // MODE AND VALUES
  // A two-state simulator turns X into a fixed value, so there the unknown run drives each
  // clamp input to the opposite of its clamp value, the value that differs most from a clamp.
  logic unknown_bit = 1'bx;

  initial begin
    int found = 0;
    if ($value$plusargs("est_off=%s", mode)) begin
      if (mode == "x") begin
        for (int i = 0; i < POINTS; i++)
          value[i] = $isunknown(unknown_bit) ? 1'bx : !point_high(i);
      end else if (mode == "random") begin
        random_mode = 1'b1;
        value = {$urandom, $urandom, $urandom};
      end else begin
        iqc_tb.fail($sformatf("+est_off=%s: use x or random", mode));
      end
      armed = 1'b1;

      // Every probe has registered by now.
      #0.1;
      for (int i = 0; i < POINTS; i++) begin
        if (hits[i] == 0)
          iqc_tb.fail($sformatf("est_off: clamp %s not found in the design", point_name(i)));
        else if (hits[i] > 1)
          iqc_tb.fail($sformatf("est_off: clamp %s found %0d times", point_name(i), hits[i]));
        else if (kind_errors[i] > 0)
          iqc_tb.fail($sformatf("est_off: clamp %s is not a clamp to %0d", point_name(i), point_high(i)));
        else
          found++;
      end
      if (gate_hits != 1)
        iqc_tb.fail($sformatf("est_off: estimator clock gate %s found %0d times", GATE_POINT, gate_hits));
      iqc_tb.est_off_points = found;
      if (random_mode)
        $display("INFO est_off: %0d of %0d clamp inputs random while VDD_EST is off", found, POINTS);
      else if ($isunknown(unknown_bit))
        $display("INFO est_off: %0d of %0d clamp inputs unknown while VDD_EST is off", found, POINTS);
      else
        $display("INFO est_off: %0d of %0d clamp inputs at the opposite of their clamp values while VDD_EST is off",
                 found, POINTS);
    end
  end

  always @(negedge iqc_tb.clk_core) begin
    if (random_mode)
      value = {$urandom, $urandom, $urandom};
    if (armed && !live)
      off_cycles++;
  end

  always @(negedge iqc_tb.est_supply)
    live = 1'b0;

  initial begin
    wait (armed && iqc_tb.run_done);
    $display("INFO est_off: clamp inputs driven for %0d core cycles over %0d supply removals, %0d estimator clock edges",
             off_cycles, iqc_tb.supply_removals, stray_edges);
  end

endmodule

bind iqc_tb est_off_control u_est_off();

// CLAMP PROBES
// A released input pin keeps its forced value in Verilator until its driver changes, and a
// constant driver never does. The probe therefore leaves A alone and forces Y for the whole run,
// with the cell's own function of B and of either A or the off-domain value. The force is
// repeated on every change, because Verilator misses some changes on the right-hand side of a
// force to an expression.
`define EST_OFF_CLAMP(CELL, OP, HIGH) \
module est_off_``CELL; \
  int index = -1; \
  logic y; \
  initial index = iqc_tb.u_est_off.register_point($sformatf("%m"), HIGH); \
  always @(CELL.A, CELL.B, iqc_tb.u_est_off.armed, iqc_tb.u_est_off.live, iqc_tb.u_est_off.value) begin \
    if (index >= 0 && iqc_tb.u_est_off.armed) begin \
      y = iqc_tb.u_est_off.live ? (CELL.A OP CELL.B) : (iqc_tb.u_est_off.value[index] OP CELL.B); \
      force CELL.Y = y; \
    end \
  end \
endmodule \
bind CELL est_off_``CELL u_est_off_probe();

`EST_OFF_CLAMP(AND2x2_ASAP7_75t_R, &, 1'b0)
`EST_OFF_CLAMP(AND2x4_ASAP7_75t_R, &, 1'b0)
`EST_OFF_CLAMP(AND2x6_ASAP7_75t_R, &, 1'b0)
`EST_OFF_CLAMP(AND2x2_ASAP7_75t_L, &, 1'b0)
`EST_OFF_CLAMP(AND2x4_ASAP7_75t_L, &, 1'b0)
`EST_OFF_CLAMP(AND2x6_ASAP7_75t_L, &, 1'b0)
`EST_OFF_CLAMP(AND2x2_ASAP7_75t_SL, &, 1'b0)
`EST_OFF_CLAMP(AND2x4_ASAP7_75t_SL, &, 1'b0)
`EST_OFF_CLAMP(AND2x6_ASAP7_75t_SL, &, 1'b0)
`EST_OFF_CLAMP(OR2x2_ASAP7_75t_R, |, 1'b1)
`EST_OFF_CLAMP(OR2x4_ASAP7_75t_R, |, 1'b1)
`EST_OFF_CLAMP(OR2x6_ASAP7_75t_R, |, 1'b1)
`EST_OFF_CLAMP(OR2x2_ASAP7_75t_L, |, 1'b1)
`EST_OFF_CLAMP(OR2x4_ASAP7_75t_L, |, 1'b1)
`EST_OFF_CLAMP(OR2x6_ASAP7_75t_L, |, 1'b1)
`EST_OFF_CLAMP(OR2x2_ASAP7_75t_SL, |, 1'b1)
`EST_OFF_CLAMP(OR2x4_ASAP7_75t_SL, |, 1'b1)
`EST_OFF_CLAMP(OR2x6_ASAP7_75t_SL, |, 1'b1)

// CLOCK GATE PROBE
`define EST_OFF_GATE(CELL) \
module est_off_``CELL; \
  bit estimator = 1'b0; \
  initial estimator = iqc_tb.u_est_off.register_gate($sformatf("%m")); \
  always @(posedge CELL.GCLK) \
    if (estimator) \
      iqc_tb.u_est_off.estimator_edge(); \
endmodule \
bind CELL est_off_``CELL u_est_off_probe();

`EST_OFF_GATE(ICGx1_ASAP7_75t_R)
`EST_OFF_GATE(ICGx2_ASAP7_75t_R)
`EST_OFF_GATE(ICGx3_ASAP7_75t_R)
`EST_OFF_GATE(ICGx1_ASAP7_75t_L)
`EST_OFF_GATE(ICGx2_ASAP7_75t_L)
`EST_OFF_GATE(ICGx3_ASAP7_75t_L)
`EST_OFF_GATE(ICGx1_ASAP7_75t_SL)
`EST_OFF_GATE(ICGx2_ASAP7_75t_SL)
`EST_OFF_GATE(ICGx3_ASAP7_75t_SL)
