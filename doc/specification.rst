Sericite-BMA specification
==========================

Sericite-BMA estimates the axial displacement between a pre-compression and a
post-compression ultrasound scan line. It takes beamformed I/Q from the receive
beamformer, searches three resolution levels from coarse to fine, refines the
fine result with the phase of a complex correlation, and hands 16
displacements for each line pair to the strain and scan-conversion block. It is
an ASAP7 hard macro. Release 2.0, the 1.2 GHz grade, closes it at 833 ps
(1.2005 GHz) at SS, 0.63 V, 100 C. Release 1.5 is the same design closed at
941 ps, the 1.0625 GHz grade.

The block has two levels of hierarchy. The top level ``bma`` holds the
interfaces, the memories, the level sequencer and the fine correlation. The
hardened tile ``bma_tile`` is instantiated 16 times as a systolic chain and
runs the block matching. Ports, registers and reset behaviour are given in the
interface description (doc/interface.rst). This document gives the function
exactly enough to build the reference model (model/bma_model.py) and the RTL
from it, then the schedule, the test structure, the floorplan and the clocking.

Function
--------

Line pairs
~~~~~~~~~~

A line pair is a pre-compression line followed by a post-compression line, each
of 1,024 complex samples with 8-bit signed I and Q. We write ``pre[n]`` and
``post[n]`` for sample ``n`` of each line, ``0 <= n < 1024``.

A pair arrives on ``s_axis`` as 512 beats, the first of them marked with
TUSER, and the interface description gives the framing rules. A mark starts
its pair only if CTRL.ENABLE is 1 in the cycle of the mark's handshake and
the mark carries no TLAST, so clearing ENABLE stops the input at the next
pair boundary. Otherwise the mark still ends an unfinished pair, and its own
pair is dropped at beat 1, so DROPPED counts both. After a mark taken with
ENABLE at 0 the input takes no beat until ENABLE is set.

Envelope
~~~~~~~~

Every sample gets an 8-bit unsigned envelope::

    e = max(|I|, |Q|) + ((3 * min(|I|, |Q|)) >> 3)

The magnitude of -128 is 128, so ``e`` never exceeds 176. The envelopes of
level 0 are ``E0pre[n]`` and ``E0post[n]``.

Pyramid
~~~~~~~

Level 1 (512 samples) is built from the level 0 envelopes, and level 2 (256
samples) from the level 1 samples, with the same filter::

    y[j] = (x[2j-2] + 4 x[2j-1] + 6 x[2j] + 4 x[2j+1] + x[2j+2] + 8) >> 4

An index outside the line takes the nearest edge sample, so ``x[-2]`` and
``x[-1]`` read ``x[0]``, and ``x[N]`` reads ``x[N-1]``. The result always fits
in 8 bits. At level ``L`` a line has ``N_L = 1024 / 2^L`` samples.

Kernels and windows
~~~~~~~~~~~~~~~~~~~

Tile ``i`` (0 to 15, tile 1 to 16 along the chain) matches one kernel of 64
pre samples at each level. The kernel starts at::

    ks(i, L) = clamp((64 i + 32) / 2^L - 32, 0, N_L - 64)

which gives the following starts.

======= ================ =========================
level   unclamped start  clamped values
======= ================ =========================
0       64 i             0, 64, ..., 960
1       32 i - 16        0, 16, 48, ..., 432, 448
2       16 i - 24        0, 0, 8, ..., 184, 192, 192
======= ================ =========================

The clamp keeps every kernel inside its line. Without it the first kernel of
level 2 would hold 24 zero samples, which match the zeros of a window that
runs off the line at lag 0 and pull the coarse search towards zero shift.

With the seed ``s`` of tile ``i`` at level ``L`` (see below), the window starts
at ``ws = ks + s - LANES/2`` and holds ``64 + LANES - 1`` post samples. Window
samples outside the line read as zero. They only raise the cost of lags that
point off the line, which no line can measure.

Sum of absolute differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each lane ``l`` from 0 to ``LANES - 1``::

    SAD(l) = sum over n = 0..63 of |Epre_L[ks + n] - Epost_L[ws + n + l]|

