====================
Ponoka-DPM interface
====================

Ponoka-DPM takes a 256-bit event vector at its west edge in each core cycle and gives a power sample, an interval energy and a 2-bit stretch request at its east edge.
Software reaches the configuration, the status and both memories through a 32-bit AXI4-Lite slave on cfg_clk.
The regulator delivers telemetry samples on tlm_clk.
The formulas behind the values, the clock periods and the pipeline are given in Ponoka-DPM specification, and pin sides and timing budgets in Ponoka-DPM integration notes.

Here an edge is a rising edge of the named clock.
A transfer is accepted at the cfg_clk edge at which its valid and ready signals are both 1, and a write at the edge that accepts the later of its address and data.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     - 
     - core clock
   * - cfg_clk
     - in
     - 1
     - 
     - core_clk divided by two, each rising edge on a rising edge of core_clk
   * - tlm_clk
     - in
     - 1
     - 
     - telemetry clock, asynchronous to the others
   * - scan_clk
     - in
     - 1
     - 
     - scan shift clock
   * - core_rst_n, cfg_rst_n, tlm_rst_n
     - in
     - 1 each
     - none
     - active-low resets of the core, cfg and tlm domains, asynchronous at the pin
   * - test_mode
     - in
     - 1
     - static
     - 0 in func, 1 in shift
   * - scan_en
     - in
     - 1
     - static
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 8
     - scan_clk
     - chain inputs, unused by the RTL
   * - scan_out
     - out
     - 8
     - scan_clk
     - chain outputs ANDed with test_mode, 0 in func and in the RTL
   * - evt_vec
     - in
     - 256
     - core_clk
     - activity events, bit i is event i
   * - stretch_req
     - out
     - 2
     - core_clk
     - stretch request, 0 (none) to 3 (strongest)
   * - pwr_sample
     - out
     - 16
     - core_clk
     - power sample P, meaningful while pwr_valid is 1
   * - pwr_valid
     - out
     - 1
     - core_clk
     - pwr_sample holds a new sample
   * - energy_data
     - out
     - 32
     - core_clk
     - energy of the last complete interval
   * - energy_valid
     - out
     - 1
     - core_clk
     - one-cycle pulse when energy_data takes a new interval
   * - s_axi_awaddr, s_axi_awvalid, s_axi_awready
     - in, in, out
     - 12, 1, 1
     - cfg_clk
     - write address channel
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - cfg_clk
     - write data channel
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - cfg_clk
     - write response channel
   * - s_axi_araddr, s_axi_arvalid, s_axi_arready
     - in, in, out
     - 12, 1, 1
     - cfg_clk
     - read address channel
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - cfg_clk
     - read data channel
   * - tlm_data
     - in
     - 16
     - tlm_clk
     - telemetry value X, in the units of P
   * - tlm_valid
     - in
     - 1
     - tlm_clk
     - 1 for one tlm_clk cycle per sample

The block has one parameter, ``REFIT_LANES`` (16, 32 or 64), which changes no port.

Datapath ports
==============

evt_vec is sampled at each core_clk edge.
A vector sampled at edge e gives its pwr_sample, with pwr_valid at 1, at edge e + 5, and its stretch_req at edge e + 7.
While METER_ON is 1, the active register is valid and the first leakage lookup has finished, pwr_valid is 1 in each cycle after the pipeline has filled.

stretch_req is 0 unless a valid sample reached the droop stage without restarting the history.
A restart sample (the first after a core reset, after the meter is switched on and after each reload) gives 0.

energy_valid is 1 for one core cycle, the cycle after the pwr_valid of an interval's last sample.
energy_data takes the interval's energy at the edge that raises energy_valid and holds it until the next pulse.
A core reset clears it to 0, and it is meaningful from the first pulse after that.
pwr_sample changes only at an edge that sets pwr_valid, so it holds while pwr_valid is 0.
It has no reset, so it is unknown after power-up until the first sample and keeps its value through a core reset.

