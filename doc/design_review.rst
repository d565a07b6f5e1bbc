========================
Ponoka-DPM design review
========================

The block plan was reviewed against the requirements alone before design work.
Each case was worked through the plan step by step and its budgets were recomputed, and only faults shown by a failing case were kept.
The plan was fixed for each finding below.
Each row names the testbench run that covers it (the name given to ``+test``) or the run record, and says plainly where a run has not been made yet.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - At power-up the meter is off, so the rg_front and rg_back gates stay shut through the synchronous reset, stretch_req, pwr_valid and energy_valid leave reset unknown, and the weight-store controller is still unknown when its first load opens its gate.
     - Each regional enable ORs the synchronized core reset, and each reset is held for at least four cycles of its clock.
     - boot, which checks in four-state simulation that every control output is known and 0 after reset
   * - DR-2
     - serious
     - Software clears METER_ON while stretch_req is 2, the rg_back gate closes, and the frozen request keeps the clock generator stretching.
     - The stretch_req, pwr_valid and energy_valid registers are on the ungated clock and clear at the first edge with the meter off, energy_valid after one last pulse for an interval that had already ended.
     - droop, which clears METER_ON while stretch_req is 1, 2 and 3 and checks all three outputs
   * - DR-3
     - serious
     - Bring-up writes the leakage table, thresholds and group scales with the meter off, but their clocks are stopped, so the writes are lost and a leakage read never responds. A change of operating point with the meter off also leaves stale leakage and threshold values.
     - Thresholds and scales are cfg_clk registers read over the timed 2:1 crossing. The rg_back enable includes a pending lookup or leakage access. Lookups run at the end of a core reset and at each change of operating point or temperature band, meter on or off.
     - boot, which writes and reads back every table and scale with the meter off and bounded response times, changes the operating point and then compares the outputs with the meter on
   * - DR-4
     - serious
     - With D computed as 8 x sum4 - sum32, any held step above 3.6% of full scale raises a request whatever 16-bit threshold is set.
     - D is the difference of the window means, 17 bits signed in the units of P, and STEP works in the same units.
     - droop, with a 10% and a 15% step and a fall from full scale to zero
   * - DR-5
     - serious
     - With 16 lanes, a change of operating point one cycle after a window closes lets the new row load before the write-back, so the merged half row comes from the wrong operating point.
     - The window's row is latched at its opening, a load waits while an update is in flight, and a change of operating point while a window is open discards it.
     - refit_opchange, which moves the change from 8 cycles before the close to 76 after it at ``REFIT_LANES`` 16 and checks every row touched
   * - DR-6
     - serious
     - A tlm reset alone after an odd number of samples makes the core take a sample of 0 that drives a group's weights down. A core reset alone replays an old sample, a long tlm reset wraps the activity counters, and back-to-back samples silently lose two in three.
     - The core's request synchronizer has no reset, and its seen and acknowledge flops follow the request while either reset is asserted (see also DR-15). Either reset and a window of 65,535 cycles discard and count the open window. Samples closer than four tlm_clk cycles are dropped and counted.
     - tlm_resets (each reset alone after an odd and an even sample count, a sample during a core reset, a back-to-back burst), long_windows (a 65,535-cycle window and a 100 us tlm reset), domain_resets
   * - DR-7
     - serious
     - A core reset alone just after the slave accepts a read or write of a core resource leaves that transfer without a response, and the master hangs.
     - The slave holds its ready outputs low from the first cfg_clk edge after the synchronized core reset rises, and ends a core-resource transfer accepted before that edge or cut by the reset with SLVERR and read data 0.
     - axi_core_reset, which resets the core 0 to 8 cycles after each read and write handshake to WSEL, WSTAGE, WCMD and LEAK and makes an access in the first cfg cycle after the reset, and domain_resets
   * - DR-8
     - serious
     - After a core reset alone at steady load the delay line restarts from zeros and holds stretch_req at 3 for 29 samples. After a drop of operating point the long window mixes two scales and misses a real 30% step, and after a core reset the leakage value stays 0.
     - The droop history restarts from the first sample at the end of a core reset, at meter on and at each reload, with the new threshold and a request of 0 for that sample. The leakage lookup runs at the end of a core reset.
     - core_reset_load (core reset at steady load, meter off and on across a load change, reloads down and up with a 30% step 0 to 30 cycles later)
   * - DR-9
     - serious
     - The stage budget assumed 60 ps of clock-to-Q, but the kit's scan flop gives 113 to 116 ps on RVT at SS, so the group-scale and 8-way-sum stages miss by 120 to 200 ps.
     - The datapath is built on LVT, the scale product stays in carry-save form, and the 16-row reduction and the 24-bit adder take separate stages, for seven cycles from evt_vec to stretch_req.
     - runs r01 (32 lanes, -266.4 ps after legalization, all on refit multiply paths) and r02 (16 lanes, -34.3 ps at global placement, 0.0 after setup repair), with ideal clocks at SS, the early sign-off run r03, and latency for the seven cycles
   * - DR-10
     - serious
     - With the scan mux, root driver and gate counted, a capture flop at the west corner sees 366 to 422 ps of insertion against the 350 ps cap, and stretch_req has 52 ps of slack from the pin, not 143.
     - The tree is budgeted by segment, with one root stage on M7 to the hub, long hauls on M7, no leaf gate far from the hub, and an ungated branch for the capture flops if needed. stretch_req is budgeted with the kit's clock-to-Q and the 5% derate.
     - runs r05 and r06: the clock report script on the routed, extracted block gives 331.2 ps of insertion and 12.6 ps of skew at SS (190.5 and 17.7 ps at FF), and sign-off times stretch_req with propagated clocks in r06; in run r12 the same script gives 320.6 ps and 20.1 ps at SS (187.5 and 15.3 ps at FF)
   * - DR-11
     - minor
     - The kit's model of fakeram7_256x32 ORs each write into the old word and drives X while idle, so a leakage write and read-back fails in simulation and energy_data goes unknown.
     - The project models both macros itself, with overwrite and held read data, and the lookup result is registered.
     - boot (a leakage entry written and read back with two values, and energy_data known at every pulse), collisions
   * - DR-12
     - minor
     - Counting several thousand well taps and end caps as placed cells would push the REFIT_LANES choice from 32 to 16.
     - A placed cell is counted as the sign-off's placed_cells counts it, and taps are reported apart.
     - runs r01 and r02 (64,317 and 51,442 placed cells, taps and end caps counted apart), and the floorplan and scan check in CI, which prints the counts by class
   * - DR-13
     - minor
     - With the macro clocks 50 ps early, short address and enable paths keep only a few ps of hold at FF.
     - None in the plan beyond accepting hold buffers on those pins, because the early clock is what keeps the long write bus free of them.
     - runs r05 and r06: the SRAM clocks lead their region by 50 to 63 ps at SS and 20 to 30 ps at FF, and hold at FF passes on every macro input after the ECO round; run r12: 44.5 to 55.8 ps at SS and 20.6 to 27.2 ps at FF, with hold met
   * - DR-14
     - minor
     - The plan gave 65,280 as the largest power sample, but 8 x 8,160 x 255 / 256 is 65,025.
     - Corrected.
     - droop and latency, whose full-scale cases give P = 65,025

