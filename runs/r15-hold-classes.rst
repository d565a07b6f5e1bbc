=====================================================
r15: hold buffers by class, chain order and SRAM lead
=====================================================

The routed block of r12 carried 2,604 hold buffers, 4.8% of its 54,587 placed cells. The tree stage
inserted 1,160 of them on placement estimates and the ECO round another 1,444 on extracted wires, and they
made most of the 3,217 nets that the ECO round rerouted. The specification put about 1,000 of them on the ports' minimum
delays of 0, but no run had counted them. ``make hold-classes`` (scripts/hold_classes.tcl) now does. It
takes every cell that hold repair named ``hold<n>``, follows its fanout to the timing endpoints it serves,
and puts it in the class of the worst of them. It tells the tree stage's buffers from the ECO round's by
the clock-tree database. Each endpoint is classed by its worst hold path before repair, which the script
times on the finished layout with every hold buffer, and the wire from one hold buffer to the next,
annotated to zero delay. The rest of the extracted wires stay, so the figure is a few ps better than a
layout that never had the buffers, and it does not undo the cells that repair resized. The parasitics are
read before the constraints, as sign-off reads them (see Port budgets below).

The runs went to the finished layout in ``build/hold``, each from the first stage whose inputs had changed,
on the working tree of the day:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Kept
   * - r12 layout (``build/flow``)
     - none, the reference
     - 2,604
     - 
   * - run 1
     - chains ordered by clock branch, ECO constraints read after the parasitics
     - 1,222
     - yes
   * - run 2
     - run 1, the leakage SRAM's lead at 80 ps, capture registers on a branch of their own
     - 1,444
     - the lead only
   * - run 3
     - run 1 and the leakage SRAM's lead
     - 1,170
     - yes

Classes
=======

Hold buffers by class and the worst hold slack at FF before repair, in either mode (``hold_classes.rpt``
of the reference and of run 3):

.. list-table::
   :header-rows: 1

   * - Class
     - r12 buffers
     - r12 before, FF (ps)
     - run 3 buffers
     - run 3 before, FF (ps)
   * - scan hop between clock branches
     - 1,497
     - -17.5
     - 7
     - -3.9
   * - scan hop within a branch
     - 34
     - +6.0
     - 35
     - +4.6
   * - scan chain heads (scan_in, shift)
     - 23
     - -16.9
     - 26
     - -16.7
   * - evt_vec capture
     - 855
     - -24.1
     - 907
     - -29.6
   * - s_axi capture
     - 100
     - -11.4
     - 119
     - -7.0
   * - tlm capture
     - 2
     - +6.0
     - 35
     - +2.8
   * - leakage SRAM write data and address
     - 65
     - -8.2
     - 13
     - +9.5
   * - weight SRAM inputs
     - 0
     - +38.3
     - 0
     - +35.1
   * - crossing cfg/core
     - 8
     - +17.8
     - 22
     - +19.1
   * - crossing core/tlm (shift)
     - 15
     - -6.9
     - 5
     - +1.3
   * - other flop D pins
     - 5
     - +17.9
     - 1
     - +23.5
   * - total
     - 2,604
     - 
     - 1,170
     - 

A class with a positive slack before repair got its buffers from the repair's margins (10 ps at the tree,
5 ps in the ECO round, and the repair's own padding of endpoints it finds too narrow). For six of the eight
chain heads the script's timer finds no hold path from scan_in, although the ECO round's does, so the
report lists their buffers (17 in r12, 16 in run 3) as "no hold path found", and the table counts them with
the heads, whose slack comes from the other two.

Scan hops between branches
==========================

The chains were stitched along serpentines through west-to-east stripes, so a chain stepped between the
four regions and the ungated tree wherever their flops met. Two flops behind different regional gates share
only the trunk above the gates, 53 ps of the 175 ps insertion at FF, so the hop sees the two region trees'
skew and most of the 5% derates on both, against one clock-to-Q and a short wire. In r12 such hops missed
hold by up to 17.5 ps at FF, and 1,078 of them took 1,497 buffers.

scan_stitch.tcl now orders each stripe by clock domain, then by the clock gate in front of each flop, and
runs each group as its own serpentine, north and south in turn. The chains cross between branches 26 times
in all, 1 to 5 each (``chains.rpt``), and a hop inside one branch shares the tree down to at least the
gate's output. Chain lengths are unchanged (947 or 948 flops). At the tree stage of run 1 the hold repair
found 230 endpoints in place of 717 and inserted 567 buffers in place of 1,160; the ECO round inserted 655
in place of 1,444 and rerouted 1,203 nets in place of 3,217. Global routing had no overflow.

Port budgets
============

