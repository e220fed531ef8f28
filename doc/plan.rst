Ness-TF plan
============

Ness-TF is the track-finder array of one sector processor. It takes routed
hits on two links, evaluates every hit against a grid of 64 azimuth rows by 16
impact-parameter (IP) bins, and sends one 64-bit word for each track
candidate on two track links. The array is built in ASAP7 as two levels: a
hardened tile that holds 16 rows by 8 bins of the grid and is placed eight
times, and a top level that holds the spine logic between the tiles. This plan
is the implementation part of the specification. What you see at the ports
and registers is specified in "Ness-TF interface", and this plan does not
repeat it. The floorplan scripts, the power grid, the pin placement and the
tile port budgets are described in "Ness-TF implementation", and the protocol
models in "Ness-TF protocol models".

Figures marked *(estimate)* rest on the first estimate of the standard-cell
area, on the abstract SRAM models or on hand calculation. Correct them from the
first synthesis and the first placed runs.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 18 12

   * - Level
     - Module
     - Content
     - Cells
     - SRAMs
   * - top
     - ``ness_tf``
     - hub, spine stations, track chains, 8 tiles
     - 28,294 of its own
     - none of its own
   * - tile
     - ``tf_tile``
     - hit buffers, receptor memory, lanes, peak finder, classifier, edge
       exchange
     - 25,264 each
     - 4 each

In all the array has 230,406 cells after synthesis and 32 SRAMs. The cell
counts are those of the synthesized netlists of d14a4fb, and `Size`_ gives
where they go and why they differ from the first estimates. The tile is one master,
placed R0 on the right of the spine and MY on the left, and it is identical in
all eight placements. Both levels use LVT, RVT and SLVT cells, with SLVT at
most 25% of the cells.

==========  ====================  ============  ===============================================
Clock       Functional period     Shift period  Domain
==========  ====================  ============  ===============================================
``clk``     941 ps (1.0625 GHz)   10 ns         hub, spine stations, every tile
``hclk``    4.0 ns (250 MHz)      10 ns         AHB-Lite slave and the fabric half of the
                                                register crossing, asynchronous to ``clk``
==========  ====================  ============  ===============================================

The setup uncertainty is 28 ps on ``clk`` and 120 ps on ``hclk``, and the hold
uncertainty is 8 ps on both, in both modes. The design has two modes:
``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and ``shift`` (``scan_en`` = 1,
``scan_mode`` = 1). Timing is closed at the slow corner (SS, 0.63 V, 100 C) and
checked at the fast corner as well.

Size
----

The planned sizes were estimates. The synthesized netlists of d14a4fb, whose
RTL is unchanged at f600f8f, are larger at both levels:

=====  ========  ===========  =========  =======
Level  Planned   Synthesized  Registers  Ceiling
=====  ========  ===========  =========  =======
top    16,000    28,294       10,086     32,000
tile   24,000    25,264       10,529     48,000
=====  ========  ===========  =========  =======

The function is as specified, so the plan now takes the synthesized sizes,
which are within both ceilings. ``scripts/unit_cells.sh`` shows where the
cells go. It runs the flow's synthesis step again for each level with every
unit kept as a module of its own and counts the cells and registers of each
unit (run on commit f600f8f, whose RTL is that of d14a4fb). Synthesis cannot
optimize across kept borders, so the units add up to more cells than the
flow's netlist (31,075 for the top and 26,903 for the tile), while the
registers are the same. Shares are of the kept totals.

.. list-table:: Spine, with the hierarchy kept
   :header-rows: 1
   :widths: 34 22 10 12 12 10

   * - Unit
     - Module
     - Copies
     - Registers
     - Cells
     - Share
   * - link receivers
     - ``tf_link_rx``
     - 2
     - 230
     - 743
     - 2.4%
   * - window match
     - ``tf_window_match``
     - 2
     - 0
     - 3,147
     - 10.1%
   * - dispatchers
     - ``tf_dispatch``
     - 2
     - 358
     - 1,063
     - 3.4%
   * - broadcast and credit stages, track link outputs, hub idle
     - ``ness_tf`` itself
     - 1
     - 445
     - 1,350
     - 4.3%
   * - status and counters
     - ``tf_status``
     - 1
     - 326
     - 1,582
     - 5.1%
   * - reset control
     - ``tf_reset_ctrl``
     - 1
     - 8
     - 34
     - 0.1%
   * - AHB-Lite slave
     - ``tf_ahb_slave``
     - 1
     - 51
     - 194
     - 0.6%
   * - register crossing
     - ``tf_cfg_cdc``
     - 1
     - 61
     - 189
     - 0.6%
   * - register file and configuration master
     - ``tf_cfg_master``
     - 1
     - 2,157
     - 5,843
     - 18.8%
   * - row stations, own logic
     - ``tf_spine_station``
     - 4
     - 409
     - 1,089
     - 3.5%
   * - mergers
     - ``tf_merge``
     - 8
     - 3,665
     - 10,165
     - 32.7%
   * - track merge
     - ``tf_track_merge``
     - 8
     - 2,376
     - 5,676
     - 18.3%
   * - total
     -
     -
     - 10,086
     - 31,075
     - 100%

