=============================================================================
r36: clock power by level, releases 1.2 and 1.3, and the procedure of 1.4
=============================================================================

Release 1.3 met its insertion target with the planned tree of r31, and its clock network took 4.88 mW of grade
1's power on the sign-off workload at TT and 5.81 mW of grade 2's, against 3.25 and 3.54 mW in release 1.2. This
record splits both releases' routed trees by level, traces the rise, and gives the changes of release 1.4 with
what each gave.

Measure
=======

Both releases were rebuilt from their commits (b81dbf2 and 59b3771) with eight threads, and each routed DEF came
out byte for byte as recorded (grade 1: 620bedd5a254 and 8ff74c787b3f, grade 2: 37830ae43958 and 93639a314e80).
``signoff run ... --only power`` ran the sign-off workload on each, and ``make clock-power`` (now with
``CLOCK_POWER_INSTANCES`` naming that run's instance table) split the clock group by level. The clock group is
the measure of both releases' figures. It holds the cells of every clock network but not the flops' own clock
pins, whose internal power is the registers' (8.3 mW on core_clk with every gate open, the same in both
releases). Levels are found by the tree's names where it has them and otherwise by what a cell drives.

Grade 1 on the workload, mW at TT:

.. list-table::
   :header-rows: 1

   * - Level
     - 1.2 cells
     - 1.2 mW
     - 1.3 cells
     - 1.3 mW
     - Rise
   * - trunk and root muxes
     - 8
     - 0.032
     - 3
     - 0.025
     - -0.007
   * - gates and gate buffers
     - 5
     - 0.021
     - 10
     - 0.140
     - +0.119
   * - column buffers
     - 0
     - 0
     - 26
     - 0.280
     - +0.280
   * - taps (1.2: tree builder's branch buffers)
     - 39
     - 0.576
     - 122
     - 1.022
     - +0.446
   * - delay cells
     - 2
     - 0.013
     - 117
     - 0.224
     - +0.211
   * - leaf buffers
     - 303
     - 2.112
     - 782
     - 2.703
     - +0.591
   * - SRAM branches
     - 20
     - 0.052
     - 20
     - 0.052
     - 0
   * - cfg_clk and tlm_clk trees
     - 108
     - 0.449
     - 102
     - 0.436
     - -0.013
   * - clock group
     - 485
     - 3.254
     - 1,182
     - 4.882
     - +1.628

Grade 2 on the workload, mW at TT:

.. list-table::
   :header-rows: 1

   * - Level
     - 1.2 cells
     - 1.2 mW
     - 1.3 cells
     - 1.3 mW
     - Rise
   * - trunk and root muxes
     - 9
     - 0.038
     - 3
     - 0.028
     - -0.010
   * - gates and gate buffers
     - 5
     - 0.022
     - 10
     - 0.153
     - +0.131
   * - column buffers
     - 0
     - 0
     - 27
     - 0.303
     - +0.303
   * - taps and branch buffers
     - 39
     - 0.543
     - 123
     - 1.164
     - +0.621
   * - delay cells
     - 24
     - 0.042
     - 121
     - 0.253
     - +0.211
   * - leaf buffers
     - 306
     - 2.363
     - 859
     - 3.342
     - +0.979
   * - SRAM branches
     - 20
     - 0.056
     - 20
     - 0.057
     - +0.001
   * - cfg_clk and tlm_clk trees
     - 103
     - 0.478
     - 113
     - 0.515
     - +0.037
   * - clock group
     - 506
     - 3.542
     - 1,276
     - 5.814
     - +2.272

With every gate open the clock group took 5.26 and 8.09 mW in grade 1 (releases 1.2 and 1.3) and 5.87 and
9.53 mW in grade 2. The leaf buffers alone took 3.56 and 4.68 mW (grade 1) with every gate open.

Where the rise comes from
=========================

Two thirds of it is the leaf level and the taps that drive it. In release 1.2 the tree builder hung about 20
flops on a leaf buffer (BUFx6f and BUFx12f), with up to 37 ps of slew at the flops. Below release 1.3's taps,
each a clock of 35 to 64 flops, it aimed at sharper edges and made clusters of 7 to 9 flops, about 15 ps of
slew, so 782 BUFx6f in grade 1 and 859 in grade 2 where 303 and 306 had served. Their internal power nearly
doubled (grade 1: 0.81 to 1.57 mW), and their input pins became the taps' load, which is most of the taps'
1.02 mW. The rest is the planned distribution's own cells: 26 or 27 BUFx16f column buffers, five BUFx24 gate
buffers and about 120 delay cells, 0.62 mW in grade 1 and 0.69 mW in grade 2. The leaf nets' switched
capacitance changed little (grade 1: 2.51 to 2.18 pF on the workload), since the flops' clock pins are the same.

What changed, and what each change gave
=======================================

Each trial was laid out from scratch in both grades with eight threads, and its routed block was measured as
above: ``signoff run ... --only power`` for the clock group on the workload, the routed clock report for
insertion and skew at SS (nominal arrivals), and the routed DEF for the hold buffers. A dash is a figure that
the trial did not measure.

.. list-table:: Trials, grade 1 / grade 2
   :header-rows: 1
   :widths: 40 14 14 10 14

   * - Procedure
     - Clock group on the workload (mW)
     - Insertion at SS (ps)
     - Skew at SS (ps)
     - Hold buffers
   * - release 1.3 (r34, r35)
     - 4.882 / 5.814
     - 304.4 / 303.6
     - 11.5 / 14.4
     - 1,302 / 1,344
   * - T1: the flow clusters each tap's flops itself, tight registers on taps of their own, the gate and column
       buffers sized by the latest tap below them
     - 4.505 / 5.114
     - 319.0 / 317.1
     - -
     - -
   * - T2: T1 with BUFx6f leaf buffers on the late branches and clusters sized to 80 ps of slack on the
       target
     - 4.422 / 4.968
     - 307.5 / 310.5
     - 13.4 / 15.9
     - 1,312 / 1,492
   * - T3: T2 with 74 ps of room
     - 4.348 / 4.828
     - -
     - -
     - 1,469 / 1,460
   * - T4: no leaf level under the ordinary taps, which drive up to 48 flops themselves
     - 3.422 / 3.860
     - 312.2 / 312.6
     - 21.9 / 20.0
     - 1,417 / 1,492
   * - T5: no leaf level anywhere, tight taps of at most 16 flops, targets 285 ps (tree) and 300 ps (routed)
     - 3.284 / 3.763
     - 297.8 / 295.3
     - 21.7 / 19.5
     - 1,381 / 1,464
   * - T6: T5 with small tiles merged only within 40 um, and the evt_vec capture taps 8 ps ahead
     - 3.280 / 3.741
     - 292.7 / 300.4
     - 21.0 / 23.6
     - 1,251 / 1,416
   * - T7: T6 with hold buffers (HB1xp67) as the taps' delay cells, a delay cell forced on every early tap,
       delay cells at the gate and column buffers, and the routed trim's cell for early taps with none
     - 3.450 / -
     - -
     - -
     - 1,252 / 1,403
   * - T8: T7 with BUFx2 delay cells again (HB4xp67 only for whole 90 ps), no forced cell, the routed root
       round, the input lead 14 ps, tight registers within 60 ps of setup, tight taps of 24 flops, 72 ps for
       the ordinary taps
     - 3.100 / 3.569
     - 295.6 / 293.6
     - 24.6 / 23.0
     - 1,250 / 1,301
   * - T9: T8 with ordinary taps of up to 64 flops
     - 3.011 / 3.422
     - 295.6 / 294.1
     - 23.6 / 23.3
     - 1,232 / 1,208
   * - T10 (release 1.4): T9 with ordinary taps of up to 56 flops at 80 ps, taps up to BUFx24, and the routed
       trim sizing every tap over its slew budget on the routed wires
     - 3.187 / 3.704
     - 294.3 / 294.4
     - 24.8 / 23.7
     - 1,014 / 1,321

What each step showed:

- T1 to T3: the leaf level planned for power. Larger clusters cut the leaf buffers' count, but every cluster
  buffer is a stage whose internal power and input load the taps pay for, and balancing them one by one cost
  delay cells; the clock group stayed 1.1 to 1.4 mW above release 1.2 and hold buffers rose by up to 150.
- T4 and T5: the leaf level removed. A tap of 48 flops driving them over its own net has about the slew of
  release 1.2's leaf buffers (44.5 ps at TT in T6, release 1.2 37 ps), and the clock group fell by about
  1 mW in grade 1. Without a leaf level the tree is three buffers deep below each gate, so the tree stage's target
  came down to 285 ps and the routed target to 300 ps (derated), which took insertion from 312 to 298 ps.
- T6: an ordinary flop farther than 40 um from every tap keeps a tap of its tile rather than hanging on a long
  net. The evt_vec capture taps, balanced 8 ps ahead of the target at SS, took 130 hold buffers off grade 1's
  input class. Grade 2 stayed 72 buffers above release 1.3, in the cfg to core crossings (+32), whose cfg_clk
  tree the routed trim had left 12.7 ps before core_clk's midrange at SS, in the input class (+14) and in scan
  hops within a branch (+13).
- T7: the hold buffers as delay cells did not pay. The taps' lifts are mostly under 30 ps, so no HB4xp67 was
  placed, and the fast cells that the trim chose for the nearest delay cell (BUFx3 to BUFx6f) and the stronger
  tap drives that answered the forced cells cost more than the slow cells saved: delay cells 0.332 mW against
  T6's 0.340 mW on grade 1's workload, and the taps 2.203 mW against 2.016 mW.
  In grade 2 the crossing class came back to 118 (the tree stage's trim had left cfg_clk 3 ps early), and
  the input class (818, +30) and the scan hops within a branch (198, +33) held the total at 1,403.
- T8: the routed trim ends with a round that brings cfg_clk and tlm_clk back to core_clk's midrange (grade 1:
  -13.6 ps to +1.0 ps for cfg_clk, -21.4 to -4.1 ps for tlm_clk), so that the crossings no longer depend on
  where the tree stage's trim happened to leave cfg_clk, and the input lead went to 14 ps. The registers that no
  port, crossing or setup path within 60 ps needs on a sharp edge went to the ordinary taps, whose slew budget
  rose to 72 ps at SS (about 50 ps at TT), and the taps fell from 204 to 183 in grade 1.
- T9: with 72 ps of slew a tap drives up to 64 flops, and the taps fell to 155 (grade 1) and 163 (grade 2),
  each with its delay cells. Both grades came under release 1.2's clock power and under release 1.3's hold
  buffers, but a look at the routed slews at TT found grade 2's 63-flop tap in rg_refit's west channel at
  65.8 ps against sign-off's 60 ps at the clock pins: the tree stage had judged its drive on the placement
  estimate, and neither trim looked at the slew of a tap that it did not move.
- T10: the routed trim's fine rounds now take every tap whose flops' slew on the routed wires exceeds its
  budget at SS and give it the weakest drive within it, up to BUFx24. At 72 ps that sized 41 of grade 2's
  taps up to BUFx24, and the 63-flop tap still read 61.5 ps at TT with one; a tile of more than 56 flops is
  now cut in two, and the ordinary budget is 80 ps at SS, about 54 ps at TT by the library's ratio of 1.48
  between the corners. The worst clock-pin slew at TT is then 55.5 ps (grade 1) and 54.2 ps (grade 2).

What was not changed: the trunk, the gates and their inputs, the SRAM branches and their planned leads, the cfg_clk and
tlm_clk trees' cells (the tree builder's, as in both earlier releases), the clock rule on the distribution
nets, and the distribution's columns and their spine. The gate and column buffers of the latest branches keep
release 1.3's cells (BUFx16f and BUFx24): the drive sweep sizes each to leave its latest tap 15 ps short of
the target, so it takes a weaker cell only where its branch has room (CP-2).

