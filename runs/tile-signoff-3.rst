Tile, third whole sign-off: pin notches and one abstract
=========================================================

.. image:: tile-signoff-3.png
   :alt: The routed tile bma_tile, 48.87 x 112.59 um

Cause
-----

The block's first whole sign-off (top-signoff-1) found 928 router markers
where the top's wires and straps meet a tile. The block had been routed
against an abstract of the tile at bloat factor 2, while sign-off read the
tile's flow abstract at bloat factor 10, and even over the first abstract
OpenROAD's checker counted the tile's own wire behind an edge pin against
M4's end-of-line keep-out (top-route-2). On the previous tile layout the
new check ``scripts/checks/abstract_cover.py``, run against the abstract
described below, finds the tile's metal there::

    abstract_cover M4: 16354 shapes drawn, 475 rectangles in the abstract, 98 outside
      outside M4: 0.084 10.080 0.101 10.104
      outside M4: 0.084 13.728 0.300 13.752
    abstract_cover M5: 3306 shapes drawn, 77 rectangles in the abstract, 13 outside

The first is a via's enclosure 17 nm past the pin's inner end, the second
the tile's own wire running inward from the pin on its track. Of the tile's
236 M4 edge pins, its router had reached 138 by a via inside the pin, 22 by a
via whose M4 shape stood 17 to 89 nm past the pin, and 76 by an M4 wire of
the pin's own net running 1 to 44 um into the tile.

Fix
---

* The tile's floorplan keeps a notch around each signal pin free of its
  own metal on the pin's layer: 0.3 um from the edge by 0.15 um to each
  side on M4, 0.15 um all round the M5 centre pins. Routing blockages fill
  the notch but for the pin and a ring around it
  (flow/bma_tile/notches.tcl, flow/bma_tile/floorplan.tcl).
* flow/bma_tile/abstract.tcl writes the tile's one LEF: the writer's pins,
  and obstructions over the whole die on M1 to M5 but for the supply straps
  and the notches, 1, 1, 1, 239 and 58 rectangles a layer in place of about
  122,000. The top's router, the top's sign-off and the hand-off read it.

The first try gave the ring the minimum spacing, 0.024 um, and the router
stopped with 727 markers, since it keeps the wide spacing from a blockage::

    violation type: Metal Spacing
        srcs: net:scan_in[0] obstruction:
        bbox = (0.0000, 6.8880) - (0.0840, 6.9120) on Layer M4

and seven M5 shorts where pins escaped upward along the edge. With a ring
of 0.072 um the tile routes with no marker, and every pin is reached by a via
inside it.

Figures
-------

The check of the new abstract against the new GDS::

    abstract_cover M1: 200659 shapes drawn, 1 rectangles in the abstract, 0 outside
    abstract_cover M2: 96356 shapes drawn, 1 rectangles in the abstract, 0 outside
    abstract_cover M3: 47274 shapes drawn, 1 rectangles in the abstract, 0 outside
    abstract_cover M4: 16442 shapes drawn, 475 rectangles in the abstract, 0 outside
    abstract_cover M5: 3343 shapes drawn, 77 rectangles in the abstract, 0 outside
    abstract_cover bad copy without M4 obstructions: 16206 shapes outside, caught

The whole sign-off run (``signoff run signoff/bma_tile.toml``) ends::

    PASS  ir           2 of 2 items passed, 647 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bma_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

====================== ============== ==============
figure                 tile-signoff-2 tile-signoff-3
====================== ============== ==============
setup at SS (ps)       +28.3          +29.9
hold at FF (ps)        +12.2          +13.4
router markers         0              0
cell area (um2)        3,225.9        3,225.0
power (mW)             2.104          2.104
die area (um2)         5,502.3        5,502.3
====================== ============== ==============

The new run places 19,629 cells and 1,033 taps. Its static drop is 0.172%
on VDD and 0.190% on VSS, at TT over the tile's eight M5 strap pairs as
ideal sources, against the tile's 0.8% share.
