Release 2.0
===========

Release 2.0 of Sericite-BMA is commit 00c4b3a, the 1.2 GHz grade of release
1.5: the same RTL (frozen at c47dfe6), function, ID, pins, outline,
floorplan, tiles of 36 lanes and six SRAMs with their clock gates, closed at a
``clk`` period of 833 ps (1.2005 GHz) at SS, 0.63 V, 100 C with OCV, and hold
at FF. Both levels are synthesized, placed, clocked, routed and repaired again
at the new period, and the ECO reserve is placed again by its rules at both
levels. The locked bench and limits are unchanged. Release 1.5 (28bd929)
stays the 1.0625 GHz grade.

What changed since release 1.5:

* ``clk`` is 833 ps in design.json, designs/bma_tile.json and both SDCs. The
  tile's hop budgets are derived again from the hop at the new period
  (inputs 359 ps, outputs 499 ps, ``scan_out`` 288 ps outside the tile, the
  derivation in the tile constraints and the floorplan description). The
  stream budgets stay in ns.
* The top's clock delay line is built of BUFx24 pairs in place of
  CKINVDCx20 pairs (design review R-33).
* The top repairs setup to a 60 ps margin (R-34), and the tile's tree aims
  its leaves at 34 ps (R-35).
* The flow's last timing runs in OpenROAD's timer on the final DEF, as
  sign-off does (R-36, tools/README.rst).
* The fault tests and line mutants run the bench at the design's period
  (R-37).
* ``make compare-views-bma`` compares with release 1.5, and the hand-off
  names the release and grade in its manifest and in a GDS label
  (doc/integration.rst, Speed grades). ``make path-classes`` times the
  path classes below on both releases' layouts.

The run
-------

The repository was cloned at 00c4b3a into a fresh folder beside the
specification's locked limits and bench, build/ was linked to an empty
folder, and ``make signoff RELEASE=1`` was run. It synthesized, placed,
clocked and routed both levels, wrote the GDS and views, built release
1.5's views from commit 28bd929 for the comparison, and ran both whole
sign-offs with the release bars and every project check, in 58 minutes 9
seconds on 15 cores, while CI ran on another clone of the same commit
beside it (17 minutes 3 seconds, passed). ``make handoff`` then wrote the
manifest, whose first line is ``# Sericite-BMA release 2.0, 1.2 GHz grade,
clk 0.833 ns``, with 21 entries (19 files, 248.1 MB).

Verdicts::

    SIGNOFF PASS bma_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bma: 31 passed; not applicable: antenna, rebuilt, faults

Every project part passed (build/checks/parts.txt): among them the fault
tests and line mutants at 833 ps (12 caught, 2 listed survivors), the
spare and version checks, the flat timing of both levels, the timing
models against the layouts (within 0.89 ps) and the 24 self-tests. The
final DEFs of both levels equal, by sha256, those of the release 2.0
candidate's layouts (c2f9c8f5... for the tile, 55879e54... for the block),
whose sign-off runs recorded the figures in runs/signoff.csv, and the
release run's ``record`` check found all 18 block figures within 2% of
them. The release run's bench covered 99.52% of the lines (1,033 of 1,038)
and 98.78% of the branches (406 of 411), and caught 26 of 30 block mutants
(17 of 20 in control logic) and 28 of 30 tile mutants (17 of 20).

The candidate's figures below come from its whole runs, which judged the
same layouts: the tile's whole run passed every check, and the block's
passed every check but ``levels``, because the tile's GDS had been written
again after the tile's run by the changed GDS merge script (runs/index.rst);
the tile's run on that GDS, and the block's ``levels`` and ``power``
checks in runs of their own, then passed.

Path classes
------------

Each class of paths that release 1.5's reports pointed at, with its worst
slack in ps. The first column is release 1.5 at 941 ps, from its reports
(at sign-off, or on its placement where marked);
the second is release 1.5's own layouts timed at 833 ps and the third release
2.0's layouts, both by ``make path-classes`` (OpenROAD's timer, the flow's
extraction, setup at SS and hold at FF).