The sum is at most 64 x 176 = 11,264 and is kept in 14 bits. The tile reports
the smallest SAD and its lane, the lower lane winning a tie. The lane gives the
lag ``lag = l - LANES/2``, from ``-LANES/2`` to ``LANES/2 - 1``.

Seeds
~~~~~

Level 2 seeds are 0. Each result gives the next level's seed of the same
tile::

    s(i, L-1) = 2 (s(i, L) + lag(i, L))

and the fine displacement of tile ``i`` is ``d(i) = s(i, 0) + lag(i, 0)``. The
design is built with ``LANES = 36`` (see the floorplan description for the
choice). The level 1 seeds then lie in -36 to +34, the level 0 seeds in -108
to +102, and ``d`` in -126 to +119. A positive ``d`` means that the post line is
later than the pre line: ``post[n + d]`` matches ``pre[n]``.

Fine correlation
~~~~~~~~~~~~~~~~

For each kernel the top forms the complex correlation at the fine
displacement, from the stored I/Q::

    C(i) = sum over n = 0..63 of pre[64 i + n] * conj(post[64 i + n + d(i)])

A post sample outside the line is zero. In terms of the parts::

    Re C = sum (Ipre Ipost + Qpre Qpost)
    Im C = sum (Qpre Ipost - Ipre Qpost)

Both sums are exact and lie in -2^21 to +2^21, so 23 bits a part hold them.

Phase
~~~~~

A 12-iteration CORDIC in vectoring mode gives the phase of ``C`` as a signed
16-bit fraction of pi (32,768 stands for pi). The arithmetic below is exact in
25-bit two's complement, ``>>`` is an arithmetic shift, and ``z`` is kept in
16 bits and wraps. The vector is first brought into the right half-plane::

    if x >= 0:    x0, y0, z0 = x, y, 0
    elif y >= 0:  x0, y0, z0 = y, -x, +16384
    else:         x0, y0, z0 = -y, x, -16384

with ``x = Re C`` and ``y = Im C``. Then for ``k`` from 0 to 11::

    if y >= 0:  x, y, z = x + (y >> k), y - (x >> k), z + A[k]
    else:       x, y, z = x - (y >> k), y + (x >> k), z - A[k]

where ``A[k] = round(atan(2^-k) * 32768 / pi)``:

===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
k=0   1     2     3     4     5     6     7     8     9     10    11
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
8192  4836  2555  1297  651   326   163   81    41    20    10    5
===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The phase ``phi`` is the final ``z`` as a signed 16-bit value. Because seven
entries of the table are odd and the start is 0 or 16,384 in magnitude,
``phi`` is always odd for a non-zero ``C``. The CORDIC does not normalize
``C``, so a weak correlation gives a coarse phase: the error against atan2
stays within 7 units for ``|C|`` of 2^16 or more, but reaches 67 at 2^10.

Zero correlation
~~~~~~~~~~~~~~~~

When both parts of ``C`` are zero the phase is undefined. The top then takes
``phi = 0``, so the phase term below is 0 and ``disp = sat16(256 d)``, and the
register ZERO (see the interface description) counts the word. The output
word has the same fields as any other; software that must tell such words
apart reads ZERO. ``C`` is zero:

* in an all-zero pair;
* in tile 0 with ``d <= -64`` and in tile 15 with ``d >= 64``, for any data,
  because every post sample of the kernel's span at ``d`` lies off the line;
* for any data in which the kernel's 64 pre samples are all zero, or the 64
  post samples at ``d`` are all zero (off the line or zero in both parts);
* by cancellation in other data, which the exact integer sums allow but which
  speckle seldom gives.

Releases 1.0 to 1.4 ran the CORDIC on a zero vector as on any other. It then
gives the sum of the table (18,177), which at SCALE = +512 adds
``(18,177 x 512 + 16,384) >> 15 = 284``, or +1.11 samples, to ``256 d``, and
no register counted it.

Displacement
~~~~~~~~~~~~

The output displacement, in 1/256 sample, is::

    disp = sat16(256 d + ((phi * SCALE + 16384) >> 15))