A write to CTRL takes effect at its accepting edge (see `Response times`_).
When it clears METER_ON, stretch_req and pwr_valid are 0 from the next core edge and stay 0 while the meter is off.
energy_valid may still pulse at that edge, for the interval that the last valid sample closed, and is 0 from the edge after.
The interval count and its accumulated energy hold while the meter is off and continue when it is switched on again.
When a write sets METER_ON with the active register valid and the leakage value ready, pwr_valid rises at most ten core cycles after the accepting edge.
After an OPSEL write that changes OP, pwr_valid is 1 again, with samples of the new row, by the ninth core_clk edge after the accepting edge.
With a refit update in flight it is 1 again by the eighth edge after the edge at which REFIT_UPDATES counts that update, if that is later, and after two such writes in quick succession the count runs from the later one.
A change of TBAND alone leaves pwr_valid at 1.
The energy unit uses a new leakage word from the third core_clk edge after the accepting edge of an OPSEL write that changes OP or TBAND, and from the second edge after the BVALID of a LEAK write to the entry in use.
After a core reset with METER_ON at 1, pwr_valid rises at most 32 core cycles after core_rst_n rises.

Stretch hold
------------

Since release 1.5 stretch_req keeps a level for a minimum time after the request falls, so that the clock generator does not switch between stretching and releasing every few cycles.
STRETCH_CFG.HOLD sets that time in core cycles.
A higher request still raises stretch_req at once, seven cycles after evt_vec.

The rule is stated at each core_clk edge t in these terms.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Term
     - Meaning
   * - r(t)
     - the request that release 1.4 loads into stretch_req at edge t: the quantized request of the sample at the droop stage (Ponoka-DPM specification, Droop term and quantizer), or 0 where zero(t) is 1
   * - zero(t)
     - 1 where r(t) is forced to 0 by the core reset (from the edge given at the end of this section), by METER_ON at 0, by a cycle with no valid sample at the droop stage or by a restart sample. A quantized request of 0 (D below T) is not a zero cause.
   * - hold(t)
     - HOLD as it stands before edge t. A write accepted at the cfg_clk edge that coincides with edge t is seen from edge t + 1.
   * - last(t)
     - the last edge's request, r(t)
   * - count(t)
     - the hold count, 4 bits

At every edge::

    reached(t)     = (last(t-1) == stretch_req(t-1))
    holding(t)     = reached(t) ? (stretch_req(t-1) != 0 and hold(t) != 0) : (count(t-1) != 0)
    floor(t)       = (holding(t) and not zero(t)) ? stretch_req(t-1) : 0
    stretch_req(t) = max(r(t), floor(t))
    last(t)        = r(t)
    count(t)       = reached(t) ? (hold(t) == 0 ? 0 : hold(t) - 1) : (count(t-1) == 0 ? 0 : count(t-1) - 1)

At an edge at which the core reset forces r(t) to 0, count(t) is 0 as well, so stretch_req, last and count are all 0 after it.

Put plainly, let the request reach or pass the level of stretch_req at edge e, so that stretch_req(e) = r(e).
If the request then stays below that level and no zero cause comes, stretch_req keeps it at edges e + 1 to e + h, where h = hold(e + 1), and follows the request again from edge e + h + 1.
HOLD = 0 gives no hold, HOLD = 1 one more edge and HOLD = 15 fifteen.
The count is one edge behind the request, because the rule compares registered values only: edge e + 1 sees that last and stretch_req agree and loads h - 1.
The hold therefore takes HOLD as edge e + 1 sees it, and a write accepted at the cfg_clk edge that coincides with edge e + 1 is not yet used.

* A higher request raises stretch_req at the same edge as in release 1.4, and the hold of the new level starts at the next edge. A request equal to the held level starts its hold again.
* A lower request during a hold has no effect until the hold ends. stretch_req then takes the request's current level, which is held in its turn.
* A zero cause sets stretch_req to 0 at its edge and ends the hold. A level of 0 is never held.
* A write to HOLD during a hold does not shorten or lengthen it, because the count already loaded runs to its end. The new value is used when a hold next starts. The same holds for HOLD returning to 0 at a cfg reset, but that reset also clears METER_ON, so stretch_req is 0 from the next core edge, as for any meter-off.
* With HOLD at 0 since the last core reset, stretch_req(t) = r(t) at every edge, which is release 1.4's output. After a write of 0 during a hold, the output can differ from release 1.4's for up to 15 more edges.

For example, with HOLD = 3 the request reaches level 2 at edge 1, stretch_req holds it at edges 2, 3 and 4, and takes the request of 0 at edge 5.
The count reloads whenever last and stretch_req agree, at level 0 as well, where it is not used.

