Eirene-SDD specification
========================

Eirene-SDD is the stylus downlink decoder of the touch controller. The analog
front end demodulates the panel coherently, because every pen locks to the
panel's uplink beacon, and delivers signed 8-bit samples of 96 electrodes at
300 kS/s. Up to four pens send 63-chip m-sequences, and each symbol is one of
four cyclic shifts of the sequence, so a symbol carries two bits. The decoder
correlates every electrode against 32 hypotheses (four pens, four shifts, on
time or one sample late), combines the electrodes into 32 metrics with
per-electrode weights, decides the pens strongest first while cancelling each
decided pen from the weaker ones, tracks each pen's code timing, and reports
symbol, strength and position of every pen once a symbol.

The block is one flat sky130hd level, ``sdd``, of about 38,000 cells and nine
256x32 SRAMs, closed at 78 MHz. Its ports and registers are given in the
interface document (Eirene-SDD interface), its integration in Eirene-SDD
integration notes.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core period
     - 12.820 ns
     - 78 MHz
   * - set spacing
     - 260 cycles
     - 78 MHz / 300 kS/s
   * - set
     - 96 samples in 6 beats of 128 bits
     - 16 samples a beat
   * - symbol
     - 126 sets
     - 63 chips, 2 samples a chip
   * - hypotheses
     - 32
     - 4 pens x 4 shifts x (on time, late)
   * - electrodes a lane (``EPL``)
     - 12
     - ceil(96 / ``LANES``), ``LANES`` = 8
   * - lane pass
     - 16 x ``EPL`` = 192 cycles
     - one word (two correlations) a cycle
   * - correlation
     - 16-bit signed, at most 126 x 128 = 16,128
     - no overflow in a symbol
   * - metric
     - 28-bit signed
     - 96 x 63 x 16,128 < 2^27

``LANES`` may be 6, 7 or 8. With 6 lanes a pass takes 256 cycles and the
sample rate is 280 kS/s, so a set comes every 278 cycles (78 MHz / 280 kS/s
= 278.6). With 7 lanes a pass takes 224 cycles and the sample rate is
310 kS/s, so a set comes every 251 cycles (78 MHz / 310 kS/s = 251.6), and
the last lane has two electrodes beyond 95. In both cases the block must keep
up at that spacing (section Six-lane derivative). Everything below is written
for any ``LANES``. Figures are for 8.

Signal and hypotheses
---------------------

Samples are signed two's complement. Global electrode ``E`` (0 to 95) is
slot ``j`` of beat ``b`` of a set, with ``E = 16 b + j``, and its sample is in
bits ``8j+7`` to ``8j`` of ``smp_data``. Lane ``L`` serves electrodes
``E = L x EPL + e`` for ``e`` = 0 to ``EPL - 1``. An electrode beyond 95 has
the sample 0.

The code is the m-sequence of a 6-bit Fibonacci shift register. Its state
starts at 000001, the output bit is state bit 0, and the next state is
``{s0 xor s1, s5 ... s1}``. The 63 output bits ``b0`` to ``b62`` are the bits
0 to 62 of 0x7D59BB49C5E51841. The chip value is ``c_i = +1`` for ``b_i = 0``
and ``-1`` for ``b_i = 1``. Each chip lasts two samples, so the sample-rate
sequence is ``S(q) = c_(q >> 1)`` for ``q`` = 0 to 125.

Each pen ``a`` has a code timing ``t_a`` (0 to 125, in samples). Its code phase
is ``t_a >> 1`` and its timing offset ``t_a & 1``. Hypothesis ``h = 2k + l``
of pen ``a`` has shift ``k`` (0 to 3) and lateness ``l`` (0 on time, 1 one
sample late). For set ``n`` of a symbol (0 to 125) its chip is

    chip(a, k, l, n) = S((n - t_a - l + 32k) mod 126)

so shift ``k`` moves the code by 16 chips. The position of a hypothesis is

    pos(a, k, l) = (t_a + l + 94k) mod 126

and two hypotheses whose positions differ by ``d`` (mod 126) correlate to
``R(d)`` over a symbol: 126 for ``d = 0``, 62 for ``d = 1`` or ``d = 125``,
and -2 for every other ``d``.

Sets, symbols and framing
-------------------------

A set is six beats on six consecutive cycles with ``smp_valid`` high, the
first with ``smp_first`` high. ``smp_sym`` is read only with ``smp_first`` and
marks the first set of a symbol. ``smp_first``, ``smp_sym`` and ``smp_data``
are read only with ``smp_valid``. The ingress registers the bus at the pins and
writes the beats into the free half of a double-buffered sample store.

The set index ``n`` comes from an arrival counter. A first beat with
``smp_sym`` starts a symbol with ``n = 0``. Every later first beat advances
``n`` by one, whether the set is then kept or dropped, so the chips stay
aligned. A set is dropped, and ``SET_DROPPED`` is raised, when:

- a beat other than the sixth is followed by a cycle without ``smp_valid``
  (short set),
- a beat with ``smp_first`` arrives before the sixth beat (the new beat starts
  the next set),
- a seventh beat follows the sixth beat on the next cycle (long set); the set
  is only committed one cycle after its sixth beat for this reason, and a
  first beat in that cycle is not a seventh beat but commits the set and
  starts the next,
- no store half is free at its first beat (overrun), or
- its index would exceed 125 (a symbol longer than 126 sets).

Beats with ``smp_valid`` but neither a first beat nor part of a set are
ignored. Sets are discarded without a flag until the first ``smp_sym`` after
reset or enable.

A kept set is committed one cycle after its sixth beat. Its pass starts 10
cycles after the edge that samples its first beat at the pins, if the lanes
are free, so a lone set ends its pass 13 + 16 x ``EPL`` cycles after that edge
(205 at 8 lanes). The pass of set ``n`` accumulates into
the lanes' correlations, except that the first set kept in a symbol
overwrites them (correlation = chip x sample). The symbol ends when the pass
of set 125 completes. The decision unit then runs (see below).

A symbol is lost, ``SYMBOL_LOST`` is raised, and no decision, slip or report
is made for it when set 125 is dropped, when a new ``smp_sym`` arrives before
set 125, or when set 125 is also the first set kept in its symbol. In the
last case the pass is an overwrite pass, so the weight run of the previous
symbol still takes place and its reports are written. A symbol in progress
when the decoder is disabled is abandoned and is counted neither as lost nor
as decided.

Lane pass
---------

Every lane works in lockstep. The sequencer walks slot ``s = 16e + p`` for
``e`` = 0 to ``EPL - 1`` and ``p`` = 0 to 15. Pair ``p`` belongs to pen
``p >> 2`` and shift ``p & 3``. Word ``s`` of a lane SRAM holds the on-time
correlation of that pair and electrode in bits 15 to 0 and the late one in
bits 31 to 16.

The lane pipeline is:

1. read address registered, SRAM port 1 latches it on the rising edge,
2. read data launched after the falling edge and captured at the next rising
   edge (half a cycle, no logic),
3. ``C + chip x x`` for both halves (or ``chip x x`` in an overwrite pass),
   modulo 2^16, registered,
4. written back on port 0, three cycles behind its read.

A write never meets a read of the same address in one cycle. Within a pass
the write trails the read by three slots, and the first reads of a pass
(slots 0 to 2) never meet the last writes of the one before.

In the last pass of a symbol (set 125) the lane output register takes the new
word, which goes to the combining array. In an overwrite pass the lane output
register takes the captured old word, which goes to the weight and position
unit. In other passes the output register is idle and clock-gated.

Code generators
---------------

Four code generators hold ``t_a`` and produce, for the current set, the 8
chips of their pen. For slot ``s`` the lanes receive the on-time and late
chips of pair ``p``, with the lane's own sample of electrode ``e``. Timings
are loaded from SRAM 9 when the decoder is enabled and updated by the
decision unit at each symbol end.

Combining array
---------------

During the last pass, each slot brings 8 words (one a lane). With ``w`` the
6-bit weight of pen ``p >> 2`` at lane ``L`` and electrode ``e``:

    M[p][l] = sum over L and e of w(p >> 2, L, e) x C_L[e][p][l]

