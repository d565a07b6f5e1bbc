# Ponoka-DPM

Ponoka-DPM is the digital power meter and di/dt droop predictor of one compute cluster of an AI training
accelerator. Every core cycle it weights a 256-bit activity-event vector by per-event energy costs held for 64
operating points, gives a 16-bit power sample, and raises a 2-bit clock-stretch request when a short window of
samples climbs above a long one. An energy unit adds leakage from a table, reports interval energy and keeps an
exponentially averaged budget, and a least-mean-squares refit corrects one group of weights per telemetry window
from the regulator's measurements. The block `ponoka_dpm` is flat, in ASAP7, with eight 64 x 256 weight SRAMs
and one 256 x 32 leakage SRAM, and comes in two speed grades on the same RTL, outline and pins: grade 1 with
core_clk at 1.0625 GHz and grade 2 at 1.1875 GHz.

![Routed ponoka_dpm, grade 1](runs/r37-routed.png)

**Release 1.4 is commit f8864f3 and is signed off in both grades.** From one clean checkout of it,
`make signoff SIGNOFF_ARGS=--release` (run r39) ended `SIGNOFF PASS ponoka_dpm: 30 passed` and
`make GRADE=2 signoff SIGNOFF_ARGS=--release` (run r40) ended `SIGNOFF PASS ponoka_dpm_g2: 30 passed`, each
with all thirteen project steps passing, in both modes (func and shift) and with the specification's locked
limits. The tables' figures come from those two runs, whose routed blocks are byte for byte those of the record
runs r37 and r38. Release 1.4 changes only the clock-tree procedure of release 1.3 and takes the clock network's
power back ([r36](runs/r36-clock-power.rst)); the releases and their runs are in
[runs/releases.rst](runs/releases.rst) and [runs/README.rst](runs/README.rst). The RTL is frozen at commit
f471abc; a change to it needs a reason from a report and a new sign-off of both grades.

**Release 1.5, the stretch hold, is built but not yet released.** It adds STRETCH_CFG.HOLD, a minimum hold of
stretch_req (Ponoka-DPM interface, section "Stretch hold"), as a functional ECO on release 1.4's routed database
of each grade: the RTL and testbench changes are patches in [eco/stretch_hold](eco/stretch_hold), and
`make stretch-hold` splices the changed logic in with no start cell moved. Grade 1's changed block passed its
record run ([r41](runs/r41-stretch-hold-grade1.rst): `SIGNOFF PASS ponoka_dpm-stretch_hold: 30 passed`; 102 cells
added, 3 hold buffers replaced, none moved; setup +25.1 ps, hold +8.7 ps, window 24.6 / 34.0 ps, clock network
3.20 mW) at commit c2731ea. Grade 2's first run failed on two new flops' scan-enable slew
([r42](runs/r42-stretch-hold-grade2.rst)); with each new flop on its nearest flop's enable (commit aa4ad4e),
its second run ([r43](runs/r43-stretch-hold-grade2.rst)) passed every check but the RTL check, whose reader was
killed (exit -9) while other runs shared the machine. Neither grade has its release run, and grade 1 is to be
signed off again on the enable rule. The tables below stay release 1.4's until then.

## Targets and results, grade 1 (1.0625 GHz)

