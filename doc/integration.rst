Eirene-SDD integration notes
============================

The decoder is one hard block, ``sdd``, with all its pins on the south edge.
The channel bank abuts it on the south-west, where the sample bus enters, and
the AHB fabric and report consumer meet it on the south-east. The pad ring
lies north and east, and supply enters there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - frequency
     - notes
   * - ``clk``
     - ``core_clk``
     - 78 MHz (84 MHz in ``sdd6_84``)
     - sample bus, reports and the whole datapath
   * - ``hclk``
     - ``fabric_clk``
     - 48 MHz
     - AHB-Lite and ``irq``, asynchronous to ``clk``
   * - ``clk``, ``hclk``
     - ``scan_clk``
     - 20 MHz
     - both ports in shift mode

Drive both clock ports with ``sky130_fd_sc_hd__clkbuf_4`` or stronger. The
port budgets below count from the mean clock arrival at the block's
registers, so the integrator's clock must arrive at the pin that much earlier
than at its own registers.

Resets
------

``rst_n`` resets the core domain and may be asserted and released at any
time, because it is synchronized inside. ``hresetn`` resets the host
interface and must be released in step with ``hclk``, as AHB requires. Hold
each reset low for at least three cycles of both clocks. Either domain may be
reset alone; the specification's section Clocks and resets gives what the
other domain then sees.

Errata of steppings A and B
---------------------------

Four weaknesses of the host interface's crossings are shared by steppings A
and B and fixed in the six-lane derivative ``sdd6`` (specification, section
Clocks and resets). A fifth, in the weight run, is stepping A's alone. The bounds below are
for ``clk`` at 78 MHz, so T(clk) = 12.82 ns, and w is a synchronizer first
stage's resolution window, taken as 0.5 ns. The figures of the cases come
from the runs that the verification notes name in their sections Crossing
races and Handshake property check.

**SRAM 9 access across a short core reset.** A host access to SRAM 9 or a
core register that is waiting for the core's answer when ``rst_n`` falls is
answered with ERROR. Steppings A and B rely on the host side dropping its
request before the core's request synchronizer first samples it after the
reset. The host side sees the reset through a two-flop synchronizer, two
``hclk`` edges after the fall, or three when the fall comes within w of an
edge and the first stage resolves late, and it drops the request at the next
edge, at most 3 T(hclk) + w after the fall. The core's request synchronizer
is held in reset until the reset synchronizer releases it two ``clk`` edges
after ``rst_n`` rises, so it first samples the request at least
L + 2 T(clk) after the fall, where L is the time that ``rst_n`` stays low.
The request is gone in time while

    L > 3 T(hclk) - 2 T(clk) + w.

A reset of three full ``hclk`` periods meets this at any ratio, with
2 T(clk) - w to spare (25.4 ns measured at 48 and at 24 MHz). A reset that
spans only three ``hclk`` edges can be as short as just over 2 T(hclk), and
then the bound becomes T(hclk) < 2 T(clk) - w, that is ``hclk`` above
39 MHz. At 48 MHz that leaves 4.5 ns. At 24 MHz, with ``rst_n`` low for
2 T(hclk) = 83.3 ns, the core performed 13,070 of 79,768 accesses (6,535
writes and 6,535 reads) that the host had answered with ERROR, on each
stepping. The property check places the limit between 39 MHz (proved) and
36.7 MHz (counterexample). A refused write lands before the host can make a
new access, so a host that rewrites SRAM 9 after every core reset, as the
specification asks, overwrites it unless the word is one that it does not
rewrite. Any one of these avoids the fault:

- ``rst_n`` held low for at least three full periods of ``hclk`` (and of
  ``clk``), counted in time and not in edges,
- an ``hclk`` of 40 MHz or more,
- no access to SRAM 9 or a core register outstanding when ``rst_n`` falls,
  for example a core reset that only the bus master itself asserts, after its
  last access to the decoder has completed.

