r25: release 2.2's ``sdd6`` against the sign-off timer, and its spare share
===========================================================================

Run r25 closes two findings on release 2.2 with runs on its own ``sdd6``.
It worked in a clone of commit edb2691 whose build folder holds ``sdd6`` as
``make sdd6`` built it there. That build is release 2.2's layout: the
sign-off's timing figures below equal run r24's (setup +1.01385 ns, hold
+0.089817 ns, 720,813 um2 of cells). For the spare share it also rebuilt
release 2.1's ``sdd6`` with ``make sdd6`` in a clone of commit 2203453, at
the Makefile's six threads (2 minutes, from the tools' caches). Its final
database has the 720,116 um2 of cells that run r22 recorded.

The sign-off timer and the joint-input term
-------------------------------------------

The hook ``tools/views_timing.tcl`` turns the layout tool's joint-input term
off where the timing model is written and in the check's full-timing
sessions, because the sign-off timer is taken to have no such term. We
compared the sign-off command's own slacks with full timing in the layout
tool, with the term off and on, on the same final database, its parasitics
and the functional constraints.

The sign-off side is ``signoff run signoff/sdd6.toml --only timing -v -j 4
--out build/signoff/g1-timing`` (5 minutes, SIGNOFF PARTIAL with 8 checks
passed and the rest not run). Its ``report.json`` has no item for a port.
Its timer's facts file, ``timing/func/CORNER/sta.tsv``, lists the worst
slack of every endpoint with the start of that path, for example at ss::

  slack  min  hold          0  0.730659  u_ahb.data_mask[1]$_DFFE_PN0P_/D  haddr[0]
  slack  max  setup         0  6.177084  u_ahb.data_mask[3]$_DFFE_PN0P_/D  haddr[5]
  slack  max  output setup  1  7.291685  hrdata[8]  u_ahb.data_select[0]$_DFF_PN0_/Q

For an output this is the port's own slack. For an input, the sign-off
gives a figure only at an endpoint whose worst path starts at that input,
so we compare there, the same path in both timers. Where another input
starts the endpoint's worst path, the sign-off has no figure for the port.

The layout tool's side is ``scripts/port_slacks.tcl``, run in the layout
tool on ``build/sdd6/6_final.odb`` with the sign-off's own parasitics
(``parasitics/ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef`` of that run) and
``constraints/sdd_func.sdc``, read as the sign-off reads them. It writes each
port's worst setup and hold slack and the far end of that path. Each corner
ran with ``TIMING_HOOK=tools/views_timing.tcl`` (term off), with
``TIMING_HOOK=tools/joint_inputs_on.tcl`` (term on), and with no hook, whose
files equal those of the term-on run byte for byte at both corners. The
script and the term-on hook are new in this run and were read from the
project's working tree, with the clone as the working folder. The run at ss
with the term off had this environment, and the layout tool's command of
``tools/tools.mk`` at four threads ran the script::

  BUILD_DIR=build/sdd6 THREADS=4 FLOW_LEVEL_SETTINGS=flow/sdd6.tcl
  DESIGN_DB=build/sdd6/6_final.odb CORNER=slow SDC_FILE=constraints/sdd_func.sdc
  SPEF_FILE=build/signoff/g1-timing/parasitics/ss_100C_1v60.spef
  TIMING_HOOK=tools/views_timing.tcl SLACK_FILE=build/r25/ports_off_slow.tsv

With the term on, these ports lose slack: at ss, the hold of ``haddr[0]``
(8.40 ps) and ``haddr[1]`` (4.12 ps), the hold of nine ``hwdata`` bits
(1.10 to 1.15 ps), and the setup of eleven host inputs into
``u_ahb.data_mask[3]`` (1.89 ps); at ff, no port by more than 0.61 ps. No
output moves at either corner, ``hrdata[8]`` included. In ns, with the
differences from the sign-off in ps:

.. list-table::
   :header-rows: 1

   * - corner, port, check (endpoint)
     - sign-off
     - term off
     - term on
   * - ss, ``haddr[0]`` hold (``data_mask[1]``)
     - 0.730659
     - 0.730642 (-0.02)
     - 0.722239 (-8.42)
   * - ss, ``haddr[1]`` hold (``data_mask[1]``)
     - none, that endpoint's worst path starts at ``haddr[0]``
     - 0.730719
     - 0.726601
   * - ss, ``haddr[5]`` setup (``data_mask[3]``)
     - 6.177084
     - 6.176705 (-0.38)
     - 6.174818 (-2.27)
   * - ss, the ten other inputs whose setup moves (``data_mask[3]``)
     - none, that endpoint's worst path starts at ``haddr[5]``
     - 6.254605 to 6.901678
     - 1.89 ps less each
   * - ss, ``hwdata[0]`` hold (``cfg_shadow_threshold[0]``)
     - 0.727329
     - 0.727092 (-0.24)
     - 0.725962 (-1.37)
   * - ss, the nine ``hwdata`` bits whose hold moves (their
       ``cfg_shadow_threshold`` bits)
     -
     - -0.24 to +0.60
     - -1.37 to -0.54
   * - ss, ``hrdata[8]`` setup
     - 7.291685
     - 7.232460 (-59.2)
     - 7.232460 (-59.2)
   * - ss, ``hrdata[8]`` hold
     - 1.924847
     - 1.895916 (-28.9)
     - 1.895916 (-28.9)
   * - ff, ``haddr[0]`` hold (``data_mask[1]``)
     - 0.153077
     - 0.153104 (+0.03)
     - 0.153083 (+0.01)
   * - ff, ``hrdata[8]`` setup
     - 9.691211
     - 9.670520 (-20.7)
     - 9.670520 (-20.7)
   * - ff, ``hrdata[8]`` hold
     - 0.615298
     - 0.594746 (-20.6)
     - 0.594746 (-20.6)

