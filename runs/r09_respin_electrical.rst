r09: the base again, and the respin's first whole sign-off
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
3ba633c with an empty build folder, at six threads and ``-j 12``. It took
81 minutes, about 32 of them in the base's sign-off and 38 in the respin's.

Base
----

The base came out exactly as in r08: the same 15 recorded figures, SIGNOFF
PASS with 29 checks passed, and the same worst paths, skews, cell breakdown
and SRAM input slews (run report failed on the listed miss
``sram-input-slew``). The hand-off views of the base and their bad-input
cases passed::

  check_views gds: PASS, top sdd inside the die with the DEF's 268107 instances, 565 pin shapes of 324 ports
  check_views liberty: PASS, 322 pins, 516 arcs, 632 port slacks from 0.3 ps optimistic to 8.9 ps pessimistic
  check_views liberty: PASS, 322 pins, 516 arcs, 632 port slacks from 0.0 ps optimistic to 3.9 ps pessimistic
  check_views sdc-slack: PASS, 4 path groups within 0.0 ps of the source constraints (tolerance 1 ps)

Respin
------

The ECO stage, the gate count (change 1: 17 cells, change 2: 18), the XOR
(29 layers, no difference), the spare map and the equivalence with the
patched RTL passed, as did each check's bad input. The respin's sign-off
failed on the electrical check alone::

  FAIL  electrical   9 of 19 items passed, 176 s
        fail slew/func/ss_100C_1v60: 65 pins over; worst spare_161_mux2/S 3.915 ns (at most 0.5)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_128_nand2/Y 249.3 fF (at most 93.39)
  PASS  frozen       7 of 7 items passed, 373 s
  PASS  drc          3 of 3 items passed, 1959 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF FAIL sdd_respin (not signed off): 29 passed; failed: electrical

Setup slack at ss fell from 0.922 ns to 0.118 ns. One spare NAND2 drove the
selects of the four mux2 that gated the working clock gates, which sit up to
1,140 um apart, so its net carried 249 fF. Every other violator was a new
net or a tapped register output that ran further than a single-strength
cell drives within 0.5 ns at ss. A spare NOR2 already failed over the 80 um
to the next spare group, and a register output failed with a branch of
120 um or more. The development run had checked routing, antennas and slack
but not slews, so this had not been seen.

The fix, in the next commit:

- Change 1 moves the four enable gates' ``~cancel_stage`` pins instead of
  the clock gates' enables. The enable gates sit within 50 um of each other
  next to the present bits, so one NAND2 drives all four pins, and the long
  enable wires keep their buffers.
- Three current pen signals cross the 200 um between their registers and the
  present bits through a spare inverter each, and a NOR2 drives only a gate
  of its own group.
- Change 2 repeats its set term twice with mux2 buffers on the 300 um to the
  flag, and reads the inputs of the NAND4 behind ``clear_perf_decision``
  because that net's NOR2 and NAND4 cannot take another load.
- The spare choice anneals against the reach of each driver, and the ECO
  stage fails on any slew or load violation of a touched net in its own
  extraction, which read 3.868 ns where sign-off read 3.915 ns.

On the same base the new lists passed the stage's own check with no violator
(gate counts 16 and 24). The whole sign-off of the result is run r10.

Also seen: ``make views check-views FINAL_DB=build/respin/6_final.odb``
rebuilt the respin from itself, because the respin's rules take their base
from ``FINAL_DB``. The views now take their database from ``VIEWS_DB``.
