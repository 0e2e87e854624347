r28: release 3.1, the weight run's mend in stepping B, sdd6 and sdd6_84
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
0656e14 with an empty build folder, at six threads for the flow and twelve
for the sign-off command. It took 164 minutes 30 seconds (13:37:24 to 16:21:54 UTC on
2026-12-23). It rebuilt stepping A as released, patched stepping B's four
changes onto its final layout, built ``sdd6`` and ``sdd6_84`` anew from their
patched RTL, signed each off and ran our own checks.

Cause and fix
-------------

A weight run collected any overwrite pass whose readout reached the weight
and position unit before its sum schedule ended, and such a pass's slot 0
restarted the schedule. When the symbol after a decided one kept a set and
then ended lost by a new ``smp_sym`` within that set's pass, the next
symbol's first pass was taken as the decided symbol's words. The collect is
now gated by a flag, ``run_collected``, that the collect of the last slot
sets and that holds while the schedule runs. Stepping A's RTL stays as it
is and lists the fault as an erratum. Stepping B gets it as change 4, wired
from spares of stepping A's layout. ``sdd6`` and ``sdd6_84`` get it as the
patch ``rtl_weight_run`` and a new layout run each, with the flow's
settings unchanged.

Change 4's first gate list hung the last-slot compare, an AND4B of the
combining array, on a spare mux2 130 um away, because the mux2 spares around
it serve change 2. The ECO stage's own electrical check passed it, but a
trial sign-off of the respin read 0.534 ns of slew on that net against
0.5 ns. The list now repeats the compare with the nearest free spare
inverter, and the sign-off's electrical check passes (commit 0656e14).

Verdicts::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sdd6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd6_84: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Stepping A against release 1.2 (``make release-compare``)::

  build/sdd/1_synth.v: OK
  build/sdd/6_final.def: OK

The rows of ``sdd_respin``, ``sdd6`` and ``sdd6_84`` in ``runs/signoff.csv``
are new. Stepping A's did not change. The synthesized netlists and final
DEFs of the three changed levels equal those of the development builds made
before the run in another checkout, byte for byte, and
``runs/r28_release.sha256`` holds their sums, which ``make release-compare``
checks from release 3.1 on.

Stepping B
----------

::

  FIGURE change1_gates 21
  FIGURE change2_gates 22
  FIGURE change3_gates 7
  FIGURE change4_gates 8
  eco checks: 110 nets touched, 5 untouched nets rerouted, 0 antenna violations, 0 router markers, 0 wiring faults
  eco electrical: 0 slew or load violations on touched nets
  FIGURE gds_xor_layers 29
  FIGURE respin_clock_spacing 0
  equiv respin: PASS verdict EQUIVALENT (exit 0), 853 compare points

The first annealing seed passed. Cells added, removed, moved and resized are
0, and the front-end layers equal stepping A's on all 29 layers. Setup at ss
is +0.840 ns and hold at ff +0.055 ns, as before the change. The sign-off
command's goals cover the gate counts of changes 1 to 3, which the top-level
testbench prints, and our gate count check holds all four to 29.

The derivative and its speed grade
----------------------------------

.. list-table:: ``sdd6`` and ``sdd6_84``, release 3.0 (runs r24 and r27) against r28
   :header-rows: 1

   * - figure
     - ``sdd6`` 3.0
     - ``sdd6`` r28
     - ``sdd6_84`` 3.0
     - ``sdd6_84`` r28
   * - setup slack at ss, func
     - +1.014 ns
     - +0.545 ns
     - +0.983 ns
     - +0.773 ns
   * - setup slack, func at tt and ff (r28 also shift at ss)
     - +3.521, +4.438 ns
     - +3.607, +4.455, +19.296 ns
     - +2.976, +3.700 ns
     - +2.896, +3.676, +19.837 ns
   * - hold slack at ff
     - +0.090 ns
     - +0.095 ns
     - +0.088 ns
     - +0.090 ns
   * - port skew at ss: core, fabric, scan
     - 0.076, 0.027, 0.093 ns
     - 0.104, 0.017, 0.205 ns
     - 0.059, 0.014, 0.210 ns
     - 0.109, 0.017, 0.151 ns
   * - cells synthesized (sign-off count), placed, final
     - 45,598, 67,801, 72,670
     - 45,806, 68,067, 72,857
     - 47,021, 69,964, 74,473
     - 47,161, 69,459, 75,399
   * - utilization (own check, final)
     - 45.95%
     - 46.17%
     - 46.18%
     - 46.12%
   * - IR drop, VSS and VDD
     - 0.70%, 0.68%
     - 0.69% (12.5 mV), 0.68%
     - 0.72%, 0.70%
     - 0.72% (12.9 mV), 0.70%
   * - power (workload, tt)
     - 80.05 mW
     - 79.55 mW
     - 83.74 mW
     - 82.70 mW
   * - spares (with ties), final
     - 2.600% (2.800%)
     - 2.565% (2.762%)
     - 2.589% (2.788%)
     - 2.599% (2.799%)
   * - worst SRAM input slew at ss (address)
     - 0.123 ns
     - 0.125 ns
     - 0.129 ns
     - 0.125 ns
   * - half-cycle read slack at ss, largest clock-to-output
     - 4.295, 4.722 ns
     - 4.242, 4.654 ns
     - 3.880, 4.299 ns
     - 3.893, 4.313 ns
   * - hand-off model, ss and ff (ps, optimistic to pessimistic)
     - 0.4 to 7.4, 0.0 to 3.8
     - 1.0 to 7.2, 0.0 to 3.4
     - 0.3 to 7.4, 0.0 to 2.8
     - 0.3 to 7.2, 0.0 to 3.9
   * - sign-off compare points on random cycles
     - 568 of 31,345
     - 583 of 31,348
     - 581 of 31,345
     - 581 of 31,348

