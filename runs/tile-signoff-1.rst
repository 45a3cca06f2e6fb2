Tile sign-off, first whole run
==============================

The routed tile of the first back-end run (picture in
``tile-cts-route-1.png``) was signed off whole once, with
``signoff run signoff/bma_tile.toml -j 8``, after a run of the checks slack,
electrical and clocks alone. The whole run took 10 minutes on 8 cores, and
its verdict is FAIL: every check of the layout passes, and the four that fail
are about the configuration, the RTL and the testbench.

Layout and timing
-----------------

Sign-off reads the layout a little better than the flow does:

========================== ============== ===============
figure                     flow           sign-off
========================== ============== ===============
setup slack at SS (ps)     18.6           41.1
hold slack at FF (ps)      13.2           12.5
hold slack at SS (ps)      45.4           44.8
mean clock arrival SS (ps) 167.0          165.9
skew (ps)                  12.4           33.2
port registers, worst (ps) 7.5 (hop regs) 28.7 (lockup)
clock pin slew at TT (ps)  34.3           33.9
static IR drop             \-             0.42% (VDD)
router markers             0              0
========================== ============== ===============

Sign-off counts the lockup latches among the port registers and the clock
sinks, at their falling-edge arrival. They are clocked ahead of the mean on
purpose (``tile-cts-route-1``), so its port skew and skew are theirs; the
limit is 47 ps. The stream, seed, result and reset hop registers lie within
7.5 ps of the mean.

The DRC deck ran on 36 of the die's 60 windows and found no marker outside
the nine rules that stock blocks break (12,023 such markers). LVS traced the
GDS to every pin, and every n-well reaches a tap.

Verdicts
--------

=========== ======= ====================================================
check       verdict items, and what each needs
=========== ======= ====================================================
structure   FAIL    ``scan_lockup_0`` to ``_7`` are latches that no
                    ``[[allow]] what = "latch"`` lists; the configuration
                    needs that entry, with the lockup reason
gatesim     FAIL    all 22 runs stop from the random start state of seed
                    2 at ``bma_banks.sv:239`` (``in_done while the input
                    holds no bank``) at time 0, on the synthesized and the
                    final netlist alike; the top's RTL or bench needs it
mutants     FAIL    25 of 30 caught, 83.3% against 85%; the bench needs
                    tests for the nine survivors listed in the report
record      ERROR   ``runs/signoff.csv`` has no row for ``bma_tile``; a run
                    with ``--record`` must add it
=========== ======= ====================================================

Lock, size, design, equiv, rtl, crossings, bench, coverage, placement, grid,
routing, parasitics, corners, slack, electrical, clocks, sdc, constrained,
exceptions, power, ir, drc and lvs pass. Frozen, macros, antenna, rebuilt,
levels, goals and faults had nothing to judge.

Figures of the run: 17,347 synthesized cells, 19,234 placed cells without
taps and fill (3,189 um2, 61.8% of the core with the taps), 88,879 um of
wire, 2.13 mW at TT on the workload.

Unchecked
---------

The DRC deck saw 36 of 60 windows. The lockup latches' lead on the mean is
within sign-off's bar but is not part of the plan's 10 ps budget, which names
only the hop registers. No flat timing with the top was run.
