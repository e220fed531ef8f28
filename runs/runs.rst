Ness-TF runs
============

One row per run that decided something, newest last. Setup is at the slow
corner and hold at the worse of the two corners, both in ps. "+" after a
commit marks uncommitted flow changes. Overflow is the tracks over the
global router's capacity, DRC the detailed router's violations, and area the
design area that the flow reports (with the macros).

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 8 9 8 8 7 10 12

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - 001
     - tile
     - synthesis
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 9,265 (cells)
     - 1f8eec8
   * - 002
     - top
     - placement
     - -314.3
     - -18,547
     - 5.7
     - n/a
     - n/a
     - 162,889
     - e772b70
   * - 002
     - top
     - placement
     - -49.9
     - -95
     - 10.0
     - n/a
     - n/a
     - 162,576
     - e772b70 +
   * - 002
     - top
     - placement
     - +51.5
     - 0
     - 12.8
     - n/a
     - n/a
     - 159,788
     - 1747930 +
   * - 003
     - tile
     - GDS
     - +16.0
     - 0
     - +15.0
     - 0
     - 0
     - 11,371
     - e772b70 +
   * - 003
     - tile
     - GDS and views
     - +9.4
     - 0
     - +12.3
     - 0
     - 0
     - 11,237
     - 1747930 +
   * - 004
     - top
     - clock tree
     - -216.2
     - -24,528
     - -133.0
     - n/a
     - n/a
     - n/a
     - 1747930 +
   * - 004
     - top
     - global route, stopped
     - -204.2
     - n/a
     - -148.9
     - 0
     - n/a
     - n/a
     - 1747930 +
   * - 004
     - top
     - clock tree
     - -6.8
     - -10
     - +10.0
     - n/a
     - n/a
     - n/a
     - 1747930 +
   * - 005
     - top
     - detailed route, stopped
     - -18.0
     - n/a
     - n/a
     - 0
     - 18,875
     - n/a
     - 1747930 +
   * - 006
     - tile
     - sign-off, timing and layout
     - +7.9
     - 0
     - +10.4
     - 0
     - 0
     - 11,237
     - 1747930 +
   * - 002
     - top
     - placement
     - +14.5
     - 0
     - 8.3
     - n/a
     - n/a
     - 159,266
     - 2644403 +
   * - 004
     - top
     - clock tree
     - -0.3
     - -0.3
     - +10.1
     - n/a
     - n/a
     - n/a
     - 2644403 +
   * - 005
     - top
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 6,144
     - n/a
     - n/a
     - 2644403 +
   * - 007
     - tile
     - GDS and views
     - +23.1
     - 0
     - +12.2
     - 0
     - 0
     - 11,205
     - 79b83af +
   * - 008
     - top
     - GDS, supply spacing faults
     - -22.0
     - -30.6
     - +5.5
     - 0
     - 43
     - 161,000
     - 79b83af +
   * - 008
     - top
     - GDS
     - +17.8
     - 0
     - +11.7
     - 0
     - 0
     - 160,985
     - 79b83af +
   * - 008
     - top
     - sign-off, timing and layout (part)
     - -7.9
     - -27.7
     - met
     - 0
     - 0
     - 160,985
     - 79b83af +
   * - 009
     - tile
     - sign-off PASS
     - +7.9
     - 0
     - +10.4
     - 0
     - 0
     - 19,133
     - 79b83af
   * - 009
     - both, flat
     - flat timing
     - -47.3
     - -919
     - -74.8
     - n/a
     - n/a
     - n/a
     - 9aa89cd
   * - 010
     - tile
     - sign-off PASS
     - +7.9
     - 0
     - +10.7
     - 0
     - 0
     - 19,133
     - 1cffa88
   * - 010
     - top
     - final, all outer loads, mean of all rows
     - -18.8
     - -503.9
     - n/a
     - 0
     - 0
     - n/a
     - cb57c1d +
   * - 010
     - top
     - detailed route stopped (copy, free rows)
     - -32.1 (GRT)
     - n/a
     - n/a
     - 0
     - 546
     - n/a
     - cb57c1d +
   * - 010
     - top
     - final, diagonal loads only, free rows
     - -2.2
     - -8.1
     - +3.6
     - 0
     - 0
     - 161,004
     - cb57c1d +
   * - 010
     - top
     - sign-off, timing group
     - -34.3
     - -152
     - -9.2
     - 0
     - 0
     - 161,004
     - cb57c1d +
   * - 010
     - top
     - ECO, BUFx6f wrap, free rows
     - -1.0
     - n/a
     - +13.6
     - 0
     - 0
     - n/a
     - cb57c1d +
   * - 010
     - top
     - ECO, BUFx6f wrap, mean of all rows
     - +5.2
     - 0
     - +15.1
     - 0
     - 0
     - 160,937
     - 82e588d
   * - 010
     - both, flat
     - flat timing
     - -9.0
     - -13.8
     - +0.4
     - n/a
     - n/a
     - n/a
     - 82e588d
   * - 011
     - top
     - whole sign-off, FAIL (8 checks)
     - -1.1
     - -1.1
     - +7.4
     - 0
     - 0
     - 196,972 (die)
     - 82e588d
   * - 011
     - top
     - route, M8 and M9 straps doubled (copy)
     - n/a
     - n/a
     - n/a
     - 0
     - 31, stopped
     - n/a
     - 81c2da5 +
   * - 011
     - tile
     - sign-off PASS (RTL of 81c2da5)
     - +7.9
     - 0
     - +10.7
     - 0
     - 0
     - 19,133
     - 1cffa88
   * - 011
     - top
     - whole sign-off, FAIL (structure, electrical, ir)
     - +53.9
     - 0
     - +9.4
     - 0
     - 0
     - 196,972 (die)
     - d14a4fb
   * - 011
     - both, flat
     - flat timing
     - +19.9
     - 0
     - -15.9
     - n/a
     - n/a
     - n/a
     - d14a4fb
   * - 012
     - top
     - route, new grid, 34 violations at the hub's corner
     - +37.1 (global route)
     - n/a
     - n/a
     - 0
     - 34, stopped
     - 160,942
     - 4764b99 +
   * - 014
     - top
     - final report in the open tools (copy of d14a4fb)
     - +53.9
     - 0
     - +9.4
     - n/a
     - n/a
     - n/a
     - d14a4fb
   * - 014
     - both, flat
     - flat timing on the sign-off's parasitics (copy)
     - n/a
     - n/a
     - +9.3
     - n/a
     - n/a
     - n/a
     - d14a4fb
   * - 015
     - top
     - ECO on a copy, 44 buffers, sign-off slack group
     - +53.9
     - 0
     - +15.0
     - n/a
     - 0
     - n/a
     - d14a4fb
   * - 016
     - tile
     - release run, sign-off PASS (release bars)
     - +7.9
     - 0
     - +10.7
     - 0
     - 0
     - 19,133
     - c224024
   * - 016
     - top
     - release run, sign-off FAIL (levels, record: started before the tile's report)
     - +35.1
     - 0
     - +14.9
     - 0
     - 0
     - 196,972 (die)
     - c224024
   * - 016
     - both, flat
     - flat timing, release layouts
     - +38.3
     - 0
     - +12.8
     - n/a
     - n/a
     - n/a
     - c224024
   * - 016
     - top
     - release sign-off after the tile's, PASS (release bars)
     - +35.1
     - 0
     - +14.9
     - 0
     - 0
     - 196,972 (die)
     - c224024
   * - 012
     - top
     - IR steps on the routed top with new grids (copies)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - d14a4fb +
   * - 012
     - top
     - place, hard blockages below the tile corners, DPL-0033
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12cfb02 +
   * - 012
     - top
     - route, soft blockages below the tile corners
     - +31.6 (global route)
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 983c57f +
   * - 016
     - top
     - release start, stopped at the GDS duplicates check (11 patches)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 2e251d3
   * - 016
     - both
     - hand-off views, Liberty check of the top FAIL (fast, typical)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - c224024
   * - 017
     - tile
     - whole sign-off, PASS (release bars)
     - +7.9
     - 0
     - +10.7
     - 0
     - 0
     - 19,133
     - a4a5a23
   * - 017
     - top
     - whole sign-off, PASS (release bars), after the tile's
     - +35.1
     - 0
     - +14.9
     - 0
     - 0
     - 196,972 (die)
     - a4a5a23
   * - 018
     - tile
     - mutant proofs, all four survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3f4f4d6 +
   * - 019
     - top (ECO)
     - functional ECO to GDS, flow's final report
     - +27.2
     - 0
     - +13.5
     - n/a
     - 0
     - 196,972 (die)
     - 93df671
   * - 020
     - tile
     - whole sign-off, PASS (release bars)
     - +7.9
     - 0
     - +10.7
     - 0
     - 0
     - 19,133
     - 98b446d
   * - 020
     - top
     - whole sign-off, PASS (release bars), 1.0's layout
     - +35.1
     - 0
     - +14.9
     - 0
     - 0
     - 196,972 (die)
     - 98b446d
   * - 020
     - top (ECO)
     - whole sign-off, 30 passed, record failed (no row)
     - +27.2
     - 0
     - +13.5
     - 0
     - 0
     - 196,972 (die)
     - 98b446d
   * - 021
     - tile
     - whole sign-off, PASS (release bars)
     - +7.9
     - 0
     - +10.7
     - 0
     - 0
     - 19,133
     - 6d108c7
   * - 021
     - top
     - whole sign-off, PASS (release bars), 1.0's layout
     - +35.1
     - 0
     - +14.9
     - 0
     - 0
     - 196,972 (die)
     - 6d108c7
   * - 021
     - top (ECO)
     - whole sign-off, PASS (release bars), release 1.1
     - +27.2
     - 0
     - +13.5
     - 0
     - 0
     - 196,972 (die)
     - 6d108c7
   * - 022
     - tile
     - development sign-off, PASS (spares)
     - +16.9
     - 0
     - +6.8
     - 0
     - 0
     - 19,133
     - 8091f6b
   * - 022
     - top
     - development sign-off, FAIL electrical (slew at clock_centre/A and one
       wrap pin), stopped before DRC and mutants
     - +31.0
     - 0
     - +15.0
     - 0
     - 0
     - 196,972 (die)
     - b6796c0
   * - 022
     - top
     - slack, electrical and clocks pass (spares)
     - +32.9
     - 0
     - +15.0
     - 0
     - 0
     - 196,972 (die)
     - 8091f6b
   * - 023
     - tile
     - whole sign-off, PASS (release bars), release 1.2
     - +16.9
     - 0
     - +6.8
     - 0
     - 0
     - 19,133
     - d73f1d2
   * - 023
     - top
     - whole sign-off, PASS (release bars), release 1.2
     - +32.9
     - 0
     - +15.0
     - 0
     - 0
     - 196,972 (die)
     - d73f1d2
   * - 024
     - top
     - crossings of release 1.2's top, narrowed waiver: FAIL (18 unlisted)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1df7459
   * - 024
     - top
     - to GDS with the mended hub; sign-off PASS in every check run
     - +46.6
     - 0
     - +15.0
     - 0
     - 0
     - 196,972 (die)
     - 28b7845
   * - 024
     - tile
     - whole sign-off with ``--record``, PASS, figures unchanged
     - +16.9
     - 0
     - +6.8
     - 0
     - 0
     - 19,133
     - 28b7845
   * - 025
     - top
     - bench, older-ID part of P14 on release 1.2's RTL: FAIL (deadlock)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 500b929
   * - 025
     - tile
     - whole sign-off, PASS (release bars), release 1.3
     - +16.9
     - 0
     - +6.8
     - 0
     - 0
     - 19,133
     - 500b929
   * - 025
     - top
     - whole sign-off, PASS (release bars), release 1.3
     - +46.6
     - 0
     - +15.0
     - 0
     - 0
     - 196,972 (die)
     - 500b929
