Release 1.3
===========

Release 1.3 of Sericite-BMA is commit 1c5219c, a metal-only revision of
release 1.2 (commit a0d46fb). Its top keeps every cell of release 1.2, fill
included, where release 1.2 placed it, and changes only wiring on M2 to M7.
The tile is release 1.2's. ID reads 0x424D0324 (version 0x03). The RTL is
frozen at commit 0be7aac (runs/rtl-freeze.rst).

What changed since release 1.2:

* STATUS[0] reads ``in_pair | storing``, so STATUS = 0 means that no pair is
  left in the block. Release 1.2 read 0 for six cycles after each pair's
  last beat, while the pair was still being stored.
* A pair mark starts a pair only if ENABLE is 1 in the cycle the mark stands
  in the input register. With ENABLE clear it still drops the unfinished
  pair and counts it, but is itself discarded, and the input hunts with
  ``s_axis_tready`` low until ENABLE is set.
* Version bit 0 moves from its TIELO to a spare TIEHI.
* ``make signoff`` rebuilds release 1.2's layouts from release 1.2's RTL,
  which it takes from the history, checks their final DEFs against release
  1.2's, and applies the metal changes of flow/top/metal_changes.tcl to the
  base's final top (flow/top/metal_eco.tcl). The block's ``[frozen]`` table
  proves the base layers against release 1.2's final DEF, and its proofs
  run against the RTL as it stands, resynthesized.
* The flow's last timing reads the parasitics before the constraints, as
  sign-off does (runs/correlation-2.rst).

The run
-------

The repository was cloned at 1c5219c into a fresh folder beside the
specification's locked limits, build/ was linked to an empty folder, and
``make signoff RELEASE=1`` was run. It took release 1.2's RTL from the
history, rebuilt both levels of release 1.2 to their final layouts, made the
metal revision, wrote the GDS and views, and ran both whole sign-offs with
the release bars and every project check, in 67 minutes 29 seconds on 15
cores. ``make handoff`` then wrote the 21 entries of the manifest (19 files)
in 20 s.

Verdicts::

    SIGNOFF PASS bma_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bma: 31 passed; not applicable: antenna, rebuilt, faults

Every project part passed (build/checks/parts.txt): the base check, the
fault tests and line mutants, the spare and version checks and the 23
self-tests among them.

The base
--------

The rebuilt base is release 1.2's. ``make signoff-base`` compared the final
DEFs with the hashes in signoff/base.sha256, which are those of release
1.2's own run, and ran the base's post-route ECO table (signoff/bma_base.toml,
``--only frozen``, against the routed top before that ECO):

======== ================================================================
level    final DEF sha256
======== ================================================================
bma      01834a10c0ae2d939ebb075a229a216f5ab9d52a72cb8fdb535d09413b12fff4
bma_tile 480ea4f950afac44f9b0acbd08dc5a8a0af14f3df64b6797e7e328a8d75bb2b1
======== ================================================================

Release 1.2's RTL comes from the history (``git archive`` of a0d46fb into
build/base_rtl), not from a switch in the RTL: the base must be built from
exactly the files that release 1.2 built, and a switch would change the text
that synthesis reads. A clone without history stops the step with a message.
The base's own views, written by the same steps, equal release 1.2's files
byte for byte.

Targets of this release
-----------------------

================================= ============ ============ ==============
target                            bar          measured     met
================================= ============ ============ ==============
[frozen] cells added / removed    0 / 0        0 / 0        yes
[frozen] cells resized / moved    0 / 0        0 / 0        yes
hold at FF, block, sign-off       +5 ps        +7.8 ps      yes
hold at FF, flat                  +5 ps        +7.0 ps      yes
setup at SS, block, sign-off      +10 ps       +19.6 ps     yes
setup at SS, flat                 +10 ps       +29.5 ps     yes
insertion, flat, SS               595 ps       584.5 ps     yes
skew, flat, SS / FF               100 ps       43.5 / 46.5  yes
router markers, metal stage       0            0            yes
block power, TT, workload         87.82 mW     87.82 mW     yes, 0.00%
                                  +- 0.5%
================================= ============ ============ ==============

The tile's figures are release 1.2's (setup +27.3 ps at SS, hold +13.3 ps at
FF). Sign-off's ``[frozen]`` counts 19 of release 1.2's nets with changed
wiring; the stage routed 29 again, 10 of them new.

The metal change
----------------

The changes are listed by release 1.2's pins, and the stage takes for each
the nearest free spare of the listed cells. The integration notes (ECO
reserve, Release 1.3 metal change) give every net moved and why. The spares
used (build/bma/metal/reports/spares_used.tsv):

======= ================ ============== ==================================== ========
cluster spare            cell           nets                                 distance
======= ================ ============== ==================================== ========
9       u_nand2_l        NAND2x1 LVT    A=_04030_ B=_04079_ Y=eco_busy       0.97 um
9       u_inv_large_l    INVx4 LVT      A=eco_busy Y=eco_busy_n              10.04 um
9       u_inv_small_l    INVx1 LVT      A=_06523_ Y=eco_mark_n               1.46 um
9       u_nor2_l         NOR2x1 LVT     A=eco_mark_n B=net545                10.26 um
                                        Y=eco_mark_enabled
9       u_nor2_r         NOR2x1 RVT     A=_04030_ B=_06523_ Y=eco_pair_kept  10.53 um
9       u_nand2_r        NAND2x1 RVT    A=net3186 B=eco_mark_enabled         0.97 um
                                        Y=eco_start_n