The ECO round read the functional constraints before it read the parasitics. The port budgets count from
the register nearest the mean clock arrival at the time the constraints are read (the sign-off helper's
``at_mean_arrival``), so the ECO round's budgets counted from another register than sign-off's, chosen on
wireless arrivals. Timed in the same way on the r12 layout, evt_vec's worst hold at FF read -19.4 ps in
place of the -24.1 ps that sign-off's order gives. eco.tcl now reads the constraints after the parasitics.

The capture classes are the price of the budgets themselves. evt_vec's minimum delay of 0 counts from
the mean arrival, and at FF the 5% derates on the reference register's clock and the capture register's,
which share no path that the timer credits, cost about 17 ps, with the 8 ps uncertainty and the flop's hold
of about 7 ps on top, while the path is one port buffer of about 17 ps. The worst input missed by 24.1 ps
in r12 and 29.6 ps in run 3 before repair. The capture registers sit within 6 ps of the mean at both
corners (-5.7 to -0.6 ps in r12, +0.4 to +5.1 ps in run 3, at FF), so each of the 256 inputs needs two to
four buffers, and the class moves by about 50 buffers with those few ps. s_axi (119 buffers), tlm (35) and the chain heads (26)
are the same budget on their clocks, 1,087 buffers in all.

Run 2 tried to move the capture registers 20 ps ahead of the mean. The leaf buffers that drive only capture
registers were hung on a branch of their own from the rg_front gate, a strong buffer at the hub driving the
long wire to the west strip, with delay cells in front of it. The branch could not be made early enough at
SS (14 ps short of the lead), and since its delay is mostly wire, which does not speed up at FF as the cells
of the region trees do, the capture registers came out 15 to 29 ps early at SS but 2 to 14 ps late at FF.
evt_vec then took 1,148 buffers, and the change was taken back.

SRAM clock lead
===============

The macro lead is a difference of two delays of about 300 ps at SS, both built mostly of cells, so it
scales with the corner like them: 50 ps at SS comes to 20 to 28 ps at FF, while the macros' 50 ps hold
(typical-only view) stays. The macro pins' slack on the finished layout (func, as built):

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - run 3
   * - weight SRAM lead, SS / FF (ps)
     - 50.5 to 58.4 / 21.1 to 28.0
     - 43.1 to 55.8 / 14.2 to 24.4
   * - weight SRAM worst input hold at FF (ps)
     - +38.3 (write data, bank 4)
     - +35.1 (write data, bank 0)
   * - weight SRAM worst input setup at SS (ps)
     - +138.6 (write data, bank 5)
     - +110.8 (enable, bank 5)
   * - weight SRAM read path at SS, setup / hold at FF (ps)
     - +325.2 / +160.1
     - +331.1 / +165.8
   * - leakage SRAM lead, SS / FF (ps)
     - 45.5 / 24.3
     - 66.1 / 36.6
   * - leakage SRAM hold buffers
     - 65
     - 13
   * - leakage SRAM worst input setup at SS (ps)
     - +124.8 (address)
     - +183.9 (enable)

The weight SRAMs need no more lead. Their write data come over the long write bus and keep 35 ps of hold
at FF with the lead as built, and no hold buffer serves them, so the 50 ps at SS is kept. The leakage
SRAM's address and write data come from cfg_clk registers of the control block over short wires, and with
24 ps of lead at FF they missed the 50 ps hold by 8.2 ps before repair, which cost 65 buffers. It now
leads by 80 ps at SS (``leak_sram_clock_lead``, built 66 ps at SS and 37 ps at FF), its write data keep
9.5 ps before repair and 13 buffers remain, and its inputs keep over 180 ps of setup at SS.

Sign-off on run 3
=================

``signoff run --only slack,clocks,electrical`` on ``build/hold`` (``build/so_hold_2``):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.9412 setup_slack_ns=0.026535 hold_slack_ns=0.010366

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func SS
     - +0.0265
     - +0.0298
   * - func TT
     - +0.2595
     - +0.0168
   * - func FF
     - +0.3084
     - +0.0104
   * - shift SS
     - +0.7508
     - +0.0298
   * - shift TT
     - +0.8218
     - +0.0168
   * - shift FF
     - +0.8578
     - +0.0104

Run 1 gave the same three passes (``build/so_hold_1``, setup +27.5 ps, hold +10.2 ps).

Worst paths
===========

``make worst-paths`` (scripts/worst_paths.tcl) on run 3, with the flow's own extraction; sign-off's slacks
differ by a few ps. Launch and capture are the derated clock arrivals at the two clock pins.

