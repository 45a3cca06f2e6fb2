Integration notes
=================

Sericite-BMA is delivered as one hard macro, ``bma``, with its hardened tile
``bma_tile`` inside. These notes give what the chip team needs to place it,
feed it, time it and drive it from software. Ports and registers are in the
interface description, and the floorplan description derives the sizes
quoted here.

The notes describe release 2.1, the 1.2 GHz grade. It is release 2.0 with
two fixes of the input framing (see Software and Release 2.1), with the top
laid out again at a ``clk`` period of 833 ps on release 2.0's tile. Pins and
outline are release 2.0's, and ID reads 0x424D0624. Release 2.0 was release
1.5's design with both levels laid out again for 833 ps, and the section
Speed grades explains how the chip team tells the releases apart. Release 1.5 was a
base-layer revision of the top for function on release 1.4's tile. From
release 1.4 a chip team sees a new rule for SCALE, the ZERO register and the
check words of each level for software (see Software), ID 0x424D0524, and
Liberty views whose arcs move again, since the top was laid out afresh (see
Release 1.5).

Views
-----

``make handoff`` builds every view of both levels from the repository and
collects them in build/handoff, with a manifest (manifest.tsv) that gives
each file's level, view, corner or mode, the commit and the build stage that
made it, and its checksum. The manifest's first line names the release and
speed grade. None of the views is committed.

================= ============================================================
view              files in build/handoff
================= ============================================================
GDS               bma/bma.gds (tiles merged in, SRAMs as empty cells),
                  bma_tile/bma_tile.gds
LEF abstract      bma/bma.lef, bma_tile/bma_tile.lef
Liberty           bma/bma_slow.lib (SS, 0.63 V, 100 C), bma/bma_fast.lib
                  (FF); bma_tile/bma_tile_{slow,typical,fast}.lib
netlist           bma/bma.v and bma_tile/bma_tile.v, with the scan chains
                  and lockup latches; bma/bma_power.v and
                  bma_tile/bma_tile_power.v with VDD and VSS on every cell,
                  for LVS
parasitics        bma/bma.spef, bma_tile/bma_tile_{slow,typical,fast}.spef
constraints       bma/bma_func.sdc and bma/bma_shift.sdc
================= ============================================================

Each Liberty view is written in a session with its corner alone, from
constraints without the ports' driving cells, and carries the clock tree
delay to the earliest and latest register (``min_clock_tree_path`` and
``max_clock_tree_path``). ``make signoff-model-bma`` and
``signoff-model-tile`` compare every arc of these views with the final
netlists and parasitics at SS and FF: they agree within 2 ps, which is the
check's tolerance, the setup arcs of ``rst_n`` and ``presetn`` included (see
Resets). The SDC files are the project's constraints written back by the
timing tool with the mode set, so the chip team needs none of the project's
scripts to read them.

Each level has one LEF abstract, written by the project's own step from the
routed database. The tile's is the one that the block was routed against and
signed off with. It obstructs the tile's layers, M1 to M5, over the whole
tile but for the supply straps and a notch around each signal pin. The
block's obstructs M1 to M7 in the same way, with 105 rectangles on M4, 107 on
M5 and one on each other layer, and gives its M8 straps as 60 obstructions
and its M9 straps as the VDD and VSS pins. Neither carries implant layers.
``make signoff`` checks both against their GDS: size, every pin on its layer
with its label, every drawn shape inside a pin or an obstruction, and every
pin's notch, which must leave 0.072 um open around the pin and hold no drawn
metal but the pin. A chip of the block alone, read from its LEF and slow
model with 20 um of free space round it, routed a wire from its edge to each
of the 208 signal pins with no router marker (``make trial-route-bma``,
runs/top-signoff-4.rst). The SRAMs have a
typical view only, so every figure that depends on them carries a derate of
10% on top of the on-chip variation and is an estimate.

Outline and pins
----------------

The macro is 494.48 x 241.38 um. Both streams come in on the west edge on
M4, above the SRAM block, and the clocks, resets, APB and scan pins on the
north edge on M5, over the west 45 um of the macro. VDD and VSS are the M9
straps described under Power. The macro routes signals on M1 to M7, so the
chip may route over it on M8 and above only where the macro's own M8 and M9
straps leave room.

