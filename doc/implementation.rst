Ness-TF implementation
======================

Ness-TF is built in two levels. The tile ``tf_tile`` is synthesized, placed and
written out as an abstract with one timing view per corner, and the top
``ness_tf`` places eight copies of that abstract around its spine. Both levels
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
     - pins, scan chains, global and detailed placement, timing report
       ``3_place_timing.rpt`` and ``3_place.def``
   * - ``abstract-tile``
     - ``build/tf_tile/views``: ``tf_tile.lef`` and one Liberty view for each
       of the slow, fast and typical corners, each written in a session of
       its own
   * - ``synth-top``, ``floorplan-top``, ``place-top``
     - the same for the top, on the tile's views
   * - ``check-floorplan``
     - holds each placed level to its floorplan and scan targets
   * - ``early``
     - the early sign-off run of each level, on its placed DEF
   * - ``clean``
     - removes both levels' build folders

For example, ``make place-top NUM_CORES=4`` runs the tile through its views
and then the top, skipping every stage whose inputs are unchanged.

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
``tile_pins.tcl`` through constraints on the pin placer, on M4 and M6 for the
west edge and on M5 for the north and south edges.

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
     - free along the edge
   * - ``xs_*``
     - south
     - each at the x of the north pin that the tile below drives or reads

The south pins mirror the north pins in pairs: ``xs_rx_data[i]`` lies under
``xn_tx_data[i]`` and ``xs_tx_data[i]`` under ``xn_rx_data[i]``, and the
handshakes alike (``xs_rx_valid`` under ``xn_tx_valid``). A tile's north
transmitter then sits exactly under the south receiver of the tile above, so a
column of tiles wires straight across its channels, in both orientations.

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
       2 x 139.536 + 40.176 + 2 x 1.296
     - 321.84 um
   * - height: 4 tiles, 3 channels of 8.1 um, 5.4 um at each end and a
       1.08 um margin at each end, 4 x 139.59 + 3 x 8.1 + 2 x 5.4 + 2 x 1.08
     - 595.62 um
   * - aspect ratio, 595.62 / 321.84
     - 1.85

``top_macros.tcl`` reads each tile's number from the constants on its
``tile_id`` pins and places tile {row, side} in that row, R0 on the right of
the spine and MY on the left, so that column 0 of every tile faces the spine.
``place_macro`` puts each tile on the track grid, which makes the channels
8.06 to 8.25 um, below the 10 um limit. The end strips are where the wrap turns
into the ``xn_`` pins of row 3 and the ``xs_`` pins of row 0.

``top_hub.tcl`` keeps the hub's registers (link receivers, window match,
dispatchers, AHB-Lite slave, register crossing, reset control and output link
registers) in a region across the spine at its south end, beside the ports.
The region is sized from the hub's share of the spine's registers, at the
spine's cell area per register and a density of one half, which gives about
23 um. The hub's logic follows its registers, and other cells may share the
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
     - M8, M9
     - 1.6 um, 21.6 um
     - supply

The tile keeps M7 free of supply. Vias from M6 to M7 are placed at a cut pitch
of 0.34 by 0.08 um, and from M8 to M9 at 0.114 um, because the defaults of
``pdngen`` break the via spacing rules above M6.

Clock structure
---------------

Placement runs with ideal clocks. The tile's clock pin sits at the middle of
its spine edge, and its 273 clock gates (``tf_clock_gate``, an ICGx1 with its
test enable on ``scan_en``) are placed as the placer puts them. The clock tree
pass will take the SRAM clock pins off the macro tree and put them on the
register tree, and the top will build its trunk up the spine with one tap per
tile row and one at the hub. Until then the stock tree builder is enough for
placement.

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
segments. Chain *c* runs from ``scan_in[c]`` through segment *c*, then through
chains 2(*c* mod 4) and 2(*c* mod 4) + 1 of tile *c*/4, to ``scan_out[c]``.
The ``hclk`` flops form chain 32.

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
     - about 600 um of M7, five repeated segments
     - about 280 ps *(estimate)*

With the M7 values of the flow (12.5 ohm and 0.147 fF per um) the wrap's wire
alone has 7.5 kohm and 88 fF, which repeaters every 120 um bring to about
280 ps, and this leaves 125 ps of the 405 ps for skew between the rows. In
shift mode the same split leaves several nanoseconds at every link.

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
