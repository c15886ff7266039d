Reference model
===============

The reference model in ``model/`` describes the corrector bit for bit, the
analog transmitter and loopback around it, and the calibration loop that
closes through the estimator. It serves two purposes: the expected outputs
of the testbench, and the model runs that show the correction targets of the
plan are met in the cases raised by the design review.

Contents
--------

=================  ==========================================================
file               contents
=================  ==========================================================
``corrector.py``   bit-exact corrector: formula, rounding, saturation, delay
                   line of accepted samples, two banks and the swap rule
``signals.py``     NR-like stimuli at 122.88 MSPS: 20 MHz carriers of 612
                   subcarriers at 30 kHz with random QPSK, 16-QAM or 64-QAM,
                   crest factor limited to 8 dB by clipping and filtering,
                   silence and all-zero stretches, fixed seeds
``analog.py``      transmitter image (FIR on the conjugate of the corrector
                   output), LO leakage, loop gain h, loop delay, receiver
                   image and DC, white noise, 16-bit loopback converter,
                   decimation by five
``system.py``      closed loop, the floating-point array, and the judgement
                   at the TX output
``estimator.py``   bit-exact intake, regressor, back-substitution and load
``qr_array.py``    bit-exact QR-RLS array, with its CORDIC in ``cordic.py``
``gen_cases.py``   testbench vectors in ``tests/cases/``
``studies.py``     the model runs for the design review
=================  ==========================================================

Closed loop
-----------

The loop runs frame by frame. In every frame each active chain passes five
samples through its corrector and its analog transmitter, and the loopback
delivers one sample of the calibrated chain, D samples after the transmitted
sample it belongs to. The intake rules are those of the estimator: a count
of more than D + 16 samples since the last chain change, the energy freeze
against ``E_MIN``, and a regularization update in place of every N_REG-th
accepted sample. Every B updates a snapshot is requested, and update K, the
first one after the request, is the one captured. A request that finds a
snapshot live waits. The swap follows K after a fixed 28 frames, which
matches the request-to-swap time of the back-substitution at U = 40 with a
short array read latency. A chain, D or tap change within 16 frames of K
discards the snapshot as a reference break, and a write of the snapshot
chain's own c_tap or c_dc before the swap discards it too.

The array can be chosen with ``--array``:

* ``float``: a complex floating-point QR-RLS in sample units, with the
  rotation order of the hardware (phase of x_i first, then the real
  rotation against sqrt(lambda) R_ii). Solve and load are in floating point
  and the new coefficients are rounded to 18 bits.
* ``rounded``: the bit-exact intake, alignment, loopback correction,
  back-substitution and load of ``estimator.py``, around the same
  floating-point array fed with integer rows in array units. Its snapshot is
  rounded to integers.
* ``fixed``: the bit-exact array as well (``qr_array.py``).

The transmitter images the corrector's DC term c through its image taps, so
the DC at its output is c + K conj(c) + d, with K the sum of the image taps
and d the leakage. In all three models the DC target of a load is therefore
-d - K conj(c), with c the active DC term and K taken as minus the sum of the
seven tap targets. Repeated loads settle at c = -(d - K conj(d)) / (1 - abs(K)^2),
where the output DC is zero.

The model keeps these simplifications. The loop delay is a whole number of
samples and the alignment filter is a single tap equal to h, so the
reference matches the loopback exactly apart from the impairments. The
contiguous count is kept per chain in samples since the last chain change,
and the studies have no strobe gaps. h, c_tap and c_dc are programmed from
the exact loop gain.

Judging at the TX output
------------------------

Each study ends with the coefficients in force. A fresh stimulus of the same
carrier layout (peak 0.9 of full scale, 16,384 samples) is passed through
the bit-exact corrector with those coefficients and through the analog
transmitter without noise, once as s, once as j*s and once as zeros. The
corrector and the transmitter are widely linear, so the part in s and the
part in conj(s) of the output separate, apart from the rounding of the
corrector:

* residual image (dBc): power of the conj(s) part over power of the s part;
* LO leakage (dBFS): magnitude of the output for zero input.

``tests/model/test_analog.py`` checks this measure against a spectrum
computation for flat and shaped images and for a known phase error. It also
checks the decimated loopback stream and the receiver's image and DC.

Analog settings
---------------

============================  ===============================  ===============================
setting                       chain 0                          chain 1
============================  ===============================  ===============================
image taps a_0, a_1, a_2      0.026-0.014j, -0.0042+0.0031j,   -0.019+0.022j, 0.0035+0.0018j,
                              0.0011-0.0006j                   -0.0007+0.0009j
LO leakage L                  0.012-0.013j                     -0.016+0.006j
loop gain h                   0.55 at 0.9 rad                  0.4 at -2.3 rad
loop delay                    1,000 samples                    1,000 samples
loopback noise                -60 dBFS                         -60 dBFS
============================  ===============================  ===============================

Uncorrected, chain 0 has a residual image of -31.1 dBc and a leakage of
-35.0 dBFS with the four-carrier stimulus. The estimator runs with the reset
values of its registers unless a study says otherwise (``REG_AMP`` 2048,
``E_MIN`` 8192, ``SQRT_LAMBDA`` 261632, ``REG_PERIOD`` 64, ``BS_ALPHA`` 2).
The loopback is decimated by seven, as with two rotation units.

Test vectors
------------

``python3 model/gen_cases.py`` writes the vectors in ``tests/cases/``, and
``tests/cases/README.rst`` lists them. The inputs are multi-carrier stimuli
(four carriers on chain 0, three on chain 1, different seeds) with the
largest I or Q component at 0.97 of full scale. ``coef_a`` holds small
image taps and a DC term for each chain, plus one large tap per chain (tap 3
of chain 0 at about 0.37, tap 0 of chain 1 at about 0.37), so that both
outputs saturate on some samples (6 and 8 of 2,048). The expected outputs
assume ``coef_a`` active from the first sample and a zero delay line.

``tests/model/test_corrector.py`` compares ``out_a0`` and ``out_a1``, 40
random and extreme-valued blocks, the rounding ties, and a split run with
bank swaps against an independent evaluation of the formula in exact
rational arithmetic. ``tests/model/test_vectors.py`` regenerates the files
twice into a temporary folder and compares them byte for byte with the
committed ones.

Studies
-------

The table was produced by ``python3 model/studies.py --array fixed``, then
``--array float`` and ``--array rounded``, each on one core (about four
minutes for the bit-exact run and one minute for each of the others), with
the reset values above and a decimation of seven. The figures are residual
image in dBc and then LO leakage in dBFS, and where two chains are judged the
worse of the two is given. A study marked "miss" reproduces a fault of the
review with the fix removed, and its result is "ok" when the targets are
missed.

=====================  ==================================  =====  ===========  ===========  ===========  ======
study                  setup                               want   fixed        float        rounded      result
=====================  ==================================  =====  ===========  ===========  ===========  ======
uncorrected            all coefficients zero               miss   -31.1 -35.0  -31.1 -35.0  -31.1 -35.0  ok
one_carrier            one carrier, 8,000 frames           meet   -73.7 -92.7  -73.6 -92.9  -73.8 -92.7  ok
two_carriers           two carriers, 8,000 frames          meet   -71.0 -80.8  -71.3 -92.9  -71.2 -92.7  ok
zeros_updating         20,855 updates of zeros after       meet   -67.9 -80.8  -68.6 -80.8  -67.8 -85.9  ok
                       power-up, freeze off, then 6,000
                       frames of signal
zeros_frozen           21,000 frames of zeros, freeze on   meet   -67.6 -81.8  -68.7 -92.7  -67.9 -94.0  ok
                       (no update), then 6,000 frames of
                       signal
