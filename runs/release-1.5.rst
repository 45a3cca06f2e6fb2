Release 1.5
===========

Release 1.5 of Sericite-BMA is commit 28bd929, a base-layer revision of the
top for function. The tile's RTL, netlist and layout are release 1.4's: its
final DEF equals release 1.4's by sha256. Outline, pins and notches are
release 1.4's too (the block's LEF is equal line for line), and so are the
port budgets, modes, frequency, floorplan, tiles, lanes and the six SRAMs
with their clock gates. The top is synthesized, placed, clocked, routed and
repaired again from its new RTL, frozen at commit c47dfe6
(runs/rtl-freeze.rst). ID reads 0x424D0524.

What changed since release 1.4:

* SCALE travels with its pair. A pair takes the SCALE that the register
  holds in the cycle in which its first beat is taken and keeps it in its
  bank, so software no longer drains the block to change SCALE (design
  review R-19).
* A zero correlation gives ``phi = 0``, so ``disp = sat16(256 d)``, and the
  new register ZERO (0x01C) counts such words (R-20).
* The top folds each level's 16 tile results into two check words, which
  the registers L2P to L0W (0x020 to 0x034) hold for a pair. The bench reads
  them after every pair and so checks levels 2 and 1, which no port showed.
* Two run-time checks in the RTL guard the output path's margins: no sum is
  offered to a busy CORDIC, and no first word reaches the last output stage
  before the pair's error flag is final.
* The bench checks every level of every pair, ZERO at the end of each run
  and the new register map, and has four new tests: ``scale_queue``,
  ``zero_corr``, ``enable_cut`` and ``enable_window``.
* The top's flow: the clock tree's delay line keeps the top's flip-flops at
  or before the tiles' aim, early stream port registers move to a port
  buffer as the late ones did, the scan enable and test mode trees are
  repaired with their pins free, and the version cells' nets are held
  (design review R-30 to R-32).

The run
-------

The repository was cloned at 28bd929 into a fresh folder beside the
specification's locked limits, build/ was linked to an empty folder, and
``make signoff RELEASE=1`` was run. It synthesized, placed, clocked and
routed both levels, wrote the GDS and views, built release 1.4's views from
commit f85e09a for the comparison, and ran both whole sign-offs with the
release bars and every project check, in 55 minutes 38 seconds on 15 cores,
while CI ran on another clone beside it.
``make handoff`` then wrote the 21 entries of the manifest (19 files,
245.4 MB) in 13 s.

Verdicts::

    SIGNOFF PASS bma_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bma: 31 passed; not applicable: antenna, rebuilt, faults

Every project part passed (build/checks/parts.txt): among them the fault
tests, the line mutants, the spare and version checks, the flat timing of
both levels and the 21 self-tests. The final DEFs of both levels equal, by
sha256, those of the release 1.5 candidate's layouts (ebf62d78... for the
block), whose whole sign-off runs recorded the figures in runs/signoff.csv,
and the release run's ``record`` check found all 18 block figures within
2% of them. The release run's bench covered 99.81% of the lines (1,036 of
1,038) and 99.27% of the branches (408 of 411).

Function and its tests
----------------------

============================ ==================================== ===================================
change                       test                                 on release 1.4's RTL
============================ ==================================== ===================================
SCALE with the pair's first  ``scale_queue``: pair 0 in the       fails, pair 2's words at +512
beat                         output buffer behind a stopped       (``pair 2 word 0: expected 808309bf,
                             receiver, pairs 1 and 2 stored,      got 80830a41``, disp 2,495 against
                             SCALE written to -512 between their  2,625)
                             first beats and twice more while
                             both wait; tile 7 reads 2,624 and
                             2,496
``phi = 0`` for a zero       ``zero_corr``: an all-zero pair,     fails, every zero word 284 too high
correlation                  tile 0 with its kernel zero, tile 15 (``pair 0 word 0: expected 80008200,
                             with ``d = 66``, tile 0 with         got 8000831c``)
                             ``d = -100``, an ordinary pair;
                             every word, ZERO after each pair
