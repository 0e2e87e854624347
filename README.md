# Eirene-SDD

Eirene-SDD is the stylus downlink decoder of a tablet touch controller. It
takes 8-bit coherent samples of 96 electrodes at 300 kS/s, correlates them
against 32 hypotheses of up to four pens, combines the electrodes into
metrics, decides the pens strongest first with cancellation of each decided
pen from the weaker ones, tracks each pen's code timing, and reports symbol,
strength and position of every pen once a symbol. It is one flat sky130hd
block, `sdd`, with nine 256x32 SRAMs, closed at 78 MHz, with a 48 MHz AHB-Lite
host port.

Two steppings are built. Stepping A is the base layout. Stepping B is a
metal-only respin of it with three changes: a pen that is not present no
longer cancels the weaker pens, a sticky `SLIP_SEEN` bit in `PERF_DECISION`
reports a code-timing slip of a present pen, and `ID` reads version 2 where
stepping A reads 1. A six-lane derivative, `sdd6`, carries stepping B's
function with seven SRAMs at 280 kS/s on a die 17% smaller; it has a section
of its own below.

![layout](doc/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the respin in `doc/respin.rst`, the integrator's notes
and hand-off views in `doc/integration.rst`, the plan's review findings in
`doc/design_review.rst`, and the verification in `doc/verification.rst`.
Runs are recorded in `runs/`.

## Status

Release 2.2 (commit edb2691) passes the sign-off command on both steppings
and on the six-lane derivative `sdd6`, and every step of our own checks:
run r24 rebuilt all three from a clean checkout of commit 6eb56a6 with an
empty build folder, gave SIGNOFF PASS on each, and passed 29 of the 29 steps
of our own checks. Steppings A and B rebuilt as released: their synthesized
netlists and final DEFs equal those of release 1.2 (run r12) byte for byte
(`make release-compare`), and their figures are unchanged. `sdd6` carries
six patches after its lane count: five fixes of the host interface's
crossings and one of an assertion. Steppings A and B keep those faults, which
the integration notes list as errata with their bounds and workarounds. The
listed items in `signoff/pending` fail none of the checks that `make signoff`
runs: they are weaknesses of the tests and of the design, limits of the
method, errata, and figures that differ from the plan, such as the cell
count, each with its figure. The probe runs, `make mutant-proofs` and the
listed misses of the errata fail on them, as listed below.

The RTL of stepping A is frozen at commit 021c43c. Stepping B is that RTL
with the three patches in `eco/`, and its layout is the base's final database
with the ECO stage applied. `sdd6` is the same patched RTL at `LANES` = 6
with the patches of its own in `sdd6/`. The base's RTL and scripts stay as they
are, so `make` still rebuilds the base.

## Targets and results

Figures come from the whole sign-off of run r24 (commit 6eb56a6, release
2.2), which rebuilt both steppings from a clean checkout and gave the same
figures for them as runs r19 and r22, unless the row names another run. Both
steppings of r24 are the layouts of run r12
(release 1.2), and the base is that of run r11 (release 1.1): their final
DEFs and synthesized netlists are equal byte for byte. `runs/` has each record. Every SRAM figure (path delays, power, drop)
rests on the SRAM's typical view and is an estimate.

| target (specification) | stepping A (base) | stepping B (respin) |
| --- | --- | --- |
| core clock 78 MHz, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | +0.839 ns | +0.840 ns |
| fabric clock 48 MHz (0.6 ns uncertainty), scan clock 20 MHz | met; func setup +3.551 ns at tt, +4.419 ns at ff; shift setup +22.635 ns at ss | met; func setup +3.550 ns at tt, +4.418 ns at ff; shift setup +22.635 ns at ss |
| hold at ff_n40C_1v95, 50 ps uncertainty, both modes | +0.055 ns | +0.055 ns |
| port budgets: sample bus 5.1 ns, AHB 9.4 ns in and out, reports 6.4 ns | constrained; port skew 0.191 ns (core) and 0.024 ns (fabric) at ss | 0.189 ns and 0.024 ns; the fabric clock's worst setup at ss falls from 5.473 to 5.217 ns (hand-off views), now at `hrdata[8]` through the mux2 of change 3 |
| 2:1 rectangle, long side south, all pins south; outline frozen at 5,555,000 to 5,620,000 um2 | 3,344 x 1,672 um, 5,591,168 um2; 322 signal pins on the south edge in order | outline, pins, pin order and ports kept (frozen check) |
| 46% utilization | 46.21% over the core (own check); the sign-off command reads 47.1%, see below | the same cells |
| signals on met1 to met4, grid on met4 and met5 | no net above met4, supplies up to met5 | the same |
| static IR drop at most 3% per rail, 5 mW a SRAM | 0.84% VDD, 0.79% VSS (estimate) | 0.84%, 0.79% (estimate) |
| spares 2 to 3% of cell area, every row point within 60 um of each kind | 2.60% (2.80% with ties), worst reach 56.4 um, the same over the driver strips | 43 of 2,080 spare cells used |
| spare flops on clock leaves and in chains | 416 of 416 | the used flop on a `clk` leaf in its chain |
| symbol-end decision at most 28 cycles | 26 (`decision_cycles`) | 26 |
| set cycles at most 260 (300 kS/s) | 228 (`set_cycles`) | 228 |
| about 38,000 cells | 49,037 synthesized, 79,200 placed with repair, clock, spare and SRAM driver cells | 49,589 synthesized from the patched RTL (reference); 79,200 placed |
| DRC and LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| antennas, router | 0 and 0 | 0 and 0 |
| coverage 90% lines and branches | 99.0% lines, 98.6% branches | 99.0%, 98.6% |
| mutants 85% and 70% | 93.3% and 100% | 93.3% and 95% |
| power (workload) | 96.95 mW, of which about 72 mW in the SRAMs (estimate) | 96.95 mW (estimate) |
| SRAM inputs at most 0.15 ns at ss (own run report) | 0.130 (address), 0.092 (mask), 0.095 (data), 0.088 (chip select), 0.094 ns (write enable) | the same |
| SRAM read margin (own report, estimate) | half-cycle read +4.298 ns at ss, so an SRAM clock-to-output of up to 4.716 ns closes | +4.298 ns, up to 4.717 ns |
| SRAM 9 access across a core reset, event crossing (errata) | no fault with a reset of three full periods; fails below 39 MHz with a reset of three `hclk` edges, and misses event pairs below 26 MHz | the same |
| respin: each change under 30 gates, from spares only | | change 1: 21 cells (17 spares), change 2: 22 cells (21 spares), change 3: 7 cells (5 spares); goals of the respin's sign-off |
| `ID` register (version in bits 15:8) | 0x5DD00108 (version 1, 8 lanes), checked by the bench in every run | 0x5DD00208 (version 2), checked likewise; the stepping B run fails on stepping A's RTL |
| respin: no new wire or via inside a clock net's non-default spacing | | 0 places (run r11: 9), and the router's rule check names 0 (r11: 12) |
| respin: no cell added, moved or resized | | 0 added, 0 removed, 0 moved, 0 resized |
| respin: layers through licon equal by XOR | | 0 differences on 29 layers |
| respin: equal to the patched RTL | | proved (equivalence check and sign-off) |

The cell count is far above the plan's estimate. The decision unit alone is
about 23,000 cells, because its four decide-and-cancel steps run their
comparators, multipliers and 32 saturating cancel adders in parallel to fit
the 28-cycle budget. Fewer lanes would not fit the 260-cycle set budget of
300 kS/s (at `LANES` = 6 a last set takes 292 cycles), so `LANES` stays at 8
here; the six-lane derivative runs at 280 kS/s instead. The locked limits plan
76,000 cells where the specification estimates about 38,000; the sign-off
command's size check (48,546 cells without buffers and ties) would pass
against either.

The sign-off command takes the core as the bounding box of the rows. Since
release 1.1 the driver strip above the north SRAM row reaches almost to the
core's north edge, so that box is 3,324 x 1,618 um (5,378,752 um2), and the
command reads 47.1% over it. Over the whole core the design fills 46.21%.

## Six-lane derivative `sdd6`

`sdd6` is the same decoder at `LANES` = 6 (specification, section Six-lane
derivative): six lanes of 16 electrodes, read out 12 correlations a cycle,
seven SRAMs and 280 kS/s, on a die 17% smaller than the base's. It is a
full-mask part with the function of stepping B. Its RTL is the base RTL with
the three patches in `eco/` and the derivative's own patches in `sdd6/`:
`rtl_lanes6` sets `LANES` to 6, so `ID` reads 0x5DD00206; `rtl_access_reset`
leaves the access handshake answered with ERROR across a core reset until
the request is seen low; `rtl_event_ack` lets an event toggle flip again only
after the host side's seen copy has come back; `rtl_fabric_arm` raises no
request until the host side's synchronizers have sampled the core after a
fabric reset; `rtl_decide_assertion` corrects an assertion of the
decision unit; and `rtl_config_reset` raises the configuration request only
from a cycle that still sees the core ready, so a hold copy loaded during a
core reset is never requested after it (run r21); and `rtl_event_link`
holds each event until the host side, by an event link of its own, has
shown the core that it has seen the core's last reset, so that no event
raised while both resets are high is lost (run r23). Ports, pin order, clocks, constraints and port budgets are
those of `sdd`. Each wing has one SRAM column at the core edge, and the
wing's third lane stands beside SRAM 9 in the north row (chosen at
placement in run r13). The spare flops of each driver strip take scan enable
from buffers of their own in the strip (run r18). `make sdd6` builds it in
`build/sdd6`, and `make sdd6-TARGET` runs any flow target there.

