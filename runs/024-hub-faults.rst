Three faults in the hub: stop, idle level and reset crossing
============================================================

Release 1.2 had three faults in the top level, all in the hub and the spine
stations. The tile does not change. This record covers the mends, the
tests that fail before them, and the development build of the new top
(``make gds-top NUM_CORES=6`` in the development build folder, then the
sign-off runs on it).

Stop after a surplus EOE
------------------------

With ``RUN`` set, link 1 alone delivered one more EOE with the last ID
(an empty event with a wrong ID), and software cleared ``RUN``. The old rule
compared the links' last EOE IDs, which were now equal, so both links
stopped, while every merger held link 1's surplus EOE and waited for link 0's
next one. ``STATUS`` read 0x0000_FF02 for ever.

The hub now keeps a record of the EOE IDs it has accepted and not yet
paired (``tf_eoe_pair``, 8 IDs a link), and pairs them as the mergers do.
Once ``RUN`` is clear a link accepts words inside an event, or while the
other link has an unpaired EOE and it has none (cbed8e1). The record is not
cleared when ``RUN`` is set. Each unpaired EOE is still in the dispatcher (3
words) or holds a credit of every merger queue (5 words), so 8 entries a
link never overflow.

The hit switch model's sources may now send one wrong EOE, repeating their
last ID or one or two older. The old rule deadlocks there in 12 steps; the
new one passes (de70ba2)::

    model hit_switch: pass in 373 s, 53630676 states, 317867928 rules fired in 372s.
    mutant stop_by_last_ids of hit_switch: fails as expected in 5 s after 12 steps
    models: 21 passed, 0 failed

The reference model has the same rule (a836bfe), and no existing bench case
changed with it.

Receptor access after a fabric reset
------------------------------------

A fabric reset cut off a tile access, and the fabric side started the next
request one cycle after the cut access's reply. The station counted the
configuration bus as activity, so ``STATUS.IDLE`` was low for about 20
cycles after every tile access, and a receptor read in the first ``hclk``
cycle after the release ended with ERROR. The stations' idle term now holds
the mergers and track chains alone (9fb1e00).

Core reset into the ``hclk`` side
---------------------------------

The core's reset state cleared the ``hclk`` side's synchronizers
asynchronously, so their outputs changed between ``hclk`` edges and fed the
AHB slave's state and outputs. They now take the stretcher's ``done``
register as data through an ordinary two-stage synchronizer, and the core
reset clears only the core's own synchronizers (1df7459). The crossing
waiver now lets ``rst_n`` clear only ``u_reset_ctrl.u_sync`` and
``u_cfg_cdc.u_request``, and lists the reset state as a synchronizer. With
that waiver, ``signoff run --only crossings``:

==================================  =========================================================
Layout                              Result
==================================  =========================================================
release 1.2 (ba1469c8)              FAIL, 18 crossings with no entry (``rst_n``,
                                    ``u_reset_ctrl.done`` and ``u_reset_ctrl.u_sync.q`` to the
                                    ``u_busy``, ``u_core_up`` and ``u_done`` stages)
mended top of this record           PASS, 7 of 7 items
==================================  =========================================================

Bench
-----

The three new cases stand inside the twelve runs (28b7845), each played
with a core reset between it and the run's own case: ``surplus_eoe`` after
``dropped_eoe``, ``fabric_reset_receptor`` before ``fabric_reset`` and
``core_reset_states`` after ``core_reset`` (the message of 28b7845 has the
last order the wrong way round). With the simulator on the released RTL and
on the mended one:

==============  =====================================================  ============
Run             Released RTL                                           Mended RTL
==============  =====================================================  ============
dropped_eoe     BENCH FAIL, phase 5 not done after 29,360 cycles        BENCH PASS
fabric_reset    BENCH FAIL, receptor read after the release ends        BENCH PASS
                with ERROR (reset sampled at E2 and E3)
core_reset      BENCH PASS                                             BENCH PASS
==============  =====================================================  ============

No simulation shows the unsynchronized reset, so ``core_reset`` passes on
both; the crossing check above is the test that fails before that mend. The
``last_event`` run now accepts an OKAY with the right data for a read that
the core had finished before the fabric side saw its reset, which the
corrected "Ness-TF interface, Resets" allows. All twelve runs pass on the
mended RTL.

Layout
------

The tile is unchanged (``6_final.def`` c76ca326, as in release 1.2). The new
top routed in about 8 minutes with 6 threads.

==========================  ==================  ==================
Figure (sign-off)           Release 1.2         This top
==========================  ==================  ==================
setup, slow corner          +32.9 ps            +46.6 ps
hold, fast corner           +15.0 ps            +15.0 ps
cell area                   7,830.0 um2         8,089.9 um2
cells placed                52,656              53,358
synthesized cells           28,294 (d14a4fb)    29,606
wire length                 931,962 um          934,965 um
port skew                   33.5 ps (slow)      26.3 ps
==========================  ==================  ==================

The sign-off without the bench checks (``--only lock,size,equiv,rtl,
structure,crossings,placement,macros,grid,routing,antenna,ir,drc,lvs,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
faults``) passed every check it ran, DRC and LVS among them.

Development sign-off
--------------------

The tile's whole sign-off with ``--record`` (``signoff run
signoff/tf_tile.toml -j 6 --record``) passed, and its 14 figures came out
as recorded for release 1.2::

    SIGNOFF PASS tf_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its first run in this build had failed the design and bench checks while
the bench still read signals inside the design and held 15 runs; the sign-off
allows twelve runs and no reference inside the design, and the bench now
keeps both rules.

On the top, the bench checks ran on their own (``--only
bench,coverage,mutants,gatesim``)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 99.482 %, 1153 of 1159; branches 98.805 %, 496 of 502
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      all 100 %, 30 of 30 caught; control 85 %, 17 of 20 caught

The two branches of ``scan_mode`` in ``tf_reset_ctrl`` are among the six
uncovered ones, since the bench holds ``scan_mode`` low. Three control
mutants survive. Survivors 95 (``stage_valid`` keeps its value through the
reset) and 103 (``sign_a`` loaded outside ``PREPARE``) are those of earlier
releases, with the equivalence proofs of "Mutant equivalence proofs".
Survivor 107 is new: row 1's station takes its track chains as idle.
No test here kills it. A word waits in that chain only while a stage
downstream of it, row 0's chain or the hub's output stage, is full, and
those keep ``STATUS.IDLE`` low themselves, which needs 16 empty cycles to
rise. The mutant is therefore argued equivalent, not proved.

The top's record rows were then renewed on this layout (377148b, ``--record
--only bench,size,placement,routing,power,slack,constrained,exceptions``):
power 273.7 mW, setup +46.6 ps, 29,606 synthesized cells.

Not run here: CI, and a proof of survivor 107.
