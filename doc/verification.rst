Eirene-SDD verification
=======================

The decoder is verified against the specification by a self-checking
testbench and a bit-exact reference model, both written from the
specification without reading the RTL. The sign-off command runs the
testbench on the RTL, on the synthesized and the final netlists, for
coverage and against mutants. Our own checks cover what it does not: the
model's self-check, scan shift, unknown values after reset, equivalence of
the placed netlist, and the floorplan, spare and constraint targets.

Testbench
---------

The testbench drives the sample bus and the AHB-Lite port, mirrors every
host write of SRAM 9 into the model, and compares every report field by field
with the model's, with random backpressure on ``rpt_ready``. It checks
register values and ``irq`` in every ``hclk`` cycle, and the AHB-Lite response
protocol on every transfer. A run prints ``BENCH PASS`` last only when every
check passed and at least the expected number of reports was compared.

The bench follows the host's side of the configuration handshake. A disable
is taken by the model once the bench has stopped sending kept sets, which is
how every case writes one, and a fabric reset leaves two outcomes where the
core could have taken a pending configuration, one with it taken before the
reset and one without. Reports and ``SLIP_SEEN`` rule out the outcome that
did not happen. A core reset clears ``ENABLE`` and sets ``CORE_RESET`` in the
bench's copy of the registers, and every run checks that ``CORE_RESET`` reads
1 after power-up before it clears it.

The bench runs stepping A unless ``+stepping=B`` is given or the model's
``STEPPING`` constant says B. Stepping B changes the model's cancellation of
absent pens and makes it keep ``SLIP_SEEN``, which the bench checks at every
read of ``PERF_DECISION``. The respin's tree gets the bench of stepping B
from ``eco/tb_stepping_b.patch``, which sets that constant.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - four pens at 260-cycle set spacing over several symbols (262 cycles
       between first beats, section Known misses and weaknesses), no set
       dropped; prints ``set_cycles`` and ``decision_cycles`` from the
       performance registers; the activity for power
   * - ``crosstalk``
     - pens 20 dB apart, two pens one sample apart in each direction (R3),
       two pens on the same electrodes (R16)
   * - ``tracking``
     - pens drifting early and late (R17), an absent pen keeping its timing
       (S1)
   * - ``acquisition``
     - a weak pen 30 dB below the strongest (R18), a pen strongest at the
       first electrode of each lane (R2)
   * - ``edges``
     - one pen alone and equal pens (R21), a pen whose peak crosses 2,047 to
       2,048 (S2), a pen below the threshold
   * - ``fifo``
     - ``rpt_ready`` held low past 16 reports, drops counted and flagged (R21),
       then report drops in fourteen symbols that step one core cycle apart,
       so that they meet every phase of ``hclk`` against ``clk``, each with
       ``REPORT_DROPPED`` cleared before and checked after
   * - ``framing``
     - sets of 5 and 7 beats, an early ``smp_first``, dropped first and last
       sets of a symbol, overrun, lost symbols (R13)
   * - ``host``
     - every register and byte lane, configuration writes while idle and in
       mid-symbol (R11), write protection, host reads of the timing word
       during the symbol end (R19), a disable after a symbol end that
       discards its reports
   * - ``resets``
     - each reset alone in mid-traffic and during an SRAM 9 write, a read
       and a configuration transfer (R5, R6), an access in the first cycle
       after each reset (R4); after every core reset ``CTRL`` reads 0,
       ``CORE_RESET`` is set and drives ``irq``, a whole symbol is ignored,
       and the host rewrites SRAM 9 before it enables again; a write of
       ``ENABLE`` and a clear of ``CORE_RESET`` during the reset have no
       effect; a stream of ``STATUS`` reads across the release ends in an
       SRAM 9 write or a core register read, with the release stepped one
       ``hclk`` cycle at a time (S6); 18 core resets 0.4 ns before or after a
       ``clk`` edge, stepped one cycle at a time back from the last timing
       write of a symbol end with slips, with sets arriving, then decoding
       after the host's rewrite (S6)
   * - ``config``
     - enable with the sum and factor words as SRAM 9 holds them at
       power-up, then with the host's rule from the first symbol, then after
       a disable with new weights without and with their sums and factors,
       the first reports shown beside a second model that cancels with the
       rule's factors (S3); 20 fabric resets falling at steps through an
       enable's way to the idle core and back, each followed by an enable in
       the first ``hclk`` cycle after ``hresetn`` rises, the weight shift of
       the first decision telling which enable was taken (S5); disables with
       a pass running, with a new timing byte refused until
       ``CONFIG_PENDING`` reads 0 and then written, kept and loaded, with the
       sample bus stopped, right after a symbol end, during a weight run, and
       with a threshold update waiting (S4)
   * - ``stepping``
     - an absent pen decided ahead of a weaker pen, which is present at
       metric 615 in stepping A and absent at -330 in stepping B (change 1);
       an absent pen whose late hypothesis wins, then a later and an earlier
       slip of present pens, with ``SLIP_SEEN`` read after each; clears of
       ``PERF_DECISION`` stepped one core cycle apart across symbol ends with
       slips; ``SLIP_SEEN`` through a fabric reset and a core reset
       (change 2). In stepping A the same cases check that bit 31 reads 0
       and that absent pens are cancelled.

The RTL holds assertions for the review findings R1 (no host write on SRAM 9
port 0 during the symbol end) and R19 (no read of the word written in the
same cycle), for the lane SRAMs' rule that no read meets a write of the same
address, and for the decision unit's cycle budget.

Results
-------

From the whole sign-off of the base in run r11 (``make signoff`` at commit
7762aab, release 1.1), on the testbench with its cases for surviving mutants
and the runs ``config`` and ``stepping``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 11 runs pass; ``set_cycles`` 228, ``decision_cycles`` 26
   * - coverage
     - lines 99.0% (1,198 of 1,210), branches 98.6% (408 of 414)
   * - mutants
     - 28 of 30 caught (93.3%), 1 set aside; in control logic 20 of 20
       caught (100%), 3 others proved equivalent by the command; 11 mutants
       set aside by the command's rule without proof and drawn again (idle
       RAM pins, unused reads, word order, scan mode)
   * - gate simulation
     - 22 of 22 items pass, every run on the synthesized and on the final
       netlist, each from registers started at all ones and from three random
       seeds
   * - final netlist against the synthesized netlist
     - 100 of 100 outputs, 11,035 of 11,035 registers and 513 of 513 SRAM
       inputs proved equal, with ``scan_en`` at 0
   * - final netlist against the RTL
     - 100 of 100 outputs and 513 of 513 SRAM inputs proved equal, and the
       next states of 10,361 of 11,033 registers. The other 672 of 33,712
       compare points are not proved and rest on 64 random runs of 20,000
       cycles, which found no difference.
   * - placed netlist against the RTL (``equiv-place``)
     - equivalent, 853 compare points, with ``scan_en`` at 0
   * - scan shift (``scan-sim``)
     - 16 of 16 chains pass, 11,451 flops in chains of 116 to 802
   * - unknowns after reset (``reset-x-sim``)
     - 5 of 5 signals pass on the RTL and on the synthesized netlist

The two surviving mutants, 29 and 30, are listed in the open items with what
was done about each (section Surviving mutants below).

Review findings S3 to S6
~~~~~~~~~~~~~~~~~~~~~~~~

The bench of commit 601f298 was run with ``signoff run signoff/sdd.toml
--only bench -j 4`` in copies of the tree (``git archive``) with the RTL
before and after the fixes of S4 and S6:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - 44cf9b7, before the fixes (run ``tb-pre``)
     - all 11 runs fail, each at its first check, because ``STATUS`` has no
       ``CORE_RESET`` after power-up (S6). Beyond that, ``resets`` fails on
       ``ENABLE`` and ``CORE_RESET`` after each core reset (S6), and
       ``config`` fails on every disable in mid-symbol, which is never taken
       (S4). The S3 cases pass, and the S5 outcomes are whole (old enable
       taken 15 times, new one 5 times) and fail only on ``CORE_RESET``
       after a fabric reset.
   * - 94ff5a4, after the fixes (run ``tb-head``, tree of commit 0490be3)
     - 9 runs pass, ``fifo`` and ``config`` fail on the two misses listed
       below; 22.4 s of simulation for the 11 runs