The hub (the first six rows) takes 25% of the spine's cells, the
configuration path (the next three) 20% and the stations 55%. The azimuth
wrap has no cells in the netlist, since it is wire from tile to tile. The
layout puts 2,476 repeaters on its paths (see `Bus plan`_), which are not
counted here.

Most of the excess over the estimate is storage. Each merger holds two
queues of 5 words of 36 bits, because a credit takes four cycles to return
and five entries are needed to carry one word per cycle from each link to
each tile (2,880 flops in the 8 mergers). Each track merge holds two queues
of two 64-bit words (2,048 flops in all), and the register file holds the
``WINDOW`` table of 8 tiles by 8 layers by 32 bits (2,048 flops), which the
two window matches compare against every hit. The mergers, the track merges
and the register file hold 8,198 of the 10,086 registers.

.. list-table:: Tile, with the hierarchy kept
   :header-rows: 1
   :widths: 34 22 10 12 12 10

   * - Unit
     - Module
     - Copies
     - Registers
     - Cells
     - Share
   * - hit input
     - ``tf_hit_in``
     - 1
     - 40
     - 86
     - 0.3%
   * - hit buffer control
     - ``tf_hit_buffer``
     - 1
     - 100
     - 435
     - 1.6%
   * - settings and weight table
     - ``tf_tile_cfg``
     - 1
     - 362
     - 1,351
     - 5.0%
   * - sequencer
     - ``tf_sequencer``
     - 1
     - 330
     - 1,004
     - 3.7%
   * - receptor memory control
     - ``tf_receptor_mem``
     - 1
     - 570
     - 1,646
     - 6.1%
   * - engine lanes, with the accumulators
     - ``tf_engine_lane``
     - 8
     - 3,856
     - 10,352
     - 38.5%
   * - slot clock gates, reset and idle
     - ``tf_tile`` itself
     - 1
     - 21
     - 98
     - 0.4%
   * - peak finder and its copy
     - ``tf_peak_finder``
     - 1
     - 3,704
     - 8,103
     - 30.1%
   * - interpolation divider
     - ``tf_interp``
     - 1
     - 213
     - 1,163
     - 4.3%
   * - classifier
     - ``tf_classifier``
     - 1
     - 0
     - 19
     - 0.1%
   * - edge exchange
     - ``tf_edge_xchg``
     - 1
     - 1,133
     - 2,292
     - 8.5%
   * - output queue
     - ``tf_track_out``
     - 1
     - 200
     - 354
     - 1.3%
   * - total
     -
     -
     - 10,529
     - 26,903
     - 100%

The tile is 5% over its estimate at 8 lanes. The accumulators and the peak
finder's copy (3,072 flops each) and the edge registers do not scale with
the lanes, so the lane count, which was the sizing parameter, could not bring
the tile down to 24,000 (run record 001).

Resets
------

Each clock domain has its own reset. The behaviour at the ports is given in
"Ness-TF interface, Resets". This section gives the structure behind it.

