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

**Release 1.4's layouts are signed off by record runs; its release runs are open.** At commit feb05a4, with the
documents of the commit that records them, `make signoff SIGNOFF_ARGS=--record` (run r37) ended
`SIGNOFF PASS ponoka_dpm: 29 passed` and `make GRADE=2 signoff SIGNOFF_ARGS=--record` (run r38) ended
`SIGNOFF PASS ponoka_dpm_g2: 29 passed`, each in both modes, func and shift, with the locked limits (the frozen
outline among them), and renewed runs/signoff.csv. The release runs from a clean checkout
(`SIGNOFF_ARGS=--release`), which compare that file, have not been run on release 1.4; release 1.3 (commit
59b3771, runs r34 and r35) is the last release so signed off. The block is one flat level, so sign-off's timing
is the block's flat timing. The figures below come from r37 and r38, as the run table in
[runs/README.rst](runs/README.rst) gives. Release 1.4 changes only the clock-tree procedure and takes the clock
network's power back from release 1.3 ([r36](runs/r36-clock-power.rst)). Earlier releases are described in
[runs/releases.rst](runs/releases.rst).

The RTL is frozen at commit f471abc and serves both grades. The full runs of both grades called for no RTL
change after it. An RTL change now needs a reason from a report, a review finding or a failing test, and a new
sign-off of both grades. CI checks coverage from the freeze on.

## Targets and results, grade 1 (1.0625 GHz)

