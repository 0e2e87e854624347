r17: release 2.0, the six-lane derivative beside steppings A and B
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
22cf75b with an empty build folder, at six threads: stepping A from RTL to
GDS with its whole sign-off, our own checks and its hand-off views, stepping
B from A's final database with its checks, sign-off and views, the byte
comparison of both with release 1.2, and then ``sdd6`` from its patched RTL
to GDS with its whole sign-off, our own checks with their bad inputs, and its
views. It took 115 minutes (17:48 to 19:43), of which sdd6 took the last 37:
2 minutes from RTL to GDS, 28 for its sign-off (whose DRC deck ran 28
minutes) and 6 for our checks and views.

::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sdd6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  ci: 23 passed, 0 failed

Steppings A and B
-----------------

``make release-compare`` checks the synthesized netlists and final DEFs of
both steppings against the sums of run r12's build in
``runs/r12_release.sha256``::

  build/sdd/1_synth.v: OK
  build/sdd/6_final.def: OK
  build/respin/synth/1_synth.v: OK
  build/respin/6_final.def: OK

The comparison was seen to fail once, on a copy of the sums file with one
digit of the base DEF's sum changed (``build/sdd/6_final.def: FAILED``).
The recorded figures of ``sdd`` and ``sdd_respin`` in ``runs/signoff.csv``
are unchanged from r12, and the respin took the same spare choice (seed 1).

sdd6
----

The final DEF of sdd6 is the one of runs r15 and r16 (sha256 b44346dc),
so its picture is ``r15_layout.png``. Its sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core (sign-off)
     - 3,052 x 1,526 um (4,657,352 um2), core 4,444,949 um2
   * - utilization
     - 46.18% over the core (floorplan check), 47.4% (sign-off figure)
   * - cells
     - 45,956 synthesized (45,949 by the sign-off's count), 68,706 placed,
       74,079 final, without taps, fill and macros
   * - setup at ss, func / shift
     - +1.229 / +20.651 ns
   * - hold at ff, func / shift
     - +0.083 / +0.083 ns
   * - clock skew, port skew, clock slew
     - 0.406 ns, 0.254 ns, 106 ps
   * - static IR drop
     - 0.70% (12.5 mV), against 3%
   * - DRC, LVS, antennas, router
     - 0, clean, 0, 0
   * - power on the workload
     - 80.1 mW, 56.1 mW of it in the SRAMs (typical view, estimate)
   * - bench goals
     - ``set_spacing`` 278, ``sustained_sets`` 505, ``dropped_sets`` 0,
       ``pass_cycles`` 275, ``decision_cycles`` 26
   * - coverage, mutants
     - 99.0% lines and 98.8% branches; 28 of 30 and 20 of 20 caught

Our checks on sdd6::

  FIGURE spare_share_pct 2.590
  FIGURE spare_reach_nand2_um 58.28
  FIGURE spare_reach_flop_um 56.73
  FIGURE spare_flops_on_clock_leaves 388
  FIGURE spare_flops_in_chains 388
  FIGURE sram_address_slew_ns 0.131 u_wpos.u_sram.u_macro/addr0[6]
  FIGURE sram_write_enable_slew_ns 0.102 g_lane[3].u_lane.u_sram.u_macro/web0
  scan-sim: 16 chains shifted
  reset-x-sim: RTL and build/sdd6/1_synth.v clean
  sdd6-spacing-case: the workload at 260-cycle spacing fails with pass_cycles 293
  sdd6-spacing-case: the workload at 250-cycle spacing fails with dropped_sets 12 pass_cycles 543
  equiv place: PASS verdict EQUIVALENT (exit 0), 727 compare points
  check_views liberty: PASS, 322 pins, 516 arcs, 632 port slacks from 0.5 ps optimistic to 10.7 ps pessimistic

The floorplan, spare, constraint, scan, reset, equivalence, spacing and view
checks each ran their bad inputs, and each bad input failed as it must. Cell density of the
routed placement (``make sdd6-congestion-map``):

.. image:: r17_sdd6_congestion.png

Not run or not checked
----------------------

- ``make mutant-proofs`` and ``make respin-mutant-proofs`` were not run, and
  no proof was run for sdd6's two surviving mutants (27 and 28, the base's
  29 and 30 on the same lines).
- The bench probe runs were not run.
- The sign-off command's comparison with the RTL rests 565 of sdd6's 31,315
  compare points on random cycles; ``sdd6-equiv-place`` proves the final
  netlist against the patched RTL with scan_en held low.
- No metal or poly density was checked, and the SRAMs are black boxes to
  DRC and LVS.
