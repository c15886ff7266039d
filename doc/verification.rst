Verification
============

The top-level testbench ``iqc_tb`` (``tb/iqc_tb.sv``) drives ``iqc`` at its
ports only and judges it against the interface specification and the
reference model. It was written from the specification, without the RTL.
Sign-off builds it with Verilator and runs it once per entry of the bench
plusargs in ``design.json``, and ``+period_ns`` sets the ``clk_core``
period. For the runs with the estimator's supply off, an extra bench adds
probes at the clamps (see "Estimator supply off").

Testbench
---------

``clk_core`` runs at the given period and ``clk_ring`` at 10 ns with a
starting offset of 3.71 ns, so that ring edges sweep the core cycle. Inputs
change on falling edges and outputs are sampled on falling edges, so nothing
in the bench races a rising edge. Both resets are held for 10 ring cycles at
the start, and no output is judged before the resets have acted.

The bench is built from these parts:

* TX drivers. One per chain, 8 cycles apart, from ``tx_mc0.hex`` and
  ``tx_mc1.hex``, zeros or a repeated pair of samples. A gap of whole
  slots, an extra strobe closer than 8 cycles and a one-off longer spacing
  can be asked for.
  Chain 1 runs three cycles behind chain 0.
* Output checker. Every accepted strobe is queued, and each output strobe
  must come exactly 12 cycles after the edge that took its sample. The
  expected value comes from the formula of the interface specification in
  64-bit integers, over a delay line of accepted samples that is zero after
  a core reset. Between samples the output must hold. Where the bank in
  force is ``coef_a`` and the samples so far are the vector prefix, the
  output must also equal ``out_a0.hex`` or ``out_a1.hex``.
* Bank tracking. Each output must equal the result of exactly one bank: the
  one in force, or one that a pending swap may bring. A split sample (taps
  from one bank, DC from the other) matches neither and fails. Loads are
  made predictable by programming ``C_TAP`` and ``C_DC`` to zero. The load
  rule of "Estimator", section "Load", then gives w + floor(-w / 2^alpha)
  whatever the solution, so the bench knows the next bank. In the
  convergence runs the loads are unknown. There an output that follows no
  known bank starts a hold, and the held outputs are judged against
  ``ACTIVE`` once back-substitution has been paused and the bank read twice
  with equal load counts.
* Ring master. Sends 8-byte packets, collects the bytes on ``ring_out``,
  and checks every response: destination 0x00, opcode with bit 7 set and
  bit 6 for an error, the address echoed, data zero on an error and the
  written data on a write.
* Power handshake. ``pwr_req`` is driven on the ring clock. ``pwr_ack`` may
  rise only after a ``pwr_req`` rise or a core reset since its last rise,
  and fall only after a ``pwr_req`` fall or a core reset since its last fall.
* Estimator supply. ``VDD_EST`` is off from the start of a run, is raised
  with every rise of ``pwr_req`` and is removed as soon as ``pwr_ack`` falls
  while ``pwr_req`` is low. A core reset that lowers ``pwr_ack`` with
  ``pwr_req`` high leaves it on. While it is off, ``scan_out[31:9]`` must
  read zero at every falling edge of ``clk_core``, because the ``PD_EST``
  chain ends pass through clamps.
* Analog model, described below.
* Loopback table. In the ``exact`` run the loopback samples come from
  ``exact_lb.hex`` instead of the analog model. Each line names the output
  index n of the calibrated chain, and the sample is driven for the edge 16
  cycles after the TX strobe of n, so it pairs with m = n - 1.

A run may name several tests (``+test=swap,load_swap``), each started from
its own bring-up. A watchdog ends each test after 250 us of simulated time
(750 us for ``load_swap``). A missing vector file, a missing ``+period_ns``
or an unknown or empty test name fails the run at once. Before judging the design the bench checks its own formula against
all 4,096 model outputs.

Analog model
------------

The transmitter and the loopback are modelled per sample index of the
calibrated chain, from the samples that actually left ``tx_out``:

* transmitter output z[n] = s[n] + sum(k = 0..2) a_k conj(s[n-k]) + L, with
  a two-tap image (main tap and a second tap 0.15 of it, 70 degrees away)
  and an LO leakage L;
* loopback y = h * sum(j = 0..7) f_j z[m - D - j], with a complex loop gain h
  and the same eight real taps f_j that the alignment uses (a Hann-windowed
  sinc delayed by 3.37 samples in the convergence runs, a single tap
  elsewhere);
* receiver image and DC, y + k_lb conj(y) + d_lb, then rounding to 16 bits.

A loopback sample driven for edge t belongs to m = n - 1, with n the last
output sample of the chain seen before t, as the interface specification,
section "Loopback", pairs it. One sample goes out every U cycles. U is a
build parameter (56 with two rotation units, 40 with three), so each run
that uses the estimator first sends two loopback samples 40 cycles apart
and reads ``LB_COUNTS``. An overrun means U = 56. The estimator is
programmed as the SoC would, from section "Estimator settings" of the
interface specification. The alignment taps are h f_j in units of 2^-14,
``C_TAP`` is conj(h)/h, ``C_DC`` is 1/(2h), and ``LB_DC`` and ``LB_IMAGE``
equal d_lb and k_lb.