Over every input whose worst path the sign-off reports as its own (179 for
setup and 194 for hold at ss), the layout tool with the term off is within
-1.25 to +0.80 ps of the sign-off, and within 0.23 ps at ff. With the term
on, the same paths reach 8.42 ps below the sign-off at ss. The sign-off
timer therefore takes no joint-input term: on ``haddr[0]``'s hold path it
gives the term-off slack to 0.02 ps, where the term would take 8.4 ps.
``tools/views_timing.tcl`` rests on what the sign-off does, and the views fix
stands.

The outputs differ between the two timers by an amount that does not move
with the term. The layout tool gives 29 to 345 ps less setup slack at ss
and 21 to 128 ps less at ff, and up to 344 ps less hold slack. We reported
the paths to ``scan_out[1]`` and ``hrdata[8]`` at ss in a session of the
layout tool and in one of openroad on the sign-off's own database, which
gave the sign-off's slacks (2.1666 and 7.2917 ns); neither session was kept.
The arrivals agree within 1.4 ps and the difference is in the required
time. The port budgets count from a register's clock pin
(``-reference_pin``), and the layout tool takes that pin's early arrival
with a reconvergence credit (3.902 and 0.352 ns on ``hrdata[8]``), where the
sign-off timer takes its late arrival with none (4.312 ns). For the core clock the two also pick different
registers at the mean arrival. This is pessimism of the layout tool's own
timing at the outputs only. The views check is not affected, because its
sessions set port delays against the clock alone, with no reference pin.

Spare share of ``sdd6``
-----------------------

The spare check (``scripts/check_spares.tcl``, as ``make sdd6-check-final``
runs it) on release 2.2's final database reads::

  FIGURE spare_groups 384
  FIGURE spare_area_um2 18738.0
  FIGURE spare_tie_area_um2 1441.4
  FIGURE standard_cell_area_um2 720812.6
  FIGURE spare_share_pct 2.600
  FIGURE spare_share_with_ties_pct 2.800
  check_spares: PASS

The same check on the placed design (``STAGE=place``, as
``sdd6-check-spares`` runs it) reads 2.742% and 2.953%, over 683,337.9 um2 of
cells. The spare cells are the same at both stages, and the clock tree and
repair add 37,475 um2 of other cells. The same two runs on release 2.1's
rebuilt ``sdd6`` give:

.. list-table::
   :header-rows: 1

   * - build, database
     - spare cells (um2)
     - standard cells (um2)
     - share (with ties)
   * - release 2.1 (r22), placed
     - 18,738.0
     - 683,241.5
     - 2.743% (2.953%)
   * - release 2.1 (r22), final
     - 18,738.0
     - 720,115.6
     - 2.602% (2.802%)
   * - release 2.2 (r24), placed
     - 18,738.0
     - 683,337.9
     - 2.742% (2.953%)
   * - release 2.2 (r24), final
     - 18,738.0
     - 720,812.6
     - 2.600% (2.800%)

The spare area did not change between the releases, and every earlier
record of ``sdd6`` gives the final database's share. r22's 2.60% (2.80%) is
its own final figure (2.602% on the rebuild), which rounds as the base's
2.60% of run r11 does. r17's 2.590% and r19's 2.65% (2.85%) are not rebuilt
here, but they follow, to the rounding, from 388 groups of 48.80 um2 and the
final cell areas in ``runs/signoff.csv`` (731,040 and 715,874 um2 give
2.590% and 2.645%). Run r24's record took its figure from the placed design,
so its 2.74% (2.95%) was wrong as the level's share, which every other
record, the base's of run r11 included, takes on the final database. It is
corrected to 2.60% (2.80%) in ``runs/r24_release.rst``. The table of
``sdd6`` in the README still gives 2.74% (2.95% with ties) and needs the
same correction.

Not run
-------

- The whole sign-off and its other groups. Only ``--only timing`` ran, and
  only its functional mode at ss and ff was compared. The shift mode and
  the typical corner were not.
- The hand-off views of release 2.2 were not rebuilt or checked in this run.
- For ``haddr[1]``'s hold and for ten of the eleven inputs whose setup moves,
  the sign-off has no figure of the port's own, as the table shows.
- The output differences were traced on two ports only. They are not
  listed in ``signoff/pending``, since no check fails on them.
- ``scripts/port_slacks.tcl`` prints figures and judges nothing. It was seen
  to stop with a MISS and exit 1 on a missing parasitics file.