In ``config`` the first symbol after an enable with power-up factor words
reported metrics 1,009,173, 831,527 and 768,972 for pens 1 to 3 where the
host's rule gives 964,096, 766,679 and 613,913, with the same decisions.
Words that the simulator starts at zero are replaced by random ones, so the
case never enables with empty factors. In the S5 sweep the old enable was
taken whole 14 times and lost 6 times over 20 reset times, never mixed.
Across the 18 core resets of ``resets`` the timing word held the old word 2
times, the new word 5 times, and old and new bytes 11 times; no byte was
torn, since the memory model writes whole byte lanes.

Stepping B
~~~~~~~~~~

The respin's cases were shown to fail on the base RTL and pass on the
patched RTL. A tree copy of commit 0490be3 had ``eco/tb_stepping_b.patch``
applied, with or without ``eco/rtl_change1.patch`` and
``eco/rtl_change2.patch`` before it (``patch -p1 --fuzz=0``), and
``signoff run signoff/sdd.toml --only bench -j 4`` ran in it:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``stepping`` run
     - other runs
   * - base (run ``tb-base-b``)
     - fails in every case: pen 1 reported present at 615 where stepping B
       gives absent at -330, ``SLIP_SEEN`` 0 after the later and the earlier
       slip, every clear read with the figure kept and the bit clear, and
       ``SLIP_SEEN`` 0 before and after the fabric reset
     - ``fifo``, ``framing``, ``host``, ``resets`` and ``config`` fail on
       reports of pens decided after an absent pen; the other five pass
   * - patched (run ``tb-respin``)
     - passes; the clears gave 13 kept figures with the bit set, 2 zeroed
       figures with the bit set and 6 zeroed figures with the bit clear
     - 9 runs pass, ``fifo`` and ``config`` fail as in stepping A

Those two misses were later fixed in the bench. In the whole sign-off of the
respin in run r11 (commit 7762aab) the patched bench passed all 11 runs on
the patched RTL and, in gate simulation, on the respin's netlists, with
``set_cycles`` 228 and ``decision_cycles`` 26. Coverage was 99.0% of lines
(1,205 of 1,217) and 98.6% of branches (412 of 418), and the mutants check
caught 28 of 30 (93.3%) and 19 of 20 in control logic (95%). The survivor in
control logic, mutant 94, is the change that the base's check proves
equivalent as mutant 95 (``kept_any`` stuck at 0 in ``lost_unkept``), and
``make respin-mutant-proofs`` proves it equivalent on the patched RTL, as
``make mutant-proofs`` does on the base's. That proof was run after r10 and
not in r11. The RTL and its patches are the same at both commits.

Since release 1.2 the bench reads ``ID`` at the start of every run and wants
version 1 in stepping A and version 2 in stepping B, which ``rtl_change3``
sets in the patched tree. ``make stepping-id-case`` runs the ``stepping``
run as stepping B on the RTL of stepping A and passes only when that run
fails on the version; in a development build it failed with ``ID reads
5dd00108, where stepping B wants 5dd0 in bits 31:16 and version 2``. The
bench's ``stepping`` run also prints the respin's gate counts, which the
respin's build hands it as defines, so that the respin's sign-off holds each
change to its goal; the base's bench prints none.

In stepping B the sequencer writes the decision figure and sets
``SLIP_SEEN`` at the same clock edge, the one at which the decision is done,
so a clear of ``PERF_DECISION`` in that cycle zeroes the figure and leaves
the bit set. ``make perf-clear-order-case`` shows both outcomes. It builds
stepping B from the RTL and the three respin patches and runs the
``stepping`` run with a monitor beside the bench, then runs it again on a
copy in which the clear gates the slip term, so that the clear wins. On
stepping B the run passes, and the monitor sees two clears that met a
slipping symbol end in their own cycle, each leaving ``SLIP_SEEN`` set and
the figure at 0. With the clear winning, the same two clears leave both at 0,
and the run fails on exactly one check, "no clear met the slip in its own
cycle and left SLIP_SEEN set". That the figure write and the bit's set share
an edge is read from the RTL, and the monitor shows it for those two cycles.

The respin's final netlist was proved equal to its synthesized netlist in
100 of 100 outputs, 11,036 of 11,036 registers and 513 of 513 SRAM inputs.
Against the patched RTL the next states of 10,358 of 11,034 registers were
proved, and 676 of 33,715 compare points rest on 64 random runs of 20,000
cycles, which found no difference. The respin's own equivalence check
(``make respin``) found the placed netlist equivalent to the patched RTL over
853 compare points. In ``respin-test-checks`` it proved a copy with the spare
``spare_237_nand2`` flipped to a NOR different, and named that gate as the
suspect.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants check at commit 3cf5dcb (``signoff run signoff/sdd.toml --only
mutants -j 4``) caught 28 of 30 mutants (93.3%) and 19 of 20 in control logic
(95%). It set mutant 11 aside by its own rule (a clock gate's test pin, which
shows only in scan mode) and proved mutant 109 equivalent. The same three
mutants as in run ``bm3`` survived.

In run r09 (commit 3ba633c) the command caught 28 of 30 mutants (93.3%) and
20 of 20 in control logic (100%). It set mutant 11 aside as before, and this
time proved mutants 95, 109 and 111 equivalent itself; mutants 29 and 30
survived, as listed below. Run r11 (commit 7762aab) gave the same counts, set
mutant 11 aside, proved the same three equivalent and left the same two
survivors.

Each survivor is checked against its own unit (``make mutant-proofs``). The
unit is rebuilt from a copy of the RTL with exactly the change that the
sign-off command planted, synthesized with the same command as the unmutated
unit, and compared with the reference of the unmutated RTL by the equivalence
checker. Every run starts from a reset of the unit's resets and holds
``scan_en`` low, and the unmutated netlist passes the same job first. The
host interface is checked through a wrapper that holds every reset for three
cycles of both clocks, as the specification requires, and lets the core
answer only as the sequencer and the weight and position unit do: once for
each access, at a clock edge after the one that took it, and with an error
for writes alone. Where the checker gives no answer, the open tools' property
check of a miter of both units stands in (``make mutant-pdr``, ABC's pdr),
with the same rules and one or two core clock edges in every ``hclk`` cycle.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - change
     - equivalence check
     - property check
     - outcome
   * - 95
     - ``sdd_seq``
     - ``~kept_any`` stuck at 1 in ``lost_unkept``
     - equivalent, exit 0 in 9 s
     - not run
     - proved
   * - 29
     - ``sdd_ahb``
     - read-hold register also loaded on a write answer
     - no answer, exit 2 after 116 s
     - proved in 193 s
     - proved by the stand-in only
   * - 30
     - ``sdd_report``
     - FIFO entry 15 written on every report while the write pointer is 15,
       a dropped one included
     - no answer, exit 2 after 1,501 s
     - no answer after 1,500 s
     - open

Mutant 95 changes nothing because ``kept_any`` and ``symbol_armed`` are never
high together. Mutant 29 shows only if a read takes its answer from a write.
Without the answer rule the property check finds such a case after a fabric
reset released while the core is still in reset, but only with a read
answered by an error, which the core never gives. Mutant 30 overwrites the
FIFO head, which the report port already holds in its own register, and entry
15 is written again before it is next read; neither tool found the relation
that shows this, so the mutant is neither proved nor killed.

Both checks were seen to fail on a mutant that the testbench catches
(``head_from_entry`` inverted in ``sdd_report``): the equivalence checker
proved it different (exit 1) in 3 s, and the property check found a
counterexample at frame 9. ``make mutant-table-check`` compares the table of
survivors with a run's ``mutants.csv`` and failed on that of run ``bm3``,
whose line numbers are older.

The answer slip that the property check showed is probed at the specified
periods by ``make slip-probe``: the host interface alone, with the core
released 0 to 100 ns after the fabric in 1 ns steps at 17 clock phases, and a
read, a write and a read back to back from the first cycle after the fabric
reset. At commit 0471460 it found no slip in 1,717 cases. With the host
side's wait for the previous handshake removed it found 829
(``slip-probe-case``).

``sdd6``'s mutants check, on its RTL with the access-reset and
event-acknowledge fixes, caught 28 of 30 mutants (93.3%) and 20 of 20 in
control logic, set mutants 11 and 23 aside by its own rule and proved 94, 108
and 110 equivalent. Its two survivors, 27 and 28, are the base's 29 and 30, so
the fixes added none; note that no mutant was drawn on the lines that they
change. Both were put through the base's proofs on the derivative's RTL
(``make sdd6-mutant-proofs`` and ``make sdd6-mutant-pdr``), with the same
wrapper, rules and 1,800 s limit:

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - change
     - equivalence check
     - property check
   * - 27
     - ``sdd_ahb``
     - read-hold register also loaded on a write answer
     - no answer, exit 2 after 80 s
     - proved in 121 s
   * - 28
     - ``sdd_report``
     - FIFO entry 15 written on every report while the write pointer is 15
     - no answer, exit 2 after 1,128 s
     - no answer after 1,800 s (frame 39)

So mutant 27 is proved only by the stand-in, and mutant 28 stays open. Both
checks failed on mutant 92 of the same run (the ERROR answer of the host's
wait inverted, which the ``framing`` run catches), through the same wrapper
(``make sdd6-mutant-proof-cases``): the equivalence check proved it different
in 1 s and the property check found a counterexample at frame 26.

With the patch ``rtl_event_link`` (run r23) the check drew the same two
survivors at their new lines, and in control logic it caught 18, proved 2
equivalent, counted 1 as hung and left mutant 94 (``kept_any`` stuck at 0 in
``lost_unkept`` of ``sdd_seq``), which the earlier runs had proved
equivalent themselves. It is the base's mutant 95 on the same line, and our
equivalence check proves it equivalent on ``sdd6``'s RTL in 4 s (``make
sdd6-mutant-proofs``), for the same reason: ``kept_any`` and
``symbol_armed`` are never high together.