``SCALE`` is the signed 16-bit register of that name, so software can match
either sign convention of the beamformer's Q. A pair takes the SCALE that the
register holds in the ``clk`` cycle after its marked beat's handshake, in
which that beat stands in the input register. The pair keeps that
value in its bank and through processing until its 16th word enters the
output buffer. A SCALE write performed in any later cycle serves later pairs
only, however long the pair waits in its bank. Releases 1.0 to 1.4 took SCALE
when the pair started processing instead.
The product is a 32-bit signed value, the shift rounds half up, and ``sat16``
limits the sum to -32,768 to +32,767.

Sign convention
~~~~~~~~~~~~~~~

Take a speckle line at a carrier of fs/4, and a post line that is the same
line delayed by 10.25 samples, so ``post[n] = pre[n - 10.25]``
(``model/bma_model.py --example`` prints every tile). Every tile finds
``d = 10``, because ``post[n + 10]`` matches ``pre[n]`` best. The quarter
sample left over is a phase of 2 pi x 0.25 x 0.25 = pi/8 at the carrier, or
4,096 in units of pi/32,768. Tile 7, for example, gets
``C = 66,258 + j 27,467`` and ``phi = 4,101``.

======= ===== ======= ======= ==========
SCALE   d     phi     disp    samples
======= ===== ======= ======= ==========
+512    10    4,101   2,624   10.250
-512    10    4,101   2,496   9.750
======= ===== ======= ======= ==========

Over the 16 tiles, disp lies between 2,621 and 2,628 with SCALE = +512.
SCALE = +512 is right for a beamformer whose samples turn as
``I + jQ = A exp(+j 2 pi f0 t)``. A carrier at fs/4 then reads (A, 0),
(0, A), (-A, 0), (0, -A) on successive samples. With Q of the other sign the
same line gives ``phi = -4,101``, and SCALE = -512 is needed to read 2,624. In
general ``|SCALE| = 128 fs / f0``.

The I/Q must keep the carrier. If the beamformer demodulates to baseband, the
phase at lag ``d`` also holds the carrier phase of the ``d`` whole samples,
and the same line reads 2,112 with SCALE = +512.

Output words
~~~~~~~~~~~~

Each pair gives 16 words on ``m_axis``, tile 0 first.

======= =============================================================
bits    content
======= =============================================================
15:0    ``disp``, two's complement
29:16   the minimum SAD of the fine level
30      the pair's error flag: the OR of the error bits of all 48
        results of the pair
31      1 on the first word of the pair, 0 on the others
======= =============================================================

TLAST marks the 16th word. Bit 31 lets a receiver that was not reset with the
block find the start of a packet after a core reset cut the previous one short.

Level results
~~~~~~~~~~~~~

Each pair gives 48 tile results, 16 a level in the order in which the top
takes them from the chain (tile 0 first, levels 2, 1 and 0). Only level 0
reaches the output words, and a wrong level 2 or level 1 result is often
absorbed by the next level's search. So that software and a test bench can
check every level through the register port, the top folds each level's 16
results into two 21-bit check words. A result is packed as::

    r = err << 20 | lane << 14 | sad        (21 bits: error, 6-bit lane, 14-bit SAD)

and for the results ``r[0] .. r[15]`` of one level, in the order taken::

    P = r[0] xor r[1] xor ... xor r[15]
    W = 0;  for k = 0 .. 15:  W = (W * x) xor r[k]

where ``W * x`` is a product in GF(2^21) modulo ``x^21 + x^2 + 1``: a shift
left by one, and if bit 21 was set, that bit cleared and 0b101 XORed into
the low bits. Then ``W = sum over k of r[k] x^(15-k)``. P and W detect any
difference in one result, and where exactly one result of the level differs
they name it: with ``e`` the difference in P, the difference in W is
``e x^(15-k)`` for tile ``k`` alone. The pair's six words (P and W of levels
2, 1 and 0) are readable in the registers L2P to L0W of the interface
description from the cycle after the pair's 16th level 0 result is taken up
to the same cycle of the next pair, and a core reset clears them. A result
with its error bit set (a late seed) carries a SAD and lane that the tile
operation leaves undefined, so the words of its level are defined only where
ERROR.SEED stays 0. The
registers are the only means by which results of levels 2 and 1 leave the
block. The output words are 32 bits a kernel, and at about seven ``pclk``
cycles (35 ns) an access the register port could carry no more than about 20
of the 48 results in the 854 cycles that a pair takes (854 x 0.833 = 711 ns,
and 711 / 35 = 20.3).

