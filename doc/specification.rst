========================
Ponoka-DPM specification
========================

Ponoka-DPM is the digital power meter and di/dt droop predictor of one compute cluster of the accelerator.
The chip carries sixteen copies, one per cluster.
In each core cycle the block takes a 256-bit vector of activity events, weights each event by its energy cost at the current operating point, and sums the result into a 16-bit power sample.
A droop predictor compares a short and a long window of these samples and asks the clock generator to stretch the clock when power rises fast.
An energy unit adds leakage from a table indexed by operating point and temperature band, reports the energy of each interval and keeps an exponentially averaged energy budget.
A least-mean-squares refit compares the model with the regulator's telemetry and corrects one group of weights in each telemetry window.

The model is that of the digital power meter in "Power management architecture of the 2nd generation Intel Core microarchitecture, formerly codenamed Sandy Bridge" (E. Rotem, A. Naveh, D. Rajwan, A. Ananthakrishnan and E. Weissmann, Hot Chips, August 2011).
Its slide on power metering gives the structure, in which active energy comes from activity events that each carry an energy cost, and static power is looked up as a function of voltage and temperature.
Its slides on thermal capacitance give the energy budget as a rolling exponential average.
Its slide on package thermal management names temperature as an input to the meter's leakage calculation, which here arrives from software as a temperature band.
We weight the events each cycle instead of accumulating them in counters, because the droop predictor needs a sample per cycle.
We also average the interval energy itself rather than the headroom below a power limit, and leave the comparison with a limit to software (see `Energy and budget`_).

The block is one flat level, ``ponoka_dpm``, in ASAP7 at 1.0625 GHz, with nine SRAM macros and 51,442 placed cells at 16 refit lanes (run r02).
A partition boundary would only cost margin on paths that cross the block anyway.
The ports, the register map and the outcome wherever requests meet are given in Ponoka-DPM interface, and the chip-level requirements in Ponoka-DPM integration notes.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 40 12

   * - Unit
     - Modules
     - Region
     - Contents
     - Cells (plan estimate)
   * - Event capture
     - ``dpm_capture``
     - rg_front
     - 256 flops along the west edge
     - 0.5k
   * - Weight store
     - ``dpm_weight_store``, ``dpm_weight_slice`` x8, ``dpm_sram_weight`` x8
     - rg_weight
     - eight weight SRAMs, the 2,048-bit active register as eight 256-bit slices, controller, write and read buses, 256-bit staging row
     - 7k
   * - Sum tree
     - ``dpm_sum_group`` x8, ``dpm_combine``
     - rg_front
     - per group the AND of event and weight, carry-save reduction of 32 rows, group sum and group scale, then the 8-way sum and the P register
     - 9.5k
   * - Droop predictor
     - ``dpm_droop``
     - rg_back
     - 32-entry delay line of samples, window sums, threshold compare, quantizer
     - 1.5k
   * - Energy
     - ``dpm_energy``, ``dpm_sram_leak``
     - rg_back
     - leakage SRAM and lookup, interval accumulator, budget average
     - 0.8k
   * - Refit
     - ``dpm_refit``, ``dpm_refit_lane`` x G
     - rg_refit
     - window control, G activity counters, divider, error term, G update lanes, write-back
     - 20k at G = 32, 10k at G = 16
   * - Telemetry receiver
     - ``dpm_tlm_rx``
     - tlm_clk and ungated core
     - capture register, toggle handshake with acknowledge, drop counting
     - 0.2k
   * - Control
     - ``dpm_axi_regs``
     - cfg_clk
     - AXI4-Lite slave, configuration registers, the 64-entry threshold table, the eight group scales, core access requests
     - 2.7k
   * - Clock and reset control
     - ``dpm_clock_ctrl``, ``dpm_clock_gate``, ``dpm_clock_mux``, ``dpm_sync``
     - ungated core
     - enable registers, regional gates, scan clock muxes, reset synchronizers, valid tags
     - 0.1k

The plan put the sum at about 42,000 cells after synthesis and about 47,000 once scan, clock trees, hold buffers and repair are in.
Synthesis gave 57,443 cells at 32 lanes (run r01) and 47,297 at 16 lanes (run r02).
A placed cell is counted as the sign-off's placed_cells counts it, with well taps, end caps and fill reported apart.
SRAMs, clock gates, clock muxes and synchronizers stand behind the wrappers ``dpm_sram_weight``, ``dpm_sram_leak``, ``dpm_clock_gate``, ``dpm_clock_mux`` and ``dpm_sync``, which are the only modules that instantiate kit cells.

Sizing the refit
----------------

The number of refit lanes G (parameter ``REFIT_LANES``, 16, 32 or 64) moves the area most.
A lane is a 16-bit activity counter, a pipelined 12 x 12 multiply and a clamped 8-bit add, about 600 cells in the plan.
A full sweep over the 256 weights takes 256 / G telemetry windows (16, 8 or 4).

G is set after the first placement to the value whose placed cell count lands nearest 47,000.
Going from 32 to 64 lanes adds about 19,200 cells and going to 16 removes about 9,600 (plan estimates).
So, with a count C at G = 32, G stays at 32 for C between about 37,400 and 51,800, becomes 64 below that range and 16 above it.

The first placement at 32 lanes held 64,317 placed cells (run r01), well above that range, so ``REFIT_LANES`` is 16.
At 16 lanes the placement held 51,442 (run r02), the nearest of the three sizes to 47,000, and a full sweep takes 16 windows.
The count stays 9% above the plan, because each of the 2,048 active-register bits needs a load multiplexer and most registers need an inverter behind the kit's inverted-output scan flop (run r02).

Pipeline
========

The datapath runs on core_clk with one stage per edge.
An event vector sampled at edge 0 gives its power sample at edge 5 and its stretch request at edge 7.

.. list-table::
   :header-rows: 1
   :widths: 8 50 18 24

   * - Edge
     - Stage
     - Module
     - Place
   * - 0
     - capture register samples evt_vec
     - ``dpm_capture``
     - west strip
   * - 1
     - AND of event and weight, first carry-save levels
     - ``dpm_sum_group``
     - channels
   * - 2
     - carry-save to two rows, 13-bit adder, group sum S_g
     - ``dpm_sum_group``
     - channels
   * - 3
     - group scale, product kept as two carry-save rows
     - ``dpm_sum_group``
     - channels
   * - 4
     - 16 rows of the eight groups reduced to two
     - ``dpm_combine``
     - hub
   * - 5
     - 24-bit adder, shift by 8, P register (pwr_sample) and pwr_valid
     - ``dpm_combine``
     - hub
   * - 6
     - delay line shift, sum of the newest 4 and of the newest 32 samples
     - ``dpm_droop``
     - middle band, east
   * - 7
     - D, compare with the threshold, quantizer, stretch hold, stretch_req register
     - ``dpm_droop``
     - east strip

The requirement allows ten cycles from evt_vec to stretch_req, and the supply's droop response sets that bound.
The three spare cycles are a reserve for wire stages that placement may demand, not room for new function.
The energy unit takes each valid sample from the P register in parallel with the droop stages.

Valid tags
----------

The front stages carry valid tags v0 to v5 in ungated flops of ``dpm_clock_ctrl``.
The first tag is set by::

    v0 <= en_front_q AND meter_on AND active_valid AND leak_ready

where en_front_q is the rg_front enable register value that let this edge through.
Each later tag is the previous one ANDed with en_front_q, METER_ON and active_valid, so all tags clear at the first edge with the meter off or a reload started.
No sample taken before either of these comes out after it, and every sample meets the threshold of its own row.
v5 is the pwr_valid output, and the P register loads only at an edge that sets v5, so pwr_sample holds its value while pwr_valid is 0.
The droop stages carry two more tags on the ungated clock in ``dpm_droop``, one for the stage 6 registers and one that marks a restart.

