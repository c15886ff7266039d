Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan and the requirements added four cases (S1 to S4), found by reading
alone. Every fix below is part of the specification. The last column names
the test or run that covers the case; ``runs/`` and ``doc/verification.rst``
say which of them has run and with what result.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Regularization only at power-up fades after about 1/(1 - lambda)
       updates. With one 20 MHz carrier or zero samples some R_ii fall to a
       few LSB, v = z/R_ii amplifies noise and the taps saturate, leaving the
       image worse than uncorrected.
     - high
     - A regularization update replaces every N_REG-th accepted loopback
       sample (regressor sqrt(delta) e_k, desired 0). ``backsub`` discards a
       snapshot with an R_ii below the floor or a saturated reciprocal, and
       saturates v and w with sticky bits.
     - model studies ``one_carrier``, ``two_carriers``, ``zeros``,
       ``b1_after_powerup``; ``backsub`` unit bench with R_ii = 0 and 1 LSB
   * - 2
     - A TDD gap or a chain or delay change pairs loopback samples with the
       wrong reference: about 100 updates on a frozen regressor put the image
       at -17 to -10 dBc.
     - high
     - Per-chain count of contiguous reference samples, cleared by a gap, a
       dropped strobe or a change of chain, D or taps; intake waits for
       D + 16 samples; changes apply between updates; each update carries
       its chain tag; a snapshot that spans a break is discarded.
     - bench run ``test=gaps`` (gaps of 1, 4 and 1,000 slots, chain switch,
       D change)
   * - 3
     - The mean clock arrival over all ``clk_core`` registers is dominated by
       the estimator, about 210 ps later than the port registers in
       ``func`` and absent in ``func_estoff``.
     - high
     - The trunk runs to the domain boundary, and the always-on and
       estimator branches are balanced to within 40 ps at SS, TT and FF.
     - clock tree run (next stage of the flow); sign-off ``clocks``
       items ``port_skew``
   * - 4
     - Four 20-stage CORDIC pipelines and a flop snapshot overfill their
       slices at 54%.
     - high
     - The snapshot is copied into free words of the R store; slices are
       sized from each unit's cell area after the first scan synthesis.
     - per-unit area after synthesis; per-slice density in the CI floorplan
       check
   * - 5
     - With the history holding the corrector input, an incremental load on
       stale array data diverges for small B.
     - medium
     - The history holds the transmitted samples, the target is absolute and
       the load moves towards it by a power-of-two step.
     - model study ``smallest_b_d1000``; bench run ``test=converge,dc_image``
   * - 6
     - A swap requested mid-sample gives one output sample the old taps and
       the new DC term.
     - medium
     - The bank select travels with each sample; a swap applies from the
       first sample accepted after the request.
     - bench run ``test=swap,load_swap`` (a swap at each of the eight phases)
   * - 7
     - The loopback receiver's own DC and image are taken for TX impairments.
     - medium
     - ``lb_in`` subtracts configured d_lb and k_lb * conj(y).
     - model study ``receiver_dc_image``
   * - 8
     - A ring reset alone reaches the power controller through the
       ``pwr_req`` flop.
     - medium
     - The ``clk_ring`` flops of the handshake are reset by the core reset
       synchronized into ``clk_ring``.
     - bench run ``test=reset_ring``; ``pwr_ctrl`` unit bench
   * - 9
     - During a core reset alone the ring hop accepts a write that lands
       after the reset.
     - medium
     - The hop sees the synchronized core reset, answers with an error and
       counts, drops a held request with an error, and the core acts only on
       a request rise seen after its reset.
     - bench run ``test=reset_core``; ``ring_hop`` unit bench
   * - 10
     - 8,200 um2 of cells in a 300 x 75 um die start at 45 to 47%, not 54%.
     - medium
     - The die is solved from 0.54 (4H^2 - F) = A with the scan-inserted
       area of the first synthesis.
     - CI floorplan check (utilization 54 +/- 1%)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A 36-value snapshot in a 28-word range overwrites the other chain's
       live words, or wraps into them.
     - high
     - One snapshot is live at a time and either chain uses words 36 to 63
       and 100 to 107.
     - ``qr_array`` unit bench (snapshot of each chain, live words
       unchanged); bench run ``test=chain_ctap,chain_change``
   * - S2
     - Silence on the transmitter lets forgetting and regularization pull
       the solution to zero, and the next load removes the correction.
     - high
     - The array is frozen, and no snapshot starts, while the regressor
       energy is below ``E_MIN``; N_REG counts accepted samples.
     - model study ``silence``; bench run ``test=silence``
   * - S3
     - The receiver image cannot be measured with the transmitter muted, and
       a muted measurement of d_lb holds the TX leakage.
     - medium
     - d_lb is measured with the loopback input disconnected and k_lb with
       an independent tone or two estimates 90 degrees apart (interface
       specification, "Estimator settings").
     - model study ``receiver_dc_image``
   * - S4
     - A chain change applies the new chain's c_tap and c_dc to the old
       chain's solution.
     - medium
     - c_tap and c_dc are held per chain, captured at snapshot start, and a
       load is discarded when they change before it completes.
     - model study ``chain_ctap``; bench run ``test=chain_ctap,chain_change``
