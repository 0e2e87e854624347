Eirene-SDD respin
=================

Stepping B is made from the final layout of stepping A by a metal-only ECO.
The four changes of the specification (sections Stepping B and Spares and
the respin) are wired from spare cells that stepping A already carries, so every cell keeps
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
       its ``eco/*.patch`` exactly: the RTL patches of the four changes,
       ``rtl_decide_assertion`` (an assertion of the decision unit, no
       gate) and the bench's stepping
     - ``tree/``
   * - ``respin-synth``
     - synthesizes the patched RTL with the flow's own synthesis, as the
       reference netlist
     - ``synth/1_synth.v``
   * - ``respin-eco``
     - runs ``flow/eco.tcl`` on ``FINAL_DB`` with the gate lists of
       ``ECO_PATCHES`` (``eco/change1.eco``, ``eco/change2.eco`` and
       ``eco/change3.eco``)
     - ``6_final.odb``, ``.def``, ``.v``, ``eco_spares.txt``
   * - ``respin-gds``, ``respin-picture``
     - streams the GDS with ``flow/gds.py`` and draws the layout
     - ``6_final.gds``, ``layout.png``
   * - ``respin-checks``
     - gate count, front-end XOR, spare map and clock spacing
     - ``logs/``
   * - ``build/respin/design.json``
     - the tree's design file with its paths moved under the tree, and the
       gate count of each change as a define of the bench
     - ``design.json``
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
with its select low, as a buffer. A mux2 whose select and A1 share a net is
an OR. A sink is a pin of the base that is moved onto a gate's output. New
nets are named after the change and the gate (``change1_present``), and the
flop keeps its output net, which carries its scan chain on.

Layout buffers nets, adds inverter pairs, remaps gates of synthesis and names
what it makes itself (``rebuffer2812``, ``load_slew31691``, ``hold49651``).
These names change whenever the base is rebuilt, so the lists name only
registers, nets and cells that synthesis names, and the ECO stage finds the
rest by query on the base, before any edit:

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
   * - ``tap NAME copy NET [inverted] [near TAP [nearest]]``
     - NET or a copy of it behind buffers and an even number of inverters
       (with ``inverted``, an odd number). By default the copy whose driver
       has the lowest drive resistance in the slow library wins, and among
       equal drivers the copy with a pin nearest the place of TAP. With
       ``nearest`` the distance comes first and the drive second. The drive
       comes first by default because a register (sdfrtp_1, 12.8 kOhm)
       drives about 85 um within the slew limit, where a clkbuf_2 copy
       (8.2 kOhm) was seen to drive 200 um
   * - ``tap NAME behind INST/PIN from NET``
     - the net on the pin that the behind sink of the same words finds, as
       the base has it before any sink moves
   * - ``tap NAME head NET [inverted]``
     - the net at the head of the chain of buffers and inverters that drives
       NET, where a logic cell, a register or a port drives it. The chain
       must hold an even number of inverters (with ``inverted``, an odd
       number), and a NET that no buffer or inverter drives stops the stage
   * - ``drive INST/PIN GATE``
     - the pin by name
   * - ``drive behind INST/PIN from NET GATE``
     - the input of the first logic cell behind INST/PIN, through buffers and
       inverters, whose net comes from NET through buffers and inverters
   * - ``drive head NET GATE``
     - the input of the first cell of the chain that ``tap NAME head NET``
       finds, the one that reads the head net

A register may be named without the suffix of its flop
(``u_seq.acc_rdata[31]``). A query that finds nothing stops the stage with a
``MISS`` line, and so does a copy tap that is left with a tie, a behind tap
or sink whose gate has two inputs from NET, and two sinks on one pin. The
stage log names the net or pin that each tap and sink resolved to.

A tap may give ``reach=UM``, the wire that its driver was seen to drive
within the slew limit. Without it a tap counts as a register's output, which
reaches 85 um. On a copy tap the reach applies to the copy that is found.

Change 1
^^^^^^^^

Change 1 moves the ``~cancel_stage`` input of the four enable gates behind
the working clock gates onto ``~(cancel_stage & present)``, as the
specification describes (section Taps of the respin). It takes 17 spares,
and with the four enable gates 21 cells.

.. list-table::
   :header-rows: 1

   * - gates
     - kind
     - why
   * - ``pen0_n``, ``pen2_n``, ``pen3_n``
     - inv
     - the pen copies nearest the enable gates are still about 240 um from
       them, and each pen is inverted once on the way
   * - ``pen1_n``
     - nand2, both inputs on ``pen1``
     - the same inverter for pen 1, from a NAND2
   * - ``present0_copy``, ``present1_copy``, ``present3_copy``
     - mux2 as buffer
     - the present bits are read from their hold buffers' copies, and each
       copy is repeated once so that the copy's driver carries only a short
       wire
   * - ``kept0`` to ``kept3``
     - mux2 as AND
     - ``dec_present[a] & current_pen[a]``, with the inverted pen on the
       select
   * - ``kept01_n``, ``kept23``, ``kept23_n``, ``present``
     - nor2, mux2 as OR, inv, nand2
     - the OR of the four terms, with the NOR2 driving only its own group
   * - ``cancel_stage``
     - inv
     - ``cancel_stage`` again from ``cancel_stage_n``, the net that already
       reaches the enable gates
   * - ``cancel_allowed_n``
     - nand2
     - ``~(cancel_stage & present)``, onto the four sinks

Change 2
^^^^^^^^

Change 2 holds ``SLIP_SEEN`` in a spare flop on an ungated ``clk`` leaf and
ORs it into bit 31 of the read data where that bit enters its flop. It takes
21 spares, and with the ``acc_rdata[31]`` flop 22 cells.

.. list-table::
   :header-rows: 1

   * - gates
     - kind
     - why
   * - ``slip01``, ``slip01_n``, ``slip67``, ``slip67_n``
     - nand2, inv
     - the OR of slips 0 and 1 and of slips 6 and 7, from the inverted
       copies of these registers that synthesis already made
   * - ``slip23_n``, ``slip45_n``
     - nor2
     - the NOR of slips 2 and 3 and of slips 4 and 5, read from the
       registers
   * - ``quiet0123``, ``quiet4567``
     - mux2 as AND
     - no slip in each half, with the NOR2 on the select of the mux2 in its
       own group
   * - ``any_slip``, ``slip_set``
     - nand2, mux2 as AND
     - ``decide_done & |dec_slip``
   * - ``clear_b01_n``, ``clear_b23_n``, ``clear_b_n``, ``no_clear``
     - nand2, nand2, mux2 as OR, mux2 as OR
     - ``~clear_perf_decision`` from the inputs of its NOR2 and NAND4, which
       take no further load
   * - ``slip_kept``, ``set_or_kept``, ``slip_next``
     - mux2 as AND, OR and AND
     - the held flag, the set term, and the core reset through the data
       input
   * - ``slip_seen``
     - flop on ``clk``
     - the flag, without a reset pin
   * - ``slip_read_n``, ``register_value31_n``, ``read_data31``
     - nand2, inv, nand2
     - ``register_value[31] | (read_perf_decision & slip_seen)`` onto the D
       input of ``acc_rdata[31]``

Change 3
^^^^^^^^

Change 3 makes stepping B read version 2 in ``ID`` bits 15:8, where stepping
A reads 1 (specification, section Stepping B). Bit 8 of the read data must
fall and bit 9 rise while the data phase selects ``ID``, whose select code
is 1. The read multiplexer sits beside the data phase registers
(``u_ahb.data_select``), and layout carries each bit about 500 um from there
to its port through a chain of buffers and inverters (two inverters for bit
8, four for bit 9). Each bit is cut at the head of its chain with the new
``head`` forms, so the new gates sit beside the registers and the chain
still drives the port. It takes 5 spares, and with the first cell of each
chain 7 cells.

.. list-table::
   :header-rows: 1

   * - gates
     - kind
     - why
   * - ``select_low``
     - nor2
     - ``~data_select[1] & ~data_select[2]``, driving only its own group
   * - ``is_id_n``
     - nand2
     - ``~(select_low & data_select[0])``, the inverse of the ``ID`` select
   * - ``is_id``
     - inv
     - the ``ID`` select, carried to the mux2 of bit 9 in the next group
   * - ``read_data8``
     - mux2 as AND
     - bit 8 of stepping A while ``ID`` is not selected, and 0 while it is
   * - ``read_data9``
     - mux2 as OR
     - bit 9 of stepping A, or 1 while ``ID`` is selected

The RTL change is ``eco/rtl_change3.patch``, which sets the version of the
patched tree's ``ID`` value to 2. The bench reads ``ID`` at the start of
every run and wants version 1 in stepping A and 2 in stepping B; ``make
stepping-id-case`` runs the stepping run as stepping B on the RTL of
stepping A and passes only when it fails on that check.

Change 4
^^^^^^^^

Change 4 holds the weight run's flag ``run_collected`` in a spare flop on an
ungated ``clk`` leaf and moves the ``readout_valid`` input of the collect's
AND3 onto ``readout_valid & ~run_collected``, so that no pass after the
run's own is collected. It takes 7 spares, and with the AND3 8 cells.

.. list-table::
   :header-rows: 1

   * - gates
     - kind
     - why
   * - ``last_slot_n``
     - inv
     - the compare that already feeds the combining array's
       ``readout_stage_last`` flop, repeated by the nearest free inverter
       because its AND4B is weak and the mux2 spares around it serve
       change 2
   * - ``last_collect``
     - mux2 with A1 low
     - ``collect & last_slot``, with the inverted compare on the select
   * - ``collected_or_last``, ``collected_held``, ``collected_next``
     - mux2 as OR, AND and AND
     - the held flag with the set term, kept while ``schedule_on`` is high,
       and the core reset through the data input
   * - ``run_collected``
     - flop on ``clk``
     - the flag, without a reset pin
   * - ``collect_valid``
     - mux2 with A1 low
     - ``readout_valid`` while the flag is low, onto the AND3

A first cut of the list read the compare with the mux2 ``last_collect``
130 um away, the nearest free mux2, and the sign-off read 0.534 ns of slew
on that net against the limit of 0.5 ns, while the ECO stage's own check had
passed it. The inverter beside the compare mends that.

Taps and sinks on the present base
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On the base with driver strips (the ECO stage's log of run r11 and of the
development builds of release 1.2, all on the same base), the queries found
these nets and pins (drive resistances in kOhm at the slow corner):

.. list-table::
   :header-rows: 1

   * - tap or sink
     - found
   * - ``cancel_stage_n``
     - ``net2812`` from ``rebuffer2812``, at A2 of ``_057757_``
   * - ``present1``, ``present3``
     - ``net44634`` and ``net44754`` from ``hold49541`` and ``hold49661``
       (7.47), each the strongest of 4 copies
   * - ``present0``, ``present2``
     - ``u_decide.dec_present[0]`` and ``[2]``, the registers' own nets
       (12.81), the strongest of 3 and of 4 copies
   * - ``pen0``, ``pen1``
     - ``net31692`` from ``load_slew31691`` (7.47) and ``net31693`` from
       ``load_slew31692`` (8.16), each the strongest of 2 copies, 241 and
       240 um from ``cancel_stage_n``
   * - ``pen2``, ``pen3``
     - the registers' own nets (7.14), which have no copy, 243 and 246 um
       from ``cancel_stage_n``
   * - sinks of change 1, pens 0 to 3
     - A2 of the o21ai cells ``_057757_`` to ``_057760_``, all on
       ``net2812``
   * - ``core_rst_n``
     - ``net33527`` from ``load_slew33526``
   * - ``slip0_n``, ``slip1_n``, ``slip6_n``, ``slip7_n``
     - ``_037489_``, ``_020338_``, ``_037496_`` and ``_037498_`` from the
       inverters ``_075452_``, ``_058976_``, ``_075459_`` and ``_075461_``
       (12.07), each the only inverted copy
   * - ``slip2`` to ``slip5``
     - the registers' own nets
   * - ``decide_done``
     - ``net2778`` from ``rebuffer2778`` (7.04), the nearest of 11 copies,
       55 um from ``slip2``
   * - ``clear_a``, ``clear_b0`` to ``clear_b3``
     - ``_035386_``, ``net5446``, ``net35039``, ``_035383_`` and
       ``_035493_``
   * - ``read_perf_decision``
     - ``net15778`` from ``rebuffer15778`` (4.22), the strongest of 3
       copies, 23 um from ``register_value31``. ``net36330`` has an equal
       driver, so the distance decides
   * - ``register_value31`` and the sink of change 2
     - ``u_seq.register_value[31]`` from ``_073405_``, and D of
       ``u_seq.acc_rdata[31]$_DFF_PN0_`` on it
   * - ``select0`` to ``select2`` of change 3
     - the registers' own nets ``u_ahb.data_select[0]`` to ``[2]``
   * - ``read_data8_a`` and the sink of bit 8
     - ``net14868`` from the a211o ``_051151_``, read by ``load_slew31667``
       (buf_6), two inverters before the port's output cell
   * - ``read_data9_a`` and the sink of bit 9
     - ``net13615`` from the nand2 ``remap38320``, read by
       ``rebuffer13615`` (inv_4), four inverters before the port's output
       cell
   * - ``collect`` of change 4
     - ``net9887`` from ``rebuffer9887`` (buf_2), on the enable of the
       collect clock gate
   * - ``last_slot``
     - ``_019103_`` from the and4b ``_057737_``, on D of
       ``u_combine.readout_stage_last$_DFF_PN0_``
   * - ``schedule_on`` and ``core_rst_n``
     - the register's own net, and ``net20773`` from ``rebuffer20773`` on
       its reset pin
   * - ``readout_valid`` and the sink of change 4
     - ``u_seq.readout_valid``, the register's own net, on C of the and3
       ``_051223_``

On the 1.0 base, built with ``make gds`` at commit 4650bc8, the queries of
the 1.0 lists found the same nets and pins that the hand-written lists
before them had named, and both gave the same final DEF.

Spare choice
~~~~~~~~~~~~

A spare gate is free while all its inputs sit on its group's tie net and its
output drives nothing, and a spare flop while its data input is tied. A flop
also needs an ungated, uninverted leaf of the named clock port and a place in
a chain of that port. Each gate first takes the nearest free spare of its
kind to the mean place of the pins and gates that it joins. The choice is
then annealed for 150,000 steps in which a gate moves to another spare of
its kind within 300 um or swaps with the gate on it. The stage anneals from
seed 1 and, while the result fails the electrical check on touched nets,
from seeds 2 to 12 in turn, and keeps the first that passes. The
cost is the estimated wire of every new net and of every tapped net's new
branches, and a net longer than its driver's reach counts a hundred times
over. The reaches are 130 um for a mux2 or an inverter, 120 um for a NAND2,
110 um for a flop and 40 um for a NOR2, from the slews that the first respin
of the frozen base showed at the slow corner (a NOR2 at 0.65 ns over 80 um,
an inverter at 0.71 ns over 260 um). A gate net is estimated by the
rectilinear spanning tree of its pins, and a new pin on a tapped net by its
distance to the nearest pin that the net has. The log names every net
estimated beyond its reach, and the map goes to ``eco_spares.txt``.

Recut for the driver strips
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The base now has driver strips along the SRAMs' port 0 faces, with a buffer
beside every far SRAM input, and a spare share aim of 2.8% instead of 2.5%.
The strips took 46 of the groups that 2.5% bought and thinned the lattice
over the centre column from 135 groups to 115. At 2.8% the column has 135
groups again (416 in all), and the spares are 2.60% of the cell area, 2.80%
with their ties.

On this base the first cut of the lists failed the stage's electrical check
at 23 to 34 places. Spare NOR2s and NAND2s drove wires across spare groups,
the present and slip registers were loaded beyond their slew limit, and the
groups around the decision unit ran short of mux2 cells, because both
changes drew on the same few groups beside the pen and slip registers. We
recut the lists with these structures:

- Slips 0, 1, 6 and 7 are read from the inverted copies that synthesis made
  of them, so the registers take no new load. The OR of each pair is a NAND2
  of the two copies.
- Each half of the slip OR is meant to sit in one spare group, so that its
  NOR2 drives only the mux2 beside it. The 1.0 list of change 2 joined the halves with a NOR2 across groups
  and drove the flag through two repeater mux2 and another NOR2. These are
  now a NAND2, a mux2 used as an OR and a mux2 used as an AND.
- The present bits are read from their hold buffers' copies, and three of
  them are repeated by a mux2 used as a buffer, so that each driver carries
  a short wire.
- ``cancel_stage_n`` is tapped where it enters the enable gates, with the
  new behind tap, and a spare inverter makes ``cancel_stage`` from it. This
  puts no new load on ``stage[4]`` and places the tap beside the four
  sinks. The pen taps are found near that tap, and every pen gets an
  inverter there.
- ``decide_done`` is the copy of ``u_decide.done`` nearest the slip
  registers, with the new ``nearest`` option, and no longer the record clock
  gate's enable.
- ``read_perf_decision`` is the copy nearest ``acc_rdata[31]`` among its
  strongest copies.

The annealed map need not keep each half of the slip OR in one group, and
the estimate is no verdict: in run r11 the map of seed 2 had a cost of
11,498 with 8 nets estimated beyond their reach, and the stage's extraction
passed them all, where the map of seed 1 had failed the electrical check.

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

Clock spacing
~~~~~~~~~~~~~

The tree's upper levels carry the non-default rule ``CTS_NDR_0`` (54 clock
nets on this base), whose spacing is 0.40 um on met1, 0.64 on met2, 0.705 on
met3 and 1.24 on met4, against the layers' own 0.14 to 0.30 um. The router
keeps only a layer's own spacing from the held copies, so without more a new
wire could run beside a clock trunk at that spacing: the respin of run r11
had 9 such shapes. The stage therefore puts an obstruction, on the same
layer, over the band between the layer's spacing and the rule's around every
wire segment and via pad of each held net with a rule (1,675 bands over 53
nets; the 54th lies within 0.5 um of a new pin and is left free, so it gets
no band, and the count and the router's rule check below cover it as any
other). A new shape that keeps the layer's
spacing from a band keeps the rule's from the clock wire. The bands are
removed before the database is written, so no base shape changes.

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
       with 65 violators (run r09), a first version of the 1.0 lists, which
       failed with 22, and the first cuts of the present lists on the base
       with driver strips, which failed at 23 to 34 places
   * - taps and sinks (``flow/eco_spares.tcl``)
     - a query finds nothing, a copy tap finds no copy or is left with a
       tie, a behind tap or sink finds two inputs, a head tap or sink finds
       no chain or a chain with the other parity of inverters, or two sinks
       are one pin
     - change 3 with the chain to ``hrdata[8]`` asked for an odd number of
       inverters, where it has two; change 1 with a copy of
       ``current_pen[4]``, a sink from ``stage[3]``,
       a copy tap without a near tap on ``u_seq.read_perf_decision`` (two
       equal buffers, ``net15778`` and ``net36330``), and a sink behind lane
       0's ``capture_q[0]`` from its ``write_en_q``, which reaches both
       ``csb0`` and ``web0`` of the SRAM (``respin-test-queries``). Each
       case runs in an empty folder of its own
   * - ``scripts/eco_clock_spacing.tcl`` (``respin-clock-spacing``)
     - a wire segment or via pad of a net routed otherwise than in the base
       lies inside a clock net's rule spacing on the same layer (any place
       fails); it cannot read a database or the base's wire record, or finds
       no net routed otherwise than in the base or no routed clock net; or
       the router's rule check of the same database names another number of
       places than the count's clock shapes (``tools/router_ndr_places.py``).
       Where no clock net carries a rule it counts against double each
       layer's minimum spacing and says so
     - the base against itself, which must stop, and the respin with
       ``change1_present`` moved to one met2 segment at half the rule's
       spacing from a clock wire, which must be counted, fail, and be named
       by the router too (``respin-test-clock-spacing``)
   * - the respin's design file (``eco.mk``)
     - the gate count's log lacks the count of a change
     - the log without the count of change 3
       (``respin-test-design-file``), from which no design file may be
       written
   * - the bench's ``ID`` check (``tb/sdd_tb.sv``, every run)
     - ``ID`` does not read 0x5DD0, the stepping's version (1 in stepping A,
       2 in stepping B) and 6 to 8 lanes
     - the stepping run as stepping B on the RTL of stepping A
       (``make stepping-id-case``), which must fail on the version
   * - equivalence (``respin-equiv``)
     - the respin's netlist is not proved equal to the patched RTL
     - the respin's netlist with the spare NAND2 of change 2 that reads
       ``SLIP_SEEN`` turned into a NOR2 (``respin-test-equiv``), which must
       be proved different with that spare named

The gate count takes every cell whose connections differ from the base. A
cut cell counts too, such as a working clock gate whose enable pin moved.
It prints a figure for each change (``FIGURE change1_gates 21``), and keeps
its log only when it passes.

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
Goals hold cells added, removed, moved and resized at 0, and the gate count
of changes 1 to 3 at 29 at most. The top-level testbench prints the counts of
those three only and stays as it is, so change 4's count is held by the gate
count check of our own (``respin-gate-count``) alone.

The sign-off takes a figure of the project only from a line that the bench
prints. The respin's build therefore writes the gate count of each change,
from the gate count's log, into ``build/respin/design.json`` as a define of
the bench (``RESPIN_CHANGE1_GATES=21``), and the bench's stepping run prints
it (``FIGURE change1_gates 21``), which the sign-off reads as
``bench_change1_gates``. A change without a count in the log stops the
design file's build, and the base's design file defines none.

Release run
-----------

Run r29 (commit d33c9e0) built the respin of release 3.2 from a clean
checkout: the four changes of release 3.1 on the layout of release 1.1,
unchanged, with the tree's RTL carrying ``rtl_decide_assertion`` as well.
Its reference netlist and final DEF equal run r28's byte for byte, and so
do its figures. The record is ``runs/r29_release.rst``. Seed 1 passed the
electrical check.

.. list-table::
   :header-rows: 1

   * - check (release 3.2, run r29)
     - result
   * - gate count
     - change 1: 21 cells, change 2: 22, change 3: 7, change 4: 8 (7
       spares and the collect's AND3), limit 29
   * - ECO stage
     - 110 nets touched, 5 other nets rerouted beside new pins, 0 router
       markers, 0 antenna violations, 0 wiring faults, 0 slew or load
       violations on touched nets
   * - front-end XOR
     - 29 layers compared, 0 differences
   * - equivalence
     - equivalent to the RTL with all five RTL patches, 853 compare points
   * - clock spacing
     - 0 places and 0 clock shapes
   * - sign-off, respin
     - SIGNOFF PASS (30 checks); setup +0.840 ns at ss, hold +0.055 ns at ff,
       0 cells added, removed, moved or resized

Release 1.2
~~~~~~~~~~~

Run r12 (commit 5c189b8) built both steppings of release 1.2 from a clean
checkout. The base is the layout of release 1.1 (its final DEF equals r11's
byte for byte), and the respin adds change 3 and the clock spacing bands.
The record is ``runs/r12_release.rst``. Seed 1 passed the electrical check.

.. list-table::
   :header-rows: 1

   * - check (release 1.2, run r12)
     - result
   * - gate count (``respin-gate-count``, and the goals of the sign-off)
     - change 1: 21 cells (17 spares and 4 enable gates), change 2: 22 cells
       (21 spares and the ``acc_rdata[31]`` flop), change 3: 7 cells (5
       spares and the first cells of the chains to ``hrdata[8]`` and
       ``hrdata[9]``), limit 29
   * - ECO stage
     - 93 nets touched, 5 other nets rerouted beside new pins, 0 router
       markers, 0 antenna violations, 0 wiring faults, 0 slew or load
       violations on touched nets
   * - front-end XOR (``respin-gds-xor``)
     - 29 layers compared, 0 differences
   * - equivalence (``respin-equiv``)
     - equivalent to the RTL with all three patches, 853 compare points
   * - clock spacing (``respin-clock-spacing``)
     - 0 places and 0 clock shapes, and the router's rule check names 0
       (run r11: 9 places, 12 clock shapes, 12 router places)
   * - bad inputs (``respin-test-checks``, ``stepping-id-case``)
     - each check failed with the expected miss
   * - sign-off, respin
     - SIGNOFF PASS (30 checks; the goals include the three gate counts); setup +0.840 ns at ss, hold +0.055 ns at ff

Release 1.1
~~~~~~~~~~~

Run r11 (commit 7762aab) built both steppings of release 1.1 from a clean
checkout and gave SIGNOFF PASS on the respin (30 checks, the frozen check
and the goals of no cell added, removed, moved or resized among them). The
record is ``runs/r11_release.rst``. Seed 1 failed the electrical check and
seed 2 passed. Its figures:

.. list-table::
   :header-rows: 1

   * - check (release 1.1, run r11)
     - result
   * - gate count (``respin-gate-count``)
     - change 1: 21 cells (17 spares and 4 enable gates), change 2: 22 cells
       (21 spares and the ``acc_rdata[31]`` flop), limit 29. Base and
       respin both have 274,270 cells
   * - ECO stage
     - 81 nets touched, 2 other nets rerouted beside new pins, 0 router
       markers, 0 antenna violations, 0 wiring faults, 0 slew or load
       violations on touched nets
   * - front-end XOR (``respin-gds-xor``)
     - 29 layers compared, 0 differences
   * - equivalence (``respin-equiv``)
     - equivalent, 853 compare points
   * - clock spacing (``respin-clock-spacing``)
     - 6 places by the count of that release, which left out via pads (9
       with them); the router's check named 12
   * - bad inputs (``respin-test-checks``)
     - each check failed with the expected miss
   * - sign-off, respin
     - setup +0.839 ns at ss, hold +0.055 ns at ff, the base's figures

Release 1.0
~~~~~~~~~~~

Run r10 (commit fb20cdc) built both steppings of release 1.0 from a clean
checkout with the 1.0 gate lists, on the base without driver strips, and
ran the whole sign-off of each. The respin ended in SIGNOFF PASS with 30
checks, among them frozen and the goals of no cell added, removed, moved or
resized. The table of spare groups at the end of these notes is still that
of run r10.

.. list-table::
   :header-rows: 1

   * - check (release 1.0, run r10)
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

In release 1.0 the respin kept the base's core-clock slack because change
1's long wires are the base's buffered enables, and every new net stayed
within its driver's reach.

Before run r10, a development run with the first gate lists, which gated the
four working clock gates' enables at the clock gates, lost 0.27 ns of
core-clock slack, and run r09 then failed those lists on slew (see the run
records).

Open points
-----------

- The lists were cut for this base by hand, in some twenty trials read from
  the stage's electrical check, and the stage takes the first of twelve
  seeds that passes that check. A rebuilt base can move the copies and
  spares that they rely on and need another recut, and a base on which no
  seed passes stops the stage.
- The reaches are estimates from one layout's slews. The spare choice still
  leaves some nets beyond their estimated reach (ten in run r10), which the stage's extraction then passes, since a
  tap's real driver is often stronger than a register.
- The clock spacing bands are obstructions only while the stage routes. A
  later change of the flow that routes the respin otherwise, or a clock net
  with a rule that is left free beside a new pin and then moves, is seen by
  the count and the router's rule check, not kept out beforehand.
- The base's own netlist against the patched RTL ended with no answer
  (exit 2) after 819 s, so no run shows that the checker sees change 1. It
  was not run in release 1.1. The target
  ``equiv-respin-case-base`` is kept as a known miss.
- The input taps of change 2 still rely on synthesis keeping its NOR2 and
  NAND4 with ``clear_a`` on pin A and the NAND4 on pin B, so a remap or a pin
  swap by layout would make them read another net without a miss. The
  inverted slip taps rely on the inverters that synthesis made, and stop the
  stage if a base lacks them.
- The bad-input cases of ``respin-test-queries`` for a copy tie
  (``u_seq.read_perf_decision``) and for two inputs (lane 0's
  ``write_en_q``) name nets of this base. On a base that lacks them the
  cases fail rather than pass.

.. include:: respin_spares.rst
