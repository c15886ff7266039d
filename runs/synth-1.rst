Synthesis 1: cell count and N_ROT
=================================

The first synthesis of the whole RTL (ORFS, Yosys with slang, ABC speed
script at 1017.2 ps, slow corner libraries, hierarchy kept per unit, no scan
yet) came out at three times the planned 50,000 cells. We ran it four ways
on the RTL of commit f727586 to find where the cells are and what the
sizing parameter buys.

==========================  =========  =========  =========  =========
unit                        N_ROT 3,   N_ROT 3    N_ROT 2    N_ROT 2,
                            stock                            area ABC
==========================  =========  =========  =========  =========
``u_qr`` (array)               91,766     83,675     68,612     72,613
``u_corr0`` + ``u_corr1``      32,962     32,825     32,547     38,017
``u_align``                    11,205     11,448     11,448     12,215
``u_bs``                       11,193     11,081     11,197     11,955
``u_cfg``                       4,958      4,924      4,798      5,118
``u_lb``                        4,571      4,839      4,833      5,619
``u_ctrl``                      1,845      1,839      1,849      1,877
``u_hist0`` + ``u_hist1``       1,290      1,274      1,274      1,204
``u_ring``                      1,018      1,037      1,037      1,183
rest                              521        532        532        635
total                         161,329    153,474    138,127    150,436
cell area (um2)                23,300     22,600     20,600     21,500
==========================  =========  =========  =========  =========

"Stock" uses the Kogge-Stone carry map that ORFS adds to every adder; the
other columns leave it out. "Area ABC" maps with ABC's area script, which
gave more cells than the speed script on this design.

Of the 138,127 cells at N_ROT = 2, 16,893 are flops and 9,266 are buffers
and ties. SLVT is 18.7% of cells after synthesis. The always-on domain holds
about 39,000 cells and the estimator about 99,000, against 19,000 and 31,000
planned.

Where the cells are
-------------------

* Each rotation unit and the boundary unit is an 18-stage CORDIC pipeline of
  30-bit words with two compensation multipliers, about 14,000 cells at
  N_ROT = 3. Two units instead of three save 15,000 cells.
* Each corrector has four 16 x 18 multipliers in two stages, the delay line,
  both banks and a 37-bit accumulator: 16,400 cells and 1,470 flops.
* ``u_align`` and ``u_bs`` each hold one complex multiplier and wide
  pipelines, about 11,000 cells each.

Decision
--------

N_ROT = 2 comes nearest the planned size, so the block is built with two
rotation units, a frame of 56 cycles and a loopback decimation of seven.
The planned 50,000 cells was an estimate made before any RTL; the design
is about 138,000 cells and we correct the planned figure instead of cutting
function. The locked sign-off limit allows 1.5 times 100,000 logic cells,
buffers and ties aside, so the size check stays met.

Not done: a synthesis that maps full adders to the kit's FA cells (the only
half adder of the kit is barred by the platform), and any restructuring of
the CORDIC pipelines for area.
