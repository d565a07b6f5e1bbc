===============================================================================
r33: grade 2 on the planned clock tree, with --record: SIGNOFF PASS, 13 of 13
===============================================================================

``make GRADE=2 signoff SIGNOFF_ARGS=--record`` in the working tree at commit 14ab58a (with the hold-class
report of caf93f9 and the working checkout's documents), eight threads, started once r32's sign-off command
had ended. The layout of the same flow was already built in the folder and was reused; the routed DEF's SHA-256
begins 93639a314e80. The run renewed grade 2's rows of runs/signoff.csv.

.. image:: r33-routed.png

.. image:: r33-clock.png

Sign-off
========

::

   PASS  lock, size, structure, design, crossings, bench, coverage, equiv, grid, placement, lvs, electrical,
         parasitics, slack, corners, power, macros, gatesim, ir, drc, mutants, routing, rtl, constrained,
         clocks, exceptions, sdc, goals, faults
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ponoka_dpm_g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +27.5 ps at SS (r30: +21.6 ps on stretch_req), hold +9.9 ps at FF in func and shift (r30: +9.7). 58,379
placed cells (r30: 57,220), 6.2% of them SLVT. Static IR drop 2.20% on VDD and 2.18% on VSS. Power on the
workload at TT 51.86 mW, of which the clock network 5.81 mW (r30: 49.44 and 3.54 mW). Coverage and mutants as
in r30.

Project steps
=============

::

   PASS  layout          exit 0, 47 s
   PASS  signoff         exit 0, 1817 s
   PASS  floorplan       exit 0, 9 s
   PASS  clock-report    exit 0, 353 s
   PASS  handoff         exit 0, 310 s
   PASS  enables         exit 0, 189 s
   PASS  slvt            exit 0, 160 s
   PASS  scan-shift      exit 0, 6 s
   PASS  reset-4state    exit 0, 1 s
   PASS  gating-table    exit 0, 12 s
   PASS  seeds           exit 0, 29 s
   PASS  reports         exit 0, 680 s
   PASS  own-check-cases exit 0, 229 s
   13 passed, 0 failed

The simulation steps reused their results from the same inputs in this folder; the release run r35 runs them
from a clean checkout. seeds: ``bench-seeds grade 2 at 0.8421 ns: 0 of 156 runs failed``; gating-table: 0 of
12 runs failed; every check's failing case refused (the crossing bars at 47.6 ps, 1 ps above the smaller FF
hold margin).

Clock report (nominal arrivals)::

   SS core_clk flops: 6271 flops, earliest 289.2 ps, latest (insertion) 303.6 ps (limit 350), skew 14.4 ps
   FF core_clk flops: 6271 flops, earliest 167.1 ps, latest (insertion) 183.6 ps, skew 16.5 ps
   release targets at SS: insertion 303.6 ps against 320, met; skew 14.4 ps against 35, met
   SS scan_clk tree in shift: 7579 of 7579 flops, insertion 342.3 ps, skew 21.5 ps

Crossings (make GRADE=2 crossing-margins): cfg to core setup +49.4 ps and core to cfg setup +121.1 ps at SS,
core to cfg hold +48.7 ps and cfg to core hold +46.6 ps at FF, so the cfg_clk pin may lag by 48.7 ps and lead by
46.6 ps (release 1.2: 29 and 25 ps). The case refused the bars at 47.6 ps.

What moved with the tree
========================

- stretch_req: +42.0 ps at SS on the flow's extraction, against +24.3 ps on release 1.2's layout read the
  same way; the insertion fell by 42.9 ps, of which the port's path keeps 17.7 ps after the 5% derates and the
  new placement.
- The regional enables: setup slack at the gates' enable pins 195 to 401 ps at SS (release 1.2: 273 to
  409 ps); rg_front's gate, whose enable register now sits further from it, lost 77 ps and keeps 195 ps. The
  enable check passes at SS and FF with no exception.
- Worst register paths (flow extraction): +20.0 ps inside a refit lane at SS (release 1.2: +26.4 ps by
  sign-off between the weight store and a sum group); sign-off's worst setup is +27.5 ps.
- The weight SRAMs lead their region by 29 to 42 ps at SS (plan 50), the leakage SRAM by 55 ps (plan 80).

Hold buffers by class, beside release 1.2 (make GRADE=2 hold-classes; r30 is release 1.2's grade 2 layout)::

   class                             this     other     added
   crossing cfg/core                  119        52       +67
   crossing core/tlm                    8         4        +4
   input evt_vec                      788       604      +184
   input s_axi                        119       144       -25
   input tlm                            0        33       -33
   macro address                       15         1       +14
   macro write data                    83        31       +52
   scan hop, across branches           16        17        -1
   scan hop, same branch              165        59      +106
   (others)                            31        30        +1
   total                             1344       975      +369

The crossings take the 25 ps hold margin that repair now keeps (the leakage SRAM's inputs from cfg_clk
registers among them, 102 buffers), and the weight SRAMs' write data the buffers that their shorter lead
leaves them. The evt_vec captures sit 0.2 to 7.2 ps after the mean clock arrival at FF, against -2.2 to
+2.6 ps in release 1.2, and take 184 more. The scan hops within a branch take 106 more (28 more in grade 1);
the cause was not traced.
