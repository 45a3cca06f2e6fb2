Integration notes
=================

Sericite-BMA is delivered as one hard macro, ``bma``, with its hardened tile
``bma_tile`` inside. These notes give what the chip team needs to place it,
feed it, time it and drive it from software. Ports and registers are in the
interface description, and the floorplan description derives the sizes
quoted here.

Views
-----

``make handoff`` builds every view of both levels from the repository and
collects them in build/handoff, with a manifest (manifest.tsv) that gives
each file's level, view, corner or mode, the commit and the build stage that
made it, and its checksum. None of them is committed.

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
typical view only, so every figure that depends on them carries a 10% derate
and is an estimate.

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
must feed it at least as densely. The static drop limits are 2.2% of the
supply for the top level and 0.8% inside each tile, which together stay
within the chip's 3% for the block. The measured drops are in the table.

=============== ============== ============== ==============
figure          tile           top            block, summed
=============== ============== ============== ==============
limit           0.8%           2.2%           3%
VDD drop        0.172%         2.084%          2.26%
VSS drop        0.190%         1.800%          1.99%
run             tile-signoff-3 top-signoff-4
=============== ============== ============== ==============

The runs count each tile at the 2.10 mW of its own run and each SRAM at
6.99 mW (4 mW on top of its Liberty power), at TT on the workload. The block
draws 84.3 mW in all.

Clock
-----

``clk`` reaches every flip-flop of the block through the macro's own trunk and
the tiles' trees. The beamformer and the scan converter trade data with the
macro from their own trees, so the chip must balance its ``clk`` tree to the
macro's register clock arrival. The table gives it from the ``clk`` pin, over
all 70,993 flip-flops of the block, tiles included, on the routed and
extracted layout (``make signoff-timing-bma`` on the layout of
top-signoff-4). Arrival is the middle of the early and late arrival; the
latest late arrival is the insertion delay, which the requirement limits to
595 ps at SS.

============ ======== ====== ====== ====== ========= ======
corner       earliest mean   latest skew   insertion limit
============ ======== ====== ====== ====== ========= ======
SS           459.7    470.6  493.7  34.0   552.7     595
FF           291.9    303.5  325.4  33.4   365.9
============ ======== ====== ====== ====== ========= ======

The chip's tree should deliver ``clk`` to the registers that talk to the
macro at the mean, 470.6 ps after its own ``clk`` pin at SS and 303.5 ps at
FF. The stream port budgets (424 ps in, 376 ps out, minimum 0 ps both ways)
count from the macro's mean register clock arrival, which the Liberty view
includes in its arcs, and the Liberty arcs are what the chip should time
against.

``pclk`` is asynchronous to ``clk`` and runs at 200 MHz. Its 70 flip-flops
are reached within 50 ps at SS. The APB budgets are 2.5 ns each way.

Resets
------

Both resets are active low and asynchronous to their clocks, and each passes
two plain flip-flops of its own domain before it reaches the logic. The
interface description gives the effects and sequences.

======== ====== =============== =================================================
reset    clock  minimum length  when the block is ready
======== ====== =============== =================================================
rst_n    clk    64 clk cycles   two clk edges after the rise, then 16 more cycles
                                for the tiles
presetn  pclk   4 pclk cycles   two pclk edges after the rise
======== ====== =============== =================================================

The constraints bound each reset from its pin to the first synchronizer
flip-flop by one period of its clock (``set_max_delay -ignore_clock_latency``),
with no hold check. A Liberty view cannot carry that exception, so the views
step rewrites the setup arc of ``rst_n`` to ``clk`` and of ``presetn`` to
``pclk`` as the constraints bound them: the path from the pin to the first
synchronizer flip-flop plus its setup time, with no clock latency (about
76 ps for ``rst_n`` and 79 ps for ``presetn`` at SS). The timing tool's own
model would have counted that flip-flop's clock latency as credit, 409 ps for
``rst_n`` at SS. The views carry no hold arc for either pin.

The chip's part of the exception is the same bound on its side. Constrain
each reset from the point that drives it to the macro's pin with
``set_max_delay -ignore_clock_latency`` of one period of its clock (941 ps for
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

A pair takes SCALE when its processing starts, not when it arrives. With the
receiver holding the output back, two pairs can wait in the banks, and a SCALE
write then applies to pairs that arrived before it. In the specification's
sign-convention example, a change from +512 to -512 at that point reads the
waiting pairs half a sample wrong. Software must therefore change SCALE in
this order:

1. Clear CTRL.ENABLE. The pair being received finishes, and no further pair
   starts.
2. Wait until STATUS reads 0. The receiver must keep taking words meanwhile,
   since a word in the output buffer keeps STATUS[2] set.
3. Write SCALE, then set CTRL.ENABLE.

After step 3 the input hunts. It takes and discards beats until the next
pair mark, so the source may resume at any beat.

A zero correlation gives the phase 18,177 (the specification, Phase), which
adds 284/256 = +1.11 samples to the displacement at SCALE = +512, and the
output word carries no flag for it. It occurs when the pre samples of a
kernel or the post samples at its displacement are all zero. It also occurs
for any data in tile 0 when ``d <= -64`` and in tile 15 when ``d >= 64``,
because all of that kernel's post samples then lie off the line. An all-zero
pair gives 16 words with a SAD of 0 and a displacement of -31,972 at
SCALE = +512. A flat line, whose samples are all equal, gives no texture for
the search either, and its displacements follow the tie rule of the lanes
rather than the data. Software
should treat the words of an all-zero or flat pair as invalid, and read
tile 0's and tile 15's words at those displacements with the extra 1.11
samples (at SCALE = +512) in mind.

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
change starts from a release's databases (the record of release 1.2 is
runs/release-1.2.rst) and may change M1 and up, vias included, but no cell
and no placement. The base layers of the tile are in all 16 copies, so a
change inside the tile is made once and reaches every copy.

