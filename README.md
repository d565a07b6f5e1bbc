# Ponoka-DPM

Ponoka-DPM is the digital power meter and di/dt droop predictor of one compute cluster of an AI training
accelerator. Every core cycle it weights a 256-bit activity-event vector by per-event energy costs held for 64
operating points, gives a 16-bit power sample, and raises a 2-bit clock-stretch request when a short window of
samples climbs above a long one. An energy unit adds leakage from a table, reports interval energy and keeps an
exponentially averaged budget, and a least-mean-squares refit corrects one group of weights per telemetry window
from the regulator's measurements. The block `ponoka_dpm` is flat, in ASAP7 at 1.0625 GHz, with eight
64 x 256 weight SRAMs and one 256 x 32 leakage SRAM.

![Routed ponoka_dpm](runs/r12-routed.png)

The block is **signed off**: `make signoff`, run from a clean checkout of commit c44efa4 (run r14), rebuilt it
from the RTL to a routed GDS with its views and ended with `SIGNOFF PASS ponoka_dpm: 29 passed` in both modes,
func and shift, with the locked limits and runs/signoff.csv compared, and every own check passing. The block is
one flat level, so sign-off's timing is the block's flat timing. runs/signoff.csv holds the figures of run r12
(commit 68debd3, the same layout byte for byte), and [signoff/pending](signoff/pending) is empty.
Results below come from the runs named, on the commits that the run table in
[runs/README.rst](runs/README.rst) gives: r12 at commit 68debd3 and r14 at c44efa4, on the RTL of commit
f471abc. Commits after c44efa4 change only the records and this file.

## Targets and results

| Target (the specification's) | Limit | Result | Source |
|---|---|---|---|
| Setup, routed, sign-off, func and shift, SS / TT / FF | no negative slack | +47.8 ps worst (func, SS) | r12 |
| Hold, func, SS / TT / FF | no negative slack | +10.3 ps worst (FF) | r12 |
| Hold in shift mode, SS / TT / FF | no negative slack | +10.5 ps worst (FF) | r12 |
| Setup uncertainty 28 / 56 / 150 ps, hold 8 ps, 5% derates | in the SDC | met (sdc check) | r12 |
| Event vector to stretch request | at most 10 core cycles | 7 | bench run latency |
| Power samples per cycle, sustained | 100% | 100% | bench run workload |
| core_clk insertion delay, SS / FF | at most 350 ps | 320.6 / 187.5 ps | r12 clock report |
| core_clk skew, SS / FF | at most 80 ps | 20.1 / 15.3 ps | r12 clock report |
| Regional gates | at most 6 | 4 (rg_front, rg_weight, rg_refit, rg_back) | r12 clock report |
| Gate clock-input arrivals | within 20 ps, at most 150 ps from the pin | 0.1 ps apart, at most 90.4 ps (SS) | r12 clock report |
| core_clk flops behind a regional or leaf gate | at least 90% | 99.0% (6,211 of 6,271) | r12 clock report |
| Regional enables from registered state, no exception | one cycle | passes at SS and FF | r12 enable check |
| SLVT share of cells | at most 25% | 0% of 54,587 | r12 |
| Static IR drop per rail, fed from a 50 um bump grid | at most 3% | 1.72% VDD, 2.87% VSS | r12 |
| DRC and LVS | no marker beyond a stock block's | pass | r12 |
| Placed cells, as sign-off counts them | about 47,000 (ceiling 94,000) | 54,587 at REFIT_LANES = 16 (51,711 before the clock trees and hold buffers; 47,426 logic cells besides buffers and ties) | r12 |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty's and the SDC's | met | r12 |
| Outline | 1.6:1 at 53% starting utilization | die 244.242 x 153.900 um (37,589 um2), core 242.082 x 151.740 um (36,734 um2), 53.0% | r12 |
| Coverage of lines and branches | 90% | 99.4% lines, 95.6% branches | r12 |
| Mutants caught, all / control | 85% / 70% | 29 of 30, 19 of 20 (survivors in runs/r13-mutant-survivors.rst) | r12 |
| Power on the workload, TT (estimate: typical-only SRAM views) | none | 44.0 mW, 29.5 of it the SRAMs at their locked powers | r12 |

## Status

Closed: the specification, interface and integration notes (doc/), the plan review table, the full-size RTL,
the reference model and self-checking testbench of twelve runs, constraints for both modes, the flow from
synthesis through scan, placement, the planned clock structure, routing and an ECO round to GDS, LEF and
Liberty views, equivalence, the scan shift simulation, the four-state reset simulation, CI, and the full
sign-off in both modes with runs/signoff.csv recorded (r12).

Open: nothing on the pending list. Left as they are: the placed count (54,587 as sign-off counts placed cells)
is over the plan's 47,000, though the logic cells without buffers and ties come to 47,426; the SRAM clocks lead
their region by 21 to 27 ps at FF against the planned 50 ps (44 to 56 ps at SS), and hold passes on every macro
input (runs/r10-third-signoff.rst); two mutants of the sign-off draw survive, one caught by the enable table
check, which the draw cannot run, and one that cannot show at the specified telemetry spacing
(runs/r13-mutant-survivors.rst).

RTL freeze: the RTL is frozen at commit f471abc, with the floorplan above. The full runs called for no RTL
change after it, and from here on an RTL change needs a reason from a report, a review finding or a failing test.
CI checks coverage from the freeze on.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys with
read_slang, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` is where results go; point it at a cache folder (`ln -s /var/cache/ponoka/build build`).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks of the sign-off command with coverage and mutants, the flow through detailed placement with its
floorplan and scan check, the refusal of a turned macro, equivalence of the placed netlist to the RTL and its
planted fault, the scan shift and four-state reset simulations, the regional enable table check and its
failing case, and the early sign-off of the constraints on the placed DEF, and ends with a pass and fail count.

`make signoff` rebuilds the block from a clean checkout to GDS and views, runs the sign-off command and the
project's own checks (floorplan and scan, clock report, regional enables, SLVT share, scan shift, four-state
reset, the regional enable table, and each check's failing case), and ends with a pass and fail count; `make signoff SIGNOFF_ARGS=--record`
also renews runs/signoff.csv. From a clean checkout it took 32 minutes on 8 threads (r12), the sign-off
command 23 of them, so CI runs the early sign-off instead. Stage targets: `make synth`,
`floorplan`, `place`, `detail`, `cts`, `route`, `eco`, `final`, `views`.

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models holds the SRAMs' behavioural models |
| tb/ | reference model and testbench |
| constraints/ | SDC for the func and shift modes |
| flow/ | one Tcl script per layout stage, and the settings |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
| tests/cases/ | inputs for the own checks' failure tests |