Six-lane bench
--------------

The derivative ``sdd6`` runs the same testbench and model at ``LANES`` = 6
(Eirene-SDD specification, section Six-lane derivative). Its design file
gives the bench the defines ``SDD_LANES=6`` and ``SDD_STEPPING_B``. The first
sets the model's lane count, and the second makes stepping B the default,
which ``+stepping=`` still overrides. The model's ``STEPPING`` line is left
as it is, so ``eco/tb_stepping_b.patch`` still applies with ``--fuzz=0``. The
bench takes ``LANES`` from ``ID``, fails when it differs from the model's, and
derives from ``EPL`` every figure that depends on it:

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - 8 lanes
     - 6 lanes
   * - pass
     - 16 x ``EPL``
     - 192
     - 256
   * - set spacing of the cases
     - 230 + 16 x ``EPL`` - 192
     - 230
     - 294
   * - set spacing of the sample rate
     - 78 MHz / 300 kS/s, or / 280 kS/s at six lanes
     - 260
     - 278
   * - ``PERF_SET`` of a lone set
     - 16 x ``EPL`` + 6 to 16 x ``EPL`` + 18
     - 198 to 210
     - 262 to 274
   * - ``PERF_SET`` of a last set, at most
     - 10 + 16 x ``EPL`` + 28, or 260 where that is larger
     - 260
     - 294
   * - SRAM 9 weight words ``W``
     - 8 x ``EPL``
     - 96
     - 128

At eight lanes every value is the one the bench used before, and the eleven
runs print what they printed before. At six lanes the eleven runs of ``sdd``
run unchanged but for these values, and the design file's generator in
``sdd6.mk`` appends a twelfth, ``derivative``. The review findings of the
derivative are covered by these runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - review finding
   * - ``workload``
     - at ``LANES`` other than 8, the workload's four pens at exactly 278
       cycles between first beats over four symbols and the first set of a
       fifth (505 sets), every symbol's first set coming 278 cycles after the
       last set before it, so that its pass is held for the symbol end;
       ``PERF_SET`` read and cleared 40 cycles after each last set and again
       after that set's own figure, so that ``pass_cycles`` covers every other
       set; ``DROPS`` cleared before and read after; every symbol's reports
       and SRAM 9 after the first weight run against the model; the run fails
       itself on any goal missed; ``+spacing=N`` sets another spacing
     - D1
   * - ``derivative``
     - a symbol's first set 152 and 279 cycles after the last set of the
       symbol before, with ``PERF_SET`` read for the last set and then for
       the held set, which must end its pass exactly as a pass started two
       cycles after the last timing write does; a fabric reset while a pass is held,
       2 fabric cycles after a host write of a free SRAM 9 word that waits for
       port 0, and a read of the timing word in the first fabric cycle after
       it; core resets 102 and 3 cycles before the last timing write while a
       pass is held, after which SRAM 9 must hold its words but for the
       timing word, an SRAM 9 write follows a stream of ``STATUS`` reads
       across the release into the first ready cycle, and sets without
       ``smp_sym`` after the next enable are discarded without a count
     - D2
   * - ``derivative``
     - every free word (W + 1 to W + 3 and W + 20 to 255) written and read
       back before the setup and after a weight run, core resets and the
       end of the run; the host's weights, timing word, sums and factors
       written and read back at ``W`` = 128; refused writes to words 0, 96,
       W - 1, W, W + 2, W + 14 and W + 19 while enabled, and writes made to
       W + 20 and 255; every report decoded with the moved map against the
       model
     - D3
   * - ``resets``
     - each reset alone in mid-traffic, as at eight lanes, with sets at
       294-cycle spacing
     - D2

Results at six lanes
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/sdd6.toml --only design,bench -j 6`` at commit 2962409
(run ``h-bench6``, the bench of commit 7d74ad2) passed all 12 runs in 10.6 s
of simulation:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``set_spacing``
     - 278
     - 278 at most
   * - ``sustained_sets``
     - 505
     - 378 at least
   * - ``dropped_sets``
     - 0
     - 0
   * - ``pass_cycles``
     - 275
     - 278 at most
   * - ``decision_cycles``
     - 26
     - 28 at most

Every last set of the sustained run gave ``PERF_SET`` 292. In the
``derivative`` run the first sets 152 and 279 cycles after a last set gave
401 and 274. No run found a fault of the derivative's RTL. The same command
on ``signoff/sdd.toml`` (run ``h-bench8``) passed the 11 runs of the base with
``set_cycles`` 228 and ``decision_cycles`` 26, as before.

The whole sign-off of release 2.0 (run r17, commit 22cf75b) gave the same
figures on the bench, and every run of the bench passed in the gate-level
simulation of the synthesized and final netlists of ``sdd6``. The same run
repeated the coverage and mutants figures below.

``signoff run signoff/sdd6.toml --only coverage,mutants -j 6`` at commit
7d74ad2 (run ``h-mut6``) reached 99.0% of lines (1,205 of 1,217) and 98.8%
of branches (413 of 418). The weight unit's branch for electrodes beyond 95
can only be reached at seven lanes, which no run uses. The mutants check caught 28 of 30
(93.3%) and 20 of 20 in control logic, proved mutants 94, 108 and 110
equivalent and set 11 and 23 aside by its own rule. Mutants 27 and 28 survive.
They are the base's mutants 29 and 30 on the same lines (the read-hold
register loaded on a write answer, and FIFO entry 15 written on every report
while the write pointer is 15), and no test was found that kills either. On
the base the property check proved mutant 29 equal under the reset and
answer rules, and mutant 30 is neither proved nor killed (section Surviving
mutants). Neither proof was run on the derivative's RTL. By our reading of
the FIFO, entry 15 takes the extra writes only while it is free or while it
is the head, whose data the report port already holds in its own register.

Bad inputs
~~~~~~~~~~

``make sdd6-spacing-case`` runs the derivative's workload on the RTL of
``build/sdd6`` twice. At 260-cycle spacing, the rate of the eight-lane block,
it passes only when the run fails on ``pass_cycles``, and at 250 only when it
fails on both ``dropped_sets`` and ``pass_cycles``. Runs of the workload at
each spacing, at commit 0dd622f:

.. list-table::
   :header-rows: 1

   * - spacing
     - run
   * - 250
     - fails on ``dropped_sets`` 12 and ``pass_cycles`` 543
   * - 260
     - fails on ``pass_cycles`` 293, with no set dropped
   * - 278
     - passes, so either half of the target fails on it
   * - 290
     - fails on ``set_spacing`` 290

At 260 cycles no set is dropped, because a 256-cycle pass keeps up with the
sets and only the held first passes run late, so 260 shows the
``pass_cycles`` goal failing and 250 the ``dropped_sets`` goal. The run at
290 used the bench of commit 7d74ad2.

A copy of the derivative's tree in which the sequencer discards a pass held
for the symbol end, freeing its store half, was run at the bench of commit
7d74ad2 and is not kept. The workload's figures then all met their goals
(278, 505, 0, 269 and 26), and the run failed on SRAM 9 after the first
weight run and on every report, which never came (53 failed checks). The
``derivative`` run failed on ``PERF_SET`` 0 for both held sets. This is the
case of review finding D1 that the figures alone cannot see.

