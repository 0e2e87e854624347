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

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - four pens at exactly 260-cycle set spacing over several symbols, no set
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
     - ``rpt_ready`` held low past 16 reports, drops counted and flagged (R21)
   * - ``framing``
     - sets of 5 and 7 beats, an early ``smp_first``, dropped first and last
       sets of a symbol, overrun, lost symbols (R13)
   * - ``host``
     - every register and byte lane, configuration writes while idle and in
       mid-symbol (R11), write protection, host reads of the timing word
       during the symbol end (R19)
   * - ``resets``
     - each reset alone in mid-traffic and during an SRAM 9 write, a read
       and a configuration transfer (R5, R6), an access in the first cycle
       after each reset (R4)

The RTL holds assertions for the review findings R1 (no host write on SRAM 9
port 0 during the symbol end) and R19 (no read of the word written in the
same cycle), for the lane SRAMs' rule that no read meets a write of the same
address, and for the decision unit's cycle budget.

Results
-------

From ``signoff run signoff/sdd.toml --only bench,mutants,coverage`` on the
testbench with its cases for surviving mutants (run ``bm3``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 9 runs pass; ``set_cycles`` 228, ``decision_cycles`` 26
   * - coverage
     - lines 98.8%, branches 98.3%
   * - mutants
     - 28 of 30 caught (93.3%), 19 of 20 in control logic (95%)

Gate simulation of the synthesized netlist passed every run from three random
starts and from all ones (``--only gatesim``, before the final netlist
existed).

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

Known misses and weaknesses
---------------------------

- Two probe runs, ``+test=tracking +strict`` and ``+test=crosstalk +strict``
  (``make bench-probes``), fail with 12 and 3 failed checks. They hold the
  decoder to what a user would expect where the specified method itself falls
  short, as the specification's section Limits of the method describes. The
  model shares the method, so the regular runs cannot see these cases.
- Three mutants survive. By reading the RTL, none of them changes what the
  ports show, but this is reasoning and not a proof: a write answer that also
  loads the read-hold register (``sdd_ahb``), a dropped report that also
  writes FIFO entry 15 while it is the head (``sdd_report``), and a term of
  the lost-symbol logic that is never true together with its partner
  (``sdd_seq``).
- The bench never calls the model's dropped-set entry, so a symbol lost
  through a dropped set 125 is counted only at the next ``smp_sym``; a counter
  check between the two would fail wrongly. No run checks there today.
- A flipped gate in the decision unit ends the equivalence check with no
  answer instead of a counterexample. The target still fails on it, because
  only a proof passes, but the bad-input case uses the host interface.
- The equivalence proofs hold ``scan_en`` low and leave clock-domain crossings
  and glitches unchecked; the scan chains are checked by the shift
  simulation alone, which has no capture cycle.
- The reset check misses a flop without reset whose input settles while the
  clock runs during reset.
- The testbench never runs ``LANES`` other than 8.
