Release 1.4
===========

Release 1.4 of Sericite-BMA is commit f85e09a, a base-layer revision of
release 1.3 for power alone. Function, pins, outline, frequency, tiles,
lanes, SRAMs and floorplan are release 1.3's, and the testbench is release
1.3's file for file. Both levels are synthesized, placed, clocked and routed
again from the RTL as it stands, frozen at commit 4a6649f
(runs/rtl-freeze.rst). Block power at TT on the workload falls from 87.82 mW
to 71.13 mW.

What changed since release 1.3:

* Each SRAM's clock runs only in cycles with a request. The macro's view
  charges 1.345 pJ on every clock edge whatever ``ce_in`` is, and the
  wrapper now clocks it through its own clock gate, enabled by the request
  register that drives ``ce_in`` (runs/power-1.rst, runs/rtl-freeze.rst).
  The top's tree hangs each gate on the leaf net nearest the macro's clock
  pin, as it did the buffer that it replaces, and sizes it for the pin's
  slew (ICGx5, 51 to 52 ps at SS).
* The tile's tree aims its leaves at a slew of 37.5 ps, not the 61.6 ps that
  the tree builder took from the constraints' 80 ps clock-path limit. It now
  reaches the tile's 81 clock gates early and balances behind them, where
  the registers are gated (runs/tile-clock-power-1.rst).
* The post-route ECO reads the parasitics before and after the constraints,
  as sign-off does. Its hold margin at the top falls from 18 to 12 ps, the
  tile's, and delay cells may stand at a register's data pin. An endpoint
  that the repair refuses gets a cell of its own where setup at SS stays at
  11 ps or more (12 ps in the tile).
* ``make signoff`` builds release 1.4 from its own RTL. Release 1.3's base
  rebuild, metal stage and path comparison leave the flow; release 1.3 stays
  buildable from its commit 1c5219c. ``make compare-views-bma`` builds
  release 1.3's views from that commit in build/release-1.3 and compares
  them with release 1.4's.
* The fault tests run release 1.2's RTL, which must fail, against the RTL
  and final netlist as they stand. The two self-tests of the metal stage's
  list of used spares went with the stage, which leaves 21 self-tests.

The ID still reads 0x424D0324 (version 0x03). The testbench is release
1.3's, and every one of its tests checks the ID against 0x424D0324, so the
version ties stay at 0x03. A metal change of three ties (bits 0 and 1 to
0, bit 2 to 1) sets 0x04 once a testbench expects it.

The run
-------

The repository was cloned at f85e09a into a fresh folder beside the
specification's locked limits, build/ was linked to an empty folder, and
``make signoff RELEASE=1`` was run. It synthesized, placed, clocked and
routed both levels, wrote the GDS and views, built release 1.3's block views
from commit 1c5219c for the comparison, and ran both whole sign-offs with the
release bars and every project check, in 73 minutes 3 seconds on 15 cores.
``make handoff`` then wrote the 21 entries of the manifest (19 files) in
18 s. The final DEFs of both levels equal, by sha256, those of the release
1.4 candidate's layouts, whose whole sign-off runs recorded the figures in
runs/signoff.csv.

Verdicts::

    SIGNOFF PASS bma_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bma: 31 passed; not applicable: antenna, rebuilt, faults

Every project part passed (build/checks/parts.txt): the fault tests and line
mutants, the spare and version checks, the flat timing of both levels and
the 21 self-tests among them. The block's ``[frozen]`` table of its
post-route ECO counted 12 cells added and 24 nets routed again, nothing
removed, resized or moved; the tile's ECO added none.

Power
-----

Sign-off's figures at TT on the workload (``test=workload``, 10 line pairs,
9,158.033 ns), release 1.3 from its release run and release 1.4 from the
release 1.4 candidate's whole sign-off runs, whose layouts the release run
rebuilt. The tables were made by scripts/power_breakdown.py on both.

=================================== ============ ============ ==========
part                                release 1.3  release 1.4  change
=================================== ============ ============ ==========
16 tiles                            37.30        32.16        -5.14
top's own cells                     8.56         8.43         -0.14
6 SRAMs, Liberty view               17.96        6.55         -11.42
6 SRAMs, added by the limits        24.00        24.00        0
block                               87.82        71.13        -16.69
=================================== ============ ============ ==========

