===============================================================================
r38: grade 2 on the clock procedure of 1.4, with --record: SIGNOFF PASS
===============================================================================

``make GRADE=2 signoff SIGNOFF_ARGS=--record`` in the working tree at commit feb05a4, eight threads, started
once r37's sign-off command had ended. The layout had been built from synthesis by the same flow in this folder
and was reused; the routed DEF's SHA-256 begins 63f3125b97fd. The run renewed grade 2's rows of
runs/signoff.csv.

.. image:: r38-routed.png

.. image:: r38-clock.png

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, equiv, grid, placement, lvs, electrical,
         parasitics, slack, corners, power, macros, gatesim, ir, drc, mutants, routing, rtl, constrained,
         clocks, exceptions, sdc, goals, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=50955 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=8132 wire_length_um=7.6745e+05 power_mw=49.905
            period_ns=0.8421 setup_slack_ns=0.036062 hold_slack_ns=0.010389 timed_endpoints=34832
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.8421
   SIGNOFF PASS ponoka_dpm_g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +36.1 ps at SS (r33: +27.5), hold +10.4 ps at FF in func and in shift (r33: +9.9). 57,575 placed cells
(r33: 58,379), 8.1% of them SLVT. Static IR drop 2.02% on VDD and 2.09% on VSS. Power on the workload at TT 49.91 mW,
of which the clock network 3.70 mW (r33: 51.86 and 5.81 mW; release 1.2: 49.44 and 3.54 mW). Clock-pin slew at
TT 52.9 ps (sign-off's limit 60). Coverage and mutants as in r37.

Project steps
=============

::

   PASS  layout          exit 0, 82 s
   PASS  signoff         exit 0, 2816 s
   PASS  floorplan       exit 0, 22 s
   PASS  clock-report    exit 0, 1073 s
   PASS  handoff         exit 0, 448 s
   PASS  enables         exit 0, 362 s
   PASS  slvt            exit 0, 253 s
   PASS  scan-shift      exit 0, 6 s
   PASS  reset-4state    exit 0, 2 s
   PASS  gating-table    exit 0, 11 s
   PASS  seeds           exit 0, 35 s
   PASS  reports         exit 0, 812 s
   PASS  own-check-cases exit 0, 421 s
   13 passed, 0 failed

seeds: ``bench-seeds grade 2 at 0.8421 ns: 0 of 156 runs failed``; gating-table: 0 of 12 runs failed; regional
enables pass at SS and FF with no exception; every check's failing case was refused as it should be.

Clock report (nominal arrivals)::

   SS core_clk flops: 6271 flops, earliest 270.7 ps, latest (insertion) 294.4 ps (limit 350), skew 23.7 ps
   FF core_clk flops: 6271 flops, earliest 158.9 ps, latest (insertion) 178.1 ps, skew 19.2 ps
   release targets at SS: insertion 294.4 ps against 320, met; skew 23.7 ps against 35, met
   gate clock inputs 89.9 to 90.1 ps (SS); 99.0% of the core_clk flops gated
   clock_tap_front_0_middle_input  rg_front  12 flops, midrange +7.0 ps, outside the tolerance of 5 ps
   clock_tap_front_2_middle_input_0  rg_front  17 flops, midrange +6.5 ps, outside the tolerance of 5 ps
   clock_tap_front_2_middle_input_2  rg_front  17 flops, midrange +6.3 ps, outside the tolerance of 5 ps
   clock_tap_front_2_north_input  rg_front  17 flops, midrange +6.8 ps, outside the tolerance of 5 ps
   clock_tap_refit_7_middle  rg_refit  26 flops, midrange +6.7 ps, outside the tolerance of 5 ps
   clock_tap_weight_2_middle_0  rg_weight  51 flops, midrange +6.0 ps, outside the tolerance of 5 ps
   clock report: PASS

Six of the 175 taps lie 6.0 to 7.0 ps after the routed target: four evt_vec capture taps on rg_front's late
columns, which cannot take their whole 14 ps lead, and two taps with no delay cell left (r36, Every clock bar).

Crossings (make GRADE=2 crossing-margins): cfg to core setup +61.3 ps and core to cfg setup +181.5 ps at SS,
core to cfg hold +47.3 ps and cfg to core hold +46.8 ps at FF, so the cfg_clk pin may lag by 47.3 ps and lead by
46.8 ps (bars 20 and 20 ps; r33: 48.7 and 46.6 ps).

Hold buffers by class, beside release 1.3 (make GRADE=2 hold-classes; r35 is release 1.3's grade 2 layout)::

   class                             this     other     added
   crossing cfg/core                  130       119       +11
   crossing core/tlm                   11         8        +3
   flop D, across branches              8         4        +4
   flop D, same branch                  4         4        +0
   input evt_vec                      731       788       -57
   input s_axi                        101       119       -18
   input tlm                            2         0        +2
   macro address                       21        15        +6
   macro enable                         8         4        +4
   macro write data                    93        83       +10
   no hold path found                  14        11        +3
   scan head (scan_in)                  9         8        +1
   scan hop, across branches           17        16        +1
   scan hop, same branch              172       165        +7
   total                             1321      1344       -23

The evt_vec capture registers sit from 7.6 ps before to 3.0 ps after the mean clock arrival at FF, which took 57
buffers off their class; the cfg to core crossings took 11 more, and the scan hops within a branch 7 more. The
weight SRAMs lead their region by 21 to 34 ps at SS and 8 to 18 ps at FF, the leakage SRAM by 56 ps at SS; hold
passes on every macro input, the least 32.7 ps on bank 4's write data at FF.

Worst register paths (make GRADE=2 worst-paths, the flow's extraction): setup +35.4 ps at SS from the weight
store to a sum group, then stretch_req[1] at +35.7 ps (r33: +42.0 ps); sign-off's worst setup is +36.1 ps (r33:
+27.5 ps).

