=====================================================================================
r41: release 1.5's stretch hold on grade 1's routed block: SIGNOFF PASS, record run
=====================================================================================

The stretch hold (STRETCH_CFG.HOLD, Ponoka-DPM interface, section "Stretch hold") is made as an ECO on release
1.4's routed database of grade 1 (build/flow/final, the DEF of r37 and r39). ``make stretch-hold`` patches a copy
of the sources, resynthesizes the changed block, synthesizes the two splice modules and runs flow/stretch_hold.tcl
on the routed database; ``signoff run signoff/ponoka_dpm-stretch_hold.toml --record`` then signed it off and wrote
its row of runs/signoff.csv. Eight threads, from the commit that adds this record's scripts.

Read first
==========

Release 1.4's routed block was read at SS and FF, one corner a session, before the gate structure was chosen.
The worst path into the stretch_req flops starts at the threshold register (cfg_clk) and runs through the
threshold subtractor's eleven carry stages and the quantizer to ``_090193_`` (OA21x2) and then two hold buffers,
hold8765 and hold9214 (51 ps at SS together), into stretch_req[0]: 31.1 ps of setup slack. The window's late
side, 24.7 ps against the 22 ps bar, is set by another path (``cacc_word[5]`` to ``u_weight_store.rdata[22]``),
and stretch_req[0] would take it over after losing 6.4 ps and fail the bar after 9.1 ps. One more gate after the
present D net was estimated from the kit's SS tables at 29 to 42 ps with the new loads, which leaves stretch_req[0]
near 2 ps (SH-1). Hold at FF into the flops is 55.3 ps, of which the hold buffers give 23 ps.

The gate structure chosen: the request is taken at the output of its last logic gate, the hold buffers behind it
(hold8765, hold9214, and hold9096 on bit 1) are replaced by the new last gate, and the new gate is chosen by
synthesis against a late request (an OAI21 and an AOI22 in LVT for bit 0, an OR2 for bit 1), so the request
passes one or two gates where it passed two buffers. The held level, the count and the last request come from
registers (SH-2). stretch_req[0]'s setup slack is 28.7 ps after the ECO (31.1 before), and its hold at FF stays
above the crossing margin.

What the ECO did
================

::

   stretch_hold: new branch on clock_column_free_6_net, the column of clock_tap_free_6_middle_tight_1
   stretch_hold: HOLD on clknet_leaf_1_cfg_clk_root_net, 24 clock pins before (the fullest leaf has 32)
   stretch_hold: dpm_regs_hold_splice spliced, 52 cells
   stretch_hold: dpm_droop_hold_splice spliced, 38 cells
   stretch_hold: 3 cells replaced on the request nets
   stretch_hold: chains of 948, 947, 948, 947, 947, 948, 947, 947 flops before
   stretch_hold: chains of 948, 947, 949, 949, 949, 949, 949, 949 flops after
   repair round 3: setup met, 0 ECO endpoints short of hold, new tap 1.4 ps from the target
   stretch_hold: u_droop.stretch_req[0] clock arrival at SS 298.27 ps before, 298.97 ps after, moved +0.70 ps

The ECO stage took 67 s, and the stage with the finished block, GDS and views 183 s. The core flops' tap,
clock_tap_free_7_middle_0 (BUFx4 after an HB1xp67 delay cell), hangs on the ungated column 6, so the stretch_req
flops' own column 7 and branch gain no load; it stands at the column's buffer and lies 1.4 ps from the routed
target. The ten new flops went into chains 2 to 7 after flops of their own clock, HOLD's beside the threshold
registers (10 to 12 um), the droop flops 37 to 126 um away, since the chains near the droop stage had no room
left within one flop of the longest; ten legs over 15 um got a buffer at their driving end.

Frozen and changed, from sign-off and ``make stretch-hold-changes``::

   PASS  frozen       7 of 7 items passed
         placement: frozen.except allows 3 changes; clock_tree: frozen.except allows 12 changes
         cells_added 102, cells_removed 3, cells_resized 0, cells_moved 0, nets_rerouted 342
                              logic    fill
   cells added                  102     167
   cells removed                  3     559
   cells resized                  0      37
   ECO nets                     184
   rerouted nets                241   (82 ECO nets, 159 neighbours within 10 um, 0 unaccounted)
   eco changes: PASS

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, frozen, placement, grid, parasitics,
         electrical, slack, corners, gatesim, macros, lvs, power, routing, drc, ir, mutants, equiv, rtl,
         constrained, exceptions, clocks, sdc, goals, faults (3 of 3)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=47911 cell_area_um2=7792.4 wire_length_um=7.4045e+05 power_mw=43.806
            setup_slack_ns=0.0251 hold_slack_ns=0.008652 timed_endpoints=34870
   SIGNOFF PASS ponoka_dpm-stretch_hold: 30 passed; not applicable: antenna, rebuilt, levels, record

