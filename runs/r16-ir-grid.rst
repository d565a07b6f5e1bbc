======================================================
r16: IR drop, the missing north row of VSS feed points
======================================================

r12 passed the static IR-drop check with VSS at 2.87% (20.1 mV) and VDD at 1.72% (12.0 mV), against the
specification's 3% per rail. Both rails carry the same current, and as shown below the same metal, so the
factor of 1.7 between them needed a cause before anything else was changed.

Cause
=====

The grid is symmetric. Every strap layer carries VDD and VSS in pairs, and the special nets of r12's routed
DEF give the two rails the same metal to within a few percent:

.. list-table::
   :header-rows: 1

   * - Layer or cut
     - Width (um)
     - VDD
     - VSS
   * - M1 and M2 rails
     - 0.018
     - 1,086 segments each, 40,103 um
     - 1,096 segments each, 40,034 um
   * - M5 straps
     - 0.12
     - 146, 8,665 um
     - 146, 8,703 um
   * - M6 straps
     - 0.288
     - 28, 6,723 um
     - 29, 6,949 um
   * - M7 straps
     - 0.544
     - 23, 3,360 um
     - 23, 3,484 um
   * - M8 straps (block pins)
     - 1.6
     - 7, 1,695 um
     - 7, 1,695 um
   * - V4 cuts, V5, V6 and V7 arrays
     - 
     - 13,371, 1,625, 644, 161
     - 13,357, 1,638, 667, 161

The SRAMs' M4 supply stripes alternate VDD and VSS every 0.768 um, and the M5 straps across them reach both
alike.

The feed points were not symmetric. ``scripts/power_sources.py`` lays a 50 um bump grid on each rail, with
VDD's phase a quarter pitch and VSS's three quarters, but it laid sites only between the rail's lowest and
highest M8 strap. The VSS straps run from y = 5.08 to 134.68 um, so VSS's third row of sites, at
y = 142.58 um, was dropped, although it lies inside the die and only 7.9 um from the top VSS strap (VDD's first
row had been moved 9.1 um to reach its strap). VDD was fed at 15 points in three rows, VSS at 10 points in two
rows at y = 48.28 and 91.48 um, and nothing fed VSS north of the middle band. The sign-off report of r12,
reproduced in this run on the same layout:

::

   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 15 points of power.sources; VSS at the 10 points of power.sources
   drop/VDD: 1.7176 % (at most 3), 12 mV at u_droop.history[31][15]$_DFFE_PP_ (229.797, 58.05)
   drop/VSS: 2.8746 % (at most 3), 20.1 mV at clkbuf_leaf_48__009665_ (73.224, 136.62)

Its voltage files show where. VSS dropped 18 to 20 mV over the whole north band (y above 100 um) and 10 to
12 mV in the south band. VDD stayed at 5 to 8 mV nearly everywhere, up to 12 mV only at the east edge beside
the droop unit, which lies beyond VDD's last column of points at x = 213.6 um.

To confirm that the feed alone made the difference, we ran OpenROAD's analyze_power_grid on r12's database
with the sign-off run's instance powers (it reproduces the check's 12.0 and 20.1 mV). With the sites laid
over the whole die at the old phases, VSS gets its north row and drops 12.2 mV against VDD's 12.0 mV. With the
two rails' phases swapped, VDD drops 14.4 mV and VSS 11.7 mV. Over sixteen phases of the bump grid (below),
the two rails stay within 1.8 mV of each other when both have all their rows, against 8.1 mV in r12.

Fix
===

``scripts/power_sources.py`` now lays each rail's sites over the whole die, from the die's lower-left corner:
VDD's at (12.5 + 50i, 12.5 + 50j) um and VSS's at (37.5 + 50i, 37.5 + 50j) um, the two rails staggered by
half a pitch as the chip's bumps are. Each site moves to the nearest point of its rail's nearest M8 strap.
Both rails get 15 points, five columns by three rows, and the pitch of 50 um per rail is unchanged. The grid
and the layout are unchanged, so r12's placement, timing, routing and DRC stand.

``signoff run --only grid,ir`` on r12's layout (``build/flow``) with the regenerated feed file:

::

   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 15 points of power.sources; VSS at the 15 points of power.sources
   drop/VDD: 1.852 % (at most 3), 13 mV at u_droop.history[31][15]$_DFFE_PP_ (229.797, 58.05)
   drop/VSS: 1.7924 % (at most 3), 12.5 mV at core_clk_root (122.418, 1.08)

.. list-table::
   :header-rows: 1

   * - Rail
     - Feed points, r12
     - Worst drop, r12
     - Average drop, r12
     - Feed points, r16
     - Worst drop, r16
     - Average drop, r16
   * - VDD
     - 15
     - 1.72% (12.0 mV), east edge
     - 5.06 mV
     - 15
     - 1.85% (13.0 mV), east edge
     - 5.41 mV
   * - VSS
     - 10
     - 2.87% (20.1 mV), north band
     - 10.2 mV
     - 15
     - 1.79% (12.5 mV), south edge
     - 5.78 mV

VDD rises by 0.9 mV because its grid now starts at the die's corner rather than at its lowest strap. Both
rails keep 1.1 points of margin to the 3% limit. Their worst points are each rail's edge farthest from its own
points, the east edge for VDD and the south gap for VSS.

Alignment with the chip's bumps
===============================

The feed points are the block's stated connection, and the integration notes ask the chip to connect its M9 at
them or more densely. At other alignments of a 50 um grid the drop changes. With the analyzer above, at
offsets of 0, 12.5, 25 and 37.5 um in x and y from the die's corner (sixteen per rail, not a sign-off
figure), VDD dropped 9.6 to 17.7 mV and VSS 10.6 to 17.1 mV. The worst case, 2.53% on VDD, puts the first
column on the west edge, so that the east edge is 44 um from the last one.

Most of that spread is in M8, which carries the current away from each point feed. At the worst alignment,
halving one layer's resistance lowered VDD's drop from 17.7 mV to 14.2 mV for M8, 15.2 mV for M7, 15.8 mV for
M6, 16.6 mV for M5, 16.9 mV for the M1 and M2 rails, and by less than 0.7 mV for any group of cuts. M8 carries
no signals inside the block, so wider M8 straps are the change to make if the chip cannot connect at the
stated points. Twice the width (estimated by halving M8's resistance) gives 1.47% and 1.52% at the stated
points and 2.03% at the worst alignment, but it takes M8 routing room over the block from the chip.

Not run
=======

DRC, LVS and timing were not rerun, because the layout did not change. The full sign-off has not yet been
run with the new feed file. The alignment sweep and the layer figures come from OpenROAD's analyzer with the
sign-off run's instance powers, not from the sign-off command.
