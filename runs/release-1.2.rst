Release 1.2
===========

Release 1.2 of Sericite-BMA is commit a0d46fb. Its RTL is frozen at commit
2a8bbef, and its ID register reads 0x424D0224 (version 0x02).

What changed since release 1.1 (commit 73212c2):

* The flow extracts with OpenROAD's extractor, as sign-off does, times each
  corner in a session of its own, and has a post-route ECO stage at both
  levels that repairs on those parasitics with new cells only
  (runs/correlation-1.rst; flow/eco.tcl).
* Both levels carry an ECO reserve: 17 spare clusters in the tile and 52 in
  the top, of 22 cells each, fixed on grids before placement (the floorplan
  description, ECO reserve).
* ID[15:8] comes from eight tie cells that a metal change can flip, placed
  beside the register file (the integration notes, ECO reserve).
* The constraints hold clock paths to 80 ps and data paths to 250 ps, and
  the flat check judges the clock slew.
* In the top's tree, late stream registers get leaf buffers of their own at
  the mean clock, the clock gates' buffers stand halfway to the gates, and
  the trunk's root is a BUFx24. The rows east of the SRAM block are gone.
* The tile's outline is a setting now, the core that the RTL freeze sized.

The run
-------

The repository was cloned at a0d46fb into a fresh folder beside the
specification's locked limits, build/ was linked to an empty folder, and
``make signoff RELEASE=1`` was run. It rebuilt both levels from synthesis to
GDS, ran both whole sign-offs with the release bars and every project check,
in 56 minutes 33 seconds on 15 cores (peak resident memory 7.4 GB for one
process). ``make handoff`` then wrote 21 files and the manifest in 17 s.
The final DEFs of both levels are those of the working build that the
partial runs below judged, by sha256.

Verdicts::

    SIGNOFF PASS bma_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bma: 31 passed; not applicable: antenna, rebuilt, faults

Every project part passed (build/checks/parts.txt), the spare checks, the
version check and the 20 self-tests among them.

Targets of this release
-----------------------

================================= ============ ============ ==============
target                            bar          measured     met
================================= ============ ============ ==============
hold at FF, tile, sign-off        +5 ps        +13.3 ps     yes
hold at FF, block, sign-off       +5 ps        +7.8 ps      yes
hold at FF, flat                  +5 ps        +6.2 ps      yes
setup at SS, tile, sign-off       +10 ps       +27.3 ps     yes
setup at SS, block, sign-off      +10 ps       +19.6 ps     yes
setup at SS, flat                 +10 ps       +29.5 ps     yes
insertion, flat, SS               595 ps       584.4 ps     yes
skew, flat, SS / FF               100 ps       43.5 / 46.5  yes
clock slew, flat, SS              80 ps        72.1 ps      yes
block power, TT, workload         86.03 mW     87.82 mW     no, +4.1%
SLVT share                        0%           0%           yes
router markers                    0            0            yes
flow against sign-off, slacks     3 ps         up to 8.6 ps no, see below
flow against sign-off, arrivals   5 ps         0.3 ps       yes
================================= ============ ============ ==============

Correlation
-----------

The flow's last timing (``make timing-tile timing-bma``) against sign-off's,
on the release layouts; arrivals over the top's 4,059 ``clk`` flip-flops as
earliest / mean / latest in ps:

========================== ==================== ====================
figure                     flow                 sign-off
========================== ==================== ====================
block setup, SS            +11.0                +19.6
block hold, FF             +14.3                +7.8
top arrivals, SS           478.2/503.1/521.6    478.4/503.3/521.8
top arrivals, FF           311.9/338.3/358.4    312.2/338.5/358.7
tile setup, SS             +18.8                +27.3
tile hold, FF              +13.3                +13.3
========================== ==================== ====================

The arrivals agree within 0.3 ps, and so does the tile's hold. The worst
slacks of both levels' port paths do not. Their budgets count from the
register nearest the mean clock arrival, which the constraints' helper
picks, and many registers stand within a fraction of a picosecond of the
mean while their early arrivals differ by up to 9 ps, depending on how deep
in the tree they sit. The flow's timer picked ``u_axis_in.stream_data[0]``
(behind one of the new stream leaf buffers), whose early arrival at FF is
305.0 ps, and sign-off picked ``u_banks.u_fine_pre1.write_data_q[51]`` at
295.8 ps. The same gap was 1.5 ps on release 1.1's layout
(runs/correlation-1.rst). OpenROAD's timer run by the flow on the same DEF,
SPEF and constraints picked the flow's register too, so the difference is not
the timer alone; its cause beyond that was not found. The block's ECO stage
therefore repairs hold to 18 ps, which left sign-off +7.8 ps.

ECO stage
---------

The ``[frozen]`` tables compare each final layout with its routed DEF before
the ECO stage; every kept item passed with 0 changes.

========= ============ ======= ======= ===== ============== ==============
level     cells added  resized removed moved nets rerouted  markers after
========= ============ ======= ======= ===== ============== ==============
bma_tile  0            0       0       0     0              0
bma       218          0       0       0     437            0
========= ============ ======= ======= ===== ============== ==============

The block's cells are 216 HB1xp67 and 2 HB2xp67 (LVT) delay cells on hold
paths, mostly the stream inputs. Setup at SS stayed at +19.6 ps in sign-off.

Block hold, at its cause
------------------------

The first layouts of this release left the block's port hold at FF at
-5.7 ps in the flow, with setup at SS at +12.2 ps on the same paths: the
output stream's registers were clocked 25 ps after the mean at FF, and delay
cells could not close the window. The tree step now gives stream registers
more than 2 ps late their own leaf buffers, tapped from the tree net that
brings them to the mean (20 buffers), which took the flow's port hold to
+10.5 ps with no setup lost. A first try, moving late registers to existing
leaves, found no leaf at the mean within 40 um of them. What the ECO stage
still repairs is the reference-register gap above.

Reserve and version cells
-------------------------

========================== ============= =============
figure                     bma_tile      bma (top)
========================== ============= =============
clusters                   17            52
share of cell area         1.25%         3.63%
farthest logic cell        19.1 um       18.7 um
start utilization          58.1% / 58.9% 52.9% / 53.8%
(without / with reserve)
========================== ============= =============

``make signoff-version`` traced each of the eight ties to its read data
flip-flop and read 0x424D0224 in a gate-level read, and 0x424D0624 with bit
2's tie swapped.

Power
-----

Block power is 87.82 mW at TT on the workload against 84.34 mW in release
1.1 (+4.1%, over the 2% of this release's targets). The top's own power fell
(clock 2.35 against 2.53 mW). Each tile draws 2.33 mW against 2.10 mW, of
which 0.99 mW is its clock tree against 0.77 mW. On the same placement the
tile's tree step built 126 more cells and 18 ps more insertion with the
constraints' new transition limits than without them. The limits stay, and
the tile's tree was not tuned further in this release.

Not checked
-----------

* A layout-level correlation of OpenROAD's timer with sign-off beyond the
  port paths, which gave the same worst slacks as the flow's timer.
* The sign-off DRC deck runs on a sample of the block's windows, and the kit
  has no LVS deck (as in release 1.1).
* 227 of the block's 14,895 compare points rest on random cycles in the RTL
  check.
* No self-test plants a logic cell in a top margin, where the floorplan
  check now allows spares and the last tile's ties.

.. image:: release-1.2.png
   :alt: The routed block of release 1.2
   :width: 400