=========== = = = = = = = =
Edge        0 1 2 3 4 5 6 7
=========== = = = = = = = =
r           0 2 1 0 0 0 0 0
stretch_req 0 2 2 2 2 0 0 0
last        0 2 1 0 0 0 0 0
count       2 2 2 1 0 0 2 2
=========== = = = = = = = =

A higher request during a hold, again with HOLD = 3: level 1 is reached at edge 1 and held at edge 2, the request of 2 at edge 3 raises stretch_req at that edge, and level 2 is held at edges 4, 5 and 6.

=========== = = = = = = = =
Edge        0 1 2 3 4 5 6 7
=========== = = = = = = = =
r           0 1 0 2 0 0 0 0
stretch_req 0 1 1 2 2 2 2 0
count       2 2 2 1 2 1 0 0
=========== = = = = = = = =

The core reset takes effect at an exact edge, the same as in release 1.4.
Count the core_clk edges at which the first stage of the core reset synchronizer takes core_rst_n low.
At the first and the second, stretch_req follows the rule as without a reset, so a running hold goes on.
The third is the edge after the synchronized core reset rises, and stretch_req is 0 after it and after every later edge until samples flow again.

Telemetry
=========

A sample is one tlm_clk cycle with tlm_valid at 1, and tlm_data is taken at the edge that samples it.
The receiver accepts a new sample only once the core has acknowledged the previous one, and samples must therefore keep a distance from one another.
Counted in tlm_clk edges from the last accepted sample, the next sample is treated as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Distance from the last accepted sample
     - Outcome
   * - 1 or 2 edges
     - dropped, and counted once in TLM_DROPS
   * - 3 edges
     - accepted, or dropped and counted (the order is free)
   * - 4 edges or more
     - accepted

A dropped sample does not restart the distance.
An accepted sample reaches the core as a sample event two to four core cycles later.
The event sets LAST_TLM, and opens or closes a refit window as Ponoka-DPM specification (Refit) describes.
TLM_DROPS saturates at 0xFFFF and counts each dropped sample, because the drop toggle cannot change faster than the core samples it.

AXI4-Lite slave
===============

The slave has 12-bit addresses, 32-bit data and no protection signals.
Address bits [1:0] are ignored.
It handles one write and one read at a time.

* When AWVALID and WVALID are both 1 and no write is in the slave, AWREADY and WREADY are both 1 in that cycle, and the address and data are accepted together. A master may also present them in separate cycles.
* AWREADY and WREADY stay 0 while BVALID is 1, and ARREADY stays 0 while RVALID is 1.
* When the slave holds no write and is out of reset, it accepts a waiting write within two cfg_clk cycles, and a waiting read likewise when it holds no read, whatever the other channel holds. A ready output may be 1 before its valid.
* All ready outputs are 0 while cfg is in reset, and while the core is in reset. They fall at the first cfg_clk edge after the core reset synchronizer's output rises, which is no later than the edge at which the core logic enters reset, and rise at the first cfg_clk edge after the core has left reset. No transfer is accepted from the fifth core_clk edge after core_rst_n is sampled low until the seventh core_clk edge that samples core_rst_n high, which may already accept one when it is a cfg_clk edge. BVALID and RVALID are 0 while cfg is in reset.
* BRESP and RRESP are OKAY (00) except for a transfer to a core resource that a core reset cuts, which ends with SLVERR (10) and read data 0. DECERR is not used.
* An unmapped address reads 0 and ignores writes, with OKAY, in the time of a configuration register. So does a write to a read-only register.
* WSTRB selects the bytes written in configuration registers. Core resources take the whole word whatever WSTRB holds.
* Bits that a register does not define read 0 and ignore writes.

Response times
--------------

A configuration or status register answers within one cfg_clk cycle and never waits for a core access.
A write takes effect at its accepting edge and sets BVALID at that same edge, and a read sets RVALID at the next cfg_clk edge.

A core resource (the weight store and the leakage table) answers when the core has done the access, at most ten cfg_clk cycles after acceptance.
Core accesses go to the core one at a time in the order of acceptance, and a core write goes ahead of a core read accepted in the same cycle.
A core access that waits behind one on the other channel counts its ten cycles from that one's response.
The bound holds whatever else the core is doing, because a waiting command lets at most a refit write-back and a load go first in the weight store, and a lookup in the leakage SRAM.

