First whole sign-off runs of the top
====================================

The first whole run of the sign-off command on the top was made on the
routed top of 82e588d (the last row of record 010), with ``--record``. It
passed most groups and failed six checks::

    PASS  bench, coverage, mutants, gatesim, size, design, grid, macros, placement,
          parasitics, corners, constrained, exceptions, sdc, lvs, routing
    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
    FAIL  crossings    fail unlisted/func: 99 crossings with no [[crossing]] entry: u_cfg_cdc.busy (clk) to u_cfg_cdc.u_busy.meta (hclk), ...
                       fail reset/rst_n: rst_n reaches u_cfg_master.g_window[0].u_gate.u_icg.ENA, which is no flip-flop, ... and 2628 more
    FAIL  equiv        fail macros: 32 of 5256 macro inputs differ from the synthesised netlist: g_tile[7].u_tile/scan_in[0], ...
    FAIL  rtl          fail macros: 32 of 5256 macro inputs differ from the RTL: g_tile[7].u_tile/scan_in[0], ...
    FAIL  electrical   fail pending/*: nothing fails under the pending row ness_tf:electrical: remove the row
    OPEN  slack        fail setup/func/SS: -0.001096 ns (at least 0), trk1_ready to g_output[1].count[0]$_DFF_P_/D; 1 of 25478 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/clk: 0.097184 ns (at most 0.04705), g_row[1].u_station.u_track_left.down_data[36]$_DFF_P_/CLK at 0.5593, mean 0.6565; 11 of 445 port registers over
    FAIL  ir           fail drop/VDD: 3.7631 % (at most 2), 26.3 mV at g_tile[5].u_tile (257.688, 376.281)
                       fail drop/VSS: 3.4939 % (at most 2), 24.5 mV at g_tile[1].u_tile (257.688, 86.373)

Causes and fixes
----------------

``htrans[0]``
    The slave starts a transfer on ``htrans[1]``, so ``SEQ`` is taken as
    ``NONSEQ`` and ``BUSY`` as ``IDLE``. The interface specification now says
    so, and the input is listed with that reason.

The register crossing
    The request, busy and done levels, the core's reset state that clears
    the fabric side's synchronizers, and the held command and response had
    no entry. They are listed as synchronizers, a reset and data qualified
    by the synchronized request and done. A crossing run on the same layout
    passed all of them.

``rst_n`` reaching the core
    Synthesis mapped the test-mode bypass of the core reset,
    ``scan_mode ? rst_n : synced``, into one OA222 whose consensus term
    passes ``rst_n`` whatever ``scan_mode`` holds, so the raw reset reached
    every core register. The core reset now comes from the synchronizer in
    every mode (125dd6f). The plan asked for a bypass there; the bypass of
    the fabric side's synchronizers stays.

The tiles' chain inputs
    The scan stitching ran each top chain through its spine segment first,
    which rewired the even chain input of every tile. Each chain now runs
    through its tiles first, as the RTL connects them (12629e1).

Port skew
    The registers on port paths in functional mode include the first and
    last scan flops of each chain. The first spine flop of a segment was a
    row station's free register, 97 ps before the mean. Each chain now ends
    on a link port register, which the tree puts on the early tap at the
    mean, and starts at its tiles.

IR drop
    The supply straps on M8 and M9 were 1.6 um wide every 21.6 um. The
    largest currents were 6.4 mA in the M9 straps beside the feed points,
    and the drop built up along them. The rules allow 2.0 um at most, so the
    straps are now 2.0 um wide every 10.8 um. ``scripts/power_sources.py``
    writes the feed points from the routed DEF; on the old DEF it gives
    exactly the 112 and 91 points that were listed by hand.

The electrical check passed, since the wrap repeaters of record 010 mended
the slew, and its pending row is removed. Setup missed by 1.1 ps from
``trk1_ready``, where the flow's extraction saw 5.2 ps to spare.

Second layout
-------------

The first try of the new grid made both M8 and M9 straps 2.0 um wide every
10.8 um. Its detailed routing had not settled after 40 minutes (31
violations, on M2 to M6, after 3,000 at iteration 6). A copy with only the M9
straps doubled, and M8 as before, routed clean at iteration 10, and met at
global route (+22.9 ps). The ECO on that layout saw setup at -6.1 ps and
hold at -15.9 ps on the flow's extraction, added or moved 1,979 cells, and
its detailed routing left 49 violations after 16 minutes, most of them at
the diagonal wrap ends of tile 1 and the hub's ports in the south strip::

    srcs: net:wrap_449_4_out ...   (x 180 to 200 um, y 0 to 20 um)
    [ERROR RCX-0577] 49 faults of the layout; no parasitics are kept.

The ECO therefore runs only when asked (``TOP_ECO=1``), and the final stage
takes the routed database as it stands.

Second whole run
----------------

The tile was run again first, since its bench is the top's bench and the
top's RTL had changed::

    figures: ... power_mw=33.146 period_ns=0.941 setup_slack_ns=0.007881 hold_slack_ns=0.010655 timed_endpoints=44772
    SIGNOFF PASS tf_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The second whole run was made on the routed top of d14a4fb, with
``--record``::

    PASS  lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
          power, placement, parasitics, corners, grid, lvs, macros, exceptions, clocks,
          constrained, sdc, routing, drc, levels
    OPEN  goals        bench_routed_hits_per_kcycle: 499 (at least 990)
    FAIL  structure    fail drivers: 32 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  slack        fail pending/*: nothing fails under the pending row ness_tf:slack: remove the row
    FAIL  ir           fail drop/VDD: 3.4761 % (at most 2), 24.3 mV at g_tile[5].u_tile (257.688, 376.281)
                       fail drop/VSS: 3.2279 % (at most 2), 22.6 mV at g_tile[1].u_tile (257.688, 86.373)

Setup and hold now meet at every corner in both modes (+53.9 ps and
+9.4 ps), although the flow's own extraction read -6.1 ps and -15.9 ps, so
the slack row is removed. The run's last lines::

    figures: ... power_mw=271.45 period_ns=0.941 setup_slack_ns=0.053936 hold_slack_ns=0.009371 timed_endpoints=51371
    SIGNOFF FAIL ness_tf (not signed off): 24 passed; failed: structure, ir, slack, electrical; open: goals

The slack check failed only on its pending row, which had been written from
the flow's figures. The crossings, equivalence and clock checks pass with the
fixes above.

The scan stitching left each scan_out port's synthesized net, named after the
port, joining the tiles to the spine segment, and the Verilog netlist then
gave the port two drivers. The net is renamed since 6d0df53; on a copy routed
with that change the structure check passes.

Repair after the clock tree took out the input buffer of ``rst_n``, whose
loads are now only the reset synchronizers. The port buffers are kept from
repair since 3d7a0e4; that change was not yet through
sign-off when this was written.

Doubling the M9 straps cut the drop by a tenth only. The worst points are the
tiles' centres, where the sign-off takes in each tile's 33 mW at one node of
its M6 supply pins, so the drop is mostly in the top's M7 straps and the
tile's pins around that node. Denser M7 straps over the tiles would have to
share the tracks with the wrap, and were not tried.