The chain
---------

Buses
~~~~~

Each level is streamed through the chain of 16 tiles. Three buses and the
synchronous reset cross every boundary, and each is registered in every tile,
so that every hop takes exactly one cycle and no logic sits between the
launching register in one tile and the capturing register in the next beyond
pin buffers and, on the seed and result buses, one gate or multiplexer before
the capturing register.

========== ======================= =============================================
bus        direction               content
========== ======================= =============================================
stream     top, tile 1 .. tile 16  valid, start of line (sol), end of line
                                   (eol), 4 pre and 4 post envelopes (67 bits)
seed       top, tile 1 .. tile 16  valid, ``ks`` (11-bit signed), ``ws - ks``
                                   (8-bit signed) (20 bits)
result     tile 16 .. tile 1, top  valid, minimum SAD (14 bits), lane
                                   (``ceil(log2 LANES)`` bits), error (21 bits)
reset      top, tile 1 .. tile 16  synchronous reset (1 bit)
========== ======================= =============================================

Stream beat ``b`` of a level carries samples ``4b`` to ``4b+3`` of both lines,
sample ``4b+q`` in bits ``[8q+7:8q]`` of each half. Sol is set on beat 0 and
eol on beat ``N_L/4 - 1``. The top sends the beats of a level in consecutive
cycles, but a tile counts only beats with valid set.

Tile operation
~~~~~~~~~~~~~~

A tile knows nothing of its index or of the level.

* Seed. A valid seed in the seed input register is taken if the tile holds
  none, and is then removed from the bus. Otherwise it is passed on. The seed
  is held until the tile issues its result.
* Capture. At sol the tile forgets the previous line's samples. Every pre
  sample ``4b+q`` with ``0 <= 4b+q-ks < 64`` goes to kernel position
  ``4b+q-ks``, and every post sample with ``0 <= 4b+q-ws < 64+LANES-1`` goes
  to window position ``4b+q-ws``. Positions that no sample reaches are zero.
  A beat is captured with the seed held in the cycle in which the beat is in
  the stream input register; a seed that arrives in the same cycle serves
  from the next beat on.
* Late seed. The first beat needed is ``bf = max(0, min(ks, ws)) >> 2``. If
  the seed is taken in the cycle in which beat ``bf`` is in the stream input
  register or later, or no seed is held when eol passes, the result carries
  the error bit. The SAD and lane of such a result are not defined.
* Search. When eol is in the stream input register (cycle ``E``), the tile
  computes the SAD of all lanes and puts its result into its result output
  register in cycle ``E + TILE_LATENCY``, with ``TILE_LATENCY = 24``.
* Return. In every other cycle the result output register takes the result
  bus from the next tile. The schedule keeps the two from meeting, and an
  assertion in the tile holds it.

Schedule
--------

We count cycles at the top. ``T`` is the cycle in which the top's stream output
register holds a level's eol beat, and ``S`` the cycle in which it holds the
next level's sol beat. Tile ``k`` (1 to 16) holds beat ``b`` in its stream
input register at ``S + b + k``. Its result reaches its result output register
at ``T + k + 24`` and the top's result input register at ``T + 2k + 24``. The
top puts the next seed of tile ``k`` into its seed output register one cycle
later, and tile ``k`` holds it in its seed input register at ``T + 3k + 25``.
The seed must come strictly before beat ``bf``, which gives the gap::

    G_L = S - T = max over k of (2k + TILE_LATENCY + 2 - bf_min(k, L))

where ``bf_min`` uses the earliest window start that the seed range of level
``L`` allows, ``s_min = -LANES`` at level 1 and ``-3 LANES`` at level 0. The
level sequencer computes the gap from ``LANES`` with this formula, and the
reference model prints the table below (``model/bma_model.py --gaps``).

====== ================= =================
LANES  gap before L1     gap before L0
====== ================= =================
24     30                30
26     30                30
28     31                30
30     32                30
32     32                30
34     32                30
36     32                32
====== ================= =================

Level 2 needs no gap: the top sends the 16 zero seeds in consecutive cycles
and starts the level 2 stream in the cycle after the last one, so seed ``k``
reaches tile ``k`` long before that tile's first beat.

