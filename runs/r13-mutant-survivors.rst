==============================================
r13: the two mutant survivors of r12's draw
==============================================

r12's mutants check passed (29 of 30 over all modules, 19 of 20 in control logic) with two survivors, each
undecided by the sign-off command's proof:

::

   note: survivor 9 (all): rtl/dpm_clock_ctrl.sv:88: 'core_rst | (refit_on & meter_on)' stuck at 1,
         in the logic of u_clock_ctrl.en_refit
   note: survivor 96 (control): rtl/dpm_refit.sv:281: u_refit.start stuck at 1 as the condition of
         'if (start) begin', in the logic of u_refit.target

Survivor 9: the rg_refit gate always open
=========================================

The mutant leaves the refit region clocked while the meter or the refit is off. Every flop of the region
loads under its own enable, so nothing at the ports changes, only power, and no functional run can see it.
The specification's enable table says when each region's clock runs, so we answered with a check of that
table: ``tb/dpm_gating_tb.sv`` runs the functional testbench unchanged and compares the four enable registers
in every core cycle with the table's reasons of the cycle before, read at the inputs of dpm_clock_ctrl.
``make gating-table`` runs it over all twelve runs of the testbench (commit da097e1), in CI and in
``make signoff``. On the RTL all twelve pass; ``make gating-table-case``, with the mutant written into a
copy of dpm_clock_ctrl (``tests/cases/stuck_refit_enable.py``), fails all twelve:

::

   gating workload: FAIL, exit 1; ERROR: tb/dpm_gating_tb.sv:34: gating: rg_refit enable is 1 at 35000,
                    the table asks 0
   ...
   gating table: 12 of 12 runs failed
   gating-table-case: refused as it should (rg_refit enable stuck on)

The check reads the design by hierarchical names. We tried it as a second bench of the sign-off command
(``[[extra_bench]]``, run ``build/signoff/gating``): bench and coverage passed with it, but the mutants
check builds its mutants from a flattened netlist in which ``u_clock_ctrl`` does not exist, and stopped
with ``the bench does not build``. So the check stands beside the sign-off command, and the sign-off draw
still counts mutant 9 as a survivor.

Survivor 96: the refit target loaded in every cycle
===================================================

With the mutant, ``target`` takes the held telemetry sample in every cycle instead of only at the update's
start. It is read once, when the error term is formed, ten core cycles after the start (nine divider steps
and one more). It differs from the good design only if a new sample is accepted in between. That cannot
happen at the specified clocks: the receiver takes a new sample only once the core's acknowledge toggle has
come back through the tlm domain's two-flop synchronizer, so accepted samples are at least three tlm_clk
cycles apart, which the specification's refit section puts at about 16 core cycles. This is reasoning from
the RTL and the specification; we have no proof of it, and no test can show the mutant without breaking
the telemetry protocol. It stays a survivor, listed here.
