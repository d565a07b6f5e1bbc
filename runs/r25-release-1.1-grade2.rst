===================================================================================
r25: release 1.1, grade 2 from a clean checkout: SIGNOFF PASS, one listed step miss
===================================================================================

``make GRADE=2 signoff SIGNOFF_ARGS=--release`` from the clean checkout of commit cdae6a6 (release 1.1) that
run r24 had used, after r24 had finished, with eight threads, alone on the machine. The run rebuilt grade 2
from the RTL (layout 201 s) into its own folder to the same routed DEF as r23, byte for byte (SHA-256
37830ae43958...), so grade 2's target table holds for release 1.1.

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, placement, bench, coverage, equiv, grid, lvs, parasitics,
         electrical, corners, slack, macros, power, gatesim, drc, routing, ir, mutants, rtl, constrained,
         clocks, exceptions, sdc, goals
   PASS  record       17 of 17 items passed
   N/A   rebuilt, frozen, antenna, levels, faults
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=50955 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=8064.9 wire_length_um=7.541e+05 power_mw=49.443
            period_ns=0.8421 setup_slack_ns=0.021595 hold_slack_ns=0.009687
   SIGNOFF PASS ponoka_dpm_g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project steps
=============

::

   PASS  layout          exit 0, 201 s
   PASS  signoff         exit 0, 1521 s
   PASS  floorplan       exit 0, 11 s
   PASS  clock-report    exit 0, 389 s
   PASS  handoff         exit 0, 216 s
   PASS  enables         exit 0, 225 s
   PASS  slvt            exit 0, 127 s
   PASS  scan-shift      exit 0, 3 s
   PASS  reset-4state    exit 0, 1 s
   FAIL  gating-table    exit 2, 6 s
   PASS  reports         exit 0, 436 s
   PASS  own-check-cases exit 0, 234 s
   11 passed, 1 failed

- gating-table: the listed run of tb/pending, with the same two errors as in r23:
  ``cycle 33830: energy_valid with no interval end (energy_data 001bb8c6)`` and the ENERGY_LAST read-back at
  cycle 40927. Cause in runs/r23-grade2-closure.rst. Grade 2 is therefore not signed off by the project's steps.
- reports: crossing margins +38.4 ps (cfg to core) and +114.1 ps (core to cfg) at SS, bar passed; hold
  classes 975 buffers beside grade 1's 1,170; worst paths written (the first setup path +15.0 ps on the flow's
  extraction, then stretch_req at +23.2 ps).
- clock report: insertion 346.5 ps at SS and 196.4 ps at FF, skew 32.7 and 14.6 ps.
- SLVT share: 5.7% of 57,220 cells.
- own-check-cases: every check refused its failing case, the crossing-margins bar among them.

The grade-2 hand-off in ``build/flow_g2/handoff/``; its MANIFEST names commit cdae6a6 with a clean working
tree, for example:

::

   ponoka_dpm.gds                 121167214  4c80e20b6c0a...  make final
   ponoka_dpm.lef                     71377  6b9d3510fb06...  make views
   ponoka_dpm_func_ss.lib           1207752  ef0e64a30350...  make views
   ponoka_dpm.ir.rpt                    839  2d1fa22f6b4e...  make signoff
