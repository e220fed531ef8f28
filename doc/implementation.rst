Ness-TF implementation
======================

Ness-TF is built in two levels. The tile ``tf_tile`` is synthesized, placed,
given its clock tree, routed and written out as a layout, an abstract and one
timing view per corner, and the top ``ness_tf`` places eight copies of that
abstract around its spine and takes in the tile's layout unchanged. Both levels
run the OpenROAD flow scripts with the project's own hooks in ``flow/scripts``
and constraints in ``constraints``. Which tool runs each step is listed in
"Ness-TF tools".

Running the flow
----------------

Every stage keeps its database in ``build/LEVEL`` and runs again only when the
hash of its inputs changes: the RTL and constraints for synthesis, the hooks
of its own stage, and the key of the stage before. Touching a file without
changing it starts nothing. ``NUM_CORES`` sets the thread count (4 by
default). The RTL file lists come from ``designs/tf_tile.json`` and
``designs/ness_tf.json``, or from ``TILE_RTL_FILES`` and ``TOP_RTL_FILES`` on
the command line.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Result
   * - ``synth-tile``
     - netlist and ``1_synth.odb`` of the tile, at the slow corner
   * - ``floorplan-tile``
     - die, macros, taps, power grid and scan flops
   * - ``place-tile``
     - pins, scan chains, global and detailed placement, timing repair, timing
       report ``3_place_timing.rpt`` and ``3_place.def``
   * - ``cts-tile``
     - clock tree, and setup and hold repair on the built tree
   * - ``grt-tile``
     - global routing with repair, which stops unless it ends without overflow
       and with setup nearly met
   * - ``route-tile``
     - detailed routing, which stops if it leaves violations, then fill and
       the final report, with ``6_final.def``, ``6_final.v`` and
       ``6_final.spef``
   * - ``gds-tile``
     - ``6_final.gds``, streamed with the platform's layer map and the cells
       kept as instances
   * - ``views-tile``
     - ``build/tf_tile/views``: ``tf_tile.lef`` and one Liberty view for each
       of the slow, fast and typical corners, from the routed tile, each
       written in a session of its own
   * - ``synth-top`` to ``gds-top``
     - the same stages for the top, on the tile's views, with the tile's
       layout in the top's GDS
   * - ``images``
     - the layout pictures in ``doc/images``
   * - ``check-floorplan``
     - holds each placed level to its floorplan and scan targets
   * - ``early``
     - the early sign-off run of each level, on its placed DEF
   * - ``clean``
     - removes both levels' build folders

For example, ``make gds-top NUM_CORES=4`` runs the tile through its views and
its layout and then the top, skipping every stage whose inputs are unchanged.
A change of a level's configuration starts that level again from synthesis.

Tile floorplan
--------------

The tile's outline follows from its synthesized netlist at 56% utilization,
where utilization is the area of the cells and macros over the core area.
``tile_outline.tcl`` derives it after every synthesis, so the outline follows
the RTL, and ``check-floorplan`` holds the placed tile to 56% within 2 points.
For the RTL with 10,659 registers:

===================================================  ====================
Item                                                 Area
===================================================  ====================
standard cells after synthesis                       4,866 um\ :sup:`2`
scan flops, 10,659 at 0.073 um\ :sup:`2` more each   777 um\ :sup:`2`
buffers, taps and sizing in placement, 7%            395 um\ :sup:`2`
receptor SRAMs and hit buffers                       4,517 um\ :sup:`2`
total                                                10,554 um\ :sup:`2`
core at 56%: 10,554 / 0.56                           18,847 um\ :sup:`2`
===================================================  ====================

The 7% that placement adds was measured on the placed tile, as the placed
cell area over the synthesized cells with their scan flops. The core is made
square, 137.376 x 137.43 um, and the outline is 1.08 um larger on every side
(139.536 x 139.59 um). The placed tile measures 55.8%. The width is a multiple
of 0.432 um, the common step of the placement sites (0.054 um) and the M5
tracks (0.048 um), so that the mirrored copies keep their north and south pins
on the top's tracks. The height is a whole number of rows. A square tile gives
each of the 16 rows 8.7 um of the spine edge and leaves room for the two
receptor SRAMs (93.6 um) in one column.

