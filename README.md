# Ponoka-DPM

Ponoka-DPM is the digital power meter and di/dt droop predictor of one compute cluster of an AI training
accelerator. Every core cycle it weights a 256-bit activity-event vector by per-event energy costs held for 64
operating points, gives a 16-bit power sample, and raises a 2-bit clock-stretch request when a short window of
samples climbs above a long one. An energy unit adds leakage from a table, reports interval energy and keeps an
exponentially averaged budget, and a least-mean-squares refit corrects one group of weights per telemetry window
from the regulator's measurements. The block `ponoka_dpm` is flat, in ASAP7, with eight 64 x 256 weight SRAMs
and one 256 x 32 leakage SRAM, and comes in two speed grades on the same RTL, outline and pins: grade 1 with
core_clk at 1.0625 GHz and grade 2 at 1.1875 GHz.

![Routed ponoka_dpm, grade 1](runs/r32-routed.png)

**Both grades are signed off with release 1.3**, commit 59b3771. From one clean checkout of it,
`make signoff SIGNOFF_ARGS=--release` (run r34) ended `SIGNOFF PASS ponoka_dpm: 30 passed` and
`make GRADE=2 signoff SIGNOFF_ARGS=--release` (run r35) ended `SIGNOFF PASS ponoka_dpm_g2: 30 passed`, each in
both modes, func and shift, with the locked limits (the frozen outline among them), runs/signoff.csv compared,
and all thirteen of the project's steps passed. The block is one flat level, so sign-off's timing is the
block's flat timing. The figures below come from these two runs, as the run table in
[runs/README.rst](runs/README.rst) gives, and the record runs r32 and r33 built the same routed blocks. Earlier
releases are described in [runs/releases.rst](runs/releases.rst).

The RTL is frozen at commit f471abc and serves both grades. The full runs of both grades called for no RTL
change after it. An RTL change now needs a reason from a report, a review finding or a failing test, and a new
sign-off of both grades. CI checks coverage from the freeze on.

## Targets and results, grade 1 (1.0625 GHz)

