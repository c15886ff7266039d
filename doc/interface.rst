Interface specification
=======================

This is what a user of ``iqc`` sees at its ports and registers. It is
written so that the block can be verified from it alone.

Ports
-----

==================  ====  =====  ===========  ====  ==============================================
port                dir   width  timed by     edge  use
==================  ====  =====  ===========  ====  ==============================================
``clk_core``        in    1                   W     983.04 MHz core clock
``clk_ring``        in    1                   W     100 MHz ring clock
``rst_core_n``      in    1      async        W     core reset, active low
``rst_ring_n``      in    1      async        W     ring reset, active low
``tx0_in_iq``       in    32     clk_core     N     chain 0 sample {I[15:0], Q[15:0]}
``tx0_in_stb``      in    1      clk_core     N     chain 0 sample strobe
``tx1_in_iq``       in    32     clk_core     N     chain 1 sample
``tx1_in_stb``      in    1      clk_core     N     chain 1 sample strobe
``tx0_out_iq``      out   32     clk_core     S     chain 0 corrected sample
``tx0_out_stb``     out   1      clk_core     S     chain 0 output strobe
``tx1_out_iq``      out   32     clk_core     S     chain 1 corrected sample
``tx1_out_stb``     out   1      clk_core     S     chain 1 output strobe
``lb_iq``           in    32     clk_core     S     loopback sample {I, Q}
``lb_stb``          in    1      clk_core     S     loopback strobe
``lb_chain``        in    1      clk_core     S     chain that the loopback sample came from
``ring_in_data``    in    8      clk_ring     W     ring byte in
``ring_in_valid``   in    1      clk_ring     W     ring byte valid
``ring_out_data``   out   8      clk_ring     W     ring byte out
``ring_out_valid``  out   1      clk_ring     W     ring byte valid
``pwr_req``         in    1      clk_ring     W     estimator power request
``pwr_ack``         out   1      clk_ring     W     estimator power acknowledge
``scan_en``         in    1      static       W     scan enable, low in ``func``
``test_mode``       in    1      static       W     test mode, low in ``func``
``scan_in``         in    32     shift clock  W     scan chain inputs
``scan_out``        out   32     shift clock  W     scan chain outputs, see below
==================  ====  =====  ===========  ====  ==============================================

Outside ``shift`` each ``scan_out`` bit shows the last flop of its chain,
which may have no reset, so its value is not defined there. The outputs of
the ``PD_EST`` chains (9 to 31) pass through clamps and are low while the
estimator is off.

Samples are two's complement, value = integer / 2^15. Every input and
output on ``clk_core`` and ``clk_ring`` is registered at the port. Input
budgets are 410 ps for TX inputs, 510 ps for the loopback and 4 ns for the
ring and handshake; outputs have 460 ps (TX) and 4 ns (ring and handshake).

TX path
-------

A sample is accepted when ``txN_in_stb`` is high at a rising edge of
``clk_core``. Strobes of one chain must be at least 8 cycles apart. A strobe
that comes less than 8 cycles after the last accepted one is dropped and sets
the chain's strobe-error bit in ``STICKY``. Strobes more than 8 cycles apart
are accepted and count as a break in the reference (see Loopback).

Each accepted sample x[n] produces exactly one output sample, with
``txN_out_stb`` high for one cycle, a constant 12 cycles after the edge that
accepted it. Both chains have the same latency. Between samples
``txN_out_iq`` holds its last value. Samples in flight when ``rst_core_n``
falls produce no output, except that ``txN_out_stb`` can still be high after
the first ``clk_core`` edge that follows the fall.

The output is

    out[n] = x[n] + sum(k = 0..6) w_k * conj(x[n-k]) + c

where x[n-k] are the last accepted samples of that chain (zero after reset),
w_k and c are the eight coefficients of the active bank, and the arithmetic
is exact before one rounding::

    acc_I = xI[n] * 2^17 + cI * 2^15 + sum_k ( wI_k * xI[n-k] + wQ_k * xQ[n-k] )
    acc_Q = xQ[n] * 2^17 + cQ * 2^15 + sum_k ( wQ_k * xI[n-k] - wI_k * xQ[n-k] )
    out   = saturate_16( floor( (acc + 2^16) / 2^17 ) )