The pins follow one plan, set in the floorplan's settings. On each edge the
interfaces stand in a fixed order, 1 um or more apart, and within an
interface the data bus comes first in bit order and its control pins follow
it. On the west edge the input stream starts 2 um above the SRAM block and
the output stream is centred in the rest of the edge, and every bus runs from
bit 0 at its south end towards the north-west corner. On the north edge the
APB starts 2 um from the north-west corner, ``clk`` stands over the SRAM
channel with ``rst_n`` beside it, the test pins follow, and every bus runs
from bit 0 at its west end away from the corner. Pins stand 0.24 um apart
(five tracks), and each is 0.024 um wide and 0.144 um deep. The floorplan
description derives the pitch and the depth.

Positions are pin centres in um, measured along the edge from the macro's
south-west corner: x on the north edge and y on the west edge. A single pin
has its position under first bit. For a bus, first bit and last bit are the
positions of bit 0 and of the highest bit, and span gives the lowest and
highest position of any of its bits. The order column tells how the bits run
along the edge. With "to NW corner", bit 0 is the farthest from the
north-west corner and each following bit is closer to it, and "from NW
corner" is the reverse. Within an interface the rows are listed in the order
in which the pins stand along the edge, south to north on the west edge and
west to east on the north edge.

============= ================== ===== ===== ========= ======== ================== ==============
interface     port               side  layer first bit last bit span               order
============= ================== ===== ===== ========= ======== ================== ==============
core          clk                north M5    22.764
core          rst_n              north M5    23.004

input stream  s_axis_tdata[63:0] west  M4    133.836   148.956  133.836 to 148.956 to NW corner
input stream  s_axis_tuser       west  M4    149.196
input stream  s_axis_tlast       west  M4    149.436
input stream  s_axis_tvalid      west  M4    149.676
input stream  s_axis_tready      west  M4    149.916

output stream m_axis_tdata[31:0] west  M4    191.100   198.540  191.100 to 198.540 to NW corner
output stream m_axis_tlast       west  M4    198.780
output stream m_axis_tvalid      west  M4    199.020
output stream m_axis_tready      west  M4    199.260

APB           pclk               north M5    2.028
APB           presetn            north M5    2.268
APB           apb_psel           north M5    2.508
APB           apb_penable        north M5    2.748
APB           apb_pwrite         north M5    2.988
APB           apb_paddr[11:0]    north M5    3.228     5.868    3.228 to 5.868     from NW corner
APB           apb_pwdata[31:0]   north M5    6.108     13.548   6.108 to 13.548    from NW corner
APB           apb_prdata[31:0]   north M5    13.788    21.228   13.788 to 21.228   from NW corner
APB           apb_pready         north M5    21.468
APB           apb_pslverr        north M5    21.708

test          test_mode          north M5    24.012
test          scan_en            north M5    24.252
test          scan_in[8:0]       north M5    24.492    26.412   24.492 to 26.412   from NW corner
test          scan_out[8:0]      north M5    26.652    28.572   26.652 to 28.572   from NW corner
============= ================== ===== ===== ========= ======== ================== ==============

``make signoff-pin-table`` checks this table against the LEF to within
0.01 um.

Power
-----

VDD and VSS come in on the macro's M9 straps (2 um wide at an 8 um pitch).
The macro was analysed with feed points on a 50 um grid over its whole area,
offset half a pitch from the corner, each on the nearest strap of its net
(signoff/bma_power.toml lists them), and the chip's bumps or its own grid
must feed it at least as densely.

Power is measured at TT on the testbench's workload run (``test=workload``):
10 line pairs at the full input rate, in a run of 8,168 ns at 833 ps that
includes power-up, reset and set-up, with the receiver always ready. The activity comes from that run without cell delays, so glitches are
not counted. Sign-off counts each tile at the power of its own run and adds
4 mW to each SRAM on top of what the SRAM's Liberty view charges, as the
specification's limits ask.

