Views 1: timing models of every mode on run25's database
========================================================

We ran ``make views NUM_CORES=3`` on a copy of run25's build, with the
views stage of this change. The hashes of every earlier stage were
unchanged, so only the views stage ran. Each model was compared with the
block's own timing by ``flow/view_compare.tcl``, and the first runs showed
that ``write_timing_model`` does not give the block's timing as it stands.

Cause and fix
-------------

The tool builds the model without the constraints' derates. On
``tx0_in_iq[5]`` at SS its setup arc was -438.2 ps, while the block's own
worst path gives a data delay of 174.2 ps, a capture clock latency of
595.9 ps and a library setup of 23.2 ps, so -398.5 ps. The same figures
without derates give the tool's value. The check arcs are now written again
from the block's paths, derates included.

The tool adds the constraints' output load to the load axis of its
clock-to-output tables, and a port load that it changes leaves the routed
port net stale, so lowering a load has no effect in the session. The
models are now written from constraints without ``set_load``, and each
clock-to-output table is moved to meet the block's arrival at the
unloaded port, measured before the tool runs. The first full run after the
load fix still failed at TT by 7.8 ps for that reason:

::

  tx0_out_iq[26] clock to output (rise)    func         typical      716.54     724.32      -7.78  over 2.0 ps
  tx0_out_iq[26] clock to output (fall)    func         typical      712.38     719.24      -6.87  over 2.0 ps
  Error: view_compare.tcl, 272 iqc_func_typical: 2 differences with the block

The tool also writes the supply ports as plain input pins, which
``flow/view_check.tcl`` found as 259 pins against the LEF's 256 signal
pins. They are now ``pg_pin`` groups. A later run crashed in the
``func_estoff`` comparison (exit 139), because the script read a path
that the next path search had freed; the paths are now read at once.

===========================================  ======  ========  ========  ========
arc                                          corner  before    after     block
                                                     (ps)      (ps)      (ps)
===========================================  ======  ========  ========  ========
``tx0_in_iq[5]`` setup (rise)                SS      -438.20   -398.54   -398.54
``tx1_out_iq[7]`` clock to output (rise),    SS      978.68    962.22    962.20
nominal at 5.76 fF
``tx1_out_iq[7]`` clock to output (rise),    SS      1025.31   1008.03   1009.37
with the late derate, at 5 fF
``tx0_out_iq[26]`` clock to output (rise),   TT      716.54    723.82    724.32
with the late derate, at 5 fF
===========================================  ======  ========  ========  ========

The "after" figures of the first two rows come from analysis sessions on
the same database (not committed), and those of the last two from the
comparison script. The figures of the final run are in
``doc/integration.rst``.

Final run
---------

The last ``make views NUM_CORES=3`` ran from 10:27 to 11:08, 41 minutes,
and ended with every file of the list present. Each comparison session
printed its verdict:

::

  [INFO FLW-1053] iqc_func_slow matches the block within 2.0 ps on 6 arcs.
  [INFO FLW-1053] iqc_func_typical matches the block within 2.0 ps on 6 arcs.
  [INFO FLW-1053] iqc_func_fast matches the block within 2.0 ps on 6 arcs.
  [INFO FLW-1052] 48 ports reach PD_EST (scan_en and others), 0 of them with arcs in iqc_func_estoff_slow.
  [INFO FLW-1053] iqc_func_estoff_slow matches the block within 2.0 ps on 6 arcs.
  [INFO FLW-1052] 48 ports reach PD_EST (scan_en and others), 0 of them with arcs in iqc_func_estoff_fast.
  [INFO FLW-1053] iqc_func_estoff_fast matches the block within 2.0 ps on 6 arcs.
  [INFO FLW-1053] iqc_shift_slow matches the block within 2.0 ps on 12 arcs.
  [INFO FLW-1053] iqc_shift_fast matches the block within 2.0 ps on 12 arcs.

The larger setup and the later clock-to-output edge of each compared
port, with its difference from the block:

