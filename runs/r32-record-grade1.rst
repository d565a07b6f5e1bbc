===============================================================================
r32: grade 1 on the planned clock tree, with --record: SIGNOFF PASS, 13 of 13
===============================================================================

``make signoff SIGNOFF_ARGS=--record`` in the working tree at commit 14ab58a (the clock-tree procedure of r31),
eight threads. The layout was rebuilt from synthesis, since the flow changed; the routed DEF's SHA-256 begins
8ff74c787b3f. The run renewed grade 1's rows of runs/signoff.csv.

.. image:: r32-routed.png

.. image:: r32-clock.png

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, equiv, grid, placement, lvs, electrical,
         parasitics, slack, corners, power, macros, gatesim, ir, drc, mutants, routing, rtl, constrained,
         clocks, exceptions, sdc, goals, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=47708 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=7916 wire_length_um=7.4046e+05 power_mw=45.602
            period_ns=0.9412 setup_slack_ns=0.029038 hold_slack_ns=0.007885 timed_endpoints=34830
            exceptions=13 excepted_endpoints=56 max_delays_ns=0.9412
   SIGNOFF PASS ponoka_dpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +29.0 ps at SS (r29: +26.5), hold +7.9 ps at FF in func (r29: +10.4) and +11.6 ps in shift. 54,295
placed cells (r29: 53,468). Static IR drop 1.94% on VDD and 1.83% on VSS. Power on the workload at TT 45.60
mW, of which the clock network 4.88 mW (r29: 43.96 and 3.25 mW). Coverage and mutants as in r29.

Project steps
=============

::

   PASS  layout          exit 0, 240 s
   PASS  signoff         exit 0, 1751 s
   PASS  floorplan       exit 0, 11 s
   PASS  clock-report    exit 0, 557 s
   PASS  handoff         exit 0, 375 s
   PASS  enables         exit 0, 242 s
   PASS  slvt            exit 0, 172 s
   PASS  scan-shift      exit 0, 4 s
   PASS  reset-4state    exit 0, 1 s
   PASS  gating-table    exit 0, 10 s
   PASS  seeds           exit 0, 20 s
   PASS  reports         exit 0, 455 s
   PASS  own-check-cases exit 0, 197 s
   13 passed, 0 failed

The simulation steps found their inputs unchanged (the RTL, testbench and the placed netlist of an earlier
build of the same flow in this folder) and reused their results; the release run r34 runs them from a clean
checkout.

Clock report (nominal arrivals)::

   SS core_clk flops: 6271 flops, earliest 292.9 ps, latest (insertion) 304.4 ps (limit 350), skew 11.4 ps
   FF core_clk flops: 6271 flops, earliest 167.5 ps, latest (insertion) 186.0 ps, skew 18.6 ps
   release targets at SS: insertion 304.4 ps against 320, met; skew 11.4 ps against 35, met
   gate clock inputs 92.6 to 92.8 ps (SS); 99.0% of the core_clk flops gated
   SS scan_clk tree in shift: 7579 of 7579 flops, insertion 342.6 ps, skew 23.7 ps

In this run's report the taps' midranges were compared with the tree stage's derated target of 300 ps, so
that taps at 294.5 to 295.0 ps nominal read as outside the tolerance; commit 59b3771 compares them with the
routed trim's target in nominal terms (295.2 ps), and the release run r34 reports them so.

Crossings (make crossing-margins): cfg to core setup +48.4 ps and core to cfg setup +57.1 ps at SS, core to cfg
hold +50.3 ps and cfg to core hold +47.2 ps at FF, so the cfg_clk pin may lag by 48.4 ps and lead by 47.2 ps
(release 1.2: 22.2 and 24.6 ps). The case refused the bars at 48.2 ps.

What moved with the tree
========================

- stretch_req: +78.3 ps at SS on the flow's extraction (release 1.2's layout read the same way: +74.3 ps).
  The insertion fell by 9.1 ps, most of which the new placement's output path took back.
- The regional enables: setup slack at the gates' enable pins 330 to 519 ps at SS (release 1.2: 326 to
  508 ps); the enable check passes at SS and FF with no exception.
- Worst register paths (make worst-paths, flow extraction): +20.4 ps from the capture register to the sum
  groups at SS.
- The weight SRAMs lead their region by 27 to 43 ps at SS (plan 50) and the leakage SRAM by 52 ps (plan 80);
  hold passes on every macro input.

Hold buffers by class, beside release 1.2 (make hold-classes; r20 is release 1.2's grade 1 layout)::

   class                             this     other     added
   crossing cfg/core                   75        22       +53
   crossing core/tlm                   18         5       +13
   input evt_vec                      913       907        +6
   input s_axi                         93       119       -26
   input tlm                            0        35       -35
   macro address                       14         0       +14
   macro write data                    93        13       +80
   scan hop, across branches           11         7        +4
   scan hop, same branch               63        35       +28
   (others)                            22        27        -5
   total                             1302      1170      +132

The crossings take the 25 ps hold margin that repair now keeps, and the weight SRAMs' write data take the
buffers that their shorter lead leaves them.