zeros_unprotected      as zeros_updating, no               miss   -54.6 -83.7  -57.3 -11.1  -60.2 -60.7  ok
                       regularization, no R_ii floor
b1_after_powerup       B = 1, load in the next frame,      meet   -65.2 -78.5  -65.4 -85.9  -65.8 -85.9  ok
                       4,000 frames
smallest_b_d1000       B = 32, D = 1,000, 6,000 frames     meet   -67.7 -80.7  -67.8 -79.5  -68.4 -79.5  ok
receiver_dc_image      receiver image -40 dBc, DC -46      meet   -72.2 -73.8  -72.7 -76.2  -71.8 -76.0  ok
                       dBFS, corrected by d_lb and k_lb
receiver_uncorrected   the same without d_lb and k_lb      miss   -40.1 -41.0  -40.1 -41.0  -40.1 -41.0  ok
silence                4,000 frames of signal, 8,000 of    meet   -67.1 -73.8  -67.5 -75.1  -67.2 -74.0  ok
                       zeros, freeze on
silence_unfrozen       the same, freeze off                miss   -29.3 -77.1  -31.1 -86.6  -31.1 -86.6  ok
chain_ctap             chain 0 to 1, C_TAP1 and C_DC1      meet   -65.8 -79.0  -66.5 -83.5  -66.5 -82.3  ok
                       written in frame K + 1 of a chain
                       0 snapshot
chain_ctap_late        the same in frame K + 20            meet   -67.4 -79.0  -67.5 -86.3  -67.3 -82.3  ok
chain_ctap_shared      frame K + 20, one shared c_tap      miss   -59.8 -39.5  -60.0 -39.5  -59.8 -39.5  ok
                       and c_dc
fixed_against_float    bit-exact and floating-point        meet   -64.6 -70.7  -64.6 -70.7  -64.6 -70.7  ok
                       array on the same rows, 4,000
                       frames
imaged_dc              image -22 dBc, leakage -22 dBFS,    meet   -58.2 -80.8  -57.8 -82.1  -57.8 -78.4  ok
                       40 loads on each of two chains
imaged_dc_24           the same at -24 dBc and -24 dBFS    meet   -57.3 -79.7  -57.9 -80.9  -58.0 -80.9  ok
=====================  ==================================  =====  ===========  ===========  ===========  ======

All eighteen studies met their expectation in each of the three runs, and
each command exited with 0.

``imaged_dc`` and ``imaged_dc_24`` use two chains of their own. Each has a
single image tap k and a leakage d of the same level at random phases, so
that abs(k d) is -44 dBFS or -48 dBFS. The loop gain is 0.3 on chain 0 and
1.0 on chain 1, at random phases. Both chains carry three carriers at 0.2
rms, B is 64, and the alignment taps, ``C_TAP`` and ``C_DC`` are set from h
as in "Estimator settings" of the interface. Chain 0 is calibrated for 40
loads and then chain 1 for 40 loads.

Besides the two targets, some studies check more:

* ``zeros_updating`` and ``zeros_unprotected`` need every coefficient part
  below 2^14 over the whole run and no saturated load or solution, and
  their leakage figure is the worse of the one at the end of the zeros and
  the one after the signal. ``zeros_frozen`` needs no update during the
  zeros and no saturated load.
* ``silence`` needs the active coefficients unchanged over the silence once
  the last load from before it has landed.
* ``chain_ctap`` needs the chain 0 load discarded and the chain 0
  coefficients unchanged, and ``chain_ctap_late`` needs the load to go
  ahead.
* ``b1_after_powerup`` and ``smallest_b_d1000`` need no saturated load or
  solution.
* ``imaged_dc`` and ``imaged_dc_24`` need exactly 40 loads on each chain and
  no saturated load or solution.