The residual image of a bank is the power of
sum(k) (w_k + a_k) conj(x[n-k]) over the power of x, summed over the 2,048
samples of the chain's vector. The residual leakage is
abs(c + L + sum(k) a_k conj(c)) in full-scale units.

Runs
----

=================  ==========================================================
run                what it checks
=================  ==========================================================
``workload``       Both chains at full-scale multi-carrier for 2,048 samples
                   each, the estimator on chain 0 with one loopback sample
                   every U cycles, back-substitution at B = 32 with alpha
                   2^-7. Chain 1 is checked against ``out_a1`` for all 2,048
                   samples, chain 0 against ``out_a0`` until the first load
                   and then against the predicted banks. Every load must show
                   at the output (bank changes equal ``EST_COUNTS`` loads, one
                   swap may still wait), loads must match UPDATES / 32,
                   ``LB_COUNTS`` (beyond the probe), low-energy count and
                   ``STICKY`` stay zero.
                   The figures below come from this run, and its activity is
                   the power workload.
``reset_core``     Core reset asserted while a write completes, held 2 us
                   with TX, loopback and ring traffic going on. The write and
                   three requests in the reset get error responses at once,
                   ``RING_RESET_ERRS`` (readable during the reset) counts
                   them, a packet for another node is still forwarded after
                   two cycles, ``pwr_ack`` falls within 60 ns and no TX output
                   appears. The reset ends with a TX strobe on the first
                   edge and a ring request in the first ring cycle after the
                   release. After it: ``DELAY`` shows that the held write was
                   not replayed, registers and counters are at their reset
                   values, both banks read zero, the outputs follow a zero
                   bank and a zero delay line, and ``pwr_ack`` rises again
                   after the power-up sequence. Then two short core resets
                   asserted one and two ring edges after the last byte of a
                   write was taken. Each write must get an error response,
                   ``RING_RESET_ERRS`` must count it once, and ``DELAY``
                   must read its reset value.
``reset_ring``     Ring reset while off, while powering up, while on (in mid
                   packet, with the rest of the packet arriving after the
                   release) and while powering down. ``pwr_ack`` and
                   ``STATUS`` follow ``pwr_req`` as without the reset, twelve
                   registers keep their values, the interrupted packet gets
                   no response and no stray byte, UPDATES keeps its pace,
                   the ring counters read zero, and the TX outputs stay
                   bit-exact throughout. A read whose first byte comes at
                   the second ring edge after a release is ignored, and one
                   at the third edge is answered.
``power``          Power-up with ``STATUS`` read during the sequence (state 1,
                   clamps on), on with the estimator idle (intake off),
                   power-down and off, with the handshake
                   delays and their difference of 168 cycles. A request
                   withdrawn while powering up and one renewed while
                   powering down. Then
                   power-downs placed during a snapshot and close before a
                   load, until one cuts a load: the shadow bank must then
                   read partial (each coefficient old or new), a ring swap
                   must be refused with ``STICKY[2]``, and after
                   ``shadow_whole`` the swap brings exactly the partial bank.
                   The TX outputs stay bit-exact, and ``ACTIVE`` is read back
                   with the estimator off.
``gaps``           Breaks placed inside the copy window of a live snapshot:
                   TX gaps of 1, 4 and 1,000 slots, a change of ``DELAY`` and
                   a change of chain. For each, UPDATES must not move from
                   the break until D + 16 contiguous samples have passed
                   (also during the 1,000-slot gap) and must resume after,
                   the live snapshot must not load and ``STICKY[5]`` must be
                   set. After the chain change chain 1 must load.
``swap``           Sixteen ring swaps of both chains, the last request byte
                   placed at each of the eight phases of the chain 0 strobe
                   twice. Each change must come from the first sample taken
                   after the request and before the response, and every
                   output must come from one bank. Two swaps with the TX
                   idle must merge into one. Then 48 ring writes to a shadow
                   coefficient while the estimator loads that bank: every
                   bank that becomes active must be the load's, with that
                   coefficient either the load's or a value the ring wrote.
