Ness-TF protocol models
=======================

Two parts of Ness-TF pass the ownership of a buffer by message. In the hit
switch, credits, bank grants and the EOE words of two links decide when a word
may move and when an event closes. In the tile's event pipeline, the hit-buffer
banks, the peak finder's copy and the five edge links of each tile decide when
a buffer may be used again. Each protocol has a Murphi model in
``model/protocol/``, checked with Rumur (v2025.02.02). The checker visits every
reachable state of a model at a small size and stops at the first state that
breaks a check, with the trace that leads to it.

You run both models and every mutant with ``make model``, which calls
``scripts/run_models.sh``. It builds each checker in ``build/model/``, prints
one line for each model and each mutant as it finishes, and exits 0 only when
every model passes and every mutant fails with the message it expects. A full
run takes about nine minutes on four threads. It is not part of CI.

Hit switch model
----------------

``hit_switch.m`` holds the two hit links with their sources, the hub's input
and dispatch with one credit counter for each queue, the hub's EOE pairing
record, the merger of each tile with its two queues, and each tile's two
banks with their grants. The hub gives each hit word a free tile mask, so any
routing is covered. Every move is atomic and may happen in any order, which
covers every latency of the stations, of the pairing record and of the grant
pulses.

A source may make one fault in a run. It may lose an EOE, so that its ID
never appears on that link, or it may send a wrong EOE, whose ID repeats the
last ID that the source sent or is one or two older. A wrong EOE does not move
the source on to its next event, so it is a surplus EOE, either between two
events or inside one.

While ``RUN`` is 1 both links accept words. Software may clear ``RUN`` in any
state, and the links then follow the stop rule of "Ness-TF interface, Run
control". For each link, the hub records the IDs of the EOE words that it has
accepted and not yet paired. It pairs the two oldest IDs as every merger does:
equal IDs are used together, and otherwise the older ID is used alone and the
other stays. The pairing is a move of its own and may come at any time after
the EOE is accepted. Only a core reset clears the record, because it mirrors
the mergers. After ``RUN`` is cleared, a link accepts words while it is inside
an event, or while the other link holds an unpaired EOE and it holds none,
because the mergers then wait for its EOE. Otherwise it holds ready low.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Fails when
   * - bank overwritten by a hit, or by an EOE
     - a word reaches a bank that is full
   * - hit arrives after the EOE of its event
     - a hit of event *k* reaches the tile after EOE *k*
   * - more hits than a bank holds
     - the tile gets more hits than the cap
   * - EOE missing or repeated
     - the tile does not see IDs 1, 2, 3 and so on, with the ID of a wrong EOE
       once, right after the ID that its source sent before it
   * - links not realigned within two events
     - the misaligned flag is on an event other than the lost ID and the one
       after it, or the wrong EOE and the event after it, or is missing from
       one of them
   * - overflow flag without a full event
     - an EOE carries the overflow flag while the bank does not hold the cap
   * - credit beyond the queue depth
     - a queue returns more credits than it has entries
   * - word for a full queue
     - the dispatcher launches into a full queue
   * - pairing record overflows
     - a link accepts an EOE while its record holds four unpaired IDs
   * - queue credits balance (invariant)
     - credits and queue entries do not add up to the depth
   * - bank grants balance (invariant)
     - grants and full banks do not add up to two
   * - every accepted event reaches every tile (invariant)
     - the array is idle and a tile's last ID in order differs from a link's
       last EOE ID
   * - link keeps accepting words after RUN is cleared
     - a link is still ready after its source has sent one event beyond
       those allowed while ``RUN`` is 1
   * - deadlock
     - no rule is enabled and the array is not idle

===================================  ======  ==========
Size                                 Model   Design
===================================  ======  ==========
tiles                                2       8
banks per tile                       2       2
merger queue depth, each link        1       5
hits per tile and event (cap)        2       256
hit words per link and event         2       any
events sent while ``RUN`` is 1       3       any
EOE faults per run, lost or wrong    1       any
wrong EOE, IDs below the last sent   0 to 2  any
unpaired IDs in the record, a link   4       8
event ID compared modulo             8       2\ :sup:`32`
===================================  ======  ==========

