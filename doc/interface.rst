Sericite-BMA interface
======================

This is what the chip sees of Sericite-BMA at its ports and registers. The
function behind it is given in the specification (doc/specification.rst).

Ports of ``bma``
----------------

================== ===== ====== ==============================================
port               dir   width  use
================== ===== ====== ==============================================
clk                in    1      core clock, 833 ps (1.2005 GHz)
rst_n              in    1      core reset, active low, asynchronous to clk
pclk               in    1      APB clock, 5 ns, asynchronous to clk
presetn            in    1      APB reset, active low
s_axis_tvalid      in    1      input stream
s_axis_tready      out   1
s_axis_tdata       in    64     four samples a beat
s_axis_tuser       in    1      first beat of a line pair
s_axis_tlast       in    1      last beat of each line
m_axis_tvalid      out   1      output stream
m_axis_tready      in    1
m_axis_tdata       out   32     one result word
m_axis_tlast       out   1      16th word of a pair
apb_psel           in    1      APB slave, in the pclk domain
apb_penable        in    1
apb_pwrite         in    1
apb_paddr          in    12     byte address
apb_pwdata         in    32
apb_prdata         out   32
apb_pready         out   1
apb_pslverr        out   1
scan_en            in    1      scan shift enable
test_mode          in    1      reset bypass and clock gate enable for scan
scan_in            in    9      chains 0 to 7 on clk, chain 8 on pclk
scan_out           out   9
================== ===== ====== ==============================================

Both streams follow AXI4-Stream: a beat moves in a cycle in which valid and
ready are both high, and a source holds valid and its data until then. In
functional use ``scan_en`` and ``test_mode`` are 0.

Input stream
------------

Sample ``j`` of a beat (0 to 3, the earlier sample first) is in bits
``[16j+15:16j]`` of ``s_axis_tdata``, I in the low byte and Q in the high byte,
both two's complement. A pair is 512 beats: beats 1 to 256 are the pre line and
beats 257 to 512 the post line. ``s_axis_tuser`` is 1 on beat 1 only, and
``s_axis_tlast`` is 1 on beats 256 and 512 only.

Framing
~~~~~~~

The input is either inside a pair or hunting for the next one. It hunts after
a core reset and after every complete or dropped pair.

* While hunting, a beat with ``s_axis_tuser`` at 0 is taken and discarded. A
  beat with ``s_axis_tuser`` at 1 (a mark) is beat 1 of a new pair.
* Inside a pair, a mark drops the unfinished pair, whatever its
  ``s_axis_tlast``, and is beat 1 of a new pair.
* A mark that carries TLAST starts its pair and drops it at beat 1. So does a
  mark taken while CTRL.ENABLE is 0, which can only happen inside a pair (see
  Where requests meet). A mark that cuts a pair in either way drops both.
* Any other fault (TLAST missing on beat 256 or 512, or present on another
  beat, which is how a short or long line shows) drops the pair at that beat.

A pair that is dropped adds one to DROPPED, sets ERROR.FRAMING and gives no
output. So while ENABLE is set, a line pair that arrives complete after a
truncated one is always processed.

Ready
~~~~~

``s_axis_tready`` is 1 inside a pair. At a pair boundary and while hunting it
is 1 only if CTRL.ENABLE is 1, a memory bank is free and the previous pair
has been stored whole (its coarse levels take a few cycles after its last
beat), so that a new pair always has a bank to go into. With ENABLE at 0 no
beat is taken outside a pair. ``s_axis_tready`` is 0 while the core is in
reset.

Output stream
-------------

Each pair gives 16 words, in tile order, as the specification gives them.
``m_axis_tlast`` is 1 on the 16th. Words are written into a 16-word buffer, and
a pair starts only when that buffer is empty, so a slow receiver delays the next
pair but never stalls a pair in progress. ``m_axis_tvalid`` is 0 while the core
is in reset, and a core reset empties the buffer.

Registers
---------

The registers are 32 bits wide at word addresses. Reserved bits read 0 and
ignore writes.

======= ========= ====== ========== ==========================================
address name      access reset      content
======= ========= ====== ========== ==========================================
0x000   ID        RO     see below  [31:16] 0x424D, [15:8] version,
                                    [7:0] LANES
0x004   CTRL      RW     0          [0] ENABLE
0x008   SCALE     RW     0          [15:0] phase scale, signed
0x00C   STATUS    RO     0          [0] a pair is being received or
                                    stored, [1] a pair is being processed,
                                    [2] output buffer not empty, [4:3] stored
                                    pairs waiting to be processed (0 to 2)
0x010   ERROR     W1C    0          [0] FRAMING: a pair was dropped,
                                    [1] SEED: a tile reported a late seed
0x014   PAIRS     RO     0          pairs whose 16th word entered the output
                                    buffer, modulo 2^32
0x018   DROPPED   RO     0          pairs dropped by the framing rules,
                                    modulo 2^32
