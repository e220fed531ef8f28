Tile sign-off and first flat timing
===================================

The whole sign-off run of the tile was made twice on the routed tile of
79b83af (before the edge pins were spread in record 007), from a copy of its
netlist, DEF and GDS so that the flow could go on. The first run failed two
checks::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    ERROR record       error run: runs/signoff.csv has no row for tf_tile: run once with --record, and commit it

The tile has no synchronizer or reset bypass for ``scan_mode`` to act on, so
the input is now listed with that reason, and the second run was made with
``--record``::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.00792 hold_slack_ns=0.010442 power_mw=33.391 die_area_um2=19133
    SIGNOFF PASS tf_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tile with spread edge pins (record 007), which is the one that the top
now holds, has had no sign-off run.

Flat timing
-----------

``make flat-timing`` then timed the routed top of 9aa89cd with the routed
tile of record 007 in all eight places, each tile's parasitics read by path:

==========  ======  ===============  ==============
Mode        Corner  Setup WNS (ps)   Hold WNS (ps)
==========  ======  ===============  ==============
func        slow    -47.3            -74.8
func        fast    met              -23.8
shift       slow    met              -74.8
shift       fast    met              -23.8
==========  ======  ===============  ==============

The worst setup paths end on ``scan_out`` in functional mode, which has the
375 ps budget of every other port (``g_tile[6]`` to ``scan_out[27]``,
-32.0 ps). The hold misses were not traced yet. Paths between the levels
themselves have positive hold slack (+81 ps at least at the slow corner).