The macros are placed by ``tile_macros.tcl``, which finds them by their cell
names, and are held fixed:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macro
     - Orientation
     - Place
   * - receptor SRAM A (rows 8 to 15)
     - R0
     - east edge of the core, centred on the north half
   * - receptor SRAM B (rows 0 to 7)
     - R0
     - east edge of the core, centred on the south half
   * - hit buffer, bank 1
     - R0
     - 10 um from the west edge of the core, just north of the middle
   * - hit buffer, bank 0
     - R0
     - 10 um from the west edge of the core, just south of the middle

The fakeram pins lie on M4 along the west edge of each macro, so in R0 the
receptor SRAMs face the lanes and the hit buffers face the spine edge. A macro
may be mirrored about the x axis (MX), never rotated, and never mirrored about
the y axis, which would turn its pins away. The 10 um between the hit buffers
and the spine edge holds the port registers. Rows are cut 2 um around every
macro, which is its keep-out, and ``tapcell`` places the taps every 25 um.

Tile pins
---------

In the master the spine edge is the west edge. The pins are placed by
``tile_pins.tcl``, on M4 and M6 for the west edge through constraints on the
pin placer, and on M5 for the north and south edges at fixed places.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Ports
     - Edge
     - Place
   * - ``clk``
     - west
     - the middle of the edge, within 0.3 um
   * - ``rst_n``, ``tile_id``, ``hin_*``, ``tout_*``, ``cfg_*``, ``scan_*``,
       ``xp_`` handshakes
     - west
     - within 9 um of the middle
   * - ``xp_tx_data``, ``xp_rx_data`` bits 16i to 16i+15
     - west
     - the band of row i, one sixteenth of the edge, row 0 at the south
   * - ``xdn_*``
     - west
     - the northmost 6 um
   * - ``xds_*``
     - west
     - the southmost 6 um
   * - ``xn_*``
     - north
     - spread evenly over the edge, handshakes first from the west, then the
       data bits in pairs (``xn_tx_data[i]``, ``xn_rx_data[i]``)
   * - ``xs_*``
     - south
     - each at the x of the north pin that the tile below drives or reads

The south pins mirror the north pins in pairs: ``xs_rx_data[i]`` lies under
``xn_tx_data[i]`` and ``xs_tx_data[i]`` under ``xn_rx_data[i]``, and the
handshakes alike (``xs_rx_valid`` under ``xn_tx_valid``). A tile's north
transmitter then sits exactly under the south receiver of the tile above, so a
column of tiles wires straight across its channels, in both orientations.

At the top only M7 is open over the tiles, and the azimuth wrap runs straight
over a whole tile column, so each of the 262 wrap nets of a column needs an M7
track of its own over its pins. The pin pitch is therefore the widest multiple
of 0.192 um (4 M5 tracks and 3 M7 tracks) at which the 262 pins fit between
the core margins. On the 138.672 um edge this is 0.384 um, and the pins span
100.2 um from 19.212 um. At the former 0.096 um, two wrap nets shared an M7
track over a whole tile and detailed routing stalled on about 15,000 shorts.

Top floorplan
-------------

The top's outline is computed in ``flow/ness_tf/config.mk`` from the size in
the tile's abstract:

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Dimension
     - Size
   * - width: 2 tiles, the spine and a 1.296 um margin at each side,
       2 x 138.672 + 48.384 + 2 x 1.296
     - 328.32 um
   * - height: 4 tiles, 3 channels of 8.1 um, 16.2 um at the south end,
       5.4 um at the north end and a 1.08 um margin at each end,
       4 x 137.97 + 3 x 8.1 + 16.2 + 5.4 + 2 x 1.08
     - 599.94 um
   * - aspect ratio, 599.94 / 328.32
     - 1.83

