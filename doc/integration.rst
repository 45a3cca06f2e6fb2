Integration notes
=================

Sericite-BMA is delivered as one hard macro, ``bma``, with its hardened tile
``bma_tile`` inside. These notes give what the chip team needs to place it,
feed it and time it. Ports and registers are in the interface description,
and the floorplan description derives the sizes quoted here.

Views
-----

``make`` builds every view from the repository. None of them is committed.

================= ============================================================
view              file
================= ============================================================
GDS               build/bma/final.gds (tiles and SRAMs merged in)
LEF abstract      build/bma/bma.lef
Liberty           build/bma/bma_slow.lib (SS, 0.63 V, 100 C),
                  build/bma/bma_fast.lib (FF)
netlist           build/bma/bma.v and build/bma_tile/bma_tile.v
parasitics        build/bma/bma.spef, build/bma_tile/bma_tile_*.spef
constraints       constraints/bma.sdc (modes func and shift)
================= ============================================================

The tile's own views (build/bma_tile/bma_tile.lef, final.gds,
bma_tile_{slow,typical,fast}.lib) are delivered as well, for flat timing.
The tile has one LEF abstract, the one that the block was routed against and
signed off with. It obstructs the tile's layers, M1 to M5, over the whole
tile but for the supply straps and a notch around each signal pin, and it
is checked against the tile's GDS in ``make signoff``.
The SRAMs have a typical view only, so every figure that depends on them
carries a 10% derate and is an estimate.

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

VDD and VSS come in on the macro's M9 straps. The macro was analysed with
feed points on a 50 um grid over its whole area, offset half a pitch from the
corner, each on the nearest strap of its net (signoff/bma_power.toml lists
them), and the chip's bumps or its own grid must feed it at least as
densely. The static drop limits are 2.2% of the supply for the top level and
0.8% inside each tile, which together stay within the chip's 3% for the
block.

Clock
-----

``clk`` reaches every flip-flop of the block through the macro's own trunk and
the tiles' trees. The beamformer and the scan converter trade data with the
macro from their own trees, so the chip must balance its ``clk`` tree to the
macro's insertion delay, which is at most 595 ps at SS from the ``clk`` pin.
The stream port budgets (424 ps in, 376 ps out) count from the macro's mean
register clock arrival, which the Liberty view includes.

``pclk`` is asynchronous to ``clk``. The APB budgets are 2.5 ns each way.

Test
----

Scan has nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk``, through
all 16 tiles and the top's own flip-flops, and ``scan_in[8]`` to
``scan_out[8]`` on ``pclk``. In shift mode ``scan_en`` and ``test_mode`` are 1
and both clocks run at 100 MHz. ``test_mode`` bypasses both reset
synchronizers and opens every clock gate.
