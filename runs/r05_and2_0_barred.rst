r05: and2_0 barred, crossings listed
====================================

The flow was rebuilt from synthesis with ``and2_0`` barred (commit 6498b0d
and the crossing entries before it), and a whole sign-off was started with
``--record``. It was stopped after 14 minutes, before DRC, because the
electrical check had failed on the fabric clock root and a new layout was
needed anyway::

  FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_0_hclk/A 0.6538 ns (at most 0.5),
               fabric_clock_delay27713/X 0.6538 ns (at most 0.5)

Every other check that had finished passed: structure and crossings with
their new entries, bench, coverage, equivalence, gate simulation, slack in
every mode and corner, clocks, constraints, routing, antenna and power.
DRC, LVS, IR drop, mutants, the RTL comparison and the record had not run.

Cause: the fabric tree's delay cells sit between ``hclk`` and the root
buffer of the tree, and the cell nearest the root, a ``clkdlybuf4s50_1``,
drove the root's ``clkbuf_16`` input and its wire with a slow edge. In r04
the same chain had passed by a small margin; the new placement moved the
root. Fix: a ``clkbuf_4`` is inserted first, next to the root, and the delay
cells go in ahead of it (run r06).

Our own checks on this layout passed once the floorplan check traced scan
nets through ``bufinv`` cells: utilization 46.66%, spares 2.38% with a worst
reach of 54.6 um and all 375 spare flops on clock leaves and in chains,
core clock skew 0.187 ns at ss, scan shift through all 16 chains, no unknown
control output after reset, and the final netlist equal to the RTL.
