Ness-TF integration notes
=========================

Ness-TF is delivered as one hard block, ``ness_tf``, in ASAP7. It holds eight
placements of the hardened tile ``tf_tile`` around a vertical spine, and the
routed block measures 328.32 x 599.94 um (the release layout of commit
c224024, run record 016). You place it as a macro. Its function, ports and registers are
specified in "Ness-TF interface", and the views that you receive (layout,
abstract, timing views, netlists, parasitics and constraints) are described
in "Ness-TF hand-off views".

Every figure below names the run or commit that gave it, and the items
still open are listed at the end. "Ness-TF release notes" give the sign-off
verdict of each level.

Release 1.3
-----------

Release 1.3 mends three faults of the hub in release 1.2 and builds the top
again; the tile is release 1.2's, byte for byte (run record 025). Ports, pin
places, outline, supply straps, bumps, port budgets, modes and the register
map are unchanged. What changes for you:

* Once ``RUN`` is cleared, the hit links stop where the mergers wait for no
  EOE ("Ness-TF interface, Run control"). A surplus EOE with a repeated or
  older ID no longer leaves the array stopped but never idle.
* ``STATUS.IDLE`` no longer falls during a register access to the tiles, so
  a receptor access right after another access, or right after a fabric
  reset, is served.
* The fabric side sees the core's reset state through an ``hclk``
  synchronizer that the core reset does not clear. An access that the core
  had finished when ``rst_n`` fell can end OKAY with its data, and one still
  waiting when the fabric side sees the reset ends with ERROR
  (`Resets`_).
* The ``clk`` chains hold 2,971 to 2,973 flops and chain 32 holds 102. The
  insertion delay of ``clk`` is 625.3 ps at the slow corner and 408.3 ps
  at the fast corner, and that of ``hclk`` 79.9 and 45.5 ps (the top's
  sign-off in run record 025).

Take every view of release 1.3 together; none can be mixed with release
1.2's.

Release 1.2
-----------

Release 1.2 is both levels built again from release 1.1's function, with
spare cells for metal-only ECOs (see `Spare cells`_), signed off at commit
d73f1d2 (run record 023). For you nothing changes at the pins: ports, pin
places, outline, supply straps, bumps, port budgets, modes and the register
map are those of release 1.1. What changes is the layout inside the block,
and with it the views, the clock insertion and the scan chains' lengths:

* The insertion delay of ``clk`` is lower (627.3 ps at the slow corner,
  against 656.6 ps in release 1.1), see `Port budgets and clock
  insertion`_.
* The ``clk`` chains hold 2,955 to 2,957 flops and chain 32 holds 102; the
  spare flops are in the chains like every other flop.
* The hand-off adds ``spares.csv``, the table of every spare cell.

Take every view of release 1.2 together; none can be mixed with release
1.1's. The figures below are release 1.2's where they are marked so, and
otherwise release 1.0's, whose block they describe in the same way.

Release 1.1
-----------

Release 1.1 is release 1.0's routed block with a
functional ECO in the hub (run record 019), signed off at commit 6d108c7
(run record 021). For you it changes two things, and nothing at the pins:

* The register map gains ``LAST_EVENT0`` (0x0048) and ``LAST_EVENT1``
  (0x004C), read-only, as "Ness-TF interface, Registers" specifies. Release
  1.0 ends an access to either with an ERROR response, and the ``ID``
  register reads the same in both releases, so that response is how
  software tells them apart.
* The top's views (layout, netlist, parasitics, timing views and
  constraints) are written from the ECO's layout, and the tile's are those
  of release 1.0. The top's timing views now agree with the routed block
  within 0.85 ps at every corner, so the margin on ``trk0_ready`` that
  release 1.0 asked for is no longer needed.

