Eirene-SDD respin
=================

Stepping B is made from the final layout of stepping A by a metal-only ECO.
The two changes of the specification (section Spares and the respin) are
wired from spare cells that stepping A already carries, so every cell keeps
its master and its place and the front-end layers stay as they are. These
notes say how the respin is built and checked, and what the development run
showed.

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

The base's files are only read, never made, so a base whose inputs have
changed must be built with ``make`` first. Its DEF and GDS must belong to
``FINAL_DB``, since the XOR and the frozen check compare against them.

Gate lists
~~~~~~~~~~

A gate list names taps, gates and sinks. A tap is a net of the base, by name
or as the net on an instance pin. A gate is a spare kind (``nand2``,
``nor2``, ``inv``, ``mux2``, ``flop``) with its inputs, each a tap, another
gate or ``low``, which leaves the input on its group's tie net, so that a mux2
serves as an AND gate. A sink is a pin of the base that is moved onto a gate's
output. New nets are named after the change and the gate
(``change1_absent``), and the flop keeps its output net, which carries its
scan chain on.

The lists follow the gates of the specification. Layout renames two of the
nets that it names, so they are tapped at pins instead: ``begin_decision`` at
the enable of ``u_decide.u_timing_gate``, which it alone drives, and
``core_rst_n`` at the reset pin of ``u_seq.acc_rdata[31]``. The cut enables
and read data bit are tapped at the pins that they leave. A register may be
named without the suffix of its flop (``u_seq.acc_rdata[31]``).

Spare choice
~~~~~~~~~~~~

A spare gate is free while all its inputs sit on its group's tie net and its
output drives nothing, and a spare flop while its data input is tied. A flop
also needs an ungated, uninverted leaf of the named clock port and a place in
a chain of that port. Each gate wants the mean place of the pins and gates it
joins. The closest pair of a waiting gate and a free spare of its kind is
taken first, and the other gates settle again around it. The map goes to
``eco_spares.txt``.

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

The development run used the base that ``make`` built from the RTL of
commit 94ff5a4, copied to ``build/respin-dev/base`` with a GDS streamed from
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

Open points
~~~~~~~~~~~

- The whole sign-off was not run on the respin, nor its slack, electrical
  and drc groups, nor the bench of stepping B on its netlists.
- The greedy choice leaves some gates 80 to 125 um from the place they want,
  where nearer spares of their kind went to other gates.
- New wires lie inside the double spacing of a clock net's non-default rule
  at 36 places, because the clock nets are held and cannot move away. The
  rule is the flow's own and no sign-off check reads it.
- The base's own netlist against the patched RTL ended with no answer
  (exit 2) after 819 s, so no run shows that the checker sees change 1.
  The target ``equiv-respin-case-base`` is kept as a known miss.
- The lists tap nets by name where layout kept the name. A rebuilt base that
  renames one stops the ECO stage with the missing net, and a base older than
  the tree fails the equivalence (seen once, on a difference at ``irq``).

.. include:: respin_spares.rst