Further cases
=============

These cases were found later by reading the fixed plan, and each is fixed in the specification and the RTL.

.. list-table:: Cases found after the review
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-15
     - serious
     - With the tlm request toggle resetting to the synchronized acknowledge while the core's flops follow the request, a tlm reset with a sample in flight sends the two toggles back and forth around both synchronizers. When the two sides leave reset at different times, the core can see a last change and take a false sample.
     - The request toggle resets to the constant 0, and the core's copy of the tlm reset is the tlm domain's synchronized reset passed into core, so the core follows until the request is stable.
     - tlm_resets, domain_resets (tlm_valid during a tlm reset and at the second and fourth edge after it)
   * - DR-16
     - serious
     - Software clears REFIT_ON while an update is in flight, the rg_refit gate closes with the update still busy, and since no load may start during an update, no later change of operating point is ever loaded.
     - rg_refit stays enabled while an update is in flight, and the update completes.
     - collisions, which clears REFIT_ON and then METER_ON while an update is in flight
   * - DR-17
     - minor
     - Software rewrites the leakage entry of the current operating point and temperature band, but a lookup ran only on a change of index, so the old value stayed in use until the next change.
     - A write to the entry at the current index starts a new lookup, with the meter on or off.
     - boot, collisions (a write to the entry in use with the meter on and off)
   * - DR-18
     - serious
     - The meter is switched off and on again inside a refit window. The window keeps partial counts and closes against a telemetry value that covers unmetered cycles, so the error is not a model error and the update writes a wrong correction into the stored row.
     - Switching the meter or the refit off discards and counts the open window, and a new window opens only at a sample that arrives with both on and valid samples flowing.
     - collisions, which clears REFIT_ON and then METER_ON while a window is open


