Whole sign-off of release 1.1
=============================

Release 1.1 was signed off by one ``make signoff`` from a clean clone of
commit 98b446d, beside the locked limits, into an empty build folder::

    make signoff NUM_CORES=8 SIGNOFF_TILE_JOBS=6 SIGNOFF_TOP_JOBS=7 SIGNOFF_ECO_JOBS=7 SIGNOFF_FLAGS=--release

It started at 16:00 and ended at 18:33 with exit 2. It built the
tile, release 1.0's top and the ECO's top, signed off all three with the
release bars, the two tops side by side after the tile, and ran the own
checks on both tops. ``make handoff-views NUM_CORES=3`` then wrote the views
of the tile and of the ECO's top in the same clone.

Layout
------

The tile and release 1.0's top came out as in the development build of run
record 019, with the same SHA-1 sums of their final DEF and netlist::

    f9c63bb13418632de26bda4f7ff6eaf917cd5e08  tf_tile 6_final.def
    01b964e605e5a7a5cc9cdcdb97dfb361944c64b9  tf_tile 6_final.v
    4bd89f23fc941a2186c5aea4c091740b6e86f682  ness_tf 6_final.def
    fe9cf2ef0f390f182488ec8798a57074419c20a1  ness_tf 6_final.v

The ECO repeated run record 019's result, and the list of the frozen
check's exceptions that it wrote matched the committed one::

    eco: 488 cells added, 429 removed, 0 moved
    eco: first, 0 router violations
    frozen_except: 429 removed cells, 6 added flops, 145 nets with changed wires on V6 and above

Sign-off
--------

The tile's sign-off ran beside the tops' flows at 6 jobs, and the two tops'
side by side at 7 jobs each once it had ended::

    SIGNOFF PASS tf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ness_tf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL ness_tf_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The tile and release 1.0's top gave exactly the figures of run record 017
(the top: wire length 914,340 um, cell area 7,720.3 um2, power 271.49 mW,
setup +35.1 ps, hold +14.9 ps, drop 1.436%), the second sign of a rebuild
that is that of 017.

Every check of the ECO's configuration passed but one. The record check
failed because ``runs/signoff.csv`` held no row for ``ness_tf_eco1``: a new
configuration must first be run with ``--record``, which cannot be combined
with the release bars, and its rows committed. That was left out before the
run. The rows were then written by ``signoff run signoff/ness_tf_eco1.toml
--record --only bench,size,placement,routing,power,slack,constrained,exceptions``
on the same layout, in the same clone after the whole run (SIGNOFF PARTIAL,
8 passed, 15 figures written), and committed in 1f75485.

===========================  ======================  ======================
Figure                       ness_tf (release 1.0)   ness_tf_eco1 (1.1)
===========================  ======================  ======================
setup, slow corner           +35.1 ps                +27.2 ps
hold, fast corner            +14.9 ps                +13.5 ps
power at the workload        271.49 mW               271.50 mW
static drop                  1.436%                  1.436%
cell area                    7,720.3 um2             7,721.2 um2
wire length                  914,340 um              932,330 um
synthesized cells            28,294                  28,336
mutants, all / control       100% / 90%              100% / 90%
lines / branches covered     99.5% / 99.0%           99.5% / 99.0%
DRC, windows                 396 of 1,980, pass      396 of 1,980, pass
===========================  ======================  ======================

The ECO's frozen check and goals::

    PASS  frozen       13 of 13 items passed, 529 s
            note: clock_tree: frozen.except allows 10 changes
            note: placement: frozen.except allows 429 changes
            note: layer/V6: frozen.except allows 145 changes
            note: layer/M7: frozen.except allows 145 changes
    PASS  goals        7 of 7 items passed, 0 s
    cells_added=488 cells_removed=429 cells_resized=0 cells_moved=0 nets_rerouted=2814

Equivalence passed in both forms (equiv with the patched RTL's netlist in
378 s, rtl with the patched RTL in 917 s), and so did the bench with its
``last_event`` run, the levels check (the tile unchanged in all eight
places), DRC and LVS. The two mutants that survive are the release's top
survivors 95 and 103, in the tile's sequencer and interpolator, which the
ECO does not touch and which ``make mutant-proofs`` proves equivalent (run
record 018).

Own checks
----------

Every own check passed on release 1.0's top: the latency bench, the
four-state reset check (4 of 4), the scan shift of every chain at both
levels, flat timing in both modes at both corners (+38.3 ps setup, +12.8 ps
hold, as in run record 017), the layout and scan targets and the bus plan.

On the ECO's top (``make eco-checks``) the latency bench, the reset check
(4 of 4, on the patched RTL and netlist), the scan shift of every chain and
the bus plan passed, and so did flat timing:

=======  ======  ============  ============
Mode     Corner  Setup         Hold
=======  ======  ============  ============
func     slow    +27.1 ps      +26.0 ps
func     fast    +383.5 ps     +12.8 ps
shift    slow    +558.9 ps     +26.0 ps
shift    fast    +743.4 ps     +12.8 ps
=======  ======  ============  ============

The layout targets failed on eight rows, one a tile::

    FAIL  g_tile[0].u_tile left of the spine is MY, placed

Every tile stands where it stood and as it was turned, but its status in
the ECO's DEF is PLACED, where release 1.0 has FIXED. The ECO script set
every firm cell to placed after its route, to let go of the flops that it
had held in the places of removed ones, and the tiles are firm too. The
frozen check compares places, not status, and passed. The script now lets
go of its own flops alone; on a development run of that script the tiles
are FIXED again and the layout is otherwise the same: ``make eco-gds
NUM_CORES=8`` in the development build wrote a final DEF that differs from
run record 020's only in the eight tiles' lines, the same netlist, and the
same list of exceptions, and ``make check-targets`` on it passed, with the
clock figures read from run record 020's sign-off folders. The scan
chains of the ECO's top hold 2,943 to 2,945 flops (clk) and 102 (hclk), and
its SLVT share is 4.9% of cells and 2.6% of area over the tiles and the
top.

``make signoff`` therefore ended with exit 2: the ECO's sign-off failed its
record check and the ECO's layout targets failed the tiles' status. The fix
of the tiles' status is fa4ddb6. A whole run from a clean clone of 1f75485
or later, with both, has not been made.

Hand-off views
--------------

Every view was written, and every check of the hand-off passed, the top's
Liberty views at all three corners. The largest differences of the top's
views from the routed block were:

=======  ============  ==============  =============  ==============
Corner   Input, late   Input, early    Output, late   Output, early
=======  ============  ==============  =============  ==============
slow     -0.12 ps      -0.01 ps        +0.57 ps       -0.85 ps
fast     -0.09 ps      +0.00 ps        +0.33 ps       -0.54 ps
typical  -0.10 ps      +0.00 ps        +0.76 ps       -0.71 ps
=======  ============  ==============  =============  ==============

On release 1.0's top the same check read +6.17 ps and +7.33 ps at
``trk0_ready`` (fast and typical, run record 017), through a full adder's
CON to SN arc that the model writer leaves out. The ECO's track output
stages hold no full adder, and the row of ``signoff/pending`` is closed.
