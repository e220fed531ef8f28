Mutant proofs
=============

Two mutants that survive the benches were argued equivalent in run record
013, without a proof. Both lie in the peak finder, so each is now proved on a
miter of ``tf_peak_finder`` (with its interpolator) against a copy that
carries the mutation as a scripted edit of the RTL. Reset is assumed at the
first step only, every later input is free, and every output must agree at
every step. ``make mutant-proofs`` runs both, and ``make
mutant-proofs-negative`` runs the same check on a mutant that the benches
kill. The method, the lemmas and the limits are described in "Mutant
equivalence proofs".

Results
-------

The run on the working tree of a044933 plus the new check, two jobs side by
side beside the top's sign-off::

    miter: 3918 flop bits on each side start from shared values
    miter: lemmas relate 1 registers, 3917 other flop bits must be equal
    RESULT interp_sign_a: PROVED (unbounded, k-induction at depth 1, smtbmc with yices, 216 s)
    miter: lemmas relate 17 registers, 3396 other flop bits must be equal
    RESULT load_row_17: PROVED (unbounded, k-induction at depth 1, smtbmc with yices, 124 s)
    prove: all 2 proofs hold

    prove:   idle 1'h0 / 1'h1
    RESULT sequencer_idle: NOT PROVED (counterexample from pdr, outputs differ at step 0, 3 s, ...)
    prove: 1 of 1 proofs did not hold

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
     - argued equivalent at the top
     - unchanged
   * - tile
     - 29
     - ``tf_sequencer.sv:229``, ``snap_done`` not reset (survives at a
       release only)
     - argued equivalent at the top
     - unchanged

Both proofs needed lemmas, which are asserted with the outputs and so
proved, never assumed. Without them, 1-induction failed on unreachable
states in both, and PDR had not closed the proof of ``load_row_17`` after 23
minutes (it was not tried on ``interp_sign_a``). For ``interp_sign_a`` the lemmas tie the interpolator's phase to
the peak finder's state, which rules out a column that arrives during a
division, and carry the sign to step 6 of the first division, where it
reaches ``offset_a``.

A first model of mutant 103 inverted the case match of the whole
``PREPARE`` arm, so that the ``DIVIDE`` arm never ran. That design hangs at
the first peak, and the check found a counterexample at step 30. The
mutation run reports the change in the logic of ``sign_a`` alone, which is
the model proved above.

Not checked
-----------

The mutants are models written by hand from the mutation run's report, as
edits of the RTL, and not the netlists that the run built. The clock gates
are modelled as enables. The two mutants of ``stage_valid`` and
``snap_done`` are reset faults that only the top's reset length hides, and
were not put through the check, which works on the peak finder alone.