The spine is 48.384 um wide (112 times 0.432 um, so that the right-hand tiles
stay on the tracks), 8.2 um more than the 40 um that the vertical buses
need. The extra width and the taller south end are room for the hub, the
ports and the buses of both columns, which all meet at the south end of the
spine. With a 40.176 um spine and 5.4 um at the south end, the hub's logic,
port buffers and hold buffers did not fit beside its registers. Port buffers
went into the end strip under the row-0 tiles and above the hub, so that
about 500 port and bus nets crossed the hub, and global routing overflowed
there (1,980 nets across the edge against 2,289 tracks).

``top_macros.tcl`` reads each tile's number from the constants on its
``tile_id`` pins and places tile {row, side} in that row, R0 on the right of
the spine and MY on the left, so that column 0 of every tile faces the spine.
``place_macro`` puts each tile on the track grid, which makes the channels
8.1 um, below the 10 um limit. The end strips are where the wrap turns
into the ``xn_`` pins of row 3 and the ``xs_`` pins of row 0.

``top_hub.tcl`` keeps the hub's registers (link receivers, window match,
dispatchers, AHB-Lite slave, register crossing, reset control and output link
registers) in a region across the spine at its south end, beside the ports.
The region is sized from the hub's share of the spine's registers, at the
spine's cell area per register and a density of one half, which gives about
21 um. The hub's logic follows its registers, and other cells may share the
region. Without it the placer put the link receivers 300 um up the spine,
away from their ports. The stock macro placer's halo is set to the rows'
keep-out (``MACRO_PLACE_HALO``), since its default of 10 um would close the
channels and half the spine.

Every top port is on the south edge within the spine, in groups from west to
east: link 0's hits and tracks, ``scan_en`` and the scan inputs, ``clk`` and
``rst_n``, the AHB-Lite port with ``hclk``, ``scan_mode`` and the scan outputs,
and link 1's tracks and hits.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Level
     - Layer
     - Width and pitch
     - Use
   * - tile
     - M1, M2
     - 0.018 um rails
     - follow the cell rows
   * - tile
     - M5
     - 0.12 um, 5.4 um
     - straps over the core, and over each SRAM's M4 supply pins, offset
       0.2 um from its west edge so that no strap ends on a pin's end
   * - tile
     - M6
     - 0.288 um, 5.4 um
     - straps, and the tile's supply pins
   * - top
     - M1, M2, M5, M6
     - as in the tile
     - the spine's and the channels' own cells
   * - top
     - M7
     - 0.544 um, 10.8 um
     - straps over the whole die, which land on the tiles' M6 pins
   * - top
     - M7, over the tiles
     - 0.544 um, 2.7 um
     - three more pairs between each two of the die's, within each tile's
       outline and halo
   * - top
     - M8
     - 1.6 um, 10.8 um
     - supply, carried across to the M9 straps under the bumps
   * - top
     - M9
     - 2.0 um, 10.8 um
     - supply, as wide as the rules allow, and the supply pins

The tile keeps M7 free of supply. Vias from M6 to M7 are placed at a cut pitch
of 0.34 by 0.08 um, and from M8 to M9 at 0.114 um, because the defaults of
``pdngen`` break the via spacing rules above M6. The VDD and VSS straps of a
pair on M8 and M9 stand 1.0 um apart, the spacing that the rules require
between wires over 1 um wide.

Static IR drop is checked by the sign-off command at the power of the
workload. The tile is fed over its M6 supply pins, and its limit is 1.0%. The
top's limit is 2.0%, and its feed points stand for the chip's bumps. The
specification's 3% a rail is shared between the two levels in this way.

The bumps stand in rows 21.6 um apart, VDD and VSS rows in turn. In a row
they are 43.2 um apart (every fourth M9 strap of the net), and each VSS row is
shifted by 18.6 um against the VDD rows, so that every bump sits on a strap of
its own net. The nearest bumps of the two nets are then 28.5 um apart, and the
pad is 11 um wide, 39% of that pitch, which a flip-chip bump at this pitch can
have. Each pad is fed at five points, 2 um apart along the strap under it.
``scripts/power_sources.py`` writes them from the routed DEF:

===========  ======================  =========================  =====  ======
Net          Straps (x, um)          Bumps (y, um)              Bumps  Points
===========  ======================  =========================  =====  ======
``VDD``      8.296 + 43.2 k, k < 8   21.6 + 43.2 j, j < 14      112    560
``VSS``      26.896 + 43.2 k, k < 7  43.2 + 43.2 j, j < 13      91     455
===========  ======================  =========================  =====  ======

The top's sign-off configuration lists these points under ``power.sources``.
The grid came to this form in three steps, each judged by the sign-off's
drop on the routed top of d14a4fb with the new grid put in its place (run
record 012). The sign-off takes each tile's current in at the middle of
every M6 pin, so that with M7 pairs every 10.8 um up to 9 mV was lost on the
5.5 um of M6 between that point and the next strap. The pairs every 2.7 um
over the tiles cut that part, and the M8 pairs every 10.8 um the part that
crossed to the straps with bumps.

Top placement
-------------

The azimuth wrap joins the north edge of row 3 to the south edge of row 0 in
each tile column, about 580 um, and the diagonal wrap joins the same rows
across the spine. The placer estimates every wire with the platform's mean
resistance (32 ohm/um), leads it round the tiles, whose layers up to M6 are
closed, and buffers it with small cells wherever there is room. The first
placed top missed by 314 ps, all on the wrap. ``top_repeaters.tcl`` therefore
builds the wrap before global placement:

- every net from one tile to another that skips a row (600 nets) gets a
  repeater (BUFx6f in LVT, ``WRAP_REPEATER``) in each channel that it
  crosses, on the straight line between its pins, and one in the end strip
  beside a driver on an outer row, so that the tile's port buffer drives no
  long wire;
- a diagonal load on an outer row, whose pins are on the spine edge, gets one
  in the end strip as well, so that the last repeater drives no wire along a
  whole tile row. A load on a tile's north or south edge keeps its wire over
  the tile: a repeater below its pin put two wrap nets on one M7 track
  (run record 010);
- the last repeater of each net, the one that drives the tile pin, is a
  BUFx12f (``WRAP_LAST_REPEATER``). The tile's views give its inputs up to
  26 fF, and with a BUFx6f driving a tile's length of M7 one such pin read
  289 ps of slew against its limit of 276 ps (run record 022);
- the repeaters are fixed through global placement, released for
  legalization, and kept from repair (``dont_touch`` on the cells and nets);
- the wrap is estimated and routed on M7 over the tile column.

The wrap then has five segments of up to 148 um of M7, and the worst wrap
path met with 124 ps to spare at placement.

After global placement, ``top_long_nets.tcl`` gives every other net longer than
140 um (about 90, mostly the spine's stage-to-stage wires and the scan wires
from row 3 to the pins) the range M6 to M7, so that repair buffers them for
those layers. It also marks the port buffers that placement inserted
(367) do-not-touch, because repair after the clock tree once took out the
input buffer of ``rst_n``, and the sign-off wants a buffer at every port.
``place_repair.tcl`` then repairs setup before detailed placement. At the top it may spend 20% of area for 1% of the period, since the
spine's cells are a small share of the die.

Clock trees
-----------

Both levels build their trees after placement with the constraints of
placement, then read the level's SDC again with ``::clock_tree_built`` set,
which times the ports from the registers' mean clock arrival, and repair setup
and hold at the slow and the fast corner (``cts_repair.tcl``). The tree is
estimated on M5, built from BUFx12 cells (LVT), and held to 30 ps of skew,
since the tree builder otherwise spends skew on data paths.

Tile
^^^^

``tile_cts.tcl`` takes the four SRAM clock pins off the clock net before the
tree is built, because the tree builder would put them on a macro tree of
their own. After the tree, ``cts_repair.tcl`` hangs each of them on the leaf
net of the nearest buffer that drives registers and is reached from ``clk``
through buffers alone, never behind a clock gate. The hold margin is 15 ps,
which leaves room for the hold that flat timing finds worse inside a block
than alone.

Top
^^^

