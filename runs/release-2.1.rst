Release 2.1
===========

Release 2.1 of Sericite-BMA is commit 900f63f, the 1.2 GHz grade: release
2.0 with two fixes of the top's input framing and the SRAM derate applied as
the top's constraints state it. The top is synthesized, placed, clocked and
routed again at a ``clk`` period of 833 ps (1.2005 GHz) at SS, 0.63 V,
100 C with OCV, and hold at FF, with the same limits, pins, outline and LEF.
The tile is release 2.0's, and its final DEF equals release 2.0's by
sha256 (c2f9c8f5...). ID reads 0x424D0624.

What changed since release 2.0:

* ``bma_axis_in`` catches ENABLE beside the input register, so a mark is
  judged by ENABLE in its handshake cycle, and a mark that carries TLAST or
  was taken with ENABLE clear inside a pair drops its own pair at beat 1,
  which a second pulse adds to DROPPED (design review R-39, R-40,
  runs/rtl-freeze.rst). The version ties are 0x06.
* The SRAM's lib-cell derate is the product with the OCV, 1.155 late and
  0.855 early (R-41).
* The top's stream port clock buffers are sized within the taps' 60 ps slew
  limit (R-42).
* The bench's ``enable_window`` is rewritten, ``mark_last`` is new,
  ``enable_mark`` and ``enable_cut`` expect the new counts, and the framing
  case gains two faults (the test plan, Release 2.1 bench changes). ``make
  signoff-faults`` runs them on release 2.0's RTL, where they must fail,
  and seven line mutants cover the new lines.
* ``make compare-views-bma`` and ``make path-classes`` take release 2.0 as
  the reference, and the four-state reset check reads the new ID.

The run
-------

The repository was cloned at 900f63f into a fresh folder beside the
specification's locked limits, build/ was linked to an empty folder, and
``make signoff RELEASE=1`` was run. It synthesized, placed, clocked and
routed both levels, wrote the GDS and views, built release 2.0's views from
commit 00c4b3a for the comparison, and ran both whole sign-offs with the
release bars and every project check, in 1 hour 57 minutes on 15 cores,
while CI ran on another clone of the same commit beside it (24 minutes 35
seconds, passed) and the candidate's own project checks ran in a third
build. ``make handoff`` then wrote the manifest, whose first line is ``#
Sericite-BMA release 2.1, 1.2 GHz grade, clk 0.833 ns``, with 21 entries (19
files, 246.9 MB); the block's GDS holds the text ``SERICITE-BMA 2.1
1200MHz``.

Verdicts::

    SIGNOFF PASS bma_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bma: 31 passed; not applicable: antenna, rebuilt, faults

Every project part passed (build/checks/parts.txt, 25 parts): among them
the fault tests (25 runs as expected, release 2.0's RTL failing all five
framing tests on their own checks), the line mutants (18 caught, 5 of them
by the RTL's checks as expected, 2 listed survivors), the four-state reset
check with ID 0x424D0624, the version check, the spare checks, the flat
timing of both levels, the timing models against the layouts and the 23
self-tests of ``make signoff-selftests``. The final DEFs of both levels
equal, by sha256, those of the candidate's layouts (c2f9c8f5... for the
tile, release 2.0's, and 6ee7e8b1... for the block), and the block's
``record`` check found all 18 figures as recorded from the candidate. The
release run's bench covered 99.52% of the block's lines (1,036 of 1,041)
and 98.78% of its branches (406 of 411), and caught 26 of 30 block mutants
(17 of 20 in control logic) and 28 of 30 tile mutants (17 of 20). Its
twelve runs took 29.8 s in sign-off's Verilator build on the loaded
machine (``rtl_simulation_s``, limit 40 s), against 14.7 to 18.5 s for
release 1.5's bench; the runs are longer by ``enable_window`` and
``mark_last``, and the machine ran three builds at once.

Candidate
---------

The candidate's layouts were signed off in whole runs of their own before
the release commit. The tile's whole run passed (29 checks). The top's
first layout kept +65.9 ps of setup at SS and +12.2 ps of hold at FF in the
flow, but flat timing found the clock slew at 105.8 ps at SS on
``u_axis_in.stream_data[8]``: the port buffer ``clk_port_0`` was a BUFx3
for 46 input registers, since the port buffers were sized for their
registers' arrival alone. With sizes over the taps' slew limit passed over,
``clk_port_0`` became a BUFx8 (49.0 ps at SS on the global-route estimate),
and the top was laid out again from the clock tree on:

=================================== ============ ============= ============
figure                              target       first layout  candidate
=================================== ============ ============= ============
setup, top, SS, flow                +10 ps       +65.9 ps      +65.3 ps
hold, top, FF, flow                 +5 ps        +12.2 ps      +12.1 ps
clock slew, flat, SS                80 ps        105.8 ps      72.9 ps
setup / hold, flat                  +10 / +5 ps  +34.7 / +12.1 +34.7 / +10.8
top cells                           32,000       26,156        25,799
=================================== ============ ============= ============

The block's whole run of the candidate passed every check but ``record``,
which found 1,669 excepted endpoints against the 1,667 that release 2.0
had recorded; the counts must agree exactly. The block's recorded figures
were renewed from the candidate (``signoff run`` with ``--record`` and
``--only`` for the checks that give them), and runs/signoff.csv was
committed with them. The tile's figures did not move.

Path classes
------------

``make path-classes`` times each class on release 2.0's layouts (built from
00c4b3a by ``make reference-views-bma``) and on release 2.1's, both under
today's constraints, so release 2.0's column already carries the new SRAM
derate. Worst slack in ps, setup at SS and hold at FF:

