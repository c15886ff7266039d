Estimator
=========

The estimator is the switched part of ``iqc`` (``u_est``, domain PD_EST).
It keeps the transmitted samples of both chains, aligns the calibrated chain
with the loopback, feeds one update per loopback sample into the QR-RLS
array, and every B updates solves the array's triangular system and moves
the corrector's coefficients towards the result. The array itself
(``u_qr``) is described in the chapter "QR-RLS array". This chapter covers
the other units:

=============  ============  ===================================================
instance       module        function
=============  ============  ===================================================
``u_hist0/1``  ``hist``      reference history of one chain, four
                             ``sram_256x32`` (``u_bank0`` to ``u_bank3``),
                             contiguous-sample count
``u_align``    ``align``     coarse delay D and eight-tap fractional-delay
                             filter, window of seven aligned samples
``u_lb``       ``lb_in``     loopback receiver correction, desired value,
                             regressor energy
``u_ctrl``     ``est_ctrl``  intake tests, regularization, energy freeze,
                             update register in front of the array
``u_bs``       ``backsub``   snapshot, back-substitution and coefficient load,
                             with ``reciprocal`` and one ``est_multiplier``
=============  ============  ===================================================

Every input of ``u_est`` comes from an always-on register and is registered
once more inside the estimator before it is used (strobes and data in
``hist``, the loopback strobe in ``est_ctrl``, the loopback sample in
``lb_in``, ``coef_cfg_wr`` in ``backsub``). Cycle numbers below count the
cycle in which a signal is high at the ``u_est`` port, so cycle c of a port
signal is cycle c of the port register that drives it.

Number formats
--------------

All arithmetic is two's complement and exact up to the roundings named here.
"Round" is round half up, ``(x + 2^(s-1)) >> s`` with an arithmetic shift,
and saturation clips to the range of the stated width.

=====================  =======  ===========================================
quantity               bits     units
=====================  =======  ===========================================
sample x, y            16       2^-15 (sample units)
alignment tap a_k      16       2^-14
aligned reference r    16       sample units
d_lb                   16       sample units
k_lb                   16       2^-15
y'                     18       sample units
desired value          19       sample units
regressor energy E     34       sample units squared (2^-30), clipped
array element          26       sample units times 4 (two guard bits)
R_ii                   26       array units, unsigned
r_ij, z_i              26 + 26  array units
solution v             20 + 20  2^-17
reciprocal q           20       see Back-substitution
c_tap, c_dc            18 + 18  2^-16
coefficients w, c      18 + 18  2^-17
=====================  =======  ===========================================

We chose 20 bits in units of 2^-17 for v because v of a tap is a
dimensionless coefficient of about the size of the image (below 0.1) and v
of the DC term is twice the DC seen at the loopback (below 2). The range of
plus or minus 4 leaves room for a badly conditioned solve to show as a
saturation event instead of a wrap.

Reference history
-----------------

Each chain has its own ``hist``. Sample n of the chain (counted from reset,
modulo 1024) is written to bank n mod 4 at address (n / 4) mod 256, one
cycle after its strobe. Every corrector output sample is written, so the
history holds exactly what was transmitted and the estimate does not
depend on the coefficients in force.

A read from ``align`` is registered and issued one cycle later. Its data is
registered once after the macro, so it arrives three cycles after the
request. A write has priority over a read of the same bank, and the read
then waits one cycle. With one write every eight cycles and the read issued
in the cycle after a write, this never happens in normal traffic.

Each ``hist`` keeps a saturating 11-bit count of contiguous samples. It
counts every write and is cleared:

* when eight cycles pass after a strobe without the next strobe (the count
  reads 0 from the ninth cycle after the last strobe on, and a late sample
  restarts it at 1);
* by a ``ref_break`` pulse of the chain (input strobe dropped at the
  corrector);
* by ``ref_cfg_wr`` (chain, D or an alignment tap written), for both chains.

A clear in the same cycle as a strobe wins, and that sample is not
counted. Every clear also gives a one-cycle ``broken`` pulse to ``backsub``.

Alignment
---------