![sdd6 layout](runs/r24_sdd6_layout.png)

Figures come from the whole sign-off of run r24 (commit 6eb56a6, release
2.2), unless the row names another run.

| target (specification) | `sdd6` |
| --- | --- |
| core clock 78 MHz, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | +1.014 ns |
| fabric clock 48 MHz, scan clock 20 MHz | met; func setup +3.521 ns at tt, +4.438 ns at ff; shift setup +22.592 ns at ss |
| hold at ff_n40C_1v95, 50 ps uncertainty, both modes | +0.090 ns (func and shift) |
| port budgets as `sdd` | constrained; port skew 0.093 ns (core 0.076, fabric 0.027, scan 0.093 ns at ss) |
| 2:1 rectangle, long side south, 46% from the first routed layout, frozen at 4,632,000 to 4,682,000 um2 | 3,052 x 1,526 um (4,657,352 um2), from 2,100,101 um2 of cells, taps and SRAMs in run r14; 322 signal pins on the south edge in order |
| 46% utilization | 45.95% over the core (own check); the sign-off command reads 47.1% |
| signals on met1 to met4, grid on met4 and met5 | no net above met4, supplies up to met5 |
| static IR drop at most 3% per rail, 5 mW a SRAM | 0.70% (12.5 mV on VSS; 0.68% on VDD; estimate) |
| spares 2 to 3% of cell area, every row point within 60 um of each kind | 2.74% (2.95% with ties), worst reach 58.3 um, 56.4 um over the driver strips |
| spare flops on clock leaves and in chains | 384 of 384 |
| set spacing at most 278 cycles (280 kS/s) | 278 (`set_spacing`) |
| at least 378 sustained sets, none dropped | 505 (`sustained_sets`), 0 (`dropped_sets`) |
| every set's own pass within 278 cycles | 275 (`pass_cycles`; a symbol's last set reads 292 and is excluded) |
| symbol-end decision at most 28 cycles | 26 (`decision_cycles`) |
| about 36,000 cells at six lanes | 45,598 synthesized (sign-off count), 67,801 placed, 72,670 final |
| DRC and LVS clean, antennas, router | 0 markers, LVS clean, 0, 0 |
| coverage 90% lines and branches | 99.0% lines, 98.8% branches |
| mutants 85% and 70% | 93.3% and 95% (mutant 94 survives and is proved equivalent) |
| power (workload) | 80.05 mW, 56.1 mW of it in the SRAMs (estimate) |
| SRAM inputs at most 0.15 ns at ss (own run report) | 0.123 (address), 0.092 (mask), 0.095 (data), 0.094 (chip select), 0.091 ns (write enable) |
| SRAM read margin (own report, estimate) | half-cycle read +4.295 ns at ss, so an SRAM clock-to-output of up to 4.722 ns closes |
| `ID` register | 0x5DD00206 (version 2, 6 lanes), checked by the bench in every run |
| equal to the patched RTL at `LANES` = 6 | proved by our equivalence check (727 compare points, scan_en low); the sign-off command rests 568 of 31,345 points on random cycles |
| no SRAM 9 access both refused and performed across a core reset, at any clock ratio | proved by the property check with both resets free and ratios from 1/4 to 4; the access case fails none at 48 and 24 MHz, also with a reset of 2 T(hclk) |
| no configuration copy loaded during a core reset taken after it, at any clock ratio | proved by the property check with both resets free; the configuration case fails none of 43,368 at 24 MHz with a reset of 2 T(hclk), where A and B fail 2,210 |
| no event missed at a slow fabric clock | the event case misses none at 48, 24 and 19.5 MHz |
| an event raised while both resets are high sets its `STATUS` bit within a bound, unless a fabric reset comes in between | proved by the property check (P3) with both resets free and ratios from 1/4 to 4, at 33 `hclk` edges, with a counterexample at 32; the event reset case fails none of 169,024, 315,680 and 383,840 cases at 48, 24 and 19.5 MHz, where release 2.1 fails 24,128, 33,216 and 36,544 |
| scan shift, four-state reset | 16 chains shifted on the final netlist; no unknown control output after reset, RTL and netlist |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF and SDC built and checked, with their bad inputs; the timing models are within 0.4 ps optimistic to 7.4 ps pessimistic of full timing at ss and 0.0 to 3.8 ps at ff (limits 5 and 25 ps) |

