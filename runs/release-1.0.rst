Release 1.0
===========

Release 1.0 of Sericite-BMA is commit 694465b. Its RTL is the one frozen at
commit d0fda93, whose ID register reads 0x424D0124.

The run
-------

We cloned the repository at 694465b into a fresh folder, linked build/ to an
empty folder, and ran one command::

    make signoff RELEASE=1

It rebuilt both levels from synthesis to GDS and their views, ran both whole
sign-offs with the release bars (``signoff run ... --release``), and then
every check of the project's own. It took 60 minutes 27 seconds on 15 cores,
with the sign-off runs at eight jobs. ``make handoff`` then collected the
views of both levels into build/handoff in 16 seconds. The layouts came out
the same, file for file (final DEF, LEF and GDS), as those of the runs
tile-signoff-3 and top-signoff-3.

Verdicts::

    SIGNOFF PASS bma_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs passed their lock check against the locked limits and their
record check against runs/signoff.csv (17 and 18 figures).

Figures of the sign-off runs
----------------------------

============================== ============ ============
figure                         bma_tile     bma
============================== ============ ============
setup at SS (ps)               +29.9        +16.7
hold at FF (ps)                +13.4        +10.5
router markers, whole die      0            0
static IR drop VDD / VSS (%)   0.172/0.190  2.084/1.800
power (mW)                     2.10         84.43
placed cells                   19,629       22,760
cell area (um2)                3,225.0      3,343.3
die area (um2)                 5,502.3      119,357
cycles per line pair           854          854
coverage, lines / branches     n/a          99.8% / 99.2%
mutants, all / control         n/a          86.7% / 85%
============================== ============ ============

The tile's bench runs as the 16 instances inside the block's runs, so its
coverage and mutants are the block's.

The project's own checks
------------------------

Every part of ``make signoff`` passed:

===================== ================================================================
part                  result
===================== ================================================================
feed points           signoff/bma_power.toml matches the routed top
tile abstract         every shape on M1 to M5 covered, 255 pin shapes on their GDS
                      pins and labels; copies without the M4 obstructions and with
                      clk moved 1 um were caught
block abstract        every shape on M1 to M8 covered, 208 pin shapes; both bad
                      copies caught
timing models         tile within 0.4 ps and block within 1.1 ps of the netlists at
                      SS and FF (tolerance 2 ps); the block's setup arcs of rst_n and
                      presetn stand 409 and 19 ps over the reset bound at SS and are
                      reported, not judged; a model with one arc 50 ps late was caught
pin table             every pin of the integration notes on its side and layer, within
                      0.01 um of the LEF; buses moved to another side or layer caught
scan shift            8 tile chains of 4,183 flip-flops and 9 block chains of 71,057
four-state reset      2,455 samples, none unknown
flat timing, tile     setup +26.7 ps, hold +13.4 ps, insertion 191.5 ps, skew 10.4 ps
flat timing, block    setup +35.0 ps, hold +11.8 ps, worst hop +134.6 / +88.3 ps,
                      insertion 537.7 ps, skew 22.3 ps, port registers within 4.3 ps
SLVT share            0% at both levels
floorplan             tile start utilization 58.02%, top logic 52.99%, tile channels
                      5.994 to 6.042 um, row channel 6.018 um
self-tests            all eleven checks caught their bad inputs
===================== ================================================================

What did not run or is not judged
---------------------------------

* No ``[[fault]]`` entry is listed, so the sign-off's faults check had
  nothing to run; the project's checks show their failures through their
  own self-tests.
* The sign-off's DRC deck ran on a sample of windows: 36 of 60 in the tile
  and 250 of 1,250 in the block. Markers in rules that stock blocks break
  too (11,878 in the tile, 210,004 in the block) are not judged.
* The rtl check's proof of the block is not full: 224 of 14,895 compare
  points rest on 20,000 random cycles.
* The SRAMs have a typical view only and no layout, so their timing and power
  are estimates, and the GDS holds them as empty cells.
* The kit has no LVS deck: the GDS is traced to the cells' pins.
