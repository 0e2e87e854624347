r27: release 3.0, whole sign-off of four levels with the speed grade sdd6_84
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
8359d47 with an empty build folder, at six threads for the flow and twelve
for the sign-off command. It took 171 minutes 57 seconds (21:22:07 to 00:14:04 UTC on
2026-12-22 and 23). It rebuilt both steppings, ``sdd6`` and the speed grade
``sdd6_84`` from the RTL, signed each off, compared steppings A and B with
release 1.2 and ``sdd6`` with release 2.2, and ran our own checks. The grade
was built from ``sdd6``'s patched RTL with the core clock at 11.9 ns and no
RTL patch of its own. The commit after 8359d47, which corrects a figure in
the README, touches no file that the run reads.

Verdicts::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sdd6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd6_84: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Released levels (``make release-compare``)::

  build/sdd/1_synth.v: OK
  build/sdd/6_final.def: OK
  build/respin/synth/1_synth.v: OK
  build/respin/6_final.def: OK
  build/sdd6/1_synth.v: OK
  build/sdd6/6_final.def: OK

The first four sums are those of release 1.2 (run r12), the last two those
of a build of release 2.2 (commit edb2691) made with ``make sdd6`` in a clean
checkout of that commit. So the shared constraints, whose period and derived
bounds are now a variable, leave steppings A and B and ``sdd6`` byte for
byte as released.

Only ``sdd6_84``'s rows of ``runs/signoff.csv`` are new (setup +0.983 ns,
hold +0.088 ns, 47,021 synthesized cells by the sign-off's count,
731,311 um2 of cells, 83.74 mW, 3,548,970 um of wire, 302.279 kS/s). The
rows of the other three levels did not change. The grade's synthesized
netlist and final DEF equal those of run r26 byte for byte, so every figure
of run r26 stands for this build.

Our own checks
--------------

All 39 steps passed::

  ci: 39 passed, 0 failed

Among them, for the grade, from the log (the second P3 and fixed suite are
``make handshake-proofs-grade``, with up to five ``clk`` edges in an
``hclk`` period)::

  FIGURE utilization_pct 46.18
  check_floorplan: PASS
  FIGURE spare_share_pct 2.589
  FIGURE spare_share_with_ties_pct 2.788
  check_spares: PASS
  scan-sim: 16 chains shifted, log build/sdd6_84/sim/scan/shift.log
  reset-x-sim: RTL and build/sdd6_84/1_synth.v clean, logs in build/sdd6_84/sim/reset_x
  equiv place: PASS verdict EQUIVALENT (exit 0), 727 compare points, 100 outputs, 399 macro pins
  check_views liberty: PASS, 322 pins, 516 arcs, 632 port slacks from 0.3 ps optimistic to 7.4 ps pessimistic against full timing (limits 5 and 25 ps)
  check_views liberty: PASS, 322 pins, 516 arcs, 632 port slacks from 0.0 ps optimistic to 2.8 ps pessimistic against full timing (limits 5 and 25 ps)
  FIGURE half_cycle_setup_slack                 3.880 ns  ss_100C_1v60  g_lane[2].u_lane.u_sram.u_macro/dout1[9] -> g_lane[2].u_lane.capture_q[9]$_DFF_P_/D (estimate)
  FIGURE clock_to_output_largest                4.299 ns  ss_100C_1v60  g_lane[2].u_lane.u_sram.u_macro/dout1[9] -> g_lane[2].u_lane.capture_q[9]$_DFF_P_/D (estimate)
  e1-sdd6_84-48: race: hclk 20.833 ns, 65664 cases, 0 failed, smallest margin 23.510 ns
  events-sdd6_84-19: events: hclk 51.280 ns, 1442 cases, 0 failed, 0 bursts missed
  config-sdd6_84-24-edges: config race: hclk 41.667 ns, 40032 cases, 0 failed, 0 checks failed
  eventreset-sdd6_84-48: event reset race: hclk 20.833 ns, 168960 cases, 0 failed, 110694 excused, latency after reset min 4 max 10 hclk cycles, latency with the link settled min 4 max 4 hclk cycles
  eventreset-sdd6_84-24: event reset race: hclk 41.667 ns, 306210 cases, 0 failed, 195222 excused, latency after reset min 4 max 8 hclk cycles, latency with the link settled min 4 max 4 hclk cycles
  eventreset-sdd6_84-19: event reset race: hclk 51.280 ns, 373680 cases, 0 failed, 240432 excused, latency after reset min 4 max 8 hclk cycles, latency with the link settled min 4 max 4 hclk cycles
  race-cases: 42 runs passed, logs in build/race
  race-errata: 11 runs failed on their expected checks, logs in build/race
  race-bench-cases: 6 mutants failed on their expected checks, logs in build/race/mutants
  proof P3 fixed: PASS proved in 62 s, log build/proof/fixed/P3/pdr.log
  proof suite fixed fixed: PASS 27 of 27 as expected
  proof suite cases unfixed: PASS 5 of 5 as expected
  proof P3 fixed: PASS proved in 138 s, log build/proof/fixed_five/P3/pdr.log
  proof P3 fixed bound-32: FAIL counterexample of 102 steps, 25 clk and 41 hclk edges (hclk/clk 1.64, ...)
  proof suite fixed fixed: PASS 27 of 27 as expected
  reset-sweeps: sdd6_84: sweep: core reset, 114 points, 0 failed, 0 failed checks, 36 s, pass
  reset-sweeps: sdd6_84: sweep: fabric reset, 114 points, 0 failed, 0 failed checks, 46 s, pass