Crossing races
--------------

The host interface's crossings are simulated with a model of the two-flop
synchronizer (``tests/models/sdd_sync_late.sv``) that the race benches
compile in place of the RTL module. When the input of a first stage changed
less than ``+meta_window_ns`` (0.5 ns) before the capturing edge, that stage
takes the old or the new value by ``+meta_policy`` (``late``, ``early`` or
``random`` with ``+seed``), so a change can take one edge longer to show.
Outside the window the model behaves as the RTL module, which a comparison
on random input kept clear of the window showed (9,967 edges, not kept as a
target). The runs below use ``late``. Only ``sdd_sync`` instances resolve
late; the reset synchronizer and the event toggles' later stages do not.

``tests/reset_race_tb.sv`` drives the top ``sdd`` with ``clk`` at 12.82 ns
and ``hclk`` at 48 or 24 MHz, with the core disabled. For each case ``clk``
restarts at a phase 0 to 12.82 ns after an ``hclk`` edge, the host writes or
reads SRAM 9 word 5, and ``rst_n`` falls at a time swept in 0.25 ns steps
from one ``hclk`` period before the request to 150 ns after it. It stays low
for max(3 T(hclk), 3 T(clk)), or in the runs named ``edges`` for 2 T(hclk),
the shortest reset that can span three rising edges of ``hclk``. The bench
watches both ports of SRAM 9 and checks that every access is answered, that
none is performed after the fall, that an OKAY write is in the word and an
OKAY read returns it, and that the first access after the reset, taken in
the first ``hclk`` cycle with ``CORE_READY`` at 1, gets its own answer. The
margin of a case is the time from the host dropping its request to the core
request synchronizer's first sample after the reset.

.. list-table::
   :header-rows: 1

   * - level
     - ``hclk``
     - ``rst_n`` low
     - cases
     - failed
     - smallest margin
   * - A, B, ``sdd6``
     - 48 MHz
     - 62.5 ns
     - 71,136 each
     - 0
     - 25.364 ns
   * - A, B, ``sdd6``
     - 24 MHz
     - 125 ns
     - 79,768 each
     - 0
     - 25.408 ns
   * - A, B, ``sdd6``
     - 48 MHz
     - 41.7 ns (2 T(hclk))
     - 71,136 each
     - 0
     - 4.474 ns
   * - A, B
     - 24 MHz
     - 83.3 ns (2 T(hclk))
     - 79,768 each
     - 13,070 each
     - -16.372 ns
   * - ``sdd6``
     - 24 MHz
     - 83.3 ns (2 T(hclk))
     - 79,768
     - 0
     - -16.372 ns

With a reset of three full ``hclk`` periods neither stepping fails at
24 MHz: the host's ready synchronizer takes a third edge only when the fall
comes within its window, so the host drops the request at most 3 T(hclk) +
w after the fall, and the margin is 2 T(clk) - w at any ratio. The failure
of review finding E1 needs a reset that spans three edges but is shorter than
3 T(hclk) - 2 T(clk) + w. Single runs on A placed that threshold between 99
and 101 ns at 24 MHz and between 37 and 38 ns at 48 MHz. Every failure of A
and B is an access answered ERROR and performed after the reset (the first
163.4 ns after the fall). ``sdd6`` sees the same negative margin and fails
none, because its core takes no request until it has seen the request low.

``tests/event_rate_tb.sv`` drives ``sdd_ahb`` alone. A burst raises
``ev_report_dropped`` for 2, 3 or 4 ``clk`` cycles in a row, or in two single
cycles 3 to 6 cycles apart, at every phase of one ``hclk`` period in 0.25 ns
steps. After each burst the host reads ``STATUS``, expects
``REPORT_DROPPED``, clears it and reads it back as 0.

.. list-table::
   :header-rows: 1

   * - level
     - 48 MHz
     - 24 MHz
     - 19.5 MHz
   * - A, B
     - 588 bursts, 0 missed
     - 1,169 bursts, 26 missed
     - 1,442 bursts, 104 missed
   * - ``sdd6``
     - 588 bursts, 0 missed
     - 1,169 bursts, 0 missed
     - 1,442 bursts, 0 missed

On A and B only four reports in a row and a pair three cycles apart are
missed; a pair four cycles apart never was, even at 19.5 MHz.

``tests/config_race_tb.sv`` drives the top ``sdd`` with the core idle and
the same clocks and resets as the access case (finding X4). For each case
``clk`` restarts at a phase 0 to 12.82 ns after an ``hclk`` edge in 0.25 ns
steps, the host writes ``CTRL.ENABLE`` = 1, and ``rst_n`` falls at a time
swept in 0.25 ns steps from two ``hclk`` periods before the end of the
write's data phase to three after it, so that the edge at which the ready
synchronizer first shows the reset passes the shadow write, the hold copy's
load and the request. The bench fails a case when the core's own ``ENABLE``
(``sdd_seq``) reads 1 at any ``clk`` edge after the reset until the host's
next write, when ``CTRL`` does not read 0 after the reset, or when
``STATUS`` never shows the core ready with no configuration pending. A run
fails unless some case loaded the hold copy while ``rst_n`` was low and some
sample fell inside a window.

.. list-table::
   :header-rows: 1

   * - level
     - ``hclk``
     - ``rst_n`` low
     - cases
     - failed
   * - A, B, ``sdd6``
     - 48 MHz
     - 62.5 ns and 41.7 ns (2 T(hclk))
     - 21,684 each
     - 0
   * - A, B, ``sdd6``
     - 24 MHz
     - 125 ns
     - 43,368 each
     - 0
   * - ``sdd6``
     - 24 MHz
     - 83.3 ns (2 T(hclk))
     - 43,368
     - 0
   * - A, B
     - 24 MHz
     - 83.3 ns (2 T(hclk))
     - 43,368 each
     - 2,210 each

Each failure of A and B is the core enabled after the reset, 76.982 to
93.732 ns after ``rst_n`` rose (six to seven ``clk`` periods): the hold copy was loaded at the edge before the ready synchronizer
showed the reset, and the request rose after the reset ended. ``sdd6``
before its patch ``rtl_config_reset`` failed the same 2,210 of 43,368 cases
(a run apart, not kept as a target); the race mutant
``config_request_ungated`` removes the patch's term and must fail.

``tests/event_reset_race_tb.sv`` drives ``sdd_ahb`` alone with ``clk`` at
12.82 ns and ``hclk`` at 48, 24 or 19.5 MHz, and drives ``core_rst_n`` as
the reset synchronizer does: it falls at any time and rises just after a
``clk`` edge, low for max(3 T(hclk), 3 T(clk)). Each case has two core
resets with a gap from 0 to 8 T(clk) + 12 T(hclk) between them, an event
after the first and an event of another kind after the second, each a pulse
of one ``clk`` cycle at swept edges after its reset, over ``clk`` phases in
0.4 ns steps (finding F2). The second event must set its bit within 64
``hclk`` cycles, the first must set it before the second reset begins or is
counted as excused by it, no bit may be set without an event of its kind,
and ``STATUS`` read over the bus must agree with the register.

.. list-table::
   :header-rows: 1

   * - RTL
     - 48 MHz
     - 24 MHz
     - 19.5 MHz
   * - ``sdd6``
     - 169,024 cases, 0 failed, 110,677 excused
     - 315,680, 0 failed, 201,200 excused
     - 383,840, 0 failed, 244,059 excused
   * - release 2.1's ``sdd6``
     - 24,128 failed
     - 33,216 failed
     - 36,544 failed

Every failure of release 2.1 is an event at the first or second ``clk`` edge
after the second reset whose bit is never set: it is taken while the
returned seen copy still reads its reset value, so it counts with the
reset's own flip. An event after the first reset was lost in the same way,
but the case excuses it whenever the second reset comes before its bit would
have been set. With the link settled, an event set its bit 4 ``hclk`` cycles
after the core's edge at every rate on both RTLs. On ``sdd6`` an event just
after a reset took 4 to 10 cycles at 48 MHz and 4 to 8 at 24 and 19.5 MHz.
The ``early`` and ``random`` policies also passed on ``sdd6`` at 48 and
19.5 MHz (runs apart, not kept as targets). The case cannot tell a spurious
bit set three or more edges after a real event of its kind from that event's
own, which the spurious-event property covers instead.

