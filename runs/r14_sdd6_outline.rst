r14: sdd6 outline frozen from the first routed layout
=====================================================

The outline of sdd6 is a 2:1 rectangle, long side south, at 46% utilization
of cells with spares, taps and macros over the core, sized from the
measured area of the first routed sdd6 and then frozen. Run r13 gave that
layout: the chosen floorplan at the estimated outline of 3,046 x 1,523 um,
routed with no router marker (commit 824646c, ``make sdd6``). The floorplan
check on its final database (``make sdd6-check-final``, with the area
figures that commit 5df706b added to the check) read::

  FIGURE cells_area_um2 725279
  FIGURE taps_area_um2 39834
  FIGURE macros_area_um2 1334988
  FIGURE used_area_um2 2100102
  FIGURE core_area_um2 4543177
  FIGURE utilization_pct 46.23

Derivation
----------

- Used area: 725,279 + 39,834 + 1,334,988 = 2,100,101 um2 (the check's
  sum, 2,100,102, rounds each part once).
- Core at 46%: 2,100,101 / 0.46 = 4,565,437 um2.
- With a 10 um core margin on every side, (2H - 20)(H - 20) = 4,565,437 um2
  gives H = 1,525.9 um, taken up to 1,526 um.
- Die 3,052 x 1,526 um (4.657 mm2), core 3,032 x 1,506 um (4.566 mm2 drawn,
  4.560 mm2 on the site grid).

The outline is frozen in ``flow/sdd6.tcl`` as the die and as
``frozen_outline``, which the floorplan check holds the design to.
SRAM row A keeps its place, since its top edge is snapped to the 6.9 um
grid below the core's top, and row B stays at y = 383 um, so the south band
still ends 3 um short of row B's channel. The east column moves 6 um and
the centre row 3 um east.

At the frozen outline
---------------------

``make sdd6 sdd6-check-final sdd6-check-place sdd6-test-checks`` at commit
3690c83, which froze the outline:

.. list-table::
   :header-rows: 1

   * - figure
     - estimated outline (r13)
     - frozen outline
   * - die (um)
     - 3,046 x 1,523
     - 3,052 x 1,526
   * - utilization, final layout
     - 46.23%
     - 45.96%
   * - cells with spares, final layout (um2)
     - 725,279
     - 721,283
   * - WNS / TNS at placement
     - -0.293 / -10.4 ns
     - -0.210 / -2.7 ns
   * - first global routes, overflow
     - 14,221 tracks on 12,189 edges
     - 12,675 tracks on 11,111 edges
   * - edges over the adjusted capacity, before / after repair
     - 0 / 0
     - 0 / 0
   * - setup at ss / hold at ff, routed and extracted (func)
     - +1.230 / +0.076 ns
     - +0.946 / +0.095 ns
   * - router markers, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0

The floorplan and spare checks pass on the placed and the final database,
and each bad-input case of ``sdd6-test-checks`` fails as it should, the
grown outline against the frozen one::

  MISS the outline is 3072.0 x 1536.0 um, not the frozen 3052.0 x 1526.0 um

The cells came out 3,996 um2 (0.6%) smaller than at the estimated outline,
as placement and repair ran differently on the new outline, and utilization
stays within the check's 46 +/- 1%.

Unchecked
---------

The sign-off command has not run on this layout yet, so the routed slack
above is the flow's own extraction. The taps were counted as placed by the
flow, and no later change to the rows is covered by this derivation.
