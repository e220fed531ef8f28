Lane count from the first synthesis
===================================

The tile was synthesized at 941 ps with the slow-corner libraries (LVT, RVT
and SLVT), registers kept under their own names, from commit 1f8eec8. The
same RTL was synthesized once with ``LANES`` = 16 and once with ``LANES`` = 8.

=======  ======  =========  ==========  ===========================
LANES    Cells   Registers  Area (um2)  Distance from 24,000 cells
=======  ======  =========  ==========  ===========================
16       30,454  11,234     9,820.6     +6,454
8        26,189  10,602     9,264.8     +2,189
=======  ======  =========  ==========  ===========================

The lane count is the sizing parameter, and 8 lanes come nearer the planned
24,000 cells, so ``LANES`` is set to 8. Most of the tile does not scale with
the lanes. The accumulators, the peak finder's copy (3,072 flops each) and
the edge registers (about 1,100 flops) are the same at both counts, which is
why halving the lanes saves only 14% of the cells.

With 8 lanes a tile takes 16 cycles per hit, so the array sustains one
routed hit every two cycles. The throughput goal of 990 routed hits per
1,000 cycles assumes 16 lanes and cannot be met at 8. It is listed as
pending with the measured figure. Both runs estimated the clock as met
(by the synthesis estimate of the layout, 0 ps and 1 ps to spare).
