Top clock balance, wrap repeaters and the timing ECO
====================================================

Flat timing of the routed top of 9aa89cd (record 009) was traced first. Its
setup misses ended on the track output ports and its hold misses started at
``trkN_ready``, all on the port registers of the early branch::

    worst func slow setup -55.8 trk_data[0][23]$_DFFE_PP_/QN -> trk0_data[23]
    worst func slow hold  -83.4 trk1_ready -> g_output[1].spare_data[50]$_DFFE_PP_/D

The clock paths of those reports showed why. The tiles' registers were
clocked at about 487 ps at the slow corner, the top's port registers at
685 ps. Flat timing takes the port budgets from the mean arrival of all
registers, most of which are in the tiles, while the top's sign-off takes
them from the top's own registers. The tree builder had put each tile's
clock pin about 220 ps ahead of the row registers, from the tile's view,
but the tile's registers come 185 ps after the pin. The hub and the early
branch were then brought up to the mean of the row registers (690.8 ps),
which counts the registers behind clock gates, and those come up to 200 ps
after the free ones.

Fix
---

* ``flow/scripts/top_clock_balance.tcl`` now balances to the free row
  registers (587.9 ps on placement parasitics), and delays each tile's
  clock pin until the pin's arrival plus the insertion of the tile's slow
  view (189.4 ps) meets them. It also delays any clock gate whose registers
  come early; none did.
* The output stage of the track links is two entries that ``trkN_ready``
  does not load (cb57c1d), for the setup miss of record 008.
* The wrap gets a repeater in the end strip beside a diagonal load on an
  outer row, and beside any driver within 16 um of an end strip, for the
  slew misses of record 008.
* A timing ECO stage (``flow/scripts/eco.tcl``) repairs the routed top on
  its extracted wires and routes what it changed.

Runs
----

The first run put the load-side repeater at every wrap load on an outer
row and still balanced to the mean of all row registers. It ended at
-18.8 ps in the flow's final report, from a link port register (at 700 ps)
to a dispatcher register behind a hub clock gate (at 592 ps). A copy that
balanced to the free registers met at global route (-32.1 ps, with the
wrap ends under M7 straps), but its detailed routing stopped at 546 shorts
that did not fall after iteration 5, all between two pairs of wrap nets::

    srcs: net:wrap_54_0_out net:wrap_354_3_out   bbox (78.016, 17.152) - (78.048, 17.686) on Layer M7

The load-side repeater below a row-0 tile's south pin sent the wire back
down past the tile's edge, next to the wire of the neighbouring south
pin. Only diagonal loads, whose pins are on the spine edge, keep the
load-side repeater now. That run reached +8.2 ps at global route, routed
with no violation and ended at -2.2 ps in the flow's final report. The
ECO, tried on a copy of it, gave:

    eco: before, setup -2.2 ps, hold 3.6 ps
    eco: 529 new or moved cells, wires of 676 nets taken out
    eco: after, setup 2.7 ps, hold 12.7 ps

The sign-off command's timing group read that layout (without the ECO)
worse than the flow's extraction did::

    OPEN  electrical   slew/func/SS: 5 pins over; worst g_tile[1].u_tile/xs_rx_data[0] 0.3254 ns (at most 0.2961)
    OPEN  slack        setup/func/SS: -0.034286 ns, g_tile[6].u_tile/xdn_tx_data[0] to g_tile[1].u_tile/xds_rx_data[0]
                       hold/func/FF: -0.009222 ns, g_link[0].u_link_rx.port_data[44] to g_link[0].u_dispatch.data_skid[1][33]/SI

On the diagonal wrap the sign-off's stage delays were 8 to 18 ps longer
than the flow's, and its trunk put the row-3 tiles 68 ps after the row-0
tiles, where the flow saw 57 ps. The wrap repeaters are therefore
``BUFx6f`` in LVT (56 ps at 23 fF and 160 ps input slew at the slow
corner, against 93 ps for ``BUFx4f`` in RVT), and the ECO's margins are
10 ps for setup and 15 ps for hold.

The same run failed the sign-off's clock check::

    FAIL  clocks  port_skew/func/SS/clk: 0.10691 ns (at most 0.04705), g_output[0].entry[1][47]$_DFFE_PP_/CLK at 0.5585, mean 0.6654

The sign-off takes the mean over every register of the top, and most of
them are behind clock gates. A probe of the clock tree on placement
parasitics showed that the tree builder put every gate beside the free
registers and built the gate's tree below it::

    clock_tap_0 free: n 533 mean 595.6 min 594.1 max 597.9 gates 73
      gate u_status.u_counter_gate.u_icg clk at 595.1 regs: n 320 mean 729.1
      gate g_row[0].u_station.u_merge_left.g_queue[0].u_gate.u_icg clk at 596.1 regs: n 180 mean 721.4

Hanging each late gate higher in its tap's tree was tried on a copy. It
loaded the upper nets, and the free registers of tap 0 came at 703.8 ps
instead of 595.6 ps, with the gated ones no earlier. The balance therefore
targets the mean of all row registers (689.7 ps) again, for the hub, the
early tap and the tiles (46 delay buffers, within 18 ps), and delays only
gates that come early. That run (the last row) met at global route and,
after the ECO, in the flow's report.

=====================================  =========  =========  =========  =========  ========  ======  =========
Run                                    CTS (ps)   Hold bufs  GRT (ps)   Final      Overflow  DRC     Area (um2)
=====================================  =========  =========  =========  =========  ========  ======  =========
all outer loads, mean of all rows      -68.4      8,295      -45.3      -18.8      0         0       n/a
copy, free rows                        -24.8      10,287     -32.1      stopped    0         546     n/a
diagonal loads only, free rows         -3.8       10,342     +8.2       -2.2       0         0       161,004
the same with the ECO (copy)           n/a        +181       n/a        +2.7       0         0       n/a
BUFx6f wrap, free rows, ECO            n/a        n/a        +12.2      -1.0       0         0       n/a
BUFx6f wrap, mean of all rows, ECO     n/a        8,163      +2.0       +5.2       0         0       n/a
=====================================  =========  =========  =========  =========  ========  ======  =========

The CTS column is the setup slack after the tree's repair, the final column
the flow's report of the extracted layout, or the ECO's own extraction
where the ECO ran. The last run's hold after the ECO was +15.1 ps. All ran on the RTL of cb57c1d
with the flow changes above uncommitted.
