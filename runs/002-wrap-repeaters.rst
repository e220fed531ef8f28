Wrap repeaters and long nets at top placement
=============================================

The placed top missed setup by 314 ps (TNS -18,547 ps), and the worst paths
were all on the azimuth wrap, from the ``xs_tx_data`` pins of row 0 to the
``xn_rx_data`` pins of row 3 and back, about 583 um apart. The placer had
estimated these wires with the platform's mean resistance, led them round the
tiles, whose layers up to M6 are closed, and buffered them with 12 to 14
small cells (1.5 times the straight length, 1,090 ps per mm against 317 at
best). The failing-path report gave for the worst end::

    g_tile[7].u_tile/xn_rx_data  -314.3  launch 137.9  buffer 711.2  wire 279.3
      best_wire 184.6  buffers 12  distance 582.64  length 906.77  detour 1.556

Fix
---

Every net that joins tiles two or more rows apart (600 nets, the vertical and
the diagonal wrap) now gets a BUFx4f repeater in each channel it crosses and
one beside a driver on an outer row, placed on the straight line between its
pins before global placement and kept from repair. These nets are estimated
and routed on M7, and the other nets longer than 140 um on M6 to M7. Timing
repair now runs after placement, and at the top it may spend 20% of area for
1% of the period. The worst wrap path then met with 124 ps to spare.

Putting the window and time bounds of the register file into the hub region,
since only the window match reads them, was tried and taken back: the
dispatch paths still ran 311 to 341 um for ends 41 to 56 um apart, because the
256 comparators spread by their own size, and the link receivers moved away
from their ports (WNS -100.5 ps).

==================================  ===========  =========  =========  ===========
Run                                 Commit       WNS (ps)   TNS (ps)   Hold (ps)
==================================  ===========  =========  =========  ===========
before                              e772b70      -314.3     -18,547    5.7
repeaters, long nets, repair        e772b70 +    -55.5      -214       9.3
and bounds in the hub (taken back)  e772b70 +    -100.5     -633       14.0
repeaters, repair at 20% a period   e772b70 +    -49.9      -95        10.0
on the routed tile's views          e772b70 +    -24.4      -68        13.6
new tile and spine RTL              1747930 +    +51.5      0          12.8
hit ports registered in the RTL     2644403 +    +14.5      0          8.3
==================================  ===========  =========  =========  ===========

"+" marks uncommitted flow changes. Hold is with ideal clocks.

What stayed open
----------------

Before the RTL of 1747930 the last misses were the ``ready_q`` and
``stopped`` registers of ``tf_link_rx``, which take ``hitN_valid`` and
``hitN_data`` through 18 to 20 gates after the 375 ps input delay (480 ps of
logic). No layout change reaches these, and with that RTL they meet. The
repeater spacing is not yet checked against the routed and extracted wrap.