The split after
===============

The release layouts of T10 are those of the record runs r37 (grade 1, routed DEF 5d418506dfae…) and r38
(grade 2, 63f3125b97fd…), split by ``make clock-power`` with the record runs' own per-instance tables. On the workload at TT, mW:

.. list-table::
   :header-rows: 1

   * - Level
     - Grade 1, 1.3
     - Grade 1, 1.4 (cells)
     - Grade 2, 1.3
     - Grade 2, 1.4 (cells)
   * - trunk and root muxes
     - 0.025
     - 0.026 (3)
     - 0.028
     - 0.027 (3)
   * - gates and gate buffers
     - 0.140
     - 0.118 (10)
     - 0.153
     - 0.126 (10)
   * - column buffers
     - 0.280
     - 0.245 (28)
     - 0.303
     - 0.280 (30)
   * - taps (1.3: with the leaf buffers below them)
     - 3.725
     - 2.000 (165)
     - 4.506
     - 2.350 (175)
   * - delay cells
     - 0.224
     - 0.284 (150)
     - 0.253
     - 0.354 (178)
   * - SRAM branches
     - 0.052
     - 0.052 (20)
     - 0.057
     - 0.058 (20)
   * - cfg_clk and tlm_clk trees
     - 0.436
     - 0.461 (77)
     - 0.515
     - 0.507 (73)
   * - clock group
     - 4.882
     - 3.187 (453)
     - 5.814
     - 3.704 (489)

