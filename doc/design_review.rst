Design review
=============

Before design work started, the plan was given, with the requirements and
nothing else, to reviewers who had no part in it. They worked concrete cases
through it (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards) and reported the faults that they could show. A second reading of the
plan and the requirements later added the cases R-10 to R-13. Every fault below
was fixed in the specification before the RTL was written, and none eases a
requirement. Rows R-17 to R-20 were found in release 1.2's control logic,
checked against the interface description after that release was signed
off. Release 1.3 fixes the first two in metal only. The last two needed new
base layers and a change of function, which release 1.5 makes.

Rows R-21 to R-24 come from the power record of release 1.3
(runs/power-1.rst) and the work on release 1.4, a base-layer revision for
power alone. Two further findings of that record were not taken up. The
top's 3,175 flip-flops on ungated clocks draw about 2.8 mW that clock gates
could save, and isolating the SAD lanes' operands outside search would save
0.3 mW at most. Release 1.4 meets the 80 mW target without them, and gating
the stream boundary registers would move the block's mean register clock,
from which the port budgets count.

Rows R-25 to R-29 come from a review of release 1.5's new top RTL (the
SCALE of each bank, the zero correlation, the check words, the register
file and the two run-time checks), which worked the cases of each change
through the RTL and in simulation and found no fault in the function. Rows
R-30 to R-32 were found on the first layouts of that RTL.

Rows R-33 to R-38 come from release 2.0, release 1.5's design closed at a
clock of 833 ps (the 1.2 GHz grade). They were found on the first layouts at
the new period and by reading the project's own checks against it. None
needed an RTL change.

Rows R-39 to R-41 were found in release 2.0 after it was signed off: two
faults of the top's input framing, found by working the interface's rules
through the RTL at the ports, and a derate of the top's constraints that the
timer applied otherwise than the constraints state. Release 2.1 mends all
three and is laid out again at 833 ps. Row R-42 was found on its first
layout.