``rst_n`` (core) enters through ``tf_sync``, which asserts asynchronously
and releases on the second ``clk`` edge, in test mode too. A
stretcher behind it holds the internal core reset for at least 32 ``clk``
cycles after release. Each station and tile enters reset a few cycles after
the hub, and a credit that a station sends in that time must not reach a hub
that has already left reset. The 32 cycles (30.1 ns) cover that with a wide
margin, and they also last longer than two ``hclk`` periods plus a
synchronizer, so the ``hclk`` side sees even a one-cycle pulse on ``rst_n``.
The hub uses the stretched reset as a synchronous reset. Because the synchronizer
output falls as soon as ``rst_n`` falls, the hub's registers are cleared at the
first ``clk`` edge after that, which drops both hit-link ready signals and
idles both track links from that edge. The reset reaches each row through one
retiming register per spine station, so the tile's ``rst_n`` port is
synchronous and every tile leaves reset after the hub. No hit can reach a
station that is still in reset, because ``RUN`` is 0 after reset and software
can set it only through the register crossing, long after the last station
has left reset. No register except the synchronizer stages has an asynchronous
reset (ASAP7's scan flops have none).

A core reset alone clears the hub, the stations, the configuration registers,
the counters and every tile, and leaves the receptor SRAM contents as they
were. The ``hclk`` side sees the stretched core reset as data, through a
``tf_sync`` that takes the stretcher's ``done`` register. The core reset
clears none of the ``hclk`` side's synchronizers, so every ``hclk`` register
changes on an ``hclk`` edge alone. While that side sees the core in reset it
ends every register access with ERROR, and it abandons a request in flight
with ERROR and lowers it.

``hresetn`` (fabric) is a timed input of the ``hclk`` domain, released on an
``hclk`` edge, and resets the AHB slave synchronously with no synchronizer. A
fabric reset alone clears the AHB slave and the fabric half of the crossing.
The core keeps running and keeps its configuration.

The register crossing is a four-phase handshake with held data:

1. The ``hclk`` side loads the held address, write data and direction
   registers and sets the request flop.
2. The ``clk`` side sees the request through a ``tf_sync``, raises ``busy``
   at once, performs the access and raises ``done`` with the read data and
   response held.
3. The ``hclk`` side sees ``done`` through a ``tf_sync``, completes the AHB
   transfer and lowers the request.
4. The ``clk`` side lowers ``busy`` and ``done`` once it sees the request low.
   The ``hclk`` side starts no new request until it sees ``busy`` low.

The held address, data and direction registers have no reset, and
``hresetn`` clears only the request flop. A write that a fabric reset cuts off
is therefore either done in the core with its own address and data, or not
done at all. After a fabric reset the ``hclk`` side waits 4 ``hclk`` cycles and
then until ``busy`` is low before it starts a request, holding the AHB
transfer in wait states. The 4 cycles (16 ns) cover a request that the core
saw just before the reset: about 3 ``clk`` cycles to see the request and raise
``busy`` plus 3 ``hclk`` cycles for ``busy`` to cross back, 14.8 ns in all.
Because the ``hclk`` side waits for ``busy`` low, a ``done`` left from an earlier
transfer can never be taken for a new one, and no sequence tag is needed.

Data flow and latency
---------------------

A hit word enters the hub through its link input register. The hub matches
it against the time window and the per-tile, per-layer windows on ``u``,
which gives an 8-bit tile mask (see "Ness-TF interface, Hit routing"). Each
link's dispatcher puts the 36-bit word (the EOE flag and 35 bits of layer,
``u`` and ``v``, or of the event ID) with its mask on that link's broadcast bus
up the spine. The dispatcher keeps a credit count for each of the 8 merger
queues that its link feeds and launches a word only when every queue in the
mask has a credit. A word with an empty mask is dropped and counted after the launch register,
so that the window match ends in that register with no select in front.

At each row station every tile has a merger (``tf_merge``) with one queue per
link. The merger sends to its tile only while it holds a bank grant from the
tile, aligns the two links on the event ID and enforces the 256-hit limit, as
given in "Ness-TF interface, Event alignment". The grant is the unit of
credit. The tile sends two grants when it leaves reset and one each time a
hit-buffer bank is freed, and an EOE uses a grant up, so an event with no hits
still takes a bank. Three events therefore never share two banks.

The hit latency is counted from the clock edge at which the link input
register takes a word to the edge at which the hit-buffer SRAM stores it.
Every tile's path holds the same registers, so the latency is equal by
construction. The stations of the near rows simply sit closer to the hub. In
the table, the word is held in the register of row *n* during cycle *n*, and
the SRAM stores it at the end of cycle 8, eight edges after the input register
took it.

=====  ==========================================  =======================  =============================================
Cycle  Register                                    Unit                     Place
=====  ==========================================  =======================  =============================================
1      link input register                         ``tf_link_rx``           hub
2      broadcast launch (window match, mask and    ``tf_window_match``,     hub
       credit check before it)                     ``tf_dispatch``
3      broadcast stage                             ``tf_spine_station``     north end of the hub for rows 0 and 1,
                                                                            between rows 1 and 2 for rows 2 and 3
4      merger queue                                ``tf_merge``             row station
5      merger output                               ``tf_merge``             row station
6      row output, driving the wire to the tile    ``tf_spine_station``     row station
7      tile input register                         ``tf_hit_in``            tile, spine edge
8      hit-buffer write register                   ``tf_hit_buffer``        tile, beside the hit buffers
=====  ==========================================  =======================  =============================================