Its writer had to decide the following:

* A fault is modelled at the source. A lost EOE skips one ID on one link, and
  a wrong EOE adds an EOE word with an old ID. With one fault per run, the
  model shows realignment after a single fault, not after two in a row, and
  it has no EOE whose ID is too new.
* A wrong EOE closes alone in every tile right after the event that its
  source sent before it, because the other link's next EOE is newer. The
  tile checks expect its ID there, flagged misaligned together with the event
  after it, and IDs 1, 2, 3 and so on around it. The order checks therefore
  stay on in a run with a wrong EOE. Hits of the other link's next event can
  close with the wrong EOE, and the hit check allows that, because it compares
  with the last ID in order.
* Hit words carry the number of their event for the checks alone. The design
  has no such field.
* The engine frees a bank in one step, because the switch sees only the
  grant.
* The pairing may lag the links by any number of moves. A link's record then
  holds at most four IDs, its three events and a wrong EOE, which the model
  asserts. With room for three, it overflows in 15 steps
  (``record_one_short``).
* While ``RUN`` is 1 a source sends at most three events, and after it is
  cleared at most one more. A link that is still ready after that is an
  error. A link needs that one event when the other link has lost the EOE of
  event 3 and sends event 4 next. A wrong EOE needs no further event, because
  it does not move its source on. The first version of the model allowed two
  more events. The state count is the same with either limit, so no state
  used the second, and with one the ``stop_on_equal_ids`` mutant fails in
  less than two minutes instead of running past the time limit.
* The idle array has a rule that leaves it as it is, so only a state with no
  enabled rule is taken as a deadlock.

The model leaves out the time and tile windows, the hit data, the track
output, register access, an EOE whose ID is too new, and setting ``RUN`` a
second time. It therefore cannot show that setting ``RUN`` keeps the record,
and ``record_cleared_with_run`` clears the record when ``RUN`` is cleared
instead. In the design, ready is registered and sees the record a cycle
late, and the model reads the record in the same move. The design's record
has no flow control of its own: its 8 entries a link hold every EOE word
that can be unpaired, since each is still in the dispatcher (3 words) or
holds a credit of every merger queue (5). The model, whose record holds 4,
does not check that figure.

The idle state asks for empty records, but no state of the model depends on
that. A state with unpaired IDs on both links still has the pairing to do,
and one with IDs on one link only has the other link ready. A model without
that term passes with the same 53,630,676 states.

To keep the run near six minutes, the merger queues hold one word. With a cap
of one hit and one hit word per link, a depth of 2 passes in 18.3 million
states and two minutes, but that size is not in ``make model``. Before sources
could send a wrong EOE, a depth of 2 with two hit words per link passed 39
million states in five minutes without finishing.

Tile pipeline model
-------------------

``tile_pipeline.m`` follows the event pipeline of "Ness-TF plan, Tile event
pipeline" and the edge handshake of "Ness-TF interface, Tile edge exchange"
cycle by cycle. One rule is one clock cycle of the whole ring. In that cycle
every tile reads the registers as they were at the clock edge and writes its
own next values. In each tile the steps are these:

1. The hub launches the next event to every merger queue once every queue is
   empty, and each merger closes its queued event into a free bank.
2. The engine takes the oldest closed bank. An event with hits frees its bank
   when its last hit is fetched, which can be before the copy is free. An
   empty event keeps its bank until its dummy pass starts.
3. The last pass (or the dummy pass) starts only into a free copy, and takes
   one cycle.
4. Once the copy is complete, the tile sends its edges on all five links with
   a valid pulse. Each neighbour takes the edge into its receive register in
   the next cycle.
5. The peak finder starts when all five receive registers are full. When it
   finishes, it releases them and sends the five ack pulses, which the
   senders see in the next cycle.
