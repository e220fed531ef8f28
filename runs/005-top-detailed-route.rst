Top detailed routing does not converge
======================================

The top (RTL of 1747930 with uncommitted flow changes) was taken from its
clock tree of record 004 through global routing, with the wrap on M7, the
clock trunk on M7 and the long nets on M6 to M7. Global routing left no edge
over its track count, though many over the derated capacity, and met the gate
before detailed routing. The router counted 4,479 gcell edges over the
derated capacity by 7,703 tracks, all with free tracks, and its tightest area,
(176.7, 22.8) to (179.0, 25.1) um, at 130% of what detailed routing can fill::

    route gate: worst setup slack -18.0 ps on global routes, limit -20 ps

Detailed routing fell from 34,939 violations to 18,875 in four iterations and
then hardly moved, so it was stopped. 15,077 of them were shorts on M7, each
between two wrap segments that share a track over a whole tile, 270 to 310
markers a pair::

    violation type: Short
        srcs: net:wrap_480_3 net:wrap_244_0
        bbox = (225.2160, 6.3890) - (225.2480, 6.4430) on Layer M7

The pairs are a wrap net coming down to row 0 and one going up from it, whose
pins are neighbours on the tile's south edge. The tile's 262 north pins, and
the south pins under them, lie in the western 80 um of its edge, mostly
0.096 um apart, while M7 has a pitch of 0.064 um and is the only layer open
over the tiles. The other congestion is in the hub beside the pins, where the
hold buffers of record 004 stand.

=====================================  =========  ==========  ==================
Wrap layers in routing                 Gate (ps)  DRC at it.  Outcome
=====================================  =========  ==========  ==================
M7                                     -18.0      18,875 (3)  stopped
M6 to M7, for steps in the strips      -117.5     19,769 (3)  stopped
any (M2 to M7)                         -251.9     n/a         stopped at gate
=====================================  =========  ==========  ==================

With M6 allowed the shorts stayed (17,098 on M7), and with every layer the
wrap took the slow lower layers. The gate was lowered to -150 ps for the
second try alone, to see whether detailed routing would converge, and is
back at -20 ps.

On the RTL of 2644403, with 208 long nets (up from 34) and the hub region
26 um tall, global routing itself stops with overflow at the south end of the
spine, between the two tiles of row 0, and detailed routing does not start.
The router reported the area from (139.1, 0.0) to (180.7, 110.0) um, where
1,980 nets must cross its edge against 2,289 tracks, and ended with
congestion.

What stays open
---------------

The top has no routed database and no GDS. On the latest RTL the spine's
south end between the row-0 tiles must first hold its nets: the hub, the
link ports and the wrap's diagonal all cross it. The likely cure, not yet tried,
is to spread the tile's north and south pins over the whole edge at a
multiple of the M7 pitch (at least 0.192 um), so that every wrap net has a
track of its own straight over its pins, and to route the wrap with no
repeater offset from its pin. That changes the tile's pins, and so its
layout and views.
