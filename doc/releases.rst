Eirene-SDD release history
==========================

Every release of Eirene-SDD is built from one tree: stepping A (``sdd``),
its metal-only respin stepping B (``sdd_respin``), from release 2.0 the
six-lane derivative ``sdd6``, and from release 3.0 its speed grade
``sdd6_84``. A release is a commit, and its whole sign-off
is a run of ``make signoff`` whose record is in ``runs/``. The figures below
are those of the run that each release names. The newest release comes
first.

Release 3.2
-----------

Release 3.2 is commit 3443e84. Its whole sign-off is run r29 at commit
d33c9e0 (``runs/r29_release.rst``, figures in ``runs/signoff.csv``), which
gave SIGNOFF PASS on all four levels, passed 40 of the 40 steps of our own checks, and every
synthesized netlist and final DEF equal to release 3.1's byte for byte. The
commits after d33c9e0 change only records and documents. What changed from
3.1:

- Stepping B's RTL carries the patch ``rtl_decide_assertion`` after its four
  changes, so that the decision unit's assertion ``a_done_in_budget`` no
  longer fails after a legal core reset that cuts a decision. The patch is
  the one ``sdd6`` has carried since release 2.1, now in ``eco/``. It
  changes no gate: stepping B's netlist, layout, spare map and XOR result
  are those of release 3.1.
- Stepping B's core reset sweep is judged plainly and passes; on its tree
  without the patch it fails at points 7 and 8 (``make core-sweep-b-case``,
  in CI and ``make signoff``). Stepping A keeps the assertion as its
  erratum.

Release 3.1
-----------

Release 3.1 is commit f91477b. Its whole sign-off is run r28 at commit
0656e14 (``runs/r28_release.rst``, figures in ``runs/signoff.csv``), which
gave SIGNOFF PASS on all four levels, stepping A equal to release 1.2 byte
for byte, and all 40 steps of our own checks. The commits after 0656e14
change only records and documents, and the release-compare step, which now
also checks the three changed levels against run r28's sums. What changed
from 3.0:

- The weight run takes the decided words of the overwrite pass that started
  it and of no later pass. A flag set by the collect of the last slot, and
  held while the sum schedule runs, gates the collect. Before it, a new
  ``smp_sym`` that followed a kept set within its pass, or within the
  decision that the set waited for, made the next pass restart the run, and
  the decided symbol's centroids, new weights, sums and factors came from
  the wrong words.
- Stepping B gets it as change 4, from 7 spares of stepping A's layout (8
  cells with the AND3 whose input moves), with no cell added, moved or
  resized. Its first gate list loaded the last-slot compare beyond the slew
  limit at sign-off while the ECO stage's own check passed it, so the list
  repeats the compare with a spare inverter.
- ``sdd6`` and ``sdd6_84`` get it as the derivative's patch
  ``rtl_weight_run`` and were laid out anew with unchanged settings: setup
  +0.545 and +0.773 ns, hold +0.095 and +0.090 ns at sign-off.
- Stepping A's RTL stays frozen, and the fault is its erratum. The weight
  run's bench, beside the top-level testbench, passes on stepping B, ``sdd6``
  and the grade and fails on stepping A, and CI and ``make signoff`` run it.
- The specification and the interface document state nine behaviours that a
  reader had to guess: framing of a first beat after a sixth beat, the
  sequence number's count, unused register bits, writes to read-only
  registers, inputs read only with ``smp_valid``, the weights of a last pass
  after few kept sets, the set cycles of a set 125 that ends its symbol
  lost, the order of the factors in a word, and the core edge that takes
  each event.

Release 3.0
-----------

Release 3.0 is commit 82d0a6a. Its whole sign-off is run r27
at commit 8359d47 (``runs/r27_release.rst``, figures in
``runs/signoff.csv``), which gave SIGNOFF PASS on all four levels, steppings
A and B equal to release 1.2 and ``sdd6`` equal to release 2.2 byte for byte,
and all 39 steps of our own checks. The commits after 8359d47 change only
records and documents. What changed from 2.2:

- The speed grade ``sdd6_84``: ``sdd6``'s patched RTL, outline, floorplan and
  spares, closed with the core clock at 11.9 ns (84 MHz), so that six lanes
  give 300 kS/s (302.3 kS/s at the bench's 278-cycle spacing). It needed no
  RTL patch, flow setting or ECO: the first placement missed by 35 ps in the
  decision unit's product stages, and the flow's own sizing and buffering
  closed it to +0.983 ns at sign-off (run r26), hold +0.088 ns. Its SRAM
  half-cycle read closes with a clock-to-output of up to 4.299 ns, 0.74 ns
  short of the kit's hot view scaled to the worst read (listed). The
  specification, the interface document and the integration notes describe
  it, and its hand-off views are built and checked by make.
- One set of functional constraints for both grades. The core period is a
  variable that the grade's constraints set before they read the shared
  ones, and the reset input's half-period bound and the crossings' one-period
  bound are written from it (finding J3).
- The crossing benches of ``sdd6`` run again with ``clk`` at 84 MHz on the
  grade's RTL, and the fixed proof suite runs again with up to five ``clk``
  edges in an ``hclk`` period, which the grade needs at 19.5 MHz
  (``make handshake-proofs-grade``).
- ``make release-compare`` holds ``sdd6``'s synthesized netlist and final DEF
  to a build of release 2.2.
- Findings of release 2.2: the sign-off timer was shown to time a gate's
  inputs that carry one signal one by one, as the views' hook assumes
  (G1, run r25); run r24's spare share of ``sdd6`` was the placed design's,
  and its final share is 2.600% (G2, run r25); the README is short again and
  this history has its own document (G3).

Release 2.2
-----------

Release 2.2 is commit edb2691. Its whole sign-off is run r24 at commit
6eb56a6 (``runs/r24_release.rst``, figures in ``runs/signoff.csv``), which
gave SIGNOFF PASS on all three levels, steppings A and B equal to release 1.2
byte for byte, and all 29 steps of our own checks. The commits after 6eb56a6
change only records and documents. It closes the two open items of release
2.1 in ``sdd6``, and steppings A and B are unchanged. What changed from 2.1:

- ``sdd6``'s sixth patch ``rtl_event_link`` (finding F2, which closes X5).
  The host side tells the core by an event link that it has seen the end of
  its last reset, and the core holds each event until the link is up and its
  last flip has come back. An event that the core raises while both resets
  are high now sets its ``STATUS`` bit within 33 ``hclk`` edges unless a
  fabric reset comes in between, whatever resets came before it. The
  property check proves this (P3) with both resets free and clock ratios
  from 1/4 to 4, and finds a counterexample at 32. Release 2.1's ``sdd6``
  fails it. A new race case with two core resets close together and an event
  after each fails none on ``sdd6`` at 48, 24 and 19.5 MHz and fails 24,128
  to 36,544 cases on release 2.1's RTL (24,128, 33,216 and 36,544 at 48, 24
  and 19.5 MHz). The specification and the interface document give the
  events' outcomes across each reset and the crossing's latency (4 ``hclk``
  cycles settled, before and after, and up to 10 after a reset at 48 MHz).
  The review of that section gave findings H1 to H8 (design review).
- ``sdd6``'s hand-off timing model (finding F1). Release 2.1's model was
  36.4 ps pessimistic on ``hrdata[8]`` because the model writer, at its
  default, times two inputs of one gate that carry the same signal as if
  they switched together, which sign-off's timer does not. The views are now
  written and checked with that term off in both sessions (a hook in
  ``tools/``), and the model passes the check at both corners (0.4 ps
  optimistic to 7.4 ps pessimistic at ss).
- ``sdd6``'s figures: setup +1.014 ns at ss (2.1: +0.801 ns) and hold
  +0.090 ns (+0.076 ns). The table of targets and results in the README
  gives the rest.
- The property suites run six checks side by side. ``make
  handshake-proof-misses`` is gone, since no handshake property of ``sdd6``
  fails now.

Release 2.1
-----------

Release 2.1 is commit 2203453. Its whole sign-off is run r22 at commit
9b37dc1 (``runs/r22_release.rst``, figures in ``runs/signoff.csv``), which
gave SIGNOFF PASS on all three levels, steppings A and B equal to release 1.2
byte for byte, and 28 of the 29 steps of our own checks. The check of
``sdd6``'s timing model at the slow corner failed on one port and is listed
(``sdd6-model-hrdata8``, closed in release 2.2). The commits after 9b37dc1
change only records and documents. An earlier whole sign-off, run r19 at
commit da819a0 before ``sdd6``'s fifth patch, gave SIGNOFF PASS on all three
and failed two steps on two tables, which passed after their fix on its
build (run r20).

The release fixes faults of the host interface's crossings in ``sdd6``,
lists them as errata of steppings A and B, which are unchanged, and adds the
runs that found them. What changed from 2.0:

- ``sdd6``: five patches of its own after ``rtl_lanes6`` (access handshake
  across a core reset, event acknowledge, synchronizers after a fabric reset,
  the decision unit's assertion, configuration request across a core reset),
  and buffers of its own for the scan enable of each driver strip's spare
  flops (run r18). Its setup slack at ss is now +0.801 ns (r17: +1.229 ns).
- The specification states the rule for an SRAM 9 access across a core
  reset, counts the minimum reset in time, and gives the seven-lane sample
  rate (310 kS/s, 251 cycles, where a seven-lane block keeps up down to 245).
  The integration notes give the errata of A and B and the SRAM timing
  margins of each level with the basis of the SRAM derate.
- New runs, all in ``make signoff``:

  - the crossing race benches (access, event and configuration cases) with a
    synchronizer model whose first stage may resolve late (``race-cases``,
    ``race-errata``)
  - the property check of the host interface's handshakes at clock ratios
    from 1/4 to 4 (``handshake-proofs``, ``handshake-proof-cases``)
  - reset sweeps across a symbol at eight and six lanes (``reset-sweeps``)
  - the bench at seven lanes (``lanes7-bench``, ``lanes7-rate``,
    ``lanes7-reset-sweeps``)
  - the SRAM margins (``sram-margin`` and its level variants)
  - the ``PERF_DECISION`` clear order (``perf-clear-order-case``)
  - the proof case of ``sdd6``'s surviving mutants

- The bench calls the model's dropped-set entry and checks the lost-symbol
  count between a dropped set 125 and the next ``smp_sym``.
- The design review adds E1 and X1 to X5. X1 to X4 are fixed in ``sdd6``,
  and X5 (events across resets that come close together) stayed open there
  until release 2.2.

Release 2.0
-----------

Release 2.0 is commit 22cf75b, whose whole sign-off is run r17
(``runs/r17_release.rst``, figures in ``runs/signoff.csv``). It adds the
six-lane derivative and leaves both steppings as released in 1.2. What
changed from 1.2:

- ``sdd6``: its RTL tree from the base RTL, the respin's three RTL patches
  and ``sdd6/rtl_lanes6.patch``, its design file and sign-off configuration,
  and ``make sdd6`` with ``make sdd6-TARGET`` for every flow and check
  target.
- The flow takes a level's figures from a settings file of its own
  (``flow/sdd6.tcl``). These are the outline, SRAM slots, row regions, pin
  groups, the frozen outline of the floorplan check, and a second look for
  driver strip scan repeaters after legalization.
- The testbench and model run at any ``LANES`` (the ``SDD_LANES`` define),
  in stepping B's form by default under ``SDD_STEPPING_B``. At six lanes the
  workload runs 505 sets at 278-cycle spacing and prints the rate figures,
  and a twelfth run, ``derivative``, covers the held first pass, the resets
  while it is held and the moved SRAM 9 map. At eight lanes every run prints
  what it printed before.
- The specification has a section on the derivative, and its sample-rate
  sentence is corrected (a set every 278 cycles at 280 kS/s). The interface
  gives ``ID`` for each part and the SRAM 9 map for each ``LANES``, and the
  design review adds findings D1 to D4.
- ``make release-compare`` holds steppings A and B to release 1.2's
  synthesized netlists and final DEFs, and ``make signoff`` runs it.
- CI adds ``sdd6``'s lock, design and bench checks, its spacing case and its
  early sign-off on the placed design.

Release 1.2
-----------

Release 1.2 is commit 5c189b8, whose whole sign-off is run r12
(``runs/r12_release.rst``, and ``runs/signoff.csv`` at that commit holds its
figures). It is a metal-only release of stepping B. Stepping A keeps the
RTL, scripts, layout and figures of release 1.1. What changed from 1.1:

- Change 3: stepping B reads version 2 in ``ID`` bits 15:8, so that
  firmware can tell it from stepping A. Its RTL change is
  ``eco/rtl_change3.patch``, and its gate list ``eco/change3.eco`` takes 5
  spares beside the host interface's data phase registers and cuts bits 8
  and 9 at the head of the buffer chains that run to their ports (7 cells).
  The bench checks the version of each stepping, and its stepping B run
  fails on the RTL of stepping A (``make stepping-id-case``).
- The gate count of each change is a figure of the respin's sign-off with a
  goal of 29 cells. The respin's build hands the counts to the bench, whose
  stepping run prints them.
- While the ECO routes, obstructions cover the band between each layer's
  spacing and the non-default rule's around every wire and via of the ruled
  clock nets, and come off before the database is written. The clock
  spacing count now covers via pads, fails at any place, and is reconciled
  with the router's own rule check (9 places and 12 router places in r11,
  0 and 0 now).
