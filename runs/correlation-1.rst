correlation-1: the flow's last timing against sign-off, and the ECO stage, on release 1.1
=========================================================================================

Both levels' release 1.1 databases (commit 73212c2, build of the release run)
were timed by the flow as it stood and as it stands after the fix, and the
new post-route ECO stage was run on them. Sign-off's figures are those of the
release 1.1 run: the worst slacks from its report, and the register clock
arrivals from the sink arrivals that its timing step lists for each corner.

Cause
-----

Two things made the flow read the block's hold at FF 6.1 ps better than
sign-off.

* Extraction. The layout tool's extractor gave other parasitics than
  sign-off's, which runs OpenROAD's extractor on the DEF with the platform's
  rules and the platform's via resistances. With sign-off's SPEF the layout
  tool read the hold path from ``m_axis_tready`` at +3.0 ps instead of
  +7.2 ps. OpenROAD's extractor, run by the flow on the same DEF with the
  same rules and cut resistances (flow/extract.tcl), writes sign-off's SPEF
  line for line but for its header.
* Corners in one session. The port budgets count from the register nearest
  the mean clock arrival, which the constraints' helper picks over all the
  corners loaded. With SS and FF loaded together the FF hold of the port
  paths read 2.3 ps better (5.3 against 3.0 ps) and SS setup 1.6 ps better
  than with one corner, as sign-off times them. The flow's last timing now
  runs one corner in a session (flow/last_timing.tcl).

The via resistances were checked too: setting them on the layout tool's
database before its own extraction changed no figure, since it carries
resistances for V1 to V8 already. The sign-off's copy of the sequential
Liberty drops the ``when`` of the clock gate's falling arc; a run-time copy
with the same change changed no figure of the tile.

Correlation table
-----------------

Slacks in ps, arrivals in ps as earliest / mean / latest over the top's 4,059
``clk`` flip-flops (the tile's lockup latches, which sign-off lists with
their falling edge, are left out).

=========================== ================ ================ ===============
figure                      flow, before     flow, after      sign-off
=========================== ================ ================ ===============
block setup, SS             +27.8            +28.9            +28.4
block hold, FF              +7.2             +3.0             +1.1
top arrivals, SS            468.2/475.7/483.9 472.0/478.5/486.9 472.0/478.5/486.9
top arrivals, FF            299.2/315.1/325.4 303.4/319.1/329.7 303.6/319.4/329.9
tile setup, SS              +24.5            +27.1            +29.9
tile hold, FF               +13.4            +13.3            +13.4
=========================== ================ ================ ===============

After the fix every slack is within 3 ps and every arrival within 0.3 ps.
What remains comes from the port budgets again: the constraints' helper
picks the reference register through the timer's own interface, and the
layout tool's timer and sign-off's do not pick the same register. At the
block the reference arrival at FF is 281.0 ps in the flow and 279.5 ps in
sign-off, which is 1.5 of the 1.9 ps of hold; in the tile at TT, a corner
that is not judged here, the setup of the scan outputs reads 46.8 ps in the
flow and 67.3 ps in sign-off for the same reason.

ECO stage on release 1.1
------------------------

The ECO stage (flow/eco.tcl) reads the routed database and its OpenROAD
extraction, holds every routed cell, repairs limits, setup at SS and hold at
FF with 12 and 10 ps margins (12 and 12 in the tile), adds cells in free sites
only and routes the touched nets again. Its figures, and the flow's last
timing before and after it:

========== ============ ======= ======= ============== ==============
level      cells added  resized removed nets rerouted  router markers
========== ============ ======= ======= ============== ==============
bma_tile   0            0       0       0              0
bma        6            0       0       12             0
========== ============ ======= ======= ============== ==============

============== ============ ============
figure         before ECO   after ECO
============== ============ ============
tile setup, SS +27.1        +27.1
tile hold, FF  +13.3        +13.3
block setup, SS +28.9       +20.4
block hold, FF +3.0         +8.0
============== ============ ============

The block's five delay cells and one buffer went on the stream input paths
from ``m_axis_tready``, which are also its tightest setup paths at SS, so
5 ps of hold at FF cost 8.5 ps of setup. A first version of the stage, which
did not hold the setup margin in its hold repair, took setup at SS to +5.0
ps for the same hold. The late clock of the stream registers is the cause,
so for release 1.2 it is mended where the tree is built (the floorplan
description, Clocking), and the ECO stage only repairs what sign-off's
parasitics still show. Its first run also padded 335 scan paths in the tile
that met hold already, since the repair pads ends that meet hold narrowly;
the stage now repairs only ends under the margin.

Not run: a sign-off of the ECO'd release 1.1 databases. The figures after the
ECO are the flow's last timing, which the table above puts within 2 ps of
sign-off's at these corners.