=========================================  ===============  ======  ==========  ==========  ===============
arc                                        mode             corner  model (ps)  block (ps)  difference (ps)
=========================================  ===============  ======  ==========  ==========  ===============
``tx0_in_iq[26]`` setup (fall)             ``func``         SS      -359.65     -359.65     0.00
``tx1_out_iq[7]`` clock to output (rise)   ``func``         SS      1009.11     1009.37     -0.26
``tx0_in_iq[26]`` setup (fall)             ``func``         TT      -298.75     -298.75     0.00
``tx0_out_iq[26]`` clock to output (rise)  ``func``         TT      723.82      724.32      -0.50
``tx1_in_iq[24]`` setup (fall)             ``func``         FF      -260.88     -260.88     0.00
``tx0_out_iq[26]`` clock to output (fall)  ``func``         FF      572.45      572.85      -0.40
``tx0_in_iq[26]`` setup (fall)             ``func_estoff``  SS      -359.65     -359.65     0.00
``tx1_out_iq[7]`` clock to output (rise)   ``func_estoff``  SS      1009.11     1009.37     -0.26
``tx1_in_iq[24]`` setup (fall)             ``func_estoff``  FF      -260.88     -260.88     0.00
``tx0_out_iq[26]`` clock to output (fall)  ``func_estoff``  FF      572.45      572.85      -0.40
``tx0_in_iq[26]`` setup (fall)             ``shift``        SS      -359.65     -359.65     0.00
``tx1_out_iq[7]`` clock to output (rise)   ``shift``        SS      1009.11     1009.37     -0.26
``scan_in[2]`` setup (fall)                ``shift``        SS      -384.56     -384.56     0.00
``scan_out[8]`` clock to output (fall)     ``shift``        SS      899.45      899.62      -0.16
``tx1_in_iq[24]`` setup (fall)             ``shift``        FF      -260.88     -260.88     0.00
``tx0_out_iq[26]`` clock to output (fall)  ``shift``        FF      572.45      572.85      -0.40
``scan_in[3]`` setup (fall)                ``shift``        FF      -266.53     -266.53     0.00
``scan_out[8]`` clock to output (fall)     ``shift``        FF      544.69      544.88      -0.19
=========================================  ===============  ======  ==========  ==========  ===============

The model sessions rewrote 571 check arcs of ``func`` (479 of
``func_estoff``, 475 of ``shift``), by 7.80 to 46.59 ps at SS and 4.93 to
28.53 ps at FF, and moved 216 clock-to-output tables by at most 16.14 ps
at SS. ``flow/view_check.tcl`` read every file back:

::

  [INFO FLW-1031] iqc.lef: 259 pins.
  [INFO FLW-1032] iqc_func_slow.lib: 256 pins.
  [INFO FLW-1032] iqc_shift_fast.lib: 256 pins.
  [INFO FLW-1034] iqc_pins.csv: 1918 pin shapes of 259 pins match iqc.lef, 253 supply straps in iqc.lef only.

The bad inputs of ``doc/integration.rst`` (section "Checks seen to fail")
were then run on copies of these views, and each failed as listed there.
The first run of the shifted arc failed for the wrong reason (its model
file had not been written) and was run again, giving:

::

  tx0_in_iq[26] setup (rise)               func         slow        -370.89    -380.89      10.00  over 2.0 ps
  tx0_in_iq[26] setup (fall)               func         slow        -349.65    -359.65      10.00  over 2.0 ps
  Error: view_compare.tcl, 265 iqc_func_slow: 2 differences with the block

Not checked
-----------

- The transition tables of the outputs are the tool's and are not
  compared with the block.
- Only the worse TX input and output of each mode, and the scan ports in
  ``shift``, are compared. The other check arcs come from one path search
  over all inputs, which found every arc of every model.
- The typical corner is written for ``func`` only.
- The models were not read by a chip-level run.
- The check arcs are written from the same kind of path search that the
  comparison repeats, so for them the comparison shows that the rewrite
  and the readback hold, not that the tool's own arcs were right. The
  clock-to-output arcs are compared at the port's load, which the written
  tables did not take from the block, and are the more independent part.
- These views are of run25's database. The release views are written
  again on the release run's database.
