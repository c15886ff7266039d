# CLOCKS

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE

if {$iqc_mode eq "shift"} {
  # Scan shift: scan_en and test_mode are held high by the tester.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {[info exists iqc_scan_en_free] && $iqc_scan_en_free} {
  # The flow's constraints (iqc_flow.sdc): test_mode low, scan_en left free,
  # so that the flow buffers the scan enable net and repairs hold on the
  # shift paths. Sign-off's modes hold both.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Functional modes: the SoC holds scan_en and test_mode low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

if {$iqc_mode eq "func_estoff"} {
  # Estimator off. The estimator clock is left running through its gate,
  # because a case value on the gate would leave every estimator register
  # unclocked and its endpoints unconstrained. The clamps are held on instead,
  # so no estimator path reaches an always-on endpoint, and the always-on
  # timing is that of a stopped estimator.
  set clamps_low [get_cells -filter "ref_name =~ AND2*" u_iso/*]
  set clamps_high [get_cells -filter "ref_name =~ OR2*" u_iso/*]

  # AND clamps: B is the pass input, low while the clamps are on.
  set_case_analysis 0 [get_pins -of_objects $clamps_low -filter "lib_pin_name == B"]

  # OR clamp (idle): B is the clamp input, high while the clamps are on.
  set_case_analysis 1 [get_pins -of_objects $clamps_high -filter "lib_pin_name == B"]
}

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% at both corners.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORTS

set tx_inputs [get_ports {tx0_in_* tx1_in_*}]
set tx_outputs [get_ports {tx0_out_* tx1_out_*}]
set lb_inputs [get_ports {lb_iq* lb_stb lb_chain}]
set ring_inputs [get_ports {ring_in_* pwr_req}]
set ring_outputs [get_ports {ring_out_* pwr_ack}]

# Chain 0 holds the clk_ring flops, so its two ports are timed against
# clk_ring and the other chains' ports against clk_core.
set ring_scan_inputs [get_ports {scan_in[0]}]
set ring_scan_outputs [get_ports {scan_out[0]}]
set scan_inputs {}
set test_outputs {}
for {set chain 1} {$chain < 32} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend test_outputs [get_ports "scan_out\[$chain\]"]
}
set test_inputs [concat [get_ports {scan_en test_mode}] $scan_inputs]

# PORT DRIVERS AND LOADS
# Every input, clocks and resets included, is driven by the SoC's buffer.

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock edge before.

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk_core]
set ring_ref [at_mean_arrival clk_ring]

# TX, LOOPBACK AND TEST PORTS (clk_core)

if {$iqc_mode eq "shift"} {
  set_input_delay {*}$core_ref -min 0 [concat $tx_inputs $lb_inputs $test_inputs]
  set_input_delay {*}$core_ref -max 4000 [concat $tx_inputs $lb_inputs $test_inputs]
  set_output_delay {*}$core_ref -min 0 [concat $tx_outputs $test_outputs]
  set_output_delay {*}$core_ref -max 4000 [concat $tx_outputs $test_outputs]
} else {
  set_input_delay {*}$core_ref -min 0 [concat $tx_inputs $lb_inputs]
  set_input_delay {*}$core_ref -max 410 $tx_inputs
  set_input_delay {*}$core_ref -max 510 $lb_inputs
  set_output_delay {*}$core_ref -min 0 $tx_outputs
  set_output_delay {*}$core_ref -max 460 $tx_outputs

  # The chains carry test data only in shift, where these ports have their
  # budgets. In the functional modes the SoC holds scan_in and reads no scan
  # output, so they get a nominal 100 ps: the stitched paths stay timed
  # within the period, with their hold checks.
  set_input_delay {*}$core_ref -min 0 $scan_inputs
  set_input_delay {*}$core_ref -max 100 $scan_inputs
  set_output_delay {*}$core_ref -min 0 $test_outputs
  set_output_delay {*}$core_ref -max 100 $test_outputs

  # In the flow's constraints scan_en is free, and gets the same nominal
  # budget, so that its buffer tree is timed.
  if {[info exists iqc_scan_en_free] && $iqc_scan_en_free} {
    set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
    set_input_delay {*}$core_ref -max 100 [get_ports scan_en]
  }
}

# RING AND POWER HANDSHAKE (clk_ring)

set_input_delay {*}$ring_ref -min 0 $ring_inputs
set_input_delay {*}$ring_ref -max 4000 $ring_inputs
set_output_delay {*}$ring_ref -min 0 $ring_outputs
set_output_delay {*}$ring_ref -max 4000 $ring_outputs

# The clk_ring chain's ports, with the shift budget in shift and the nominal
# 100 ps in the functional modes, as for the other chains.
set ring_scan_budget [expr {$iqc_mode eq "shift" ? 4000 : 100}]
set_input_delay {*}$ring_ref -min 0 $ring_scan_inputs
set_input_delay {*}$ring_ref -max $ring_scan_budget $ring_scan_inputs
set_output_delay {*}$ring_ref -min 0 $ring_scan_outputs
set_output_delay {*}$ring_ref -max $ring_scan_budget $ring_scan_outputs

# RESETS
# rst_core_n and rst_ring_n are asserted asynchronously and released through
# a synchronizer in each domain, so they have no input delay.

set reset_inputs [get_ports {rst_core_n rst_ring_n}]

# The resets reach only the synchronizers' asynchronous pins. Their arrival
# is bounded to 1 ns so that assertion reaches every synchronizer in the same
# cycle.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# Hold is not checked on the resets, because the synchronizers release them
# on their own clock whatever the arrival.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# clk_core and clk_ring are asynchronous. Every path between them ends in a
# two-flop synchronizer (power request and acknowledge, the core reset in
# clk_ring, the register request and acknowledge) or in address and data that
# the four-phase register handshake holds stable until the far side has seen
# the synchronized request.

# Ring to core: bounded to 1 ns so that held data settles well within the
# two cycles of the request's synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Ring to core: no hold check, because the core samples held data only after
# the synchronized request.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring: bounded to 1 ns so that read data and the acknowledge settle
# well within the two cycles of the acknowledge's synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Core to ring: no hold check, because the ring samples held data only after
# the synchronized acknowledge.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Flow constraints only (scan_en free): the scan enable reaches the clk_ring
# scan flops too. It is no part of the register handshake that the 1000 ps
# core-to-ring bound serves; the tester changes it only between shift and
# capture, so it gets the 4000 ps budget of the test ports in shift. Sign-off
# holds scan_en in every mode and never times this path.
if {[info exists iqc_scan_en_free] && $iqc_scan_en_free} {
  set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_ring]
}
