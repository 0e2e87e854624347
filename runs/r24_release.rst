r24: release 2.2, whole sign-off from a clean checkout with sdd6's event link
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
6eb56a6 with an empty build folder, at six threads for the flow and twelve
for the sign-off command. It took 137 minutes 43 seconds (14:15:49 to
16:33:32 UTC on 2026-12-22); a CI run shared the machine in its first
twelve minutes. It rebuilt both steppings and ``sdd6`` from the RTL, signed
each off, compared steppings A and B with release 1.2, and ran our own
checks. ``sdd6`` carries the patch ``rtl_event_link`` of run r23. The
commits from a3b811d to 6eb56a6 change only records and documents, so the
RTL, scripts and constraints are those that run r23 built.

A first whole sign-off of commit a3b811d, on 2026-12-20, ended with the same
three verdicts and 29 of 29 steps in 9,294 s, and the same figures of
``sdd6`` in ``runs/signoff.csv``; its build folder and log were lost with
the machine before this record was written, so that run is not counted and
this one is the release run.

Verdicts::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sdd6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Steppings A and B::

  build/sdd/1_synth.v: OK
  build/sdd/6_final.def: OK
  build/respin/synth/1_synth.v: OK
  build/respin/6_final.def: OK

Only ``sdd6``'s rows of ``runs/signoff.csv`` changed (setup +1.014 ns, hold
+0.090 ns, 45,598 synthesized cells by the sign-off's count, 720,813 um2 of
cells, 80.05 mW, 3,479,230 um of wire). They equal those of run r23's
rebuild at six threads.

Our own checks
--------------

All 29 steps passed::

  ci: 29 passed, 0 failed

Among them, from the log::

  check_views liberty: PASS, 322 pins, 516 arcs, 632 port slacks from 0.4 ps optimistic to 7.4 ps pessimistic against full timing (limits 5 and 25 ps)
  check_views liberty: PASS, 322 pins, 516 arcs, 632 port slacks from 0.0 ps optimistic to 3.8 ps pessimistic against full timing (limits 5 and 25 ps)
  eventreset-sdd6-48: event reset race: hclk 20.833 ns, 169024 cases, 0 failed, 110677 excused, latency after reset min 4 max 10 hclk cycles, latency with the link settled min 4 max 4 hclk cycles
  eventreset-sdd6-24: event reset race: hclk 41.667 ns, 315680 cases, 0 failed, 201200 excused, latency after reset min 4 max 8 hclk cycles, latency with the link settled min 4 max 4 hclk cycles
  eventreset-sdd6-19: event reset race: hclk 51.280 ns, 383840 cases, 0 failed, 244059 excused, latency after reset min 4 max 8 hclk cycles, latency with the link settled min 4 max 4 hclk cycles
  race-cases: 28 runs passed, logs in build/race
  race-errata: 11 runs failed on their expected checks, logs in build/race
  race-bench-cases: 6 mutants failed on their expected checks, logs in build/race/mutants
  proof P3 fixed: PASS proved in 67 s, log build/proof/fixed/P3/pdr.log
  proof P3 fixed bound-32: FAIL counterexample of 113 steps, 27 clk and 48 hclk edges (hclk/clk 1.78, ...)
  proof no-spurious-event fixed: PASS proved in 13 s, log build/proof/fixed/no-spurious-event/pdr.log
  proof suite fixed fixed: PASS 27 of 27 as expected
  proof suite cases unfixed: PASS 5 of 5 as expected
  proof P3 release-2.1: FAIL counterexample of 113 steps, 31 clk and 43 hclk edges (hclk/clk 1.39, ...)
  proof P3 release-2.1 earlier-form: FAIL counterexample of 106 steps, 33 clk and 39 hclk edges (hclk/clk 1.18, ...)
  proof suite release-2.1 release-2.1: PASS 2 of 2 as expected
  proof suite unmasked unmasked: PASS 1 of 1 as expected
  proof suite inherent fixed: PASS 1 of 1 as expected
  reset-sweeps: sdd6: sweep: core reset, 114 points, 0 failed, 0 failed checks, 64 s, pass
  reset-sweeps: sdd6: sweep: fabric reset, 114 points, 0 failed, 0 failed checks, 54 s, pass
  lanes7-reset-sweeps: sweep: core reset, 114 points, 0 failed, 0 failed checks, 33 s, pass
  lanes7-reset-sweeps: sweep: fabric reset, 114 points, 0 failed, 0 failed checks, 32 s, pass
  equiv place: PASS verdict EQUIVALENT (exit 0), 727 compare points, 100 outputs, 399 macro pins
  model check: 413 passed, 0 failed