While the meter is on and the active register is valid, the block gives one power sample per core cycle.

Number formats and formulas
===========================

All quantities are unsigned integers unless they are marked signed.
A shift right of a signed value (written ``>>>``) is arithmetic, and divisions and shifts truncate.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Quantity
     - Format
     - Range or meaning
   * - weight w[i]
     - 8 bits
     - event i, i = 0 to 255, belongs to group g = i / 32 at lane position i % 32
   * - group sum S_g
     - 13 bits
     - 0 to 8,160 (32 x 255)
   * - group scale k_g
     - 8 bits
     - SCALE register of group g
   * - power sample P
     - 16 bits
     - 0 to 65,025
   * - sum4, sum32
     - 18 and 21 bits
     - sums of the newest 4 and 32 samples
   * - droop term D
     - 17 bits signed
     - -65,025 to 65,025, in the units of P
   * - threshold T
     - 16 bits
     - THRESH entry of the active operating point
   * - leakage L
     - 32 bits
     - leakage energy per cycle, in the units of P
   * - interval energy A
     - 32 bits, saturating
     - saturates at 0xFFFF_FFFF
   * - budget B
     - 32 bits
     - lies between its old value and the last A, and fits 32 bits
   * - telemetry value X
     - 16 bits
     - tlm_data of a sample, compared with P
   * - error err, e12
     - 18 and 12 bits signed
     - refit error before and after scaling
   * - activity count, N
     - 16 bits
     - cycles of a window in which the capture register held a valid vector
   * - window energy E
     - 32 bits
     - sum of P in a window, at most 65,535 x 65,025, so it cannot overflow
   * - mean M
     - 17 bits
     - E / N

Power sample
------------

The group sum adds the weights of the events that fired in the group, and the power sample adds the scaled group sums::

    S_g = sum over i in group g of (evt[i] ? w[i] : 0)
    P   = (S_0*k_0 + S_1*k_1 + ... + S_7*k_7) >> 8

The largest sum before the shift is 8 x 8,160 x 255 = 16,646,400, which fits the 24-bit adder.
P is therefore at most 65,025 and needs no saturation.
For example, if events 0 to 31 fire with weights of 100 each and k_0 = 128 while all other events are idle, then S_0 = 3,200 and P = 409,600 >> 8 = 1,600.

Software sets the group scales so that P and the regulator's telemetry share units, because the refit compares the two directly.

Droop term and quantizer
------------------------

The droop stage keeps the last 32 valid samples.
D is the difference between the means of the short and the long window, each shift truncating before the subtraction::

    D = (sum4 >> 2) - (sum32 >> 5)

The request is then::

    req = 0                                   if D < T   (signed compare, T taken as non-negative)
    req = min(3, 1 + ((D - T) >> STEP))       otherwise

STEP comes from DROOP_CFG and lies between 0 and 15.
With T = 6,000 and STEP = 8, D from 6,000 to 6,255 gives 1, D from 6,256 to 6,511 gives 2, and any larger D gives 3.
Since release 1.5 stretch_req may keep a level for a while after req falls (`Stretch hold (release 1.5)`_).

As an example, take 32 samples at P = 20,000, which give D = 0.
A step of 10% of full scale to P = 26,500, held for four cycles, gives sum4 >> 2 = 26,500 and sum32 >> 5 = 666,000 >> 5 = 20,812.
D is then 5,688, and T = 6,000 raises no request.
A step of 15% to P = 29,754 gives D = 29,754 - 21,219 = 8,535, and the request is 3.
D is largest four samples after a step and falls afterwards as the long window catches up.

The threshold used for a sample is THRESH of the active operating point as it stands at the droop stage.
It comes from a cfg_clk register that follows the table entry of the active operating point one cfg cycle late, or two when a THRESH read is being answered.
The active register changes only during a reload, when no valid tag exists, and the first sample after a reload reaches the compare seven core cycles later, when the threshold has long settled.

History restart
---------------

The history restarts whenever the samples change meaning.
When a valid sample reaches the droop stage and the droop-stage tag of the previous cycle was 0, all 32 entries are set to this sample.
Then sum4 = 4P, sum32 = 32P and D = 0, and stretch_req for this sample is forced to 0.
Because samples flow without a gap while the meter is on and the active register is valid, a restart happens only at the end of a core reset, when the meter is switched on and after each reload of the active register.
Without the restart, a core reset at a steady P of 20,000 would leave zeros in the delay line and hold the request at 3 for 29 samples.

Energy and budget
-----------------

Each valid sample adds its energy e = P + L to the interval accumulator A.
After INTERVAL valid samples (an INTERVAL of 0 acts as 1), energy_data takes A including that sample, energy_valid is 1 for the next cycle, and A starts again from 0 with the next sample.
energy_data changes at no other edge, except that a core reset clears it.
The interval counts valid samples only.
The count and A hold while the meter is off or a reload runs, and the interval continues when samples flow again.
Only a core reset clears them.
An INTERVAL written below the current count ends the interval at the next valid sample.
One cycle after each interval end the budget is updated in 33-bit signed arithmetic::

    B <= B + ((A - B) >>> ALPHA)

ALPHA lies between 0 and 15, and B is 0 after a core reset.
The hardware forms it as B + (A >> ALPHA) - (B >> ALPHA) less a borrow from the low ALPHA bits, which gives the same result and keeps the loop through B to one three-input add.
This is the reference's rolling average with alpha = 1 - 2^-ALPHA, applied to the interval energy.
The time constant is about 2^ALPHA intervals.
At ALPHA = 4 and INTERVAL = 1024, an interval lasts 0.96 us and the budget follows a change of load over about 16 intervals, or 15 us.

Leakage lookup
--------------

The leakage table holds one 32-bit word per operating point and temperature band, at index OP * 4 + TBAND.
A lookup reads the word at that index and registers it as L.
It runs at the end of a core reset, whenever OPSEL's OP or TBAND differs from the index of the last lookup, and after each AXI write to the entry at the current index.
Lookups run whether the meter is on or off.
Until the first lookup after a core reset has finished, L is 0, leak_ready is 0 and no valid sample exists.
After that, samples use the old L until the new word is registered.

Refit
-----

The refit corrects one group of G weights in each telemetry window.
Refit group q (0 to 256/G - 1) covers events qG to qG + G - 1, which lie in bank qG / 32.

A window opens at a telemetry sample that the core accepts while METER_ON and REFIT_ON are both 1, the active register is valid with no change of OPSEL.OP waiting to load, leak_ready is 1 and the core's copy of the telemetry reset is low.
The sample that opens a window is not used otherwise.
The window's row is the active operating point at its opening.
Its group is q, or q + 1 if it opens while an update is starting or running, because that update advances q before this window can close.

While the window is open, lane j counts the cycles in which event j of the window's group was 1 in the capture register with v0 = 1 (count_j).
The window also counts N, the cycles with v0 = 1, and adds P into E in each cycle with v5 = 1.
E therefore trails N by five cycles, and holds the samples of the vectors captured from five cycles before the opening to five cycles before the close.
The cycle of an opening or closing edge counts in neither window, for N, E and the lanes alike.

The next accepted sample, of value X, closes the window and in the same cycle opens the next one if the conditions above hold.
The closed window is discarded, counted in WIN_DISCARDS and leaves the group index as it was, if N is 0, the previous update is still in flight, or the window was marked.
A window is marked while it is open when METER_ON or REFIT_ON is 0, the active register is not valid, OPSEL.OP differs from the active operating point, the active operating point differs from the window's row, the core's copy of the telemetry reset is asserted, or the window has lasted 65,535 core cycles.
A change of OPSEL.OP that is still waiting to load marks the window, because its load could start at the very edge that would otherwise start the update.
A marked window closes at once and is counted once, and a sample in that cycle can still open the next window.
A core reset clears the window and the counters, so it counts nothing.