With every gate open the clock group takes 5.25 mW in grade 1 and 6.02 mW in grade 2 (release 1.3: 8.09 and
9.53 mW, release 1.2: 5.26 and 5.87 mW). The leaf nets, now driven by the taps, carry 4.55 pF (grade 1) and
4.74 pF (grade 2) with every gate open, and their worst slew at the flops is 55.5 and 54.2 ps at TT; sign-off
reads the clock pins at 53.1 and 52.9 ps against its 60 ps. The flops' own clock pins, which the clock group does
not hold, take 7.33 mW in grade 1 with every gate open, as before.

Grade 1 meets release 1.2's 3.25 mW by 0.07 mW. Grade 2 misses its 3.54 mW by 0.16 mW: T9 had met it (3.42 mW),
and T10, which put grade 2's clock pins back under sign-off's limit, has 175 taps where T9 had 163, 27 of them
BUFx24 where T9 had none, and 178 delay cells where T9 had 166: 0.21 mW more on the taps and 0.05 mW more on the
delay cells. The tight taps' 36 ps budget at SS, which CP-3 asks for, now checked on the routed wires, is most
of it: 17 of the 27 BUFx24 taps are tight or evt_vec capture taps.

Budget, plan against measure
============================

The specification's clock section gives the budget by level (Ponoka-DPM specification, Clock-tree procedure,
Power budget): the tree stage's estimate of each level with every gate open (``make clock-power-cts``) beside
the routed measure and the workload. The tree stage reads the clock group 3% under the routed block in grade 1
(5.10 against 5.25 mW); the difference is in the delay cells that the routed trim adds (122 to 150 in grade 1)
and in the taps that it sizes for slew.

