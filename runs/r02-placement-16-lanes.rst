==================================
r02: placement at REFIT_LANES = 16
==================================

RTL at commit bd99878, flow of commit c5b4e1f through detailed placement with scan.

.. image:: r02-placed.png
   :width: 600

Synthesis gave 47,297 cells (7,558 registers, 9,552 inverters) with 6,637 um2 of cells, so the outline
shrank to 244.296 x 153.630 um (core 242.136 x 151.470 um) at 53% starting utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 lanes (r01)
     - 16 lanes
   * - synthesized cells
     - 57,443
     - 47,297
   * - placed cells, as sign-off counts them
     - 64,317
     - 51,442
   * - taps, end caps
     - 1,307, 4,402
     - 1,192, 4,362
   * - WNS / TNS at global placement (ps)
     - -167.2 / -3,697
     - -34.3 / -59.0
   * - WNS / TNS after legalization (ps)
     - -266.4 / -6,211
     - -55.8 / -234.0
   * - WNS / TNS / hold after setup repair (ps)
     - 0.0 / 0.0 / +17.8
     - 0.0 / 0.0 / +20.4

Global placement is inside the 5% bar (-47 ps) on core_clk. Legalization lost 21 ps, which the setup repair
of the detailed-placement stage recovers. The eight scan chains hold 944 or 945 flops each, with eight lockup
latches. The floorplan and scan check passed.

The placed count stays 9% above the planned 47,000. The weight store needs a load multiplexer on each of its
2,048 active-register bits, and the kit's inverted-output flops add an inverter to most registers. Neither is
a function that can be dropped, so we accept the count.
