Ness-TF release notes
=====================

Release 1.0 is tagged ``v1.0`` on commit c224024, the commit of the release
run (run record 016). It holds the retina track-finder array ``ness_tf`` for
ASAP7 at 1.0625 GHz: the tile ``tf_tile`` with 8 lanes, hardened once and
placed eight times around the spine, 32 SRAMs in all, with the flow that
builds both levels from the RTL, the sign-off configuration of each level,
the testbenches, the protocol models, and the documents.

Verdicts
--------

Both levels are signed off.

=========  ==================================================================
Level      Verdict
=========  ==================================================================
tf_tile    SIGNOFF PASS with the release bars in the release run: 28 passed,
           not applicable lock, frozen, antenna, rebuilt, levels, faults
ness_tf    SIGNOFF PASS with the release bars in the run of its sign-off that
           followed the tile's, on the release run's layout: 29 passed, not
           applicable lock, frozen, antenna, rebuilt, faults
=========  ==================================================================

The release run's own sign-off of the top started while the tile's was
still running. It passed 27 checks, DRC and LVS among them, and failed
levels and record, because the tile's report did not exist yet and its power
check counted each tile by its Liberty power alone (run record 016). The
Makefile orders the two since 30760e7.

Figures
-------

=========================================  ==========================  ==========================
Figure                                     tf_tile                     ness_tf
=========================================  ==========================  ==========================
outline                                    138.672 x 137.97 um         328.32 x 599.94 um
cells after synthesis                      25,264                      28,294 of its own
setup, slow corner                         +7.9 ps                     +35.1 ps
hold, worst corner                         +10.7 ps                    +14.9 ps
static drop, VDD / VSS                     0.42% / 0.46% (limit 1.0%)  1.44% / 1.30% (limit 2.0%)
power at the workload                      33.1 mW                     271.5 mW
routed hits per 1,000 cycles               n/a                         499 (goal at least 495)
mutants caught, all / control              96.7% / 95.0%               100% / 90%
coverage, lines / branches                 99.0% / 98.5%               99.5% / 99.0%
=========================================  ==========================  ==========================

Flat timing of both levels on the sign-off's parasitics met in both modes at
both corners (worst setup +38.3 ps, worst hold +12.8 ps). The scan shift
simulation of every chain, the four-state reset check, the layout and scan
targets and the bus plan passed in the same run. Figures through the tile's
SRAMs rest on their typical-only timing views and those of the top on the
tile's abstract and timing views, so they are estimates.

Building the release
--------------------

From a clean checkout of ``v1.0`` with an empty ``build/``::

    make signoff NUM_CORES=8 SIGNOFF_TILE_JOBS=5 SIGNOFF_FLAGS=--release
    make handoff-views NUM_CORES=2

The first builds both levels, signs them off with the release bars and runs
the project's own checks. The second writes the hand-off views ("Ness-TF
hand-off views"). At c224024 the Makefile starts the top's sign-off beside
the tile's, and the top's power check then misses the tile's report. Run
``signoff run signoff/ness_tf.toml --release`` again once the tile's has
finished, or take the Makefile of 30760e7, which orders them.

Open items
----------

* the release run's own sign-off of the top started before the tile's
  report existed and failed levels and record; the top's sign-off passed
  when run again after the tile's, and the Makefile orders the two since
  30760e7, which no whole ``make signoff`` has run yet
* mutants: top survivors 95 (a lost reset of ``stage_valid`` in one tile,
  not visible at the top, where the core reset lasts 32 cycles) and 103
  (``sign_a`` loaded outside ``PREPARE``, argued equivalent), tile survivor
  91 (an extra row load, argued equivalent), and tile survivor 29 at a
  release, where the tile's own bench does not count (run record 013); the
  arguments are not proofs
* timing: the router's repair stages read the output port budgets from the
  early clock arrival of the reference register, 80 ps short of the
  sign-off at the track outputs; the ECO's retry after a pin without access
  has never run
* hand-off: on the release layout the check of the top's Liberty view
  fails at the fast and typical corners, where the setup of ``trk0_ready``
  reads 6.2 and 7.3 ps from the routed block's against a bound of 5 ps,
  because the place and route tool's model writer leaves out a full adder's
  arc from CON to SN, so ``make handoff`` ends with an error after writing
  every view (run record 016, "Ness-TF hand-off views, Open items", and a
  row in ``signoff/pending``); the top's view cannot carry the
  bound on ``rst_n``, and the tile's views that the top is built on come from the router's
  extraction, up to 6.3 ps from the hand-off views on data arcs; the top's
  LEF abstract is not compared with its layout
* the sign-off takes each tile's current in at the middle of its M6 pins;
  the top's drop is checked that way and passes
* the top's own wiring holds 11 coincident M3 patches that the router wrote
  twice; they are reported, not judged


Since the release
-----------------

These changes came after the tag and leave the layouts of the release as
they are:

* One ``make signoff`` with the release bars, from a clean clone of
  a4a5a23, gave SIGNOFF PASS at both levels with every own check passing,
  on layouts that are those of the release in DEF and netlist (run record
  017). That closes the first open item above.
* Every surviving mutant is proved equivalent by ``make mutant-proofs`` (run
  record 018). The proofs of the two reset faults rest on rules, argued from
  the tile's RTL, for when the tile reads the sequencer's outputs.
* The hand-off check compares each level's abstract with its routed layout,
  pin by pin, and both pass on the release layouts.
