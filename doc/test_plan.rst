Sericite-BMA test plan
======================

Sericite-BMA (``bma``) takes line pairs of beamformed I/Q on ``s_axis``,
matches 16 kernels a pair over three levels in a chain of 16 copies of the
tile ``bma_tile``, refines each fine result with the phase of a complex
correlation and returns 16 words a pair on ``m_axis``. Software sets it up
over APB. We verify the block at its ports against a bit-exact reference
model, in eighteen tests of one testbench that make up twelve named runs,
and the tile as the 16 instances inside those runs. The sign-off runs measure coverage and mutants
at both levels. The netlists and layouts are held by the project's own
checks in ``make signoff``, and each of those checks is shown to fail on a
bad input.

Reference model and cases
-------------------------

model/bma_model.py computes what doc/specification.rst defines, bit for
bit: the envelopes and the pyramid, the kernel starts, windows and SADs of
each tile and level, the seeds, the fine correlation, the CORDIC phase and
the scaled displacement, together with the framing rules of the input stream
and the counters and error bits they set. model/bma_signals.py makes the
synthetic lines (speckle moved by a displacement profile, ramps, flat and
constant lines), and model/gen_cases.py builds the cases from fixed seeds
and writes them to tests/cases. A case is five hex files, each with a
header line that names the generator.

================ ==============================================================
file             content
================ ==============================================================
NAME.beats.hex   one ``s_axis`` beat a line: TUSER, TLAST and the 64 data bits
NAME.words.hex   the expected ``m_axis`` words, 16 for each processed pair
NAME.info.hex    beats, words, SCALE, pairs dropped, pairs processed, ERROR,
                 words formed from a zero correlation (ZERO at the end)
NAME.levels.hex  the 48 level results of each processed pair (see Release 1.5
                 bench changes)
NAME.scales.hex  the SCALE that each processed pair's words were computed with
================ ==============================================================

The generator stops on a case that does not hold what it is built for. It
checks the intended number of drops, that no seed comes late anywhere in the
schedule, a phase-refined error below half a sample for the cases built from
a known motion (workload, framing, reset), and the goals in the last column
below.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 40 34

   * - case
     - pairs
     - SCALE
     - content
     - goal held by the generator
   * - workload
     - 10
     - 0x0200
     - Speckle pairs under strain or with a stiff inclusion, with
       attenuation and noise.
     - Phase-refined error.
   * - random
     - 8
     - 0x4D69
     - Eight motion shapes: linear, ripple, inclusion, large positive,
       large negative, step, wide band and clipped.
     -
   * - extreme
     - 4
     - 0x7FFF
     - Ramps and edges moved far, the pairs picked greedily from 77
       candidates so that each tile reaches both lag ends at each level.
     - Lags of -18 and +17 at each level and tile, ``disp`` saturated both
       ways, ``d`` from -126 to +119.
   * - negscale
     - 4
     - 0x8000
     - Two speckle pairs with Q of the other sign convention, two
       saturating pairs.
     - Saturation both ways, ``d`` from -126 to +119.
   * - special
     - 5
     - 0x4000
     - A flat pair, an all-zero pair, full-scale blocks and two saturating
       pairs. Each ``phi`` is odd, so each word rounds a tie.
     - A zero correlation, a tie won by lane 0, a correlation of 2^21,
       saturation, the ``d`` span.
   * - lanes
     - 62
     - 0x3A79
     - Textures moved by a swept shift, with a fine burst in each kernel
       moved by the tile's chosen lag.
     - Each lane of each tile wins level 0 in some pair. The sol beat lands
       in 25, 16 and 3 window slots of tiles 1, 2 and 3.
   * - framing
     - 11, 12 dropped
     - 0x0200
     - 37 garbage beats, then good pairs between ten framing faults
       (short pre line, short post line, TLAST missing on beat 256 or 512,
       extra TLAST, pair cut by TUSER, TUSER on beat 257, long line, a
       mark with TLAST, a pair cut by a mark with TLAST).
     - Twelve drops, ERROR.FRAMING set.
   * - reset
     - 6
     - 0xFE00
     - Speckle pairs with Q negated.
     - Phase-refined error.
   * - scale_queue
     - 4
     - 0x0200, 0x0200, 0xFE00, 0x0200
     - The specification's sign-convention line four times (post delayed
       by 10.25 samples, fs/4 carrier).
     - Pairs 0, 1 and 3 read 2,624 at tile 7, pair 2 reads 2,496.
   * - zero_corr
     - 5
     - 0x0200
     - An all-zero pair, speckle with tile 0's kernel zero, a ramp moved
       +100.3 (tile 15 at ``d = 66``), a ramp moved -130.2 (tile 0 at
       ``d = -100``), an ordinary speckle pair.
     - 19 zero correlations of both kinds, every one different from release
       1.4's word, none in the last pair.

Testbench
---------

tb/bma_tb.sv instantiates the block as ``dut`` with four bench modules, loads a
case, drives it and checks the ports. It reaches nothing inside the design,
which the sign-off's design check confirms.

===================== =========================================================
module                role
===================== =========================================================
bma_tb_source         ``s_axis`` source fed from a queue of beats, with idle
                      cycles and long idle runs at set rates
bma_tb_sink           ``m_axis`` sink with ready at a set rate, long low runs
                      or held low, and the word checks below
bma_tb_apb            APB master, one access at a time
bma_tb_reset_window   follows ``rst_n`` through a model of the two-flop
                      synchronizer, so that source and sink know in which
                      cycles the core is in reset
===================== =========================================================

