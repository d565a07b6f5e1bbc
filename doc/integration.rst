============================
Ponoka-DPM integration notes
============================

Ponoka-DPM is delivered as one hard block, ``ponoka_dpm``, placed once in each compute cluster.
The chip holds sixteen copies.
These notes give what the chip must provide at the block's boundary and what it gets from the block.
The block comes in two speed grades on the same RTL, outline and pins: grade 1 with core_clk at 1.0625 GHz and grade 2 at 1.1875 GHz (see Speed grades).
The figures come from release 1.4's release runs, r39 for grade 1 and r40 for grade 2 (commit f8864f3), unless another run is named; they rebuilt the routed blocks of the record runs r37 and r38 byte for byte.
The block's function and registers are given in Ponoka-DPM interface, and its design and budgets in Ponoka-DPM specification.

Outline and pins
================

The die is 244.242 x 153.900 um (37,589 um2), 1.6 times as wide as tall, with the core 1.08 um inside each edge.
The outline is fixed at RTL freeze.
The block uses M1 to M7 for signals and carries its supply pins on M8.
The chip routes over it only on M9, since the LEF abstract obstructs M1 to M8 over the whole block.

Signal pins are 24 nm wide, on M4 on the west and east edges and on M5 on the north and south edges.
Positions are the pin centres in um from the die's lower-left corner, as the LEF abstract gives them.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Pins
     - Side
     - Layer
     - Position (um)
   * - evt_vec[255:0]
     - west
     - M4
     - y = 0.300 to 153.612, spread along the whole edge
   * - pwr_sample[15:0], pwr_valid
     - east
     - M4
     - y = 56.172 to 65.388
   * - stretch_req[1:0]
     - east
     - M4
     - y = 66.348 and 66.444
   * - energy_data[31:0], energy_valid
     - east
     - M4
     - y = 93.900 to 101.772
   * - s_axi_* (156 pins)
     - north
     - M5
     - x = 113.964 to 130.284
   * - core_clk
     - south
     - M5
     - x = 122.124, the centre of the edge
   * - cfg_clk
     - south
     - M5
     - x = 123.084
   * - scan_clk, test_mode
     - south
     - M5
     - x = 126.828, 126.732
   * - tlm_clk, tlm_valid, tlm_data[15:0], tlm_rst_n
     - south
     - M5
     - x = 127.596 to 130.092
   * - core_rst_n, cfg_rst_n, scan_en
     - south
     - M5
     - x = 128.364, 130.284, 130.188
   * - scan_in[7:0], scan_out[7:0]
     - south
     - M5
     - x = 113.964 to 114.636 and 122.796 to 123.564
   * - VDD, VSS
     - 
     - M8
     - seven straps each, 1.6 um wide and 242.082 um long, at y = 7.68 + 21.6k (VDD) and 5.08 + 21.6k (VSS)