``make race-cases`` runs the 28 passing runs above (the ten configuration
runs take under 30 s together at twelve jobs) and the 14 of the speed grade
(section Crossings of the speed grade), and ``make race-errata`` the eight
runs of A and B that must fail (the access and configuration cases at
24 MHz with the 2 T(hclk) reset, the event case at 24 and 19.5 MHz) and the
three event reset runs of release 2.1's ``sdd6``, each passing only when the
run fails on its expected check and no other. ``make race-misses`` runs the
eight of A and B plainly, as listed misses. ``make
race-bench-cases`` runs six one-line mutants of the host interface, each of
which must fail an expected check of the race benches: the host's wait
ignoring ``CORE_READY``, inverted write data, every access captured as a
write, the host's wait ending only on OKAY (on ``sdd6``), ``STATUS`` writes
ignored, and ``sdd6``'s configuration request raised without ``CORE_READY``
(``config_request_ungated``, a coarse sweep at 24 MHz). Not covered: the core enabled, the paths that make a host
write wait longer, and any netlist. A mutant that lets the host raise a
request before the acknowledge falls still passes the race benches.

Handshake property check
------------------------

``make handshake-proofs`` checks the host interface (``sdd_ahb`` with the
core reset synchronizer) with the open tools' property check: the model is
made a single-clock netlist, reduced to an AIG and handed to ABC's pdr, and
each counterexample is replayed and its trace written
(``scripts/handshake_proof.py``, ``tests/proofs/``). The model:

- Clocks. Each step may give a ``clk`` edge, an ``hclk`` edge, both or
  neither. From one edge of a clock to its next, the other gives at most four
  edges. This admits every fixed ratio of ``hclk`` to ``clk`` from 1/4 to 4
  at any phase, and sequences whose ratio varies within that band. Ratio runs
  narrow the band or fix both periods in steps (8 and 13 for 78 and 48 MHz).
- Synchronizers. A first stage whose input changed in the step before its
  capturing edge takes the old or the new value, freely and bit by bit.
- Resets. ``rst_n`` and ``hresetn`` fall at any step and rise once they have
  been low over three edges of both clocks. A reset counted in edges can be
  as short as just over two periods, which is shorter than the bench's.
- AHB master free, changing only at ``hclk`` edges, with ``hwdata`` narrowed
  to bits 0 to 4. The core answers each ``acc_request`` within four ``clk``
  edges, with ``acc_error`` free and ``acc_rdata`` narrowed to bits 0 and 1;
  ``cfg_taken`` and the event inputs are free. Address bit 2 tags one access,
  which ties the host's take, request and answer to the core's begin.
- Registers without reset start at 0, and nine reach checks show that the
  model gets to a performed write, an ERROR after a reset, an event in
  ``STATUS``, a begun access cut by a core reset and a fabric reset during a
  request.

.. list-table::
   :header-rows: 1

   * - property
     - ``sdd6``
     - A and B
   * - P1: an access whose request was raised before a core reset ended is
       never begun after that reset began, and no access answered ERROR
       after a core reset in its flight is begun after it
     - proved, both resets free
     - counterexample (``make handshake-proof-cases``)
   * - P1-full: no access is both answered ERROR and begun, except one that
       the core began before a core reset that came before the answer
     - proved, both resets free; without the exception a counterexample
       through it
     - not run
   * - every access gets its own answer
     - proved, both resets free
     - counterexample (run apart, not kept)
   * - P2: an access is answered within 64 ``hclk`` edges of its request,
       unless a fabric reset comes
     - proved
     - proved (run apart, not kept)
   * - P3: an event taken with both resets high sets its ``STATUS`` bit
       within 33 ``hclk`` edges, unless a reset of either side comes first
     - proved, both resets free; at 32 edges a counterexample; release 2.1's
       ``sdd6`` fails it (``make handshake-proof-cases``)
     - counterexample (in the earlier form below)
   * - the three hold assertions of ``sdd_ahb``
     - proved
     - proved (run apart, not kept)
   * - no configuration copy loaded before a core reset ended is requested
     - proved, both resets free
     - counterexample (``make handshake-proof-cases``)

Each proof took under 40 s, except P3, whose proof took 72 s and whose
counterexample at 32 edges took 223 s. ``make handshake-proofs`` runs six
entries side by side and takes about 4 minutes. The spurious-event property
(each rise of a ``STATUS`` bit needs an event of its kind that no earlier
rise used, counted across both resets) is proved on ``sdd6`` with both
resets free, and fails on a copy with ``CORE_READY`` taken out of the
arrivals' mask, which reports the toggles' reset as an event.
``make handshake-proof-ratios`` places the access fault of A and B between
39 MHz (proved) and 36.7 MHz (counterexample of 133 steps) with one fabric
reset at the start, the bound 2 T(clk) - T(hclk) of a reset of three edges,
and the configuration copy between the same two ratios. The event fault of A
and B is proved with up to two ``clk`` edges in each ``hclk`` period and
fails from two to three on, which reaches a ratio of 1/3 (at 25 MHz a
counterexample of 519 steps). ``make handshake-proof-misses`` runs P3 with
both resets free, which ``sdd6`` still fails.

The check found more than the case. With both resets free, before
``sdd6``'s patch ``rtl_fabric_arm``, P1 and the own-answer property failed on
``sdd6`` too, through the host side's synchronizers that a fabric reset
restarts at 00 and "ready" (finding X3): the next access could take the
acknowledge of one that the reset cut, and an access taken on a stale
"ready" could be answered ERROR and performed. The patch makes the host wait
four ``hclk`` edges after a fabric reset before it raises a request, and
both properties are now proved. Steppings A and B keep the fault (integration
notes, section Errata of steppings A and B).

The configuration copy (finding X4) failed on ``sdd6`` too until its patch
``rtl_config_reset``: a hold copy loaded while the host side still read
"ready" during a core reset that spans only three edges could be requested
after the reset ended, so the core took it, possibly with ``ENABLE`` at 1.
The patch raises the request only from a cycle that still sees the core
ready, and the property is now proved on ``sdd6`` with both resets free.
Steppings A and B keep it below 39 MHz.

Events across resets (finding X5) failed P3 on ``sdd6`` up to release 2.1.
Its returned seen copy reset to 1, so an event in the first ``clk`` edges
after a core reset counted with the reset's own flip, which the host does not
report, and a flip cut by a core reset within a step or two could reach the
host after the reset and be taken as the acknowledge of the next flip, so
that a later flip was lost at a slow ``hclk``. Three scratch fixes that held
the returned copy at all ones until the host side had seen the core ready
failed P3 even with no reset after the first: an event taken during that
wait was dropped, holding such events still failed when a fabric reset ended
before the host side showed the core's reset (the toggle flipped twice in a
row and the pair cancelled), and so did the same with the copy at all ones
from the fabric reset on. What they lacked was a way for the core to know
that the host side had seen its latest reset. The patch ``rtl_event_link``
adds that as a handshake of its own (specification, section Clocks and
resets): the host side's link signal falls with every core reset and rises
only after the core's acknowledge, raised once the core has seen it low,
comes back, and the core holds every event until the link is up and the
last flip of its kind has arrived.

P3 now states the rule with no event exempt, and is proved on ``sdd6`` with
both resets free and ``hclk`` from a quarter of ``clk`` to four times it, at
33 ``hclk`` edges. At 32 edges pdr finds a counterexample, in which an event
taken just after a core reset waits for the link at four ``hclk`` edges to
each ``clk`` edge, so 33 is the least bound. Release 2.1's ``sdd6`` fails P3
as stated (counterexample of 184 steps) and in its earlier form, which
exempted an event until the seen copy had settled after a reset and one
merged with an arrived flip (settle 2, quiet 1, bound 16), the listed miss
of release 2.1. The earlier form also fails on the fixed RTL when only the
first resets are kept, because an event just after them now waits for the
link rather than being lost, and it stays the form in which A and B fail P3.
The clear merge is gone in ``sdd6``: an event that comes while a flip of its
kind is on its way flips the toggle again once that flip has arrived, so a
host clear in between no longer loses it. Steppings A and B keep the merge,
as the interface document states.

The model's weaknesses: the core's answer within four ``clk`` edges is an
assumption (``sdd_wpos`` can wait longer while its ports are busy); only
event kind 0 is watched; a late first stage moves a sample by one step; the
hold assertions are carried into the monitor by hand; P2's least bound lies
between 57 and 60 edges.

Reset sweeps
------------

