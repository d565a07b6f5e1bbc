=============================================
r18: the block's views against flat timing
=============================================

The chip times ponoka_dpm from its Liberty models and LEF abstract, so we checked the views once against the
flat timing of the routed block. The layout is that of the reference build (``build/flow``), whose DEF a
rebuild at commit 2d904b2 reproduced byte for byte. Its views (``ponoka_dpm_func_ss.lib`` and the rest,
``ponoka_dpm.lef``) were written by ``make views``. The hand-off constraints and the flat port slacks were
written from the same routed DEF and SPEF by ``scripts/handoff_sdc.tcl``, one session a corner, and each read
back equal with the final netlist (456 ports). Then

::

   make BUILD=build/handoff models-vs-flat MODEL_VIEWS=build/flow/final MODEL_SDC_DIR=build/handoff/r18 \
        MODEL_OUT=build/handoff/r18

builds a top (``model_top``) whose ports are wired straight to one instance of ponoka_dpm, reads the kit's
LEF and Liberty of the corner, the block's LEF and its model, applies the hand-off SDC of the same mode and
corner, and compares every port's setup and hold slack with the flat figure. Each mode and corner took a few
seconds. ``make models-vs-flat`` on a hand-off build of commit 0e63047 with these scripts, whose DEF is the
same, gave the same tables from its own views and constraints. This is a run, not a check, and nothing in CI or
``make signoff`` repeats it.

Results
=======

Worst slack of each port group in ps, over the ports timed in both, and the largest difference from flat at
one port (model minus flat, so a positive figure is optimism of the model). "Model" carries the chip's
derates on the block's cell, as the hand-off SDC puts them on every cell. "Underated" takes them off the
block's cell.

.. list-table:: Functional mode
   :header-rows: 1

   * - Group
     - Check
     - Flat SS
     - Model SS
     - Largest SS
     - Underated SS
     - Flat FF
     - Model FF
     - Largest FF
     - Underated FF
   * - evt_vec
     - setup / hold
     - 160.5 / 79.5
     - 161.3 / 80.6
     - +0.9 / +1.7
     - +0.9 / +1.7
     - 307.4 / 27.3
     - 307.8 / 27.7
     - +0.5 / +1.2
     - +0.5 / +1.2
   * - stretch_req
     - setup / hold
     - 75.7 / 421.3
     - 76.2 / 422.1
     - +0.6 / +0.9
     - +24.2 / +23.3
     - 307.5 / 226.7
     - 307.8 / 227.1
     - +0.3 / +0.4
     - +13.2 / +12.7
   * - pwr_sample, energy_data
     - setup / hold
     - 158.3 / 130.7
     - 158.6 / 131.7
     - +0.9 / +1.1
     - +31.2 / +28.6
     - 325.4 / 65.6
     - 325.5 / 66.0
     - +0.3 / +0.6
     - +16.6 / +15.6
   * - s_axi inputs
     - setup / hold
     - 251.1 / 87.3
     - 251.8 / 88.6
     - -9.7 / -18.7
     - -9.7 / -18.7
     - 605.5 / 33.8
     - 603.3 / 34.2
     - -5.7 / -9.5
     - -5.7 / -9.5
   * - s_axi outputs
     - setup / hold
     - 331.6 / 208.1
     - 332.9 / 209.3
     - +1.3 / +1.3
     - +46.7 / +32.4
     - 665.3 / 105.1
     - 665.8 / 105.3
     - +0.4 / +0.4
     - +23.8 / +16.6
   * - tlm_data, tlm_valid
     - setup / hold
     - 2472.1 / 33.9
     - 2472.6 / 34.8
     - +1.1 / -4.5
     - +1.1 / -4.5
     - 2666.3 / 11.1
     - 2666.6 / 11.4
     - +0.5 / -2.1
     - +0.5 / -2.1
   * - resets
     - setup
     - 759.0
     - 1035.7
     - +276.8
     - +276.8
     - 861.3
     - 1024.1
     - +162.8
     - +162.8

.. list-table:: Shift mode
   :header-rows: 1

   * - Group
     - Check
     - Flat SS
     - Model SS
     - Largest SS
     - Flat FF
     - Model FF
     - Largest FF
   * - scan_in
     - setup / hold
     - 5607.0 / 58.5
     - 5607.0 / 62.4
     - -0.1 / +4.2
     - 5758.3 / 24.7
     - 5758.2 / 26.3
     - -0.1 / +1.7
   * - scan_out
     - setup / hold
     - 5421.6 / 252.9
     - 5424.0 / 253.6
     - +3.0 / +1.2
     - 5653.4 / 130.0
     - 5654.4 / 130.3
     - +1.1 / +0.3
   * - functional inputs
     - setup / hold
     - 5156.7 / 24.9
     - 5156.4 / 28.2
     - -10.7 / -16.3
     - 5521.0 / 12.7
     - 5518.4 / 13.9
     - -6.2 / -8.6
   * - functional outputs
     - setup / hold
     - 5264.1 / 132.4
     - 5267.2 / 132.5
     - +3.5 / +0.2
     - 5592.7 / 66.3
     - 5593.8 / 66.4
     - +1.5 / +0.1

