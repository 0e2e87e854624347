r19: release 2.1, whole sign-off from a clean checkout
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
da819a0 with an empty build folder, at six threads for the flow and twelve
for the sign-off command. It took 104 minutes 40 seconds (22:27 to 00:12
UTC). It rebuilt both steppings and ``sdd6`` from the RTL, signed each off,
compared steppings A and B with release 1.2, and ran our own checks, the new
ones of this release included.

Verdicts::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sdd6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Steppings A and B::

  build/sdd/1_synth.v: OK
  build/sdd/6_final.def: OK
  build/respin/synth/1_synth.v: OK
  build/respin/6_final.def: OK

Their recorded figures are unchanged, and only ``sdd6``'s rows of
``runs/signoff.csv`` changed (setup +0.476 ns, hold +0.086 ns, 45,908
synthesized cells by the sign-off's count, 715,874 um2 of cells, 79.0 mW).
They equal those of the last rebuild of run r18, so the flow repeated
exactly at six threads.

Our own checks
--------------

Two of the 29 steps failed::

  FAILED: make sdd6-cell-breakdown sdd6-congestion-map sdd6-driver-picture
  FAILED: make model-check perf-clear-order-case sdd6-mutant-proof-cases
  ci: 27 passed, 2 failed

- The cell breakdown of ``sdd6`` stopped on 23 cells of a name that its
  table of causes did not know, the strip scan enable buffers of run r18
  (``unmatched names: strip_scan_enable_N 23``). Commit 52336f4 adds them to
  the table, in the group of the strip scan repeaters. The congestion map and
  the driver picture had not run after it.
- The bad input of ``sdd6``'s mutant proofs names its mutation by line, and
  the patch ``rtl_fabric_arm`` had moved that line of ``sdd_ahb`` three lines
  down (``mutant table: FAIL build/sdd6/tree/rtl/sdd_ahb.sv:239 holds
  '(acc_ack_error_sync || !core_ready)' 0 times``). Commit 4f2baa5 gives the
  case and the survivors' table the tree's lines (242 and 553). The model
  check and the clear-order case had passed before it.

Neither commit touches a design, flow or constraint file, so the two steps
were run again on r19's build at commit 52336f4, as run r20 (23 s)::

  congestion_map: 272701 cells, peak bin density 1.46, wrote build/sdd6/congestion.png
  driver_picture: 7 sram, 0 strip, 69505 logic, 2328 spare, 260 driver placed in the layout, build/sdd6/driver_wing.png
  model check: 413 passed, 0 failed
  mutant sdd6-ahb-error-answer-inverted, mutated: FAIL verdict NOT-EQUIVALENT (exit 1), 152 compare points, ...
  mutant sdd6-ahb-error-answer-inverted: FAIL an output of sdd_ahb differs: was asserted in frame 22, ...
  ci: 2 passed, 0 failed

The other steps passed in r19, among them, from the log::

  race-cases: 15 runs passed, logs in build/race
  race-errata: 6 runs failed on their expected checks, logs in build/race
  race-bench-cases: 5 mutants failed on their expected checks, logs in build/race/mutants
  proof suite fixed fixed: PASS 24 of 24 as expected
  proof suite cases unfixed: PASS 4 of 4 as expected
  proof suite inherent fixed: PASS 1 of 1 as expected
  reset-sweeps: sdd: sweep: core reset, 104 points, 0 failed, 2 failed checks, 27 s, erratum, only a_done_in_budget failed
  reset-sweeps: sdd6: sweep: core reset, 114 points, 0 failed, 0 failed checks, 34 s, pass
  lanes7-rate: 244-cycle spacing fails as it must, on 1 check: pass_cycles 245 at 244-cycle spacing
  lanes7-reset-sweeps: sweep: core reset, 114 points, 0 failed, 0 failed checks, 32 s, pass

.. list-table:: ``sdd6`` against release 2.0
   :header-rows: 1

   * - figure
     - r17 (release 2.0)
     - r19 (release 2.1)
   * - setup slack at ss, func
     - +1.229 ns
     - +0.476 ns
   * - hold slack at ff
     - +0.083 ns
     - +0.086 ns
   * - cells synthesized, placed, final
     - 45,956, 68,706, 74,079
     - 45,915, 68,323, 72,093
   * - utilization (own check, sign-off)
     - 46.18%, 47.4%
     - 45.84%, 47.0%
   * - IR drop
     - 0.70%
     - 0.69%
   * - power
     - 80.1 mW
     - 79.0 mW
   * - worst SRAM input slew at ss
     - 0.131 ns
     - 0.124 ns
   * - half-cycle read slack at ss
     - 4.319 ns
     - 4.378 ns
   * - bench figures
     - 278, 505, 0, 275, 26
     - 278, 505, 0, 275, 26

The layout picture of ``sdd6`` is ``runs/r19_sdd6_layout.png`` and its
congestion map ``runs/r19_sdd6_congestion.png``.

Not run in r19: ``make mutant-proofs``, ``make respin-mutant-proofs``,
``make sdd6-mutant-proofs`` and ``sdd6-mutant-pdr`` (whose outcomes are the
verification notes' figures from commit f691c23), ``make bench-probes``,
``make handshake-proof-ratios``, and the listed misses (``make
race-misses``, ``reset-sweep-misses``, ``handshake-proof-misses``), which
fail by design. No full rerun of ``make signoff`` was made at 52336f4.
