r06: whole sign-off passes
==========================

The flow was rebuilt from the clock tree on with the fabric root fix of r05
(commit 6371ffc), and the whole sign-off ran with ``--record`` (``-j 12``, 62
minutes, DRC the longest)::

  SIGNOFF PASS sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own checks passed on the same layout: floorplan and scan targets
(utilization 46.68% over the core), spares (2.38%, worst reach 54.6 um, all
375 spare flops on clock leaves and in chains), clock skew and latency, the
constraint check in both modes, scan shift through all 16 chains of the final
netlist, no unknown control output after reset, and the final netlist proved
equal to the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r06
   * - setup slack, worst (func, ss)
     - +0.557 ns
     - +0.851 ns
   * - setup slack, shift at ss
     - +18.55 ns
     - +17.72 ns
   * - hold slack, worst (ff)
     - +0.069 ns
     - +0.088 ns (func), +0.090 ns (shift)
   * - clock skew, latency, clock slew at tt
     - 0.406 ns, 4.45 ns, 117 ps
     - 0.504 ns, 4.28 ns, 111 ps
   * - power, of which SRAMs and clock
     - 95.6 mW
     - 95.2 mW, 72.1 mW, 9.9 mW
   * - static IR drop, worst rail
     - 0.82%
     - 0.82% (14.7 mV)
   * - DRC markers, router violations, LVS
     - 55, 0, clean
     - 0, 0, clean
   * - placed cells, cell area
     - 78,454, 772,570 um2
     - 77,219, 770,141 um2
   * - global-route overflow over the adjusted capacity
     - 172 tracks on 155 edges
     - 73 tracks on 67 edges, none short of real tracks

What was not checked: power and IR drop rest on the SRAM's typical Liberty
view and on the 5 mW a SRAM that the specification gives, so they are
estimates, as are all SRAM path delays. The IR drop is fed from the 60 east
met5 pin shapes of each rail only, not from the north met4 pins. The
equivalence and RTL comparisons hold ``scan_en`` low; 687 of 33,676 compare
points of the RTL comparison rest on 20,000 random cycles, not on a proof.