A pair starts when its two lines are stored and the output buffer is empty. For
``LANES = 36`` the pair then takes the following cycles.

================================================= ======
step                                              cycles
================================================= ======
level 2 seeds                                     16
level 2 stream and gap                            64 + 32
level 1 stream and gap                            128 + 32
level 0 stream                                    256
first fine result at the top                      26
correlation, 16 kernels of 17 memory reads        272
phase, scaling and output register                about 24
one line pair                                     about 850
================================================= ======

The input of the next pair (512 beats) overlaps the processing, so at full
input rate a pair takes about 850 cycles, against the limit of 900.

From the level 0 results on, the phase side runs on fixed latencies alone.
The top takes tile ``k``'s level 0 result at ``T + 2k + 24``, so the pair's
error flag is final from ``T + 57``, the cycle after tile 16's result. The
correlator starts kernel 0 at ``T + 28``, one cycle after tile 1's fine
result, reads its 17 words at ``T + 29`` to ``T + 45`` and offers the sum to
the CORDIC at ``T + 53``, after three cycles of memory latency and one each
for alignment, products, the word sum and the accumulator. The kernels follow
back to back, so a sum comes every 17 cycles. The CORDIC loads a sum,
iterates for 12 cycles, hands the phase to the output stages in the next
cycle and is ready again 14 cycles after the load. The output stages take
three cycles, so the first word of the pair stands in the last stage at
``T + 69``. This gives two margins:

====================================================== ======
margin                                                 cycles
====================================================== ======
CORDIC ready before each sum, 17 - 14                  3
error flag final before the first word's last stage    12
====================================================== ======

Neither depends on the data, on back-pressure at ``m_axis`` or on resets.
The tiles return their results at fixed cycles whatever they hold, and every
fine result is queued before its kernel starts. The output stages write into
the buffer whether or not ``m_axis`` takes words, because a pair starts only
on an empty buffer and brings exactly 16 words. A core reset clears the whole
phase side, and the next pair runs the schedule from its start. So the first
word never waits in the last stage, and no sum is ever offered to a busy
CORDIC. The design keeps the wait and the handshake as guards all the same,
and two assertions report in simulation any cycle in which either would act.

Memories
--------

Six 256x64 single-port memories form two banks, which take whole line pairs in
turn. Each bank has a fine pre memory and a fine post memory (one line of I/Q,
four samples a word, as on ``s_axis``) and a coarse memory that holds levels 1
and 2 of both lines, eight envelopes a word.

========== ======================= ==============
words      content                 samples a word
========== ======================= ==============
0 to 63    pre, level 1            8
64 to 95   pre, level 2            8
128 to 191 post, level 1           8
192 to 223 post, level 2           8
========== ======================= ==============

Word ``w`` of a region holds samples ``8w`` to ``8w+7``, sample ``8w+j`` in
bits ``[8j+7:8j]``. On the coarse stream the coarse memory gives one word a
cycle, alternating pre and post. On the fine stream both fine memories are read
in parallel and eight envelope units form the stream. The correlation reads
16 pre words and 17 post words for each kernel, both memories in parallel.

