# Ponoka-DPM

Ponoka-DPM is the digital power meter and di/dt droop predictor of one compute cluster of an AI training
accelerator. Every core cycle it weights a 256-bit activity-event vector by per-event energy costs held for 64
operating points, gives a 16-bit power sample, and raises a 2-bit clock-stretch request when a short window of
samples climbs above a long one. An energy unit adds leakage from a table, reports interval energy and keeps an
exponentially averaged budget, and a least-mean-squares refit corrects one group of weights per telemetry window
from the regulator's measurements. The block `ponoka_dpm` is flat, in ASAP7 at 1.0625 GHz, with eight
64 x 256 weight SRAMs and one 256 x 32 leakage SRAM.

![Placed ponoka_dpm](runs/r02-placed.png)

The block is **not signed off**. It has been taken through detailed placement with scan and checked in CI
(function, equivalence, early sign-off of the constraints); clock trees, routing, the GDS and the full sign-off
run are not complete yet. Figures below are from the runs named, on the commits the run table in
[runs/README.rst](runs/README.rst) gives, and this table was last updated at commit d16e116.

## Targets and results

| Target (the specification's) | Limit | Result | Source |
|---|---|---|---|
| core_clk at SS, placed, ideal clocks | WNS >= -47 ps (5%) | -34.3 ps at global placement, 0.0 after repair | r02 |
| core_clk at SS and FF, routed, sign-off | no negative slack | not run yet | |
| Event vector to stretch request | at most 10 core cycles | 7 | bench run latency |
| Power samples per cycle, sustained | 100% | 100% | bench run workload |
| core_clk insertion delay | at most 350 ps | not measured on the current database | |
| core_clk skew | at most 80 ps | not measured on the current database | |
| Regional gates | at most 6 | 4 (rg_front, rg_weight, rg_refit, rg_back) | RTL |
| Gate clock-input arrivals | within 20 ps, at most 150 ps from the pin | not measured on the current database | |
| core_clk flops behind a regional or leaf gate | at least 90% | not measured on the current database | |
| Regional enables from registered state, no exception | one cycle | by construction in the RTL; script not run in CI yet | |
| SLVT share of cells | at most 25% | 0% at placement | r02 |
| Static IR drop per rail | at most 3% | not run yet | |
| Placed cells | about 47,000 (ceiling 94,000) | 51,442 at REFIT_LANES = 16 | r02 |
| Outline | 1.6:1 at 53% starting utilization | 244.296 x 153.630 um die, 53.0% | r02 |

## Status

Closed: specification, interface and integration notes (doc/), the plan review table, full-size RTL, the
reference model and a self-checking testbench of twelve runs, constraints for both modes, the flow through
detailed placement with eight scan chains, equivalence of the placed netlist to the RTL, and the CI target.

Open: the clock trees, routing, the ECO stage, the GDS, the full `signoff run` in both modes, coverage, the power
and IR analysis, the scan shift simulation and the RTL freeze. No `signoff/pending` rows are listed yet because
no full run has been made.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, Yosys with
read_slang, Verilator and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` is where results go; point it at a cache folder (`ln -s /var/cache/ponoka/build build`).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the function checks of the sign-off command with mutants, the flow through detailed placement with its
floorplan and scan check, the refusal of a turned macro, equivalence of the placed netlist to the RTL and its
planted fault, and the early sign-off of the constraints on the placed DEF, and ends with a pass and fail count.

Other targets: `make synth`, `make floorplan`, `make place`, `make detail`, `make check-floorplan`,
`make equiv`.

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
