RTL freeze
==========

The RTL is frozen as it stands at commit d0fda93, the last change under
rtl/. From here on a change to the function is an ECO: the frozen RTL and
scripts stay as they are, and the change is a patch that the make flow
applies to a copy, with its own sign-off configuration.

The freeze rests on these runs of the frozen RTL:

============================== ================================================
run                            result
============================== ================================================
bench, twelve runs             all pass, 854 cycles per line pair
coverage                       99.8% of lines, 99.2% of branches
mutants                        26 of 30, and 17 of 20 in control logic
tile sign-off, whole           SIGNOFF PASS (tile-signoff-2)
block, first whole sign-off    every functional and timing check passes;
                               structure and crossings pass with the entries
                               added since (run alone); routing and the
                               record are open
flat timing, SS and FF         setup +54.9 ps, hold +3.2 ps, every hop met
scan shift, four-state reset   nine chains shift, no control output unknown
============================== ================================================

The utilization targets (58% in the tiles and 53% in the top's logic at the
start of placement) give this outline, for the specification's limits:

========== ==============================
outline    size
========== ==============================
block      494.48 x 241.38 um, 119,357 um2
tile       48.87 x 112.59 um, 5,502 um2
========== ==============================
