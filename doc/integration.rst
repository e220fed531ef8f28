Ness-TF integration notes
=========================

Ness-TF is delivered as one hard block, ``ness_tf``, in ASAP7. It holds eight
placements of the hardened tile ``tf_tile`` around a vertical spine, and its
outline is planned at about 296 um wide by 534 um tall (see "Ness-TF plan,
Floorplan"). You integrate it as a macro with the views below. Its function,
ports and registers are specified in "Ness-TF interface".

Views
-----

All views are built by ``make`` from a clean checkout, and none of them
exists yet.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - View
     - Content
     - Status
   * - GDS
     - the top level with the tile merged in, ready for a chip merge
     - not yet delivered
   * - LEF
     - outline, pins, routing blockages on M1 to M9, supply pins
     - not yet delivered
   * - Liberty
     - one file for each corner, slow (SS, 0.63 V, 100 C) and fast, written
       from an SDC without driving cells
     - not yet delivered
   * - netlist
     - Verilog of the top level and of ``tf_tile``
     - not yet delivered
   * - SPEF
     - parasitics of the top level and of ``tf_tile``, for each corner
     - not yet delivered
   * - SDC
     - one set for each mode, ``func`` and ``shift``
     - not yet delivered

Pins
----

Every signal pin is on the south edge, in the middle, where the spine meets
the edge. The block uses M1 to M7 for signals and M8 and M9 for its power
grid over its whole area, so no chip signal can be routed across it.

The port budgets are counted from the mean clock arrival at the block's port
registers. They assume that a BUFx4_ASAP7_75t_R drives each input and that
each output drives 5 fF.

==============================================  ==========  ===============
Ports                                           Clock       Budget, each way
==============================================  ==========  ===============
``hit0_*``, ``hit1_*`` (ready included)         ``clk``     375 ps
``trk0_*``, ``trk1_*`` (ready included)         ``clk``     425 ps
AHB-Lite slave, ``hresetn`` included            ``hclk``    1.8 ns
every other port, functional mode                           375 ps
every port, shift mode                                      3.0 ns
==============================================  ==========  ===============

The budgets count from the mean arrival of ``clk`` at the port registers,
as the sign-off times them, and do not include the block's clock insertion.
The top's clock tree is balanced to the tiles, so every register of the block,
the link port registers included, is reached about 670 ps after the ``clk``
pin at the slow corner (estimate from the placed top with its clock tree,
runs/004). Your clock tree must therefore deliver ``clk`` to the block's pin
that much earlier than to the registers that talk to the links, or the
Liberty view of the whole block, which carries the insertion in its arcs,
must be timed as it is. An early branch for the link port registers alone
was tried and is still open (see "Ness-TF design review, Later review of the
plan", case 6).

Clocks and resets
-----------------

You provide both clocks and both resets.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - What you must provide
   * - ``clk``
     - 941 ps (1.0625 GHz) in functional mode, 10 ns in shift mode. It must
       run while ``rst_n`` is low and for 32 cycles after it rises, because
       the core reset is synchronized and stretched on ``clk``.
   * - ``hclk``
     - 4.0 ns (250 MHz) in functional mode, 10 ns in shift mode, with no
       phase relation to ``clk``. It must run while ``hresetn`` is low.
   * - ``rst_n``
     - core reset, active low. You can assert and release it at any time,
       since it is synchronized inside, in test mode too. ``scan_mode``
       lets the pin clear the fabric side's synchronizers directly.
   * - ``hresetn``
     - fabric reset, active low. You can assert it at any time, as AHB
       allows, but you must release it on an ``hclk`` edge within the AHB
       budget, because it is a timed input with no synchronizer.

After a core reset the hit links stay stopped until software sets ``RUN``
(see "Ness-TF interface, Run control"). A fabric reset alone leaves the core
running with its settings (see "Ness-TF interface, Resets").

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins are
its M9 straps. The IR-drop analysis feeds them at points spaced at the pitch
of the chip's grid (the value used is given in "Ness-TF implementation"), so
connect the chip's grid to the M9 straps at least that densely. The block's
static IR drop is limited to 3% of the supply in all, 2.0% in the top level from the M9
feed points and 1.0% in the tile. The drop of the chip's own grid up to the
feed points comes on top and is yours to budget.

The SRAMs count 128 mW in all (6 mW for each of the 16 receptor SRAMs and
2 mW for each of the 16 hit buffers). The power of the standard cells will be
given from the activity of the sustained workload and is not yet measured.

Test
----

========  ===================  ===================
Mode      ``scan_en``          ``scan_mode``
========  ===================  ===================
func      0                    0
shift     1                    1
========  ===================  ===================

Only these two modes are timed. The block has 33 scan chains. Chains 0 to 31
(``scan_in[31:0]``, ``scan_out[31:0]``) are clocked by ``clk``, and chain 32 by
``hclk``. No chain holds more than 3,000 flops, and the chains are balanced.
Every flop is on a chain except the stages of the synchronizers. Shift both
clocks at 10 ns.

Not yet delivered
-----------------

The top level, the clock trees, routing, sign-off and every view listed above
are not built yet. The cell counts and sizes in these notes are planning
figures, and the port timing of the track links depends on the clock tree
pass.