accumulated in 28-bit signed registers (modulo 2^28) that are cleared at the
start of the last pass. Sixteen 16 x 6 multipliers and two 8-input adder
trees do one slot a cycle. Weights are read from SRAM 9 port 1 ahead of use.

Decision unit
-------------

Each pen ``a`` has a weight shift ``ws_a`` (0 to 15), the shift that belongs
to the weights in use. Its scaled metric is ``M x 2^ws_a``, so that pens are
compared in the units of their correlations whatever their weight scale.

The unit runs four steps. In each step, over the undecided pens:

1. each pen's best hypothesis is the largest of its 8 current metrics; ties
   go to the lowest ``h = 2k + l``,
2. the pen with the largest scaled best metric is decided; ties go to the
   lowest pen number,
3. the decided pen ``a`` has shift ``k_a``, lateness ``l_a`` and metric
   ``M_a``; it is present when ``M_a > 0`` and ``M_a x 2^ws_a`` is at least
   ``THRESHOLD``,
4. its slip is decided and its timing written (below),
5. in steps 1 to 3, the pen is cancelled from every undecided pen ``b``.

Cancellation uses the factor ``K_ab`` (12-bit unsigned, 10 fraction bits) of
the weight and position unit and the timings from before this symbol's slips:

    P = floor(M_a x K_ab / 1024)
    d = (pos(b, k, l) - pos(a, k_a, l_a)) mod 126
    r = 256 if d = 0, 126 if d = 1 or d = 125, -4 otherwise
    M[b][k][l] = sat28(M[b][k][l] - floor(P x r / 256))

for all 8 hypotheses of ``b``. ``sat28`` clamps to -2^27 to 2^27 - 1, and
``floor`` of a negative value rounds down. The values of ``r`` are
``R(d) / 126`` in units of 1/256. In stepping A cancellation applies whether
or not pen ``a`` is present. Stepping B cancels present pens only (section
Stepping B).

Code-timing slips
-----------------

A pen slips only when it is present. Then:

- if its late hypothesis won (``l_a = 1``), ``t_a`` becomes
  ``(t_a + 1) mod 126``,
- if its on-time hypothesis won and ``4 x M[a][k_a][1] < M_a``, using the
  metrics at its decision, ``t_a`` becomes ``(t_a + 125) mod 126``; an on-time
  pen gives a late metric near half its own, and a pen one sample early near
  zero,
- otherwise ``t_a`` is unchanged.

An absent pen keeps its timing, so that a pen that is lifted does not drift
on noise and is found again at its beacon-locked timing.

Every pen's timing is written in the cycle after its decision, slipped or
not, to its code generator and to its byte of the timing word in SRAM 9
(byte mask). SRAM 9 port 0 belongs to the decision unit from the start of the
last pass to the last timing write, and a host write waits.

Symbol-end budget
-----------------

From the last correlation read of the last pass to the last timing write the
decision must take at most 28 cycles. The plan is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - capture, last add, lane output register
     - 3
   * - readout register, multiply (2 stages), adder tree, accumulate
     - 5
   * - pens 1 to 3: best hypothesis, strongest pen, cancel
     - 3 x 5
   * - pen 4: decide
     - 2
   * - last timing written
     - 1
   * - total
     - 26

The decision waits for the factor computation of the weight and position unit
if it has not finished. The computation ends at most 600 cycles after the
start of its pass, so a wait can only happen when two or fewer sets of the
symbol were kept.

Weight and position unit
------------------------

The unit works during the overwrite pass of the next symbol. It takes the
decided word of each pen from every lane as the pass reads it (the slots of
pair ``4a + k_a``), and from it the correlation of the winning half
(``l_a``), ``C``. It runs only when the previous symbol ended with decisions
and the decoder stayed enabled. It skips the first symbol after enable and
any symbol after a lost one.

New weights
    ``w = min(63, |C| >> s_a)``, where ``s_a`` is the smallest value in 0 to
    15 with ``(peak_a >> s_a) <= 63``, and ``peak_a`` is the largest ``|C|``
    of pen ``a`` seen in the previous run of the unit. When the decoder is
    enabled, ``peak_a`` is set to ``63 x 2^WSHIFT_a`` so that the first run
    uses the host's shift. Each run records a new ``peak_a``. When the run
    ends, ``ws_a`` becomes ``s_a``.

Cross-weight sums
    ``X_ab = sum over E < 96 of w_a(E) x w_b(E)`` for ``a <= b`` (19 bits).

Factors
    ``K_ab = min(4095, floor(1024 x X_ab / X_aa))`` for ``a != b``, and 0 when
    ``X_aa = 0`` (a pen with no weight). ``X_ab = X_ba``. The factors are
    loaded into the decision unit when computed.

