Ness-TF interface
=================

Ness-TF finds track candidates in the routed hits of one detector sector. It
evaluates every hit against a grid of 64 azimuth rows by 16 impact-parameter
(IP) bins and sends one 64-bit word for each local maximum of the response.
This document gives what you see at the ports and registers of the top level
``ness_tf`` and of the hardened tile ``tf_tile``, fully enough to verify
against. The algorithm follows "Status report on Retina activities in
Milano" (the retina algorithm and switch slides), and the end-of-event words
follow "An optical network for accelerating real-time tracking with FPGAs"
(section 6).

Grid and numbering
------------------

The grid is split among eight tiles of 16 rows by 8 columns. A tile is
numbered by ``tile_id = {row[1:0], side}``. Side 0 is left of the spine,
side 1 right of it, and tile row 0 is at the south.

========================  ==============================================
Quantity                  Rule
========================  ==============================================
Global azimuth ``a``      ``16*row + i`` for local row ``i`` (0 south to 15 north)
Global IP bin ``g``       ``8 + c`` on side 1, ``7 - c`` on side 0, for local column ``c``
Local column 0            faces the spine on both sides
Azimuth                   wraps, so azimuth 63 is next to azimuth 0
IP                        does not wrap; bins 0 and 15 are the grid edges
Cell key                  ``(a, g)``, compared by ``a`` first, then ``g``
========================  ==============================================

Top-level ports
---------------

All top-level ports are on the south edge of the die.

============  ====  =====  ======  ===============================================
Port          Dir   Width  Clock   Function
============  ====  =====  ======  ===============================================
clk           in    1              core clock, 941 ps
hclk          in    1              fabric clock, 4.0 ns, asynchronous to ``clk``
rst_n         in    1      async   core reset, active low
hresetn       in    1      hclk    fabric reset, active low, synchronous
hitN_valid    in    1      clk     hit link N (N = 0, 1) word valid
hitN_data     in    48     clk     hit link N word
hitN_ready    out   1      clk     hit link N ready
trkN_valid    out   1      clk     track link N word valid
trkN_data     out   64     clk     track link N word
trkN_ready    in    1      clk     track link N ready
hsel          in    1      hclk    AHB-Lite slave select
haddr         in    16     hclk    byte address
htrans        in    2      hclk    transfer type
hwrite        in    1      hclk    write
hsize         in    3      hclk    transfer size
hwdata        in    32     hclk    write data
hready        in    1      hclk    previous transfer done
hrdata        out   32     hclk    read data
hreadyout     out   1      hclk    slave ready
hresp         out   1      hclk    0 OKAY, 1 ERROR
scan_en       in    1              scan shift enable, 0 in functional mode
scan_mode     in    1              test mode, 0 in functional mode
scan_in       in    33             chains 0 to 31 on ``clk``, chain 32 on ``hclk``
scan_out      out   33             chain outputs
============  ====  =====  ======  ===============================================

Both hit links and both track links use a valid/ready handshake. A word
moves in every cycle in which valid and ready are both high. The sender holds
valid and the word stable until the word moves. Ready may rise or fall in any
cycle and does not wait for valid.

Hit words
---------

A hit word is 48 bits. Bit 47 set marks an end-of-event (EOE) word.

========  ========================
Bits      Hit word
========  ========================
47        0
46:44     layer (0 to 7)
43:28     coordinate ``u``
27:12     coordinate ``v``
11:0      time stamp ``t``
========  ========================

In an EOE word, bit 47 is 1, bits 46:32 are ignored and bits 31:0 hold the
event ID.

Event IDs are compared as
32-bit serial numbers: ID ``x`` is older than ``y`` when
``(x - y) mod 2^32 >= 2^31``. The IDs of the events in the array at one
time must lie less than ``2^31`` apart. For two IDs exactly ``2^31`` apart
the outcome is free.

Hit routing
-----------

A hit passes the time window when ``TMIN <= t <= TMAX``. A hit that fails it
is dropped and counted in ``TIME_DROPS``. A hit that passes goes to tile
``k`` when ``WLO[k][layer] <= u <= WHI[k][layer]``, so one hit can go to any
number of tiles. A hit that passes the time window but no tile window is
dropped and counted in ``UNROUTED``. An EOE word goes to every tile. The
words that a tile receives from one link keep that link's order.

Each tile receives the 35 bits of layer, ``u`` and ``v``. The time stamp is
not used after the time window.

Event alignment
---------------

Each tile's merger takes the words of both links for the tile and closes
one event at a time:

1. While an event is open, hits from either link go to the tile in any
   order.
