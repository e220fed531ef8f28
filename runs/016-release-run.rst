Release run
===========

The release run was made from a clean clone of commit c224024 into an empty
build folder::

    make signoff NUM_CORES=8 SIGNOFF_TILE_JOBS=5 SIGNOFF_FLAGS=--release

Earlier starts on 3cd3bd6, 983c57f and 599d631 were stopped within minutes
to take in later fixes, and the start on 2e251d3 stopped at the top's GDS
stage, whose duplicates check failed on 11 coincident M3 patches in the
top's own wiring (reported and not judged since c224024). The run on c224024
built both levels from synthesis, ran the sign-off command on each with the
release bars (no open item, the tile's extra bench not counted), and ran the
project's own checks. It started at 04:38 and ended at 06:37 with exit 2,
because the top's sign-off failed (see below).

Layout
------

The tile came out byte for byte as the tile of d14a4fb, whose sign-off had
passed. The top met at global route (+31.6 ps against the gate of -20 ps,
tightest area 104% at the hub) and routed with no violation. The ECO selected
44 endpoints under 15 ps of hold at the fast corner, left the one output port
among them (``trk0_data[20]``) as it was, added 40 delay buffers, rerouted 80
nets and ended with no router violation in 2 minutes 47 seconds. The GDS merge
wrote each cell once::

    gds_duplicates: 246 cells compared with their reference
    gds_duplicates: note: cell ness_tf: 11 duplicate shapes in the DEF's own wiring
    gds_duplicates: 260 cells, 1093451 shapes, 2459097 instances
    gds_duplicates: 519 duplicate shapes as in the reference files
    gds_duplicates: 0 cells with duplicates, 0 duplicate shapes, 0 duplicate instances

The 519 are coincident shapes inside the library's own cells, as its GDS
files have them. With the stock merge, the top of d14a4fb had 22,973
coincident shapes more in 202 cells (the tile's copies of the standard cells
and vias), and 1,082,313 shapes against 1,059,340 with the new merge. The final report, timed in the open tools, read the
same worst slacks as the sign-off::

    mode     corner   setup_ws  setup_tns    hold_ws   hold_tns
    func     slow        35.12       0.00      25.32       0.00
    func     fast       210.43       0.00      14.94       0.00
    shift    slow       569.10       0.00      25.32       0.00
    shift    fast       749.83       0.00      14.94       0.00

Sign-off
--------

The tile::

    figures: ... power_mw=33.146 period_ns=0.941 setup_slack_ns=0.007881 hold_slack_ns=0.010655 timed_endpoints=44772
    SIGNOFF PASS tf_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The Makefile ran the two sign-offs side by side, and the top's power check
ran while the tile's sign-off was still running. It found no report of the
tile, counted each tile by its Liberty power alone, and read the top's static
drop as 0.48% (VDD) and 0.46% (VSS). That run is therefore not the one that
counts for power and drop. The top's sign-off was run again, with the same
command and release bars, once the tile's report existed (``--out
build/signoff/ness_tf_after_tile``), and the Makefile now starts the top's
sign-off only after the tile's (30760e7)::

    PASS  ir           2 of 2 items passed, 2716 s
    PASS  drc          3 of 3 items passed, 5867 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_routed_hits_per_kcycle=499 bench_cycles=69776 synth_cells=28294 die_area_um2=1.9697e+05 core_area_um2=1.9471e+05 cell_area_um2=7720.3 wire_length_um=9.1434e+05 power_mw=271.49 period_ns=0.941 setup_slack_ns=0.035116 hold_slack_ns=0.014939 timed_endpoints=51371 exceptions=14 excepted_endpoints=410 max_delays_ns=0.941
    SIGNOFF PASS ness_tf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its drop was 1.44% on VDD and 1.30% on VSS (at most 2.0%), at a power of
271.5 mW. It ran from 05:44 to 07:22 (98 minutes at 7 jobs).

The release run's own sign-off of the top::

    PASS  drc          3 of 3 items passed, 5438 s
    FAIL  levels       fail tf_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       fail power_mw: 6.3274, recorded as 271.45 (within 5.43)
    figures: ... power_mw=6.3274 period_ns=0.941 setup_slack_ns=0.035116 hold_slack_ns=0.014939 timed_endpoints=51371
    SIGNOFF FAIL ness_tf (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The tile's report did not exist when that run started, so its levels check
failed as well, and its power of 6.3 mW missed the recorded 271.45 mW. A
later ``--only levels`` run passed. Its DRC check passed on 396 windows with
no marker outside the rules that stock blocks break too.

Own checks
----------

Every own check passed::

    latency bench: passed (hit path 8 cycles on every tile, exchange 2, credit 2,
                   track 3 to 9, configuration 2 to 5)
    reset x: 4 passed, 0 failed
    scan tf_tile: every chain passed; scan ness_tf: every chain passed
    flat_timing: func slow, func fast, shift slow, shift fast passed
                 (worst setup +38.3 ps slow, worst hold +12.8 ps fast)
    check_targets: passed
    bus_plan: passed

The targets table (``make check-targets``) on the release layouts:

==========================================  ========================  ===============================================
Target                                      Specification             Measured
==========================================  ========================  ===============================================
Tile utilization                            56%, at least 54% routed  60.3% (11,176.3 of 18,539.7 um2)
Die aspect ratio                            about 1.8 (within 5%)     1.827 (328.32 x 599.94 um)
Channels between tile rows                  at most 10 um             8.142 um (all three)
SLVT share by count, 8 tiles and the top    at most 25%               4.9% (17,397 of 352,901 cells)
SLVT share by area, 8 tiles and the top     at most 25%               2.6% (1,579.4 of 60,422.6 um2)
Scan chains, tile / top clk / top hclk      at most 3,000 flops       1,316 to 1,317 / 2,943 to 2,945 / 102
Clock skew, tile / top, clk                 figure, no target         tile 37.0 ps slow, 29.2 ps fast; top 192.2 ps
                                                                      slow, 115.4 ps fast
Clock insertion, tile / top, clk            figure, no target         tile 240.4 ps slow (mean 221.2); top 759.2 ps
                                                                      slow (mean 665.1), 500.1 ps fast (mean 437.6)
==========================================  ========================  ===============================================

Hand-off views
--------------

``make handoff-views NUM_CORES=2`` ran in the same folder after the release
run, in 6 minutes 50 seconds. It wrote every view of both levels, and its
check of the top's Liberty view failed at two corners::

    handoff_check: ness_tf, fast corner, bound 5 ps
      input_max     189 ports, largest difference    +6.17 ps at trk0_ready: FAIL
    handoff_check: FAILED, ness_tf at the fast corner
    handoff_check: ness_tf, typical corner, bound 5 ps
      input_max     189 ports, largest difference    +7.33 ps at trk0_ready: FAIL
    handoff_check: FAILED, ness_tf at the typical corner

At the slow corner it passed (+2.82 ps at ``trk1_ready``, outputs +4.34 ps),
the tile's views passed at every corner, and the hand-off constraints agreed
with the project's own at every level, mode and corner. The miss stands in
the pending list; its cause was not looked into.

Not checked
-----------

While the top's first sign-off ran, a ``make handoff`` started in the same
folder without the release run's settings found every stage key changed and
began the tile's flow again. It was stopped after 30 seconds. It had
rewritten the tile's synthesis netlist and its first floorplan files, and
the netlist, its database and its constraints were byte for byte those of
the run. The stage keys no longer count the sign-off's settings (aae51dc).
The lock check found no lock beside the clean clone and was not applicable.
