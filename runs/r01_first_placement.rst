r01: first placement of the full design
=======================================

The first run took the complete RTL at ``LANES`` = 8 through synthesis,
floorplan, power grid, scan insertion, spares and placement on the trial
outline of 3,164 x 1,582 um (``make place`` at commit f688643).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis (with 9 SRAMs)
     - 49,763
   * - flops
     - 11,005
   * - utilization at placement
     - 50.55% (target 46%)
   * - WNS / TNS at ss
     - +0.180 / 0.000 ns

The floorplan check failed on utilization::

  FIGURE utilization_pct 50.55
  MISS utilization is 50.55%, outside 46.0 +/- 1.0%

The trial outline had been derived from the synthesized area alone. Scan
flops, the spare lattice and the placer's own buffering for slew, load and
fanout (+21.8% of movable area, ``GPL-1013``) were not in it.

The cell count is far above the plan's estimate of 31,800 at synthesis. The
decision unit alone is about 23,000 cells, because its 32 cancel adders with
saturation, 40 metric comparators and four 28 x 12 multipliers run in
parallel to fit the symbol-end budget. Fewer lanes would not help, since at
``LANES`` = 6 a last set takes 292 cycles, over the 260-cycle goal (seen in
a block-level simulation), and the lanes are a small share of the total. We
keep ``LANES`` = 8 and neither pad nor cut the function.

Fix: the outline was sized from the placed area (run r02).