2. When both links have delivered an EOE with the same ID, the tile gets
   one EOE with that ID.
3. When the two IDs differ, the event closes with the older ID alone, and
   that event and the next one are flagged misaligned. The newer EOE is kept
   and closes the next event on its link.

A lost EOE therefore costs at most two flagged events, and the links
realign without a reset. An EOE ID that reads N events too new holds its
link's words until the other link reaches that ID, and flags up to 2N + 2
events, some IDs closing twice. Every tile sees the same sequence of event
IDs and flags, because every merger sees the same EOE words in the same order.

A tile takes at most 256 hits for one event. Further hits of that event are
dropped and counted in ``OVERFLOW_DROPS``, and the tile is overflowed for
the event. An overflowed tile sends no track words for the event, sends
zeros with the overflow bit on all five edge links, and reports itself in
the EOE flags of its output link. The result does not depend on how the two
links interleave.

Response
--------

Every tile holds one receptor ``(u_r, v_r)`` for each cell and layer, a
32-entry table ``WEIGHT`` of 8-bit weights, and the setting ``DIST_SHIFT``
(0 to 15). For each hit on layer ``L`` that the tile receives, every cell of
the tile is updated as follows (all values unsigned):

.. code-block:: text

   du  = |u - u_r|                     16 bits
   dv  = |v - v_r|
   qu  = min(du >> DIST_SHIFT, 7)
   qv  = min(dv >> DIST_SHIFT, 7)
   idx = min(qu*qu + qv*qv, 31)
   w   = WEIGHT[idx]
   R   = min(R + w, 65535)             response, saturating
   F[L] = F[L] | (w != 0)              layer flags

``R`` and ``F`` are 0 at the start of every event.

Peaks
-----

A cell ``P`` is a peak when ``R(P) >= THRESHOLD`` and, for each of its eight
neighbours ``Q`` that lies in the grid, ``R(P) > R(Q)`` where ``Q`` has the
larger key and ``R(P) >= R(Q)`` where ``Q`` has the smaller key. The rule
uses global azimuth and IP, so a mirrored tile pair gives the same result on
both sides of the spine. Across the wrap, azimuth 63 has the larger key.
Two neighbouring cells are never both peaks. A plateau of equal cells that
fills a rectangle gives exactly one peak, at its largest key, also across
the spine. Across the wrap this holds for a plateau at most two rows tall.
A taller plateau across the wrap gives two peaks (for example rows 63, 0
and 1 give peaks in rows 63 and 1), because a linear order on a ring has no
single largest element in every window.

Cells that come from an overflowed neighbour tile count with response 0, and
a track whose 3 x 3 window holds such a cell is flagged ``nbr_ovf``.

Interpolation
-------------

Let the window of peak ``P`` at ``(a, g)`` be its 3 x 3 neighbourhood, with
cells outside the grid taken as 0. Azimuth ``a + 1`` is the neighbour to the
north, which is azimuth 0 when ``a`` is 63. With ``S`` the sum of the nine
responses, ``Da`` the sum of row ``a + 1`` minus the sum of row ``a - 1``, and
``Dg`` the sum of column ``g + 1`` minus the sum of column ``g - 1``:

.. code-block:: text

   q(D) = sign(D) * min(63, floor(|D| * 64 / S))      0 when S = 0

The azimuth offset is ``q(Da)`` and the IP offset is ``q(Dg)``, both in
units of 1/64 bin, as 7-bit two's complement.

Classification
--------------

A track is disappearing when its layer flags 5, 6 and 7 are all clear. It is
displaced when ``g < IP_LO`` or ``g > IP_HI``.

Track words
-----------

Track link 0 carries the tracks of the left column of tiles (side 0) and
link 1 those of the right column. For every event, a link sends the tracks
of its four tiles and then one EOE word. Events leave in the order in which
they were closed. The order of the tracks within an event is free.

========  ==============================
Bits      Track word
========  ==============================
63        0
62:60     ``tile_id``
59:54     azimuth bin ``a``
53:47     azimuth offset
46:43     IP bin ``g``
42:36     IP offset
35:20     response ``R``
19:12     layer flags ``F[7:0]``
11        disappearing
10        displaced
9         ``nbr_ovf``
8         misaligned
7:0       event ID bits 7:0
========  ==============================

The EOE word in full is: bit 63 set, bits 62:56 zero, bits 55:48 the number
of track words that the link sent for the event, bits 47:44 zero, bits 43:40
the overflow flags of the column's tiles (bit ``40 + row``), bits 39:33 zero,
bit 32 misaligned, bits 31:0 the event ID.

Run control
-----------

