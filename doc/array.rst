QR-RLS array
============

The array keeps, for each chain, the upper-triangular factor R of the
weighted regressor matrix and the rotated desired vector z, and updates both
with one complex Givens row per loopback sample. It has eight rows: a
boundary cell per row that owns the real diagonal R_ii, and 36 internal cells
(28 r_ij above the diagonal and eight z_i in the desired column). Columns 1
to 8 take regressor elements 0 to 7 (the seven conjugate taps and the
constant) and the z column takes element 8. The solution v = R^-1 z is left
to ``backsub``.

Cells are time-shared on pipelined CORDIC units, following the discrete
mapping of "Reconfigurable antenna processing with matrix decomposition using
FPGA based application specific integrated processors" (sections 4.2 and
4.3):

================  ================  ================================================
instance          module            function
================  ================  ================================================
``u_seq``         ``qr_seq``        frame counter, initialization, update tags,
                                    schedule tables, snapshot control
``u_bnd``         ``cordic_bnd``    vectoring passes of the boundary cells, R_ii of
                                    both chains, direction store, ``snap_rii``
``u_rot0`` to 2   ``rot_unit``      rotation passes of the internal cells, with gain
                                    compensation and the row data of the unit's own
                                    columns
``u_rstore``      ``r_store``       one ``sram_128x64_1r1w``, its write register,
                                    the snapshot FIFO and the forgetting pre-scale
                                    of r_ij
================  ================  ================================================

Each rotation unit owns whole columns, so an x value goes down its column
inside one unit and only x_(i+1), the input of the next boundary cell, leaves
it. With two units ``u_rot2`` does not exist. It sits in the generate block
``g_rot2``, so its full name is ``g_rot2.u_rot2``.

============  ==========================  ==========================
``N_ROT``     3                           2
============  ==========================  ==========================
frame U       40 cycles                   56 cycles
``u_rot0``    z, 5 (12 cells)             z, 7, 4, 2 (18 cells)
``u_rot1``    8, 6 (12 cells)             8, 6, 5, 3 (18 cells)
``u_rot2``    7, 4, 3, 2 (12 cells)
============  ==========================  ==========================

Number formats
--------------

=========================  ==================================================
quantity                   format
=========================  ==================================================
update element, x_j        26-bit two's complement Re and Im, array units
                           (sample integer times 4)
r_ij, z_i                  26-bit two's complement Re and Im, stored as
                           {Re sign-extended to 32 bits, Im sign-extended to
                           32 bits}
R_ii                       26-bit unsigned, saturating at 2^26 - 1
abs(x_i) after pass 1      26-bit, saturating at 2^25 - 1
direction word             20 bits: [1:0] quadrant step (0 none, 1 clockwise,
                           2 counter-clockwise), [2 + i] micro-rotation i
                           counter-clockwise
CORDIC word                30-bit two's complement: the operand times 4, two
                           fraction bits below it and two bits of headroom
                           above it
``cfg_sqrt_lambda``        18-bit unsigned, units 2^-18
KINV                       159188, units 2^-18 (1/K = 0.6072529)
=========================  ==================================================

The 26-bit words have their LSB at a quarter of a sample LSB. The largest
diagonal is the constant column's, about ONE times sqrt(1/(1 - lambda)),
which is 2^20 at the reset value of ``SQRT_LAMBDA`` and 2.4 * 10^7 at its
largest value (262143), so R_88 stays below 2^26 - 1 for every setting.
Regressor columns at a full-scale rms of 0.3 reach 1.4 * 10^7 at the
largest setting.

The operands of every pass have a magnitude below 2.24 * 2^25 (pass 2 of
the boundary: R_ii below 2^26 against abs(x_i) below 2^25), and K times
that is below 2^27, so no CORDIC word overflows. The model raises an error
if one ever did.

