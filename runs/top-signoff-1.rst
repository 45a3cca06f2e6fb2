Block sign-off, first whole run
===============================

The routed block of the first back-end run (``top-cts-route-1``, picture
there) was signed off whole once, with
``signoff run signoff/bma.toml -j 8``. It ran for about 45 minutes, the DRC
deck taking 28 of them, and its verdict is FAIL.

Verdicts
--------

=========== ======= =====================================================
check       verdict items, and what each needs
=========== ======= =====================================================
routing     FAIL    928 markers of sign-off's router check, every one
                    between a top-level wire or the grid and a tile's
                    obstruction: shorts (584 on M2 to M5, and 32 from VDD
                    straps to the obstruction on M5), end-of-line keep-out
                    on M4 (256), end-of-line spacing (15) and spacing
                    (73). Sign-off reads the tile's
                    flow abstract (bloat factor 10), while the block was
                    routed against its own abstract of the same tile
                    (bloat factor 2), so the router never saw these
                    obstructions. Either the block routes against the
                    abstract that sign-off reads, or sign-off is given the
                    one the block was made with, after showing that it is
                    true of the tile's layout.
structure   FAIL    17 inputs that nothing reads (``apb_penable``,
                    ``apb_pwdata[31:16]``); now listed with their reasons
crossings   FAIL    731 APB crossings with no entry; now listed by scheme.
                    Both pass when run alone on the same layout
                    (``--only structure,crossings``).
mutants     FAIL    only because the pending row for mutants had become
                    stale; the row is gone
levels      FAIL    the tile had no passing run of its own on this GDS;
                    tile-signoff-2 has since passed on it
record      ERROR   no row for the block in runs/signoff.csv
=========== ======= =====================================================

Lock, design, bench, coverage, gatesim, size, equiv, rtl, placement,
macros, grid, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals passed.

Figures
-------

============================== ==================
figure                         sign-off
============================== ==================
setup slack at SS              +62.1 ps
hold slack at FF               +14.1 ps
top clock latency at SS        483 ps
skew of the top's registers    16.5 ps
port skew                      6.0 ps
clock pin slew                 29.6 ps
static IR drop                 0.37%
power on the workload at TT    50.4 mW (42.0 in the SRAMs)
DRC deck markers               0 beyond the stock block's rules
placed cells, top level        22,349
wire length                    150,862 um
============================== ==================

Sign-off times the block with the tile's Liberty model, so paths inside the
tiles are not in its slack. The project's flat timing
(``make signoff-timing-bma``) reads setup +54.9 ps and hold +3.2 ps with
every tile's netlist and parasitics.

Open
----

The routing markers are open and listed in signoff/pending. No second whole
run of the block was made in this session.