``load_swap``      Runs after ``swap``, in the run ``test=swap,load_swap``.
                   Chain 1 is calibrated with zero ``C_TAP1`` and ``C_DC1``,
                   alpha 2^-7 and B = 158 (about 8,800 cycles between loads,
                   B = 226 at U = 40), so every load is predicted exactly.
                   Before each load the shadow bank is written with a bank
                   of the other sign (every component near 5,000 or -5,000),
                   and a ``CORR_CTRL`` swap of chain 1 is sent. Over 64 loads
                   the swaps reach the corrector from 256 to 12 cycles before
                   the load's swap, each at the ring edge farthest from those
                   of the earlier trials. Twelve swaps with no load running
                   time the ring path first. After each load ``STICKY``,
                   ``STATUS`` and ``ACTIVE1`` are read. The swap must either
                   be applied by the next sample, with the load computed
                   from the new bank and no swap-refused bit, or be refused
                   with ``STICKY[3]``, with the load computed from the bank
                   in use. Within a sample of the load's swap it may merge
                   with it instead. A bank whose coefficients come from both
                   signs fails, and so do a swap neither applied nor refused,
                   a refusal more than 200 cycles before the load's swap and
                   a partial bank after it. The sweep must hold applied and
                   refused swaps and leave no step above 8 cycles. The
                   watchdog allows this test 750 us.
``protocol``       Strobes 3 and 7 cycles after an accepted one are dropped
                   (no output, ``STICKY`` bit of the chain, updates pause for
                   D + 16 samples), and 9 cycles apart is accepted.
                   ``STICKY`` clears only by writing 1. Two loopback overruns and five
                   wrong-chain samples are counted exactly in ``LB_COUNTS``,
                   and nothing is counted with the intake or the estimator
                   off. With a zero bank and a single alignment tap, chain 0
                   then repeats a pair of samples. An alternation of
                   (20000, 20000) and (-20000, -20000) at tap 1.0 has an
                   energy of 1.92e10, above 2^34, and must be taken at
                   ``E_MIN`` = 2^32 - 1 (no low-energy sample, one update per
                   loopback sample). The pair (20000, -20000) and
                   (30000, -30000) at tap 2 - 2^-14 saturates the reference
                   to the same value for both samples, so at ``E_MIN`` = 1
                   every loopback sample must count as low-energy and
                   ``UPDATES`` must not move.
``converge``       Impaired transmitter (image -24.7 dBc, leakage -28 dBFS),
                   loop gain 0.55 at 140 degrees, D = 1,000, fractional
                   delay, receiver DC and image, B = 32, alpha 1/2. The
                   residual image and leakage of the loaded bank must fall
                   below -50 dBc and -50 dBFS within 2,000 updates, with no
                   coefficient at its rail and no saturation bit.
``dc_image``       Runs after ``converge``, in the run
                   ``test=converge,dc_image``. Transmitter image -21.7 dBc
                   and leakage -22 dBFS, so that the image of the leakage
                   is -43.5 dBFS, loop gain 0.45 at 250 degrees, D = 100,
                   fractional delay, receiver DC and image, B = 32, alpha
                   1/2. The residual image and leakage of the loaded bank
                   must fall below -50 dBc and -50 dBFS within four stretches
                   of the loop (44,000 cycles), with no coefficient at its
                   rail and no saturation bit. A DC term that cancels the
                   leakage alone (c = -d) leaves -43.5 dBFS.
``registers``      ``ID`` and every reset value, field widths, sign extension
                   of the signed fields, ``CORR_CTRL`` reading 0, error
                   responses for read-only writes, unmapped addresses, an
                   unknown opcode, address bits 7:4 set, ``DELAY`` outside 2
                   to 1,000 and ``BS_PERIOD`` below 32, with nothing changed.
                   A swap with the TX idle waits for a sample. Forwarding in
                   exactly two ring cycles, back to back, behind a request,
                   and the drop rules and counters of the ring.
``silence``        After convergence (D = 100, alpha 1) ``E_MIN`` is set to
                   0.01 and chain 0 sends zeros for 3,000 samples. Once the
                   regressor is silent no load may happen, the low-energy
                   count must match the silent loopback samples, and the
                   residual image and leakage must stay below target during
                   and after the silence.
``chain_ctap``     A pilot run times the first load of chain 0. The same
                   start is repeated and the chain switched to chain 1
                   inside the copy window of that load, after ``C_TAP1`` and
                   ``C_DC1`` were written. Chain 0 must keep its bank,
                   ``STICKY[5]`` (and not bit 7) must be set, and the first
                   load counted after the switch must be chain 1's, whose
                   zero c_tap and c_dc bring its bank to zero. Chain 1 is
                   then restarted from ``coef_a`` at alpha 2^-7, and its
                   snapshots are spoiled in three ways. ``C_TAP1`` written inside
                   the copy window and ``C_DC1`` written during the solve
                   or load must each cost that load and set ``STICKY[7]``
                   alone. With ``RII_FLOOR`` at 2^26 - 1 no load may happen
                   for three periods and ``STICKY[4]`` must be set, and a
                   load must follow once the floor is back at 64.
``chain_change``   Runs after ``chain_ctap``, in the run
                   ``test=chain_ctap,chain_change``. Both chains have zero
                   c_tap and c_dc, B = 32 and alpha 2^-7. A pilot times the
                   first load of chain 0 from the intake enable. Chain 0's
                   loopback is then stopped once ``UPDATES`` is a multiple
                   of 32, so that its request waits for an update that does
                   not come, and about 400 cycles later chain 1 is
                   calibrated with its loopback running. Chain 1 must load
                   once, counted in ``EST_COUNTS``, within two frames and a
                   slot of the pilot's time from the change. The same is
                   repeated with chain 1's request waiting and the chain
                   changed to 0 and, 400 cycles later, back to 1. Chain 0
                   must keep its bank and ``STICKY`` must stay clear.
