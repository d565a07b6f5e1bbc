===============================================================================
r37: grade 1 on the clock procedure of 1.4, with --record: SIGNOFF PASS
===============================================================================

``make signoff SIGNOFF_ARGS=--record`` in the working tree at commit feb05a4 (the clock procedure of r36, T10),
eight threads. The layout had been built from synthesis by the same flow in this folder and was reused; the
routed DEF's SHA-256 begins 5d418506dfae. The run renewed grade 1's rows of runs/signoff.csv.

.. image:: r37-routed.png

.. image:: r37-clock.png

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, equiv, grid, placement, lvs, electrical,
         parasitics, slack, corners, power, macros, gatesim, ir, drc, mutants, routing, rtl, constrained,
         clocks, exceptions, sdc, goals, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=47708 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=7780.7 wire_length_um=7.3719e+05 power_mw=43.781
            period_ns=0.9412 setup_slack_ns=0.025109 hold_slack_ns=0.008652 timed_endpoints=34830
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.9412
   SIGNOFF PASS ponoka_dpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +25.1 ps at SS (r32: +29.0), hold +8.7 ps at FF in func (r32: +7.9) and +11.2 ps in shift (r32: +11.6).
53,277 placed cells (r32: 54,295), 0% SLVT. Static IR drop 1.80% on VDD and on VSS. Power on the workload at TT
43.78 mW, of which the clock network 3.19 mW (r32: 45.60 and 4.88 mW; release 1.2: 43.96 and 3.25 mW).
Clock-pin slew at TT 53.1 ps (sign-off's limit 60). Coverage 99.4% of lines and 95.6% of branches, 29 of 30
mutants and 19 of 20 control mutants caught, as in r32.

Project steps
=============

::

   PASS  layout          exit 0, 99 s
   PASS  signoff         exit 0, 2780 s
   PASS  floorplan       exit 0, 14 s
   PASS  clock-report    exit 0, 873 s
   PASS  handoff         exit 0, 599 s
   PASS  enables         exit 0, 479 s
   PASS  slvt            exit 0, 257 s
   PASS  scan-shift      exit 0, 6 s
   PASS  reset-4state    exit 0, 2 s
   PASS  gating-table    exit 0, 12 s
   PASS  seeds           exit 0, 30 s
   PASS  reports         exit 0, 1254 s
   PASS  own-check-cases exit 0, 589 s
   13 passed, 0 failed

The simulation steps reused results of this folder's earlier builds wherever the content of their inputs
matched. Every check's failing case was refused as it should be. seeds: ``bench-seeds grade 1 at 0.9412 ns:
0 of 156 runs failed``; gating-table: 0 of 12 runs failed; regional enables: 122 setup and hold paths at SS and
at FF, 0 misses, no exception.

Clock report (nominal arrivals)::

   SS core_clk flops: 6271 flops, earliest 269.5 ps, latest (insertion) 294.3 ps (limit 350), skew 24.8 ps
   FF core_clk flops: 6271 flops, earliest 159.7 ps, latest (insertion) 177.9 ps, skew 18.3 ps
   release targets at SS: insertion 294.3 ps against 320, met; skew 24.8 ps against 35, met
   gate clock inputs 93.2 to 93.3 ps (SS); 99.0% of the core_clk flops gated
   clock_tap_weight_2_middle_0  rg_weight  56 flops, midrange +7.4 ps, outside the tolerance of 5 ps
   clock_tap_weight_2_middle_1  rg_weight  56 flops, midrange +5.5 ps, outside the tolerance of 5 ps
   clock_tap_weight_2_middle_8  rg_weight  56 flops, midrange +7.8 ps, outside the tolerance of 5 ps
   clock report: PASS

Three of the 165 taps lie 5.5 to 7.8 ps after the routed target, all in rg_weight's west channel, the latest
column, with no delay cell left in front of them (r36, Every clock bar).

Crossings (make crossing-margins): cfg to core setup +24.7 ps and core to cfg setup +83.9 ps at SS, core to cfg
hold +47.8 ps and cfg to core hold +47.2 ps at FF, so the cfg_clk pin may lag by 24.7 ps and lead by 47.2 ps
(bars 22 and 24 ps; r32: 48.4 and 47.2 ps). The routed trim's last round moved cfg_clk onto core_clk's midrange,
about 13 ps later than release 1.3's tree left it, which took the late side from 48.4 to 24.7 ps.

Hold buffers by class, beside release 1.3 (make hold-classes; r34 is release 1.3's grade 1 layout)::

   class                             this     other     added
   crossing cfg/core                   80        75        +5
   crossing core/tlm                   14        18        -4
   flop D, same branch                  6         1        +5
   input evt_vec                      615       913      -298
   input s_axi                         96        93        +3
   input tlm                            1         0        +1
   macro address                       19        14        +5
   macro enable                         1         1        +0
   macro write data                    99        93        +6
   no hold path found                   9        12        -3
   scan head (scan_in)                  8         8        +0
   scan hop, across branches           14        11        +3
   scan hop, same branch               52        63       -11
   total                             1014      1302      -288

The evt_vec capture registers sit 2.6 to 6.8 ps before the mean clock arrival at FF (release 1.3: 1.9 to 7.8 ps
after it), which took 298 buffers off their class. The weight SRAMs lead their region by 15 to 32 ps at SS and
6 to 19 ps at FF (release 1.3: 30 to 46 and 16 to 29 ps), and the leakage SRAM by 44 ps at SS; hold passes on
every macro input, the least 31.0 ps on bank 4's write data at FF.

Worst register paths (make worst-paths, the flow's extraction): setup +23.0 ps at SS from an evt_vec capture
register to a sum group (r32: +20.4 ps on the same kind of path), then +24.7 ps from a cfg_clk register to the
weight store's read data; hold +9.2 ps at FF from tlm_data to the telemetry receiver. Sign-off's worst setup is
+25.1 ps, 3.9 ps under r32's.