=============================================== ============ ============ ============
class                                           1.5, 941 ps  1.5, 833 ps  2.0, 833 ps
=============================================== ============ ============ ============
``m_axis_tready`` to the output buffer, setup   +14.4        -93.6        +59.9
``m_axis_tready`` to the output buffer, hold    n/a          +15.2        +18.4
``s_axis_*`` to the input registers, setup      n/a          -89.9        +111.8
``s_axis_*`` to the input registers, hold       n/a          +24.4        +12.4
stream outputs (``s_axis_tready``), setup       n/a          +46.6        +114.6
tile ``lane_first`` to the SAD accumulators     +57.5 placed -29.0        +48.1
correlator ``aligned_post`` to the products     +70 placed   -75.0        +85.1
correlator ``sum_first`` to ``acc_re``          +49.4 placed +1.1         +137.7
CORDIC ``step`` to ``x``                        +80 placed   +5.3         +99.6
tile scan outputs, setup                        +53.1        +53.1        +51.1
tile ``dn_res`` inputs, setup                   +41.1        -12.9        +21.7
tile ``up_`` inputs, setup                      n/a          -10.8        +29.7
=============================================== ============ ============ ============

The stream inputs were the one class that synthesis and repair could not
close. Their budgets count from a reference register with no common clock
path credited, so the whole insertion delay of that register and of each
stream register counts early at one end and late at the other. Each
CKINVDCx20 of the top's delay line was loaded by the next one's input,
whose Liberty capacitance is a range of 7.5 to 11.5 fF, and the timer reads
the range's low end early and its high end late: 8.3 ps early and 11.6 ps
late a stage at SS, so the 24 stages spread the stream registers' clock by
about 80 of the 114 ps between the reference's late arrival (530.4 ps) and
the stream register's early one (416.6 ps). On the first layout at 833 ps
``m_axis_tready`` kept +0.6 ps of setup at SS and -21.2 ps of hold at FF,
which hold repair could not pad. A BUFx24 drives the next one's 2.3 fF input
from its own output stage, so its delay hardly follows that range; with
five pairs of it the same paths kept +35.6 ps at SS and the top's worst
hold at FF was +12.5 ps in the flow. The line still brings the top's
flip-flops to the tiles' register arrival at SS (3.7 ps after it); at FF
they come 13 ps ahead of it, from the BUFx24's ratio of 0.61 between FF and
SS, against the flat hops' 63.5 ps of hold.

Because the window came back at the clock, the output buffer's logic was
not restructured: no path report at 833 ps calls for it, which the RTL
freeze requires (runs/rtl-freeze.rst). The tile's ``lane_first`` fan-out,
the correlator's products and the tile's ports closed when the tile and the
top were synthesized and repaired at the new period.

The tile's scan outputs keep the same slack at both periods, because their
budget follows the half period (288 ps in place of 342 ps). Their old gap
between the flow and sign-off was the timers' reading of an output budget
with a reference pin (R-36):

====== =============================== ================== =========
corner layout tool's timer, old flow   flow's last timing sign-off
====== =============================== ================== =========
SS     +16.6                           +51.1              +51.1
TT     n/a                             +66.3              +66.3
FF     n/a                             +74.0              +74.0
====== =============================== ================== =========

Flat timing (``make signoff-timing-bma``) counts the stream budgets from
the whole block's mean clock, whose reference register lies in a tile and
shares only the trunk with the top's stream registers. At the 15 ps setup
margin of release 1.5 ``s_axis_tready`` read +62.0 ps at the top and +9.4 ps
there; with the top repaired to 60 ps it reads +44.2 ps (R-34).

Timing, clock and IR
--------------------

=================================== ============== ================ ================
figure                              target         release 1.5      release 2.0
=================================== ============== ================ ================
clock period                                       941 ps           833 ps
setup, tile, SS, sign-off           +10 ps         +41.1 ps         +21.7 ps
hold, tile, FF, sign-off            +5 ps          +12.9 ps         +12.6 ps
setup, block, SS, sign-off          +10 ps         +14.4 ps         +59.9 ps
hold, block, FF, sign-off           +5 ps          +12.1 ps         +12.3 ps
flow against sign-off, tile         3 ps           17.0 ps          0.0 / 0.0 ps
flow against sign-off, block        3 ps           1.9 / 0.1 ps     0.0 / 0.0 ps
setup / hold, flat                  +10 / +5 ps    +32.4 / +11.2    +34.7 / +12.2
worst hop, flat, setup / hold       0 ps           +138.5 / +84.6   +110.5 / +63.5
insertion, flat, SS                 595 ps         543.6 ps         539.0 ps
skew, flat, SS / FF                 100 ps         39.3 / 31.7      45.3 / 32.2
clock slew, flat, SS                80 ps          74.7 ps          79.2 ps
tile port registers from the mean   10 ps          6.5 ps           3.1 ps
tile insertion / skew, SS           n/a            184.8 / 15.1     191.9 / 8.9
static IR, tile, VDD / VSS          0.8%           0.22 / 0.21%     0.26 / 0.27%
static IR, top, VDD / VSS           2.2%           1.49 / 1.59%     1.54 / 1.47%
static IR, block, summed            3%             1.71 / 1.80%     1.80 / 1.74%
router markers, both levels         0              0                0
cycles per line pair                900            854              854
=================================== ============== ================ ================

