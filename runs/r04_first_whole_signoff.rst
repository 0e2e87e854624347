r04: first whole sign-off
=========================

``make signoff`` on the layout of r03, with the sign-off configuration of
commit e92fc4b. The sign-off command took 52 minutes at ``-j 8``; DRC was
the longest check.

::

  SIGNOFF FAIL sdd (not signed off): 26 passed; failed: structure, crossings, drc, record
  FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 173 crossings with no [[crossing]] entry
  FAIL  drc          3 of 4 items passed
          fail rule/npc.2: 55 of 'npc.2 : min. npc spacing ...'
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for sdd: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.557 ns (func, ss)
   * - hold slack, worst mode and corner
     - +0.069 ns (func and shift, ff)
   * - clock skew, latency at ss
     - 0.406 ns, 4.45 ns
   * - power (workload run, typical corner)
     - 95.6 mW, of which 72.1 mW in the SRAMs
   * - static IR drop, worst rail
     - 0.82% (VSS), fed from the east met5 pins alone
   * - placed cells (no taps or fill)
     - 78,454
   * - cell area (no taps or fill)
     - 772,570 um2
   * - router violations, LVS
     - 0, clean
   * - coverage, mutants
     - 98.8% lines, 98.3% branches; 93.3% and 95%

Diagnosis and fixes:

- ``htrans[0]`` drives nothing, since the slave does not tell SEQ from
  NONSEQ. It is listed as an allowed unread input with that reason.
- The crossings had no entries. The run's drafts were checked against the
  host interface's design and written as three synchronizer and reset entries
  and three qualified entries (hold copy, access, read data). A later
  ``--only crossings,structure`` run passed both checks.
- Every npc.2 marker lies inside an ``and2_0`` beside a decap cell, 55 of its
  259 instances. ``and2_0`` is now barred from synthesis and repair.
- Our own floorplan check failed on ``scan_out[15]``, because it did not
  trace through the ``bufbuf`` cells that repair put on that long net; the
  scan shift simulation passed on all 16 chains of this netlist. The
  equivalence of the final netlist failed only because the checker dropped
  fill, decap and diode cells that the judge did not yet allow.

The sign-off command's ``utilisation_pct`` reads 68.4%, against 46.7% from
our own check. The command takes the core as the bounding box of the rows
(3,302 x 1,118 um), and the plan keeps rows out of the top channel above SRAM
row A, so the top 543 um of the core are not counted while the SRAMs there
are. Over the whole core, as our check measures, the routed design fills
46.7%.
