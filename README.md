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
metal-only respin of it with two changes: a pen that is not present no longer
cancels the weaker pens, and a sticky `SLIP_SEEN` bit in `PERF_DECISION`
reports a code-timing slip of a present pen.

![layout](doc/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the respin in `doc/respin.rst`, the integrator's notes
and hand-off views in `doc/integration.rst`, the plan's review findings in
`doc/design_review.rst`, and the verification in `doc/verification.rst`.
Runs are recorded in `runs/`.

## Status

Both steppings pass the sign-off command: run r10 (commit fb20cdc) rebuilt
the base and the respin from a clean checkout with an empty build folder and
gave SIGNOFF PASS on each. Our own checks passed on both layouts but one: the
run report holds every switching SRAM input to 0.15 ns at ss, and both
layouts reach 0.18 to 0.30 ns there (`sram-input-slew`). That miss stands in
`signoff/pending` with its figure and cause, so the design is not signed off
in full. The other listed items fail none of the checks that `make signoff`
runs: they are weaknesses of the tests and of the design, limits of the
method, and figures that differ from the plan, such as the cell count, each
with its figure. Two probe runs and `make mutant-proofs` fail on them, as
listed below.

The RTL of stepping A is frozen at commit 021c43c. Stepping B is that RTL
with the two patches in `eco/`, and its layout is the base's final database
with the ECO stage applied; the base's RTL and scripts stay as they are, so
`make` still rebuilds the base.

## Targets and results

Figures come from the whole sign-off of run r10 (commit fb20cdc), which
rebuilt both steppings from a clean checkout, unless the row names another
run. `runs/` has each record. Every SRAM figure (path delays, power, drop)
rests on the SRAM's typical view and is an estimate.

| target (specification) | stepping A (base) | stepping B (respin) |
| --- | --- | --- |
| core clock 78 MHz, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | +0.922 ns | +0.922 ns |
| fabric clock 48 MHz (0.6 ns uncertainty), scan clock 20 MHz | met; func setup +3.335 ns at tt, +4.336 ns at ff; shift setup +22.858 ns at ss | met; shift setup +22.211 ns at ss |
| hold at ff_n40C_1v95, 50 ps uncertainty, both modes | +0.085 ns | +0.085 ns |
| port budgets: sample bus 5.1 ns, AHB 9.4 ns in and out, reports 6.4 ns | constrained; port skew 0.107 ns (core) and 0.038 ns (fabric) at ss | 0.105 ns and 0.038 ns |
| 2:1 rectangle, long side south, all pins south; outline frozen at 5,555,000 to 5,620,000 um2 | 3,344 x 1,672 um, 5,591,168 um2; 322 signal pins on the south edge in order | outline, pins, pin order and ports kept (frozen check) |
| 46% utilization | 46.28% over the core (own check); the sign-off command reads 67.5%, see below | the same cells |
| signals on met1 to met4, grid on met4 and met5 | no net above met4, supplies up to met5 | the same |
| static IR drop at most 3% per rail, 5 mW a SRAM | 0.84% VDD, 0.78% VSS (estimate) | 0.84%, 0.78% (estimate) |
| spares 2 to 3% of cell area, every row point within 60 um of each kind | 2.33% (2.51% with ties), worst reach 56.7 um | 35 of 1,875 spare cells used |
| spare flops on clock leaves and in chains | 375 of 375 | the used flop on a `clk` leaf in its chain |
| symbol-end decision at most 28 cycles | 26 (`decision_cycles`) | 26 |
| set cycles at most 260 (300 kS/s) | 228 (`set_cycles`) | 228 |
| about 38,000 cells | 49,037 synthesized, 80,052 placed with repair, clock and spare cells | 48,844 synthesized from the patched RTL (reference); 80,052 placed |
| DRC and LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| antennas, router | 0 and 0 | 0 and 0 |
| coverage 90% lines and branches | 99.0% lines, 98.6% branches | 99.0%, 98.6% |
| mutants 85% and 70% | 93.3% and 100% | 93.3% and 95% |
| power (workload) | 97.2 mW, of which about 72 mW in the SRAMs (estimate) | 97.2 mW (estimate) |
| SRAM inputs at most 0.15 ns at ss (own run report) | missed: 0.239 (address), 0.208 (mask), 0.299 (data), 0.182 ns (enable) | missed: the same |
| respin: each change under 30 gates, from spares only | | change 1: 16 cells (12 spares), change 2: 24 cells (23 spares) |
| respin: no cell added, moved or resized | | 0 added, 0 removed, 0 moved, 0 resized |
| respin: layers through licon equal by XOR | | 0 differences on 29 layers |
| respin: equal to the patched RTL | | proved (equivalence check and sign-off) |

The cell count is far above the plan's estimate. The decision unit alone is
about 23,000 cells, because its four decide-and-cancel steps run their
comparators, multipliers and 32 saturating cancel adders in parallel to fit
the 28-cycle budget. Fewer lanes would not fit the set budget (at `LANES` =
6 a last set takes 292 cycles), so `LANES` stays at 8. The locked limits plan
76,000 cells where the specification estimates about 38,000; the sign-off
command's size check (48,546 cells without buffers and ties) would pass
against either.

The sign-off command takes the core as the bounding box of the rows
(3,302 x 1,118 um). The plan keeps rows out of the SRAM channels and of the
strip above the north SRAM row, so that box leaves out the top of the core
while counting the SRAMs there, and the command reads 67.5%. Over the whole
core the design fills 46.28%.

## Open items

Every miss and weakness stands in `signoff/pending` with its figure, and the
sign-off command prints those that fail. The main ones:

- The SRAM inputs reach 0.18 to 0.30 ns at ss against the 0.15 ns that our
  run report holds them to (`sram-input-slew`), because their drivers sit
  beyond the 60 um row-free channels. Three attempts left it. Sign-off holds
  those pins to the design's 0.5 ns and passes.
- Two mutants survive (`mutant-report-entry15`, `mutant-ahb-read-hold`):
  one is proved equivalent only by the open tools' property check, the other
  by no tool, so `make mutant-proofs` fails.
- Two testbench probe runs fail on the method's known limits
  (`probe-tracking-strict`, `probe-crosstalk-strict`).
- The sign-off command proves the final netlist against the RTL with 670 of
  33,712 compare points on random simulation, and checks no density.

## Release 1.0

Release 1.0 is commit fb20cdc, whose whole sign-off is run r10
(`runs/r10_release.rst`, figures in `runs/signoff.csv`). `make signoff` from
a clean checkout gave SIGNOFF PASS on the base (29 checks) and on the respin
(30 checks, among them the frozen check and the goals of no cell added,
removed, moved or resized). The respin's changes take 16 and 24 cells, its
GDS equals the base's on all 29 layers up through licon, and its spare map is
in `doc/respin_spares.rst`. Our own checks passed on both steppings except
the SRAM input slew of the run report, which stands in `signoff/pending`, so
the release is not signed off in full. The hand-off views of both steppings
(GDS, LEF, Liberty at ss and ff, netlist, SPEF at each corner, standalone SDC
of each mode) come from `make views`, and `doc/integration.rst` says how each
was made and checked.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, testbench,
mutants), the flow through placement with the constraint, floorplan, scan and
spare checks, equivalence of the placed netlist to the RTL, the scan shift and
reset simulations, the model self-check, and the sign-off command's early
check on the placed design.

The whole flow of both steppings, from RTL to GDS, with the sign-off of each
and our own checks:

    make signoff

The respin alone, from a built base: `make respin respin-test-checks`. The
hand-off views: `make views check-views` for the base and
`make views check-views VIEWS_DB=build/respin/6_final.odb` for the respin.
Results land in `build/`, which may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each one
runs. Open tools make the pictures and the GDS (KLayout, OpenROAD's viewer)
and run what the sign-off command runs.