Otherwise the update starts, and it computes::

    M    = E / N
    err  = X - M                                    (18 bits signed)
    e12  = clamp(err >>> ERR_SHIFT, -2048, 2047)
    s    = max(0, bitlen(N) - 12)                   bitlen(N) = index of the highest 1 of N, plus 1
    a_j  = count_j >> s                             (fits 12 bits)
    p_j  = e12 * a_j                                (signed)
    d_j  = clamp(p_j >>> MU_SHIFT, -255, 255)
    w'_j = clamp(w_j + d_j, 0, 255)

A divider forms M two quotient bits at a time, in nine steps starting from the top 14 bits of E, with N, 2N and 3N compared in parallel (3N is registered at the close).
That is exact because E holds at most N + 5 samples of at most 65,025, so M fits 17 bits for any N of five or more.
A clean window has N well above that, because accepted samples are at least three tlm_clk cycles (about 16 core cycles) apart.
The error term takes one more cycle and the lanes' multiply and clamps three.
The new row is then registered one cycle before the write, with the rg_weight gate requested a cycle earlier still, and the last write lands 15 core cycles after the close (16 for the second bank at G = 64).

w_j is the weight as it stands in the active slice when the row is registered.
The slice holds the window's row, because a load cannot start while an update is in flight.
The row register waits while a weight-store access is outstanding, because that access may write the slice in the same cycle, and from then on the pending write-back goes ahead of any new access.
The write-back writes the G new weights into bank qG / 32 at the window's row.
With G = 16 the other half of the row comes from the slice, and with G = 64 two banks are written on consecutive write-backs.
After the last write-back REFIT_UPDATES counts up, q becomes (q + 1) mod (256/G) and the update ends.
An update that is in flight when REFIT_ON or METER_ON is cleared completes, because rg_refit stays enabled while an update is in flight.

A window shorter than the update closes while that update is in flight and is discarded.
At the minimum telemetry spacing of four tlm_clk cycles the core sees 21 or 22 core cycles between samples, so every clean window updates and a full sweep of 16 groups takes 16 windows, as the requirements ask.
Only a sample that arrives three tlm_clk cycles after the last one, which the spacing rule leaves to chance, can still close a window during an update.

As an example, take a window of N = 1,062 cycles (s = 0) in which event j was active in 531 of them, with X - M = 300, ERR_SHIFT = 2 and MU_SHIFT = 10.
Then e12 = 75, p_j = 39,825, d_j = 38, and a weight of 100 becomes 138.

Telemetry receiver
------------------

Telemetry crosses from tlm_clk into core_clk by a toggle handshake.
On tlm_valid, if the request toggle equals the synchronized acknowledge, the tlm side stores tlm_data and inverts the request toggle.
Otherwise the sample is dropped and the tlm side inverts a drop toggle.
The core synchronizes the request and the drop toggle with two flops each.
When the synchronized request differs from the core's seen flop, the core takes a sample event, reads the held data register and copies the request into seen.
The acknowledge sent back is seen.
A change of the synchronized drop toggle counts one dropped sample in TLM_DROPS.

The held data is read only in the cycle of a sample event, after it has been stable for at least two core cycles, and it is bounded by a maximum delay of one core period with its hold check removed.
The round trip takes about three tlm_clk cycles, which sets the spacing rule of Ponoka-DPM interface (Telemetry).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 16 10 32 24

   * - Instance
     - Macro
     - Words x bits
     - Contents
     - Users
   * - weight SRAM g, g = 0 to 7
     - fakeram7_64x256
     - 64 x 256
     - weights of events 32g to 32g + 31, one row per operating point, bits 8j + 7 to 8j holding event 32g + j
     - load, refit write-back, AXI commands
   * - leakage SRAM
     - fakeram7_256x32
     - 256 x 32
     - leakage energy per cycle, at index OP * 4 + TBAND
     - lookup, AXI access

Both macros are single-port with no write mask, and a write always covers a whole row.
A read returns data one cycle after the edge that sampled it.
Contents survive all resets and are unknown at power-up, so software writes both tables before the meter is switched on.

The active register holds the row of the active operating point as eight 256-bit slices, one per bank, and feeds the sum groups in each cycle.
A load reads row OPSEL.OP from all eight SRAMs in one cycle and loads all slices in the next, then sets the active operating point and active_valid.
active_valid is 0 from the start of a load to its end, and a load holds the weight store for both of its cycles.
A load starts after a core reset and whenever OPSEL.OP differs from the active operating point, but not while a refit update is in flight.
A write to bank g and row r, by AXI command or by refit write-back, also writes slice g in the same cycle when r is the active operating point and active_valid is 1.
The weight store does one SRAM operation per cycle, in the order refit write-back, load, AXI command.
WSEL and WSTAGE accesses use no SRAM cycle and are served at once.
The 256-bit staging row has no reset, so it is unknown after power-up and keeps its contents through a core reset.

The kit ships no behavioural model of fakeram7_64x256, and its model of fakeram7_256x32 ORs each write into the old word and drives X while ce_in is low.
The project therefore models both macros itself, with plain overwrite and read data held while the macro is idle or writing.
These models serve simulation only.
``dpm_energy`` registers the lookup result, and L does not follow the macro's output directly.

The macros' Liberty views are typical-only.
Timing that rests on them is an estimate and carries a 10% derate.
Their inputs need 50 ps of hold at all corners (see `Hold on the macro inputs`_).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 16 24

   * - Clock
     - Period
     - Source
     - Setup / hold uncertainty
     - Contents
   * - core_clk
     - 941.2 ps (1.0625 GHz)
     - pin at the centre of the south edge
     - 28 / 8 ps
     - all datapaths
   * - cfg_clk
     - 1,882.4 ps
     - pin beside core_clk, the same source divided by two with rising edges aligned
     - 56 / 8 ps
     - AXI slave, configuration registers
   * - tlm_clk
     - 5 ns
     - pin on the south edge, asynchronous
     - 150 / 8 ps
     - telemetry capture
   * - scan_clk
     - 10 ns
     - pin on the south edge, shift only
     - 100 / 8 ps
     - all flops in shift

core_clk and cfg_clk are both defined at their pins with aligned edges, and paths between them are timed as ordinary single-cycle core paths of 941.2 ps with no exception.
The cfg_clk tree is balanced to core_clk at the crossing registers.
Every crossing is timed as one core cycle whichever core edge launches or captures it, so no logic needs to know the cfg phase.
Core accesses from the AXI slave use a four-phase request and acknowledge described in Ponoka-DPM interface (Core access).

Resets
------

Each domain has a reset input, core_rst_n, cfg_rst_n and tlm_rst_n.
Each is asynchronous at the pin and passes through a two-flop synchronizer clocked by the root clock of its domain.
The synchronizer takes the inverted pin as data, because no ASAP7 scan flop has an asynchronous reset.
All other flops use the synchronized reset of their domain as a synchronous, active-high reset.
A reset must be held for at least four cycles of its clock, with the clock running.
Each regional enable includes the synchronized core reset, so gated flops see clock edges while the reset is asserted.

A reset of one domain leaves the others running.

* A core reset clears the core's control state, counters and status registers, and leaves the SRAM contents and the cfg registers as they are.
  energy_data, the interval count and the budget clear, while the P register and the staging row have no reset and keep their contents.
  At its end the active register loads OPSEL.OP, the leakage lookup runs and the droop history restarts with the first sample.
  An open refit window is lost, and WIN_DISCARDS starts again from 0.
