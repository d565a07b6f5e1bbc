===============================================================================
r29: release 1.2, grade 1 from a clean checkout: SIGNOFF PASS, 13 of 13 steps
===============================================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit b81dbf2 (release 1.2), with eight
threads, into an empty build folder. The run rebuilt grade 1 from the RTL (layout 185 s) to the same routed
DEF as r19, r24 and r27, byte for byte (SHA-256 620bedd5a254...), so grade 1's target table holds for release
1.2, and runs/r19-routed.png is its picture. Grade 2's release run r30 started from the same checkout once
this run's sign-off command had finished.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, placement, equiv, grid, lvs, electrical,
         parasitics, slack, corners, macros, power, gatesim, drc, routing, mutants, ir, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  faults       2 of 2 items passed, 71 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=47708 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=7797.7 wire_length_um=7.3637e+05 power_mw=43.958
            period_ns=0.9412 setup_slack_ns=0.026535 hold_slack_ns=0.010366 timed_endpoints=34830
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.9412
   SIGNOFF PASS ponoka_dpm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the release bars nothing may be open, and runs/signoff.csv was compared (17 of 17). The faults check
refused both planted faults of a late cfg reset in the domain_resets run.

Project steps
=============

::

   PASS  layout          exit 0, 185 s
   PASS  signoff         exit 0, 1359 s
   PASS  floorplan       exit 0, 7 s
   PASS  clock-report    exit 0, 347 s
   PASS  handoff         exit 0, 249 s
   PASS  enables         exit 0, 224 s
   PASS  slvt            exit 0, 171 s
   PASS  scan-shift      exit 0, 9 s
   PASS  reset-4state    exit 0, 2 s
   PASS  gating-table    exit 0, 11 s
   PASS  seeds           exit 0, 26 s
   PASS  reports         exit 0, 511 s
   PASS  own-check-cases exit 0, 216 s
   13 passed, 0 failed

- seeds: ``bench-seeds grade 1 at 0.9412 ns: 0 of 156 runs failed (four-state seeds: 1 2 3 4 5 6 7 8;
  two-state seeds: 1 2 3 4)``.
- clock report: insertion 313.5 ps at SS, skew 17.1 ps.
- own-check-cases: every check refused its failing case, the new one among them:
  ``bench-seeds-case: refused in both simulators as it should (configuration registers reset late)``.

The hand-off in ``build/flow/handoff/``; its MANIFEST names commit b81dbf2 with a clean working tree:

::

   ponoka_dpm.gds                 117728880  944850b53027...  make final
   ponoka_dpm.def                 111191674  620bedd5a254...  make final
   ponoka_dpm.v                     7301002  edac5b036cab...  make final