The last column names the test or run that covers each row. A row whose
covering run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - 22,000 cells of 0.13 um2 in a 44 x 105 um tile fill 62.8% of it, and
       68% once the scan flip-flops are swapped in, against the 58% starting
       target.
     - high
     - Each level is sized at 58% (tiles) and 53% (the top's logic) of the cell
       area counted after the scan swap. The tile outline is derived from its
       first synthesis.
     - Floorplan check in CI (scripts/check_floorplan.py); the first tile
       placement's run record.
   * - R-2
     - With 32 lanes and lag +15 at levels 2 and 1, the level 0 seed is 90 and
       tile 16's window starts at 1034, which an 11-bit window start wraps to
       -1014, so a legal pair is flagged as an error.
     - medium
     - The seed bus carries the kernel start (11 bits signed) and the window
       offset from it (8 bits signed, -126 to +84 for 24 to 36 lanes).
     - Bench run ``test=extreme``: every lag at both ends at each level, no
       error bit, every word equal to the model.
   * - R-3
     - A wire-only clock tree along the rows gives 540 to 600 ps edges at SS and
       a delay that does not scale with the corner, so at FF the top-to-tile-1
       hop fails hold by about 3 ps.
     - high
     - Repeated trunks in the north and south margins, balanced, with short M7
       drops to the tile clock pins. ``scan_en`` and ``test_mode`` use the
       same margin rows. The top-to-tile-1 and tile-1-to-top hops are budgeted
       at FF and padded in the top.
     - Flat timing at SS and FF across every boundary and the clock figures
       measured flat on the routed block (``make signoff-timing-bma``, on the
       layout of runs/top-signoff-3.rst): every hop met, insertion 538 ps,
       skew 22 ps at SS and 30 ps at FF. The tile pins' arrivals spread over
       7.6 ps at SS. The top's own flip-flops, behind a delay line of clock
       inverters that tracks the trunk over the corners, stand within 6 ps of
       the tiles' registers at SS, TT and FF.
   * - R-4
     - Tile pins within 20 ps and port registers within 15 ps of their mean
       allow 50 ps between a ``dn_`` register and the next ``up_`` register,
       so the east turn fails hold without the launch clock-to-output.
     - medium
     - Port registers within 10 ps of their tile's mean, and every tile input
       path at least 80 ps at FF (forced by the tile's input minimum delay).
       The hold line becomes 115 ps of data against 97 ps required.
     - The tile constraints (input minimum delay); flat hold at FF at every
       boundary (worst hop +88.3 ps) and the port registers within 4.3 ps of
       their tile's mean (``make signoff-timing-bma``, on the layout of
       runs/top-signoff-3.rst).
   * - R-5
     - Framing by count alone: a core reset after the pre line makes the block
       take post line n as pre and pre line n+1 as post, with TLAST still on
       beat 256 and no error.
     - high
     - ``s_axis_tuser`` marks the first beat of a pair and TLAST the last beat
       of each line. A mis-marked pair is dropped and counted, and the input
       then hunts for the next mark.
     - Bench runs ``test=framing`` and ``test=core_reset``.
   * - R-6
     - An unsigned SCALE fixes the sign of the phase term, so with the
       beamformer's Q of the other sign no value gives the right result.
     - medium
     - SCALE is signed.
     - Bench run ``test=negscale``.
   * - R-7
     - With 36 lanes and lag -18 at levels 2 and 1, tile 3's level 0 window
       starts at beat 0, which reaches it before its seed with a fixed gap of
       30 cycles.
     - medium
     - The level gaps follow from LANES and the tile latency by the formula in
       the specification, computed in the sequencer.
     - The tile's late-seed assertion in every bench run; ``test=extreme``;
       the model's gap table (``model/bma_model.py --gaps``).
   * - R-8
     - If the next pair's coarse levels overlapped the correlation, its fine
       results could find the output buffer full with the chain unable to
       stall.
     - low
     - A pair starts only when the output buffer is empty. The overlap is not
       built.
     - Bench run ``test=backpressure``.
   * - R-9
     - Choosing LANES on the synthesized count ignores hold pads, trees and
       repair, which add 5 to 10%, so the block would place 386,000 to 405,000
       cells.
     - medium
     - LANES is set from the placed count of the first tile placement, and
       checked again after the first clock tree.
     - The sizing record (runs/sizing-lanes.rst): 36 lanes, the largest the
       plan allows, places 356,000 cells with the tree and repair in.
   * - R-10
     - Zero fill beyond the line ends: with 24 zero samples in the first level
       2 kernel, lag 0 costs at most 400 while the true lag costs at least 760,
       so edge kernels report a displacement near zero.
     - high
     - Kernel starts are clamped into the line at every level. Window samples
       off the line stay zero, which only penalizes lags that point off it.
     - The model's check recovers uniform shifts within one sample at every
       kernel, edge kernels included (``model/bma_model.py --check``), and
       the bench compares every kernel's word with the model
       (``test=workload``, ``test=random``, ``test=extreme``).
   * - R-11
     - A core reset during output cuts a packet short, and the receiver, not
       being reset, joins it with the next pair's words.
     - medium
     - Bit 31 of the output word marks the first word of each pair.
     - Bench run ``test=core_reset`` (first word after each reset has bit 31).
   * - R-12
     - A reset synchronizer with asynchronous assertion changes
       ``s_axis_tready`` and ``m_axis_tvalid`` at any time, inside the
       neighbours' setup and hold window.
     - medium
     - Both edges of each reset are synchronized by plain flip-flops, and only
       the registered output resets logic and gates the ports.
     - The reset synchronizer is two plain flip-flops (rtl/common); sign-off's
       crossings check holds the reset to that scheme; ``test=core_reset``
       checks that ready and valid are 0 while the core is in reset. A
       glitch between clock edges cannot be seen in a zero-delay simulation.
   * - R-13
     - A ``tuser`` mark inside a pair can be read as starting a new pair or as
       part of the dropped one, losing a good pair after every truncated one.
     - medium
     - A ``tuser`` beat inside a pair drops the unfinished pair, counts it once,
       and is taken as beat 1 of the new pair while ENABLE is set (R-18 gives
       the case with ENABLE clear).
     - Bench run ``test=framing``.
   * - R-14
     - The flow's last timing did not predict sign-off. On release 1.1 the
       flow read hold at FF at the block as +7.2 ps where sign-off read
       +1.1 ps, because the layout tool's extractor and a session with all
       corners loaded both read the port paths better than sign-off does.
     - high
     - The flow extracts with OpenROAD's extractor and the platform's via
       resistances, as sign-off does, and times each corner in a session of
       its own. A post-route ECO stage then repairs on those parasitics.
     - runs/correlation-1.rst (the correlation table on release 1.1's
       databases) and runs/release-1.2.rst.
   * - R-15
     - Neither level had spare cells, so any fix after tape-out needed new
       base layers in 17 hardened instances.
     - high
     - An ECO reserve of 17 clusters in the tile and 52 in the top, each of
       22 spare cells on the cluster's tie cells, placed on a grid before
       placement (the floorplan description, ECO reserve).
     - ``make signoff-spares-tile`` and ``signoff-spares-bma`` with their
       self-tests, in runs/release-1.2.rst.
   * - R-16
     - The version field ID[15:8] was a synthesized constant, so silicon of a
       metal-only revision could not be told apart.
     - medium
     - ID[15:8] comes from eight tie cells kept through synthesis and placed
       fixed beside the register file; release 1.2 reads version 0x02.
     - ``make signoff-version`` with its self-tests, in runs/release-1.2.rst.
   * - R-17
     - STATUS read 0 while a pair was still being stored. STATUS[0] was
       ``in_pair``, which falls at the pair's last beat, and the pair is only
       counted once its coarse levels are stored about six cycles later.
       Software that cleared ENABLE, waited for STATUS = 0 and then reset the
       core or stopped its clock lost that pair without any counter or flag.
     - high
     - STATUS[0] is ``in_pair | storing`` from the pair's first beat until it
       is stored, so STATUS = 0 means nothing is left in the block. Release
       1.3 makes the change in metal with a spare NAND2 and inverter.
     - Bench test ``status_busy``, which fails on release 1.2's RTL and final
       netlist and passes on release 1.3's (``make signoff-faults``, in
       runs/release-1.3.rst).
   * - R-18
     - With ENABLE cleared, a ``tuser`` beat inside a pair still started a new
       pair, which was stored, processed and output, against the rule that a
       cleared ENABLE stops the input at the next pair boundary.
     - medium
     - A mark starts a pair only if ENABLE is 1 in the cycle the mark stands
       in the input register. Otherwise it drops the unfinished pair, is
       discarded, and the input hunts with ``s_axis_tready`` low until ENABLE
       is set. Release 1.3 gates the framing state's OR inputs, the start
       pulse and ``beat_valid`` in metal with seven spare cells. Release 2.1
       takes ENABLE in the mark's handshake cycle instead and counts the
       mark's own pair as dropped (R-39).
     - Bench test ``enable_mark``, which fails on release 1.2's RTL and final
       netlist and passes on release 1.3's (``make signoff-faults``, in
       runs/release-1.3.rst).
   * - R-19
     - SCALE is taken when a pair starts processing, not when it arrives.
       With the output held back and two pairs stored, a SCALE write applies
       to pairs that arrived before it, half a sample wrong in the
       specification's sign-convention example.
     - medium
     - Release 1.5: each bank keeps the SCALE that the register holds in the
       cycle in which its pair's first beat is taken, and the output takes
       the started bank's value (rtl/top/bma_banks.sv). The drain procedure
       is gone from the interface description and the integration notes.
     - ``test=scale_queue``: two pairs stored behind a stopped receiver,
       SCALE written between their first beats and again while both wait;
       every word checked (2,624 and 2,496 at tile 7). It fails on release
       1.4's RTL (``make signoff-faults``). Closed by release 1.5.
   * - R-20
     - A zero correlation gives the phase 18,177, which adds +1.11 samples at
       SCALE = +512, and the output word carries no flag for it.
     - low
     - Release 1.5: the correlator flags a zero sum, the output takes
       ``phi = 0`` for it (``disp = sat16(256 d)``), and ZERO (0x01C) counts
       the words.
     - ``test=zero_corr``: an all-zero pair, zero correlations at tile 0 and
       tile 15 beside ordinary words, every word and ZERO after each pair.
       Every run also checks ZERO at its end. It fails on release 1.4's RTL
       (``make signoff-faults``). Closed by release 1.5.
   * - R-21
     - The SRAM's view charges 1.345 pJ on every clock edge, whether
       ``ce_in`` is set or not, so each of the six SRAMs drew 2.86 mW of
       clock power at 1.0625 GHz. On the workload ``ce_in`` is high in
       19.7% of the cycles of a coarse SRAM and 40.3% of a fine one, so
       about 11.4 mW of the block's 87.82 mW bought nothing.
     - high
     - Each SRAM wrapper gates its memory's clock with a clock gate of its
       own, enabled by the registered request that drives ``ce_in``, with
       ``test_mode`` as its test enable. With the clock stopped the read
       data hold, and the wrapper's read data register loads only after a
       read. The top's tree hangs each gate on the nearest leaf buffer's
       net beside the memory's clock pin and sizes it for 60 ps of slew at
       SS (ICGx5 LVT, about 52 ps).
     - The block's sign-off power check in the release 1.4 candidate's
       whole sign-off runs: SRAMs 6.54 mW in their view against 17.96, block
       71.13 mW against 87.82. The locked bench, coverage and mutants pass
       on the new RTL.
   * - R-22
     - The tile's tree builder aimed its leaves at 0.77 of the constraints'
       80 ps clock-path limit (61.6 ps) and balanced the tree by delaying
       the clock gates, in the part that runs every cycle. The tile's clock
       drew 0.989 mW in 291 buffers, against 0.77 mW in release 1.1.
     - medium
     - The tile aims its leaves at 37.5 ps (``clock_leaf_slew`` in the
       tile's settings) and balances behind the gates. The 80 ps limit
       stays in the constraints.
     - Tile sign-off ``clock_power_mw``: 0.672 mW in 222 buffers, clock
       slew 45.8 ps at SS, insertion 184.8 ps at SS against 218.5
       (runs/tile-clock-power-1.rst). The release 1.4 candidate's whole
       sign-off run of the tile passed with the same clock power.
   * - R-23
     - The post-route ECO's hold repair refused an endpoint whose smallest
       hold cell cost more setup at SS than the margin allowed, and left it
       short. With an 18 ps margin the top's ``m_axis_tready`` paths stayed
       at 3.4 ps of hold at FF.
     - medium
     - flow/eco.tcl frees the registers of dont_touch for the hold pass,
       and gives each refused endpoint the first of BUFx2, HB1 and HB2 at
       its data pin that raises its hold while setup at SS stays at 11 ps
       or more (top) or 12 ps (tile). The top repairs hold to 12 ps.
     - The release 1.4 candidate's whole sign-off run of the block: hold
       +12.2 ps at FF (``s_axis_tdata``), setup +37.8 ps at SS
       (``m_axis_tready``). Its flat timing (``make signoff-timing-bma``):
       stream output hold +12.0 ps at FF, setup +25.1 ps at SS.
   * - R-24
     - The post-route ECO read the constraints before the parasitics, so it
       picked the port budgets' reference register on unextracted arrivals,
       while sign-off picks it on extracted ones. Sign-off read the port
       hold 6.5 ps worse than the ECO stage on release 1.2, and the stage
       repaired hold to 18 ps to cover it.
     - low
     - flow/eco.tcl reads the parasitics before the constraints and again
       after them, as the flow's last timing and sign-off do.
     - runs/correlation-2.rst for the same order in the flow's last timing;
       the release 1.4 candidate's whole sign-off run of the block, which
       passed with hold +12.2 ps at FF after a repair to 12 ps.
   * - R-25
     - The tile's design description lists the top's files for its test
       bench, and release 1.5's new ``bma_level_check`` was not among them,
       so the tile's bench stopped at elaboration (module not found).
     - medium
     - designs/bma_tile.json lists rtl/top/bma_level_check.sv.
     - The tile's whole sign-off run of release 1.5 (bench, coverage and
       mutants on the block's bench).
   * - R-26
     - The interface description said the check words stay readable some
       600 cycles after a pair's last word. The schedule gives 584 clk
       edges from the 16th word's handshake to the next pair's copy, with
       the receiver always ready and 30% ready alike.
     - low
     - The interface description and the integration notes give 584 cycles
       (550 ns).
     - The bench reads the six words after every pair's last word in every
       run and fails on a word of another pair. The 584 cycles were measured
       on the workload in a review run outside the bench.
   * - R-27
     - ZERO counts a word on the edge on which it enters the output buffer,
       PAIRS one cycle after the 16th word enters, so a read in that one
       cycle sees a zero word counted and its pair not yet.
     - low
     - Stated in the interface description (Where requests meet). The RTL
       is unchanged.
     - No test reads the two counters in that cycle.
   * - R-28
     - The tile leaves a late-seed result's SAD and lane undefined, and the
       check words fold them in, so a level's words are undefined once
       ERROR.SEED is set.
     - low
     - Stated in the specification (Level results) and the integration
       notes' known limits.
     - No case has a late seed (model/gen_cases.py refuses one).
   * - R-29
     - STATUS[4:3] is the number of stored pairs waiting to be processed
       (0 to 2), not one bit a bank, so two stored pairs read 2'b10.
     - low
     - The interface description says it is a count.
     - ``test=registers`` checks STATUS[4:3] non-zero with one pair stored;
       no test reads it with two stored.
   * - R-30
     - On release 1.5's first layout the placement's tie fan-out repair put
       one of the loads of version bits 0 and 2 on a new tie cell, which a
       change of the version cell's metal would not reach
       (``make signoff-version``: ID[8] and ID[10] driven by two ties).
     - medium
     - flow/top/floorplan.tcl holds each version cell's net as it is.
     - ``make signoff-version`` traces each bit of ID[15:8] to its own cell
       and reads 0x424D0524 at gate level.
   * - R-31
     - The scan enable and test mode trees are constants under the modes'
       case analysis, so the flow's timer saw no slew on them, while
       sign-off read 33 scan enable pins behind BUFx2 leaves at up to 324
       ps against the kit's 320 on release 1.5's first layout.
     - medium
     - flow/top/route.tcl repairs both trees once with the pins free, to
       280 ps for nets that no clock times.
     - Sign-off's electrical check of the release 1.5 candidate.
   * - R-32
     - With release 1.5's new logic the top's stream port registers moved:
       the tree clocked the output buffer's count 20 ps early on its leaf,
       and the delay line one stage late, which took the m_axis_tready
       paths to 1.1 ps of setup at SS after hold repair.
     - high
     - flow/top/cts.tcl cuts the delay line to keep the top's flip-flops at
       or before the tiles' aim, and moves early stream registers to a port
       buffer as it did the late ones.
     - Sign-off's slack and clocks checks of the release 1.5 candidate.
   * - R-33
     - At 833 ps the stream inputs lost their window: on the first layout
       ``m_axis_tready`` kept +0.6 ps of setup at SS after hold repair and
       -21.2 ps of hold at FF. The budgets count from a reference register
       with no common path credited, and each CKINVDCx20 of the top's delay
       line is loaded by the next one's input, whose Liberty capacitance is
       a range of 7.5 to 11.5 fF, so the line's 24 stages read about 80 ps
       apart early and late.
     - high
     - The line is built of BUFx24 pairs, whose delay hardly depends on
       that load (flow/top/settings.tcl). The same paths then kept +35.6 ps
       at SS and the top's hold at FF +12.5 ps.
     - Sign-off's slack check of the release 2.0 candidate; the path
       classes table of runs/release-2.0.rst.
   * - R-34
     - Flat timing counts the stream budgets from the whole block's mean
       clock, whose reference register lies in a tile and shares only the
       trunk with the top's stream registers, so the top's output paths
       lose the reconvergence credit that the top's own timing gives them:
       ``s_axis_tready`` read +62.0 ps at the top and +9.4 ps in flat
       timing, under the 10 ps target.
     - medium
     - The top's repair keeps a setup margin of 60 ps
       (flow/top/settings.tcl).
     - ``make signoff-timing-bma`` (flat timing).
   * - R-35
     - On the placement at 833 ps the tile's tree builder, at its 37.5 ps
       leaf aim, put 93 buffers in the free-running part of the tree (54 in
       release 1.5): 0.888 mW of clock power a tile at sign-off, which would
       have taken the block past 80 mW.
     - medium
     - The tile's tree is aimed at 34 ps (flow/bma_tile/settings.tcl),
       which keeps 57 free-running buffers.
     - Sign-off's power check of the tile and of the block.
   * - R-36
     - The flow's last timing read the tile's scan outputs 31 ps worse than
       sign-off (29.0 ps in releases 1.4 and 1.5). The layout tool's timer
       takes the reference pin's early clock arrival as the capture edge of
       an output budget at setup, and sign-off's timer the late one, so the
       gap is the reference register's on-chip variation.
     - low
     - The flow's last timing runs in OpenROAD's timer on the final DEF
       (tools/README.rst); it reads the scan outputs at +51.1, +66.3 and
       +74.0 ps at SS, TT and FF, as sign-off does.
     - ``make timing-tile`` against sign-off's timing facts of the tile.
   * - R-37
     - ``make signoff-faults`` and ``make signoff-line-mutants`` ran the
       bench at its default clock of 0.941 ns, not the design's.
     - low
     - Both give the bench the period of design.json's clk.
     - ``make signoff-faults`` and ``make signoff-line-mutants`` at 0.833 ns.
   * - R-38
     - Paths that release 1.5's layouts would miss at 833 ps: the tile's
       ``lane_first`` to the lanes' SAD accumulators (-29.0 ps at SS), the
       correlator's products from ``aligned_post`` (-75.0 ps), and the
       stream inputs (-89.9 and -93.6 ps).
     - medium
     - Synthesis and repair at 833 ps closed the first two without an RTL
       change (+48.1 and +85.1 ps), and R-33 the stream inputs. The
       ``m_axis_tready`` restructure that the path had seemed to call for
       was not made, because no path report at 833 ps calls for it.
     - The path classes table of runs/release-2.0.rst.
   * - R-39
     - A write that clears ENABLE, performed in the cycle in which a mark is
       handed over at a pair boundary, lost the whole pair: ``s_axis_tready``
       took the mark under ENABLE in that cycle, but the framing applied
       ENABLE one cycle later, discarded the mark and hunted the other 511
       beats away, with no count in PAIRS, DROPPED or ERROR.FRAMING.
       Software can neither avoid that cycle, which the crossing sets, nor
       see the loss. A mark that cut a pair with ENABLE clear lost its own
       pair in the same way.
     - high
     - ENABLE is caught in a flip-flop beside the input register, so a mark
       is judged by ENABLE in its handshake cycle, and a boundary mark
       always starts its pair. A mark taken with ENABLE clear (only possible
       inside a pair) drops its own pair at beat 1, which DROPPED counts
       beside the cut pair (rtl/top/bma_axis_in.sv, interface description,
       Framing and Where requests meet).
     - Bench tests ``enable_window``, ``enable_mark`` and ``enable_cut``,
       which fail on release 2.0's RTL and pass on release 2.1's RTL and
       final netlist (``make signoff-faults``); line mutants of the new
       lines.
   * - R-40
     - A mark that carries TLAST, which the framing rules allow on beats 256
       and 512 only, started its pair, which was processed (16 words,
       DROPPED unchanged). Cutting an unfinished pair, it dropped that pair
       only.
     - medium
     - A mark with TLAST starts its pair and drops it at beat 1, so DROPPED
       counts it and ERROR.FRAMING is set, and a mark that cuts a pair this
       way drops both. The reference model's framing follows.
     - Bench test ``mark_last`` and two faults of the framing case, which
       fail on release 2.0's RTL and pass on release 2.1's RTL and final
       netlist (``make signoff-faults``); line mutants.
   * - R-41
     - The SRAM's derate of 1.10 late and 0.90 early, which the constraints
       state on top of the 5% OCV, replaced the OCV on the SRAM's arcs,
       since the timer takes a library cell's own derate in place of the
       global one: ``clk`` to ``rd_out`` read 239.8 ps at SS where the
       stated margin gives 251.8 ps.
     - medium
     - The constraints set the products, 1.155 and 0.855, on the SRAM's
       cell (constraints/bma.sdc, Memories). The top laid out again with
       them reads 251.79 ps late and 186.39 ps early on that arc.
     - Sign-off's slack check of release 2.1 at SS and FF.
   * - R-42
     - The top's stream port clock buffers were sized for their registers'
       arrival alone. On release 2.1's first layout ``clk_port_0`` was a
       BUFx3 for 46 input registers, whose clock pins saw 105.8 ps of slew
       at SS, against the 80 ps target.
     - medium
     - A size whose slew at the registers' clock pins is over the 60 ps
       tap limit is passed over (flow/top/cts.tcl), as for the clock gates'
       taps. ``clk_port_0`` became a BUFx8, and flat timing read 72.9 ps.
     - ``make signoff-timing-bma`` (flat timing) and the flow's last timing
       of the top.
