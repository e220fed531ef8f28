Ness-TF hand-off views
======================

Ness-TF goes to chip integration as the hard block ``ness_tf``, which holds
eight placements of the hardened tile ``tf_tile`` around a spine (see "Ness-TF
integration notes"). You receive the views of both levels: those of
``ness_tf`` to place and time the block in your chip, and those of
``tf_tile`` to time paths through both levels. One make target writes them
from the routed layouts. None of them is kept in the repository.

From release 1.2 on, ``make handoff`` writes the views of both levels as
the head builds them, and the table of both levels' spare cells. On the
development layouts of release 1.2 (run record 022), which the release run
rebuilt byte for byte, every check of `Checks`_ passed, the top's Liberty
views within 1.06 ps of the routed block at every corner and the tile's
within 0.48 ps (``make handoff-views NUM_CORES=3``, 5 minutes 40 seconds).
In release 1.3's release run (run record 025) the same command passed
every check in 2 minutes 43 seconds, the top's views within 0.97 ps and
the tile's within 0.48 ps.
Release 1.1's views, from the layout of its functional ECO, are written at
its own commit, 6d108c7.

The other figures in this guide come from release 1.0, whose release run of
commit c224024 (run record 016) wrote its views by ``make handoff-views
NUM_CORES=2`` in a clean clone. That run's tile is byte for byte the tile of commit
d14a4fb. A few figures were measured on the layouts of d14a4fb only, and
they are marked as such.

Writing the views
-----------------

From the project's root, run::

    make handoff NUM_CORES=2

This first brings the final layouts up to date (the stages ``gds-tile``,
``views-tile`` and ``gds-top``), which can start long layout runs, and then
runs ``make handoff-views``. To write the views of layouts that are already
built, without any flow stage, run ``make handoff-views`` alone. It reads the
layouts under ``$(BUILD)``, which must be a relative path inside the project.
A folder of kept layouts can be given through a link, for example::

    make handoff-views BUILD=build/kept NUM_CORES=2

where ``build/kept`` holds ``tf_tile`` and ``ness_tf`` as the flow leaves
them, the tile's ``views`` folder included. ``make handoff-check`` runs the checks of `Checks`_ again on views that
are already written.

Every step is a session of its own with ``NUM_CORES`` threads, and each
prints one line as it starts. Its log, and the checks' reports, are kept in
``$(BUILD)/handoff/work/LEVEL/``. A session that fails prints the end of
its log and stops the target. The checks run to the end and fail the target
if any of them failed. On the release layout, ``make handoff-views`` took
6 minutes 50 seconds with ``NUM_CORES=2``, checks included. It wrote every
view and then ended with an error, because the top's timing view check
failed (see `Open items`_).

Files
-----

The views are written to ``$(BUILD)/handoff/tf_tile/`` and
``$(BUILD)/handoff/ness_tf/``. Below, LEVEL stands for ``tf_tile`` or
``ness_tf``, CORNER for ``slow``, ``fast`` or ``typical``, and MODE for
``func`` or ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Content
     - Written by
   * - ``LEVEL.gds``
     - layout; the top's holds the tile's layout as well
     - a copy of the flow's ``6_final.gds``
   * - ``LEVEL.lef``
     - abstract with the pins and an obstruction over every layer that the
       block uses
     - ``write_abstract_lef -bloat_occupied_layers``, in the slow corner's
       session
   * - ``LEVEL_CORNER.lib``
     - timing model, one cell named LEVEL in the library LEVEL_CORNER
     - ``write_timing_model``, in a session for each corner
   * - ``LEVEL.v``
     - routed gate netlist
     - a copy of the flow's ``6_final.v``
   * - ``LEVEL_CORNER.spef``
     - parasitics of the routed wires
     - ``extract_parasitics`` and ``write_spef`` of the open extractor
   * - ``LEVEL_MODE.sdc``
     - constraints of the mode, with numbers in place of the sign-off's
       helper
     - ``write_sdc`` and ``flow/scripts/handoff_sdc.tcl``
   * - ``spares.csv``, beside the two folders
     - every spare cell of both levels: level, instance, kind, cell and the
       centre in um from the level's origin (from release 1.2)
     - ``scripts/spare_check.py`` (``make spare-table``), from each level's
       ``6_final.def``

The scripts are ``flow/handoff.mk`` and, in ``flow/scripts``,
``extract_routed.tcl``, ``handoff_views.tcl`` and ``handoff_sdc.tcl``. On
the release layout the tile's files take 305 MB and the top's 535 MB, most
of it the layouts and the parasitics.

Corners
-------

Every corner is read with the ASAP7 NLDM libraries of all three threshold
flavours (LVT, RVT and SLVT) at its process point.

=========  ================  ====================================
Corner     Standard cells    Parasitics
=========  ================  ====================================
slow       SS                nominal, from the platform's rules
fast       FF                nominal, from the platform's rules
typical    TT                nominal, from the platform's rules
=========  ================  ====================================

The tile's SRAM macros have a typical view only, which is read at every
corner. The tile's constraints derate them by 10% where every other cell gets
5%. The top's sessions read the tile's Liberty views from
``$(BUILD)/tf_tile/views``, the same files that the top's sign-off reads.

Timing views
------------

Each corner's model is written in a session that loads that corner alone.
With several corners loaded, the fast view would get the slow corner's
clock-to-output delays and hide hold misses at the top.

The model is written from the functional constraints,
``constraints/LEVEL/func.sdc``, read on the built clock tree with the
extracted parasitics, with two changes:

* Every ``set_driving_cell`` is left out, since a driver on the clock port
  would be counted into every arc.
* The scan controls stay free, as in the flow's own views, so that the scan
  paths keep their arcs.

Every arc includes the block's clock insertion, so you time the block from
its clock pin. Each timing group is written twice, once with ``sdf_cond :
"1'b1"`` for the early delays and once without it for the late ones. No
derate is folded into the arcs. Your derates apply to the block as to any
cell, and the check below times the model under the block's own derates of
0.95 and 1.05.

Note these limits of the models:

* The tool leaves exceptions with ``-to`` or ``-through`` out of a model
  (warning LPN-0006, at the top). On d14a4fb the check below found no judged
  port whose timing this changes. On the release layout the check fails at
  ``trk0_ready`` (see `Open items`_), for another cause, given below.
* The tool leaves out an arc from one output of a cell to another, such as
  a full adder's CON to SN. A port path through such an arc reads shorter in
  the view than in the block. This is the cause of the miss at
  ``trk0_ready``.
* No arc can hold a bound that ignores the clock trees
  (``set_max_delay -ignore_clock_latency``). The top bounds ``rst_n`` to 941
  ps in this way, and its view lets ``rst_n`` arrive later than that bound
  by about the clock arrival at the registers that take it. On the release
  layout the check below reports it 65.09 ps later at the slow corner, 49.08
  ps at typical and 40.13 ps at fast. Time ``rst_n`` against the bound of
  the constraints, not against the view.
* The scan controls have arcs with the flow's budget of ten cycles. At the
  top their bounds into ``hclk`` ignore the clock trees as well, and the
  view lets them arrive later by much the same amounts as ``rst_n`` (see the
  ports not judged under `Checks`_). Sign-off holds them by case analysis in
  both modes, and so should you.

The tile's hand-off views are written from the parasitics below, while the
tile's views in ``$(BUILD)/tf_tile/views``, which the top was built and
signed off with, come from the place and route tool's own extraction. On
d14a4fb, whose tile the release run repeats, their arcs at the slow corner
at the smallest slew and load differ by up to 6.3 ps (5.1 ps on
clock-to-output), and by 31 ps on the setup of ``scan_en``. The release
run's files were not compared in this way.

Parasitics
----------

The parasitics are extracted from the routed DEF with the platform's LEF
files (at the top also the tile's abstract) and its extraction rules,
``rcx_patterns.rules``, by the open extractor that sign-off runs. The cut
layers get the platform's via resistances from ``setRC.tcl``. ASAP7 has one
rules file, so the slow, fast and typical SPEF files hold the same nominal
extraction, written three times. Sign-off defines its corners the same way
for ASAP7 (slow with maximum RC and fast with minimum RC only where a kit has
such rules).

The place and route tool's own extraction, with the same rules, was not used.
It was compared with sign-off's on d14a4fb only. There it gave the tile 8.6%
more capacitance than sign-off's, and at the top it put the mean clock
arrival at the registers 26 ps earlier at the slow corner (617.8 against
644.0 ps). The top's hand-off SPEF of d14a4fb equals the one that sign-off
extracted, apart from its header.

Constraints
-----------

``LEVEL_MODE.sdc`` holds the constraints of ``constraints/LEVEL/MODE.sdc`` as
sign-off reads them, on the routed block:

* the clocks, their uncertainties, the derates and the exceptions,
* the scan controls held by case analysis (0 in ``func``, 1 in ``shift``),
* the driver of every input (BUFx4_ASAP7_75t_R) and the load of every output
  (10 fF at the tile, 5 fF at the top).

The parts that only the flow reads, which leave the scan controls free, are
not in it. The file is written by ``write_sdc``, so it names every port and
library cell and has no comments of its own. The reasons for the clocks and
exceptions stand in ``constraints/``.

The file sources nothing. In ``constraints/`` every port budget counts from
the mean clock arrival at the block's registers, through the sign-off's helper
``at_mean_arrival``, which names a reference register at each corner. In the
hand-off file every port delay counts from the clock edge at the clock port
instead, and holds the clock arrival at that register as a number:

===============  ======================================================
Delay            In the hand-off file
===============  ======================================================
input ``-max``   budget plus the late arrival at the slow corner
input ``-min``   budget plus the early arrival at the fast corner
output ``-max``  budget less the early arrival at the slow corner
output ``-min``  budget less the late arrival at the fast corner
===============  ======================================================

For example, the top's hit inputs have ``set_input_delay {*}$core -max 375``
in ``constraints/ness_tf/func.sdc`` and ``set_input_delay 1070.62 ...
-max`` in ``ness_tf_func.sdc``. The head of each file lists its reference
registers and their arrivals. Those of the release layout, in ps, are the
same in both modes:

.. list-table::
   :header-rows: 1
   :widths: 11 9 8 52 10 10

   * - Level
     - Corner
     - Clock
     - Reference register clock pin
     - Early
     - Late
   * - tf_tile
     - slow
     - clk
     - ``u_peak_finder.g_half[1].g_col[5].resp[34]$_DFF_P_/CLK``
     - 193.95
     - 232.76
   * - tf_tile
     - fast
     - clk
     - ``u_peak_finder.g_half[0].g_col[4].resp[15]$_DFF_P_/CLK``
     - 112.73
     - 134.05
   * - ness_tf
     - slow
     - clk
     - ``g_output[0].entry[1][6]$_DFFE_PP_/CLK``
     - 614.65
     - 695.62
   * - ness_tf
     - fast
     - clk
     - ``u_cfg_master.g_window[4].value[3]$_SDFF_PP0_/CLK``
     - 404.18
     - 459.88
   * - ness_tf
     - slow
     - hclk
     - ``u_ahb_slave.hrdata[6]$_DFFE_PP_/CLK``
     - 77.81
     - 90.72
   * - ness_tf
     - fast
     - hclk
     - ``u_ahb_slave.hrdata[20]$_DFFE_PP_/CLK``
     - 44.89
     - 51.97

They are the registers that ``at_mean_arrival`` picks on the release layout.
The tile's are the same as on d14a4fb.

The hand-off file therefore times setup at the slow corner and hold at the
fast corner as ``constraints/`` does, with one difference. A port path there
earns credit for the clock path that its register shares with the reference
register, which a number cannot carry, so its slack under the hand-off file
is lower by that credit. On the release layout this is up to 14.95 ps at the
tile and 80.97 ps at the top (see `Checks`_). Setup at the fast or typical corner, and hold at the slow or
typical corner, are timed against the slow corner's arrival in ``-max``
delays and the fast corner's in ``-min`` delays. There the budgets are off by
the difference between the corners' arrivals, which at the top's ``clk`` is
210 to 236 ps.

Checks
------

``make handoff-views`` ends with three checks of every level, which
``make handoff-check`` also runs alone. The two timing checks run in the
place and route tool's timer.

The abstract check, ``scripts/lef_abstract_check.py``, reads the level's LEF
and its routed DEF. Every pin must be in both, with the same direction and
exactly the same rectangles on the same layers, the macro's size must equal
the die, and every layer that carries a pin must have an obstruction. A
shape that the script cannot read fails the check. In run record 017 the
tile's abstract matched 1,326 pins with 1,375 shapes and the top's 396 pins
with 454 shapes. With one pin of the top moved by 32 nm in a copy of its
LEF, the check reported the rectangle missing on one side and extra on the
other, and failed.

The timing view check, ``scripts/handoff_check.tcl``, times every port at
each corner twice, once on the routed block with its SPEF and once on the
Liberty view placed in a wrapper, both under the constraints that the view was
written from. An output gives its earliest and latest arrival, an input the
earliest and latest arrival that its paths allow, all from the clock edge at
the clock port. The check fails when a figure differs by more than 5 ps, or
when a port has a path on one side only. The ports named under
`Timing views`_ (``rst_n`` at the top and the scan controls) are reported and
not judged.

.. list-table:: Largest difference of the view from the routed block, ps
   :header-rows: 1
   :widths: 14 12 16 16 16 16

   * - Level
     - Corner
     - Input, latest
     - Input, earliest
     - Output, latest
     - Output, earliest
   * - tf_tile
     - slow
     - -0.01
     - -0.01
     - +0.53
     - -0.55
   * - tf_tile
     - fast
     - +0.01
     - +0.00
     - +0.38
     - -0.32
   * - tf_tile
     - typical
     - -0.01
     - -0.00
     - +0.43
     - -0.41
   * - ness_tf
     - slow
     - +2.82
     - -0.01
     - +4.34
     - -4.19
   * - ness_tf
     - fast
     - +6.17, fails
     - -0.00
     - +0.33
     - -0.54
   * - ness_tf
     - typical
     - +7.33, fails
     - +0.01
     - +0.76
     - -0.71
   * - ness_tf, 1.1
     - slow
     - -0.12
     - -0.01
     - +0.57
     - -0.85
   * - ness_tf, 1.1
     - fast
     - -0.09
     - +0.00
     - +0.33
     - -0.54
   * - ness_tf, 1.1
     - typical
     - -0.10
     - +0.00
     - +0.76
     - -0.71

The rows marked 1.1 are the ECO's top (run records 020 and 021, with the
same figures); the others are
release 1.0's. The tile has 654 judged inputs and 667 outputs, the top 189
and 199. On the release layout the tile passed at every corner. The top passed at the slow
corner, where its largest figures were +2.82 ps at ``trk1_ready`` and +4.34
ps at ``trk0_data[12]``, and failed at the fast and typical corners on the
latest arrival of ``trk0_ready`` (see `Open items`_). A positive difference
on an input means that the view lets the input arrive later than the routed
block allows.

The ports that are not judged were reported as follows on the release
layout. Where their earliest arrivals were timed, they agreed to 0.01 ps.

.. list-table:: Latest input arrival of the ports not judged, view less routed block, ps
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Level
     - Port
     - Slow
     - Typical
     - Fast
   * - tf_tile
     - ``scan_en``
     - +0.00
     - +0.00
     - -0.00
   * - ness_tf
     - ``rst_n``
     - +65.09
     - +49.08
     - +40.13
   * - ness_tf
     - ``scan_en``
     - +63.84
     - +48.32
     - +39.66
   * - ness_tf
     - ``scan_mode``
     - +64.29
     - +48.53
     - +39.70

The constraint check, ``scripts/handoff_sdc_check.tcl``, times the routed
block in each mode twice, once under ``constraints/`` as sign-off reads them
and once under the hand-off file, for setup at the slow corner and for hold
at the fast one. It takes the worst slack of the block and of every port
without the credit for shared clock paths, which the hand-off file cannot
give, and fails when a figure differs by more than 0.1 ps. It also reports
the credit that the hand-off file gives up. On the release layout all eight
checks passed, and no figure differed by more than 0.005 ps. Each check
compared 1,322 figures at the tile, and 390 (slow) or 389 (fast) at the top,
the block's own worst slack included.

==========  =====  ============  ===============  ===================================
Level       Mode   Check         Worst slack, ps  Credit given up, largest
==========  =====  ============  ===============  ===================================
tf_tile     func   setup, slow   6.55             14.95 ps (``scan_out[5]``)
tf_tile     func   hold, fast    9.19             8.40 ps (``scan_out[1]``)
tf_tile     shift  setup, slow   2724.55          14.95 ps (``scan_out[5]``)
tf_tile     shift  hold, fast    9.19             8.40 ps (``scan_out[1]``)
ness_tf     func   setup, slow   35.05            80.97 ps (``trk0_data[6]``)
ness_tf     func   hold, fast    4.11             7.08 ps (``hrdata[20]``)
ness_tf     shift  setup, slow   563.95           80.97 ps (``trk0_data[6]``)
ness_tf     shift  hold, fast    4.11             7.08 ps (``hrdata[20]``)
==========  =====  ============  ===============  ===================================

The slacks are those of the block under ``constraints/``, with the credit, in
the place and route tool's timer. Under the hand-off file, with the credit
that it can give, the top's worst hold slack at the fast corner is 0.79 ps
in both modes, and the tile's 9.20 ps. The setup slacks are the same under
both files.

The two timers do not always agree on the block's worst path. On d14a4fb,
sign-off's own timing reported a worst setup slack of 53.9 ps at the top's
slow corner, where this check reported 17.92 ps. On the release layout the
final report of run record 016 reads 35.12 ps for setup at the slow corner
and 14.94 ps for hold at the fast corner, against 35.05 and 4.11 ps here.
This guide does not settle which is right.

Each check was seen to fail on a changed input, on d14a4fb. With 20 ps added
to the late rise table of ``cfg_ack`` in a copy of ``tf_tile_slow.lib``, the
timing view check reported +21.18 ps at ``cfg_ack`` and failed. With 2 ps
added to the ``-max`` delay of the tile's inputs in a copy of
``tf_tile_func.sdc``, the constraint check reported -2.00 ps on the inputs
and failed.

Not checked
-----------

* The GDS and the netlist are copies of the files that sign-off reads, and no
  step here checks them again.
* The tile's abstract is the same file as the one in
  ``$(BUILD)/tf_tile/views``, which the top was built with. The abstract
  check compares pins and the outline, not the obstructions' extent.
* The constraint files at the typical corner, and at the corners named above
  where they are not exact, were not compared with ``constraints/``.
* The comparisons of the tile's two sets of views and of the two
  extractions were made on d14a4fb and not repeated on the release layout.

Open items
----------

* Release 1.0 only: the timing view check of ``ness_tf`` fails on the
  release layout at the fast and typical corners. Release 1.1's top passes
  it at every corner. The latest arrival that the view allows at
  ``trk0_ready`` differs from the routed block's by +6.17 ps (fast) and +7.33
  ps (typical), against the bound of 5 ps, so the view lets ``trk0_ready``
  arrive that much later than the block allows. At the slow corner the check
  passes, with +2.82 ps at ``trk1_ready`` on the inputs and +4.34 ps at
  ``trk0_data[12]`` on the outputs. ``make handoff`` therefore ends with an
  error on the release layout after writing every view. The cause is the
  model writer of the place and route tool, which leaves out the arc from a
  full adder's CON output to its SN output. The worst path from
  ``trk0_ready`` runs through FAx1 from A to CON and from CON to SN. With
  that arc disabled on the 148 full adders of the routed top, the block's own
  latest arrival at the fast corner moved from 1102.21 ps to 1108.38 ps,
  which equals the view's to the hundredth. The open timer's model writer
  was tried on the same layout and constraints and writes a single value for
  each constraint without the derates, 26 ps further off, so it cannot
  stand in. The view is optimistic by those 6.17 ps and 7.33 ps on an input
  whose setup slack in the block is 226 ps at the fast corner. Take that
  margin off ``trk0_ready`` when you time the top from
  its view. The tile's port paths hold no such arc, and its views pass.
* The release layout still has open sign-off items ("Ness-TF integration
  notes, Open items" and "Ness-TF release notes, Open items").