By group of cells, in mW:

=================================== ====== ====== ====== ======
group                               tile   tile   top    top
                                    1.3    1.4    1.3    1.4
=================================== ====== ====== ====== ======
clock tree buffers                  0.947  0.629  2.343  2.183
clock gates                         0.042  0.042  0.005  0.038
registers                           0.795  0.793  4.433  4.430
logic from synthesis                0.344  0.340  1.048  1.033
repair and slew buffers             0.111  0.112  0.618  0.622
port buffers                        0.068  0.069  0.012  0.010
hold buffers                        0.024  0.024  0.104  0.110
level                               2.331  2.010  8.563  8.427
=================================== ====== ====== ====== ======

By unit, registers and logic together, in mW (the flow's buffers in their
own rows above):

=================== ====== ====== =================== ====== ======
tile unit           1.3    1.4    top unit            1.3    1.4
=================== ====== ====== =================== ====== ======
SAD lanes           0.454  0.452  SRAM wrappers       1.356  1.385
window store        0.230  0.230  output              0.883  0.885
hop registers       0.162  0.161  correlator          0.833  0.821
kernel store        0.157  0.157  stream launcher     0.814  0.810
tile control        0.136  0.136  pyramid             0.690  0.693
minimum tree        0.026  0.026  input               0.286  0.280
=================== ====== ====== =================== ====== ======

Units keep their power within 3%: the gains are all in the clocks. The
SRAM wrappers gain the six clock gates' 34 uW.

Each fix with its measured saving:

=================================== =========== ====================================
fix                                 saving      measured as
=================================== =========== ====================================
SRAM clock gates                    11.42 mW    the SRAMs' Liberty power, 17.96 to
                                                6.55 mW; the six gates draw 34 uW
tile tree's leaf slew aim           0.32 mW a   tile clock power 0.989 to 0.672 mW,
                                    tile, 5.14  tile 2.331 to 2.010 mW
                                    in all
top's tree                          0.16 mW     2.343 to 2.183 mW: the delay line
                                                that waits for the tiles' clock is
                                                12 stages, 14 before
=================================== =========== ====================================

The SRAM gates were judged with sign-off's power check on the first routed
top with release 1.3's tile (76.32 mW, run p14a), the tile's tree with the
tile's flow estimate after the tree (runs/tile-clock-power-1.rst), which
equals sign-off's figure on the routed tile. Not taken: the top's 3,175
registers on ungated clocks (about 2.8 mW by the record's estimate, most of
it in the SRAM wrappers' input and read data registers, the output buffer
and the stream launcher), and operand isolation of the SAD lanes (0.3 mW at
most). The target is met without them, and gating the output and stream
registers moves the stream ports' budgets, which count from the block's mean
register clock. The hop registers stay ungated by the rule that boundary
registers are never gated.

Targets of this release
-----------------------

================================= ============ ============ ==============
target                            bar          measured     run
================================= ============ ============ ==============
block power, TT, workload         80.0 mW      71.13 mW     bma sign-off
tile clock power, TT              0.77 mW      0.672 mW     bma_tile
clock transition, every corner    80 ps        69.6 ps      flat timing, SS
setup at SS, tile, sign-off       +10 ps       +41.1 ps     bma_tile
hold at FF, tile, sign-off        +5 ps        +12.9 ps     bma_tile
setup at SS, block, sign-off      +10 ps       +37.8 ps     bma
hold at FF, block, sign-off       +5 ps        +12.2 ps     bma
setup at SS, flat                 +10 ps       +25.1 ps     flat timing
hold at FF, flat                  +5 ps        +12.0 ps     flat timing
every hop, flat, setup / hold     0 ps         +158.3 /     flat timing
                                               +93.8 ps
