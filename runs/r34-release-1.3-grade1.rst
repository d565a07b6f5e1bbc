===============================================================================
r34: release 1.3, grade 1 from a clean checkout: SIGNOFF PASS, 13 of 13 steps
===============================================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 59b3771 (release 1.3), with eight
threads, into an empty build folder. The run rebuilt grade 1 from the RTL (layout 213 s) to the same routed
DEF as r32, byte for byte (SHA-256 8ff74c787b3f...), so r32's pictures (runs/r32-routed.png,
runs/r32-clock.png) show it. Grade 2's release run r35 started from the same checkout once this run's sign-off
command had finished.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, equiv, grid, placement, lvs, electrical,
         parasitics, slack, corners, power, macros, gatesim, ir, drc, mutants, routing, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  faults       2 of 2 items passed, 119 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=47708 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=7916 wire_length_um=7.4046e+05 power_mw=45.602
            period_ns=0.9412 setup_slack_ns=0.029038 hold_slack_ns=0.007885 timed_endpoints=34830
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.9412
   SIGNOFF PASS ponoka_dpm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the release bars nothing may be open, and runs/signoff.csv was compared (17 of 17). The faults check
refused both planted faults of a late cfg reset.

Project steps
=============

::

   PASS  layout          exit 0, 213 s
   PASS  signoff         exit 0, 1716 s
   PASS  floorplan       exit 0, 6 s
   PASS  clock-report    exit 0, 331 s
   PASS  handoff         exit 0, 282 s
   PASS  enables         exit 0, 258 s
   PASS  slvt            exit 0, 145 s
   PASS  scan-shift      exit 0, 6 s
   PASS  reset-4state    exit 0, 1 s
   PASS  gating-table    exit 0, 11 s
   PASS  seeds           exit 0, 31 s
   PASS  reports         exit 0, 537 s
   PASS  own-check-cases exit 0, 192 s
   13 passed, 0 failed

- seeds: ``bench-seeds grade 1 at 0.9412 ns: 0 of 156 runs failed (four-state seeds: 1 2 3 4 5 6 7 8;
  two-state seeds: 1 2 3 4)``; gating-table: 0 of 12 runs failed.
- clock report: insertion 304.4 ps at SS and 186.0 ps at FF, skew 11.4 and 18.6 ps, every level within its
  budget, the release targets met. Against the routed trim's target in nominal terms (295.2 ps) the regions'
  midranges lie 0.4 to 3.9 ps late; eight taps lie 5.0 to 8.4 ps late, four of them rg_weight's in the west
  channel, which set the insertion. The trim left three taps outside its 5 ps on derated arrivals before the
  ECO round; the others moved with the round's changes.
- crossing margins: the cfg_clk pin may lag core_clk by 48.4 ps and lead it by 47.2 ps; the failing case
  refused bars of 48.2 ps at FF.
- handoff: the MANIFEST names commit 59b3771 with a clean working tree.
- every check's failing case refused, the clock report's new level cases among them.
