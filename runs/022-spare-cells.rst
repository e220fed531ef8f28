Spare cells in both levels, and release 1.1's function in rtl/
==============================================================

Release 1.2 builds both levels again, from release 1.1's RTL, which is now
``rtl/`` (ccce780), with spare cells for metal-only ECOs ("Ness-TF
implementation, Spare cells"). This record covers the development builds
that led to the layouts of the release run, all with ``NUM_CORES=8`` in the
development build folder, and the sign-off runs on them.

Spares
------

``spares.tcl`` placed 760 cells in 40 clusters over the tile's core and
1,064 in 56 clusters over the top's spine, every cluster at the free sites
nearest its grid point::

    spares: 760 cells in 40 clusters over 136.5 x 135.8 um
    spares: 1064 cells in 56 clusters over 48.4 x 597.8 um

The global placer's buffer removal kept them (``Removed 0 buffers``), and
the spare flops joined the chains: the tile's eight chains hold 1,321 or
1,322 flops (10,569 in all), and the top's ``clk`` chains 2,957. ``make
check-spares`` on the routed DEFs:

=================================  ===================  =====================
Figure                             tf_tile              ness_tf
=================================  ===================  =====================
spares (19 kinds, as planned)      760                  1,064
share of the standard cells        1.97% of 38,501      2.05% of 51,951
area                               89.8 um2 (1.34%)     125.7 um2 (1.63%)
largest distance, any kind         22.1 um              25.0 um (spine)
cells outside the bound            none                 3,293, up to 145 um
=================================  ===================  =====================

The top's cells outside the spine are the repeaters and hold buffers in the
channels (1,894), the north strip (276) and the south strip (1,123); 2,330
of them lie more than 40 um from a spare of some kind. The table of every
spare is ``doc/spares.csv``, and ``doc/images/spares.png`` shows them.

The tile with spares came out the same, byte for byte, each time that its
stages ran again (``6_final.def`` c76ca326). Its sign-off passed every
check but the bench and the gate-level runs of two tests, whose cases were
being generated again in the same folder while it ran; the second run,
on the final cases, passed them.

Top fixes
---------

The first top with spares met timing (+41.6 ps setup, +15.0 ps hold in the
final report) with four things to mend, each mended and built again:

* The early clock branch hung on the root took 20 BUFx4 stages to reach the
  rows' mean arrival, the hub's tap 8. Hung on the south branch, they take
  10 and 7 (89ece21).
* The router read the track outputs 48.7 ps short of the sign-off, on
  the same layout, parasitics and constraints::

      router   trk1_data[49]  required 1116.85 ps  (reconvergence credit 35.2 ps)
      sign-off trk1_data[49]  required 1165.53 ps

  The top's flow now restates those output budgets as numbers (300850f);
  the router then read 1165.54 ps.
* With the restated budgets the timing ECO put 85 hold cells in, and one of
  them, ahead of ``g_tile[0].u_tile/scan_in[2]``, was started at the tile's
  origin and legalized 138 um from its pin. Its wire stayed shorted to the
  tile beside the pin, and the ECO stopped on one violation. Hold cells
  now start at their pin (c2e864c), and the ECO routed clean.
* The router wrote one patch twice (``net3119``, M3), which failed the
  GDS stage now that the top's own cell is judged. The final stage drops
  such repeats from the DEF (b6796c0).

That top (final report +31.0 ps setup, +15.0 ps hold) then failed its
sign-off on slew at two pins, at every corner
for the first and at the slow corner for the second::

    fail slew/func/SS: 2 pins over; worst clock_centre/A 0.4177 ns (at most 0.32),
         g_tile[0].u_tile/xs_rx_data[113] 0.2891 ns (at most 0.2765)

The run from the root to the centre is 297 um of M7 in one piece (54.5 fF
against release 1.1's 45.9 fF, and 418 ps at the centre's input against
272 ps). A BUFx24 halfway up the run (``clock_run``) now repeats it. The
wrap's last repeater drives a tile's length of M7 into a tile pin whose view
gives 16.4 fF (9.7 fF in release 1.1's tile). Swapping all 600 last
repeaters in the open timer gave 256 ps with BUFx12f and 248 ps with
BUFx16f, so the last repeater is now a BUFx12f (``WRAP_LAST_REPEATER``).
In release 1.1 the worst wrap pin had read 246.3 ps against 247.7 ps.

Development sign-off
--------------------

The tile's sign-off on its final development layout (``signoff run
signoff/tf_tile.toml -j 8``, without the release bars)::

    SIGNOFF PASS tf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt top (``6_final.def`` ba1469c8, ``6_final.v`` 7d7b5d79) passed
the checks that the fixes touch (``--only slack,electrical,clocks``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    figures: period_ns=0.941 setup_slack_ns=0.032878 hold_slack_ns=0.015013

On the top before the two fixes the sign-off had passed size, structure,
design, bench (16 items), equivalence, crossings, RTL, corners, LVS,
coverage, placement, grid, macros, gate-level simulation, power, IR drop,
clocks, constraints, SDC, exceptions and routing; it was stopped before DRC
and the mutants. Neither was run on the final development layout of the
top.

Clock tree
----------

Stage counts, clock power and port skew of release 1.1's top (run record
021's layout) and of release 1.2's final development layout. The stage
counts and the power come from ``scripts/clock_power.tcl`` on the
sign-off's netlist and parasitics at each corner (the top's clock network
alone, data activity 0.1); the port skew and the mean arrival from the
sign-off's clocks check, whose limit is 47.05 ps:

==============================  =================  =================
Figure                          Release 1.1        Release 1.2
==============================  =================  =================
delay stages, early branch      20 BUFx4           10 BUFx4
delay stages, hub's tap         8 BUFx4            7 BUFx4
trunk buffers                   BUFx24 x 2,        BUFx24 x 3,
                                BUFx16f x 8        BUFx16f x 8
clock power, slow corner        8.14 mW            7.95 mW
clock power, fast corner        13.64 mW           13.28 mW
port skew, slow corner          7.0 ps             33.5 ps
port skew, fast corner          46.3 ps            26.7 ps
mean arrival, slow corner       656.6 ps           627.3 ps
mean arrival, fast corner       433.0 ps           409.5 ps
==============================  =================  =================

With the early branch on the south branch, the link port registers follow
the rows' tree across corners better: the fast corner's skew, 0.7 ps under
its limit in release 1.1, is 26.7 ps, and the slow corner's rose to 33.5
ps, since the ten stages are balanced at the slow corner on placement's
estimates (656.5 ps against the rows' 652.4 ps), and the sign-off found
the latest link port register 33 ps after the mean.
