Eirene-SDD design review
========================

The plan was reviewed before any design work by readers who had no part in
it and who saw only the requirements and the plan. Each worked concrete cases
through it and reported faults with a failing case. The plan was fixed, and
the fixes are part of the specification. A second reading of the plan later
added six cases (S1 to S6), and the plan of the six-lane derivative ``sdd6``
four more (D1 to D4). A reading of release 2.0 added E1, and our check of the
host interface's other crossings and the reset sweeps that E1 called for
found X1 to X5. A reading of release 2.1 as it landed added F1 and F2, and
the section of the specification that F2's fix rests on was read, before any
RTL of it, by a reader who had no part in it and saw only the requirements
and that section, who worked cases through it by hand and reported H1 to H8.
A reading of release 2.2 as it landed added G1 to G3, and the plan of the
speed grade ``sdd6_84`` was read by one reader who had no part in it, with
the requirements and the grade's limits, who reported J1 to J3.
The table keeps each finding with the test or run that covers it. The section Status says which of them exist and pass in
the current tree.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The symbol end took 29 cycles: the combining stages were undercounted
       and four slip words queued on SRAM 9's single write port.
     - serious
     - Five combining cycles counted. Each pen's timing is written by byte
       mask in the cycle after its decision, and port 0 belongs to the
       decision unit during the symbol end. Budget 26 of 28 cycles.
     - Workload run (``decision_cycles``), and the RTL assertion that no host
       write reaches SRAM 9 port 0 during the symbol end.
   * - R2
     - Weights of the first electrode of each lane were read between passes,
       where the capture flops are clock-gated.
     - serious
     - The weight run takes each decided word in its own slot of the
       overwrite pass, which waits for the last timing write.
     - Bench case with a pen strongest on the first electrode of each lane,
       weights and centroids compared with the model.
   * - R3
     - A pen one sample early was cancelled with R = -2 instead of 62,
       leaving a phantom pen.
     - serious
     - R is 126 at d = 0, 62 at d = 1 or 125, -2 otherwise.
     - Bench cases with two pens one sample apart in each direction, 20 dB
       apart.
   * - R4
     - A transfer in the first two cycles after ``hresetn`` rose met logic
       still in reset.
     - serious
     - ``hresetn`` is released in step with ``hclk`` and used directly.
     - Bench access in the first cycle after each reset ends.
   * - R5
     - A reset of one domain tore crossing data in flight.
     - serious
     - Only request, acknowledge and synchronizers are reset; held data is
       not.
     - Bench resets of each domain during a host SRAM 9 write, a read and a
       configuration transfer.
   * - R6
     - A lone core reset left the core on default configuration.
     - serious
     - The host side raises a configuration request when the core leaves
       reset.
     - Bench core reset alone in mid-traffic, decoding checked afterwards.
   * - R7
     - The spare lattice broke the 3% ceiling and reached 60.02 um.
     - serious
     - Rows only where logic goes, a 96 x 84 um lattice over each row region.
     - The spare check at every placement, seen to fail on a thinned map.
   * - R8
     - Top-row lane SRAMs had no rows near ``dout1``.
     - serious
     - A 150 um logic band between each wing's rows, row A mirrored.
     - Placed timing of the ``dout1`` capture paths and the electrical check.
   * - R9
     - Utilization left out taps.
     - moderate
     - Taps counted; outline fixed from measured area.
     - The utilization check on each placed database.
   * - R10
     - ``dont_touch`` spare flops stop the tree builder.
     - moderate
     - Spare gates ``dont_touch``, spare flops free, on ungated leaves, in
       chains.
     - The spare check after the clock tree.
   * - R11
     - Configuration writes stalled or were lost while a request was pending.
     - moderate
     - Shadow, hold copy, request repeated while the shadow differs, taken at
       once while idle.
     - Bench back-to-back configuration writes while idle and in mid-symbol.
   * - R12
     - Shift mode times the crossings between the two clock trees.
     - moderate
     - Hold is repaired in shift mode too.
     - Sign-off hold slack in mode shift at the fast corner.
   * - R13
     - Broken sets at set and symbol boundaries were mishandled.
     - moderate
     - Contiguous beats, commit one cycle after beat 6, arrival counter,
       first kept set overwrites, lost last set flagged.
     - Bench cases with 5 and 7 beats, a dropped first set and a dropped last
       set.
   * - R14
     - The lane forwarded the sum in the overwrite pass.
     - moderate
     - The lane output register takes the captured word in the overwrite
       pass.
     - Bench comparison of weights and centroids over at least two symbols.
   * - R15
     - Nothing was defined after reset: SRAMs are not reset.
     - serious
     - Sets discarded until ``smp_sym``, host writes weights, timing and
       factors before enable, the weight run skips the first symbol.
     - Four-state simulation, and gate simulation from random starts.
   * - R16
     - The cancellation factor divided by the sum of weights, not of their
       squares.
     - serious
     - ``K_ab = X_ab / X_aa``; zero for a pen with no weight.
     - Bench case with two pens on the same electrodes, every factor compared
       with the model through SRAM 9.
   * - R17
     - Code timing could only slip later.
     - moderate
     - An early slip from the decided pair's metrics.
     - Bench cases with pens drifting early and late.
   * - R18
     - A fixed weight shift gave a weak pen zero weights.
     - moderate
     - ``w = min(63, |C| >> s_a)`` with the shift from the pen's previous
       peak.
     - Bench case with a weak pen 30 dB below the strongest.
   * - R19
     - Host and core on one SRAM 9 word in one cycle.
     - moderate
     - Such a host read is held one cycle; weights and timing are written
       only while disabled.
     - RTL assertion, and bench host reads of the timing word during the
       symbol end.
   * - R20
     - The bench figures measured the wrong events.
     - moderate
     - ``set_cycles`` to the end of the pass or last decision;
       ``decision_cycles`` to the last timing write, made for every pen.
     - The workload run's two FIGURE lines against the locked goals.
   * - R21
     - A full FIFO, an empty pen and tied metrics had no defined outcome.
     - moderate
     - Drop, count and flag; empty pen factors and centroids are 0; ties go
       to the lowest index.
     - Bench cases with ``rpt_ready`` held low past 16 reports, one pen, and
       two equal pens.
   * - S1
     - An absent pen's timing drifted on noise, so the pen was lost when it
       returned, and could lock onto another pen.
     - serious
     - A pen slips only when present; otherwise its timing is written back
       unchanged.
     - Bench case with a pen lifted for several symbols and returning at its
       original timing.
   * - S2
     - Power-of-two weight scaling halved a pen's metric as its peak crossed
       2,048, breaking presence and the strongest-first order.
     - serious
     - Each pen keeps the shift of the weights in use, and presence and order
       compare ``M x 2^ws``; the host gives the shift of its own weights in
       ``WSHIFT``.
     - Bench case with a pen whose peak crosses 2,047 to 2,048 against a
       steady pen.
   * - S3
     - The host writes weights and timings and enables, but never writes
       the sum and factor words, or changes the weights after a disable.
       The core cancels with whatever factors SRAM 9 holds, so the first
       reports can carry wrong symbols and slips.
     - serious
     - Kept as a duty of the host, stated as a rule in the interface
       document: sums and factors are written with every set of weights, by
       the specification's formulas. The core loads the factors as they
       stand until its first weight run replaces them.
     - Run ``config``: enable with SRAM 9's power-up contents, then with the
       rule from the first symbol, then new weights after a disable without
       and with their sums and factors, each compared with the model.
   * - S4
     - The host could not tell when a disable was taken: the core waited for
       the symbol end, and a symbol that stopped in mid-course held the
       disable for ever, also behind a waiting threshold update.
     - serious
     - A disable is taken as soon as no pass, decision, weight run or
       enable load is under way. ``CONFIG_PENDING`` reads 0 once it is
       taken, and until then a write to SRAM 9 words 0 to W + 19 gets
       ERROR.
     - Run ``config``: disables with a pass running, with the sample bus
       stopped, after a symbol end, during a weight run and behind a waiting
       threshold update, a timing byte refused and then written and kept.
   * - S5
     - A fabric reset while a configuration request is pending could change
       the hold copy while the core can still take it.
     - moderate
     - Already safe: the hold copy cannot load during ``hresetn``, and the
       core's synchronized request falls within three core cycles of it,
       because each reset lasts at least three cycles of both clocks. No
       change.
     - Run ``config``: 20 fabric resets stepped through an enable's way to
       the core, each followed by an enable in the first ``hclk`` cycle
       after the reset; the core took the old or the new configuration
       whole every time.
   * - S6
     - A core reset during a slip write to SRAM 9 can tear the timing word,
       and the core then restarted by itself with ``ENABLE`` still set.
     - serious
     - A core reset clears ``CTRL.ENABLE`` on the host side and sets the
       sticky ``STATUS.CORE_RESET``, so the host rewrites SRAM 9 before it
       enables again.
     - Run ``resets``: 18 core resets stepped back from the last timing
       write of a symbol end with slips, an access in the first cycle after
       each reset, ``CORE_RESET`` and ``irq`` checked, decoding after the
       host's rewrite.
   * - D1
     - At six lanes the rate figures could pass while 280 kS/s fails. A store
       half is needed again only by the set after next, so a pass 6 cycles
       slow each set builds a backlog that first drops a set after about 48
       symbols, and a three-symbol run without a drop passes. A held first
       pass that never runs drops nothing either.
     - serious
     - Every set's own pass ends within 278 cycles of its first beat, a
       symbol's last set excluded (``pass_cycles`` from ``PERF_SET``), which
       keeps the backlog at zero for any length of run, and every symbol's
       reports of the sustained run are compared with the model.
     - Run ``workload`` of ``sdd6``: 505 sets at 278-cycle spacing against
       the goals of ``set_spacing``, ``sustained_sets``, ``dropped_sets`` and
       ``pass_cycles``, reports and SRAM 9 against the model. Bad inputs
       (``sdd6-spacing-case``): at 260 cycles the run fails on
       ``pass_cycles``, at 250 on ``dropped_sets`` as well.
   * - D2
     - The held first pass is new at six lanes. ``sdd`` ends its symbol end
       before the next set's pass is due, but in ``sdd6`` the next
       symbol's first pass waits for the last timing write in every symbol,
       and a reset that meets the hold had no defined outcome.
     - serious
     - The specification defines the hold (the pass starts two cycles after
       the last timing write) and what a core reset and a fabric reset do
       while a pass is held. A fault found there is fixed by a patch of the
       derivative alone.
     - Run ``derivative`` of ``sdd6``: first sets 152 and 279 cycles after a
       last set, a fabric reset with a waiting SRAM 9 write while a pass is
       held and an access in the first cycle after it, two core resets while
       a pass is held with an SRAM 9 write in the first ready cycle. Run
       ``resets`` at six lanes: each reset alone in mid-traffic.
   * - D3
     - The SRAM 9 map grows at six lanes. With ``W = 8 x EPL`` the weights
       take 128 words, the timing word, sums and factors move up by 32, and
       host code written for eight lanes would overwrite live words.
     - moderate
     - The interface gives the map for each ``LANES``, which firmware
       selects by the lane count in ``ID``.
     - Run ``derivative`` of ``sdd6``: every area of SRAM 9 written and read
       at ``W`` = 128, refused writes to the protected words while enabled,
       and every report decoded with the moved map against the model.
   * - D4
     - The derivative's RTL recipe named three patches where the respin had
       two, and gave no place for a fix needed only at six lanes that keeps
       steppings A and B byte for byte.
     - moderate
     - Stepping B's patches of changes 1 to 3 are named (the third is the
       version in ``ID``), and a fix of the derivative alone is a patch of
       its own, applied after them to the same copy of the RTL, with its
       own equivalence run.
     - The equivalence of ``sdd6``'s final netlist with its patched RTL at
       ``LANES`` = 6 (``make sdd6-equiv-place`` and the sign-off command's
       comparison with the RTL), the bench's ``ID`` check of 0x5DD00206 in
       every run of ``sdd6``, and the release run's byte comparison of
       steppings A and B with release 1.2.
   * - E1
     - An SRAM 9 write that waits for the core when ``rst_n`` falls is
       refused by the host and performed by the core when the reset is short
       and the fabric clock slow. The host drops the request at most
       3 T(hclk) plus a first stage's resolution window w after the fall, and
       the core first samples it L + 2 T(clk) after it. A reset of three full
       ``hclk`` periods leaves 2 T(clk) - w at any ratio (25.4 ns measured at
       48 and 24 MHz), but one that spans only three edges, just over
       2 T(hclk), fails below 39 MHz: at 24 MHz with 2 T(hclk) A and B
       performed 13,070 of 79,768 refused accesses. The finding's own
       arithmetic, 4 T(hclk) for the host's drop, counts the late first stage
       one period too late, and the plan's three cycles did not say whether
       they are counted in time or in edges.
     - serious
     - The core takes no request raised before its reset ended: in
       ``sdd6`` a core reset leaves the access handshake answered with
       ERROR until the request is seen low (patch ``rtl_access_reset``). A
       and B keep the reliance, listed with its bound and workarounds among
       the errata of the integration notes.
     - ``make race-cases``: the access case at 48 and 24 MHz, with resets of
       3 T(hclk) and 2 T(hclk), on A, B and ``sdd6`` (``sdd6`` fails none);
       ``make race-errata``: A and B at 24 MHz with 2 T(hclk), which must
       fail; ``make handshake-proofs`` (P1 proved on ``sdd6`` with both
       resets free), ``handshake-proof-cases`` (A and B fail it) and
       ``handshake-proof-ratios`` (the limit between 39 and 36.7 MHz).
   * - X1
     - An event toggle that flips and flips back three core cycles later
       (four reports in a row that find the FIFO full) can fall between two
       ``hclk`` samples once T(hclk) is longer than 3 T(clk), below 26 MHz,
       and its ``STATUS`` bit is then never set.
     - moderate
     - In ``sdd6`` a toggle flips again only after the host side's copy,
       synchronized back, shows its last flip arrived (patch
       ``rtl_event_ack``). Listed for A and B among the errata.
     - ``make race-cases``: the event case on ``sdd6`` at 48, 24 and 19.5
       MHz and on A and B at 48 MHz (none missed); ``make race-errata``:
       A and B at 24 and 19.5 MHz, which must miss events; the property
       check's event property.
   * - X2
     - The decision unit's assertion ``a_done_in_budget`` looks back 17
       cycles for a start, and fired after a legal minimum core reset that
       cut a decision, at two points of the core reset sweep at every lane
       count. The decision unit itself behaves as specified there.
     - minor (simulation only)
     - In stepping B and ``sdd6`` the assertion also wants the core out of
       reset at every other edge of the window (patch
       ``rtl_decide_assertion``). Stepping A keeps the assertion as an
       erratum. No synthesized netlist contains it.
     - ``make reset-sweeps`` (the core sweeps pass plainly on B, ``sdd6``
       and ``sdd6_84`` and on A only as this erratum), ``make
       core-sweep-b-case`` (B's RTL without the patch fails the core sweep
       at points 7 and 8 on this assertion alone), ``make
       decide-assertion-case`` (the reworded assertion fires when ``done``
       never comes).
   * - X3
     - After a fabric reset the host side's acknowledge and ready
       synchronizers restart at 00 and "ready" and are trusted before they
       have sampled the core. The next access can take the acknowledge of
       one that the reset cut, and the core never performs it; and with a
       fabric reset that ends around the end of a core reset, an access can
       be answered ERROR and performed.
     - serious
     - In ``sdd6`` the host raises no access or configuration request until
       four ``hclk`` edges after a fabric reset (patch ``rtl_fabric_arm``).
       Listed for A and B among the errata.
     - ``make handshake-proofs``: P1, P1-full with its exception and the
       own-answer property proved on ``sdd6`` with both resets free, which
       failed before the patch.
   * - X4
     - A configuration hold copy loaded while the host side still reads
       "ready" during a core reset that spans only three edges can be
       requested after that reset ended, so the core takes it, possibly with
       ``ENABLE`` at 1. It has the bound of E1, below 39 MHz.
     - moderate
     - In ``sdd6`` the request rises only from a cycle that still sees the
       core ready, so a copy loaded during a core reset is dropped and loaded
       again (patch ``rtl_config_reset``). Listed for A and B among the
       errata; the workarounds of E1 avoid it.
     - ``make race-cases`` (configuration case ``config_race_tb``: none of
       43,368 cases fails on ``sdd6`` at 24 MHz with a reset of 2 T(hclk),
       nor on any level at 48 MHz), ``make race-errata`` (2,210 of 43,368
       fail on A and on B at 24 MHz with that reset), ``make
       race-bench-cases`` (``sdd6`` without the patch's term fails),
       ``make handshake-proofs`` (proved on ``sdd6`` with both resets free),
       ``make handshake-proof-cases`` (counterexample on A and B), ``make
       handshake-proof-ratios`` (proved at 39 MHz, counterexample at
       36.7 MHz).
   * - X5
     - In ``sdd6``'s event acknowledge, an event in the first ``clk`` edges
       after a core reset counts with the reset's own flip and is lost, and a
       flip cut by a core reset can reach the host afterwards and be taken as
       the acknowledge of the next flip.
     - minor
     - Fixed in ``sdd6`` by the event link (patch ``rtl_event_link``), as F2.
     - As F2.
   * - F1
     - Release 2.1's own sign-off fails: ``sdd6``'s timing model at ss gives
       ``hrdata[8]`` 36.4 ps less slack than full timing, where the check
       allows 25 ps, and the cause was not found.
     - moderate
     - See run ``r23``'s record.
     - The release run's views step of ``sdd6`` (``make sdd6-check-views``),
       and the record of the terms compared.
   * - F2
     - P3 fails on ``sdd6`` with both resets free: an event raised in the
       first ``clk`` edges after a core reset counts with the reset's own
       flip, and a flip cut by a core reset can be taken as the acknowledge
       of the next. Three fixes that only held the returned copy failed.
     - moderate
     - An event link, a handshake of its own, tells the core that the host
       side has seen its latest reset, and the core holds every event until
       the link is up and the last flip of its kind has arrived (patch
       ``rtl_event_link``, specification, section Clocks and resets).
     - ``make handshake-proofs`` (P3 proved with both resets free at 33
       ``hclk`` edges, a counterexample at 32, and no spurious bit), ``make
       handshake-proof-cases`` (release 2.1's ``sdd6`` fails P3), and the
       event reset race case (``make race-cases`` on ``sdd6`` and ``make
       race-errata`` on release 2.1's ``sdd6``, at 48, 24 and 19.5 MHz).
   * - H1
     - Two core resets close together: the text holds, but at ``hclk`` =
       ``clk``/4 with a reset just over three ``hclk`` edges the host side's
       copy reaches 0 in the last edge before the link can rise.
     - note
     - None needed.
     - P3 and the spurious-event property with both resets free (``make
       handshake-proofs``), and the event reset race case at 19.5 MHz.
   * - H2
     - The text did not say which stage the host side compares with its
       copy. Comparing the second stage, as deep as ``CORE_READY``, reports
       the toggles' reset after a core reset as an event.
     - moderate
     - The specification states the third stage against the copy, as the
       RTL has it.
     - The spurious-event property (``make handshake-proofs``, proved), with
       the copy without ``CORE_READY`` in the mask as its bad input (``make
       handshake-proof-cases``).
   * - H3
     - The four ``hclk`` edges after a fabric reset could be counted so that
       the fourth edge reports the refill of the host side's copy.
     - minor
     - The specification states that no arrival is reported at the first
       four edges after ``hresetn`` rises.
     - The spurious-event property with both resets free.
   * - H4
     - The text said both that events during a fabric reset are lost and
       that events taken while the link is down are reported.
     - minor
     - The specification states each outcome: the first three ``clk`` cycles
       of a fabric reset free, later events and held events reported.
     - The testbench's fabric reset checks, which accept either outcome only
       for events taken since the reset began, and the fabric reset sweeps.
   * - H5
     - The plan names only a fabric reset as the exception, but a core reset
       clears the held event and the toggle.
     - moderate
     - The specification names a core reset before the bit is set as a
       second exception, which follows from the plan's rule that a core
       reset clears the control side of every crossing.
     - P3, whose event is dropped by a reset of either side.
   * - H6
     - The text did not say whether an arrival or a host clear in the same
       cycle wins.
     - minor
     - The specification states that the bit stays set, as the interface
       document's table of requests that meet does.
     - P3 with the master free to clear in any cycle.
   * - H7
     - The reason given for the core's link synchronizer resetting to 1 was
       wrong, and a designer who reset it to 0 would bring X5 back.
     - minor
     - The specification gives the reason: only a 0 sampled after the reset
       may raise the acknowledge.
     - P3 with both resets free.
   * - H8
     - The bound was not stated.
     - minor
     - The specification and interface document state 33 ``hclk`` edges.
     - P3 proved at 33 and failing at 32 (``make handshake-proofs``).
   * - G1
     - The views' hook turns the layout tool's joint-input term off on the
       claim that the sign-off timer has no such term. If it had one on hold
       paths, the model would be 8.4 ps optimistic at ``haddr[0]`` against
       sign-off, beyond the check's 5 ps.
     - minor
     - None needed: the claim holds.
     - Run r25: the sign-off's own slacks on release 2.2's ``sdd6`` match
       full timing in the layout tool with the term off (every input path it
       reports within -1.25 to +0.80 ps at ss), while ``haddr[0]``'s hold
       falls 8.42 ps below them with it on.
   * - G2
     - ``sdd6``'s spare share read 2.742% in run r24 and 2.60% in run r22,
       with no cause given.
     - minor
     - Run r24's record had read the spare check on the placed design. Its
       final figure is 2.600% (2.800% with ties), and the record is
       corrected.
     - Run r25, and the spare check of the final database in each release
       run (``make sdd6-check-final``).
   * - G3
     - The README had grown to 28,600 characters, with two pictures and six
       release sections.
     - minor
     - The README keeps one picture and one table of targets with a column
       for each level, and the release history moved to a document of its
       own.
     - The README of release 3.0.
   * - J1
     - The plan's fallback register for a path that cannot close could have
       gone into a compare of the decision unit, whose decide-and-cancel
       steps reuse one datapath four times, so ``decision_cycles`` would
       become 30 (or 29 in the cancel product) against 28.
     - moderate
     - No register inside the loop. Its compares close by sizing, placement
       and skew, and at most two registers, at one cycle each, may go
       outside it.
     - Runs r26 and the release run: the grade closed with no RTL patch
       (first placement 35 ps short in the loop's product stages, +0.983 ns
       at sign-off), and the sign-off's goals hold ``decision_cycles``
       (26), ``pass_cycles`` (275) and ``set_spacing`` (278).
   * - J2
     - The half-cycle read's hot estimate worsens at 84 MHz, and the plan
       gave only the typical one.
     - moderate
     - The specification states both estimates, the grade lists the
       shortfall, and the integration notes give the clock-to-output that
       each grade needs.
     - The grade's SRAM margin report (``make sdd6_84-sram-margin``): 4.299 ns
       closes in run r26, 0.74 ns short of the hot view's 5.04 ns, listed as
       ``sram-hot-view``.
   * - J3
     - The reset input's bound of half a period and the crossings' bound of
       one period were written as 6.41 and 12.82 ns, so the grade would have
       kept the 78 MHz bounds.
     - minor
     - The constraints write both bounds from the core period, which the
       grade's constraints set to 11.9 ns before they read the shared ones.
     - The grade's sign-off, whose figure ``max_delays_ns`` reads 17.85 =
       5.95 + 11.9 (19.23 in ``sdd6``, run r26), and ``make
       release-compare`` in run r27, which held A, B and ``sdd6`` to their
       released netlists and final DEFs.

Status
------

Every bench case that the table names is in the testbench, and all eleven
runs pass on the RTL and, in the sign-off command's gate simulation, on the
synthesized and final netlists (whole sign-offs of runs ``r08`` and
``r09``). The workload
run prints ``decision_cycles`` 26 and ``set_cycles`` 228 (R1, R20). The
assertions of R1 and R19 are in the RTL and did not fire. The runs that need
a layout passed in runs ``r08`` and ``r09``: placed and routed timing of the ``dout1``
capture paths and the electrical check (R8), hold in mode shift at the fast
corner (R12), utilization (R9), and the spare check after the clock tree
(R7, R10). The four-state reset simulation passes on the RTL and the
synthesized netlist (R15). S3 to S6 were answered by the runs ``config`` and
``resets``: S4 and S6 failed on the RTL before their fixes, S3 and S5 passed
on it.

E1, X1 to X5, F2 and H1 to H8 are covered by the runs that their rows name,
which ``make signoff`` runs, except the listed misses: the runs of steppings A
and B that must fail (``make race-misses``, and ``make reset-sweep-misses``
on A). E1, X1, X3 and X4 stay in steppings A and B as errata, X2 in stepping
A alone, and X5 is fixed in
``sdd6`` only; A and B never had its link, and their event faults are X1 and
the clear merge. F1 is covered by the views step of the release run, as its
record states. G1 and G2 are covered by run r25, G3 by the README, and J1 to
J3 by run r26 and the release run of release 3.0.

The specified method still fails in three cases that comparison with the
model cannot show, listed in the specification's section Limits of the
method. The two probe runs that show them fail today and are kept as listed
misses.