Findings on the signed-off block
================================

A reading of the records of the first signed-off layout (runs r10 to r14) gave five more findings (R-1 to R-5), and the release 1.0 hand-off two more (R-6, R-7), each answered by a run or a document.
They change no function, and the RTL stays as frozen.

.. list-table:: Findings on the signed-off block
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R-1
     - minor
     - Hold repair inserted 2,604 buffers in run r12, 4.8% of the placed cells, and the specification put about 1,000 of them on the ports' minimum delays of 0 without a count. By class, 1,497 sat on scan hops between regional trees, where a flop behind one gate shifts into a flop behind another with only the trunk in common. The ECO round also read the constraints before the parasitics, so its port budgets counted from another register than sign-off's.
     - The chains are stitched gate by gate within each stripe (26 crossings in all), and the ECO round reads the constraints after the parasitics. The port captures keep 1,087 buffers as the price of the 0 ps minimum delays under the 5% derates, and the specification gives that count.
     - r15 (make hold-classes: 2,604 to 1,170 buffers), r19
   * - R-2
     - minor
     - The SRAM clocks were planned 50 ps ahead of their regions and came out 20.6 to 27.2 ps ahead at FF (run r12), because the lead is built of delay cells and scales with the corner.
     - The weight SRAMs keep 50 ps at SS, since their inputs keep at least 35 ps of hold at FF with no buffer and 110 ps of setup at SS. The leakage SRAM, fed over short wires from cfg_clk registers, leads by 80 ps at SS, and its hold buffers fell from 65 to 13. The specification gives the lead as built.
     - r15 (macro rows of make hold-classes), r19 clock report
   * - R-3
     - minor
     - VSS dropped 2.87% against 1.72% on VDD (run r12) on a grid whose two rails have the same metal, leaving 0.13 points to the 3% limit. The feed script laid each rail's bump sites only between its outer M8 straps, so VSS lost its north row of feed points.
     - Both rails are fed from a 50 um bump grid over the whole die, staggered by half a pitch, 15 points each. The feed model is stated in the specification and the integration notes.
     - r16 (1.85% VDD, 1.79% VSS on r12's layout), r19
   * - R-4
     - minor
     - Sign-off's mutant 96, which loads the refit target in every cycle instead of at the start of an update, survives every run of the testbench. It differs from the design only if a second sample event reaches the core within nine cycles of the one that closed the window.
     - None in the design. The receiver takes the next sample three tlm_clk edges after the last one at the earliest, at least about 14 core cycles between events, and the error term is registered a fixed ten cycles after the start, so no input that the specification allows tells the two apart. It stays listed as a weakness found by reasoning.
     - long_windows (bursts at the spacing boundary), which catches the mutant with tlm_clk at 2.5 ns but not at the specified 5 ns; r17
   * - R-5
     - minor
     - No record named the block's worst setup and hold paths, or what limits them.
     - The closure record lists the five worst setup paths (func, SS) and hold paths (FF, func and shift), each with its limit and what would be tried next.
     - r15 and r19 (make worst-paths)
   * - R-6
     - minor
     - The release notes named release 1.0 by a tag, and a clone of the landed repository carries no tag.
     - Each release is named by its commit alone, in the README and the run records.
     - README, Releases
   * - R-7
     - minor
     - The integration notes did not say which grade's views a chip takes, nor what differs between the two grades' hand-offs.
     - The integration notes give the grade of each hand-off folder and a table of what differs: periods, insertion delay at SS and FF, the cfg_clk offset window, power on the workload, IR drop, reset pulse widths.
     - Ponoka-DPM integration notes, Speed grades; figures from r19 and r23

The plan of speed grade 2 (core_clk at 842.1 ps on the same RTL, outline and slot) carries three review findings of its own, each answered by a run of grade 2.

.. list-table:: Findings of the speed grade 2 review
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G2-1
     - serious
     - Speed grade 2 (core_clk 842.1 ps): the cfg to core and core to cfg setup margins fall to about -76.9 and +12.1 ps at SS. Closing the first only to 0 ps would leave the chip no late offset between the cfg_clk and core_clk pins and halve the early one, and moving the cfg_clk tree cannot help, because the two margins add to a fixed sum.
     - Grade 2 keeps at least 20 ps of setup at SS on each side. Repair raises the crossings' setup uncertainty by 20 ps in grade 2, and ``make crossing-margins`` fails below 20 ps (with a failing case at 1 ps above the layout's own margin). The integration notes give the window as built.
     - r21 (before: +14.7 ps cfg to core after repair) and r23: +38.4 ps cfg to core and +114.1 ps core to cfg at SS; the chip may let cfg_clk lag by 29.2 ps and lead by 25.7 ps
   * - G2-2
     - serious
     - SLVT on an RVT flop takes 10 to 13 ps of clock-to-Q at FF from every scan hop that it launches, and grade 1's worst hold paths are such hops at +10.2 to +11.1 ps, so they would end near 0 to -3 ps.
     - SLVT is given by repair to combinational cells alone; flops, latches and clock gates stay LVT or RVT. Flops that take LVT (the stretch_req flops) and every other change are followed by hold repair at FF after the tree and in the ECO round, and ``make GRADE=2 hold-classes`` counts the buffers by class beside grade 1's release layout.
     - r23: 975 hold buffers against grade 1's 1,170 (scan hops 76 against 42, evt_vec captures 604 against 907); hold +9.7 ps at FF in func and shift
   * - G2-3
     - minor
     - stretch_req's clock-to-output is about 163 ps against the 126 ps budgeted, so an earlier clock on its flops would be the wrong first lever, and it would make their scan hops hops between branches.
     - The flop, its inverter and the port buffer of each bit are placed at the east pins after global placement, with an LVT SDFHx3 and an LVT BUFx6f; the flops' clock is not moved. The port is timed on grade 2's routed block.
     - r21 (before: -14.2 ps, flop 48 um from its pin, 191 ps from clock to pin) and r23: +21.6 ps at SS by sign-off, 116.6 ps from clock to pin