Coefficients are 18-bit two's complement, value = integer / 2^17.

Coefficient banks
~~~~~~~~~~~~~~~~~

Each chain has two banks of eight coefficients (taps 0 to 6, then the DC
term). One bank is active, the other is the shadow. Writes, from the ring or
from the estimator, go to the shadow bank. A swap request makes the shadow
bank active, starting with the first sample accepted after the request (a
request in the same cycle as a strobe applies to the next sample). All taps
and the DC term of one output sample come from one bank. Swap requests
that arrive before that sample merge into one swap.

The shadow bank becomes partial when the estimator starts a load of the
chain, before the load reads its first active coefficient, and whole again
when the estimator requests the load's swap. A swap requested from the ring
while the bank is partial is refused and sets the chain's swap-refused bit.
The ``CORR_CTRL`` write itself gets a normal response. A ring swap taken
before the load starts, or an estimator swap still pending, applies first,
with the next accepted sample, and the load waits for it. With the TX idle
the load therefore waits for the next sample. Writing 1 to
``CORR_CTRL.shadow_whole`` marks the bank whole again, during a load too,
and a ring swap after such a mark is taken. Both banks reset to zero.

A swap waits for the next accepted sample, so with the TX idle it can wait
indefinitely. Until that sample, ``ACTIVE`` and ``STATUS`` show the bank in
use, while ``SHADOW`` reads and every write reach the bank that will become
active. Ring swaps and whole marks act one cycle after estimator requests,
and a ``CORR_CTRL`` write with both a whole mark and a swap applies the
whole mark first.

Loopback
--------

The loopback carries one sample of the calibrated chain every ``U`` cycles
(56 cycles as built, with two rotation units, or 40 with three), with
``lb_chain`` naming the chain. A sample
is taken when ``lb_stb`` is high at a rising edge of ``clk_core``. It is
used for an array update only when all of these hold:

* the estimator is on, and ``CAL_CTRL.intake`` is 1 (a sample before
  ``pwr_ack`` rises may be used or ignored, and its events may go
  uncounted);
* ``lb_chain`` equals ``CAL_CTRL.chain`` (otherwise the wrong-chain count
  goes up);
* no loopback frame is open (otherwise the overrun count goes up). A sample
  that passes the chain test and finds no frame open opens one of ``U``
  cycles;
* the calibrated chain has output more than D + 16 contiguous samples
  (otherwise the sample is ignored);
* the DC-free energy of the regressor, the sum of ``|r[m-e] - r[m-e-1]|^2``
  over e = 0..5, is at least ``E_MIN`` (otherwise the low-energy count goes
  up and the array is frozen for that frame).

The count of contiguous samples of a chain is cleared when an output sample
is more than 8 cycles after the previous one, when an input strobe of the
chain is dropped, and, for both chains, when ``CAL_CTRL``, ``DELAY`` or an
alignment tap is written. For the first case, a loopback sample taken at
edge s + 9 or later, where the chain's last ``txN_out_stb`` was high after
edge s, finds the count cleared.

A loopback sample taken at edge t is paired with reference index m = n - 1,
where n is the index of the last output sample of the calibrated chain whose
``txN_out_stb`` was high after an edge before t. The desired value is
y' - r[m] and the regressor is conj(r[m]) ... conj(r[m-6]) and a constant,
as given in the chapter "Estimator", section "Loopback intake".

Estimator settings
------------------

The SoC measures the loopback path before a calibration and programs it:

* The alignment taps are the fractional-delay filter scaled by the loop
  gain h, the complex gain from the TX output to the loopback input, so
  that the aligned reference r equals the expected loopback sample without
  impairments. The block expects 0.3 <= abs(h) <= 1.
