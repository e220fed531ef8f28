Final report and flat timing against the sign-off
=================================================

On the routed top of d14a4fb (the second whole run of run record 011) the
flow's final report and the sign-off disagreed by 60 ps on setup and 25 ps on
hold, and flat timing failed hold on a path that the sign-off passed::

    6_finish.rpt    worst slack max -6.09
                    -15.88   slack (VIOLATED)   send_data[17] -> port_data[39]/SI, slow
    report.json     setup_slack_ns=0.053936 hold_slack_ns=0.009371
    func_slow.rpt   flat_timing: func slow FAILED, hold WNS -15.9 ps
                    worst func slow hold -15.9 g_link[1].u_dispatch.send_data[17]$_DFF_P_/QN -> g_link[1].u_link_rx.port_data[39]$_DFF_P_/SI

Everything below was run on copies of that layout, its sign-off outputs and
the routed tile, not on the build folders, which were being rebuilt. The
tile's sign-off outputs were copied from its last sign-off run, which had read
the same routed DEF (same checksum). The
sign-off's timing group was run again on a scratch configuration pointing at
the copies (``signoff run ... --only timing``). It gave the same figures as
the recorded run, and slack passed 48 of 48 items. Electrical failed on the
buffer of ``rst_n``, as in run record 011.

Diagnosis
---------

The same hold path was compared in both tools. The data path is the same (a
QN straight into SI, 81 to 83 ps). The capture clock arrives within 1 ps in
both, while the launch clock arrives 28 ps later in the sign-off. The whole
difference is in the M7 clock trunk from ``clock_root`` up the spine:

============================================  ==========  ==========
Slow corner, ps                               Flow        Sign-off
============================================  ==========  ==========
``clock_root/Y`` to ``clock_centre/Y``        132.5       149.6
``clock_branch_south`` stage                  57.9        65.6
launch clock at ``send_data[17]/CLK``         597.4       625.2
capture clock at ``port_data[39]/CLK``        684.5       685.4
hold slack                                    -15.9       +9.4
============================================  ==========  ==========

The candidates were then changed one at a time in the router's timer, with the
final report's inputs otherwise as they were:

==============================================================  ==========  ==========
Change (func mode, slow corner, ps)                             Setup       Hold
==============================================================  ==========  ==========
none (repeats the final report)                                 -6.1        -15.9
sign-off's via resistances on the cut layers                    -6.1        -15.9
M8 and M9 resistance left out                                   -6.1        -15.9
parasitics read for each corner (``read_spef -corner``)         -6.1        -15.9
sign-off's ``SS.spef`` in place of the flow's                   +22.3       +9.3
the same, and ``func.sdc`` read afresh on the built tree        +17.9       +9.3
the same in the open timer, one corner loaded                   +53.9       +9.4
==============================================================  ==========  ==========

Extraction
    Both sides use the platform's ``rcx_patterns.rules``, which has one model,
    and the libraries, derates (5% early and late), propagated clocks and the
    tile's Liberty views of each corner are the same. The parasitics differ.
    The via resistances agree, since the router takes the platform's values,
    which the sign-off gives the cut layers too. The router's own extractor
    breaks every wire into pieces of 50 ohm at most. The open extractor that
    the sign-off runs keeps a straight wire in one piece, with its capacitance
    at both ends. On ``clock_root_out`` the totals nearly agree (4,431 and
    4,444 ohm, 44.1 and 46.2 fF), but the Elmore delay to ``clock_centre/A``
    is 95 ps against 105 ps, and the timer reads the stage 17 ps slower. Over
    all nets the sign-off's capacitance is lower (median 0.88 of the flow's,
    0.96 on nets over 10 fF), so no scale factor mends it. M8 and M9 carry no
    signal, since the top routes up to M7, and their resistance serves the
    drop analysis alone.

Port budgets
    The final report reads the SDC that the flow wrote, with the reference
    pins that the constraints chose after the clock tree
    (``g_row[3].u_station.bus_out_wdata[30]`` for ``trk0_data[13]``). Read
    afresh, they choose another register, which moved that output by 4 ps. The
    larger part is the timer. The router counts an output's budget from the
    reference pin's early clock arrival with reconvergence credit (602 ps at
    ``g_window[7].value[5]``), where the sign-off's timer counts it from the
    late arrival (688 ps at ``g_window[56].value[2]``). ``trk0_data[13]`` then
    reads -6.1 ps in the flow and +97.9 ps in the sign-off. No setting of the
    router was found that changes this.

Clock gates
    The sign-off times the top with a copy of each SEQ library from which the
    condition of the open clock gate's ``CLK`` to ``GCLK`` arc is taken out.
    Without it the open timer read shift mode hold at -24.4 ps at the slow
    corner, from ``trk1_ready`` to ``events_out[1]``, counted from a
    reference pin whose clock arrives at 553 ps
    (``g_link[1].u_dispatch.credits[6][3]``). With it the hold read +9.4 ps,
    as in the sign-off. In functional mode it made no difference.