The table holds without contention. A word waits longer in its merger queue
when the merger has no grant, or when the other link's queue has a hit at its
head in the same cycle. The requirement of at most 8 cycles is met with no
spare cycle, so a stage cannot be added to one row alone. If a wire misses
timing, fix it with placement or repeaters, or add a stage to every path.

Throughput. A tile evaluates one hit against its 128 cells in 128 / LANES
cycles, which is 16 with the 8 lanes built, and the specification accepts 8
lanes at that rate. With the hits spread evenly, eight tiles then sustain
8 x 1,000 / 16 = 500 routed hits per 1,000 cycles. The goal is at least 495,
which leaves 1% for the event boundaries.

The sustained workload sends events of 1,024 routed hits, 128 to each tile,
on both links. The testbench takes the cycle at which each event's EOE word
leaves on a track link, the later of the two links, and reports the routed
hits of events 1 to 8 over the cycles from the exit of event 0 to that of
event 8, per 1,000 cycles and rounded down, as ``routed_hits_per_kcycle``.
The engines alone need 8 x 128 x 16 = 16,384 cycles for those 8,192 hits,
and 495 allows up to 16,549, which is 165 cycles for the eight boundaries.

=============  ======  ==========================  ============================================
Case           Cycles  Hits per 1,000 cycles       Run
=============  ======  ==========================  ============================================
engines alone  16,384  500                         derived above
goal           16,549  495                         the top's sign-off limits
workload run   16,404  499                         testbench on f600f8f, and 499 in the
                                                   sign-off of d14a4fb
=============  ======  ==========================  ============================================

The boundaries therefore cost 20 cycles in all, 2.5 for each event. With 128
hits per tile an event takes 2,048 cycles of accumulation, so the peak
finding, interpolation and output of one event must take fewer cycles than
that, or the copy is not free in time and the engine stalls.

Tile event pipeline
-------------------

The tile holds one event at each of the steps below, so several events are in
it at once. Each step is freed only by the condition in the last column.

=========================  ====================================  ====================================================
Step                       Holds                                 Is free again when
=========================  ====================================  ====================================================
hit-buffer bank (2)        the hits of one event, at most 256    the engine has read its last hit (a grant is sent)
accumulators               running response and layer flags      the last hit of the event has moved them to the copy
peak finder's copy         final responses and flags             the tile's own peak finder has finished the event
                                                                 and all five outgoing transfers are acknowledged
receive registers (5)      one neighbour edge each               the tile's own peak finder has finished the event
                                                                 (the acknowledge is then sent)
output queue (2 words)     track words and the tile's EOE        the track chain returns a credit
=========================  ====================================  ====================================================

The ping-pong pair of hit buffers (``fakeram_256x64``) lets one bank fill with
event *k* + 1 while the engine reads event *k* from the other. For each stored
hit the sequencer runs 8 slots. In slot *s* it reads word {layer, *s*} from
both receptor SRAMs (``fakeram7_64x256``), which gives 512 bits, one 32-bit
receptor for each of the 16 lanes. Lane *i* holds local row *i* and serves
its 8 IP cells, one per slot. The lane computes the response update given in
"Ness-TF interface, Response". With 8 lanes each lane holds two rows and a hit
takes 16 cycles.

The 256 read pins of a receptor SRAM lie in a 12.3 um segment of its pin edge,
so no lane can sit next to its slice. The read data are registered beside the
pin segment and then travel to the lanes.

The last hit of an event (or a dummy pass for an event with no hits) writes
each cell's final value into the peak finder's copy instead of the
accumulator, and clears the accumulator. The first hit of event *k* + 1 then
follows the last hit of event *k* with no gap. The engine starts the last hit
of an event only while the copy is free. The copy of event *k* is freed only
after the tile's own peak finder has finished event *k* and all five outgoing
edge transfers of event *k* are acknowledged. The second condition is needed
whenever a receiver finishes its own peak finding later than the sender: the
sender's transmit registers hold the edges only until the acknowledge, and
the protocol model shows a copy overwritten with one such receiver, even
with every event empty. A slow tile therefore holds up its neighbours
through the acknowledges, no edge is lost, and every tile stays within one
event of its neighbours in peak finding.

The peak finder starts event *k* when its copy holds event *k* and all five
receive registers hold event *k*'s edges. It marks peaks by the rule in
"Ness-TF interface, Peaks". The rule is written in global azimuth and IP,
because the same master stands mirrored on both sides of the spine and sees
its partner's column 0 at its own column -1 on both sides. The tile takes its
side from ``tile_id``. A shared sequential divider interpolates both offsets,
and the classifier flags the track. The track words and then the tile's EOE
marker go through the output queue into the track chain of the tile's column.
An overflowed tile sends only its EOE marker.

