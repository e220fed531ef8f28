Ness-TF design review
=====================

Before design work began, the plan was reviewed against the requirements
alone. The review worked concrete cases through it (ordinary operation, limits
and errors, reset and mode changes, and the area, track and timing budgets)
and kept only faults that it could show with a failing case. The plan was then
fixed, and "Ness-TF plan" and "Ness-TF interface" hold the fixes. The tables
below keep the result: one row for each fault, with its severity, its fix and
the test or run that covers it.

Bench runs are runs of the top-level testbench ``tb/ness_tf_tb.sv``, selected
with ``+test=NAME``. The protocol models are ``model/protocol/hit_switch.m``
and ``model/protocol/tile_pipeline.m``, run by ``make model``. The hit,
exchange, credit, track and configuration latencies are measured by
``tb/ness_tf_latency_tb.sv``, run by ``scripts/run_latency_bench.sh``. Flow
runs are recorded in ``runs/`` and are cited by run record number. Where no
run record covers part of a row, the row says so.

Review of the plan
------------------

O findings concern ordinary operation, L findings limits, errors and resets,
and B findings the area, track and timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A prompt track (IP near 0) gives equal responses in column 0 of both
       tiles of a pair. Each tile is the same mirrored master and sees its
       partner's cell at local column -1, so a tie rule in local terms gives
       two peaks, one on each track link, or none.
     - high
     - The tie rule is written in global azimuth and IP bins, and each tile
       takes its side from ``tile_id``.
     - ``+test=prompt_tracks``: symmetric prompt tracks at several azimuths,
       across the spine and across the wrap
   * - O2
     - Event 12 has no hits for a tile whose two banks hold events 10 and 11.
       Credits were spent on hits only, so EOE 12 reached the tile without a
       bank, and the hits of event 13 overwrote event 11.
     - high
     - The bank grant is the unit of credit, and an EOE uses a grant up, so
       an empty event also waits for a free bank.
     - ``hit_switch.m`` with empty events, ``+test=sparse_events``
   * - O3
     - The spine's M7 north of the hub needed 554 wires (a 55-bit hit stream
       for each of six tiles, credits, track chains, configuration) against
       468 tracks in a 30 um spine, before power straps and the clock trunk.
     - high
     - One broadcast bus per link with a tile mask, mergers at the row
       stations, 36-bit words after the time window, buses on M5 and M7, and
       a spine of at least 40 um, widened to 48.384 um in run record 008.
     - top placement and global route with no overflow (run record 008),
       bus plan in "Ness-TF plan, Bus plan" with the worst routed slack of
       each bus on the release layouts (run record 016)
   * - O4
     - A goal of 950 routed hits per 1,000 cycles allowed a stall of 54
       cycles per event, and freeing the accumulators only after peak
       finding put a stall of 9 to 30 cycles into every event.
     - medium
     - The peak finder works from its own copy of the responses. The goal is
       990 per 1,000 cycles in steady state.
     - ``+test=workload``, figure ``routed_hits_per_kcycle``
   * - O5
     - The latency table had three spine stations while the bus plan, the
       units and the clock plan had one per row, which put the hit-buffer
       write of row 3 in cycle 9.
     - medium
     - An exact register list, with the same registers on every tile's path.
     - ``tb/ness_tf_latency_tb.sv``: the hit latency to each of the eight
       tiles
   * - O6
     - The 256 read pins of a receptor SRAM lie in a 12.3 um segment, so a
       lane cannot sit next to its slice of the read data.
     - low
     - The read data are registered beside the pin segment and then sent to
       the lanes.
     - tile runs from placement to GDS (run records 003 and 007). No run
       record gives the tile's placed timing or its worst receptor read
       path. The tile's sign-off, which times every path, meets setup
       (run record 016).
   * - L1
     - A write started in the first ``hclk`` cycle after ``hresetn`` rose.
       A two-stage synchronizer still held the slave in reset, which
       answered OKAY with ``hreadyout`` high, so the write was lost. After
       ``rst_n`` fell, the hit-link ready signals stayed high for 2 to 3
       cycles.
     - high
     - ``hresetn`` is a timed ``hclk`` input and resets the slave
       synchronously. ``rst_n`` clears the hub's registers at the first
       ``clk`` edge after it falls.
     - ``+test=fabric_reset`` and ``+test=core_reset``: each reset alone in
       mid-traffic, ready checked from the first edge, an access in the
       first cycle after release
   * - L2
     - A core reset of 5 cycles: row 3 freed a bank and its grant reached
       the hub after the hub had left reset, so the hub held three grants for
       two banks. A reset pulse shorter than an ``hclk`` period could also be
       missed by the crossing, and a fabric reset could leave a stale
       acknowledge.
     - high
     - The core reset is stretched to at least 32 cycles and the tiles leave
       reset after the hub. The crossing is a four-phase handshake (case 3 of
       the later review).
     - ``+test=reset_pulses``: one-cycle pulses on ``rst_n`` and ``hresetn``
       during traffic and during an AHB transfer
   * - L3
     - Software cleared ``RUN`` and wrote a receptor 20 cycles later while a
       tile still held 4,096 cycles of work. The write either collided with
       the lanes' reads, or stalled the AHB bus for microseconds and mixed
       old and new receptors.
     - medium
     - A receptor access is accepted only while ``RUN`` is 0 and every tile
       reports idle, and ends with ERROR otherwise.
     - ``+test=receptor_access``: accesses while running and just after
       stopping
   * - L4
     - Link 1 lost EOE *k*. Pairing the EOE words by arrival misaligned every
       later event until a core reset, which also clears the configuration.
     - medium
     - Events are aligned on the event ID. The older event closes alone and
       flagged, and the next event is flagged too.
     - ``hit_switch.m`` with a lost EOE, ``+test=dropped_eoe``
   * - L5
     - A tile received 200 hits on link 0 and 100 on link 1 in one event.
       Which 44 were dropped depended on how the links interleaved, so its
       tracks could not be predicted.
     - medium
     - An overflowed tile sends no tracks for the event, and the EOE of its
       track link flags it.
     - ``+test=overflow``: more than 256 hits to one tile
   * - B1
     - With hit buffers at both corners of the spine edge, 33 um were left
       for about 1,360 ports, against about 1,130 M4 and M6 tracks.
     - high
     - The hit buffers stand in a column set back from the spine edge, and
       ``xp_`` is cut to 16 rows of 16 bits, spread along the edge at their
       rows.
     - tile floorplan and pin placement, routed with no overflow and no
       violation (run records 003 and 007). No run record gives a result
       of ``scripts/check_floorplan.tcl`` on the pin sides, which CI runs
       on the placed tile.
   * - B2
     - As O3, seen from the track budget: the spine's M7 at 118% of its
       tracks beside row 0.
     - high
     - As O3.
     - as O3 (run records 008 and 016)
   * - B3
     - Corners were relayed through the partner exchange. When the relaying
       tile finished 40 cycles before its south neighbour, its one transfer
       in flight left without the corner and the diagonal tile waited for
       ever. Waiting for the corner instead made the exchange take 44 cycles
       against the limit of 4.
     - high
     - Dedicated diagonal links (``xdn_``, ``xds_``) with their own
       handshake, and no relays.
     - ``tile_pipeline.m`` with tiles finishing far apart, the wrap ring
       included, and ``tb/ness_tf_latency_tb.sv``, which measures every
       exchange link

