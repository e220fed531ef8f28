Functional ECO scripts
======================

These scripts made release 1.1, a functional ECO on release 1.0's routed
top (run record 019). Release 1.1's RTL and bench are now those of
``rtl/`` and ``tb/``, so the ECO no longer runs at the head: release 1.1 is
built from commit 6d108c7, at which these scripts run. The scripts stay
as the base of a later metal-only ECO, which will map a change onto the
spare cells ("Ness-TF implementation, Spare cells") instead of new cells.

==========================  ================================================
File                        Use
==========================  ================================================
``patch.py``                the functional patch: the changed registers'
                            fan-in cones of a new netlist, copied into the
                            routed netlist
``dump_netlist.tcl``,       netlists of the routed database and of the new
``new_netlist.tcl``         synthesis, as ``patch.py`` reads them
``eco.tcl``, ``flow.mk``    the ECO's place and route on the routed top,
                            with the wires above M6 held
``frozen_except.py``        the frozen check's exceptions of an ECO result
``rerouted_layers.py``      the layers of the rerouted nets
``eco_image.sh``,           the picture of an ECO's removed and added cells
``eco_image.tcl``
==========================  ================================================
