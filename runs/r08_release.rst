r08: the base signed off at the frozen outline from a clean checkout
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
c718085 with an empty build folder: the flow from RTL to GDS at six
threads, the whole sign-off of the base (``-j 12``), our own checks and the
hand-off views. The machine was shut down before the run ended: the
respin's sign-off was not reached, the logs of the views' checks and of the
respin's build were lost with the build folder, and the total run time was
not recorded; the sign-off's DRC step alone took 3,987 s. The release run
that rebuilds both from a later commit is r09.

Base (stepping A)
-----------------

::

  PASS  drc          3 of 3 items passed, 3987 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The outline goal (die area 5,555,000 to 5,620,000 um2) passes at
5,591,168 um2. Global routing left no gcell edge over the adjusted capacity
before or after repair, so detailed routing started from zero overflow, and
ended with no router violation.

.. image:: r08_congestion.png

Run r08: cell density of the routed placement; no gcell edge over the
adjusted capacity.

Worst paths (``make run-report``, the flow's extraction; sign-off read
+0.922 ns setup at ss and +0.085 ns hold at ff):

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - start
     - end
     - units crossed
   * - setup, func, ss
     - +0.834
     - ``u_wpos.combine_weights[39]``
     - ``u_combine.partial_high[6][0][18]``
     - weight unit to combining array
   * - setup, func, ss
     - +0.869
     - ``u_wpos.combine_weights[13]``
     - ``u_combine.partial_low[2][1][18]``
     - weight unit to combining array
   * - setup, func, ss
     - +0.870
     - ``u_wpos.combine_weights[42]``
     - ``u_combine.partial_low[7][0][18]``
     - weight unit to combining array
   * - setup, func, ss
     - +0.870
     - ``u_wpos.combine_weights[6]``
     - ``u_combine.partial_low[1][1][18]``
     - weight unit to combining array
   * - setup, func, ss
     - +0.880
     - ``u_wpos.combine_weights[24]``
     - ``u_combine.partial_low[4][1][18]``
     - weight unit to combining array
   * - hold, func, ff
     - +0.109
     - ``u_combine.partial_low[5][1][0]``
     - ``u_combine.product[5][1][0]``
     - combining array
   * - hold, func, ff
     - +0.111
     - ``haddr[8]``
     - ``u_ahb.acc_hold_addr[6]``
     - port to host interface
   * - hold, func, ff
     - +0.114
     - ``spare_088_flop`` (scan out)
     - ``u_combine.accumulator[4][1][12]`` (scan in)
     - spare flop to combining array
   * - hold, func, ff
     - +0.115
     - ``spare_316_flop`` (scan out)
     - ``u_wpos.row_moment[2][0]`` (scan in)
     - spare flop to weight unit
   * - hold, func, ff
     - +0.115
     - ``u_combine.partial_low[5][1][1]``
     - ``u_combine.product[5][1][1]``
     - combining array

In mode shift the worst setup paths run from ``rst_n`` to the reset pins of
the decision unit (+19.5 ns), and the worst hold paths are those above.

Clock skew at the registers (``make check-clocks``), with what limits it:

.. list-table::
   :header-rows: 1

   * - clock
     - skew at ss (ns)
     - skew at tt (ns)
     - limited by
   * - ``core_clk``, 11,178 registers
     - 0.244
     - 0.126
     - the tree's spread over the centre column and both wings; the SRAM
       clock pins lie within 0.108 ns of the registers' mean at ss
   * - ``fabric_clk``, 232 registers
     - 0.048
     - 0.021
     - the host interface's small area over its pins
   * - ``scan_clk``, 11,410 registers
     - 0.244
     - 0.126
     - the core tree, which it shares

The sign-off command's own figures: clock skew 0.394 ns, latency 4.73 ns,
port skew 0.190 ns, clock slew 108 ps at tt.

Cells by cause at each stage (``make cell-breakdown``):

.. list-table::
   :header-rows: 1

   * - group
     - place
     - tree
     - route (final)
     - final area (um2)
   * - synthesized logic kept
     - 48,147
     - 42,832
     - 42,832
     - 544,047
   * - timing buffers
     - 21,962
     - 17,366
     - 17,366
     - 100,335
   * - setup repair, rebuilt logic
     -
     - 8,514
     - 8,514
     - 47,205
   * - slew and load buffers
     - 1,921
     - 4,423
     - 4,668
     - 32,695
   * - clock tree
     -
     - 1,510
     - 1,510
     - 27,854
   * - spares
     - 2,250
     - 2,250
     - 2,250
     - 19,706
   * - hold buffers
     -
     - 632
     - 2,476
     - 11,019
   * - port buffers
     - 306
     - 306
     - 306
     - 1,610
   * - ties, antenna cells
     - 34
     - 34
     - 130
     - 881
   * - total
     - 74,620
     - 77,867
     - 80,052
     - 785,352

Our own checks on the same layout passed: floorplan and scan targets
(utilization 46.28% over the core, the frozen outline), spares (2.33%, 2.51%
with their ties, worst reach 56.7 um, all 375 spare flops on clock leaves and
in chains), clock skew and latency at each corner, the constraint check in
both modes, scan shift through all 16 chains of the final netlist, no
unknown control output after reset, and the final netlist proved equal to
the RTL. The views' checks are not counted here, since their logs were
lost. The run report
failed, as listed in the open items: the SRAM inputs reach 0.239 ns
(address), 0.208 ns (mask), 0.299 ns (data) and 0.182 ns (enable) at ss
against 0.15 ns.

The respin's steps of this run were not reached (see above).