**Event pairs at a slow fabric clock.** Each event kind crosses as a toggle
whose level is held for at least three core cycles (38.46 ns). The host side
samples it at every ``hclk`` edge, and a first stage that resolves late needs
one edge more, so a level is sure to be seen only while T(hclk) is shorter
than 3 T(clk) - w, that is with ``hclk`` above 26 MHz. Below that, two
events of one kind three core cycles apart can flip the toggle and back
between two samples, and their ``STATUS`` bit and interrupt are not set. The
event case missed 26 of 1,169 bursts at 24 MHz and 104 of 1,442 at 19.5 MHz
on each stepping, all of them four reports in a row or a pair three cycles
apart. In practice only ``REPORT_DROPPED`` meets such pairs, when four or
more reports in a row find the FIFO full; sets, lost symbols and decided
symbols come hundreds of cycles apart. ``DROPS`` still counts every dropped
report and set. Any one of these avoids the fault:

- an ``hclk`` of 27 MHz or more,
- firmware that reads ``DROPS`` instead of relying on ``REPORT_DROPPED`` and
  its interrupt,
- a report consumer that keeps ``rpt_ready`` high, so that no report is
  dropped.

**Stale synchronizers after a fabric reset.** A fabric reset restarts the
host side's acknowledge synchronizer at 00 and its ready synchronizer at
"ready", whatever the core shows. In steppings A and B a read taken in the
first cycle after ``hresetn`` rises raises its request at the second
``hclk`` edge, on the synchronizer's reset value, before it has sampled the
core. Two faults follow. The property check found both, and the bench, at
48 MHz, neither:

- The core's acknowledge of an access that the fabric reset cut falls only
  after its request synchronizer has seen the request low, up to 4 T(clk)
  after ``hresetn`` falls. If the host samples it still high after the
  reset, the next access takes that old answer: a read returns the old read
  data, and the core never performs the access. With a fabric reset of
  L = max(3 T(hclk), 3 T(clk)) the host first samples L + T(hclk) after the
  fall, which leaves L + T(hclk) - 4 T(clk) - w, 32 ns at 48 MHz and none
  once ``hclk`` is as fast as ``clk``. A reset that spans three edges only
  leaves less.
- A fabric reset that ends while the core is still in reset, or within a few
  ``clk`` cycles after it, as at power-up with both resets released
  together, lets the host take an access on the stale "ready", raise the
  request once the core is out of reset, and then answer ERROR when the ready
  synchronizer catches up, while the core performs the access.

Either of these avoids both: no access to SRAM 9 or a core register in the
first eight ``hclk`` cycles after ``hresetn`` rises (a read of ``ID`` or
``STATUS`` first is enough), or ``hresetn`` released a few ``clk`` cycles
after ``rst_n`` and held for three full periods of both clocks, with ``hclk``
below 78 MHz.

**Configuration copy across a short core reset.** The host
side loads the configuration hold copy only while its ready synchronizer
reads "ready". A core reset that falls just before a load and lasts only a
little over two ``hclk`` periods (three edges) can end before the host side
raises the request, so the core sees the request low and then takes the copy
that was loaded during its reset, which may carry ``ENABLE`` at 1. This has
the same bound as the access case, L > 3 T(hclk) - 2 T(clk) + w, so it cannot
happen with a reset of three full ``hclk`` periods, nor with a reset of three
edges above 39 MHz; the property check proves it at 39 MHz and finds it at
36.7 MHz. The configuration case (``config_race_tb``: a ``CTRL.ENABLE`` write
with the reset's fall swept over five ``hclk`` periods around the load and
over the phase of the clocks, with the synchronizers' late resolution
modelled) finds the core enabled after the reset in 2,210 of 43,368 cases on
A and on B at 24 MHz with a reset of 2 T(hclk), and in none at 48 MHz or with
a reset of 3 T(hclk). The workarounds of the access case avoid it too.
``sdd6`` is fixed (patch ``rtl_config_reset``): its host side raises the
request only from a cycle that still sees the core ready, and the same case
finds nothing on it at either rate and reset length.

