r13: sdd6 first placement, two floorplans compared
==================================================

The six-lane derivative keeps the base's structure but has two lane SRAMs
fewer, and the specification (section Six-lane derivative) leaves two ways
to place the seven SRAMs. In the first sketch each wing keeps two columns,
with row A full and row B holding the wing's third lane in its inner column,
and the outer slot of row B becomes rows. In the alternative each wing has
one column at the core edge with rows A and B, and the third lane of each
wing stands beside SRAM 9 in row A, so that the logic below row A is one
field from channel to channel.

Both were built at commit 824646c from the same netlist (45,956 cells,
7 SRAMs) at the estimated outline of 3,046 x 1,523 um, through placement,
the clock tree, global and detailed routing. The flow reaches a routed
layout in about two minutes, so both went the whole way, and the route
stage would have stopped before detailed routing on any gcell edge over
the adjusted capacity.

- alternative (now flow/sdd6.tcl): ``make sdd6-route sdd6-readout-report``
- first sketch: ``make sdd6-route sdd6-readout-report
  SDD6_LAYOUT_DIR=build/sdd6_sketch SDD6_SETTINGS=runs/r13_sdd6_first_sketch.tcl``

Figures
-------

Timing is at ss in mode func from the flow's own reports (ideal clocks at
placement), hold at ff. The readout figure is the Manhattan distance from
each lane's output flops to the centre of the combining array's adder tree
register, from ``scripts/readout_report.tcl`` on the placed database.

.. list-table::
   :header-rows: 1

   * - figure
     - first sketch
     - alternative
   * - SRAM input drivers in the strips
     - 249
     - 260
   * - utilization at placement (floorplan check)
     - 45.63%
     - 45.37%
   * - spare share, worst reach
     - 2.73%, 57.5 um
     - 2.76%, 58.3 um
   * - WNS / TNS at placement
     - -1.166 / -119.0 ns
     - -0.293 / -10.4 ns
   * - readout to the adder tree, mean of lanes / longest
     - 910 / 1,504 um
     - 728 / 1,199 um
   * - first global routes, overflow
     - 20,986 tracks on 15,676 edges
     - 14,221 tracks on 12,189 edges
   * - edges over the adjusted capacity, before / after repair
     - 1 / 0
     - 0 / 0
   * - global route wirelength
     - 5.23 m
     - 4.84 m
   * - setup after the clock tree (placement parasitics)
     - +0.384 ns
     - +1.144 ns
   * - setup / hold, routed and extracted
     - +0.540 / +0.105 ns
     - +1.230 / +0.076 ns
   * - router markers after detailed routing
     - 0
     - 0
   * - static drop estimate at the power grid stage, VDD
     - 11.9 mV
     - 12.7 mV

Readout by lane (mean / longest distance to the adder tree, um)::

  lane        0          1            2          3            4          5
  sketch      930/972    792/852      765/813    1079/1327    541/578    1352/1504
  chosen      873/914    1072/1199    714/769    278/304      746/789    687/726

Cell density of the routed placements, first the sketch with its one edge
of the first routes over capacity in red, then the alternative
(``scripts/congestion_map.py --bin 5`` on each 6_route.def):

.. image:: r13_congestion_sketch.png

.. image:: r13_congestion_chosen.png

Choice
------

We take the alternative. Its worst readout path is 305 um shorter, the
placement misses setup by 0.29 ns where the sketch misses by 1.17 ns, and
the first routes overflow a third less. In both the worst paths run through
the decision unit (``u_decide.stage`` to ``u_decide.best_metric`` and
``best_partner``). In the sketch that unit had only the 747 um wide centre
column between the inner SRAMs, and in the alternative it spreads over the
1,826 um field. The north end of the field, where lane 2, SRAM 9 and
lane 3 all face their read ports south, left no gcell edge over capacity
after the congestion rounds, and the sketch's one edge over was in the
south band under lane 3. Lane 1 (row B of the west column) now has the
longest readout, but with 9.7 ns of slack on its output flops. Hold is
0.029 ns lower, on a scan data path into a spare flop, and still met.

Unchecked
---------

Neither layout went through the sign-off command, the scan or reset
simulations or equivalence. The floorplan check failed on both on the
outline alone, since sdd6's outline was not frozen yet (run r14). Hold and
the shift mode were read only from the flow's reports.
