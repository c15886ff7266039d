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

The plan started from a 28-bit CORDIC word without fraction bits. Both
were measured with the model against a floating-point QR-RLS of the same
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
gain little because the 26-bit words then dominate. The word keeps 30 bits, and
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

The multiply is built from 159188 = 5 * 2^15 - 9 * 2^9 - 3 * 2^4 + 2^2 in
three stages: the multiples 5v, 9v, 3v and 4v + 2^19, then two partial sums,
then their sum. R_ii saturates to the unsigned range instead, and abs(x_i)
is limited to 2^25 - 1 where it enters pass 2. A vectored x never falls
below zero, so these two need no lower limit.

Forgetting. A stored operand is scaled before its pass::

    scaled = (v * cfg_sqrt_lambda + 2^17) >>> 18

R_ii is scaled in ``u_bnd`` and both halves of r_ij on the read path in
``u_rstore``. The multiply takes three stages: v times each 6-bit slice of
``cfg_sqrt_lambda``, then two partial sums, then their sum. The result never
exceeds the operand, so it needs no saturation.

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
20     compensation, the four multiples
21     compensation, the two partial sums
22     compensation sum, rounding and saturation: output register
=====  =====================================================================

The other delays follow from it:

=================================================  ==========================
step                                               cycles
=================================================  ==========================
pass issue to output register                      22
pass A to pass B of the same cell                  23 (U = 40), 26 (U = 56)
pass B to pass C (C_GAP)                           3 (U = 40), 1 (U = 56)
R store read (address at the macro) to pass B      6: macro, read data
                                                   register, three multiply
                                                   stages, unit input
pass C output to the macro write                   1 (write register)
cell read to write of the same word                32 (U = 40), 30 (U = 56)
R_ii sampled to new R_ii written                   27
pass 1 to pass 2 of the same row                   23
update entry to its last R store write             600 (U = 40), 666 (U = 56)
=================================================  ==========================

Each unit keeps its last outputs in a short delay line (``delayed``). At
U = 40 pass B takes the output of pass A from the output register in the
cycle it appears. At U = 56 it takes it three cycles later from the delay
line (``B_DELAY`` = 3), because with pass B 23 cycles after pass A no set of
18 slots a, a + 23 and a + 23 + C_GAP tiles 54 of the 56 frame cycles, for
any C_GAP from 1 to 5. Pass C takes the second output of pass A from the
same line, and the stored word and the row data are put together from it
when pass C comes out.

Frame schedule
--------------

The schedule is one fixed table of U cycles. Every frame has room for one
update, and the passes of the updates in the array (up to 15 at U = 40, 12
at U = 56) come from the same table, each at its own offset.
``model/schedule.py`` builds the tables, proves them and writes
``rtl/qr_sched_pkg.sv``, which ``qr_seq`` reads one cycle ahead of use.

Times below count cycles from cycle 0 of the frame in which the update
enters row 1, and the frame cycle is in parentheses. A unit takes passes A,
B and C of a cell in slots a, a + F and a + F + C_GAP of the frame, where F
is the delay from pass A to pass B (23 at U = 40, 26 at U = 56). The slots
of passes A form one residue template per unit that this pattern tiles
without overlap, and the three templates share no residue. With 36 distinct
residues the R store read (a + F - 6) and write (a + F + C_GAP + 23) of
every cell fall in distinct cycles. Among the templates, the search takes
those that spread the idle read slots most evenly, and then places each row
as early as its data allow.

Rows do not take two frames each, as the plan first had it. Each cell keeps
one row-data register, so the next row must take the value within one frame
of its writing, and a row's directions are likewise held for one frame.
With two frames per row at U = 56, row i + 1 would have to start each pass A
at least 6 cycles earlier within its own frames than row i did in its own,
which the eight rows of the z column cannot do inside their frames. At
U = 40 all 36 passes A would have to start within 32 cycles of one another
and still use 36 distinct slots. Rows therefore follow one another as soon
as their data are ready, 72 to 79 cycles apart at U = 40 and 72 to 107 at
U = 56, and an update spends 15 frames (U = 40) or 12 frames (U = 56) in
the array.