=============================== =========== =========== =========== ===========
part                            release 1.3 release 1.5 release 2.0 release 2.1
=============================== =========== =========== =========== ===========
clock                           941 ps      941 ps      833 ps      833 ps
16 tiles                        37.30 mW    32.10 mW    37.62 mW    37.62 mW
top's own cells                 8.56 mW     8.47 mW     9.53 mW     9.53 mW
6 SRAMs, Liberty view           17.96 mW    6.53 mW     7.25 mW     7.24 mW
6 SRAMs, added by the limits    24.00 mW    24.00 mW    24.00 mW    24.00 mW
block                           87.82 mW    71.10 mW    78.40 mW    78.39 mW
=============================== =========== =========== =========== ===========

The release 1.3 figures are those of its release run (runs/power-1.rst gives
them by unit), and the release 1.5, 2.0 and 2.1 figures those of their
candidates' sign-off runs. In releases 2.0 and 2.1 each tile draws 2.351 mW,
0.848 mW of it in its clock tree and gates, and release 2.1's top draws
within 0.01 mW of release 2.0's. At 1.2 GHz the same work takes 833/941 of
the time, so every figure but the limits' 24 mW rises by about 13%; the rest
of the rise is the cells that repair added at the shorter period
(runs/release-2.0.rst gives the table by unit and threshold voltage). A
chip that runs the 2.1 block at 1.0625 GHz draws about release 1.5's power.

Release 1.4 made two savings, which releases 2.0 and 2.1 keep. Each SRAM's clock
runs only in cycles with a request, and the SRAM's view charges 1.345 pJ on
every clock edge, so an SRAM's clock power follows its accesses. On the
workload at 1.2 GHz a coarse SRAM draws 0.77 mW and a fine one 1.43 mW by
its view. A chip that processes pairs at a lower rate than the workload sees
less again, and the limits' 4 mW a SRAM stays whatever the rate. The tile's
clock tree takes up its balance behind the clock gates
(runs/tile-clock-power-1.rst). The SRAMs have a typical view only, so every
figure that includes them is an estimate.

The static drop limits are 2.2% of the supply for the top level and 0.8%
inside each tile, which together stay within the chip's 3% for the block.
The measured drops are in the table.

=============== ============== ============== ==============
figure          tile           top            block, summed
=============== ============== ============== ==============
limit           0.8%           2.2%           3%
VDD drop        0.259%         1.540%         1.80%
VSS drop        0.274%         1.467%         1.74%
=============== ============== ============== ==============

The drops are those of the release 2.1 candidate's sign-off runs, which count
each tile at 2.351 mW and each SRAM at its Liberty power plus 4 mW (4.77 mW
coarse, 5.43 mW fine). The top's worst points lie at the SRAM block.
Release 2.0 read the same at the top, release 1.5 1.49% and 1.59%, and
release 1.3 2.09%.

Clock
-----

``clk`` reaches every flip-flop of the block through the macro's own trunk and
the tiles' trees. The beamformer and the scan converter trade data with the
macro from their own trees, so the chip must balance its ``clk`` tree to the
macro's register clock arrival. The table gives it from the ``clk`` pin, over
all 71,316 flip-flops of the block, tiles included, on the routed and
extracted layout (``make signoff-timing-bma`` on the release 2.1 candidate's
layout). Arrival is the middle of the early and late arrival; the latest
late arrival is the insertion delay, which the requirement limits to 595 ps
at SS.

============ ======== ====== ====== ====== ========= ======
corner       earliest mean   latest skew   insertion limit
============ ======== ====== ====== ====== ========= ======
SS           459.2    472.7  498.7  39.5   532.7     595
FF           279.0    305.8  316.3  37.3   337.4
============ ======== ====== ====== ====== ========= ======

The chip's tree should deliver ``clk`` to the registers that talk to the
macro at the mean, 472.7 ps after its own ``clk`` pin at SS and 305.8 ps at
FF. Release 2.0's mean at SS was 471.4 ps, release 1.5's about 460 ps, and
release 1.3's 498.0 ps,
so a chip tree balanced to an earlier release must be balanced again. The stream port budgets (424 ps in,
376 ps out, minimum 0 ps both ways) count from the macro's mean register
clock arrival, which the Liberty view includes in its arcs, and the Liberty
arcs are what the chip should time against.

``pclk`` is asynchronous to ``clk`` and runs at 200 MHz. Its 70 flip-flops
are reached within 63 ps at SS. The APB budgets are 2.5 ns each way.

