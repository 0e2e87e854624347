# Eirene-SDD

Eirene-SDD is the stylus downlink decoder of a tablet touch controller. It
takes 8-bit coherent samples of 96 electrodes at 300 kS/s, correlates them
against 32 hypotheses of up to four pens, combines the electrodes into
metrics, decides the pens strongest first with cancellation of each decided
pen from the weaker ones, tracks each pen's code timing, and reports symbol,
strength and position of every pen once a symbol. It is one flat sky130hd
block, `sdd`, with nine 256x32 SRAMs, closed at 78 MHz, with a 48 MHz
AHB-Lite host port.

The RTL of stepping A (`sdd`) is frozen at commit 021c43c. Stepping B
(`sdd_respin`) is a metal-only respin of its layout with the four changes
in `eco/`: a pen that is not present no longer cancels the weaker pens, a
sticky `SLIP_SEEN` bit in `PERF_DECISION` reports a code-timing slip, `ID`
reads version 2, and a weight run collects the readout of its own overwrite
pass only. Its RTL also carries the patch `rtl_decide_assertion`, which
corrects an assertion of the decision unit and changes no gate. The six-lane
derivative `sdd6` is the RTL of the first three changes and that patch at
`LANES` = 6 with the patches of its own in `sdd6/`, the weight run's mend
among them: seven SRAMs, 280 kS/s and a die 17% smaller. `sdd6_84` is `sdd6`
closed at 84 MHz.

![sdd6 layout, run r28](runs/r28_sdd6_layout.png)

## Status

Release 3.2 is commit 3443e84, the record of run r29. Stepping B's RTL
carries the patch `rtl_decide_assertion`, so that the decision unit's
assertion `a_done_in_budget` no longer fails after a legal core reset that
cuts a decision; the assertion is not synthesized, and no netlist or layout
changed. Its whole sign-off, run r29, rebuilt all four levels from a clean
checkout of commit d33c9e0 with an empty build folder, gave SIGNOFF PASS on
all four, passed 40 of the 40 steps of our own checks, and every
synthesized netlist and final DEF equals release 3.1's byte for byte. Stepping A keeps the assertion as an erratum.

Release 3.1 is commit f91477b, the record of run r28. It mends the weight
run, which took a later pass's readout when a kept set was followed within
its pass by a new `smp_sym`: stepping B as its change 4 from spares, `sdd6`
and `sdd6_84` as a patch of the derivative with new layouts. Its whole
sign-off, run r28, rebuilt all four levels from a clean checkout of commit
0656e14 with an empty build folder, gave SIGNOFF PASS on all four, and
passed 40 of the 40 steps of our own checks, the weight run's bench among
them. Stepping A's synthesized netlist and final DEF equal those of release
1.2 (run r12) byte for byte (`make release-compare`), and stepping A keeps
the fault as an erratum. `sdd6_84` is `sdd6` closed at 84 MHz and gives
302.3 kS/s at six lanes.

## Targets and results

