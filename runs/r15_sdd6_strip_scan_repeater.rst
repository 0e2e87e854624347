r15: sdd6 at the frozen outline, a strip spare flop over the slew limit
======================================================================

The first sign-off run on sdd6 at its frozen outline (the layout of run
r14, commit 3690c83) took the timing and layout groups,
``signoff run signoff/sdd6.toml --only timing,layout -j 8``. Every check
passed but one::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf45422/A 1.332 ns (at most 0.5), spare_380_flop/Q 1.332 ns (at most 0.5)
  figures: ... setup_slack_ns=1.0842 hold_slack_ns=0.1018 ...

The same pin was over in every mode and at every corner (0.55 ns at ff),
and the flow's own reports showed it from the clock tree on (0.890 ns at
ss after the tree, 1.145 ns after routing).

Cause
-----

``spare_380_flop`` is a spare in the driver strip north of lane 3's SRAM,
at (2211, 1469) um. Its scan output feeds
``g_lane[3].u_lane.read_addr_q[4]``, which ended 481 um south of it, in the
field below row A. Placement gives a strip spare flop a scan repeater when
its successor lies more than 60 um away, but it decides this on the global
placement, before legalization. There the read address flop still sat in
the channel beside the SRAM, near the strip, and legalization then moved it
to the nearest row. Repair cannot mend such a wire afterwards, because any
buffer that it puts beside the flop is legalized out of the closed strip.

Fix
---

The place stage can look for strip scan repeaters a second time on the legal
placement (``strip_scan_recheck``), numbering them after the first pass, and
legalizes again if it placed any. sdd6 sets it. It found this one flop
(``strip_scan_repeater_039``), and the route stage made it a buf_16 as it
does the others. The base keeps its single pass: on sdd the second pass
would add four repeaters and change its released layout, so sdd's netlist
and final DEF stay equal to release 1.2's. Those four spare flops of sdd
drive their scan successors unrepeated, within the slew limit in r12's
sign-off, and are listed here as a weakness of the base.

The same sign-off groups on the mended layout (commit 8b7a3c6)::

  PASS  electrical   19 of 19 items passed
  SIGNOFF PARTIAL sdd6 (not signed off): 15 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - figure
     - before (3690c83)
     - after (8b7a3c6)
   * - strip scan repeaters
     - 39
     - 40
   * - worst slew at ss (sign-off)
     - 1.332 ns at ``spare_380_flop/Q``
     - 0.190 ns at a tied SRAM mask pin
   * - setup slack at ss, func (sign-off)
     - +1.084 ns
     - +1.229 ns
   * - hold slack at ff (sign-off)
     - +0.102 ns
     - +0.083 ns
   * - static drop, VDD / VSS
     - not read
     - 0.68% / 0.70%
   * - router markers, antenna nets
     - 0, 0
     - 0, 0
   * - utilization, final layout (floorplan check)
     - 45.96%
     - 46.18%

.. image:: r15_layout.png

Unchecked
---------

This run covered the timing and layout groups only. The DRC and LVS decks,
the logic checks and the simulations ran in the whole sign-off of run r16.