ZERO at 0x01C                every run from a core reset reads    no such register
                             ZERO at its end (info word 6 of its
                             case); the registers test
Check words L2P to L0W       every pair of every run              no such registers
ID 0x424D0524                every test's reset values and the    0x424D0324
                             registers test
============================ ==================================== ===================================

The fault tests (``make signoff-faults``) run ``scale_queue`` and
``zero_corr`` on release 1.4's RTL with its version ties set to 0x05, so
that they stop on their own checks and not at the ID, and the check words
left unread. Both fail as the table shows, and both pass on the RTL and on
the final netlist as they stand, with ``status_busy`` and ``enable_mark``.
Release 1.2's RTL still fails those two on their own checks.

Existing cases change only where the correlation is zero: 34 expected words
of ``extreme`` (4), ``negscale`` (1), ``special`` (17) and ``lanes`` (12),
each from ``256 d + 284 x SCALE / 512`` to ``256 d``. The test plan lists
every changed line of the bench against release 1.4 with its reason.

The bench and its mutants
-------------------------

After each pair's last word the bench reads L2P to L0W and compares them
with P and W that it computes from the model's 48 results of that pair. In
the release candidate's whole run of the block, 188 pairs were checked over
the twelve runs, and the reads ended at most 252 cycles after the pair's
last word (584 allowed). On a corrupted case file the check names the pair,
level and tile::

    level check of pair 3, level 1: tile 6 gives lane 18 SAD 131 error 0, expected lane 18 SAD 130 error 0

Sign-off's mutants, release 1.4's release run against release 1.5's
candidate (same draw, numbered by each run):

=========== ========= ==================== ====================
level       draw      release 1.4          release 1.5
=========== ========= ==================== ====================
block       all       26 of 30             26 of 30
block       control   17 of 20             17 of 20
tile        all       27 of 30             28 of 30
tile        control   15 of 20, 1 hung     17 of 20
=========== ========= ==================== ====================

