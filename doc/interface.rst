Eirene-SDD interface
====================

This is what the decoder shows at its ports and registers. The behaviour
behind it (framing, decision, weights, reports) is in the Eirene-SDD
specification.

Ports
-----

Every pin is on the south edge, in this order from west to east.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 78 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active, synchronized inside
   * - ``smp_valid``
     - in
     - 1
     - clk
     - beat valid
   * - ``smp_first``
     - in
     - 1
     - clk
     - beat 0 of a set
   * - ``smp_sym``
     - in
     - 1
     - clk
     - first set of a symbol, with ``smp_first``
   * - ``smp_data``
     - in
     - 128
     - clk
     - 16 samples, slot ``j`` in bits ``8j+7:8j``, electrode ``16 beat + j``
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 48 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, low active, released in step with ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hready``, ``hwdata[31:0]``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - report valid
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - report taken when high with ``rpt_valid``
   * - ``rpt_data``
     - out
     - 64
     - clk
     - report
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, level, registered
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - scan
     - 1 while shifting
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - scan
     - scan chains 0 to 13 on ``clk``, 14 and 15 on ``hclk``

In functional use ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
don't-care. With ``test_mode`` at 1 and ``scan_en`` at 0 the decoder works as
usual, except that ``rst_n`` resets and releases the core directly, without
its synchronizer.

The speed grade ``sdd6_84`` has the ports, pin order and ``ID`` of ``sdd6``,
with ``clk`` at 84 MHz (11.9 ns) and ``hclk`` at 48 MHz as before. The
budgets outside the block stay in nanoseconds, 5.1 ns for the sample bus and
6.4 ns for the reports (integration notes, section Port budgets), so the
channel bank and the report sink meet the same figures at 84 MHz as at
78 MHz. At 300 kS/s its sets come 280 cycles apart (Eirene-SDD
specification, section Speed grade of the six-lane derivative).

Sample bus
----------

The channel bank cannot wait, so the bus has no ready. A set is six beats on
consecutive cycles. Sets should start at least 260 cycles apart. A set that
finds no free store half, breaks the framing rules of the specification, or
falls outside a symbol is dropped and counted, and raises ``SET_DROPPED``.
While the core is in reset, or within the two cycles after ``rst_n`` rises
while its synchronizer releases, the bus is ignored, and a set whose first
beat falls there is never taken.

Reports
-------

``rpt_data`` is held while ``rpt_valid`` is high and ``rpt_ready`` low. A
report is taken on a rising edge of ``clk`` with both high. The report format
is in the specification, section Reports. Four reports are written for each
decided symbol, during the next symbol's first sets.

AHB-Lite slave
--------------

The slave follows AHB-Lite. A transfer is taken in its address phase when
``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY. Byte, halfword and word transfers are accepted, and a write
changes only the addressed byte lanes. Registers of the host interface answer
with no wait state. Core registers and the SRAM 9 window cross into the core
clock domain, so the data phase is held with ``hreadyout`` low until the core
has answered (typically 6 to 10 ``hclk`` cycles). An ERROR response takes two
cycles, the first with ``hreadyout`` low, as AHB-Lite requires.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - contents
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x5DD0 in bits 31:16, the version in 15:8 (1 in stepping A, 2 in
       stepping B and in the derivative ``sdd6``), ``LANES`` in 7:0 (table
       below)
   * - 0x004
     - ``CTRL``
     - RW
     - fabric
     - bit 0 ``ENABLE``, held at 0 while ``CORE_READY`` is 0
   * - 0x008
     - ``THRESHOLD``
     - RW
     - fabric
     - presence threshold, 32-bit unsigned
   * - 0x00C
     - ``WSHIFT``
     - RW
     - fabric
     - bits ``4a+3:4a`` weight shift of host-written weights of pen ``a``
   * - 0x010
     - ``STATUS``
     - RW1C
     - fabric
     - events and state (below)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - fabric
     - bits 4:0 enable ``STATUS`` bits 4:0 onto ``irq``
   * - 0x020
     - ``PERF_SET``
     - RO, write clears
     - core
     - largest set cycles since cleared
   * - 0x024
     - ``PERF_DECISION``
     - RO, write clears
     - core
     - bits 15:0 largest decision cycles since cleared, bit 31 ``SLIP_SEEN``
       (stepping B, below)
   * - 0x028
     - ``SYMBOLS``
     - RO
     - core
     - bits 15:0 symbols decided, 31:16 symbols lost (both wrap)
   * - 0x02C
     - ``DROPS``
     - RO, write clears
     - core
     - bits 15:0 sets dropped, 31:16 reports dropped (both saturate)
   * - 0x400 to 0x7FC
     - SRAM 9
     - RW
     - core
     - word ``haddr[9:2]``