**Weight run taken from a later pass (stepping A only).** The weight run of
a decided symbol takes any overwrite pass whose readout reaches the weight
and position unit before the run's sum schedule ends, 16 x ``EPL`` + 9
cycles after slot 0. When the next symbol keeps a set and a new ``smp_sym``
comes before that set's pass ends, the following symbol's first pass is such
a pass. It restarts the schedule, and the decided symbol's centroids, new
weights, sums and factors come from its words, so the next symbol is also
combined and cancelled with them. The same happens when the next symbol's
first set waits for the decision and the new ``smp_sym`` comes before the
decision ends. Sets at the interface's spacing never cause it, nor does a
symbol that ends lost because its set 125 is dropped. Firmware that checks
the reports can avoid it by keeping at least the spacing between the first
set of one symbol and the next ``smp_sym``. The weight run's bench
(verification notes, section Weight run) fails on stepping A. Stepping B is
mended by its change 4, and ``sdd6`` by its patch ``rtl_weight_run``.


Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay (max)
     - notes
   * - ``smp_*``
     - ``core_clk``
     - 5.1 ns input
     - the channel bank abuts
   * - ``rpt_valid``, ``rpt_data``
     - ``core_clk``
     - 6.4 ns output
     -
   * - ``rpt_ready``
     - ``core_clk``
     - 6.4 ns input
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``,
       ``hwdata``, ``hresetn``
     - ``fabric_clk``
     - 9.4 ns input
     - ``hresetn`` release is timed like an AHB input
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``fabric_clk``
     - 9.4 ns output
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk``
     - 20 ns
     - shift mode only

Minimum external delays are 0 ns. Every input is expected from a
``sky130_fd_sc_hd__buf_2`` or stronger, and every output may see 20 fF.
The speed grade ``sdd6_84`` keeps every budget in nanoseconds, so at 84 MHz
the channel bank and the report sink, which run on the block's clock, must
meet the same 5.1 ns and 6.4 ns, and the block keeps 0.92 ns less of each
path.

Pin order
---------

From west to east on the south edge: ``clk``, ``rst_n``, ``smp_valid``,
``smp_first``, ``smp_sym``, ``smp_data[0]`` to ``smp_data[127]`` in the
channel bank's electrode order, ``hclk``, ``hresetn``, the AHB-Lite inputs and
outputs in the fabric's order, ``rpt_valid``, ``rpt_ready``, ``rpt_data``,
``irq``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``.

Power
-----

The block has one supply pair, pins ``VDD`` and ``VSS``, which feed the cells'
``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1``. Its supply pins are the ends of the met5 and
met4 straps on the north and east edges, where the pad ring feeds them. The
block's own static drop is held to 3% of the supply on each rail, with 5 mW
for each SRAM. A chip-level IR budget must add the drop from the pads to
these pins on top of the block's share.

SRAM timing margins
-------------------

The kit gives the SRAM macro a typical view only (TT, 1.8 V, 25 C). The
constraints time it at the slow and fast corners with that view and derate
its delays by 10% (1.10 late, 0.90 early), where the cells get 5%. Its setup
(0.103 ns) and hold (-0.056 ns) stay at the view's values at every corner.
Chip integration that has a slower view of the memory can judge it by the
margins below, which ``make sram-margin`` (and ``respin-sram-margin``,
``sdd6-sram-margin``, ``sdd6_84-sram-margin``) report from a level's final database with extracted
parasitics, in the functional mode. Every figure is an estimate.

Every SRAM output with a load is ``dout1`` (288 pins in ``sdd``, 224 in
``sdd6``), and each ends at its capture register, so the half-cycle read is
every path that starts at an SRAM. The largest clock-to-output delay at ss
with which a level still closes is the modelled delay of the worst read path
(typical view at its load and slew, times 1.10) plus that path's slack. The
largest setup and hold times are the view's values plus the worst slack of
the SRAM inputs at ss and ff.

