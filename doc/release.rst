Ness-TF release notes
=====================

Release 1.0 holds the retina track-finder array ``ness_tf`` for ASAP7 at
1.0625 GHz: the tile ``tf_tile`` with 8 lanes, hardened once and placed
eight times around the spine, 32 SRAMs in all, with the flow that builds
both levels from the RTL, the sign-off configuration of each level, the
testbenches, the protocol models, and the documents.

The repository carries no tags, so a release is known by its commits. The
layouts of a release are those of its release run. The whole sign-off run
is the first in which one ``make signoff``, as written, gives SIGNOFF PASS
at both levels on those layouts.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 30 24

   * - Release
     - Commit of the layouts
     - Release run
     - First commit that passes ``make signoff``
     - Whole sign-off run
   * - 1.0
     - c224024
     - run record 016
     - a4a5a23
     - run record 017
   * - 1.1
     - 6d108c7, the ECO of 1.0's routed top
     - run record 021
     - 6d108c7
     - run record 021
   * - 1.2
     - d73f1d2, both levels built again with spare cells
     - run record 023
     - d73f1d2
     - run record 023
   * - 1.3
     - 500b929, the top built again with three hub faults mended
     - run record 025
     - 500b929
     - run record 025

Verdicts
--------

Both levels of 1.0 are signed off with the release bars.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level
     - Release run on c224024 (run record 016)
     - Whole sign-off on a4a5a23 (run record 017)
   * - tf_tile
     - SIGNOFF PASS, 28 passed, not applicable lock, frozen, antenna,
       rebuilt, levels, faults
     - SIGNOFF PASS, 29 passed, not applicable frozen, antenna, rebuilt,
       levels, faults
   * - ness_tf
     - SIGNOFF PASS when run again after the tile's sign-off, 29 passed,
       not applicable lock, frozen, antenna, rebuilt, faults
     - SIGNOFF PASS, 30 passed, not applicable frozen, antenna, rebuilt,
       faults

In the release run the Makefile started the top's sign-off while the
tile's was still running. That sign-off passed 27 checks, DRC and LVS among
them, and failed two. The levels check found no run of the tile that had
judged its GDS. The power check found no report of the tile and counted
each tile by its Liberty power alone, so the top read 6.3 mW against the
recorded 271.45 mW and the record check failed. The top's sign-off was run
again with the same command and bars once the tile's report existed, and
passed.

The whole sign-off on a4a5a23 was made beside the locked limits, so the
lock check applied there and passed. Its final DEF and netlist of both
levels are byte for byte those of c224024, and the tile's GDS is the same
shape by shape. The top's GDS was not compared shape by shape.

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
targets and the bus plan passed in the same run, and again in the whole
sign-off on a4a5a23 with the same worst slacks. Figures through the tile's
SRAMs rest on their typical-only timing views and those of the top on the
tile's abstract and timing views, so they are estimates.

Building the release
--------------------

The layouts of 1.0 were built at c224024, but ``make signoff`` as written
at that commit does not sign them off. Its Makefile starts the top's
sign-off beside the tile's, and the top's levels and record checks then
fail for want of the tile's report, as they did in the release run. Since
30760e7 the top's sign-off waits for the tile's, and a4a5a23 is the first
commit at which one ``make signoff``, as written, gives SIGNOFF PASS at
both levels on 1.0's layouts (run record 017).

To rebuild 1.0, you take a clean clone of a4a5a23, beside the locked
limits, and run from an empty ``build/``::

    make signoff NUM_CORES=8 SIGNOFF_TILE_JOBS=6 SIGNOFF_FLAGS=--release
    make handoff-views NUM_CORES=4

