============================================
r01: first synthesis and placement, 32 lanes
============================================

RTL at commit bd5a43e with REFIT_LANES = 32, the flow of commit c5b4e1f through detailed placement with scan.

Synthesis mapped the RTL to 57,443 cells with 9,110 registers and 8,064 um2 of cells beside the macros
(12,483 um2 by their Liberty area, 12,800 um2 by their LEF outlines, which the floorplan uses). 11,963 cells are inverters, because every scan flop of the kit has only an inverted output and the
registers keep their polarity. No SLVT cell was used.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - global placement
     - -167.2
     - -3,697
     -
   * - after scan stitching
     - -185.5
     - -4,956
     -
   * - after legalization
     - -266.4
     - -6,211
     -
   * - after setup repair
     - 0.0
     - 0.0
     - +17.8

All slacks are at SS with ideal clocks. The outline came out at 253.152 x 159.030 um (core 250.992 x 156.870 um),
1.6:1 at 53.0% starting utilization. The legal placement held 64,317 cells as sign-off counts them, beside
1,307 taps and 4,402 end caps.

Every one of the worst paths ran through the refit lanes' 12 x 12 multiply, from the operand flops (x1 RVT,
fan-out 14) to the partial products. The error register feeds all lanes and spent about 365 ps in its buffer
tree before the first gate, and the lanes' cells spread over the die, into the SRAM channels. A fence around
the lane registers made it worse (-318 ps), since only registers keep their names in the flat netlist.

A global-route trial put 532 tracks over capacity on 527 edges, with M6 the fullest at the channel mouths and
the north gap, before any clock net was built.

Decision: REFIT_LANES = 16. At 32 lanes the placed count is 64,317, far above the planned 47,000; at 16 it is
the nearest of 16, 32 and 64 (r02). Halving the lanes also halves the error term's fan-out.
