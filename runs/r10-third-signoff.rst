===================================================================
r10 to r12: channel mouths, tlm tree, shift mode in the ECO round
===================================================================

Three runs on the RTL of commit f471abc, which closed the shift-mode hold miss that r07 and r08 left open and
ended in the first full sign-off that passes.

r10: channel-mouth keep-outs and the balanced tlm tree
======================================================

Commits b944e68 and 4518bb9, ``make route`` then ``final views`` in ``build/flow``, beside a rebuild of the
flow before them (commit 0bd91a7, folder ``build_base``) for comparison.

r09 had balanced the tlm tree and lost global routing to one gcell over capacity at the corner of weight
SRAM 1's pin edge, where the channel opens onto the middle band. Every SRAM pin lies on the pair's facing
edges, and all their wires leave the channel through that mouth. The floorplan now puts a partial keep-out
(at most 50% cells) over each of the four mouths, 6 um on either side of the macro edge. It serves global
placement only: the legalizer counts the taps and end caps under such a keep-out as faults, so the detailed
placement stage removes the four first.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (0bd91a7)
     - r10
   * - cell area in the four mouth boxes after global placement
     - 45%, 40%, 46%, 43%
     - 23% each
   * - global route: overflow, setup WNS / TNS, hold at SS
     - 0; -14.3 ps / -32.6 ps; -17.1 ps
     - 0; 0.0 / 0.0; -1.1 ps
   * - detailed route violations left
     - 0
     - 0

With the keep-outs the tlm tree balance of r09 went back into cts.tcl: the 22 tlm flops ended 192.5 ps before
core_clk's midrange at placement estimates (130.4 to 136.2 ps), and ten delay cells at their root brought them
to 320.7 to 326.5 ps against core_clk's 318.0 to 336.3 ps. ``signoff run --only slack,electrical`` on r10:

::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        33 of 36 items passed
           fail hold/shift/SS: -0.036021 ns (at least 0), scan_in[3] to
                g_group[5].u_sum_group.reduced_carry[1][5]$_DFF_P_/SI; 6 of 17321 endpoints miss
           fail hold/shift/TT: -0.033287 ns, same path; 5 endpoints miss
           fail hold/shift/FF: -0.0315 ns, same path; 8 endpoints miss

The telemetry crossings no longer miss. What is left are the chain heads: scan_in reaches only their scan
inputs, and func holds scan_in at 0, so no repair had ever seen those paths. The input's budget counts from
the mean scan_clk arrival with a minimum delay of 0, and the heads that sit late on their tree missed hold by
up to 36 ps.

r11: shift mode in the ECO round
================================

Commit 21a68be, ``make final views`` in ``build/flow``. The ECO round now loads the shift constraints as a
second mode, with a scene at SS and one at FF on the same parasitics, beside func. Its hold repair then sees
both modes, and setup in both. Before the round the worst hold over all four scenes was -30.3 ps (shift,
scan_in[3] to the same chain head); the func hold repair with scan_en free found 114 endpoints and added 1,376
hold buffers (1,045 for 48 endpoints when only func was loaded), and the shift pass that follows found none
under its margin. 3,217 nets were rerouted, with no overflow and no router violation.
``signoff run --only slack,electrical``: electrical 13 of 13, slack 36 of 36 items with the pending row of
the shift-mode miss removed; setup +47.8 ps (func, SS), hold +10.3 ps (func, FF).

r12: make signoff from a clean checkout
=======================================

Commit 68debd3 cloned into a new folder with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record``:
the layout from synthesis to GDS and views (172 s), the full ``signoff run`` in both modes (23 minutes), and
the project's own checks. All nine steps passed, from 11:24 to 11:56. The routed DEF is byte for byte the
same as r11's, so the flow repeats exactly at its pinned thread count.

.. image:: r12-routed.png
   :width: 600

::

   SIGNOFF PASS ponoka_dpm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.7176 % (at most 3), 12 mV; drop/VSS: 2.8746 % (at most 3), 20.1 mV
   N/A   record       15 figures were written to runs/signoff.csv, not compared

Lock is N/A there because the clone had no locked limits beside it to compare against. Record wrote
runs/signoff.csv. ``signoff run --only lock,size,placement,slack,record`` on the same layout in the project's
own checkout (folder ``build/signoff/r12_record``) then compared both:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       8 of 8 items passed
   SIGNOFF PARTIAL ponoka_dpm (not signed off): 5 passed; not run: [the other checks]

Slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +0.0478
     - +0.0330
   * - func TT
     - +0.2238 (ports), +0.2409
     - +0.0170
   * - func FF
     - +0.2866
     - +0.0103
   * - shift SS
     - +0.7570
     - +0.0248
   * - shift TT
     - +0.8253
     - +0.0151
   * - shift FF
     - +0.8603
     - +0.0105

Other figures of r12: 54,587 placed cells as sign-off counts them (51,711 after detailed placement), 47,426
logic cells besides buffers and ties, cell area 7,898.7 um2 at 56.8% utilization, 735 mm of signal wire, power
44.0 mW on the workload at TT with 29.5 mW in the SRAMs at their locked powers (an estimate: the SRAM views are
typical only), coverage 99.4% of lines and 95.6% of branches, mutants 29 of 30 and 19 of 20. Die 244.242 x
153.900 um and core 242.082 x 151.740 um, as in r07.

The project's clock report on the routed, extracted database: insertion 320.6 ps and skew 20.1 ps at SS, 187.5
and 15.3 ps at FF; four regional gates within 0.1 ps of one another at 90.4 ps (SS) and 52.8 ps (FF); 99.0% of
the 6,271 core_clk flops gated; the SRAM clocks 44.5 to 55.8 ps ahead of their region at SS and 20.6 to 27.2
ps at FF. The enable check passed at SS and FF, SLVT is 0% of 54,587 cells, the scan shift simulation passed
all eight chains of the routed netlist (947 or 948 flops each), the four-state reset run passed, and each own
check refused its bad input.

r14: make signoff at the last commit
====================================

Commit c44efa4 (r13's enable table check added to ``make signoff``; no layout input changed) cloned beside
the project's checkout, so that the locked limits could be compared, with an empty build folder, and
``make signoff`` without ``--record``: all ten steps passed, from 12:33 to 13:04. The routed DEF is byte for
byte r12's.

::

   PASS  lock         2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS ponoka_dpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  gating-table    exit 0, 5 s
   10 passed, 0 failed

Its figures equal r12's, which runs/signoff.csv holds.
