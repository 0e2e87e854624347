r07: the frozen outline, zero overflow and the SRAM input slew
==============================================================

The die was set to the locked outline, 3,344 x 1,672 um (46% of r06's
routed area), and the flow was rebuilt stage by stage, first on the r06
netlist and then on the RTL with the review fixes S4 and S6 (commit
3cf5dcb onwards). Each build ran to global route or to GDS at six threads;
the sign-off command's groups were run on the candidates. This record keeps
the development; the whole sign-off of the result is run r08.

Overflow
--------

The 73 tracks over the adjusted capacity of r06 were not at the pins. The
congestion map (``make congestion-map``) puts them in the datapath of the
centre column and the middle of the south band, where the placer packed the
decision unit and the combining array to its target density of 0.6 while
it judged routes against every track; the router then keeps 55% of met1 and
65% of met2.

.. image:: r07_congestion_r06.png

Run r06: cell density (yellow), SRAMs (grey), gcell edges over the adjusted
capacity (red).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - edges over, first route / after repair
   * - r06
     - density 0.6, met1 and met2 kept at 55% and 65%
     - 67 edges after repair (73 tracks)
   * - pd
     - the new outline, placement without its timing buffers
     - 350 / 398
   * - pa
     - density 0.5
     - 23 / 18
   * - pc
     - density 0.45
     - 13 / 27
   * - pe
     - density 0.5, cells swollen where routes reach 80% of the tracks
     - 1 / 0
   * - ph
     - as pe, at 70%
     - 0 / 1, 0 after a route anew
   * - pj
     - as pe, at 60%
     - 21 / 23
   * - r07, frozen RTL
     - as ph
     - 1 / 3, 3 after a route anew
   * - r07, final
     - met1 and met2 kept at 60% and 75%
     - 0 / 0

The route stage now counts the router's overflow markers after each route
that counts (a route that finds none leaves the old markers in place),
routes all nets anew when the incremental route after repair leaves an edge
over, and stops before detailed routing unless no edge is over. Every build
above had free tracks on every edge; detailed routing was clean in each one
that reached it.

SRAM input slew
---------------

The run report (``make run-report``) read the worst slew at the SRAM inputs
at ss as 0.33 ns (data), 0.33 ns (address), 0.31 ns (mask) and 0.25 ns
(enable) on r06. The run-time SRAM view now limits every input but the
clocks to 0.15 ns. The layouts still reach 0.23 to 0.31 ns, because every
driver sits beyond the 60 um row-free channel round its SRAM: the limit is
a listed miss (``sram-input-slew``).

Keeping the repair margin off the SRAM limit (``-spare_tight_limits``) also
kept it off the design's 0.5 ns limit, and sign-off's electrical check then
failed r07 on a branch of the ``scan_en`` tree::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 42 pins over; worst rebuffer1398/A 0.679 ns (at most 0.5)

A repair stage on extracted wires after detailed routing left that kind of
net unmended (0.535 ns on another branch), and with a 0.35 ns limit for the
stage it made a new net of 2.4 ns, so the stage was dropped and the margin
restored on every limit, as in the builds that passed the electrical check.

Cells and hold
--------------

The cell breakdown (``make cell-breakdown``) counts, at each stage, the
cells that the layout adds and removes by cause. Placing without the
timing-driven placer's buffering (19,603 buffers in r06) ended, after the
tree and repair, with the same count within 0.1%, so those buffers do serve
timing. Hold repair at global route added 1,909 buffers in r07 to lift 140
ends that met hold but not the 100 ps margin; at 50 ps it still added 1,859,
because the tool pads ends that meet hold narrowly for coupling and
variation, which no limit asks for. That padding is a listed weakness
(``hold-coupling-padding``). A slew margin of 20% instead of 40% saved 2,000
cells but let setup repair take out 55 port buffers, so it was not kept.

Not checked here: the whole sign-off (run r08), and the respin on these
builds beyond one ECO trial on r07 (30 gates placed on spares, 74 nets
touched, router and antenna checks clean).