Resets
------

Both resets are active low and asynchronous to their clocks, and each passes
two plain flip-flops of its own domain before it reaches the logic. The
interface description gives the effects and sequences.

======== ====== =============== =================================================
reset    clock  minimum length  when the block is ready
======== ====== =============== =================================================
rst_n    clk    64 clk cycles   two clk edges after the rise, then 16 more cycles
                                for the tiles; APB accesses from the sixth pclk
                                edge after the rise
presetn  pclk   4 pclk cycles   APB accesses whose setup phase is sampled from
                                the fifth pclk edge after the rise
======== ====== =============== =================================================

The constraints bound each reset from its pin to the first synchronizer
flip-flop by one period of its clock (``set_max_delay -ignore_clock_latency``),
with no hold check. A Liberty view cannot carry that exception, so the views
step rewrites the setup arc of ``rst_n`` to ``clk`` and of ``presetn`` to
``pclk`` as the constraints bound them: the path from the pin to the first
synchronizer flip-flop plus its setup time, with no clock latency. At SS
and the smallest input slew, release 1.4's slow view gives 72 ps (rising)
and 86 ps (falling) for ``rst_n`` and 76 ps and 91 ps for ``presetn``. The
timing tool's own model would have counted that flip-flop's clock latency as
credit. The views carry no hold arc for either pin.

The chip's part of the exception is the same bound on its side. Constrain
each reset from the point that drives it to the macro's pin with
``set_max_delay -ignore_clock_latency`` of one period of its clock (833 ps for
``rst_n``, 5 ns for ``presetn``) and ``set_false_path -hold``. The Liberty
arc then adds the path inside the macro, so that the chip's path and the
macro's together fit in one period, as the block's constraints require.

Software
--------

Software starts and stops the input with CTRL.ENABLE and sets the phase
scale in SCALE, and the interface description gives both registers. STATUS[0]
stays set from a pair's first beat until the pair is stored, so STATUS reads
0 only when no pair is left anywhere in the block, from the input to the
output buffer.

Clearing ENABLE stops the input at the next pair boundary. From release 2.1
every pair that the block takes from the source is either processed or
counted in DROPPED: a mark taken while ENABLE is clear inside a pair, or a
mark with TLAST, counts as a dropped pair of its own, and the rest of its
beats are taken and discarded (after a mark taken with ENABLE clear, once
ENABLE is set again). Up to release 2.0 a mark
taken at a boundary in the cycle in which a write cleared ENABLE was
discarded without a count.

From release 1.5 a pair takes SCALE as its first beat is taken, and keeps it
while it waits in its bank and through processing. SCALE may therefore be
written at any time. A write serves the pairs whose first beat is taken
after it, however many pairs are still stored or waiting behind a slow
receiver. To give a
particular pair a new SCALE, software writes SCALE before that pair's source
sends its first beat. Releases 1.0 to 1.4 took SCALE when a pair started
processing, and software had to clear ENABLE and wait for STATUS to read 0
before a change.

A zero correlation (both parts of ``C`` zero at the fine displacement) has
no phase. From release 1.5 the block takes the phase as 0, so the word's
displacement is ``256 d`` exactly, and the register ZERO counts each such
word as it enters the output buffer. The output word itself has the same
fields as any other. It happens when a kernel's pre samples or the post
samples at its displacement are all zero, in an all-zero pair (16 words with
a SAD of 0 and a displacement of -32,256, that is ``d = -126``), and for any
data in tile 0 when ``d <= -64`` and in tile 15 when ``d >= 64``, where all
of the kernel's post samples lie off the line. Software that must tell such
words apart reads ZERO before and after a pair (or a batch of pairs) and
treats the pair's words as suspect when it has moved, or tests tile 0 and
tile 15 against those displacements. ZERO runs modulo 2^32, and a core reset
clears it. A flat line, whose samples are all equal, gives no texture for
the search either, and its displacements follow the tie rule of the lanes
rather than the data. Software should treat the words of an all-zero or flat
pair as invalid. Releases 1.0 to 1.4 gave a zero correlation the phase
18,177, which added 1.11 samples at SCALE = +512 and was not counted.

