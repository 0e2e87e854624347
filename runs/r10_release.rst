r10: release 1.0, both steppings signed off from a clean checkout
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
fb20cdc with an empty build folder, at six threads and ``-j 12``: the base
from RTL to GDS, its whole sign-off, our own checks and the hand-off views
with their bad-input cases, then the respin from the base's final database
with its own checks and bad inputs, its whole sign-off, its run report and
its views. It took 67 minutes (03:55 to 05:02), about 27 of them in the base's
sign-off and 26 in the respin's.

::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  FAILED: make run-report
  FAILED: make run-report RUN_DB=build/respin/6_final.odb
  ci: 10 passed, 2 failed

The two failed steps are the run report's SRAM input slew on each stepping,
the listed miss ``sram-input-slew``::

  MISS g_lane[3].u_lane.u_sram.u_macro/addr0[2] reaches 0.239 ns, above 0.15 ns
  MISS u_wpos.u_sram.u_macro/wmask0[0] reaches 0.208 ns, above 0.15 ns
  MISS u_wpos.u_sram.u_macro/din0[24] reaches 0.299 ns, above 0.15 ns
  MISS g_lane[1].u_lane.u_sram.u_macro/csb0 reaches 0.182 ns, above 0.15 ns

Every other step passed. ``runs/signoff.csv`` holds the 15 recorded figures
of each stepping.

Base (stepping A)
-----------------

The base is the layout of r08 and r09 again, figure for figure: setup +0.922
ns at ss, hold +0.085 ns at ff, 80,052 cells, 785,353 um2 of cell area,
97.2 mW, IR drop 0.84%, DRC, LVS, antennas and router clean. Its worst paths,
skews, cell breakdown and congestion map are in the record of r08. Our own
checks on it passed: floorplan, spares, clocks, constraints in both modes,
scan shift through all 16 chains, the reset simulation, the final netlist
proved equal to the RTL, and the views with their bad inputs.

Respin (stepping B)
-------------------

The ECO stage wired 35 spares, touched 79 nets, rerouted 2 others beside new
pins, and ended with no router marker, antenna violation, wiring fault or
slew or load violation on a touched net. Gate counts (``respin-gate-count``,
limit 29)::

  cells: base 268107, respin 268107
  FIGURE change1_gates 16
  FIGURE change2_gates 24
  eco_gate_count: PASS

Change 1 uses 12 spares and moves one pin on each of the four enable gates.
Change 2 uses 23 spares, among them ``spare_232_flop`` for ``SLIP_SEEN``, and
moves the data input of ``u_seq.acc_rdata[31]``.

Front-end XOR of the base and respin GDS (``respin-gds-xor``), the script's
summary of every layer that it compares (its run times left out)::

  layer                base shapes  respin shapes  xor polygons     xor um2
  22/21                    1074060        1074060             0       0.000
  22/22                     308880         308880             0       0.000
  33/42                    3732300        3732300             0       0.000
  33/43                    4591080        4591080             0       0.000
  64/5 nwell.label          246699         246699             0       0.000
  64/16 nwell.pin           252817         252817             0       0.000
  64/18 dnwell                   9              9             0       0.000
  64/20 nwell               409578         409578             0       0.000
  64/59                     247386         247386             0       0.000
  65/5 diff.label              288            288             0       0.000
  65/20 diff               1206681        1206681             0       0.000
  65/44 tap                 330810         330810             0       0.000
  66/5 poly.label            20268          20268             0       0.000
  66/15                        822            822             0       0.000
  66/20 poly               2098125        2098125             0       0.000
  66/44 licon1             6844090        6844090             0       0.000
  66/83                    1385280        1385280             0       0.000
  78/44 hvtp                345929         345929             0       0.000
  81/2                       79560          79560             0       0.000
  81/4 areaid.sc            554424         554424             0       0.000
  81/23                         31             31             0       0.000
  83/44 text               2210498        2210498             0       0.000
  93/44 nsdm                755028         755028             0       0.000
  94/20 psdm                596808         596808             0       0.000
  95/20 npc                 636720         636720             0       0.000
  122/16 pwell.pin          252821         252821             0       0.000
  235/0                     463320         463320             0       0.000
  235/4 prBoundary          371377         371377             0       0.000
  236/0                     203864         203864             0       0.000
  FIGURE gds_xor_layers 29
  gds_xor: PASS

The sign-off's frozen check kept placement, base layers, pins, pin order,
outline, ports and clock tree, and its goals read cells added, removed,
moved and resized as 0. The final netlist was proved equal to the patched
RTL by our equivalence check (853 compare points) and by the sign-off's
``rtl`` and ``equiv`` groups, and the patched testbench, coverage and
mutants ran on it.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - respin
   * - setup, func, ss (ns)
     - +0.922
     - +0.922
   * - hold, func and shift, ff (ns)
     - +0.085
     - +0.085
   * - setup, shift, ss (ns)
     - +22.858
     - +22.211
   * - slew and load violations
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 0.84%, 0.78%
     - 0.84%, 0.78%
   * - power (mW)
     - 97.24
     - 97.24
   * - coverage, lines and branches
     - 99.0%, 98.6%
     - 99.0%, 98.6%
   * - mutants, all and control
     - 93.3%, 100%
     - 93.3%, 95%
   * - DRC, LVS, antennas, router
     - clean
     - clean

The respin's run report (``make run-report RUN_DB=build/respin/6_final.odb``)
gives the same five worst setup paths at ss as the base's, from
``u_wpos.combine_weights`` into ``u_combine`` at +0.834 to +0.880 ns, and
the worst hold paths at ff from +0.108 ns (``spare_088_flop`` to
``u_combine.accumulator[4][1][12]``, a scan path) to +0.115 ns. The clock
trees are the base's, held by the frozen check, so their skews are those of
r08.

The shift setup fell by 0.65 ns on the new path from the ``rst_n`` pin,
which drives the core reset directly in test mode, to the ``SLIP_SEEN``
flop's data input. In the respin's mutants, mutant 94 (``kept_any`` stuck at
0 in ``lost_unkept``) survived where the base's run proved the same change
equivalent, as mutant 95. After the run, ``make respin-mutant-proofs``
proved it equivalent on the patched RTL with our equivalence check (146
compare points, 3 s), as ``make mutant-proofs`` had done for mutant 95 on
the base's.

The spare map (``doc/respin_spares.rst``) marks the used spares, and the
respin's views passed the same checks as the base's, with 80,921 nets in its
SPEF against the base's 80,887.

Not run here: ``make mutant-proofs`` (it fails on mutant 30, as listed), the
probe runs of the testbench, and the ECO's count of new wires inside a clock
net's non-default spacing.