Tile mutants 7 (a minimum node that lets lane 12 win over a lower lane 15)
and 101 (window slot 21 also written by the sol beat) survived in release
1.4 because the next level absorbed their wrong results. Release 1.5's
runs catch both on the level check: 7 in ``test=lanes``, and 101 in the
first run that the draw tried on it (``extreme`` then ``scale_queue`` in
the release run, ``workload`` in the candidate's). The block's survivors keep their reasons in the test plan: 5 and 8
are equivalent under the schedule's margins (the error flag final 12 cycles
before the first word reaches the last stage, the CORDIC ready 3 cycles
before each sum; the specification's Schedule section), and the RTL's two
run-time checks fail on any run that breaks them. 92 (release 1.3's 91,
``take`` with ``corr_ready`` inverted) fails the busy-CORDIC check in ``make
signoff-line-mutants``, whose runs keep the RTL's checks, while sign-off
simulates its mutants without them.

``make signoff-line-mutants`` now runs four tests on each mutant. The two
mutants of release 1.3's control fixes that had rested on a reading,
``flush_on_start`` and ``beat_valid_on_mark``, change a memory pin and no
port, so an equivalence proof at the pins cannot hold (the input path's
proof finds the pin in 7 s). They are caught by runs: ``enable_cut`` and
``enable_window`` make each of them fail the banks' own check ``memory
write while the input holds no bank``. Result: 12 mutants caught, 5 by the
RTL's checks as expected, the 2 listed survivors (block mutants 5 and 8)
pass every run.

Power
-----

Sign-off's figures at TT on the workload (10 line pairs), release 1.4 from
its release run and release 1.5 from the candidate's whole runs, whose
layouts the release run rebuilt; scripts/power_breakdown.py on both.

=================================== ============ ============ ==========
part                                release 1.4  release 1.5  change
=================================== ============ ============ ==========
16 tiles                            32.16        32.10        -0.06
top's own cells                     8.43         8.47         +0.04
6 SRAMs, Liberty view               6.55         6.53         -0.01
6 SRAMs, added by the limits        24.00        24.00        0
block                               71.13        71.10        -0.03
=================================== ============ ============ ==========

The tile is the same layout. Its own run reads 2.006 mW against release
1.4's 2.010 on the same workload window (2,089.5 to 8,518.4 ns); the 0.2%
comes from the simulated activity of the new bench's run and was not traced
further.

Top by group and by unit, in mW:

=================================== ====== ====== =================== ====== ======
group                               1.4    1.5    unit                1.4    1.5
=================================== ====== ====== =================== ====== ======
clock tree buffers                  2.183  2.245  SRAM wrappers       1.385  1.383
clock gates                         0.038  0.041  output              0.885  0.892
registers                           4.430  4.437  correlator          0.821  0.843
logic from synthesis                1.033  1.072  stream launcher     0.810  0.820
repair and slew buffers             0.622  0.551  pyramid             0.693  0.694
port buffers                        0.010  0.009  register file       0.153  0.152
hold buffers                        0.110  0.113  level check words   --     0.013
level                               8.427  8.469  bank control        0.014  0.015
=================================== ====== ====== =================== ====== ======

The new logic draws little: the 252 registers of the check words 8 uW and
their logic 4 uW behind their three clock gates, the two SCALE registers
of the banks (ENA duty 0.05%) under 1 uW. The top's tree gains 25 buffers
(191 to 216) and 62 uW for 321 more registers, six gates and the 14 port
buffers that now hold the stream registers near the mean.

Targets
-------

Sign-off figures are the release candidate's whole runs, whose layouts the
release rebuilt byte for byte; flat timing and the other project checks
are from ``make signoff`` on the same layouts.

=================================== ============== ================== ==================
target                              limit          release 1.5        release 1.4
=================================== ============== ================== ==================
setup, tile, SS                     +10 ps         +41.1 ps           +41.1 ps
hold, tile, FF                      +5 ps          +12.9 ps           +12.9 ps
setup, block, SS                    +10 ps         +14.4 ps           +37.8 ps
hold, block, FF                     +5 ps          +12.1 ps           +12.2 ps
setup, flat, SS                     +10 ps         +32.4 ps           +25.1 ps
hold, flat, FF                      +5 ps          +11.2 ps           +12.0 ps
worst hop, flat, setup / hold       0              +138.5 / +84.6 ps  +158.3 / +93.8 ps
insertion, flat, SS                 595 ps         543.6 ps           540.4 ps
skew, flat, SS / FF                 100 ps         39.3 / 31.7 ps     35.3 / 28.5 ps
clock slew, flat, every pin         80 ps          74.7 ps            69.6 ps
tile port registers from the mean   10 ps          6.5 ps             6.5 ps
router markers                      0              0                  0
static IR, top VDD / VSS            2.2%           1.49% / 1.59%      1.49% / 1.40%
static IR, block VDD / VSS          3%             1.71% / 1.80%      1.71% / 1.60%
SLVT share                          28%            0%                 0%
cycles per pair                     900            854                854
spares, tile / top                  1% of cells    1.26% / 3.42%      1.26% / 3.63%
farthest logic cell from a cluster  20 um          19.1 / 18.6 um     19.1 / 18.6 um
block power, TT                     72.0 mW        71.10 mW           71.13 mW
flow against sign-off, block        3 ps           1.9 / 0.1 ps       0.0 / 0.1 ps
=================================== ============== ================== ==================

The block's worst setup, +14.4 ps, is the ``m_axis_tready`` path into the
output buffer's ``count``, as in release 1.4 a stream port path, whose budget
counts from the block's mean register clock (see Layout). The block's IR
sums each level's worst point (the tile's 0.22% and 0.21%). Placed cells:
25,661 in the top against release 1.4's 24,335 and the new RTL's 823 more
cells at synthesis (25,158), 503 cells or +1.999% over that sum, just inside
the 2%; the tile's 20,172 are
unchanged. The block counts 16 x 20,172 + 25,661 = 348,413.

Layout
------

Three things of the first layouts of the new RTL were fixed in the top's
flow, each judged by sign-off's partial runs on the routed top:

* The first layout gave +1.1 ps of setup at SS on ``m_axis_tready``. The
  tree's delay line had come out one stage late against the tiles' aim
  (+2.5 ps, where release 1.4's was -9.6 ps), so the output buffer's
  registers behind that port needed 50 ps of hold padding at FF, which the
  repair put on the port's own net, ahead of the long paths too. The line
  is now cut to the longest length at or before the aim (+21.1 ps). A
  later layout still had the buffer's ``count`` on a leaf 20 ps early; the
  tree now moves early stream registers to a port buffer as it moved the
  late ones, and they end between -3.1 and +10.6 ps of the top's mean at
  FF (+16.3 ps in the flow, +14.4 ps at sign-off). Sign-off's port skew: 11.5 ps at SS
  against 47.05 allowed.
* Sign-off read 33 scan enable pins at up to 324 ps of slew against the
  kit's 320, behind BUFx2 leaves that the flow's timer saw as constants
  (case analysis on ``scan_en``). The routing stage now repairs both test
  trees once with the pins free, to 280 ps.
* The placement's repair of tie fan-out put one of the loads of version
  bits 0 and 2 on a new tie cell, which ``make signoff-version`` refused
  (ID[8] and ID[10] driven by two ties). The floorplan holds each version
  cell's net.

The reserve is placed again by its rules: 52 clusters, 1,144 spare cells,
3.42% of the top's cell area, every logic cell within 18.6 um of one.

.. image:: release-1.5.png
   :alt: The routed block, tiles as abstracts, the clock trunk in bold yellow
   :width: 1600

The routed block, 494.48 x 241.38 um, made by ``make picture-bma``: each
tile as its abstract, M8, M9 and the supply nets not drawn, the clock trunk
(nets on its routing rule and their repeaters) in bold yellow.

.. image:: release-1.5-west.png
   :alt: The top's west end with SRAMs, logic and the clock trunk
   :width: 800

The top's west end, x from 0 to 160.7 um at full height (``make
picture-bma-west``): the six SRAMs, the top's logic as cells with its
clock wiring in cyan, the trunk in bold yellow from the clock pin down the
root to the taps of tiles 0, 1, 14 and 15; signal wiring not drawn.

.. image:: release-1.5-tile.png
   :alt: The routed tile
   :width: 500

The routed tile, 48.87 x 112.59 um (``make picture-tile``), release 1.4's
layout, without its rails and straps.

Views
-----

``make compare-views-bma`` built release 1.4's views from f85e09a and
compared them with release 1.5's: the block's LEF differs in 0 lines, and
the tile's final DEF has the same sha256 in both builds
(a055f238e73a4f10...). Every pin of the Liberty views moves, on the first
entry of each table at SS: the ``clk`` insertion arc is 21 ps shorter, the
clock-to-output arcs of ``apb_prdata`` up to 112 ps later and of
``m_axis_tdata`` up to 57 ps earlier, and the arcs of ``s_axis_tdata`` move
by up to 86 ps. The report, build/checks/views_vs_release14.txt,
gives the largest change of every pin, and the integration notes give the
chip team what it means.

Correlation
-----------

The flow's last timing against sign-off on the release layouts: block setup
+16.3 against +14.4 ps (1.9 ps), hold +12.0 against +12.1 ps. The tile is
release 1.4's layout, with its known 29.0 ps gap on the scan outputs' setup
in the flow (+24.1 against +53.1 ps at SS), which release 1.4's record
explains; the tile was not rebuilt for it.

Not checked
-----------

* No proof compares release 1.4's RTL with release 1.5's: the function
  changes by design. The sign-off's proof of the final netlist against the
  RTL passed.
* The SRAMs have a typical view only, so power and the paths through them
  are estimates.
* No test has a late seed, so the check words of a level with ERROR.SEED
  set, which the specification leaves undefined, were not exercised.
* ZERO and PAIRS were not read in the single cycle in which they differ.
* The DRC deck ran on a sample of windows, as in release 1.4, and the kit
  has no LVS deck; the GDS is traced to the cells' pins.