Fixes
-----

``flow/scripts/top_final_report.tcl`` still gives M8 and M9 their resistance.
It now also writes the routed layout as DEF and times it in the open tools, as
the sign-off does: one extraction with the platform's via resistances, then a
session for each mode and corner, with the committed SDC read on the built
tree, the scan controls held and the clock gate libraries copied as above.
The figures go to ``6_final_timing.rpt`` and the paths to
``6_final_timing_MODE_CORNER.rpt``. The timing in ``6_finish.rpt`` stays the
router's own. The modes come from ``FINAL_TIMING_MODES``, which the top's
``config.mk`` does not set yet. Without it the hook times the mode of the
level's SDC alone.

``scripts/flat_timing.tcl`` reads each routed level as the sign-off read it,
from the level's sign-off folder (``TOP_SIGNOFF``, ``TILE_SIGNOFF``): the
netlist ``layout/final.v`` and the parasitics of the corner, which it reads
again after the constraints. Placed levels are still given file by file. It
leaves the paths from and to the top's ports to the sign-off, because with
the tiles flat their registers move the mean clock arrival that the port
budgets count from, and the router's timer reads reference pins as above.
With the sign-off's files, such paths read far under the sign-off, for
example ``trk0_data[27]`` output hold at the fast corner at -10.5 ps against
+68.4 ps. Until ``scripts/checks.mk`` passes the two folders,
``make flat-timing`` stops with ``flat_timing: FAILED, TOP_SIGNOFF is not
set``.

Results
-------

Worst setup and hold slack of the final report, in ps. Before is the final
report's own session repeated on the copies, with its one SDC, which leaves
the scan controls free.

======  ======  ===============  ===============  ===============
Mode    Corner  Before           After            Sign-off
======  ======  ===============  ===============  ===============
func    slow    -6.1 / -15.9     +53.9 / +9.4     +53.9 / +9.4
func    fast    +236.1 / +10.5   +216.6 / +10.2   +216.6 / +10.2
shift   slow    -6.1 / -15.9     +598.5 / +9.4    +598.5 / +9.4
shift   fast    +236.1 / +10.5   +772.0 / +10.2   +772.0 / +10.2
======  ======  ===============  ===============  ===============

Flat timing, worst setup and hold slack in ps. Before is the committed script
on the flow's netlists and parasitics, and after is the new script on the
sign-off's, with the top's ports left out:

======  ======  ===============  ===============
Mode    Corner  Before           After
======  ======  ===============  ===============
func    slow    +19.9 / -15.9    +38.3 / +9.3
func    fast    +218.1 / +10.5   +385.9 / +10.2
shift   slow    +591.0 / -15.9   +594.4 / +9.3
shift   fast    +767.5 / +10.5   +768.8 / +10.2
======  ======  ===============  ===============

The path of the miss at the slow corner, in ps:

==============================  ==========  ==========  ==========
``send_data[17]`` to ``SI``     Before      After       Sign-off
==============================  ==========  ==========  ==========
launch clock                    597.4       625.3       625.2
capture clock                   684.5       685.5       685.4
data arrival                    680.5       706.7       706.7
hold slack                      -15.9       +9.3        +9.4
==============================  ==========  ==========  ==========

Not checked or still open
-------------------------

* The new flat timing script stops on the sign-off's files of this layout,
  correctly: the sign-off's netlist of d14a4fb joins each ``scan_out`` port's old net to its
  buffer by an ``assign`` (the two drivers of run record 011), and four of
  those nets then have no parasitics. The figures above come from a copy of
  the script that notes those four nets and goes on. The old nets are
  renamed since 6d0df53. No layout after d14a4fb was run.
* The hook was run on the copies in a session of the router that loads the
  final stage's inputs, not in a whole ``make`` of the final stage. Its four
  timing sessions took about 3.5 minutes each on one core, after a minute
  for the DEF and the extraction, and the hook took 8 minutes in all with
  two cores. Their memory was not measured. A run with a mode that has no
  SDC stopped the hook, as it should::

      Error: top_final_report.tcl, 225 couldn't read file "/work/main/constraints/ness_tf/nosuchmode.sdc": no such file or directory
      top_final_report: no timing of nosuchmode at slow, see .../final_timing/time_nosuchmode_slow.log
* The repairs after the clock tree and at global route time with the
  router's estimates, not its extractor. On this path the global route
  estimate read +12.5 ps of hold (the launch clock at 636.3 ps), so it does
  not share the trunk's fault. They do read the port budgets as the router's
  timer does. The final layout carries six hold buffers on the path to
  ``trk0_data[13]``, whose output hold the sign-off reads at +215 ps (slow)
  and +71 ps (fast). Whether that reading put them there was not traced. The
  ECO on this layout read the same -6.1 and -15.9 ps on the router's
  extraction (run record 011).
* The typical corner, which the sign-off also times, is not in the flow's
  corners and was not compared.
