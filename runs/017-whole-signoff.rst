Whole sign-off run
==================

The whole sign-off was run once more, after the Makefile began to start the
top's sign-off only when the tile's had ended (30760e7). It was made from a
clean clone of commit a4a5a23, beside the locked limits, into an empty build
folder::

    make signoff NUM_CORES=8 SIGNOFF_TILE_JOBS=6 SIGNOFF_FLAGS=--release

It started at 08:24 and ended at 11:02 (158 minutes) with exit 0. Both
levels gave SIGNOFF PASS with the release bars, and every own check passed.
This is the run that run record 016 could not give, because there the top's
sign-off started before the tile's report existed.

Layout
------

The tile's flow took 3 minutes and the top's reached its GDS at 08:41. The
final DEF and netlist of both levels are byte for byte those of the release
run on c224024 (run record 016), and the tile's GDS compared equal to it
shape by shape (``scripts/gds_compare.py``: 0 differences). The top's ECO
stage selected the same 44 endpoints and ended the same way::

    eco: before, fast corner: setup 211.6 ps, hold 5.2 ps
    eco: 40 cells touched (40 new, 0 resized), wires of 80 nets taken out
    eco: 0 router violations
    eco: after, 0 endpoints under 10 ps of setup, 4 under 15 ps of hold

The four left are output ports, which the ECO leaves alone, and they meet
hold at sign-off. The GDS merge wrote each cell once::

    gds_duplicates: 0 cells with duplicates, 0 duplicate shapes, 0 duplicate instances

Sign-off
--------

The tile's sign-off ran from 08:27 to 09:11 at 6 jobs, and the top's from
09:11 to 10:58 at 8 jobs, after the tile's had written its report. Both ran
beside the locked limits, so the lock check compared the copies (it was not
applicable in run record 016)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 2671 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_routed_hits_per_kcycle=499 bench_cycles=69776 synth_cells=25264 die_area_um2=19133 core_area_um2=18540 cell_area_um2=6587.8 wire_length_um=3.6447e+05 power_mw=33.146 period_ns=0.941 setup_slack_ns=0.007881 hold_slack_ns=0.010655 timed_endpoints=44772 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS tf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 2418 s
    PASS  drc          3 of 3 items passed, 6284 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_routed_hits_per_kcycle=499 bench_cycles=69776 synth_cells=28294 die_area_um2=1.9697e+05 core_area_um2=1.9471e+05 cell_area_um2=7720.3 wire_length_um=9.1434e+05 power_mw=271.49 period_ns=0.941 setup_slack_ns=0.035116 hold_slack_ns=0.014939 timed_endpoints=51371 exceptions=14 excepted_endpoints=410 max_delays_ns=0.941
    SIGNOFF PASS ness_tf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The static drop read 0.42% (VDD) and 0.46% (VSS) in the tile, against its
share of 1.0%, and 1.44% and 1.30% at the top, against 2.0%. The top's power
was 271.5 mW with each tile's 33.1 mW taken from its report.

Own checks
----------

::

    latency bench: passed
    reset x: 4 passed, 0 failed
    scan tf_tile: every chain passed
    scan ness_tf: every chain passed
    flat_timing: func slow passed      (setup +38.3 ps, hold +24.8 ps)
    flat_timing: func fast passed      (hold +12.8 ps)
    flat_timing: shift slow passed     (setup +563.9 ps)
    flat_timing: shift fast passed     (hold +12.8 ps)
    check_targets: passed
    bus_plan: passed

Every figure of the targets table equals that of run record 016 (tile
utilization 60.3% routed, aspect 1.827, channels 8.142 um, SLVT 4.9% of
cells and 2.6% of area, scan chains 1,316 to 1,317, 2,943 to 2,945 and 102
flops, clock insertion at the link port registers 665.6 ps slow and 396.5
ps fast on average).

Hand-off views
--------------

``make handoff-views NUM_CORES=4`` ran in the same folder once the top's GDS
existed, in 5 minutes 28 seconds, and gave the results of run record 016:
the tile's views and both levels' constraint files pass, and the top's
Liberty view fails at the fast and typical corners on ``trk0_ready`` (+6.17
and +7.33 ps against the bound of 5 ps). The cause is now known. The place
and route tool's model writer leaves out the arc from a full adder's CON
output to its SN output. With that arc disabled on the 148 full adders of
the routed top, the block's own latest arrival at ``trk0_ready`` at the fast
corner moved from 1102.21 ps to 1108.38 ps, which is the view's figure. The
item stays in the pending list, with that cause.

Not checked
-----------

The top's GDS was not compared shape by shape with that of run record 016;
its DEF and netlist are the same. The ``typical`` corner has no flat timing
run.