.. list-table:: Worst slack (ns) and largest SRAM figures that still close
   :header-rows: 1

   * - figure
     - ``sdd`` and ``sdd_respin`` (78 MHz)
     - ``sdd6`` (78 MHz)
     - ``sdd6_84`` (84 MHz)
   * - half-cycle read, setup at ss
     - 4.298 (lane 7 ``capture_q[24]``)
     - 4.242 (lane 5 ``capture_q[28]``)
     - 3.893 (lane 5 ``capture_q[21]``)
   * - half-cycle read, hold at ff
     - 6.568
     - 6.645
     - 6.185
   * - SRAM inputs, setup at ss
     - 6.252 (SRAM 9 ``csb0``)
     - 6.214 (SRAM 9 ``din0[6]``)
     - 4.964 (SRAM 9 ``web0``)
   * - SRAM inputs, hold at ff
     - 0.226 (lane 4 ``addr0[6]``)
     - 0.198 (lane 4 ``addr0[7]``)
     - 0.282 (lane 1 ``addr1[7]``)
   * - largest clock-to-output at ss
     - 4.716 = 0.419 + 4.298, 12.4 times the typical view
     - 4.654 = 0.411 + 4.242, 12.4 times
     - 4.313 = 0.420 + 3.893, 11.3 times
   * - largest SRAM setup at ss
     - 6.355
     - 6.317
     - 5.067
   * - largest SRAM hold at ff
     - 0.170
     - 0.142
     - 0.226

The figures of ``sdd_respin`` differ from those of ``sdd`` by 0.006 ns at
most. They come from the final databases of run r28 (``sdd`` equal to that
of release 1.2). The SRAM's clock-to-output at ss must therefore stay below
4.716 ns in the steppings, 4.654 ns in ``sdd6`` and 4.313 ns in ``sdd6_84``,
whose half cycle is 0.46 ns shorter. The clock-to-output and setup margins are wide. The hold margin is
not: an SRAM whose hold time at the fast corner is above about 0.17 ns in
``sdd`` or 0.14 ns in ``sdd6`` would fail, and no view in the kit gives it.

We found no basis for the 10% derate. In the kit's sky130hd Liberty the ratio
of ss_100C_1v60 to tt_025C_1v80 delay is 1.48 to 2.00 for cells like those of
an output path (flop clock-to-output, buffers, an inverter, at 0.04 and
0.15 ns of input slew and 1.8 and 27.6 fF of load), and 0.61 to 0.75 from ff
to tt, while a flop's setup grows 2.1 to 2.4 times at ss. Neither 1.10 nor
0.90 lies within these ranges. Scaled by 2.00 the worst read of ``sdd`` would
take 0.761 ns, well inside its 4.716 ns. The only SRAM of the kit with more
views, ``sram_1rw1r_32_256_8_sky130`` of the same organization, has SS and FF
views at 1.8 V and 25 C whose read delays are exactly 1.10 and 0.90 times its
TT view, so they repeat the derate rather than support it. Its TT view at
100 C reads 13.2 times slower than at 25 C. Scaled by that, the worst read
(0.380, 0.374 and 0.382 ns in the typical view at its load) would take
5.01 ns in ``sdd``, 4.94 ns in ``sdd6`` and 5.04 ns in ``sdd6_84``, beyond
the largest clock-to-output of each (4.716, 4.654 and 4.313 ns, so 0.29,
0.28 and 0.73 ns short). We do not know whether that view is a characterization fault, but
it is the kit's only figure at a high temperature, and it says that the
half-cycle read may not close there. No characterization of the macro at the
slow corner was run.

Test
----

Sixteen scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 13 are
on ``clk`` and 14 and 15 on ``hclk``. Shift with ``test_mode`` and
``scan_en`` at 1 and ``scan_clk`` on both clock ports. ``test_mode``
bypasses the core reset synchronizer so that ``rst_n`` controls the core
registers directly.

Hand-off views
--------------

