Top routing, second run: pin copies in the tile's abstract
==========================================================

.. image:: top-route-2.png
   :alt: The routed top bma of the second run, with the M8 and M9 straps hidden

The first whole sign-off (``top-signoff-1``) found 928 markers of its router
check at the tiles, 256 of them end-of-line keep-out on M4 at the hop pins.
The router of the flow had counted none. We ran OpenROAD's checker, which
sign-off uses, on boxes of the routed top with the top's own abstract of the
tile, and it still gave 164 markers in the channel between tiles 15 and 16
alone::

    violation type: Lef58EolKeepOut
        srcs: net:_04350_ inst:g_tile\[15\].u_tile
        bbox = (100.2600, 12.0480) - (100.2600, 12.0480) on Layer M4

Cause
-----

The abstract writer repeats each pin's own shape as an obstruction. The
pin of ``scan_in[0]``, for example, is ``RECT 0 6.912 0.084 6.936`` on M4,
and the same rectangle stands again under OBS. A top wire that lands on the
pin then ends against an obstruction that covers its own end, which the
checker counts against M4's keep-out. Cutting the metal behind each pin out
of the obstructions instead made it worse (206 markers in the same box),
since the cuts made new line ends.

Fix
---

``flow/top/tile_abstract.tcl`` now drops every obstruction that repeats a
pin's shape (145 of them), and the top was built again from
the floorplan. The same box then gives 16 markers, and boxes over a north
channel and the east turn give 34 and 24. Those left lie where the tile's
own wire runs on behind its pin, an obstruction 0 to 17 nm past the pin's
inner end::

    violation type: Lef58EolKeepOut
        srcs: net:_04238_ inst:g_tile\[15\].u_tile
        bbox = (100.2430, 15.2160) - (100.2600, 15.2160) on Layer M4

Figures
-------

Setup at SS and hold at FF, in ps, on the extracted wires of the flow; the
sign-off column is its slack, electrical and clocks checks alone.

====================== ======= ======= ========
figure                 run 1   run 2   sign-off
====================== ======= ======= ========
setup WNS at SS        +56.0   +61.0   +68.4
TNS at SS              0       0       0
hold WNS at FF         +14.5   +15.2   +14.2
global route overflow  0       0       \-
router markers         0       0       \-
cells                  22,349  22,393  \-
cell area (um2)        3,266   3,276   \-
top registers' skew SS 14.0    14.9    17.6
mean arrival at SS     481.4   482.4   483.2
====================== ======= ======= ========

Hold repair added 897 buffers after the tree and 96 on the global routes.
The 1,540 hops within the rows are still one straight M4 wire each, and the
floorplan check passes on the routed top.

Open and unchecked
------------------

The markers behind the pins need the tile's own metal there to belong to
the pin in the abstract, or pins whose inner end is clear of other metal,
which is a matter of the tile's views or floorplan. The routing check was
not run whole on this layout: over the detailed abstract (122,000
obstructions) sign-off spent 41 minutes on one strip and was stopped, and a
bare check of the whole die did not end within 30 minutes. Only sample
boxes were counted.
