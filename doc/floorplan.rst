Floorplan, power and clocking
=============================

This part of the plan places the two levels and derives their sizes and
margins. The figures come from the flow at LANES = 36 (``make place-tile``,
``make place-bma`` and the tile's back end, see runs/), and the scripts that
draw it are flow/bma_tile/ and flow/top/.

Tile
----

The tile holds 17,347 cells after synthesis, 4,183 of them flip-flops. Once
the flip-flops are swapped for the kit's scan flip-flops, the cells cover
2,992 um2, and the target of 58% at the start of placement gives a core of
about 5,160 um2. The tile has to be narrow, because 16 of them sit in two
rows of eight along a die near 2:1, so we chose a core of 46.71 x 111.51 um
(5,209 um2, 58.0% with the taps). With a ring of 1.08 um at the sides and
0.54 um at the top and bottom, the tile is 48.87 x 112.59 um.

Every ``up_`` pin is on the west edge and its ``dn_`` twin on the east edge
at the same height, so a hop runs straight across a channel in both rows. The
south row is the same tile mirrored about the vertical axis (FN), which puts
its ``up_`` edge on the east, facing the upstream tile. ``clk``, ``scan_en``
and ``test_mode`` are M5 pins at the tile's centre. No edge faces a margin in
both rows, but the centre is the same distance from the north and the south
margin, so the top reaches it from either with an M7 drop.

The tile routes signals on M2 to M5 and carries power on M1 rails and M5
straps, which are its power pins. Every chain output is sized for the east
turn (24 fF), since all 16 copies are one hardened block.

Top
---

The die is 494.48 x 241.38 um (2.05:1).

============================== =========================================
item                           position (um)
============================== =========================================
top region                     x 0 to 45.47, full height
SRAM block                     two columns of three, 43.44 x 126, at the
                               south end of the top region
top logic                      top region above y = 142.43
north row, tiles 1 to 8 (N)    y 123.72, x from 51.47 at a 54.87 pitch
south row, tiles 9 to 16 (FN)  y 5.13, tile 9 at the east end
channels between tiles         6.00 wide
channel between rows           6.00 wide
south and north margins        5.13 and 5.07 (17 rows of 0.27 um)
east margin (the turn)         10.05 wide
============================== =========================================

The SRAMs abut in each column (3 x 42 um). Their pins are all on one edge, so
the west column is mirrored (FN) and both columns face a 10 um channel that
holds the wrappers' input and read data registers. The fine memories are at
the north end, beside the logic. The top logic needs 2,892 um2 of cells after
the scan swap, and the region above the SRAM block gives it 5,612 um2, which
is 52.9% at the start of placement against the target of 53%. The strip of 40
rows left over the SRAM block is kept for repeaters and hold buffers.

Tile 1's ``up_`` pins face the top logic, where the stream launcher and the
result collector sit. Tile 16's ``dn_`` edge faces the SRAM block, and its
result inputs are tied inactive. Both streams use the west edge. ``clk``,
``pclk``, the resets, the APB and the scan pins are on the north edge above
the top region, inside the west third.

Channels and margins hold no cells. The only top-level cells outside the top
region are the clock trunk repeaters in the margin rows.

Power
-----

The tiles carry power on M1 and M5, and the top on M8 and M9 (2.0 um straps,
the layers' widest) down through M7 (0.288 um at a 5.4 um pitch) to the tiles'
M5 pins and the SRAMs' M4 pins. The block is fed through M9 at points on a
50 um grid, which the integration notes give.

The static IR limit is shared out because the drops of the two levels add:
2.2% for the top, to the tile pins, and 0.8% inside the tile. Each SRAM is
counted at 4 mW, so the SRAM block draws 24 mW in 43 x 126 um, about four
times the tiles' density. The first estimate at placement read 1.21% at the
SRAM block, 0.76% at the tile pins and 1.58% in the top logic on VDD (VSS
alike). The tile's own sign-off run read 0.42%.

Clocking
--------

A wire-only tree along the rows would reach the far tiles with edges of 500
to 600 ps, against the kit's 320 ps limit, and its delay would not follow the
corner. The top therefore has a trunk in each of the north and south margins,
repeated by 21 LVT buffers in the margin rows and split as a binary tree to
the middle of each tile, with a short M7 drop onto the tile's ``clk`` pin.
The first trunk reaches all 16 tile pins within 1 ps of each other, at 359 ps
at SS and 241 ps at FF.

The requirement caps insertion delay at 595 ps from the ``clk`` pin to any
flip-flop, tiles included, and skew at 100 ps. The plan split the insertion
into 330 ps for the top, 220 ps inside the tile and 45 ps of margin. The
tile's tree came in at 189 ps at SS, so the top's 359 ps leaves the block at
about 548 ps, inside the cap although over the top's share. The top's own
flip-flops and the SRAMs are balanced to the tiles' mean register arrival.

Boundary timing
---------------

Every hop runs from a register in one tile through pin buffers only (and, on
the seed and result buses, one gate or multiplexer) to a register in the
next, launched and captured by trees built separately in two tiles.

For hold, the port registers lie within 10 ps of their tile's mean arrival
and the tile pins within 20 ps of each other, which allows 40 ps between a
``dn_`` register and the next ``up_`` register. At FF every tile input path is
at least 80 ps from pin to register, because the tile constraints set the
input minimum delay to -80 ps. With about 35 ps of clock-to-output the data
takes 115 ps, against 40 ps of skew, 8 ps of uncertainty, 16 ps of hold and
33 ps of OCV (5% of the 330 ps of clock path that the two tiles do not share),
97 ps in all. The tile's routed port registers lie within 7.5 ps of its mean
at SS.

For setup, a hop has 941 - 28 = 913 ps. The launching tile needs 90 ps
(clock-to-output and the pin driver), the channel 20 ps, and the capturing
tile 230 ps (hold padding, one gate, setup), with 33 ps of OCV. The remaining
540 ps is shared evenly, so the tile constraints give inputs 413 ps and
outputs 553 ps outside the tile.