Ports, pin shapes and layers, outline, supply straps, bumps, port budgets,
the clock tree and the place of every tile are those of release 1.0, which
the ECO's sign-off checks against the released layout (its frozen check).
What is seen at the track links is unchanged cycle for cycle under random
``trk0_ready`` and ``trk1_ready`` (``eco/track_trace.sh``). The figures
below are release 1.0's except where marked.

Pins
----

Every signal pin is on the south edge, within the spine, which spans x =
139.968 to 188.352 um. The pins are 24 nm wide on M5 or 32 nm wide on M7, at
y = 0. The groups run from west to east in the order below. The table was
read from the routed DEF of the release layout with ``scripts/pin_map.py``.

=================================================  =====  =====  ===================  ==========
Ports                                              Pins   Edge   x (um)               Layers
=================================================  =====  =====  ===================  ==========
``hit0_*``                                         50     south  143.376 to 146.064   M5 28, M7 22
``trk0_*``                                         66     south  146.124 to 149.676   M5 38, M7 28
``scan_en``, ``scan_in[32:0]``                     34     south  154.256 to 158.352   M5 19, M7 15
``clk``, ``rst_n``                                 2      south  158.604 to 158.608   M5 1, M7 1
``hclk``, ``hresetn`` and the AHB-Lite slave       92     south  158.700 to 169.872   M5 53, M7 39
``scan_mode``, ``scan_out[32:0]``                  34     south  169.932 to 174.096   M5 21, M7 13
``trk1_*``                                         66     south  178.576 to 182.160   M5 37, M7 29
``hit1_*``                                         50     south  182.220 to 184.908   M5 29, M7 21
=================================================  =====  =====  ===================  ==========

The supply pins are the M9 straps, ``VDD`` and ``VSS``, 30 of each, 2.0 um
wide every 10.8 um and running the full height of the block (see `Power`_).

Clocks and modes
----------------

You provide both clocks. They have no phase relation.

========  ===================  ============  ================================================
Clock     Functional period    Shift period  Domain
========  ===================  ============  ================================================
``clk``   941 ps (1.0625 GHz)  10 ns         hub, spine stations, every tile
``hclk``  4.0 ns (250 MHz)     10 ns         AHB-Lite slave and the fabric half of the
                                             register crossing
========  ===================  ============  ================================================

The block is timed with a setup uncertainty of 28 ps on ``clk`` and 120 ps on
``hclk``, and a hold uncertainty of 8 ps on both. Only two modes are timed:

========  ============  ==============
Mode      ``scan_en``   ``scan_mode``
========  ============  ==============
func      0             0
shift     1             1
========  ============  ==============

Port budgets and clock insertion
--------------------------------

The block's constraints give each port a share of the period, counted from
the mean clock arrival at the block's own registers. They assume that a
BUFx4_ASAP7_75t_R drives each input and that each output drives 5 fF.

==============================================  ==========  ==================
Ports                                           Clock       Budget, each way
==============================================  ==========  ==================
``hit0_*``, ``hit1_*`` (ready included)         ``clk``     375 ps
``trk0_*``, ``trk1_*`` (ready included)         ``clk``     425 ps
AHB-Lite slave, ``hresetn`` included            ``hclk``    1.8 ns
every other port, functional mode                           375 ps
every port, shift mode                                      3.0 ns
==============================================  ==========  ==================

A budget means that an input must be stable that long after the clock edge
reaches the block's registers, and that an output is valid that long before
the next one. The block's clock tree takes time to get there from the pin.
The sign-off's timing gives this insertion delay, the mean clock arrival
at the block's registers, which the port budgets count from (release 1.0 on
the layout of c224024, run record 016; release 1.2 on its development
layout, byte for byte the release layout, run record 022; release 1.3 in
its release run, run record 025):

========  ============  ============  ============  ============  ============  ============
Corner    ``clk``, 1.0  ``clk``, 1.2  ``clk``, 1.3  ``hclk``,     ``hclk``,     ``hclk``,
                                                    1.0           1.2           1.3
