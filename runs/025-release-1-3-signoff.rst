Whole sign-off that releases 1.3
================================

One ``make signoff`` from a clean clone of commit 500b929, beside the
locked limits, into an empty build folder::

    make signoff NUM_CORES=6 SIGNOFF_TILE_JOBS=6 SIGNOFF_TOP_JOBS=12 SIGNOFF_FLAGS=--release

It began with an empty ``build/`` and ended 65 minutes later with exit 0.
The tile's sign-off took about 30 minutes at 6 jobs, the top's 31 minutes at 12
jobs after it, and the own checks 2 minutes. Two earlier starts of this run
gave no verdict: one on 377148b was cut off by a restart of the machine
during the top's sign-off, and one was stopped when the older-ID part of the
surplus EOE case was added (500b929), which changes the bench and not the
layouts.

Older-ID part of the surplus EOE case
-------------------------------------

Before the run, the older-ID shape of protocol case P14 was added to
``surplus_eoe.hex`` (500b929) and played in the ``dropped_eoe`` run with the
simulator. On release 1.2's RTL, with this part alone in the case file,
link 0 took no word once ``RUN`` was cleared::

    ERROR: phase 2 not done after 33960 cycles: events 19/22 and 19/22, words left 23/4 and 26/15
    ERROR: poll of 0008: last value 0000f302, expected 0000ff03 under mask ffff
    BENCH FAIL

On the mended RTL, with the whole case file, both links held ready low on
event 0x803 and the run passed in 47,262 cycles (``BENCH PASS``). The
sign-off's bench, coverage and mutant checks on 500b929 in the development
build passed, with the same three survivors as before.

Layout
------

Both levels came out byte for byte as the development layouts of run
record 024, on which the record rows of 377148b were written; the tile is
release 1.2's::

    c76ca326960a7add0de553089ad0df5db36480e6  tf_tile 6_final.def
    7e2aba3aa4607e79a52b32f4ac15d49bbb8ec7f6  ness_tf 6_final.def
    5d6985202cf9b8b5aca480b84986e22bf7217bf1  ness_tf 6_final.v

Sign-off
--------

::

    SIGNOFF PASS tf_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ness_tf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels against the rows of 377148b, and the
levels check found the tile's run PASS, so that each tile counts with its
33.39 mW. The crossing check passed with the narrowed reset waiver (7 of 7
items), and the bench passed its 16 items with the twelve runs.

=============================  ==========================  ==========================
Figure                         tf_tile                     ness_tf
=============================  ==========================  ==========================
setup, slow corner             +16.9 ps (1.2: +16.9)       +46.6 ps (1.2: +32.9)
hold, fast corner              +6.8 ps (1.2: +6.8)         +15.0 ps (1.2: +15.0)
power at the workload          33.39 mW (1.2: 33.39)       273.70 mW (1.2: 273.45)
static drop, VDD / VSS         0.30% / 0.30%               1.45% / 1.31%
cell area                      6,686.8 um2 (1.2: same)     8,089.9 um2 (1.2: 7,830.0)
cells placed                   38,501 (1.2: same)          53,358 (1.2: 52,656)
wire length                    362,688 um (1.2: same)      934,965 um (1.2: 931,962)
mutants, all / control         96.7% / 95.0%               100% / 85%
lines / branches covered       99.0% / 98.5%               99.5% / 98.8%
port skew, slow / fast         14.0 ps / 10.9 ps           26.3 ps / 20.8 ps
=============================  ==========================  ==========================

The top's control mutants fell from 90% to 85% with survivor 107 (row 1's
station takes its track chains as idle). The bench's new older-ID part did
not kill it.

Survivor 107
------------

A formal search on a cut of the top, written for this question and not kept
in the repository, held the four rows' track chains, the stations' idle
registers, the hub's track output stages and the status filter, with every
other input free, reset held 8 cycles or more. It gave:

======================================================  ==================================================
Search                                                  Result
======================================================  ==================================================
unbounded proof (PDR), whole cut                        no answer within its 1,200 s
bounded, narrowed cut, ``scan_en`` free                 the mutant differs at step 39 (``STATUS.IDLE``)
bounded, narrowed cut, ``scan_en`` low                  differs at step 42, only with a tile that shows
                                                        idle and never sends its event marker
bounded, ``scan_en`` low, that tile excluded            no answer up to step 24
negative: a filter two cycles short in the mutant       differs at step 33
======================================================  ==================================================

A ``scan_en`` pulse during traffic opens every clock gate, so each track
queue loads its input while its count stays, which can leave a second
event marker in row 1's queue that never leaves. The design then never shows ``STATUS.IDLE`` and the mutant does, so
the mutant is not equivalent with ``scan_en`` free. Functional mode holds
``scan_en`` low. There a word waits in row 1's chain only while a stage
downstream of it is full, or while row 2's marker waits for the marker of
row 1's own tile, which is busy until it sends it; each keeps
``STATUS.IDLE`` low. That argument rests on every tile sending one marker
for every event, and is not proved, so the survivor stays open.

Own checks
----------

Every own check passed::

    latency bench: passed
    reset x: 4 passed, 0 failed
    scan: 0 failed
    flat_timing: func slow passed      (setup +52.0 ps, ports aside)
    flat_timing: func fast passed      (hold +12.1 ps)
    flat_timing: shift slow passed
    flat_timing: shift fast passed
    check_targets: passed
    bus_plan: passed
    spare check of tf_tile: passed
    spare check of ness_tf: passed

The layout targets: tile utilization 60.8% routed, die aspect 1.827,
channels 8.142 um, SLVT 4.4% of cells and 2.2% of area over the eight tiles
and the top, scan chains 1,321 to 1,322 in the tile, 2,971 to 2,973
(``clk``) and 102 (``hclk``) at the top. The top's worst setup path in the
sign-off runs from ``scan_in[27]`` into a tile, a port path that flat timing
leaves out. The spare check found 1,064 spares at the top (1.99% of 53,358
cells), every spine cell within 40 um of each kind, and 2,156 of the 3,297
cells outside the spine farther than 40 um from a spare of some kind.

Hand-off
--------

``make handoff-views NUM_CORES=3`` wrote the views of both levels and the
spare table in the same clone after the sign-off, in 2 minutes 43
seconds, exit 0. Every hand-off check passed: the top's Liberty views
within 0.97 ps of the routed block at every corner, the tile's within
0.48 ps, both LEF abstracts, the constraints of both modes, and
``spares.csv`` equal to ``doc/spares.csv``.

CI
--

``.ci/run`` in another clean clone of 500b929, with an empty ``HOME`` and
its default 6 and 3 threads, ended with ``CI PASS`` in 27 minutes, every
mutant proof holding (6 of 6). It ran beside the hand-off views, after the
sign-off.

Not run here: ``make model``, whose models have not changed since run record
024.
