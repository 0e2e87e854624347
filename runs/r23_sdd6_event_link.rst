r23: ``sdd6``'s event link (finding F2) and its timing model on ``hrdata[8]`` (finding F1)
======================================================================================

Run r23 rebuilt ``sdd6`` with its sixth patch ``rtl_event_link``, which
closes X5, and found why the hand-off timing model of release 2.1 was
36.4 ps pessimistic on ``hrdata[8]``. It ran on a build of its own at
commits c95d0f3 to 9f8fcfc.

The model's term on ``hrdata[8]``
---------------------------------

The model's clock-to-output arc is made, as the timer's public source
describes it, from the port's largest arrival over every path of the clock
edge, plus the port driver's delay at each load of the table, less the
driver's delay at the port net's own capacitance, both at the worst slew at
the driver's input. We compared each term on release 2.1's ``sdd6`` rebuilt at bbed5fa, whose
check gave the same 36.4 ps as r22, with derates off and no load on the port, in sessions
of the layout tool. The residual is the model's arc at clock slew 0 and at
its first load point (0.0061 pF, the port net's own capacitance) less the
timer's largest arrival at the port, rise and fall, in ps:

.. list-table::
   :header-rows: 1

   * - session
     - rise
     - fall
   * - as written (joint inputs on, the tool's default)
     - +24.1
     - +40.1
   * - ``set_joint_inputs 0`` before the writer
     - +4.6
     - +5.5
   * - driver's predecessor resized (its input slews 40% lower)
     - +23.2
     - +40.1
   * - port driver clkbuf_2 replaced by each of seven other cells
     -
     - +35.5 to +41.5
   * - ideal clocks, joint inputs on / off
     - +21.6 / +2.9
     - +35.2 / +0.6
   * - no parasitics, joint inputs on / off
     - +3.6 / +3.6
     - +35.6 / +5.4
   * - arc B2 to X of the a32o ``_038584_``, or C1 to X of the a221o after
       it, disabled
     - +4.6
     - +5.5
   * - ``_038584_``/A2 moved to an unrelated register
     - +4.6
     - +5.5

- Largest arrival over every path: this term holds the excess. With joint
  inputs on, the writer times the a32o ``_038584_`` as if its A2
  (``data_select[2]`` through a buffer) and B2 (``data_select[2]`` through a
  nand2 and an inverter) switched together, and adds 34.6 ps (fall) and
  19.5 ps (rise) to the path through B2 and the a221o's C1. The timer's own
  largest arrival at every output is the same with joint inputs on or off.
  The rise residual is smaller because the timer's worst rise path runs
  through the a221o's A1, which carries no excess.
- Driver's delay at the worst input slew against the path's own slew: no
  part of it. The residual is the same at all nine points of the table and
  did not move when the driver's input slews fell by 40%.
- Lumped against effective load: no part of it. The port net's effective
  capacitance is 0.00604 pF against 0.00606 pF lumped, and its wire delay is
  0.3 ps.
- What is left, +4.6 and +5.5 ps, is the baseline that every output has
  (0 to 8.2 ps), partly the clock tree (it falls to 0.6 ps with ideal
  clocks) and partly the port driver.

OpenROAD's own writer, from the DEF with the same parasitics and
constraints, gives an arc within 1.3 ps of its timer's arrival on every
output, but it writes no minimum arcs, its input arcs are 250 to 390 ps
optimistic and it has no supply pins, so it cannot replace the layout tool's
writer.

What changed since r19: r19's build of ``sdd6`` passed the check. Its worst
path to ``hrdata[8]`` ran from ``data_select[0]`` through two inverters, an
and2, a nand2b, an a2bb2o and an a221o to the two inverters and the clkbuf_2
at the port, and no gate on a path to the port had two inputs from one
signal: its model reads the same with joint inputs on or off, 5.3 ps above
the timer (fall). r22's RTL differs from r19's only by the patch
``rtl_config_reset``, in the configuration request whose pending state
``STATUS`` reads beside ``CORE_READY``, and synthesis built the read
multiplexer of bits 8 and 9 differently, with the a32o above.

The fix
-------

The model must stand for the block's timing as it is signed off, and the
sign-off timer has no term for inputs that switch together. A first fix set
``set_joint_inputs 0`` only where the model is written: ``hrdata[8]`` then
passed, but on this run's build the check found ``haddr[0]``'s hold 8.4 ps
optimistic, because full timing at the tool's default does take such a term
on some inputs' hold paths. The hook ``tools/views_timing.tcl`` therefore
sets it both where the model is written and in the check's sessions, so
that the model and full timing both time such inputs one by one, as sign-off
does. The check still compares every port's slack through the model with
full timing, with its limits of 5 ps optimism and 25 ps pessimism.

.. list-table::
   :header-rows: 1

   * - build and corner
     - before (joint inputs on)
     - after
   * - ``sdd6`` of r22, ss_100C_1v60
     - ``hrdata[8]`` 36.4 ps pessimistic (fail)
     -
   * - ``sdd6`` of r23, ss_100C_1v60
     -
     - 0.4 ps optimistic to 7.4 ps pessimistic
   * - ``sdd6`` of r23, ff_n40C_1v95
     -
     - 0.0 to 3.8 ps pessimistic
   * - base (stepping A's layout), ss / ff
     -
     - 0.9 ps optimistic to 8.0 ps pessimistic / 0.0 to 3.7 ps pessimistic

``make sdd6-test-views`` still fails each check on its broken copy.

The event link
--------------

The patch ``sdd6/rtl_event_link`` (specification, section Clocks and
resets) gives the event toggles a handshake of their own across resets. The
host side's ``event_link`` rises only while it sees the core ready, four
``hclk`` edges after a fabric reset, and with the core's ``event_link_ack``
back through a synchronizer. The core raises the acknowledge once it has
seen the link low after its own reset (its synchronizer of the link resets
to 1), and flips a toggle only while the link is up and the last flip of its
kind has arrived, holding each event until then. The section was read by
hand before the RTL (design review, H1 to H8), and its text was corrected on
five of the points.

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1's ``sdd6``
     - ``sdd6`` with the event link
   * - P3 as specified, both resets free, ``hclk`` 1/4 to 4 of ``clk``
     - counterexample (113 steps)
     - proved at 33 ``hclk`` edges (72 s), counterexample at 32 (223 s)
   * - P3 in its earlier form (settle 2, quiet 1, bound 16)
     - counterexample (106 steps)
     - fails when only the first resets are kept: an event just after them
       waits for the link (23 edges)
   * - no spurious ``STATUS`` bit
     - proved
     - proved (13 s); the copy without ``CORE_READY`` in the mask fails
   * - every other property of ``make handshake-proofs``
     - proved
     - proved (27 of 27 as expected)
   * - event reset case at 48 / 24 / 19.5 MHz
     - 24,128 / 33,216 / 36,544 cases fail
     - 0 of 169,024 / 315,680 / 383,840 fail
   * - ``make race-cases``, ``race-errata``, ``race-bench-cases``
     -
     - 28 passed, 11 failed as expected, 6 mutants caught
   * - reset sweeps at six lanes, core and fabric
     -
     - 114 points each, 0 failed
   * - seven-lane reset sweeps, core and fabric
     -
     - 114 points each, 0 failed

The testbench's fabric reset checks now accept either outcome only for an
event taken since the fabric reset began, and require a held event's bit once
33 ``hclk`` edges have passed from the release. Release 2.1's ``sdd6`` fails
them (``STATUS`` reads 0x110 where 0x118 is due after a fabric reset while a
pass was held, and 6 of 114 points of the fabric sweep).

Sign-off of the rebuilt ``sdd6``
--------------------------------

``make sdd6`` rebuilt the derivative from its patched RTL at its frozen
outline (4 min 42 s), and ``signoff run signoff/sdd6.toml -j 8`` (34 min)
passed every check but the record, whose figures are those of r22::

  PASS  crossings    8 of 8 items passed, 141 s
  PASS  equiv        6 of 6 items passed, 163 s
  PASS  slack        48 of 48 items passed, 230 s
  PASS  mutants      2 of 2 items passed, 718 s
  PASS  rtl          7 of 7 items passed, 858 s
  PASS  drc          3 of 3 items passed, 2016 s
  FAIL  record       19 of 20 items passed, 0 s
          fail excepted_endpoints: 430, recorded as 426 (within 0.02)
  figures: ... synth_cells=45598 ... power_mw=80.05 ... setup_slack_ns=1.0138 hold_slack_ns=0.089817

The crossing check takes the link and its acknowledge among its
synchronizers. The mutants check left mutant 94 besides the two known
survivors, which our equivalence check proves equivalent (verification
notes, section Results). ``make sdd6-views sdd6-check-views
sdd6-test-views`` passed on this build, and CI passed on a fresh clone of
9f8fcfc with an empty HOME in 714 s (ci: 11 passed), while the sign-off ran
beside it. The release run r24 records the figures.
