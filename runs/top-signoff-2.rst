Top, second whole sign-off: SIGNOFF PASS
========================================

.. image:: top-signoff-2.png
   :alt: The routed top bma of this run; the tiles show as their abstract, obstructed on M1 to M5

What changed since the first whole run
--------------------------------------

The first whole run (top-signoff-1) failed on 928 router markers between the
top's wires and straps and the tiles' obstructions, and its routing check
was only counted in sample boxes. Its power counted each tile at nothing,
and its IR drop fed the grid over all 123 M9 pin shapes as ideal sources.

* The tile has one abstract, true of its layout, and keeps its own metal
  out of a notch around each pin (tile-signoff-3). The top was built again
  from the floorplan on that abstract: global route without overflow, and
  no marker from the detailed router over the whole die.
* The top's delay line is 13 pairs of CKINVDCx20 (LVT) in place of 9 BUFx4,
  so that its flip-flops track the tiles' registers over the corners
  (doc/floorplan.rst, Clocking).
* The sign-off configuration names the tile's own run, whose 2.104 mW each
  tile then draws, and the chip's 50 feed points a net on the M9 straps
  (signoff/bma_power.toml).

Before the whole run, the routing check alone (``--only routing``) ran over
the whole die in 169 s and found nothing; it failed only on the pending row
that no longer applied, which was removed.

Report
------

``signoff run signoff/bma.toml -j 8 --record``, 2,037 s::

    PASS  routing      6 of 6 items passed, 320 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1931 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS bma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check wrote the block's rows into runs/signoff.csv.

Figures
-------

Slack is the sign-off's, with the tiles timed by their Liberty views.

============================== ================ ================
figure                         top-signoff-1    top-signoff-2
============================== ================ ================
verdict                        FAIL             PASS
router markers, whole die      not counted      0
setup at SS (ps)               +62.1            +7.8
hold at FF (ps)                +14.1            +10.3
hold at SS (ps)                +37.7            +28.3
port register skew, FF (ps)    not recorded     18.8 (of 47.1)
IR drop VDD (%)                0.338            2.084
IR drop VSS (%)                0.365            1.800
power (mW)                     50.4             84.4
placed cells, top              22,349           22,770
cell area, top (um2)           3,265.9          3,321.6
wire length (um)               150,862          153,423
============================== ================ ================

The IR drop now counts the tiles at their run's power and the SRAMs at
6.99 mW each (the limits' 4 mW on top of the Liberty's 2.99 mW), fed at the
chip's feed points. Both worst points lie at the SRAM block
(``u_banks.u_coarse0.u_macro`` on VDD, ``u_banks.u_fine_pre0.u_macro`` on
VSS), against the top's 2.2% share. With the tile's own 0.172% and 0.190%
(tile-signoff-3), the block drops 2.26% on VDD and 1.99% on VSS, within 3%.

Flat timing on the same databases (``make signoff-timing-bma``, the layout tool's
timer): setup +20.2 ps at SS, hold +11.6 ps at FF; the worst hop +137.2 ps
of setup (tile 8 to tile 9, the east turn) and +87.4 ps of hold (tile 1 to
the top); insertion 536.3 ps at SS; skew over all 70,993 flip-flops 22.1 ps
at SS and 30.0 ps at FF; each tile's port registers within 2.9 ps (SS) and
4.3 ps (FF) of its mean.

Where the setup margin went
---------------------------

The worst setup path is a stream input straight into its register::

    0.4240    0.9559 v input external delay
    0.0017    0.9577 v s_axis_tdata[51] (in)
    0.0292    0.9868 v input80/Y (HB1xp67_ASAP7_75t_R)
    0.0345    1.0213 v hold5298/Y (HB1xp67_ASAP7_75t_R)
    0.1088    1.1301 v hold3347/Y (HB4xp67_ASAP7_75t_R)
    0.1094    1.2395 v hold3348/Y (HB4xp67_ASAP7_75t_R)
    0.0601    1.2996 v hold3349/Y (HB2xp67_ASAP7_75t_R)
    ...
    0.0078   slack (MET)

The port budgets count from the block's mean register clock, which the
tiles' 67,000 registers set. With the old line the top's own flip-flops were
29 ps early at FF, which spared the input paths their hold padding and cost
the output paths theirs (flat hold +3.2 ps at an ``m_axis`` output). Now the
top's flip-flops meet the mean at every corner, so the inputs need the
padding, and the delay cells that give it at FF cost about twice as much at
SS. The flow's repair padded on global-route estimates, which put the top's
flip-flops 21.7 ps after the tiles at FF where extraction puts them 2.2 ps
after, so the inputs carry more padding than the extracted layout needs.

Open and unchecked
------------------

* The DRC deck ran on 250 of the die's 1,250 windows, and 210,048 markers in
  12 rules that stock blocks break too are not judged by the sign-off.
* The rtl check's proof is not full: 223 of 14,895 compare points rest on
  20,000 random cycles.
* The SRAMs have a typical view only, so paths that touch them and their
  power are estimates.
