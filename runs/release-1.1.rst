Release 1.1
===========

Release 1.1 of Sericite-BMA is commit 73212c2. Its RTL is the one frozen at
commit d0fda93, whose ID register reads 0x424D0124, as in release 1.0.

What changed since release 1.0 (commit 694465b):

* The block's pins are placed from an interface plan, every bus in bit
  order, five tracks (0.24 um) apart and 0.144 um deep, each in a keep-out
  notch (doc/integration.rst, Outline and pins; doc/floorplan.rst, Block
  pins).
* The block writes its own LEF: M1 to M7 obstructed whole but for the
  notches, the M8 straps as drawn, 277 rectangles in all, and no implant
  layer. The abstract check also proves the notches clear in the GDS.
* The block's timing model gives ``rst_n`` and ``presetn`` the setup arcs
  that the constraints bound, and the model check judges them.
* The flow's route, repair and figure sequences and the abstracts' shared
  steps each live in one place; the tile's views are unchanged.

The run
-------

The repository was cloned at 73212c2 into a fresh folder beside the
specification's locked limits, build/ was linked to an empty folder, and one
command was run::

    make signoff RELEASE=1

It rebuilt both levels from synthesis to GDS and their views, ran both whole
sign-offs with the release bars (``signoff run ... --release``, eight jobs),
and then every check of the project's own. It took 54 minutes 2 seconds on
15 cores (peak resident memory 7.1 GB for one process). ``make handoff`` then
collected the views of both levels into build/handoff, with a manifest of 21
files, in 16 seconds.

Verdicts::

    SIGNOFF PASS bma_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs passed their lock check against the locked limits and their record
check against runs/signoff.csv (17 and 18 figures).

Sameness of the layouts
-----------------------

The tile was not changed. Its final DEF, LEF, netlist and Liberty at SS, TT
and FF came out identical by sha256 to those of the release 1.0 run
(bma_tile.lef 797b82b9, final.def e4088494, bma_tile_slow.lib 33c396a2,
bma_tile_typical.lib fc884725, bma_tile_fast.lib ed37db65, bma_tile.v
f8a8a85f). The GDS header carries the date it was written, so the GDS files
differ by sha256 in that header alone; KLayout's layout comparison
(``LayoutDiff``) found the tile's GDS of this run equal in content to that of
release 1.0, and was seen to report a difference on a copy with one
rectangle added.

The block's final DEF, LEF, netlist and Liberty at SS and FF are identical by
sha256 to those of the run top-signoff-4 (final.def 1bb3ef85, bma.lef
17e5741f), and its GDS equal in content.

Figures of the sign-off runs
----------------------------

============================== ============ ============
figure                         bma_tile     bma
============================== ============ ============
setup at SS (ps)               +29.9        +28.4
hold at FF (ps)                +13.4        +1.1
router markers, whole die      0            0
static IR drop VDD / VSS (%)   0.172/0.190  2.084/1.801
power (mW)                     2.10         84.34
placed cells                   19,629       22,904
cell area (um2)                3,225.0      3,328.8
die area (um2)                 5,502.3      119,357
wire length (um)               88,757       160,859
cycles per line pair           854          854
coverage, lines / branches     n/a          99.8% / 99.2%
mutants, all / control         n/a          86.7% / 85%
============================== ============ ============

The block's worst setup path at SS runs from ``m_axis_tready`` to
``u_output.count[0]``, its worst hold path at FF from ``m_axis_tready`` to
``u_output.count[1]``. The tile's bench runs as the 16 instances inside the
block's runs, so its coverage and mutants are the block's.

The project's own checks
------------------------

Every part of ``make signoff`` passed:

===================== ================================================================
part                  result
===================== ================================================================
feed points           signoff/bma_power.toml matches the routed top
tile abstract         every shape on M1 to M5 covered, 255 pin shapes on their GDS
                      pins and labels; notches: 239 pins on M4 and M5 each 0.072 um
                      clear with no GDS metal but the pin; obstructions M1 1, M2 1,
                      M3 1, M4 239, M5 58; four bad copies caught
block abstract        every shape on M1 to M8 covered, 208 pin shapes; notches: 103
                      pins on M4 and 105 on M5 each 0.072 um clear with no GDS
                      metal but the pin; obstructions M1 1, M2 1, M3 1, M4 105,
                      M5 107, M6 1, M7 1, M8 60; four bad copies caught (a GDS with
                      a rectangle in the notch of ``apb_paddr[0]``, a LEF with that
                      notch narrowed, a LEF without M4 obstructions, a pin moved)
timing models         tile within 0.38 ps and block within 1.21 ps of the netlists
                      at SS and FF (tolerance 2 ps), the setup arcs of ``rst_n``
                      and ``presetn`` judged with the rest; a model with one arc
                      50 ps late was caught
pin table             every pin of the integration notes on its side and layer,
                      within 0.01 um of the LEF, where the table gives every bus
                      in bit order from a named corner; buses moved to another
                      side or layer caught
scan shift            8 tile chains of 4,183 flip-flops and 9 block chains of 71,057
four-state reset      2,455 samples, none unknown
flat timing, tile     setup +26.7 ps, hold +13.4 ps, insertion 191.5 ps, skew 10.4 ps
flat timing, block    setup +11.4 ps (``s_axis_tready``), hold +10.1 ps, worst hop
                      +129.1 / +95.7 ps, insertion 552.7 ps, skew 34.0 ps at SS and
                      33.4 ps at FF, port registers within 2.9 ps of their mean
SLVT share            0% at both levels
floorplan             tile start utilization 58.02%, top logic 52.99%, tile channels
                      5.994 to 6.042 um, row channel 6.018 um
self-tests            all twelve checks caught their bad inputs, and so did the
                      model and pin-table checks' own
===================== ================================================================

The trial route of the block's LEF (``make trial-route-bma``) is not part of
``make signoff``; it was run once on this layout's LEF and reached all 208
pins with 0 markers (runs/top-signoff-4.rst).

What did not run or is not judged
---------------------------------

* No ``[[fault]]`` entry is listed, so the sign-off's faults check had
  nothing to run; the project's checks show their failures through their
  own self-tests.
* The sign-off's DRC deck ran on a sample of windows: 36 of 60 in the tile
  and 250 of 1,250 in the block. Markers in rules that stock blocks break
  too (11,878 in the tile, 210,101 in the block) are not judged.
* The rtl check's proof of the block is not full: 222 of 14,895 compare
  points rest on 20,000 random cycles.
* The SRAMs have a typical view only and no layout, so their timing and power
  are estimates, and the GDS holds them as empty cells.
* The kit has no LVS deck: the GDS is traced to the cells' pins.
* Hold at FF at the block is +1.1 ps, on an input port path; its cause is
  listed in the integration notes (Known limits and open items).
