Mutant survivors and the tile's release bench
=============================================

The last whole runs of both levels left these mutants alive::

    survivor 95 (control): rtl/tile/tf_sequencer.sv:198: g_tile[7].u_tile.reset_n stuck at 1 as the condition of 'stage_valid <= '0;', in the logic of g_tile[7].u_tile.u_sequencer.stage_valid
    survivor 103 (control): rtl/tile/tf_interp.sv:142: the case match for 'PREPARE: begin' inverted as the condition of 'PREPARE: begin', in the logic of g_tile[6].u_tile.u_peak_finder.u_interp.sign_a

at the top, and at the tile::

    survivor 91 (control): rtl/tile/tf_peak_finder.sv:219: 'north_index != 5'd17' stuck at 1, in the logic of u_peak_finder.load_row
    all: 96.7% by the design's own bench alone, which is what binds at a release
    control: 90.0% by the design's own bench alone, which is what binds at a release

The design bench alone, which is all that counts at a release, also left
tile mutants 29 (``tf_sequencer.sv:229``, the reset of ``snap_done`` lost)
and 103 (``tf_sequencer.sv:252``, ``idle`` stuck at 1). The tile's own bench
caught both, mutant 29 only because the random start of that run happened to
set ``snap_final``. The input hashes of both reports matched the RTL and
benches that this work started from, so their figures stand as the figures
before. A repeat of the top's mutant run was stopped before its first
mutant.

The RTL is unchanged. Only the benches and the cases changed:
``tb/ness_tf_tb.sv``, ``tb/tf_tile_tb.sv``, ``model/gen_cases.py``,
``tests/cases/overflow.hex`` (generated) and ``tests/cases/README.rst``.

Survivors
---------

Each change was also made by hand in a copy of the RTL file, outside the
project, and the benches were run on it, so that a kill or a pass does not
rest on one random draw.

.. list-table::
   :header-rows: 1
   :widths: 8 6 26 30 30

   * - Level
     - Mutant
     - Place and change
     - Outcome
     - Caught by
   * - top
     - 95
     - ``tf_sequencer.sv:198``, ``stage_valid`` of tile 7 not reset
     - equivalent at the top, survives
     - ``tf_tile_tb`` cut events from delay 18 (on the copy)
   * - top
     - 103
     - ``tf_interp.sv:142``, ``sign_a`` loaded in every state but
       ``PREPARE``
     - equivalent, survives
     - none possible
   * - tile
     - 29
     - ``tf_sequencer.sv:229``, ``snap_done`` not reset
     - equivalent at the top, caught at the tile
     - ``tf_tile_tb`` cut event, delay 41
   * - tile
     - 91
     - ``tf_peak_finder.sv:219``, a row load also at north index 17
     - equivalent, survives
     - none possible
   * - tile
     - 103
     - ``tf_sequencer.sv:252``, ``idle`` stuck at 1
     - caught by both benches
     - ``+test=overflow`` (tile idle bits in ``STATUS``), ``tf_tile_tb``
       (``cfg_idle``)

The sequencer's idle level (tile 103)
    ``idle`` stuck at 1 lets a tile report idle from the release of its
    last bank until the snapshot of its last pass, which takes up to two
    passes of 16 slots and the slot pipeline.
    ``STATUS.IDLE`` never shows it, because the neighbours wait for that
    tile's edges and are busy. The tile's own bit in ``STATUS[15:8]`` does
    show it: the tile reads idle, then busy again while it waits for its
    neighbours' edges, with no word taken in between. The top bench now
    fails a tile bit that falls again once the links have taken no word for
    40 cycles. The overflow run ends with three events alone that give tile
    2 eight hits and each of its five neighbours 30, so that tile 2 ends its
    passes long before their edges come. On the copy with ``idle`` at 1, the
    overflow run fails in all three events, with seeds 1 to 4::

        [53800] ERROR: STATUS 00000000: tile 2 was idle and is busy again, with no hit word taken since cycle 53625

    The unchanged design passes every run with the check in place, also
    with seeds 2 to 4 and random starts. The same events were first put at
    the end of the workload run, and were moved, since that run's activity
    gives the power figure and its length the recorded ``bench_cycles``.

Resets in mid-event (top 95, tile 29)
    A one-cycle reset at the tile's port, while the last pass is running,
    leaves ``stage_valid`` set if it is not reset, and the slots still in
    the pipeline write a snapshot after the reset. The copy is then never
    freed and the tile never reports idle again. With ``snap_done`` not
    reset, a reset in the cycle of ``snap_final`` starts the peak finder on
    an event that was dropped, and the tile sends its edges for no event.
    ``tf_tile_tb`` now cuts 44 events of two hits with a one-cycle reset,
    one for each delay from 0 to 43 cycles after the EOE. The tile sends its
    edges 47 cycles after the EOE, so the last reset comes just before them.
    After each cut the tile must send no edge and no word, give two grants,
    and report idle within 12 cycles. The copies fail at delay 41 (snap_done,
    "link 0 sent edge 12 for no event") and from delay 18 (stage_valid,
    "tile not idle after a reset 18 cycles after the EOE"), from zero and
    from random starts, with seeds 1, 5 and 9.

    At the top neither can be caught. ``tf_reset_ctrl`` holds
    ``core_rst_n`` low for at least 32 cycles after ``rst_n`` is released,
    whatever ``scan_mode`` holds, and the row stations only delay it. Seven
    reset cycles empty ``stage_valid`` (``pass_valid`` is reset), and two
    empty ``snap_done``, while the lanes, ``snap_we``, ``slot_select`` and
    ``cfg_idle`` are all held in reset. The top bench passes all eleven runs
    on a copy with the ``stage_valid`` reset taken out of all eight tiles.