The spares stand in clusters of 22 cells on a regular grid over each level's
standard-cell rows (the floorplan description, ECO reserve, gives the grid
and its derivation):

============ ========= =========== ========= ==========================
level        clusters  spare cells area      farthest logic cell
============ ========= =========== ========= ==========================
bma_tile     17        374         41.1 um2  19.1 um
bma (top)    52        1,144       125.9 um2 18.7 um
============ ========= =========== ========= ==========================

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
release's routed database and checked against it. The block's sign-off
configuration has a ``[frozen]`` table whose start is the base release's
final DEF and whose ``keep`` list holds ``base_layers``, so that the
sign-off proves every cell, filler included, and its place unchanged.

The version field ID[15:8] comes from eight tie cells in the top,
``u_regfile.g_version[i].u_cell.g_tie.u_tie``, which the synthesis keeps and
does not fold into the read logic.

======= ======= =========== =================================
release version ID          layers
======= ======= =========== =================================
1.2     0x02    0x424D0224  its own base layers and metal
1.3     0x03    0x424D0324  release 1.2's base layers, new
                            metal
======= ======= =========== =================================

The cells stand fixed in one row at y = 232.74 um, from bit 0 at x = 22.63 um
to bit 7 at x = 23.76 um, 0.162 um apart. The table gives them as release
1.2 placed them, which a metal-only revision keeps:

===== ========= ============
bit   cell      x (um)
===== ========= ============
0     TIELOx1   22.626
1     TIEHIx1   22.788
2     TIELOx1   22.950
3     TIELOx1   23.112
4     TIELOx1   23.274
5     TIELOx1   23.436
6     TIELOx1   23.598
7     TIELOx1   23.760
===== ========= ============

A bit is changed by moving its net's connection from its own cell's output
to the output of a cell of the other value in the row (bit 1 for a 1, any
other bit for a 0), or of the nearest cluster's tie cell. Release 1.3 moves
bit 0 to a 1 on the TIEHIx1 of cluster 20, 9.6 um from the read logic, so
bit 0's own TIELOx1 stays in the row with its output on an open net of its
own, as an unused spare's is. ``make
signoff-version`` traces each bit of the final netlist to its tie, which
must be its own cell or a spare that the metal stage lists as used, and
reads ID in simulation as built and with one tie swapped.

Release 1.3 metal change
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 fixes STATUS[0] and the pair start with ENABLE clear (see
Software) on release 1.2's base layers. flow/top/metal_changes.tcl lists the
changes by the pins of release 1.2's netlist, and the metal stage
(flow/top/metal_eco.tcl) takes for each the nearest free spare of the
listed cells, moves the nets, and routes again the 29 nets that gained or
lost a pin, on M2 to M7 (sign-off's ``[frozen]`` counts 19 of release 1.2's
nets with changed wiring, the new nets aside). No cell was added, removed,
resized or moved. The
logic nets that changed:

===================== =============================== =====================================
net (driver)          release 1.2                     release 1.3
===================== =============================== =====================================
``_04030_``           ``in_pair`` flop QN, into the   also into ``eco_busy`` and
(in_pair QN)          framing logic, the scan chain   ``eco_pair_kept``, no longer into
                      and the STATUS read term        ``rebuffer548``
                      (``rebuffer548``)
``eco_busy_n``        (none)                          ``~(in_pair | storing)`` into
                                                      ``rebuffer548``, the STATUS read term
``_06514_``           ``in_pair``, into an OR input   no longer into ``_22699_``
(``_22689_``)         of ``_22699_``, the framing
                      state's next value
``eco_pair_kept``     (none)                          ``in_pair & ~mark``, into that input
``_06523_``           the mark, into the other OR     also into ``eco_mark_n``,
(``_22698_``)         input of ``_22699_``            ``eco_pair_kept`` and
                                                      ``eco_beat_valid``, no longer into
                                                      ``_22699_``
``eco_mark_enabled``  (none)                          ``mark & enable``, into that input
                                                      and ``eco_start_n``
``_11866_``           start pulse ``~rst & mark``,    no longer into ``in_start``
(``_27764_``)         into ``in_start``, the drop
                      and flush term and the
                      ``beat_valid`` OR
``eco_start``         (none)                          ``~rst & mark & enable``, into
                                                      ``in_start``