* ``C_TAP`` is conj(h) / h and ``C_DC`` is 1 / (2h) for the chain. With
  these the loaded taps cancel the image, and the DC term converges to the
  value that cancels the LO leakage together with the transmitter's image
  of it, whatever the loop phase.
* ``LB_DC`` is measured with the loopback input disconnected, and
  ``LB_IMAGE`` with an independent tone into the receiver (or from two
  estimates taken with the loopback phase turned by 90 degrees). Measured
  with the transmitter muted, they would hold the TX leakage and no image.

Ring
----

The ring carries bytes on ``ring_in_data`` with ``ring_in_valid``. A packet
is exactly eight consecutive valid bytes; a valid gap inside a packet
discards the bytes seen so far and counts a framing error. Packets whose
first byte is not this block's node ID (``NODE_ID``, 0x15 by default) leave
on ``ring_out_data`` unchanged, exactly two ``clk_ring`` cycles later (a
byte sampled at edge t leaves at edge t + 2). A packet's fate (forward,
execute or drop) is decided at its first byte, and bytes already forwarded
before a gap stay sent.

Request packet:

====  =========================================
byte  contents
====  =========================================
0     destination node ID
1     opcode: 0x01 write, 0x02 read
2     register address, bits 11:8 (bits 7:4 zero)
3     register address, bits 7:0
4-7   data, most significant byte first (write)
====  =========================================

Response packet, sent by the block once the access is done:

====  ================================================================
byte  contents
====  ================================================================
0     0x00, the ring master
1     opcode | 0x80, with bit 6 set for an error response
2-3   register address as requested
4-7   read data (read), the request's data bytes (write), zero on error
====  ================================================================

A response is sent only after ``ring_in_valid`` has been low for one cycle,
and its eight bytes are contiguous. The master keeps one request
outstanding. Outcomes when requests meet:

* A request for this block that arrives while an earlier one is still being
  executed or answered is dropped without a response, and
  ``RING_DROPS`` counts it.
* A packet to be forwarded that arrives while a response is being sent is
  dropped, and ``RING_DROPS`` counts it.
* While the core is in reset, each request for this block gets an error
  response at once and ``RING_RESET_ERRS`` counts it. A request that is
  being executed when the core reset asserts gets an error response and is
  counted too. Requests for the registers from 0xFF0, and requests with an
  unknown opcode or with bits 7:4 of byte 2 set, are answered as at any
  other time and are not counted.
* An access to an unmapped address, or a write to a read-only register,
  gets an error response and changes nothing. So do an unknown opcode, an
  address byte 2 with bits 7:4 set, a write of ``DELAY`` outside 2 to 1000
  and a write of ``BS_PERIOD`` below 32. Both ranges are judged on the field
  (``DELAY[9:0]``, ``BS_PERIOD[15:0]``). Bits above a field are ignored, in
  every register.

A response can follow forwarded bytes with no gap on the output. A ring
reset during an access can leave the access done with no response.

A ring reset alone ends any packet in progress. After the reset the hop
waits for ``ring_in_valid`` to be low for a cycle before it takes a new
packet, so the rest of an interrupted packet is ignored. It leaves the core,
the registers and the power state as they are.

Bytes are taken from the third rising edge of ``clk_ring`` after
``rst_ring_n`` rises. A packet whose first byte comes at the first or second
edge is ignored whole, even when ``ring_in_valid`` was low before it.

Register accesses cross into ``clk_core`` through a four-phase handshake.
The core acts only on a request that rises after its own reset has ended.

Power handshake
---------------

``pwr_req`` and ``pwr_ack`` form a four-phase handshake on ``clk_ring``. The
SoC raises VDD_EST, then ``pwr_req``; the block answers with ``pwr_ack`` high
once the estimator is running. The SoC lowers ``pwr_req``; the block clamps
the estimator's outputs and answers with ``pwr_ack`` low, after which the SoC
may remove VDD_EST.

Cycle 0 is the first ``clk_core`` edge that samples the synchronized
``pwr_req`` high (low for a power-down), and cycle c is c edges later.
Power-up:

