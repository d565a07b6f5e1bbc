=====================================================
r24: release 1.1, grade 1 from a clean checkout: PASS
=====================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit cdae6a6, the release 1.1 commit, with
eight threads, run alone on the machine; grade 2's release run (r25) followed it in the same checkout. The
run rebuilt grade 1 from the RTL (layout 200 s) to the same routed DEF as r19 and r20, byte for byte
(SHA-256 620bedd5a254...), so every figure of grade 1's target table holds for release 1.1.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, placement, bench, coverage, equiv, grid, lvs, parasitics,
         electrical, corners, slack, macros, power, gatesim, drc, routing, ir, mutants, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  record       17 of 17 items passed
   N/A   rebuilt, frozen, antenna, levels, faults
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=47708 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=7797.7 wire_length_um=7.3637e+05 power_mw=43.958
            period_ns=0.9412 setup_slack_ns=0.026535 hold_slack_ns=0.010366
   SIGNOFF PASS ponoka_dpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list (tb/pending) holds one row, under a key of the project's own steps for grade 2; the release
bars of grade 1 did not count it.

Project steps
=============

::

   PASS  layout          exit 0, 200 s
   PASS  signoff         exit 0, 1234 s
   PASS  floorplan       exit 0, 6 s
   PASS  clock-report    exit 0, 286 s
   PASS  handoff         exit 0, 154 s
   PASS  enables         exit 0, 156 s
   PASS  slvt            exit 0, 103 s
   PASS  scan-shift      exit 0, 2 s
   PASS  reset-4state    exit 0, 1 s
   PASS  gating-table    exit 0, 7 s
   PASS  reports         exit 0, 383 s
   PASS  own-check-cases exit 0
   12 passed, 0 failed

The crossing-margins step now has a bar and passed it: cfg to core setup +22.2 ps and core to cfg +111.2 ps at
SS, hold +30.9 and +24.6 ps at FF, as in r19. Clock report: insertion 313.5 ps at SS and 182.5 ps at FF, skew
17.1 and 17.5 ps. Hold classes: 1,170 buffers. The hand-off MANIFEST names commit cdae6a6 with a clean working
tree; for example:

::

   ponoka_dpm.gds                 117728880  809303f0836a...  make final
   ponoka_dpm.lef                     71279  4b29b4bd23af...  make views
   ponoka_dpm_func_ss.lib           1186305  c6fdc65864b7...  make views
