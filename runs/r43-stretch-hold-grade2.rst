==================================================================================================
r43: release 1.5's stretch hold on grade 2's routed block, record run: all but the RTL check pass
==================================================================================================

r42 again after its fix (commit aa4ad4e): every new flop now takes the scan enable of the nearest start flop, not
that of its chain neighbour. ``make GRADE=2 stretch-hold`` rebuilt the ECO on release 1.4's routed database of
grade 2, and ``signoff run signoff/ponoka_dpm_g2-stretch_hold.toml --record`` signed it off. Eight threads. The
ECO stage itself took about a minute, as in r42; the gate structure, the clock branch and the chains are r42's
(see that record for what was read first).

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, frozen, placement, grid, parasitics,
         electrical, slack, corners, equiv, macros, gatesim, power, routing, ir, drc, mutants, constrained,
         exceptions, clocks, sdc, goals, faults (3 of 3)
   ERROR rtl          read_slang: yosys exited with -9: no output
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=50021 cell_area_um2=8144.4 wire_length_um=7.7078e+05 power_mw=49.935
            setup_slack_ns=0.027425 hold_slack_ns=0.002714 timed_endpoints=34872
   SIGNOFF FAIL ponoka_dpm_g2-stretch_hold (not signed off): 29 passed; failed: rtl

The electrical check that failed in r42 passes: the new flops' enable pins sit on nets that reach them within a
few microns. The rtl check's reader was killed again (exit -9), both times while the crossing, scan-shift and
clock reports ran beside the sign-off command; equiv, which proves the final netlist against the resynthesized
changed RTL, passed, and the RTL check is to be run again on a machine left to it. Frozen: 105 cells added,
none removed, resized or moved, 439 nets rerouted by sign-off's count.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r40)
     - Stretch hold (r43)
   * - Setup, worst, func SS (sign-off)
     - +36.1 ps
     - +27.4 ps, on the new STRETCH_CFG write path from s_axi_awaddr
   * - Hold, worst (sign-off)
     - +10.4 ps
     - +2.7 ps (func and shift, FF), on the new scan hop from thresholds[53][4] into HOLD[0], a 2 um leg that the flow read above its 5 ps margin
   * - cfg_clk window, late / early (bars 20 / 20)
     - 47.3 / 46.8 ps
     - 47.3 / 39.3 ps
   * - stretch_req flops' clock arrival, SS
     - 299.60 ps
     - 300.41 ps (+0.81)
   * - Clock network power, total power on the workload, TT
     - 3.70, 49.91 mW
     - 3.72, 49.94 mW
   * - Static IR drop, VDD / VSS
     - 2.02 / 2.09%
     - 2.02 / 2.09%
   * - Frozen and changed (sign-off)
     - none
     - 105 cells added, 0 removed, resized or moved; 439 nets rerouted; frozen PASS
   * - Change report (make stretch-hold-changes)
     - none
     - 105 cells added (fill 640), none removed, resized or moved; 182 ECO nets; 334 nets rerouted, 77 of them ECO nets and 257 neighbours within 10 um, none unaccounted
   * - Scan chains, longest; scan shift simulation
     - 948 flops
     - 949 flops; PASS on all eight

The early side of the window falls from 46.8 to 39.3 ps at FF on the new cfg to core paths from HOLD into the
count flops, which are short; the 20 ps bar holds. The routed clock report on this build passes: insertion 294.4 ps and skew 23.7 ps at SS,
6 of 176 taps off the routed target, as release 1.4 left 6 of 175. Not run on this build: the hold classes and
the worst-paths report, which ran on r42's (1,321 hold buffers, release 1.4's count).
