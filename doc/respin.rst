Eirene-SDD respin
=================

Stepping B is made from the final layout of stepping A by a metal-only ECO.
The two changes of the specification (section Spares and the respin) are
wired from spare cells that stepping A already carries, so every cell keeps
its master and its place and the front-end layers stay as they are. These
notes say how the respin is built and checked, and what its runs showed.

Building the respin
-------------------

``eco.mk`` holds the make rules. They start from the final database of a base
layout (``FINAL_DB``, by default ``build/sdd/6_final.odb``) and its DEF, GDS,
scan chain list and run-time views in the same folder, and they write only to
``build/respin``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - result in ``build/respin``
   * - ``respin-tree``
     - copies the tracked files of ``RESPIN_REVISION`` (``HEAD``) and applies
       its ``eco/*.patch`` exactly, RTL and bench, and writes the design
       file that the sign-off configuration reads
     - ``tree/``, ``design.json``
   * - ``respin-synth``
     - synthesizes the patched RTL with the flow's own synthesis, as the
       reference netlist
     - ``synth/1_synth.v``
   * - ``respin-eco``
     - runs ``flow/eco.tcl`` on ``FINAL_DB`` with the gate lists of
       ``ECO_PATCHES`` (``eco/change1.eco`` and ``eco/change2.eco``)
     - ``6_final.odb``, ``.def``, ``.v``, ``eco_spares.txt``
   * - ``respin-gds``, ``respin-picture``
     - streams the GDS with ``flow/gds.py`` and draws the layout
     - ``6_final.gds``, ``layout.png``
   * - ``respin-checks``
     - gate count, front-end XOR and spare map
     - ``logs/``
   * - ``respin-equiv``
     - proves the final netlist equal to the patched RTL
     - ``synth/equiv/respin``
   * - ``respin-test-checks``
     - runs each own check on its bad input
     - ``cases/``
   * - ``respin``
     - all of the above but the bad inputs
     -
   * - ``respin-mutant-proofs``
     - proves each survivor of the respin's mutants check
       (``tests/mutants/respin_survivors.csv``) equivalent on the patched
       RTL, with the base's mutant proof rules, in the patched tree
     - ``mutant-proofs/``

The base's files are only read, never made, so a base whose inputs have
changed must be built with ``make`` first. Its DEF and GDS must belong to
``FINAL_DB``, since the XOR and the frozen check compare against them.

Gate lists
~~~~~~~~~~

A gate list names taps, gates and sinks. A tap is a net of the base that a
gate reads. A gate is a spare kind (``nand2``, ``nor2``, ``inv``, ``mux2``,
``flop``) with its inputs, each a tap, another gate or ``low``, which leaves
the input on its group's tie net, so that a mux2 serves as an AND gate or,
with its select low, as a buffer. A sink is a pin of the base that is moved
onto a gate's output. New nets are named after the change and the gate
(``change1_present``), and the flop keeps its output net, which carries its
scan chain on.

Layout buffers nets, adds inverter pairs, remaps gates of synthesis and names
what it makes itself (``rebuffer28863``, ``net36682``, ``remap45078``). These
names change whenever the base is rebuilt, so the lists name only registers,
nets and cells that synthesis names, and the ECO stage finds the rest by
query on the base, before any edit:

.. list-table::
   :header-rows: 1

   * - line
     - finds
   * - ``tap NAME net NET``
     - the net by name
   * - ``tap NAME pin INST/PIN``
     - the net on an instance pin
   * - ``tap NAME input NET/PIN[/PIN...]``
     - the net on an input of the cell that drives NET, and for each further
       pin one cell further back
   * - ``tap NAME copy NET [near TAP]``
     - NET or a copy of it behind buffers and an even number of inverters:
       the copy whose driver has the lowest drive resistance in the slow
       library, and among equal drivers the copy with a pin nearest the
       place of TAP
   * - ``drive INST/PIN GATE``
     - the pin by name
   * - ``drive behind INST/PIN from NET GATE``
     - the input of the first logic cell behind INST/PIN, through buffers and
       inverters, whose net comes from NET through buffers and inverters

A register may be named without the suffix of its flop
(``u_seq.acc_rdata[31]``). A query that finds nothing stops the stage with a
``MISS`` line, and so does a copy tap that is left with a tie, a behind sink
whose gate has two inputs from NET, and two sinks on one pin. The stage log
names the net or pin that each tap and sink resolved to.

The lists follow the gates of the specification. ``current_pen[0]`` to
``current_pen[3]`` are copy taps near their present bits, and the sinks of
change 1 are the inputs from ``stage[4]`` of the enable gates behind the four
working clock gates. ``core_rst_n`` is the net at the reset pin of
``u_seq.acc_rdata[31]``, ``decide_done`` the net at the enable of the report
unit's record clock gate, and the inputs of the NAND4 behind
``clear_perf_decision`` are reached from it through its NOR2.

A copy tap takes the strongest driver before the nearest pin because the pen
taps run about 200 um. On the 1.0 base the register's own net of
``current_pen[0]`` has a pin 20 um nearer ``present0`` than its buffered
copy, but the register (sdfrtp_1, 12.8 kOhm) is good for about 85 um within
the slew limit, where the copy's clkbuf_2 (8.2 kOhm) was seen to drive
200 um.

On the 1.0 base, built with ``make gds`` at commit 4650bc8, every query
found the net or pin that the earlier lists named, and the ECO stage wrote
the same final DEF with the old and the new lists:

.. list-table::
   :header-rows: 1

   * - tap or sink
     - found
   * - ``pen0``
     - ``net32833`` from ``load_slew32832`` (clkbuf_2), one of 2 copies
   * - ``pen1``
     - ``net28863`` from ``rebuffer28863`` (clkbuf_2), one of 2 copies
   * - ``pen2``
     - ``u_decide.current_pen[2]``, the register's own net (sdfrtp_2), one
       of 2 copies
   * - ``pen3``
     - ``net36682`` from ``rebuffer36681`` (inv_2) behind ``rebuffer36680``
       (clkinv_1), one of 2 copies
   * - sinks of change 1, pens 0 to 3
     - A2 of ``remap45078``, ``_057758_``, ``_057759_`` and ``_057760_``, all
       on ``net36244``
   * - ``clear_b0`` to ``clear_b3``
     - ``net6427``, ``_035146_``, ``_035383_`` and ``_035493_``, the inputs
       of NAND4 ``_073539_``

A tap may give ``reach=UM``, the wire that its driver was seen to drive
within the slew limit. Without it a tap counts as a register's output, which
reaches 85 um. On a copy tap the reach applies to the copy that is found.

Spare choice
~~~~~~~~~~~~

A spare gate is free while all its inputs sit on its group's tie net and its
output drives nothing, and a spare flop while its data input is tied. A flop
also needs an ungated, uninverted leaf of the named clock port and a place in
a chain of that port. Each gate first takes the nearest free spare of its
kind to the mean place of the pins and gates that it joins. The choice is
then annealed with a fixed seed, 150,000 steps in which a gate moves to
another spare of its kind within 300 um or swaps with the gate on it. The
cost is the estimated wire of every new net and of every tapped net's new
branches, and a net longer than its driver's reach counts a hundred times
over. The reaches are 130 um for a mux2 or an inverter, 120 um for a NAND2,
110 um for a flop and 40 um for a NOR2, from the slews that the first respin
of the frozen base showed at the slow corner (a NOR2 at 0.65 ns over 80 um,
an inverter at 0.71 ns over 260 um). A gate net is estimated by the
rectilinear spanning tree of its pins, and a new pin on a tapped net by its
distance to the nearest pin that the net has. The log names every net
estimated beyond its reach, and the map goes to ``eco_spares.txt``.

Routing
~~~~~~~

Every cell is locked while the spares are connected, and the stage stops if
any cell was added, removed, moved or resized. The nets whose pins changed
lose their wires and get new global routes. The router reroutes neighbours of
new wires whatever their wire type, so every other routed net is made special
for the detailed route, with a copy of its wiring as special wires, and gets
its own wiring back afterwards. Nets with li1 to met2 wiring within 0.5 um of
a newly connected pin stay free, because they may cover a spare pin that was
unconnected when they were routed. The router's antenna pass inserted
jumpers only, and the stage stops if a cell was added after the route, as a
diode would be.

After the route the stage extracts the wiring and writes its timing report
with the slew and load violators. A violator on any touched net fails the
stage, so a patch whose wires run too far stops before the sign-off.

The route also reports hundreds of thousands of cut shorts between the copied
special wires and the wiring under them. They vanish with the copies: the
router's rule check of the final database, the antenna check and the wiring
check run after the copies are removed. The base flow places its fill before
detailed routing and adds none after it, so the respin adds no fill.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - fails when
     - bad input (``respin-test-checks``)
   * - ``scripts/eco_gate_count.py``
     - a change rewires more than 29 cells, a cell is added, removed or
       resized, a rewired cell joins no change's new net, or a mapped spare
       is unchanged
     - 30 free spare inverters strung as change 1
   * - ``scripts/gds_xor.py``
     - any layer other than li1, met1 to met5, their contacts and the MiM
       layers differs, shape counts differ, or a transistor layer of the base
       is empty
     - the respin GDS with ``spare_000_nand2`` moved two sites
   * - ``scripts/spare_map.py``
     - a spare is used by no named change, or the ECO stage's map disagrees
       with the netlist
     - the ECO stage's map without its last line
   * - slew and load of touched nets (``flow/eco.tcl``)
     - a touched net breaks a slew or load limit in the stage's own
       extraction
     - not a make target: the gate lists of commit 3ba633c, which failed
       with 65 violators (run r09), and a first version of the present
       lists, which failed with 22
   * - taps and sinks (``flow/eco_spares.tcl``)
     - a query finds nothing, a copy tap is left with a tie, a behind sink
       finds two inputs, or two sinks are one pin
     - change 1 with a copy of ``current_pen[4]``, a sink from ``stage[3]``,
       a copy tap without a near tap on lane 1's ``read_en_q`` (two equal
       buffers), and a sink behind lane 0's ``capture_q[0]`` from its
       ``write_en_q``, which reaches both ``csb0`` and ``web0`` of the SRAM
       (``respin-test-queries``)
   * - ``scripts/eco_clock_spacing.tcl`` (``respin-clock-spacing``)
     - it cannot read a database or the base's wire record, or finds no net
       routed otherwise than in the base or no routed clock net. Where no
       clock net carries a rule it counts against double each layer's
       minimum spacing and says so. The count itself has no limit
     - the base against itself, which must stop, and the respin with
       ``change1_present`` moved to one met2 segment at half the rule's
       spacing from a clock wire, which must be counted
       (``respin-test-clock-spacing``)
   * - equivalence (``respin-equiv``)
     - the respin's netlist is not proved equal to the patched RTL
     - the respin's netlist with the spare NAND2 of change 2 that reads
       ``SLIP_SEEN`` turned into a NOR2 (``respin-test-equiv``), which must
       be proved different with that spare named

The gate count takes every cell whose connections differ from the base. A
cut cell counts too, such as a working clock gate whose enable pin moved.

Sign-off
--------

``signoff/sdd_respin.toml`` includes the locked limits and repeats the
implementation's entries of ``signoff/sdd.toml`` (macro, modes, scan, ports,
allowances and crossings), with paths into the patched tree. Both files must
be changed together. The paths of a design file count from the project's
root, so the configuration reads ``build/respin/design.json``, the tree's own
design file with every path moved under the tree. ``[vars]`` names the
respin's folder and the base (``-D respin=... -D base=...``).

The frozen check starts from the base's final DEF and keeps placement, base
layers, pins, pin order, outline, ports and clock tree, with no exception.
Goals hold cells added, removed, moved and resized at 0.

Development run
---------------

This run had the first gate lists, which gated the four working clock gates'
enables at the clock gates and which run r09 then failed on slew (see the
run records). The present lists replaced them. The development run used the
base that ``make`` built from the RTL of commit 94ff5a4, copied to ``build/respin-dev/base`` with a GDS streamed from
its DEF, and the tree of commit a0427e0, which holds both RTL patches.
``make respin respin-test-checks`` took 16 minutes on 4 threads. Its figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gate count (``respin-gate-count``)
     - change 1: 17 cells (13 spares and 4 clock gates), change 2: 18 cells
       (17 spares and the ``acc_rdata[31]`` flop), limit 29
   * - ECO stage
     - 74 nets touched, 12 other nets rerouted (each beside a new pin), 0
       router markers, 0 antenna violations, 0 wiring faults, 1.5 minutes
   * - front-end XOR (``respin-gds-xor``)
     - 29 layers compared, 0 differences, about 5 minutes
   * - equivalence (``respin-equiv``)
     - equivalent, 853 compare points, 100 outputs, 513 macro pins, 70 s
   * - ``signoff run --only frozen,goals``
     - frozen 7 of 7 passed; cells added, removed, moved and resized 0;
       ``nets_rerouted`` 86
   * - ``signoff run --only rtl,equiv``
     - equiv: 6 of 6 items passed against the reference netlist. rtl: 7 of
       7 passed in 882 s. 693 of 33,685 points rest on 20,000 random cycles,
       nearly all of them registers of multipliers and adder trees, and none
       of the registers that the changes touch
   * - ``signoff run --only design,bench`` on the tree of commit acb44ed,
       with the RTL and bench patches of stepping B
     - design 14 of 14 and bench 15 of 15 items passed; ``bench_set_cycles``
       228, ``bench_decision_cycles`` 26
   * - bad inputs (``respin-test-checks``)
     - each check failed with the expected miss, and the flipped spare was
       proved different in 127 s and named as the suspect

Under ``--only frozen,goals`` the three goals of the locked limits end in
error, because their figures come from the bench and the layout groups.

Slack from the same extraction and scenes, in ns, the base from its routing
stage and the respin from the ECO stage:

.. list-table::
   :header-rows: 1

   * - scene and check
     - base
     - respin
   * - func, slow, setup, core_clk
     - 0.841
     - 0.569
   * - func, slow, setup, fabric_clk
     - 5.420
     - 5.410
   * - func, fast, hold, core_clk
     - 0.108
     - 0.108
   * - func, fast, hold, fabric_clk
     - 0.176
     - 0.176
   * - shift, slow, setup, scan_clk
     - 22.595
     - 20.043
   * - shift, fast, hold, scan_clk
     - 0.108
     - 0.108

The core clock lost 0.27 ns on a path from ``current_pen[1]``, whose flop
now also drives a spare NAND2 of change 1 on a longer wire. The scan clock
lost 2.55 ns on a new path from the ``rst_n`` pin, which drives the core
reset directly in test mode, through the reset tree into the data input of
the ``SLIP_SEEN`` flop.

Release run
-----------

Run r10 (commit fb20cdc) built both steppings from a clean checkout with the
present gate lists and ran the whole sign-off of each. The respin ended in
SIGNOFF PASS with 30 checks, among them frozen and the goals of no cell
added, removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gate count (``respin-gate-count``)
     - change 1: 16 cells (12 spares and 4 enable gates), change 2: 24 cells
       (23 spares and the ``acc_rdata[31]`` flop), limit 29
   * - ECO stage
     - 79 nets touched, 2 other nets rerouted beside new pins, 0 router
       markers, 0 antenna violations, 0 wiring faults, 0 slew or load
       violations on touched nets
   * - front-end XOR (``respin-gds-xor``)
     - 29 layers compared, 0 differences
   * - equivalence (``respin-equiv``)
     - equivalent, 853 compare points, 100 outputs, 513 macro pins
   * - sign-off of the respin
     - setup +0.922 ns at ss and hold +0.085 ns at ff, as the base; shift
       setup +22.211 ns against the base's +22.858 ns; electrical, IR drop,
       DRC, LVS, antennas and routing clean
   * - bad inputs (``respin-test-checks``)
     - each check failed with the expected miss, and the flipped spare
       (``spare_232_nand2``) was proved different and named as the suspect
   * - mutants of the sign-off
     - 28 of 30 caught, 19 of 20 in control logic; the control survivor,
       ``kept_any`` stuck at 0 in ``lost_unkept``, is proved equivalent on
       the patched RTL by ``make respin-mutant-proofs``, after the run

The respin keeps the base's core-clock slack because change 1's long wires
are the base's buffered enables, and every new net stays within its
driver's reach.

Open points
~~~~~~~~~~~

- The reaches are estimates from one layout's slews. The spare choice still
  leaves some nets beyond their estimated reach (ten in run r10), which the
  stage's extraction then passes, since a tap's real driver is often stronger
  than a register.
- New wires lay inside the double spacing of a clock net's non-default rule
  at 36 places in the development run, because the clock nets are held and
  cannot move away. ``make respin-clock-spacing`` now counts the wire
  segments of every net that the ECO routed anew within the rule's spacing
  of a clock net's wire on the same layer, once for each segment and clock
  net. The 47 clock nets of the tree's upper levels carry the rule
  (``CTS_NDR_0``, 0.40 um on met1 to 3.38 um on met5). The other clock nets
  and all vias are not counted. On the respin of the 1.0 base built at
  commit 4650bc8, with the gate lists of commit afcec76, it found 2 places, both segments of ``change2_slip4567`` on
  met3 at 0.38 um from ``clknet_4_4__f_clk`` against 0.705 um. How the 36
  of the development run were counted is not recorded, so the two figures
  may not compare. The rule is the flow's own and no sign-off check reads
  it.
- The base's own netlist against the patched RTL ended with no answer
  (exit 2) after 819 s, so no run shows that the checker sees change 1.
  The target ``equiv-respin-case-base`` is kept as a known miss.
- The queries have run on the 1.0 base only. A rebuilt base may give a pen
  another copy, which only the stage's slew check then judges. The input
  taps of change 2 still rely on synthesis keeping its NOR2 and NAND4 with
  ``clear_a`` on pin A and the NAND4 on pin B, so a remap or a pin swap by
  layout would make them read another net without a miss. The tie and the
  two inputs of ``respin-test-queries`` are those of the 1.0 base, and a
  rebuilt base may lose them, which fails the case rather than passing it.

.. include:: respin_spares.rst