``clk`` runs at the period that design.json gives the first clock, 0.833 ns,
because the sign-off adds that value to every run as plusarg ``period_ns``
(designs/bma_tile.json gives the tile's runs the same). A run started without
the plusarg takes the bench's own default of 0.941 ns, release 1.5's period.
``pclk`` runs at 5 ns, with a phase that follows the seed and is kept off the
``clk`` grid. Most runs release ``presetn`` at 31 ns and ``rst_n`` after 80
``clk`` cycles, at a random point within the cycle, then wait eight ``pclk``
cycles, write SCALE and set CTRL.ENABLE, reading each back.

The sink compares each word with the next one the case expects. With the
rounding constant of bma_output.sv taken out, for example, the workload run
reports the first word one unit low::

    BENCH ERROR at 1285877 ps, cycle 1366: pair 0 word 0: expected 8096049a, got 80960499 (disp 1178/1177, SAD 150/150, error 0/0, first 1/1)

The sink also requires bit 31 on the first word of each packet and TLAST on
the 16th, ``m_axis_tvalid`` low while the core is in reset and known outside
it, known data while valid, and a waiting word that does not change. A word
that comes when none is due is an error. The source requires
``s_axis_tready`` low in reset and known outside it, and measures stalls.
The APB master reports an access that waits more than 40 ``pclk`` cycles.
After the traffic most runs read PAIRS, DROPPED and ERROR against the case.

A run ends with ``BENCH PASS`` or ``BENCH FAIL``. It stops after ten errors,
or at its watchdog (30 to 100 us of simulated time). The RTL carries
assertions of its own, active in simulation from the first reset. They
require that a tile's result meets no result from downstream and carries no
error bit, that the input writes the memories only in a bank that it holds,
that the correlator overwrites no sum that waits for the CORDIC and offers
none to a busy CORDIC, that the first word of a pair reaches the last output
stage only once the error flag is final, and that the output buffer does not
overflow.

Runs
----

design.json names the twelve runs of the block, each a set of plusargs.
The sign-off takes twelve runs at most, so six runs go on with a second test
(plusarg ``then``), which starts from a core reset of its own. Every run
also reads the check words after each pair (see Release 1.5 bench changes).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - run
     - case
     - what it drives and checks
   * - ``+test=workload``
     - workload
     - Full input rate, ready high. STATUS 0 at the end. The first word
       comes 606 cycles after the first pair's last beat, and the first
       words of later pairs are 854 cycles apart. The cycles per pair over
       pairs 1 to 9 must stay within 900.
   * - ``+test=random +seed=1``
     - random
     - Input idle 6% with long idle runs, ready 47% with long low runs.
   * - ``+test=extreme +then=scale_queue``
     - extreme, scale_queue
     - Full rate, ready high, no word may carry the error flag. Then
       ``scale_queue`` (see Release 1.5 bench changes).
   * - ``+test=negscale +then=status_busy``
     - negscale, workload
     - Input idle 10%, ready 70%. The case's SCALE must be negative. Then
       ``status_busy`` (below).
   * - ``+test=special +then=enable_mark``
     - special, workload
     - Ready 85%. Then ``enable_mark`` (below).
   * - ``+test=lanes``
     - lanes
     - Full rate, ready high, and the pair timing of the workload run.
   * - ``+test=framing +then=enable_cut``
     - framing, workload
     - Input idle 5%, ready 70%. DROPPED and ERROR after the stream, then
       ERROR cleared bit by bit with writes of 1 while writes of 0 leave it.
       Then ``enable_cut`` (see Line mutants).
   * - ``+test=backpressure +then=enable_window``
     - workload
     - Ready held low: one pair fills the output buffer, two banks fill
       behind it and the input stalls for at least 2,000 cycles with 1,024
       to 1,536 beats taken. Then ready at 40% with long low runs, another
       stop, and three pairs behind a stopped receiver that is let go 59
       beats before the third pair ends. Then ``enable_window`` (see Release
       2.1 bench changes).
   * - ``+test=registers``
     - reset
     - Reset values, reserved bits, unmapped, unaligned and read-only
       accesses refused with PSLVERR, a pair with TLAST on beat 11, a pair
       mark inside a pair, 300 pair marks in a row (302 drops), STATUS with
       the output buffer full, ENABLE cleared inside a pair, and a core
       reset in each cycle of an APB access.
   * - ``+test=core_reset +then=zero_corr``
     - reset, zero_corr
     - Core resets of 64 to 200 cycles in the pre line, between the lines,
       in the post line, during processing and during output with words in
       the buffer. After each the registers read their reset values, no
       beat is taken before ENABLE, and the pairs are sent again. Then
       ``zero_corr`` (see Release 1.5 bench changes).
   * - ``+test=apb_reset``
     - reset
     - ``presetn`` pulses that cut writes and reads at 26 points during
       traffic, SCALE writes cut in each cycle, then traffic again. The
       counters and the stream are not disturbed.
   * - ``+test=both_reset +verilator+rand+reset+2 +verilator+seed+7 +then=mark_last``
     - reset, workload
     - Both resets at their minimum lengths from a random register state,
       and again in mid-traffic. An access in the first ``pclk`` cycle after
       ``rst_n`` rises ends with PSLVERR. Then ``mark_last`` (see Release
       2.1 bench changes).

designs/bma_tile.json names the same twelve runs on the same testbench, with
the block's RTL around the tile. The tile under test is
``dut.g_tile[0].u_tile``, and the sign-off finds and tests all 16 instances.

STATUS and pair marks
---------------------

Release 1.3 fixes two faults of the input control, and two tests hold the
fixed behaviour. Both run alone with ``+test=status_busy`` or
``+test=enable_mark`` and behind another test in the sign-off runs.

``status_busy`` requires that STATUS never reads 0 while a pair is in the
block, that is from the handshake of its first beat until its 16th word has
left ``m_axis``. In release 1.2 bit 0 fell when the last beat left the input
register, and STATUS read 0 for six ``clk`` cycles while the pair's coarse
levels were still written. A read samples STATUS in one ``clk`` cycle
somewhere inside the APB access, so the test has to move that cycle across
the window. It sends 40 pairs of the workload case (SCALE 0x0200, ready
high) and reads STATUS back to back for the whole run. The last beat of
each pair is held until the pair ahead has left ``m_axis``, so nothing else
is in the block when the pair ends. The bench then lets the beat go ``k``
cycles after a read has started, where ``k`` is the pair's number (0 to
39). Back-to-back reads start about six ``pclk`` cycles apart, 36 ``clk``
cycles at 833 ps (30 / 0.833), so over the run some read samples each cycle
after a last beat. The bench judges every read by what it saw at the ports
while the read lasted. A read that lay wholly inside a pair must not return
0, and one that lay wholly in an empty block must return 0. On release 1.2's
RTL, run at 941 ps with reads 32 cycles apart, the reads with ``k`` from 4 to
9 return 0, which is the whole window, and again from 36 on with the next
read::

    BENCH ERROR at 4133033 ps, cycle 4392: status_busy: STATUS reads 00000000 with a pair in the block, 2580 beats taken, 64 words out

``enable_mark`` cuts a pair with a pair mark while CTRL.ENABLE is clear.
Pair A of the workload case stops after 100 beats and ENABLE is cleared.
Pair B then follows with its mark and its other 511 beats back to back. The
mark must be taken, and both A and B dropped (DROPPED 2, ERROR.FRAMING set;
up to release 2.0 the mark was discarded and DROPPED read 1), and for the
next 3,000 cycles no beat may be taken and no word come out, with PAIRS at 0
and STATUS at 0. After ENABLE is set again the input hunts, taking and
discarding the rest of B, and pair C must come out with its 16 words,
leaving PAIRS at 1 and DROPPED at 2. The test then cuts pair E the
same way while pair D is processed in the other bank. E's bank must be free
again at once, so after ENABLE is set the 19 hunted beats and pair G must
be taken with ``s_axis_tready`` never low. On release 1.2's RTL the mark
starts pair B::

    BENCH ERROR at 360403 ps, cycle 383: enable_mark: beat 2 of pair B was taken with ENABLE clear, 0 cycles after its mark

Both tests mark their own errors with the test's name, so that a fault test
can tell them from any other failure. Together they add about 43 us of
simulated time and 3.5 s to the runs, which took 15.7 s in all against the
sign-off's limit of 40 s (figure ``rtl_simulation_s``).

With both tests in the runs, the block's sign-off checks of the bench,
coverage and mutants pass on release 1.3's RTL (``--only
lock,design,bench,coverage,mutants``): lines 99.80% (996 of 998), branches
99.25% (396 of 399), mutants 26 of 30 and 17 of 20 in control logic. The
survivors are the seven of top-signoff-2 below, the control ones now
numbered 92, 95 and 105. The same checks on release 1.4's RTL, with the
memories' clock gates and the testbench unchanged, gave the same figures
and the same seven survivors (the CI sign-off run of the block on that
RTL).

Fault tests
~~~~~~~~~~~

``make signoff-faults`` (flow/faults.mk and scripts/checks/fault_tests.py)
runs the tests of each fix on the release before it, and all of them on the
design as it stands, and writes one line a design and test to
build/checks/faults.txt.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - design
     - files
     - expected
   * - ``release12_rtl``
     - release 1.2's RTL, taken from the history (``BASE_RTL_DIR``), with
       ``status_busy`` and ``enable_mark``
     - fail
   * - ``release14_rtl``
     - release 1.4's RTL at the bench's version, with ``scale_queue`` and
       ``zero_corr`` (Release 1.5 bench changes)
     - fail
   * - ``release20_rtl``
     - release 2.0's RTL at the bench's version, with ``enable_mark``,
       ``enable_cut``, ``enable_window``, ``mark_last`` and ``framing``
       (Release 2.1 bench changes)
     - fail
   * - ``current_rtl``
     - the RTL as it stands (``TOP_RTL``)
     - pass
   * - ``current_netlist``
     - the final top netlist (``TOP_NETLIST``) and the tile's
       (``TILE_NETLIST``)
     - pass