.. list-table:: Five worst setup paths, func at SS
   :header-rows: 1

   * - Slack (ps)
     - Start class -> end class (path)
     - Limited by
     - Next to try
   * - +22.2
     - control registers, cfg_clk -> energy, rg_back (u_axi_regs.alpha[3] -> u_energy.budget[31])
     - the budget update, a shift by ALPHA and a 33-bit three-input add in one core cycle (21 cells), with
       ALPHA fanning out to 70 loads, and the clocks: launch at 315 ps, capture at 258 ps (derated), from
       two trees that start at separate ports and share no path the timer credits
     - bring rg_back, about 6 ps before the core mean at SS, back to the mean; SLVT on the carry chain
   * - +30.3
     - control, cfg_clk -> energy, rg_back (alpha[3] -> budget[21])
     - the same path to a lower bit
     - as above
   * - +33.7
     - combine, rg_front -> droop, rg_back (u_combine.power[4] -> u_droop.difference[14])
     - the window sums and their difference after the P register (19 cells), from the hub to the east band
     - SLVT on the subtractor
   * - +35.0
     - control, cfg_clk -> energy, rg_back (alpha[3] -> budget[30])
     - as the first
     - as the first
   * - +35.2
     - refit control -> refit write-back row, rg_refit (u_refit.update_group[1] -> u_refit.wb_data[137])
     - the group select of the row merge, which fans out to all 256 bits of the row (24 cells, 15 ps of wire)
     - a buffer tree of its own for the select

Sign-off's own extraction puts the first at +26.5 ps.

.. list-table:: Five worst hold paths at FF, func and shift
   :header-rows: 1

   * - Slack (ps)
     - Mode
     - Start class -> end class (path)
     - Limited by
   * - +10.2
     - func, shift
     - scan hop, control -> control (u_axi_regs.op[2] -> u_axi_regs.thresholds[5][3]/SI)
     - a hop of one clock-to-Q, held at the tree stage's 10 ps hold margin
   * - +10.3
     - func
     - scan hop, refit -> refit (u_refit.wb_ready -> u_refit.wb_row[2]/SI)
     - as above
   * - +10.6
     - func
     - scan hop, refit lane -> refit lane (g_lane[0].operand[9] -> g_lane[0].partial_high[0]/SI)
     - as above
   * - +11.1
     - func
     - scan hop, refit lane -> refit lane (g_lane[0].partial_high[0] -> partial_high[1]/SI)
     - as above
   * - +11.3
     - func
     - scan hop, weight slice 4 -> weight slice 6 (weights[136] -> weights[24]/SI)
     - as above
   * - +14.3 to +14.8
     - shift
     - scan hops in control and the telemetry receiver (mu_shift[3] -> mu_shift[0], drops[0] -> drops[15],
       w_data[23] -> ar_addr[6], interval[1] -> s_axi_rdata[28])
     - as above, in shift

Every worst hold path is a scan hop that repair brought to its margin and no further, so hold has no path
that limits it by design. What would be tried next on them is a smaller margin at the tree stage, which
would save buffers on all of them but leave less for the difference between the tree stage's estimates and
the extracted wires.

Chain check
===========

The scan shift simulation passes all eight chains of run 3's netlist (``make scan-shift``, 947 or 948
flops each). The floorplan and scan check first stopped chain 2 after 355 flops, at u_refit.lane_error[10],
whose output feeds the error term of all 16 lanes. Setup repair at detailed placement buffered that net with
a CKINVDCx16 inverter, the next flop's scan input hangs behind it, and the check followed only cells named
BUF, INV and HB. The new order put a chain link on that net and the old one did not. With the check tracing
clock inverters too (commit 4f72f38), ``make check-floorplan`` on run 3 reports 8 chains of 947 to 948
flops holding all 7,579 scan flops, and all targets met.

Not done
========

The port classes keep their buffers (1,087 in run 3). A capture branch whose delay is made of cells rather
than wire, taken from the rg_front tree a level above its leaves, might keep its lead at both corners, and it
was not tried. The kit's hold buffers (HB1xp67 to HB4xp67) were not tried, since the layout keeps every
fractional-drive cell out for pin access. The project's clock report was run on run 3 in func only (0 misses
at SS and FF; its shift part was not given its constraints). The record check and the full sign-off were not
run on these layouts, nor the placed-cell count, IR drop, the enable check and the SLVT share.

Setup at SS fell from +47.8 ps in r12 to +26.5 ps in run 3, on the cfg-to-core budget update above. The
project's clock report shows why: in r12 the core_clk registers at the crossings sat 10.5 ps after the
cfg_clk ones on average at SS (rg_back at 311.5 to 313.8 ps), and in run 3 only 1.2 ps (rg_back at 296.8 to
299.8 ps, the earliest region). The regions are balanced in steps of one delay cell, about 18 ps at SS, and
the new placement left rg_back one step lower. The hold changes do not touch that path, and a finer last
step in the balancing was not tried.