Centroids
    Rows are electrodes 0 to 47 and columns 48 to 95. With ``E'`` the index
    within its group,
    ``centroid = floor(16 x sum(E' x w) / sum(w))`` over the group (0 to 752,
    in sixteenths of an electrode), and 0 when ``sum(w) = 0``.

A run writes the new weights to SRAM 9 as its overwrite pass delivers them.
It then computes the centroids, then the factors, then writes the sums and
factors, and only then loads the factors into the decision unit and sets
``ws_a``. Each new weight is written before the combining array reads it, also
when the symbol's last pass directly follows the overwrite pass, so the last
pass combines with the new weights however few sets were kept. One serial
divider serves the 12 factors and 8 centroids. A disable waits for a run to
end. A core reset stops a run, with some SRAM 9 words
possibly new and some old. New weights, sums and factors are written to SRAM 9
as whole words, with the unused bits (bits 7:6 of each weight byte, the bits
above each sum or factor) at zero. The centroids go to the report unit.

The unit computes sums and factors only from the weights of its own runs.
Weights that the host writes are used by the combining array as they stand,
and the factors that go with them are the host's factor words, loaded at
enable (section SRAM 9).

Reports
-------

Once the centroids of symbol ``N`` are known (during symbol ``N + 1``), the
report unit writes one 64-bit report for each pen, pens 0 to 3 in order, into
a 16-entry FIFO that drains over ``rpt_valid``/``rpt_ready``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - pen
   * - 61
     - present
   * - 60:59
     - symbol (shift ``k_a``)
   * - 58
     - late hypothesis won (``l_a``)
   * - 57:56
     - slip: 0 none, 1 later, 2 earlier
   * - 55:52
     - symbol sequence number, modulo 16: the number of symbol ends
       (decided or lost) since enable before this symbol's own end, so the
       first symbol decided after an enable reports 0 and a lost symbol
       leaves a gap
   * - 51:48
     - weight shift ``ws_a`` used in the decision
   * - 47:38
     - row centroid
   * - 37:28
     - column centroid
   * - 27:0
     - metric ``M_a`` at its decision

A report that finds the FIFO full is dropped, counted and flagged
(``REPORT_DROPPED``). Reports still waiting for their weight run are discarded when
the decoder is disabled, when the core is reset, and when the next symbol ends
lost before its first kept set, because the weight run then never takes
place. Reports already in the FIFO stay there when the decoder is disabled.

SRAM 9
------

SRAM 9 has one write port (port 0) and one read port (port 1). With
``W = 8 x EPL`` (96):

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to W - 1
     - weights: word ``2 (a x EPL + e) + half``, byte ``j`` bits 5:0 = weight
       of pen ``a`` at lane ``4 half + j``, electrode ``e``
   * - W
     - timing word: byte ``a`` = ``t_a``
   * - W + 1 to W + 3
     - free
   * - W + 4 to W + 7
     - ``X_aa`` for a = 0 to 3
   * - W + 8 to W + 13
     - ``X_01, X_02, X_03, X_12, X_13, X_23``
   * - W + 14 to W + 19
     - factors, two a word, in the order
       ``K_01, K_02, K_03, K_10, K_12, K_13, K_20, K_21, K_23, K_30, K_31, K_32``,
       the first of each pair in bits 11:0 and the second in bits 27:16
       (``K_01`` in word W + 14 bits 11:0, ``K_02`` in its bits 27:16)
   * - W + 20 to 255
     - free (236 - W words, 140 at eight lanes)

The host writes the weights, the timing word, the sums and the factor words
before it enables the decoder. Each timing byte must be 125 or less, and bit 7
is ignored. On enable the core loads the timing word and the twelve factors
from words W and W + 14 to W + 19 as they stand. It never computes sums or
factors from weights that the host wrote, so whenever the host writes weights
before an enable, after a disable too, it must also write the sums and factors
computed from those weights by the formulas of section Weight and position
unit, packed as in the table. With factor words that do not belong to the
weights, the decoder cancels with them until its first weight run replaces
them, which is normally during the second symbol after the enable.

Words 0 to W + 19 are protected while the core is enabled: a host write to
them ends in an ERROR response and writes nothing, and reads are served. Once
a disable has been taken (section Configuration and enable), the core does not
write SRAM 9 again until the next enable, so host writes are performed and
their values are the ones loaded at that enable.

Port 0 is shared by the decision unit (symbol end), the weight
and position unit (its run) and the host, in that order of priority. Port 1 is
shared by the combining array (weights in the last pass), the enable load,
and the host. A host read of the word that port 0 writes in the same cycle is
held one cycle, because the macro's read data is then undefined.

Configuration and enable
------------------------

The host writes ``CTRL``, ``THRESHOLD`` and ``WSHIFT`` into shadow registers
at any time. A hold copy is loaded from the shadow when no request is
pending, and a request is raised to the core. The core takes the hold copy
and acknowledges. While the shadow differs from the hold copy, the request is
raised again after each acknowledge. When the core takes a configuration
depends on what it changes:

- While the core is disabled, it takes any configuration at once, an enable
  included.
- With ``ENABLE`` staying on, it takes it between a symbol end (decided or
  lost) and the next pass, or at once while it is waiting for ``smp_sym`` after
  the enable load with no pass running. Only ``THRESHOLD`` changes (and
  ``WSHIFT``, which matters at the next enable).
- With ``ENABLE`` going off, it takes it in the first cycle in which no lane
  pass, no decision, no weight run and no enable load is under way, in
  mid-symbol too.

An update that waits for a symbol end holds the hold copy, so a disable that
the host writes behind it could not reach the core while the sample bus has
stopped. The shadow ``ENABLE`` therefore also reaches the core through a
two-flop synchronizer. While it reads 0, the core takes a waiting update as it
would take a disable, and then takes the disable.

When the core takes a configuration that turns ``ENABLE`` on from off, it loads
the timing word and factors from SRAM 9, sets ``ws_a = WSHIFT_a`` and
``peak_a = 63 x 2^WSHIFT_a``, and then waits for ``smp_sym``. An ``smp_sym``
that comes during the load is not honoured, so the channel bank should start a
symbol no earlier than 16 core cycles after ``CONFIG_PENDING`` clears.

When the core takes a configuration that clears ``ENABLE``, it abandons the
symbol in progress. The set being received and the queued sets are discarded,
and so are the reports still waiting for their weight run, without counting
drops, a lost symbol or a decided one. A pass, decision or weight run that is
under way when the disable arrives is finished first. A weight run ends within
600 cycles of the start of its pass, so the core takes a disable at most about
800 cycles after its request arrives, at 260-cycle set spacing. The host
knows that the disable has been taken when ``STATUS.CONFIG_PENDING``
reads 0, with ``CORE_READY`` at 1, after its write of ``CTRL.ENABLE = 0``. By
then every core write to SRAM 9 and all weight and report work of the last
symbol are over, finished or discarded. Note that a symbol that stops
midway still holds a ``THRESHOLD`` update until the next ``smp_sym``, which
ends it as lost, or until a disable.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``clk``
     - 12.820 ns
     - all but the host interface
   * - ``fabric_clk``
     - ``hclk``
     - 20.833 ns
     - ``sdd_ahb`` and the fabric side of its crossings
   * - ``scan_clk``
     - ``clk`` and ``hclk``
     - 50 ns
     - shift mode only

``core_clk`` and ``fabric_clk`` are asynchronous. Each domain has its own
reset, asserted asynchronously. ``rst_n`` is released through a two-flop
synchronizer, bypassed in test mode. ``hresetn`` is released in step with
``hclk`` by the fabric and is used directly, so the slave takes a transfer in
the first cycle after reset. Each reset must be held low for at least three
cycles of both clocks, counted in time: three full periods of each. A reset
that spans three edges of a clock can be just over two of its periods long,
and with such a reset a waiting SRAM 9 access and the configuration copy of
steppings A and B can go wrong below 39 MHz of ``hclk`` (integration notes,
section Errata of steppings A and B).

A core reset alone clears the datapath, the report FIFO and the core side of
every crossing. The sample bus is ignored and ``rpt_valid`` is low. The host
side sees ``CORE_READY`` low and answers accesses to core registers and SRAM 9
with an ERROR response. It keeps its registers, except that ``CTRL.ENABLE`` is
held at 0 and ``STATUS.CORE_RESET`` is set in every cycle that ``CORE_READY``
reads 0. When the core leaves reset, the host side raises a configuration
request, so the core takes the current configuration again, with ``ENABLE``
off. SRAM contents are kept, but a word that port 0 was writing when the reset
came may be torn. The host therefore rewrites the weights, the timing word,
the sums and the factors before it enables again.

The core side of the configuration handshake resets to the acknowledged
state (request synchronizer and acknowledge at 1), so the core takes no
request until it has seen the request low. A request that was raised before a
core reset, with a hold copy that may still carry ``ENABLE`` at 1, is
therefore never taken after it. The host side loads the hold copy in a cycle
that sees the core ready and raises the request one cycle later. In ``sdd6``
the request rises only if that cycle still sees the core ready; otherwise the
load is dropped and the configuration stays pending, so a hold copy loaded
during a core reset is never requested, at any ratio of the clocks and for
any reset of at least the minimum length. Steppings A and B raise the request
regardless, so with a reset that spans only three ``hclk`` edges the request
can rise after the reset ended, and the core takes the copy loaded during it,
below 39 MHz of ``hclk`` (integration notes, section Errata of steppings A and
B).

An SRAM 9 access whose request was raised before a core reset ended is
answered with ERROR and never performed, at any ratio of the two clocks and
for any reset of at least the minimum length. An access that the core had
already performed when the reset came is answered OKAY, or ERROR when the
reset clears the acknowledge before the host side has seen it (interface
document, section Where requests meet). In ``sdd6`` the core side of the
access handshake therefore resets to an answer of ERROR (request
synchronizer and ERROR acknowledge at 1). The core takes no request until it
has seen the request low after the reset, and the host side raises no new
request until that acknowledge has fallen, so the outcome depends on neither
the clock ratio nor the reset's length. Steppings A and B reset the handshake
to idle instead and rely on the host side dropping a waiting request before
the core's request synchronizer first samples it after the reset. The host
side drops it at most three ``hclk`` periods and a synchronizer's resolution
window after the reset falls, and the core samples no earlier than the
reset's length and two ``clk`` periods after the fall. A reset of three full
periods therefore leaves two ``clk`` periods less that window at any ratio,
but a reset that spans only three ``hclk`` edges does not below 39 MHz, so
the integration notes give the bound among the errata of both steppings.

After a fabric reset the host side's acknowledge and ready synchronizers
restart at their reset values, which need not be the core's. In ``sdd6`` the
host side therefore raises no access or configuration request until four
``hclk`` edges after ``hresetn`` rises, so that they have sampled the core.
Steppings A and B raise a request on the reset values, and the integration
notes list what can follow.

Each event kind crosses to the host side as a toggle. The host side passes
the toggle through a two-flop synchronizer and a third stage, sets the kind's
``STATUS`` bit when the third stage differs from its own copy of the toggle
(``event_seen``), and then loads the copy from it. An arrival and a host
clear of the same bit in one cycle leave the bit set. Steppings A and B hold each toggle level for
three core cycles, which the host side is sure to sample only while one
``hclk`` period is shorter than three ``clk`` periods, and the integration
notes list this as an erratum.

In ``sdd6`` the host side's copy is synchronized back into the core, and a
toggle flips only when that copy shows its last flip has arrived. An event
that cannot flip its toggle at once is held in the core (``event_hold``) and
flips it as soon as it may, so an event that comes while a flip of its kind is
on its way sets the bit again after that flip, and a host clear between the
two does not lose it. Events of one kind that come while one flip is on its
way set the bit once more, not once each.

In ``sdd6`` the toggles also flip only while the event link is up. The link
is a handshake of its own, which tells the core that the host side has seen
its latest reset and that the host side's copy matches the toggles:

- The host side raises its link signal (``event_link``) when it sees the core
  ready, four ``hclk`` edges have passed since ``hresetn`` rose, and the
  core's link acknowledge reads 1 through a synchronizer. It drops it during
  a fabric reset, and in every cycle in which ``CORE_READY`` or the
  synchronized acknowledge reads 0.
- The core's acknowledge (``event_link_ack``) resets to 0 with a core reset,
  rises once the core has seen the link signal at 0, and falls only with the
  next core reset. The core's synchronizer of the link signal resets to 1, so
  that only a 0 sampled after the reset raises the acknowledge. Reset to 0, it
  would raise the acknowledge while the link signal is still high from before
  the reset.
- The link is up in the core while the acknowledge and the synchronized link
  signal both read 1.

A core reset clears the toggles, the held events and the acknowledge. The
toggles reach the host side through one synchronizer stage more than
``CORE_READY``, so the host side takes their reset while ``CORE_READY``
reads 0, does not report it, and its copy is at 0 before ``CORE_READY`` rises
again. A reset of at least the minimum length is always seen as
``CORE_READY`` at 0, so the host side drops the link signal for every core
reset and keeps it low until an acknowledge raised after the reset comes
back. The core therefore flips no toggle after a core reset until the host
side has seen that reset end with its copy at 0. Neither a flip that the
reset cut nor a link signal from before the reset can then be taken for an
acknowledge after it, however close two core resets come.

A fabric reset drops the link signal at once. The core sees it low within
three ``clk`` cycles, while the reset still lasts, and flips no toggle until
the host side raises the signal again. By then the host side's copy has
refilled from the toggles, and no arrival is reported at the first four
``hclk`` edges after ``hresetn`` rises, so the refill sets no bit. Events that
the core takes while the link is down are held and reported once it is up,
and so are events held when the fabric reset began. Events that the core
takes in its first three ``clk`` cycles of a fabric reset, and flips on their
way when it begins, may be reported after the reset or lost, depending on
the phase.

An event that the core takes while both resets are high therefore sets its
``STATUS`` bit within 33 ``hclk`` edges, whatever core and fabric
resets came before it, unless a reset of either side begins before the bit is
set. A fabric reset loses it because it clears the host registers. A core
reset loses it because it clears the core side of every crossing, the held
event and the toggle among them, and the host side sets ``CORE_RESET``
instead. A core reset is therefore the second exception besides the fabric
reset, since it clears the core side of every crossing. The core takes no
event while its synchronized reset is low. The bound holds with ``hclk`` anywhere from a quarter of ``clk`` to four
times it, and is reached only while the link comes up after a reset.
With the link up and no flip of its kind on its way, an event sets its bit
three to five ``hclk`` cycles after the core's edge that takes it, as in
steppings A and B. The core takes a dropped set or a lost symbol three ``clk``
cycles after the edge that samples its cause at the pins (the beat, or the
cycle without ``smp_valid``, that drops the set, or the first beat that ends
the symbol lost). It takes a decided symbol one cycle after the edge of its
last timing write, and a dropped report one cycle after the edge at which the
report finds the FIFO full. Steppings A and B take each event at the same
edge.

A fabric reset alone clears the host registers and the interrupt, and sets
``CORE_RESET``, because the host side cannot see a core reset while its own
reset is asserted. The core keeps decoding with the configuration it last
took. Events that arrive during the reset are lost in steppings A and B, and
in ``sdd6`` are reported after it as stated above. A configuration that
was pending is either taken whole before the core sees its request fall, or
not at all. The hold copy cannot be loaded while ``hresetn`` is low, the
core's synchronized request falls within three core cycles of the reset, and
the reset lasts at least three cycles of both clocks, so the hold copy never
changes while the core can still take it. This holds for a configuration
written in the first ``hclk`` cycle after ``hresetn`` rises too, which reaches
the hold copy at the third ``hclk`` edge after the rise (in ``sdd6`` not
before the fourth).

Only the request, acknowledge and their synchronizers are reset. The held
address, data, configuration and read-data registers of a crossing have no
reset, so a transfer in flight at a reset completes with intact data or does
not happen.

Clock gates stop the lane datapath between passes, the sample-store halves
outside their writes, the combining and decision registers outside the last
pass and the symbol end, the weight and position unit outside its run, and
the factor registers except when they load. Every gate enable is a term of
the sequencer, and every gate's test enable is ``scan_en``.

Performance registers
---------------------

The core keeps two figures for the host, each the largest since it was last
cleared:

- set cycles: from the clock edge that samples a kept set's first beat at the
  pins to the edge of the last write of its pass, or for a symbol's last set
  to the edge of the last timing write (a set 125 that ends its symbol lost
  counts to the last write of its pass),
- decision cycles: from the edge at which the SRAMs latch the last read
  address of a last pass to the edge of the last timing write.

Both are 16-bit figures. A write with any byte lane clears them. A write to
``DROPS`` clears the fields whose byte lanes it writes. A store half is freed
when its pass has read it, or at once when its set is dropped.

At 260-cycle spacing set cycles must stay at or below 260, and decision
cycles at or below 28.

Floorplan
---------

The outline is a 2:1 rectangle with its long side south, at 46% utilization
of standard cells, taps and macros over the core. Every pin is on the south
edge, in the order of the interface document. The lane SRAMs form two wings,
lanes 0 to 3 west and 4 to 7 east, each of two columns and two rows with a
logic band of about 150 um between the rows. Row A (north) is mirrored about
the x axis so that the read ports of both rows face the band, where their
capture flops sit within 150 um of ``dout1``. SRAM 9 heads the central
column, above the combining array, decision unit, weight and position unit,
sequencer and report unit. The ingress and sample store sit over the sample
pins and the host interface over the AHB pins. Every SRAM keeps a channel of
at least 50 um on each side, and the channels carry no rows but the driver
strips below.

The outline was frozen with the RTL, from the measured area of the routed
design of run r06: 770,141 um2 of standard cells with spares, 37,377 um2 of
taps and 1,716,413 um2 of SRAMs, 2,523,931 um2 in all. At 46% the core needs
5.487 mm2, and a 2:1 die with a 10 um margin, (2H - 20)(H - 20) =
5.487 mm2, gives H = 1,671.3 um, so the die is 3,344 x 1,672 um
(5.591 mm2) and the core 3,324 x 1,652 um. The RTL changes after r06 moved
the synthesized area by less than 0.1%. Rows A and B of each wing are placed
with their top edges 0.8 um above a multiple of 6.9 um, where SRAMs routed
cleanly in earlier sky130 blocks, and every row-free channel is 60 um wide.

Port 0 of each SRAM has its data, mask and first address pins on the bottom
edge and the other address pins, ``csb0`` and ``web0`` on the west edge. In
row A the bottom edge faces north, into the strip between the SRAMs and the
core edge, and in row B it faces the channel above the south band. Neither
holds rows, so without more the drivers of these inputs sit 200 to 800 um of
wire away, and the inputs reach 0.24 to 0.30 ns of slew at the slow corner,
five to seven times beyond the SRAM view's tables, which end at 0.04 ns.
Every switching SRAM input is therefore held to 0.15 ns at the slow corner,
and each SRAM row gets a driver strip:

- five rows along the port 0 face, in a band of 16.3 um that starts 2 um
  beyond the 10 um halo of the SRAM grid, so that the met4 straps reach their
  rails, and 40 um into the channel at each end for the pins on the west and
  east edges (the band is six row heights deep, and the row grid fits five);
- strips of neighbouring SRAMs merge, which gives five strips, 25 rows and
  0.067 mm2 of rows in all;
- a buffer beside every switching SRAM input that lies more than 100 um from
  the ordinary rows, placed by query before global placement: a buf_4 where
  the path to the pin is at most 25 um, a buf_8 up to 100 um and a buf_16
  beyond, dont_touch with its output net;
- hard blockages over the strips' free spans, which close them to the placer
  and to every legalization. The spares cover the strips as any other rows.
  A spare flop in a strip gets a buffer beside it for its scan output, and
  the tree buffers that land in a strip are fixed there, among them the
  leaves of the SRAM clock pins on the port 0 faces.

Inputs within 100 um of the ordinary rows (``csb1`` and ``addr1[0]`` on the
faces towards the bands) keep the flow's own drivers.

The standard-cell area budget of the routed design at the frozen outline
(run r11, the cell breakdown of its final layout) is:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - cause
   * - synthesized logic kept
     - 43,107
     - 547,005
     - the netlist of 49,037 cells, less 888 buffers that placement dropped
       and 5,042 cells that setup repair rebuilt or removed
   * - timing buffers
     - 16,458
     - 91,740
     - timing-driven placement (20,846), less those that setup repair took
       out
   * - setup repair, rebuilt logic
     - 8,227
     - 44,964
     - cones rebuilt for setup after the clock tree
   * - slew and load buffers
     - 4,706
     - 30,652
     - slew and capacitance limits, with a margin for sign-off's RC
   * - clock tree
     - 1,495
     - 26,547
     - both trees, with the fabric root's delay cells
   * - spares
     - 2,496
     - 21,861
     - 416 groups for the respin, 2.8% of the cell area with their ties
   * - hold buffers
     - 1,807
     - 8,138
     - hold at the fast corner; 1,272 come from the repair at global
       route, which pads ends that already meet hold for coupling
   * - SRAM drivers and strip scan repeaters
     - 479
     - 5,938
     - a buffer beside every far SRAM input, and one on the scan output of
       every spare flop in a driver strip
   * - port buffers, ties, antenna cells
     - 425
     - 2,762
     - a buffer at every port, tie cells beside their loads, diodes
   * - total
     - 79,200
     - 779,607
     -

With 39,433 um2 of taps and 1,716,413 um2 of SRAMs this fills 46.2% of the
core.

Signals use met1 to met4. The power grid has met1 rails and straps on met4
(vertical, 1.6 um every 54.28 um) and met5 (horizontal, 3.2 um every
27.2 um), which cross the SRAMs. Supply enters at the strap ends on the north
and east edges. The static drop is at most 3% of the supply on each rail, with
5 mW for each SRAM. Seen as a sheet fed from the east edge alone, the met5
mesh of one rail has 0.0285 x 27.2 / 3.2 = 0.24 ohm a square, and a uniform
load J over the core width W drops 0.24 x J x W^2 / 2, about 14 mV (0.8%) at
105 mW (45 mW in the SRAMs and an allowance of 60 mW for the logic). Met4 is
shared with signals, so its straps are sparse and take 6% of the layer.

Test
----

Mux-D scan with 16 chains, 14 on ``core_clk`` and 2 on ``fabric_clk``,
stitched by location. In shift mode ``scan_clk`` drives both clock ports. No
chain ends on a synchronizer's first stage.

Limits of the method
--------------------

These follow from the rules above, which the reference model shares, so the
testbench cannot catch them by comparison. Two probe runs of the testbench
show the first and third.

- Pens must be scheduled so that every hypothesis position of one pen lies
  at least 6 samples from every hypothesis position of another. Two pens
  whose positions meet in a symbol take each other's weights.
- A pen 30 dB below the others gets weights on the strong pens' electrodes,
  because the code's sidelobe there is about half of its own peak. When a
  strong pen drifts one sample early, it is cancelled from its old position
  and only about a quarter of its energy is removed, so the weak pen can
  lock onto it, be reported absent, and end several samples off.
- A pen 20 dB below another, one sample early and on overlapping electrodes,
  can slip earlier and then later again.

Stepping B
----------

Stepping B is the respin, made from stepping A by metal changes alone
(section Spares and the respin). It differs in four points, and everything
else stays as in stepping A.

- A decided pen that is not present (``M_a <= 0``, or ``M_a x 2^ws_a`` below
  ``THRESHOLD``) is not cancelled from the weaker pens, whose metrics go to
  the next step as they are. A present pen is cancelled as in stepping A.
  This change holds no state, so resets act as in stepping A.
- ``SLIP_SEEN``, bit 31 of ``PERF_DECISION``, is set at a symbol end at which
  any present pen slipped, later or earlier. An absent pen never slips, so it
  never sets the bit. A write to ``PERF_DECISION`` with any byte lane clears
  it together with the decision cycles, but a slip in the same cycle as the
  clear leaves it set. A core reset clears it and a fabric reset leaves it as
  it is. In stepping A bit 31 reads 0.
- ``ID`` reads version 2 in bits 15:8 (0x5DD002 followed by ``LANES``), so
  that firmware can tell stepping B from stepping A, which reads version 1.
- A weight run collects the readout of the overwrite pass that started it
  and of no later pass. In stepping A the run takes any overwrite pass whose
  readout reaches the unit before its sum schedule ends, 16 x ``EPL`` + 9
  cycles after slot 0, and such a pass's slot 0 restarts the schedule. That
  happens when a kept set is followed within its pass by a new ``smp_sym``,
  and the decided symbol's centroids, new weights, sums and factors then come
  from the later pass's words (integration notes, section Errata of steppings
  A and B).

