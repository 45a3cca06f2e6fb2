Top clock tree and routing, first runs
======================================

.. image:: top-cts-route-1.png
   :alt: The routed top bma, 494.48 x 241.38 um, with the M8 and M9 straps hidden

The placed top ``bma`` was taken through clock tree, repair at SS and FF,
global and detailed routing on M2 to M7, fill, extraction and GDS
(``make gds-bma``, then ``make check-routed-bma``), at 8 threads. The tile's
views were those of its routed database. Four results of the first tries
changed the flow.

Register tree and delay line
----------------------------

The tree builder is given the register branch of the trunk, the net behind
each of the five clock gates and pclk. The trunk itself stays as it was
built. The top's own flip-flops must meet the tiles' registers, which the
trunk and the tile's tree reach at about 480 ps at SS, while the tree
builder reached the flip-flops at 130 ps from the branch. A line of LVT
BUFx4 buffers between the branch's repeater and the tree's root makes up
the difference (9 buffers, 28 ps each). The aim is the mean middle arrival
at the tiles' clk pins plus the latency of the tile's latest register from
its Liberty model (``max_clock_tree_path`` at the pin's slew). The tile's
registers spread over 11 ps below that latency, which is under half a step
of the line.

The gated branches are not balanced against the rest, so each clock gate is
fed from the point of the line or tree whose arrival brings its flip-flops
to the aim. Moved straight onto the line, the gates' long branches slowed
the line stages, and the flip-flops spread over 137 ps::

    scene slow flops 4059 mean 576.1 earliest 480.2 latest 617.3 skew 137.0 insertion 658.3

Each gate now has a buffer of its own beside its tap, and a gate still off by
more than a third of a step tries each size of that buffer. The five gates
then land within 9 ps of the aim::

    clock gate tap clk_gate_2 (BUFx4_ASAP7_75t_L) on clk_delay_7_net: flip-flops 8.7 ps off the aim
    clock gate tap clk_gate_4 (BUFx2_ASAP7_75t_L) on clk_delay_7_net: flip-flops -3.3 ps off the aim

Each SRAM's clock pin is taken off clk before the tree is built and is then
driven by a buffer of its own, beside the pin, from the net that feeds the
nearest leaf buffer.

Global routes for the balance
-----------------------------

On placement estimates the tile pins read 356 ps at SS with a slew of 116
ps, and on global routes 347 ps with 56 ps, since the trunk's wires run on
the upper layers (325 ps with 43 ps once the trunk had the rule below). Balanced on placement estimates, the flip-flops came in
13 ps late at SS and reached an insertion of 642 ps. The tree stage now
times every trial on fresh global routes (under half a second each).

Trunk rule
----------

At the default rule the router took the north legs of the trunk on M4 and
the south legs on M6, and on global routes the north row's pins came 30 ps
after the south row's. The trunk's nets now have a rule of twice the width
and spacing. The rows then came within 13 ps on global routes and within
5.4 ps on the extracted wires.

Tile abstract and SRAM spacing
------------------------------

The first detailed route ended with 17 markers, and 84 hops ran down to M2
in their channel::

    violation type: Metal Spacing
        srcs: net:_04311_ inst:g_tile\[14\].u_tile
        bbox = (106.3380, 48.9840) - (106.4220, 49.0080) on Layer M4

    _04311_ ( g_tile\[15\].u_tile up_seed_ks[2] ) ( g_tile\[14\].u_tile dn_seed_ks[2] )
      + ROUTED M4 ( 106317 48972 ) ( 106353 * )
      NEW M2 ( 100449 48951 ) ( 106317 * )

The tile's abstract, written at the default bloat factor of 10, merges the
edge pins with the metal behind them into one obstruction strip, 84 nm wide,
along each edge from y = 9.17 to 108.6 um on M4. The router could reach those
pins only from below, and the strip counts as wide metal, which wants 72 nm
of spacing. The top now writes its own abstract of the routed tile at a bloat
factor of 2 (``make tile-abstract-bma``, ``build/bma/bma_tile.lef``), which
keeps every pin clear. With it the router drew each hop as one M4 wire.

The other 4 markers lay where two SRAMs abut: each memory's obstruction
covers M1 to M4, and the upper memory's lowest pin is 48 nm above its edge.
One M4 pitch between the memories left the two obstructions 48 nm apart,
which broke the same rule, so the memories of a column now stand two
pitches (96 nm) apart.

Figures
-------

Timing is setup at SS and hold at FF, in ps. The placement row has ideal
clocks. The tree and repair rows are on global routes, the last row on
extracted wires. Cells count every instance but the macros, taps and
fillers, and the area is theirs.

============================ ====== ===== ====== ======== ======= ========= ======
stage                        WNS    TNS   hold   overflow markers area um2  cells
============================ ====== ===== ====== ======== ======= ========= ======
placement                    +20.3  0     \-     \-       \-      3,049     19,588
tree, before repair          +8.9   0     -47.0  \-       \-      3,086     19,776
repair                       +56.0  0     +15.0  \-       \-      3,253     22,153
first route, tile's abstract \-     \-    \-     0        17      \-        \-
global route, repaired       +48.5  0     +15.0  0        \-      \-        \-
final, extracted             +56.0  0     +14.5  0        0       3,266     22,349
============================ ====== ===== ====== ======== ======= ========= ======

Hold repair added 885 buffers after the tree and 94 more on the global
routes, and repair_design 1,505 buffers. No SLVT cell is used. Hold at SS is +37.3 ps, setup at TT +214.7 ps.

The clock on the extracted wires, middle arrivals in ps:

================================== ======= ======= =======
figure                             SS      TT      FF
================================== ======= ======= =======
tile clk pins, mean                296.3   232.8   197.5
tile clk pins, spread              5.4     5.2     5.1
tile clk pin slew                  51.0    45.9    44.4
tile latency from its model        181.0   135.4   110.1
aim (tile registers)               477.4   368.3   307.6
top flip-flops, mean               481.4   352.3   278.2
top flip-flops, spread             14.0    13.1    17.5
top flip-flops, latest late        521.5   380.1   303.4
SRAM clock pins against the aim    +4/+15  -17/-11 -33/-27
================================== ======= ======= =======

The top's flip-flops meet the tiles at SS and lead them by 16 ps at TT and
29 ps at FF, because the line and the tree are all cell delay while the
trunk is part wire. That lead eases hold from tile 1 into the top, and
every path from the top into tile 1 keeps the tile's own 80 ps from pin to
register. The latest late arrival over the block is 524 ps at SS, at an
SRAM's clock pin, against the requirement's 595 ps. The largest clock pin
slew at TT is 45.9 ps, at a tile's clk pin, against 60 ps.

Every hop of a row is one straight M4 wire (1,540 of them), and the
floorplan check passes on the routed top. The flow's static IR estimate on
the placed top reads 1.69% on VDD in the top logic, 1.20% at the SRAM block
and 0.77% at the tile pins.

Run times on 8 threads: tree 25 s, repair 6 s, routing 13 s (detailed
route 8 s), fill and extraction 4 s, GDS 4 s.

Open and unchecked
------------------

The SRAMs have no layout in the kit, so the GDS holds them as empty cells,
which sign-off takes as black boxes drawn by their LEF pins. Sign-off's
configuration names the tile's own abstract, while the top was made with its
own (``build/bma/bma_tile.lef``); the two must be one file. The slow and fast
corners are timed side by side in the flow, where the fast RVT XOR2 and
XNOR2 lack an arc group of the slow ones (STA-1122). No flat timing across
the tiles was run here.
