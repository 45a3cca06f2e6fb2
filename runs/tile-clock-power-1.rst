Tile clock power: the tree's leaf slew aim
==========================================

Release 1.3's tile drew 0.989 mW of clock power in sign-off, against 0.77 mW
in release 1.1. The tile has 4,183 registers behind one tree from the
centre ``clk`` pin, and 3,929 of them (94%) sit behind the 81 clock gates:
36 lane gates, 16 kernel and 25 window slot gates and 4 in the minimum tree.
In the workload the gates pass 5.5 to 6.4% of the clock edges. The cells
that switch every cycle are therefore the free-running part of the tree,
from the pin down to the gates, to the 254 ungated registers (boundary
registers and control) and to the eight lockup latches.

Cause
-----

Sign-off's instance powers (release 1.3, ``power/instances.tsv``), summed
over the tree as the tree step built it:

=================================== ====== =========
part of the tree                    cells  power (mW)
=================================== ====== =========
free-running buffers                125    0.833
clock gates                         81     0.042
buffers behind the gates            166    0.114
=================================== ====== =========

Of the 125 free-running buffers, 68 drove a single pin and 55 drove only
clock gates, 1.24 gates each on average, nine of them BUFx24. The gates
themselves stand at their registers' centre (1.4 um from it at the median,
2.7 um at most), so what lies behind a gate is short and local. The tree was
balanced by delaying the gates: they were reached 142 to 162 ps after the
pin at SS, each behind a buffer of its own.

The tree builder aims its leaves at a slew that it takes from the
constraints' clock-path limit, 0.77 of the 80 ps, where one is set, and at
the libraries' own pace otherwise. The tree step's log states the aim: 61.6
ps with the constraints as they stand, and 37.5 ps with the limit taken out.

Giving the builder an aim of 61.6 ps on its own command rebuilt release
1.3's tree exactly (294 cells created, the same figures), so the aim is all
that the limit changes. The builder does not know which registers are
gated. With the slower aim it took up the balance above the gates, where
every cell switches every cycle. At 37.5 ps it reaches the gates 30 to 55 ps
earlier (87 to 132 ps) and takes up the balance behind them. For the lane,
kernel and window gates the time from gate to register now spans 56 to 97 ps
in place of 62 to 82 ps.

Fix
---

The tile's tree aims its leaves at 37.5 ps (``clock_leaf_slew`` in the
tile's settings, passed to the builder by the layout hooks). The 80 ps
limit stays in the constraints and still bounds every clock pin. Nothing
else in the flow changed, and the tree is kept through repair, routing and
the ECO stage.

The clock gates were not merged. The 36 lane gates share one enable, but
each sits inside its lane module, so fewer and larger gates would need an
RTL change that moves the gate into the tile and drives several lanes from
it. The slot and minimum gates have enables of their own. The gates' own
power is 0.042 mW.

Power estimate
--------------

``flow/bma_tile/power_estimate.tcl`` reads a stage's database at TT, the
extraction of the final layout or a placement estimate after the tree, and
the activity of a sign-off run (``make power-tile`` and ``make
power-cts-tile``, with ``POWER_ACTIVITY`` naming the run's
``activity/activity.tcl``). Cells that the simulated layout has not got take
the activity of their net or of their buffer chain, so one sign-off run
serves later trees too. It groups cells as sign-off does and deletes the
clock once the groups are known, because the timer would otherwise run the
gated nets at the full clock rate.

======================================= ============ ============
layout, activity                        estimate     sign-off
======================================= ============ ============
release 1.3, its own run, clock         0.9893 mW    0.9893 mW
release 1.3, its own run, total         2.3313 mW    2.3314 mW
new tree, its own run, clock            0.6717 mW    0.6717 mW
new tree, its own run, total            2.0098 mW    2.0098 mW
new tree, release 1.3's run, clock      0.6717 mW
new tree after CTS, clock               0.7105 mW
release 1.3 after CTS, clock            1.0255 mW
======================================= ============ ============

After the tree the estimate reads 4 to 6% above the routed figure.

With and without the limit
--------------------------

The tree step was run twice on release 1.3's placement (``5_place.odb``,
the build equal to the release's by sha256), once as it stands and once
with a copy of the constraints whose ``set_max_transition -clock_path`` line
was commented out, each in a scratch copy of the flow with its own build
folder. Figures are the tree step's own (``cts_clock.txt``,
``cts_tree_figures.txt``), wire capacitance on the placement estimate with
the clock on M5, and the estimate after the tree with release 1.3's
activity:

=========================== ================ ================ ================
figure                      80 ps limit      no limit         37.5 ps aim
                            (release 1.3)                     (this change)