``make views`` writes the views of a final database into a folder beside it,
``build/sdd/views_handoff`` for the base. A respin passes its own database,
as in ``make views VIEWS_DB=build/respin/6_final.odb``, and gets
``build/respin/views_handoff``. ``make check-views`` checks the views, and
``make test-views`` runs each check on a copy of a view broken on purpose,
where the check must fail. The six-lane derivative has views of the same
names in ``build/sdd6/views_handoff``, made and checked by
``make sdd6-views sdd6-check-views sdd6-test-views``. Its cell is also named
``sdd``, with the same ports and pin order, on a die of 3,052 x 1,526 um.
The speed grade ``sdd6_84`` has views of the same names in
``build/sdd6_84/views_handoff`` (``make sdd6_84-views sdd6_84-check-views
sdd6_84-test-views``), written from its own functional constraints with the
core clock at 11.9 ns. Its model was 0.3 ps optimistic to 7.2 ps
pessimistic at ``ss_100C_1v60`` and 3.9 ps pessimistic at most at
``ff_n40C_1v95`` against full timing (run r28). Up to release 2.1 the
timing model of ``sdd6`` at ``ss_100C_1v60`` was 36.4 ps
pessimistic on ``hrdata[8]`` (run r22), because the model writer added a
term for two inputs of one gate that carry one signal switching together,
which full timing does not take. The models of every level are now written,
and checked, with such inputs timed one by one, as the sign-off timer times
them (run r23).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``sdd.gds``
     - copy of the final GDS, pins on the drawing and pin datatypes
     - the flow's GDS step
   * - ``sdd.lef``
     - abstract with 324 pins and their antenna figures, every layer from
       nwell to met5 blocked over the whole die
     - written from the final database
   * - ``sdd.v``
     - netlist without supply pins, fill and tap cells included
     - written from the final database
   * - ``sdd_rcmax.spef``, ``sdd_rcmin.spef``
     - parasitics for ``ss_100C_1v60`` and ``ff_n40C_1v95``, couplings
       kept
     - extracted from the final DEF with the kit's maximum and minimum RC
       rules, the ones sign-off uses
   * - ``sdd_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift`` at each corner, reading
       without the sign-off helper
     - the mode's constraints, read on the final database and SPEF of the
       corner
   * - ``sdd_func_ss_100C_1v60.lib``, ``sdd_func_ff_n40C_1v95.lib``
     - timing model of the functional mode
     - one session a corner, from that corner's constraints and SPEF

The netlist has no supply pins because it serves simulation and flat timing.
A netlist with them, for LVS of the chip, is written from the final database
by ``write_verilog -include_pwr_gnd`` and is not among the views.

The port budgets count from the mean clock arrival at the registers, so the
constraints name the register clock pin nearest that mean as the reference
pin of every port delay. The pin is found at each corner alone, as sign-off
does, and the two corners give different pins. A pin also decides how much
clock path a port path shares with its register, so one file for both
corners moved the worst core setup slack at ``ff_n40C_1v95`` by 39 ps. Each
mode therefore has a file per corner.

The timing models are written from the constraints without their
``set_driving_cell`` lines, so that the model does not count the block's
assumed driver into the arcs, and the top's own driver counts instead. Note
these points when the models are used:

- The setup and hold figures of the inputs carry the block's derates. The
  clock-to-output and clock-tree arcs are nominal, so
  the top must derate the ``sdd`` instance's delays by 5% early and late, as
  it does its own cells.
- Clock uncertainty is not in the model. The top applies its own.
- The bound from ``rst_n`` to the reset synchronizer, half a core period
  (6.41 ns, and 5.95 ns in ``sdd6_84``), lies inside the block and is not in
  the model. It was met at sign-off.
- ``htrans[0]``, ``scan_en`` and ``test_mode`` have no arcs in the
  functional model. The first drives nothing and the other two are held at 0.

Checks
~~~~~~