| Target (the specification's) | Limit | Result (r39) |
|---|---|---|
| Setup, routed, func and shift, SS / TT / FF | no negative slack | +25.1 ps worst (func, SS) |
| Hold, func / shift, SS / TT / FF | no negative slack | +8.7 / +11.2 ps worst (FF) |
| Event vector to stretch request | at most 10 core cycles | 7 |
| Power samples per cycle, sustained | 100% | 100% |
| core_clk insertion, SS / FF | at most 350 ps; release target 320 ps at SS | 294.3 / 177.9 ps |
| core_clk skew, SS / FF | at most 80 ps; release target 35 ps at SS | 24.8 / 18.3 ps |
| Clock procedure on three placements | each within 330 ps at SS, spread at most 20 ps | 293.9 to 295.2 ps, spread 1.3 ps (r36) |
| Regional gates; flops gated | at most 6; at least 90% | 4; 99.0% |
| Gate clock-input arrivals | within 20 ps, at most 150 ps from the pin | 0.1 ps apart, at most 93.3 ps (SS) |
| Regional enables from registered state | one cycle, no exception | met at SS and FF |
| cfg_clk pin window (late / early) | at least 22 / 24 ps | 24.7 / 47.2 ps |
| Clock network power on the workload, TT | at most 3.25 mW (release 1.2's) | 3.19 mW; 5.25 mW with every gate open (r36) |
| Hold buffers | at most release 1.3's 1,302 | 1,014 |
| SLVT share of cells | at most 25% | 0% |
| Static IR drop per rail, 50 um bump grid | at most 3% | 1.80% VDD, 1.80% VSS |
| DRC, LVS, electrical | no marker beyond a stock block's; Liberty's and the SDC's limits | pass; clock-pin slew 53.1 ps at TT (limit 60) |
| Outline | die at most 37,600 um2 | 244.242 x 153.900 um (37,589 um2) |
| Placed cells | about 47,000 | 53,277 (47,426 logic cells besides buffers and ties) |
| Coverage, lines / branches | 90% | 99.4% / 95.6% |
| Mutants caught, all / control | 85% / 70% | 29 of 30, 19 of 20 |
| Planted faults of a late cfg reset | each fails the bench | both fail the domain_resets run |
| Every test at 8 seeds in four states and 4 in two states | all pass | 156 of 156 |
| Power on the workload, TT (typical-only SRAM views) | none | 43.8 mW, 29.5 mW of it the SRAMs |

## Targets and results, grade 2 (1.1875 GHz)

Every bar in ps or cycles is grade 1's, at 842.1 ps; the limits stand in signoff/ponoka_dpm_g2.limits.toml.

| Target (the specification's) | Limit | Result (r40) |
|---|---|---|
| Setup, routed, func and shift, SS / TT / FF | no negative slack | +36.1 ps worst (func, SS) |
| Hold, func and shift, SS / TT / FF | no negative slack | +10.4 ps worst (FF) |
| Event vector to stretch request; samples per cycle | at most 10 cycles; 100% | 7; 100% |
| core_clk insertion, SS / FF | at most 350 ps; release target 320 ps at SS | 294.4 / 178.1 ps |
| core_clk skew, SS / FF | at most 80 ps; release target 35 ps at SS | 23.7 / 19.2 ps |
| Clock procedure on three placements | each within 330 ps at SS, spread at most 20 ps | 294.3 to 305.9 ps, spread 11.6 ps (r36) |
| Gates, gated share, gate arrivals | as grade 1 | 4 gates, 99.0%, inputs 89.9 to 90.1 ps |
| cfg_clk pin window (late / early) | at least 20 / 20 ps | 47.3 / 46.8 ps |
| Clock network power on the workload, TT | at most 3.54 mW (release 1.2's) | **3.70 mW, not met**; 6.02 mW with every gate open (r36) |
| Hold buffers | at most release 1.3's 1,344 | 1,321 |
| SLVT share of cells | at most 25% | 8.1% |
| Static IR drop per rail | at most 3% | 2.02% VDD, 2.09% VSS |
| DRC, LVS, electrical | as grade 1 | pass; clock-pin slew 52.9 ps at TT |
| Placed cells | about 47,000 | 57,575 |
| Coverage, mutants, planted faults, seeds | as grade 1 | 99.4% / 95.6%; 29 of 30, 19 of 20; both fail; 156 of 156 |
| Power on the workload, TT (typical-only SRAM views) | none | 49.9 mW |

## Open items and weaknesses

Open (sign-off has no pending row, and [tb/pending](tb/pending) is empty):

- Release 1.5 (the stretch hold): both grades' record runs on the present commit and their release runs. The
  stretch_req ports lose 8 to 12 ps of output slack to the held level's loads on the flops' outputs, traced and
  not mended ([r41](runs/r41-stretch-hold-grade1.rst), [r43](runs/r43-stretch-hold-grade2.rst)). Build one
  grade's ECO at a time: both grades share the patched copy of the sources, and two makes that renew it at once
  break it.
- The testbench at 32 and 64 refit lanes (`make bench-lanes`, every test at seed 1 in four states on a copy of
  the top with that default): 4 of its 26 runs fail, as [tests/bench_lanes_misses.txt](tests/bench_lanes_misses.txt)
  lists ([r45](runs/r45-bench-lanes.rst)). long_windows fails at both counts on its own check that its sweeps
  drive every product bit, since the sweeps are laid out for 16 lanes; refit_opchange and tlm_resets fail at 64
  lanes, where the testbench records one weight bank after an update and a group of 64 lanes writes two. A copy
  of the testbench that also reads the second bank passes both at both grades' periods. What these runs would
  check at those lane counts stays unchecked, and synthesis and layout run at 16 lanes alone.
- Grade 2's clock network takes 3.70 mW on the workload, 0.16 mW over release 1.2's 3.54 mW. Three procedures
  missed it or broke another bar: 3.57 mW (T8), 3.42 mW with a tap's clock pins at 65.8 ps against sign-off's
  60 ps (T9), and 3.70 mW with every tap sized to its slew budget on the routed wires (T10, the release). The
  36 ps budget of the crossing, port and thin-slack registers' taps is most of the rest ([r36](runs/r36-clock-power.rst)).
- After the ECO round 3 of grade 1's 165 taps and 6 of grade 2's 175 lie 5.5 to 7.8 ps after the routed target,
  where 5 ps is asked: taps with no delay cell left at their strongest drive within budget, and evt_vec capture
  taps on rg_front's late columns that cannot take their whole 14 ps lead ([r37](runs/r37-record-grade1.rst),
  [r38](runs/r38-record-grade2.rst)).
- The crossing, port and thin-slack registers' taps are held to 36 ps of slew at SS, where release 1.3's leaf
  clusters gave about 22 ps; the slower edge was not traced path by path.

Weaknesses:

- Grade 1's cfg to core setup at SS is +24.7 ps, inside the window's 22 ps bar and 0.3 ps under the 25 ps that
  repair aims at, since the routed trim puts cfg_clk on core_clk's midrange.
- The weight SRAMs lead their region by 15 to 32 ps at SS and 6 to 19 ps at FF (plan 50 ps), the leakage SRAM by
  44 ps (plan 80 ps); their write data take hold buffers, and hold passes on every macro input. The tree stage's
  own clock report, which is not a step, fails on their lead by the placement estimate; the routed report passes.
- The SRAMs have typical-only views: their timing at SS and FF (derated by 10%), the SRAM share of power and the
  views' arcs through a macro are estimates. The Liberty views drop the reset ports' bounded delay and are
  nominal, so the chip derates the block like any cell ([r18](runs/r18-models-vs-flat.rst)).
- The IR drop holds at the stated feed points; at other alignments of a 50 um bump grid it reached an estimated
  2.53% ([r16](runs/r16-ir-grid.rst)).
- Both grades' placed counts (53,277 and 57,575) are over the plan's 47,000. Their synthesized logic cells
  without buffers and ties come to 47,426 and 50,693, within the size check's 70,500 ([r44](runs/r44-size-check.rst)).
- The tree stage leaves about 35 taps of each grade outside 5 ps of its target and reads the distribution's long
  nets up to 28 ps short, so the routed trim carries the balance; the gate and the buffer after it take 70 to
  82 ps at SS where the plan's first sketch had 45 ps.
- The evt_vec captures take 615 hold buffers in grade 1 and 731 in grade 2, with their capture taps 14 ps ahead of
  the target at SS.
- The clock takes a few fractional-drive hold buffers (HB1xp67, HB2xp67) as trim sizes, which the layout
  otherwise keeps out for pin access; the router left no violation on them.
- Two mutants survive: survivor 9 is caught by the enable table check, which the flattened netlist cannot run
  ([r13](runs/r13-mutant-survivors.rst)); survivor 96 cannot show at the specified telemetry spacing, by
  reasoning and not by proof ([r17](runs/r17-mutant-96.rst)).
- The testbench falls short of the interface in two places. Its acceptance-time check excuses a transfer
  while the other channel holds one, so it would pass a slave that made a read wait behind a write. Its model
  takes the newest row at the first gap in pwr_valid, so two OPSEL writes eight or more core edges apart fail it
  on two samples of the middle row that the block gives correctly. Both were seen in directed runs of the RTL at
  both grades' clocks, outside the testbench's tests; the testbench goes with the specification and is unchanged.
- Items 23 and 24 of the interface (a cfg reset meeting a threshold crossing or a refit update) have no sweep
  of their own. The two-state seed runs use the simulator's two-state build with the bench check's options, and
  the regional enable table runs seed 1 alone.
- OpenROAD's timer, with the kit's clock gate model, leaves the gated flops untimed in shift mode; sign-off and
  the hand-off SDC read a copy of the model without that condition, and the ECO round's timer passes the edge.
- Grade 2's crossing margins and worst paths are the flow's extraction, which read the worst register path 11 ps
  below sign-off's figure ([r23](runs/r23-grade2-closure.rst)).
- A sign-off run needs the machine to itself: run the grades one after the other.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys with
read_slang, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Results go
to `build/`, which can be a link to a cache folder (`ln -s /var/cache/ponoka/build build`).

The test command, which CI runs through `.ci/run`, ends with a pass and fail count:

    make ci

It runs, for both grades, the sign-off command's lock, design and bench checks, the flow through detailed
placement with its floorplan and scan check, every test at seeds 1 to 8 in four states and 1 to 4 in two
states, every test at 32 and 64 refit lanes, the four-state reset simulation and the early sign-off on the placed
DEF; for grade 1 also coverage,
mutants, the planted faults, equivalence of the placed netlist to the RTL, the scan shift simulation, the
regional enable table and the own checks' failing cases; and on the stretch hold's changed sources the sign-off
command's function checks (its twelve bench runs, coverage, mutants, planted faults), every test at the seeds,
the reset and enable-table runs, and the mutants of the changed lines with their failing case.

`make signoff` (grade 1) and `make GRADE=2 signoff` rebuild the grade from a clean checkout to GDS and the
hand-off views, run the sign-off command and the project's fourteen steps, then build the stretch hold's ECO on
that routed block and run its sign-off configuration and its own checks (seven more steps), and end with a pass and fail count;
`SIGNOFF_ARGS=--record` renews runs/signoff.csv and `SIGNOFF_ARGS=--release` judges the release bars. A grade
takes about 110 minutes on 8 threads (r39), 45 of them in the sign-off command. Stage targets are `make synth`,
`floorplan`, `place`, `detail`, `cts`, `route`, `clock-trim`, `eco`, `final` and `views`; each takes `GRADE=2`.

| Command | Result |
|---|---|
| `make handoff` | the views for chip integration in `build/flow/handoff/`: merged GDS, LEF, Liberty of both modes at three corners, netlists, SPEF, SDC, routed DEF, IR-drop summary, clock report and a MANIFEST |
| `make clock-placements` | the clock procedure on the release placement and two others (ECO spares, denser), with insertion, skew and clock power against the procedure's bars |
| `make clock-picture`, `clock-power`, `clock-power-cts` | the routed clock tree drawn, and the clock network's power by level on the routed block or the tree stage |
| `make hold-classes`, `worst-paths`, `crossing-margins` | hold buffers by class against release 1.3, worst paths, and the crossings against the cfg_clk pin window |

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models holds the SRAMs' behavioural models |
| tb/ | reference model, testbench, tests, the enable-table bench and the pending list, locked |
| constraints/ | SDC for the func and shift modes, and the grades' periods |
| flow/ | one Tcl script per layout stage, and the settings |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of both grades and the specification's locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the releases |
| tests/cases/ | inputs for the own checks' failing cases and the planted faults |
