====================================
r03: first early sign-off of the SDC
====================================

The early sign-off run (constraints and taps, ideal clocks) on the legalized DEF of r01.

::

   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, tlm_rst_n
   PASS  exceptions   3 of 3 items passed
   FAIL  sdc          22 of 23 items passed
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 3 more: no [[timing.port]] gives input_ns

func.sdc gave scan_in a zero input delay so that the chain heads' scan inputs were timed, but the specification
gives scan_in a budget only in shift mode. In func, scan_en is 0 and scan_in reaches only the deselected scan
inputs, so func.sdc now holds scan_in at 0 by case analysis, with that reason above the line (commit bd99878).
The reset ports are bounded by set_max_delay alone, which is what the specification asks of asynchronous
inputs. The whole early run took six minutes.