Edge exchange
-------------

Each tile exchanges one event's edges with five neighbours on five links,
each with one transfer in flight. No edge is relayed, so no transfer waits on
another.

==============  ========================================  =========  =========================================
Link            Neighbour                                 Responses  Taken by the neighbour as
==============  ========================================  =========  =========================================
``xn_``         tile above, same side                     8          its row -1
``xs_``         tile below, same side                     8          its row 16
``xp_``         partner across the spine                  16         its column -1
``xdn_``        tile across the spine, one row up         1          its cell (row -1, column -1)
``xds_``        tile across the spine, one row down       1          its cell (row 16, column -1)
==============  ========================================  =========  =========================================

Rows wrap on the same side, so the north neighbour of row 3 is row 0, and
the diagonals wrap likewise. As soon as its copy is complete, a tile loads its
five transmit registers and sends each with a one-cycle valid pulse. The
receiver captures the edge and the ``ovf`` bit in its receive register at the
valid pulse, and returns the acknowledge pulse once its own peak finder has
finished the event. The handshake is given in "Ness-TF interface, Tile edge
exchange".

A tile that overflowed in an event sends zeros with the ``ovf`` bit set on all
five links. Its neighbours use 0 for those cells and flag ``nbr_ovf`` on every
track whose 3 x 3 window touches them, so their tracks do not depend on the
link timing.

Exchange latency. The latency is counted from the edge at which the sender's
transmit register takes the edge to the edge at which the neighbour's receive
register takes it. The transmit register drives the tile port, and the top
connects it to the neighbour's receive port with wire and repeaters only. A
transfer is therefore one cycle of flight on every link, against the budget of
at most 4 cycles. The longest link is the wrap, from the north edge of row 3
to the south edge of row 0 over about 520 um of M7. With the flow's M7 values
(12.5 ohm and 0.147 fF per um) the wire has 6.5 kohm and 76 fF. Split into four
segments by repeaters in the channels, it takes about 240 ps at the slow
corner, and with clock-to-Q, setup and uncertainty the transfer uses about
350 ps of the 941 ps cycle *(estimate)*. The 3 spare cycles allow pipeline
registers on a link later without a change of protocol, since only one
transfer is in flight, but none is planned.

RTL freeze
----------

The RTL is frozen at commit 2644403, and later changes need a reason from a
report, a review or a failing test. At the freeze the tile has 8 lanes,
25,264 synthesized cells and 10,529 registers, and the spine 28,354 cells and
10,082 registers. The routed tile measures 138.672 x 137.97 um (19,133
um\ :sup:`2`). Its cells and macros fill 56.1% of the core after placement
and 60.2% after the clock tree and repair. The die measures 328.32 x 599.94 um
(aspect ratio 1.83), with a 48.384 um spine, 8.1 um channels between the
tile rows and a 16.2 um strip at the south end for the hub. These figures
come from the runs in records 007 to 009, and they replace the first
estimates below.

One RTL change has been made since the freeze. In commit cb57c1d the track
link output stage became two entries written and read in turn, because the
first timing run of the routed top missed setup by 7.9 ps from ``trk0_ready``,
which selected the load of 128 data registers (record 008). Its cycle timing
and credits are unchanged. In commit 125dd6f the core reset
lost its test-mode bypass, because the sign-off's crossing check found
``rst_n`` reaching 2,635 core registers through the gate that synthesis made
of the bypass and the synchronizer's output (record 011).

Release 1.1's change to the hub, the registers ``LAST_EVENT0`` and
``LAST_EVENT1`` and track output stages that hold one full flag per entry
in place of a count, was first built as a functional ECO on the routed top
(record 019). From release 1.2 it is part of ``rtl/``, byte for byte the
ECO's patched RTL. The tile's RTL is unchanged.

Release 1.3 mends three faults of the hub, each found by a failing case
(record 024). The stop rule now reads a record of the mergers' EOE pairing
(``tf_eoe_pair``, cbed8e1), because a surplus EOE with a repeated ID left
the old rule, which compared the links' last IDs, stopped while every merger
waited. The stations' idle level leaves out the configuration bus (9fb1e00),
because a tile access held ``STATUS.IDLE`` low for about 20 cycles and a
receptor access right after it was refused. The ``hclk`` side takes the
core's reset state through a synchronizer that the core reset does not
clear (1df7459), because the clear reached the AHB slave between ``hclk``
edges. The tile's RTL is unchanged.