The netlists run at gate level from an unknown state, with the kit's cell
models and those of tb/cells, and with ``scan_en``, ``test_mode`` and
``scan_in`` at 0. A failure counts as expected only where the run ends with
``BENCH FAIL`` and its first error is the test's own. A run that does not
start, crashes or stops at its watchdog fails the target, whatever was
expected. ``make signoff-selftest-faults`` shows this on the final top
netlist with its top module renamed, which the simulator cannot elaborate.

Release 1.3 also ran both tests on release 1.2's final netlist, which it
rebuilt as its base. Release 1.4 builds no such base, so release 1.2's
fault stands for it in RTL alone. In release 1.3's release run all eight
runs came out as expected, release 1.2's RTL and netlist failing and
release 1.3's passing (runs/release-1.3.rst). In the release 1.4
candidate's ``make signoff`` the six runs came out as expected:

=================================== ========= =====
design and test                     expected  seen
=================================== ========= =====
``release12_rtl/status_busy``       fail      fail
``release12_rtl/enable_mark``       fail      fail
``current_rtl/status_busy``         pass      pass
``current_rtl/enable_mark``         pass      pass
``current_netlist/status_busy``     pass      pass
``current_netlist/enable_mark``     pass      pass
=================================== ========= =====

The RTL runs take 1 to 2 s each. On four cores the gate-level
``status_busy`` took 2 min 43 s and ``enable_mark`` 22 s on release 1.2's
netlist. For release 2.1 the target runs 25 runs (the three earlier
releases' 9, and 8 tests each on the RTL and the final netlist), and on the
candidate layout all 25 came out as expected, in 18 minutes on a busy
machine, most of it in the gate-level runs.

Line mutants
~~~~~~~~~~~~

The sign-off draws its own mutants, which seldom land on the few lines that
release 1.3 changed, and simulates them without the RTL's assertions. ``make
signoff-line-mutants`` (scripts/checks/line_mutants.py) applies each mutant
of tests/cases/line_mutants.txt to a copy of the RTL and runs four tests on
it in the simulator, assertions included: ``status_busy``, ``enable_mark``,
``enable_cut``, ``enable_window`` and ``mark_last``. The unmutated copy
must pass all five. A mutant must make a run fail on the bench's checks, or, where its
entry gives an assertion's message under ``expect``, make a run fail with
that message. A mutant that no run can catch gives its reason under
``survives`` and must then pass every run, its assertions included. ``make
signoff-selftest-line-mutants`` runs three mutants that must each fail the
check: an equivalent one (``in_pair | storing`` written the other way
round), which survives, ``in_busy`` as ``in_pair`` alone with the first-word
assertion expected, which the bench catches on STATUS instead, and block
mutant 91 listed as a survivor, on which the busy-CORDIC assertion fails.
The whole target takes 30 to 45 s on four cores.

=============================== ========================================== ========================
mutant                          change                                     result
=============================== ========================================== ========================
pair_start_without_enable       ``pair_start`` without ``stream_enable``   enable_mark
pair_start_on_late_enable       ``pair_start`` on ``enable``, a cycle late enable_window
pair_start_on_mark_with_tlast   ``pair_start`` without ``~stream_last``    mark_last
enable_always_caught            ``stream_enable`` tied to 1                enable_mark
mark_drop_never                 ``mark_drop`` tied to 0                    enable_mark
one_drop_a_cycle                DROPPED counts at most one a cycle         enable_mark
framing_error_without_mark_drop ERROR.FRAMING not set by ``mark_drop``     mark_last
in_pair_kept_by_mark            ``in_pair_next`` without ``~beat_mark &``  enable_mark
busy_in_pair_only               ``in_busy`` is ``in_pair`` alone           status_busy
busy_storing_only               ``in_busy`` is ``storing`` alone           status_busy
status_bit_low                  STATUS bit 0 tied to 0                     status_busy
drop_on_start                   ``in_drop`` on ``pair_start & in_pair``    enable_mark
start_on_mark                   ``in_start`` on ``beat_mark``              enable_mark
flush_on_start                  ``flush`` on ``pair_start & in_pair``      enable_cut, banks' check
beat_valid_on_mark              ``beat_valid`` on ``beat_mark``            mark_last, banks' check
=============================== ========================================== ========================

``drop_on_start`` leaves the cut pair uncounted, so DROPPED reads 1 where
the mark's own drop and the cut pair make 2. ``start_on_mark`` keeps the cut
pair's bank held, so the input stalls for 670 cycles while pair D is
processed.

Five more entries hold the two margins of the output path that the
specification derives in its Schedule section. Block mutants 5 and 8 of
top-signoff-2 (see below) stand there as survivors, and three mutants reach
the conditions of the two assertions that guard the margins.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - mutant
     - change
     - result
   * - error_final_on_first_result
     - ``pair_error_final`` set by the pair's first result (block mutant 5)
     - survives
   * - correlation_valid_one_cycle
     - ``corr_valid`` falls after one cycle unless the sum is taken (block
       mutant 8)
     - survives
   * - error_final_never_set
     - ``pair_error_final`` never set
     - first-word assertion
   * - kernel_of_13_reads
     - ``LAST_WORD`` of 12, so a sum comes every 13 cycles
     - busy-CORDIC assertion
   * - take_on_busy_cordic
     - ``take`` with ``corr_ready`` inverted (block mutant 91)
     - busy-CORDIC assertion

With the flag never set, the first word waits in the last stage for good,
and both runs report it in every cycle from its arrival until the watchdog
ends them::

    ERROR: .../rtl/top/bma_output.sv:275: bma_output: first word before the error flag is final

With kernels of 13 reads each sum comes one cycle before the CORDIC is ready
again, and the words are wrong as well. Mutant 91 holds ``corr_valid`` for
one cycle after each load, so the busy-CORDIC assertion fires in every
kernel although the words are right. The sign-off's own mutant runs leave
the assertions out, so there it stays a survivor.

The check runs the simulator, while the sign-off builds the bench with
Verilator. So we also built each of the 15 copies that ``make
signoff-line-mutants`` leaves in build/checks/line_mutants with Verilator
5.046, as ``verilator --binary --timing --timescale 1ns/1ps -Wno-fatal
--top-module bma_tb -j 4 -f files.f`` on the copy's file list without its
plusarg line, and ran the binary from the project's root with
``+test=status_busy`` and with ``+test=enable_mark``, each followed by
``+period_ns=0.941``. A build took about 4.3 min on four cores. Every copy
gave the check's result: the unmutated copy and the four survivors passed
both tests, the seven caught mutants of release 1.3's lines failed the same
test, and the three expected ones failed both tests on their assertion.
That cross-check was made before ``enable_cut`` and ``enable_window`` joined
the check, so it covers the first two tests only, and the four survivors it
names include ``flush_on_start`` and ``beat_valid_on_mark``.
Verilator ends a run at the first failed assertion, so ``start_on_mark``
stops on ``in_start while the input holds a bank`` before the bench sees
its unknown data.

The two mutants ``flush_on_start`` and ``beat_valid_on_mark`` change
nothing at the ports, but each of them changes a memory pin:

* ``flush_on_start``: with ENABLE clear the cut pair's bank is given up in
  the cycle after the flush would have come, so a coarse word still in the
  pyramid reaches no memory, though its data reach the coarse memory's write
  data pins while the memory is idle. The pyramid keeps no other state from
  one line to the next, since a line's first beat restarts its filters.
* ``beat_valid_on_mark``: a mark that does not start its pair is written as
  beat 0 of a pre line in a bank that the input does not hold, which the
  next pair in that bank writes again, and in the pyramid a single beat
  gives no coarse write.

An equivalence check of the input path as one unit (bma_axis_in and
bma_banks, the six memories compared at their pins, from a reset) against a
synthesized netlist of each mutant finds exactly these differences, in
about 7 s each: the write data of a coarse memory for ``flush_on_start`` and
the write enable of a fine pre memory for ``beat_valid_on_mark``. The same
job proves the unmutated netlist in about 4 s. No proof at the pins can
hold. Each mutant can, however, make the banks' own check ``memory write
while the input holds no bank`` fail in RTL simulation, and two tests reach
that:

* ``enable_cut`` (after ``framing``): pair A's first 101 beats and pair B
  are queued back to back, and ENABLE is cleared while A streams. A coarse
  word is left in the pyramid when the cutting mark comes directly behind a
  beat whose index is a nonzero multiple of 4, or one idle cycle behind a
  multiple of 8, and with ``flush_on_start`` the pyramid offers it after the
  bank is given up. ``enable_mark`` holds pair A after 100 beats and clears
  ENABLE before B's mark, so there the pyramid has emptied.
* ``mark_last`` (after ``both_reset``): a mark with TLAST is taken while
  the input hunts, and with ``beat_valid_on_mark`` it is written as beat 0
  with no bank held. Up to release 2.0, ``enable_window`` reached the same
  write with a mark discarded as ENABLE fell, which the framing of release
  2.1 no longer has.

``make signoff-line-mutants`` on release 1.5's RTL: 12 mutants caught, 5 of
them by the RTL's checks as expected (``flush_on_start`` by ``enable_cut``,
``beat_valid_on_mark`` by ``enable_window``), the 2 listed survivors
(block mutants 5 and 8) passed every run, and the unmutated RTL passed, in
38 s on eight cores. On release 2.1's RTL, with the seven mutants of the
framing fixes and ``mark_last`` added: 18 mutants caught, 5 by the RTL's
checks as expected (``beat_valid_on_mark`` now by ``mark_last``), the 2
listed survivors passed every run, and the unmutated RTL passed.

