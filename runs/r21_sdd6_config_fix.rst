r21: ``sdd6``'s configuration request fix (finding X4), and fixes of X5 tried
==========================================================================

Run r21 took finding X4 of the design review, a configuration hold copy
loaded during a core reset that spans only three ``hclk`` edges and taken by
the core after it, from a listed miss of every level to a fix in ``sdd6``,
and tried three fixes of X5 (events across resets in ``sdd6``), none of which
was taken. It ran on a build of its own at commits efdfbbb to 776869b.

The fix
-------

The host side loads the hold copy in a cycle that sees the core ready and
raises the request one cycle later. If the ready synchronizer shows a core
reset in between, the request of steppings A and B still rises, possibly
after the reset ended, and the core, which has already seen the request low,
takes a copy loaded during the reset, whose ``ENABLE`` may be 1. The patch
``sdd6/rtl_config_reset`` raises the request only if that cycle still sees
the core ready; otherwise the load is dropped and, since the configuration
stays pending, loaded again once the core is ready, with ``ENABLE`` at 0. An
access request is already raised only from a cycle that sees the core ready,
so both requests now follow the same rule.

Configuration case
------------------

``tests/config_race_tb.sv`` (make race-cases, race-errata, race-bench-cases),
all at the bench's default steps of 0.25 ns::

  config-A-48: config race: hclk 20.833 ns, 21684 cases, 0 failed, 0 checks failed
  config-B-48: config race: hclk 20.833 ns, 21684 cases, 0 failed, 0 checks failed
  config-sdd6-48: config race: hclk 20.833 ns, 21684 cases, 0 failed, 0 checks failed
  config-A-48-edges: config race: hclk 20.833 ns, 21684 cases, 0 failed, 0 checks failed
  config-B-48-edges: config race: hclk 20.833 ns, 21684 cases, 0 failed, 0 checks failed
  config-sdd6-48-edges: config race: hclk 20.833 ns, 21684 cases, 0 failed, 0 checks failed
  config-A-24: config race: hclk 41.667 ns, 43368 cases, 0 failed, 0 checks failed
  config-B-24: config race: hclk 41.667 ns, 43368 cases, 0 failed, 0 checks failed
  config-sdd6-24: config race: hclk 41.667 ns, 43368 cases, 0 failed, 0 checks failed
  config-sdd6-24-edges: config race: hclk 41.667 ns, 43368 cases, 0 failed, 0 checks failed
  config-A-24-edges: config race: hclk 41.667 ns, 43368 cases, 2210 failed, 2210 checks failed
  config-B-24-edges: config race: hclk 41.667 ns, 43368 cases, 2210 failed, 2210 checks failed
  race-bench-cases: config_request_ungated: 143 failed checks, 143 of them expected

The failures of A and B are all "the core took ENABLE 1 after the reset",
76.982 to 93.732 ns after ``rst_n`` rose. ``sdd6``'s RTL without the patch,
run apart on the same case at 24 MHz with the 2 T(hclk) reset, failed the
same 2,210 of 43,368 cases. The ten passing runs and the two errata took
28 s together at twelve jobs. The first trial of the bench hung: a negative
delay for a fall before the reference edge waited until the watchdog, and the
bench now counts the fall from the edge before the address phase.

Handshake property check
------------------------

::

  proof config-stale fixed: PASS proved in 0 s
  proof suite fixed fixed: PASS 25 of 25 as expected
  proof config-stale unfixed: FAIL counterexample of 35 steps, 16 clk and 9 hclk edges (hclk/clk 0.56, ...)
  proof suite cases unfixed: PASS 5 of 5 as expected
  proof suite inherent fixed: PASS 1 of 1 as expected
  proof P3 fixed: FAIL counterexample of 80 steps, 25 clk and 25 hclk edges (hclk/clk 1.00, ...)
  proof suite misses fixed: FAIL 0 of 1 as expected

The configuration copy's property is proved on ``sdd6`` with both resets
free and the ratio free from 1/4 to 4; before the patch it failed there
(counterexample of 34 steps at a ratio of 0.56). P3 with both resets free
(X5) is the one listed miss left.

Fixes of X5 tried
-----------------

Three scratch copies of ``sdd6``'s ``sdd_ahb`` were checked with P3 (settle
2, quiet 1), with both resets free and with no reset after the first. None
was kept:

- The host side returns all ones in place of its seen copy until it has seen
  the core ready for three ``hclk`` edges. P3 fails with both resets free
  (63 steps) and with no reset after the first (54 steps): an event that the
  core takes while the returned copy still reads all ones is dropped.
- The same, with events taken in that wait held for the first flip after
  it. P3 fails at its bound of 16 ``hclk`` edges (55 and 58 steps) and with
  the bound raised to 40 (122 steps with both resets free, 108 with no reset
  after the first). In the last trace the fabric reset ends before the host
  side shows the core's reset, the returned copy passes the toggles' value
  and then all ones, and the toggle flips twice in a row, so the pair
  cancels.
- The same, with the returned copy at all ones from the fabric reset on.
  P3 fails at the bound of 16 with both reset settings (50 and 53 steps) and
  at 40 with both resets free (118 steps); the run at 40 with no reset after
  the first was stopped without an answer, and the traces were not
  analysed.

``sdd6`` sign-off
-----------------

``make sdd6`` rebuilt the derivative from its patched RTL at the frozen
outline (synthesis to GDS in 1 minute 48 seconds), and the sign-off command
ran on it at eight threads (``signoff run signoff/sdd6.toml``, without
``--record``), 24 minutes::

  PASS  drc          3 of 3 items passed, 1427 s
  PASS  goals        7 of 7 items passed, 0 s
  FAIL  record       18 of 20 items passed, 0 s
          fail setup_slack_ns: 0.80078, recorded as 0.47586 (within 0.256)
          fail wire_length_um: 3.5062e+06, recorded as 3.5932e+06 (within 7.19e+04)
  SIGNOFF FAIL sdd6 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but the record passed. The record check compares the figures
with those of ``runs/signoff.csv`` from run r19, and the rebuilt layout has
0.325 ns more setup slack and 2.4% less wire; the whole sign-off of run r22
records the new figures with ``--record``. Its figures: setup +0.801 ns, hold
+0.076 ns, 45,954 synthesized cells, 720,120 um2 of cells, 79.9 mW, bench
278/505/0/275/26.

The sign-off's mutants check drew the same two survivors as before, the
read-hold mutant now at line 558 of ``sdd_ahb`` (was 553). ``make
sdd6-run-report`` on the final database::

  PATH func_slow max    0.628  u_decide.stage[0]$_DFFE_PN0P_/Q -> u_decide.best_metric[3][0]$_DFF_PN0_/D
  PATH func_fast min    0.080  u_ingress.g_half[0].g_beat[5].beat_data[80]$_DFF_P_/Q -> u_ingress.g_half[0].g_beat[2].beat_data[80]$_DFF_P_/SCD
  PATH shift_slow max   18.449  rst_n -> g_lane[4].u_lane.read_addr_q[6]$_DFF_PN0_/RESET_B
  FIGURE sram_address_slew_ns 0.122 g_lane[3].u_lane.u_sram.u_macro/addr0[5]

The figures of the release come from the whole sign-off of run r22.
