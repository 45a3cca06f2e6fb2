correlation-2: the flow's last timing in sign-off's order, on release 1.2
=========================================================================

Both levels' release 1.2 databases (commit a0d46fb, build of the release
run) were timed by the flow's last timing at SS, TT and FF, first as it stood
and then with the parasitics read before the constraints and again after
them, which is the order of sign-off's timing step. The final databases, the
SPEF files and the tile's timing views and LEF were copied into a build
folder of their own, and the recipes of ``timing-tile`` and ``timing-bma``
were run there by hand with four threads, in 1 to 3 s for each corner. As it
stood, the step wrote release 1.2's flow reports byte for byte.

Sign-off's figures are those of the release 1.2 run in its functional mode:
the worst slacks, each endpoint's worst path and the reference registers that
its timing step lists. Its SPEF files equal the flow's but for the header.

Cause
-----

The port budgets count from the register nearest the mean clock arrival,
which the constraints' helper picks while the SDC is read. Sign-off reads the
SPEF first and so picks on extracted arrivals. The flow read the SDC first
and picked on arrivals without wire parasitics. At the block's FF corner that
gave ``u_axis_in.stream_data[0]``, whose early arrival on the extracted wires
is 304.9 ps, against 295.7 ps for the register that the flow picks now.

With the SPEF first, the flow picks sign-off's pclk register at every corner.
For clk it picks a register whose early arrival lies within 0.15 ps of
sign-off's, but not the same one. Many registers stand within hundredths of a
picosecond of the mean, and the two timers' mean arrivals differ by about
that much. OpenROAD's timer, run on the flow's own scripts and the same DEF,
picked sign-off's registers at every corner and gave sign-off's worst slacks
to 0.1 ps, so what remains below lies in the layout tool's timer.

Reading the SPEF once before the SDC gave the same figures as reading it
before and again after, at every corner, also with a trial SDC that set the
tile's chain output loads to 40 fF after the pick. In OpenROAD's timer, which
sign-off runs, that trial read the chain outputs' worst setup at SS as +85.7
ps with one read and +80.0 ps with two. The flow therefore reads it twice, as
sign-off does.

The step now also writes ``timing_<corner>_ports.txt`` with the reference
registers, their clock arrival, and the worst port paths.

Correlation table
-----------------

Slacks in ps. At every corner the worst setup path of both levels is a port
path, in the flow and in sign-off, and so is the block's worst hold at FF.
The port rows give each endpoint's worst path, as sign-off lists them.

=================== ============ ============ ============
figure              flow, before flow, after  sign-off
=================== ============ ============ ============
block setup, SS     +11.0        +19.5        +19.6
block setup, TT     +150.6       +159.7       +159.6
block setup, FF     +220.3       +230.0       +231.2
block hold, SS      +43.4        +43.4        +43.3
block hold, TT      +28.4        +23.0        +23.2
block hold, FF      +14.3        +5.1         +7.8
block port hold, SS +48.5        +48.5        +49.0
block port hold, TT +29.2        +23.0        +23.2
tile setup, SS      +18.8        +13.5        +27.3
tile setup, TT      +43.9        +43.9        +64.4
tile setup, FF      +58.8        +61.3        +74.7
tile hold, SS       +43.0        +43.0        +43.0
tile hold, TT       +25.7        +25.7        +25.7
tile hold, FF       +13.3        +13.3        +13.3
tile port hold, SS  +90.4        +92.9        +119.6
tile port hold, TT  +64.8        +64.8        +64.7
tile port hold, FF  +21.0        +20.8        +20.8
=================== ============ ============ ============

Reference registers of clk, with their early arrival in ps as the flow reads
it on the extracted wires:

====== ====================================== ====================================== ======================================
corner flow, before                           flow, after                            sign-off
====== ====================================== ====================================== ======================================
block
SS     u_collector.halves_q[10][4], 450.1     u_banks.u_fine_pre0.read_data[36],     u_banks.u_fine_pre0.read_data[47],
                                              440.7                                  440.8
TT     u_output.out_data[13], 354.6           u_banks.u_fine_post0.address_q[7],     u_banks.u_fine_pre0.write_data_q[51],
                                              345.7                                  345.8