The budgets below are the specification's.
Inputs are taken as driven by BUFx2_ASAP7_75t_R and outputs as loaded with 5 fF.
Minimum delays are 0.
Budgets count from the mean clock arrival at the block's registers, except for stretch_req.
The hand-off SDC gives each of them as a number (see Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Ports
     - Budget
     - Note
   * - evt_vec
     - input 470 ps
     - the event collectors are one pipeline stage away
   * - stretch_req
     - output 330 ps, from the core_clk pin
     - see below
   * - pwr_sample, pwr_valid, energy_data, energy_valid
     - output 425 ps
     - 
   * - s_axi_*
     - 850 ps in and out, on cfg_clk
     - 
   * - tlm_data, tlm_valid
     - input 2.0 ns, on tlm_clk
     - 
   * - core_rst_n, cfg_rst_n, tlm_rst_n
     - asynchronous
     - 
   * - test_mode, scan_en
     - static in each mode
     - 
   * - scan_in, scan_out
     - 4 ns in and out, in shift only
     - 40% of the scan_clk period

stretch_req
-----------

The clock generator abuts the east edge and samples stretch_req with the clock at its source, so the block's budget for this output counts from the edge at its core_clk pin and includes its insertion delay.
The chip's share is the 330 ps of output delay.
It must cover the generator's setup time, the wire from the stretch_req pins into the generator, and the delay of the clock from the generator's source to the block's core_clk pin, which is lost from the cycle.
The block must be placed with its east edge against the generator, as this budget assumes.

Clocks
======

core_clk comes from the chip clock generator to the pin at the centre of the south edge.
cfg_clk must come from the same source, divided by two, to the pin beside it, with each of its rising edges on a rising edge of core_clk.
Which of the two core edges carries it is free, because the block times every crossing as one core cycle and no logic depends on the phase.
cfg_clk must be divided from the clock after stretching, so that a stretched core cycle stretches cfg_clk with it and the rising edges stay aligned.
In chip timing, cfg_clk is a generated clock of core_clk, divided by two, and the block's two clock pins are timed together.

The block times its cfg and core crossings with no offset between the two pins.
The table gives the crossing paths' worst slack on grade 1's routed block (run r39), with the 5% derates and the 8 ps hold uncertainty already counted, from the flow's own extraction.
A cfg_clk edge that reaches its pin later than the core_clk edge by d adds d to the core-to-cfg setup slack and to the cfg-to-core hold slack, and takes it from the other two.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing path
     - SS (ps)
     - FF (ps)
   * - core_clk to cfg_clk, setup
     - +83.9
     - +311.9
   * - core_clk to cfg_clk, hold
     - +106.4
     - +47.8
   * - cfg_clk to core_clk, setup
     - +24.7
     - +446.7
   * - cfg_clk to core_clk, hold
     - +92.6
     - +47.2

As built, grade 1's cfg_clk pin may therefore lag core_clk by up to 24.7 ps and lead it by up to 47.2 ps.
The late side is the narrower one: release 1.4's clock procedure puts the cfg_clk flops on core_clk's midrange at the crossings, about 13 ps later than release 1.3's tree had them (release 1.3: 48.4 ps late).
The chip must hold the offset between the two pins within 22 ps late and 24 ps early for cfg_clk, at both corners, including its own skew and variation between the two nets.
This window is what every layout of the grade keeps: the layout's repair keeps 25 ps of setup and hold on the crossings, and ``make crossing-margins``, a step of the sign-off, fails a layout whose setup margins at SS or hold margins at FF fall below it.
The window of release 1.2 was 22 ps late and 24 ps early as built, and it has not narrowed.

tlm_clk comes from the regulator's telemetry receiver and needs no relationship with the other clocks.
scan_clk is used only while test_mode is 1.
Each clock must run while its domain's reset is asserted, because the resets are synchronous inside the block.

Insertion delay
---------------

The block's core_clk insertion delay is carried in its Liberty views, and the chip balances the sixteen copies' core_clk pins with it.
The clock report of run r39 gives, from the core_clk pin to the clock pins of the core_clk flops:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - core_clk
     - SS (ps)
     - FF (ps)
   * - earliest flop
     - 269.5
     - 159.7
   * - latest flop
     - 294.3
     - 177.9
   * - skew
     - 24.8
     - 18.3

The arrivals are nominal, without the 5% derate.
The Liberty views place the block's port timing against the same arrivals, so the chip's own paths to and from the block need no further allowance for them.

Resets
======

Each reset is active low and asynchronous at its pin.
The block synchronizes each one in its domain, and the chip's reset controller needs no relationship with the clocks.
A reset must be held for at least four cycles of its clock, which is 3.8 ns for core_rst_n, 7.5 ns for cfg_rst_n and 20 ns for tlm_rst_n.
A shorter pulse may or may not reset the domain and must not be produced.

At power-up, the clocks are started and all three resets are held low for at least 20 ns.
They can then be released in any order, and each domain can later be reset alone at any time.
The outcome of each reset alone is given in Ponoka-DPM interface (Resets of one domain).
A cfg reset takes effect in the core at the third or fourth cfg_clk edge after cfg_rst_n falls, when the cfg registers take their reset values; until then the meter runs on its old settings, and an interval that ends in that time is reported (Ponoka-DPM interface, Where requests meet, items 20 to 24).

cfg_rst_n also resets the AXI4-Lite slave, and a transfer outstanding at that reset gets no response.
As AXI requires, the chip resets the master side of the port, or its interconnect port, together with cfg_rst_n.

Telemetry
=========

The regulator's receiver drives tlm_valid for one tlm_clk cycle per sample, with tlm_data in the same cycle.
It must keep to the spacing rule of Ponoka-DPM interface (Telemetry), which limits the rate to 50 million samples per second at 200 MHz.
Samples that come closer are dropped and counted, not stored.
For the refit to run, samples must also come at least once every 65,534 core cycles (about 62 us), because a longer window is discarded.
A refit update takes 15 core cycles, so at the minimum spacing every clean window updates and a full refit sweep takes 256 / REFIT_LANES windows.
The telemetry value is compared with the power sample directly, so it must be a power reading that software can bring to the units of P with the group scales.

Scan
====

The block has eight scan chains, from scan_in[k] to scan_out[k], stitched by location in the layout.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Scan flops
     - Lockup latches
     - Inversions from scan_in to scan_out
   * - 0
     - 948
     - 0
     - non-inverting
   * - 1
     - 947
     - 0
     - inverting
   * - 2
     - 948
     - 1
     - non-inverting
   * - 3
     - 947
     - 1
     - inverting
   * - 4
     - 947
     - 2
     - inverting
   * - 5
     - 948
     - 2
     - non-inverting
   * - 6
     - 947
     - 1
     - inverting
   * - 7
     - 947
     - 1
     - inverting

The final netlist of the hand-off gives the exact order.
In shift mode test_mode and scan_en are both 1 and scan_clk runs at 100 MHz.
A clock mux at each functional root then clocks the whole block from scan_clk, and the functional clocks may keep running.
In functional mode test_mode and scan_en must both be 0, and scan_out then reads 0.
scan_en and test_mode are static within a mode, and the block buffers scan_en internally.
The chip can run the sixteen copies' chains in parallel or in series.
The kit's scan flop has only an inverted output, so the test patterns take each chain's polarity from the table above or the netlist.

Power
=====

The block's VDD and VSS pins are the M8 straps in the pin table, and the chip connects its M9 grid to them.
The block's static IR-drop analysis feeds each rail at the points where the chip's bumps reach it: a 50 um grid per rail over the die, VDD's sites at (12.5 + 50i, 12.5 + 50j) um from the die's lower-left corner and VSS's staggered by 25 um in x and y, each site taken to the nearest point of its rail's nearest M8 strap.
That gives 15 feed points per rail, and they stand for the chip's M9 connection.
The specification's limit of 3% per rail (21 mV at the nominal 0.7 V) is the block's share of the static drop, and it adds to the drop of the chip's grid from its bumps to these points.
The chip must hold its own grid within its total limit less the block's 3%, and connect its M9 at these points or more densely.
At other alignments of a 50 um bump grid the block's drop moves, up to an estimated 2.53% on VDD when the east edge lies 44 um from the last column (run r16).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Worst static drop
     - Where
   * - VDD
     - 1.80% (12.6 mV)
     - east strip, at a clock tap of rg_back (235.9, 59.1 um)
   * - VSS
     - 1.80% (12.6 mV)
     - core_clk root buffer in the south gap (122.4, 1.1 um)

The analysis assumes 3 mW for each weight SRAM and 1 mW for the leakage SRAM, as the specification does.
On the testbench's sustained workload at TT the block draws 43.8 mW, 29.5 mW of it in the SRAMs at the assumed powers (an estimate, because the SRAM views are typical-only), and the chip carries sixteen times that.

Macros
======

Each block contains nine SRAM macros, eight fakeram7_64x256 and one fakeram7_256x32, which makes 144 on the chip.
They are placed, powered and clocked inside the block, and the chip sees only the block.
Their views are typical-only, and every figure that rests on them is an estimate: the macros' timing at SS and FF (the flow derates their typical delays by 10%), the SRAM share of power, and the timing views' arcs that pass through a macro.

Speed grades
============

A chip takes the hand-off of one grade for all sixteen copies: ``make handoff`` builds grade 1's into ``build/flow/handoff/`` and ``make GRADE=2 handoff`` grade 2's into ``build/flow_g2/handoff/``.
Each MANIFEST names its commit, and each grade's stand-alone SDC carry its periods; the two grades' views must not be mixed within one chip.
Both grades have the same outline, pin positions, supply straps, scan chains, modes and functions, and the same port budgets, since the neighbours' delays do not scale with the block's clock.
Grade 2 is built from the same RTL; its layout differs, so its netlist, GDS and views are its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Grade 1 (r39)
     - Grade 2 (r40)
   * - core_clk / cfg_clk period
     - 941.2 / 1,882.4 ps
     - 842.1 / 1,684.2 ps
   * - core_clk insertion delay, SS (earliest to latest flop)
     - 269.5 to 294.3 ps
     - 270.7 to 294.4 ps
   * - core_clk insertion delay, FF
     - 159.7 to 177.9 ps
     - 158.9 to 178.1 ps
   * - cfg_clk pin offset the chip must hold (cfg_clk late / early)
     - 22 / 24 ps
     - 20 / 20 ps
   * - cfg_clk pin offset as built (cfg_clk late / early)
     - 24.7 / 47.2 ps
     - 47.3 / 46.8 ps
   * - Power on the sustained workload, TT (SRAMs at the assumed powers)
     - 43.8 mW
     - 49.9 mW
   * - SRAM powers assumed in the IR analysis
     - 3 and 1 mW
     - 3.36 and 1.12 mW
   * - Static IR drop at the feed points, VDD / VSS
     - 1.80% / 1.80%
     - 2.02% / 2.09%
   * - Shortest reset pulse (four cycles of its clock), core / cfg
     - 3.8 / 7.5 ns
     - 3.4 / 6.7 ns
   * - Threshold flavours of the standard cells
     - LVT 19.1%, RVT 80.9%
     - LVT 35.9%, RVT 56.1%, SLVT 8.1% (combinational cells only)

Grade 2's crossing margins, from ``make GRADE=2 crossing-margins`` on the routed block (flow extraction, r40):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing path
     - SS (ps)
     - FF (ps)
   * - core_clk to cfg_clk, setup
     - +181.5
     - +283.9
   * - core_clk to cfg_clk, hold
     - +109.7
     - +47.3
   * - cfg_clk to core_clk, setup
     - +61.3
     - +388.2
   * - cfg_clk to core_clk, hold
     - +90.7
     - +46.8

As built, grade 2's cfg_clk pin may lag core_clk by up to 47.3 ps and lead it by up to 46.8 ps.
A grade-2 chip must hold it within 20 ps each way, at both corners, with its own skew and variation included; every layout of the grade keeps that window, which ``make GRADE=2 crossing-margins`` bars.
Release 1.2's grade 2 was built with 29 ps late and 25 ps early.
stretch_req keeps the same 330 ps budget in both grades, and grade 2 meets it by +35.7 ps at SS from the core_clk pin (flow extraction, r40; release 1.2's grade 2 met it by +21.6 ps by sign-off).
The reset pulses of grade 2 are shorter because they count cycles of its faster clocks; the chip's power-up sequence of 20 ns serves both grades.

Both grades are signed off by the sign-off command and by every one of the project's own steps (release 1.4, runs r39 and r40).

Hand-off views
==============

``make handoff`` builds the views from the routed block of the checkout into ``build/flow/handoff/`` (grade 1), ``make GRADE=2 handoff`` into ``build/flow_g2/handoff/`` (grade 2), and ``make signoff`` builds them too.
No view is committed.
The folder's MANIFEST lists each file with the commit and the make target that made it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - ``ponoka_dpm.gds``, the routed block merged with the kit's cells and the SRAM layouts
   * - LEF
     - ``ponoka_dpm.lef``, abstract with the signal pins, M1 to M8 obstructed over the block, and the VDD and VSS straps on M8
   * - Liberty
     - ``ponoka_dpm_{func,shift}_{ss,tt,ff}.lib``, timing models of each mode at each corner, each written in a session with only that corner loaded and from constraints without input driving cells; their delays are nominal, so the chip applies its derates to the block
   * - netlist
     - ``ponoka_dpm.v``, the final netlist with the scan chains, and ``ponoka_dpm.pg.v`` with the supply connections and every physical cell, for a chip-level LVS that flattens the block
   * - SPEF
     - ``ponoka_dpm.{ss,tt,ff}.spef``, extracted from the routed block at the three corners of sign-off; the kit has one set of extraction rules, so the three files are equal
   * - SDC
     - ``ponoka_dpm_{func,shift}_{ss,tt,ff}.sdc``, written by the timer from the routed block, with every port budget resolved to a delay from the clock port's edge and no reference to the build machine; each is read back with the netlist and must give the same port slacks
   * - DEF
     - ``ponoka_dpm.def``, the routed block
   * - IR drop
     - ``ponoka_dpm.ir.rpt``, the static drop of each rail from the sign-off run of this layout, with the feed points
   * - clock report
     - ``clock.rpt``, from the routed block at SS and FF (see the specification's clock targets)
   * - manifest
     - ``MANIFEST``, each file with its size, SHA-256, the make target that made it and the commit
