Ness-TF documents
=================

Ness-TF is the retina track-finder array of one sector processor, built in
ASAP7 as one hardened tile placed eight times around a spine. Its
specification has two parts, the plan and the interface. The other documents
describe how the design is built, checked and handed over.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - `Ness-TF plan`_
     - levels, clocks and resets, data flow and latency, the tile's event
       pipeline, the edge exchange, floorplan, bus plan, clocking, power and
       test
   * - `Ness-TF interface`_
     - ports, words, registers and the outcome where requests meet, at the
       top level and at the tile
   * - `Ness-TF protocol models`_
     - the model-checked protocols of the hit switch and the tile pipeline,
       what they check and what they leave out
   * - `Ness-TF implementation`_
     - floorplan scripts, pin placement, power grid, clock structure and the
       tile port budgets
   * - `Ness-TF design review`_
     - the faults found in the plan, their fixes and the runs that cover
       them
   * - `Ness-TF integration notes`_
     - pins, port budgets, clocks, resets, power and scan for the chip that
       takes the block
   * - `Ness-TF hand-off views`_
     - the views that ``make handoff`` writes for each level, and how each
       was checked
   * - `Ness-TF release notes`_
     - what release 1.0 holds, the verdict of each level and the open items

.. _Ness-TF plan: plan.html
.. _Ness-TF interface: interface.html
.. _Ness-TF protocol models: protocol.html
.. _Ness-TF implementation: implementation.html
.. _Ness-TF design review: design_review.html
.. _Ness-TF integration notes: integration.html
.. _Ness-TF hand-off views: handoff.html
.. _Ness-TF release notes: release.html