The aligned reference of sample n of the calibrated chain is

    r[n] = saturate_16( round( sum(k = 0..7) a_k * x[n - D - k], 14 ) )

with the complex products exact and summed in a 36-bit accumulator. One
complex multiplier (four 16 x 16 real multipliers, two pipeline stages) runs
one tap per cycle.

``align`` works one sample ahead. The strobe of sample n starts the read of
x[n + 1 - D] and the eight products of r[n + 1]. The terms run from k = 7
down to k = 0, so that the oldest entry of the eight-entry sample buffer is
used before the next read overwrites it, and the newest one has arrived
before it is needed. r[n + 1] is ready 15 cycles after the strobe and waits
in a holding register. The same strobe pushes r[n - 1] into the seven-deep
window, which therefore holds r[n - 1] ... r[n - 7] from the cycle after
the strobe of sample n until the cycle after the strobe of n + 1.

Because x[n + 1 - D] must have been written before it is read, D must be at
least 1. The register range (2 to 1000) keeps it inside that and keeps
x[n - D - 13] inside the 1024 samples of the history.

Pairing of loopback and reference
---------------------------------

A loopback sample at the ``u_est`` port in cycle t is paired with m = n - 1,
where n is the last sample of the calibrated chain whose strobe was at the
port in a cycle before t. In a contiguous stream t lies in the eight cycles
after that strobe, and these are the cycles in which the window shows
r[m] ... r[m - 6]. ``lb_in`` therefore takes the window in the same cycle
as the sample, with no wait and no extra storage. A loopback sample later
than that meets a count of 0 and is ignored.

Loopback intake
---------------

``est_ctrl`` applies these tests to a loopback sample, in order. The first
one that fails decides the outcome.

=============================================  =============================
test                                           outcome when it fails
=============================================  =============================
``stop`` low, ``CAL_CTRL.intake`` 1, array     ignored, no event
initialized
``lb_chain`` equals ``CAL_CTRL.chain``         wrong-chain event
no loopback frame open                         overrun event
count of the calibrated chain > D + 16         ignored, no event
E >= ``E_MIN`` (after processing)              low-energy event, estimator
                                               frozen, no update
=============================================  =============================

A sample that passes the chain test opens a loopback frame of U cycles
(40 for N_ROT = 3, 56 for 2), and a sample that arrives while a frame is
open is an overrun. We time the frame from the sample rather than from the
array's frame start, so that ``lb_in`` never holds two samples and two
accepted samples never compete for one update slot. A loopback stream with
one sample every U cycles is accepted whatever its phase.

The D + 16 rule covers the window: r[m - 6] uses x[n - D - 14], and all of
x[n - D - 16] ... x[n] must follow the last clear.

``lb_in`` then works for 22 cycles with one 16 x 16 multiplier::

    y'_I = y_I - d_I - round(k_I * y_I + k_Q * y_Q, 15)
    y'_Q = y_Q - d_Q - round(k_Q * y_I - k_I * y_Q, 15)
    desired = y' - r[m]
    E = min( sum(e = 0..5) |r[m-e] - r[m-e-1]|^2, 2^34 - 1 )

E is the DC-free energy of the window. The exact sum can reach 36 bits, and
the clip leaves it above any ``E_MIN``. A difference d has 17 bits, so it
is split as d = 2h + b with h = d >> 1 and b its lowest bit, and squared as
4 h^2 + b (4h + 1). The multiplier squares h, and the second term is summed
beside it.

A sample whose E is at least ``E_MIN`` is accepted. The count of accepted
samples runs to ``REG_PERIOD``, and the accepted sample that reaches or
passes it is replaced by a regularization update and restarts the count (a
period of 0 means no regularization, and the count saturates at 65535). The
accepted update waits in the update register and enters the array at the
next frame start, with ``upd_chain`` equal to the chain at intake.

=====================  ===================================  ==================
array element          loopback update                      regularization
=====================  ===================================  ==================
e = 0..6               (4 r_I[m-e], -4 r_Q[m-e])            (4 ``REG_AMP``, 0)
                                                            for e = k, else 0
7                      (65536, 0)                           0
8 (desired)            (4 desired_I, 4 desired_Q)           0
=====================  ===================================  ==================