* A cfg reset returns the configuration registers to their reset values, at the cfg edge after the one at which the synchronized reset rises.
  The core reacts as to software writing those values at that edge, and until it works with the old ones.
  The meter switches off, its outputs clear, and a change of OP reloads the active register.
  A core access request in flight is withdrawn, and the core finishes an SRAM operation that it has started.
* A telemetry reset returns the request and drop toggles to 0.
  The core's copy of this reset is the telemetry domain's synchronized reset passed through two more core flops.
  While that copy or the core reset is asserted, the core's seen flops follow the synchronized toggles without taking an event, and an open window is discarded and counted.
  The request toggle resets to the constant 0 and is stable before the core's copy ends, which keeps a reset from looking like a sample.
  The core's request and drop synchronizers and the tlm side's acknowledge synchronizer have no reset.

A domain in reset accepts nothing.
The AXI ready outputs are low while cfg is in reset and while a cfg flop that samples the core reset is set.
They come from cfg flops only, because a core register launched at the core edge between two cfg edges would leave too little of the 850 ps output budget.
That flop would see the core reset one or two core cycles late, so the core logic takes its reset two core cycles after the synchronizer, and the cfg flop samples the synchronizer's output.
The ports therefore close no later than the edge at which the core enters reset, and open again only after it has left.
The front valid tags and the droop unit clear on the synchronizer's output too, so the control outputs are 0 before the core is in reset.
A core-resource transfer that a core reset cuts ends with SLVERR, for which the cfg logic reads the core reset directly.
The outcome at each port is listed in Ponoka-DPM interface (Resets of one domain).

Modes
-----

There are two modes.
In func, test_mode and scan_en are 0.
In shift, both are 1, and a clock mux at each functional root (core_clk, cfg_clk and tlm_clk) selects scan_clk.
``dpm_clock_mux`` is built from NAND2 and inverter cells, because the kit has no clock mux.
The regional gates take scan_en on their test enable, and all flops are clocked in shift.

Scan
----

Full scan uses eight chains between scan_in[7:0] and scan_out[7:0], balanced in length at 947 or 948 flops each with eight lockup latches (run r15).
The flops are swapped for scan flops after the floorplan, and the chains are stitched by location after a first global placement.
The block is cut from west to east into eight stripes of equal flop count, one a chain, and within each stripe the chain runs clock domain by clock domain and, within a domain, behind one regional or leaf gate after another, each part a serpentine over bands of 10 um.
Two flops behind different gates share only the trunk above the gates, so a shift from one to the other sees the skew of two trees with little common path, and such hops took 1,497 hold buffers when the chains ignored the gates (run r12).
Ordered by gate, a chain crosses between branches a few times only, 26 times over the eight chains, and those hops take 7 buffers (run r15).
The RTL therefore leaves scan_in unused and scan_out at 0.
A chain crosses from one clock tree to another only through a lockup latch, and does not end on a synchronizer's first stage.
scan_out is the chain end ANDed with test_mode and stays 0 in func.
The kit's scan flop has only an inverted output.
A chain may therefore invert its data from stage to stage, and pattern generation takes the polarity from the final netlist.
One load of a chain takes about 9.5 us at 100 MHz.

Regions and clock distribution
==============================

