Corrector
=========

Each transmit chain has its own corrector (``u_corr0``, ``u_corr1``) in the
always-on domain. It computes the widely linear filter of the interface
specification, section "TX path", with one complex multiplier that serves
the seven taps of a sample in turn. The TX port registers of the chain sit
inside the corrector, so its latency runs from the input port register to
the output port register.

Ports
-----

===================  ====  =====  ==================================================
port                 dir   width  use
===================  ====  =====  ==================================================
``in_iq``            in    32     TX input pins {I, Q}
``in_stb``           in    1      TX input strobe
``out_iq``           out   32     output port register
``out_stb``          out   1      output strobe, one cycle per sample
``strobe_error``     out   1      pulse per dropped strobe (``STICKY`` and
                                  ``ref_break``)
``est_wr_*``         in    40     estimator shadow write: valid, index, {I, Q}
``est_swap``         in    1      estimator swap request
``est_lock``         in    1      estimator load of this chain in progress
``est_ready``        out   1      lock held and no swap pending, registered
``est_rd_index``     in    3      active coefficient read, index 7 is the DC term
``est_rd_data``      out   36     active coefficient {I, Q}, combinational
``reg_wr_*``         in    23     register shadow write: valid, index, part (0 I,
                                  1 Q), data
``reg_swap``         in    1      swap request from ``CORR_CTRL``
``reg_whole``        in    1      ``CORR_CTRL.shadow_whole``
``reg_rd_*``         in    5      register read: active or shadow, index, part
``reg_rd_data``      out   18     register read data, combinational
``swap_refused``     out   1      pulse per refused register swap
``bank_active``      out   1      active bank (``STATUS``)
``shadow_partial``   out   1      shadow bank partial (``STATUS``)
===================  ====  =====  ==================================================

The top registers ``est_rd_data`` of the chain named by ``coef_rd_chain``,
so the estimator sees its data one cycle after the request. ``est_ready``
of that chain passes one more register in the top on its way to
``coef_ready``, and ``est_lock`` is the estimator's ``coef_lock`` for that
chain alone.

Pipeline
--------

A sample whose strobe is taken by the port register on edge E0 passes the
stages below. Each row is the edge that loads the registers of a stage.

=====  ==========  ==========  ==========  ============  ===================================
edge   fetch       multiply 1  multiply 2  accumulate    other
=====  ==========  ==========  ==========  ============  ===================================
E0                                                       port register
E1                                                       accept, delay line shift, bank latch
E2     tap 0                                             DC term read
E3     tap 1       tap 0                                 start value
E4     tap 2       tap 1       tap 0       start value
E5     tap 3       tap 2       tap 1       + tap 0
E6     tap 4       tap 3       tap 2       + tap 1
E7     tap 5       tap 4       tap 3       + tap 2
E8     tap 6       tap 5       tap 4       + tap 3       next sample's port register, earliest
E9                 tap 6       tap 5       + tap 4       next sample accepted, earliest
E10                            tap 6       + tap 5       next sample's tap 0 fetched, earliest
E11                                        + tap 6
E12                                                      round and saturate into ``out_iq``
=====  ==========  ==========  ==========  ============  ===================================

The latency follows from the table. Tap 6 is fetched six edges after tap 0
(E8), takes two edges in the multiplier (E10) and one in the accumulator
(E11), and the output register takes the rounded sum on E12. The
interface specification allows at most 14 cycles, and we use 12 for both
chains. The control flags (valid, first, last) travel with the taps, so
the output strobe depends only on the accepted strobe and the latency
never varies.

Samples come at least 8 cycles apart, so one sample's taps leave the
fetch stage before the next sample's tap 0 enters it, and the fetch stage
is idle for at least one cycle per sample. The accumulator takes the start
value on E4, when tap 0 enters multiply 2. E4 of a sample is E12 of the
previous sample at the earliest, one edge after that sample's last tap was
added, and the output register takes the old sum on that same edge.

Multiplier
----------

The complex product w_k * conj(x[n-k]) takes four real products:

* ``tap_I = wI * xI + wQ * xQ``
* ``tap_Q = wQ * xI - wI * xQ``

Each 16 x 18 product is split on the coefficient into a signed upper half
``w[17:9]`` and an unsigned lower half ``w[8:0]``. Multiply 1 registers the
eight products of one tap with these halves (25 and 26 bits). Multiply 2
shifts the upper products by 9 and adds the four terms of each component.
The two stages are of similar depth, and neither carries a full 16 x 18
product.

The multiplier serves one tap per cycle, seven cycles of every eight when
the strobes are 8 cycles apart. The operand fetch picks x[n-k] from the
current sample and the six-sample delay line with a 7:1 multiplexer and
w_k from the sample's bank with an 8:1 multiplexer.

Widths
------