The check words L2P to L0W (the specification, Level results) let software
check the coarse levels of a pair, which the output words do not show. They
hold the pair whose 16 words were last taken for at least 584 cycles after
its 16th word is taken from ``m_axis``, so a driver that reads them right
after a pair's last word reads that pair's words. The six reads take about
0.2 us of APB time (seven ``pclk`` cycles each), well inside the 0.49 us
that 584 cycles last at 833 ps. ID reads 0x424D0624 in release 2.1, and
0x424D0524 in releases 1.5 and 2.0.

Routing over the macro
----------------------

The macro routes signals on M1 to M7 and carries its supply on M5 to M9. The
chip may route over it on M8 and M9 only between the macro's own straps,
which the abstract gives as drawn. Every signal pin sits on the die edge,
0.144 um deep and one track wide, on M4 on the west edge and on M5 on the
north edge, five tracks from its neighbours. The chip reaches a pin on its
own layer from outside the die. Around each pin the abstract leaves a notch
open on the pin's layer, the pin grown by 0.072 um on its three inner sides,
in which the macro has no metal but the pin, so a chip wire that ends on the
pin meets the macro's obstruction at exactly the layer's wide-metal
spacing.

Test
----

Scan has nine chains. In shift mode ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 100 MHz, and ``test_mode`` bypasses both reset
synchronizers and opens every clock gate. Each ``clk`` chain passes all 16
tiles, with a lockup latch at each tile's output, and ends in the top's own
flip-flops. The SDFH scan flip-flops have an inverting scan path, so a chain
may return the pattern inverted, as the table says.

====== ====== ============ ======= ========
chain  clock  flip-flops   lockups inverts
====== ====== ============ ======= ========
0      clk    8,859        16      yes
1      clk    8,875        16      yes
2      clk    8,876        16      no
3      clk    8,875        16      yes
4      clk    8,875        16      yes
5      clk    8,876        16      no
6      clk    8,875        16      yes
7      clk    8,876        16      no
8      pclk   70           0       no
====== ====== ============ ======= ========

``make signoff-scan-bma`` shifts a pattern through every chain of the final
netlists and checks what comes out.

ECO reserve
-----------

Both levels carry spare cells for functional changes made in metal only,
and the top carries the version field as eight tie cells. A metal-only
change starts from the release's routed databases and may change M1 and up,
vias included, but no cell and no placement. The base layers of the tile
are in all 16 copies, so a change inside the tile is made once and reaches
every copy.

The spares stand in clusters of 22 cells on a regular grid over each level's
standard-cell rows (the floorplan description, ECO reserve, gives the grid
and its derivation). Release 2.1 places the top's reserve afresh with its
new layout and keeps release 2.0's tile, and every spare is unused. The
figures are those of the release 2.1 candidate's layouts (``make
signoff-spares-tile`` and ``signoff-spares-bma``):

============ ========= =========== ========= ========= ==========================
level        clusters  spare cells area      share     farthest logic cell
============ ========= =========== ========= ========= ==========================
bma_tile     17        374         41.1 um2  1.25%     19.1 um
bma (top)    52        1,144       125.9 um2 3.40%     18.6 um
============ ========= =========== ========= ========= ==========================

The share is of the level's cell area, and the rules ask for at least 1%
and every logic cell within 20 um of a cluster. The top's 20 clock trunk
repeaters in the margins are exempt and listed by the check.

Each cluster holds a TIEHIx1, a TIELOx1 and, in RVT and in LVT, an INVx1,
an INVx4, a BUFx2, a BUFx4, a NAND2x1, a NOR2x1, an AOI21x1, an OAI21x1, an
XOR2x2 and a DFFHQNx1. No SLVT cell is among them. Every spare's name starts
with ``u_spares.``, a cluster's with ``u_spares.g_cluster[k].u_cluster.``,
and the flavour is the suffix ``_r`` or ``_l`` (``u_nand2_l``). All inputs
are on the cluster's tie-low net and all outputs are open. The spare
flip-flops are on no scan chain, and their clock and data are tied low, so
the reserve draws no clock power.

