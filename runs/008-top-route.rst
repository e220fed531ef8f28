Top routing with room for the hub
=================================

On the RTL of 2644403 global routing of the top stopped with overflow at the
south end of the spine (record 005). The congestion report put the overflow
in two places. Vertical edges were over capacity across the whole spine at
y = 22 to 30 um, the north edge of the 26 um hub region, and horizontal edges
were over capacity in the 5.4 um end strip under the row-0 tiles, on both
sides of the spine (x = 120 to 140 um and 180 to 200 um):

=========================  ===============  ===========  ================
Area                       Direction        Gcells over  Tracks over
=========================  ===============  ===========  ================
spine, y 20 to 40 um       vertical         910          2,747
end strip, west of spine   horizontal       276          1,814
end strip, east of spine   horizontal       266          1,553
=========================  ===============  ===========  ================

The nets in the vertical overflow were mostly ports (``trk0_data``,
``trk1_data``, ``scan_out``, ``hrdata``, ``scan_in``). The placed database
showed why. The hub region held its 978 registers and 1,244 hold buffers, and
the hub's logic, port buffers and another 595 hold buffers stood in the 23 um
above it, so every port net crossed the hub::

    trk0_data[5]   pin at (147.5, 0)   output376 at (151.1, 34.6)
    hrdata[4]      pin at (157.8, 0)   output280 at (155.9, 35.4)
    hit0_data[3]   pin at (143.2, 0)   input109  at (134.8, 1.1), under tile 0

134 input buffers had been put in the end strip beside the spine, under the
tiles, which is the horizontal overflow. The spine's rows at its south end
were 37 to 56% full, at the placement density of 0.55, so the port buffers
and the hub's logic had no room left beside the hub's registers.

Fix
---

The floorplan gives the hub more room where it is, within the plan: the spine
is 48.384 um wide (from 40.176) and the south end strip 16.2 um tall (from
5.4). The channels between the rows stay at 8.1 um, and the die is 328.32 by
599.94 um (aspect ratio 1.83, from 1.84). The tile's spread north and south
pins of record 007 were in the same run. The bus layers were left as they
were. On the earlier placement three quarters of the 208 nets over 140 um
were the hit broadcast to rows 2 and 3 and the track chains, which the plan
puts on M7 anyway.

Global routing then ended without overflow. The router counted 187 gcell
edges over the derated capacity by 222 tracks, all with free tracks, and its
tightest area at 110% of what detailed routing can fill, with none of the die
over 100%::

    route gate: worst setup slack -24.7 ps on global routes, limit -20 ps

With the gate lowered for this run alone, detailed routing cleared the wrap's
M7 shorts in its third iteration (30,089, 26,857, 364 and 167 violations) and
had none in its fourth. Its final check found 43 spacing faults, all between
the VDD and VSS straps of a pair on M8 and M9, which stood 0.4 um apart where
the rules require 1.0 um for wires over 1 um wide. The grid now has 1.0 um
there. The final report then stopped on the zero resistance of M8 and M9
(PSM-0021), which a hook now sets from the extraction rules. The first run
ended at -22.0 ps on two dispatcher registers, and the wrap end that was worst
on global routes (``g_tile[6].u_tile/xn_rx_data[107]``, -24.6 ps) met with
more than 24.8 ps to spare once extracted.

With the grid fixed, global routing read -43.7 ps, all on one wrap end, and
the dispatchers met::

    g_tile[7].u_tile/xn_rx_data[40] (tf_tile)  1227.24 1270.97  -43.73 (VIOLATED)
    trk_data[0][3]$_DFFE_PP_/D                 1500.37 1497.85    2.53 (MET)

Both wrap ends that were worst on global routes have their pins under a top
M7 strap (at x = 35.892 um under the strap at 35.696 um, and at 240.972 um
under the one at 240.896 um). Their nets step aside to a free track in the
channels, which global routing prices high. The top's gate is therefore
-50 ps, and detailed routing then ended clean:

