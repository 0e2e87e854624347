r29: release 3.2, stepping B's decision unit assertion corrected
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
d33c9e0 with an empty build folder, at six threads for the flow and twelve
for the sign-off command. It took 189 minutes 23 seconds (19:57:37 to 23:07:00 UTC on
2026-12-23); for 13 minutes of it CI ran beside it on another clone. It
rebuilt stepping A as released, patched stepping B's four changes onto its
final layout, built ``sdd6`` and ``sdd6_84`` from their patched RTL, signed
each off and ran our own checks.

Cause and fix
-------------

The decision unit's assertion ``a_done_in_budget`` looked back 17 cycles
for a start that found the factors ready and wanted ``done`` there, with
``disable iff (!core_rst_n)``. The disable acts only while ``core_rst_n`` is
low, so a legal core reset that fell a few cycles after the start was over
before the window was, and the assertion then judged the start that the
reset had cut; the decision unit behaves as specified there. Stepping B's
RTL now carries the patch ``rtl_decide_assertion``, which ``sdd6`` has
carried since release 2.1 and which also wants ``core_rst_n`` high at every
other edge of the window. It moved from ``sdd6/`` to ``eco/``, and ``sdd6``
applies the same file at its old place in its list. The assertion is not
synthesized, so no gate changed, and stepping B's layout is stepping A's
with its four changes, as before. Stepping A's RTL is frozen and keeps the
assertion as an erratum.

Three earlier attempts were stopped. The first ran in a clone where the
sign-off's lock check found no locked copy to compare (N/A). The second, of
a tree whose testbench carried a denser sweep inside a decision, failed the
lock check (``tb/sdd_tb.sv`` is a locked file), so the testbench went back
to its locked copy (commit 909321b). In the third, a sign-off process left
over from the second wrote into the new build folder, and the sign-off
command refused the folder (SIGNOFF ERROR). The test that fails
before the mend is the bench's core reset sweep on stepping B: its points 7
and 8, minimum resets 14 and 8 cycles before the last timing write, cut a
decision.

Verdicts::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS sdd6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd6_84: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against releases 1.2 and 3.1 (``make release-compare``)::

  build/sdd/1_synth.v: OK
  build/sdd/6_final.def: OK
  build/respin/synth/1_synth.v: OK
  build/respin/6_final.def: OK
  build/sdd6/1_synth.v: OK
  build/sdd6/6_final.def: OK
  build/sdd6_84/1_synth.v: OK
  build/sdd6_84/6_final.def: OK

Every synthesized netlist and final DEF equals run r28's byte for byte, so
stepping B's reference netlist from its mended RTL is the same as before,
and the sign-off command's records in ``runs/signoff.csv`` came out
unchanged for all four levels.

Stepping B
----------

::

  eco: annealing seed 1
  eco checks: 110 nets touched, 5 untouched nets rerouted, 0 antenna violations, 0 router markers, 0 wiring faults
  eco electrical: 0 slew or load violations on touched nets
  FIGURE change1_gates 21
  FIGURE change2_gates 22
  FIGURE change3_gates 7
  FIGURE change4_gates 8
  FIGURE gds_xor_layers 29
  FIGURE respin_clock_spacing 0
  equiv respin: PASS verdict EQUIVALENT (exit 0), 853 compare points, 100 outputs, 513 macro pins, registers 11171 in the RTL and 11531 in the netlist, wall 32 s, peak 1337 MB

The sign-off of ``sdd_respin`` ran its bench on the tree with all five RTL
patches and the bench's stepping patch, and its comparison of the final
netlist with that RTL rests 668 of 33,718 compare points on random cycles,
as in run r28. Setup at ss is +0.840 ns and hold at ff +0.055 ns.

.. image:: r29_respin_spares.png

The spare map of the respin (``build/respin/spare_layout.png``), the same
layout as run r28's.

Reset sweeps
------------

From the log::

  reset-sweeps: sdd: sweep: core reset, 104 points, 0 failed, 2 failed checks, 25 s, erratum, only a_done_in_budget failed, log build/sweep/sdd_core.log
  reset-sweeps: sdd: sdd_tb.dut.u_decide.a_done_in_budget failed in sweep point 7
  reset-sweeps: sdd: sdd_tb.dut.u_decide.a_done_in_budget failed in sweep point 8
  reset-sweeps: sdd: sweep: fabric reset, 104 points, 0 failed, 0 failed checks, 26 s, pass, log build/sweep/sdd_fabric.log
  reset-sweeps: sdd_respin: sweep: core reset, 104 points, 0 failed, 0 failed checks, 26 s, pass, log build/sweep/sdd_respin_core.log
  reset-sweeps: sdd_respin: sweep: fabric reset, 104 points, 0 failed, 0 failed checks, 26 s, pass, log build/sweep/sdd_respin_fabric.log
  reset-sweeps: sdd6: sweep: core reset, 114 points, 0 failed, 0 failed checks, 32 s, pass, log build/sweep/sdd6_core.log
  reset-sweeps: sdd6: sweep: fabric reset, 114 points, 0 failed, 0 failed checks, 34 s, pass, log build/sweep/sdd6_fabric.log
  reset-sweeps: sdd6_84: sweep: core reset, 114 points, 0 failed, 0 failed checks, 33 s, pass, log build/sweep/sdd6_84_core.log
  reset-sweeps: sdd6_84: sweep: fabric reset, 114 points, 0 failed, 0 failed checks, 33 s, pass, log build/sweep/sdd6_84_fabric.log
  core-sweep-b-case: stepping B without the mend fails a_done_in_budget at sweep points 7 8 (sweep: core reset, 104 points, 0 failed), every bench check passed, log build/sweep/core_b_case/core.log

Our own checks
--------------

All 40 steps passed::

  ci: 40 passed, 0 failed

Stepping A's core sweep passes only as the erratum of ``a_done_in_budget``,
at points 7 and 8, and ``make reset-sweep-misses``, which runs it plainly,
stays outside the run as a listed miss. Stepping B's core sweep passes
plainly, and on stepping B's tree without the patch it fails at the same
two points, with every bench check passed.