To use a spare, its inputs come off the tie-low net and onto the logic's
nets, and its output onto the load, by new wires and vias on M1 and up; an
input that must stay at 1 moves to the cluster's tie-high. A spare
flip-flop's clock goes to the nearest leaf of the tree. The spares are
marked do-not-touch in the databases, and the change must be made on the
release's routed database and checked against it. The metal revision's
sign-off configuration then takes a ``[frozen]`` table whose start is the
base release's final DEF and whose ``keep`` list holds ``base_layers``, so
that the sign-off proves every cell, filler included, and its place
unchanged. Release 1.3 was made this way on release 1.2, with ten spares
(runs/release-1.3.rst lists the nets and the spares).

The version field ID[15:8] comes from eight tie cells in the top,
``u_regfile.g_version[i].u_cell.g_tie.u_tie``, which the synthesis keeps and
does not fold into the read logic.

======= ======= =========== =========================================
release version ID          layers
======= ======= =========== =========================================
1.2     0x02    0x424D0224  its own base layers and metal
1.3     0x03    0x424D0324  release 1.2's base layers, new metal
1.4     0x03    0x424D0324  new base layers and metal
1.5     0x05    0x424D0524  new base layers and metal of the top,
                            release 1.4's tile
2.0     0x05    0x424D0524  new base layers and metal of both levels,
                            the 1.2 GHz grade of release 1.5
2.1     0x06    0x424D0624  new base layers and metal of the top,
                            release 2.0's tile
======= ======= =========== =========================================

Release 1.4 kept version 0x03, because its testbench was held at release
1.3's and checked ID 0x424D0324 in every test, so software cannot tell
release 1.4 from release 1.3 by ID. Release 1.5 has its own testbench and
reads 0x05. Version 0x04 was not used. Release 2.0 keeps 0x05, because the
version names the function revision and not the speed grade. Release 2.1
changes what DROPPED counts and which pairs start, so it reads 0x06.

The cells stand fixed in one row at y = 232.74 um, from bit 0 at x = 22.63 um
to bit 7 at x = 23.76 um, 0.162 um apart. Release 2.1 places each as its bit
of 0x06 reads:

===== ========= ============
bit   cell      x (um)
===== ========= ============
0     TIELOx1   22.626
1     TIEHIx1   22.788
2     TIEHIx1   22.950
3     TIELOx1   23.112
4     TIELOx1   23.274
5     TIELOx1   23.436
6     TIELOx1   23.598
7     TIELOx1   23.760
===== ========= ============

A bit is changed by moving its net's connection from its own cell's output
to the output of a cell of the other value in the row (bits 1 and 2 for a 1,
any other bit for a 0), or of the nearest cluster's tie cell. ``make
signoff-version`` traces each bit of the final netlist to its own tie cell
and reads ID in simulation as built and with the tie of bit 2 swapped. It
passed on the release 1.5 candidate's netlist, after the flow was made to
hold each version cell's net (design review R-30), and passes on release
2.1's.

Speed grades
------------

Release 2.1 is the 1.2 GHz grade. Both levels are closed at a ``clk``
period of 833 ps at SS, 0.63 V and 100 C with OCV, and for hold at FF. It
replaces release 2.0, the grade's first release, whose framing it mends.
Release 1.5 stays the 1.0625 GHz grade (941 ps), and its views are built
from its own commit, 28bd929, with that commit's Makefile. All three have
the same pins and outline. Software tells release 2.1 from the other two by
ID (0x424D0624), but cannot tell release 2.0 from release 1.5. The chip team
tells them apart by the views:

=============== ====================== ====================== ==============
view            release 2.1            release 2.0            release 1.5
=============== ====================== ====================== ==============
manifest        first line             first line             no grade line
                ``# Sericite-BMA       ``# Sericite-BMA
                release 2.1, 1.2 GHz   release 2.0, 1.2 GHz
                grade, clk 0.833 ns``  grade, clk 0.833 ns``
GDS             text ``SERICITE-BMA    text ``SERICITE-BMA    no label
                2.1 1200MHz`` in the   2.0 1200MHz``
                top cell ``bma``,
                layer 101/0
Liberty         arcs of release 2.1's  arcs of release 2.0's  arcs of the
                top at 833 ps          layouts at 833 ps      941 ps layouts
LEF             the same file          the same file          the same file
=============== ====================== ====================== ==============