Four regions share the core_clk trunk, each behind one regional gate (``dpm_clock_gate``, the kit's ICG with its test enable on scan_en).

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 48

   * - Region
     - Clock
     - Contents
     - Enable register input (each also ORs the synchronized core reset)
   * - rg_front
     - clk_front
     - capture, sum groups, combine
     - METER_ON, or a front valid tag still set (drain)
   * - rg_weight
     - clk_weight
     - slices, weight SRAM clocks, weight-store controller
     - OPSEL.OP differs from the active operating point, the active register is not valid, a load is busy, a weight-store access is pending or acknowledged, or a refit write-back is pending
   * - rg_refit
     - clk_refit
     - refit counters, divider and lanes
     - REFIT_ON and METER_ON, or a window is open, or an update is in flight
   * - rg_back
     - clk_back
     - droop, energy, leakage SRAM clock, east data registers
     - METER_ON, a droop tag still set, a leakage lookup pending or running, a budget update pending, or a leakage access pending or acknowledged

Each enable is the output of a register in ``dpm_clock_ctrl`` at the hub, and its Q goes to the gate's enable by wire only.
Its D is a plain AND, OR or compare of register outputs and is decided in one cycle from registered state.
The weight-store and refit regions idle most of the time, which is where the gating saves power.

The ungated core flops are the enable registers, the reset synchronizers, the core side of the telemetry receiver, the valid tags (pwr_valid among them) and the stretch_req and energy_valid registers.
stretch_req and pwr_valid clear at the first core edge with the meter off.
energy_valid can still pulse once at that edge, for the interval that the last valid sample closed, and is 0 from the next.
A stopped region therefore cannot hold a request at the clock generator.
The 256 capture flops may also move to an ungated branch if the clock trial shows that the west corners need it.
Even then more than 95% of the core flops are gated (plan estimate), against the 90% that the requirements ask for.

Clock-tree procedure
--------------------

Both grades build their core_clk tree with one procedure in both modes, and no setting of it depends on the grade.
The tree's insertion follows from the floorplan's columns and bands, not from the tree builder's topology on one placement.

Trunk and gates.
The core_clk pin feeds the scan mux and one BUFx16f root driver in the south gap.
The trunk runs north, about 75 um, to the hub at the centre of the block, under a non-default rule of double width and spacing.
The four regional gates and the ungated branch's buffer (``core_clk_free``) sit together at the hub, so their clock inputs arrive within 0.2 ps of each other.

Distribution.
Below each gate, and below ``core_clk_free`` for the ungated flops, a planned distribution takes the clock to the region's flops, and each tap drives its flops itself:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Cell
     - Position
   * - ``clock_dist_<region>``
     - BUFx8 to BUFx24 (LVT)
     - beside the gate, the gate's only load but for the SRAM root
   * - ``clock_column_<region>_<k>``
     - BUFx6f to BUFx16f
     - one per floorplan column that holds the region's flops, on the middle band's centre line (the spine)
   * - ``clock_tap_<region>_<k>_<band>``
     - BUFx4 to BUFx24
     - one per column and band (south row, middle band, north row) that holds at least 8 of the region's flops, at their centroid; a tile with more than 56 flops is cut across its longer side into taps of equal count
   * - ``clock_tap_<region>_<k>_<band>_tight``
     - BUFx4 to BUFx24
     - the same for the tight registers of the tile, at most 24 flops a tap, and ``_input`` for the evt_vec capture registers

The tight registers are those whose clock-to-output the crossings, the port budgets or a thin setup path feel: the core_clk registers that launch to cfg_clk, those that capture cfg_clk paths within 100 ps of failing, the evt_vec capture registers, the registers that launch to core_clk's output ports, and those that launch setup paths within 60 ps of failing with ideal clocks.
In the layouts of release 1.4 676 registers are tight in grade 1, on 43 of 165 taps, and 847 in grade 2, on 53 of 175 taps.
Their taps are held to a slew of 36 ps at SS at the flops (release 1.3's leaf clusters of 7 to 9 flops gave them about 15 ps at TT, some 22 ps at SS), and every other tap to 80 ps at SS, about 54 ps at TT against the 60 ps that sign-off allows at the clock pins; the ordinary registers launch no setup path within 60 ps of failing, so the slower edge costs them only setup slack that they do not need.
The evt_vec capture registers have taps of their own (``clock_tap_<region>_<k>_<band>_input``), balanced 14 ps ahead of the target at SS: the port's hold is timed from the mean arrival with no minimum input delay, so every ps by which a capture register's clock trails the mean costs hold delay on each of the 255 input paths, while their setup has several hundred ps to spare.
The columns are the intervals between the weight SRAMs' edges: the west strip, the four SRAM columns, the two channels, the centre gap and the east strip.
The bands split at the SRAM rows' inner edges (47.9 and 106.0 um), and the spine lies midway, at 76.9 um.
Fewer than 8 ordinary flops in a tile go to the nearest ordinary tap within 40 um, and those farther than that keep a tap of their own in their tile.
The distribution nets carry the trunk's rule and route on M4 to M7, as every clock net that reaches no register does.
The tree stage estimates their wire on M5.
Every flop is therefore three buffers below its gate (the gate's buffer, a column buffer and a tap), whatever its place.

Balancing.
Each tap's flops are brought to a planned latency, 285 ps at SS as the timer gives it with the 5% late derate, and the lift is made by drive before any delay cell, at the highest node whose whole subtree needs it.
First each gate's buffer, then each column buffer, takes the weakest cell that leaves its latest tap 15 ps short of the target, the margin that the placement estimate of the long distribution nets misses after routing; the latest branches keep their strong cells this way.
A gate's buffer or column buffer whose latest tap is still early by more than a delay cell's lift takes delay cells in front of it, so that one cell lifts its whole subtree.
Then each tap takes the drive that brings its flops nearest the target within its slew budget.
Delay cells in front of each tap take the rest.
A round counts 22 ps for each BUFx2 and 90 ps for each HB4xp67, the library's slow hold buffer, which gives about 66 ps at SS for a third of a BUFx2's switching energy and takes each whole 90 ps of a tap's lift; each count is above what the cell gives, so that no tap overshoots.
A trim then picks the tap's drive and the nearest delay cell (BUFx2 to BUFx6f, HB1xp67 to HB4xp67) for the midrange nearest the target.
The layout keeps the fractional-drive cells out of the logic for pin access, and the clock takes these few on purpose.
The SRAM branches and the roots of the cfg_clk and tlm_clk trees take BUFx2 delay cells.
A tap whose flops come out later than the target is a fault of the plan at that tap: its drive goes to BUFx24, and then its column buffer's, and one still late is reported.
The trims of every level are one sweep procedure (``trim_sweep`` in ``flow/clock_edit.tcl``), which the routed trim uses too.

Routed trim.
The tree stage's estimate of the distribution's long nets comes out up to 25 ps short of the routed wires on the far columns, so a stage between routing and the ECO round (``flow/clock_trim.tcl``) trims the taps again on extracted wires, to 300 ps at SS (derated, about 286 ps nominal).
The target is fixed in the settings, the same for both grades and for every placement, and holds through the ECO round: a late tap is mended at its own drive and never moves the target. The latest taps, with no delay cell left in front of them and their drive at the strongest within their slew budget, land up to 8 ps after it (runs/r37-record-grade1.rst, runs/r38-record-grade2.rst).
A late tap gives up delay cells, nearest first, until it is no longer late, each worth what it added on the extracted wires, and an early tap takes BUFx2 delay cells at 16 ps each.
The fine trim then picks the nearest delay cell and the tap's drive again (within the tap's slew budget), timed on the same wires, and the changed nets are routed again.
An early tap with no delay cell, less than half a cell's lift short, takes one before the fine trim and gives it up again if the trim ends farther from the target.
A tap whose flops' slew on the routed wires exceeds its budget at SS takes the weakest drive within the budget in the fine trim, whatever its midrange, since the placement estimate of the leaf nets reads their slew low.
The stage runs coarse, coarse, fine, coarse, fine and fine rounds, each rerouting only what changed.
A last round brings cfg_clk and tlm_clk back to core_clk's midrange, which the routed target moved, by the size of the delay cell nearest each root.
The ECO round that follows resizes or moves no clock cell; the hold buffers and their reroute shift the taps by about 1 ps (runs/r36-clock-power.rst).

SRAM clocks.
The SRAMs of a region take its gate's output, ahead of the distribution, through one BUFx6f beside the gate.
From there each SRAM has a BUFx12f at the hub that drives the haul to a BUFx16f tap beside its clock pin, with delay cells in front of it where the SRAM would come later than its lead allows.
The leakage SRAM is clocked from rg_back's gate in the same way.
Hanging the weight SRAMs on the distribution's column nets was tried and gave 15 to 35 ps less lead after routing, because their clock pins sit at the die's edge, 75 um from the spine, and the hauls loaded the columns that serve the flops.
See Hold on the macro inputs for the leads.

Other clocks.
cfg_clk keeps its own tree from a BUFx16f root beside core_clk's, brought to core_clk's midrange at the crossing registers by delay cells in front of its root and a trim of the nearest one.
tlm_clk is brought to core_clk's midrange in the same way: the two are asynchronous in func, but in shift scan_clk drives both through their muxes, and the telemetry crossings then have a hold check.
scan_clk reaches the flops through the root muxes, so shift uses the same trees, about 37 ps later.

Budget.
The insertion delay of core_clk must stay within 350 ps and its skew within 80 ps over all core_clk flops, at both corners.
The release target is at most 320 ps of insertion and 35 ps of skew at SS in func, on the routed clock report, which gives nominal arrivals.
The budget of each level, nominal and routed, in func:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 22 22

   * - Level
     - SS budget (ps)
     - FF budget (ps)
     - Grade 1, r37: SS / FF (ps)
     - Grade 2, r38: SS / FF (ps)
   * - gate clock inputs
     - 97
     - 60
     - 93.2 to 93.3 / 55.8 to 55.9
     - 89.9 to 90.1 / 53.2 to 53.4
   * - gate outputs and ``clock_dist`` outputs
     - 185
     - 105
     - 117.7 to 175.4 / 70.4 to 98.7
     - 113.7 to 172.0 / 67.5 to 95.1
   * - ``clock_tap`` outputs, after the trim
     - 305
     - 190
     - 268.1 to 290.3 / 155.4 to 174.3
     - 269.8 to 290.5 / 154.0 to 173.5
   * - flop clock pins (insertion)
     - 320
     - 200
     - 269.5 to 294.3 / 159.7 to 177.9
     - 270.7 to 294.4 / 158.9 to 178.1

The plan's first sketch gave 92 ps to the gates, 45 ps through the gate and its buffer, 90 ps for the distribution and 80 ps for two leaf levels, 307 ps at the far corners.
As built the gate and the buffer after it take 70 to 82 ps, because the buffer drives the whole spine, and since release 1.4 the taps drive their flops with no leaf level between, 1 to 7 ps from tap output to flop, so the taps and their delay cells carry the balancing.
``make clock-report`` compares every level with its budget at both corners and reports the release target beside the limits.
The procedure was run on three placements of each grade, the release placement and two made by stated changes, and each tree stays within 330 ps at SS with a spread of at most 20 ps over the three (runs/r31-clock-procedure.rst for release 1.3, runs/r36-clock-power.rst for release 1.4).

Power budget.
The clock network's power is budgeted by level beside its latency.
A level's power is its cells' internal power and the switching of the nets that they drive, at TT; a tap's level therefore carries its flops' clock-pin load and the leaf wire, which are most of the network's capacitance, and the flops' own clock pins count with the registers.
The plan's figure for each level is the tree stage's layout with placement parasitics and every gate open (``make clock-power-cts``), and the measure is the routed block with extracted parasitics, with every gate open and on sign-off's workload (``make clock-power`` with the workload's per-instance power).
Each level's load follows from the plan: the taps from their flops (4.5 to 4.7 pF of clock pins and leaf wire for 6,271 flops, about 0.73 fF a flop), the column buffers from their taps, the gate buffers from their spine.
Its cells follow from the slew budget: a tap takes the weakest drive that holds its flops within 36 ps (tight registers) or 80 ps (the rest) at SS, and the gate and column buffers the weakest that leaves their latest tap 15 ps short of the target.
The release target is the clock group on the workload at no more than release 1.2's figure: 3.25 mW in grade 1 and 3.54 mW in grade 2.

.. list-table:: Grade 1, planned and measured (records r36 and r37)
   :header-rows: 1

   * - Level
     - Planned cells
     - Planned C (pF)
     - Planned mW
     - Routed cells
     - Routed C (pF)
     - Routed mW
     - Routed slew at TT (ps)
     - Workload mW
   * - trunk, root muxes
     - 3
     - 0.031
     - 0.026
     - 3
     - 0.029
     - 0.026
     - 55.6
     - 0.026
   * - gates, gate buffers
     - 10
     - 0.188
     - 0.151
     - 10
     - 0.199
     - 0.157
     - 76.9
     - 0.118
   * - column buffers
     - 28
     - 0.403
     - 0.373
     - 28
     - 0.381
     - 0.366
     - 51.9
     - 0.245
   * - taps
     - 165
     - 4.515
     - 3.396
     - 165
     - 4.554
     - 3.428
     - 55.5
     - 2.000
   * - delay cells
     - 122
     - 0.195
     - 0.277
     - 150
     - 0.263
     - 0.427
     - 32.2
     - 0.284
   * - SRAM branches
     - 20
     - 0.478
     - 0.397
     - 20
     - 0.454
     - 0.378
     - 65.4
     - 0.052
   * - cfg_clk tree
     - 59
     - 0.564
     - 0.462
     - 59
     - 0.556
     - 0.456
     - 71.0
     - 0.447
   * - tlm_clk tree
     - 18
     - 0.013
     - 0.015
     - 18
     - 0.011
     - 0.014
     - 32.7
     - 0.014
   * - clock group
     - 425
     -
     - 5.097
     - 453
     -
     - 5.252
     -
     - 3.186

.. list-table:: Grade 2, planned and measured (records r36 and r38)
   :header-rows: 1

   * - Level
     - Planned cells
     - Planned C (pF)
     - Planned mW
     - Routed cells
     - Routed C (pF)
     - Routed mW
     - Routed slew at TT (ps)
     - Workload mW
   * - trunk, root muxes
     - 3
     - 0.030
     - 0.029
     - 3
     - 0.028
     - 0.027
     - 50.5
     - 0.027
   * - gates, gate buffers
     - 10
     - 0.195
     - 0.167
     - 10
     - 0.197
     - 0.169
     - 78.7
     - 0.126
   * - column buffers
     - 30
     - 0.430
     - 0.429
     - 30
     - 0.377
     - 0.402
     - 41.3
     - 0.280
   * - taps
     - 175
     - 4.725
     - 3.997
     - 175
     - 4.744
     - 3.934
     - 54.2
     - 2.350
   * - delay cells
     - 148
     - 0.223
     - 0.381
     - 178
     - 0.280
     - 0.550
     - 32.5
     - 0.354
   * - SRAM branches
     - 20
     - 0.478
     - 0.444
     - 20
     - 0.452
     - 0.421
     - 64.3
     - 0.058
   * - cfg_clk tree
     - 57
     - 0.564
     - 0.512
     - 57
     - 0.553
     - 0.503
     - 65.1
     - 0.493
   * - tlm_clk tree
     - 16
     - 0.011
     - 0.015
     - 16
     - 0.010
     - 0.015
     - 34.3
     - 0.014
   * - clock group
     - 459
     -
     - 5.974
     - 489
     -
     - 6.021
     -
     - 3.702

The slew column is the worst slew at TT at the pins that each level drives: for the taps these are the flops' clock pins, which sign-off reads at 53.1 ps (grade 1) and 52.9 ps (grade 2) against its 60 ps; for the gate buffers, the SRAM branches and the cfg_clk tree they are the inputs of the next buffers and the SRAMs' clock pins.
The routed delay cells outnumber the plan's because the routed trim adds them where routing made a tap early, and grade 2 misses its target by 0.16 mW on the taps that the routed slew check sized up (runs/r36-clock-power.rst).

Enable timing
-------------

The regional gates take their clock high on the trunk, so an enable launched from a leaf flop would lose the trunk's insertion delay from its cycle.
The enable registers avoid this.
A register launches at the leaf arrival of about 300 ps and the gate samples at its arrival of about 92 ps one cycle later (run r32).
That leaves 941 + 92 - 300 = 733 ps between them.
After clock-to-Q, the gate's setup, the uncertainty and the derate, the enables keep 330 to 519 ps of setup slack at SS in grade 1 and 195 to 401 ps in grade 2 (flow extraction), and no timing exception is needed at either corner.

Floorplan
=========

The outline is a rectangle 1.6 times as wide (west to east) as tall, at 53% starting utilization.
Its area is (cell area + macro area) / 0.53, taken from the synthesis at the chosen ``REFIT_LANES`` and fixed at RTL freeze.
The RTL is frozen at commit f471abc. Its synthesis (run r07) gives 6,666 um2 of cells and 12,800 um2 of macros, so the
frozen die is 244.242 x 153.900 um (37,589 um2) and the core 242.082 x 151.740 um (36,733 um2).

::

                    north edge: AXI4-Lite pins over the north gap
   +---+-----------------------------------------------------------+---+
   |   | N0 >|  ch 0-1  |< N1 |     gap     | N2 >|  ch 2-3  |< N3 |   |
   |   |-----------------------------------------------------------|   |
   | w | refit lanes    | ws   | hub, gates,     | droop,  | leak  | e |
   | e | (west half)    | ctrl | combine,        | energy  | SRAM  | a |
   | s |                |      | control,        |         |       | s |
   | t |                |      | trunk from S    |         |       | t |
   |   |-----------------------------------------------------------|   |
   |   | S0 >|  ch 4-5  |< S1 |     gap     | S2 >|  ch 6-7  |< S3 |   |
   +---+-----------------------------------------------------------+---+
           south edge: clock pins at the centre, telemetry, resets, scan

The weight SRAMs stand in a north row (banks 0 to 3) and a south row (banks 4 to 7), flush with those edges.
In each pair, two macros face each other with their pin edges across a channel about 30 um wide.
The kit puts all macro pins on the left edge on M4, with rd_out in the 12.3 um nearest the macro's lower edge.
So the left macro of a pair is mirrored, and the south row is flipped, until each rd_out group ends next to the middle band.
Macros are not rotated.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Place
     - Bank
     - Orientation
     - Pin edge faces
   * - N0, N2
     - 0, 2
     - MY
     - east
   * - N1, N3
     - 1, 3
     - R0
     - west
   * - S0, S2
     - 4, 6
     - R180
     - east
   * - S1, S3
     - 5, 7
     - MX
     - west
   * - leakage SRAM
     -
     - R0
     - west, towards the energy unit

A channel holds the two slices and the two sum groups of its macros, and the 2,048 weight bits stay in their channels.
The middle band holds the hub with the regional gates, the enable registers and the combine, the control block under the north gap, the weight-store controller, the refit lanes in the west half, and the droop and energy units in the east half with the leakage SRAM.
The west strip holds the capture register, with the evt_vec pins spread along the west edge.
The east strip holds the output registers.
The north gap carries AXI down to the control block, and the south gap carries the clock pins, the trunk and telemetry.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Size
     - Derivation
     - Value
   * - macro area
     - 8 x 33.25 x 46.8 + 8.36 x 42.0 um2
     - 12,800 um2
   * - cell area
     - synthesis at 16 lanes (run r02)
     - 6,637 um2 (8,064 um2 at 32 lanes, run r01)
   * - core area
     - (cell area + macro area) / 0.53
     - 36,676 um2
   * - core width x height
     - sqrt(1.6 x area) by sqrt(area / 1.6), on the site and row grid
     - 242.136 x 151.470 um (run r02)
   * - die width x height
     - core and a 1.08 um margin on each side
     - 244.296 x 153.630 um (run r02)
   * - macro rows
     - macro height
     - 46.8 um each
   * - middle band height
     - core height - 2 x 46.8 um
     - 57.87 um
   * - macro row length
     - 4 x 33.25 + 2 x 30 um
     - 193 um
   * - west strip, centre gap and east strip
     - (core width - 193 um) / 3
     - 16.38 um each
   * - channel area
     - 30 x 46.8 um2
     - 1,400 um2, about a third filled by two slices and two sum groups (estimate)

The centre gaps lie on the vertical centre line, above and below the hub.
The leakage SRAM (42 um tall) fits the middle band.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps that also cross the macros to reach their M4 supply pins,
M6 and M7 straps, and the block's supply pins on M8.
Every strap layer carries VDD and VSS in pairs, so both rails have the same metal.
Signals route on M1 to M7, and M8 carries only the supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - horizontal, on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 5.4, and 2.7 over the SRAMs
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8 (pins)
     - horizontal
     - 1.6
     - 21.6

Static IR drop must stay within 3% per rail (21 mV at 0.7 V), with 3 mW for each weight SRAM and 1 mW for the leakage SRAM added to the workload's power.
The chip connects its M9 grid to the M8 straps through its bumps, so the analysis feeds each rail at points and not along whole straps.
The points model a 50 um bump grid per rail over the whole die, VDD's sites at (12.5 + 50i, 12.5 + 50j) um from the die's lower-left corner and VSS's at (37.5 + 50i, 37.5 + 50j) um, each moved to the nearest point of its rail's nearest M8 strap.
That gives each rail 15 points, in five columns and three rows.
The block's drop and the chip's add, so the 3% is the block's share only (Ponoka-DPM integration notes, Power).
With these points VDD drops 1.83% (12.8 mV), worst at the east edge beside the droop unit, and VSS 1.80% (12.6 mV), worst at the clock root in the south gap (run r19).
At other alignments of a 50 um grid the drop reached 2.53% (run r16, OpenROAD's analyzer, not a sign-off figure), most of it spread in M8 from the point feeds.

Budgets
=======

The figures in this section are plan estimates from the kit's cell data, unless a run is named.
At 16 lanes, placed timing at SS with ideal clocks was within the 5% bar at global placement (worst slack -34.3 ps against -47 ps), and the setup repair of detailed placement closed it to 0.0 ps with hold at +20.4 ps (run r02).
The clock-tree trial, timing with propagated clocks and hold at FF are not run yet.

Core stage at SS
----------------

The datapath (capture, sum groups, combine, droop) is built on LVT, and control, refit and configuration on RVT.
SLVT is used only where repair needs it, and is held within 25% of cells.
A core stage at SS on LVT has 941 - 28 (uncertainty) - 86 (scan flop clock-to-Q) - 25 (setup) - 40 (5% derate), about 760 ps for logic and wire.
A carry-save level costs about 92 ps.
The 16-row reduction at the hub needs about 550 ps with its 100 um of wire from the channels, and the 24-bit adder about 360 ps.
Together they would not fit in one stage, which is why they are edges 4 and 5.
At 32 lanes the worst paths ran through the refit multiply instead, because the error term fans out to every lane (run r01), and halving the lanes halved that fan-out.

stretch_req
-----------

stretch_req counts from the clock pin, because the clock generator abuts the east edge and samples the request with the clock at its source.
It has 941 - 28 - 330 = 583 ps from the pin edge.
Launch costs 1.05 x (insertion + clock-to-Q + output buffer and wire), so each ps of insertion is 1.05 ps of its slack.
With the planned tree (304 ps of insertion) stretch_req keeps +78.3 ps at SS in grade 1 and +42.0 ps in grade 2 (flow extraction, runs r32 and r33), against +74.3 and +24.3 ps on release 1.2's layouts read the same way.

Hold on the macro inputs
------------------------

The macros' inputs need 50 ps of hold (estimate, from the typical-only views) at every corner.
Each macro is clocked ahead of the flops of its region from a branch of its own, so that its inputs see the region's clock-to-Q and path delay against a capture edge that comes early.
The lead is set at SS, 50 ps for the weight SRAMs and 80 ps for the leakage SRAM, and it is built of delay cells in front of the branch.
Like every clock delay it scales with the corner, so at FF it comes to about half.
With the planned tree of release 1.3 the weight SRAMs lead their region by 27 to 43 ps at SS and 14 to 26 ps at FF, and the leakage SRAM by 52 and 55 ps at SS and 31 and 34 ps at FF (clock reports of runs r32 and r33), short of the planned 50 and 80 ps (see Clock-tree procedure).
The weight SRAMs' write data come over the long write bus; with the shorter lead they take 93 (grade 1) and 83 (grade 2) hold buffers, against 13 and 31 in release 1.2, and their inputs keep over 150 ps of setup at SS.
The leakage SRAM's address and write data come from cfg_clk registers of the control block over short wires, so they are crossings, and repair keeps its 25 ps crossing margin of hold on them.
Its inputs keep over 75 ps of setup at SS (grade 2's enable, the tightest).

Hold buffers
------------

Hold repair inserted 1,302 buffers in grade 1 and 1,344 in grade 2 (runs r32 and r33), against 1,170 and 975 in release 1.2.
The minimum input delays of 0, which count from the mean clock arrival, take most of them: 913 and 788 on evt_vec, 93 and 119 on the AXI inputs.
At FF the 5% derates on the reference and capture clock paths, which share no path that the timer credits, cost about 17 ps, and the 8 ps uncertainty and the capture flop's hold of about 7 ps come on top, while the port path is one buffer of about 17 ps.
Before repair the worst evt_vec input misses hold by about 35 ps at FF, and each input needs two to five buffers; the capture flops sit 0 to 8 ps after the mean clock arrival at FF.
This is the price of the budget and stays.
The crossings between cfg_clk and core_clk take 75 and 119 buffers for the 25 ps of hold that repair keeps on them, and the scan hops within a branch 63 and 165.
``make hold-classes`` counts the buffers by class on a finished layout, beside the release before.

Power
-----

Power is about 15 mW of logic and clock (plan estimate) plus 25 mW assumed for the SRAMs at the typical corner, about 40 mW in all.
The SRAM share is an assumption of the requirements and their views are typical-only, so the total is an estimate until the workload run gives the activity of the routed netlist.

Speed grade 2
=============

Grade 2 is the same block, RTL, outline and slot as grade 1, closed with core_clk at 842.1 ps (1.1875 GHz) and cfg_clk at 1,684.2 ps.
tlm_clk and scan_clk keep their periods, and every bar that this specification gives in ps, ns or cycles stays as it is: the port budgets, the uncertainties and derates, the insertion delay and skew, the gate arrivals, the ten-cycle request latency, the gated share, the SLVT cap and the 3% IR limit.
The IR check takes the SRAM powers scaled with the clock, 3.36 and 1.12 mW.
The periods of both grades stand in one table, ``constraints/speed_grade.sdc``, from which the func and shift constraints take theirs, and ``make GRADE=2`` builds and signs off grade 2 in its own folder under the name ``ponoka_dpm_g2``.
Its testbench runs at 842.1 ps.

Run r21 measured grade 2 before any change, from the released RTL and scripts.
After repair only stretch_req failed (-14.2 ps at the tree), and the cfg_clk to core_clk crossing ended at +14.7 ps.
The budget update, the window difference and the row-merge select, which the plan expected to miss by 64 to 77 ps, met timing once repair sized the netlist for 842.1 ps: with placement parasitics after the tree the budget update ended at +25.0 ps, the refit endpoints at +12.4 ps and the droop window above +30 ps.
No path called for an RTL change, so the RTL is grade 1's and grade 1 keeps its sign-off.

Grade 2 differs from grade 1 in its layout alone:

* SLVT. Repair may take SLVT for combinational cells, by setup slack.
  Flops, latches and clock gates stay LVT or RVT, because an SLVT flop shortens the hold of every scan hop that it launches.
  In run r23, 3,283 cells are SLVT, 5.7% of 57,220, and the standard cells' leakage at TT comes to about 0.054 mW against 0.017 mW in grade 1 (Liberty's state average, an estimate).
* Crossings. Grade 2 was the first to keep a margin on the paths between cfg_clk and core_clk in repair (20 ps of setup in release 1.1); since release 1.3 both grades keep 25 ps of setup and of hold there, so that the chip's offset window between the two clock pins holds at least 20 ps each way in grade 2 (22 ps late and 24 ps early in grade 1).
  In r33 the window as built is 48.7 ps late and 46.6 ps early.
* stretch_req. Each bit's flop, the inverter after its QN and its port buffer are placed at the east pins after global placement, the flop as an LVT SDFHx3 and the buffer as an LVT BUFx6f.
  From the flop's clock pin to the port the path then takes 116.6 ps against 191 ps, and the port meets its budget by +21.6 ps at SS (r23).
  The flops stay on the ungated branch with the rest of the tree.
* Clock tree. Release 1.2 moved each branching buffer of grade 2's region trees to the centre of its branches, which brought the insertion from 360 ps to 346.5 ps at SS (r23).
  Since release 1.3 both grades take one procedure (Clock-tree procedure), and grade 2's insertion is 303.6 ps at SS and 183.6 ps at FF, with 14.4 and 16.5 ps of skew (r33).
* The scan_en tree is repaired with scan_en free after the tree and in the ECO round, since the setup repair of grade 2 sized it down as a held net.

Both grades use the frozen outline of this specification's Floorplan, 242.082 x 151.740 um of core, on which grade 2 starts at 53.8% utilization.

Hold repair in grade 2 inserted 975 buffers against grade 1's 1,170 (r23): the scan hops take 76 against 42, and the evt_vec captures 604 against 907 with about the same miss before repair (-30.8 ps at FF against -29.6 ps); why the captures need fewer buffers was not traced.
Hold ends at +9.7 ps at FF in both modes.

Setup ends at +21.6 ps at SS on stretch_req and +26.4 ps between registers (sign-off, r23).
Power on the sustained workload at TT is 49.4 mW, and the static IR drop 2.00% on VDD and 2.13% on VSS.

At 842.1 ps the four-state simulator's run of the testbench's refit_opchange test failed in r23 and r25: a cfg reset falls four core cycles before an interval ends, the cfg registers keep INTERVAL until their synchronized reset arrives, as specified in Resets, and energy_valid pulses for that interval within the six cfg_clk cycles that the interface allows.
The testbench took the cfg registers to their reset values at the pin's fall and counted no interval end.
It now takes them where the design does, at the edge after the synchronized reset rises, and the run passes (r26).

Stretch hold (release 1.5)
==========================

The clock generator spends some of its lock margin on every switch between stretching and releasing, so a request that rises, falls and rises again within a few cycles costs it more than one that stays up.
Release 1.5 therefore gives stretch_req a minimum hold.
A level that stretch_req gives is kept for HOLD more core cycles after the droop stage's request last reached it, unless a higher request raises it or the request is forced to 0.
HOLD is the 4-bit field of the new configuration register STRETCH_CFG, and with HOLD left at 0 the block behaves as release 1.4.
No port is added.
The rule, edge by edge, and the register are given in Ponoka-DPM interface (Stretch hold, and Configuration registers).

The hold adds two registers to ``dpm_droop``, both on clk_free beside the stretch_req flops: a 4-bit hold count (``hold_count``) and a 2-bit register of the last edge's request (``last_request``).
The stretch_req flops stay the output register on the ungated clock, so the output path and its budget (`stretch_req`_) are those of release 1.4.
HOLD is a cfg_clk register in ``dpm_axi_regs`` (``stretch_hold``) and reaches the droop stage over the timed 2:1 crossing, as STEP does.

The hold is decided from registered state only: the last edge's request, the held level (stretch_req itself), the count and HOLD.
When ``last_request`` equals stretch_req, the request reached the held level at the last edge, the count loads HOLD - 1, and the level is held while the count runs.
The decision is thus one edge late, which the count makes up by starting at HOLD - 1.
In return the compare and the count's load stay off the quantizer's output, and no new flop ends a path through the compare and the quantizer.
The quantized request, forced to 0 by the same causes as in release 1.4, enters the stretch_req flops' cone at its last level only, as one input of the maximum of the request and the held level::

    floor        = (holding and not zero) ? stretch_req : 0
    stretch_req <= max(request, floor)

The two new registers join the ungated core flops of `Regions and clock distribution`_.

Building the change
-------------------

Release 1.5 is made as an ECO on release 1.4's routed database of each grade, with no new floorplan, placement or clock tree.
The repository's rtl/ and tb/ stay release 1.4's, so make still rebuilds release 1.4 byte for byte, and that database is the ECO's start.
The RTL and testbench changes are patches in eco/stretch_hold, which make applies to a copy of the sources.
The changed RTL is synthesized whole from that copy with the base's settings, as the reference for equivalence and for the new registers' names.

The changed logic itself is synthesized with the base's settings as two splice modules (eco/stretch_hold/splice), one for HOLD in the slave and one for the hold in the droop stage.
Their ports are cut points at registers, port buffers and the D pins of the changed registers, so each module stands between endpoints that the routed block already has.
flow/stretch_hold.tcl splices them into the routed database as follows.

* The new flops are scan flops named as the RTL's registers. Each module's cells start together at the registers that it is about (the stretch_req flops, the slave's write address registers), each then moves to the median of the cells that it connects to, and they are legalized on free sites while no start cell moves.
* The core flops take a clock branch of their own: a tap, with a delay cell where it would come early, beside the nearest other tap of the ungated clock. It hangs on that tap's input where both share the stretch_req flops' column, and on that tap's column otherwise, so that neither the stretch_req flops' branch nor their column gains a load and those flops keep their clock arrival. The new tap is trimmed to the routed target like the others. HOLD's flops go on the nearest cfg_clk leaf with room for them.
* Each new flop joins a chain right after a flop of its own clock whose successor has the same clock. A chain takes new flops only while it stays within one flop of the longest chain before the ECO, so the longest chain grows by at most one flop, and among the assignments that allow, the one with the least total distance is taken. A scan leg longer than 15 um gets a buffer at its driving end, so that its wire loads no functional net.
* In grade 1 the request nets carry hold buffers between the request's last gate and the stretch_req flops. The new last gate takes their place, and its delay keeps the flops' hold margin. These buffers are the only start cells removed, and grade 2 removes none.
* Repair is confined to the new cells, which may take a stronger drive or LVT, and to delay cells in front of the ECO's own endpoints (the new flops' D and SI pins and the SI pins that they now drive).
* Only the changed nets are routed again, incrementally. Fill, GDS and the hand-off views follow as for the base.

Each grade is signed off by its own configuration, ``ponoka_dpm-stretch_hold`` and ``ponoka_dpm_g2-stretch_hold``, with the grade's limits.
Its [frozen] table starts from release 1.4's routed DEF and keeps the ports, pins, pin order, outline, placement and clock tree, except the replaced hold buffers, the new registers and the new clock cells, each with its reason.
``make signoff`` runs the ECO after the base in each grade, and ``make stretch-hold-changes`` checks that every rerouted net is an ECO net or lies beside one.
The worst paths into the stretch_req flops, the crossing margins, the chain lengths before and after, and the sign-off figures of the changed blocks are in runs r41 (grade 1) and r43 (grade 2).