After reset ``RUN`` is 0 and both hit links hold ready low. Software writes
the settings and receptors and then sets ``RUN``. Both links then accept
words.

When software clears ``RUN``, the hub stops both links once the mergers
hold no EOE word that waits for a partner. The hub keeps a record of the EOE
words it has accepted and pairs them as every merger does: two equal IDs
close an event together, otherwise the older closes alone and the newer
waits. A link accepts words while either of these holds:

* it has accepted a word since its last EOE word, so it is inside an event
* the other link has an EOE word in the record that is not paired yet and
  this link has none, so the mergers wait for this link's EOE

Otherwise it holds ready low. While ``RUN`` is 0, ready is raised for one
cycle at a time, so that each word is seen before the next is allowed and
the link stops at the exact word. Both links therefore end on the same event
ID, whatever IDs they delivered before. A link may lower ready and raise it
again when the other link's next EOE closes alone, for example after a lost
EOE or an EOE that repeats an earlier ID. The array then drains, and
``STATUS.IDLE`` rises once the hub, the stations with their mergers and track
chains, and every tile are empty. Setting ``RUN`` again starts normal
operation. The record follows the mergers, so it is kept, and only a core
reset clears it.

The stop follows the pairing, and not a count of EOE words or the last IDs.
A link that lost an EOE has accepted one fewer, and a link that delivered a
surplus EOE with a repeated ID ends on the same last ID as the other link
while the mergers still wait for the other link's next EOE. Either rule
would leave every merger waiting for ever.

Receptor reads and writes are accepted only while ``RUN`` is 0 and
``STATUS.IDLE`` is 1. Any other receptor access ends with an ERROR response
and changes nothing.

Registers
---------

The registers are 32-bit words in the ``hclk`` AHB-Lite space. Only word
accesses (``hsize`` = 2) to aligned addresses are supported. Any other
``hsize``, an unaligned address, or an address that is not listed ends with
an ERROR response. A write to a read-only register is ignored and
ends OKAY. ``IDLE`` and ``BUSY`` transfers end OKAY with no wait state.
A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high, so
``SEQ`` is taken as ``NONSEQ`` and ``htrans[0]`` is not read.
Every register lives in the core, so every access takes wait states while it
crosses to ``clk`` and back.

======  ==============  ====  ================  ===================================================
Offset  Name            Type  Reset             Fields
======  ==============  ====  ================  ===================================================
0x0000  ID              RO    0x4E54_4601       design identifier
0x0004  CTRL            RW    0                 [0] RUN
0x0008  STATUS          RO    see fields        [0] IDLE, [1] STOPPED, [15:8] idle bit of tile 0 to 7
0x000C  TIME_WINDOW     RW    0x0FFF_0000       [11:0] TMIN, [27:16] TMAX
0x0010  THRESHOLD       RW    0x0000_0100       [15:0] peak threshold
0x0014  DIST_SHIFT      RW    0                 [3:0]
0x0018  IP_BAND         RW    0x0000_0F00       [3:0] IP_LO, [11:8] IP_HI
0x0020  HITS_IN0        RO    0                 hit words accepted on link 0
0x0024  HITS_IN1        RO    0                 hit words accepted on link 1
0x0028  EVENTS_IN0      RO    0                 EOE words accepted on link 0
0x002C  EVENTS_IN1      RO    0                 EOE words accepted on link 1
0x0030  TIME_DROPS      RO    0                 hits dropped by the time window, both links
0x0034  UNROUTED        RO    0                 hits that matched no tile window, both links
0x0038  OVERFLOW_DROPS  RO    0                 routed hits dropped at the 256-hit limit, summed over the tiles
0x003C  MISALIGNED      RO    0                 events closed with the misaligned flag
0x0040  EVENTS_OUT0     RO    0                 EOE words sent on track link 0
0x0044  EVENTS_OUT1     RO    0                 EOE words sent on track link 1
0x0048  LAST_EVENT0     RO    0                 event ID of the last EOE word accepted on hit link 0 since the core reset
0x004C  LAST_EVENT1     RO    0                 the same for hit link 1
0x0100  WINDOW          RW    0xFFFF_0000       ``0x100 + 32*k + 4*L``: [15:0] WLO, [31:16] WHI of tile k, layer L
0x0200  WEIGHT          RW    0                 ``0x200 + 4*i``, i = 0 to 31: [7:0]
0x8000  RECEPTOR        RW    none              ``0x8000 + 4*{k, L, i, c}``: [31:16] ``u_r``, [15:0] ``v_r``
======  ==============  ====  ================  ===================================================