The plan started from a 28-bit CORDIC word without fraction bits. We
measured both with the model against a floating-point QR-RLS of the same
structure (``tests/unit/qr_array/test_model.py``). The regressor is a
band-limited complex signal, the desired value carries a 0.03 image tap,
small further taps, a DC term and noise at about -77 dBFS, and
``SQRT_LAMBDA`` = 261632 unless noted. The residual image is the power that
the fixed-point error of v leaves on the regressors, relative to the signal,
and the DC error is that of the constant column relative to full scale:

==========================================  ===============  ===============
case                                        28-bit word      30-bit word
==========================================  ===============  ===============
two carriers, -14 dBFS rms, 1,500 updates   -62.4 dBc,       -73.9 dBc,
                                            -81.1 dBFS       -90.6 dBFS
one carrier, -20 dBFS rms, 1,500 updates    -59.2 dBc,       -67.8 dBc,
                                            -89.1 dBFS       -93.8 dBFS
wide band, -14 dBFS rms, 800 updates,       -77.1 dBc,       -85.8 dBc,
``SQRT_LAMBDA`` = 258048                    -100.4 dBFS      -103.2 dBFS
==========================================  ===============  ===============

The error is an absolute floor set by rounding, so it rises by 1 dB for each
dB that the loopback level falls. With the loop gain down to 0.3 the
regressor can sit near -24 dBFS, where the 28-bit word would leave the
fixed-point error within a few dB of the -50 dBc target. Two fraction bits
buy about 10 dB and cost two bits in every CORDIC stage. More fraction bits
gain little because the 26-bit words then dominate. We keep 30 bits, and
the test holds the fixed-point error below -60 dBc and -70 dBFS.

R_ii differs from the floating-point value by up to 0.3% of R_11 in these
cases. The floor rounding of the micro-rotations leaves a small bias in each
update, and the forgetting multiplies it by 1/(1 - sqrt(lambda)) = 512. The
bias scales R and z alike, so v hardly moves.

CORDIC passes
-------------

Every pass runs 18 micro-rotations (i = 0 to 17) after a quadrant step.
Operands x and y are 26-bit words, extended to the CORDIC word as
x * 4 with two sign bits above.

Quadrant step. A vectoring pass with x < 0 turns the vector by -90 degrees
((x, y) to (y, -x), code 1) when y >= 0, and by +90 degrees ((x, y) to
(-y, x), code 2) when y < 0. A rotation pass applies the recorded code.

Micro-rotation i. A vectoring pass turns counter-clockwise when y < 0 and
records a 1. A rotation pass follows the recorded bit::

    counter-clockwise:  x' = x - (y >>> i),  y' = y + (x >>> i)
    clockwise:          x' = x + (y >>> i),  y' = y - (x >>> i)

Shifts are arithmetic (floor), and there is no rounding inside a pass.

Compensation. Every output that is used is compensated and rounded once::

    out = saturate_26( (v * 159188 + 2^19) >>> 20 )

The multiply is split as 310 * 512 + 468 over two stages. R_ii saturates to
the unsigned range instead, and abs(x_i) is limited to 2^25 - 1 where it
enters pass 2. A vectored x never falls below zero, so these two need no
lower limit.

Forgetting. A stored operand is scaled before its pass::

    scaled = (v * cfg_sqrt_lambda + 2^17) >>> 18

R_ii is scaled in ``u_bnd`` and both halves of r_ij on the read path in
``u_rstore``. The result never exceeds the operand, so it needs no
saturation.

Row i of an update, with x the row data that reaches it:

#. Pass 1 (``u_bnd``) vectors (Re x_i, Im x_i). Its direction word is d1,
   and its compensated x is abs(x_i).
#. Pass 2 (``u_bnd``) vectors (scaled R_ii, abs(x_i)). Its direction word
   is d2, and its compensated x is the new R_ii.
