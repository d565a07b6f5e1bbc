===============================================================================
r35: release 1.3, grade 2 from a clean checkout: SIGNOFF PASS, 13 of 13 steps
===============================================================================

``make GRADE=2 signoff SIGNOFF_ARGS=--release`` from the clean checkout of commit 59b3771 that r34 used, with
eight threads. The run rebuilt grade 2 from the RTL to the same routed DEF as r33, byte for byte (SHA-256
93639a314e80...), so r33's pictures (runs/r33-routed.png, runs/r33-clock.png) show it.

A first attempt, started once r34's sign-off command had ended, failed the sign-off command's rtl check
with an error, not a finding: its read of the RTL was killed by the kernel for want of memory (``yosys exited
with -9``; the kernel log shows the process killed out of memory), while r34's project steps, two clock reports
of the placement runs and two crossing-margin sessions shared the machine. Every other check of that attempt
passed. The attempt was stopped, and this run, from the same checkout, had the machine to itself until its
sign-off command had ended.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, equiv, grid, placement, lvs, electrical,
         parasitics, slack, corners, power, macros, gatesim, ir, drc, mutants, routing, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  faults       2 of 2 items passed, 165 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=50955 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=8224.8 wire_length_um=7.7217e+05 power_mw=51.863
            period_ns=0.8421 setup_slack_ns=0.0275 hold_slack_ns=0.009946 timed_endpoints=34832
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.8421
   SIGNOFF PASS ponoka_dpm_g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the release bars nothing may be open, and runs/signoff.csv was compared (17 of 17).

Project steps
=============

::

   PASS  layout          exit 0, 7 s
   PASS  signoff         exit 0, 1769 s
   PASS  floorplan       exit 0, 11 s
   PASS  clock-report    exit 0, 442 s
   PASS  handoff         exit 0, 212 s
   PASS  enables         exit 0, 247 s
   PASS  slvt            exit 0, 122 s
   PASS  scan-shift      exit 0, 3 s
   PASS  reset-4state    exit 0, 1 s
   PASS  gating-table    exit 0, 7 s
   PASS  seeds           exit 0, 17 s
   PASS  reports         exit 0, 548 s
   PASS  own-check-cases exit 0, 297 s
   13 passed, 0 failed

- seeds: ``bench-seeds grade 2 at 0.8421 ns: 0 of 156 runs failed (four-state seeds: 1 2 3 4 5 6 7 8;
  two-state seeds: 1 2 3 4)``; gating-table: 0 of 12 runs failed, refit_opchange among them.
- clock report: insertion 303.6 ps at SS and 183.6 ps at FF, skew 14.4 and 16.5 ps, every level within its
  budget, the release targets met.
- crossing margins: the cfg_clk pin may lag core_clk by 48.7 ps and lead it by 46.6 ps; the failing case
  refused bars of 47.6 ps at FF.
- handoff: the MANIFEST names commit 59b3771 with a clean working tree.
- every check's failing case refused.
