r12: release 1.2, stepping B reads its own ID version and keeps the clock spacing
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
5c189b8 with an empty build folder, at six threads: the base from RTL to GDS,
its whole sign-off, our own checks and the hand-off views with their
bad-input cases, then the respin from the base's final database with its own
checks and bad inputs, its whole sign-off, its run report and its views with
their bad-input cases. It took 62 minutes (14:27 to 15:29), about 23 of them in the
base's sign-off and 25 in the respin's.

::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS sdd_respin: 30 passed; not applicable: rebuilt, levels, faults, record
  ci: 12 passed, 0 failed

The base is the layout of release 1.1: its synthesized netlist and final DEF
are equal byte for byte to those of run r11, and its figures in
runs/signoff.csv are unchanged from r11. This
release changes stepping B only.

Change 3: the ID version
------------------------

Stepping B reads 0x5DD00208 in ``ID`` (version 2) where stepping A reads
0x5DD00108 (version 1, eight lanes). ``eco/rtl_change3.patch`` sets the
version of the patched tree, and ``eco/change3.eco`` wires it from spares.
``ID`` is the data phase select code 1 of the host interface's read
multiplexer, which drives ``hrdata`` combinationally, so bit 8 must fall and
bit 9 rise while ``data_select`` is 1. The multiplexer sits beside the
``data_select`` registers at about (1960, 500) um, and layout carries each
bit to its port at the south edge, about 500 um away, through a chain of
buffers and inverters.

Gate list, as the ECO stage resolved and mapped it (spare centres in um):

.. list-table::
   :header-rows: 1

   * - gate or sink
     - kind
     - function
     - cell
   * - ``select_low``
     - nor2
     - ``~data_select[1] & ~data_select[2]``
     - ``spare_200_nor2`` (1975.47, 458.32)
   * - ``is_id_n``
     - nand2
     - ``~(select_low & data_select[0])``
     - ``spare_200_nand2`` (1974.09, 458.32)
   * - ``is_id``
     - inv
     - ``~is_id_n``
     - ``spare_200_inv`` (1976.85, 458.32)
   * - ``read_data8``
     - mux2 as AND
     - ``is_id_n ? net14868 : 0``
     - ``spare_200_mux2`` (1979.61, 458.32)
   * - ``read_data9``
     - mux2 as OR
     - ``is_id ? is_id : net13615``
     - ``spare_213_mux2`` (1934.53, 539.92)
   * - sink of bit 8
     - cut
     - A of ``load_slew31667`` (buf_6), the first cell of the chain to
       ``hrdata[8]`` (two inverters), moved from ``net14868`` (the a211o
       ``_051151_``) to ``change3_read_data8``
     - ``load_slew31667``
   * - sink of bit 9
     - cut
     - A of ``rebuffer13615`` (inv_4), the first cell of the chain to
       ``hrdata[9]`` (four inverters), moved from ``net13615`` (the nand2
       ``remap38320``) to ``change3_read_data9``
     - ``rebuffer13615``

Gate counts (``respin-gate-count``, and the goals of the respin's sign-off):

.. list-table::
   :header-rows: 1

   * - change
     - spares
     - cells rewired
     - sign-off figure (goal at most 29)
   * - 1: no cancellation by an absent pen
     - 17
     - 21
     - ``bench_change1_gates`` 21
   * - 2: ``SLIP_SEEN``
     - 21
     - 22
     - ``bench_change2_gates`` 22
   * - 3: ``ID`` version
     - 5
     - 7
     - ``bench_change3_gates`` 7

Trials. The first cut moved the input of each port's output cell and built
the select from the registers: the select's mux2 then had 895 um of wire to
the ports, and every seed failed the stage's electrical check (2.46 ns of
slew on ``change3_is_id``). The second cut moved the cut to the head of each
chain (new ``head`` query), with three mux2, which sit in three spare groups
around the multiplexer: the select's mux2 drove 221 um and read 0.68 ns. The
third cut takes a NOR2, a NAND2, an inverter and the mux2 of bit 8 from one
group and the mux2 of bit 9 from the next, so that only the inverter drives
a wire between groups; it passed with seed 1.