#. Pass A of cell (i, j) rotates (Re x_j, Im x_j) by d1, giving x'_j.
#. Pass B rotates (scaled Re r_ij, Re x'_j) by d2, pass C rotates
   (scaled Im r_ij, Im x'_j) by d2.
#. The new r_ij is (first of B, first of C), and the x_j for row i + 1 is
   (second of B, second of C).

``model/cordic.py`` is the bit-exact reference of these steps and
``model/qr_array.py`` applies whole updates.

Pipeline
--------

A pass issues in the cycle in which its operands sit in the input register
of its unit. Both CORDIC modules have the same depth:

=====  =====================================================================
stage  contents
=====  =====================================================================
0      input register: operands and the direction word (registered once per
       unit, which also ends the direction route from ``u_bnd``)
1      quadrant step
2-19   micro-rotations 0 to 17; the directions of a vectoring pass are
       complete in stage 19 and stored at the end of that cycle
20     compensation, the two partial products
21     compensation sum, rounding and saturation: output register
=====  =====================================================================

The other delays follow from it:

=================================================  ==========================
step                                               cycles
=================================================  ==========================
pass issue to output register                      21
pass A to pass B of the same cell (B takes A's     22
output straight from the output register)
pass B to pass C                                   2 (U = 40), 3 (U = 56)
R store read (address at the macro) to pass B      5: macro, read data
                                                   register, two multiply
                                                   stages, unit input
pass C output to the macro write                   1 (write register)
cell read to write of the same word                29 (U = 40), 30 (U = 56)
R_ii sampled to new R_ii written                   25
pass 1 to pass 2 of the same row                   22
update entry to its last R store write             573 (U = 40), 618 (U = 56)
=================================================  ==========================

Pass C leaves the unit two or three cycles after pass B, so each unit keeps
its last outputs in a short delay line. The stored word and the row data are
put together from it when pass C comes out. Pass A needs no buffer because
pass B takes its result in the cycle it appears.

Frame schedule
--------------

The schedule is one fixed table of U cycles. Every frame has room for one
update, and the passes of the updates in the array (up to 15 at U = 40, 12
at U = 56) come from the same table, each at its own offset.
``model/schedule.py`` builds the tables, proves them and writes
``rtl/qr_sched_pkg.sv``, which ``qr_seq`` reads one cycle ahead of use.

Times below count cycles from cycle 0 of the frame in which the update
enters row 1, and the frame cycle is in parentheses. A unit takes passes A,
B and C of a cell in slots a, a + 22 and a + 22 + C_GAP of the frame (C_GAP
= 2 or 3). The slots of passes A form one residue template per unit that
this pattern tiles without overlap, and the three templates share no
residue. With 36 distinct residues the R store read (a + 17) and write
(a + 44 + C_GAP) of every cell fall in distinct cycles. Among the
templates, the search takes those that spread the idle read slots most
evenly, and then places each row as early as its data allow.

Rows do not take two frames each, as the plan first had it. Each cell keeps
one row-data register, so the next row must take the value within one frame
of its writing, and a row's directions are likewise held for one frame.
With two frames per row at U = 56, row i + 1 would have to start each pass A
at least 9 cycles earlier within its own frames than row i did in its own,
which the eight rows of the z column cannot do inside their frames. At
U = 40 all 36 passes A would have to start within 35 cycles of one another
and still use 36 distinct slots. Rows therefore follow one another as soon
as their data are ready, 68 to 85 cycles apart, and an update spends 15
frames (U = 40) or 12 frames (U = 56) in the array.

N_ROT = 3
~~~~~~~~~

=====  ============  ============
row    pass 1        pass 2
=====  ============  ============
1         2 ( 2)       24 (24)
2        70 (30)       92 (12)
3       138 (18)      160 ( 0)
4       210 (10)      232 (32)
5       279 (39)      301 (21)
6       349 (29)      371 (11)
7       419 (19)      441 ( 1)
8       495 (15)      517 (37)
=====  ============  ============

======  ======  ============  ====  ====  ====  =====
cell    unit    pass A        B     C     read  write
======  ======  ============  ====  ====  ====  =====
(1,2)   u_rot2    23 (23)     5     7     0     29   
(1,3)   u_rot2    24 (24)     6     8     1     30   
(1,4)   u_rot2    30 (30)     12    14    7     36   
(1,5)   u_rot0    26 (26)     8     10    3     32   
(1,6)   u_rot1    25 (25)     7     9     2     31   
(1,7)   u_rot2    31 (31)     13    15    8     37   
(1,8)   u_rot1    28 (28)     10    12    5     34   
(1,z)   u_rot0    27 (27)     9     11    4     33   
(2,3)   u_rot2    91 (11)     33    35    28    17   
(2,4)   u_rot2    96 (16)     38    0     33    22   
(2,5)   u_rot0    92 (12)     34    36    29    18   
(2,6)   u_rot1    93 (13)     35    37    30    19   
(2,7)   u_rot2    97 (17)     39    1     34    23   
(2,8)   u_rot1    94 (14)     36    38    31    20   
(2,z)   u_rot0    95 (15)     37    39    32    21   
(3,4)   u_rot2   163 ( 3)     25    27    20    9    
(3,5)   u_rot0   160 ( 0)     22    24    17    6    
(3,6)   u_rot1   159 (39)     21    23    16    5    
(3,7)   u_rot2   164 ( 4)     26    28    21    10   
(3,8)   u_rot1   162 ( 2)     24    26    19    8    
(3,z)   u_rot0   161 ( 1)     23    25    18    7    
(4,5)   u_rot0   232 (32)     14    16    9     38   
(4,6)   u_rot1   233 (33)     15    17    10    39   
(4,7)   u_rot2   236 (36)     18    20    13    2    
(4,8)   u_rot1   245 ( 5)     27    29    22    11   
(4,z)   u_rot0   235 (35)     17    19    12    1    
(5,6)   u_rot1   302 (22)     4     6     39    28   
(5,7)   u_rot2   317 (37)     19    21    14    3    
(5,8)   u_rot1   314 (34)     16    18    11    0    
(5,z)   u_rot0   300 (20)     2     4     37    26   
(6,7)   u_rot2   370 (10)     32    34    27    16   
(6,8)   u_rot1   379 (19)     1     3     36    25   
(6,z)   u_rot0   381 (21)     3     5     38    27   
(7,8)   u_rot1   448 ( 8)     30    32    25    14   
(7,z)   u_rot0   446 ( 6)     28    30    23    12   
(8,z)   u_rot0   527 ( 7)     29    31    24    13   
======  ======  ============  ====  ====  ====  =====

N_ROT = 2
~~~~~~~~~

=====  ============  ============
row    pass 1        pass 2
=====  ============  ============
1         2 ( 2)       24 (24)
2        76 (20)       98 (42)
3       145 (33)      167 (55)
4       216 (48)      238 (14)
5       285 ( 5)      307 (27)
6       364 (28)      386 (50)
7       449 ( 1)      471 (23)
8       519 (15)      541 (37)
=====  ============  ============

======  ======  ============  ====  ====  ====  =====
cell    unit    pass A        B     C     read  write
======  ======  ============  ====  ====  ====  =====
(1,2)   u_rot0    28 (28)     50    53    45    19   
(1,3)   u_rot1    23 (23)     45    48    40    14   
(1,4)   u_rot0    29 (29)     51    54    46    20   
(1,5)   u_rot1    24 (24)     46    49    41    15   
(1,6)   u_rot1    32 (32)     54    1     49    23   
(1,7)   u_rot0    30 (30)     52    55    47    21   
(1,8)   u_rot1    33 (33)     55    2     50    24   
(1,z)   u_rot0    37 (37)     3     6     54    28   
(2,3)   u_rot1    97 (41)     7     10    2     32   
(2,4)   u_rot0   102 (46)     12    15    7     37   
(2,5)   u_rot1    98 (42)     8     11    3     33   
(2,6)   u_rot1    99 (43)     9     12    4     34   
(2,7)   u_rot0   103 (47)     13    16    8     38   
(2,8)   u_rot1   106 (50)     16    19    11    41   
(2,z)   u_rot0   104 (48)     14    17    9     39   
(3,4)   u_rot0   168 ( 0)     22    25    17    47   
(3,5)   u_rot1   172 ( 4)     26    29    21    51   
(3,6)   u_rot1   173 ( 5)     27    30    22    52   
(3,7)   u_rot0   169 ( 1)     23    26    18    48   
(3,8)   u_rot1   174 ( 6)     28    31    23    53   
(3,z)   u_rot0   170 ( 2)     24    27    19    49   
(4,5)   u_rot1   237 (13)     35    38    30    4    
(4,6)   u_rot1   238 (14)     36    39    31    5    
(4,7)   u_rot0   242 (18)     40    43    35    9    
(4,8)   u_rot1   239 (15)     37    40    32    6    
(4,z)   u_rot0   243 (19)     41    44    36    10   
(5,6)   u_rot1   314 (34)     0     3     51    25   
(5,7)   u_rot0   318 (38)     4     7     55    29   
(5,8)   u_rot1   331 (51)     17    20    12    42   
(5,z)   u_rot0   319 (39)     5     8     0     30   
(6,7)   u_rot0   401 ( 9)     31    34    26    0    
(6,8)   u_rot1   388 (52)     18    21    13    43   
(6,z)   u_rot0   412 (20)     42    45    37    11   
(7,8)   u_rot1   470 (22)     44    47    39    13   
(7,z)   u_rot0   514 (10)     32    35    27    1    
(8,z)   u_rot0   571 (11)     33    36    28    2    
======  ======  ============  ====  ====  ====  =====

Slot usage per frame:

=================================  ===============  ===============
resource                           U = 40           U = 56
=================================  ===============  ===============
``u_bnd`` pass issues              16 of 40         16 of 56
each rotation unit, pass issues    36 of 40         54 of 56
R store reads for updates          36 of 40         36 of 56
R store writes for updates         36 of 40         36 of 56
idle read slots (frame cycle)      6, 15, 26, 35    20, from 1 to 53
idle write slots (frame cycle)     4, 15, 24, 35    20, from 3 to 55
=================================  ===============  ===============

Hazards
-------

``model/schedule.py`` replays 48 updates cycle by cycle, once with an
update in every frame and once with random gaps and chains, and checks
every port and every value that one step leaves for another. A read must
find the value of the update that it expects, written in an earlier cycle:
the previous valid update of the same chain for R store words and R_ii, its
own update for row data and directions. Writes take effect at the end of
their cycle, so a read in the same cycle sees the old value. These are the
rules it proves:

* Ports. ``u_bnd`` and each rotation unit start at most one pass per cycle,
  and the R store sees at most one read and one write per cycle, from the
  template construction above.
* R store words. A cell reads its word 17 cycles after pass A and writes it
  back 44 + C_GAP cycles after pass A. The next update reads the same slot
  U cycles later, and U exceeds 27 + C_GAP, so the write lands first.
* R_ii. It is sampled 4 cycles before pass 2 and written 21 cycles after
  it, 25 cycles in all.
* Directions. d1 and d2 are stored at the end of stage 19 of their pass,
  and every pass that uses them registers them within the following U
  cycles, before the next update overwrites them.
* Row data. The x values of cell (i, j) are written when its pass C
  output appears and are taken by cell (i + 1, j), or by pass 1 of row
  i + 1, within the following U cycles.
* Update register. It is loaded at the end of cycle 0 and row 1 takes its
  operands in cycles 1 to U of the entry frame.
* Update tags. The tag register shifts at the end of cycle 0, so no
  tagged control is used in cycles 0 and 1 of the entry frame.
* Snapshot. Copies use only idle write slots and reads only idle read
  slots, and the snapshot words never meet live words.

``python3 model/schedule.py`` exits non-zero when any rule fails.
``--perturb ROW,COLUMN --shift N`` moves one pass A and expects the proof
to reject the result (a one-cycle move collides in its unit, a move by U
breaks the row data and directions).

Initialization
--------------

After ``rst`` falls, ``qr_seq`` writes zero into all 128 words, one per
cycle, while every R_ii of both chains is loaded with ``cfg_rii_init``. It
then raises ``init_done`` and starts frames, with the first ``frame_start``
in the same cycle, 129 cycles after ``rst`` falls. The snapshot words are cleared as well, and ``snap_rii`` resets to
zero. A reset in mid-traffic drops every update in flight.

Interface timing
----------------

* ``frame_start`` is high in cycle 0 of every frame. ``upd_valid``,
  ``upd_chain`` and ``upd_x`` are sampled in that cycle only. A frame
  without an update changes nothing, and no forgetting is applied.
* Updates are applied in the order they enter. Each carries its chain
  through all rows, so the result is exactly that of applying them one
  after another.
* ``snap_req`` arms a capture of the next update of ``snap_chain`` that
  enters in a later cycle. ``snap_chain`` is taken in the cycle of
  ``snap_req``. A request while a capture is in progress, or in
  the frame-start cycle that starts one, is ignored. Only one snapshot is
  live, in words 36 to 63 and 100 to 107 for either chain.
* The captured update pushes each new r_ij and z_i into the snapshot FIFO
  (depth 8 at U = 40, 5 at U = 56) as it writes its live word, and the FIFO
  drains into idle write slots. ``snap_ready`` is high for one cycle when
  the last copy is written, 575 (U = 40) or 619 (U = 56) cycles after the
  start of the frame in which the update entered. ``snap_rii`` is complete
  by then and holds until the captured rows of the next capture are
  written.
* ``snap_rd_req`` takes ``snap_rd_index`` (s = 0 to 35). The read goes to
  the next idle read slot at least two cycles later, and ``snap_rd_valid``
  is high with ``snap_rd_data`` three cycles after that. The data holds
  until the next read returns. The latency is at most 15 cycles at
  U = 40 and 8 at U = 56. A request while one is pending replaces
  it, and a new request may come in the cycle of ``snap_rd_valid``.
* ``busy`` is high while an update is in the array, a capture is in
  progress or a snapshot read is pending. An armed request alone does not
  make it high.

Verification
------------

``tests/unit/qr_array/run.sh`` checks that the schedule proof passes and
that ``rtl/qr_sched_pkg.sv`` and the vectors in ``tests/cases/qr_array/``
are what the model writes now. It then builds the testbench with Verilator
for N_ROT = 3 and 2 under ``build/unit/qr_array`` and runs three cases on
each:

==============  ============================================================
case            contents
==============  ============================================================
``realistic``   560 frames: band-limited regressors of two chains with their
                own impairments, regularization updates, one frame in seven
                without an update, a reset in mid-traffic, six snapshots
``stress``      260 frames: random elements at full scale and at -48 and
                -96 dB, the most negative word, R_ii starting at 2^26 - 1,
                ``SQRT_LAMBDA`` = 190000, three snapshots
``saturating``  120 frames: full-scale elements against R_ii at 2^26 - 1 with
                ``SQRT_LAMBDA`` = 262143, so that new R_ii saturate, one
                snapshot
==============  ============================================================

The testbench reads back every snapshot through the read port and compares
the 36 values and ``snap_rii`` with the model, checks each read latency
against U, the frame period and the initialization time, and at the end
compares all 128 words of the R store and all 16 R_ii with the model
bit for bit. ``model/gen_qr_cases.py`` writes the vectors.
``python3 tests/unit/qr_array/test_model.py`` checks the CORDIC against
exact rotations, the schedule proof against perturbed schedules, and the
fixed-point array against floating point as in the table above.