=====  ============================================================
cycle  action
=====  ============================================================
0      estimator clock on, estimator reset held
16     estimator reset released; it clears the R store
176    clamps released
180    ``pwr_ack`` raised (then synchronized into ``clk_ring``)
=====  ============================================================

Power-down:

=====  ============================================================
cycle  action
=====  ============================================================
0      loopback intake stopped, coefficient load abandoned
4      clamps on
8      estimator clock stopped
10     estimator reset asserted
12     ``pwr_ack`` lowered
=====  ============================================================

``pwr_req`` passes two ``clk_ring`` flops (the port register and a flop on
the synchronized core reset) and a two-flop synchronizer into ``clk_core``.
``pwr_ack`` leaves a ``clk_core`` flop and passes a two-flop synchronizer in
``clk_ring``, whose second flop is the output register.

A change of ``pwr_req`` during a sequence is acted on when the sequence
ends, so ``pwr_ack`` rises at the end of a power-up and falls after the
power-down that follows. A ring reset alone leaves the power state and the
handshake as they are. ``pwr_req`` is still sampled, and a change is acted
on. A core reset alone puts the clamps on at once, stops and resets the
estimator and lowers ``pwr_ack``; a power-up follows if ``pwr_req`` is
still high.

A load that is abandoned leaves the shadow bank partial, even when it made
no write, and no swap happens. A snapshot or back-substitution that is cut
off is lost. The estimator restarts from reset and the corrector keeps its
coefficients.

Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read 0.
``STICKY`` bits are set by events and cleared by writing 1.

=======  ===================  ====  ===============================================
address  name                 type  fields
=======  ===================  ====  ===============================================
0x000    ``ID``               RO    0x49514301
0x001    ``STATUS``           RO    [1:0] power state (0 off, 1 powering up, 2 on,
                                    3 powering down), [2] clamps on, [3] estimator idle,
                                    [5:4] active bank chain 0/1, [7:6] shadow partial
                                    chain 0/1
0x002    ``STICKY``           W1C   [0] chain 0 strobe error, [1] chain 1 strobe
                                    error, [2] chain 0 swap refused, [3] chain 1 swap
                                    refused, [4] snapshot discarded, R_ii floor,
                                    [5] discarded, reference break, [6] discarded,
                                    reciprocal saturated, [7] discarded, c_tap or c_dc
                                    written (any write, of the same value too),
                                    [8] load saturated, [9] solution saturated
0x003    ``CAL_CTRL``         RW    [0] chain, [1] intake, [2] back-substitution
                                    enable (reset 0)
0x004    ``DELAY``            RW    [9:0] coarse delay D, 2 to 1000 (reset 64)
0x005    ``SQRT_LAMBDA``      RW    [17:0] sqrt(lambda), units 2^-18
                                    (reset 261632). A write applies from the next
                                    row pass, so an update in the array may use
                                    both values.
0x006    ``REG_PERIOD``       RW    [15:0] N_REG, accepted samples per
                                    regularization update, 0 = none (reset 64)
0x007    ``REG_AMP``          RW    [15:0] sqrt(delta), sample units (reset 2048)
0x008    ``BS_PERIOD``        RW    [15:0] B, updates between snapshots, at least
                                    32 (reset 256)
0x009    ``BS_ALPHA``         RW    [2:0] load step alpha = 2^-value (reset 2)
0x00A    ``RII_FLOOR``        RW    [25:0] smallest R_ii for a load (reset 64)
0x00B    ``RII_INIT``         RW    [25:0] R_ii after power-up (reset 1024)
0x00C    ``E_MIN``            RW    [31:0] threshold on the DC-free energy, the sum
                                    of ``|r[m-e] - r[m-e-1]|^2`` over e = 0..5, r in
                                    sample integers (reset 8192)
