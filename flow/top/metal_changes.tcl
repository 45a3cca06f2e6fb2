# Release 1.3: metal changes on release 1.2's top
#
# Each spare line takes the nearest free spare of the listed cells to the
# logic that it joins, drives its inputs from the nets that the named pins
# are on, and moves the listed load pins onto its output. A net is named by
# a pin on it as it stands in release 1.2, or as eco:LABEL for the output of
# an earlier line. A retie line drives a tie cell's net from the nearest free
# spare tie of the other value and cuts the old tie off it. Names are
# release 1.2's, which the rebuilt base keeps.

set metal_release 1.3

# STATUS bit 0
# The read multiplexer takes ~in_pair on its STATUS term. It now takes
# ~(in_pair | storing), through release 1.2's buffer on that term.
set metal_changes {
  {spare busy {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L}
    {A u_axis_in.in_pair$_DFF_P_/QN B u_axis_in.storing$_DFF_P_/QN} {}}
  {spare busy_n {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L INVx4_ASAP7_75t_R INVx4_ASAP7_75t_L}
    {A eco:busy} {rebuffer548/A}}
}

# Pair start with ENABLE clear
# _22698_ gives the mark (stream_taken & stream_user) and rebuffer554
# ~enable. The mark ANDed with enable, and in_pair & ~mark, drive the OR
# inputs of _22699_, the framing state's next value. That gate's other
# inputs hold the late framing checks on the path to s_axis_tready, which
# the change leaves alone. in_start takes the gated mark with ~rst, after
# the OR inputs, since the reset's tree arrives late. The start pulse of
# _27764_ also enables the beat count and feeds the drop and flush terms,
# which keep it ungated, so beat_valid is gated after its own OR gate
# _27766_ instead.
lappend metal_changes \
  {spare mark_n {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L INVx4_ASAP7_75t_R INVx4_ASAP7_75t_L}
    {A _22698_/Y} {}} \
  {spare mark_enabled {NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_L}
    {A eco:mark_n B rebuffer554/Y} {_22699_/A2}} \
  {spare pair_kept {NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_L}
    {A u_axis_in.in_pair$_DFF_P_/QN B _22698_/Y} {_22699_/A1}} \
  {spare start_n {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_L}
    {A _27764_/A B eco:mark_enabled} {}} \
  {spare start {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L INVx4_ASAP7_75t_R INVx4_ASAP7_75t_L}
    {A eco:start_n} {u_axis_in.in_start$_SDFF_PP0_/D}} \
  {spare beat_valid_n {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L INVx4_ASAP7_75t_R INVx4_ASAP7_75t_L}
    {A _27766_/Y} {}} \
  {spare beat_valid {AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_L}
    {A1 _22698_/Y A2 rebuffer554/Y B eco:beat_valid_n} {u_axis_in.beat_valid$_SDFF_PP0_/D}}

# Version 0x03
lappend metal_changes \
  {retie version_0 {TIEHIx1_ASAP7_75t_R} {u_regfile.g_version[0].u_cell.g_tie.u_tie/L}}