Release 1.5 bench changes
-------------------------

Release 1.5 changes the function at four points, and the bench follows each
of them at the ports. A pair takes SCALE in the cycle of its first beat and
keeps it however long it waits in its bank. A zero correlation gives
``phi = 0`` and is counted in ZERO (0x01C). The top folds each level's 16
tile results into the check words L2P to L0W (0x020 to 0x034). ID reads
0x424D0524. The specification (Zero correlation, Displacement, Level
results) and the interface description (Registers, Where requests meet)
define all four, and the tests below were written from those sections.

The model writes two more files for each case and one more word of the
info file. The bench stops on a levels or scales file whose lines do not
match the pairs that the info file gives.

================ ==============================================================
file             content
================ ==============================================================
NAME.levels.hex  48 results ``r`` for each processed pair, six hex digits a
                 line: level 2 tiles 0 to 15, then level 1, then level 0
NAME.scales.hex  the SCALE that each processed pair takes, four hex digits
NAME.info.hex    word 6: the words of the case formed from a zero correlation
================ ==============================================================

Level check
~~~~~~~~~~~

Every pair whose 16th word has been taken from ``m_axis`` is checked at all
three levels, in every run. The sink queues the pair for a separate process
of the bench, which reads L2P to L0W and compares them with the P and W
that the bench folds from the pair's 48 results in the case, by the rule of
the specification (Level results). Where a level differs, the bench names the
pair and the level. If the difference in W is ``e x^(15-k)`` for the
difference ``e`` in P and some tile ``k``, it names the tile and prints the
result that the block must have held, and otherwise it reports more than
one tile. We corrupted three results of a scratch copy of
workload.levels.hex (not committed): a SAD of pair 3, a lane of pair 5, and
two level 0 results of pair 7. The expected values below are the corrupted
ones::

    BENCH ERROR at 4118033 ps, cycle 4376: level check of pair 3, level 1: tile 6 gives lane 18 SAD 131 error 0, expected lane 18 SAD 130 error 0 (L1P 0000414f, expected 0000414e, L1W 00031c83, expected 00031e83)
    BENCH ERROR at 5723033 ps, cycle 6082: level check of pair 5, level 2: tile 0 gives lane 17 SAD 460 error 0, expected lane 16 SAD 460 error 0 (L2P 000181fb, expected 0001c1fb, L2W 0010d25c, expected 0010d75c)
    BENCH ERROR at 7328033 ps, cycle 7787: level check of pair 7, level 0: more than one tile (L0P 0000c165, expected 0000c171, L0W 000ae94d, expected 000a6d4d)

The registers hold a pair from just before its last word until at least
584 cycles after that word has been taken from ``m_axis`` (interface
description, Registers). Six reads of six ``pclk`` cycles each take 180 ns,
about 216 ``clk`` cycles at 833 ps, and in the twelve runs of release 2.1's
bench the reads ended at most 270 cycles after the pair's last word (table
below, the simulator at 833 ps, seed 1). A check whose reads
end more than 584 cycles after the last word, or that a core reset reaches
before its reads end, fails as a bench error. A pair that a core reset cuts
before its 16th word is not complete and has no check. Both bench errors
were seen once, in scratch copies with the limit set to 150 cycles and with a
core reset right after the last word of zero_corr's pair 1::

    BENCH ERROR at 1703033 ps, cycle 1810: level check of pair 0: the reads ended 189 cycles after its last word, later than 150
    BENCH ERROR at 3153033 ps, cycle 3351: level check of pair 1: a core reset acted 4 cycles after its last word, before the reads

At the end each run prints the pairs it checked against the pairs that
left ``m_axis``, and fails where the two differ. The latest end of the
reads is longest in apb_reset, where they can wait behind an access that a
``presetn`` pulse cuts, and in status_busy, where they wait for a STATUS
read.

=================================== ============= ===================
run                                 pairs checked latest end of reads
=================================== ============= ===================
``workload``                        10            218 cycles
``random``                          8             218
``extreme``, ``scale_queue``        8             217
``negscale``, ``status_busy``       44            253
``special``, ``enable_mark``        8             218
``framing``, ``enable_cut``         12            218
``backpressure``, ``enable_window`` 24            218
``core_reset``, ``zero_corr``       9             218
``apb_reset``                       6             270
``both_reset``, ``mark_last``       4             217
``registers``                       8             218
``lanes``                           62            218
=================================== ============= ===================

ZERO and the register map
~~~~~~~~~~~~~~~~~~~~~~~~~

ZERO and the six check words read 0 after power-on and after every core
reset, wherever the bench reads the reset values. Each run that starts
from a core reset and sends a whole case reads ZERO at the end against
word 6 of its info file. That covers workload, random, extreme, negscale,
special, lanes, framing and scale_queue. backpressure reads ZERO only after
its three extra pairs, for which the bench adds its own count (as in
zero_corr below). A read before them moved their timing, so that the
second pair no longer started in the cycle in which the third was stored,
and bma_banks.sv lines 98 to 100 went uncovered. status_busy sends the
workload case four times and expects four times its count. In the registers run each of the seven new registers
refuses writes of 0 and ffffffff with PSLVERR and still reads 0, and
0x01D, 0x022, 0x02F and 0x035 are refused as unaligned. The unmapped list
takes 0x038, 0x03C and 0x044 in place of 0x01C, 0x020 and 0x024, so the
decoder is still checked just above the new registers.

New tests
~~~~~~~~~