N_ROT = 3
~~~~~~~~~

=====  ============  ============
row    pass 1        pass 2
=====  ============  ============
1         2 ( 2)       25 (25)
2        74 (34)       97 (17)
3       146 (26)      169 ( 9)
4       223 (23)      246 ( 6)
5       300 (20)      323 ( 3)
6       373 (13)      396 (36)
7       452 (12)      475 (35)
8       527 ( 7)      550 (30)
=====  ============  ============

======  ======  ============  ====  ====  ====  =====
cell    unit    pass A        B     C     read  write
======  ======  ============  ====  ====  ====  =====
(1,2)   u_rot2    24 (24)     7     10    1     33
(1,3)   u_rot2    26 (26)     9     12    3     35
(1,4)   u_rot2    33 (33)     16    19    10    2
(1,5)   u_rot0    29 (29)     12    15    6     38
(1,6)   u_rot1    23 (23)     6     9     0     32
(1,7)   u_rot2    35 (35)     18    21    12    4
(1,8)   u_rot1    25 (25)     8     11    2     34
(1,z)   u_rot0    30 (30)     13    16    7     39
(2,3)   u_rot2    95 (15)     38    1     32    24
(2,4)   u_rot2    97 (17)     0     3     34    26
(2,5)   u_rot0    99 (19)     2     5     36    28
(2,6)   u_rot1    96 (16)     39    2     33    25
(2,7)   u_rot2   117 (37)     20    23    14    6
(2,8)   u_rot1   107 (27)     10    13    4     36
(2,z)   u_rot0   100 (20)     3     6     37    29
(3,4)   u_rot2   173 (13)     36    39    30    22
(3,5)   u_rot0   169 ( 9)     32    35    26    18
(3,6)   u_rot1   167 ( 7)     30    33    24    16
(3,7)   u_rot2   182 (22)     5     8     39    31
(3,8)   u_rot1   192 (32)     15    18    9     1
(3,z)   u_rot0   181 (21)     4     7     38    30
(4,5)   u_rot0   250 (10)     33    36    27    19
(4,6)   u_rot1   245 ( 5)     28    31    22    14
(4,7)   u_rot2   244 ( 4)     27    30    21    13
(4,8)   u_rot1   252 (12)     35    38    29    21
(4,z)   u_rot0   251 (11)     34    37    28    20
(5,6)   u_rot1   323 ( 3)     26    29    20    12
(5,7)   u_rot2   326 ( 6)     29    32    23    15
(5,8)   u_rot1   334 (14)     37    0     31    23
(5,z)   u_rot0   321 ( 1)     24    27    18    10
(6,7)   u_rot2   402 ( 2)     25    28    19    11
(6,8)   u_rot1   394 (34)     17    20    11    3
(6,z)   u_rot0   399 (39)     22    25    16    8
(7,8)   u_rot1   476 (36)     19    22    13    5
(7,z)   u_rot0   480 ( 0)     23    26    17    9
(8,z)   u_rot0   551 (31)     14    17    8     0
======  ======  ============  ====  ====  ====  =====

N_ROT = 2
~~~~~~~~~

=====  ============  ============
row    pass 1        pass 2
=====  ============  ============
1         2 ( 2)       25 (25)
2        75 (19)       98 (42)
3       148 (36)      171 ( 3)
4       222 (54)      245 (21)
5       294 (14)      317 (37)
6       384 (48)      407 (15)
7       458 (10)      481 (33)
8       565 ( 5)      588 (28)
=====  ============  ============

