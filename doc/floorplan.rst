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

The tile owns M1 to M5, and the top routes over it from M6 up. Its one LEF
abstract (``build/bma_tile/bma_tile.lef``, written by
flow/bma_tile/abstract.tcl), which the top's router, the top's sign-off and
the hand-off all read, therefore obstructs M1 to M5 over the whole die but
for the supply straps and a notch around each signal pin: 0.3 um deep from
the edge and 0.15 um to each side of an M4 edge pin, 0.15 um all round an M5
centre pin. That is 1 rectangle on each of M1 to M3, 239 on M4 and 58 on M5.
A top wire ending on a pin then has 0.126 um beside it and 0.2 um past the
pin's inner end, beyond the wide-metal spacing (0.072 um) and the
end-of-line keep-out. The tile's floorplan fills each notch with routing
blockages but for the pin and a ring of 0.072 um around it, the spacing that
the router keeps from a blockage, so the tile reaches each pin by a via
inside it and keeps every other shape of the pin's layer out of the notch.
scripts/checks/abstract_cover.py shows against the tile's GDS that every
tile shape on M1 to M5 lies inside a pin or an obstruction.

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

Block pins
~~~~~~~~~~

Both streams use the west edge above the SRAM block, on M4, and the clocks,
resets, APB and scan pins the north edge over the top region, on M5. The
floorplan places them from a plan in its settings (interfaces in order along
each edge, ports in order within each, buses from bit 0), which the
integration notes give as a table. We chose the pitch and depth from what the
chip's router needs at the pin.

A chip wire that ends on a pin is a minimum-width wire, and the macro's
abstract is an obstruction that the router takes as wide metal, so the two
must stand 0.072 um apart, the wide-metal spacing of M4 and M5. Each pin
therefore gets a notch on its layer, the pin grown by 0.072 um on its three
inner sides, in which the macro has no metal but the pin. The end-of-line
rules ask for less (0.025 um ahead of a line end, 0.048 um of corner
keep-out). Inside the macro, routing blockages frame each notch so that the
block's router keeps its own wires out of it: a blockage of more than
0.024 um counts as wide metal, so no wire fits between it and the pin, and the
block reaches each pin by a via inside the pin. The frames must be wider
than 0.024 um between neighbouring notches as well, so the pitch is

  0.024 (pin) + 2 x 0.072 (notches) + 0.025 (frame) = 0.193 um,

which rounds up to five M4 or M5 tracks, 0.24 um, with frames of 0.072 um.
At four tracks the frames were 0.024 um wide, counted as thin wires, and the
block's own wires ran inside the notches; at two tracks the router left 51
markers at the pins.

The chip reaches a pin on its own layer from outside the macro, since the
abstract covers the layers above and below, so its via stack stands outside
the die. The pin has to carry the block's via to it, whose largest landing
on M4 or M5 is VIA56's 0.054 um of M5. For that landing to fit on the pin
at some track of the crossing layer, whatever the track offset, the pin must
be at least 0.054 + 0.048 = 0.102 um deep, so it is three tracks deep,
0.144 um. That also meets the layers' minimum area of 0.002 um2 with the pin
alone (0.0035 um2).

Channels hold no cells. The margin rows hold the clock trunk repeaters, the
repeaters of the tiles' test nets, a line of spare clusters each (see below)
and the tie cells of the last tile's unused result inputs. The rows between
the east SRAM column and the region's edge, 0.5 um long, are taken out.

ECO reserve
-----------

Both levels carry clusters of spare cells for fixes in metal only. A cluster
is two rows high. Its lower row holds a tie-high cell and the RVT spares, its
upper row a tie-low cell and the LVT spares, both in this order:

=============== =========== =====================================
spare           cell        use
=============== =========== =====================================
``u_tie_hi``    TIEHIx1     logic 1 for a changed input
``u_tie_lo``    TIELOx1     holds every spare input of the cluster
``u_inv_small`` INVx1       inverter
``u_inv_large`` INVx4       inverter of four times the drive
``u_buf_small`` BUFx2       buffer
``u_buf_large`` BUFx4       buffer of twice the drive
``u_nand2``     NAND2x1
``u_nor2``      NOR2x1
``u_aoi21``     AOI21x1
``u_oai21``     OAI21x1
``u_xor2``      XOR2x2
``u_dff``       DFFHQNx1    the register that synthesis maps to
=============== =========== =====================================