Floorplan
---------

Tile
^^^^

The tile outline follows from its area at 56% utilization, where utilization
is the area of the cells and macros over the area of the tile's outline.

===================================================  ===================================
Item                                                 Area
===================================================  ===================================
2 receptor SRAMs, 33.25 x 46.8 um                    3,112.2 um\ :sup:`2`
2 hit buffers, 16.72 x 42.0 um                       1,404.5 um\ :sup:`2`
standard cells, with the peak finder's copy          4,200 um\ :sup:`2` *(estimate)*
total                                                8,716.7 um\ :sup:`2`
outline at 56%: 8,716.7 / 0.56                       15,566 um\ :sup:`2`
===================================================  ===================================

A tile of 126 um wide and 123 um tall (15,498 um\ :sup:`2`, 56.2%) meets this
*(estimate)*. The height holds the column of two receptor SRAMs (93.6 um) with
room for their keep-outs, and gives the 16 azimuth rows about 7.7 um each on
the spine edge.

In the master (R0) the spine edge is the west edge. The two receptor SRAMs
stand in a column on the east edge (the largest IP), with their pins (M4,
west edge) facing the lanes. The lanes lie in azimuth order between them and
the spine edge, lanes 8 to 15 beside SRAM A and 0 to 7 beside SRAM B. The two
hit buffers stand in a column set back from the spine edge, pins facing it, so
that the whole spine edge is free for ports. The fakeram pins are on M4, so
the SRAMs are only mirrored, never rotated.

The spine edge carries 800 pins: 518 for ``xp_``, 76 for the diagonals and 206
for the other ports. The ``xp_`` pins of each row sit at the height of that
row, which gives straight wires across the spine. The other ports and the
clock pin take the middle. Against the 2,562 M4 and 1,922 M6 tracks on 123 um
this uses 18%. The ``xn_`` and ``xs_`` ports (262 pins each) sit on the north and
south edges, each ``xs_`` pin at the same x as its ``xn_`` twin, so the
vertical exchange crosses the channel straight.

Die and spine
^^^^^^^^^^^^^

The tiles stand in four rows of mirrored pairs on either side of a vertical
spine, with column 0 of every tile facing the spine and azimuth rows
increasing to the north. The hub (link receivers, window match, dispatchers,
AHB slave, register crossing and output link registers) occupies the south
end of the spine beside the pins. All top-level ports are on the south edge
at the spine.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Dimension
     - Size
   * - width: 2 tiles, the spine and 2 um at each side, 2 x 126 + 40 + 4
     - 296 um *(estimate)*
   * - height: 4 tiles, 3 channels and 6 um at each end, 4 x 123 + 3 x 10 + 12
     - 534 um *(estimate)*
   * - aspect ratio, 534 / 296
     - 1.80

The channels between tile rows are 10 um, the largest allowed. They hold the
repeaters of the wrap and the short vertical exchange wires. The 6 um strips at
the north and south ends are where the wrap turns down to the ``xn_`` pins of
row 3 and up to the ``xs_`` pins of row 0.

The spine width is set by its vertical buses (see `Bus plan`_). M5 and M7 run
north to south, with 833 M5 tracks and 625 M7 tracks in 40 um. The top grid's
M7 straps are assumed to take at most 10% of the M7 tracks, which leaves about
560 *(estimate until the grid is fixed)*. The plan keeps the vertical buses
under 60% of the M7 tracks left between the straps. The busiest place is a row
boundary in the lower half of the spine:

===============================================  ====  ====
Vertical wires at a row boundary, rows 0 to 1     M5    M7
===============================================  ====  ====
hit broadcast, branch to rows 2 and 3, 2 x 45          90
hit broadcast, branch to rows 0 and 1, 2 x 45     90
track chains, 2 x 66                                   132
diagonal exchange, 2 pairs x 2 x 19                    76
clock trunk, allowance                                 10
queue credits                                     16
configuration bus, out and back                   90
reset retiming                                    1
scan chains and controls (shift only)             50
total                                             247  308
===============================================  ====  ====

M7 is then at 308 / 560 = 55%, and M5 at 247 / 833 = 30%, which leaves M5 for
the stations' own routing. A 35 um spine would leave about 490 free M7 tracks,
of which 60% is 295, fewer than the 308 needed, so 40 um is the narrowest
spine in steps of 5 um that meets the rule.