The label sits on the kit's TEXT layer, which neither DRC nor LVS reads, so
it adds no shape and names no net. The Liberty views keep their file,
library and cell names (``bma_slow`` and ``bma_fast``, cell ``bma``), so
only their arcs show the grade. ``make compare-views-bma`` builds release
2.0's views from its commit in build/release-2.0 and checks that the
block's LEF equals release 2.0's line for line and that the tile's LEF is
release 2.0's byte for byte. Its report
(build/checks/views_vs_release-2.0.txt) lists the largest arc change of
every pin at SS and FF (see Release 2.1).

The 2.1 block also serves at 1.0625 GHz. At 941 ps each setup path of the
block has 108 ps more than it was closed with, and the hold checks do not
depend on the period. A chip that runs ``clk`` at 1.0625 GHz with release
2.1 times it against release 2.1's own views and balances its tree to that
release's mean register clock arrival (see Clock).

The power, clock arrival, IR drop and reserve figures in these notes are
release 2.1's, from its candidate's runs at 833 ps, unless the text with a
table names another release.

Release 2.1
-----------

Release 2.1 changes the top's input framing at two points and keeps release
2.0's tile layout byte for byte. A mark is judged by CTRL.ENABLE in the
cycle of its handshake, so a write that clears ENABLE in the cycle in which
a mark is taken at a boundary no longer loses the whole pair. A mark that
does not start its pair, because it carries TLAST or was taken inside a pair
with ENABLE clear, drops its own pair at beat 1, and DROPPED counts it
beside the pair that it cuts (interface description, Framing). Software that
compares PAIRS and DROPPED with the pairs it sent now finds every pair that
the block took. ID reads 0x424D0624.

The top is synthesized, placed, clocked and routed again, with the SRAMs'
derate applied as the constraints state it: 1.155 late and 0.855 early on
the SRAM's cell delays, the 10% of a typical-only view on top of the 5% OCV
(release 2.0 applied 1.10 and 0.90 in place of the OCV). Nothing changes at
the pins: the block's LEF equals release 2.0's (``make compare-views-bma``,
0 lines differ). The Liberty views differ at every pin, since the top's tree
and port registers were placed and balanced again. Compared on the first
entry of each table at SS, the arcs of ``apb_prdata`` move by up to 135 ps
and those of ``apb_psel`` by up to 104 ps (both on ``pclk``, whose period is
5 ns), those of ``m_axis_tdata``, ``s_axis_tdata`` and ``s_axis_tready`` by
up to 33 ps, and those of ``clk`` by up to 14 ps. A chip that timed release 2.0 must
time release 2.1 again against its own views and balance its tree to the
new mean arrival (see Clock).

Release 1.5
-----------

Release 1.5 changes the top's function and keeps release 1.4's tile layout
byte for byte. The top is synthesized, placed, clocked and routed again from
its new RTL: SCALE stored with each pair's bank, the zero correlation taken
as phase 0 and counted in ZERO, the level check words, and the version ties
at 0x05 (ID 0x424D0524). Nothing changes at the pins: the block's LEF equals
release 1.4's (``make compare-views-bma``, 0 lines differ).

The Liberty views differ at every pin, because the top's tree and the port
registers were placed and balanced again. Compared on the first entry of
each table at SS, the ``max_clock_tree_path`` of ``clk`` is 21 ps shorter,
the clock-to-output arcs of ``apb_prdata`` come up to 112 ps later and those
of ``m_axis_tdata`` up to 57 ps earlier, and the arcs of ``s_axis_tdata`` move by up to
86 ps and those of ``m_axis_tready`` by up to 35 ps.
The comparison's report (build/checks/views_vs_release14.txt) lists the
largest change of every pin. A chip that timed release 1.4 must time release
1.5 again against its own views and balance its tree to the new mean arrival
(see Clock). Software must follow the new SCALE rule, and may drop the drain
procedure that releases 1.0 to 1.4 needed (see Software).

Release 1.4
-----------

Release 1.4 is synthesized, placed, clocked and routed afresh from its own
RTL. Its function is release 1.3's, whose two control fixes, made with
spare cells in release 1.3, are now synthesized from the RTL with the rest.
Its testbench is release 1.3's, unchanged. Four changes save the power:

* Each of the six SRAM wrappers gates its memory's clock with a clock gate
  of its own, enabled by the registered request (the memory's ``ce_in``),
  with ``test_mode`` as its test enable. With its clock stopped the memory
  holds its read data, and the wrapper loads its read data register only
  after a read, so nothing reads them. No port or register changed.
* The top's clock tree hangs each SRAM's clock gate on the net of the
  nearest leaf buffer, as it hung the buffer of each SRAM before, and sizes
  it to keep the memory's clock pin within 60 ps of slew at SS (ICGx5 LVT,
  about 52 ps).
* The tile's tree aims its leaves at 37.5 ps of slew instead of the 61.6 ps
  that it took from the 80 ps clock-path limit, and balances behind the
  clock gates (291 buffers down to 222). The 80 ps limit stays.
* The post-route ECO reads the parasitics before and after the constraints,
  as sign-off does, and repairs the top's hold to 12 ps instead of 18 ps.
  At the top it added 12 hold buffers, where the ECO of release 1.3's base
  layers added 218.

The block's LEF is equal to release 1.3's (``make compare-views-bma``, 0
lines differ), so pins, notches, obstructions and straps are unchanged. The
Liberty views differ at every pin, mainly because the block's clock
insertion is shorter (the ``max_clock_tree_path`` of ``clk`` 49 ps shorter
at SS and 44 ps at FF). Compared on the first entry of each table at SS,
the stream outputs' clock-to-output arcs come up to 95 ps earlier
(``m_axis_tlast``, 67 ps on ``m_axis_tdata``) and those of ``apb_prdata``
up to 127 ps earlier, while a few arcs move later by up to 13 ps. The
stream inputs need up to 42 ps more setup and up to 56 ps less hold
(``s_axis_tdata``), and ``m_axis_tready`` 32 ps more setup and 46 ps less
hold. The comparison's report (build/checks/views_vs_release13.txt) lists
the largest change of every pin. A chip that timed release 1.3 must time
release 1.4 again against its own views and balance its tree to the new
mean arrival (see Clock).

Known limits and open items
---------------------------

* The flow's last timing runs in sign-off's timer and agrees with sign-off
  at both levels. The layout tool's timer, which times repair, the ECO
  stage and the project's flat timing, takes the reference register's early
  clock arrival for an output's setup where sign-off's takes the late one,
  so it reads output budgets short by that register's on-chip variation (31
  ps on the tile's scan outputs at SS). Those paths keep more margin than
  sign-off needs.
* The clock slew in flat timing is 72.9 ps at SS, against the 80 ps that
  the constraints allow, at the input of one of the top's stream port clock
  buffers (``clk_port_7``). Sign-off's clock slew, at TT, is 37.7 ps.
* Two fixes that the power record found were not made. Gating the top's
  3,175 ungated flip-flops would save about 2.8 mW, and holding the SAD
  lanes' operands outside search 0.3 mW at most (runs/power-1.rst). The
  80 mW target is met without them at 1.2 GHz (78.39 mW), and gating the stream boundary
  registers would move the block's mean register clock, from which the
  port budgets count.
* The SRAMs have a typical view only and no layout in the kit; the GDS holds
  them as empty cells.
* The sign-off DRC deck runs on a sample of windows of the block (250 of
  1,250), and the kit has no LVS deck, so the GDS is traced to the cells' pins.
* The sign-off's proof of the block's final netlist is made with
  ``scan_en`` at 0, and the nine scan outputs are not compared. In release
  1.4 every other output, register and SRAM input is proved. Release 1.3's
  proof of its metal revision left 224 of 14,895 compare points to 20,000
  random cycles, and release 2.1's proof of the block's netlist 216 of
  15,817.
* The check words of a level that holds a late-seed result (ERROR.SEED set)
  are undefined, because the tile leaves such a result's SAD and lane
  undefined. No workload of the test bench has a late seed.
* The bench covers 99.52% of the block's lines and 98.78% of its branches
  at 833 ps, against 99.81% and 99.27% at 941 ps. The lines left unreached
  at the shorter period (bma_banks.sv:98 to 100, a pair stored in the cycle
  in which another starts) were not looked into.