Unused bits read 0. Counters are 32 bits, wrap, and clear only on a core
reset. ``STATUS.STOPPED`` is 1 when ``RUN`` is 0 and both links hold ready
low. ``MISALIGNED`` counts the events that tile 0's merger closes with the
flag. ``WEIGHT``, ``THRESHOLD``, ``DIST_SHIFT`` and ``IP_BAND`` are written
into every tile at once, and a read of ``WEIGHT`` returns tile 0's copy. In
the receptor address, ``k`` is the tile, ``L`` the layer, ``i`` the local
row and ``c`` the local column (13 bits in all). Settings that change
before ``STATUS`` shows ``IDLE`` and ``STOPPED`` take effect at an undefined
hit, so change them only then.

``LAST_EVENT0`` and ``LAST_EVENT1`` (from release 1.1; release 1.0 ends an
access to them with an ERROR response, as for any address that is not
listed) hold the 32-bit event ID of the last EOE word that each hit link
accepted. They read 0 until the first EOE word on their link after a core
reset, and a core reset clears them. They keep their value when ``RUN`` is
set or cleared and across a fabric reset alone. After a stop (``RUN``
cleared and ``STATUS.STOPPED`` 1) both hold the common event ID at which
the links ended. While the links run, they differ whenever one link has
accepted the EOE word of an event that the other has not yet accepted:
after a lost EOE word, the register of the link that lost it keeps the
older ID until that link accepts its next EOE word. The core takes a
register's value in one ``clk`` cycle of the access, which the fabric side
does not see, so a read that meets the acceptance of an EOE word on the
same link returns either the ID held before that word or the word's own ID.

Resets
------

``rst_n`` is asserted asynchronously and may be released at any time. From
the first ``clk`` edge after it falls, both hit links hold ready low and both
track links hold valid low. The core stays in reset for at least 32 ``clk``
cycles after ``rst_n`` rises. A core reset alone clears the spine, every
register in the core (settings and counters) and every tile. It keeps the
receptor memory contents, which are not reset at power-up either.

``hresetn`` is sampled on ``hclk`` edges. A fabric reset alone clears the
AHB slave and the fabric half of the register crossing. The core keeps
running and keeps its settings. An access that the reset cuts off is either
completed in the core with its own address and data or not done at all.

While the core is in reset, every register access ends with an ERROR
response. The fabric side sees the core's reset state, which follows the
core reset at the next ``clk`` edge, through a two-stage synchronizer, so it
sees the reset begin and end up to 3 ``hclk`` cycles late. The core reset
ends at most 40 ``clk`` cycles after ``rst_n`` rises, and from 3 ``hclk``
cycles later every access is served. An access that is
still waiting in the crossing when the fabric side sees the core reset ends
with ERROR, and a write may have been done.

After a fabric reset is released, the slave accepts a new transfer at once
and holds it in wait states (``hreadyout`` low) until the crossing is idle.
An access in the first ``hclk`` cycle after ``hresetn`` rises is therefore
served.

Outcomes where requests meet
----------------------------

=================================================  ================================================================
Case                                               Outcome
=================================================  ================================================================
Both links send hits for one tile                  Both are taken. Their order in the tile is free and does not change the result.
A tile gets more than 256 hits in one event        Hits beyond 256 are dropped. The tile is overflowed for the event as above.
EOE IDs differ between the links                   The older event closes alone. It and the next event are flagged misaligned.
One link loses an EOE                              As above: two events are flagged, the links realign by themselves.
Receptor access while ``RUN`` is 1 or not idle     ERROR response, nothing read or written.
Register access while the core is in reset         ERROR response.
Fabric reset during a register access              The access is done completely or not at all.
Order of tracks within an event                    Free. Compare the tracks of an event as a set.
Order of events on a track link                    The order in which the mergers closed them.
=================================================  ================================================================

Throughput and latency
----------------------

A tile evaluates one hit against its 128 cells in 128/``LANES`` cycles: 8
cycles with 16 lanes and 16 cycles with 8. With hits spread evenly over the
eight tiles, the array takes one routed hit per cycle with 16 lanes and one
every two cycles with 8 (500 per 1,000 cycles). A routed hit is one hit
delivered to one tile. Latencies are counted as cycles of the pipeline, with the cycle
in which the link input register holds the hit as cycle 1. The hit is
written into its tile's hit buffer in cycle 8, on every tile, when no queue
is full. An edge transfer is in the sender's transmit register in cycle 1
and in the receiver's register in cycle 2, on every link (at most 4).

Tile ports
----------

``tf_tile`` has the parameter ``LANES`` (16 or 8). Every port is a register
inside the tile.

