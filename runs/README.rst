====
Runs
====

One row for each run that decided something. Slacks are at SS on core_clk, in ps; a placement stage has
ideal clocks. Area is the standard-cell area as sign-off counts it (no taps, end caps or fill). Overflow is
the global router's count of tracks over capacity. A dash means that the stage did not produce the figure.

Each release, with its commit, its release runs and what it closed, is described in `Releases <releases.rst>`__.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - bd5a43e
     - detailed placement, 32 lanes
     - -266.4 legal, 0.0 repaired
     - -6,211 legal, 0 repaired
     - +17.8
     - 532 (trial, no clocks)
     - -
     - 9,332
     - r01-first-synthesis.rst
   * - r02
     - bd99878
     - detailed placement, 16 lanes
     - -34.3 global, 0.0 repaired
     - -59.0 global, 0 repaired
     - +20.4
     - -
     - -
     - 7,611
     - r02-placement-16-lanes.rst
   * - r03
     - bd99878
     - early sign-off on r01's DEF
     - -
     - -
     - -
     - -
     - -
     - -
     - r03-early-signoff.rst
   * - r04
     - 077957e
     - mutants, no mutant applied
     - -
     - -
     - -
     - -
     - -
     - -
     - r04-mutants-reading.rst
   * - r05
     - 077957e
     - routed, ECO round, GDS
     - +31.4
     - 0
     - +10.3
     - 0
     - 0
     - -
     - r05-first-route.rst
   * - r06
     - 462d8c8
     - full sign-off
     - 0.0 (met)
     - 0
     - +10.1; shift -136.5
     - 0
     - 0 (drc pass)
     - 7,594
     - r06-first-signoff.rst
   * - r07
     - f150371
     - full sign-off
     - 0.0 (met)
     - 0
     - +10.4; shift -114.2
     - 0
     - 0 (drc pass)
     - 7,584
     - r07-second-signoff.rst
   * - r08
     - cd2d569
     - electrical, slack and clocks checks
     - 0.0 (met)
     - 0
     - +10.5; shift -114.0
     - 0
     - -
     - 7,584
     - r07-second-signoff.rst
   * - r10
     - 4518bb9
     - routed, ECO round, GDS; slack and electrical checks
     - 0.0 (met)
     - 0
     - +10.3; shift -36.0
     - 0
     - 0
     - -
     - r10-third-signoff.rst
   * - r11
     - 21a68be
     - routed, ECO round in both modes; slack and electrical checks
     - 0.0 (met)
     - 0
     - +10.3; shift +10.5
     - 0
     - 0
     - -
     - r10-third-signoff.rst
   * - r12
     - 68debd3
     - make signoff from a clean checkout: SIGNOFF PASS
     - 0.0 (met)
     - 0
     - +10.3; shift +10.5
     - 0
     - 0 (drc pass)
     - 7,899
     - r10-third-signoff.rst
   * - r13
     - da097e1
     - mutant survivors of r12: enable table check
     - -
     - -
     - -
     - -
     - -
     - -
     - r13-mutant-survivors.rst
   * - r14
     - c44efa4
     - make signoff from a clean checkout: SIGNOFF PASS, lock and record compared
     - 0.0 (met)
     - 0
     - +10.3; shift +10.5
     - 0
     - 0 (drc pass)
     - 7,899
     - r10-third-signoff.rst
   * - r15
     - 20a75bb
     - hold buffers by class; chains by clock branch, ECO constraints after parasitics, leakage SRAM lead; slack, clocks and electrical only
     - +26.5
     - 0
     - +10.4; shift +10.4
     - 0
     - 0 (route)
     - -
     - r15-hold-classes.rst
   * - r16
     - 0e63047
     - IR drop on r12's layout with feed points over the whole die (grid and ir only)
     - -
     - -
     - -
     - -
     - -
     - -
     - r16-ir-grid.rst
   * - r17
     - cd3fbd1
     - bench, coverage and mutants with the spacing boundary bursts
     - -
     - -
     - -
     - -
     - -
     - -
     - r17-mutant-96.rst
   * - r18
     - 06f37c2
     - hand-off views of r12's layout against flat timing
     - -
     - -
     - -
     - -
     - -
     - -
     - r18-models-vs-flat.rst
   * - r19
     - 0d27b41
     - make signoff --record from a clean checkout: SIGNOFF PASS with the outline goal
     - +26.5
     - 0
     - +10.4; shift +10.4
     - 0
     - 0 (drc pass)
     - 7,798
     - r19-closure-signoff.rst
   * - r20
     - 3b0d159
     - release 1.0: make signoff --release from a clean checkout, SIGNOFF PASS, record compared, hand-off built
     - +26.5
     - 0
     - +10.4; shift +10.4
     - 0
     - 0 (drc pass)
     - 7,798
     - r20-release.rst
   * - r21
     - b172b80
     - grade 2 (842.1 ps) measured before any change: synthesis, placement, tree; global route stopped on 1 gcell
     - -58.9 global, -14.2 at the tree (stretch_req)
     - -626.4 global
     - +4.0 (FF, tree)
     - 1
     - -
     - -
     - r21-grade2-measure.rst
   * - r22
     - febb5fb
     - grade 2 first closure layout, make GRADE=2 signoff --record: SIGNOFF FAIL on the die area goal alone
     - +34.0
     - 0
     - +10.3; shift +10.3
     - 0
     - 0 (drc pass)
     - 8,078
     - r22-grade2-first-closure.rst
   * - r23
     - b85f698
     - grade 2 on the frozen outline, make GRADE=2 signoff --record: SIGNOFF PASS ponoka_dpm_g2, 10 of 12 steps (one listed bench miss)
     - +21.6
     - 0
     - +9.7; shift +9.7
     - 0
     - 0 (drc pass)
     - 8,065
     - r23-grade2-closure.rst
   * - r24
     - cdae6a6
     - release 1.1, grade 1: make signoff --release from a clean checkout, SIGNOFF PASS (29), 12 of 12 steps, same DEF as r19
     - +26.5
     - 0
     - +10.4; shift +10.4
     - 0
     - 0 (drc pass)
     - 7,798
     - r24-release-1.1-grade1.rst
   * - r25
     - cdae6a6
     - release 1.1, grade 2: make GRADE=2 signoff --release from a clean checkout, SIGNOFF PASS (29), 11 of 12 steps (listed miss), same DEF as r23
     - +21.6
     - 0
     - +9.7; shift +9.7
     - 0
     - 0 (drc pass)
     - 8,065
     - r25-release-1.1-grade2.rst
   * - r26
     - d54a916
     - testbench alone: the cfg reset taken where the design takes it, the cfg reset sweep, planted faults, seeds; every test passes at both grades in both simulators
     - -
     - -
     - -
     - -
     - -
     - -
     - r26-cfg-reset-bench.rst
   * - r27
     - 551697b
     - grade 1 on the new bench: make signoff --record, SIGNOFF PASS (29, faults among them), 13 of 13 steps, same DEF as r19; runs/signoff.csv unchanged
     - +26.5
     - 0
     - +10.4; shift +10.4
     - 0
     - 0 (drc pass)
     - 7,798
     - r27-record-grade1.rst
   * - r28
     - 551697b
     - grade 2 on the new bench: make GRADE=2 signoff --record, SIGNOFF PASS (29), 13 of 13 steps (the enable table's refit_opchange passes), same DEF as r23; runs/signoff.csv unchanged
     - +21.6
     - 0
     - +9.7; shift +9.7
     - 0
     - 0 (drc pass)
     - 8,065
     - r28-record-grade2.rst
   * - r29
     - b81dbf2
     - release 1.2, grade 1: make signoff --release from a clean checkout, SIGNOFF PASS (30), 13 of 13 steps, same DEF as r19
     - +26.5
     - 0
     - +10.4; shift +10.4
     - 0
     - 0 (drc pass)
     - 7,798
     - r29-release-1.2-grade1.rst
   * - r30
     - b81dbf2
     - release 1.2, grade 2: make GRADE=2 signoff --release from the same checkout, SIGNOFF PASS (30), 13 of 13 steps, same DEF as r23
     - +21.6
     - 0
     - +9.7; shift +9.7
     - 0
     - 0 (drc pass)
     - 8,065
     - r30-release-1.2-grade2.rst
   * - r31
     - 14ab58a, 5e9b3ba
     - the planned clock-tree procedure of both grades: the steps that led to it, plan against measure by level, and the procedure on three placements of each grade (make clock-placements)
     - -
     - -
     - -
     - 0
     - -
     - -
     - r31-clock-procedure.rst
   * - r32
     - 14ab58a
     - grade 1 on the planned clock tree, make signoff --record, SIGNOFF PASS (29), 13 of 13 steps; insertion 304.4 ps at SS
     - +29.0
     - 0
     - +7.9; shift +11.6
     - 0
     - 0 (drc pass)
     - 7,916
     - r32-record-grade1.rst
   * - r33
     - 14ab58a
     - grade 2 on the planned clock tree, make GRADE=2 signoff --record, SIGNOFF PASS (29), 13 of 13 steps; insertion 303.6 ps at SS
     - +27.5
     - 0
     - +9.9; shift +9.9
     - 0
     - 0 (drc pass)
     - 8,225
     - r33-record-grade2.rst
   * - r34
     - 59b3771
     - release 1.3, grade 1: make signoff --release from a clean checkout, SIGNOFF PASS (30), 13 of 13 steps, same DEF as r32
     - +29.0
     - 0
     - +7.9; shift +11.6
     - 0
     - 0 (drc pass)
     - 7,916
     - r34-release-1.3-grade1.rst
   * - r35
     - 59b3771
     - release 1.3, grade 2: make GRADE=2 signoff --release from the same checkout, SIGNOFF PASS (30), 13 of 13 steps, same DEF as r33 (a first attempt lost its rtl check to an out-of-memory kill and was run again alone)
     - +27.5
     - 0
     - +9.9; shift +9.9
     - 0
     - 0 (drc pass)
     - 8,225
     - r35-release-1.3-grade2.rst
   * - r36
     - 3e62473 to feb05a4
     - clock power by level of releases 1.2 and 1.3 and ten trials of the 1.4 procedure, each laid out in both grades and measured on the workload; the split after, and the plan's budget against the measure
     - -
     - -
     - -
     - 0
     - -
     - -
     - r36-clock-power.rst
   * - r37
     - feb05a4
     - grade 1 on the clock procedure of 1.4, make signoff --record, SIGNOFF PASS (29); insertion 294.3 ps at SS, clock network 3.19 mW on the workload
     - +25.1
     - 0
     - +8.7; shift +11.2
     - 0
     - 0 (drc pass)
     - 7,781
     - r37-record-grade1.rst
   * - r38
     - feb05a4
     - grade 2 on the clock procedure of 1.4, make GRADE=2 signoff --record, SIGNOFF PASS (29); insertion 294.4 ps at SS, clock network 3.70 mW on the workload
     - +36.1
     - 0
     - +10.4; shift +10.4
     - 0
     - 0 (drc pass)
     - 8,132
     - r38-record-grade2.rst
   * - r39
     - f8864f3
     - release 1.4, grade 1 from a clean checkout, make signoff --release, SIGNOFF PASS (30), 13 of 13 steps; the routed DEF of r37 byte for byte
     - +25.1
     - 0
     - +8.7; shift +11.2
     - 0
     - 0 (drc pass)
     - 7,781
     - r39-release-1.4-grade1.rst
   * - r40
     - f8864f3
     - release 1.4, grade 2 from the same checkout, make GRADE=2 signoff --release, SIGNOFF PASS (30), 13 of 13 steps; the routed DEF of r38 byte for byte
     - +36.1
     - 0
     - +10.4; shift +10.4
     - 0
     - 0 (drc pass)
     - 8,132
     - r40-release-1.4-grade2.rst
   * - r41
     - c2731ea
     - stretch hold (release 1.5), grade 1: ECO on r39's routed block, signoff --record, SIGNOFF PASS (30); 102 cells added, 3 hold buffers replaced, none moved
     - +25.1
     - 0
     - +8.7; shift +11.1
     - 0
     - 0 (drc pass)
     - 7,792
     - r41-stretch-hold-grade1.rst
   * - r42
     - c2731ea
     - stretch hold (release 1.5), grade 2: ECO on r40's routed block, SIGNOFF FAIL: scan-enable slew 385 ps on two new flops, rtl check killed (exit -9)
     - +23.7
     - 0
     - +7.6; shift +7.6
     - 0
     - 0 (drc pass)
     - 8,145
     - r42-stretch-hold-grade2.rst
   * - r43
     - aa4ad4e
     - stretch hold (release 1.5), grade 2 again with each new flop on its nearest flop's scan enable, signoff --record: every check passed but rtl, whose reader was killed (exit -9) beside other runs
     - +27.4
     - 0
     - +2.7; shift +2.7
     - 0
     - 0 (drc pass)
     - 8,144
     - r43-stretch-hold-grade2.rst
   * - r44
     - d4559f2
     - synthesis of both grades and both stretch-hold copies, signoff --only lock,size at the planned 47,000 cells: all four pass (47,426 to 50,693 logic cells against 70,500)
     - -
     - -
     - -
     - -
     - -
     - -
     - r44-size-check.rst
   * - r45
     - ee9e9cd
     - the testbench at 32 and 64 refit lanes, both grades' periods: 22 of 26 runs pass and the 4 listed misses fail (testbench limits at those lane counts); the failing case with the second bank select's reset inverted fails all three of its 64-lane runs
     - -
     - -
     - -
     - -
     - -
     - -
     - r45-bench-lanes.rst
