===================================================================
r22: grade 2, first closure layout and its sign-off (FAIL: outline)
===================================================================

Commit febb5fb. The fixes of run r21's reading, all in the layout and all for grade 2 alone (grade 1's routed
DEF stays that of r19 and r20, checked by rebuilding it into a scratch folder):

- SLVT in layout repair for combinational cells only; flops, latches and clock gates stay LVT or RVT, since an
  SLVT flop shortens the hold of every scan hop it launches (review finding G2-2).
- A 20 ps setup margin on the crossings between cfg_clk and core_clk during repair: the capture clock's setup
  uncertainty raised by 20 ps on those paths at detailed placement, after the tree and in the ECO round
  (G2-1). Sign-off times the constraints as written.
- stretch_req's output stage at its pins (G2-3): after global placement the flop, the inverter after its QN
  and the port buffer of each bit move inside the east core edge at the pin's height, the flop becomes an
  LVT SDFHx3 and the port buffer an LVT BUFx6f.

Attempts on the way
===================

The first layout with these fixes met setup in the flow (+31.9 ps at SS, worst in ``g_group.u_sum_group``),
and ``signoff run --only timing`` passed slack in every mode and corner but failed electrical: 47 pins over
the 320 ps slew limit in func and shift at SS, worst 378.8 ps at ``rebuffer2895/A``. All were on the scan_en
tree: the setup repair after the tree sizes every cell at once, saw scan_en held at 0 and shrank an INVx3 of
that tree to INVx1 driving nine INVx3. The repair after the tree and the ECO round's slew repair now run with
scan_en free (commit febb5fb); the second layout passed ``--only timing`` with electrical clean (13 of 13).

The record run
==============

``make GRADE=2 signoff SIGNOFF_ARGS=--record`` on febb5fb, in the working checkout:

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed      (VDD 2.195 %, VSS 2.008 %, at the 15 feed points a rail)
   FAIL  goals        2 of 3 items passed      (die_area_um2 38129, at most 37600)
   figures: synth_cells=50955 die_area_um2=38129 cell_area_um2=8077.9 power_mw=49.577 period_ns=0.8421
            setup_slack_ns=0.034024 hold_slack_ns=0.010332
   SIGNOFF FAIL ponoka_dpm_g2 (not signed off): 27 passed; failed: goals

Every other check passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, clocks, sdc, constrained,
exceptions and lock.

Cause: the floorplan sized the core from the synthesized cell area at 53% utilization, as at RTL freeze, and
grade 2's synthesis for 842.1 ps gave 6,950.8 um2 against grade 1's 6,666.0, so the core came to
243.864 x 152.820 um in place of the chip slot's 242.082 x 151.740. The fix: the core is the frozen outline in
both grades (``frozen_core_size`` in flow/settings.tcl); grade 1's floorplan DEF is bit for bit the same, and
grade 2 starts at 53.8% utilization.

Project steps
=============

- floorplan and scan: PASS. clock report: PASS, SS insertion 311.0 ps (limit 350), skew 28.2 ps, gate
  arrivals 89.0 to 89.3 ps; FF 180.6 ps.
- SLVT share: PASS, 7.0% of 57,165 cells (3,978 SLVT); TT leakage of the standard cells 0.059 mW, 59.5% of
  it in the SLVT cells (estimate from the Liberty views' state average).
- scan shift: PASS, 8 chains, 7,579 flops. four-state reset: PASS. regional enables: PASS.
- hand-off: FAIL. The outline fix was written into flow/settings.tcl while this run went on, so the
  hand-off step's make rebuilt the layout on the frozen outline, and its clock report then missed the SS
  insertion: 360.1 ps against 350. This is the layout of run r23.
- enable table (gating-table): FAIL, 1 of 12 runs, refit_opchange. See run r23.
- The run was stopped in the reports step, since the layout under it had changed.