==================  =====  ================================================
quantity            bits   note
==================  =====  ================================================
sample x            16     units 2^-15
coefficient w, c    18     units 2^-17
partial product     25/26  x * w[17:9] and x * w[8:0]
tap term            35     reaches +2^33 when all four operands are at
                           negative full scale
start value         37     x * 2^17 + c * 2^15 + 2^16
accumulator         37     seven tap terms and the start value stay below
                           2^36 in magnitude
output              16     accumulator bits 32:17, saturated
==================  =====  ================================================

Because 37 bits hold every partial sum, the result is exact before the one
rounding of the specification. The rounding constant 2^16 is part of the
start value. Bit 16 of x * 2^17 is zero, so the constant is set there
without an adder. The floor division by 2^17 is the choice of bits 36:17,
and the output saturates when bits 36:32 are not all equal.

Coefficient banks
-----------------

Each bank holds taps 0 to 6 and the DC term at index 7, as 18-bit I and Q
flops. Both banks are cleared by a core reset, together with the delay line,
the bank select, the pending swap and the partial flag.

``bank_active`` names the active bank. Every write, from the estimator or
from a register, goes to the other bank as it stands before the edge. A
swap request sets a pending flag. The next accepted sample takes the
shadow bank, the active bank changes with it, and the flag is cleared, so
requests that come before that sample make a single swap.

The bank of a sample is latched when it is accepted (E1), and the fetch of
every tap and of the DC term uses that latch, so the whole output comes from
one bank. The last read of a sample is on E8 and the next sample is
accepted on E9 at the earliest. A bank that stops being active is
therefore not read once writes can reach it. The DC term and the start
value are registered on every cycle without an enable, which is safe
because the bank of the sample in progress is never written.

Request timing
~~~~~~~~~~~~~~

Estimator inputs pass one register after the clamps. Register inputs pass
two, so that a register write that meets an estimator write in one cycle
lands one cycle after it and its value stays. With "at edge e" meaning that
the input is high when edge e rises, the corrector behaves as follows:

=========================  ===========================================================
input at edge e            effect
=========================  ===========================================================
``est_wr_valid``           written into the shadow bank on edge e + 1, partial set
``est_lock``, rising       partial set on edge e + 1
``est_lock``, held         ``est_ready`` high after edge e + 1 when ``est_lock`` was also
                           high at edge e - 1 and no swap is pending after edge e
``reg_wr_valid``           written into the shadow bank on edge e + 2
``est_swap``               applies from the first sample whose port edge is after e,
                           partial cleared
``reg_swap``               applies from the first sample whose port edge is after
                           e + 1, unless refused
``reg_whole``              partial cleared on edge e + 2
``in_stb``, accepted       ``out_stb`` high after edge e + 12
``in_stb``, dropped        ``strobe_error`` high after edge e + 1
=========================  ===========================================================

A request at the same edge as a strobe therefore applies to the next
sample. For a cycle-exact model we process each edge f in this order:

#. the estimator write, lock rise and swap of edge f (a swap clears a
   partial flag set by a write or a lock rise of the same edge),
#. the register write, whole mark and swap of edge f - 1, where a swap is
   refused while the flag is set and ``swap_refused`` pulses after
   edge f + 1,
#. the strobe of edge f, which takes the pending swap and reads its bank
   as it stands after the steps above,
#. the swap requests of edge f, which become pending.

``est_ready`` is formed from the pending flag as it stands before these
steps.

The testbench holds the design to this order with random writes, swaps and
strobes, and with a swap at each of the eight phases of the strobe for both
sources. It keeps ``est_lock`` low, so the lock and ``est_ready`` are not
checked there.

A swap waits for a sample. While it waits, ``bank_active``, the ``ACTIVE``
registers and ``STATUS`` still show the bank in use, and the ``SHADOW``
registers and all writes reach the bank that the swap will activate. With
the transmitter idle a swap can wait indefinitely.

Strobe spacing
--------------

A 3-bit hold-off counter is loaded with 7 when a sample is accepted and
counts down to zero. A strobe that comes while it is not zero, that is less
than 8 cycles after the last accepted one, is dropped and raises
``strobe_error`` for one cycle. The pulse sets the chain's bit in
``STICKY`` and breaks the estimator's reference count (``ref_break``).

The strobe port register has no reset, so that no gate sits between the
pin and the register. The accept stage masks it with the reset delayed by
one cycle instead, so a strobe taken on an edge with the reset asserted is
ignored and one on the first edge after it is accepted. Samples in flight
at a reset produce no output.

Verification
------------

``tests/unit/aon/run.sh`` builds the testbenches with Verilator under
``build/unit/aon``. The corrector testbench computes every output from the
formula of the interface specification in 64-bit integers and compares it
bit by bit. It checks the strobe at exactly E12, the held output between
samples, every dropped strobe, the read ports and flags each cycle, and a
reset in mid-traffic. Coefficients and samples are drawn in three ranges
(small, half scale, full scale with samples at the extremes), so the
saturation is exercised.
