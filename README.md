# Eirene-SDD

Eirene-SDD is the stylus downlink decoder of a tablet touch controller. It
takes 8-bit coherent samples of 96 electrodes at 300 kS/s, correlates them
against 32 hypotheses of up to four pens, combines the electrodes into
metrics, decides the pens strongest first with cancellation of each decided
pen from the weaker ones, tracks each pen's code timing, and reports symbol,
strength and position of every pen once a symbol. It is one flat sky130hd
block, `sdd`, with nine 256x32 SRAMs, closed at 78 MHz, with a 48 MHz AHB-Lite
host port.

![layout](doc/layout.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the integrator's notes in `doc/integration.rst`, the
plan's review findings in `doc/design_review.rst`, and the verification in
`doc/verification.rst`. Runs are recorded in `runs/`.

## Status

The base design is signed off: the whole sign-off of run r06 (commit
6371ffc) ended in SIGNOFF PASS, and our own checks passed on the same layout.
Two figures differ from the plan and are explained below the table: the cell
count and the sign-off command's utilization figure. The RTL is frozen at
commit 504cdd0: later RTL changes need a reason from a report, a review or a
failing test. The metal-only respin with its two changes has not been
started.

## Targets and results

Figures come from the whole sign-off run r06 on its routed layout (commit
6371ffc) unless the row names another run; `runs/` has each record.

| target (specification) | result | run |
| --- | --- | --- |
| core clock 78 MHz, setup at ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty | +0.851 ns worst slack | r06 |
| fabric clock 48 MHz (0.6 ns), scan clock 20 MHz (0.6 ns) | met; shift setup +17.7 ns | r06 |
| hold at ff_n40C_1v95, 50 ps uncertainty | +0.088 ns func, +0.090 ns shift | r06 |
| port budgets: sample bus 5.1 ns, AHB 9.4 ns in and out, reports 6.4 ns | constrained against the mean clock arrival; sdc, clocks and slack pass | r06 |
| 2:1 rectangle, long side south, all pins south | 3,322 x 1,661 um die, 322 pins on the south edge in order | r06 |
| 46% utilization | 46.68% over the core (own check); the sign-off command's figure is 68.4%, see below | r06 |
| signals on met1 to met4, grid on met4 and met5 | met1 to met4 signals; met1 rails, met4 and met5 straps | r06 |
| static IR drop at most 3% per rail, 5 mW a SRAM | 0.82% worst rail (estimate: typical SRAM view) | r06 |
| spares 2 to 3% of cell area, every row point within 60 um of each kind | 2.38%, worst reach 54.6 um | r06 |
| spare flops on clock leaves and in chains | 375 of 375 | r06 |
| symbol-end decision at most 28 cycles | 26 (`decision_cycles`) | r06 bench |
| set cycles at most 260 (300 kS/s) | 228 (`set_cycles`) | r06 bench |
| about 38,000 cells | 48,970 at synthesis, 77,219 placed with repair, clock and spare cells | r06 |
| DRC and LVS clean | 0 markers, LVS clean | r06 |
| antennas, router | 0 and 0 | r06 |
| coverage 90% lines and branches | 98.8% lines, 98.3% branches | r06 |
| mutants 85% and 70% | 93.3% and 95% | r06 |
| power (workload) | 95.2 mW, of which 72.1 mW in the SRAMs (estimate) | r06 |

The cell count is far above the plan's estimate. The decision unit alone is
about 23,000 cells, because its four decide-and-cancel steps run their
comparators, multipliers and 32 saturating cancel adders in parallel to fit
the 28-cycle budget. Fewer lanes would not fit the set budget (at `LANES` =
6 a last set takes 292 cycles), so `LANES` stays at 8. The locked limits plan
76,000 cells where the requirements estimate about 38,000; the size check
would pass against either, since 48,970 synthesized cells lie under
1.5 x 38,000 = 57,000.

The sign-off command takes the core as the bounding box of the rows
(3,302 x 1,118 um). The plan keeps rows out of the channels and of the strip
above the north SRAM row, so that box leaves out the top 543 um of the core
while counting the SRAMs there, and the command reads 68.4%. Over the whole
core the design fills 46.7%.

Global routing leaves 73 tracks over the adjusted capacity on 67 gcell edges
along the south pin band, none short of real tracks, and detailed routing is
clean. Every SRAM figure (path delays, power, drop) rests on the SRAM's
typical view and is an estimate.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, testbench,
mutants), the flow through placement with the constraint, floorplan, scan and
spare checks, equivalence of the placed netlist to the RTL, the scan shift and
reset simulations, the model self-check, and the sign-off command's early
check on the placed design.

The whole flow, from RTL to GDS, and the whole sign-off:

    make signoff

Results land in `build/`, which may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each one
runs. Open tools make the pictures and the GDS (KLayout, OpenROAD's viewer)
and run what the sign-off command runs.