In shift mode the outputs read 23 to 51 ps optimistic without the chip's derate on the block, as in
functional mode.

Differences and their causes
============================

**The model's delays are nominal.** Its clock-to-output arcs hold the delays without on-chip variation, and
the chip's 5% derate on the block's cell brings every output group within 3.5 ps of flat. Without that
derate the outputs read 13 to 51 ps optimistic, which is 5% of their 450 to 1,000 ps arcs. The checks at
the inputs already hold the block's derates, since evt_vec agrees within 1.7 ps with the chip's derate on
the block's cell and without it. So the chip must derate the ponoka_dpm cell like any other cell and must
not exempt it as a characterized macro.

**The reset bound does not survive the model.** In the block, each reset port is bounded by
``set_max_delay 941.2 -ignore_clock_latency`` to the first flop of its synchronizer. The model turns that
path into a setup check against the block's clock pin, with the block's clock insertion folded into the check,
so the top's copy of the exception can no longer take the insertion out. The model then reads 277 ps (SS)
and 163 ps (FF) optimistic, about the insertion of the synchronizers' clock less their input wire. The chip
should keep its own bound on the reset nets to the block's pins, and should not take the model's reset slack
as the block's margin.

**The AXI and telemetry inputs are slightly pessimistic.** At single ports the model reads up to 9.7 ps worse
in setup (``s_axi_wdata[1]``) and 18.7 ps worse in hold (``s_axi_awaddr[3]`` and ``[5]``, ``s_axi_wdata[0]``)
at SS, about half of that at FF, and 4.5 ps worse in hold on ``tlm_valid``. The same ports carry the
differences of the functional inputs in shift mode. These north and south inputs have the longest nets
from pin to first cell. The model gives each port only the first cell's pin capacitance (0.6 to 0.75 fF),
so the port's driver sees a lumped load instead of the routed net, and we take that to be the cause. We did
not trace a path to prove it. The error is on the safe side.

**scan_in hold is 4 ps optimistic at SS** (1.7 ps at FF) on all eight chains alike. Flat hold on scan_in is
58.5 ps at SS and 24.7 ps at FF, so the chip keeps its margin, but it should not spend the last 5 ps.

Six inputs have no arc in the model: the byte address bits ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``
and ``s_axi_wstrb[3:2]``, which the block does not read. The flat table gives them a slack of -1,168 ps at
SS, which is the timer's figure for an input delay with no path behind it, not a timing fault.

Constraints for the top
=======================

The committed SDC counts port budgets from a register nearest the mean clock arrival, with the sign-off
command's helper. The hand-off SDC resolves that to plain delays from the clock port's edge, for example at SS
in functional mode (reference ``u_refit.g_lane[12].u_lane.count[6]``, 328.5 ps late and 272.3 ps early)::

   set_input_delay 798.524200 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {evt_vec[0]}]
   set_input_delay 272.259216 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {evt_vec[0]}]

The mean of that register's early and late arrival, 300.4 ps, is the reference that the sign-off run r12 used
(300.4 ps at ``u_energy.leak_word[9]``). In the groups we compared, the flat port slacks from the flow's SPEF
lie within 4.5 ps of that run's, which extracted the layout itself: evt_vec setup 160.5 against 161.1 ps and
hold 79.5 against 76.4 ps, stretch_req setup 75.7 against 77.2 ps, pwr_sample and energy_data setup 158.3
against 162.8 ps.

The resolution has to follow the timer that sign-off uses. The layout tool's timer reads an output delay
against a reference pin from the pin's early arrival and with a pessimism credit, where sign-off's reads it
from the late arrival without one. On the same database ``pwr_sample[3]`` read 266.2 ps of setup slack in
the layout tool against 305.6 ps in sign-off's timer at SS, so the hand-off SDC is written with the latter.

The first shift-mode tables showed six of the eight scan_in ports as untimed, and so was every port whose
registers sit behind a regional gate. The kit's clock gate passes no edge while its test enable is held at 1,
which shift mode does. Sign-off times shift from a copy of the kit's sequential Liberty without that
condition, and ``scripts/handoff_sdc.tcl`` now does the same:

.. list-table::
   :header-rows: 1

   * - Shift mode at SS
     - Kit's Liberty
     - Copy without the test-enable condition
   * - scan_in ports with a flat slack
     - 2 of 8
     - 8 of 8
   * - scan_out ports with a flat slack
     - 6 of 8
     - 8 of 8
   * - reference register of the scan_clk budgets
     - ``u_axi_regs.thresholds[34][4]`` (ungated)
     - ``u_refit.g_lane[6].u_lane.count[14]``, 367.9 ps late

What was not run
================

TT was not compared. The top has no wires of its own and puts no clock skew between the chip and the
block's clock pins. The views of a layout built from later commits were not compared. Every path into and
out of the SRAMs rests on their typical-only Liberty with a 10% derate, so figures on the SRAM paths are
estimates. The views leave out the block's path exceptions with ``-through`` or ``-to``, as the view log
warns. The only such exceptions bound the telemetry crossing between tlm_clk and core_clk registers, and
tlm_data and tlm_valid are captured on tlm_clk first, so no port path should cross it. That was not checked.