The block's worst setup is ``m_axis_tready`` into the output buffer's
``stored``, and its worst hold a scan path inside the output stage
(``out_data[10]`` to ``out_first``). The tile's worst setup is the result
chain's input ``dn_res_sad[11]``, with 21.7 ps. The flat clock slew of
79.2 ps is at the input of ``clk_port_14``, one of the top's stream port
clock buffers, tapped from a tree net with little margin; sign-off's own
clock slew at TT is 51.4 ps. Flow against sign-off is the flow's last
timing against sign-off's worst setup at SS and hold at FF, at the tile
+21.7 / +12.6 ps and at the block +59.9 / +12.3 ps in both.

Cells and threshold voltage
---------------------------

``scripts/power_breakdown.py`` on the candidate's sign-off runs (the tile's
whole run and the block's power run, which counts each tile at the tile
run's figure). Area from the LEF sizes, leakage at TT:

===== ============== ======= ===== ========= ======
level cells          count   share area um2  mW
===== ============== ======= ===== ========= ======
tile  RVT            15,478  75.4% 2,640.45  0.0021
      LVT            5,042   24.6% 656.14    0.0050
      SLVT           0       0.0%  0.00      0.0000
      standard cells 20,520        3,296.60  0.0072
top   RVT            17,552  67.5% 2,769.75  0.0023
      LVT            8,455   32.5% 943.60    0.0079
      SLVT           0       0.0%  0.00      0.0000
      standard cells 26,007        3,713.35  0.0102
      SRAMs          6             4,213.44  0.7734
block RVT            265,200 74.8% 45,016.99 0.0367
      LVT            89,127  25.2% 11,441.90 0.0882
      SLVT           0       0.0%  0.00      0.0000
      standard cells 354,327       56,458.89 0.1249
===== ============== ======= ===== ========= ======

No cell is SLVT: no path needed it, and the 28% that the grade allows is
unused. Against release 1.5 the tile has 348 cells more (20,520 against
20,172) and the top 346 more (26,007 against 25,661). Synthesis and repair
at the shorter period left the tile with 2,089 more LVT cells and 1,741
fewer RVT ones, and the top, with its 60 ps margin, with 1,211 more LVT
cells and 865 fewer RVT ones. The
block's standard-cell leakage rose from 0.098 to 0.125 mW, all of it LVT.
Fillers and taps are left out of the table.

Power
-----

At TT on the workload (10 pairs; 9,188 ns at 941 ps, 8,168 ns at 833 ps),
release 1.5 beside release 2.0, in mW:

============================== =========== =========== ======
part                           release 1.5 release 2.0 change
============================== =========== =========== ======
16 tiles (own sign-off figure) 32.097      37.622      +5.524
top's own cells                8.469       9.531       +1.062
SRAMs, Liberty view            6.533       7.245       +0.713
SRAMs, added by the limits     24.000      24.000      0
block                          71.099      78.398      +7.299
============================== =========== =========== ======

============== =============== ===============
group          tile, 1.5 / 2.0 top, 1.5 / 2.0
============== =============== ===============
clock tree     0.629 / 0.801   2.245 / 2.502
clock gates    0.042 / 0.047   0.041 / 0.046
registers      0.792 / 0.889   4.437 / 5.024
logic          0.339 / 0.356   1.072 / 1.211
hold buffers   0.024 / 0.029   0.113 / 0.107
repair buffers 0.112 / 0.101   0.551 / 0.632
port buffers   0.069 / 0.128   0.009 / 0.009
total          2.006 / 2.351   8.469 / 9.531
============== =============== ===============

