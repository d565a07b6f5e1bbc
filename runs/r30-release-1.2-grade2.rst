===============================================================================
r30: release 1.2, grade 2 from a clean checkout: SIGNOFF PASS, 13 of 13 steps
===============================================================================

``make GRADE=2 signoff SIGNOFF_ARGS=--release`` from the clean checkout of commit b81dbf2 (release 1.2) that
run r29 used, started once r29's sign-off command had finished, with eight threads. The run rebuilt grade 2
from the RTL (layout 199 s) into its own folder to the same routed DEF as r23, r25 and r28, byte for byte
(SHA-256 37830ae43958...), so grade 2's target table holds for release 1.2, and runs/r23-routed.png is its
picture.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, placement, equiv, grid, lvs, electrical,
         parasitics, slack, corners, macros, power, gatesim, drc, routing, mutants, ir, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  faults       2 of 2 items passed, 132 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=50955 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=8064.9 wire_length_um=7.541e+05 power_mw=49.443
            period_ns=0.8421 setup_slack_ns=0.021595 hold_slack_ns=0.009687 timed_endpoints=34832
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.8421
   SIGNOFF PASS ponoka_dpm_g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Project steps
=============

::

   PASS  layout          exit 0, 199 s
   PASS  signoff         exit 0, 1694 s
   PASS  floorplan       exit 0, 19 s
   PASS  clock-report    exit 0, 417 s
   PASS  handoff         exit 0, 207 s
   PASS  enables         exit 0, 172 s
   PASS  slvt            exit 0, 113 s
   PASS  scan-shift      exit 0, 2 s
   PASS  reset-4state    exit 0, 1 s
   PASS  gating-table    exit 0, 6 s
   PASS  seeds           exit 0, 15 s
   PASS  reports         exit 0, 452 s
   PASS  own-check-cases exit 0, 221 s
   13 passed, 0 failed

- gating-table: all 12 runs pass at 842.1 ps in the four-state simulator, refit_opchange at seed 1 among them.
  **Grade 2 is signed off** by the sign-off command and every project step.
- seeds: ``bench-seeds grade 2 at 0.8421 ns: 0 of 156 runs failed (four-state seeds: 1 2 3 4 5 6 7 8;
  two-state seeds: 1 2 3 4)``.
- reports: crossing margins at SS +38.4 ps (cfg to core) and +114.1 ps (core to cfg); 975 hold buffers
  beside grade 1's 1,170.
- clock report: insertion 346.5 ps at SS (limit 350) and 196.4 ps at FF, skew 32.7 and 14.6 ps.
- SLVT share: 5.7% of 57,220 cells. IR drop: 2.00% on VDD, 2.13% on VSS.
- own-check-cases: every check refused its failing case, bench-seeds-case among them.

The grade-2 hand-off in ``build/flow_g2/handoff/``; its MANIFEST names commit b81dbf2 with a clean working
tree:

::

   ponoka_dpm.gds                 121167214  a72e221982e6...  make final
   ponoka_dpm.def                 113494053  37830ae43958...  make final
   ponoka_dpm.v                     7621274  88c053060599...  make final
