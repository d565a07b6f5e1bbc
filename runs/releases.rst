========
Releases
========

A release is named by its commit and signed off by its release runs, one for each grade it holds, from one
clean checkout of that commit. ``SIGNOFF_ARGS=--release`` makes those runs judge the release bars. Every run's
figures stand in the run table (`Runs <README.rst>`__).

Release 1.4 (grades 1 and 2)
============================

Release 1.4 is commit f8864f3. From one clean checkout of it, the two grades' release runs ran one after the
other:

- Grade 1, ``make signoff SIGNOFF_ARGS=--release`` (run r39, `r39-release-1.4-grade1.rst
  <r39-release-1.4-grade1.rst>`__): ``SIGNOFF PASS ponoka_dpm: 30 passed``, runs/signoff.csv compared, all
  thirteen project steps passed, and the same routed DEF as the record run r37 (`r37-record-grade1.rst
  <r37-record-grade1.rst>`__). Grade 1 is signed off.
- Grade 2, ``make GRADE=2 signoff SIGNOFF_ARGS=--release`` (run r40, `r40-release-1.4-grade2.rst
  <r40-release-1.4-grade2.rst>`__), started once r39's sign-off command had finished:
  ``SIGNOFF PASS ponoka_dpm_g2: 30 passed``, runs/signoff.csv compared, all thirteen project steps passed, and
  the same routed DEF as the record run r38 (`r38-record-grade2.rst <r38-record-grade2.rst>`__). Grade 2 is
  signed off.

Release 1.4 takes back the clock network's power that release 1.3's planned tree had cost, on the same RTL
(f471abc), outline, pins, floorplan and locked testbench (`r36-clock-power.rst <r36-clock-power.rst>`__). The
taps drive their flops themselves, with no leaf level: ordinary taps of up to 56 flops at 80 ps of slew at SS,
and taps of up to 24 flops at 36 ps for the crossing, port and thin-slack registers. Early branches are lifted
by drive and then by delay cells at the highest node whose subtree needs it, one trim sweep serves the tree
stage and the routed trim, and the routed trim checks every tap's slew on the routed wires and ends by putting
cfg_clk and tlm_clk back on core_clk's midrange (Ponoka-DPM specification, Clock-tree procedure).

Against release 1.3, on the release runs: the clock network on the workload at TT 3.19 mW in grade 1 (4.88) and
3.70 mW in grade 2 (5.81), against release 1.2's 3.25 and 3.54 mW; hold buffers 1,014 (1,302) and 1,321 (1,344);
insertion at SS 294.3 and 294.4 ps (304.4 and 303.6); skew 24.8 and 23.7 ps (11.4 and 14.4); worst setup at
sign-off +25.1 and +36.1 ps (+29.0 and +27.5), worst hold +8.7 and +10.4 ps (+7.9 and +9.9); the cfg_clk pin
window 24.7 / 47.2 ps in grade 1 (48.4 / 47.2) and 47.3 / 46.8 ps in grade 2 (48.7 / 46.6).

Closed with release 1.4 (runs r36 to r40):

- the clock network's power split by level for releases 1.2, 1.3 and 1.4, on the workload and with every gate
  open, and the specification's power budget by level, planned and measured
- grade 1's clock network within release 1.2's 3.25 mW, and both grades' hold buffers under release 1.3's
- one trim sweep for the tree stage and the routed trim, and a routed slew check on every tap
- the review findings CP-1 to CP-5, each with its row and run in Ponoka-DPM design review (CP-3 in part, below)

Not met, and listed in the README with the best figure and what limits it:

- grade 2's clock network, 3.70 mW against 3.54 mW: three procedures (T8 3.57 mW, T9 3.42 mW with a tap's clock
  pins at 65.8 ps against sign-off's 60 ps, T10 3.70 mW) missed it or broke another bar; the 36 ps slew budget
  of the crossing, port and thin-slack registers' taps, checked on the routed wires, is most of the difference
- every tap within 5 ps of the routed target after the ECO round: 3 of grade 1's 165 taps and 6 of grade 2's 175
  lie 5.5 to 7.8 ps after it
- the crossing, port and thin-slack registers' taps at 36 ps of slew at SS, where release 1.3's leaf clusters
  gave about 22 ps

Release 1.3 (grades 1 and 2)
============================