When a write and a read of the same register are accepted in the same cycle, the write takes effect first and the read returns the new value.

Register map
============

Configuration registers
-----------------------

These registers are on cfg_clk and are reset by the cfg reset only.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 14 8 12

   * - Address
     - Name
     - Fields
     - Reset
     - Access
     - Used by
   * - 0x000
     - CTRL
     - [0] METER_ON, [1] REFIT_ON
     - 0
     - RW
     - gating, tags, refit
   * - 0x004
     - OPSEL
     - [5:0] OP, [9:8] TBAND
     - 0
     - RW
     - load, leakage lookup
   * - 0x008
     - DROOP_CFG
     - [3:0] STEP
     - 0x8
     - RW
     - quantizer
   * - 0x00C
     - INTERVAL
     - [15:0] valid samples per interval (0 acts as 1)
     - 0x400
     - RW
     - energy
   * - 0x010
     - ENERGY_CFG
     - [3:0] ALPHA
     - 0x4
     - RW
     - budget
   * - 0x014
     - REFIT_CFG
     - [3:0] ERR_SHIFT, [11:8] MU_SHIFT
     - 0x800
     - RW
     - refit update
   * - 0x018
     - STRETCH_CFG
     - [3:0] HOLD, minimum hold of stretch_req in core cycles (release 1.5)
     - 0
     - RW
     - stretch_req hold
   * - 0x020 + 4g
     - SCALE[g], g = 0 to 7
     - [7:0] group scale k_g
     - 0
     - RW
     - sum group g
   * - 0x100 + 4r
     - THRESH[r], r = 0 to 63
     - [15:0] droop threshold of operating point r
     - 0xFFFF
     - RW
     - droop compare

STRETCH_CFG is new in release 1.5, and with HOLD left at 0 the block behaves as release 1.4 (see `Stretch hold`_).
HOLD is written when WSTRB[0] is 1, bits [31:4] read 0 and ignore writes, and a core reset leaves it as it is.

Status registers
----------------

These are core registers that the cfg side reads over the timed 2:1 crossing.
A read returns the value that the register holds just before the cfg_clk edge that sets RVALID.
They are read-only and are cleared by the core reset.
A status read accepted in the cycle before the ready outputs fall at a core reset answers OKAY with either the value from before the reset or the reset value, and no read is accepted after that until the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 12 18 58 12

   * - Address
     - Name
     - Fields
     - Reset
   * - 0x040
     - STATUS
     - [0] ACTIVE_VALID, [1] LOAD_BUSY, [2] WINDOW_OPEN, [3] UPDATE_BUSY, [4] LEAK_READY, [13:8] ACTIVE_OP
     - 0x2, LOAD_BUSY until the load that follows the reset
   * - 0x044
     - REFIT_GROUP
     - [5:0] refit group index q
     - 0
   * - 0x048
     - REFIT_UPDATES
     - [15:0] completed updates, wrapping
     - 0
   * - 0x04C
     - WIN_DISCARDS
     - [15:0] discarded windows, saturating
     - 0
   * - 0x050
     - TLM_DROPS
     - [15:0] dropped telemetry samples, saturating
     - 0
   * - 0x054
     - WIN_LEN
     - [15:0] N of the last closed window, discarded or not
     - 0
   * - 0x058
     - LAST_TLM
     - [15:0] value of the last telemetry sample event
     - 0
   * - 0x05C
     - ENERGY_LAST
     - [31:0] energy of the last complete interval
     - 0
   * - 0x060
     - BUDGET
     - [31:0] budget B
     - 0
   * - 0x064
     - LEAK_ACTIVE
     - [31:0] leakage word L in use
     - 0

Core resources
--------------

These addresses reach the weight store and the leakage table in the core.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 14 10

   * - Address
     - Name
     - Function
     - Reset
     - Access
   * - 0x080
     - WSEL
     - [2:0] BANK, [13:8] ROW
     - 0 (core reset)
     - RW
   * - 0x084
     - WCMD
     - Writing 1 writes the staging row into SRAM[BANK][ROW], and writing 2 reads SRAM[BANK][ROW] into the staging row. Other values are ignored, and a read returns 0.
     - 
     - W
   * - 0x0A0 + 4j
     - WSTAGE[j], j = 0 to 7
     - word j of the staging row, byte k holding the weight of event 32 x BANK + 4j + k
     - none, unknown after power-up and kept through a core reset
     - RW
   * - 0x400 + 4e
     - LEAK[e], e = 0 to 255
     - leakage table entry e = OP x 4 + TBAND, read or written in the SRAM
     - survives resets
     - RW

