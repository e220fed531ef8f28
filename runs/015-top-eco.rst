Timing ECO of the routed top as a stage of every build
======================================================

The first ECO stage ran ``repair_timing`` on the routed top, on the place
and route tool's own extraction. On the layout of d14a4fb it added or moved
1,979 cells, and its detailed routing left 49 violations at tile 1's diagonal
wrap ends and at the hub's ports (run record 011), so it ran only with
``TOP_ECO=1``. Two things were wrong with it. Its repair padded far more
than the failing endpoints and moved cells around them, and its extraction
did not agree with sign-off: it read the worst hold path of that layout at
-15.9 ps, where sign-off read +9.4 ps.

The difference is in the extraction, not in the timer. With sign-off's own
parasitics of the same layout read into the flow's session, the path came
out at +9.3 ps::

    tool's extraction    launch clock 597.4 ps   hold -15.9 ps
    sign-off's SPEF      launch clock 625.2 ps   hold  +9.3 ps
    sign-off             launch clock 625.2 ps   hold  +9.4 ps

Most of the 28 ps is on ``clock_centre``, the long M7 net of the trunk, whose
total resistance and capacitance agree within 1% in both files.

The stage
---------

``flow/scripts/eco.tcl`` now works as follows:

#. It reads ``5_2_route_routed.odb``, which the route stage keeps, with the
   libraries and the tile's views of both corners.
#. It writes the layout as DEF and extracts it in the open extractor that
   sign-off uses (``flow/scripts/eco_extract.tcl``), with the platform's via
   resistance on the cut layers. The one SPEF is read for each corner.
#. It reads ``constraints/ness_tf/func.sdc`` on the built tree, with the scan
   controls free, so that the paths of both modes are timed together.
#. It selects the endpoints under 10 ps of setup or 15 ps of hold at either
   corner (``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` in ``flow/eco.mk``).
   With none, it copies the routed database to ``5_2_route.odb`` unchanged.
#. Setup is repaired by sizing the cells along each selected path, a cell of
   the same footprint (another threshold) first. A new master is kept only if
   hold through the cell stays above the margin or where it stood.
#. Hold is repaired by a ``BUFx2_ASAP7_75t_R`` in front of each failing pin
   (at most four a pin), while the pin keeps 40 ps of setup over its margin.
#. The new and resized cells are legalised with every other cell locked, the
   wires of the nets on new, moved or wider cells are taken out, and global
   routing (incremental) and detailed routing run. Where the router stops on
   a pin without access (DRT-1231), the wires of that pin's net are taken out
   too and the route runs again.
#. It fails when the router leaves a violation, and otherwise extracts the
   new layout, reports the slacks and writes ``5_2_route.odb``, which the
   final stage fills and reports as before.

Result on the layout of d14a4fb
-------------------------------

On a copy of the layout, ``make ... -f flow/eco.mk do-eco`` selected no setup
endpoint and 45 hold endpoints, all scan inputs but one tile input and one
output port (``trk0_data[27]``, 14.6 ps, which the stage leaves). It added 44
delay cells, one a pin, moved no other cell, and took out the wires of 88
nets::

    eco: 0 endpoints under 10 ps of setup, 45 under 15 ps of hold
    eco: 44 cells touched (44 new, 0 resized), wires of 88 nets taken out
    eco: 0 router violations
    Elapsed time: 2:56.25[h:]min:sec.

Detailed routing took 57 s. Against the routed database, the new one has the
44 cells and their 44 nets more, every other cell stands where it stood with
its master, and 135 of the old nets have other wires: the 44 whose wires the
stage took out and others that the router moved aside, none of them a clock
net. The final stage and the GDS followed on the new
database, and the sign-off command's slack, electrical and routing groups
were run on the result:

=========  ======  ==========  ==========  ===============  ===============
Corner     Check   ECO before  ECO after   Sign-off before  Sign-off after
=========  ======  ==========  ==========  ===============  ===============
slow (SS)  setup   +17.9       +17.9       +53.9            +53.9
slow (SS)  hold    +9.3        +16.1       +9.4             +16.1
fast (FF)  setup   +217.6      +217.6      +216.6           +216.4
fast (FF)  hold    +10.2       +15.0       +10.2            +15.0
typical    setup   n/a         n/a         +166.0           +166.0
typical    hold    n/a         n/a         +21.8            +26.8
=========  ======  ==========  ==========  ===============  ===============

All figures are in ps, the worst of both modes. "Sign-off before" is the
second whole run of run record 011. The routing group passed (6 of 6), and
the electrical group failed only on the ``rst_n`` port buffer of run record
011, which is pending.

The ECO's setup figure at the slow corner comes from the track outputs
(``trk0_data[13]``, +17.9 ps), which sign-off reads at +97.9 ps. The port
budgets are taken from a register at the mean clock arrival, and with both
corners in one session the helper takes another register (577.0 ps) than
sign-off does. On a layout where those outputs fall under the margin, the
stage would size cells that sign-off does not ask for.

Other runs
----------

* With both margins at 5 ps nothing was selected, and ``5_2_route.odb`` was
  byte for byte the routed database (1 min 20 s).
* With a setup margin of 30 ps, the three outputs ``trk0_data[11..13]`` were
  selected. Four buffers and two gates went from RVT to LVT, two buffers to
  a larger LVT size, and setup at the slow corner rose from +17.9 to +26.9 ps.
  The first try of the sizing kept a master as long as the worst hold of the
  whole design stayed above 9.3 ps, and left five endpoints under 15 ps of
  hold at the fast corner. The hold guard therefore looks at the cell's own
  output pin now.
* With ``DETAILED_ROUTE_END_ITERATION=0`` the route still ended clean, with
  the same 44 cells.
* A copy of the routed database with M2 and M3 obstructions over the flop of
  the worst hold pin was given as ``ECO_INPUT``. The router could not reach
  the pin, and the stage failed as it should::

      [WARNING DRT-9910] 7 violations are left after 3 rounds; this layout does not close.
      eco: 7 router violations
      Error: eco.tcl, 284 eco: detailed routing left 7 violations, see .../5_route_drc.rpt

Not checked
-----------

The retry after DRT-1231 did not occur in any run, not even at the
obstructed pin, where the router reported violations instead of stopping.
That part of the stage has not run. The whole sign-off command was not run
on this layout. The stage runs ahead of the final stage in every build
since 34113a3.