Two runs of the testbench, ``+test=core-reset-sweep`` and
``+test=fabric-reset-sweep``, reset one domain alone at a sequence of points
across a symbol of traffic. They run outside the sign-off's bench, through
``make reset-sweeps`` (steppings A and B, ``sdd6`` and the speed grade
``sdd6_84``) and
``make lanes7-reset-sweeps`` (seven lanes), and ``+sweep_step=N`` runs every
Nth point. Each point is run twice: once at the minimum length (3 T(hclk)
+ 0.2 ns for ``rst_n``, three to four ``hclk`` cycles for ``hresetn``,
released in step with ``hclk``), and once long (400 ``clk`` or 100 ``hclk``
cycles) with sets still arriving.

.. list-table::
   :header-rows: 1

   * - phase
     - reset times
     - points a length
   * - pass
     - 5, 60, 150 and 200 cycles after the first beat of set 3
     - 4
   * - symbol end
     - 40, 24, 14, 8, 4, 2 and 0 cycles before the last timing write, and 3
       after
     - 8
   * - overwrite pass
     - 5 to 580 cycles after the next symbol's first beat, through its
       weight run
     - 6
   * - report drain
     - with ``rpt_ready`` held low, then 1, 2, 3 and 5 cycles after it rises
     - 5
   * - ``THRESHOLD`` update
     - 2 ``hclk`` after the write in mid-symbol, and 2 before to 6 after the
       last timing write of the symbol end that takes it
     - 5
   * - enable
     - 0 to 20 ``hclk`` after the write of ``CTRL.ENABLE = 1``
     - 8
   * - held first pass (below eight lanes)
     - 30, 10 and 1 cycles before the last timing write, and 2 and 5 after
     - 5
   * - SRAM 9 read, SRAM 9 write
     - 0 to 6 and 8 ``hclk`` after the host's address phase
     - 16

After a core reset the bench reads ``STATUS`` back to back across the reset.
One access goes on the bus in the cycle after the first read that shows
``CORE_READY`` at 0 and must end in ERROR and do nothing. A second goes on
the bus in the first cycle in which a read shows ``CORE_READY`` at 1 again (a
``SYMBOLS`` read, an SRAM 9 read or an SRAM 9 write) and must be performed
and answered OKAY. After a fabric reset the first transfer has its address
phase in the first ``hclk`` cycle after ``hresetn`` rises. Each point is then
checked against the specification and the model: the reports taken and lost,
the ``STATUS`` bits, ``CONFIG_PENDING``, ``CTRL``, ``THRESHOLD`` and
``WSHIFT``, the counters and performance registers, SRAM 9 word by word after
a core reset (a word that port 0 was writing may hold its old or new value,
the timing word byte by byte), and a whole symbol after the host has rewritten
SRAM 9 and enabled again, whose reports must equal the model's.

Where the specification leaves an outcome open, the sweep accepts either:
a report on the port when a core reset falls may be taken or lost, and any
leading part of the expected reports is accepted; an event a few cycles
before a core reset may be lost; the first ``STATUS`` read that shows
``CORE_READY`` at 0 can still show ``CORE_RESET`` at 0, because the bit is
set at the end of that cycle (72 of 104 core points at eight lanes). The
reports cannot tell an enable taken just before a fabric reset from one lost
with it, nor a ``THRESHOLD`` update cut at the symbol end from one taken.
``irq`` stays disabled in the sweeps. ``hclk`` stays at 48 MHz, and ``clk``
at 78 MHz except in the speed grade's sweeps, which run it at 84 MHz.

Every bench check passed at every point of every level: 104 points of each
reset at eight lanes, 114 at six and at seven. Every SRAM 9 access cut by a
core reset (16 reads and 16 writes a level) was answered ERROR and not
performed, and of the 16 writes cut by a fabric reset 10 were made and 6 not,
none torn. The access in the first cycle with ``CORE_READY`` at 1 was
performed with OKAY everywhere; in ``sdd6`` a read there took one wait state
more at 55 of 76 points, because the host side waits for the reset's ERROR
acknowledge to fall.

The sweeps found one fault, of an assertion (finding X2 of the design
review): ``a_done_in_budget`` in the decision unit looks back 17 cycles for a
start, and a core reset that cuts a decision inside that window is over
before the window is. On stepping A's RTL the assertion fires at points 7
and 8 of the core sweep, minimum resets 14 and 8 cycles before the last
timing write. The patch ``rtl_decide_assertion``, which stepping B and ``sdd6`` carry,
also wants the core out of reset at every other edge of the window, and
``make decide-assertion-case`` shows the reworded assertion firing on a copy
of ``sdd6`` whose decision unit never raises ``done``. ``make reset-sweeps``
passes stepping A's core sweep only as this erratum: every bench check
passed and that assertion alone failed. ``make reset-sweep-misses`` runs it
plainly and fails. The sweeps of the other levels are judged plainly. ``make
core-sweep-b`` runs stepping B's core sweep alone, and ``make
core-sweep-b-case`` is its bad input: stepping B's tree without the patch
fails the core sweep at the same points 7 and 8, on ``a_done_in_budget``
alone, with every bench check passed. The testbench is held to its locked
copy, so no sweep with more points inside a decision was added; only these
two points of each core sweep cut a decision and end their reset inside the
assertion's window.

The other assertions that look back over clock edges were read for the same
cause, a condition sampled before a core reset and judged after it, in the
RTL of stepping B and ``sdd6``; no proof of this was run. A core reset holds
``core_rst_n`` low over two ``clk`` edges at least, so the first edge that
samples it high again still samples reset values. ``a_write_after_decision``,
``readout_in_order``, ``read_hold_stable`` and ``rpt_data_held`` look back
one edge from a condition on a register that the reset clears
(``timing_write``, ``take``, the acknowledge, ``rpt_valid``), which is false
at that first edge, so both of their samples follow the release; the read
data that ``read_hold_stable`` holds has no reset and needs none there.
``readout_whole_pass`` looks back one edge for ``take``, which is false on
reset values. ``a_write_spacing``
and ``a_four_writes`` look back at most 15 edges from a timing write or from
``done``, which come only from a decision that began after the release, so
they see only that decision's writes. ``acc_hold_stable`` and
``cfg_hold_stable`` are clocked by ``hclk`` and disabled by ``hresetn``, and
the registers they read are not cleared by the core reset. The patches of
``sdd6`` add no assertion.

``make reset-sweep-case`` is the bad input: a copy of the RTL in which a core
reset no longer sets ``CORE_RESET`` fails the core sweep on the ``STATUS``
read after ``CORE_READY`` low, and a copy of the bench whose model is never
told of a dropped set fails the ``framing`` run.

The bench now calls the model's dropped-set entry for every set that it
drops, so a symbol whose set 125 is dropped ends lost at that set, and the
``framing`` run checks ``SYMBOLS``, ``DROPS`` and ``STATUS`` between that
set and the next ``smp_sym``. The sign-off bench keeps its runs and figures.

Crossings of the speed grade
----------------------------

The speed grade ``sdd6_84`` is ``sdd6``'s RTL tree with ``clk`` at 84 MHz
(11.9 ns). We run every crossing bench of ``sdd6`` again on that tree at the
grade's period, as the level ``sdd6_84``. The race benches take the period as
``+clk_period_ns`` and run at 12.82 ns without it, and the testbench takes it
as ``+period_ns``. ``make race-cases`` runs these 14 runs of the grade:

- ``e1-sdd6_84-48``, ``e1-sdd6_84-24``, ``e1-sdd6_84-48-edges`` and
  ``e1-sdd6_84-24-edges``
- ``events-sdd6_84-48``, ``events-sdd6_84-24`` and ``events-sdd6_84-19``
- ``config-sdd6_84-48``, ``config-sdd6_84-24``, ``config-sdd6_84-48-edges``
  and ``config-sdd6_84-24-edges``
- ``eventreset-sdd6_84-48``, ``eventreset-sdd6_84-24`` and
  ``eventreset-sdd6_84-19``

``make reset-sweeps`` runs the grade's core and fabric sweeps (logs
``sdd6_84_core.log`` and ``sdd6_84_fabric.log``). Each run must print its
bench's closing line and no failure, as at 78 MHz, and a failed run fails
its target.

Every one of these runs depends on the core period:

- The access and configuration cases drive the top ``sdd``. Their ``clk``
  phase is swept over one ``clk`` period in 0.25 ns steps, so the grade has
  fewer cases. The core's request and enable synchronizers and the core reset
  synchronizer sample on ``clk``, and the access margin is 2 T(clk) less the
  window.
