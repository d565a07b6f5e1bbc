=====================================================================================
r26: the testbench's cfg reset, mended at its cause; cfg reset sweep, faults and seeds
=====================================================================================

Runs of the testbench alone, on the RTL of release 1.1 (unchanged), at both grades' periods (941.2 ps and
842.1 ps), in the four-state simulator and in the two-state build of the sign-off command's bench check. The
bench is that of commits 70e274a and d54a916; "before" is the bench of release 1.1 (commit cdae6a6).

The failure
===========

Grade 2's enable-table step failed one run in r23 and r25: refit_opchange, seed 1, four-state simulator,
842.1 ps. The same failure shows in a plain run of the bench:

::

   ERROR [refit_opchange] cycle 33830: energy_valid with no interval end (energy_data 001bb8c6)
   ERROR [refit_opchange] cycle 40927: read 05c ENERGY_LAST after the sweep: 001bb8c6, expected 00147794 (mask ffffffff)
   BENCH FAIL (2 errors)

cfg_rst_n falls after core edge 33826, during a refit update (update_then_op_change with a cfg reset). An
interval of 200 samples ends with the sample of cycle 33830, and energy_valid pulses for it at 33831. The cfg
registers take their reset values at edge 33832, the third cfg_clk edge after the fall, one edge after the
synchronizer's output rises (Ponoka-DPM interface, section "Resets of one domain"), so the design ends the
interval with INTERVAL = 200, as it should.

Cause: the bench's cfg_reset task called cfg_reset_model() at the pin's fall. The model's INTERVAL became 1024
six core cycles before the design's, so the model counted no interval end, and its ENERGY_LAST fell behind. At
941.2 ps the same run met no interval end in that window, which is why grade 1 passed; every seed gave the same
stream (below), so no other seed could show it.

The fix (summary of the bench's diff)
=====================================

Each changed check, beside the line of the interface that calls for the change:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check, before and after
     - Line of the Ponoka-DPM interface
   * - The model's cfg registers (CTRL, OPSEL, DROOP_CFG, INTERVAL, ENERGY_CFG, REFIT_CFG, SCALE, THRESH) took
       their reset values at the pin's fall; now a model of the two-flop synchronizer, run before every cfg
       edge, resets them at the edge after the synchronized reset rises, and the old parameter set stays
       allowed for the samples in flight, as after a written value.
     - Resets of one domain: "The domain's registers take their reset values at the edge after the one at
       which the synchronized reset rises", and the cfg registers keep their values until then (the first
       paragraph, now stated in edges).
   * - A refit window open at the fall was discarded at the fall; now it is discarded when the model's CTRL
       resets.
     - Item 24 (and item 9): a window still open at the edge at which the cfg registers reset is discarded
       and counted; one closed by a telemetry sample before that edge closes normally.
   * - The outputs' bound is unchanged: pwr_valid, stretch_req and energy_valid may stay on for eleven core
       cycles after the fall and must be 0 from the twelfth.
     - Table of resets, cfg reset alone: 0 within six cfg_clk cycles after cfg_rst_n falls.
   * - The budget took an interval's energy in the cycle of its last sample; now at the next edge, with ALPHA
       as it stands then. The sweep found this (BUDGET read-backs at offsets 4 to 7 at seeds 1 and 3 to 8).
     - Item 15: a new ALPHA applies from the accepting edge to every later interval end; item 20: the budget
       takes the energy at the next edge with the ALPHA of that edge. The energy unit folds it a cycle
       after the interval's end (specification, Energy).
   * - The AXI engines waited for the response of every accepted transfer, and would hang on one that a cfg
       reset cut; now they stop waiting once the pin has been seen low at three cfg edges.
     - Resets of one domain, AXI slave, cfg reset alone: a transfer already accepted gets no response; item 22.
   * - +seed=N reseeded only the main process, and every seed gave the same stimulus; now each process that
       draws numbers restarts its stream from the seed. Seed 1 keeps the simulator's own streams, so every
       earlier run at seed 1 repeats: every run's summary lines are equal at both periods, apart from domain_resets,
       which gained the sweep, and refit_opchange at 842.1 ps, which counts the interval that the old model
       missed (142 intervals against 141).
     - None; a fault of the bench alone.

No check was removed or loosened.

The directed test
=================

