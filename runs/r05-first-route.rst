=======================================================
r05: first clock trees and route, RTL of commit 077957e
=======================================================

The back-end scripts of commit 66634e6 on the legalized database of the RTL at commit 077957e (16 lanes), run
stage by stage with the commands that the make rules use, at eight threads.

.. image:: r05-routed.png
   :width: 600

The first clock-tree run made insertion worse: the loop that balances the ungated branch and cfg_clk against the
regions delayed every branch in turn and reached 443 ps. It was stopped, and the loop now aims every branch at
one fixed target. Global routing then overflowed at the platform's layer cut of 0.25 and twice at 0.10 (three
and two gcells), all along the SRAM pin edges and at the channel mouths. With a cut of 0.10 and none on M6,
whose power straps already block their share, it closed. A repair on the global-route estimates overflowed
two gcells again, so that repair moved into the ECO round on the routed wires.

Clock report on the routed, extracted database (scripts/clock_report.tcl, nominal arrivals):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion, max over 6,250 flops
     - 325.7 ps
     - 186.7 ps
     - 350 ps
   * - skew
     - 20.5 ps
     - 14.9 ps
     - 80 ps
   * - regional gates
     - 4
     - 4
     - 6
   * - gate clock-input arrival, spread
     - 98.0 ps, 0.0 ps
     - 55.4 ps, 0.0 ps
     - 150 ps, 20 ps
   * - core_clk flops behind a gate
     - 99.1% (6,192)
     - 99.1%
     - 90%

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
   * - after the tree and repair
     - +29.5
     - 0
     - +10.2
     - -
     - -
   * - global route
     - +1.1
     - 0
     - -7.5
     - 0
     - -
   * - detailed route
     - -
     - -
     - -
     - 0
     - 0
   * - ECO round (905 hold buffers)
     - +31.4
     - 0
     - +10.3 (FF)
     - 0
     - 0

The regional-enable check passed at both corners and the SLVT share is 0% of 54,117 placed cells. The SRAM
clocks run 43 to 75 ps ahead of their region at SS but only 23 to 37 ps at FF, where the macros' 50 ps hold
binds; hold still passes after the ECO round. The insertion margin at SS is 24 ps, set by the refit and weight
region trees. Sign-off was not run on this database, and the skew figures are nominal, with no OCV derate.