A failing run of grade 2 (r23, r25) led to a reading of the testbench's resets and random streams, which gave
five findings on the testbench and the interface (B-1 to B-5). None changes the RTL.

.. list-table:: Findings on the testbench of release 1.1
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - B-1
     - serious
     - The testbench's cfg_reset task reset the model's cfg registers at the fall of cfg_rst_n, while the design's registers keep their values until the edge after the synchronized reset rises. In refit_opchange at 842.1 ps (four-state simulator, seed 1) an interval ended four core cycles after the fall, energy_valid pulsed for it, and the model counted no interval end.
     - The model follows the two-flop synchronizer and resets its cfg registers at that edge; the outputs keep their bound of six cfg cycles from the fall. The interface states the edge.
     - cfg_reset_window (alone and inside domain_resets), refit_opchange at seed 1 and 842.1 ps, and the faults cfg_reset_third_stage and cfg_regs_reset_late; r26
   * - B-2
     - serious
     - +seed reseeded only the bench's main process, so every seed gave the same stimulus, and a seed could never show a failure that the first did not.
     - Each process that draws numbers restarts its stream from the seed; seed 1 keeps the earlier streams. make bench-seeds runs every test at eight seeds in four states and four in two states, in sign-off for its grade and in CI for both.
     - make bench-seeds; r26 (tables of r27 and r28)
   * - B-3
     - minor
     - The model folded an interval's energy into the budget in the cycle of its last sample, one edge before the energy unit does, so a new ALPHA (written, or reset by a cfg reset) at that edge gave a BUDGET read-back that differed from the design.
     - The model folds it at the next edge with ALPHA as it stands then.
     - cfg_reset_window, offsets 4 to 7 at seeds 1 and 3 to 8; r26
   * - B-4
     - minor
     - The AXI engines of the bench waited without bound for the response of a transfer that a cfg reset had cut.
     - They stop waiting once the slave is in reset; the sweep checks which transfers are answered.
     - cfg_reset_window, OPSEL writes 3 and 4 cycles after the fall; r26
   * - B-5
     - minor
     - The interface did not say what a cfg reset does to an interval end, a reload, an accepted transfer, a threshold crossing or a refit update in the cycles between the pin's fall and the registers' reset.
     - Ponoka-DPM interface, Resets of one domain, states the window in edges, and items 20 to 24 of Where requests meet give each outcome, or say that the order is free.
     - cfg_reset_window for items 20 to 22. Items 23 (threshold crossing) and 24 (refit update) have no sweep of their own: the model accepts the old parameter set for five core cycles after the registers' reset, as after a write, and refit_opchange meets a cfg reset during an update at one offset only.

