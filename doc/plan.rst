IQ corrector with QR-RLS estimator
==================================

The block corrects transmit IQ imbalance and LO leakage for two transmit
chains of a small-cell radio. An always-on corrector filters every sample
with a widely linear filter. A switched estimator compares the loopback with
the transmitted reference, solves for the residual impairment with a QR-RLS
array, and loads new coefficients into the corrector. The block is one flat
level, ``iqc``, in ASAP7 at 983.04 MHz (1017.2 ps).

What is seen at the ports and registers is in the interface specification
(``interface.rst``). The array and its frame schedule are in ``array.rst``,
the rest of the estimator in ``estimator.rst``, and the corrector in
``corrector.rst``, and the floorplan, power grid and clock plan in
``floorplan.rst``. The mapping of the array onto shared processors follows
"Reconfigurable antenna processing with matrix decomposition using FPGA
based application specific integrated processors", sections 4.2 to 4.5.

Correction targets
------------------

We hold the corrected transmitter to these figures, judged at the TX output
of the analog model (``model/``) after convergence, with the estimator
running on an impaired loopback:

=============================================  =========
figure                                         target
=============================================  =========
residual image, relative to the wanted signal  -50 dBc
residual LO leakage, relative to full scale    -50 dBFS
=============================================  =========

Word widths below were chosen against these targets with the model.

Clocks, resets and modes
------------------------

=============  ============  =====================================================
clock          frequency     serves
=============  ============  =====================================================
``clk_core``   983.04 MHz    port registers, correctors, registers, power control,
                             and (through its own clock gate) the estimator
``clk_ring``   100 MHz       register ring hop, power handshake flops
=============  ============  =====================================================

The clocks are asynchronous. ``rst_core_n`` and ``rst_ring_n`` are active
low, asserted asynchronously and released through a two-flop synchronizer in
their own domain. Every other flop has a synchronous reset, fed by a
registered reset tree, because no ASAP7 scan flop has an asynchronous reset.
The core reset is also synchronized into ``clk_ring`` so that the ring hop
and the power handshake flops see it.

=================  ========================================================
mode               meaning
=================  ========================================================
``func``           main mode, estimator powered and clocked
``func_estoff``    estimator off: clamps on, estimator clock stopped
``shift``          scan shift, both clocks at 100 MHz, ``scan_en`` high
=================  ========================================================

Units
-----

=================  =========  ==============================================
instance           domain     function
=================  =========  ==============================================
``u_ring``         PD_AON     ring hop, ``clk_ring`` side of register access
``u_cfg``          PD_AON     configuration and status registers
``u_pwr``          PD_AON     power controller, clamp enable, estimator
                              clock gate and reset
``u_corr0/1``      PD_AON     corrector, one per chain
``u_iso``          PD_AON     clamps on every estimator output
``u_est_cg``       PD_AON     estimator clock gate at the domain boundary
``u_est``          PD_EST     estimator: history, alignment, loopback intake,
                              QR-RLS array, back-substitution
=================  =========  ==============================================

Inside ``u_est``: ``u_hist0`` and ``u_hist1`` (four ``sram_256x32`` each),
``u_align``, ``u_lb``, ``u_ctrl``, ``u_seq``, ``u_bnd``, ``u_rot0`` to
``u_rot2``, ``u_rstore`` (one ``sram_128x64_1r1w``) and ``u_bs``.

Sizing parameter
----------------

``N_ROT`` is the number of rotation units, a parameter of ``iqc``. The frame
``U`` is 40 cycles for three units and 56 for two, and the loopback is
decimated by ``U/8`` (five or seven). The schedule for both is generated and
proved by ``model/schedule.py``. The block is built with ``N_ROT`` = 2,
because the first synthesis came out far above the planned 50,000 cells
with either value and two units come nearest (see Cell count).

Cell count
----------

The first synthesis (run record "Synthesis 1") gave these counts with two
rotation units, before scan:

==============================  =========  ======
domain and unit                 cells      flops
==============================  =========  ======
PD_AON: two correctors             32,547   2,940
PD_AON: registers, ring, power      6,275   1,196
PD_EST: QR array                   68,612   9,102
PD_EST: align, intake, backsub     29,419   3,443
PD_EST: history                     1,274     212
total                             138,127  16,893
==============================  =========  ======

The plan's estimate of 50,000 cells (19,000 always-on, 31,000 switched) was
made before any RTL. The CORDIC pipelines, the correctors' multipliers and
the estimator's complex multipliers account for the difference, and we take
the measured figure as the planned size. Scan, clock and repair buffers come
on top.

The array was later pipelined one stage deeper and synthesis changed to one
ABC mapping pass (run record "Place 4"). That netlist has 140,851 cells and
17,818 flops, and its cell area is 21,433 um2 against 21,890 um2 before.

Domain boundary
---------------

Every output of ``u_est`` passes a clamp in ``u_iso`` before it reaches
always-on logic. Clamps to 0 are AND gates and clamps to 1 are OR gates,
enabled by ``iso_en``. Inputs of ``u_est`` come straight from always-on
registers.

=============================  =====  ======  ======================================
signal (``u_est``)             dir    width   use
=============================  =====  ======  ======================================
``clk``                        in     1       gated ``clk_core`` from ``u_est_cg``
``rst``                        in     1       synchronous reset from ``u_pwr``
``stop``                       in     1       intake stop and load abandon, from
                                              ``u_pwr``
``lb_iq``, ``lb_stb``,         in     34      loopback port registers
``lb_chain``
``tx0_iq``, ``tx0_stb``,       in     66      corrector output port registers
``tx1_iq``, ``tx1_stb``
``ref_break``                  in     2       dropped input strobe, per chain
``cfg_*``                      in     -       configuration fields, static between
                                              writes
``ref_cfg_wr``                 in     1       pulse: ``CAL_CTRL``, ``DELAY`` or an
                                              alignment tap written
``coef_cfg_wr``                in     2       pulse per chain: its c_tap or c_dc
                                              written
``coef_rd_data``               in     36      active coefficient {I[17:0], Q[17:0]},
                                              one cycle after the request
``coef_rd_chain``,             out    4       active coefficient read request
``coef_rd_index``                             (clamp 0)
``coef_wr_valid``              out    1       shadow write (clamp 0)
``coef_wr_chain``,             out    40      shadow write chain, index and {I, Q}
``coef_wr_index``,                            (clamp 0)
``coef_wr_data``
``coef_swap``,                 out    2       swap request and its chain (clamp 0)
``coef_swap_chain``
``events``                     out    11      one-cycle event pulses for ``STICKY``
                                              and the counters (clamp 0)
``idle``                       out    1       no update, snapshot or load in
                                              progress (clamp 1)
=============================  =====  ======  ======================================

The scan chains of the domain are stitched after placement, and their
outputs pass through clamps added by the stitching script.

Event bits, in order: discard R_ii floor, discard reference break, discard
reciprocal saturated, discard coefficient configuration changed, load
saturated, solution saturated, wrong chain, overrun, low energy, load done, update started.
