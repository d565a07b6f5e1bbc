===================================================
r04: first mutant run, the bench on Yosys's reading
===================================================

The first run of the mutants check (commit 7d700f7's CI target on the RTL of commit ac3afef) ended in ERROR
before any mutant was drawn: with no mutant applied, the workload failed on the RTL as Yosys reads it, while
Verilator passed the same run.

::

   ERROR [workload] cycle 1212: pwr_sample 1028, expected 8719 (events captured at edge 1207)
   ERROR [workload] cycle 1213: pwr_sample 832, expected 8611 (events captured at edge 1208)

We rebuilt the bench with one module at a time taken from Yosys's reading (read_slang, proc, write_verilog)
and the rest from the sources. Only dpm_weight_store failed. Its staging row was written through a variable
part-select, ``staging[32*cacc_addr[4:2] +: 32] <= cacc_wdata``, which the Yosys reading turned into a masked
write whose mask was built at 32 bits, so a word write also changed the other seven words and the weights
loaded from the written rows came out wrong.

The staging row is now written and read one word at a time through constant selects (commit 077957e), and
the whole bench passes on both readings. The same run exposed a second fault, found independently by the
bench's energy run: pwr_sample changed while pwr_valid was 0. The P register now loads only with a valid
sample.