Every other address reads 0 and ignores writes, with OKAY. Bits outside the
named fields of ``CTRL`` (31:1), ``WSHIFT`` (31:16) and ``IRQ_ENABLE`` (31:5)
read 0 and ignore writes. A write to ``ID`` or ``SYMBOLS`` is ignored and
answered OKAY. Reset values are 0, except that ``CORE_RESET`` and
``CORE_READY`` reset to 1.

``ID`` tells firmware which part it runs on and so which SRAM 9 map holds:

.. list-table::
   :header-rows: 1

   * - part
     - ``ID``
     - ``LANES``
   * - stepping A
     - 0x5DD00108
     - 8
   * - stepping B
     - 0x5DD00208
     - 8
   * - ``sdd6``
     - 0x5DD00206
     - 6
   * - RTL at ``LANES`` = 7 (no part)
     - 0x5DD00207
     - 7

SRAM 9 map
----------

The words of SRAM 9 depend on ``LANES`` through ``W = 8 x EPL``, with
``EPL = ceil(96 / LANES)`` electrodes a lane. Firmware reads ``LANES`` from
bits 7:0 of ``ID`` and uses the map of that count. Host code written for the
eight-lane map would write live weights, the timing word and the sums of a
six-lane part while it decodes.

.. list-table::
   :header-rows: 1

   * - contents
     - words
     - ``LANES`` = 8 (``W`` = 96)
     - ``LANES`` = 7 (``W`` = 112)
     - ``LANES`` = 6 (``W`` = 128)
   * - weights
     - 0 to W - 1
     - 0 to 95
     - 0 to 111
     - 0 to 127
   * - timing word
     - W
     - 96
     - 112
     - 128
   * - free
     - W + 1 to W + 3
     - 97 to 99
     - 113 to 115
     - 129 to 131
   * - sums ``X_aa``
     - W + 4 to W + 7
     - 100 to 103
     - 116 to 119
     - 132 to 135
   * - sums ``X_ab``
     - W + 8 to W + 13
     - 104 to 109
     - 120 to 125
     - 136 to 141
   * - factors
     - W + 14 to W + 19
     - 110 to 115
     - 126 to 131
     - 142 to 147
   * - free
     - W + 20 to 255
     - 116 to 255 (140)
     - 132 to 255 (124)
     - 148 to 255 (108)

Weight word ``2 (a x EPL + e) + half`` holds the weights of pen ``a`` at
electrode ``e`` of lanes ``4 half`` to ``4 half + 3``, one a byte in bits
5:0. Bytes of lanes at or beyond ``LANES`` are unused, and the weight run
writes them as 0. The protected range, words 0 to W + 19, moves with ``W``.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``SET_DROPPED``
     - a set was dropped (sticky, write 1 to clear)
   * - 1
     - ``SYMBOL_LOST``
     - a symbol ended lost (sticky)
   * - 2
     - ``REPORT_DROPPED``
     - a report found the FIFO full (sticky)
   * - 3
     - ``SYMBOL_DONE``
     - a symbol was decided (sticky)
   * - 4
     - ``CORE_RESET``
     - the core has been reset, or the host interface has (sticky)
   * - 8
     - ``CORE_READY``
     - the core is out of reset (live)
   * - 9
     - ``CONFIG_PENDING``
     - a configuration is on its way to the core, or the shadow differs from
       the hold copy (live)

