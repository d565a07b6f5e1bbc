===============================================================================
r40: release 1.4, grade 2 from a clean checkout: SIGNOFF PASS, 13 of 13 steps
===============================================================================

``make GRADE=2 signoff SIGNOFF_ARGS=--release`` from the same clean checkout of commit f8864f3 (release 1.4) as
r39, with eight threads, started once r39's sign-off command had finished; its layout and sign-off command ran
beside r39's project steps, and its project steps had the machine alone. The run rebuilt grade 2 from the RTL
(layout 423 s) to the same routed DEF as the record run r38, byte for byte (SHA-256 63f3125b97fd...), so r38's
pictures (runs/r38-routed.png, runs/r38-clock.png) show it.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, equiv, grid, placement, lvs, electrical,
         parasitics, slack, corners, power, macros, gatesim, ir, drc, mutants, routing, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  faults       2 of 2 items passed, 279 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=50955 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=8132 wire_length_um=7.6745e+05 power_mw=49.905
            period_ns=0.8421 setup_slack_ns=0.036062 hold_slack_ns=0.010389 timed_endpoints=34832
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.8421
   SIGNOFF PASS ponoka_dpm_g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the release bars nothing may be open, and runs/signoff.csv, written by r38, was compared (17 of 17). The
faults check refused both planted faults of a late cfg reset. Static IR drop 2.02% on VDD (at a clock tap of
rg_back) and 2.09% on VSS (at a tight tap of rg_front); the clock network takes 3.704 mW of the 49.91 mW on the
workload at TT, as in r38, 0.16 mW over release 1.2's 3.54 mW.

Project steps
=============

::

   PASS  layout          exit 0, 423 s
   PASS  signoff         exit 0, 2465 s
   PASS  floorplan       exit 0, 16 s
   PASS  clock-report    exit 0, 748 s
   PASS  handoff         exit 0, 363 s
   PASS  enables         exit 0, 400 s
   PASS  slvt            exit 0, 276 s
   PASS  scan-shift      exit 0, 6 s
   PASS  reset-4state    exit 0, 3 s
   PASS  gating-table    exit 0, 15 s
   PASS  seeds           exit 0, 28 s
   PASS  reports         exit 0, 833 s
   PASS  own-check-cases exit 0, 437 s
   13 passed, 0 failed

- seeds: ``bench-seeds grade 2 at 0.8421 ns: 0 of 156 runs failed (four-state seeds: 1 2 3 4 5 6 7 8;
  two-state seeds: 1 2 3 4)``; gating-table: 0 of 12 runs failed; regional enables pass at SS and FF with no
  exception; SLVT 8.1% of 57,575 cells.
- clock report: insertion 294.4 ps at SS and 178.1 ps at FF, skew 23.7 and 19.2 ps, the release targets met.
  Six of the 175 taps lie 6.0 to 7.0 ps after the routed target (four evt_vec capture taps on rg_front's late
  columns, clock_tap_refit_7_middle and clock_tap_weight_2_middle_0), as in r38.
- crossing margins: cfg to core setup +61.3 ps and core to cfg setup +181.5 ps at SS, core to cfg hold +47.3 ps
  and cfg to core hold +46.8 ps at FF, so the cfg_clk pin may lag by 47.3 ps and lead by 46.8 ps (bars 20 and
  20 ps).
- hold classes: 1,321 hold buffers against release 1.3's 1,344 (r35), by class as in r38; stretch_req[1] meets
  its port budget by +35.7 ps at SS (the flow's extraction).
- handoff: the MANIFEST names commit f8864f3 with a clean working tree.
- every check's failing case was refused as it should be.

The thirteen steps took 100 minutes in all, 41 of them in the sign-off command.
