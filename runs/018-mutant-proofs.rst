Mutant proofs
=============

Four mutants that survive the benches were argued equivalent in run record
013, without a proof. Each is now proved on a miter of the module that holds
it against a copy that carries the mutation as a scripted edit of the RTL.
Two lie in the peak finder (``tf_peak_finder`` with its interpolator), where
reset is assumed at the first step only and every later input is free. Two
are reset faults in the sequencer (``tf_sequencer``), which a one-cycle
reset shows and which the top hides because its resets are long. Their
proofs assume that a reset lasts at least 8 cycles and compare some outputs
only where the tile reads them, and two more proofs show that the top gives
every tile resets of 32 cycles or more. ``make mutant-proofs`` runs all six,
and ``make mutant-proofs-negative`` runs the same machinery on a mutant that
the benches kill and on the two reset faults with a free reset. The method,
the lemmas, the reading rules and the limits are described in "Mutant
equivalence proofs".

Results
-------

The run on the working tree of 3f4f4d6 with the check added, beside a CI
run::

    RESULT reset_hold: PROVED (unbounded, abc pdr on the multiclock model, every reset of core_rst_n after a high cycle lasts 32 cycles or more, 18 s)
    RESULT reset_chain: PROVED (structural, core_rst_n delayed by 2 to 5 cycles of clk, no other input, 19 s)
    RESULT interp_sign_a: PROVED (unbounded, k-induction at depth 1, smtbmc with yices, 186 s)
    RESULT load_row_17: PROVED (unbounded, k-induction at depth 1, smtbmc with yices, 101 s)
    RESULT stage_valid_reset: PROVED (unbounded, abc pdr, invariant at frame 14, 47 s)
    RESULT snap_done_reset: PROVED (unbounded, abc pdr, invariant at frame 14, 13 s)
    prove: all 6 proofs hold

    RESULT sequencer_idle: NOT PROVED (counterexample from pdr, outputs differ at step 0, 4 s, ...)
    RESULT stage_valid_reset: NOT PROVED (counterexample from pdr, outputs differ at step 1, 3 s, ...)
    RESULT snap_done_reset: NOT PROVED (counterexample from pdr, outputs differ at step 1, 4 s, ...)
    prove: 3 of 3 proofs did not hold

.. list-table::
   :header-rows: 1
   :widths: 12 10 40 19 19

   * - Level
     - Mutant
     - Place and change
     - Before
     - After
   * - top
     - 103
     - ``tf_interp.sv:142``, ``sign_a`` loaded in every state but
       ``PREPARE`` (``interp_sign_a``)
     - argued equivalent
     - proved equivalent
   * - tile
     - 91
     - ``tf_peak_finder.sv:219``, a row load also at north index 17
       (``load_row_17``)
     - argued equivalent
     - proved equivalent
   * - top
     - 95
     - ``tf_sequencer.sv:198``, ``stage_valid`` of tile 7 not reset
       (``stage_valid_reset``)
     - argued equivalent at the top
     - proved for resets of 8 cycles or more, as the tile reads it
   * - tile
     - 29
     - ``tf_sequencer.sv:229``, ``snap_done`` not reset, survives at a
       release only (``snap_done_reset``)
     - argued equivalent at the top
     - proved for resets of 8 cycles or more, as the tile reads it

The two peak-finder proofs needed lemmas, which are asserted with the outputs and so
proved, never assumed. Without them, 1-induction failed on unreachable
states in both, and PDR had not closed the proof of ``load_row_17`` after 23
minutes (it was not tried on ``interp_sign_a``). For ``interp_sign_a`` the lemmas tie the interpolator's phase to
the peak finder's state, which rules out a column that arrives during a
division, and carry the sign to step 6 of the first division, where it
reaches ``offset_a``. The two reset faults needed no lemma, and PDR
closed both. With a reset of 7 cycles allowed, ``stage_valid_reset`` fails
on ``idle`` in the first cycle after the reset, so 8 is the shortest reset
for which it holds, against the 32 that the top gives.

A first model of mutant 103 inverted the case match of the whole
``PREPARE`` arm, so that the ``DIVIDE`` arm never ran. That design hangs at
the first peak, and the check found a counterexample at step 30. The
mutation run reports the change in the logic of ``sign_a`` alone, which is
the model proved above.

Not checked
-----------

The mutants are models written by hand from the mutation run's report, as
edits of the RTL, and not the netlists that the run built. The clock gates
are modelled as enables. For the two reset faults, the rules by which the
tile reads the sequencer's outputs (``idle``, ``slot_valid``,
``slot_weighted`` and ``snap_done`` only out of reset, ``hit_u`` and
``hit_v`` three cycles later in weighted slots) are argued from the tile's
RTL and not proved. That the station flops keep the 32-cycle reset intact
is argued from ``reset_chain``, which shows that they are plain delays, and
the first reset after power-up is taken as given.
