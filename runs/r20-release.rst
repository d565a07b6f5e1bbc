==========================
r20: release 1.0
==========================

r20 is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 3b0d159, the release commit,
at eight threads. The release bars leave nothing open: signoff/pending is empty, and runs/signoff.csv of r19
is compared. The run rebuilt the block from the RTL (layout 173 s) to the same routed DEF as r19, byte for
byte, and its views.

::

   PASS  slack        36 of 36 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=47708 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=7797.7 wire_length_um=7.3637e+05 power_mw=43.958 period_ns=0.9412
            setup_slack_ns=0.026535 hold_slack_ns=0.010366 timed_endpoints=34830 exceptions=13 excepted_endpoints=56
   SIGNOFF PASS ponoka_dpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command took 24 minutes. The project's steps:

::

   PASS  layout          exit 0, 173 s
   PASS  signoff         exit 0, 1424 s
   PASS  floorplan       exit 0, 8 s
   PASS  clock-report    exit 0, 361 s
   PASS  handoff         exit 0, 165 s
   PASS  enables         exit 0, 184 s
   PASS  slvt            exit 0, 11 s
   PASS  scan-shift      exit 0, 4 s
   PASS  reset-4state    exit 0, 2 s
   PASS  gating-table    exit 0, 8 s
   PASS  reports         exit 0, 454 s
   PASS  own-check-cases exit 0, 112 s
   12 passed, 0 failed

Hand-off
========

``make handoff`` in the run built ``build/flow/handoff/`` with the merged GDS, the DEF, the netlist and the
netlist with supply pins, SPEF at SS, TT and FF (equal files, since the kit has one set of extraction rules),
the LEF, Liberty and stand-alone SDC of func and shift at SS, TT and FF (each SDC read back to the same
slack on all 456 ports), the clock report, the IR-drop summary of this run's sign-off, and the MANIFEST.
None of them is committed. Its MANIFEST heads:

::

   ponoka_dpm hand-off views
   commit 3b0d1597dad8371fc703c52b519bd5c5ac57f7be, working tree clean
   built by make handoff in build/flow/handoff
   
   file                               bytes  sha256                                                            made by
   ponoka_dpm.gds                117728880  5faf429f1fda  make final
   ponoka_dpm.def                111191674  620bedd5a254  make final
   ponoka_dpm.v                    7301002  edac5b036cab  make final
   ponoka_dpm.pg.v                39411519  60417be438c4  make final
   ponoka_dpm.ss.spef            110392659  5715488c0c3d  make final
   ponoka_dpm.tt.spef            110392659  5715488c0c3d  make final
   ponoka_dpm.ff.spef            110392659  5715488c0c3d  make final
   ponoka_dpm.lef                    71279  4b29b4bd23af  make views
   ponoka_dpm_func_ss.lib          1186305  c6fdc65864b7  make views
   ponoka_dpm_func_tt.lib          1176044  991871addd6c  make views
   ponoka_dpm_func_ff.lib          1168812  5d7fda59cf6d  make views
   ponoka_dpm_shift_ss.lib         1232414  c5f7c5ebacc4  make views
   ponoka_dpm_shift_tt.lib         1217655  0bf1a24e447b  make views
   ponoka_dpm_shift_ff.lib         1218731  0ca2c6bb23ab  make views
   ponoka_dpm_func_ss.sdc           148504  06070b060784  make handoff-sdc
   ponoka_dpm_func_tt.sdc           148532  7d3a3b7088e7  make handoff-sdc
   ponoka_dpm_func_ff.sdc           148500  6e55c9f5cefb  make handoff-sdc
   ponoka_dpm_shift_ss.sdc          150928  574a46c12835  make handoff-sdc
   ponoka_dpm_shift_tt.sdc          150910  acce7b15b18d  make handoff-sdc
   ponoka_dpm_shift_ff.sdc          150912  3a99d56bcdc3  make handoff-sdc
   clock.rpt                          8297  599c194ac016  make clock-report
   ponoka_dpm.ir.rpt                   832  5d1eb77ca544  make signoff

Clock report
============

An excerpt of ``clock.rpt`` from the routed block of this run (three of the nine SRAMs shown):

