r03: first routed layout
========================

The clock tree, routing and finishing stages ran on a new placement with port
buffers, fabric scan budgets on the fabric clock and the extraction rules
loaded in every stage report (``make all`` at commit e92fc4b, 4 threads,
6 minutes from RTL to GDS).

.. list-table::
   :header-rows: 1

   * - stage
     - setup core_clk, ss (ns)
     - setup crossings, ss (ns)
     - hold, ff (ns)
   * - clock tree, placement estimate
     - +0.455
     - +3.865
     - +0.097
   * - routed, extracted
     - +0.526
     - +3.883
     - +0.103

Global routing left 172 tracks over the adjusted capacity on 155 gcell edges,
none of them short of real tracks::

  [INFO GRT-9038] Overflow: 172 tracks on 155 gcell edges, 0 edges short of tracks.

All of them lie in the first two gcell rows along the south edge between
x = 2,100 and 2,170 um, where the AHB and report pins enter. The detailed
router finished with no violation (``DRT-0199 Number of violations = 0``), no
antenna violation and no wiring fault. The overflow against the adjusted
capacity was not removed before detailed routing; spreading those pins is
the next fix to try.

The tree builder balances each clock on its own, which left the fabric tree
4.3 ns ahead of the core tree in shift mode. Seven delay cells at the
``hclk`` root bring the fabric mean arrival within 0.06 ns of the core's at
ss. The picture in ``doc/layout.png`` comes from this layout.
