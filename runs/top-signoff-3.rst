Top, third whole sign-off: LVT hold cells
=========================================

.. image:: top-signoff-3.png
   :alt: The routed top bma of this run; the tiles show as their abstract, obstructed on M1 to M5

Cause
-----

The block passed its second whole run (top-signoff-2) with 7.8 ps of setup
at SS, on a stream input padded for hold by five RVT delay cells. Hold is
padded at FF and paid for in setup at SS, and an RVT delay cell falls to
0.45 to 0.51 of its SS delay at FF where the LVT one falls to 0.48 to 0.56
(Liberty tables, 20 to 40 ps slews).

Fix
---

The top's hold repair may use the LVT HB cells only, and no RVT buffer
(flow/top/settings.tcl, ``hold_cells`` and ``hold_barred``). The top was
built again from the repair stage; the tile is unchanged.

Report
------

``signoff run signoff/bma.toml -j 6 --record``, 46.6 minutes::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed, 467 s
    PASS  ir           2 of 2 items passed, 886 s
    SIGNOFF PASS bma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote the block's rows into runs/signoff.csv again.

============================== ================ ================
figure                         top-signoff-2    top-signoff-3
============================== ================ ================
verdict                        PASS             PASS
setup at SS (ps)               +7.8             +16.7
hold at FF (ps)                +10.3            +10.5
worst setup path               s_axis_tdata[51] m_axis_tready to
                               to its register  u_output.count[0]
router markers, whole die      0                0
IR drop VDD / VSS (%)          2.084 / 1.800    2.084 / 1.800
power (mW)                     84.40            84.43
placed cells, top              22,770           22,760
cell area, top (um2)           3,321.6          3,343.3
flow setup at SS (ps)          +9.5             +19.6
flat setup at SS (ps)          +20.2            +35.0
flat hold at FF (ps)           +11.6            +11.8
============================== ================ ================

The flat timing (``make signoff-timing-bma``) on this layout meets every
hop, the worst +134.6 ps of setup (tile 8 to tile 9) and +88.3 ps of hold
(tile 1 to the top); insertion is 537.7 ps at SS and skew 22.3 ps at SS and
30.2 ps at FF, and each tile's port registers lie within 4.3 ps of its mean.
The project's own checks (scan shift, SLVT share, floorplan, feed points,
abstracts, models, pin table, self-tests) pass on it.

Open and unchecked
------------------

The DRC deck ran on a sample of the die's windows, as in the previous runs.
The worst hold at FF, +10.5 ps, is at the SRAMs' write data inputs, whose
timing rests on the typical-only SRAM view.