``SLIP_SEEN`` and the weight run's flag are held in spare flops without a
reset pin. Each is cleared by its data input at every ``clk`` edge while the
synchronized core reset is asserted, which happens at least once in every core reset because a reset
lasts three cycles of both clocks. In test mode the synchronized core reset
is the ``rst_n`` pin itself, so the same holds.

The RTL of stepping B is the base RTL with five patches applied, in the
ECO folder: one for each change (``rtl_change1`` to ``rtl_change4``), and
``rtl_decide_assertion``, which corrects an assertion of the decision unit
and changes no gate, since synthesis leaves assertions out. The second
change adds the register ``u_seq.slip_seen``, the third sets the version of
``ID`` to 2, and the fourth adds the register ``u_wpos.run_collected``.

Spares and the respin
---------------------

Spare groups of a NAND2, a NOR2, an inverter, a mux2 and a scan flop sit on a
staggered lattice so that every point of the standard-cell rows lies within
60 um of each kind, at 2 to 3% of the cell area. Spare gates have tied inputs
and are never removed. Spare flops hang on an ungated clock leaf of their
domain and are stitched into its chains.

The respin carries four changes, each under 30 gates from spares only,
with no cell added, moved or resized:

1. A pen that is not present gives the weaker pens no cancellation.
2. A sticky status bit is set when any present pen slips.
3. ``ID`` reads the version of stepping B.
4. A weight run collects the readout of its own overwrite pass only.

