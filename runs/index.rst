Runs
====

One row for each run that decided something. Slack is the worst at the stage
reached: setup at SS and hold at FF, in ps. Area is the cell area without
fill. The record of each run is in this folder.

================================= =========== ====== ===== ====== ======== ===== ========= ============================
run                               stage       WNS    TNS   hold   overflow DRC   area um2  record
================================= =========== ====== ===== ====== ======== ===== ========= ============================
tile, 32 lanes, commit bbcd06b    placement   +8.3   0     n/a    n/a      n/a   2,905     sizing-lanes.rst
tile, 36 lanes, commit 45a2600    placement   +10.1  0     -79.2  n/a      n/a   3,107     sizing-lanes.rst
tile, first back end              routed      +18.6  0     +13.2  0        0     3,220     tile-cts-route-1.rst
tile, first whole sign-off        sign-off    +41.1  0     +12.5  0        0     3,189     tile-signoff-1.rst
tile, 24 fF chain outputs         routed      +24.9  0     +12.6  0        0     3,226     this table
top, first placement              placement   +41.9  0     n/a    n/a      n/a   3,126     top placement (flow/top)
tile, second whole sign-off       PASS        +28.3  0     +12.2  0        0     3,226     tile-signoff-2.rst
top, first back end               routed      +56.0  0     +14.5  0        0     3,266     top-cts-route-1.rst
top, first whole sign-off         sign-off    +62.1  0     +14.1  0        928   3,266     top-signoff-1.rst
top, flat with 16 tiles           routed      +54.9  0     +3.2   0        n/a   n/a       make signoff-timing-bma
tile, pin notches, 0.024 um ring  routing     n/a    n/a   n/a    0        727   n/a       tile-signoff-3.rst
tile, third whole sign-off        PASS        +29.9  0     +13.4  0        0     3,225     tile-signoff-3.rst
top, one abstract, inverter line  routed      +9.5   0     +11.6  0        0     3,322     top-signoff-2.rst
top, routing check, whole die     routing     n/a    n/a   n/a    n/a      0     n/a       top-signoff-2.rst
top, second whole sign-off        PASS        +7.8   0     +10.3  0        0     3,322     top-signoff-2.rst
top, flat on the signed-off DBs   routed      +20.2  0     +11.6  0        n/a   n/a       make signoff-timing-bma
top, LVT hold cells               routed      +19.6  0     +11.8  0        0     3,343     top-signoff-3.rst
top, third whole sign-off         PASS        +16.7  0     +10.5  0        0     3,343     top-signoff-3.rst
top, flat on the third layout     routed      +35.0  0     +11.8  0        n/a   n/a       make signoff-timing-bma
release 1.0, clean make signoff   PASS        +16.7  0     +10.5  0        0     3,343     release-1.0.rst
top, pin plan and abstract        routed      +27.8  0     +7.2   0        0     3,329     top-signoff-4.rst
top, fourth whole sign-off        FAIL        +28.4  0     +1.1   0        0     3,329     top-signoff-4.rst
top, flat on the fourth layout    routed      +11.4  0     +10.1  0        n/a   n/a       make signoff-timing-bma
top, fourth layout, second run    PASS        +28.4  0     +1.1   0        0     3,329     top-signoff-4.rst
release 1.1, clean make signoff   PASS        +28.4  0     +1.1   0        0     3,329     release-1.1.rst
correlation, release 1.1 DBs      routed      +28.9  0     +3.0   0        0     3,329     correlation-1.rst
ECO stage on release 1.1 DBs      routed      +20.4  0     +8.0   0        0     3,329     correlation-1.rst
tile, reserve, partial sign-off   partial     +27.3  0     +13.3  0        0     3,283     release-1.2.rst
top, reserve, partial sign-off    partial     +19.6  0     +7.8   0        0     3,469     release-1.2.rst
tile, reserve, whole sign-off     PASS        +27.3  0     +13.3  0        0     3,283     release-1.2.rst
top, flat on the reserve layout   routed      +29.5  0     +6.2   0        n/a   n/a       make signoff-timing-bma
release 1.2, clean make signoff   PASS        +19.6  0     +7.8   0        0     3,469     release-1.2.rst
correlation, release 1.2 DBs      routed      +19.5  0     +5.1   0        0     3,469     correlation-2.rst
metal, gate after the framing      sign-off    +19.6  0     +7.7   0        0     3,469     release-1.3.rst
metal, flat, gate after framing   routed      -14.3  0     n/a    0        n/a   n/a       release-1.3.rst
metal, gates on the OR inputs     partial     +19.6  0     +7.8   0        0     3,469     release-1.3.rst
release 1.3, clean make signoff   PASS        +19.6  0     +7.8   0        0     3,469     release-1.3.rst
tile, 37.5 ps leaf slew aim       sign-off    +41.1  0     +12.9  0        0     3,276     tile-clock-power-1.rst
top, SRAM clock gates, power      partial     +22.3  0     +3.8   0        n/a   3,461     release-1.4.rst
top, ECO pass at data pins        routed      +12.1  0     +5.1   0        n/a   n/a       release-1.4.rst
tile, 1.4 candidate, whole        PASS        +41.1  0     +12.9  0        0     3,276     release-1.4.rst
top, 1.4 candidate, whole         PASS        +37.8  0     +12.2  0        0     3,470     release-1.4.rst
top, flat on the 1.4 candidate    routed      +25.1  0     +12.0  0        n/a   n/a       make signoff-timing-bma
release 1.4, clean make signoff   PASS        +37.8  0     +12.2  0        0     3,470     release-1.4.rst
top 1.5, first layout, flow       routed      +1.1   0     +12.0  0        n/a   3,669     release-1.5.rst
top 1.5, aim and scan enable      partial     +23.3  0     +12.2  0        n/a   3,649     release-1.5.rst
top 1.5, version nets held        routed      +5.6   0     +12.1  0        n/a   3,673     release-1.5.rst
top 1.5, port registers at mean   partial     +14.4  0     +12.1  0        n/a   3,684     release-1.5.rst
tile, 1.5 candidate, whole        PASS        +41.1  0     +12.9  0        0     3,276     release-1.5.rst
top, 1.5 candidate, whole         FAIL        +14.4  0     +12.1  0        0     3,684     release-1.5.rst
top, 1.5 candidate, DRC and LVS   partial     n/a    n/a   n/a    n/a      0     3,684     release-1.5.rst
top, flat on the 1.5 candidate    routed      +32.4  0     +11.2  0        n/a   n/a       make signoff-timing-bma
tile 2.0, first layout at 833 ps  routed      +15.5  0     +13.2  0        0     3,322     release-2.0.rst
top 2.0, first layout, CKINVDCx20 routed      +1.1   0     -21.2  0        n/a   3,707     release-2.0.rst
top 2.0, BUFx24 delay line        routed      +35.6  0     +12.5  0        n/a   3,687     release-2.0.rst
tile 2.0, first whole sign-off    FAIL        +16.2  0     +13.2  0        0     3,322     release-2.0.rst
top 2.0, flat, 15 ps margin       routed      +9.4   0     +10.6  0        n/a   n/a       make signoff-timing-bma
tile 2.0, 34 ps leaf slew aim     routed      +21.5  0     +12.5  0        0     3,297     release-2.0.rst
top 2.0, 60 ps setup margin       routed      +59.5  0     +12.2  0        n/a   3,713     release-2.0.rst
tile, 2.0 candidate, whole        PASS        +21.7  0     +12.6  0        0     3,297     release-2.0.rst
top, 2.0 candidate, whole         FAIL        +59.9  0     +12.3  0        0     3,713     release-2.0.rst
top, flat on the 2.0 candidate    routed      +34.7  0     +12.2  0        n/a   n/a       make signoff-timing-bma
release 2.0, clean make signoff   PASS        +59.9  0     +12.3  0        0     3,713     release-2.0.rst
top 2.1, first layout              routed      +65.9  0     +12.2  0        n/a   3,740     release-2.1.rst
top 2.1, flat, port buffer slew   routed      +34.7  0     +12.1  0        n/a   n/a       make signoff-timing-bma
top 2.1, port buffers in slew     routed      +65.3  0     +12.1  0        n/a   3,702     release-2.1.rst
tile, 2.1 candidate, whole        PASS        +21.7  0     +12.6  0        0     3,297     release-2.1.rst
top, 2.1 candidate, whole         FAIL        +65.3  0     +12.1  0        0     3,702     release-2.1.rst
top, flat on the 2.1 candidate    routed      +34.7  0     +10.8  0        n/a   n/a       make signoff-timing-bma
release 2.1, clean make signoff   PASS        +65.3  0     +12.1  0        0     3,702     release-2.1.rst
================================= =========== ====== ===== ====== ======== ===== ========= ============================

Hold before the clock tree is read with ideal clocks and is not a closure
figure. The top's area counts its own cells, not the 22 macros. The DRC
column of the top's whole sign-off counts the router markers that sign-off's
own router check found (its DRC deck found none). The 1.5 candidate's whole
run of the top failed only DRC and LVS, on a GDS written before the last
layout; with the GDS written again both passed in a run of their own.
The 2.0 candidate's whole run of the top failed only the levels check: the
tile's GDS had been written again by the changed GDS merge script, from the
same layout, after the tile's own run, so no tile run had judged it. The tile's
whole run on that GDS passed, and the levels and power checks of the top
then passed in runs of their own.