At 260-cycle spacing, the base's rate, the derivative drops no set: its
256-cycle pass keeps up, and only the pass held for each symbol end runs
late, so that bad input fails on `pass_cycles` (293) alone, and the bad input
of `dropped_sets` runs at 250 cycles (`make sdd6-spacing-case`). Its
surviving mutants are the base's two on the same lines, and mutant 94, which
our equivalence check proves equivalent (verification notes, section
Surviving mutants).

## Open items

Every miss and weakness stands in `signoff/pending` with its figure, and the
sign-off command prints those that fail. The main ones:

- Two mutants survive (`mutant-report-entry15`, `mutant-ahb-read-hold`):
  one is proved equivalent only by the open tools' property check, the other
  by no tool, so `make mutant-proofs` fails.
- Two testbench probe runs fail on the method's known limits
  (`probe-tracking-strict`, `probe-crosstalk-strict`).
- The sign-off command proves the final netlist against the RTL with 672 of
  33,712 compare points on random simulation, and checks no density.
- The respin's gate lists were cut by hand for the base of release 1.1, and
  its spare choice is the first of twelve annealing seeds that passes the
  electrical check (seed 1 in r12 and r17, seed 2 in r11). A rebuilt base
  may need another cut (`respin-recut-by-hand`).
- `sdd6` has the same two surviving mutants (`sdd6-mutant-survivors`): on
  its RTL mutant 27 is proved only by the property check and mutant 28 by
  neither tool, and 568 of its 31,345 compare points (run r24) rest on
  random simulation in the sign-off command's comparison. Since the event
  link the mutants check also leaves mutant 94, which our equivalence check
  proves equivalent.
