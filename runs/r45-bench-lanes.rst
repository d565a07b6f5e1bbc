=====================================================================
r45: the testbench at 32 and 64 refit lanes, and its failing case
=====================================================================

The block's one parameter, ``REFIT_LANES`` (16, 32 or 64; Ponoka-DPM interface, section "Ports"),
switches the refit's write-back between three forms: half a bank merged with the active slice at 16 lanes, one
bank at 32, and two banks on consecutive cycles at 64, the second bank's select held in the register ``half``.
The sign-off command's bench runs, and the project's other tests, elaborate the default of 16 lanes alone, where
the 32- and 64-lane forms do not exist. A fault in them, such as an inverted reset condition of ``half``
(rtl/dpm_refit.sv, the ``g_two_banks`` block), shows only at those lane counts: ``half`` then stays 0 out of
reset, the second write goes to the lower bank again, and an update never leaves its write state.

``make bench-lanes`` runs every test of the testbench at 32 and at 64 lanes, at seed 1 in the four-state
simulator, at the grade's period. The testbench overrides no parameter, so each value gets a copy of the top in
the build folder whose parameter default is that value (one line changed, which the script checks), and the
testbench's ``DPM_REFIT_LANES`` is set to match. The RTL and the testbench are unchanged. Four runs fail on the
unchanged sources; tests/bench_lanes_misses.txt lists them with their reasons, and the target fails if a listed
run passes or any other run fails. It runs in CI for both grades and in ``make signoff``.

Sources: commit ee9e9cd (the RTL is release 1.4's, commit f471abc, unchanged). Each run on one thread, eight side
by side; the 26 runs took about 8 s of wall time.

Results
=======

.. list-table::
   :header-rows: 1

   * - Lanes
     - Runs
     - Grade 1 (0.9412 ns)
     - Grade 2 (0.8421 ns)
   * - 32
     - 13
     - 12 pass; long_windows fails (listed)
     - 12 pass; long_windows fails (listed)
   * - 64
     - 13
     - 10 pass; long_windows, refit_opchange, tlm_resets fail (listed)
     - 10 pass; long_windows, refit_opchange, tlm_resets fail (listed)

From grade 1's output::

    32,long_windows,1,miss (listed),exit 1; BENCH FAIL; ERROR [long_windows] cycle 194651: bench: the exact sweeps leave product bits of lane 23 constant (ones 10111111; zeros 11111111)
    64,long_windows,1,miss (listed),exit 1; BENCH FAIL; ERROR [long_windows] cycle 192659: bench: the exact sweeps leave product bits of lane 3 constant (ones 01111111; zeros 10111111)
    64,refit_opchange,1,miss (listed),exit 1; BENCH FAIL; ERROR [refit_opchange] cycle 10527: pwr_sample 4955; expected 4952 (events captured at edge 10522)
    64,tlm_resets,1,miss (listed),exit 1; BENCH FAIL; ERROR [tlm_resets] cycle 13014: pwr_sample 6578; expected 6589 (events captured at edge 13009)
    bench-lanes grade 1 at 0.9412 ns, REFIT_LANES 32 64: 0 of 26 runs failed, 4 failed as listed misses

The four misses
===============

long_windows, at 32 lanes (1 error) and 64 lanes (29 errors): every error is the testbench's check of its own
stimulus, that the exact sweeps drive each product bit of each lane both ways. The sweeps are laid out for 16
lanes. No design output is judged wrong in these runs, but what the sweeps would check at these lane counts is
left unchecked.

refit_opchange and tlm_resets, at 64 lanes: after an update the testbench reads back and records one weight
bank of the refit group (``refit_bank``), and in tlm_sample's read-back path finds the window length from that
bank alone. A group of 64 lanes writes two banks, so the model keeps the second bank's old row, and pwr_sample
differs from the model once the testbench stops holding that bank's events at zero. The first error of each run
follows such an update: in refit_opchange the block wrote banks 6 and 7 of row 1 at cycles 10518 and 10519, and
the first error is at 10527.

To see that this is the whole cause, a copy of the testbench outside the project's tests
(runs/r45-probe-second-bank.patch) also reads the second bank at these places. In refit_opchange's offset sweep
it fails unless one window length matches both banks; in its read-back length search it takes a length only
where both banks match; in tlm_resets it records the second bank and notes whether it matches the length that
matched the first. At both grades' periods, 64 lanes:

.. list-table::
   :header-rows: 1

   * - Run
     - Grade 1
     - Grade 2
   * - refit_opchange
     - BENCH PASS, 39 second-bank matches, 0 differ
     - BENCH PASS, 40 second-bank matches, 0 differ
   * - tlm_resets
     - BENCH PASS, 3 second-bank matches (the three taken samples)
     - BENCH PASS, 3 second-bank matches

So the block at 64 lanes writes both banks as the model computes them wherever the probe read them. The probe is
not part of the project's tests, and the project's runs at 64 lanes still fail these two tests; in tlm_resets the
probe records the second bank at a core reset during an update without comparing it, and that run took the
"core reset before the write-back" outcome, where no row changes.

Failing case
============

``make bench-lanes-case`` applies tests/cases/refit_bank_select_reset.patch (the inverted reset of ``half``) to a
copy of the sources and runs workload, collisions and domain_resets at 64 lanes, which pass there on the unchanged
sources. The target passes only if all three fail::

    64,collisions,1,FAIL,exit 1; BENCH FAIL; ERROR [collisions] cycle 5580: write not answered within 100 cfg cycles
    64,domain_resets,1,FAIL,exit 1; BENCH FAIL; ERROR [domain_resets] cycle 4061: pwr_sample 10370; expected 11219 (events captured at edge 4056)
    64,workload,1,FAIL,exit 1; BENCH FAIL; ERROR [workload] cycle 1655: pwr_sample 10222; expected 10776 (events captured at edge 1650)
    bench-lanes grade 1 at 0.9412 ns, REFIT_LANES 64: 3 of 3 runs failed, 0 failed as listed misses
    bench-lanes-case: refused at 64 lanes in workload collisions domain_resets as it should (bank select reset inverted)

With the fault, refit_opchange, tlm_resets and long_windows at 64 lanes fail too, with far more errors than their
listed misses (128,258, 393,324 and 237,955), and the seven other tests pass. The list of misses was also seen to
refuse its two bad inputs by hand: a listed run that passes (``32 latency``) ends the target with
``FAIL (listed as a miss but passed)``, and a line it cannot read ends it at once.

Not run
=======

The 32- and 64-lane runs use the four-state simulator at seed 1 only, with no two-state build and no other seed.
The sign-off command's own checks (bench, coverage, mutants) still elaborate 16 lanes alone. Synthesis and layout
were not run at 32 or 64 lanes.
