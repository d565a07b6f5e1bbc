=====================================================================================
r27: grade 1 signed off again with --record on the new bench: SIGNOFF PASS, 13 of 13
=====================================================================================

``make signoff SIGNOFF_ARGS=--record`` in the working tree at commit 551697b (the bench of r26, its faults and
the seeds step; documents being edited beside it), with eight threads. The layout stages found their inputs
unchanged and rebuilt nothing: the routed DEF is release 1.1's (SHA-256 620bedd5a254...), as the RTL,
constraints and flow are. Grade 2's record run r28 started beside it once the sign-off command had finished.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, placement, equiv, grid, lvs, electrical,
         parasitics, slack, corners, macros, power, gatesim, drc, routing, mutants, ir, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  faults       2 of 2 items passed, 115 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=47708 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=7797.7 wire_length_um=7.3637e+05 power_mw=43.958
            period_ns=0.9412 setup_slack_ns=0.026535 hold_slack_ns=0.010366 timed_endpoints=34830
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.9412
   SIGNOFF PASS ponoka_dpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures written to runs/signoff.csv equal the committed ones, so the file did not change. Coverage is
99.4% of lines and 95.6% of branches, and the mutants 29 of 30 and 19 of 20, as before: the survivors are
again 9 (rg_refit's enable stuck at 1) and 96 (the refit target loaded in every cycle), and mutant 109 is set
aside by the command. The faults check, new in this configuration, refused both planted faults in the
domain_resets run:

::

   cfg_regs_reset_late    caught by bench:run/test=domain_resets: BENCH FAIL (63 errors), after:
                          ERROR [domain_resets] cycle 12035: read 060 BUDGET with cfg_rst_n falling 4 cycles
                          before an interval end: 000f1fa3, expected 000fcaaa (mask ffffffff)
   cfg_reset_third_stage  caught by bench:run/test=domain_resets: BENCH FAIL (89 errors), after:
                          ERROR [domain_resets] cycle 5874: AXI ready while in reset: awready 1 wready 1 arready 1

Project steps
=============

::

   PASS  layout          exit 0, 5 s
   PASS  signoff         exit 0, 1326 s
   PASS  floorplan       exit 0, 7 s
   PASS  clock-report    exit 0, 321 s
   PASS  handoff         exit 0, 3 s
   PASS  enables         exit 0, 213 s
   PASS  slvt            exit 0, 135 s
   PASS  scan-shift      exit 0, 6 s
   PASS  reset-4state    exit 0, 1 s
   PASS  gating-table    exit 0, 11 s
   PASS  seeds           exit 0, 23 s
   PASS  reports         exit 0, 515 s
   PASS  own-check-cases exit 0, 219 s
   13 passed, 0 failed

- seeds: ``bench-seeds grade 1 at 0.9412 ns: 0 of 156 runs failed (four-state seeds: 1 2 3 4 5 6 7 8;
  two-state seeds: 1 2 3 4)``; the table is in runs/r26-seeds.csv.
- gating-table: 12 of 12 runs pass, domain_resets with the cfg reset sweep among them.
- clock report: insertion 313.5 ps at SS, skew 17.1 ps, as in r19.
- handoff: up to date from release 1.1's run in the same build folder, so its MANIFEST names that run's
  commit; the release run r29 rebuilds it from a clean checkout.