``CORE_READY`` resets to 1 with ``hresetn`` and follows the core reset through
a two-flop synchronizer, so after a fabric reset alone it can read 1 for two
``hclk`` cycles while the core is in reset, and a core access taken then ends
in ERROR. In ``sdd6`` the host side raises no request to the core until four
``hclk`` edges after ``hresetn`` rises, so that its synchronizers have
sampled the core, and a core access taken earlier waits for that. ``CONFIG_PENDING`` is set by any write to ``CTRL``, ``THRESHOLD`` or
``WSHIFT`` (even of the same value) and while the core is not ready, and
clears when the core has taken the configuration. A fabric reset alone raises
no configuration request, so the core keeps its configuration while the
registers read 0, until the host writes one of them. Transfers wider than a
word write every byte lane.

The core takes ``SET_DROPPED`` and ``SYMBOL_LOST`` three ``clk`` cycles after
the edge that samples their cause at the pins (the beat, or the cycle without
``smp_valid``, that drops the set, or the first beat that ends the symbol
lost). It takes ``SYMBOL_DONE`` one cycle after the edge of the last timing
write, and ``REPORT_DROPPED`` one cycle after the edge at which the report
finds the FIFO full. This holds in steppings A and B and in ``sdd6``. The
``hclk`` cycles from that edge to the bit are given in section Events across
resets.

Events of one kind that come less than three core cycles apart set their
bit once in steppings A and B, as when four reports in a row find the FIFO
full. ``DROPS`` counts each of them. Below 26 MHz of ``hclk``, steppings A
and B can miss a pair of events three or more core cycles apart, so that the
bit is not set (integration notes, section Errata of steppings A and B). In
``sdd6`` the events of one kind that come while a flip of that kind is on
its way to the host side set the bit once more when that flip has arrived,
so a host clear between the two reports loses none of them.

``CORE_RESET`` is set in every ``hclk`` cycle in which ``CORE_READY`` reads
0, so a write that clears it during a core reset has no effect, and it is set
by ``hresetn`` because the host interface cannot see a core reset during its
own. It therefore reads 1 after power-up, and the host clears it at start-up.
While ``CORE_READY`` reads 0, ``CTRL.ENABLE`` is held at 0 and a write of 1 to
it is lost, so the core always takes ``ENABLE`` at 0 when it leaves reset.

``irq`` is the registered OR of ``STATUS[4:0] & IRQ_ENABLE[4:0]``. It falls
in the cycle after the write that clears the last enabled bit.

Events across resets
--------------------

The host sees these event bits around resets:

.. list-table::
   :header-rows: 1

   * - case
     - steppings A and B
     - ``sdd6``
   * - event with both resets high, no reset before its bit is set
     - bit set, except the pairs of the erratum above
     - bit set within 33 ``hclk`` cycles, whatever resets came before
   * - event in the first ``clk`` cycles after a core reset
     - can be lost
     - held until the event link is up, then reported
   * - core reset before the event's bit is set
     - lost, ``CORE_RESET`` is set
     - lost, ``CORE_RESET`` is set
   * - event during a fabric reset
     - lost
     - in the first three ``clk`` cycles of the reset, reported after it or
       lost; later, reported once the link is up
   * - event in the first four ``hclk`` cycles after a fabric reset ends
     - lost
     - reported once the link is up
   * - host clear of a bit while a second event of its kind is on its way
     - the second event can be lost
     - the bit is set again

The bound of 33 ``hclk`` cycles holds at any ratio of the clocks from a
quarter to four, and for the speed grade ``sdd6_84`` also with up to five
``clk`` edges in an ``hclk`` period (``hclk`` down to 16.8 MHz at 84 MHz). It
is reached only just after a reset, while the event link comes up. At 78 MHz of ``clk`` the event case across two core resets
(verification notes, section Crossing races) measured these latencies, in
``hclk`` cycles from the core's edge that takes the event to the edge that
sets the bit:

.. list-table::
   :header-rows: 1

   * - ``hclk``
     - ``sdd6`` of release 2.1, link settled
     - release 2.1, event just after a core reset
     - ``sdd6``, link settled
     - ``sdd6``, event just after a core reset
   * - 48 MHz
     - 4
     - 4 to 5, or lost in the first one or two ``clk`` cycles
     - 4
     - 4 to 10
   * - 24 MHz
     - 4
     - 4 to 5, or lost likewise
     - 4
     - 4 to 8

Steppings A and B pass the toggle through the same stages, so their latency
outside the erratum's pairs should be the same; it was not measured. From the
release of a core reset to the bit of an event in the
first ``clk`` cycle after it, ``sdd6`` took at most 205 ns at 48 MHz and
330 ns at 24 MHz.

Enable and disable
------------------

The core never computes sums or factors from weights that the host writes.
On enable it loads the timing word and the factor words of SRAM 9 as they
stand (Eirene-SDD specification, section SRAM 9). So before every enable
after which the host has written weights (words 0 to W - 1), it writes:

- the timing word (W), each byte 125 or less,
- the sums ``X_aa`` and ``X_ab`` (words W + 4 to W + 13),
- the factors ``K_ab`` (words W + 14 to W + 19), two a word in the order of
  the specification's section SRAM 9, the first of each pair in bits 11:0 and
  the second in bits 27:16 (``K_01`` in word W + 14 bits 11:0, ``K_02`` in
  its bits 27:16),

computed from those weights by the formulas of the specification's section
Weight and position unit. ``WSHIFT`` gives the weight shift of each pen's
weights. The host then sets ``CTRL.ENABLE`` and waits for ``CONFIG_PENDING``
to read 0. The channel bank may start a symbol 16 core cycles later.

To change weights, the host writes ``CTRL.ENABLE = 0`` and waits until
``STATUS`` reads ``CONFIG_PENDING`` at 0 with ``CORE_READY`` at 1. The core
has then taken the disable, abandoned the symbol in progress, and finished or
discarded every write to SRAM 9 and all weight and report work of the last
symbol, and it does not write SRAM 9 again until the next enable. Writes to
words 0 to W + 19 are performed from then on, and the host writes the weights,
sums and factors as above before it enables again.

After a core reset (``CORE_RESET`` set) the core is disabled, and a word that
SRAM 9 port 0 was writing may be torn. The host waits for ``CORE_READY``,
clears ``CORE_RESET``, and rewrites the weights, timing word, sums and factors
before it enables again.

Stepping B
----------

Stepping B, the respin (Eirene-SDD specification, section Stepping B), adds
one bit to ``PERF_DECISION``. Everything else in this document holds for both
steppings.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 15:0
     -
     - largest decision cycles since cleared
   * - 30:16
     -
     - 0
   * - 31
     - ``SLIP_SEEN``
     - a present pen slipped at a symbol end since the bit was cleared
       (sticky); 0 in stepping A