0x01C   ZERO      RO     0          words formed from a zero correlation
                                    (``phi`` taken as 0), counted as they
                                    enter the output buffer, modulo 2^32
0x020   L2P       RO     0          [20:0] check word P of level 2
0x024   L2W       RO     0          [20:0] check word W of level 2
0x028   L1P       RO     0          [20:0] check word P of level 1
0x02C   L1W       RO     0          [20:0] check word W of level 1
0x030   L0P       RO     0          [20:0] check word P of level 0
0x034   L0W       RO     0          [20:0] check word W of level 0
======= ========= ====== ========== ==========================================

ID reads 0x424D0624 in release 2.1: version 0x06 and ``LANES = 36``, the
size that the design is built at. Each release's version:

======== ======= ============ ===============================================
release  version ID           why
======== ======= ============ ===============================================
1.0, 1.1 0x01    0x424D0124   first releases
1.2      0x02    0x424D0224   new base layers
1.3      0x03    0x424D0324   metal-only revision of 1.2 (control fixes)
1.4      0x03    0x424D0324   new base layers with 1.3's function (SRAM clock
                              gates); the release's test bench still checked
                              0x424D0324, so the ties stayed as they were
1.5      0x05    0x424D0524   new base layers with a new function: SCALE
                              taken with each pair, zero correlation, ZERO
                              and the level check words
2.0      0x05    0x424D0524   release 1.5's design closed at 833 ps (the
                              1.2 GHz grade), with the same function
2.1      0x06    0x424D0624   release 2.0 with two framing fixes: ENABLE
                              counts in a mark's handshake cycle, and a mark
                              that does not start its pair is counted
======== ======= ============ ===============================================

Version 0x04 was not used. Releases 1.5 and 2.0 read the same ID, so the
register port does not tell those two grades apart. The version bits come from
eight tie cells rather than from logic, so a metal change can flip any of them
and a metal-only revision of the block can be told apart from software.

The check words L2P to L0W are defined in the specification (Level results).
They hold the last pair whose 16th level 0 result has been taken, from the
cycle after that result until the same cycle of the next pair, which is at
the earliest the 584th ``clk`` edge after the edge at which the pair's 16th
word is taken from ``m_axis`` (486 ns at 833 ps).
Software that reads them after it has taken a pair's last word, and within
that time, reads that pair's words.

STATUS[0] is set from a pair's first beat until the pair's last coarse word
is written, a few cycles after beat 512. STATUS therefore reads 0 only when
nothing is left in the block: no pair is being received or stored, none waits
in a bank or is being processed, and the output buffer is empty. In release
1.2 bit 0 fell with beat 512, so STATUS could read 0 for about six cycles
while the last pair was still being stored.

An access ends with PSLVERR and has no effect if its address is not listed,
if ``apb_paddr[1:0]`` is not 0, if it writes a read-only register, or if the
core is in reset as the bridge sees it. A read that fails returns 0.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* ERROR: a bit that hardware sets in the cycle in which a write of 1 clears
  it stays set.
* SCALE: a pair takes the value that the register holds in the ``clk``
  cycle after its mark's handshake, in which the mark stands in the input
  register, and keeps it until its 16th word enters the output buffer. A
  write performed in that cycle or later serves later pairs only, so SCALE
  may be written at any time, also while pairs are stored and waiting. Releases 1.0 to 1.4 took SCALE when
  the pair started processing, and software had to drain the block before a
  change.
* ZERO counts a word in the cycle in which it enters the output buffer.
  PAIRS counts a pair one cycle after its 16th word enters, so a read in that
  one cycle can find a zero word of the pair counted and the pair not yet.
* CTRL.ENABLE: clearing it stops the input at the next pair boundary. The
  pair being received finishes, and pairs already stored are processed.
  ENABLE counts for a mark in the ``clk`` cycle of the mark's handshake on
  ``s_axis``. At a boundary ``s_axis_tready`` is formed from ENABLE in that
  same cycle, so a mark taken there always starts its pair. Inside a pair a
  mark is taken whatever ENABLE is, and with ENABLE at 0 in its handshake
  cycle it drops the unfinished pair and its own (Framing), so DROPPED counts
  two. The input then hunts with ``s_axis_tready`` low, so no further beat is
  taken until ENABLE is set. After that, beats without ``s_axis_tuser`` are
  taken and discarded until the next mark.
* PAIRS, DROPPED, ZERO and the check words: a read returns the value of the clk cycle in which the
  register file takes the request.
* ERROR.SEED and ERROR.FRAMING are set by hardware only; both are never set
  in the same cycle from the same pair, and each counts as its own bit.
* Memories: the input and the processing never use the same bank, and the
  fine and coarse memories of a bank are written only by the input.