The speed grade
---------------

.. list-table:: ``sdd6_84`` against ``sdd6``
   :header-rows: 1

   * - figure
     - ``sdd6`` at 12.82 ns
     - ``sdd6_84`` at 11.9 ns
   * - setup slack at ss, func
     - +1.014 ns
     - +0.983 ns
   * - setup slack, func at tt and ff, shift at ss
     - +3.521, +4.438, +22.592 ns
     - +2.976, +3.700, +21.149 ns
   * - hold slack at ff, func (shift)
     - +0.090 ns
     - +0.088 ns (+0.094 ns)
   * - port skew at ss: core, fabric, scan
     - 0.076, 0.027, 0.093 ns
     - 0.059, 0.014, 0.210 ns
   * - cells synthesized (sign-off count), placed, final
     - 45,598, 67,801, 72,670
     - 47,021, 69,964, 74,473
   * - utilization (own check, final)
     - 45.95%
     - 46.18%
   * - IR drop, VSS and VDD
     - 0.70% (12.5 mV), 0.68%
     - 0.72% (13.0 mV), 0.70%
   * - power (workload, tt)
     - 80.05 mW
     - 83.74 mW
   * - spares (with ties), final; spare flops on leaves and in chains
     - 2.600% (2.800%); 384 of 384
     - 2.589% (2.788%); 388 of 388
   * - worst SRAM input slew at ss
     - 0.123 ns
     - 0.129 ns
   * - half-cycle read slack at ss, largest clock-to-output
     - 4.295, 4.722 ns
     - 3.880, 4.299 ns
   * - bench (spacing, sustained, dropped, pass, decision)
     - 278, 505, 0, 275, 26
     - 278, 505, 0, 275, 26
   * - sample rate
     - 280.6 kS/s
     - 302.279 kS/s (at least 300)
   * - coverage, mutants (all, control)
     - 99.0%, 98.8%; 93.3%, 95%
     - 99.0%, 98.8%; 93.3%, 95%
   * - hand-off model, ss and ff
     - 0.4 opt to 7.4 pess, 0.0 to 3.8 ps
     - 0.3 opt to 7.4 pess, 0.0 to 2.8 ps
   * - sign-off compare points on random cycles
     - 568 of 31,345
     - 581 of 31,345

The worst setup path at sign-off runs in the combining array
(``u_combine.partial_high[4][0][1]`` to ``u_combine.product[4][0][21]``),
as in release 2.2. At first placement it ran through the decision unit's
product stages, 35 ps short, and the flow's own sizing and buffering at the
clock tree and global-route stages closed it (run r26). The grade's SRAM
half-cycle read closes with a clock-to-output of up to 4.299 ns, and the
kit's hot view scaled to the worst read gives 5.04 ns, 0.74 ns beyond
(``sram-hot-view``).

Not run in r27: ``make mutant-proofs``, ``make respin-mutant-proofs``,
``make sdd6-mutant-proofs`` and ``sdd6-mutant-pdr`` (none on the grade's RTL,
which is ``sdd6``'s), ``make bench-probes``, ``make handshake-proof-ratios``,
the bad-input proof suites at the grade's band of five ``clk`` edges, and
the listed misses (``make race-misses``, ``reset-sweep-misses``), which fail
by design. The grade's own layout picture and congestion map are those of
run r26, whose layout this one equals.