========  ============  ============  ============  ============  ============  ============
slow      655.1 ps      627.3 ps      625.3 ps      84.3 ps       82.9 ps       79.9 ps
typical   513.9 ps      489.3 ps      487.8 ps      60.9 ps       59.8 ps       57.8 ps
fast      432.0 ps      409.5 ps      408.3 ps      48.4 ps       47.1 ps       45.5 ps
========  ============  ============  ============  ============  ============  ============

Your clock tree must balance this. Deliver ``clk`` to the block's pin that
much earlier than to the registers that drive or take the hit and track
links, or time the links with the block's timing view, which carries the
insertion in its arcs. The same holds for ``hclk`` and the AHB-Lite
registers. Counted so, the track outputs are valid 124.7 ps before their
budget of 425 ps ends at the slow corner (``trk0_data[26]``), and every port
meets its budget in both modes at every corner. Counted from the ``clk`` pin
instead, a track output leaves about 670 ps after the edge at the slow
corner, against the 488 ps (941 - 28 - 425) that the budget leaves, so the
links cannot be timed from the pin alone.

Resets
------

Each clock domain has its own active-low reset. Both clocks must run while
their resets are asserted. ``hclk`` may stop while no register access is in
flight.

``rst_n`` (core)
    You can assert and release it at any time. It clears the hub, the
    stations, the settings, the counters and every tile, and keeps the
    receptor memory contents. From the first ``clk`` edge after it falls,
    both ``hitN_ready`` are low and both ``trkN_valid`` are low. The core
    stays in reset for at least 32 and at most 40 ``clk`` cycles after
    ``rst_n`` rises, so ``clk`` must keep running that long. Meanwhile every
    register access ends with ERROR. An access that is still waiting in the
    register crossing when the fabric side sees the reset also ends with
    ERROR, and a write may have been done. After the release the hit links
    stay stopped until software sets ``RUN``.

``hresetn`` (fabric)
    It is a synchronous input of the ``hclk`` domain, with no synchronizer,
    and must meet the 1.8 ns budget both when it falls and when it rises. It clears the AHB-Lite
    slave and the fabric half of the register crossing, and from the first
    ``hclk`` edge with ``hresetn`` low the slave shows ``hreadyout`` high and
    ``hresp`` OKAY. The core keeps running and keeps its settings. An access
    that the reset cuts off is either done completely in the core or not at
    all. After the release the slave takes a new transfer at once and holds
    it in wait states until the crossing is idle.

In sequence, for example at power-up, assert both, run both clocks, and
release them in either order. The fabric side sees the core reset through a
two-stage synchronizer, so it serves register accesses from 3 ``hclk`` cycles
after the core reset ends. Until then an access ends with ERROR. The
specification's outcomes are in "Ness-TF interface, Resets".

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. The top grid uses
M7 straps (0.544 um, a pair every 10.8 um over the whole block and every
2.7 um over the tiles), which land on the tiles' M6 supply pins, M8 straps
(1.6 um every 10.8 um) and M9 straps (2.0 um every 10.8 um), which are the
supply pins.

The static IR drop is limited to 3% of the supply per rail, split between
the two levels because the tile's grid hangs from the top's M7 straps:

=========================================  =====  ===============================  ======================
Level                                      Limit  Measured                         Run
=========================================  =====  ===============================  ======================
tile, from its M6 supply pins              1.0%   0.30% VDD, 0.30% VSS             run record 025
top, from the M9 feed points to the tiles  2.0%   1.45% VDD, 1.31% VSS             run record 025
and the spine cells
=========================================  =====  ===============================  ======================

The drop of your own grid up to the feed points comes on top and is yours to
budget.