- The event and event reset cases drive ``sdd_ahb`` alone, but ``sdd_ahb``
  holds the core side of every crossing on ``clk`` (the access and
  configuration request synchronizers, the enable synchronizer, the event
  toggles and the event link). Their bursts, event edges and reset releases
  are counted in ``clk`` cycles, and the event reset case's gaps run to
  8 T(clk) + 12 T(hclk).
- The sweeps place their resets at ``clk`` cycles of a symbol's traffic and
  hold the long core reset for 400 ``clk`` cycles, while ``hclk`` keeps its
  own period, so a reset meets the crossings at other phases.

Only the reset lengths stay the same, because 3 T(hclk) exceeds 3 T(clk) at
every rate and the ``edges`` runs use 2 T(hclk). The figures below come from
a development run of ``make race-cases`` and ``make reset-sweeps`` on
the RTL, benches and patches of commit ec31945, with the grade's runs added
to the make files as commit b3cb12d has them. It has no run number, and the
release run repeats them. The runs at 78 MHz in it repeated the figures of section Crossing
races.

.. list-table::
   :header-rows: 1

   * - case
     - ``hclk``
     - ``sdd6`` at 78 MHz
     - ``sdd6_84`` at 84 MHz
   * - access (``e1``)
     - 48 MHz
     - 71,136 cases, 0 failed, margin 25.364 ns
     - 65,664 cases, 0 failed, margin 23.510 ns
   * - access (``e1``)
     - 24 MHz
     - 79,768, 0 failed, 25.408 ns
     - 73,632, 0 failed, 23.438 ns
   * - access, 2 T(hclk) reset
     - 48 MHz
     - 71,136, 0 failed, 4.474 ns
     - 65,664, 0 failed, 2.642 ns
   * - access, 2 T(hclk) reset
     - 24 MHz
     - 79,768, 0 failed, -16.372 ns
     - 73,632, 0 failed, -18.162 ns
   * - events
     - 48, 24, 19.5 MHz
     - 588, 1,169 and 1,442 bursts, 0 missed
     - 588, 1,169 and 1,442 bursts, 0 missed
   * - configuration, 3 T(hclk) and 2 T(hclk) resets
     - 48 MHz
     - 21,684 cases each, 0 failed
     - 20,016 cases each, 0 failed
   * - configuration, 3 T(hclk) and 2 T(hclk) resets
     - 24 MHz
     - 43,368 each, 0 failed
     - 40,032 each, 0 failed
   * - event reset
     - 48 MHz
     - 169,024 cases, 0 failed, 110,677 excused
     - 168,960 cases, 0 failed, 110,694 excused
   * - event reset
     - 24 MHz
     - 315,680, 0 failed, 201,200 excused
     - 306,210, 0 failed, 195,222 excused
   * - event reset
     - 19.5 MHz
     - 383,840, 0 failed, 244,059 excused
     - 373,680, 0 failed, 240,432 excused
   * - core reset sweep
     - 48 MHz
     - 114 points, 0 failed
     - 114 points, 0 failed
   * - fabric reset sweep
     - 48 MHz
     - 114 points, 0 failed
     - 114 points, 0 failed

The smallest access margin fell by 1.8 to 2.0 ns, close to the 1.84 ns that
2 T(clk) loses. With the 2 T(hclk) reset at 24 MHz it is negative, and the
grade fails no case for the same reason as ``sdd6``. With the link settled an
event set its bit 4 ``hclk`` cycles after the core's edge at every rate, and
an event just after a core reset took 4 to 10 cycles at 48 MHz and 4 to 8 at
24 and 19.5 MHz, as at 78 MHz. From the release of a core reset to the bit
of an event at the first ``clk`` edge after it the grade took at most
202.840 ns at 48 MHz, 327.862 ns at 24 MHz and 395.130 ns at 19.5 MHz
(205.390, 330.430 and 397.630 ns at 78 MHz). In the sweeps every SRAM 9
access cut by a core reset (16 reads and 16 writes) was answered ERROR and
not performed, and of the 16 writes cut by a fabric reset 10 were made and
6 not, as in ``sdd6``.

The handshake property check (section Handshake property check) lets each
clock give at most four edges of the other from one of its edges up to the
next, counting one that falls with the first edge, and sets no lower limit.
At 48 MHz of ``hclk`` and 84 MHz of ``clk`` (a ratio of 0.57) a ``clk``
period holds at most one ``hclk`` edge and an ``hclk`` period at most two
``clk`` edges, so the model admits that pair at every phase. The proofs of
``make handshake-proofs`` run on ``sdd6``'s ``sdd_ahb``, which the grade
shares, and so cover the grade at 48 MHz, and at 24 MHz too (0.29, at most
four ``clk`` edges in an ``hclk`` period). They do not cover it at 19.5 MHz.
The ratio there is 0.23, below a quarter, and an ``hclk`` period of
51.28 ns can hold five ``clk`` edges. At 84 MHz the band of the proofs, and
of the specification's bound of 33 ``hclk`` edges for an event, ends at
21 MHz of ``hclk``. ``make handshake-proofs-grade`` therefore runs the
fixed suite again with up to five ``clk`` edges in an ``hclk`` period, which
covers 19.5 MHz at 84 MHz (0.23, above a fifth), and ``make signoff`` runs
it. In a development run of that target on commit 6b3b196 it ended 27 of 27
entries as expected, with P3 proved at 33 edges in 130 s, its counterexample
at 32 edges found (102 steps) and the spurious-event property proved. The
bad-input suites run at the quarter only.

Seven-lane runs
---------------

