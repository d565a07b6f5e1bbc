============================================
r06: first full sign-off on the routed block
============================================

The layout of commit cd79c8f's flow on the RTL of commit 4d8593a (build folder ``build/full``), from synthesis to
GDS by ``make final``, then ``signoff run`` with every check. The flow scripts were those of commit 462d8c8,
whose global-route cut closed with no overflow.

Layout figures: WNS 0.0 ps and TNS 0 at SS after the ECO round (setup met), worst hold +10.1 ps, no global-route
overflow and no detailed-route violation. The project's clock report on the routed, extracted database:
insertion 331.2 ps and skew 12.6 ps at SS, 190.5 and 17.7 ps at FF, four regional gates arriving within 0.1 ps
of one another at 95.8 ps (SS) and 54.3 ps (FF), 99.0% of the 6,271 core_clk flops gated. The enable check
passed at both corners, and SLVT is 0% of 54,375 cells. The scan shift simulation passed on all eight chains of
the routed netlist (947 or 948 flops each).

Sign-off, checks that passed: lock, design, size, bench, gatesim (24 of 24 on the synthesized and final
netlists), coverage, mutants, equiv, rtl, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics. Checks that failed:

::

   FAIL  structure    3 of 6 items passed
           fail latch: 7 latches not listed under [[allow]] what = "latch": scan_lockup_3_0, ...
           fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wstrb[2] and 1 more
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 23 crossings with no [[crossing]] entry
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 8 pins over; worst scan_out_gate_7/B 0.4531 ns (at most 0.32)
           fail port_buffers: 6 ports meet logic with no buffer or pad between: s_axi_wdata[6], scan_in[1], ...
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.13647 ns, u_tlm_rx.drop$_DFFE_PP_/QN to u_tlm_rx.u_drop_sync.stage1$_DFF_P_/D;
                25 of 17320 endpoints miss

Diagnosis and fixes:

* structure and crossings: nothing was listed yet. The lockup latches, the two response bits that are always
  0 (only OKAY and SLVERR are used), the byte-address bits and upper strobes that no register reads, and the
  crossings (reset pins into their synchronisers, the tlm reset into the core, the three telemetry toggles, the
  held telemetry sample qualified by its request) are now listed with reasons (commit 28af153).
* port_buffers: repair took away the port buffers of held and unclocked inputs (scan_in is held at 0 in func).
  Every port buffer is now marked do-not-touch (commit f150371).
* slew on the scan_out gates' B pins: the gates stood at their chains' tails all over the die, so the held
  test_mode net ran across the block with no repair. Each gate now stands at its port, beside test_mode.
* hold in shift mode: scan_clk reaches the tlm and the core trees through different root muxes, so paths
  between them, which func takes as asynchronous, get a hold check in shift. The ECO round repairs hold in func
  only. A trial that laid shift.sdc over func.sdc in the ECO round cleared those endpoints, but its buffers sat
  at the capturing D pins and cost 90.6 ps of func setup on core_rst to u_tlm_rx.sample_value, so it was taken
  back. The miss stays open (signoff/pending) until the tlm tree is balanced to the core tree under scan_clk.

The run stopped after the mutants check, 2,493 s in, without a verdict and without the checks clocks, sdc,
constrained, exceptions, goals, faults and record: the kernel ended it for lack of memory (15 GB resident) when
the next layout's run started beside it. r07 is the run on the fixed layout.