- Errata of steppings A and B (integration notes, section Errata of steppings
  A and B): an SRAM 9 access refused and performed across a core reset that
  spans only three `hclk` edges, below 39 MHz (`access-reset-race`); event
  pairs missed below 26 MHz (`erratum-event-pairs`); synchronizers trusted
  too early after a fabric reset (`host-answer-slip`); and the decision
  unit's assertion that fires after a legal core reset
  (`erratum-done-assertion`); and a configuration copy loaded during a core
  reset that spans only three `hclk` edges and taken after it, below 39 MHz
  (`erratum-config-copy`). `make race-misses` and
  `make reset-sweep-misses` run their failing runs.
- The SRAM figures rest on a typical view with a 10% derate that the kit
  does not support; the kit's only view at 100 C would read too slowly for
  the half-cycle read (`sram-typical-view`, `sram-hot-view`), and the SRAM
  inputs keep only about 0.2 ns of hold at the fast corner
  (`sram-hold-margin-ff`).
- At 260-cycle spacing `sdd6` drops no set, so that bad input fails on
  `pass_cycles` alone (`sdd6-spacing-260-no-drop`).
- The base looks for driver strip scan repeaters only before legalization,
  so that it rebuilds as released; four of its strip spare flops drive their
  scan successors unrepeated, within the slew limit
  (`base-strip-scan-repeaters`).

