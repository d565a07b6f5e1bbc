===========================================
r44: size check at the planned 47,000 cells
===========================================

The specification's planned size is about 47,000 placed cells in both grades, and the locked limits now give
``cells = 47000``, where they gave 94,000 before. The size check allows 1.5 times the plan for the spread that
synthesis settings cause, so it fails above 70,500 synthesized cells, buffers and ties aside. At 94,000 the
same allowance was taken twice and the check could not fail below 141,000.

We ran the lock check and the size check alone (``signoff run ... --only lock,size``) on all four configurations
that include the grades' limits, from synthesis of the sources of commit d4559f2 with the new locked limits. The RTL
and the synthesis settings are release 1.4's, and the stretch hold's copy is the patched one that
``make stretch-hold-tree`` writes. No other check was run, because nothing else reads the planned size.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Synthesized cells
     - Logic cells (the check's count)
     - Bar
     - Verdict
   * - ponoka_dpm
     - 47,708
     - 47,426
     - 70,500
     - pass
   * - ponoka_dpm_g2
     - 50,955
     - 50,693
     - 70,500
     - pass
   * - ponoka_dpm-stretch_hold
     - 47,911
     - 47,559
     - 70,500
     - pass
   * - ponoka_dpm_g2-stretch_hold
     - 50,021
     - 49,563
     - 70,500
     - pass

The synthesized counts equal those recorded in runs/signoff.csv for the four configurations, so synthesis
repeated exactly.
Each run ended ``SIGNOFF PARTIAL`` with 2 passed, as a run of chosen checks does. From grade 1's report::

    PASS  lock         3 of 3 items passed, 0 s
            pass files: 0 of 7 locked files are missing or changed
    PASS  size         2 of 2 items passed, 16 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 47426 cells (at most 70500), buffers and ties aside; 47000 planned

Both grades place more cells than the plan (53,277 and 57,575 in r39 and r40), and 5,851 of grade 1's are
buffers and ties. The README lists that as a weakness. The size check reads the synthesized netlist, not the placed count.
