===============================================================================
r39: release 1.4, grade 1 from a clean checkout: SIGNOFF PASS, 13 of 13 steps
===============================================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit f8864f3 (release 1.4), with eight
threads, into an empty build folder. The run rebuilt grade 1 from the RTL (layout 454 s) to the same routed
DEF as the record run r37, byte for byte (SHA-256 5d418506dfae...), so r37's pictures (runs/r37-routed.png,
runs/r37-clock.png) show it. Grade 2's release run r40 started from the same checkout once this run's sign-off
command had finished, and its layout and sign-off command ran beside this run's project steps.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, equiv, grid, placement, lvs, electrical,
         parasitics, slack, corners, power, macros, gatesim, ir, drc, mutants, routing, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  faults       2 of 2 items passed, 226 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=47708 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=7780.7 wire_length_um=7.3719e+05 power_mw=43.781
            period_ns=0.9412 setup_slack_ns=0.025109 hold_slack_ns=0.008652 timed_endpoints=34830
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.9412
   SIGNOFF PASS ponoka_dpm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the release bars nothing may be open, and runs/signoff.csv, written by r37, was compared (17 of 17). The
faults check refused both planted faults of a late cfg reset. Static IR drop 1.80% on VDD (at a clock tap of
rg_back, 235.9 / 59.1 um) and 1.80% on VSS (at the core_clk root buffer); the clock network takes 3.187 mW of the
43.78 mW on the workload at TT, as in r37.

Project steps
=============

::

   PASS  layout          exit 0, 454 s
   PASS  signoff         exit 0, 2661 s
   PASS  floorplan       exit 0, 12 s
   PASS  clock-report    exit 0, 750 s
   PASS  handoff         exit 0, 510 s
   PASS  enables         exit 0, 424 s
   PASS  slvt            exit 0, 247 s
   PASS  scan-shift      exit 0, 7 s
   PASS  reset-4state    exit 0, 2 s
   PASS  gating-table    exit 0, 11 s
   PASS  seeds           exit 0, 32 s
   PASS  reports         exit 0, 1015 s
   PASS  own-check-cases exit 0, 408 s
   13 passed, 0 failed

- seeds: ``bench-seeds grade 1 at 0.9412 ns: 0 of 156 runs failed (four-state seeds: 1 2 3 4 5 6 7 8;
  two-state seeds: 1 2 3 4)``; gating-table: 0 of 12 runs failed; regional enables pass at SS and FF with no
  exception; SLVT 0.0% of 53,277 cells.
- clock report: insertion 294.3 ps at SS and 177.9 ps at FF, skew 24.8 and 18.3 ps, the release targets met.
  Three of the 165 taps lie 5.5 to 7.8 ps after the routed target (clock_tap_weight_2_middle_0, _1 and _8, in
  rg_weight's west channel), as in r37.
- crossing margins: cfg to core setup +24.7 ps and core to cfg setup +83.9 ps at SS, core to cfg hold +47.8 ps
  and cfg to core hold +47.2 ps at FF, so the cfg_clk pin may lag by 24.7 ps and lead by 47.2 ps (bars 22 and
  24 ps).
- hold classes: 1,014 hold buffers against release 1.3's 1,302 (r34), by class as in r37.
- handoff: the MANIFEST names commit f8864f3 with a clean working tree.
- every check's failing case was refused as it should be.

The thirteen steps took 109 minutes in all, 44 of them in the sign-off command.