The interpolator's sign (top 103)
    In the mutant, ``sign_a`` follows ``north_total < south_total`` in every
    state but ``PREPARE``, and holds in ``PREPARE``. It is only read at step
    6 of the first division, by then from totals that stopped changing at
    the third column. The peak finder streams columns only in ``STREAM``
    and then waits in ``INTERPOLATE`` for ``done``, so no column arrives
    between the third column and ``done``, and ``sign_a`` is right whenever
    it is read. No input sequence reaches a difference, and the top bench
    passes all eleven runs on a copy with this change in every tile.

The row load at index 17 (tile 91)
    After the last row (north index 17) has no peak left, the mutant loads
    one more row as it goes to ``MARK``: ``north_index`` becomes 18 and the
    window rows shift once. Nothing reads them until the next event's
    ``LOAD``, which sets ``north_index`` to 0 and loads rows 0 to 2 again
    before any peak is allowed (``peaks_left`` is cleared below north index
    2, and ``last_v``, ``last_dr`` and ``last_dl`` at north index 1 come from
    rows of the new event). The change is therefore invisible at every
    output. The top bench passes all eleven runs on a copy with it in every
    tile.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Before
     - After
   * - Top mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - Top coverage, lines / branches
     - 99.467 % / 98.973 %
     - 99.467 % / 98.973 %
   * - Tile mutants with both benches, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - Tile mutants, design bench alone (release), all / control
     - 96.7 % / 90.0 %
     - 96.7 % / 95.0 %
   * - Tile coverage, lines / branches (design bench alone the same)
     - 98.993 % / 98.513 %
     - 98.993 % / 98.513 %
   * - Top bench, cycles of the eleven runs
     - 336,161
     - 338,635
   * - Top bench, ``rtl_simulation_s`` (top run / tile run)
     - 25.7 s / 20.9 s
     - 23.7 s / 24.9 s
   * - Tile bench, cycles / wall time
     - 23,673 / 0.20 s
     - 25,296 / 0.21 s

Only the overflow run grew, from 54,218 to 56,692 cycles, so
``bench_cycles`` (the workload run) stays at 69,776 and its row in
``runs/signoff.csv`` still holds. The simulation times follow the machine's
load. Built and run one after the other in the same conditions, the old and
new top benches took 24.7 s and 23.3 s for the eleven runs, well under the
40 s that sign-off allows.

Commands
--------

::

    signoff run signoff/ness_tf.toml --only bench,coverage,mutants -j 3 --out build/h1/top_final
    signoff run signoff/tf_tile.toml --only bench,coverage,mutants -j 3 --out build/h1/tile_final
    signoff run signoff/tf_tile.toml --release --only coverage,mutants -j 3 --out build/h1/tile_release   (refused)
    python3 model/gen_cases.py

The top's run ended::

    PASS  bench        15 of 15 items passed, 359 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  mutants      2 of 2 items passed, 1389 s
          note: survivor 95 (control): rtl/tile/tf_sequencer.sv:198: g_tile[7].u_tile.reset_n stuck at 1 ...
          note: survivor 103 (control): rtl/tile/tf_interp.sv:142: the case match for 'PREPARE: begin' inverted ...
    figures: bench_routed_hits_per_kcycle=499 bench_cycles=69776
    SIGNOFF PARTIAL ness_tf (not signed off): 3 passed; not run: lock, design, gatesim, ...

and the tile's::

    PASS  bench        14 of 14 items passed, 263 s
    PASS  coverage     3 of 3 items passed, 272 s
          note: lines: 99.0% by the design's own bench alone, which is what binds at a release
          note: branches: 98.5% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 676 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
          note: survivor 91 (control): rtl/tile/tf_peak_finder.sv:219: 'north_index != 5'd17' stuck at 1 ...
    figures: bench_routed_hits_per_kcycle=499 bench_cycles=69776
    SIGNOFF PARTIAL tf_tile (not signed off): 3 passed; not run: lock, design, gatesim, ...

In that run the tile's mutant 103 was caught by the routing run, whose
STATUS reads show the same fault, and mutant 29 again by the random start of
``tf_tile_tb`` (cycle 9). Run by hand with a zero start
(``+verilator+rand+reset+0``), the same mutant 29 fails at the cut with delay
41, and the bench without a mutant passes.

The release run stopped at once::

    SIGNOFF ERROR: a release runs every check: drop --only

A release run of every check was not made, since the last whole run of the
tile took 50 minutes. The release figures above are those that the non-release
run gives for the design bench alone.

Open
----

Top mutants 95 and 103 and tile mutant 91 stay alive, and so does tile
mutant 29 at a release. The reset stretcher hides top 95 and tile 29 from
the top bench, and top 103 and tile 91 change no output at all, so no bench
of the top can catch them. The prover did not decide them within its time,
so the bars count them as survivors. Both levels pass their bars with them.

The tile was not run with ``--release``, and gate-level simulation was not
run on the changed benches.