``top_clock.tcl`` builds the trunk by hand and lets the tree builder build the
trees below it (``-clk_nets``):

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Buffer
     - Cell
     - Place and load
   * - ``clock_root``
     - BUFx24
     - at the clock pin; drives the run up the spine
   * - ``clock_run``
     - BUFx24
     - spine centre, halfway up the run, which in one piece of 297 um of M7
       left a slew of 418 ps at the centre's input (limit 320 ps)
   * - ``clock_centre``
     - BUFx24
     - spine centre, midway between rows 1 and 2; drives both branches
   * - ``clock_branch_south``, ``_north``
     - BUFx16f
     - spine centre, between rows 0 and 1 and between rows 2 and 3
   * - ``clock_tap_0`` to ``_3``
     - BUFx16f
     - spine centre, at the height of each row; both tiles' clock pins and
       the registers nearest that row
   * - ``clock_tap_hub``
     - BUFx16f
     - hub centre, fed from the south branch; the registers in the hub region
   * - ``clock_tap_early``
     - BUFx16f
     - beside the root, fed from the south branch; the link port registers

Every row tap sits at the same depth, and the tree builder balances each
row's free registers against the insertion delay that the tile's timing view
gives for its clock pin (192 to 300 ps at the slow corner). With the taps
listed it balances no gated branch, so it puts each clock gate beside the
free registers and the gate's own tree below it, and gated registers arrive
70 to 190 ps after the free ones. ``top_clock_balance.tcl`` then works from
the mean arrival of all the row registers, gated or not, which is also close
to the mean over every register of the top, from which the sign-off takes
the port budgets:

* it puts delay buffers (BUFx4) ahead of the hub's tap and the early tap
  until their registers arrive at that mean, within half a buffer;
* it delays any clock gate whose registers arrive earlier than the mean;
* it delays each tile's clock pin until the pin's arrival plus the tile's
  insertion (189 ps, midway between the minimum and maximum clock tree paths
  of the slow view) meets the mean, so that the tiles' registers are clocked
  with the top's (they were 100 to 200 ps earlier before this step).

Hanging the late gates higher in the tree was tried. It loaded the upper
nets of the taps and made the free registers 100 ps later as well.

The link port registers are the first registers behind the hit-link inputs
and ``trkN_ready`` and the last ones ahead of the hit-link and track-link
outputs (568 registers, all in the hub), and they hang on the early tap.
``CLOCK_EARLY_LATENCY`` sets how late the early branch arrives, in ps at the
slow corner, or ``rows`` for the rows' arrival. It is set to ``rows``, and the
link ports count from the registers' mean arrival like every other port.
With ``rows`` the early tap hangs on the south branch, as deep in the trunk
as the row taps. Fed from the root, as it is for a set latency, it took 20
delay buffers to reach the rows' arrival, and the hub's tap 8 (release
1.1). From the south branch it takes 10, and the hub's tap 7 (run record
022).

An early branch at 190 to 320 ps was tried (see the run records). The balanced
tree reaches the registers at 660 ps at the slow corner on placement's
estimates and 715 ps on global routes, and the link receivers take both the
port and about 500 ps of logic from the dispatcher's state. The gap of 340 to
470 ps between the branches then broke setup from the dispatcher into the
receivers, and hold padding of the inputs broke their setup. As it stands, a
track output leaves about 670 ps after the edge at the clock pin, against the
488 ps that the chip's integrator has (941 - 28 - 425). An early branch needs
port registers that take nothing but their port, or give nothing but their
port, in both links.

Routing
-------

The tile routes its signals on M2 to M6 and keeps M7 free. The top routes on
M2 to M7, and M8 and M9 carry the supply alone. ``top_route_layers.tcl`` gives
the wrap, the clock trunk and the long nets their layers again before global
routing, because the layer ranges of placement do not stay with the database.

Global routing repairs setup and hold on its own routes. ``route_gate.tcl``
then stops the level before detailed routing when setup on the global routes
misses by more than 20 ps, and the global router stops on any overflow that
it cannot place on free tracks. Detailed routing ends after at most 30
iterations, and the level stops when it leaves a violation. Fill takes filler
cells alone, of every threshold, since the platform's decap cells, placed
after routing, can break the spacing to wires.

