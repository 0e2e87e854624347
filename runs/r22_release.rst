r22: release 2.1, whole sign-off from a clean checkout with sdd6's fifth patch
==============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
9b37dc1 with an empty build folder, at six threads for the flow and twelve
for the sign-off command. It took 140 minutes 27 seconds (01:23:31 to
03:43:58 UTC); the end of run r21's sign-off and a CI run shared the machine
in its first twenty minutes. It rebuilt both steppings and ``sdd6`` from the
RTL, signed each off, compared steppings A and B with release 1.2, and ran
our own checks. ``sdd6`` carries the patch ``rtl_config_reset`` of run r21.

A whole sign-off of commit dea4a50 (the release before that patch) had been
started at 00:39 in another clone and was stopped at 01:23, after SIGNOFF
PASS on ``sdd`` and during the respin's sign-off, when the patch made it
obsolete; it is not counted.

Verdicts::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sdd6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Steppings A and B::

  build/sdd/1_synth.v: OK
  build/sdd/6_final.def: OK
  build/respin/synth/1_synth.v: OK
  build/respin/6_final.def: OK

Only ``sdd6``'s rows of ``runs/signoff.csv`` changed (setup +0.801 ns, hold
+0.076 ns, 45,954 synthesized cells by the sign-off's count, 720,116 um2 of
cells, 79.9 mW, 3,506,228 um of wire). They equal those of run r21's
rebuild, so the flow repeated exactly at six threads.

Our own checks
--------------

One of the 29 steps failed::

  MISS port hrdata[8]: setup slack 12.1288 ns through the model, 12.1652 ns in full timing (-36.4 ps)
  check_views liberty: FAIL, 1 misses
  FAILED: make sdd6-views sdd6-check-views sdd6-test-views
  ci: 28 passed, 1 failed

The timing model of ``sdd6`` at ``ss_100C_1v60`` shows 36.4 ps less slack on
``hrdata[8]`` than full timing, where the check allows 25 ps; every other
port is within 4 ps, and the fast corner's model passes (0.0 to 3.5 ps
pessimistic). The rest of that step was run on the same build with ``make
-k`` (2 minutes): the fast model, the four constraint files and the views'
bad-input cases all passed.

What was read of the cause, in sessions of the layout tool on r22's build:
with the same netlist, parasitics and port constraints and no derates, the
timer puts the worst path to ``hrdata[8]`` (from ``u_ahb.data_select[1]``,
through the read multiplexer and the output buffer) at 8.152 ns with no
external load, while the model's clock-to-output arc at its first load
point, which is that load, reads 8.192 ns. Writing the model from the port
constraints instead of the mode's gives the same arc, and the clock arrivals
at the 7 registers that reach ``hrdata[8]`` differ by at most 8 ps, so
neither the constraints nor clock skew between those registers explains it.
For ``hrdata[9]`` the same comparison gives 8.539 against 8.543 ns. The cause
inside the model writer was not found. The model errs on the safe side, by
0.3% of the port's 12.13 ns of slack, and the check's limit was not changed.
It is listed as ``sdd6-model-hrdata8``. The r19 build of ``sdd6``, before
the patch, passed the same check.

The other steps passed, among them, from the log::

  race-cases: 25 runs passed, logs in build/race
  race-errata: 8 runs failed on their expected checks, logs in build/race
  race-bench-cases: 6 mutants failed on their expected checks, logs in build/race/mutants
  proof suite fixed fixed: PASS 25 of 25 as expected
  proof suite cases unfixed: PASS 5 of 5 as expected
  proof suite inherent fixed: PASS 1 of 1 as expected
  reset-sweeps: sdd6: sweep: core reset, 114 points, 0 failed, 0 failed checks, 46 s, pass
  reset-sweeps: sdd6: sweep: fabric reset, 114 points, 0 failed, 0 failed checks, 51 s, pass
  lanes7-rate: 244-cycle spacing fails as it must, on 1 check: pass_cycles 245 at 244-cycle spacing
  equiv place: PASS verdict EQUIVALENT (exit 0), 727 compare points, 100 outputs, 399 macro pins
  model check: 413 passed, 0 failed

.. list-table:: ``sdd6`` against run r19
   :header-rows: 1

   * - figure
     - r19
     - r22
   * - setup slack at ss, func
     - +0.476 ns
     - +0.801 ns
   * - hold slack at ff
     - +0.086 ns
     - +0.076 ns
   * - setup slack, func at tt and ff, shift at ss
     - +3.381, +4.349, +18.440 ns
     - +3.287, +4.252, +18.370 ns
   * - port skew
     - 0.215 ns
     - 0.175 ns
   * - cells synthesized (sign-off count), placed, final
     - 45,908, 68,323, 72,093
     - 45,954, 68,313, 73,064
   * - utilization (own check, sign-off)
     - 45.84%, 47.0%
     - 45.94%, 47.1%
   * - IR drop
     - 0.69%
     - 0.70% (12.5 mV)
   * - power (SRAMs)
     - 79.0 mW (56.1)
     - 79.9 mW (56.1)
   * - spares (with ties), worst reach, over the strips
     - 2.65% (2.85%), 58.3 um, 56.4 um
     - 2.60% (2.80%), 58.3 um, 56.4 um
   * - spare flops on clock leaves and in chains
     - 388 of 388
     - 384 of 384
   * - worst SRAM input slew at ss
     - 0.124 ns
     - 0.122 ns
   * - half-cycle read slack at ss
     - 4.378 ns
     - 4.213 ns
   * - largest SRAM clock-to-output, setup, hold
     - 4.799, 5.720, 0.178 ns
     - 4.639, 5.793, 0.124 ns
   * - coverage, mutants
     - 99.0%, 98.8%; 93.3%, 100%
     - 99.0%, 98.8%; 93.3%, 100%
   * - bench figures
     - 278, 505, 0, 275, 26
     - 278, 505, 0, 275, 26

The sign-off command's comparison of the final netlist with the RTL rests 578
of 31,315 compare points on random cycles (571 in r19). The layout picture of
``sdd6`` is ``runs/r22_sdd6_layout.png`` and its congestion map
``runs/r22_sdd6_congestion.png`` (peak bin density 1.50).

Not run in r22: ``make mutant-proofs``, ``make respin-mutant-proofs``,
``make sdd6-mutant-proofs`` and ``sdd6-mutant-pdr``, ``make bench-probes``,
``make handshake-proof-ratios``, and the listed misses (``make
race-misses``, ``reset-sweep-misses``, ``handshake-proof-misses``), which
fail by design; ``make handshake-proof-misses`` was run in r21.