Power at the workload (the sustained workload of the testbench, 65.7 us, in
the sign-off of the release layout) is 271.5 mW. Of it, 265.2 mW are the
eight tiles at the 33.1 mW that each tile's own sign-off gives, and 6.3 mW
are the spine's cells. Each tile's figure holds
16 mW for its SRAMs, taken as 6 mW for each receptor SRAM and 2 mW for each
hit buffer, so the SRAM part is an *(estimate)*.

Supply bumps
------------

The block is fed from the package through bumps on its M9 supply straps
(2.0 um wide, a VDD and VSS pair every 10.8 um, running north to south). The
chip must provide the following bump plan over the block, as "Ness-TF
implementation, Power grid" derives it:

==========================  ==========================================
Item                        Requirement
==========================  ==========================================
rows                        21.6 um apart, VDD and VSS rows in turn
pitch in a row              43.2 um, every fourth M9 strap of the net
offset of the VSS rows      18.6 um east of the VDD bumps
nearest bumps               28.5 um (a VDD and a VSS bump)
pad                         11 um, centred on an M9 strap of its net
VDD bumps                   112, at x = 8.296 + 43.2 k, y = 21.6 + 43.2 j
VSS bumps                   91, at x = 26.896 + 43.2 k, y = 43.2 + 43.2 j
==========================  ==========================================

Coordinates are in um from the block's origin. The sign-off feeds each pad at
five points 2 um apart along the strap under it, and checks the static drop
at the workload's power against 2.0% at the top. The tile has 1.0% of its own,
so the specification's 3% a rail is shared between the two levels. A grid
that feeds the block less densely than this plan must be checked again with
the block's current.

Tile placements
---------------

The tile is one master, placed eight times, with column 0 of every tile
facing the spine. Tile *k* has ``tile_id`` = *k* = {row, side}. The places
are those of the routed DEF of the release layout, with the tile's outline
138.672 x 137.97 um.

======  =====  =====  ===========  =================  ==========  ========
Tile    Row    Side   Orientation  Origin (x, y, um)  Azimuth     IP bins
======  =====  =====  ===========  =================  ==========  ========
0       0      left   MY           1.320, 17.280      0 to 15     0 to 7
1       0      right  R0           188.352, 17.280    0 to 15     8 to 15
2       1      left   MY           1.320, 163.392     16 to 31    0 to 7
3       1      right  R0           188.352, 163.392   16 to 31    8 to 15
4       2      left   MY           1.320, 309.504     32 to 47    0 to 7
5       2      right  R0           188.352, 309.504   32 to 47    8 to 15
6       3      left   MY           1.320, 455.616     48 to 63    0 to 7
7       3      right  R0           188.352, 455.616   48 to 63    8 to 15
======  =====  =====  ===========  =================  ==========  ========

The GDS holds the tile's layout as one cell, referenced eight times.

Routing layers
--------------

The block uses every layer from M1 to M9 over its whole area, so none of
your signals can cross it. The figures are the signal wire lengths of the
release layout, as its sign-off measured them.

======  ============================================================  ===============
Layer   Use                                                           Signal wire
======  ============================================================  ===============
M1      supply rails of the spine's cells, pins inside the cells      none
M2-M6   signals of the spine and channels; closed inside the tiles    486,733 um
M7      signals over the whole die (the wrap crosses the tiles),      427,604 um
        supply straps
M8, M9  supply only                                                   none
======  ============================================================  ===============

No layer under the chip's bump layer is left free over the block.

Scan
----

The block has 33 scan chains. Every flop is on a chain except the stages of
the synchronizers (10 flops with an asynchronous reset).

==========================  ==========  ====================================================
Ports                       Clock       Chain
==========================  ==========  ====================================================
``scan_in[c]``,             ``clk``     chain *c* (0 to 31): chains 2(*c* mod 4) and
``scan_out[c]``, c < 32                 2(*c* mod 4) + 1 of tile *c*/4, then a spine segment
``scan_in[32]``,            ``hclk``    chain 32, the fabric side's flops
``scan_out[32]``
==========================  ==========  ====================================================

