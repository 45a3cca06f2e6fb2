Tile sign-off, second whole run: SIGNOFF PASS
=============================================

The tile as routed with its chain outputs loaded for the east turn (24 fF,
commit 069d84b) was signed off whole with
``signoff run signoff/bma_tile.toml -j 6 --record`` at commit 4b46755, with
the bench of commit 92a0b28 and its later lane case. The run took 11 minutes
and ended::

    SIGNOFF PASS bma_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The four checks that failed in the first whole run (tile-signoff-1) pass:

=========== ============================================================
check       what changed
=========== ============================================================
structure   the lockup latches are listed under ``[[allow]]``
gatesim     the top's simulation checks wait for the first reset, so a
            random start state no longer trips them at time 0
mutants     the lane case makes each lane and window slot of every tile
            the winner somewhere; the tile's own draw is caught
record      this run wrote the tile's figures to runs/signoff.csv
=========== ============================================================

Figures of the run: setup slack +28.3 ps at SS, hold slack +12.2 ps at FF,
17,273 synthesized cells, 3,226 um2 of cells in a 5,209 um2 core, 88,961 um
of wire, 2.10 mW at TT on the workload, 854 cycles per line pair.

The DRC deck sees only the window of the die that the run samples, and
asap7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins without extracting devices. Flat timing with the top is a separate
check (scripts/checks/).