- The respin's hand-off views run their bad-input checks too.

Release 1.1
-----------

Release 1.1 is commit 7762aab, whose whole sign-off is run r11
(``runs/r11_release.rst``, and ``runs/signoff.csv`` at that commit holds its
figures). It gives every switching SRAM input a driver beside its pin, so
that the run report reads at most 0.130 ns at ss where release 1.0 read up to
0.299 ns, and it recuts the respin on that base. What changed from 1.0:

- The floorplan has a driver strip of five rows along the port 0 face of
  each SRAM row, 25 rows in five strips, closed to all cells but the SRAM
  input drivers (433 buffers placed by query beside their pins), the spares,
  the spare flops' scan repeaters and the clock tree's buffers.
- The spare aim is 2.8% (2.60% of the cell area placed), so that the strips
  do not thin the lattice over the logic.
- Routing repair holds the SRAM outputs to 85% of their load limit.
- The respin's taps and sinks are found by query from names that synthesis
  gives, through the buffers that layout adds, so that the lists survive a
  rebuild of the base or stop the ECO stage. Change 1 takes 21 cells and
  change 2 takes 22, and the GDS equals the base's through licon.
- The run report gives the slew of each SRAM in five pin groups, and the
  floorplan check covers the strips.

The RTL is the same as in release 1.0. The hand-off views of both steppings
come from ``make views`` and are described in the integration notes (section
Hand-off views).

Release 1.0
-----------

Release 1.0 is commit fb20cdc, whose whole sign-off is run r10
(``runs/r10_release.rst``, and ``runs/signoff.csv`` at that commit holds its
figures). ``make signoff`` from a clean checkout of that commit gave SIGNOFF
PASS on the base (29 checks) and on the respin (30 checks). The respin's
changes took 16 and 24 cells, and its GDS equalled the base's on all 29
layers up through licon. Our own checks passed on both steppings except the
run report's SRAM input slew (0.18 to 0.30 ns at ss), so release 1.0 was not
signed off in full. Release 1.1 mends that. Release 1.0 is rebuilt by
checking out commit fb20cdc and running ``make signoff`` there.

Patches of the six-lane derivative
----------------------------------

The RTL of ``sdd6`` is the base RTL with stepping B's patches of changes 1
to 3 in ``eco/``, then the derivative's own patches in ``sdd6/`` with
stepping B's patch ``rtl_decide_assertion`` among them, also in ``eco/``.
After the lane count it carries seven patches: five fix faults of the host
interface's crossings, one fixes the weight run, and one corrects an
assertion. Steppings A and B keep the crossing faults. Stepping A keeps the
weight run's fault, which stepping B mends with its change 4, and the
assertion, which stepping B corrects with the same patch as ``sdd6`` since
release 3.2. The integration notes list the crossing and weight run faults
as errata with their bounds and workarounds (section Errata of steppings A
and B).

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - release
   * - ``rtl_lanes6``
     - sets ``LANES`` to 6, so ``ID`` reads 0x5DD00206
     - 2.0
   * - ``rtl_access_reset``
     - leaves the access handshake answered with ERROR across a core reset
       until the request is seen low
     - 2.1
   * - ``rtl_event_ack``
     - lets an event toggle flip again only after the host side's seen copy
       has come back
     - 2.1
   * - ``rtl_fabric_arm``
     - raises no request until the host side's synchronizers have sampled the
       core after a fabric reset
     - 2.1
   * - ``rtl_decide_assertion``
     - corrects an assertion of the decision unit (in ``eco/``; stepping B
       carries it too from release 3.2)
     - 2.1
   * - ``rtl_config_reset``
     - raises the configuration request only from a cycle that still sees the
       core ready, so a hold copy loaded during a core reset is never
       requested after it (run r21)
     - 2.1
   * - ``rtl_event_link``
     - holds each event until the host side, by an event link of its own,
       has shown the core that it has seen the core's last reset, so that no
       event raised while both resets are high is lost (run r23)
     - 2.2
   * - ``rtl_weight_run``
     - a weight run collects the readout of the overwrite pass that started
       it and of no later pass (the flag of stepping B's change 4, on a flop
       with a reset pin)
     - 3.1

Each wing of ``sdd6`` has one SRAM column at the core edge, and the wing's
third lane stands beside SRAM 9 in the north row, as chosen at placement in
run r13 (specification, section Floorplan of the derivative). The spare
flops of each driver strip take scan enable from buffers of their own in the
strip from run r18 on (release 2.1).
