Whole sign-off that releases 1.2
================================

One ``make signoff`` from a clean clone of commit d73f1d2, beside the
locked limits, into an empty build folder::

    make signoff NUM_CORES=8 SIGNOFF_TILE_JOBS=6 SIGNOFF_TOP_JOBS=12 SIGNOFF_FLAGS=--release

It started at 04:31 and ended at 06:34 (123 minutes) with exit 0. ``make handoff-views NUM_CORES=3`` then
wrote the views of both levels and the spare table in the same clone in 5
minutes 33 seconds, exit 0: every hand-off check passed, the top's Liberty
views within 1.06 ps of the routed block at every corner, and its
``spares.csv`` equals ``doc/spares.csv``.

Layout
------

Both levels came out byte for byte as the development layouts of run
record 022, on which the record rows of 8be8641 were written::

    c76ca326960a7add0de553089ad0df5db36480e6  tf_tile 6_final.def
    ba1469c8ad721f2d09745aa93549969a2f381e85  ness_tf 6_final.def
    7d7b5d790eeec8048b612212f77985b9b334912f  ness_tf 6_final.v

The top's GDS stage found no coincident shape and the final stage dropped
no repeated patch.

Sign-off
--------

::

    SIGNOFF PASS tf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ness_tf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's sign-off took about an hour at 6 jobs beside the top's flow, and
the top's about an hour at 12 jobs after it. The record check passed at both levels
against the rows of 8be8641, and the levels check found the tile's run
PASS, so that each tile counts with its 33.39 mW.

=============================  ==========================  ==========================
Figure                         tf_tile                     ness_tf
=============================  ==========================  ==========================
setup, slow corner             +16.9 ps (1.1: +7.9)        +32.9 ps (1.1: +27.2)
hold, fast corner              +6.8 ps (1.1: +10.7)        +15.0 ps (1.1: +13.5)
power at the workload          33.39 mW (1.1: 33.15)       273.45 mW (1.1: 271.50)
static drop, VDD / VSS         0.30% / 0.30%               1.45% / 1.31%
cell area                      6,686.8 um2 (1.1: 6,587.8)  7,830.0 um2 (1.1: 7,721.2)
cells placed                   38,501 (1.1: 37,604)        52,656 (1.1: 52,128)
wire length                    362,688 um (1.1: 364,471)   931,962 um (1.1: 932,332)
mutants, all / control         96.7% / 95.0%               100% / 90%
lines / branches covered       99.0% / 98.5%               99.5% / 99.0%
port skew, slow / fast         14.0 ps / 10.9 ps           33.5 ps / 26.7 ps
=============================  ==========================  ==========================

Neither level lost setup against release 1.1. The tile's hold at the fast
corner fell from +10.7 to +6.8 ps.

Own checks
----------

Every own check passed::

    latency bench: passed
    reset x: 4 passed, 0 failed
    scan: 0 failed
    flat_timing: func slow passed      (setup +33.4 ps)
    flat_timing: func fast passed      (hold +12.1 ps)
    flat_timing: shift slow passed
    flat_timing: shift fast passed
    check_targets: passed
    bus_plan: passed
    spare check of tf_tile: passed
    spare check of ness_tf: passed

The layout targets: tile utilization 60.8% routed, die aspect 1.827,
channels 8.142 um, SLVT 4.3% of cells and 2.1% of area, scan chains 1,321
to 1,322 in the tile, 2,955 to 2,957 (``clk``) and 102 (``hclk``) at the
top.

Not run here: CI on d73f1d2.
