=====================================================================================
r28: grade 2 signed off with --record on the new bench: SIGNOFF PASS, 13 of 13 steps
=====================================================================================

``make GRADE=2 signoff SIGNOFF_ARGS=--record`` in the working tree of r27 (commit 551697b, documents being
edited beside it), with eight threads, started once r27's sign-off command had finished. The layout stages
rebuilt nothing: the routed DEF is release 1.1's grade-2 block (SHA-256 37830ae43958...), the one of r23 and
r25.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, placement, equiv, grid, lvs, electrical,
         parasitics, slack, corners, macros, power, gatesim, drc, routing, mutants, ir, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  faults       2 of 2 items passed, 132 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=50955 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=8064.9 wire_length_um=7.541e+05 power_mw=49.443
            period_ns=0.8421 setup_slack_ns=0.021595 hold_slack_ns=0.009687 timed_endpoints=34832
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.8421
   SIGNOFF PASS ponoka_dpm_g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures equal grade 2's committed rows of runs/signoff.csv, which did not change. Coverage 99.4% of lines
and 95.6% of branches; mutants 29 of 30 and 19 of 20, the survivors again 9 and 96. The faults check refused
both planted faults in the domain_resets run at 842.1 ps.

Project steps
=============

::

   PASS  layout          exit 0, 5 s
   PASS  signoff         exit 0, 1726 s
   PASS  floorplan       exit 0, 8 s
   PASS  clock-report    exit 0, 351 s
   PASS  handoff         exit 0, 4 s
   PASS  enables         exit 0, 199 s
   PASS  slvt            exit 0, 109 s
   PASS  scan-shift      exit 0, 2 s
   PASS  reset-4state    exit 0, 1 s
   PASS  gating-table    exit 0, 6 s
   PASS  seeds           exit 0, 16 s
   PASS  reports         exit 0, 441 s
   PASS  own-check-cases exit 0, 264 s
   13 passed, 0 failed

- gating-table: 12 of 12 runs pass in the four-state simulator at 842.1 ps, refit_opchange at seed 1 among
  them, the run that failed in r23 and r25 (runs/r26-cfg-reset-bench.rst).
- seeds: ``bench-seeds grade 2 at 0.8421 ns: 0 of 156 runs failed (four-state seeds: 1 2 3 4 5 6 7 8;
  two-state seeds: 1 2 3 4)``; the table is in runs/r26-seeds.csv.
- reports: crossing margins at SS +38.4 ps (cfg to core) and +114.1 ps (core to cfg), bar passed; 975 hold
  buffers beside grade 1's 1,170.
- clock report: insertion 346.5 ps at SS (limit 350) and 196.4 ps at FF, skew 32.7 and 14.6 ps.
- SLVT share: 5.7% of 57,220 cells.
- handoff: up to date from release 1.1's run in the same build folder; the release run r30 rebuilds it.