By unit, the tile's SAD lanes went from 0.451 to 0.508 mW, the window store
from 0.229 to 0.239, the hop registers from 0.161 to 0.180, the kernel store
from 0.156 to 0.167 and the control from 0.136 to 0.155; the top's SRAM
wrappers from 1.383 to 1.563, the output from 0.892 to 1.012, the
correlator from 0.843 to 0.965, the stream launcher from 0.820 to 0.924 and
the pyramid from 0.694 to 0.786 (the script prints every unit). The clock
alone scales every figure but the limits' 24 mW by 941/833 = 1.13, which
gives 77.2 mW; the rest is the tile's clock tree, whose free-running part
has 57 buffers against 54, and the cells that repair added. At the first
layout at 833 ps the tile's tree had 93 free-running buffers and the tile
drew 2.448 mW, which would have taken the block to about 80.0 mW (R-35).
The top's 3,175 registers on ungated clocks were left as they are.

Views
-----

``make compare-views-bma`` built release 1.5's views from 28bd929 in a
checkout of their own and compared them with release 2.0's in the release
run::

    lef build/bma/bma.lef: 0 lines differ
    pins build/bma_tile/bma_tile.lef: 241 pins, 0 differences from build/release-1.5/build/bma_tile/bma_tile.lef
    liberty build/bma/bma_slow.lib: 22 of 22 pins with changed values (first table entry, ps)
    liberty build/bma/bma_fast.lib: 22 of 22 pins with changed values (first table entry, ps)

The block's LEF is release 1.5's line for line and every pin of the tile's
LEF is unchanged. Every pin's arcs change. At SS the largest changes, by
the first table entry of each arc, are the stream inputs' setup arcs
(``s_axis_tdata`` -202.2 ps, ``s_axis_tlast`` -202.1, ``s_axis_tvalid``
-198.0, ``s_axis_tuser`` -193.7, ``m_axis_tready`` -148.5), the scan outputs
(-166.5), ``clk`` (-134.1), ``m_axis_tvalid`` (-115.8) and ``apb_prdata``
(+103.1); the resets move by 3.9 and 1.7 ps. At FF the stream inputs move
by -75 to -86 ps and the scan outputs by -82.7 ps. Why each arc moved was
not traced arc by arc. The Liberty views
keep release 1.5's file, library and cell names; the grade is named in the
manifest's first line and the GDS label (doc/integration.rst, Speed
grades). The hand-off of the release run is described under The run.

Pictures
--------

.. image:: release-2.0.png
   :alt: The routed block, tiles as abstracts, the clock trunk in bold yellow
   :width: 1600

The routed block, 494.48 x 241.38 um, made by ``make picture-bma``: each
tile as its abstract, M8, M9 and the supply nets not drawn, the clock trunk
(nets on its routing rule and their repeaters) in bold yellow.

.. image:: release-2.0-west.png
   :alt: The top's west end with SRAMs, logic and the clock trunk
   :width: 800

The top's west end, x from 0 to 160.7 um at full height (``make
picture-bma-west``): the six SRAMs, the top's logic as cells with its clock
wiring in cyan, and the trunk in bold yellow from the clock pin down the
root to the taps of tiles 0, 1, 14 and 15; signal wiring not drawn.

.. image:: release-2.0-tile.png
   :alt: The routed tile
   :width: 500

The routed tile, 48.87 x 112.59 um (``make picture-tile``), without its
rails and straps.

Not checked
-----------

* The SRAMs have a typical view only, so power, IR drop and the paths
  through them are estimates, with a 10% derate on their delays.
* Sign-off's DRC deck runs on a sample of windows of the block (250 of
  1,250), and the kit has no LVS deck.
* Sign-off's proof of the block's netlist leaves the scan outputs
  uncompared and holds ``scan_en`` at 0; 220 of 15,811 compare points rest
  on 20,000 random cycles.
* The flat timing runs in the layout tool's timer, which reads output
  budgets with a reference pin short by the reference's on-chip variation
  (R-36), so its port outputs are pessimistic.
* The block's bench coverage at 833 ps is 99.5% of lines and 98.8% of
  branches, against 99.8% and 99.3% at 941 ps: the ratio of ``clk`` to
  ``pclk`` moved, and the points that the shorter period leaves unreached
  were not looked into.
* No SLVT cell was tried, since no path needed one.
