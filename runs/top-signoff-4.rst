Top, fourth whole sign-off: pin plan and block abstract
=======================================================

.. image:: top-signoff-4.png
   :alt: The routed top bma of this run; the tiles show as their abstract, obstructed on M1 to M5

Cause
-----

The block's pins had been put by the pin placer without a plan: the buses lay
in no bit order, two tracks apart in narrow clusters, 0.084 um deep. Its LEF
was the layout tool's own, about 167,000 grown obstruction rectangles with
implant layers and no keep-out behind the pins.

Fix
---

The floorplan places every pin from an interface plan in the settings, in
bus order, five tracks (0.24 um) apart and 0.144 um deep, and frames a notch
around each pin with routing blockages (doc/floorplan.rst, Block pins). The
block writes its own LEF from the routed database (flow/top/abstract.tcl):
M1 to M7 obstructed whole but for the notches, the M8 straps as drawn and the
M9 straps as supply pins. The views step writes the reset arcs as the
constraints bound them. The top was built again from the floorplan with the
RTL unchanged at d0fda93. The tile was rebuilt too, and its LEF, final DEF
and netlist, and Liberty at SS, TT and FF came out identical to release 1.0
by sha256 (bma_tile.lef 797b82b9, bma_tile_slow.lib 33c396a2). Its GDS stage
found its inputs unchanged and did not run, so the tile's final.gds of this
run (d0eae097) is the one written before release 1.0; since a GDS carries the
date it was written, the release 1.1 run compared its new GDS with release
1.0's by content instead (runs/release-1.1.rst).

Report
------

``signoff run signoff/bma.toml -j 8`` (``make signoff-run-bma``), 32.3
minutes::

    slack  setup/func/SS  0.02844 ns, m_axis_tready to u_output.count[0]$_DFFE_PP_/D
    slack  hold/func/FF   0.001093 ns, m_axis_tready to u_output.count[1]$_DFFE_PP_/D
    routing  0 of 26429 signal nets open, 0 violations, 0 shorts
    ir     drop/VDD 2.0836 %, drop/VSS 1.801 %
    SIGNOFF FAIL bma (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check passed but the record: the wire length, 160,859 um, was 5% over
the 153,440 um in runs/signoff.csv, because the port registers now follow
the spread-out pins. ``signoff run signoff/bma.toml --only
routing,slack,power --record`` wrote the block's new figures into
runs/signoff.csv. A second whole run on the same layout, ``make
signoff-run-bma`` with ``-j 6`` (46.1 minutes), then gave::

    SIGNOFF PASS bma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================== ================ ================
figure                         top-signoff-3    top-signoff-4
============================== ================ ================
setup at SS (ps)               +16.7            +28.4
hold at FF (ps)                +10.5            +1.1
worst setup path               m_axis_tready to m_axis_tready to
                               u_output.count   u_output.count
hold path                      SRAM wd_in       m_axis_tready to
                                                u_output.count[1]
router markers, whole die      0                0
wire length (um)               153,440          160,859
IR drop VDD / VSS (%)          2.084 / 1.800    2.084 / 1.801
power (mW)                     84.43            84.34
placed cells, top              22,760           22,904
cell area, top (um2)           3,343.3          3,328.8
flow setup / hold (ps)         +19.6 / n/a      +27.8 / +7.2
flat setup / hold (ps)         +35.0 / +11.8    +11.4 / +10.1
abstract rectangles M1 to M8   166,664          277
============================== ================ ================

Port paths
----------

Worst slack of each interface's paths in the flat timing of the final
netlists (``make signoff-timing-bma``), against the budgets of the
constraints: the streams 424 ps in and 376 ps out, the APB 2.5 ns each way,
in ps, release 1.0 before the arrow::

    interface   SS setup          SS hold         FF setup          FF hold
    stream in     44.5 ->   55.0   95.4 ->  81.2   258.0 ->  268.3   25.5 -> 10.1
    stream out    35.0 ->   11.4   43.3 ->  55.4   265.7 ->  258.1   15.4 -> 21.1
    APB in      2058.1 -> 2073.1   39.5 ->  42.6  2267.4 -> 2277.3   15.4 -> 14.8
    APB out     1958.1 -> 2030.3  121.3 -> 123.2  2232.5 -> 2258.8   48.8 -> 53.3
    scan in     7653.0 -> 7650.8   83.3 ->  82.1  7805.9 -> 7807.5   23.9 -> 17.4  (shift)
    scan out    7499.5 -> 7472.9   62.3 ->  52.2  7725.4 -> 7705.2   17.4 -> 19.1  (shift)

Setup at SS moved from +16.7 to +28.4 ps on the same path, from
``m_axis_tready`` to the output stage's counter, now that the output stream's
pins stand together in order. Flat setup fell from +35.0 to +11.4 ps, on
``s_axis_tready``: its register, ``u_axis_in.u_pyramid.stored``, is clocked
at 540.1 ps at SS after extraction, where the flow's estimate put the latest
of the top's flip-flops at 483.9 ps. The same lateness at FF (359.6 ps at
``u_output.count[1]``, the flow's latest 325.4 ps) leaves the sign-off hold
at +1.1 ps.

Abstract and trial route
------------------------

``make abstract-bma`` writes 1 rectangle on each of M1 to M3, M6 and M7, 105
on M4, 107 on M5 and 60 on M8. ``make signoff-abstract-bma`` finds every
drawn shape of M1 to M8 inside a pin or an obstruction, 208 notches that
leave 0.072 um round their pins with no drawn metal in them, and catches a
GDS copy with a rectangle in the notch of ``apb_paddr[0]`` and a LEF copy
with that notch narrowed.

``make trial-route-bma`` builds a chip of the block alone from its LEF and
slow model, 20 um larger on every side, and routes each of its 208 signal
pins to a pin on the chip's edge::

    trial_pins 208    trial_nets 208    trial_reached 208    trial_markers 0

On the LEF of release 1.0 the same script left 2 metal spacing markers and
one pin not reached.

Open and unchecked
------------------

Hold at FF, +1.1 ps, has little margin; its cause, the top's register tree
after extraction against the flow's estimate, is not fixed in this run. The
DRC deck ran on a sample of the die's windows, as in the previous runs. The
SRAMs' timing rests on their typical-only view.
