Functional ECO of the routed top
================================

Release 1.1 changes the hub of release 1.0's routed top and nothing else:
the read-only registers ``LAST_EVENT0`` and ``LAST_EVENT1``, and one full
flag per entry of each track output stage in place of the 2-bit count
("Ness-TF interface, Registers"). The RTL change is ``eco/rtl.patch`` (34
lines added and 10 taken out in four files). Synthesized, the patched RTL has
28,328 cells against the release's 28,286, and 145 full adders against 148.
The tile does not change.

The ECO ran on commit 93df671 with ``make eco-gds NUM_CORES=8``, from the
released ``6_final.odb`` of a rebuild of release 1.0 whose DEF and netlist
have the SHA-1 sums below. Run record 017 kept no sums of its files and its
build folder is gone, so the rebuild could not be compared with it byte for
byte. Its timing ECO stage printed the same lines as run record 017's
(40 cells, 80 nets, 0 router violations, 4 ports under 15 ps of hold)::

    4bd89f23fc941a2186c5aea4c091740b6e86f682  base/6_final.def
    fe9cf2ef0f390f182488ec8798a57074419c20a1  base/6_final.v

Method
------

``eco/patch.py`` reads both netlists as the ECO script dumps them. Every net
gets a signature, its value under 65,536 random patterns on the register,
macro and port boundary, with ``scan_en`` and ``scan_mode`` low. An endpoint
whose signature differs is changed; one whose signature agrees is proved
equal by an SMT solver or else taken as changed. Random patterns alone found
26 of the 49 changed endpoints. The other 23 (21 bits of ``resp_rdata``,
``hresp``, ``state[1]`` and ``hub_idle``) differ only for one address or
one state, and the solver told them apart::

    patch: 49 endpoints changed, 10640 proofs
    patch: 414 cells created (6 registers), 798 routed nets reused, 11526 proofs in all

Each changed endpoint's cone is copied from the new netlist back to routed
nets that the solver proves equal, or inverse through a new inverter. The
four ``entry_full`` flops take the master, place and nets of the four
``count`` flops, scan path included; the two ``eoe_held`` flops follow
``behind_peer`` of their link in its chain. The gates left without loads
are removed, the new cells are placed with every other cell locked, and the
new nets alone are repaired on placement estimates.

Result
------

=========================================  ======================================
Item                                       Development run on 93df671
=========================================  ======================================
endpoints changed                          49 (32 ``resp_rdata``, 4 flags,
                                           ``read_ptr``, ``chain_credit``,
                                           ``events_out`` of each stage,
                                           ``hub_idle``, ``hresp``, ``state[1]``,
                                           2 ``eoe_held``, ``trk0_valid``,
                                           ``trk1_valid``)
cells copied from the new netlist          414 (6 flops)
cells added by the repair                  74 (68 buffers, 6 hold buffers)
cells removed                              429 (425 dead gates, 4 flops)
unchanged cells moved or resized           0
nets routed                                1,461, 0 router violations
nets held for the route                    7,026 (wires on V6 or above)
nets whose wires differ from the start     2,395, and 429 removed
=========================================  ======================================

Of the 1,461 nets, 684 reach M6 at most, 452 M5, 149 M4, 156 M3 and 11
M2. Nine reach M7: each had M7 wires in release 1.0 and took a new load,
and the router kept M7 parts for them. 136 other touched nets lost their M7
wires. All 145 are listed for the frozen check, with the reason, by
``eco/frozen_except.py``. The router also moved 934 neighbours on M1 to M6.

Timing in the flow's final report, on the sign-off's extraction:

=======  ======  ================  ==================  ===============  ================
Mode     Corner  Setup, release    Setup, ECO          Hold, release    Hold, ECO
=======  ======  ================  ==================  ===============  ================
func     slow    +35.12 ps         +27.17 ps           +25.32 ps        +26.47 ps
func     fast    +210.43 ps        +202.25 ps          +14.94 ps        +13.52 ps
shift    slow    +569.10 ps        +564.02 ps          +25.32 ps        +26.47 ps
shift    fast    +749.83 ps        +746.88 ps          +14.94 ps        +13.52 ps
=======  ======  ================  ==================  ===============  ================

The worst setup path is no longer the track ready cone. It now runs from
``g_link[0].u_link_rx.eoe_accepted`` to a status counter, a path that the
ECO did not change. Its slack fell by about 12 ps. The first net after its
three hold buffers now carries 15.9 fF instead of 12.95 fF, because of the
new wires beside it.

What failed on the way
----------------------

* The first route took out only the changed nets' wires, and the router
  moved the wires of 434 other nets to fit them, M7 wraps and clock trunks
  among them. The frozen check failed on V6 and M7 at 899 nets.
* Holding every other net, with a copy of its wires as special wires, gave
  30 pins with no access point, and the router's final check counted
  124,098 cut shorts of held nets with themselves. Marking the nets special
  is enough: the router then takes their own wires as fixed. Only nets with
  wires on V6 or above are held, so the router may still move neighbours on
  M1 to M6.
* With those nets held, the two ``eoe_held`` flops stood under their M2
  wires (4 shorts). Each is now moved to the nearest place that no held M1
  or M2 wire crosses, 1.57 and 2.16 um from the placer's choice.
* The ``entry_full`` flops first drove new nets, which left the scan path
  through ``hold11329`` undriven. The top's scan shift check failed on chain
  1, and sign-off's structure check on 3 undriven pins. They now take the
  removed flops' nets.
* Reusing no net with wires on V6 or above copied 18 cells more, but the
  touched upper nets fell only from 145 to 137, and setup failed at -24.22
  ps: the copies loaded a buffer of the address decode with 43 pins. That
  choice was taken back.
* The frozen check's ``nets_rerouted`` read 2,814 against a first bound of
  2,000, which counted only the nets whose pins change. The 2,814 are the
  1,461 routed nets, 429 nets removed with their cells and 924 neighbours.
  The bound was set again, before the release run, at 3,000 (the 1,890 nets
  of the patch's cells and 60% for the router's neighbours). The frozen
  check's first run also failed on an exception for the fill that matched
  nothing, since the fill comes back in the same places.

The sign-off of the ECO's configuration is in run record 020.
