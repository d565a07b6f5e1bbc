=====================================================================
r31: one planned clock-tree procedure for both grades, six placements
=====================================================================

Release 1.2 built the two grades' core_clk trees by two procedures: grade 1 kept the tree builder's topology
(313.5 ps of insertion at SS, r29) and grade 2 centred the builder's branching buffers on their branches
(346.5 ps against the 350 ps cap, r30), after the builder's topology had given 360.1 ps on the frozen outline.
This run replaces both by one procedure in which the flow plans the distribution from the floorplan and the
tree builder only clusters the flops below each tap (Ponoka-DPM specification, Clock-tree procedure). The RTL,
outline, pins and floorplan are those of release 1.2 (RTL of commit f471abc).

Procedure
=========

- Trunk and gates as built. Below each regional gate (and below ``core_clk_free``) a BUFx24 beside the gate,
  one BUFx16f per floorplan column on the middle band's spine, and one tap (BUFx12f) per column and band
  that holds at least 8 of the region's flops, cut into taps of at most 64 flops. About 122 taps a grade.
- The tree builder clusters the flops below each tap (at most 32 a cluster, 50 um across).
- Balancing to a planned 300 ps at SS (derated, about 286 ps nominal) by delay cells in front of the taps,
  then a trim of tap drive and nearest delay cell.
- A routed trim stage between routing and the ECO round (``flow/clock_trim.tcl``) repeats the balancing on
  extracted wires, to 310 ps derated: coarse, coarse, fine, coarse and fine rounds, each routing again only
  the nets that changed.
- SRAM clocks from their region's gate through one buffer beside it, a buffer at the hub for each SRAM and a
  tap beside its pin. The leakage SRAM hangs on rg_back's gate in the same way.
- Repair keeps 25 ps of setup and 25 ps of hold on the cfg_clk and core_clk crossings in both grades.

How it got there
================

Each step was judged at the tree stage and on the routed clock report of grade 1 (and grade 2 where named);
the figures are derated SS arrivals of the flops as the flow's own timer gives them, about 14 ps above the
clock report's nominal ones.

.. list-table::
   :header-rows: 1

   * - Step
     - Tree stage (derated, SS)
     - Routed (derated, SS)
     - What it showed
   * - a tap per tile whatever its size, delay cells after the tap
     - 292.9 to 402.6 ps
     - -
     - a delay cell after the tap drives the whole leaf tree and overshoots
   * - delay cells in front of the tap, tiles cut at 160 flops
     - 294.6 to 308.7 ps, skew 14.1
     - 304.3 to 331.8 ps, skew 27.5
     - the tree stage reads the distribution's long nets 15 to 28 ps short on the west columns
   * - clock layers M6 to M7 for the distribution
     - 296.6 to 310.3 ps
     - 316.8 to 345.4 ps
     - worse: vias and detours to M6 and M7 cost more than their lower resistance saves
   * - tiles cut at 64 flops
     - 292.7 to 305.6 ps
     - 302.1 to 324.6 ps
     - one leaf level less below the big taps
   * - balancing on global-route parasitics
     - 293.9 to 326.9 ps
     - 274.9 to 322.9 ps (grade 2: 280.9 to 309.4)
     - the global routes differ from the detailed routes as much as the placement estimate does; dropped
   * - routed trim stage
     - 296.2 to 307.2 ps
     - 306.4 to 318.4 ps, skew 12.0 (grade 2: 302.5 to 317.7, skew 15.2)
     - kept

The weight SRAMs were hung on the distribution's column nets in three forms (a tap per pair of SRAMs, a tap
per SRAM, the column buffer upsized); after routing they led their region by 0 to 35 ps against the planned
50, because their clock pins sit at the die's edge, 75 um from the spine, and the hauls loaded the columns that
serve the flops. Hung from the gate through a buffer beside it, as release 1.2 did, they lead by 27 to 43 ps
at SS (see below); the plan's 50 ps is not reached.

Plan against measure
====================

Routed clock reports of the release placements (r32 for grade 1 and r33 for grade 2), nominal arrivals in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Budget SS / FF
     - Grade 1 SS
     - Grade 1 FF
     - Grade 2 SS
     - Grade 2 FF
   * - gate clock inputs
     - 97 / 60
     - 92.6 to 92.8
     - 55.0 to 55.2
     - 90.6 to 90.8
     - 53.7 to 53.9
   * - gate outputs
     - 185 / 105
     - 117.9 to 138.7
     - 70.1 to 78.8
     - 115.6 to 135.5
     - 68.6 to 77.0
   * - clock_dist outputs
     - 185 / 105
     - 143.9 to 175.3
     - 85.8 to 98.6
     - 142.1 to 173.3
     - 84.3 to 97.2
   * - clock_tap outputs
     - 305 / 190
     - 263.9 to 298.5
     - 151.0 to 181.8
     - 236.8 to 299.1
     - 142.5 to 180.6
   * - flop clock pins
     - 320 / 200
     - 292.9 to 304.4
     - 167.5 to 186.0
     - 289.2 to 303.6
     - 167.1 to 183.6