Each spare group has a tie cell whose low output holds the group's inputs, so
a mux2 with one data input left on that net serves as an AND gate.

Taps of the respin
~~~~~~~~~~~~~~~~~~

Every net that a change taps or cuts is a net of its own in the base RTL.
Register outputs keep their names through synthesis, and the combinational
terms are marked ``keep``, so the synthesized netlist carries them under their
RTL names. The read data of the core registers is an AND-OR of one select a
register, so that the select of ``PERF_DECISION`` is one net shared by its
bits. A cut pin is moved off its net onto the patch's output.

Each spare is a single-strength cell, so a new net must stay short. At the
slow corner a spare inverter or mux2 drives about 130 um of wire within the
0.5 ns slew limit, a NAND2 about 120 um and a NOR2 only about 40 um, so a
NOR2 drives a gate of its own spare group only. The patches therefore read a
copy that the base already has (a buffered or inverted copy) rather than
load a register, keep long wires on the base's buffers, repeat a signal
that must cross the decision unit with a spare inverter or a mux2 used as a
buffer, and use a mux2 as an AND (one data input on the tie net) or an OR
(select and one data input on the same net).

Change 1 lets a decided pen cancel only when it is present. The working
registers of pen ``b`` are clocked through their own clock gate, whose enable
is ``work_enable = begin_decision | (cancel_stage & ~decided[b])``. Synthesis
builds the four enables next to the decision registers as
``~((decided[b] | ~cancel_stage) & ~begin_decision)``, with ``~cancel_stage``
on one net that the four enable gates share, and layout buffers each enable
over the long way to its clock gate. The patch moves the four enable gates'
``~cancel_stage`` pins onto ``~(cancel_stage & present)``, where
``present = |(dec_present & current_pen)`` says that the pen decided in this
step is present. That gives
``begin_decision | (cancel_stage & ~decided[b] & present)`` and leaves the
clock gates and their enable wires as they are.

