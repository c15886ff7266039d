RTL check 1: register names after synthesis
===========================================

Sign-off's ``rtl`` check failed on the final netlist of run15, although
``equiv`` passed and the netlist passed all 24 gate-level runs. The check
pairs each flop of the netlist with an RTL register by name and finds the
rest by their behaviour. On run15 three steps of Yosys's coarse synthesis
left flops whose names point at other RTL bits, or at no RTL register, and
every register that reads them failed with them. The RTL is not at fault
and we found no functional difference. The fix is in ``flow/synth.tcl``.

Causes
------

* ``opt_mem_widen`` joined words of flop arrays that all ports write
  together. The boundary unit's ``cy`` (19 words of 30 bits) became words
  of 120 bits, and the flops were named ``cy[0][0]_reg`` to
  ``cy[4][119]_reg``. The backsubstitution FIFO became ``fifo[0][0]`` to
  ``fifo[0][103]`` and the tag pipe ``tag[0][*]``. Names such as
  ``cy[1][5]`` exist in both designs but hold different bits, so the
  pairing itself was wrong.
* FSM extraction recoded ``u_bs.step`` and ``u_bs.u_recip.lz`` one-hot.
  The one-hot flops kept the names ``step[0]``, ``step[2]`` and ``lz[0]``
  to ``lz[4]`` and were paired with the binary bits. ``lz`` has no reset,
  and the check matches recoded states only from a reset.
* ``memory_dff`` merged address registers into read ports, and
  ``memory_map`` then built an unnamed copy of each (``u_rstore._15948_``
  and ``_15949_`` for the FIFO head, ``u_corr0._27389_`` for the bank
  select, ``u_cfg._7790_`` to ``_7792_`` for the align tap index). A copy
  differs from its original until the first clock, and the check's random
  runs report that.

Run15's synthesis log holds only the pass names, so we ran run15's
``1_1_yosys_canonicalize.rtlil`` through the same coarse steps, flattened,
with a full log::

    Found FSM state register iqc.u_est.u_bs.u_recip.lz.
    Checking read port address `\u_est.u_qr.u_rstore.fifo'[0] in module `\iqc': merged address FF to cell.

The same run gives ``u_est.u_qr.u_bnd.cy`` a width of 120 and a size of 8.

The 12 failing SRAM inputs (``u_rstore`` ``wdata_in`` bits 26 to 31 and
58 to 63) are no mismatch and no X. The RTL writes the sign bit seven times
(``{6{write_value[25]}}``), synthesis keeps one flop for the seven, and the
macro pins 25 to 31 hang on one net. The check finds such merged flops by
behaviour, and it proved all 490 macro inputs once the other causes were
gone.

Fix
---

``flow/synth.tcl`` runs the commands of synth's coarse label itself,
without ``fsm`` and with ``memory -nomap -nowiden -nordff``. Every flop then
carries the name and bit of its RTL register, and no numbered flop is left.
The function is unchanged, as the check below shows.

===============================  ==========  ==========
synthesis                        run15       fixed
===============================  ==========  ==========
cells                            140,851     140,131
flops                            17,824      17,786
clock gates                      221         175
cell area (um2)                  21,433.5    21,401.7
===============================  ==========  ==========

Results
-------

Each row is ``signoff run ... --only rtl`` on one netlist, with an out folder
of its own (rtl-1 to rtl-5), except the first, which is run15's full sign-off.

=========================  =====================  =======  ===============  ===========  ==========  ==============
netlist                    run                    verdict  registers        macro        no partner  random runs
                                                           failing          inputs       (RTL, net)
                                                                            failing
=========================  =====================  =======  ===============  ===========  ==========  ==============
run15 final, full run      run15 sign-off         FAIL     3,436 of 17,541  12 of 490    595, 481    not reached
run15 final                rtl-1                  FAIL     914 of 17,703    0 of 490     476, 452    not reached
run15 synthesis            rtl-2                  FAIL     922 of 17,706    0 of 490     473, 449    not reached
no widening, lz binary     rtl-3                  FAIL     376 of 18,129    0 of 490     48, 4       not reached
no widening, no FSM        rtl-4                  FAIL     0 of 18,137      0 of 490     45, 0       66 differences
fixed synthesis            rtl-5                  PASS     0 of 18,130      0 of 490     45, 0       0 differences
=========================  =====================  =======  ===============  ===========  ==========  ==============

Run15's full run, and the fixed synthesis::

    FAIL  rtl          4 of 6 items passed, 2777 s
            fail registers: 3436 of 17541 registers' next states differ from the RTL: u_cfg.sticky[0], ...
            fail macros: 12 of 490 macro inputs differ from the RTL: u_est.u_qr.u_rstore.u_sram.u_macro/wdata_in[26], ...
    PASS  rtl          7 of 7 items passed, 586 s
            note: not a full proof: 102 of 54468 compare points rest on 20000 random cycles (u_corr0.tap_i[30], ...)

On the fixed netlist 18,028 register points and all 76 outputs are proved.
The other 102 (83 bits of ``u_qr.update_x``, 17 of the corrector tap
accumulators, two of ``u_bnd.cx``) are undecided and rest on the random
runs, which found no difference. The 45 RTL registers left without a
partner are bits that synthesis removed or merged (bits 3 to 8 of
``lower_x`` and ``lower_y`` in both rotation units and of ``lower_x`` in the
boundary unit, bits 2 to 16 of ``u_bnd.cy[17]``), and no compare point
fails through them. The no-FSM
netlist failed only in the random runs, with 66 differences in
``u_rstore``'s write register and SRAM write data from cycle 0. On the RTL
side that register reads only paired registers and one constant bit, and
the differences were gone once ``-nordff`` removed the FIFO head copy.

The bench also passes on the fixed synthesis (``--only gatesim``, run rtl-6, 24 of 24 runs), and the script as it stands in this change
writes the same ``1_2_yosys.v`` byte for byte as the one judged above.

Run15's full sign-off and our run of the same ``6_final.odb`` alone
disagree (3,436 against 914 failing registers, the macro inputs failing and
passing). The check's search for partners and its ABC calls work under
wall-clock limits, and the full run shared the machine with every other
check. We did not confirm that this explains the difference.

Not done
--------

* The fixed synthesis was judged as ``1_synth.odb``. No floorplan,
  placement, clock tree or route was run with it, so timing, power and the
  final netlist's ``rtl`` and ``equiv`` results are not known.
* The 46 clock gates fewer are not explained or costed.
* The full sign-off under load was not repeated.
