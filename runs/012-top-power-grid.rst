The top's static drop, and a routing knot at the hub
====================================================

The second whole run of record 011 left the top's static drop at 3.48% on
VDD and 3.23% on VSS, against the top's 2.0%::

    FAIL  ir    fail drop/VDD: 3.48 % (at most 2), 24.3 mV at g_tile[5].u_tile (257.688, 376.281)

Where the drop is
-----------------

``scripts/ir_breakdown.py`` follows the sign-off's current file of VDD from
the worst node up to a feed point, along the upward via or the segment with
the most current at each step. Each segment's drop is its current times its
resistance, from the sign-off's sheet resistance of each layer, the strap
widths and the cut count of each via array. The segments add up to 23.8 of
the 24.3 mV:

=====================================  =========
Part of the path                       Drop (mV)
=====================================  =========
tile's M6 pin, 5.5 um to the next M7   9.07
M6 to M7 vias (6 cuts)                 1.27
M7 strap                               0.76
M7 to M8, M8 to M9 vias                0.03
M8 strap                               4.25
M9 strap, into the feed point          8.46
=====================================  =========

The sign-off takes each tile's current in at one node on each of its M6
pins, at the middle of the tile (x = 257.688 um in the east column), and the
top's M7 pairs stood every 10.8 um, so the current ran 5.5 um along a pin of
0.288 um before it reached M7. A feed point was one 2 um square on one M9
strap, and 6.6 mA came into it.

Steps
-----

Each step was judged by the sign-off's power and drop checks (``signoff run
--only power,ir``) on the routed top of d14a4fb, with the new grid's special
nets, written by the floorplan's grid script, put in place of the old ones.

=============================================================  ======  ======
Grid and feed points                                           VDD %   VSS %
=============================================================  ======  ======
d14a4fb: M7 every 10.8 um, M8 every 21.6 um, one point a bump  3.48    3.23
feed points along the strap under each 11 um pad               2.92    2.61
and M7 pairs every 5.4 um over the tiles                       3.02    2.39
and M7 pairs every 2.7 um over the tiles                       2.48    1.99
and M8 pairs every 10.8 um                                     1.44    1.30
instead of M8, bumps on every second strap, 9 um pads          1.68    n/a
=============================================================  ======  ======

The pad is 11 um wide, 39% of the 28.5 um between the nearest bumps of the
two nets, as "Ness-TF implementation, Power grid" derives. Pairs every
5.4 um put a strap on the middle node of the east tiles' VDD pins but not of
the west tiles', so the worst moved to tile 2 and M8 took the most of it.
With pairs every 2.7 um no node is more than 1.35 um from a strap, and the
drop on M6 fell to 1.0 mV, while 12.3 mV went along M8 to the straps with
bumps. Doubling the M8 straps halved that. The drop on the worst path of
the last row::

    M6 1.43, M6 to M7 vias 1.18, M7 0.52, M8 5.57, M9 1.26 mV (sum 10.0 of 10.1 mV, 1.44%)

Doubling the bumps instead left more drop and would ask more of the
package, so the grid was changed. A track count over the tile columns on
the routed top of d14a4fb found about 270 signal wires on M7 across any
row of either column. Over a tile column (138.7 um, 2,167 M7 tracks) the
pairs every 10.8 um took about 260 tracks, and every 2.7 um take about
1,040, which leaves 1,127 for the 270 wires.

A routing knot at the hub
-------------------------

The first top with the new grid (e8826c8 with the route gate of 4764b99)
met at global route (+37.1 ps against the gate of -20 ps), but detailed
routing left 34 violations after 30 iterations, all within 2 um of the
hub's south-east corner, where the row-0 tile meets the spine::

    [INFO GRT-9011] Tightest area (187.0, 11.4) (189.2, 13.7) um: 117% of what detailed routing can fill
    [WARNING DRT-9910] 34 violations are left after 11 rounds; this call does not close the route.

A second router call from its wires stayed at 34. The global router had
named the same corner on d14a4fb (120%), whose routing happened to close.
67 registers of the link 1 output stage and their muxes sat in a 10 by
9 um box there. The hub now keeps cells out of strips 4.32 um wide under
both corners where the row-0 tiles meet the spine. As hard blockages
(12cfb02) they stopped detailed placement on the rows' end caps inside
them::

    [WARNING DPL-9532] 8 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_57_2_Left_1624. Make the blockage -soft, or leave these cells out of it.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

As soft blockages (983c57f) global routing's tightest area fell to 104%
(at the hub's west side, 149.3, 21.7 um), setup on the global routes read
+31.6 ps, and detailed routing ended with no violation.
