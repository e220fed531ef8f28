Top clock tree and the early branch
===================================

The top's tree is a hand-built trunk up the spine (``top_clock.tcl``) with one
tap at each tile row, one at the hub and one beside the root for the link port
registers, and the tree builder builds the trees below the taps. All runs are
on the RTL of 1747930 with uncommitted flow changes, and the figures are after
setup and hold repair on the built tree, at the slow corner for setup.

Cause
-----

The first tree left the hub's registers 200 ps ahead of the rows: each row
tap's tree is balanced against the tiles' own insertion (192 to 300 ps in the
tile's slow view), and the hub tap has no tile to balance against. Paths from
the register file (``u_cfg_master.time_min``, on a row tap) into the
dispatchers missed by 126 ps with 331 ps of skew. The hub tap now gets delay
buffers until its registers arrive with the rows' (11 BUFx4, 664 ps against
662 ps).

The balanced tree reaches the registers at 662 ps at the slow corner on
placement's estimates, and 715 ps on global routes, against the 400 ps that
the plan assumed. The early branch was tried at 190, 250, 290 and 320 ps.
Every setting left a gap of 340 to 470 ps to the balanced tree, and the link
receivers sit on both sides of it: ``word_data`` takes the port and also about
500 ps of logic from the dispatcher's state. On global routes, with the early
branch at 240 ps::

    g_link[0].u_dispatch.launch_mask[3] (clock 714.6) -> g_link[0].u_link_rx.word_data[40] (clock 240.9)
      slack -212.3
    route gate: worst setup slack -204.2 ps on global routes, limit -47 ps

Against the clock pin, the hit inputs also needed hold padding as long as the
early branch (``-min 0``), which pushed their setup over (``ready_q`` -44 ps),
and with the branch at 290 ps on global routes the track outputs missed the
488 ps from the pin by 53 ps. The scan controls' paths into ``hclk``
registers were held by the crossing bound of one core period, counted from
the mean arrival (-216 ps); they now have a bound of ten periods, like their
multicycle paths.

Fix
---

The early branch is brought in line with the rows (``CLOCK_EARLY_LATENCY =
rows``, 20 delay buffers, 674 ps), and the link ports count from the
registers' mean arrival again, as the sign-off times them.

=============================================  =========  =========  =========  ========
Tree                                           WNS (ps)   TNS (ps)   Hold (ps)  Hold bufs
=============================================  =========  =========  =========  ========
hub not balanced                               -216.2     -24,528    -133.0     n/a
hub balanced, early at 288 ps                  -248.6     -25,644    -200.8     8,314
early at 186 ps, more hold buffers allowed     -257.1     -27,560    -43.2      13,706
early at 317 ps, scan controls bounded         -19.7      -290       -169.5     12,497
early at 240 ps                                +0.2       0          -148.9     n/a
early with the rows, ports from the mean       -6.8       -10        +10.0      7,903
the same on the RTL of 2644403                 -0.3       -0.3       +10.1      n/a
early at 251 ps, ports from the pin, 2644403   -13.5      -68        -176.2     n/a
=============================================  =========  =========  =========  ========

The RTL of 2644403 registers every hit-link input straight from its port and
takes ``ready`` from a flop. With the early branch at 251 ps and the link
ports timed from the pin, setup came to -13.5 ps, but hold stayed 176 ps short
after repair, so the early branch stays in line with the rows.

What stays open
---------------

The track outputs, timed from the clock pin as the chip sees them, now take
the balanced insertion (about 670 ps) before their clock-to-output, well over
the 488 ps that the pin leaves. An early branch for them needs port registers
with no fan-in but their port or one register, in both links, so that the gap
to the balanced tree costs no logic path. That is an RTL change.