Every clock bar
===============

On the record runs r37 and r38 (clock report, nominal arrivals):

- Insertion at SS 294.3 ps (grade 1) and 294.4 ps (grade 2) against 320; skew 24.8 and 23.7 ps against 35; at
  FF 177.9 / 18.3 ps and 178.1 / 19.2 ps; the 350 and 80 ps limits hold at both corners.
- Taps against the routed target after the ECO round: 3 of grade 1's 165 taps and 6 of grade 2's 175 lie 5.5 to
  7.8 ps late, each at a tap that the trim could not bring closer: a tap with no delay cell left whose drive is
  at the strongest within its slew budget, or an evt_vec capture tap on rg_front's late columns that cannot
  take its full 14 ps lead. The ECO round resizes no clock cell and moved the taps by about 1 ps. This bar is
  not met.
- Hold buffers 1,014 in grade 1 (release 1.3: 1,302) and 1,321 in grade 2 (1,344), by class in r37 and r38.
- Worst setup at sign-off +25.1 ps in grade 1 (release 1.3: +29.0) and +36.1 ps in grade 2 (+27.5); worst hold
  +8.7 and +10.4 ps (+7.9 and +9.9). Grade 1's loss of 3.9 ps is under the 5 ps that needs a trace.
- The cfg_clk pin window: grade 1 24.7 ps late and 47.2 ps early, grade 2 in r38, against 22/24 and 20/20 ps.
  The root round that puts cfg_clk back on core_clk's midrange moved it about 13 ps later than release 1.3's
  tree had it, which took grade 1's cfg to core setup at SS from 48.4 to 24.7 ps: inside the bar, and 0.3 ps
  under the 25 ps that repair aims at.
