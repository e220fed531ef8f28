Whole sign-off that releases 1.1
================================

One ``make signoff`` from a clean clone of commit 6d108c7, beside the
locked limits, into an empty build folder, gave SIGNOFF PASS for the tile,
release 1.0's top and the ECO's top, with the release bars, and every own
check passed on both tops::

    make signoff NUM_CORES=8 SIGNOFF_TILE_JOBS=6 SIGNOFF_TOP_JOBS=7 SIGNOFF_ECO_JOBS=7 SIGNOFF_FLAGS=--release

It started at 20:30 and ended at 23:02 with exit 0. ``make handoff-views
NUM_CORES=3`` then wrote the views of the tile and of the ECO's top in the
same clone. Commit 6d108c7 holds both mends of run record 020: the ECO
configuration's rows in ``runs/signoff.csv`` (1f75485) and an ECO script
that leaves the tiles fixed (fa4ddb6).

Layout
------

The tile and release 1.0's top came out with the SHA-1 sums of run records
019 and 020, and the ECO's top with those of a development build of the
ECO at 6d108c7 (the sums of run record 020's ECO layout were not kept;
that layout differed from the development run of fa4ddb6 only in the eight
tiles' status, run record 020, "Own checks")::

    f9c63bb13418632de26bda4f7ff6eaf917cd5e08  tf_tile 6_final.def
    01b964e605e5a7a5cc9cdcdb97dfb361944c64b9  tf_tile 6_final.v
    4bd89f23fc941a2186c5aea4c091740b6e86f682  ness_tf 6_final.def
    fe9cf2ef0f390f182488ec8798a57074419c20a1  ness_tf 6_final.v
    b3d4cb992adec54d6ed50b19ed79b469dbedbaaf  ness_tf eco1 6_final.def
    6cbde2c5b9f03bae2565a62a7379fb5efd6fcb2d  ness_tf eco1 6_final.v

The eight tiles of the ECO's DEF are FIXED. The list of the frozen check's
exceptions that the ECO wrote matched the committed one (the ``eco1_final``
stage compares them and stops on a difference).

Sign-off
--------

The tile's sign-off ran beside the tops' flows at 6 jobs; the two tops'
ran side by side at 7 jobs each once it had ended (21:11 to 22:47 for release 1.0's top and
to 22:54 for the ECO's, by their logs' times)::

    SIGNOFF PASS tf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ness_tf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ness_tf_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every figure equals run record 020's. The record check passed on the ECO's
configuration (17 of 17 items), against the rows of 1f75485.

===========================  ======================  ======================
Figure                       ness_tf (release 1.0)   ness_tf_eco1 (1.1)
===========================  ======================  ======================
setup, slow corner           +35.1 ps                +27.2 ps
hold, fast corner            +14.9 ps                +13.5 ps
power at the workload        271.49 mW               271.50 mW
static drop, VDD             1.436%                  1.436%
cell area                    7,720.3 um2             7,721.2 um2
wire length                  914,337 um              932,332 um
mutants, all / control       100% / 90%              100% / 90%
lines / branches covered     99.5% / 99.0%           99.5% / 99.0%
DRC, windows                 396 of 1,980, pass      396 of 1,980, pass
===========================  ======================  ======================

The tile: setup +7.9 ps, hold +10.7 ps, 33.15 mW, drop 0.46% (VSS), mutants
96.7% / 95.0%, coverage 99.0% / 98.5%, DRC on 40 of 196 windows.

The ECO's frozen check and goals::

    PASS  frozen       13 of 13 items passed, 621 s
            note: clock_tree: frozen.except allows 10 changes
            note: placement: frozen.except allows 429 changes
            note: layer/V6: frozen.except allows 145 changes
            note: layer/M7: frozen.except allows 145 changes
    PASS  goals        7 of 7 items passed, 0 s
    cells_added=488 (at most 520) cells_removed=429 (at most 540)
    cells_resized=0 (at most 0) cells_moved=0 (at most 0) nets_rerouted=2814 (at most 3000)

Equivalence passed in both forms (equiv in 418 s, rtl in 970 s), and so did
the bench with its ``last_event`` run (16 of 16), the levels check (the
tile unchanged in all eight places), DRC and LVS. The two surviving
mutants are the release's top survivors 95 and 103, in the tile's sequencer
and interpolator, which ``make mutant-proofs`` proves equivalent with the
limits stated in run record 018.

Own checks
----------

Every own check passed on both tops: the latency bench, the four-state
reset check (4 of 4), the scan shift of every chain at both levels, the
layout and scan targets (the ECO's with the tiles FIXED), the bus plan, and
flat timing in both modes at both corners:

=======  ======  =======================  =======================
Mode     Corner  Release 1.0 setup/hold   Release 1.1 setup/hold
=======  ======  =======================  =======================
func     slow    +38.3 / +24.8 ps         +27.1 / +26.0 ps
func     fast    +384.0 / +12.8 ps        +383.5 / +12.8 ps
shift    slow    +563.9 / +24.8 ps        +558.9 / +26.0 ps
shift    fast    +746.3 / +12.8 ps        +743.4 / +12.8 ps
=======  ======  =======================  =======================

Hand-off views
--------------

``make handoff-views NUM_CORES=3`` ran from 23:19 to 23:25 with exit 0 and
wrote every view of the tile and of the ECO's top (read from the ECO's
``6_final.def``). Every hand-off check passed, the top's Liberty views at
all three corners, with the largest differences from the routed block of
run record 020:

=======  ============  ==============  =============  ==============
Corner   Input, late   Input, early    Output, late   Output, early
=======  ============  ==============  =============  ==============
slow     -0.12 ps      -0.01 ps        +0.57 ps       -0.85 ps
fast     -0.09 ps      +0.00 ps        +0.33 ps       -0.54 ps
typical  -0.10 ps      +0.00 ps        +0.76 ps       -0.71 ps
=======  ============  ==============  =============  ==============

The tile's views were within 0.55 ps at every corner, and the stand-alone
constraints of both levels, per mode and corner, passed their checks.

What this run does not show
---------------------------

The open items of release 1.1 ("Ness-TF release notes", "Release 1.1") are
unchanged by this run: it repeats run record 020's layouts and figures, and
only the record check and the tiles' status, the two misses of run record
020, differ.