.. list-table::
   :header-rows: 1

   * - use
     - RTL signal
     - netlist net or pin
   * - tap
     - ``~cancel_stage``
     - the net on the ``~cancel_stage`` input of the enable gate of pen 0,
       which is ``u_decide.stage[4]`` inverted and buffered, as the base has
       it
   * - tap
     - ``dec_present[a]``, 0 to 3
     - ``u_decide.dec_present[a]`` or the copy of it with the strongest
       driver
   * - tap
     - ``current_pen[a]``, 0 to 3
     - ``u_decide.current_pen[a]`` or the copy of it with the strongest
       driver, the one nearest the enable gates among equals
   * - drive
     - the ``~cancel_stage`` input of the enable gate of pen ``b``
     - the gate that drives the enable of
       ``u_decide.g_pen[b].u_work_gate.u_gate``, cut from ``~cancel_stage``

The patch takes 17 spares: three inverters and a NAND2 with both inputs on
one net that invert ``current_pen[0]`` to ``current_pen[3]`` on the way
to the enable gates, three mux2 that repeat ``dec_present[0]``,
``dec_present[1]`` and ``dec_present[3]``, four mux2 for ``dec_present[a] & current_pen[a]``, a
NOR2, a mux2, an inverter and a NAND2 that give ``present``, an inverter
that gives ``cancel_stage`` from ``~cancel_stage``, and a NAND2 for
``~(cancel_stage & present)``. With the four enable gates whose pins move,
change 1 rewires 21 cells.

Change 2 adds ``SLIP_SEEN`` at bit 31 of ``PERF_DECISION`` in a spare flop,
``u_seq.slip_seen``. The flop has no reset pin, so the core reset clears it
through its data input while the clock runs::

    slip_seen.D = core_rst_n & ((decide_done & |dec_slip) | (slip_seen & ~clear_perf_decision))

    acc_rdata[31].D = register_value[31] | (read_perf_decision & slip_seen)

``dec_slip`` is 0 for an absent pen, and in the cycle of ``decide_done`` it
holds the slips of all four pens of the symbol. ``clear_perf_decision`` is
built as ``~(a | ~(b0 & b1 & b2 & b3))`` by a NOR2 and a NAND4 that cannot
take another load, so the patch reads their inputs and builds
``~clear_perf_decision = a | ~(b0 & b1) | ~(b2 & b3)`` itself.

.. list-table::
   :header-rows: 1

   * - use
     - RTL signal
     - netlist net or pin
   * - tap
     - ``decide_done``
     - ``u_decide.done`` or the copy of it behind buffers that is nearest
       the slip registers
   * - tap
     - ``dec_slip[i]``, 2 to 5
     - ``u_decide.dec_slip[i]``
   * - tap
     - ``~dec_slip[i]``, 0, 1, 6 and 7
     - the inverted copy of ``u_decide.dec_slip[i]`` that synthesis made
   * - tap
     - the terms of ``clear_perf_decision`` (write to ``PERF_DECISION``, any
       byte lane)
     - the inputs of the cells that drive ``u_seq.clear_perf_decision``
   * - tap
     - ``core_rst_n`` (synchronized core reset, low active)
     - the reset pin of ``u_seq.acc_rdata[31]``
   * - tap
     - ``read_perf_decision`` (read of ``PERF_DECISION``)
     - ``u_seq.read_perf_decision`` or the copy of it with the strongest
       driver, the one nearest ``acc_rdata[31]`` among equals
   * - tap
     - ``register_value[31]``
     - ``u_seq.register_value[31]``
   * - drive
     - data of the spare flop, which becomes ``slip_seen``
     - pin ``D`` of a spare ``sdfxtp_1`` on an ungated ``clk`` leaf
   * - drive
     - data of ``acc_rdata[31]``
     - pin ``D`` of the flop of ``u_seq.acc_rdata[31]``, cut from
       ``u_seq.register_value[31]``

The patch takes 21 spares. Each half of the slips takes a NAND2 and an
inverter for the OR of its two inverted copies, a NOR2 for its other two
slips and a mux2 that joins them, with the NOR2 and the mux2 in one spare
group. A NAND2 and a mux2 give the set term, two NAND2 and two mux2 give
``~clear_perf_decision``, three mux2 hold the flag, add the set term and
apply the core reset, and two NAND2 and an inverter give the read data,
besides the flop. The flop's scan input and enable stay in its chain. With
the read data flop whose input moves, change 2 rewires 22 cells.

Change 3 sets the version in ``ID`` bits 15:8 from 1 to 2. The read data of
the host interface is a multiplexer of its data phase select,
``u_ahb.data_select``, in which ``ID`` has the code 1, and the read data
goes to ``hrdata`` combinationally. So bit 8 must read 0 and bit 9 must read
1 while ``data_select`` is 1::

    is_id = ~data_select[2] & ~data_select[1] & data_select[0]

    hrdata[8] = hrdata[8] of stepping A & ~is_id
    hrdata[9] = hrdata[9] of stepping A | is_id

.. list-table::
   :header-rows: 1

   * - use
     - RTL signal
     - netlist net or pin
   * - tap
     - ``data_select[i]``, 0 to 2
     - ``u_ahb.data_select[i]``
   * - tap
     - ``hrdata[8]`` and ``hrdata[9]`` of stepping A
     - the net at the head of the chain of buffers and inverters that
       layout runs from the read multiplexer to each port
   * - drive
     - ``hrdata[8]`` and ``hrdata[9]``
     - the input of the first cell of each chain, cut from that net

The patch takes 5 spares beside the data phase registers: a NOR2 and a NAND2
for ``~is_id``, an inverter for ``is_id``, a mux2 as an AND for bit 8 and a
mux2 as an OR for bit 9. With the first cell of each chain, change 3
rewires 7 cells.

Change 4 holds the weight run's flag ``run_collected`` in a spare flop on an
ungated ``clk`` leaf. The collect of the last slot sets it, it holds while
the sum schedule runs, and it gates the collect::

    run_collected.D = core_rst_n & schedule_on & (run_collected | (collect & last_slot))

    collect = readout_valid & ~run_collected & readout_overwrite & run_pass

Synthesis builds the collect as one AND3 beside the collect clock gate, and
the compare of the readout slot with the last slot is the data input of the
combining array's ``readout_stage_last`` flop. That compare's gate is weak,
so a spare inverter beside it repeats it.

.. list-table::
   :header-rows: 1

   * - use
     - RTL signal
     - netlist net or pin
   * - tap
     - ``collect``
     - the net on the enable of ``u_wpos.u_collect_gate.u_gate``
   * - tap
     - ``readout_slot == LAST_SLOT``
     - pin ``D`` of ``u_combine.readout_stage_last``
   * - tap
     - ``schedule_on``
     - ``u_wpos.schedule_on``
   * - tap
     - ``core_rst_n``
     - the reset pin of ``u_wpos.schedule_on``
   * - drive
     - the ``readout_valid`` input of the collect
     - the input of the AND3 behind the collect clock gate that comes from
       ``u_seq.readout_valid``

The patch takes 7 spares: an inverter that repeats the compare, four mux2
that set, hold and reset the flag, the flop, and a mux2 that passes
``readout_valid`` while the flag is low. With the AND3 whose input moves,
change 4 rewires 8 cells.

.. list-table::
   :header-rows: 1

   * - change
     - NAND2
     - NOR2
     - inverter
     - mux2
     - flop
     - spares
     - cells rewired
   * - 1
     - 3
     - 1
     - 5
     - 8
     - 0
     - 17
     - 21
   * - 2
     - 7
     - 2
     - 3
     - 8
     - 1
     - 21
     - 22
   * - 3
     - 1
     - 1
     - 1
     - 2
     - 0
     - 5
     - 7
   * - 4
     - 0
     - 0
     - 1
     - 5
     - 1
     - 7
     - 8