The plan's clock-tree procedure of release 1.3 was read against the signed-off blocks of release 1.2 before
work on it, which gave six findings (CT-1 to CT-6). Runs r31 to r33 cover them.

.. list-table:: Findings on the clock-tree procedure of release 1.3
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - CT-1
     - serious
     - Grade 1's cfg to core setup at SS was +22.2 ps, 2.2 ps over the crossing bar, and set the 22 ps late side of the cfg_clk pin window. Grade 1's repair kept no crossing margin, and the cfg_clk tree can only be delayed, so a lower core target would leave cfg_clk late.
     - Repair keeps 25 ps of setup on the crossings in both grades. The core target (300 ps, derated) is above the cfg_clk tree's own arrival (about 220 ps at the tree stage), so the cfg_clk tree follows it by delay cells. make crossing-margins bars each grade's window: 22 ps late and 24 ps early in grade 1, 20 ps each way in grade 2.
     - make crossing-margins on the three placements of grade 1 and the routed release layouts (r31, r32, r33): grade 1's cfg to core setup at SS +48.4, +76.3 and +65.6 ps, and its window at least 47.7 ps late and 46.5 ps early on all three
   * - CT-2
     - serious
     - Both sides of grade 2's window were set by hold at FF, and grade 1's early side by the leakage SRAM's write data from cfg_clk registers (+24.6 ps at FF). Repair kept 10 ps of hold (5 ps in the ECO round), so the window could shrink to 10 ps with every check passing.
     - The leakage SRAM is clocked from rg_back's gate, ahead of the distribution. Repair keeps 25 ps of hold on the crossing endpoints in both rounds, by the crossing's hold uncertainty raised for repair alone. make crossing-margins bars both hold margins at FF as well as both setup margins at SS, and its failing case sets the bars 1 ps above the smaller FF hold.
     - make crossing-margins on all six trees (r31): the FF hold margins 46.0 to 50.3 ps; crossing-margins-case on the routed release layouts refused bars 1 ps above the smaller FF hold (r32 to r35)
   * - CT-3
     - serious
     - The balancing delay cells are about 18 ps at SS and each branch stopped within half a cell of the target, so branch midranges spread over 18 ps; with a branch's own skew the total reached 31 to 35 ps, and across placements insertion could move by a whole step.
     - Balancing is per tap (about 120 a grade), with a trim of the tap's drive and the nearest delay cell after the coarse cells. The tree stage's estimate of the distribution came out up to 25 ps short of routing on the far columns, so a routed trim stage repeats the balancing on extracted wires. The 330 ps and 20 ps bars are judged on the routed clock report.
     - Tap reports of the tree and trim stages, and make clock-placements on the three placements of each grade (r31): routed insertion 301.1 to 304.4 ps (grade 1) and 303.6 to 312.0 ps (grade 2) at SS
   * - CT-4
     - minor
     - The 45 ps through the gate held only while the gate drove one buffer beside it, and moving that buffer toward its loads once took rg_back to 359.6 ps.
     - A strong buffer beside each gate (clock_dist, BUFx24) is the first stage of the distribution; the SRAMs hang on one small buffer beside the gate. The gate and its buffer take 75 to 83 ps at SS, more than the plan's 45, because the buffer drives the whole spine, and the budget says so.
     - The clock report's levels section at SS and FF (gate inputs, gate outputs, clock_dist, taps, flops), r32 and r33
   * - CT-5
     - minor
     - The plan quoted 311 ps from a run on the unfrozen core, and the regions that set the insertion are rg_weight and rg_refit.
     - The latest taps at the tree stage are rg_refit's and rg_weight's in the west channel (column 2); they are the taps that the routed trim relieves first. rg_front's west strip is no longer the far corner.
     - The clock report's per-tap midranges by region, r32 and r33
   * - CT-6
     - minor
     - In shift the clock enters through scan_clk and the root mux about 37 ps later, so a 320 ps tree reads about 357 ps there.
     - The 92, 320 and 330 ps figures are func core_clk values; shift is reported beside them.
     - The shift section of the clock report, r32 and r33