Tiles route on M1 to M6 and keep M7 free. The top routes on M1 to M7. M8 and
M9 carry power only.

Bus plan
--------

Widths count every wire of a bus, the ones running back included. No bus
passes through a tile, so no tile carries feedthroughs in any placement. The
table is written by ``scripts/bus_plan.py`` (``make bus-plan``) from the routed
layouts, the latency bench and flat timing of the release run (c224024, run
record 016); its cycle counts are clk cycles from the first register of a path to
the last.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 18 16 8 8 8

   * - Bus
     - Width
     - Layers
     - Stations
     - Repeaters
     - Feed-throughs
     - Cycles (bench)
     - Worst routed slack
   * - hit broadcast, one per link
     - 40 per branch (36 word, 4 valid)
     - M1, M2, M3, M4, M5, M6, M7
     - 3: ``g_link.u_dispatch.send_data``, ``far_data``, ``u_merge_left.g_queue.slots``, on every path
     - 1208, at most 10 in series
     - none (no tile pin)
     - 8 (hit path, every tile)
     - setup 73 ps (func, slow), hold 17 ps (func, fast)
   * - queue credits
     - 16 in all
     - M1, M2, M3, M4, M5, M6, M7
     - 3: ``link0_credit``, ``far_credit``, ``g_link.u_dispatch.credits``, on every path
     - 71, at most 7 in series
     - none (no tile pin)
     - 2
     - setup 390 ps (func, slow), hold 26 ps (func, fast)
   * - station to tile (``hin_``)
     - 38 per tile
     - M1, M2, M3, M4, M5, M6, M7
     - 1: ``u_merge_right.hin_data``, on every path
     - 714, at most 11 in series
     - none
     - 8 (hit path, every tile)
     - setup 400 ps (func, slow), hold 15 ps (func, fast)
   * - track chain, one per link
     - 66 per row (65 down, 1 up)
     - M1, M2, M3, M4, M5, M6, M7
     - 8: ``u_track_left.down_data`` x4, ``u_track_left.g_queue.g_used.slots`` x3, ``g_output.entry`` (row 0 2, row 1 4, row 2 6, row 3 8)
     - 3914, at most 14 in series
     - none (no tile pin)
     - 3 to 9
     - setup 132 ps (func, slow), hold 22 ps (func, fast)
   * - tile to track chain (``tout_``)
     - 66 per tile
     - M1, M2, M3, M4, M5, M6, M7
     - 1: ``u_track_right.g_queue.g_used.slots``, on every path
     - 1218, at most 10 in series
     - none
     - 3 to 9
     - setup 198 ps (func, slow), hold 21 ps (func, fast)
   * - configuration bus
     - 95 per row (49 up, 46 down)
     - M1, M2, M3, M4, M5, M6, M7
     - 5: ``u_cfg_master.wdata``, ``bus_out_wdata`` x4 (tile 0 2, tile 2 3, tile 4 4, tile 6 5)
     - 1616, at most 10 in series
     - none
     - 2 to 5
     - setup 174 ps (func, slow), hold 37 ps (func, fast)
   * - partner exchange, one per tile row
     - 259 each way
     - M1, M2, M3, M4, M5, M6, M7
     - none in the top, on every path
     - 1914, at most 3 in series
     - none
     - 2 (every link)
     - setup 369 ps (func, slow), hold 66 ps (func, fast)
   * - diagonal exchange, two per row boundary
     - 19 each way
     - M1, M2, M3, M4, M5, M6, M7
     - none in the top, on every path
     - 301, at most 4 in series
     - none
     - 2 (every link)
     - setup 343 ps (func, slow), hold 72 ps (func, fast)
   * - vertical exchange, one per channel and side
     - 131 each way
     - M1, M2, M3, M4, M5, M6, M7
     - none in the top, on every path
     - 464, at most 1 in series
     - none
     - 2 (every link)
     - setup 460 ps (func, slow), hold 30 ps (func, fast)
   * - azimuth wrap, one per column
     - 300 per column (262 vertical, 38 diagonal)
     - M1, M2, M3, M4, M5, M6, M7
     - none in the top, on every path
     - 2476, at most 5 in series
     - none
     - 2 (every link)
     - setup 109 ps (func, slow), hold 184 ps (func, fast)

The wrap runs over each tile column on M7 and not as feedthroughs, so that
the tile carries no idle logic in its end placements and the spine's M7
tracks stay with the hit and track buses. The 300 wires use about 15% of the
1,969 M7 tracks over a 126 um column, before the straps.

Clocking
--------