``exact``          The estimator end to end, bit for bit against the model
                   (see below). Chain 1 is calibrated with D = 1,000, B = 32,
                   alpha 1/2, non-zero ``C_TAP1``, ``C_DC1``, ``LB_DC`` and
                   ``LB_IMAGE``, a fractional-delay alignment, regularization
                   every 9 accepted samples and an ``E_MIN`` that freezes
                   three samples. After each of three loads ``ACTIVE1`` must
                   equal the model's bank, and each output must come from
                   the model's banks in order. ``UPDATES``, ``EST_COUNTS``,
                   ``LB_COUNTS`` and ``STICKY`` must equal the model's
                   counts. ``STATUS[3]`` must read 1 before the first sample
                   and with the intake off at the end, and 0 while updates
                   are in flight.
=================  ==========================================================

Exact estimator run
-------------------

``model/gen_exact.py`` writes the stimulus and the expected results of the
``exact`` run to ``tests/cases/exact_*.hex``. It takes the TX vectors and
``coef_a``, forms the corrector outputs of chain 1, aligns them, decides the
intake of every loopback sample (energy freeze, regularization count and
index), runs ``model/qr_array.py`` and solves and loads each snapshot with
``model/estimator.py``. The bench writes the register settings from
``exact_regs.hex`` with the estimator off, powers it up, and then starts
both chains and the loopback table together.

The timing is chosen so that the frame-level view of the model holds
whatever the latencies of the array and of back-substitution:

* Loopback samples are 16 TX samples (128 cycles) apart, more than U for
  either build, so no sample is an overrun and no update waits. The first
  one follows output D + 24, well past the D + 16 contiguous samples.
* A snapshot request then comes well after the previous swap, so the
  snapshot of load j captures update 32j + 1.
* 32 updates take at least 4,096 cycles between loads, and reading the 16
  values of ``ACTIVE1`` takes about 3,770. The bench offers the next bank
  to the output checker before it reads, and fails if a load lands during
  the read.
* The history holds corrector outputs, and the sample at which a load
  reaches the corrector is not specified. With D = 1,000 every window used
  by the three snapshots ends before the first load can apply (the copy of
  K alone takes 16 frames). The generator asserts this from the
  specification, and the bench checks it against the output index at which
  the first new bank was seen.

Only the order of the loads is compared, never their cycle.

Estimator supply off
--------------------

In RTL the estimator keeps its values when its clock stops, so after a
power-down it still drives known idle values into the clamps, and an open
clamp changes nothing that the bench sees. The runs below replace the
estimator's outputs at the clamps while ``VDD_EST`` is off, as the supply
model of the bench gives it (see "Testbench").

``tb/est_off.sv`` is bound into the bench, into every kit cell that can
serve as a clamp (``AND2`` and ``OR2`` in sizes x2, x4 and x6, in all three
flavours) and into the clock gate cells. Each probe compares its own
hierarchical name, with ``/`` read as ``.`` and escapes removed, against
the 82 clamp cells and the estimator clock gate listed in
``tb/est_off_points.svh``. ``scripts/clamp_points.py`` writes that list
from ``rtl/iqc.sv``, ``rtl/iso_clamp.sv``, ``rtl/iso_and.sv``,
``rtl/iso_or.sv`` and ``rtl/clock_gate.sv``, and CI checks with
``--check`` that the committed list follows the RTL. A run fails when a
listed cell is not found, is found twice or clamps to the other value, when
``+est_off`` is given and no probe was built in, and when the supply was
never removed after a power-up.

While the supply is off, each clamp takes one of two values in place of
its estimator input:

* ``+est_off=random``: a new random bit for every clamp at every falling
  edge of ``clk_core``.
* ``+est_off=x``: X. Verilator has two states and turns X into a fixed
  value, so there each clamp input is driven to the opposite of its clamp
  value instead (1 on the AND clamps, 0 on the ``idle`` clamp), and the run
  says so in its log.

The domain comes back at the first rising edge of the estimator's clock
(the output of ``u_est_cg.u_icg``) after ``VDD_EST`` returns. The power-up
turns that clock on at cycle 0 and holds the estimator's synchronous reset
until cycle 16, so that edge is the first at which the estimator's
registers are defined again, and from then on the clamps see the
estimator's own outputs. A correct design shows no difference, because the
clamps are on from power-down cycle 4 until power-up cycle 176. The
power-down stops the estimator's clock at cycle 8, before ``pwr_ack``
falls, so the probe on the clock gate also fails the run at the first edge
of that clock while the supply is off.

