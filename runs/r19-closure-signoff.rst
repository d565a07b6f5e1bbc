=====================================================
r19: closure sign-off under the frozen outline
=====================================================

r19 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 0d27b41, at eight threads.
That commit holds the frozen outline as a goal of the locked limits, the chains stitched by clock branch,
the ECO round's constraint order, the leakage SRAM's lead (r15), the feed points over the whole die (r16),
the spacing-boundary bursts of the bench (r17), and the hand-off and report targets. The layout is the same
as run 3 of r15: the same setup and hold slacks, the same 1,170 hold buffers in the same classes, and the
same worst paths.

::

   PASS  goals        3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 15 points of power.sources; VSS at the 15 points of power.sources
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=47708 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=7797.7 wire_length_um=7.3637e+05 power_mw=43.958 period_ns=0.9412
            setup_slack_ns=0.026535 hold_slack_ns=0.010366 timed_endpoints=34830 exceptions=13 excepted_endpoints=56
   SIGNOFF PASS ponoka_dpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project step passed: layout (synthesis to GDS and views, 191 s), the sign-off command (23 minutes),
floorplan and scan, the clock report, the hand-off folder, regional enables, SLVT share, scan shift,
four-state reset, the enable table, the reports (crossing margins, hold classes, worst paths) and every
check's failing case.

Two earlier starts of this run did not finish. The first asked for ``--record --release`` together, which
the sign-off command refuses ("CI and releases compare figures with the record; write it in a run of your
own"), so the release bars are judged in a run of their own (r20). The second ran beside a CI dry run on
the same machine, and the kernel killed the rtl check's Yosys for memory (12 GB), so its rtl check ended in
error; it was stopped, and r19 was run alone.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (68debd3)
     - r19 (0d27b41)
   * - Setup, worst (func, SS)
     - +47.8 ps
     - +26.5 ps
   * - Hold, worst (func and shift, FF)
     - +10.3 ps
     - +10.4 ps
   * - Hold buffers
     - 2,604
     - 1,170
   * - Placed cells, as sign-off counts them
     - 54,587
     - 53,468
   * - Cell area
     - 7,898.7 um2
     - 7,797.7 um2
   * - Signal wire
     - 734.6 mm
     - 736.4 mm
   * - core_clk insertion and skew, SS
     - 320.6 / 20.1 ps
     - 313.5 / 17.1 ps
   * - core_clk insertion and skew, FF
     - 187.5 / 15.3 ps
     - 182.5 / 17.5 ps
   * - IR drop, VDD / VSS
     - 1.72% / 2.87% (10 VSS feed points)
     - 1.83% / 1.80% (15 and 15)
   * - Power on the workload, TT (estimate)
     - 44.0 mW
     - 44.0 mW
   * - Die area (goal at most 37,600 um2)
     - 37,589 um2
     - 37,589 um2

Setup fell by 21 ps on the cfg_clk to core_clk budget update (below). It lies outside the record's 2% of the
period, which is why this run renews runs/signoff.csv.

Worst paths
===========

From ``make worst-paths`` in this run, on the flow's own extraction, which puts the first setup path 4 ps
below sign-off's +26.5 ps.

.. list-table:: Five worst setup paths, func at SS
   :header-rows: 1

   * - Slack (ps)
     - Start -> end
     - Limited by
     - Next to try
   * - +22.2, +30.3, +35.0
     - control, cfg_clk -> energy, rg_back (u_axi_regs.alpha[3] -> u_energy.budget[31], [21], [30])
     - the budget update, a shift by ALPHA and a 33-bit three-input add in one core cycle (21 cells), with
       ALPHA fanning out to 70 loads; launch at 315 ps, capture at 258 ps (derated) on two trees that share
       no path that the timer credits
     - bring rg_back, which lands about 6 ps before the core mean at SS after the balancing step of one delay
       cell, back to the mean; LVT or SLVT on the carry chain
   * - +33.7
     - combine, rg_front -> droop, rg_back (u_combine.power[4] -> u_droop.difference[14])
     - the window sums and their difference after the P register (19 cells), from the hub to the east band
     - SLVT on the subtractor
   * - +35.2
     - refit control -> refit write-back row, rg_refit (u_refit.update_group[1] -> u_refit.wb_data[137])
     - the group select of the row merge, which fans out to all 256 bits of the row (24 cells)
     - a buffer tree of its own for the select

.. list-table:: Five worst hold paths at FF
   :header-rows: 1

   * - Slack (ps)
     - Mode
     - Start -> end
     - Limited by
   * - +10.2
     - func and shift
     - scan hop in control (u_axi_regs.op[2] -> u_axi_regs.thresholds[5][3]/SI)
     - one clock-to-Q, held at the tree stage's 10 ps hold margin
   * - +10.3, +10.6, +11.1
     - func
     - scan hops in the refit control and lane 0 (u_refit.wb_ready -> wb_row[2]/SI, operand[9] ->
       partial_high[0]/SI, partial_high[0] -> partial_high[1]/SI)
     - as above
   * - +11.3
     - func
     - scan hop between weight slices 4 and 6 (weights[136] -> weights[24]/SI)
     - as above

Every worst hold path is a scan hop that repair brought to its margin and no further. A smaller margin at
the tree stage would save buffers on all of them, at the cost of less room for the difference between the
tree stage's estimates and the extracted wires.

Crossings and clocks
====================

``make crossing-margins`` gives the cfg_clk and core_clk crossing paths' worst slack: +22.2 ps setup (cfg
to core, SS), +24.6 ps hold (cfg to core, FF) and +30.9 ps hold (core to cfg, FF). The integration notes
take the pin offset that the chip must hold from these. The clock report passes at SS and FF: gate arrivals
91.7 to 91.8 ps at SS (spread 0.1 ps), 6,211 of 6,271 core flops gated, the weight SRAMs 41 to 56 ps ahead
of their region at SS and 14 to 24 ps at FF, the leakage SRAM 63 and 35 ps.

Not checked
===========

The record and the release bars were not judged in this run (r20 does both). The Liberty views of this
layout were not compared again with flat timing, since r18 did that on r12's layout with the same scripts.
