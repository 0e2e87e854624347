r11: release 1.1, every SRAM input driven from beside its pin
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
7762aab with an empty build folder, at six threads: the base from RTL to GDS,
its whole sign-off, our own checks and the hand-off views with their
bad-input cases, then the respin from the base's final database with its own
checks and bad inputs, its whole sign-off, its run report and its views. It
took 69 minutes (12:09 to 13:18), about 24 of them in the base's sign-off and 30 in
the respin's.

::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  ci: 12 passed, 0 failed

Cause
-----

In release 1.0 (run r10) the run report read every SRAM's switching inputs
at up to 0.30 ns of slew at ss, against the 0.15 ns that it holds them to.
Port 0 of each SRAM has its data, mask and first address pins on the bottom
edge and the other address pins, ``csb0`` and ``web0`` on the west edge. Row
A is mirrored, so its bottom edge faces the row-free strip at the north core
edge, and row B's faces the 185 um without rows above the south band. The
worst pins of r10 were exactly these, each driven by a buf_16 from the band
between the rows or from the south band over 200 to 800 um of wire.

Fix
---

Each SRAM row got a driver strip along its port 0 face: five rows in a band
of 16.3 um, 2 um beyond the SRAM grid's halo so that the met4 straps reach
their rails, and 40 um into the channel at each end. Neighbouring strips
merge into five. Before global placement every switching SRAM input more
than 100 um from the ordinary rows gets a buffer of its own in the strip
nearest its pin, placed by query (buf_4 up to a path of 25 um, buf_8 up to
100 um, buf_16 beyond), dont_touch with its output net. Hard blockages over
the strips' free spans keep every other cell out of them through placement,
the tree and routing, and come off for the fillers.

The spare rule covers the strips as any other rows, which brought two more
problems, both seen by the sign-off command on development builds: the spare
flops in the strips drove their scan outputs across the channels (2.1 ns of
slew at ss), and their clock leaves were legalized outside the strips
(171 ps of clock pin slew at tt, against 150). Each such spare flop now gets
a scan repeater beside it, a buf_16 since the routing stage (a buf_4 read
0.62 ns on 770 um of wire), and the strips stay open while the tree is built,
after which its buffers in them are fixed. The spare aim rose from 2.5% to
2.8%, because the strips took 46 of the groups that 2.5% bought and thinned
the lattice over the decision unit, where the respin needs its spares. A
development build also read one SRAM output net at 28.1 fF in the sign-off
against the view's 27.6 fF, so routing repair now holds SRAM outputs to 85%
of that.

Trials
------

The flow reaches GDS in about two minutes, so each idea was judged on the
routed layout's run report, and detailed routing started only with no gcell
edge over the adjusted capacity. The first build, with buf_4 and buf_8
drivers, read 0.165 ns on the west-edge addresses, which a buf_8 drives over
140 to 200 um of wire from the end of the strip; buf_16 there brought them to
0.125 ns. An exclusive placement region over the strips kept nothing out: the
placer and the legalizer put flops, slew buffers and rebuffers into it, which
the floorplan check caught, so the strips are closed by blockages instead.
One build left a single gcell edge over capacity by one track, present from
the first route; the routing stage now pads the cells within a gcell of such
an edge and routes anew, which cleared it.

SRAM inputs before and after
----------------------------