Clock spacing
-------------

While the ECO routes, each of the 53 held clock nets with the rule
``CTS_NDR_0`` gets obstructions over the band between each layer's spacing
and the rule's around its wire segments and via pads (1,675 bands); the 54th
is left free beside a new pin. The bands come off before the database is
written. The count (``make respin-clock-spacing``) now takes via pads too,
fails at any place, and runs the router's rule check on the same database.

Before (the respin of run r11, counted again by this commit's script) and
after (run r12), in um:

.. list-table::
   :header-rows: 1

   * - run
     - net
     - layer and shape
     - clock net
     - distance
     - rule's spacing
   * - r11
     - ``net2778`` (``decide_done`` copy)
     - met3 wire, 39.9 um
     - ``clknet_6_8__f_clk``
     - 0.365
     - 0.705
   * - r11
     - ``net2778``
     - met3 via pad
     - ``clknet_6_8__f_clk``
     - 0.365
     - 0.705
   * - r11
     - ``change2_quiet4567``
     - met3 wire, 35.0 um
     - ``clknet_3_3_0_clk``
     - 0.370
     - 0.705
   * - r11
     - ``change2_quiet4567``
     - met3 via pad
     - ``clknet_3_3_0_clk``
     - 0.365
     - 0.705
   * - r11
     - ``change2_quiet4567``
     - met2 wire
     - ``clknet_3_3_0_clk``
     - 0.493
     - 0.640
   * - r11
     - ``change2_quiet4567``
     - met2 via pad
     - ``clknet_3_3_0_clk``
     - 0.358
     - 0.640
   * - r11
     - ``change2_quiet4567``
     - met1 wires (3)
     - ``clknet_2_1_0_clk``
     - 0.140 to 0.245
     - 0.400
   * - r12
     - none
     - none
     - none
     -
     -

Reconciliation with the router's warnings: the router's rule check
(``drt::check_drc``) counts a place for each shape of a ruled net that has
other metal inside its spacing, and names only the number and the first net.
On the respin of r11 it named 12 places, the first of ``clknet_2_1_0_clk``;
the count found 9 new shapes inside a rule's spacing, and 12 clock shapes
(wire segments and via pads of ``clknet_6_8__f_clk``, ``clknet_3_3_0_clk``
and ``clknet_2_1_0_clk``) with new metal inside theirs, so every place that
the router counts is a clock shape of the count. The earlier count of 6
left out the 3 via pads of the new nets and measured from the clock wires'
segments only, which is why it read 0.380 where the via pads give 0.365. On
the final database of r12 the router's check prints no such warning and the
count has 0 places and 0 clock shapes. The base has none either. During the
route itself, with the bands in place, the router also warned that the
spacing of a non-default rule was not kept at 349 places beside fixed wires
(12 in r11, without bands). That warning gives neither a list nor a first
net, and it was not traced to its shapes here; the rule check of the final
database, with the bands removed, names no place.

``runs/r12_clock_spacing_r11.png`` and ``runs/r12_clock_spacing.png`` show
the same window, (1626, 612) to (1684, 626) um, in r11 and in r12: ruled
clock wires in brown with the band of the rule's spacing in yellow, the nets
``change2_quiet4567`` and ``net2778`` in blue and all other wires in grey
(``make respin-spacing-picture``, met1 to met3).

.. image:: r12_clock_spacing_r11.png

.. image:: r12_clock_spacing.png

Respin figures
--------------

Our own checks on the respin (``make respin respin-test-checks``), from the
run's log::

  eco: annealing seed 1
  eco: spare choice annealed in 150000 steps to a cost of 8808, 8 nets beyond their driver's reach
  eco: 43 gates mapped onto spares, map in build/respin/eco_spares.txt
  eco: 1675 clock spacing bands over the wiring of 53 held nets with a non-default rule
  eco checks: 93 nets touched, 5 untouched nets rerouted, 0 antenna violations, 0 router markers, 0 wiring faults
  eco electrical: 0 slew or load violations on touched nets
  FIGURE change1_gates 21
  FIGURE change2_gates 22
  FIGURE change3_gates 7
  FIGURE gds_xor_layers 29
  gds_xor: PASS
  spare_map: PASS
  FIGURE respin_clock_spacing 0
  FIGURE respin_clock_spacing_clock_shapes 0
  eco_clock_spacing: the router's rule check names 0 places of metal inside a non-default rule's spacing; ...
  equiv respin: PASS verdict EQUIVALENT (exit 0), 853 compare points, 100 outputs, 513 macro pins, ...

Every layer up through licon equals the base's (29 layers, 0 polygons of
XOR). The frozen check kept placement, base layers, pins, pin order,
outline, ports and clock tree, and the goals read cells added, removed,
moved and resized as 0 and the gate counts as 21, 22 and 7 (11 goals in
all). The respin's final netlist is equivalent to the RTL with the three
patches.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - respin
   * - setup, func, ss (ns)
     - +0.839
     - +0.840
   * - hold, func and shift, ff (ns)
     - +0.055
     - +0.055
   * - setup, shift, ss (ns)
     - +22.635
     - +22.635
   * - output setup, shift, ss (ns), from ``data_select`` to ``hrdata``
     - +24.372
     - +23.823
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
   * - synthesized cells (the respin's from the patched RTL, as reference)
     - 49,037
     - 49,589
   * - DRC, LVS, antennas, router
     - clean
     - clean

The respin's worst setup in func mode at ss is a core clock path that change
3 does not touch. Change 3 lengthens the paths from ``data_select`` to
``hrdata[8]`` and ``hrdata[9]``: in shift mode the worst output setup at ss
went from 24.372 to 23.823 ns (sign-off), and in func mode at ss the flow's
extraction of each final database (``report_checks -to`` the port, read
after the run) gave 6.359 to 5.180 ns at ``hrdata[8]``, now through
``spare_200_mux2``, and 6.982 to 6.015 ns at ``hrdata[9]``. The fabric
clock's worst setup at ss on the hand-off views went from 5.473 ns (another
path) to 5.217 ns.
The run report of the respin read the same SRAM input slews as the base's
(change 3 touches no SRAM net), and its hand-off views passed their checks
and bad-input cases; ``doc/integration.rst`` gives their figures.