| Target (the specification's) | Limit | Result | Source |
|---|---|---|---|
| Setup, routed, sign-off, func and shift, SS / TT / FF | no negative slack | +29.0 ps worst (func, SS) | r34 |
| Hold, func, SS / TT / FF | no negative slack | +7.9 ps worst (FF) | r34 |
| Hold in shift mode, SS / TT / FF | no negative slack | +11.6 ps worst (FF) | r34 |
| Setup uncertainty 28 / 56 / 150 ps, hold 8 ps, 5% derates | in the SDC | met (sdc check) | r34 |
| Event vector to stretch request | at most 10 core cycles | 7 | r34 bench, latency |
| Power samples per cycle, sustained | 100% | 100% | r34 bench, workload |
| core_clk insertion delay, SS / FF | at most 350 ps (release target 320 ps at SS) | 304.4 / 186.0 ps, 45.6 ps inside the limit | r34 clock report |
| core_clk skew, SS / FF | at most 80 ps (release target 35 ps at SS) | 11.4 / 18.6 ps | r34 clock report |
| Clock procedure on three placements (release, ECO spares, denser derivative) | each within 330 ps at SS, spread at most 20 ps | 301.1 to 304.4 ps routed, spread 3.3 ps | r31 |
| Regional gates | at most 6 | 4 (rg_front, rg_weight, rg_refit, rg_back) | r34 clock report |
| Gate clock-input arrivals | within 20 ps, at most 150 ps from the pin | 0.2 ps apart, at most 92.8 ps (SS) | r34 clock report |
| core_clk flops behind a regional or leaf gate | at least 90% | 99.0% (6,211 of 6,271) | r34 clock report |
| Regional enables from registered state, no exception | one cycle | passes at SS and FF | r34 enable check |
| cfg_clk pin window kept for the chip (late / early) | at least 22 / 24 ps | 48.4 / 47.2 ps as built | r34 crossing margins |
| SLVT share of cells | at most 25% | 0% of 54,295 (LVT 23.5%, RVT 76.5%) | r34 |
| Static IR drop per rail, fed from a 50 um bump grid per rail | at most 3% | 1.94% VDD, 1.83% VSS | r34 |
| DRC and LVS | no marker beyond a stock block's | pass | r34 |
| Outline (goal of the locked limits) | die at most 37,600 um2 | die 244.242 x 153.900 um (37,589 um2), core 242.082 x 151.740 um, 1.6:1 at 53.0% starting utilization | r34 |
| Placed cells, as sign-off counts them | about 47,000 (ceiling 94,000) | 54,295 at REFIT_LANES = 16 (47,426 logic cells besides buffers and ties; 1,302 hold buffers) | r34 |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty's and the SDC's | met | r34 |
| Coverage of lines and branches | 90% | 99.4% lines, 95.6% branches | r34 |
| Mutants caught, all / control | 85% / 70% | 29 of 30, 19 of 20 (survivors in runs/r13-mutant-survivors.rst and r17) | r34 |
| Planted faults of a late cfg reset (a third synchronizer stage; the cfg registers alone) | each fails the bench | both fail the domain_resets run | r34 |
| Every test at 8 seeds in four states and 4 in two states, 941.2 ps | all pass | 156 of 156 | r34 seeds |
| Regional enable table, every bench run in the four-state simulator | all pass | 12 of 12 | r34 |
| Power on the workload, TT (estimate: typical-only SRAM views) | none | 45.6 mW, 29.5 of it the SRAMs at their locked powers; clock network 4.88 mW (release 1.2: 44.0 and 3.25 mW) | r34 |

## Targets and results, grade 2 (1.1875 GHz)

Every bar in ps, ns or cycles is grade 1's. The limits stand in signoff/ponoka_dpm_g2.limits.toml.

| Target (the specification's) | Limit | Result | Source |
|---|---|---|---|
| Setup, routed, sign-off, func and shift, SS / TT / FF, at 842.1 ps | no negative slack | +27.5 ps worst (func, SS); stretch_req +42.0 ps (flow extraction) | r35 |
| Hold, func and shift, SS / TT / FF | no negative slack | +9.9 ps worst (FF) | r35 |
| cfg_clk pin window kept for the chip (late / early) | at least 20 / 20 ps | 48.7 / 46.6 ps as built | r35 crossing margins |
| Event vector to stretch request, at 842.1 ps | at most 10 core cycles | 7 | r35 bench, latency |
| Power samples per cycle, sustained, at 842.1 ps | 100% | 100% | r35 bench, workload |
| core_clk insertion delay, SS / FF | at most 350 ps (release target 320 ps at SS) | 303.6 / 183.6 ps, 46.4 ps inside the limit | r35 clock report |
| core_clk skew, SS / FF | at most 80 ps (release target 35 ps at SS) | 14.4 / 16.5 ps | r35 clock report |
| Clock procedure on three placements (release, ECO spares, denser derivative) | each within 330 ps at SS, spread at most 20 ps | 303.6 to 312.0 ps routed, spread 8.4 ps | r31 |
| Gate clock-input arrivals, gated share, regional gates | as grade 1 | met (4 gates, 99.0% gated) | r35 clock report |
| SLVT share of cells | at most 25% | 6.2% of 58,379 (combinational only; LVT 31.6%, RVT 62.2%); TT leakage 0.063 mW against grade 1's 0.020 mW (estimate) | r35 |
| Static IR drop per rail, SRAMs at 3.36 and 1.12 mW | at most 3% | 2.20% VDD, 2.18% VSS | r35 |
| DRC and LVS | no marker beyond a stock block's | pass | r35 |
| Outline (goal of the locked limits) | die at most 37,600 um2 | 37,589 um2, grade 1's outline, 53.8% starting utilization | r35 |
| Placed cells, as sign-off counts them | about 55,000 (ceiling 94,000) | 58,379 (1,344 hold buffers) | r35 |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty's and the SDC's | met | r35 |
| Coverage, mutants | 90%; 85% / 70% | 99.4% lines, 95.6% branches; 29 of 30, 19 of 20 | r35 |
| Power on the workload, TT (estimate: typical-only SRAM views) | none | 51.9 mW; clock network 5.81 mW (release 1.2: 49.4 and 3.54 mW) | r35 |
| Planted faults of a late cfg reset | each fails the bench | both fail the domain_resets run | r35 |
| Every test at 8 seeds in four states and 4 in two states, 842.1 ps | all pass | 156 of 156 | r35 seeds |
| Regional enable table, every bench run in the four-state simulator | all pass | 12 of 12 | r35 |

## Open items and weaknesses

Nothing is open, and the pending list ([tb/pending](tb/pending)) is empty. These weaknesses stay listed:

- The weight SRAMs lead their region by 27 to 43 ps at SS (plan 50 ps), the leakage SRAM by 52 to 55 ps (plan
  80 ps). On the distribution's column nets they came 15 to 35 ps shorter after routing, so they stay on their
  region's gate as in release 1.2, and their write data take 83 to 93 hold buffers (release 1.2: 13 and 31)
  ([r31](runs/r31-clock-procedure.rst)).
- The clock network takes 4.88 of grade 1's 45.6 mW and 5.81 of grade 2's 51.9 mW on the workload at TT
  (release 1.2: 3.25 and 3.54 mW), for the BUFx24 and BUFx16f distribution buffers, about 120 taps a grade and
  their delay cells.
- Hold buffers rose from 1,170 to 1,302 in grade 1 and from 975 to 1,344 in grade 2, for the 25 ps crossing
  hold margin, the SRAMs' shorter lead and, in grade 2, evt_vec and same-branch scan hops (r32, r33).
- The gate and the strong buffer after it take 75 to 83 ps at SS (the plan's first sketch: 45 ps), and the tree
  stage reads the distribution's long nets up to 28 ps short of the routed wires. The routed trim stage
  corrects the balance, and the specification's level budgets are those of the procedure as built.
- After the ECO round, eight of grade 1's 122 taps lie 5.0 to 8.4 ps later than the routed trim's target (four
  of rg_weight's in the west channel, which set the insertion), where the trim had left three outside its 5 ps.
  The ECO round moves taps, and no trim follows it.
- The tree stage and the routed trim hold the same sweep over trim cells, written twice (flow/cts.tcl and
  flow/clock_trim.tcl).
- A sign-off run needs the machine to itself. The first attempt of r35 lost its rtl check to the kernel's
  out-of-memory kill while other runs shared the machine ([r35](runs/r35-release-1.3-grade2.rst)).
- The tree stage's clock report, which is not a step, fails on the weight SRAMs' lead at FF (2 to 9 ps behind
  their region by the placement estimate), and on grade 2's spares placement also on the gate inputs (97.5 to
  97.7 ps against the routed budget of 97). The routed report, which sign-off's steps judge, passes.
- Grade 2's crossing margins and worst paths are the flow's extraction read by OpenROAD, which put the worst
  register path 11 ps below sign-off's own figure ([r23](runs/r23-grade2-closure.rst)). Sign-off's figures stand.
- The evt_vec captures take 913 hold buffers in grade 1 and 788 in grade 2. In release 1.2 they took 907 and
  604, a difference traced in [runs/releases.rst](runs/releases.rst) (release 1.2). On release 1.3's tree the
  capture flops of both grades sit 0 to 8 ps after the mean clock arrival at FF.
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
- Grade 1's placed count (54,295) is over the plan's 47,000. Its logic cells without buffers and ties come to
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
| `make clock-placements` | the grade's release placement and two others, one with ECO spare gates and one packed tighter as a derivative would be (`PLACEMENT=spares`, `PLACEMENT=dense`, each in a folder of its own), the clock report on each tree stage and routed block, and the table of insertion and skew against the procedure's bars (each routed tree within 330 ps at SS, a spread of at most 20 ps); `make clock-placements-case` is its failing case |
| `make clock-picture`, `clock-picture-cts` | the routed clock tree (the tree stage's) drawn over the floorplan |
| `make clock-power` | the clock network's power at TT with a stated default activity |
| `make hold-classes`, `worst-paths`, `crossing-margins` | the closure reports: hold classes beside the grade's release 1.2 layout, worst paths, and the crossing margins with the bars of the grade's cfg_clk pin window |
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