## Release 2.2

Release 2.2 is commit edb2691. Its whole sign-off is run r24 at commit
6eb56a6 (`runs/r24_release.rst`, figures in `runs/signoff.csv`), which gave
SIGNOFF PASS on all three levels, steppings A and B equal to release 1.2 byte
for byte, and all 29 steps of our own checks. The commits after 6eb56a6
change only records and documents. It closes the two open items of release
2.1 in `sdd6`; steppings A and B are unchanged. What changed from 2.1:

- `sdd6`'s sixth patch `rtl_event_link` (finding F2, which closes X5): the
  host side tells the core by an event link that it has seen the end of its
  last reset, and the core holds each event until the link is up and its
  last flip has come back. An event that the core raises while both resets
  are high now sets its `STATUS` bit within 33 `hclk` edges unless a fabric
  reset comes in between, whatever resets came before it. The property check
  proves this (P3) with both resets free and clock ratios from 1/4 to 4,
  and finds a counterexample at 32; release 2.1's `sdd6` fails it. A new
  race case with two core resets close together and an event after each
  fails none on `sdd6` at 48, 24 and 19.5 MHz and fails 24,128 to 36,544
  cases on release 2.1's RTL. The specification and the interface document
  give the events' outcomes across each reset and the crossing's latency
  (4 `hclk` cycles settled, before and after; up to 10 after a reset at
  48 MHz). The review of that section gave findings H1 to H8 (design review).
- `sdd6`'s hand-off timing model (finding F1): release 2.1's model was
  36.4 ps pessimistic on `hrdata[8]` because the model writer, at its
  default, times two inputs of one gate that carry the same signal as if
  they switched together, which sign-off's timer does not. The views are
  now written and checked with that term off in both sessions (a hook in
  `tools/`), and the model passes the check at both corners (0.4 ps
  optimistic to 7.4 ps pessimistic at ss).
- `sdd6`'s figures: setup +1.014 ns at ss (2.1: +0.801 ns), hold +0.090 ns
  (+0.076 ns); the table above gives the rest.
- The property suites run six checks side by side; `make
  handshake-proof-misses` is gone, since no handshake property of `sdd6`
  fails now.

## Release 2.1

Release 2.1 is commit 2203453. Its whole sign-off is run r22 at
commit 9b37dc1 (`runs/r22_release.rst`, figures in `runs/signoff.csv`), which
gave SIGNOFF PASS on all three levels, steppings A and B equal to release
1.2 byte for byte, and 28 of the 29 steps of our own checks; the check of
`sdd6`'s timing model at the slow corner failed on one port and is listed
(`sdd6-model-hrdata8`, closed in release 2.2). The commits after 9b37dc1
change only records and documents. An earlier whole sign-off, run r19 at commit da819a0 before
`sdd6`'s fifth patch, gave SIGNOFF PASS on all three and failed two steps on
two tables, which passed after their fix on its build (run r20). It fixes faults of
the host interface's crossings in `sdd6`, lists them as errata of steppings
A and B, which are unchanged, and adds the runs that found them. What
changed from 2.0:

- `sdd6`: five patches of its own after `rtl_lanes6` (access handshake
  across a core reset, event acknowledge, synchronizers after a fabric reset,
  the decision unit's assertion, configuration request across a core reset),
  and buffers of its own for the scan enable
  of each driver strip's spare flops (run r18). Its setup slack at ss is now
  +0.801 ns (r17: +1.229 ns).
- The specification states the rule for an SRAM 9 access across a core
  reset, counts the minimum reset in time, gives the seven-lane sample rate
  (310 kS/s, 251 cycles; a seven-lane block keeps up down to 245), and the
  integration notes give the errata of A and B and the SRAM timing margins of
  each level with the basis of the SRAM derate.
- New runs, all in `make signoff`: the crossing race benches (access, event
  and configuration cases) with a synchronizer model whose first stage may
  resolve late (`race-cases`, `race-errata`), the property check of the host interface's handshakes at
  clock ratios from 1/4 to 4 (`handshake-proofs`, `handshake-proof-cases`),
  reset sweeps across a symbol at eight and six lanes (`reset-sweeps`), the
  bench at seven lanes (`lanes7-bench`, `lanes7-rate`,
  `lanes7-reset-sweeps`), the SRAM margins (`sram-margin` and its level
  variants), the `PERF_DECISION` clear order (`perf-clear-order-case`) and
  the proof case of `sdd6`'s surviving mutants.
- The bench calls the model's dropped-set entry and checks the lost-symbol
  count between a dropped set 125 and the next `smp_sym`.
- The design review adds E1 and X1 to X5. X1 to X4 are fixed in `sdd6`,
  and X5 (events across resets that come close together) stayed open there
  until release 2.2.

## Release 2.0

Release 2.0 is commit 22cf75b, whose whole sign-off is run r17
(`runs/r17_release.rst`, figures in `runs/signoff.csv`). It adds the
six-lane derivative and leaves both steppings as released in 1.2. What
changed from 1.2:

- `sdd6`: its RTL tree from the base RTL, the respin's three RTL patches and
  `sdd6/rtl_lanes6.patch`, its design file and sign-off configuration, and
  `make sdd6` with `make sdd6-TARGET` for every flow and check target.
- The flow takes a level's figures from a settings file of its own
  (`flow/sdd6.tcl`): outline, SRAM slots, row regions, pin groups, the
  frozen outline of the floorplan check, and a second look for driver strip
  scan repeaters after legalization.
- The testbench and model run at any `LANES` (the `SDD_LANES` define), in
  stepping B's form by default under `SDD_STEPPING_B`. At six lanes the
  workload runs 505 sets at 278-cycle spacing and prints the rate figures,
  and a twelfth run, `derivative`, covers the held first pass, the resets
  while it is held and the moved SRAM 9 map. At eight lanes every run prints
  what it printed before.
- The specification has a section on the derivative, and its sample-rate
  sentence is corrected (a set every 278 cycles at 280 kS/s). The interface
  gives `ID` for each part and the SRAM 9 map for each `LANES`, and the
  design review adds findings D1 to D4.
- `make release-compare` holds steppings A and B to release 1.2's
  synthesized netlists and final DEFs, and `make signoff` runs it.
- CI adds sdd6's lock, design and bench checks, its spacing case and its
  early sign-off on the placed design.

## Release 1.2

Release 1.2 is commit 5c189b8, whose whole sign-off is run r12
(`runs/r12_release.rst`; `runs/signoff.csv` at that commit holds its
figures). It is a metal-only
release of stepping B; stepping A keeps the RTL, scripts, layout and figures
of release 1.1. What changed from 1.1:

- Change 3: stepping B reads version 2 in `ID` bits 15:8, so that firmware
  can tell it from stepping A. Its RTL change is `eco/rtl_change3.patch`, and
  its gate list `eco/change3.eco` takes 5 spares beside the host interface's
  data phase registers and cuts bits 8 and 9 at the head of the buffer chains
  that run to their ports (7 cells). The bench checks the version of each
  stepping, and its stepping B run fails on the RTL of stepping A
  (`make stepping-id-case`).
- The gate count of each change is a figure of the respin's sign-off with a
  goal of 29 cells: the respin's build hands the counts to the bench, whose
  stepping run prints them.
- While the ECO routes, obstructions cover the band between each layer's
  spacing and the non-default rule's around every wire and via of the ruled
  clock nets, and come off before the database is written. The clock
  spacing count now covers via pads, fails at any place, and is reconciled
  with the router's own rule check (9 places and 12 router places in r11,
  0 and 0 now).