The plan's clock power recovery of release 1.4 was read against release 1.3's signed-off blocks before work on
it, which gave five findings (CP-1 to CP-5). Run r36 measures releases 1.2 and 1.3 by level and records each
change, the record runs r37 and r38 cover the release layouts, and the release runs r39 and r40 (commit f8864f3)
rebuilt the same layouts from a clean checkout.

.. list-table:: Findings on the clock power recovery of release 1.4
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - CP-1
     - serious
     - With the balance target set at the latest branch's natural latency plus one trim step, an ECO that resizes one leaf buffer moves that branch by more than 5 ps, the target moves with it, and over three placements the spread becomes the spread of each placement's worst tap.
     - The targets are fixed per grade in the clock settings, 285 ps at the tree stage and 300 ps routed (derated), the same for every placement, and no step moves them. A late tap is mended at its own drive (up to BUFx24) and delay cells. The ECO round resizes and moves no clock cell.
     - make clock-placements on both grades (r36: routed insertion at SS 293.9 to 295.2 ps in grade 1, spread 1.3 ps, and 294.3 to 305.9 ps in grade 2, spread 11.6 ps, against 330 and 20 ps). Taps against the target after the ECO round, clock report: 3 of grade 1's 165 taps and 6 of grade 2's 175 lie 5.5 to 7.8 ps after the target (r37, r38), each with no delay cell left and its drive at the strongest within its slew budget, or an evt_vec capture tap that cannot take its full lead; at these taps the 5 ps bar is not met
   * - CP-2
     - serious
     - Sizing the far branch's gate buffer, columns and taps to the slew limit and taking the clock rule off long column hauls can make each stage 15 to 25 ps slower and take insertion past 320 and 330 ps, and grade 2's stretch_req with it.
     - The gate and column buffers are sized by a sweep that leaves the latest tap below each 15 ps short of the target, so the latest branches keep strong cells (BUFx16f or BUFx24 beside the gates, BUFx16f columns), and the clock rule stays on every distribution net. The power comes from the leaf level, which is gone, and the taps.
     - Routed clock report by level (r37, r38): insertion 294.3 (grade 1) and 294.4 (grade 2) ps at SS against 320. stretch_req slack on grade 2: +35.7 ps at SS by the flow's extraction (release 1.3: +42.0 ps); sign-off's worst setup +36.1 ps
   * - CP-3
     - serious
     - A slew limit stated at TT (60 ps) gives about 90 ps at SS, and clock-to-Q grows 8 to 12 ps on every launch flop, against worst setup of +29.0 and +27.5 ps and the crossing margins.
     - Slew budgets at SS per tap kind: 36 ps for the crossing, port and evt_vec capture registers and the launch flops within 60 ps of setup (ideal clocks), 80 ps for the rest, which launch no path within 60 ps. The routed trim checks each tap's slew on the routed wires and sizes it. Crossings and worst paths are timed again on the routed blocks.
     - Clock power report, worst slew by level at TT, and sign-off's clock-pin slew (53.1 and 52.9 ps at TT against 60 ps; the taps' worst 55.5 and 54.2 ps by the clock power report); make crossing-margins (the cfg_clk pin window 24.7 ps late and 47.2 ps early in grade 1, 47.3 and 46.8 ps in grade 2, against 22/24 and 20/20 ps); worst setup at sign-off (+25.1 and +36.1 ps, release 1.3 +29.0 and +27.5 ps)
   * - CP-4
     - serious
     - A branch lifted by moving its tap, half of it in wire, is lifted about 15 ps at FF against 10 ps for the cfg_clk tree, so the crossing's FF hold loses about 5 ps, and scan hops and hold buffers follow.
     - No tap is moved to lift it: each sits at its flops' centroid, and lifts are made by drive and delay cells. The FF offsets of the crossing, port and SRAM-facing registers are read after the routed trim in the hold-class report (port capture registers and macro leads at FF and SS) and the crossing margins at FF.
     - make hold-classes and crossing-margins on both grades (r37, r38): the evt_vec capture registers 2.6 to 6.8 ps before the mean arrival at FF in grade 1 and 7.6 ps before to 3.0 ps after it in grade 2 (release 1.3, grade 1: 1.9 to 7.8 ps after); the crossings' FF hold margins 47.8 and 47.2 ps (grade 1) and 47.3 and 46.8 ps (grade 2); crossing hold buffers 80 and 130 (release 1.3: 75 and 119)
   * - CP-5
     - minor
     - Delay cells at the leaf buffers, about six a tap for one lift, cost power and widen the branch's spread, and a lift below a branch point that also feeds a weight SRAM moves the SRAM's lead.
     - There is no leaf level; delay cells go in front of a gate or column buffer where its whole subtree needs the lift, and otherwise in front of the tap. The SRAM branches leave the gate ahead of the distribution and take their own delay cells.
     - Clock report by level and the SRAM leads at SS and FF in the hold-class report (r37, r38): the weight SRAMs lead their region by 15 to 32 ps at SS and 6 to 19 ps at FF in grade 1, 21 to 34 and 8 to 18 ps in grade 2 (release 1.3, grade 1: 30 to 46 and 16 to 29 ps), the leakage SRAM by 44 and 56 ps at SS, with hold met on every macro input. The tree stage's estimate puts several weight SRAMs after their region, which only its own report, not a step, reads

