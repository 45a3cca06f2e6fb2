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

The macro is 494.48 x 241.38 um. Both streams (``s_axis_*``, ``m_axis_*``) are
on the west edge. ``clk``, ``pclk``, ``rst_n``, ``presetn``, the APB and the
scan pins are on the north edge, inside its west third. The macro routes
signals on M1 to M7, so the chip may route over it on M8 and above only where
the macro's own M8 and M9 straps leave room.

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