The ``clk`` chains hold 2,943 to 2,945 flops in release 1.0, 2,955 to
2,957 in release 1.2 and 2,971 to 2,973 in release 1.3, and chain 32 holds
102 (scan shift simulation of every chain in each release run). Every flop is an SDFH, which has
only an inverted output, so each chain inverts at every flop. Shift both
clocks at 10 ns (100 MHz) with ``scan_en`` and ``scan_mode`` high.

``scan_en`` selects the scan inputs of every flop and opens every clock gate.
``scan_mode`` resets the fabric side's synchronizers from the ``rst_n`` pin,
so that you control them during a test. In functional mode the core reset
does not clear them. The core reset goes through its synchronizer in both
modes. Hold ``scan_mode`` low in functional mode.

Tile port budgets
-----------------

Every tile port is a register inside the tile, and the tile's constraints
give the top 659 ps of each port path (70% of the period) and keep 254 ps.
A path from one tile to another thus has 941 - 28 - 2 x 254 = 405 ps between
the two tile pins. The table gives the worst routed slack through each group
of tile pins at the top, on the release layout (c224024) with the sign-off's
parasitics, functional mode, setup at the slow corner and hold at the fast
one. Each tile is timed by its timing view, so the tile's share of every path
is an *(estimate)*. The figures come from ``scripts/port_budgets.tcl``, and at
on d14a4fb they agreed within 0.3 ps at every endpoint checked with the
slack that the sign-off's timing gave there.

.. list-table::
   :header-rows: 1
   :widths: 12 13 29 23 23

   * - Group
     - Budget
     - Registers at both ends
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - ``hin_``
     - 659 ps at the top
     - station merger output (``u_merge_*.hin_valid``, ``hin_data``) to the
       tile's input register (``u_hit_in``); the tile's ``u_hit_in.hin_grant``
       back to the station's ``grant``
     - +398.1, tile 7 ``hin_grant`` to the row 3 station
     - +15.5, row 1 merger to tile 3
   * - ``tout_``
     - 659 ps at the top
     - the tile's output queue (``u_track_out``) to the station's track merge
       queue (``u_track_*.g_queue[0]``); ``u_track_*.tile_credit`` back to
       the tile
     - +193.6, tile 7 ``tout_valid`` to the row 3 queue count
     - +20.2, row 2 ``tile_credit`` to tile 4
   * - ``cfg_``
     - 659 ps at the top
     - the station's ``bus_out_*`` to the tile's ``u_tile_cfg`` port
       registers; the tile's ``cfg_ack``, ``cfg_rdata`` and ``cfg_idle`` back
       to the station's ``reply_out_*`` and idle registers
     - +176.0, tile 6 ``cfg_ack`` to row 3 ``reply_out_rdata``
     - +46.9, row 0 ``bus_out_valid`` to tile 1
   * - ``xp_``
     - 405 ps pin to pin
     - the sender's transmit registers (``u_edge_xchg``) to the partner's
       receive registers; the receiver's ``rx_ack`` back
     - +365.5, tile 4 to tile 5
     - +67.0, tile 6 to tile 7
   * - ``xn_``, ``xs_``
     - 405 ps pin to pin
     - as ``xp_``, to the tile above or below, and across the wrap from row 3
       to row 0
     - +167.7, tile 7 to tile 1 (wrap)
     - +31.0, tile 6 to tile 4
   * - ``xdn_``, ``xds_``
     - 405 ps pin to pin
     - as ``xp_``, to the tile across the spine one row up or down, and
       across the diagonal wrap
     - +104.1, tile 1 to tile 6 (wrap)
     - +73.1, tile 3 to tile 4
   * - scan
     - 659 ps at the top
     - the last flop of a tile chain to the first flop of the next tile chain
       or of the spine segment (SI); ``scan_en`` and ``scan_mode`` are held
       low and carry no timed path
     - +335.0, tile 4 to a row 1 station flop
     - +38.2, tile 5 to a row 3 merger flop
   * - reset
     - 659 ps at the top
     - the station's ``rst_n`` retiming register to the tile's reset
       register; ``tile_id`` is tied
     - +433.9, row 3 to tile 7
     - +71.4, row 0 to tile 1
   * - clock
     - balanced, see below
     - ``clk`` reaches the tile pins at 447.0 to 538.4 ps (slow) and 305.6 to
       367.0 ps (fast), earliest to latest over the eight tiles
     - n/a
     - n/a

