Integration notes
=================

Sericite-BMA is delivered as one hard macro, ``bma``, with its hardened tile
``bma_tile`` inside. These notes give what the chip team needs to place it,
feed it and time it. Ports and registers are in the interface description,
and the floorplan description derives the sizes quoted here.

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
check's tolerance, except the setup arcs of ``rst_n`` and ``presetn``
(see Resets). The SDC files are the project's constraints written back by the
timing tool with the mode set, so the chip team needs none of the project's
scripts to read them.

The tile has one LEF abstract, the one that the block was routed against and
signed off with. It obstructs the tile's layers, M1 to M5, over the whole
tile but for the supply straps and a notch around each signal pin. The
block's abstract is the layout tool's own, with the shapes on M1 to M8
grown into obstructions and the M9 straps as supply pins. ``make signoff``
checks both against their GDS: size, every pin on its layer with its label,
and every drawn shape inside a pin or an obstruction. The SRAMs have a
typical view only, so every figure that depends on them carries a 10% derate
and is an estimate.

Outline and pins
----------------

The macro is 494.48 x 241.38 um. Both streams come in on the west edge on
M4. The clocks, resets, APB and scan pins are on the north edge on M5, close
to the north-west corner. VDD and VSS are the M9 straps described under
Power. The macro routes signals on M1 to M7, so the chip may route over it on
M8 and above only where the macro's own M8 and M9 straps leave room.

Positions are pin centres in um, measured along the edge from the macro's
south-west corner: x on the north edge and y on the west edge. A single pin
has its position under first bit. For a bus, first bit and last bit are the
positions of bit 0 and of the highest bit, and span gives the lowest and
highest position of any of its bits. The order column tells how the bits run
along the edge. With "to NW corner", bit 0 is the farthest from the
north-west corner and each following bit is closer to it, and "from NW
corner" is the reverse. A "mixed" bus has its bits in no order along the
edge.

============= ================== ===== ===== ========= ======== ================== ============
interface     port               side  layer first bit last bit span               order
============= ================== ===== ===== ========= ======== ================== ============
core          clk                north M5    22.716
core          rst_n              north M5    32.844

input stream  s_axis_tvalid      west  M4    148.140
input stream  s_axis_tready      west  M4    148.620
input stream  s_axis_tdata[63:0] west  M4    133.836   145.548  133.836 to 145.836 mixed
input stream  s_axis_tuser       west  M4    146.316
input stream  s_axis_tlast       west  M4    147.852

output stream m_axis_tvalid      west  M4    209.676
output stream m_axis_tready      west  M4    209.196
output stream m_axis_tdata[31:0] west  M4    219.180   222.444  211.116 to 226.380 mixed
output stream m_axis_tlast       west  M4    210.156

APB           pclk               north M5    27.084
APB           presetn            north M5    32.172
APB           apb_psel           north M5    26.988
APB           apb_penable        north M5    40.524
APB           apb_pwrite         north M5    26.604
APB           apb_paddr[11:0]    north M5    28.140    31.884   27.372 to 32.076   mixed
APB           apb_pwdata[31:0]   north M5    26.220    2.124    2.124 to 40.428    mixed
APB           apb_prdata[31:0]   north M5    24.780    22.764   22.188 to 29.292   mixed
APB           apb_pready         north M5    27.564
APB           apb_pslverr        north M5    26.796

test          scan_en            north M5    43.404
test          test_mode          north M5    24.972
test          scan_in[8:0]       north M5    43.308    2.028    2.028 to 43.308    to NW corner
test          scan_out[8:0]      north M5    42.540    37.644   37.644 to 42.540   to NW corner
============= ================== ===== ===== ========= ======== ================== ============

The pin placer put each bit near the logic that it serves, so most buses are
mixed, and the chip's routes must take each bit's position from the LEF
(build/bma/bma.lef) rather than from its bit number. For example,
``apb_pwdata[16]`` lies at x = 40.428, east of every other bit of its bus.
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
run             tile-signoff-3 top-signoff-3
=============== ============== ============== ==============

The runs count each tile at the 2.10 mW of its own run and each SRAM at
6.99 mW (4 mW on top of its Liberty power), at TT on the workload. The block
draws 84.4 mW in all.

Clock
-----

``clk`` reaches every flip-flop of the block through the macro's own trunk and
the tiles' trees. The beamformer and the scan converter trade data with the
macro from their own trees, so the chip must balance its ``clk`` tree to the
macro's register clock arrival. The table gives it from the ``clk`` pin, over
all 70,993 flip-flops of the block, tiles included, on the routed and
extracted layout (``make signoff-timing-bma`` on the layout of
top-signoff-3). Arrival is the middle of the early and late arrival; the
latest late arrival is the insertion delay, which the requirement limits to
595 ps at SS.

============ ======== ====== ====== ====== ========= ======
corner       earliest mean   latest skew   insertion limit
============ ======== ====== ====== ====== ========= ======
SS           456.3    465.7  478.5  22.3   537.7     595
FF           289.9    299.8  320.1  30.2   360.2
============ ======== ====== ====== ====== ========= ======

The chip's tree should deliver ``clk`` to the registers that talk to the
macro at the mean, 465.7 ps after its own ``clk`` pin at SS and 299.8 ps at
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
with no hold check. A Liberty view cannot carry that exception, so the
block's views give ``rst_n`` and ``presetn`` an ordinary setup arc that also
counts the clock latency of that flip-flop (409 ps more than the bound at SS
for ``rst_n``, 19 ps for ``presetn``). The chip should time both resets as
asynchronous inputs by the one-period bound.

Routing over the macro
----------------------

The macro routes signals on M1 to M7 and carries its supply on M5 to M9. The
chip may route over it on M8 and M9 only between the macro's own straps,
which the abstract gives as drawn. Every signal pin sits on the die edge,
0.084 um deep and one track wide, on M4 on the west edge and on M5 on the
north edge, two tracks from its neighbours, and is reached from outside the
die.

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

Known limits and open items
---------------------------

* The block's abstract has the layout tool's own obstructions, about 167,000
  rectangles grown from the drawn shapes, and no keep-out behind its pins: the
  block's own wires may run on the pin's layer close behind a pin, which a
  chip router can count against the end-of-line keep-out of its wire on the
  pin. The tile's abstract has such keep-outs; the block's pins stand two
  tracks apart, too close for the tile's scheme.
* The pins of the data and address buses are in no bit order along the edge.
* The SRAMs have a typical view only and no layout in the kit; the GDS holds
  them as empty cells.
* The sign-off DRC deck runs on a sample of windows of the block (250 of
  1,250), and the kit has no LVS deck, so the GDS is traced to the cells' pins.