Worst slew of the switching inputs of each SRAM and pin group at ss, read by
the run report (``make run-report``, flow extraction) on the final layout of
release 1.0 (the layout of run r10, rebuilt from its scripts and read with
this commit's report) and of r11, in ns. The lane SRAMs' masks are tied.
The respin reads the same figures at every SRAM and group in both releases,
since the ECO touches no SRAM net.

.. list-table::
   :header-rows: 1

   * - SRAM
     - address
     - mask
     - data
     - chip select
     - write enable
   * - ``g_lane[0].u_lane``
     - 0.206 / 0.117
     - tied
     - 0.294 / 0.095
     - 0.173 / 0.084
     - 0.173 / 0.090
   * - ``g_lane[1].u_lane``
     - 0.206 / 0.110
     - tied
     - 0.262 / 0.094
     - 0.182 / 0.081
     - 0.182 / 0.090
   * - ``g_lane[2].u_lane``
     - 0.237 / 0.110
     - tied
     - 0.099 / 0.091
     - 0.085 / 0.084
     - 0.080 / 0.084
   * - ``g_lane[3].u_lane``
     - 0.239 / 0.124
     - tied
     - 0.093 / 0.091
     - 0.125 / 0.084
     - 0.125 / 0.090
   * - ``g_lane[4].u_lane``
     - 0.129 / 0.100
     - tied
     - 0.096 / 0.092
     - 0.079 / 0.077
     - 0.076 / 0.076
   * - ``g_lane[5].u_lane``
     - 0.207 / 0.123
     - tied
     - 0.095 / 0.091
     - 0.112 / 0.085
     - 0.112 / 0.090
   * - ``g_lane[6].u_lane``
     - 0.229 / 0.122
     - tied
     - 0.286 / 0.093
     - 0.176 / 0.088
     - 0.176 / 0.085
   * - ``g_lane[7].u_lane``
     - 0.213 / 0.130
     - tied
     - 0.282 / 0.093
     - 0.169 / 0.085
     - 0.169 / 0.094
   * - ``u_wpos``
     - 0.211 / 0.111
     - 0.208 / 0.092
     - 0.299 / 0.094
     - 0.171 / 0.085
     - 0.171 / 0.089

::

  FIGURE sram_address_slew_ns 0.130 g_lane[7].u_lane.u_sram.u_macro/addr0[6]
  FIGURE sram_mask_slew_ns 0.092 u_wpos.u_sram.u_macro/wmask0[3]
  FIGURE sram_data_slew_ns 0.095 g_lane[0].u_lane.u_sram.u_macro/din0[22]
  FIGURE sram_chip_select_slew_ns 0.088 g_lane[6].u_lane.u_sram.u_macro/csb1
  FIGURE sram_write_enable_slew_ns 0.094 g_lane[7].u_lane.u_sram.u_macro/web0
  run_report: PASS

The worst inputs now are the west-edge addresses (``addr0[1]`` to
``addr0[7]``), which lie 140 to 200 um from the end of their strip and get a
buf_16. The inputs on the port 0 faces read 0.09 to 0.10 ns, their drivers
20 um away. The sign-off command still holds the SRAM inputs to the SDC's
0.5 ns and passed them.

Rows, cells and area
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - release 1.1 (r11)
   * - rows
     - 525, 2.252 mm2
     - 550, 2.319 mm2 (25 rows in 5 driver strips)
   * - SRAM drivers in the strips
     -
     - 433 (4,672 um2): buf_4 on the faces, buf_8 and buf_16 towards the
       west and east edges; longest path to a pin 201 um
   * - scan repeaters in the strips
     -
     - 46 buf_16 (1,266 um2)
   * - tree buffers fixed in the strips
     -
     - 64, among them the leaves of the SRAM clock pins on the port 0 faces
   * - spare groups
     - 375, 2.33% (2.51% with ties)
     - 416, 2.60% (2.80% with ties)
   * - cells without taps, fill and SRAMs (cell breakdown)
     - 80,052, 785,352 um2
     - 79,200, 779,607 um2
   * - utilization over the core (floorplan check)
     - 46.28%
     - 46.21%
   * - sign-off figures: cells without buffers and ties, cell area
     - 48,546, 785,353 um2
     - 48,546, 779,606 um2

Spare reach over the whole layout is 55.97 um for the gates and 56.35 um
for the flops; over the driver strips alone it is 55.27 um and 56.35 um
(``make check-final``). All 416 spare flops sit on clock leaves and in
chains. The floorplan check admits in the strips only taps, spares, SRAM
drivers, the strips' scan repeaters, the tree builder's buffers and antenna
cells of SRAM inputs, and counts 2,088 cells there.

.. image:: r11_driver_wing.png

The west wing (``make driver-picture``): driver strips in yellow, SRAM
drivers in red, spares in green, other cells in blue.

Global routing had no gcell edge over the adjusted capacity before or after
repair, and the congestion map of the first route is ``r11_congestion.png``.

Worst paths
-----------

The run report's five worst paths of the base at each side (``make
run-report``)::

  PATH func_slow max    0.830  u_wpos.schedule[3]$_DFFE_PN0P_/Q -> u_wpos.product[5][11]$_DFF_P_/D
  PATH func_slow max    0.835  u_combine.partial_low[5][1][3]$_DFF_P_/Q -> u_combine.product[5][1][21]$_DFF_P_/D
  PATH func_slow max    0.840  u_seq.clock_count[0]$_DFF_PN0_/Q -> u_seq.elapsed[14]$_DFF_PN0_/D
  PATH func_slow max    0.860  u_wpos.schedule[3]$_DFFE_PN0P_/Q -> u_wpos.product[2][11]$_DFF_P_/D
  PATH func_slow max    0.885  u_wpos.schedule[3]$_DFFE_PN0P_/Q -> u_wpos.product[5][10]$_DFF_P_/D
  PATH func_fast min    0.096  spare_341_flop/Q -> g_lane[3].u_lane.sum_q[5]$_DFF_P_/SCD
  PATH func_fast min    0.099  smp_data[118] -> u_ingress.data_q[118]$_DFF_P_/D
  PATH func_fast min    0.099  u_decide.best_shift[3][0]$_DFF_PN0_/Q -> spare_094_flop/SCD
  PATH func_fast min    0.101  u_report.g_entry[15].stored[28]$_DFF_P_/Q -> u_report.g_entry[2].stored[28]$_DFF_P_/SCD
  PATH func_fast min    0.102  smp_data[96] -> u_ingress.data_q[96]$_DFF_P_/D

