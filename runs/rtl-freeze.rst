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

Change for release 1.2
----------------------

The RTL changed after the freeze at d0fda93 for release 1.2, in two ways.
The version byte of ID (bits 15 to 8) now comes from eight kit tie cells,
one per bit, so a metal change can flip any of them, and ID reads 0x424D0224
(version 0x02). Both levels also hold an ECO reserve of spare cells,
instantiated in the RTL through common cell wrappers so that the spare cells
of the netlists and the RTL agree: 17 clusters of 22 cells in each tile and
52 in the top, every input held low and every output open. The counts are
those of the floorplans' grids (the floorplan description, ECO reserve).

Synthesis keeps the ties and the spares under dont_touch, which also keeps
the ties' values out of the ID read logic. The spare flops stay plain and are
left out of the scan swap and the chain checks by their ``u_spares.`` prefix.
The floorplan ties every spare input to its cluster's tie-low again, where
synthesis had given some their own tie cells, and marks the spares and
their tie nets do-not-touch, since placement repair would otherwise remove
the spare buffers, tie each input apart and swap the spare flops' Vt.

These runs were made on the changed RTL, with 15 tile and 20 top clusters,
before the grids set the counts:

=================================== ==============================================
run                                 result
=================================== ==============================================
bench, both levels (design, bench)  all pass, 854 cycles per line pair
coverage, block                     99.8% of lines, 99.2% of branches
mutants, block                      26 of 30, and 17 of 20 in control logic
tile equivalence, placed netlist    EQUIVALENT, exit 0
early sign-off, both levels         pass, on the placed tile and the
                                    synthesized top
version check, synthesized top      each tie reaches its ``ack_rdata`` flop; ID
                                    reads 424D0224, and 424D0624 with the tie
                                    of bit 2 swapped
four-state reset (RTL)              pass, ID read after reset
=================================== ==============================================

With the final counts, the whole sign-off of both levels and every project
check ran in the release 1.2 run (runs/release-1.2.rst).

The netlist of the changed RTL came out a little larger, and the tile's
floorplan, which sized the outline afresh from each netlist at 58%, made the
tile one row taller (48.87 x 112.86 um) and with it the block. The outline
of this freeze is therefore now a setting of the tile's floorplan, a core of
46.71 x 111.51 um, and the start utilization is reported against it (58.1%
without the reserve, 58.9% with it).

The RTL is frozen again at commit 2a8bbef, the last change under rtl/.

Change for release 1.3
----------------------

Two faults of the top's control logic, found after release 1.2 was signed
off, changed the RTL again at commit 0be7aac. STATUS[0] read ``in_pair``
alone, so STATUS read 0 for about six cycles after a pair's last beat while
the pair was still being stored; it now reads ``in_pair | storing``. A beat
with TUSER inside a pair started a new pair even with CTRL.ENABLE cleared; a
mark now starts a pair only if ENABLE is set in the cycle it stands in the
input register, and otherwise drops the unfinished pair and makes the input
hunt. The version byte becomes 0x03. The tile's RTL did not change.

Release 1.3 makes these changes in metal only, on release 1.2's base layers,
so the new RTL is never placed. It is synthesized for the sign-off's proof of
the metal revision's netlist, and release 1.2's RTL is taken from the
history to rebuild the base (runs/release-1.3.rst). The RTL was written so
that the fix needs only spare cells: the beat count, ``last_expected``, the
drop and flush pulses and the stored beat's fields still follow every mark,
as the base's gates do, and only the framing state, ``in_start`` and
``beat_valid`` take ENABLE.

These runs were made on the changed RTL before the release run:

=================================== ==============================================
run                                 result
=================================== ==============================================
bench (lock, design, bench)         all twelve runs pass, with ``status_busy``
                                    and ``enable_mark`` after ``negscale`` and
                                    ``special``
coverage, block                     99.8% of lines, 99.25% of branches
mutants, block                      26 of 30, and 17 of 20 in control logic
fault tests                         both tests fail on release 1.2's RTL and
                                    pass on the new RTL
line mutants                        7 of 9 caught, 2 listed as equivalent at
                                    the ports
=================================== ==============================================

The RTL is frozen again at commit 0be7aac, the last change under rtl/.

Change for release 1.4
----------------------

Release 1.4 is a base-layer revision for power, and its one RTL change is a
clock gate in front of each SRAM macro (commit 4a6649f). The power record of
release 1.3 (runs/power-1.rst) found that the SRAM's view charges 1.345 pJ on
every clock edge whatever ``ce_in`` is, 2.86 mW for each of the six macros,
while ``ce_in`` is high in 19.7% of the workload's cycles at the coarse banks
and 40.3% at the fine banks. Each wrapper in rtl/common/bma_sram.sv now
clocks its macro through ``bma_clock_gate``, enabled by the registered
request ``enable_q`` that drives ``ce_in``, with ``test_mode`` as the test
enable. The record estimated 11.4 mW of saving.