For example, if a write that clears ENABLE is performed in the very cycle in
which a mark is handed over at a boundary, ENABLE is still 1 in that cycle,
so the pair starts, is received whole and is processed, and the input stops
at the boundary after it. A SCALE write performed in that cycle serves the
same pair, since SCALE is taken one cycle later.

ENABLE is caught in a flip-flop beside the input register, and that copy,
with the mark's TLAST, is applied where the mark enters the framing state's
next value, the term from which ``s_axis_tready`` is formed. The mark and
these flip-flops settle early in the cycle, while the framing checks of the
beat in the input register settle late, so the gate sits on the early inputs
and the output's 376 ps budget keeps the path it had. The input register,
which takes the late port inputs, stays free of logic.

APB and the clock crossing
--------------------------

The bridge runs on ``pclk``. For an access it holds address, direction and
write data in registers and raises a request, which the register file sees
through a two-flop synchronizer. The register file performs the access in one
``clk`` cycle, holds the read data and the error flag, and raises an
acknowledge, which the bridge sees through its own synchronizer. The bridge
then ends the APB access with PREADY, drops the request, and waits for the
acknowledge to fall before it takes the next access. Address, write data and
read data are stable whenever the request or the acknowledge that guards them
is high. An access takes about seven ``pclk`` cycles.

Resets
------

========== ======= ============ ===============================================
reset      domain  minimum      effect alone
========== ======= ============ ===============================================
rst_n      clk     64 clk       empties both banks and the output buffer, drops
                   cycles       the pair in flight, returns every register to
                                its reset value, resets the tiles, and makes the
                                input hunt for the next pair mark
presetn    pclk    4 pclk       resets the bridge only; processing and register
                   cycles       values go on, and a write that it cuts either
                                took effect whole or not at all
========== ======= ============ ===============================================

Both are active low and may be asserted and released at any time relative to
their clocks, alone or together. Each is synchronized by two plain flip-flops,
so the logic enters and leaves reset on clock edges, two cycles after the pin.
The core reset then travels down the tile chain one hop a cycle. The minimum of
64 cycles covers the 16 hops and lets the bridge, which sees the core reset
through its own synchronizer, cancel a request before the register file leaves
reset. The minimum of four ``pclk`` cycles lets the register file see a
cancelled request fall and drop its acknowledge.

No port accepts a transfer while the logic behind it is in reset:

* ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the second ``clk`` edge
  after ``rst_n`` falls until the second ``clk`` edge after it rises.
* An APB access that finds the bridge in reset, or the core in reset as the
  bridge sees it, ends with PREADY and PSLVERR in its first access cycle, or
  in its second if the bridge leaves reset as that cycle begins, and has no
  effect. An access is counted by the ``pclk`` edge that samples its setup
  phase, the first edge after the reset pin rises being the first. The bridge
  sees the core reset about three ``pclk`` cycles late, so an access at the
  first edge after ``rst_n`` rises always ends with PSLVERR, and from the
  sixth edge an access proceeds. After ``presetn`` rises, the bridge also
  takes the core as in reset until its synchronizer has seen otherwise, so an
  access at the first to fourth edge after that rise ends with PSLVERR too,
  and from the fifth it proceeds.
* A core reset cuts an output packet short. The receiver sees bit 31 set on
  the next pair's first word and should discard the unfinished packet.

In ``shift`` mode ``test_mode`` bypasses both synchronizers.

Ports of ``bma_tile``
---------------------

The tile is a hardened block. Its ``up_`` pins face the top along the chain and
its ``dn_`` pins face away from it. Every output is driven by a register.

================== ===== ========= ===========================================
port               dir   width     use
================== ===== ========= ===========================================
clk                in    1         core clock
up_rst             in    1         synchronous reset from upstream
dn_rst             out   1         the reset, one cycle later
up_strm_valid      in    1         stream beat valid
up_strm_sol        in    1         start of line
up_strm_eol        in    1         end of line
up_strm_pre        in    32        four pre envelopes
up_strm_post       in    32        four post envelopes
dn_strm_*          out             the stream, one cycle later
up_seed_valid      in    1         seed valid
up_seed_ks         in    11        kernel start, signed
up_seed_offset     in    8         window start less kernel start, signed
dn_seed_*          out             seeds not taken, one cycle later
up_res_valid       out   1         result valid
up_res_sad         out   14        minimum SAD
up_res_lane        out   LANE_BITS lane of the minimum
up_res_err         out   1         late or missing seed
dn_res_*           in              results from downstream
scan_en            in    1         scan shift enable
test_mode          in    1         clock gate enable for scan
scan_in            in    8         one segment of each clk chain
scan_out           out   8
================== ===== ========= ===========================================

``LANE_BITS`` is ``ceil(log2 LANES)``, 6 for ``LANES = 36``. Tile 16's
``dn_res_*`` inputs are tied inactive at the top, and its ``dn_strm_*``,
``dn_seed_*`` and ``dn_rst`` outputs are left open.