| Target (the specification's) | Limit | Result | Source |
|---|---|---|---|
| Setup, routed, sign-off, func and shift, SS / TT / FF | no negative slack | +25.1 ps worst (func, SS; release 1.3: +29.0) | r37 |
| Hold, func, SS / TT / FF | no negative slack | +8.7 ps worst (FF) | r37 |
| Hold in shift mode, SS / TT / FF | no negative slack | +11.2 ps worst (FF) | r37 |
| Setup uncertainty 28 / 56 / 150 ps, hold 8 ps, 5% derates | in the SDC | met (sdc check) | r37 |
| Event vector to stretch request | at most 10 core cycles | 7 | r37 bench, latency |
| Power samples per cycle, sustained | 100% | 100% | r37 bench, workload |
| core_clk insertion delay, SS / FF | at most 350 ps (release target 320 ps at SS) | 294.3 / 177.9 ps, 55.7 ps inside the limit | r37 clock report |
| core_clk skew, SS / FF | at most 80 ps (release target 35 ps at SS) | 24.8 / 18.3 ps | r37 clock report |
| Clock procedure on three placements (release, ECO spares, denser derivative) | each within 330 ps at SS, spread at most 20 ps | 293.9 to 295.2 ps routed, spread 1.3 ps (grade 2: 294.3 to 305.9 ps, spread 11.6 ps) | r36 |
| Regional gates | at most 6 | 4 (rg_front, rg_weight, rg_refit, rg_back) | r37 clock report |
| Gate clock-input arrivals | within 20 ps, at most 150 ps from the pin | 0.1 ps apart, at most 93.3 ps (SS) | r37 clock report |
| core_clk flops behind a regional or leaf gate | at least 90% | 99.0% (6,211 of 6,271) | r37 clock report |
| Regional enables from registered state, no exception | one cycle | passes at SS and FF | r37 enable check |
| cfg_clk pin window kept for the chip (late / early) | at least 22 / 24 ps | 24.7 / 47.2 ps as built (release 1.3: 48.4 / 47.2) | r37 crossing margins |
| SLVT share of cells | at most 25% | 0% of 53,277 (LVT 19.1%, RVT 80.9%) | r37 |
| Static IR drop per rail, fed from a 50 um bump grid per rail | at most 3% | 1.80% VDD, 1.80% VSS | r37 |
| DRC and LVS | no marker beyond a stock block's | pass | r37 |
| Outline (goal of the locked limits) | die at most 37,600 um2 | die 244.242 x 153.900 um (37,589 um2), core 242.082 x 151.740 um, 1.6:1 at 53.0% starting utilization | r37 |
| Placed cells, as sign-off counts them | about 47,000 (ceiling 94,000) | 53,277 at REFIT_LANES = 16 (47,426 logic cells besides buffers and ties; 1,014 hold buffers, release 1.3: 1,302) | r37 |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty's and the SDC's | met; clock-pin slew 53.1 ps at TT (limit 60) | r37 |
| Coverage of lines and branches | 90% | 99.4% lines, 95.6% branches | r37 |
| Mutants caught, all / control | 85% / 70% | 29 of 30, 19 of 20 (survivors in runs/r13-mutant-survivors.rst and r17) | r37 |
| Planted faults of a late cfg reset (a third synchronizer stage; the cfg registers alone) | each fails the bench | both fail the domain_resets run | r37 |
| Every test at 8 seeds in four states and 4 in two states, 941.2 ps | all pass | 156 of 156 | r37 seeds |
| Regional enable table, every bench run in the four-state simulator | all pass | 12 of 12 | r37 |
| Power on the workload, TT (estimate: typical-only SRAM views) | none | 43.8 mW, 29.5 of it the SRAMs at their locked powers | r37 |
| Clock network power on the workload, TT (release 1.4 target: release 1.2's) | at most 3.25 mW | 3.19 mW (release 1.3: 4.88 mW); 5.25 mW with every gate open (8.09) | r37, r36 |

## Targets and results, grade 2 (1.1875 GHz)

Every bar in ps, ns or cycles is grade 1's. The limits stand in signoff/ponoka_dpm_g2.limits.toml.

| Target (the specification's) | Limit | Result | Source |
|---|---|---|---|
| Setup, routed, sign-off, func and shift, SS / TT / FF, at 842.1 ps | no negative slack | +36.1 ps worst (func, SS; release 1.3: +27.5); stretch_req +35.7 ps (flow extraction; release 1.3: +42.0) | r38 |
| Hold, func and shift, SS / TT / FF | no negative slack | +10.4 ps worst (FF) | r38 |
| cfg_clk pin window kept for the chip (late / early) | at least 20 / 20 ps | 47.3 / 46.8 ps as built (release 1.3: 48.7 / 46.6) | r38 crossing margins |
| Event vector to stretch request, at 842.1 ps | at most 10 core cycles | 7 | r38 bench, latency |
| Power samples per cycle, sustained, at 842.1 ps | 100% | 100% | r38 bench, workload |
| core_clk insertion delay, SS / FF | at most 350 ps (release target 320 ps at SS) | 294.4 / 178.1 ps, 55.6 ps inside the limit | r38 clock report |
| core_clk skew, SS / FF | at most 80 ps (release target 35 ps at SS) | 23.7 / 19.2 ps | r38 clock report |
| Clock procedure on three placements (release, ECO spares, denser derivative) | each within 330 ps at SS, spread at most 20 ps | 294.3 to 305.9 ps routed, spread 11.6 ps | r36 |
| Gate clock-input arrivals, gated share, regional gates | as grade 1 | met (4 gates, 99.0% gated, inputs 89.9 to 90.1 ps) | r38 clock report |
| SLVT share of cells | at most 25% | 8.1% of 57,575 (combinational only; LVT 35.9%, RVT 56.1%); TT leakage 0.072 mW against grade 1's 0.016 mW (estimate) | r38 |
| Static IR drop per rail, SRAMs at 3.36 and 1.12 mW | at most 3% | 2.02% VDD, 2.09% VSS | r38 |
| DRC and LVS | no marker beyond a stock block's | pass | r38 |
| Outline (goal of the locked limits) | die at most 37,600 um2 | 37,589 um2, grade 1's outline, 53.8% starting utilization | r38 |
| Placed cells, as sign-off counts them | about 55,000 (ceiling 94,000) | 57,575 (1,321 hold buffers, release 1.3: 1,344) | r38 |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty's and the SDC's | met; clock-pin slew 52.9 ps at TT (limit 60) | r38 |
| Coverage, mutants | 90%; 85% / 70% | 99.4% lines, 95.6% branches; 29 of 30, 19 of 20 | r38 |
| Power on the workload, TT (estimate: typical-only SRAM views) | none | 49.9 mW | r38 |
| Clock network power on the workload, TT (release 1.4 target: release 1.2's) | at most 3.54 mW | 3.70 mW, not met (release 1.3: 5.81 mW); 6.02 mW with every gate open (9.53) | r38, r36 |
| Planted faults of a late cfg reset | each fails the bench | both fail the domain_resets run | r38 |
| Every test at 8 seeds in four states and 4 in two states, 842.1 ps | all pass | 156 of 156 | r38 seeds |
| Regional enable table, every bench run in the four-state simulator | all pass | 12 of 12 | r38 |

## Open items and weaknesses

Open: the release runs of release 1.4 from a clean checkout (the record runs r37 and r38 sign its layouts
off); grade 2's clock network on the workload, 3.70 mW against release 1.2's 3.54 mW; and the taps that lie more
than 5 ps from the routed target after the ECO round. The pending list ([tb/pending](tb/pending)) is empty. These
weaknesses stay listed:

- The weight SRAMs lead their region by 15 to 32 ps at SS and 6 to 19 ps at FF in grade 1 (plan 50 ps; release
  1.3: 30 to 46 and 16 to 29 ps), the leakage SRAM by 44 ps at SS (plan 80 ps). On the distribution's column nets
  they came 15 to 35 ps shorter after routing, so they stay on their region's gate, and their write data take 99
  hold buffers in grade 1 ([r31](runs/r31-clock-procedure.rst), [r37](runs/r37-record-grade1.rst)). Hold passes
  on every macro input, the least 31.0 ps at FF.
- Grade 2's clock network takes 3.70 mW on the workload at TT, 0.16 mW over release 1.2's 3.54 mW (grade 1:
  3.19 against 3.25 mW). A trial with larger taps met it at 3.42 mW, but left a tap's clock pins at 65.8 ps at TT
  against sign-off's 60; sizing every tap to its slew budget on the routed wires, 36 ps at SS for the crossing,
  port and thin-slack registers, cost 0.28 mW ([r36](runs/r36-clock-power.rst)).
- After the ECO round 3 of grade 1's 165 taps and 6 of grade 2's 175 lie 5.5 to 7.8 ps after the routed target:
  taps with no delay cell left whose drive is the strongest within their slew budget, and evt_vec capture taps on
  rg_front's late columns that cannot take their whole 14 ps lead. The ECO round resizes and moves no clock cell.
- The tree stage leaves 35 of grade 1's 165 taps and 34 of grade 2's 175 outside 5 ps of its target; the
  routed trim carries the balance. The tree stage reads the leaf nets' slew low, so the routed trim checks every tap's slew.
- The taps of the crossing, port and thin-slack registers are held to 36 ps of slew at SS, where release 1.3's
  leaf clusters of 7 to 9 flops gave them about 22 ps, a slower edge that was not traced path by path; grade 1's worst
  setup at sign-off went from +29.0 to +25.1 ps, and grade 2's from +27.5 to +36.1 ps.
- Grade 1's cfg to core setup at SS is +24.7 ps, inside the window's 22 ps bar but 0.3 ps under the 25 ps that
  repair aims at: the routed trim's last round put cfg_clk on core_clk's midrange, about 13 ps later than release
  1.3's tree had it (release 1.3: +48.4 ps).
- The clock takes a few of the library's fractional-drive hold buffers (HB1xp67, HB2xp67) as trim sizes of the
  delay cells nearest the taps, which the layout otherwise keeps out for pin access; the router left no violation.
- The gate and the buffer after it take 70 to 82 ps at SS (the plan's first sketch: 45 ps), and the tree stage
  reads the distribution's long nets up to 28 ps short of the routed wires. The routed trim stage corrects the
  balance, and the specification's level budgets are those of the procedure as built.
- A sign-off run needs the machine to itself. The first attempt of r35 lost its rtl check to the kernel's
  out-of-memory kill while other runs shared the machine ([r35](runs/r35-release-1.3-grade2.rst)).
- The tree stage's clock report, which is not a step, fails on the weight SRAMs' lead: by the placement estimate
  four of them come 8.6 to 11.6 ps after their region's mean at SS and eight 4.0 to 17.6 ps after it at FF on
  grade 1's release placement, and the tree stage's report fails on each placement (release 1.3: 2 to 9 ps
  behind at FF). The routed report, which sign-off's steps judge, passes, with leads of 15 to 32 ps at SS and
  6 to 19 ps at FF in grade 1.
- Grade 2's crossing margins and worst paths are the flow's extraction read by OpenROAD, which put the worst
  register path 11 ps below sign-off's own figure ([r23](runs/r23-grade2-closure.rst)). Sign-off's figures stand.
- The evt_vec captures take 615 hold buffers in grade 1 and 731 in grade 2 (release 1.3: 913 and 788), with
  their capture taps balanced 14 ps ahead of the target at SS; in grade 1 they sit 2.6 to 6.8 ps before the mean
  clock arrival at FF.
- Items 23 (a cfg reset and a threshold crossing) and 24 (a cfg reset and a refit update) of the interface have
  no sweep of their own. The model accepts the old parameter set for five core cycles after the cfg registers'
  reset, as after a written value, and refit_opchange meets a cfg reset during an update at one offset only.
- The two-state seed runs use the simulator's two-state build with the options of the sign-off command's bench
  check, not the command's own build, which runs seed 1 alone. The regional enable table runs seed 1 alone.
  Seed 1 keeps the simulator's own random streams, so it repeats the runs made before the bench took seeds.
- Two mutants of the sign-off draw survive. Survivor 9 (the rg_refit enable stuck on) is caught by the enable
  table check, which the draw's flattened netlist cannot run ([r13](runs/r13-mutant-survivors.rst)). Survivor 96
  (the refit target loaded in every cycle) cannot show at the specified telemetry spacing, by reasoning and not
  by proof. The bench's bursts at the spacing boundary pass with it, and only tlm_clk at twice the specified
  rate catches it ([r17](runs/r17-mutant-96.rst)).
- The SRAMs have typical-only views, so every figure that rests on them is an estimate: their timing at SS and
  FF (derated by 10%), the SRAM share of power, and the views' arcs through a macro.
- Grade 1's placed count (53,277) is over the plan's 47,000. Its logic cells without buffers and ties come to
  47,426.
- The IR drop holds at the stated feed points. At other alignments of a 50 um bump grid it reached an estimated
  2.53% ([r16](runs/r16-ir-grid.rst)), so the chip must connect at those points or more densely.
- OpenROAD's timer, with the kit's clock gate model, passes no rising edge through a gate whose test enable is
  held at 1, so in shift mode it leaves the gated flops untimed. Sign-off and the hand-off SDC script read a
  copy of the model without that condition. The layout tool's timer, which runs the ECO round, passes the edge
  (on grade 2's routed database of release 1.3 its shift scenes time all 6,211 gated flops at SS and FF, as on
  both grades of release 1.2), so the round's shift-mode hold repair sees them and nothing needed mending. A
  change of the ECO round's tool would have to be checked again.
- The Liberty views drop the reset ports' bounded delay and read them 163 to 277 ps optimistic, and their delays
  are nominal, so the chip must derate the block like any cell ([r18](runs/r18-models-vs-flat.rst)).

## Using the repository

Tools needed: the `signoff` command (the project's sign-off, and only SIGNOFF PASS is signed off), the
synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Yosys with read_slang, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
Results go to `build/`, which can point at a cache folder (`ln -s /var/cache/ponoka/build build`).

The test command, which CI runs through `.ci/run`, ends with a pass and fail count:

    make ci

For grade 1 it runs the sign-off command's lock, design, bench, coverage, mutant and fault checks (the planted
cfg reset faults), the flow through detailed placement with its floorplan and scan check, equivalence of the
placed netlist to the RTL, the scan shift and four-state reset simulations, the regional enable table check,
every test at seeds 1 to 8 in four states and 1 to 4 in two states (`make bench-seeds`), the failing cases of the
floorplan check (a turned macro), equivalence, scan shift, the enable table and the seeds, and the early sign-off
on the placed DEF. For grade 2 it runs the lock, design and bench checks at 842.1 ps, the flow through detailed
placement with its check, the four-state reset simulation, every test at the same seeds, and the early sign-off
on grade 2's placed DEF. Grade 2's coverage, mutants, faults, equivalence, scan shift and enable table run only
in `make GRADE=2 signoff`, because the RTL is grade 1's and the netlist-level checks would double CI's time.

`make signoff` rebuilds grade 1 from a clean checkout to GDS and views, runs the sign-off command and the
project's own steps (floorplan and scan, clock report, hand-off folder, regional enables, SLVT share, scan
shift, four-state reset, the regional enable table, every test at the seeds above, the crossing, hold-class and
worst-path reports, and each check's failing case), and ends with a pass and fail count. `make GRADE=2 signoff`
builds grade 2 into `build/flow_g2/` under the name ponoka_dpm_g2. `SIGNOFF_ARGS=--record` also renews
runs/signoff.csv, and `SIGNOFF_ARGS=--release` judges the release bars. From a clean checkout it took 45
minutes on 8 threads (r19), 23 of them in the sign-off command, so CI runs the early sign-off instead. Run the
two grades one after the other, because side by side they exhaust the machine's memory. Stage targets are
`make synth`, `floorplan`, `place`, `detail`, `cts`, `route`, `clock-trim`, `eco`, `final` and `views`. The
make targets below take `GRADE=2` for grade 2.

| Command | Result |
|---|---|
| `make handoff` (a step of `make signoff`) | the views for chip integration, built from the checkout and not kept in the repository, in `build/flow/handoff/` (grade 2: `build/flow_g2/handoff/`): merged GDS, LEF, Liberty of both modes at SS, TT and FF, the netlist and one with supply pins, SPEF, stand-alone SDC, routed DEF, the IR-drop summary of the sign-off run on the same layout (so it needs that run first), the clock report and a MANIFEST; the integration notes describe them and what differs between the grades |
| `make clock-placements` | the grade's release placement and two others, one with ECO spare gates and one packed tighter as a derivative would be (`PLACEMENT=spares`, `PLACEMENT=dense`, each in a folder of its own), the clock report on each tree stage and routed block, the clock power with every gate open, and the table of insertion, skew and power against the procedure's bars (each routed tree within 330 ps at SS, a spread of at most 20 ps); `make clock-placements-case` is its failing case |
| `make clock-picture`, `clock-picture-cts` | the routed clock tree (the tree stage's) drawn over the floorplan |
| `make clock-power` | the clock network's power at TT by level, with every gate open and, given `CLOCK_POWER_INSTANCES` (sign-off's per-instance power table), on the workload |
| `make clock-power-cts` | the same split on the tree stage's layout with placement parasitics, the plan's figure of the specification's power budget |
| `make hold-classes`, `worst-paths`, `crossing-margins` | the closure reports: hold classes beside the grade's release 1.3 layout, worst paths, and the crossing margins with the bars of the grade's cfg_clk pin window |
| `scripts/endpoint_classes.tcl` | the failing endpoints of any stage, by class |

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models holds the SRAMs' behavioural models |
| tb/ | reference model, testbench and its tests, the enable-table bench, and the pending list; all of it is locked at its release 1.2 text |
| constraints/ | SDC for the func and shift modes, and the speed grades' periods |
| flow/ | one Tcl script per layout stage, and the settings |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of both grades and the specification's locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and the releases |
| tests/cases/ | inputs for the own checks' failure tests, and the planted faults of sign-off's faults check |