6. The copy is freed when the tile's own peak finder has finished and every
   one of its five transfers has been acknowledged.

Tiles finish far apart because two lengths are free. In every cycle the rule
takes a choice of one engine bit and one finder bit for each tile. The engine
bit decides whether a new event has hits for the tile, and then whether the
hits before the last end in this cycle. The finder bit ends the search. Only
the bits of stages that are open in that cycle may be set, so no two choices
give the same cycle.

The ring is 2 rows by 2 sides, with the wrap. Tile *t* is 2 x row + side, as
in ``tile_id``. The north and south links of a tile both go to the other row
on the same side, and both diagonals go to the other row across the spine, so
each tile keeps its five links and exchanges with the other three tiles. This
is the smallest ring in which all five links exist and transfers collide.

The small ring is enough for these checks because each check concerns one
tile and its own links. A neighbour affects a tile only through the pulses of
their link, and with one transfer in flight the link has only a few states.
Since the lengths are free, the ring gives every timing of a tile against
each of its neighbours. What it cannot give is a neighbour that waits for a
third tile two rows away, because here every tile neighbours every other.
Seen from the link, such a neighbour looks the same as one whose search is
slow, and the ring does give that.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Fails when
   * - copy overwritten before its own peak finder finished
     - a pass starts into the copy while the tile's own search of the
       copy's event is unfinished
   * - copy overwritten before a receiver finished with it
     - a pass starts into the copy while one of the five neighbours has not
       finished that event
   * - receive register holds two events
     - a valid pulse arrives at a full receive register
   * - peak finder reads an edge of another event
     - a search starts with a receive register that is empty or holds another
       event
   * - edge sent before the ack of the previous event
     - a tile sends on a link whose last transfer is unacknowledged
   * - copy complete while the peak finder is busy
     - the copy completes while the finder still works
   * - events finish out of order
     - a search finishes an event other than the next
   * - neighbours stay within one event (invariant)
     - a tile has finished two events more than a neighbour
   * - deadlock
     - every choice of the cycle leaves the state as it is, before every event
       has finished
   * - every event finishes in every tile (liveness)
     - from some state, no path leads to the end of the run

===============================  ============  ===============================
Size                             Model         Design
===============================  ============  ===============================
tiles                            2 x 2         4 x 2
events in a run                  6             any
merger queue                     one event     5 words per link
last pass                        1 cycle       8 slots and the lane pipeline
edge flight and ack flight       1 cycle each  1 cycle each
accumulation and search          free          set by hits and peaks
===============================  ============  ===============================

Six events let a tile hold an event in each of its five places (queue, two
banks, the fetched last hit and the copy) and still have one more that the
hub must hold back for every tile.

Its writer had to decide the following:

* The tile sends its edges when the copy is complete, without looking at the
  acks, as the tile RTL does. The model asserts the send rule instead of
  enforcing it. It never fails, because a copy can only complete after every
  ack of the previous event has arrived. The rule "never send event *k* + 1
  before the ack of event *k*" is therefore carried by the copy rule alone.
* The copy checks look at the neighbours' progress and not at the acks, so a
  tile that acknowledges too early also fails them.
* The hub sends at full rate. A slower source delays every tile alike, and
  the tile lengths are free anyway.
* When every tile has finished every event, the run starts again. The end of
  a run is then not taken for a deadlock, and the liveness check has a goal.
* The mask of open stages is kept in the state, so that the guard of the
  clock rule is one comparison. It follows from the rest of the state and
  adds no states.

The model leaves out hit contents and responses, the ``ovf`` bit (an
overflowed tile uses the same handshake), the output queue and track chains
(a stalled output only makes a search longer), reset and configuration.
It starts the last pass and marks the copy busy in the same cycle. Where the
copy shows busy some cycles after the start, as in the RTL, the next start
must be held off until it does, and the model does not check that. To keep it
under five minutes, the ring has two rows and the last pass one cycle. A ring
of three rows by two sides with three events passed 1.2 million states in five
minutes without finishing, even without the liveness check.