::

   Clock report of build/flow/final/ponoka_dpm.def, parasitics spef, scripts at 3b0d159
   Arrivals are nominal (no OCV derate), rising edge, in ps from the clock edge at the clock's port.
   SS core_clk trunk to the regional gates
     arrivals 91.7 to 91.8 ps, spread 0.1 ps (limit 20), latest 91.8 ps from the pin (limit 150)
     regional gates 4 (limit 6), leaf gates 0
   SS core_clk flops
     6271 flops, earliest 296.4 ps, latest (insertion) 313.5 ps (limit 350), mean 304.0, skew 17.1 ps (limit 80)
   SS core_clk flops behind a regional or leaf gate
     6211 of 6271, 99.0 % (limit 90 %)
   SS SRAM clock lead over the mean of the region's flops (planned about 50 ps, an estimate)
     u_energy.u_sram.u_macro/clk                  rg_back   clock  235.4 ps, region mean  298.0, lead  62.6 ps (+12.6 on the plan)
     u_weight_store.bank[1].u_sram.u_macro/clk    rg_weight clock  254.4 ps, region mean  307.6, lead  53.2 ps (+3.2 on the plan)
     u_weight_store.bank[3].u_sram.u_macro/clk    rg_weight clock  266.1 ps, region mean  307.6, lead  41.5 ps (-8.5 on the plan)
   SS cfg_clk against core_clk at the crossing registers
     cfg_clk tree: 1286 flops, earliest 300.0 ps, insertion 311.7 ps, skew 11.8 ps, midrange 305.8 (core_clk 305.0)
     both clocks at the crossings: 296.6 to 311.3 ps, spread 14.7 ps (core_clk's skew limit 80)
   SS tlm_clk tree
     22 flops, earliest 304.2 ps, insertion 307.6 ps, skew 3.5 ps, midrange 305.9, +0.9 ps on core_clk's 305.0
   SS func: 6 of 6 sections, 0 misses
   FF core_clk trunk to the regional gates
     arrivals 53.3 to 53.4 ps, spread 0.1 ps (limit 20), latest 53.4 ps from the pin (limit 150)
     regional gates 4 (limit 6), leaf gates 0
   FF core_clk flops
     6271 flops, earliest 165.0 ps, latest (insertion) 182.5 ps (limit 350), mean 173.0, skew 17.5 ps (limit 80)
   FF core_clk flops behind a regional or leaf gate
     6211 of 6271, 99.0 % (limit 90 %)
   FF SRAM clock lead over the mean of the region's flops (planned about 50 ps, an estimate)
     u_energy.u_sram.u_macro/clk                  rg_back   clock  138.2 ps, region mean  172.8, lead  34.6 ps (-15.4 on the plan)
     u_weight_store.bank[1].u_sram.u_macro/clk    rg_weight clock  145.6 ps, region mean  169.4, lead  23.9 ps (-26.1 on the plan)
     u_weight_store.bank[3].u_sram.u_macro/clk    rg_weight clock  155.2 ps, region mean  169.4, lead  14.2 ps (-35.8 on the plan)
   FF cfg_clk against core_clk at the crossing registers
     cfg_clk tree: 1286 flops, earliest 173.2 ps, insertion 182.1 ps, skew 8.9 ps, midrange 177.6 (core_clk 173.8)
     both clocks at the crossings: 165.0 to 181.9 ps, spread 16.9 ps (core_clk's skew limit 80)
   FF tlm_clk tree
     22 flops, earliest 167.8 ps, insertion 171.7 ps, skew 3.8 ps, midrange 169.7, -4.0 ps on core_clk's 173.8
   FF func: 6 of 6 sections, 0 misses
   SS scan_clk tree in shift
     note: with scan_en held at 1 the timer gives 1368 of 7579 flops a rising scan_clk edge
     7579 of 7579 flops, earliest 333.4 ps, insertion 350.5 ps, mean 341.3, skew 17.1 ps
   SS shift: 1 of 1 sections, 0 misses
   FF scan_clk tree in shift
     note: with scan_en held at 1 the timer gives 1368 of 7579 flops a rising scan_clk edge
     7579 of 7579 flops, earliest 183.4 ps, insertion 201.2 ps, mean 192.3, skew 17.8 ps
   FF shift: 1 of 1 sections, 0 misses
   clock report: PASS

The SRAM leads are reported against the plan's 50 ps, which is an estimate and not a limit. The scan_clk
section is measured with scan_en free, because with scan_en held at 1 the timer with the kit's clock gate
model passes no rising edge through a gate (the note in the report); sign-off reads a copy of the model
without that condition.

What stays listed
=================

The weaknesses of the README's status stand: mutant survivors 9 and 96 (r13, r17), the typical-only SRAM
views behind every SRAM figure, the SRAM lead halving at FF, the placed count over the plan's estimate, the
IR drop at other bump alignments (r16), the unchecked shift-mode view of the gated flops in the ECO round, and the Liberty
views' lost reset bound and nominal delays (r18).