9       u_inv_large_r    INVx4 RVT      A=eco_start_n Y=eco_start            6.43 um
9       u_inv_small_r    INVx1 RVT      A=_11868_ Y=eco_beat_valid_n         2.05 um
9       u_aoi21_l        AOI21x1 LVT    A1=_06523_ A2=net545                 8.53 um
                                        B=eco_beat_valid_n Y=eco_beat_valid
20      u_tie_hi         TIEHIx1 RVT    H=_20971_ (ID bit 0)                 9.56 um
======= ================ ============== ==================================== ========

The distance is to the farthest cell that the spare drives. The reserve left
is judged by the same rules as before, over the unused spares:

========================== ============= =============
figure                     bma_tile      bma (top)
========================== ============= =============
spares used                0             10
share of cell area left    1.25%         3.61%
farthest logic cell        19.1 um       18.7 um
========================== ============= =============

``make signoff-version`` traced each bit of ID[15:8] in the final netlist
to its tie (bit 0 to cluster 20's TIEHI, through 62 nets) and read
0x424D0324 in a gate-level read, and 0x424D0724 with bit 2's tie swapped.

The first version of the change gated the framing state's next value after
the gate that forms it. That added an inverter and an AOI21 to the path to
``s_axis_tready``: 47.5 ps more clock-to-output at SS, and in the flat timing
the stream outputs read -14.3 ps at SS, since the flat run's reference
register sits in a tile and shares less of the clock tree with the stream
registers. The released change feeds ENABLE into that gate's early OR
inputs instead, and a second try with ``in_start``'s reset term on the OR
input read +6.9 ps in the flow at SS, because the reset's tree arrives late,
so that term now comes after it. Slack through each moved pin, in the flow's
timing on extracted wires, before (release 1.2) and after:

================================== ============== ============== ============= =============
pin                                setup SS       setup SS       hold FF       hold FF
                                   before         after          before        after
================================== ============== ============== ============= =============
``rebuffer548/A`` (STATUS term)    +557.5         +505.7         +62.9         +73.0
``_22699_/A2`` (mark & enable)     +228.4         +158.0         +77.6         +103.7
``_22699_/A1`` (in_pair & ~mark)   +274.5         +161.8         +73.6         +85.4
``in_start`` D                     +535.9         +526.1         +56.0         +74.8
``beat_valid`` D                   +487.6         +436.9         +73.1         +52.6
``s_axis_tready``                  +107.5         +107.7         +62.7         +62.7
================================== ============== ============== ============= =============

Fault tests
-----------

``make signoff-faults`` ran the testbench's ``status_busy`` and
``enable_mark`` on four designs (build/checks/faults.txt). An expected
failure counts only where the run ends in BENCH FAIL on the test's own
check:

==================================== ============= =============
design                               status_busy   enable_mark
==================================== ============= =============
release 1.2 RTL                      fail          fail
release 1.3 RTL                      pass          pass
release 1.2 final netlist, gates     fail          fail
release 1.3 final netlist, gates     pass          pass
==================================== ============= =============

``make signoff-line-mutants`` caught 7 of the 9 mutants of the changed lines.
The two listed survivors (``flush`` on the gated start, ``beat_valid`` on
the ungated mark) change no port, by reading of the RTL (doc/test_plan.rst).
The sign-off's own mutants: 26 of 30, and 17 of 20 in control logic.
Coverage: 99.8% of lines, 99.25% of branches.

Views
-----

Against release 1.2's hand-off folder, by sha256, the block's GDS, netlist,
power netlist, SPEF and both Liberty views change, and its LEF and both SDC
files do not. Of the tile's files, the netlists, LEF and Liberty views are
equal; its SPEF files differ only in their date line, and its GDS, whose
header holds a date, has the same geometry (a KLayout comparison). ``make
compare-views-bma`` compared the block's views with the base's:

================= ===============================================================
view              difference from release 1.2
================= ===============================================================
bma.lef           none
bma_slow.lib      ``s_axis_tready`` clock-to-output +3.55 ps, other values
                  0.1 ps or less (the clock tree's arcs 0.04 ps)
bma_fast.lib      ``s_axis_tready`` +1.88 ps, others 0.08 ps or less
================= ===============================================================

Correlation
-----------

The flow's last timing, now in sign-off's order, against sign-off on the
release layouts:

========================== ========== ==========
figure                     flow       sign-off
========================== ========== ==========
block setup, SS            +19.6      +19.6
block hold, FF             +5.1       +7.8
tile setup, SS             +13.5      +27.3
tile hold, FF              +13.3      +13.3
========================== ========== ==========

The block agrees within 3 ps. The tile's setup, on its scan outputs, does
not, because the layout tool's timer takes the reference register's early
clock arrival for an output's setup and sign-off's the late one
(runs/correlation-2.rst).

Not checked
-----------

* The two surviving line mutants rest on a reading of the RTL, not a proof.
* The flow's post-route ECO stage still reads the constraints before the
  parasitics. It builds the base and stays as released.
* The trial route of the block's LEF was not repeated; the LEF is unchanged.
* The sign-off DRC deck runs on a sample of the block's windows, and the kit
  has no LVS deck. In the block's RTL proof 224 of 14,895 compare points rest
  on random cycles.
* The spares' former output nets stay in the netlist without pins.

.. image:: release-1.3.png
   :alt: The routed block of release 1.3
   :width: 400