Note that the probe does not force the clamp's input pin. Verilator keeps a
released input at its forced value until its driver changes, which a
constant driver (the RTL's estimator ``scan_out``) never does. The probe
therefore forces the clamp's output for the whole run, with the cell's own
function of its other pin and of either the real input or the off-domain
value, and repeats the force on every change of these.

The probes reach inside the design, which the bench of ``design.json`` may
not: the sign-off design check fails its item ``bench/inside`` on a
``bind`` into a kit cell. The runs are therefore an extra bench in
``signoff/iqc.toml``. Sign-off counts it in the coverage and mutant checks,
but not at a release, and it is not part of the bench and gate-level
checks. On netlists ``scripts/est_off_sim.sh`` runs it (see "Netlists"
below). The main bench keeps the supply model and the ``scan_out`` check in
all twelve runs, on the RTL and in gate-level simulation.

=====================  ==============================================
extra bench run        plusargs
=====================  ==============================================
power, unknown         ``+test=power +est_off=x``
power, random          ``+test=power +est_off=random``
reset_ring, unknown    ``+test=reset_ring +est_off=x``
reset_ring, random     ``+test=reset_ring +est_off=random``
=====================  ==============================================

``power`` removes the supply four times with TX traffic running, two of
the power-downs placed during a snapshot and near a load. ``reset_ring``
removes it once, also with traffic. Both keep every check of their normal
runs, so the TX outputs must stay bit-exact and every register read must
be as expected.

Every run passed on the RTL of 6f13d30 (the runs without a mutant in
``build/so-mutants2``, Verilator 5.046):

====================  ======  ========  ==================  =========
run                   result  removals  cycles with values  wall time
                                        forced at clamps
====================  ======  ========  ==================  =========
power, unknown        pass    4         31,308              0.62 s
power, random         pass    4         31,308              0.79 s
reset_ring, unknown   pass    1         10,666              0.35 s
reset_ring, random    pass    1         10,666              0.44 s
====================  ======  ========  ==================  =========

The forced cycles include the time before the first power-up. No run saw
an edge of the estimator's clock with the supply off. In ``power`` the
first power-down near a load came 400 cycles ahead and found it not begun,
and the second, 40 cycles ahead, cut it.

The main bench with the ``scan_out`` check passed all twelve runs on the
RTL (``signoff run signoff/iqc.toml --only lock,design,bench --out
build/so-bench1 -j 4``) and in gate-level simulation of the synthesized
netlist and of run25's final netlist, from three random starts and from
all ones (``--only gatesim --out build/so-gatesim``, 24 of 24, 636 s). The
twelve RTL runs took 4.05 s of simulation wall time together, against
4.03 s for the bench of 6f13d30 under the same machine load. Coverage with
the extra bench is unchanged at 98.44% of lines (1,518 of 1,542) and
98.29% of branches (691 of 703) (``--only coverage --out build/so-cov2``).

Netlists
~~~~~~~~

Sign-off runs the extra bench on the RTL only. ``scripts/est_off_sim.sh``
runs the same probes on a netlist with Verilator, and ``make signoff``
runs it on the final netlist with the power run, unknown and random, among
its own checks ("Checks", section "Own
checks"), from random flop values. On run25's netlists at 6f13d30 it
found all 82 clamps and the clock gate, under names such as
``u_iso/u_coef_wr.g_bit[29].u_clamp`` in the final netlist, where three of
the clamps are ``AND2x6`` cells:

=============  ====================================  ======  ==========  ==================
netlist        runs                                  result  script      each run
=============  ====================================  ======  ==========  ==================
synthesized    power, unknown and random             pass    5.5 min     4 and 5 s
final          power and reset_ring, unknown and     pass    10.5 min    46, 43, 24 and
               random                                                    30 s
=============  ====================================  ======  ==========  ==================

Each ran with 4 supply removals (power) or 1 (reset_ring), the same forced
cycles as on the RTL, and no edge of the estimator's clock with the supply
off. The commands were ``NUM_CORES=4 bash scripts/est_off_sim.sh
build/flow/results/asap7/iqc/base/1_2_yosys.v`` on run25's results, and
the same with ``6_final.v`` and the four runs as arguments. Most of the
script's time is the Verilator build.

The runs leave some of the off state out, and we list it as a weakness:

* Only the outputs are replaced. The estimator's SRAMs and its registers
  without a reset keep their contents across a power-down in RTL, while
  in silicon they come back random. A design that read stale history or R
  store entries after a power-up would pass here. Gate-level simulation
  starts from random values, but only at the first power-up.
* Verilator has no X, so an unknown that reaches an always-on output
  cannot be seen. The clamp simulation of the project's own checks covers
  that on netlists with Icarus.

Seen to fail
~~~~~~~~~~~~

We built the bench with and without ``tb/est_off.sv`` on copies of the
repository with each bad input applied (``patch -p1``), using Verilator
with the options of sign-off and simple models of the three kit cells:

==================================  ==================================================
bad input                           result
==================================  ==================================================
``est_coef_wr_clamp_open.patch``    All four supply-off runs fail on the TX outputs,
                                    the first with "chain 1 sample 0 (edge 8003):
                                    output 10c6fa42, expected 1685f9e1" in power
                                    (unknown). Both runs without +est_off pass.
``est_scan_clamp_open.patch``       "scan_out[31:9] = 7fffff with VDD_EST off" at
                                    cycle 24 (623392 with random values). The power
                                    run without +est_off passes.
``swap_clamp_removed.patch``        "est_off: clamp u_iso.u_swap.g_bit[1].u_clamp not
                                    found in the design"
``SE`` of ``u_est_cg`` tied high    "estimator clock running with VDD_EST off" at
                                    cycle 24, in power and reset_ring
``+est_off=x`` without              "+est_off given, but no clamp input is driven"
``tb/est_off.sv``
``workload`` with ``+est_off``      "+est_off given, but VDD_EST was never removed
                                    after a power-up"
a hand-edited name in               clamp_points.py --check: "differs from the RTL",
``tb/est_off_points.svh``           exit 1
run25's synthesized netlist with    "clamp u_iso.u_coef_wr.g_bit[29].u_clamp not found
``u_coef_wr.g_bit[29]`` renamed     in the design" at cycle 0, then "chain 0 sample 0
and the pass pin of ``g_bit[40]``   (edge 8000): output 2f69e89f, expected 2e44e85c",
(write valid) tied high, through    in both power runs, EST_OFF FAIL
``est_off_sim.sh``
==================================  ==================================================

The tied ``SE`` was a change of ``rtl/clock_gate.sv`` in the copy alone
and is not kept, since sign-off draws the same mutant. The changed netlist
was a ``sed`` copy outside the repository.

Figures
-------

=============================  ==========  =============================================
figure                         run         meaning
=============================  ==========  =============================================
``corrector_latency``          workload    largest input-to-output latency, cycles
``corrector_latency_spread``   workload    largest minus smallest latency
``tx_cycles_per_sample``       workload    output spacing per chain over the run
``update_cycles``              workload    core cycles per increment of ``UPDATES``,
                                           between two reads about 12,000 cycles apart
``ring_forward_cycles``        registers   ring edges from taking a byte to sending it
``converge_updates``           converge    ``UPDATES`` when both targets were first met
``residual_image_dbc``         converge    residual image of the loaded bank
``residual_leakage_dbfs``      converge    residual leakage of the loaded bank
=============================  ==========  =============================================

Results
-------

Runs on the RTL at the time of writing (``N_ROT`` = 2, U = 56), with
Verilator 5.046 and the options of sign-off. The twelve runs together take
5.6 s of simulation wall time (sign-off bench check, run cov_bench):

=============  ======  ==============================================================
run            result  notes
=============  ======  ==============================================================
workload       pass    latency 12, spread 0, 8 cycles per sample, 56 cycles per update,
                       8 loads in 285 updates, all seen at the output
reset_core     pass    the strobe on the first edge after the release was not taken,
                       the ring request in the first ring cycle was answered normally,
                       both late writes answered with an error and counted
reset_ring     pass
power          pass    ``pwr_ack`` 210 ns after the rise of ``pwr_req``, 40 ns after
                       its fall, the second placement cut a load
gaps           pass
swap           pass
protocol       pass    48 of 48 loopback samples taken at the clipped energy, 48 of 49
                       counted as low-energy with the saturated reference, no update
converge       pass    -60.0 dBc and -55.3 dBFS after 320 updates
registers      pass    forwarding in 2 ring cycles
silence        pass    390 silent loopback samples, 392 low-energy samples, no load
chain_ctap     pass    ``C_TAP1`` written 1,008 cycles and ``C_DC1`` 158 cycles before the
                       load that each one cancelled (the second during the solve, so
                       the shadow bank stayed whole)
exact          pass    3 loads equal to the model, 97 updates, 3 low-energy samples,
                       first load applied from output 1691, windows end at output 1607
=============  ======  ==============================================================

To see the checks fail on a bad input we ran a copy of the bench with a
fault between ``dut`` and the bench, one per run. Each of these failed the
run: one cycle of extra TX
latency, one flipped output bit, a dropped output strobe, an extra input
strobe, a change of the output between samples, ring output one cycle late,
a forced error bit in responses, a corrupted ``STATUS`` read, ``UPDATES``
reads that drift by one, ``pwr_ack`` three ring cycles late or glitched
low, every other loopback strobe lost and one loopback chain bit inverted.
So did a changed line of ``out_a1.hex``, a missing vector file, a missing
``+period_ns`` and an unknown test name. The copy is not part of the
repository.

The ``exact`` run failed on each of these inputs, at the output checker of
the load concerned: one Q bit of a coefficient of the second load changed in
``exact_banks.hex``, two taps of the third load swapped, and ``SQRT_LAMBDA``
one higher in ``exact_regs.hex``. A missing ``exact_lb.hex`` failed it at
once. We also ran it on the mutant netlist of sign-off, with these mutants
switched on one at a time:

* a flipped micro-rotation direction bit in ``u_rot1``, a wrong bit in the
  forgetting sum of ``u_bnd``, a reciprocal quotient bit stuck at 1, a wrong
  constant in a multiplier of the alignment filter and a wrong step of the
  regularization index. Each failed the first load.
* the estimator's ``idle`` output stuck at 0, which failed ``exact`` and
  ``power`` at their first ``STATUS`` read.
* the first flop of the ring reset synchronizer never reset, which failed
  ``reset_ring`` at the read that begins at the second edge after the
  release.

Mutants
-------

``signoff run signoff/iqc.toml --only lock,design,bench,mutants`` on commit
b50ee29 caught 26 of the 30 mutants drawn over all modules and passed the
control draw. With the bench additions of "Coverage" and the RTL of b55d442,
``signoff run signoff/iqc.toml --only mutants`` (run cov_mut) caught the
same 26 of 30 and 20 of 20 in the control draw, and the sign-off run of
run25 (6f13d30) gave the same figures with the same four survivors.

Two of them were open clamps, which the RTL could not show while the
estimator drove idle values. With the supply model, the ``scan_out`` check
and the runs of "Estimator supply off", ``signoff run signoff/iqc.toml
--only mutants --out build/so-mutants2 -j 4`` on the RTL of 6f13d30 took
401 s:

==========================================================  ==============  ===========
mutant                                                      run25 sign-off  so-mutants2
==========================================================  ==============  ===========
all modules                                                 26 of 30        28 of 30
control logic                                               20 of 20        20 of 20
23: ``iso_en`` stuck at 0 at the inverter that drives       survived        caught
``pass`` in ``iso_clamp``, which opens every AND clamp
22: ``SE`` of ``u_est_cg.u_icg`` stuck at 1                 survived        caught
17: pass pin of ``u_iso.u_coef_wr.g_bit[29].u_clamp``       survived        survived
stuck at 1
10: ``u_hist0`` write index reset to 128 instead of 0       survived        survived
==========================================================  ==============  ===========

Both were caught first by ``reset_ring`` with unknown values, at cycle 24,
while the supply is off before the first power-up. Mutant 23 failed with
``scan_out[31:9] = 7fffff with VDD_EST off`` and mutant 22 with
``estimator clock running with VDD_EST off``.

In both draws two control mutants were proved equivalent and replaced.
``signoff run signoff/iqc.toml --only lock,design,bench,coverage,mutants
--out build/so-final -j 4`` on the finished files gave the same figures
and the same two survivors (mutants 462 s under a heavier machine load).
Sign-off notes that the design's own bench alone catches 26 of 30 (86.7%),
and that is the figure that binds at a release, because an extra bench
does not count there. The other three supply-off runs fail on both caught
mutants as well, at the same check and cycle (rerun by hand from
``mutants/runs/*.log.cmd`` with ``+signoff_mutant=22`` and ``23``).

Two survive, and each is listed here as a known weakness of the bench:

* ``u_hist0`` write index reset to 128 instead of 0. The history is a ring
  of 1,024 entries addressed relative to the write index, and the
  estimator reads only entries written since its reset (D + 16 contiguous
  samples first), so a start at 128 only moves the samples to other rows.
  No port shows it, with or without a power cycle.
* The pass pin of bit 29 of the ``u_iso.u_coef_wr`` clamp stuck at 1 (bit
  11 of the I part of the write data). The corrector registers the write
  data on every edge but takes it into a bank only with the write valid,
  whose own clamp holds it low in the same cycle. So a data bit that
  leaks while the clamps are on is never written, whatever the estimator
  drives, and no port can show it. The data clamps keep a floating input
  out of always-on logic, which simulation does not model. A scan shift of
  the corrector's input register would show the bit, but the mutants run
  on the RTL without scan.

Coverage
--------

The sign-off coverage check builds the bench with line coverage and runs
all twelve runs. Together they must reach 90% of the RTL's lines and of its
branches (both arms of every if and ?:, every case item). Points in
constant functions and in code that ``N_ROT`` switches off are not counted
(44 points). Both runs below are ``signoff run signoff/iqc.toml --only
coverage`` on the RTL of commit b55d442, which includes the scan outputs of
the estimator and their clamps:

======  ======================  ======================  ==========================
run     lines                   branches                bench
======  ======================  ======================  ==========================
cov_1   96.91% (1472 of 1519)   96.73% (681 of 704)     as in commit b55d442
cov_2   98.42% (1495 of 1519)   98.29% (691 of 703)     with the additions below
======  ======================  ======================  ==========================

The bench missed 23 branches in cov_1. We extended three runs for ten of
them (see "Runs"):

* ``reset_core``: a core reset while a write is in each of the two
  handshake states of ``ring_hop`` that wait for the core.
* ``protocol``: saturation of the aligned reference in ``align`` (the four
  arms, positive and negative, I and Q) and the 34-bit energy clip in
  ``lb_in``.
* ``chain_ctap``: in ``backsub``, a c_tap change seen during the copy, a
  c_dc change during the solve (the abort), and the discard on the R_ii
  floor.

One point is excluded in ``signoff/iqc.toml``, with its reason:

================  ==========================  ==============================================
module            point                       reason
================  ==========================  ==============================================
``qr_sched_pkg``  last test of                ``qr_array`` calls ``input_element`` only with
                  ``input_element``, false    positions below ``columns()`` of each unit, and
                  arm                         every such ``N_ROT``, unit and position has its
                                              own line in the table, so the final
                                              ``return 0`` is never reached
================  ==========================  ==============================================

Twelve branches (24 lines) are still not reached. We did not exclude them,
because each can be reached:

* ``backsub``, saturation of the solution, of the normalized numerator and
  of the loaded coefficient (I and Q), eight arms. They need a solution
  beyond plus or minus 4 or a load target beyond plus or minus 1, which the
  analog model does not produce with settings from the interface
  specification. The unit bench ``tb_backsub`` checks load and solution
  saturation against the model (chapter "Estimator", section
  "Verification").
* ``cordic_bnd``, saturation of a new R_ii at 2^26 - 1 and of the boundary
  input at 2^25 - 1. By our reading of the RTL they need R_ii near the top
  of its range (``RII_INIT`` near 2^26 with ``SQRT_LAMBDA`` near 1), which
  no run sets.
* ``est_ctrl``, the saturating regularization count. It needs 65,535
  accepted samples with ``REG_PERIOD`` = 0, which is 3.7 ms at U = 56 and
  far beyond the watchdog and the time limit of the bench.
* ``ring_hop``, the wait in the state that holds a request while
  ``hs_ack`` of a past access is still high. At the specified clocks
  ``hs_ack`` falls a few ring cycles after ``hs_req``, while the next
  request needs at least its own eight bytes after an eight-byte response,
  so only a stopped or much slower ``clk_core`` reaches the wait. The
  bench keeps ``clk_core`` at its period.

We ran the added checks against copies of the RTL with one change each,
kept outside the repository. Each change failed its run: the aligned
reference wrapping instead of saturating at 32767 (``protocol``), the
energy kept to 34 bits without the clip (``protocol``), the copy-window
flag for a coefficient change never set and the abort removed
(``chain_ctap``, one change each), the R_ii floor left out of the check
(``chain_ctap``), and the core reset ignored in either handshake state of
``ring_hop`` (``reset_core``, one change each).

Gaps in the specification
-------------------------

* The depth of the ``pwr_req`` and ``pwr_ack`` synchronizers is not stated.
  We allow up to four flops on each side for each delay and check that the
  power-up delay exceeds the power-down delay by 168 cycles, within one core
  and one ring cycle.
* When the first TX sample and the first ring request after a core reset
  are accepted is not stated. We accept either outcome for strobes in the
  64 cycles after the release and for a request in the first ring cycle
  after it, and check that what happens is consistent (an error is
  counted, a normal answer took effect).
* The interface specification, section "Ring", counts a request that is
  being executed when the core reset asserts, but the depth of the ring's
  crossing into ``clk_core`` is not stated. The first reset of
  ``reset_core`` may therefore find its write done or not yet taken, and we
  accept the error with or without a count there. The two late resets come
  one and two ring edges after the last byte, before any acknowledge can
  have crossed back, and there the count is required.
* "At least U cycles after the last sample that was taken" leaves open
  whether an overrun sample restarts the U cycles. The overrun case is
  placed so that both readings count one overrun.
* When ``pwr_req`` falls during a power-up, we read "acted on when the
  sequence ends" as ``pwr_ack`` rising at the end of the power-up and
  falling after the power-down that follows.
* The interface specification does not say which discard applies to a
  pending load of the old chain at a chain change. From "Estimator"
  it is a reference break only while the snapshot is being copied,
  and a change after that lets the load go ahead, so the run places the
  change in the copy window.
* U is a parameter of ``iqc`` that no register or port shows. The bench
  finds it from an overrun, as described above.
* The first ring edge at which a byte is taken after a ring reset was not
  stated. We measured it on the design (the third rising edge) and wrote it
  into the interface specification, section "Ring".
* A load lasts at least 99 cycles with its lock, less than one ring access,
  so ``STATUS[3]`` is not read during a load alone. It is checked at 0 while updates are in flight,
  which keeps the estimator busy for 666 cycles after each one.
* The reset values of ``ALIGN_TAP``, ``LB_DC``, ``LB_IMAGE``, ``C_TAP`` and
  ``C_DC`` (0) are not checked.

Not covered: saturating counters (65,535 events), a ``STICKY`` event in the
cycle of its clearing write, ``test_mode`` and ``scan_en`` high, the
saturation events of back-substitution (``STICKY[9:8]``, see "Coverage"),
and the four-state behaviour of the clamps. Verilator has two states, so
unknown values at the clamps are covered only by the clamp simulation of
the project's own checks, which forces them at the estimator's outputs on
netlists.