k starts at 0 after reset and steps through 0 to 6 with each regularization
update. ``REG_AMP`` is taken as unsigned.

The estimator is frozen from a low-energy sample until the next accepted
sample. While frozen it makes no update and starts no snapshot, and the
regularization count stands still. A transmitter that goes quiet therefore
leaves the array and the coefficients as they were, instead of letting the
forgetting factor and the ridge pull the solution towards zero.

The energy is taken on differences because a quiet transmitter still sends
the corrector's DC term c. The reference is then a non-zero constant, which
carries no information on the image taps but would keep the sum of ``|r|^2``
above a small threshold. With the differences a constant reads as zero, and
a genuine low-level signal is judged by its own level, whatever the DC.

A change of chain, D or taps clears the counts, so a sample taken before the
change is the last one to use the old alignment. Its window is held in
``lb_in`` and in the update register, so the change takes effect between
updates.

Back-substitution
-----------------

Snapshot
~~~~~~~~

``backsub`` counts the updates of the calibrated chain that enter the
array. The count runs on across a change of chain. Once the count has
reached B (``BS_PERIOD``) while back-substitution is enabled, the estimator
is not frozen and no snapshot is live, it pulses ``snap_req`` for the
calibrated chain, captures that chain's c_tap and c_dc and restarts the
count. It never requests in a frame-start cycle, so the captured update K
is the first update of the chain to enter in a later frame. Only one
snapshot is live at a time. If the previous one is still being solved or
loaded when the count reaches B, the request waits for it. A request that
waited is made when the wait ends, and its K follows the same rule. After a
freeze, K is the update of the sample that ended the freeze or the next
one, depending on the array's frame phase.

A change of ``CAL_CTRL.chain`` before K has entered withdraws the request.
``backsub`` returns to idle and pulses ``snap_cancel``, which disarms the
capture in the array. The next request comes once B updates of the new
chain have been counted.

The snapshot is discarded, with its event and without any write, when:

=======================================================  ==================
condition                                                event bit
=======================================================  ==================
a ``broken`` pulse of the chain (gap, dropped strobe,    1 reference break
chain, D or tap change) from the cycle K enters the
array until ``snap_ready``
a ``coef_cfg_wr`` of the chain from the request until    3 coefficient
the swap                                                 configuration
any R_ii below ``RII_FLOOR``                             0 R_ii floor
any R_ii equal to 0 (only reachable with a floor of 0)   2 reciprocal
                                                         saturated
=======================================================  ==================

The first two are checked at ``snap_ready``, with the break first, so a
snapshot with both is discarded as a reference break alone. The R_ii are
then scanned from row 8 to row 1 in eight cycles, before any value is read.
A write of c_tap or c_dc after ``snap_ready`` ends the work at once. If
``coef_lock`` had risen, the bank stays partial, with or without a shadow
write, and no swap follows.

Solve
~~~~~

The 36 values are read in the order s = 35 down to 0, which is z_8, then
z_7 and r_78, then z_6, r_68 and r_67, and so on, so that each row is read
from its z value towards the diagonal and rows come from 8 up to 1. One
read is outstanding at a time, and the next one is issued in the cycle its
predecessor returns when the two-entry buffer has room.

For row i, with V_j = v_j * 2^17 as 20-bit integers:

    acc = z_i * 2^17 - sum(j = 8 down to i+1) r_ij * V_j

The complex products are exact and the 50-bit accumulator cannot overflow.
One 26 x 22 multiplier in two pipeline stages forms the four real products
of each term in four cycles, and each product is registered once more
(negated for a subtraction) before it reaches the accumulator.

The reciprocal of R_ii is normalized. With lz the number of leading zeros
of R_ii in 26 bits:

    q = floor( (2^45 - 1) / (R_ii * 2^lz) )

q lies in [2^19, 2^20 - 1]. The ``reciprocal`` unit finds lz in one cycle
and q by restoring division in 20 more. It works on the next row while the
current one is read.

Then each part of the solution is

    a = saturate_26( floor(acc * 2^lz / 2^20) )
    V_i = saturate_20( round(a * q, 25) )