Each memory's wrapper registers the request beside the macro and gates the
macro's clock with a clock gate of its own, which opens only in cycles that
carry a registered read or write (the macro's ``ce_in``). The memory's view
charges its clock energy on every edge, with or without ``ce_in``, and on
the workload a coarse memory is requested in 19.7% of the cycles and a fine
one in 40.3%. With its clock stopped the macro keeps its read data, where
the kit's model leaves them undefined. Nothing reads them then, because the
wrapper loads its read data register only after a read.

Clocks and resets
-----------------

``clk`` (833 ps) runs the datapath, and ``pclk`` (5 ns, asynchronous) runs the
APB bridge. The register file is in the ``clk`` domain and is reached through a
four-phase handshake with two-flop synchronizers. Control state and every
flag that reaches a port take a synchronous reset, because the kit's scan
flip-flops have no asynchronous one. Data registers are not reset, since no
output reads them before they are written. Both resets are
synchronized by plain flip-flops, so that their assertion and release both
reach the logic on a clock edge. The tiles take the core reset through the
chain, one hop a cycle. The interface description gives each reset's effect
and minimum length.

Test
----

The block has full scan with the kit's SDFH flip-flops, swapped in after the
floorplan and stitched by placement. Eight ``clk`` chains pass through all 16
tiles, each tile holding one segment of each with a lockup latch at its
output, and then through the top's own ``clk`` flip-flops. A ninth chain holds
the ``pclk`` domain. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1,
``test_mode`` bypasses the reset synchronizers and enables every clock gate,
and both clocks run at 100 MHz. Clock gates (the kit's ICG with test enable)
gate the tiles' kernel, window, lane and minimum registers, the top's
correlator and CORDIC, and the clock of each memory. Boundary registers are
never gated.

Metal changes
-------------

Two provisions let a later fix use the metal masks alone. The version byte of
ID (bits 15 to 8) is built from eight kit tie cells, one per bit, each placed
as the TIEHI or TIELO that the release's version needs. Synthesis keeps the
ties and treats them as opaque, so their values are not folded into the read
logic, and a bit whose net is moved on the metal layers to a tie of the other
value changes the value that ID reads. Release 1.3 was such a change. It kept
release 1.2's base layers, made its two framing and status fixes (the ENABLE
rule under Line pairs and STATUS[0] in the interface description) with spare
cells, and tied bit 0 high, so ID reads 0x424D0324 (version 0x03) where
release 1.2 reads 0x424D0224.

Release 1.4 has new base layers, built from RTL that holds those fixes, and
places the ties as 0x03, so its ID also reads 0x424D0324. The testbench is
held at release 1.3's, and it checks that value in every test.

Both levels also hold a reserve of spare cells for ECOs, in clusters of 22:
a TIEHI, a TIELO and, in both RVT and LVT, an INVx1, INVx4, BUFx2, BUFx4,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2 and DFFHQNx1. Every input of a
cluster is held low by its own TIELO and every output is open. The clusters
are instantiated in the RTL, so the netlist and the RTL agree on them. Each
tile holds 17 clusters and the top 52, one for each point of the floorplan's
grid (the floorplan description, ECO reserve).

===== ============ ===== ==============================================
level cells        count names
===== ============ ===== ==============================================
tile  spares       374   ``u_spares.g_cluster[k].u_cluster.u_nand2_r``
                         and so on, k from 0 to 16
top   spares       1,144 the same, k from 0 to 51
top   version ties 8     ``u_regfile.g_version[i].u_cell.g_tie.u_tie``,
                         i from 0 to 7
===== ============ ===== ==============================================

Every spare's name starts with ``u_spares.``. The spare flip-flops have their
clock and data tied low, so they stay plain DFFHQN cells after the scan swap
and are on no chain. The scan and floorplan checks count them apart, and any
other plain flip-flop is an error.

Size
----

The requirements estimated the block at about 368,000 placed cells. The
planned size is now taken from the layouts at ``LANES = 36``, the top of the
range that the plan allows (runs tile-signoff-3 and top-signoff-3). Placed
cells are counted without fill, as the sign-off counts them, and then with
the tap cells.

=========== ========== ======== ====== ========== ====== ==========
level       synthesis  placed   taps   with taps  copies block
=========== ========== ======== ====== ========== ====== ==========
tile        17,273     19,629   1,033  20,662     16     330,592
top         18,090     22,760   3,298  26,058     1      26,058
block                  336,824                           356,650
=========== ========== ======== ====== ========== ====== ==========

The tile grows by 13.6% from synthesis to placement (lockup latches, the
clock tree, repair and hold buffers), and the top by 25.8%, most of it
buffers: 1,323 hold buffers, 1,248 from repair, 186 on the ports, and the
clock tree with its trunk and delay line. The top's count leaves out its 22
macros. The block is thus planned at about 357,000 placed cells with taps,
3% below the first estimate; no logic is added to reach a size.

Release 1.4 places 347,087 cells with taps: 20,172 in each tile and 24,335
in the top (the SLVT check on the release 1.4 candidate's layouts). That is
0.5% below release 1.3's 348,838. The tile has 100 cells fewer, most of
them buffers of its smaller clock tree, and the top 151 fewer, with 12 hold
buffers from the post-route ECO where release 1.3's base had 218.
