============================
Ponoka-DPM integration notes
============================

Ponoka-DPM is delivered as one hard block, ``ponoka_dpm``, placed once in each compute cluster.
The chip holds sixteen copies.
The block is 1.6 times as wide as tall, 244.296 x 153.630 um at the placement of run r02, and its outline is fixed at RTL freeze.
Its event inputs are on the west edge, the stretch request and the meter outputs on the east edge, AXI4-Lite on the north edge, and clocks, telemetry, resets and scan on the south edge.
These notes give what the chip must provide at the block's boundary.
The block's function and registers are given in Ponoka-DPM interface, and its design and budgets in Ponoka-DPM specification.

Clocks
======

core_clk comes from the chip clock generator to a pin at the centre of the south edge.
cfg_clk must come from the same source, divided by two, to the pin beside it.
Each rising edge of cfg_clk must coincide with a rising edge of core_clk at the two pins.
Which of the two core edges carries it is free, because the block times every crossing as one core cycle and no logic depends on the phase.
The block times its cfg and core crossings as single-cycle paths with no offset between the two pins.
An offset at the pins counts against the 8 ps hold uncertainty of those paths.
In chip timing, cfg_clk is therefore a generated clock of core_clk, divided by two, and the block's two clock pins are timed together.

The clock generator stretches core_clk on the block's request.
cfg_clk must be divided from the clock after stretching, so that a stretched core cycle stretches cfg_clk with it and the rising edges stay aligned.

tlm_clk comes from the regulator's telemetry receiver and needs no relationship with the other clocks.
scan_clk is used only while test_mode is 1.
Each clock must run while its domain's reset is asserted, because the resets are synchronous inside the block.

The block's core_clk insertion delay, at most 350 ps, is carried in its Liberty views, and the chip times paths to and from the block with it.

Pins and budgets
================

Inputs are taken as driven by BUFx2_ASAP7_75t_R and outputs as loaded with 5 fF.
Minimum delays are 0.
Budgets count from the mean clock arrival at the block's registers, except for stretch_req.

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 38

   * - Ports
     - Side
     - Budget
     - Note
   * - evt_vec
     - west
     - input 470 ps
     - the event collectors are one pipeline stage away
   * - stretch_req
     - east
     - output 330 ps, from the core_clk pin
     - see below
   * - pwr_sample, pwr_valid, energy_data, energy_valid
     - east
     - output 425 ps
     - 
   * - s_axi_*
     - north
     - 850 ps in and out, on cfg_clk
     - 
   * - tlm_data, tlm_valid
     - south
     - input 2.0 ns, on tlm_clk
     - 
   * - core_clk, cfg_clk, tlm_clk, scan_clk
     - south, centre
     - 
     - core_clk at the centre, cfg_clk beside it
   * - core_rst_n, cfg_rst_n, tlm_rst_n
     - south
     - asynchronous
     - 
   * - test_mode, scan_en
     - south
     - static in each mode
     - 
   * - scan_in, scan_out
     - south
     - 4 ns in and out, in shift only
     - 40% of the scan_clk period

The block uses M1 to M7 for signals and carries its supply pins on M8.
The chip routes over it only on M9, and on M8 clear of the supply pins.

stretch_req
-----------

The clock generator abuts the east edge and samples stretch_req with the clock at its source, so the block's budget for this output counts from the edge at its core_clk pin and includes its insertion delay.
The chip's share is the 330 ps of output delay.
It must cover the generator's setup time, the wire from the stretch_req pins into the generator, and the delay of the clock from the generator's source to the block's core_clk pin, which is lost from the cycle.
The block must be placed with its east edge against the generator, as this budget assumes.

Resets
======

Each reset is active low and asynchronous at its pin.
The block synchronizes each one in its domain, and the chip's reset controller needs no relationship with the clocks.
A reset must be held for at least four cycles of its clock, which is 3.8 ns for core_rst_n, 7.5 ns for cfg_rst_n and 20 ns for tlm_rst_n.
A shorter pulse may or may not reset the domain and must not be produced.

At power-up, the clocks are started and all three resets are held low for at least 20 ns.
They can then be released in any order, and each domain can later be reset alone at any time.
The outcome of each reset alone is given in Ponoka-DPM interface (Resets of one domain).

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

The block has eight scan chains of balanced length, from scan_in[7:0] to scan_out[7:0], sized in Ponoka-DPM specification (Scan).
The final netlist gives the exact chains.
In shift mode test_mode and scan_en are both 1 and scan_clk runs at 100 MHz.
A clock mux at each functional root then clocks the whole block from scan_clk, and the functional clocks may keep running.
In functional mode test_mode and scan_en must both be 0, and scan_out then reads 0.
scan_en and test_mode are static within a mode, and the block buffers scan_en internally.
The chip can run the sixteen copies' chains in parallel or in series.
The kit's scan flop has only an inverted output, so the test patterns must take each chain's polarity from the final netlist.

Power
=====

The block's VDD and VSS pins are straps on M8, and the chip connects its M9 grid to them.
The specification's static IR drop limit of 3% per rail (21 mV at the nominal 0.7 V) is met by the block alone, fed at points that model the chip's M9 connection.
The chip's drop from its bumps to those points adds to the block's, so the chip's drop limit is shared between the two levels.
The chip must hold its grid within its total limit less the block's 3%, and connect its M9 at the block's feed points or at a finer pitch.
The block's analysis assumes 3 mW for each weight SRAM and 1 mW for the leakage SRAM.
The power estimate is given in Ponoka-DPM specification (Budgets), and the chip carries sixteen times that.

Macros
======

Each block contains nine SRAM macros, eight fakeram7_64x256 and one fakeram7_256x32, which makes 144 on the chip.
They are placed, powered and clocked inside the block, and the chip sees only the block.
Their views are typical-only, and figures that rest on them are estimates.

Hand-off views
==============

The Makefile builds these views from the routed block.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - routed block merged with the kit's cells and the SRAM layouts
   * - LEF
     - abstract with pins, obstructions on M1 to M7 and supply pins on M8
   * - Liberty
     - timing views for the func and shift modes at the slow and fast corners, each corner written in a separate session from constraints without input driving cells
   * - netlist
     - final Verilog netlist with scan chains
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - constraints of the func and shift modes
   * - clock report
     - trunk arrival at each regional gate, insertion delay, skew and the share of gated core flops, from the routed database