Bad inputs
----------

Each own check of the respin failed on its broken input with the expected
miss (``respin-test-checks``), and the bench on stepping A's RTL:

::

  MISS change1 takes 30 gates, above the limit of 29
  MISS layer 66/20 poly differs in 3 polygons, 1.216 um2, within (40.59 30.03) (41.97 32.54)
  MISS spare spare_213_mux2 is used by change3 but missing from the spare map
  equiv respin_flipped: PASS verdict NOT-EQUIVALENT (exit 1), 853 compare points, ...
  equiv respin_flipped: the flipped gate spare_238_nand2 was named as the suspect
  MISS change1 tap pen3: no net u_decide.current_pen[4]
  MISS change3 tap read_data8_a: 2 inverters lie between net14868 and hrdata[8], where an odd number is wanted
  MISS no net of build/sdd/6_final.odb is routed otherwise than in the base, so there is nothing to count
  MISS new or rerouted metal lies inside a clock net's non-default spacing at 1 place
  eco_clock_spacing: the router's rule check names 3 places of metal inside a non-default rule's spacing,
    the first of net clknet_leaf_0_hclk; the count has 3 clock shapes with new or rerouted metal inside it
  MISS no gate count of change3 in build/respin/cases/gate_count_short.log
  stepping-id-case: the stepping B run fails on the RTL of stepping A: BENCH FAIL 598.5 ns: ID reads
    5dd00108, where stepping B wants 5dd0 in bits 31:16 and version 2

The other three query cases (a sink from ``stage[3]``, a tie of two copies,
two inputs from lane 0's ``write_en_q``) stopped the stage as in r11. In the
moved-wire case ``change1_present`` runs as one met2 segment 0.32 um from a
segment of ``clknet_leaf_0_hclk``, whose via pad lies 0.25 um from it: the
count has that one new shape and three clock shapes, and the router names
three places.

Not run in r12: ``make mutant-proofs`` (fails on mutant 30, as listed), the
testbench probe runs, ``make respin-mutant-proofs``.