The plan's first sketch (92 ps to the gate inputs, 137 ps after the gate and its buffer, 227 ps at the taps,
307 ps at the far corners) is met at the gate inputs only. The gate's output is the lower end of the second
row (the ungated branch's buffer, 117.9 ps) up to 138.7 ps for rg_back's gate, whose SRAM root is its second
load; the BUFx24 after it then takes 26 to 38 ps more with the whole spine on it. The taps' outputs spread
over 35 to 62 ps, since they carry the balancing, and the leaf level adds 5 to 40 ps below a tap. The
budgets of the specification are those of the procedure as built; the far-corner figure of the sketch is
not a budget any more.

Three placements of each grade
==============================

``make clock-placements`` (and ``make GRADE=2 clock-placements``) builds the release placement and two
others, each made by one change of the kind that an ECO or a derivative brings, stated before its result was
seen: spare gates of an ECO (four a site, NAND2, NOR2, INV and BUF, fixed on a 20 um grid before global
placement, 148 cells) and a derivative's denser packing (global placement's target density 0.64 in place of
0.60; 0.68 was tried first and left 3 gcells over capacity in global routing). Insertion and skew of core_clk
from the clock reports, nominal arrivals in ps:

Grade 1 (``build/flow/clock_placements.rst``)::

   .. list-table::
      :header-rows: 1

      * - Placement
        - Change
        - Tree stage, SS / FF: insertion, skew (ps)
        - Routed, SS / FF: insertion, skew (ps)
        - Clock report, tree / routed
      * - release
        - the release placement
        - 305.3, 14.3 / 180.2, 16.5
        - 304.4, 11.4 / 186.0, 18.6
        - FAIL / PASS
      * - spares
        - ECO spare gates, four a site, fixed on a 20 um grid before global placement
        - 303.8, 13.3 / 183.5, 20.4
        - 301.1, 9.5 / 185.8, 19.0
        - FAIL / PASS
      * - dense
        - target density 0.64 in place of 0.60, a derivative that packs the same netlist tighter
        - 305.7, 14.9 / 179.8, 15.9
        - 304.3, 15.3 / 187.1, 20.4
        - FAIL / PASS

   tree stage: insertion at SS 303.8 to 305.7 ps, spread 1.9 ps (bars: each at most 330, spread at most 20)

   routed: insertion at SS 301.1 to 304.4 ps, spread 3.3 ps (bars: each at most 330, spread at most 20)

Grade 2 (``build/flow_g2/clock_placements.rst``)::

   .. list-table::
      :header-rows: 1

      * - Placement
        - Change
        - Tree stage, SS / FF: insertion, skew (ps)
        - Routed, SS / FF: insertion, skew (ps)
        - Clock report, tree / routed
      * - release
        - the release placement
        - 304.0, 12.2 / 179.6, 15.7
        - 303.6, 14.4 / 183.6, 16.5
        - FAIL / PASS
      * - spares
        - ECO spare gates, four a site, fixed on a 20 um grid before global placement
        - 304.5, 16.8 / 181.2, 16.4
        - 312.0, 21.2 / 188.2, 19.7
        - FAIL / PASS
      * - dense
        - target density 0.64 in place of 0.60, a derivative that packs the same netlist tighter
        - 303.2, 13.3 / 182.9, 18.8
        - 306.7, 16.3 / 186.9, 19.2
        - FAIL / PASS

   tree stage: insertion at SS 303.2 to 304.5 ps, spread 1.3 ps (bars: each at most 330, spread at most 20)

   routed: insertion at SS 303.6 to 312.0 ps, spread 8.4 ps (bars: each at most 330, spread at most 20)

Both tables end ``clock placements: PASS``: every routed tree within 330 ps at SS (at most 304.4 ps in grade 1
and 312.0 ps in grade 2), with a spread of 3.3 and 8.4 ps. ``make clock-placements-case`` refused each with
its spread bar set 1 ps below the spread (2.3 and 7.4 ps).

The tree-stage reports fail on the weight SRAMs' lead at FF, where the placement estimate puts some of them
2.4 to 9.2 ps behind their region, and in grade 2's spares placement also on the gate inputs (97.5 to 97.7 ps
against the routed budget of 97 ps). The routed reports, which the release judges, pass at both corners.

Crossing margins on the six trees
=================================

``make crossing-margins`` (with ``PLACEMENT=`` for the variants), flow extraction, ps; the window is the
smaller of each pair over both corners:

.. list-table::
   :header-rows: 1

   * - Tree
     - SS setup, cfg to core / core to cfg
     - FF hold, core to cfg / cfg to core
     - Window late / early
     - Bars
   * - grade 1, release
     - 48.4 / 57.1
     - 50.3 / 47.2
     - 48.4 / 47.2
     - 22 / 24, PASS
   * - grade 1, spares
     - 76.3 / 59.5
     - 48.4 / 47.4
     - 48.4 / 47.4
     - 22 / 24, PASS
   * - grade 1, dense
     - 65.6 / 72.9
     - 47.7 / 46.5
     - 47.7 / 46.5
     - 22 / 24, PASS
   * - grade 2, release
     - 49.4 / 121.1
     - 48.7 / 46.6
     - 48.7 / 46.6
     - 20 / 20, PASS
   * - grade 2, spares
     - 47.7 / 72.4
     - 48.4 / 48.3
     - 47.7 / 48.3
     - 20 / 20, PASS
   * - grade 2, dense
     - 65.3 / 74.3
     - 46.0 / 47.1
     - 46.0 / 47.1
     - 20 / 20, PASS

On every tree the window is set by hold at FF or by cfg to core setup at SS, and repair's 25 ps margins keep
it 21 ps or more above the grade's bars.

What was not done
=================

- The weight SRAMs' lead stays short of the plan (27 to 43 ps at SS); their write data keep hold with the
  buffers that repair adds (hold classes below).
- The gate and the BUFx24 after it take 75 to 83 ps at SS against the plan's 45, because that buffer drives
  the whole spine; the level budgets in the specification are those of the procedure as built.
- The tree stage's clock report is not a step of the sign-off, since its SRAM leads rest on the placement
  estimate.