insertion, flat, SS               595 ps       540.4 ps     flat timing
skew, flat, SS / FF               100 ps       35.3 / 28.5  flat timing
router markers                    0            0            both levels
static IR, tile, VDD / VSS        0.8%         0.22 / 0.21% bma_tile
static IR, top, VDD / VSS         2.2%         1.49 / 1.40% bma
static IR, block, summed          3%           1.71 / 1.60% both levels
SLVT share                        28%          0%           signoff-slvt
cycles per line pair              900          854          test=workload
spare cells, tile / top           1% of area   1.26 / 3.63% signoff-spares
farthest logic cell, tile / top   20 um        19.1 / 18.6  signoff-spares
placed cells, tile / top          +- 2%        -0.5 / -0.6% final layouts
================================= ============ ============ ==============

Placed cells are 20,172 in each tile (20,272 in release 1.3) and 24,335 in
the top (24,486). The tile's tree has 69 fewer buffers, and the top's tree
loses the six SRAM buffers and two delay-line stages and gains six clock
gates. In the flat timing, the worst clock slew over every clock pin is
69.6 ps at SS, at the top; the tile's worst is 45.8 ps.

The block's worst setup at SS and its worst hold at FF are port paths, as
before. On the released layout the ECO's hold repair found 11 endpoints under
its 12 ps margin at FF and mended them all with 12 cells, so its pass for
refused endpoints had nothing left to do. On an earlier layout of the new RTL,
with release 1.3's tile, the repair had refused the ``u_output`` registers
behind ``m_axis_tready`` (hold 3.4 ps at FF), and that pass put BUFx2 cells
at ten of their data pins and left three, whose setup at SS a cell would
have taken below 11 ps.

Version and ECO reserve
-----------------------

``make signoff-version`` traced each bit of ID[15:8] of the final netlist to
its tie and read 0x424D0324 in a gate-level read, and 0x424D0724 with bit
2's tie swapped. The reserve is placed again at both levels by its rules:

========================== ============= =============
figure                     bma_tile      bma (top)
========================== ============= =============
clusters / spare cells     17 / 374      52 / 1,144
share of cell area         1.26%         3.63%
farthest logic cell        19.1 um       18.6 um
========================== ============= =============

Views
-----

``make compare-views-bma`` (build/checks/views_vs_release13.txt) found the
block's LEF equal to release 1.3's, line for line, so pins, notches and
obstructions stand where they were. Every pin's arcs in the Liberty views
move, most by tens of picoseconds and earlier, because the block's clock
insertion is 44 ps shorter at SS. Largest change of each pin's first
table entry, in ps:

================== ============== ==============
pin                slow           fast
================== ============== ==============
apb_prdata         -127.42        -59.01
m_axis_tlast       -94.64         -63.13
scan_out           -79.30         -60.46
m_axis_tvalid      -74.44         -57.17
m_axis_tdata       -66.82         -48.92
s_axis_tdata       -56.11         -45.51
clk                -49.00         -43.87
s_axis_tready      -27.15         -34.27
scan_in            +52.23         +32.97
apb_psel           +40.79         +18.33
================== ============== ==============

Correlation
-----------

The flow's last timing against sign-off on the release layouts:

========================== ========== ==========
figure                     flow       sign-off
========================== ========== ==========
block setup, SS            +37.8      +37.8
block hold, FF             +12.1      +12.2
tile setup, SS             +24.1      +41.1
tile hold, FF              +12.9      +12.9
========================== ========== ==========

The tile's setup, on its scan outputs in the flow, still differs: the new
tree left the gap at SS at 29.0 ps, against 25.3 ps in release 1.3, and at
TT and FF it moved by less than 1 ps (runs/tile-clock-power-1.rst). The
cause is the layout tool's timer, which takes the reference register's early
clock for an output's setup where sign-off takes the late one
(runs/correlation-2.rst).

Not checked
-----------

* No equivalence proof of release 1.3's RTL against release 1.4's: the
  changed modules differ at the SRAM macro's clock pin, which the check
  treats as a black box's input. The bench, coverage, mutants, gate-level
  simulation and the proof of the netlist against the RTL passed on the new
  RTL (runs/rtl-freeze.rst).
* The trial route of the block's LEF was not repeated; the LEF equals
  release 1.3's.
* The sign-off DRC deck runs on a sample of the block's windows, and the kit
  has no LVS deck.
* The two line mutants of release 1.3's change that survive rest on a
  reading of the RTL.

.. image:: release-1.4.png
   :alt: The routed block of release 1.4
   :width: 400
