==================================================================================================
r42: release 1.5's stretch hold on grade 2's routed block: SIGNOFF FAIL on scan-enable slew
==================================================================================================

The same ECO as r41 on release 1.4's routed database of grade 2 (build/flow_g2/final, the DEF of r38 and r40),
by ``make GRADE=2 stretch-hold`` and ``signoff run signoff/ponoka_dpm_g2-stretch_hold.toml --record``, from the
same commit as r41. The run failed two checks; its figures are not kept in runs/signoff.csv.

Read first
==========

In release 1.4 the worst paths into the stretch_req flops start at ``step[3]`` (89.8 ps at SS, bit 0) and at the
threshold (93.9 ps, bit 1), and their last gates (OA21x2 and AND2x2 in SLVT) drive the D pins with no hold buffer
between. The window's late side, 61.3 ps, ends at the leakage SRAM's address, and one more gate level (17 to
35 ps) leaves 55 to 65 ps against the 20 ps bar, so grade 2 keeps its request gates and takes the new last gate
after them; no start cell is replaced.

What the ECO did
================

::

   stretch_hold: new branch on clock_column_free_7_net, the column of clock_tap_free_7_middle
   stretch_hold: HOLD on clknet_leaf_26_cfg_clk_root_net, 27 clock pins before (the fullest leaf has 32)
   stretch_hold: dpm_regs_hold_splice spliced, 52 cells
   stretch_hold: dpm_droop_hold_splice spliced, 37 cells
   stretch_hold: 0 cells replaced on the request nets
   repair_1: 6 new cells sized          (STRETCH_CFG's write decode, RVT to LVT)
   repair_1: HB1xp67_ASAP7_75t_R before u_axi_regs.stretch_hold[0]$_SDFFE_PP0P_/SI, 2.2 ps short
   stretch_hold: u_droop.stretch_req[0] clock arrival at SS 299.60 ps before, 300.22 ps after, moved +0.62 ps

The ECO stage took 62 s, and the stage with the finished block, GDS and views 182 s. The new tap,
clock_tap_free_8_middle_0, hangs on the ungated column 7, since the stretch_req flops' own column 8 clocks only
them, and lies 0.1 ps from the routed target. The chains grew from 948 to 949 flops at most; the droop flops went
in 77 to 155 um from their chain neighbours, with fourteen legs buffered.

Frozen and changed: cells added 106 (fill 639), removed 0 (fill 1,062), resized 0 (fill 393), moved 0; nets
rerouted 599 by sign-off's count, 493 by ``make stretch-hold-changes`` (83 ECO nets, 410 neighbours within 10 um,
0 unaccounted), eco changes PASS.

Sign-off
========

::

   FAIL  electrical   11 of 13 items passed, 499 s
         fail slew/func/SS: 20 pins over; worst u_droop.hold_count[3]$_DFFE_PP_/SE 0.3849 ns (at most 0.32),
              u_droop.hold_count[1]$_DFFE_PP_/SE 0.3287 ns (at most 0.32)
         fail slew/shift/SS: the same 20 pins
   FAIL  rtl          read_slang: yosys exited with -9: no output
   PASS  frozen, slack, clocks, crossings, bench, coverage, mutants, gatesim, equiv, power, ir, drc, lvs,
         routing, faults (3 of 3) and the rest
   figures: synth_cells=50021 cell_area_um2=8144.5 power_mw=49.936 setup_slack_ns=0.023672
            hold_slack_ns=0.007606
   SIGNOFF FAIL ponoka_dpm_g2-stretch_hold (not signed off): 28 passed; failed: rtl, electrical

Diagnosis:

- Slew. A new flop takes the scan enable of the flop that follows it in its chain. hold_count[3] and
  hold_count[1] stand 155 and 122 um from those flops, so their SE pins hang on the far ends of scan-enable nets
  that were sized for a few microns, and 20 pins of those nets reach 385 ps at SS against 320 ps. Grade 1's legs
  are shorter and its slews pass (r41). The fix is to take the scan enable of the nearest flop to the new flop,
  or to buffer the leg as the scan data legs are; it changes grade 1's layout too, so both grades are to be built
  and signed off again with it.
- rtl. The check's reader was killed (exit -9) while the machine ran the hold-class and clock-power reports
  beside it; it did not fail on the design. A run of the check alone on the same layout is recorded below.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r40)
     - Stretch hold (r42)
   * - Setup, worst, func SS (sign-off)
     - +36.1 ps
     - +23.7 ps, on the new STRETCH_CFG write path from s_axi_awaddr
   * - Hold, worst (sign-off)
     - +10.4 ps
     - +7.6 ps (shift, FF)
   * - stretch_req D setup, SS (flow extraction)
     - +89.8 ps
     - +45.4 ps
   * - stretch_req[0] / [1] port setup, SS (flow extraction)
     - +51.5 / +35.7 ps
     - +41.7 / +27.4 ps
   * - Setup into hold_count, last_request, HOLD, SS
     - none
     - +204.3, +74.3, +20.5 ps
   * - cfg_clk window, late / early (bars 20 / 20)
     - 47.3 / 46.8 ps
     - 45.4 / 39.4 ps
   * - core_clk insertion, skew, SS / FF
     - 294.4 / 178.1, 23.7 / 19.2 ps
     - 294.4 / 178.1, 23.7 / 19.1 ps
   * - Taps off the routed target by over 5 ps
     - 6 of 175
     - 6 of 176
   * - Clock network power, total power on the workload, TT
     - 3.70, 49.91 mW
     - 3.72, 49.94 mW
   * - Hold buffers
     - 1,321
     - 1,321, and one delay cell on a new scan hop
   * - Static IR drop, VDD / VSS
     - 2.02 / 2.09%
     - 2.02 / 2.09%
   * - Placed cells, SLVT share
     - 57,575, 8.1%
     - 57,681, 8.0%

Losses over 5 ps, traced: the worst setup is the ECO's own STRETCH_CFG write path, from the AXI address inputs
(850 ps of input budget) through the address decode across the north SRAMs to HOLD, at +20.5 ps in the flow's
extraction after its six gates took LVT; no path of the release lost more than 5 ps there. stretch_req[0]'s D
setup falls from 89.8 to 45.4 ps through the new last gate, and the stretch_req ports lose 9.8 and 8.3 ps to the
held level's new loads on the flops' outputs, as in grade 1.