A cluster is 22 cells, 4.48 um wide and 2.42 um2. Every input is on the
cluster's tie-low net and every output is open, so a spare draws leakage
only. The spare flip-flops are on no scan chain and their clocks are tied
low. The RTL instantiates the clusters (rtl/common), so their instance
names follow ``u_spares.g_cluster[k].u_cluster.``, with the suffixes
``_r`` and ``_l`` for the two flavours.

Each level places its clusters, fixed, on a staggered grid before global
placement. Grid rows alternate between two points at a quarter and three
quarters of the region's width and one point at the middle. With a column
pitch of w/2 and a row pitch of h, the farthest point from any cluster
centre is about w/4 + h/2 away, less half a cluster's width in x. A point
whose footprint meets a tap, a macro's halo or an earlier cluster moves by
up to 3 um along its rows or four rows up or down, and a point with no
free footprint in reach is dropped.

========================== ========================= =========================
figure                     tile                      top
========================== ========================= =========================
grid                       11 rows of 10.14 um,      23 rows of 10.25 um over
                           columns 23.36 um apart    the top region, 22.46 um
                                                     apart; a line every 32 um
                                                     along each margin
clusters                   17                        52 (23 in the region,
                                                     29 in the margins)
spare area                 41.1 um2                  125.9 um2
share of the cell area     1.26%                     3.63%
farthest logic cell        19.1 um                   18.6 um
start utilization          58.1%, 58.9% with the     52.9%, 53.8% with the
                           reserve                   reserve
========================== ========================= =========================

The figures are those of the release 1.4 candidate's layouts, which place
the reserve afresh with their new base layers (``make signoff-spares-tile``
and ``signoff-spares-bma``, and the floorplan checks). The tile's grid has an
odd number of rows, so that its first and last rows carry two clusters and
reach the corners; with ten rows the top corners were 21.2 um from a
cluster. The SRAM block leaves the top only its 10 um channel for clusters
below the region's logic, where the middle points of the grid stand. The
margin lines keep to the two rows next to the die edge, clear of the clock
trunk. The outlines stay as the RTL freeze sized them for the logic alone,
so the reserve raises the starting utilization by 0.8 points in the tile and
0.9 in the top's logic area.

The eight tie cells of the version field, ``u_regfile.g_version[i]``, stand
fixed in one row at (22.63, 232.74) um in the top, beside the register file,
bit 0 to the west. Each is a TIEHIx1 or TIELOx1 as its bit reads.

Power
-----

