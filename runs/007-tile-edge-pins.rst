Tile north and south pins spread for the wrap
=============================================

Detailed routing of the top in record 005 stalled on about 15,000 M7 shorts
between wrap segments that shared a track over a whole tile. The pin placer
had put the tile's 262 north pins, and the south pins under them, into the
western 80 um of the edge, mostly 0.096 um apart, while M7 (0.064 um pitch)
is the only layer open over the tiles::

    pin spacing on the north edge (um):  0.096 x 163, 0.192 x 21, 0.288 x 14, 0.480 x 10
    first and last pin:                  xn_tx_data[56] at 0.780, xn_tx_data[95] at 79.596

Fix
---

``tile_pins.tcl`` now places the north and south pins itself, in pairs, at
the widest pitch that is a multiple of 0.192 um (4 M5 and 3 M7 tracks) and
fits between the core margins. The handshakes come first from the west, then
``xn_tx_data[i]`` and ``xn_rx_data[i]`` for each bit, with each ``xs_`` pin
under its twin as before::

    tile pins: 262 north and 262 south pins from 19.212 um at 0.384 um

The tile was run again from placement to GDS and views on the RTL of 2644403,
in a scratch build, since a full sign-off run of the tile was still reading
the tile's layout.

================  ============  =========  ========  =========  ========  ====  ===========
Stage             Commit        WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC   Area (um2)
================  ============  =========  ========  =========  ========  ====  ===========
clock tree        79b83af +     +26.6      0         +12.2      n/a       n/a   n/a
global route      79b83af +     +16.6      0         n/a        0         n/a   11,205
final, extracted  79b83af +     +23.1      0         n/a        0         0     11,205
================  ============  =========  ========  =========  ========  ====  ===========

The commit column is the flow that the tile was run with, and "+" the changed
pin script. Timing stayed met with the fixed pins (the tile of record 003, on
the RTL of 1747930, ended at +9.4 ps). Detailed routing was clean in its 6th
iteration. On these pins the top's wrap routed without a short (record 008).

What went unchecked
-------------------

The new tile has had no sign-off run, and the hold margin was read only after
the tree. The top M7 straps (10.8 um pitch) lie over some of the pins in each
orientation, so those wrap nets step to a free track in the end strips and
channels.