=============================================== ============ ============
class                                           2.0, 833 ps  2.1, 833 ps
=============================================== ============ ============
``m_axis_tready`` to the output buffer, setup   +59.9        +65.3
``m_axis_tready`` to the output buffer, hold    +18.4        +19.0
``s_axis_*`` to the input registers, setup      +111.8       +117.9
``s_axis_*`` to the input registers, hold       +12.4        +12.5
stream outputs (``s_axis_tready``), setup       +114.6       +107.2
SRAM ``rd_out`` to the read data registers      +446.2       +454.5
write data into an SRAM, hold                   +17.9        +12.1
correlator ``sum_first`` to ``acc_re``          +137.7       +171.5
correlator ``aligned_post`` to the products     +85.1        +82.1
CORDIC ``step`` to ``x``                        +99.6        +84.9
tile classes (same layout)                      as 2.0       as 2.0
=============================================== ============ ============

``s_axis_tready`` now also depends on the new ``stream_enable`` flip-flop
and the mark's TLAST through ``pair_start``, and keeps +107.2 ps, where its
worst path starts at ``last_expected``. On the SRAM's ``clk`` to
``rd_out`` arc sign-off's timer now reads 251.79 ps late and 186.39 ps
early, where release 2.0's constraints gave 239.8 ps late. The paths
through the SRAMs have over 440 ps of setup, so the derate costs no
closure; the block's worst hold, +12.1 ps, is the write data into
``u_banks.u_fine_pre1``.

Timing, clock and IR
--------------------

=================================== ============== ================ ================
figure                              target         release 2.0      release 2.1
=================================== ============== ================ ================
setup, tile, SS, sign-off           +10 ps         +21.7 ps         +21.7 ps
hold, tile, FF, sign-off            +5 ps          +12.6 ps         +12.6 ps
setup, block, SS, sign-off          +10 ps         +59.9 ps         +65.3 ps
hold, block, FF, sign-off           +5 ps          +12.3 ps         +12.1 ps
flow against sign-off, tile         3 ps           0.0 / 0.0 ps     0.0 / 0.0 ps
flow against sign-off, block        3 ps           0.0 / 0.0 ps     0.0 / 0.0 ps
setup / hold, flat                  +10 / +5 ps    +34.7 / +12.2    +34.7 / +10.8
worst hop, flat, setup / hold       0 ps           +110.5 / +63.5   +110.8 / +65.3
insertion, flat, SS                 595 ps         539.0 ps         532.7 ps
skew, flat, SS / FF                 100 ps         45.3 / 32.2      39.5 / 37.3
clock slew, flat, SS                80 ps          79.2 ps          72.9 ps
tile port registers from the mean   10 ps          3.1 ps           3.1 ps
static IR, tile, VDD / VSS          0.8%           0.26 / 0.27%     0.26 / 0.27%
static IR, top, VDD / VSS           2.2%           1.54 / 1.47%     1.54 / 1.47%
static IR, block, summed            3%             1.80 / 1.74%     1.80 / 1.74%
router markers, both levels         0              0                0
cycles per line pair                900            854              854
=================================== ============== ================ ================