Two tests follow existing runs with plusarg ``then``, so the sign-off keeps
its twelve runs. The two runs are renamed accordingly.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - run
     - case
     - what it drives and checks
   * - ``+test=extreme +then=scale_queue``
     - extreme, scale_queue
     - The receiver holds ``m_axis_tready`` low. Pair 0 goes into the
       output buffer and pairs 1 and 2 are stored behind it. SCALE is
       written from +512 to -512 after pair 1's first beat and before
       pair 2's is offered, then to +1000 and to +512 while both wait,
       with pair 3 offered and no beat taken. The receiver is then let go,
       and each word must show the SCALE of its pair's first beat: pair 1
       about 2,624 and pair 2 about 2,496.
   * - ``+test=core_reset +then=zero_corr``
     - reset, zero_corr
     - Five pairs, one at a time: all zero, a dark first kernel, a ramp
       moved 100.3 samples, one moved -130.2 samples, and an ordinary
       pair. ZERO is read after each pair's 16th word.

The words cannot tell zero_corr's count. The bench therefore forms ``C`` of
each tile from the pair's samples at ``d``, which it takes from the lanes
of the three levels, and counts the tiles where both parts are 0. It finds
16, 1, 1, 1 and 0 words, and it requires 16 for the all-zero pair and the
case's 19 in all, so ZERO must read 16, 17, 18, 19 and 19.

On release 1.4's RTL (``git show f85e09a:rtl``) both tests fail on their
own checks. Other errors come first there (refused reads of the check
words, and in zero_corr the 16 words of the all-zero pair) and fill the
error limit of ten, so we ran the two tests with the limit raised in a
scratch copy. In scale_queue only pair 2 is wrong, as 1.4 scales it with
the +512 that SCALE holds when it starts processing::

    BENCH ERROR at 3676017 ps, cycle 3906: pair 2 word 0: expected 808309bf, got 80830a41 (disp 2495/2625, SAD 131/131, error 0/0, first 1/1)

In zero_corr every zero word carries release 1.4's extra 284 units, and
ZERO, which 1.4 does not map, reads as a refused 0::

    BENCH ERROR at 1285877 ps, cycle 1366: pair 0 word 0: expected 80008200, got 8000831c (disp -32256/-31972, SAD 0/0, error 0/0, first 1/1)
    BENCH ERROR at 1733033 ps, cycle 1842: ZERO reads 00000000 after pair 0, expected 00000010

On the release 1.5 RTL all twelve runs pass, and so do scale_queue,
zero_corr, status_busy and enable_mark run alone. On release 1.4's RTL all
twelve fail, first on a refused read of L2P in eight runs, on the ID in
three and on extreme's word 15 of pair 0 (a zero correlation) in one.

The APB lock
~~~~~~~~~~~~

The level check reads while tests use the register port too, so every
access now takes one lock, granted in the order requested. A test keeps it
across an access and the reset that cuts it (the core resets of the
registers run, the ``presetn`` pulses of apb_reset and the access after
both resets), and the level check keeps it across its six reads. No reset
can then land on a level read, and no two accesses meet on the bus.

In status_busy a STATUS read marks its start once it holds the lock, and
the sweep waits for the level check of the pair ahead before it times the
next last beat from a read's start. The reads around each last beat still
follow each other without a gap. On release 1.2's RTL six reads in a row
find STATUS at 0 in the window after the last beat, for ``k`` from 5 to 10
where they were 4 to 9, and the reads from ``k`` = 36 on fail as before
(with the error limit raised in scratch copies of both benches). The shift
by one comes from the ``pclk`` phase of the read that the sweep now times
from, which follows the level check. On that RTL the run makes 1,186
STATUS reads instead of 1,149, and 1,183 instead of 1,144 lie wholly
inside a pair.

Build and run time
~~~~~~~~~~~~~~~~~~

The simulator copies a task's body into each place that calls it, and the
tests of a run went into one or two functions. With the new reads these
grew so large that the build took 10 to 17 minutes, nearly all of it in
the C++ compiler. Each test now runs in a process of its own (fork and
join), which becomes a function of its own, ``run_test`` has one caller,
and ``register_name`` reads a table. The bench builds in about a minute on
four cores, against about four minutes for release 1.4's. A wait on the
lock's turn doubled the run time, so the lock wakes its waiters with an
event. The sign-off's bench check passes with ``rtl_simulation_s`` at
14.7 s on a quiet machine and 18.5 s on a busy one, against its limit of
40 s, and the twelve runs take 8.8 s one after another on an idle machine.

On the release 1.5 RTL the block's sign-off checks of the bench, coverage
and mutants pass with these runs. Lines reach 99.81% (1,036 of 1,038) and
branches 99.27% (408 of 411), short of the same three points as in release
1.4 (Coverage and mutants, below), now at bma_banks.sv:99. Mutants are
caught 26 of 30 and 17 of 20 in control logic. The seven survivors make
the same changes as those of release 1.4 (Surviving mutants, below), now
numbered 5, 7, 8, 10, 92, 95 and 106.

At release 2.0's clock of 833 ps the same bench and RTL give the same
mutant figures and the same seven survivors. Lines reach 99.52% (1,033 of
1,038) and branches 98.78% (406 of 411): with ``pclk`` unchanged at 5 ns the
register accesses fall on other ``clk`` cycles, and the runs no longer reach
bma_banks.sv:98 to 100. Why the shorter period leaves them unreached was not
looked into, and the bench is locked.

Changed lines
~~~~~~~~~~~~~