The top routes without overflow and with no violation left. Detailed routing
cleared the wrap's M7 shorts in its third iteration, once the tile's north and
south pins stood 0.384 um apart (see `Tile pins`_). The global router's
tightest area was the hub's south-east corner, below the corner where tile 1
meets the spine (117 to 120% of what detailed routing can fill), and one
layout left 34 violations there (run record 012). ``top_hub.tcl`` keeps global
placement out of strips 4.32 um wide below both such corners, and the tightest
area then read 104%.

The top's ``eco`` stage (``flow/scripts/eco.tcl``) runs in every build,
between the route and final stages. It extracts the routed top with the open
extractor that the sign-off runs, selects the endpoints under 10 ps of setup
or 15 ps of hold at either corner, puts a delay buffer ahead of each hold pin
and sizes cells on setup paths, legalizes them with every other cell locked,
and routes again only the nets that it touched. Each delay buffer starts at
its pin, since a tile's pins lie up to a tile away from its origin. Where the
router leaves violations, the wires of their nets are taken out and routed
once more. The stage stops the level on any violation left, and with nothing
to repair it passes the database through (run record 015).

The final report times the routed top in the open tools (``6_final_timing.rpt``
and one paths report for each mode and corner), on the open extractor's
parasitics and with the committed constraints on the built tree. The router's
own extraction read the M7 clock trunk 28 ps faster than the sign-off's, so
its figures in ``6_finish.rpt`` stood up to 60 ps from the sign-off's (run
record 014). Flat timing reads the sign-off's netlists and parasitics of both
levels for the same reason.

The router's timer also counts an output budget from the reference
register's early clock arrival, with the reconvergence credit, for setup,
and from its late arrival for hold. The sign-off's timer takes the late and
the early arrival, so the router read the top's track outputs 48.7 ps short
on both checks (run record 022). Wherever the top's flow reads the
constraints on the built tree, in the clock tree's repair and in the timing
ECO, ``output_budgets.tcl`` restates each output delay that has a reference
pin as a number: the budget less the reference register's late arrival at
the slow corner for ``-max``, and less its early arrival at the fast corner
for ``-min``. The router then reads those outputs as the sign-off does. The
tile's constraints are read as written.

The router wrote some small patches twice in a net's wiring (11 on M3 in
release 1.0's top), which the GDS then holds as coincident shapes. The final
stage of each level drops such repeats from ``6_final.def`` with
``scripts/def_repeats.py``, and ``scripts/gds_duplicates.py`` fails the GDS
stage on any coincident shape in the design's own cells.

The platform leaves M8 and M9 without resistance, which stops the drop
analysis of the top's final report. ``top_final_report.tcl`` gives them the
values of the extraction rules.

Views and layout
----------------

``views.tcl`` writes the tile's abstract and timing views from the routed and
extracted tile, one corner in each session, since with several corners loaded
every view would get the slow corner's clock-to-output. The constraints are
read with ``TIMING_VIEWS`` set, which leaves out the driving cell of the
ports: the timing model would count it into every arc. The top is built on
these views alone.

Each level's GDS is streamed from ``6_final.def`` with the platform's layer
map, with the cells kept as instances. The top takes the tile's
``6_final.gds`` in as it stands, and its eight instances all refer to that one
cell. The top's merge (``scripts/gds_merge.py``) fills each cell from the first
file that defines it, since the tile's GDS carries its own copies of the
standard cells and vias under the library's names, and the stock merge wrote
their shapes twice. ``scripts/gds_duplicates.py`` then stops the stage on any
coincident shape beyond those of the library's own cells. ``scripts/layout_images.sh`` (``make images``) draws both levels from
their DEF into ``doc/images``.

Scan
----

The scan flops replace the plain ones after the floorplan (``scan_swap.tcl``).
Each DFFHQN of drive 1, 2 or 3 becomes the SDFH of the same drive and
threshold, under the same name, with SE on ``scan_en``. The registers of
``tf_sync`` have an asynchronous reset and no scan twin; synthesis keeps
``tf_sync`` as a module, so the hook can also find them by name and leave them
out. Since SDFH has only an inverted output, every chain inverts at each flop.

