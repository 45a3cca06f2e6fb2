Sizing of LANES
===============

The plan sizes the block at about 368,000 placed cells and lets LANES lie
between 24 and 36, set from the placed count of the first tile placement
(design review R-9). The tile was first synthesized and placed at 32 lanes.

=================================== ================ ================
figure                              32 lanes         36 lanes
=================================== ================ ================
tile cells after synthesis          15,956           17,347
tile flip-flops after synthesis     4,039            4,183
tile cells placed (taps included)   17,800           19,331
growth, placed over synthesized     1.12             1.11
tile outline (um)                   47.20 x 109.08   48.87 x 112.59
start utilization                   57.97%           58.03%
=================================== ================ ================

Placed cells include the scan flip-flops, the eight lockup latches, the tap
cells and the repair buffers of the placement stage.

At 32 lanes the 16 tiles would place about 285,000 cells, and with the top's
22,700 placed cells (taps included) the block would hold about 308,000, 16%
short of the plan. The lane count scales only the lanes and the minimum tree,
about 390 placed cells a lane, so no size within the plan's range reaches
368,000. We set LANES to 36, the largest the plan accepts, which comes
nearest: 16 x 19,331 + 22,718 = 332,000 placed cells, 10% short. Padding
the design to reach the figure would add cells that serve no function, so the
shortfall stands and is listed as open.

The first clock tree will add buffers at both levels, and the count is to be
checked again then.

The figures come from ``make place-tile`` and ``make place-bma`` at commit
45a2600 (36 lanes) and the first tile placement at commit bbcd06b (32 lanes).