The first builds both levels, signs them off with the release bars and runs
the project's own checks. It took 158 minutes in run record 017. Without
the locked limits beside the clone the lock check is not applicable, as in
run record 016. The second writes the hand-off views ("Ness-TF hand-off
views") and ends with an error on the top's Liberty view (see `Open
items`_).

Open items
----------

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
  every view (run records 016 and 017, "Ness-TF hand-off views, Open items";
  its row in ``signoff/pending`` went with release 1.1); the top's view cannot carry the
  bound on ``rst_n``, and the tile's views that the top is built on come from the router's
  extraction, up to 6.3 ps from the hand-off views on data arcs; the top's
  LEF abstract is not compared with its layout
* the sign-off takes each tile's current in at the middle of its M6 pins;
  the top's drop is checked that way and passes
* the top's own wiring holds 11 coincident M3 patches that the router wrote
  twice; they are reported, not judged


Since the release
-----------------

These changes came after c224024 and leave the layouts of 1.0 as they are:

* The stage keys no longer count the sign-off's settings (aae51dc), so a
  later ``make`` with other sign-off settings does not start the flow again.
* The Makefile starts the top's sign-off only once the tile's has finished
  (30760e7).
* The ECO extracts the routed top with the hand-off's extraction script
  (54f9ed6). The ECO selected the same 44 endpoints and added the same 40
  buffers on a4a5a23 (run record 017).
* Every surviving mutant is proved equivalent by ``make mutant-proofs`` (run
  record 018). The proofs of the two reset faults rest on rules, argued from
  the tile's RTL, for when the tile reads the sequencer's outputs.
* The hand-off check compares each level's abstract with its routed layout,
  pin by pin, and both pass on the release layouts.

Release 1.1
-----------

Release 1.1 is release 1.0's routed top with a functional ECO in the hub,
and release 1.0's tile. It adds the read-only registers ``LAST_EVENT0`` and
``LAST_EVENT1`` ("Ness-TF interface, Registers"), and holds the occupancy of
each track output stage in one flag per entry, so that ``trk0_ready`` and
``trk1_ready`` reach their registers through no adder. The RTL change is
``eco/rtl.patch`` on release 1.0's RTL, and the ECO runs on the released
``6_final.odb`` (run record 019). Pins, outline, port budgets and the
tiles' places are unchanged, and the track link ports behave as in release
1.0 cycle for cycle under random ready.

Release 1.1 is released at commit 6d108c7. One ``make signoff`` from a
clean clone of 6d108c7, beside the locked limits and from an empty
``build/``, built and signed off all three with the release bars and ran
the own checks on both tops (run record 021). To rebuild 1.1, run the same
two commands from a clean clone of 6d108c7::

    make signoff NUM_CORES=8 SIGNOFF_TILE_JOBS=6 SIGNOFF_TOP_JOBS=7 SIGNOFF_ECO_JOBS=7 SIGNOFF_FLAGS=--release
    make handoff-views NUM_CORES=3

The first took 152 minutes in run record 021, and ended with exit 0; the
second took 6 minutes, and ended with exit 0.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Configuration
     - Whole sign-off on 6d108c7 (run record 021)
     - First run, on 98b446d (run record 020)
   * - tf_tile
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ness_tf
     - SIGNOFF PASS, 30 passed, with exactly run record 017's figures
     - SIGNOFF PASS, 30 passed, the same figures
   * - ness_tf_eco1
     - SIGNOFF PASS, 31 passed (frozen, goals and record among them)
     - SIGNOFF FAIL, 30 passed, record failed: ``runs/signoff.csv`` held
       no row for the new configuration

In run record 021 every own check passed on both tops: the latency bench,
the four-state reset check, the scan shift of every chain, flat timing in
both modes at both corners (release 1.1: +27.1 ps setup, +12.8 ps hold),
the layout and scan targets and the bus plan. Every view of the hand-off was
written and every hand-off check passed, the top's Liberty views within
0.85 ps of the routed block at every corner.

Run record 020, the first whole run of 1.1 on 98b446d, failed twice. The
ECO configuration's record check found no row for it, since ``--record``
cannot run with the release bars; the rows were written with ``--record``
on that run's layout and committed (1f75485). The layout targets found the
eight tiles of the ECO's DEF placed rather than fixed, because the ECO
script released every firm cell after its route; it now releases only the
flops that it held (fa4ddb6). Run record 021's layouts are those of run
record 020 but for the eight tiles' status, and every figure is the same.

The ECO's goals, set before its first run from the patch's synthesized size
(run record 019), and the figures that the frozen check read. The bound on
rerouted nets was set again, from 2,000 to 3,000, after the first
development run read 2,814 (see the open items below):

=================  ========  ================
Figure             Bound     Run record 021
=================  ========  ================
cells added        520       488
cells removed      540       429
cells resized      0         0
cells moved        0         0
nets rerouted      3,000     2,814
=================  ========  ================

Open items of release 1.1:

* The ECO's routed nets are held below M7, but nine of them, which had M7
  wires in release 1.0 and took new loads, kept M7 parts, and 136 others
  lost their M7 wires; the frozen check excepts those 145 nets, with the
  429 removed cells and the six added flops, from a list that the ECO
  writes and checks against the committed one. The router also moved 934
  neighbours on M1 to M6.
* The frozen check's bound on rerouted nets was first set at 2,000, which
  counted only the nets whose pins change; it read 2,814 in the development
  run, and was set again at 3,000 before the release run (run record 019).
* Slow-corner setup of the top fell from +35.1 ps to +27.2 ps at
  sign-off, on a status counter path that the ECO does not change but whose
  first net gained coupling from the new wires beside it.
* The ECO's patch decides which endpoints changed and which routed nets it
  may reuse by random patterns and by proofs of an SMT solver, on cell
  functions that ``eco/patch.py`` reads from the Liberty files itself; the
  sign-off's equivalence checks, which passed, are what confirm the result.
* The bench's ``last_event`` run checks the new registers in one run of
  seven parts, with no hit reaching a tile, and a read cut off by a core
  reset is not tested.
* The ECO configuration's rows in ``runs/signoff.csv`` were written with
  ``--record`` on run record 020's layout, since ``--record`` cannot run
  with the release bars; run record 021's figures equal them, and its
  record check passed.
* Code left as it is: ``eco/eco.tcl`` walks every net of the top once to
  route the changed nets and again to let go of its held flops, and the
  layout reader reads a DEF's nets with its own parser beside the one that
  the ECO's list of exceptions uses. Neither is known to give a wrong result
  (the list of exceptions matched the committed one in run records 020 and
  021, and the two parsers were not compared); they cost time and leave two
  parsers to keep in step.
* Release 1.0's `Open items`_ stand for 1.1 too, but the hand-off miss,
  which the ECO closes.

Release 1.2
-----------

Release 1.2 builds both levels again, from release 1.1's function, with
spare cells for metal-only ECOs. Its RTL is release 1.1's, now in ``rtl/``
(the tile's unchanged), and nothing changes at the pins, in the register
map or in the port budgets. Each level carries clusters of 19 spare cells,
760 in the tile and 1,064 in the top's spine ("Ness-TF implementation,
Spare cells"). The new implementation also closes three open items of
earlier releases: the top's flow repairs against the sign-off's output
budgets, the router's repeated patches are dropped (none in the layouts),
and the early clock branch takes 10 delay stages and the hub's 7, against
20 and 8.

Release 1.2 is released at commit d73f1d2. One ``make signoff`` from a
clean clone of d73f1d2, beside the locked limits and from an empty
``build/``, built and signed off both levels with the release bars and ran
every own check (run record 023)::

    make signoff NUM_CORES=8 SIGNOFF_TILE_JOBS=6 SIGNOFF_TOP_JOBS=12 SIGNOFF_FLAGS=--release
    make handoff-views NUM_CORES=3

The first took 123 minutes in run record 023 and ended with exit 0::

    SIGNOFF PASS tf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ness_tf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed: the latency bench, the four-state reset check, the
scan shift of every chain, flat timing in both modes at both corners
(+33.4 ps setup, +12.1 ps hold), the layout and scan targets, the bus plan
and the spare check of both levels. Both layouts are byte for byte those of
run record 022, on which the record rows were written (8be8641); the record
check passed at both levels. The figures beside release 1.1's are in the
README's targets table and in run record 023. The hand-off views were
written by the second command in the same clone.

Open items of release 1.2:

* The top's cells outside the spine, 3,293 repeaters and hold buffers in
  the channels and strips, are not held to the 40 um bound; 2,330 of them
  lie more than 40 um from a spare of some kind, up to 145 um.
* The spare flops' chains were not simulated with the spares used, and no
  metal-only ECO has been made on the spares yet; the ECO scripts in
  ``eco/`` map a change onto new cells, not onto spares.
* The tile's constraints are read as written in its flow, so its repair
  still reads its output budgets as the router counts them; only the top's
  are restated.
* Release 1.0's and 1.1's other open items stand: the ECO's retry after a
  pin without access has never run (the new retry after router violations
  ran once, in run record 022, and did not clear its violation), the top's view cannot carry the bound
  on ``rst_n``, the tile's views come from the router's extraction, and the
  mutant proofs of the reset faults rest on argued rules.

Release 1.3
-----------

Release 1.3 mends three faults of release 1.2's hub and builds the top
again (run record 024). The tile is release 1.2's, byte for byte. Nothing
changes at the pins, in the register map or in the port budgets:

* Once ``RUN`` is cleared, the links stop by a record of the mergers' EOE
  pairing in the hub, so a surplus EOE with a repeated or older ID no
  longer leaves the array stopped and never idle.
* The stations' idle level leaves out the configuration bus, so a receptor
  access right after a tile access, or after a fabric reset that cut one
  off, is served.
* The ``hclk`` side sees the core's reset state through a synchronizer that
  the core reset does not clear, and the crossing waiver lets ``rst_n``
  clear only the core's own synchronizers.

Release 1.3 is released at commit 500b929. One ``make signoff`` from a
clean clone of 500b929, beside the locked limits and from an empty
``build/``, built and signed off both levels with the release bars and ran
every own check (run record 025)::

    make signoff NUM_CORES=6 SIGNOFF_TILE_JOBS=6 SIGNOFF_TOP_JOBS=12 SIGNOFF_FLAGS=--release
    make handoff-views NUM_CORES=3

The first took 65 minutes in run record 025 and ended with exit 0::

    SIGNOFF PASS tf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ness_tf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed: the latency bench, the four-state reset check, the
scan shift of every chain, flat timing in both modes at both corners
(+52.0 ps setup, +12.1 ps hold), the layout and scan targets, the bus plan
and the spare check of both levels. Both layouts are byte for byte those of
run record 024, on which the record rows were written (377148b); the record
check passed at both levels. The figures beside release 1.2's are in the
README's targets table and in run record 025. The hand-off views were
written by the second command in the same clone.

Open items of release 1.3:

* Control mutant 107 of the top (row 1's station takes its track chains as
  idle) survives the bench. With ``scan_en`` low it is argued equivalent,
  since a word waits in that chain only while a stage downstream of it is
  full or row 1's own tile has not yet sent its event marker, and either
  keeps ``STATUS.IDLE`` low. It is not proved (run record 025), and with
  ``scan_en`` pulsed during traffic it is not equivalent.
* The bench cannot show the fault of release 1.2's reset crossing; the
  sign-off's crossing check is the test that fails on it. The slave states
  that ``core_reset`` reaches while the core works on an access are known
  from the bench's timing, not from the ports.
* Release 1.2's open items stand: the top's cells outside the spine are not
  held to the spares' 40 um bound (2,156 of 3,297 lie farther than 40 um
  from a spare of some kind, up to 150 um), no metal-only ECO has been made
  on the spares, the tile's flow reads its own output budgets as the router
  counts them, the ECO's retry after a pin without access has never run,
  the top's view cannot carry the bound on ``rst_n``, the tile's views come
  from the router's extraction, and the mutant proofs of the reset faults
  rest on argued rules.

Since release 1.3
-----------------

These changes came after 500b929 and leave the layouts of 1.3 as they are:
run record 025 and the documents that name 1.3 the current release
(ed912f7, 0a42c0c, b20ef5d).

Since release 1.2
-----------------

These changes came after d73f1d2 and leave the layouts of 1.2 as they are:
the README, release notes, integration notes and hand-off guide name 1.2 as
the current release (8033a66, b7d8fd1); the clock power script reads its
report in the session (bc72bc1).

The changes after that build release 1.3, released at 500b929 (run records
024 and 025, and `Release 1.3`_):

* Documents only: two false statements and nine gaps of the specification
  (e9f2ebb).
* The hub's three mends (1df7459, 9fb1e00, cbed8e1), the reference model's
  stop rule (a836bfe), the documents (e440192), the hit switch model with
  wrong EOE IDs (de70ba2), and the bench cases within the twelve runs
  (28b7845).
* The top's record rows on the new top's development layout (377148b).
* The older-ID shape of protocol case P14 in the bench's surplus EOE case
  (500b929).

Since release 1.1
-----------------

These changes came after 6d108c7 and leave the layouts of 1.1 as they are:

* The release notes, README, integration notes, hand-off guide and run
  table name 1.1 as the current release, with run record 021 (b32049d).
* ``make eco-image`` draws the ECO's window of release 1.0's and 1.1's top
  side by side, with the removed and added cells marked (a2b2f3e); the
  picture in the README was drawn from run record 021's layouts.

The changes after that build release 1.2, released at d73f1d2 (run records
022 and 023, and `Release 1.2`_):

* Release 1.1's RTL and bench are in ``rtl/`` and ``tb/`` (ccce780). The
  model and the bench cases hold ``LAST_EVENT0`` and ``LAST_EVENT1``, and
  the ``last_event`` run cuts a read of them with a core reset and follows
  both while hits reach two tiles.
* The ECO's build, its sign-off configuration with the frozen exceptions,
  its record rows and the track trace are off the head (77d0346); the ECO's
  scripts stay in ``eco/``. Release 1.1 is built from 6d108c7.
* Both levels carry spare cells: 760 in the tile and 1,064 in the top's
  spine, checked by ``make check-spares`` (aa70605, 49d57b8).
* The top's flow repairs against the sign-off's output budgets (300850f),
  its early clock branch hangs on the south branch (89ece21), its clock run
  is repeated halfway and the wrap's last repeater is a BUFx12f; the timing
  ECO starts hold cells at their pins (c2e864c), and repeated patches are
  dropped from the final DEF of each level (b6796c0).