| target (specification) | `sdd` | `sdd_respin` | `sdd6` | `sdd6_84` |
| --- | --- | --- | --- | --- |
| core clock 78 MHz (`sdd6_84` 84 MHz), setup at ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | +0.839 ns | +0.840 ns | +0.545 ns | +0.773 ns at 84 MHz (11.9 ns) |
| fabric clock 48 MHz (0.6 ns uncertainty), scan clock 20 MHz | met; func setup +3.551 ns at tt, +4.419 ns at ff; shift +17.720 ns at ss | met; +3.550, +4.418, +17.718 ns | met; +3.607, +4.455, +19.296 ns | met; +2.896, +3.676, +19.837 ns |
| hold at ff_n40C_1v95, 50 ps uncertainty, both modes | +0.055 ns | +0.055 ns | +0.095 ns | +0.090 ns |
| port budgets: sample bus 5.1 ns, AHB 9.4 ns in and out, reports 6.4 ns | constrained; port skew 0.191 ns (core), 0.024 ns (fabric), 0.262 ns (scan) at ss; fabric worst setup 5.473 ns at ss (hand-off views, run r24) | 0.189, 0.024 and 0.260 ns; fabric worst setup 5.217 ns, at `hrdata[8]` through the mux2 of change 3 (run r24) | constrained; port skew 0.104 ns (core), 0.017 ns (fabric), 0.205 ns (scan) at ss | constrained; port skew 0.109 ns (core), 0.017 ns (fabric), 0.151 ns (scan) at ss |
| 2:1, long side and all pins south; outline frozen at 5,555,000 to 5,620,000 um2 (`sdd6`: 4,632,000 to 4,682,000 um2, 46% from the first routed layout) | 3,344 x 1,672 um, 5,591,168 um2; 322 signal pins in order | outline, pins, pin order and ports kept (frozen check) | 3,052 x 1,526 um, 4,657,352 um2, from 2,100,101 um2 of cells, taps and SRAMs (run r14); 322 pins in order | `sdd6`'s outline, 3,052 x 1,526 um, 4,657,352 um2; 322 pins in order |
| 46% utilization | 46.21% over the core (own check); the sign-off command reads 47.1% (note 2) | the same cells | 46.17% (own check, final); the sign-off command reads 47.4% | 46.12% (own check, final) |
| signals on met1 to met4, grid on met4 and met5 | no net above met4, supplies up to met5 | the same | the same | the same |
| static IR drop at most 3% per rail, 5 mW a SRAM | 0.84% VDD, 0.79% VSS (estimate) | 0.84%, 0.79% (estimate) | 0.69% (12.5 mV on VSS), 0.68% on VDD (estimate) | 0.72% (12.9 mV on VSS), 0.70% on VDD (estimate) |
| spares 2 to 3% of cell area, every row point within 60 um of each kind | 2.60% (2.80% with ties), worst reach 56.4 um, the same over the driver strips | 50 of 2,080 spare cells used | 2.565% (2.762% with ties, final), worst reach 58.3 um, 56.4 um over the strips | 2.599% (2.799% with ties), worst reach 58.3 um |
| spare flops on clock leaves and in chains | 416 of 416 | the used flop on a `clk` leaf in its chain | 384 of 384 | 388 of 388 |
| symbol-end decision at most 28 cycles | 26 (`decision_cycles`) | 26 | 26 | 26 |
| set cycles at most 260 (300 kS/s) | 228 (`set_cycles`) | 228 | n/a | n/a |
| set spacing at most 278 cycles (280 kS/s) | n/a | n/a | 278 (`set_spacing`) | 278 (`set_spacing`, at most 280 at 84 MHz), 302.3 kS/s (`sample_rate_ksps`, at least 300) |
| at least 378 sustained sets, none dropped | n/a | n/a | 505 (`sustained_sets`), 0 (`dropped_sets`) | 505, 0 |
| every set's own pass within 278 cycles | n/a | n/a | 275 (`pass_cycles`; a symbol's last set reads 292 and is excluded) | 275 (at most 280 at 84 MHz) |
| about 38,000 cells (36,000 at six lanes) | 49,037 synthesized, 79,200 placed with repair, clock, spare and SRAM driver cells (note 1) | 49,001 synthesized from the patched RTL (reference, sign-off count), 79,200 placed | 45,806 synthesized (sign-off count), 68,067 placed, 72,857 final | 47,161 synthesized (sign-off count), 69,459 placed, 75,399 final |
| DRC and LVS clean, antennas, router | 0 markers, LVS clean, 0, 0 | the same | the same | the same |
| coverage 90% lines and branches | 99.0%, 98.6% | 99.0%, 98.6% | 99.0%, 98.8% | 99.0%, 98.8% |
| mutants 85% and 70% | 93.3% and 100% | 93.3% and 95% | 93.3% and 100% (mutants 27 and 28 survive, 94 proved equivalent) | 93.3% and 100% (the same survivors as `sdd6`) |
| power (workload) | 96.95 mW, about 72 mW in the SRAMs (estimate) | 96.95 mW (estimate) | 79.55 mW, 56.1 mW in the SRAMs (estimate) | 82.70 mW, 57.8 mW in the SRAMs (estimate) |
| SRAM inputs at most 0.15 ns at ss (own run report): address, mask, data, chip select, write enable | 0.130, 0.092, 0.095, 0.088, 0.094 ns | the same | 0.125, 0.093, 0.095, 0.087, 0.092 ns | 0.125, 0.094, 0.094, 0.091, 0.096 ns |
| SRAM read margin (own report, estimate): half-cycle read at ss, SRAM clock-to-output that closes | +4.298 ns, up to 4.716 ns | +4.298 ns, up to 4.717 ns | +4.242 ns, up to 4.654 ns | +3.893 ns, up to 4.313 ns |
| no SRAM 9 access both refused and performed across a core reset, at any clock ratio | erratum: no fault with a reset of three full periods; fails below 39 MHz with a reset of three `hclk` edges | the same | proved (property check, both resets free, ratios 1/4 to 4); the access case fails none at 48 and 24 MHz, also with a reset of 2 T(hclk) | `sdd6`'s RTL and proofs; the access case fails none at 48 and 24 MHz with `clk` at 84 MHz |
| no event missed at a slow fabric clock | erratum: misses event pairs below 26 MHz | the same | the event case misses none at 48, 24 and 19.5 MHz | the event case misses none at 48, 24 and 19.5 MHz with `clk` at 84 MHz |
| no configuration copy loaded during a core reset taken after it, at any clock ratio | erratum: the configuration case fails 2,210 of 43,368 at 24 MHz with a reset of 2 T(hclk) | the same | proved (property check, both resets free); the case fails none of 43,368 | `sdd6`'s RTL and proofs; the case fails none of 40,032 at 24 MHz with `clk` at 84 MHz |
| no assertion fails after a legal core reset (integration notes, Clocks and resets) | erratum: `a_done_in_budget` fails at points 7 and 8 of the core reset sweep, where a minimum reset cuts a decision | `rtl_decide_assertion`; the core sweep passes plainly (104 points), and fails at points 7 and 8 without the patch | the same patch; the core sweep passes (114 points) | the core sweep passes (114 points) with `clk` at 84 MHz |
| a weight run takes the decided words of its own overwrite pass only (specification, Weight and position unit) | erratum: the weight run's bench fails cases 1, 2, 3 and 5 (a new `smp_sym` within a kept set's pass or the decision it waits for) | change 4; the bench passes all five cases | `rtl_weight_run`; the bench passes all five cases | the bench passes all five cases with `clk` at 84 MHz |
| an event raised while both resets are high sets its `STATUS` bit within a bound, unless a fabric reset comes in between | n/a (no event link) | n/a (no event link) | proved (P3, both resets free, ratios 1/4 to 4) at 33 `hclk` edges, counterexample at 32; the event reset case fails none of 169,024, 315,680 and 383,840 at 48, 24 and 19.5 MHz | `sdd6`'s proofs, and again with up to five `clk` edges an `hclk` period; the event reset case fails none of 168,960, 306,210 and 373,680 |
| `ID` register (version in bits 15:8), checked by the bench in every run | 0x5DD00108 (version 1, 8 lanes) | 0x5DD00208 (version 2); the stepping B run fails on stepping A's RTL | 0x5DD00206 (version 2, 6 lanes) | 0x5DD00206, as `sdd6` |
| equal to its RTL (B and `sdd6`: the patched RTL) | placed netlist proved (853 compare points); the sign-off command rests 672 of 33,712 points on random cycles | proved (853 compare points, equivalence check and sign-off); the sign-off command rests 668 of 33,718 points on random cycles | proved by our equivalence check (727 compare points, `scan_en` low); the sign-off command rests 583 of 31,348 points on random cycles | proved by our equivalence check (727 compare points); the sign-off command rests 581 of 31,348 points on random cycles |
| scan shift, four-state reset | 16 of 16 chains; no unknown after reset, RTL and netlist (run r11) | not given | 16 chains shifted on the final netlist; no unknown control output after reset, RTL and netlist | 16 chains shifted on the final netlist; no unknown after reset |
| hand-off views, timing models within 5 ps optimistic and 25 ps pessimistic of full timing | checked; 0.9 ps optimistic to 8.0 ps pessimistic at ss, 0.0 to 3.7 ps at ff | checked; 0.3 to 8.0 ps at ss, 0.0 to 3.8 ps at ff | GDS, LEF, Liberty, netlist, SPEF and SDC checked with their bad inputs; 1.0 ps optimistic to 7.2 ps pessimistic at ss, 0.0 to 3.4 ps at ff | checked with their bad inputs; 0.3 ps optimistic to 7.2 ps pessimistic at ss, 0.0 to 3.9 ps at ff |
| respin: each change under 30 gates, from spares only | n/a | change 1: 21 cells (17 spares), change 2: 22 (21 spares), change 3: 7 (5 spares), change 4: 8 (7 spares) | n/a | n/a |
| respin: no new wire or via inside a clock net's non-default spacing | n/a | 0 places (r11: 9), and the router's rule check names 0 (r11: 12) | n/a | n/a |
| respin: no cell added, moved or resized | n/a | 0 added, 0 removed, 0 moved, 0 resized | n/a | n/a |
| respin: layers through licon equal by XOR | n/a | 0 differences on 29 layers | n/a | n/a |