- The clock procedure on three placements of each grade: see the table below.

``make clock-placements`` on both grades, its reports made step by step and its table script run on them (the
tree stage's report fails on each placement, on the weight SRAMs' lead by the placement estimate):

Grade 1:

.. list-table::
   :header-rows: 1

   * - Placement
     - Change
     - Tree stage, SS / FF: insertion, skew (ps)
     - Routed, SS / FF: insertion, skew (ps)
     - Clock report, tree / routed
     - Clock network at TT, every gate open (mW)
   * - release
     - the release placement
     - 288.5, 27.5 / 169.7, 22.0
     - 294.3, 24.8 / 177.9, 18.3
     - FAIL / PASS
     - 5.252
   * - spares
     - ECO spare gates, four a site, fixed on a 20 um grid before global placement
     - 289.4, 29.6 / 170.2, 21.1
     - 293.9, 22.7 / 180.5, 21.7
     - FAIL / PASS
     - 5.155
   * - dense
     - target density 0.64 in place of 0.60, a derivative that packs the same netlist tighter
     - 289.1, 26.1 / 174.7, 28.2
     - 295.2, 23.8 / 181.0, 22.4
     - FAIL / PASS
     - 5.195

tree stage: insertion at SS 288.5 to 289.4 ps, spread 0.9 ps (bars: each at most 330, spread at most 20)

routed: insertion at SS 293.9 to 295.2 ps, spread 1.3 ps (bars: each at most 330, spread at most 20)

Grade 2:

.. list-table::
   :header-rows: 1

   * - Placement
     - Change
     - Tree stage, SS / FF: insertion, skew (ps)
     - Routed, SS / FF: insertion, skew (ps)
     - Clock report, tree / routed
     - Clock network at TT, every gate open (mW)
   * - release
     - the release placement
     - 288.8, 30.9 / 169.8, 19.9
     - 294.4, 23.7 / 178.1, 19.2
     - FAIL / PASS
     - 6.021
   * - spares
     - ECO spare gates, four a site, fixed on a 20 um grid before global placement
     - 296.6, 33.5 / 182.2, 34.1
     - 305.9, 35.1 / 192.9, 31.9
     - FAIL / PASS
     - 5.982
   * - dense
     - target density 0.64 in place of 0.60, a derivative that packs the same netlist tighter
     - 292.9, 33.8 / 174.1, 25.6
     - 294.3, 30.3 / 183.4, 25.3
     - FAIL / PASS
     - 6.063

tree stage: insertion at SS 288.8 to 296.6 ps, spread 7.8 ps (bars: each at most 330, spread at most 20)

routed: insertion at SS 294.3 to 305.9 ps, spread 11.6 ps (bars: each at most 330, spread at most 20)
