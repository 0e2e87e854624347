r18: sdd6 rebuilt with the crossing fixes, and its strip spare flops' scan enable
===================================================================================

The derivative's RTL took three patches of the host interface and one of an
assertion (specification, section Clocks and resets): ``rtl_access_reset``
and ``rtl_event_ack`` at commit 4c5d7ef, ``rtl_decide_assertion`` at 6e056d4
and ``rtl_fabric_arm`` at 4898d1b. Each rebuild ran the flow from synthesis at
the frozen outline and the whole sign-off, ``signoff run signoff/sdd6.toml
-j 8``, without ``--record``, so each run failed the record check, whose
figures are those of r17.

First rebuild: a strip spare flop's scan enable over the slew limit
--------------------------------------------------------------------

At 4c5d7ef every check passed but one::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 6 pins over; worst spare_369_flop/SCE 0.5865 ns (at most 0.5)
        fail slew/shift/ss_100C_1v60: 6 pins over; worst spare_369_flop/SCE 0.5865 ns (at most 0.5)

Eight spare flops along the driver strip above the centre SRAMs, from x =
1,044 to 2,004 um at y = 1,470 um, took ``scan_en`` from one clkbuf_16 at
(1,786, 980) um, over 0.215 pF of wire, which the strip can carry only on
thin met1 and met2. In r17's layout the same eight had read 0.469 ns. Repair
cannot buffer that net inside the strip, which is closed to it, so it had
put a second clkbuf_16 beside the first. A trial that repaired slew once
more behind the antenna repair made it worse (0.653 ns at the sign-off's
maximum extraction, by our own reading) and was dropped. The fix is at the
cause: the place stage gives the spare flops of each strip row and net a
buf_4 of their own, fixed in the strip beside their centre, one for each
200 um (``strip_scan_enable_span``, sdd6 only, commit fd6aeb6). It placed 23.
The floorplan check admits such a buffer only where it drives spare flops'
scan enable alone, and ``sdd6-test-strip-enable`` shows it failing on a
logic flop hung on one. The worst scan enable slew then read 0.325 ns at
the maximum extraction by our own reading, and the sign-off's electrical
check passed (19 of 19). sdd's settings leave the buffers out, and its
synthesized netlist and final DEF still equal release 1.2's
(``make release-compare``, all four OK).

Rebuilds with the later patches
-------------------------------

``rtl_decide_assertion`` changes only an assertion, and synthesis gave the
same netlist byte for byte, so the layout was not rebuilt for it.
``rtl_fabric_arm`` changes the host interface, and the flow ran again.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r17
     - 4c5d7ef
     - fd6aeb6
     - 4898d1b
   * - electrical
     - pass
     - fail, 0.5865 ns
     - pass
     - pass
   * - setup slack at ss, func
     - +1.229 ns
     - not read
     - +1.043 ns
     - +0.476 ns
   * - hold slack at ff
     - +0.083 ns
     - not read
     - +0.096 ns
     - +0.086 ns
   * - synthesized cells
     - 45,949
     - 46,280
     - 46,280
     - 45,908
   * - power
     - 80.1 mW
     - not read
     - 79.2 mW
     - 79.0 mW
   * - checks passed, of 30
     - 30
     - 28
     - 29
     - 29

The last column failed only on the record. Its setup slack fell by 0.57 ns
against fd6aeb6 with a netlist of 372 fewer cells: synthesis reported the
clock met with 0.007 ns in hand at 4898d1b against 0.17 ns at 4c5d7ef, and
the worst path runs from the weight and position unit's combining weights
into the combining array. No flow setting was changed for it.

A reset handshake that was tried and not taken
-----------------------------------------------

Finding X4 (a configuration copy loaded during a short core reset) was also
tried in a scratch patch: the host side raises a level whenever it sees the
core in reset, and the core takes no configuration and flips no event
toggle until it has seen that level rise and fall. The property check
proved the configuration property with it in 0 s, and the six-lane bench
passed, but the event property and one reach check gave no answer in
600 s, and there was no time left to settle them before the release run.
The patch was not taken, and X4 stays open in every level.