Six-lane derivative
-------------------

``sdd6`` is the block at ``LANES`` = 6, with seven SRAMs on an outline of its
own. It is a full-mask part, so it carries the function of stepping B: its RTL
is a copy of the base RTL with stepping B's patches of changes 1 to 3 and
``rtl_decide_assertion`` applied, and the derivative's own patches (the
first sets ``LANES`` to 6). ``ID`` reads 0x5DD00206. Ports, pin order, clocks, modes, constraints and port budgets are
those of ``sdd``, and steppings A and B are not changed by it. A fault found
only at six lanes is fixed by a further patch of the derivative, and a fault
that stepping A shares is listed as an erratum of stepping A. Two faults of
the host interface's crossings that steppings A and B share, a waiting SRAM 9
access across a core reset and an event pair that a slow ``hclk`` misses, are
fixed in ``sdd6`` by its patches ``rtl_access_reset`` and ``rtl_event_ack``
(section Clocks and resets), and a third, synchronizers trusted before they
have sampled the core after a fabric reset, by ``rtl_fabric_arm``. A fourth,
a configuration hold copy loaded during a short core reset and requested
after it, is fixed by ``rtl_config_reset``. All four are listed as errata of
A and B in the integration notes. The weight run's fault that change 4 of
stepping B mends is fixed by ``rtl_weight_run``, with the same flag on a flop
that has a reset pin.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``sdd``
     - ``sdd6``
   * - lanes, electrodes a lane (``EPL``)
     - 8, 12
     - 6, 16
   * - correlations a lane, lane SRAM words used
     - 384, 192
     - 512, all 256
   * - lane pass (16 x ``EPL``)
     - 192 cycles
     - 256 cycles
   * - lone set, first beat to end of its pass (13 + 16 x ``EPL``)
     - 205 cycles
     - 269 cycles
   * - readout in the last pass
     - 16 correlations a cycle
     - 12 correlations a cycle
   * - sample rate, set spacing
     - 300 kS/s, 260 cycles
     - 280 kS/s, 278 cycles
   * - SRAMs
     - 9
     - 7
   * - SRAM 9 weight words ``W = 8 x EPL``, free words
     - 96, 140
     - 128, 108
   * - ``ID``
     - 0x5DD00108 (A), 0x5DD00208 (B)
     - 0x5DD00206

Throughput
~~~~~~~~~~

At 278-cycle spacing a set alone ends its pass 269 cycles after its first
beat, so the lanes are free 9 cycles before the next set's pass could start.
A symbol's last set is different, because its pass is followed by the symbol
end, and the pass of the next symbol's first set must use the timings written
there. A queued pass therefore never starts while the decision unit is busy,
and a held pass starts two cycles after the last timing write. With cycle 0
the first beat of set 125, as the testbench's six-lane workload measures it:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - first beat of set 125; its pass starts at 10
   * - 266
     - last read of set 125's pass; its store half is free again
   * - 278
     - first beat of set 0 of the next symbol, stored in a free half; its
       pass, due at 288, is held
   * - 292
     - last timing write (``PERF_SET`` of a last set counts to here)
   * - 294
     - the held pass starts, 6 cycles late
   * - 553
     - the held pass ends, 275 cycles after its first beat
   * - 556
     - first beat of set 1; its pass starts on time at 566

A set that arrives meanwhile always finds a free half, because the last
set's half was freed when its pass read it. The delay of the held pass is
gone before the next set arrives, so no backlog builds. The rate is therefore
held per set: every set's own pass must end within 278 cycles of its first
beat, a symbol's last set excluded, since its figure runs to the last timing
write. A set that meets this frees its store half before the set after next
arrives, whatever the length of the run. The symbol end keeps its 28 cycles
(section Symbol-end budget), because the decision unit and the 32 metrics do
not change with ``LANES``. ``sdd`` at 260-cycle spacing never holds a pass,
since its symbol end is over about 228 cycles after the last set's first
beat.

Resets while a pass is held
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A held pass is an ordinary queued set, so the resets of section Clocks and
resets act on it as on any other:

- A core reset empties the sample store and drops the held set with the
  symbol end in progress. Its timing word may be torn, so the host rewrites
  SRAM 9 before it enables again, and sets are discarded until the first
  ``smp_sym`` after that enable.
- A fabric reset leaves the core decoding. The symbol end completes, the held
  pass runs, and the reports of the symbol are written. Events during the
  reset are treated as at any other time: lost in steppings A and B, and in
  ``sdd6`` reported after the reset unless they come in its first three
  ``clk`` cycles.
- A host access to SRAM 9 in the window is handled as in the interface
  document (Eirene-SDD interface, section Where requests meet). Words 0 to
  W + 19 (W = 128) are protected while the decoder is enabled, and a host
  write to a free word waits for port 0 until the last timing write.

SRAM 9 at six lanes
~~~~~~~~~~~~~~~~~~~

With ``W`` = 128 the weights take words 0 to 127, the timing word is word
128, the sums ``X_aa`` and ``X_ab`` are words 132 to 141, the factors words
142 to 147, and words 129 to 131 and 148 to 255 (108) are free. In the odd
weight words, bytes 2 and 3 would belong to lanes 6 and 7, so they are unused,
and a weight run writes them as zero. Firmware takes the map from the lane count in ``ID``.

Seven lanes
~~~~~~~~~~~

No part is built at ``LANES`` = 7, and it has no layout, but the RTL allows
it: the derivative's RTL with the lane count set to 7, whose ``ID`` reads
0x5DD00207. With ``EPL`` = 14, lane 6 serves electrodes 84 to 97. Electrodes
96 and 97 have the sample 0 (section Signal and hypotheses), so their
correlations stay 0 and their weights change no metric. Their weight bytes
are byte 2 of words 28a + 25 and 28a + 27 for pen ``a``, and a weight run
writes them as zero, as it writes byte 3 of every odd weight word.

.. list-table::
   :header-rows: 1

   * - quantity
     - 7 lanes
   * - electrodes a lane (``EPL``)
     - 14
   * - correlations a lane, lane SRAM words used
     - 448, 224
   * - lane pass (16 x ``EPL``)
     - 224 cycles
   * - lone set, first beat to end of its pass (13 + 16 x ``EPL``)
     - 237 cycles
   * - readout in the last pass
     - 14 correlations a cycle
   * - sample rate, set spacing
     - 310 kS/s, 251 cycles
   * - SRAMs
     - 8
   * - SRAM 9 weight words, timing word, sums, factors
     - 0 to 111, 112, 116 to 125, 126 to 131
   * - SRAM 9 free words
     - 113 to 115 and 132 to 255 (124)

The rule of the six-lane throughput holds: every set's own pass must end
within the spacing of its first beat, a symbol's last set excluded. A
symbol's first pass is held for the symbol end as at six lanes. Counted from
the first beat of the last set (cycle 0), the last timing write comes at cycle
260, the held pass starts two cycles later and ends at cycle 489, at any
spacing below 252. Its figure is therefore 489 less the spacing, which meets
the spacing from 245 cycles up (``pass_cycles`` 244). That is the closest
spacing at which a seven-lane block keeps up, 318 kS/s. The sample rate is
taken as 310 kS/s, which leaves the held pass 13 cycles and a lone set 14
cycles inside the 251-cycle spacing, and the symbol end keeps its 28 cycles.
The seven-lane block also keeps up at 300 kS/s, where no pass is held. These
figures come from the bench at seven lanes (Eirene-SDD verification, section
Seven-lane runs).


Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's structure stays: lanes 0 to 2 west and 3 to 5 east in electrode
order, SRAM 9 in the middle of the north row above the combining array and
decision unit, read ports facing the logic, channels of 60 um and driver
strips along the port 0 faces. Each wing has one column at the core edge,
with row A (north, mirrored) and row B, and the wing's third lane stands
beside SRAM 9 in row A:

.. list-table::
   :header-rows: 1

   * - row
     - west edge
     - centre, west to east
     - east edge
   * - A
     - lane 0
     - lane 2, SRAM 9, lane 3
     - lane 5
   * - B
     - lane 1
     -
     - lane 4

The logic below row A is then one field from channel to channel, about
1,800 um wide. The plan's first sketch kept two columns a wing with the
third lane in the inner slot of row B, which left the decision unit a
centre column of 747 um. Both were placed and routed at the estimated outline
(run r13). The layout above read out over 728 um on average and 1,199 um at
most against 910 and 1,504 um, missed setup at placement by 0.29 ns against
1.17 ns, and its first global routes overflowed 14,221 tracks against
20,986, so it was chosen.

The outline was sized from the measured area of the first routed layout
(run r14): 725,279 um2 of standard cells with spares, 39,834 um2 of taps and
1,334,988 um2 of SRAMs, 2,100,101 um2 in all. At 46% the core needs
4.565 mm2, and a 2:1 die with a 10 um margin, (2H - 20)(H - 20) =
4.565 mm2, gives H = 1,525.9 um, so the die is 3,052 x 1,526 um
(4.657 mm2), 17% smaller than the base's 5.591 mm2. The outline is frozen
there. Row B's lower edge lies at y = 383 um, so the south band ends at
320 um. Pins, pin order, the power grid's layers and pitches, and the 3%
drop limit with 5 mW for each SRAM are those of ``sdd``.

Speed grade of the six-lane derivative
--------------------------------------

``sdd6_84`` is ``sdd6`` closed with ``core_clk`` at 84 MHz (11.9 ns), so that
the six-lane block keeps up with the full sample rate of 300 kS/s. It is built
from the same patched RTL, and its function, ``ID`` (0x5DD00206), ports, pin
order, modes, outline, floorplan and spares are those of ``sdd6``. Only the
core period changes. ``fabric_clk`` (20.833 ns), ``scan_clk`` (50 ns), the
clock uncertainties, the 5% derate and every port budget keep their values in
nanoseconds, so the figures that depend on the core period are derived again
at 11.9 ns. In the table, a figure with a run was measured in that run, and
every other figure is derived.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``sdd6`` (12.82 ns)
     - ``sdd6_84`` (11.9 ns)
     - derivation
   * - set spacing at the sample rate
     - 278 cycles at 280 kS/s
     - 280 cycles at 300 kS/s
     - 1 / (T x rate)
   * - sample rate at the bench's 278-cycle spacing
     - 280.6 kS/s
     - 302.3 kS/s
     - 1 / (T x 278)
   * - sample bus, time left inside the block
     - 7.32 ns
     - 6.40 ns
     - T - 5.1 - 0.4
   * - reports, time left inside the block
     - 6.02 ns
     - 5.10 ns
     - T - 6.4 - 0.4
   * - half-cycle SRAM read
     - 6.41 ns
     - 5.95 ns
     - T / 2
   * - largest SRAM clock-to-output that closes at ss
     - 4.722 ns (run r24)
     - about 4.26 ns
     - 4.722 - (12.82 - T) / 2, estimate on the layout of ``sdd6``
   * - symbol end, 28 cycles
     - 359 ns
     - 333 ns
     - 28 T
   * - ``rst_n`` to the reset synchronizer
     - 6.41 ns
     - 5.95 ns
     - T / 2
   * - crossings between the two clocks
     - 12.82 ns
     - 11.9 ns
     - T
   * - ``hclk`` / ``clk``
     - 0.62
     - 0.57
     - 48 MHz / core clock
   * - power
     - 80.05 mW (run r24)
     - about 83.5 mW, at most 86 mW
     - estimate, below
   * - static drop, worst rail
     - 0.70% (run r24)
     - about 0.75%
     - estimate, below

The testbench counts core cycles, and none of the block's cycle counts depend
on the clock. In run r24 ``sdd6`` kept up with sets 278 cycles apart, with no
set dropped, no pass longer than 275 cycles and 26 decision cycles. At
11.9 ns that spacing is 302.3 kS/s, and at 300 kS/s a set comes every 280
cycles. The grade must therefore keep its set spacing and every set's own pass
within 280 cycles (section Throughput), drop no set in a sustained run of at
least three symbols (378 sets), and give at least 300 kS/s at its measured
spacing. The symbol end keeps its 28 cycles (section Symbol-end budget), which
now last 333 ns.

The channel bank and the report sink run on the same 84 MHz clock as the
block and keep their budgets of 5.1 ns and 6.4 ns outside it. The 0.92 ns
that the period loses therefore comes entirely out of the block's share of
those paths, which leaves 6.40 ns for the sample bus and 5.10 ns for the
reports before the capturing register's setup and the derates. The AHB-Lite
ports keep 20.833 - 9.4 - 0.6 = 10.83 ns, as in ``sdd6``. Every full-cycle
path of the core clock loses the same 0.92 ns, so on the layout of ``sdd6``
the worst setup slack at ss, +1.014 ns in run r24, would fall to about
+0.09 ns.

The lane SRAMs are read in half a cycle (section Lane pass), which leaves the
read 5.95 ns. Its margin is worked out as in the integration notes (section
SRAM timing margins). The largest clock-to-output at ss with which a level
closes is the modelled delay of the worst read path (the typical view at its
load and slew, with the 10% derate) plus that path's slack, which already
counts the setup of the capture register, the clock skew between the SRAM and
that register, and the wire. In ``sdd6`` 4.722 ns closes (run r24). None of
those terms depends on the period, so on the same layout the figure loses
half of 0.92 ns, and about 4.26 ns closes at 84 MHz. The kit's only view at
100 C belongs to another macro of the same organization and reads 13.2 times
slower than at 25 C. Scaled by that, the slowest read of ``sdd6`` takes about
5.12 ns, about 0.40 ns beyond what closes at 78 MHz and about 0.86 ns beyond
what closes at 84 MHz. These figures are estimates. The grade carries the
shortfall as a listed item, as ``sdd6`` does, and its own clock-to-output
figure comes from its own layout run and is given in that run's record.

The functional constraints derive two bounds from the core period. The
assertion of ``rst_n`` must reach both stages of the core reset synchronizer
within half a period, 5.95 ns, and every path between ``core_clk`` and
``fabric_clk`` must take at most one core period, 11.9 ns. The grade's
constraints set only the period and then read the shared functional
constraints, which compute both bounds from it. ``hclk`` / ``clk`` falls from
48 / 78 = 0.62 to 48 / 84 = 0.57. The access and configuration handshakes of
``sdd6`` hold at any ratio of the clocks, and the event bound of 33 ``hclk``
edges holds from a quarter to four (section Clocks and resets). At 84 MHz a
quarter is 21 MHz of ``hclk``, so the bound is also proved with up to five
``clk`` edges in an ``hclk`` period, which reaches 16.8 MHz, and the grade
needs no change there. A reset must still last three full periods of both
clocks, which ``hclk`` sets at 62.5 ns.

Power was not estimated by a run of the grade. ``sdd6`` took 80.05 mW in run
r24, 56.1 mW of it in the SRAMs (the typical view's 21.1 mW and the 5 mW
configured for each of the seven). If all of it were dynamic, it would scale
with the clock to 80.05 x 12.82 / 11.9 = 86.2 mW. The 35 mW configured for
the SRAMs is held at 5 mW each by the limits and does not scale. Taking the
other 45.05 mW as dynamic, the estimate is 45.05 x 12.82 / 11.9 + 35 =
83.5 mW, with 86 mW as the upper figure. The static drop scales with the
current in the same way, from 0.70% (run r24) to about
0.70% x 12.82 / 11.9 = 0.75%, well inside the 3% limit on each rail.

The grade drops into the site of ``sdd6``, with the same outline
(3,052 x 1,526 um), pins and pin order. Its integrator clocks the channel
bank, the report sink and the block at 84 MHz, and must meet the same 5.1 ns
and 6.4 ns outside the block as before. The AHB-Lite side and ``hclk`` are
unchanged. Firmware cannot tell the grade from ``sdd6`` by ``ID``, and does
not need to, because the function and the SRAM 9 map are the same.
