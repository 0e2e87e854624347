Runs
====

One row a run that decided something. Timing is at ss_100C_1v60 in mode
func, with 5% OCV and the specification's uncertainty; before the clock tree
the clocks are ideal, so hold figures there mean little. Area is the
standard-cell area without taps, spares included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - utilization
     - cell area (um2)
   * - r01
     - f688643
     - placement
     - +0.180
     - 0.000
     - +0.153 (ideal)
     - not routed
     - not routed
     - 50.55%
     - not measured
   * - r02
     - 04b2185
     - placement
     - -0.156
     - -0.457
     - -0.045 (ideal)
     - not routed
     - not routed
     - 45.94%
     - 729,900
   * - r03
     - e92fc4b
     - routed, GDS
     - +0.526
     - 0.000
     - +0.103
     - 172 tracks on 155 edges over the adjusted capacity, none short of tracks
     - 0 router markers
     - 46.73%
     - 772,570
   * - r04
     - e92fc4b
     - whole sign-off of r03
     - +0.557
     - 0.000
     - +0.069
     - as r03
     - 55 (npc.2, KLayout deck)
     - 46.73% (sign-off figure 68.4%)
     - 772,570
   * - r05
     - 6498b0d
     - whole sign-off, stopped before DRC
     - +0.311 (routed estimate)
     - 0.000
     - passed at every corner
     - 97 tracks on 88 edges over the adjusted capacity, none short of tracks
     - not reached
     - 46.66%
     - not recorded
   * - r06
     - 6371ffc
     - whole sign-off, SIGNOFF PASS
     - +0.851
     - 0.000
     - +0.088
     - 73 tracks on 67 edges over the adjusted capacity, none short of tracks
     - 0
     - 46.68% (sign-off figure 68.4%)
     - 770,141
   * - r07
     - 3cf5dcb to c718085
     - development builds at the frozen outline, to global route or GDS
     - not recorded
     - not recorded
     - not recorded
     - 0 edges over the adjusted capacity in the last build, before and after repair
     - 0 router markers where routed
     - not recorded
     - not recorded
   * - r08
     - c718085
     - whole sign-off of the base, SIGNOFF PASS; cut off before the respin
     - +0.922
     - 0.000
     - +0.085
     - 0 edges over the adjusted capacity, before and after repair
     - 0
     - 46.28% (sign-off figure 67.5%)
     - 785,353
   * - r09
     - 3ba633c
     - whole sign-off of the base (SIGNOFF PASS, as r08) and of the respin (SIGNOFF FAIL, electrical)
     - +0.922 base, +0.118 respin
     - 0.000
     - +0.085
     - 0 edges over the adjusted capacity
     - 0 in both
     - 46.28% (sign-off figure 67.5%)
     - 785,353
   * - r10
     - fb20cdc
     - release 1.0: whole sign-off of the base and of the respin, SIGNOFF PASS on both
     - +0.922 base, +0.922 respin
     - 0.000
     - +0.085
     - 0 edges over the adjusted capacity
     - 0 in both
     - 46.28% (sign-off figure 67.5%)
     - 785,353
   * - r11
     - 7762aab
     - release 1.1 (SRAM driver strips, respin recut): whole sign-off of the base and of the respin, SIGNOFF PASS on both, every own check passing
     - +0.839 base, +0.839 respin
     - 0.000
     - +0.055
     - 0 edges over the adjusted capacity
     - 0 in both
     - 46.21% (sign-off figure 47.1%)
     - 779,606
   * - r12
     - 5c189b8
     - release 1.2 (stepping B: ID version 2, clock spacing bands in the ECO route): whole sign-off of the base and of the respin, SIGNOFF PASS on both, every own check passing
     - +0.839 base, +0.840 respin
     - 0.000
     - +0.055
     - 0 edges over the adjusted capacity
     - 0 in both
     - 46.21% (sign-off figure 47.1%)
     - 779,606
   * - r13
     - 824646c
     - sdd6: two floorplans at the estimated outline, each routed; one SRAM column a wing chosen (figures of the chosen one)
     - +1.230
     - 0.000
     - +0.076
     - 0 edges over the adjusted capacity (the first sketch: 1 before repair)
     - 0 router markers
     - 46.23%
     - 725,279
   * - r14
     - 3690c83
     - sdd6 at the frozen outline of 3,052 x 1,526 um, routed, GDS
     - +0.946
     - 0.000
     - +0.095
     - 0 edges over the adjusted capacity
     - 0 router markers
     - 45.96%
     - 721,283
   * - r15
     - 8b7a3c6
     - sdd6: sign-off of the timing and layout groups, electrical failed on one strip spare flop, passed with its late scan repeater
     - +1.229
     - 0.000
     - +0.083
     - 0 edges over the adjusted capacity
     - 0 router markers
     - 46.18% (sign-off figure 47.4%)
     - 731,040
   * - r16
     - 8b7a3c6
     - sdd6: whole sign-off, SIGNOFF FAIL on the record check alone (no sdd6 row in runs/signoff.csv); own checks pass but the four-state reset run, whose bench writes the base's SRAM 9 map
     - +1.229
     - 0.000
     - +0.083
     - 0 edges over the adjusted capacity
     - 0
     - 46.18% (sign-off figure 47.4%)
     - 731,040
   * - r17
     - 22cf75b
     - release 2.0 (six-lane derivative sdd6): whole sign-off of stepping A, stepping B and sdd6, SIGNOFF PASS on all three, every own check passing; A and B equal to r12 byte for byte
     - +0.839 A, +0.840 B, +1.229 sdd6
     - 0.000
     - +0.055 A and B, +0.083 sdd6
     - 0 edges over the adjusted capacity
     - 0 in all three
     - 46.21% A, 46.18% sdd6 (sign-off figures 47.1% and 47.4%)
     - 779,606 A, 731,040 sdd6
   * - r18
     - 4c5d7ef to 4898d1b
     - sdd6 rebuilt with the crossing fixes: the first rebuild failed electrical (a strip spare flop's scan enable at 0.5865 ns); strip scan enable buffers cleared it; later rebuilds passed every check but the record
     - +1.043 at fd6aeb6, +0.476 at 4898d1b
     - 0.000
     - +0.096, +0.086
     - 0 edges over the adjusted capacity
     - 0
     - 45.84% (sign-off figure 47.0%)
     - 715,874
   * - r19
     - da819a0
     - release 2.1: whole sign-off of stepping A, stepping B and sdd6, SIGNOFF PASS on all three, A and B equal to r12 byte for byte; two steps of our own checks failed on two tables
     - +0.839 A, +0.840 B, +0.476 sdd6
     - 0.000
     - +0.055 A and B, +0.086 sdd6
     - 0 edges over the adjusted capacity
     - 0 in all three
     - 46.21% A, 45.84% sdd6 (sign-off figures 47.1% and 47.0%)
     - 779,606 A, 715,874 sdd6
   * - r20
     - 52336f4
     - the two failed steps of r19 rerun on its build after the tables were mended: both pass
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
     - as r19
   * - r21
     - efdfbbb to 776869b
     - sdd6 rebuilt with the configuration request fix (finding X4): every sign-off check passed but the record, whose figures moved; configuration race case and property check pass on sdd6 and fail on A and B; three fixes of X5 tried and not taken
     - +0.801 sdd6
     - 0.000
     - +0.076 sdd6
     - not read
     - 0
     - not read
     - 720,120 sdd6
   * - r22
     - 9b37dc1
     - release 2.1: whole sign-off of stepping A, stepping B and sdd6 with its fifth patch, SIGNOFF PASS on all three, A and B equal to r12 byte for byte; one step of our own checks failed on sdd6's timing model at ss (hrdata[8] 36.4 ps pessimistic, limit 25 ps)
     - +0.839 A, +0.840 B, +0.801 sdd6
     - 0.000
     - +0.055 A and B, +0.076 sdd6
     - not read
     - 0 in all three
     - 46.21% A, 45.94% sdd6 (sign-off figures 47.1% and 47.1%)
     - 779,606 A, 720,116 sdd6
   * - r23
     - c95d0f3 to 9f8fcfc
     - sdd6 rebuilt with the event link (finding F2): every sign-off check passed but the record, whose figures moved; P3 proved with both resets free at 33 hclk edges and failing at 32, the event reset race case passes on sdd6 and fails on release 2.1's; the timing model's joint-input term found (finding F1) and the views written and checked with it off
     - +1.014 sdd6
     - 0.000
     - +0.090 sdd6
     - not read
     - 0
     - not read
     - 720,810 sdd6
   * - r24
     - 6eb56a6
     - release 2.2: whole sign-off of stepping A, stepping B and sdd6 with its event link, SIGNOFF PASS on all three, A and B equal to r12 byte for byte, 29 of 29 steps of our own checks; sdd6's timing model within 0.4 ps optimistic to 7.4 ps pessimistic at ss
     - +0.839 A, +0.840 B, +1.014 sdd6
     - 0.000
     - +0.055 A and B, +0.090 sdd6
     - not read
     - 0 in all three
     - 46.21% A, 45.95% sdd6 (sign-off figures 47.1% and 47.1%)
     - 779,606 A, 720,813 sdd6
   * - r25
     - edb2691 (release 2.2's sdd6, rebuilt)
     - findings G1 and G2: the sign-off timer's slacks match the layout tool's with the joint-input term off (within -1.25 to +0.80 ps at ss), and haddr[0]'s hold falls 8.42 ps below them with it on, so the views hook stands; r24's spare share was read on the placed design, and the final one is 2.600% (2.800% with ties)
     - +1.014 sdd6
     - 0.000
     - +0.090 sdd6
     - not read
     - not run
     - not read
     - 720,813 sdd6
   * - r26
     - 8220f2f
     - sdd6_84 at 11.9 ns: first placement missed by 35 ps in the decision unit's product stages, closed by the flow's own sizing and buffering at the clock tree and global route stages with no change; sign-off passed every check but the record (no row yet)
     - -0.035 placed, +0.983 sign-off
     - -0.119 placed, 0.000
     - +0.088
     - 1 track on 1 gcell edge after rip-up
     - 0
     - 46.18%
     - 731,310
   * - r27
     - 8359d47
     - release 3.0: whole sign-off of stepping A, stepping B, sdd6 and the speed grade sdd6_84, SIGNOFF PASS on all four, A and B equal to r12 and sdd6 to release 2.2 byte for byte, 39 of 39 steps of our own checks; the grade equal to r26
     - +0.839 A, +0.840 B, +1.014 sdd6, +0.983 sdd6_84
     - 0.000
     - +0.055 A and B, +0.090 sdd6, +0.088 sdd6_84
     - not read
     - 0 in all four
     - 46.21% A, 45.95% sdd6, 46.18% sdd6_84
     - 779,606 A, 720,813 sdd6, 731,311 sdd6_84
   * - r28
     - 0656e14
     - release 3.1: the weight run's mend as change 4 of stepping B (8 cells, 7 spares) and as sdd6's patch rtl_weight_run with new layouts of sdd6 and sdd6_84; SIGNOFF PASS on all four levels, A equal to r12, 40 of 40 steps of our own checks
     - +0.839 A, +0.840 B, +0.545 sdd6, +0.773 sdd6_84
     - 0.000
     - +0.055 A and B, +0.095 sdd6, +0.090 sdd6_84
     - sdd6 1 track on 1 gcell edge, sdd6_84 8 tracks on 8 edges, after rip-up
     - 0 in all four
     - 46.21% A, 46.17% sdd6, 46.12% sdd6_84
     - 779,606 A, 730,556 sdd6, 728,556 sdd6_84
   * - r29
     - d33c9e0
     - release 3.2: stepping B's RTL carries rtl_decide_assertion, no gate changed; SIGNOFF PASS on all four levels, every netlist and final DEF equal to r28, 40 of 40 steps of our own checks
     - +0.839 A, +0.840 B, +0.545 sdd6, +0.773 sdd6_84
     - 0.000
     - +0.055 A and B, +0.095 sdd6, +0.090 sdd6_84
     - as r28 (same layouts)
     - 0 in all four
     - 46.21% A, 46.17% sdd6, 46.12% sdd6_84
     - 779,606 A, 730,556 sdd6, 728,556 sdd6_84