Each check below was run on the views of both steppings in run r12 (release
1.2, commit 5c189b8), by ``make views check-views test-views`` with the base's
database and with ``VIEWS_DB=build/respin/6_final.odb``. Each check failed on
its broken copies of each stepping's views in ``test-views``. The base of
r12 is the layout of run r11 (release 1.1).
Release 1.1 adds driver strips (rows along the SRAMs' port 0 faces that hold a
buffer beside every far SRAM input, 433 buffers) and 46 scan repeaters, and
aims at 2.8% spares, so the instance, net and cell counts and the slacks
differ from those of r10.

.. list-table::
   :header-rows: 1

   * - view
     - what is checked
     - result on r12, base and respin
   * - GDS
     - one top cell ``sdd`` inside the die, the DEF's cell instances master
       by master, and every pin shape of the DEF covered on its metal's
       drawing and pin datatypes
     - 274,270 instances, 565 pin shapes of 324 ports, in both
   * - LEF
     - pins equal the DEF's ports in name, direction, use and shape; signal
       pins on met2 at the south edge; met1 to met5 blocked over the die; a
       gate area on every input that reaches a gate, a diffusion area on every
       output
     - 324 pins, 565 shapes, in both
   * - SPEF, each corner
     - every net with two or more connections annotated, with exactly the
       netlist's connections, and no net that the netlist lacks
     - 79,875 nets (base) and 79,917 (respin). The 291 nets with one
       connection (288 unused SRAM outputs, the carry outputs of two full
       adders and ``htrans[0]``) have none, in both
   * - timing models
     - pins and directions against the DEF, supply pins, a setup and hold arc
       on every timed input and a clock-to-output arc on every timed output;
       port slacks through the model against full timing of ``sdd.v`` and
       the SPEF at the same corner, with zero port delays and no uncertainty
     - 322 pins and 516 arcs; 632 port slacks, at ``ss_100C_1v60`` from 0.3
       ps optimistic to 9.5 ps pessimistic, at ``ff_n40C_1v95`` from 0.0 to
       4.3 ps pessimistic, in both
   * - constraints, each file
     - reads alone in a new session with no error, and no warning but those
       of a netlist read without LEF, constrains every port, and gives the
       same worst slack in each path group as the source constraints with the
       helper at that corner
     - 322 of 322 ports; every path group's slacks equal the source's to the
       last digit printed (1 fs), in both

The model may show at most 5 ps more slack than full timing and at most 25 ps
less, a tenth and a half of the 50 ps hold uncertainty. The constraints may
differ from the source's by 1 ps.

Timed with the standalone constraints on ``sdd.v`` and the SPEF, the layouts
of r12 give the following worst slacks of the clock groups, in ns. The
fabric clock's worst setup at ``ss_100C_1v60`` is 5.473 ns on the base and
5.217 ns on the respin, whose change 3 puts a mux2 into the path from
``data_select`` to ``hrdata[8]`` and ``hrdata[9]``.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - base setup
     - base hold
     - respin setup
     - respin hold
   * - ``func``, ``ss_100C_1v60``
     - 0.840
     - 0.329
     - 0.841
     - 0.330
   * - ``func``, ``ff_n40C_1v95``
     - 4.354
     - 0.056
     - 4.365
     - 0.057
   * - ``shift``, ``ss_100C_1v60``
     - 22.644
     - 0.329
     - 22.644
     - 0.330
   * - ``shift``, ``ff_n40C_1v95``
     - 23.524
     - 0.056
     - 23.524
     - 0.057

The whole sign-off of r12 read setup 0.839 ns (base) and 0.840 ns (respin)
at ss and hold 0.055 ns at ff on both steppings.

Left unchecked:

- The recovery arc of ``rst_n`` in the model. The constraints give
  ``rst_n`` no port delay, so full timing has no figure to compare.
- The models were read only by the layout flow's timer, in the checks'
  wrapper, and by no other timer.
- The GDS and netlist views are copies of the signed-off ``6_final.gds``
  and a netlist written from the same database. No DRC or LVS was run on
  the view files themselves.
- ``test-views`` broke only the base's views; the respin's were checked but
  not broken.

