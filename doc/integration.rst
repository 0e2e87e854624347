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
     - 78 MHz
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

Pin order
---------

From west to east on the south edge: ``clk``, ``rst_n``, ``smp_valid``,
``smp_first``, ``smp_sym``, ``smp_data[0]`` to ``smp_data[127]`` in the
channel bank's electrode order, ``hclk``, ``hresetn``, the AHB-Lite inputs and
outputs in the fabric's order, ``rpt_valid``, ``rpt_ready``, ``rpt_data``,
``irq``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND`` (the SRAMs' ``vccd1`` and
``vssd1`` are joined to them). Its supply pins are the ends of the met5 and
met4 straps on the north and east edges, where the pad ring feeds them. The
block's own static drop is held to 3% of the supply on each rail, with 5 mW
for each SRAM. A chip-level IR budget must add the drop from the pads to
these pins on top of the block's share.

Test
----

Sixteen scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 13 are
on ``clk`` and 14 and 15 on ``hclk``. Shift with ``test_mode`` and
``scan_en`` at 1 and ``scan_clk`` on both clock ports. ``test_mode``
bypasses the core reset synchronizer so that ``rst_n`` controls the core
registers directly.
