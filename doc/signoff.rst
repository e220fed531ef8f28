Ness-TF project checks
======================

Ness-TF is signed off level by level. The sign-off command judges the tile
``tf_tile`` on its own layout and the top ``ness_tf`` on the tile's Liberty
views, so it never times a path that runs through a tile's own logic and a
top wire together. Nor does it judge the targets that span both levels or the
bus plan, and it counts a surviving mutant without asking why it survives.
Scripts of the project cover these, each run by a make target from the
project root:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Target
     - Script
     - Result
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold of the whole die in both modes at the slow and fast
       corners, on the routed levels
   * - ``flat-timing-placed``
     - the same, after ``scripts/placed_parasitics.tcl``
     - the same on the placed levels, with estimated parasitics and ideal
       clocks
   * - ``check-targets``
     - ``scripts/check_targets.py``
     - the layout targets of the specification that sign-off does not judge
   * - ``bus-plan``
     - ``scripts/bus_plan.py``
     - the bus plan table, ready to paste into "Ness-TF plan, Bus plan"
   * - ``mutant-proofs``
     - ``formal/mutants/prove.sh``
     - equivalence proofs of the mutants that survive the benches, described
       in "Mutant equivalence proofs"
   * - ``check-spares``
     - ``scripts/spare_check.py``
     - the spare cells of each level's routed DEF: count of each kind
       against the plan, share of the cells and of their area, and the
       largest distance from a cell to a spare of each kind ("Ness-TF
       implementation, Spare cells")
   * - ``test-spares``
     - ``tests/spares/run.sh``
     - the spare check on small layouts, 3 that must pass and 17 that must
       fail

The targets are defined in ``scripts/checks.mk``, ``scripts/spares.mk`` and
``formal/mutants/mutants.mk``, which the root ``Makefile`` includes. Release
1.1's ECO was signed off with a configuration of its own, whose frozen
check compared its layout with release 1.0's; it is built from its own
commit (see "Ness-TF release notes"). None of them depends on a flow stage, so none starts
the flow: build the levels first. Each script prints its progress, exits 1
on a miss, and fails rather than passes when a file, a report section or a
figure that it needs is missing or cannot be read. A miss that stays open is
listed in ``signoff/pending`` under the script's name, for example
``flat_timing``, with its figure.

Flat timing
-----------

Run ``make flat-timing`` once both levels are routed. For each mode (``func``
and ``shift``) and corner (slow and fast) a session of the place and route
tool reads the corner's libraries, the final netlists of the tile and the top
(``6_final.v``), links the top, reads the top's ``6_final.spef`` and the
tile's once for each of the eight instances (``read_spef -path``), and reads
the top's constraints of that mode with the scan controls held as sign-off
holds them. The clocks are propagated, and the port budgets are taken from
the built tree as in sign-off. Note that the mean clock arrival then counts
the tiles' registers as well, while the top's sign-off counts only the top's
own, so a port path gets the same budget in both only when the tiles' and
the top's registers are clocked together. A run fails when a loaded net other than a tie
cell's has no parasitics.

Each run writes ``build/own/flat_timing/routed/MODE_CORNER.rpt`` and a file
of full paths beside it. The report holds lines of five kinds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Line
     - Content
   * - ``parasitics``, ``clocks``
     - extracted or estimated, propagated or ideal
   * - ``total``
     - WNS, TNS and worst slack of setup and of hold, in ps
   * - ``crossing``
     - the ten worst setup and hold paths through a tile pin
   * - ``worst``
     - the ten worst setup and hold paths anywhere, inside a tile or not
   * - ``bus``
     - the worst setup and hold path of each bus of the bus plan

A run passes when neither the setup nor the hold WNS is negative and every
bus has a timed path. The target fails when any of the four runs fails.

Until the levels are routed, use ``make flat-timing-placed``. It first writes
a netlist and estimated parasitics of each placed level (``3_place.def``)
into ``build/own/flat_timing/placed``, then runs the same four sessions with
ideal clocks. Every report then says ``parasitics estimated`` and
``clocks ideal``, and its slacks are estimates.

The buses are found as follows. The exchange links are told apart by tile
and edge, because the wrap joins the north pins of row 3 to the south pins of
row 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bus
     - Paths
   * - hit broadcast
     - from the broadcast stage registers (``near_*``, ``far_*``)
   * - queue credits
     - from the stations' credit registers and the hub's credit stage
   * - station to tile
     - through the ``hin_`` pins of every tile
   * - track chain
     - from the chain registers of every station and the hub's credit
       register
   * - tile to track chain
     - through the ``tout_`` pins of every tile
   * - configuration bus
     - from the master's bus registers and the stations' ``bus_out_`` and
       ``reply_out_`` registers, and through the ``cfg_`` pins
   * - partner exchange
     - through the ``xp_`` pins
   * - vertical exchange
     - through the ``xn_`` pins of rows 0 to 2 and the ``xs_`` pins of rows 1
       to 3
   * - diagonal exchange
     - through the ``xdn_`` pins of rows 0 to 2 and the ``xds_`` pins of rows
       1 to 3
   * - azimuth wrap
     - through the ``xn_`` and ``xdn_`` pins of row 3 and the ``xs_`` and
       ``xds_`` pins of row 0

Paths into a scan input are left out of a bus, since they belong to the
chains. Note that the SRAMs are timed by their abstract models at both
corners, so every SRAM path is an estimate.

Layout targets
--------------

``make check-targets`` reads the final DEF and netlist of each level with
the platform's LEF and the tile's abstract, and the sign-off's netlists and
parasitics of both levels for the clock figures
(``scripts/clock_tree.tcl``, one session a level and corner). The folders
can be pointed elsewhere with ``TILE_WORK``, ``TOP_WORK``, ``TILE_SIGNOFF``
and ``TOP_SIGNOFF``. It writes ``build/own/targets/targets.txt``, which
names every file that it read, and checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Rule
   * - tile utilization
     - cells, taps and macros over the core (the rows' outline), fill and
       decap cells left out, at least 54%, the target of 56% less the 2
       points that placement is held to. A higher figure costs no area.
   * - die aspect ratio
     - height over width of the top's die, 1.8 within 5%
   * - channels
     - four rows of two tiles at equal height, each channel between rows
       above 0 and at most 10 um
   * - one tile master
     - every block of the top is ``tf_tile``, eight instances, fixed, R0
       right of the spine and MY left of it
   * - tile abstract
     - the abstract has the size and the signal pins of the tile's layout
   * - SLVT share
     - SLVT cells (``_SL``) of the tile times the number of tiles, plus the
       top's own, over all standard cells but fill, decap and tap cells, at
       most 25%, by count and by area
   * - scan chains
     - every chain of both levels traced from its port, every scan flop on a
       chain, at most 3,000 flops a chain
   * - clock skew and insertion
     - figures without a target: skew and insertion of each level and flat,
       at the slow and fast corners, and of the link port registers; they
       fail only when they cannot be measured

The routing layers are not checked here. Sign-off's routing check holds the
tile to M6 and the top to M7, and ``make check-floorplan`` holds the placed
levels to them.

Bus plan
--------

``make bus-plan`` prints the bus plan as a list table in reStructuredText.
Run it after the latency bench (``scripts/run_latency_bench.sh``) and after
flat timing. Each column comes from the source below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Source
   * - width
     - registers or tile pins of one branch, row or direction, counted in
       the top's DEF
   * - layers
     - the routing layers of the bus's nets and of the nets behind its
       repeaters, in the routed top DEF
   * - stations
     - register stages on the shortest path from the bus's source to its
       sink in the top, the source included. The tile's own port register
       is not counted. The count is compared over every row or tile.
   * - repeaters
     - buffers and inverters on the bus's nets, in all, with the longest
       chain in series
   * - feed-throughs
     - tile outputs driven from a tile input through buffers alone, in the
       tile's DEF, among the bus's pins
   * - cycles
     - the latency bench's ``FIGURE`` lines
   * - worst routed slack
     - the worst ``bus`` lines of setup and of hold over all four flat
       timing runs, routed once both levels have a ``6_final.def`` and placed
       before

The latency bench prints the figures below. Each is a count of clk edges,
from the edge at which the first register of the path takes a word to the
edge at which the last one takes it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Path
   * - ``hit_latency_tileK``
     - hit path from the link input register to the hit buffer of tile K
   * - ``exchange_latency_S_R``
     - exchange link from tile S to tile R
   * - ``credit_latency_rowR``
     - queue credit from the link 0 credit register of station R to the
       credit count of the link 0 dispatcher
   * - ``track_latency_rowR``
     - track word from the output register of a tile in row R (tiles 0, 3,
       4 and 7) to its track link, with ready held high
   * - ``config_latency_rowR``
     - broadcast register write from the configuration master's bus
       request to the port register of both tiles of row R

A bus whose figures are absent is reported as missing and fails the script.

A cell reads "not measured" with its reason when the stage that it needs has
not run: "not routed yet" for the layers, "the latency bench has not run" for
the cycles, and "flat timing has not run" for the slack. While only the placed
flat timing exists, the slack cell gives its estimate after "not measured
(not routed yet)". A missing figure from a stage that has run fails the
script. So does a stale one, marked "stale" in its cell: cycles from a bench
log that is older than the RTL or the bench, or that does not end in
``BENCH PASS``, and slacks from flat timing that is older than the DEF of
either level. The table is printed in every case, so check the last line
before you paste it.