======  ======  ============  ====  ====  ====  =====
cell    unit    pass A        B     C     read  write
======  ======  ============  ====  ====  ====  =====
(1,2)   u_rot0    24 (24)     50    51    44    18
(1,3)   u_rot1    25 (25)     51    52    45    19
(1,4)   u_rot0    28 (28)     54    55    48    22
(1,5)   u_rot1    29 (29)     55    0     49    23
(1,6)   u_rot1    32 (32)     2     3     52    26
(1,7)   u_rot0    31 (31)     1     2     51    25
(1,8)   u_rot1    35 (35)     5     6     55    29
(1,z)   u_rot0    34 (34)     4     5     54    28
(2,3)   u_rot1    97 (41)     11    12    5     35
(2,4)   u_rot0    96 (40)     10    11    4     34
(2,5)   u_rot1   100 (44)     14    15    8     38
(2,6)   u_rot1   103 (47)     17    18    11    41
(2,7)   u_rot0    99 (43)     13    14    7     37
(2,8)   u_rot1   106 (50)     20    21    14    44
(2,z)   u_rot0   102 (46)     16    17    10    40
(3,4)   u_rot0   171 ( 3)     29    30    23    53
(3,5)   u_rot1   169 ( 1)     27    28    21    51
(3,6)   u_rot1   172 ( 4)     30    31    24    54
(3,7)   u_rot0   174 ( 6)     32    33    26    0
(3,8)   u_rot1   175 ( 7)     33    34    27    1
(3,z)   u_rot0   177 ( 9)     35    36    29    3
(4,5)   u_rot1   243 (19)     45    46    39    13
(4,6)   u_rot1   246 (22)     48    49    42    16
(4,7)   u_rot0   245 (21)     47    48    41    15
(4,8)   u_rot1   262 (38)     8     9     2     32
(4,z)   u_rot0   261 (37)     7     8     1     31
(5,6)   u_rot1   333 (53)     23    24    17    47
(5,7)   u_rot0   329 (49)     19    20    13    43
(5,8)   u_rot1   349 (13)     39    40    33    7
(5,z)   u_rot0   332 (52)     22    23    16    46
(6,7)   u_rot0   407 (15)     41    42    35    9
(6,8)   u_rot1   408 (16)     42    43    36    10
(6,z)   u_rot0   410 (18)     44    45    38    12
(7,8)   u_rot1   514 (10)     36    37    30    4
(7,z)   u_rot0   516 (12)     38    39    32    6
(8,z)   u_rot0   616 ( 0)     26    27    20    50
======  ======  ============  ====  ====  ====  =====

Slot usage per frame:

=================================  ===============  ===============
resource                           U = 40           U = 56
=================================  ===============  ===============
``u_bnd`` pass issues              16 of 40         16 of 56
each rotation unit, pass issues    36 of 40         54 of 56
R store reads for updates          36 of 40         36 of 56
R store writes for updates         36 of 40         36 of 56
idle read slots (frame cycle)      5, 15, 25, 35    20, from 0 to 53
idle write slots (frame cycle)     7, 17, 27, 37    20, from 2 to 55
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
* R store words. A cell reads its word F - 6 cycles after pass A and writes
  it back F + C_GAP + 23 cycles after pass A. The next update reads the same
  slot U cycles later, and U exceeds 29 + C_GAP, so the write lands first.
* R_ii. It is sampled 5 cycles before pass 2 and written 22 cycles after
  it, 27 cycles in all.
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
* ``snap_cancel`` disarms a capture that has not started. It is ignored in
  the frame-start cycle in which the armed update enters.
* The captured update pushes each new r_ij and z_i into the snapshot FIFO
  (depth 7 at U = 40, 4 at U = 56) as it writes its live word, and the FIFO
  drains into idle write slots. ``snap_ready`` is high for one cycle when
  the last copy is written, 607 (U = 40) or 668 (U = 56) cycles after the
  start of the frame in which the update entered. ``snap_rii`` is complete
  by then and holds until the captured rows of the next capture are
  written.
* ``snap_rd_req`` takes ``snap_rd_index`` (s = 0 to 35). The read goes to
  the next idle read slot at least two cycles later, and ``snap_rd_valid``
  is high with ``snap_rd_data`` three cycles after that. The data holds
  until the next read returns. The latency is at most 14 cycles at
  U = 40 and 7 at U = 56. A request while one is pending replaces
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