After the first global placement, ``scan_stitch.tcl`` orders the tile's scan
flops from south to north in 5.4 um rows that alternate in x, and cuts the
order into 8 chains of equal length, from ``scan_in[k]`` to ``scan_out[k]``. The
tie cells that hold ``scan_out`` low in the RTL are removed.

At the top, ``top_scan_stitch.tcl`` sorts the spine's scan flops by the clock
port that reaches them. The ``clk`` flops, in the same order, are cut into 32
segments. Chain *c* runs from ``scan_in[c]`` through chains 2(*c* mod 4) and
2(*c* mod 4) + 1 of tile *c*/4, as the RTL connects them, then through segment
*c*, to ``scan_out[c]``. The tiles' chain inputs thus keep the connections of
the synthesized netlist, which the equivalence check compares. With the
segment first, it found the 32 rewired tile inputs to differ. The ``hclk``
flops form chain 32.

Spare cells
-----------

Both levels carry spare cells, so that a fix found after the masks are made
can be wired in on the metal and via layers alone. The spares stand in
clusters of one cell of each kind in ``flow/spares.json``. The kinds follow
what release 1.1's functional ECO placed (run record 019): of its 488 new
cells, 253 were AND-OR and OR-AND gates that select read data, 94 were
AND and OR gates of the address decode, 50 were delay cells of the hold
repair, 56 were inverters and buffers, 29 were AOI, OAI, NAND and NOR gates,
and 6 were scan flops. All spares are RVT, as 87% of the tile's cells are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Kind
     - Cell
     - Use
   * - ``tie_low``, ``tie_high``
     - TIELOx1, TIEHIx1
     - ties of the cluster's spare inputs, and constants for a fix
   * - ``inv_x1``, ``inv_x3``
     - INVx1, INVx3
     - inversion, at two drives
   * - ``buf_x2``, ``buf_x4``
     - BUFx2, BUFx4
     - buffering, at two drives
   * - ``delay``
     - HB1xp67
     - hold repair
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - any small function
   * - ``and4``
     - AND4x1
     - decode
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - compound gates
   * - ``select``
     - AO22x1
     - 2-to-1 select, with ``inv_x1`` on the select
   * - ``oa332``
     - OA332x1
     - wide selection, as in the register read path
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1
     - compare and parity
   * - ``flop``
     - SDFHx1
     - a register, the design's scan flop

A cluster is 8.3 um of cells in two adjacent rows, 2.25 um\ :sup:`2`.
The clusters stand on a regular grid: 5 columns by 8 rows over the tile's
core, and 2 columns by 28 rows over the top's spine, which holds the hub at
its south end. That gives 40 clusters (760 cells) in the tile and 56 (1,064)
at the top, about 2% of each level's 37,600 and 52,000 standard cells. At
these pitches (27 by 17 um in the tile, 24 by 21 um in the spine) every
cell of the tile and of the spine lies well within 40 um, Manhattan and
centre to centre, of a spare of each kind. The top's cells outside the
spine, the repeaters in the channels and end strips, are only listed with
their distance.

``spares.tcl`` inserts the clusters after the first global placement,
ahead of the scan stitch. Each cluster goes to the free sites nearest its
grid point, beside the SRAMs and the taps, and is fixed there. Every gate
input is tied to the cluster's TIELO, the gate outputs and the TIEHI output
stay open, and the gates, ties and tie nets are dont_touch, so that repair
neither sizes, buffers nor removes them. Each instance is named
``spare_NN_kind``, with NN the cluster's number.

