include = ["signoff/iqc.limits.toml", "signoff/bumps.toml"]
design = "design.json"

# About 160,000 cells and nine SRAMs after routing, so every tool gets four
# times its usual time-out.
patience = 4

[files]
synth = "build/flow/results/asap7/iqc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iqc/base/6_final.odb"
gds = "build/flow/results/asap7/iqc/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/iqc_func.sdc"]

[[mode]]
name = "func_estoff"
sdc = ["constraints/iqc_func_estoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_shift.sdc"]

# CLOCK AND RESET PINS
# The SoC drives them with the same buffer as the data pins; the locked
# port entries of the functional modes name only the data pins.

[[timing.port]]
name = "clk_*"
modes = ["func", "func_estoff"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_*"
modes = ["func", "func_estoff"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN PORTS IN THE FUNCTIONAL MODES
# The SoC holds scan_in and reads no scan_out outside shift. The SDC gives
# them a nominal 100 ps there, so that the stitched paths stay timed.

[[timing.port]]
name = "scan_in*"
modes = ["func", "func_estoff"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_estoff"]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# MACROS

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# TEST LOGIC

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional modes hold scan_en and test_mode low"

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_ring are asynchronous ('IQ corrector with QR-RLS
# estimator', section 'Clocks, resets and modes'). Register accesses and the
# power handshake cross by four-phase handshakes ('Interface specification',
# sections 'Ring' and 'Power handshake').

# The crossing search ends at the synchronizers, so it does not see how their
# outputs are used. scripts/reset_loads.tcl checks that each output reaches
# only registered copies.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.meta_reg", "u_rst_core.rst_reg", "u_rst_core_ring.meta_reg", "u_rst_core_ring.rst_reg"]
reason = "asserted asynchronously, released through a two-flop synchronizer in clk_core and another in clk_ring, each followed by a registered copy for its loads ('IQ corrector with QR-RLS estimator', 'Clocks, resets and modes')"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
reason = "asserted asynchronously, released through a two-flop synchronizer in clk_ring ('IQ corrector with QR-RLS estimator', 'Clocks, resets and modes')"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.hs_req_reg", "u_cfg.hs_ack_reg", "u_pwr.req_ring_reg", "u_pwr.ack_core_reg"]
reason = "request and acknowledge of the register access and power handshakes, each a level held until the other side answers, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hs_write_reg", "u_ring.hs_addr[*]_reg", "u_ring.hs_wdata[*]_reg"]
reason = "held by the ring hop while its request is high; clk_core captures them on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.hs_err_reg", "u_cfg.hs_rdata[*]_reg"]
reason = "held by the core while its acknowledge is high; the ring hop takes them on the synchronized acknowledge"

# The peak workload of the specification: both chains at full scale, an
# array update every frame and back-substitution running. The bench prints
# the window, from the first load that reaches chain 0 to the end of its
# vectors, so bring-up and the estimator's power-up stay out of the average.
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# COVERAGE

[[coverage.exclude]]
module = "qr_sched_pkg"
text = ["if (n_rot == 2 && unit == 1 && position == 3) return 2;"]
reason = "qr_array calls input_element only with positions below columns() of each unit, and every such N_ROT, unit and position triple has its own line in the table, so the final return 0 is never reached"

# ESTIMATOR SUPPLY OFF
# The bench again, with tb/est_off.sv driving the estimator's outputs at the clamps while VDD_EST
# is off. It reaches inside the design, which the bench of design.json may not, so it runs here.
[[extra_bench]]
top = "iqc_tb"
files = ["tb/iqc_tb.sv", "tb/est_off.sv"]
inc = ["tb"]
plusargs = ["+test=power +est_off=x", "+test=power +est_off=random", "+test=reset_ring +est_off=x",
            "+test=reset_ring +est_off=random"]