- The respin's hand-off views run their bad-input checks too.

## Release 1.1

Release 1.1 is commit 7762aab, whose whole sign-off is run r11
(`runs/r11_release.rst`; `runs/signoff.csv` at that commit holds its
figures). It gives every
switching SRAM input a driver beside its pin, so that the run report reads at
most 0.130 ns at ss where release 1.0 read up to 0.299 ns, and it recuts the
respin on that base. What changed from 1.0:

- The floorplan has a driver strip of five rows along the port 0 face of each
  SRAM row, 25 rows in five strips, closed to all cells but the SRAM input
  drivers (433 buffers placed by query beside their pins), the spares, the
  spare flops' scan repeaters and the clock tree's buffers.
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
come from `make views` and are described in `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit fb20cdc, whose whole sign-off is run r10
(`runs/r10_release.rst`; `runs/signoff.csv` at that commit holds its
figures). `make signoff` from a clean checkout of that commit gave SIGNOFF
PASS on the base (29 checks) and on the respin (30 checks). The respin's
changes took 16 and 24 cells, and its GDS equalled the base's on all 29
layers up through licon. Our own checks passed on both steppings except the
run report's SRAM input slew (0.18 to 0.30 ns at ss), so release 1.0 was not
signed off in full; release 1.1 mends that. Release 1.0 is rebuilt by
checking out commit fb20cdc and running `make signoff` there.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, testbench,
mutants), the flow through placement with the constraint, floorplan, scan and
spare checks, equivalence of the placed netlist to the RTL, the scan shift and
reset simulations, the model self-check, and the sign-off command's early
check on the placed design. For `sdd6` it runs the lock, design and testbench
checks, the spacing case, the strip enable case and the early check on its
placed design, and then the quick bad-input cases of the reset sweep, the
decision unit's assertion, the clear order, the race benches' mutants and the
handshake proofs. On a fresh clone with an empty build folder and an empty
HOME it took 733 s at commit 6eb56a6 (15 cores), with the first twelve
minutes of run r24's whole sign-off running beside it.

The whole flow of both steppings and of `sdd6`, from RTL to GDS, with the
sign-off of each, our own checks and the comparison of both steppings with
release 1.2 (138 minutes at six threads in run r24):

    make signoff

The listed misses, which fail today and stay outside it: `make race-misses`,
`make reset-sweep-misses`, `make bench-probes` and `make mutant-proofs`.

The respin alone, from a built base: `make respin respin-test-checks`. The
hand-off views: `make views check-views test-views` for the base and
`make views check-views test-views VIEWS_DB=build/respin/6_final.odb` for the
respin, and `make sdd6-views sdd6-check-views sdd6-test-views` for `sdd6`.
`make sdd6` builds the derivative to GDS, and `make sdd6-TARGET` runs any
target of the flow on it.
Results land in `build/`, which may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each one
runs. Open tools make the pictures and the GDS (KLayout, OpenROAD's viewer)
and run what the sign-off command runs.