Release 1.3 is commit 59b3771. From one clean checkout of it, the two grades' release runs ran one after the
other:

- Grade 1, ``make signoff SIGNOFF_ARGS=--release`` (run r34, `r34-release-1.3-grade1.rst
  <r34-release-1.3-grade1.rst>`__): ``SIGNOFF PASS ponoka_dpm: 30 passed``, runs/signoff.csv compared, all
  thirteen project steps passed, and the same routed DEF as the record run r32. Grade 1 is signed off.
- Grade 2, ``make GRADE=2 signoff SIGNOFF_ARGS=--release`` (run r35, `r35-release-1.3-grade2.rst
  <r35-release-1.3-grade2.rst>`__): ``SIGNOFF PASS ponoka_dpm_g2: 30 passed``, runs/signoff.csv compared, all
  thirteen project steps passed, and the same routed DEF as the record run r33. Grade 2 is signed off. A first
  attempt of this run lost the sign-off command's rtl check to the kernel's out-of-memory kill while other runs
  shared the machine. It was stopped and run again alone.

Release 1.3 gives both grades one planned clock-tree procedure. The flow derives a distribution level from the
floorplan's columns and bands below each regional gate, the tree builder only clusters the flops below each
tap, and every tap is balanced to a planned latency at the tree stage and trimmed again on the routed block
(Ponoka-DPM specification, Clock-tree procedure, and run r31 in `r31-clock-procedure.rst
<r31-clock-procedure.rst>`__). core_clk insertion at SS is 304.4 ps in grade 1 and 303.6 ps in grade 2,
against 313.5 and 346.5 ps in release 1.2 and the 350 ps limit, and the procedure keeps within 330 ps with a
spread of at most 20 ps on three placements of each grade. The RTL (commit f471abc), outline, pins and
floorplan are those of release 1.2, and the testbench is locked at its release 1.2 text.

Closed with release 1.3 (runs r31 to r35):

- one clock-tree procedure for both grades and both modes, with a distribution level that the flow derives
  from the floorplan, taps of equal leaf depth, balancing to a planned latency and a trim on the routed block
  (r31)
- the grade switch for centred branching buffers taken out
- insertion within the 320 ps target at SS in both grades, and within 330 ps with a spread of at most 20 ps on
  three placements of each grade (``make clock-placements``)
- a 25 ps setup and hold margin on the cfg_clk and core_clk crossings in repair for both grades, with
  ``make crossing-margins`` barring each grade's cfg_clk pin window at SS and FF
- the clock report's comparison of each level with the specification's budget
- hold buffers counted by class against release 1.2
- the clock network's power before and after
- the clock-tree pictures (`grade 1 <r32-clock.png>`__ and `grade 2 <r33-clock.png>`__)
- review findings CT-1 to CT-6

Release 1.2 (grades 1 and 2)
============================

Release 1.2 is commit b81dbf2. From one clean checkout of it, the two grades' release runs ran one after the
other:

- Grade 1, ``make signoff SIGNOFF_ARGS=--release`` (run r29, `r29-release-1.2-grade1.rst
  <r29-release-1.2-grade1.rst>`__): ``SIGNOFF PASS ponoka_dpm: 30 passed``, runs/signoff.csv compared, all
  thirteen project steps passed, and the same routed DEF as r19, r24 and r27. Grade 1 is signed off.
- Grade 2, ``make GRADE=2 signoff SIGNOFF_ARGS=--release`` (run r30, `r30-release-1.2-grade2.rst
  <r30-release-1.2-grade2.rst>`__): ``SIGNOFF PASS ponoka_dpm_g2: 30 passed``, runs/signoff.csv compared, all
  thirteen project steps passed, the regional enable table's refit_opchange among them, and the same routed DEF
  as r23, r25 and r28. Grade 2 is signed off.

The RTL and the layouts are those of release 1.1. Closed with release 1.2 (runs r26 to r30):

- the fault of the testbench that failed grade 2's enable table, mended at its cause: the model takes a cfg
  reset at the edge where the design does (r26)
- in the testbench, the budget folded at the energy unit's edge, transfers cut by a cfg reset left unanswered,
  and seeds that reach every process of the bench (r26)