Later review of the plan
------------------------

A later review of the plan worked the event pipeline, the resets and the clock
plan through again, with the fixes above in place.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A copy of an event could be freed before its edges had been taken. A
       slow tile in row 2 holds up its neighbour, and the neighbour's other
       neighbour then overwrites the copy whose edges the slow tile still
       needs.
     - high
     - The copy of an event is freed only after the tile's own peak finder
       has finished it and all five outgoing transfers are acknowledged. The
       last hit of the next event waits for that.
     - ``tile_pipeline.m`` (with the second condition removed, the model
       finds the overwrite), ``+test=sparse_events``
     - fixed
   * - 2
     - An overflowed tile made its neighbours' tracks depend on the timing
       of the edge links.
     - medium
     - An overflowed tile sends zeros with the ``ovf`` bit on all five edge
       links. The neighbours use 0 for those cells and flag ``nbr_ovf`` on
       every track whose window touches them.
     - ``+test=overflow``
     - fixed
   * - 3
     - After a fabric reset the one-bit sequence tag of the crossing starts
       again, so an acknowledge of the access that the reset cut off could
       carry the tag of the next access, which then took the old result.
     - high
     - A four-phase handshake with a ``busy`` level replaces the tag. After a
       fabric reset the ``hclk`` side waits 4 ``hclk`` cycles and then until
       ``busy`` is low before it starts a request, and holds the AHB transfer
       in wait states.
     - ``+test=reset_pulses``
     - fixed
   * - 4
     - AHB allows ``hresetn`` to be asserted at any time. Arriving inside
       the setup window of the crossing's held registers while the core read
       them, it could clear some bits and not others, and the core then wrote
       a corrupted word.
     - high
     - The held address, data and direction registers have no reset, and
       ``hresetn`` clears only the request flop, so a write that is cut off
       is either complete or absent.
     - ``+test=fabric_reset`` and ``+test=reset_pulses``. The bench cannot
       place ``hresetn`` inside a setup window, so the structure and the
       sign-off's crossing check cover that part.
     - fixed
   * - 5
     - Clearing ``RUN`` in mid-event could stop one link before the EOE of
       the open event while the other link had passed it. The mergers then
       waited for the missing EOE, and the tiles never reached idle.
     - medium
     - Both links stop where the mergers wait for no EOE, by a record in the
       hub that pairs the EOE words as the mergers do ("Ness-TF interface,
       Run control"). A stop by a count of EOE words deadlocked after a lost
       EOE, and a stop by the links' last IDs after a surplus EOE with a
       repeated ID.
     - ``+test=receptor_access`` (``RUN`` cleared in mid-event),
       ``+test=surplus_eoe``, ``hit_switch.m``
     - fixed
   * - 6
     - With the balanced tree, the track outputs have 941 - 28 - 425 =
       488 ps from the clock pin, against about 510 ps of insertion,
       clock-to-Q and output buffer.
     - high
     - The link port registers stay on the balanced tree, and the port
       budgets count from the mean clock arrival at the block's registers,
       which the sign-off's port-skew check holds them to. The chip's tree
       balances the insertion that "Ness-TF integration notes, Port budgets
       and clock insertion" states for each corner (655.1 ps slow, 513.9 ps
       typical, 432.0 ps fast on the release layout). An early branch, tried
       at 190 to 320 ps against a balanced insertion of about 670 ps, left
       340 to 470 ps of skew into the link receivers' logic and failed setup
       and hold (run record 004).
     - the release run (run record 016): every port budget met at every
       corner in both modes, the track outputs with 124.7 ps to spare at the
       slow corner
     - fixed
