Checks
======

``iqc`` is judged by the sign-off command, which covers the bench, gate-level
runs, equivalence, crossings, timing and layout. A few targets of the
specification fall outside it. We cover them with short scripts of our own,
which run from the repository root and write under ``build/checks/``.

Own checks
----------

==========================  ===============================================  ================================
script                      passes when                                      input
==========================  ===============================================  ================================
``scripts/xprop_reset.sh``  no output of ``iqc`` is unknown once the         RTL (``design.json``), or a
                            resets have acted                                netlist given as the argument
``scripts/clamp_sim.sh``    with every estimator output forced unknown       RTL, or a netlist
                            while the clamps are on, no output goes
                            unknown and the TX outputs equal those of a run
                            without the force
``scripts/slvt_share.py``   SLVT cells are at most 32% of the standard       Verilog netlist or ``.odb``
                            cells
==========================  ===============================================  ================================

Each script exits non-zero on a failure, and also when a tool, a model or its
input is missing. The two simulations need Icarus Verilog 13 or later,
because Icarus 12 leaves the delayed clock and data nets of the kit flop
models undriven. Both read the kit cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell/`` and the SRAM models from
``rtl/macros/`` in place. The kit has RVT models only, so a netlist is copied
to ``build/checks/`` with its LVT and SLVT masters renamed to RVT before it
is compiled.

With ``--stand-in`` instead of a netlist, the RTL is built with
``tests/clamp/estimator_stand_in.sv`` in place of the estimator. The stand-in
has the estimator's ports, drives its outputs unknown until its first reset
ends and idle values after that. We use it while the estimator RTL does not
elaborate in Icarus. At present Icarus 13 rejects the schedule tables of
``rtl/qr_sched_pkg.sv``, which are unpacked array parameters written with
member names in their assignment patterns, so the RTL runs check the
always-on side alone. The netlist runs are not affected.

Both benches run ``clk_ring`` at 250 MHz instead of 100 MHz. Ring accesses
take most of a run, and the gate-level runs would otherwise exceed a minute.
Both crossings into ``clk_core`` are handshakes through synchronizers, so the
ratio of the clocks does not change what the checks see. On a trial netlist
of the always-on side (about 30,000 cells) the X-propagation run took 25 to
28 s and the clamp simulation 38 to 40 s, its two runs in parallel.

Reset X-propagation
~~~~~~~~~~~~~~~~~~~

The bench ``tests/xprop/xprop_tb.sv`` holds ``rst_core_n`` and ``rst_ring_n``
low for 32 ring cycles with both clocks running, then releases them. Every
input is known from time zero, and TX and loopback strobes go on through the
reset. From the release on, every output is sampled on each falling edge of
``clk_core``. The bench then reads ``STATUS``, ``STICKY``, ``LB_COUNTS``,
``EST_COUNTS``, ``UPDATES``, ``ACTIVE0`` tap 0 I and ``RING_DROPS``, so that
their state shows on ``ring_out_data``. It powers the estimator up through
``pwr_req``, reads ``STATUS``, ``STICKY`` and ``EST_COUNTS`` while the
estimator runs, and powers it down.

A line is printed whenever an output turns unknown or its unknown value
changes, with a count per output at the end. The check also fails when a
ring access gets no response or ``pwr_ack`` does not follow ``pwr_req``.

It does not cover:

* registers that are not read, and any state that no output shows;
* a reset of one domain alone, and a reset in mid-traffic (the top-level
  bench tests those);
* ``shift`` mode and ``test_mode`` high.

Clamp simulation
~~~~~~~~~~~~~~~~

The bench ``tests/clamp/clamp_tb.sv`` runs twice, once with the estimator
outputs forced unknown and once without. After the reset the estimator is
powered up and then down through the ``pwr_req`` and ``pwr_ack`` handshake.
Once ``pwr_ack`` is low and ``STATUS`` shows the clamps on, the forced run
forces every estimator output to X. Both runs then write tap 0 (I and Q) and
the DC term (I) of both shadow banks over the ring, swap both banks through
``CORR_CTRL``, read two coefficients back from ``ACTIVE0`` and ``ACTIVE1``,
and read ``STICKY`` and ``STATUS``. The force is released while the clamps
are still on. Both chains carry random TX samples within a quarter of full
scale throughout.

The forced nets are found by ``tests/clamp/estimator_forces.py``:

* in the RTL and in a hierarchical netlist, the output ports of ``u_est``;
* in a flat netlist, every net that a cell named ``u_est/...`` drives and
  another cell, an ``assign`` or an output port reads. The log names every
  clamp cell of ``u_iso`` whose input is not among them.

The check passes when neither run shows an unknown output or an error and the
TX strobes and samples of both chains are equal in every cycle of the two
runs. A mismatch prints the first differing lines of
``build/checks/clamp/idle.trace`` and ``forced.trace``.

It does not cover:

* the cycles between the clamp enable and the fall of ``pwr_ack``, which are
  not forced;
* the estimator itself, which is idle (intake off) in both runs;
* feedthrough nets of ``u_est`` that no estimator cell drives;
* ``shift`` mode, where ``test_mode`` holds the clamps open.

SLVT share
~~~~~~~~~~

``scripts/slvt_share.py`` counts the instances of each master and takes the
SLVT share over the standard cells (masters ending in ``_ASAP7_75t_R``,
``_L`` or ``_SL``). Fill, tap and decap cells (``FILLER*``, ``TAPCELL*``,
``DECAP*``) are left out because they carry no logic and the final Verilog
omits some of them. Macros are left out too. A hierarchical netlist is
counted through its instances, and an ``.odb`` is read with a small Tcl run
of ``openroad``. The script exits with 1 above the limit and with 2 when it
cannot read its input. It counts cells, not area or leakage.

Seen to fail
~~~~~~~~~~~~

The patches in ``tests/checks_bad/`` are applied to a copy of the repository
(``patch -p1``), and the script is run there with ``--stand-in``.

======================================  ===============  ==============================================
bad input                               script           result
======================================  ===============  ==============================================
``scan_out_undriven.patch``             xprop_reset.sh   ``X 130 ns: scan_out = xxxxxx``, XPROP FAIL
``pwr_ack_reset_removed.patch``         xprop_reset.sh   ``X 144 ns: pwr_ack = x``, XPROP FAIL
``idle_clamp_removed.patch``            clamp_sim.sh     forced run ``X 1528 ns: ring_out_data = 3X``
                                                         (the ``STATUS`` read), idle run passes,
                                                         CLAMP FAIL
``swap_clamp_removed.patch``            clamp_sim.sh     ``tx0_out_iq`` unknown from 161 ns in both
                                                         runs, since the stand-in is unknown before
                                                         its first reset, CLAMP FAIL
``slvt_heavy.v``                        slvt_share.py    40.0% SLVT, exit 1
Icarus 12 first on ``PATH``             both             "Icarus Verilog 13 or later is needed", exit 1
``FLOW_HOME`` unset, missing netlist    both             FAIL, exit 1
``openroad`` missing, damaged ``.odb``  slvt_share.py    exit 2
======================================  ===============  ==============================================
