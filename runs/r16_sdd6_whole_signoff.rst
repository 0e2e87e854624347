r16: first whole sign-off of sdd6
=================================

The layout of run r15 (flow at commit 8b7a3c6, frozen outline of
3,052 x 1,526 um) went through the whole sign-off,
``signoff run signoff/sdd6.toml -j 8``, from 16:56 to 17:29 (33 minutes;
the DRC deck ran from 17:03 and ended last), and our own checks ran on the
same layout through the wrapper meanwhile. The bench and model were those of the tree at the time
(commit 4d48dc6)::

  SIGNOFF FAIL sdd6 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for sdd6: run once with --record, and commit it

Every check of the design passed. The one failure is the record check,
because runs/signoff.csv holds no figures of sdd6 yet. A run with
``--record`` writes them, and we leave that to a release run from a clean
checkout, as for the base, since the bench's figures still change.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack (ns)
     - hold slack (ns)
   * - func, ss_100C_1v60
     - +1.229
     - +0.413
   * - func, tt_025C_1v80
     - +3.472
     - +0.191
   * - func, ff_n40C_1v95
     - +4.361
     - +0.083
   * - shift, ss_100C_1v60
     - +20.651
     - +0.534
   * - shift, tt_025C_1v80
     - +23.333
     - +0.191
   * - shift, ff_n40C_1v95
     - +23.534
     - +0.083

The worst setup path runs in the combining array
(``u_combine.partial_low[2][1][4]`` to ``u_combine.product[2][1][20]``), the
worst hold path into the scan data pin of a spare flop. The static drop is
0.68% on VDD and 0.70% on VSS (12.5 mV at lane 0's SRAM), against 3%. The
DRC deck (236 rules), LVS (273,223 instances, 76,673 nets, 324 ports),
antennas and the router's rules found nothing. Power on the workload is
80.1 mW, 56.1 mW of it in the SRAMs. The bench goals read 278-cycle spacing,
505 sustained sets, no set dropped, 275 pass cycles and 26 decision cycles.

Our checks
----------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``sdd6-check-constraints``
     - pass, both modes
   * - ``sdd6-check-place``
     - floorplan and spare checks pass
   * - ``sdd6-test-checks``
     - each of the four bad inputs fails as it should
   * - ``sdd6-check-final``
     - pass: utilization 46.18%, 322 pins on the south edge, 16 chains,
       spares 2.59% of the final cell area (2.76% at placement), every row
       point within 58.3 um of each kind
   * - ``sdd6-run-report``
     - pass: worst switching SRAM input 0.131 ns at ss
       (``u_wpos.u_sram.u_macro/addr0[6]``)
   * - ``sdd6-scan-sim`` on the final netlist
     - 16 chains shifted (``sdd6-scan-sim-cases``: the bypassed flop caught)
   * - ``sdd6-reset-x-sim``
     - FAIL on the RTL: ``u_decide.a_four_writes`` fires at 875.8 us
   * - ``sdd6-equiv-place`` on the final database
     - equivalent to the patched RTL, 727 compare points, 14 s
   * - ``sdd6-cell-breakdown``
     - 45,956 cells at synthesis, 68,706 placed and 74,079 final without
       taps, fill and macros
   * - ``sdd6-congestion-map``
     - no overflow marker: the first route left no gcell edge over the
       adjusted capacity, nor did the route after repair

The four-state reset bench writes the base's SRAM 9 map (the timing word at
word 96, after 96 weight words) and sends sets at 260 cycles. At six lanes
SRAM 9 holds 128 weight words, so the decision unit reads a weight word as
its timing word, and the check that every decision ends with one write for
each of the four pens fires. A copy of the bench with the timing word at
word 128 and 278-cycle spacing, run by hand and not committed, passed on the
RTL and on the synthesized netlist (``signals: 5 passed, 0 failed``). The
bench is left as it is, and the miss stays listed until it gets a six-lane
map.

Unchecked
---------

The record check has no row to compare against. ``sdd6-reset-x-sim`` fails
as above, so the four-state reset is shown only by the uncommitted copy.
Density was not checked by the DRC run, and the SRAMs are black boxes to DRC
and LVS.