``SLIP_SEEN`` is set at the end of a decided symbol at which any present pen
slipped its code timing, later or earlier. A write to ``PERF_DECISION`` with
any byte lane clears it together with the decision cycles. When a slip sets it
in the core cycle in which such a write clears it, it ends set. A core reset
clears it (it reads 0 once ``CORE_READY`` is 1 again), and a fabric reset
leaves it as it is. The bit lies in the core domain, so it is read like the
other core registers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - host write to ``STATUS`` in the cycle an event sets the same bit
     - the bit stays set (the event wins); ``CORE_RESET`` stays set while
       ``CORE_READY`` reads 0
   * - host write of configuration while a request is pending
     - the shadow takes it at once; the hold copy follows after the
       acknowledge, and the core takes the last written values; intermediate
       values may never reach the core
   * - enable with factor words that do not belong to the weights (stale,
       or never written)
     - the core loads them as they stand and cancels with them until its
       first weight run replaces them; the reports follow from those factors
   * - host write of ``CTRL.ENABLE = 0`` in mid-symbol, also while the sample
       bus has stopped
     - taken in the first cycle with no pass, decision, weight run or enable
       load under way; the symbol is abandoned, counted neither as lost nor
       as decided, and reports waiting for their weight run are discarded
   * - host write of ``THRESHOLD`` while the sample bus has stopped in
       mid-symbol
     - held until the next ``smp_sym`` ends the symbol as lost, or until a
       disable
   * - host write of ``CTRL.ENABLE = 0`` while an update waits for a symbol
       end
     - the core takes the update when it could take a disable, then the
       disable
   * - fabric reset while a configuration is pending
     - the core takes the pending configuration whole before the reset, or
       keeps the one it last took; never a mix
   * - configuration write in the first ``hclk`` cycle after ``hresetn``
       rises
     - taken whole, like any other
   * - core reset while a configuration is pending
     - the request is dropped; after the reset the core takes the shadow
       values, with ``ENABLE`` at 0. Steppings A and B can instead take a
       copy loaded during a reset that spans only three ``hclk`` edges,
       below 39 MHz (integration notes, section Errata of steppings A and
       B); ``sdd6`` cannot
   * - host write of ``CTRL.ENABLE = 1`` while ``CORE_READY`` reads 0
     - lost; ``ENABLE`` stays 0
   * - core reset while SRAM 9 port 0 writes (timing word, weight run or host)
     - the word may be torn; ``CORE_RESET`` is set, and the host rewrites
       SRAM 9 before it enables again
   * - host access to SRAM 9 or a core register while the core is in reset
     - ERROR, nothing written
   * - host access to SRAM 9 or a core register in the first ``hclk`` cycle
       with ``CORE_READY`` at 1 after a core reset
     - performed normally
   * - core reset during a host access to SRAM 9
     - ERROR if the core had not yet performed it. If the core had performed
       it, the host sees OKAY, except when the reset comes within about one
       ``hclk`` and one ``clk`` cycle of the core's answer: the acknowledge is
       then cleared before the host side sees it, and the host sees ERROR
       although the write was made. Read data is never torn.
   * - fabric reset during a host access to SRAM 9
     - the access is either performed whole by the core or not at all; one
       that the core had started is finished without an answer, and the next
       access waits for it
   * - host write to SRAM 9 words 0 to W + 19 while the core is enabled
     - ERROR, nothing written; reads are served
   * - host write to SRAM 9 words 0 to W + 19 once ``CONFIG_PENDING`` reads 0
       after a disable
     - performed; the core does not write SRAM 9 until the next enable,
       which loads the host's values
   * - host write to SRAM 9 during the symbol end or the weight run
     - waits; the decision unit, then the weight and position unit, go first
   * - host read of SRAM 9 while the combining array reads weights
     - waits for a free read slot
   * - host read of the SRAM 9 word that port 0 writes in the same cycle
     - held one cycle, then returns the new data
   * - two host accesses to SRAM 9 back to back
     - performed in order; the second starts after the first has answered
   * - write to ``PERF_SET``, ``PERF_DECISION`` or ``DROPS``
     - cleared; a figure or count in the same cycle is lost
   * - write to ``PERF_DECISION`` at the symbol end at which a present pen
       slipped (stepping B)
     - the decision cycles are cleared, ``SLIP_SEEN`` stays set (the slip
       wins)
   * - report written while the FIFO is full
     - dropped, ``DROPS`` counts it, ``REPORT_DROPPED`` is set
   * - set arriving while both store halves are full
     - dropped, ``DROPS`` counts it, ``SET_DROPPED`` is set
   * - event in the core during a fabric reset, or in the first four
       ``hclk`` cycles after it ends
     - lost in steppings A and B; in ``sdd6`` as section Events across resets
       states
   * - transfer in the first cycle after ``hresetn`` rises
     - taken, like any other
   * - set in the first cycle after the core leaves reset
     - seen by the ingress but discarded, because the core comes back from
       its reset disabled