* ``fixed_against_float`` feeds every row of a four-carrier loop to both
  arrays and solves both snapshots with the bit-exact back-substitution. It
  needs the two solutions within -60 dBc (taps, as the power of the
  difference) and -60 dBFS (DC term) of each other after the first 1,000
  updates. They were within -68.9 dBc and -78.6 dBFS. It always runs the
  bit-exact array, so its row is the same in all three runs.

``tests/model/test_load.py`` checks the floating-point load targets against
the bit-exact load (within 1 LSB for the taps and 4 LSB for the DC term,
which sums seven rounded tap targets), checks that repeated loads settle
where the DC at the TX output is zero, and runs ``imaged_dc`` and
``imaged_dc_24`` on the floating-point and the bit-exact array against both
targets.

Findings
--------

Zero samples and the ridge.
  This finding set the reset value of ``REG_AMP``. With the earlier reset
  value of 256 and the freeze off, with zero samples the tap regressors are only the small DC of the
  corrector output, so the ridge holds the tap rows of R near 1,000 array
  units. In the bit-exact array the lower R_ii then settle about 30% above
  those of the floating-point array fed the same rows (1,087 against 847 for
  R_22 after 5,797 updates), which points to roughly 40 array LSB of
  rounding error per update in the elements that reach the lower rows. The
  tap solutions wander to 0.19 of full scale, and after 20,797 updates the
  image is at -14.2 dBc and the leakage at -49.3 dBFS. In floating point the
  same run stays at -28.1 dBc. With ``REG_AMP`` = 2048 the ridge holds R_ii
  near 8,000, the bit-exact run stays at -30.0 dBc and -80.8 dBFS with parts
  of at most 7,236, and the other studies are not affected (one carrier
  -72.2 dBc, two carriers -72.6 dBc, both bit-exact). ``REG_AMP`` now
  resets to 2048, and the energy freeze, on by default, avoids the case as
  well, because the array takes no update from zero samples.

Chain change.
  The chain change of ``chain_ctap`` falls inside the copy of update K, so
  the snapshot is discarded as a reference break. A write of another chain's
  c_tap or c_dc does not discard a snapshot by itself. In
  ``chain_ctap_late`` the change comes after the copy and the load goes
  ahead with the values of chain 0 captured at the request, which keeps
  chain 0 corrected. ``chain_ctap_shared`` models a single c_tap and c_dc
  read at load time: chain 0 then takes a quarter step towards a target
  rotated and scaled by the other chain's loop gain, and its leakage rises
  to -39.5 dBFS.

Silence without the freeze.
  The forgetting factor and the ridge pull the taps towards zero, and the
  image returns to -31.1 dBc (float) or -29.3 dBc (bit-exact) after 8,000
  frames of zeros.

Regularization and floor.
  ``zeros_unprotected`` shows the fault of the review: coefficient parts up
  to full scale, saturated solutions, and the image at -4.4 dBc (float) or
  +0.5 dBc (bit-exact) right after the zeros. In the float run the sum of
  the tap targets grows beyond 1 in magnitude during the zeros, and the DC
  term follows it to a leakage of -11.1 dBFS, because its target includes
  K conj(c).

Image of the DC term.
  The leakage figures of the studies expected to meet lie between -70 and
  -94 dBFS, below the -67 dBFS that abs(K d) reaches with the chain 0
  impairments, and ``imaged_dc`` holds -80.8 dBFS with abs(K d) at -44 dBFS.
  The image figures of ``imaged_dc`` and ``imaged_dc_24`` are those of
  chain 0, and chain 1 reaches -68 dBc. The loop gain of 0.3 on chain 0
  leaves the loopback noise 10 dB higher against the reference than on
  chain 1. Note that the DC update converges only while abs(K) is below 1,
  which ``zeros_unprotected`` breaks during its zeros.

What was not run: fractional loop delays and a mismatched alignment filter,
strobe gaps and dropped strobes (the testbench covers the reference breaks),
other noise than white noise, a decimation of five (N_ROT = 3), and the
exact load latency of the RTL. The bit-exact array and estimator are taken
as they stood when the fixed run was made.