The bench figures are unchanged (spacing 278, 505 sustained sets, none
dropped, pass 275 and decision 26 cycles, 302.279 kS/s for the grade), and
so are coverage (99.0% lines, 98.8% branches) and the mutants check
(93.3%, control 100%). The mutants check draws no mutant on the new flag, and
the survivors are the listed 27 and 28, with 94 proved equivalent.

Setup at ss came out 0.47 ns lower on ``sdd6`` than in release 3.0. The
worst path is the decision unit's comparators, ``u_decide.stage[1]`` to
``u_decide.best_metric[0][12]``, and not the weight unit. The flow's
sizing and buffering took it from the tree stage (+0.009 ns) to +0.400 ns at
global route and +0.401 ns routed. The grade's worst path is the combining
array (``u_combine.partial_high[0][0][0]`` to ``product[0][0][21]``), after
+0.621 ns at the tree stage and +0.666 ns at global route. Global routing
ended with 1 track of overflow on 1 gcell edge for ``sdd6`` and 8 tracks on
8 edges for the grade, and detailed routing with 0 violations on both. No
flow setting was changed and no ECO was needed.

.. image:: r28_sdd6_layout.png

.. image:: r28_sdd6_congestion.png

.. image:: r28_sdd6_84_layout.png

.. image:: r28_sdd6_84_congestion.png

Our own checks
--------------

All 40 steps passed::

  ci: 40 passed, 0 failed

Among them, for the levels that changed, from the log::

  FIGURE utilization_pct 46.17
  FIGURE spare_share_pct 2.565
  FIGURE spare_share_with_ties_pct 2.762
  equiv place: PASS verdict EQUIVALENT (exit 0), 727 compare points, 100 outputs, 399 macro pins, registers 10413 in the RTL and 10745 in the netlist
  check_views liberty: PASS, 322 pins, 516 arcs, 632 port slacks from 1.0 ps optimistic to 7.2 ps pessimistic against full timing (limits 5 and 25 ps)
  FIGURE utilization_pct 46.12
  FIGURE spare_share_pct 2.599
  FIGURE spare_share_with_ties_pct 2.799
  equiv place: PASS verdict EQUIVALENT (exit 0), 727 compare points, 100 outputs, 399 macro pins, registers 10413 in the RTL and 10749 in the netlist
  check_views liberty: PASS, 322 pins, 516 arcs, 632 port slacks from 0.3 ps optimistic to 7.2 ps pessimistic against full timing (limits 5 and 25 ps)
  FIGURE half_cycle_setup_slack                 4.242 ns  ss_100C_1v60  g_lane[5].u_lane.u_sram.u_macro/dout1[28] -> g_lane[5].u_lane.capture_q[28]$_DFF_P_/D (estimate)
  FIGURE half_cycle_setup_slack                 3.893 ns  ss_100C_1v60  g_lane[5].u_lane.u_sram.u_macro/dout1[21] -> g_lane[5].u_lane.capture_q[21]$_DFF_P_/D (estimate)
  race-cases: 42 runs passed, logs in build/race
  race-errata: 11 runs failed on their expected checks, logs in build/race
  eventreset-sdd6_84-19: event reset race: hclk 51.280 ns, 373680 cases, 0 failed, 240432 excused
  proof suite fixed fixed: PASS 27 of 27 as expected

The first five lines are ``sdd6``'s and the next five the grade's, and the
two half-cycle lines are ``sdd6``'s and the grade's. The crossing benches of stepping B now build its
RTL with all four patches.

Among them, the weight run's bench (``make weight-run-case
weight-run-erratum``)::

  stepping B, cases 1 to 5: pass (226 SRAM 9 words each)
  sdd6 at 12.82 ns and at 11.9 ns, cases 1 to 5: pass (290 SRAM 9 words each)
  stepping A: case 1: FAIL with 127 misses, case 2: 127, case 3: 134, case 4: pass, case 5: 127
  weight-run-erratum: stepping A fails the reported case: weight-run case 1: symbol B pen 0 centroid row 0, expected 127

Not run in r28: ``make mutant-proofs``, ``respin-mutant-proofs``,
``sdd6-mutant-proofs`` and ``sdd6-mutant-pdr``, ``make bench-probes``,
``make handshake-proof-ratios``, the bad-input proof suites at the grade's
band, and the listed misses (``make race-misses``,
``reset-sweep-misses``), which fail by design.