The bad input of the event reset case, release 2.1's ``sdd6`` RTL, failed
as it must at each rate (from the logs in ``build/race``)::

  event reset race: hclk 20.833 ns, 169024 cases, 24128 failed, 114912 excused, latency after reset min 4 max 5 hclk cycles, ...
  event reset race: hclk 41.667 ns, 315680 cases, 33216 failed, 214155 excused, latency after reset min 4 max 5 hclk cycles, ...
  event reset race: hclk 51.280 ns, 383840 cases, 36544 failed, 257632 excused, latency after reset min 4 max 5 hclk cycles, ...

The hand-off views of all three levels passed their checks at both corners
(base 0.9 ps optimistic to 8.0 ps pessimistic at ss, respin 0.3 to 8.0,
``sdd6`` 0.4 to 7.4), with each check failing on its broken copy.

``sdd6`` against release 2.1
----------------------------

.. list-table:: ``sdd6`` against run r22
   :header-rows: 1

   * - figure
     - r22
     - r24
   * - setup slack at ss, func
     - +0.801 ns
     - +1.014 ns
   * - hold slack at ff
     - +0.076 ns
     - +0.090 ns
   * - setup slack, func at tt and ff, shift at ss
     - +3.287, +4.252, +18.370 ns
     - +3.521, +4.438, +22.592 ns
   * - port skew at ss (sign-off figure; core, fabric and scan clocks)
     - 0.175 ns
     - 0.093 ns (0.076, 0.027, 0.093)
   * - cells synthesized (sign-off count), placed, final
     - 45,954, 68,313, 73,064
     - 45,598, 67,801, 72,670
   * - utilization (own check, sign-off)
     - 45.94%, 47.1%
     - 45.95%, 47.1%
   * - IR drop
     - 0.70% (12.5 mV)
     - 0.70% (12.5 mV on VSS; 0.68% on VDD)
   * - power (SRAMs)
     - 79.9 mW (56.1)
     - 80.05 mW (56.1)
   * - spares (with ties), worst reach, over the strips
     - 2.60% (2.80%), 58.3 um, 56.4 um
     - 2.60% (2.80%), 58.3 um, 56.4 um (corrected in run r25)
   * - spare flops on clock leaves and in chains
     - 384 of 384
     - 384 of 384
   * - worst SRAM input slew at ss
     - 0.122 ns
     - 0.123 ns
   * - half-cycle read slack at ss
     - 4.213 ns
     - 4.295 ns
   * - largest SRAM clock-to-output, setup, hold
     - 4.639, 5.793, 0.124 ns
     - 4.722, 5.973, 0.144 ns
   * - coverage, mutants (all, control)
     - 99.0%, 98.8%; 93.3%, 100%
     - 99.0%, 98.8%; 93.3%, 95%
   * - bench figures (spacing, sustained, dropped, pass, decision)
     - 278, 505, 0, 275, 26
     - 278, 505, 0, 275, 26
   * - hand-off model at ss
     - ``hrdata[8]`` 36.4 ps pessimistic (fail)
     - 0.4 ps optimistic to 7.4 ps pessimistic (pass)

The worst setup path is in the combining array
(``u_combine.partial_low[5][1][3]`` to ``u_combine.product[5][1][20]``), the
worst hold path into the scan data pin of a spare flop. The spare share is
the own check's ``spare_share_pct`` on the final database (``make
sdd6-check-final``), 2.600% and 2.800% with ties, within the specification's
2 to 3%, as in r22. This record first gave 2.742% (2.953%), which is the same
check on the placed design, before the clock tree and repair add 37,475 um2
of cells. The spare cells are 18,738 um2 at both stages. Run r25 found the
mix of stages and corrected the figure. The control-logic mutant score falls from 100% to 95%
because mutant 94 survives, which our equivalence check proves equivalent
(verification notes, section Surviving mutants). The SRAM power is the
typical view's 21.1 mW plus the configured 5 mW for each of the seven SRAMs.

The sign-off command's comparison of the final netlist with the RTL rests 568
of 31,345 compare points on random cycles (578 of 31,315 in r22). The
layout picture of ``sdd6`` is ``runs/r24_sdd6_layout.png`` and its
congestion map ``runs/r24_sdd6_congestion.png`` (peak bin density 1.70).

Not run in r24: ``make mutant-proofs``, ``make respin-mutant-proofs``,
``make sdd6-mutant-proofs`` and ``sdd6-mutant-pdr``, ``make bench-probes``,
``make handshake-proof-ratios``, and the listed misses (``make race-misses``,
``reset-sweep-misses``), which fail by design. ``make sdd6-mutant-proofs``
was run in r23 (mutant 94 equivalent in 4 s).