so that V_i = acc / R_ii to within one unit. A saturation in either step
gives a solution-saturated event (bit 5). The load still goes ahead with
the saturated value.

Load
~~~~

When the solve ends, ``backsub`` enters LOCK and raises ``coef_lock`` in the
next cycle, with ``coef_rd_chain`` naming the chain. ``coef_lock`` is a
register output and is clamped to 0 with the read bus. The corrector marks
its shadow bank partial on the rise and answers ``coef_ready`` once no swap
of the chain is pending, four cycles after the rise at the earliest.
``backsub`` reads no active coefficient before ``coef_ready``, so LOCK
lasts at least six cycles. ``coef_lock`` stays high through the load and
falls in the cycle of ``coef_swap``.

For the taps, index k = 0..6 (from row k + 1), with c_tap as captured at
the request:

    w_t = round( -(c_tap * v_k), 16 )

For the DC term, index 7 (row 8), with c_dc as captured, c the active DC
term and S the sum of the seven tap targets of this load, each saturated to
18 bits:

    c_t = round( -(2 c_dc * v_dc - S * conj(c)), 17 )

Each coefficient w (c for the DC term) then moves towards its target:

    w_new = saturate_18( w + floor( (w_t - w) / 2^BS_ALPHA ) )

w is the active coefficient, read through ``coef_rd_chain`` and
``coef_rd_index`` and taken one cycle after the request. Each tap index
takes eleven cycles: the read, four products, the two-step update and the
write to the shadow bank through ``coef_wr_*``. The DC index takes fifteen,
because S conj(c) needs four more products. ``BS_ALPHA`` is read for each
index, at its update step, so a write during a load applies from the next
index at the latest. A coefficient whose I or Q part saturates gives a
load-saturated event (bit 4). After index 7, ``coef_swap`` is pulsed for
the chain, with the load-done event (bit 9).

Scaling
~~~~~~~

The regressor's constant element is half of full scale, so the DC term of
the desired value is v_dc / 2. With h the loop gain from the TX output to
the loopback, a TX image k and a TX offset d show in the desired value as
v = (h / conj(h)) * k and v_dc = 2 h d. With c_tap = conj(h) / h and
c_dc = 1 / (2h), w_t = -k, which cancels the image whatever the loop phase,
and c_dc v_dc = d.

The transmitter also images the DC term. With K the sum of its image taps,
which the tap targets give as S = -K, the output DC is c + K conj(c) + d,
and the DC target is -d - K conj(c). Its fixed point under the load is

    c = -(d - K conj(d)) / (1 - abs(K)^2)

which cancels the leakage together with the transmitter's image of the DC
term, whatever the loop phase. The history holds the transmitted samples,
so v estimates the analog impairment itself and the targets are absolute.
alpha only sets how fast the load follows them.

Timing of one snapshot
~~~~~~~~~~~~~~~~~~~~~~

From the request, K enters within one frame. Row 8 of K runs in its 14th to
16th frames at U = 40, and the copy ends 607 cycles after the start of the
frame in which K entered (668 at U = 56), so we take 16 frames for the
array. The solve then takes about 36 reads plus the reciprocal of the first
rows, and the lock and the load at least 99 cycles. The smallest B is 32,
so all of this must fit in 32 frames when every frame carries an
update (1280 cycles at U = 40, 1792 at U = 56). We measured it with a
stand-in for the array that answers each snapshot read after a fixed
latency, and with ``coef_ready`` one cycle after ``coef_lock`` (three cycles
earlier than in the block):

====================  ====================  ====================
array read latency    request to swap,      request to swap,
(cycles)              U = 40                U = 56
====================  ====================  ====================
1                     1041                  1313
8                     1144                  1416
12                    1272                  1544
13                    1308                  1580
18                    1488                  1760
19                    1524                  1796
30                    1920                  2192
====================  ====================  ====================

Each cycle of read latency adds 36 cycles. The snapshot fits in B = 32
updates while the array answers a read within 12 cycles at U = 40 and
within 18 cycles at U = 56. A slower array is not an error: the next
request then waits for the solve, and the snapshot period grows beyond B.