cfg_reset_window places the fall of cfg_rst_n 0 to 8 core cycles before the core cycle of an interval's last
sample (INTERVAL = 24, a sample in every cycle), and 0 to 8 core cycles before the edge at which an OPSEL write
(to operating point 2) is accepted, at cfg edges and between them. After each reset it reads back every
core-read cfg register, waits until the OPSEL operating point is loaded, and reads ENERGY_LAST, BUDGET,
LEAK_ACTIVE and STATUS. It runs alone (+test=cfg_reset_window) and at the end of domain_resets, so it is in
both grades' design files, the sign-off command's bench runs and the enable-table runs.

Four-state simulator, 842.1 ps, seed 1 (941.2 ps gives the same cycles):

::

   interval end  fall   registers reset  model's last interval end
   0             3197   3203             3197  (ends with the old INTERVAL)
   1             3548   3553             3549
   2             3875   3881             3877
   3             4202   4207             4205
   4             4553   4559             4557
   5             4904   4909             4885  (the reset acts first: no end at 4909)
   6             5256   5261             5238
   7             5607   5613             5590
   8             5958   5963             5942

   OPSEL write   fall   registers reset  write accepted  response
   0             6315   6321             6315            OKAY, then OPSEL reset to 0
   1             6656   6661             6657            OKAY (answered before the slave closed)
   2             7015   7021             7017            OKAY
   3             7346   7351             7349            none (cut by the reset)
   4             7671   7677             7675            none (cut by the reset)
   5             8022   8027             8039            OKAY, after the release: op 2 loads
   6 to 8                                after release   OKAY, op 2 loads

Before and after
================

.. list-table:: Four-state simulator, seed 1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Bench
     - refit_opchange 941.2 ps
     - refit_opchange 842.1 ps
     - cfg_reset_window (both)
   * - release 1.1 (cdae6a6)
     - pass
     - FAIL (the lines above)
     - not in that bench
   * - the new sweep with the old model (reset at the fall), made for this record and not committed
     - pass
     - FAIL (same lines)
     - FAIL, 42 errors from offset 0 on: ``cycle 3198: energy_valid with no interval end``
   * - 70e274a
     - pass
     - pass
     - pass

Planted faults
==============

Two patches in tests/cases put the cfg reset one cfg cycle later than the interface allows. Both are
``[[fault]]`` entries of both grades' sign-off configurations, with ``fails = "bench:run/test=domain_resets"``.
The sign-off command's faults check (``signoff run signoff/ponoka_dpm.toml --only lock,design,bench,faults``,
at commit 551697b) refused both:

::

   cfg_reset_third_stage  caught by bench:run/test=domain_resets: BENCH FAIL (89 errors), after:
                          ERROR [domain_resets] cycle 5874: AXI ready while in reset: awready 1 wready 1 arready 1
   cfg_regs_reset_late    caught by bench:run/test=domain_resets: BENCH FAIL (63 errors), after:
                          ERROR [domain_resets] cycle 12035: read 060 BUDGET with cfg_rst_n falling 4 cycles
                          before an interval end: 000f1fa3, expected 000fcaaa

The third synchronizer stage also fails the bench of release 1.1 (AXI ready while in reset, in domain_resets
and refit_opchange). The second fault, which keeps the AXI ports on time and delays only the registers, fails
release 1.1's bench only in refit_opchange (op 2 not loaded by its deadline); the new bench fails it in
domain_resets and cfg_reset_window (the sweep) and in refit_opchange, at 941.2 ps, four-state simulator.

Seeds
=====

``make bench-seeds`` runs every test (the twelve runs of the design files and cfg_reset_window) at the grade's
period, at seeds 1 to 8 in the four-state simulator and 1 to 4 in the two-state build, and writes a table of
test, seed, grade, simulator and result. Sign-off runs it for its grade (step "seeds") and CI for both grades.
The tables of the record runs r27 and r28 are committed as runs/r26-seeds.csv (test, seed, grade, simulator,
result, first error; generated by the target): 312 of 312 runs pass, seeds 1 to 8 in four states and 1 to 4
in two states for each test and grade.

::

   test              grade 1, 4 states  grade 1, 2 states  grade 2, 4 states  grade 2, 2 states
   workload          8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   latency           8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   boot              8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   droop             8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   refit_opchange    8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   tlm_resets        8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   axi_core_reset    8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   core_reset_load   8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   domain_resets     8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   collisions        8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   energy            8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   long_windows      8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass
   cfg_reset_window  8 of 8 pass        4 of 4 pass        8 of 8 pass        4 of 4 pass

Before the seeds reached every process, seeds 1 to 8 of every test gave the same summary lines in the
four-state simulator (release 1.1's bench, at both periods): the stimulus did not change with the seed.