The block's worst setup is ``m_axis_tready`` into the output buffer's
``out_data``, and its worst hold the write data into an SRAM. The flat clock
slew of 72.9 ps is at the input of ``clk_port_7``, one of the top's stream
port clock buffers; sign-off's own clock slew at TT is 37.7 ps. Flat
timing's worst hold, 10.8 ps at FF, is on the output ``m_axis_tdata[28]``,
whose budget it counts from the whole block's mean clock. Flow against sign-off is the flow's last timing
against sign-off's worst setup at SS and hold at FF, at the tile +21.7 /
+12.6 ps and at the block +65.3 / +12.1 ps in both.

Cells and power
---------------

``scripts/power_breakdown.py`` on the candidate's sign-off runs, at TT on
the workload, in mW:

============================== =========== ===========
part                           release 2.0 release 2.1
============================== =========== ===========
16 tiles (own sign-off figure) 37.622      37.622
top's own cells                9.531       9.528
SRAMs, Liberty view            7.245       7.243
SRAMs, added by the limits     24.000      24.000
block                          78.398      78.393
============================== =========== ===========

The top has 25,799 cells against release 2.0's 26,007: 16,990 RVT (65.9%)
and 8,809 LVT (34.1%) against 17,552 and 8,455, and no SLVT. Its groups
draw 2.477 mW in the clock tree, 0.046 in clock gates, 5.014 in registers,
1.219 in logic, 0.101 in hold buffers, 0.660 in repair buffers and 0.011
in port buffers. The release 2.0 column is that release's record.

Views
-----

``make compare-views-bma`` built release 2.0's views from 00c4b3a and
compared them with release 2.1's::

    lef build/bma/bma.lef: 0 lines differ
    liberty build/bma/bma_slow.lib: 22 of 22 pins with changed values (first table entry, ps)
    liberty build/bma/bma_fast.lib: 22 of 22 pins with changed values (first table entry, ps)
    sha256 797b82b9... build/release-2.0/build/bma_tile/bma_tile.lef
    sha256 797b82b9... build/bma_tile/bma_tile.lef

At SS the largest changes are ``apb_prdata`` (+134.9 ps), ``apb_psel``
(+103.6), ``scan_out`` (+44.8), ``m_axis_tvalid`` (+39.0), ``pclk``
(+37.6), ``m_axis_tdata`` (-32.5), ``s_axis_tdata`` (-25.9) and
``s_axis_tready`` (-25.9); ``clk`` moves by -14.3 ps and the resets by 7.2
and 0.8 ps. Why each arc moved was not traced arc by arc.

Pictures
--------

.. image:: release-2.1.png
   :alt: The routed block, tiles as abstracts, the clock trunk in bold yellow
   :width: 1600

The routed block, 494.48 x 241.38 um, made by ``make picture-bma``: each
tile as its abstract, M8, M9 and the supply nets not drawn, the clock trunk
in bold yellow.

.. image:: release-2.1-west.png
   :alt: The top's west end with SRAMs, logic and the clock trunk
   :width: 800

The top's west end, x from 0 to 160.7 um at full height (``make
picture-bma-west``).

The tile is release 2.0's, pictured in runs/release-2.0.rst.

Not checked
-----------

* The SRAMs have a typical view only, so power, IR drop and the paths
  through them are estimates, with a derate of 10% on top of the OCV.
* Sign-off's DRC deck runs on a sample of windows of the block, and the
  kit has no LVS deck.
* Sign-off's proof of the block's netlist leaves the scan outputs
  uncompared and holds ``scan_en`` at 0; 216 of 15,817 compare points rest
  on 20,000 random cycles.
* The flat timing runs in the layout tool's timer, which reads output
  budgets with a reference pin short by the reference's on-chip variation,
  so its port outputs are pessimistic.
* The bench covers 99.52% of the block's lines and 98.78% of its branches;
  the points left unreached at 833 ps were not looked into.
* ``enable_window`` finds the cycle of a CTRL write from the ports, with
  the crossing's lag measured in the same run, so it holds for the
  simulator's zero-delay crossing; a real crossing's metastability was not
  modelled.