Against release 1.4 (``git diff f85e09a -- tb``) these lines changed. All
others were added. Only the first and the last row change an expected
value, for the ID and for the addresses that are now mapped. The cases'
expected words change with the model where a correlation is zero.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - line in release 1.4
     - reason
   * - ``localparam logic [31:0] ID_VALUE = {16'h424D, 8'h03, 8'(bma_pkg::LANES)};``
     - Version 0x05, so ID reads 0x424D0524 (interface description,
       Registers).
   * - ``case (address)``, the seven lines from ``ID_ADDRESS: return "ID";``
       to ``DROPPED_ADDRESS: return "DROPPED";``, ``default: return
       $sformatf("address %03h", address);`` and ``endcase`` in
       ``register_name``
     - A table of 14 names replaces the case. With seven more names the
       simulator turned the case into a tree with a copy of the default at
       each leaf, in each of the 300 or so places that call the function.
   * - ``task automatic read_register(input logic [11:0] address, output
       logic [31:0] value);``
     - Argument ``held`` added, for a caller that holds the APB lock
       already (the level check and the STATUS sweep).
   * - ``read_register(STATUS_ADDRESS, value);`` in ``read_status_watched``
     - The read runs under the lock that the task takes before it marks
       the read's start.
   * - In ``run_test``: ``"workload": test_workload();``, ``"random":
       test_stream("random", 5 + int'(seed % 30), 4, 40 + int'(seed * 7 %
       55), 2);``, ``"extreme": begin``, ``"lanes": begin``, ``"negscale":
       begin``, the three ``end`` lines that close them, ``"special":
       test_stream("special", 0, 0, 85, 0);``, ``"framing":
       test_framing();``, ``"backpressure": test_backpressure();``,
       ``"core_reset": test_core_reset();``, ``"apb_reset":
       test_apb_reset();``, ``"both_reset": test_both_reset();``,
       ``"registers": test_registers();``, ``"status_busy":
       test_status_busy(first);`` and ``"enable_mark":
       test_enable_mark(first);``
     - Each call is wrapped in ``fork`` and ``join``, so that each test
       becomes a function of its own (Build and run time). The calls and
       their arguments are unchanged.
   * - ``run_test(test, 1'b1);``, ``if (then_test == "status_busy" ||
       then_test == "enable_mark") begin`` and ``run_test(then_test,
       1'b0);``
     - The tests of a run are queued and ``run_test`` is called in one
       place. scale_queue and zero_corr may follow another test too.
   * - In bma_tb_sink.sv, the four lines of ``report($sformatf({"pair %0d
       word %0d: expected %08h, got %08h ", "(disp %0d/%0d, SAD %0d/%0d,
       error %b/%b, first %b/%b)"}, ...));``
     - The simulator took the concatenated format for a number and printed
       a string of digits instead of the message. Two formats are now
       joined, with the same arguments.
   * - ``logic [11:0] unmapped [12] = '{12'h01C, 12'h020, 12'h024, 12'h040,
       12'h0FC, 12'h104, 12'h108, 12'h110, 12'h204,``
     - 0x01C, 0x020 and 0x024 are ZERO, L2P and L2W now, and are checked
       as read-only registers. 0x038, 0x03C and 0x044 take their places.

Release 2.1 bench changes
-------------------------

Release 2.1 changes two framing rules (interface description, Framing and
Where requests meet). ENABLE counts for a mark in the cycle of its
handshake, so a mark taken at a boundary always starts its pair, and a mark
that does not start its pair (it carries TLAST, or was taken inside a pair
with ENABLE clear) drops its own pair at beat 1, which DROPPED counts beside
the pair that it cuts. The bench checks both at the ports, and release 2.0's
RTL fails each test below on its own check.

The framing case gains a pair whose mark carries TLAST and a pair cut by
such a mark, so it holds 11 good pairs and 12 drops. ``enable_mark`` and
``enable_cut`` now expect DROPPED to count two where a cutting mark finds
ENABLE clear. ``enable_window`` is rewritten, and ``mark_last`` is new. It
follows ``both_reset``, so the sign-off keeps its twelve runs.

``enable_window`` first finds, at the ports, the ``clk`` cycle in which the
register file performs a CTRL write. The bench marks the ``pclk`` edge that
samples the write's setup phase, and the first ``clk`` edge after it ends
the access cycle. At an idle boundary ``s_axis_tready`` follows ENABLE from
the cycle after the write, so eight writes of 0 and 1 at random spacing give
the write's lag behind the access cycle, and any two that disagree fail the
test (2 cycles in every write, at every seed tried). The test then offers a
mark in the cycle before, in and after the write of 0, first at a boundary
and then cutting a pair of 100 beats, with the next pair behind it, and
judges each mark by ENABLE in its handshake cycle. A boundary mark must
bring its whole pair in with no stall, its 16 words must come out, and the
input must then stay stopped for 200 cycles. A cutting mark that found
ENABLE set must do the same and add one to DROPPED, and one that found it
clear adds two and stops the input at once. PAIRS, DROPPED and ERROR are
read after each step, and the test fails unless a boundary mark and a
cutting mark were both taken in the cycle of the write.

``mark_last`` holds the receiver off until the end, so that a word of a
dropped pair would wait on ``m_axis``. A mark with TLAST is taken while the
input hunts: DROPPED 1, ERROR.FRAMING set, PAIRS 0 and STATUS[0] 0, then the
other 511 beats are taken at full rate and no word comes out, and a good
pair is counted. Pair 2 is then cut after 100 beats by a mark with TLAST:
DROPPED 3, ERROR.FRAMING set, STATUS[0] 0, the rest is hunted away and pair
4 comes in with no stall. At the end PAIRS is 2 and only the words of pairs
1 and 4 come out.

On release 2.0's RTL (at the bench's version, ``make signoff-faults``) the
first errors are::

    enable_mark: DROPPED reads 00000001 after a pair mark with ENABLE clear, expected 00000002
    enable_cut: DROPPED reads 00000001 after pair A was cut with ENABLE clear, expected 00000002
    enable_window: pair 2 stopped after 1 beats, boundary mark in cycle 3468, write in 3468
    mark_last: DROPPED reads 00000000 after a pair mark with TLAST while hunting, expected 00000001
    framing: pair 9 word 0: expected 81b1fd3e, got 80ec0b27 (disp -706/2855, SAD 433/236, error 0/0, first 1/1)

Each line is the end of the first ``BENCH ERROR`` line of the run's log in
build/checks/faults/release20_rtl, the test's name put in front where the
bench leaves it out. ``enable_window`` and
``mark_last`` also pass on release 2.1's RTL and fail on release 2.0's at
seeds 2, 3, 5, 7, 11, 13, 17 and 23. Run alone, each test takes 1 to 2 s in
the simulator, and the twelve runs took 19.3 s one after another.

On the release 2.1 candidate the block's sign-off passes the bench,
coverage and mutant checks with these runs. Lines reach 99.52% (1,036 of
1,041, with the new lines) and branches 98.78% (406 of 411), short of the
same points as at release 2.0, and mutants are caught 26 of 30 and 17 of 20
in control logic, the survivors making the same changes as before (now
numbered 5, 7, 8, 10, 92, 95 and 105). The tile's sign-off, which runs the
same twelve runs around it, covers all of the tile's lines and branches and
catches 28 of 30 and 17 of 20.

Coverage and mutants
--------------------

The figures come from the block's sign-off run top-signoff-2 and the tile's
run tile-signoff-3. A mutant counts as caught when a run fails or hangs,
and a mutant that the run proves equivalent is left out of the share.

============================== ======== ================ ================
figure                         limit    top-signoff-2    tile-signoff-3
============================== ======== ================ ================
lines covered                  90%      99.80% (996/998) 100% (180/180)
branches covered               90%      99.25% (396/399) 100% (55/55)
mutants caught, all            85%      86.7% (26/30)    90.0% (27/30)
mutants caught, control        70%      85.0% (17/20)    80.0% (16/20)
cycles per pair, workload      900      854              854
============================== ======== ================ ================

Seven points in constant functions, or in code that constants switch off,
are not counted at either level. The block leaves these points uncovered.

============================== ========================================================
point                          why the bench does not reach it
============================== ========================================================
bma_collector.sv:139 and 140   a tile result with the error bit, which no case holds
bma_reset_sync.sv:19, then     ``test_mode`` high, which only scan uses
bma_banks.sv:95, else          a pair stored in the cycle in which another starts,
                               with other than one pair waiting
============================== ========================================================

================ =========== ======== ====== =========== ========
run              draw        caught   hung   equivalent  survived
================ =========== ======== ====== =========== ========
top-signoff-2    all         24       2      1           4
top-signoff-2    control     16       1      1           3
tile-signoff-3   all         27       0      1           3
tile-signoff-3   control     15       1      0           4
================ =========== ======== ====== =========== ========

Surviving mutants
-----------------

For each survivor we read the change in the run's mutants.csv and its
mutated netlist, traced it through the RTL, and counted in simulation of the
twelve runs how often the condition that it needs occurs. Where it does
occur, we built the mutant in the RTL and compared the results with those
of the original RTL. Tiles are numbered 1 to 16 along the chain, so
``g_tile[6]`` is tile 7. The block's mutants sit in one named instance, and
the tile's in all 16 instances.

.. list-table:: Block, top-signoff-2
   :header-rows: 1
   :widths: 6 9 30 55

   * - mutant
     - draw
     - change
     - why it survives
   * - 5
     - all
     - bma_collector.sv:143, ``pair_error_final`` set by the pair's first
       result instead of its last
     - Unreachable. ``pair_error_final`` is read in one place, where it
       holds the pair's first word in the last output stage until the error
       flag is final (bma_output.sv). By fixed latencies the flag is final
       12 cycles before the word gets there, for any data, back-pressure or
       reset (the specification's Schedule section). A monitor saw exactly
       12 in every pair of the twelve runs. The first-word assertion reports
       a wait, and line mutant ``error_final_never_set`` shows it firing.
   * - 8
     - all
     - bma_correlator.sv:376, ``corr_valid`` falls after one cycle unless
       the sum is taken
     - Unreachable. It loses a sum only if the CORDIC is not ready when
       the sum is offered. Sums come every 17 cycles, and the CORDIC is
       ready again 14 cycles after each load, so 3 cycles before the next
       sum whatever the data, back-pressure or resets (the specification's
       Schedule section). A monitor saw 3 at every sum but each pair's
       first in the twelve runs. The busy-CORDIC assertion reports such a
       sum, and line mutant ``kernel_of_13_reads`` shows it firing.
   * - 91
     - control
     - bma_correlator.sv:72, ``take`` with ``corr_ready`` inverted
     - Unreachable at the ports. A sum that meets a ready CORDIC is still
       loaded, and the handshake completes one cycle later with no other
       effect. A sum offered to a busy CORDIC would be dropped, and as for
       mutant 8 the schedule offers none. With the RTL's assertions the
       held valid meets the busy CORDIC one cycle after each load, and the
       busy-CORDIC assertion catches it (line mutant
       ``take_on_busy_cordic``), but the sign-off simulates its mutants
       without assertions.
   * - 7
     - all
     - bma_tile_store.sv:88 in ``g_tile[7]``, the pointer compare of window
       slot 24's spill stuck at 0
     - Unreachable. The spill needs the eol beat in window slot 23. In tile
       8 the eol beat lands in slot 45 at level 2, and for any seed in the
       specified range in slot 71 or higher at level 1 and 122 or higher at
       level 0, while the window has slots 0 to 24. The runs give 45 at
       the lowest.
   * - 103
     - control
     - bma_tile_store.sv:88 in ``g_tile[6]``, the same compare for window
       slot 21
     - Unreachable. The spill needs the eol beat in slot 20, and in tile 7
       it lands in slot 49 or higher, as in the runs.
   * - 10
     - all
     - bma_seq_pkg.sv:17, the clamp ``unclamped < 0`` becomes
       ``unclamped < 1`` in the level 2 seeds
     - Equivalent. The two differ only at ``unclamped = 0``, which returns
       0 either way, and at level 2 ``unclamped = 16 i - 24`` is not 0 for
       any tile. The run's proof gave no verdict, so it counts as a
       survivor.
   * - 94
     - control
     - bma_tile_control.sv:189 in ``g_tile[12]``, ``phase`` reset to 8
       instead of 0
     - Invisible at the ports. After each reset tile 13 counts from phase 8
       to the issue and sends one result with no pair in progress. The
       collector takes results only while a pair is active, and the first
       pair starts at least 673 cycles after tile 13 leaves reset. With the
       same change in all tiles, each reset sends 16 such results, none is
       taken, and the runs still pass.

.. list-table:: Tile, tile-signoff-3
   :header-rows: 1
   :widths: 6 9 30 55

   * - mutant
     - draw
     - change
     - why it survives
   * - 7
     - all
     - bma_tile_min_node.sv:32, in node 3 of the first minimum level lane
       12 ignores a lower lane 15
     - Caught in release 1.5 by the level check (``test=lanes``). Before
       it, absorbed by the next level. Lane 12 then also wins the node when
       lane 15 is below it and lanes 13 and 14 are not, and the node gives
       lane 15 with the OR of both SADs. This occurred once, in the lanes
       run at level 1 of tile 15: SADs 49 and 43 gave 59, so lane 16 (45)
       won instead of lane 15. The level 0 search, seeded two samples
       further, found the same match two lanes lower with the same SAD
       (943), and the word did not change.
   * - 11
     - all
     - bma_tile_store.sv:88, bit 8 of ``origin`` stuck at 0 in window slot
       14's spill compare
     - Unreachable. The origin compare only serves a beat that is both sol
       and eol, and a line has 64, 128 or 256 beats. No such beat occurs in
       the runs.
   * - 24
     - all
     - bma_tile_store.sv:91, ``clear`` left out of kernel slot 0's clock
       enable
     - Unreachable. The clamp keeps each kernel inside its line, so kernel
       slot 0 is written by its own beat after each clear and before each
       search. We counted no exception in the runs.
   * - 101
     - control
     - bma_tile_store.sv:87, window slot 21 also written by the sol beat
     - Caught in release 1.5 by the level check (the first run the draw
       tries on it). Before it, absorbed by the next level. The write
       matters only where slot 21
       gets no beat of its own and the tile holds its seed at the sol beat.
       At level 2 that is tiles 15 and 16, whose windows run 17 samples
       past the line end, and in the lanes run also tile 1. At levels 1 and
       0 tiles 4 to 16 take their seed after the sol beat has passed. Over
       the twelve runs it changed eight level 2 results of tiles 15 and 16
       each, their SAD each time and their lane twice (26 to 27, in the same
       pair of the workload case). Level 2 passes on only the lane, and where the
       lane moved, level 1 found the same match two lanes lower.
   * - 103
     - control
     - bma_tile_control.sv:189, ``issue`` reset to 1 instead of 0
     - Invisible at the ports. Each tile issues one result in its first
       cycle out of reset. These reach the collector with no pair in
       progress (16 a reset) and are not taken. The first pair starts at
       least 685 cycles after tile 1 leaves reset.
   * - 105
     - control
     - bma_tile_store.sv:90, ``write && last`` inverted in kernel slot 4's
       spill
     - Unreachable. Slot 4 then takes the trailing part of a beat while the
       pointer stands at 3, and its own beat rewrites it before the search.
       The pointer does not stand at 3 during a search, and we counted no
       search that met a stale slot 4.
   * - 109
     - control
     - bma_tile_control.sv:79, ``beat_valid`` stuck at 1 in ``eol_beat``
     - Equivalent in the block. The sequencer sets ``strm_eol`` only with
       ``strm_valid`` (bma_seq_stream.sv), and each hop registers both
       together. No eol without valid occurs in the runs.

Of the fourteen survivors, two are equivalent within the block (block 10,
tile 109), three need a stall of the output path, which the schedule rules
out by 12 and 3 cycles (block 5, 8 and 91), and
five need a beat or pointer position that the kernel starts, the line
lengths and the schedule do not produce (block 7 and 103, tile 11, 24 and
105). The other four act in the runs, and their results are either dropped
by the collector (block 94, tile 103) or corrected by the next level (tile 7
and 101).

Project checks in make signoff
------------------------------

``make signoff`` runs the sign-off of both levels and then the project's own
checks of flow/checks.mk and flow/faults.mk. ``make signoff-selftests`` (flow/selftest.mk)
runs each check on a bad input and passes only if the check fails there
and prints the expected reason. A check that runs through make does so with
its input variable pointed at the bad copy and its output under
build/checks/selftest. Large bad inputs are made at run time from the build
by scripts/checks/make_bad_inputs.py, and small ones stand in tests/cases.
The timing self-tests read the figures of the last ``signoff-timing-tile``
and ``signoff-timing-bma`` and run the judge alone, and the reset model's
self-test reads the figures of the last ``signoff-model-bma``. The version
read's self-test judges the log of the last ``signoff-version``. The
nineteen self-tests of the layout checks take about a minute, and the two
of flow/faults.mk, which simulate, longer, 21 in all. The two self-tests of
a metal revision's list of used spares (``spares-unlisted`` and
``spares-rewired``) left the flow with the metal stage that wrote the list.

The spare checks and their self-tests need a layout with the reserve. Until
one exists they fail for want of a cluster, and they were run on release
1.1's final DEFs with clusters added by scripts/checks/spare_grid.py (15 on
a 3 by 5 grid in the tile, 20 on a 2 by 10 grid over the top region). The
failures in the table come from those copies.

.. list-table::
   :header-rows: 1
   :widths: 20 24 22 34

   * - check
     - what it holds
     - self-test and bad input
     - failure printed
   * - ``signoff-scan-tile``
     - Scan shift through the tile's eight chains, traced in the netlist,
       then simulated. Plain flops are allowed only under ``u_spares.``
     - ``signoff-selftest-scan-tile``: the tile netlist with the first scan
       flop's SE tied low, which the trace does not see
     - ``FAIL scan_tile: chain 3: no shift of the pattern comes out``
   * - ``signoff-scan-bma``
     - The same over the block's nine chains through the 16 tiles
     - ``signoff-selftest-scan-bma``: the top netlist with the first scan
       flop's SI tied low
     - ``FAIL chain 7: 0 scan loads after 8636 flops, in bma``
   * - ``signoff-reset``
     - Four-state reset of the RTL from an unknown start
       (scripts/checks/reset_x_tb.sv)
     - ``signoff-selftest-reset``: the RTL file list with bma_output.sv's
       ``presented`` left out of its reset
     - ``FAIL reset_x: m_axis_tlast is 000000000000000x``
   * - ``signoff-timing-tile``, ``signoff-timing-bma``
     - Flat timing at SS and FF in both modes, judged by
       scripts/checks/timing_limits.py (slack, hops, insertion 595 ps, skew
       100 ps, port registers 10 ps)
     - ``signoff-selftest-timing-tile``: the tile's figures with an
       insertion of 612 ps. ``signoff-selftest-timing-bma``: the block's
       figures with the hold slack of hop tile 8 to tile 9 at -2.5 ps
     - ``FAIL timing_tile: ss_func clk_insertion_ps is 612.0 ps, over 595``
       and ``FAIL timing_bma: ss_shift hop_tile8_tile9_hold_slack_ps is
       -2.5 ps``
   * - (clock-path slew, in the same judge)
     - Clock slew where the SDC sets ``set_max_transition -clock_path``
     - ``signoff-selftest-clock-slew``: the tile's figures, unchanged, with
       tests/cases/clock_path_slew.sdc, a limit of 30 ps
     - ``FAIL timing_tile: ss_func clock_slew_ps is 44.0 ps, over 30``
   * - ``signoff-slvt-tile``, ``signoff-slvt-bma``
     - SLVT share of each level and the block within 28%
       (scripts/checks/slvt_share.py)
     - ``signoff-selftest-slvt-tile`` and ``-slvt-bma``: one in three logic
       cells of the level swapped for its SLVT twin
     - ``FAIL slvt: bma_tile is 33.33% SLVT, over 28%``, and the same for
       ``bma``
   * - ``signoff-floorplan-tile``
     - Start utilization without the spare reserve (the figure with it is
       reported beside it), keep-outs, pin sides, layers and chains of the
       placed tile (scripts/check_floorplan.py). The spare flops under
       ``u_spares.`` are counted apart and are on no chain
     - ``signoff-selftest-floorplan-tile``: tests/cases/floorplan_bad_tile.def
       against the real start of placement
     - ``FAIL layers above M5 in use: M6``
   * - ``signoff-floorplan-bma``
     - Tile rows, channels, facing pins, margins and logic utilization
       (without the spare reserve, as for the tile) of the placed top
       (scripts/check_top_floorplan.py)
     - ``signoff-selftest-floorplan-bma``: the placed top with tile 4 moved
       4 um east. ``-floorplan-margin``: the placed top with one logic cell
       moved into the margin above the tiles
     - ``FAIL channel between tiles 3 and 4 is 9.994 um`` and ``FAIL _22645_
       (AO32x1_ASAP7_75t_R) in a margin is no clock or test repeater, spare
       or tile tie``
   * - (figures of both floorplan checks)
     - The utilization and channel figures read from the checks' output
       (scripts/checks/floorplan_figures.py)
     - ``signoff-selftest-floorplan-figures``:
       tests/cases/floorplan_top_renamed.log, whose channel lines are worded
       anew
     - ``FAIL floorplan_top: ... gives no tile_channel_min_um``
   * - ``signoff-spares-tile``, ``signoff-spares-bma``
     - Spare reserve of the final layout (scripts/checks/spare_reserve.py):
       spares at least 1% of the cell area, every logic cell within 20 um
       (x plus y) of a cluster, the top's clock trunk repeaters exempt and
       listed, the 22 cells of every cluster FIXED, their inputs on the
       cluster's own tie-low and their outputs open
     - ``signoff-selftest-spares-cluster``: the tile without cluster 7.
       ``-spares-cell``: the top's cluster 0 without ``u_dff_r``.
       ``-spares-input``: input B of a tile spare NAND moved onto a logic
       net. ``-spares-output``: output Y of a top spare inverter moved onto
       a logic net
     - ``FAIL spares_tile: cluster 7 missing, the clusters run to 14``,
       ``FAIL spares_bma: cluster 0 lacks u_dff_r``, ``FAIL spares_tile:
       ...u_nand2_r B is on _00001_, not on its tie-low net`` and ``FAIL
       spares_bma: ...u_inv_large_l Y drives _21502_ A on _00001_``
   * - ``signoff-abstract-tile``, ``signoff-abstract-bma``
     - Each shape of the level's layers inside a pin or an obstruction of the
       abstract, and each signal pin's notch 0.072 um clear round the pin
       with no drawn metal in it but the pin
     - In the check itself: the abstract without its M4 obstructions, a GDS
       copy with a rectangle in the first pin's notch, and an abstract with
       that notch narrowed must each be caught
     - ``abstract_cover bad GDS copy with a rectangle in the notch of
       apb_paddr[0]: caught`` (top-signoff-4)
   * - ``signoff-model-bma``
     - Every arc of the block's timing model at SS and FF within 2 ps of the
       netlists, the reset arcs included
     - ``signoff-selftest-model-reset``: the slow model with ``rst_n``'s setup
       arc less its synchronizer's clock latency again
     - ``FAIL model_reset: SS setup rst_n rise: ... clock latency of
       u_reset_sync.meta``
   * - ``signoff-version``
     - Each bit of ID[15:8] in the released top's final netlist is driven,
       through logic, by its own version cell, a tie of the model's value,
       and a gate-level read of ID gives the model's value as
       built (0x424D0324 in releases 1.3 and 1.4, 0x424D0224 before) and
       that value with the tie of bit 2 swapped
       (scripts/checks/version_cells.py)
     - ``signoff-selftest-version-fold``: the netlist with bit 3's value
       folded into its tie's readers. ``signoff-selftest-version-read``: the
       read as built against the swapped expectation
     - ``FAIL version_trace: ID[11] (u_regfile.ack_rdata[11]) is driven by
       no tie cell`` and ``FAIL version_read: ID read 424D0324 ..., expected
       424D0724``
   * - ``signoff-power-sources``
     - signoff/bma_power.toml equal to the feed points of the routed top's
       straps
     - None of its own. The check writes the feed points afresh from the
       routed top and compares, so a change of the straps fails it.
     - ``FAIL power_sources: signoff/bma_power.toml differs from the routed
       top's straps``
   * - ``signoff-faults``
     - ``status_busy`` and ``enable_mark`` fail on release 1.2's RTL on
       their own checks and pass on the RTL and final netlist as they stand
       (flow/faults.mk)
     - ``signoff-selftest-faults``: the final top netlist with its top
       renamed, which cannot start and must not count as a failure
     - ``FAIL faults: renamed/status_busy expected fail, seen error (the
       run did not start or crashed, ...)``, the form that the self-test
       requires. Release 1.3's form was ``release12_renamed/...`` with
       status 1
   * - ``signoff-line-mutants``
     - Each mutant of tests/cases/line_mutants.txt caught by one of the two
       tests, or by the assertion that its entry expects, but the listed
       survivors, which pass both; the unmutated RTL passing
     - ``signoff-selftest-line-mutants``:
       tests/cases/line_mutants_equivalent.txt, an equivalent mutant, one
       that the bench catches without the expected message and a listed
       survivor on which an assertion fails
     - ``FAIL line_mutants: or_swapped: survived both runs (BENCH PASS;
       BENCH PASS)``, ``FAIL line_mutants: busy_without_its_check: no run
       failed with "bma_output: first word before the error flag is final"
       (...)`` and ``FAIL line_mutants: busy_cordic_listed: listed as a
       survivor, but the RTL's checks failed: ...``