Power-down and reset
--------------------

``stop`` rises at the start of a power-down, and the estimator reset
follows ten cycles later.

* Intake stops in the same cycle. A sample being processed is dropped, and
  an update waiting for its frame start does not enter.
* A snapshot that is being copied or solved is abandoned with no event.
* A load stops at once. No write and no swap leave ``backsub`` from the
  cycle ``stop`` is high, and the shadow bank stays partial once
  ``coef_lock`` has risen, with or without a write.

After the reset every count, the frozen state and the regularization index
start from 0, the history is treated as empty (count 0) and no snapshot is
live.

Loopback receiver calibration
-----------------------------

``LB_DC`` and ``LB_IMAGE`` describe the loopback receiver alone, and the
hardware only subtracts them. The SoC must measure them so that no TX
impairment gets into them:

* d_lb with the loopback input disconnected from the transmitter, so that
  the receiver sees only its own offset.
* k_lb with an independent tone into the receiver, or from two estimates
  of the tap image taken with the loopback phase turned by 90 degrees (and
  the alignment taps turned with it). Turning h by 90 degrees changes the
  sign of h / conj(h), so the TX part of v changes sign and the receiver
  part does not: k_lb is the mean of the two results.

Measured with the transmitter muted, d_lb would hold the TX leakage and k_lb
no image, and the loop would then cancel the receiver's errors instead of
the transmitter's.

Assumptions on the array
------------------------

``u_est`` relies on these properties of ``qr_array``:

* ``upd_x`` and ``upd_chain`` are taken in the frame-start cycle. The
  update register may change in any later cycle.
* A ``snap_req`` is never in a frame-start cycle.
* ``snap_chain`` is taken with ``snap_req``, so ``backsub`` drives it from
  ``CAL_CTRL.chain`` and not from its own register of the snapshot's chain,
  which is loaded at the end of that cycle.
* A new snapshot read may be requested in the cycle ``snap_rd_valid`` of
  the previous one is high.
* ``snap_rii`` holds from ``snap_ready`` until the next capture.
* ``snap_cancel`` disarms a capture that has not started.

Verification
------------

``tests/unit/estimator/run.sh`` builds the benches with Verilator under
``build/unit/estimator`` and compares them bit for bit with
``model/estimator.py``. The vectors in ``tests/cases/estimator`` come from
``tests/unit/estimator/gen_cases.py``, and the script first checks that
they are current.

===================  ========================================================
bench                checks
===================  ========================================================
``tb_align``         both histories and ``align``, every window entry against
                     the model, D = 2, 3, 37 and 1000, rounding ties,
                     saturating taps
``tb_lb_in``         126 samples of y', desired value and energy, latency 22,
                     extreme values, a constant window (energy 0) and
                     alternating windows on both sides of the 34-bit clip
``tb_reciprocal``    437 values of R_ii (all powers of two, both ends of the
                     range, random), latency 22
``tb_backsub``       22 snapshots: solve and load of random and badly
                     conditioned systems, alpha 0 to 7, load and solution
                     saturation, R_ii = 0 and 1 with and without a floor,
                     R_ii at the floor, a break before K enters (kept) and
                     during the copy (discarded), coefficient changes in
                     each phase, ``stop`` during a load; N_ROT 3 and 2,
                     read latency 1, 6 and 30
``tb_estimator``     the whole estimator with the array stand-in: every update
                     entering the array against the model over 1200 samples
                     per chain, with a reference gap, ``ref_break`` pulses
                     (one leaving a loopback sample at a count of exactly
                     D + 16), a quiet stretch, wrong-chain and overrun
                     samples and regularization; N_ROT 3 and 2, and once
                     more with ``qr_array`` itself at N_ROT 3. A directed
                     stream at N_ROT 3 with ``E_MIN`` = 131072 sends a
                     constant reference (every sample frozen), then an
                     alternation of (68, 29) with E = 131160 (updates) and
                     of (68, 28) with E = 129792 (frozen)
===================  ========================================================

The script also lints each unit with Verilator. It prints one line per check
and ends with the number passed and failed.
