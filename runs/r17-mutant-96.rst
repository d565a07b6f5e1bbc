==============================================================
r17: mutant survivor 96 at the telemetry spacing boundary
==============================================================

Survivor 96 of the sign-off draw (runs/r13-mutant-survivors.rst) loads the refit target in every cycle
instead of only at the start of an update:

::

   note: survivor 96 (control): rtl/dpm_refit.sv:281: u_refit.start stuck at 1 as the condition of
         'if (start) begin', in the logic of u_refit.target

We wrote that one change into a copy of the RTL outside the repository (``target <= sample_value`` moved
out of ``if (start)`` into a register of its own, nothing else touched) and ran the whole testbench against
it. All twelve runs pass on the mutant, as they do on the RTL.

Why it cannot show
==================

``target`` is read once, when the error term is registered. That happens a fixed ten cycles after the start
(nine divider steps and one more), with no stall in between. ``sample_value`` changes only at a sample event
that the receiver takes while neither reset is followed, and at a core reset, which returns the update to
idle before any write-back. So the mutant differs from the RTL only if a second sample event comes within
nine core cycles of the one that closed the window.

The specification rules that out. The receiver takes a new sample only once the acknowledge of the last
one has come back through the tlm side's two-flop synchronizer. By the telemetry table of Ponoka-DPM
interface a sample one or two tlm_clk edges after the last accepted one is dropped, and the earliest one
that can be taken comes three edges later. At the specification's 5 ns tlm_clk that is 15 ns, or 15.9 core
cycles, and the core sees the event two to four cycles after the edge, so two sample events are at least
about 14 core cycles apart. A dropped sample changes neither the held data nor ``sample_value``. A tlm reset
cannot bring a sample closer either, because the core's seen flops follow the request toggle without an
event while the core's copy of that reset is high, and the reset lasts at least four tlm_clk cycles. The
one other way to bring the clocks together is shift mode, where scan_clk drives both roots, but there
scan_en is 1 and the netlist's flops only shift, so no sample reaches the refit. The two designs are
therefore equal for every input that the specification allows.

The directed run
================

We still wanted the boundary itself in the testbench. ``spacing_boundary_sweep`` now runs in
``long_windows`` after the minimum-spacing sweep, because the bench already holds the twelve runs that the
sign-off command allows. It sends four bursts, each from a core reset so that the group index and the
counters start at 0. In each burst the first sample opens a window and the second closes it four tlm_clk
edges later with X = 0xFFFF, which starts an update of group 0. Each window drives only its own group's
events, in ten cycles well inside it, so the counts and E are exact. The closing values alternate between
0xFFFF and 0x0000, so a correction computed from any other sample changes sign and cannot match.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Burst
     - What meets the update
     - Outcome on the RTL
   * - drops
     - tlm_valid stays high for two more edges after each sample, with the opposite value, while the divider runs
     - three updates with their own values, 6 drops
   * - three edges
     - tlm_valid for edges 1 to 4 after the close, so the receiver takes edge 3 or 4 (the order is free) and drops the rest
     - edge 3 taken, the window it closed updated (the bench also accepts a discard), 3 drops
   * - refit off
     - REFIT_ON cleared and set again while the update runs
     - write accepted 8 cycles after the closing sample, the update completes, the open window is discarded, the next one updates group 1
   * - op change
     - OPSEL changed while the update runs
     - write accepted 7 cycles after the closing sample, the update lands in the old row, the open window is discarded, the new row loads, and the next window updates group 1 of the new row

After each burst the bench checks REFIT_UPDATES, REFIT_GROUP, WIN_DISCARDS, TLM_DROPS and LAST_TLM, and
reads every weight row that the burst could touch against the model. The enable table check of
``dpm_gating_tb`` also passes on ``long_windows`` with the new bursts, and since its list of runs already
holds ``long_windows``, no make target changed.

To show that the checks would see a wrong target, we ran the three-edge burst once in a copy of the
testbench with tlm_clk at 2.5 ns, outside the specification, with the windows kept at about 21 core cycles.
The sample taken three edges after the close then reaches the core about eight cycles after it, inside the
ten cycles before the error term. The RTL passes and the mutant fails:

::

   ERROR [long_windows] cycle 4311: a sample three edges after the close: a written-back group matches no
         update by its own window and closing value
   BENCH FAIL

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before (r12 draw, build/signoff/gating)
     - After (this run)
   * - bench, twelve runs, RTL
     - pass
     - pass (so_m96_3)
   * - long_windows with the mutant, tlm_clk 5 ns
     - pass
     - pass
   * - three-edge burst with the mutant, tlm_clk 2.5 ns
     - not run
     - fail
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (so_m96_4), survivors 9 and 96
   * - coverage of lines and branches
     - 99.4%, 95.6%
     - 99.4%, 95.6% (so_m96_5)
   * - simulation time of all runs (rtl_simulation_s)
     - 5.016 s
     - 6.039 s (so_m96_3)

Survivor 96 stays, and the design is not changed for it. The bursts reach no line or branch that the
runs did not reach before. What they add are outcomes that no run checked: the three-edge row of the
telemetry table with the refit on (the back-to-back burst of ``tlm_resets`` runs it with the refit off),
drops while an update runs, and REFIT_ON and OPSEL changes during an update at the minimum spacing, each
with the next window checked. They were run only at the default ``REFIT_LANES`` of 16, not at 32 or 64.