The spare flop is the scan flop with its data input tied low. Its clock pin
is on the level's core clock (``clk``), so that the tree builder hangs it on
the nearest leaf, and the scan stitch takes it into the chains like any
other scan flop. The chains then still hold every scan flop (10,569 in the
tile's eight chains). The flops are not dont_touch, since the tree builder
stops on a dont_touch register, so repair may size them.

The tile's spares go with the master into all eight placements. ``make
check-spares`` counts each kind on each level's routed DEF, gives their share
of the cells and of the area, and the largest distance from any standard
cell to the nearest spare of each kind. It fails below the planned count or
above 40 um within the tile and the spine. ``make spare-table`` writes the
table of every spare (level, instance, kind, cell, x, y) that goes with the
hand-off, ``doc/spares.csv``.

Tile port budgets
-----------------

Every tile port is a register inside the tile, and every tile port path at
the top runs from a register, through one tile's edge, wire and repeaters, to
a register: the row station's, or a neighbour tile's across a second edge.
The tile keeps 30% of the core period for its own part of such a path, and
its constraints give the top the other 70%:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - Functional
     - Shift
     - Note
   * - period
     - 941 ps
     - 10,000 ps
     -
   * - input and output delay, ``-max``
     - 659 ps
     - 7,000 ps
     - 70% of the period
   * - input and output delay, ``-min``
     - 0
     - 0
     - no credit for the neighbour's clock-to-Q
   * - driver
     - BUFx4_ASAP7_75t_R
     - BUFx4_ASAP7_75t_R
     - as at the top's ports
   * - load on outputs
     - 10 fF
     - 10 fF
     - 40 um of M4 across the spine (7.6 fF) and the receiving buffer

Inside the tile, a register and its port then share 941 - 28 - 659 = 254 ps,
setup or clock-to-Q included. At the top, a path between two tiles has
941 - 28 - 2 x 254 = 405 ps for its wire. The links need:

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Link
     - Wire
     - Delay at the slow corner
   * - partner, ``xp_``
     - 40 um of M4 or M6, no repeater
     - about 20 ps *(estimate)*
   * - vertical, ``xn_`` to ``xs_``
     - 8 um across a channel
     - about 10 ps *(estimate)*
   * - station to tile, ``hin_``, ``tout_``, ``cfg_``
     - up to 30 um
     - about 20 ps *(estimate)*
   * - diagonal, ``xdn_`` to ``xds_``
     - about 60 um across the spine and a channel
     - about 30 ps *(estimate)*
   * - wrap, row 3 north to row 0 south, the diagonal wrap alike
     - about 590 um of M7, five repeated segments
     - 443 ps from the tile's pin at placement, 124 ps to spare
       *(estimate)*

With the M7 values of the flow (12.5 ohm and 0.147 fF per um) the wrap's wire
alone has 7.4 kohm and 87 fF. With a BUFx4f in each strip, each of the four
long segments took about 115 ps at the slow corner, which is slower than the
plan's 280 ps for the whole wire but left the wrap 124 ps to spare at
placement, since the tile's own ports take less than their 254 ps. The
sign-off's extraction read those segments at 90 to 160 ps, and the diagonal
wrap missed setup by 34 ps (run record 010), so the repeaters are now BUFx6f in LVT
(56 ps against 93 ps at 23 fF and 160 ps input slew). In shift mode the same
split leaves several nanoseconds at every link.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on each placed
DEF and prints each check as it goes. It exits 1 on the first level with a
failed check. The tile is held to:

- signal routing up to M6 (the flow setting, the pins and any wire), and no
  supply on M7;
- every macro inside the core, fixed, and with no cell within its 2 um
  keep-out;
- each SRAM in R0 or MX, the receptor SRAMs at the east edge and the hit
  buffers set back from the west edge;
- utilization within 2 points of 56%;
- every pin on the edge of the table above, the ``xp_`` bits in their rows,
  the clock pin within 2 um of the middle, the diagonals at the ends, and each
  north pin over its south twin;
- 8 chains from ``scan_in[k]`` to ``scan_out[k]``, traced through buffers, that
  hold every scan flop, differ by at most one flop and hold at most 3,000.

The top is held to signal routing up to M7 with supply on M8 and M9, the tiles
inside the core and clear of cells, R0 to the right and MY to the left of the
spine, four rows with channels of at most 10 um, every port on the south edge
within the spine, and 33 chains with the tile's chains counted at their
lengths in the tile, none over 3,000 flops and the ``clk`` chains within 2% of
each other.