The plan of release 1.5, the stretch hold made as an ECO on release 1.4's routed databases, was read against the
requirements and the rest of the plan before work on it, which gave five findings (SH-1 to SH-5). Runs r41
(grade 1) and r42 and r43 (grade 2) and the testbench's stretch tests cover them.

.. list-table:: Findings on the stretch hold of release 1.5
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - SH-1
     - serious
     - Grade 1's cfg_clk window is 24.7 ps on the late side against its 22 ps bar, so the path that sets it may lose at most 2.7 ps. Where that path is the threshold's crossing into the stretch_req flops, one more gate level in front of them (about 20 ps at SS), the new loads on the request nets and a few ps of tap movement from new sinks leave about 5 ps, and repair confined to the ECO's nets cannot win it back. Grade 2's 20 ps bar goes the same way.
     - The worst paths into the stretch_req flops and the paths that set each side of the window are read in release 1.4's runs before the gates are chosen, and the added delay is estimated at SS. The request enters the stretch_req flops' cone at its last level only (SH-2). The ECO may rebuild that level, with the replaced cells removed and listed in [frozen], and size or swap path cells to a faster threshold in place, or move the cfg_clk trim toward the early side (47.2 ps against 24). The new core flops take a clock branch of their own, so the stretch_req flops' arrival moves by less than 1 ps.
     - Worst paths into the stretch_req flops and crossing margins at SS and FF on both changed blocks, beside release 1.4's (r41, r43, and make crossing-margins on the ECO's folder)
   * - SH-2
     - serious
     - A count that restarts when this edge's request reaches the held level puts a 2-bit compare and a load mux, about three levels or 60 ps at SS, behind the quantizer, and its flops then end the threshold's crossing at about -35 ps in grade 1 and -31 ps in grade 2.
     - ``last_request`` registers the last edge's request beside stretch_req, and the count and the hold decision use registered state only. The interface's rule carries the count's one-edge offset.
     - Setup at SS into the count and request flops on both changed blocks (r41, r43)
   * - SH-3
     - minor
     - The new core flops would all join the chain nearest them and HOLD's flops another, so one chain would grow by four or more against chains balanced to one flop.
     - The new flops are spread over the nearest chains, and a chain takes one only while it stays within one flop of the longest chain before the ECO, so the longest chain grows by at most one flop.
     - Chain lengths before and after in the ECO stage's scan report (r41, r43), and the scan shift simulation on the changed netlist (make stretch-hold-checks)
   * - SH-4
     - minor
     - With HOLD = 15, a request of 3 then 0 and a write of 0 two edges later, "a new HOLD takes effect when a hold next starts" keeps level 3 to the end of its hold, while "HOLD = 0 gives release 1.4" drops it at once. A test written from either sentence fails the other.
     - Equality with release 1.4 is stated for HOLD at 0 since the last core reset, which is the released testbench's case. A write or a cfg reset during a hold lets the running hold end, and the new value is used by the next hold (Ponoka-DPM interface, Stretch hold).
     - stretch_hold_write, which writes HOLD and resets cfg during a hold, the case above among its writes (it keeps the level for all 15 edges)
   * - SH-5
     - minor
     - Release 1.4's clock bars include three placements within 330 ps and a spread of 20 ps, which an ECO on one placement cannot measure, so that target could never pass.
     - The ECO's targets are the clock bars that the routed block measures. The three-placement result stands from release 1.4, whose clock procedure the ECO does not change.
     - Routed clock report of both changed blocks (make stretch-hold-checks, r41, r42); three placements by make clock-placements of release 1.4 (r36)
