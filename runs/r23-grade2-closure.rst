==========================================================================
r23: grade 2 at 842.1 ps: SIGNOFF PASS ponoka_dpm_g2, one listed step miss
==========================================================================

``make GRADE=2 signoff SIGNOFF_ARGS=--record`` on commit b85f698 (the layout settings of commit 19d680a and a
pending-list key of the project's own), in the working checkout, eight threads. It renewed grade 2's rows of
runs/signoff.csv; grade 1's rows stay those of r19.

Fixes since r22
===============

- Outline: the core is the frozen 242.082 x 151.740 um in both grades (r22's cause). Grade 2 starts at
  53.8% utilization on it.
- Clock tree. On the frozen outline the tree builder gave rg_weight's tree five levels with its first
  branching buffer at (77.7, 81.8) um, 48 um west of the hub, so that the branches to the east doubled back
  and four of its buffers drove a single load. That tree came out of the builder at 354.5 to 364.2 ps at SS
  (placement parasitics), 40 to 80 ps behind the other regions, and balancing then brought every branch to
  it: the routed clock report read 360.1 ps of insertion at SS against the 350 ps limit. Two attempts that
  did not serve, each judged at the tree stage: moving every upper-level tree buffer to the centre of its
  loads, the buffer at each gate included, left rg_weight at 345.0 to 366.0 ps and took rg_back to 359.6;
  taking out the tree buffers with a single load left rg_weight at 330.7 to 371.9 ps, its first branching
  buffer then driving six branches across the die. What was kept: a branching buffer (two or more tree
  buffers as loads) moves to the centre of its branches, children before parents, while the buffer at each
  gate stays beside it. rg_weight then came to 334.7 to 348.0 ps, the balanced tree to at most 349.9 ps at
  the tree stage, and the routed clock report to 346.5 ps (SS) and 196.4 ps (FF).

Sign-off
========

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed      (VDD 2.004 %, 14.0 mV; VSS 2.134 %, 14.9 mV)
   PASS  power        5 of 5 items passed      (49.44 mW on the workload at TT, core_clk at 0.8421 ns)
   PASS  goals        3 of 3 items passed      (die 37589 um2; sample rate 100 %; latency 7 cycles)
   figures: bench_sample_rate_pct=100 bench_stretch_latency_cycles=7 synth_cells=50955 die_area_um2=37589
            core_area_um2=36734 cell_area_um2=8064.9 wire_length_um=7.541e+05 power_mw=49.443
            period_ns=0.8421 setup_slack_ns=0.021595 hold_slack_ns=0.009687
   SIGNOFF PASS ponoka_dpm_g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slacks by sign-off: setup +21.6 ps (stretch_req[0], func, SS), +26.4 ps between registers
(``u_weight_store.bank[5]`` to ``g_group[5].u_sum_group``); hold +9.7 ps at FF in func and shift (scan hop
``u_axi_regs.cacc_wdata[2]`` to ``cacc_wdata[15]``). 57,220 placed cells. Coverage 99.4% of lines and 95.6% of
branches, mutants 29 of 30 and 19 of 20 (survivors 9 and 96, as in grade 1).

Project steps
=============

10 passed, 2 failed:

- floorplan and scan, clock report (SS 346.5 ps insertion, skew 32.7 ps; FF 196.4 ps, 14.6 ps), hand-off,
  regional enables, SLVT share, scan shift (8 chains, 7,579 flops), four-state reset at 842.1 ps, and every
  check's failing case (the crossing-margins bar refused at 39.4 ps, 1 ps above the smaller margin): PASS.
- reports: FAIL. ``make worst-paths`` crashed in its func SS session, because the worst setup path now ends
  at an output port and the timer crashes when asked for the capture clock pin of such a path. The script
  now asks only for register ends (this commit); run again on the same layout it wrote the report below.
  crossing-margins and hold-classes had passed in the step.
- enable table (gating-table): FAIL, 1 of 12 runs, refit_opchange, listed in tb/pending. See below.

The enable-table miss
---------------------

The four-state simulator's run of refit_opchange at 842.1 ps (seed 1) stops with two errors:
``cycle 33830: energy_valid with no interval end (energy_data 001bb8c6)`` and the ENERGY_LAST read-back
that follows from it. The Verilator runs of sign-off's bench pass the same test at the same period, with
another random stream, and the four-state run passes at grade 1's 941.2 ps. A probe bound into the bench
(not committed) printed, by core cycle:

::

   33825  cfg_rst_n 1  cfg_rst 0  INTERVAL 200  sample count 194
   33826  cfg_rst_n 0  cfg_rst 0  INTERVAL 200  sample count 195
   33830  cfg_rst_n 0  cfg_rst 1  INTERVAL 200  sample count 199  interval end
   33831  cfg_rst_n 0  cfg_rst 1  INTERVAL 200  sample count 0    energy_valid 1
   33832  cfg_rst_n 0  cfg_rst 1  INTERVAL 1024

The cfg reset reaches the registers through its two-flop synchronizer, so INTERVAL keeps 200 until 33832,
and the interval of 200 samples that ends at 33830 pulses energy_valid five cycles after cfg_rst_n fell.
The interface allows that (energy_valid is 0 within six cfg_clk cycles after cfg_rst_n falls, Ponoka-DPM
interface, Resets). The locked model sets INTERVAL to its reset value at the fall itself and so counts no
interval end. The RTL keeps to the specification here and the locked bench cannot change, so the run stays
as a listed miss of grade 2 and grade 2 is not signed off by the project's steps.

Crossings (G2-1)
================

``make GRADE=2 crossing-margins``, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Crossing path
     - SS (ps)
     - FF (ps)
   * - core_clk to cfg_clk, setup
     - +114.1
     - +281.0
   * - core_clk to cfg_clk, hold
     - +69.2
     - +29.2
   * - cfg_clk to core_clk, setup
     - +38.4
     - +385.4
   * - cfg_clk to core_clk, hold
     - +64.3
     - +25.7

Both setup margins at SS exceed 20 ps (r21 before the fixes: +14.7 ps cfg to core, after repair at the
tree). The chip may let the cfg_clk pin lag core_clk by up to 29.2 ps and lead it by up to 25.7 ps (FF hold
binds both), against 22 and 24 ps in grade 1.

Hold buffers (G2-2)
===================

``make GRADE=2 hold-classes``, beside grade 1's release layout:

::

   class                             this     other     added
   crossing cfg/core                   52        22       +30
   crossing core/tlm                    4         5        -1
   flop D, across branches              7         1        +6
   flop D, same branch                  1         0        +1
   input evt_vec                      604       907      -303
   input s_axi                        144       119       +25
   input tlm                           33        35        -2
   macro address                        1         0        +1
   macro enable                         1         0        +1
   macro write data                    31        13       +18
   no hold path found                  10        16        -6
   scan head (scan_in)                 11        10        +1
   scan hop, across branches           17         7       +10
   scan hop, same branch               59        35       +24
   total                              975      1170      -195

The scan hops take 34 more buffers than in grade 1, with no SLVT flop anywhere (flops, latches and clock
gates are barred from SLVT); which of their launchers took LVT in repair was not traced. The evt_vec captures
take 303 fewer with about the same worst miss before repair (-30.8 ps at FF against -29.6 ps); the cause of
that difference was not traced. Hold after repair: +9.7 ps at FF in both modes.

stretch_req (G2-3)
==================

Sign-off's path at SS, from the core_clk pin: the clock reaches the LVT SDFHx3 flop at 345.9 ps (the ungated
branch, balanced with the rest), QN follows after 81.5 ps, the SLVT inverter after 11.6 ps and the LVT
BUFx6f port buffer, beside the pin, after 22.9 ps and 0.6 ps of wire: 116.6 ps from clock to pin against
191 ps in r21. Slack +21.6 ps (r21: -14.2 ps at the tree; plan: -23.4 ps). The clock of these flops was
not moved.

SLVT and leakage
================

3,283 SLVT cells, 5.7% of 57,220 (limit 25%), all combinational; LVT 30.8%, RVT 63.5%. Leakage of the
standard cells at TT, from the Liberty views' state average (an estimate): 0.054 mW, of it 0.029 mW in the
SLVT cells, against 0.017 mW for grade 1's release layout.

Worst paths
===========

``make GRADE=2 worst-paths`` (OpenROAD on the flow's extraction, which reads 11 ps less on the first path
than sign-off's own):

::

   5 worst setup paths, func at SS
      slack  launch capture   data   wire  cells  hold   start -> end
       15.0   358.9   285.9  720.4   20.0     14     0   u_weight_store.bank -> g_group.u_sum_group
       23.2   343.4       -  117.5    0.8      3     0   u_droop -> port stretch_req
       23.6   340.7   292.5  773.1   28.2     25     1   u_refit -> u_refit
       25.9   343.5       -  114.7    0.7      3     0   u_droop -> port stretch_req
       28.8   346.2   287.8  746.3   14.9     17     0   u_capture -> g_group.u_sum_group
   5 worst hold paths, func at FF: 9.8 to 10.8 ps, each a scan hop of one cell and no hold buffer
   5 worst hold paths, shift at FF: 9.8 to 11.2 ps, the same kind

What limits them: the weight-to-sum-group path and the refit write-back path are logic in the LVT and SLVT
cells that repair already chose, launched from the latest region of the tree (rg_weight, refit), so the
next step is the clock, not the logic: a tree with rg_weight nearer the others would give back up to 20 ps.
stretch_req is the insertion delay of the ungated branch, balanced up to rg_weight's. The hold paths are
scan hops at the ECO round's 5 ps hold margin, plus the 5 ps the flow keeps for sign-off's extraction.
