====================================================
r21: grade 2 measured before any change, at 842.1 ps
====================================================

The first measure of speed grade 2, made before commit b172b80 had its grade-2 layout settings: the released
RTL and layout scripts, with only the grade's periods
(``constraints/speed_grade.sdc``, core_clk 842.1 ps, cfg_clk 1,684.2 ps), synthesized and taken through
placement and the clock tree by ``make GRADE=2`` into a folder of its own. Nothing in the flow knew of the
grade: LVT and RVT only, no crossing margin, the output stages where global placement left them.

Endpoint classes come from ``scripts/endpoint_classes.tcl`` (OpenROAD, one session a view) on each stage's
saved DEF with placement parasitics: every failing endpoint once, with its worst path, classed by launch and
capture clock and the endpoint's unit. The flow's own lines (``setup wns``) are the layout tool's, whose clock-trunk
estimate differs from OpenROAD's by about 12 ps on the port paths.

Synthesis
=========

50,964 cells, 19,434 um2 with the macros. Worst synthesis slack -218.0 ps, on ``u_energy.budget[31]`` from
``u_axi_regs.alpha[1]`` (cfg_clk): alpha drives 71 loads unbuffered at synthesis (218 ps clock to output),
then the shift and the three-input add. This is the class that the plan projects at -76.9 ps after layout.

Global placement (ideal clocks, before setup repair)
====================================================

The flow's line: ``global_place at SS: setup wns -58.9 ps, tns -626.4 ps``. 37 endpoints below 0 ps:

::

   count     worst  class                                                 start of the worst path
       5     -58.7  cfg_clk -> core_clk: u_refit.g_lane                   u_axi_regs
      19     -53.0  core_clk -> core_clk: u_refit.g_lane                  u_refit.g_lane
       9     -31.4  core_clk -> core_clk: u_refit                         u_weight_store.bank
       2     -23.6  cfg_clk -> core_clk: u_droop                          u_axi_regs
       2     -10.8  core_clk -> core_clk: g_group.u_sum_group             u_weight_store.bank

After scan stitching and legalization the flow read ``legal at SS: setup wns -71.9 ps, tns -2,162.7 ps``,
and its setup repair at ideal clocks then met every endpoint (``detail_place at SS: setup wns 0.0``).

After the clock tree (propagated clocks)
========================================

Setup repair and hold repair at FF after the tree, 30,195 cells resized (25,503 of them threshold swaps
between LVT and RVT), 415 buffers and 430 hold buffers. Setup at SS, endpoints below +30 ps (28):

::

   count     worst  class                                                 start of the worst path
       2     -14.2  core_clk -> core_clk: port stretch_req                u_droop
       7      12.4  core_clk -> core_clk: u_refit                         u_refit
       2      14.7  cfg_clk -> core_clk: u_weight_store.bank (macro pin)  u_axi_regs
       9      15.7  core_clk -> core_clk: u_refit.g_lane                  u_refit
       1      18.0  cfg_clk -> core_clk: u_droop                          u_axi_regs
       6      19.0  core_clk -> core_clk: g_group.u_sum_group             g_group.u_sum_group
       1      25.0  cfg_clk -> core_clk: u_energy                         u_axi_regs

Hold at FF, functional mode: 331 endpoints below +15 ps and none below 0 (worst +4.0 ps, 215 evt_vec
captures). Shift mode: 47 below +15 ps, of which two below 0, ``u_clock_ctrl.u_tlm_rst_sync`` from scan_in
(-19.8 ps) and ``u_tlm_rx.u_ack_sync`` (-3.0 ps); the ECO round on extracted wires repairs shift hold.

Global route
============

One gcell over capacity (horizontal, 82.08 to 82.65 um by 91.77 to 92.34 um, west of weight bank 1's pin
edge, by one track), so the route stage stopped, as the flow requires. The layout of the next run differs
from this one at placement, so the gcell was not chased here.

Reading
=======

- The budget update, the window difference and the row-merge select, which the plan projects at -77, -65
  and -64 ps, do not fail once repair sizes the netlist for 842.1 ps: the budget update ends at +25.0 ps
  and the worst core_clk classes at +12 to +19 ps, with placement parasitics. No path report calls for an
  RTL change, so the RTL stays as released and grade 1 keeps its sign-off.
- stretch_req fails by 14.2 ps (the flow reads -2.2). Its flop sat at (216.1, 62.4) um, 48 um from its pin
  at the east edge, and the path after the 295 ps insertion was the RVT scan flop (96.5 ps), a repair
  buffer (31.3 ps), an inverter and the RVT port buffer (48.6 ps). This is the output stage of review
  finding G2-3.
- The cfg_clk to core_clk crossing ends at +14.7 ps (weight SRAM inputs from the AXI registers) and +18.0
  ps (droop threshold), below the +20 ps that grade 2 keeps each way (G2-1). Repair aims at 5 ps of margin
  and knows nothing of the crossing's bar.
- Next run: SLVT for combinational cells in layout repair, a 20 ps setup margin on the crossings during
  repair, and the stretch_req output stage placed at its pins with an LVT flop and a strong LVT buffer.
