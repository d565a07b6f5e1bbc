=======================================================
r07 to r09: second full sign-off and the fixes after it
=======================================================

r07 is ``make final views`` and the full ``signoff run`` on the flow of commit f150371 (port buffers kept,
scan_out gates at their ports) with the RTL of commit f471abc, in build folder ``build/full3``.

.. image:: r07-routed.png
   :width: 600

The lockup latches, response bits, unread address inputs and crossings listed after r06 now pass (structure 7
of 7, crossings 6 of 6). With them lock, design, size, bench, gatesim (24 of 24), coverage, mutants (29 of 30
over all modules, 19 of 20 in control logic), equiv, rtl, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, constrained, exceptions, clocks, sdc and goals pass, 26 checks in all, after 56 minutes.
The record check failed because runs/signoff.csv has no row yet. Two checks of the design failed:

::

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 1 pins over; worst rebuffer1460/Y 0.3222 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_wdata[6]
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.1142 ns (at least 0), u_tlm_rx.drop$_DFFE_PP_/QN to
                u_tlm_rx.u_drop_sync.stage1$_DFF_P_/D; 23 of 17320 endpoints miss

Setup is met in both modes at every corner and hold in func. Repair had replaced the port buffer of
s_axi_wdata[6] by a buffer of its own and later removed that one too, and one repair buffer read 322 ps of slew
in sign-off's extraction against 320 ps in ours. Commit cd2d569 puts a buffer back on any input that drives
anything but one buffer, after setup repair and in the ECO round, and gives the ECO round a 5 ps slew margin.
r08 is that flow (build folder ``build/full4``) with ``signoff run --only electrical,slack,clocks``:

::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.11403 ns, u_tlm_rx.drop$_DFFE_PP_/QN to u_tlm_rx.u_drop_sync.stage1$_DFF_P_/D;
                23 of 17320 endpoints miss

The shift-mode hold miss comes from the clock trees: scan_clk reaches the tlm flops through their own root mux,
whose tree is about 160 ps shorter than core_clk's, so the telemetry crossings, which func takes as asynchronous,
see a hold check in shift with the capture clock late. r09 balanced the tlm tree to the core midrange in
cts.tcl (nine delay cells, 160.6 ps early to within 9 ps), but the moved placement then left one gcell over
capacity in global routing, at the bottom-left corner of weight SRAM 1's pin edge, so the route stage stopped
before detailed routing and the change was taken back. The miss stays open in signoff/pending. The corner
overflow is the same one that r05 and r06 met at the SRAM pin edges: the floorplan should keep cells off the
pin-edge corners, which we have not done yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
     - r08
   * - electrical items failing
     - 7
     - 3
     - 0
   * - shift hold, worst at SS
     - -136.5 ps (25 endpoints)
     - -114.2 ps (23)
     - -114.0 ps (23)
   * - setup, func and shift
     - met
     - met
     - met
   * - placed cells after detailed placement
     - 51,631
     - 51,660
     - 51,661

Other figures of r07: setup slack +36.3 ps (func, SS), hold +32.3 ps (func, SS) and +10.1 ps (func, FF), 54,473
placed cells as sign-off counts them, 742 mm of signal wire, power 43.7 mW on the workload at TT with 29.5 mW in
the SRAMs at their locked powers (an estimate, since the SRAMs have typical-only views), and a static drop of
2.84% on VSS and 1.74% on VDD fed from the 50 um bump grid. Coverage: 99.4% of lines, 95.6% of branches.