Every figure is from the whole sign-off of run r29 (commit d33c9e0, release
3.2), whose sign-off records and builds equal run r28's (commit 0656e14,
release 3.1), unless the cell names another run. Stepping A's layout is that of run
r11 (release 1.1), and stepping B's is stepping A's with its four changes.
The sign-off command reads the shift mode's setup at ss as +17.72 ns on
stepping A's unchanged layout, where the records of release 1.2 give
+22.635 ns. Every SRAM figure rests on the SRAM's typical
view and is an estimate. `runs/` has each record.

1. The decision unit alone is about 23,000 cells, because its four
   decide-and-cancel steps run their comparators, multipliers and 32
   saturating cancel adders in parallel to fit the 28-cycle budget. Fewer
   lanes would miss the 260-cycle set budget (at `LANES` = 6 a last set
   takes 292 cycles), so `LANES` stays at 8 and the derivative runs at
   280 kS/s. The locked limits plan 76,000 cells where the specification
   estimates about 38,000, and the sign-off command's size check (48,546
   cells without buffers and ties) would pass against either.
2. The sign-off command takes the core as the bounding box of the rows,
   3,324 x 1,618 um (5,378,752 um2) since the driver strips of release 1.1.

## Open items

Every miss and weakness stands in `signoff/pending` with its figure, and the
sign-off command prints those that fail. They fail none of the checks that
`make signoff` runs. The probe runs, `make mutant-proofs` and the listed
misses of the errata fail on them. The main ones:

- Two mutants survive (`mutant-report-entry15`, `mutant-ahb-read-hold`):
  one is proved equivalent only by the open tools' property check, the other
  by no tool, so `make mutant-proofs` fails. `sdd6` has the same two
  (`sdd6-mutant-survivors`, its mutants 27 and 28 in that order) and, since
  the event link, mutant 94, which our equivalence check proves equivalent.
- Two testbench probe runs fail on the method's known limits
  (`probe-tracking-strict`, `probe-crosstalk-strict`).
- The sign-off command's comparison of the final netlist with the RTL rests
  672 of 33,712 compare points on random simulation, and 583 of 31,348 for
  `sdd6` (run r28). It checks no density.
- The respin's gate lists were cut by hand for the base of release 1.1, and
  its spare choice is the first of twelve annealing seeds that passes the
  electrical check (seed 1 in r12, r17 and r28, seed 2 in r11). The ECO
  stage's own slew check passed a first cut of change 4 that the sign-off
  command failed at 0.534 ns (`eco-electrical-optimistic`). A rebuilt base
  may need another cut (`respin-recut-by-hand`).
- Errata of steppings A and B (integration notes, section Errata of
  steppings A and B): an SRAM 9 access refused and performed across a core
  reset of only three `hclk` edges, below 39 MHz (`access-reset-race`), event pairs missed below 26 MHz
  (`erratum-event-pairs`), synchronizers trusted too early after a fabric
  reset (`host-answer-slip`), and a configuration copy loaded
  during such a reset and taken after it, below 39 MHz
  (`erratum-config-copy`); in stepping A alone a weight run that takes a
  later pass's readout when a kept set is followed within its pass by a new
  `smp_sym` (`erratum-weight-run`), and the decision unit's assertion
  `a_done_in_budget`, which fails after a legal core reset that cuts a
  decision (`erratum-done-assertion`; stepping B carries the patch
  `rtl_decide_assertion` that corrects it). `make weight-run-erratum` runs
  the weight run's bench on stepping A, where it fails, and `make
  race-misses` and `make reset-sweep-misses` run the other failing runs.
- The SRAM figures rest on a typical view with a 10% derate that the kit
  does not support. The kit's only view at 100 C would read too slowly for
  the half-cycle read (`sram-typical-view`, `sram-hot-view`), and the SRAM
  inputs keep only about 0.2 ns of hold at the fast corner
  (`sram-hold-margin-ff`).
- At 260-cycle spacing `sdd6` drops no set, so that bad input fails on
  `pass_cycles` (293) alone, and the bad input of `dropped_sets` runs at
  250 cycles (`sdd6-spacing-260-no-drop`, `make sdd6-spacing-case`, at
  commit 0dd622f in the verification notes, section Bad inputs).
- The base looks for driver strip scan repeaters only before legalization,
  so that it rebuilds as released. Four of its strip spare flops drive their
  scan successors unrepeated, within the slew limit
  (`base-strip-scan-repeaters`).

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, testbench,
mutants), the flow through placement with the constraint, floorplan, scan and
spare checks, equivalence of the placed netlist to the RTL, the scan shift and
reset simulations, the model self-check, and the sign-off command's early
check on the placed design. For `sdd6` it runs the lock, design and testbench
checks, the spacing case, the strip enable case and the early check on its
placed design, for `sdd6_84` the flow through placement, the constraint
checks with their bad input and the early check, and then the quick bad-input cases of the reset sweep, the
decision unit's assertion, stepping B's core reset sweep with its bad input,
the clear order, the race benches' mutants, the handshake proofs and the
weight run's bench on steppings B and A and on `sdd6`. On a fresh clone with an empty build folder and an empty
HOME it took 597 s at commit 70253df (15 cores; `ci: 13 passed, 0 failed`).

The whole flow of both steppings, `sdd6` and `sdd6_84`, from RTL to GDS,
with the sign-off of each, our own checks, and the comparison of stepping A
with release 1.2 and of the other three with release 3.1 (189 minutes at six
threads for the flow and twelve for the sign-off command in run r29, 13 of
them beside a CI run):

    make signoff

Only SIGNOFF PASS from the sign-off command counts as signed off. The listed
misses, which fail today and stay outside it: `make race-misses`,
`make reset-sweep-misses`, `make bench-probes` and `make mutant-proofs`.

The respin alone, from a built base: `make respin respin-test-checks`. The
hand-off views: `make views check-views test-views` for the base,
`make views check-views test-views VIEWS_DB=build/respin/6_final.odb` for the
respin, and `make sdd6-views sdd6-check-views sdd6-test-views` for `sdd6`.
`make sdd6` builds the derivative to GDS, and `make sdd6-TARGET` runs any
target of the flow on it; `make sdd6_84` and `make sdd6_84-TARGET` do the
same for the speed grade, whose views are `make sdd6_84-views
sdd6_84-check-views sdd6_84-test-views`. Results land in `build/`, which may be a link to a
cache folder. Stages are redone when the content of their inputs changes.
The base's RTL and scripts stay as they are, so `make` still rebuilds the
base.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each one
runs. Open tools make the pictures and the GDS (KLayout, OpenROAD's viewer)
and run what the sign-off command runs.

## Documents

The release history, with each release's commit, run and changes, is in
`doc/releases.rst`. The specification, interface, respin, integration notes,
design review and verification notes are in `doc/`, and the run records in
`runs/`.