``_11868_``           ``beat_valid``'s next value,    into the beat count's enable and
(``_27766_``)         also the beat count's enable    ``eco_beat_valid_n``
``eco_beat_valid``    (none)                          that value ANDed with
                                                      ``~(mark & ~enable)``, into
                                                      ``beat_valid``
``_20971_``           ID bit 0, from its TIELOx1      ID bit 0, from cluster 20's TIEHIx1
===================== =============================== =====================================

``net545`` (``rebuffer554``) is ``~enable``, which already reached the
framing logic, and ``net3186`` is ``~rst``. ``_22699_`` forms
``(in_pair | mark) & B & C``, where B and C hold the framing checks that are
true for every mark, so with ``in_pair & ~mark`` and ``mark & enable`` on its
OR inputs it gives the new framing state, and its late inputs on the path to
``s_axis_tready`` are untouched. The spares' former tie-low and output nets
are the rest of the 29. The spares used, as the metal stage lists them
(build/bma/metal/reports/spares_used.tsv), with the distance to the
farthest cell that each drives:

========== ================== ===================== ==========
cluster    spare              function              distance
========== ================== ===================== ==========
9          ``u_nand2_l``      ``busy``              0.97 um
9          ``u_inv_large_l``  ``busy_n``            10.04 um
9          ``u_inv_small_l``  ``mark_n``            1.46 um
9          ``u_nor2_l``       ``mark_enabled``      10.26 um
9          ``u_nor2_r``       ``pair_kept``         10.53 um
9          ``u_nand2_r``      ``start_n``           0.97 um
9          ``u_inv_large_r``  ``start``             6.43 um
9          ``u_inv_small_r``  ``beat_valid_n``      2.05 um
9          ``u_aoi21_l``      ``beat_valid``        8.53 um
20         ``u_tie_hi``       ID bit 0              9.56 um
========== ================== ===================== ==========

The top's reserve left is 3.61% of its cell area, with every logic cell
within 18.7 um of an unused spare; the tile's is unchanged. Cluster 9 keeps
its ties, buffers, one AOI21, both OAI21s and XOR2s and its flip-flops.

Of the hand-off views, the block's GDS, netlists, SPEF and Liberty change,
and its LEF does not. In the block's Liberty, ``s_axis_tready``'s
clock-to-output is 3.55 ps later at SS and 1.88 ps later at FF, from the
wiring of the moved inputs, and every other value moves by 0.1 ps or less
(``make compare-views-bma``). A first version of the change gated the
framing state's next value after ``_22699_``, on the path to
``s_axis_tready``; that added 47.5 ps to its clock-to-output and left the
stream outputs 14.3 ps short in the flat timing at SS.

Known limits and open items
---------------------------

* The flow's last timing now reads the parasitics before the constraints,
  as sign-off does, so the port budgets' reference register is picked on
  extracted arrivals. On release 1.2's layouts the block's worst slacks
  then agree with sign-off's within 3 ps at every corner, but the tile's
  worst setup, on its scan outputs, reads 13 to 21 ps worse than sign-off's
  (runs/correlation-2.rst), because the layout tool's timer takes the
  reference register's early clock arrival for an output's setup and
  sign-off's takes the late one. The post-route ECO stage, which built
  release 1.2's base, still reads the constraints first and repairs the
  block's hold to 18 ps; it changes only with the next base-layer revision.
* Block power is 87.82 mW at TT on the workload, 4.1% over release 1.1's
  84.34 mW. Each tile draws 2.33 mW against 2.10 mW, mostly in its clock
  tree (0.99 against 0.77 mW). On the same placement the tree step built
  126 more cells and 18 ps more insertion with the constraints' new
  transition limits than without them; the cause was not taken further.
* The SRAMs have a typical view only and no layout in the kit; the GDS holds
  them as empty cells.
* The sign-off DRC deck runs on a sample of windows of the block (250 of
  1,250), and the kit has no LVS deck, so the GDS is traced to the cells' pins.
* The sign-off's proof of the block's final netlist against the RTL is not
  full: in release 1.3, 224 of 14,895 compare points rest on 20,000 random
  cycles.
* A pair takes SCALE when its processing starts, so a SCALE write can apply
  to pairs that arrived before it (see Software). The next base-layer
  revision should capture SCALE with the pair when its first beat is taken
  and carry it with the bank. The sequencer's own copy of SCALE (``scale_q``
  in rtl/top/bma_sequencer.sv) does not help, because the output stage loads
  SCALE directly in the pair's start cycle and no output reads ``scale_q``.
  Synthesis removed it. Release 1.2's synthesized and final netlists hold 0
  of its 16 bits (no register named ``u_sequencer.scale_q``), and the
  synthesis register report lists all 16 as removed, unused. A pair's SCALE
  is held only by the 16 flip-flops of ``u_output.scale``, which both
  netlists keep.
* A zero correlation gives the phase 18,177, or +1.11 samples at SCALE =
  +512, with no flag (see Software). The next base-layer revision should
  flag it, or give a phase of 0 for a zero correlation. The output word has
  no free bit, so a flag needs a register bit or a change of the word.