==============  ====  =====  =======================================================
Port            Dir   Width  Function
==============  ====  =====  =======================================================
clk             in    1      core clock
rst_n           in    1      synchronous reset, active low, which sets the settings to the top's reset values (``WEIGHT`` 0, ``THRESHOLD`` 0x100, ``DIST_SHIFT`` 0, ``IP_BAND`` 0x0F00) and keeps the receptors
tile_id         in    3      ``{row, side}``, constant
hin_valid       in    1      word valid, one cycle per word
hin_data        in    36     hit: [35] 0, [34:32] layer, [31:16] ``u``, [15:0] ``v``; EOE: [35] 1, [34] 0, [33] overflow, [32] misaligned, [31:0] event ID
hin_grant       out   1      one-cycle pulse for each hit-buffer bank that becomes free
tout_valid      out   1      word valid, one cycle per word
tout_data       out   64     track word, or the tile's EOE marker
tout_credit     in    1      one-cycle pulse that returns one output credit
cfg_valid       in    1      configuration access, one cycle
cfg_write       in    1      write
cfg_addr        in    11     tile address
cfg_wdata       in    32     write data
cfg_ack         out   1      one-cycle pulse that ends the access
cfg_rdata       out   32     read data, valid with ``cfg_ack``
cfg_idle        out   1      tile empty
xp_*            both         partner exchange, 16 responses (column 0)
xn_*, xs_*      both         north and south exchange, 8 responses (row 15, row 0)
xdn_*, xds_*    both         diagonal exchange, 1 response (row 15 or row 0, column 0)
scan_en         in    1      scan shift enable
scan_mode       in    1      test mode
scan_in         in    8      chain inputs
scan_out        out   8      chain outputs
==============  ====  =====  =======================================================

Each exchange link ``X`` has ``X_tx_valid``, ``X_tx_ovf``, ``X_tx_data`` out
and ``X_tx_ack`` in, and ``X_rx_valid``, ``X_rx_ovf``, ``X_rx_data`` in and
``X_rx_ack`` out. The data are 16-bit responses, cell ``n`` of the edge in
bits ``16*n+15:16*n``, counted by local row for ``xp_`` and by local column
for ``xn_`` and ``xs_``.

Tile bank grants
^^^^^^^^^^^^^^^^

The tile has two hit-buffer banks. It sends two grant pulses right after it
leaves reset and one more each time a bank is freed. The sender passes the
hits of one event and its EOE only while it holds a grant, and the EOE uses
the grant up. An event with no hits still uses a grant. The tile accepts a
word in every cycle and never holds one back.

Tile output
^^^^^^^^^^^

The tile starts with 2 credits and sends a word only while it holds one.
For each event that it closes it sends its track words and then its EOE
marker, in the EOE word format, with its own track count, its overflow flag
at bit ``40 + row``, the misaligned flag and the event ID.

Tile edge exchange
^^^^^^^^^^^^^^^^^^

Once the tile has the full response of an event, it sends that event's edges
on all five links: its row 15 to the north, row 0 to the south, column 0 to
its partner, cell (15, 0) on ``xdn_`` and cell (0, 0) on ``xds_``. Each
transfer is a one-cycle valid pulse with data and ``ovf``, and the data stay
on the port until the one-cycle ack pulse. A tile never sends the next
event's edges on a link before that link's ack. The receiver takes the data
into a register at the valid pulse and sends the ack once its peak finder
has finished that event. The north and south links of row 3 and row 0 wrap,
as do the diagonals. The response of an event is kept until the tile's own
peak finder has finished it and all five of its transfers have been
acknowledged; the tile holds the last hit of the next event until then.

Tile addresses
^^^^^^^^^^^^^^

==============  ========================================================
cfg_addr        Content
==============  ========================================================
0x000 to 0x3FF  receptor ``{L[2:0], i[3:0], c[2:0]}``: [31:16] ``u_r``, [15:0] ``v_r``
0x400 to 0x41F  ``WEIGHT[0]`` to ``WEIGHT[31]``, [7:0]
0x420           THRESHOLD, [15:0]
0x421           DIST_SHIFT, [3:0]
0x422           IP_BAND, [3:0] IP_LO, [11:8] IP_HI
==============  ========================================================

The tile acknowledges every access within 8 cycles. Other addresses read 0
and ignore writes. A receptor write reads the 256-bit memory word, replaces
one receptor and writes it back. A receptor access takes the receptor memory
from the lanes, so a read or a write is valid only while the tile is idle
and gets no hit until its ack. The tile reports idle when both banks, the
engine, the response copy, the peak finder and the output queue are empty
and all edge transfers, sent and received, are acknowledged.
