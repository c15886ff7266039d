Release 1.0
===========

Release 1.0 is the commit tagged ``v1.0``. Its layout is run26's
(``runs/route-9.rst``): ``make signoff`` from an empty build at 4174a3f,
whose sign-off part was cut by the machine's stop and ran whole in a
second ``make signoff`` at d20a96b on the same build, with no stage rerun,
ending in SIGNOFF PASS with every own check passed. The release run and
the views below were made at 5ac343c on that build. Later commits change
only records, documents, the record scripts and ``make picture``.

From 4174a3f to the release, the flow's inputs differ only in a comment in
the REPAIR section of ``flow/config.mk``. The stage hashes include that
section, so ``make signoff`` at the release rebuilds from the floorplan
on; because the flow does not repeat bit for bit from global placement on
(``runs/route-9.rst``, "Repeatability"), such a rebuild gives a layout of
the same netlist with slightly different slack, not run26's files.

Release run
-----------

``signoff run signoff/iqc.toml --release -j 8`` ran from a clone of
5ac343c with ``build`` linked to run26's build and ``signoff/pending``
empty. Its last check ended at 2,548 s, and its verdict was

    SIGNOFF PASS iqc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The release adds the record check to run26's 28 (23 of 23 figures within
their bars of ``runs/signoff.csv`` as committed at 5ac343c, which were
run25's), and judges mutants by the design's own bench alone: 26 of 30
killed, with survivors 10 and 17 (``doc/verification.rst``) and 22 and 23,
which only the extra supply-off bench kills. Its figures are run26's: setup +18.9 ps at
SS, hold +2.6 ps at FF, power 83.4 mW, die 41,665 um2, wire length
794,134 um.

The own checks of run26 (scan shift, clamp, supply-off and reset
simulations, SLVT, floorplan, branch skew, IR maps) passed in the same
``make signoff`` call as its sign-off (``runs/route-9.rst``).

Views
-----

``make views -o build/flow/stamps/finish.done`` and then ``make
views-ir`` ran in the same clone. The ``-o`` keeps make from rebuilding
the finished database, whose stage hash the REPAIR comment changed. The
views took 36 min 39 s at 10 threads and peaked at 4.1 GiB. Every file of
the list is present, ``flow/view_check.tcl`` read them back, and every
model met the block's timing within 2 ps (``doc/integration.rst``,
"Comparison with the block"):

::

  [INFO FLW-1031] iqc.lef: 259 pins.
  [INFO FLW-1032] iqc_func_slow.lib: 256 pins.
  [INFO FLW-1034] iqc_pins.csv: 1918 pin shapes of 259 pins match iqc.lef, 253 supply straps in iqc.lef only.
  [INFO FLW-1052] 48 ports reach PD_EST (scan_en and others), 0 of them with arcs in iqc_func_estoff_slow.

============================  =============
file                                  bytes
============================  =============
``iqc.def``                     196,391,678
``iqc.gds``                     216,778,686
``iqc.lef``                       7,499,722
``iqc.spef``                    241,500,349
``iqc.upf``                           2,944
``iqc.v``                        29,167,457
``iqc_func.sdc``                    111,600
``iqc_func_estoff.sdc``             117,132
``iqc_func_estoff_fast.lib``        170,565
``iqc_func_estoff_slow.lib``        170,998
``iqc_func_fast.lib``               204,897
``iqc_func_slow.lib``               205,721
``iqc_func_typical.lib``            205,130
``iqc_pins.csv``                     66,747
``iqc_shift.sdc``                   110,529
``iqc_shift_fast.lib``              166,063
``iqc_shift_slow.lib``              166,482
``ir/VDD.nodes.csv``              5,074,525
``ir/VDD.png``                       34,969
``ir/VDD.sources.csv``                  317
``ir/VDD_EST.nodes.csv``         15,849,090
``ir/VDD_EST.png``                   99,420
``ir/VDD_EST.sources.csv``            1,265
``ir/VSS.nodes.csv``             20,922,391
``ir/VSS.png``                      122,836
``ir/VSS.sources.csv``                1,539
============================  =============

Not done
--------

- No single uninterrupted ``make signoff`` call is behind this release's
  own layout. Run27 (``runs/route-10.rst``), made later from an empty build
  at 871bef3 in one call, passed sign-off and every own check, with setup
  10.7 ps lower at SS than run26; ``--release`` and the views were not run
  on it.
- The detailed route peaked at 41.7 GiB, above the goal of about 40 GB.
- Hold at FF is +2.6 ps in the block alone; the chip-level flat hold check
  of ``doc/integration.rst`` has not been run.
- The timing models were not read by a chip-level run, and their check
  arcs are written from the block's own paths.
