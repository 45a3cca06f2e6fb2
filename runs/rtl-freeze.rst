RTL freeze
==========

The RTL is frozen as it stands at commit d0fda93, the last change under
rtl/. From here on a change to the function is an ECO: the frozen RTL and
scripts stay as they are, and the change is a patch that the make flow
applies to a copy, with its own sign-off configuration.

The freeze rests on these runs of the frozen RTL:

============================== ================================================
run                            result
============================== ================================================
bench, twelve runs             all pass, 854 cycles per line pair
coverage                       99.8% of lines, 99.2% of branches
mutants                        26 of 30, and 17 of 20 in control logic
tile sign-off, whole           SIGNOFF PASS (tile-signoff-2)
block, first whole sign-off    every functional and timing check passes;
                               structure and crossings pass with the entries
                               added since (run alone); routing and the
                               record are open
flat timing, SS and FF         setup +54.9 ps, hold +3.2 ps, every hop met
scan shift, four-state reset   nine chains shift, no control output unknown
============================== ================================================

The utilization targets (58% in the tiles and 53% in the top's logic at the
start of placement) give this outline, for the specification's limits:

========== ==============================
outline    size
========== ==============================
block      494.48 x 241.38 um, 119,357 um2
tile       48.87 x 112.59 um, 5,502 um2
========== ==============================

Change for release 1.2
----------------------

The RTL changed after the freeze at d0fda93 for release 1.2, in two ways.
The version byte of ID (bits 15 to 8) now comes from eight kit tie cells,
one per bit, so a metal change can flip any of them, and ID reads 0x424D0224
(version 0x02). Both levels also hold an ECO reserve of spare cells,
instantiated in the RTL through common cell wrappers so that the spare cells
of the netlists and the RTL agree: 15 clusters of 22 cells in each tile and
20 in the top, every input held low and every output open.

Synthesis keeps the ties and the spares under dont_touch, which also keeps
the ties' values out of the ID read logic. The spare flops stay plain and are
left out of the scan swap and the chain checks by their ``u_spares.`` prefix.
Placement needed dont_touch on the spares too, since without it the tile
lost its 120 spare buffers and inverters and gained 660 tie cells.

These runs were made on the changed RTL:

=================================== ==============================================
run                                 result
=================================== ==============================================
bench, both levels (design, bench)  all pass, 854 cycles per line pair
coverage, block                     99.8% of lines, 99.2% of branches
mutants, block                      26 of 30, and 17 of 20 in control logic
tile synthesis                      17,553 cells (17,273 before), 330 spares
top synthesis, tile as macro        18,590 cells (18,112 before), 440 spares and
                                    8 version ties
tile through placement              flow report and floorplan checks pass, 30
                                    spare flops off the chains
tile equivalence, placed netlist    EQUIVALENT, exit 0
early sign-off, both levels         pass, on the placed tile and the
                                    synthesized top
version check, synthesized top      each tie reaches its ``ack_rdata`` flop; ID
                                    reads 424D0224, and 424D0624 with the tie
                                    of bit 2 swapped
version self-tests                  both caught
four-state reset (RTL)              pass, ID read after reset
top through placement               floorplan check fails, see below
=================================== ==============================================

The top's floorplan check fails with 165 faults. The placer puts unconnected
spare cells in the north and south margins that are kept for clock and test
repeaters, and one of the tile chain's tie cells moved there with them::

    FAIL u_spares.g_cluster\[9\].u_cluster.u_nand2_r (NAND2x1_ASAP7_75t_R) in a margin is no clock or test repeater
    FAIL g_tile\[15\].u_tile_1581 (TIELOx1_ASAP7_75t_R) in a margin is no clock or test repeater
    top floorplan: 165 faults

The clusters still have to be placed on a grid by the layout. The tile's
outline also grows with the spares, since the floorplan sizes it from the
cell area at 58% utilization:

============ ===================== =====================
figure       release 1.1           this change
============ ===================== =====================
tile outline 48.87 x 112.59 um     49.086 x 113.40 um
block, est.  495.0 x 241.2 um      496.7 x 242.8 um
============ ===================== =====================

Not run on this change: the layouts past placement, the whole sign-off of
either level, gate-level simulation by the sign-off, scan shift on final
netlists and flat timing. The RTL is frozen again at the commit of this
change.