The macro's own read data register now holds in the cycles without a
request, where the kit's model leaves it undefined. Nothing reads it then:
the wrapper's ``read_data`` register loads only two cycles after a read,
which is a clocked cycle. Every test that processes a pair reads the SRAMs
through this path, the ``workload`` test among them. No register of the RTL changes its next state,
and ``test_mode`` reaches the banks as a new input of ``bma_banks`` and
``bma_sram``. The macro is a black box to the equivalence check, so a proof
of release 1.3's RTL against the new one would compare the macro's clock pin
itself, which the change moves behind the gate; that proof was not run.

These runs were made on the changed RTL before the release run (sign-off
run ``ci14`` on the first layout of the new RTL):

=================================== ==============================================
run                                 result
=================================== ==============================================
equivalence, netlist against RTL    pass, 6 of 6 items
bench                               16 of 16 items pass
coverage, block                     pass, 3 of 3 items
gate-level simulation               24 of 24 items pass
mutants, block                      pass, 2 of 2 items
=================================== ==============================================

The tile's RTL did not change. The RTL is frozen again at commit 4a6649f,
the last change under rtl/.

Changes for release 1.5
-----------------------

Release 1.5 is a base-layer revision of the top for function. The tile's RTL
does not change, and neither do the files that the tile shares with the top
(``bma_pkg``, ``bma_clock_gate`` and the spare cells), so the tile's netlist
and layout stay release 1.4's. Each change below answers a finding.

.. list-table::
   :header-rows: 1
   :widths: 10 65 25

   * - commit
     - change
     - finding
   * - b924f7a
     - SCALE is taken in the cycle in which a pair's marked first beat
       stands in the input register (``in_first_beat``) and kept in a
       register of the pair's bank; the output takes the started bank's
       value at ``pair_start``. The sequencer's sample at processing start
       is gone.
     - design review R-19
   * - 866d9b5
     - The correlator flags a sum whose two parts are zero; the flag
       travels with the sum through the CORDIC and the output stages, the
       output takes ``phi = 0`` for it, and ZERO (0x01C) counts each such
       word as it enters the output buffer.
     - design review R-20
   * - a15ef04
     - ``bma_level_check`` folds each level's 16 results into the check
       words P and W and copies all six into L2P to L0W (0x020 to 0x034)
       after the pair's 16th level 0 result.
     - tile mutants 7 and 101, whose wrong level 2 and 1 results no port
       showed
   * - 9bed0db
     - Version ties at 0x05.
     - release 1.5's ID
   * - c47dfe6
     - Two run-time checks outside synthesis: a sum offered to a busy
       CORDIC, and the pair's first word in the last output stage before
       the error flag is final.
     - block mutants 5, 8 and 91

The new register groups (SCALE of each bank, the level words in three
groups, and ZERO) each sit behind a clock gate with test mode as its test
enable, so that they draw clock power only when they load: 321 registers and
six gates in all, 823 cells more than release 1.4's RTL at synthesis
(20,219 against 19,396).

The review of the new RTL (design review R-25 to R-29) found no fault in the
function and changed no RTL. The tile's RTL did not change. The RTL is
frozen again at commit c47dfe6, the last change under rtl/.

Release 2.0
-----------

Release 2.0 closes release 1.5's design at 833 ps, and the freeze opened for
timing only: an RTL change needed a path report that calls for it. None
did. On release 1.5's layouts timed at 833 ps the stream inputs, the
correlator's products and the tile's ``lane_first`` fan-out missed setup,
but synthesis and repair at the new period closed the last two, and the
delay line of the top's clock tree closed the first (design review R-33 and
R-38, runs/release-2.0.rst). The restructure of the output buffer's
``m_axis_tready`` logic was therefore not made, and the RTL stays frozen at
commit c47dfe6.

Change for release 2.1
----------------------

Two faults of the top's input framing, found after release 2.0 was signed
off (design review R-39 and R-40), change ``bma_axis_in`` and the register
file. ENABLE is caught in a flip-flop beside the input register, so a mark
is judged by ENABLE in its handshake cycle, as ``s_axis_tready`` already
judged it at a boundary. A mark that does not start its pair, because it
carries TLAST or was taken inside a pair with ENABLE clear, now drops its
own pair at beat 1: a second pulse, ``in_drop_mark``, adds to DROPPED and
sets ERROR.FRAMING beside the drop of the pair that the mark cuts. The
version ties become 0x06. The tile's RTL did not change, and its layout
stays release 2.0's.

=========== ==================================================== ==============
commit      change                                               finding
=========== ==================================================== ==============
6b0d226     ``stream_enable`` beside the input register;         R-39, R-40
            ``pair_start`` and ``mark_drop`` from it and the
            mark's TLAST; ``in_drop_mark`` to the register file
e8053f6     Version ties at 0x06.                                release 2.1's
                                                                 ID
=========== ==================================================== ==============

The change adds two flip-flops to the top. The runs on the changed RTL are
in the test plan (Release 2.1 bench changes) and in runs/release-2.1.rst. The
RTL is frozen again at commit e8053f6, the last change under rtl/.