The bench ran its twelve runs with the stretch tests after the droop run; the faults check refused both late cfg
resets and the hold that starts one edge late. Coverage 99.4% of lines and 95.8% of branches, mutants 29 of 30
and 19 of 20.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r39)
     - Stretch hold (r41)
   * - Setup, worst, func SS (sign-off)
     - +25.1 ps
     - +25.1 ps
   * - Hold, worst, func FF / shift FF (sign-off)
     - +8.7 / +11.2 ps
     - +8.7 / +11.1 ps
   * - stretch_req[0] D setup, SS (flow extraction)
     - +31.1 ps
     - +28.7 ps
   * - stretch_req[0] / [1] port setup, SS (flow extraction)
     - +96.6 / +87.8 ps
     - +84.8 / +76.3 ps
   * - Setup into hold_count, last_request, HOLD, SS
     - none
     - +323.0, +74.9, +120.9 ps
   * - cfg_clk window, late / early (bars 22 / 24)
     - 24.7 / 47.2 ps
     - 24.6 / 34.0 ps
   * - Crossings at SS: core to cfg setup, cfg to core setup
     - 83.9, 24.7 ps
     - 60.5, 24.6 ps
   * - core_clk insertion, skew, SS / FF
     - 294.3 / 177.9, 24.8 / 18.3 ps
     - 294.3 / 177.9, 24.7 / 18.3 ps
   * - Taps off the routed target by over 5 ps
     - 3 of 165
     - 3 of 166
   * - stretch_req flops' clock arrival, SS
     - 298.27 ps
     - 298.97 ps (+0.70)
   * - Clock network power, total power on the workload, TT
     - 3.19, 43.78 mW
     - 3.20, 43.81 mW
   * - Static IR drop, VDD / VSS
     - 1.80 / 1.80%
     - 1.80 / 1.80%
   * - Placed cells, SLVT share
     - 53,277, 0%
     - 53,376, 0%
   * - Scan chains, longest
     - 948 flops
     - 949 flops, scan shift PASS on all eight

Losses over 5 ps, traced:

- The stretch_req ports lose 11.8 and 11.5 ps of their output budget's slack: the flops' inverted outputs now
  also feed the hold logic (the held level), which slows the flops' clock-to-output. A buffer on that tap would
  give most of it back; it was not tried in this run.
- Core to cfg setup at SS falls from 83.9 to 60.5 ps on ``s_axi_rdata[0]``: the read data of word 0x006 passes
  the new OR gate in front of the read data flops, behind the release's two hold buffers. The early bar of 24 ps
  holds.
- The early side of the window at FF falls from 47.2 to 34.0 ps on the new cfg to core paths from HOLD into the
  count flops, which are short; the 24 ps bar holds, and the flow's hold margin for the crossings (25 ps) too.

Trials that failed before this run
==================================

- The first build took the request at the D pins, behind the hold buffers, with a synthesized AO221x1 in RVT:
  stretch_req[0] read -23.0 ps at SS. Taking the request ahead of the hold buffers and constraining the splice's
  synthesis with the request's late arrival gave the present +28.7 ps.
- The splice's inputs were first read as the flops' names with brackets unescaped, so the DEF named the new flops
  in a form that sign-off's extraction did not match: 40 nets had no parasitics. The names now keep the escapes.
- The read data's OR was first exact only in reachable states, and equivalence and the RTL check failed on
  ``s_axi_rdata[0:3]``: in a state with a core read ending while word 0x006 is addressed, the RTL takes the core's
  data. The splice now leaves the read data alone when a core read ends at that edge.
- A branch on the stretch_req flops' own column moved their arrival by 3.1 ps in grade 2, and a branch on the
  sibling tap's input came 9.5 ps late here. The branch now takes another column of the ungated clock.
- A tap named with a suffix of its own failed the clock report's name check; it is now numbered as the plan names
  taps.

Not checked in this run: the release bars (``--release``), which the release runs judge.

After this run
==============

Grade 2's record run r42 failed on the slew of two new flops' scan enables, taken from chain neighbours over
100 um away. The ECO stage now gives each new flop the scan enable of the nearest start flop. That changes this
grade's layout in the new flops' enable connections as well (setup +23.0 ps and hold +10.1 ps at SS and FF in
the flow's own extraction, as before); this run stands for commit c2731ea, and grade 1 is to be signed off again
on the new rule before release 1.5.