The sign-off command read setup +0.839 ns at ss and hold +0.055 ns at ff
(``smp_data[118]`` into the ingress), against +0.922 and +0.085 ns in r10.
The skew of the core tree is 0.332 ns at ss (clock report). The shift-mode
paths keep over 17 ns.

Respin
------

The gate lists of release 1.0 named buffers that layout had made in the 1.0
base. Their taps and sinks are now found by query from names that synthesis
gives, through the buffers and inverters that layout adds, and a query that
matches nothing, or two where one is wanted, stops the ECO stage
(``respin-test-queries``). On the new base the 1.0 structure failed the
stage's electrical check, so both lists were recut (``doc/respin.rst``). The
stage anneals the spare choice from seeds 1 to 12 in turn and keeps the first
that passes that check: here seed 1 failed it and seed 2 passed, with 81 nets
touched, 2 other nets rerouted beside new pins, and no router marker,
antenna violation, wiring fault or slew or load violation on a touched net::

  cells: base 274270, respin 274270
  FIGURE change1_gates 21
  FIGURE change2_gates 22
  eco_gate_count: PASS
  FIGURE gds_xor_layers 29
  gds_xor: PASS
  spare map: 416 groups, 2042 free cells, change1 17, change2 21, table in doc/respin_spares.rst
  equiv respin: PASS verdict EQUIVALENT (exit 0), 853 compare points
  FIGURE respin_clock_spacing 6

Change 1 uses 17 spares and moves one pin on each of the four enable gates,
change 2 uses 21 spares and moves the data input of
``u_seq.acc_rdata[31]``. Every layer of the GDS up through licon equals the
base's (XOR of all 29 compared layers, 0 polygons). The sign-off's frozen
check kept placement, base layers, pins, pin order, outline, ports and clock
tree, and its goals read cells added, removed, moved and resized as 0. New
or rerouted wires sit inside a clock net's non-default spacing at 6 places,
listed as ``respin-clock-spacing``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - respin
   * - setup, func, ss (ns)
     - +0.839
     - +0.839
   * - hold, func and shift, ff (ns)
     - +0.055
     - +0.055
   * - setup, shift, ss (ns)
     - +22.635
     - +22.636
   * - port skew at ss, core and fabric (ns)
     - 0.191, 0.024
     - 0.189, 0.024
   * - slew and load violations
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 0.84%, 0.79%
     - 0.84%, 0.79%
   * - power (mW)
     - 96.95
     - 96.95
   * - coverage, lines and branches
     - 99.0%, 98.6%
     - 99.0%, 98.6%
   * - mutants, all and control
     - 93.3%, 100%
     - 93.3%, 95%
   * - DRC, LVS, antennas, router
     - clean
     - clean

The respin's run report gives the base's five worst setup paths at ss
within 1 ps and the same worst hold paths at ff, and the same SRAM input
slews. Its hand-off views passed the same checks as the base's.

Not run here: ``make mutant-proofs`` (it fails on mutant 30, as listed), the
probe runs of the testbench and ``make respin-mutant-proofs``.
