CTS 1: the clock tree stage on the previous RTL
===============================================

``flow/cts.tcl`` was brought up on copies of the place-2 database and then
run in run6, a full run of commit 33f5e4d (the RTL and synthesis before the
array was pipelined). Run6 was stopped during timing repair after the tree,
because the pipelined array and the new synthesis (place-4) had made its
netlist obsolete. No routing was done.

Trials on the place-2 database
------------------------------

The first trial hung each SRAM clock pin straight on the leaf net of the
nearest register::

    Net clknet_leaf_341_clk_est_regs   total capacitance 98.0-100.2 fF
      u_est/u_qr/u_rstore/u_sram.u_macro/rclk  25.0
      u_est/u_qr/u_rstore/u_sram.u_macro/wclk  25.0
    u_est/u_qr/u_seq/write_kind[1]_reg/CLK     slew 1283.26 (limit 320)

    clk_core latency 265.44 to 1523.61 ps, skew 1258.17 ps

The leaf buffer also stood at x = 84 um, on the always-on side: the tree
builder had added a dummy load (an inverter that drives nothing) to its
net, the domain rule saw an always-on load, and the legalizer moved the
buffer out of the fence. Two fixes followed: each SRAM clock pin gets a
buffer of its own beside the macro, driven from the net above the leaf,
and a dummy load follows the cell that drives it.

The second trial gave register latencies of 636 to 819 ps at SS with the
estimator's branch 86 ps behind (``scripts/branch_skew.sh``, placement
parasitics)::

    slow: always-on mean 689.3 ps, estimator mean 775.7 ps, difference 86.4 ps (limit 40.0)
    slow: worst port register u_corr0/out_iq[30]_reg, 89.0 ps from the mean (limit 50.9)

``flow/cts_balance.tcl`` now moves the estimator's clock gate up the
always-on tree, to the buffer output that brings the two means closest.
On that database it gave 691.0 and 720.4 ps.

Run6
----

==========================================  ================================
figure                                      run6, after the tree
==========================================  ================================
SRAM clock pins on their own buffers        10 (nine macros)
clock buffers that joined PD_EST            1,842
branch means before balance, SS             684.7 and 725.8 ps
branch means after balance, SS              685.1 and 697.8 ps (12.7 apart)
WNS, TNS at SS in ``func`` before repair    -675.7 ps, -115.3 ns
==========================================  ================================

The balance was computed at the slow corner with placement parasitics.
Not measured: the typical and fast corners, hold, and the port registers'
distance from the mean after repair.