FF     u_axis_in.stream_data[0], 304.9        u_banks.u_fine_pre1.write_data_q[52],  u_banks.u_fine_pre1.write_data_q[51],
                                              295.7                                  295.8
tile
SS     u_minimum.g_level[2].lane_kept[0],     u_window.g_slot[12].value[17], 179.3   g_lane[28].u_lane.sad[6], 179.3
       182.2
TT     g_lane[24].u_lane.distance[3][0],      g_lane[28].u_lane.pair[1][3], 133.5    g_lane[28].u_lane.pair[1][5], 133.5
       133.6
FF     g_lane[3].u_lane.distance[0][0], 108.1 g_lane[24].u_lane.pair[1][6], 108.0    g_lane[24].u_lane.pair[1][2], 108.0
====== ====================================== ====================================== ======================================

The block now agrees with sign-off within 3 ps at every corner, the largest
gap being hold at FF (+5.1 against +7.8 ps). The tile's setup does not: it
reads 13.4 to 20.5 ps worse than sign-off, and at SS 5.3 ps worse than before
the change, since the old reference register at SS was 2.9 ps late.

Remaining differences
---------------------

Split by the kind of port, as flow after the change / sign-off:

========= =============== =============== =============== ==============
where     input setup     output setup    input hold      output hold
========= =============== =============== =============== ==============
block, SS +19.5 / +19.6   +107.5 / +128.1 +48.5 / +49.0   +84.8 / +105.0
block, TT +159.7 / +159.6 +243.3 / +257.8 +23.0 / +23.2   +58.9 / +73.3
block, FF +230.0 / +231.2 +311.8 / +325.6 +5.1 / +7.8     +43.1 / +52.5
tile, SS  +27.2 / +27.3   +13.5 / +38.8   +142.0 / +141.9 +92.9 / +119.6
tile, TT  +193.2 / +193.3 +43.9 / +64.4   +64.8 / +64.7   +66.8 / +81.7
tile, FF  +280.7 / +280.8 +61.3 / +74.7   +20.8 / +20.8   +46.2 / +56.1
========= =============== =============== =============== ==============

Output ports. The two timers read an output delay with a reference pin
differently. For setup, the layout tool's timer takes the reference
register's early clock arrival on the capture side and removes the
pessimism of the tree that it shares with the launching register. Sign-off's
timer takes the late arrival and removes none. For hold it is the other way
round. The worst output paths therefore read 9 to 27 ps worse in the flow.
In the tile they are the scan outputs, which are the flow's worst setup paths
at every corner. The capture side of ``scan_out[6]`` at TT, in the flow (ps)
and then in sign-off (ns)::

     15.6216    0.5938 1074.5493 ^ g_lane[28].u_lane.pair[1][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              -28.0000 1046.5493   clock uncertainty
                2.6669 1049.2163   clock reconvergence pessimism
             -342.0000  707.2163   output external delay
                         43.8756   slack (MET)

      0.0186    0.0008    1.0977 ^ g_lane[28].u_lane.pair[1][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               -0.0280    1.0697   clock uncertainty
                0.0000    1.0697   clock reconvergence pessimism
               -0.3420    0.7277   output external delay
                          0.0644   slack (MET)

The flow's reading is the more pessimistic one in both checks, so the gap
costs margin but hides no failure. It lies in the timers, not in the step's
order.

Block hold at FF. The flow's worst hold path runs from ``m_axis_tready`` to
``u_output.count[3]``, which sign-off reads at +8.5 ps. The reference
arrivals differ by 0.06 ps. The difference is in the AO33x2 ``_36386_``,
whose step on the path takes 10.4 ps in the flow and 14.2 ps in OpenROAD's
timer. The layout tool times inputs of a gate that carry one signal as
switching together, which shortens early delays, and sign-off's timer times
them one by one. With the layout
tool set to time them one by one, the block read +8.2 ps hold at FF and
+20.1 ps setup at SS. That setting is not in the flow.

Not checked
-----------

* Shift mode, and the flat timing of the block with its tiles.
* The other steps that read the constraints. The ECO stage (flow/eco.tcl) and
  the block's timing views (flow/top/views.tcl) still read the SPEF after
  them, so the ECO stage repairs hold against the reference register that the
  old order picks, and the placement, tree and repair stages pick theirs
  before any wire estimate.
* No sign-off was run on these figures; the sign-off column is release 1.2's.