The tile's own tree reaches its registers about 189 ps after its pin at the
slow corner, as its timing view gives it, so the tiles' registers are
clocked close to the top's mean arrival of 655.1 ps. The scan chains also run
from the top's ports into the tiles (``scan_in`` to the first tile chain).
Those paths count against the top's 375 ps port budget and are not in the
table; the worst is ``scan_in[18]`` to tile 4 at +40.4 ps (setup, slow) and
``scan_in[4]`` to tile 1 at +24.0 ps (hold, fast).

Spare cells
-----------

From release 1.2, both levels carry spare cells, so that a fix found after
the masks are made can be wired in on the metal and via layers alone. They
stand in clusters of 19 cells, one of each kind: TIELO and TIEHI, INVx1 and
INVx3, BUFx2 and BUFx4, the delay cell HB1xp67, NAND2x1, NOR2x1, AND4x1,
AOI21x1, OAI21x1, AOI22x1, OAI22x1, AO22x1 (a 2-to-1 select with an
inverter on the select), OA332x1, XOR2x1, XNOR2x1 and the scan flop SDFHx1,
all RVT. The tile holds 40 clusters on a 5 x 8 grid, in each of its eight
placements, and the top 56 on a 2 x 28 grid over the spine, the hub
included. Every cell of the tile and of the spine lies within 40 um of a
spare of each kind (at most 25 um in run record 022). The repeaters and hold
buffers in the channels and strips outside the spine are not held to that
bound.

``spares.csv`` of the hand-off lists every spare: the level, the instance
(``spare_NN_kind``), the kind, the cell, and its centre in um from the
level's origin. A tile spare's place in the block is the tile's origin and
orientation from `Tile placements`_ applied to its place in the tile. To
use a spare:

* Every gate input is tied to the cluster's TIELO (net ``spare_NN_low``),
  and every gate output is open. Disconnect the inputs that the fix needs
  from the tie net, connect them and the output to the fix's nets, and
  leave the unused inputs tied. The cluster's TIEHI has an open output for
  a constant high.
* The spare flop has its data input tied low, its clock on the nearest leaf
  of the core clock's tree, and its scan input and inverted output in a
  scan chain. To use it, connect D to the fix's net and add the fix's loads
  to QN beside the chain's next flop, so that the chain stays as it is.
* The spare gates and ties are marked dont_touch in the layout database, so
  that repair does not size, buffer or remove them. The flops are not, and
  may have been sized up by the flow (the table gives each one's cell).

A metal-only fix changes the block's layout, netlist and views, and must be
signed off again as a release of its own.

Open items
----------

These items of the release (run record 016) affect you.

* The link port registers are on the balanced tree, not on an early branch,
  so you must balance the full insertion of `Port budgets and clock
  insertion`_.
* The top's timing view cannot carry the bound on ``rst_n``, which ignores
  the clock trees. Time ``rst_n`` against the block's constraints, not its
  view (see "Ness-TF hand-off views").
* The tile's views, on which the top is built and signed off, come from the
  router's extraction, and differ from the hand-off views of the tile by up
  to 6.3 ps on data arcs at the slow corner.
* The static drop is checked with the sign-off taking each tile's current in
  at the middle of its M6 pins. A feed grid less dense than the bump plan of
  `Supply bumps`_ must be checked again.
