Tile sign-off on timing and layout
==================================

The routed tile of record 003 (RTL of 1747930, uncommitted flow changes) went
through the sign-off command's timing and layout groups, with extraction of
its own, both modes and the slow, fast and typical corners::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 25 pin shapes on M6; VSS over its 26 pin shapes on M6
    figures: ... power_mw=33.441 period_ns=0.941 setup_slack_ns=0.00792 hold_slack_ns=0.010442 timed_endpoints=44772
    SIGNOFF PARTIAL tf_tile (not signed off): 14 passed; not applicable: antenna

=====================  ==============  =========
Figure                 Sign-off        Flow
=====================  ==============  =========
setup slack            +7.9 ps         +9.4 ps
hold slack             +10.4 ps        +12.3 ps
IR drop, VDD and VSS   0.45%, 0.37%    n/a
power                  33.4 mW         n/a
=====================  ==============  =========

The flow's final report read setup 1.5 ps better than the sign-off's
extraction, and the flow's hold after the tree 1.9 ps better. The IR drop is
within the tile's share of 1.0%, fed over the tile's own M6 pins. It rests on
the SRAM powers that the configuration states, so it is an estimate.

What went unchecked
-------------------

Only the timing and layout groups ran. DRC and LVS of the GDS, equivalence,
the netlist simulation and the levels check did not run.