Core access
===========

The cfg side passes each core-resource transfer to the core by a four-phase handshake.
It raises a request and holds address and data, the core does the access once and raises an acknowledge with the read data, the cfg side drops the request and ends the AXI transfer, and the core then drops the acknowledge.
If the cfg side sees the core reset while its request is up and the acknowledge is not yet there, it drops the request and ends the transfer with SLVERR.
The core's read data holds its last reply, and the cfg side takes it only with the acknowledge.

The weights of a row are written through the staging row.
WSTAGE reads and writes touch only the staging row, and WCMD moves a whole row between the staging row and an SRAM.
WSEL and WSTAGE accesses are served at once, while a WCMD command waits for an SRAM cycle behind a refit write-back or a load.
The write response of WCMD comes when the SRAM operation has completed.
A WCMD write to the row of the active operating point, while the active register is valid, also writes the matching slice in the same cycle, so samples captured after that cycle use the new weights.

For example, to write the weights of events 64 to 95 at operating point 5, software writes WSEL = 0x0502 (BANK 2, ROW 5), then WSTAGE[0] to WSTAGE[7], where byte 0 of WSTAGE[0] is event 64, and then WCMD = 1.

LEAK reads and writes go straight to the leakage SRAM.
A write to the entry at the current index (OP x 4 + TBAND) starts a new lookup, after which LEAK_ACTIVE and the energy use the new word.

Bring-up
--------

The SRAM contents are unknown at power-up and survive all resets.
After the resets, software writes the 64 rows of each weight bank, the leakage table, the group scales and the thresholds, all with the meter off.
It then writes OPSEL, waits until STATUS shows ACTIVE_VALID and LEAK_READY, and sets METER_ON, and REFIT_ON if the refit is wanted.
Each write and read-back in this sequence responds within the times above, with the meter on or off.

Resets of one domain
====================

The synchronized reset of a domain is asserted two to three cycles of its clock after its pin falls, and released two to three cycles after its pin rises. The core logic takes the core reset two core cycles later still, so it enters and leaves reset four to five core cycles after core_rst_n changes.
The droop stage and the front valid tags take the synchronized core reset itself, which is why stretch_req is 0 one edge after it rises (see `Stretch hold`_).
Counted in edges of the domain's clock: the synchronized reset rises at the second rising edge after the pin falls, or at the third where the pin falls so close to the first that its synchronizer's first stage misses it, and it falls likewise after the pin rises.
The domain's registers take their reset values at the edge after the one at which the synchronized reset rises.
For the cfg domain this is the third or fourth cfg_clk edge after cfg_rst_n falls: until that edge the cfg registers that the core reads (CTRL with METER_ON and REFIT_ON, OPSEL, DROOP_CFG, INTERVAL, ENERGY_CFG, REFIT_CFG, STRETCH_CFG, SCALE and THRESH) keep their values, and the core works with them; from that edge on it works with the reset values.
Items 20 to 24 of `Where requests meet`_ give the outcome where a cfg reset meets other events in that window.
A reset of one domain alone has these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seen at
     - core reset alone
     - cfg reset alone
     - tlm reset alone
   * - stretch_req, pwr_valid, energy_valid
     - stretch_req 0 from the third core_clk edge that samples core_rst_n low (see `Stretch hold`_), pwr_valid and energy_valid 0 within four core cycles after core_rst_n falls, all three until samples flow again
     - 0 within six cfg_clk cycles after cfg_rst_n falls, because METER_ON returns to 0
     - no effect
   * - AXI slave
     - all ready outputs 0 before the core enters reset and until it has left, a core-resource transfer accepted before the reset and cut by it ends with SLVERR and read data 0, other accepted transfers complete normally
     - the interface resets, all ready and valid outputs are 0, and a transfer already accepted gets no response
     - no effect
   * - configuration registers
     - kept
     - reset values
     - kept
   * - status registers and counters
     - 0
     - kept, apart from the effects of METER_ON and REFIT_ON going to 0
     - kept, apart from the discarded window
   * - weight store
     - SRAMs kept, active register invalid, load of OPSEL.OP at the end of the reset, WSEL 0, staging row kept
     - kept, and a change of OP to 0 reloads the active register
     - no effect
   * - energy
     - energy_data, interval count, accumulated energy and budget 0, pwr_sample kept
     - kept, the interval paused while the meter is off
     - no effect
   * - leakage
     - SRAM kept, L = 0 until the lookup that runs at the end of the reset
     - SRAM kept, a new lookup if OP or TBAND changes to 0
     - no effect
   * - refit
     - open window and update lost, group index 0, write-backs already done stay in the SRAM
     - open window discarded and counted, an update in flight completes
     - open window discarded and counted
   * - telemetry
     - a sample accepted by the tlm side during the reset is acknowledged and discarded, with no event and no count
     - no effect
     - tlm_valid ignored and not counted, a sample in flight at the reset is taken or lost (the order is free)