Results
-------

Figures are for four threads on the development machine while other jobs
ran, so expect the times to vary by a third.

==============  ==========  ===========  ======  ======
Model           States      Rules fired  Time    Memory
==============  ==========  ===========  ======  ======
hit_switch      53,630,676  317,867,928  373 s   3.0 GB
tile_pipeline   109,198     772,252      54 s    11 MB
==============  ==========  ===========  ======  ======

Of the pipeline's 54 s, the liveness check takes about 44 s. Without it the
same states take 10 s.

Mutants
-------

Each patch in ``model/protocol/mutants/`` removes one rule of the design. Its
first lines say what it changes, and its ``Expect:`` line holds the message
with which the model must fail. The script applies it to a copy of the
model and runs the checker on one thread, which gives the shortest trace and
the same one on every run. A step is one rule of the hit switch or one cycle
of the pipeline. Each trace is restated as a bench case in "Protocol bench
cases".

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 6 10 6

   * - Mutant
     - Rule removed
     - Fails with
     - Steps
     - States
     - Time
   * - decided_stop_count
     - stop by the pairing record (a count of EOE words instead)
     - deadlock
     - 11
     - 199,527
     - 3 s
   * - stop_by_last_ids
     - stop by the pairing record (by last EOE IDs instead)
     - deadlock
     - 12
     - 296,317
     - 5 s
   * - stop_on_equal_ids
     - a link with no unpaired EOE runs on only while the other link holds
       one
     - link keeps accepting words after RUN is cleared
     - 21
     - 5,097,629
     - 99 s
   * - ready_ignores_own_record
     - a link that holds an unpaired EOE stops
     - link keeps accepting words after RUN is cleared
     - 17
     - 1,446,460
     - 25 s
   * - record_cleared_with_run
     - the record is kept when ``RUN`` changes
     - deadlock
     - 3
     - 1,101
     - < 1 s
   * - record_pairs_newer
     - the record uses the older of two IDs alone
     - deadlock
     - 12
     - 300,628
     - 5 s
   * - record_one_short
     - the record holds four IDs for each link
     - pairing record overflows
     - 15
     - 652,148
     - 9 s
   * - eoe_keeps_grant
     - the EOE uses up the grant
     - bank grants balance
     - 5
     - 3,228
     - < 1 s
   * - hit_ignores_grant
     - hits pass only with a grant
     - bank overwritten by a hit
     - 13
     - 300,018
     - 5 s
   * - launch_without_credit
     - every queue in the mask has room (tile 0's alone instead)
     - word for a full queue
     - 4
     - 662
     - < 1 s
   * - newer_closes_first
     - the older ID closes first
     - EOE missing or repeated
     - 6
     - 8,261
     - < 1 s
   * - next_event_aligned
     - the next event is flagged misaligned too
     - links not realigned within two events
     - 10
     - 88,260
     - 1 s
   * - overflow_kept
     - the overflow flag clears at the EOE
     - overflow flag without a full event
     - 19
     - 2,131,976
     - 38 s
   * - copy_waits_for_acks
     - the copy waits for the five acks
     - copy overwritten before a receiver finished with it
     - 10
     - 27,177
     - 4 s
   * - last_hit_waits_for_copy
     - the last pass waits for a free copy
     - copy overwritten before its own peak finder finished
     - 6
     - 725
     - < 1 s
   * - ack_before_search
     - the ack waits for the receiver's search
     - copy overwritten before a receiver finished with it
     - 10
     - 37,641
     - 7 s
   * - valid_level
     - valid is a one-cycle pulse
     - receive register holds two events
     - 7
     - 4,805
     - < 1 s
   * - search_without_diagonals
     - the search waits for all five edges
     - peak finder reads an edge of another event
     - 7
     - 4,886
     - < 1 s
   * - ack_after_copy_free
     - the ack follows the search (sent when the own copy is freed instead)
     - deadlock
     - 8
     - 10,456
     - 2 s

In the hit switch, the checks for a hit after the EOE of its event, for more
hits than a bank holds, for an EOE into a full bank and for a credit beyond
the queue depth, the queue credits invariant and the invariant that every
accepted event reaches every tile have no mutant.

The send check, the busy-finder check, the order check and the
within-one-event invariant of the pipeline have no mutant of their own. They
can only fail after a copy check has failed, so every mutant tried that
reaches them is stopped by a copy check first. The liveness check has none
either, because every change tried that keeps an event from finishing also
leaves every cycle unchanged, which the deadlock check finds first. With
deadlock detection off, a model in which one peak finder never finishes its
third event fails the liveness check.

Counterexamples
---------------

Stop by a count of EOE words
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This is the first fault that the models found in the decisions. The first stop
rule computed a stop count from the EOE words that each link had accepted and
let each link run to that count. The hit switch model deadlocked in six steps:

1. Link 0 accepts EOE 1.
2. The source of link 1 loses EOE 1.
3. Link 1 accepts EOE 2.
4. Both words reach the mergers. Each merger closes event 1 alone, flagged
   misaligned, and keeps link 1's EOE 2 at the head of its queue.
5. Software clears ``RUN``. Each link has accepted one EOE and neither is
   inside an event, so the stop count is 1 and both links lower ready.
6. Every merger waits for link 0's EOE 2, which link 0 will never accept.
   Once the engines have freed their banks, nothing more can happen.

The cause is that after a lost EOE the same count means different events on
the two links. The rule that replaced it stopped both links at one event ID,
which the next trace shows to be wrong as well. With the pairing record, the
hub pairs link 0's EOE 1 alone and keeps link 1's EOE 2, so link 0 keeps ready
high, takes event 2, and both links end on ID 2. The trace has eleven steps as
printed, because each word also needs its launch, the record its pairing and
each bank its release. ``decided_stop_count`` keeps this rule.

Stop by last EOE IDs
^^^^^^^^^^^^^^^^^^^^

The second stop rule let a link that was between events run on while its last
EOE ID was older than the other link's, or while the other link had taken an
EOE since ``RUN`` was set and it had not. It passed the model while a source
could only lose an EOE. A surplus EOE with a repeated ID deadlocked the
design, and once a source could send a wrong EOE the model deadlocked too, in
five steps:

1. Both links accept EOE 1.
2. The source of link 0 sends a second EOE with ID 1, and link 0 accepts it.
3. Each merger closes event 1 with the two EOE 1 words and keeps link 0's
   second EOE 1 at the head of its queue.
4. Software clears ``RUN``. Neither link is inside an event, and both last IDs
   are 1, so neither is older and both links lower ready.
5. Every merger waits for link 1's next EOE, which link 1 will never accept.
   Once the engines have freed their banks, nothing more can happen.

The cause is that equal last IDs do not show that the mergers have used every
EOE. A surplus EOE stays at the head of its queue until the other link sends
its next EOE. The fix is the pairing record (see "Ness-TF interface, Run
control"). In the trace above, the hub pairs the two EOE 1 words and still
holds link 0's second EOE 1, so link 1 keeps ready high and takes event 2.
Each merger closes the surplus EOE 1 alone, flagged misaligned. The record
pairs it alone too, which leaves link 1's EOE 2 unpaired, so link 0 takes
event 2. Event 2 closes, also flagged, and both links end on ID 2. The trace
has twelve steps as printed, because each word also needs its launch, the
record its pairing and each bank its release. ``stop_by_last_ids`` keeps this
rule.
With an older ID in place of the repeated one, the shortest trace also ends
in a deadlock, after 13 steps.

Copy freed without the acks
^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the second condition of the copy rule removed, the pipeline model fails
in ten cycles. Every event in the trace is empty for every tile.

=====  ==================================================================
Cycle  State at the end of the cycle
=====  ==================================================================
1      event 1 is launched to every merger queue
2      every tile closes event 1 into a bank
3      every engine takes event 1, and its dummy pass waits for the copy
4      every dummy pass starts, and event 2 is closed into the other bank
5      every copy holds event 1, and every tile sends its five edges
6      every receive register holds event 1, and event 3 is closed
7      every peak finder starts event 1
8      tile 0 finishes its search and acknowledges, and tiles 1 to 3 still
       search
9      tile 0 frees its copy, with its edges to tiles 1, 2 and 3 not yet
       acknowledged
10     tile 0 starts the dummy pass of event 2 into its copy while its
       neighbours still need event 1
=====  ==================================================================

In the design, tile 0 would then send the edges of event 2 into receive
registers that its neighbours' searches of event 1 still read. With the rule,
tile 0 waits until tiles 1 to 3 have finished. Note that the shortest case
needs only a receiver whose search ends later than the sender's, by more than
the time the sender takes to write its next event into the copy. The chain
described in "Ness-TF design review" (a slow tile holds up its neighbour,
whose other neighbour then overwrites its copy) is a longer case of the same
fault. It needs a tile two rows away from the slow one, which the 2 x 2 ring
does not have.

Other traces
^^^^^^^^^^^^

The other mutants fail as follows. Each removes a rule that the design
already has, so these traces find no fault. They show that each check can
fail.

* ``eoe_keeps_grant``: both links send EOE 1 and the first merger closes the
  event, which leaves its grant count at two with one bank full.
* ``hit_ignores_grant``: a lost EOE splits event 1, so tile 0's banks hold
  events 1 and 2, and a hit of event 3 then enters a full bank.
* ``launch_without_credit``: two hits for tile 1 alone are launched back to
  back, and the second meets the queue that the first still fills.
* ``newer_closes_first``: after a lost EOE 1 on link 1, the merger closes
  event 2 first.
* ``next_event_aligned``: after a lost EOE 1, event 2 reaches the tiles
  without the misaligned flag.
* ``overflow_kept``: three hits of event 1 for tile 0 overflow its cap of two,
  and event 2 then closes flagged with fewer hits.
* ``stop_on_equal_ids``: both links send events 1 to 3 and the record pairs
  every EOE. ``RUN`` is cleared with both links on the same ID, and link 0
  stays ready until its source has no event left.
* ``ready_ignores_own_record``: link 0 sends events 1 to 3 and link 1 events
  1 and 2 before the record pairs any of them. Once ``RUN`` is cleared, link
  0 stays ready because link 1 holds unpaired IDs, although it holds more
  itself.
* ``record_cleared_with_run``: link 0 accepts EOE 1 and ``RUN`` is cleared at
  once. The hub forgets EOE 1, so link 1 is never let in, and every merger
  waits for its EOE 1.
* ``record_pairs_newer``: link 1 loses EOE 1 and then sends EOE 2 and a hit.
  Each merger closes event 1 alone and waits for link 0's EOE 2, but the
  record drops link 1's EOE 2 and keeps link 0's EOE 1, so link 0 stays
  stopped.
* ``record_one_short``: link 0 accepts EOE 1 and 2, a wrong EOE 2 and EOE 3
  before the record pairs any of them.
* ``last_hit_waits_for_copy``: the dummy pass of event 2 starts while every
  peak finder waits for the edges of event 1.
* ``ack_before_search``: as for the copy rule above, with the acks sent when
  the edges arrive. Tile 0 frees its copy after its own search and writes
  event 2 while tiles 1 to 3 still search.
* ``valid_level``: the valid stays high until the ack, and each receiver
  takes event 1 a second time.
* ``search_without_diagonals``: tile 0 has hits in event 1 and is slow. Tile
  3, whose diagonals come from tile 0, starts its search with those two
  registers empty.
* ``ack_after_copy_free``: every tile finishes event 1 and waits for the
  acks of the others, which each sends only after its own copy is free.
