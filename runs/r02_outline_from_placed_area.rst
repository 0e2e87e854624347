r02: outline sized from the placed area
=======================================

The die was recomputed from r01's placed area: 2,476,700 um2 used, about
15,000 um2 more expected from the clock tree and hold repair, over 46% gives
a core of 5.42 mm2, and a 2:1 die of 3,322 x 1,661 um (commit 04b2185).

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - die (um)
     - 3,164 x 1,582
     - 3,322 x 1,661
   * - utilization at placement
     - 50.55%
     - 45.94%
   * - placed cells (without taps)
     - not counted
     - 72,009
   * - WNS / TNS at ss
     - +0.180 / 0.000 ns
     - -0.156 / -0.457 ns
   * - spare share, worst reach
     - not measured
     - 2.51%, 54.6 um

The floorplan, spare and constraint checks pass. Every worst path now runs
through the decision unit's cancellation-amount stage, where synthesis built
the ``x 126`` amount as a ripple adder to save area::

  Startpoint: u_decide.product_low[1][6]$_DFF_PP0_
  Endpoint: u_decide.near_amount[1][28]$_DFF_PP0_
  ...
  -0.156   slack (VIOLATED)

The longer wires of the larger die cost 0.34 ns on that path. The miss is
within 5% of the period, which the placement stage allows, and is left to
the timing repair after the clock tree. Hold is not judged before the tree.