After a reset ends, the first requests are handled as follows.

* The AXI slave accepts nothing at the first cfg_clk edge after cfg_rst_n or core_rst_n rises, and accepts a waiting request by the sixth edge after the later of the two rises.
* The tlm side ignores tlm_valid at the first two tlm_clk edges after tlm_rst_n rises, may take it at the third and takes it from the fourth on.
* A WCMD command accepted right after a core reset waits for the load that the reset started, and a leakage access waits for the lookup. WSEL and WSTAGE accesses do not wait.

Where requests meet
===================

Items 1 to 10 are the cases that the design was built around.
The others follow from the same rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - No.
     - Meeting
     - Outcome
   * - 1
     - telemetry samples and refit windows
     - A window opens at an accepted sample and closes at the next. Its row is the active operating point at its opening. Its update is in flight from the close until the last write-back, and a window that closes during that time is discarded and counted. A window that opens during an update counts for the group after the one being updated.
   * - 2
     - change of operating point and refit
     - A change of OPSEL.OP (or any reload) while a window is open discards the window and counts it, and the group index stays. This includes a change that is still waiting to load in the cycle of the close. A change that comes after the close waits while the update is in flight, so the write-back lands in the old row, and a 16-lane merge takes its other half from that row. In neither case does a weight land in another operating point's row.
   * - 3
     - AXI weight write and refit write-back on one row
     - An AXI write to a row of the active operating point writes the SRAM and the slice in one cycle. A write-back merges its G weights into the row as it stands in the slice one cycle before the write. That row is taken only while no AXI weight command is outstanding, and no command runs between it and the write, so the refit correction lands on top of an earlier AXI write, and a later AXI write replaces the whole row.
   * - 4
     - AXI access to the leakage SRAM and a lookup
     - The lookup goes first, and the access waits one cycle.
   * - 5
     - telemetry sample before the previous one is acknowledged
     - The sample is dropped and counted (see `Telemetry`_).
   * - 6
     - AXI write and read of one register in the same cycle
     - The write takes effect first, and the read returns the new value.
   * - 7
     - REFIT_ON or METER_ON cleared while an update is in flight
     - The update completes, REFIT_UPDATES counts it and the group index advances.
   * - 8
     - AXI write to the leakage entry in use
     - A new lookup follows, with the meter on or off, and samples use the new word once it is registered.
   * - 9
     - METER_ON or REFIT_ON cleared while a window is open
     - The window is discarded and counted. A sample event at the accepting edge of that write, which is the edge at which LAST_TLM takes the sample, finds the window marked and opens no new one. A sample event one edge earlier still closes the window normally, so its update runs, and the window that it opens is discarded and counted. The next window opens only at a sample accepted with both on, the active register and leakage value ready and no change of operating point waiting.
   * - 10
     - weight-store operations in one cycle
     - A refit write-back goes first, then a load, then an AXI command, one SRAM operation per cycle. WSEL and WSTAGE accesses use no SRAM cycle and do not wait.
   * - 11
     - AXI weight command and a load
     - The load holds the weight store for both of its cycles, and the command follows it. A write to the row being loaded therefore reaches the slice as well, because that row is active by then. While a load waits for an update, a command may run first, and the load then reads the written row.
   * - 12
     - AXI write and read of the weight store or leakage table
     - Core accesses run one at a time in the order of acceptance, with a write ahead of a read accepted in the same cycle. A WSTAGE read accepted in the same cycle as a WCMD read command therefore returns the row that the command fetched.
   * - 13
     - change of OPSEL during a load or lookup
     - The running load or lookup finishes, and another follows for the new value. The active register and L end at the newest OP and TBAND, and no sample mixes two rows.
   * - 14
     - AXI write to the leakage entry at a new index while its lookup is pending
     - The lookup goes first (item 4), the write follows, and the write starts a new lookup (item 8), so L ends equal to the written word.
   * - 15
     - configuration write and samples in flight
     - A new value of SCALE, STEP, INTERVAL, ALPHA or REFIT_CFG applies from the accepting edge, at which BVALID also rises, to every later sample stage, interval end and update step. A new HOLD value is seen from the first core_clk edge after the accepting edge and is used by the next hold that starts, while a running hold keeps its length (see `Stretch hold`_). A new THRESH value reaches the droop compare one cfg_clk cycle later, or two when a THRESH read is being answered, so every sample captured after BVALID meets it. An update already in flight may use the old or the new value of each REFIT_CFG field.
   * - 16
     - telemetry sample in the cycle in which a window reaches 65,535 cycles
     - The window is either closed normally by the sample or discarded (the order is free). Either way it is counted once, as an update or a discard.
   * - 17
     - core reset during a core access
     - The transfer ends with SLVERR and read data 0, unless the cfg side sees the acknowledge at the same edge as the reset, which ends it with OKAY. A WCMD or LEAK write that ends with SLVERR has either fully taken place or not at all.
   * - 18
     - cfg reset during a core access
     - The request is withdrawn, the core finishes an SRAM operation that it has started and then drops its acknowledge, and the AXI transfer gets no response. The access has either fully taken place or not at all.
   * - 19
     - core reset during a refit update
     - The update stops. Write-backs that have completed stay in the SRAM, so with 64 lanes the first bank may hold its update while the second does not.
   * - 20
     - cfg reset and an interval end
     - A sample that the energy unit takes at or before the edge at which the cfg registers reset counts with the old INTERVAL, and a later one with the reset value (1024). An interval whose last sample comes at or before that edge ends: energy_valid pulses for it, within the six cfg_clk cycles that the outputs have, and ENERGY_LAST takes its energy. The budget takes that energy at the next edge with the ALPHA of that edge, which is the reset value (4) when the interval's last sample came at the reset edge itself. A sample still in flight after the reset edge counts toward an interval of 1024 samples, so it ends the interval only where the count has already reached 1023; once the meter has stopped, the interval pauses.
   * - 21
     - cfg reset and an operating-point reload
     - OPSEL returns to 0 at the edge at which the cfg registers reset. An OPSEL write accepted before that edge takes effect and starts its load, and a load of operating point 0 follows it if 0 differs from the active one (item 13). No sample mixes two rows. A write that the slave has not accepted when the synchronized reset rises waits, and is accepted after the reset.
   * - 22
     - cfg reset and an accepted AXI transfer
     - The slave accepts a transfer up to the edge at which the synchronized reset rises. A transfer whose response has not been taken by then gets no response; its write still takes effect if it was accepted, and the reset then replaces the value of a cfg register.
   * - 23
     - cfg reset and a threshold crossing
     - THRESH and DROOP_CFG return to their reset values at the edge at which the cfg registers reset, and the droop compare takes them as it takes a written value (item 15). A sample compared before then uses the old threshold and step, and its stretch_req may still rise, within the six cfg_clk cycles that the outputs have.
   * - 24
     - cfg reset and a refit update or window
     - An update in flight completes in its own row and is counted (item 7); it may use the old or the reset value of each REFIT_CFG field (the order is free). A window still open at the edge at which the cfg registers reset is discarded and counted, as METER_ON and REFIT_ON return to 0 (item 9). A window that a telemetry sample closes before that edge closes normally, and its update runs.
   * - 25
     - write to STRETCH_CFG or cfg reset during a hold of stretch_req
     - The running hold keeps the length that it started with, and the new HOLD, or 0 after the reset, is used by the next hold. A cfg reset also clears METER_ON at the edge at which HOLD resets, so stretch_req is 0 from the next core edge and the hold ends there, as at any meter-off (see `Stretch hold`_).