The top builds a ``clk`` trunk up the spine with one tap at each tile row,
which feeds both tiles of the pair and that row's station, and one tap at the
hub. The tile's clock pin sits in the middle of its spine edge, so a mirrored
pair is fed symmetrically. The top's tree is balanced against the tile's
insertion delay as the tile's timing views give it. Inside the tile the SRAM
clock pins are on the register tree. ``hclk`` has a small tree of its own in
the hub.

The port registers of the hit links and the track links are clocked from an
early branch taken near the clock pin, not from the balanced tree. With the
balanced tree, the track outputs seen from the clock pin have
941 - 28 - 425 = 488 ps for insertion, clock-to-Q and output buffer, against
about 510 ps needed. The early branch has this budget at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Budget
   * - insertion of the early branch, clock pin to every hit-link and
       track-link port register
     - at most 250 ps
   * - clock-to-Q, output buffer and wire to the pin
     - about 110 ps *(estimate)*
   * - track output from the clock pin
     - 250 + 110 = 360 ps of 488 ps, 128 ps margin
   * - insertion of the balanced tree at the hub's registers
     - about 400 ps *(estimate, from the tile's insertion)*
   * - skew between the two, D
     - about 150 ps *(estimate)*
   * - early branch to balanced tree (hit input registers to the broadcast
       launch, ``trkN_ready`` to the track chain)
     - setup gains D. Hold needs a data delay of at least D + 8 ps plus the
       flop's hold time, so the hold repair pads about 100 bits.
   * - balanced tree to early branch (dispatcher to ``hitN_ready``, track
       chain to the track output register)
     - setup loses D, which leaves about 680 ps for wire and logic, so these
       paths go register to register with at most a 2-input mux. Hold gains D.

Every port register of the four links is on the early branch, so their
spread about the mean arrival stays within the sign-off's limit for port
registers. The sign-off counts the port budgets from the mean clock arrival at
the port registers and does not see the insertion. The integrator does, through the
clock-to-output arcs of the Liberty views, so the top's timing runs report the
link ports against the clock pin as well. The clock tree pass could not build
the early branch, and the link port registers hang on the balanced tree (see
"Ness-TF implementation, Clock trees"). The insertion that the chip must then
balance is given in "Ness-TF integration notes, Port budgets and clock
insertion".

Power
-----

The tile grid uses M1 and M2 rails and M5 and M6 straps, with a macro grid
over the M4 supply pins of each SRAM. The tile's supply pins are its M6
straps. The top grid uses M7 straps, which land on the tile's M6 straps, and
M8 and M9, fed at points on M9 at the pitch of the chip's grid. The pitches
and widths are in "Ness-TF implementation".

The static IR-drop limit of 3% per rail is split between the levels, because
the tile's grid hangs from the top's M7 straps and the drops add. The tile
takes 1.0%, measured from its M6 pins, and the top 2.0%, measured from the M9
feed points to the tile pins and the spine cells. The top takes the larger
share because it carries the current of all eight tiles over up to 534 um.

Each receptor SRAM counts 6 mW and each hit buffer 2 mW, which gives 16 mW
of SRAM power per tile and 128 mW for the array. With the standard cells at
the activity of the workload run, a tile takes 33.1 mW (sign-off of 1cffa88)
and the whole array 271.5 mW, of which 6.3 mW are the spine's own cells
(sign-off of d14a4fb).

Test
----

Every flop is a scan flop except the synchronizer stages of ``tf_sync``, which
have an asynchronous reset. Clock gates (``tf_clock_gate``) take ``scan_en`` as
their test enable. The tile has 8 chains. The top has 32 ``clk`` chains and one
``hclk`` chain. Chain *c* (0 to 31) passes through two chains of tile *c*/4,
its chains 2(*c* mod 4) and 2(*c* mod 4) + 1, and then a spine segment. Chain 32
holds the ``hclk`` flops. The chains are balanced, and none holds more than
3,000 flops.

With the tile's flops split evenly over its 8 chains, a top chain holds a
quarter of one tile's flops plus a 32nd of the spine's ``clk`` flops. With
10,529 flops per tile and 9,974 ``clk`` flops in the spine (the synthesized
netlists of d14a4fb, less the 102 ``hclk`` flops and the 10 synchronizer
stages), that is 2,632 + 312 = 2,944, and the scan shift simulation of
d14a4fb counts 2,943 to 2,945 flops in a chain. The limit holds while a tile
has at most about 4 x (3,000 - 312) = 10,752 flops.

A scan shift simulation runs through every chain, and a short four-state
simulation checks that no control output is unknown after reset.
