Tile clock tree and routing, first runs
=======================================

.. image:: tile-cts-route-1.png
   :alt: The routed tile bma_tile, 48.87 x 112.59 um, west edge on the left

The tile ``bma_tile`` (LANES = 36) was taken from the placed database through
clock tree, repair at the slow and fast corners, global and detailed routing
on M2 to M5, fill and extraction (``make views-tile``). The first tries ran
the same commands from scratch scripts, and three of their results changed
the flow before the stages were written.

Insertion delay
---------------

The first tree, built of the library's own choice of RVT buffers, reached the
flip-flops at 220 to 227 ps at SS, and 238 ps late with the 5% derate, over
the tile's 220 ps share of the block's insertion budget. The tree is now
built of LVT buffers (BUFx4 to BUFx24) with a skew limit of 20 ps, and its
depth fell from six levels to five. The latest late arrival is 189 ps at SS
on extracted wires.

Scan outputs
------------

With that tree every scan output missed setup at SS::

    scan_lockup_3/CLK (DLLx1_ASAP7_75t_R)    237.4 clock arrival (fall)
    scan_lockup_3/Q                           75.6
    output210/Y (BUFx3_ASAP7_75t_L)           25.1
    scan_out[3]                              -39.2 slack (VIOLATED)

The scan hop gives the launching latch 100 ps from the falling edge, at the
mean clock arrival. The latch took 75 ps and the port buffer 25, and the
latch sat at the end of the tree like every flip-flop, so nothing was left.
An LVT DLLx2 (59 ps) brought the miss to -10 ps. Each lockup latch is now
also moved from its leaf buffer to the net that feeds that buffer, so that
it is clocked 19 to 29 ps ahead of the mean at SS. The worst scan output now
meets setup by 18.6 ps, and the latches stay within sign-off's 47 ps of the
mean. The hop registers themselves were not moved.

Centre pins
-----------

Detailed routing ended with 9 markers, three on each of the ``scan_en``,
``clk`` and ``test_mode`` pins on M5::

    violation type: Width Table       net:clk  (24.411, 56.055) - (24.459, 56.535) M5
    violation type: RightWayOnGridOnly net:clk
    violation type: Min Area           net:clk

The pins were 48 nm wide, which M5's width table does not allow, and stood
off the M5 tracks. The floorplan now draws each of them one track wide
(24 nm) and centres it on the nearest M5 track, which it reads from the
database. The router then ended with no marker.

Figures
-------

Timing is at SS for setup and at FF for hold, in ps. The first row is the
first tree before repair, the second the same tree with the LVT DLLx2 after
repair and before routing, and the last the final database on extracted
wires.

======================== ======= ===== ====== ======== ======== ========== =======
stage                    WNS     TNS   hold   overflow markers  area um2   cells
======================== ======= ===== ====== ======== ======== ========== =======
placement (ideal clock)  0       0     -79.2  \-       \-       3,107      19,331
RVT tree, no repair      -39.2   -295  -105.3 \-       \-       3,163      19,629
LVT tree, repaired       -10.2   -61.5 15.0   0        9        3,232      20,322
final, extracted         +18.6   0     +13.2  0        0        3,220      20,267
======================== ======= ===== ====== ======== ======== ========== =======

Cells count every instance but the fillers, and the area is theirs, taps
included. Without the taps the final cells fill 61.2% of the core. The hold padding took 595
delay cells after the tree and 105 more on the global routes. No SLVT cell is
used.

The clock of the final database, with the port drivers of the constraints:

========================================== ======= ======= =======
figure                                     SS      TT      FF
========================================== ======= ======= =======
mean register arrival (ps)                 167.0   \-      98.4
latest late arrival, insertion (ps)        189.3   \-      111.4
skew between registers (ps)                12.4    9.1     10.0
hop registers off the mean, worst (ps)     7.5     4.5     3.2
lockup latches off the mean (ps)           -29/-19 -23/-16 -19/-14
largest clock pin slew (ps)                47.0    34.3    30.1
========================================== ======= ======= =======

The TT column and the slews come from the view sessions, which leave the
port drivers out and so read the arrivals some 15 ps earlier.

Run times on 8 threads: tree 3.6 s, repair 9.4 s, routing 6.0 s, fill and
extraction 2.5 s, GDS 2.9 s, three views 6.7 s.

Open and unchecked
------------------

The slow and fast corners are timed side by side in one session. There the
fast RVT XOR2 and XNOR2 cells lack an arc group of the slow ones, and the
timer passes that arc by (STA-1122), so hold through those cells at FF is
read by the slow cell's arcs. Sign-off, one corner a session, read hold at FF
0.7 ps worse than the flow.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics.

The first tries ran on estimated wires and were not extracted; their rows
are figures of the stage at which they stopped.