- the interface's window of a cfg reset in edges and its meetings with an interval end, a reload, an accepted
  transfer, a threshold crossing and a refit update (items 20 to 24)
- the cfg reset sweep (cfg_reset_window, also inside domain_resets), a thirteenth test beside the bench's
  twelve runs
- two planted faults of a late cfg reset as sign-off faults of both grades
- ``make bench-seeds`` in sign-off and CI
- grade 2 signed off with every project step (r28)
- review findings B-1 to B-5

In this release grade 2's evt_vec captures took 604 hold buffers against grade 1's 907. Traced on release 1.2's
tree-stage databases, grade 2's port paths were slower before repair (its capture flops stood 63 um from their
pins on average against 50 um, and 38 paths already carried setup-repair cells), while grade 1's capture flops
sat 5.6 ps after the mean clock arrival at FF, against 1.6 ps in grade 2, because rg_front had taken one
balancing delay cell. With release 1.3's tree the capture flops sit 0 to 8 ps after the mean at FF in both
grades, and the counts are 913 and 788.

Release 1.1 (grades 1 and 2)
============================

Release 1.1 is commit cdae6a6. From one clean checkout of it, the two grades' release runs ran one after the
other:

- Grade 1, ``make signoff SIGNOFF_ARGS=--release`` (run r24, `r24-release-1.1-grade1.rst
  <r24-release-1.1-grade1.rst>`__): ``SIGNOFF PASS ponoka_dpm: 29 passed``, runs/signoff.csv compared, all
  twelve project steps passed, and the same routed DEF as r19 and r20, so grade 1's target table holds for
  release 1.1. Grade 1 is signed off.
- Grade 2, ``make GRADE=2 signoff SIGNOFF_ARGS=--release`` (run r25, `r25-release-1.1-grade2.rst
  <r25-release-1.1-grade2.rst>`__): ``SIGNOFF PASS ponoka_dpm_g2: 29 passed``, runs/signoff.csv compared, the
  same routed DEF as r23, and eleven of the twelve project steps passed. The regional enable table failed its
  listed run, refit_opchange, so grade 2 was not signed off with release 1.1. The sign-off command itself
  passed every check on it. The cause was a fault of the testbench, mended for release 1.2 (run r26 in
  `r26-cfg-reset-bench.rst <r26-cfg-reset-bench.rst>`__).

Closed with release 1.1 (runs r21 to r25):

- speed grade 2 with its limits and sign-off configuration
- the periods of both grades from one table of constraints
- make and CI for either grade
- the measure before any change (r21)
- closure in layout at 842.1 ps (r22, r23): SLVT by setup slack for combinational cells, a 20 ps margin on the
  cfg_clk and core_clk crossings, the stretch_req output stage at its pins, and the tree's branching buffers
  centred
- runs/signoff.csv with grade 2's rows (r23)
- review findings G2-1 to G2-3 and R-6, R-7 in the design review
- grade 2's hand-off by ``make GRADE=2 handoff`` into ``build/flow_g2/handoff/``
- the integration notes on the two grades

Release 1.0 (grade 1)
=====================

Release 1.0 is commit 3b0d159. From a clean checkout of it, ``make signoff SIGNOFF_ARGS=--release`` (run r20,
`r20-release.rst <r20-release.rst>`__) ended ``SIGNOFF PASS ponoka_dpm: 29 passed`` with the release bars,
nothing open and runs/signoff.csv compared, and all twelve project steps passed, among them the clock report at
SS and FF and ``make handoff``. It rebuilt the same routed DEF as r19, so grade 1's target table holds for the
release.

Closed up to and with release 1.0:

- the specification, interface and integration notes, the plan review table and the findings on the
  signed-off block
- the full-size RTL, the reference model and the self-checking testbench of twelve runs
- constraints for both modes
- the flow from synthesis through scan, placement, the planned clock structure, routing and an ECO round to
  GDS
- equivalence, the scan shift simulation, the four-state reset simulation and CI
- the full sign-off in both modes with runs/signoff.csv recorded (r19)
- the block under the frozen outline (die area goal)
- hold buffers fixed at their causes by class (r15)
- the IR-drop feed model (r16)
- the telemetry spacing boundary in the bench (r17)
- the worst paths of the block (r15, r19)
- the hand-off views and their check against flat timing (r18)
- the clock report from the routed database