The tiles carry power on M1 and M5, and the top on M8 and M9 (2.0 um straps,
the layers' widest) down through M7 (0.288 um at a 5.4 um pitch) to the tiles'
M5 pins and the SRAMs' M4 pins. The block is fed through M9 at points on a
50 um grid, which the integration notes give.

The static IR limit is shared out because the drops of the two levels add:
2.2% for the top, to the tile pins, and 0.8% inside the tile. The
specification counts each SRAM at 4 mW. The locked limits add 4 mW to each
SRAM instance on top of its Liberty power, so sign-off counts each at more
than the specification asks. With the memories' clock gates of release 1.4
the Liberty power on the workload is 0.70 mW for a coarse SRAM and 1.29 mW
for a fine one, so sign-off counts them at 4.70 and 5.29 mW (the release
1.4 candidate's whole sign-off runs). Release 1.3 counted each at 6.99 mW.

Sign-off measures each level on its own, per rail, at TT (0.7 V) and with the
power of the workload. The tile is fed over its M5 straps as ideal sources,
and the top at the chip's feed points, one on an M9 strap of each net at
every point of a 50 um grid (signoff/bma_power.toml, written by
scripts/power_sources.py from the routed top), with each tile drawing the
power of its own run. The table gives the figures of the release 2.1
candidate's sign-off runs, with each tile at 2.351 mW, the same as release
2.0's. Release 1.5's read 1.49% and 1.59% at the top, and release 1.3's top, which counted each SRAM
at 6.99 mW and each tile at 2.33 mW, 2.09%.

=============== ============== ============== ==============
figure          tile           top            block, summed
=============== ============== ============== ==============
limit           0.8%           2.2%           3%
VDD drop        0.259%         1.540%         1.80%
VSS drop        0.274%         1.467%         1.74%
=============== ============== ============== ==============

The top's worst points lie at the SRAM block, against its 2.2% share; the
tile's lie at an output buffer by its east edge, against its 0.8%.

The flow's own figure (``make ir-bma``) is an estimate on the placed top
only: at SS (0.63 V), on placement parasitics, with each tile drawing a
quarter of the SRAM block's power density (6.02 mW, about three times its
run's 2.10 mW), each SRAM 4 mW, and the clock cells, whose tree was not yet
built, left out, at the same feed points. On the placed top of
top-signoff-3 it reads 1.62% on VDD and 1.67% on VSS at worst, in the top
logic, 1.20% and 1.35% at the SRAM block and 0.77% and 0.68% at the tile
pins.

Clocking
--------

A wire-only tree along the rows would reach the far tiles with edges of 500
to 600 ps, against the kit's 320 ps limit, and its delay would not follow the
corner. The top therefore has a trunk in each of the north and south margins,
repeated by 21 LVT buffers in the margin rows and split as a binary tree to
the middle of each tile, with a short M7 drop onto the tile's ``clk`` pin.

The requirement caps insertion delay at 595 ps from the ``clk`` pin to any
flip-flop, tiles included, and skew at 100 ps. The plan first split the
insertion into 330 ps for the top, 220 ps inside the tile and 45 ps of
margin, and the first trunk, timed on the placed top, read 359 ps to the tile
pins. Measured on the routed and extracted databases at SS (runs
top-signoff-3 and the flat timing of ``make signoff-timing-bma``), the trunk
brings ``clk`` to the 16 tile pins at 295 ps on average, within 8 ps of each
other; the tile's tree reaches its registers 182 ps later on average and its
latest 192 ps later; and the latest flip-flop of the block is at 538 ps, with
22 ps of skew over all 70,993 flip-flops. The shares therefore stand at
300 ps for the top to the tile pins, 200 ps inside the tile and 95 ps for
the spread and the top's own registers, 595 ps in all.

Release 1.4 shortens the tile's part. The tile's tree reaches its registers
161 ps after the tile pin on average at SS, against 196 ps in release 1.3
(runs/tile-clock-power-1.rst), and the flat timing of the release 1.4
candidate's layout reads 540.4 ps of insertion and 35.3 ps of skew at SS,
where release 1.3 read 584.5 ps and 43.5 ps. Release 2.0's reads 539.0 ps
and 45.3 ps at SS over 71,314 flip-flops, with the tile's tree reaching its
registers 172 ps after the tile pin on average and 192 ps at the latest.

Inside the tile, 94% of the registers sit behind its 81 clock gates, which
pass about 6% of the edges on the workload, so the part of the tree above
the gates sets the tile's clock power. The tree builder takes its leaf slew
aim from the constraints' clock-path limit (0.77 of 80 ps, 61.6 ps) unless
it is given one, and with that aim it balanced the tree by delaying the
gates, above them. The tile's settings therefore give it 37.5 ps
(``clock_leaf_slew``). The tree then reaches the gates earlier and takes up
the balance behind them, and the 80 ps limit still bounds every clock pin.

The top's own flip-flops and the SRAMs hang on a tree of their own behind a
delay line, which brings them to the tiles' mean register arrival at SS. The
line must hold that balance at the other corners too. The tiles' registers
are reached through the trunk, whose delay falls to 0.67 of its SS value at
FF because part of it is wire, and the tile's tree (0.61), 0.64 in all. A
first line of 9 BUFx4 fell to 0.56, so the top's flip-flops led the tiles'
registers by 29 ps at FF and 16 ps at TT, and port hold at FF, counted from
the block's mean, had 3.2 ps left. Releases 1.0 to 1.5 then built the line of
pairs of the LVT clock inverter CKINVDCx20, which chained at the line's light
load falls to 0.68 by the Liberty tables. With 13 pairs the top's flip-flops
stood 5.7 ps before the tiles' registers at SS, 2.4 ps before at TT and
2.3 ps after at FF. The flow sets the number of pairs so that the flip-flops
meet the tiles' registers at SS, never after them, and release 1.4's shorter
tile tree took 12. Those pairs came 20 ps apart, so the flip-flops stood up
to one pair early. A line one pair late (release 1.5's first layout, 2.5 ps
after the aim) left the output buffer's registers behind ``m_axis_tready``
50 ps of hold to pad at FF, and its padding on the port's own net took that
path to 1.1 ps of setup at SS; 12 pairs, 17 ps early, left it 21 ps.

Release 2.0 builds the line of BUFx24 pairs instead. The stream ports'
budgets count from the block's mean register clock, and no common path is
credited, so the line's whole delay counts early at one end of such a path
and late at the other. The Liberty gives the CKINVDCx20 input that loads
each stage as 7.5 to 11.5 fF, so each stage was timed 8.3 ps early and
11.6 ps late at SS, and the 24 stages spread the stream registers' clock by
about 80 ps. At 833 ps that left ``m_axis_tready`` 0.6 ps of setup at SS and
-21.2 ps of hold at FF. A BUFx24 drives the next stage's 2.3 fF input from
its own output stage, so its delay hardly depends on that load. With it the
top's flow at 833 ps ended with 35.6 ps of setup on the same paths and
12.5 ps of hold at FF, and the top's flip-flops stood 19.5 ps before the
tiles' registers at FF, since BUFx24 falls to 0.61 against the tiles' 0.64.

Four details of the top's tree keep its ports and gates in bounds. The
stream ports' budgets count from the block's mean register clock, so a
stream register that its leaf clocks late gives that lateness away in hold
at FF, and delay cells on those inputs cost the same in setup at SS, where
the same paths are the block's tightest, while one clocked early loses
setup at SS outright. Stream registers more than 2 ps from the mean at FF,
after it or before it, therefore move to a leaf buffer of their own, tapped
from the tree at the net that brings them to the mean and sized last (20
such buffers in release 1.2, 14 in release 1.5, where the output buffer's
``count`` had sat 20 ps early on its leaf). Each clock gate's own buffer stands halfway
between its tap in the SRAM channel and the gate, since driving the 100 um
wire to the gates whole left 98 ps of slew at the gates' clock pins at SS.
The trunk's root is a BUFx24, because it drives both 118 um legs, and as a
BUFx12f it left 82 ps at the far end of the north leg. Each SRAM's clock
gate takes the place that a buffer of its own held before release 1.4. It
is hung on the net of the nearest leaf buffer beside the memory's clock pin,
so that the memory is clocked with the leaves, and it takes the smallest
size that keeps the pin's slew within 60 ps at SS. The RVT ICGx2 of the RTL
gave 146 ps, and every memory took the ICGx5 LVT (51.4 to 53.5 ps in the
release 1.4 candidate's tree). The constraints hold clock paths to 80 ps at
every corner.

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
97 ps in all. In the flat timing of release 2.1's routed block, each
tile's port registers lie within 3.1 ps of their tile's mean at SS and 3.0
ps at FF.

For setup, a hop has 833 - 28 = 805 ps. The launching tile needs 90 ps
(70 clock-to-output, 20 pin driver), the channel 20 ps, and the capturing
tile 230 ps (160 hold padding at SS, 40 for one gate or multiplexer, 30
setup), with 33 ps of OCV. The remaining 805 - 90 - 20 - 230 - 33 = 432 ps is
shared evenly, so the launching side gets 90 + 216 = 306 ps and the capturing
side 230 + 216 = 446 ps. Each port's delay outside the tile is the rest of the
hop, so the tile constraints give inputs 805 - 446 = 359 ps and outputs
805 - 306 = 499 ps. Release 1.5, at 941 ps, had 913 ps a hop and gave 413 and
553 ps.

A scan segment ends on a lockup latch that opens on the falling edge, so in
the functional mode a scan hop has half a period less the setup uncertainty,
416.5 - 28 = 388.5 ps, taken as 388 ps. The launching latch needs 100 ps
(60 clock-to-output, 20 pin driver, 20 wire) and the capturing tile gets the
other 288 ps. The tile constraints therefore count ``scan_in`` from the
falling edge with 100 ps and give ``scan_out`` an output delay of 288 ps.
Only the capturing tile's share follows the period, and in release 1.5 it was
342 ps. Shift mode, at 10 ns, leaves these paths ample room.