=========================== ================ ================ ================
BUFx24                      17               20               14
BUFx16f                     9                39               13
BUFx12f                     64               29               82
BUFx8                       23               29               25
BUFx6f                      122              15               54
BUFx4                       56               33               34
buffers in all              291              165              222
clock gates (ICGx2)         81               81               81
levels                      7                6                7
wire capacitance (fF)       1,110.8          1,057.3          1,121.8
insertion SS / FF (ps)      228.1 / 138.5    213.6 / 130.2    192.1 / 116.0
skew SS / FF (ps)           14.1 / 11.3      17.2 / 14.1      12.0 / 13.6
leaf slew aim (ps)          61.6             37.5             37.5
clock power estimate (mW)   1.0255           0.8649           0.7105
=========================== ================ ================ ================

The limit cost 126 buffers and 14.5 ps of insertion at SS on this
placement. The tree without the limit is not the one with the 37.5 ps aim
and the limit in place, although both aim the leaves alike. Without the
limit the builder drove the ungated boundary registers from twelve BUFx24
leaves (0.21 mW); why the upper levels differ was not looked into. Two
further aims were tried after the tree to see how steady the figure is:
30 ps gave 0.737 mW (265 buffers, 51 free-running) and 45 ps gave 0.830 mW
(232 buffers, 72 free-running). The power moves by a tenth of a milliwatt
with the aim, so ``make power-cts-tile`` should be read after any change to
the tree or the placement.

Before and after
----------------

Sign-off runs ``--only power,clocks,slack,electrical``; release 1.3's figures
are those of its release run. Insertion, skew and slew over every tree pin
are the flat check's (``make signoff-timing-tile``), wire capacitance is
summed over the tree's nets in the extraction at TT.

=============================== ================ ================
figure                          release 1.3      this change
=============================== ================ ================
clock buffers                   291              222
clock gates                     81               81
levels                          7                7
clock wire, extracted (fF)      849.5            858.0
insertion SS / FF (ps)          218.5 / 131.6    184.8 / 109.7
skew SS / FF (ps), flow         14.8 / 11.8      15.1 / 12.6
skew (ps), sign-off             30.9             41.2, at most 100
port skew (ps), sign-off        25.0             34.4, at most 47.05
clock slew SS / FF (ps)         53.6 / 31.6      45.8 / 37.4
clock slew TT (ps), sign-off    38.3             30.0
clock power (mW), estimate      0.9893           0.6717
clock power (mW), sign-off      0.9893           0.6717
tile power (mW), sign-off       2.331            2.010
setup SS (ps), sign-off         +27.3            +41.1
hold FF (ps), sign-off          +13.3            +12.9
placed cells                    20,272           20,172
router markers                  0                0
=============================== ================ ================

A whole tile sign-off (``signoff run signoff/bma_tile.toml``) on this layout
passed every check but ``record``, in 16 minutes::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 2.0098, recorded as 2.3314 (within 0.0466)
    SIGNOFF FAIL bma_tile (not signed off): 28 passed; failed: record; not applicable: macros, antenna, rebuilt, levels, faults

The recorded power was release 1.3's, so the power check was run again
with ``--record`` to renew it in ``runs/signoff.csv``.

Pins and outline are unchanged (the DEF's PINS section and die area are
equal). Sign-off's skew and port skew grew because the lockup latches, which
the tree step lifts one leaf buffer up, now stand 29 to 35 ps ahead of the
mean at SS, against 16 to 25 ps. The scan hop gains from it.

Scan outputs
------------

The flow's and sign-off's setup on the scan outputs still differ by the
timers' reading of an output delay with a reference pin (the correlation
record on release 1.2). Worst scan output setup, flow's last timing /
sign-off, in ps:

====== ================ ================
corner release 1.3      this change
====== ================ ================
SS     +13.5 / +38.8    +24.1 / +53.1
TT     +43.9 / +64.4    +48.2 / +68.2
FF     +61.3 / +74.7    +63.3 / +76.2
====== ================ ================

The gap at SS widened from 25.3 to 29.0 ps and stayed within 1 ps at TT and
FF. The tile's worst setup at SS is now an input path in sign-off (+41.1 ps
from ``dn_res_sad[13]``) and the scan output in the flow (+24.1 ps).

Not checked
-----------

* The block was not rebuilt with the new tile. The tile's mean register
  arrival moved from 195.6 to 161.1 ps at SS in sign-off, so the top's tree,
  which balances its flip-flops to the tile's timing model, the boundary hops
  and flat timing must be redone before a release. The block's sign-off
  counts each tile at the power of the tile's own run, so its recorded power
  moves too.
* The other aims were judged after the tree only, and only this change was
  routed and signed off.