No part is built at ``LANES`` = 7, but the specification allows it, so the
bench and the model run there. ``make lanes7-design`` copies the
derivative's tree, sets ``LANES`` to 7 in the copy's top (failing when the
derivative's line is not found) and writes a design file with the bench
defines ``SDD_LANES=7`` and ``SDD_STEPPING_B``; ``ID`` reads 0x5DD00207. The
runs are outside the sign-off and CI, and there is no synthesis, layout or
gate-level simulation at seven lanes. The model needed no change. The bench
takes the seven-lane spacing of 251 cycles (310 kS/s), writes a weight of
63 into the bytes of electrodes 96 and 97, whose sample is 0, so that a
sample reaching them would move the metrics, and fails a sustained workload
at a spacing closer than the rate's when ``pass_cycles`` exceeds that
spacing. At six and eight lanes no run changes.

``make lanes7-bench`` runs all twelve runs, and all pass. The workload gives
``set_spacing`` 251, ``sustained_sets`` 505, ``dropped_sets`` 0,
``pass_cycles`` 238 and ``decision_cycles`` 26; every last set reads
``PERF_SET`` 260 and a lone set 237 (13 + 16 x 14). At other spacings:

.. list-table::
   :header-rows: 1

   * - spacing
     - ``pass_cycles``
     - run
   * - 251
     - 238
     - passes
   * - 245
     - 244
     - passes, the closest spacing
   * - 244
     - 245
     - fails on ``pass_cycles`` against the spacing
   * - 224
     - 349
     - fails, the held delay never made up, no set dropped

``make lanes7-rate`` passes the workload at 245 cycles and requires it to
fail at 244 on ``pass_cycles`` alone. ``make lanes7-beyond-case`` gives
electrodes 96 and 97 the samples of electrodes 0 and 1 in a copy of the
ingress, and requires the ``edges`` run to fail on the first report. A copy
without the weight unit's branch for electrodes beyond 95 passed every run:
that branch cannot change a result while those electrodes read 0, and no
proof of it was run. ``make lanes7-reset-sweeps`` runs both sweeps at seven
lanes, 114 points each, and both pass with the derivative's assertion fix.
The model's self-check (``make model-check``) is written for the eight-lane
map and is run at eight lanes only.

Weight run
----------

A weight run collects the decided words of the overwrite pass that started
it. The top-level testbench never lets a later overwrite pass reach the weight
and position unit while a run is in its pass state, so a bench of its own
(``tests/weight_run_tb.sv``) drives that case at the top. It writes weights,
timing word, sums and factors by the formulas, enables the decoder, decides
symbols A and B at the interface's spacing, keeps set 0 of symbol C and then
starts symbol D, whose sets follow to set 125. Symbol E's set 0 then runs D's
weight run. The cases differ in when D's ``smp_sym`` comes:

.. list-table::
   :header-rows: 1

   * - case
     - D's ``smp_sym``
   * - 1, 5
     - 7 and 9 cycles after C's set 0, right after it is kept
   * - 2
     - 153 cycles after C's set 0, during C's pass
   * - 3
     - 30 cycles after C's set 0, which comes 30 cycles after B's set 125
       and waits for B's decision
   * - 4 (control)
     - at the spacing of the level (260 or 278 cycles) after C's set 0

Each case starts from a core reset and compares every field of the four
reports of A, B and D with the reference model, and every SRAM 9 word that
the runs write (weights, sums and factors) after B's and after D's run,
read over AHB. It also checks ``SYMBOLS`` and ``DROPS``. The model decides a
symbol as soon as its set 125 is handed over, so it cannot see a lost end
that the core takes before the decision ends. The bench counts such an end
before the decided symbol's own, as the specification's section Reports
defines the sequence number, by bounding the decision from below by its set
125's pass and from above by ``irq`` with ``SYMBOL_DONE`` enabled, and it
fails when a lost end falls between the two. That adds 1 to B's number in
case 3.

``make weight-run-case`` runs the bench on stepping B's patched RTL and on
``sdd6``'s at 12.82 and 11.9 ns, and ``make weight-run-erratum`` on stepping
A's RTL, where it must fail first on a centroid of case 1 while case 4
passes. CI and ``make signoff`` run both. In the development runs of commit
2afa112 (about 4 s a run):

.. list-table::
   :header-rows: 1

   * - RTL
     - cases 1, 2, 3, 5
     - case 4
     - SRAM 9 words read
   * - stepping B (change 4)
     - pass
     - pass
     - 226
   * - ``sdd6`` at 12.82 and 11.9 ns (``rtl_weight_run``)
     - pass
     - pass
     - 290
   * - stepping A
     - fail, 127, 127, 134 and 127 misses (B's centroids, 105 to 112
       SRAM 9 words, D's reports); first ``symbol B pen 0 centroid row 0,
       expected 127``
     - pass
     - 226

Copies of both trees without the mend failed cases 1, 2, 3 and 5 and passed
case 4, at eight and at six lanes. The bench runs one scene (the workload's
four pens, noise 3, seed 1) at one point of each range, and on the faulty
RTL the wrong weights of that scene all come out 0, so its misses read
centroid 0 rather than a wrong position. It reads SRAM 9 only after each
run, holds ``rpt_ready`` high and checks no ``STATUS`` bit, since it uses
``SYMBOL_DONE`` only through ``irq`` to bound the decisions.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - bad input it was seen to fail on
   * - model self-check, 400 hand-derived values
     - ``model-check``
     - two flipped expected values
   * - scan shift through all 16 chains
     - ``scan-sim``
     - a netlist copy with one flop bypassed (``scan-sim-cases``)
   * - no control output unknown after reset, RTL and netlist
     - ``reset-x-sim``
     - a netlist copy with one reset removed (``reset-x-sim-cases``)
   * - placed netlist equal to the RTL
     - ``equiv-place``
     - a copy with one gate of the host interface flipped
       (``equiv-cases``)
   * - constraints complete in both modes, none unmatched
     - ``check-constraints``
     - an SDC naming a missing port (``test-constraints``)
   * - floorplan and scan targets
     - ``check-floorplan``
     - a pin moved to the north edge (``test-checks``)
   * - spare reach and share
     - ``check-spares``
     - every other spare group removed (``test-checks``)
   * - surviving mutants equal to their unit
     - ``mutant-proofs``
     - a mutant that the testbench catches (``mutant-proof-cases``)
   * - table of survivors against a run of the mutants check
     - ``mutant-table-check MUTANTS_CSV=...``
     - the survivors of run ``bm3``, with older line numbers
   * - no answer slip of the host interface after the resets
     - ``slip-probe``
     - the host side's handshake wait removed (``slip-probe-case``)
   * - the six-lane workload's ``dropped_sets`` and ``pass_cycles`` goals
     - ``workload`` run of ``sdd6``
     - 260-cycle spacing for ``pass_cycles``, 250 for both
       (``sdd6-spacing-case``)
   * - a weight run takes its own pass's readout only
     - ``weight-run-case``
     - stepping A's RTL (``weight-run-erratum``)

Known misses and weaknesses
---------------------------

- Two probe runs, ``+test=tracking +strict`` and ``+test=crosstalk +strict``
  (``make bench-probes``), fail with 11 and 2 failed checks at commit
  95ef3a2 (the target prints 12 and 3, since its count includes the bench's
  closing ``BENCH FAIL`` line). They hold the
  decoder to what a user would expect where the specified method itself falls
  short, as the specification's section Limits of the method describes. The
  model shares the method, so the regular runs cannot see these cases.
- Mutant 30 (``sdd_report``) is neither proved nor killed: the equivalence
  check of its unit and the property check both end with no answer.
  ``make mutant-proofs`` fails on it and on mutant 29 (``sdd_ahb``), which
  only the property check proves, under the reset and answer rules.
- The property check found the host interface answering each access with the
  answer of the access before, when the core answers a read with an error or
  a cycle after taking the access, which the core never does. The slip probe
  found no slip at the specified periods, but the unmutated interface is not
  proved free of it.
- A flipped gate in the decision unit ends the equivalence check with no
  answer instead of a counterexample. The target still fails on it, because
  only a proof passes, but the bad-input case uses the host interface.
- The equivalence proofs hold ``scan_en`` low and leave clock-domain crossings
  and glitches unchecked; the scan chains are checked by the shift
  simulation alone, which has no capture cycle.
- The reset check misses a flop without reset whose input settles while the
  clock runs during reset.
- ``LANES`` = 7 runs only outside the sign-off and CI, on the RTL, with no
  synthesis, layout or gate-level run.
- The base's ``workload`` run starts its sets 262 cycles apart, not 260,
  because each set waits 260 cycles from the first beat before it and the
  pin driver starts it two cycles later. It is kept so that the base's runs
  stay as they were. The six-lane workload's code, run at eight lanes at
  exactly 260 cycles in a scratch copy of commit 7d74ad2, gave the same
  last-set figure (228) and decision figure (26), with no pass held.
- After the first core reset of the ``derivative`` run the SRAM 9 write met
  the first ready cycle (release 14 fabric cycles into the stream), and
  after the second it came later. The sweep of the ``resets`` run
  covers the release at every step.
- The bench found two faults of the RTL, both fixed since. ``fifo`` lost
  ``REPORT_DROPPED`` in 3 of its 14 phase steps, because four drops in a row
  flipped the event toggle back before the host side sampled it (each toggle
  level now lasts at least three core cycles). ``config`` saw a disable
  written behind a waiting ``THRESHOLD`` update never taken while the sample
  bus stood still (the shadow ``ENABLE`` now reaches the core through a
  synchronizer of its own). Both runs pass on the fixed RTL.
- The fabric reset sweep cannot tell an enable taken just before the reset
  from one lost with it, nor a ``THRESHOLD`` update cut at the symbol end
  from one that was taken, because the reports are the same either way.
- Stepping A's core sweep fails on the decision unit's assertion
  ``a_done_in_budget`` (finding X2), which its RTL keeps; ``make
  reset-sweep-misses`` runs it as a listed miss.
- Only points 7 and 8 of the core sweep cut a decision and end their reset
  inside the assertion's window; the testbench is held to its locked copy,
  so no denser sweep was added.
- The assertions other than ``a_done_in_budget`` that look back over clock
  edges were checked for a condition sampled before a core reset by reading
  the RTL, not by a proof.
- The event case misses events on steppings A and B at 24 and 19.5 MHz of
  ``hclk`` (finding X1), and ``make race-misses`` runs those runs as listed
  misses.
- The handshake proofs that ``make handshake-proofs`` runs do not cover
  ``sdd6_84`` at 19.5 MHz of ``hclk``, a ratio of 0.23, below their quarter.
  ``make handshake-proofs-grade`` covers it with the fixed suite alone, and
  no bad-input suite runs at that band (section Crossings of the speed
  grade).
- A core reset that tears a word inside a byte lane cannot show in the RTL
  simulation, because the memory model writes whole byte lanes.
- The weight run's bench runs one scene at one point of each timing range,
  and the reference model cannot order a lost end inside a decided symbol's
  end, so the bench bounds that order itself (section Weight run). Stepping
  A fails the bench, as its erratum says, and ``make weight-run-erratum``
  runs it as a listed miss.