0x00D    ``LB_COUNTS``        RO    [15:0] wrong-chain samples, [31:16] overruns
0x00E    ``EST_COUNTS``       RO    [15:0] low-energy samples, [31:16] loads
0x00F    ``UPDATES``          RO    [31:0] array updates started, regularization
                                    updates included
0x010    ``ALIGN_TAP_I[k]``   RW    [15:0] fractional-delay tap k at 0x010 + 2k, I,
                                    units 2^-14 (reset 0)
0x011    ``ALIGN_TAP_Q[k]``   RW    [15:0] tap k at 0x011 + 2k, Q (k = 0..7)
                                    (reset 0)
0x020    ``LB_DC_I/Q``        RW    0x020, 0x021: [15:0] d_lb, sample units (reset 0)
0x022    ``LB_IMAGE_I/Q``     RW    0x022, 0x023: [15:0] k_lb, units 2^-15 (reset 0)
0x024    ``C_TAP0_I/Q``       RW    0x024, 0x025: [17:0] c_tap, chain 0, units 2^-16
                                    (reset 0)
0x026    ``C_DC0_I/Q``        RW    0x026, 0x027: [17:0] c_dc, chain 0, units 2^-16
                                    (reset 0)
0x028    ``C_TAP1_I/Q``       RW    0x028, 0x029: chain 1 (reset 0)
0x02A    ``C_DC1_I/Q``        RW    0x02A, 0x02B: chain 1 (reset 0)
0x030    ``CORR_CTRL``        WO    [0] swap chain 0, [1] swap chain 1,
                                    [4] shadow_whole chain 0, [5] chain 1
0x040+   ``SHADOW0``          RW    0x040 + 2k: I, 0x041 + 2k: Q, [17:0], k = 0..7
0x050+   ``ACTIVE0``          RO    the same for the active bank of chain 0
0x060+   ``SHADOW1``          RW    chain 1
0x070+   ``ACTIVE1``          RO    chain 1
0xFF0    ``RING_RESET_ERRS``  RO    [15:0] requests answered with an error during a
                                    core reset (kept in the ring hop)
0xFF1    ``RING_DROPS``       RO    [15:0] packets dropped
0xFF2    ``RING_FRAME_ERRS``  RO    [15:0] packets cut short
=======  ===================  ====  ===============================================

Registers from 0xFF0 are kept in the ring hop and answer during a core reset
too. Signed fields (``ALIGN_TAP``, ``LB_DC``, ``LB_IMAGE``, ``C_TAP``,
``C_DC``, ``SHADOW`` and ``ACTIVE``) read back sign-extended to 32 bits.
``CORR_CTRL`` reads 0. Counters saturate. The ring counters are cleared by a
ring reset and the others by a core reset. An event sets its ``STICKY`` bit
even in the cycle of a write that clears it. Any write to ``CAL_CTRL``
counts as a change of chain for the reference count. ``STATUS[2]`` shows the
clamp enable itself, so it reads 0 in test mode.

Collisions
----------

=============================================  ========================================
requests that meet                             outcome
=============================================  ========================================
ring write to a shadow coefficient and an      the estimator's write is made first and
estimator write, same cycle                    the ring write in the next cycle, so
                                               the ring's value stays
swap request and estimator load                a ring swap from the start of the load
                                               is refused (bank partial); a swap taken
                                               or pending before it applies first, with
                                               the next accepted sample, and the load
                                               waits for it; the load's own swap
                                               applies from the next sample
history write and read, same bank              the write goes first; the read waits one
                                               cycle (the schedule leaves room)
R store update and snapshot traffic            updates own their slots; snapshot copies
                                               and reads use only idle slots
chain, D or tap change with updates in         updates in flight finish with their own
flight                                         chain tag and regressors; intake waits
                                               for D + 16 contiguous samples; a change
                                               of chain withdraws a snapshot request
                                               whose update has not entered the array
power-down during snapshot, solve or load      the work is lost; a load already begun
                                               leaves the bank partial, with no swap
strobes closer than 8 cycles                   sample dropped, strobe-error bit set
strobe missing                                 output skips it; reference break
=============================================  ========================================