=============================  ==========  =========  ========  =========  ========  ======  ===========
Stage                          Commit      WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC     Area (um2)
=============================  ==========  =========  ========  =========  ========  ======  ===========
before, global route           2644403 +   n/a        n/a       n/a        6,144     n/a     n/a
placement                      79b83af +   +23.6      0         n/a        n/a       n/a     159,266
clock tree                     79b83af +   +4.7       0         +10.1      n/a       n/a     n/a
global route                   79b83af +   -43.7      n/a       n/a        0         n/a     160,985
final, grid at 0.4 um          79b83af +   -22.0      -30.6     +5.5       0         43      161,000
final, extracted               79b83af +   +17.8      0         +11.7      0         0       160,985
=============================  ==========  =========  ========  =========  ========  ======  ===========

The final row is the flow's own report, with one SPEF for both corners, so
its hold figure is approximate. The tile's layout is in the top's GDS as
one cell, ``tf_tile``, placed eight times (four R0, four MY). Its own shapes
and its 713,318 instances equal those of the tile's GDS.

Sign-off
--------

The sign-off command's timing and layout groups ran on the first layout with
the 1.0 um grid::

    PASS  placement    4 of 4 items passed
    ERROR power        yosys exited with 1: final.v:176408: ERROR: Failed to detect width for identifier \wrap_583_3!
    FAIL  parasitics   2398 of 59382 loaded nets have no or partial parasitics (unrouted or open?): clock_branch_north, ...
    FAIL  electrical   slew/func/SS: 3 pins over; worst wrap_299_0/A 0.3438 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.095226 ns, g_link[1].u_link_rx.port_layer[12] to g_link[1].u_dispatch.mask_newest[4]
                       hold/func/FF: -0.085858 ns, g_link[1].u_dispatch.data_skid[1][16] to g_link[1].u_link_rx.port_layer[15]

The trunk buffers, the delay buffers of the taps and the wrap repeaters had
the same names as their output nets (2,401 of them). A Verilog netlist cannot
hold both, so the netlist did not read, and these nets got no parasitics, the
clock trunk among them. The setup and hold misses between the early branch and
the dispatchers are timed on that trunk without its wire, so they are not yet
figures of the layout. The output nets are now named ``NAME_out``. The top was
run again from placement with the new names and ended with the same figures as
above (setup +17.8 ps, no routing violation). Its netlist now reads, and no
net shares its name with an instance.

On that layout the timing and layout groups gave (power, IR drop and routing
had not ended when this was written)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   slew/func/SS: 27 pins over; worst g_tile[1].u_tile/xds_rx_data[4] 0.3702 ns (at most 0.2703)
    FAIL  slack        setup/func/SS: -0.007899 ns (at least 0), trk0_ready to trk_data[0][57]$_DFFE_PP_/D;
                       6 of 25470 endpoints miss, by 0.02771 ns in all
    PASS  corners      11 of 11 items passed

Hold is met at every corner and mode once the trunk has its parasitics, and
setup misses by 7.9 ps on six ends behind ``trk0_ready``. The slew faults are
at the input pins of tile 1 on the diagonal wrap (``xds_rx_data``), and their
cause is not yet traced.

What stays open
---------------

The merge writes each standard cell's shapes twice in the top's GDS, once from
the platform's layout and once from the tile's. The shapes coincide, but the
cells are no longer those of the library. Global repair added 3,425 hold
buffers to the 9,830 of the tree (about 13,300 in all), which the tile
interfaces and the link ports need on the present tree. The slew at 27 of tile
1's diagonal wrap inputs is over the limit of the tile's view (0.370 ns
against 0.270 ns at worst), and ``trk0_ready`` misses setup by 7.9 ps. Pins
under the M7 straps could be left out of the tile's pin plan, which would make
the wrap straight everywhere and let the gate return to -20 ps. DRC and LVS of
the GDS, equivalence and the bus layers of the plan are unchecked.
